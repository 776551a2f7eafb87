#!/usr/bin/env python3
"""Lists each clock's routed maximum frequency against its target and fails on any miss or hold violation."""

import argparse
import re
import sys

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")

# The specification's clock targets in MHz. The transmit edge clock drives
# only the ODDRX2F cells and the edge-clock divider, so nextpnr has no path to
# report on it.
TARGETS = {
    "dp_clk": 84.0,
    "rx_a_sclk": 150.0,
    "rx_b_sclk": 150.0,
    "tx_sclk": 150.0,
    "bus_clk": 50.0,
    "rx_a_activity_clock": 300.0,
    "rx_b_activity_clock": 300.0,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log of a routed run")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = log.readlines()
    except OSError as error:
        print(f"check_timing: {error}")
        return 1

    routed = [n for n, line in enumerate(lines) if re.search(r"Routing complete|Router2 time|Router1 time", line)]
    if not routed:
        print("check_timing: the log shows no finished routing")
        return 1

    clocks = {}
    hold = 0
    hold_lines = 0
    for line in lines[routed[-1]:]:
        match = FREQUENCY.search(line)
        if match:
            name = match.group(1).removeprefix("$glbnet$").split("$")[0]
            clocks[name] = (float(match.group(2)), float(match.group(4)))
        match = HOLD.search(line)
        if match:
            hold += int(match.group(1))
        if "Hold/min time violation for" in line:
            hold_lines += 1

    if not clocks:
        print("check_timing: no clock frequencies after routing")
        return 1

    failures = 0
    print(f"{'clock':<19} {'target':>8} {'achieved':>9} {'margin':>7}")
    for name, (achieved, target) in sorted(clocks.items()):
        verdict = "ok" if achieved >= target else "FAIL"
        if name not in TARGETS:
            verdict = "FAIL, not a clock of the specification"
        elif target < TARGETS[name] - 0.05:
            verdict = f"FAIL, constrained below the specification's {TARGETS[name]:.2f}"
        failures += verdict != "ok"
        print(f"{name:<19} {target:8.2f} {achieved:9.2f} {100.0 * (achieved / target - 1.0):6.1f}%  {verdict}")
    for name in sorted(set(TARGETS) - set(clocks)):
        print(f"{name:<19} {TARGETS[name]:8.2f} {'none':>9}          FAIL, not reported")
        failures += 1

    if hold or hold_lines:
        print(f"hold: {max(hold, hold_lines)} violations  FAIL")
        failures += 1
    else:
        print("hold: no violations reported")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
