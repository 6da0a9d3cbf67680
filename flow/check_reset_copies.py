#!/usr/bin/env python3
# Check that the SRAM reset copies survive synthesis
#
#   check_reset_copies.py NETLIST_JSON
#
# The SRAM reset synchronizer ends in three kept flops set by its second stage,
# the bits of resets.sram_copy: one per bank and one for the lookup reset and
# the fault monitor. Merged
# copies would pull both banks' loads onto one flop again.
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_reset_copies.py NETLIST_JSON")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    top = netlist["modules"].get("shun_top")
    if top is None:
        sys.exit("check-reset-copies: no module shun_top in %s" % sys.argv[1])
    stage = top["netnames"].get("resets.sram_stage")
    if stage is None:
        sys.exit("check-reset-copies: no net resets.sram_stage")

    copy = top["netnames"].get("resets.sram_copy")
    if copy is None:
        sys.exit("check-reset-copies: no net resets.sram_copy")

    # Find the flops that the second stage sets
    copies = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR") == stage["bits"]:
            copies[name] = tuple(cell["connections"]["Q"])
    for name, q in sorted(copies.items()):
        print("check-reset-copies: %s drives bit %s" % (name, ",".join(str(bit) for bit in q)))

    # Bits 0 and 1 of resets.sram_copy feed the banks and bit 2 the lookup side
    problems = []
    drivers = {q: name for name, q in copies.items()}
    bits = copy["bits"]
    if len(bits) != 3:
        problems.append("resets.sram_copy has %d bits, expected 3" % len(bits))
    for index, bit in enumerate(bits):
        user = "bank %d" % index if index < len(bits) - 1 else "the lookup side"
        if (bit,) not in drivers:
            problems.append("%s has no reset flop of its own (bit %d of resets.sram_copy)" % (user, index))
    if len(copies) != 3 or len(set(copies.values())) != 3:
        problems.append("%d flops with %d outputs set by the second stage, expected 3 and 3"
                        % (len(copies), len(set(copies.values()))))
    for problem in problems:
        print("check-reset-copies: " + problem)
    if problems:
        sys.exit(1)
    print("check-reset-copies: three SRAM reset flops, one per bank and one for the lookup side")


if __name__ == "__main__":
    main()
