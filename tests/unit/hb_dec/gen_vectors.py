#!/usr/bin/env python3
"""Write the halfband unit test vectors from the model: one folder per input rate."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from aisrx.hb_dec import coefficients, hb_dec  # noqa: E402

RESET = 0


def stimulus(rng, count):
    """Full-scale noise, tones, impulses and the pattern that saturates both ways."""
    samples = []
    taps = coefficients()
    worst = [32767 if tap > 0 else -32768 for tap in taps[::-1]]
    while len(samples) < count:
        kind = rng.randrange(5)
        if kind == 0:
            samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        elif kind == 1:
            frequency = rng.random() * 0.5
            amplitude = rng.choice((32767, 20000, 100))
            samples += [(round(amplitude * math.cos(2 * math.pi * frequency * n)),
                         round(amplitude * math.sin(2 * math.pi * frequency * n))) for n in range(96)]
        elif kind == 2:
            samples += [(0, 0)] * rng.randrange(1, 3) + [(32767, -32768)] + [(0, 0)] * 24
        elif kind == 3:
            samples += [(value, -1 - value) for value in worst] * 2
        else:
            samples += [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(32)]
    return samples[:count]


def write(folder, gaps, samples):
    """gaps[n] is the cycle distance to input n, 0 marks a reset before it."""
    folder.mkdir(parents=True, exist_ok=True)
    out_i = []
    out_q = []
    start = 0
    for end in [n for n, gap in enumerate(gaps) if gap == RESET and n > 0] + [len(samples)]:
        segment = samples[start:end]
        rail_i, rail_q = hb_dec([s[0] for s in segment], [s[1] for s in segment])
        out_i += rail_i
        out_q += rail_q
        start = end
    with open(folder / "inputs.hex", "w") as handle:
        for gap, (value_i, value_q) in zip(gaps, samples):
            handle.write(f"{gap:02x}{value_i & 0xFFFF:04x}{value_q & 0xFFFF:04x}\n")
    with open(folder / "outputs.hex", "w") as handle:
        for value_i, value_q in zip(out_i, out_q):
            handle.write(f"{value_i & 0xFFFF:04x}{value_q & 0xFFFF:04x}\n")
    (folder / "count.txt").write_text(f"{len(samples)} {len(out_i)}\n")
    print(f"{folder.name}: {len(samples)} inputs, {len(out_i)} outputs")


def main():
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "hb_dec"
    rng = random.Random(11)
    count = 4000
    write(out / "rate4", [4] * count, stimulus(rng, count))
    write(out / "rate8", [8] * count, stimulus(rng, count))
    gaps = [rng.choice((4, 4, 5, 6, 9, 17)) for _ in range(count)]
    gaps[0] = 4
    gaps[1500] = RESET
    gaps[1501 + 2 * rng.randrange(100) + 1] = RESET
    write(out / "gaps", gaps, stimulus(rng, count))


if __name__ == "__main__":
    main()
