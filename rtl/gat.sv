// Generalized Anscombe transform: the raw pixel is scaled and offset, clamped to 24 bits, and its
// integer square root is taken two result bits per stage. The pipeline runs freely, eight stages
// from pixel to z, so its input must hold for the whole slot.
module gat (
  input  logic               clk,
  input  logic [13:0]        pixel,
  input  logic [15:0]        gain,
  input  logic signed [25:0] offset,
  output logic [11:0]        z
);

  localparam int ROOT_STAGES = 6;

  // gain times pixel, in two halves
  logic [22:0] product_high;
  logic [22:0] product_low_full;
  logic [18:0] product_low;

  assign product_low_full = gain * pixel[6:0];

  always_ff @(posedge clk) begin
    product_high <= gain * pixel[13:7];
    product_low <= product_low_full[22:4];
  end

  // shift, offset and clamp
  logic signed [27:0] level;
  logic [23:0]        radicand;

  assign level = signed'(28'({product_high, 3'b000})) + signed'(28'(product_low)) + 28'(offset);

  always_ff @(posedge clk) begin
    if (level < 0) begin
      radicand <= '0;
    end else if (level > 28'sh0ffffff) begin
      radicand <= '1;
    end else begin
      radicand <= level[23:0];
    end
  end

  // square root, two result bits per stage
  for (genvar stage = 0; stage < ROOT_STAGES; stage++) begin : root_stages
    localparam int ROOT_WIDTH = 2 * stage + 2;
    localparam int REST_WIDTH = 20 - 4 * stage;

    logic [15:0]           root_in;
    logic [15:0]           remainder_in;
    logic [23:0]           rest_in;
    logic [15:0]           root_next;
    logic [15:0]           remainder_next;
    logic [ROOT_WIDTH-1:0] root;

    if (stage == 0) begin : from_clamp
      assign root_in = '0;
      assign remainder_in = '0;
      assign rest_in = radicand;
    end else begin : from_stage
      assign root_in = 16'(root_stages[stage-1].root);
      assign remainder_in = 16'(root_stages[stage-1].carry.remainder);
      assign rest_in = 24'(root_stages[stage-1].carry.rest) << (4 * stage);
    end

    always_comb begin
      logic [15:0] shifted;
      logic [15:0] trial;
      root_next = root_in;
      remainder_next = remainder_in;
      for (int step = 0; step < 2; step++) begin
        shifted = {remainder_next[13:0], rest_in[23-2*step -: 2]};
        trial = {root_next[13:0], 2'b01};
        if (shifted >= trial) begin
          remainder_next = shifted - trial;
          root_next = {root_next[14:0], 1'b1};
        end else begin
          remainder_next = shifted;
          root_next = {root_next[14:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      root <= root_next[ROOT_WIDTH-1:0];
    end

    if (stage < ROOT_STAGES - 1) begin : carry
      logic [ROOT_WIDTH:0]   remainder;
      logic [REST_WIDTH-1:0] rest;

      always_ff @(posedge clk) begin
        remainder <= remainder_next[ROOT_WIDTH:0];
        rest <= rest_in[19 -: REST_WIDTH];
      end
    end
  end

  assign z = root_stages[ROOT_STAGES-1].root;

endmodule
