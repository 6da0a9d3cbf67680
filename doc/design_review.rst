Design review
=============

This table holds every fault found in the design, one row each, with the case that shows it, the
fix now in doc/specification.rst and the test or run that must cover it. A row stays open until
that test or run exists and passes. Rows R1 to R8 come from the review of the architecture, S1 to
S5 from the second review of the update ordering, and F1 onwards from working the specification
itself.

Severity is high when the fault breaks a guarantee to the customer in ordinary operation or after
a single reset, medium when it needs a fault, a reset at a chosen moment or hostile traffic, and
low when it needs an upset in the SRAM or an outage of months.

The tests are named as follows. The Murphi models are murphi/messages.m and murphi/pipeline.m, run
by make model. The C++ model has its unit tests (make check-model-unit) and its full-size studies
(make studies, with records in runs/). The RTL tests are directed tests of the top-level
testbench tb/top, except sram_reset_write_offsets, which runs in the SRAM controller's own
testbench. A test marked "to be written" has no name in the test plan yet.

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
     - tb/top latency_behind_long
     - open
   * - R2
     - Port 1's link drops with two lookups in flight. Its decision FIFO refuses them, the drain
       barrier waits for the whole outage and no operation is acknowledged on either segment.
       Holding the decisions instead lets an old verdict release a new frame after the restart.
     - high
     - Crossing FIFOs reset as a whole, a reset port's lookups flushed and counted as decided,
       a 4-bit port epoch in every decision, TX_ER on the partner's open frame.
     - tb/top link_drop_midtraffic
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
     - * sram_reset_write_offsets
       * tb/top domain_reset_each with the rebuild
     - open
   * - R6
     - At second 16,776,000 an insert with a TTL of 3,600 s stores expiry 2,384, which a plain
       compare takes as expired, so the acknowledged key passes.
     - medium
     - Expiry compared as a signed 24-bit difference, TTL above 2^23 - 2 s rejected with
       TTL_REJECTED.
     - * tb/top ttl_wrap and ttl_rejected
       * make check-model-unit
     - open
   * - R7
     - 1.5 million live keys and 100,000 new keys a second at a 15 s TTL. With a 10 s scan about
       500,000 dead entries stay, occupancy passes the cuckoo threshold and inserts fail.
     - medium
     - The scan runs every second (a pass takes 0.75 s) and an insert reuses an expired slot at
       once, retiring its occupant.
     - make studies, churn study at full size (no insert failures allowed)
     - open
   * - R8
     - (1 - e^(-0.1875))^4 is 0.085%, not 0.07%, and churn counts more keys.
     - low
     - Figure corrected to 0.085% at 1.5 x 2^20 keys. The study counts expired entries awaiting
       reclamation and replay over-counts. The 1% limit holds with a margin of 7.6 x or more.
     - make studies, false-positive study with random and clustered keys
     - open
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
       * make check-model-unit
     - open
   * - S4
     - Byte parity for every word leaves no room in the entry, which has 71 bits of content in
       72, so the entry format cannot be built as stated.
     - medium
     - Byte parity only in filter words, one odd parity bit over the whole 72-bit entry.
     - * make check-model-unit (every single-bit error in an entry stops a match)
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
     - * make check-model-unit (flip each bit of invalidated and empty entries)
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
     - tb/top request_hold (to be written), with the lookup engine held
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
     - The host port completes REBUILD with BAD_OPCODE, without passing it on, while enforcement
       is enabled.
     - tb/top rebuild_enforcing (to be written)
     - open
   * - F8
     - The PLL loses lock after the SRAM took a write address and before its data edge. When the
       clock returns the controller is in reset and drives nothing, and the SRAM stores a
       floating word. A torn entry with good parity is a phantom key that REBUILD then counts.
     - low
     - The controller's pin registers have no asynchronous reset and finish the data cycle on
       the first edges after the clock returns. The clock plan gates sram_clk cleanly while the
       PLL is unlocked.
     - sram_reset_write_offsets, with a clock stop at every offset
     - open
   * - F9
     - The lookup engine stops deciding while its clocks run (a lost return credit). Each waiting
       frame times out after 32.8 us and is released, frames of acknowledged keys included, with
       no fault and no bypass.
     - medium
     - A decision timeout is a fault: both segments go to bypass, the lookup reset is pulsed and
       the event is counted.
     - tb/top decision_timeout (to be written), with the lookup engine held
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

How this review was done
------------------------

The table was built by working each case through the specification step by step: frames, lookups
and operations were followed cycle by cycle through the stated stages, FIFOs and resets, and every
budget was computed again from its stated figures. A row records only a fault whose failing case
can be shown with the design as it was written at the time, and its fix is the rule that now
stands in the specification. No test named in the table had been run when it was written, so every
row is open.
