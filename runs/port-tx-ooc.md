# port_tx out of context

port_tx (hold queue, transmit MAC and RGMII pads of one port) was placed and routed alone on the
LFE5U-85F, CABGA554, speed grade 8, with a 125 MHz constraint on core_clk. The target is about a
third above that, 166 MHz, so that the block keeps its margin once it shares the die. You repeat
the run with:

    make pnr-port-tx SEED=<n>

The target synthesizes port_tx with Yosys 0.69 (read_slang, synth_ecp5 -nowidelut) and runs
nextpnr-ecp5 0.11.1 with `--out-of-context --freq 125`. It fails when the reported frequency is
below 166 MHz. ddr_out is synthesized from its flop model in this run because an ODDRX1F cannot
be packed without its pad, so the report names the clock after rgmii_txc, which that model drives
from core_clk.

## Result

At commit 268a4ba every seed tried meets 166 MHz.

| Seed | Max frequency (MHz) | Critical path |
|---|---|---|
| 1 | 175.96 | MAC state to the enable of a statistics counter |
| 2 | 171.79 | prefetch pointer to the enable of a statistics counter |
| 3 | 175.59 | frame memory DOB to capture register |
| 4 | 171.35 | frame memory DOB to capture register |

Resources on seed 1 (nextpnr): 1,461 TRELLIS_COMB, 924 TRELLIS_FF, 41 TRELLIS_RAMW and
9 DP16KD. The synthesis check with the ODDRX1F cells (`make check-synth-port-tx`) reports 676
LUT4, 213 CCU2C, 914 TRELLIS_FF, 41 TRELLIS_DPR16X4, 9 DP16KD and 6 ODDRX1F.

The block RAM path on seeds 3 and 4 is the floor for this structure:

    clk-to-q  4.26  4.26 Source queue.memory.0.3.DOB8
    setup     0.00  5.70 Source queue.capture_TRELLIS_FF_Q_1.M

## How it got there

The first run reached 95 MHz. Its critical path ran from the scoreboard block RAM output, which
has no output register and a 4.26 ns clock-to-out, through the release decision into the frame
counter. Each later run removed the worst path found in the one before.

| Change | Seed 1 (MHz) |
|---|---|
| First version | 95.06 |
| Scoreboard read registered before the release decision | 111.93 |
| Scoreboard write port registered | 118.71 |
| MAC: control decoded on entry, staging word before the shifter | 129.38 |
| Occupancy kept as a counter, ready compared against constants | 122.03 |
| Decision distance registered against the next newest sequence number | 128.85 |
| First-word flag, reads counted into occupancy a cycle late | 139.33 |
| Read pointer stepped from a precomputed value | 133.71 |
| Release condition written directly, counter stepped by cases | 150.74 |
| `no_rw_check` on both memories (drops collision muxes after DOB) | 163.96 |
| Block RAM enable taken from the stall alone | 141.26 |
| Block RAM enabled only into an empty stage | 156.94 |
| MAC word end, frame end and length limit looked up a slot ahead | 164.18 |
| Capture register with no enable after the block RAM | 161.47 |
| Decision window compare registered | 170.04 |
| Timeout counted only on a valid scoreboard read (functional fix) | 169.58 |

Seeds 1 to 4 gave 169.58, 170.27, 167.64 and 169.52 MHz at that point (commit 96bcfc4).

Some steps lost frequency on seed 1 while removing their path, because placement moved the
block RAMs and their loads apart. The enable taken from the stall alone was replaced in the
next step.

Before the window compare was registered, seeds 2 to 4 gave 161.63, 162.87 and 171.12 MHz. With
it, seeds 1 to 8 gave 170.04, 172.53, 171.17, 158.28, 171.79, 165.73, 168.18 and 169.64 MHz,
each limited by the block RAM output routing. The constraint does not change this: placing at
`--freq 166` gave the same four figures on seeds 1 to 4.

The design was then brought in line with the specification and its unit testbench: drops read
through at a word per cycle, a released frame starting within six cycles, the 2 KB gap watermark,
the 4,096-cycle timeout, and local decisions in consecutive cycles. That added a prefetch FIFO, a
direct release on the head frame's own decision and a local decision queue, and each addition
first put its own path on top. The unit testbench allows six cycles from release to the first
preamble byte. Run with a budget of four it failed at five cycles, and run with a budget of five
it passed both before and after the head match was registered, so the worst release takes five
cycles.

| Change | Seeds 1 to 4 (MHz) |
|---|---|
| Specification alignment (prefetch FIFO, direct release, local queue) | 153.96, 151.19, 157.88, 156.79 |
| Decision distance computed from its own register, checked at two cycles | 168.44, 167.59, not run, not run |
| Decision used by a direct release retired in the same cycle | 131.18, 141.32, 133.33, 140.69 |
| The same, retired a cycle later | 167.22, 164.50, 157.43, 169.09 |
| Head match registered | 175.96, 171.79, 175.59, 171.35 |

The third row fixed decisions counted late after a direct release, and its timing was repaired
in the fourth.

## Release decision for the whole-design run

In the whole top (`pnr-top-host.md`) the hold queue's release decision set core_clk on both
seeds, 8.32 ns on seed 1 with 6.13 ns of it routing. Out of context it never shows as the worst
path, so the change below is measured in LUT levels of the synthesized port_tx netlist, counted
from flops and block RAM outputs to the `release_frame` net (a carry cell counts as a level).
At commit 40b252a the decision took 6 levels. It went through the 10-bit compare of frames ready
against heads passed, the 2-bit state compare, and bypass, pending and used flags that were
combined again on every use.

Commit aecaedd keeps these in flops, each loaded from the values that the other registers take at
the same edge, so the outputs are cycle for cycle as before:

- `head_ready`, from a counter of frames ready less heads passed (it goes below zero for a cycle
  or two when a head is dropped before it is ready) and two compares made in parallel with the
  release, so that only a 2-to-1 choice follows `release_frame`
- `waiting` beside the state register, for state WAIT
- `bypassed`, the OR of the bypass input and the head frame's bypass flag
- `remote_live`, a pending lookup decision with bypass applied

The local term also leaves out `local_pending`, which is always set while `local_counted` is.
The decision now takes 4 levels. No cycle of latency was added.

| Run, seed 1 | Max frequency (MHz) | Critical path | Levels to `release_frame` |
|---|---|---|---|
| 40b252a | 175.96 | MAC state to the enable of a statistics counter (5.68 ns) | 6 |
| aecaedd | 172.65 | frame memory DOB to capture register (5.79 ns) | 4 |

Both were run with `make pnr-port-tx SEED=1`. With the change, seed 2 gave 170.94 MHz (171.79 MHz at commit 268a4ba).
The worst path after the change is the block RAM floor described above:

    clk-to-q  4.26  4.26 Source queue.memory.0.4.DOB3
    setup     0.00  5.79 Source queue.capture_TRELLIS_FF_Q_22.M

The lint, synthesis, smoke and unit checks of port_tx pass with the change (19 unit tests
passed). The old and new hold queue were also run side by side in Icarus on 300,000 cycles of
random frames, decisions, local passes, bypass, epoch steps and resets for each of four seeds,
with every output and statistics counter compared in every cycle, and no difference was seen.
That bench is not in the repository. A copy that left malformed frames out of the head count
differed from the old one after about 19,000 cycles, so the bench does reach the new counter.

The whole top has not been placed with this change, so its effect on the 8.32 ns path is not
known yet. The counters behind `release_frame` (outstanding frames, the ready counter, state,
the used flags and the statistics counters) still follow it.

## Take and counters from flops

In the whole design at 76a1f12 the release path of a hold queue still set core_clk on seeds 1 and
3, eight LUTs from the prefetch pointers through `take` to a 72-bit enable or a counter enable
(runs/pnr-hold-queue.md). Commits 6540fa6 to c4ac589 move every decision of that path onto flops.
The word that the release logic works on stays in an 8-entry LUT RAM stage and only its index
steps. The stage occupancy, the credit, a readable flag, the next word's flags and sequence number
and what each state may take are registered, so that `take` is the output handshake over flops.
The ready gap, the outstanding count and the statistics follow a release a cycle late. The design
and its checks are described in runs/pnr-hold-queue.md.

`make pnr-port-tx` failed at 76a1f12 before placing: ddr_out's plain model now drives its pad
from both clock edges, and synthesis stopped on a flop that cannot be legalized. The target now
builds ddr_out from fabric flops (FABRIC_DDR) and runs each seed in its own folder, so that seeds
run side by side (commit 1bcb45f). The baseline below was run with that target on the hold queue
of 76a1f12.

| Seed | 76a1f12 (MHz) | 6540fa6 (MHz) | c4ac589 (MHz) | Critical path at c4ac589 |
|---|---|---|---|---|
| 1 | 169.52 | 169.52 | 174.19 | frame memory DOB to capture register, 1.48 ns of routing |
| 2 | 173.91 | 169.35 | 174.16 | the same, 1.48 ns |
| 3 | 175.53 | 175.35 | 175.35 | the same, 1.44 ns |

Every run, before and after, ends on the block RAM floor, so out of context the change does not
show, and no seed reaches the aim of about 185 MHz. The floor moves with the placement of the
capture register, 1.35 to 1.64 ns of routing from the DP16KD over all the runs made. c4ac589 adds
keep attributes to the release terms, and 9d1c624 before it changes only simulation code. On seed
1 at c4ac589 nextpnr places 1,523 TRELLIS_COMB, 921 TRELLIS_FF and 44 TRELLIS_RAMW (1,506, 950
and 41 at 76a1f12), and `make check-synth-port-tx` reports 705 LUT4, 223 CCU2C, 911 TRELLIS_FF,
44 TRELLIS_DPR16X4 and 9 DP16KD (681, 229, 940, 41 and 9).

### Trial with the block RAM output register

The floor would go with the DP16KD's output register, which the speed grade 8 cell timing that
nextpnr uses puts at about 0.7 ns from clock to data instead of 4.26 ns. For a trial that is not in
the repository, the frame memory of 6540fa6 (which differs from c4ac589 only in the keep
attributes) was written as eight DP16KD of 2,048 x 9 with REGMODE_B = OUTREG, its read enable on CEB
and OCEB tied high. The output register takes the place of the capture register, so no cycle is
added. The trial declared DP16KD in its own source file, and its netlist was not simulated.

| Seed | port_tx (MHz) | Critical path | hold_queue alone (MHz) | Critical path |
|---|---|---|---|---|
| 1 | 183.49 | outstanding count, its adder and a compare | 183.62 | the same |
| 2 | 176.03 | MAC byte count into `read_ptr` | 193.46 | the same as seed 1 |
| 3 | 172.41 | the same as seed 1 | 181.32 | outstanding count into `in_rdy` |

With the register the hold queue alone reaches 181 to 193 MHz. Its worst path then starts at the
registered release, which the outstanding count adds back through an adder before the decision
window compares and `in_rdy` use it. port_tx is held by that path on seeds 1 and 3 and by the
transmit MAC on seed 2. Earlier trials of the same kind on working versions of this change ended
on transmit MAC paths at 174.09 to 190.44 MHz.

## Open points

The aim of about 185 MHz is not met on any seed: every seed ends on the 4.26 ns clock-to-out of
the frame memory. The output register needs a DP16KD written by hand, which in turn needs a
DP16KD declaration among the cells that the flow's synthesis reads (flow/ecp5_cells.sv) and an
output register in the DP16KD stand-in of the netlist testbench (tb/top/ecp5_standin.sv, which
models the registers as off). Neither file belongs to this unit. Beyond that, the outstanding
count and the transmit MAC's byte count come next, at 172 to 184 MHz in the trial. The runs of
this change report no hold violation through flow/report.py. The earlier runs of this record had
no hold analysis, so hold is unchecked for them.
