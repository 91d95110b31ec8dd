#!/usr/bin/env python3
"""Vectors for the filter-bank testbench: coefficients, two enable periods, expected outputs."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx.pfb import HOP, PROTOTYPE, pfb  # noqa: E402


def random_word(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# Every 50th sample is at full scale. A full-scale sample times a radix-4 digit of -2 is the
# multiplier's largest term, and random samples reach it only by chance.
FULL_SCALE = ((-32768, -32768), (-32768, 32767), (32767, -32768))


def stimulus(rng, frames, steady_frames):
    """Samples and the idle cycles before each: steady 16-cycle spacing first, then 12 to 20."""
    rows = []
    for index in range(frames * HOP):
        gap = 15 if index < steady_frames * HOP else rng.randint(11, 19)
        bits = rng.choice((16, 16, 12, 4))
        rows.append((gap, random_word(rng, bits), random_word(rng, bits)))
        if index % 50 == 49:
            rows[-1] = (gap, *FULL_SCALE[(index // 50) % 3])
    return rows


def write_rows(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{value & 0xFFFF:04x}" if i else f"{value:x}"
                                  for i, value in enumerate(row)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--second-frames", type=int, default=6)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    coefficients = [random_word(rng, rng.choice((16, 13, 10))) for _ in range(PROTOTYPE)]

    # Full-scale coefficients too
    for number, index in enumerate(range(5, PROTOTYPE, 261)):
        coefficients[index] = (-32768, 32767)[number % 2]

    first = stimulus(rng, args.frames, 8)

    # The second period rewrites some coefficients while disabled, then starts from masked history
    rewrites = [(rng.randrange(PROTOTYPE), random_word(rng, 16)) for _ in range(64)]
    second_coefficients = list(coefficients)
    for index, value in rewrites:
        second_coefficients[index] = value
    second = stimulus(rng, args.second_frames, 0)

    with open(os.path.join(args.out, "coef.txt"), "w") as handle:
        for value in coefficients:
            handle.write(f"{value & 0xFFFF:04x}\n")
    with open(os.path.join(args.out, "rewrite.txt"), "w") as handle:
        for index, value in rewrites:
            handle.write(f"{index:03x} {value & 0xFFFF:04x}\n")

    for name, rows, taps in (("first", first, coefficients), ("second", second, second_coefficients)):
        write_rows(os.path.join(args.out, f"{name}_in.txt"), rows)
        frames = pfb(taps, [(row[1], row[2]) for row in rows])
        expected = []
        for outputs in frames:
            for number, (address, value_i, value_q) in enumerate(outputs):
                expected.append((address, value_i & 0xFFFF, value_q & 0xFFFF, int(number == 0)))
        with open(os.path.join(args.out, f"{name}_out.txt"), "w") as handle:
            for address, value_i, value_q, start in expected:
                handle.write(f"{address:02x} {value_i:04x} {value_q:04x} {start:x}\n")

    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(first):x} {args.frames * 256:x} {len(second):x} {args.second_frames * 256:x}\n")


if __name__ == "__main__":
    main()
