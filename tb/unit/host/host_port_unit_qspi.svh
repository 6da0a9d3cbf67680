// Quad-SPI host driver

realtime sclk_high = 40.0;
realtime sclk_low = 40.0;
int spi_mode = 0;
realtime cs_fall_time = 0.0;
realtime cs_rise_time = -1000.0;
realtime last_fall = -1000.0;
int rises = 0;
realtime rise_at [0:4095];
realtime fall_after [0:4095];
logic frame_reading = 1'b0;
logic frame_first = 1'b0;
logic oe_allowed = 1'b0;
logic in_frame = 1'b0;
logic ignore_expected = 1'b0;

logic [31:0] wr [0:255];
logic [31:0] rd [0:255];
realtime rd_fetch [0:255];

task automatic wait_until(input realtime t);
  if (t > $realtime)
    #(t - $realtime);
endtask

// Lower CS# with SCLK at its idle level, off the core_clk edge grid
task automatic frame_start(input logic reading);
  wait_until(cs_rise_time + 40.0);
  if (sclk !== (spi_mode == 3)) begin
    sclk = (spi_mode == 3);
    #40;
  end
  wait_until($floor($realtime) + 1.3);
  cs_n = 1'b0;
  cs_fall_time = $realtime;
  rises = 0;
  frame_first = 1'b1;
  frame_reading = reading;
  in_frame = 1'b1;
endtask

// Clock one nibble; the host changes IO 1 ns after the falling edge
task automatic spi_nibble(input logic [3:0] value, input logic drive, output logic [3:0] sample);
  if (sclk) begin
    if (frame_first)
      #1;
    else
      wait_until(rise_at[rises] + sclk_high);
    sclk = 1'b0;
    fall_after[rises] = $realtime;
    last_fall = $realtime;
    if (frame_reading && rises == 10 && !ignore_expected)
      oe_allowed = 1'b1;
    #1;
    host_drive = drive;
    host_io = drive ? value : 4'hF;
    wait_until(fall_after[rises] + sclk_low);
  end else begin
    host_drive = drive;
    host_io = drive ? value : 4'hF;
  end
  wait_until(cs_fall_time + 20.0);
  sclk = 1'b1;
  rises++;
  rise_at[rises] = $realtime;
  sample = io_line;
  frame_first = 1'b0;
endtask

// Raise CS# at least 20 ns after the last rising edge
task automatic frame_end();
  if (spi_mode == 0 && rises > 0) begin
    wait_until(rise_at[rises] + sclk_high);
    sclk = 1'b0;
    fall_after[rises] = $realtime;
    last_fall = $realtime;
    #1;
  end
  wait_until(rise_at[rises] + 20.0);
  cs_n = 1'b1;
  cs_rise_time = $realtime;
  in_frame = 1'b0;
  host_drive = 1'b0;
  host_io = 4'hF;
  #(RELEASE_AFTER_CS);
  oe_allowed = 1'b0;
endtask

task automatic send_byte(input logic [7:0] value);
  logic [3:0] sample;
  spi_nibble(value[7:4], 1'b1, sample);
  spi_nibble(value[3:0], 1'b1, sample);
endtask

task automatic send_address(input logic [15:0] address);
  logic [3:0] sample;
  for (int nibble = 3; nibble >= 0; nibble--)
    spi_nibble(address[4 * nibble +: 4], 1'b1, sample);
endtask

// Read a burst into rd; nibbles below 8 * words cuts the last word short
task automatic spi_read_nibbles(input logic [15:0] address, input int words, input int nibbles);
  logic [3:0] sample;
  frame_start(1'b1);
  send_byte(8'h0B);
  send_address(address);
  for (int dummy = 0; dummy < 4; dummy++) begin
    spi_nibble(4'hF, 1'b0, sample);
    check(qspi_io_oe === 4'h0, $sformatf("IO driven by the device in dummy cycle %0d", dummy + 1));
  end
  for (int word = 0; word < words; word++)
    rd[word] = 'x;
  for (int nibble = 0; nibble < nibbles; nibble++) begin
    spi_nibble(4'hF, 1'b0, sample);
    if (qspi_io_oe !== 4'hF)
      check(1'b0, $sformatf("IO not driven at read nibble %0d from 0x%04h", nibble, address));
    rd[nibble / 8] = {rd[nibble / 8][27:0], sample};
  end
  frame_end();

  // Word 0 is fetched on the last address edge, word k on the edge that drives word k - 1
  for (int word = 0; word < words; word++)
    rd_fetch[word] = (word == 0) ? rise_at[6] : fall_after[2 + 8 * word];
endtask

task automatic spi_read(input logic [15:0] address, input int words);
  spi_read_nibbles(address, words, 8 * words);
endtask

task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
  spi_read(address, 1);
  data = rd[0];
endtask

// Write a burst from wr; each whole word goes to the model at its eighth rising edge
realtime word_done [0:255];
task automatic spi_write_nibbles(input logic [15:0] address, input int words, input int nibbles);
  logic [3:0] sample;
  frame_start(1'b0);
  send_byte(8'h02);
  send_address(address);
  for (int nibble = 0; nibble < nibbles; nibble++) begin
    spi_nibble(wr[nibble / 8][4 * (7 - nibble % 8) +: 4], 1'b1, sample);
    if (nibble % 8 == 7) begin
      word_done[nibble / 8] = rise_at[rises];
      model_write({address[15:2], 2'b00} + 16'(4 * (nibble / 8)), wr[nibble / 8], rise_at[rises]);
    end
  end
  frame_end();
endtask

task automatic spi_write(input logic [15:0] address, input int words);
  spi_write_nibbles(address, words, 8 * words);
endtask

task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
  wr[0] = data;
  spi_write(address, 1);
endtask

// A frame with any command byte, the host driving every nibble
task automatic spi_other_command(input logic [7:0] command, input logic [15:0] address, input int nibbles);
  logic [3:0] sample;
  frame_start(1'b0);
  send_byte(command);
  send_address(address);
  for (int nibble = 0; nibble < nibbles; nibble++)
    spi_nibble(wr[nibble / 8][4 * (7 - nibble % 8) +: 4], 1'b1, sample);
  frame_end();
endtask

// Alternate the SPI mode between tests
task automatic next_mode();
  spi_mode = (spi_mode == 0) ? 3 : 0;
endtask
