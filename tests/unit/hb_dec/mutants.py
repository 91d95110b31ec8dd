#!/usr/bin/env python3
"""Run the unit test on copies of the RTL with one deliberate fault each; every run must fail."""
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "hb_dec_mutants"

# what the fault breaks, file, original text, faulty text
FAULTS = [
    ("tap value", "hb_rail.sv", "3'd3: coefficient = 16'sd2974;", "3'd3: coefficient = 16'sd2975;"),
    ("rounding", "hb_rail.sv", "+ ACC_BITS'(33'sd32768)", "+ ACC_BITS'(33'sd32767)"),
    ("saturation", "hb_rail.sv", "if (acc_top > 17'sd32767) begin", "if (1'b0) begin"),
    ("delay line reset", "hb_rail.sv", "        odd_line[tap] <= 16'sd0;", "        odd_line[tap] <= 16'sd1;"),
    ("output phase", "hb_dec.sv", "      odd_input <= 1'b0;\n    end else if (in_valid)",
     "      odd_input <= 1'b1;\n    end else if (in_valid)"),
    ("latency", "hb_dec.sv", "      out_valid <= acc_done;", "      out_valid <= acc_done || out_valid;"),
]


def main():
    missed = 0
    for index, (what, name, original, faulty) in enumerate(FAULTS):
        rtl = BUILD / f"rtl{index}"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / name).read_text()
        if text.count(original) != 1:
            print(f"MUTANT {index} [{what}]: original text not found once")
            missed += 1
            continue
        (rtl / name).write_text(text.replace(original, faulty))
        result = subprocess.run(
            ["make", "-k", "-C", str(ROOT / "tests" / "unit" / "hb_dec"), f"RTL={rtl}",
             f"BUILD={BUILD / f'obj{index}'}"],
            capture_output=True, text=True, timeout=600)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        caught = result.returncode != 0 and failures
        if not caught:
            missed += 1
        print(f"MUTANT {index} [{what}]: {'caught' if caught else 'MISSED'} ({len(failures)} failing lines)")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
