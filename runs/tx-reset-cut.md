# Frames cut by the transmitter's own reset

The specification (Frame length and errors, and Reset of each domain) requires a frame that a reset
cuts short to end with TX_ER, and the interface specification (Statistics) counts such a frame in
neither TX_FRAMES nor TX_BYTES. At b59536b the transmit MAC (`rtl/port/mac_tx.sv`) took port_rst[p]
as an asynchronous reset of tx_data, tx_en and tx_er, so a port p reset or a core reset in mid-frame
cleared the slot those flops held and the line simply went idle. README known issue 2 listed it.

## Cause and fix

The slot that the reset clears has already been decided, and when it is the frame's final slot the
counters have already taken the frame. Commit bf0ad78 first sent that slot as an error slot in every
case. The cut-frame checks of runs/tx-reset-cut-test.md then showed four frames counted whole in
TX_FRAMES and TX_BYTES while the pins showed their last FCS byte replaced by the error byte (sent 128
against 124, bytes 23,874 against 21,607). Commit 2f9f0a7 keeps a final slot as it was.

The MAC now loads four flops without reset in every cycle from the same state as its output flops:
whether the slot continues a frame already on the line, whether it ends the frame, whether it errs,
and its data byte. While the reset is asserted, port_tx ORs the slot that they describe into the
pads' inputs, which the reset has cleared. The next edge reloads them from the cleared state, so
exactly one slot is substituted. The MAC's own outputs and counters are unchanged cycle for cycle,
no flop is added to the frame path, and the Latency figures of the specification stand.

## Behaviour at the pins

A reset (port p or core) that rises between the core_clk edges that register slot n and slot n + 1
in the MAC gives the following on the RGMII pins. Transfers before slot n are unchanged, and slot n
is the transfer that the pads take at the first edge inside the reset.

| Slot n was | Transfer n on the pins |
|---|---|
| a preamble byte after the first, the SFD, or a data or FCS byte that is not the frame's last | TX_EN and TX_ER: TX_CTL high on the rising edge and low on the falling edge, TXD 0 |
| the frame's last byte, or the error slot that ends an errored or over-long frame | sent unchanged, so the frame leaves whole |
| the first preamble byte of a frame, or a gap slot | idle |

Every transfer after slot n is idle until the reset ends. A frame that ends with the substituted
error slot counts in neither TX_FRAMES nor TX_BYTES, and a frame that leaves whole counts as usual.
After the reset the MAC counts its inter-frame gap from zero. Its buffer and the hold queue's output
register were cleared with it, so the next frame starts at its own metadata word and no frame
continues from the middle.

## Results

port_tx out of context, `make pnr-port-tx SEED=n` (Yosys 0.69, nextpnr-ecp5 0.11.1, 166 MHz aim).
The latest MAC input is the latest arrival at a flip-flop whose cell name begins with `mac.`, read
from the detailed timing report.

| Seed | b59536b (MHz) | latest MAC input | 2f9f0a7 (MHz) | latest MAC input | Critical path at 2f9f0a7 |
|---|---|---|---|---|---|
| 1 | 175.38 | 4.82 ns | 180.57 | 4.97 ns | frame memory DOB to capture register (5.54 ns) |
| 2 | 175.84 | 5.13 ns | 169.64 | 4.86 ns | hold queue, `release_frame` through the outstanding count (5.90 ns, 3.55 ns routing) |
| 3 | 176.49 | 4.65 ns | 183.42 | 4.59 ns | hold queue, `release_frame` through the outstanding count (5.45 ns) |
| 4 | 180.47 | 4.89 ns | 187.55 | 5.02 ns | scoreboard block RAM DOB to its read register (5.33 ns) |

Every run reports no hold violation. At bf0ad78 the four seeds gave 174.40, 180.28, 182.78 and
179.99 MHz. Seed 2 lost 6.2 MHz in hold queue logic that the change does not
touch, as placement moved. `make check-synth-port-tx` gives 662 LUT4 and 947 TRELLIS_FF at 2f9f0a7,
against 657 and 936 at b59536b (223 CCU2C, 44 TRELLIS_DPR16X4, 9 DP16KD and 6 ODDRX1F in both). On
seed 1 nextpnr places 1,485 TRELLIS_COMB and 957 TRELLIS_FF (1,471 and 946 at b59536b).

Checks at 2f9f0a7: check-lint-port-tx, check-lint-top, check-synth-port-tx, check-port-tx-smoke,
check-unit-port-tx (19 passed, 0 failed), check-port-events, check-top-units, check-top-xcheck (every
control output 0 or 1 after each reset) and check-mac-tx-equivalence (seeds 1 to 4, no difference from
the MAC of be6509f) pass. transmitter_reset_mid_frame now prints

    note: frame 299 cut by the transmitter's own reset after 415 bytes,    with TX_ER

where b59536b printed `after 414 bytes, without TX_ER`.

The cut-frame checks (ee0c84b) were run on a merge of 2f9f0a7 with that commit:

| Check | b59536b | bf0ad78 | 2f9f0a7 |
|---|---|---|---|
| check-unit-port-tx | 19 passed, 4 failed | 22 passed, 1 failed | 23 passed, 0 failed |
| own_reset_cut_counts | fail | fail, 4 frames cut in their last byte counted whole | pass |
| top-test-domain_reset_each_strict_cut | fail | pass | pass, 1 frame cut with TX_ER, 8 resets of an idle line |
| top-test-link_drop_midtraffic_strict_cut | fail | pass | pass, 1 frame cut with TX_ER, 4 resets of an idle line |
| top-test-rx_clock_stop_strict_cut | fail | pass | pass, 1 frame cut with TX_ER, 4 resets of an idle line |

With 2f9f0a7 each sweep of own_reset_cuts_frame and core_reset_cuts_frame put 4 cuts in the
preamble, 8 in early data, 18 in late data and 6 in the FCS, and left 4 frames whole, the two more
being the frames whose final byte was already registered. check-top-smoke, check-top-reset-smoke,
top-test-domain_reset_each and top-test-link_drop_midtraffic pass on the same merge, and passed at
bf0ad78 on its own, with the same frame counts and latencies in both runs. The smoke figures (302
frames, worst 1,011 ns) are those of runs/top-tests-release.md.

The whole design synthesizes at 2f9f0a7 to 22,740 LUT4 cells (32,096 LUT4 in all) and 19,209
TRELLIS_FF, against 22,710 and 19,165 at 958eb62, whose RTL is that of b59536b.

## Not checked

- The substituted slot reaches the pads through one LUT from port_rst[p]. In the whole design that
  is a timed core_clk path from the reset synchronizer's flop, but the synchronizer asserts its
  output asynchronously, and nextpnr times neither that assertion nor its sum with the path to the
  pads. The slot is right only if the reset settles before the next edge, which the asynchronous
  clear of every other flop of the MAC also assumes. Out of context core_rst is a primary input, so
  the path is not timed there at all.
- The whole design did not route. `make pnr-top SEED=1 PNR_TIMEOUT=60m` at 2f9f0a7 placed the
  design, but after 2,128 s of routing 17,643 arcs were still left at iteration 204,000, and the
  run stopped at its 60-minute limit with no report (`pnr-s1: command failed with exit 124 after
  3600 s`). The seeds of 958eb62 took 970 to 1,156 s in all (runs/pnr-unlock-sequence.md). The
  machine was running four other routings at the same time, which slows the run but does not change
  the router's iterations. Whether the change or the seed causes the stall was not found, so core_clk
  and the path from port_rst to the pads are not timed in place. The estimates after placement were
  108.19 MHz for osc_clk (core_clk), 63.80 MHz for lookup_clk and 142.15 MHz for sram_clk.
- The netlist smoke test, coverage and the other named top-level tests were not run.
- The top-level checker fails any frame whose preamble is not seven bytes, so a frame cut in its
  preamble at the top level would be reported as a bad preamble rather than as a cut. The unit
  checks cover that case.
