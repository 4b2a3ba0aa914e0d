// Four-state reset of the netlist from all-X: no control output may stay unknown after rst_n
`timescale 1ns / 10ps

module reset_xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  `include "chip_pins.svh"

  // clk at 100 MHz and in_clk at 25 MHz, out of phase; spi_sclk idles low outside a transfer
  always #5ns clk = ~clk;
  initial begin
    #3ns;
    forever #20ns in_clk = ~in_clk;
  end

  initial begin
    int unknown [8];
    int errors;
    bit data_unknown;

    repeat (RESET_CYCLES) @(posedge clk);
    #2ns rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sampled between the edges of clk, where every output has settled
    errors = 0;
    data_unknown = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int pin = 0; pin < 8; pin++) begin
        if ($isunknown(control[pin])) begin
          unknown[pin]++;
        end
      end
      data_unknown |= $isunknown(out_data);
    end

    for (int pin = 7; pin >= 0; pin--) begin
      $display("%s: %s", names[pin], unknown[pin] ? $sformatf("unknown in %0d of %0d cycles", unknown[pin], CHECK_CYCLES)
                                                   : "known");
      errors += unknown[pin] != 0;
    end
    $display("out_data: %s (not a control output)", data_unknown ? "unknown at times" : "known");
    if (errors == 0) begin
      $display("reset x-propagation: PASS, every control output known from %0d cycles after rst_n rises", SETTLE_CYCLES);
    end else begin
      $display("reset x-propagation: FAIL, %0d control outputs unknown after reset", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
