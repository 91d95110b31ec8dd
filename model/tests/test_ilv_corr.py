import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx import ilv_corr


def run(model, vectors, **controls):
    out = []
    for _ in range(2):
        model.step(0, [0, 0, 0, 0], **controls)
    for vector in vectors:
        valid, result = model.step(1, vector, **controls)
        if valid:
            out.append(result)
    for _ in range(8):
        valid, result = model.step(0, [0, 0, 0, 0], **controls)
        if valid:
            out.append(result)
    return out


def test_identity():
    rng = random.Random(1)
    vectors = [[rng.randrange(-2048, 2048) for _ in range(4)] for _ in range(50)]
    out = run(ilv_corr.IlvCorr(), vectors)
    assert len(out) == 49
    for vector, result in zip(vectors, out):
        assert result == [16 * v for v in vector]


def test_register_model_matches_formula():
    rng = random.Random(2)
    vectors = [[rng.randrange(-2048, 2048) for _ in range(4)] for _ in range(200)]
    offsets = [100, -80, 40, -50]
    gains = [0x4000, 0x3E20, 0x41F0, 0xFFFF]
    skews = [200, 32767, -32768, -100]
    out = run(ilv_corr.IlvCorr(), vectors, corr_manual=1, offset_manual=offsets, gain_manual=gains,
              skew_manual=skews)
    assert out == ilv_corr.correct(vectors, offsets, gains, skews)


def test_saturation_and_rounding():
    assert ilv_corr.level(2047, -32768, 0xFFFF) == 32767
    assert ilv_corr.level(-2048, 32767, 0xFFFF) == -32768
    assert ilv_corr.level(1, 0, 0x2000) == 8
    assert ilv_corr.level(0, -1, 0x2000) == 1
    assert ilv_corr.level(0, 1, 0x2000) == 0
    assert ilv_corr.deskew_sample(0, 65535, 32767) == -32767
    assert ilv_corr.deskew_sample(-32768, -65535, -32768) == -32768


def test_estimates_hold_without_enable():
    rng = random.Random(3)
    model = ilv_corr.IlvCorr()
    vectors = [[rng.randrange(-300, 300) + 40 for _ in range(4)] for _ in range(300)]
    run(model, vectors, est_enable=1, est_step=0x444)
    before = model.estimates()
    assert before[0][0] > 0
    run(model, vectors, est_enable=0, est_step=0x444)
    assert model.estimates() == before


def test_offset_and_gain_converge():
    rng = random.Random(4)
    model = ilv_corr.IlvCorr()
    offsets = [10, -7, 3, 0]
    gains = [1.0, 1.05, 0.95, 1.0]
    vectors = []
    for n in range(6000):
        vectors.append([int(round(gains[k] * 1200 * math.sin(0.37 * (4 * n + k)) + offsets[k] + rng.gauss(0, 1)))
                        for k in range(4)])
    run(model, vectors, est_enable=1, est_step=0x88A)
    offset, gain, _ = model.estimates()
    for k in range(4):
        assert abs(offset[k] - 16 * offsets[k]) < 24
    products = [gain[k] * gains[k] for k in range(4)]
    assert max(products) / min(products) < 1.003


def test_hardware_forms():
    # The RTL shifts acc - x * 2^20 once, and folds the sample into the upper skew half product
    rng = random.Random(5)
    for _ in range(20000):
        acc = rng.randrange(-(1 << 31), 1 << 31)
        sample = rng.randrange(-2048, 2048)
        shift = rng.randrange(16)
        assert acc + ((sample << 20) >> shift) - (acc >> shift) == acc - ((acc - (sample << 20)) >> shift)
    edges = [(0, 2, 16384), (-32768, -65536, -32768), (32767, 65535, -32768), (-32768, 65535, 32767), (32767, -65536, 32767)]
    draws = [(rng.randrange(-32768, 32768), rng.randrange(-65536, 65536), rng.randrange(-32768, 32768))
             for _ in range(20000)]
    for value, slope, skew in edges + draws:
        upper = (value << 8) - slope * (skew >> 8)
        lower = slope * (skew & 0xFF)
        assert -(1 << 24) <= upper < (1 << 24) and -(1 << 24) <= lower < (1 << 24)
        difference = ((upper << 8) - lower + (1 << 15) - 1) >> 16
        assert -(1 << 16) <= difference < (1 << 16)
        assert ilv_corr.saturate(difference, 16) == ilv_corr.deskew_sample(value, slope, skew)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
