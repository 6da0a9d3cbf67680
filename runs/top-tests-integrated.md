# Named top-level tests at 396fda8

The top-level testbench was built from 396fda8 with Verilator 5 (`make build/top_tb/sim/Vtop_tb
TOP_TB_JOBS=4`) and every named test of mk/top_tb.mk but rebuild_full was run with
`make -k -j8 top-test-NAME ...`, each test in its own process with seed 1, on the machine that
placed and routed the same commit at the same time. The 33 shorter tests passed within about an
hour. power_up_clear and aging_stale had run for about two hours without finishing when this
record was written; runs of both with the faster testbench waits of 10a9aba were started an hour
later and had not finished either. rebuild_full, which runs for over three hours,
was run on be6509f (runs/top-long-runs.md). Every test runs under the testbench's checker of
transfers into a domain in reset and, from c26a216, its check of return words written into a full
return FIFO.

| Test | Result | Simulated | Figures |
|---|---|---|---|
| smoke | pass | 291 us | 302 frames, worst 1,011 ns, BAD_OPCODE 0 |
| latency_behind_long | pass | 138 us | |
| link_drop_midtraffic | pass | 164 us | |
| ttl_wrap | pass | 139 us | |
| ttl_rejected | pass | 138 us | |
| age_delete_vs_refresh | pass | 303 us | |
| domain_reset_each | pass | 419 us | worst frame 875 ns |
| parity_update_saturates | pass | 157 us | |
| entry_word_order | pass | 235 us | |
| rebuild_enforcing | pass | 79 us | |
| decision_timeout | pass | 242 us | bypass 32,693 ns after the hold, lookup reset pulsed for 255 ns |
| request_hold | pass | 91 us | |
| reset_before_completion | pass | 380 us | |
| lookup_straddles_ack | pass | 64 us | |
| reset_during_move | pass | 910 us | |
| lookup_straddles_move | pass | 124 us | |
| link_drop_stale_return | pass | 235 us | |
| link_drop_drain | pass | 62 us | |
| scanner_never_writes | pass | 184 us | |
| reset_between_bank_writes | pass | 1,344 us | |
| power_up_clear | not finished | | the real power-up clear and a CLEAR, about 93 ms simulated; it passed at be6509f in 3 h 2 min (runs/top-long-runs.md) |
| fail_open_pll_long | pass | 169 us | bypass 29 ns, first frame on every port within 5,373 ns |
| fail_open_pll_short | pass | 145 us | bypass 29 ns, first frame on every port within 5,373 ns |
| fail_open_lookup_clock | pass | 174 us | bypass 4,109 ns, first frame on every port within 9,453 ns |
| fail_open_sram_clock | pass | 174 us | bypass 4,045 ns, first frame on every port within 8,413 ns |
| fail_open_watchdog | pass | 203 us | bypass 8 ns, first frame on every port within 1,623 ns |
| rx_clock_stop | pass | 182 us | |
| reset_smoke | pass | 167 us | bypass 31 ns after the lookup reset, worst frame 878 ns |
| reset_during_move_locked | pass | 910 us | |
| reset_between_bank_writes_locked | pass | 1,344 us | |
| statistics | pass | 2,110 us | 86 of 86 counters as counted at the end |
| registers | pass | 1,664 us | |
| entry_bit_flips | pass | 5,097 us | |
| runt_flood | pass | 4,071 us | see below |
| aging_stale | not finished | | about 80 ms simulated; it passed at be6509f in 2 h 35 min (runs/top-long-runs.md) |

## runt_flood

Four ports of back-to-back 30-byte frames, every one a filter hit, with a 64-byte probe every 16
frames, an operation through the QSPI pins every 9.8 us and the aging scanner running, for 4 ms:

```
result bank=A reads_placed=244953 reads_at_pins=244953 words_in=244953 words_out=244953 most_waiting=5 most_outstanding=14
result bank=B reads_placed=244852 reads_at_pins=244852 words_in=244852 words_out=244852 most_waiting=5 most_outstanding=14
result port=0 requests=9605 request_fifo_max=1
result latency_64 frames=2400 worst_ns=1182 mean_ns=1044 above_target=0
result operations queued=409 completed=409 flood_us=4003 per_second=102150
result frames=38422 lookups_per_us=9.60
result aging removed=60 of 60 scanner_bucket=2854
```

No return word was lost, every probe met the 1.25 us target (worst 1,182 ns, 6 ns more than at
64572f4), and 102,150 operations a second were completed through the pins. The request FIFOs never
held more than one request.

## Not run

rebuild_full was not run on this commit. The netlist smoke test and line coverage were not run on
this commit either (runs/top-long-runs.md has the runs on be6509f).
