"""Halfband decimator by 2: 23 fixed taps, output on every odd-numbered input, exact integer arithmetic."""

TAPS = 23
CENTRE = 11
SCALE_BITS = 16

# h[2k] = h[22-2k] for k = 0..5 in units of 2^-16; odd offsets from the centre are zero
SIDE = (-281, 692, -1496, 2974, -6173, 20590)
CENTRE_TAP = 1 << (SCALE_BITS - 1)


def coefficients():
    """All 23 taps in units of 2^-16."""
    taps = [0] * TAPS
    taps[CENTRE] = CENTRE_TAP
    for k, value in enumerate(SIDE):
        taps[2 * k] = value
        taps[TAPS - 1 - 2 * k] = value
    return taps


def saturate(value):
    return max(-32768, min(32767, value))


def filter_rail(samples):
    """Outputs y[m] = sat16((sum_j h[j] x[2m+1-j] + 2^15) >> 16), x before reset = 0."""
    taps = coefficients()
    outputs = []
    for newest in range(1, len(samples), 2):
        acc = 1 << (SCALE_BITS - 1)
        for j, tap in enumerate(taps):
            index = newest - j
            if tap and index >= 0:
                acc += tap * samples[index]
        outputs.append(saturate(acc >> SCALE_BITS))
    return outputs


def hb_dec(samples_i, samples_q):
    """Complex decimation: the two rails are filtered alike."""
    return filter_rail(samples_i), filter_rail(samples_q)
