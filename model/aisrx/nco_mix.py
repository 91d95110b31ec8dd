"""NCO mixer: four real samples per vector down-converted to complex."""

import math

PHASE_BITS = 32
INDEX_BITS = 10
QUARTER_BITS = 8
AMPLITUDE = 32767
SHIFT = 15


def quarter_table():
    """Q[r] = floor(32767 sin(2 pi (2r + 1) / 2048) + 0.5), r = 0..255."""
    size = 1 << QUARTER_BITS
    return [int(math.floor(AMPLITUDE * math.sin(2.0 * math.pi * (2 * r + 1) / (8 * size)) + 0.5))
            for r in range(size)]


QUARTER = quarter_table()


def cos_minus_sin(index):
    """cos and -sin at wave point index (0..1023), from the quarter table."""
    quadrant = index >> QUARTER_BITS
    offset = index & ((1 << QUARTER_BITS) - 1)
    direct = QUARTER[offset]
    mirror = QUARTER[(1 << QUARTER_BITS) - 1 - offset]
    return {
        0: (mirror, -direct),
        1: (-direct, -mirror),
        2: (-mirror, direct),
        3: (direct, mirror),
    }[quadrant]


def scale(product):
    """Round half up and drop SHIFT bits; the result always fits 16 bits."""
    value = (product + (1 << (SHIFT - 1))) >> SHIFT
    assert -32768 <= value <= 32767
    return value


class NcoMix:
    """Phase accumulator from reset; one call per accepted vector."""

    def __init__(self):
        self.phase = 0

    def vector(self, samples, fcw):
        """samples: four ints, oldest first; returns four (I, Q)."""
        mask = (1 << PHASE_BITS) - 1
        outputs = []
        for element, sample in enumerate(samples):
            phase = (self.phase + element * fcw) & mask
            cosine, minus_sine = cos_minus_sin(phase >> (PHASE_BITS - INDEX_BITS))
            outputs.append((scale(sample * cosine), scale(sample * minus_sine)))
        self.phase = (self.phase + 4 * fcw) & mask
        return outputs


def nco_mix(vectors, fcws):
    """Stream from reset: one FCW per vector."""
    mixer = NcoMix()
    return [mixer.vector(samples, fcw) for samples, fcw in zip(vectors, fcws)]
