Protocol models
===============

Two Murphi models check the ordering of lookups and updates on the lookup side
(doc/specification.rst, sections Lookup and Updates) before its RTL is written. murphi/messages.m is
the message model: the host, the update engine, each bank's command FIFO and SRAM, the lookup engine
and the ports exchange messages, and any message that a state does not expect is an error.
murphi/pipeline.m is the cycle model: one rule is one lookup_clk cycle of the two bank schedulers,
the in-order command FIFOs, the in-flight lookup table and the drain barrier, with the SRAM side of
each bank free to stall. Both are checked with rumur, and both pass. The figures below come from the
runs in runs/murphi-ordering.md. make model and make model-faults gave the same results again at
commit af8ff42 (runs/review-checks.md).

Both models follow the design rules of the specification: acknowledgment only after a fence in
each bank and the drain, fill with word 1 first, a fence between dependent writes in different
banks, a move made as copy, fence and drain, erase, conditional aging deletes, decrements only
when no valid copy of the key is left, flushed lookups that keep their in-flight entry until their
reads return, and the core side's replay of the held operation after a lookup-side reset.

Size
----

Each model is built at the smallest size at which the requests that the protocol orders can meet.

.. list-table:: Model size
   :header-rows: 1
   :widths: 28 18 54

   * - Element
     - Size
     - Why this is the smallest that collides
   * - Keys
     - 2
     - One key is the subject of a guarantee, the other shares its buckets and filter words, so an
       operation on one can disturb the other.
   * - Banks, buckets, slots
     - 2 banks, 1 bucket each, 1 slot each
     - Both keys have the same two candidate buckets, so every insert meets the other key. Two
       banks are needed for the fence per bank and for a move that crosses banks.
   * - Filter words
     - 1 per bank, one counter of each key in each
     - Every counter write rewrites the other key's counter, which is the read, modify and write
       hazard. A key's four counters in two words per bank act alike, so one word per bank stands
       for them.
   * - Counter range
     - 0 to 3, 3 saturated
     - Room for one key, a replay over-count and saturation.
   * - Lookups in flight
     - 2 entries, 2 ports
     - A port reset flushes one lookup while the other port's lookup goes on, and a flushed
       entry can meet a newer lookup.
   * - Operations
     - 1 at a time
     - The update engine runs one operation at a time.
   * - Command FIFO depth
     - 8 (messages), 4 (pipeline)
     - Deep enough that an operation's writes and both lookups' reads fit, so a reset can drop
       any suffix of them.

An entry is word 0 (valid, tag half 0) and word 1 (tag half 1, expiry). The two tag halves hold a
key number, so a lookup that sees a valid word 0 with a word 1 of another key has seen a torn
entry. Expiry is live or expired, and one expiry step makes every stored expiry expired.

Message model
-------------

The message model has these parts:

* the host, which holds one operation (INSERT or DELETE of either key, or REBUILD after a fault)
  until its completion arrives and sends it again after a lookup-side reset;
* the update engine, which reads both buckets and both filter words, chooses its writes, places
  them in the command FIFOs, waits for fences and the drain, and sends the completion;
* a command FIFO and SRAM per bank, which complete the head command at any time;
* the lookup engine with two in-flight entries, each placing its filter reads, then each bucket
  read separately, and deciding at any later step;
* two ports, each with one frame waiting for a decision, and an epoch;
* the aging scanner, which queues a conditional delete for an expired entry that it sees;
* an SRAM-side reset, a port reset of port 0 and one expiry step.

A read returns the data of every write placed ahead of it, because the command FIFO is in order and
the update engine is the only writer. The message model therefore takes a read's data when the read
is placed and lets the reader act at any later step. The update engine starts an operation only
once the writes ahead of its reads are complete, because its reads return after them. A lookup may
decide before the writes ahead of its reads are complete, which allows more behaviour than the
hardware has.

The insert takes the first free slot, or retires the first expired occupant. With two keys no move
is ever forced, so the model also lets an insert move the other bucket's occupant into the free slot
and take its place. That move stands for the moves of a full table.

One run of the message model allows two host operations (besides replays and the REBUILD), one
expiry step, one SRAM-side reset and one port reset. Only key 1 is looked up, as the two keys are
interchangeable, and a request takes the lowest free in-flight entry.

Cycle model
-----------

In each cycle of the cycle model:

#. the SRAM side of both banks, or of one bank only, completes its head command and returns read
   data to the requester;
#. lookups whose data is all back end their phase, so a phase 1 decides pass or starts phase 2, and
   a phase 2 decides;
#. a port reset that reached the lookup side flushes that port's lookups;
#. a request may arrive at the first idle port and take a free in-flight entry, and both of its
   filter reads are handed to the schedulers;
#. the update engine starts an operation, takes its read data, or takes the next step once its
   programmed commands are placed and its fences and drain are done;
#. each bank scheduler places one command: the second word of a locked update pair, else a lookup
   read, else the update engine's next command in program order, else the aging source;
#. if a write was placed in this cycle, every lookup issued so far is marked against the drain.

The update engine reads each bank with one command that returns the bucket and the filter word, and
a lookup's bucket read is one command, since the scheduler places an entry's two words back to
back. Entry writes are two commands, locked together, so a reset can fall between them. Planning
an operation is a separate rule that runs before the next cycle.

One run of the cycle model allows one host operation (besides a replay and the REBUILD) from each
of three starting tables: empty, key 1 inserted and acknowledged, and key 1 expired. The two
filled tables stand for a first operation that has completed, so a move of key 1, a refresh racing
its aging delete and a delete of an acknowledged key each need only the one operation. A table that
starts with key 2, or with a replay over-count, is not a starting point.

Checks
------

.. list-table:: Checks in both models
   :header-rows: 1
   :widths: 20 50 30

   * - Property
     - How it is checked
     - Error when it fails
   * - Acknowledged insert
     - When a lookup of key k decides pass while an INSERT of k has been acknowledged since the
       last DELETE of k was issued and since the last expiry step.
     - lookup passed a key after its insert was acknowledged
   * - Acknowledged delete and expiry
     - When a lookup of key k decides drop after a DELETE of k was acknowledged, or after an
       expiry step, with no INSERT of k issued since.
     - lookup dropped a key after its delete was acknowledged or its TTL expired
   * - Torn entry
     - When a lookup reads a valid word 0 with a word 1 of another key.
     - lookup saw a torn entry
   * - Counters never below
     - At every placement, in the view that every placed write is done, every counter of a key
       with a valid copy is nonzero. A decrement of a zero counter is an error too.
     - counter below the keys that use it, counter decremented below zero
   * - Counters exact
     - After each operation, unless a REBUILD is due, each counter equals 1 if its key has a valid
       copy and 0 if not.
     - counter differs from the keys that use it
   * - Other keys' counters
     - When the SRAM completes a filter write, every counter that the operation may not change
       equals the value in the SRAM.
     - operation changed another key's counter
   * - Ownership
     - Every write that the SRAM completes comes from the update engine, and a host operation runs
       only while the engine is busy with it.
     - entry write from outside the update engine, invariant one operation at a time
   * - Order
     - Read data, fences and decisions reach only a requester that waits for them; read data of a
       flushed lookup never reaches a newer lookup in its entry.
     - read data of a discarded lookup reached a reused slot, and the other unexpected-message
       errors
   * - Deadlock
     - rumur's deadlock check (stuttering), and the liveness properties that every operation
       completes and every lookup decides from every reachable state.
     - deadlock, liveness property violated

The guarantees are checked at the lookup's decision, which is where the specification fixes a
frame's verdict. Lookups that are flushed, or that are lost in a reset and bypass, decide nothing.

What the models leave out
-------------------------

Both models leave out:

* more than two keys, more than one slot per bucket, and move chains longer than one;
* CLEAR, the core reset, the decision timeout, the rx_clk reset and the host watchdog;
* filter and entry parity errors and the saturation of bad lanes, except that a REBUILD may keep a
  torn entry whose single parity bit happens to be good;
* the 24-bit expiry compare and its wrap, which the expiry step stands for;
* the aging scanner's reads, since the aging delete decides on its own reads;
* return FIFOs, credits and the latency of the crossings, which the SRAM's freedom to stall covers;
* an expiry while an INSERT is outstanding, since a TTL of at least 1 s outlasts any operation;
* a second reset of a port before its first has reached the lookup side, and any reset of port 1;
* TTL_REJECTED and BAD_OPCODE, which the host port completes itself;
* the REBUILD's empty filter words and increments, which the models replace by one write of the
  final counts per filter word, since no lookup runs during a REBUILD.

The message model also leaves out the schedulers, lookup priority and the locks, which the cycle
model has, and lets a lookup decide before the writes ahead of its reads are complete. The cycle
model also leaves out a cycle in which neither bank's SRAM side makes progress, a second host
operation in one run, and any delay between a lookup's last read data and its decision.

A run of the message model with three host operations was made once, on an earlier version, and
found no error in 657 s, beyond the five-minute limit, so make model keeps two.

Rules fixed by the models
-------------------------

Writing the models needed these rules. Each is now in the specification, except rule 4, which the
specification settles the other way.

#. A lookup-side reset alone resets the command FIFOs on both sides, so it drops placed writes just
   as an SRAM-side reset does, and the acknowledgment after a fence covers both.
#. A write in one bank that depends on a write of the same operation in the other bank waits for a
   fence of that bank. Without it a DELETE whose decrement completes in one bank while its
   invalidation is dropped in the other is replayed onto a zero counter (NO_CROSS_BANK_FENCE below).
#. A decrement is made only when the operation has invalidated a copy and no valid copy of the key
   is left, for DELETE, AGE_DELETE and the retire of an expired occupant alike, and a retire
   invalidates every expired copy of the occupant in both of its buckets.
#. The models end every host operation with a fence in each bank and the drain, including one that
   writes nothing (DELETE of an absent key, TABLE_FULL). The specification (Operations that write
   nothing) lets those two outcomes complete once their reads are back, and the update engine and
   the C++ model do so. In the models those fences cover no write, because the engine starts an
   operation only when no write is queued, and the drain waits for no lookup, because only the
   operation's own writes mark lookups against it. The fences only delay the completion, so a
   lookup that decides after the reads and before the fences return is not checked against an
   ABSENT completion. Copies of both models that complete these outcomes without fence and drain
   pass too, and reach both outcomes (runs/review-checks.md), but the committed models still fence.
#. An aging delete has no fence and no drain at its end and is not replayed. A lookup-side reset
   discards the aging queue, and the scanner finds the entry again.
#. The update engine starts an operation's writes only after its reads have returned, so it never
   acts on a write that a reset can still drop.
#. A flushed lookup counts as decided for the drain at once and keeps its in-flight entry until
   every read that it had placed has returned.
#. The lookup engine may flush a reset port's lookups after the port has left reset. A decision of
   a lookup of the old epoch is then dropped at the port by its epoch, and a decision for a port in
   reset is discarded. The epoch must not wrap before the flush is done, so a port cannot be reset
   twice within the time that its reset takes to reach the lookup side.
#. The drain of a write covers every lookup issued up to the end of the cycle in which the write is
   placed.
#. Host operations may run between a lookup-side or SRAM-side fault and the REBUILD, and the
   counters must then still never fall below the keys that use them. Only the exact count waits
   for the REBUILD.
#. A REBUILD that finds a torn entry with good parity keeps it, so the order of the fill, not the
   parity, is what keeps torn entries out of the table.
#. The aging scanner never writes. It only queues a key for the update engine.

Fault switches and counterexamples
----------------------------------

Each model has a constant for each ordering fault of the plan, with the row of
doc/design_review.rst that found it where there is one. With the constant set to true the model
makes that fault, and make model-faults requires the check given in murphi/faults.txt to report it.
Each counterexample becomes a directed test. At commit aecaedd every one of them is a test of the
lookup side's unit testbench (check-unit-lookup), and two are also tests of the top-level testbench.
Each of these tests passes at aecaedd, although check-unit-lookup as a whole fails there on another
test, clear_interrupted (runs/review-checks.md).

.. list-table:: Fault switches
   :header-rows: 1
   :widths: 25 8 22 22 23

   * - Switch
     - Row
     - Caught in messages.m by
     - Caught in pipeline.m by
     - Test
   * - ACK_AT_PLACEMENT
     - S1
     - acknowledged insert
     - acknowledged insert
     - check-unit-lookup reset_before_completion
   * - NO_DRAIN_AT_ACK
     - none
     - acknowledged insert
     - not caught
     - check-unit-lookup lookup_straddles_ack
   * - MOVE_WITHOUT_FENCE
     - F1
     - acknowledged insert
     - acknowledged insert
     - check-unit-lookup reset_during_move
   * - NO_DRAIN_ON_MOVE
     - none
     - acknowledged insert
     - not caught
     - check-unit-lookup lookup_straddles_move
   * - UNCONDITIONAL_AGE_DELETE
     - R3
     - acknowledged insert
     - acknowledged insert
     - tb/top and check-unit-lookup age_delete_vs_refresh
   * - WORD0_FIRST_ON_FILL
     - S2
     - torn entry
     - torn entry
     - tb/top and check-unit-lookup entry_word_order
   * - REUSE_SLOT_ON_PORT_RESET
     - R2
     - order
     - order
     - check-unit-lookup link_drop_stale_return
   * - PORT_RESET_KEEPS_DRAIN
     - R2
     - liveness
     - liveness
     - check-unit-lookup link_drop_drain
   * - SCANNER_INVALIDATES
     - none
     - ownership
     - ownership
     - check-unit-lookup scanner_never_writes
   * - NO_CROSS_BANK_FENCE
     - F1
     - counters never below
     - counters never below
     - check-unit-lookup reset_between_bank_writes

The scenarios, each as its counterexample ran:

reset_before_completion (ACK_AT_PLACEMENT)
   Insert key K into an empty slot of bank A. Bank B completes its counter write and the fence
   that the fill waits for, while bank A holds its counter write and both entry words. The insert
   is acknowledged once its writes are placed and drained. Reset the SRAM side, run the REBUILD and
   enable enforcement. A lookup of K passes. The test resets the SRAM side at every cycle between
   the insert's first placement and its completion and then checks that K drops; no completion may
   arrive before the fences return.

lookup_straddles_ack (NO_DRAIN_AT_ACK)
   Start a lookup of K and let it read the filter words while they are still zero. Insert K; the
   fences return and the insert is acknowledged. The lookup then decides pass. The test holds a
   lookup's decision after its filter reads until the insert's fences are back, and checks that the
   completion waits for that decision.

reset_during_move (MOVE_WITHOUT_FENCE)
   Insert K into bank A and acknowledge it. Insert J so that K is moved: the copy of K is placed
   in bank B and, with no fence, the erase of K in bank A. Let bank A complete the erase while
   bank B still holds the copy, then reset the SRAM side. The replayed insert of J finds both
   buckets empty, the REBUILD finds no K, and after enforcement is enabled K passes. The test
   stalls bank B's SRAM side during a move and resets between the erase's completion and the
   copy's.

lookup_straddles_move (NO_DRAIN_ON_MOVE)
   Insert K into bank A and acknowledge it. Start a lookup of K whose phase 2 reads bank B at once
   and bank A late. Insert J so that K is copied to bank B after that read and erased from bank A
   before the lookup's bank A read. The lookup sees K in neither bucket and passes. The cycle model
   does not reach this case, because a lookup hands both bank reads of a phase to the schedulers in
   the same cycle and lookups come before updates; the test holds one bank's lookup read back to
   show that the drain, not that timing, protects K.

age_delete_vs_refresh (UNCONDITIONAL_AGE_DELETE)
   Insert K and let it expire. The scanner sees K expired and queues its AGE_DELETE. Refresh K with
   an INSERT, which is acknowledged first. The AGE_DELETE then runs and removes K, and a lookup of K
   passes. The conditional delete reads K live and keeps it.

entry_word_order (WORD0_FIRST_ON_FILL)
   Insert K into an empty slot, with word 0 placed before word 1. Reset the SRAM side after word 0
   completes and before word 1 does. The replay puts K in the other bank, the REBUILD keeps the
   torn entry because its parity happens to be good, and after enforcement is enabled a lookup of K
   reads the torn entry. The test resets at each cycle of every fill and checks that no lookup sees
   a valid word 0 with a foreign word 1.

link_drop_stale_return (REUSE_SLOT_ON_PORT_RESET)
   A lookup from port 0 places its filter reads. Port 0 is reset and its lookup flushed, and its
   in-flight entry is given at once to a lookup from port 1. The flushed lookup's read data then
   arrives at that entry. The test resets a port while its lookups' reads are queued behind update
   writes and checks that no other lookup takes their data.

link_drop_drain (PORT_RESET_KEEPS_DRAIN)
   An insert that moves the other key places its erase and counter writes while lookups from ports
   0 and 1 are in flight, so both are held against the drain. Port 0 is reset and its lookup
   flushed without counting it as decided. The insert never completes. The test resets a port
   while an operation waits for the drain and checks that the completion arrives.

scanner_never_writes (SCANNER_INVALIDATES)
   Insert K and let it expire. The scanner invalidates K's slot itself, outside the update engine.
   The test checks in the scheduler that only the update engine places writes while the scanner
   finds expired entries.

reset_between_bank_writes (NO_CROSS_BANK_FENCE)
   Insert K into bank A with no fence between the counter writes and the fill. Bank A completes
   its counter write and both entry words while bank B's counter write waits, and an SRAM-side
   reset drops it. K is valid with a zero counter in bank B. The REBUILD repairs the count before
   enforcement returns, so no lookup fails in this trace, but the rule that a cut-off operation
   leaves counters only too high is broken, and with a delete the same split lets a replay
   decrement a zero counter. The test stalls one bank's SRAM side during every insert, delete and
   retire and resets between the two banks' completions.

Running the models
------------------

You need rumur (Debian package rumur) and a C compiler. murphi/check_model.sh generates the
verifier with rumur (stuttering deadlock check, one thread), compiles it with
``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it with a time limit of 300 s (MODEL_TIMEOUT).
A run fails on any error, violated property, deadlock, time-out or missing result.

.. list-table:: Targets
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - make model
     - Checks both models in full. It runs outside CI.
   * - make model-faults
     - Sets each switch of murphi/faults.txt in turn and fails unless the listed check reports
       it. The limit is 600 s (MODEL_FAULT_TIMEOUT), because a fault that only the liveness
       property catches needs the whole state space. It runs outside CI.
   * - make check-model-syntax
     - Generates both verifiers without running them, in CI (check model-syntax). It fails if
       rumur is missing or rejects a model.

Logs and traces are written to build/murphi. A counterexample trace lists the rules fired, with
the state after each one.
