Design review
=============

This table holds every fault found in the design, one row each, with the case that shows it, the
fix now in doc/specification.rst and the test or run that must cover it. A row is closed only when
every test or run that it names exists and passes, and the row then names the run that closed it.
The lines of those runs are kept in runs/review-checks.md. Rows R1 to R8 come from the review of
the architecture, S1 to S5 from the second review of the update ordering, F1 to F11 from working
the specification itself, I1 to I5 from building and testing the units, I6 to I8 from working
the budgets and the statistics path again after those fixes, I9 to I23 from building the
lookup side, placing the whole top, measuring both against the budgets and running the top-level
tests, U1 to U5 from the review of the report upgrade's plan, and U6 and U7 from working the
specification of the upgrade.
Rows I24 and I25 cover the two paths into output pads that no tool timed in release 1.0, and
I26 the routing time of seed 2. I27 and I28 cover the count of BYPASS_RELEASED and its test,
I29 the report builder's paths in the layout of that change, I30 the same count for frames
without a key, I31 a drop lost when bypass starts, and I32 a lookup decision lost in the cycle
after its frame left.

Severity is high when the fault breaks a guarantee to the customer in ordinary operation or after
a single reset, medium when it needs a fault, a reset at a chosen moment or hostile traffic, and
low when it needs an upset in the SRAM or an outage of months. A timing row is high when a path
misses its clock and medium when the clock is met but not the margin that the flow aims for.

The tests are named as follows. The Murphi models are murphi/messages.m and murphi/pipeline.m, run
by make model, with their fault switches run by make model-faults. The C++ model has its unit
tests (make check-model-unit) and its full-size studies (make studies, record in
runs/model-studies.md). The unit testbenches are tb/unit/port_rx (check-unit-port-rx),
tb/unit/port_tx (check-unit-port-tx), tb/unit/sram_ctrl (check-unit-sram-ctrl, which contains
sram_reset_write_offsets and sram_clock_stop_write_offsets), tb/unit/host (check-unit-host) and
tb/unit/lookup (check-unit-lookup, the lookup side with both real SRAM controllers). The host port
testbench tb/host runs as check-host-tb, and the smoke tests of the SRAM controller, the lookup
side and the update engine as check-sram-smoke, check-lookup-smoke and check-update-smoke. The
reset, fault and time units of the top run as check-top-units. The reset controller and the fault
monitor run again as check-unit-top-resets (tb/unit/top_resets), with the top level's crossing
FIFOs, a stand-in SRAM controller and the QSPI slave. The enforcement gate and the operation bridge
run as check-lookup-control, the statistics events as check-port-events and the lookup-side
statistics crossing as check-lookup-stats. A name that starts with tb/top is a directed test of the
top-level testbench, run with make top-test-NAME (see Top-level testbench below). A test marked "to
be written" has no name in the test plan yet.

.. list-table:: Review table
   :header-rows: 1
   :widths: 5 33 8 30 17 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - Port 0 receives a 1,518-byte frame and then a 64-byte frame. With the lengths at the head
       of the metadata word, the long frame leaves about 12.96 us after its first bit and the short
       one waits behind it, about 12.96 us against the 2 us limit.
     - high
     - Lengths zero in the metadata word, a trailer word with lengths and status, cut-through
       once the decision is in and 64 bytes are queued, TX_ER on a bad trailer.
     - * tb/top latency_behind_long, 64-byte frames behind 2,048-byte frames at 848 ns at worst
       * check-unit-port-tx cut_through and tx_er_on_bad_trailer, the transmit side alone
     - closed by both at aecaedd
   * - R2
     - Port 1's link drops with two lookups in flight. Its decision FIFO refuses them, the drain
       barrier waits for the whole outage and no operation is acknowledged on either segment.
       Holding the decisions instead lets an old verdict release a new frame after the restart.
     - high
     - Crossing FIFOs reset as a whole, a reset port's lookups flushed and counted as decided,
       a 4-bit port epoch in every decision, TX_ER on the partner's open frame. The port's own
       transmitter ends a frame that the reset cuts with TX_ER as well (commits bf0ad78 and
       2f9f0a7).
     - * tb/top link_drop_midtraffic
       * check-unit-port-rx port_reset_mid_frame and port_reset_core_first, check-unit-port-tx
         stream_reset_mid_frame and stale_and_late_decisions, each stream alone (pass at af8ff42)
       * check-lookup-smoke, flush of port 1 during a flood (pass at af8ff42)
       * check-unit-lookup port_flush and port_reset_reads_held, with each flush timed from the
         testbench's own port hold rather than the unit's port_flush (pass at 01abd85, and both
         fail with the flush synchronizer's input tied low, Planted faults below)
       * make model-faults, REUSE_SLOT_ON_PORT_RESET and PORT_RESET_KEEPS_DRAIN caught in both
         models (af8ff42)
       * tb/top link_drop_midtraffic_strict_cut and check-unit-port-tx own_reset_cuts_frame and
         core_reset_cuts_frame, the own transmitter's cut (fail at b59536b, pass at 2f9f0a7 with
         the checks of ee0c84b, runs/tx-reset-cut.md)
       * every tb/top test, whose checker fails a silent cut in any window since af6e20f, with the
         +strict_cut variants removed (runs/strict-cut.md)
     - closed by tb/top link_drop_midtraffic and check-unit-port-tx at aecaedd, with the other
       checks at af8ff42, whose sources are unchanged. The own transmitter's cut is covered by
       the strict_cut runs at 2f9f0a7, and by every top-level test from af6e20f
   * - R3
     - Key K expires, the scanner reads its bucket and queues a delete, the host refreshes K and
       is acknowledged, and the queued delete then removes K, so K passes.
     - high
     - The scanner queues conditional deletes that read both buckets again and remove only
       copies expired at that read.
     - * murphi/messages.m (make model passes, UNCONDITIONAL_AGE_DELETE caught, af8ff42)
       * tb/top age_delete_vs_refresh
     - closed by make model at af8ff42 and tb/top age_delete_vs_refresh at aecaedd
   * - R4
     - A host-commanded lookup reset, or a LOCK drop shorter than the synchronizer, discards
       in-flight lookups without bypass, and the orphaned frames reach the decision timeout.
     - medium
     - Every lookup-side or SRAM-side reset sets the fault asynchronously, and bypass releases
       undecided frames.
     - * tb/top domain_reset_each, with a lookup reset and a one-cycle LOCK drop (passes at
         64572f4, bypass 0 ns after the lookup reset and 29 ns after the LOCK drop)
       * tb/top fail_open_pll_short, LOCK low for one core cycle in traffic, bypass 29 ns after
         the drop (passes at 64572f4)
       * check-top-units, a 2 ns lookup reset and a LOCK drop each give bypass within 4 core
         cycles (pass at af8ff42 and 40e434b), and check-unit-port-tx bypass (passes at aecaedd)
     - closed by tb/top domain_reset_each and fail_open_pll_short at 64572f4, check-top-units at
       40e434b and check-unit-port-tx at aecaedd
   * - R5
     - The SRAM controller is reset after a write address is out and before its data. The SRAM
       stores an undriven bus, an all-zero filter word would pass even parity and clear seven
       other keys' counters.
     - medium
     - Reset only at a command boundary, odd parity, bad lanes saturated on update, REBUILD
       required after any lookup-side or SRAM-side reset.
     - * sram_reset_write_offsets (passes in all four runs of check-unit-sram-ctrl at aecaedd)
       * tb/top domain_reset_each passes at 64572f4, but it skips each REBUILD by depositing
         REBUILD_NEEDED as 0, so it does not show the rebuild.
       * tb/top rebuild_full, the real power-up clear, a LOCK drop during an insert and then the
         real REBUILD with nothing deposited: both banks equal the model after the REBUILD, passes
         at 49dd277 and 958eb62 (runs/top-rebuild-full.md)
     - closed by tb/top rebuild_full at 49dd277 and 958eb62
   * - R6
     - At second 16,776,000 an insert with a TTL of 3,600 s stores expiry 2,384, which a plain
       compare takes as expired, so the acknowledged key passes.
     - medium
     - Expiry compared as a signed 24-bit difference, TTL above 2^23 - 2 s rejected with
       TTL_REJECTED.
     - * tb/top ttl_wrap and ttl_rejected
       * check-unit-lookup ttl_wrap and ttl_rejected, the lookup side alone (pass at ecd43b5)
       * make check-model-unit (passes at af8ff42)
     - closed by tb/top ttl_wrap and ttl_rejected at aecaedd and check-model-unit at af8ff42
   * - R7
     - 1.5 million live keys and 100,000 new keys a second at a 15 s TTL. With a 10 s scan about
       500,000 dead entries stay, occupancy passes the cuckoo threshold and inserts fail.
     - medium
     - The scan runs every second (a pass takes 0.75 s) and an insert reuses an expired slot at
       once, retiring its occupant.
     - make studies, churn study at full size (no insert failures allowed)
     - closed by a rerun of the studies at 934c3a1, whose record matched
       runs/model-studies.md: 7,450,000 inserts, none failed
   * - R8
     - (1 - e^(-0.1875))^4 is 0.085%, not 0.07%, and churn counts more keys.
     - low
     - Figure corrected to 0.085% at 1.5 x 2^20 keys. The study counts expired entries awaiting
       reclamation and replay over-counts. The 1% limit holds with a margin of 7.6 x or more.
     - make studies, false-positive study with random and clustered keys
     - closed by the same rerun: 0.0724% at most, 0.1000% in the worst quarter-second sample
   * - S1
     - An insert's entry write is placed and drained and the insert is acknowledged, then an SRAM
       reset empties the command FIFO before the SRAM has taken the write. The key passes.
     - high
     - Acknowledge only after a fence in each written bank has returned and the last write has
       drained. The core side holds the operation and replays it after a lookup-side reset.
     - * murphi/pipeline.m (make model passes, ACK_AT_PLACEMENT caught, af8ff42)
       * check-unit-lookup reset_before_completion, an SRAM-side reset at 106 points of inserts
         (pass at ecd43b5 and aecaedd, and with all 21 tests at d891503, runs/fifo-flags.md)
       * tb/top reset_before_completion, an SRAM reset at growing offsets into an insert
         (passes at 64572f4)
       * tb/top domain_reset_each (passes at 64572f4)
     - closed by make model at af8ff42, check-unit-lookup at d891503 and tb/top domain_reset_each
       and reset_before_completion at 64572f4
   * - S2
     - K is deleted by clearing the valid bit. Key J with the same upper tag bits is then written
       into the slot, word 0 first, and a reset drops word 1. The slot holds K's whole entry with
       good parity again, and the deleted K drops.
     - high
     - Fill word 1 first and word 0 with the valid bit last, invalidate word 0 first, and place
       the two words of an entry back to back for reads and writes.
     - * tb/top entry_word_order
       * murphi/pipeline.m (make model passes, WORD0_FIRST_ON_FILL caught, af8ff42)
     - closed by tb/top entry_word_order at aecaedd and make model at af8ff42
   * - S3
     - A filter lane has a flipped bit. An update of another counter in the word recomputes
       every lane's parity, so a count upset to zero now looks good, and a blocked key passes.
     - high
     - On update, every lane with bad parity is set to 15 in both counters with good parity and
       counted. Lookups treat a bad lane as nonzero.
     - * tb/top parity_update_saturates
       * check-unit-lookup parity_update_saturates, the lookup side alone (pass at ecd43b5)
       * make check-model-unit (passes at af8ff42)
     - closed by tb/top parity_update_saturates at aecaedd and check-model-unit at af8ff42
   * - S4
     - Byte parity for every word leaves no room in the entry, which has 71 bits of content in
       72, so the entry format cannot be built as stated.
     - medium
     - Byte parity only in filter words, one odd parity bit over the whole 72-bit entry.
     - * make check-model-unit (its entry parity test passes at af8ff42)
       * tb/top entry_word_order
     - closed by check-model-unit at af8ff42 and tb/top entry_word_order at aecaedd
   * - S5
     - A reset clears the second counter at second 5,000,000 and keeps the tables. An entry due
       to expire at 5,003,600 now lives for 58 days, and an entry with an expiry above 2^23 looks
       expired, so an acknowledged key passes.
     - high
     - The second counter has no reset but power-up, which also clears both banks. The lookup
       side's copy is invalid after a lookup reset and reloaded before any lookup or aging step.
     - * tb/top domain_reset_each, which fails if the core reset moves the second counter back
         (passes at 64572f4). The test runs at second 0, where a cleared counter or a stale
         lookup copy reads the same as a kept one, so it cannot show either fault.
       * tb/top ttl_wrap (passes at aecaedd and 64572f4)
       * check-top-units, the second kept through the host reset pin, the lookup copy invalid
         after a lookup reset and current again within 200 core cycles (pass at af8ff42 and
         40e434b)
       * tb/top domain_reset_each at second 5,000,000, where a deposit of the second counter
         excuses only the jump to its own value (testbench of 10a9aba): passes on the design of
         396fda8
     - closed by domain_reset_each at second 5,000,000 on the design of 396fda8
   * - F1
     - DELETE of K, with K's copy in bank A and two of its counters in bank B. Bank B's
       decrements complete while the invalidation still waits in bank A's command FIFO, and a
       lookup reset drops it. The replay finds K valid and decrements bank B again, a counter
       shared with acknowledged key L reaches zero and L passes. Increments lost in one bank
       under an entry written in the other fail the same way.
     - high
     - A write that depends on a write of the same operation in the other bank waits for a
       fence of that bank: increments before the entry, invalidation before decrements, copy
       before erase.
     - * murphi/pipeline.m, with a reset that drops each command FIFO's contents (make model
         passes, NO_CROSS_BANK_FENCE caught in both models, af8ff42)
       * check-unit-lookup reset_between_bank_writes, SRAM-side resets through inserts, deletes
         and retires (pass at ecd43b5 and aecaedd, and with all 21 tests at d891503)
       * tb/top reset_between_bank_writes, and reset_between_bank_writes_locked with the PLL
         outputs locked in phase (pass at 64572f4). The locked run failed at b321479 with a word 0
         written valid without its word 1, and that cause was not traced.
       * tb/top domain_reset_each (passes at 64572f4)
       * tb/top fail_open_pll_long, LOCK low for 30 us with operations running, sram_clk and both
         SRAM clock pins gated from 60 ns after the drop, and both banks equal to the model's
         image afterwards (passes at 64572f4)
       * tb/top fail_open_pll_long_drift, the same with the PLL outputs drifting from two of
         their periods after the drop, both banks equal to the model's image word for word
         (pass with the testbench of 4906db7 on the RTL of b59536b, runs/pll-drift.md)
     - closed by make model at af8ff42, check-unit-lookup at d891503 and tb/top domain_reset_each,
       reset_between_bank_writes, reset_between_bank_writes_locked and fail_open_pll_long at
       64572f4
   * - F2
     - A lookup reset between a move's copy and its erase leaves key V in both banks, counted
       once. After V expires, an insert retires V's copy in bank A and decrements, then aging
       finds the copy in bank B and decrements again. A counter shared with a live key reaches
       zero and that key passes.
     - high
     - A retire is a conditional delete of the occupant's key, reading its other bucket. Counters
       are decremented only when a copy was invalidated and no valid copy is left.
     - * make check-model-unit: retire of an expired occupant with a second copy, where both
         copies go and the key is uncounted once, and replay after a cut at every step of a move
       * murphi/messages.m
     - closed by check-model-unit and make model at af8ff42
   * - F3
     - A delete writes word 0 as zero, and word 1 keeps a live expiry. If word 1 has even parity,
       one upset of the valid bit makes a valid entry with good parity for an IPv4 source that
       was never inserted, which drops whenever its filter counters are nonzero.
     - low
     - Invalidation writes word 0 as {0, ~w[34], w[33:0]} and the empty entry is 36'h1 and 0, so
       invalid entries keep odd parity and an upset of the valid bit gives bad parity. The model
       and the update engine write both (commit de423d3), and check-update-smoke compares the
       engine's whole image with the model's (pass at af8ff42).
     - * tb/top entry_bit_flips, each of the 72 bits flipped in an invalidated and in an empty
         entry, in both banks and in the model. No lookup drops, every DELETE writes nothing,
         the INSERTs vacate the two entries whose valid bit was flipped, and LOOKUP_ENTRY_PARITY
         and ENTRIES_LOST count the entries with bad parity (passes at 64572f4). REBUILD over
         the flipped entries is not run.
       * make check-model-unit, whose invalidated entry parity test flips the valid bit of a
         deleted entry (passes at af8ff42). The model's other bits and its empty entry are
         flipped only through entry_bit_flips.
       * tb/top entry_word_order, which checks every invalidation at the SRAM pins (passes at
         aecaedd and 64572f4)
     - closed by tb/top entry_bit_flips and entry_word_order at 64572f4 and check-model-unit at
       af8ff42
   * - F4
     - Four ports each receive back-to-back 30-byte frames with shunned IPv4 sources, one lookup
       every 100 ns (9 cycles) with every filter hit, not one per 168 ns slot. The load is 71% of
       the scheduler slots, not 44%, and a return FIFO of 16 credits shared with updates and
       aging throttles lookups, so the request FIFOs fill.
     - medium
     - The lookup side is sized for 9 cycles a lookup (71% of scheduler slots), with 32 credits
       per bank and at most 4 each for updates and aging.
     - * tb/top runt_flood, 4 ms of back-to-back 30-byte frames on four ports, every one a filter
         hit, with a 64-byte probe every 16th frame, so one lookup every 104 ns, and operations
         and aging running. It passes at 64572f4 with the request FIFO level at most 1
         (runs/runt-flood.md).
       * check-lookup-smoke, four ports at one lookup per 9 cycles with update and scan traffic,
         request FIFO level at most 1 (pass at af8ff42)
       * check-unit-lookup lookup_rate, 1,000 lookups in 9,050 cycles through the real SRAM
         controllers (pass at ecd43b5)
     - closed by tb/top runt_flood at 64572f4, check-lookup-smoke at af8ff42 and check-unit-lookup
       at ecd43b5
   * - F5
     - Key hashing offers a request for one cycle and passes the frame locally if the request
       FIFO is full. A short stall of the lookup engine lets a frame of an acknowledged key pass,
       seen only in a statistic.
     - high
     - A request is held and offered until taken, and the stream holds if the next frame's
       request is ready first. Only bypass or a FIFO in reset passes a frame locally.
     - * tb/top request_hold, with the lookup engine held
       * check-unit-port-rx request_held, the stream alone (passes at af8ff42)
     - closed by tb/top request_hold at aecaedd and check-unit-port-rx at af8ff42
   * - F6
     - The PLL fails and the device stays in bypass for 100 days. After recovery the host runs
       REBUILD and enables enforcement. Entries that had expired are 2^23 s past expiry, their
       signed difference is positive again, REBUILD counts them, and keys whose TTL expired drop.
     - low
     - The core counts seconds since the last complete aging pass. At 2^22 s the tables are
       stale, and enforcement cannot be enabled until CLEAR has completed.
     - * tb/top aging_stale, with the second counter forced forward: enforcement starts one step
         short of 2^22 s without a complete aging pass, ENFORCE_ON is ignored at 2^22 and after a
         device reset, and enforcement starts again after a real CLEAR. It passes at 46904a1 on
         the design of b321479 (runs/top-tests-stats.md) and was not run at 64572f4, whose reset
         controller, host port and shun_top differ.
       * check-lookup-control, stale tables at a shortened limit: stale after four seconds
         without a pass, still stale after a later pass and a core reset, fresh after a CLEAR
         (pass at af8ff42)
       * make check-model-unit
       * tb/top aging_stale passes at be6509f, in 80.4 ms simulated (runs/top-long-runs.md)
     - closed by tb/top aging_stale at be6509f
   * - F7
     - The host sends REBUILD during traffic. Every counter is empty for about 23 ms before the
       recount, and frames of acknowledged keys pass.
     - medium
     - The host port completes a REBUILD that reaches the head of its command FIFO while
       STATUS.BYPASS reads 0 with BAD_OPCODE, without passing it on (doc/interface.rst,
       Operations). The update engine refuses one too when the operation carries an
       enforcement stamp from its hand-over (row I23).
     - * tb/top rebuild_enforcing
       * check-host-tb, REBUILD refused while enforcing (pass at af8ff42)
       * check-unit-lookup bad_opcode, REBUILD refused by the update engine (pass at ecd43b5)
     - closed by tb/top rebuild_enforcing at aecaedd and check-host-tb at af8ff42
   * - F8
     - The PLL loses lock after the SRAM took a write address and before its data edge. When the
       clock returns the controller is in reset and drives nothing, and the SRAM stores a
       floating word. A torn entry with good parity is a phantom key that REBUILD then counts.
     - low
     - The controller's pin registers have no asynchronous reset and finish the data cycle on
       the first edges after the clock returns. The clock plan gates sram_clk cleanly while the
       PLL is unlocked. The reset controller holds sram_rst, and with it lookup_rst, while LOCK is
       low and while sram_clk is seen stopped, and they are released only on sram_clk edges once
       the clock runs again (commit 40e434b).
     - * sram_clock_stop_write_offsets, a clock stop at every offset (passes in all four runs of
         check-unit-sram-ctrl at 73b062b)
       * check-sram-clock-gate, twelve drops of LOCK from 1 ns to 2 us under both controllers,
         with the stand-in PLL's outputs off their grid and making runts while unlocked: no phase
         under 3 ns on sram_clk or either SRAM clock pin, one SRAM edge per sram_clk edge, no torn
         word. The gate forced open and its enable moved on the rising edge both fail (73b062b).
       * the routed bound on the gate's enable, 1.41 ns against 2.43 ns on seed 1
         (runs/sram-io.md)
       * check-unit-top-resets, sram_clk stopped for 4 us and a PLL unlock of 1 us, each holding
         both resets until the clock or the lock returns (pass at a25f0b6, runs/resets.md)
       * tb/top fail_open_pll_long_drift, the whole top with the PLL outputs drifting and making
         runts from 13 ns after a 30 us drop: sram_clk and the SRAM clock pins low from 13 ns
         until the drop ends, no runt on them (pass with the testbench of 4906db7 on the RTL of
         b59536b, runs/pll-drift.md)
     - closed by check-sram-clock-gate, check-unit-sram-ctrl at 73b062b and check-unit-top-resets
       at a25f0b6. The gate assumes that the PLL's outputs stay clean for two periods after LOCK
       falls (doc/pins_and_clocks.rst, Clock gate). The top-level test of the gate is listed
       under row F1.
   * - F9
     - The lookup engine stops deciding while its clocks run (a lost return credit). Each waiting
       frame times out after 32.8 us and is released, frames of acknowledged keys included, with
       no fault and no bypass.
     - medium
     - A decision timeout is a fault: both segments go to bypass, the lookup reset is pulsed and
       the event is counted. The reset controller takes every port's DECISION_TIMEOUTS event and
       resets the lookup side for at least 32 core cycles, which sets DOMAIN_RESET and bypass
       (commit 40e434b).
     - * tb/top decision_timeout, with the lookup engine held. Bypass comes 32,677 ns after the
         hold, the lookup reset is pulsed for 247 ns, and DECISION_TIMEOUTS counts the frame that
         left first. Frames queued behind the stall are held to the timeout plus 2 us (worst
         33,011 ns), because line-rate traffic drains that queue only through the shortened gap.
         Once the queues have emptied, fresh traffic meets the 2 us limit (worst 871 ns). Passes at
         1c636f5 (runs/top-fault-tests.md).
       * check-unit-top-resets, a decision timeout gives a lookup reset of 36 core cycles and
         bypass with DOMAIN_RESET alone (passes at 1c636f5)
       * check-unit-port-tx decision_timeout, the release alone (passes at 1c636f5)
     - closed by all three at 1c636f5
   * - F10
     - The host enables enforcement while a 2,048-byte frame that started in bypass is queued.
       It never had a request, so the hold queue would wait for its decision until the timeout.
     - low
     - Bypass is sampled once per frame at its start, and a frame that started in bypass passes.
     - * tb/top domain_reset_each, enabling enforcement again in mid-traffic (passes at 64572f4)
       * check-unit-port-tx bypass (passes at aecaedd)
     - closed by tb/top domain_reset_each at 64572f4 and check-unit-port-tx at aecaedd
   * - F11
     - An insert takes a slot whose valid entry has bad parity and writes word 1 first. A reset
       drops word 0, and the old valid word 0 with the new word 1 has good parity half the time,
       a phantom key.
     - low
     - A slot that holds a valid entry, good parity or bad, is invalidated before its word 1 is
       overwritten.
     - * make check-model-unit (passes at af8ff42)
       * check-update-smoke, bad parity at home, the engine's program against the model (passes
         at af8ff42)
       * tb/top entry_word_order
     - closed by check-model-unit at af8ff42 and tb/top entry_word_order at aecaedd
   * - I1
     - The host sets CONTROL.LOOKUP_RESET while the SRAM controller takes a write from the command
       FIFO. The lookup side's reset cleared the FIFO's sram_clk side asynchronously, so the
       command that the controller was registering changed between two sram_clk edges, and a
       write with the address of one command and the data of another could reach the pins.
     - medium
     - Each side of a crossing FIFO takes the other side's reset through a two-flop synchronizer on
       its own clock, so none of its outputs changes between its clock edges (commit 9cc5c87).
     - * tb/top domain_reset_each with a lookup reset alone in mid-traffic (passes at 64572f4)
       * check-unit-lookup lookup_reset_mid_operation (passes at aecaedd, and with all 21 tests
         of check-unit-lookup at d891503, runs/fifo-flags.md)
     - closed by tb/top domain_reset_each at 64572f4 and check-unit-lookup at d891503
   * - I2
     - A write is followed straight by a read. The SRAM turns its drivers on tCLZ after the edge
       that takes the write data, while the FPGA drives that data for half a period after the
       edge, so both drive DQ for about 2 ns at every such change.
     - medium
     - One idle bus cycle at each change from write to read and from read to write (commit
       32045de). doc/timing_budget.rst, Bus turnaround, gives 2.71 ns and 6.37 ns between the
       drivers.
     - make check-sram-smoke, whose run without the idle cycles must fail on the overlap
     - closed by check-sram-smoke at 934c3a1
   * - I3
     - The whole top with the real SRAM controller does not pack: each DQ pin's I/O cell would
       hold an ODDRX1F on sram_clk for write data and an IDDRX1F on the capture clock for read
       data, and the cell takes one clock (runs/pnr-top-sram-trial.md).
     - high
     - Read data is captured by fabric flops beside the DQ pins (commit b93b90a). The budget
       consequences are rows I6 and I7.
     - make check-pack
     - closed by check-pack at 70df365
   * - I4
     - A port's receive reset ends while a frame is already in its preamble. The receive MAC
       waited after reset for RX_DV to fall, so that frame was lost whole, on every link that
       came up with traffic running.
     - medium
     - The MAC leaves reset hunting for a preamble, and a frame joined after its SFD still fails
       the preamble test (commit 6eeaed6).
     - check-unit-port-rx rx_reset_first_cycle, port_reset_mid_frame and port_reset_core_first
     - closed by check-unit-port-rx at b769ac8, passing again at af8ff42
   * - I5
     - The host reads STAT_HIGH[i] alone, or CURRENT_SECOND before TIMESTAMP_HIGH. The host port
       fetches the next word before the host samples it, and it captured the high half on that
       fetch, so a word the host never sampled changed STAT_HIGH, TIMESTAMP_HIGH or
       STATUS_DETAIL, against the rule that only sampled words have side effects.
     - medium
     - Side effects are committed when the word's eighth nibble is sampled (commit 5e87fd9).
     - check-host-tb: unsampled fetch of STATUS_HEAD changes nothing, unsampled fetch of
       TIMESTAMP_LOW changes nothing, statistics high half captures
     - closed by check-host-tb at 70df365, passing again at af8ff42
   * - I6
     - With capture in fabric flops the input delay from pad to flop is taken as 1.0 to 2.6 ns,
       against 0.8 to 1.6 ns into an I/O cell. Bank A's capture edge at step 0 then comes 0.53 ns
       before the latest opening of its data window plus setup and clock skew, and bank B's at
       step 2 0.47 ns before, so reads return wrong data at the slow corner.
     - high
     - Read data is captured in the DQ cells on sram_clk, and each SRAM clock is forwarded from its
       own PLL output, at 180 degrees for bank A and 165 for bank B (commit d5b215b). The smallest
       margins on the assumed figures are 0.60 ns (bank A, read setup) and 0.36 ns (bank B, first
       write after a read) (doc/timing_budget.rst, ZBT SRAM at 150 MHz).
     - * check-unit-sram-ctrl, each bank at both corners of the budget, and bank B two steps
         outside it either way, which must fail (73b062b)
       * flow/check_sram_io.py after make pnr-top, every DQ pin captured in its own cell on
         sram_clk with no delay taps (seed 1, runs/sram-io.md)
     - closed by both at 73b062b. The margins rest on assumed part, board and device figures.
   * - I7
     - The first write after a read or an idle cycle is on the DQ pins only when dq_oe has
       reached them. dq_oe is one fabric flop for all 36 pins of a bank, spread over two I/O
       banks. Once its route lags the write data by more than 1.2 ns, the data misses the SRAM's
       setup and the write stores a wrong word.
     - high
     - Each DQ pin is released by the tristate register of its own I/O cell on sram_clk, set on
       the edge that launches its write data (commit d5b215b). The lag is 0.31 to 0.33 ns in the
       timing database, taken as 0.5 ns, which leaves 0.63 ns and 0.36 ns of setup for the first
       write (doc/timing_budget.rst, Address, controls and write data).
     - * check-synth-sram, 36 registers marked for the tristate registers
       * flow/check_sram_io.py after make pnr-top, every DQ pin's enable from its tristate
         register (seed 1, runs/sram-io.md)
       * check-unit-sram-ctrl at the fast corner, with a lag of 0.5 ns
     - closed by all three at 73b062b
   * - I8
     - Port 1's link drops while port 0 receives frames for it. The hold queue discards them and
       counts them, but the statistics path takes no event from a port's counters while either
       port of the pair is in reset, so TX_DISCARDED never grows. A frame from port 1 cut short
       by the reset is counted in no RX_OVERFLOWS either.
     - low
     - Statistics are cleared by the core reset alone and count every event during a port reset
       (doc/specification.rst, Reset of each domain). Transmit events run on through a port reset
       (commit 967d205). The receive counters now have only configuration values as well, the
       statistics path no longer mutes them during a port reset, and a frame that the reset cuts
       off the bus is counted in RX_FRAMES and RX_OVERFLOWS (commits f3b5c2c and 268f50f).
     - * tb/top statistics, which reads every counter after a stream reset of port 2 and a lost
         link on port 1, each cutting a frame, with frames for port 1 discarded while it is down
       * check-port-events: port_events_tb, event sums through link losses and core resets, and
         port_rx_stats_tb, the receive counters of port_rx through port resets with frames on the
         bus
     - closed by top-test-statistics and check-port-events at 4f0c5ca (runs/top-tests-stats.md)
   * - I9
     - The update engine's first version selects a counter with a variable offset,
       word[9 * counter[2:1] + 4 * counter[0] +: 4], as shun_pkg::counter_get does. Synthesis
       builds four MULT18X18D for it, which the requirements exclude, and the path through them
       held the engine to 61.42 MHz against the 90 MHz of lookup_clk (runs/update-ooc.md).
     - high
     - Counter offsets written as constants and every counter and lane selected by a case
       (commits 4ed3448 and d77cb2a). Synthesis fails on any multiplier or wide-LUT mux (commits
       2a3fcc7 and 4fa9135).
     - check-synth-update, which reported the four multipliers on the first version,
       check-synth-lookup and check-synth
     - closed by all three at af8ff42, no MULT18X18D
   * - I10
     - Each bank scheduler holds 32 read credits, one per entry of its return FIFO, but shun_top
       built each return FIFO 16 deep, and the SRAM controller writes a returned word with no
       ready. With more than 16 words waiting, as the credits allow at the full lookup rate, a
       word is written into a full FIFO and lost, and the lookup or update waiting for it never
       completes.
     - medium
     - Return FIFOs 32 deep (commit af8ff42).
     - * tb/top runt_flood, which requires the reads placed, the reads at the SRAM pins and the
         words into and out of each return FIFO of shun_top to agree. At 64572f4 it passes with
         no return word lost, but at most 5 words waited and at most 14 reads were outstanding
         (runs/runt-flood.md), and the same at 396fda8. lookup-smoke builds its own 32-deep
         return FIFOs, so it does not check the one in shun_top.
       * check-unit-lookup returns_held, which holds both return sides while lookups take all 32
         credits of each bank, on the lookup crossings that shun_top uses, with the same
         full-FIFO check. It passes at 01abd85 with 32 words held in each FIFO, and with the
         FIFO 16 deep (F013) 20 words of each bank are written while it is full.
       * every tb/top test fails when a return FIFO is written while full outside a reset
         (top_checker.svh, commit c26a216). With the return FIFO planted at two words the smoke
         test fails at 9.9 us. The named tests pass with the check at 396fda8.
     - closed by the return FIFO depth, equal to the 32 read credits, and the full-FIFO check in
       every top-level test. No top-level run has held more than 16 words: the lookup side takes a
       word in every lookup_clk cycle, so words gather only while the controller drains a backlog
       of commands at the sram_clk rate, about 0.4 of a word for each read of the burst. Only
       returns_held fills a return FIFO to the credits, by holding its read side.
   * - I11
     - lookup_side, placed and routed alone, reaches 96.67 MHz against the aim of 120 MHz, a third
       above lookup_clk, on a path inside the update engine from issue_bank to issue_kind with
       8.15 ns of routing (runs/lookup-ooc.md, commit fa54c24). The requirements expect closure to
       be hardest in this domain.
     - medium
     - The update engine alone reaches 120.41 to 125.83 MHz on seeds 1 to 3 at commit 784e13b
       (runs/update-ooc.md). From 8fdd5c1 pnr-lookup places lookup_side between port registers,
       which also times the paths from and to the crossing FIFOs. The lookup engine's FIFO flags,
       room test and counters are registered or decided a cycle ahead, and the update sequencer
       runs one-hot. At d891503 lookup_side reaches 122.52, 118.33, 111.98 and 105.76 MHz on
       seeds 1 to 4, against 107.38, 103.83, 105.40 and 98.41 MHz at b321479 (runs/lookup-ooc.md).
       The worst path left is the update engine's issue handshake, with 7.6 ns of routing.
     - * make pnr-lookup on seed 1 and one other seed
       * make pnr-seeds, lookup_clk in the whole design at a7763ed: 108.72, 113.20, 102.74 and
         105.45 MHz on seeds 1 to 4 against 90 MHz (runs/pnr-full-registered.md)
       * make pnr-lookup at 396fda8: 121.05, 121.21, 122.10 and 118.30 MHz on seeds 1 to 4
         (runs/lookup-ooc.md), and lookup_clk in the whole design at 96.20 to 105.05 MHz on seeds
         1 to 4 (runs/pnr-integrated.md)
     - closed by make pnr-lookup at 396fda8 on seed 1 and seeds 2 and 3. Seed 4 misses the aim
       by 0.12 ns on the update engine's step register.
   * - I12
     - core_clk misses 125 MHz in every whole-top run so far: first in the host port's statistics
       path (102.91 to 116.31 MHz, runs/pnr-top-placeholders.md, runs/pnr-top-sram-trial.md and
       runs/pnr-top-sram.md), and with the host port pipelined in port 1's hold queue release
       path (120.13 and 124.69 MHz on seeds 1 and 2 at 967d205, runs/pnr-top-host.md). At
       76a1f12 seeds 2 and 4 meet it and seeds 1 and 3 miss at 120.83 and 121.08 MHz, eight LUTs
       from the hold queue's prefetch pointers through take to a 72-bit or counter enable. At
       be6509f seeds 1, 3 and 4 miss at 124.83, 121.33 and 121.52 MHz, ten LUTs in port 1's
       transmit MAC from its state through pop to the buffer pointers.
     - high
     - Host port: statistics pipelined, register reads decoded a cycle ahead and operations
       issued from a register (commits 3931569, 79b1541, a6cd0de and 1af97f7), 172.68 MHz alone
       (runs/host-ooc.md). Hold queue: the current word in a LUT RAM stage, and the stage flags,
       credit, next word's tag and what each state may take in flops, so take is the output
       handshake over flops. The ready gap, the outstanding count and the statistics follow a
       release a cycle late, and no cycle is added to the frame path (commits 6540fa6, 9d1c624
       and c4ac589). Its worst core_clk input on seeds 1 and 3 fell from 8.28 and 8.26 ns to
       6.89 and 6.61 ns (runs/pnr-hold-queue.md). Transmit MAC: the head flags, the fill, the
       state and sixteen decision terms in flops, so that the staging and shifter loads, take and
       the statistics enables are one LUT over flops and pop two, with keep attributes bounding
       each cone. Its outputs are unchanged cycle for cycle and no cycle is added (commit
       ef31417). Its worst core_clk input on seeds 1 to 4 fell from 8.01, 7.32, 8.24 and 8.23 ns
       to 5.38, 5.30, 5.43 and 5.37 ns (runs/mac-tx-timing.md).
     - * make pnr-top on the committed seed and at least one of three others
       * check-mac-tx-equivalence, which compares the MAC with that of be6509f in every cycle
     - closed by make pnr-seeds at 13c3d31: every clock met on the committed seed 1 and on seed 2
       (core_clk 134.05 and 132.96 MHz). Seed 3 misses lookup_clk at 89.66 MHz, and seed 4
       misses core_clk at 121.58 MHz in the host port's command FIFO.
   * - I13
     - Synthesis merged the two SRAM controllers' identical stop synchronizers into one flop placed
       for bank B, so bank A's issue logic sat in the middle of the die and its CE# path took
       6.08 ns of the 6.67 ns period (runs/pnr-top-sram.md).
     - medium
     - Each controller has its own stop synchronizer, kept from merging (commit b213492).
     - make pnr-top, sram_clk and bank A's CE# arrival
     - closed by the runs of runs/pnr-top-host.md at 967d205: sram_clk 155.71 and 164.58 MHz on
       seeds 1 and 2, bank A's CE# data at 4.92 and 5.51 ns. Those runs fail on core_clk (I12).
   * - I14
     - On seed 2 of the whole top at 967d205, a bank A capture flop sits 1.55 ns of routing from
       its DQ pin, above the 1.4 ns that the read budget allows after the input buffer
       (runs/pnr-top-host.md). The box of flow/capture_regions.py, four tiles by five, does not
       bound the route, and with the assumed figures reads fail at the slow corner.
     - high
     - The capture register is the DQ cell's own IDDRX1F (row I6), so no fabric route lies
       between a pad and its capture register, and flow/capture_regions.py is gone. The flow fails
       on any DQ pin whose capture, output or tristate register is not in its cell, or whose delay
       line has taps (commit 80c3ca6).
     - flow/check_sram_io.py after make pnr-top, passing on seed 1 and failing on edited copies of
       that run with a fabric enable, delay taps and paths over their bounds (runs/sram-io.md)
     - closed by the routed check at 80c3ca6
   * - I15
     - TX_BYTES never counts, because the transmit path keeps no byte counter, so a host reading
       it sees 0 whatever is sent (runs/pnr-top-host.md).
     - low
     - The transmit MAC counts every byte that it sends after the SFD, error bytes included, and
       the statistics path takes TX_BYTES from that count (commit f3b5c2c).
     - * tb/top statistics, which compares TX_BYTES of every port with the bytes seen at the
         transmit pins
       * check-port-events: mac_tx_bytes_tb compares the MAC's frame and byte counts with its
         output through cut, errored and over-long frames and resets of the MAC, and
         port_events_tb the TX_BYTES events
       * check-unit-port-tx own_reset_cut_counts, TX_FRAMES and TX_BYTES over the 80 frames of
         both sweeps of cuts by the transmitter's own reset, counting only those that left
         whole (fails at b59536b and bf0ad78, passes at 2f9f0a7 with the checks of ee0c84b,
         runs/tx-reset-cut.md)
     - closed by top-test-statistics and check-port-events at 4f0c5ca (runs/top-tests-stats.md),
       and for frames cut by the own reset by own_reset_cut_counts at 2f9f0a7
   * - I16
     - The lookup and the update engine take longer than the budgets' steps
       (runs/lookup-budgets.md). The worst lookup seen, 50 L at a round trip of 13 L, is 3 L above
       the steps, about 54 L at R = 15 L instead of 51 L, which moves a 64-byte frame to about
       1,243 ns. A search step takes about 32 L instead of 19 L, and the worst insert about
       4,343 L instead of 2,731 L.
     - low
     - The specification carries the measured figures (Latency, Update throughput) and shows the
       2 us limit met and 100,000 operations a second met with the engine about 26% busy. The
       update engine and the scanner locked all four words of a bucket read, against the
       schedulers' rule of one pair, and now lock each entry's pair (commit 958eb62). The sum of
       the steps, each at its worst, is about 1,274 ns, which meets the limit by about 0.73 us and
       misses the 1.25 us target by about 24 ns (README, known issues).
     - * check-lookup-smoke and check-update-smoke at af8ff42, check-unit-lookup at ecd43b5,
         which measured them, and check-lookup-smoke, check-update-smoke and check-unit-lookup at
         958eb62
       * tb/top runt_flood, through the real controllers: worst 64-byte probe 1,176 ns, mean
         1,045 ns, none above 1.25 us at 64572f4 (runs/runt-flood.md)
       * tb/top latency_worst, the case of the latency table arranged through the pins, 2,560
         bursts with the probe last behind three lookups and update traffic swept in phase: worst
         probe 1,197 ns with 3 L holds at 1455bbf on 49dd277, and 1,161 ns with 1 L holds at
         958eb62, about 1,239 ns carried to R = 16 L. The update engine cannot hold both phases of
         one probe, so that part of the case is reached only with a scan pair in the other phase
         (runs/latency-worst.md).
     - closed by latency_worst at 958eb62; the target's miss on the sum of the steps is listed
   * - I17
     - The host drives CS# low, a core reset comes and goes, and the host then clocks a write of
       SCRATCH in the same frame. The write takes effect, against the rule that after a reset the
       port takes no frame until it has seen CS# high (doc/interface.rst). The CS# synchronizer of
       rtl/host/qspi_slave.sv resets to high, so the port arms itself in the first cycle after the
       reset without having seen the pin high.
     - medium
     - The pin synchronizers of the QSPI slave run through the reset, so the port arms only on
       CS# high read from the pin, and a frame that starts in the first cycle after the reset is
       still taken (commit 12bcd56).
     - * tb/top domain_reset_each, the core reset with an access in the first cycle after it
         (passes at 40e434b)
       * check-unit-top-resets, a whole write clocked after the reset with CS# low since before
         it is ignored and the next frame is taken. The synchronizer that reset to high fails it
         (pass at a25f0b6, runs/resets.md)
       * check-unit-host device reset, a read and a write in the first cycle after the reset
         (passes at 40e434b)
     - closed by tb/top domain_reset_each and check-unit-host at 40e434b and check-unit-top-resets
       at a25f0b6
   * - I18
     - The host sets CONTROL.LOOKUP_RESET while traffic runs. Each request FIFO sees the lookup
       side's reset only through its two-flop synchronizer, and takes requests for 2 to 3 core
       cycles after the reset has begun. They are lost (812 in the lookup-side unit test,
       runs/unit-lookup.md), against the rule that no port accepts a transfer while the logic
       behind it is in reset.
     - low
     - Every reset that the core domain requests runs as hold, wait and reset
       (doc/specification.rst, Sequence of a reset, commit 40e434b). request_hold stops the request
       and operation FIFOs a core cycle before a lookup reset, port_hold[p] stops the lookup side's
       decisions for port p four cycles before its reset, and each return FIFO takes the lookup
       reset on its write side. A PLL unlock, which asserted the lookup and SRAM resets at once
       and let each core-side FIFO take a word in the next 2 core cycles, now runs the same
       sequence: a flop set asynchronously by LOCK catches the drop in core_clk, however short,
       and both resets follow request_hold within 5 core cycles of LOCK falling (commit 49dd277).
     - * check-unit-top-resets: no crossing of the top level takes a word while its reader is in
         reset, through 2 to 10 resets of each and a long and a 2 ns LOCK drop, with no excuse
         for either drop, and a planted controller without the lookup-side hold fails (102
         passed at 2409a6f on 49dd277). The reset controller of 4791900 fails 8 checks, with 13
         words taken in reset after the two drops (runs/resets.md).
       * check-top-units: request_hold 2 core cycles ahead of both resets, which rise together
         within 5 core cycles of LOCK falling, and a 2 ns drop that sets PLL_UNLOCK (passes at
         2409a6f; the controller of 4791900 fails 3 checks)
       * tb/top reset_smoke (check-top-reset-smoke), a lookup reset set two core cycles before
         port 0 offers a request, and tb/top domain_reset_each, fail_open_pll_long and
         fail_open_pll_short under the testbench's checker of transfers into a domain in reset,
         which fails with +plant=transfer_in_reset (runs/top-fault-tests.md). The three LOCK
         tests check the sequence and fail on the controller of 4791900. None of them places its
         LOCK drop against a request, so only check-unit-top-resets shows words taken after a drop.
       * tb/top fail_open_pll_long_drift and fail_open_pll_short_drift, the two LOCK tests with
         the PLL outputs drifting from two of their periods after the drop. In the long drop the
         lookup side took 3 drifting pulses before lookup_rst rose 37 ns after the drop, bypass
         came 29 ns after it and both banks equalled the model's image. The one-cycle drop ends
         before any output drifts (pass with the testbench of 4906db7 on the RTL of b59536b,
         runs/pll-drift.md)
       * the lookup-side unit test builds its own crossings without the reset controller and
         still counts the lost requests
     - closed by check-unit-top-resets and check-top-units at 2409a6f and the top-level tests at
       958eb62 (runs/top-tests-release.md)
   * - I19
     - The crossing FIFOs decode ready and valid from the synchronized gray pointer in the cycle in
       which they are used, and the flags go straight into their users' state across the die. In
       the whole design eleven of the twelve worst paths start at such a flag, and core_clk,
       lookup_clk and sram_clk miss on every seed (runs/pnr-full-committed.md). At be6509f the
       registered wr_ready is itself fed by the decode, subtract and compare of the synchronized
       read pointer, 11 to 12 cells. It ends the worst sram_clk path on seeds 1 to 4 (6.13 to
       6.94 ns against 6.67 ns) and comes within 0.44 ns of the worst core_clk input
       (runs/fifo-write-side.md).
     - high
     - Every flag and the read data come from flip-flops (commit 0834c42): wr_ready is
       registered from the room left after the cycle's write, an output register sits ahead of the
       reader, and the in-reset flags and wr_hold are registered. Each crossing costs one cycle of
       the reading clock, so R is 16 L instead of 15 L and a 64-byte frame takes about 1,274 ns
       (row I16). With capture in the DQ cells (row I6) the controller has no capture FIFO, and
       its read latency stays 12 S. From commit 31bd6ed wr_ready is registered from two gray-code
       compares of flip-flops, the room now and the room after the cycle's write, which add no
       cycle to any crossing.
     - * check-unit-async-fifo and formal-async-fifo, which pass at 0834c42 and each catch three
         planted faults. check-unit-async-fifo at 0219047 and formal-async-fifo at 965a631 pass
         again, also with synchronizers that capture late, and each catches four
         (runs/fifo-write-side.md)
       * make pnr-seeds on the whole design at a7763ed (runs/pnr-full-registered.md).
         lookup_clk (102.74 to 113.20 MHz) and sram_clk (157.31 to 177.30 MHz) pass on all four
         seeds, as do hold and the routed SRAM check, and no crossing-FIFO flag is among the worst
         paths of any clock. core_clk passes on seeds 2 and 4 (127.18 and 128.24 MHz) and misses
         on seeds 1 and 3 (120.83 and 121.08 MHz) in the hold queue (row I12).
       * the whole design on seeds 1 to 4 at ce7fa11 (runs/fifo-write-side.md). sram_clk passes
         at 179.08 to 194.55 MHz, and the latest ready flop input is 4.63 ns in sram_clk,
         5.31 ns in core_clk and 7.65 ns in lookup_clk. Seed 4 meets every clock. core_clk
         misses on seed 2 (118.20 MHz) in the reset controller, and lookup_clk on seeds 1 to 3
         (85.24 to 88.66 MHz) in the lookup engine, neither at a FIFO.
       * make pnr-seeds at 396fda8, with the lookup engine's flushed count registered
         (runs/pnr-integrated.md): every clock met on seeds 1 to 4, core_clk 136.11 to 142.01
         MHz, lookup_clk 96.20 to 105.05 MHz, sram_clk 173.37 to 197.47 MHz, and no crossing
         FIFO flag among the worst paths of seed 1
       * check-unit-sram-ctrl read_latency: 12 S against a budget of 12 S at 396fda8. It failed
         with 13 S at d891503, while the capture FIFO stood (runs/fifo-flags.md).
     - closed by make pnr-seeds and check-unit-sram-ctrl at 396fda8
   * - I20
     - Four lookups meet at the lookup engine with an update bucket read in front of the last one.
       The update issuer locks the bank scheduler for all four words of the bucket, so the last
       lookup waits 3 L in that phase, where the schedulers' rule (doc/specification.rst, Bank
       schedulers) allows one pair and the latency table one cycle. latency_worst saw a probe held
       3 L in a phase and a worst 64-byte probe of 1,197 ns. The aging scanner's bucket reads do
       the same.
     - low
     - The issuer locks each entry's two words together and lets lookups in between the entries
       (commit 958eb62). No writer other than the update engine exists, so a lookup placed
       between the two entries of an update read changes no data that the read returns.
     - * tb/top latency_worst: most hold of a probe's phase 1 L, worst probe 1,161 ns at 958eb62,
         against 3 L and 1,197 ns at 1455bbf on 49dd277 (runs/latency-worst.md)
       * check-update-smoke, check-lookup-smoke and check-unit-lookup at 958eb62, and the named
         top-level tests at 958eb62 (runs/top-tests-release.md)
     - closed by latency_worst and the named top-level tests at 958eb62
   * - I21
     - line_rate_mix at a71e9ed, on the RTL of 958eb62, sends every frame on at line rate with the
       far ends of ports 0 and 1 100 ppm fast. Their backlog grows by 12,500 bytes a second, and
       the transmit MAC shortened the gap only above 2 KB, so no gap shortened and the latency of
       port 0 rose by 100 ns every millisecond, from 751 to 1,673 ns in the long phase and from
       767 to 1,777 ns in the mix, whose worst 64-byte frame took 1,888 ns. At 200 ppm the 2 us
       limit is passed after about 5 ms, and with the far ends 2,000 ppm fast the queues held 257
       to 262 words and a 64-byte frame took 16,483 ns.
     - high
     - The gap shortens above 20 words (commit 899aa34), derived from the 2 us limit, the 1.25 us
       target and the measured levels in doc/specification.rst (Latency, Backlog from clock
       offsets). A 64-byte frame behind the held backlog takes at most about 1,963 ns.
     - * tb/top line_rate_mix at 899aa34: latency of port 0 held at 1,649 ns (long) and 1,604 ns
         (mix), worst 64-byte frame 1,606 ns, deepest level 21 and 22 words, 17 to 36 gaps
         shortened on ports 0 and 1 and none on ports 2 and 3 (runs/gap-watermark.md)
       * check-unit-port-tx, which compares every gap with the level seen in it and fails with
         the watermark at 16, 19 or 24 words or at 2 KB, and check-mac-tx-equivalence with the
         reference at the same watermark
     - closed by line_rate_mix at 899aa34 and check-unit-port-tx at 2e9ebdc
   * - I22
     - The host writes ENFORCE_ON in the core cycle in which the bridge takes a REBUILD or CLEAR,
       or in the next. enforce_allowed was registered from the previous cycle's operation_held,
       and held rose only after the hand-over cycle, so the enable was taken and enforcement
       stayed on through the operation. A REBUILD then completed with BAD_OPCODE, or, if the
       lookup side started it before it saw enforcement on, ran while frames were enforced, so
       blocked keys could pass during the recount.
     - medium
     - The gate takes the held REBUILD or CLEAR in its own cycle, and the bridge shows the offered
       operation in held and send_operation from the hand-over cycle on (commit 80aa98c).
     - * check-enforce-window: REBUILD and CLEAR failed at offsets 0 and 1 at d89fccf and pass
         at every offset at 80aa98c (runs/enforce-window.md)
       * tb/top enforce_window_top (check-top-enforce-window), with the enable written through the
         pins: fails at offsets 0 and 1 with the two files of 7b53b3d and passes at every offset
         on the RTL of 80aa98c (runs/enforce-window-top.md)
       * check-lookup-control, and the named top-level tests of the release run at 80aa98c
     - closed by check-enforce-window and enforce_window_top on the RTL of 80aa98c
   * - I23
     - The host writes ENFORCE_ON one core cycle before the bridge takes a REBUILD. Bypass falls
       in the hand-over cycle, after the host port has judged the REBUILD, so the REBUILD reaches
       the lookup side and only the update engine can refuse it. The engine judged on the
       enforcing flag, which crosses into lookup_clk through its own synchronizer, apart from the
       operation FIFO. In seven runs of enforce_window_top the flag arrived 1 or 2 lookup cycles
       before the operation (runs/enforce-window-top.md), but nothing bounds that order. Had the
       operation arrived first, the REBUILD would have started while frames were enforced, and
       blocked keys could pass during the recount.
     - medium
     - The bridge stamps each operation at its hand-over with the enforcement state that bypass
       takes at that edge, and the stamp crosses in the operation's own FIFO word. The update
       engine judges REBUILD on the stamp alone, and a replay after a lookup-side reset keeps the
       stamp of the first hand-over (commit b096efa, doc/specification.rst, Operations). The
       synchronized flag has no reader left.
     - * check-enforce-window and tb/top enforce_window_top, with the old flag slowed by 0 to 4
         lookup cycles at every offset (runs/enforce-window.md)
     - closed by check-enforce-window and check-top-enforce-window in make test at 8aaf0ce
   * - I24
     - A reset of port p rises while port p sends a frame. The reset cleared the transmit MAC's
       output flops asynchronously, and port_tx ORed a held copy of the slot into the inputs of
       the pads' ODDRX1F cells through one LUT gated by the reset. Those inputs changed within the
       cycle, after the asynchronous assertion of the reset synchronizer, which nextpnr does not
       time, so a reset that reached the pads late could send a torn slot or cut the frame without
       TX_ER.
     - medium
     - The MAC's output register has no reset and is the only driver of the pads. At the first
       edge inside the reset it loads one error slot when the slot before left its frame open, so
       the error slot now follows that slot instead of replacing it (doc/specification.rst, Frame
       length and errors, which gives the reason). Every path into the pads starts at a core_clk
       flip-flop.
     - * check-unit-port-tx own_reset_cuts_frame and core_reset_cuts_frame, and
         check-mac-tx-equivalence with the error slot expected at the first edge of a reset: pass
         at f34f8e4, and 4 tests and the equivalence bench fail with the error term removed
       * tb/top domain_reset_each, link_drop_midtraffic and rx_clock_stop, whose checker fails a
         silent cut since af6e20f (the _strict_cut runs of aa93336 before that), and
         check-top-smoke: pass at aa93336
       * make pnr-top SEED=1 at aa93336: every TXD and TX_EN input of the ODDRX1F cells comes
         straight from a MAC flop, and core_clk meets 143.62 MHz (runs/tx-cut-and-qspi-io.md)
     - closed by domain_reset_each, link_drop_midtraffic and rx_clock_stop at 617f347, each with
       one frame cut with TX_ER, check-unit-port-tx and check-mac-tx-equivalence in make test at
       8aaf0ce, and the route of aa93336 named above
   * - I25
     - The host reads a register with SCLK at 12.5 MHz. The QSPI output register and output
       enable sat in the host port's fabric logic, placed about X81, Y55 against pins at X107 to
       X116, Y95, and their
       route to the pad (2.84 to 3.20 ns on seed 1 at 958eb62) is part of the 6.0 ns that the
       QSPI budget allows from register to pad. nextpnr bounds no path to an output pin, so a
       placement that moved the host port further away could use up the 6.5 ns left in the low
       half of SCLK with no check failing.
     - medium
     - The output and tristate registers of IO[3:0] sit in the pins' I/O cells and load the host
       port's next values. flow/check_sram_io.py fails when either register of a pin is not in
       its I/O cell on core_clk, takes a clock enable, or when the database delay of the cell
       passes the budget's 6.0 ns.
     - * make pnr-top SEED=1 with flow/check_sram_io.py: fails at 4611966, where synthesis had
         given the output registers a clock enable that the tristate registers shared, and on a
         copy without a pin's I/O logic, and passes at aa93336 (runs/tx-cut-and-qspi-io.md)
       * check-synth with flow/check_qspi_registers.py: fails on the netlist of 4611966 and
         passes at aa93336
       * check-pack, check-unit-host, check-host-tb and check-top-smoke: pass at aa93336
     - closed by check-synth, check-pack, check-unit-host, check-host-tb and check-top-smoke in
       make test at 8aaf0ce, and flow/check_sram_io.py passing for the QSPI pins on seeds 1 to 4 at
       8aaf0ce (runs/pnr-report-path.md)
   * - I26
     - Seed 2 of release 1.0 spent 3,520 s in router1, 3,014 s of it on six batches of 1,000 arcs,
       and took 73.8 of its 90 routing minutes. Router1's trace puts 98.6 to 99.6% of that work
       on core_rst (3,169 loads from one flop), whose arcs into the 28 LUT RAM tiles of the host
       command FIFO fought the RAM's write enable for the tiles' second reset line, because the
       issued and held operations, loaded from the RAM's read port, were packed there with a reset.
       A placement a little worse would fail the release on its time-out with timing met.
     - medium
     - The issued operation of host_port and the held operation of the operation bridge load
       without a reset, since nothing reads them unless their valid and busy flags, which keep
       theirs, are set (commit 18ee95c, runs/seed2-routing.md).
     - * make pnr-seeds on the fix: router1 307 to 498 s on seeds 1 to 4, every clock met
         (runs/seed2-routing.md)
       * make pnr-seeds at 8aaf0ce with the report path: router1 369 to 417 s, every clock met
         (runs/pnr-report-path.md)
     - closed by make pnr-seeds at 8aaf0ce; seed 3's shorter stalls from lookup_rst remain a
       known issue
   * - I27
     - BYPASS_RELEASED counted frames that arrived in bypass. The hold queue released its head on
       the live bypass level and counted every such release without a pass decision in hand, so
       a runt, or a frame behind another after an 8-byte gap, that reached the head before its
       own local decision was counted: 136 of 147 such frames a port in bypass_arrivals. The
       counter then grows with ordinary traffic in any long bypass and no longer tells how many frames were waiting when bypass started.
     - medium
     - A frame whose arrival stamp says that it arrived in bypass is never counted, whatever its
       length, its gap and the moment of its local decision; a frame that was waiting for a
       lookup's decision when bypass started still counts (commit 049d940, doc/interface.rst,
       Statistics). A frame without a key that arrived just before bypass is covered by row I30.
     - * check-port-tx-smoke: a frame waiting for its decision when bypass starts counts, and one
         that arrives in bypass does not; fails on the hold queue of 53850c6
       * tb/top bypass_arrivals (check-top-bypass-arrivals): runts of 1 to 63 bytes and 64-byte
         frames with 8-byte gaps in bypass read 0, and three held frames across ENFORCE_OFF read
         3; fails before the mend with 136 and 286 (runs/bypass-released.md)
       * make pnr-seeds after the change: every clock met (runs/pnr-bypass-count.md)
     - closed by check-port-tx-smoke and check-top-bypass-arrivals at 5c722f0, and make pnr-seeds
       at 77a5827
   * - I28
     - The statistics test sent only frames of 64 bytes and more in bypass, because shorter frames
       broke the BYPASS_RELEASED rule, and the miss was listed nowhere. 64-byte frames with 8-byte
       gaps broke the rule too, so the restriction did not keep the test where the rule held.
     - medium
     - The bypass phase sends the runt picks like every other phase and 16 frames of 64 bytes
       with 8-byte gaps, and BYPASS_RELEASED must be exact like the other counters.
     - * tb/top statistics: passes with 90 of 90 counters after every phase, and fails before the
         mend with BYPASS_RELEASED 8, 8, 9 and 7 against 2 (runs/bypass-released.md)
     - closed by tb/top statistics at 5c722f0
   * - I29
     - Seed 3 at 049d940 missed core_clk at 119.90 MHz on a path from the report builder's
       position through the merge stage's ready into the frame's end and back to position's
       enable, 7.22 ns of routing over three hops of the die. On the other seeds the worst path
       began at the frame buffer's read port, 4.10 ns of block RAM clock-to-out into the merge
       stage and the MAC's decode (1.2% in hand on seed 1 at 198471a).
     - high
     - The trailer's write is registered before it ends the frame. The frame buffer is two block
       RAMs read through their output registers, whose read latch and output register form a
       two-word prefetch that advances with each word written, so every word keeps the cadence of
       a one-cycle fetch, which the MAC needs because it starts its preamble on the metadata word
       (commits 1c00aee and 77a5827, doc/specification.rst, Report upgrade).
     - * make pnr-seeds at 77a5827: every clock met on seeds 1 to 4, core_clk 127.37 MHz or more
         (runs/pnr-bypass-count.md)
       * tb/top report_smoke, report_latency, report_resets, report_mode_changes,
         report_timestamps and report_partial_load at 77a5827
     - closed by make pnr-seeds and the report tests at 77a5827 (runs/pnr-bypass-count.md)
   * - I30
     - BYPASS_RELEASED counted frames without a key that reached the head of the hold queue just as
       bypass started. The hold queue counted a bypass release whenever the head had no decision
       in hand, and a keyless frame's local decision comes several cycles after its last word (a
       runt that ends before its source field is reported only at its last word). With ENFORCE_OFF
       written eight times during keyless traffic, the four counters rose by 3 to 8 in all.
     - medium
     - The parser's report of a frame with a key marks the frame's scoreboard slot, and a bypass
       release counts only when the slot, read four cycles later, holds the mark (commit a9a4e76,
       doc/specification.rst, Hold queue and transmitter, doc/interface.rst, Statistics).
     - * tb/top bypass_keyless (check-top-bypass-keyless): keyless frames and runts across 32
         ENFORCE_OFF phases read 0, held keyed frames still count; fails before the mend with 3 to
         10 a port (runs/bypass-keyless.md)
       * check-port-tx-smoke: keyless and keyed frames at the head as bypass starts, and keyed
         runts released at their key report; fails on a hold queue that ignores the mark
         (runs/port-tx-key-mark.md)
       * make pnr-seeds after the change: every clock met (runs/pnr-bypass-keyless.md)
     - closed by check-top-bypass-keyless on seeds 1 to 3 and check-port-tx-smoke at a9a4e76's
       RTL, and make pnr-seeds at a9a4e76
   * - I31
     - A drop recorded for a frame queued behind an undecided head is lost when bypass starts. Bypass
       releases a head frame in its first waiting cycle, two cycles before the scoreboard read of
       its slot comes back, so the frame is forwarded and its drop counted nowhere, against
       doc/specification.rst (Faults and bypass).
     - medium
     - Bypass and the decision timeout share one flip-flop that the scoreboard term reads, so they
       release a frame only with its slot read in hand, two cycles into its wait (commit 1a4d939,
       doc/specification.rst, Hold queue and transmitter). A simulation check fails any release
       on a go with a drop in the slot.
     - * tb/top bypass_drops (check-top-bypass-drops): 128 ENFORCE_OFF rounds at line rate with
         lookup decisions held 1 to 3 us; on b7699d1's hold queue 42 to 58 frames with a taken
         drop reach the pins and CONFIRMED leads DROPPED plus LATE_DROPS by as many, and on the
         mended one none does and the sums agree on seeds 1 to 3 (runs/bypass-drops.md)
       * check-port-tx-drop-in-bypass: drops at gaps of 3 to 300 cycles, two places behind the
         head and at the end of bypass; fails 16 of 31 runs on b7699d1 (runs/drop-in-bypass.md)
       * make pnr-seeds at e3c2d23: every clock met (runs/pnr-bypass-drops.md)
     - closed by check-top-bypass-drops on seeds 1 to 3, check-port-tx-drop-in-bypass and
       make pnr-seeds at e3c2d23
   * - I32
     - A lookup decision checked in the cycle after its frame was released without it (by bypass
       as bypass ends, by the decision timeout or with the partner down) passed the window check,
       which is a cycle old, and was written into the released frame's slot. It counted in
       neither DROPPED nor LATE_DROPS. Found by reading the hold queue while mending I31.
     - medium
     - The flip-flop that holds the epoch compare (remote_current) also clears for the head
       frame's decision in the cycle of its release, so that decision is counted late (commit
       1a4d939, moved off the window compare at e3c2d23 for timing). A simulation check fails any
       lookup decision written for a frame already released.
     - * check-port-tx-drop-in-bypass: lookup drops swept from 4 cycles before to 2 after the end
         of bypass, each counted exactly once; seq 83 fails with the term removed
         (runs/drop-in-bypass.md)
     - closed by check-port-tx-drop-in-bypass at e3c2d23's RTL
   * - U1
     - A 72-bit block-RAM FIFO takes two DP16KD and the transmit path has nine, so a tenth allows
       none. A 64-bit-a-cycle CRC (about 450 LUT4), a word formatter (about 130) and counters
       (about 70) come to about 700 LUT4 against a tenth of the confirm engine, and a header that
       carries the record count forces the whole frame to be held before it is sent. Working the
       plan further, a builder in lookup_clk needs the header registers and a timestamp copy, 176
       flip-flops against the confirm engine's bar of 157.
     - high
     - The bar is on LUT sites and flip-flops of each unit, measured alone at 80aa98c, with block
       RAMs reported and none added to the transmit path. Records cross into core_clk in a
       block-RAM ring and frames are built there, with two word-aligned slots, the counts in a
       trailer and the FCS computed a byte or two a cycle (doc/specification.rst, Report upgrade).
     - * the baseline of both units (runs/report-size-baseline.md)
       * check-report-size at every commit, failing over a bar
     - closed by check-report-size at 198471a, against the baseline of 80aa98c
   * - U2
     - The FIFO is empty with both pointers at 200 when the PLL unlocks. The write side's
       asynchronous reset clears its published pointer to 0, the reader sees 824 committed words,
       or 879 from a capture in mid-change, and sends words of an old lap as a report frame,
       holding the MAC for about 19 us against the 2 us limit.
     - high
     - The record ring resets as a whole through the two-sided handshake of every crossing FIFO,
       and its published pointer is never cleared by one side alone. The builder holds its records
       in core_clk, so a lookup-side fault stops no report frame and no stale word can become one.
     - * tb/top report_resets, a lookup-side reset and a PLL unlock at each of 100 core_clk phases
         of a report frame, once with nothing held and once with frames waiting: passes with the
         testbench of 8c7abea, 1,600 records held at 400 faults all sent whole, none cut
         (runs/report-tests.md)
       * check-unit-report-rules, the ring's one-sided resets: passes at de36776
     - closed by the tests named, run on the RTL of 8aaf0ce (runs/report-tests.md)
   * - U3
     - With the chosen path busy, two whole frames wait and the open frame holds records when the
       lookup side resets. The waiting frames are discarded and counted nowhere, and the open
       frame's count sits in a builder that is in reset or has no clock. When the watchdog lapses
       at line rate about 7 lookups are in flight, their frames are released in bypass, and their
       hits are still reported.
     - medium
     - A record reports a confirmed hit, LATE_DROPS counts the drop decisions that the hold queue
       discarded, and the specification states where REPORT_RECORDS plus REPORT_LOST equals
       CONFIRMED and lists the windows where it does not (Report upgrade, Records sent and lost).
       The builder is in core_clk, so a lookup-side fault no longer stops the count.
     - * the identity checked by the top-level checker in every report test: report_smoke
         passes with the testbench of bf4b989 (CONFIRMED +212 = 179 sent + 33 lost),
         report_resets with that of 8c7abea (1,600 = 1,600 + 0 over the lookup-side faults)
       * statistics, LATE_DROPS of each port for a blocked key decided after ENFORCE_OFF: passes
         with the testbench of 8c7abea
     - closed by the tests named, run on the RTL of 8aaf0ce (runs/report-tests.md)
   * - U4
     - The host writes 8 records a frame where the derived limit is 4. Report frames of about 160
       bytes take 1,280 ns on the wire, and a 64-byte frame whose decision arrives just after one
       starts takes 1,161 + 1,280 = 2,441 ns against the 2 us limit.
     - medium
     - The slot count and the frame length are constants derived from 2,000 ns less the worst
       64-byte latency: 64 bytes and two slots, 1,946 ns at worst. Report words count in the gap
       level, and a report frame starts only at a level of 9 words or less.
     - * tb/top report_latency, a report frame starting as each of a run of 64-byte frames becomes
         ready, and again with the backlog at the start level: passes with the testbench of
         bf4b989, worst 64-byte latency 1,720 ns
     - closed by the tests named, run on the RTL of 8aaf0ce (runs/report-tests.md)
   * - U5
     - core_clk reloads the timestamp holding register every 32 ns while lookup_clk takes it up to
       44 ns after the toggle, so a change from 0x0FFC to 0x1000 can be taken as 0x1FFC or
       0x0000, 4,096 ticks off.
     - low
     - No timestamp crosses. The builder stamps each record in core_clk from the timestamp
       counter itself when it takes the record from the ring.
     - * tb/top report_timestamps, every record's timestamp after its frame's receive timestamp
         and within 2,000 ns of it: passes with the testbench of bf4b989, 326 records across a
         carry into bit 32
     - closed by the tests named, run on the RTL of 8aaf0ce (runs/report-tests.md)
   * - U6
     - The plan of release 1.0 let a report frame start while the level that the MAC compares is
       below the watermark. Started at a level of 19 words, its 11 words put 30 words ahead of a
       64-byte frame behind them before the gap shrink can act, against the 20 words of the
       backlog bound, and that frame can take about 1,003 + (30 + 6 + 6 - 17) x 64 = 2,603 ns.
     - medium
     - A report frame starts only when the hold queue level plus its 11 words is at most the
       watermark of 20, and its words count in that level until they have entered the MAC
       (doc/specification.rst, Report upgrade, Start rule and backlog).
     - * tb/top report_latency with the backlog at the start level, worst 64-byte latency against
         2 us: passes with the testbench of bf4b989, 1,720 ns, 123 report frames started at 9 words
       * line_rate_min and line_rate_mix with reports on REPORT_PORT on the fast segment
     - open until line_rate_min and line_rate_mix run with reporting on
   * - U7
     - The host writes REPORT_SOURCE_LOW after the builder has computed the FCS of a waiting
       report frame and before the frame's header words are sent. The frame leaves with the new
       address and the old FCS, and the collector's MAC discards it as a bad frame.
     - medium
     - The register block keeps an active copy of the header registers and loads it between the
       builder's frames, and the builder copies the header into each frame's own store in the cycle
       that starts the frame's FCS, so a frame's header and FCS always agree. One frame already
       built may leave with the old header.
     - * tb/top report_mode_changes, each report register written in the middle of a report
         frame and at every cycle around a frame's start, every report frame's FCS checked, at
         most one report frame with the old header after a write: passes with the testbench of
         bf4b989, REPORT_SOURCE_LOW written at 25 offsets around a start
     - closed by the tests named, run on the RTL of 8aaf0ce (runs/report-tests.md)

Protocol models
---------------

make model passes on both models at af8ff42, and make model-faults catches every switch of
murphi/faults.txt (runs/review-checks.md, and runs/murphi-ordering.md for the runs that shaped the
models). NO_DRAIN_AT_ACK and NO_DRAIN_ON_MOVE are caught only by the message model. In the cycle
model a lookup decides in the cycle in which its last read data returns and places both bank reads
of a phase in the same cycle, so it never needs the drain. The RTL has a compare stage and lookups
held behind a busy scheduler, so the drains stay, and a row that rested on the cycle model alone
would not show their loss. check-unit-lookup tests both drains directly, holding a lookup's read
back (lookup_straddles_ack and lookup_straddles_move, which pass at aecaedd). Both models also
fence and drain at the ABSENT and TABLE_FULL
completions, which the update engine does not (doc/specification.rst, Operations that write
nothing). Copies of both models without those fences pass as well and reach both outcomes.

Top-level testbench
-------------------

At af8ff42 the top-level testbench had only its smoke test, which failed because the testbench
deposited the update engine's cleared flag on an output driven from a flop (runs/review-checks.md).
At aecaedd the deposit is fixed and the directed tests exist. Ten pass, domain_reset_each and
decision_timeout fail (rows I17 and F9), and power_up_clear, which simulates about 100 ms of the
whole top, gave no result within the time allowed. The runs are in runs/review-checks.md. Tests that
skip the power-up clear and the REBUILD by deposit, as most of them do, say nothing about those two
sweeps. At 40e434b domain_reset_each passes and decision_timeout still fails (row F9).
At 40e434b reset_between_bank_writes failed on its word-pair check, which forgot a command issued
before a reset's last cycle (runs/resets.md). At 64572f4 it passes again, and 30 of the 33 tests
run there pass; decision_timeout, rx_clock_stop and statistics fail (runs/top-tests-merged.md). At
1c636f5 decision_timeout and rx_clock_stop pass, after fixes to the tests alone
(runs/top-fault-tests.md). At 396fda8 the 33 named tests other than rebuild_full, power_up_clear and
aging_stale pass (runs/top-tests-integrated.md), and power_up_clear and aging_stale pass at be6509f
(runs/top-long-runs.md).

Planted faults
--------------

Two planted faults of tests/cases/planted_faults.tsv escaped the check that they were first listed
under. F001 negates the write decode of PHY_CONTROL and F010 adds one to the reset value of
WATCHDOG_PERIOD. At commit 934c3a1 check-host-tb passed with each of them planted, because the
host port testbench read neither value after reset. check-unit-host failed with each of them (40
and 17 failed checks, against none on the clean RTL), and since commit 70df365 check-host-tb fails
on both as well. At 70df365 the planted-faults check failed because check-unit-host failed on the
clean RTL, since it required its tally to be the last line of the log. The check now finds the
tally anywhere in the log (commit 219d72d), and it passes on the clean RTL.

At commit ecd43b5 the planted-faults check still fails, with 6 of its 7 live rows caught. F001 and
F002 are caught by check-host-tb, F005 by check-port-rx-smoke, and F006 and F007 by check-pins.
With F008 planted, which sets the low bits of the register fetch address, check-host-tb hangs until
the 300 s limit of one check, which is not counted as a catch, and check-unit-host then fails it
after 14 s. That uses up the 240 s budget, so F010 is not run and counts as failed. The host port
testbench needs its own time limit well below 300 s, or the budget must allow the hang. The runs
are in runs/review-checks.md.

F011 was drawn from rtl/top/operation_bridge.sv, whose replay of the held operation across a
lookup-side reset only the top-level tests exercise. It sets the bridge's unsent flag after a core
reset, so a zero operation (NOP) that nobody queued goes to the lookup side, which completes it as
BAD_OPCODE, and the bridge drops the completion. At ea66f30 it escaped both top-smoke and
top-reset-smoke. The smoke test now requires BAD_OPCODE (counter 79) to read 0, since it queues no
operation that the lookup side rejects, and at 8d7226d F011 is caught by top-smoke in 296 s. The
row needs two builds of the top-level testbench, so the planted-fault check now allows 900 s per
check and starts its last row up to 1,500 s after it begins.

F012 and F013 hold two faults of the lookup crossings that the lookup-side unit testbench let
through. They were placed by hand rather than drawn, so their seed column holds a dash, and each
names check-unit-lookup alone, so that no top-level test can catch them in its place. F012 takes
the port hold away from the flush synchronizer, so a port reset flushes none of the port's lookups
(the specification, Reset of each domain). F013 makes each return FIFO 16 words deep against the
32 words of the specification (Buffers and queues), which equal the read credits of each bank
scheduler.

With either fault planted by hand in a copy of commit bddd30b, the unit testbench passed all 21 of
its tests. It timed each flush from the unit's own port_flush output, so a flush that never came
was never expected, and the lookup side takes a returned word in every cycle, so no more than a few
words ever waited in a return FIFO. Since commit 01abd85 the testbench times each flush from its
own port hold. A lookup still undecided at the fourth lookup_clk edge that samples the hold (two
synchronizer flops and the decision FIFO's registered hold) must never decide. The testbench also
fails on a return word written into a full return FIFO and on a read placed beyond the 32 credits.
Two new tests hold the return side by hiding its words from the unit. returns_held lets lookups
take all 32 credits of both banks and then releases the words, and port_reset_reads_held resets
each port in turn for its shortest time while at least eight of its lookups wait for held read
data. They add about 9 us of simulated time, and the run of all 23 tests took 60.5 s against
62.2 s for the 21 tests of bddd30b, side by side on a loaded machine (runs/unit-lookup-crossing-faults.md).

.. list-table:: check-unit-lookup with each fault, seed 1
   :header-rows: 1

   * - RTL
     - Testbench of bddd30b
     - Testbench of 01abd85
   * - unchanged
     - 21 passed
     - 23 passed
   * - flush input tied low, ``.d(port_hold & '0)``
     - 21 passed, one decision of an old epoch delivered
     - 2 failed: port_flush (2 errors) and port_reset_reads_held (48)
   * - F012, the connection deleted
     - fails in lint
     - fails in lint, and with lint skipped the same 2 tests fail with the same errors
   * - F013, return FIFOs 16 deep
     - 21 passed
     - 2 failed: returns_held (1,423 errors) and port_reset_reads_held (132), with 20 words of
       each bank written into a full FIFO

No operator of the fixed list applies to the lines of the flush synchronizer, so F012 uses
delete-line, the nearest operator that reproduces the fault, on the line that connects the hold.
The deleted connection leaves the synchronizer's input open and port_hold unread, and Verilator's
lint reports both, so check-unit-lookup fails in its lint step within seconds, before the testbench
runs. Any edit that removes the connection leaves port_hold unread in the same way. The
lint-clean form in the table, and F012 with the lint step skipped, were run by hand on copies, so
the planted-fault check itself shows only the lint catch of F012. F013 fits constant-minus on the
FIFO's DEPTH_LOG2 exactly.

At commit b263af1 check-planted-faults catches all ten live rows in 1,030 s, on a machine with a
load average of 20 to 30. check-unit-lookup catches F012 in 3 s and F013 in 105 s, after its
baseline run of 100 s, so the two rows add about 210 s to the check. F013, the last row, started
about 920 s after the check began, inside the 1,500 s budget.

Note that the lookup side never drops its return ready, so returns_held tests the return FIFOs and
the credits with a stall that the unit cannot produce itself.

How this review was done
------------------------

The table was built by working each case through the specification step by step: frames, lookups and
operations were followed cycle by cycle through the stated stages, FIFOs and resets, and every
budget was computed again from its stated figures. A row records only a fault whose failing case can
be shown with the design as it was written at the time, and its fix is the rule that now stands in
the specification. Rows I1 to I5 were found by the unit testbenches, the packer and the work on the
crossing FIFOs, and rows I6 to I8 by computing the SRAM budget again for the fabric capture and by
tracing the statistics path for the port reset rule. Rows I9 to I17 were found by synthesizing and
placing the lookup side and the whole top, by comparing shun_top with the specification, by
measuring the lookup side against the budgets and by the top-level tests, and rows I18 and I19 by
the reset sequencing and the registered crossing FIFOs. Row I20 was found by the top-level test that
arranges the worst latency case, and row I21 by the line-rate test with clock offsets. Rows I6, I7 and I14 rest
on assumed device figures, marked as such in doc/timing_budget.rst.

A row was closed only after the check that it names had been run on the commit given in the row
and had passed. Rows whose tests pass in part name the passing part and stay open.
