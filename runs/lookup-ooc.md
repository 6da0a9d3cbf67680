# Lookup side out of context

lookup_side (two bank schedulers, the lookup engine with its exact confirm, and the update
engine) was synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1`. lookup_clk
runs at 90 MHz, and the target of 120 MHz keeps a third in hand for the full device. Every figure
below is from seed 1 only.

Two kinds of run were made. Runs a to g and k-alone place lookup_side with a stand-in for the
update engine that places nothing (the file rtl/lookup/update_engine_stub.sv of commit cd7bb4a, kept
out of the tree after the update engine landed), so they time the schedulers and the lookup engine
alone. Runs i, j and k-full are `make pnr-lookup`, with the update engine as it stood in the
working tree at the time of each run, including changes to rtl/lookup/update_engine.sv that had
not been committed.

## Result

The schedulers and the lookup engine reach 122.59 MHz (k-alone). The whole of lookup_side reaches
96.67 MHz (k-full), and misses 120 MHz on a path inside the update engine, so `make pnr-lookup`
fails at present.

| Run | Commit | Change | lookup_clk |
|---|---|---|---|
| a | cd7bb4a | first version, stand-in | 86.28 MHz |
| b | 01b5089 | decision pick by carry-chain one-hot | 92.09 MHz |
| c | cfcfd30 | pick registered before the table read | 92.05 MHz |
| d | e111f36 | one-hot job and result vectors, two-level priority tree | 103.18 MHz |
| e | 8669852 | decision state as vectors, pick from registers only | 99.82 MHz |
| f | c8f6926 | one-hot room and oldest pointers with fill counts | 112.15 MHz |
| g | 62464f6 | oldest job in registers, registered credit flags, statistics events registered | 118.44 MHz |
| k-alone | fa54c24 | registered filter-wait and job-clear flags, port chosen a cycle ahead | 122.59 MHz |
| i | c3dcdbb | whole lookup_side | 91.69 MHz |
| j | e5d7ce2 | whole lookup_side | 103.65 MHz |
| k-full | fa54c24 | whole lookup_side | 96.67 MHz |

Resources of k-alone and k-full, from the nextpnr log:

| Cell | k-alone | k-full |
|---|---|---|
| TRELLIS_COMB | 3,245 | 10,605 |
| TRELLIS_FF | 1,018 | 4,605 |
| TRELLIS_RAMW | 89 | 106 |
| DP16KD | 0 | 3 |

## Causes and fixes

The first version missed by far on the pick of the next decision. A priority loop over the 16
table entries was synthesized as a ripple of 16 stages, and it sat between the port output
registers and the table. Registering the pick, a two-level priority tree, and the rule that a new
decision is picked only while none is staged took it off the critical path (runs b to e). The
decision is now offered to its port's FIFO straight from the staged register, and its entry counts
as decided once the FIFO takes it or discards it.

The test for room to take a request subtracted the oldest undecided number from the number of
lookups taken and read the next entry's busy bit through a 16-way mux, ahead of the fan-out of
`create` to every table register and memory. One-hot pointers and fill counts made it three gates
deep (run f). The same change moved the oldest undecided pointer onto a one-hot read of the
decided bits.

The request of each bank passed through the bucket job queue's memory, the flush bits of the
oldest job, a compare of the filter pointer with the number of lookups taken, and a 32-bit
statistics carry chain on acceptance. The oldest job now waits in registers ahead of the queue,
the credit flags in the schedulers and the two request conditions of the engine are registered
from their next values, and each statistics counter adds a registered event (runs g and
k-alone). With the whole lookup_side, the path from the lookup request through the scheduler into
the update engine's acceptance logic was the worst (run i, 91.69 MHz), and went away with the
registered request conditions. The wide request mux in front of the table then led (run j,
103.65 MHz), and the port to serve is now chosen a cycle ahead.

The critical path of k-alone runs from the scheduler's registered return through the counter
select memory and the lane mux to the filter result register:

    Info: Max frequency for clock 'lookup_clk': 122.59 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source engine.bank[1].tag_memory.0.4_RAD_TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 6.32 ns routing

The critical path of k-full is inside the update engine, from `updates.issue_bank` to
`updates.issue_kind`, with routes of up to 2.32 ns:

    ERROR: Max frequency for clock 'lookup_clk': 96.67 MHz (FAIL at 120.00 MHz)
    Info: 2.19 ns logic, 8.15 ns routing

## Not checked

Only seed 1 was run. In these runs the command FIFO's ready is a port of lookup_side, so the
scheduler paths that start at the FIFO's level compare in the top are not timed here. The whole
lookup_side was not run again after the update engine's own timing work, and it does not meet
120 MHz.
