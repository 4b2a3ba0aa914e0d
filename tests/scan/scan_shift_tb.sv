// Scan shift through every chain of the stitched netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN = 96;
  localparam realtime PERIOD = 40ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        out_clk;
  logic [12:0] out_data;
  logic        out_valid;
  logic        out_frame;
  logic        spi_miso;

  timpani dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .in_clk    (1'b0),
    .in_data   (13'd0),
    .in_valid  (1'b0),
    .in_frame  (1'b0),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_frame (out_frame)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Sample scan_out 5 ns before the falling edge and drive scan_in 5 ns after it. The falling-edge
  // flops at the chain heads then count as one cycle each, like every other flop.
  task automatic shift(input logic [3:0] bits, output logic [3:0] seen);
    @(posedge clk);
    #(PERIOD / 2 - 5ns) seen = scan_out;
    #10ns scan_in = bits;
  endtask

  int flops;
  int lengths [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int errors = 0;

  initial begin
    logic [3:0] seen;
    logic [3:0] arrived;
    int total;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "scan_shift_tb: no +flops=N");
    end

    // Reset, then flush every chain with zeros
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (flops + 8) begin
      shift(4'b0000, seen);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $display("chain %0d: scan_out is %b after flushing %0d zeros", chain, seen[chain], flops + 8);
        errors++;
      end
    end

    // One 1 down every chain: its arrival gives the chain's length
    arrived = '0;
    shift(4'b1111, seen);
    for (int cycle = 1; cycle <= flops + 1 && arrived != '1; cycle++) begin
      shift(4'b0000, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!arrived[chain] && seen[chain] !== 1'b0) begin
          arrived[chain] = 1'b1;
          lengths[chain] = seen[chain] === 1'b1 ? cycle : -1;
        end
      end
    end

    // A known pattern in, and out again after each chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 + 16'(chain);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
    for (int cycle = 0; cycle < PATTERN + flops; cycle++) begin
      logic [3:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - lengths[chain];
        if (arrived[chain] && lengths[chain] > 0 && sent >= 0 && sent < PATTERN
            && seen[chain] !== pattern[chain][sent]) begin
          if (errors < 10) begin
            $display("chain %0d: bit %0d came out as %b, sent %b", chain, sent, seen[chain], pattern[chain][sent]);
          end
          errors++;
        end
      end
    end

    // Lengths
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!arrived[chain] || lengths[chain] <= 0) begin
        $display("chain %0d: no pattern came out of scan_out[%0d]", chain, chain);
        errors++;
      end else begin
        $display("chain %0d: length %0d", chain, lengths[chain]);
        total += lengths[chain];
      end
    end
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    if (errors == 0) begin
      $display("scan shift: PASS, %0d flops in %0d chains", total, CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
