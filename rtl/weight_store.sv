// Four 64 x 64 weight banks read together as one 256-bit row per MAC cycle; byte j of the row feeds
// lane j. The register file reaches single bytes through the same SRAM port while the pipeline is
// idle, writing with the byte mask and reading back through the row capture registers.
module weight_store #(
  parameter int LANES = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_read,
  input  logic [5:0]   row,
  output logic [255:0] row_data,
  input  logic         weight_access,
  input  logic         weight_write,
  input  logic [10:0]  weight_addr,
  input  logic [7:0]   weight_wdata,
  output logic [7:0]   weight_rdata
);

  logic access_read;

  assign access_read = weight_access && !weight_write && !row_read;

  // banks
  logic        bank_enable [4];
  logic        bank_write [4];
  logic        bank_read [4];
  logic [5:0]  bank_address [4];
  logic [63:0] bank_data [4];
  logic [63:0] bit_mask [4];
  logic [63:0] read_data [4];
  logic [63:0] row_capture [4];

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    localparam bit LANES_IN_BANK = 8 * bank < LANES;

    logic       selected;
    logic       enable;
    logic       write;
    logic       read;
    logic [5:0] address;
    logic [7:0] byte_mask;
    logic [7:0] byte_data;

    assign selected = weight_access && weight_addr[4:3] == 2'(bank);

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
        address <= '0;
        byte_mask <= '0;
        byte_data <= '0;
      end else if (row_read && LANES_IN_BANK) begin
        enable <= 1'b1;
        write <= 1'b0;
        read <= 1'b1;
        address <= row;
      end else if (selected && !row_read) begin
        enable <= 1'b1;
        write <= weight_write;
        read <= !weight_write;
        address <= weight_addr[10:5];
        byte_mask <= 8'b1 << weight_addr[2:0];
        byte_data <= weight_wdata;
      end else begin
        enable <= 1'b0;
        write <= 1'b0;
        read <= 1'b0;
      end
    end

    for (genvar index = 0; index < 8; index++) begin : bytes
      assign bit_mask[bank][8*index +: 8] = {8{byte_mask[index]}};
    end

    assign bank_enable[bank] = enable;
    assign bank_write[bank] = write;
    assign bank_read[bank] = read;
    assign bank_address[bank] = address;
    assign bank_data[bank] = {8{byte_data}};

    // row capture at the SRAM pins, without an enable because A_DOUT holds between reads
    always_ff @(posedge clk) begin
      row_capture[bank] <= read_data[bank];
    end
  end

  assign row_data = {row_capture[3], row_capture[2], row_capture[1], row_capture[0]};

  // SRAMs, bytes 0-7, 8-15, 16-23 and 24-31 of the row
  sram_64x64 u_weight0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .bit_mask   (bit_mask[0]),
    .read_data  (read_data[0])
  );

  sram_64x64 u_weight1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .bit_mask   (bit_mask[1]),
    .read_data  (read_data[1])
  );

  sram_64x64 u_weight2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .bit_mask   (bit_mask[2]),
    .read_data  (read_data[2])
  );

  sram_64x64 u_weight3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .bit_mask   (bit_mask[3]),
    .read_data  (read_data[3])
  );

  // register-file read data, valid three cycles after the access and held afterwards
  logic [2:0] read_pending;
  logic [4:0] read_byte;
  logic [7:0] read_selected;
  logic [7:0] read_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_byte <= '0;
    end else begin
      read_pending <= {read_pending[1:0], access_read};
      if (access_read) begin
        read_byte <= weight_addr[4:0];
      end
    end
  end

  assign read_selected = row_data[8*read_byte +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= '0;
    end else if (read_pending[2]) begin
      read_held <= read_selected;
    end
  end

  assign weight_rdata = read_pending[2] ? read_selected : read_held;

endmodule
