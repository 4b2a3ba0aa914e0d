// Arithmetic right shift and saturation to an 8-bit activation or noise estimate
module requantize #(
  parameter int WIDTH = 23,
  parameter int SHIFT_WIDTH = 4,
  parameter bit SIGNED_RESULT = 1'b0
) (
  input  logic signed [WIDTH-1:0]  value,
  input  logic [SHIFT_WIDTH-1:0]   shift,
  output logic [7:0]               result,
  output logic                     saturated
);

  logic signed [WIDTH-1:0] scaled;
  logic                    above;
  logic                    below;

  assign scaled = value >>> shift;

  if (SIGNED_RESULT) begin : signed_range
    assign above = scaled > 127;
    assign below = scaled < -128;
    assign result = above ? 8'h7f : below ? 8'h80 : scaled[7:0];
    assign saturated = above | below;
  end else begin : unsigned_range
    assign above = scaled > 255;
    assign below = scaled < 0;
    assign result = above ? 8'hff : below ? 8'h00 : scaled[7:0];
    assign saturated = above;
  end

endmodule
