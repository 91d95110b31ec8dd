#!/usr/bin/env python3
"""Run the unit test on copies of the RTL with one deliberate fault each; every run must fail."""
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "unit" / "apb_csr_mutants"

# check name, file, original text, faulty text
FAULTS = [
    ("reset values", "csr.sv", "GAIN_RESET = 16'h4000", "GAIN_RESET = 16'h4001"),
    ("read and write", "csr.sv", "read_value = {20'd0, est_step};", "read_value = {21'd0, est_step[10:0]};"),
    ("PSLVERR unknown address", "csr.sv", "WORD_INJECT_SAMPLE: begin", "WORD_INJECT_SAMPLE, 14'h047: begin"),
    ("PSLVERR read-only write", "csr.sv",
     "      WORD_CYCLE: begin\n        known = 1'b1;\n        read_only = 1'b1;",
     "      WORD_CYCLE: begin\n        known = 1'b1;"),
    ("PSLVERR PFB_COEF_DATA while PFB_EN", "csr.sv", "rule_error = pfb_enable;", "rule_error = 1'b0;"),
    ("PSLVERR CAPTURE_START without CAPTURE_READY", "csr.sv",
     "rule_error = access_write && access_wdata[0] && !cap_ready;", "rule_error = 1'b0;"),
    ("PSLVERR RX_EN rise while capture active", "csr.sv",
     "rule_error = access_write && access_wdata[0] && !ctrl[0] && cap_active;", "rule_error = 1'b0;"),
    ("PSLVERR SLOT above 2249", "csr.sv", "LAST_SLOT = 12'd2249", "LAST_SLOT = 12'd2250"),
    ("PSLVERR CAPTURE tap and active", "csr.sv", "LAST_TAP = 4'd6", "LAST_TAP = 4'd7"),
    ("PSLVERR BSEL_COEF beyond BAND_TAPS-1", "csr.sv",
     "WORD_BSEL_COEF + 14'(BAND_TAPS)", "WORD_BSEL_COEF + 14'(BAND_TAPS + 1)"),
    ("reads ignore PWDATA", "csr.sv",
     "rule_error = access_write && (access_wdata[11:0] > LAST_SLOT);", "rule_error = access_wdata[11:0] > LAST_SLOT;"),
    ("PSLVERR while core in reset", "apb_slave.sv",
     "assign refuse = access_open && !core_ready;", "assign refuse = 1'b0;"),
    ("APB reset at every cycle of a transfer", "apb_slave.sv",
     "    if (!rst_n) begin\n      req <= 1'b0;\n    end else if",
     "    if (!rst_n) begin\n    end else if"),
    ("core reset at every cycle of a transfer", "apb_slave.sv",
     "    end else if (!core_ready) begin\n      req <= 1'b0;\n    end else if (start)",
     "    end else if (start)"),
    ("handshake latency", "csr.sv",
     "(state == WAIT) && (!waits || bsel_done || pfb_done)",
     "(state == WAIT) && ((!waits && wait_count == '0) || bsel_done || pfb_done)"),
]


def main():
    missed = 0
    for index, (check, name, original, faulty) in enumerate(FAULTS):
        rtl = BUILD / f"rtl{index}"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / name).read_text()
        if text.count(original) != 1:
            print(f"MUTANT {index} [{check}]: original text not found once")
            missed += 1
            continue
        (rtl / name).write_text(text.replace(original, faulty))
        result = subprocess.run(
            ["make", "-C", str(ROOT / "tests" / "unit" / "apb_csr"), f"RTL={rtl}", f"BUILD={BUILD / f'obj{index}'}"],
            capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        failed = [line for line in lines if line.startswith("CHECK") and "FAIL" in line]
        hung = any("hang" in line or "watchdog" in line for line in lines + result.stderr.splitlines())
        caught = any(check in line for line in failed) or (hung and result.returncode != 0)
        verdict = "caught" if caught else "MISSED"
        if not caught:
            missed += 1
        detail = "; ".join(line.replace("CHECK ", "") for line in failed) or ("hang" if hung else "no failing check")
        print(f"MUTANT {index} [{check}]: {verdict} ({detail})")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} faults caught by their check")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
