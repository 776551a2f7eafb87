#!/usr/bin/env python3
"""Fails unless the design constants of pnt_pkg equal the model's default loop parameters."""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PAIRS = {
    "FRAME_LENGTH": "frame_length",
    "SUBBLOCK_LENGTH": "subblock_length",
    "LOOKAHEAD": "lookahead",
    "UPDATE_DELAY": "update_delay",
    "SMOOTH_ALLOWANCE": "smooth_allowance",
    "GAIN_SHIFT_PHASE": "gain_shift_phase",
    "GAIN_SHIFT_FREQ": "gain_shift_frequency",
    "SMOOTH_SHIFT_PHASE": "smoother_shift_phase",
    "SMOOTH_SHIFT_FREQ": "smoother_shift_frequency",
    "TRAINING_SUBBLOCKS": "training_subblocks",
}


def compare(package_text, model_text):
    rtl = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package_text))
    model = dict(re.findall(r"int\s+(\w+)\s*=\s*(\d+)\s*;", model_text))
    problems = []
    for constant, field in PAIRS.items():
        if constant not in rtl or field not in model:
            problems.append(f"{constant} or {field} not found")
        elif int(rtl[constant]) != int(model[field]):
            problems.append(f"{constant} = {rtl[constant]} in pnt_pkg, {field} = {model[field]} in the model")
    return problems


def main():
    package_text = (ROOT / "rtl/core/pnt_pkg.sv").read_text()
    model_text = (ROOT / "model/include/pnt/loop_parameters.hpp").read_text()
    if "--selftest" in sys.argv:
        changed = model_text.replace("gain_shift_phase = ", "gain_shift_phase = 1")
        missing = package_text.replace("UPDATE_DELAY", "DELAY")
        good = not compare(package_text, model_text) and compare(package_text, changed) and compare(missing, model_text)
        print("design defaults selftest: " + ("a changed gain and a missing constant both fail" if good else "FAILED"))
        return 0 if good else 1
    problems = compare(package_text, model_text)
    for problem in problems:
        print("MISMATCH " + problem)
    print(f"design defaults: {len(PAIRS)} constants compared, {len(problems)} mismatches")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
