// Crossing FIFO testbench
`timescale 1ns / 1ps

module async_fifo_tb;

  parameter int DEPTH_LOG2 = 2;
  parameter int SEED = 1;
  parameter int PHASES = 200;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WIDTH = 32;

  // A synchronizer that captures late adds one edge to every crossing
`ifdef LATE_CAPTURE
  localparam int LATE_EDGES = 1;
`else
  localparam int LATE_EDGES = 0;
`endif

  // Clocks with periods set by each test
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  realtime wr_half = 4.0;
  realtime rd_half = 5.55;
  realtime wr_jitter = 0.0;
  realtime rd_jitter = 0.0;
  integer random_state = SEED;

  function automatic int unsigned random_below(input int unsigned limit);
    return $unsigned($random(random_state)) % limit;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_below(10000)) / 10000.0;
  endfunction

  always begin
    #(wr_half + random_real(0.0, wr_jitter));
    wr_clk = !wr_clk;
  end

  always begin
    #(rd_half + random_real(0.0, rd_jitter));
    rd_clk = !rd_clk;
  end

  // Device under test
  logic wr_rst_in = 1'b1;
  logic rd_rst_in = 1'b1;
  logic wr_hold = 1'b0;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic [DEPTH_LOG2:0] wr_level;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic wr_in_reset;
  logic rd_in_reset;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk,
    .wr_rst_in,
    .wr_hold,
    .wr_valid,
    .wr_ready,
    .wr_data,
    .wr_level,
    .rd_clk,
    .rd_rst_in,
    .rd_valid,
    .rd_ready,
    .rd_data,
    .wr_in_reset,
    .rd_in_reset
  );

  // Results
  int failures = 0;
  int test_failures = 0;
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string message);
    failures++;
    test_failures++;
    if (test_failures <= 5)
      $display("  FAIL [%0t] %s", $realtime, message);
  endfunction

  // Writer and reader, driven at their own edges
  // write_rate and read_rate are percentages, and a write_budget of -1 sets
  // no limit. The writer offers the number of words accepted so far, so
  // every word is distinct.
  int write_rate = 0;
  int write_budget = -1;
  int read_rate = 0;
  int hold_rate = 0;
  logic [WIDTH-1:0] write_count = '0;
  int accepted = 0;
  int delivered = 0;
  realtime last_accepted_at = 0.0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      write_count <= write_count + 1'b1;
      accepted <= accepted + 1;
      last_accepted_at = $realtime;
      if (write_budget > 0)
        write_budget--;
      record_write(write_count);
    end
    wr_valid <= write_budget != 0 && int'(random_below(100)) < write_rate;
    wr_data <= wr_valid && wr_ready ? write_count + 1'b1 : write_count;
    wr_hold <= int'(random_below(100)) < hold_rate;
  end

  always @(posedge rd_clk) begin
    check_presented();
    if (rd_valid && rd_ready) begin
      delivered <= delivered + 1;
      record_read(rd_data);
    end
    rd_ready <= int'(random_below(100)) < read_rate;
  end

  // Model of the words in flight
  // A word may be lost only if a reset input was asserted after it was
  // accepted. A read must return a word in flight, and every older word must
  // be one of those.
  typedef struct {
    logic [WIDTH-1:0] value;
    bit reset_after;
    realtime accepted_at;
  } word_t;

  word_t in_flight [$];

  function automatic void record_write(input logic [WIDTH-1:0] value);
    word_t word;
    word.value = value;
    word.reset_after = wr_rst_in || rd_rst_in;
    word.accepted_at = $realtime;
    in_flight.push_back(word);
  endfunction

  function automatic void record_read(input logic [WIDTH-1:0] value);
    int found;
    found = -1;
    for (int i = 0; i < in_flight.size(); i++)
      if (in_flight[i].value == value) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("read %0d, which is not in flight (repeated or never written)", value));
      return;
    end
    for (int i = 0; i < found; i++)
      if (!in_flight[i].reset_after)
        fail($sformatf("word %0d lost without a reset, %0d read after it", in_flight[i].value, value));
    for (int i = 0; i <= found; i++)
      void'(in_flight.pop_front());
  endfunction

  always @(posedge wr_rst_in or posedge rd_rst_in)
    foreach (in_flight[i])
      in_flight[i].reset_after = 1'b1;

  // Present only words in flight
  // Once the read side is seen in reset, a word accepted before a reset input
  // rose can no longer arrive, so it leaves the model.
  int presented_stale = 0;
  int loads_in_far_reset = 0;

  // Count the loads of the output register after a write-side reset began
  always @(posedge rd_clk)
    if (dut.rd_load && dut.wr_rst)
      loads_in_far_reset++;

  function automatic void check_presented();
    bit found;
    if (rd_in_reset)
      for (int i = in_flight.size() - 1; i >= 0; i--)
        if (in_flight[i].reset_after)
          in_flight.delete(i);
    if (!rd_valid)
      return;
    found = 1'b0;
    foreach (in_flight[i])
      if (in_flight[i].value == rd_data)
        found = 1'b1;
    if (!found) begin
      presented_stale++;
      fail($sformatf("presented %0d, which is not in flight (taken before, from before a reset or never written)",
                     rd_data));
    end
  endfunction

  // Check the flags at every edge
  // A hold sampled at one write edge keeps wr_ready low from that edge on, and
  // a read-side reset input stops writes within two write edges, or three
  // when a synchronizer captures late.
  logic hold_sampled = 1'b0;
  int rd_reset_wr_edges = 0;
  int wr_reset_rd_edges = 0;

  always @(posedge wr_clk) begin
    if (hold_sampled && wr_ready)
      fail("wr_ready high after a hold was sampled");
    if (wr_ready && wr_in_reset)
      fail("wr_ready high in reset");
    if (wr_rst_in && !wr_in_reset)
      fail("wr_in_reset low while the write reset is asserted");
    if (rd_reset_wr_edges >= 2 + LATE_EDGES && (wr_ready || !wr_in_reset))
      fail("write side still open after a read-side reset reached it");
    hold_sampled <= wr_hold;
    rd_reset_wr_edges <= rd_rst_in ? rd_reset_wr_edges + 1 : 0;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_in_reset)
      fail("rd_valid high in reset");
    if (rd_rst_in && !rd_in_reset)
      fail("rd_in_reset low while the read reset is asserted");
    if (wr_reset_rd_edges >= 2 + LATE_EDGES && (rd_valid || !rd_in_reset))
      fail("read side still open after a write-side reset reached it");
    wr_reset_rd_edges <= wr_rst_in ? wr_reset_rd_edges + 1 : 0;
  end

  // Steps of the tests
  task automatic set_clocks(input realtime wr_period, input realtime rd_period, input realtime jitter);
    wr_half = wr_period / 2.0;
    rd_half = rd_period / 2.0;
    wr_jitter = jitter;
    rd_jitter = jitter;
  endtask

  function automatic realtime slower_period();
    return 2.0 * (wr_half > rd_half ? wr_half + wr_jitter : rd_half + rd_jitter);
  endfunction

  // Hold a reset input for the given number of cycles of the slower clock
  // The write side can take a word until a read-side reset reaches it, so the
  // input is held a cycle longer when a synchronizer may capture late, and a
  // word taken while it is high may be lost.
  task automatic pulse_reset(input bit write_side, input bit read_side, input int cycles);
    if (write_side) wr_rst_in = 1'b1;
    if (read_side) rd_rst_in = 1'b1;
    #((cycles + LATE_EDGES) * slower_period() + 0.3);
    if (write_side) wr_rst_in = 1'b0;
    if (read_side) rd_rst_in = 1'b0;
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while ((wr_in_reset || rd_in_reset) && waited < 1000) begin
      #(slower_period());
      waited++;
    end
    if (wr_in_reset || rd_in_reset)
      fail("FIFO still in reset 1000 cycles after the reset inputs fell");
  endtask

  // Stop writing, read everything, and require that every word is out
  task automatic drain();
    write_rate = 0;
    hold_rate = 0;
    read_rate = 100;
    #((DEPTH + 30) * slower_period());
    foreach (in_flight[i])
      if (!in_flight[i].reset_after)
        fail($sformatf("word %0d never arrived", in_flight[i].value));
    in_flight.delete();
  endtask

  task automatic test_begin(input string name);
    test_failures = 0;
    $display("test %s", name);
  endtask

  task automatic test_end(input string name);
    if (test_failures == 0) begin
      passed++;
      $display("  pass %s", name);
    end else begin
      failed++;
      $display("  FAIL %s with %0d errors", name, test_failures);
    end
  endtask

  // Tests
  task automatic test_capacity();
    int start_count;
    test_begin("capacity");
    set_clocks(8.0, 11.1, 0.0);
    pulse_reset(1'b1, 1'b1, 4);
    wait_open();
    read_rate = 0;
    write_rate = 100;
    start_count = accepted;
    #(60 * slower_period());
    $display("  capacity: %0d words taken with the reader stopped, %0d entries and the output register",
             accepted - start_count, DEPTH);
    if (accepted - start_count != DEPTH + 1)
      fail($sformatf("took %0d words, expected %0d", accepted - start_count, DEPTH + 1));
    drain();
    test_end("capacity");
  endtask

  task automatic test_latency();
    int worst;
    test_begin("latency");
    worst = 0;
    read_rate = 100;
    write_rate = 100;
    for (int i = 0; i < 60; i++) begin
      int start_count;
      int cycles;
      if (i % 20 == 0)
        set_clocks(i < 20 ? 11.1 : 8.0, i < 20 ? 8.0 : 11.1, i < 40 ? 0.0 : 2.0);
      #(10 * slower_period() + random_real(0.0, 10.0));
      start_count = accepted;
      write_budget = 1;
      while (accepted == start_count) @(posedge wr_clk) #0.01;
      cycles = 0;
      while (!rd_valid && cycles < 20) begin
        @(posedge rd_clk) #0.01;
        cycles++;
      end
      if (cycles > worst) worst = cycles;
    end
    write_budget = -1;
    $display("  latency: a word is presented at most %0d read edges after the write edge that took it", worst);
    if (worst > 3 + LATE_EDGES)
      fail($sformatf("a word took %0d read edges, at most %0d expected", worst, 3 + LATE_EDGES));
    drain();
    test_end("latency");
  endtask

  // The pointer loop takes six cycles of equal clocks, so a FIFO of fewer
  // than eight entries moves DEPTH words in six cycles
  task automatic test_throughput();
    int accepted_start;
    int delivered_start;
    int expected;
    test_begin("throughput");
    expected = DEPTH >= 8 ? 998 : DEPTH * 1000 / 6 - 2;
    set_clocks(6.67, 6.67, 0.0);
    read_rate = 100;
    write_rate = 100;
    #(20 * slower_period());
    accepted_start = accepted;
    delivered_start = delivered;
    #(1000 * 6.67);
    $display("  throughput: %0d words written and %0d read in 1000 cycles of equal clocks",
             accepted - accepted_start, delivered - delivered_start);
    if (accepted - accepted_start < expected || delivered - delivered_start < expected)
      fail($sformatf("fewer than %0d words in 1000 cycles", expected));
    drain();
    test_end("throughput");
  endtask

  task automatic test_hold();
    int start_count;
    test_begin("hold");
    set_clocks(8.0, 11.1, 0.0);
    read_rate = 100;
    write_rate = 100;
    #(20 * slower_period());
    hold_rate = 100;
    @(posedge wr_clk);
    @(posedge wr_clk) #0.01;
    start_count = accepted;
    #(30 * slower_period());
    if (accepted != start_count)
      fail($sformatf("%0d words taken during the hold", accepted - start_count));
    hold_rate = 0;
    #(30 * slower_period());
    if (accepted == start_count)
      fail("no word taken after the hold fell");
    drain();
    test_end("hold");
  endtask

  task automatic test_reset_alone(input bit write_side);
    string name;
    name = write_side ? "write_reset_mid_traffic" : "read_reset_mid_traffic";
    test_begin(name);
    set_clocks(8.0, 11.1, 1.0);
    for (int i = 0; i < 20; i++) begin
      read_rate = 70;
      write_rate = 80;
      #(random_real(2.0, 40.0) * slower_period());
      pulse_reset(write_side, !write_side, 2 + int'(random_below(6)));
      wait_open();
    end
    drain();
    test_end(name);
  endtask

`ifdef LATE_CAPTURE
  // Reset the write side while the read side's view of its alive bit and its
  // reset both resolve a read edge late, so that a pointer bit can arrive a
  // cycle before them. The reader stays ready throughout.
  task automatic test_stale_word();
    int resets;
    int stale_start;
    int loads_start;
    int delivered_start;
    test_begin("stale_word_after_write_reset");
    resets = 0;
    stale_start = presented_stale;
    loads_start = loads_in_far_reset;
    delivered_start = delivered;
    for (int i = 0; i < 60; i++) begin
      case (i % 3)
        0: set_clocks(8.0, 11.1, 0.0);
        1: set_clocks(11.1, 8.0, 0.0);
        default: set_clocks(random_real(6.0, 12.0), random_real(6.0, 12.0), 0.5);
      endcase
      read_rate = 100;
      write_rate = 100;
      write_budget = 1 + int'(random_below(2 * DEPTH + 2));
      #(random_real(6.0 + DEPTH, 12.0 + 2 * DEPTH) * slower_period());
      write_budget = -1;
      write_rate = i % 2 == 0 ? 0 : 60;
      sync_late::instance_names = '{"wr_alive_sync", "wr_reset_seen"};
      #(random_real(0.0, 2.0) * slower_period());
      pulse_reset(1'b1, 1'b0, 2 + int'(random_below(4)));
      resets++;
      wait_open();
      sync_late::instance_names.delete();
    end
    drain();
    $display("  stale_word_after_write_reset: %0d write-side resets with the alive bit and the reset a read edge late, %0d words read, %0d loads after a reset began, %0d stale words presented",
             resets, delivered - delivered_start, loads_in_far_reset - loads_start, presented_stale - stale_start);
    test_end("stale_word_after_write_reset");
  endtask
`endif

  task automatic test_random();
    int resets;
    int start_count;
    test_begin("random_ratios");
    resets = 0;
    start_count = delivered;
    for (int phase = 0; phase < PHASES; phase++) begin
      set_clocks(random_real(4.0, 16.0), random_real(4.0, 16.0), random_real(0.0, 1.5));
      write_rate = int'(random_below(101));
      read_rate = int'(random_below(101));
      hold_rate = int'(random_below(4)) == 0 ? int'(random_below(30)) : 0;
      #(random_real(20.0, 200.0) * slower_period());
      case (random_below(6))
        0: begin pulse_reset(1'b1, 1'b0, 2 + int'(random_below(8))); resets++; end
        1: begin pulse_reset(1'b0, 1'b1, 2 + int'(random_below(8))); resets++; end
        2: begin pulse_reset(1'b1, 1'b1, 2 + int'(random_below(8))); resets++; end
        default: ;
      endcase
      if (phase % 20 == 19)
        drain();
    end
    drain();
    $display("  random_ratios: %0d phases, clock ratios up to 4:1 both ways, %0d resets, %0d words read%s",
             PHASES, resets, delivered - start_count, LATE_EDGES != 0 ? ", 30% of changed bits captured late" : "");
    test_end("random_ratios");
  endtask

  initial begin
    $display("async-fifo: depth %0d, seed %0d%s", DEPTH, SEED, LATE_EDGES != 0 ? ", synchronizers that capture late" : "");
    void'($urandom(random_state));
    pulse_reset(1'b1, 1'b1, 4);
    wait_open();

    test_capacity();
    test_latency();
    test_throughput();
    test_hold();
    test_reset_alone(1'b1);
    test_reset_alone(1'b0);
`ifdef LATE_CAPTURE
    test_stale_word();
    sync_late::percent = 30;
`endif
    test_random();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "async_fifo testbench failed");
    $finish;
  end

endmodule
