import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx import ingress


def test_split_flags():
    samples = list(range(4 * 600))
    lanes = ingress.split_lanes(samples)
    assert len(lanes) == 4
    assert [flag for flag, _ in lanes[2][:3]] == [1, 0, 0]
    assert lanes[2][256] == (1, (4 * 256 + 2) & 0xFFF)
    assert lanes[3][1] == (0, 7)


def test_deskew_restores_order():
    rng = random.Random(3)
    samples = [rng.randrange(-2048, 2048) for _ in range(4 * 1024)]
    lanes = ingress.split_lanes(samples)
    late = [words[40:] for words in lanes]
    lead = [5, 0, 3, 8]
    arriving = [[(0, 0)] * extra + words for words, extra in zip(late, lead)]
    vectors = ingress.deskew(arriving)
    assert len(vectors) == 1024 - 256
    for index, vector in enumerate(vectors):
        base = 4 * (256 + index)
        assert vector == tuple(s & 0xFFF for s in samples[base:base + 4])


def test_deskew_stops_at_misalignment():
    samples = list(range(4 * 800))
    lanes = ingress.split_lanes(samples)
    broken = [list(words) for words in lanes]
    del broken[2][100]
    vectors = ingress.deskew(broken)
    assert len(vectors) == 255


def test_pack():
    assert ingress.pack_vector((1, 2, 3, 0xFFF)) == 0xFFF003002001
    assert ingress.pack_word(1, 0x800) == 0x1800
    assert ingress.to_signed(0x800) == -2048
    assert ingress.to_signed(0x7FF) == 2047


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
