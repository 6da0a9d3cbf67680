# Whole top with the pipelined host port, seeds 1 and 2

This run places and routes the top after the host port was reworked for timing (`host-ooc.md`),
each SRAM controller was given its own stop synchronizer, and the statistics event block was made
to count through port resets. The netlist is that of commit 967d205 (synthesis stage hash
ec2b4fbb255c). The lookup side is still the placeholder of `rtl/top/placeholders` (removed by 5bab49e), so lookup_clk
says nothing yet.

It was run with `make check-synth check-pack` and then `make pnr-top SEED=1 PNR_NO_SYNTH=1` with
`FLOW_BUILD` pointing at a folder of its own and `PNR_TIMEOUT=60m`, then the same with `SEED=2`.
nextpnr-ecp5 0.11.1 took 342 s for seed 1 and 328 s for seed 2, about 80 s of it routing each time.
Both runs fail, because core_clk misses on both seeds.

## Utilization

Both seeds place the same netlist and give the same counts.

| Resource | Synthesis | Placed | Of |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 14,643 | 15,861 | 83,640 |
| TRELLIS_FF | 10,396 | 10,396 | 83,640 |
| LUT RAM (TRELLIS_DPR16X4, RAMW) | 341 | 341 | 10,455 |
| DP16KD | 46 | 46 | 208 |
| EHXPLLL | 1 | 1 | 4 |
| TRELLIS_IO | 205 ports | 205 | 365 |
| IDDRX1F and ODDRX1F | 180 | 112 IOLOGIC, 68 SIOLOGIC | 224 and 141 |
| DCCA | | 9 | 56 |

## Clocks

| Clock | Seed 1 | Seed 2 | Previous run (`pnr-top-sram.md`, seed 1) | Target |
|---|---|---|---|---|
| core_clk | 120.13 | 124.69 | 112.70 | 125.00 |
| rx_clk[0] | 168.29 | 172.74 | 167.11 | 125.00 |
| rx_clk[1] | 183.72 | 171.97 | 156.91 | 125.00 |
| rx_clk[2] | 178.73 | 162.00 | 161.50 | 125.00 |
| rx_clk[3] | 175.07 | 187.90 | 171.76 | 125.00 |
| lookup_clk (placeholder) | 113.73 | 110.94 | 109.55 | 90.00 |
| sram_clk | 155.71 | 164.58 | 164.42 | 150.01 |
| capture_clk[0] | 295.68 | 293.69 | 286.78 | 150.01 |
| capture_clk[1] | 295.07 | 297.89 | 289.77 | 150.01 |

core_clk no longer misses in the host port. On both seeds its worst path is in the hold queue of
port 1, from a scoreboard register through the drop, timeout and bypass terms into `release_frame`
and on into a counter (8.32 ns on seed 1, 8.02 ns on seed 2, of which 6.13 and 5.82 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source port[1].transmit.queue.remote_late_LUT4_C_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      logic  0.18  6.04 Source port[1].transmit.queue.release_frame_LUT4_Z.F
Info:    routing  1.22  7.26 Net port[1].transmit.queue.release_frame (49,72) -> (50,63)
Info: 2.19 ns logic, 6.13 ns routing
ERROR: Max frequency for clock      '$glbnet$osc_clk$TRELLIS_IO_IN': 120.13 MHz (FAIL at 125.00 MHz)
```

The next paths by arrival time in the detailed report are the other hold queues (up to 8.06 ns),
the request FIFO write enable of port 1 (8.05 ns) and the key hashing pop of port 1 (7.78 ns). The
latest arrival inside the host port is 7.14 ns on seed 1 and 7.05 ns on seed 2, at the enable of
the operation issue register. Commit 1af97f7, made after these runs, takes the decode off that
enable (host port alone 171.76 MHz on seed 1), and the next run will show what it gives on the die.

## SRAM controllers

Each bank now has its own pair of stop flip-flops (four in the netlist, two before). On seed 1
bank A's pair sits at X83/Y41 and X89/Y44 and bank B's at X78/Y30 and X78/Y28. The previous run's
worst sram_clk path, 6.08 ns from the shared stop flop to bank A's CE# output register, is gone.
Bank A's CE# data now arrives at 4.92 ns on seed 1 and 5.51 ns on seed 2, and bank B's at 4.14 ns
on seed 1 (arrival times from the detailed report, before the setup of the output register).

The worst sram_clk path on seed 1 is now the write enable of bank A's return FIFO, 6.42 ns
(0.25 ns of slack), from the FIFO's write-side synchronizer through the write decision:

```
Info:   clk-to-q  0.40  0.40 Source bank[0].command_fifo.wr_alive_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z_CCU2C_S0_B1_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.53 Source bank[0].return_fifo.wr_fire_LUT4_Z.F
Info:      setup  0.27  6.42 Source bank[0].return_fifo.storage.0.3$DPRAM_COMB3.WRE
Info: 2.21 ns logic, 4.21 ns routing
```

Seed 2 meets sram_clk at 164.58 MHz.

## Clock crossings

Seed 1. Every pair is under its bound, as on seed 2, whose largest is 2.01 ns from lookup_clk to
core_clk.

| From | To | Worst path (ns) | Bound (ns) |
|---|---|---|---|
| pins | capture_clk[0] | 1.13 | |
| pins | capture_clk[1] | 1.14 | |
| pins | core_clk | 4.05 | |
| capture_clk[0] | sram_clk | 1.16 | 6.67 |
| capture_clk[1] | sram_clk | 0.95 | 6.67 |
| lookup_clk | core_clk | 2.10 | 8.00 |
| lookup_clk | sram_clk | 1.38 | 6.67 |
| core_clk | pins | 5.62 | |
| core_clk | lookup_clk | 2.03 | 8.00 |
| core_clk | rx_clk[0] | 1.17 | 8.00 |
| core_clk | rx_clk[1] | 1.21 | 8.00 |
| core_clk | rx_clk[2] | 1.15 | 8.00 |
| core_clk | rx_clk[3] | 1.13 | 8.00 |
| core_clk | sram_clk | 1.56 | 6.67 |
| rx_clk[0] | core_clk | 1.13 | 8.00 |
| rx_clk[1] | core_clk | 0.98 | 8.00 |
| rx_clk[2] | core_clk | 0.98 | 8.00 |
| rx_clk[3] | core_clk | 1.13 | 8.00 |
| sram_clk | capture_clk[0] | 1.76 | 6.67 |
| sram_clk | capture_clk[1] | 1.65 | 6.67 |
| sram_clk | lookup_clk | 1.54 | 6.67 |
| sram_clk | core_clk | 1.45 | 6.67 |
| sram_clk (fall) | capture_clk[0] | 0.94 | 3.33 |
| sram_clk (fall) | capture_clk[1] | 0.93 | 3.33 |

The routes from the SRAM data pins to their capture flip-flops are 0.45 to 1.13 ns in bank A and
0.86 to 1.14 ns in bank B on seed 1. On seed 2 bank A's reach 1.55 ns, above the 1.4 ns that the
read budget in `doc/timing_budget.rst` allows for that route, with bank B at 0.82 to 1.19 ns.

## Statistics events

`rtl/top/port_events.sv` now takes the differences of the port counters in every cycle. The
transmit counters keep their values across every reset, so their events run on through a port
reset, which counts the frames for a port discarded while it is down. The receive counters are
cleared by their port reset, so their differences are dropped while that reset is held. The new
`make check-port-events` sums the events against the counter steps through port resets, a lost
link and two core resets. It fails on the earlier block, which lost transmit events during a port
reset, and on a copy that also takes receive differences during the reset.

TX_BYTES still counts nothing, because the transmit path keeps no byte counter. The transmit MAC
would need a byte counter beside `sent` (48 bits like the receive count, stepped at the end of each
frame by its length with FCS and without preamble, never reset), passed out through
`port_tx_stats_t`. The event block would then take its low 12 bits like the receive bytes. Frames
counted by port_rx at the clock edge where its port reset rises are lost with the counter itself,
and a frame cut short by a port reset is not counted in RX_OVERFLOWS while the counters are held
at zero. Both need the receive counters to survive port resets as the transmit ones do, which the
specification now asks for.

## Run with the real lookup side

Once the lookup side replaced its placeholder in the top (commit 5bab49e), `make pnr-top SEED=1`
was started once more on the netlist of commit 73ca74f, which also has 1af97f7. The netlist is
twice the size (30,056 LUT4 sites and 16,358 flip-flops in synthesis, 31,450 TRELLIS_COMB, 49
DP16KD), and `flow/capture_regions.py` (removed by 80c3ca6) now boxes all 36 capture flip-flops of each bank. nextpnr
finished analytic placement and then printed `Strict legalising 29703 cells...` and nothing else
for 24 minutes. The run was stopped after 28 minutes in all, so it gave no timing figures.

## Next run

- nextpnr has to get past strict legalisation on the netlist with the real lookup side before any
  of the figures above can be repeated on it.
- The hold queue's release path in `rtl/port/hold_queue.sv` sets core_clk on both seeds (8.32 and
  8.02 ns), with the request FIFO write enable and the key hashing pop close behind.
- The return FIFO write enable is the worst sram_clk path on seed 1 (0.25 ns of slack).
- Seed 2 puts a bank A capture flip-flop 1.55 ns from its pin, above the read budget's 1.4 ns.
- The netlist should include commit 1af97f7 and, once wired, the real lookup side.
- Seeds 3 and 4 were not run, and `make check-top-smoke` was not run on this netlist.

![Placement by clock domain](pnr-top-host-s1.png)

Drawn by `runs/placement.py` from the routed design of seed 1.
