Specification
=============

The enforcer sits in line on two copper segments. Ports 0 and 1 form segment A and ports 2 and 3
form segment B, and every frame received on port p is sent out of its partner, port p XOR 1. Each
frame's source key is looked up in a counting Bloom filter and a hashed exact table, both held in
two external 4M x 36 synchronous SRAM banks. A frame is dropped only when the exact table confirms
its key with a live entry. Every other frame leaves unchanged, FCS included. The management
processor inserts and deletes keys over the QSPI host port while traffic runs.

The guarantees that this document builds on are these:

* Once an insert is acknowledged, a lookup that decides after the acknowledgment drops the key
  until a delete is acknowledged or the TTL expires.
* Once a delete is acknowledged or the TTL has expired, no lookup that decides afterwards drops
  the key.
* No operation changes another key's verdict, and a fault makes both segments forward everything.

A frame's verdict is fixed when its lookup decides. A frame whose lookup decided before an
acknowledgment can still leave the hold queue after the host has seen that acknowledgment.

Ports, registers, the QSPI protocol, the operation format and the outcome of colliding requests
are given in the interface specification (doc/interface.rst). Pins, banks, clocks and reset
sources are in the pin and clock plan (doc/pins_and_clocks.rst, sections Clocks, Resets and Fault
monitor and bypass), and the external interface budgets in doc/timing_budget.rst. The Murphi
models are described in doc/protocol_models.rst, and the C++ reference model, with the exact
placement and victim rule, in doc/model.rst.

Frame path
----------

Each port has its own stream, and the streams never exchange frames. The stream of port p runs
through these stages:

#. RGMII receive and the receive MAC, in rx_clk[p], strip the preamble, check the FCS and the
   length, and write 72-bit words (64 data bits and a ctrl byte) into the frame FIFO as they
   arrive. The receive side also writes the trailer word.
#. The framer, in core_clk, reads the frame FIFO, puts the metadata word and the sequence header
   in front of the frame and streams it on from its first word.
#. The parser watches the stream and extracts the key. Key hashing computes the four filter
   indices and the two bucket indices, and the request crosses to lookup_clk in the port's request
   FIFO.
#. The hold queue of port p stores the frame in block RAM and releases it in order once its
   decision is in.
#. The transmit MAC of the partner port sends it (core_clk, PHY internal delays in both
   directions).

Push bus
~~~~~~~~

Stages pass frames on the 64-bit push bus of the reference design ("NetFPGA: Reusable Router
Architecture for Experimental Research", section 2.2 Packet Bus). A word is data[63:0] with its
ctrl[7:0], written when wr is high. The receiver's rdy means that it has room for at least two
more words, so a sender that samples rdy in a register can still write in the cycle in which rdy
falls. Byte 0 of the frame is data[63:56].

.. list-table:: Frame on the push bus
   :header-rows: 1
   :widths: 18 12 70

   * - Word
     - ctrl
     - data
   * - metadata
     - 0xFF
     - [63:48] destination port one-hot, [47:32] word length (always 0), [31:16] source port,
       [15:0] byte length (always 0)
   * - sequence header
     - 0xFE
     - [63:32] receive timestamp (bits 31:0 of the timestamp counter), [20] reserved (0),
       [19:16] port epoch, [11:0] sequence number, other bits 0
   * - data
     - 0x00
     - eight frame bytes
   * - last data
     - one-hot
     - 0x80 when only byte 0 is valid, 0x40 for bytes 0 and 1, down to 0x01 for all eight
   * - trailer
     - 0xFD
     - [36:32] receive status, [31:16] data word count, [15:0] byte length with FCS

The receive status bits are: bit 0 FCS error, bit 1 RX_ER seen, bit 2 truncated, bit 3 runt
(shorter than 64 bytes), bit 4 aborted (cut short by a reset or a frame FIFO overflow). The
destination one-hot names the partner port.

The metadata word keeps the layout of the reference design, but its two length fields are zero,
and the lengths travel in the trailer. This is a deliberate departure. The reference design's
receive queues fill the lengths in at the head, which is only possible once the FCS has arrived,
so every frame would be stored and forwarded. A 1,518-byte frame takes (8 + 1,518) x 8 ns =
12,208 ns on the wire, and its first word could not leave the framer before then. The parser sees
its key only after that, so the long frame leaves at about 12.96 us, after parsing, lookup and
release (about 0.75 us), and takes 12.2 us to send. A 64-byte frame received right behind it
starts 12,304 ns after the long one and leaves after it, at about 25.26 us. Its added latency is
then about 12.96 us against the 2 us limit, and about 17.2 us behind a 2,048-byte frame. With the
lengths in a trailer every frame is cut through, and each frame's latency is the one derived
under Latency, whatever precedes it.

Bit 20 of the sequence header is reserved and always 0. A frame without a key is reported to the
hold queue by the local pass path of its stream, not by this bit.

Frame length and errors
~~~~~~~~~~~~~~~~~~~~~~~

The longest frame is 2,048 bytes, counted without the preamble and with the FCS. This admits a
1,518-byte frame with two VLAN tags added (1,526 bytes) and the 2,000-byte envelope frames of
IEEE 802.3. A longer
frame is cut after 2,048 bytes with the truncated status, and the rest of it is discarded on
receive. Jumbo frames are not carried.

Frames with a bad FCS, RX_ER, a runt or a truncation are forwarded, because the error is only
known at the end and the frame has already been cut through. The transmit MAC never sends the
last data word before it has read the trailer, and when any status bit is set it asserts TX_ER
during that word so that the next hop discards the frame. A frame cut short by a reset also ends
with TX_ER.

When a reset of port p or a core reset cuts a frame that the transmit MAC of p is sending, the slot
already loaded into the MAC's output register is sent unchanged at the first edge inside the reset.
If that slot left its frame open (a preamble byte, the SFD, or a data or FCS byte that is not the
frame's last), one error slot follows at the second edge, with TX_EN and TX_ER asserted and data 0,
so the frame ends with TX_ER. A frame whose last byte, or the MAC's own error slot that ends an
errored or over-long frame, was already loaded leaves whole, and a gap slot is followed by idle.
The line stays idle from then until the reset ends. The MAC then counts its inter-frame gap from
zero, and the next frame starts at its own beginning, because the MAC's buffer and the hold queue's
output register are cleared with the reset. A frame that ends with the error slot is not counted as
sent (doc/interface.rst, Statistics).

The MAC's output register has no reset, so the transmit pads take nothing but flip-flops clocked by
core_clk and nextpnr times every path into them. This is why the error slot follows the loaded slot
instead of replacing it. A reset that cleared the register would have to reach the pads through
logic in the same cycle, from the asynchronous assertion of its synchronizer, which no tool times.

Hold queue and transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold queue of each port is 16 KB of block RAM (2,048 words of 72 bits). It records the
decision of each frame by sequence number, so decisions may arrive out of order while frames leave
in order. The frame at the head is released when its decision is in and either 64 bytes of it are
queued or it is complete. A dropped frame is discarded whole. Decisions come from the lookup
domain as {epoch, seq, drop}, and frames without a key get a local pass decision in core_clk. A
decision whose epoch is not the port's current epoch, or whose sequence number is not that of a
queued frame still waiting, is discarded and counted as late.

A decision for the head frame releases it as soon as it arrives, without waiting for the
scoreboard. Every other decision is written into the frame's slot of the scoreboard, which the head
reads two core cycles after it starts to wait (the block RAM read and its output register). Bypass
and the decision timeout release a frame only with that read in hand, so a frame that reaches the
head in bypass waits two cycles (16 ns) and a drop already recorded for it holds. In the cycle of a
release without the frame's lookup decision (bypass, timeout or partner down), that decision leaves
the window of queued frames, so a lookup decision checked one cycle later is counted late and never
written into the released frame's slot. Simulation checks in rtl/port/hold_queue.sv assert that no
frame leaves on a pass or a bypass with a drop in its slot, and that no lookup decision is written
for a frame already released.

The parser also reports each frame that has a key to the hold queue of its stream, two core cycles
after the data word that ends the key, and the hold queue writes a key mark into the frame's slot
of the scoreboard. A slot reads 00 from its allocation, 01 with the mark, 10 with a pass and 11
with a drop. The mark is written before the next sequence header can reach the queue, and before
any decision for the frame, because the lookup request leaves key hashing after the report. When
bypass releases a frame with no decision in hand, the hold queue reads the frame's slot four core
cycles later and counts the frame in BYPASS_RELEASED only if the slot holds the mark. A frame takes
at least three words to send, so the slot still belongs to it then, and its key ends at least one
word before the word that lets it be released, so any mark for it has landed. Simulation checks in
rtl/port/hold_queue.sv assert both timings and that no mark lands on a slot holding a decision.

The transmit MAC regenerates the preamble and sends with a 12-byte inter-frame gap. While its
hold queue holds more than 20 words (160 bytes, GAP_WATERMARK_WORDS in rtl/port/port_tx_pkg.sv)
it shortens the gap, never below 8 bytes, so that a far-end transmitter up to 200 ppm faster than
the local oscillator can neither fill the queue nor delay a frame past the 2 us latency limit. The
watermark is derived under Latency (Backlog from clock offsets), which also gives how often a gap
shortens. The 8-byte gap is below the 12-byte minimum of IEEE 802.3, a departure listed among the
known issues of the README. Frames for a port whose link is down are discarded as they reach the
head of the hold queue, and counted.

Parser and key
--------------

The parser reads the ethertype at frame bytes 12 and 13. A value of 0x8100, 0x88A8 or 0x9100 is a
VLAN tag, and the parser steps four bytes on to the next ethertype. It walks at most two tags, in
any order of those values, and a third tag means that the frame has no key.

.. list-table:: Keys
   :header-rows: 1
   :widths: 22 34 44

   * - Ethertype after the tags
     - Source field
     - Key (65 bits)
   * - 0x0800 (IPv4)
     - IP header bytes 12 to 15
     - {1'b0, 32'b0, source address}
   * - 0x86DD (IPv6)
     - IP header bytes 8 to 15 (upper half of the source)
     - {1'b1, source address bits 127:64}
   * - anything else
     - none
     - no key

The parser takes the field by position. It checks neither the IP version, the header length, the
checksum nor the fragment fields, because a frame that carries a shunned source in that position
must be stopped whatever else it claims. A frame that ends before the last byte of its source
field has no key. A frame without a key needs no lookup and passes with a local decision.

The last key byte is furthest into the frame for IPv4 or IPv6 with two tags: frame byte 37, or 46
bytes after the start of the preamble. The shortest frame that still carries a key is 30 bytes,
which sets the highest lookup rate (see Lookup rate).

The key splits into a 46-bit tag (key[64:19]) and a 19-bit low part (key[18:0]). An IPv4 key has
bits 63:32 at zero, so its tag holds only address bits 31:19.

Hash functions
--------------

Every hash is an H3 hash: each output bit is the XOR of the key bits selected by one row of a
fixed random matrix, so no multiplier is used. The matrices are made by scripts/gen_hash.py from a
fixed splitmix64 seed (0x5348554E2D483301), and every matrix is drawn again until it has full
rank. The script writes rtl/generated/shun_hash_pkg.sv and model/include/hash_matrices.h, and the
first line of each says that it is generated, by which script and with which seed. The check
hash-generated of make test runs the script again and compares both files.

.. list-table:: Hashes
   :header-rows: 1
   :widths: 30 25 45

   * - Function
     - Input and output
     - Use
   * - filter_hash(i, key), i = 0 to 3
     - 65 to 23 bits
     - bits 22:3 select the word of partition i, bits 2:0 the counter in that word
   * - bucket_hash(b, tag), b = 0 (A) or 1 (B)
     - 46 to 19 bits
     - bucket in bank b is key[18:0] XOR bucket_hash(b, tag)

The tag and the bucket index give back the whole key, so an entry stores only the tag. An entry
found in bank b at bucket x belongs to key {tag, x XOR bucket_hash(b, tag)}, and its other
candidate bucket is x XOR bucket_hash(0, tag) XOR bucket_hash(1, tag).

The hashes are linear and the seed is public. The sizes below assume keys that were not chosen
against the matrices, and keys that are chosen that way can crowd a bucket pair. Two keys with the
same tag never share a candidate bucket in either bank, so a block of addresses that differ only
in their low 19 bits spreads perfectly.

Tables in SRAM
--------------

Each bank is a 4M x 36 pipelined synchronous SRAM of the no-turnaround (ZBT) kind, with a read
latency of two cycles, run at 150 MHz. The controller still leaves one idle bus cycle wherever a
read follows a write or a write follows a read, because the two drivers would otherwise overlap on
the bus (doc/timing_budget.rst, Bus turnaround). Bank A holds filter partitions 0 and 1 and bank B
partitions 2 and 3, so a key's four counters lie in four different words, two in each bank.

.. list-table:: Map of each bank (22-bit word address)
   :header-rows: 1
   :widths: 28 72

   * - Address
     - Contents
   * - 0x000000 to 0x0FFFFF
     - filter partition 0 (bank A) or 2 (bank B), 1M words
   * - 0x100000 to 0x1FFFFF
     - filter partition 1 (bank A) or 3 (bank B), 1M words
   * - 0x200000 to 0x3FFFFF
     - exact buckets, address {1, bucket[18:0], slot, word}, 512K buckets of two entries

Filter word
~~~~~~~~~~~

A filter word holds eight 4-bit counters in four 9-bit lanes. Lane k is bits 9k+8 to 9k and holds
{odd parity, counter 2k+1, counter 2k}, so counter c sits at bit 9 x (c / 2) + 4 x (c mod 2). The
empty word, all counters zero with good parity, is 36'h8_0402_0100. An all-zero word, which is
what a torn write leaves, has bad parity in every lane.

Exact entry
~~~~~~~~~~~

An entry is 72 bits in two consecutive words:

.. list-table:: Entry words
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Bits
   * - 0
     - [35] valid, [34:0] tag[45:11]
   * - 1
     - [35:25] tag[10:0], [24:1] expiry second, [0] parity

The parity bit makes the XOR of all 72 bits 1. The entry has 71 bits of content and one spare
bit, so there is no room for a parity bit per byte, and one odd parity bit covers the whole entry.
An entry matches a key when it is valid, its parity is good, its tag equals the key's tag and its
expiry is live (see TTL and expiry).

An entry is made invalid in one of two ways, and both keep its 72-bit parity odd. A valid bit
flipped by an upset then gives an entry with bad parity, which never matches:

* Invalidating a valid entry writes word 0 alone as {1'b0, ~w[34], w[33:0]}, where w is word 0
  as read (w[34] is tag[45]). Two bits change, so the parity of a good entry stays odd.
* The empty entry, written at power-up, by CLEAR and by REBUILD over an entry with bad parity, is
  word 0 = 36'h0_0000_0001 and word 1 = 36'h0.

If word 0 were written as zero, the entry's parity would depend on the old word 1, and half of all
invalidated entries would come back as valid entries with good parity after a single upset of the
valid bit.

Sizes
~~~~~

Here M is 2^20. The design is rated at 1.5M = 1,572,864 keys, which is above the customer's
1,500,000.

.. list-table:: Table sizes
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Arithmetic
   * - Filter counters
     - 2 banks x 2M words x 8 = 32M counters, 8M per partition
   * - Exact entries
     - 2 banks x 512K buckets x 2 = 2M entries
   * - Load at the rated key count
     - 1.5M / 2M = 75% (71.5% at 1,500,000 keys)
   * - SRAM used
     - filter 4M words x 36 + buckets 4M words x 36 = 288 Mbit, both banks full

An insert that finds its four home slots taken searches breadth first for a chain of at most five
moves (see Operations). In the model study of runs/model-studies.md, made with this search, the
first insert that found no room came at 1,722,579 random IPv4 keys (82.1% load) and at 1,724,736
random 65-bit keys (82.2%), 15% above the rated key count. None of the 1.5 million inserts of the
four false-positive workloads failed, and the churn run below lost none either. The move limit and
the search that replaced the random walk of the first model are explained in doc/model.rst
(Exact placement and victim rule) and runs/model-cuckoo-search.md.

With one counter per partition, the ideal false-positive rate of the filter, the share of clean
keys that reach the exact table, is (1 - e^(-4n/m))^4 with m = 32M counters:

.. list-table:: Filter false-positive rate
   :header-rows: 1
   :widths: 44 20 18 18

   * - Keys counted (n)
     - 4n / m
     - Rate
     - Margin to 1%
   * - 1,500,000
     - 0.1788
     - 0.072%
     - 13.9 x
   * - 1.5M (1,572,864)
     - 0.1875
     - 0.085%
     - 11.7 x
   * - 1.5M and 100,000 expired entries awaiting reclamation
     - 0.1994
     - 0.107%
     - 9.4 x
   * - 1.5M and 200,000 expired entries awaiting reclamation
     - 0.2113
     - 0.132%
     - 7.6 x

The design figure is 0.085%. A figure of 0.07% comes from mixing 1.5 x 10^6 keys with 2^25
counters and understates the rated case. Expired entries count until aging reclaims them, and
saturated counters and replayed operations add a little more. The requirement is no more than 1%.

The model study measured the rate with these hashes at 1,500,000 keys (runs/model-studies.md):

.. list-table:: Measured false-positive rate
   :header-rows: 1
   :widths: 52 24 24

   * - Workload
     - Clean keys tested
     - Rate
   * - random IPv4
     - 10,000,000
     - 0.0699%
   * - clustered IPv4 (/16 and /24 blocks)
     - 12,655,776
     - 0.0465%
   * - IPv6 /64 prefixes in /48 sites
     - 10,021,440
     - 0.0433%
   * - mix of the three
     - 10,103,690
     - 0.0722%
   * - churn of 100,000 keys a second, 46,719 expired entries resident, 7,060 counts left by
       replays
     - 10,000,000
     - 0.0724%
   * - churn, worst quarter-second sample
     - 50,000
     - 0.1000%

The worst sample is 10 times below the limit.

Lookup
------

A lookup runs in two phases in lookup_clk:

#. Read the four filter words, two per bank. If any selected counter is zero in a lane with good
   parity, the key is absent and the frame passes. A lane with bad parity counts as nonzero, so a
   parity error costs only a bucket read.
#. Read both candidate buckets, four words per bank, each entry's two words back to back. Drop the
   frame if any of the four entries matches, otherwise pass it.

An entry with bad parity never matches, because it cannot be trusted to hold the key, so a
parity error in the exact table fails open. The next REBUILD replaces such an entry and reports
it, so that the host can insert the key again.

Every confirmed drop also produces a hit record {port, key} at the lookup engine's hit record
output, which the report path carries to the collector (see Report upgrade).

Issue numbers and the in-flight table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup gets an issue number in the cycle in which its first read enters a command FIFO, in
either bank. Issue numbers are 8 bits and count up by one per lookup. The in-flight table has 16
entries, and lookup n uses entry n mod 16, so a new lookup waits while the lookup 16 before it
still holds its entry. The engine keeps the oldest undecided issue number, which passes over
decided lookups in order.

A port whose stream is reset has its lookups flushed. A flushed lookup sends no decision and
counts as decided at once for the drain barrier, but it keeps its in-flight entry until every read
that it has outstanding has returned, so that no return is credited to a newer lookup. A flushed
lookup never starts its second phase. A decision for a port whose decision FIFO is in reset is
discarded and counts as decided.

The port resets reach the lookup side through a two-flop synchronizer, so the engine may flush a
port's lookups after that port has already left reset. A decision that such a lookup sends first
is dropped by the hold queue, because the port's epoch has stepped. The epoch must therefore not
wrap before the flush has arrived, so a port must not be reset 16 times within the four or so
lookup_clk cycles (44 ns) that its reset takes to reach the engine. That cannot happen, because
the reset synchronizer holds every port reset for more than two core_clk cycles, so 16 resets take
at least 256 ns.

The engine takes no request until its copy of the current second is valid (see Second counter).

Bank schedulers
~~~~~~~~~~~~~~~

Each bank has a scheduler with three sources in fixed priority: lookups first, then the update
engine, then the aging scanner. A source can lock the scheduler for the next cycle, and uses this
for the two words of an entry, for reads and writes alike. The scheduler places at most one access
per lookup_clk cycle into the bank's command FIFO. The command FIFO and the SRAM keep that order,
so every read returns the data of every write placed before it. Read data comes back in order,
tagged with the source and a field of that source's own.

Each scheduler holds 32 credits, one for each entry of its return FIFO, and places a read only
with a credit in hand. The update engine may hold at most 4 reads outstanding per bank and the
scanner at most 4, so lookups always have at least 24 credits, more than the 16 that a stream of
one read per cycle needs (see Buffers and queues).

A lookup waits at most one cycle for a locked update or scan pair in each phase, so update and
aging load cannot stretch lookup latency beyond that.

Updates
-------

The update engine in lookup_clk is the only writer of both tables. It runs one operation at a
time, host operations before aging deletes, and its accesses in each bank stay in program order.
Since the command FIFO is in order, a read always sees every earlier write of the engine, and no
address compare is needed. The only tracking that remains is the issue counter, the in-flight
table and the oldest undecided issue number.

Ordering terms
~~~~~~~~~~~~~~

A write is placed when it enters its bank's command FIFO, and complete when the SRAM has taken its
data.

Fence
   A read placed in a bank after the writes to be fenced. Because the SRAM executes commands in
   order, its return shows that every earlier write to that bank is complete. A reset of the
   command FIFO can drop a write that is placed but not complete, and a fence is the only proof
   that it was not dropped. A lookup-side reset alone resets both sides of every command FIFO, so
   it drops such writes just as an SRAM-side reset does.

Drain
   Let T be the issue counter in the cycle after a write is placed. The drain of that write has
   ended when every lookup with an issue number below T has decided or been flushed, which is when
   the oldest undecided issue number reaches T. The drain therefore covers every lookup issued up
   to the end of the cycle in which the write is placed. A lookup numbered T or later placed its
   first read after the write, so all its reads in that bank come after the write in the command
   FIFO.

Design rules
~~~~~~~~~~~~

The update engine follows these rules. Each comes from a failing case in doc/design_review.rst.

#. An operation is acknowledged only when every write of it is complete (a fence in each bank
   that it wrote) and its last write has drained. Until its completion reaches the core domain,
   the core side holds the operation and sends it again after a lookup-side reset.
#. A slot is filled by writing word 1 and then word 0 with the valid bit. A slot is invalidated by
   writing word 0 first. A slot that holds a valid entry is always invalidated before its word 1
   is overwritten. The two words of an entry are placed back to back, for reads and writes, so no
   lookup sees one old and one new word. This order, not the parity, keeps torn entries out of the
   table: one parity bit over 72 bits is good for half of all torn entries, and REBUILD keeps a
   valid entry whose parity is good.
#. A write in one bank that depends on an earlier write of the same operation in the other bank
   is placed only after a fence of the other bank. This covers counter increments before the
   entry that they count, an invalidation before the decrements that uncount it, and a copy before
   the erase of its source. A write that depends on one in its own bank needs no fence.
#. A counter changes only in a read, modify and write of its whole word, and before writing the
   word back the engine sets both counters of every lane with bad parity to 15 and counts each such
   lane. A saturated counter is never decremented, so the lost value can only over-count.
#. An entry carries one odd parity bit over all 72 bits, since it has no room for one per byte.
   Every entry write, invalidations included, leaves the parity of a good entry odd.
#. An operation acts on every matching copy of its key, and a key's counters are decremented once,
   only when the operation has invalidated a copy and no valid copy of the key is left.
#. The second counter has no reset other than power-up, when both banks are cleared too, and the
   lookup side's copy of it must be valid before any lookup or aging step runs.

With these rules an operation is idempotent, and an operation cut off at any point leaves the
tables with every key present or absent as before and with counters that can only be too high. A
replay after a lookup-side reset therefore can only over-count, which raises the false-positive
rate a little and never hides a key.

Operations that write nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DELETE that finds no copy (ABSENT) and an INSERT whose search finds no slot (TABLE_FULL) place
no write. They complete as soon as their last read has returned, with no fence and no drain, and
this is what the update engine and the reference model do. The reason is that nothing unfenced or
undrained can be left behind:

* Such an operation has no write of its own for a reset to drop or for a lookup to straddle.
* Its first reads are the two bucket reads, one in each bank, placed after every earlier write of
  the engine. Their return shows that every earlier write is complete, including those of an
  aging delete, which ends without a fence of its own.
* A lookup could break the promise of an ABSENT completion only by having read a live copy of the
  key that an earlier write then took away. The invalidations of DELETE and the empty entries of
  CLEAR are drained before those operations complete, so every lookup that read before them has
  decided by then. A move erases a copy only after the new copy has been fenced and drained, so
  the key stays visible. REBUILD replaces only entries with bad parity, and an aging delete or a
  retire removes only expired copies, and no lookup matches any of these.
* After a lookup-side reset every lookup in flight is discarded, so a replay that reports ABSENT
  because its first run had already removed the key has no lookup to wait for.

A TABLE_FULL completion promises nothing about lookups, since its key was not inserted. The
protocol models still end these two outcomes with a fence in each bank and the drain
(doc/protocol_models.rst, Rules fixed by the models).

Operations
~~~~~~~~~~

An operation is {opcode, key, ttl, host_tag}, and its completion {host_tag, status, detail}. The
codes are in rtl/shun_pkg.sv, and the detail of each status is defined once, in the interface
specification (doc/interface.rst, section Completions), as the count that the reference model
returns. The host port completes three kinds of operation itself, in their turn and without passing
them to the lookup side: an INSERT whose TTL lies outside 1 to 2^23 - 2 seconds (TTL_REJECTED), an
unknown opcode or AGE_DELETE (BAD_OPCODE), and a REBUILD while enforcement is on (BAD_OPCODE, see
below). None of them changes anything.

.. list-table:: Operations
   :header-rows: 1
   :widths: 17 63 20

   * - Operation
     - Steps in order
     - Completed when
   * - INSERT, key present
     - #. Read both buckets.
       #. Rewrite word 1 (expiry and parity) of every valid copy with good parity.
     - fence and drain, status REFRESHED
   * - INSERT, key absent
     - #. Read both buckets.
       #. Take the first free home slot, else retire the first expired occupant, else search
          breadth first for a chain of at most five moves and make them.
       #. Increment the four counters.
       #. Fence the bank that will not hold the entry.
       #. Write word 1, then word 0.
     - fence and drain, status INSERTED
   * - retire (inside INSERT)
     - A conditional delete of the occupant's key, whose bucket has already been read:

       #. Read the occupant's bucket in the other bank.
       #. Invalidate the slot being taken, the other slot of its bucket if it holds an expired
          copy of the occupant, and every expired copy in the other bucket.
       #. Read the occupant's four filter words, which fences the invalidations in both banks.
       #. Decrement its counters if no live copy was kept.
     - part of the insert
   * - move (inside INSERT)
     - Moves run from the far end of the chain back to the new key's slot. Each one:

       #. Writes the entry into its destination slot in its other bucket, word 1 then word 0.
       #. Fences and drains.
       #. Invalidates the source slot.
     - part of the insert
   * - DELETE
     - #. Read both buckets.
       #. Invalidate every valid copy with good parity.
       #. Read the four filter words, which fences the invalidations.
       #. Decrement the four counters once if any copy was invalidated.
     - fence and drain, status DELETED; with no copy, status ABSENT once the bucket reads are
       back
   * - AGE_DELETE (internal)
     - #. Read both buckets.
       #. Invalidate only the copies expired at that read.
       #. If no valid copy is left, read the four filter words and decrement once.
     - not reported
   * - REBUILD
     - #. Write every filter word empty.
       #. Read every bucket, increment the counters of every valid entry with good parity, live
          or expired, and replace every valid entry with bad parity by the empty entry.
     - fence and drain, status REBUILT
   * - CLEAR
     - #. Write every filter word empty and every entry empty, word 0 first.
     - fence and drain, status CLEARED

The exact program of SRAM accesses of each operation, the placement rule and the breadth-first
search are the reference model's (doc/model.rst, sections Operation programs and Exact placement
and victim rule), and the RTL follows them access for access. In short, the search starts from the
four home slots and reads, for each slot in turn, the other bucket of the entry that occupies it.
The first bucket with a free slot, or with an expired entry to retire, ends the search, and the
moves then run back along the chain. A search to depth five reads at most 124 buckets. It replaces
the random walk that the model first used, which could not hold 1.5 million keys even with 32
moves (runs/model-cuckoo-search.md).

The retire looks at the other slot of the same bucket as well as at the other bucket. A second
copy of the occupant, which a move cut off by a reset can leave behind, may sit in either place. If
the counters were decremented while such a copy stayed valid, aging would decrement them again
when it reclaims the copy, and a counter shared with a live key could reach zero.

REBUILD and CLEAR end with a drain as well as a fence, which earlier versions of this table left
out. CLEAR deletes every key and REBUILD deletes every entry with bad parity, so their completions
carry the promise of a delete: no lookup that decides afterwards may still have read the old
table. The drain adds D, at most 28 L by the formula and about 36 L as measured (see Update
throughput).

A free slot is one whose entry is invalid, or valid with bad parity. A slot with bad parity is
invalidated (word 0 first) before it is filled, the event is counted as an entry parity error, and
the counters of whatever key it held are left as they are. Moves never change counters.

An insert that finds no slot within the move limit completes with TABLE_FULL once its last search
read is back, and has changed nothing. The search only reads, and moves are made only once it has
found the end of a chain.

REBUILD counts expired entries too, because aging will decrement their counters when it reclaims
them. REBUILD is accepted only while enforcement is off, because it sets every counter to zero
before recounting, and a lookup during that time would pass blocked keys. The host port completes
a REBUILD that reaches the head of its command FIFO while STATUS.BYPASS reads 0 with BAD_OPCODE and
does not pass it on (doc/interface.rst, section Operations).

An enable taken one core cycle before the hand-over ends bypass in the hand-over cycle, after the
host port has judged the REBUILD. The operation bridge therefore stamps every operation with
enforcement as it stands after the hand-over edge, which is the inverse of the fault monitor's
next bypass value (bypass_next), and the stamp is written into the operation FIFO in the same word
as the operation. The update engine completes a stamped REBUILD with BAD_OPCODE and has no other
enforcement input. A flag synchronized into lookup_clk on its own can arrive before or after the
operation, and the outcome would then depend on two crossings that race (Design review, row I23).
The bridge keeps the stamp with the held operation and never takes it again. A replay after a
lookup-side reset is therefore judged on the stamp of the first hand-over, and ENFORCE_OFF or a
fault after the hand-over does not let a stamped REBUILD run. A REBUILD without the stamp keeps
bypass on to its end, because the enable gate refuses ENFORCE_ON from the hand-over until the
completion (Leaving bypass). CLEAR is stamped as well and runs whatever the stamp says.

A replayed operation can complete differently from its first run: a replayed INSERT of an absent
key can report REFRESHED, a replayed DELETE can report ABSENT, and a replayed REBUILD reports only
the entries that it replaced itself. The reference model used by the testbench must accept either
outcome after a lookup-side reset.

Counters
~~~~~~~~

Counters are 4 bits. An increment of a counter at 15 leaves it at 15. A decrement leaves a
counter at 15 unchanged, and a decrement of a counter at zero leaves it at zero and is counted as
an underflow, which the design rules above should make impossible. Lookups treat a lane with bad
parity as two nonzero counters. The update engine, on any word that it reads for a change, sets
both counters of each lane with bad parity to 15 with good parity, counts the error and then
applies its change. Parity is then computed again for every lane, which is safe only because the
bad lanes have been saturated first.

TTL and expiry
~~~~~~~~~~~~~~

Expiry is stored as a second of the 24-bit second counter, expiry = now + ttl modulo 2^24. An
entry is live while (expiry - now), taken as a signed 24-bit number, is greater than zero. The
counter wraps after 2^24 s (194 days), and the signed difference keeps the compare right across
the wrap: at second 16,776,000 an insert with a TTL of 3,600 s stores expiry 2,384, and the
difference is +3,600.

The largest live difference is 2^23 - 1. The TTL limit of 2^23 - 2 s (97 days) keeps one second of
margin below it, the length of one aging period, so that a second that steps between the moment
an expiry is computed and the moment it is compared cannot push a new entry out of range. An
entry stops matching as soon as it expires, and aging only reclaims its slot and its counters.

An expired entry that stays in the table for 2^23 s after its expiry becomes live again, because
the difference turns positive. Aging reaches every expired entry within about a second, so this
happens only if aging stops for that long (see Aging).

The second counter runs from the 125 MHz oscillator, so TTLs carry its tolerance of 100 ppm.

Aging
-----

The scanner reads the two buckets at each bucket index, one in each bank, at one index every 128
lookup_clk cycles, so a full pass of 512K indices takes 0.75 s. A pass starts at each step of the
lookup side's second. If the previous pass is still running, the new one starts when it ends, and
the late start is counted. For every valid entry with good parity that has expired, the scanner
rebuilds the key from the tag and the bucket and queues an AGE_DELETE. The aging queue holds 16
keys, and the scanner pauses while it is full.

The scanner only queues conditional deletes. The decision is taken inside the serialized
AGE_DELETE, which reads both buckets again, so a key refreshed after the scan read is kept.

Each completed pass is reported to the core domain, which counts the seconds since the last one.
If that count reaches 2^22 s (48.5 days), the tables are marked stale, because an expired entry
could come back to life within the following 2^22 s. While they are stale, enforcement cannot be
enabled until a CLEAR has completed.

Faults and bypass
-----------------

The enforcer fails open. The core domain watches the faults below, and any one of them puts both
segments in bypass.

.. list-table:: Faults
   :header-rows: 1
   :widths: 34 46 20

   * - Fault
     - How it is seen
     - Time to bypass
   * - PLL unlock
     - LOCK low, caught asynchronously in core_clk however short, sets the fault and starts the
       lookup and SRAM resets
     - under 0.1 us
   * - lookup_clk or sram_clk stopped
     - a toggle divided by 16 in that domain shows no edge for 512 core_clk cycles, and the reset
       of that domain then sets the fault as well
     - under 4.2 us
   * - host watchdog lapse
     - the watchdog register is not written within its programmed period
     - under 0.1 us
   * - any lookup-side or SRAM-side reset
     - the reset sets the fault flag asynchronously, whatever its cause or length
     - under 0.1 us
   * - decision timeout
     - a frame has waited 4,096 core_clk cycles (32.8 us) for its decision, and the lookup reset
       that the timeout starts sets the fault
     - 32.9 us

All of these are well inside the 1 ms limit. A decision timeout never fires in normal operation,
where every decision arrives within about 0.9 us of the frame's first word reaching the hold
queue (see Latency). When it fires, the frame is released and counted in DECISION_TIMEOUTS, and
the reset controller resets the lookup side for its minimum length, so that a stuck lookup engine
is cleared and cannot send late decisions. A PLL unlock holds the lookup and SRAM resets until the
PLL has locked again and their clocks run. A stopped lookup_clk holds the lookup reset, and a
stopped sram_clk holds the SRAM and lookup resets, for as long as the clock stays stopped. The
resets that follow each cause are given in Reset of each domain.

Bypass is one state for both segments, and the host port shows it in one bit (STATUS.BYPASS) and
drives both bypass outputs from it. The customer asks for both pairs to fail open together, and
every fault above is shared by both segments anyway. The host sees the causes in FAULT bits 0 to
4 (doc/interface.rst). A lookup-side and an SRAM-side reset share one bit, DOMAIN_RESET, because
the SRAM reset always brings the lookup reset with it and the recovery is the same. A decision
timeout shows as DOMAIN_RESET as well, through the lookup reset that it pulses, and in the
DECISION_TIMEOUTS counter of its port.

In bypass the hold queues release every frame without waiting for its decision and discard late
decisions, and no lookup requests are sent. A frame that starts in bypass passes even if bypass
ends before it leaves, because it never had a request. The exception is a frame whose key is read
after bypass has ended, which gets a lookup and is dropped if the drop is in when it reaches the
head. Frames whose decision was already drop are still dropped. The hold queue checks each decision
three core cycles after it arrives, and a decision is already in when that check comes before
bypass reaches the queue. A drop decision checked in bypass counts in LATE_DROPS, so every
confirmed hit counts once, in DROPPED or in LATE_DROPS of its port (Hold queue and transmitter).
Host operations continue if the lookup side is running.

The forwarding path runs entirely on core_clk from the oscillator and never depends on the PLL.
The oscillator itself is a single point of failure.

Leaving bypass
~~~~~~~~~~~~~~

Bypass ends only when the host clears the fault and enables enforcement. The enable takes effect
only when all of these hold:

* the power-up clear has completed,
* no REBUILD or CLEAR is running,
* no lookup-side or SRAM-side reset is asserted and the clocks are running with the PLL locked,
* the lookup side's copy of the second is valid,
* no REBUILD is required, and the tables are not stale.

The host sees resets, stopped clocks and the PLL in FAULT bits 0 to 4, a required rebuild in
REBUILD_NEEDED and a running REBUILD or CLEAR in STATUS.OPERATION_BUSY. The interface
specification has no bit for the power-up clear, the second's copy or stale tables, so an enable
ignored for one of these shows only as STATUS.BYPASS staying 1.

Any lookup-side or SRAM-side reset sets "rebuild required", and a REBUILD that completes clears
it. The rebuild clears every counter and counts them again from the exact table, so counts lost
to a torn or dropped write and over-counts left by replays are both repaired. Its detail reports
the entries with bad parity that it found. A watchdog lapse alone needs no rebuild.

A frame whose lookup was discarded by a lookup-side reset never gets a decision. The bypass that
the reset raises releases it if it reaches the head of its hold queue while bypass lasts, and its
own decision timeout releases it otherwise. A frame stays queued for at most about 164 us (a full
hold queue of 16 KB and a full frame FIFO of 4 KB, both sent at line rate), and the REBUILD or
CLEAR that must come before enforcement takes at least 23.3 ms, so with that recovery every such
frame leaves in bypass. If enforcement is enabled without the rebuild, as the top-level testbench
does by deposit, such a frame can time out and start another lookup reset.

Resets and power-up
-------------------

Each domain has its own reset, asserted asynchronously and released synchronously. Every crossing
FIFO takes a reset of either side on both sides, with both pointers together, and accepts no
transfer while either side is in reset. Each side takes its own reset at once and the other
side's through a two-flop synchronizer on its own clock. An asynchronous clear from the other
domain would change this side's outputs between its clock edges, and the SRAM controller could
then take a torn command when only the lookup side resets (doc/design_review.rst, row I1).
A crossing FIFO samples its write hold input (wr_hold) at each write clock edge and keeps wr_ready
low in every cycle after an edge that sampled it high, so a hold that rises before edge k stops
writes from edge k + 1 on.

No port accepts a transfer while the logic behind it is in reset. A push bus input holds rdy low,
a crossing FIFO holds its ready low (the two-entry FIFOs that carry operations and completions
included), the lookup side ignores the second's toggle while it is in reset, and the register
bridge answers an access to a register in reset without touching it (the result is in the
interface specification). A crossing FIFO learns of a reset on its far side only through its
synchronizer, so the reset controller stops each writer before it resets the far side, as Reset
of each domain describes.

Power-up
~~~~~~~~

Power-up here means configuration of the device, whether or not the SRAMs lost power. The second
counter and its divider, the port epochs and the "tables cleared" flag of the update engine start
from their configuration values, all zero, and no reset clears them later. Every other flip-flop
also starts from its configuration value: the initial value that the RTL gives it, else its reset
value, else 0. Synthesis writes that value into the flip-flop's set or reset selection, which
configuration loads, so every reset synchronizer starts asserted. The top-level testbench starts
each flip-flop at its initial value, else 0, so its reset synchronizers start released, and the
power-up cause asserts every reset two core_clk cycles later. From then on every flip-flop with a
reset holds its reset value, as in the device.

The update engine clears both banks by itself. As soon as its copy of the second is valid and the
flag is still 0, it runs the program of CLEAR, fences and drains, and only then sets the flag. The
clear has no completion, and the host port sends nothing for it. Until the flag is set the engine
starts no host operation and no aging delete, the aging scanner stays idle and enforcement cannot
be enabled (see Leaving bypass). The first operation that the host queues meanwhile is handed over
and waits in the operation bridge, with STATUS.OPERATION_BUSY set, and the others wait in the
command FIFO. A lookup-side reset during the clear leaves the flag at 0, so the engine starts the clear
again from the first address once the reset has ended and the second is valid again. A later core
reset or lookup-side reset leaves a set flag alone, so the tables are never cleared again without
a host CLEAR.

The clear writes 4M words per bank, both banks together, at one word per lookup_clk cycle when no
lookups compete, and takes 46.6 ms. No lookup runs at power-up, because bypass sends no requests.
The power-up clear does not clear FAULT.REBUILD_NEEDED, since that bit waits for a REBUILT or
CLEARED completion, so the host still queues CLEAR or REBUILD in its bring-up (doc/interface.rst,
Bring-up) before it enables enforcement.

The second counter is cleared only here, together with both banks, because every stored expiry is
a value of that counter. If the counter were reset alone, a live entry could look expired or an
expired one live for up to 2^23 s.

Second counter
~~~~~~~~~~~~~~

The core domain counts core_clk cycles to 125,000,000 and then steps the 24-bit second. Every 64
core_clk cycles (512 ns) it copies the second into a held register and toggles a flag, and the
lookup side takes the held value at each edge of the flag that reaches it through a two-flop
synchronizer. The lookup side's copy therefore trails the core's second by at most about 0.55 us,
which is far inside the one second of margin kept below the TTL limit. The toggle, its synchronizer
and its edge detector have no reset, so the first edge after a lookup-side reset is a real one.
After a lookup-side reset the copy is invalid until the next value arrives, at most about 0.55 us
later. No lookup, no aging step and no operation that reads the second runs until then.

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Asserted by
     - Effect
   * - core
     - power-up, host reset pin
     - Holds every other domain in reset with it, because the reset controller, the fault
       monitor and the held operation live in core_clk. The host port arms again only on CS# high
       read from the pin, so a QSPI frame that kept CS# low across the reset is ignored. Frames in
       flight are cut short with TX_ER, statistics are cleared, and the operation in progress is
       lost with its completion, so the host sends again every operation without a completion
       (operations are idempotent). SRAM contents, the second counter, its divider and the port
       epochs are kept. It ends in bypass with enforcement disabled and rebuild required.
   * - rx_clk[p]
     - the port p reset (alone only when a testbench forces it)
     - Alone, the receive MAC drops its frame in progress and the frame FIFO is reset as a whole.
       The framer ends the frame that it was streaming with an aborted trailer, so the partner's
       transmit MAC ends it with TX_ER. A request already sent is decided normally. The epoch
       does not change, and nothing on the lookup side changes.
   * - port p
     - core reset, host command, link loss on port p (the PHY's link pin), rx_clk[p] stopped
       for 64 core_clk cycles
     - Resets rx_clk[p], the stream of port p (framer, parser, hashing, request and decision
       FIFOs), the hold queue of frames from p and the transmit MAC of p, which ends a frame that
       it was sending as Frame length and errors gives. The lookup engine
       flushes port p's lookups, which count as decided for the drain. The epoch of p steps by one
       when the reset ends, so a late decision never matches a new frame. The partner's transmit
       MAC ends a frame from p that it was sending with TX_ER, and the partner's frames for p are
       discarded and counted while p is down. No fault is raised, the tables are untouched and the
       other three ports lose nothing. The statistics are kept (see below).
   * - lookup
     - core reset, SRAM reset, PLL unlock, lookup_clk or sram_clk stopped, decision timeout, host
       command
     - Sets the fault, so both segments go to bypass. In-flight lookups, scheduler credits, the
       aging pass and the aging queue are discarded, and all request, decision, command and
       return FIFOs and the handshakes are reset. The SRAM controllers see their command FIFOs
       in reset and idle at a command boundary. The core side sends the held operation again
       after the reset ends. The second copy is invalid until it is reloaded. Tables are kept.
   * - sram
     - core reset, PLL unlock, sram_clk stopped, host command
     - Always asserts the lookup reset too, because reads outstanding at the reset never return.
       Each bank takes its own copy of the reset, and both copies and the one that holds the
       lookup reset assert together and release at the same sram_clk edge
       (doc/pins_and_clocks.rst, Resets). Each controller takes the reset only at a command
       boundary: a write whose address is out is finished with its data, and then CE# stays high.
       The read words in capture are dropped. Otherwise the effect is that of a lookup reset.

Statistics are cleared by the core reset alone. A port reset, including one caused by a lost link,
clears no host-visible counter, and events during the reset are counted, such as frames for the
port discarded while it is down (TX_DISCARDED) and a frame from it cut short by the reset
(RX_OVERFLOWS). An operator expects the counters of a port to run on across a link loss, and the
counts of that loss are the ones wanted. The counters inside the port units therefore have only
their configuration values and no reset, and the statistics path takes the difference of their low
bits in every cycle, so no event is lost or counted twice. The receive side counts a frame that the
port reset cuts off the bus as a frame and an overflow, from the flag of a frame open on the bus.

The lookup side's own counts are cleared by the lookup reset, so they cannot be read the same way.
Its events are summed in lookup_clk, one sum per counter, and the sums are sent to core_clk
one counter at a time, in turn, through an eight-entry crossing FIFO (``rtl/top/lookup_stats.sv``).
The host port keeps counters 67 to 85 in a block RAM of their own and adds each sum to its 64-bit
counter in a read-modify-write visit (``rtl/host/counter_memory.sv``). It never subtracts, so a
lookup-side reset only loses the sums not yet added. The core-side scanner keeps counters 0 to 66
alone, because it visits one counter per cycle and 82 counters would not fit in its 80 cycles.

.. list-table:: Delay of a lookup-side event to its counter
   :header-rows: 1

   * - Step
     - Worst case
   * - registers in lookup_clk and the wait for the counter's turn among 19
     - 21 L = 233 ns
   * - FIFO pointer synchronizer and read
     - 3 C = 24 ns
   * - a host read served first, or an earlier sum of the same counter still being written
     - 3 C = 24 ns
   * - block RAM visit and write
     - 5 C = 40 ns
   * - total, against 2 us in the interface specification
     - about 0.32 us

The unit tests hold the crossing to 500 ns (check-lookup-stats, which also refuses increments at
random) and the host port to 40 core cycles (check-unit-host), 0.82 us in all.

A counter is sent only when its sum is nonzero, and the turn moves on every cycle that the FIFO
accepts. A sum has 8, 10 or 12 bits, for counts that step by at most 1, 7 or 31 in a lookup cycle,
which holds 19 of the largest steps with room for over 100 cycles of a FIFO held in its paired
reset.
The host port takes a sum in every cycle except one per host read and while an earlier sum of the
same counter is in its first three stages, so the FIFO stays short. A lookup-side reset loses at
most the sums of the last 21 lookup cycles and the FIFO's eight entries and output register, all
younger than the delay above.

The controller's pin registers have no asynchronous reset, so a write whose address has been
taken by the SRAM always gets its data cycle. If sram_clk stops between the address and the data
of a write, the controller keeps its state and finishes the data cycle on the first edges after
the clock returns. The clock and reset plan must gate sram_clk and the SRAM clock output cleanly
while the PLL is unlocked so that the SRAM never sees a runt clock pulse.

Sequence of a reset
^^^^^^^^^^^^^^^^^^^

The reset controller carries out every reset that the core domain requests in three steps: hold,
wait and reset. It first raises a hold towards every writer into the domain that is about to be
reset, waits until the hold has stopped each of them, and only then asserts the reset. The hold
stays up for as long as the reset, and each crossing FIFO is itself in reset before the hold falls,
so no writer sees a ready between the two. Where a reset takes both sides of a crossing, both are
asserted at the same core_clk edge, so a writer in another clock domain that takes a word just as
the reset arrives is reset with it and keeps no record of the word.

.. list-table:: Reset sequence
   :header-rows: 1
   :widths: 10 40 30 20

   * - Reset
     - Hold
     - Reset asserted, in core_clk cycles after the hold
     - Minimum length
   * - port p
     - port_hold[p]: the lookup engine flushes the port's lookups and offers the port no decision,
       and the port's decision FIFO is held
     - rx_clk[p] and the port's stream after 4
     - 4 core_clk cycles
   * - lookup
     - request_hold: the four request FIFOs and the operation FIFO are held
     - the lookup side after 1
     - 32 core_clk cycles (256 ns)
   * - sram
     - request_hold
     - the lookup and SRAM sides after 1
     - 32 core_clk cycles
   * - core
     - request_hold and every port_hold
     - every reset after 1
     - while the cause lasts

A reset lasts while any of its causes is present, and at least its minimum length, so a cause that
comes during the reset only extends it. The reset controller registers every cause before it
acts on it, so a host command raises the hold two cycles after the CONTROL write takes effect, a
decision timeout two cycles after its statistics event, and a lost link one cycle after the link
pin has passed its two-flop synchronizer. The host reset pin raises the holds in the cycle after it
falls, and a lost lock raises request_hold in the cycle after it has passed its synchronizer, a
cycle ahead of its sequence. A
stopped rx_clk[p] is seen once its beat, which changes on every second edge, has not changed for 64
core_clk cycles, and port p's stream enters reset at most 75 core_clk cycles after the clock's last
edge.

The minimum length of a lookup reset covers the SRAM controllers, which are not reset with it. A
controller stops taking commands within 3 sram_clk cycles of the lookup reset, and returns every
read that it had taken within 12 more (Round trip), 100 ns in all. The write side of each return
FIFO takes the lookup reset directly, so those words are dropped, and none of them reaches the
lookup side after the reset. The controller writes returns without a ready, so nothing in sram_clk
depends on that asynchronous reset.

A PLL unlock gives no notice. LOCK sets a flop in core_clk asynchronously, so a drop shorter than a
core_clk cycle is still seen, and the flop passes a two-flop synchronizer. The lost lock then
raises request_hold and starts the lookup and SRAM sequences like any other cause, and both
resets are asserted together 2 core_clk cycles after the hold, at most 5 core_clk cycles (40 ns)
after LOCK falls. sram_clk is gated at once (doc/pins_and_clocks.rst), so the SRAM side stops where
it is and takes nothing until its reset. The lookup side runs on for those cycles on a clock from
the unlocked PLL. Its divider still gives whole periods, and the lookup side met 99.27 MHz or
more on each of seeds 1 to 4 at 5cb5e4f (runs/pnr-integrated-cut-and-bank-resets.md), 10% above its clock, so a
small drift of the VCO in those cycles is absorbed. Whatever the lookup side does then is discarded
by its reset and by the REBUILD that the reset requires. Both resets then last until the PLL has
locked again, for at least their minimum length.

The top-level tests fail_open_pll_long_drift and fail_open_pll_short_drift run the lookup side on a
drifting clock. Their stand-in PLL keeps each output on its grid for two of its periods after LOCK
falls and then gives random half periods of 1.5 to 6 ns with runts among them. In the long drop
the lookup side took 3 drifting pulses before its reset, bypass followed 29 ns after the drop and
both banks equalled the model's image afterwards (runs/pll-drift.md, testbench of 4906db7 on the
RTL of b59536b). The one-cycle drop of the short test ends before any output drifts. Verilator has
no setup or hold model, so these runs show no register torn by a runt, and the REBUILD after the
drop is skipped by deposit.

A clock that stops gives no notice either, but nothing is written in its domain while it is
stopped. The reset controller holds the writers in the other domains before it resets the stopped
domain, as for any other cause, and the stopped domain's own writers are in reset before their
clock returns, because the reset is asserted asynchronously and released only on edges of that
clock.

Budgets
-------

Times below are in cycles of lookup_clk (11.1 ns, L), sram_clk (6.67 ns, S) and core_clk (8 ns,
C). They are derived here from the stated stages, and the testbench and the long Verilator runs
must show the design within them.

Lookup rate
~~~~~~~~~~~

A minimum frame takes 84 bytes on the wire, so four ports deliver one every 168 ns, 5.95 million a
second. At 90 MHz that is 15.1 cycles of lookup_clk per frame, taken as 15. A frame of 30 bytes,
the shortest with a key, takes 8 + 30 + 12 = 50 bytes, or 400 ns per port and 100 ns across four
ports. Such runts are invalid Ethernet frames, but a faulty or hostile source can send them at
line rate, so the lookup side is sized for one lookup every 9 cycles, 10 million a second.

The top-level test line_rate_min sends back-to-back 64-byte frames on all four ports for 10 ms,
with 1.5 million keys in the tables and a quarter of the frames blocked. On the design of 958eb62,
with the testbench of a71e9ed (runs/line-rate.md), it gave these figures:

.. list-table:: Lookup rate at the top level (line_rate_min)
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Result
     - Bar
   * - lookups a second
     - 5,952,925, one for each of 59,562 frames
     - 5,952,941 offered
   * - frames lost or cut, verdicts against the model
     - 0, 0 and 0 mismatches
     - 0
   * - 64-byte latency
     - worst 1,003 ns, mean 775 ns
     - 2 us
   * - operations through the pins
     - 102,062 a second
     - 100,000 a second
   * - clean keys that reached the exact table
     - 33 of 44,756 (0.0737%), the model the same
     - 1%
   * - accesses at the SRAM pins
     - 21.7 million a second in bank A, 21.8 million in bank B
     - 210 million a second for both
   * - deepest hold queue, deepest request FIFO
     - 17 words, 1 word
     - 2,048 words, 17 words

The far ends ran 100 ppm from the oscillator, not the 200 ppm for which the buffers are sized, and
the tables were loaded by backdoor. The depths are those that the run reached, with no stall of
the lookup side or a transmitter. The run with long and mixed frames, line_rate_mix, lost no frame
and matched every verdict but missed its bar on gap shortening (runs/line-rate.md). The 30-byte
rate is run by runt_flood, which made 9.60 lookups a microsecond, one every 9.4 lookup_clk
cycles, on the design of b321479 (runs/runt-flood.md).

SRAM access budget
~~~~~~~~~~~~~~~~~~

Each bank takes at most one access per lookup_clk cycle from its scheduler, 90 million a second,
below the 150 million cycles of the SRAM. A lookup costs 2 reads per bank, and 6 when the filter
hits.

.. list-table:: Accesses per bank
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Per second
     - Per 15-cycle slot
   * - lookups, every minimum frame hitting
     - 5.95M x 6 = 35.7M
     - 6
   * - aging, one pass a second
     - 512K x 4 = 2.1M
     - 0.35
   * - updates, 100,000 a second (see below)
     - about 2.1M
     - 0.35
   * - total
     - 39.9M of 90M (44%)
     - 6.7 of 15
   * - lookups, 30-byte keyed frames all hitting, with aging and updates
     - 10M x 6 + 4.2M = 64.2M of 90M (71%)
     - 6.4 of a 9-cycle slot

The customer's budget of 210 million accesses a second for both banks assumes 70% efficiency at
150 MHz. The binding limit here is the schedulers' 180 million a second, and the worst case above
uses 128 million of it. The update figure is the model's: in the busiest second of its churn run,
at 193,490 inserts and aging deletes a second, updates and the scan placed 4.18M accesses in bank
B, of which the scan's were 2.1M (runs/model-studies.md).

The idle bus cycle at each change between reads and writes costs SRAM cycles, not scheduler slots.
Lookups only read, so every change comes at the start or the end of a run of update writes. There
are fewer such runs than the 2.1M update accesses per bank, so there are under 4.2M idle cycles a
second, and with the 64.2M accesses of the worst case the SRAM is busy at most 68.4M of its 150M
cycles.

Round trip
~~~~~~~~~~

The round trip of a read, from the cycle it is placed to the cycle its data can be used, is:

.. list-table:: Read round trip
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - ns
   * - place into the command FIFO
     - 1 L
     - 11.1
   * - write pointer synchronized into sram_clk, then the command FIFO's output register
     - 4 S
     - 26.7
   * - idle bus cycle when the read follows a write
     - 1 S
     - 6.7
   * - controller, from taking the command to the return FIFO taking the word
     - 12 S
     - 80.0
   * - return FIFO synchronization into lookup_clk
     - 3 L
     - 33.3
   * - return FIFO's output register, which the scheduler uses as its input register
     - 1 L
     - 11.1
   * - total
     - 5 L + 17 S
     - 168.9

The controller's 12 S is measured by the read_latency test of the controller's unit testbench, at
both corners of the read budget (runs/latency-inputs.md), and the test passes against this figure
at commit af8ff42 (runs/review-checks.md), and again with capture in the DQ cells at 73b062b
(runs/sram-io.md). It covers the accept, hold and issue stages, which let a reset stop a torn
command before it reaches the pins, the SRAM's two-cycle pipeline, the capture edge three cycles
after the address, the DQ cell's own output register and two registers that carry the word to the
controller. The estimate that it replaces was 9 S.

The total is 15.2 cycles of lookup_clk, and the budget R used below is 16 L (177.8 ns). Board
flight and the forwarding phase of the SRAM clock are inside the measured 12 S, so the 8.9 ns left
over is spare. The output registers of the crossing FIFOs cost one lookup_clk cycle and one sram_clk
cycle of the round trip, and R was 15 L before them (runs/fifo-flags.md).

Latency
~~~~~~~

Latency runs from the first bit of the preamble in to the first bit of the preamble out, for a
64-byte frame with two VLAN tags, with all four ports hitting in the same cycle and this port's
lookup last in line, and with an update pair locking each scheduler in each phase.

.. list-table:: Latency of a 64-byte frame
   :header-rows: 1
   :widths: 58 22 20

   * - Step
     - Time
     - Ends at (ns)
   * - last key byte on the wire (46 bytes with the preamble)
     - 368 ns
     - 368
   * - RGMII input, receive MAC, frame FIFO, framer, parser and key hashing, up to request_valid
     - 132 ns
     - 500
   * - request FIFO crossing
     - 1 C + 5 L
     - 564
   * - wait for three other lookups' filter reads and one update pair
     - 7 L
     - 641
   * - filter reads and round trip
     - 2 L + R
     - 841
   * - wait for other lookups' bucket reads and one update pair
     - 7 L
     - 919
   * - bucket reads, round trip and compare
     - 4 L + R + 1 L
     - 1,152
   * - decision FIFO crossing
     - 1 L + 5 C
     - 1,204
   * - release, hold queue read, transmit MAC and output register
     - 6 C
     - 1,252

The 132 ns of the receive stream is the largest value measured over 400 frames of this shape, from
the RXC edge that samples the last key byte to request_valid, with the receive clock drifting
against core_clk (runs/latency-inputs.md). It replaces an estimate of 88 ns.

The result is 1,252 ns against a target of 1.25 us and a limit of 2 us. The target is missed by
2 ns, where the estimates kept 128 ns in hand: the measured receive stream adds 44 ns, the measured
SRAM controller 44 ns, and the output registers of the crossing FIFOs 42 ns (one lookup_clk cycle in
the request crossing and in each round trip, one core_clk cycle in the decision crossing). Between
the target and the limit, 0.75 us is kept for the report upgrade. By these steps the lookup itself,
from the request leaving its FIFO to the decision, takes 53 L (589 ns) at most, and 39 L (433 ns)
with no other lookup in the way. The 64-byte frame is complete in the hold queue at about 0.7 us,
long before its decision, and a longer frame is at least 64 bytes deep by then, so the release waits
for nothing else. With cut-through, a frame queued behind a long one leaves with the same latency,
because the transmitter sends the long frame at the rate it arrives.

The lookup takes longer than these steps. The lookup side's smoke test measured it from the request
leaving its FIFO to the decision (runs/fifo-flags.md). Its SRAM stand-in gives a round trip of
14 L, and at that round trip the steps give 16 L for a lookup that ends after its filter phase,
35 L for one that reads its buckets and 49 L with four ports and update traffic competing. The test
measured 18 to 21 L, 36 L and 51 L, so the engine takes up to two cycles more than the table, and
up to five for a lookup that ends after its filter phase. Carried to R = 16 L, the worst lookup is
about 55 L (611 ns) instead of 53 L, and a 64-byte frame leaves about 22 ns later, at about
1,274 ns:

.. list-table:: Lookup, steps against measurement (lookup_clk cycles)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Lookup
     - Steps at R = 16
     - Measured at R = 14
     - Carried to R = 16
   * - filter phase only, nothing competing
     - 18
     - 18 to 21
     - 20 to 23
   * - both phases, nothing competing
     - 39
     - 36
     - 40
   * - both phases, four ports and update traffic
     - 53
     - 51
     - 55

The flood of the lookup side's smoke test is not arranged to hit the worst case, so its 51 L is the
worst seen there, not a bound. The top-level test latency_worst arranges the case of this section
through the pins as far as the design allows (runs/latency-worst.md). It sends 2,560 bursts of four
such frames that meet at the lookup engine with the probe last in line, swept in phase against
update traffic sent through the QSPI pins, and records how long each probe's lookup was held in each
phase.

.. list-table:: latency_worst, 64-byte probes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1455bbf on the RTL of 49dd277
     - 958eb62
   * - worst probe
     - 1,197 ns
     - 1,161 ns
   * - mean probe
     - 1,127 ns
     - 1,124 ns
   * - worst probe's lookup, arrival to decision
     - 53 L
     - 49 L
   * - longest hold of a probe's phase by an update or scan group
     - 3 L
     - 1 L

Before 958eb62 the update engine and the aging scanner locked all four words of a bucket read,
against the rule of Bank schedulers, so a lookup could wait 3 L in a phase. They now lock each
entry's pair. The update engine never held both phases of one probe, because its groups start 25 L
or more apart while a probe's two phases start 16 to 20 L apart, but a scan pair in one phase and an
update pair in the other did occur. The round trip in the run is 12 to 13 L, because lookup_clk and
sram_clk leave one PLL at a fixed phase, where this budget takes every synchronizer at its slowest
(16 L). Carried to R = 16 L, which adds 3 L in each phase, and with a pair in the other phase as
well, the worst probe of 958eb62 would take about 1,161 + 7 x 11.1 = 1,239 ns.

The 1.25 us target is met in the run, by 89 ns, and by about 11 ns when the run is carried to the
budget's round trip. The sum of the steps above, each at its worst at once and with the engine's
measured overrun, is about 1,274 ns and misses the target by about 24 ns. The customer's limit of
2 us is met by about 0.73 us even on that sum, and the 672 ns that a report frame of the upgrade can
add still fits within it (1,274 + 672 = 1,946 ns). Behind a backlog held at the gap watermark it
does not fit, as the next section shows.

Backlog from clock offsets
^^^^^^^^^^^^^^^^^^^^^^^^^^

The steps above assume that the transmitter is free when a frame is released. When the far end of
a port runs faster than the local oscillator, frames reach the partner's transmitter faster than it
can send them with 12-byte gaps, and the difference stays in the hold queue as a backlog that every
later frame waits behind. At 200 ppm the backlog grows by 25,000 bytes a second, which delays each
frame by another 200 ns every millisecond. Only the gap shortening takes it away, so its watermark
sets the latency that such a backlog can reach. The 2 KB watermark of earlier releases let a
64-byte frame take 16,483 ns in a run with the far ends 2,000 ppm fast, and at 200 ppm it would
have passed the 2 us limit after about 5 ms of line rate (runs/line-rate.md).

Each word queued ahead of a frame delays it by at most 64 ns. A data word carries at most 8 bytes
for the wire, and the three framing words of a frame (metadata, sequence header and trailer) carry
none but outweigh its 20 bytes of preamble and gap. The watermark follows from these figures:

.. list-table:: Hold queue level at line rate
   :header-rows: 1
   :widths: 52 18 30

   * - Case
     - Level
     - Source
   * - 64-byte frames, no backlog, worst frame 1,003 ns
     - 17 words
     - line_rate_min at 958eb62 (runs/line-rate.md)
   * - 1,518-byte frames and the 7:4:1 mix, far ends slow
     - 12 to 15 words
     - line_rate_mix at 958eb62, ports 2 and 3
   * - worst probe of latency_worst, 1,161 ns
     - about 20 words
     - 17 + (1,161 - 1,003) / 61 ns
   * - the sum of the worst steps, 1,274 ns
     - about 21 words
     - 17 + (1,274 - 1,003) / 61 ns
   * - a 64-byte frame at the 1.25 us target
     - about 21 words
     - 17 + (1,250 - 1,003) / 61 ns

The 61 ns is the arrival time of one word at line rate with 64-byte frames (11 words in 672 ns).
The 750 ns between the target and the limit is worth 11 words of backlog at 64 ns each, so a
64-byte frame stays within 2 us while at most 21 + 11 = 32 words lie ahead of it. Two terms use up
part of that. The transmit MAC holds up to 6 words outside the hold queue (its 4-word buffer, the
staging word and the shifter), which fill once it sends without a pause, and the level swings by up
to 6 words above the watermark within a frame (257 to 262 words against 256 in the run at
2,000 ppm). The watermark is therefore at most 32 - 6 - 6 = 20 words. It must also lie at or above
the level of the worst probe, about 20 words, so that gaps keep 12 bytes without an offset. Both
give 20 words, and a 64-byte frame behind the held backlog takes at most
1,003 + (20 + 6 + 6 - 17) x 64 = 1,963 ns, 37 ns inside the limit. The same sum at the old
watermark gives 17,067 ns, against the 16,483 ns measured. In line_rate_mix at 100 ppm the backlog on the fast ports stopped growing once it reached
the watermark. The latency of port 0 held at 1,649 ns with 1,518-byte frames and at 1,604 ns in the
mix, the deepest level was 21 and 22 words, and the worst 64-byte frame took 1,606 ns. With the
far ends 200 ppm and 2,000 ppm fast the latency held at the same level, the worst 64-byte frame
took 1,608 and 1,637 ns, and the level went at most 3 words above the watermark
(runs/gap-watermark.md).

Between the target and the limit the backlog leaves no room. Frames behind a held backlog miss the
1.25 us target, and a report frame of the upgrade sent ahead of them would add its 672 ns on top of
the 1,963 ns. Report frames therefore count in the level that the transmit MAC compares, and
start only while that level leaves room for them (Report upgrade, Start rule and backlog).

A gap shortens only while the level is above 20 words. No gap shortened on a port without a
backlog, in line_rate_min (where a quarter of the frames are dropped) and on the ports of
line_rate_mix whose far ends are slow. A decision near the sum of the worst steps can raise the
level to about 21 words, and the gap behind the frame that it releases can then shorten by up to
4 bytes. With a fast far end, the gaps together shorten by the bytes that the offset adds,
25,000 a second at 200 ppm. With the backlog held at the watermark, each frame is released only
just before its gap would end, so a gap shortens by a byte or so at a time. In line_rate_mix every
shortened gap was 11 bytes, and 17 to 36 gaps shortened on each fast port in each 10 ms phase once
the backlog had reached the watermark.

Update throughput
~~~~~~~~~~~~~~~~~

An operation's time is set by its round trips. Let D be the part of a drain that outlasts the
fence issued with it. A lookup decides at most 46 L after its first read (2 L + R + 7 L + 4 L + R
+ 1 L in the latency table), and the fence returns R + 1 = 17 L after the write, so D is at most
29 L. The formulas follow the programs of doc/model.rst, counting the busier bank. The last column
is the update engine in the update smoke test, with a round trip of 15 L and lookups taking 40% of
each bank's cycles at random, over three seeds (runs/lookup-budgets.md).

.. list-table:: Operation times (R = 16 L, D at most 29 L)
   :header-rows: 1
   :widths: 18 44 18 20

   * - Step
     - Formula
     - Worst case
     - Measured
   * - refresh
     - (4 + R) bucket reads + (2 + R) rewrite and fence + D
     - 67 L, 0.74 us
     - 57 to 92 L
   * - insert, free slot
     - (4 + R) bucket reads + (2 + R) filter reads + (3 + R) counter writes and fence + (3 + R)
       entry and fence + D
     - 105 L, 1.17 us
     - 107 to 196 L
   * - retire, added to an insert
     - (4 + R) other bucket + (4 + R) invalidations and filter reads + 2 counter writes
     - 42 L, 0.47 us
     - not timed alone
   * - each search step, added to an insert
     - (4 + R) bucket read
     - 20 L, 0.22 us
     - about 32 L
   * - each move, added to an insert
     - (3 + R) copy and fence + D + 1 erase
     - 49 L, 0.54 us
     - not timed alone
   * - delete
     - (4 + R) bucket reads + (3 + R) invalidation and filter reads + (3 + R) counter writes and
       fences + D
     - 87 L, 0.97 us
     - 86 to 126 L
   * - delete that finds no copy
     - (4 + R) bucket reads
     - 20 L, 0.22 us
     - 31 to 34 L
   * - aging delete
     - (4 + R) bucket reads + (3 + R) invalidation and filter reads + 2 counter writes
     - 41 L, 0.46 us
     - 36 to 76 L

Every measured time but the shortest refreshes and aging deletes is above its formula, because the
formulas count only accesses and round trips. The engine also spends cycles of its own, four to
hash each key or tag, a few to step its sequencer and three to saturate, change and put back each
counter word. The search step misses most. Besides its bucket read it hashes the node's tag, reads
the node from the search table and walks the node's ancestors. A TABLE_FULL insert, which reads
both home buckets and all 124 buckets of the search, took 3,994 to 4,005 L, so a step costs about
(4,000 - 32) / 124 = 32 L instead of 20 L. At ecd43b5, with the real SRAM controllers and light
lookup traffic, the same insert took 3,574 L in the lookup side's unit testbench, about 28.6 L a
step. The drain misses as well. The smoke test of the lookup side saw drains of up to 50 L from the
cycle after the write at a round trip of 14 L, where the 46 L above would be 42 L
(runs/fifo-flags.md). At R = 16 L a drain can then last about 54 L, so D is about 37 L rather than
29 L.

An insert with n search steps, m moves and a retire takes at most 147 + 20n + 49m cycles by the
formulas. The worst case, a search of all 124 buckets followed by five moves, is 2,872 L (31.9 us)
by the formulas and about 147 + 124 x 32 + 5 x 49 = 4,360 L (48.4 us) with the measured search
step. At 100,000 operations a second the engine has 900 cycles for each, so such inserts must stay
rare. The requirement is a rate, so it is met on the mean time of an operation, which the measured
times put far below 900 cycles. With the shares of moves that the model's churn run found (73.46%,
21.67%, 4.58% and 0.29% of inserts with none, one, two and three moves) and the measured means of
130.7, 263, 385.7 and 713.3 L for those inserts, an insert takes 172.8 L on average and an aging
delete 65.3 L. At 100,000 inserts and 100,000 aging deletes a second the engine is busy 17.3M +
6.5M = 23.8M of its 90M cycles (26%), and 100,000 operations a second are met with a margin of
about 3.8 times. The means of the moves come from one or two inserts each. The model study gives
the shares of slow inserts (runs/model-studies.md):

.. list-table:: Measured operation times (model study, churn of 100,000 new keys a second)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - inserts needing 0, 1, 2, 3, 4 moves
     - 73.46%, 21.67%, 4.58%, 0.29%, 0.0018%, none needing 5
   * - mean cycles: insert to a free slot, over an expired entry, with moves
     - 153.3, 216.3, 329.5
   * - mean cycles: delete, aging delete, refresh
     - 126.0, 63.0, 95.3
   * - inserts with moves: 99th percentile, slowest
     - 756.0, 1,897.3 cycles (the slowest insert filling an empty table to 1.5 million keys took
       2,020 cycles, 22 us)
   * - mean over all inserts and aging deletes
     - 135.0 cycles, so the engine sustains 666,765 operations a second against the 100,000
       required
   * - engine busy in the busiest second, at 193,490 operations a second
     - 29.3%

The model times its programs with a read round trip of 24 L, a drain of 63 L and one update access
every 15/9 cycles in each bank, the share that lookups leave at their worst. Its round trip and
drain are longer than the R and D derived here, which makes up for the engine's own cycles that it
leaves out: its mean insert to a free slot (153.3 L) lies above the measured 130 to 132 L, and its
search step of about 30 L (four reads placed 15/9 cycles apart and a 24 L round trip) is close to
the measured 32 L. Aging at 100,000 expiries a second takes 41 x 100,000 = 4.1M cycles a second by
the formula, 4.6% of the engine, and 6.5M (7%) at the measured mean of 65.3 L.

REBUILD writes 2M filter words per bank (23.3 ms), then reads 512K bucket pairs and counts up to
1.5M entries at about 4 + R cycles each, about 0.45 s in all without lookups, which stop in
bypass. The model, which charges every update access the worst-case lookup load, takes 694.5 ms
for REBUILD at 1.5 million keys and 77.7 ms for CLEAR. At one access a cycle CLEAR takes 46.6 ms.
The update smoke test timed the power-up clear at 69.9 ms, 1.50 cycles a word, with its stand-in's
lookups taking 40% of the cycles. CLEAR has not been timed without lookups.

Aging scan rate
~~~~~~~~~~~~~~~

A pass reads 512K buckets of 4 words in each bank, 2.1M reads per bank per second, 2.3% of the
scheduler's slots. At one index every 128 cycles the pass takes 512K x 128 / 90 MHz = 0.75 s, so
it ends before the next step of the second with 0.25 s to spare for pauses. An expired entry is
queued within 0.75 s of its expiry, and at 100,000 expiries a second no more than about 100,000
expired entries wait at any time. The churn run of the model study saw at most 86,401
(runs/model-studies.md). Inserts reuse expired slots at once, so churn never leaves the
table fuller than its live keys.

Buffers and queues
~~~~~~~~~~~~~~~~~~

Every depth below holds at line rate with the far-end transmitters and the local oscillator up to
200 ppm apart. Each crossing FIFO presents its ready and valid flags and its read data from
flip-flops, and holds one word more than its depth in its output register.

.. list-table:: Depths
   :header-rows: 1
   :widths: 20 14 66

   * - Buffer
     - Depth
     - Reason
   * - frame FIFO (rx_clk to core_clk, block RAM)
     - 512 x 72
     - The core side reads a word per cycle, eight times the arrival rate, so the FIFO only
       fills while the stream is held. 512 words hold 32.8 us of traffic with its trailers (439
       words of minimum frames, 390 of the shortest runts), which covers the decision timeout.
   * - hold queue (block RAM)
     - 16 KB, 2,048 x 72
     - The normal level at line rate is one decision latency, at most 17 words. The gap
       shortening starts above 20 words (160 bytes) and holds the backlog to that plus one
       2,048-byte frame, because an 8-byte gap gains at least 4 / 2,068 = 1,934 ppm against
       200 ppm. A stall up to the decision timeout adds 32.8 us of traffic, 6.2 KB as runts with
       their framing words, which the shortened gaps then drain back to the watermark. The sum is
       about 8.4 KB.
   * - decision scoreboard
     - 512 frames
     - The shortest frame takes 4 words of the hold queue (metadata, sequence header, one data
       word, trailer), so at most 2,048 / 4 = 512 frames are queued.
   * - sequence number
     - 12 bits
     - A decision is taken only if its number lies between the oldest queued frame and the
       newest. 4,096 numbers are 8 times the window, and a decision delayed by the 3,584 frames
       needed to alias would have to be 602 us late, while the timeout ends every lookup within
       32.8 us.
   * - epoch
     - 4 bits
     - Steps at each port reset, which lasts far longer than any decision is in flight.
   * - request FIFO (per port)
     - 16
     - A port sends a request at most every 400 ns and the engine takes one within 8 cycles, so
       two entries would do. The FIFO is 16 deep because its LUT RAM holds 16 words anyway. A
       request is never dropped outside bypass. If the FIFO is full, key hashing holds the
       request and offers it each cycle, and holds the stream if the next frame's request is
       ready first. In bypass, or while the FIFO is in reset, the frame passes locally.
   * - in-flight table
     - 16
     - A lookup lasts about 55 L at most (see Latency), and in that time four ports of 30-byte
       frames start at most 8 lookups. 16 entries leave room for flushed lookups whose reads are
       still returning.
   * - decision FIFO (per port)
     - 16
     - A port has at most 16 lookups in flight, so the engine never waits for room.
   * - SRAM command FIFO (per bank)
     - 16
     - It is written at 90 MHz at most and read at 150 MHz, so it holds only the commands in
       synchronization, about 4.
   * - SRAM return FIFO and credits (per bank)
     - 32
     - A stream of one read per cycle needs R = 16 credits, the update engine and the scanner
       hold at most 4 each, and 24 is rounded up. Credits make overflow impossible.
   * - aging queue
     - 16 keys
     - The scanner pauses when it is full, so the depth only sets how often it pauses.
   * - issue number
     - 8 bits
     - The oldest undecided number is never more than 16 behind the counter.

Logic
~~~~~

The requirements estimate the bank schedulers and hazard tracker at 8,000 LUTs, exact confirm and
TTL aging at 6,000 and the update engine at 5,000. These are estimates, not limits. Synthesized
alone, with no multiplier and no wide-LUT mux allowed (runs/fifo-flags.md):

.. list-table:: Logic of the lookup side
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Estimate (LUTs)
     - LUT4
     - Flip-flops
   * - update engine with the aging scanner (the estimate counts aging under exact confirm)
     - 5,000
     - 6,614
     - 3,621
   * - lookup_side: both schedulers, the lookup engine with exact confirm, the update engine
     - 19,000
     - 9,090
     - 4,606

The update engine is 32% above its estimate. Most of it is the H3 hashes of one key, about 1,300
LUT4, and the registered flags of the eight slots that it compares (runs/update-ooc.md). The
lookup side as a whole takes less than half of its estimate, 10,644 LUT sites when each CCU2C
counts two and each LUT RAM six. The whole design synthesizes to 30,666 LUT sites, 17,759
flip-flops and 49 DP16KD, against the estimates of 48,000 LUTs and 116 block RAMs.

Report upgrade
--------------

Release 1.1 sends a record of every confirmed hit to the operator's collector. Records are batched
into report frames of 64 bytes, which leave through the transmit path of one port, REPORT_PORT (a
top-level parameter, 0 in the release image). The pins and clocks are those of release 1.0. The
frame layout, the registers and the counters are given in the interface specification (Report
frames).

Path of a record
~~~~~~~~~~~~~~~~

#. The lookup engine gives a hit record {port, key} with a valid strobe for every confirmed hit, in
   lookup_clk. It has no ready.
#. The record ring carries each record into core_clk. It is written in block RAM at the record's
   lookup_clk edge and published by a gray write pointer, so a record is never taken before its
   word is written. The write side has no ready and never holds confirmation, and the core side
   takes one record every core_clk cycle, faster than records can be written, so the ring never
   laps.
#. The report builder, in core_clk, takes each record in the cycle it is published, stamps it with
   bits 31:0 of the timestamp counter, and stores key, flags and stamp in block RAM, two records to
   a frame and up to 16 frames. A frame closes when both of its slots are used, or when its first
   record has waited the batch timeout of REPORT_CONTROL. The builder then reads the closed frame a
   byte a cycle, computes the FCS and writes every byte into a frame buffer, and offers the whole
   frame to the merge stage. A record that finds all 16 frames held is lost.
#. The merge stage, in front of the transmit MAC of REPORT_PORT, switches between the hold queue
   and the builder only between frames, under the start rule below. Forwarded frames have
   priority.

A record reports a confirmed hit as the lookup engine decided it, whatever the hold queue then
does with the decision. A frame released in bypass, by a decision timeout or under a new port
epoch is forwarded while its hit is still reported. Such decisions count in LATE_DROPS of the port
(doc/interface.rst, Statistics), so that a collector can reconcile records with frames dropped.
Records leave in the order in which they reached core_clk, which is the order of confirmation.

The plan built frames in lookup_clk. That needs the header registers (112 bits) and a copy of the
timestamp (two registers of at least 32 bits) on the lookup side, 176 flip-flops before any
builder logic, while the whole upgrade may add 157 to the confirm engine (Size below). Records
therefore cross as records, and frames are built where the registers and the timestamp counter
are. No multi-bit value crosses except the gray pointer and the block-RAM words behind it.

Frame length and slots
~~~~~~~~~~~~~~~~~~~~~~

A forwarded frame whose decision arrives just after a report frame starts waits for the whole
report frame. The worst 64-byte latency by the sum of the worst steps is 1,274 ns (Latency), which
leaves 726 ns, or 90 byte times, of the 2 us limit. A report frame takes its length plus 20 bytes
of preamble and gap, so it may be at most 70 bytes long. The report frame is 64 bytes, 672 ns on
the wire, and a 64-byte frame behind it leaves within 1,274 + 672 = 1,946 ns. Its 60 bytes before
the FCS hold a 16-byte header (addresses, EtherType, version and slot count), two 16-byte record
slots, an 8-byte trailer and 4 bytes of padding. A slot fills two push-bus words exactly, so the
builder moves whole words and needs no byte shifter. Twelve-byte slots would give three records a
frame but would cross word boundaries. The slot count and the frame length are constants, not
registers (doc/design_review.rst, U4).

On the push bus a report frame is 11 words: the metadata word, a sequence header, eight data words
and a trailer with a good status.

Start rule and backlog
~~~~~~~~~~~~~~~~~~~~~~

The backlog bound of 1,963 ns (Backlog from clock offsets) was derived with at most 20 words
(GAP_WATERMARK_WORDS) in the level that the transmit MAC compares, plus 6 words inside the MAC and
6 of swing. A report frame's 11 words weigh the same as forwarded words, since each carries at most
8 wire bytes and its three framing words outweigh its 20 bytes of preamble and gap. A report frame
therefore starts only when all of these hold in the same core_clk cycle:

* it is whole, with its FCS computed,
* the MAC's input is between frames and no forwarded frame can start in that cycle,
* the hold queue level plus 11 is at most 20 words, so the level is at most 9.

From its start until its trailer has entered the MAC, the level given to the MAC is the hold queue
level plus the report words not yet passed. If forwarded frames arrive behind it, the level passes
the watermark and the gap shrinks, as it would for a backlog of forwarded frames, so the report
frame adds no delay beyond the bound of 1,963 ns. Without a backlog a 64-byte frame waits at most
one report frame, and the worst case is the 1,946 ns above.

Report bandwidth
~~~~~~~~~~~~~~~~

A report frame needs 84 byte times of an idle transmit path and carries at most two records.
With the forwarded load on REPORT_PORT's path at a fraction L of line rate, the idle time bounds
the report rate at (1 - L) x 1,488,095 frames a second:

.. list-table:: Report capacity of the chosen path
   :header-rows: 1
   :widths: 30 35 35

   * - Forwarded load
     - Report frames a second, at most
     - Records a second, at most
   * - 0
     - 1,488,095
     - 2,976,190
   * - 25%
     - 1,116,071
     - 2,232,143
   * - 50%
     - 744,048
     - 1,488,095
   * - 75%
     - 372,024
     - 744,048
   * - 100%
     - 0
     - 0

These are upper bounds. The start rule lowers them further, because a report frame waits while
more than 9 words are queued, and a forwarded stream of 64-byte frames keeps about one decision
latency of frames in the queue (17 words at line rate). Confirmed hits on four ports can reach
5.95 million a second, far above any of these figures, and the records that do not fit are counted
lost. A frame that closes on its timeout with one record halves the records a frame. The test
report_partial_load measures the rate reached at about half load.

Timestamps
~~~~~~~~~~

A record's timestamp is bits 31:0 of the timestamp counter in the core_clk cycle in which the
builder takes the record from the ring. The frame's receive timestamp is bits 31:0 of the same
counter when the framer read the frame's first word (its sequence header). The record follows the
receive timestamp by the parse, the lookup and the ring. Every frame that is not held by a stall of
the lookup side is decided within the 2 us limit less the release steps, so its record's timestamp
lies after its receive timestamp and at most 2,000 ns after it. A lookup held longer ends within the
decision timeout (4,096 core_clk cycles, 32.8 us) or is flushed by the lookup-side reset that the
timeout raises, so no record ever follows its receive timestamp by more than 33 us. Both bounds are
in units of the counter, which steps every 8 ns. The trailer carries bits 47:32 of the frame's
first record, and a collector extends each record's 32 bits with them, adding one when the
record's low bits are below those of the first record.

Records sent and lost
~~~~~~~~~~~~~~~~~~~~~

While reporting is enabled, every confirmed hit gives exactly one record, which is either sent in
a report frame or counted in REPORT_LOST. A record is lost when the builder already holds 16 frames,
and when the report frame that carries it is cut. Over any interval in which reporting stays enabled and no
lookup-side or core reset occurs, REPORT_RECORDS plus REPORT_LOST equals the increase of
CONFIRMED, once the ring and the statistics crossing have settled (2 us).

The identity does not hold in these windows:

.. list-table:: Windows of the identity
   :header-rows: 1
   :widths: 35 65

   * - Window
     - What differs
   * - the last 2 us before a lookup-side reset
     - CONFIRMED can lose events of that time (Statistics limits), and records that are written in
       the ring but not yet published reach neither count, at most the records of one lookup_clk
       and three core_clk cycles
   * - a change of REPORT_CONTROL enable
     - a record that reaches core_clk while reporting is off is dropped and counted nowhere, while
       CONFIRMED counts its hit
   * - a core reset
     - records held by the builder and records in the ring are discarded uncounted, because the
       builder is in reset, a report frame cut by the reset counts in neither REPORT_CUT nor
       REPORT_LOST, and every statistic, CONFIRMED and the report counters included, starts again
       from zero

Resets and mode changes
~~~~~~~~~~~~~~~~~~~~~~~

The ring resets as a whole through the same handshake as every other crossing FIFO. Its write
pointer is never cleared by one side alone, so the core side never sees stale words as published
(doc/design_review.rst, U2). The builder is in core_clk and holds its records there, so a fault of
the lookup side neither stops a report frame nor loses the records already taken.

.. list-table:: Report path at each reset and mode change
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Report path
   * - reset of REPORT_PORT's port
     - A report frame being sent is cut with TX_ER like any frame, counted in REPORT_CUT, and its
       records count in REPORT_LOST. Frames waiting in the builder are sent after the reset.
   * - lookup-side reset, lookup_clk stop, PLL unlock
     - The ring resets as a whole. Records held by the builder are already in core_clk, so their
       frames are built and sent as usual, during and after the fault. Records still in the ring
       or its pointer synchronizer are lost uncounted (Records sent and lost).
   * - bypass without a lookup-side reset (watchdog, host)
     - Reporting goes on under the same start rule.
   * - core reset
     - The merge stage, the builder and the ring reset, and the report sequence number starts
       again from 0. A report frame being sent is cut with TX_ER. Records that the builder held are
       gone. The report counters are cleared with the other statistics.
   * - REPORT_CONTROL written
     - The register block loads its copy between report frames of the builder. When reporting is
       turned off, the open frame closes with the records it has and is sent, and records that
       reach core_clk afterwards are dropped uncounted. A new batch timeout applies to the open
       frame too: it closes once its first record has waited the new timeout, at once if it
       already has.
   * - REPORT_DESTINATION, REPORT_SOURCE or REPORT_ETHERTYPE written
     - The register block keeps the written value and loads it into the copy that the builder reads
       between report frames of the builder. The builder copies the header into the frame's own
       store in the cycle that starts its FCS, so the header and the FCS of a frame always agree
       (doc/design_review.rst, U7). A frame whose FCS was computed before the copy changed keeps the
       old header, so at most one report frame leaves with the old header after the write.

Size
~~~~

The upgrade adds logic to two units only, and each may grow by at most a tenth of its logic in
release 1.0. Everything the upgrade adds counts in one of them, the ring's two sides included. The
report registers and counters in the register block are the only exception, and their cost is
given on its own. The baseline was synthesized at release 1.0 (80aa98c) with the release flow,
each module alone, counting LUT sites as LUT4 plus two for each CCU2C and six for each LUT RAM
(runs/report-size-baseline.md):

.. list-table:: Size bar of the report upgrade
   :header-rows: 1
   :widths: 28 32 10 10 10 10

   * - Unit
     - Modules
     - LUT sites
     - Bar
     - Flip-flops
     - Bar
   * - confirm engine
     - lookup_engine (with exact_confirm), aging_scanner, and the report ring and builder
     - 3,886
     - 4,274
     - 1,577
     - 1,734
   * - transmit path of REPORT_PORT
     - port_tx (hold queue, MAC, RGMII transmit) with the merge stage
     - 1,390
     - 1,529
     - 947
     - 1,041

The confirm engine used no block RAM in release 1.0, and its block RAMs are reported beside it.
The transmit path keeps its 9 DP16KD and adds none. check-report-size synthesizes both units at
every commit and fails over a bar. A CRC-32 at one byte a cycle takes 49 LUT4 and 32 flip-flops,
and at two bytes 93 LUT4, while a 64-bit word taken from one more source costs about 64 LUT4. The
builder therefore never forms a 64-bit word in fabric. Each of its stores (keys, stamps, flags,
the header copy and the trailer counts) is a block RAM read a byte at a time, whose output
register is cleared unless that store owns the byte, so the frame byte is the OR of the stores.
The byte feeds the CRC and is written with byte enables into the frame buffer, two block RAMs read
36 bits wide. Their read latches and output registers hold the next two words and advance with
each word sent, so the output registers drive the push bus at the cadence of a one-cycle fetch,
which the transmit MAC needs because it starts its preamble on the metadata word. The ring and
the builder use 13 DP16KD, and the confirm engine stands at 4,239 LUT sites and 1,730 flip-flops
(check-report-size at 77a5827, runs/pnr-bypass-count.md).
