// SPI master, mode 0, 40 clocks per transfer

realtime spi_half = 40.0;
realtime spi_launch = 5.0;
realtime spi_gap = 100.0;
realtime spi_cs_rise = 0.0;
realtime spi_last_rise = 0.0;
realtime spi_rise16 = 0.0;
realtime spi_rise24 = 0.0;

// With cut_ns >= 0, spi_cs_n rises cut_ns after the last clock's rise, while spi_sclk is still high.
task automatic spi_transfer(input bit write, input logic [14:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, input int clocks = 40, input realtime cut_ns = -1.0);
  logic [39:0] bits;
  logic [15:0] shifted = '0;

  // turnaround bits and unused write data carry noise on purpose
  bits = {write, address, 8'($urandom), write ? data : 16'($urandom)};

  if ($realtime < spi_cs_rise + spi_gap) #(spi_cs_rise + spi_gap - $realtime);
  if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));

  spi_cs_n = 1'b0;
  #(spi_launch);
  spi_mosi = bits[39];
  #(spi_half - spi_launch);

  for (int i = 0; i < clocks; i++) begin
    spi_sclk = 1'b1;
    if (i < 40) begin
      if (!write && i >= 24) shifted[39 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at clock %0d of a %s of 0x%03h", spi_miso, i + 1,
                       write ? "write" : "read", address));
    end
    if (i == 15) spi_rise16 = $realtime;
    if (i == 23) spi_rise24 = $realtime;
    if (i == 39) spi_last_rise = $realtime;
    if (i == clocks - 1 && cut_ns >= 0.0) begin
      #(cut_ns);
      spi_cs_n = 1'b1;
      spi_cs_rise = $realtime;
      #(spi_half - cut_ns);
      spi_sclk = 1'b0;
      read_data = shifted;
      return;
    end
    #(spi_half);
    spi_sclk = 1'b0;
    #(spi_launch);
    spi_mosi = (i + 1 < 40) ? bits[38 - i] : 1'($urandom);
    #(spi_half - spi_launch);
  end

  spi_cs_n = 1'b1;
  spi_cs_rise = $realtime;
  read_data = shifted;
endtask

task automatic spi_write(input logic [14:0] address, input logic [15:0] data);
  logic [15:0] unused;
  spi_transfer(1'b1, address, data, unused);
endtask

// With +b1 the STATUS checks of the runs of A0 to B0 leave out frame_done, which only the runs of
// B1 judge, through the raw reads
task automatic spi_read(input logic [14:0] address, output logic [15:0] data);
  spi_transfer(1'b0, address, 16'h0000, data);
  if (b1 && address == STATUS) data &= ~FRAME_DONE;
endtask

task automatic spi_read_raw(input logic [14:0] address, output logic [15:0] data);
  spi_transfer(1'b0, address, 16'h0000, data);
endtask

task automatic spi_expect(input logic [14:0] address, input logic [15:0] expected, input string what);
  logic [15:0] data;
  spi_read(address, data);
  if (data !== expected)
    fail($sformatf("%s: register 0x%03h reads 0x%04h, expected 0x%04h", what, address, data, expected));
endtask

task automatic spi_expect_raw(input logic [14:0] address, input logic [15:0] expected, input string what);
  logic [15:0] data;
  spi_read_raw(address, data);
  if (data !== expected)
    fail($sformatf("%s: register 0x%03h reads 0x%04h, expected 0x%04h", what, address, data, expected));
endtask
