#!/usr/bin/env python3
# Check runner
import argparse
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("checks", nargs="*")
    args = parser.parse_args()
    if not args.checks:
        print("run_checks: no checks given")
        print("0 passed, 1 failed")
        return 1

    log_dir = os.path.join(args.build, "logs")
    os.makedirs(log_dir, exist_ok=True)
    passed = []
    failed = []
    for name in args.checks:
        log_path = os.path.join(log_dir, name + ".log")
        print("check %-28s ..." % name, end="", flush=True)
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(["make", "--no-print-directory", "check-" + name],
                                    stdout=log, stderr=subprocess.STDOUT)
        elapsed = time.time() - start
        if result.returncode == 0:
            passed.append(name)
            print(" pass (%.0f s)" % elapsed)
        else:
            failed.append(name)
            print(" FAIL (%.0f s, exit %d)" % (elapsed, result.returncode))
            with open(log_path) as log:
                tail = log.readlines()[-40:]
            for line in tail:
                print("    | " + line.rstrip())

    if failed:
        print("failed checks: " + " ".join(failed))
    print("%d passed, %d failed" % (len(passed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
