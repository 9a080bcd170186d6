#!/usr/bin/env python3
"""Writes the cases of the column bench into tests/cases/column/, or the cases named on the command line."""
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cranesbill_mis.casefiles import chosen_cases  # noqa: E402
from cranesbill_mis.column import CASES, INSTANCES, case_problems, run_column, since_at, write_column  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def print_applies(column, results):
    """Where each broadcast APPLY of a sweep lands: taken at its frame, free, at the next frame, or not accepted."""
    print("  %-11s %s" % ("APPLY", " ".join("%-16s" % ("instance %d" % instance) for instance in range(INSTANCES)).rstrip()))
    for event, (name, _, _, _) in enumerate(column.events, start=1):
        cells = []
        for instance, result in enumerate(results):
            since = since_at(column, event, instance) / 1000
            if event not in result.accepted:
                outcome = "none"
            elif event in result.free:
                outcome = "free"
            else:
                outcome = "next" if since <= 0 else "taken"
            cells.append("%7.1f ns %-5s" % (since, outcome))
        print(("  %-11s %s" % (name, " ".join(cells))).rstrip())


def main():
    names, out = chosen_cases(__doc__, CASES, os.path.join(ROOT, "tests", "cases", "column"))

    total_cycles = 0
    for name in names:
        began = time.time()
        column = CASES[name]()
        results = run_column(column)
        problems = case_problems(column, results)
        if problems:
            raise SystemExit("%s: %s" % (name, "; ".join(problems[:5])))
        write_column(os.path.join(out, name), column, results)
        cycles = len(column.soc.build().rst_n)
        total_cycles += cycles
        frames = " ".join("%d" % len(result.chip.frames) for result in results)
        print("%-14s %6d cycles %5d ring cycles %6d bins, frames by channel %s, %.1f s"
              % (name, cycles, len(results[0].ring_out), sum(len(result.bins) for result in results), frames,
                 time.time() - began))
        if column.events:
            print_applies(column, results)
    print("total %d cycles" % total_cycles)


if __name__ == "__main__":
    main()
