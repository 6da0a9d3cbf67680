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
| make area-report | synthesizes the report path's confirm-engine modules alone and prints them against the size bar (check-report-size runs in CI) |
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

Release 1.0 is commit 80aa98c. `make release` ran every full-size item of it on a fresh clone with an
empty build folder and passed all 64 jobs (runs/release-1.0.md), and every row of the first table
takes its figures from that run unless it names another. The first table therefore describes
release 1.0, not this commit. Since then the report upgrade of release 1.1 has been built and
integrated, the findings of the release 1.0 review have been mended, BYPASS_RELEASED no longer
counts frames that arrive in bypass or have no key, and bypass no longer lets a frame with a
recorded drop go. The second table gives
their state, each figure with the commit and run that made it. Release 1.1 has not been run.

| Item | State | Figure and run |
|---|---|---|
| Specification, interface, pin and clock plan, timing budgets, review table | written | doc/, and the hand-off above (runs/handoff-trial.md) |
| Pinout on LFE5U-85F CABGA554, banks 2.5 V left, 1.8 V right and top, 3.3 V bottom | met | 205 of 259 I/O, check-pins in the CI trial of c54b36a (runs/ci-trial.md) |
| Murphi models, each under five minutes | met | 2,038,240 states in 99 s and 1,645,204 states in 183 s, 18 of 18 fault switches caught |
| False positives at 1.5 million keys, at most 1% | met | 0.0433% to 0.0722%, worst quarter-second sample 0.1000% (studies); 0.0737% of clean keys reached the exact table at the top level in line_rate_min, equal to the model's figure for the same keys |
| Inserts at 1.5 million keys and under churn | met | no failure; first failure at 82.1% load (runs/model-studies.md) |
| Lookup rate, four ports of 64-byte frames at line rate | met | 5,952,925 lookups a second against 5,952,941 offered for 10 ms with 1.5 million keys loaded by backdoor, far ends 100 ppm fast and slow, no frame lost or cut, every verdict equal to the model's, hold queues at most 17 words, request FIFOs at most 1, SRAM accesses 21.7 and 21.8 million a second against 210 million (line_rate_min) |
| Long and mixed frames at line rate | met | 1,518-byte frames, then the 64, 594 and 1,518-byte mix of 7:4:1, each for 10 ms on four ports at line rate with the same offsets: no frame lost or cut, every verdict equal to the model's, hold queues at most 22 words, 17 to 36 gaps shortened on each port with a fast far end (smallest 11 bytes), worst 64-byte frame in the mix 1,606 ns, SRAM at most 6.5 million accesses a second a bank (line_rate_mix) |
| Update throughput, at least 100,000 a second | met | 102,062 operations a second through the QSPI pins during line_rate_min, with aging running; 666,765 a second on the model (studies) |
| Latency of a 64-byte frame, limit 2 us, target 1.25 us | limit met; target met without a clock offset, missed behind a backlog from a fast far end and by about 24 ns on the sum of the worst steps | worst 64-byte probe 1,161 ns in latency_worst, and worst 1,003 ns, mean 775 ns in line_rate_min; 1,606 ns behind a backlog held at the gap watermark in line_rate_mix, bound 1,963 ns (known issue 5) |
| Fail open within 1 ms | met for PLL unlock (long and one cycle, steady and drifting PLL), stopped lookup_clk, stopped sram_clk, watchdog and decision timeout | bypass 29 ns after a PLL unlock, 4,109 and 4,045 ns after lookup_clk and sram_clk stop, 8 ns after the watchdog lapses and 32.7 us after the lookup engine stalls; a frame forwarded unfiltered on every port within 8.4 us of the fault, and within 52.9 us of a decision timeout |
| Full RTL at full size, every unit real | built | 33,953 of 83,640 TRELLIS_COMB placed, 19,300 flip-flops, 51 DP16KD, no multiplier (seed 1) |
| core_clk 125 MHz | met | 142.09, 139.68, 144.26 and 146.16 MHz on seeds 1 to 4 |
| lookup_clk 90 MHz | met | 108.61, 102.89, 99.48 and 115.67 MHz on seeds 1 to 4 |
| sram_clk 150 MHz | met | 191.75, 214.36, 219.25 and 211.91 MHz on seeds 1 to 4 |
| rx_clk 125 MHz | met | 153.37 MHz at worst of the four on seeds 1 to 4 |
| Hold | met | no violation on seeds 1 to 4; flow/report.py fails on any (runs/hold-check.md shows nextpnr reporting one on a bad input) |
| Clock crossings bounded in the routed delays, SRAM pins in their I/O cells | met | all 18 cross-domain pairs under their bounds and flow/check_sram_io.py passing on seeds 1 to 4 |
| Bitstream | packed | `make bit SEED=1` from the routed seed 1, not committed |
| Units out of context, a third above their clock | met on seed 1; lookup_side misses on seed 3 at 958eb62 | seed 1: host port 172.62, port_rx 177.65 and port_tx 175.65 MHz against 166, lookup_side 123.08 and the update engine 128.06 MHz against 120, sram_ctrl 403.88 MHz against 200; lookup_side 130.48, 116.58 and 124.58 MHz on seeds 2 to 4 at 958eb62 (runs/lookup-ooc.md) |
| Named top-level tests | met | all 44 named tests of 80aa98c pass, with rebuild_full in 229.6 min, power_up_clear in 88.6 min and aging_stale in 78.5 min; enforce_window_top passes on the same RTL in the CI trial of c54b36a (runs/enforce-window-top.md) |
| Line coverage 90%, netlist smoke test, four-state run | met | 3,089 of 3,252 RTL lines, 95.0%, the netlist smoke test (160 frames, none lost) and the four-state run passing |
| Crossing FIFO proofs | met | seven bounded proofs and covers pass and four planted faults are caught, in 79.3 min |
| CI (make test) | passes | 47 passed, 0 failed in 11 min 2 s on a clean clone of c54b36a and in 14 min 50 s on one of fdcfc5c, with an empty HOME (runs/ci-trial.md) |

### Since release 1.0

| Item | State | Figure and run |
|---|---|---|
| Report upgrade specification, interface and review rows U1 to U7 | written | doc/specification.rst (Report upgrade), doc/interface.rst (Report frames), doc/design_review.rst; records cross into core_clk and frames are built there, which the plan's lookup_clk builder could not fit in the flip-flop bar |
| Report frame and N | derived and built | 64 bytes with two 16-byte slots, so a 64-byte frame waits at most 1,274 + 672 = 1,946 ns behind one; start only at a hold queue level of 9 words or less, with the report words counted in the gap level |
| Size bar, confirm engine (lookup engine, aging scanner, ring, builder) | met | 4,239 LUT sites and 1,730 flip-flops against bars of 4,274 and 1,734 (baseline 3,886 and 1,577 at 80aa98c), 13 DP16KD reported (check-report-size at 77a5827, runs/pnr-bypass-count.md, runs/report-size-baseline.md) |
| Size bar, transmit path of REPORT_PORT | met | 1,527 LUT sites and 978 flip-flops against bars of 1,529 and 1,041, 9 DP16KD as before (check-report-size at e3c2d23, runs/pnr-bypass-drops.md) |
| Register block, the bar's exception | reported | host_port 4,024 LUT sites and 3,040 flip-flops against 3,791 and 2,691 at 80aa98c (check-report-size at 77a5827) |
| Report units out of context, 166 MHz core_clk and 120 MHz lookup_clk | met | at e3c2d23, port_tx without the merge stage 180.51, 181.62, 178.92 and 180.44 MHz on seeds 1 to 4 (runs/pnr-bypass-drops.md); at 77a5827, builder 207.38, 219.35, 216.40 and 205.55 MHz (runs/pnr-bypass-count.md); at ae060d7, ring 199.52 MHz or more, ring and builder together 178.35 MHz or more (runs/report-ooc.md); at dd60051, port_tx with the merge stage 184.37, 185.53, 174.58 and 179.05 MHz (runs/report-merge.md) |
| Whole design with the report path and the bypass mends, seeds 1 to 4 | met | at e3c2d23 core_clk 139.49, 139.22, 137.67 and 137.72 MHz, lookup_clk 114.72, 105.80, 105.53 and 101.12 MHz, sram_clk 202.80 MHz or more and rx_clk 151.56 MHz or more, with no hold violation, every crossing bounded and the SRAM and QSPI I/O checks passing (runs/pnr-bypass-drops.md, picture runs/pnr-bypass-drops-s1.png); since e3c2d23 the RTL has changed only inside translate_off, in the hold queue's simulation checks (1e8303b) |
| Report tests, identity, latency and bandwidth with reports on | pass on the RTL of 77a5827 and again of a9a4e76 and e3c2d23 with the same figures, except where named (runs/pnr-bypass-drops.md); line-rate runs with reports not run | report_smoke (CI): CONFIRMED +212 = 179 records sent + 33 lost, every frame's FCS checked by the testbench's own CRC; report_latency: worst 64-byte frame 1,720 ns; report_resets: 800 report frames with 1,600 held records all sent; report_mode_changes and report_timestamps (326 records) pass; report_partial_load: 634,058 report frames a second at half load against the bound of 744,048, identity exact over 10 ms (runs/pnr-bypass-count.md). REPORT_PORT = 2 synthesized and passed report_smoke at de36776 (runs/report-tests.md) |
| C++ model of records and report frames | built | checker, encoder, decoder and DPI with unit tests; check-model-unit passes in the CI trial of 94a187c (doc/model.rst) |
| Release 1.0 review: ENFORCE_ON before a REBUILD (row I23) | fixed | enforcement stamp in the operation word; check-enforce-window and enforce_window_top pass with the flag slowed 0 to 4 cycles, and fail at 3 and 4 before the fix (runs/enforce-window.md) |
| Release 1.0 review: strict cut check | fixed | the checker fails every silent cut in every test; 39 named tests pass so at af6e20f (runs/strict-cut.md) |
| Release 1.0 review: lookup-side unit bench and two crossing faults | fixed | check-unit-lookup fails on both, planted as F012 and F013 and caught by check-planted-faults at b263af1 and in the CI trial of 94a187c (runs/unit-lookup-crossing-faults.md) |
| Release 1.0 review: untimed pad paths (rows I24, I25) | fixed | transmit pads driven from flops only (make pnr-top SEED=1 at aa93336); QSPI output and tristate registers in their I/O cells, checked after routing on seeds 1 to 4 at 8aaf0ce (runs/tx-cut-and-qspi-io.md, runs/pnr-report-path.md) |
| Release 1.0 review: seed 2 routing time | fixed | router1 3,520 s on the release's seed 2 down to 307 s at 18ee95c, from core_rst flops in LUT RAM tiles (runs/seed2-routing.md); 1,001 s on seed 2 at 198471a, untraced (runs/pnr-report-path.md) |
| BYPASS_RELEASED of frames that arrive in bypass (rows I27, I28) | fixed | a frame stamped as arriving in bypass never counts; check-port-tx-smoke and check-top-bypass-arrivals (runts of 1 to 63 bytes and 64-byte frames with 8-byte gaps in bypass read 0, three held frames across ENFORCE_OFF read 3) and the statistics test (runts and 8-byte gaps in its bypass phase, 90 of 90 counters exact) pass at 5c722f0 and fail on the hold queue of 53850c6 (runs/bypass-released.md) |
| BYPASS_RELEASED of frames without a key (row I30) | fixed | a bypass release counts only for a frame whose scoreboard slot holds the parser's key mark (a9a4e76); check-top-bypass-keyless (keyless frames and runts of 14 to 29 bytes across 32 ENFORCE_OFF edges read 0 on seeds 1 to 3, held keyed frames rise by exactly 2 a port) passes on the RTL of a9a4e76 and fails on af3b5fd with 3 to 10 a port (runs/bypass-keyless.md); check-port-tx-smoke and check-unit-port-tx pass and fail on a hold queue that ignores the mark (runs/port-tx-key-mark.md); bypass_arrivals, statistics and smoke pass on seeds 1 and 2, and the netlist smoke test passes at 77c9cec |
| Drops recorded before bypass (rows I31, I32) | fixed | bypass and the decision timeout release a frame only with its scoreboard slot read (1a4d939), and a lookup decision checked after its frame left counts late; check-top-bypass-drops (128 ENFORCE_OFF rounds at line rate, lookup decisions held 1 to 3 us) passes on seeds 1 to 3 with CONFIRMED equal to DROPPED plus LATE_DROPS (446, 423 and 441) and no frame with a taken drop at the pins, and fails on the hold queue of b7699d1 with 42 to 58 such frames (runs/bypass-drops.md); it passes on e3c2d23's RTL with the same figures on seed 1; check-port-tx-drop-in-bypass passes 31 of 31 runs and fails 16 on b7699d1 (runs/drop-in-bypass.md); 19 top-level tests and the report tests pass on e3c2d23's RTL (runs/pnr-bypass-drops.md) |
| CI (make test) | passes | 57 passed, 0 failed in 11 min 29 s on a clean clone of a3f1cff and in 11 min 4 s on one of b835a5d, each with an empty HOME; 55 passed, 0 failed in 11 min 33 s on a clean clone of 942c479 and in 11 min 7 s on one of 0d566d5, each with an empty HOME (runs/ci-trial.md); 54 passed, 0 failed in 12 min 28 s on a clean clone of 7b80089 and in 8 min 27 s on one of 3014f90, each with an empty HOME, on a machine about twice as fast on the planted faults as the one before; 53 passed in 18 min 39 s on a clean clone of 94a187c with an empty HOME, and in 20 min 43 s at 617f347, in an empty build folder with other runs sharing the machine; 51 passed in 20 min 9 s at 8aaf0ce (runs/ci-trial.md) |

## Known issues

Each entry gives the reason. The review table (doc/design_review.rst) keeps every fault with its
state, and rows stay open until their test passes.

1. **Runs outside the release.** CI runs none of the long runs, nor latency_worst, the line-rate
   runs, coverage or the netlist smoke test, so a change after release 1.0 is held to them only by
   the next `make release`. Release 1.1 has not been run, and the RTL now differs from release 1.0
   by the report path, the enforcement stamp, the transmit pad flops, the QSPI I/O registers, the
   host registers taken off core_rst, the BYPASS_RELEASED count and the key mark behind it, and
   the hold queue's wait for the slot read in bypass. The long tests rebuild_full, power_up_clear
   and aging_stale have not run on any of these changes.
2. **Decision timeout and cut frames.** The decision timeout raises the fault, forces bypass and
   pulses the lookup reset, 32.7 us after the lookup engine is held, and frames queued behind the
   stall are held to the timeout plus 2 us (runs/top-fault-tests.md). A frame cut by its own port's
   reset or a core reset ends with TX_ER. The transmit MAC's output register has no reset and alone
   drives the pads, so every path into them is timed, and the error slot follows the slot already
   loaded (runs/tx-cut-and-qspi-io.md). The slot taken at the reset's first edge still relies on
   the asynchronous clear settling within one core cycle. Every top-level test fails a frame cut
   short without TX_ER (runs/strict-cut.md), and 39 of them passed so at af6e20f, before the
   transmit pad change, which top-smoke and top-reset-smoke cover in CI. rebuild_full,
   power_up_clear and aging_stale, each over an hour, have not run with the strict check.
3. **External I/O timing rests on assumed figures.** nextpnr-ecp5 constrains only clock
   frequencies, so the RGMII, SRAM and QSPI budgets rest on doc/timing_budget.rst. The SRAM
   registers all sit in their pins' I/O cells and flow/check_sram_io.py checks that after routing,
   but the smallest SRAM margins, 0.60 ns for bank A and 0.36 ns for bank B, rest on assumed part,
   board and device figures. DRIVE is not applied on the 1.8 V and 2.5 V banks. The QSPI output and
   tristate registers sit in the pins' I/O cells, checked by check-synth and flow/check_sram_io.py,
   but the budget's 6.0 ns from register to pad stays assumed (2.84 to 3.31 ns in the timing
   database, without the board's load).
4. **The lookup side runs on briefly after a PLL unlock.** A lost lock runs the hold, wait and
   reset sequence like every other cause, so the lookup side runs for up to 5 core cycles (40 ns) on
   the clock of the unlocked PLL before its reset. The stand-in PLL now drifts after LOCK falls
   (+pll_drift), and fail_open_pll_long_drift shows 3 drifting lookup_clk pulses before the reset,
   bypass after 29 ns and both banks equal to the model's image after the REBUILD
   (runs/pll-drift.md). Verilator has no setup or hold model, so a runt cannot show a torn register
   there, and the one-cycle drop of fail_open_pll_short_drift (8 ns) ends before any output drifts.
   The lookup side meets 99.48 MHz or more against 90 on every seed of release 1.0.
5. **Latency target.** The 2 us limit is met in every run. latency_worst gives a worst 64-byte probe
   of 1,161 ns (runs/latency-worst.md), about 1,239 ns carried to the budget's 16 L round trip, and
   the sum of every step at its worst is about 1,274 ns, 24 ns over the 1.25 us target. Behind a
   backlog from a far end faster than the oscillator, the gap watermark holds a 64-byte frame at
   about 1.6 us (1,606 ns worst in line_rate_mix at 100 ppm, runs/gap-watermark.md), which misses
   the target, and the derived bound is 1,963 ns, 37 ns inside the limit. That bound rests on the
   transmit MAC holding at most 6 words outside the hold queue and the level swinging at most 6
   words above the watermark (3 measured), neither of which is proved. A report frame of the
   upgrade sent ahead of such a backlog would pass the limit unless it counts in the level that the
   MAC compares (doc/specification.rst, Backlog from clock offsets). The update engine uses 6,420
   LUT4 against the 5,000 estimate.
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
   path that nextpnr does not time end to end. The port hold route of the reset sequence must stay
   under 5 ns, and flow/report.py bounds it only at 8 ns (0.85 to 1.12 ns on seed 1 at 958eb62).
8. **Planted faults.** F011, in the operation bridge's replay across a lookup-side reset, is caught
   only by the top-level smoke test, whose build in a copy takes about five minutes, so the
   planted-fault check is the longest check of CI (1,110 to 1,208 s under make test at 8aaf0ce,
   doc/design_review.rst, Planted faults), which sets the CI time at about 20 minutes. The
   lookup-side unit testbench now fails on both crossing faults that it used to pass, F012 (no port
   flush on a port reset) and F013 (a 16-word return FIFO). F012, as the operator list can plant
   it, is caught by lint before the testbench runs, and the testbench's own catch of it was shown
   only by hand (runs/unit-lookup-crossing-faults.md). returns_held fills the return FIFOs by
   holding their read side, which the lookup side never does itself. No planted fault lies in the
   report path yet.
9. **Synthesis maps against one required time.** Yosys maps the flattened design with abc9, whose
   area recovery lets every cone grow to the depth of the deepest path of the device, which lies in
   the 90 MHz lookup domain (runs/mac-tx-timing.md). A delay target below that depth is ignored
   (`abc9 -D`, tried at 2,500 and 3,500 ps on 10c67d1, gave the same netlist). The transmit MAC and
   the crossing FIFOs keep their decision terms with keep attributes, and other core_clk units are
   short because their decisions come from flip-flops.
10. **Design choices with a known cost.** The H3 matrices come from a published seed, so keys
   chosen against them could crowd a bucket pair. The inter-frame gap may shrink to 8 bytes, below
   the 12-byte transmit minimum of IEEE 802.3, to absorb a fast far end. It shortens only while the
   hold queue holds more than 20 words, so only on a port with a backlog (11 bytes at 100 ppm, 10 at
   200 ppm and 8 at 2,000 ppm in runs/gap-watermark.md).
11. **lookup_side alone misses 120 MHz on one seed.** Out of context, lookup_side reaches 123.08,
   130.48, 116.58 and 124.58 MHz on seeds 1 to 4 at 958eb62, against the 120 MHz that keeps a third
   in hand over lookup_clk (runs/lookup-ooc.md). On seed 3 the worst path runs from bank A's
   scheduler grant into the command register, 8.58 ns with 7.10 ns of routing and 6 LUTs. The whole
   design meets lookup_clk on every seed, at 99.48 MHz or more in release 1.0.
12. **ENFORCE_ON just before a REBUILD is handed over.** The bridge stamps each operation with the
   enforcement state at its hand-over, the stamp crosses in the operation FIFO's own word, and the
   update engine refuses a stamped REBUILD whatever the order of the crossings (runs/enforce-stamp.md,
   review row I23). check-enforce-window and enforce_window_top slow the old synchronized flag by 0
   to 4 lookup cycles at every offset. Both pass, and both fail at offset -1 with a delay of 3 or 4
   on the RTL before the stamp, which had 2 cycles in hand, not the 1 or 2 assumed before
   (runs/enforce-window.md). In the unit bench the lookup side is a stand-in, and each delay was run
   with one clock phase only. lookup_control still synchronizes the flag for its testbench, and the
   top level leaves it open.
13. **Placement of the SRAM reset flops.** Each bank's reset flop stops partway between the shared
   synchronizer stages and its bank, 20 to 45 tiles from its loads (runs/pnr-bank-resets.md). In
   release 1.0 bank A's reset route, 1.91 and 2.15 ns across 35 and 41 tiles, begins the worst
   sram_clk path on seeds 2 and 4 (runs/release-1.0.md). A region constraint, or dropping the reset
   gate on ret_valid and cmd_ready in sram_ctrl, would remove that hop. Neither was tried. sram_clk
   keeps 27.8% in hand in release 1.0.
14. **Routing time and resets in LUT RAM tiles.** In release 1.0 seed 2 spent 3,520 s in router1,
   3,014 s of it on six batches that rerouted core_rst against the write enable of the host command
   FIFO's LUT RAM, whose tiles held core_rst flops (runs/seed2-routing.md). Since 18ee95c those
   registers have no reset, and seeds 1 to 4 spent 369 to 417 s in router1 with the report path at
   8aaf0ce, but seed 2 spent 1,001 s at 198471a, untraced (runs/pnr-report-path.md). Seed 3 of the fix still had three batches of 27 to 45 s from the
   same mechanism with lookup_rst and the aging scanner's queue RAM. Nothing in the flow keeps a
   reset flop out of a LUT RAM tile, so a longer stall can return with another placement.
15. **Repeated testbench setup.** tb/top/enforce_window_tb.sv repeats the clocks, resets and gate
   instance of tb/top/lookup_control_tb.sv, because each bench wires the gate to a different driver.
16. **Report upgrade not released.** The report path is built and in shun_top with REPORT_PORT 0,
   within both size bars (confirm engine 4,239 of 4,274 LUT sites and 1,730 of 1,734 flip-flops,
   transmit path 1,527 of 1,529 and 978 of 1,041, check-report-size at e3c2d23), and the whole
   design meets every clock on seeds 1 to 4 with it (runs/pnr-bypass-drops.md). The transmit path
   has 2 LUT sites left under its bar, so almost any logic added to port_tx will break it. The
   release target does not yet run the report tests or the size check, and release 1.1 has not
   been run. Review
   rows U1 to U5 and U7 are closed by their tests on the RTL of 8aaf0ce, and U6 stays open until
   line_rate_min and line_rate_mix run with reporting on. The top-level report tests do not yet
   cover the 33 us bound of a record behind a held lookup or report frames beside late drop
   decisions in the same run, and no planted fault of tests/cases/planted_faults.tsv lies in the
   report path (the report tests have their own planted checks, runs/report-tests.md).
17. **Report path weaknesses.** core_clk keeps 10.1% in hand on seed 3 at e3c2d23, against 11.7%
   on the worst seed of release 1.0 and 5.2% at a9a4e76, where the worst core_clk paths of seeds
   1, 3 and 4 ran from the merge stage's report FIFO of port 0 into its MAC's buffer
   (runs/pnr-bypass-keyless.md). At e3c2d23 each seed's worst path lies elsewhere, with 5.0 to 5.6
   ns of routing (runs/pnr-bypass-drops.md). The builder's block RAM cells, with their
   output registers, are declared and modelled in rtl/report/report_builder.sv, so the netlist
   smoke test cannot yet simulate the report stores or the frame buffer. check-unit-report and
   check-unit-report-rules stand in for the merge stage without a MAC, so they passed a builder
   that fed the MAC too slowly for its preamble, which only report_smoke caught. The path from the ring's read port
   into the builder keeps 178 to 185 MHz out of context against 166. The merge stage also waits
   until no earlier report frame is in the MAC, which the start rule does not state, and the MAC
   sees the report words in the gap level one byte time late. Records of a report frame cut after
   its trailer count in REPORT_LOST but not in the next trailer's lost field. The ring's no-lap
   rule is held by a simulation check, not a proof. The register block grows by 233 LUT sites and
   349 flip-flops for the report registers and their active copies.
18. **Report checker limits.** The C++ model's report checker matches a port's records by key within
   a window of 16, checks the order across ports only through the timestamps, and charges a report
   frame missing from the sequence at two records. A record lost on one port and paid for from
   another port's lost count is found only by the REPORT_LOST comparison at the end of a test.
19. **check-unit-host under load.** With 14 or more jobs on a loaded machine, check-unit-host once
   hit its 360 s limit and passed when run again alone.
20. **Short runts in the top-level checker.** A runt shorter than 12 bytes carries no frame number,
   so the checker takes a whole one as forwarded when its bytes, length and TX_ER match the
   partner port's oldest frame, and judges any other as cut. No run has shown that match failing
   on a wrong runt (runs/bypass-released.md). The checker reads the frame number of a runt of 12
   to 15 bytes partly from its FCS, so such a runt can be taken for another frame and raise false
   errors. That was seen once in an experimental run with ENFORCE_OFF written during keyless
   traffic, and not in bypass_arrivals on seeds 1 to 8. The seed changes only the keys of
   bypass_arrivals, not its timing. Runts of 1 to 3 bytes are counted as FCS errors, which the
   interface specification does not state.
21. **Limits of the key mark.** The mark is written with the allocation index, which holds the
   frame's slot only because the parser reports a key two core cycles after the word that ends it.
   A report a cycle later would mark the next frame's slot, and a decision written before the mark
   would be overwritten by it. Nothing but that fixed timing and the order of key hashing keeps
   either from happening, and the hold queue's simulation checks flag both. As doc/interface.rst
   (Statistics) states, a keyed frame whose request was still in key hashing when bypass started
   may count, and a release less than six
   core cycles before a reset of the frame's source port is not counted.
22. **unit-verilator and request_held.** `make unit-verilator`, outside CI, fails one test of the
   port_rx unit bench, request_held, with a frame given two requests, while Icarus passes it. The
   bench drives request_ready with a non-blocking assignment at the clock edge, which Verilator
   orders against key hashing differently, and a copy that drove it a picosecond after the edge
   passed 18 of 18 (runs/port-rx-key-report.md). The bench was not changed.
23. **A bypass shorter than a frame's wait.** The hold queue discards every lookup decision that it
   checks in bypass, as doc/specification.rst (Faults and bypass) states. A frame whose decision
   is discarded so, and which is still queued or not yet ready when bypass ends, then waits for a
   decision that never comes and leaves at its decision timeout (32.8 us), which raises the fault,
   resets the lookup side and starts bypass again. check-port-tx-drop-in-bypass shows it for a frame
   that becomes ready one cycle after bypass ends (seqs 90 and 91, runs/drop-in-bypass.md). In the
   whole design a decision comes about when its frame reaches the head, so this needs a bypass
   shorter than the time from a frame's decision to its release. A bypass that the host starts
   lasts at least one QSPI write frame (14 SCLK cycles, 1.12 us), and a 64-byte frame waits up to
   about 1.6 us in all behind a backlog from a fast far end (known issue 5), so a host that writes
   ENFORCE_ON at once after ENFORCE_OFF comes close. No top-level test has shown it, and the design
   was not changed for it.
24. **Benches that read the hold queue's internals.** check-port-tx-smoke and
   check-port-tx-drop-in-bypass read release_frame, bypass_candidate, remote_checked, remote_used,
   the scoreboard and other internal names of rtl/port/hold_queue.sv, so a rename breaks their
   build. The top-level test bypass_drops reads remote_write, remote, release_frame and head_seq
   there, so a rename stops the build of the whole top-level testbench. It also forces the
   decision FIFOs' read side and the hold queues' decision_valid to hold lookup decisions for 1 to
   3 us before each bypass, because line-rate traffic alone wrote no lookup decision into any
   scoreboard (runs/bypass-drops.md). Its case therefore rests on that hold, not on a backlog from
   the far ends, and the 2 us latency limit is judged only on the frames before its rounds. The
   release edges that check-port-tx-smoke expects for keyless frames at the bypass edge follow the
   hold queue's own two-cycle local-pass latency, which the specification does not give.
