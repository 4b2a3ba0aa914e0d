// Top-level testbench of timpani, self-checking against the reference model's cases
`timescale 1ns / 1ps

module timpani_tb;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_WORDS = 1 << 19;
  localparam int MAX_PIXELS = 1 << 16;
  localparam int MAX_SENT = 64;
  localparam int SLOTS = 4;

  // register map
  localparam logic [14:0] CONFIG = 15'h000;
  localparam logic [14:0] CONTROL = 15'h001;
  localparam logic [14:0] STATUS = 15'h002;
  localparam logic [14:0] DROP_COUNT = 15'h003;
  localparam logic [14:0] WIDTH = 15'h004;
  localparam logic [14:0] HEIGHT = 15'h005;
  localparam logic [14:0] GAT_OFFSET_HIGH = 15'h00A;
  localparam logic [14:0] IN_OFFSET = 15'h00B;
  localparam logic [14:0] BIAS = 15'h010;
  localparam logic [14:0] BLEND = 15'h020;
  localparam logic [14:0] WEIGHT = 15'h800;

  localparam logic [15:0] RUN = 16'h0001;
  localparam logic [15:0] PIPE_RESET = 16'h0002;
  localparam logic [15:0] IN_RESET = 16'h0004;
  localparam logic [15:0] PADDING_STRETCH = 16'h0008;
  localparam logic [15:0] EXACT_PERIOD = 16'h0010;
  localparam logic [15:0] TEMPORAL_BYPASS = 16'h0020;
  localparam logic [15:0] OVERFLOW = 16'h0001;
  localparam logic [15:0] FRAMING = 16'h0002;
  localparam logic [15:0] REFUSED = 16'h0004;
  localparam logic [15:0] SATURATED = 16'h0008;
  localparam logic [15:0] DROPPED = 16'h0010;
  localparam logic [15:0] FRAME_DONE = 16'h0020;

  // clocks and pins
  real clk_period = 10.0;
  real in_period = 40.004;
  real in_phase = 3.3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic in_clk = 1'b0;
  bit in_clk_on = 1'b1;
  logic in_valid = 1'b0;
  logic in_frame = 1'b0;
  logic [12:0] in_data = '0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [12:0] out_data;
  wire [3:0] scan_out;

  timpani dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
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

  // misses
  int errors = 0;
  int word_misses = 0;
  int latency_misses = 0;
  int clock_misses = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("MISS at %.3f ns: %s", $realtime, message);
  endfunction

  // Counts every miss of one kind, prints the first few
  function automatic void miss(inout int count, input int limit, input string message);
    count++;
    if (count <= limit) fail(message);
    else errors++;
  endfunction

  // build parameters, from CONFIG
  int lanes = 27;
  int slot_length = 8;
  int cadence = 2;
  int slot_cycles = 8;

  // case data
  string case_root = "tests/cases";
  // +a1: the A1 stepping's blend index and STATUS[3], with the cases' A1 variants (folders *_a1)
  bit a1 = 1'b0;
  // +a2: A1, and CONTROL[4:3] read back
  bit a2 = 1'b0;
  // +b1: A2, with CONTROL[5] temporal_bypass and STATUS[5] frame_done
  bit b1 = 1'b0;
  // +padding_stretch, +exact_period: set in every CONTROL write that the runs make
  bit padding_stretch = 1'b0;
  bit exact_period = 1'b0;
  int frames = 0;
  int write_count = 0;
  int frame_w [MAX_FRAMES];
  int frame_h [MAX_FRAMES];
  int frame_base [MAX_FRAMES];
  logic [31:0] case_writes [$];
  logic [7:0] case_weights [216];
  logic [25:0] case_input [MAX_WORDS];
  logic [25:0] case_expect [MAX_WORDS];
  logic [31:0] hex_values [$];

  `include "spi_master.svh"
  `include "port_monitor.svh"
  `include "port_driver.svh"

  // Reads one value per line; blank lines and // comments are skipped, anything else must parse
  task automatic read_hex(input string path);
    int fd;
    int first;
    string line;
    logic [31:0] value;

    hex_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t" || line[first] == "\n" || line[first] == "\r"))
        first++;
      if (first == line.len()) continue;
      if (line.substr(first, first + 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) hex_values.push_back(value);
      else fail($sformatf("%s: unparsed line '%s'", path, line));
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder = {case_root, "/", name, a1 ? "_a1" : ""};
    int total = 0;

    read_hex({folder, "/case.hex"});
    if (hex_values.size() < 4) begin
      fail({folder, "/case.hex is too short"});
      finish_run();
      return;
    end
    frames = hex_values[0];
    write_count = hex_values[1];
    if (frames < 1 || frames > MAX_FRAMES || hex_values.size() != 2 + 2 * frames) begin
      fail($sformatf("%s/case.hex: %0d frames in %0d lines", folder, frames, hex_values.size()));
      finish_run();
      return;
    end
    for (int f = 0; f < frames; f++) begin
      frame_w[f] = hex_values[2 + 2 * f];
      frame_h[f] = hex_values[3 + 2 * f];
      frame_base[f] = total;
      total += frame_w[f] * frame_h[f];
      if (frame_w[f] < 16 || frame_w[f] > 1024 || frame_h[f] < 16 || frame_h[f] > 1024)
        fail($sformatf("%s: frame %0d is %0d x %0d", folder, f, frame_w[f], frame_h[f]));
    end
    if (total > MAX_WORDS) begin
      fail("bench limit: case larger than MAX_WORDS");
      finish_run();
      return;
    end

    case_writes.delete();
    if (write_count > 0) begin
      read_hex({folder, "/writes.hex"});
      case_writes = hex_values;
    end
    if (case_writes.size() != write_count)
      fail($sformatf("%s/writes.hex: %0d writes, case.hex says %0d", folder, case_writes.size(), write_count));

    read_hex({folder, "/weights.hex"});
    if (hex_values.size() != 216) fail($sformatf("%s/weights.hex: %0d weights", folder, hex_values.size()));
    for (int k = 0; k < 216 && k < hex_values.size(); k++) case_weights[k] = hex_values[k][7:0];

    read_hex({folder, "/input.hex"});
    if (hex_values.size() != total) fail($sformatf("%s/input.hex: %0d words, expected %0d", folder, hex_values.size(), total));
    for (int i = 0; i < total && i < hex_values.size(); i++) case_input[i] = hex_values[i][25:0];

    read_hex({folder, "/expect.hex"});
    if (hex_values.size() != total) fail($sformatf("%s/expect.hex: %0d words, expected %0d", folder, hex_values.size(), total));
    for (int i = 0; i < total && i < hex_values.size(); i++) case_expect[i] = hex_values[i][25:0];
    hex_values.delete();
    if (errors > 0) finish_run();
  endtask

  // resets and set-up
  task automatic assert_reset();
    rst_n = 1'b0;
    monitor_on = 1'b0;
    clock_check_on = 1'b0;
    flush_expected();
  endtask

  // The first transfer may start 100 ns after the release, and every caller starts one then.
  task automatic release_reset();
    rst_n = 1'b1;
    spi_cs_rise = $realtime;
    monitor_on = 1'b1;
    fork
      begin
        #(10 * clk_period);
        if (rst_n) clock_check_on = 1'b1;
      end
    join_none
  endtask

  task automatic read_config();
    logic [15:0] value;
    spi_read(CONFIG, value);
    lanes = value[5:0];
    slot_length = value[11:8];
    if (value[15:12] != 0 || value[7:6] != 0) fail($sformatf("CONFIG 0x%04h has bits set outside its fields", value));
    if (lanes < 18 || lanes > 32 || slot_length != (216 + lanes - 1) / lanes) begin
      fail($sformatf("CONFIG gives LANES %0d and P %0d", lanes, slot_length));
      lanes = 27;
      slot_length = 8;
    end
    cadence = (slot_length + 3) / 4;
    slot_cycles = 4 * cadence;
    if (!group_given) group_cycles = cadence;
  endtask

  task automatic write_weights();
    for (int k = 0; k < 216; k++)
      spi_write(WEIGHT + 32 * (k / lanes) + (k % lanes), {8'h00, case_weights[k]});
  endtask

  task automatic configure();
    foreach (case_writes[i]) spi_write(case_writes[i][30:16], case_writes[i][15:0]);
    write_weights();
    spi_write(WIDTH, frame_w[0]);
    spi_write(HEIGHT, frame_h[0]);
  endtask

  // Reset, then a write as the very first access, then the case's parameters and weights
  task automatic bring_up(input string name);
    load_case(name);
    assert_reset();
    #(20 * clk_period + 3.7);
    release_reset();
    spi_write(WIDTH, frame_w[0]);
    spi_expect(WIDTH, frame_w[0], "write as the first access after rst_n");
    read_config();
    $display("LANES %0d, P %0d, word every %0d in_clk cycles", lanes, slot_length, cadence);
    configure();
  endtask

  function automatic logic [15:0] control_bits();
    return (padding_stretch ? PADDING_STRETCH : 16'h0000) | (exact_period ? EXACT_PERIOD : 16'h0000);
  endfunction

  task automatic control_write(input logic [15:0] value);
    spi_write(CONTROL, value | control_bits());
  endtask

  // The next in_cycle launches at the 12th in_clk rise after the write, the first one allowed
  task automatic start_run();
    control_write(RUN);
    repeat (11) @(posedge in_clk);
  endtask

  task automatic wait_done(input string what);
    realtime deadline = $realtime + 6 * line_period(1024) * in_period;
    while (!frames_done()) begin
      if ($realtime > deadline) begin
        for (int s = 0; s < sent_count; s++)
          if (awaited(s) && !sent_closed[s])
            fail($sformatf("%s: frame %0d ended after %0d of %0d words", what, s, sent_words[s],
                           frame_w[sent_index[s]] * frame_h[sent_index[s]]));
        flush_expected();
        return;
      end
      #(4 * clk_period);
    end
    // extra words show up in the monitor meanwhile
    #(300 * clk_period);
  endtask

  // With +a1 the A1 stepping's STATUS[3] must be set after the saturation case and cleared by
  // that read. Other cases leave it unchecked, since some of them saturate a requantizer too.
  task automatic expect_clean(input string what);
    logic [15:0] flags;
    if (a1) begin
      spi_read(STATUS, flags);
      if (what == "saturation" ? flags != SATURATED : (flags & ~SATURATED) != 16'h0000)
        fail($sformatf("%s: A1 STATUS 0x%04h", what, flags));
    end
    spi_expect(STATUS, 16'h0000, {what, ": STATUS"});
    spi_expect(DROP_COUNT, 16'h0000, {what, ": DROP_COUNT"});
  endtask

  bit finished = 1'b0;

  // $finish takes effect at the end of the time step, so later callers must not print again
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d misses", errors);
    $finish;
  endtask

  `include "runs.svh"
  `include "runs_b1.svh"

  // run selection
  string test = "basic";
  string names [$];
  real watchdog_us = 20000.0;

  // A run may name several tests, separated by commas, which follow each other in one simulation
  function automatic void split_names();
    int start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Delays, gaps and in_clk of one test
  task automatic test_settings(input string name, input bit first);
    real period = 40.004;

    rise_delay = 5.0;
    fall_delay = 5.0;
    line_gap = 32;
    frame_gap_lines = 8;
    spi_launch = 5.0;
    case (name)
      "workload":    begin period = 40.000; in_phase = 3.3;  rise_delay = 2.0; fall_delay = 8.0; end
      "basic":       begin in_phase = 7.1;  rise_delay = 8.0; fall_delay = 2.0; end
      "rect":        begin in_phase = 11.9; rise_delay = 2.0; fall_delay = 8.0; line_gap = 41; frame_gap_lines = 9; end
      "wide":        begin in_phase = 19.4; rise_delay = 5.0; fall_delay = 5.0; end
      "motion":      begin in_phase = 1.3;  rise_delay = 3.0; fall_delay = 7.0; line_gap = 35; end
      "saturation":  begin in_phase = 15.5; rise_delay = 7.0; fall_delay = 3.0; end
      "widthchange": begin in_phase = 9.9;  rise_delay = 4.0; fall_delay = 6.0; end
      "softresets":  begin in_phase = 5.5;  rise_delay = 6.0; fall_delay = 4.0; end
      "hardresets":  begin in_phase = 13.7; rise_delay = 2.0; fall_delay = 2.0; end
      "spi":         begin in_phase = 2.2;  rise_delay = 5.0; fall_delay = 5.0; spi_launch = 25.0; end
      "framing":     begin in_phase = 17.2; rise_delay = 8.0; fall_delay = 8.0; spi_launch = 25.0; end
      "testmode":    begin in_phase = 6.6;  rise_delay = 1.0; fall_delay = 1.0; end
      "edge":        begin in_phase = 8.8;  rise_delay = 5.0; fall_delay = 3.0; end
      // in_clk locked to clk, so that each status read lands on a known core cycle
      "requantizers": begin period = 4.0 * clk_period; in_phase = 3.3; rise_delay = 3.0; fall_delay = 6.0; end
      "cutread":       begin in_phase = 12.6; rise_delay = 7.0; fall_delay = 4.0; end
      "padsaturation": begin in_phase = 4.4;  rise_delay = 4.0; fall_delay = 7.0; end
      "readyedges":    begin in_phase = 16.1; rise_delay = 2.0; fall_delay = 6.0; end
      "overflow":      begin in_phase = 10.5; rise_delay = 6.0; fall_delay = 2.0; end
      "controlchange": begin in_phase = 14.8; rise_delay = 3.0; fall_delay = 5.0; end
      "wrongcadence":  begin in_phase = 18.3; rise_delay = 6.0; fall_delay = 3.0; end
      // a line period of 65 in_clk cycles, 286.06 core cycles at 9.09 ns (see Latency spread)
      "exactperiod":   begin in_phase = 3.9;  rise_delay = 4.0; fall_delay = 4.0; line_gap = 34; end
      "controlbits":   begin in_phase = 6.2;  rise_delay = 4.0; fall_delay = 5.0; end
      "bypass":        begin in_phase = 11.3; rise_delay = 5.0; fall_delay = 6.0; end
      // in_clk locked to clk, so that identical frames end at the same core cycle
      "framedone":     begin period = 4.0 * clk_period; in_phase = 3.3; rise_delay = 7.0; fall_delay = 3.0; end
      default: begin
        fail({"unknown run ", name});
        finish_run();
      end
    endcase

    // The workload's figures and the requantizers' locked clocks need in_clk from time 0
    if (!first && period != 40.004) begin
      fail({name, " must be the first test of its run"});
      finish_run();
    end
    in_period = period;
  endtask

  // Expectations and figures of the previous test are dropped before the next one resets the chip
  function automatic void clear_bench();
    flush_expected();
    sent_count = 0;
    next_expected = 0;
    position = 0;
    interval_sum = 0.0;
    interval_count = 0;
    latency_max = -1.0e9;
    latency_min = 1.0e9;
    quiet_from = 1.0e18;
    quiet_until = 0.0;
    tx_sent = -1;
    tx_row = -1;
    tx_col = -1;
  endfunction

  // in_clk generator; a later one stops the earlier
  int in_clk_generation = 0;

  task automatic in_clock(input int generation);
    #(in_phase);
    while (generation == in_clk_generation) begin
      #(in_period / 2.0);
      if (generation == in_clk_generation) in_clk = ~in_clk & in_clk_on;
    end
  endtask

  // A later test of a run starts from rst_n low at a falling edge of clk, with in_clk low and its
  // first rise at in_phase plus half a period, as at time 0 of a run of its own. The old in_clk stops
  // at a falling edge, so the chip sees one long low phase while it is in reset.
  task automatic restart_clocks();
    assert_reset();
    @(negedge in_clk);
    in_clk_generation++;
    @(negedge clk);
    fork
      in_clock(in_clk_generation);
    join_none
  endtask

  task automatic run_test(input string name);
    case (name)
      "softresets": run_soft_resets();
      "hardresets": run_hard_resets();
      "spi":        run_spi();
      "framing":    run_framing();
      "testmode":   run_test_mode();
      "edge":       run_edge();
      "requantizers": run_requantizers();
      "cutread":    run_cut_read();
      "padsaturation": run_pad_saturation();
      "readyedges": run_ready_edges();
      "overflow":   run_overflow();
      "controlchange": run_control_change();
      "wrongcadence": run_wrong_cadence();
      "exactperiod": run_model_case("basic");
      "controlbits": run_control_bits();
      "bypass":     run_bypass();
      "framedone":  run_frame_done();
      default:      run_model_case(name);
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_root));
    b1 = $test$plusargs("b1");
    a2 = $test$plusargs("a2") || b1;
    a1 = $test$plusargs("a1") || a2;
    padding_stretch = $test$plusargs("padding_stretch");
    exact_period = $test$plusargs("exact_period");
    group_given = $value$plusargs("words=%d", group_words);
    if ($value$plusargs("cycles=%d", group_cycles) != group_given || group_words < 1 || group_cycles < group_words) begin
      fail($sformatf("+words and +cycles go together, with at most one word a cycle (%0d in %0d)", group_words, group_cycles));
      finish_run();
    end
    setup_window = 0.8 * clk_period;
    split_names();
    test_settings(names[0], 1'b1);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      in_clock(in_clk_generation);
      begin
        #(watchdog_us * 1000.0 * names.size());
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    foreach (names[i]) begin
      if (i > 0) begin
        test_settings(names[i], 1'b0);
        clear_bench();
        restart_clocks();
      end
      if (finished) break;
      if (i > 0) $display("test %s", names[i]);
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
