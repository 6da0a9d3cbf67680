# What the committed flow lost against the trial

The committed flow (runs/pnr-full-committed.md, netlist of c50ccb2) came out 12 to 25 MHz below the
earlier trial (runs/pnr-full-lookup.md, netlist of fa54c24) on core_clk and sram_clk. The two runs
differ in two ways: the pre-placement step and the netlist. This record separates them. Every run
below used nextpnr-ecp5 0.11.1 with the options of `make pnr-top` (`--placer static --threads 1
--detailed-timing-report`, the capture-region step as `--pre-place`) on the LFE5U-85F, CABGA554,
speed grade 8. The netlists of the pairs were synthesized by `flow/synth.ys` from exports of c50ccb2
with the one change named, in the build folder, and none of them is in the repository.

## The pre-placement step is not the cause

The trial ran the capture-region script of fa54c24 and then a second script, outside the
repository, that pinned each capture flip-flop to the free site nearest its pin. Commit c50ccb2 put
the same search into `flow/capture_regions.py` (removed by 80c3ca6). Both walk the cells in the same order and print
`72 capture flip-flops pinned, at most 2 tiles from their pins`.

Run A took the trial's netlist (stamp 7867388130df) through the pre-placement step of c50ccb2 on
seed 2. It is bit for bit the trial's seed 2: the same three checksums (0x12b553d3, 0xd43a64a5,
0xe56d1c4d) and the same figures, core_clk 117.84, lookup_clk 87.74 and sram_clk 142.19 MHz. The
loss therefore comes from the netlist.

## The netlist

Between fa54c24 and c50ccb2 the RTL changed in five places: the return FIFOs went from 16 to 32
entries (af8ff42), the hold queue and key hashing keep more flags in flops (aecaedd, 4b9bb2d), the
host port loads an empty issue register in every cycle, and filter counters are selected by case.
Synthesis went from 21,339 to 21,530 LUT4 and from 870 to 892 LUT RAMs, with the same 16,358
flip-flops. Two pairs were run on the netlist of c50ccb2.

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (MHz) | | | | |
| fa54c24, the trial | 112.76 | 117.84 | 110.16 | 103.30 |
| c50ccb2, committed | 100.79 | 99.38 | 102.63 | 106.12 |
| c50ccb2, 16-entry return FIFOs (run B) | 102.92 | 103.53 | | |
| run B, key hashing of 4b9bb2d^ (run C) | 115.01 | 99.14 | | |
| sram_clk (MHz) | | | | |
| fa54c24, the trial | 138.97 | 142.19 | 146.69 | 132.45 |
| c50ccb2, committed | 121.80 | 120.74 | 119.15 | 126.57 |
| c50ccb2, 16-entry return FIFOs (run B) | 144.70 | 161.42 | | |
| run B, key hashing of 4b9bb2d^ (run C) | 147.73 | 137.25 | | |
| lookup_clk (MHz) | | | | |
| fa54c24, the trial | 82.87 | 87.74 | 79.80 | 83.74 |
| c50ccb2, committed | 85.72 | 82.43 | 84.81 | 80.67 |
| c50ccb2, 16-entry return FIFOs (run B) | 88.68 | 83.93 | | |
| run B, key hashing of 4b9bb2d^ (run C) | 82.18 | 82.66 | | |

**sram_clk: the 32-entry return FIFOs.** With the return FIFOs back at 16 entries, sram_clk returns
to the trial's range on both seeds (144.70 and 161.42 MHz, against 121.80 and 120.74 at the same
seeds). The worst sram_clk path of every committed seed is the return FIFO's write-side level
compare into its LUT RAM write enable. It carries 2.93 to 2.96 ns of logic against 2.39 ns in the
trial and in runs B and C: the 5-bit gray decode takes one LUT more than the 4-bit one, and a
further LUT after `wr_fire` picks which half of the 32-entry LUT RAM is written. Its routing went
from between 4.43 and 5.16 ns in the trial to between 4.94 and 5.46 ns, because the storage doubled.

```
committed, seed 2   Info: 2.93 ns logic, 5.35 ns routing   (sram_clk 120.74 MHz)
run B, seed 2       Info: 2.39 ns logic, 3.81 ns routing   (sram_clk 161.42 MHz)
```

The 32 entries match the schedulers' 32 read credits, so the depth stays. A write-side flag taken
from a flip-flop, which `rtl/common/async_fifo.sv` is getting, removes the decode and the compare
from this path and with them the cost of the depth.

**core_clk: routing, and two LUTs of 4b9bb2d.** The worst core_clk path of every committed seed and
of runs B and C is the same: a request FIFO's write-side level compare, its `wr_fire` beside the
LUT RAM, and back to the key hashing of the port, with 6.2 to 7.6 ns of routing out of 8.5 to 10
ns. Commit 4b9bb2d put two more LUTs behind the pop there, into the non-empty and hold flops (2.66
to 2.70 ns of logic against 2.30 to 2.48 ns without it). That is about 0.3 ns, or 3 to 4 MHz at
this frequency. The seed moves the same path by more: run C gives 115.01 and 99.14 MHz on one
netlist. The 12 MHz between the best seeds of the two records is mostly that spread, and the
registered write-side flag of the request FIFO, with the FIFO kept beside the key hashing, is what
takes this path away.

**lookup_clk** lost nothing: the trial's four seeds span 79.80 to 87.74 MHz and the committed ones
80.67 to 85.72 MHz, and runs B and C fall in the same range.

## Not run

Seeds 3 and 4 of runs A, B and C, and the hold queue (aecaedd), host port and counter-select
changes each on their own. None of them is on a worst path of the committed runs.
