// Pixel slot sequencer: pops input words, tracks the frame's rows and columns and starts one slot per word.
// A real slot starts when its word leaves the FIFO, at least P cycles after the previous slot. After the
// W-th word of a line six padding slots follow at T = 4 * ceil(P/4) cycles each, and after line H-1 four
// padding lines of W + 6 padding slots follow, each started one measured input line period after the
// previous line, so that the last columns and rows keep the latency of the rest of the frame.
module sequencer #(
  parameter int LANES = 27
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        input_abort,
  input  logic [10:0] width_register,
  input  logic [10:0] height_register,
  input  logic        fifo_valid,
  input  logic        fifo_frame,
  input  logic [25:0] fifo_word,
  output logic        fifo_pop,
  output logic        slot_start,
  output logic        slot_pad,
  output logic [10:0] slot_row,
  output logic [10:0] slot_col,
  output logic [10:0] frame_width,
  output logic [10:0] frame_height,
  output logic [13:0] slot_pixel,
  output logic [11:0] slot_state,
  output logic        idle,
  output logic        read_drop_event,
  output logic        framing_event
);

  localparam int SLOT_CYCLES = (216 + LANES - 1) / LANES;
  localparam int WORD_CYCLES = 4 * ((SLOT_CYCLES + 3) / 4);
  localparam int EDGE_SLOTS = 6;
  localparam int PADDING_LINES = 4;
  localparam int TIMER_BITS = 20;

  localparam logic [4:0] SLOT_READY = 5'(SLOT_CYCLES - 1);
  localparam logic [4:0] WORD_READY = 5'(WORD_CYCLES - 1);

  logic                  frame_open;
  logic                  frame_done;
  logic                  tail_active;
  logic                  line_active;
  logic [2:0]            edge_remaining;
  logic [10:0]           row;
  logic [10:0]           col;
  logic [4:0]            since_slot;
  logic [TIMER_BITS-1:0] line_timer;
  logic [TIMER_BITS-1:0] line_period;
  logic [TIMER_BITS-1:0] period_rounded;
  logic                  slot_ready;
  logic                  word_ready;
  logic                  line_due;
  logic                  abort_open;
  logic                  abort_early;
  logic                  drop_word;
  logic                  start_frame;
  logic                  start_word;
  logic                  start_edge;
  logic                  start_line;
  logic                  continue_line;
  logic                  slot_begin;
  logic                  last_col;
  logic                  last_row;
  logic                  last_edge;
  logic                  last_padding_col;
  logic                  last_padding_row;

  // timing
  assign slot_ready = (since_slot >= SLOT_READY);
  assign word_ready = (since_slot >= WORD_READY);
  assign line_due = (line_timer >= line_period);
  assign period_rounded = (line_timer + TIMER_BITS'(3)) & ~TIMER_BITS'(3);

  // position
  assign last_col = (col == frame_width - 11'd1);
  assign last_row = (row == frame_height - 11'd1);
  assign last_edge = (edge_remaining == 3'd1);
  assign last_padding_col = (col == frame_width + 11'(EDGE_SLOTS - 1));
  assign last_padding_row = (row == frame_height + 11'(PADDING_LINES - 1));

  // decisions
  // An in_frame word that finds a frame open or its padding running first aborts it, and starts the
  // new frame on a later cycle once the old frame's state is cleared.
  assign abort_open = frame_open & (~run | input_abort);
  assign abort_early = ~abort_open & fifo_valid & fifo_frame & run & (frame_open | tail_active);
  assign drop_word = ~abort_open & ~abort_early & fifo_valid & (~run | (~fifo_frame & ~frame_open));
  assign start_frame = ~abort_open & ~abort_early & fifo_valid & run & fifo_frame & slot_ready;
  assign start_word = ~abort_open & fifo_valid & run & ~fifo_frame & frame_open & (edge_remaining == 3'd0) & slot_ready;
  assign start_edge = ~abort_open & ~abort_early & (edge_remaining != 3'd0) & word_ready;
  assign start_line = ~abort_early & tail_active & ~line_active & (edge_remaining == 3'd0) & line_due & slot_ready;
  assign continue_line = ~abort_early & line_active & word_ready;

  assign slot_begin = start_frame | start_word | start_edge | start_line | continue_line;
  assign fifo_pop = drop_word | start_frame | start_word;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_done <= 1'b0;
      tail_active <= 1'b0;
      line_active <= 1'b0;
      edge_remaining <= '0;
      row <= '0;
      col <= '0;
      frame_width <= 11'd1024;
      frame_height <= 11'd1024;
    end else begin
      if (abort_open) begin
        frame_open <= 1'b0;
        edge_remaining <= '0;
      end else if (abort_early) begin
        frame_open <= 1'b0;
        frame_done <= 1'b0;
        tail_active <= 1'b0;
        line_active <= 1'b0;
        edge_remaining <= '0;
      end else if (start_frame) begin
        frame_open <= 1'b1;
        frame_done <= 1'b0;
        row <= '0;
        col <= 11'd1;
        frame_width <= width_register;
        frame_height <= height_register;
      end else if (start_word) begin
        if (last_col) begin
          edge_remaining <= 3'(EDGE_SLOTS);
          if (last_row) begin
            frame_open <= 1'b0;
            tail_active <= 1'b1;
          end
        end
        col <= col + 11'd1;
      end else if (start_edge) begin
        edge_remaining <= edge_remaining - 3'd1;
        if (last_edge) begin
          row <= row + 11'd1;
          col <= '0;
        end else begin
          col <= col + 11'd1;
        end
      end else if (start_line) begin
        line_active <= 1'b1;
        col <= 11'd1;
      end else if (continue_line) begin
        if (last_padding_col) begin
          line_active <= 1'b0;
          row <= row + 11'd1;
          col <= '0;
          if (last_padding_row) begin
            tail_active <= 1'b0;
            frame_done <= 1'b1;
          end
        end else begin
          col <= col + 11'd1;
        end
      end

      if (drop_word & fifo_frame) begin
        frame_done <= 1'b0;
      end
    end
  end

  // slot and line timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_slot <= '1;
      line_timer <= '0;
      line_period <= '1;
    end else begin
      if (slot_begin) begin
        since_slot <= '0;
      end else if (since_slot != '1) begin
        since_slot <= since_slot + 5'd1;
      end

      if (start_frame | start_line | (start_word & (col == '0))) begin
        line_timer <= '0;
      end else if (line_timer != '1) begin
        line_timer <= line_timer + 1'b1;
      end

      // The period is rounded to whole in_clk periods of four core cycles, because the pointer
      // synchronizer adds up to one cycle of jitter to each pop and the padding lines repeat the error.
      if (start_word & (col == '0)) begin
        line_period <= period_rounded - 1'b1;
      end
    end
  end

  // slot outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_pad <= 1'b0;
      slot_row <= '0;
      slot_col <= '0;
      slot_pixel <= '0;
      slot_state <= '0;
    end else begin
      slot_start <= slot_begin;
      if (start_frame) begin
        slot_pad <= 1'b0;
        slot_row <= '0;
        slot_col <= '0;
        slot_pixel <= fifo_word[13:0];
        slot_state <= fifo_word[25:14];
      end else if (start_word) begin
        slot_pad <= 1'b0;
        slot_row <= row;
        slot_col <= col;
        slot_pixel <= fifo_word[13:0];
        slot_state <= fifo_word[25:14];
      end else if (start_edge | continue_line) begin
        slot_pad <= 1'b1;
        slot_row <= row;
        slot_col <= col;
        slot_pixel <= '0;
        slot_state <= '0;
      end else if (start_line) begin
        slot_pad <= 1'b1;
        slot_row <= row;
        slot_col <= '0;
        slot_pixel <= '0;
        slot_state <= '0;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      read_drop_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      idle <= ~frame_open & ~tail_active & (edge_remaining == 3'd0);
      read_drop_event <= drop_word;
      framing_event <= abort_early | (drop_word & run & (frame_done | tail_active));
    end
  end

endmodule
