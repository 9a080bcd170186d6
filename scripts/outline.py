#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", *sys.argv])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import DEFAULT_OUT, PROJECT, REPORT, CheckError, layout_areas, main, read_block

def body():
    parser = argparse.ArgumentParser(description="utilization and outline ratio of the layout")
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build/final/cranesbill_mis.odb"))
    # The die is sized at RTL freeze so that the final layout fills 54% of the core, within
    # one point, and is not changed afterwards. A later layout of the fixed die is held to
    # the ceiling only: it must still fit the outline, and no cell is added to reach a size.
    parser.add_argument("--final", action="store_true", help="hold utilization to its ceiling")
    parser.add_argument("--utilization", type=float, default=54.0, help="percent that sized the outline")
    parser.add_argument("--utilization-margin", type=float, default=1.0, help="percentage points")
    parser.add_argument("--ratio", type=float, default=2.0, help="die width over die height")
    parser.add_argument("--ratio-margin", type=float, default=0.1, help="percent of the ratio")
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()

    REPORT.start(os.path.join(args.out, "outline.txt"),
                 "utilization and outline ratio", f"database {os.path.abspath(args.odb)}", "")
    block = read_block(args.odb)
    unit = block.getDbUnitsPerMicron()

    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / unit
    die_height = die.dy() / unit
    core_area = core.dx() * core.dy() / unit ** 2
    if die_height <= 0 or core_area <= 0:
        raise CheckError("the die or the core has no area")

    areas = layout_areas(block)
    cells, cell_area = areas["cells"], areas["cell_area"]
    macros, macro_area = areas["macros"], areas["macro_area"]
    left_out, unplaced = areas["left_out"], areas["unplaced"]
    utilization = areas["utilization"]
    ratio = die_width / die_height
    ceiling = args.utilization + args.utilization_margin
    ratio_error = 100.0 * abs(ratio - args.ratio) / args.ratio

    REPORT.add("| figure | value | target |", "|---|---|---|",
               f"| die | {die_width:.2f} x {die_height:.2f} um | |",
               f"| core | {core.dx() / unit:.2f} x {core.dy() / unit:.2f} um, {core_area:.0f} um2 | |",
               f"| standard cells | {cells}, {cell_area:.0f} um2 | |",
               f"| macros | {macros}, {macro_area:.0f} um2 | |",
               f"| fill, decap and tap cells left out | {left_out} | |",
               f"| utilization | {utilization:.2f}% | at most {ceiling:.1f}% ({args.utilization:.0f}% within "
               f"{args.utilization_margin} points at RTL freeze){'' if args.final else ', reported only'} |",
               f"| width over height | {ratio:.4f} | {args.ratio} within {args.ratio_margin}% |")

    misses = []
    if unplaced:
        misses.append(f"{unplaced} instances are not placed")
    if ratio_error > args.ratio_margin:
        misses.append(f"width over height {ratio:.4f} is {ratio_error:.2f}% from {args.ratio}")
    if args.final and utilization > ceiling:
        misses.append(f"utilization {utilization:.2f}% is more than {args.utilization_margin} points "
                      f"above the {args.utilization}% that sized the outline")
    summary = f"utilization {utilization:.2f}%, die {die_width:.2f} x {die_height:.2f} um, ratio {ratio:.4f}"
    if misses:
        REPORT.add("", "misses:", *("  " + miss for miss in misses))
        return False, f"{'; '.join(misses)}; {summary}"
    return True, summary


if __name__ == "__main__":
    main("outline", body)
