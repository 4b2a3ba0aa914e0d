// Output port: the out_clk divider, a 2-word holding FIFO and the DDR launch registers, all on clk.
// A word's first half, out_valid and out_frame are launched one core cycle before out_clk rises and its
// second half one core cycle after, so every half is centred on the out_clk edge that samples it.
// A result arriving in the cycle before a launch bypasses the FIFO.
module out_port (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        output_flush,
  input  logic        result_valid,
  input  logic        result_first,
  input  logic [25:0] result_word,
  output logic        out_clk,
  output logic [12:0] out_data,
  output logic        out_valid,
  output logic        out_frame
);

  logic        divider_low;
  logic        launch_first;
  logic        launch_second;
  logic [26:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        fifo_empty;
  logic        bypass;
  logic        take_word;
  logic        push;
  logic        pop;
  logic [26:0] head;
  logic [12:0] second_half;

  // out_clk divider
  // The divider keeps the chip reset alone so that out_clk runs through pipe_reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider_low <= 1'b0;
      out_clk <= 1'b0;
    end else begin
      divider_low <= ~divider_low;
      if (divider_low) begin
        out_clk <= ~out_clk;
      end
    end
  end

  assign launch_first = ~out_clk & ~divider_low;
  assign launch_second = out_clk & ~divider_low;

  // holding FIFO
  assign fifo_empty = (count == 2'd0);
  assign bypass = fifo_empty & result_valid;
  assign take_word = launch_first & ~output_flush & (~fifo_empty | result_valid);
  assign pop = take_word & ~fifo_empty;
  assign push = result_valid & ~(take_word & bypass);
  assign head = fifo_empty ? {result_first, result_word} : entry[read_index];

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= '0;
    end else begin
      if (output_flush) begin
        write_index <= 1'b0;
        read_index <= 1'b0;
        count <= '0;
      end else begin
        if (push) begin
          entry[write_index] <= {result_first, result_word};
          write_index <= ~write_index;
        end
        if (pop) begin
          read_index <= ~read_index;
        end
        count <= count + {1'b0, push} - {1'b0, pop};
      end
    end
  end

  // launch registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data <= '0;
      second_half <= '0;
    end else begin
      if (launch_first) begin
        if (take_word) begin
          out_valid <= 1'b1;
          out_frame <= head[26];
          out_data <= head[12:0];
          second_half <= head[25:13];
        end else begin
          out_valid <= 1'b0;
          out_frame <= 1'b0;
          out_data <= '0;
          second_half <= '0;
        end
      end else if (launch_second) begin
        out_data <= second_half;
      end
    end
  end

endmodule
