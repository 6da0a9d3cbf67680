# port_rx out of context

This run places and routes one port receive stream (port_rx, PORT 0) alone on the LFE5U-85F in
CABGA554, speed grade 8, with nextpnr-ecp5 0.11.1 and `--out-of-context --freq 125`. Both clocks
are constrained at 125 MHz and must reach about 166 MHz, a third above their rate, so that the
stream keeps its margin when it is placed with the rest of the design. You repeat it with
`make pnr-port-rx SEED=n`, which fails when either clock is below 166 MHz after routing.

Out of context, an IDDRX1F cannot be packed without its pad, so nextpnr stops with "IDDRX1F D input
must be connected only to a top level input". For this run Yosys reads the sources with
`read_slang --no-synthesis-define`, and ddr_in is built from its flop model: a rising-edge and a
falling-edge capture flop per bit, registered again on the rising edge. The fabric behind the
I/O is the same as in the real build. The input register timing itself is not covered here.

## First result and fixes

The first run met rx_clk at 144.8 MHz and failed core_clk at 116.4 MHz.

```
Info: Max frequency for clock   'rx_clk': 144.84 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock 'core_clk': 116.40 MHz (FAIL at 125.00 MHz)
```

The core_clk path started at the frame FIFO's block RAM. Without its output register a DP16KD
has 4.1 to 4.3 ns from clock to data, and the framer decoded the ctrl byte and steered its
output registers from that data, 8.6 ns in all. The frame FIFO now copies the RAM output into a
fabric register that feeds nothing else, and the pair acts as a two-word output stage, so the
read rate is still one word a cycle. The rx_clk path ran from the write pointer through the FIFO
level subtraction into the MAC's room decision, and the MAC now registers two room flags.

After those two changes rx_clk reached 168.7 MHz and core_clk 172.4 MHz. The rx_clk path then ran
through the FIFO's reset and full checks into the block RAM write enable (5.93 ns), so the FIFO
now decides one cycle ahead whether the next write fits. The core_clk path ran from the framer's
ctrl register through the parser's word classification into its key register (5.80 ns). The
parser now registers the bus word, first with its decoded ctrl, then also with its ethertype
flags, and loads the key register only when the key is complete. This costs one cycle of
latency.

## Result

| Run | rx_clk (MHz) | core_clk (MHz) |
|---|---|---|
| first, seed 1 | 144.84 | 116.40 (fail) |
| FIFO output stage and room flags, seed 1 | 168.72 | 172.41 |
| write permission ahead and parser input register, seed 1 | 199.68 | 171.73 |
| ethertype flags in the parser input register, seed 1 | 213.86 | 178.83 |
| same, seed 2 | 209.25 | 174.00 |
| same, seed 3 | 190.69 | 172.32 |

The figures are after routing. With seed 1 the worst core_clk path is now the block RAM's clock
to out followed by a route of 1.5 ns to the fabric register (5.59 ns). With seed 3 it is the
H3 filter hash, an XOR of up to 65 key bits, into the request register (5.80 ns). The worst
rx_clk path is the FIFO level subtraction into the registered room flags (4.68 ns).

```
Info: Max frequency for clock   'rx_clk': 213.86 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'core_clk': 178.83 MHz (PASS at 125.00 MHz)
```

Utilization for seed 1 is 2,241 TRELLIS_COMB, 1,445 TRELLIS_FF and 2 DP16KD. The crossing paths
between the clocks end on the first flop of a two-flop synchronizer (0.97 ns and 1.34 ns) and are
not timed against either clock.

## Key hashing flags for the whole-design run

In the whole top (`pnr-top-host.md`) the request FIFO write enable of port 1 (8.05 ns) and the
key hashing pop (7.78 ns) came close behind the hold queue. Both start in key_hash, where
`request_valid` was the 3-bit difference of the pending queue's pointers compared with zero, and
the pop and `stream_hold` were built on the same difference. Commit 4b9bb2d keeps a non-empty
flag and `stream_hold` in flops. Each is loaded from compares made in parallel with the pop, so
only a 2-to-1 choice follows the request FIFO's ready, and the outputs are cycle for cycle as
before. Counted in the synthesized port_rx netlist from flops, `request_valid` went from 3 LUT
levels to 1 and the pop from 4 to 3 (1 after `request_ready`), and `stream_hold` is now a flop.

| Run | rx_clk (MHz) | core_clk (MHz) |
|---|---|---|
| commit 40b252a, seed 1 | 200.96 | 168.24 |
| commit 4b9bb2d, seed 1 | 221.88 | 173.55 |
| commit 40b252a, seed 2 | 208.68 | 170.42 |
| commit 4b9bb2d, seed 2 | 194.33 | 172.62 |

Seed 1 was run with `make pnr-port-rx SEED=1`, and seed 2 with the same nextpnr command on the
same netlists. key_hash runs only on core_clk, so the rx_clk changes come from placement. The
worst core_clk path at commit 40b252a on seed 1 was the filter hash into the request register
(5.94 ns). With the change it is the frame FIFO's block RAM output into its fabric register:

```
Info:   clk-to-q  4.26  4.26 Source fifo.storage.0.0.DOB16
Info:      setup  0.00  5.76 Source fifo.rd_data_TRELLIS_FF_Q_34.M
Info: 4.26 ns logic, 1.50 ns routing
```

A first version that kept only the non-empty flag gave 160.05 MHz on seed 1 (the same block RAM
path with 1.99 ns of routing) and 151.77 MHz on seed 2, where the path ran from the pending
pointers through `stream_hold` and the framer's ready into the frame FIFO's read enable
(6.59 ns). Registering `stream_hold` as well removed that path. The figures show that the
frame FIFO's block RAM route alone can pull core_clk below 166 MHz on some placements.

The lint, synthesis, smoke and unit checks of port_rx pass with the change (17 unit tests
passed). The old and new key_hash were also run side by side in Icarus on 300,000 cycles of
random reports, ready and bypass with resets for each of three seeds, comparing every output in
every cycle, and no difference was seen. That bench is not in the repository. The two differ
only when more than seven requests are pushed without a pop, because the flag then no longer
matches the wrapped pointer difference. The queue has already overwritten requests by then, and
`stream_hold` stops the framer well before it (the bench saw at most 4 pending). A copy with the
hold compare off by one differed at once.

## Not covered

- The IDDRX1F input registers and the RGMII input timing, which depend on the pads and are
  budgeted in doc/timing_budget.rst.
- Placement with the rest of the design. The stream was placed alone on an empty device, so
  routes will be longer in the full build.
- The synthesis with `-D SYNTHESIS` (check synth-port-rx) does not elaborate at present, because
  the generate block label `cell` in rtl/io/ddr_in.sv is a reserved word for read_slang. With
  that label renamed in a scratch copy it gives 1,747 LUT4, 1,425 TRELLIS_FF, 208 CCU2C,
  2 DP16KD and 5 IDDRX1F.
