# ENFORCE_ON at the hand-over of a REBUILD or CLEAR

The interface says that ENFORCE_ON is ignored while a REBUILD or CLEAR is handed over and until it
completes (doc/interface.rst, Operations). The enable path that carries this rule runs from the host
port's one-cycle `enforce_enable` through the AND with `enforce_allowed` in shun_top into
fault_monitor, where it sets `enforcing` and so clears `bypass`. `enforce_allowed` comes from
lookup_control, which refuses the enable while the bridge holds a REBUILD or CLEAR.

`make check-enforce-window` runs tb/top/enforce_window_tb.sv in Icarus Verilog 13.0. The testbench
instantiates lookup_control, operation_bridge and fault_monitor and connects them as shun_top does
(the enable AND, `operation_opcode` from the bridge's `send_operation`, `clear_completed` from the
completion). Two pieces are modelled rather than instantiated. The host port is reduced to the
one-cycle `enforce_enable` and the operation offer, and it offers a REBUILD only while bypass reads
1, as its head judgement does. The lookup side is a stand-in with a fixed crossing delay of four
cycles each way. It refuses a REBUILD with BAD_OPCODE when its own `enforcing` flag is set at the
start, and it raises `rebuild_running` for 60 lookup cycles while a REBUILD or CLEAR runs.

Each case starts from bypass with the gate open. The operation is offered in cycle 0, and one
enable pulse is placed at an offset from -4 to 5. REBUILD and CLEAR are swept, and INSERT is swept
as well to show that the gate refuses nothing else. The bench watches bypass from six cycles before
the offer to 16 cycles after the completion.

## Which cycles are "handed over"

Offset 0 is the cycle in which the bridge takes the operation (`host_valid` and `host_ready`), and
`held` and STATUS.OPERATION_BUSY are first high in offset 1. The words "handed over" are taken to
cover offset 0. The host port judges a REBUILD by STATUS.BYPASS in that very cycle, so an enable
taken at the same edge would start a REBUILD that was judged in bypass with enforcement on. That is
the collision the rule is there to exclude. "Until it completes" then covers offset 1 up to the
completion. An enable at offset -1 lands before the hand-over and must be taken. Bypass then still
reads 1 in cycle 0, so a REBUILD is handed over and the lookup side's own check refuses it with
BAD_OPCODE, as the interface describes. At offsets -2 and earlier bypass already reads 0 in cycle
0 and the host port refuses the REBUILD at the head.

## RTL before the fix

At d89fccf (RTL of 7b53b3d), the target fails with exit status 2:

```
FAIL REBUILD offset 0: handed over, completed BAD_OPCODE (held low from cycle 11), enable taken, bypass 0 from cycle 2 to the end of the watch, lookup side saw enforcement at the start
FAIL REBUILD offset 1: handed over, completed BAD_OPCODE (held low from cycle 11), enable taken, bypass 0 from cycle 3 to the end of the watch, lookup side saw enforcement at the start
ok   REBUILD offset 2: handed over, completed REBUILT, enable ignored, bypass stayed 1
FAIL CLEAR offset 0: handed over, completed CLEARED (held low from cycle 95), enable taken, bypass 0 from cycle 2 to the end of the watch, lookup side saw enforcement at the start
FAIL CLEAR offset 1: handed over, completed CLEARED (held low from cycle 95), enable taken, bypass 0 from cycle 3 to the end of the watch, lookup side saw enforcement at the start
enforce-window: REBUILD offsets that fail: 0 1
enforce-window: CLEAR offsets that fail: 0 1
enforce-window: INSERT offsets that fail: none
4 errors
enforce-window: FAIL
```

Two cycles are open. `enforce_allowed` is registered from the previous cycle's `held`, and `held`
rises only at the end of the hand-over cycle, so the gate closes at offset 2. An enable that gets
through is never dropped again, because `enforce_allowed` only gates the enable and does not clear
`enforcing`. Bypass stays 0 through the whole CLEAR and after it. A REBUILD is refused by the
lookup side, so it completes with BAD_OPCODE and enforcement stays on. The README's known issue 12
says that the held REBUILD drops enforcement again after a cycle or two. This run shows that it
does not, and that CLEAR and the hand-over cycle itself are affected as well.

## Fix tried on copies

The fix was applied to copies of the two files under build/enforce_window/patched and never to
rtl/. lookup_control gates the enable with the held REBUILD or CLEAR in the same cycle instead of
one cycle later, and the bridge shows the operation in `held` and `send_operation` from the
hand-over cycle on:

```
 lookup_control.sv
   always_ff @(posedge core_clk or posedge core_rst) begin
     if (core_rst)
-      enforce_allowed <= 1'b0;
+      tables_ready <= 1'b0;
     else
-      enforce_allowed <= cleared_core && !rebuild_running_core && second_valid_core && !fault_present
-                         && !stale && !table_operation_held;
+      tables_ready <= cleared_core && !rebuild_running_core && second_valid_core && !fault_present
+                      && !stale;
   end
+
+  assign enforce_allowed = tables_ready && !table_operation_held;

 operation_bridge.sv
-        send_operation <= host_operation;
+        operation <= host_operation;
 ...
   assign host_ready = !busy;
-  assign held = busy;
+  assign held = busy || host_valid;
+  assign send_operation = busy ? operation : host_operation;
```

`send_operation` is written into the operation FIFO only while `send_valid` is high, which needs
`busy`, so the FIFO still takes the stored operation. The opcode must be the offered one in the
hand-over cycle, because the stored register still holds the previous operation then.

| Operation | Offsets at which the enable must be ignored | Present RTL fails at | Patched copies fail at |
|---|---|---|---|
| REBUILD | 0 to 5 | 0, 1 | none |
| CLEAR | 0 to 5 | 0, 1 | none |
| INSERT | none | none | none |

With the copies all 31 checks pass and the log ends in `enforce-window: PASS`. The existing
tb/top/lookup_control_tb.sv also passes against the copies, all 19 checks, and its planted bridge
fault (the resend kept after the completion) applied to the patched bridge still fails it. Verilator
5.046 `--lint-only -Wall` of the whole shun_top with the copies is clean once the path in the
PROCASSINIT waiver of rtl/top/shun_top.vlt is widened to match the copy, and Icarus elaborates the
top with them.

## Fix applied

The fix above went into rtl/ unchanged at 80aa98c, and check-enforce-window joined CI. On that
commit the target passes at every offset (31 checks, `enforce-window: PASS`), check-lookup-control
passes and still fails with its planted bridge fault, and `make test` passed all 46 checks in 12 min
5 s at 14 jobs. The new path from the host port's offer through the bridge and lookup_control into
fault_monitor's `enforcing` flop is timed in core_clk by the release run of 80aa98c
(runs/release-1.0.md).

## The target's own failures

Besides the violations above, the target was seen to fail in three other ways. A `vvp` that exits
at once, placed first on PATH, and one that prints the first two lines and stops both end in
`enforce-window: no PASS verdict in the log` and exit status 2. A missing bench file stops at
iverilog with exit status 2.

## Not checked

- The host port was not instantiated. The CONTROL write, the REBUILD_NEEDED gate on the enable
  and the local completion of a refused REBUILD are modelled or left out.
- The lookup side's own judgement of a REBUILD at S_DISPATCH in update_engine was not run. The
  stand-in's crossing delay of four cycles each way is assumed, not taken from lookup_crossings.
- No top-level test makes this collision. The sweep covers one hand-over timing per offset, one
  clock phase relation and no reset or fault during the window.
- An enable in the cycle of the completion or just after it was not swept.
