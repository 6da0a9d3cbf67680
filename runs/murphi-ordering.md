# Murphi models of the lookup and update ordering

The two models of doc/protocol_models.rst were checked with rumur v2025.02.02 (Debian package
rumur), each verifier compiled with `cc -std=c11 -O2 -mcx16` (gcc 12) and run on one thread with
the stuttering deadlock check. Every figure below is from `murphi/check_model.sh`, run by
`make model` and `make model-faults`, or from the development runs named in the text, which used
the same flags on one core of the shared machine.

## Final runs

`make model` on the committed models:

```
model: messages: 2038240 states, 10772769 rules fired in 86s. (87 s wall)
model: messages: pass
model: pipeline: 1645204 states, 7295538 rules fired in 141s. (141 s wall)
model: pipeline: pass
```

| Model | Size of a run | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| messages.m | 2 host operations, 1 expiry, 1 SRAM-side reset, 1 port reset | 2,038,240 | 10,772,769 | 86 s | no error |
| pipeline.m | 1 host operation from 3 start tables, 1 expiry, 1 SRAM-side reset, 1 port reset | 1,645,204 | 7,295,538 | 141 s | no error |

Both times include rumur's proof of the two liveness properties, which takes about a third of the
pipeline run. The limit is 300 s.

## Fault runs

`make model-faults` sets each switch of murphi/faults.txt and requires the listed check. All rows
are from one run of it on the committed models, except the two pipeline switches that are not
caught, which are not in murphi/faults.txt and were run with the same script alone.

| Switch | messages.m: check, states, trace steps | pipeline.m: check, states, trace steps |
|---|---|---|
| ACK_AT_PLACEMENT | insert passed, 40,748, 18 | insert passed, 529,059, 21 |
| NO_DRAIN_AT_ACK | insert passed, 17,033, 16 | not caught, 1,643,786 states, no error |
| MOVE_WITHOUT_FENCE | insert passed, 1,577,711, 44 | insert passed, 1,300,812, 32 |
| NO_DRAIN_ON_MOVE | insert passed, 181,481, 26 | not caught, 1,644,926 states, no error |
| UNCONDITIONAL_AGE_DELETE | insert passed, 341,487, 29 | insert passed, 302,647, 16 |
| WORD0_FIRST_ON_FILL | torn entry, 730,149, 35 | torn entry, 1,065,875, 28 |
| REUSE_SLOT_ON_PORT_RESET | stale read to reused slot, 437, 6 | stale read to reused slot, 739, 5 |
| PORT_RESET_KEEPS_DRAIN | liveness "every operation completes", 2,456,748, 50 | liveness "every operation completes", 2,084,126, 24 |
| SCANNER_INVALIDATES | write from outside the engine, 23,593, 17 | write from outside the engine, 2,008, 5 |
| NO_CROSS_BANK_FENCE | counter below its keys, 3,675, 10 | counter below its keys, 66,362, 11 |

"insert passed" is "lookup passed a key after its insert was acknowledged". The liveness faults
take the longest, since rumur must explore every state before it can show that no completion is
reachable: 241 s on the pipeline model, against 141 s for its passing run. make model-faults therefore runs with a limit of
600 s. The run ended with exit 0:

```
model: pipeline-PORT_RESET_KEEPS_DRAIN: 2084126 states, 9136328 rules fired in 241s. (241 s wall)
model: pipeline-PORT_RESET_KEEPS_DRAIN: caught (liveness property "every operation completes" violated), 24 steps in the trace
model: pipeline-NO_CROSS_BANK_FENCE: 66362 states, 238291 rules fired in 2s. (2 s wall)
model: pipeline-NO_CROSS_BANK_FENCE: caught (counter below the keys that use it), 11 steps in the trace
```

A trace excerpt (messages.m, ACK_AT_PLACEMENT), rules in order:

```
host issues an operation, k: 1, op: OP_INSERT
engine starts the host operation
insert takes a free slot, b: 0
SRAM executes a command, b: 1      (bank B counter write)
SRAM executes a command, b: 1      (bank B fence before the fill)
insert fills the slot after its counters
engine completes the operation     (bank A still holds its counter write and both words)
host takes the completion
SRAM-side reset
... rebuild, enable ...
lookup issues its filter reads, p: 0, s: 0
lookup ends its filter phase, s: 0
	lookup passed a key after its insert was acknowledged
```

## What the runs decided

**The cross-bank fence.** The first passing attempt of the message model followed the plan's steps
without fences inside an operation. It stopped at "counter decremented below zero": a DELETE
placed its invalidation in bank A and its decrements in both banks, bank B completed its
decrement, and an SRAM-side reset dropped bank A's commands. The replay found the key valid and
decremented bank B again. The same split of an insert leaves a valid key with a zero counter. Both
models now fence the other bank between dependent writes (design rule 3 of the specification), and
the counter check holds at every placement, before a REBUILD as well. NO_CROSS_BANK_FENCE keeps the
old behaviour and is caught.

**Reads return after earlier writes.** The message model takes a read's data when the read is
placed. With ACK_AT_PLACEMENT it then reported "counter below the keys that use it" after an
engine had copied an entry whose writes were still queued, a trace the hardware cannot make, as the
engine's read returns only after those writes are complete. The engine now starts an operation only
when no write is queued, and the fault is caught by the acknowledged-insert check as expected.

**Host operations before the REBUILD.** Both models first sent no new host operation between a
fault and the REBUILD's completion. The specification lets host operations go on in bypass, so the
models now allow them too, and the counters must stay at or above the keys that use them in that
window. Both models pass with it, with 14,000 more states in the message model and 800 more in the
cycle model, since the operation budget bounds them.

**Exact counters between operations.** Both models at first compared counters exactly when the host
took the REBUILD completion. That failed ("counter differs from the keys that use it") when an aging
delete had already started and was waiting for its fence, a false alarm. The exact check now runs at
the end of each operation, and at the REBUILD completion only with the engine idle.

**Size.** The first message model sent lookup and engine reads through the command FIFOs and had no
bound on operations. It and its later versions timed out:

| Message model version | States at the 300 s limit or at the end | Result |
|---|---|---|
| reads in the FIFOs, unbounded | 4,000,000 explored, 1.3 M queued | time-out |
| same, 3 host operations | 3,570,000 explored, 0.6 M queued | time-out |
| reads taken at placement, counters checked at placement, 3 operations | 11,510,000 explored, 0.56 M queued | time-out |
| same, 2 operations | 1,738,206 | no error, 71 s |
| same, 3 operations, run once without a limit | 14,170,000 | no error, 657 s |
| cross-bank fences, start after writes, 2 operations | 2,024,370 | no error, 82 s |
| final, host operations allowed before the REBUILD | 2,038,240 | no error, 86 s |

The three-operation run was made on the version before the cross-bank fences and has not been
repeated on the final model.

The cycle model went the same way:

| Cycle model version | States | Result |
|---|---|---|
| 2 host operations, entry reads as two locked words | 5,340,000 explored, 0.54 M queued | time-out |
| 1 host operation from an empty table | 450,581 | no error, 42 s |
| 1 operation from 3 start tables | 4,890,000 explored, 0.39 M queued | time-out |
| same, one arrival per cycle, at least one bank's SRAM side runs | 4,310,000 explored, liveness unfinished | time-out |
| same, a lookup's entry read as one command | 2,094,056 | no error, 194 s |
| cross-bank fences, drain marked at the end of the cycle | 1,644,374 | no error, 139 s |
| final, host operations allowed before the REBUILD | 1,645,204 | no error, 141 s |

## Not caught, and not checked

NO_DRAIN_AT_ACK and NO_DRAIN_ON_MOVE run the cycle model to the end without an error. In that model
a lookup decides in the cycle in which its last read data returns, and the data returns in FIFO
order, so every lookup whose reads were placed before an operation's writes has decided before
that operation's fences return. For the move, a lookup hands both bank reads of a phase to the
schedulers in the same cycle and lookups go before updates, so no erase can be placed between a
lookup's two bucket reads. The drains are still needed: the message model, where a decision can
come later and the two bank reads are placed independently, catches both faults, and a compare
stage or a lookup held behind a full scheduler queue in the RTL gives the same freedom. These two
switches are left out of murphi/faults.txt for the pipeline rows.

rumur's deadlock check did not fire in any final run. It fired once, in a development variant of
the message model with lookups turned off, where the end of the operation budget leaves no enabled
rule. In the models, lookups always have a rule to fire, so a blocked drain is found by the
liveness property that every operation completes, as PORT_RESET_KEEPS_DRAIN shows.

The CI check model-syntax was seen to fail twice: on a copy of pipeline.m with a syntax error
(`model: pipeline: rumur failed`, exit 1) and with rumur removed from PATH (`model: rumur is
missing`, exit 1). It passes on the committed models.
