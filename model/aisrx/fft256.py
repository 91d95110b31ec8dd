"""256-point FFT as two passes of a 16-point kernel, and the channel readout."""

import math

POINTS = 256
RADIX = 16
CONTEXTS = 16
TWIDDLE_FRACTION = 14
TWIDDLE_ONE = 1 << TWIDDLE_FRACTION
OUT_BITS = 16
SHIFT_RESET = 0x44


def saturate(value, bits=OUT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def quarter_table():
    """round(2^14 cos(2 pi i / 256)) for i = 0..64, halves rounded up."""
    return [int(math.floor(TWIDDLE_ONE * math.cos(2 * math.pi * i / POINTS) + 0.5)) for i in range(65)]


QUARTER = quarter_table()


def twiddle(index):
    """(cos, sin) of 2 pi index / 256 in Q2.14, from the quarter-wave table."""
    quadrant = (index >> 6) & 3
    offset = index & 63
    if quadrant & 1:
        cos_value, sin_value = QUARTER[64 - offset], QUARTER[offset]
    else:
        cos_value, sin_value = QUARTER[offset], QUARTER[64 - offset]
    if quadrant in (1, 2):
        cos_value = -cos_value
    if quadrant in (2, 3):
        sin_value = -sin_value
    return cos_value, sin_value


def rotate(value, index, bits=None):
    """Multiply by the twiddle, round half up at 14 fraction bits, optionally saturate."""
    cos_value, sin_value = twiddle(index)
    half = 1 << (TWIDDLE_FRACTION - 1)
    real = (value[0] * cos_value - value[1] * sin_value + half) >> TWIDDLE_FRACTION
    imag = (value[0] * sin_value + value[1] * cos_value + half) >> TWIDDLE_FRACTION
    if bits is not None:
        real = saturate(real, bits)
        imag = saturate(imag, bits)
    return real, imag


def times_j(value):
    return -value[1], value[0]


def add(left, right):
    return left[0] + right[0], left[1] + right[1]


def sub(left, right):
    return left[0] - right[0], left[1] - right[1]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def shift_round(value, shift):
    if shift == 0:
        return saturate(value)
    return saturate((value + (1 << (shift - 1))) >> shift)


def kernel(inputs, shift):
    """16-point transform with the stage order and rounding of the hardware; natural output order."""
    a = [None] * 16
    for p in range(8):
        a[p] = add(inputs[p], inputs[p + 8])
        a[p + 8] = sub(inputs[p], inputs[p + 8])
    for p in range(12, 16):
        a[p] = times_j(a[p])

    b = [None] * 16
    for base in (0, 8):
        for p in range(base, base + 4):
            b[p] = add(a[p], a[p + 4])
            b[p + 4] = sub(a[p], a[p + 4])

    c = [rotate(b[p], 16 * (p & 3) * bit_reverse(p >> 2, 2)) for p in range(16)]

    d = [None] * 16
    for base in range(0, 16, 4):
        for p in (base, base + 1):
            d[p] = add(c[p], c[p + 2])
            d[p + 2] = sub(c[p], c[p + 2])
        d[base + 3] = times_j(d[base + 3])

    e = [None] * 16
    for p in range(0, 16, 2):
        e[p] = add(d[p], d[p + 1])
        e[p + 1] = sub(d[p], d[p + 1])

    outputs = [None] * 16
    for p in range(16):
        outputs[bit_reverse(p, 4)] = (shift_round(e[p][0], shift), shift_round(e[p][1], shift))
    return outputs


def fft256(vector, fft_shift=SHIFT_RESET):
    """Channel values X[0..255] of one frame held at buffer addresses 0..255."""
    assert len(vector) == POINTS
    first_shift = fft_shift & 15
    second_shift = (fft_shift >> 4) & 15

    middle = [None] * POINTS
    for n1 in range(RADIX):
        group = kernel([vector[n1 + RADIX * n2] for n2 in range(RADIX)], first_shift)
        for k1 in range(RADIX):
            middle[n1 + RADIX * k1] = rotate(group[k1], n1 * k1, OUT_BITS)

    channels = [None] * POINTS
    for k1 in range(RADIX):
        group = kernel([middle[RADIX * k1 + n1] for n1 in range(RADIX)], second_shift)
        for k2 in range(RADIX):
            channels[k1 + RADIX * k2] = group[k2]
    return channels


def channel_address(channel):
    """Buffer address (within a half) that holds a channel after the second pass."""
    return ((channel & 15) << 4) | (channel >> 4)


def readout(channels, chan_sel, read_all):
    """Context outputs (context, I, Q) in context order, and the full vector when read_all is set."""
    contexts = []
    for context in range(CONTEXTS):
        field = (chan_sel >> (9 * context)) & 0x1FF
        if field & 0x100:
            value = channels[field & 0xFF]
            contexts.append((context, value[0], value[1]))
    vector = list(channels) if read_all else []
    return contexts, vector
