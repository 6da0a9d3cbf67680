# Host port register decode

The whole design routed at ff5e141 (`pnr-bank-resets.md`) met core_clk on seed 1 by 0.09 %
(125.11 MHz). Its worst core_clk path on seeds 1 to 3 (7.99, 7.26 and 7.39 ns) ran in the host
port. The change that shortens it is at 832ed39 and 721da4e.

## Cause

The path starts at `write_address[15]` of the QSPI slave and ends at a bit of
`watchdog_remaining`. Yosys names a cell after a net that it feeds, so the cells on the path carry
names such as `fault_clear_...`, `status_fifo.storage...` and `read_select_...`. Their `src`
attributes in the routed netlist give the two ends: `qspi_slave.sv:80` and the watchdog block of
`host_port.sv` (line 343 at ff5e141, a flop that resets to one, as bits of the 1,000,000 reset
period do). No status FIFO or read select logic lies on it.

```
osc_clk: 7.99 ns, 5.98 ns of it routing, 9 logic steps
  clk-to-q  0.40  host.fault_clear_..._TRELLIS_FF_Q_3 (111, 55)
  logic     0.18  host.fault_clear_..._LUT4_Z (111, 55)
  ...
  routing   1.03  ... (103, 53) -> host.status_fifo.storage.0.9_DO_3_..._LUT4_Z.C (92, 53)
  routing   1.00  ... (92, 53) -> ..._CCU2C_CIN_S0_LUT4_Z.D (93, 50)
  setup     0.00  host.status_fifo.storage.0.10_DO_2_..._TRELLIS_FF_Q.DI (93, 50)
```

The slave loaded `write_address` on the same core edge that raised `write_valid`. Every register
write strobe, `write_valid && write_word == REG_...`, therefore held a 14-bit compare in the
cycle of the write. ABC shared the compares of all eleven writable registers in one tree. The
first seven LUTs of the path are that tree, `write_valid` and `watchdog_reload`, and the last two
(INITVAL 0xF0CC, a two-way mux each) choose the next `watchdog_remaining` among the written period,
the held period and the decrement. The same tree fed the MDIO master's frame load (70 flops) and
the control and staging registers. Out of context the port places these LUTs together, so the
path never showed there. In the whole design they spread over 19 columns and 6 rows.

The synthesized netlist of the whole design (`flow/synth.ys`, counted with `runs/lut_depth.py`)
showed a second deep path in the host port. The status FIFO pop compared `commit_address` with
STATUS_HEAD in the cycle of `read_commit`, and the FIFO's pointers, level and flags followed it,
seven LUT levels in all.

## Fix

The slave now loads `write_address` on every rising edge of a write word and `commit_address` on
every rising edge of a read word, so each holds its word's address from the word's first nibble.
The host port decodes both in two registered stages. The first registers a flag for bits 15 to 7
being zero and the word index in bits 6 to 2, and the second registers one select flop per
writable register and per committed word with a side effect (TIMESTAMP_LOW, STATUS_HEAD and the
low half of a counter). Each write strobe and `status_pop` is now a strobe from the slave ANDed
with a flop.

The decode must be complete when the strobe rises. At the fastest SCLK of `doc/timing_budget.rst`
each half period lasts at least 40 ns, five core cycles, and the synchronizer acts on an edge two
to three cycles after the pin. Two rising edges are therefore at least nine core cycles apart. The
address flop is loaded on the word's first rising edge and the strobe follows its eighth, at least
63 core cycles later, while the two stages need two. Every strobe keeps its core cycle, so
nothing changes at the pins or in the register behaviour of `doc/interface.rst`. A simulation
check in `host_port.sv` reports any write or commit whose address changed in the two cycles
before its strobe. This is an ordinary single-cycle path, and no timing exception is used.

The register read mux is also registered as four groups of seven words, and the groups are ORed
as the word is loaded into `read_data`. A read still takes two core cycles from `read_request`,
and every capture and side effect happens in the same cycle as before.

## Results

Out of context, `make pnr-host SEED=n` ran seeds 1 to 4 side by side. Each seed has its own build
folder, and HOST_OOC_BUILD was set per netlist to keep the runs apart. Maximum core_clk frequency
in MHz:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 5cb5e4f (before) | 180.86 | 180.93 | 179.15 | 172.27 |
| 832ed39 (one decode stage, write side) | 171.41 | 174.25 | 175.53 | 173.49 |
| 721da4e (after) | 176.52 | 174.06 | 172.50 | 175.35 |

Every seed of all three netlists passes 166 MHz. Every worst path is the same. It runs from a
counter block RAM's clock-to-out (4.10 to 4.26 ns) into a register with no LUT between, for
example at 721da4e on seed 4:

```
core_clk: 5.70 ns, 1.60 ns of it routing, 0 logic steps
  routing   1.60  statistics.counters.0.1 (62, 22) -> statistics.stage3_counter_TRELLIS_FF_Q_16.M (62, 8)
```

The out-of-context figure is therefore set by the block RAM floor that `host-ooc.md` describes. It
moves with placement of that one net and does not measure the logic path that failed in the whole
design. You judge the change by the logic depth below.

| Resource (seed 1) | 5cb5e4f | 721da4e |
|---|---|---|
| TRELLIS_COMB | 4,149 | 4,132 |
| TRELLIS_FF | 2,568 | 2,691 |
| TRELLIS_RAMW | 39 | 39 |
| DP16KD | 4 | 4 |

The deepest input of each group of host port flops in the whole design's synthesized netlist
(`flow/synth.ys`, then `runs/lut_depth.py NETLIST shun_top --least 1`), in LUT levels and with
the flop it starts from:

| Flops | 5cb5e4f | 721da4e |
|---|---|---|
| Watchdog counter and period | 6, `write_address` (9 routed at ff5e141) | 4, own microsecond tick |
| MDIO frame load | 6, `write_address` | 4, own bit phase |
| Control, scratch, interrupt enable, PHY control | 5, `write_address` | 2, select flops |
| Staged key, TTL, command and operation counters | 4, `write_address` | 2, free-place count |
| Status FIFO pointers, level and flags | 7, `commit_address` | 4, `read_commit` |
| Decode stages (new) | none | 3 |
| Any host port flop | 7 | 6 |
| Host port flops at 6 levels or more | 199 | 90 |

ABC maps the same logic to different depths in different builds. At ff5e141 the watchdog path had
nine LUTs in the routed netlist, and the synthesis of 5cb5e4f, with no host port change between,
gave six.

## Checks

| Check | Commit | Result |
|---|---|---|
| `make check-lint-host` | 721da4e | clean |
| `make check-host-tb` | 832ed39, 721da4e | PASS |
| `make check-unit-host` | 832ed39, 721da4e | 5,598 passed, 0 failed |
| `make check-top-smoke` (TOP_TB_JOBS=2) | 832ed39, 721da4e | PASS |
| `make top-test-registers` | 832ed39, 721da4e | PASS |
| `make top-test-statistics` | 832ed39, 721da4e | PASS |
| `make top-test-entry_bit_flips` | 832ed39, 721da4e | PASS |
| `scripts/plant_faults.py check-table` and `run F001 F002 F008` | 2ec6e75 | pass, each fault caught |

The simulation check was seen to fail on a bad input. In a copy of 721da4e whose slave loads
`write_address` only on the eighth nibble, as before, `check-host-tb` printed the write message 12
times and failed (SCRATCH, PHY_CONTROL and four more registers wrong). In a copy whose slave loads
`commit_address` only on the eighth rising edge, it printed the commit message 101 times and failed
(TIMESTAMP_HIGH after a whole low read, queued DELETE completions). The same write fault in a copy
of 832ed39 printed its message 12 times and ended in a time-out.

The planted fault F001 negated the PHY_CONTROL write decode on a line that this change rewrote.
Its row in `tests/cases/planted_faults.tsv` now follows the line to `if (write_phy_control)`, and
`check-host-tb` still catches it.

## Not checked

The whole design was not placed and routed with this change, so its core_clk figure is still to
come. Other host port paths remain at five to seven LUT levels in the whole design. The deepest
are the lookup-side counter memory (`lookup_increment_ready` into the pop of the lookup increment
FIFO, 7 levels), the statistics event block (6), the slave's own frame logic (6) and the read
decode of `fetch_address` (5). The block RAM floor out of context would fall by about 3 ns with
the block RAM's output register, which needs the memory to be instantiated by hand.
