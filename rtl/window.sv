// Three columns of a 3x3 window; each load shifts the columns left and takes the new column,
// with every row outside the frame replaced by zero
module window #(
  parameter int CHANNELS = 1,
  parameter int WIDTH = 8
) (
  input  logic                          clk,
  input  logic                          load,
  input  logic [3*CHANNELS*WIDTH-1:0]   column,
  input  logic [2:0]                    row_valid,
  input  logic                          column_valid,
  output logic [9*CHANNELS*WIDTH-1:0]   taps
);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    for (genvar dy = 0; dy < 3; dy++) begin : rows
      logic [WIDTH-1:0] oldest;
      logic [WIDTH-1:0] middle;
      logic [WIDTH-1:0] newest;

      always_ff @(posedge clk) begin
        if (load) begin
          oldest <= middle;
          middle <= newest;
          newest <= row_valid[dy] && column_valid ? column[(dy*CHANNELS+channel)*WIDTH +: WIDTH] : '0;
        end
      end

      assign taps[(channel*9+3*dy)*WIDTH +: WIDTH] = oldest;
      assign taps[(channel*9+3*dy+1)*WIDTH +: WIDTH] = middle;
      assign taps[(channel*9+3*dy+2)*WIDTH +: WIDTH] = newest;
    end
  end

endmodule
