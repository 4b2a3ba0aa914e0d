// Runs of stepping B1

// Temporal bypass: the frames of the case bypass with CONTROL[5] as its bypass.hex gives. The bit
// goes with run before the first frame, and before each later frame once frame_done has shown
// that the frame before has left the chip (Interface, section Temporal bypass).
task automatic run_bypass();
  string folder = {case_root, "/bypass", a1 ? "_a1" : ""};
  bit bypass [$];
  logic [15:0] value;
  int sent;

  bring_up("bypass");
  read_hex({folder, "/bypass.hex"});
  foreach (hex_values[i]) bypass.push_back(hex_values[i][0]);
  if (bypass.size() != frames) begin
    fail($sformatf("%s/bypass.hex: %0d values for %0d frames", folder, bypass.size(), frames));
    finish_run();
  end
  if (!b1) fail("bypass: the run needs +b1");

  value = RUN | (bypass[0] ? TEMPORAL_BYPASS : 16'h0000);
  control_write(value);
  spi_expect(CONTROL, value | control_bits(), "CONTROL with the bypass of frame 0");
  repeat (11) @(posedge in_clk);

  for (int f = 0; f < frames; f++) begin
    sent = add_sent(f, FULL);
    send_frame(f, sent);
    fork
      frame_gap(f);
      begin
        await_frame_done($sformatf("bypass frame %0d", f), sent);
        if (f + 1 < frames) begin
          value = RUN | (bypass[f + 1] ? TEMPORAL_BYPASS : 16'h0000);
          control_write(value);
          spi_expect(CONTROL, value | control_bits(), $sformatf("CONTROL with the bypass of frame %0d", f + 1));
        end
      end
    join
    $display("frame %0d: temporal_bypass %0d", sent, bypass[f]);
  end
  wait_done("bypass");
  expect_clean("bypass");
  $display("latency over the run %.2f to %.2f core cycles", latency_min, latency_max);
endtask

// STATUS read until frame_done shows up, which must not happen before the frame's last word
task automatic await_frame_done(input string what, input int sent);
  realtime deadline = $realtime + frame_gap_lines * line_period(frame_w[sent_index[sent]]) * in_period;
  logic [15:0] flags;

  do begin
    spi_read_raw(STATUS, flags);
    if ((flags & ~(FRAME_DONE | SATURATED)) != 16'h0000) fail($sformatf("%s: STATUS 0x%04h", what, flags));
  end while (!flags[5] && $realtime < deadline);
  if (!flags[5]) fail($sformatf("%s: no frame_done within the frame gap", what));
  else if (!sent_closed[sent]) fail($sformatf("%s: frame_done after %0d words", what, sent_words[sent]));
endtask

// STATUS polls: each read keeps the times of its 16th and 24th spi_sclk rises, between which it
// samples, and what it returned
realtime poll_from [$];
realtime poll_to [$];
logic [15:0] poll_flags [$];

// Reads STATUS back to back until frame_done has been read and one more read has followed, or
// until 'deadline'
task automatic poll_frame_done(input realtime deadline);
  logic [15:0] flags;
  bit seen = 1'b0;

  poll_from.delete();
  poll_to.delete();
  poll_flags.delete();
  forever begin
    spi_read_raw(STATUS, flags);
    poll_from.push_back(spi_rise16);
    poll_to.push_back(spi_rise24);
    poll_flags.push_back(flags);
    if (seen || $realtime > deadline) break;
    seen = flags[5];
  end
endtask

// frame_done must read 0 in every read that samples before 'early', and 1 in the first read that
// samples after 'late', exactly once. A core cycle of margin is kept on either side.
function automatic void judge_poll(input string what, input realtime early, input realtime late, input logic [15:0] allowed);
  int seen = -1;
  int count = 0;
  bit late_missed = 1'b0;

  foreach (poll_flags[i]) begin
    if ((poll_flags[i] & ~(FRAME_DONE | SATURATED | allowed)) != 16'h0000)
      fail($sformatf("%s: STATUS 0x%04h", what, poll_flags[i]));
    if (poll_flags[i][5]) begin
      count++;
      if (seen < 0) seen = i;
      if (poll_to[i] < early - clk_period)
        fail($sformatf("%s: frame_done read by the read that sampled by %.1f ns, before %.1f ns", what, poll_to[i], early));
    end else if (count == 0 && !late_missed && poll_from[i] > late + clk_period) begin
      late_missed = 1'b1;
      fail($sformatf("%s: frame_done 0 in the read that sampled from %.1f ns, after %.1f ns", what, poll_from[i], late));
    end
  end
  if (count == 0) fail($sformatf("%s: no frame_done in %0d reads", what, poll_flags.size()));
  else if (count > 1) fail($sformatf("%s: frame_done in %0d reads, a read did not clear it", what, count));
  else if (seen == poll_flags.size() - 1) fail($sformatf("%s: no read after the one with frame_done", what));
  else
    $display("%s: frame_done in read %0d of %0d, which sampled from %.1f to %.1f ns, set from %.1f to %.1f ns", what,
             seen + 1, poll_flags.size(), poll_from[seen], poll_to[seen], early, late);
endfunction

// The rising edge of out_clk that samples out_valid low after the last word of a whole frame
function automatic realtime set_edge(input string what, input int sent);
  int words = frame_w[sent_index[sent]] * frame_h[sent_index[sent]];
  if (!sent_closed[sent] || sent_words[sent] != words)
    fail($sformatf("%s: frame %0d ended after %0d of %0d words", what, sent, sent_words[sent], words));
  return sent_last[sent] + 4.0 * clk_period;
endfunction

// A whole frame of case frame 'index' with STATUS polled from its first word on, and frame_done
// judged at the out_clk rise that samples out_valid low after its last word (Interface, section
// Frame end). 'delay' is that edge's time after the frame's first launch.
task automatic polled_frame(input string what, input int index, output realtime delay);
  int sent = add_sent(index, FULL);
  realtime start, set;

  tx_frame_start = -1.0;
  fork
    begin
      send_frame(index, sent);
      frame_gap(index);
    end
    begin
      wait (tx_frame_start >= 0.0);
      start = tx_frame_start;
      poll_frame_done(start + (frame_h[index] + frame_gap_lines) * line_period(frame_w[index]) * in_period);
    end
  join
  set = set_edge(what, sent);
  judge_poll(what, set, set, 16'h0000);
  delay = set - start;
endtask

// A whole frame whose set edge should come 'delay' after its first launch, as in the frame before,
// with two STATUS reads, the first starting 'offset' core cycles and 3 ns after that edge
task automatic probe_frame(input string what, input int index, input realtime delay, input int offset,
                           output logic [15:0] first, output logic [15:0] second);
  int sent = add_sent(index, FULL);
  realtime start, set, aim;

  tx_frame_start = -1.0;
  fork
    begin
      send_frame(index, sent);
      frame_gap(index);
    end
    begin
      wait (tx_frame_start >= 0.0);
      start = tx_frame_start;
      aim = start + delay + offset * clk_period + 3.0;
      if (aim < $realtime || aim < spi_cs_rise + spi_gap) fail($sformatf("bench: %s, reads at offset %0d could not be aimed", what, offset));
      else #(aim - $realtime);
      spi_read_raw(STATUS, first);
      spi_read_raw(STATUS, second);
    end
  join
  set = set_edge(what, sent);
  if (set - start < delay - 0.01 || set - start > delay + 0.01)
    fail($sformatf("bench: %s, frame_done edge %.2f ns after the first word, against %.2f ns before", what, set - start, delay));
  if (((first | second) & ~(FRAME_DONE | SATURATED)) != 16'h0000)
    fail($sformatf("%s, offset %0d: STATUS 0x%04h then 0x%04h", what, offset, first, second));
endtask

// First reads from these offsets sample before and after the set edge, whatever cycle between the
// 16th and 24th spi_sclk rises a read samples in
localparam int DONE_EARLIEST = -200;
localparam int DONE_LATEST = -110;

// The race of frame_done with a read. The offset of the pair's first read is halved from the two
// ends down to two offsets a core cycle apart, at which the first read gives 0 and the next 1, and
// then 1 and the next 0. At the former the flag is set in the read's own sampling cycle.
task automatic frame_done_race(input int index, input realtime delay, output int boundary);
  int low = DONE_EARLIEST;
  int high = DONE_LATEST;
  int offset;
  int misses = errors;
  logic [15:0] first, second;
  realtime start, set;

  for (int probe = 0; probe < 12 && errors == misses; probe++) begin
    if (probe == 0) offset = DONE_LATEST;
    else if (probe == 1) offset = DONE_EARLIEST;
    else if (high - low > 1) offset = low + (high - low) / 2;
    else break;
    probe_frame($sformatf("race probe %0d", probe), index, delay, offset, first, second);
    if (first[5] && second[5]) fail($sformatf("race, offset %0d: frame_done read twice", offset));
    else if (!first[5] && !second[5]) fail($sformatf("race, offset %0d: frame_done lost", offset));
    else if (first[5]) begin
      if (offset == DONE_EARLIEST) fail($sformatf("race: the first read at offset %0d already has frame_done", offset));
      high = offset;
    end else begin
      if (offset == DONE_LATEST) fail($sformatf("race: the first read at offset %0d misses frame_done", offset));
      low = offset;
    end
  end
  boundary = low;
  if (errors != misses) return;

  // the set cycle must lie between the 16th and 24th rises of the read that takes the race
  start = boundary * clk_period + 3.0;
  if (start + 31 * spi_half > clk_period || start + 47 * spi_half < -clk_period)
    fail($sformatf("race at offset %0d: the read's 16th to 24th rises lie %.1f to %.1f ns from the set edge", boundary,
                   start + 31 * spi_half, start + 47 * spi_half));
  $display("race at offset %0d: a read from %0d core cycles before the set edge samples in the set cycle", boundary, -boundary);
endtask

// Moves in_clk one core cycle later against clk, between frames
task automatic delay_in_clock();
  @(negedge in_clk);
  in_clk_generation++;
  #(clk_period - in_phase);
  fork
    in_clock(in_clk_generation);
  join_none
  repeat (2) @(posedge in_clk);
endtask

// A write whose 40th spi_sclk rise comes at 'landing'
task automatic write_landing(input logic [14:0] address, input logic [15:0] value, input realtime landing);
  #(landing - 79 * spi_half - $realtime);
  spi_write(address, value);
  if (spi_last_rise < landing - 0.01 || spi_last_rise > landing + 0.01) fail("bench: write landed off target");
endtask

// STATUS against 'expected', with the saturation flag and the 'ignored' ones left out
task automatic expect_status(input string what, input logic [15:0] expected, input logic [15:0] ignored = 16'h0000);
  logic [15:0] flags;
  spi_read_raw(STATUS, flags);
  if ((flags & ~(SATURATED | ignored)) != expected)
    fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, flags, expected));
endtask

// Row 63 of the weights feeds no product, so its bytes take the accesses of this run
localparam logic [14:0] SPARE_WEIGHT = 15'hFFF;

// Case frame 0 up to the end of line 5, with a CONTROL write landing in the middle of that line and
// STATUS polled from the write on
task automatic abort_mid_line(input logic [15:0] value, output int sent, output realtime landing);
  int width = frame_w[0];

  sent = add_sent(0, PREFIX);
  tx_frame_start = -1.0;
  fork
    send_frame(0, sent, 6, 0);
    begin
      wait (tx_frame_start >= 0.0);
      landing = word_time(width, 5, width / 2) + 1.0;
      control_landing(value | control_bits(), landing);
      if (value & PIPE_RESET) begin
        quiet_from = spi_last_rise + 12 * clk_period;
        quiet_until = 1.0e18;
      end
      poll_frame_done(landing + frame_gap_lines * line_period(width) * in_period);
    end
  join
endtask

// The set edge of an aborted frame: not before its last word has been sent, and at the latest once
// the slots started before the write have left, about 200 core cycles after their words (Interface,
// section Weights), here counted from the write's last edge plus the 10 cycles it may take
function automatic realtime abort_set_from(input int sent, input realtime landing);
  return sent_last[sent] + 4.0 * clk_period > landing ? sent_last[sent] + 4.0 * clk_period : landing;
endfunction

// frame_done (Interface, section Frame end): none after rst_n or for a frame of dropped words, set at
// the out_clk rise after a frame's last word and not before, the race with a read in four phases of
// in_clk against clk, then each way a frame can end, with a weight access after the flag and after
// each reset, and CONTROL[5] through the resets
task automatic run_frame_done();
  int width, height, sent, boundary;
  realtime delay, set, start, landing;
  logic [15:0] first, second;
  logic [7:0] spare;

  bring_up("bypass");
  width = frame_w[0];
  height = frame_h[0];
  if (frames < 2 || frame_w[1] != width || frame_h[1] != height) fail("framedone: the case must hold two frames of one size");
  if (!b1) fail("framedone: the run needs +b1");

  // nothing after rst_n and the set-up, nor for a frame whose words are all dropped
  expect_status("after rst_n and the set-up", 16'h0000);
  send_frame(1, -1);
  in_idle(frame_gap_lines * line_period(width));
  spi_expect(DROP_COUNT, 16'(width * height), "frame sent while run is 0");
  expect_status("frame sent while run is 0", DROPPED);
  expect_status("frame sent while run is 0, read twice", 16'h0000);
  start_run();

  // normal end, and the race in four phases of in_clk
  polled_frame("normal end", 1, delay);
  frame_done_race(1, delay, boundary);
  for (int phase = 1; phase < 4; phase++) begin
    delay_in_clock();
    polled_frame($sformatf("normal end, in_clk %0d core cycles later", phase), 1, delay);
    probe_frame($sformatf("race, in_clk %0d core cycles later", phase), 1, delay, boundary, first, second);
    if (first[5] || !second[5])
      fail($sformatf("race, in_clk %0d core cycles later, offset %0d: frame_done %b then %b, expected 0 then 1", phase, boundary,
                     first[5], second[5]));
    probe_frame($sformatf("race, in_clk %0d core cycles later", phase), 1, delay, boundary + 1, first, second);
    if (!first[5] || second[5])
      fail($sformatf("race, in_clk %0d core cycles later, offset %0d: frame_done %b then %b, expected 1 then 0", phase,
                     boundary + 1, first[5], second[5]));
  end

  // run cleared in the padding lines, and a weight write whose last edge comes a core cycle after
  // the set edge
  spare = 8'h5A;
  sent = add_sent(1, FULL);
  tx_frame_start = -1.0;
  fork
    begin
      send_frame(1, sent);
      frame_gap(1);
    end
    begin
      wait (tx_frame_start >= 0.0);
      start = tx_frame_start;
      control_landing(control_bits(), word_time(width, height + 1, 0) + 0.5 * line_period(width) * in_period);
      write_landing(SPARE_WEIGHT, {8'h00, spare}, start + delay + clk_period + 3.0);
    end
  join
  set = set_edge("run cleared in the padding lines", sent);
  if (set - start < delay - 0.01 || set - start > delay + 0.01)
    fail($sformatf("run cleared in the padding lines: frame_done edge %.2f ns after the first word, against %.2f ns", set - start,
                   delay));
  spi_expect(SPARE_WEIGHT, {8'h00, spare}, "weight written a core cycle after frame_done");
  expect_status("weight written a core cycle after frame_done", FRAME_DONE);
  expect_status("run cleared in the padding lines, read twice", 16'h0000);
  start_run();

  // in_reset in the padding lines: the padding lines run to their end
  sent = add_sent(1, FULL);
  tx_frame_start = -1.0;
  fork
    begin
      send_frame(1, sent);
      frame_gap(1);
    end
    begin
      wait (tx_frame_start >= 0.0);
      control_landing(RUN | IN_RESET | control_bits(), word_time(width, height + 1, 0) + 0.5 * line_period(width) * in_period);
      poll_frame_done($realtime + frame_gap_lines * line_period(width) * in_period);
    end
  join
  set = set_edge("in_reset in the padding lines", sent);
  judge_poll("in_reset in the padding lines", set, set, 16'h0000);
  control_write(RUN | TEMPORAL_BYPASS);
  spi_expect(CONTROL, RUN | TEMPORAL_BYPASS | control_bits(), "CONTROL with the bypass, after in_reset");
  repeat (11) @(posedge in_clk);

  // run cleared in an open frame, then a weight access right after the flag
  abort_mid_line(TEMPORAL_BYPASS, sent, landing);
  judge_poll("run cleared in line 5", abort_set_from(sent, landing), landing + 210 * clk_period, DROPPED);
  spare = 8'hA5;
  spi_write(SPARE_WEIGHT, {8'h00, spare});
  spi_expect(SPARE_WEIGHT, {8'h00, spare}, "weight access right after frame_done");
  expect_status("weight access right after frame_done", 16'h0000, DROPPED);
  control_write(RUN | TEMPORAL_BYPASS);
  repeat (11) @(posedge in_clk);

  // in_reset alone in an open frame; CONTROL keeps its bits
  abort_mid_line(RUN | IN_RESET | TEMPORAL_BYPASS, sent, landing);
  judge_poll("in_reset in line 5", abort_set_from(sent, landing), landing + 210 * clk_period, DROPPED);
  control_write(RUN | TEMPORAL_BYPASS);
  spi_expect(CONTROL, RUN | TEMPORAL_BYPASS | control_bits(), "first access after in_reset");
  expect_status("after in_reset", 16'h0000, DROPPED);
  repeat (11) @(posedge in_clk);

  // pipe_reset alone in an open frame: set at the next out_clk rise; run is cleared while the bit
  // holds, and a weight access is the first access after it
  abort_mid_line(RUN | PIPE_RESET | TEMPORAL_BYPASS, sent, landing);
  judge_poll("pipe_reset in line 5", landing, landing + 15 * clk_period, DROPPED | FRAMING);
  control_write(PIPE_RESET | TEMPORAL_BYPASS);
  control_write(TEMPORAL_BYPASS);
  quiet_until = spi_cs_rise;
  spare = 8'h3C;
  spi_write(SPARE_WEIGHT, {8'h00, spare});
  spi_expect(SPARE_WEIGHT, {8'h00, spare}, "weight access right after pipe_reset");
  spi_expect(CONTROL, TEMPORAL_BYPASS | control_bits(), "CONTROL after pipe_reset");
  expect_status("weight access right after pipe_reset", 16'h0000, DROPPED | FRAMING);
  control_write(RUN);
  repeat (11) @(posedge in_clk);

  // in_frame before the last line: the next frame starts at once, so the flag comes only at its end
  first_frame_aborted("in_frame after six and a half lines", 6, width / 2);

  // in_frame in the padding lines, likewise
  first_frame_aborted("in_frame in the padding lines", -1, 0);

  // rst_n in mid-line with the flag of the frame before still set, and the bypass on
  sent = add_sent(1, FULL);
  send_frame(1, sent);
  frame_gap(1);
  wait_done("frame before rst_n");
  control_write(RUN | TEMPORAL_BYPASS);
  sent = add_sent(0, PREFIX);
  tx_frame_start = -1.0;
  fork
    send_frame(0, sent, 6, 0);
    begin
      wait (tx_frame_start >= 0.0);
      #(word_time(width, 5, width / 2) + 3.0 - $realtime);
      assert_reset();
    end
  join
  #(3 * in_period + 0.7);
  release_reset();
  expect_status("first access after rst_n", 16'h0000);
  spi_expect(CONTROL, 16'h0000, "CONTROL after rst_n");
  #(2000 * clk_period);
  expect_status("2000 core cycles after rst_n", 16'h0000);
  spi_expect(DROP_COUNT, 16'h0000, "after rst_n");
endtask

// A frame of case frame 1 aborted by the in_frame word of the next one, sent after its first
// 'rows' lines and 'columns' words, or with rows < 0 two line periods after its last word, in its
// padding lines. STATUS is polled from the first frame's first word, and frame_done may come only
// at the end of the second.
task automatic first_frame_aborted(input string what, input int rows, input int columns);
  int width = frame_w[1];
  int sent;
  realtime deadline;

  sent = add_sent(1, PREFIX);
  tx_frame_start = -1.0;
  fork
    begin
      if (rows >= 0) begin
        send_frame(1, sent, rows, columns);
        in_idle(line_gap);
      end else begin
        send_frame(1, sent);
        in_idle(2 * line_period(width) - cadence);
      end
      sent = add_sent(1, FULL);
      send_frame(1, sent);
      frame_gap(1);
    end
    begin
      wait (tx_frame_start >= 0.0);
      deadline = tx_frame_start + (2 * frame_h[1] + frame_gap_lines + 2) * line_period(width) * in_period;
      poll_frame_done(deadline);
    end
  join
  judge_poll(what, set_edge(what, sent), set_edge(what, sent), FRAMING);
endtask
