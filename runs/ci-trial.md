# CI trial on a clean clone

A fresh clone of commit 5402e5f was run through `.ci/run` with CI=true and an empty HOME, while four
place-and-route seeds ran on the same machine. It took about 22 minutes and ended:

```
check planted-faults               ... pass (234 s)
check synth                        ... pass (207 s)
check top-smoke                    ... pass (117 s)
check unit-host                    ... pass (140 s)
check update-smoke                 ... pass (118 s)
36 passed, 0 failed
```

The longest checks are listed above. A later clone at 6c68072 passed top-smoke again after the
testbench's statistics checks were added. The earlier trial at 6add78c ended 35 passed, 1 failed,
because the planted-fault run spent its 240 s budget on F008 and never ran F010; the budget is now
600 s and F008 tries the host unit test first (commit 5d5bbb6).

## Clean clone of 8d7226d

A fresh clone of commit 8d7226d ran through `.ci/run` with CI=true, an empty HOME and a bare
environment, while four place-and-route seeds of another run and a long top-level simulation shared
the machine. The checks now run six at a time, and the run took 14 min 11 s:

```
run_checks: 42 checks, 6 at a time
check unit-host                    ... pass (254 s)
check synth                        ... pass (285 s)
check top-smoke                    ... pass (332 s)
check planted-faults               ... pass (850 s)
42 passed, 0 failed
```

The planted-fault check is the long pole, because F011 is caught only by the top-level smoke test
and its copy builds the top-level testbench from nothing. The commits after 8d7226d change documents
only.

## Clean clones of 7899d0d and 5095098

A fresh clone of 7899d0d, the tree of runs/pnr-integrated.md with the faster top-level testbench
waits merged, ran through `.ci/run` the same way, with two long top-level simulations and a
rebuild_full run sharing the machine. It took 10 min 35 s and failed one check:

```
run_checks: 43 checks, 6 at a time
    | FAIL at 12604000 ns: a lost link resets only port 2
check planted-faults               ... pass (635 s)
failed checks: top-units
42 passed, 1 failed
```

The reset controller registers its causes since 9755e61, so a lost link reaches its port's reset
one core cycle later, and the top units test allowed exactly the old 8 cycles. Commit 5095098 allows
9 and states the new hold times in doc/specification.rst (Sequence of a reset).

A fresh clone of 5095098 then ran through `.ci/run` with CI=true, an empty HOME and a bare
environment, with the same simulations sharing the machine, and passed in 9 min 56 s:

```
run_checks: 43 checks, 6 at a time
check unit-async-fifo              ... pass (207 s)
check top-smoke                    ... pass (230 s)
check unit-host                    ... pass (250 s)
check synth                        ... pass (300 s)
check planted-faults               ... pass (596 s)
43 passed, 0 failed
```

The planted-fault check is still the long pole. The faster testbench waits of 10a9aba took top-smoke
from 332 s to 230 s.

The registers test fix of d86b8ab changes the top-level testbench that CI builds, so a fresh clone
of 08ced96 ran through `.ci/run` again in the same way, with the long simulations still sharing the
machine, and passed in 15 min 3 s:

```
run_checks: 43 checks, 6 at a time
check unit-async-fifo              ... pass (230 s)
check top-smoke                    ... pass (257 s)
check unit-host                    ... pass (298 s)
check synth                        ... pass (329 s)
check planted-faults               ... pass (902 s)
43 passed, 0 failed
```

The commits after 08ced96 change documents only.

## Clean clone of d9b9632

A fresh clone of d9b9632, which has the PLL unlock sequence (49dd277), the bucket reads locked in
pairs (958eb62) and the new latency test, ran through `.ci/run` with CI=true, an empty HOME and a
bare environment. The machine had no rumur, so the script installed it from Debian's packages. Four
long top-level simulations, the coverage build and the netlist build shared the machine. It passed
in 11 min 43 s:

```
run_checks: 43 checks, 6 at a time
check unit-lookup                  ... pass (170 s)
check unit-host                    ... pass (225 s)
check top-smoke                    ... pass (285 s)
check synth                        ... pass (331 s)
check planted-faults               ... pass (695 s)
43 passed, 0 failed
```

## Clean clone of 89cb17f

A fresh clone of 89cb17f, which changes only documents and run records after d9b9632, ran through
`.ci/run` in the same way while the last long simulation shared the machine (rumur was already
installed by then). It passed in 14 min 1 s:

```
run_checks: 43 checks, 6 at a time
check unit-host                    ... pass (219 s)
check top-smoke                    ... pass (267 s)
check synth                        ... pass (336 s)
check planted-faults               ... pass (840 s)
43 passed, 0 failed
```

## Clean clone of da704ef

A fresh clone of da704ef, with the cut-frame fix, the per-bank SRAM reset, the host port's registered
decode, the 20-word gap watermark and the new checks (check-top-pll-drift, check-release-summary),
ran through `.ci/run` with an empty HOME, while a partial release run took 8 cores of the same
machine. It passed in 12 min 15 s (735 s):

```
run_checks: 45 checks, 6 at a time
check unit-host                    ... pass (190 s)
check top-smoke                    ... pass (216 s)
check synth                        ... pass (313 s)
check planted-faults               ... pass (734 s)
45 passed, 0 failed
```

## Clean clone of 668c44c

A fresh clone of 668c44c, which adds to da704ef the check of the SRAM reset copies in check-synth and
documents, ran through `.ci/run` with an empty HOME while a partial release run took the whole machine.
It passed in 10 min 44 s (644 s), with 45 checks.

## Clean clone of 28c04ea

A fresh clone of 28c04ea, whose only change to a check since 668c44c is that the drifting-PLL and strict-cut
variants now run through the one run rule of mk/top_tb.mk, ran through `.ci/run` with an empty HOME on
an otherwise idle machine. It passed in 9 min 18 s (558 s), with 45 checks.

## Clean clone of c54b36a

A fresh clone of c54b36a ran through `.ci/run` with an empty HOME while rebuild_full of the release run
took one core. It adds to 28c04ea the enforcement window checks (check-enforce-window and
check-top-enforce-window), the wait of top-reset-smoke for top-smoke, and the RTL of 80aa98c. It passed
in 11 min 2 s (662 s), with 47 checks:

```
run_checks: 47 checks, 6 at a time
check unit-host                    ... pass (183 s)
check top-smoke                    ... pass (220 s)
check synth                        ... pass (254 s)
check planted-faults               ... pass (661 s)
47 passed, 0 failed
```

Before the wait was added, a run of `make test` at 14 jobs on 7b53b3d failed top-smoke and
top-pll-drift: top-reset-smoke rebuilt the shared testbench folder while top-smoke was building into
it, and each build removes the folder first. The planted-fault table's anchor for F001 also had to
follow the host port's new strobe text. Both were mended in 7b53b3d, whose run at 14 jobs then passed
45 of 45.

## Clean clone of fdcfc5c

A fresh clone of fdcfc5c, which differs from c54b36a in run records and the README alone, ran through
`.ci/run` with an empty HOME on an otherwise idle machine and passed in 14 min 50 s (890 s), with 47
checks. The planted-fault check took 888 s against 661 s in the trial of c54b36a, and synthesis 353 s
against 254 s, so a whole run varies by a few minutes between trials of the same checks.

## make test at 8aaf0ce and 617f347

`make test` ran in an empty build folder of its own on 8aaf0ce, the first commit with the report
path integrated, while four nextpnr runs and other top-level tests shared the machine. It passed 51 of 51
in 20 min 9 s. On 617f347, which adds the report tests (check-top-report-smoke and
check-unit-report-rules), it passed 53 of 53 in 20 min 43 s, with four top-level tests running
beside it. The planted-fault check took 1,110 and 1,242 s and sets the time, since F012 and F013
add about 210 s to it.

## Clean clone of 94a187c

A fresh clone of 94a187c ran through `.ci/run` with an empty HOME on an otherwise idle machine and
passed in 18 min 39 s (1,119 s), with 53 checks. The planted-fault check took 1,117 s.

## make test at bb81cc3, one time-out

`make test` with four checks at a time on bb81cc3, the commit that adds check-report-size, passed
47 and failed 1 while seven other runs loaded the machine. check-unit-host hit its 360 s limit. Run
again alone it passed, and the later runs above passed it within the limit. Nothing was changed for
it, and the README lists it among the known issues.

## Clean clones of d3b412d and 3014f90

A fresh clone of d3b412d, which has the BYPASS_RELEASED mend but not yet its tests, ran through
`.ci/run` with an empty HOME and passed 52 and failed 1 in 8 min 14 s: check-port-tx-smoke still
expected the old count (`bypassed is 0, expected 1`). A fresh clone of 3014f90, which adds the
tests, passed all 54 checks in 8 min 27 s (507 s), check-top-bypass-arrivals among them in 19 s.
The planted-fault check took 490 and 506 s, against 1,117 s in the trial of 94a187c. These trials
ran on a replacement machine of the same kind, which took about half the time on that check, and
were not repeated on a machine like the earlier one.

## Clean clone of 7b80089

7b80089 moves the statistics tests' four-port traffic, held-frame tally and send-queue wait into
shared tasks, with the frames and expectations unchanged. A fresh clone ran through `.ci/run`
with an empty HOME and passed all 54 checks in 12 min 28 s (748 s), the planted-fault check taking
747 s against 506 s in the trial of 3014f90 on the same machine.

## Clean clone of 0d566d5

0d566d5 has the key mark of the hold queue, its port_tx and port_rx bench changes and the new
check-top-bypass-keyless. A fresh clone ran through `.ci/run` with an empty HOME and passed all
55 checks in 11 min 7 s (667 s), check-top-bypass-keyless among them in 43 s, and the planted-fault
check in 666 s. The commits after it change only the README, doc/interface.rst and this record.

## Clean clone of 942c479

942c479 moves the key report check of the two port_rx benches into one include. A fresh clone
ran through `.ci/run` with an empty HOME and passed all 55 checks in 11 min 33 s (693 s), the
planted-fault check taking 692 s.

## Clean clone of b835a5d

b835a5d carries the hold queue's wait for the slot read before a bypass release, with two new
checks, check-top-bypass-drops and check-port-tx-drop-in-bypass. A fresh clone ran through
`.ci/run` with an empty HOME and passed all 57 checks in 11 min 4 s (664 s),
check-top-bypass-drops among them in 57 s and check-port-tx-drop-in-bypass in 1 s, and the
planted-fault check in 663 s.

## Clean clones of 1e8303b and a3f1cff

1e8303b and the commits up to a3f1cff tidy the port_tx smoke bench, the hold queue's simulation
checks and the counter names of bypass_drops, with the same output from each check. A fresh clone
of each ran through `.ci/run` with an empty HOME and passed all 57 checks, in 11 min 44 s for
1e8303b and in 11 min 29 s (689 s) for a3f1cff, check-top-bypass-drops taking 59 s there.
