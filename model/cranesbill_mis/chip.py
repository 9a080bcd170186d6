import heapq
from dataclasses import dataclass, field

import numpy as np

from . import arith
from .timing import (
    APPLY_CLEAR_CYCLES, BANK_SLOT, CLK_PS, CROSSING_PS, FOREVER, MARGIN_PS, PERIOD,
    RESET_MIN_PS, SEARCH_START, STATUS_PS, clk_cycle_sampled_after, clk_sample, clk_start,
    rank_cycle, ring_sample, ring_start, search_cycles)
from .tracks import ANY, Track, agreed_bits


class Ambiguity(Exception):
    """The stimulus lets an outcome depend on where the RTL lands inside a bound."""


# register map
CONTROL = 0x00
STATUS = 0x01
THRESHOLD_LO = 0x02
THRESHOLD_HI = 0x03
ACTIVE_STAGES = 0x04
CODES_SEARCHED = 0x05
FRAME_LENGTH = 0x06
BANK_ADDR = 0x08
BANK_DATA = 0x09
OWN_CODE = 0x10
HIT = 0x20
SEARCH_CYCLES = 0x23

SHADOW_RESET = {THRESHOLD_LO: 0xFFFF, THRESHOLD_HI: 0xF, ACTIVE_STAGES: 0, CODES_SEARCHED: 16,
                FRAME_LENGTH: 256}
SHADOW_RESET.update({OWN_CODE + word: 0 for word in range(16)})

STATUS_TRACKS = ("apply_pending", "bank_pending", "bank_refused", "truncated", "framing",
                 "in_reset", "config_refused", "running")
COMPUTE_LIVE = ("in_reset", "running")
COMPUTE_VALUES = ("hit0", "hit1", "hit2", "search_cycles")

# largest magnitude any listen period can give
MAGNITUDE_MAX = (1 << 19) + (1 << 18)


def clamp_field(address, data):
    if address == THRESHOLD_HI:
        return data & 0xF
    if address == ACTIVE_STAGES:
        return data & 0x3
    if address == CODES_SEARCHED:
        value = data & 0x1F
        return min(max(value, 1), 16)
    if address == FRAME_LENGTH:
        return max(data & 0x3FF, 4)
    return data & 0xFFFF


@dataclass(frozen=True)
class Config:
    threshold: int = 0xFFFFF
    active: int = 0
    codes: int = 16
    frame_length: int = 256
    own: tuple = (0,) * 16

    @staticmethod
    def from_shadow(shadow):
        return Config(
            threshold=(shadow[THRESHOLD_HI] << 16) | shadow[THRESHOLD_LO],
            active=shadow[ACTIVE_STAGES],
            codes=shadow[CODES_SEARCHED],
            frame_length=shadow[FRAME_LENGTH],
            own=tuple(shadow[OWN_CODE + word] for word in range(16)))

    def own_chips(self):
        bits = [(self.own[chip // 16] >> (chip % 16)) & 1 for chip in range(PERIOD)]
        return arith.chips(bits)


RESET_CONFIG = Config()


@dataclass
class ApplyRequest:
    accepted: int
    config: Config
    state: str = "pending"
    taken_at: int = None
    previous: Config = None
    dropped_at: int = None


@dataclass
class BankRequest:
    accepted: int
    address: int
    data: int
    mode: str = None
    target: object = None
    state: str = "pending"
    executed: tuple = None
    old: tuple = None
    hits_before: tuple = ()


@dataclass
class Frame:
    index: int
    start_period: int
    register_cycle: int
    listen_cycle: int
    config: Config
    hits: tuple
    words: np.ndarray
    unknown: np.ndarray
    slot_request: BankRequest = None
    aborted: bool = False


@dataclass
class Search:
    frame: Frame
    start: int
    codes: int
    threshold: int
    final: int
    magnitudes: np.ndarray = None


@dataclass
class PeriodInfo:
    frame: Frame
    listen: bool
    config: Config


@dataclass
class Segment:
    first_chip_cycle: int
    end_cycle: int = None
    periods: dict = field(default_factory=dict)


@dataclass
class RingOut:
    check: int = 0
    figure: int = 0
    valid: int = 0
    first: int = 0
    mask: int = 0xFFFF
    data: int = 0


class Chip:
    def __init__(self, stimulus):
        self.stim = stimulus
        self.rst_n = stimulus.rst_n.tolist()
        self.period_start = stimulus.period_start.tolist()
        self.listen = stimulus.listen.tolist()
        self.ring_rst_n = stimulus.ring_rst_n.tolist()
        self.ring_valid = stimulus.ring_valid.tolist()
        self.ring_first = stimulus.ring_first.tolist()
        self.ring_data = stimulus.ring_data.tolist()
        self.cycles = len(stimulus.rst_n)
        self.ring_cycles = len(stimulus.ring_rst_n)
        if self.rst_n[0] or self.ring_rst_n[0]:
            raise Ambiguity("both resets must be asserted in the first cycle of their clock")

        self.tracks = {name: Track(name) for name in STATUS_TRACKS if name not in COMPUTE_LIVE}
        self.compute_history = {name: [] for name in COMPUTE_LIVE + COMPUTE_VALUES}
        self.decisions = []
        self.tolerated = set()
        self.deferred_reads = []
        self.ring_out = [RingOut() for _ in range(self.ring_cycles)]

        # compute domain
        self.in_reset = True
        self.reset_asserted = 0
        self.release_cycle = None
        self.segment = None
        self.segments = []
        self.config = RESET_CONFIG
        self.frame = None
        self.frames = []
        self.hits = ()
        self.search = None
        self.last_search_cycles = 0
        self.words = np.zeros(PERIOD, dtype=np.int64)
        self.unknown = np.full(PERIOD, 0xFFFF, dtype=np.int64)
        self.applies = []
        self.bank_requests = []
        self.last_frame_event = None
        self.last_frame_start = None
        self.apply_guard = None
        self.schedule = []
        self.sequence = 0
        self.publish("in_reset", 0, 0, 1)

        # ring domain
        self.ring_in_reset = True
        self.ring_reset_asserted = 0
        self.ring_release = None
        self.ring_resets = [[0, None]]
        self.shadow = dict(SHADOW_RESET)
        self.bank_address = 0
        self.bank_address_free = 0
        self.apply_pending = False
        self.bank_pending = False
        self.previous_word = None
        self.figures = 0

    # shared by both domains

    def publish(self, name, low, high, value):
        """A compute-domain change somewhere in low to high, seen in the ring registers within STATUS_PS."""
        if name in self.compute_history:
            self.compute_history[name].append((low, high, value))
        else:
            self.tracks[name].loose(low, high + STATUS_PS, value)

    def publish_hits(self, low, high, hits):
        for index in range(3):
            if hits is ANY:
                value = ANY
            elif index < len(hits):
                code, lag = hits[index]
                value = 0x8000 | (code << 8) | lag
            else:
                value = 0
            self.publish("hit%d" % index, low, high, value)

    def decide(self, time_ps, name, nominal):
        self.decisions.append((time_ps, name, nominal))
        return nominal

    def at(self, cycle, kind, item):
        heapq.heappush(self.schedule, (cycle, self.sequence, kind, item))
        self.sequence += 1

    # main loop

    def run(self):
        clk_index = 0
        ring_index = 0
        while clk_index < self.cycles or ring_index < self.ring_cycles:
            clk_time = clk_sample(clk_index) if clk_index < self.cycles else FOREVER
            ring_time = ring_sample(ring_index) if ring_index < self.ring_cycles else FOREVER
            if clk_time <= ring_time:
                self.clk_cycle(clk_index)
                clk_index += 1
            else:
                self.ring_cycle(ring_index)
                ring_index += 1
        self.finish()

    # compute domain

    def clk_cycle(self, cycle):
        while self.schedule and self.schedule[0][0] <= cycle:
            _, _, kind, item = heapq.heappop(self.schedule)
            if kind == "slot":
                self.bank_slot(item)
            elif kind == "idle_write":
                self.idle_write(item)

        if not self.rst_n[cycle]:
            if not self.in_reset:
                self.compute_reset(cycle)
            return
        if self.in_reset:
            self.compute_release(cycle)

        start = self.period_start[cycle]
        listen = self.listen[cycle]
        if self.segment is None and start:
            since = cycle - self.release_cycle
            if since in (1, 2):
                raise Ambiguity("period start at cycle %d, %d cycles after the release of rst_n" % (cycle, since))
            if since >= 3:
                self.segment = Segment(first_chip_cycle=cycle)
                self.segments.append(self.segment)
        if self.segment is None:
            return
        chip = cycle - self.segment.first_chip_cycle
        if chip % PERIOD == 0:
            if chip > 0 and not start:
                self.framing_error(cycle)
            self.chip_zero(cycle, chip // PERIOD, listen)
        elif start:
            self.framing_error(cycle)

    def compute_reset(self, cycle):
        time = clk_start(cycle) + 1000
        self.requests_before_reset(time)
        self.in_reset = True
        self.reset_asserted = time
        self.publish("in_reset", time, time, 1)
        if self.segment is not None:
            self.segment.end_cycle = cycle
            self.segment = None
        self.finish_search(cycle, "reset")
        if self.frame is not None:
            self.frame.aborted = True
            self.frame = None
            self.publish("running", time, time, 0)
        self.hits = ()
        self.publish_hits(time, time, ())
        self.publish("search_cycles", time, time, frozenset({0, self.last_search_cycles}))
        self.config = RESET_CONFIG

        for request in self.applies:
            if request.state == "pending":
                request.state = "dropped"
                request.dropped_at = time
                self.tracks["apply_pending"].loose(time, time + STATUS_PS, 0, after=request.accepted + 2)
                self.apply_pending = False
                self.apply_guard = ("compute", time + STATUS_PS + MARGIN_PS, request)
            elif request.state == "taken" and request.taken_at + APPLY_CLEAR_CYCLES * CLK_PS + MARGIN_PS > time:
                self.tracks["apply_pending"].loose(time, time + STATUS_PS, 0, after=request.accepted + 2)

        for request in self.bank_requests:
            if request.state == "pending":
                if request.mode == "slot":
                    slot_time = self.slot_time(request.target) if request.target else None
                    if slot_time is not None and slot_time - time < MARGIN_PS:
                        self.mark_unknown(request, time)
                    else:
                        request.state = "dropped"
                    self.tracks["bank_pending"].loose(time, time + STATUS_PS, 0, after=request.accepted + 2)
                else:
                    self.mark_unknown(request, time)
                    self.tracks["bank_pending"].loose(request.accepted, max(request.accepted + 2 * CROSSING_PS, time + STATUS_PS), 0,
                                                      after=request.accepted + 2)
                self.bank_pending = False
            elif request.state == "done" and request.executed[1] + MARGIN_PS > time:
                self.mark_unknown(request, time)
                self.tracks["bank_pending"].loose(time, time + STATUS_PS, 0, after=request.accepted + 2)

    def requests_before_reset(self, time):
        """A request taken just before rst_n falls may also have been refused."""
        for request in self.applies:
            if time - MARGIN_PS <= request.accepted and request.state == "pending":
                self.tolerated.add((request.accepted, "in_reset"))
                self.tracks["config_refused"].exact(request.accepted + 1, frozenset({0, 1}))
                self.loosen_set("apply_pending", request.accepted + 1)
        for request in self.bank_requests:
            if time - MARGIN_PS <= request.accepted:
                self.tolerated.add((request.accepted, "in_reset"))
                self.tracks["bank_refused"].exact(request.accepted + 1, frozenset({0, 1}))
                self.loosen_set("bank_pending", request.accepted + 1)
                self.bank_address_free |= 0xFF
                if request.state == "done":
                    self.mark_unknown(request, time)
                    self.tracks["bank_pending"].loose(time, time + STATUS_PS, 0, after=request.accepted + 2)

    def loosen_set(self, name, time):
        changes = self.tracks[name].changes
        for index, change in enumerate(changes):
            if change[0] == time and change[3] is False:
                changes[index] = (time, time, frozenset({0, 1}), False)

    def compute_release(self, cycle):
        time = clk_start(cycle) + 1000
        if time - self.reset_asserted < RESET_MIN_PS:
            raise Ambiguity("rst_n low for %d ps only, at cycle %d" % (time - self.reset_asserted, cycle))
        self.in_reset = False
        self.release_cycle = cycle
        self.publish("in_reset", time, time, 0)

    def framing_error(self, cycle):
        time = clk_start(cycle + 1)
        self.publish("framing", time, time, 1)

    def chip_zero(self, cycle, period, listen):
        frame = self.frame
        if frame is None:
            if listen:
                self.start_frame(cycle, period)
        else:
            since = period - frame.start_period
            length = frame.config.frame_length
            if since == length:
                if listen:
                    self.start_frame(cycle, period)
                else:
                    self.framing_error(cycle)
                    self.end_frame(cycle)
            elif listen and 1 <= since <= 3:
                self.framing_error(cycle)
            elif listen and 4 <= since < length:
                self.framing_error(cycle)
                self.start_frame(cycle, period)
        frame = self.frame
        self.segment.periods[period] = PeriodInfo(
            frame=frame, listen=frame is not None and frame.start_period == period, config=self.config)

    def frame_event(self, time, starting):
        for request in self.bank_requests:
            if request.state != "pending":
                continue
            if request.mode == "idle":
                if time < request.accepted + CROSSING_PS + MARGIN_PS:
                    raise Ambiguity("frame event at %d ps inside the idle bank write window of %d ps" % (time, request.accepted))
            elif request.target is None:
                if not starting:
                    raise Ambiguity("a frame ended at %d ps while a bank write waited for its slot" % time)
                since = time - request.accepted
                if since < CROSSING_PS + MARGIN_PS:
                    raise Ambiguity("listen chip at %d ps is %d ps after a bank write" % (time, since))
        self.last_frame_event = time

    def start_frame(self, cycle, period):
        register_cycle = cycle + 1
        listen_time = clk_sample(cycle)
        self.finish_search(register_cycle, "frame")
        self.frame_event(listen_time, True)
        self.take_apply(listen_time, cycle)
        self.last_frame_start = listen_time

        frame = Frame(index=len(self.frames), start_period=period, register_cycle=register_cycle,
                      listen_cycle=cycle, config=self.config, hits=tuple(self.hits),
                      words=self.words.copy(), unknown=self.unknown.copy())
        for stage in range(min(frame.config.active, len(frame.hits))):
            code = frame.hits[stage][0]
            if np.any((frame.unknown >> code) & 1):
                raise Ambiguity("stage %d of the frame at cycle %d loads unknown bits of code %d" % (stage + 1, cycle, code))
        for request in self.bank_requests:
            if request.state == "pending" and request.mode == "slot" and request.target is None:
                request.target = frame
                frame.slot_request = request

        if self.frame is None:
            self.publish("running", clk_start(register_cycle), clk_start(register_cycle), 1)
        self.frame = frame
        self.frames.append(frame)
        self.publish_hits(clk_start(register_cycle), clk_start(register_cycle), ANY)
        self.at(register_cycle + BANK_SLOT, "slot", frame)
        start = register_cycle + SEARCH_START
        self.search = Search(frame=frame, start=start, codes=frame.config.codes,
                             threshold=frame.config.threshold,
                             final=start + search_cycles(frame.config.codes))

    def end_frame(self, cycle):
        time = clk_sample(cycle)
        self.finish_search(cycle + 1, "frame")
        self.frame_event(time, False)
        self.frame = None
        self.publish("running", clk_start(cycle + 1), clk_start(cycle + 1), 0)

    def take_apply(self, listen_time, cycle):
        if self.apply_guard is not None:
            kind, until, request = self.apply_guard
            if listen_time < until and request.config != self.config:
                raise Ambiguity("frame start at %d ps too close to an APPLY dropped by a %s reset" % (listen_time, kind))
        for request in self.applies:
            if request.state != "pending":
                continue
            since = listen_time - request.accepted
            clear_by = listen_time + APPLY_CLEAR_CYCLES * CLK_PS
            if since < CROSSING_PS + MARGIN_PS:
                if request.config != self.config:
                    raise Ambiguity("listen chip at cycle %d is %d ps after an APPLY" % (cycle, since))
                # taking the same set changes nothing, but the next frame start may be the one
                clear_by += request.config.frame_length * PERIOD * CLK_PS
            request.state = "taken"
            request.taken_at = listen_time
            request.previous = self.config
            self.config = request.config
            self.tracks["apply_pending"].loose(listen_time, clear_by, 0, after=request.accepted + 2)
            self.apply_pending = False

    def slot_time(self, frame):
        return clk_start(frame.register_cycle + BANK_SLOT)

    def bank_slot(self, frame):
        if frame.aborted:
            return
        request = frame.slot_request
        time = self.slot_time(frame)
        if request is not None and request.state == "pending":
            self.write_bank(request, time, time)
            self.tracks["bank_pending"].loose(time, time + CROSSING_PS, 0, after=request.accepted + 2)
            self.bank_pending = False
        elif request is not None and request.state == "unknown":
            self.bank_pending = False
        search = self.search
        if search is None or search.frame is not frame:
            return
        columns = (1 << search.codes) - 1
        if np.any(self.unknown & columns) and search.threshold < MAGNITUDE_MAX:
            raise Ambiguity("the search of the frame at cycle %d reads unknown bank bits" % frame.listen_cycle)
        listen_i, listen_q = self.stim.chips(frame.listen_cycle)
        sums_i, sums_q = arith.search_sums(listen_i, listen_q, self.words, search.codes)
        search.magnitudes = arith.magnitude(sums_i, sums_q)

    def write_bank(self, request, low, high):
        request.old = (int(self.words[request.address]), int(self.unknown[request.address]))
        request.hits_before = self.hits
        self.words[request.address] = request.data
        self.unknown[request.address] = 0
        request.state = "done"
        request.executed = (low, high)

    def mark_unknown(self, request, time):
        if request.old is None:
            old_word = int(self.words[request.address])
            old_unknown = int(self.unknown[request.address])
        else:
            old_word, old_unknown = request.old
        differ = (old_word ^ request.data) | old_unknown
        self.words[request.address] = request.data
        self.unknown[request.address] = differ
        request.state = "unknown"
        search = self.search
        if search is not None and differ & ((1 << search.codes) - 1) and search.threshold < MAGNITUDE_MAX:
            raise Ambiguity("a reset at %d ps leaves bank bits that the running search reads unknown" % time)

    def idle_write(self, request):
        if request.state != "pending":
            return
        low = request.accepted
        high = request.accepted + CROSSING_PS
        self.write_bank(request, low, high)
        self.hits = ()
        self.publish_hits(low, high, ())
        self.tracks["bank_pending"].loose(low, low + 2 * CROSSING_PS, 0, after=request.accepted + 2)
        self.bank_pending = False

    def finish_search(self, end_cycle, reason):
        search = self.search
        if search is None:
            return
        self.search = None
        if search.magnitudes is None:
            if reason == "reset":
                return
            raise Ambiguity("a search ended before its bank slot")
        if end_cycle is None or search.final < end_cycle:
            self.hits = self.rank(search, None)
            time = clk_start(search.final)
            self.publish_hits(time, time, self.hits)
            self.last_search_cycles = search_cycles(search.codes)
            self.publish("search_cycles", time, time, self.last_search_cycles)
            return
        if reason == "reset":
            return
        self.hits = self.rank(search, end_cycle)
        time = clk_start(end_cycle)
        self.publish_hits(time, time, self.hits)
        self.publish("truncated", time, time, 1)

    @staticmethod
    def rank(search, before):
        codes = search.codes
        magnitudes = search.magnitudes.reshape(-1)
        order = np.arange(codes * PERIOD)
        keep = magnitudes > search.threshold
        if before is not None:
            code = order // PERIOD
            lag = order % PERIOD
            keep &= rank_cycle(search.start, code, lag) < before
        chosen = sorted(order[keep], key=lambda index: (-int(magnitudes[index]), int(index)))[:3]
        return tuple((int(index // PERIOD), int(index % PERIOD)) for index in chosen)

    # requests from the ring

    def apply_request(self, request):
        if self.last_frame_start is not None and request.accepted - self.last_frame_start < MARGIN_PS:
            if request.config != self.config:
                raise Ambiguity("APPLY at %d ps right after a frame start" % request.accepted)
        self.applies.append(request)

    def bank_request(self, request):
        if self.last_frame_event is not None and request.accepted - self.last_frame_event < MARGIN_PS:
            raise Ambiguity("bank write at %d ps right after a frame event" % request.accepted)
        self.bank_requests.append(request)
        if self.frame is not None:
            request.mode = "slot"
        else:
            request.mode = "idle"
            self.at(clk_cycle_sampled_after(request.accepted + CROSSING_PS), "idle_write", request)

    def ring_reset_reaches_compute(self, time):
        for request in self.applies:
            if request.state == "pending":
                request.state = "dropped"
                request.dropped_at = time
                self.apply_guard = ("ring", time + MARGIN_PS, request)
            elif request.state == "taken" and request.taken_at + MARGIN_PS > time:
                if request.config != request.previous:
                    raise Ambiguity("ring reset at %d ps right after an APPLY was taken" % time)
        for request in self.bank_requests:
            if request.state == "pending":
                if request.mode == "slot":
                    if request.target is not None and self.slot_time(request.target) - time < MARGIN_PS:
                        self.mark_unknown(request, time)
                    else:
                        request.state = "dropped"
                else:
                    if self.hits:
                        raise Ambiguity("ring reset at %d ps may or may not let an idle bank write clear the hits" % time)
                    self.mark_unknown(request, time)
            elif request.state == "done" and request.executed[1] + MARGIN_PS > time:
                if request.mode == "idle" and request.hits_before:
                    raise Ambiguity("ring reset at %d ps may or may not let an idle bank write clear the hits" % time)
                self.mark_unknown(request, time)

    # ring domain

    def ring_cycle(self, ring_cycle):
        reset = not self.ring_rst_n[ring_cycle]
        if reset and not self.ring_in_reset:
            self.ring_reset(ring_cycle)
        elif not reset and self.ring_in_reset:
            self.ring_released(ring_cycle)

        valid = self.ring_valid[ring_cycle]
        first = self.ring_first[ring_cycle]
        data = self.ring_data[ring_cycle]
        out = RingOut(check=1, valid=valid, first=first, data=data)
        if valid and first:
            hop = (data >> 8) & 0x3F
            out.data = (data & ~0x3F00) | (((hop - 1) & 0x3F) << 8)

        header = self.previous_word
        if valid and not first and header is not None:
            header_cycle, header_data = header
            operation = header_data >> 14
            hop = (header_data >> 8) & 0x3F
            address = header_data & 0xFF
            acts = (operation in (1, 2) and hop == 0) or operation == 3
            if acts and self.acting(header_cycle) and self.acting(ring_cycle):
                if operation == 2:
                    self.read_register(address, ring_cycle, out)
                    if ring_cycle in self.stim.figure_reads:
                        out.figure = 1
                        self.figures += 1
                else:
                    self.write_register(address, data, ring_cycle)
        self.previous_word = (ring_cycle, data) if valid and first else None

        if ring_cycle + 1 < self.ring_cycles:
            self.ring_out[ring_cycle + 1] = out

    def acting(self, ring_cycle):
        if not self.ring_rst_n[ring_cycle] or self.ring_release is None:
            return False
        since = ring_cycle - self.ring_release
        # a header in the first cycle is ignored, but its data word falls in the free cycles
        if since < 3:
            raise Ambiguity("ring packet at ring cycle %d, %d cycles after the release of ring_rst_n" % (ring_cycle, since))
        return True

    def ring_reset(self, ring_cycle):
        time = ring_start(ring_cycle) + 1000
        self.ring_in_reset = True
        self.ring_reset_asserted = time
        self.ring_resets.append([time, None])
        self.shadow = dict(SHADOW_RESET)
        self.bank_address = 0
        self.bank_address_free = 0
        self.apply_pending = False
        self.bank_pending = False
        for name in STATUS_TRACKS:
            if name not in COMPUTE_LIVE:
                self.tracks[name].reset(time)
        self.ring_reset_reaches_compute(time)

    def ring_released(self, ring_cycle):
        time = ring_start(ring_cycle) + 1000
        if time - self.ring_reset_asserted < RESET_MIN_PS:
            raise Ambiguity("ring_rst_n low for %d ps only, at ring cycle %d" % (time - self.ring_reset_asserted, ring_cycle))
        self.ring_in_reset = False
        self.ring_release = ring_cycle
        self.ring_resets[-1][1] = time

    def read_register(self, address, ring_cycle, out):
        if address == STATUS or address in (HIT, HIT + 1, HIT + 2, SEARCH_CYCLES):
            self.deferred_reads.append((ring_cycle + 1, address, ring_sample(ring_cycle)))
            out.data = 0
        elif address in self.shadow:
            out.data = self.shadow[address]
        elif address == BANK_ADDR:
            out.data = self.bank_address & ~self.bank_address_free
            out.mask = 0xFFFF & ~self.bank_address_free
        else:
            out.data = 0

    def write_register(self, address, data, ring_cycle):
        time = ring_sample(ring_cycle)
        after = time + 1
        if address == CONTROL:
            if not data & 1:
                return
            if self.decide(time, "apply_pending", self.apply_pending):
                return
            if self.decide(time, "in_reset", self.in_reset):
                self.tracks["config_refused"].exact(after, 1)
                return
            self.apply_pending = True
            self.tracks["apply_pending"].exact(after, 1)
            self.apply_request(ApplyRequest(accepted=time, config=Config.from_shadow(self.shadow)))
        elif address == STATUS:
            for bit, name in ((2, "bank_refused"), (3, "truncated"), (4, "framing"), (6, "config_refused")):
                if data >> bit & 1:
                    self.tracks[name].exact(after, 0)
        elif address in self.shadow:
            if self.decide(time, "apply_pending", self.apply_pending):
                self.tracks["config_refused"].exact(after, 1)
                return
            self.shadow[address] = clamp_field(address, data)
        elif address == BANK_ADDR:
            self.bank_address = data & 0xFF
            self.bank_address_free = 0
        elif address == BANK_DATA:
            refused = self.decide(time, "bank_pending", self.bank_pending)
            refused = self.decide(time, "in_reset", self.in_reset) or refused
            if refused:
                self.tracks["bank_refused"].exact(after, 1)
                return
            self.bank_pending = True
            self.tracks["bank_pending"].exact(after, 1)
            request = BankRequest(accepted=time, address=self.bank_address, data=data)
            self.bank_address = (self.bank_address + 1) & 0xFF
            self.bank_request(request)

    # after the run

    def finish(self):
        if self.segment is not None:
            self.segment.end_cycle = self.cycles
        search = self.search
        if search is not None and search.magnitudes is not None and search.final < self.cycles:
            self.finish_search(None, "end")
        for time, name, nominal in self.decisions:
            if (time, name) in self.tolerated:
                continue
            values = self.candidates(name, time)
            if values is ANY or values != {int(nominal)}:
                raise Ambiguity("ring decision at %d ps on %s may see %s" % (time, name, values))
        for out_cycle, address, time in self.deferred_reads:
            value, mask = self.register_value(address, time)
            out = self.ring_out[out_cycle] if out_cycle < self.ring_cycles else None
            if out is not None:
                out.data = value
                out.mask = mask

    def candidates(self, name, time):
        """Values a ring register may show at time."""
        if name not in self.compute_history:
            return self.tracks[name].candidates(time)

        # a compute value is seen in order, late by up to STATUS_PS
        history = sorted(self.compute_history[name], key=lambda change: change[0])
        earliest = time - STATUS_PS - MARGIN_PS
        latest = time + MARGIN_PS

        # After ring_rst_n the ring takes the hits and SEARCH_CYCLES from a snapshot loaded
        # after the release, so a value that the compute domain replaced before then never
        # returns.
        cut = -FOREVER
        if name in COMPUTE_VALUES:
            releases = [released for asserted, released in self.ring_resets
                        if released is not None and released <= time]
            if releases:
                cut = max(releases) - MARGIN_PS
        replaced = [change[1] for change in history[1:]] + [FOREVER]
        settled = 0
        settled_until = history[0][1] if history else FOREVER
        values = set()
        for (low, high, value), until in zip(history, replaced):
            if high < earliest:
                settled = value
                settled_until = until
            elif low <= latest and until >= cut:
                values.add(value)
        if settled_until >= cut:
            values.add(settled)
        if any(value is ANY for value in values):
            return ANY
        flat = set()
        for value in values:
            flat |= value if isinstance(value, frozenset) else {value}

        # the ring copy reads 0 during a ring reset and until refreshed after it
        for asserted, released in self.ring_resets:
            if asserted > time:
                continue
            if released is None or time < released:
                flat.add(0)
            elif name in COMPUTE_LIVE:
                if time <= released + STATUS_PS + MARGIN_PS:
                    flat.add(0)
            elif not any(released <= low and high + STATUS_PS + MARGIN_PS < time for low, high, _ in history):
                flat.add(0)
        return flat

    def register_value(self, address, time):
        if address == STATUS:
            value = 0
            mask = 0xFF
            for bit, name in enumerate(STATUS_TRACKS):
                bit_value, bit_mask = agreed_bits(self.candidates(name, time), 1)
                value |= bit_value << bit
                if not bit_mask:
                    mask &= ~(1 << bit)
            return value, mask | 0xFF00
        if address == SEARCH_CYCLES:
            return agreed_bits(self.candidates("search_cycles", time))
        return agreed_bits(self.candidates("hit%d" % (address - HIT), time))
