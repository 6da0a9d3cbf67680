# Full-size REBUILD at the top level

`make top-rebuild-full` runs the test rebuild_full: the power-up clear and a REBUILD over both 4M-word
banks, with nothing deposited into the update engine's cleared flag or the host port's REBUILD_NEEDED.
Once the power-up clear has completed, the entries of 2,000 keys are written into the bucket area by
backdoor and every filter counter is left at 0, so only the REBUILD can make those keys drop. LOCK is
then dropped for 20 us during an insert, and the host follows the bring-up of doc/interface.rst:
FAULT_CLEAR, REBUILD, ENFORCE_ON.

## Pass at 49dd277

`make top-rebuild-full` ran on the RTL and testbench of 49dd277, whose PLL unlock runs the hold
sequence, side by side with other long runs. It passed in 218 min of wall time for 241.6 ms of
simulated time (18.5 us a second), with nothing deposited into the cleared flag or REBUILD_NEEDED.

| Step | Simulated time | Result |
|---|---|---|
| power-up, FAULT | 13 us | 0x0000_0111 |
| power-up clear, seen as the completion of a DELETE queued behind it | 46,600 us | completed |
| entries of 2,000 keys written into the bucket area by backdoor, every filter counter 0 | 46,617 us | |
| LOCK low for 20 us during an insert | 46,634 us | FAULT 0x0000_0100 after FAULT_CLEAR |
| REBUILD, from the lookup side taking it to its completion | 193,436 us | completed |
| ENFORCE_ON with no deposit | 240,156 us | enforcing |
| both banks against the model | 241,552 us | equal |
| traffic over the whole run | | 4,874 frames in, 2,670 forwarded, 2,204 dropped, none lost or cut; worst 928 ns |

```
[46701094 ns] rebuild_full: REBUILD taken by the lookup side
[240149244 ns] rebuild_full: REBUILD completed after 193436 us of simulated time
[240155756 ns] rebuild_full: enforcing after the REBUILD, with no deposit
[241552000 ns] rebuild_full: tables after the REBUILD: both banks equal the model's image
PASS rebuild_full
```

The testbench of 49dd277 differs from that of 958eb62 in the checks of the top-level LOCK drop
tests and in latency_worst, neither of which rebuild_full uses. The RTL of 958eb62 differs in the
bucket read lock of rtl/lookup/update_issue.sv, which acts only when a lookup competes for a
scheduler, so not during the REBUILD, which runs in bypass.

## Pass in release 1.0 at 80aa98c

The release run of 80aa98c (runs/release-1.0.md) ran the test on a fresh clone and passed in 229.6 min
of wall time for 242.4 ms of simulated time, with the same lines and frame counts as at 958eb62: the
REBUILD took 193,035 us, both banks equalled the model's image, and 9,150 frames came in (4,974
forwarded, 4,176 dropped, none lost or cut, worst 920 ns).

## Pass at 958eb62

The same target ran on 958eb62, started 86 min later, and passed in 209 min of wall time for
242.4 ms of simulated time. The REBUILD took 193,035 us from the lookup side taking it, both banks
equalled the model's image afterwards, and 9,150 frames came in over the run (4,974 forwarded,
4,176 dropped, none lost or cut, worst 920 ns).

```
[46701094 ns] rebuild_full: REBUILD taken by the lookup side
[239739239 ns] rebuild_full: REBUILD completed after 193035 us of simulated time
[239745750 ns] rebuild_full: enforcing after the REBUILD, with no deposit
[242385000 ns] rebuild_full: tables after the REBUILD: both banks equal the model's image
PASS rebuild_full
```

## Earlier runs

The run used the testbench of commit 5622312 on the RTL of b321479, under Verilator 5.046 with seed 1,
on a shared machine. It took 11,681 s (3 h 15 min) of wall time for 236 ms of simulated time, 20.3 us
a second.

| Step | Simulated time | Result |
|---|---|---|
| power-up, FAULT | 13 us | 0x0000_0111 |
| power-up clear, seen as the completion of a DELETE queued behind it | 46,600 us | every bucket word empty afterwards |
| ENFORCE_ON after the clear | | ignored, REBUILD_NEEDED still set |
| LOCK low for 20 us during an insert | 46,634 us | insert completed once, FAULT 0x0000_0100 after FAULT_CLEAR |
| ENFORCE_ON before the REBUILD, and while it ran | | ignored, STATUS.OPERATION_BUSY 1 |
| REBUILD, from the bridge taking it to its completion | 187,130 us | REBUILT, FAULT 0x0000_0000 |
| ENFORCE_ON with no deposit | | bypass ended |
| traffic after the REBUILD | 2.3 ms | keys in the table dropped on every port, no frame lost, worst latency 893 ns (8,160 frames in the whole run) |
| both banks against the model | | equal, filter counters included |

```
[46701086 ns] rebuild_full: REBUILD taken by the lookup side
[233839232 ns] rebuild_full: REBUILD completed after 187130 us of simulated time
[233845744 ns] rebuild_full: enforcing after the REBUILD, with no deposit
[236191000 ns] rebuild_full: tables after the REBUILD: both banks equal the model's image
FAIL rebuild_full: 31368 errors
```

The test fails, on the runt check alone. sram_clk is not gated on LOCK (review row F8), so the uneven
pulses that the PLL model puts out once a drop has lasted 60 ns reach sram_clk and both SRAM clock
pins, and every one of them is counted. Every other check of the run passed. It will pass only when
the clock plan gates sram_clk.

The REBUILD took 187 ms with 2,001 entries and no lookups. The specification estimates about 0.45 s
at 1.5 million keys and the unit run of the lookup side measured 17,322,124 lookup cycles (192 ms)
with lookups competing (runs/unit-lookup.md).

An earlier run at d5b60ff, whose PLL model kept its outputs locked in phase, was stopped after 100
minutes, before its result, to free a core. Its output was lost. The run used seed 1 only, one fault
(LOCK) and 2,000 keys, and REBUILD's replacement of entries with bad parity was not exercised.

The run was not repeated on the merged design of 64572f4 and later, which gates sram_clk on the lock
(check-sram-clock-gate, runs/sram-io.md), so review row R5 stays open until it passes there.
