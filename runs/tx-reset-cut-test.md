# TX_ER on frames cut by their own port's reset

The specification (doc/specification.rst, Frame length and errors) requires that a frame cut short by
a reset end with TX_ER. Its reset table gives the port p reset as resetting the transmit MAC of p, and
the core reset as cutting every frame in flight with TX_ER. The transmit MAC at b59536b ends such a
frame silently, which the README lists as known issue 2. The checks below were written from those two
sections and look at the RGMII transmit pins through the PHY model.

## Checks

The port_tx unit testbench (check-unit-port-tx, Icarus Verilog 13.0) drives the transmitter's own
reset (core_rst of port_tx, which is port_rst[p] in shun_top) at a random point of a core cycle and
releases it after a clock edge.

| Test | What it checks |
|---|---|
| transmitter_reset_mid_frame | a 1,500-byte frame cut after about 400 bytes ends with TX_ER (it only printed a note before) |
| own_reset_cuts_frame | 40 frames of two random lengths, each cut at a chosen byte on the pins (preamble, bytes 2 to 50, the middle, 40 bytes before the end and each of the last 12), with resets of 3 and 40 cycles. A cut frame must end with TX_ER in its last byte, the frames behind it must leave whole or not at all, and no frame may start from the middle of the cut one. Every phase (preamble, early data, late data, FCS) must see at least one cut |
| core_reset_cuts_frame | the same with the source stream reset at the same moment, as a core reset does |
| own_reset_cut_counts | over both sweeps, TX_FRAMES and TX_BYTES (stats.sent and stats.bytes) count only the frames that left whole (doc/interface.rst, Statistics: a frame cut off by a reset of port p itself counts in neither) |
| own_reset_in_gap | resets 0 to 15 byte times after a frame has ended on the pins, and one on a long idle line, must put no TX_EN and no TX_ER on the line |

The pins are now checked for quiet from the third cycle of a transmitter reset instead of the second,
so that a frame's error byte can pass through the MAC's output register and the pad register.

The top-level testbench gained +strict_cut (tb/top/top_tests_faults.svh). With it, a frame on a
port's transmit pins when its own port_rst rises, or starting within 48 ns of the rise, must end with
TX_ER or leave whole with a good FCS, and the pins must stay quiet until the reset ends. The named tests
domain_reset_each_strict_cut, link_drop_midtraffic_strict_cut and rx_clock_stop_strict_cut run those
tests with it (make top-test-NAME). The top-level checker itself still allows a silent cut inside a
reset window of the port, so the other top-level tests do not check this rule.

## Results

| Run | RTL of b59536b (bench a8f32c7) | RTL of b59536b with the MAC fix bf0ad78 merged (scratch merge, not committed) |
|---|---|---|
| check-unit-port-tx | 19 passed, 4 failed | 22 passed, 1 failed |
| transmitter_reset_mid_frame | fail, cut after 414 of 1,500 bytes without TX_ER | pass |
| own_reset_cuts_frame | fail, 38 of 40 cuts without TX_ER, 2 frames whole | pass, 38 cuts with one error byte each, 2 frames whole |
| core_reset_cuts_frame | fail, 38 of 40 cuts without TX_ER, 2 frames whole | pass |
| own_reset_cut_counts | fail, sent 128 against 124, bytes 23,874 against 21,607 | fail, the same |
| own_reset_in_gap | pass | pass |
| top-test-domain_reset_each_strict_cut | fail, port 2 cut after 98 bytes without TX_ER | pass, port 2 cut after 99 bytes with TX_ER |
| top-test-link_drop_midtraffic_strict_cut | fail, port 1 cut after 93 bytes without TX_ER | pass, 94 bytes with TX_ER |
| top-test-rx_clock_stop_strict_cut | fail, port 2 cut after 3 bytes without TX_ER | pass, 4 bytes with TX_ER |

Each sweep put 4 cuts in the preamble, 8 in early data, 18 in late data and 8 in the FCS, and left 2
frames whole, both on the present MAC and with the fix. Lines from check-unit-port-tx at b59536b:

```
  FAIL own_reset_cuts_frame: frame 307 cut by its own port's reset in its preamble, after 0 of 920 bytes and 2 preamble bytes, ended without TX_ER (cycle 154713)
  FAIL own_reset_cuts_frame: frame 315 cut by its own port's reset in its early data, after 3 of 920 bytes and 7 preamble bytes, ended without TX_ER (cycle 156086)
  FAIL own_reset_cuts_frame: frame 331 cut by its own port's reset in its late data, after 461 of 920 bytes and 7 preamble bytes, ended without TX_ER (cycle 159582)
  FAIL own_reset_cuts_frame: frame 379 cut by its own port's reset in its FCS, after 919 of 920 bytes and 7 preamble bytes, ended without TX_ER (cycle 175614)
  cuts: 4 in the preamble, 8 in early data, 18 in late data, 8 in the FCS, 2 frames whole
  FAIL own_reset_cut_counts: sent counted 128, expected 124 (cycle 219497)
  FAIL own_reset_cut_counts: bytes counted 23874, expected 21607 (cycle 219497)
19 passed, 4 failed
```

And from the top-level run of domain_reset_each with +strict_cut:

```
[344928 ns] ERROR port 2: a frame cut by its own port's reset after 98 bytes and 7 preamble bytes ended without TX_ER
FAIL domain_reset_each: 1 errors
strict_cut: 0 frames cut with TX_ER, 0 left whole, 8 resets of an idle line
```

## Counts of frames cut in their last byte

own_reset_cut_counts fails on both MACs for the same four frames, those cut with only their last FCS
byte still to come (919 of 920, 419 of 420, 361 of 362 and 564 of 565 bytes). The MAC counts each of
them in stats.sent and adds its whole length to stats.bytes, although the pins show the frame one byte
short (b59536b) or with its last byte replaced by the error byte (bf0ad78). The difference is exactly
920 + 420 + 362 + 565 = 2,267 bytes and 4 frames. The MAC counts a frame in the cycle in which it
takes the frame's last byte (frame_end in rtl/port/mac_tx.sv), before the byte has passed its output
register and the pad, so a reset in the next cycle cuts a frame that is already counted. The test
stays in as a listed miss until the MAC counts at the pins' side of the cut.

## Checks seen to fail on a bad input

The TX_ER checks fail on the present MAC, above. The idle-line check was run once with
`vvp -n build/unit/port_tx/port_tx_tb.vvp +plant=idle_error`, which drives TX_CTL high for one cycle at
each reset in the gap:

```
  FAIL own_reset_in_gap: a reset 0 byte times into the gap put TX_EN on the idle line for 1 byte times (cycle 220438)
  FAIL own_reset_in_gap: a reset 1 byte times into the gap put TX_EN on the idle line for 1 byte times (cycle 220712)
18 passed, 5 failed
```

## Fixes to the bench during the work

- The first run of the bench with the fix merged failed own_reset_cuts_frame with "frame 319 expected,
  frame 256 sent" and every frame after it. Frame 319 was cut after 11 bytes, so its error byte stood
  in byte 11, where the bench reads the frame number. The bench now reads the number only from bytes
  sent without TX_ER (a8f32c7), and the present MAC still gives 19 passed, 4 failed.
- Icarus built a queue from a concatenation of constants and `length / 2` with wrong entries, so the
  cut targets are now pushed one at a time.

## Not checked

- The check that no frame starts again from the middle of a cut frame was not seen to fail, since no
  MAC at hand does that and no fault was planted for it. A frame number that does not match fails the
  test in any case.
- The top-level idle-line part of +strict_cut was not seen to fail on a bad input.
- Whether a frame is in flight at a port reset in the three top-level tests depends on their traffic.
  In these runs each saw exactly one cut frame, and the other resets found an idle line.
- The fix was run in a scratch merge only. There check-top-smoke and check-top-reset-smoke passed, and
  check-mac-tx-equivalence passed on seeds 1 to 4 in 1 min 24 s. The other top-level tests were not
  run on the fix.
