Design review
=============

This table holds every fault found in the design, one row each, with the case that shows it, the
fix now in doc/specification.rst and the test or run that must cover it. A row is closed only when
every test or run that it names exists and passes, and the row then names the run that closed it.
The lines of those runs are kept in runs/review-checks.md. Rows R1 to R8 come from the review of
the architecture, S1 to S5 from the second review of the update ordering, F1 to F11 from working
the specification itself, I1 to I5 from building and testing the units, and I6 to I8 from working
the budgets and the statistics path again after those fixes.

Severity is high when the fault breaks a guarantee to the customer in ordinary operation or after
a single reset, medium when it needs a fault, a reset at a chosen moment or hostile traffic, and
low when it needs an upset in the SRAM or an outage of months.

The tests are named as follows. The Murphi models are murphi/messages.m and murphi/pipeline.m, run
by make model, and neither is in the repository yet. The C++ model has its unit tests (make
check-model-unit) and its full-size studies (make studies, record in runs/model-studies.md). The
unit testbenches are tb/unit/port_rx (check-unit-port-rx), tb/unit/port_tx (check-unit-port-tx),
tb/unit/sram_ctrl (check-unit-sram-ctrl, which contains sram_reset_write_offsets and
sram_clock_stop_write_offsets) and tb/unit/host (check-unit-host). The host port testbench
tb/host runs as check-host-tb and the SRAM controller's smoke test as check-sram-smoke. A name
that starts with tb/top is a directed test of the top-level testbench, which has only its smoke
test in the repository so far, so every row that names another tb/top test is open. A test marked
"to be written" has no name in the test plan yet.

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
     - * tb/top latency_behind_long
       * check-unit-port-tx cut_through and tx_er_on_bad_trailer, the transmit side alone (pass)
     - open
   * - R2
     - Port 1's link drops with two lookups in flight. Its decision FIFO refuses them, the drain
       barrier waits for the whole outage and no operation is acknowledged on either segment.
       Holding the decisions instead lets an old verdict release a new frame after the restart.
     - high
     - Crossing FIFOs reset as a whole, a reset port's lookups flushed and counted as decided,
       a 4-bit port epoch in every decision, TX_ER on the partner's open frame.
     - * tb/top link_drop_midtraffic
       * check-unit-port-rx port_reset_mid_frame and port_reset_core_first, check-unit-port-tx
         stream_reset_mid_frame and stale_and_late_decisions, each stream alone (pass)
     - open
   * - R3
     - Key K expires, the scanner reads its bucket and queues a delete, the host refreshes K and
       is acknowledged, and the queued delete then removes K, so K passes.
     - high
     - The scanner queues conditional deletes that read both buckets again and remove only
       copies expired at that read.
     - * murphi/messages.m
       * tb/top age_delete_vs_refresh
     - open
   * - R4
     - A host-commanded lookup reset, or a LOCK drop shorter than the synchronizer, discards
       in-flight lookups without bypass, and the orphaned frames reach the decision timeout.
     - medium
     - Every lookup-side or SRAM-side reset sets the fault asynchronously, and bypass releases
       undecided frames.
     - tb/top domain_reset_each, with a one-cycle LOCK drop
     - open
   * - R5
     - The SRAM controller is reset after a write address is out and before its data. The SRAM
       stores an undriven bus, an all-zero filter word would pass even parity and clear seven
       other keys' counters.
     - medium
     - Reset only at a command boundary, odd parity, bad lanes saturated on update, REBUILD
       required after any lookup-side or SRAM-side reset.
     - * sram_reset_write_offsets (passes in all four runs of check-unit-sram-ctrl)
       * tb/top domain_reset_each with the rebuild
     - open
   * - R6
     - At second 16,776,000 an insert with a TTL of 3,600 s stores expiry 2,384, which a plain
       compare takes as expired, so the acknowledged key passes.
     - medium
     - Expiry compared as a signed 24-bit difference, TTL above 2^23 - 2 s rejected with
       TTL_REJECTED.
     - * tb/top ttl_wrap and ttl_rejected
       * make check-model-unit (passes)
     - open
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
     - * murphi/pipeline.m
       * tb/top domain_reset_each
     - open
   * - S2
     - K is deleted by clearing the valid bit. Key J with the same upper tag bits is then written
       into the slot, word 0 first, and a reset drops word 1. The slot holds K's whole entry with
       good parity again, and the deleted K drops.
     - high
     - Fill word 1 first and word 0 with the valid bit last, invalidate word 0 first, and place
       the two words of an entry back to back for reads and writes.
     - * tb/top entry_word_order
       * murphi/pipeline.m
     - open
   * - S3
     - A filter lane has a flipped bit. An update of another counter in the word recomputes
       every lane's parity, so a count upset to zero now looks good, and a blocked key passes.
     - high
     - On update, every lane with bad parity is set to 15 in both counters with good parity and
       counted. Lookups treat a bad lane as nonzero.
     - * tb/top parity_update_saturates
       * make check-model-unit (passes)
     - open
   * - S4
     - Byte parity for every word leaves no room in the entry, which has 71 bits of content in
       72, so the entry format cannot be built as stated.
     - medium
     - Byte parity only in filter words, one odd parity bit over the whole 72-bit entry.
     - * make check-model-unit (its entry parity test passes)
       * tb/top entry_word_order
     - open
   * - S5
     - A reset clears the second counter at second 5,000,000 and keeps the tables. An entry due
       to expire at 5,003,600 now lives for 58 days, and an entry with an expiry above 2^23 looks
       expired, so an acknowledged key passes.
     - high
     - The second counter has no reset but power-up, which also clears both banks. The lookup
       side's copy is invalid after a lookup reset and reloaded before any lookup or aging step.
     - * tb/top domain_reset_each (second unchanged by every reset)
       * tb/top ttl_wrap
     - open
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
     - * murphi/pipeline.m, with a reset that drops each command FIFO's contents
       * tb/top domain_reset_each
     - open
   * - F2
     - A lookup reset between a move's copy and its erase leaves key V in both banks, counted
       once. After V expires, an insert retires V's copy in bank A and decrements, then aging
       finds the copy in bank B and decrements again. A counter shared with a live key reaches
       zero and that key passes.
     - high
     - A retire is a conditional delete of the occupant's key, reading its other bucket. Counters
       are decremented only when a copy was invalidated and no valid copy is left.
     - * make check-model-unit, interrupted move then retire and aging
       * murphi/messages.m
     - open
   * - F3
     - A delete writes word 0 as zero, and word 1 keeps a live expiry. If word 1 has even parity,
       one upset of the valid bit makes a valid entry with good parity for an IPv4 source that
       was never inserted, which drops whenever its filter counters are nonzero.
     - low
     - Invalidation writes word 0 as {0, ~w[34], w[33:0]} and the empty entry is 36'h1 and 0, so
       invalid entries keep odd parity and an upset of the valid bit gives bad parity.
     - * make check-model-unit (flip each bit of invalidated and empty entries), to be written:
         the model still writes word 0 as zero
       * tb/top entry_word_order
     - open
   * - F4
     - Four ports each receive back-to-back 30-byte frames with shunned IPv4 sources, one lookup
       every 100 ns (9 cycles) with every filter hit, not one per 168 ns slot. The load is 71% of
       the scheduler slots, not 44%, and a return FIFO of 16 credits shared with updates and
       aging throttles lookups, so the request FIFOs fill.
     - medium
     - The lookup side is sized for 9 cycles a lookup (71% of scheduler slots), with 32 credits
       per bank and at most 4 each for updates and aging.
     - tb/top runt_flood (to be written)
     - open
   * - F5
     - Key hashing offers a request for one cycle and passes the frame locally if the request
       FIFO is full. A short stall of the lookup engine lets a frame of an acknowledged key pass,
       seen only in a statistic.
     - high
     - A request is held and offered until taken, and the stream holds if the next frame's
       request is ready first. Only bypass or a FIFO in reset passes a frame locally.
     - * tb/top request_hold (to be written), with the lookup engine held
       * check-unit-port-rx request_held, the stream alone (passes)
     - open
   * - F6
     - The PLL fails and the device stays in bypass for 100 days. After recovery the host runs
       REBUILD and enables enforcement. Entries that had expired are 2^23 s past expiry, their
       signed difference is positive again, REBUILD counts them, and keys whose TTL expired drop.
     - low
     - The core counts seconds since the last complete aging pass. At 2^22 s the tables are
       stale, and enforcement cannot be enabled until CLEAR has completed.
     - * tb/top aging_stale (to be written), with the second counter forced forward
       * make check-model-unit
     - open
   * - F7
     - The host sends REBUILD during traffic. Every counter is empty for about 23 ms before the
       recount, and frames of acknowledged keys pass.
     - medium
     - The host port completes a REBUILD that reaches the head of its command FIFO while
       STATUS.BYPASS reads 0 with BAD_OPCODE, without passing it on (doc/interface.rst,
       Operations).
     - tb/top rebuild_enforcing (to be written). The host port does not refuse REBUILD yet.
     - open
   * - F8
     - The PLL loses lock after the SRAM took a write address and before its data edge. When the
       clock returns the controller is in reset and drives nothing, and the SRAM stores a
       floating word. A torn entry with good parity is a phantom key that REBUILD then counts.
     - low
     - The controller's pin registers have no asynchronous reset and finish the data cycle on
       the first edges after the clock returns. The clock plan gates sram_clk cleanly while the
       PLL is unlocked.
     - sram_clock_stop_write_offsets, a clock stop at every offset (passes in all four runs of
       check-unit-sram-ctrl). The clock plan does not gate sram_clk yet, and no test covers it.
     - open
   * - F9
     - The lookup engine stops deciding while its clocks run (a lost return credit). Each waiting
       frame times out after 32.8 us and is released, frames of acknowledged keys included, with
       no fault and no bypass.
     - medium
     - A decision timeout is a fault: both segments go to bypass, the lookup reset is pulsed and
       the event is counted.
     - * tb/top decision_timeout (to be written), with the lookup engine held
       * check-unit-port-tx decision_timeout, the release alone (passes). The fault and the
         lookup reset pulse are not in the RTL yet.
     - open
   * - F10
     - The host enables enforcement while a 2,048-byte frame that started in bypass is queued.
       It never had a request, so the hold queue would wait for its decision until the timeout.
     - low
     - Bypass is sampled once per frame at its start, and a frame that started in bypass passes.
     - tb/top domain_reset_each, enabling enforcement again in mid-traffic
     - open
   * - F11
     - An insert takes a slot whose valid entry has bad parity and writes word 1 first. A reset
       drops word 0, and the old valid word 0 with the new word 1 has good parity half the time,
       a phantom key.
     - low
     - A slot that holds a valid entry, good parity or bad, is invalidated before its word 1 is
       overwritten.
     - * make check-model-unit
       * tb/top entry_word_order
     - open
   * - I1
     - The host sets CONTROL.LOOKUP_RESET while the SRAM controller takes a write from the command
       FIFO. The lookup side's reset cleared the FIFO's sram_clk side asynchronously, so the
       command that the controller was registering changed between two sram_clk edges, and a
       write with the address of one command and the data of another could reach the pins.
     - medium
     - Each side of a crossing FIFO takes the other side's reset through a two-flop synchronizer on
       its own clock, so none of its outputs changes between its clock edges (commit 9cc5c87).
     - tb/top domain_reset_each with a lookup reset alone in mid-traffic
     - open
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
     - closed by check-unit-port-rx at b769ac8
   * - I5
     - The host reads STAT_HIGH[i] alone, or CURRENT_SECOND before TIMESTAMP_HIGH. The host port
       fetches the next word before the host samples it, and it captured the high half on that
       fetch, so a word the host never sampled changed STAT_HIGH, TIMESTAMP_HIGH or
       STATUS_DETAIL, against the rule that only sampled words have side effects.
     - medium
     - Side effects are committed when the word's eighth nibble is sampled (commit 5e87fd9).
     - check-host-tb: unsampled fetch of STATUS_HEAD changes nothing, unsampled fetch of
       TIMESTAMP_LOW changes nothing, statistics high half captures
     - closed by check-host-tb at 70df365
   * - I6
     - With capture in fabric flops the input delay from pad to flop is taken as 1.0 to 2.6 ns,
       against 0.8 to 1.6 ns into an I/O cell. Bank A's capture edge at step 0 then comes 0.53 ns
       before the latest opening of its data window plus setup and clock skew, and bank B's at
       step 2 0.47 ns before, so reads return wrong data at the slow corner.
     - high
     - Capture phases of steps 3 and 4 (doc/timing_budget.rst, Read capture), with 0.10 ns and
       0.08 ns of margin on assumed figures. The capture flops must sit beside their pins and the
       routed pin-to-flop delays must be checked against the budget.
     - * check-unit-sram-ctrl at the new input delays and phases (to be written)
       * a check of the routed pin-to-capture-flop delays (to be written)
     - open
   * - I7
     - The first write after a read or an idle cycle is on the DQ pins only when dq_oe has
       reached them. dq_oe is one fabric flop for all 36 pins of a bank, spread over two I/O
       banks. Once its route lags the write data by more than 1.2 ns, the data misses the SRAM's
       setup and the write stores a wrong word.
     - high
     - Drive the enable from a flop per pin or per lane beside the pins, or from the pin's
       tristate register on sram_clk, and hold its lag within 1.0 ns, which leaves 0.20 ns of
       setup (doc/timing_budget.rst, Address, controls and write data).
     - a check of the routed dq_oe paths (to be written)
     - open
   * - I8
     - Port 1's link drops while port 0 receives frames for it. The hold queue discards them and
       counts them, but the statistics path takes no event from a port's counters while either
       port of the pair is in reset, so TX_DISCARDED never grows. A frame from port 1 cut short
       by the reset is counted in no RX_OVERFLOWS either.
     - low
     - Statistics are cleared by the core reset alone and count every event during a port reset
       (doc/specification.rst, Reset of each domain).
     - tb/top link_drop_midtraffic, checking TX_DISCARDED and RX_OVERFLOWS (to be written)
     - open

Planted faults
--------------

Two planted faults of tests/cases/planted_faults.tsv escaped the check that they were first listed
under. F001 negates the write decode of PHY_CONTROL and F010 adds one to the reset value of
WATCHDOG_PERIOD. At commit 934c3a1 check-host-tb passed with each of them planted, because the
host port testbench read neither value after reset. check-unit-host failed with each of them (40
and 17 failed checks, against none on the clean RTL), and since commit 70df365 check-host-tb fails
on both as well. The planted-faults check itself fails at 70df365, with 3 of its 7 live rows
passing, because check-unit-host fails on the clean RTL at the baseline and every row that lists
it (F001, F002, F008 and F010) fails with it. Its testbench passes every check, but the check
requires the tally to be the last line of the log, and Icarus prints the $finish line after it.
The runs are in runs/review-checks.md.

How this review was done
------------------------

The table was built by working each case through the specification step by step: frames, lookups
and operations were followed cycle by cycle through the stated stages, FIFOs and resets, and every
budget was computed again from its stated figures. A row records only a fault whose failing case
can be shown with the design as it was written at the time, and its fix is the rule that now
stands in the specification. Rows I1 to I5 were found by the unit testbenches, the packer and the
work on the crossing FIFOs, and rows I6 to I8 by computing the SRAM budget again for the fabric
capture and by tracing the statistics path for the port reset rule. Rows I6 and I7 rest on assumed
device figures, marked as such in doc/timing_budget.rst.

A row was closed only after the check that it names had been run on the commit given in the row
and had passed. Rows whose tests pass in part name the passing part and stay open.
