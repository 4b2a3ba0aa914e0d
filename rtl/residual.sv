// Denoised value: the transformed pixel less the scaled noise estimate, clamped to 12 bits
module residual (
  input  logic              clk,
  input  logic              enable,
  input  logic [11:0]       image,
  input  logic signed [7:0] noise,
  input  logic [2:0]        shift,
  output logic [11:0]       denoised
);

  logic signed [16:0] level;

  assign level = signed'({5'b00000, image}) - (17'(noise) <<< shift);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (level < 0) begin
        denoised <= '0;
      end else if (level > 4095) begin
        denoised <= '1;
      end else begin
        denoised <= level[11:0];
      end
    end
  end

endmodule
