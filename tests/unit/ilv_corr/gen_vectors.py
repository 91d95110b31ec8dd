#!/usr/bin/env python3
"""Write the ilv_corr unit testbench stimulus and the model's expected outputs."""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from aisrx import ilv_corr

# Lane mismatch of the test stream: offset in 12-bit LSB, gain, sample-time skew in samples
OFFSETS = [6.0, -4.5, 2.25, -3.0]
GAINS = [1.00, 1.03, 0.97, 1.015]
SKEWS = [0.006, 0.010, -0.012, -0.004]
TONE = 0.0473
AMPLITUDE = 1500.0
NOISE = 1.0

EST_STEP = 0xBCC
MANUAL_OFFSET = [100, -80, 40, -50]
MANUAL_GAIN = [0x4000, 0x3E20, 0x41F0, 0x3F00]
MANUAL_SKEW = [200, 300, -400, -100]

# Phases: (cycles, est_enable, corr_manual)
PHASES = [(60000, 1, 0), (600, 0, 0), (600, 0, 1), (1800, 1, 0)]
SNAPSHOT = 256


def stream(count, rng):
    samples = []
    for n in range(count):
        lane = n % 4
        t = n + SKEWS[lane]
        value = AMPLITUDE * math.sin(2 * math.pi * TONE * t) + rng.gauss(0.0, NOISE)
        value = GAINS[lane] * value + OFFSETS[lane]
        samples.append(max(-2048, min(2047, int(round(value)))))
    return samples


def spur_dbc(values):
    data = np.array(values[-8192:], dtype=float)
    data -= data.mean()
    spectrum = np.abs(np.fft.rfft(data * np.blackman(len(data))))
    peak = int(np.argmax(spectrum))
    mask = np.ones(len(spectrum), dtype=bool)
    mask[max(0, peak - 12):peak + 13] = False
    mask[:4] = False
    return 20 * math.log10(spectrum[mask].max() / spectrum[peak])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cycles = sum(phase[0] for phase in PHASES)
    samples = stream(4 * cycles, rng)
    model = ilv_corr.IlvCorr()
    stimulus = []
    outputs = []
    snapshots = []
    taken = 0
    cycle = 0
    for length, est_enable, corr_manual in PHASES:
        for _ in range(length):
            valid = 1 if rng.random() > 0.03 else 0
            vector = samples[4 * taken:4 * taken + 4] if valid else [rng.randrange(-2048, 2048) for _ in range(4)]
            taken += valid
            word = (corr_manual << 50) | (est_enable << 49) | (valid << 48)
            for lane, value in enumerate(vector):
                word |= (value & 0xFFF) << (12 * lane)
            stimulus.append(word)
            out_valid, result = model.step(valid, vector, est_enable, corr_manual, EST_STEP,
                                           MANUAL_OFFSET, MANUAL_GAIN, MANUAL_SKEW)
            if out_valid:
                outputs.append(result)
            cycle += 1
            if cycle % SNAPSHOT == 0:
                snapshots.append(model.estimates())

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for word in stimulus:
            handle.write(f"{word:013x}\n")
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        handle.write(f"{EST_STEP:04x}\n")
        for values in (MANUAL_OFFSET, MANUAL_GAIN, MANUAL_SKEW):
            for value in values:
                handle.write(f"{value & 0xFFFF:04x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for result in outputs:
            word = 0
            for lane, value in enumerate(result):
                word |= (value & 0xFFFF) << (16 * lane)
            handle.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write(f"{len(stimulus):08x}\n{len(outputs):08x}\n{len(snapshots):08x}\n")
    with open(os.path.join(args.out, "estimates.hex"), "w") as handle:
        for offset, gain, skew in snapshots:
            word = 0
            for position, value in enumerate(offset + gain + skew):
                word |= (value & 0xFFFF) << (16 * position)
            handle.write(f"{word:048x}\n")

    # Convergence at the end of the first phase against the known mismatch
    converged = snapshots[PHASES[0][0] // SNAPSHOT - 1]
    offset, gain, skew = converged
    expected_offset = [16 * o for o in OFFSETS]
    scale = 4 * ilv_corr.GAIN_ONE / sum(1 / g for g in GAINS)
    expected_gain = [scale / g for g in GAINS]
    omega = 2 * math.pi * TONE
    mean_skew = sum(SKEWS) / 4
    expected_skew = [(d - mean_skew) * 32768 * omega / math.sin(omega) for d in SKEWS]
    print("lane  offset est/expected  gain est/expected  skew est/expected")
    failures = 0
    for lane in range(4):
        print(f"{lane}     {offset[lane]:6d} {expected_offset[lane]:8.1f}   {gain[lane]:6d} {expected_gain[lane]:8.1f}"
              f"   {skew[lane]:6d} {expected_skew[lane]:8.1f}")
        failures += abs(offset[lane] - expected_offset[lane]) > 8
        failures += abs(gain[lane] - expected_gain[lane]) > 0.002 * expected_gain[lane]
        failures += abs(skew[lane] - expected_skew[lane]) > 0.1 * max(abs(e) for e in expected_skew)
    first = [v for o in outputs[:2048] for v in o]
    tail = [v for o in outputs[PHASES[0][0] - 2400:PHASES[0][0] - 100] for v in o]
    print(f"largest spur: {spur_dbc(samples[:8192]):.1f} dBc at the input, "
          f"{spur_dbc(first):.1f} dBc over the first 2,048 vectors, {spur_dbc(tail):.1f} dBc after convergence")
    if failures:
        print(f"CONVERGENCE FAIL ({failures})")
        sys.exit(1)
    print("convergence pass")


if __name__ == "__main__":
    main()
