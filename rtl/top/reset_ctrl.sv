// Reset controller

module reset_ctrl
  import shun_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 1024,
  parameter int PORT_RESET_CYCLES = 4,
  parameter int LOOKUP_RESET_CYCLES = 32,
  parameter int RX_SILENT_LIMIT = 64
) (
  input  logic                  core_clk,
  input  logic [PORT_COUNT-1:0] rx_clk,
  input  logic                  lookup_clk,
  input  logic                  sram_clk,

  input  logic                  host_reset_n,
  input  logic                  pll_lock,
  input  logic [PORT_COUNT-1:0] phy_link,

  input  logic [PORT_COUNT-1:0] reset_port,
  input  logic                  reset_lookup,
  input  logic                  reset_sram,
  input  logic                  lookup_stopped = 1'b0,
  input  logic                  sram_stopped = 1'b0,
  input  logic                  decision_timeout = 1'b0,

  output logic                  core_rst,
  output logic [PORT_COUNT-1:0] rx_rst,
  output logic [PORT_COUNT-1:0] port_rst,
  output logic                  lookup_rst,
  output logic                  sram_rst,
  output logic [BANK_COUNT-1:0] sram_bank_rst,
  output logic [PORT_COUNT-1:0] link_up,
  output logic                  request_hold,
  output logic [PORT_COUNT-1:0] port_hold
);

  // Hold everything after configuration
  // The counter has only its configuration value, so no reset of any kind
  // restarts it.
  localparam int POWER_W = $clog2(POWER_UP_CYCLES + 1);

  logic [POWER_W-1:0] power_count = '0;
  logic power_up = 1'b1;

  always_ff @(posedge core_clk) begin
    if (power_count != POWER_W'(POWER_UP_CYCLES))
      power_count <= power_count + 1'b1;
    power_up <= power_count != POWER_W'(POWER_UP_CYCLES);
  end

  // Synchronize the host reset pin
  logic host_reset;
  logic core_cause;

  reset_sync host_reset_sync (.clk(core_clk), .rst_async(!host_reset_n), .rst(host_reset));

  assign core_cause = power_up || host_reset;

  // Watch each PHY link pin
  sync_bits #(.WIDTH(PORT_COUNT)) link_sync (.clk(core_clk), .rst(core_rst), .d(phy_link), .q(link_up));

  // Watch each receive clock
  // The beat is bit 1 of a counter with no reset, so it changes every second
  // rx_clk edge and a silent beat always means a stopped clock.
  localparam int RX_SILENT_W = $clog2(RX_SILENT_LIMIT + 1);

  logic [PORT_COUNT-1:0] rx_beat_core;
  logic [PORT_COUNT-1:0] rx_stopped;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : rx_watch
    logic [1:0] beat_count = '0;
    logic beat_seen;
    logic [RX_SILENT_W-1:0] silent;

    always_ff @(posedge rx_clk[p]) beat_count <= beat_count + 1'b1;

    sync_bits beat_sync (.clk(core_clk), .rst(core_rst), .d(beat_count[1]), .q(rx_beat_core[p]));

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        beat_seen <= 1'b0;
        silent <= '0;
      end else begin
        beat_seen <= rx_beat_core[p];
        if (beat_seen != rx_beat_core[p])
          silent <= '0;
        else if (!rx_stopped[p])
          silent <= silent + 1'b1;
      end
    end

    assign rx_stopped[p] = silent == RX_SILENT_W'(RX_SILENT_LIMIT);
  end

  // See the PLL lock in core_clk
  // A lost lock is caught asynchronously and stretched to two edges, so that a
  // drop shorter than a core_clk cycle still passes the synchronizer. It then
  // resets both PLL domains through the sequences below, like any other cause.
  logic lock_lost;
  logic pll_lock_core;

  reset_sync #(.STAGES(2)) lock_catch (.clk(core_clk), .rst_async(!pll_lock), .rst(lock_lost));
  sync_bits #(.RESET_VALUE(1'b1)) lock_sync (.clk(core_clk), .rst(core_rst), .d(!lock_lost), .q(pll_lock_core));

  // Sequence every requested reset as hold, wait, reset
  // A sequence raises its hold at once, enters its reset after its wait, and
  // stays in reset while a cause is present, for at least its minimum length.
  // A port waits four cycles because its hold reaches the lookup side through
  // a synchronizer, while the core-side writers into the lookup side need one.
  // A lookup reset outlasts the SRAM controllers' return of every read that
  // they had already taken, so no stale word reaches the lookup side after it.
  localparam int TARGETS = PORT_COUNT + 2;
  localparam int LOOKUP = PORT_COUNT;
  localparam int SRAM = PORT_COUNT + 1;
  localparam int PORT_WAIT_CYCLES = 4;
  localparam int LOOKUP_WAIT_CYCLES = 1;
  localparam int LONGEST = LOOKUP_RESET_CYCLES > PORT_RESET_CYCLES ? LOOKUP_RESET_CYCLES : PORT_RESET_CYCLES;
  localparam int COUNT_W = $clog2(LONGEST + 1);

  logic [TARGETS-1:0] cause;
  logic [TARGETS-1:0] hold_next;
  logic [TARGETS-1:0] reset_next;

  // Register the causes, which arrive from across the die
  // A lost lock also raises request_hold directly below, a cycle ahead of its
  // sequence. Every cause starts present, so that each sequence leaves the
  // reset that the core reset gives it only once and steps no epoch twice.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cause <= '1;
    end else begin
      cause[PORT_COUNT-1:0] <= reset_port | ~link_up | rx_stopped;
      cause[LOOKUP] <= reset_lookup || lookup_stopped || decision_timeout || !pll_lock_core;
      cause[SRAM] <= reset_sram || sram_stopped || !pll_lock_core;
    end
  end

  typedef enum logic [1:0] {IDLE, HOLD, RESET} phase_t;

  for (genvar t = 0; t < TARGETS; t++) begin : target
    localparam int WAIT = t < PORT_COUNT ? PORT_WAIT_CYCLES : LOOKUP_WAIT_CYCLES;
    localparam int MINIMUM = t < PORT_COUNT ? PORT_RESET_CYCLES : LOOKUP_RESET_CYCLES;

    phase_t phase;
    phase_t phase_next;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;

    always_comb begin
      phase_next = phase;
      count_next = count == COUNT_W'(MINIMUM) ? count : count + 1'b1;
      case (phase)
        IDLE:
          if (cause[t]) begin
            phase_next = HOLD;
            count_next = '0;
          end
        HOLD:
          if (count == COUNT_W'(WAIT - 1)) begin
            phase_next = RESET;
            count_next = '0;
          end
        default:
          if (!cause[t] && count >= COUNT_W'(MINIMUM - 1))
            phase_next = IDLE;
      endcase
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        phase <= RESET;
        count <= COUNT_W'(MINIMUM);
      end else begin
        phase <= phase_next;
        count <= count_next;
      end
    end

    assign hold_next[t] = phase_next != IDLE;
    assign reset_next[t] = phase_next == RESET;
  end

  // Raise the holds
  // request_hold stops the core-side writers into the lookup side, and
  // port_hold[p] stops the lookup side's decisions for port p once it has
  // passed a synchronizer in lookup_clk.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      request_hold <= 1'b1;
      port_hold <= '1;
    end else begin
      request_hold <= core_cause || hold_next[LOOKUP] || hold_next[SRAM] || !pll_lock_core;
      port_hold <= {PORT_COUNT{core_cause}} | hold_next[PORT_COUNT-1:0];
    end
  end

  // Register the reset requests
  // A core reset is held for one cycle first, like the others, and then
  // asserts every reset at the same edge.
  logic core_hold;
  logic core_request;
  logic lookup_request;
  logic sram_request;
  logic [PORT_COUNT-1:0] port_request;

  always_ff @(posedge core_clk) begin
    core_hold <= core_cause;
    core_request <= core_hold;
    lookup_request <= core_hold || reset_next[LOOKUP] || reset_next[SRAM];
    sram_request <= core_hold || reset_next[SRAM];
    port_request <= {PORT_COUNT{core_hold}} | reset_next[PORT_COUNT-1:0];
  end

  // Synchronize each reset into its domain
  // An SRAM reset also holds the lookup side, because its outstanding reads
  // never return.
  reset_sync core_reset_sync (.clk(core_clk), .rst_async(core_request), .rst(core_rst));

  for (genvar p = 0; p < PORT_COUNT; p++) begin : port
    reset_sync rx_reset_sync (.clk(rx_clk[p]), .rst_async(port_request[p]), .rst(rx_rst[p]));
    reset_sync stream_reset_sync (.clk(core_clk), .rst_async(port_request[p]), .rst(port_rst[p]));
  end

  reset_sync lookup_reset_sync (
    .clk(lookup_clk), .rst_async(lookup_request || sram_rst), .rst(lookup_rst));

  // End the SRAM reset synchronizer in one flop per user
  // One flop per bank, and one more for sram_rst, the lookup reset and the
  // fault monitor, are each set by the second stage and cleared at the edge
  // after it falls, so all of them assert together and release at the same
  // edge, three edges after the request as before. A bank's flop has no input
  // but that stage and no load outside its bank, so the placer can move it
  // toward the bank. keep stops synthesis from merging them.
  logic sram_stage;
  (* keep *) logic [BANK_COUNT:0] sram_copy;

  reset_sync #(.STAGES(2)) sram_reset_sync (.clk(sram_clk), .rst_async(sram_request), .rst(sram_stage));

  (* keep *) always_ff @(posedge sram_clk or posedge sram_stage) begin
    if (sram_stage)
      sram_copy <= '1;
    else
      sram_copy <= '0;
  end

  assign sram_bank_rst = sram_copy[BANK_COUNT-1:0];
  assign sram_rst = sram_copy[BANK_COUNT];

endmodule
