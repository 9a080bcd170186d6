#!/usr/bin/env python3
"""Checks the model's arithmetic against its corner cases and against plain loops."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cranesbill_mis import arith  # noqa: E402
from cranesbill_mis.chip import Chip, Search  # noqa: E402

failures = []


def expect(name, seen, wanted):
    if np.any(np.asarray(seen) != np.asarray(wanted)):
        failures.append("%s: expected %s, got %s" % (name, wanted, seen))


def check_rounding():
    table = {127: 0, 128: 1, -127: 0, -128: -1, 383: 1, 384: 2, -383: -1, -384: -2,
             255: 1, -255: -1, 0: 0, 1 << 19: 2048, -(1 << 19): -2048, 524160: 2048, -524160: -2048}
    for total, wanted in table.items():
        expect("amplitude(%d)" % total, int(arith.amplitude(total)), wanted)


def check_magnitude():
    expect("magnitude(3, -8)", int(arith.magnitude(3, -8)), 9)
    expect("magnitude(-7, 7)", int(arith.magnitude(-7, 7)), 10)
    expect("magnitude(2^19, -2^19)", int(arith.magnitude(1 << 19, -(1 << 19))), (1 << 19) + (1 << 18))


def check_full_scale():
    all_zero = arith.chips(np.zeros(256, dtype=int))
    all_one = arith.chips(np.ones(256, dtype=int))
    cases = [(-2048, all_one, 2048), (2047, all_one, -2047), (-2048, all_zero, -2048), (2047, all_zero, 2047)]
    for sample, code, wanted in cases:
        x = np.full(256, sample)
        y_i, _, (amp_i, _) = arith.cancel_period(x, x, code)
        expect("amplitude of %d against %s" % (sample, "all-1" if code[0] < 0 else "all-0"), amp_i, wanted)
        expect("output of %d against %s" % (sample, "all-1" if code[0] < 0 else "all-0"), y_i, np.zeros(256))

    x = np.full(256, -2048)
    x[255] = 2047
    y_i, _, (amp_i, _) = arith.cancel_period(x, np.zeros(256), all_zero)
    expect("amplitude with one opposite chip", amp_i, -2032)
    expect("saturated chip", y_i[255], 2047)
    expect("other chips", y_i[0], -16)

    bins = arith.range_bins(np.full(256 + 63, -2048), all_one, 64)
    expect("range bin of 256 products of +2048", bins, np.full(64, -(1 << 19)))
    bins = arith.range_bins(np.full(256 + 63, 2047), all_one, 64)
    expect("range bin of 256 products of -2047", bins, np.full(64, -524032))


def check_against_loops():
    rng = np.random.default_rng(5)
    words = rng.integers(0, 1 << 16, 256)
    listen_i = rng.integers(-2048, 2048, 256)
    listen_q = rng.integers(-2048, 2048, 256)
    sums_i, sums_q = arith.search_sums(listen_i, listen_q, words, 3)
    for code, lag in ((0, 0), (1, 1), (2, 255), (1, 77)):
        chips = [1 - 2 * ((int(words[(n - lag) % 256]) >> code) & 1) for n in range(256)]
        expect("search sum I code %d lag %d" % (code, lag), sums_i[code, lag],
               sum(int(listen_i[n]) * chips[n] for n in range(256)))
        expect("search sum Q code %d lag %d" % (code, lag), sums_q[code, lag],
               sum(int(listen_q[n]) * chips[n] for n in range(256)))
        expect("lagged chips code %d lag %d" % (code, lag),
               arith.lagged(arith.chips(arith.code_column(words, code)), lag), chips)

    y = rng.integers(-2048, 2048, 256 + 63)
    own = arith.chips(rng.integers(0, 2, 256))
    bins = arith.range_bins(y, own, 64)
    for lane in (0, 1, 63):
        total = sum(int(y[lane + j]) * int(own[j]) for j in range(256))
        wrapped = (total + (1 << 19)) % (1 << 20) - (1 << 19)
        expect("range bin %d" % lane, bins[lane], wrapped)


def check_ranking():
    search = Search(frame=None, start=0, codes=2, threshold=10, final=0)
    magnitudes = np.zeros((2, 256), dtype=np.int64)
    magnitudes[0, 5] = 50
    magnitudes[0, 9] = 50
    magnitudes[1, 0] = 50
    magnitudes[1, 3] = 60
    magnitudes[0, 200] = 10
    search.magnitudes = magnitudes
    expect("ranking with ties", Chip.rank(search, None), ((1, 3), (0, 5), (0, 9)))
    cut = 256 * 8 + 263
    expect("ranking cut before code 1", Chip.rank(search, cut), ((0, 5), (0, 9)))
    search.threshold = 50
    expect("threshold equal to the magnitude", Chip.rank(search, None), ((1, 3),))
    search.threshold = 49
    expect("threshold one below", Chip.rank(search, None), ((1, 3), (0, 5), (0, 9)))


def main():
    check_rounding()
    check_magnitude()
    check_full_scale()
    check_against_loops()
    check_ranking()
    for failure in failures:
        print("FAIL " + failure)
    print("model check %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
