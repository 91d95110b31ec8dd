#!/usr/bin/env python3
"""Write lane words and expected vectors for the ingress unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from aisrx import ingress

WORDS = 4096


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Flagged words get distinct lane 0 values so the bench can place the first vector
    rng = random.Random(args.seed)
    while True:
        samples = [rng.randrange(-2048, 2048) for _ in range(ingress.LANES * WORDS)]
        lanes = ingress.split_lanes(samples)
        flagged = [lanes[0][i][1] for i in range(0, WORDS, ingress.FLAG_PERIOD)]
        if len(set(flagged)) == len(flagged):
            break

    vectors = ingress.deskew(lanes)
    assert len(vectors) == WORDS

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "lanes.hex"), "w") as handle:
        for index in range(WORDS):
            value = 0
            for lane in range(ingress.LANES):
                flag, data = lanes[lane][index]
                value |= ingress.pack_word(flag, data) << (13 * lane)
            handle.write(f"{value:013x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for vector in vectors:
            handle.write(f"{ingress.pack_vector(vector):012x}\n")


if __name__ == "__main__":
    main()
