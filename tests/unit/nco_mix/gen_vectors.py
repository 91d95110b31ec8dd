#!/usr/bin/env python3
"""Writes stimulus and expected outputs of the mixer unit test."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx.nco_mix import NcoMix  # noqa: E402

RESET_FCW = 0x63600000


def pack(values):
    word = 0
    for element, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * element)
    return word


def random_samples(rng, kind):
    if kind == "full":
        return [rng.choice((-32768, 32767)) for _ in range(4)]
    shift = rng.choice([0, 0, 3, 8, 12])
    return [rng.randint(-32768, 32767) >> shift for _ in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=3000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    mixer = NcoMix()
    fcw = RESET_FCW
    kind = "random"
    cycles = []
    expected = []
    for index in range(args.vectors):
        if index % 37 == 0 and index > 0:
            fcw = rng.choice([RESET_FCW, 0, 1 << 30, 1 << 31, 0xFFFFFFFF, rng.getrandbits(32), rng.getrandbits(32)])
        if index % 23 == 0:
            kind = rng.choice(["random", "random", "full"])

        # idle cycles carry a different FCW, which the mixer must not take
        if (index // 100) % 2 == 1:
            while rng.random() < 0.4:
                cycles.append("0 %08x %016x" % (rng.getrandbits(32), rng.getrandbits(64)))

        samples = random_samples(rng, kind)
        cycles.append("1 %08x %016x" % (fcw, pack(samples)))
        outputs = mixer.vector(samples, fcw)
        expected.append("%016x %016x" % (pack([value for value, _ in outputs]), pack([value for _, value in outputs])))

    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write("\n".join(cycles) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(cycles), len(expected)))
    print("nco_mix vectors: %d vectors in %d cycles" % (len(expected), len(cycles)))


if __name__ == "__main__":
    main()
