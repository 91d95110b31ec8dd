#!/usr/bin/env python3
"""Write the timebase unit test records from the model into build/unit/timebase/."""
import os
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from aisrx.timebase import Timebase, slot_length  # noqa: E402


def record(cycle, inputs, expected):
    slot_we, slot_wdata, frame_strobe, frame_clear = inputs
    cycle_count, slot_number, slot_phase, frame_count, interval_max = expected
    value = cycle << 160
    value |= slot_we << 159 | slot_wdata << 147 | frame_strobe << 146 | frame_clear << 145 | 1 << 144
    value |= cycle_count << 112 | slot_number << 100 | slot_phase << 78 | frame_count << 46
    value |= interval_max << 30
    return f"{value:048x}"


def main():
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "unit" / "timebase"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(os.environ.get("SEED", "1")))
    events = {}

    def at(cycle, slot_we=0, slot_wdata=0, frame_strobe=0, frame_clear=0):
        old = events.get(cycle, (0, 0, 0, 0))
        events[cycle] = (old[0] | slot_we, slot_wdata if slot_we else old[1],
                         old[2] | frame_strobe, old[3] | frame_clear)

    # Start and cycle count
    for cycle in range(8):
        at(cycle)

    # Frames: intervals of 1 and 2048, saturation, clear with and without a strobe
    for cycle in (10, 11, 2059, 4107):
        at(cycle, frame_strobe=1)
    at(5000, frame_clear=1)
    at(6000, frame_strobe=1)
    at(76000, frame_strobe=1)
    at(80000, frame_strobe=1, frame_clear=1)
    at(80003, frame_strobe=1)
    cycle = 90000
    while cycle < 400000:
        cycle += rng.choice((1, 2, 3, rng.randrange(1, 5000), 2048, 2047, 2049))
        at(cycle, frame_strobe=1)
        if rng.random() < 0.02:
            at(cycle + rng.choice((0, 1, 7)), frame_clear=1)
        if rng.random() < 0.05:
            at(cycle + 1)

    # Slots: natural end of slot 0, a write in the last cycle of slot 1, then 2248, 2249 and the wrap
    first_end = slot_length(0)
    restart = first_end + 200
    write_cycle = restart + slot_length(1)
    boundaries = [first_end, write_cycle + 1 + slot_length(2248), write_cycle + 1 + slot_length(2248) + slot_length(2249)]
    at(write_cycle, slot_we=1, slot_wdata=2248)
    for boundary in boundaries + [write_cycle + 1]:
        for offset in (-3, -2, -1, 0, 1, 2):
            at(boundary + offset)
    for _ in range(200):
        at(rng.randrange(8, boundaries[-1]))
    # Slot writes with assorted values, then back to the plan before the long stretch
    for index, value in enumerate((0, 1, 2, 3, 1023, 2047, 2249, 1500, 2248)):
        at(first_end + 100 + 10 * index, slot_we=1, slot_wdata=value)
        at(first_end + 101 + 10 * index)
    at(restart, slot_we=1, slot_wdata=1)

    timebase = Timebase()
    lines = []
    now = 0
    for cycle in sorted(events):
        timebase.run(cycle - now)
        now = cycle
        inputs = events[cycle]
        if cycle == write_cycle:
            assert timebase.slot_phase == slot_length(1) - 1
        lines.append(record(cycle, inputs, timebase.outputs()))
        timebase.step(*inputs)
        now += 1
    (out / "records.hex").write_text("\n".join(lines) + "\n")
    (out / "count.txt").write_text(f"{len(lines)}\n")
    print(f"{len(lines)} records up to cycle {now}")


if __name__ == "__main__":
    main()
