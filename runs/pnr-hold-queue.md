# Hold queue release path in the whole design

At 76a1f12 the whole design met every clock on seeds 2 and 4 of `make pnr-seeds` and missed
core_clk on seeds 1 and 3, at 120.83 and 121.08 MHz. On both seeds the worst path ran inside a
hold queue (review row I12): from the prefetch FIFO's write pointer through its occupancy, the
credit, `take`, the prefetch memory and `take` again to the enable of the 72-bit output register on
seed 1, and through `take`, `tx_down` and `count_discarded` to the enable of the statistics counters
on seed 3. Both are eight LUTs deep with 6.1 to 6.3 ns of routing, most of it on the wide enables
behind `take`. Seed 1:

    clk-to-q  0.40  0.40 Source port[1].transmit.queue.prefetch_write_TRELLIS_FF_Q_1.Q
    logic     0.18  2.98 Source port[1].transmit.queue.take_LUT4_D_1_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
    logic     0.18  5.68 Source port[1].transmit.queue.take_LUT4_Z.F
    routing   1.18  6.87 Net port[1].transmit.queue.take (12,75) -> (7,72)
    setup     0.00  8.28 Source port[1].transmit.queue.out_data_TRELLIS_FF_Q_55.CE
    2.02 ns logic, 6.26 ns routing

In the synthesized netlist of 76a1f12 (runs/lut_depth.py) the hold queue had the design's deepest
inputs, 11 LUT levels, and 294 flip-flop inputs 9 or more levels deep.

## The change

Commits 6540fa6, 9d1c624 and c4ac589 rework `rtl/port/hold_queue.sv` so that every decision on the
release path starts from flip-flops:

- The word that the release logic works on stays in an 8-entry LUT RAM stage, beside up to four
  words read ahead. Taking a word steps a 3-bit index instead of loading a 72-bit register.
- The stage occupancy, the read credit, a flag for words left unread in the block RAM, and the
  flags and sequence number of the next word are registered, each loaded from the values that the
  counts take at the same edge.
- What each state may take (skip a word, drop it, send it) is registered, so that `take` is the
  output handshake over flip-flops. The state is one-hot.
- Head passes reach the ready gap, and sequence headers and releases reach the outstanding count,
  a cycle late. The count register is corrected by the two registered steps where it is read, and
  the ready flag is read only in the wait state, which never follows a head pass directly.
- Each statistics counter steps a cycle after its event, rebuilt from flip-flops that record the
  release and its reason. These have no reset, so an event is still counted when a port reset
  follows it at once.
- The terms of the release decision carry keep attributes (c4ac589, see the runs below).

What is seen at the ports is unchanged cycle for cycle, except that the statistics counters step
one core_clk cycle later. A decision timeout's statistics event, and so the lookup reset that it
starts, therefore come 8 ns later, which moves no figure of doc/specification.rst. No cycle is
added to the frame path, so the Latency figures stand.

## Result

Seeds 1 and 3 were run with `make pnr-seeds PNR_SEEDS="1 3"` at c4ac589 (nextpnr-ecp5 0.11.1,
`--placer static --threads 1`, the committed floorplan, no allow-fail or allow-unconstrained
option), which runs `make pnr-top` for each seed from one synthesis. Two `make pnr` commands side by
side would each start the same synthesis and the same out-of-context runs in one build folder.

| Clock | Target (MHz) | Seed 1, 76a1f12 | Seed 1, c4ac589 | Seed 3, 76a1f12 | Seed 3, c4ac589 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 120.83 | 122.34 | 121.08 | 121.91 |
| lookup_clk | 90.00 | 108.72 | 107.82 | 102.74 | 106.39 |
| sram_clk | 150.01 | 167.20 | 163.59 | 177.30 | 167.48 |
| clocks.sram_clk_free | 150.01 | 408.16 | 408.16 | 408.16 | 408.16 |
| forward_clk[0] | 150.01 | 507.61 | 628.54 | 593.12 | 586.17 |
| forward_clk[1] | 150.01 | 643.09 | 672.95 | 557.41 | 588.24 |
| rgmii_rxc[0] | 125.00 | 172.03 | 177.43 | 171.41 | 165.98 |
| rgmii_rxc[1] | 125.00 | 164.18 | 174.37 | 176.87 | 165.89 |
| rgmii_rxc[2] | 125.00 | 166.11 | 188.93 | 174.95 | 181.29 |
| rgmii_rxc[3] | 125.00 | 174.25 | 170.15 | 180.47 | 179.18 |

Both seeds report no hold violation, every cross-domain pair stays under flow/report.py's bound, and
flow/check_sram_io.py passes ("every SRAM pin and bound as the budget requires"). core_clk still
misses on both seeds, now on the transmit MAC. The hold queue is off the failing paths. The latest
arrival at any core_clk input, grouped by the cell names that Yosys gives after flattening
(runs/endpoints.py's grouping, so a name is a guide to where a path ends, not proof):

| Unit | Seed 1, 76a1f12 | Seed 1, c4ac589 | Seed 3, 76a1f12 | Seed 3, c4ac589 |
|---|---|---|---|---|
| worst hold queue | 8.28 ns (port 1), 88 inputs over 7 ns | 6.89 ns (port 1), none over 7 ns | 8.26 ns (port 0), 76 over 7 ns | 6.61 ns (port 1), none over 7 ns |
| worst transmit MAC | 8.19 ns (port 1) | 8.17 ns (port 3) | 7.63 ns (port 2) | 8.20 ns (port 2) |
| host command FIFO | 6.51 ns | 7.56 ns | 6.90 ns | 7.50 ns |
| host statistics | 6.57 ns | 7.38 ns | 6.58 ns | 7.39 ns |

The worst path on seed 1 runs inside port 3's transmit MAC, from a flip-flop 15 columns and 23 rows
away from the rest of its logic, through `bytes_left_next` and `frame_bad_next` to its frame
buffer pointers:

    clk-to-q  0.40  0.40 Source port[3].transmit.mac.last_word_next_..._TRELLIS_FF_Q.Q
    routing   2.24  2.64 Net port[3].transmit.mac.bytes_left_next_TRELLIS_FF_DI_Q_LUT4_D_Z[1] (21,37) -> (6,14)
    logic     0.18  6.51 Source port[3].transmit.mac.read_ptr_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
    setup     0.00  8.17 Source port[3].transmit.mac.write_ptr_TRELLIS_FF_Q_1_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
    2.02 ns logic, 6.16 ns routing

Seed 3 ends on the same MAC path in port 2, 8.20 ns. The host port's paths also moved up, by 0.6
to 1.1 ns, in this placement. In the synthesized netlist the hold queue's deepest inputs are now 8
LUT levels (9 inputs) and 29 inputs are 7 or more, against 11 and 741 at 76a1f12. The whole design
synthesizes to 32,256 LUT4 in all, 18,750 TRELLIS_FF and 51 DP16KD at c4ac589.

## Runs on the way

| Netlist | Seed 1 | Seed 3 |
|---|---|---|
| working tree, stage in LUT RAM and registered statistics events only | stopped after 401 s: `Unable to find legal placement for all cells` | the same after 411 s |
| working tree, with the ready gap a cycle late | in strict legalisation for over 30 minutes, stopped | the same |
| working tree, take flags registered, release terms kept | core_clk 127.05 MHz, every clock met | core_clk 131.73 MHz, every clock met |
| 6540fa6, release terms not kept | in strict legalisation for over 30 minutes, stopped | the same |
| 6540fa6 without the floorplan step | core_clk 127.28 MHz, every clock met | not run |
| c4ac589 | core_clk 122.34 MHz | core_clk 121.91 MHz |

In the first run port 2's key hashing had synthesized to 1,264 LUT sites and 385 flip-flops against
about 1,100 and 318 for the other ports, so its request box of the floorplan was fuller than in any
run that placed. The cause of the two stalls in strict legalisation was not found, but they come with the regions
of flow/floorplan.py (removed by 06b5dc9): the netlist of 6540fa6, run by hand through nextpnr on seed 1 with the LPF and
without the `--pre-place` step, left strict legalisation at once and met every clock (that run had
no `--post-route` step, so the SRAM I/O check was not made). nextpnr's strict legaliser has no
iteration limit for a cell that belongs to a carry chain or LUT RAM cluster, so a cluster that
finds no place inside its region can keep it searching. With the release terms kept, the
same RTL leaves strict legalisation at once on both seeds, which is why c4ac589 keeps them. The
third row met every clock on both seeds (core_clk 127.05 and 131.73 MHz), with the transmit MAC
worst at 7.87 and 7.59 ns and the hold queue at 6.68 and 6.47 ns. Its RTL differs from c4ac589 only
in taking the next word's sequence number from the LUT RAM instead of a register, so the MAC paths
move by 0.3 to 0.6 ns between placements of what is nearly the same netlist.

## Checks

The old and new hold queue were run side by side in Icarus on random traffic: frames of 3 to 200
words, frames without a sequence header or without a trailer, lookup and local decisions for
recent and random sequence numbers with wrong epochs, bypass and epoch steps, random output
stalls, stream and core resets, and a first phase that fills the queue to the outstanding-frame
limit. Every port was compared in every cycle (the statistics a cycle late), and so were `take`,
the release, the stage flags, the credit, the outstanding count and the ready flag in the wait
state. Four seeds of 250,000 cycles at 6540fa6, whose simulated logic c4ac589 keeps, showed no
difference (about 481,000 words written, 623 frames dropped by decision, 1,613 heads without a
sequence header). The bench caught each of three planted faults: the next-valid flag cleared on the
wrong count (with the first frames sent), the ready gap stepped without the malformed heads (after
26,500 cycles), and the ready flag taken from the undelayed head pass (after 115,800 cycles of a
second seed, none in 60,000 of the first; it needs a frame without a trailer followed at once by
one that is not yet ready). That bench is not in the repository.

The hold queue itself now checks, in simulation, every registered flag against the count or word
that it stands for, and the port_tx unit and smoke testbenches fail on any mismatch. With the
next-valid fault planted, the smoke test fails with 372 check errors besides its frame checks.

check-lint-port-tx, check-synth-port-tx, check-port-tx-smoke, check-lint-top and check-synth
pass at c4ac589. check-unit-port-tx (19 passed, 0 failed), check-port-events, check-top-units and
check-top-smoke (PASS smoke) pass at 9d1c624, whose simulated code is that of c4ac589.

## Not checked

Seeds 2 and 4 were not run. The netlist smoke test (`make top-netlist-smoke`) and the named
top-level tests other than smoke were not run. Hold comes only from nextpnr's own count, which
flow/report.py reads. The truncated frames of the bench show a weakness of the ready gap that
predates this change and is kept. A frame that stops before its tenth word without a trailer, and
is followed by another metadata word, is never counted ready, yet its head is passed when it
reaches the head of the queue. The gap then stays one short until the next port reset, so a later
head can be released before 64 bytes of it are queued, or wait for the frame behind it. The framer
ends every frame that it starts with a trailer, an aborted one if the frame is cut, so only a
source that stops in mid-frame without one can cause it.
