# Lookup-side unit testbench

The testbench of tb/unit/lookup runs rtl/lookup/lookup_side.sv with the crossing FIFOs, both SRAM
controllers and full-size ZBT models, against the C++ model, at RTL commit d77cb2a.

| Run | Result |
|---|---|
| make check-unit-lookup (in CI) | 21 passed, 0 failed, 1 min 26 s on a loaded machine |
| make unit-lookup-full (outside CI) | REBUILD pass (17,322,124 lookup cycles, REBUILT detail 60 as the model gives) and CLEAR pass (4,326,954 cycles), 300,821 lookups decided during them, whole-image compare at each completion, 1,745 s |
| scratch copy with an expected drop flipped | all 21 tests fail, make exits 2 |
| scratch copy of update_issue.sv writing word 0 first on a fill | entry_word_order fails with 271 errors |

The longest lookup took 45 lookup cycles from its FIFO to its decision at the worst rate, with and
without updates running. After each of 596 resets the first request was taken within 13 cycles and the
first SRAM command placed within 14.

Found: each request FIFO accepts requests for 2 to 3 core cycles after the lookup side enters reset,
and those are lost (812 in the run). Bypass is already forced, so no frame waits on them, but it breaks
the rule that no port accepts a transfer while the logic behind it is in reset. It is listed in the
README's known issues. The testbench uses the specification's FIFO depths, runs seed 1 only, skips the
power-up clear by depositing the update engine's cleared flag, and does not check the lookup engine's
statistics counters.
