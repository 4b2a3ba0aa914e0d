// Recursive filter: the new state moves from the previous state toward the denoised value by the
// blend weight of the motion index
module temporal (
  input  logic               clk,
  input  logic [4:0]         index,
  input  logic [255:0]       blend_table,
  input  logic signed [12:0] difference,
  input  logic [11:0]        state,
  output logic [11:0]        state_new
);

  // blend weight
  logic [7:0]         weight;
  logic signed [12:0] difference_delayed;
  logic [11:0]        state_delayed;

  always_ff @(posedge clk) begin
    weight <= blend_table[8*index +: 8];
    difference_delayed <= difference;
    state_delayed <= state;
  end

  // weighted difference
  logic signed [21:0] product;
  logic [11:0]        state_aligned;

  always_ff @(posedge clk) begin
    product <= signed'({1'b0, weight}) * difference_delayed;
    state_aligned <= state_delayed;
  end

  // The sum always lies between the state and the denoised value, so it needs no clamp.
  logic signed [13:0] sum;

  assign sum = signed'({2'b00, state_aligned}) + 14'(product >>> 8);

  always_ff @(posedge clk) begin
    state_new <= sum[11:0];
  end

endmodule
