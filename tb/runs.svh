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
    $display("mean output interval within lines %.4f core cycles", interval_sum / interval_count);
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
      control_write(value);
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
  control_write(RUN);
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
  control_write(RUN);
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
  registers.push_back('{15'h001, b1 ? 16'h003F : a2 ? 16'h001F : 16'h0007, 16'h0000});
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
  logic [15:0] unused, offset_high;
  realtime landing, launch;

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

  // The flags and DROP_COUNT set from here on stay unread until rst_n, since a read clears them. The
  // simulator starts every flop at 0, so only a flag set at rst_n shows whether rst_n clears it.

  // framing error and drops: words without in_frame after a complete frame
  for (int i = 0; i < 5; i++) begin
    in_cycle(1'b1, 1'b0, 26'($urandom), launch);
    in_idle(cadence - 1);
  end
  in_idle(line_gap);

  // A burst at one word per in_clk cycle overflows the input FIFO, and pipe_reset ends its frame,
  // which sets frame_done with +b1. A transform offset above the 24-bit clamp saturates the network
  // input of every pixel, which sets STATUS[3] with +a1.
  offset_high = 16'h0000;
  foreach (case_writes[i]) if (case_writes[i][30:16] == GAT_OFFSET_HIGH) offset_high = case_writes[i][15:0];
  spi_write(GAT_OFFSET_HIGH, 16'h01FF);
  monitor_on = 1'b0;
  for (int i = 0; i < 256; i++) in_cycle(1'b1, i == 0, case_input[i % (width * height)], launch);
  in_idle(1);
  control_write(RUN | PIPE_RESET);
  #(100 * clk_period);
  control_write(RUN);
  flush_expected();
  monitor_on = 1'b1;
  spi_write(GAT_OFFSET_HIGH, offset_high);

  // weight write refused while running
  spi_write(WEIGHT, {8'h00, ~case_weights[0]});
  repeat (11) @(posedge in_clk);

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
  spi_expect_raw(STATUS, 16'h0000, "after rst_n");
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
  spi_expect_raw(STATUS, 16'h0000, "reset value");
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

  // CONTROL bits one at a time: three in A0 and A1, five in A2 and B0, six in B1
  for (int b = 0; b < (b1 ? 6 : a2 ? 5 : 3); b++) begin
    spi_write(CONTROL, 16'(1 << b));
    spi_expect(CONTROL, 16'(1 << b), "CONTROL bit");
  end
  spi_write(CONTROL, 16'hFFF8);
  spi_expect(CONTROL, b1 ? PADDING_STRETCH | EXACT_PERIOD | TEMPORAL_BYPASS : a2 ? PADDING_STRETCH | EXACT_PERIOD : 16'h0000,
             "CONTROL unused bits");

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
  spi_expect_raw(STATUS, 16'h0000, "STATUS after a write");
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
  control_write(RUN);
  spi_write(WEIGHT, {8'h00, ~case_weights[0]});
  spi_expect(STATUS, REFUSED, "STATUS after a weight write while running");
  spi_expect(STATUS, 16'h0000, "STATUS read twice");
  spi_expect(WEIGHT, 16'h0000, "weight read while running");
  spi_expect(STATUS, REFUSED, "STATUS after a weight read while running");
  control_write(16'h0000);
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
  control_write(16'h0000);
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
  control_write(RUN | PIPE_RESET);
  #(100 * clk_period);
  spi_read(STATUS, value);
  if ((value & (OVERFLOW | DROPPED | REFUSED)) != (OVERFLOW | DROPPED)) fail($sformatf("overflow: STATUS 0x%04h", value));
  spi_read(DROP_COUNT, value);
  if (value == 0) fail("overflow: no drop counted");
  control_write(RUN);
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
  control_write(RUN);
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

// The moving edge: every word against the model, and the case must tell the two steppings apart
task automatic run_edge();
  string other = {case_root, "/edge", a1 ? "" : "_a1", "/expect.hex"};
  int differ = 0;

  run_model_case("edge");
  read_hex(other);
  if (hex_values.size() != frame_base[frames - 1] + frame_w[frames - 1] * frame_h[frames - 1])
    fail($sformatf("%s: %0d words", other, hex_values.size()));
  foreach (hex_values[i])
    if (hex_values[i][25:0] != case_expect[i]) differ++;
  $display("edge: %0d of %0d words differ between the A0 and A1 expectations", differ, hex_values.size());
  if (differ == 0) fail("edge: the case does not tell A1 from A0");
endtask

// Requantizer saturation and the sticky STATUS[3] of A1. The first read of each pair starts
// 'offset' core cycles after the launch of the word whose slot computes the saturating result, and
// the offsets are halved down to two, a core cycle apart, at which the first read misses and then
// sees the saturation. At the former the saturation falls into the clearing read's own cycle.
localparam int RACE_FIRST = -200;
localparam int RACE_LAST = 56;

// Rows and columns from a pixel to the input word whose slot computes that requantizer's result
// (Specification, section Sequencing)
function automatic int slot_rows(input int requantizer);
  return requantizer == 0 ? 0 : requantizer <= 4 ? 1 : requantizer <= 8 ? 2 : 3;
endfunction

function automatic int slot_columns(input int requantizer);
  return requantizer == 0 ? 0 : requantizer <= 4 ? 1 : requantizer <= 8 ? 3 : 5;
endfunction

task automatic status_pair(input realtime launch, input int offset, output logic [15:0] first,
                           output logic [15:0] second);
  realtime start = launch + offset * clk_period;
  if (start < $realtime || start < spi_cs_rise + spi_gap) fail($sformatf("bench: status read at offset %0d could not be aimed", offset));
  else #(start - $realtime);
  spi_read(STATUS, first);
  spi_read(STATUS, second);
endtask

task automatic run_requantizers();
  string folder;
  logic [9:0] flags [$];
  int events [$];
  int sent, width, height, requantizer, row, column, offset, low, high, race;
  bit low_seen, high_seen;
  logic [15:0] first, second;
  realtime launch;
  string lost = "lost";
  string seen_twice = "seen twice";

  bring_up("requantizers");
  folder = {case_root, "/requantizers", a1 ? "_a1" : ""};
  read_hex({folder, "/sat.hex"});
  foreach (hex_values[i]) flags.push_back(hex_values[i][9:0]);
  if (flags.size() != frame_base[frames - 1] + frame_w[frames - 1] * frame_h[frames - 1])
    fail($sformatf("%s/sat.hex: %0d words", folder, flags.size()));
  start_run();

  for (int f = 0; f < frames && errors == 0; f++) begin
    width = frame_w[f];
    height = frame_h[f];

    // the peaks of this frame, all of one requantizer
    events.delete();
    requantizer = -1;
    for (int i = 0; i < width * height; i++) begin
      if (flags[frame_base[f] + i] == 0) continue;
      if ($countones(flags[frame_base[f] + i]) != 1 || (requantizer >= 0 && flags[frame_base[f] + i] != 10'(1 << requantizer)))
        fail($sformatf("requantizers: frame %0d pixel %0d flags 0x%03h", f, i, flags[frame_base[f] + i]));
      requantizer = $clog2(flags[frame_base[f] + i]);
      events.push_back(i);
    end

    // parameters between frames, after the last output word of the one before
    if (f > 0) begin
      read_hex({folder, $sformatf("/writes_f%0d.hex", f)});
      foreach (hex_values[i]) spi_write(hex_values[i][30:16], hex_values[i][15:0]);
    end

    low = RACE_FIRST;
    high = RACE_LAST;
    low_seen = 1'b0;
    high_seen = 1'b0;
    race = 0;
    sent = add_sent(f, FULL);
    tx_frame_start = -1.0;
    fork
      send_frame(f, sent);
      begin
        wait (tx_frame_start >= 0.0);
        foreach (events[e]) begin
          row = events[e] / width + slot_rows(requantizer);
          column = events[e] % width + slot_columns(requantizer);
          if (row >= height || column >= width) begin
            fail($sformatf("requantizers: frame %0d peak %0d is computed outside the frame's words", f, events[e]));
            break;
          end
          launch = word_time(width, row, column);

          // the latest offset first (set, then cleared by that read), then the earliest, then halves
          if (!a1 || e == 0) offset = RACE_LAST;
          else if (e == 1) offset = RACE_FIRST;
          else if (high - low > 1) offset = low + (high - low) / 2;
          else if (race == 0) begin
            offset = low;
            race = 1;
          end else offset = RACE_LAST;
          status_pair(launch, offset, first, second);

          if (((first | second) & ~SATURATED) != 0 || (!a1 && (first | second) != 0))
            fail($sformatf("requantizer %0d, offset %0d: STATUS 0x%04h then 0x%04h", requantizer, offset, first, second));
          else if (a1 && first[3] == second[3])
            fail($sformatf("requantizer %0d, offset %0d: STATUS[3] %b then %b, the saturation was %s", requantizer, offset,
                           first[3], second[3], first[3] ? seen_twice : lost));
          else if (a1 && first[3]) begin
            if (offset == RACE_FIRST) fail($sformatf("requantizer %0d: first read at offset %0d already sees the saturation", requantizer, offset));
            else if (offset <= high) begin
              high = offset;
              high_seen = 1'b1;
            end
          end else if (a1) begin
            if (offset == RACE_LAST) fail($sformatf("requantizer %0d: first read at offset %0d misses the saturation", requantizer, offset));
            else if (offset >= low) begin
              low = offset;
              low_seen = 1'b1;
            end
          end
        end
      end
    join
    frame_gap(f);
    wait_done($sformatf("requantizers frame %0d", f));
    spi_expect(STATUS, 16'h0000, $sformatf("requantizers frame %0d, after its last word", f));

    if (requantizer < 0) $display("frame %0d: no requantizer saturates inside the frame", f);
    else if (!a1) $display("frame %0d: requantizer %0d saturates on %0d pixels, STATUS reads 0", f, requantizer, events.size());
    else if (race == 1 && low_seen && high_seen && high == low + 1)
      $display("frame %0d: requantizer %0d saturates on %0d pixels, race at offset %0d", f, requantizer, events.size(), low);
    else fail($sformatf("requantizer %0d: the search ended at offsets %0d and %0d without the race", requantizer, low, high));
  end
  expect_clean("requantizers");
endtask

// STATUS and DROP_COUNT read with the transfer cut after 15, 16 and 24 clocks, each after five
// words sent while run is 0 (five drops), and last with spi_cs_n rising in the middle of the 16th
// clock's high phase. A read is carried out at its 16th rising edge (Interface, section SPI), so
// the full reads that follow find the flag and the count only after the cut at 15 clocks. The chip
// is not configured, since no word is accepted.
task automatic run_cut_read();
  int clocks [4] = '{15, 16, 24, 16};
  realtime cuts [4] = '{-1.0, -1.0, -1.0, 0.5 * spi_half};
  logic [15:0] unused, flags, count;
  realtime launch;
  string what;

  assert_reset();
  #(20 * clk_period + 3.7);
  release_reset();
  spi_write(WIDTH, 16'd16);
  spi_expect(WIDTH, 16'd16, "write as the first access after rst_n");
  foreach (clocks[i]) begin
    for (int w = 0; w < 5; w++) begin
      in_cycle(1'b1, 1'b0, 26'($urandom), launch);
      in_idle(1);
    end
    in_idle(20);

    spi_transfer(1'b0, STATUS, 16'h0000, unused, clocks[i], cuts[i]);
    spi_transfer(1'b0, DROP_COUNT, 16'h0000, unused, clocks[i], cuts[i]);
    spi_read(STATUS, flags);
    spi_read(DROP_COUNT, count);
    what = cuts[i] < 0.0 ? $sformatf("after %0d clocks", clocks[i]) :
                           $sformatf("%.0f ns after the %0dth rise", cuts[i], clocks[i]);
    $display("reads cut %s, then STATUS 0x%04h and DROP_COUNT %0d", what, flags, count);
    if (clocks[i] < 16) begin
      if (flags != DROPPED || count != 5)
        fail($sformatf("reads cut %s cleared STATUS to 0x%04h or DROP_COUNT to %0d", what, flags, count));
    end else if (flags != 16'h0000 || count != 0)
      fail($sformatf("reads cut %s left STATUS 0x%04h and DROP_COUNT %0d", what, flags, count));
  end
  expect_clean("cutread");
endtask

// Layer 1 and layer 2 saturating outside the frame only, which must leave STATUS[3] at 0, and also
// at pixels inside it, which must set it (Testbench, section Saturation flag)
task automatic run_pad_saturation();
  string folder = {case_root, "/padsaturation", a1 ? "_a1" : ""};
  logic [9:0] flags [$];
  int sent, saturated, clean_frames, flagged_frames;

  bring_up("padsaturation");
  read_hex({folder, "/sat.hex"});
  foreach (hex_values[i]) flags.push_back(hex_values[i][9:0]);
  if (flags.size() != frame_base[frames - 1] + frame_w[frames - 1] * frame_h[frames - 1])
    fail($sformatf("%s/sat.hex: %0d words", folder, flags.size()));
  start_run();

  clean_frames = 0;
  flagged_frames = 0;
  for (int f = 0; f < frames; f++) begin
    if (f > 0) begin
      read_hex({folder, $sformatf("/writes_f%0d.hex", f)});
      foreach (hex_values[i]) spi_write(hex_values[i][30:16], hex_values[i][15:0]);
    end
    saturated = 0;
    for (int i = 0; i < frame_w[f] * frame_h[f] && frame_base[f] + i < flags.size(); i++)
      if (flags[frame_base[f] + i] != 0) saturated++;
    if (saturated > 0) flagged_frames++;
    else clean_frames++;

    sent = add_sent(f, FULL);
    send_frame(f, sent);
    frame_gap(f);
    wait_done($sformatf("padsaturation frame %0d", f));
    spi_expect(STATUS, a1 && saturated > 0 ? SATURATED : 16'h0000,
               $sformatf("padsaturation frame %0d, saturated inside on %0d pixels", f, saturated));
    $display("frame %0d: saturated inside on %0d pixels", f, saturated);
  end
  if (clean_frames == 0 || flagged_frames == 0)
    fail($sformatf("padsaturation: %0d frames saturate inside, %0d do not; the case needs both", flagged_frames, clean_frames));
  expect_clean("padsaturation");
endtask

// A CONTROL write whose 40th spi_sclk rise comes 'lead' ns before an in_clk rise, which is then
// edge 1 of the Interface's Resets table, and the frame from edge 'start'. With 'stray' a word
// without in_frame goes at the edge before the frame.
task automatic ready_edge(input logic [15:0] value, input real lead, input int start, input bit stray, input int sent);
  realtime edge_one, launch;

  @(posedge in_clk);
  edge_one = $realtime + 100 * in_period;
  launch = 0.0;
  fork
    begin
      #(edge_one - lead - 79 * spi_half - $realtime);
      control_write(value);
      if (spi_last_rise < edge_one - lead - 0.01 || spi_last_rise > edge_one - lead + 0.01)
        fail("bench: CONTROL write landed off target");
    end
    begin
      in_idle(start + 98 - (stray ? 1 : 0));
      if (stray) begin
        in_cycle(1'b1, 1'b0, 26'($urandom), launch);
        if (launch < edge_one + (start - 2) * in_period - 0.01 || launch > edge_one + (start - 2) * in_period + 0.01)
          fail("bench: stray word off its in_clk edge");
      end
      send_frame(0, sent);
      if (tx_frame_start < edge_one + (start - 1) * in_period - 0.01 || tx_frame_start > edge_one + (start - 1) * in_period + 0.01)
        fail("bench: frame off its in_clk edge");
    end
  join
  frame_gap(0);
endtask

// DROP_COUNT within low to high, STATUS.dropped with it. The framing flag is left out, since the
// Interface does not say whether a word without in_frame after a reset is a framing error.
task automatic expect_drops(input string what, input int low, input int high);
  logic [15:0] count, flags;
  spi_read(DROP_COUNT, count);
  spi_read(STATUS, flags);
  $display("%s: DROP_COUNT %0d, STATUS 0x%04h", what, count, flags);
  if (count < low || count > high) fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, count, low, high));
  if ((flags & ~(FRAMING | SATURATED)) != (count != 0 ? DROPPED : 16'h0000)) fail($sformatf("%s: STATUS 0x%04h", what, flags));
endtask

// A frame whose in_frame word came before the ready edge is either accepted and comes out whole,
// with nothing dropped, or is dropped and counted word by word and nothing of it comes out. With
// in_reset its first word may also go unseen.
task automatic expect_whole_or_dropped(input string what, input int sent, input bit unseen);
  int words = frame_w[0] * frame_h[0];
  logic [15:0] count, flags;

  wait_done(what);
  spi_read(DROP_COUNT, count);
  spi_read(STATUS, flags);
  $display("%s: DROP_COUNT %0d, STATUS 0x%04h, %0d words out", what, count, flags, sent_words[sent]);
  if (count == 0) begin
    if (!sent_closed[sent] || sent_words[sent] != words)
      fail($sformatf("%s: nothing dropped, but %0d of %0d words came out", what, sent_words[sent], words));
    if ((flags & ~SATURATED) != 16'h0000) fail($sformatf("%s: STATUS 0x%04h", what, flags));
  end else if (count == words || (unseen && count == words - 1)) begin
    if (sent_words[sent] != 0) fail($sformatf("%s: %0d words dropped, but %0d came out", what, count, sent_words[sent]));
    if ((flags & ~(FRAMING | SATURATED)) != DROPPED) fail($sformatf("%s: STATUS 0x%04h", what, flags));
    flush_expected();
  end else
    fail($sformatf("%s: DROP_COUNT %0d, expected 0 or %0d", what, count, words));
endtask

// A frame whose first word is complete before the write that clears pipe_reset ends meets the bit
// still set, so every word of it must be dropped and counted and none sent
task automatic expect_dropped(input string what, input int sent);
  int words = frame_w[0] * frame_h[0];
  logic [15:0] count, flags;

  wait_done(what);
  spi_read(DROP_COUNT, count);
  spi_read(STATUS, flags);
  $display("%s: DROP_COUNT %0d, STATUS 0x%04h, %0d words out", what, count, flags, sent_words[sent]);
  if (count != words || sent_words[sent] != 0)
    fail($sformatf("%s: DROP_COUNT %0d and %0d words out, expected %0d dropped and none out", what, count, sent_words[sent], words));
  if ((flags & ~(FRAMING | SATURATED)) != DROPPED) fail($sformatf("%s: STATUS 0x%04h", what, flags));
  flush_expected();
endtask

// Words at the ready edges of the Interface's Resets table and at the edges before. The release of
// rst_n comes at four times before an in_clk rise, or at the one that +release_ns gives. Edge 1 is
// the first rise at least 5 ns after the release, so at 4.9 ns it is the rise after the next. The
// CONTROL writes end at three times before edge 1, since the edge up to which words are dropped
// moves with the phase of the clocks. A frame from the edge before the ready edge goes after each
// write at one of the three times only, to keep the run short. One frame after the write that
// clears pipe_reset starts two edges before edge 1 and must be dropped whole.
task automatic run_ready_edges();
  real rises [$] = '{5.0, 21.3, 39.9, 4.9};
  real leads [3] = '{1.0, 14.3, 27.6};
  real release_ns;
  realtime launch;
  logic [15:0] count, flags;
  int sent, most;
  string what;

  if ($value$plusargs("release_ns=%f", release_ns)) rises = '{release_ns};

  // rst_n: a word at edge 1 is not seen, one at edge 2 is dropped and counted, since run is 0. When
  // the rise before edge 1 came less than 5 ns after the release, the word at edge 1 may be counted.
  load_case("basic");
  foreach (rises[i]) begin
    if (rises[i] <= 0.0 || rises[i] >= in_period) begin
      fail($sformatf("readyedges: release %.1f ns before an in_clk rise is outside one in_clk period", rises[i]));
      continue;
    end
    assert_reset();
    #(10 * clk_period);
    @(posedge in_clk);
    #(2 * in_period - rises[i]);
    release_reset();
    if (rises[i] < 5.0) in_idle(1);
    in_cycle(1'b1, 1'b1, 26'($urandom), launch);
    in_cycle(1'b1, 1'b1, 26'($urandom), launch);
    in_idle(1);
    spi_read(DROP_COUNT, count);
    spi_read(STATUS, flags);
    most = rises[i] < 5.0 ? 2 : 1;
    $display("rst_n released %.1f ns before an in_clk rise: DROP_COUNT %0d, STATUS 0x%04h", rises[i], count, flags);
    if (count < 1 || count > most || flags != DROPPED)
      fail($sformatf("rst_n released %.1f ns before an in_clk rise: DROP_COUNT %0d, STATUS 0x%04h, expected 1 to %0d words", rises[i],
                     count, flags, most));
  end
  read_config();
  configure();

  foreach (leads[i]) begin
    // run set: a word without in_frame at edge 1 is dropped and counted, the frame from edge 2 accepted
    what = $sformatf("run set %.1f ns before edge 1", leads[i]);
    if (i > 0) begin
      control_write(16'h0000);
      #(20 * in_period);
    end
    sent = add_sent(0, FULL);
    ready_edge(RUN, leads[i], 2, 1'b1, sent);
    wait_done(what);
    expect_drops(what, 1, 1);

    // run set, frame from edge 1: accepted or dropped
    if (i == 0) begin
      control_write(16'h0000);
      #(20 * in_period);
      sent = add_sent(0, OPTIONAL);
      ready_edge(RUN, leads[i], 1, 1'b0, sent);
      expect_whole_or_dropped({what, ", frame from edge 1"}, sent, 1'b0);
    end

    // pipe_reset cleared: the word at edge 5 is dropped and counted, the frame from edge 6 accepted
    what = $sformatf("pipe_reset cleared %.1f ns before edge 1", leads[i]);
    control_write(RUN | PIPE_RESET);
    #(20 * in_period);
    sent = add_sent(0, FULL);
    ready_edge(RUN, leads[i], 6, 1'b1, sent);
    wait_done(what);
    expect_drops(what, 1, 1);

    // pipe_reset cleared, frame from edge 5: accepted or dropped
    if (i == 1) begin
      control_write(RUN | PIPE_RESET);
      #(20 * in_period);
      sent = add_sent(0, OPTIONAL);
      ready_edge(RUN, leads[i], 5, 1'b0, sent);
      expect_whole_or_dropped({what, ", frame from edge 5"}, sent, 1'b0);
    end

    // pipe_reset cleared, frame from the edge before edge 0: its first word is complete at edge 0,
    // before the write ends, so the whole frame is dropped
    if (i == 0) begin
      control_write(RUN | PIPE_RESET);
      #(20 * in_period);
      sent = add_sent(0, OPTIONAL);
      ready_edge(RUN, leads[i], -1, 1'b0, sent);
      expect_dropped({what, ", frame from edge -1"}, sent);
    end

    // in_reset cleared: the word at edge 5 is not seen, or dropped and counted
    what = $sformatf("in_reset cleared %.1f ns before edge 1", leads[i]);
    control_write(RUN | IN_RESET);
    #(20 * in_period);
    sent = add_sent(0, FULL);
    ready_edge(RUN, leads[i], 6, 1'b1, sent);
    wait_done(what);
    expect_drops(what, 0, 1);

    // in_reset cleared, frame from edge 5: accepted, or its first word unseen or dropped
    if (i == 2) begin
      control_write(RUN | IN_RESET);
      #(20 * in_period);
      sent = add_sent(0, OPTIONAL);
      ready_edge(RUN, leads[i], 5, 1'b0, sent);
      expect_whole_or_dropped({what, ", frame from edge 5"}, sent, 1'b1);
    end
  end
  expect_clean("readyedges");
endtask

// Twelve words in every 20 in_clk cycles overflow the input FIFO within a line of 128 words, and
// the line gap empties it, so every line drops words (Interface, section Cadence and framing). The
// frame's output is not specified from its first dropped word on, and the frame stays open until
// the next frame, sent at the run's cadence, aborts it with a framing error and comes out in full.
// At P = 12 the six lines leave fewer than four rows accepted, so the overflowing frame sends no
// word at all, and the monitor then gives the first out_frame to the next frame.
// Only the first six lines of the overflowing frame are sent, and the next frame follows two line
// gaps later, to keep the run short.
// The Interface fixes no exact count, since it depends on the phase of the clocks at the FIFO's
// crossing, so DROP_COUNT is held between two bounds per line. The line gap empties the FIFO, so
// the first eight words of a line find room. A slot lasts at least P core cycles and a word leaves
// the FIFO only when its slot starts, so a line takes at most eight words plus one for every slot
// that can begin while it is sent. The lower bound is never less than one word a line.
task automatic run_overflow();
  int lines = 6;
  int sent, width, words, cycles, taken, low, high;
  logic [15:0] count, flags;

  bring_up("workload");
  width = frame_w[0];
  if (width != 128 || frames < 2) fail("overflow: the case must hold two frames with lines of 128 words");
  start_run();

  words = group_words;
  cycles = group_cycles;
  group_words = 12;
  group_cycles = 20;
  sent = add_sent(0, UNCHECKED);
  send_frame(0, sent, lines, 0);
  in_idle(2 * line_gap);
  taken = 9 + int'($floor(word_offset(width - 1) * in_period / (slot_length * clk_period)));
  low = lines * (width - taken) > lines ? lines * (width - taken) : lines;
  high = lines * (width - 8);
  group_words = words;
  group_cycles = cycles;

  spi_read(DROP_COUNT, count);
  spi_read(STATUS, flags);
  $display("12 words in 20 in_clk cycles: %0d of %0d words dropped (%0d to %0d allowed), STATUS 0x%04h", count,
           width * lines, low, high, flags);
  if ((flags & ~SATURATED) != (OVERFLOW | DROPPED)) fail($sformatf("overflow: STATUS 0x%04h", flags));
  if (count < low || count > high)
    fail($sformatf("overflow: DROP_COUNT %0d, expected %0d to %0d over %0d lines", count, low, high, lines));

  sent = add_sent(1, FULL);
  send_frame(1, sent);
  frame_gap(1);
  wait_done("after overflow");
  spi_read(STATUS, flags);
  if ((flags & ~SATURATED) != FRAMING) fail($sformatf("overflow: STATUS 0x%04h after the next frame", flags));
  expect_clean("overflow");
endtask

// CONTROL's padding_stretch and exact_period inverted in the middle of the second padding line of a
// frame, and set back before the next frame. The write changes only the timing of the padding
// slots that follow, so the frame's words must not change and its latency must stay within the
// bound, though the spread rule does not hold for it (Interface, section Registers).
task automatic run_control_change();
  int sent, width, height;
  realtime landing;

  bring_up("basic");
  width = frame_w[0];
  height = frame_h[0];
  start_run();

  sent = add_sent(0, BOUNDED);
  send_frame(0, sent);
  landing = word_time(width, height + 1, 0) + 0.5 * line_period(width) * in_period;
  fork
    frame_gap(0);
    control_landing(RUN | (control_bits() ^ (PADDING_STRETCH | EXACT_PERIOD)), landing);
  join
  wait_done("padding bits changed in the padding lines");
  control_write(RUN);

  sent = add_sent(1, FULL);
  send_frame(1, sent);
  frame_gap(1);
  wait_done("padding bits set back");
  expect_clean("controlchange");
  $display("latency over the run %.2f to %.2f core cycles", latency_min, latency_max);
endtask

// CONTROL[3] or CONTROL[4] inverted alone, the other bit staying as the run's plusargs set it.
// Each bit is inverted in the middle of the second padding line of one frame, the next frame is
// sent and judged with the bit inverted, and the frame after it gets the bit back in the middle of
// line 5, during its own words. The frames with a change must match the model word for word and
// stay within 160 core cycles, without the spread check (Interface, section Registers).
task automatic run_control_bits();
  logic [15:0] changes [2] = '{PADDING_STRETCH, EXACT_PERIOD};
  string names [2] = '{"padding_stretch", "exact_period"};
  int sent, width, height;
  realtime landing;

  bring_up("basic");
  width = frame_w[0];
  height = frame_h[0];
  start_run();

  foreach (changes[b]) begin
    // inverted in the padding lines
    sent = add_sent(0, BOUNDED);
    send_frame(0, sent);
    landing = word_time(width, height + 1, 0) + 0.5 * line_period(width) * in_period;
    fork
      frame_gap(0);
      control_landing(RUN | (control_bits() ^ changes[b]), landing);
    join
    wait_done({names[b], " inverted in the padding lines"});
    if (changes[b] == PADDING_STRETCH) padding_stretch = !padding_stretch;
    else exact_period = !exact_period;
    $display("%s alone inverted, CONTROL 0x%04h", names[b], RUN | control_bits());

    // a whole frame with the bit inverted
    sent = add_sent(0, FULL);
    send_frame(0, sent);
    frame_gap(0);
    wait_done({names[b], " inverted"});

    // set back during the frame's own words
    if (changes[b] == PADDING_STRETCH) padding_stretch = !padding_stretch;
    else exact_period = !exact_period;
    sent = add_sent(0, BOUNDED);
    tx_frame_start = -1.0;
    fork
      send_frame(0, sent);
      begin
        wait (tx_frame_start >= 0.0);
        control_landing(RUN | control_bits(), word_time(width, 5, width / 2) + 1.0);
      end
    join
    frame_gap(0);
    wait_done({names[b], " set back in line 5"});
  end

  expect_clean("controlbits");
  $display("latency over the run %.2f to %.2f core cycles", latency_min, latency_max);
endtask

// A CONTROL write whose 40th spi_sclk rise comes at 'landing'
task automatic control_landing(input logic [15:0] value, input realtime landing);
  #(landing - 79 * spi_half - $realtime);
  spi_write(CONTROL, value);
  if (spi_last_rise < landing - 0.01 || spi_last_rise > landing + 0.01) fail("bench: CONTROL write landed off target");
endtask

// padding_stretch set at 10 ns with one word every two in_clk cycles, the cadence it does not fit.
// Each padding line then outlasts the line period, and the next one waits for its last slot, so
// every word must still be right while the last rows come out far beyond the latency bound
// (Interface, section Cadence and framing). With the bit cleared the next frame is on time again.
task automatic run_wrong_cadence();
  int sent, width, height;
  real last_latency;

  bring_up("wide");
  width = frame_w[0];
  height = frame_h[0];
  spi_write(CONTROL, RUN | PADDING_STRETCH);
  repeat (11) @(posedge in_clk);

  sent = add_sent(0, UNTIMED);
  send_frame(0, sent);
  wait_done("padding slots stretched at the two-cycle cadence");
  last_latency = pixel_latency(sent, height - 1, width - 1, previous_out);
  $display("frame %0d: %0d x %0d with padding_stretch, latency of the last pixel %.2f core cycles", sent, width,
           height, last_latency);
  if (last_latency <= 160.0)
    fail($sformatf("wrongcadence: the last pixel came out %.2f core cycles after its word, within the bound, so the padding slots were not stretched",
                   last_latency));

  spi_write(CONTROL, RUN);
  frame_gap(0);
  sent = add_sent(0, FULL);
  send_frame(0, sent);
  wait_done("padding_stretch cleared");
  expect_clean("wrongcadence");
  $display("latency over the run %.2f to %.2f core cycles", latency_min, latency_max);
endtask
