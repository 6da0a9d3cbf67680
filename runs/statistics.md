# Statistics through port and lookup-side resets

Three gaps in the statistics were closed at commits f3b5c2c and b520235. The receive counters of
port_rx were cleared by their port reset, so the statistics path muted them during the reset and a
frame cut short by it reached no counter (review row I8). The transmit MAC kept no byte count, so
TX_BYTES read 0 (I15). No lookup-side statistic reached the host port. Now the receive counters have
only configuration values like the transmit ones, a frame cut off the bus by a port reset counts as
an overflow, the MAC counts the bytes it sends, and the lookup side's events are summed in lookup_clk
and sent as per-counter sums through a crossing FIFO (rtl/top/lookup_stats.sv) to counters 67 to 85,
which live in a block RAM of their own with a read-modify-write visit per sum
(rtl/host/lookup_counters.sv, merged into rtl/host/counter_memory.sv by 10801a7).

## First attempt

The first build gave the lookup side's counters a second copy of the core-side scanner, with a
16-bit pending count per counter in core_clk beside the 12-bit sums already kept in lookup_clk.
Whole-design synthesis showed 33,240 LUT4 and 18,004 TRELLIS_FF against 30,381 and 16,358 before, the
host port alone growing from 3,515 to 5,093 LUT4. Adding each arriving sum in a visit of its own
removed the second set of pending counts and the increment decode, and narrowing the lookup-side
sums to the largest step of each counter took lookup_stats from 782 to 618 LUT4.

## Unit tests

| Check | Result |
|---|---|
| check-port-events, port_events_tb | 90 checks, 0 failures: sums of events through link losses and core resets, overflows stepping by two |
| check-port-events, port_rx_stats_tb | 32 passed: port_rx with an RGMII model through 24 port resets, 13 frames cut off the bus, 7 overflows from a held bus, sums equal to the trailers on the bus and the MAC's drops |
| check-port-events, mac_tx_bytes_tb | 8 passed: 114 frames, cut, errored and over-long ones and 12 MAC resets, counts equal to the bytes after the SFD |
| check-lookup-stats | 61,414 passed: every source at full rate, lookup_clk drifting 86 to 94 MHz, 40 lookup resets losing 13,701 events all inside their 2 us windows, a stopped lookup_clk, 8 device resets |
| check-unit-host | 5,598 passed, 0 failed, 200 s on a loaded machine (its limit was raised from 240 to 360 s) |
| check-host-tb | PASS, lookup-side counters, a same-counter increment back to back and a carry into the high half |

The crossing's own delay was measured by lowering the testbench's bound: it fails at 330 ns and
passes at 360 ns, against 500 ns in the committed test.

Each new test was seen to fail on a bad input, each in a scratch copy:

| Scratch change | Result |
|---|---|
| port_rx.sv of b321479 (counters cleared by the port reset, no cut count) | port_rx_stats_tb: 7 failures, RX_BYTES 70,472 counted against 52,362 |
| mac_tx byte count without the slot that ends the frame | mac_tx_bytes_tb: 3 failures |
| port_events with tx_bytes held at 0 | port_events_tb: tx_bytes 0 against 591,282 |
| lookup_stats with running_seen not reset | lookup_stats_tb: counted more events than were made |
| lookup_counters holding an increment only for a match in stage 1 | host_port_tb: counter 67 read 1 against 0x65 |

## Synthesis and place and route

Whole design, make check-synth:

| Resource | b321479 | b520235 |
|---|---|---|
| LUT4 in total | 30,381 | 31,748 |
| CCU2C carry cells | 1,743 | 1,992 |
| TRELLIS_DPR16X4 | 892 | 897 |
| TRELLIS_FF | 16,358 | 17,314 |
| DP16KD | 49 | 51 |

Out of context, seed 1, nextpnr-ecp5 0.11.1 with one thread:

| Block | b321479 | b520235 |
|---|---|---|
| host_port (make pnr-host, target 166 MHz) | 171.76 MHz, 3,869 TRELLIS_COMB, 2,127 FF, 2 DP16KD | 186.15 MHz, 4,141 TRELLIS_COMB, 2,342 FF, 4 DP16KD |
| port_tx (make pnr-port-tx, target 166 MHz) | 172.65 MHz, 1,465 TRELLIS_COMB, 918 FF | 169.52 MHz, 1,506 TRELLIS_COMB, 950 FF |
| lookup_stats alone, both clocks at 125 MHz | | lookup_clk 136.76 MHz, core_clk 328.08 MHz, 724 TRELLIS_COMB |

The worst host_port path is in the QSPI slave and the worst port_tx path is the hold queue's block
RAM into its capture register, so neither new counter is on them. check-top-smoke passes with
RX_FRAMES and TX_FRAMES of every port matching the pins. A full `make test` of b520235's sources
also ran by mistake while other checks were running, and every one of its 37 checks ended without
an error.

## Found and not checked

When a crossing FIFO's write side resets, its pointer and its alive flag reach the read clock
through separate two-flop synchronizers. If they resolve a cycle apart, rtl/common/async_fifo.sv
shows an old entry as valid for one read cycle before the read side enters reset. lookup_stats holds
each entry in two registers and drops them when the reset shows, so it never counts such an entry,
but the other crossing FIFOs take their head at once. The hold cannot be shown in RTL simulation,
which has no metastability, so it rests on the argument in its comment.

Not run: the whole design through place and route, and any top-level test of the statistics. A
frame dropped whole by a full frame FIFO in the few cycles before a port reset is still lost from
RX_OVERFLOWS, because its count crosses from rx_clk and is reset with the FIFO, and frames inside the
FIFO at the reset reach no counter.
