// The chip in functional mode with every pin on a bench signal; the inputs idle until a bench drives them

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_frame = 1'b0;
  logic [12:0] in_data = '0;
  logic [3:0]  scan_out;
  logic        spi_miso;
  logic        out_clk;
  logic [12:0] out_data;
  logic        out_valid;
  logic        out_frame;

  timpani dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .in_clk    (in_clk),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_frame  (in_frame),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_frame (out_frame)
  );

  // Control outputs, which must never be unknown
  logic [7:0] control;
  assign control = {out_valid, out_frame, out_clk, spi_miso, scan_out};
  string names [8] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "spi_miso", "out_clk",
                       "out_frame", "out_valid"};
