// Delays the previous state by three lines and five columns, and the oldest transformed line by
// five columns, to meet the noise estimate. Each word holds the states of four rows in fields
// chosen by row modulo 4, so a slot writes its own field with the bit mask and never has to read
// the word first; the read of column C - 5 then finds row R - 3 still in its field. The spare field
// holds z(R - 3, C), written in slot (R, C) and read back five slots later.
module state_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [10:0] column,
  input  logic [1:0]  row_phase,
  input  logic        column_valid,
  input  logic [11:0] state,
  input  logic [11:0] image,
  output logic [11:0] image_delayed,
  output logic [11:0] state_delayed
);

  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address;
  logic [4:0]  field_mask;
  logic [1:0]  read_field;
  logic [63:0] bit_mask;
  logic [63:0] sram_data;
  logic        capture;
  logic        select;
  logic [63:0] captured;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      field_mask <= '0;
      read_field <= '0;
    end else if (read_request) begin
      enable <= 1'b1;
      write <= 1'b0;
      read <= 1'b1;
      address <= 10'(column - 11'd5);
      read_field <= row_phase + 2'd1;
    end else if (write_request && column_valid) begin
      enable <= 1'b1;
      write <= 1'b1;
      read <= 1'b0;
      address <= column[9:0];
      field_mask <= {1'b1, 4'b0001 << row_phase};
    end else begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end
  end

  for (genvar field = 0; field < 5; field++) begin : fields
    assign bit_mask[12*field +: 12] = {12{field_mask[field]}};
  end

  assign bit_mask[63:60] = '0;

  sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .read       (read),
    .address    (address),
    .write_data ({4'b0000, image, state, state, state, state}),
    .bit_mask   (bit_mask),
    .read_data  (sram_data)
  );

  // capture, then pick the field of row R - 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      select <= 1'b0;
    end else begin
      capture <= enable && read;
      select <= capture;
    end
  end

  // no logic between A_DOUT and its register, which holds until the next access
  always_ff @(posedge clk) begin
    captured <= sram_data;
  end

  always_ff @(posedge clk) begin
    if (select) begin
      state_delayed <= captured[12*read_field +: 12];
    end
  end

  assign image_delayed = captured[59:48];

endmodule
