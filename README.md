# cretonne-shun

A four-port gigabit shun-list enforcer for an LFE5U-85F in CABGA554, speed grade 8. It sits in line on two
copper segments (ports 0 and 1, ports 2 and 3), looks up the source key of every frame (an IPv4 address or
an IPv6 /64) in a counting Bloom filter and a hashed exact table held in two external 4M x 36 ZBT SRAM banks,
and drops only frames whose key the exact table confirms. A management processor inserts and deletes keys
over quad SPI while traffic runs.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | frame path, formats, tables, operations, resets, derived sizes and margins |
| doc/interface.rst | every port and register, the quad-SPI protocol, operations and their collisions |
| doc/pins_and_clocks.rst | pin and bank plan, clock and reset plan |
| doc/timing_budget.rst | external interface timing budgets |
| doc/protocol_models.rst | the Murphi models of the lookup and update protocol |
| doc/model.rst | the bit-exact C++ model, its algorithms and studies |
| doc/design_review.rst | review table of faults, fixes and the tests that cover them |
| runs/ | records of every run that decided something |

## Building and testing

The test command is:

```
make test
```

It runs every CI check and ends with a line `N passed, N failed`. CI calls it through `.ci/run`.
Other targets, run outside CI:

| Target | What it does |
|---|---|
| make model | runs both Murphi models with rumur (apt package) |
| make studies | runs the full-size model studies and writes runs/model-studies.md |
| make synth | synthesizes the whole design |
| make pnr SEED=n | places and routes the whole design on the real device and package |
| make pnr-seeds | places and routes seeds 1 to 4 side by side |
| make bit | packs the bitstream |

Build output goes to `build/`. On a development machine, make `build` a link to a cache folder so that
results survive between checkouts.

## Status

This section is filled in from the runs recorded in runs/.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason.
