// Motion measure: the difference e between the denoised value and the previous state, and the
// saturated 3x3 sum of |e| >> motion_shift around the output pixel. The diff_lines SRAM keeps, per
// column, e and the state of the line above and the motion terms of the two lines above. The sum
// and the pre-saturated centre term are kept registers, and the index register after them has no
// logic in front of it.
module motion (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         motion_shift,
  input  logic [11:0]        denoised,
  input  logic [11:0]        state,
  input  logic               difference_stage,
  input  logic               read_request,
  input  logic               write_request,
  input  logic               load,
  input  logic               sum_stage,
  input  logic [10:0]        column,
  input  logic [2:0]         row_valid,
  input  logic               column_valid,
  output logic [4:0]         index,
  output logic signed [12:0] center_difference,
  output logic [11:0]        center_state
);

  // difference and motion term
  logic signed [12:0] difference_next;
  logic [11:0]        magnitude;
  logic [11:0]        scaled;
  logic signed [12:0] difference;
  logic [4:0]         term;

  assign difference_next = signed'({1'b0, denoised}) - signed'({1'b0, state});
  assign magnitude = denoised >= state ? denoised - state : state - denoised;
  assign scaled = magnitude >> motion_shift;

  always_ff @(posedge clk) begin
    if (difference_stage) begin
      difference <= difference_next;
      term <= scaled > 31 ? 5'd31 : scaled[4:0];
    end
  end

  // difference lines: [12:0] e, [24:13] state, [29:25] term of the row, [34:30] term of the row above
  logic [63:0] line_data;

  line_buffer u_diff_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (read_request),
    .write_request (write_request && column_valid),
    .address       (10'(column - 11'd5)),
    .write_data    ({29'd0, line_data[29:25], term, state, difference}),
    .read_data     (line_data)
  );

  // window of motion terms
  logic [44:0] terms;

  window #(
    .CHANNELS (1),
    .WIDTH    (5)
  ) u_window (
    .clk          (clk),
    .load         (load),
    .column       ({term, line_data[29:25], line_data[34:30]}),
    .row_valid    (row_valid),
    .column_valid (column_valid),
    .taps         (terms)
  );

  // e and state of the centre, one column behind the line read
  logic signed [12:0] next_difference;
  logic [11:0]        next_state;

  always_ff @(posedge clk) begin
    if (load) begin
      center_difference <= next_difference;
      center_state <= next_state;
      next_difference <= signed'(line_data[12:0]);
      next_state <= line_data[24:13];
    end
  end

  // saturated sum and the centre term
  logic [8:0] total;

  always_comb begin
    total = '0;
    for (int tap = 0; tap < 9; tap++) begin
      total = total + 9'(terms[5*tap +: 5]);
    end
  end

  (* keep *) logic [4:0] sum;
  (* keep *) logic       centre_ge8;
  (* keep *) logic [2:0] centre_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      centre_ge8 <= 1'b0;
      centre_low <= '0;
    end else if (sum_stage) begin
      sum <= total > 31 ? 5'd31 : total[4:0];
      centre_ge8 <= terms[24:20] >= 5'd8;
      centre_low <= terms[22:20];
    end
  end

  // blend index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= sum;
    end
  end

endmodule
