import numpy as np

from . import arith
from .chip import (ACTIVE_STAGES, BANK_ADDR, BANK_DATA, CODES_SEARCHED, CONTROL, FRAME_LENGTH,
                   OWN_CODE, THRESHOLD_HI, THRESHOLD_LO)
from .timing import (CLK_PS, CROSSING_PS, MARGIN_PS, PERIOD, RING_PS, clk_cycle_sampled_after,
                     clk_sample, ring_cycle_sampled_after, ring_phase, ring_sample)

WRITE = 1
READ = 2
BROADCAST = 3

# an idle bank write is executed within 400 ns and its pending bit clears
# within 400 ns more; the next one keeps the margin beyond that
BANK_WRITE_SPACING = ring_cycle_sampled_after(2 * CROSSING_PS + MARGIN_PS + RING_PS) + 1

# how close a ring edge must come to a chosen phase against clk
PHASE_TOLERANCE_PS = 20


class Scenario:
    """Pin stimulus of one case, built up by the case and read by the model."""

    CAPACITY = 262_144

    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        cycles = self.CAPACITY
        self.ring_cycles = -(-cycles * CLK_PS // RING_PS)
        self.rng = np.random.default_rng(seed)
        self.rst_n = np.ones(cycles, dtype=np.int64)
        self.smp_valid = np.ones(cycles, dtype=np.int64)
        self.period_start = np.zeros(cycles, dtype=np.int64)
        self.listen = np.zeros(cycles, dtype=np.int64)
        self.sum_i = np.zeros(cycles, dtype=np.int64)
        self.sum_q = np.zeros(cycles, dtype=np.int64)
        self.ring_rst_n = np.ones(self.ring_cycles, dtype=np.int64)
        self.ring_valid = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_first = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_data = np.zeros(self.ring_cycles, dtype=np.int64)
        self.ring_used = np.zeros(self.ring_cycles, dtype=bool)
        self.figure_reads = set()
        self.flags = 0
        self.cursor = 0

    # compute domain pins

    def reset(self, start, length):
        self.rst_n[start:start + length] = 0

    def periods(self, first_chip, count):
        """Period starts every 256 cycles from first_chip; returns the chip-0 cycles."""
        starts = [first_chip + PERIOD * period for period in range(count)]
        for cycle in starts:
            self.period_start[cycle] = 1
        return starts

    def mark_listen(self, cycle):
        self.listen[cycle] = 1

    def add(self, cycle, values_i, values_q):
        values_i = np.asarray(values_i, dtype=np.int64)
        values_q = np.asarray(values_q, dtype=np.int64)
        end = min(cycle + len(values_i), len(self.sum_i))
        self.sum_i[cycle:end] += values_i[:end - cycle]
        self.sum_q[cycle:end] += values_q[:end - cycle]

    def noise(self, cycle, length, sigma):
        self.add(cycle, np.round(self.rng.normal(0, sigma, length)),
                 np.round(self.rng.normal(0, sigma, length)))

    def interferer(self, cycle, code_chips, lag, amplitude_i, amplitude_q, periods=1):
        """A bank code at a cyclic lag, repeated each period from chip 0 at cycle."""
        pattern = arith.lagged(code_chips, lag)
        for period in range(periods):
            self.add(cycle + PERIOD * period, amplitude_i * pattern, amplitude_q * pattern)

    def echo(self, cycle, own_chips, delay, amplitude_i, amplitude_q, length):
        """The own code returned from a target delay chips away, over length chips."""
        chips = np.resize(own_chips, length + delay)
        self.add(cycle + delay, amplitude_i * chips[:length], amplitude_q * chips[:length])

    def invalid(self, cycle, length=1):
        """Chips with smp_valid low; their pins carry junk that must be ignored."""
        self.smp_valid[cycle:cycle + length] = 0
        self.sum_i[cycle:cycle + length] = self.rng.integers(-2048, 2048, length)
        self.sum_q[cycle:cycle + length] = self.rng.integers(-2048, 2048, length)

    # ring domain pins

    def ring_reset(self, start, length):
        self.ring_rst_n[start:start + length] = 0

    def word(self, ring_cycle, valid, first, data):
        if self.ring_used[ring_cycle]:
            raise ValueError("%s: ring cycle %d used twice" % (self.name, ring_cycle))
        self.ring_used[ring_cycle] = True
        self.ring_valid[ring_cycle] = valid
        self.ring_first[ring_cycle] = first
        self.ring_data[ring_cycle] = data & 0xFFFF

    def packet(self, ring_cycle, operation, address, data, hop=0):
        self.word(ring_cycle, 1, 1, (operation << 14) | ((hop & 0x3F) << 8) | (address & 0xFF))
        self.word(ring_cycle + 1, 1, 0, data)
        return ring_cycle + 2

    def at(self, ring_cycle):
        self.cursor = ring_cycle
        return self

    def first_free(self, ring_cycle, words):
        """First stretch of free ring cycles at or after ring_cycle."""
        while self.ring_used[ring_cycle:ring_cycle + words].any():
            ring_cycle += 1
        return ring_cycle

    def near(self, ring_cycle, words):
        """Moves the cursor to the first stretch of free ring cycles at or after ring_cycle."""
        self.cursor = self.first_free(ring_cycle, words)
        return self.cursor

    def free_at_phase(self, ring_cycle, words, phase_ps, offset=0):
        """First stretch of free ring cycles at or after ring_cycle in which the cycle at
        offset opens phase_ps before a clk edge."""
        limit = ring_cycle + CLK_PS
        while ring_cycle < limit:
            ring_cycle = self.first_free(ring_cycle, words)
            miss = (ring_phase(ring_cycle + offset) - phase_ps) % CLK_PS
            if min(miss, CLK_PS - miss) <= PHASE_TOLERANCE_PS:
                return ring_cycle
            ring_cycle += 1
        raise ValueError("%s: no ring cycle opens %d ps before a clk edge" % (self.name, phase_ps))

    def write(self, address, data, hop=0, gap=0):
        self.cursor = self.packet(self.cursor, WRITE, address, data, hop) + gap
        return self.cursor - 1 - gap

    def broadcast(self, address, data, hop=0, gap=0):
        self.cursor = self.packet(self.cursor, BROADCAST, address, data, hop) + gap
        return self.cursor - 1 - gap

    def read(self, address, hop=0, gap=0, figure=False, data=0):
        data_cycle = self.cursor + 1
        self.cursor = self.packet(self.cursor, READ, address, data, hop) + gap
        if figure:
            self.figure_reads.add(data_cycle)
        return data_cycle

    def idle_words(self, count, junk=False):
        for _ in range(count):
            if junk:
                self.word(self.cursor, 0, int(self.rng.integers(0, 2)), int(self.rng.integers(0, 1 << 16)))
            self.cursor += 1

    def configure(self, threshold=None, active=None, codes=None, frame_length=None, own=None):
        if threshold is not None:
            self.write(THRESHOLD_LO, threshold & 0xFFFF)
            self.write(THRESHOLD_HI, threshold >> 16)
        if active is not None:
            self.write(ACTIVE_STAGES, active)
        if codes is not None:
            self.write(CODES_SEARCHED, codes)
        if frame_length is not None:
            self.write(FRAME_LENGTH, frame_length)
        if own is not None:
            for word in range(16):
                self.write(OWN_CODE + word, own[word])

    def apply(self):
        return self.write(CONTROL, 1)

    def load_bank(self, words):
        """Every code bank word over the ring, paced by the idle write bound."""
        self.write(BANK_ADDR, 0)
        for address in range(PERIOD):
            start = self.cursor
            self.write(BANK_DATA, int(words[address]))
            self.cursor = start + BANK_WRITE_SPACING
        return self.cursor

    def set_length(self, cycles):
        if cycles > self.CAPACITY:
            raise ValueError("%s: %d cycles is more than the bench takes" % (self.name, cycles))
        self.cycles = cycles

    # time conversions

    @staticmethod
    def ring_after(cycle, extra_ps=0):
        """First ring cycle whose word is sampled at least extra_ps after clk cycle's sample."""
        return ring_cycle_sampled_after(clk_sample(cycle) + extra_ps)

    @staticmethod
    def clk_after(ring_cycle, extra_ps=0):
        return clk_cycle_sampled_after(ring_sample(ring_cycle) + extra_ps)

    # for the model

    def build(self):
        return Stimulus(self)


class Stimulus:
    def __init__(self, scenario):
        cycles = scenario.cycles
        ring_cycles = -(-cycles * CLK_PS // RING_PS)
        if scenario.ring_used[ring_cycles:].any():
            raise ValueError("%s: ring words past the end of the run" % scenario.name)
        self.name = scenario.name
        self.rst_n = scenario.rst_n[:cycles]
        self.smp_valid = scenario.smp_valid[:cycles]
        self.period_start = scenario.period_start[:cycles]
        self.listen = scenario.listen[:cycles]
        self.smp_i = np.clip(scenario.sum_i[:cycles], -2048, 2047)
        self.smp_q = np.clip(scenario.sum_q[:cycles], -2048, 2047)
        self.ring_rst_n = scenario.ring_rst_n[:ring_cycles]
        self.ring_valid = scenario.ring_valid[:ring_cycles]
        self.ring_first = scenario.ring_first[:ring_cycles]
        self.ring_data = scenario.ring_data[:ring_cycles]
        self.figure_reads = scenario.figure_reads
        self.flags = scenario.flags
        valid = self.smp_valid.astype(bool)
        self.chip_i = np.where(valid, self.smp_i, 0)
        self.chip_q = np.where(valid, self.smp_q, 0)

    def chips(self, cycle, length=PERIOD):
        """Samples as the design takes them, zero where smp_valid is low or past the end."""
        values_i = np.zeros(length, dtype=np.int64)
        values_q = np.zeros(length, dtype=np.int64)
        end = min(cycle + length, len(self.chip_i))
        if end > cycle:
            values_i[:end - cycle] = self.chip_i[cycle:end]
            values_q[:end - cycle] = self.chip_q[cycle:end]
        return values_i, values_q
