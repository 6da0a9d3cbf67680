# Domain resets and fail-open

The reset controller now runs every reset that the core domain requests as hold, wait and reset, takes
the decision timeout, stopped clocks and a stopped rx_clk as reset causes, and the QSPI slave arms only
on CS# high read from the pin. RTL at commits 12bcd56 (QSPI) and 40e434b (reset controller, fault
monitor and top-level wiring), testbench at a25f0b6. The top-level tests were built with Verilator 5.046
from the RTL of 40e434b and run with seed 1.

## Before and after

| Run | Before (b321479) | After (40e434b, a25f0b6) |
|---|---|---|
| top-test-domain_reset_each | FAIL, 1 error: SCRATCH a5a50001 after a write clocked across the core reset | PASS |
| top-test-decision_timeout | FAIL, 113 errors: no bypass within 80 us, no lookup reset, frames lost and cut | FAIL, 116 errors: bypass 32,677 ns after the hold, lookup reset seen, 112 frames late, 4 not out at the end |
| top-test-reset_between_bank_writes | PASS | FAIL, 1 error, a checker artifact (below) |
| check-top-smoke | PASS | PASS, worst latency 889 ns |
| 16 other top-level tests | PASS | PASS (every test of make top-tests but power_up_clear, which was not run) |
| check-top-units | PASS | PASS in Icarus and Verilator |
| check-unit-top-resets | did not exist | 94 passed, 0 failed, about 3 s, and the planted fault is caught |

check-unit-host, check-host-tb, check-lint-host, check-lint-top and check-top-xcheck also pass at
40e434b, and so does check-synth (236 s, 30,604 LUT4 in total, 16,487 TRELLIS_FF, 49 DP16KD). They
were not run on b321479 for this record.

Lines from domain_reset_each after the change:

```
[127470 ns] domain_reset_each: lookup reset: bypass 0 ns after the reset
[154077 ns] domain_reset_each: one-cycle LOCK drop: bypass 23 ns after the reset
[173628 ns] domain_reset_each: SRAM reset: bypass 0 ns after the reset
[180253 ns] domain_reset_each: SRAM reset: the held operation was taken 1121 ns after the reset ended
PASS domain_reset_each
```

Lines from check-unit-top-resets:

```
ok   a stopped rx_clk[3] resets port 3 after 71 core cycles, 64 to 74
ok   the pulse lasts 36 core cycles, at least 32
ok   a stopped lookup_clk asserts lookup_rst after 501 core cycles
ok   both resets end 18 core cycles after the clock returns
ok   request[0]: 1066 writes, 990 reads, 0 taken while the reader was in reset, 0 lost, 0 out of order
ok   decision[3]: 9 resets ended, the first word after them taken within 0 writer cycles
note 12 words were taken in the first cycles after a LOCK drop, before the FIFO saw the reset
ok   read round trip: 200 returns, 0 of them placed before a lookup reset that they followed
94 passed, 0 failed
```

## Choices made on the way

The first build pulsed the lookup reset for 4 core cycles. A lookup reset alone leaves the SRAM
controllers running, so its minimum length was raised to 32 core cycles (256 ns) from the arithmetic
of doc/pins_and_clocks.rst, against the 100 ns within which a controller returns its last read. No
run failed on the shorter pulse. A second build reset the writers of each crossing a core cycle
before its readers. It failed reset_between_bank_writes in the same way as the committed one, and
both sides of a crossing are now reset at the same edge, which keeps the controller simpler.

## Checks that the testbench catches

Each variant replaced one line of the committed RTL or testbench and was run once in Icarus.

| Variant | Result |
|---|---|
| request_hold not raised for a lookup-side reset (planted in every run of the check) | fails: request[0], request[1], request[3] and the operation FIFO take words at 6,628 ns with their reader in reset |
| port wait of 1 or 2 core cycles instead of 4 | fails: decision[3] takes a word with port 3's stream in reset, and the hold leads by 1 or 2 cycles |
| port_hold not raised for a port reset | fails: decision[2] and decision[3] take words with their port in reset (6 failures) |
| return FIFO write side without the lookup reset | fails: return takes words with the lookup side in reset |
| QSPI synchronizer of b321479, reset to CS# high | fails: the write clocked with CS# low across the core reset is taken |
| lookup reset minimum of 4 core cycles | fails only on the length check. The stand-in controller returns its reads inside the FIFO's own reset, so the stale-return check does not catch it |

## Still failing or unchecked

decision_timeout fails because of what the test expects after bypass. The traffic runs at line rate,
so the 32.8 us stall queues 32.8 us of frames, and after bypass they drain only through the gap that
the transmitter shortens from 12 to 8 bytes. Every frame that arrives after bypass waits about 32 us,
and the test's latency window ends at bypass. The test also enables enforcement 18 us after bypass
with the REBUILD skipped by deposit, and a queued frame whose lookup the reset had discarded then
times out once more, at 83.8 us. With the REBUILD that a lookup-side reset requires, enforcement
cannot resume before every such frame has left.

reset_between_bank_writes fails at the insert offset of 780 ns. The SRAM reset now lands a core cycle
later, and the controller issues the word 1 and word 0 writes of an entry back to back in the two
sram_clk cycles that its stop takes, with sram_rst already high. The pair is intact at the pins, but
the word-pair check forgets every command issued before the last cycle with a reset asserted, so it
reports the word 0 write as made valid without its word 1.

Not checked: the routed delay of port_hold to its lookup_clk synchronizer (under 5 ns by
doc/pins_and_clocks.rst), the gate of sram_clk while the PLL is unlocked (not built), the netlist
smoke test, place and route, and top-test-power_up_clear.

## PLL unlock through the reset sequence

At 49dd277 a PLL unlock no longer asserts the lookup and SRAM resets at the moment LOCK falls. A flop
that LOCK sets asynchronously catches the drop in core_clk, and the lost lock then raises request_hold
and runs the lookup and SRAM sequences like any other cause. The tests were rewritten from the
specification (Sequence of a reset) in 50b8b23, 1ac3490 and 2409a6f. check-top-units and
check-unit-top-resets now require request_hold to rise 2 core cycles before lookup_rst and sram_rst,
both resets to rise together at most 5 core cycles (40 ns) after LOCK falls, bypass within 3 core
cycles, PLL_UNLOCK and DOMAIN_RESET, and a 2 ns drop to hold both resets for their 32-cycle minimum.
The 3-cycle bypass bound follows from the path of PLL_UNLOCK, which is the catch flop, the fault
monitor's two-flop synchronizer and its bypass register. The crossing checks of check-unit-top-resets
no longer excuse words taken in the first core cycles after a LOCK drop. The top-level LOCK drop tests
check the same order and the 40 ns limit, and hold both resets from 40 ns after the drop until LOCK
returns.

The old behaviour was put back in a scratch copy only, with the reset controller of 4791900 (the
`|| !pll_lock` terms on both reset synchronizers and a plain synchronizer on LOCK) and the testbench
of 2409a6f. Every run used RTL 49dd277 otherwise, Icarus 13.0, Verilator 5.046 and seed 1.

| Run | Reset controller of 4791900 | RTL of 49dd277 |
|---|---|---|
| check-top-units | FAIL in Icarus, 3 errors: on the long drop the resets rise with LOCK and request_hold 20 ns later, the 2 ns drop raises no hold at all, and after it lookup_rst lasts 44.6 ns and sram_rst 21.7 ns | PASS in Icarus and Verilator |
| check-unit-top-resets | FAIL, 94 passed, 8 failed: 13 words taken with the lookup side in reset, the hold after the resets on the long drop and none on the 2 ns drop, and resets of 2 and 5 core cycles after the 2 ns drop | PASS, 102 passed, 0 failed, about 4 s, and the planted fault is caught |
| top-test-fail_open_pll_long | FAIL, 1 error: request_hold did not rise before the resets | PASS, bypass_ns=29 |
| top-test-fail_open_pll_short | FAIL, 1 error, as above | PASS, bypass_ns=29 |
| top-test-domain_reset_each | FAIL, 1 error, as above on the one-cycle drop | PASS, bypass 29 ns after the drop |
| top-test-reset_smoke | PASS | PASS, bypass 31 ns after the lookup reset |
| check-top-smoke | PASS | PASS, worst latency 1,011 ns |

The 13 words were taken by request[0] (4), request[1] (4), request[2] (2), request[3] (2) and the
operation FIFO (1), 8 of them after the long unlock and 5 after the 2 ns drop. With the fault
monitor of 4791900 as well, the 2 ns drop also leaves PLL_UNLOCK clear, and the two checks fail 4
and 9 times. Before the tests were rewritten, 49dd277 failed the checks that asked for the resets at
once (1 error in check-top-units, 2 in check-unit-top-resets), and fail_open_pll_long and
fail_open_pll_short failed on lookup_rst and sram_rst low in 5 and 1 core cycles after the drop.
With `+plant=reset_released`, fail_open_pll_long still fails on 3 core cycles of lookup_rst low.

Lines from check-unit-top-resets at 2409a6f:

```
ok   lock low: request_hold rises 19.0 ns and lookup_rst 35.0 ns after LOCK fell, 2 core cycles apart
ok   lock low: bypass rises 19.0 ns after LOCK fell, at most 3 core cycles
ok   a 2 ns LOCK drop: lookup_rst and sram_rst rise together, 34.7 and 34.7 ns after LOCK fell
ok   sram_rst lasts 33 core cycles and lookup_rst 37, each at least 32
ok   request[0]: 1082 writes, 1012 reads, 0 taken while the reader was in reset, 0 lost, 0 out of order
ok   operation: 470 writes, 458 reads, 0 taken while the reader was in reset, 0 lost, 0 out of order
102 passed, 0 failed
```

The same check with the reset controller of 4791900:

```
FAIL at 25004.0 ns: operation took word 352 while its reader was in reset
FAIL at 25028.0 ns: lock low: request_hold rises 19.0 ns and lookup_rst 0.0 ns after LOCK fell, 2 core cycles apart
FAIL at 26374.0 ns: sram_rst lasts 2 core cycles and lookup_rst 5, each at least 32
FAIL at 31052.0 ns: request[0]: 1081 writes, 1010 reads, 4 taken while the reader was in reset, 4 lost, 0 out of order
94 passed, 8 failed
```

From fail_open_pll_long at 2409a6f:

```
[40909 ns] fail_open_pll_long: pll_long: request_hold rose 21 ns after the drop, lookup_rst and sram_rst together 37 ns after it
[47868 ns] fail_open_pll_long: fail_open cause=pll_long bypass_ns=29 first_frame_ns port0=685 port1=5365 port2=925 port3=2565
[70868 ns] fail_open_pll_long: pll_long: lookup_rst and sram_rst asserted at every core edge from 40 ns after the drop until LOCK returned
PASS fail_open_pll_long
```

Not run or not checked: the other tests of make top-tests, the netlist smoke test, and other seeds.
No top-level test places its LOCK drop against a request, so the top-level checker of transfers
into a domain in reset saw none of the old controller's words, and only check-unit-top-resets shows
them. The PLL model keeps its outputs steady for 60 ns after a drop, so the lookup side is not
simulated on a drifting clock in the cycles before its reset.
