#!/usr/bin/env python3
"""Write a copy of the crossing FIFO with one planted fault."""

import argparse
import sys

# Each fault replaces one line of rtl/common/async_fifo.sv exactly
FAULTS = {
    "ready_ignores_write": (
        "wr_ready <= !wr_hold && wr_room && (!wr_valid || wr_room_after);",
        "wr_ready <= !wr_hold && wr_room;",
    ),
    "hold_ignored": (
        "wr_ready <= !wr_hold && wr_room && (!wr_valid || wr_room_after);",
        "wr_ready <= wr_room && (!wr_valid || wr_room_after);",
    ),
    "write_open_in_far_reset": (
        "assign wr_room = rd_alive_at_wr && wr_pointer_gray != (rd_pointer_gray_at_wr ^ FULL_GRAY);",
        "assign wr_room = wr_pointer_gray != (rd_pointer_gray_at_wr ^ FULL_GRAY);",
    ),
    "far_reset_late": (
        "reset_sync rd_reset_sync (.clk(rd_clk), .rst_async(rd_rst_in | wr_rst_at_rd), .rst(rd_rst));",
        "logic wr_rst_at_rd_late;\n"
        "  always_ff @(posedge rd_clk or posedge rd_rst_local)\n"
        "    if (rd_rst_local) wr_rst_at_rd_late <= 1'b1;\n"
        "    else wr_rst_at_rd_late <= wr_rst_at_rd;\n"
        "  reset_sync rd_reset_sync (.clk(rd_clk), .rst_async(rd_rst_in | wr_rst_at_rd_late), .rst(rd_rst));",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as handle:
        text = handle.read()
    old, new = FAULTS[args.fault]
    if text.count(old) != 1:
        sys.exit(f"mutate: the line of fault {args.fault} is not in {args.source} exactly once")
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text.replace(old, new))
    print(f"mutate: {args.fault} written to {args.output}")


if __name__ == "__main__":
    main()
