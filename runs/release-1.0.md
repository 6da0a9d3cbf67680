# Release 1.0 at 80aa98c

`make release` ran on a fresh clone of 80aa98c with an empty build folder (no cache link) on the 15
cores of the machine, from 03:27 UTC. It ran all 64 jobs: synthesis, the four seeds, the bitstream,
the six units out of context, the testbench build, the 44 named top-level tests of that commit
including the three long runs and the two line-rate runs, coverage, the netlist smoke test, the
four-state run, both Murphi models and their fault switches, the studies and the formal checks of
the crossing FIFO. A CI trial, a CI run and a top-level test under development shared the machine
during its first 90 minutes.

An earlier start at 7b53b3d was stopped after 7 minutes, to take in the enforcement window fix
of runs/enforce-window.md, and none of its figures is used. The RTL of 80aa98c is that of 7b53b3d except
rtl/top/lookup_control.sv and rtl/top/operation_bridge.sv.

The run took 3.9 h of wall time, from 03:27:39 to 07:21:02 UTC, and every item met its bar. Its
longest job was rebuild_full, 229.6 min for 242.4 ms of simulated time, which started 4 min in.

## Place and route

Synthesis took 5.2 min (32,311 LUT4 in all, 19,372 flip-flops, 51 DP16KD, no multiplier). After
packing, seed 1 uses 33,953 TRELLIS_COMB and 19,300 TRELLIS_FF of 83,640.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 142.09 | 139.68 | 144.26 | 146.16 |
| lookup_clk | 90.00 | 108.61 | 102.89 | 99.48 | 115.67 |
| sram_clk | 150.01 | 191.75 | 214.36 | 219.25 | 211.91 |
| rx_clk, worst of four | 125.00 | 169.35 | 153.37 | 159.74 | 164.39 |
| forward_clk, worse of two | 150.01 | 561.48 | 615.76 | 551.88 | 638.16 |
| sram_clk_free | 150.01 | 408.16 | 408.16 | 393.39 | 408.16 |

Every seed meets every clock with no hold violation, all 18 cross-domain pairs are under their
bounds, and flow/check_sram_io.py passes on all four (seed 1: DQ routes 0.91 to 1.63 ns in bank A
and 1.18 to 1.81 ns in bank B, the gate enable 1.11 ns against 2.43 ns). The smallest margins are
11.7% on core_clk (seed 2), 10.5% on lookup_clk (seed 3) and 27.8% on sram_clk (seed 1), against
6.4%, 6.7% and 25% at 668c44c (runs/release-partial-668c44c.md).

The worst sram_clk path of seeds 2 and 4 still begins at bank A's reset flop, whose route to the
return FIFO's write side takes 1.91 ns across 35 tiles and 2.15 ns across 41 tiles. That of seed 1
runs inside bank B's command FIFO and that of seed 3 from bank A's stop flop.

The seeds took 21.8, 73.8, 33.3 and 23.0 min. Seed 2's router spent 1,087 s and 639 s on two
batches of 1,000 arcs near iteration 134,000, with about 67,000 arcs still to route, and then went
on at about 1.3 s a batch. Seed 3 had two such batches of 430 s and 317 s, and seed 3 at 668c44c
one of 232 s. The routing time limit is 90 min, so seed 2 finished with 16 min in hand.

![Placement of seed 1](release-1.0-s1.png)

Logic tiles are coloured by the clock of most of their flip-flops. The lookup side sits on the
right, beside the SRAM banks on the right and top edges, and the core_clk and rx_clk logic of the
ports and the host port on the left.

## Units out of context, seed 1

| Unit | Clock | MHz | Bar |
|---|---|---|---|
| host port | core_clk | 172.62 | 166 |
| lookup_side | lookup_clk | 123.08 | 120 |
| port_rx | core_clk, rx_clk | 177.65, 205.17 | 166 |
| port_tx | rgmii_txc | 175.65 | 166 |
| sram_ctrl | sram_clk | 403.88 | 200 |
| update engine | lookup_clk | 128.06 | 120 |

None has a hold violation.

## Rates at full length

| Test | Figure | Bar |
|---|---|---|
| line_rate_min | 5,952,925 lookups a second of 5,952,941 offered, no frame lost or cut, 0 verdict mismatches of 59,562 | 5,950,000 |
| line_rate_min | 64-byte latency worst 1,003 ns, mean 775 ns | 2,000 ns |
| line_rate_min | hold queues at most 17 words, request FIFOs at most 1 | 2,048 and 17 |
| line_rate_min | 102,062 operations a second through the QSPI pins | 100,000 |
| line_rate_min | 0.0737% of clean keys reached the exact table, the model's figure for the same keys | 1% |
| line_rate_min | SRAM accesses 21,705,660 and 21,785,830 a second in banks A and B | 210,000,000 |
| line_rate_mix | no frame lost or cut in either phase, 0 verdict mismatches | 0 |
| line_rate_mix | worst 64-byte frame in the mix 1,606 ns | 2,000 ns |
| line_rate_mix | hold queues at most 21 words (long) and 22 (mix) | 2,048 |
| line_rate_mix | 17 to 36 gaps shortened on ports 0 and 1 in each phase, smallest 11 bytes, none on ports 2 and 3 | at least one port |
| line_rate_mix | SRAM accesses at most 6,530,551 a second a bank | 210,000,000 |

line_rate_min took 567 s of wall time for 10 ms and line_rate_mix 1,132 s for two phases of 10 ms.
Both give the same figures as at da704ef (runs/line-rate.md).

## Simulation, models and proofs

| Item | Result | Figure | Bar |
|---|---|---|---|
| named top-level tests | pass | 44 of 44, each against the model | every one |
| latency_worst | pass | worst of 2,560 64-byte probes 1,161 ns | 2,000 ns |
| runt_flood | pass | worst 64-byte probe 1,157 ns, 102,150 operations a second | 2,000 ns, 100,000 |
| fail open | pass | bypass 29 ns after a PLL unlock (steady and drifting), 4,109 and 4,045 ns after lookup_clk and sram_clk stop, 8 ns after a watchdog lapse and 32,693 ns after a decision timeout; every port forwarding within 8,381 ns of a fault and 52,948 ns of a decision timeout | 1 ms |
| rebuild_full | pass | REBUILD over both full banks in 193,035 us of simulated time with nothing deposited, enforcing after it, both banks equal to the model's image; 9,150 frames in, 4,974 forwarded, 4,176 dropped, none lost or cut, worst 920 ns, in 229.6 min | pass |
| power_up_clear | pass | both banks hold the empty image after the real clear, in 88.6 min | pass |
| aging_stale | pass | enforcement refused at 2^22 seconds without a full aging pass and allowed after CLEAR, in 78.5 min | pass |
| top-coverage | pass | 3,089 of 3,252 RTL lines, 95.0%, 32 tests | 90% |
| top-netlist-smoke | pass | 160 frames in, 97 forwarded, 63 dropped, none lost or cut, in 19.9 min | pass |
| top-xcheck | pass | no unknown control output of 41 after reset | none |
| model | pass | 2,038,240 states in 99 s and 1,645,204 in 183 s | 300 s each |
| model-faults | pass | 18 of 18 fault switches caught | every one |
| studies | pass | false positives 0.0433% to 0.0722%, worst churn sample 0.1000%, 666,765 updates a second on the model | 1%, 100,000 |
| formal-async-fifo | pass | seven bounded proofs and covers, four planted faults caught, in 79.3 min | every one |

Coverage fell from 3,109 of 3,260 lines at 668c44c because the host port's write decode is now one
select vector. The model times rose from 83 and 137 s while the seeds and long runs shared the
machine.

## Summary

Lines from build/release/summary.md, which is not committed:

```
# Release summary

Commit 80aa98cea5d8f828dc913b3d2f59160e4d2bd796, tree clean. Scope release, 64 jobs on 15 cores, started 2026-12-23 03:27:39 UTC, ended 2026-12-23 07:21:02 UTC, 3.9 h of wall time.

| top-test-rebuild_full | pass | frames in, forwarded, dropped, lost or cut | 9150, 4974, 4176, 0 | as the test requires | +4 min | 229.6 min | 0 |
| pnr-seed-2 | pass | core_clk | 139.68 MHz | 125 MHz | +18 min | 73.8 min | 0 |
| top-coverage | pass | RTL lines covered | 95.0% (3,089 of 3,252) | 90% | +0 min | 34.5 min | 0 |

release: PASS, every item of the release met its bar
```

## Not run here

enforce_window_top, the top-level test of the enforcement window, was written after this run and
ran on the same RTL in CI (runs/enforce-window-top.md), not in the release run. The external
interfaces rest on doc/timing_budget.rst as before.
