#!/usr/bin/env python3
"""Writes stimulus and expected outputs of the band-select unit test."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx.bsel import BandSelect  # noqa: E402

FULL_SCALE = (-32768, 32767)


def random_taps(rng, count):
    taps = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.1:
            taps.append(rng.choice(FULL_SCALE))
        else:
            taps.append(rng.randint(-32768, 32767) >> rng.randint(0, 8))
    return taps


def read_taps(path):
    taps = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("//"):
            value = int(line, 16)
            taps.append(value - (1 << 16) if value & 0x8000 else value)
    return taps


def random_vectors(rng, count, taps):
    """Segments of random amplitude, and full-scale runs that follow the tap signs."""
    vectors = []
    while len(vectors) < count:
        kind = rng.random()
        length = rng.randint(8, 40)
        for _ in range(length):
            if kind < 0.2:
                position = len(vectors)
                lane = []
                for element in range(4):
                    tap = taps[(15 - 4 * (position % 4) - element) % len(taps)]
                    sign = 1 if tap >= 0 else -1
                    lane.append(32767 if sign > 0 else -32768)
                pair = (lane, [-value - 1 for value in lane])
            else:
                shift = rng.choice([0, 2, 4, 6, 8, 10])
                pair = tuple([rng.randint(-32768, 32767) >> shift for _ in range(4)] for _ in range(2))
            vectors.append(pair)
    return vectors[:count]


def pack(values):
    word = 0
    for element, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * element)
    return word


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=1600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first-taps", metavar="HEX", help="load this set first instead of random taps")
    args = parser.parse_args()
    rng = random.Random(args.seed * 1000 + args.taps)
    os.makedirs(args.out, exist_ok=True)

    # two coefficient sets, the second loaded at a block boundary mid-stream
    first_taps = random_taps(rng, args.taps)
    if args.first_taps:
        first_taps = read_taps(args.first_taps)
        if len(first_taps) != args.taps:
            parser.error("{} holds {} taps, not {}".format(args.first_taps, len(first_taps), args.taps))
    second_taps = random_taps(rng, args.taps)
    split = 4 * (args.vectors // 8)
    vectors = random_vectors(rng, split, first_taps) + random_vectors(rng, args.vectors - split, second_taps)

    model = BandSelect(first_taps)
    expected = []
    for index, (lane_i, lane_q) in enumerate(vectors):
        if index == split:
            model.set_taps(second_taps)
        expected.extend(model.run(lane_i, lane_q))

    # one line per cycle: valid, I, Q; full-rate runs and random gaps
    first_cycles = []
    second_cycles = []
    for index, (lane_i, lane_q) in enumerate(vectors):
        cycles = first_cycles if index < split else second_cycles
        if (index // 64) % 2 == 1:
            while rng.random() < 0.4:
                cycles.append("0 %016x %016x" % (rng.getrandbits(64), rng.getrandbits(64)))
        cycles.append("1 %016x %016x" % (pack(lane_i), pack(lane_q)))

    write_lines(os.path.join(args.out, "first_taps.hex"), ["%04x" % (tap & 0xFFFF) for tap in first_taps])
    write_lines(os.path.join(args.out, "second_taps.hex"), ["%04x" % (tap & 0xFFFF) for tap in second_taps])
    write_lines(os.path.join(args.out, "first_cycles.txt"), first_cycles)
    write_lines(os.path.join(args.out, "second_cycles.txt"), second_cycles)
    write_lines(os.path.join(args.out, "expected.hex"),
                ["%04x%04x" % (value_i & 0xFFFF, value_q & 0xFFFF) for value_i, value_q in expected])
    write_lines(os.path.join(args.out, "counts.txt"),
                ["%d %d %d" % (len(first_cycles), len(second_cycles), len(expected))])

    rails = [value for pair in expected for value in pair]
    saturated = sum(1 for value in rails if value in FULL_SCALE)
    print("bsel vectors: taps %d, %d vectors, %d outputs, %d of %d rail values at full scale"
          % (args.taps, len(vectors), len(expected), saturated, len(rails)))


if __name__ == "__main__":
    main()
