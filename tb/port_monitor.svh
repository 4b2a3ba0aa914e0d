// Output port monitor: samples as the controller does and checks against the expected frames

localparam int FULL = 0;
localparam int PREFIX = 1;

bit monitor_on = 1'b0;
bit clock_check_on = 1'b0;
realtime setup_window = 8.0;

// expected frames, in the order their first words were sent
int sent_count = 0;
int sent_index [MAX_SENT];
int sent_mode [MAX_SENT];
bit sent_closed [MAX_SENT];
int sent_words [MAX_SENT];
realtime in_time [SLOTS][MAX_PIXELS];
real latency [SLOTS][MAX_PIXELS];

int current = -1;
int next_expected = 0;
int position = 0;
realtime previous_out = 0.0;

// figures
real interval_sum = 0.0;
int interval_count = 0;
real latency_max = -1.0e9;
real latency_min = 1.0e9;

// quiet window of out_valid after pipe_reset
realtime quiet_from = 1.0e18;
realtime quiet_until = 0.0;

function automatic int add_sent(input int index, input int mode);
  int sent = sent_count;
  if (sent >= MAX_SENT) begin
    fail("bench limit: too many frames in one run");
    return MAX_SENT - 1;
  end
  if (frame_w[index] * frame_h[index] > MAX_PIXELS) fail("bench limit: frame larger than MAX_PIXELS");
  sent_index[sent] = index;
  sent_mode[sent] = mode;
  sent_closed[sent] = 1'b0;
  sent_words[sent] = 0;
  // stale times from an earlier frame would hide an early word: mark them unknown
  for (int i = 0; i < MAX_PIXELS; i++) in_time[sent % SLOTS][i] = 1.0e18;
  sent_count++;
  return sent;
endfunction

// Drops every expectation, for rst_n
function automatic void flush_expected();
  for (int s = next_expected; s < sent_count; s++) sent_closed[s] = 1'b1;
  if (current >= 0) sent_closed[current] = 1'b1;
  current = -1;
  next_expected = sent_count;
endfunction

function automatic bit frames_done();
  for (int s = 0; s < sent_count; s++)
    if (sent_mode[s] == FULL && !sent_closed[s]) return 1'b0;
  return 1'b1;
endfunction

// Latency of one output pixel in core cycles, as the Interface's Latency section defines it
function automatic real pixel_latency(input int sent, input int row, input int col, input realtime out_edge);
  int index = sent_index[sent];
  int width = frame_w[index];
  int height = frame_h[index];
  int slot = sent % SLOTS;
  int in_row = row + 4;
  realtime launch;

  if (in_row < height) launch = in_time[slot][in_row * width + col];
  else launch = in_time[slot][(height - 1) * width + col]
                + (in_row - height + 1) * (in_time[slot][(height - 1) * width] - in_time[slot][(height - 2) * width]);
  return (out_edge - launch) / clk_period;
endfunction

// Spread of the latency over a finished frame. The padding slots are timed by clk, so their drift
// against in_clk is allowed, and each padding line may carry one core cycle of error from the
// measured line period.
function automatic void check_spread(input int sent);
  int index = sent_index[sent];
  int width = frame_w[index];
  int height = frame_h[index];
  int slot = sent % SLOTS;
  real drift = (cadence * in_period - slot_cycles * clk_period) / clk_period;
  real low = 1.0e9;
  real high = -1.0e9;
  real tolerance;
  real value;
  int misses = 0;

  if (drift < 0) drift = -drift;
  for (int i = 0; i < (height - 4) * width; i++) begin
    if (latency[slot][i] < low) low = latency[slot][i];
    if (latency[slot][i] > high) high = latency[slot][i];
  end
  if (high - low > 4.0 + 6.0 * drift + 0.001)
    fail($sformatf("frame %0d: latency spread over rows 0 to %0d is %.2f to %.2f core cycles", sent, height - 5, low, high));

  for (int row = height - 4; row < height; row++) begin
    tolerance = (row + 4 - height + 1) + (width + 6) * drift + 0.001;
    for (int col = 0; col < width; col++) begin
      value = latency[slot][row * width + col];
      if (value < low - tolerance || value > high + tolerance)
        miss(misses, 4, $sformatf("frame %0d: latency of (%0d, %0d) is %.2f, rows above span %.2f to %.2f", sent, row, col,
                       value, low, high));
    end
  end
  $display("frame %0d: %0d x %0d, latency %.2f to %.2f core cycles", sent, width, height, low, high);
endfunction

function automatic void take_word(input logic valid, input logic frame, input logic [25:0] word, input realtime out_edge);
  int index, width, height, row, col;
  logic [25:0] expected;
  real value;

  if ($isunknown({valid, frame})) begin
    fail($sformatf("out_valid %b, out_frame %b", valid, frame));
    return;
  end
  if (!valid) begin
    if (frame) fail("out_frame is 1 while out_valid is 0");
    if (word !== '0) fail($sformatf("out_data is 0x%07h while out_valid is 0", word));
    return;
  end

  if (out_edge >= quiet_from && out_edge <= quiet_until) fail("out_valid is 1 after pipe_reset");

  if (frame) begin
    if (current >= 0 && !sent_closed[current]) begin
      if (sent_mode[current] == FULL)
        fail($sformatf("frame %0d: out_frame after %0d of %0d words", current, position,
                       frame_w[sent_index[current]] * frame_h[sent_index[current]]));
      sent_closed[current] = 1'b1;
    end
    if (next_expected >= sent_count) begin
      fail($sformatf("out_frame with no frame sent, word 0x%07h", word));
      current = -1;
      return;
    end
    current = next_expected++;
    position = 0;
  end else if (current < 0 || sent_closed[current]) begin
    fail($sformatf("extra output word 0x%07h", word));
    return;
  end

  index = sent_index[current];
  width = frame_w[index];
  height = frame_h[index];
  row = position / width;
  col = position % width;
  expected = case_expect[frame_base[index] + position];
  if (word !== expected)
    miss(word_misses, 10, $sformatf("frame %0d (%0d, %0d): word 0x%07h, expected 0x%07h (display %0d/%0d, state %0d/%0d)", current,
                   row, col, word, expected, word[13:0], expected[13:0], word[25:14], expected[25:14]));

  if (sent_mode[current] == FULL) begin
    value = pixel_latency(current, row, col, out_edge);
    latency[current % SLOTS][position] = value;
    if (value > latency_max) latency_max = value;
    if (value < latency_min) latency_min = value;
    if (value > 160.0)
      miss(latency_misses, 4, $sformatf("frame %0d (%0d, %0d): latency %.2f core cycles", current, row, col, value));
    if (value < 0.0)
      miss(latency_misses, 4, $sformatf("frame %0d (%0d, %0d): sent before its input word", current, row, col));
    if (col > 0) begin
      interval_sum += (out_edge - previous_out) / clk_period;
      interval_count++;
    end
  end
  previous_out = out_edge;

  position++;
  sent_words[current] = position;
  if (position == width * height) begin
    sent_closed[current] = 1'b1;
    if (sent_mode[current] == FULL) check_spread(current);
  end
endfunction

// Sampling at the out_clk edges, with the setup window checked behind each edge
logic rise_valid, rise_frame;
logic [12:0] rise_half;
realtime rise_edge = 0.0;
bit rise_taken = 1'b0;
realtime data_change = 0.0;
realtime control_change = 0.0;

initial forever begin
  @(out_data);
  data_change = $realtime;
end

initial forever begin
  @(out_valid or out_frame);
  control_change = $realtime;
end

always @(posedge out_clk) begin
  rise_edge = $realtime;
  rise_valid = out_valid;
  rise_frame = out_frame;
  rise_half = out_data;
  rise_taken = monitor_on;
  if (monitor_on) begin
    #1;
    if (data_change > rise_edge - setup_window || control_change > rise_edge - setup_window)
      fail($sformatf("output changed inside the setup window of the out_clk rise at %.3f ns", rise_edge));
  end
end

realtime fall_edge = 0.0;

always @(negedge out_clk) begin
  fall_edge = $realtime;
  if (monitor_on && rise_taken) begin
    take_word(rise_valid, rise_frame, {out_data, rise_half}, rise_edge);
    #1;
    if (data_change > fall_edge - setup_window)
      fail($sformatf("out_data changed inside the setup window of the out_clk fall at %.3f ns", fall_edge));
  end
end

// out_clk: every phase two core cycles, never stopped while rst_n is high
realtime out_clk_edge = 0.0;

real out_clk_phase;

initial forever begin
  @(out_clk);
  if (clock_check_on && rst_n) begin
    out_clk_phase = ($realtime - out_clk_edge) / clk_period;
    if (out_clk_phase < 1.999 || out_clk_phase > 2.001)
      miss(clock_misses, 4, $sformatf("out_clk phase of %.3f core cycles", out_clk_phase));
  end
  out_clk_edge = $realtime;
end

always @(posedge clk) begin
  if (clock_check_on && rst_n && $realtime - out_clk_edge > 2.05 * clk_period)
    miss(clock_misses, 4, "out_clk stopped");
end
