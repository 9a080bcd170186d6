from .timing import MARGIN_PS

ANY = None


class Track:
    """A value seen in the ring registers, with the times at which it may change.

    An exact change happens at one known time. A loose change happens somewhere
    inside a window and is widened by the margin, because a case has to stay
    that far from the edge of every bound.
    """

    def __init__(self, name, initial=0):
        self.name = name
        self.initial = initial
        self.changes = []
        self.resets = []

    def exact(self, time_ps, value):
        self.changes.append((time_ps, time_ps, value, False))

    def reset(self, time_ps):
        """ring_rst_n: the register reads 0, and every request accepted before it has ended."""
        self.exact(time_ps, 0)
        self.resets.append(time_ps)

    def loose(self, low_ps, high_ps, value, after=None):
        """after: a change caused by an earlier one never comes before it."""
        self.changes.append((low_ps, high_ps, value, after))

    def _window(self, change):
        low, high, _, after = change
        if after is False:
            return low, high
        start = low - MARGIN_PS
        if after is not None:
            start = max(start, after)
        return start, high + MARGIN_PS

    def _ended(self, change, time_ps):
        """A change that answers a request (one with after) is void once a ring reset has
        ended that request, so an acknowledge never clears the bit of a later request."""
        after = change[3]
        if after is False or after is None:
            return False
        return any(after <= reset <= time_ps for reset in self.resets)

    def candidates(self, time_ps):
        """Every value the register may hold at time_ps, or ANY."""
        possible = []
        latest_certain = None
        for change in self.changes:
            if self._ended(change, time_ps):
                continue
            start, end = self._window(change)
            loose = change[3] is not False
            if (start <= time_ps) if loose else (start < time_ps):
                possible.append((start, end, change[2]))
            if end < time_ps:
                latest_certain = start if latest_certain is None else max(latest_certain, start)
        values = set()
        if latest_certain is None:
            values.add(self.initial)
        for start, end, value in possible:
            if latest_certain is not None and latest_certain > end:
                continue
            if value is ANY:
                return ANY
            if isinstance(value, frozenset):
                values |= value
            else:
                values.add(value)
        return values


def agreed_bits(values, width=16):
    """Value and mask of the bits on which every candidate agrees."""
    full = (1 << width) - 1
    if values is ANY:
        return 0, 0
    values = sorted(values)
    first = values[0]
    differ = 0
    for value in values[1:]:
        differ |= first ^ value
    mask = full & ~differ
    return first & mask, mask
