#!/usr/bin/env python3
"""Run the unit test on copies of the RTL with one deliberate fault each; every run must fail."""
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "timebase_mutants"

# what the fault breaks, original text, faulty text
FAULTS = [
    ("short slot length", "SHORT_SLOT_LAST = 22'd2730665", "SHORT_SLOT_LAST = 22'd2730666"),
    ("slot write clears the phase", "      slot_third <= mod3(slot_wdata);\n      slot_phase <= 22'd0;",
     "      slot_third <= mod3(slot_wdata);"),
    ("slot write sets the length class", "slot_third <= mod3(slot_wdata);", "slot_third <= 2'd0;"),
    ("slot wrap", "(slot_number == LAST_SLOT) ? 12'd0", "(slot_number == 12'd2248) ? 12'd0"),
    ("clear then count", "frame_count <= {31'd0, frame_strobe};", "frame_count <= 32'd0;"),
    ("interval saturation", "end else if (since_frame != 16'hFFFF) begin", "end else begin"),
    ("first interval", "if (frame_seen && since_frame", "if (since_frame"),
    ("cycle count start", "      cycle_count <= 32'd0;\n    end else begin", "      cycle_count <= 32'd1;\n    end else begin"),
]


def main():
    missed = 0
    for index, (what, original, faulty) in enumerate(FAULTS):
        rtl = BUILD / f"rtl{index}"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / "timebase.sv").read_text()
        if text.count(original) != 1:
            print(f"MUTANT {index} [{what}]: original text not found once")
            missed += 1
            continue
        (rtl / "timebase.sv").write_text(text.replace(original, faulty))
        result = subprocess.run(
            ["make", "-C", str(ROOT / "tests" / "unit" / "timebase"), f"RTL={rtl}", f"BUILD={BUILD / f'obj{index}'}"],
            capture_output=True, text=True, timeout=600)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        caught = result.returncode != 0 and failures
        if not caught:
            missed += 1
        print(f"MUTANT {index} [{what}]: {'caught' if caught else 'MISSED'} ({len(failures)} failing records)")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
