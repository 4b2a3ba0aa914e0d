// Test-mode clock muxes, reset synchronizers and soft resets for the clk, in_clk and spi_sclk domains.
// Every reset is asserted asynchronously and released on its own domain's clock, except the SPI reset,
// which follows rst_n and spi_cs_n directly because spi_sclk only runs inside a transfer. The input FIFO's
// read side is held in flush until the write side has left its own flush, so both pointers restart together.
// In test mode every domain runs on clk and every reset is rst_n itself.
module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic pipe_reset,
  input  logic in_reset,
  output logic in_clk_muxed,
  output logic spi_clk_muxed,
  output logic core_rst_n,
  output logic datapath_rst_n,
  output logic read_flush_rst_n,
  output logic in_core_rst_n,
  output logic receiver_rst_n,
  output logic write_flush_rst_n,
  output logic spi_core_rst_n,
  output logic spi_rst_n,
  output logic output_flush,
  output logic input_abort
);

  logic core_sync_rst_n;
  logic datapath_sync_rst_n;
  logic read_flush_sync_rst_n;
  logic in_core_sync_rst_n;
  logic receiver_sync_rst_n;
  logic write_flush_sync_rst_n;
  logic flush_request;
  logic write_side_ready;
  logic datapath_source_n;
  logic read_flush_source_n;
  logic receiver_source_n;
  logic write_flush_source_n;

  // clock muxes
  clock_mux u_in_clk_mux (
    .clk_0   (in_clk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (in_clk_muxed)
  );

  clock_mux u_spi_clk_mux (
    .clk_0   (spi_sclk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (spi_clk_muxed)
  );

  // FIFO flush request
  // Registered so that a write changing pipe_reset and in_reset together cannot glitch the flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= pipe_reset | in_reset;
    end
  end

  // Soft reset sources are scan flops themselves, so in test mode the synchronizers take rst_n alone,
  // or a pattern shifting through pipe_reset or in_reset would clear their chain mid-shift.
  assign datapath_source_n = test_mode ? rst_n : (rst_n & ~pipe_reset);
  assign receiver_source_n = test_mode ? rst_n : (rst_n & ~in_reset);
  assign write_flush_source_n = test_mode ? rst_n : (rst_n & ~flush_request);
  assign read_flush_source_n = test_mode ? rst_n : (rst_n & ~flush_request & write_side_ready);

  // clk domain
  sync_cell u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_sync_rst_n)
  );

  sync_cell u_datapath_reset (
    .clk      (clk),
    .rst_n    (datapath_source_n),
    .data_in  (1'b1),
    .data_out (datapath_sync_rst_n)
  );

  sync_cell u_write_side_ready (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_flush_rst_n),
    .data_out (write_side_ready)
  );

  sync_cell u_read_flush_reset (
    .clk      (clk),
    .rst_n    (read_flush_source_n),
    .data_in  (1'b1),
    .data_out (read_flush_sync_rst_n)
  );

  // in_clk domain
  sync_cell u_in_core_reset (
    .clk      (in_clk_muxed),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (in_core_sync_rst_n)
  );

  sync_cell u_receiver_reset (
    .clk      (in_clk_muxed),
    .rst_n    (receiver_source_n),
    .data_in  (1'b1),
    .data_out (receiver_sync_rst_n)
  );

  sync_cell u_write_flush_reset (
    .clk      (in_clk_muxed),
    .rst_n    (write_flush_source_n),
    .data_in  (1'b1),
    .data_out (write_flush_sync_rst_n)
  );

  // test mode bypass
  assign core_rst_n = test_mode ? rst_n : core_sync_rst_n;
  assign datapath_rst_n = test_mode ? rst_n : datapath_sync_rst_n;
  assign read_flush_rst_n = test_mode ? rst_n : read_flush_sync_rst_n;
  assign in_core_rst_n = test_mode ? rst_n : in_core_sync_rst_n;
  assign receiver_rst_n = test_mode ? rst_n : receiver_sync_rst_n;
  assign write_flush_rst_n = test_mode ? rst_n : write_flush_sync_rst_n;

  // SPI domain
  // The payload registers keep rst_n alone so that a request stays readable after spi_cs_n rises.
  assign spi_core_rst_n = rst_n;
  assign spi_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  // soft resets seen as levels
  assign output_flush = pipe_reset & ~test_mode;
  assign input_abort = in_reset & ~test_mode;

endmodule
