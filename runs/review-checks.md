# Checks run to close design review rows

doc/design_review.rst closes a row only when the check that it names has been run and has passed.
These are the runs behind its states. Each was run with `make check-NAME` and Icarus Verilog 13.0,
nextpnr-ecp5 0.11.1 or g++ as the check uses them. The runs at b769ac8 and 934c3a1 were made in the
working tree, whose edits at the time lay in tb/top and, at 934c3a1, in rtl/host, neither of them
read by those checks. The runs at 70df365 and the planted-fault runs were made in clean exports of
the named commit.

## Results

| Commit | Check | Result | Rows |
|---|---|---|---|
| b769ac8 | check-unit-port-rx | 17 passed, 0 failed | I4 closed; R2, F5 in part |
| b769ac8 | check-unit-port-tx | 19 passed, 0 failed | R1, R2, F9 in part |
| b769ac8 | check-model-unit | 22 unit tests and 30 DPI checks passed, none failed | R6, S3, S4 in part |
| b769ac8 | check-unit-sram-ctrl | each of the four runs 7 passed, 1 failed (read_latency) | R5, F8 in part |
| 934c3a1 | studies, written to the build folder | record equal to runs/model-studies.md but for its run time (83 s) | R7, R8 closed |
| 934c3a1 | check-sram-smoke | every run as expected | I2 closed |
| 70df365 | check-pack | 205 of 205 pins placed, PLL at EHXPLL_UR | I3 closed |
| 70df365 | check-host-tb | host_port_tb: PASS | I5 closed |
| 70df365 | check-unit-host | 5211 passed, 0 failed, but the check exits with an error | none |

The four runs of check-unit-sram-ctrl failed only on read_latency, which still compared the measured
12 cycles with the old estimate of 9:

```
  read_latency: 12 sram_clk cycles from acceptance to return, budget 9
  FAIL read_latency: read took 12 cycles, budget 9 (cycle 8423)
7 passed, 1 failed
```

sram_reset_write_offsets and sram_clock_stop_write_offsets passed in all four. The check as a whole
fails until the test takes the specification's new figure of 12 cycles, so no row was closed on it.

check-sram-smoke passed its three runs with no bus contention and caught both runs that must fail:

```
reads returned 2263, dropped 12, latency 12 to 12 cycles, bus contention events 0
sram-smoke: no-gap must fail
[cycle 191] ERROR FPGA and SRAM drive DQ at the same time
sram-smoke: every run as expected
```

check-unit-host fails on the clean RTL. Its testbench ends with

```
unit-host: PASS
5211 passed, 0 failed
tb/unit/host/host_port_unit_tb.sv:467: $finish called at 3011205800 (1ps)
```

and the check takes only the last line of the log as the tally. No row was closed on it.

## Planted faults F001 and F010

Each fault was planted in a copy of the clean export, and the listed checks were run on it.

| Commit | Fault | check-host-tb | check-unit-host |
|---|---|---|---|
| 934c3a1 | none | PASS | not run |
| 934c3a1 | F001, PHY_CONTROL write decode negated | PASS (escape) | not run |
| 934c3a1 | F010, WATCHDOG_PERIOD reset value plus one | PASS (escape) | not run |
| 70df365 | none | PASS | 5211 passed, 0 failed (check fails on its tally line) |
| 70df365 | F001 | FAIL, 2 errors | 167 passed, 40 failed |
| 70df365 | F010 | FAIL, 1 error | 5194 passed, 17 failed |

```
FAIL phy_reset after reset: got 000000000000000f, expected 0000000000000000
FAIL WATCHDOG_PERIOD after reset: got 00000000000f4241, expected 00000000000f4240
```

`make check-planted-faults` on a clone at 70df365 ran the whole table. Every row that lists
unit-host failed, because unit-host fails at the baseline, so the check fails as a whole:

```
planted-faults: baseline host-tb              pass (3 s)
planted-faults: baseline unit-host            FAIL (exit 2) (59 s)
planted-faults: F001 rtl/host/host_port.sv negate-condition FAIL, unit-host cannot run or fails without the fault
planted-faults: F005 caught by port-rx-smoke (2 s)
planted-faults: F006 caught by pins (0 s)
planted-faults: F007 caught by pins (0 s)
3 passed, 4 failed
```

F002 and F008 failed in the same way as F001 and F010.
