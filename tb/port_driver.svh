// Input port driver: one in_clk cycle per call, halves launched after each edge

realtime rise_delay = 2.0;
realtime fall_delay = 8.0;
int line_gap = 32;
int frame_gap_lines = 8;

// The controller sends group_words words in every group_cycles in_clk cycles, spread evenly within
// each line (+words, +cycles), by default one word every ceil(P/4) cycles
int group_words = 1;
int group_cycles = 2;
bit group_given = 1'b0;

int tx_sent = -1;
int tx_row = -1;
int tx_col = -1;
int tx_words = 0;
realtime tx_frame_start = 0.0;

task automatic in_cycle(input bit valid, input bit frame, input logic [25:0] word, output realtime launch);
  @(posedge in_clk);
  launch = $realtime;
  #(rise_delay);
  in_valid = valid;
  in_frame = valid & frame;
  in_data = valid ? word[12:0] : 13'($urandom);
  @(negedge in_clk);
  #(fall_delay);
  in_data = valid ? word[25:13] : 13'($urandom);
endtask

task automatic in_idle(input int cycles);
  realtime unused;
  repeat (cycles) in_cycle(1'b0, 1'b0, '0, unused);
endtask

// in_clk cycles from the first word of a line to word col
function automatic int word_offset(input int col);
  return col * group_cycles / group_words;
endfunction

// Idle cycles after word col of a line, up to the slot of the next word
function automatic int word_gap(input int col);
  return word_offset(col + 1) - word_offset(col) - 1;
endfunction

function automatic int line_period(input int width);
  return word_offset(width - 1) + 1 + line_gap;
endfunction

// Sends case frame 'index' at the controller's cadence. The word at (stop_row, stop_col) and all
// after it are left out. The record 'sent' (or -1) receives the launch times.
task automatic send_frame(input int index, input int sent, input int stop_row = -1, input int stop_col = 0);
  int width = frame_w[index];
  int height = frame_h[index];
  realtime launch;

  tx_sent = sent;
  tx_frame_start = -1.0;
  for (int row = 0; row < height; row++) begin
    for (int col = 0; col < width; col++) begin
      if (row == stop_row && col == stop_col) begin
        in_idle(1);
        tx_row = -1;
        return;
      end
      tx_row = row;
      tx_col = col;
      in_cycle(1'b1, row == 0 && col == 0, case_input[frame_base[index] + row * width + col], launch);
      tx_words++;
      if (row == 0 && col == 0) tx_frame_start = launch;
      if (sent >= 0) in_time[sent % SLOTS][row * width + col] = launch;
      in_idle(word_gap(col));
    end
    if (row < height - 1) in_idle(line_gap - word_gap(width - 1));
  end
  tx_row = -1;
endtask

// Idle from the end of a frame to the earliest first word of the next one
task automatic frame_gap(input int index);
  in_idle(frame_gap_lines * line_period(frame_w[index]) - word_gap(frame_w[index] - 1) - 1);
endtask

// Launch time of word (row, col) of the frame being sent, from its cadence
function automatic realtime word_time(input int width, input int row, input int col);
  return tx_frame_start + real'(row * line_period(width) + word_offset(col)) * in_period;
endfunction

// In test mode the input port samples at the clk edges: one clk cycle per call
task automatic clk_cycle(input bit valid, input bit frame, input logic [25:0] word);
  @(posedge clk);
  #(rise_delay);
  in_valid = valid;
  in_frame = valid & frame;
  in_data = valid ? word[12:0] : 13'($urandom);
  @(negedge clk);
  #(fall_delay);
  in_data = valid ? word[25:13] : 13'($urandom);
endtask
