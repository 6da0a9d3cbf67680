#!/usr/bin/env python3
# Release runs and summary
import argparse
import contextlib
import datetime
import io
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import report as flow_report  # noqa: E402


class SummaryError(Exception):
    pass


# Expected wall minutes of the top-level tests that run longer than a few minutes
# The figures come from the run records, and those of the line-rate and drift tests are allowances.
TEST_MINUTES = {
    "rebuild_full": 209,
    "power_up_clear": 81,
    "aging_stale": 69,
    "line_rate_min": 40,
    "line_rate_mix": 40,
    "fail_open_pll_long_drift": 15,
    "fail_open_pll_short_drift": 15,
    "runt_flood": 8,
    "latency_worst": 10,
    "entry_bit_flips": 8,
    "statistics": 6,
    "registers": 6,
}
TEST_DEFAULT_MINUTES = 5

# Clock bars of the specification, by the name that flow/report.py prints
CLOCK_BARS = [
    ("osc_clk", "core_clk", 125.0),
    ("lookup_clk", "lookup_clk", 90.0),
    ("sram_clk", "sram_clk", 150.0),
    ("clocks.sram_clk_free", "sram_clk before its gate", 150.0),
    ("rgmii_rxc[0]", "rx_clk of port 0", 125.0),
    ("rgmii_rxc[1]", "rx_clk of port 1", 125.0),
    ("rgmii_rxc[2]", "rx_clk of port 2", 125.0),
    ("rgmii_rxc[3]", "rx_clk of port 3", 125.0),
    ("forward_clk[0]", "forward_clk of bank A", 150.0),
    ("forward_clk[1]", "forward_clk of bank B", 150.0),
]

# Out-of-context bars, a third or more above each unit's clock
OOC_BARS = {
    "pnr-host": 166.0,
    "pnr-lookup": 120.0,
    "pnr-port-rx": 166.0,
    "pnr-port-tx": 166.0,
    "pnr-sram": 200.0,
    "pnr-update": 120.0,
}
OOC_CLOCKS = {"pnr-sram": 2}

LATENCY_LIMIT_NS = 2000
FAIL_OPEN_LIMIT_NS = 1000000
COVERAGE_BAR = 90.0
FALSE_POSITIVE_BAR = 1.0
UPDATE_BAR = 100000
SRAM_ACCESS_BAR = 210000000
LOOKUP_RATE = 5950000
MODEL_SECONDS_BAR = 300
STUDY_WORKLOADS = 4


# Job table
class Job:
    def __init__(self, name, kind, make, minutes, cores, memory, needs=(), timeout=None, artifacts=(), extra=None):
        self.name = name
        self.kind = kind
        self.make = list(make)
        self.minutes = minutes
        self.cores = cores
        self.memory = memory
        self.needs = list(needs)
        self.timeout = timeout if timeout is not None else int(max(2 * minutes, minutes + 30) * 60)
        self.artifacts = list(artifacts)
        self.extra = extra or {}

    def record(self):
        return {"name": self.name, "kind": self.kind, "make": self.make, "minutes": self.minutes,
                "cores": self.cores, "memory": self.memory, "needs": self.needs, "timeout": self.timeout,
                "artifacts": self.artifacts, "extra": self.extra}


def make_items(build):
    output = subprocess.run(["make", "--no-print-directory", "-s", "BUILD=" + build, "release-items"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if output.returncode != 0:
        raise SummaryError("make release-items failed:\n" + output.stdout)
    items = {"test": [], "coverage-test": [], "formal-task": [], "formal-fault": [], "bar": {}}
    for line in output.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "test" and len(fields) == 4:
            items["test"].append((fields[1], int(fields[2]), fields[3]))
        elif key in ("coverage-test", "formal-task", "formal-fault") and len(fields) == 2:
            items[key].append(fields[1])
        elif key == "bar" and len(fields) == 3:
            items["bar"][fields[1]] = float(fields[2])
        elif key in ("commit", "pnr-timeout") and len(fields) == 2:
            items[key] = fields[1]
        elif key == "pnr-seeds" and len(fields) > 1:
            items[key] = fields[1:]
        else:
            raise SummaryError("cannot parse a line of make release-items: " + line)
    for key in ("test", "coverage-test", "formal-task", "formal-fault"):
        if not items[key]:
            raise SummaryError("make release-items printed no %s" % key)
    if sorted(items["bar"]) != sorted(OOC_BARS):
        raise SummaryError("make release-items printed bars for %s" % ", ".join(sorted(items["bar"])))
    return items


def model_faults():
    faults = []
    with open("murphi/faults.txt") as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                faults.append("%s-%s" % (fields[0], fields[1]))
    return faults


# Time limit as timeout(1) reads it
def seconds(limit):
    match = re.fullmatch(r"([0-9.]+)([smhd]?)", limit)
    if not match:
        raise SummaryError("cannot read the time limit %r" % limit)
    return int(float(match.group(1)) * {"": 1, "s": 1, "m": 60, "h": 3600, "d": 86400}[match.group(2)])


def build_jobs(build, items, cores):
    jobs = []
    tb = build + "/top_tb"
    # A Verilator build takes at most four cores and half of those given
    verilator = max(1, min(4, cores // 2))
    timeout = items.get("pnr-timeout", "90m")

    # Testbench first, then the long tests on it, longest first
    jobs.append(Job("top-tb-build", "build", [tb + "/sim/Vtop_tb", "TOP_TB_JOBS=%d" % verilator], 20,
                    verilator, 8))
    for test, limit, runs_as in items["test"]:
        minutes = TEST_MINUTES.get(test, TEST_DEFAULT_MINUTES)
        # The testbench is taken as built, so that no test starts a build of its own
        jobs.append(Job("top-test-" + test, "test", ["-o", tb + "/sim/Vtop_tb", "top-test-" + test], minutes, 1, 1,
                        needs=["top-tb-build"], timeout=max(limit + 600, 3 * minutes * 60),
                        artifacts=[tb + "/" + test + ".log"], extra={"test": test, "runs_as": runs_as}))

    # Synthesis, the seeds, and the bitstream from the routed seed 1
    jobs.append(Job("synth", "synth", ["synth"], 6, 1, 4))
    for seed in items.get("pnr-seeds", ["1", "2", "3", "4"]):
        jobs.append(Job("pnr-seed-" + seed, "pnr", ["pnr-seed-" + seed, "PNR_TIMEOUT=" + timeout], 27, 1, 4,
                        needs=["synth"], timeout=seconds(timeout) + 600, extra={"seed": seed}))
    jobs.append(Job("bit", "bit", ["bit", "SEED=1", "PNR_TIMEOUT=" + timeout], 2, 1, 4, needs=["pnr-seed-1"]))

    # Units out of context
    # nextpnr picks its own thread count where the make file gives none, so those jobs hold two cores.
    ooc = [("pnr-host", 1, build + "/host/ooc-s1/nextpnr.log", 5),
           ("pnr-lookup", 2, build + "/lookup/ooc.log", 10),
           ("pnr-port-rx", 2, build + "/port_rx/ooc.log", 3),
           ("pnr-port-tx", 2, build + "/port-tx/ooc-s1/nextpnr.log", 3),
           ("pnr-sram", 2, build + "/sram/ooc.log", 3),
           ("pnr-update", 2, build + "/update/ooc.log", 5)]
    for target, cores, log, minutes in ooc:
        jobs.append(Job(target, "ooc", [target, "SEED=1"], minutes, cores, 3, artifacts=[log],
                        extra={"bar": items["bar"][target]}))

    # Coverage, the netlist and the four-state run
    jobs.append(Job("top-coverage", "coverage", ["top-coverage", "TOP_TB_JOBS=%d" % verilator], 45, verilator, 8,
                    extra={"tests": items["coverage-test"]}))
    jobs.append(Job("top-netlist-smoke", "netlist", ["top-netlist-smoke", "TOP_TB_JOBS=%d" % verilator], 45,
                    verilator, 8,
                    artifacts=[tb + "/netlist/smoke.log"], extra={"test": "smoke"}))
    jobs.append(Job("top-xcheck", "xcheck", ["top-xcheck"], 2, 1, 2))

    # Models and proofs
    jobs.append(Job("model", "model", ["model"], 5, 1, 4))
    jobs.append(Job("model-faults", "model-faults", ["model-faults"], 25, 1, 4, extra={"faults": model_faults()}))
    jobs.append(Job("studies", "studies", ["release-studies"], 5, 1, 4,
                    artifacts=[build + "/release/model-studies.md"]))
    jobs.append(Job("formal-async-fifo", "formal", ["formal-async-fifo"], 75, 1, 4,
                    extra={"tasks": items["formal-task"], "faults": items["formal-fault"]}))
    return jobs


# Longest remaining path through a job and the jobs that need it
def tails(jobs):
    by_name = {job.name: job for job in jobs}
    memo = {}

    def tail(name):
        if name not in memo:
            after = [tail(job.name) for job in jobs if name in job.needs]
            memo[name] = by_name[name].minutes + max(after, default=0)
        return memo[name]

    return {job.name: tail(job.name) for job in jobs}


def order(jobs):
    weight = tails(jobs)
    return sorted(jobs, key=lambda job: (-weight[job.name], job.name))


# Plan the run with the expected times, as the scheduler would run it
def plan(jobs, cores, memory):
    pending = order(jobs)
    running = []
    done = {}
    now = 0.0
    rows = []
    peak = 0
    held_peak = 0
    while pending or running:
        for job in list(pending):
            if any(need not in done for need in job.needs):
                continue
            used = sum(item.cores for item, _ in running)
            held = sum(item.memory for item, _ in running)
            if used + job.cores <= cores and held + job.memory <= memory:
                pending.remove(job)
                running.append((job, now + job.minutes))
                rows.append((job, now, now + job.minutes))
        peak = max(peak, sum(item.cores for item, _ in running))
        held_peak = max(held_peak, sum(item.memory for item, _ in running))
        if not running:
            raise SummaryError("jobs wait on jobs that never run: " + ", ".join(job.name for job in pending))
        running.sort(key=lambda pair: pair[1])
        job, end = running.pop(0)
        now = end
        done[job.name] = end
    return rows, now, peak, held_peak


def dry_run(jobs, cores, memory):
    rows, total, peak, held = plan(jobs, cores, memory)
    print("release: %d jobs on %d cores and %d GiB, in the order they start" % (len(jobs), cores, memory))
    print("  %-42s %5s %5s %8s %8s %8s  %s" % ("job", "cores", "GiB", "expected", "start", "time-out", "command"))
    for job, start, _ in rows:
        print("  %-42s %5d %5d %6.0f m %6.0f m %6.0f m  make %s" % (job.name, job.cores, job.memory, job.minutes,
                                                              start, job.timeout / 60, " ".join(job.make)))
    print("release: expected wall time %.0f min (%.1f h), at most %d cores and %d GiB taken at once"
          % (total, total / 60, peak, held))


def git_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], stdout=subprocess.PIPE, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], stdout=subprocess.PIPE, text=True).stdout
    return head, [line for line in status.splitlines() if line.strip()]


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def run(args):
    items = make_items(args.build)
    jobs = build_jobs(args.build, items, args.cores)
    scope = "release"
    if args.only:
        unknown = [name for name in args.only if name not in {job.name for job in jobs}]
        if unknown:
            print("release: no job named %s" % ", ".join(unknown))
            return 1
        jobs = [job for job in jobs if job.name in args.only]
        for job in jobs:
            job.needs = [need for need in job.needs if need in args.only]
        scope = "partial"
    too_wide = [job.name for job in jobs if job.cores > args.cores or job.memory > args.memory]
    if too_wide:
        print("release: %s need more than %d cores or %d GiB" % (", ".join(too_wide), args.cores, args.memory))
        return 1
    if args.dry_run:
        dry_run(jobs, args.cores, args.memory)
        return 0

    folder = os.path.join(args.build, "release")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    head, dirty = git_state()
    manifest = {"commit": head, "dirty_at_start": dirty, "scope": scope, "cores": args.cores,
                "memory": args.memory, "start": time.time(), "jobs": [job.record() for job in jobs],
                "tests": [test for test, _, _ in items["test"]]}
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    print("release: %s at %s%s, %d jobs on %d cores" % (scope, head[:12], "" if not dirty else " (tree not clean)",
                                                      len(jobs), args.cores), flush=True)

    pending = order(jobs)
    running = {}
    results = {}
    signal.signal(signal.SIGTERM, interrupted)
    try:
        schedule(folder, pending, running, results, args)
    except KeyboardInterrupt:
        # Stop the jobs still running, each by its own process group
        for pid in running:
            stop(pid, signal.SIGTERM)
        print("release: stopped, %d running jobs ended without a verdict" % len(running))
        return 1

    head_end, dirty_end = git_state()
    manifest["end"] = time.time()
    manifest["commit_at_end"] = head_end
    manifest["dirty_at_end"] = dirty_end
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    return summary_checked(folder)


def interrupted(signum, frame):
    raise KeyboardInterrupt


def stop(group, number):
    try:
        os.killpg(group, number)
    except ProcessLookupError:
        pass


# Start jobs in order whenever their cores, memory and needs allow, and collect them as they end
def schedule(folder, pending, running, results, args):
    while pending or running:
        for job in list(pending):
            failed = [need for need in job.needs if need in results and results[need]["exit"] != 0]
            if failed:
                pending.remove(job)
                results[job.name] = {"exit": None, "not_run": "%s did not pass" % ", ".join(failed)}
                write_status(folder, job, results[job.name])
                print("release: %s not run, %s did not pass" % (job.name, ", ".join(failed)), flush=True)
                continue
            if any(need not in results for need in job.needs):
                continue
            used = sum(item[0].cores for item in running.values())
            held = sum(item[0].memory for item in running.values())
            if used + job.cores > args.cores or held + job.memory > args.memory:
                continue
            pending.remove(job)
            log = open(os.path.join(folder, job.name + ".log"), "w")
            begin = time.time()
            process = subprocess.Popen(["make", "--no-print-directory", "BUILD=" + args.build] + job.make,
                                       stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[process.pid] = (job, process, log, begin)
            print("release: start %s (%d core%s, expected %.0f min, time-out %.0f min)"
                  % (job.name, job.cores, "" if job.cores == 1 else "s", job.minutes, job.timeout / 60), flush=True)
        time.sleep(2)

        for pid, (job, process, log, begin) in list(running.items()):
            now = time.time()
            timed_out = False
            if process.poll() is None:
                if now - begin <= job.timeout:
                    continue
                stop(pid, signal.SIGTERM)
                try:
                    process.wait(60)
                except subprocess.TimeoutExpired:
                    stop(pid, signal.SIGKILL)
                    process.wait()
                timed_out = True
            log.close()
            del running[pid]
            end = time.time()
            result = {"exit": process.returncode, "timed_out": timed_out, "start": begin, "end": end,
                      "wall": end - begin, "copied": [], "stale": []}
            keep_artifacts(folder, job, begin, result)
            results[job.name] = result
            write_status(folder, job, result)
            verdict = "time-out" if timed_out else "pass" if process.returncode == 0 else "FAIL"
            print("release: end %s, %s (exit %s) after %.1f min; %d running, %d waiting"
                  % (job.name, verdict, process.returncode, (end - begin) / 60, len(running), len(pending)),
                  flush=True)


# Copy the files a job wrote into the release folder, but never one left by an earlier run
def keep_artifacts(folder, job, begin, result):
    target = os.path.join(folder, job.name + ".files")
    for path in job.artifacts:
        if os.path.isfile(path) and os.path.getmtime(path) >= begin - 1:
            os.makedirs(target, exist_ok=True)
            shutil.copy(path, os.path.join(target, os.path.basename(path)))
            result["copied"].append(os.path.basename(path))
        elif os.path.isfile(path):
            result["stale"].append(path)


def write_status(folder, job, result):
    with open(os.path.join(folder, job.name + ".status.json"), "w") as handle:
        json.dump(result, handle, indent=1)


# Summary
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def number(text, what):
    if not re.fullmatch(NUMBER, text):
        raise SummaryError("%s: %r is not a plain number" % (what, text))
    return float(text)


def read_lines(path, what):
    if not os.path.isfile(path):
        raise SummaryError("%s: %s is missing" % (what, os.path.basename(path)))
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


class Item:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.problems = []

    def figure(self, label, value, bar, ok):
        self.rows.append((label, value, bar, ok))
        if not ok:
            self.problems.append("%s: %s: %s against %s" % (self.name, label, value, bar))

    def fail(self, problem):
        self.problems.append(problem)


def mhz(value):
    return "%.2f MHz" % value


def section(lines, title, what):
    if title not in lines:
        raise SummaryError("%s: no section %r" % (what, title))
    start = lines.index(title) + 1
    end = start
    while end < len(lines) and lines[end].startswith("  "):
        end += 1
    return lines[start:end]


def check_stage_lines(item, lines, stage):
    for line in lines:
        if line.startswith(stage + ": ") and not re.match(
                r"^%s: (running .*|done in [0-9]+ s, stamp [0-9a-f]{12}|"
                r"inputs unchanged \([0-9a-f]{12}\), keeping .*)$" % re.escape(stage), line):
            item.fail("%s: %s" % (item.name, line))


def parse_synth(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    check_stage_lines(item, lines, "synth")
    rows = {}
    for line in section(lines, "synthesis utilization", item.name):
        match = re.fullmatch(r"  (.+?)\s+([0-9]+)", line)
        if not match:
            raise SummaryError("%s: cannot parse %r" % (item.name, line))
        rows[match.group(1)] = int(match.group(2))
    for needed in ("LUT4 in total", "TRELLIS_FF", "DP16KD"):
        if needed not in rows:
            raise SummaryError("%s: no %s row" % (item.name, needed))
    item.figure("LUT4 in total", "{:,}".format(rows["LUT4 in total"]), "83,640 on the device",
                rows["LUT4 in total"] <= 83640)
    item.figure("flip-flops, block RAMs", "{:,}, {}".format(rows["TRELLIS_FF"], rows["DP16KD"]), "208 DP16KD",
                rows["DP16KD"] <= 208)
    for line in lines:
        if line.startswith("FAIL"):
            item.fail(line)


def parse_pnr(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    seed = job["extra"]["seed"]
    check_stage_lines(item, lines, "pnr-s" + seed)
    clocks = {}
    for line in section(lines, "clock figures after routing", item.name):
        match = re.fullmatch(r"  (\S+(?: -> \S+)?)\s+(%s)\s+(%s)\s+(PASS|FAIL)" % (NUMBER, NUMBER), line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
        elif re.fullmatch(r"  clock\s+achieved\s+target\s+result", line):
            continue
        else:
            raise SummaryError("%s: cannot parse %r" % (item.name, line))
    for net, label, bar in CLOCK_BARS:
        if net not in clocks:
            item.fail("%s: no figure for %s (%s)" % (item.name, net, label))
            continue
        achieved, target, verdict = clocks[net]
        item.figure(label, mhz(achieved), "%.0f MHz" % bar, achieved >= bar and verdict == "PASS")
        if target + 0.05 < bar:
            item.fail("%s: %s is constrained to %.2f MHz, below the %.0f MHz of the specification"
                      % (item.name, net, target, bar))

    hold = section(lines, "hold after routing", item.name)
    match = re.fullmatch(r"  violations: ([0-9]+) .*", hold[0]) if hold else None
    if not match:
        raise SummaryError("%s: no hold count" % item.name)
    item.figure("hold violations", match.group(1), "none", match.group(1) == "0")

    crossings = section(lines, "cross-domain paths as reported (worst path of each pair)", item.name)
    over = [line for line in crossings if line.endswith("OVER")]
    for line in crossings[1:]:
        if not re.fullmatch(r"  .+?\s+(%s)\s+(%s|pin|related)(  OVER)?" % (NUMBER, NUMBER), line):
            raise SummaryError("%s: cannot parse %r" % (item.name, line))
    item.figure("crossings within their bound", "%d of %d" % (len(crossings) - 1 - len(over), len(crossings) - 1),
                "every one", not over)
    section(lines, "SRAM DQ cells to their first fabric flip-flop (routing only)", item.name)
    section(lines, "utilization", item.name)
    sram_ok = "check-sram-io: every SRAM pin and bound as the budget requires" in lines
    item.figure("SRAM I/O cells and bounds", "met" if sram_ok else "not shown", "flow/check_sram_io.py", sram_ok)
    for line in lines:
        if line.startswith("FAIL"):
            item.fail("%s: %s" % (item.name, line))


def parse_bit(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    check_stage_lines(item, lines, "pnr-s1")
    check_stage_lines(item, lines, "bit-s1")
    kept = any(line.startswith("pnr-s1: inputs unchanged") for line in lines)
    routed = any(line.startswith("pnr-s1: running") for line in lines)
    item.figure("routed seed 1", "kept" if kept and not routed else "routed again" if routed else "not shown",
                "kept from pnr-seed-1", kept and not routed)
    packed = [line for line in lines if re.match(r"^bit-s1: (done in|inputs unchanged)", line)]
    item.figure("bitstream", "packed" if packed else "not shown", "packed", bool(packed))


def parse_ooc(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    bar = OOC_BARS[item.name]
    if job["extra"].get("bar") != bar:
        item.fail("%s: the make file's bar is %s MHz, the release's %.0f" % (item.name, job["extra"].get("bar"), bar))
    log = read_lines(os.path.join(folder, job["name"] + ".files", os.path.basename(job["artifacts"][0])), item.name)
    try:
        final = flow_report.routed_section(log)
        figures, _ = flow_report.routed_figures(final)
        with contextlib.redirect_stdout(io.StringIO()):
            hold = flow_report.routed_hold(final)
    except flow_report.ReportError as error:
        raise SummaryError("%s: %s" % (item.name, error))
    clocks = {name: value for name, value in figures.items() if " -> " not in name}
    wanted = OOC_CLOCKS.get(item.name, 1)
    if len(clocks) < wanted:
        item.fail("%s: %d clock%s after routing, expected %d" % (item.name, len(clocks),
                                                                 "" if len(clocks) == 1 else "s", wanted))
    for name in sorted(clocks):
        item.figure(name, mhz(clocks[name][0]), "%.0f MHz" % bar, clocks[name][0] >= bar)
    item.figure("hold", hold[0] if hold else "no violation", "no violation", not hold)
    for line in lines:
        if line.startswith("FAIL") or re.search(r" MHz is below ", line):
            item.fail("%s: %s" % (item.name, line))


# Figure lines of the line-rate tests
LINE_RATE_KEYS = {
    "lookups": ["phase", "frames", "sim_us", "per_second", "offered_per_second"],
    "frames": ["phase", "sent", "forwarded", "dropped", "lost", "cut"],
    "verdicts": ["phase", "checked", "mismatches"],
    "latency_64": ["phase", "frames", "worst_ns", "mean_ns", "above_target"],
    "hold_queue": ["phase", "port", "deepest", "capacity"],
    "request_fifo": ["phase", "port", "deepest", "capacity"],
    "operations": ["phase", "completed", "per_second"],
    "exact_share": ["phase", "clean", "reached", "top_percent", "model_percent"],
    "sram": ["phase", "bank", "accesses", "per_second"],
    "gap": ["phase", "port", "shrunk", "min_bytes"],
    "wall": ["phase", "seconds"],
}
LINE_RATE_PHASES = {"line_rate_min": ["min"], "line_rate_mix": ["long", "mix"]}
PER_PORT = ("hold_queue", "request_fifo", "gap")

# The flood's aging line, which the line-rate tests print too
AGING_LINE = r"aging removed=[0-9]+ of [0-9]+ scanner_bucket=-?[0-9]+"

RUNT_FLOOD_KEYS = {
    "bank": ["bank", "reads_placed", "reads_at_pins", "words_in", "words_out", "most_waiting", "most_outstanding"],
    "port": ["port", "requests", "request_fifo_max"],
    "latency_64": ["frames", "worst_ns", "mean_ns", "above_target"],
    "operations": ["queued", "completed", "flood_us", "per_second"],
    "frames": ["frames", "lookups_per_us"],
}
TALLY = r"probes=(?:0|[0-9]+ worst_ns=[0-9]+ mean_ns=[0-9]+ in_line=[0-9]+ update_filter=[0-9]+ " \
        r"update_bucket=[0-9]+ update_both=[0-9]+)"
LATENCY_WORST_LINES = [
    r"updates operations=[0-9]+ completed=[0-9]+ moves=[0-9]+ per_second=[0-9]+ engine_busy=[0-9.]+%",
    r"update groups bank A [0-9]+ \([0-9]+ bucket reads\), bank B [0-9]+ \([0-9]+ bucket reads\)",
    r"update group spacing, start to start in either bank \(L:groups\)( (over 64|[0-9]+):[0-9]+)*",
    r"read round trip, placement to the word at the scheduler \(L:reads\)( [0-9]+:[0-9]+)*",
    r"offset [0-9]+-[0-9]+ ns " + TALLY,
    r"stagger [0-9]+ ns " + TALLY,
    r"place [0-9] in line, every frame: " + TALLY,
    r"probe lookup cycles, arrival to decision \(L:probes\)( [0-9]+:[0-9]+)*",
    r"probes " + TALLY,
    r"contention( [a-z_]+=[0-9]+)+",
    r"worst probe .* in burst [0-9]+ \(offset [0-9]+ ps, stagger [0-9]+ ps\): [0-9]+ ns, place [0-9] in line.*",
    r"worst probe lookup side: [0-9]+ L from arrival to decision, [0-9]+ L from taken, .*",
    r"worst probe (filter|bucket) phase: bank [AB], .*",
]


def key_values(text, keys, what):
    pairs = text.split()
    if [pair.split("=", 1)[0] for pair in pairs] != keys or any("=" not in pair for pair in pairs):
        raise SummaryError("%s: keys %s, expected %s" % (what, " ".join(pair.split("=", 1)[0] for pair in pairs),
                                                         " ".join(keys)))
    values = {}
    for pair in pairs:
        key, value = pair.split("=", 1)
        if key == "phase":
            values[key] = value
        elif key == "bank":
            if value not in ("A", "B"):
                raise SummaryError("%s: bank %r" % (what, value))
            values[key] = value
        else:
            values[key] = number(value, what)
    return values


def parse_test_log(item, test, lines):
    prefix = re.compile(r"^\[([0-9]+) ns\] %s: (.*)$" % re.escape(test))
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
    if verdicts != ["PASS " + test]:
        if not verdicts:
            raise SummaryError("%s: no PASS or FAIL line" % item.name)
        item.fail("%s: %s" % (item.name, verdicts[-1]))
    for line in lines:
        if re.match(r"^(%Error|%Fatal|%Warning-.*Assertion)|Assertion failed|Segmentation fault|Aborted", line):
            item.fail("%s: %s" % (item.name, line))
        elif re.match(r"^\[[0-9]+ ns\] ERROR ", line):
            item.fail("%s: %s" % (item.name, line))

    notes = []
    for line in lines:
        match = prefix.match(line)
        if match:
            notes.append(match.group(2))

    # Tallies printed by every test at its end
    sent = forwarded = dropped = lost = 0
    ports = set()
    for note in notes:
        match = re.fullmatch(r"port ([0-3]): ([0-9]+) frames in, ([0-9]+) forwarded, ([0-9]+) dropped, "
                             r"([0-9]+) lost or cut", note)
        if match:
            ports.add(int(match.group(1)))
            sent += int(match.group(2))
            forwarded += int(match.group(3))
            dropped += int(match.group(4))
            lost += int(match.group(5))
        elif re.match(r"port [0-9]+: [0-9]+ frames in", note):
            raise SummaryError("%s: cannot parse %r" % (item.name, note))
    if ports != {0, 1, 2, 3}:
        raise SummaryError("%s: frame tallies for ports %s, expected 0 to 3" % (item.name, sorted(ports)))
    item.figure("frames in, forwarded, dropped, lost or cut", "%d, %d, %d, %d" % (sent, forwarded, dropped, lost),
                "as the test requires", True)
    if not any(re.fullmatch(r"operations: [0-9]+ completions at the bridge", note) for note in notes):
        raise SummaryError("%s: no operations tally" % item.name)
    for note in notes:
        if note.startswith("latency of 64-byte frames:"):
            match = re.fullmatch(r"latency of 64-byte frames: ([0-9]+) frames, worst ([0-9]+) ns", note)
            if not match:
                raise SummaryError("%s: cannot parse %r" % (item.name, note))
            worst = int(match.group(2))
            item.figure("64-byte latency, worst of %s" % match.group(1), "%d ns" % worst, "%d ns" % LATENCY_LIMIT_NS,
                        worst <= LATENCY_LIMIT_NS)

    # Fail-open figures
    opened = 0
    for note in notes:
        if not note.startswith("fail_open "):
            continue
        match = re.fullmatch(r"fail_open cause=(\S+) bypass_ns=([0-9]+) first_frame_ns port0=([0-9]+) "
                             r"port1=([0-9]+) port2=([0-9]+) port3=([0-9]+)", note)
        if not match:
            item.fail("%s: fail-open line without every figure: %s" % (item.name, note))
            continue
        opened += 1
        last = max(int(value) for value in match.groups()[2:])
        item.figure("fail open (%s), bypass %s ns, every port" % (match.group(1), "{:,}".format(int(match.group(2)))),
                    "{:,} ns".format(last), "1 ms", last <= FAIL_OPEN_LIMIT_NS)
    if test.startswith("fail_open_") and not opened:
        item.fail("%s: no fail_open figure line" % item.name)

    results = [note[len("result "):] for note in notes if note.startswith("result ")]
    if test in LINE_RATE_PHASES:
        parse_line_rate(item, test, results)
    elif test == "runt_flood":
        parse_runt_flood(item, results)
    elif test == "latency_worst":
        parse_latency_worst(item, results)
    elif results:
        item.fail("%s: result line with no known form: %s" % (item.name, results[0]))


def parse_line_rate(item, test, results):
    seen = {}
    for text in results:
        group, _, rest = text.partition(" ")
        if group == "aging" and re.fullmatch(AGING_LINE, text):
            continue
        if group not in LINE_RATE_KEYS:
            raise SummaryError("%s: result line with no known form: %s" % (item.name, text))
        values = key_values(rest, LINE_RATE_KEYS[group], "%s: result %s" % (item.name, group))
        if values["phase"] not in LINE_RATE_PHASES[test]:
            raise SummaryError("%s: result %s of phase %r" % (item.name, group, values["phase"]))
        seen.setdefault((values["phase"], group), []).append(values)

    for phase in LINE_RATE_PHASES[test]:
        for group in LINE_RATE_KEYS:
            if (phase, group) not in seen:
                item.fail("%s: no result %s line in phase %s" % (item.name, group, phase))
        for group in PER_PORT:
            ports = sorted(int(values["port"]) for values in seen.get((phase, group), []))
            if seen.get((phase, group)) and ports != [0, 1, 2, 3]:
                item.fail("%s: result %s of phase %s for ports %s, expected 0 to 3" % (item.name, group, phase, ports))
        banks = sorted(values["bank"] for values in seen.get((phase, "sram"), []))
        if seen.get((phase, "sram")) and banks != ["A", "B"]:
            item.fail("%s: result sram of phase %s for banks %s, expected A and B" % (item.name, phase, banks))

        def each(group):
            return seen.get((phase, group), [])

        for values in each("lookups"):
            rate, offered = values["per_second"], values["offered_per_second"]
            bar = "0.999 of %s offered" % "{:,.0f}".format(offered)
            if phase == "min":
                bar += " (specification %s)" % "{:,}".format(LOOKUP_RATE)
            item.figure("%s lookups a second" % phase, "{:,.0f}".format(rate), bar, rate >= 0.999 * offered)
        for values in each("frames"):
            item.figure("%s frames lost, cut" % phase, "%d, %d" % (values["lost"], values["cut"]), "0, 0",
                        values["lost"] == 0 and values["cut"] == 0)
        for values in each("verdicts"):
            item.figure("%s verdict mismatches of %d" % (phase, values["checked"]), "%d" % values["mismatches"], "0",
                        values["mismatches"] == 0)
        for values in each("latency_64"):
            item.figure("%s 64-byte latency, worst" % phase, "%d ns" % values["worst_ns"],
                        "%d ns" % LATENCY_LIMIT_NS, values["worst_ns"] <= LATENCY_LIMIT_NS)
        for group in ("hold_queue", "request_fifo"):
            for values in each(group):
                item.figure("%s %s of port %d, deepest" % (phase, group, values["port"]), "%d" % values["deepest"],
                            "capacity %d" % values["capacity"], values["deepest"] <= values["capacity"])
        if phase == "min":
            for values in each("operations"):
                item.figure("min operations a second", "{:,.0f}".format(values["per_second"]),
                            "{:,}".format(UPDATE_BAR), values["per_second"] >= UPDATE_BAR)
        for values in each("exact_share"):
            item.figure("%s clean keys reaching the exact table" % phase, "%.4f%%" % values["top_percent"],
                        "%.0f%% (model %.4f%%)" % (FALSE_POSITIVE_BAR, values["model_percent"]),
                        values["top_percent"] <= FALSE_POSITIVE_BAR)
        for values in each("sram"):
            item.figure("%s SRAM accesses a second, bank %s" % (phase, values["bank"]),
                        "{:,.0f}".format(values["per_second"]), "{:,}".format(SRAM_ACCESS_BAR),
                        values["per_second"] <= SRAM_ACCESS_BAR)
        if phase == "mix" and each("gap"):
            shrunk = [values for values in each("gap") if values["shrunk"] > 0]
            item.figure("mix ports with a shrunk gap", "%d" % len(shrunk), "at least 1", bool(shrunk))


def parse_runt_flood(item, results):
    seen = {}
    for text in results:
        if text.startswith("aging "):
            if not re.fullmatch(AGING_LINE, text):
                raise SummaryError("%s: cannot parse result %s" % (item.name, text))
            seen.setdefault("aging", []).append(text)
            continue
        group = text.split("=", 1)[0] if text.split(" ", 1)[0].count("=") else text.split(" ", 1)[0]
        if group not in RUNT_FLOOD_KEYS:
            raise SummaryError("%s: result line with no known form: %s" % (item.name, text))
        rest = text if "=" in text.split(" ", 1)[0] else text.split(" ", 1)[1]
        seen.setdefault(group, []).append(key_values(rest, RUNT_FLOOD_KEYS[group], "%s: result %s" % (item.name, group)))
    for group in list(RUNT_FLOOD_KEYS) + ["aging"]:
        if group not in seen:
            item.fail("%s: no result %s line" % (item.name, group))
    for values in seen.get("latency_64", []):
        item.figure("64-byte probes under the flood, worst", "%d ns" % values["worst_ns"], "%d ns" % LATENCY_LIMIT_NS,
                    values["worst_ns"] <= LATENCY_LIMIT_NS)
    for values in seen.get("operations", []):
        item.figure("operations a second through the pins", "{:,.0f}".format(values["per_second"]),
                    "{:,}".format(UPDATE_BAR), values["per_second"] >= UPDATE_BAR)


def parse_latency_worst(item, results):
    probes = None
    for text in results:
        if not any(re.fullmatch(pattern, text) for pattern in LATENCY_WORST_LINES):
            raise SummaryError("%s: result line with no known form: %s" % (item.name, text))
        match = re.fullmatch(r"probes probes=([0-9]+) worst_ns=([0-9]+) .*", text)
        if match:
            probes = (int(match.group(1)), int(match.group(2)))
    if probes is None:
        item.fail("%s: no result probes line with a worst figure" % item.name)
        return
    item.figure("worst of %d 64-byte probes" % probes[0], "%d ns" % probes[1], "%d ns" % LATENCY_LIMIT_NS,
                probes[1] <= LATENCY_LIMIT_NS)


def parse_test(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    for line in lines:
        if re.search(r"timed out$", line):
            item.fail("%s: %s" % (item.name, line))
    test = job["extra"]["test"]
    log = read_lines(os.path.join(folder, job["name"] + ".files", test + ".log"), item.name)
    # A variant such as fail_open_pll_long_drift runs its base test, which prints under its own name
    parse_test_log(item, job["extra"].get("runs_as", test), log)


def parse_netlist(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    for line in lines:
        if line.startswith("top-netlist-smoke: timed out"):
            item.fail("%s: %s" % (item.name, line))
    log = read_lines(os.path.join(folder, job["name"] + ".files", "smoke.log"), item.name)
    parse_test_log(item, "smoke", log)


def parse_coverage(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    verdicts = {}
    total = None
    for line in lines:
        if not line.startswith("top-coverage: "):
            continue
        text = line[len("top-coverage: "):]
        match = re.fullmatch(r"([a-z0-9_]+): (PASS \1|FAIL \1: [0-9]+ errors|no verdict)", text)
        if match:
            verdicts[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"RTL total ([0-9]+) of ([0-9]+) lines, (%s)%% \(release bar 90%%\)" % NUMBER, text)
        if match:
            total = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
            continue
        if re.fullmatch(r"rtl/\S+\s+[0-9]+ of\s+[0-9]+ lines,\s+%s%%" % NUMBER, text):
            continue
        if text in ("building the testbench with line coverage", "every test passed"):
            continue
        if re.fullmatch(r"([a-z0-9_]+) (timed out|wrote no coverage data)|failed:( [a-z0-9_]+)+", text):
            item.fail("%s: %s" % (item.name, line))
            continue
        raise SummaryError("%s: cannot parse %r" % (item.name, line))
    if total is None:
        raise SummaryError("%s: no RTL total line" % item.name)
    item.figure("RTL lines covered", "%.1f%% (%s of %s)" % (total[2], "{:,}".format(total[0]), "{:,}".format(total[1])),
                "%.0f%%" % COVERAGE_BAR, total[2] >= COVERAGE_BAR)
    for test in job["extra"]["tests"]:
        if verdicts.get(test) != "PASS " + test:
            item.fail("%s: %s: %s" % (item.name, test, verdicts.get(test, "not run")))
    if "top-coverage: every test passed" not in lines:
        item.fail("%s: no line saying that every test passed" % item.name)
    item.figure("tests run with coverage", "%d passed" % sum(1 for verdict in verdicts.values()
                                                              if verdict.startswith("PASS")),
                "%d" % len(job["extra"]["tests"]), True)


def parse_xcheck(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    checked = [re.search(r"checking ([0-9]+) control outputs", line) for line in lines]
    checked = [match for match in checked if match]
    if not checked:
        raise SummaryError("%s: no line naming the control outputs checked" % item.name)
    failures = [line for line in lines if re.search(r"\bFAIL\b", line)]
    passed = "PASS top-xcheck" in lines
    item.figure("control outputs unknown after reset", "none of %s" % checked[-1].group(1) if passed and not failures
                else "%d lines" % len(failures), "none", passed and not failures)
    for line in failures:
        item.fail("%s: %s" % (item.name, line))


def parse_model(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    results = {}
    for line in lines:
        if not line.startswith("model: "):
            continue
        match = re.fullmatch(r"model: ([a-z]+): ([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\. "
                             r"\(([0-9]+) s wall\)", line)
        if match:
            results.setdefault(match.group(1), {})["states"] = (int(match.group(2)), int(match.group(5)))
            continue
        match = re.fullmatch(r"model: ([a-z]+): (pass|FAIL.*)", line)
        if match:
            results.setdefault(match.group(1), {})["verdict"] = match.group(2)
            continue
        if re.fullmatch(r"model: [a-z]+: (rumur|checking \(limit [0-9]+ s\))", line):
            continue
        raise SummaryError("%s: cannot parse %r" % (item.name, line))
    for model in ("messages", "pipeline"):
        result = results.get(model, {})
        if "states" not in result:
            item.fail("%s: %s has no state count" % (item.name, model))
            continue
        states, wall = result["states"]
        item.figure("%s, %s states" % (model, "{:,}".format(states)), "%d s" % wall,
                    "under %d s" % MODEL_SECONDS_BAR, wall < MODEL_SECONDS_BAR)
        if result.get("verdict") != "pass":
            item.fail("%s: %s: %s" % (item.name, model, result.get("verdict", "no verdict")))


def parse_model_faults(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    caught = set()
    for line in lines:
        if not line.startswith("model: "):
            continue
        match = re.fullmatch(r"model: ([a-z]+-[A-Z0-9_]+): caught \(.+\), [0-9]+ steps in the trace", line)
        if match:
            caught.add(match.group(1))
            continue
        if re.fullmatch(r"model: [a-z]+-[A-Z0-9_]+: (rumur|checking \(limit [0-9]+ s\)|[0-9]+ states, [0-9]+ rules "
                        r"fired in [0-9]+s\. \([0-9]+ s wall\))", line):
            continue
        if re.fullmatch(r"model: [a-z]+-[A-Z0-9_]+: FAIL.*", line):
            item.fail("%s: %s" % (item.name, line))
            continue
        raise SummaryError("%s: cannot parse %r" % (item.name, line))
    faults = job["extra"]["faults"]
    missed = [fault for fault in faults if fault not in caught]
    item.figure("fault switches caught", "%d of %d" % (len(faults) - len(missed), len(faults)), "every one",
                not missed)
    for fault in missed:
        item.fail("%s: %s not caught" % (item.name, fault))


def parse_studies(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    workloads = 0
    for line in lines:
        match = re.fullmatch(r"studies: (.+): ([0-9]+) of ([0-9]+) clean keys hit the filter \((%s)%%\), "
                             r"([0-9]+) inserts failed" % NUMBER, line)
        if match:
            workloads += 1
            rate = float(match.group(4))
            item.figure("false positives, %s" % match.group(1), "%.4f%%" % rate, "%.0f%%" % FALSE_POSITIVE_BAR,
                        rate <= FALSE_POSITIVE_BAR)
            if match.group(5) != "0":
                item.fail("%s: %s inserts failed in %s" % (item.name, match.group(5), match.group(1)))
        elif "clean keys hit the filter" in line:
            raise SummaryError("%s: cannot parse %r" % (item.name, line))
    if workloads != STUDY_WORKLOADS:
        item.fail("%s: %d workloads with a false-positive figure, expected %d" % (item.name, workloads,
                                                                               STUDY_WORKLOADS))
    if not any(re.fullmatch(r"studies: every bar met in [0-9]+ s", line) for line in lines):
        item.fail("%s: no line saying that every bar was met" % item.name)

    record = read_lines(os.path.join(folder, job["name"] + ".files", "model-studies.md"), item.name)
    worst = [re.fullmatch(r"\| False-positive rate, worst quarter-second sample \| (%s)%% of [0-9,]+ clean keys \|"
                          % NUMBER, line) for line in record]
    worst = [match for match in worst if match]
    if len(worst) != 1:
        raise SummaryError("%s: no worst quarter-second sample in the record" % item.name)
    rate = float(worst[0].group(1))
    item.figure("false positives under churn, worst sample", "%.4f%%" % rate, "%.0f%%" % FALSE_POSITIVE_BAR,
                rate <= FALSE_POSITIVE_BAR)
    sustained = [re.search(r"so it sustains ([0-9,]+) operations a second against the bar of 100,000", line)
                 for line in record]
    sustained = [match for match in sustained if match]
    if len(sustained) != 1:
        raise SummaryError("%s: no sustained update rate in the record" % item.name)
    rate = int(sustained[0].group(1).replace(",", ""))
    item.figure("updates a second on the model", "{:,}".format(rate), "{:,}".format(UPDATE_BAR), rate >= UPDATE_BAR)
    if "Every bar was met." not in record:
        item.fail("%s: the record does not say that every bar was met" % item.name)

    # Compare with the committed record, leaving out the sentence with the run time
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "model-studies.md")
    if os.path.isfile(committed):
        with open(committed) as handle:
            old = [line.rstrip("\n") for line in handle]
        differ = sum(1 for before, after in zip(old, record) if before != after and "The run took" not in before)
        differ += abs(len(old) - len(record))
        item.figure("record against runs/model-studies.md", "same figures" if not differ
                    else "%d lines differ" % differ, "shown only", True)


def parse_formal(item, job, folder):
    lines = read_lines(os.path.join(folder, job["name"] + ".log"), item.name)
    blocks = {}
    current = None
    for line in lines:
        match = re.fullmatch(r"formal-async-fifo: (?:planted fault )?([a-z0-9_]+)( must fail)?", line)
        if match:
            current = ("fault" if match.group(2) else "task", match.group(1))
            blocks[current] = []
        elif current:
            blocks[current].append(line)
    for task in job["extra"]["tasks"]:
        block = blocks.get(("task", task))
        if block is None:
            item.fail("%s: %s not run" % (item.name, task))
            continue
        done = [line for line in block if re.search(r"\] DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=[0-9]+\)$",
                                                      line)]
        elapsed = [re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \(([0-9]+)\)$", line)
                   for line in block]
        elapsed = [match.group(1) for match in elapsed if match]
        passed = len(done) == 1 and done[0].endswith("DONE (PASS, rc=0)")
        item.figure(task, "pass in %s s" % elapsed[-1] if passed and elapsed else done[-1].split("] ")[-1]
                    if done else "no verdict", "PASS", passed and bool(elapsed))
    for fault in job["extra"]["faults"]:
        block = blocks.get(("fault", fault), [])
        caught = any(line.endswith("DONE (FAIL, rc=2)") for line in block)
        item.figure("planted fault %s" % fault, "caught" if caught else "not caught", "caught", caught)
    if not any(line.startswith("formal-async-fifo: every bounded check passes") for line in lines):
        item.fail("%s: no closing line" % item.name)


PARSERS = {"synth": parse_synth, "pnr": parse_pnr, "bit": parse_bit, "ooc": parse_ooc, "test": parse_test,
           "netlist": parse_netlist, "coverage": parse_coverage, "xcheck": parse_xcheck, "model": parse_model,
           "model-faults": parse_model_faults, "studies": parse_studies, "formal": parse_formal, "build": None}
FIXED_ITEMS = ["top-tb-build", "synth", "pnr-seed-1", "pnr-seed-2", "pnr-seed-3", "pnr-seed-4", "bit", "pnr-host",
               "pnr-lookup", "pnr-port-rx", "pnr-port-tx", "pnr-sram", "pnr-update", "top-coverage",
               "top-netlist-smoke", "top-xcheck", "model", "model-faults", "studies", "formal-async-fifo"]


def summarize(folder):
    manifest_path = os.path.join(folder, "manifest.json")
    if not os.path.isfile(manifest_path):
        raise SummaryError("no manifest.json in %s" % folder)
    with open(manifest_path) as handle:
        manifest = json.load(handle)
    for key in ("commit", "dirty_at_start", "scope", "jobs", "tests", "start"):
        if key not in manifest:
            raise SummaryError("manifest.json has no %s" % key)
    problems = []
    items = []
    names = [job["name"] for job in manifest["jobs"]]
    if manifest["scope"] == "release":
        for name in FIXED_ITEMS + ["top-test-" + test for test in manifest["tests"]]:
            if name not in names:
                problems.append("%s is missing from the run" % name)
    elif manifest["scope"] != "partial":
        raise SummaryError("manifest.json has scope %r" % manifest["scope"])

    for job in manifest["jobs"]:
        item = Item(job["name"])
        items.append((item, job, None))
        status_path = os.path.join(folder, job["name"] + ".status.json")
        if not os.path.isfile(status_path):
            item.fail("%s: no status, the job never ended" % job["name"])
            continue
        with open(status_path) as handle:
            status = json.load(handle)
        items[-1] = (item, job, status)
        if status.get("not_run"):
            item.fail("%s: not run, %s" % (job["name"], status["not_run"]))
            continue
        for key in ("exit", "timed_out", "start", "end", "wall"):
            if key not in status:
                raise SummaryError("%s.status.json has no %s" % (job["name"], key))
        if status["timed_out"]:
            item.fail("%s: time-out after %.0f min" % (job["name"], status["wall"] / 60))
        elif status["exit"] != 0:
            item.fail("%s: make exited with %s" % (job["name"], status["exit"]))
        for path in status.get("stale", []):
            item.fail("%s: %s was not written by this run" % (job["name"], os.path.basename(path)))
        parser = PARSERS.get(job["kind"], "unknown")
        if parser == "unknown":
            raise SummaryError("%s has kind %r" % (job["name"], job["kind"]))
        if parser:
            try:
                parser(item, job, folder)
            except SummaryError as error:
                item.fail(str(error))

    if manifest["dirty_at_start"]:
        problems.append("the tree was not clean at the start (%d changed files)" % len(manifest["dirty_at_start"]))
    if "end" in manifest:
        if manifest.get("commit_at_end") != manifest["commit"]:
            problems.append("HEAD moved during the run, to %s" % manifest.get("commit_at_end"))
        if manifest.get("dirty_at_end") != manifest["dirty_at_start"]:
            problems.append("files of the tree changed during the run: %s"
                            % ", ".join(manifest.get("dirty_at_end") or ["(none left)"]))
    else:
        problems.append("the run has no end time, so it was cut short")
    for item, _, _ in items:
        problems += item.problems
    return manifest, items, problems


def minutes(status):
    if not status or "wall" not in status:
        return "-"
    return "%.1f min" % (status["wall"] / 60)


def offset(status, start):
    if not status or "start" not in status:
        return "-"
    return "+%.0f min" % ((status["start"] - start) / 60)


def summary_main(folder):
    try:
        manifest, items, problems = summarize(folder)
    except (SummaryError, OSError, ValueError, KeyError, TypeError) as error:
        print("release summary: %s" % error)
        print("release: FAIL, the summary could not read the run")
        return 1

    lines = ["# Release summary", ""]
    clean = "clean" if not manifest["dirty_at_start"] else "not clean"
    if "end" in manifest and manifest.get("dirty_at_end") != manifest["dirty_at_start"]:
        clean += " at the start and changed during the run"
    lines.append("Commit %s, tree %s. Scope %s, %d jobs on %s cores, started %s%s." % (
        manifest["commit"], clean, manifest["scope"], len(manifest["jobs"]), manifest.get("cores", "?"),
        stamp(manifest["start"]),
        ", ended %s, %.1f h of wall time" % (stamp(manifest["end"]), (manifest["end"] - manifest["start"]) / 3600)
        if "end" in manifest else ""))
    lines += ["", "| Item | Result | Figure | Value | Bar | Start | Wall | Exit |", "|---|---|---|---|---|---|---|---|"]
    for item, job, status in items:
        verdict = "pass" if not item.problems else "FAIL"
        exit_text = "-" if not status or status.get("not_run") else \
            "time-out" if status.get("timed_out") else str(status.get("exit"))
        rows = item.rows or [("", "", "", True)]
        for index, (label, value, bar, ok) in enumerate(rows):
            first = index == 0
            lines.append("| %s | %s | %s | %s | %s | %s | %s | %s |" % (
                item.name if first else "", verdict if first else "", label, value, bar if ok else bar + " (missed)",
                offset(status, manifest["start"]) if first else "", minutes(status) if first else "",
                exit_text if first else ""))
    if manifest["scope"] == "partial":
        lines += ["", "Only the jobs listed ran, so this is not a release."]
    if problems:
        lines += ["", "## Problems", ""] + ["- " + problem for problem in problems]
    if problems:
        verdict = "release: FAIL, %d problem%s in %d items" % (len(problems), "" if len(problems) == 1 else "s",
                                                              len(items))
    elif manifest["scope"] == "partial":
        verdict = "release: PASS for the %d items run, not a full release" % len(items)
    else:
        verdict = "release: PASS, every item of the release met its bar"
    lines += ["", verdict]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.md"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


# A fault in the summary itself fails the release too, with its own exit code, which
# the check of the cases treats as a failure of the check
def summary_checked(folder):
    try:
        return summary_main(folder)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("release: FAIL, the summary crashed")
        return 3


# Broken copies of the good set, each of which the summary must fail
def apply_break(cases, folder, action, path, argument):
    target = os.path.join(folder, path)
    if action == "remove":
        os.remove(target)
        return
    if action == "copy":
        shutil.copy(os.path.join(cases, argument), target)
        return
    with open(target) as handle:
        text = handle.read()
    if action == "truncate":
        lines = text.splitlines(True)
        text = "".join(lines[:int(argument)])
    elif action == "replace":
        old, _, new = argument.partition(" => ")
        text, count = re.subn(old, new.replace("\\n", "\n"), text, flags=re.MULTILINE)
        if not count:
            raise SummaryError("%s has nothing matching %r" % (path, old))
    elif action == "delete":
        lines = text.splitlines(True)
        kept = [line for line in lines if not re.search(argument, line)]
        if len(kept) == len(lines):
            raise SummaryError("%s has no line matching %r" % (path, argument))
        text = "".join(kept)
    elif action == "json":
        key, _, value = argument.partition("=")
        data = json.loads(text)
        data[key] = json.loads(value)
        text = json.dumps(data)
    else:
        raise SummaryError("unknown action %r" % action)
    with open(target, "w") as handle:
        handle.write(text)


def run_summary(folder):
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "summary", "--dir", folder],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    return result.returncode, result.stdout, result.stderr


def check_cases(args):
    good = os.path.join(args.cases, "good")
    table = os.path.join(args.cases, "broken.tsv")
    failures = 0
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    print("release-summary: good set", flush=True)
    copy = os.path.join(args.work, "good")
    shutil.copytree(good, copy)
    code, out, err = run_summary(copy)
    last = out.strip().splitlines()[-1] if out.strip() else ""
    if code != 0 or err or not last.startswith("release: PASS"):
        print("release-summary: FAIL, the good set gives exit %d, last line %r" % (code, last))
        sys.stdout.write("".join("    | " + line + "\n" for line in (out + err).splitlines()[-30:]))
        failures += 1
    else:
        print("release-summary: good set passes: %s" % last, flush=True)

    cases = []
    with open(table) as handle:
        for number_, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print("release-summary: FAIL, line %d of broken.tsv has %d fields, want 5" % (number_, len(fields)))
                return 1
            cases.append(fields)
    if not cases:
        print("release-summary: FAIL, broken.tsv lists no case")
        return 1

    for name, action, path, argument, reason in cases:
        folder = os.path.join(args.work, name)
        shutil.copytree(good, folder)
        try:
            apply_break(args.cases, folder, action, path, argument)
        except (SummaryError, OSError, ValueError) as error:
            print("release-summary: FAIL, case %s cannot be made: %s" % (name, error))
            failures += 1
            continue
        code, out, err = run_summary(folder)
        last = out.strip().splitlines()[-1] if out.strip() else ""
        if code == 1 and not err and last.startswith("release: FAIL") and reason in out:
            print("release-summary: %s fails as it must (%s)" % (name, reason), flush=True)
        else:
            print("release-summary: FAIL, case %s gives exit %d, last line %r, %s" % (
                name, code, last, "reason found" if reason in out else "no %r in the output" % reason))
            sys.stdout.write("".join("    | " + line + "\n" for line in (out + err).splitlines()[-20:]))
            failures += 1

    print("release-summary: %d broken copies, %d failures" % (len(cases), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    mode = modes.add_parser("run")
    mode.add_argument("--build", default="build")
    mode.add_argument("--cores", type=int, default=15)
    mode.add_argument("--memory", type=int, default=44, help="GiB the jobs may hold at once")
    mode.add_argument("--only", action="append", default=[], help="run only this job (repeatable)")
    mode.add_argument("--dry-run", action="store_true")
    mode = modes.add_parser("summary")
    mode.add_argument("--dir", required=True)
    mode = modes.add_parser("check-cases")
    mode.add_argument("--cases", required=True)
    mode.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.mode == "run":
        try:
            return run(args)
        except SummaryError as error:
            print("release: %s" % error)
            return 1
    if args.mode == "summary":
        return summary_checked(args.dir)
    return check_cases(args)


if __name__ == "__main__":
    sys.exit(main())
