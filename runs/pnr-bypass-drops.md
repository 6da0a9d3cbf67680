# Whole design after the bypass release mend, seeds 1 to 4

e3c2d23 makes the hold queue release a frame in bypass, or on its decision timeout, only with the
read of its scoreboard slot in hand, so that a drop recorded there holds (doc/specification.rst,
Hold queue and transmitter). Bypass and the timeout share one flip-flop (fail_open) that the
scoreboard term reads, and the release's go term loses its bypass input. A lookup decision checked
in the cycle after its frame left without it is now counted late, through the flip-flop that held
the epoch compare (remote_current). The design had been laid out, so `make pnr-seeds` placed and
routed it again from an empty build folder in a clean clone of e3c2d23, with the four seeds side
by side, and `make pnr-port-tx SEED=n` ran the transmit path out of context. No ECO or metal
scripts exist for the earlier layout.

## The first version

At 1a4d939 the term that takes the released frame's decision out sat on the window compare
(`remote_window <= outstanding > remote_distance && !(release_frame && remote_match)`). port_tx out
of context reached 170.07, 166.00, 179.73 and 174.89 MHz on seeds 1 to 4 against 166 aimed for.
On seed 2 the worst path ran from the outstanding adder through the window's carry chain and two
LUTs into the window flop:

```
Source keyed_valid_TRELLIS_FF_DI_Q_LUT4_C_D_TRELLIS_FF_Q_1.Q
Sink   queue.outstanding_CCU2C_S1_2_A0_LUT4_Z.D ... (rtl/port/hold_queue.sv:410, the window compare)
       6.02 ns, setup into bypass_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
```

e3c2d23 moves the term onto the epoch flop, whose compare is short, and leaves the window flop a
bare compare. The whole-design run of 1a4d939 was stopped before routing.

## Figures

Every clock is met on every seed with no hold violation, every cross-domain pair is inside its
bound (the tightest is lookup_clk to sram_clk, 3.83 to 4.53 ns against 6.67), and
flow/check_sram_io.py passes for both SRAM banks and the four QSPI pins on every seed. Synthesis
took 138 s and each seed 517 to 575 s.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk (osc_clk) | 125 | 139.49 | 139.22 | 137.67 | 137.72 |
| lookup_clk | 90 | 114.72 | 105.80 | 105.53 | 101.12 |
| sram_clk | 150 | 216.17 | 226.30 | 207.64 | 202.80 |
| rx_clk, worst of four | 125 | 153.02 | 151.56 | 155.06 | 168.49 |
| router1 time (s) | | 187 | 232 | 214 | 229 |

Seed 1 placed 34,714 TRELLIS_COMB, 19,837 flip-flops and 64 DP16KD (synthesis: 33,000 LUT4
sites, 19,917 flip-flops). The placement of seed 1 is in pnr-bypass-drops-s1.png, drawn by
flow/placement_picture.py from the routed JSON (each tile in the colour of the unit with most
cells there: ports 0 to 3 red, orange, blue and cyan, lookup side green, crossings dark green,
SRAM controllers purple, host port yellow, report builder pink).

core_clk keeps 10.1% in hand on seed 3, against 5.2% on seed 4 at a9a4e76
(runs/pnr-bypass-keyless.md). No worst core_clk path runs through the release logic, the
scoreboard read or the decision flops that changed:

```
seed 1  port[1].receive.frame.out_ctrl -> port[0].transmit.queue write side   2.16 ns logic, 5.03 ns routing
seed 2  port[0].transmit.queue read stage (malformed, take, advance, next)     2.02 ns logic, 5.18 ns routing
seed 3  port[0].receive.hash.key -> port[0].receive.hash.offer                 1.66 ns logic, 5.61 ns routing
seed 4  host.statistics.stage2_valid -> host.events.bypass_entry               2.04 ns logic, 5.23 ns routing
```

## Units out of context and size

`make pnr-port-tx SEED=n` at e3c2d23 (port_tx without the merge stage, 166 MHz aimed for): 180.51,
181.62, 178.92 and 180.44 MHz on seeds 1 to 4, against 173.25, 180.64, 173.19 and 178.76 MHz at
a9a4e76.

check-report-size at e3c2d23: transmit path 1,527 LUT sites and 978 flip-flops against bars of
1,529 and 1,041, 9 DP16KD as before. That leaves 2 LUT sites under the bar (1,522 at a9a4e76).
The confirm engine is unchanged at 4,239 of 4,274 LUT sites and 1,730 of 1,734 flip-flops.

## Top-level tests on the RTL

`make -j6 top-test-NAME` at e3c2d23's RTL, seed 1, in 10 min: smoke, decision_timeout, request_hold,
domain_reset_each, fail_open_watchdog, fail_open_lookup_clock, fail_open_pll_short,
link_drop_midtraffic, link_drop_drain, link_drop_stale_return, statistics (90 of 90 counters as
counted, after the lookup-side reset and at the end), bypass_arrivals, bypass_keyless,
enforce_window_top, reset_smoke, report_smoke, report_mode_changes, report_timestamps and
latency_worst all pass. latency_worst gives the same worst 64-byte frame as before, 1,161 ns
(port 2, mean 1,076 ns over 10,240 frames). decision_timeout passes with the timeout now read
through fail_open. report_latency (worst 64-byte frame 1,720 ns, as at a9a4e76), report_resets and
report_partial_load (634,058 report frames a second at half load, as before) also pass on it.

## Not run

No bitstream was packed from this layout, and no netlist simulation was run on it. The long tests
(rebuild_full, power_up_clear, aging_stale), the line-rate runs and coverage were not run on this
RTL.
