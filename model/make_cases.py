#!/usr/bin/env python3
"""Writes every bench case into tests/cases/, or the cases named on the command line."""
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

from cranesbill_mis import simulate  # noqa: E402
from cranesbill_mis.casefiles import chosen_cases, write_case  # noqa: E402
from cranesbill_mis.cases import CASES  # noqa: E402
from cranesbill_mis.timing import LATENCY  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def case_problems(stimulus, chip, bins):
    """What in a case would mislead the testbench."""
    problems = []
    if stimulus.flags & 1 and chip.figures != 1:
        problems.append("prints figures but has %d SEARCH_CYCLES figure reads" % chip.figures)

    # the testbench takes a bin's period start from the 1,000 to 1,100 cycles before it
    starts = np.flatnonzero(stimulus.period_start)
    for cycle, _, first, _, _ in bins:
        if not first:
            continue
        window = starts[(starts >= cycle - 1100) & (starts <= cycle - 1000)]
        if list(window) != [cycle - LATENCY]:
            problems.append("first bin at cycle %d has period starts %s in its window" % (cycle, list(window)))
    return problems


def main():
    names, out = chosen_cases(__doc__, CASES, os.path.join(ROOT, "tests", "cases"))

    total_cycles = 0
    for name in names:
        began = time.time()
        scenario = CASES[name]()
        stimulus, chip, bins, ring_out = simulate(scenario)
        problems = case_problems(stimulus, chip, bins)
        if problems:
            raise SystemExit("%s: %s" % (name, "; ".join(problems[:5])))
        write_case(os.path.join(out, name), stimulus, bins, ring_out)
        masked = sum(1 for out in ring_out if out.check and out.mask != 0xFFFF)
        total_cycles += len(stimulus.rst_n)
        print("%-14s %7d cycles %6d ring cycles %6d bins %4d frames %3d masked ring words %5.1f s"
              % (name, len(stimulus.rst_n), len(stimulus.ring_rst_n), len(bins), len(chip.frames),
                 masked, time.time() - began))
    print("total %d cycles" % total_cycles)


if __name__ == "__main__":
    main()
