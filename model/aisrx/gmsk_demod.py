"""Time-shared GMSK demodulator: CORDIC phase, offset tracking, smoothing, zero-crossing timing, slicer."""

CONTEXTS = 16
ITERATIONS = 12
ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
SYMBOL = 8000
STEP = 1536
HALF = SYMBOL // 2
OFFSET_FRACTION = 8
CFG_RESET = 0x00100172


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(i, q):
    """Angle of (i, q) in 1/65536 of a turn and the magnitude times 1.6468, 12 vectoring iterations."""
    if i < 0:
        x, y, z = -i, -q, 0x8000
    else:
        x, y, z = i, q, 0
    for n in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + ATAN_TABLE[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - ATAN_TABLE[n]
    return z & 0xFFFF, x


def cordic_angle(i, q):
    return cordic(i, q)[0]


def config_fields(cfg):
    """Timing gain shift, offset tracking shift (0 = off), smoothing shift (0 = off), level threshold."""
    return cfg & 7, (cfg >> 4) & 15, (cfg >> 8) & 3, (cfg >> 16) & 0xFF


class Context:
    def __init__(self):
        self.angle = 0
        self.offset = 0
        self.phase = 0
        self.previous = 0


class GmskDemod:
    """Per-context state; process() takes one sample and returns 0, 1 or None."""

    def __init__(self, cfg=CFG_RESET):
        self.cfg = cfg
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def clear(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def process(self, ctx, i, q):
        state = self.contexts[ctx]
        gain_shift, offset_shift, smooth_shift, level = config_fields(self.cfg)

        # discriminator
        angle, magnitude = cordic(i, q)
        delta = signed(angle - state.angle, 16)
        state.angle = angle

        # frequency offset removal
        freq = delta - (state.offset >> OFFSET_FRACTION)
        difference = (delta << OFFSET_FRACTION) - state.offset
        if offset_shift and (magnitude >> 6) >= level:
            state.offset += difference >> offset_shift
        freq = state.previous + ((freq - state.previous) >> smooth_shift)

        # zero crossing: place it a quarter or three quarters of a step after the previous sample
        crossing = (freq < 0) != (state.previous < 0)
        near_previous = ((state.previous + freq) < 0) == (freq < 0)
        if near_previous:
            lead = STEP // 4
        else:
            lead = 3 * STEP // 4
        error = state.phase + lead - HALF
        if state.phase + lead >= SYMBOL:
            error -= SYMBOL
        correction = error >> gain_shift if crossing else 0

        # symbol clock
        advanced = state.phase + STEP - correction
        wrapped = advanced - SYMBOL
        result = None
        if wrapped >= 0:
            if wrapped < STEP // 2:
                result = int(freq >= 0)
            else:
                result = int(state.previous >= 0)
            state.phase = wrapped
        else:
            state.phase = advanced
        state.previous = freq
        return result

    def run(self, samples):
        """samples: (ctx, i, q) in order; returns (ctx, bit) per symbol decision."""
        out = []
        for ctx, i, q in samples:
            bit = self.process(ctx, i, q)
            if bit is not None:
                out.append((ctx, bit))
        return out
