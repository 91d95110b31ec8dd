"""Checks of the filter-bank model against a direct convolution and its memory layout."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx.pfb import (BRANCHES, HOP, PROTOTYPE, branch_outputs, coefficient_location,  # noqa: E402
                       history_location, pfb, scale)


def random_case(rng, frames):
    coefficients = [rng.randint(-32768, 32767) >> rng.choice((0, 4, 8)) for _ in range(PROTOTYPE)]
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(frames * HOP)]
    return coefficients, samples


def test_against_convolution():
    rng = random.Random(3)
    coefficients, samples = random_case(rng, 36)
    taps = np.array(coefficients, dtype=object)
    values = np.array([s[0] for s in samples], dtype=object)
    frames = pfb(coefficients, samples)
    for frame in (0, 5, 31, 32, 35):
        end = HOP * (frame + 1)
        outputs = {address: value for address, value, _ in frames[frame]}
        rotation = 128 if frame & 1 else 0
        for branch in (0, 1, 127, 128, 255):
            total = 0
            for index in range(branch, PROTOTYPE, BRANCHES):
                if end - 1 - index >= 0:
                    total += taps[index] * values[end - 1 - index]
            assert outputs[(branch + rotation) % BRANCHES] == scale(int(total))


def test_output_order_and_rotation():
    rng = random.Random(4)
    coefficients, samples = random_case(rng, 2)
    for frame in (0, 1):
        addresses = [address for address, _, _ in branch_outputs(coefficients, samples, frame)]
        start = 255 if frame == 0 else 127
        assert addresses == [(start - n) % 256 for n in range(256)]


def test_history_masked_from_enable():
    coefficients = [1 << 14] * PROTOTYPE
    samples = [(1000, -1000)] * HOP
    outputs = pfb(coefficients, samples)[0]
    # Branch k of the first frame sees only taps k and k + 256 t that reach back into frame 0
    values = {address: value for address, value, _ in outputs}
    assert values[0] == 500 and values[127] == 500 and values[128] == 0 and values[255] == 0


def test_overwrite_order():
    # New sample i of a frame replaces tap 15 of branch 256 - i, which is read in cycle 4i - 1
    for frame in range(32, 36):
        newest = HOP * (frame + 1) - 1
        for i in range(1, HOP + 1):
            branch = 256 - i
            assert history_location(newest + i) == history_location(newest - branch - 15 * BRANCHES)
            read_cycle = 4 * (255 - branch) + 3
            assert read_cycle < 16 * i


def test_layouts_cover_memories():
    coefficient_words = {coefficient_location(index) for index in range(PROTOTYPE)}
    assert len(coefficient_words) == PROTOTYPE
    history_words = {history_location(sample) for sample in range(PROTOTYPE)}
    assert len(history_words) == PROTOTYPE
    for sample in range(PROTOTYPE):
        assert history_location(sample)[0] == (sample // 256) % 8


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
