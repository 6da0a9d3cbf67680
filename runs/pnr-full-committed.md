# Whole design through the committed flow, seeds 1 to 4

This run repeats `runs/pnr-full-lookup.md` through the committed flow after its pre-placement step
was changed to pin each SRAM capture flip-flop to the free site nearest its pin (commit c50ccb2). The
netlist was synthesized from the working tree at that commit, which also holds the 32-deep return
FIFOs (af8ff42) and the hold queue and key hashing changes (aecaedd, 4b9bb2d). It was run with
`make pnr-seeds PNR_TIMEOUT=35m` (nextpnr-ecp5 0.11.1, `--placer static --threads 1`, no allow-fail
or allow-unconstrained option). Synthesis took 218 s (stamp bac50bde1583). Every seed left the strict
legalisation at once and finished within about 20 minutes of the start of the make.

## Result

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Trial of pnr-full-lookup.md, best seed |
|---|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 100.79 | 99.38 | 102.63 | 106.12 | 117.84 |
| lookup_clk | 90.00 | 85.72 | 82.43 | 84.81 | 80.67 | 87.74 |
| sram_clk | 150.01 | 121.80 | 120.74 | 119.15 | 126.57 | 146.69 |
| rx_clk, worst of four | 125.00 | 173.31 | 147.30 | 164.50 | 159.95 | 149.16 |
| capture_clk, worst of two | 150.01 | 261.99 | 252.40 | 275.18 | 283.45 | 223.66 |

core_clk, lookup_clk and sram_clk fail on every seed, and fail by more than in the trial. Every
cross-domain pair is under flow/report.py's bound on every seed. nextpnr prints no hold figure.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 31,762 | 83,640 |
| TRELLIS_FF | 16,358 | 83,640 |
| TRELLIS_RAMW | 892 | 10,455 |
| DP16KD | 49 | 208 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 205 | 365 |
| MULT18X18D | 0 | 156 |

## Cause and next step

The worst paths are the ones of the trial: the ready and valid flags of `rtl/common/async_fifo.sv`,
decoded from the synchronized gray pointer in the cycle they are used. On seed 1 the lookup_clk path
starts at port 2's decision FIFO (7.04 ns of it before the engine) and the core_clk path at port 1's
decision FIFO; sram_clk ends in bank A's return path. Seed 1 excerpt:

```
Info:   clk-to-q  0.40  0.40 Source crossing[2].decision_fifo.rd_alive_sync.stage_..._TRELLIS_FF_Q.Q
Info:      logic  0.18  7.04 Source crossing[0].decision_fifo.rd_alive_sync.stage_..._LUT4_Z_1.F
```

The next run should present every FIFO flag from a flip-flop (a registered level or a registered
write-permission flag, as the frame FIFO already does), register the lookup engine's FIFO flags, and
keep the crossing FIFOs beside their users. The 32-deep return FIFOs widen the level compare of the
sram_clk path, which the registered flag removes as well. The picture of seed 1 is
`pnr-full-committed-s1.png`.
