#!/usr/bin/env python3
"""Vectors for the FFT testbenches: random frames in filter-bank order, or a two-tone chain run."""

import argparse
import math
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx.fft256 import CONTEXTS, fft256, readout  # noqa: E402
from aisrx.pfb import PROTOTYPE, frame_vector, pfb  # noqa: E402

TONE_BINS = (37, 100)
TONE_AMPLITUDE = 6000


def random_word(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def random_chan_sel(rng):
    value = 0
    for context in range(CONTEXTS):
        field = rng.randrange(256) | (0x100 if rng.random() < 0.75 else 0)
        value |= field << (9 * context)
    return value


def write_expected(out, frames, fft_shift, chan_sel, read_all):
    with open(os.path.join(out, "contexts.txt"), "w") as contexts_file, \
         open(os.path.join(out, "vector.txt"), "w") as vector_file:
        for number, outputs in enumerate(frames):
            channels = fft256(frame_vector(outputs), fft_shift)
            contexts, vector = readout(channels, chan_sel, read_all[number])
            for context, value_i, value_q in contexts:
                contexts_file.write(f"{number:x} {context:x} {value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x}\n")
            for channel, (value_i, value_q) in enumerate(vector):
                vector_file.write(f"{number:x} {channel:02x} {value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x}\n")


def write_settings(out, frame_count, fft_shift, chan_sel, read_all):
    with open(os.path.join(out, "settings.txt"), "w") as handle:
        handle.write(f"{frame_count:x} {fft_shift:02x} {chan_sel:036x}\n")
        handle.write(" ".join(str(int(flag)) for flag in read_all) + "\n")


def random_case(args, rng):
    """Frames with the filter bank's address order and random data of mixed size."""
    frames = []
    for number in range(args.frames):
        bits = (16, 14, 11, 6)[number % 4]
        rotation = 128 if number & 1 else 0
        frame = []
        for branch in range(255, -1, -1):
            frame.append(((branch + rotation) % 256, random_word(rng, bits), random_word(rng, bits)))
        frames.append(frame)
    fft_shift = args.shift if args.shift is not None else rng.choice((0x44, 0x33, 0x35, 0x26, 0x08))
    chan_sel = random_chan_sel(rng)
    read_all = [rng.random() < 0.5 for _ in frames]
    read_all[0] = True
    with open(os.path.join(args.out, "frames.txt"), "w") as handle:
        for outputs in frames:
            for position, (address, value_i, value_q) in enumerate(outputs):
                handle.write(f"{address:02x} {value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x} {int(position == 0)}\n")
    write_settings(args.out, len(frames), fft_shift, chan_sel, read_all)
    write_expected(args.out, frames, fft_shift, chan_sel, read_all)


def prototype():
    """Windowed-sinc low-pass, one channel wide, peak near 0.9 in Q1.15."""
    n = np.arange(PROTOTYPE) - (PROTOTYPE - 1) / 2
    taps = np.sinc(n / 256) * np.blackman(PROTOTYPE)
    taps *= 0.9 * 32767 / taps.max()
    return [int(round(value)) for value in taps]


def tone_case(args):
    """Bin-centre tones in an odd and an even channel through the filter bank and the FFT."""
    taps = prototype()
    count = args.frames * 128
    samples = []
    for index in range(count):
        value = sum(TONE_AMPLITUDE * complex(math.cos(2 * math.pi * b * index / 256),
                                             math.sin(2 * math.pi * b * index / 256)) for b in TONE_BINS)
        samples.append((int(round(value.real)), int(round(value.imag))))
    chan_sel = 0
    for context, channel in enumerate(TONE_BINS + (TONE_BINS[0] + 1, 256 - TONE_BINS[0])):
        chan_sel |= (0x100 | channel) << (9 * context)
    read_all = [False] * args.frames
    with open(os.path.join(args.out, "coef.txt"), "w") as handle:
        for value in taps:
            handle.write(f"{value & 0xFFFF:04x}\n")
    with open(os.path.join(args.out, "samples.txt"), "w") as handle:
        for value_i, value_q in samples:
            handle.write(f"{value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x}\n")
    frames = pfb(taps, samples)
    write_settings(args.out, len(frames), 0x44, chan_sel, read_all)
    write_expected(args.out, frames, 0x44, chan_sel, read_all)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=("random", "tone"), default="random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=10)
    parser.add_argument("--shift", type=lambda text: int(text, 0))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.case == "random":
        random_case(args, random.Random(args.seed))
    else:
        tone_case(args)


if __name__ == "__main__":
    main()
