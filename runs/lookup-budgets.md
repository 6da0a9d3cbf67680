# Lookup side against the specification's budgets

The lookup latency, the update engine's operation times and the logic of the lookup side were
measured with the CI checks, each run with `make check-NAME` in a clean export of the named commit
(Icarus Verilog 13.0, Verilator 5.046, Yosys 0.69). lookup-smoke, update-smoke, synth-lookup and
synth-update ran at af8ff42 and unit-lookup at ecd43b5, whose only change is to the unit-lookup
testbench. update-smoke was also built with `-GROUND_TRIP=15`, the read round trip R of the
specification, and run with seeds 1 to 3. That build was kept in the build folder.

## Lookup latency

Every figure is in lookup_clk cycles, from the cycle in which the engine takes a request out of its
FIFO to the cycle in which the decision is written into the decision FIFO. lookup-smoke puts an
SRAM stand-in with the controller's 12 sram_clk cycles behind the real crossing FIFOs and measures
a read round trip of 12 cycles from placement to the scheduler's return output:

```
lookup-smoke: read round trip from placement to the scheduler's return output: 12 to 12 lookup cycles
lookup-smoke: quiet latency, phase 1 only: 25 lookups, min 17, mean 17, max 20 lookup cycles
lookup-smoke: quiet latency, with phase 2: 39 lookups, min 34, mean 34, max 34 lookup cycles
lookup-smoke: flood latency, with phase 2: 1499 lookups, min 34, mean 38, max 50 lookup cycles
lookup-smoke: 1498 update reads and 904 scan reads checked, 1350 drains ended, longest 48 cycles
```

Counting one more cycle to use the data, the test's round trip is 13 cycles in the terms of the
specification, where R is 15. The table puts the specification's steps (Latency, and the lookup
alone in the text below it) at both round trips.

| Lookup | Specification at R = 13 | Measured | Specification at R = 15 | Measured, carried to R = 15 |
|---|---|---|---|---|
| filter phase only, no other traffic | 15 | 17 to 20 | 17 | 19 to 22 |
| both phases, no other traffic | 33 | 34 | 37 | 38 |
| both phases, four ports at one lookup per 9 cycles with update and scan traffic | 47 | 50 | 51 | 54 |

The flood of lookup-smoke reaches the worst case of the latency table only if it happens to line up
four ports and an update pair in front of one lookup, so 50 is the worst seen, not a bound. Carried
to R = 15, each phase adds two cycles.

unit-lookup runs lookup_side with both real SRAM controllers and ZBT models at full geometry. Its
lookup_rate test sends 250 lookups a port, one every 9 lookup cycles in all, staggered across the
ports, with the aging scan running and no host operation, and fails on any lookup above 51 cycles:

```
lookup_rate: 1000 lookups decided in 9050 lookup cycles, 501 dropped, longest 45 cycles from FIFO to decision
lookup-side: lookup_rate PASS
```

At aecaedd the same test also sends 150 lookups a port with all four ports requesting in the same
cycle, and again saw no lookup above 45 cycles:

```
lookup_rate: four ports in the same cycle, 600 lookups in 5436 lookup cycles, longest 45 cycles
```

## Frame latency in the top-level testbench

At aecaedd the top-level testbench measures every forwarded frame from the first preamble bit in to
the first preamble bit out, with the real lookup side, SRAM controllers and ZBT models and host
operations running (runs/review-checks.md, runs at aecaedd). Over the ten tests that pass, the
worst frame took 1,028 ns (a 68-byte frame in ttl_wrap), and the worst 64-byte frame 848 ns, behind
2,048-byte frames in latency_behind_long:

```
[139013 ns] ttl_wrap: latency: 107 frames, mean 843 ns, worst 1028 ns (port 1 frame 34 (68 bytes, ipv4 43.2.208.144))
[138051 ns] latency_behind_long: latency of 64-byte frames: 24 frames, worst 848 ns
```

These tests do not line up four ports and an update pair in front of one lookup, so they show
typical latencies, not the worst case of the latency table.

## Operation times

Each figure is the lookup_clk cycles from an operation's start to its completion. update-smoke
places the engine's accesses into SRAM stand-ins behind scheduler stand-ins in which lookups take 40%
of each bank's cycles at random, the specification's worst lookup load. The CI run uses a round
trip of 10 cycles. unit-lookup runs each operation through the real controllers, with ten lookups
a port around it.

| Operation | Formula, worst (R = 15) | update-smoke, R = 10, seed 1 | update-smoke, R = 15, seeds 1 to 3 | unit-lookup |
|---|---|---|---|---|
| refresh | 64 | 69 to 82 | 57 to 92, means 67 to 81 | 49, 58 |
| insert, no move | 100 | 84 to 193 | 107 to 196, means 130 to 132 | 114 to 121, 190 |
| insert, 1 move | 166 with one search step | 184, 293 | 173 to 332 | 193 |
| insert, 2 moves | | 341 | 362 to 423 | |
| insert, 3 moves | | 603 | 703 to 724 | 604 |
| insert, TABLE_FULL after 124 buckets | 2,375 | 3,360 | 3,994 to 4,005 | 3,574 |
| delete | 83 | 79 to 117 | 86 to 126, means 100 to 109 | 82 to 94 |
| delete, ABSENT | 19 | 26 | 31 to 34 | 27 |
| aging delete | 39 | 31 to 64 | 36 to 76, means 65 to 66 | |

The TABLE_FULL insert reads both home buckets and then every one of the 124 buckets of the search,
so each search step takes (4,000 - 32) / 124 = 32 cycles at R = 15 under the full lookup load, and
(3,574 - 27) / 124 = 28.6 cycles with the real controllers and light traffic, against 4 + R = 19 in
the formula. A step also waits for the hash of the node's tag (four cycles), the search table read
and the check of its ancestors, which the formula leaves out.

```
update-smoke: seed 1, round trip 15, scan interval 16, full run
update-smoke: cycles of insert, 0 moves: 32 runs, shortest 108, longest 178, mean 130
update-smoke: cycles of insert, table full: 1 runs, shortest 4005, longest 4005, mean 4005
update-smoke: cycles of delete, absent: 3 runs, shortest 32, longest 33, mean 32
update-smoke: PASS
```

The CI run also timed the power-up clear at 6,294,593 cycles (69.9 ms), 1.50 cycles a word, with the
stand-in's lookups taking 40% of the cycles. No lookup runs at power-up, and the clear was not
timed without that load.

## Logic

```
synth-lookup: LUT4 8919
synth-lookup: CCU2C 433
synth-lookup: TRELLIS_FF 4605
synth-lookup: TRELLIS_DPR16X4 106
synth-lookup: DP16KD 3
synth-lookup: lookup_side synthesized, no multiplier or wide-LUT mux
synth-update: LUT4 6420
synth-update: CCU2C 262
synth-update: TRELLIS_FF 3574
synth-update: TRELLIS_DPR16X4 17
synth-update: DP16KD 3
synth-update: no multipliers, search table in block RAM, aging queue in LUT RAM
```

lookup_side holds both schedulers, the lookup engine with its exact confirm and the update engine
with the aging scanner. The requirements estimate those units at 8,000, 6,000 and 5,000 LUTs, 19,000
in all, and lookup_side takes 8,919 LUT4, or 10,421 LUT sites counting two for each CCU2C and six
for each LUT RAM. The update engine alone takes 6,420 LUT4 against its estimate of 5,000.

`make check-synth` at af8ff42 synthesized the whole design with the real lookup side, and passed
with no multiplier and no wide-LUT mux:

```
synth: done in 212 s, stamp d6e9fdc8cac0
  LUT4 cells                                     21510
  CCU2C carry cells (2 LUT4 each)                 1743
  TRELLIS_DPR16X4 LUT RAM (6 LUT4 sites each)      892
  LUT4 in total                                  30348
  TRELLIS_FF                                     16374
  DP16KD                                            49
```

The requirements estimate 48,000 LUTs and 116 block RAMs for the whole design.

## Not covered

- lookup-smoke's SRAM stand-in has no idle bus cycle and a shorter command crossing than the real
  controller, so its round trip is below the budget's. The figures at R = 15 are carried over by
  arithmetic, not measured.
- unit-lookup measured the lookup with the real controllers, but without update traffic and with
  the ports staggered, so it does not reach the worst case either.
- update-smoke's stand-ins have no crossing FIFOs and a fixed round trip. The moves were timed on
  one or two inserts each, so their spread is not known.
- None of these runs placed the design, so they say nothing about timing closure.
