# Floorplan of shun_top

`flow/floorplan.py` ran in `make pnr` after the capture-region step and confined six groups of
cells to boxes, until 06b5dc9 removed it (see Closed, at the end). This record gives the placement
the boxes were derived from, the trials behind each box, and what was left unconstrained. Every run used nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554,
speed grade 8, with the options of `make pnr-top`, on the netlist of c50ccb2 (stamp bac50bde1583)
unless a row says otherwise. Tile X runs from 0 at the left edge to 126 at the right, and Y from 0
at the top to 95 at the bottom.

## Where the placer put each unit

From the routed design of seed 1 of runs/pnr-full-committed.md. Each figure is the median and the
10 to 90 % range of the unit's flip-flops and RAM cells whose names Yosys takes from their own
register (cells named after a net that they only feed are left out).

| Unit, all ports together | Pins | Median X, Y | X range | Y range | Finding |
|---|---|---|---|---|---|
| port receive streams | RGMII receive, X0, Y38 to Y53 | 36, 54 | 21 to 55 | 24 to 78 | beside their pins |
| key hashing | | 59, 50 | 41 to 78 | 35 to 65 | pulled toward the lookup engine |
| request FIFO pointers | | 41, 50 | 37 to 46 | 36 to 55 | beside the key hashing |
| request FIFO LUT RAM | | 66, 50 | 52 to 76 | 41 to 54 | 20 to 30 columns from its own pointers |
| decision FIFOs | | 37, 49 | 29 to 44 | 29 to 76 | beside the ports, 35 to 70 columns from the lookup engine |
| port transmit streams | RGMII transmit, X0, Y14 to Y77 | 27, 54 | 11 to 42 | 19 to 84 | beside their pins |
| SRAM controller A | right edge, X126 | 122, 44 | 117 to 124 | 36 to 53 | beside its pins |
| SRAM controller B | top edge, Y0, X6 to X119 | 78, 5 | 47 to 90 | 2 to 11 | beside its pins |
| host port | bottom edge, X107 to X116 | 73, 24 | 64 to 93 | 19 to 31 | 65 rows above its pins, beside the update engine |
| lookup engine | | 86, 47 | 78 to 106 | 36 to 53 | between the ports and bank A |
| update engine | | 104, 21 | 88 to 120 | 9 to 33 | beside bank B and the PLL |

The failing paths point at two of these findings. Every committed seed had its worst core_clk path
run from a request FIFO's write-side flag to the FIFO's write enable beside its LUT RAM and back to
the key hashing (seed 1: 1.47 ns and then 1.94 ns of routing between X35 and X65). The host port's
command FIFO held 29 of the 78 core_clk endpoints over 8 ns on seed 1 (`runs/endpoints.py`).

## Trials

Seeds 1 and 2 of each arrangement, against the committed runs on the same netlist. The endpoint
counts are those over the clock period as `runs/endpoints.py` prints them (arrival without setup).
The request boxes of these trials were X40 to X60.

| Arrangement | Placer | core_clk (MHz) | core_clk endpoints over 8 ns | lookup_clk (MHz) | sram_clk (MHz) |
|---|---|---|---|---|---|
| none (runs/pnr-full-committed.md) | static | 100.79, 99.38 | 78, 68 | 85.72, 82.43 | 121.80, 120.74 |
| none | HeAP | 96.83, 100.13 | 204, 144 | 78.35, 81.92 | 117.58, 108.07 |
| port pairs, X2 to X62 | static | 102.55, 101.09 | 28, 55 | 83.10, 88.14 | 115.01, 125.28 |
| port pairs, X2 to X62 | HeAP, seed 1 | 97.89 | 95 | 89.02 | 114.36 |
| port pairs, X2 to X44 | static | 94.76, 103.31 | 251, 90 | 81.27, 89.54 | 112.78, 118.57 |
| port pairs and request boxes | static | 110.79, 107.46 | 19, 17 | 87.80, 84.88 | 122.31, 115.21 |

The port pairs alone kept every port inside its box, but the request FIFOs' LUT RAM then lined up
along the top edge of each box, the side nearest the lookup engine, still 15 to 30 columns from the
key hashing. Narrower pair boxes made seed 1 worse. Boxing each port's key hashing together with
the request FIFO it writes, on the side of the port area nearest the lookup engine, took core_clk up
by 8 to 10 MHz on both seeds and left 17 to 19 endpoints over 8 ns instead of 68 to 78. The worst
core_clk path is still a request FIFO's write-side flag, decoded in the cycle it is used, but its
routing fell to 6.36 and 6.64 ns. sram_clk, which no box touches, moved by 6 MHz either way, which
is the spread between seeds. The HeAP placer was worse than the static placer with and without the
boxes, so the flow keeps `--placer static`.

## Groups that must share a box

On the netlist of 2d0c877 the same boxes kept the static placer in strict legalisation on all four
seeds, for 14 minutes until the runs were stopped, where the same netlist without boxes leaves it
within a second. Widening the request boxes from 87 % to 52 % of their LUT sites did not help, and
the port pairs alone hung as well. The static legaliser places one cell at a time and never moves
a placed cell to make room for a partner, so a cell that must share a slice or a cluster with a
cell outside its box can wait without end. Three kinds of partner exist on the ECP5: the cells of a
carry chain, those of a LUT RAM, and a flip-flop fed at DI with the LUT that feeds it. Yosys names
each cell after a net, so partners can carry different unit names, and nextpnr's own carry feed
cells (`$nextpnr_CCU2C_358` on a chain of the host port's status FIFO) carry none.

`flow/floorplan.py` now joins such partners into groups. A group takes the innermost box of its
named members, and a group whose members name boxes that do not nest is left unconstrained (3
cells on this netlist). With that, the boxes of 2d0c877 leave strict legalisation at once. The
script also stops when a box needs more than 60 % of any type of site inside it, and the request
boxes are now X28 to X62, at 52 % of their LUT sites. With the old X40 to X60 request boxes it
stops with `region request_0 needs 1599 TRELLIS_COMB sites of 1848`.

The whole-design run with these boxes is runs/pnr-full-floorplan.md. Against the same netlist
without them, core_clk rose by 3.1 MHz and lookup_clk by 3.7 MHz on the mean of four seeds, and the
endpoints over the period fell on every seed.

## The host port

A box for the host port beside its QSPI pins (X78 to X124, Y62 to Y93) is what first showed the
partner problem: HeAP stopped with `Unable to find legal placement for cell
'$nextpnr_CCU2C_358$CCU2_COMB0'`, and the static placer never left strict legalisation. With the
groups joined it places (141 cells are left unconstrained, because they pair host cells with port
cells). One seed was run on the netlist of 2d0c877 with the committed boxes and the host box:

| Seed 1 | core_clk (MHz) | lookup_clk (MHz) | sram_clk (MHz) |
|---|---|---|---|
| committed boxes | 104.68 | 82.07 | 114.29 |
| committed boxes and the host box | 101.56 | 88.49 | 120.73 |

One seed does not decide it, and no report shows the host port's distance from its pins on a
failing path, so the host box is not in the flow. With the committed boxes the placer moves the
host port by itself to X62 to X87, Y47 to Y69 on seed 1 (median Y51, against Y24 without boxes). The QSPI
port samples its pins through three-flop synchronizers, so that distance adds only to the assumed
output delay of the QSPI budget in doc/timing_budget.rst, which no tool checks.

## Left as placed

The SRAM controllers already sit beside their pins, and their worst paths are inside the return
FIFOs (runs/pnr-cost.md). The lookup engine and update engine were not boxed, because their worst
paths are the crossing FIFO flags decoded in the cycle they are used, which a box cannot shorten.

## Closed: the boxes removed by 06b5dc9

Commit 06b5dc9 removed `flow/floorplan.py`, its `--pre-place` step and the `FLOW_FLOORPLAN`
variable of mk/flow.mk. Nothing replaced them. The flow now fixes only the pins and the cells that
the LPF names (the PLL at EHXPLL_UR), and every SRAM register sits in its pin's I/O cell, which
flow/check_sram_io.py checks after routing. The placer finds the arrangement of the table above by
itself (doc/pins_and_clocks.rst, Floorplan).

The boxes were drawn for one cause. Their gain came from shortening the route from a request
FIFO's write-side flag, decoded from its synchronized gray pointer in the cycle of use, to the key
hashing that used it. Commit 0834c42 then presented every flag of the crossing FIFO from a
flip-flop (runs/fifo-flags.md), and the cause went away. At be6509f the boxes no longer gained, and
they had a cost:

| be6509f, seeds 1 to 4 (runs/pnr-floorplan-ab.md) | Seeds meeting every clock | core_clk (MHz) | lookup_clk (MHz) |
|---|---|---|---|
| with the boxes | 1 (seed 2) | 121.33 to 130.12 | 88.16 to 93.54 |
| without the boxes | 2 (seeds 1 and 3) | 120.48 to 129.05 | 83.89 to 104.69 |

Twice the boxes kept nextpnr's strict legaliser searching for over 30 minutes
(runs/pnr-hold-queue.md). One of those netlists, 6540fa6, left legalisation at once and met every
clock on seed 1 without them. The failing paths that remained were mended in RTL instead: the lookup
engine's flushed count (decde34), the host port's command register (77a9f67) and the reset
controller's registered causes (9755e61, 7710b2c), as runs/pnr-closure.md records. With no region at
all, 958eb62 meets every clock on seeds 1 to 4 with no hold violation (runs/pnr-unlock-sequence.md).

The placement table and the trials above describe the netlists of c50ccb2 and 2d0c877 only. The
host box and the partner groups were never run on a later netlist, and no run since 06b5dc9 has
tried a box.
