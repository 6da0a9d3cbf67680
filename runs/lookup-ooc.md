# Lookup side out of context

lookup_side (two bank schedulers, the lookup engine with its exact confirm, and the update
engine) was synthesized with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed N` (Yosys 0.69,
nextpnr-ecp5 0.11.1). lookup_clk runs at 90 MHz, and the target of 120 MHz keeps a third in hand
for the full device.

## At 396fda8

`make pnr-lookup SEED=N` on 396fda8, each seed in its own build folder (`BUILD=build/lkN`) and side
by side, with the lookup engine's flushed count registered before it is counted (decde34) and the
crossings of the top moved into lookup_crossings (6d131d1, outside lookup_side):

| Seed | d891503 | 396fda8 |
|---|---|---|
| 1 | 122.52 | 121.05 |
| 2 | 118.33 | 121.21 |
| 3 | 111.98 | 122.10 |
| 4 | 105.76 | **118.30** |

lookup_clk in MHz. The aim of 120 MHz is met on seeds 1, 2 and 3, and seed 4 misses it by 0.12 ns
on the update engine's step register, a path of 1.65 ns of logic and 6.80 ns of routing:

    setup  0.00  8.45 Source inner.updates.step_..._TRELLIS_FF_Q_1.CE
    1.65 ns logic, 6.80 ns routing

## Between port registers, commits 8fdd5c1 and d891503

From 8fdd5c1, `make pnr-lookup SEED=N` places lookup_side_ooc, which puts a register on every input
and output of lookup_side. nextpnr times no path that starts or ends at a port of an
out-of-context design, and in the top every port of lookup_side meets a register of a crossing
FIFO or a synchronizer, which since 0834c42 presents its flags and data from flip-flops. The
wrapper times the paths from the request, decision, command and return FIFOs that the bare runs
further down left out, so the two kinds of figure do not compare. The runs before were made with
the same wrapper around lookup_side at b321479.

| Seed | b321479, bare lookup_side | b321479 | 8fdd5c1 | d891503 |
|---|---|---|---|---|
| 1 | 112.78 | 107.38 | 113.53 | 122.52 |
| 2 | 105.23 | 103.83 | 113.80 | 118.33 |
| 3 | not run | 105.40 | 119.50 | 111.98 |
| 4 | not run | 98.41 | 123.64 | 105.76 |

lookup_clk in MHz. The aim of 120 MHz is met on 1 of 4 seeds at 8fdd5c1 and on 1 of 4 at
d891503, so `make pnr-lookup` still fails on most seeds. Every seed is well above the 90 MHz of the
clock. The spread between seeds, up to 17 MHz at one commit, is larger than most single changes
below, which were judged on the path each removed, not on the figure alone.

Before, the worst paths ran through logic 9 or 10 LUTs deep: the update sequencer from its slot
flags to its encoded state and on to the one-hot copy, and in the lookup engine from the request
valid through create and an 8-bit adder to the filter-wait flag. A count of the LUT levels in front
of every flip-flop of the synthesized netlist (runs/lut_depth.py) shows where the depth went:

| LUT levels in front of a flip-flop | b321479 | 8fdd5c1 |
|---|---|---|
| 10 | 49 flip-flops | none |
| 9 or more | 94 | none |
| 8 or more | 379 | 194 |

Resources on seed 1 (nextpnr): 10,830 TRELLIS_COMB, 6,203 TRELLIS_FF, 106 TRELLIS_RAMW and 3
DP16KD at d891503, against 10,576, 6,202, 106 and 3 at b321479. The wrapper adds about 1,600 of
the flip-flops.

### Changes and the runs that led to them

Runs r1 to r8 were made on the working tree on the way to 8fdd5c1, each with the change named on
top of the ones above it, and on seed 1 unless another seed is named.

| Run | Change | lookup_clk (MHz) | Worst path |
|---|---|---|---|
| b321479 | | 107.38 | update sequencer, slot flags to the sequencer's registers |
| r1 | FIFO flags from flops (0834c42), filter-wait and job-queue flags registered, returns taken from the return FIFO's output register | 111.37 | job_clear, through the scheduler's grant and job_taken, back to job_clear |
| r2 | job_clear worked out for the kept and the replaced head, selected by the grant | 109.58 | update sequencer, slot flags to the state |
| r3 | decision pick no longer fed back into the pending vector, phase ends found from the counts before they step, counter words tested a lane at a time, credit flags from the counts before they step | 98.15 | request valid, create with 2.47 and 2.38 ns routes, port choice |
| r4 | counters stepped by a late select, request memories written on room, port choice from room | 99.06, seed 3 95.83 | active and create_onehot, room, create, entry initialisation |
| r5 | room from the registered entry_free and window_full, entry initialisation from create_onehot | 114.00 | update sequencer |
| r6 | update sequencer one-hot, each branch chosen by one flop and the next state set per branch | 122.43, 117.38, 115.62, 122.43 on seeds 1 to 4 | seed 2 sequencer to the hash registers' enables, seed 3 grant to bucket start to the entries' counts |
| r7 | bucket reads started and skipped counted a cycle later, hash registers loaded in every cycle of their states | 121.62, seed 2 109.94 | seed 2 slot flags, access multiplexer, statistics output |
| r8 | update statistics pulses registered | 117.21, seed 2 117.40 | slot flags, issue_valid, sequencer |
| 8fdd5c1 | statistics and the REBUILD loss count from their own state's terms instead of issue_valid | see above | issue slot, issue_ready, sequencer |
| d891503 | request memories written on the entry_free flop | see above | issue slot, issue_ready, sequencer |

None of these changes adds a cycle to a lookup or an update operation: lookup-smoke and
update-smoke report the same cycle counts before and after them (runs/fifo-flags.md).

### What remains

On seeds 2 to 4 of d891503, and seed 1 of 8fdd5c1, the worst path is the update engine's issue
handshake. The issue slot and the two issuers sit beside the schedulers, the sequencer elsewhere,
and issue_ready crosses between them twice, with 1.8 ns of logic and 7.6 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source inner.updates.issue_bank_TRELLIS_FF_DI_Q...
    Info:    routing  2.11  2.50 Net inner.updates.issue_bank_TRELLIS_FF_DI_Q... (47,16) -> (15,21)
    Info:    routing  2.34  6.31 Net inner.updates.step_TRELLIS_FF_Q_CE_LUT4_... (15,21) -> (55,17)
    Info: 1.84 ns logic, 7.62 ns routing
    ERROR: Max frequency for clock 'lookup_clk': 105.76 MHz (FAIL at 120.00 MHz)

The next step would be a second entry in the issue slot, so that the sequencer steps on a
registered room flag, or a floorplan that keeps the update engine in one region. Before:

    Info: 2.47 ns logic, 7.69 ns routing
    ERROR: Max frequency for clock 'lookup_clk': 98.41 MHz (FAIL at 120.00 MHz)

on seed 4 of b321479, from the lookup engine's take_port through room, create (2.50 ns of
routing) and the 8-bit adder of created_next to the filter-wait flag.

## Bare lookup_side, before 8fdd5c1

Every figure in this section is from seed 1 only.

Two kinds of run were made. Runs a to g and k-alone place lookup_side with a stand-in for the
update engine that places nothing (the file rtl/lookup/update_engine_stub.sv of commit cd7bb4a, removed
by 5a99ccf once the update engine landed), so they time the schedulers and the lookup engine
alone. Runs i, j and k-full are `make pnr-lookup`, with the update engine as it stood in the
working tree at the time of each run, including changes to rtl/lookup/update_engine.sv that had
not been committed.

### Result

The schedulers and the lookup engine reach 122.59 MHz (k-alone). The whole of lookup_side reaches
96.67 MHz (k-full), and misses 120 MHz on a path inside the update engine, so `make pnr-lookup`
failed at fa54c24.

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

### Causes and fixes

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

The bare runs used seed 1 only, and left the paths from and to the ports untimed. None of these runs
places lookup_side with the rest of the design, where it shares the die and the routing with the
ports and the SRAM controllers. Hold time is not reported by nextpnr-ecp5 0.11.1.

## At 958eb62

`make pnr-lookup SEED=N BUILD=build/lkN` on 958eb62, whose bucket reads lock the scheduler for each
entry's pair instead of the whole bucket, side by side with the whole design's seeds:

| Seed | 396fda8 | 958eb62 |
|---|---|---|
| 1 | 121.05 | 123.08 |
| 2 | 121.21 | 130.48 |
| 3 | 122.10 | **116.58** |
| 4 | **118.30** | 124.58 |

Seed 3 misses 120 MHz by 2.9%. The whole design meets lookup_clk on all four seeds of the same
commit (runs/pnr-unlock-sequence.md).
