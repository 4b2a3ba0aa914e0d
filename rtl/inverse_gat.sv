// Inverse transform: gain times the squared state, plus offset and the bias of the state's top
// four bits, clamped to 14 bits
module inverse_gat (
  input  logic               clk,
  input  logic [11:0]        state,
  input  logic [15:0]        gain,
  input  logic signed [15:0] offset,
  input  logic [127:0]       bias_table,
  output logic [13:0]        display,
  output logic [11:0]        state_out
);

  // square and bias lookup
  logic [23:0]       square;
  logic signed [7:0] bias;
  logic [11:0]       state1;

  always_ff @(posedge clk) begin
    square <= state * state;
    bias <= signed'(bias_table[8*state[11:8] +: 8]);
    state1 <= state;
  end

  // gain, in two halves
  logic [27:0]       scaled_high;
  logic [27:0]       scaled_low_full;
  logic [15:0]       scaled_low;
  logic signed [7:0] bias2;
  logic [11:0]       state2;

  assign scaled_low_full = gain * square[11:0];

  always_ff @(posedge clk) begin
    scaled_high <= gain * square[23:12];
    scaled_low <= scaled_low_full[27:12];
    bias2 <= bias;
    state2 <= state1;
  end

  // Dropping the low half's 12 bits before the add gives the same floor as shifting the whole product by 20.
  logic [20:0]       scaled;
  logic signed [7:0] bias3;
  logic [11:0]       state3;

  always_ff @(posedge clk) begin
    scaled <= 21'((29'(scaled_high) + 29'(scaled_low)) >> 8);
    bias3 <= bias2;
    state3 <= state2;
  end

  // offset, bias and clamp
  logic signed [22:0] level;

  assign level = signed'({2'b00, scaled}) + 23'(offset) + 23'(bias3);

  always_ff @(posedge clk) begin
    if (level < 0) begin
      display <= '0;
    end else if (level > 16383) begin
      display <= '1;
    end else begin
      display <= level[13:0];
    end
    state_out <= state3;
  end

endmodule
