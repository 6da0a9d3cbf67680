# Whole design with the real lookup side, seeds 1 to 4

This is the first place and route of `shun_top` with every unit real: the port streams, the SRAM
controllers, the host port and now the lookup side (`rtl/lookup/lookup_side.sv` with both bank
schedulers, the lookup engine and the update engine). The netlist is that of commit fa54c24, which
holds the top-level wiring of commit 5bab49e. The tools were Yosys 0.69 and nextpnr-ecp5 0.11.1 on
the LFE5U-85F, CABGA554, speed grade 8.

The committed flow did not finish on any seed: the static placer never left its strict
legalisation. The figures below come from a trial that changes only the pre-placement step, and
every clock but the receive and capture clocks misses its target on all four seeds.

## Synthesis

`make synth` took 216 s (netlist stamp 7867388130df).

| Resource | Synthesis | Placed | Of | Previous run (placeholder lookup side) |
|---|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 30,045 | 31,439 | 83,640 | 15,910 |
| of which LUT4 cells | 21,339 | | | |
| of which CCU2C carry cells | 1,743 | | | |
| of which TRELLIS_DPR16X4 LUT RAM | 870 | | | |
| TRELLIS_FF | 16,358 | 16,358 | 83,640 | 10,116 |
| LUT RAM write ports (TRELLIS_RAMW) | | 870 | 10,455 | 341 |
| DP16KD | 49 | 49 | 208 | 46 |
| MULT18X18D | 0 | 0 | 156 | 0 |
| EHXPLLL | 1 | 1 (X125/Y4/EHXPLL_UR) | 4 | 1 |
| TRELLIS_IO | 205 ports | 205 | 365 sites, 259 user balls | 205 |
| IDDRX1F and ODDRX1F | 180 | 112 IOLOGIC, 68 SIOLOGIC | 224 and 141 | 180 |
| DCCA | | 9 | 56 | 9 |

The synthesis count of LUT4 sites takes two per CCU2C and six per LUT RAM. The previous run is
`runs/pnr-top-sram.md`. The hit record of the report upgrade is kept by a keep attribute, and all
92 of its bits are driven in the netlist.

## The committed flow hangs in strict legalisation

`make pnr-seeds PNR_TIMEOUT=75m` started the four seeds side by side. Each printed the capture
regions and then stopped at the last line below, with no further output for 34 minutes, at one full
core each:

```
capture_regions: 36 capture flip-flops boxed beside their sram_a_pad pins
capture_regions: 36 capture flip-flops boxed beside their sram_b_pad pins
Info: Strict legalising 444 cells...
Info: HPWL after legalise: 166655.593750 (delta: 14989.640625)
Info: Strict legalising 29692 cells...
```

The four runs were stopped by hand 41 minutes after the make started, so no seed has a result from
the committed flow. The same netlist with the same options but no `--pre-place` step left the strict
legalisation at once (`HPWL after legalise: 195243.000000`). The boxes themselves have room: every
one of them holds 96 or 120 flip-flop sites. The static placer's strict legaliser looks for a site
for each cell by random search with no limit on its attempts, and a cell that finds no legal site
inside its region keeps it searching. The likely case is a capture flip-flop whose box is already
full of slices that hold other clocks and resets, because the lookup side now fills the die next to
both SRAM banks. This was not proved further.

## The trial: capture flip-flops pinned before placement

The trial runs the committed `flow/capture_regions.py` (removed by 80c3ca6) and then gives every one of its 72 capture
flip-flops a BEL attribute: the free flip-flop site in its own box that is nearest its pin. These
cells are then fixed from the start, so the legaliser never has to find room for them late. All
other options are those of `make pnr-top` (`--placer static --threads 1 --detailed-timing-report`,
no allow-fail or allow-unconstrained option). The trial script is not in the repository, and
nextpnr was started by hand for each seed.

```
capture_pinned: 72 capture flip-flops pinned, at most 2 tiles from their pins
Info: Strict legalising 29620 cells...
Info: HPWL after legalise: 194678.000000 (delta: 16486.171875)
```

| Seed | nextpnr wall time (s) | SA placement (s) | Router1 (s) |
|---|---|---|---|
| 1 | 1,267 | 244 | 731 |
| 2 | 757 | 193 | 269 |
| 3 | 830 | 267 | 274 |
| 4 | 732 | 221 | 224 |

## Clocks

Achieved MHz after routing, as `flow/report.py pnr` prints them. nextpnr-ecp5 0.11.1 prints no hold
figure for any clock, so hold is not checked by these runs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125.00 | 112.76 FAIL | 117.84 FAIL | 110.16 FAIL | 103.30 FAIL |
| rx_clk[0] | 125.00 | 168.29 | 171.56 | 166.31 | 179.57 |
| rx_clk[1] | 125.00 | 178.13 | 166.28 | 174.46 | 178.41 |
| rx_clk[2] | 125.00 | 163.56 | 179.95 | 162.00 | 167.56 |
| rx_clk[3] | 125.00 | 149.16 | 169.26 | 161.89 | 156.27 |
| lookup_clk | 90.00 | 82.87 FAIL | 87.74 FAIL | 79.80 FAIL | 83.74 FAIL |
| sram_clk | 150.01 | 138.97 FAIL | 142.19 FAIL | 146.69 FAIL | 132.45 FAIL |
| capture_clk[0] | 150.01 | 289.77 | 283.69 | 267.52 | 264.27 |
| capture_clk[1] | 150.01 | 237.02 | 234.52 | 249.94 | 223.66 |

With the placeholder lookup side, seed 1 gave core_clk 112.70, sram_clk 164.42 and a placeholder
lookup_clk of 109.55 MHz.

## Critical paths

Each failing clock's worst path, by the units it leaves and enters. Cell names are those that Yosys
gives after flattening, so a flip-flop is sometimes named after a net that it only feeds. The units
below are read from the cells along the path.

| Clock | Seed | Path (ns) | Logic and routing (ns) | Source | Sink |
|---|---|---|---|---|---|
| lookup_clk | 1 | 12.07 | 2.70 + 9.37 | decision FIFO of port 2, write-side level compare (`crossing[2].decision_fifo`) | lookup engine, bank 0 job register (`lookup.engine.bank[0]`) |
| lookup_clk | 2 | 11.40 | 2.66 + 8.73 | decision FIFO of port 2, write-side level compare | lookup engine, bank 0 job register enable |
| lookup_clk | 3 | 12.53 | 2.88 + 9.65 | decision FIFO of port 2, write-side level compare | lookup engine, `advance` register |
| lookup_clk | 4 | 11.94 | 2.02 + 9.93 | request FIFO of port 3, read pointer (`crossing[3].request_fifo`) | lookup engine, bank 1 job register |
| core_clk | 1 | 8.87 | 2.02 + 6.85 | hold queue of port 0 (`port[0].transmit.queue`, timeout count) | the same hold queue's release register |
| core_clk | 2 | 8.49 | 2.30 + 6.18 | request FIFO of port 1, write-side level compare | key hashing of port 1 (`port[1].receive.hash`, pending read enable) |
| core_clk | 3 | 9.08 | 2.30 + 6.78 | request FIFO of port 1, write-side level compare | key hashing of port 1 |
| core_clk | 4 | 9.68 | 2.48 + 7.20 | request FIFO of port 0, write-side level compare | key hashing of port 0 |
| sram_clk | 1 | 7.20 | 2.39 + 4.81 | return FIFO of bank B, write-side level compare (`bank[1].return_fifo`) | the same FIFO's LUT RAM write enable |
| sram_clk | 2 | 7.03 | 2.39 + 4.64 | return FIFO of bank B | its LUT RAM write enable |
| sram_clk | 3 | 6.82 | 2.39 + 4.43 | return FIFO of bank B | its LUT RAM write enable |
| sram_clk | 4 | 7.55 | 2.39 + 5.16 | return FIFO of bank B | its LUT RAM write enable |

Eleven of the twelve paths start in `rtl/common/async_fifo.sv`. Its `wr_ready` is computed in the cycle
it is used: the synchronized gray pointer is decoded through a chain of four LUTs, subtracted from
the own pointer in a carry chain and compared with the depth. Its `rd_valid` compares the
synchronized pointer with its own in the same way. Each user then takes the flag straight into its
own state. On lookup_clk the flags cross the die as well: the crossing FIFOs sit beside the core
side (around X37 to X45) and the engine's bank logic beside the SRAM banks (X75 to X110). Seed 2
shows the pattern:

```
Info:      logic  0.18  5.28 Source crossing[2].decision_fifo...CCU2C_S0_CIN_CCU2C_COUT_S1..._LUT4_Z.F
Info:    routing  1.15  6.43 Net ... (44,32) -> (44,52)
Info:      logic  0.18  6.82 Source lookup.engine.confirmed_LUT4_Z_C_LUT4_Z.F
Info:    routing  1.46  8.28 Net lookup.engine.confirmed_LUT4_Z_C[3] (44,52) -> (76,52)
Info:      logic  0.18  8.46 Source lookup.engine.staged_done_LUT4_Z.F
Info:    routing  1.90  10.36 Net lookup.engine.staged_done (76,52) -> (110,54)
Info:      setup  0.00  11.40 Source lookup.engine.bank[0].job_memory.0.4_DO_..._TRELLIS_FF_Q.CE
Info: 2.66 ns logic, 8.73 ns routing
```

The sram_clk path is the return FIFO of bank B writing its LUT RAM, 16 tiles from its pointer logic.
The return FIFOs of this netlist are 16 deep. Commit af8ff42, which came after it, makes them 32
deep to match the schedulers' 32 read credits, so their level compare grows by one bit.

```
Info:    routing  0.97  6.77 Net bank[1].return_fifo.wr_fire (75,25) -> (75,11)
Info:      setup  0.27  7.03 Source bank[1].return_fifo.storage.0.1$DPRAM_COMB3.WRE
```

## Clock crossings

Every pair of clocks is under the bound of `flow/report.py` (one period of the faster clock, half
of it between opposite edges) on every seed. The table gives the worst path of each pair in ns.

| From | To | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|
| pins | capture_clk[0] | 0.93 | 1.32 | 1.37 | 1.43 | |
| pins | capture_clk[1] | 0.98 | 0.78 | 0.78 | 0.78 | |
| pins | core_clk | 4.02 | 4.43 | 4.67 | 3.88 | |
| capture_clk[0] | sram_clk | 1.12 | 0.93 | 0.93 | 1.13 | 6.67 |
| capture_clk[1] | sram_clk | 1.13 | 0.95 | 0.98 | 0.94 | 6.67 |
| lookup_clk | core_clk | 2.08 | 2.21 | 2.50 | 2.46 | 8.00 |
| lookup_clk | sram_clk | 1.43 | 1.22 | 1.22 | 1.23 | 6.67 |
| core_clk | pins | 6.02 | 5.82 | 6.03 | 6.31 | |
| core_clk | lookup_clk | 2.29 | 2.62 | 1.86 | 2.33 | 8.00 |
| core_clk | rx_clk[0] | 1.60 | 1.46 | 2.30 | 1.90 | 8.00 |
| core_clk | rx_clk[1] | 1.63 | 1.41 | 1.40 | 2.12 | 8.00 |
| core_clk | rx_clk[2] | 1.68 | 1.13 | 1.82 | 2.12 | 8.00 |
| core_clk | rx_clk[3] | 1.28 | 1.40 | 1.33 | 1.84 | 8.00 |
| core_clk | sram_clk | 1.77 | 1.63 | 1.79 | 1.94 | 6.67 |
| rx_clk[0] | core_clk | 1.38 | 1.14 | 1.15 | 1.58 | 8.00 |
| rx_clk[1] | core_clk | 1.18 | 1.21 | 1.18 | 1.15 | 8.00 |
| rx_clk[2] | core_clk | 1.13 | 1.17 | 1.26 | 1.17 | 8.00 |
| rx_clk[3] | core_clk | 1.14 | 1.44 | 1.17 | 1.14 | 8.00 |
| sram_clk | pins | 4.64 | 4.37 | 4.57 | 4.55 | |
| sram_clk | capture_clk[0] | 2.12 | 1.53 | 1.97 | 1.71 | 6.67 |
| sram_clk | capture_clk[1] | 2.07 | 1.47 | 1.46 | 1.62 | 6.67 |
| sram_clk | lookup_clk | 1.82 | 1.70 | 1.99 | 1.92 | 6.67 |
| sram_clk | core_clk | 2.13 | 2.15 | 1.74 | 2.27 | 6.67 |
| sram_clk (fall) | capture_clk[0] | 1.17 | 1.19 | 1.39 | 1.65 | 3.33 |
| sram_clk (fall) | capture_clk[1] | 1.14 | 1.15 | 1.16 | 1.20 | 3.33 |

All 36 read-data bits of each bank now reach a capture flip-flop, where the placeholder kept 24:

| Seed | Bank A pin to capture (ns) | Bank B pin to capture (ns) |
|---|---|---|
| 1 | 0.40 to 0.93 | 0.75 to 0.98 |
| 2 | 0.40 to 1.32 | 0.75 to 0.78 |
| 3 | 0.40 to 1.37 | 0.75 to 0.78 |
| 4 | 0.40 to 1.43 | 0.75 to 0.78 |

The read budget in `doc/timing_budget.rst` allows 1.4 ns from a pin to its capture flip-flop, and
bank A on seed 4 is 0.03 ns over it, although every capture flip-flop sits two tiles from its pin.

## lookup_side out of context

No record of lookup_side alone existed, so `make pnr-lookup LOOKUP_FMAX_MHZ=90 SEED=1` was run on
the same commit (nextpnr default placer, `--out-of-context --freq 90`, 191 s in all). It reached
96.67 MHz against 90 MHz with 10,605 TRELLIS_COMB, 4,605 TRELLIS_FF, 106 TRELLIS_RAMW, 3 DP16KD and
no MULT18X18D. Its worst path (2.19 ns logic, 8.15 ns routing) runs from the update engine's issue
bank register through the engine's bank 1 return flags and the update sequencer to the update
engine's `issue_kind` register. Out of context, the crossing FIFOs are ports, so the paths that
set lookup_clk in the whole design are not in this figure. The target of `make pnr-lookup`, 120
MHz, was not tried.

## Next run

- The pre-placement step must pin the capture flip-flops (or otherwise give the legaliser a site it
  can always reach) before `make pnr-seeds` can finish at all. Until then the flow hangs on this
  netlist.
- `rtl/common/async_fifo.sv` should present `wr_ready` and `rd_valid` from flip-flops (a registered
  full flag from the next write pointer, a registered empty flag from the next read pointer). That
  takes the decode, subtract and compare off eleven of the twelve failing paths.
- The lookup engine should take its request and decision FIFO flags into a register before they
  reach its job and decision state, since the FIFOs sit on the far side of the die from the bank
  logic. The decision FIFOs never fill (16 entries against at most 16 lookups of a port in flight),
  so a registered copy of their ready loses nothing.
- key_hash should do the same with its request FIFO's ready, and the hold queue's release and
  timeout logic of seed 1 needs its own look.
- Hold is not reported by this nextpnr and stays unchecked. The bank A pin-to-capture routes of
  seeds 2 to 4 should be read against the read budget again once the flow is settled.

![Placement of seed 1 by clock domain](pnr-full-lookup-s1.png)

Drawn by `runs/placement.py` from the routed design of the trial on seed 1. lookup_clk (orange)
fills the upper right beside both SRAM banks and core_clk (blue) the left and middle. The small
orange groups in the middle are the lookup_clk sides of the request and decision FIFOs, the port
flush synchronizer and a few lookup engine flip-flops, placed among the port streams.
