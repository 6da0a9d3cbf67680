#!/usr/bin/env python3
# Flow stage with a content hash
#
# The stage runs its command unless the stamp beside its first output holds
# the sha256 of the command and of every input file, and every output exists.
import argparse
import hashlib
import os
import subprocess
import sys
import time


def content_hash(command, inputs):
    # Leave a time limit out, so that a longer limit does not redo a finished stage
    if command[:1] == ["timeout"]:
        command = command[2:]
    digest = hashlib.sha256()
    digest.update(("command\0" + "\0".join(command) + "\0").encode())
    for path in inputs:
        digest.update(("input\0" + path + "\0").encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--console", help="file that takes the command's own output")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("%s: no command given" % args.name)
        return 2

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print("%s: missing input %s" % (args.name, " ".join(missing)))
        return 1

    stamp = args.outputs[0] + ".sha256"
    wanted = content_hash(command, args.inputs)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print("%s: inputs unchanged (%s), keeping %s" % (args.name, wanted[:12], args.outputs[0]))
                return 0

    # Remove the stamp first, so an interrupted run is never taken as current
    if os.path.exists(stamp):
        os.remove(stamp)
    print("%s: running %s" % (args.name, " ".join(command)), flush=True)
    start = time.time()
    if args.console:
        with open(args.console, "w") as console:
            result = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        print("%s: command failed with exit %d after %.0f s" % (args.name, result.returncode, elapsed))
        return result.returncode
    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        print("%s: command left no %s" % (args.name, " ".join(absent)))
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print("%s: done in %.0f s, stamp %s" % (args.name, elapsed, wanted[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
