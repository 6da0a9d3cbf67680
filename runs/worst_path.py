#!/usr/bin/env python3
# Worst path of one clock and where named cells sit
#
#   worst_path.py REPORT_JSON CLOCK [ROUTED_JSON CELL_REGEX...]
#
# Prints the critical path that nextpnr reports from CLOCK to CLOCK, step by
# step with each cell's tile, and, given the routed netlist, the tile and the
# loads of every cell whose name matches one of the patterns. Cell names are
# those of the flattened netlist, so a cell can carry the name of a net that
# it only feeds.
import json
import re
import sys


def clock_matches(event, clock):
    name = re.sub(r"^(posedge|negedge) ", "", event)
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name == clock


def print_path(report, clock):
    paths = [path for path in report.get("critical_paths", [])
             if clock_matches(path["from"], clock) and clock_matches(path["to"], clock)]
    if len(paths) != 1:
        raise SystemExit("worst_path: %d critical paths from %s to itself" % (len(paths), clock))
    steps = paths[0]["path"]
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    logic = sum(1 for step in steps if step["type"] == "logic")
    print("%s: %.2f ns, %.2f ns of it routing, %d logic steps" % (clock, total, routing, logic))
    for step in steps:
        source = step["from"]
        sink = step["to"]
        print("  %-8s %5.2f  %s (%d, %d) -> %s.%s (%d, %d)"
              % (step["type"], step["delay"], source["cell"], source["loc"][0], source["loc"][1],
                 sink["cell"], sink["port"], sink["loc"][0], sink["loc"][1]))


def print_cells(routed_path, patterns):
    with open(routed_path) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        raise SystemExit("worst_path: %s holds %d modules, not one" % (routed_path, len(modules)))
    cells = next(iter(modules.values()))["cells"]

    # Index the loads of every net
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))

    for pattern in patterns:
        found = [name for name in sorted(cells) if re.search(pattern, name)]
        if not found:
            raise SystemExit("worst_path: no cell matches %s" % pattern)
        for name in found:
            cell = cells[name]
            print("%s at %s" % (name, cell["attributes"].get("NEXTPNR_BEL", "unplaced")))
            for port, bits in sorted(cell["connections"].items()):
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    for load, load_port in loads.get(bit, []):
                        print("  %s -> %s.%s at %s" % (port, load, load_port,
                                                       cells[load]["attributes"].get("NEXTPNR_BEL", "unplaced")))


def main():
    if len(sys.argv) < 3 or len(sys.argv) == 4:
        raise SystemExit("usage: worst_path.py REPORT_JSON CLOCK [ROUTED_JSON CELL_REGEX...]")
    print("worst_path: reading %s" % sys.argv[1])
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print_path(report, sys.argv[2])
    if len(sys.argv) > 4:
        print("worst_path: reading %s" % sys.argv[3])
        print_cells(sys.argv[3], sys.argv[4:])


if __name__ == "__main__":
    main()
