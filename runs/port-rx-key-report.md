# Key report of port_rx in its benches

Since a9a4e76, port_rx reports every frame that has a key on keyed_valid and keyed_seq. The
report is a one-cycle pulse two core cycles after the bus word that ends the key, and it carries
the frame's sequence number (doc/specification.rst, Hold queue and transmitter). None of the three
port_rx benches connected the two outputs. lint-unit stopped at its first line with `Instance has
missing pin: 'keyed_valid'`. check-port-rx-smoke, which is in CI, did not build, because its
wildcard connection found no signal for the new port:

```
tb/port_rx_smoke/port_rx_smoke_tb.sv:37: error: Wildcard named port connection (.*) did not
find a matching identifier for port 19 (keyed_valid).
```

check-unit-port-rx still passed 17 of 17 with the outputs floating, because nothing read them.

## Checks added

The unit bench (tb/unit/port_rx) and the smoke bench (tb/port_rx_smoke) now follow each frame's
bytes on the push bus. They find the word in which the source field ends (frame byte 29, 33 or 37
after zero, one or two tags), by the parser rules in doc/specification.rst (Parser and key). Each
bench then expects the following:

| Rule | Failure message |
|---|---|
| a report at the second edge after the word that ends the key | `no key report for ... two cycles after the word that ends its key` |
| the report carries that frame's sequence number | `key report for seq A, expected seq B` |
| no report at any other edge, so none for a keyless frame and none twice | `key report for ... with no key ended two cycles before` |
| no report at an edge where a sequence header is on the bus | `key report ... beside the sequence header` |
| no report in reset | `key reports in reset` (unit), `key report in reset` (smoke) |
| the key seen on the bus agrees with the key the frame was built with | `carries a key on the bus ...` |

The last row ties the bus-derived expectation to the frame generator. In the unit bench it covers
every whole frame that is not allowed to be lost. In the smoke bench it covers every frame outside
the two loose sections (FIFO overflow and the receive reset). A report that is due when a core
reset cuts its frame may be lost with the frame.

A report beside a sequence header can only happen when a frame ends in the word that ends its key
and the next frame follows at once on the bus. Both benches gained a section that brings this
about. The unit test key_report_backlog holds the bus while twelve short frames arrive (nine keyed
runts of 30, 34 and 38 bytes, with the key in the last data word, and three keyless frames). It
then releases the bus. The smoke bench does the same with three keyed runts and full-rate ready.
Each section fails unless a sequence header came within three cycles of a key word, and both
reached three:

```
test key_report_backlog
  3 cycles at least from a key word to the next sequence header
  pass key_report_backlog (12 frames checked, 0 aborted, 0 lost, 9 key reports)
```

The receive statistics bench (tb/unit/statistics/port_rx_stats_tb.sv) connects the two outputs
and does not check them. Its frames are random bytes, so almost none of them has a key.

## Bad inputs

Each mutant is a copy of rtl/port/port_rx.sv in the build folder, not committed, which changes
only the two assigns of keyed_valid and keyed_seq. The bench faults are copies of the benches. The
runs used the make targets, with the source lists given on the command line.

| Input | check-unit-port-rx | check-port-rx-smoke |
|---|---|---|
| pulse one cycle late | 2 passed, 16 failed, first `no key report for seq 0 two cycles after the word that ends its key` | 40 errors, same first message |
| pulse for every frame (`parse_valid` alone) | 15 passed, 3 failed, first `key report for seq 39 with no key ended two cycles before` | 3 errors, frames 3, 7 and 11 |
| sequence number plus one | 2 passed, 16 failed, `key report for seq 1, expected seq 0` | 19 errors |
| pulse held high in reset | 15 passed, 3 failed, `9 key reports in reset` and `outputs active in reset` | 8 errors, `key report in reset` |
| bench builds IPv6 frames as keyless (unit) or the ARP frame as keyed (smoke) | 2 passed, 16 failed, `frame 9 carries a key on the bus 1, built with 0` | 2 errors, `frame 3 carries a key on the bus 0, built otherwise` |

With the late pulse, the check against sequence headers fired as well. In the unit bench it fired
on every keyed runt of key_report_backlog, which failed with 27 errors (9 missing, 9 unexpected,
9 beside a header). In the smoke bench it fired for frames 19 and 20:

```
  FAIL key_report_backlog: key report for seq 456 beside the sequence header of seq 457
  FAIL: key report for frame 19 beside a sequence header
```

## Results

Icarus Verilog 13.0 and Verilator 5.046 were used. Times are wall times with the build, for each
target run alone on 6329d54.

| Run | Before (7458574, targets run side by side) | After (6329d54) | Time after |
|---|---|---|---|
| lint-unit | fail, missing pin keyed_valid | pass | 12.2 s |
| check-unit-port-rx | 17 passed, outputs floating | 18 passed, 0 failed | 17.0 s |
| check-port-rx-smoke | fail, does not elaborate | pass, 19 key reports, 0 errors | 1.4 s |
| check-lint-port-rx | pass | pass | 1.4 s |
| check-port-events (runs port_rx_stats_tb) | pass, 8 passed | pass, 8 passed | 13.1 s |
| unit-verilator | fail, port_rx 16 passed, 1 failed | fail, port_rx 17 passed, 1 failed; port_tx 23 passed | 180 s |

unit-verilator failed in request_held, the same way on both commits:

```
  FAIL request_held: seq 410 has 2 requests and 0 local passes (at 929820000 ps)
  FAIL request_held: request withdrawn or changed 20 times before taken (at 929820000 ps)
17 passed, 1 failed
```

The test drives request_ready with a non-blocking assignment at a core_clk edge from its initial
block. A scratch copy of the bench, not committed, drove request_ready one picosecond after the
edge instead, and its Verilator build passed 18 of 18. The likely cause is therefore that key
hashing and the bench's request monitor see different values of request_ready at that edge
under Verilator. The RTL was not examined further. The committed bench still fails
unit-verilator, because that change was made after the one recorded run and was not applied. It is
the same kind of race that the port_tx benches avoid by driving their resets a picosecond after
the edge.

## Not covered

- The expected report comes from the bytes on the bus, the same bytes that the parser reads. It
  is tied to the frame generator only for whole frames (the last row of the checks table).
  Aborted frames and the frames of the loose smoke sections are checked against the bus alone.
- The receive statistics bench leaves the report unchecked.
- A keyed runt whose source field overlaps its FCS counts as keyed, as the specification's rule
  by position requires. The smoke runts of the new section take their key from FCS bytes.
- check-synth-port-rx and the top-level testbenches were not run, because no RTL changed.
