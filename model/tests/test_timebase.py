"""Checks of the timebase model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from aisrx.timebase import SLOTS, Timebase, slot_length  # noqa: E402


def test_minute():
    assert sum(slot_length(slot) for slot in range(3)) == 8192000
    assert sum(slot_length(slot) for slot in range(SLOTS)) == 102400000 * 60


def test_slot_boundaries():
    timebase = Timebase()
    timebase.run(slot_length(0) - 1)
    assert timebase.outputs()[1:3] == (0, slot_length(0) - 1)
    timebase.step()
    assert timebase.outputs()[1:3] == (1, 0)
    timebase.step(slot_we=1, slot_wdata=2249)
    assert timebase.outputs()[1:3] == (2249, 0)
    timebase.run(slot_length(2249) - 1)
    assert timebase.slot_number == 2249
    timebase.step()
    assert timebase.outputs()[1:3] == (0, 0)
    assert timebase.cycle_count == slot_length(0) + 1 + slot_length(2249)


def test_run_matches_step():
    rng = random.Random(5)
    for _ in range(20):
        stepped = Timebase()
        jumped = Timebase()
        start = rng.randrange(SLOTS)
        stepped.step(slot_we=1, slot_wdata=start)
        jumped.step(slot_we=1, slot_wdata=start)
        stepped.slot_phase = jumped.slot_phase = slot_length(start) - 50
        cycles = rng.randrange(1, 200)
        for _ in range(cycles):
            stepped.step()
        jumped.run(cycles)
        assert stepped.outputs() == jumped.outputs()


def test_frames():
    timebase = Timebase()
    timebase.step(frame_strobe=1)
    assert timebase.outputs()[3:] == (1, 0)
    for _ in range(2047):
        timebase.step()
    timebase.step(frame_strobe=1)
    assert timebase.outputs()[3:] == (2, 2048)
    timebase.step(frame_strobe=1)
    assert timebase.outputs()[3:] == (3, 2048)
    timebase.run(70000)
    timebase.step(frame_strobe=1)
    assert timebase.outputs()[3:] == (4, 0xFFFF)
    timebase.step(frame_strobe=1, frame_clear=1)
    assert timebase.outputs()[3:] == (1, 0)
    timebase.step()
    timebase.step(frame_strobe=1)
    assert timebase.outputs()[3:] == (2, 2)
    timebase.step(frame_clear=1)
    assert timebase.outputs()[3:] == (0, 0)


def test_cycle_wraps():
    timebase = Timebase()
    timebase.cycle_count = (1 << 32) - 1
    timebase.step()
    assert timebase.cycle_count == 0


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
    print("test_timebase: pass")
