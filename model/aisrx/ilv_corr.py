"""Interleave correction: offset, gain and skew per lane with background estimators."""

LANES = 4
GAIN_ONE = 0x4000
DEFAULT_STEP = 0xBCC


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def level(sample, offset, gain):
    centred = (sample << 4) - offset
    return saturate((centred * gain + (1 << 13)) >> 14, 16)


def deskew_sample(value, slope, skew):
    correction = (slope * skew + (1 << 15)) >> 16
    return saturate(value - correction, 16)


def correct(vectors, offsets, gains, skews):
    levels = [[level(v[k], offsets[k], gains[k]) for k in range(LANES)] for v in vectors]
    previous = 0
    out = []
    for index in range(len(levels) - 1):
        current = levels[index]
        following = levels[index + 1][0]
        neighbours = [previous] + current + [following]
        out.append([deskew_sample(current[k], neighbours[k + 2] - neighbours[k], skews[k]) for k in range(LANES)])
        previous = current[LANES - 1]
    return out


class IlvCorr:
    def __init__(self):
        zeros = [0] * LANES
        self.offset_applied = list(zeros)
        self.gain_applied = [GAIN_ONE] * LANES
        self.skew_applied = list(zeros)
        self.valid_gain = [0, 0, 0]
        self.valid_skew = [0, 0, 0]
        self.centred = list(zeros)
        self.product_low = list(zeros)
        self.product_high = list(zeros)
        self.level = list(zeros)
        self.have_vector = 0
        self.held = list(zeros)
        self.held_previous = 0
        self.look_valid = 0
        self.look_sample = list(zeros)
        self.look_slope = list(zeros)
        self.skew_low = list(zeros)
        self.skew_high = list(zeros)
        self.sample_1 = list(zeros)
        self.correction = list(zeros)
        self.sample_2 = list(zeros)
        self.result = list(zeros)
        self.offset_acc = list(zeros)
        self.gain_acc = [GAIN_ONE << 16] * LANES
        self.skew_acc = list(zeros)
        self.gain_update = 0
        self.gain_step = list(zeros)
        self.result_before = 0
        self.skew_update = 0
        self.skew_step = list(zeros)

    @property
    def out_valid(self):
        return self.valid_skew[2]

    def estimates(self):
        offset = [to_signed(a >> 16, 16) for a in self.offset_acc]
        gain = [a >> 16 for a in self.gain_acc]
        skew = [to_signed(a >> 16, 16) for a in self.skew_acc]
        return offset, gain, skew

    def step(self, valid, samples, est_enable=0, corr_manual=0, est_step=DEFAULT_STEP,
             offset_manual=(0,) * LANES, gain_manual=(GAIN_ONE,) * LANES, skew_manual=(0,) * LANES):
        offset_shift = est_step & 0xF
        gain_shift = (est_step >> 4) & 0xF
        skew_shift = (est_step >> 8) & 0xF
        offset_est, gain_est, skew_est = self.estimates()
        new = {}

        # Applied corrections
        new["offset_applied"] = list(offset_manual if corr_manual else offset_est)
        new["gain_applied"] = list(gain_manual if corr_manual else gain_est)
        new["skew_applied"] = list(skew_manual if corr_manual else skew_est)
        new["valid_gain"] = [valid, self.valid_gain[0], self.valid_gain[1]]
        new["valid_skew"] = [self.look_valid, self.valid_skew[0], self.valid_skew[1]]

        # Offset and gain
        new["centred"] = [(samples[k] << 4) - self.offset_applied[k] for k in range(LANES)]
        new["product_low"] = [self.centred[k] * (self.gain_applied[k] & 0xFF) for k in range(LANES)]
        new["product_high"] = [self.centred[k] * (self.gain_applied[k] >> 8) for k in range(LANES)]
        new["level"] = [saturate(((self.product_high[k] << 8) + self.product_low[k] + (1 << 13)) >> 14, 16)
                        for k in range(LANES)]

        # Look-ahead
        arriving = self.valid_gain[2]
        if arriving:
            new["have_vector"] = 1
            new["held_previous"] = self.held[LANES - 1]
            new["held"] = list(self.level)
        new["look_valid"] = 1 if arriving and self.have_vector else 0
        held = self.held
        new["look_slope"] = [held[1] - self.held_previous, held[2] - held[0], held[3] - held[1],
                             self.level[0] - held[2]]
        new["look_sample"] = list(held)

        # Skew
        new["skew_low"] = [self.look_slope[k] * (self.skew_applied[k] & 0xFF) for k in range(LANES)]
        new["skew_high"] = [self.look_slope[k] * (self.skew_applied[k] >> 8) for k in range(LANES)]
        new["sample_1"] = list(self.look_sample)
        new["correction"] = [to_signed(((self.skew_high[k] << 8) + self.skew_low[k] + (1 << 15)) >> 16, 17)
                             for k in range(LANES)]
        new["sample_2"] = list(self.sample_1)
        new["result"] = [saturate(self.sample_2[k] - self.correction[k], 16) for k in range(LANES)]

        # Offset estimate
        if valid and est_enable:
            new["offset_acc"] = []
            for k in range(LANES):
                acc = to_signed(self.offset_acc[k], 32)
                total = acc + ((samples[k] << 20) >> offset_shift) - (acc >> offset_shift)
                assert -(1 << 31) <= total < (1 << 31)
                new["offset_acc"].append(total & 0xFFFFFFFF)

        # Gain estimate
        magnitude = [abs(v) for v in self.level]
        total = sum(magnitude)
        new["gain_step"] = [((4 * magnitude[k] - total) << 14) >> gain_shift for k in range(LANES)]
        new["gain_update"] = 1 if arriving and est_enable else 0
        if self.gain_update:
            new["gain_acc"] = [clamp(self.gain_acc[k] - self.gain_step[k], 0, (1 << 32) - 1) for k in range(LANES)]

        # Skew estimate
        result = self.result
        if self.out_valid:
            new["result_before"] = result[LANES - 1]
        neighbours = [self.result_before] + result
        gap = [abs(result[k] - neighbours[k]) for k in range(LANES)]
        new["skew_step"] = [((gap[k] - gap[(k + 1) % LANES]) << 16) >> skew_shift for k in range(LANES)]
        new["skew_update"] = 1 if self.out_valid and est_enable else 0
        if self.skew_update:
            new["skew_acc"] = []
            for k in range(LANES):
                acc = to_signed(self.skew_acc[k], 32) + self.skew_step[k]
                new["skew_acc"].append(clamp(acc, -(1 << 31), (1 << 31) - 1) & 0xFFFFFFFF)

        for name, value in new.items():
            setattr(self, name, value)
        return self.out_valid, list(self.result)
