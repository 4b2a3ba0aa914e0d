// timpani chip top: pad ring, clocks and resets, ports, sequencer, register file and datapath
module timpani #(
  parameter int LANES = 27
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         in_clk,
  input  wire  [12:0] in_data,
  input  wire         in_valid,
  input  wire         in_frame,
  output wire         out_clk,
  output wire  [12:0] out_data,
  output wire         out_valid,
  output wire         out_frame
);

  logic         clk_core;
  logic         rst_n_core;
  logic         test_mode_core;
  logic         scan_en_core;
  logic [3:0]   scan_in_core;
  logic         spi_sclk_core;
  logic         spi_cs_n_core;
  logic         spi_mosi_core;
  logic         spi_miso_core;
  logic         in_clk_core;
  logic [12:0]  in_data_core;
  logic         in_valid_core;
  logic         in_frame_core;
  logic         out_clk_core;
  logic [12:0]  out_data_core;
  logic         out_valid_core;
  logic         out_frame_core;
  logic         in_clk_muxed;
  logic         spi_clk_muxed;
  logic         core_rst_n;
  logic         datapath_rst_n;
  logic         read_flush_rst_n;
  logic         in_core_rst_n;
  logic         receiver_rst_n;
  logic         write_flush_rst_n;
  logic         spi_core_rst_n;
  logic         spi_rst_n;
  logic         output_flush;
  logic         input_abort;
  logic         fifo_pop;
  logic         fifo_valid;
  logic         fifo_frame;
  logic [25:0]  fifo_word;
  logic         overflow_event;
  logic         write_drop_event;
  logic         read_drop_event;
  logic         framing_event;
  logic         sequencer_idle;
  logic         slot_start;
  logic         slot_pad;
  logic [10:0]  slot_row;
  logic [10:0]  slot_col;
  logic [10:0]  frame_width;
  logic [10:0]  frame_height;
  logic [13:0]  slot_pixel;
  logic [11:0]  slot_state;
  logic         busy;
  logic         result_valid;
  logic         result_first;
  logic [25:0]  result_word;
  logic         run;
  logic         pipe_reset;
  logic         in_reset;
  logic [10:0]  width_register;
  logic [10:0]  height_register;
  logic [15:0]  gat_gain;
  logic [25:0]  gat_offset;
  logic [11:0]  in_offset;
  logic [2:0]   shift_input;
  logic [3:0]   shift_layer1;
  logic [3:0]   shift_layer2;
  logic [3:0]   shift_layer3;
  logic [2:0]   residual_shift;
  logic [2:0]   motion_shift;
  logic [15:0]  inv_gain;
  logic [15:0]  inv_offset;
  logic [143:0] bias;
  logic [255:0] blend_table;
  logic [127:0] inv_bias_table;
  logic         weight_access;
  logic         weight_write;
  logic [10:0]  weight_addr;
  logic [7:0]   weight_wdata;
  logic [7:0]   weight_rdata;
  logic [9:0]   requant_sat;

  // supply pads
  (* keep *) sg13g2_IOPadVdd pad_w_vdd ();
  (* keep *) sg13g2_IOPadVss pad_w_vss ();
  (* keep *) sg13g2_IOPadVdd pad_n_vdd ();
  (* keep *) sg13g2_IOPadVss pad_n_vss ();
  (* keep *) sg13g2_IOPadIOVdd pad_n_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_n_iovss ();
  (* keep *) sg13g2_IOPadIOVdd pad_e_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_e_iovss ();
  (* keep *) sg13g2_IOPadVdd pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd pad_s_vdd_2 ();
  (* keep *) sg13g2_IOPadVss pad_s_vss_1 ();
  (* keep *) sg13g2_IOPadVss pad_s_vss_2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_s_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_s_iovss ();

  // input pads
  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadIn pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn pad_in_clk (.pad(in_clk), .p2c(in_clk_core));
  sg13g2_IOPadIn pad_in_data_0 (.pad(in_data[0]), .p2c(in_data_core[0]));
  sg13g2_IOPadIn pad_in_data_1 (.pad(in_data[1]), .p2c(in_data_core[1]));
  sg13g2_IOPadIn pad_in_data_2 (.pad(in_data[2]), .p2c(in_data_core[2]));
  sg13g2_IOPadIn pad_in_data_3 (.pad(in_data[3]), .p2c(in_data_core[3]));
  sg13g2_IOPadIn pad_in_data_4 (.pad(in_data[4]), .p2c(in_data_core[4]));
  sg13g2_IOPadIn pad_in_data_5 (.pad(in_data[5]), .p2c(in_data_core[5]));
  sg13g2_IOPadIn pad_in_data_6 (.pad(in_data[6]), .p2c(in_data_core[6]));
  sg13g2_IOPadIn pad_in_data_7 (.pad(in_data[7]), .p2c(in_data_core[7]));
  sg13g2_IOPadIn pad_in_data_8 (.pad(in_data[8]), .p2c(in_data_core[8]));
  sg13g2_IOPadIn pad_in_data_9 (.pad(in_data[9]), .p2c(in_data_core[9]));
  sg13g2_IOPadIn pad_in_data_10 (.pad(in_data[10]), .p2c(in_data_core[10]));
  sg13g2_IOPadIn pad_in_data_11 (.pad(in_data[11]), .p2c(in_data_core[11]));
  sg13g2_IOPadIn pad_in_data_12 (.pad(in_data[12]), .p2c(in_data_core[12]));
  sg13g2_IOPadIn pad_in_valid (.pad(in_valid), .p2c(in_valid_core));
  sg13g2_IOPadIn pad_in_frame (.pad(in_frame), .p2c(in_frame_core));

  // output pads
  // The scan outputs are tied low here and connected to the chains when they are stitched.
  sg13g2_IOPadOut16mA pad_scan_out_0 (.c2p(1'b0), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA pad_scan_out_1 (.c2p(1'b0), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA pad_scan_out_2 (.c2p(1'b0), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA pad_scan_out_3 (.c2p(1'b0), .pad(scan_out[3]));
  sg13g2_IOPadOut16mA pad_spi_miso (.c2p(spi_miso_core), .pad(spi_miso));
  sg13g2_IOPadOut16mA pad_out_clk (.c2p(out_clk_core), .pad(out_clk));
  sg13g2_IOPadOut16mA pad_out_data_0 (.c2p(out_data_core[0]), .pad(out_data[0]));
  sg13g2_IOPadOut16mA pad_out_data_1 (.c2p(out_data_core[1]), .pad(out_data[1]));
  sg13g2_IOPadOut16mA pad_out_data_2 (.c2p(out_data_core[2]), .pad(out_data[2]));
  sg13g2_IOPadOut16mA pad_out_data_3 (.c2p(out_data_core[3]), .pad(out_data[3]));
  sg13g2_IOPadOut16mA pad_out_data_4 (.c2p(out_data_core[4]), .pad(out_data[4]));
  sg13g2_IOPadOut16mA pad_out_data_5 (.c2p(out_data_core[5]), .pad(out_data[5]));
  sg13g2_IOPadOut16mA pad_out_data_6 (.c2p(out_data_core[6]), .pad(out_data[6]));
  sg13g2_IOPadOut16mA pad_out_data_7 (.c2p(out_data_core[7]), .pad(out_data[7]));
  sg13g2_IOPadOut16mA pad_out_data_8 (.c2p(out_data_core[8]), .pad(out_data[8]));
  sg13g2_IOPadOut16mA pad_out_data_9 (.c2p(out_data_core[9]), .pad(out_data[9]));
  sg13g2_IOPadOut16mA pad_out_data_10 (.c2p(out_data_core[10]), .pad(out_data[10]));
  sg13g2_IOPadOut16mA pad_out_data_11 (.c2p(out_data_core[11]), .pad(out_data[11]));
  sg13g2_IOPadOut16mA pad_out_data_12 (.c2p(out_data_core[12]), .pad(out_data[12]));
  sg13g2_IOPadOut16mA pad_out_valid (.c2p(out_valid_core), .pad(out_valid));
  sg13g2_IOPadOut16mA pad_out_frame (.c2p(out_frame_core), .pad(out_frame));

  // clocks and resets
  clock_reset u_clock_reset (
    .clk               (clk_core),
    .rst_n             (rst_n_core),
    .test_mode         (test_mode_core),
    .in_clk            (in_clk_core),
    .spi_sclk          (spi_sclk_core),
    .spi_cs_n          (spi_cs_n_core),
    .pipe_reset        (pipe_reset),
    .in_reset          (in_reset),
    .in_clk_muxed      (in_clk_muxed),
    .spi_clk_muxed     (spi_clk_muxed),
    .core_rst_n        (core_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .read_flush_rst_n  (read_flush_rst_n),
    .in_core_rst_n     (in_core_rst_n),
    .receiver_rst_n    (receiver_rst_n),
    .write_flush_rst_n (write_flush_rst_n),
    .spi_core_rst_n    (spi_core_rst_n),
    .spi_rst_n         (spi_rst_n),
    .output_flush      (output_flush),
    .input_abort       (input_abort)
  );

  // input port
  in_port u_in_port (
    .in_clk            (in_clk_muxed),
    .in_core_rst_n     (in_core_rst_n),
    .receiver_rst_n    (receiver_rst_n),
    .write_flush_rst_n (write_flush_rst_n),
    .in_data           (in_data_core),
    .in_valid          (in_valid_core),
    .in_frame          (in_frame_core),
    .clk               (clk_core),
    .core_rst_n        (core_rst_n),
    .read_flush_rst_n  (read_flush_rst_n),
    .fifo_pop          (fifo_pop),
    .fifo_valid        (fifo_valid),
    .fifo_frame        (fifo_frame),
    .fifo_word         (fifo_word),
    .overflow_event    (overflow_event),
    .write_drop_event  (write_drop_event)
  );

  // slot sequencing
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (datapath_rst_n),
    .run             (run),
    .input_abort     (input_abort),
    .width_register  (width_register),
    .height_register (height_register),
    .fifo_valid      (fifo_valid),
    .fifo_frame      (fifo_frame),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .slot_start      (slot_start),
    .slot_pad        (slot_pad),
    .slot_row        (slot_row),
    .slot_col        (slot_col),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .slot_pixel      (slot_pixel),
    .slot_state      (slot_state),
    .idle            (sequencer_idle),
    .read_drop_event (read_drop_event),
    .framing_event   (framing_event)
  );

  // registers and SPI
  spi_regs #(
    .LANES (LANES)
  ) u_spi_regs (
    .spi_clk          (spi_clk_muxed),
    .spi_rst_n        (spi_rst_n),
    .spi_core_rst_n   (spi_core_rst_n),
    .spi_mosi         (spi_mosi_core),
    .spi_miso         (spi_miso_core),
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode_core),
    .overflow_event   (overflow_event),
    .write_drop_event (write_drop_event),
    .read_drop_event  (read_drop_event),
    .framing_event    (framing_event),
    .requant_sat      (requant_sat),
    .sequencer_idle   (sequencer_idle),
    .datapath_busy    (busy),
    .run              (run),
    .pipe_reset       (pipe_reset),
    .in_reset         (in_reset),
    .frame_width      (width_register),
    .frame_height     (height_register),
    .gat_gain         (gat_gain),
    .gat_offset       (gat_offset),
    .in_offset        (in_offset),
    .shift_input      (shift_input),
    .shift_layer1     (shift_layer1),
    .shift_layer2     (shift_layer2),
    .shift_layer3     (shift_layer3),
    .residual_shift   (residual_shift),
    .motion_shift     (motion_shift),
    .inv_gain         (inv_gain),
    .inv_offset       (inv_offset),
    .bias             (bias),
    .blend_table      (blend_table),
    .inv_bias_table   (inv_bias_table),
    .weight_access    (weight_access),
    .weight_write     (weight_write),
    .weight_addr      (weight_addr),
    .weight_wdata     (weight_wdata),
    .weight_rdata     (weight_rdata)
  );

  // datapath
  datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk            (clk_core),
    .rst_n          (datapath_rst_n),
    .test_mode      (test_mode_core),
    .slot_start     (slot_start),
    .slot_pad       (slot_pad),
    .slot_row       (slot_row),
    .slot_col       (slot_col),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .slot_pixel     (slot_pixel),
    .slot_state     (slot_state),
    .busy           (busy),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .result_word    (result_word),
    .gat_gain       (gat_gain),
    .gat_offset     (gat_offset),
    .in_offset      (in_offset),
    .shift_input    (shift_input),
    .shift_layer1   (shift_layer1),
    .shift_layer2   (shift_layer2),
    .shift_layer3   (shift_layer3),
    .residual_shift (residual_shift),
    .motion_shift   (motion_shift),
    .inv_gain       (inv_gain),
    .inv_offset     (inv_offset),
    .bias           (bias),
    .blend_table    (blend_table),
    .inv_bias_table (inv_bias_table),
    .weight_access  (weight_access),
    .weight_write   (weight_write),
    .weight_addr    (weight_addr),
    .weight_wdata   (weight_wdata),
    .weight_rdata   (weight_rdata),
    .requant_sat    (requant_sat)
  );

  // output port
  out_port u_out_port (
    .clk            (clk_core),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .output_flush   (output_flush),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .result_word    (result_word),
    .out_clk        (out_clk_core),
    .out_data       (out_data_core),
    .out_valid      (out_valid_core),
    .out_frame      (out_frame_core)
  );

endmodule
