#!/usr/bin/env python3
"""Writes the case of the column bench, four instances in a chain, into tests/cases/column/."""
import argparse
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cranesbill_mis.column import INSTANCES, column_case, run_column, since_at, write_column  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "column"))
    arguments = parser.parse_args()

    began = time.time()
    column = column_case()
    results = run_column(column)
    write_column(arguments.out, column, results)

    # where each broadcast APPLY lands: taken at its frame, free, at the next frame, or not accepted
    print("%-11s %s" % ("APPLY", "  ".join("instance %d" % instance for instance in range(INSTANCES))))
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
        print("%-11s %s" % (name, " ".join(cells)))
    cycles = len(column.soc.build().rst_n)
    bins = sum(len(result.bins) for result in results)
    print("column: %d cycles, %d bin lines, %.1f s" % (cycles, bins, time.time() - began))


if __name__ == "__main__":
    main()
