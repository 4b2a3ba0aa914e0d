// One 1024 x 64 SRAM with registered pins and a capture register on its read data
module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write;
  logic        read;
  logic [9:0]  address_pins;
  logic [63:0] sram_data;

  // pin registers; write_data comes from the caller's registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address_pins <= '0;
    end else if (read_request) begin
      enable <= 1'b1;
      write <= 1'b0;
      read <= 1'b1;
      address_pins <= address;
    end else if (write_request) begin
      enable <= 1'b1;
      write <= 1'b1;
      read <= 1'b0;
      address_pins <= address;
    end else begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end
  end

  sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .read       (read),
    .address    (address_pins),
    .write_data (write_data),
    .bit_mask   ('1),
    .read_data  (sram_data)
  );

  // A_DOUT only changes after an enabled clock edge, so the capture register loads every cycle
  // and keeps no logic in the SRAM's read path. Its readers take it before the slot's write.
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
