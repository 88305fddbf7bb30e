# ==========================================================================
# frontend.py
# Discriminator, moving sum, power and preamble match count
# ==========================================================================

import numpy as np

from model import coding

SYMBOL_SAMPLES = 8
REPEAT_SAMPLES = 64
HISTORY_SAMPLES = 640
CLEARED_MATCH = 320


def _match_kernel():
    weights = np.array([2 * coding.PREAMBLE_PATTERN[i // SYMBOL_SAMPLES] - 1 for i in range(REPEAT_SAMPLES)],
                       dtype=np.int64)
    taps = np.arange(HISTORY_SAMPLES)
    return weights[(REPEAT_SAMPLES - 1 - taps) % REPEAT_SAMPLES]


MATCH_KERNEL = _match_kernel()


class FrontEnd:
    """Front end values of one port over one stretch between core resets."""

    def __init__(self, sample_i, sample_q):
        i = np.asarray(sample_i, dtype=np.int64)
        q = np.asarray(sample_q, dtype=np.int64)
        previous_i = np.concatenate(([0], i[:-1]))
        previous_q = np.concatenate(([0], q[:-1]))
        self.discriminator = previous_i * q - previous_q * i
        running = np.concatenate(([0], np.cumsum(self.discriminator)))
        count = len(i)
        index = np.arange(count)
        self.moving_sum = running[index + 1] - running[np.maximum(index + 1 - SYMBOL_SAMPLES, 0)]
        self.sign = (self.moving_sum >= 0).astype(np.int64)
        self.power = i * i + q * q
        self.count = count

    def symbols(self, first, stop, shift):
        values = self.moving_sum[first:stop] >> shift
        return np.clip(values, -128, 127)

    def symbol(self, index, shift):
        if index < 0:
            return 0
        return int(min(127, max(-128, int(self.moving_sum[index]) >> shift)))

    def magnitude(self, index):
        return abs(int(self.moving_sum[index]))

    def match_counts(self, clear_from, first, stop):
        """M[n] for first <= n < stop, with the history empty before clear_from."""
        low = max(clear_from, first - (HISTORY_SAMPLES - 1), 0)
        if stop <= first:
            return np.zeros(0, dtype=np.int64)
        signs = self.sign[low:stop]
        correlation = np.convolve(signs, MATCH_KERNEL)
        return CLEARED_MATCH + correlation[first - low:stop - low]
