#!/usr/bin/env python3
"""Cells and flops by unit, from the statistics of a hierarchical synthesis
(make unit-cells). Buffers and tie cells are counted apart."""
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (.+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)$")


def unit_of(module, top):
    # uniquified modules carry their instance path after the module name; the closing
    # hierarchy summary counts every cell again and is skipped
    if " " in module:
        return None
    if "$" not in module:
        return "top level" if module == top else None
    path = module.split("$", 1)[1].split(".")
    if path[0] != top:
        raise SystemExit(f"module {module} is not below {top}")
    return path[1] if len(path) > 1 else "top level"


def main(path, top="cranesbill_mis"):
    counts = defaultdict(lambda: defaultdict(int))
    unit = None
    seen = 0
    with open(path) as stat:
        for line in stat:
            match = HEADER.match(line.rstrip())
            if match:
                unit = unit_of(match.group(1), top)
                seen += 1
                continue
            match = CELL_LINE.match(line.rstrip())
            if not match or unit is None:
                continue
            number, cell = int(match.group(1)), match.group(2)
            if cell.startswith("RM_"):
                kind = "macros"
            elif re.match(r"sg13g2_(buf|tie)", cell):
                kind = "buffers and ties"
            else:
                kind = "cells"
            counts[unit][kind] += number
            if re.match(r"sg13g2_\w*df", cell):
                counts[unit]["flops"] += number
    if seen == 0:
        raise SystemExit(f"{path}: no module statistics found")
    total = defaultdict(int)
    print(f"{'unit':<16} {'cells':>8} {'flops':>8}   (buffers, ties and macros aside)")
    for unit in sorted(counts):
        print(f"{unit:<16} {counts[unit]['cells']:>8} {counts[unit]['flops']:>8}")
        for kind, number in counts[unit].items():
            total[kind] += number
    print(f"{'total':<16} {total['cells']:>8} {total['flops']:>8}")
    print(f"buffers and ties {total['buffers and ties']}, macros {total['macros']}")


if __name__ == "__main__":
    main(*sys.argv[1:])
