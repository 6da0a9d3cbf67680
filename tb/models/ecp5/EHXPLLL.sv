// EHXPLLL behavioural model

`timescale 1ns / 1ps

module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  // Model only: input cycles of a steady period before LOCK rises, and how long a
  // lock drop leaves the outputs steady
  parameter int LOCK_CYCLES = 16,
  parameter real UNLOCK_CLEAN_NS = 60.0
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Feedback divider of the loop, set by the output that closes it
  function automatic int feedback_output_div();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP": return CLKOP_DIV;
      "CLKOS", "INT_OS": return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default: return 1;
    endcase
  endfunction

  // Testbench hooks
  // Setting stop_clkop or stop_clkos stops that output low at the end of its
  // period with LOCK high, and clearing it restarts the output on its old
  // phase. Setting lock_dropped pulls LOCK low at once. Once a drop has lasted
  // UNLOCK_CLEAN_NS, every output runs on with uneven pulses, all shorter than
  // half a period, until the drop ends, and the outputs then take a new common
  // phase at the next CLKI edge. Only a clock gated on LOCK within that time
  // reaches its loads without a runt. The plusarg +pll_drift changes how long
  // the outputs stay steady and how they run after that (see below). The model
  // does not use CLKFB, so a stopped CLKOP leaves LOCK high although it closes
  // the feedback loop.
  logic stop_clkop = 1'b0;
  logic stop_clkos = 1'b0;
  logic lock_dropped = 1'b0;

  // Time each drop
  // An output may look at the drop in the same step as it starts, before its
  // start time is taken, so a drop counts only once it has been timed.
  realtime drop_start = 0.0;
  logic drop_timed = 1'b0;
  int unsigned relock_requests = 0;
  int unsigned relocks_done = 0;

  // With +pll_drift every output instead stays on its grid for two of its own
  // periods after LOCK falls, and then runs on random half periods of 1.5 to
  // 6 ns, one in six of them a runt of 0.15 to 0.65 ns, until LOCK returns.
  // drift_pulses and drift_runts count the pulses of each output so.
  bit drift = 1'b0;
  bit drifted = 1'b0;
  realtime clkop_steady = 0.0;
  realtime clkos_steady = 0.0;
  int unsigned drift_pulses [4];
  int unsigned drift_runts [4];

  initial begin
    drift = $test$plusargs("pll_drift");
    for (int index = 0; index < 4; index++) begin
      drift_pulses[index] = 0;
      drift_runts[index] = 0;
    end
  end

  always @(lock_dropped) begin
    if (lock_dropped) begin
      drop_start = $realtime;
      drop_timed = 1'b1;
      drifted = 1'b0;
      clkop_steady = steady_time(CLKOP_DIV);
      clkos_steady = steady_time(CLKOS_DIV);
    end else begin
      if (drop_timed && (drift ? drifted : $realtime - drop_start >= UNLOCK_CLEAN_NS))
        relock_requests = relock_requests + 1;
      drop_timed = 1'b0;
    end
  end

  // Measure the input period on every rising edge
  realtime input_period = 0.0;
  realtime last_edge = -1.0;
  realtime epoch_start = 0.0;
  int steady_cycles = 0;
  logic locked = 1'b0;
  int unsigned lock_epoch = 0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady_cycles = 0;
      last_edge = -1.0;
      locked = 1'b0;
    end else begin
      if (last_edge >= 0.0) begin
        realtime period;
        period = $realtime - last_edge;
        if (input_period > 0.0 && period > 0.99 * input_period && period < 1.01 * input_period)
          steady_cycles = steady_cycles + 1;
        else
          steady_cycles = 0;
        input_period = period;
      end
      last_edge = $realtime;
      if ((!locked && steady_cycles >= LOCK_CYCLES) || (locked && relocks_done != relock_requests)) begin
        locked = 1'b1;
        lock_epoch = lock_epoch + 1;
        epoch_start = $realtime;
        relocks_done = relock_requests;
      end
    end
  end

  // Drop lock when the input stops for two periods
  always begin
    if (locked && input_period > 0.0) begin
      #(input_period / 2.0);
      if ($realtime - last_edge > 2.0 * input_period) begin
        locked = 1'b0;
        steady_cycles = 0;
      end
    end else begin
      @(posedge CLKI or posedge locked);
    end
  end

  assign LOCK = locked && !lock_dropped;
  assign INTLOCK = locked && !lock_dropped;
  assign REFCLK = CLKI;

  // VCO period from the measured input, the dividers and the feedback path
  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * feedback_output_div());
  endfunction

  // Delay of an output after lock, from its coarse and fine phase, within one output period
  function automatic realtime output_offset(input int div, input int cphase, input int fphase);
    real steps;
    steps = (cphase - (div - 1)) + fphase / 8.0;
    while (steps < 0.0) steps = steps + div;
    while (steps >= div) steps = steps - div;
    return vco_period() * steps;
  endfunction

  // Run one output while locked, restarting its phase at each new lock
  // Edges are placed at absolute times from the start of the lock, so outputs
  // of the same divider keep their phase however long the run, and a stopped
  // output comes back on its old grid. Each half period is rounded to the
  // picosecond, as a delay in this timescale would be, so outputs of different
  // dividers slide slowly against each other and meet at every phase within
  // about 200 us. The plusarg +pll_phase_locked keeps them locked instead, as in
  // the device, where lookup_clk and sram_clk edges meet every 33.3 ns.
  bit phase_locked = 1'b0;

  initial phase_locked = $test$plusargs("pll_phase_locked");

  function automatic realtime output_period(input int div);
    if (phase_locked)
      return vco_period() * div;
    return 2.0 * $rtoi(vco_period() * div * 500.0 + 0.5) / 1000.0;
  endfunction

  // Time for which an output stays on its grid after LOCK falls
  function automatic realtime steady_time(input int div);
    if (drift)
      return 2.0 * output_period(div);
    return UNLOCK_CLEAN_NS;
  endfunction

  function automatic bit unsteady(input int div);
    return lock_dropped && drop_timed && $realtime - drop_start >= steady_time(div);
  endfunction

  // One random half period of a drifting output, in ns
  function automatic realtime drift_half(input logic [31:0] value);
    if (value % 6 == 0)
      return 0.15 + (value / 6 % 500) / 1000.0;
    return 1.5 + (value / 6 % 4500) / 1000.0;
  endfunction

  function automatic logic [31:0] drift_step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  `define EHXPLLL_OUTPUT(clock, index, enable, div, cphase, fphase, stop) \
    initial begin : run_``clock \
      int unsigned epoch; \
      realtime rise_at; \
      realtime period; \
      realtime high; \
      realtime low; \
      logic [15:0] wander; \
      logic [31:0] scatter; \
      clock = 1'b0; \
      wander = 16'hACE1; \
      scatter = 32'h9E37_79B9 + index; \
      forever begin \
        wait (locked); \
        epoch = lock_epoch; \
        if (enable == "ENABLED") begin \
          rise_at = epoch_start + output_offset(div, cphase, fphase); \
          while (locked && epoch == lock_epoch) begin \
            period = output_period(div); \
            while (rise_at < $realtime) rise_at = rise_at + period; \
            #(rise_at - $realtime); \
            if (locked && epoch == lock_epoch) begin \
              if (stop) begin \
                wait (!stop || !locked || epoch != lock_epoch); \
              end else if (unsteady(div)) begin \
                if (drift) begin \
                  scatter = drift_step(scatter); \
                  high = drift_half(scatter); \
                  scatter = drift_step(scatter); \
                  low = drift_half(scatter); \
                  drifted = 1'b1; \
                  drift_pulses[index]++; \
                  if (high < 1.0 || low < 1.0) drift_runts[index]++; \
                end else begin \
                  wander = {wander[14:0], wander[15] ^ wander[13] ^ wander[12] ^ wander[10]}; \
                  high = period / 2.0 * (0.2 + 0.05 * wander[3:0]); \
                  low = period / 2.0 * (0.2 + 0.05 * wander[7:4]); \
                end \
                clock = 1'b1; \
                #(high); \
                clock = 1'b0; \
                #(low); \
                rise_at = $realtime; \
              end else begin \
                clock = 1'b1; \
                #(rise_at + period / 2.0 - $realtime); \
                clock = 1'b0; \
                rise_at = rise_at + period; \
              end \
            end \
          end \
        end else begin \
          wait (!locked || epoch != lock_epoch); \
        end \
        if (epoch == lock_epoch) wait (!locked || epoch != lock_epoch); \
      end \
    end

  logic never_stopped = 1'b0;

  `EHXPLLL_OUTPUT(CLKOP, 0, CLKOP_ENABLE, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, stop_clkop)
  `EHXPLLL_OUTPUT(CLKOS, 1, CLKOS_ENABLE, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, stop_clkos)
  `EHXPLLL_OUTPUT(CLKOS2, 2, CLKOS2_ENABLE, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, never_stopped)
  `EHXPLLL_OUTPUT(CLKOS3, 3, CLKOS3_ENABLE, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, never_stopped)
  `undef EHXPLLL_OUTPUT

  assign CLKINTFB = CLKOP;

endmodule
