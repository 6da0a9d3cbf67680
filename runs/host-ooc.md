# Host port out of context

Every whole-design run so far missed core_clk in the host port (102.91 to 116.31 MHz, see
`pnr-top-placeholders.md`, `pnr-top-sram-trial.md` and `pnr-top-sram.md`). The port was therefore
placed and routed alone on the LFE5U-85F, CABGA554, speed grade 8, with a 125 MHz constraint on
core_clk, and reworked until it reached 166 MHz, about a third above its clock. You repeat the run
with:

    make pnr-host SEED=<n>

The target synthesizes `host_port` with Yosys 0.69 (read_slang, synth_ecp5 -nowidelut) and runs
nextpnr-ecp5 0.11.1 with `--out-of-context --freq 125 --threads 1`. It fails when the reported
frequency is below 166 MHz.

## Result

| Netlist | Seed | Max frequency (MHz) | Critical path |
|---|---|---|---|
| 276ae30 (before) | 1 | 109.45 | statistics block RAM through the collision mux and the 64-bit add |
| a6cd0de (after) | 1 | 172.68 | statistics block RAM to its fabric copy |
| a6cd0de (after) | 2 | 173.49 | statistics block RAM to a pipeline register |
| a6cd0de (after) | 3 | 180.54 | statistics block RAM to its fabric copy |

| Resource (seed 1) | Before | After |
|---|---|---|
| TRELLIS_COMB | 3,929 | 3,855 |
| TRELLIS_FF | 1,801 | 2,127 |
| TRELLIS_RAMW | 39 | 39 |
| DP16KD | 2 | 2 |

Before, the counter read went from the block RAM output through the read-during-write mux that
Yosys adds and a 64-bit carry chain in one cycle:

```
Info:   clk-to-q  4.10  4.10 Source statistics.counters.0.0.DOA2
Info:    routing  1.57  5.67 Net statistics.counters.0.0_DOA2[0] (46,22) -> (45,5)
Info:      logic  0.18  5.85 Source statistics.counter_q_LUT4_Z_31.F
...
Info:      setup  0.00  9.14 Source statistics.stage2_sum_TRELLIS_FF_Q_16.DI
Info: 6.61 ns logic, 2.53 ns routing
ERROR: Max frequency for clock 'core_clk': 109.45 MHz (FAIL at 125.00 MHz)
```

After, every seed ends on the block RAM's own clock-to-out into a register with no logic between:

```
Info:   clk-to-q  4.26  4.26 Source statistics.counters.0.1.DOB9
Info:    routing  1.53  5.79 Net statistics.counter_q[63] (55,22) -> (55,5)
Info:      setup  0.00  5.79 Source statistics.stage3_counter_TRELLIS_FF_Q_17.M
Info: 4.26 ns logic, 1.53 ns routing
```

This is the floor of a DP16KD without its output register. Yosys maps inferred block RAM with
`REGMODE NOREG` only, and both host testbenches load counters through the inferred `counters`
array, so the output register was not used. It would save about 3 ns on this path if the memory
were instantiated by hand.

## Changes, in the order they were run

Each row is seed 1. The rows marked as working tree were intermediate states that went into the
next commit.

| Change | Netlist | MHz | Worst path afterwards |
|---|---|---|---|
| None | 276ae30 | 109.45 | block RAM, collision mux and 64-bit add |
| Statistics: registered events, one-hot visit select, fabric copy of the block RAM output, `no_rw_check`, add split at bit 32 | 3931569 | 135.94 | command FIFO head, opcode and TTL checks, status push into the status FIFO write enable |
| Issue register after the command FIFO, opcode and TTL judged on entry | 79b1541 | 132.64 | command FIFO level through OP_SPACE into the read mux |
| FIFO levels and flags kept in registers, free command places counted in a register | working tree | 150.42 | read address through the statistics range compare into the read mux |
| Statistics range decoded a cycle ahead | working tree | 141.20 | six LUT levels of the register read mux |
| One-hot register select decoded a cycle ahead, read mux registered | a6cd0de | 172.68 | block RAM to its fabric copy |

The statistics path now takes an event through an input register into its accumulator. The scanner
visits the 63 counters that have events in turn, skipping 15, 31, 47 and 63, and each visit takes
four stages: block RAM address, block RAM output, fabric copy, low half of the sum with its carry.
The high half is added as the counter is written back. Increments to one counter cannot meet in the
pipeline, because the scanner comes back to a counter only after 63 visits and the pending count of
that counter is cleared in the cycle it is taken. A host read can meet a visit, so a read is held
back one cycle when it would read the counter that a visit writes on the same edge, and otherwise
returns the value before an unfinished visit. The worst age of an event missing from a read stays
under the 80 cycles of the interface specification: one input register, up to 63 visits plus one
slot taken by a host read, five edges to the write and the event block's own register, about
71 core cycles. `make check-unit-host`, which checks that bound on two-word reads under traffic,
passes (5,211 checks).

The status push is now formed from registers only: the issue register, the completion handshake
and the registered status FIFO flags. The statistics block registers it with every other event.

Register reads are decoded one cycle after the QSPI slave's fetch, and the selected word is taken
one cycle later. The slave needs a fetched word only after the dummy cycles or the eight nibbles of
the word before, at least 40 core cycles, so the two cycles cost nothing visible. The planted fault
F008 followed the read decode from `read_word` to `fetch_word`; rows F001, F002, F008 and F010
were planted and each was caught by `check-host-tb`.

## Not checked

The out-of-context run has no pins and no neighbours, so the figures above are an upper bound for
the port in the whole design. Seed 4 was not run.

## With the shared counter memory

`make pnr-host SEED=1` at 6d131d1, where host_stats and the lookup-side counters share one counter
memory module, gave 173.88 MHz, against 172.71 MHz on the same seed at be6509f. Seeds 2 to 4 were
not run on that commit.
