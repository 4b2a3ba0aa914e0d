// Input port receiver and the 8-deep asynchronous FIFO that carries its words from in_clk into clk.
// A word's first half is captured at the falling edge of in_clk and its second half, in_valid and in_frame
// at the next rising edge, and the complete word is written into the FIFO one in_clk cycle later.
// The pointers cross as Gray codes, and every word the write side drops is reported to clk as a toggle.
// After any flush the write side drops words until one carries in_frame.
module in_port (
  input  logic        in_clk,
  input  logic        in_core_rst_n,
  input  logic        receiver_rst_n,
  input  logic        write_flush_rst_n,
  input  logic [12:0] in_data,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        read_flush_rst_n,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic        fifo_frame,
  output logic [25:0] fifo_word,
  output logic        overflow_event,
  output logic        write_drop_event
);

  localparam int DEPTH = 8;

  logic [12:0]      first_half;
  logic [25:0]      port_word;
  logic             port_valid;
  logic             port_frame;
  logic [26:0]      entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_in_clk;
  logic             write_enabled;
  logic             waiting_for_frame;
  logic             fifo_full;
  logic             word_skipped;
  logic             word_fits;
  logic             word_written;
  logic             word_overflows;
  logic             word_dropped;
  logic             overflow_toggle;
  logic             drop_toggle;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_in_clk;
  logic             overflow_toggle_in_clk;
  logic             drop_toggle_in_clk;
  logic             overflow_toggle_seen;
  logic             drop_toggle_seen;

  // pin capture
  always_ff @(negedge in_clk or negedge receiver_rst_n) begin
    if (!receiver_rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= in_data;
    end
  end

  always_ff @(posedge in_clk or negedge receiver_rst_n) begin
    if (!receiver_rst_n) begin
      port_word <= '0;
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_word <= {in_data, first_half};
      port_valid <= in_valid;
      port_frame <= in_frame;
    end
  end

  // write decision
  assign fifo_full = (write_gray == {~read_gray_in_clk[3:2], read_gray_in_clk[1:0]});
  assign word_skipped = ~write_enabled | (waiting_for_frame & ~port_frame);
  assign word_fits = ~word_skipped & ~fifo_full;
  assign word_written = port_valid & word_fits;
  assign word_overflows = port_valid & ~word_skipped & fifo_full;
  assign word_dropped = port_valid & word_skipped;
  assign write_pointer_next = write_pointer + 4'd1;

  // write side
  always_ff @(posedge in_clk or negedge write_flush_rst_n) begin
    if (!write_flush_rst_n) begin
      write_enabled <= 1'b0;
      waiting_for_frame <= 1'b1;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_enabled <= 1'b1;
      if (word_written) begin
        waiting_for_frame <= 1'b0;
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge in_clk or negedge in_core_rst_n) begin
    if (!in_core_rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else begin
      if (word_written) begin
        entry[write_pointer[2:0]] <= {port_frame, port_word};
      end
    end
  end

  // drop reports
  // The skip and full terms come from flops that the write flush clears asynchronously, so a word that
  // meets the flush's first edge may or may not be counted. The toggle settles within the in_clk cycle.
  always_ff @(posedge in_clk or negedge in_core_rst_n) begin
    if (!in_core_rst_n) begin
      overflow_toggle <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ word_overflows;
      drop_toggle <= drop_toggle ^ word_dropped;
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pointer_sync
    sync_cell u_read_sync (
      .clk      (in_clk),
      .rst_n    (write_flush_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_in_clk[bit_index])
    );

    sync_cell u_write_sync (
      .clk      (clk),
      .rst_n    (read_flush_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_in_clk[bit_index])
    );
  end

  // read side
  // The entries cross without a synchronizer: an entry is read only after the Gray write pointer that
  // covers it has crossed, two clk cycles or more after it was written.
  assign fifo_valid = (read_gray != write_gray_in_clk);
  assign fifo_frame = entry[read_pointer[2:0]][26];
  assign fifo_word = entry[read_pointer[2:0]][25:0];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk or negedge read_flush_rst_n) begin
    if (!read_flush_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (fifo_pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // drop events into clk
  sync_cell u_overflow_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_toggle_in_clk)
  );

  sync_cell u_drop_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (drop_toggle),
    .data_out (drop_toggle_in_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_toggle_seen <= 1'b0;
      drop_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_in_clk;
      drop_toggle_seen <= drop_toggle_in_clk;
    end
  end

  assign overflow_event = overflow_toggle_in_clk ^ overflow_toggle_seen;
  assign write_drop_event = drop_toggle_in_clk ^ drop_toggle_seen;

endmodule
