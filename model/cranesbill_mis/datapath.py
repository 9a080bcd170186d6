from . import arith
from .timing import LANES, LATENCY, PERIOD


def stage_chips(frame, stage):
    code, lag = frame.hits[stage - 1]
    return arith.lagged(arith.chips(arith.code_column(frame.words, code)), lag)


def stage_active(info, stage):
    if info is None or info.frame is None or info.listen:
        return False
    frame = info.frame
    return stage <= frame.config.active and stage <= len(frame.hits)


def segment_bins(stimulus, segment, lanes=LANES):
    """Expected range bins of one stretch between a chip alignment and the next reset."""
    first = segment.first_chip_cycle
    end = segment.end_cycle
    last_period = (end - 1 - LATENCY - first) // PERIOD
    if last_period < 0:
        return []
    periods = last_period + 2
    y_i, y_q = stimulus.chips(first, periods * PERIOD)
    for stage in (1, 2, 3):
        for period in range(periods):
            info = segment.periods.get(period)
            if not stage_active(info, stage):
                continue
            chips = stage_chips(info.frame, stage)
            span = slice(period * PERIOD, (period + 1) * PERIOD)
            y_i[span], y_q[span], _ = arith.cancel_period(y_i[span], y_q[span], chips)

    bins = []
    own_cache = {}
    for period in range(last_period + 1):
        info = segment.periods[period]
        own = own_cache.setdefault(info.config.own, info.config.own_chips())
        span = slice(period * PERIOD, (period + 1) * PERIOD + lanes - 1)
        bins_i = arith.range_bins(y_i[span], own, lanes)
        bins_q = arith.range_bins(y_q[span], own, lanes)
        for lane in range(lanes):
            cycle = first + period * PERIOD + LATENCY + lane
            if cycle >= end:
                break
            bins.append((cycle, int(info.listen), int(lane == 0), int(bins_q[lane]), int(bins_i[lane])))
    return bins


def all_bins(stimulus, chip, lanes=LANES):
    bins = []
    for segment in chip.segments:
        bins.extend(segment_bins(stimulus, segment, lanes))
    return bins
