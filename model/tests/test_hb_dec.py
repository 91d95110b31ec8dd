"""Checks of the halfband decimator model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx.hb_dec import coefficients, filter_rail, hb_dec  # noqa: E402


def gain(frequency):
    """Magnitude response at a frequency in units of the input rate."""
    real = sum(tap * math.cos(2 * math.pi * frequency * j) for j, tap in enumerate(coefficients()))
    imag = sum(tap * math.sin(2 * math.pi * frequency * j) for j, tap in enumerate(coefficients()))
    return math.hypot(real, imag) / 65536


def test_halfband_shape():
    taps = coefficients()
    assert len(taps) == 23 and taps == taps[::-1]
    assert taps[11] == 32768
    assert all(taps[j] == 0 for j in range(1, 23, 2) if j != 11)
    assert sum(taps) == 65380


def test_stop_band():
    # Everything that folds onto 0..0.19 of the input rate is 52 dB down
    for step in range(1001):
        frequency = 0.31 + 0.19 * step / 1000
        assert gain(frequency) < 10 ** (-52.0 / 20)
    for step in range(1001):
        assert abs(gain(0.19 * step / 1000) - 1) < 0.0025


def test_impulse():
    # An even-numbered input meets the centre tap, an odd-numbered one the side taps
    for position, phase in ((0, 1), (1, 0)):
        impulse = [0] * 40
        impulse[position] = 32767
        out = filter_rail(impulse)
        expected = [(tap * 32767 + 32768) >> 16 for tap in coefficients()[phase::2]]
        assert out[:len(expected)] == expected
        assert not any(out[len(expected):])


def test_rounding_and_saturation():
    # Half an LSB rounds up, and a full-scale alternating pattern saturates
    samples = [0] * 23 + [1]
    assert filter_rail(samples)[-1] == 0
    tone = [32767 if j % 4 < 2 else -32768 for j in range(200)]
    out = filter_rail(tone)
    assert max(out) <= 32767 and min(out) >= -32768
    worst = [32767 if tap > 0 else -32768 for tap in coefficients()[::-1]] * 4
    assert 32767 in filter_rail(worst)


def test_complex_rails():
    rng = random.Random(7)
    samples_i = [rng.randint(-32768, 32767) for _ in range(101)]
    samples_q = [rng.randint(-32768, 32767) for _ in range(101)]
    out_i, out_q = hb_dec(samples_i, samples_q)
    assert len(out_i) == len(out_q) == 50
    assert out_i == filter_rail(samples_i) and out_q == filter_rail(samples_q)


def test_dc():
    out = filter_rail([10000] * 100)
    assert out[-1] == (10000 * 65380 + 32768) >> 16


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_hb_dec: pass")
