// Clock gate activity: open cycles of every kit clock gate against the slots and SPI accesses sent
`timescale 1ns / 1ps

package gate_activity_pkg;

  string names [$];
  longint counts [$];
  bit counting = 1'b0;

  function automatic int enroll(input string name);
    names.push_back(name);
    counts.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// One per gate cell, bound onto the cell so that RTL and netlists carry the same counter
module gate_activity_counter (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  int index;

  initial index = gate_activity_pkg::enroll($sformatf("%m"));

  always @(posedge CLK) begin
    if (gate_activity_pkg::counting && (GATE === 1'b1 || SCE === 1'b1))
      gate_activity_pkg::counts[index] += 1;
  end

endmodule

bind sg13g2_slgcp_1 gate_activity_counter u_gate_activity (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);

// Bound into the bench. It watches the pins (the words sent, the SPI transfers and the CONFIG
// read back) and the bench's miss count, and judges the counts when the run ends.
module gate_activity_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic in_clk,
  input logic in_valid,
  input logic in_frame,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso,
  input int   errors
);

  // 57 register file table gates and the 75 datapath gates of B0
  localparam int GATES = 132;

  // A gate may differ from its expected count by a sixty-fourth of it plus four cycles
  localparam int SLACK_DIVISOR = 64;
  localparam int SLACK_CYCLES = 4;

  localparam int CHANNELS = 9;

  // what was sent
  int lanes = 0;
  int slot_length = 0;
  int width = 1024;
  int frame_width = 1024;
  bit run = 1'b0;
  bit pipe_reset = 1'b0;
  longint slots = 0;
  longint words = 0;
  longint frames = 0;
  longint test_cycles = 0;
  longint core_cycles = 0;
  longint weight_reads = 0;
  longint bank_accesses [4] = '{default: 0};
  longint bias_writes [9] = '{default: 0};
  longint blend_writes [32] = '{default: 0};
  longint inv_bias_writes [16] = '{default: 0};

  always @(rst_n) begin
    gate_activity_pkg::counting = rst_n === 1'b1;
    if (rst_n !== 1'b1) begin
      width = 1024;
      run = 1'b0;
      pipe_reset = 1'b0;
    end
  end

  // input words
  function automatic void close_frame();
    if (words == 0) return;
    slots += words + 6 * ((words + frame_width - 1) / frame_width) + 4 * (frame_width + 6);
    frames += 1;
    words = 0;
  endfunction

  function automatic void take_word();
    if (in_frame) begin
      close_frame();
      frame_width = width;
    end
    words += 1;
  endfunction

  // Words sent while run is 0 or pipe_reset is 1 are dropped and start no slot
  always @(posedge in_clk) begin
    if (rst_n === 1'b1 && test_mode === 1'b0 && in_valid === 1'b1 && run && !pipe_reset) take_word();
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_cycles += 1;
    if (rst_n === 1'b1 && test_mode === 1'b1) begin
      test_cycles += 1;
      if (in_valid === 1'b1 && run && !pipe_reset) take_word();
    end
  end

  // SPI transfers
  int spi_clocks = 0;
  logic [39:0] mosi_bits;
  logic [15:0] miso_bits;

  function automatic bit in_weights(input logic [14:0] address);
    return address[14:11] == 4'b0001;
  endfunction

  function automatic void take_read(input logic [14:0] address);
    if (!in_weights(address) || run || pipe_reset) return;
    weight_reads += 1;
    bank_accesses[address[4:3]] += 1;
  endfunction

  function automatic void take_write(input logic [14:0] address, input logic [15:0] data);
    if (address == 15'h001) begin
      run = data[0];
      pipe_reset = data[1];
    end
    if (address == 15'h004) width = data[10:0] < 16 ? 16 : data[10:0] > 1024 ? 1024 : int'(data[10:0]);
    if (address >= 15'h010 && address <= 15'h018) bias_writes[address - 15'h010] += 1;
    if (address >= 15'h020 && address <= 15'h03F) blend_writes[address - 15'h020] += 1;
    if (address >= 15'h040 && address <= 15'h04F) inv_bias_writes[address - 15'h040] += 1;
    if (in_weights(address) && !run && !pipe_reset) bank_accesses[address[4:3]] += 1;
  endfunction

  always @(negedge spi_cs_n) spi_clocks = 0;

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0 && test_mode === 1'b0 && rst_n === 1'b1) begin
      spi_clocks += 1;
      if (spi_clocks <= 40) mosi_bits = {mosi_bits[38:0], spi_mosi};
      if (spi_clocks > 24 && spi_clocks <= 40) miso_bits = {miso_bits[14:0], spi_miso};
      if (spi_clocks == 16 && !mosi_bits[15]) take_read(mosi_bits[14:0]);
      if (spi_clocks == 40 && mosi_bits[39]) take_write(mosi_bits[38:24], mosi_bits[15:0]);
      if (spi_clocks == 40 && !mosi_bits[39] && mosi_bits[38:24] == 15'h000) begin
        lanes = miso_bits[5:0];
        slot_length = miso_bits[11:8];
      end
    end
  end

  // names and expected counts
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic bit has(input string text, input string part);
    return find(text, part) >= 0;
  endfunction

  // Index in brackets right after part, or -1
  function automatic int index_after(input string text, input string part);
    int position;
    int value;
    position = find(text, part);
    if (position < 0) return -1;
    position += part.len();
    if (position >= text.len() || text[position] != "[") return -1;
    value = 0;
    for (int i = position + 1; i < text.len(); i++) begin
      if (text[i] == "]") return value;
      if (text[i] < "0" || text[i] > "9") return -1;
      value = 10 * value + (text[i] - "0");
    end
    return -1;
  endfunction

  // Netlists keep the RTL path as one escaped name
  function automatic string plain(input string name);
    string result = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ") result = {result, name.substr(i, i)};
    return result;
  endfunction

  // MAC cycles of a slot in which the channel's products arrive: product k runs in cycle k div LANES
  function automatic int channel_cycles(input int channel);
    int first;
    int last;
    if (channel < 4) first = 9 * channel;
    else if (channel < 8) first = 36 + 36 * (channel - 4);
    else first = 180;
    last = first + (channel < 4 ? 8 : 35);
    return last / lanes - first / lanes + 1;
  endfunction

  typedef struct {
    string group;
    longint expected;
  } expectation_t;

  function automatic expectation_t expect_gate(input string name);
    expectation_t result;
    int index;
    result.group = "";
    result.expected = 0;

    // register file tables, open at every edge in test mode
    index = index_after(name, "u_spi_regs.gen_bias");
    if (index >= 0 && index < 9) return '{"BIAS table", bias_writes[index] + test_cycles};
    index = index_after(name, "u_spi_regs.gen_blend");
    if (index >= 0 && index < 32) return '{"BLEND table", blend_writes[index] + test_cycles};
    index = index_after(name, "u_spi_regs.gen_inv_bias");
    if (index >= 0 && index < 16) return '{"INV_BIAS table", inv_bias_writes[index] + test_cycles};

    // weight banks
    index = index_after(name, "u_weight_store.banks");
    if (index >= 0 && index < 4 && has(name, ".u_capture_gate."))
      return '{"weight row capture", (8 * index < lanes ? slot_length * slots : 0) + weight_reads};
    if (index >= 0 && index < 4 && has(name, ".u_field_gate."))
      return '{"weight write fields", bank_accesses[index]};

    // MAC array
    index = index_after(name, "u_mac_array.channels");
    if (index >= 0 && index < CHANNELS) return '{"channel accumulators", channel_cycles(index) * slots};
    if (has(name, "u_mac_array.lane_gates[") || has(name, "u_mac_array.slots["))
      return '{"lane operands and products, adder trees", slot_length * slots};

    // one load per slot
    if (has(name, "u_datapath.u_start_gate.") || has(name, "u_datapath.info_hold["))
      return '{"position holds, input pixel", slots};
    if (has(name, "u_datapath.u_gat.stages[")) return '{"transform stages", slots};
    if (has(name, "u_datapath.u_window1.") || has(name, "u_datapath.u_window2.") ||
        has(name, "u_datapath.u_window3."))
      return '{"windows of layers 1, 2 and 3", slots};
    if (has(name, ".u_capture_gate.") || has(name, "u_state_delay.u_select_gate."))
      return '{"line and state-delay captures", slots};
    if (has(name, "u_datapath.u_residual.") || has(name, "u_datapath.u_motion.") ||
        has(name, "u_datapath.u_temporal.") || has(name, "u_datapath.u_inverse_gat."))
      return '{"residual, motion, filter and inverse stages", slots};

    return result;
  endfunction

  // verdict
  final begin
    string groups [$];
    longint group_gates [string];
    longint group_counts [string];
    longint group_expected [string];
    int misses = 0;

    close_frame();
    if (gate_activity_pkg::names.size() != GATES) begin
      $display("gate activity: %0d clock gates found, %0d expected", gate_activity_pkg::names.size(), GATES);
      misses += 1;
    end
    if (lanes == 0 || slot_length == 0) begin
      $display("gate activity: CONFIG was never read in full, so LANES and P are unknown");
      misses += 1;
    end

    foreach (gate_activity_pkg::names[i]) begin
      string name;
      expectation_t expectation;
      longint count;
      longint slack;
      name = plain(gate_activity_pkg::names[i]);
      expectation = expect_gate(name);
      count = gate_activity_pkg::counts[i];
      if (expectation.group == "") begin
        $display("gate activity: %s belongs to no group", name);
        misses += 1;
        continue;
      end
      if (!group_gates.exists(expectation.group)) begin
        groups.push_back(expectation.group);
        group_gates[expectation.group] = 0;
        group_counts[expectation.group] = 0;
        group_expected[expectation.group] = 0;
      end
      group_gates[expectation.group] += 1;
      group_counts[expectation.group] += count;
      group_expected[expectation.group] += expectation.expected;
      slack = expectation.expected / SLACK_DIVISOR + SLACK_CYCLES;
      if (count > expectation.expected + slack || count < expectation.expected - slack) begin
        if (misses < 20)
          $display("gate activity: %s open %0d cycles, expected %0d", name, count, expectation.expected);
        misses += 1;
      end
    end

    $display("gate activity: %0d frames, %0d slots, %0d weight reads, %0d core cycles, %0d of them in test mode",
             frames, slots, weight_reads, core_cycles, test_cycles);
    foreach (groups[i])
      $display("gate activity: %-45s %3d gates %10d open cycles, %10d expected, rate %.4f", groups[i],
               group_gates[groups[i]], group_counts[groups[i]], group_expected[groups[i]],
               real'(group_counts[groups[i]]) / real'(group_gates[groups[i]]) / real'(core_cycles > 0 ? core_cycles : 1));

    if (misses > 0) $display("BENCH FAIL: gate activity, %0d misses", misses);
    else if (errors == 0) $display("BENCH PASS");
  end

endmodule

bind timpani_tb gate_activity_check u_gate_activity_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .in_clk    (in_clk),
  .in_valid  (in_valid),
  .in_frame  (in_frame),
  .spi_sclk  (spi_sclk),
  .spi_cs_n  (spi_cs_n),
  .spi_mosi  (spi_mosi),
  .spi_miso  (spi_miso),
  .errors    (errors)
);
