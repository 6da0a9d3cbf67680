# Transmit MAC timing

Each transmit port ends in a MAC (`rtl/port/mac_tx.sv`) that takes push bus words from the hold
queue into a four-word buffer, closes each data word in a staging register once the word behind it
shows whether the frame ends there, and shifts it out a byte per core_clk cycle. After the hold
queue change of runs/pnr-hold-queue.md, the MAC held the worst core_clk paths of the whole design
(review row I12). This record covers the MAC half of that row.

## Cause

The MAC decided `take`, `pop` and `skip`, the load of its 74-bit staging register and the load of
its 64-bit shifter in the cycle in which it used them. Each decision came from the state, the flags
of the buffer head read through the read pointer, the fill taken as the difference of the pointers,
and the gap and slot flags, and then fanned out to the pointers and the wide enables. In the whole
design at be6509f, core_clk missed on seeds 1, 3 and 4, each time in port 1's MAC. Seed 3:

    clk-to-q  0.40  0.40 Source port[1].transmit.mac.slot_en_..._TRELLIS_FF_Q_1.Q
    routing   2.23  2.62 Net port[1].transmit.mac.slot_en_..._TRELLIS_FF_CE_Q[0] (26,60) -> (4,76)
    logic     0.18  6.65 Source port[1].transmit.mac.read_ptr_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z.F
    setup     0.00  8.24 Source port[1].transmit.mac.write_ptr_..._TRELLIS_FF_Q.DI
    1.84 ns logic, 6.41 ns routing

The path has ten LUTs. The MAC synthesized alone maps to at most 5 LUT levels, but in the netlist of
the whole design (`make synth`, counted with runs/lut_depth.py) its deepest flip-flop inputs were 9
levels, and 94 inputs were 6 levels or more. The staging enables were 5 levels deep. Synthesis maps
the flattened design with abc9, which takes the deepest path of the whole device as the required
time (10 LUT levels, in the lookup domain at 90 MHz) and recovers area on every shallower cone up to
that depth. Mapped alone with abc9's delay target set to 6 ns (`-D 6000`), about the delay of that
path, the MAC of be6509f also comes out 9 levels deep. The depth of a core_clk cone in the device is
therefore set by logic elsewhere, and only flip-flops, or cones too small to chain, keep it short.

## Change

Commit ef31417 rewrites the MAC. What it does is unchanged.

- The flags of the head word are flip-flops, cleared while the buffer is empty. They are loaded from
  a LUT RAM copy of the flags read at a second pointer, one word ahead, or from the word being
  written into an empty buffer. The fill is a counter beside the pointers.
- The state is one flip-flop per state.
- Sixteen decision terms are flip-flops, each loaded with the value that its definition takes from
  the other registers at the same edge (`boundary`, `ready_word`, `load_base`, `gap_ok` and so on).
  The staging load, the shifter load, `take`, `skip` and the statistics enables are then one LUT over
  flip-flops, and `pop` two.
- The slot flags for the next slot (word end, final byte, the errored end) are chosen by whether a
  word goes into the shifter, instead of being decoded from the next byte count. They are exact in
  DATA, the only state that reads them.
- The shifter shifts in every slot that loads no word. Its content is read only in DATA after a load.
- The control byte is decoded by halves, and the halves, the decisions and the next-state nets carry
  keep attributes, so that no cone between them can be chained. `pop` reads an inverted copy of the
  staging load's base term in a flip-flop of its own, because synthesis otherwise built `pop` on top
  of the staging enable.
- In simulation the MAC checks every registered term against its definition in every cycle
  (`check_errors`), and the port_tx unit and smoke testbenches fail on any error.

The pins, `in_rdy` and the statistics are unchanged cycle for cycle (see the checks below). No cycle
is added to the frame path, so the Latency figures of the specification stand. The whole design
synthesizes to 32,062 LUT4 in all and 18,866 TRELLIS_FF, against 32,297 and 18,766 at be6509f.

## Result

LUT levels of the four MACs in the netlist of the whole design, from runs/lut_depth.py:

| Flip-flop inputs | be6509f | 13c3d31 |
|---|---|---|
| deepest | 9 (6 inputs) | 6 (8 inputs) |
| 6 levels or more | 94 | 8 |
| read pointer | 9 | 3 |
| staging load enables | 5 | 1 |
| statistics counter enables | 3 to 7 | 1 |

Synthesized alone, the MAC keeps 5 levels at its deepest, but in 1 flip-flop input instead of 56,
and its staging enable goes from 4 levels to 1.

port_tx out of context (`make pnr-port-tx SEED=n`, each seed in its own folder, nextpnr-ecp5 0.11.1).
The latest MAC input is read from nextpnr's detailed timing report, grouped by the source file of
each cell. The runs before the change are at 2c44a73, whose RTL is that of be6509f. The runs after
are at 13c3d31, whose synthesized netlist is the same as that of ef31417.

| Seed | be6509f (MHz) | latest MAC input | 13c3d31 (MHz) | latest MAC input | Critical path at 13c3d31 |
|---|---|---|---|---|---|
| 1 | 174.19 | 5.54 ns | 175.38 | 4.82 ns | hold queue, from `release_frame` (5.70 ns) |
| 2 | 174.16 | 5.54 ns | 175.84 | 5.13 ns | hold queue, from the outstanding count (5.69 ns) |
| 3 | 175.35 | 4.95 ns | 176.49 | 4.65 ns | hold queue, from `release_frame` (5.67 ns) |
| 4 | 171.59 | 5.22 ns | 180.47 | 4.89 ns | frame memory DOB to capture register (5.54 ns) |

Every run meets the 166 MHz aim and reports no hold violation. Before the change the critical path
was the frame memory's 4.26 ns clock-to-out on every seed, so the MAC did not set the figure out of
context. On seed 1 nextpnr places 1,471 TRELLIS_COMB and 946 TRELLIS_FF (1,523 and 921 before), and
`make check-synth-port-tx` reports 657 LUT4, 223 CCU2C, 936 TRELLIS_FF, 44 TRELLIS_DPR16X4 and
9 DP16KD.

The whole design, `make pnr-seeds PNR_TIMEOUT=35m` at be6509f and at 13c3d31:

| Seed | core_clk be6509f | core_clk 13c3d31 | latest MAC input be6509f | latest MAC input 13c3d31 | Other clocks at 13c3d31 |
|---|---|---|---|---|---|
| 1 | 124.83 MHz | 134.05 MHz | 8.01 ns (port 1) | 5.38 ns | all met |
| 2 | 130.12 MHz | 132.96 MHz | 7.32 ns | 5.30 ns | all met |
| 3 | 121.33 MHz | 130.67 MHz | 8.24 ns (port 1) | 5.43 ns | lookup_clk 89.66 MHz, one lookup engine input |
| 4 | 121.52 MHz | 121.58 MHz | 8.23 ns (port 1) | 5.37 ns | all met |

At 13c3d31 every clock is met on seeds 1 and 2, hold is met on all four, and flow/check_sram_io.py
passes on all four. No MAC input arrives later than 5.43 ns, where 38 MAC inputs of the four runs
arrived later than 7 ns at be6509f. Seed 4 misses core_clk in the host port's command
FIFO, through `command_push` and `do_push` to the write enable of its LUT RAM (8.23 ns, 6.30 ns of
it routing). At be6509f the other clocks missed on seed 1 (lookup_clk 88.16 MHz) and seed 3
(sram_clk 144.03 MHz).

## Equivalence bench

`tb/unit/port_tx/mac_tx_equivalence_tb.sv` runs the MAC beside the MAC of be6509f, which is kept in
`tb/unit/port_tx/mac_tx_reference.sv`, and compares `in_rdy`, `tx_data`, `tx_en`, `tx_er` and the
three statistics counters in every cycle. It is the CI check `make check-mac-tx-equivalence`, four
seeds of 200,000 cycles, which took 134 s on a loaded machine. Its traffic:

- frames of 1 to 2,300 bytes, at least a quarter of them ending in a one-byte last word and 3%
  of 2,030 bytes or more, most of those over the 2,048-byte limit
- trailers with random status, frames aborted early with an aborted trailer, frames without a
  trailer, without any data word or without a marked last word, words of no known kind inside and
  between frames, and data words or a second sequence header after the last word
- words written back to back, near line rate, at random spacing, with long stalls, or timed against
  the reference's shifter so that words arrive in the word-end slot and the first underrun slot
- a writer that follows `in_rdy` one cycle late, with rare bursts that ignore it
- core resets of one to six cycles about every 12,000 cycles, half of them dropping the words queued
- a queue level that walks around the gap watermark and jumps

A run fails on any difference, on any flag check error of the MAC, and when any of eleven cases is
never reached. At 13c3d31 the four seeds passed:

| Seed | Frames sent | Errored | Cut ends | Length-limit cuts | Underrun bytes | Short-gap starts | Resets | Words loaded in an underrun slot |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,132 | 782 | 277 | 14 | 13,831 | 701 | 18 | 256 |
| 2 | 1,071 | 728 | 234 | 17 | 10,978 | 589 | 10 | 245 |
| 3 | 1,083 | 714 | 215 | 20 | 12,339 | 546 | 13 | 242 |
| 4 | 1,098 | 730 | 254 | 17 | 16,349 | 679 | 16 | 263 |

Seeds 11 to 14 of 1,000,000 cycles each also passed (21,385 frames, no difference). Five faults
were planted in copies of the new MAC, one at a time:

| Fault | First difference at the pins or counters (seeds 1 to 4) | Flag check |
|---|---|---|
| after a pop that empties the buffer, the next head is read from the buffer, not from the word being written | cycles 2,889, 854, 320, 3,492 | head_valid |
| `boundary` ignores the length limit coming | cycles 2,856, 6,696, 6,684, 8,686 | boundary |
| a data word without the last mark, closed by a trailer without error, is not errored | cycles 296, 1,896, 15,889, 466 | none (not a registered term) |
| short gap of 7 bytes | cycles 2,905, 252, 6,897, 8,911 | gap_ok |
| errored end of a one-byte last word loaded in the first underrun slot ignores the underrun | cycles 92,608, 123,443, 44,428, 70,268 | slot flags |

The last fault was first caught on one seed of four. The writer's late words then waited in DATA
only, so short frames never reached the case, and commit 13c3d31 makes them wait in the preamble
too. The port_tx smoke testbench, built by hand with the faulted copies, fails on the first fault
with an unknown TX_CTL and on the short gap with a 7-byte gap and four MAC flag check errors.

The bench does not cover the following. It drives the MAC alone, so the queue level, the write
pattern and the resets are its own models of the hold queue and the reset controller. It runs only
in Icarus on the RTL, and the synthesized netlist was not compared. A word written against `in_rdy`
reaches a full buffer at most six times per run, and never on seeds 3 and 4. Cases that need a rare
alignment, like the last fault above, are reached a few times per 200,000 cycles.

## Other checks

At 13c3d31 check-lint-port-tx, check-synth-port-tx, check-port-tx-smoke, check-unit-port-tx (19
passed, 0 failed), check-port-events (port_events_tb PASS, 32 and 8 passed), check-lint-top and
check-mac-tx-equivalence pass. The top-level testbench was built at 13c3d31 and at be6509f, and
the smoke, reset_smoke, link_drop_midtraffic, statistics and latency_behind_long tests pass on
both. Their logs are the same line for line apart from Verilator's run time, and their latency files
are identical. check-top-smoke passes with `PASS smoke`.

## Not checked

The netlist smoke test, line coverage and the named top-level tests other than the five above were
not run. Hold comes only from nextpnr's own count, read by flow/report.py. The abc9 area recovery
described under Cause still chains the other core_clk units up to the depth of the lookup domain,
so a change in the flow would help every unit, but the flow was not changed here. After this change
the whole design's worst core_clk paths are the host port's command FIFO and the request FIFOs of
the clock crossings.
