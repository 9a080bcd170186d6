import numpy as np

from .timing import PERIOD


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, low, high):
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def amplitude(total):
    """Stage sum divided by 256, rounded half away from zero."""
    total = np.asarray(total, dtype=np.int64)
    if np.any(total < -(1 << 20)) or np.any(total >= (1 << 20)):
        raise ValueError("stage sum outside 21 bits")
    return (total + 128 - (total < 0)) >> 8


def magnitude(sum_i, sum_q):
    a = np.abs(np.asarray(sum_i, dtype=np.int64))
    b = np.abs(np.asarray(sum_q, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def chips(bits):
    """+1 for a stored 0 and -1 for a stored 1."""
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def code_column(words, code):
    return (np.asarray(words, dtype=np.int64) >> code) & 1


def lagged(code_chips, lag):
    """Chip c[(n - lag) mod 256] for n = 0 to 255."""
    return code_chips[(np.arange(PERIOD) - lag) % PERIOD]


def search_sums(listen_i, listen_q, words, codes):
    """S[k, l] for codes 0 to codes - 1 at every cyclic lag."""
    index = (np.arange(PERIOD)[None, :] - np.arange(PERIOD)[:, None]) % PERIOD
    sums_i = np.zeros((codes, PERIOD), dtype=np.int64)
    sums_q = np.zeros((codes, PERIOD), dtype=np.int64)
    for code in range(codes):
        table = chips(code_column(words, code))[index]
        sums_i[code] = table @ np.asarray(listen_i, dtype=np.int64)
        sums_q[code] = table @ np.asarray(listen_q, dtype=np.int64)
    return sums_i, sums_q


def cancel_period(x_i, x_q, code_chips):
    """One period through an active stage: returns y_i, y_q and the amplitude."""
    sum_i = int(np.dot(x_i, code_chips))
    sum_q = int(np.dot(x_q, code_chips))
    amp_i = int(amplitude(sum_i))
    amp_q = int(amplitude(sum_q))
    y_i = saturate(np.asarray(x_i, dtype=np.int64) - amp_i * code_chips, -2048, 2047)
    y_q = saturate(np.asarray(x_q, dtype=np.int64) - amp_q * code_chips, -2048, 2047)
    return y_i, y_q, (amp_i, amp_q)


def range_bins(y, own_chips, lanes):
    """Bins 0 to lanes - 1 of one period from the 256 + lanes - 1 chips that start at its chip 0."""
    window = np.lib.stride_tricks.sliding_window_view(np.asarray(y, dtype=np.int64), PERIOD)[:lanes]
    return wrap(window @ own_chips, 20)
