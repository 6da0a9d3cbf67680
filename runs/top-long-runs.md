# Long top-level runs at be6509f

The long runs of the release were made on be6509f, the first tree with the registered hold queue,
with the top-level testbench of that commit built by Verilator 5 and seed 1, side by side on a
shared machine. Later commits change the RTL (runs/pnr-closure.md, runs/pnr-integrated.md), so
these runs speak for be6509f only; runs/top-tests-integrated.md has the named tests at 396fda8.

| Run | Result | Simulated | Wall | Figures |
|---|---|---|---|---|
| power_up_clear | pass | 93.2 ms | 3 h 2 min (8.7 us/s) | the real power-up clear over both banks filled with random words, then CLEAR; both banks hold the empty image; a frame forwarded on every port, worst 817 ns |
| aging_stale | pass | 80.4 ms | 2 h 35 min (8.8 us/s) | ENFORCE_ON takes effect at 4,194,303 s without a complete aging pass and is ignored at 4,194,304 s and after a device reset; CLEAR over both banks (about 47 ms); enforcement starts again after it, and both banks equal the model's image |
| domain_reset_each | pass | 420 us | 37 s | |
| top-xcheck (Icarus, four-state) | pass | 18.5 us | | 41 control outputs known for 10 us after the resets release |
| top-coverage | 93.8% | | | 3,025 of 3,224 RTL lines over the named tests but the three long ones and the locked-phase runs |
| rebuild_full | not finished | | over 4 h 44 min | |

Line coverage per file is at least 85% except rtl/lookup/update_issue.sv (42 of 61 lines, 68.9%),
rtl/top/lookup_control.sv (19 of 24, 79.2%), rtl/lookup/update_engine.sv (614 of 738, 83.2%) and
rtl/port/mac_tx.sv of be6509f (145 of 173, 83.8%).

## Testbench changes on the way

- The coverage target now runs each test with the plusargs and time limit of its top-test target
  and fails when a test does (d267cd4). Before, entry_bit_flips and runt_flood timed out at 3 ms
  under coverage and the target still passed.
- A deposit of the second counter now excuses only the jump to its own value, and
  domain_reset_each runs at second 5,000,000 (1e93a7b). Before, the flag stayed set after the first
  deposit and excused every later jump, and the test ran at second 0, where a cleared counter reads
  the same as a kept one. domain_reset_each passes that way on the design of 396fda8.
- The test processes, the register checks, the frame queues and the operation in flight wait on
  events instead of expressions (10a9aba). Verilator evaluated 1,289 trigger expressions of such
  waits in every scheduler pass, and with 542 left the smoke test runs at 13.7 us/s against 6.9 us/s
  side by side. In the registers test two deposits then landed on a core_clk edge and were
  overwritten, and they are now made between edges (d86b8ab).

## Not finished

rebuild_full on be6509f had run for over 4 h 44 min without a verdict when this was written, and a
second run with the faster testbench had run for over an hour. The netlist smoke test
(`make top-netlist-smoke`) was being built. Rows R5 and the rebuild part of the other rebuild rows
stay open on them.
