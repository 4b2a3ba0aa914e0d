// Clock multiplexer on a fixed cell
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select)
  );

endmodule
