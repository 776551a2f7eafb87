#!/usr/bin/env python3
"""Summarizes an out-of-context run of the tentative or final path and checks its limits."""
import json
import sys

TARGET_MHZ = 84.0
AIM_MHZ = 112.0
EQUALIZER_MULTIPLIERS = 48


def main(netlist_path, report_path):
    netlist = json.load(open(netlist_path))
    report = json.load(open(report_path))

    # Every multiplier must be a placed pnt_multiply inside the equalizer, so
    # an inferred one anywhere (a rotator, say) counts as stray.
    cells = [(name, cell) for module in netlist["modules"].values()
             for name, cell in module["cells"].items()]
    multipliers = [(name, cell) for name, cell in cells if cell["type"] == "MULT18X18D"]
    stray = [name for name, cell in multipliers
             if not name.startswith("u_equalizer.")
             or "pnt_multiply.sv" not in cell.get("attributes", {}).get("src", "")]

    fmax = report["fmax"]["clk"]["achieved"]
    used = {name: entry["used"] for name, entry in report["utilization"].items() if entry["used"]}
    path = report["critical_paths"][0]["path"]
    logic = sum(step["delay"] for step in path if step["type"] in ("logic", "clk-to-q", "setup"))
    routing = sum(step["delay"] for step in path if step["type"] == "routing")

    print(f"{'item':28} value")
    print(f"{'Fmax (MHz)':28} {fmax:.2f}")
    for name in sorted(used):
        print(f"{name:28} {used[name]}")
    print(f"{'multipliers outside EQ':28} {len(stray)}")
    print(f"{'worst path from':28} {path[0]['from']['cell']}")
    print(f"{'worst path to':28} {path[-1]['to']['cell']}")
    print(f"{'worst path logic (ns)':28} {logic:.2f}")
    print(f"{'worst path routing (ns)':28} {routing:.2f}")

    failures = []
    if fmax < TARGET_MHZ:
        failures.append(f"Fmax {fmax:.2f} MHz is below {TARGET_MHZ} MHz")
    if len(multipliers) != EQUALIZER_MULTIPLIERS:
        failures.append(f"{len(multipliers)} multipliers instead of {EQUALIZER_MULTIPLIERS}")
    if stray:
        failures.append(f"{len(stray)} multipliers outside the equalizer")
    if fmax < AIM_MHZ:
        print(f"note: Fmax is below the out-of-context aim of {AIM_MHZ} MHz")
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
