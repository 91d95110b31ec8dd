#!/usr/bin/env python3
"""Decoding of a second AIS frame on one demodulator context after a change of carrier offset.

Each trial runs two clean frames (21-byte payloads, 24 training bits, amplitude 12,000) through
one context of the demodulator model, in one stream with the context kept between them: the
first at a carrier offset f drawn from -500 to +500 Hz, the second at f + d or f - d (sign drawn
per trial), each with its own timing phase and payload. A gap of zero samples separates them.
The bits of the context go through the HDLC model, and a frame counts as decoded when its
payload comes out with a good CRC. Trials are seeded, so a run repeats exactly.

The figure is written to standard output as a table; the demodulator section of the
specification quotes it.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from aisrx import ais_signal, gmsk_demod, hdlc  # noqa: E402

STEPS = (0, 250, 500, 750, 1000, 1500)
FIRST_OFFSET = 500.0
GAP = 300


def trial(arguments):
    """(first decoded, second decoded) for one trial of change d under the given setting."""
    step, index, cfg = arguments
    rng = np.random.default_rng([step, index])
    first = rng.uniform(-FIRST_OFFSET, FIRST_OFFSET)
    second = first + step * (1 if rng.integers(0, 2) else -1)
    payloads = [ais_signal.position_report(mmsi=int(rng.integers(200000000, 800000000)),
                                           seed=int(rng.integers(0, 1 << 30))) for _ in range(2)]
    samples = []
    for payload, offset, lead, trail in ((payloads[0], first, 200, GAP // 2),
                                         (payloads[1], second, GAP // 2, 200)):
        samples_i, samples_q = ais_signal.message(payload, freq_offset=offset,
                                                  timing=float(rng.uniform(0.0, 1.0)),
                                                  lead=lead, trail=trail)
        samples += list(zip(samples_i, samples_q))
    model = gmsk_demod.GmskDemod(cfg)
    bits = [bit for _, bit in model.run((0, i, q) for i, q in samples)]
    frames = [frame[:-2] for frame in hdlc.decode(bits)]
    return payloads[0] in frames, payloads[1] in frames


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=200, help="trials per change of offset")
    parser.add_argument("--cfg", type=lambda text: int(text, 0), default=gmsk_demod.CFG_RESET,
                        help="DEMOD_CFG setting (default: its reset value)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    args = parser.parse_args()
    if args.trials < 1:
        sys.exit("offset_step: --trials must be at least 1")

    work = [(step, index, args.cfg) for step in STEPS for index in range(args.trials)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(trial, work, chunksize=8)

    print(f"DEMOD_CFG 0x{args.cfg:08x}, first frame offset uniform in +-{FIRST_OFFSET:.0f} Hz, "
          f"{args.trials} trials per change")
    print(f"{'change (Hz)':>12} {'first decoded':>14} {'second decoded':>15}")
    for n, step in enumerate(STEPS):
        chunk = results[n * args.trials:(n + 1) * args.trials]
        first = sum(a for a, _ in chunk)
        second = sum(b for _, b in chunk)
        print(f"{step:>12} {first:>10} of {args.trials} {second:>10} of {args.trials}")


if __name__ == "__main__":
    main()
