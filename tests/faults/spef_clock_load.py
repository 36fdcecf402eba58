#!/usr/bin/env python3
# ============================================================================
# spef_clock_load.py  Copy of a SPEF with one clock net overloaded
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

UNITS_FF = {"PF": 1000.0, "FF": 1.0}


def main():
    parser = argparse.ArgumentParser(description="Add a ground capacitance at the driver of one clock net")
    parser.add_argument("--net", default="clknet_*", help="pattern of the net's name")
    parser.add_argument("--add-ff", type=float, required=True)
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    unit = None
    names = {}
    for line in lines:
        found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
        if found:
            unit = float(found.group(1)) * UNITS_FF[found.group(2).upper()]
        found = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
        if found:
            names[found.group(1)] = found.group(2)
        if line.startswith("*D_NET"):
            break
    if unit is None:
        sys.exit(f"{args.source}: no *C_UNIT line")

    # The first net of the pattern whose every load is a register's clock
    chosen = None
    index = 0
    while index < len(lines):
        found = re.match(r"\*D_NET \*(\d+) (\S+)", lines[index])
        if found and fnmatch.fnmatchcase(names.get(found.group(1), ""), args.net):
            end = next(i for i in range(index, len(lines)) if lines[i].startswith("*END"))
            loads = [line for line in lines[index:end] if re.match(r"\*I \S+ I\b", line)]
            if loads and all(re.match(r"\*I \S+:CLK I\b", line) for line in loads):
                chosen = (index, end, found.group(1), float(found.group(2)))
                break
            index = end
        index += 1
    if chosen is None:
        sys.exit(f"{args.source}: no net {args.net} that only clocks registers")

    start, end, key, total = chosen
    added = args.add_ff / unit
    # The first ground capacitance of the net; coupling entries have four words
    cap_start = next(i for i in range(start, end) if lines[i].startswith("*CAP"))
    cap_line = next(i for i in range(cap_start + 1, end) if len(lines[i].split()) == 3)
    number, node, value = lines[cap_line].split()
    lines[start] = f"*D_NET *{key} {total + added:g}\n"
    lines[cap_line] = f"{number} {node} {float(value) + added:g}\n"
    args.copy.write_text("".join(lines))
    print(f"{names[key]}: {args.add_ff:g} fF added at {node}")


if __name__ == "__main__":
    main()
