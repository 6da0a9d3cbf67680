# Partial release run at 668c44c: every full-size item but rebuild_full and the short tests

`make release RELEASE_ONLY="..."` ran on a fresh clone of 668c44c with an empty build folder (no cache
link), on the 15 cores of the machine, beside a CI trial of the same commit for its first 11 minutes. It
ran synthesis, the four seeds, the bitstream, the six units out of context, the testbench build,
power_up_clear, aging_stale, coverage, the netlist smoke test, the four-state run, both Murphi models,
their fault switches, the studies and the formal checks of the crossing FIFO. It left out rebuild_full,
which takes about 3.5 h, and the 43 shorter named tests, which had passed at da704ef in the partial run
of runs/release-summary-check.md. The RTL of 668c44c is that of da704ef.

## Place and route

Synthesis took 208 s (stamp 3a3658b76559: 22,771 LUT4 cells, 32,167 LUT4 in all with carry and LUT RAM
sites, 19,372 TRELLIS_FF, 51 DP16KD, no multiplier) and the seeds 732, 862, 1,346 and 1,007 s. After
packing, seed 1 uses 33,809 TRELLIS_COMB and 19,300 TRELLIS_FF of 83,640.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 148.54 | 142.23 | 133.01 | 143.99 |
| lookup_clk | 90.00 | 109.34 | 96.07 | 102.19 | 106.48 |
| sram_clk | 150.01 | 197.32 | 212.99 | 190.19 | 187.27 |
| rx_clk, worst of four | 125.00 | 144.91 | 158.38 | 151.63 | 180.31 |
| forward_clk, worse of two | 150.01 | 542.59 | 539.96 | 672.95 | 576.70 |
| sram_clk_free | 150.01 | 393.39 | 463.82 | 402.25 | 408.16 |

Every seed meets every clock with no hold violation, every cross-domain pair is under its bound, and
flow/check_sram_io.py passes on all four (seed 1: DQ routes 1.00 to 2.10 ns in bank A and 1.17 to 2.08
ns in bank B, the gate enable 1.41 ns against 2.43 ns). The smallest margins are 6.4% on core_clk
(seed 3), 6.7% on lookup_clk (seed 2) and 25% on sram_clk (seed 4). `make bit SEED=1` kept the routed
seed 1 and packed its bitstream in 3 s (stamp fb3c2d9c92ab), which is not committed.

## Units out of context, seed 1

| Unit | Clock | MHz | Bar |
|---|---|---|---|
| host port | core_clk | 176.52 | 166 |
| lookup_side | lookup_clk | 123.08 | 120 |
| port_rx | core_clk | 177.65 | 166 |
| port_tx | rgmii_txc | 175.65 | 166 |
| sram_ctrl | sram_clk | 403.88 | 200 |
| update engine | lookup_clk | 128.06 | 120 |

None has a hold violation.

## Simulation, models and proofs

| Item | Result | Figure | Bar |
|---|---|---|---|
| top-coverage | pass | 3,109 of 3,260 RTL lines, 95.4%, 32 tests | 90% |
| top-netlist-smoke | pass | 160 frames in, none lost or cut, in 21.3 min | pass |
| top-xcheck | pass | no unknown control output after reset | pass |
| model | pass | the message model's 2,038,240 states in 83 s and the pipeline model's 1,645,204 in 137 s | 300 s each |
| model-faults | pass | 18 of 18 fault switches caught | every one |
| studies | pass | false positives 0.0699% for random IPv4, the same figures as runs/model-studies.md | 1% |
| formal-async-fifo | pass | seven bounded proofs and covers, four planted faults caught, in 50.1 min | every one |
| power_up_clear | pass | both banks hold the empty image after the real clear, 93.2 ms simulated in 73.7 min | pass |
| aging_stale | pass | enforcement refused at 2^22 seconds without a full aging pass and allowed after CLEAR, 80.3 ms simulated in 64.9 min | pass |

The run took 1.3 h of wall time (01:10 to 02:27 UTC) and ended with the summary's last line:

```
Commit 668c44c666985b117b2b62c6f31a62a85b885d37, tree clean. Scope partial, 22 jobs on 15 cores ...
release: PASS for the 22 items run, not a full release
```

## Not run here

rebuild_full did not run, so this is not a release. The shorter named tests ran at da704ef, whose RTL
is the same, and not at 668c44c. The external interfaces rest on doc/timing_budget.rst as before.
