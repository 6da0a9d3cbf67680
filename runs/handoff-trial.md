# Hand-off trial: the bitstream of 958eb62 from a fresh clone

The hand-off documents were tried as a new user would use them. The branch was cloned at b59536b,
whose RTL, constraints, flow and make files are those of 958eb62, into a new folder with a plain
empty `build` folder, and only the README and the documents were followed. `make bit SEED=1` ran
with Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and Icarus Verilog 13.0 installed, on two
cores of a machine shared with other runs.

## Bitstream

The rebuild took 1,351 s of wall time (22 min 31 s) and exited with status 0: synthesis 283 s,
place and route of seed 1 in 1,054 s, packing 5 s. Every stage stamp, the hash of a stage's
command and inputs, equals the one recorded for 958eb62 (synthesis 163e923bedae, seed 1
2aa5a006fd0b, bitstream 571cc95a4c97), and every figure equals the recorded one:

```
  lookup_clk                  98.50      90.00  PASS
  osc_clk                    135.65     125.00  PASS
  rgmii_rxc[3]               161.58     125.00  PASS
  sram_clk                   172.35     150.01  PASS
  violations: 0 (nextpnr prints a hold count only when it is above zero)
  clocks.sram_clock_gate: ... enable route 0.81 ns, 1.20 ns in all, bound 2.43 ns
check-sram-io: every SRAM pin and bound as the budget requires
bit-s1: done in 5 s, stamp 571cc95a4c97
```

| Figure, seed 1 | runs/pnr-unlock-sequence.md | This clone |
|---|---|---|
| core_clk, lookup_clk, sram_clk (MHz) | 135.65, 98.50, 172.35 | 135.65, 98.50, 172.35 |
| worst rx_clk, worse forward_clk (MHz) | 161.58, 557.41 | 161.58, 557.41 |
| DQ routes, bank A and bank B (ns) | 1.00 to 1.75, 1.19 to 2.22 | 1.00 to 1.75, 1.19 to 2.22 |
| sram_clk gate enable (ns) | 1.20 | 1.20 |

The bitstream (934,751 bytes, SHA-256 beginning b73448d211c9fc65) is written to
`build/flow/pnr-s1/shun_top.bit` and is not committed.

## Crossings on the routed design

flow/report.py printed the worst path of each clock pair, all under its bound:

```
  lookup_clk             osc_clk                     2.76      8.00
  lookup_clk             sram_clk                    3.48      6.67
  osc_clk                lookup_clk                  1.69      8.00
  osc_clk                rgmii_rxc[3]                1.98      8.00
  sram_clk               lookup_clk                  1.84      6.67
  sram_clk               osc_clk                     2.74      6.67
  <async>                osc_clk                     3.66       pin
  osc_clk                <async>                     5.81       pin
```

The flow bounds the route of port_hold[p] to its lookup_clk synchronizer at 8 ns only, where the
reset sequence needs under 5 ns (doc/pins_and_clocks.rst, Resets). The detailed net timings of
report.json give 0.85 to 1.12 ns for the four routes on this seed. The worst core_clk path into
lookup_clk is bypass into the enforcing synchronizer, 1.70 ns.

The QSPI output budget assumes 6.0 ns from the output register to the pad, fabric route included.
On this seed the data routes from the host port's output registers to the pad cells take 2.84 to
3.10 ns and the output enable routes, after one LUT, 2.75 to 3.20 ns. The worst path from any
core_clk register to any output pin is 5.80 ns, into phy_reset_n[3]. No tool bounds these, so the
figures hold for this seed only.

## Placement

The floorplan table of doc/pins_and_clocks.rst now comes from this run. Cells are counted by the
prefix of their names in routed.json, with the median and the 10 to 90 % range of their tiles:

| Unit | Cells | X median (10 to 90 %) | Y median (10 to 90 %) |
|---|---|---|---|
| port[0..3].receive, without the hashing | 1,860 to 1,892 | 23, 46, 33, 40 | 65, 65, 41, 25 |
| port[0..3].transmit | 1,882 to 1,889 | 50, 27, 40, 24 | 73, 72, 19, 27 |
| port[0..3].receive.hash | 1,625 to 1,655 | 61, 70, 51, 69 | 48, 56, 35, 25 |
| crossings.crossing[0..3].request_fifo | 658 to 679 | 68, 72, 67, 70 | 43, 47, 39, 38 |
| lookup.engine | 4,086 | 100 (72 to 116) | 50 (28 to 61) |
| lookup.update | 10,023 | 107 (94 to 120) | 24 (9 to 44) |
| bank[0].controller, return FIFO | 547, 348 | 122, 122 | 44, 39 |
| bank[1].controller, return FIFO | 557, 377 | 75, 81 | 6, 9 |
| host | 6,591 | 81 (11 to 94) | 55 (43 to 69) |

Against be6509f (runs/pnr-floorplan-ab.md) the lookup engine sits 15 columns further right and 12
rows lower, and the host port stays about 40 rows above its QSPI pins at Y95.

## What the documents did not say

| Step | Gap | Fix |
|---|---|---|
| find the bitstream | the README gave no path for it | README, Hand-off |
| time a rebuild | no wall time was given for `make bit` | README, Hand-off |
| run one CI check or one top-level test | `make check-NAME` was named nowhere in the README, `make top-test-NAME` only in tb/top/README.rst | README, Hand-off |
| route the whole design alone | the README says `make pnr SEED=n` routes the whole design, but other make files add the out-of-context runs of five units to `pnr` (pnr-host, pnr-lookup, pnr-port-tx, pnr-sram, pnr-update), so it runs them all | README, Hand-off names `make pnr-top`; the target table above it is unchanged |
| the out-of-context runs, `make unit-lookup-full` and the SRAM controller corners | named only in make files and run records | README, Hand-off points to the make files |
| `make release` | does not exist at b59536b | listed in the Hand-off section as the release command, to be checked once it lands |

## Stale references

A script (kept out of the repository) extracted every repository path, `make` target, make
variable and command-line flag from README.md, doc/*.rst, runs/*.md and tb/top/README.rst and
checked each against the tree, `make -pn` and the sources, with the options that the installed
tools print for their help. On b59536b it checked 1,887 references, and 51 did not resolve. 22 were
words of prose that follow the word make, 7 the label check-sram-io that flow/check_sram_io.py
prints, one a Verilator `-G` option and one a yosys-smtbmc option given by hand. The other 20 named
files, a variable and an option removed since their records were written (flow/capture_regions.py
by 80c3ca6, flow/floorplan.py and FLOW_FLOORPLAN by 06b5dc9, the placeholders by 5b0b822 and
5bab49e, rtl/lookup/update_engine_stub.sv by 5a99ccf, rtl/host/lookup_counters.sv by 10801a7) and
`make check-top-tb`, which never existed (the smoke test was check-top-smoke). Each record now names
the commit that removed its file at the first mention, and runs/floorplan.md is closed. Given a copy
of a record with a made-up make target, check target, path, flag and variable, the script named all
five and exited with status 1.

## Not checked

The trial did not run `make test`, the named top-level tests or the long runs, and seeds 2 to 4 were
not routed again. The clone was taken from a local branch, so network access was not tried.
