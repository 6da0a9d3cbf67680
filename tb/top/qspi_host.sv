// QSPI host model
`timescale 1ps / 1ps

module qspi_host #(
  parameter int HALF_PERIOD_PS = 40_000
) (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam int DUMMY_CYCLES = 4;

  logic drive = 1'b0;
  logic [3:0] value = 4'h0;
  semaphore bus = new(1);

  // Hold the last nibble of the next write until this is cleared
  logic hold_last = 1'b0;
  logic holding = 1'b0;
  int frames = 0;

  assign io = drive ? value : 4'bzzzz;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
  end

  // Drive a nibble after the falling edge and raise SCLK for the device to sample it
  task automatic clock_nibble(input logic [3:0] nibble, input logic driven);
    drive = driven;
    value = nibble;
    #(HALF_PERIOD_PS);
    sclk = 1'b1;
    #(HALF_PERIOD_PS);
    sclk = 1'b0;
  endtask

  task automatic frame_start(input logic [7:0] command, input logic [15:0] address);
    cs_n = 1'b0;
    #(HALF_PERIOD_PS);
    clock_nibble(command[7:4], 1'b1);
    clock_nibble(command[3:0], 1'b1);
    for (int i = 3; i >= 0; i--)
      clock_nibble(address[4 * i +: 4], 1'b1);
  endtask

  task automatic frame_end;
    drive = 1'b0;
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    #(2 * HALF_PERIOD_PS);
    frames++;
  endtask

  // Write consecutive words from an address
  task automatic write_words(input logic [15:0] address, input logic [31:0] words[$]);
    bus.get(1);
    frame_start(COMMAND_WRITE, address);
    foreach (words[w])
      for (int i = 7; i >= 0; i--) begin
        if (hold_last && w == words.size() - 1 && i == 0) begin
          holding = 1'b1;
          wait (!hold_last);
          holding = 1'b0;
        end
        clock_nibble(words[w][4 * i +: 4], 1'b1);
      end
    frame_end();
    bus.put(1);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] words[$];
    words.push_back(data);
    write_words(address, words);
  endtask

  // Read consecutive words, sampling IO before each rising edge
  task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    logic [31:0] word;
    bus.get(1);
    words = {};
    frame_start(COMMAND_READ, address);
    drive = 1'b0;
    for (int i = 0; i < DUMMY_CYCLES; i++)
      clock_nibble(4'h0, 1'b0);
    for (int w = 0; w < count; w++) begin
      for (int i = 0; i < 8; i++) begin
        #(HALF_PERIOD_PS);
        word = {word[27:0], io};
        sclk = 1'b1;
        #(HALF_PERIOD_PS);
        sclk = 1'b0;
      end
      words.push_back(word);
    end
    frame_end();
    bus.put(1);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] words[$];
    read_words(address, 1, words);
    data = words[0];
  endtask

  // Start a frame and keep CS# low, to be ended by release_select
  task automatic hold_select;
    bus.get(1);
    cs_n = 1'b0;
  endtask

  // Clock a whole write frame while CS# is held low from before
  task automatic clock_write_selected(input logic [15:0] address, input logic [31:0] data);
    clock_nibble(COMMAND_WRITE[7:4], 1'b1);
    clock_nibble(COMMAND_WRITE[3:0], 1'b1);
    for (int i = 3; i >= 0; i--)
      clock_nibble(address[4 * i +: 4], 1'b1);
    for (int i = 7; i >= 0; i--)
      clock_nibble(data[4 * i +: 4], 1'b1);
  endtask

  task automatic release_select;
    drive = 1'b0;
    cs_n = 1'b1;
    #(2 * HALF_PERIOD_PS);
    bus.put(1);
  endtask

endmodule
