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

## Open points

The margin above 166 MHz rests on the routing from the DP16KD outputs to the capture register.
Yosys does not infer the DP16KD output register. Using it would take the 4.26 ns block RAM
clock-to-out off this path, but it needs a DP16KD instantiated with REGMODE=OUTREG in a wrapper
where vendor cells are allowed.
nextpnr reported no hold analysis in these runs, so hold is unchecked here.
