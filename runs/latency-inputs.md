# Measured inputs of the latency budget

The latency and round-trip budgets of doc/specification.rst had two estimated steps: the receive
stream from the last key byte to the lookup request (88 ns) and the SRAM controller from taking a
read command to returning its word (9 sram_clk cycles). Both were measured on the RTL at commit
b769ac8 with Icarus Verilog 13.0, and the budgets now use the measured figures.

## Receive stream

A probe testbench drove port_rx (PORT 0) from the RGMII PHY model of tb/models/rgmii_phy.sv, with
the same clock offset as the port_rx unit testbench (60 ppm slow, wandering 40 ppm either way), so
that the receive clock slides through every phase against core_clk. It sent 400 frames of 64
bytes with an S-tag and a C-tag, IPv4 and IPv6 in turn, with random gaps of 12 to 51 bytes. For
each frame it took the falling RXC edge that samples the upper nibble of frame byte 37, the last
key byte of both kinds, and the core_clk edge at which request_valid rose. request_ready was held
high. The probe was kept in the build folder and is not committed.

```
frames 400 requests 400 unmatched 0
last key byte sampled to request_valid: min 124020 ps, max 131996 ps, mean 127241 ps
```

The spread of 8 ns is one core_clk period, as expected from the free phase between the two clocks.

## SRAM controller

The read_latency test of the controller's unit testbench (tb/unit/sram_ctrl) offers eight single
reads, each after the controller has gone idle, and reports the most sram_clk cycles from the edge
that takes the command to the edge at which ret_valid is seen. `make check-unit-sram-ctrl` runs it
at bank A (capture phase 0 ps, flight 350 ps) and bank B (556 ps, 600 ps), each at the slow and
the fast end of the read budget. All four runs gave the same figure:

```
test read_latency
  read_latency: 12 sram_clk cycles from acceptance to return, budget 9
  FAIL read_latency: read took 12 cycles, budget 9 (cycle 8423)
```

The test failed because it still held the estimate of 9 cycles. The other seven tests passed in
each run, sram_reset_write_offsets and sram_clock_stop_write_offsets among them. At commit 934c3a1
the SRAM smoke test (`make check-sram-smoke`) also saw 12 cycles on every read at both capture
phases of the first half, and 11 cycles with capture in the second half of the cycle at edge 2.

## Effect on the budgets

| Figure | Estimate | Measured | Budget now |
|---|---|---|---|
| last key byte to request_valid | 88 ns | 132 ns at most | 132 ns |
| controller, command taken to word returned | 9 S | 12 S | 12 S |
| read round trip R | 13 L (12.2 computed) | | 15 L (14.6 computed, one idle bus cycle included) |
| latency of a 64-byte frame | 1,122 ns | | 1,210 ns, target 1,250 ns, limit 2,000 ns |

## Not covered

- Both measurements are from simulation of the RTL, with the I/O cells in their flop models. The
  delays of the pads and of the routing to the capture flops are in doc/timing_budget.rst and are
  not part of these figures.
- The capture phases that doc/timing_budget.rst now derives for capture in fabric flops (steps 3
  and 4) were not run, so the read latency at those phases was not measured.
- The receive probe measured one frame shape, the one of the latency table. Other shapes were not
  measured.
