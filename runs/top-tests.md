# Top-level tests, coverage and netlist smoke

These runs used the top-level testbench at commit 07c31e5 on the design of that commit:
`make top-coverage` ran every named test except `power_up_clear` under Verilator with line coverage,
`power_up_clear` ran alone, and `make top-netlist-smoke` and `make top-xcheck` ran once each.

| Test | Result |
|---|---|
| smoke, latency_behind_long, link_drop_midtraffic, ttl_wrap, ttl_rejected, age_delete_vs_refresh, parity_update_saturates, entry_word_order, rebuild_enforcing, request_hold | pass |
| reset_before_completion, lookup_straddles_ack, reset_during_move, lookup_straddles_move, link_drop_stale_return, link_drop_drain, scanner_never_writes, reset_between_bank_writes | pass |
| power_up_clear (the real clear, then CLEAR: 93.2 ms simulated, 48 minutes) | pass |
| domain_reset_each | fail: a QSPI frame clocked while CS# stays low across a device reset is accepted, because the CS# synchronizer of `qspi_slave.sv` resets to high (review row I17) |
| decision_timeout | fail: a decision timeout releases the frames without a fault, bypass or lookup reset, so blocked keys pass, and the frame FIFOs overflow under the stall (review row F9) |
| top-netlist-smoke (40 frames a port, 8 operations) | pass, with stand-in models for IDDRX1F, ODDRX1F, DELAYG, DP16KD and TRELLIS_IO, which Yosys does not model usably |
| top-xcheck | pass |

Line coverage of the RTL under these tests is 91.9% (2,681 of 2,917 lines). The lowest files are
update_issue.sv (68.9%), lookup_control.sv (79.2%), update_engine.sv (82.6%), mac_tx.sv (83.7%) and
host_port.sv (88.9%).

Latency, first bit in to first bit out: worst 889 ns and mean 765 ns in smoke, worst 848 ns for a
64-byte frame behind 1,518- and 2,048-byte frames, 838 ns on the netlist.

The power-up work is skipped in every test but power_up_clear: both banks are loaded by backdoor and the
update engine's cleared flag and REBUILD_NEEDED are deposited, as each test prints. After a reset no
REBUILD runs, so the table compare accepts counters above the model's, never below. The netlist smoke
skips the expiry phase.
