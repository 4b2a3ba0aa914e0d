// The output launch registers never change at a clk edge where out_clk toggles
module out_port_launch (
  input logic        clk,
  input logic        core_rst_n,
  input logic        datapath_rst_n,
  input logic        output_flush,
  input logic        result_valid,
  input logic        result_first,
  input logic [25:0] result_word
);

  logic        out_clk;
  logic [12:0] out_data;
  logic        out_valid;
  logic        out_frame;
  logic        past_valid = 1'b0;

  out_port u_out_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n),
    .output_flush   (output_flush),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .result_word    (result_word),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_frame      (out_frame)
  );

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Reset is asserted at the start and then held released, as in operation
  always_comb begin
    if (!past_valid) begin
      assume (!core_rst_n);
    end else begin
      assume (core_rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid && $past(core_rst_n) && out_clk != $past(out_clk)) begin
      assert (out_data == $past(out_data));
      assert (out_valid == $past(out_valid));
      assert (out_frame == $past(out_frame));
    end
  end

endmodule
