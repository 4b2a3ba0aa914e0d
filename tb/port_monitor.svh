// Output port monitor: samples as the controller does and checks against the expected frames

// A FULL frame must arrive whole and on time, an UNTIMED one whole, a PREFIX one only in order.
// A BOUNDED frame must arrive whole and within the latency bound, with no spread check. The words
// of an UNCHECKED one are only counted, and it may send none. An OPTIONAL frame is checked as a
// FULL one once its first word comes out, but nothing waits for it.
localparam int FULL = 0;
localparam int PREFIX = 1;
localparam int UNTIMED = 2;
localparam int BOUNDED = 3;
localparam int UNCHECKED = 4;
localparam int OPTIONAL = 5;

bit monitor_on = 1'b0;
bit clock_check_on = 1'b0;
realtime setup_window = 8.0;

// expected frames, in the order their first words were sent
int sent_count = 0;
int sent_index [MAX_SENT];
int sent_mode [MAX_SENT];
bit sent_closed [MAX_SENT];
int sent_words [MAX_SENT];
realtime sent_last [MAX_SENT];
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
  sent_last[sent] = -1.0;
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

function automatic bit must_end(input int sent);
  return sent_mode[sent] != PREFIX && sent_mode[sent] != UNCHECKED;
endfunction

function automatic bit awaited(input int sent);
  return must_end(sent) && sent_mode[sent] != OPTIONAL;
endfunction

function automatic bit frames_done();
  for (int s = 0; s < sent_count; s++)
    if (awaited(s) && !sent_closed[s]) return 1'b0;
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

// Launches of a line's words lie up to this many core cycles before the even grid of
// group_words words in group_cycles cycles
function automatic real launch_jitter();
  int most = 0;
  for (int k = 0; k < group_words; k++)
    if (k * group_cycles % group_words > most) most = k * group_cycles % group_words;
  return real'(most) / real'(group_words) * in_period / clk_period;
endfunction

// Spread of the latency over a finished frame, with the allowances of the Interface's Latency
// section. Where in_clk is four core cycles the window of rows 0 to H-5 is 4 core cycles, and
// padding row H-4+j may lie j+1 cycles outside it. In the 110 MHz grade the window takes the
// launch jitter of the cadence (4 more at 11 words in 20), padding_stretch lets the last six
// columns lie 0.8 cycles outside it and a padding line's slots 1.7 early to 0.8 late, and padding
// row H-4+j may start 4(j+1) early or late without exact_period. With exact_period each padding
// line starts e after the line period, where e is what the measurement of that period can give
// (see period_error), so row H-4+j lies (j+1) times that range outside the window.
// The padding slots are timed by clk, so their drift against the controller's word period is
// added, since the table gives nominal clocks. The 1.7 of padding_stretch already holds the drift
// at the nominal in_clk of 40 ns, so there only the drift of in_clk against its nominal period is
// added over the line.
function automatic void check_spread(input int sent);
  int index = sent_index[sent];
  int width = frame_w[index];
  int height = frame_h[index];
  int slot = sent % SLOTS;
  real word_period = real'(group_cycles) * in_period / real'(group_words);
  real nominal_period = real'(group_cycles) * 40.0 / real'(group_words);
  real padding_period = (slot_cycles + (padding_stretch ? 0.8 : 0.0)) * clk_period;
  real drift = (word_period - padding_period) / clk_period;
  real line_drift = (word_period - nominal_period) / clk_period;
  bit locked = in_period / clk_period > 3.99 && in_period / clk_period < 4.01;
  real window = 4.0 + launch_jitter();
  real outside = padding_stretch ? 0.8 : 0.0;
  real low = 1.0e9;
  real high = -1.0e9;
  real edge_low = 1.0e9;
  real edge_high = -1.0e9;
  real period, error_low, error_high;
  real early, late, value, slack, beyond, allowed;
  real least = 1.0e9;
  int j;
  int misses = 0;

  if (drift < 0) drift = -drift;
  if (line_drift < 0) line_drift = -line_drift;
  if (!padding_stretch) line_drift = drift;

  // The stretched slots follow the controller only at the two-cycle cadence of the 110 MHz grade
  if (padding_stretch && (locked || word_period / clk_period < slot_cycles + 0.75 || word_period / clk_period > slot_cycles + 0.85)) begin
    $display("frame %0d: padding_stretch with a word period of %.4f core cycles, so the spread is not checked", sent,
             word_period / clk_period);
    return;
  end

  // in_clk at four core cycles, as released for 10 ns
  if (locked) begin
    for (int i = 0; i < (height - 4) * width; i++) begin
      if (latency[slot][i] < low) low = latency[slot][i];
      if (latency[slot][i] > high) high = latency[slot][i];
    end
    if (high - low > 4.0 + 6.0 * drift + 0.001)
      fail($sformatf("frame %0d: latency spread over rows 0 to %0d is %.2f to %.2f core cycles", sent, height - 5, low, high));
    for (int row = height - 4; row < height; row++) begin
      early = (row + 4 - height + 1) + (width + 6) * drift + 0.001;
      for (int col = 0; col < width; col++) begin
        value = latency[slot][row * width + col];
        if (value < low - early || value > high + early)
          miss(misses, 4, $sformatf("frame %0d: latency of (%0d, %0d) is %.2f, rows above span %.2f to %.2f", sent, row, col,
                         value, low, high));
      end
    end
    $display("frame %0d: %0d x %0d, latency %.2f to %.2f core cycles", sent, width, height, low, high);
    return;
  end

  // 110 MHz grade: the window of the words' own slots, then the last six columns around it
  for (int row = 0; row < height - 4; row++)
    for (int col = 0; col < width; col++) begin
      value = latency[slot][row * width + col];
      if (col < width - 6) begin
        if (value < low) low = value;
        if (value > high) high = value;
      end else begin
        if (value < edge_low) edge_low = value;
        if (value > edge_high) edge_high = value;
      end
    end
  if (high - low > window + 0.001)
    fail($sformatf("frame %0d: latency of columns 0 to %0d over rows 0 to %0d is %.2f to %.2f core cycles, window %.2f", sent,
                   width - 7, height - 5, low, high, window));
  allowed = outside + 6.0 * drift;
  value = allowed;
  slack = window - ((edge_high - value > high ? edge_high - value : high) - (edge_low + value < low ? edge_low + value : low));
  if (slack < -0.001)
    fail($sformatf("frame %0d: latency of the last six columns is %.2f to %.2f, more than %.2f outside the window of %.2f to %.2f",
                   sent, edge_low, edge_high, value, low, high));
  beyond = low - edge_low > edge_high - high ? low - edge_low : edge_high - high;

  // padding lines: the error of one line period, from the bench's own line period
  period = (in_time[slot][(height - 1) * width] - in_time[slot][(height - 2) * width]) / clk_period;
  if (exact_period) period_error(period, error_low, error_high);
  else begin
    error_low = -4.0;
    error_high = 4.0;
  end
  for (int row = height - 4; row < height; row++) begin
    j = row - (height - 4);
    early = -error_low * (j + 1) + (padding_stretch ? 1.7 : 0.0) + (width + 6) * line_drift + 0.001;
    late = error_high * (j + 1) + outside + (width + 6) * line_drift + 0.001;
    for (int col = 0; col < width; col++) begin
      value = latency[slot][row * width + col];
      if (value - (low - early) < least) least = value - (low - early);
      if (high + late - value < least) least = high + late - value;
      if (value < low - early || value > high + late)
        miss(misses, 4, $sformatf("frame %0d: latency of (%0d, %0d) is %.2f, columns 0 to %0d of rows above span %.2f to %.2f, each padding line %.2f to %.2f",
                       sent, row, col, value, width - 7, low, high, error_low, error_high));
    end
  end
  $display("frame %0d: %0d x %0d, latency %.2f to %.2f core cycles, last six columns %.2f to %.2f", sent, width, height, low,
           high, edge_low, edge_high);
  $display("frame %0d: last six columns %.3f beyond columns 0 to %0d (allowed %.3f), line period %.3f, padding rows %.3f inside their bounds",
           sent, beyond, width - 7, allowed, period, least);
endfunction

// With exact_period the padding lines repeat the line period as measured in whole core cycles
// between the first words of lines H-2 and H-1, whose pops have up to one cycle of jitter, so the
// count lies within one cycle of the bench's own period. A count whose two low bits are 0 comes
// out one cycle short. The Interface does not say whether that count is the number of cycles from
// the first word to the second or one less, so either may come out short. The range is per line.
function automatic void period_error(input real period, output real error_low, output real error_high);
  error_low = 1.0e9;
  error_high = -1.0e9;
  for (int count = int'($ceil(period - 1.0)); count <= int'($floor(period + 1.0)); count++) begin
    if (count - period < error_low) error_low = count - period;
    if (count - period > error_high) error_high = count - period;
    if (count % 4 <= 1 && count - 1 - period < error_low) error_low = count - 1 - period;
  end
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
    // An UNCHECKED frame may send no word at all, since its output is unspecified, and an aborted
    // frame sends only what its pipeline held. The next frame's first word cannot come before its
    // input word (4, 0), so an out_frame from that launch on is given to the next frame.
    if (next_expected + 1 < sent_count && sent_mode[next_expected] == UNCHECKED
        && frame_h[sent_index[next_expected + 1]] > 4
        && out_edge >= in_time[(next_expected + 1) % SLOTS][4 * frame_w[sent_index[next_expected + 1]]]) begin
      sent_closed[next_expected] = 1'b1;
      next_expected++;
    end
    if (current >= 0 && !sent_closed[current]) begin
      if (must_end(current))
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
  if (word !== expected && sent_mode[current] != UNCHECKED)
    miss(word_misses, 10, $sformatf("frame %0d (%0d, %0d): word 0x%07h, expected 0x%07h (display %0d/%0d, state %0d/%0d)", current,
                   row, col, word, expected, word[13:0], expected[13:0], word[25:14], expected[25:14]));

  if (sent_mode[current] != UNTIMED && sent_mode[current] != PREFIX && sent_mode[current] != UNCHECKED) begin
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
  sent_last[current] = out_edge;
  if (position == width * height) begin
    sent_closed[current] = 1'b1;
    if (sent_mode[current] == FULL || sent_mode[current] == OPTIONAL) check_spread(current);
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
