LANES = 48
PERIOD = 256
LATENCY = 1035

CLK_PS = 6666
RING_PS = 40000
RING_OFFSET_PS = 3000

# bounds from the interface
CROSSING_PS = 400_000
STATUS_PS = 16 * RING_PS
APPLY_CLEAR_CYCLES = 1300
RESET_MIN_PS = 200_000

# A case keeps every event that rests on a bound this far from the edge of
# the bound, so the outcome never depends on where inside it the RTL lands.
MARGIN_PS = max(64 * CLK_PS, 2 * RING_PS)

SEARCH_START = 780
BANK_SLOT = 776
RANK_OFFSET = 263

FOREVER = 1 << 62


def clk_sample(cycle):
    return (cycle + 1) * CLK_PS


def clk_start(cycle):
    return cycle * CLK_PS


def ring_sample(ring_cycle):
    return (ring_cycle + 1) * RING_PS + RING_OFFSET_PS


def ring_start(ring_cycle):
    if ring_cycle == 0:
        return 0
    return ring_cycle * RING_PS + RING_OFFSET_PS


def ring_phase(ring_cycle):
    """Time from the ring edge that opens ring_cycle to the next clk edge, in ps."""
    return -ring_start(ring_cycle) % CLK_PS


def clk_cycle_sampled_after(time_ps):
    """First clk cycle whose sampling edge is at or after time_ps."""
    return max(0, -(-time_ps // CLK_PS) - 1)


def ring_cycle_sampled_after(time_ps):
    """First ring cycle whose sampling edge is at or after time_ps."""
    return max(0, -(-(time_ps - RING_OFFSET_PS) // RING_PS) - 1)


def search_cycles(codes):
    return 2048 * codes + 38


def rank_cycle(search_start, code, lag):
    return search_start + 256 * (8 * code + lag // 32) + lag % 32 + RANK_OFFSET
