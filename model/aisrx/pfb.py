"""Polyphase filter bank: 256 branches of 16 taps, 128 new samples per frame."""

BRANCHES = 256
TAPS = 16
HOP = 128
PROTOTYPE = BRANCHES * TAPS
SHIFT = 15
OUT_BITS = 16

# Odd frames are written 128 addresses on, so a bin-centre tone keeps its phase
ODD_FRAME_ROTATION = 128


def saturate(value, bits=OUT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def scale(total):
    return saturate((total + (1 << (SHIFT - 1))) >> SHIFT)


def coefficient_location(index):
    """Macro, word address and half (0 low, 1 high) of prototype coefficient index."""
    branch = index & 0xFF
    tap = index >> 8
    pair = tap >> 1
    return pair & 3, ((pair >> 2) << 8) | branch, tap & 1


def history_location(sample):
    """Macro and word address of history sample number sample (counted from enable)."""
    slot = sample % PROTOTYPE
    return (slot >> 8) & 7, ((slot >> 11) << 8) | (slot & 0xFF)


def branch_outputs(coefficients, samples, frame):
    """Frame outputs in the order they leave the unit: (address, I, Q) for branch 255 down to 0."""
    end = HOP * (frame + 1)
    rotation = ODD_FRAME_ROTATION if frame & 1 else 0
    outputs = []
    for branch in range(BRANCHES - 1, -1, -1):
        total_i = 0
        total_q = 0
        for tap in range(TAPS):
            index = branch + BRANCHES * tap
            sample = end - 1 - index
            if sample < 0:
                continue
            total_i += coefficients[index] * samples[sample][0]
            total_q += coefficients[index] * samples[sample][1]
        outputs.append(((branch + rotation) % BRANCHES, scale(total_i), scale(total_q)))
    return outputs


def pfb(coefficients, samples):
    """All complete frames of a sample stream that starts when the bank is enabled."""
    assert len(coefficients) == PROTOTYPE
    assert all(-32768 <= value <= 32767 for value in coefficients)
    return [branch_outputs(coefficients, samples, frame) for frame in range(len(samples) // HOP)]


def frame_vector(outputs):
    """FFT input order: a list of 256 (I, Q) indexed by buffer address."""
    vector = [None] * BRANCHES
    for address, value_i, value_q in outputs:
        vector[address] = (value_i, value_q)
    return vector
