// LANES int8 x uint8 multipliers compute the 216 products of a pixel on a static schedule: product k
// runs in slot cycle k / LANES on lane k % LANES. Channel boundaries split each cycle's lanes into at
// most four segments, each segment slot has its own pipelined adder tree, and nine channel
// accumulators collect the slot sums on top of their bias. All segment and channel bookkeeping is
// worked out from LANES at elaboration.
module mac_array
  import datapath_schedule::*;
#(
  parameter int LANES = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         weight_read,
  output logic [5:0]   weight_row,
  input  logic [255:0] weight_data,
  input  logic [71:0]  window1,
  input  logic [287:0] window2,
  input  logic [287:0] window3,
  input  logic [143:0] bias,
  input  logic [3:0]   shift_layer1,
  input  logic [3:0]   shift_layer2,
  input  logic [3:0]   shift_layer3,
  output logic [31:0]  hidden1,
  output logic [3:0]   hidden1_saturated,
  output logic [31:0]  hidden2,
  output logic [3:0]   hidden2_saturated,
  output logic [7:0]   noise,
  output logic         noise_saturated
);

  localparam int CYCLES = slot_cycles(LANES);
  localparam int CHANNELS = 9;
  localparam int ENTRIES = 82;
  localparam int ZERO_ENTRY = 81;
  localparam int PRODUCT_WIDTH = 16;
  localparam int SUM_WIDTH = 21;
  localparam int ACCUMULATOR_WIDTH = 23;
  localparam int STAGES = 8;

  // schedule tables
  function automatic int channel_of(input int product);
    if (product < 36) begin
      return product / 9;
    end
    if (product < 180) begin
      return 4 + (product - 36) / 36;
    end
    return 8;
  endfunction

  function automatic int first_product(input int channel);
    if (channel < 4) begin
      return 9 * channel;
    end
    if (channel < 8) begin
      return 36 + 36 * (channel - 4);
    end
    return 180;
  endfunction

  function automatic int last_product(input int channel);
    return channel < 8 ? first_product(channel + 1) - 1 : PRODUCTS - 1;
  endfunction

  // window taps are numbered 9 * channel + 3 * dy + dx, layer 1 first
  function automatic int entry_of(input int product);
    if (product < 36) begin
      return product % 9;
    end
    if (product < 180) begin
      return 9 + (product - 36) % 36;
    end
    if (product < PRODUCTS) begin
      return 45 + product - 180;
    end
    return ZERO_ENTRY;
  endfunction

  // segment slot of a lane in a cycle, -1 where the lane is idle
  function automatic int lane_slot(input int cycle, input int lane);
    int product;
    product = cycle * LANES + lane;
    if (product >= PRODUCTS) begin
      return -1;
    end
    return channel_of(product) - channel_of(cycle * LANES);
  endfunction

  function automatic int slot_count();
    int count;
    count = 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_slot(cycle, lane) >= count) begin
          count = lane_slot(cycle, lane) + 1;
        end
      end
    end
    return count;
  endfunction

  // 0: the lane never feeds the slot, 1: always while busy, 2: in some cycles
  function automatic int slot_use(input int slot, input int lane);
    bit seen;
    bit missed;
    seen = 1'b0;
    missed = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (lane_slot(cycle, lane) == slot) begin
        seen = 1'b1;
      end else if (lane_slot(cycle, lane) >= 0) begin
        missed = 1'b1;
      end
    end
    return !seen ? 0 : !missed ? 1 : 2;
  endfunction

  function automatic int slot_first_lane(input int slot);
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_use(slot, lane) != 0) begin
        return lane;
      end
    end
    return 0;
  endfunction

  function automatic int slot_last_lane(input int slot);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (slot_use(slot, lane) != 0) begin
        return lane;
      end
    end
    return 0;
  endfunction

  function automatic bit lane_switches(input int lane);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_use(slot, lane) == 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int lane_slot_bits(input int lane);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (lane_slot(cycle, lane) > 1) begin
        return 2;
      end
    end
    return 1;
  endfunction

  function automatic logic [31:0] lane_slot_table(input int lane);
    logic [31:0] map;
    map = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (lane_slot(cycle, lane) > 0) begin
        map[2*cycle +: 2] = 2'(lane_slot(cycle, lane));
      end
    end
    return map;
  endfunction

  function automatic logic [15:0] lane_idle_table(input int lane);
    logic [15:0] map;
    map = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      map[cycle] = lane_slot(cycle, lane) < 0;
    end
    return map;
  endfunction

  function automatic logic [15:0] channel_active_table(input int channel);
    logic [15:0] map;
    map = '0;
    for (int cycle = first_product(channel) / LANES; cycle <= last_product(channel) / LANES; cycle++) begin
      map[cycle] = 1'b1;
    end
    return map;
  endfunction

  function automatic logic [31:0] channel_slot_table(input int channel);
    logic [31:0] map;
    map = '0;
    for (int cycle = first_product(channel) / LANES; cycle <= last_product(channel) / LANES; cycle++) begin
      map[2*cycle +: 2] = 2'(channel - channel_of(cycle * LANES));
    end
    return map;
  endfunction

  function automatic int index_width();
    int width;
    width = 1;
    while ((1 << width) < CYCLES) begin
      width++;
    end
    return width;
  endfunction

  localparam int SLOTS = slot_count();
  localparam int INDEX_WIDTH = index_width();
  localparam int INDEXES = 1 << INDEX_WIDTH;

  // weight fetch, one row per cycle
  logic [INDEX_WIDTH-1:0] fetch_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_read <= 1'b0;
      fetch_index <= '0;
    end else if (start) begin
      weight_read <= 1'b1;
      fetch_index <= '0;
    end else if (weight_read) begin
      if (32'(fetch_index) == CYCLES - 1) begin
        weight_read <= 1'b0;
      end else begin
        fetch_index <= fetch_index + 1'b1;
      end
    end
  end

  assign weight_row = 6'(fetch_index);

  // schedule pipeline: 3 operand fetch, 4 multiply, 8 accumulate
  logic [STAGES:1] stage_active;
  logic [INDEX_WIDTH-1:0] stage_index [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[STAGES-1:1], weight_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_index[stage] <= '0;
      end
    end else begin
      stage_index[1] <= fetch_index;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  // table indexes of the operand, multiply and accumulate stages
  logic [3:0] operand_cycle;
  logic [3:0] product_cycle;
  logic [3:0] accumulate_cycle;

  assign operand_cycle = 4'(stage_index[3]);
  assign product_cycle = 4'(stage_index[4]);
  assign accumulate_cycle = 4'(stage_index[STAGES]);

  // window taps
  logic [7:0] entries [ENTRIES];

  for (genvar entry = 0; entry < 9; entry++) begin : layer1_entries
    assign entries[entry] = window1[8*entry +: 8];
  end

  for (genvar entry = 0; entry < 36; entry++) begin : layer2_entries
    assign entries[9+entry] = window2[8*entry +: 8];
    assign entries[45+entry] = window3[8*entry +: 8];
  end

  assign entries[ZERO_ENTRY] = '0;

  // lanes
  logic signed [PRODUCT_WIDTH-1:0] product [LANES];
  logic [1:0]                      product_slot [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam logic [15:0] IDLE = lane_idle_table(lane);
    localparam logic [31:0] SLOT = lane_slot_table(lane);

    logic [7:0]        candidates [INDEXES];
    logic [7:0]        activation;
    logic signed [7:0] weight;

    for (genvar cycle = 0; cycle < INDEXES; cycle++) begin : schedule
      localparam int ENTRY = cycle < CYCLES ? entry_of(cycle * LANES + lane) : ZERO_ENTRY;
      assign candidates[cycle] = entries[ENTRY];
    end

    // Idle lanes get a zero weight as well, so that unwritten weight rows cannot
    // carry unknowns into the sums in simulation.
    always_ff @(posedge clk) begin
      activation <= candidates[stage_index[3]];
      weight <= IDLE[operand_cycle] ? 8'sd0 : weight_data[8*lane +: 8];
    end

    always_ff @(posedge clk) begin
      product[lane] <= weight * signed'({1'b0, activation});
    end

    if (lane_switches(lane)) begin : switching
      localparam int BITS = lane_slot_bits(lane);

      logic [BITS-1:0] slot;

      always_ff @(posedge clk) begin
        slot <= SLOT[2*product_cycle +: BITS];
      end

      assign product_slot[lane] = 2'(slot);
    end else begin : fixed
      assign product_slot[lane] = '0;
    end
  end

  // segment slot sums
  logic signed [SUM_WIDTH-1:0] slot_sum [4];

  for (genvar slot = 0; slot < 4; slot++) begin : slots
    if (slot < SLOTS) begin : used
      localparam int FIRST = slot_first_lane(slot);
      localparam int COUNT = slot_last_lane(slot) - FIRST + 1;

      logic [COUNT*PRODUCT_WIDTH-1:0] operands;

      for (genvar index = 0; index < COUNT; index++) begin : inputs
        localparam int USE = slot_use(slot, FIRST + index);

        if (USE == 1) begin : always_in
          assign operands[index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = product[FIRST+index];
        end else if (USE == 2) begin : sometimes_in
          assign operands[index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = product_slot[FIRST+index] == 2'(slot) ? product[FIRST+index] : '0;
        end else begin : never_in
          assign operands[index*PRODUCT_WIDTH +: PRODUCT_WIDTH] = '0;
        end
      end

      adder_tree #(
        .INPUTS    (COUNT),
        .WIDTH     (PRODUCT_WIDTH),
        .SUM_WIDTH (SUM_WIDTH)
      ) u_tree (
        .clk      (clk),
        .operands (operands),
        .sum      (slot_sum[slot])
      );
    end else begin : unused
      assign slot_sum[slot] = '0;
    end
  end

  // channel accumulators
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    localparam logic [15:0] ACTIVE = channel_active_table(channel);
    localparam logic [31:0] SLOT = channel_slot_table(channel);
    localparam logic [15:0] FIRST = 16'b1 << (first_product(channel) / LANES);

    logic signed [ACCUMULATOR_WIDTH-1:0] base;
    logic signed [ACCUMULATOR_WIDTH-1:0] addend;

    assign base = FIRST[accumulate_cycle] ? ACCUMULATOR_WIDTH'(signed'(bias[16*channel +: 16])) : accumulator[channel];
    assign addend = ACCUMULATOR_WIDTH'(slot_sum[SLOT[2*accumulate_cycle +: 2]]);

    always_ff @(posedge clk) begin
      if (stage_active[STAGES] && ACTIVE[accumulate_cycle]) begin
        accumulator[channel] <= base + addend;
      end
    end
  end

  // hidden layers, read straight from the accumulators by the windows
  for (genvar channel = 0; channel < 4; channel++) begin : hidden
    requantize #(
      .WIDTH         (ACCUMULATOR_WIDTH),
      .SHIFT_WIDTH   (4),
      .SIGNED_RESULT (1'b0)
    ) u_layer1 (
      .value     (accumulator[channel]),
      .shift     (shift_layer1),
      .result    (hidden1[8*channel +: 8]),
      .saturated (hidden1_saturated[channel])
    );

    requantize #(
      .WIDTH         (ACCUMULATOR_WIDTH),
      .SHIFT_WIDTH   (4),
      .SIGNED_RESULT (1'b0)
    ) u_layer2 (
      .value     (accumulator[4+channel]),
      .shift     (shift_layer2),
      .result    (hidden2[8*channel +: 8]),
      .saturated (hidden2_saturated[channel])
    );
  end

  // noise estimate
  logic [7:0] noise_next;
  logic       noise_next_saturated;
  logic       noise_capture;

  requantize #(
    .WIDTH         (ACCUMULATOR_WIDTH),
    .SHIFT_WIDTH   (4),
    .SIGNED_RESULT (1'b1)
  ) u_layer3 (
    .value     (accumulator[8]),
    .shift     (shift_layer3),
    .result    (noise_next),
    .saturated (noise_next_saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_capture <= 1'b0;
    end else begin
      noise_capture <= stage_active[STAGES] && 32'(stage_index[STAGES]) == CYCLES - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_capture) begin
      noise <= noise_next;
      noise_saturated <= noise_next_saturated;
    end
  end

endmodule
