// Three-stage pipelined sum of up to 64 signed operands, four per adder
module adder_tree #(
  parameter int INPUTS = 27,
  parameter int WIDTH = 16,
  parameter int SUM_WIDTH = 21
) (
  input  logic                        clk,
  input  logic [INPUTS*WIDTH-1:0]     operands,
  output logic signed [SUM_WIDTH-1:0] sum
);

  localparam int GROUPS1 = (INPUTS + 3) / 4;
  localparam int GROUPS2 = (GROUPS1 + 3) / 4;
  localparam int WIDTH1 = WIDTH + 2;
  localparam int WIDTH2 = WIDTH + 4;

  logic signed [WIDTH1-1:0] level1 [GROUPS1];
  logic signed [WIDTH2-1:0] level2 [GROUPS2];

  // first level
  for (genvar group = 0; group < GROUPS1; group++) begin : first_level
    logic signed [WIDTH1-1:0] total;

    always_comb begin
      total = '0;
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        if (index < INPUTS) begin
          total = total + WIDTH1'(signed'(operands[index*WIDTH +: WIDTH]));
        end
      end
    end

    always_ff @(posedge clk) begin
      level1[group] <= total;
    end
  end

  // second level
  for (genvar group = 0; group < GROUPS2; group++) begin : second_level
    logic signed [WIDTH2-1:0] total;

    always_comb begin
      total = '0;
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        if (index < GROUPS1) begin
          total = total + WIDTH2'(level1[index]);
        end
      end
    end

    always_ff @(posedge clk) begin
      level2[group] <= total;
    end
  end

  // last level
  logic signed [SUM_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int index = 0; index < GROUPS2; index++) begin
      total = total + SUM_WIDTH'(level2[index]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
