# Release summary cases

The folder good/ holds a release folder as `make release` leaves it (manifest.json, and for each job its
console log, its status and the files copied from its run), for a few items of the release. `make
check-release-summary` runs the summary on it and requires a pass, then makes one copy for each row of
broken.tsv, breaks it as the row says and requires the summary to fail with the row's reason. The
summary always runs on a copy, in the build folder.

## Origin of the files

The files come from runs of commits 135198e and 7503a78, whose RTL is that of 958eb62, and are kept
whole as the runs wrote them, except where the table says otherwise.

| Job | Source |
|---|---|
| top-tb-build, synth, pnr-seed-1, bit, pnr-host, top-xcheck, model, studies, formal-async-fifo, top-test-link_drop_drain | `make release RELEASE_CORES=2 RELEASE_ONLY=...` on 135198e, the first run of runs/release-summary-check.md, with its manifest |
| top-test-latency_worst, top-test-runt_flood, top-test-fail_open_watchdog, model-faults | `make -o build/top_tb/sim/Vtop_tb top-test-NAME` and `make model-faults` on the same checkout, outside the scheduler. Their manifest entries and status files were written afterwards from those runs' exit status and times, which are exact to the minute for latency_worst and runt_flood (their start was read from the process list) |
| pnr-lookup, pnr-port-rx, pnr-port-tx, pnr-sram, pnr-update | `make release RELEASE_CORES=2 RELEASE_ONLY=...` on 7503a78, the second run of runs/release-summary-check.md, whose manifest entries were added to the first |
| top-test-line_rate_min | the lines that `make top-test-line_rate_min` printed in a run at 7a7b103, a commit that added the line-rate tests, on the same machine. Its status file was written from that run's exit status, wall time and the time its log was written |
| top-test-line_rate_mix | written from the fixed interface of the line-rate figure lines, not output of a run. The log says so in its first line. |

Items of the release that are not in the set: pnr-seed-2 to 4, top-coverage and the netlist smoke
test. The seeds share their parser with pnr-seed-1, and the netlist smoke log is read like a
top-level test log. The coverage parser was tried only on the output of the make file's own awk
script over a small coverage file, which is not kept.

The folder extra/ holds line_rate_mix_7a7b103.log, the lines that line_rate_mix printed in the same
run at 7a7b103. That run failed (no port shrank an inter-frame gap in the mix phase), so the log
serves as a real broken input rather than part of the good set.

## broken.tsv

Each row has five tab-separated fields: the case name, the action, the file inside the copy, the
action's argument and a text that the summary's output must contain. The actions are:

| Action | Argument |
|---|---|
| remove | none (`-`) |
| truncate | number of lines kept |
| replace | `OLD => NEW`, a regular expression and its replacement, every occurrence, with `\n` for a line break |
| delete | regular expression of the lines removed |
| json | `KEY=VALUE` set in a JSON file, the value in JSON |
| copy | a file of this folder that replaces the file |
