# ENFORCE_ON at the hand-over, top level

doc/interface.rst (Operations) says that ENFORCE_ON is ignored while a REBUILD or CLEAR is handed
over and until it completes. runs/enforce-window.md checked this on a unit bench of lookup_control,
operation_bridge and fault_monitor, and 80aa98c fixed the two cycles that were open. The top-level
test enforce_window_top makes the same collision through shun_top and its pins. The enable is a real
CONTROL write through the QSPI pins, held before its last SCLK edge and released in a chosen core
cycle. The REBUILD or CLEAR waits at the head of the command FIFO with `host.can_issue` forced low,
and the force is released so that the hand-over lands at the wanted offset from the enable. The test
reads both edges back. tb/top/README.rst (ENFORCE_ON at the hand-over) describes the test, its
forced and written nets and the shortened sweeps.

All runs used Verilator 5.046, seed 1 unless given, and the testbench of 28539f5, which 265bdbc
leaves unchanged. The testbench was built with two jobs.

## Runs

| Run | RTL | Result | Simulated | Wall |
|---|---|---|---|---|
| `make check-top-enforce-window` | 58044ea (the fix of 80aa98c) | pass, 22 of 22 cases | 368 us | 32 s, after an 8 min build |
| `make top-test-enforce_window_top` with the old copies | 58044ea with lookup_control.sv and operation_bridge.sv of 7b53b3d | fail, 6 errors, offsets 0 and 1 of both operations | 368 us | 30 s, after a 12 min build at one job |
| `Vtop_tb +test=enforce_window_top` with `+seed=2`, `3` and `4` | 58044ea | pass each | 368 us | 25 to 33 s |
| the same with `+osc_ppb=0`, `30000` and `-90000` | 58044ea | pass each | 368 us | 24 to 32 s |

The write latency, from the core edge after the released SCLK edge to the edge that samples the
CONTROL pulse, was 9 core cycles in every run. Every placed offset was met.

## Results by offset

The offset is the core edge that samples `enforce_enable` less the edge of the hand-over
(`host_operation_valid` and `host_operation_ready`), or of the host port's refusal at the head.

| Offset | REBUILD, fixed | REBUILD, 7b53b3d copies | CLEAR, fixed | CLEAR, 7b53b3d copies |
|---|---|---|---|---|
| -3 | ok: refused by the host port, BAD_OPCODE, enforcing | ok, the same | ok: CLEARED, enforcing | ok, the same |
| -2 | ok: refused by the host port, BAD_OPCODE, enforcing | ok, the same | ok: CLEARED, enforcing | ok, the same |
| -1 | ok: handed over, BAD_OPCODE from the lookup side, enforcing | ok, the same | ok: CLEARED, enforcing | ok, the same |
| 0 | ok: gate closed, REBUILT, bypass held at 1 | FAIL: gate open, BAD_OPCODE, bypass fell | ok: gate closed, CLEARED, bypass held at 1 | FAIL: gate open, CLEARED, bypass fell |
| 1 | ok: gate closed, REBUILT, bypass held at 1 | FAIL: gate open, BAD_OPCODE, bypass fell | ok: gate closed, CLEARED, bypass held at 1 | FAIL: gate open, CLEARED, bypass fell |
| 2, 3, 5, 8, 20, 100 | ok: gate closed, REBUILT, bypass held at 1 | ok, the same | ok: gate closed, CLEARED, bypass held at 1 | ok, the same |

In every case both banks equalled the model's image after the completion. A REBUILD completed
720 to 722 core cycles after its hand-over and a CLEAR 409 or 410, so the enable at offset 100 still
landed while the operation was held. Lines from the fixed run:

```
result REBUILD offset -1: write latency 9, enable at edge 6584 (gate open), handed over at edge 6585, completed BAD_OPCODE at edge 6597, lookup side saw enforcement 2 lookup cycles before the operation arrived, bypass fell, STATUS.BYPASS 0: ok
result REBUILD offset 0: write latency 9, enable at edge 8088 (gate closed), handed over at edge 8088, completed REBUILT at edge 8808, bypass held at 1, STATUS.BYPASS 1: ok
result CLEAR offset 1: write latency 9, enable at edge 33590 (gate closed), handed over at edge 33589, completed CLEARED at edge 33999, bypass held at 1, STATUS.BYPASS 1: ok
REBUILD offsets that fail: none
CLEAR offsets that fail: none
PASS enforce_window_top
```

and from the run with the copies of 7b53b3d:

```
[68680 ns] ERROR REBUILD offset 0: completed BAD_OPCODE, expected REBUILT
[68680 ns] ERROR REBUILD offset 0: the enable was taken (bypass fell, STATUS.BYPASS 0 after the completion)
[263432 ns] ERROR CLEAR offset 1: the enable was taken (bypass fell, STATUS.BYPASS 0 after the completion)
REBUILD offsets that fail: 0 1
CLEAR offsets that fail: 0 1
FAIL enforce_window_top: 6 errors
```

This agrees with the unit bench. On the old RTL the enable at offsets 0 and 1 is taken and never
dropped, a REBUILD is then refused by the lookup side and a CLEAR runs with enforcement on.

## Building against the old RTL

The two files were copied out of git into the build folder, never into rtl/, and the testbench was
built into a folder of its own with the file list changed on the make command line:

```
mkdir -p build/rtl_7b53b3d/rtl/top
git show 7b53b3d:rtl/top/lookup_control.sv > build/rtl_7b53b3d/rtl/top/lookup_control.sv
git show 7b53b3d:rtl/top/operation_bridge.sv > build/rtl_7b53b3d/rtl/top/operation_bridge.sv
OLD="$(sed 's|rtl/top/lookup_control.sv|build/rtl_7b53b3d/rtl/top/lookup_control.sv|; s|rtl/top/operation_bridge.sv|build/rtl_7b53b3d/rtl/top/operation_bridge.sv|' flow/files.f | tr '\n' ' ')"
make top-test-enforce_window_top TOP_TB_BUILD=build/top_tb_7b53b3d TOP_TB_DESIGN="$OLD"
```

The Verilator command in build/top_tb_7b53b3d/build.log names both copies. Only these two files
differ between 7b53b3d and 80aa98c in rtl/.

## Failures on the way

The first version of the test failed with `+seed=3`. One preloaded key held a count in filter word
0x1FFFFC of bank B, which the shortened REBUILD clears and does not count again, so every REBUILD
case from offset 0 failed its table check on that word (`bank B address 1ffffc holds filter word
804020100, the model has 804000300`). Since 28539f5 the test deletes such keys from the model and
loads both banks again, and the run with seed 3 deleted one key and passed. A test that cannot free
the words still fails.

## Margin at offset -1

At offset -1 the interface allows the enable, so a REBUILD handed over in the next cycle must be
refused by the lookup side. That refusal depends on the enforcing flag crossing into lookup_clk
(lookup_control's two-flop synchronizer) before the operation crosses the operation FIFO and the
update engine judges it in S_DISPATCH, one lookup cycle after it arrives. In the seven runs on the
fixed RTL the flag arrived 1 or 2 lookup cycles before the REBUILD did, and with the old RTL at
offset 1, two core cycles later, it arrived in the same lookup cycle and the REBUILD was still
refused. This is a race between two crossings with a margin of about one lookup cycle, observed at
a few clock phases and not proved.

## Not checked

- The hand-over is timed by a force on the host port's `can_issue`, not by an OP_COMMAND write
  alone, so the latency from a command write to its hand-over and the host port's `offered` path
  are not exercised here.
- REBUILD and CLEAR are shortened by writing their sweep addresses and the REBUILD's first bucket.
  No case runs a whole sweep or recounts a key, and the REBUILD's recount and parity replacement
  are not checked by this test. rebuild_full and power_up_clear run the whole operations.
- No traffic runs, so frames are not checked against the enforcement state in the window, and no
  reset or fault falls in the window.
- An enable in the cycle of the completion or just after it is not placed.
- The margin at offset -1 above was seen at seven combinations of seed and oscillator offset only.
- The coverage build, the netlist and the release run were not run with the new test, and `make
  test` was not run as a whole. The test is part of the coverage list through TOP_TB_TESTS.
