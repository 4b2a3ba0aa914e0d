// Runs

// The size of the next frame is written while the current one is half sent
task automatic resize_during(input int index, input int next);
  wait (tx_row >= frame_h[index] / 2);
  spi_write(WIDTH, frame_w[next]);
  spi_write(HEIGHT, frame_h[next]);
  if (tx_row < 0) fail("bench: the size of the next frame was written after the frame ended");
endtask

task automatic run_model_case(input string name);
  int sent;

  bring_up(name);
  start_run();
  for (int f = 0; f < frames; f++) begin
    sent = add_sent(f, FULL);
    if (f + 1 < frames && (frame_w[f + 1] != frame_w[f] || frame_h[f + 1] != frame_h[f]))
      fork
        send_frame(f, sent);
        resize_during(f, f + 1);
      join
    else send_frame(f, sent);
    if (f + 1 < frames) frame_gap(f);
  end
  wait_done(name);
  expect_clean(name);

  if (name == "workload") begin
    if (interval_count == 0 || latency_max < 0.0) fail("workload: no figures");
    $display("FIGURE pixel_cycles %0d", int'($ceil(interval_sum / interval_count - 1.0e-6)));
    $display("FIGURE latency_cycles %0d", int'($ceil(latency_max - 1.0e-6)));
  end
  $display("latency over the run %.2f to %.2f core cycles", latency_min, latency_max);
endtask

// Number of words of a sent frame launched in [from, to)
function automatic int words_between(input int sent, input realtime from, input realtime to);
  int count = 0;
  for (int i = 0; i < MAX_PIXELS; i++)
    if (in_time[sent % SLOTS][i] >= from && in_time[sent % SLOTS][i] < to) count++;
  return count;
endfunction

// A CONTROL write whose 40th spi_sclk rise lands at the middle of line 5, while the frame keeps
// coming to the end of that line
task automatic control_mid_line(input int sent, input logic [15:0] value);
  int width = frame_w[0];
  realtime landing;

  tx_frame_start = -1.0;
  fork
    send_frame(0, sent, 6, 0);
    begin
      wait (tx_frame_start >= 0.0);
      landing = word_time(width, 5, width / 2) + 1.0;
      #(landing - 79 * spi_half - $realtime);
      spi_write(CONTROL, value);
      if (value & PIPE_RESET) begin
        quiet_from = spi_last_rise + 12 * clk_period;
        quiet_until = 1.0e18;
      end
      if (spi_last_rise < landing - 0.01 || spi_last_rise > landing + 0.01) fail("bench: CONTROL write landed off target");
    end
  join
endtask

task automatic run_soft_resets();
  int sent;
  int low, high;
  logic [15:0] count, flags;
  realtime landing;

  bring_up("basic");
  start_run();
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("before the resets");
  expect_clean("before the resets");

  // pipe_reset in mid-line
  sent = add_sent(0, PREFIX);
  control_mid_line(sent, RUN | PIPE_RESET);
  landing = spi_last_rise;
  #(20 * in_period);
  low = words_between(sent, landing + 10 * clk_period + 3 * in_period, 1.0e17);
  high = words_between(sent, landing - in_period, 1.0e17);
  spi_read(DROP_COUNT, count);
  $display("pipe_reset: %0d words dropped, %0d to %0d allowed", count, low, high);
  if (count < low || count > high) fail($sformatf("pipe_reset: DROP_COUNT %0d, expected %0d to %0d", count, low, high));
  spi_read(STATUS, flags);
  if ((flags & ~FRAMING) != DROPPED) fail($sformatf("pipe_reset: STATUS 0x%04h", flags));
  spi_write(CONTROL, RUN);
  quiet_until = spi_cs_rise;
  repeat (11) @(posedge in_clk);
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("after pipe_reset");
  expect_clean("after pipe_reset");

  // in_reset in mid-line: the open frame ends without a framing error
  sent = add_sent(0, PREFIX);
  control_mid_line(sent, RUN | IN_RESET);
  landing = spi_last_rise;
  #(20 * in_period);
  high = words_between(sent, landing - in_period, landing + 10 * clk_period + 3 * in_period);
  spi_read(DROP_COUNT, count);
  $display("in_reset: %0d words dropped, at most %0d allowed", count, high);
  if (count > high) fail($sformatf("in_reset: DROP_COUNT %0d, at most %0d words came before the reset held", count, high));
  spi_read(STATUS, flags);
  if (flags != (count != 0 ? DROPPED : 16'h0000)) fail($sformatf("in_reset: STATUS 0x%04h", flags));
  spi_write(CONTROL, RUN);
  repeat (11) @(posedge in_clk);
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("after in_reset");
  expect_clean("after in_reset");

  // run cleared in mid-line: the open frame ends, later words are dropped without a framing error
  sent = add_sent(0, PREFIX);
  control_mid_line(sent, 16'h0000);
  landing = spi_last_rise;
  #(20 * in_period);
  low = words_between(sent, landing + 10 * clk_period + 3 * in_period, 1.0e17);
  high = words_between(sent, landing - in_period, 1.0e17);
  spi_read(DROP_COUNT, count);
  $display("run cleared: %0d words dropped, %0d to %0d allowed", count, low, high);
  if (count < low || count > high) fail($sformatf("run cleared: DROP_COUNT %0d, expected %0d to %0d", count, low, high));
  spi_expect(STATUS, DROPPED, "run cleared");
  start_run();
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("after run cleared");
  expect_clean("after run cleared");
endtask

// Register map: address, implemented bits, reset value
typedef struct {
  logic [14:0] address;
  logic [15:0] mask;
  logic [15:0] reset;
} register_t;

register_t registers [$];

function automatic void list_registers();
  registers.delete();
  registers.push_back('{15'h001, 16'h0007, 16'h0000});
  registers.push_back('{15'h004, 16'h07FF, 16'd1024});
  registers.push_back('{15'h005, 16'h07FF, 16'd1024});
  registers.push_back('{15'h008, 16'hFFFF, 16'h4000});
  registers.push_back('{15'h009, 16'hFFFF, 16'h0000});
  registers.push_back('{15'h00A, 16'h03FF, 16'h0000});
  registers.push_back('{15'h00B, 16'h0FFF, 16'h0000});
  registers.push_back('{15'h00C, 16'hFFF7, 16'h0000});
  registers.push_back('{15'h00D, 16'h0077, 16'h0000});
  registers.push_back('{15'h00E, 16'hFFFF, 16'h0400});
  registers.push_back('{15'h00F, 16'hFFFF, 16'h0000});
  for (int i = 0; i < 9; i++) registers.push_back('{15'h010 + 15'(i), 16'hFFFF, 16'h0000});
  for (int i = 0; i < 32; i++) registers.push_back('{15'h020 + 15'(i), 16'h00FF, 16'h0000});
  for (int i = 0; i < 16; i++) registers.push_back('{15'h040 + 15'(i), 16'h00FF, 16'h0000});
endfunction

function automatic logic [15:0] clamp_size(input logic [15:0] value);
  if (value < 16) return 16;
  if (value > 1024) return 1024;
  return value;
endfunction

task automatic run_hard_resets();
  int sent;
  int width, height;
  logic [15:0] unused;
  realtime landing;

  bring_up("basic");
  width = frame_w[0];
  height = frame_h[0];
  start_run();

  // transfers cut by spi_cs_n during a frame; the next one starts at bit 0
  sent = add_sent(0, FULL);
  fork
    send_frame(0, sent);
    begin
      wait (tx_row >= 2);
      spi_transfer(1'b1, WIDTH, 16'd77, unused, 24);
      spi_expect(WIDTH, width, "read right after a write cut at clock 24");
      spi_transfer(1'b1, HEIGHT, 16'd99, unused, 39);
      spi_expect(HEIGHT, height, "read right after a write cut at clock 39");
      spi_transfer(1'b0, CONFIG, 16'h0000, unused, 30);
      spi_expect(WIDTH, width, "read right after a read cut at clock 30");
      spi_transfer(1'b1, WIDTH, 16'd55, unused, 8);
      spi_write(WIDTH, width);
      spi_expect(WIDTH, width, "write right after a write cut at clock 8");
    end
  join
  frame_gap(0);
  wait_done("cut transfers");
  expect_clean("cut transfers");

  // rst_n in mid-line, words keep coming to the end of the line
  sent = add_sent(0, PREFIX);
  tx_frame_start = -1.0;
  fork
    send_frame(0, sent, 6, 0);
    begin
      wait (tx_frame_start >= 0.0);
      landing = word_time(width, 5, width / 2) + 3.0;
      #(landing - $realtime);
      assert_reset();
    end
  join
  #(3 * in_period + 0.7);
  release_reset();

  // The first access goes to the weights, which have no reset value, so that every register the
  // case had written is seen back at its reset value
  spi_write(WEIGHT, {8'h00, ~case_weights[0]});
  spi_expect(WEIGHT, {8'h00, ~case_weights[0]}, "weight write as the first access after rst_n");
  list_registers();
  foreach (registers[i]) spi_expect(registers[i].address, registers[i].reset, "after rst_n");
  spi_expect(STATUS, 16'h0000, "after rst_n");
  spi_expect(DROP_COUNT, 16'h0000, "after rst_n");
  configure();
  start_run();
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("after rst_n");
  expect_clean("after rst_n");
endtask

task automatic run_spi();
  logic [15:0] value, pattern, config_value;
  logic [15:0] unused;
  logic [14:0] address;
  logic [14:0] unmapped [14] = '{15'h006, 15'h007, 15'h019, 15'h01F, 15'h050, 15'h07F, 15'h080,
                                  15'h100, 15'h400, 15'h7FF, 15'h1000, 15'h1801, 15'h4004, 15'h7FFF};
  logic [15:0] sizes [9] = '{16'd0, 16'd15, 16'd16, 16'd17, 16'd1023, 16'd1024, 16'd1025, 16'd2047, 16'hFFFF};
  int sent;

  load_case("basic");
  assert_reset();
  #(15 * clk_period + 1.1);
  release_reset();

  // a write as the first access, then every reset value
  spi_write(BLEND + 31, 16'h005A);
  read_config();
  spi_read(CONFIG, config_value);
  list_registers();
  foreach (registers[i])
    spi_expect(registers[i].address, registers[i].address == BLEND + 31 ? 16'h005A : registers[i].reset, "reset value");
  spi_expect(STATUS, 16'h0000, "reset value");
  spi_expect(DROP_COUNT, 16'h0000, "reset value");

  // every RW register: all ones, all zeros, then a distinct value in each, read back together
  foreach (registers[i]) begin
    address = registers[i].address;
    spi_write(address, 16'hFFFF);
    spi_expect(address, (address == WIDTH || address == HEIGHT) ? 16'd1024 : registers[i].mask, "all ones");
    spi_write(address, 16'h0000);
    spi_expect(address, (address == WIDTH || address == HEIGHT) ? 16'd16 : 16'h0000, "all zeros");
  end
  foreach (registers[i]) begin
    address = registers[i].address;
    pattern = (address == WIDTH || address == HEIGHT) ? 16'(100 + 7 * i) : 16'hA5C3 ^ 16'(address * 16'h3B1D);
    if (address == CONTROL) pattern = 16'h0000;
    spi_write(address, pattern);
  end
  foreach (registers[i]) begin
    address = registers[i].address;
    pattern = (address == WIDTH || address == HEIGHT) ? 16'(100 + 7 * i) : 16'hA5C3 ^ 16'(address * 16'h3B1D);
    if (address == CONTROL) pattern = 16'h0000;
    spi_expect(address, pattern & registers[i].mask, "distinct values");
  end

  // CONTROL bits one at a time
  for (int b = 0; b < 3; b++) begin
    spi_write(CONTROL, 16'(1 << b));
    spi_expect(CONTROL, 16'(1 << b), "CONTROL bit");
  end
  spi_write(CONTROL, 16'hFFF8);
  spi_expect(CONTROL, 16'h0000, "CONTROL unused bits");

  // size clamps
  foreach (sizes[i]) begin
    spi_write(WIDTH, sizes[i]);
    spi_expect(WIDTH, clamp_size(sizes[i]), $sformatf("WIDTH written %0d", sizes[i]));
    spi_write(HEIGHT, sizes[i]);
    spi_expect(HEIGHT, clamp_size(sizes[i]), $sformatf("HEIGHT written %0d", sizes[i]));
  end

  // read-only registers
  spi_write(CONFIG, ~config_value);
  spi_expect(CONFIG, config_value, "CONFIG after a write");
  spi_write(STATUS, 16'hFFFF);
  spi_expect(STATUS, 16'h0000, "STATUS after a write");
  spi_write(DROP_COUNT, 16'hFFFF);
  spi_expect(DROP_COUNT, 16'h0000, "DROP_COUNT after a write");

  // unmapped addresses, including aliases of mapped ones in the upper address bits
  spi_write(WIDTH, 16'd300);
  spi_write(CONTROL, 16'h0000);
  spi_write(WEIGHT + 1, 16'h0033);
  foreach (unmapped[i]) begin
    spi_write(unmapped[i], 16'hFFFF);
    spi_expect(unmapped[i], 16'h0000, "unmapped address");
  end
  spi_expect(WIDTH, 16'd300, "WIDTH after writes to unmapped addresses");
  spi_expect(CONTROL, 16'h0000, "CONTROL after writes to unmapped addresses");
  spi_expect(WEIGHT + 1, 16'h0033, "weight after writes to unmapped addresses");

  // transfers with fewer than 40 clocks do nothing, clocks after the 40th are ignored
  spi_transfer(1'b1, WIDTH, 16'd100, unused, 0);
  spi_transfer(1'b1, WIDTH, 16'd100, unused, 1);
  spi_transfer(1'b1, WIDTH, 16'd100, unused, 16);
  spi_transfer(1'b1, WIDTH, 16'd100, unused, 24);
  spi_transfer(1'b1, WIDTH, 16'd100, unused, 39);
  spi_expect(WIDTH, 16'd300, "WIDTH after short transfers");
  spi_transfer(1'b1, WIDTH, 16'd200, unused, 41);
  spi_expect(WIDTH, 16'd200, "WIDTH after a 41-clock write");
  spi_transfer(1'b1, WIDTH, 16'd201, unused, 48);
  spi_expect(WIDTH, 16'd201, "WIDTH after a 48-clock write");
  spi_transfer(1'b0, WIDTH, 16'h0000, value, 44);
  if (value != 16'd201) fail($sformatf("44-clock read of WIDTH gives %0d", value));

  // weights: the case's, read back, then the corners of the store
  write_weights();
  for (int k = 0; k < 216; k++)
    spi_expect(WEIGHT + 32 * (k / lanes) + (k % lanes), {8'h00, case_weights[k]}, $sformatf("weight %0d", k));
  spi_write(15'hFFF, 16'hFFA5);
  spi_write(15'hFE0, 16'h005C);
  spi_write(15'h81F, 16'h1280);
  spi_expect(15'hFFF, 16'h00A5, "weight row 63 byte 31");
  spi_expect(15'hFE0, 16'h005C, "weight row 63 byte 0");
  spi_expect(15'h81F, 16'h0080, "weight row 0 byte 31");
  // at LANES = 32 byte 31 of row 0 holds product 31, which the case below needs back
  if (lanes == 32) spi_write(15'h81F, {8'h00, case_weights[31]});

  // weight access while running is refused
  spi_write(CONTROL, RUN);
  spi_write(WEIGHT, {8'h00, ~case_weights[0]});
  spi_expect(STATUS, REFUSED, "STATUS after a weight write while running");
  spi_expect(STATUS, 16'h0000, "STATUS read twice");
  spi_expect(WEIGHT, 16'h0000, "weight read while running");
  spi_expect(STATUS, REFUSED, "STATUS after a weight read while running");
  spi_write(CONTROL, 16'h0000);
  #(300 * clk_period);
  spi_expect(WEIGHT, {8'h00, case_weights[0]}, "weight after a refused write");
  spi_expect(STATUS, 16'h0000, "STATUS after weight access while stopped");

  // and the chip still computes the case, from reset values and the case's writes
  foreach (registers[i]) spi_write(registers[i].address, registers[i].reset);
  foreach (case_writes[i]) spi_write(case_writes[i][30:16], case_writes[i][15:0]);
  spi_write(WIDTH, frame_w[0]);
  spi_write(HEIGHT, frame_h[0]);
  start_run();
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("spi");
  expect_clean("spi");
endtask

task automatic run_framing();
  int sent, width, height, other, total;
  logic [15:0] value;
  realtime launch;
  bit sending;

  bring_up("basic");
  width = frame_w[0];
  height = frame_h[0];
  other = frames > 1 && frame_w[1] == width && frame_h[1] == height ? 1 : 0;
  start_run();

  // in_frame after six and a half lines: the old frame ends, the new one runs in full
  sent = add_sent(0, PREFIX);
  send_frame(0, sent, 6, width / 2);
  in_idle(line_gap);
  sent = add_sent(other, FULL);
  fork
    send_frame(other, sent);
    begin
      wait (tx_row >= 1);
      spi_expect(STATUS, FRAMING, "in_frame before the last line");
      spi_expect(DROP_COUNT, 16'h0000, "in_frame before the last line");
    end
  join

  // five words after the last line are dropped and counted, the frame still ends in full
  in_idle(line_gap - (cadence - 1));
  for (int i = 0; i < 5; i++) begin
    in_cycle(1'b1, 1'b0, 26'($urandom), launch);
    in_idle(cadence - 1);
  end
  in_idle(frame_gap_lines * line_period(width));
  wait_done("words after the last line");
  spi_expect(DROP_COUNT, 16'd5, "words after the last line");
  spi_expect(STATUS, FRAMING | DROPPED, "words after the last line");

  // in_frame two line periods after the last word, while the padding lines run
  sent = add_sent(0, PREFIX);
  send_frame(0, sent);
  in_idle(2 * line_period(width) - cadence);
  sent = add_sent(other, FULL);
  send_frame(other, sent);
  frame_gap(other);
  wait_done("in_frame during padding lines");
  spi_expect(STATUS, FRAMING, "in_frame during padding lines");
  spi_expect(DROP_COUNT, 16'h0000, "in_frame during padding lines");

  // words while stopped are dropped and counted, and no count is lost to reads that clear it
  spi_write(CONTROL, 16'h0000);
  #(300 * clk_period);
  total = 0;
  sending = 1'b1;
  fork
    begin
      send_frame(0, -1);
      sending = 1'b0;
    end
    while (sending) begin
      spi_read(DROP_COUNT, value);
      total += value;
      spi_read(STATUS, value);
      if ((value & ~DROPPED) != 0) fail($sformatf("words while stopped: STATUS 0x%04h", value));
    end
  join
  #(20 * in_period);
  spi_read(DROP_COUNT, value);
  total += value;
  if (total != width * height) fail($sformatf("words while stopped: DROP_COUNT adds up to %0d of %0d", total, width * height));
  spi_read(STATUS, value);
  if ((value & ~DROPPED) != 0) fail($sformatf("words while stopped: STATUS 0x%04h", value));
  spi_expect(STATUS, 16'h0000, "after reading all drops");

  // The count saturates. Words come at every in_clk cycle to keep the run short, so overflow is
  // not judged here.
  for (int i = 0; i < 65540; i++) in_cycle(1'b1, i == 0, 26'($urandom), launch);
  in_idle(20);
  spi_expect(DROP_COUNT, 16'hFFFF, "DROP_COUNT after 65540 drops");
  spi_read(STATUS, value);
  if ((value & ~OVERFLOW) != DROPPED) fail($sformatf("after 65540 drops: STATUS 0x%04h", value));
  spi_expect(DROP_COUNT, 16'h0000, "DROP_COUNT read after saturation");

  // a controller that breaks the cadence overflows the input FIFO
  start_run();
  monitor_on = 1'b0;
  for (int i = 0; i < 256; i++) in_cycle(1'b1, i == 0, case_input[i % (width * height)], launch);
  in_idle(1);
  spi_write(CONTROL, RUN | PIPE_RESET);
  #(100 * clk_period);
  spi_read(STATUS, value);
  if ((value & (OVERFLOW | DROPPED | REFUSED)) != (OVERFLOW | DROPPED)) fail($sformatf("overflow: STATUS 0x%04h", value));
  spi_read(DROP_COUNT, value);
  if (value == 0) fail("overflow: no drop counted");
  spi_write(CONTROL, RUN);
  flush_expected();
  monitor_on = 1'b1;
  repeat (11) @(posedge in_clk);
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  frame_gap(0);
  wait_done("after overflow");
  expect_clean("after overflow");
endtask

function automatic int isqrt(input longint value);
  longint root = longint'($floor($sqrt(real'(value))));
  while (root * root > value) root--;
  while ((root + 1) * (root + 1) <= value) root++;
  return int'(root);
endfunction

// Output word of the test-mode run from the Specification's pixel arithmetic. IN_OFFSET = 0xFFF holds
// the network input at 0, so with every bias at -128 the noise estimate is -128 whatever the weights.
// Every blend weight is 128 and every INV_BIAS entry -128, and all other parameters keep their reset
// values.
function automatic logic [25:0] test_mode_word(input int x, input int s);
  int z = isqrt(longint'(16'h4000) * x >> 4);
  int y = z + 128 > 4095 ? 4095 : z + 128;
  int e = y - s;
  int s_new = s + ((128 * e) >>> 8);
  longint d = (longint'(16'h0400) * s_new * s_new >> 20) - 128;
  if (d < 0) d = 0;
  if (d > 16383) d = 16383;
  return {12'(s_new), 14'(d)};
endfunction

// Set up in functional mode, then a frame with test_mode = 1, where every flop runs on clk and
// in_clk stands still. The tables take the data of the last write, 0xFF80, while test_mode is 1.
task automatic run_test_mode();
  int sent;
  int width = 16;
  int height = 16;
  int x, s;
  realtime deadline;

  frames = 1;
  frame_w[0] = width;
  frame_h[0] = height;
  frame_base[0] = 0;
  for (int i = 0; i < width * height; i++) begin
    x = $urandom_range(16383);
    s = $urandom_range(4095);
    case_input[i] = {12'(s), 14'(x)};
    case_expect[i] = test_mode_word(x, s);
  end

  assert_reset();
  #(20 * clk_period + 2.9);
  release_reset();
  spi_write(IN_OFFSET, 16'h0FFF);
  spi_expect(IN_OFFSET, 16'h0FFF, "write as the first access after rst_n");
  read_config();
  $display("LANES %0d, P %0d, word every %0d core cycles", lanes, slot_length, slot_cycles);
  spi_write(WIDTH, width);
  spi_write(HEIGHT, height);
  spi_write(CONTROL, RUN);
  spi_write(BIAS + 8, 16'hFF80);

  // test mode
  spi_mosi = 1'b0;
  in_clk_on = 1'b0;
  #(in_period);
  test_mode = 1'b1;
  repeat (10) @(posedge clk);

  // one word every T core cycles, and 32 in_clk cycles' worth of core cycles between lines
  sent = add_sent(0, UNTIMED);
  for (int row = 0; row < height; row++) begin
    for (int col = 0; col < width; col++) begin
      clk_cycle(1'b1, row == 0 && col == 0, case_input[row * width + col]);
      repeat (slot_cycles - 1) clk_cycle(1'b0, 1'b0, '0);
    end
    repeat (4 * line_gap) clk_cycle(1'b0, 1'b0, '0);
  end
  deadline = $realtime + 4000 * clk_period;
  while (!frames_done() && $realtime < deadline) @(posedge clk);
  if (!frames_done()) fail($sformatf("test mode: %0d of %0d words came out", sent_words[sent], width * height));
  #(300 * clk_period);
  $display("test mode: %0d of %0d words came out", sent_words[sent], width * height);

  // back in functional mode, nothing was dropped or flagged
  test_mode = 1'b0;
  in_clk_on = 1'b1;
  expect_clean("test mode");
endtask
