"""Checks of the NCO mixer model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx.nco_mix import QUARTER, cos_minus_sin, nco_mix  # noqa: E402


def test_table():
    assert len(QUARTER) == 256
    assert QUARTER[0] == 101 and QUARTER[255] == 32767
    assert all(a < b for a, b in zip(QUARTER, QUARTER[1:]))
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        cosine, minus_sine = cos_minus_sin(index)
        assert abs(cosine - 32767 * math.cos(angle)) <= 0.5
        assert abs(minus_sine + 32767 * math.sin(angle)) <= 0.5


def test_phase_of_every_sample():
    rng = random.Random(3)
    for fcw in (0x63600000, 0, 1 << 31, 0xFFFFFFFF, rng.getrandbits(32)):
        vectors = [[rng.randint(-32768, 32767) for _ in range(4)] for _ in range(50)]
        result = nco_mix(vectors, [fcw] * len(vectors))
        for vector, (samples, outputs) in enumerate(zip(vectors, result)):
            for element, (sample, (value_i, value_q)) in enumerate(zip(samples, outputs)):
                phase = ((4 * vector + element) * fcw) & 0xFFFFFFFF
                cosine, minus_sine = cos_minus_sin(phase >> 22)
                assert value_i == (sample * cosine + 16384) >> 15
                assert value_q == (sample * minus_sine + 16384) >> 15


def mixed(sample, index):
    cosine, minus_sine = cos_minus_sin(index % 1024)
    return (sample * cosine + 16384) >> 15, (sample * minus_sine + 16384) >> 15


def test_fcw_change():
    # the FCW of a vector sets its own element offsets and the step to the next vector
    first, second, third = nco_mix([[1000] * 4] * 3, [1 << 28, 1 << 30, 0])
    assert first == [mixed(1000, index) for index in (0, 64, 128, 192)]
    assert second == [mixed(1000, index) for index in (256, 512, 768, 1024)]
    assert third == [mixed(1000, 256)] * 4


def test_full_scale():
    result = nco_mix([[-32768, 32767, -32768, 32767]], [0])[0]
    assert result == [(-32767, 101), (32766, -101), (-32767, 101), (32766, -101)]


def test_quarter_rate_tone():
    # a tone at fs/4 mixed by fs/4 lands at DC
    samples = [round(20000 * math.cos(2 * math.pi * n / 4)) for n in range(64)]
    vectors = [samples[i:i + 4] for i in range(0, 64, 4)]
    result = nco_mix(vectors, [1 << 30] * 16)
    mean_i = sum(value for outputs in result for value, _ in outputs) / 64
    mean_q = sum(value for outputs in result for _, value in outputs) / 64
    assert abs(mean_i - 10000) < 100 and abs(mean_q) < 100


if __name__ == "__main__":
    test_table()
    test_phase_of_every_sample()
    test_fcw_change()
    test_full_scale()
    test_quarter_rate_tone()
    print("test_nco_mix: pass")
