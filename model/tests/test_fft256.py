"""Checks of the FFT model against numpy, the twiddle table and the odd-frame rotation."""

import os
import random
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from aisrx.fft256 import channel_address, fft256, kernel, readout, twiddle  # noqa: E402
from aisrx.pfb import frame_vector, pfb  # noqa: E402


def complex_list(values):
    return np.array([complex(re, im) for re, im in values])


def test_kernel_against_inverse_dft():
    rng = random.Random(5)
    for _ in range(50):
        inputs = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(16)]
        reference = np.fft.ifft(complex_list(inputs)) * 16
        assert np.max(np.abs(complex_list(kernel(inputs, 0)) - reference)) < 2.0


def test_fft_against_inverse_dft():
    rng = random.Random(6)
    for shift, scale in ((0x44, 1), (0x22, 16)):
        inputs = [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(256)]
        reference = np.fft.ifft(complex_list(inputs)) * scale
        assert np.max(np.abs(complex_list(fft256(inputs, shift)) - reference)) < 3.0


def test_full_scale_tone_at_reset_shift():
    for channel in (0, 37, 128, 255):
        tone = [(int(round(32767 * np.cos(2 * np.pi * channel * n / 256))),
                 int(round(32767 * np.sin(2 * np.pi * channel * n / 256)))) for n in range(256)]
        reference = np.fft.ifft(complex_list(tone))
        values = complex_list(fft256(tone))
        assert np.max(np.abs(values - reference)) < 3.0


def test_twiddle_table():
    for index in range(256):
        expected = 16384 * np.exp(2j * np.pi * index / 256)
        value = twiddle(index)
        assert abs(value[0] - expected.real) <= 0.5 and abs(value[1] - expected.imag) <= 0.5
    assert twiddle(0) == (16384, 0)


def test_inner_twiddles_split_into_quarter_turns():
    # The kernel multiplies by j^(e/4) and then by one of these four entries, in place of W16^e
    first_quadrant = [(16384, 0), (15137, 6270), (11585, 11585), (6270, 15137)]
    for step in range(4):
        assert twiddle(16 * step) == first_quadrant[step]
    for step in range(16):
        value = twiddle(16 * (step & 3))
        for _ in range(step >> 2):
            value = (-value[1], value[0])
        assert twiddle(16 * step) == value


def test_generated_rom_is_current():
    script = os.path.join(HERE, "..", "..", "scripts", "gen_twiddle_table.py")
    assert subprocess.run([sys.executable, script, "--check"]).returncode == 0


def test_readout():
    channels = [(n, -n) for n in range(256)]
    chan_sel = (0x100 | 37) | (0x005 << 9) | ((0x100 | 200) << 18)
    contexts, vector = readout(channels, chan_sel, True)
    assert contexts == [(0, 37, -37), (2, 200, -200)]
    assert vector == channels
    assert channel_address(0x2B) == 0xB2


def test_bin_centre_tones_hold_their_value():
    # A prototype of 512 taps fills the history in four frames, which keeps this test short
    taps = [0] * 4096
    window = np.hanning(512)
    for index in range(512):
        taps[index] = int(round(16000 * window[index] * np.sinc((index - 255.5) / 256)))
    samples = []
    for index in range(12 * 128):
        value = sum(6000 * np.exp(2j * np.pi * b * index / 256) for b in (37, 100))
        samples.append((int(round(value.real)), int(round(value.imag))))
    history = []
    for outputs in pfb(taps, samples):
        channels = fft256(frame_vector(outputs))
        history.append((channels[37], channels[100]))
    for previous, current in zip(history[5:], history[6:]):
        for before, after in zip(previous, current):
            assert abs(before[0] - after[0]) <= 2 and abs(before[1] - after[1]) <= 2
    assert abs(complex(*history[-1][0])) > 1000


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
