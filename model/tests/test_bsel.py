"""Checks of the band-select model against an independent convolution."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx.bsel import BandSelect, bsel, scale  # noqa: E402


def reference(taps, samples):
    full = np.convolve(np.array(samples, dtype=object), np.array(taps, dtype=object))
    return [scale(int(full[16 * m + 15])) for m in range(len(samples) // 16)]


def random_case(rng, count, length, data_shift, tap_shift):
    taps = [rng.randint(-32768, 32767) >> tap_shift for _ in range(count)]
    samples_i = [rng.randint(-32768, 32767) >> data_shift for _ in range(length)]
    samples_q = [rng.randint(-32768, 32767) >> data_shift for _ in range(length)]
    return taps, samples_i, samples_q


def test_against_convolution():
    rng = random.Random(1)
    for count in (28, 64, 72):
        for data_shift, tap_shift in ((0, 0), (0, 6), (4, 5), (8, 0)):
            taps, samples_i, samples_q = random_case(rng, count, 800, data_shift, tap_shift)
            result = bsel(taps, samples_i, samples_q)
            assert [value[0] for value in result] == reference(taps, samples_i)
            assert [value[1] for value in result] == reference(taps, samples_q)


def test_impulse_response():
    for count in (28, 64, 72):
        taps = [(k + 1) * 300 * (-1) ** k for k in range(count)]
        samples = [0] * (16 * 8)
        samples[3] = 32767
        result = bsel(taps, samples, samples)
        # output m holds tap 16m + 12, scaled by 32767 / 32768
        for m, (value_i, value_q) in enumerate(result):
            k = 16 * m + 12
            expected = scale(taps[k] * 32767) if k < count else 0
            assert value_i == expected and value_q == expected


def test_rounding_and_saturation():
    taps = [0] * 64
    taps[15] = 1
    # x[0] alone reaches output 0 through tap 15
    assert bsel(taps, [16384] + [0] * 15, [-16384] + [0] * 15) == [(1, 0)]
    assert bsel(taps, [16383] + [0] * 15, [-16385] + [0] * 15) == [(0, -1)]
    taps = [32767] * 64
    assert bsel(taps, [32767] * 16, [-32768] * 16) == [(32767, -32768)]
    taps[0] = -32768
    assert bsel(taps, [0] * 15 + [-32768], [0] * 15 + [32767]) == [(32767, -32767)]


def test_stream_split_and_retap():
    rng = random.Random(2)
    taps_a, samples_i, samples_q = random_case(rng, 64, 640, 2, 3)
    taps_b = [rng.randint(-4096, 4095) for _ in range(64)]
    whole = BandSelect(taps_a)
    first = whole.run(samples_i[:320], samples_q[:320])
    whole.set_taps(taps_b)
    second = whole.run(samples_i[320:], samples_q[320:])
    assert first == bsel(taps_a, samples_i[:320], samples_q[:320])
    assert second == bsel(taps_b, samples_i, samples_q)[20:]


if __name__ == "__main__":
    test_against_convolution()
    test_impulse_response()
    test_rounding_and_saturation()
    test_stream_split_and_retap()
    print("test_bsel: pass")
