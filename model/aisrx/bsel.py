"""Band-select decimator by 16 on the complex mixer output."""

DECIMATION = 16
SHIFT = 15
OUT_BITS = 16
MIN_TAPS = 28
MAX_TAPS = 72


def saturate(value, bits=OUT_BITS):
    """Clamp to a signed word of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def scale(total):
    """Round half up, drop SHIFT bits, saturate."""
    return saturate((total + (1 << (SHIFT - 1))) >> SHIFT)


class BandSelect:
    """Stream model: history persists across calls, taps may change between calls."""

    def __init__(self, taps):
        self.set_taps(taps)
        self.history_i = []
        self.history_q = []
        self.produced = 0

    def set_taps(self, taps):
        count = len(taps)
        assert MIN_TAPS <= count <= MAX_TAPS and count % 4 == 0
        assert all(-32768 <= tap <= 32767 for tap in taps)
        self.taps = list(taps)

    def run(self, samples_i, samples_q):
        """Append samples; return the (I, Q) outputs completed by them."""
        assert len(samples_i) == len(samples_q)
        self.history_i.extend(samples_i)
        self.history_q.extend(samples_q)
        outputs = []
        while DECIMATION * self.produced + DECIMATION - 1 < len(self.history_i):
            newest = DECIMATION * self.produced + DECIMATION - 1
            total_i = 0
            total_q = 0
            for k, tap in enumerate(self.taps):
                n = newest - k
                if n >= 0:
                    total_i += tap * self.history_i[n]
                    total_q += tap * self.history_q[n]
            outputs.append((scale(total_i), scale(total_q)))
            self.produced += 1
        return outputs


def bsel(taps, samples_i, samples_q):
    """One stream from reset with fixed taps."""
    return BandSelect(taps).run(samples_i, samples_q)
