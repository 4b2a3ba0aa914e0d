// Pixel datapath: transform, three-layer network, residual, motion-gated recursive filter and
// inverse transform. Every slot runs the same fixed schedule from its slot_start, kept by a token
// delay line; the slot's position flags follow it through hold registers spaced six cycles apart,
// shorter than the shortest slot. In the slot of input pixel (R, C), layer 1 computes (R-1, C-1),
// layer 2 (R-2, C-3), layer 3 (R-3, C-5), and the result of (R-4, C-6) leaves DATAPATH_LATENCY
// (40) cycles after slot_start, at every LANES.
module datapath
  import datapath_schedule::*;
#(
  parameter int LANES = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         slot_start,
  input  logic         slot_pad,
  input  logic [10:0]  slot_row,
  input  logic [10:0]  slot_col,
  input  logic [10:0]  frame_width,
  input  logic [10:0]  frame_height,
  input  logic [13:0]  slot_pixel,
  input  logic [11:0]  slot_state,
  output logic         busy,
  output logic         result_valid,
  output logic         result_first,
  output logic [25:0]  result_word,
  input  logic [15:0]  gat_gain,
  input  logic [25:0]  gat_offset,
  input  logic [11:0]  in_offset,
  input  logic [2:0]   shift_input,
  input  logic [3:0]   shift_layer1,
  input  logic [3:0]   shift_layer2,
  input  logic [3:0]   shift_layer3,
  input  logic [2:0]   residual_shift,
  input  logic [2:0]   motion_shift,
  input  logic [15:0]  inv_gain,
  input  logic [15:0]  inv_offset,
  input  logic [143:0] bias,
  input  logic [255:0] blend_table,
  input  logic [127:0] inv_bias_table,
  input  logic         weight_access,
  input  logic         weight_write,
  input  logic [10:0]  weight_addr,
  input  logic [7:0]   weight_wdata,
  output logic [7:0]   weight_rdata,
  output logic [9:0]   requant_sat
);

  localparam int DATAPATH_LATENCY = 40;

  // Schedule, in cycles after slot_start. A stage named here loads at the end of its cycle.
  localparam int IMAGE_READ = 3;
  localparam int IMAGE_LOAD = 9;
  localparam int HIDDEN1_LOAD = hidden1_load(LANES);
  localparam int HIDDEN2_LOAD = hidden2_load(LANES);
  localparam int NOISE_READY = noise_ready(LANES);
  localparam int STATE_READ = 25;
  localparam int DIFFERENCE_READ = 26;
  localparam int STATE_WRITE = 27;
  localparam int RESIDUAL_STAGE = 28;
  localparam int DIFFERENCE_STAGE = 29;
  localparam int MOTION_LOAD = 30;
  localparam int SUM_STAGE = 31;
  localparam int RESULT_STAGE = DATAPATH_LATENCY - 1;

  // slot tokens
  logic [DATAPATH_LATENCY:1] tokens;
  logic [DATAPATH_LATENCY:0] tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      tokens <= {tokens[DATAPATH_LATENCY-1:1], slot_start};
    end
  end

  assign tap = {tokens, slot_start};
  assign busy = |tap;

  // slot position, held for six cycles per stage
  typedef struct packed {
    logic [10:0] column;
    logic [1:0]  row_phase;
    logic [5:0]  row_valid;
    logic [6:0]  column_valid;
    logic        first;
    logic [11:0] state;
  } slot_info_t;

  localparam int INFO_STAGES = 7;
  localparam int INFO_SPACING = 6;

  function automatic int info_stage(input int cycle);
    return (cycle - 1) / INFO_SPACING;
  endfunction

  localparam int STATE_STAGE = info_stage(STATE_WRITE);

  slot_info_t info [INFO_STAGES];
  slot_info_t info_next;
  logic [63:0] image_line;

  always_comb begin
    info_next.column = slot_col;
    info_next.row_phase = slot_row[1:0];
    for (int offset = 0; offset < 6; offset++) begin
      info_next.row_valid[offset] = slot_row >= 11'(offset) && 12'(slot_row) < 12'(frame_height) + 12'(offset);
    end
    for (int offset = 0; offset < 7; offset++) begin
      info_next.column_valid[offset] = slot_col >= 11'(offset) && 12'(slot_col) < 12'(frame_width) + 12'(offset);
    end
    info_next.first = slot_row == 11'd4 && slot_col == 11'd6;
    info_next.state = slot_state;
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      info[0] <= info_next;
    end
  end

  for (genvar stage = 1; stage < INFO_STAGES; stage++) begin : info_hold
    always_ff @(posedge clk) begin
      if (tap[INFO_SPACING*stage]) begin
        info[stage] <= info[stage-1];
      end
    end
  end

  // z(R-3, C) from the image line buffer, on its way to the state delay
  logic [11:0] image_oldest [1:STATE_STAGE];

  always_ff @(posedge clk) begin
    if (tap[INFO_SPACING]) begin
      image_oldest[1] <= image_line[35:24];
    end
  end

  for (genvar stage = 2; stage <= STATE_STAGE; stage++) begin : image_hold
    always_ff @(posedge clk) begin
      if (tap[INFO_SPACING*stage]) begin
        image_oldest[stage] <= image_oldest[stage-1];
      end
    end
  end

  slot_info_t image_info;
  slot_info_t hidden1_fetch_info;
  slot_info_t hidden1_info;
  slot_info_t hidden2_fetch_info;
  slot_info_t hidden2_info;
  slot_info_t noise_info;
  slot_info_t filter_info;
  slot_info_t result_info;

  assign image_info = info[info_stage(IMAGE_LOAD)];
  assign hidden1_fetch_info = info[info_stage(HIDDEN1_LOAD-3)];
  assign hidden1_info = info[info_stage(HIDDEN1_LOAD)];
  assign hidden2_fetch_info = info[info_stage(HIDDEN2_LOAD-3)];
  assign hidden2_info = info[info_stage(HIDDEN2_LOAD)];
  assign noise_info = info[info_stage(NOISE_READY)];
  assign filter_info = info[info_stage(MOTION_LOAD)];
  assign result_info = info[info_stage(RESULT_STAGE)];

  // transform
  logic [13:0] pixel;
  logic [11:0] z;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      pixel <= slot_pixel;
    end
  end

  gat u_gat (
    .clk    (clk),
    .pixel  (pixel),
    .gain   (gat_gain),
    .offset (signed'(gat_offset)),
    .z      (z)
  );

  // network input
  logic signed [12:0] input_level;
  logic [7:0]         activation;
  logic               activation_saturated;

  assign input_level = signed'({1'b0, z}) - signed'({1'b0, in_offset});

  requantize #(
    .WIDTH         (13),
    .SHIFT_WIDTH   (3),
    .SIGNED_RESULT (1'b0)
  ) u_input_requantize (
    .value     (input_level),
    .shift     (shift_input),
    .result    (activation),
    .saturated (activation_saturated)
  );

  // image lines: [11:0] z of the row, [23:12] and [35:24] z of the two rows above,
  // [43:36] a1 of the row, [51:44] a1 of the row above
  logic [71:0] window1;

  line_buffer u_lb_image (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (tap[IMAGE_READ]),
    .write_request (tap[IMAGE_LOAD] && image_info.column_valid[0]),
    .address       (tap[IMAGE_READ] ? info[0].column[9:0] : image_info.column[9:0]),
    .write_data    ({12'd0, image_line[43:36], window1[71:64], image_line[23:0], z}),
    .read_data     (image_line)
  );

  window #(
    .CHANNELS (1),
    .WIDTH    (8)
  ) u_window1 (
    .clk          (clk),
    .load         (tap[IMAGE_LOAD]),
    .column       ({activation, image_line[43:36], image_line[51:44]}),
    .row_valid    ({image_info.row_valid[0], image_info.row_valid[1], image_info.row_valid[2]}),
    .column_valid (image_info.column_valid[0]),
    .taps         (window1)
  );

  // weights and MAC array
  logic         weight_read;
  logic [5:0]   weight_row;
  logic [255:0] weight_data;
  logic [287:0] window2;
  logic [287:0] window3;
  logic [31:0]  hidden1;
  logic [3:0]   hidden1_saturated;
  logic [31:0]  hidden2;
  logic [3:0]   hidden2_saturated;
  logic [7:0]   noise;
  logic         noise_saturated;

  weight_store #(
    .LANES (LANES)
  ) u_weight_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_read      (weight_read),
    .row           (weight_row),
    .row_data      (weight_data),
    .weight_access (weight_access),
    .weight_write  (weight_write),
    .weight_addr   (weight_addr),
    .weight_wdata  (weight_wdata),
    .weight_rdata  (weight_rdata)
  );

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (tap[MAC_FETCH]),
    .weight_read       (weight_read),
    .weight_row        (weight_row),
    .weight_data       (weight_data),
    .window1           (window1),
    .window2           (window2),
    .window3           (window3),
    .bias              (bias),
    .shift_layer1      (shift_layer1),
    .shift_layer2      (shift_layer2),
    .shift_layer3      (shift_layer3),
    .hidden1           (hidden1),
    .hidden1_saturated (hidden1_saturated),
    .hidden2           (hidden2),
    .hidden2_saturated (hidden2_saturated),
    .noise             (noise),
    .noise_saturated   (noise_saturated)
  );

  // hidden lines: [31:0] four channels of the row, [63:32] of the row above
  logic [63:0] hidden1_line;
  logic [63:0] hidden2_line;
  logic [63:0] hidden1_newest;
  logic [63:0] hidden2_newest;

  for (genvar channel = 0; channel < 4; channel++) begin : newest_column
    assign hidden1_newest[8*channel +: 8] = window2[(9*channel+8)*8 +: 8];
    assign hidden1_newest[32+8*channel +: 8] = window2[(9*channel+5)*8 +: 8];
    assign hidden2_newest[8*channel +: 8] = window3[(9*channel+8)*8 +: 8];
    assign hidden2_newest[32+8*channel +: 8] = window3[(9*channel+5)*8 +: 8];
  end

  line_buffer u_lb_hidden1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (tap[HIDDEN1_LOAD-3]),
    .write_request (tap[HIDDEN1_LOAD] && hidden1_info.column_valid[1]),
    .address       (tap[HIDDEN1_LOAD-3] ? 10'(hidden1_fetch_info.column - 11'd1) : 10'(hidden1_info.column - 11'd1)),
    .write_data    (hidden1_newest),
    .read_data     (hidden1_line)
  );

  window #(
    .CHANNELS (4),
    .WIDTH    (8)
  ) u_window2 (
    .clk          (clk),
    .load         (tap[HIDDEN1_LOAD]),
    .column       ({hidden1, hidden1_line[31:0], hidden1_line[63:32]}),
    .row_valid    ({hidden1_info.row_valid[1], hidden1_info.row_valid[2], hidden1_info.row_valid[3]}),
    .column_valid (hidden1_info.column_valid[1]),
    .taps         (window2)
  );

  line_buffer u_lb_hidden2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (tap[HIDDEN2_LOAD-3]),
    .write_request (tap[HIDDEN2_LOAD] && hidden2_info.column_valid[3]),
    .address       (tap[HIDDEN2_LOAD-3] ? 10'(hidden2_fetch_info.column - 11'd3) : 10'(hidden2_info.column - 11'd3)),
    .write_data    (hidden2_newest),
    .read_data     (hidden2_line)
  );

  window #(
    .CHANNELS (4),
    .WIDTH    (8)
  ) u_window3 (
    .clk          (clk),
    .load         (tap[HIDDEN2_LOAD]),
    .column       ({hidden2, hidden2_line[31:0], hidden2_line[63:32]}),
    .row_valid    ({hidden2_info.row_valid[2], hidden2_info.row_valid[3], hidden2_info.row_valid[4]}),
    .column_valid (hidden2_info.column_valid[3]),
    .taps         (window3)
  );

  // previous state and oldest image line, delayed to the noise estimate
  logic [11:0] image_delayed;
  logic [11:0] state_delayed;

  state_delay u_state_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (tap[STATE_READ]),
    .write_request (tap[STATE_WRITE]),
    .column        (filter_info.column),
    .row_phase     (filter_info.row_phase),
    .column_valid  (filter_info.column_valid[0]),
    .state         (filter_info.state),
    .image         (image_oldest[STATE_STAGE]),
    .image_delayed (image_delayed),
    .state_delayed (state_delayed)
  );

  // residual
  logic [11:0] denoised;

  residual u_residual (
    .clk      (clk),
    .enable   (tap[RESIDUAL_STAGE]),
    .image    (image_delayed),
    .noise    (signed'(noise)),
    .shift    (residual_shift),
    .denoised (denoised)
  );

  // motion and recursive filter
  logic [4:0]         blend_index;
  logic signed [12:0] center_difference;
  logic [11:0]        center_state;
  logic [11:0]        state_new;

  motion u_motion (
    .clk               (clk),
    .rst_n             (rst_n),
    .motion_shift      (motion_shift),
    .denoised          (denoised),
    .state             (state_delayed),
    .difference_stage  (tap[DIFFERENCE_STAGE]),
    .read_request      (tap[DIFFERENCE_READ]),
    .write_request     (tap[DIFFERENCE_STAGE]),
    .load              (tap[MOTION_LOAD]),
    .sum_stage         (tap[SUM_STAGE]),
    .column            (filter_info.column),
    .row_valid         ({filter_info.row_valid[3], filter_info.row_valid[4], filter_info.row_valid[5]}),
    .column_valid      (filter_info.column_valid[5]),
    .index             (blend_index),
    .center_difference (center_difference),
    .center_state      (center_state)
  );

  temporal u_temporal (
    .clk         (clk),
    .index       (blend_index),
    .blend_table (blend_table),
    .difference  (center_difference),
    .state       (center_state),
    .state_new   (state_new)
  );

  // inverse transform and result
  logic [13:0] display;
  logic [11:0] state_out;

  inverse_gat u_inverse_gat (
    .clk        (clk),
    .state      (state_new),
    .gain       (inv_gain),
    .offset     (signed'(inv_offset)),
    .bias_table (inv_bias_table),
    .display    (display),
    .state_out  (state_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      result_valid <= tap[RESULT_STAGE] && result_info.row_valid[4] && result_info.column_valid[6];
      result_first <= tap[RESULT_STAGE] && result_info.first;
    end
  end

  assign result_word = {state_out, display};

  // saturation pulses, counted only for results inside the frame
  (* keep *) logic [9:0] saturation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation <= '0;
    end else begin
      saturation[0] <= tap[IMAGE_LOAD] && activation_saturated && image_info.row_valid[0] && image_info.column_valid[0];
      saturation[4:1] <= tap[HIDDEN1_LOAD] && hidden1_info.row_valid[1] && hidden1_info.column_valid[1] ? hidden1_saturated : 4'd0;
      saturation[8:5] <= tap[HIDDEN2_LOAD] && hidden2_info.row_valid[2] && hidden2_info.column_valid[3] ? hidden2_saturated : 4'd0;
      saturation[9] <= tap[NOISE_READY] && noise_saturated && noise_info.row_valid[3] && noise_info.column_valid[5];
    end
  end

  assign requant_sat = saturation;

endmodule
