import numpy as np

from . import arith
from .chip import (ACTIVE_STAGES, BANK_ADDR, BANK_DATA, CODES_SEARCHED, CONTROL, FRAME_LENGTH, HIT,
                   OWN_CODE, SEARCH_CYCLES, STATUS, THRESHOLD_HI, THRESHOLD_LO)
from .scenario import WRITE, Scenario
from .timing import (APPLY_CLEAR_CYCLES, BANK_SLOT, CLK_PS, CROSSING_PS, LATENCY, MARGIN_PS, PERIOD, RESET_MIN_PS,
                     RING_PS, SEARCH_START, STATUS_PS, ring_sample, ring_start, search_cycles)

CASES = {}

# a compute event is surely visible in the ring registers
SEEN_PS = STATUS_PS + MARGIN_PS + 2 * RING_PS

# an APPLY taken at a listen chip has surely cleared
CLEARED_PS = APPLY_CLEAR_CYCLES * CLK_PS + MARGIN_PS + RING_PS


def case(function):
    CASES[function.__name__] = function
    return function


def random_own(rng):
    return [int(value) for value in rng.integers(0, 1 << 16, 16)]


def own_chips(own):
    bits = [(own[chip // 16] >> (chip % 16)) & 1 for chip in range(PERIOD)]
    return arith.chips(bits)


def bank_chips(words, code):
    return arith.chips(arith.code_column(words, code))


def start(name, cycles, seed, reset_cycles=40, ring_reset_cycles=6):
    scenario = Scenario(name, cycles, seed)
    scenario.reset(0, reset_cycles)
    scenario.ring_reset(0, ring_reset_cycles)
    return scenario


def bins_end(first_chip, periods):
    """Cycle after the last bin of the given number of periods."""
    return first_chip + PERIOD * (periods - 1) + LATENCY + 64


@case
def smoke():
    first_chip = 100
    periods = 14
    sc = start("smoke", bins_end(first_chip, periods) + 20, seed=1)
    rng = sc.rng
    starts = sc.periods(first_chip, periods + 1)
    sc.noise(first_chip, PERIOD * (periods + 1), 60)
    interferer = arith.chips(rng.integers(0, 2, PERIOD))
    sc.interferer(first_chip, interferer, 37, 300, -200, periods + 1)
    own = random_own(rng)
    sc.echo(first_chip, own_chips(own), 21, 150, 90, PERIOD * (periods + 1))
    sc.mark_listen(starts[2])
    sc.mark_listen(starts[8])

    sc.at(10)
    sc.configure(own=own, frame_length=6, codes=1)
    sc.read(OWN_CODE + 3)
    sc.read(FRAME_LENGTH)
    sc.at(60)
    sc.apply()
    sc.read(STATUS)

    sc.at(sc.ring_after(starts[4]))
    sc.read(STATUS)
    sc.at(sc.ring_after(starts[2], 1400 * CLK_PS))
    sc.write(THRESHOLD_LO, 0x5A5A)
    sc.read(THRESHOLD_LO)
    sc.read(THRESHOLD_HI)
    sc.write(THRESHOLD_LO, 0xFFFF)
    sc.at(sc.ring_after(starts[12]))
    sc.read(STATUS)
    sc.read(HIT)
    sc.read(SEARCH_CYCLES)
    return sc


def random_bank(rng):
    return rng.integers(0, 1 << 16, PERIOD)


def rotating(radius, phase, step, periods):
    """Per-period complex amplitudes on a slowly turning phase."""
    angles = phase + step * np.arange(periods)
    return np.round(radius * np.cos(angles)).astype(int), np.round(radius * np.sin(angles)).astype(int)


def interferers(sc, starts, periods, words, sources):
    """Adds each (code, lag, radius, phase) source to the given periods."""
    for code, lag, radius, phase in sources:
        amplitude_i, amplitude_q = rotating(radius, phase, 0.04, len(periods))
        chips = bank_chips(words, code)
        for index, period in enumerate(periods):
            sc.interferer(starts[period], chips, lag, amplitude_i[index], amplitude_q[index])


@case
def workload():
    sc = start("workload", 0, seed=2)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)

    # configuration, then the whole bank while no frame runs
    sc.at(10)
    sc.configure(threshold=30000, active=3, codes=16, frame_length=132, own=own)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()
    sc.read(STATUS)

    # three frames of 132 periods from period 1, the third cut short
    periods = 274
    first_chip = sc.clk_after(apply_word) + 20
    starts = sc.periods(first_chip, periods + 1)
    for period in (1, 133, 265):
        sc.mark_listen(starts[period])
    sc.noise(first_chip, PERIOD * (periods + 1), 80)
    sc.echo(first_chip, own_chips(own), 21, 150, 90, PERIOD * (periods + 1))
    interferers(sc, starts, range(0, 265), words, [(3, 45, 420, 0.3), (9, 200, 330, 2.0), (14, 7, 250, 4.1)])
    interferers(sc, starts, range(265, periods + 1), words, [(3, 45, 420, 1.5), (5, 100, 300, 0.7)])
    for cycle in rng.choice(np.arange(starts[140], starts[260]), 24, replace=False):
        sc.invalid(int(cycle))
    sc.invalid(starts[200], PERIOD)

    # register traffic while the frames run
    listen_register = starts[1] + 1
    search_final = listen_register + SEARCH_START + search_cycles(16)
    for period in range(10, periods - 4, 20):
        sc.at(sc.ring_after(starts[period] + 100))
        sc.read(STATUS)
        sc.read(OWN_CODE + period % 16)
    sc.near(after_status(sc, starts[133] + 1), 4)
    sc.read(STATUS)
    sc.at(sc.ring_after(search_final, 3_000_000))
    sc.read(SEARCH_CYCLES, figure=True)
    sc.read(THRESHOLD_LO)
    sc.read(CODES_SEARCHED)

    sc.flags = 3
    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


def code_zero_sources(lags, radii, phases=None):
    phases = phases or [0.5 * index for index in range(len(lags))]
    return [(0, lag, radius, phase) for lag, radius, phase in zip(lags, radii, phases)]


def apply_window(sc, taken_listen_cycle, next_listen_cycle, words=8):
    """Ring cycle to start the shadow writes and APPLY (words ring words in all) for the frame
    at next_listen_cycle: after the last APPLY has cleared, well before the listen chip."""
    earliest = sc.ring_after(taken_listen_cycle, CLEARED_PS)
    latest = sc.ring_after(next_listen_cycle, -(CROSSING_PS + 2 * MARGIN_PS + 300_000)) - words
    if earliest > latest:
        raise ValueError("%s: no room for an APPLY before cycle %d" % (sc.name, next_listen_cycle))
    return latest


@case
def active_stages():
    sc = start("active_stages", 0, seed=3)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)
    length = 13

    sc.at(10)
    sc.configure(threshold=25000, active=3, codes=1, frame_length=length, own=own)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()

    # ACTIVE_STAGES per frame and the code 0 lags in each listen period
    plan = [(3, [17, 90, 200]), (3, [17, 90, 200]), (2, [17, 200]), (3, [90]), (3, [90]),
            (3, [17, 90, 200]), (0, [31, 90, 140]), (1, [31, 90, 140]), (3, [31, 140, 250]), (3, [31])]
    first_chip = sc.clk_after(apply_word) + 20
    periods = 1 + length * (len(plan) - 1) + 3
    starts = sc.periods(first_chip, periods + 1)
    listens = [starts[1 + length * index] for index in range(len(plan))]
    for cycle in listens:
        sc.mark_listen(cycle)
    sc.noise(first_chip, PERIOD * (periods + 1), 60)
    sc.echo(first_chip, own_chips(own), 40, 120, -100, PERIOD * (periods + 1))

    # each frame's interferers fill all its periods, so the hits change with the listen period
    for index, (active, lags) in enumerate(plan):
        first = 1 + length * index
        span = range(first, min(first + length, periods + 1))
        interferers(sc, starts, span, words, code_zero_sources(lags, [380, 300, 240][:len(lags)]))
        if index == 0:
            continue
        if active != plan[index - 1][0]:
            sc.at(apply_window(sc, listens[index - 1], listens[index]))
            sc.write(ACTIVE_STAGES, active)
            sc.apply()
        sc.at(sc.ring_after(listens[index - 1], 3100 * CLK_PS))
        sc.read(HIT)
        sc.read(HIT + 1)
        sc.read(HIT + 2)
        sc.read(STATUS)

    # frame 3 hears nothing (smp_valid low all through its listen period), so frame 4 has no
    # hit; later frames lose single chips in cancelled periods
    sc.invalid(listens[3], PERIOD)
    for cycle in rng.choice(np.arange(listens[5], listens[9]), 40, replace=False):
        sc.invalid(int(cycle))

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


def after_status(sc, cycle):
    """Ring cycle whose word is sure to see a compute event of clk cycle."""
    return sc.ring_after(cycle, SEEN_PS)


@case
def codes_frame():
    sc = start("codes_frame", 0, seed=4)
    rng = sc.rng
    own = random_own(rng)

    # FRAME_LENGTH 4 and 12 with one code, then 131 with sixteen; the workload runs 132
    lengths = [4, 4, 12, 131, 3]
    codes = [1, 1, 1, 16, 16]
    sc.at(10)
    sc.configure(codes=1, frame_length=4, own=own)
    apply_word = sc.apply()
    first_chip = sc.clk_after(apply_word) + 20
    periods = 1 + sum(lengths)
    starts = sc.periods(first_chip, periods + 1)
    listen_periods = [1 + sum(lengths[:index]) for index in range(len(lengths))]
    listens = [starts[period] for period in listen_periods]
    for cycle in listens:
        sc.mark_listen(cycle)
    sc.noise(first_chip, PERIOD * (periods + 1), 300)

    # a new set for frames 2 and 3
    for index in (2, 3):
        sc.near(apply_window(sc, listens[index - 2] if index == 2 else listens[index - 1], listens[index]), 6)
        sc.write(FRAME_LENGTH, lengths[index])
        sc.write(CODES_SEARCHED, codes[index])
        sc.apply()

    # truncation after the short frames, cleared once frame 2 has started
    sc.at(after_status(sc, listens[1] + 1))
    sc.read(STATUS)
    sc.at(after_status(sc, listens[2] + 1))
    sc.read(STATUS)
    sc.write(STATUS, 1 << 3)
    sc.read(STATUS)

    # frame 2 completes: SEARCH_CYCLES for one code and no truncation
    sc.at(after_status(sc, listens[3] + 1) + 10)
    sc.read(SEARCH_CYCLES)
    sc.read(STATUS)
    sc.read(CODES_SEARCHED)

    # frame 3 at 131 periods is cut short
    sc.at(after_status(sc, listens[4] + 1) + 10)
    sc.read(STATUS)
    sc.read(SEARCH_CYCLES)
    sc.read(FRAME_LENGTH)
    sc.write(STATUS, 1 << 3)
    sc.read(STATUS)

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


@case
def framing():
    sc = start("framing", 0, seed=5)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)
    length = 16

    sc.at(10)
    sc.configure(threshold=25000, active=3, codes=1, frame_length=length, own=own)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()

    periods = 61
    first_chip = sc.clk_after(apply_word) + 20
    starts = sc.periods(first_chip, periods)
    sc.noise(first_chip, PERIOD * periods, 60)
    interferers(sc, starts, range(periods), words, code_zero_sources([0, 1, 255], [380, 300, 240]))

    def chip(period, offset):
        return starts[period] + offset

    # frame 1 from period 1: flags at 1, 2 and 3 are ignored, the one at 13 starts frame 2
    events = []
    for period in (1, 2, 3, 4, 14, 32, 48, 53):
        sc.mark_listen(starts[period])
    events += [chip(2, 0), chip(3, 0), chip(4, 0)]
    sc.period_start[chip(6, 100)] = 1
    events.append(chip(6, 100))
    sc.listen[chip(8, 120)] = 1
    events.append(chip(8, 120))
    events.append(chip(14, 0))
    # frame 2 misses its flag at period 30, the late flag at 32 starts frame 3
    events += [chip(30, 0), chip(32, 0)]
    # frame 3 ends normally at 48, frame 4 is cut at 53 by an early flag
    events += [chip(48, 0), chip(53, 0)]
    # a missing period start, late enough that the bench never sees its bins
    sc.period_start[chip(60, 0)] = 0
    events.append(chip(60, 0))

    for cycle in events:
        sc.at(after_status(sc, cycle))
        sc.read(STATUS)
        sc.write(STATUS, (1 << 3) | (1 << 4))

    # hits of frame 1 (complete) and of frame 2 (complete, kept after the missed flag)
    sc.near(sc.ring_after(starts[1] + 1 + SEARCH_START + search_cycles(1), 1_200_000), 6)
    for index in range(3):
        sc.read(HIT + index)
    sc.near(sc.ring_after(starts[30], 1_200_000), 6)
    for index in range(3):
        sc.read(HIT + index)

    sc.set_length(starts[60] + 1000)
    return sc


def summing_to(rng, total):
    values = rng.integers(-40, 41, PERIOD)
    values[-1] += total - values.sum()
    return values


def q_sum_edge(total):
    """Change to the last Q sample that makes the Q sum an odd multiple of 128."""
    return (128 - total + 128) % 256 - 128


@case
def arithmetic():
    sc = start("arithmetic", 0, seed=6)
    rng = sc.rng
    # code 0 all 0, code 1 all 1, so every lag of either has the same magnitude
    words = (random_bank(rng) & ~0x3) | 0x2
    length = 21
    all_ones = [0xFFFF] * 16
    all_zeros = [0] * 16

    periods = 1 + 4 * length + 3
    sc.at(10)
    sc.configure(active=3, codes=2, frame_length=length, own=all_ones)
    sc.at(60)
    sc.load_bank(words)
    apply_cycle = sc.cursor
    first_chip = sc.clk_after(apply_cycle + 12) + 20
    starts = sc.periods(first_chip, periods + 1)
    listen_periods = [1 + length * index for index in range(5)]
    listens = [starts[period] for period in listen_periods]
    for cycle in listens:
        sc.mark_listen(cycle)

    # listen periods near a constant, so the magnitude is the same at every lag
    listen_data = {}
    for index, period in enumerate(listen_periods):
        if index == 2:
            values_i, values_q = listen_data[1]
        elif index == 0:
            # Q dominates and its sum has bit 7 set with nothing below, so a Q sum
            # off by 128 in any lane moves the magnitude across THRESHOLD
            values_i = 101 + np.round(rng.normal(0, 20, PERIOD)).astype(int)
            values_q = -300 + np.round(rng.normal(0, 20, PERIOD)).astype(int)
            values_q[-1] += q_sum_edge(values_q.sum())
        else:
            values_i = 300 + np.round(rng.normal(0, 20, PERIOD)).astype(int)
            values_q = -101 + np.round(rng.normal(0, 20, PERIOD)).astype(int)
        listen_data[index] = (values_i, values_q)
        sc.add(starts[period], values_i, values_q)
    magnitude = [int(arith.magnitude(data[0].sum(), data[1].sum())) for data in listen_data.values()]

    # frame 1: THRESHOLD equal to the magnitude, so no hit
    sc.at(apply_cycle)
    sc.write(THRESHOLD_LO, magnitude[0] & 0xFFFF)
    sc.write(THRESHOLD_HI, magnitude[0] >> 16)
    sc.apply()

    # frame 2: one below, own code all 0
    sc.at(apply_window(sc, listens[0], listens[1], words=44))
    sc.write(THRESHOLD_LO, (magnitude[1] - 1) & 0xFFFF)
    sc.write(THRESHOLD_HI, (magnitude[1] - 1) >> 16)
    sc.configure(own=all_zeros)
    sc.apply()
    sc.read(THRESHOLD_LO)

    # full scale in every frame, two periods running so every lane sees it
    for frame in range(4):
        base = listen_periods[frame]
        for period, value_i, value_q in ((base + 2, -2048, 2047), (base + 3, -2048, 2047),
                                          (base + 5, 2047, -2048), (base + 6, 2047, -2048)):
            sc.add(starts[period], np.full(PERIOD, value_i), np.full(PERIOD, value_q))
        # stage sums at the rounding edges
        for offset, total in enumerate((127, 128, 383, 384)):
            sign = 1 if frame != 3 else -1
            sc.add(starts[base + 8 + offset], summing_to(rng, sign * total), summing_to(rng, -sign * total))
        for period in range(base + 12, base + length):
            sc.noise(starts[period], PERIOD, 150)
    sc.noise(starts[periods - 3], 3 * PERIOD, 150)

    # a slot write flips chip 0 of code 0 for frame 3's search, so code 1 wins there,
    # and a second one puts it back for frame 4
    sc.near(sc.ring_after(listens[1], 1_000_000), 4)
    sc.write(BANK_ADDR, 0)
    sc.write(BANK_DATA, int(words[0]) | 1)
    sc.near(sc.ring_after(listens[2] + BANK_SLOT, 1_000_000), 4)
    sc.write(BANK_ADDR, 0)
    sc.write(BANK_DATA, int(words[0]))

    for index in range(4):
        sc.near(sc.ring_after(listens[index] + 1 + SEARCH_START + search_cycles(2), 1_200_000), 8)
        for hit in range(3):
            sc.read(HIT + hit)
        sc.read(STATUS)

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


NO_OPERATION = 0


@case
def ring():
    sc = start("ring", 0, seed=7)
    rng = sc.rng
    first_chip = 400
    periods = 30
    starts = sc.periods(first_chip, periods + 1)
    sc.noise(first_chip, PERIOD * (periods + 1), 200)
    listen_period = 8
    for period in (8, 14, 20, 26):
        sc.mark_listen(starts[period])

    # every register at its reset value
    sc.at(sc.ring_after(40, 1_200_000))
    every = list(range(0x00, 0x0B)) + list(range(0x10, 0x25)) + [0x30, 0x7F, 0xFF]
    for address in every:
        sc.read(address)

    # unicast writes: only hop 0 is acted on, every count leaves one lower
    for hop, value in ((0, 0x1234), (1, 0x1111), (2, 0x2222), (3, 0x3333), (4, 0x4444), (31, 0x3131), (63, 0x6363)):
        sc.write(THRESHOLD_LO, value, hop=hop)
        sc.read(THRESHOLD_LO)
    for hop in (1, 2, 3, 4, 31, 63):
        sc.read(THRESHOLD_LO, hop=hop, data=0xBEEF)
    sc.read(THRESHOLD_LO, hop=0, data=0xBEEF)

    # broadcast writes are acted on at any count
    for hop, value in ((0, 1), (5, 2), (31, 3), (63, 0)):
        sc.broadcast(ACTIVE_STAGES, value, hop=hop)
        sc.read(ACTIVE_STAGES)

    # no operation, a header without data, a data word without header, junk while valid is low
    sc.packet(sc.cursor, NO_OPERATION, OWN_CODE, 0xAAAA, hop=0)
    sc.cursor += 2
    sc.read(OWN_CODE)
    sc.word(sc.cursor, 1, 1, (1 << 14) | OWN_CODE)
    sc.cursor += 2
    sc.word(sc.cursor - 1, 0, 0, 0x5555)
    sc.word(sc.cursor, 1, 0, 0x5555)
    sc.cursor += 1
    sc.read(OWN_CODE)
    sc.word(sc.cursor, 1, 1, (2 << 14) | OWN_CODE)
    sc.cursor += 1
    sc.write(OWN_CODE + 1, 0x0F0F)
    sc.read(OWN_CODE + 1)
    sc.idle_words(6, junk=True)
    sc.word(sc.cursor, 1, 0, 0x7777)
    sc.cursor += 1

    # a write header directly followed by another header is discarded
    sc.word(sc.cursor, 1, 1, (WRITE << 14) | (OWN_CODE + 2))
    sc.cursor += 1
    sc.read(OWN_CODE + 3, hop=3, data=0xC3C3)
    sc.word(sc.cursor, 1, 1, (WRITE << 14) | (OWN_CODE + 4))
    sc.cursor += 1
    sc.write(OWN_CODE + 5, 0x3C3C)
    for word in (2, 4, 5):
        sc.read(OWN_CODE + word)

    # fields are clamped and read back clamped; read-only and unlisted addresses ignore writes
    for address, value in ((CODES_SEARCHED, 0), (CODES_SEARCHED, 20), (CODES_SEARCHED, 0x25),
                           (FRAME_LENGTH, 2), (FRAME_LENGTH, 0xFFFF), (ACTIVE_STAGES, 7),
                           (THRESHOLD_HI, 0xFFF5), (BANK_ADDR, 0x1FF), (OWN_CODE + 15, 0x8001),
                           (HIT, 0x1234), (SEARCH_CYCLES, 0x1234), (0x07, 0x1234), (0x30, 0x1234),
                           (CONTROL, 0)):
        sc.write(address, value)
        sc.read(address)

    # the set that the frame will take: no hit is possible with unknown codes
    sc.configure(threshold=0xFFFFF, codes=1, frame_length=6)
    sc.read(STATUS)

    # while an APPLY is pending the shadow set refuses writes
    sc.apply()
    sc.read(STATUS)
    sc.write(THRESHOLD_LO, 0x0001)
    sc.read(THRESHOLD_LO)
    sc.write(OWN_CODE + 2, 0x0001)
    sc.read(OWN_CODE + 2)
    sc.read(STATUS)
    sc.write(STATUS, 1 << 6)
    sc.read(STATUS)
    sc.apply()
    sc.read(STATUS)
    sc.write(BANK_ADDR, 0x40)
    sc.read(BANK_ADDR)

    listen_cycle = starts[listen_period]
    if sc.clk_after(sc.cursor, 2_000_000) > listen_cycle:
        raise ValueError("ring: the listen period comes too early")

    # taken at the listen period
    sc.at(sc.ring_after(listen_cycle, 200_000))
    sc.read(STATUS)
    sc.at(sc.ring_after(listen_cycle, CLEARED_PS))
    sc.read(STATUS)

    # a broadcast APPLY 400 ns and the margin before a listen chip is taken there
    sc.at(sc.ring_after(starts[14], -(CROSSING_PS + MARGIN_PS + RING_PS)) - 3)
    sc.write(OWN_CODE, 0x5A5A)
    sc.broadcast(CONTROL, 1, hop=9)

    # a bank write waits for the next frame's slot, so a second one is refused
    sc.at(sc.ring_after(starts[14], 1_800_000))
    sc.read(STATUS)
    sc.write(BANK_DATA, 0x1234)
    sc.write(BANK_DATA, 0x4321)
    sc.read(BANK_ADDR)
    sc.read(STATUS)
    sc.write(STATUS, 1 << 2)
    sc.read(STATUS)

    # once the APPLY has cleared, shadow writes are accepted again
    sc.at(sc.ring_after(starts[14], CLEARED_PS))
    sc.read(STATUS)
    sc.write(THRESHOLD_LO, 0x0001)
    sc.read(THRESHOLD_LO)
    sc.write(THRESHOLD_LO, 0xFFFF)
    sc.write(OWN_CODE + 1, 0xA5A5)

    # a broadcast APPLY that comes after the listen chip waits for the next frame
    sc.at(sc.ring_after(starts[20], MARGIN_PS + RING_PS))
    sc.broadcast(CONTROL, 1, hop=30)
    sc.read(STATUS)
    sc.at(sc.ring_after(starts[26], 1_800_000))
    sc.read(STATUS)
    sc.read(SEARCH_CYCLES)

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


@case
def bank_writes():
    sc = start("bank_writes", 0, seed=8)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)
    length = 12

    sc.at(10)
    sc.configure(threshold=25000, active=3, codes=1, frame_length=length, own=own)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()

    # frames 1 to 6 of 12 periods, frame 7 of 8 that misses its next flag, then frame 8
    first_chip = sc.clk_after(apply_word) + 20
    frame_periods = [1 + length * index for index in range(7)]
    gap = 4
    frame_periods.append(frame_periods[-1] + 8 + gap)
    periods = frame_periods[-1] + 5
    starts = sc.periods(first_chip, periods + 1)
    listens = [starts[period] for period in frame_periods]
    for cycle in listens:
        sc.mark_listen(cycle)
    sc.noise(first_chip, PERIOD * (periods + 1), 60)
    interferers(sc, starts, range(periods + 1), words, code_zero_sources([30, 77, 120], [380, 300, 240]))

    def bank_write(cycle, address):
        sc.near(sc.ring_after(cycle), 8)
        data = (int(words[address]) ^ 1 ^ (int(rng.integers(0, 1 << 15)) << 1)) & 0xFFFF
        sc.write(BANK_ADDR, address)
        sc.write(BANK_DATA, data)
        sc.read(BANK_ADDR)
        sc.read(STATUS)

    # one write a frame: load windows of stages 1, 2, 2 and 3, and the search
    bank_write(listens[0] + 128, 5)
    bank_write(listens[1] + 1500, 200)
    bank_write(listens[2] + 386, 90)
    bank_write(listens[3] + 386, 91)
    bank_write(listens[5] + 644, 150)
    for index in (1, 2, 3, 5, 6):
        sc.near(sc.ring_after(listens[index] + BANK_SLOT, 1_100_000), 4)
        sc.read(STATUS)
        sc.write(STATUS, 1 << 2)

    # frame 7 is 8 periods long, so its search is cut by the missed flag
    sc.near(apply_window(sc, listens[0], listens[6]), 4)
    sc.write(FRAME_LENGTH, 8)
    sc.apply()

    # the hits stay after the missed flag, and an idle bank write clears them
    missed = starts[frame_periods[6] + 8]
    sc.near(sc.ring_after(missed, 1_200_000), 20)
    for index in range(3):
        sc.read(HIT + index)
    sc.read(STATUS)
    write_word = sc.cursor + 20
    bank_write(sc.clk_after(write_word - 4), 33)
    sc.at(write_word + 40)
    for index in range(3):
        sc.read(HIT + index)
    sc.read(STATUS)

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc


# the shortest whole numbers of cycles that hold a reset for its minimum length
RESET_CYCLES = -(-RESET_MIN_PS // CLK_PS)
RING_RESET_CYCLES = -(-RESET_MIN_PS // RING_PS)


# phases of ring_clk against clk, as the time from a ring edge to the next clk edge
RESET_PHASES = (200, 500, 800, 1500, 3000, 5000)


def at_phases(sc, phases, words, gap=0, offset=0):
    """Moves the cursor to each phase in the order in which the drift of the clocks reaches
    them, each at least gap ring cycles after the last, and yields the phase."""
    left = list(phases)
    while left:
        found = {phase: sc.free_at_phase(sc.cursor + gap, words, phase, offset) for phase in left}
        phase = min(left, key=found.get)
        left.remove(phase)
        sc.at(found[phase])
        yield phase


def free_release(starts, reset_start, length):
    """Moves a reset later until no period start falls in the two cycles after its release
    whose outcome is free."""
    starts = set(starts)
    while any(reset_start + length + offset in starts for offset in (1, 2)):
        reset_start += 1
    return reset_start


@case
def reset_compute():
    sc = start("reset_compute", 0, seed=9)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)
    length = 13
    lags = [25, 110, 230]

    sc.at(10)
    sc.configure(threshold=25000, active=3, codes=1, frame_length=length, own=own)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()

    # mid-traffic: frame 1 searches, frame 2 cancels, rst_n falls in frame 2
    first_chip = sc.clk_after(apply_word) + 20
    stream = sc.periods(first_chip, 30)
    sc.noise(first_chip, PERIOD * 30, 60)
    interferers(sc, stream, range(30), words, code_zero_sources(lags, [380, 300, 240]))
    for period in (1, 14):
        sc.mark_listen(stream[period])
    sc.near(sc.ring_after(stream[1] + 1 + SEARCH_START + search_cycles(1) + 200), 10)
    sc.read(STATUS)
    sc.read(HIT)

    # at its minimum length, released so that the next period start is the first one acted on
    reset_start = stream[19] - 3 - RESET_CYCLES
    sc.reset(reset_start, RESET_CYCLES)
    sc.near(sc.ring_after(reset_start - 10), 10)
    sc.read(THRESHOLD_LO)
    sc.read(STATUS)
    sc.read(OWN_CODE + 4)
    sc.near(sc.ring_after(reset_start + RESET_CYCLES, SEEN_PS), 10)
    sc.read(STATUS)
    sc.read(HIT)
    sc.read(SEARCH_CYCLES)

    # a long reset with markers and ring words passing through, and requests refused in it
    long_start = stream[22] - 100
    long_end = stream[25] + 100
    sc.reset(long_start, long_end - long_start)
    sc.mark_listen(stream[23])
    sc.near(sc.ring_after(long_start, SEEN_PS), 12)
    sc.read(STATUS)
    sc.apply()
    sc.write(BANK_DATA, 0x1234)
    sc.read(STATUS)
    sc.read(BANK_ADDR)
    sc.near(sc.ring_after(long_end, SEEN_PS), 8)
    sc.read(STATUS)
    sc.write(STATUS, 0xFF)
    sc.read(STATUS)

    # rst_n swept across the hand-over of an APPLY: the frame start that takes it, and after
    cursor_cycle = long_end
    base = stream[-1] + PERIOD
    offsets = [-4, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 32, 48, 64, 128, 400, 800, 1100, 1250, 1300, 1400]
    stream = sc.periods(base, 2 + (len(offsets) * 900 + sum(offsets)) // PERIOD)
    sc.noise(base, stream[-1] - base, 100)
    release = long_end
    for offset in offsets:
        sc.near(sc.ring_after(release, SEEN_PS), 4)
        word = sc.apply()
        ready = sc.clk_after(word, CROSSING_PS + MARGIN_PS + RING_PS)
        listen = next(cycle for cycle in stream if cycle >= ready)
        sc.mark_listen(listen)
        reset_start = free_release(stream, listen + offset, RESET_CYCLES)
        sc.reset(reset_start, RESET_CYCLES)
        release = reset_start + RESET_CYCLES
        sc.near(sc.ring_after(release, SEEN_PS), 4)
        sc.read(STATUS)
    sweep_end = release
    for cycle in stream:
        if cycle > sweep_end:
            sc.period_start[cycle] = 0

    # rst_n swept across an idle bank write, one cycle further each time; the new word
    # differs from the old one only in bits that no frame below uses
    addresses = []
    for step in range(72):
        sc.near(sc.ring_after(release, SEEN_PS) + 16, 8)
        address = (7 + 3 * step) % PERIOD
        addresses.append(address)
        sc.write(STATUS, 1 << 2)
        sc.write(BANK_ADDR, address)
        word = sc.write(BANK_DATA, (int(words[address]) & 1) | (int(rng.integers(0, 1 << 15)) << 1))
        reset_start = -(-(ring_sample(word) - 1000) // CLK_PS) + step
        sc.reset(reset_start, RESET_CYCLES)
        release = reset_start + RESET_CYCLES

    # a clean configuration, then a frame that searches and one that cancels with code 0
    sc.near(sc.ring_after(release, SEEN_PS), 8)
    sc.read(STATUS)
    word = sc.apply()
    first_chip = sc.clk_after(word) + 20
    stream = sc.periods(first_chip, 2 * length + 4)
    sc.noise(first_chip, PERIOD * (2 * length + 4), 60)
    interferers(sc, stream, range(2 * length + 4), words, code_zero_sources(lags, [380, 300, 240]))
    for period in (1, 1 + length, 1 + 2 * length):
        sc.mark_listen(stream[period])
    sc.near(sc.ring_after(stream[1] + 1 + SEARCH_START + search_cycles(1) + 200), 8)
    sc.read(HIT)
    sc.read(HIT + 1)
    sc.read(HIT + 2)
    sc.read(STATUS)

    sc.set_length(bins_end(first_chip, 2 * length + 3) + 10)
    return sc


def traffic(sc, first_chip, periods, words, lags):
    """Periods with noise and three code 0 interferers; returns their chip-0 cycles."""
    stream = sc.periods(first_chip, periods)
    sc.noise(first_chip, PERIOD * periods, 60)
    interferers(sc, stream, range(periods), words, code_zero_sources(lags, [380, 300, 240]))
    return stream


def both_resets(sc, origin):
    """Both domains reset at clk cycle origin as at the start of a case; returns the ring
    cycle of the ring reset."""
    ring_origin = sc.ring_after(origin)
    sc.reset(origin, 40)
    sc.ring_reset(ring_origin, 6)
    return ring_origin


# ring_rst_n after the listen chip of a frame start that took an APPLY, and the data word
# of the next APPLY, both in ns after that listen chip; the search starts 5,206 ns after it
RESET_APPLY_TRIALS = ((500, 3200), (800, 4700), (1200, 3700), (1600, 4200), (800, 6000))


def distinct_config(rng, frame_length, codes, active):
    return dict(threshold=int(rng.integers(0xC0000, 0x100000)), active=active, codes=codes,
                frame_length=frame_length, own=random_own(rng))


def apply_after_ring_reset(sc, origin):
    """Both resets at clk cycle origin, then the trials; returns the cycle after them."""
    rng = np.random.default_rng(13)
    ring_origin = both_resets(sc, origin)
    short_length = 8
    long_length = 24

    # Each trial pairs a frame of 8 periods and three codes, whose search is always cut, with
    # one of 24 periods whose search of one or two codes finishes. THRESHOLD stays out of
    # reach, since no code is written, so THRESHOLD and ACTIVE_STAGES show at no port.
    first = distinct_config(rng, long_length, 1, 3)
    trials = []
    for index in range(len(RESET_APPLY_TRIALS)):
        trials.append((distinct_config(rng, short_length, 3, 1), distinct_config(rng, long_length, 2 - index % 2, 3)))

    sc.at(ring_origin + 10)
    sc.configure(**first)
    apply_word = sc.apply()

    # frames alternate 24 and 8 periods from period 1
    lengths = [long_length] + [short_length, long_length] * len(trials)
    owns = [first["own"]] + [config["own"] for pair in trials for config in pair]
    periods = 1 + sum(lengths) + 3
    first_chip = sc.clk_after(apply_word) + 20
    stream = sc.periods(first_chip, periods + 1)
    sc.noise(first_chip, PERIOD * (periods + 1), 200)
    listen_periods = [1 + sum(lengths[:index]) for index in range(len(lengths) + 1)]
    listens = [stream[period] for period in listen_periods]
    for cycle in listens:
        sc.mark_listen(cycle)
    for index, own in enumerate(owns):
        begin = stream[listen_periods[index]]
        sc.echo(begin, own_chips(own), 17, 160, -110, PERIOD * lengths[index])

    for index, ((taken, withdrawn), (reset_ns, apply_ns)) in enumerate(zip(trials, RESET_APPLY_TRIALS)):
        taken_listen = listens[1 + 2 * index]
        next_listen = listens[2 + 2 * index]
        search_start = taken_listen + 1 + SEARCH_START

        # APPLY 1, taken by the frame start at taken_listen
        sc.near(apply_window(sc, listens[2 * index], taken_listen, words=46), 46)
        sc.configure(**taken)
        sc.apply()
        sc.read(STATUS)

        # ring_rst_n before the search start, then the whole set again and APPLY 2
        ring_reset = sc.ring_after(taken_listen, reset_ns * 1000)
        sc.ring_reset(ring_reset, RING_RESET_CYCLES)
        sc.at(ring_reset + RING_RESET_CYCLES + 3)
        sc.read(STATUS)
        sc.configure(**withdrawn)
        apply_data = sc.ring_after(taken_listen, apply_ns * 1000)
        if sc.cursor + 1 > apply_data:
            raise ValueError("ring_reset_apply: no room for the set before %d ns" % apply_ns)
        sc.at(apply_data - 1)
        sc.apply()
        sc.read(STATUS)

        # APPLY 2 stays pending past the search start until the next frame start takes it
        for offset_ps in (400_000, 2_000_000):
            sc.near(sc.ring_after(max(search_start, sc.clk_after(sc.cursor)), offset_ps), 2)
            sc.read(STATUS)
        sc.near(sc.ring_after(next_listen, -(MARGIN_PS + 10 * RING_PS)), 2)
        sc.read(STATUS)
        sc.at(sc.ring_after(next_listen, CLEARED_PS))
        sc.read(STATUS)

        # the search of APPLY 2's frame finishes with its own CODES_SEARCHED
        search_final = next_listen + 1 + SEARCH_START + search_cycles(withdrawn["codes"])
        sc.near(after_status(sc, search_final), 4)
        sc.read(SEARCH_CYCLES)
        sc.read(STATUS)

    return bins_end(first_chip, periods) + 10


def hits_after_ring_reset(sc, origin):
    """Both resets at clk cycle origin, then the trials; returns the cycle after them."""
    rng = np.random.default_rng(14)
    ring_origin = both_resets(sc, origin)
    words = random_bank(rng)
    own = random_own(rng)
    length = 26
    config = dict(threshold=60000, active=3, codes=1, frame_length=length, own=own)

    sc.at(ring_origin + 10)
    sc.configure(**config)
    sc.at(ring_origin + 60)
    sc.load_bank(words)
    apply_word = sc.apply()

    # code 1 at lag 0xAA is the strongest and is ranked after code 0 at lag 0xC9, which is
    # stronger than code 1 at lag 0x69
    frames = 4
    periods = 1 + length * frames
    first_chip = sc.clk_after(apply_word) + 20
    stream = sc.periods(first_chip, periods + 1)
    listens = [stream[1 + length * index] for index in range(frames)]
    for cycle in listens:
        sc.mark_listen(cycle)
    sc.noise(first_chip, PERIOD * (periods + 1), 60)
    sc.echo(first_chip, own_chips(own), 40, 120, -100, PERIOD * (periods + 1))
    interferers(sc, stream, range(periods + 1), words, [(0, 0xC9, 300, 0.4), (1, 0xAA, 380, 1.1), (1, 0x69, 260, 2.3)])

    def read_copies(first=None):
        """The hits and SEARCH_CYCLES back to back, the first one three times over, since the
        ring holds a copy for only a few ring cycles before it takes the next."""
        for _ in range(3 if first is not None else 0):
            sc.read(first)
        for address in (HIT, HIT + 1, HIT + 2, SEARCH_CYCLES):
            sc.read(address)

    # frames 0 and 2 search code 0, frames 1 and 3 codes 0 and 1
    sc.near(apply_window(sc, listens[0], listens[1], words=4), 4)
    sc.write(CODES_SEARCHED, 2)
    sc.apply()
    sc.near(after_status(sc, listens[0] + 1 + SEARCH_START + search_cycles(1)), 10)
    read_copies()
    sc.read(STATUS)

    # ring_rst_n from before code 1 is ranked until after the search of two codes has
    # finished, then the copies from the first packet acted on after release
    def long_reset(frame, first):
        search_start = listens[frame] + 1 + SEARCH_START
        ring_reset = sc.ring_after(search_start + 2060)
        release = sc.ring_after(search_start + 4370)
        sc.ring_reset(ring_reset, release - ring_reset)
        sc.at(release + 3)
        read_copies(first)
        read_copies()
        sc.at(after_status(sc, sc.clk_after(release)))
        read_copies()
        sc.read(STATUS)

    long_reset(1, HIT)

    # the whole set again for frame 2, and a ring reset of minimum length that ends 600 ns
    # after frame 2's hit list is final
    sc.near(apply_window(sc, listens[1], listens[2], words=44), 44)
    sc.configure(**config)
    sc.apply()
    search_final = listens[2] + 1 + SEARCH_START + search_cycles(1)
    ring_reset = sc.ring_after(search_final, 400_000)
    sc.ring_reset(ring_reset, RING_RESET_CYCLES)
    sc.at(ring_reset + RING_RESET_CYCLES + 3)
    read_copies()
    read_copies()
    sc.at(after_status(sc, sc.clk_after(sc.cursor)))
    read_copies()
    sc.read(STATUS)

    # the set with two codes for frame 3, whose SEARCH_CYCLES differs from frame 2's
    sc.near(apply_window(sc, listens[2], listens[3], words=44), 44)
    sc.configure(**dict(config, codes=2))
    sc.apply()
    long_reset(3, SEARCH_CYCLES)

    return bins_end(first_chip, periods) + 10


@case
def reset_ring():
    sc = start("reset_ring", 0, seed=10)
    rng = sc.rng
    words = random_bank(rng)
    own = random_own(rng)
    length = 8
    lags = [20, 50, 80]
    config = dict(threshold=25000, active=3, codes=1, frame_length=length, own=own)

    sc.at(10)
    sc.configure(**config)
    sc.at(60)
    sc.load_bank(words)
    apply_word = sc.apply()

    # frames of 8 periods throughout; each search is cut, but lags below 128 are ranked in time
    frames = 26
    first_chip = sc.clk_after(apply_word) + 20
    stream = traffic(sc, first_chip, 1 + length * frames, words, lags)
    listens = [stream[1 + length * index] for index in range(frames)]
    for cycle in listens:
        sc.mark_listen(cycle)

    # ring_rst_n for 5 ring cycles in frame 2 with packets in flight; nothing is acted on
    # until the fourth word after release, and that one returns a reset value
    ring_reset = sc.ring_after(listens[1] + 3 * PERIOD)
    sc.at(ring_reset - 4)
    sc.write(THRESHOLD_LO, 0x1357)
    sc.read(THRESHOLD_LO)
    sc.ring_reset(ring_reset, RING_RESET_CYCLES)
    sc.at(ring_reset)
    sc.read(THRESHOLD_LO)
    sc.write(ACTIVE_STAGES, 1)
    sc.broadcast(FRAME_LENGTH, 9, hop=4)
    sc.word(ring_reset + 6, 1, 1, (2 << 14) | (5 << 8) | THRESHOLD_LO)
    sc.word(ring_reset + 7, 1, 0, 0x2468)
    sc.at(ring_reset + 8)
    sc.read(THRESHOLD_LO)
    sc.read(ACTIVE_STAGES)
    sc.read(FRAME_LENGTH)
    sc.near(sc.ring_after(listens[1] + 5 * PERIOD), 40)
    long_reset = sc.cursor
    sc.ring_reset(long_reset, 20)
    for hop in range(10):
        sc.read(OWN_CODE + hop, hop=hop)
    sc.near(long_reset + 20 + 3, 8)
    sc.read(OWN_CODE)
    sc.read(STATUS)
    sc.at(sc.ring_after(sc.clk_after(sc.cursor), SEEN_PS))
    sc.read(STATUS)

    # ring_rst_n across the APPLY that a frame start takes (offsets in ring cycles), and
    # across the slot of a bank write; each APPLY carries the set already in force
    apply_offsets = [-15, -2, -1, 0, 1, 2, 15, 200, 225]
    slot_offsets = [-2, 0, 2, 20]
    trials = [("apply", offset) for offset in apply_offsets] + [("slot", offset) for offset in slot_offsets]
    for index, (kind, offset) in enumerate(trials):
        frame = 3 + index
        sc.near(apply_window(sc, listens[frame - 1], listens[frame], words=54), 54)
        sc.configure(**config)
        sc.apply()
        if kind == "slot":
            address = int(rng.integers(0, PERIOD))
            sc.write(BANK_ADDR, address)
            sc.write(BANK_DATA, (int(words[address]) & 1) | (int(rng.integers(0, 1 << 15)) << 1))
            anchor = sc.ring_after(listens[frame] + BANK_SLOT)
        else:
            anchor = sc.ring_after(listens[frame])
        sc.ring_reset(anchor + offset, RING_RESET_CYCLES)
    last_trial = 3 + len(trials) - 1

    # frames end at a missed flag; an idle write clears the hits, then ring_rst_n is swept
    # across idle bank writes
    stop = 1 + length * (last_trial + 1)
    for cycle in listens[last_trial + 1:]:
        sc.listen[cycle] = 0
    idle_from = stream[stop + length]
    sc.near(sc.ring_after(idle_from, 1_500_000), 8)
    sc.configure(**config)
    sc.write(BANK_ADDR, 3)
    clear_word = sc.write(BANK_DATA, int(words[3]))
    sc.at(clear_word + 40)
    for index in range(3):
        sc.read(HIT + index)
    sc.read(STATUS)
    for step in range(13):
        sc.near(sc.cursor + 20, 8)
        address = (11 + 5 * step) % PERIOD
        sc.write(BANK_ADDR, address)
        word = sc.write(BANK_DATA, (int(words[address]) & 1) | (int(rng.integers(0, 1 << 15)) << 1))
        sc.ring_reset(word + 1 + step, RING_RESET_CYCLES)
        sc.at(word + 1 + step + RING_RESET_CYCLES + 3)

    # ring_rst_n three ring cycles after the data word of an APPLY, and then of an idle bank
    # write, at chosen clk phases. Below 1 ns the compute domain sees the request for one
    # cycle, above it not at all. Every such request is dropped, and a kept APPLY would bring
    # frames of 9 periods.
    for _ in at_phases(sc, RESET_PHASES, 30, gap=20, offset=6):
        sc.write(FRAME_LENGTH, 9)
        word = sc.apply()
        sc.ring_reset(word + 3, RING_RESET_CYCLES)
        sc.at(word + 3 + RING_RESET_CYCLES + 3)
        address = int(rng.integers(0, PERIOD))
        sc.write(BANK_ADDR, address)
        word = sc.write(BANK_DATA, (int(words[address]) & 1) | (int(rng.integers(0, 1 << 15)) << 1))
        sc.ring_reset(word + 3, RING_RESET_CYCLES)
        sc.at(word + 3 + RING_RESET_CYCLES + 3)

    # a clean configuration with complete searches, then cancellation with code 0
    sc.near(sc.cursor + 20, 60)
    sc.configure(**dict(config, frame_length=13))
    word = sc.apply()
    restart = sc.clk_after(word, 1_000_000)
    more = max(0, (restart - stream[-1]) // PERIOD + 30)
    stream += traffic(sc, stream[-1] + PERIOD, more, words, lags)
    late = [cycle for cycle in stream if cycle >= restart]
    for index in (0, 13, 26):
        sc.mark_listen(late[index])
    sc.near(sc.ring_after(late[0] + 1 + SEARCH_START + search_cycles(1) + 200), 8)
    for index in range(3):
        sc.read(HIT + index)
    sc.read(STATUS)

    # an APPLY after ring_rst_n between a frame start and its search start, and the hit
    # copies read right after a long ring reset, each after both resets
    end = bins_end(first_chip, (late[28] - first_chip) // PERIOD) + 10
    end = apply_after_ring_reset(sc, end)
    end = hits_after_ring_reset(sc, end)
    sc.set_length(end)
    return sc


# rst_n falls this long after ring_rst_n, so that the ring domain is released well before,
# about with, and after the compute domain
BOTH_RESET_LEADS_PS = (30_000, 0, -30_000)


def random_config(rng):
    own = random_own(rng)
    return dict(threshold=int(rng.integers(0xC0000, 0x100000)), active=int(rng.integers(0, 4)),
                codes=int(rng.integers(1, 17)), frame_length=int(rng.integers(4, 9)), own=own)


@case
def reset_both():
    sc = start("reset_both", 0, seed=11)
    rng = sc.rng

    # the codes are never written, so every configuration keeps THRESHOLD out of reach
    first_chip = 100
    periods = 96
    stream = sc.periods(first_chip, periods)
    sc.noise(first_chip, PERIOD * periods, 300)
    for _ in range(40):
        sc.invalid(int(rng.integers(first_chip, first_chip + PERIOD * periods)))
    sc.at(10)
    release = 40
    ring_release = 6
    segment = 0
    for event in range(3):
        # a clean configuration, first packet acted on right after the ring release
        sc.at(ring_release + 3)
        sc.read(THRESHOLD_LO)
        sc.read(STATUS)
        sc.near(sc.ring_after(release, SEEN_PS), 50)
        sc.read(STATUS)
        config = random_config(rng)
        sc.configure(**config)
        word = sc.apply()
        ready = sc.clk_after(word, 1_000_000)
        begin = next(index for index, cycle in enumerate(stream) if cycle >= ready)

        # random frames: regular flags, early ones, a missed one
        flags = [begin]
        while flags[-1] < begin + 20:
            step = int(rng.choice([1, 2, 3, 4, config["frame_length"], config["frame_length"], config["frame_length"] + 2]))
            flags.append(flags[-1] + step)
        for index in flags:
            sc.mark_listen(stream[index])
        sc.near(sc.ring_after(stream[begin] + 1400), 40)
        for address in rng.choice([STATUS, THRESHOLD_LO, ACTIVE_STAGES, FRAME_LENGTH, OWN_CODE + 3, HIT], 6):
            sc.read(int(address))
        sc.write(STATUS, 0xFF)
        sc.configure(**random_config(rng))

        # an APPLY and a bank write left pending, with refused requests behind them
        quiet = [stream[index] for index in flags if index > begin + 6]
        for low, high in zip(quiet, quiet[1:]):
            if high - low >= 3 * PERIOD:
                break
        sc.near(sc.ring_after(low, 1_000_000), 12)
        sc.apply()
        sc.write(THRESHOLD_LO, 0x0101)
        sc.write(BANK_ADDR, int(rng.integers(0, PERIOD)))
        sc.write(BANK_DATA, int(rng.integers(0, 1 << 16)))
        sc.write(BANK_DATA, int(rng.integers(0, 1 << 16)))
        sc.read(STATUS)

        # both resets together, at their shortest, away from any listen chip and slot
        ring_reset = sc.ring_after(low + 2 * PERIOD + 40 + int(rng.integers(0, 150)))
        while True:
            reset_start = round((ring_start(ring_reset) + BOTH_RESET_LEADS_PS[event]) / CLK_PS)
            if free_release(stream, reset_start, RESET_CYCLES) == reset_start:
                break
            ring_reset += 1
        sc.reset(reset_start, RESET_CYCLES)
        sc.ring_reset(ring_reset, RING_RESET_CYCLES)
        for index in flags:
            if stream[index] > reset_start:
                sc.listen[stream[index]] = 0
        release = reset_start + RESET_CYCLES
        ring_release = ring_reset + RING_RESET_CYCLES

        # the first period start acted on after release
        for cycle in stream:
            if cycle > release:
                sc.period_start[cycle] = 0
        stream = sc.periods(release + 3, periods)
        segment = release + 3

    # a last clean configuration and three frames
    sc.at(ring_release + 3)
    sc.read(THRESHOLD_LO)
    sc.near(sc.ring_after(release, SEEN_PS), 50)
    config = dict(random_config(rng), threshold=0xFFFFF, codes=1, frame_length=13)
    sc.configure(**config)
    word = sc.apply()
    ready = sc.clk_after(word, 1_000_000)
    begin = next(index for index, cycle in enumerate(stream) if cycle >= ready)
    for index in (begin, begin + 13, begin + 26):
        sc.mark_listen(stream[index])
    sc.near(sc.ring_after(stream[begin] + 3100), 8)
    sc.read(SEARCH_CYCLES)
    sc.read(STATUS)

    sc.set_length(bins_end(segment, begin + 28) + 10)
    return sc


@case
def sample_valid():
    sc = start("sample_valid", 0, seed=12)
    rng = sc.rng
    own = random_own(rng)
    length = 5

    # no code is written, so THRESHOLD stays at its reset value and no stage acts
    sc.at(10)
    sc.configure(codes=1, frame_length=length, own=own)
    apply_word = sc.apply()
    periods = 2 + 2 * length + 2
    first_chip = sc.clk_after(apply_word) + 20
    stream = sc.periods(first_chip, periods + 1)
    sc.noise(first_chip, PERIOD * (periods + 1), 300)
    sc.echo(first_chip, own_chips(own), 9, 400, 300, PERIOD * (periods + 1))
    for period in (2, 2 + length, 2 + 2 * length):
        sc.mark_listen(stream[period])

    # single chips low in every period, on chip 0 and chip 255 too, and whole periods low
    for period in range(periods):
        for chip in rng.choice(PERIOD, 6, replace=False):
            sc.invalid(stream[period] + int(chip))
    for period in (0, 3, 7, 10):
        sc.invalid(stream[period])
        sc.invalid(stream[period] + PERIOD - 1)
    for period in (1, 2 + length, 9):
        sc.invalid(stream[period], PERIOD)
    sc.invalid(stream[11] + 200, PERIOD)

    sc.near(sc.ring_after(stream[4]), 4)
    sc.read(STATUS)
    sc.read(OWN_CODE)

    sc.set_length(bins_end(first_chip, periods) + 10)
    return sc
