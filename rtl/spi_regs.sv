// SPI slave and register file. The shifter and bit counter run on spi_sclk and hand a complete address
// (16th rising edge, reads) or data word (40th rising edge, writes) to clk with a toggle. On clk the request
// is captured, decoded and applied in registered stages, and weight bytes reach the datapath only while the
// pipeline is stopped. Read data waits in a register until the 24th falling edge loads it into the shifter.
module spi_regs #(
  parameter int LANES = 27
) (
  input  logic         spi_clk,
  input  logic         spi_rst_n,
  input  logic         spi_core_rst_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         overflow_event,
  input  logic         write_drop_event,
  input  logic         read_drop_event,
  input  logic         framing_event,
  input  logic [9:0]   requant_sat,
  input  logic         sequencer_idle,
  input  logic         datapath_busy,
  output logic         run,
  output logic         pipe_reset,
  output logic         in_reset,
  output logic [10:0]  frame_width,
  output logic [10:0]  frame_height,
  output logic [15:0]  gat_gain,
  output logic [25:0]  gat_offset,
  output logic [11:0]  in_offset,
  output logic [2:0]   shift_input,
  output logic [3:0]   shift_layer1,
  output logic [3:0]   shift_layer2,
  output logic [3:0]   shift_layer3,
  output logic [2:0]   residual_shift,
  output logic [2:0]   motion_shift,
  output logic [15:0]  inv_gain,
  output logic [15:0]  inv_offset,
  output logic [143:0] bias,
  output logic [255:0] blend_table,
  output logic [127:0] inv_bias_table,
  output logic         weight_access,
  output logic         weight_write,
  output logic [10:0]  weight_addr,
  output logic [7:0]   weight_wdata,
  input  logic [7:0]   weight_rdata
);

  localparam int SLOT_CYCLES = (216 + LANES - 1) / LANES;
  localparam logic [15:0] CONFIG_VALUE = {4'd0, 4'(SLOT_CYCLES), 2'd0, 6'(LANES)};

  localparam logic [14:0] ADDRESS_CONFIG = 15'h000;
  localparam logic [14:0] ADDRESS_CONTROL = 15'h001;
  localparam logic [14:0] ADDRESS_STATUS = 15'h002;
  localparam logic [14:0] ADDRESS_DROP_COUNT = 15'h003;
  localparam logic [14:0] ADDRESS_WIDTH = 15'h004;
  localparam logic [14:0] ADDRESS_HEIGHT = 15'h005;
  localparam logic [14:0] ADDRESS_GAT_GAIN = 15'h008;
  localparam logic [14:0] ADDRESS_GAT_OFFSET_LOW = 15'h009;
  localparam logic [14:0] ADDRESS_GAT_OFFSET_HIGH = 15'h00A;
  localparam logic [14:0] ADDRESS_IN_OFFSET = 15'h00B;
  localparam logic [14:0] ADDRESS_SHIFTS = 15'h00C;
  localparam logic [14:0] ADDRESS_FILTER = 15'h00D;
  localparam logic [14:0] ADDRESS_INV_GAIN = 15'h00E;
  localparam logic [14:0] ADDRESS_INV_OFFSET = 15'h00F;

  localparam logic [15:0] SIZE_MIN = 16'd16;
  localparam logic [15:0] SIZE_MAX = 16'd1024;

  // SPI side
  logic [5:0]   bit_count;
  logic [14:0]  shift_in;
  logic         address_edge;
  logic         data_edge;
  logic         request_write;
  logic [14:0]  request_address;
  logic [15:0]  request_data;
  logic         read_toggle;
  logic         write_toggle;
  logic [15:0]  miso_shift;

  // clk side
  logic         read_toggle_in_clk;
  logic         write_toggle_in_clk;
  logic         read_toggle_seen;
  logic         write_toggle_seen;
  logic         read_request;
  logic         write_request;
  logic         access_read;
  logic         access_write;
  logic [14:0]  access_address;
  logic [15:0]  access_data;
  logic         in_misc;
  logic         in_bias;
  logic         in_blend;
  logic         in_inv_bias;
  logic         in_weight;
  logic         weight_permitted;
  logic [15:0]  clamped_size;
  logic         control_write;
  logic         width_write;
  logic         height_write;
  logic         gat_gain_write;
  logic         gat_offset_low_write;
  logic         gat_offset_high_write;
  logic         in_offset_write;
  logic         shifts_write;
  logic         filter_write;
  logic         inv_gain_write;
  logic         inv_offset_write;
  logic [8:0]   bias_write;
  logic [31:0]  blend_write;
  logic [15:0]  inv_bias_write;
  logic         status_read;
  logic         drop_count_read;
  logic [15:0]  misc_value;
  logic [15:0]  read_misc;
  logic [15:0]  read_bias;
  logic [15:0]  bias_value [16];
  logic [15:0]  group_value;
  logic [7:0]   read_blend;
  logic [7:0]   read_inv_bias;
  logic [3:0]   read_group;
  logic         read_select;
  logic [2:0]   weight_read_delay;
  logic         weight_read;
  logic         weight_refused_event;
  logic [15:0]  read_data;
  logic [15:0]  gat_offset_low;
  logic [9:0]   gat_offset_high;
  logic         status_overflow;
  logic         status_framing;
  logic         status_refused;
  logic         status_dropped;
  logic [15:0]  drop_count;
  logic [1:0]   drop_increment;
  logic [15:0]  drop_base;
  logic [16:0]  drop_sum;
  logic         drop_any;

  // SPI shifter and bit counter
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else begin
      if (bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
    end
  end

  assign address_edge = (bit_count == 6'd15);
  assign data_edge = (bit_count == 6'd39);

  // SPI requests
  always_ff @(posedge spi_clk or negedge spi_core_rst_n) begin
    if (!spi_core_rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (address_edge) begin
        request_write <= shift_in[14];
        request_address <= {shift_in[13:0], spi_mosi};
        read_toggle <= read_toggle ^ ~shift_in[14];
      end
      if (data_edge & request_write) begin
        request_data <= {shift_in[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // read data out
  // read_data crosses without a synchronizer: it is loaded on clk at least 50 core cycles before the
  // 24th falling edge and holds until the next request.
  always_ff @(negedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      miso_shift <= '0;
    end else begin
      if (bit_count == 6'd24) begin
        miso_shift <= request_write ? 16'd0 : read_data;
      end else if (bit_count > 6'd24) begin
        miso_shift <= {miso_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_shift[15];

  // request crossing
  sync_cell u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_toggle),
    .data_out (read_toggle_in_clk)
  );

  sync_cell u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_toggle),
    .data_out (write_toggle_in_clk)
  );

  assign read_request = read_toggle_in_clk ^ read_toggle_seen;
  assign write_request = write_toggle_in_clk ^ write_toggle_seen;

  // request capture
  // The request registers changed together with the toggle and are stable once it has crossed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen <= 1'b0;
      write_toggle_seen <= 1'b0;
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      read_toggle_seen <= read_toggle_in_clk;
      write_toggle_seen <= write_toggle_in_clk;
      access_read <= read_request;
      access_write <= write_request;
      if (read_request | write_request) begin
        access_address <= request_address;
      end
      if (write_request) begin
        access_data <= request_data;
      end
    end
  end

  // address decode
  assign in_misc = (access_address[14:4] == 11'h000);
  assign in_bias = (access_address[14:4] == 11'h001) & (access_address[3:0] <= 4'd8);
  assign in_blend = (access_address[14:5] == 10'h001);
  assign in_inv_bias = (access_address[14:4] == 11'h004);
  assign in_weight = (access_address[14:11] == 4'b0001);
  assign weight_permitted = ~run & ~pipe_reset & sequencer_idle & ~datapath_busy;

  always_comb begin
    if (access_data < SIZE_MIN) begin
      clamped_size = SIZE_MIN;
    end else if (access_data > SIZE_MAX) begin
      clamped_size = SIZE_MAX;
    end else begin
      clamped_size = access_data;
    end
  end

  // write strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      width_write <= 1'b0;
      height_write <= 1'b0;
      gat_gain_write <= 1'b0;
      gat_offset_low_write <= 1'b0;
      gat_offset_high_write <= 1'b0;
      in_offset_write <= 1'b0;
      shifts_write <= 1'b0;
      filter_write <= 1'b0;
      inv_gain_write <= 1'b0;
      inv_offset_write <= 1'b0;
      bias_write <= '0;
      blend_write <= '0;
      inv_bias_write <= '0;
    end else begin
      control_write <= access_write & (access_address == ADDRESS_CONTROL);
      width_write <= access_write & (access_address == ADDRESS_WIDTH);
      height_write <= access_write & (access_address == ADDRESS_HEIGHT);
      gat_gain_write <= access_write & (access_address == ADDRESS_GAT_GAIN);
      gat_offset_low_write <= access_write & (access_address == ADDRESS_GAT_OFFSET_LOW);
      gat_offset_high_write <= access_write & (access_address == ADDRESS_GAT_OFFSET_HIGH);
      in_offset_write <= access_write & (access_address == ADDRESS_IN_OFFSET);
      shifts_write <= access_write & (access_address == ADDRESS_SHIFTS);
      filter_write <= access_write & (access_address == ADDRESS_FILTER);
      inv_gain_write <= access_write & (access_address == ADDRESS_INV_GAIN);
      inv_offset_write <= access_write & (access_address == ADDRESS_INV_OFFSET);
      for (int index = 0; index < 9; index++) begin
        bias_write[index] <= access_write & in_bias & (access_address[3:0] == 4'(index));
      end
      for (int index = 0; index < 32; index++) begin
        blend_write[index] <= access_write & in_blend & (access_address[4:0] == 5'(index));
      end
      for (int index = 0; index < 16; index++) begin
        inv_bias_write[index] <= access_write & in_inv_bias & (access_address[3:0] == 4'(index));
      end
    end
  end

  // control and parameter registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pipe_reset <= 1'b0;
      in_reset <= 1'b0;
      frame_width <= 11'd1024;
      frame_height <= 11'd1024;
      gat_gain <= 16'h4000;
      gat_offset_low <= '0;
      gat_offset_high <= '0;
      in_offset <= '0;
      shift_input <= '0;
      shift_layer1 <= '0;
      shift_layer2 <= '0;
      shift_layer3 <= '0;
      residual_shift <= '0;
      motion_shift <= '0;
      inv_gain <= 16'h0400;
      inv_offset <= '0;
    end else begin
      if (control_write) begin
        run <= access_data[0];
        pipe_reset <= access_data[1];
        in_reset <= access_data[2];
      end
      if (width_write) begin
        frame_width <= clamped_size[10:0];
      end
      if (height_write) begin
        frame_height <= clamped_size[10:0];
      end
      if (gat_gain_write) begin
        gat_gain <= access_data;
      end
      if (gat_offset_low_write) begin
        gat_offset_low <= access_data;
      end
      if (gat_offset_high_write) begin
        gat_offset_high <= access_data[9:0];
      end
      if (in_offset_write) begin
        in_offset <= access_data[11:0];
      end
      if (shifts_write) begin
        shift_input <= access_data[2:0];
        shift_layer1 <= access_data[7:4];
        shift_layer2 <= access_data[11:8];
        shift_layer3 <= access_data[15:12];
      end
      if (filter_write) begin
        residual_shift <= access_data[2:0];
        motion_shift <= access_data[6:4];
      end
      if (inv_gain_write) begin
        inv_gain <= access_data;
      end
      if (inv_offset_write) begin
        inv_offset <= access_data;
      end
    end
  end

  assign gat_offset = {gat_offset_high, gat_offset_low};

  // tables
  // Each entry has its own clock gate because the tables are written only between frames.
  for (genvar entry = 0; entry < 9; entry++) begin : gen_bias
    logic        gated_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bias_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data;
      end
    end

    assign bias[16*entry +: 16] = value;
    assign bias_value[entry] = value;
  end

  for (genvar entry = 9; entry < 16; entry++) begin : gen_bias_unused
    assign bias_value[entry] = 16'd0;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : gen_blend
    logic       gated_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (blend_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data[7:0];
      end
    end

    assign blend_table[8*entry +: 8] = value;
  end

  for (genvar entry = 0; entry < 16; entry++) begin : gen_inv_bias
    logic       gated_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (inv_bias_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_data[7:0];
      end
    end

    assign inv_bias_table[8*entry +: 8] = value;
  end

  // status flags and drop counter
  // A read clears only what it returned: an event in the sampling cycle sets the flag again and a
  // drop in that cycle stays in the counter.
  assign status_read = access_read & (access_address == ADDRESS_STATUS);
  assign drop_count_read = access_read & (access_address == ADDRESS_DROP_COUNT);
  assign drop_increment = {1'b0, overflow_event} + {1'b0, write_drop_event} + {1'b0, read_drop_event};
  assign drop_any = overflow_event | write_drop_event | read_drop_event;
  assign drop_base = drop_count_read ? 16'd0 : drop_count;
  assign drop_sum = {1'b0, drop_base} + {15'd0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_framing <= 1'b0;
      status_refused <= 1'b0;
      status_dropped <= 1'b0;
      drop_count <= '0;
    end else begin
      status_overflow <= overflow_event | (status_overflow & ~status_read);
      status_framing <= framing_event | (status_framing & ~status_read);
      status_refused <= weight_refused_event | (status_refused & ~status_read);
      status_dropped <= drop_any | (status_dropped & ~status_read);
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // read sampling
  always_comb begin
    case (access_address[3:0])
      ADDRESS_CONFIG[3:0]: misc_value = CONFIG_VALUE;
      ADDRESS_CONTROL[3:0]: misc_value = {13'd0, in_reset, pipe_reset, run};
      ADDRESS_STATUS[3:0]: misc_value = {11'd0, status_dropped, 1'b0, status_refused, status_framing, status_overflow};
      ADDRESS_DROP_COUNT[3:0]: misc_value = drop_count;
      ADDRESS_WIDTH[3:0]: misc_value = {5'd0, frame_width};
      ADDRESS_HEIGHT[3:0]: misc_value = {5'd0, frame_height};
      ADDRESS_GAT_GAIN[3:0]: misc_value = gat_gain;
      ADDRESS_GAT_OFFSET_LOW[3:0]: misc_value = gat_offset_low;
      ADDRESS_GAT_OFFSET_HIGH[3:0]: misc_value = {6'd0, gat_offset_high};
      ADDRESS_IN_OFFSET[3:0]: misc_value = {4'd0, in_offset};
      ADDRESS_SHIFTS[3:0]: misc_value = {shift_layer3, shift_layer2, shift_layer1, 1'b0, shift_input};
      ADDRESS_FILTER[3:0]: misc_value = {9'd0, motion_shift, 1'b0, residual_shift};
      ADDRESS_INV_GAIN[3:0]: misc_value = inv_gain;
      ADDRESS_INV_OFFSET[3:0]: misc_value = inv_offset;
      default: misc_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_misc <= '0;
      read_bias <= '0;
      read_blend <= '0;
      read_inv_bias <= '0;
      read_group <= '0;
      read_select <= 1'b0;
    end else begin
      read_select <= access_read & ~in_weight;
      if (access_read) begin
        read_misc <= misc_value;
        read_bias <= bias_value[access_address[3:0]];
        read_blend <= blend_table[8*access_address[4:0] +: 8];
        read_inv_bias <= inv_bias_table[8*access_address[3:0] +: 8];
        read_group <= {in_inv_bias, in_blend, in_bias, in_misc};
      end
    end
  end

  always_comb begin
    case (read_group)
      4'b0001: group_value = read_misc;
      4'b0010: group_value = read_bias;
      4'b0100: group_value = {8'd0, read_blend};
      4'b1000: group_value = {8'd0, read_inv_bias};
      default: group_value = 16'd0;
    endcase
  end

  // weight port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_access <= 1'b0;
      weight_write <= 1'b0;
      weight_addr <= '0;
      weight_wdata <= '0;
      weight_refused_event <= 1'b0;
      weight_read_delay <= '0;
    end else begin
      weight_access <= (access_read | access_write) & in_weight & weight_permitted;
      weight_refused_event <= (access_read | access_write) & in_weight & ~weight_permitted;
      if ((access_read | access_write) & in_weight) begin
        weight_write <= access_write;
        weight_addr <= access_address[10:0];
        weight_wdata <= access_data[7:0];
      end
      weight_read_delay <= {weight_read_delay[1:0], weight_access & ~weight_write};
    end
  end

  assign weight_read = weight_read_delay[2];

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      if (weight_read) begin
        read_data <= {8'd0, weight_rdata};
      end else if (read_select) begin
        read_data <= group_value;
      end else if (access_read & in_weight) begin
        read_data <= '0;
      end
    end
  end

endmodule
