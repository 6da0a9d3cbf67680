# Cuckoo insert: random walk against breadth-first search

The first full-size study of the model used a random walk for inserts into full buckets: the victim
was chosen by bits of the new key's filter hashes, a slot on the walk's own path was never taken
again, and the limit was 32 moves. The study's first-failure run stopped at 1,486,053 random
65-bit keys (70.9% load) and 1,525,398 random IPv4 keys (72.7%), so the table could not be relied on
to hold the 1.5 million keys that the requirements ask for.

## Cause

Slots are tried in the order A0, A1, B0, B1, so an entry sits in bank B only because its bank A
bucket was full when it was inserted, and without deletes that bucket stays full. Every second step
of a walk moves a bank B entry towards its bank A bucket and finds it full. An instrumented copy of
the model counted the buckets that walks read while the table grew from 1.4 to 1.5 million random
65-bit keys:

| Walk reads into | Full | With a free slot |
|---|---|---|
| bank A | 40,429 | 0 |
| bank B | 26,720 | 27,058 |

Neither a different victim choice nor a different slot order cured it. These variants were run on
copies of model/src/model.cc that were not kept, with random 65-bit keys (splitmix64, seed 7) and
a limit of 32:

| Variant | First failure | Load |
|---|---|---|
| Walk, victim from the key's hash bits | 1,508,787 | 71.9% |
| Walk, victim from a free-running generator | 1,519,782 | 72.5% |
| Walk, emptier bucket first | 1,520,405 | 72.5% |
| Walk, bank chosen by a hash bit | 1,492,040 | 71.1% |
| Walk, emptier bucket first, ties by a hash bit | 1,481,682 | 70.7% |
| Walk, limit 90 instead of 32 | 1,715,865 | 81.8% |

## Fix

The insert now searches breadth first from the four home slots, to a depth that is also its
largest number of moves. Slots on a node's own path are never taken. With the same keys, a search
that skipped every bucket already read and one that only skipped the node's own path failed at the
same point (1,634,975 keys within 64 bucket reads, 1,715,040 within 128), so the cheaper rule was
kept. A depth of five reads at most 124 buckets and moves at most five entries. The sweep of depths
3 to 7, the chain lengths and the operation times at depth five are in runs/model-studies.md.

| Search | First failure, random 65-bit keys | Longest chain | Slowest insert |
|---|---|---|---|
| Walk, 32 moves | 1,486,053 (70.9%) | 31 | not recorded |
| Walk, 128 moves, victim from a free-running generator | 1,730,440 (82.5%) | 126 | 12,585 cycles |
| Breadth first, 128 bucket reads | 1,715,040 (81.8%) | 5 | 3,223 cycles |

The first row is from the study program at that time, the other two from the variants above. The
breadth-first search reaches the same load as a walk of the same number of reads with far shorter
chains, so an insert makes fewer moves, each with its own fence and drain, and leaves fewer
intermediate states for a replay to meet. It also needs no victim choice at all, so nothing in it
depends on state that a reset could lose.
