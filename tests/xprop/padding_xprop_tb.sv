// Four-state run of an A2 netlist through frames and padding lines with padding_stretch set
`timescale 1ns / 10ps

module padding_xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 16;
  localparam int LINE_GAP = 32;
  localparam int LINE_PERIOD = 2 * WIDTH + LINE_GAP - 1;
  localparam int TAIL_LINES = 12;

  // run, padding_stretch and exact_period: the grade's setting for the two-cycle cadence
  localparam logic [15:0] CONTROL_VALUE = 16'h0019;
  localparam logic [15:0] PIPE_RESET = 16'h0002;

  `include "chip_pins.svh"

  // clk of the 110 MHz grade and in_clk at 25 MHz
  always #4.545ns clk = ~clk;
  initial begin
    #3ns;
    forever #20ns in_clk = ~in_clk;
  end

  // SPI write, mode 0: write bit, 15 address bits, 8 turnaround bits, 16 data bits
  task automatic spi_write(input logic [14:0] address, input logic [15:0] data);
    logic [39:0] bits;
    bits = {1'b1, address, 8'h00, data};
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = bits[i];
      #40ns spi_sclk = 1'b1;
      #40ns spi_sclk = 1'b0;
    end
    #40ns spi_cs_n = 1'b1;
    #100ns;
  endtask

  // One in_clk cycle of the input port, halves launched after each edge
  task automatic in_cycle(input bit valid, input bit frame, input logic [25:0] word);
    @(posedge in_clk);
    #2ns;
    in_valid = valid;
    in_frame = valid & frame;
    in_data = word[12:0];
    @(negedge in_clk);
    #8ns;
    in_data = word[25:13];
  endtask

  // One frame at one word every two in_clk cycles
  task automatic send_frame();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int col = 0; col < WIDTH; col++) begin
        in_cycle(1'b1, row == 0 && col == 0, 26'($urandom));
        in_cycle(1'b0, 1'b0, 26'($urandom));
      end
      repeat (LINE_GAP - 1) in_cycle(1'b0, 1'b0, 26'($urandom));
    end
  endtask

  int unknown [8];
  bit checking = 1'b0;
  int words_out = 0;
  int frames_out = 0;

  // Sampled between the edges of clk, where every output has settled
  always @(negedge clk) begin
    if (checking) begin
      for (int pin = 0; pin < 8; pin++) begin
        if ($isunknown(control[pin])) begin
          unknown[pin]++;
        end
      end
    end
  end

  // One output word per out_clk cycle in which out_valid is high at the rising edge
  always @(posedge out_clk) begin
    if (checking && out_valid === 1'b1) begin
      words_out++;
    end
    if (checking && out_frame === 1'b1) begin
      frames_out++;
    end
  end

  initial begin
    int errors;
    int cut_words;

    repeat (RESET_CYCLES) @(posedge clk);
    #2ns rst_n = 1'b1;
    repeat (10) @(posedge clk);
    checking = 1'b1;

    spi_write(15'h004, 16'(WIDTH));
    spi_write(15'h005, 16'(HEIGHT));
    spi_write(15'h001, CONTROL_VALUE);

    // Frame 0, cut by pipe_reset in the middle of its second padding line
    send_frame();
    repeat (LINE_PERIOD + LINE_PERIOD / 2) in_cycle(1'b0, 1'b0, 26'($urandom));
    spi_write(15'h001, CONTROL_VALUE | PIPE_RESET);
    spi_write(15'h001, CONTROL_VALUE);
    repeat (20) in_cycle(1'b0, 1'b0, 26'($urandom));

    // Frame 1 in full, through its padding lines
    cut_words = words_out;
    words_out = 0;
    frames_out = 0;
    send_frame();
    repeat (TAIL_LINES * LINE_PERIOD) in_cycle(1'b0, 1'b0, 26'($urandom));

    errors = 0;
    for (int pin = 7; pin >= 0; pin--) begin
      $display("%s: %s", names[pin], unknown[pin] ? $sformatf("unknown in %0d cycles", unknown[pin]) : "known");
      errors += unknown[pin] != 0;
    end
    $display("frame 0: %0d words before pipe_reset, rows 0 to %0d hold %0d", cut_words, HEIGHT - 5, (HEIGHT - 4) * WIDTH);
    $display("output words after pipe_reset: %0d of %0d, frame markers: %0d", words_out, WIDTH * HEIGHT, frames_out);
    if (cut_words < (HEIGHT - 4) * WIDTH || cut_words >= WIDTH * HEIGHT) begin
      errors++;
    end
    if (words_out != WIDTH * HEIGHT || frames_out != 1) begin
      errors++;
    end
    if (errors == 0) begin
      $display("padding x-propagation: PASS, every control output known through two frames, their padding lines and a pipe_reset");
    end else begin
      $display("padding x-propagation: FAIL, %0d control outputs unknown or words missing", errors);
      $error("padding x-propagation failed");
    end
    $finish;
  end

endmodule
