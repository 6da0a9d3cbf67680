# cretonne-shun

A four-port gigabit shun-list enforcer for an LFE5U-85F in CABGA554, speed grade 8. It sits in line on two
copper segments (ports 0 and 1, ports 2 and 3), looks up the source key of every frame (an IPv4 address or
an IPv6 /64) in a counting Bloom filter and a hashed exact table held in two external 4M x 36 ZBT SRAM banks,
and drops only frames whose key the exact table confirms. A management processor inserts and deletes keys
over quad SPI while traffic runs.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | frame path, formats, tables, operations, resets, derived sizes and margins |
| doc/interface.rst | every port and register, the quad-SPI protocol, operations and their collisions |
| doc/pins_and_clocks.rst | pin and bank plan, clock and reset plan |
| doc/timing_budget.rst | external interface timing budgets, with assumed figures marked |
| doc/protocol_models.rst | the Murphi models of the lookup and update protocol |
| doc/model.rst | the bit-exact C++ model, its algorithms and studies |
| doc/design_review.rst | review table of faults, fixes and the tests that cover them |
| runs/ | records of every run that decided something |

## Building and testing

The test command is:

```
make test
```

It runs every CI check (lint, unit and top-level testbenches, the C++ model's unit tests, the planted
faults, synthesis of the whole design, packing for the device and the release summary's own check) and ends with a line
`N passed, N failed`. The checks run six at a time (`CHECK_JOBS`), and a check that shares a build
with another waits for it (`CHECK_AFTER`). CI calls it through `.ci/run`, which installs what it needs. Other targets, run
outside CI:

| Target | What it does |
|---|---|
| make model | runs both Murphi models with rumur (Debian package), each within 300 s |
| make model-faults | runs every fault switch of the models and requires each to be caught |
| make studies | runs the full-size model studies and writes runs/model-studies.md |
| make top-tests | runs every named top-level test |
| make top-rebuild-full | the fault, bypass, REBUILD and enable sequence with the real REBUILD over both full banks |
| make formal-async-fifo | bounded formal checks of the crossing FIFO with sby |
| make top-coverage | line coverage of the RTL under the top-level tests |
| make synth | synthesizes the whole design |
| make pnr SEED=n | places and routes the whole design on the real device and package, and runs the units out of context (`make pnr-top SEED=n` routes the whole design alone) |
| make pnr-seeds | places and routes seeds 1 to 4 side by side |
| make bit | packs the bitstream (stops while timing fails) |
| make release | runs every full-size run of a release side by side (15 cores, about 4 h) and writes build/release/summary.md; fails on any miss |
| make release-dry-run | lists the release's jobs with cores, memory, expected time, planned start and time-out |
| make release-summary | summarizes the logs in build/release again |

A release needs a clean checkout. It runs the studies into build/release/model-studies.md and leaves
runs/model-studies.md alone. RELEASE_CORES and RELEASE_MEMORY_GIB (15 and 44) bound what it takes, and
RELEASE_ONLY runs named jobs alone, which the summary marks as not a release.

Build output goes to `build/`. On a development machine, make `build` a link to a cache folder so that
results survive between checkouts. Stages are redone when the content of their inputs changes.

## Hand-off

A team that takes the image over needs these documents:

| Document | Contents |
|---|---|
| doc/pins_and_clocks.rst, Pin and bank plan | every interface's banks, voltages and balls, checked by `make check-pins` |
| doc/pins_and_clocks.rst, Clocks, Clock crossings and Resets | the clock and reset plan, and every crossing with its bound |
| doc/pins_and_clocks.rst, Floorplan, and runs/floorplan.md | where the placer puts each unit, and why no region is drawn |
| doc/interface.rst | every port and register, and the outcome wherever requests meet |
| doc/timing_budget.rst | the external interface budgets and the assumed figures a board team confirms |

These commands rebuild and check the image from a fresh clone:

| Command | What it does |
|---|---|
| `make release` | runs every full-size run and writes build/release/summary.md |
| `make bit SEED=1` | rebuilds the bitstream into build/flow/pnr-s1/shun_top.bit, in 22 min 31 s from an empty build folder (runs/handoff-trial.md) |
| `make test` | runs CI |

`make check-NAME` runs one CI check alone, with the name that `make test` prints, and
`make top-test-NAME` runs one top-level test (tb/top/README.rst). `make pnr-top SEED=n` routes the
whole design alone, while `make pnr` adds the out-of-context runs of five units. The other
full-length runs are named in mk/*.mk beside the checks they extend. The recorded figures come
from Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus Verilog 13.0
(runs/handoff-trial.md), and other versions place and route differently.

## Status

The place-and-route figures come from `make pnr-seeds` at commit 958eb62
(runs/pnr-unlock-sequence.md, seeds 1 to 4), whose RTL is that of this commit. The top-level test
figures come from the same commit (runs/top-tests-release.md) unless a row names another run.

| Item | State | Figure and run |
|---|---|---|
| Specification, interface, pin and clock plan, timing budgets, review table | written | doc/ |
| Pinout on LFE5U-85F CABGA554, banks 2.5 V left, 1.8 V right and top, 3.3 V bottom | met | 205 of 259 I/O, check-pins |
| Murphi models, each under five minutes | met | 2,038,240 states in 86 s and 1,645,204 states in 141 s, every fault switch caught (runs/murphi-ordering.md) |
| False positives at 1.5 million keys, at most 1% | met | 0.0433% to 0.0724%, worst quarter-second sample 0.1000% (runs/model-studies.md) |
| Inserts at 1.5 million keys and under churn | met | no failure; first failure at 82.1% load (runs/model-studies.md) |
| Update throughput, at least 100,000 a second | met | 102,150 operations a second through the QSPI pins during runt_flood, with aging running; 666,765 a second on the model |
| Latency of a 64-byte frame, limit 2 us, target 1.25 us | limit met; target met where measured and at the budget's round trip, missed by about 24 ns on the sum of the worst steps | worst 64-byte probe 1,161 ns, mean 1,124 ns in latency_worst at 958eb62, about 1,239 ns carried to the budget's round trip (runs/latency-worst.md); about 1,274 ns as the sum of the worst steps (doc/specification.rst, Latency) |
| Fail open within 1 ms | met for PLL unlock (long and one cycle), stopped lookup_clk, stopped sram_clk, watchdog and decision timeout | bypass 29 ns after a PLL unlock, 4,109 and 4,045 ns after lookup_clk and sram_clk stop, 8 ns after the watchdog lapses and 32.7 us after the lookup engine stalls; a frame forwarded unfiltered on every port within 8.5 us of the fault, and within 52.9 us of a decision timeout (runs/top-tests-release.md) |
| Full RTL at full size, every unit real | built | 33,692 of 83,640 TRELLIS_COMB placed, 19,093 flip-flops, 51 DP16KD, no multiplier (runs/pnr-unlock-sequence.md) |
| core_clk 125 MHz | met | 135.65, 137.74, 140.08 and 146.58 MHz on seeds 1 to 4 |
| lookup_clk 90 MHz | met | 98.50, 96.66, 111.01 and 105.03 MHz on seeds 1 to 4 |
| sram_clk 150 MHz | met | 172.35, 190.08, 173.67 and 206.40 MHz on seeds 1 to 4 |
| rx_clk 125 MHz | met | 155.74 MHz at worst of the four on seeds 1 to 4 |
| Hold | met | no violation on seeds 1 to 4; flow/report.py fails on any (runs/hold-check.md shows nextpnr reporting one on a bad input) |
| SRAM pins in their I/O cells, routed SRAM bounds | met | flow/check_sram_io.py on seeds 1 to 4 |
| Bitstream | packed | `make bit SEED=1` at 958eb62 (runs/pnr-unlock-sequence.md), not committed |
| Units out of context, a third above their clock | met on seed 1; lookup_side misses on seed 3 | lookup_side 123.08, 130.48, 116.58 and 124.58 MHz against 120 on seeds 1 to 4 at 958eb62; port_tx 175.38 to 180.47 MHz against 166 at 13c3d31; host port 173.88 MHz against 166 on seed 1 at 6d131d1 (runs/lookup-ooc.md, runs/mac-tx-timing.md, runs/host-ooc.md) |
| Named top-level tests | met | all 37 pass at 958eb62, rebuild_full included (runs/top-tests-release.md, runs/top-rebuild-full.md) |
| Full-size REBUILD, power-up clear, aging | met | power-up clear, aging and the full REBUILD pass at 958eb62; the REBUILD took 209 min of wall time, both banks equal to the model (runs/top-tests-release.md, runs/top-rebuild-full.md) |
| Line coverage 90%, netlist smoke test, four-state run | met | 3,033 of 3,184 RTL lines, 95.3%, and the netlist smoke test passing at 958eb62 (runs/top-tests-release.md); four-state run passes in CI |
| CI (make test) | passes | 43 passed, 0 failed in 14 min 1 s on a clean clone of 89cb17f with an empty HOME, and in 11 min 43 s on d9b9632, with long simulations sharing the machine (runs/ci-trial.md) |

## Known issues

Each entry gives the reason. The review table (doc/design_review.rst) keeps every fault with its
state, and rows stay open until their test passes.

1. **Long runs are outside CI.** rebuild_full (the real REBUILD over both full banks, make
   top-rebuild-full) simulates about 242 ms in about 3.5 h, and power_up_clear and aging_stale take
   over an hour each. All three pass at 958eb62 (runs/top-tests-release.md), but CI runs none of
   them, nor latency_worst, coverage or the netlist smoke test.
2. **Decision timeout and cut frames.** The decision timeout raises the fault, forces bypass and
   pulses the lookup reset, 32.7 us after the lookup engine is held, and frames queued behind the
   stall are held to the timeout plus 2 us (runs/top-fault-tests.md). The transmit MAC ends a
   frame that its own port reset cuts without TX_ER, a loose reading of the specification's rule
   for cut frames.
3. **External I/O timing rests on assumed figures.** nextpnr-ecp5 constrains only clock
   frequencies, so the RGMII, SRAM and QSPI budgets rest on doc/timing_budget.rst. The SRAM
   registers all sit in their pins' I/O cells and flow/check_sram_io.py checks that after routing,
   but the smallest SRAM margins, 0.60 ns for bank A and 0.36 ns for bank B, rest on assumed part,
   board and device figures. DRIVE is not applied on the 1.8 V and 2.5 V banks.
4. **The lookup side runs on briefly after a PLL unlock.** A lost lock now runs the hold, wait and
   reset sequence like every other cause, so no crossing takes a word while its reader is in reset
   (row I18, check-unit-top-resets). The lookup side therefore runs for up to 5 core cycles (40 ns)
   on the clock of the unlocked PLL before its reset. It meets 96.66 MHz or more against 90 on every
   routed seed at 958eb62, and what it does then is discarded by its reset and the REBUILD that
   follows, but the PLL model keeps its outputs steady for 60 ns after a drop, so no run shows the
   lookup side on a drifting clock.
5. **Latency target on the sum of the worst steps.** The top-level test latency_worst arranges the
   specification's worst case as far as the design allows, and its worst 64-byte probe took 1,161 ns
   at 958eb62, about 1,239 ns when carried to the budget's 16 L round trip. The sum of every step at
   its worst at once, with the lookup engine's measured overrun of 2 L, is about 1,274 ns, 24 ns over
   the 1.25 us target and 0.73 us inside the 2 us limit. The run cannot hold both phases of one probe
   with the update engine alone, whose access groups start at least 25 L apart (runs/latency-worst.md).
   The update engine uses 6,420 LUT4 against the 5,000 estimate.
6. **Statistics limits.** Frames inside the receive FIFO when a port reset begins are counted
   nowhere, a frame dropped whole by a full FIFO in the last few cycles before a port reset can be
   lost from RX_OVERFLOWS, and lookup-side events of the last 2 us before a lookup-side reset can be
   lost.
7. **Model limits.** The Murphi models leave out CLEAR, the core reset, parity, the TTL wrap,
   credits and move chains longer than one (doc/protocol_models.rst). The cycle model does not
   catch the two drain switches, which the message model does catch. The crossing FIFO's proofs are
   bounded where they cover word order, loss and the stale word after a far-side reset (80 steps,
   runs/fifo-write-side.md). The FIFO's clear of an old entry after a write-side reset relies on the
   reset synchronizer, the register clear and the reader's logic settling within one read cycle, a
   path that nextpnr does not time end to end.
8. **Planted faults.** F011, in the operation bridge's replay across a lookup-side reset, is caught
   only by the top-level smoke test, whose build in a copy takes about five minutes, so the
   planted-fault check is the longest check of CI (doc/design_review.rst, Planted faults). The
   lookup-side unit testbench passes with two faults planted in the lookup crossings (no port flush
   on a port reset, and a 16-word return FIFO), so only the top-level tests guard those.
9. **Synthesis maps against one required time.** Yosys maps the flattened design with abc9, whose
   area recovery lets every cone grow to the depth of the deepest path of the device, which lies in
   the 90 MHz lookup domain (runs/mac-tx-timing.md). A delay target below that depth is ignored
   (`abc9 -D`, tried at 2,500 and 3,500 ps on 10c67d1, gave the same netlist). The transmit MAC and
   the crossing FIFOs keep their decision terms with keep attributes, and other core_clk units are
   short because their decisions come from flip-flops.
10. **Design choices with a known cost.** The H3 matrices come from a published seed, so keys
   chosen against them could crowd a bucket pair. The inter-frame gap may shrink to 8 bytes, below
   the 12-byte transmit minimum of IEEE 802.3, to absorb 200 ppm.
11. **lookup_side alone misses 120 MHz on one seed.** Out of context, lookup_side reaches 123.08,
   130.48, 116.58 and 124.58 MHz on seeds 1 to 4 at 958eb62, against the 120 MHz that keeps a third
   in hand over lookup_clk (runs/lookup-ooc.md). On seed 3 the worst path runs from bank A's
   scheduler grant into the command register, 8.58 ns with 7.10 ns of routing and 6 LUTs. The whole
   design meets lookup_clk on every seed, at 96.66 MHz or more.
