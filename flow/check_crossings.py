#!/usr/bin/env python3
"""Checks every clock-domain crossing of a routed nextpnr-ecp5 log against its bound."""

import argparse
import json
import re
import sys

# Every pair of domains that may meet, with the crossings it carries and the
# bound on its worst routed delay. A bound is a number of periods of the
# faster clock of the pair ("faster"), of the destination ("to") or of the
# source ("from"). nextpnr gives only the worst path of each pair, so each
# pair gets the tightest bound of the crossings it carries.
CROSSINGS = {
    ("async", "bus_clk"): ("SPI pins into three-flop synchronizers, resets", "to", 1.0),
    ("async", "dp_clk"): ("board reset and PLL lock into reset synchronizers", "to", 2.0),
    ("async", "rx_a_sclk"): ("board reset and PLL lock into reset synchronizers", "to", 2.0),
    ("async", "rx_b_sclk"): ("board reset and PLL lock into reset synchronizers", "to", 2.0),
    ("async", "tx_sclk"): ("board reset and PLL lock into reset synchronizers", "to", 2.0),
    ("bus_clk", "async"): ("SPI data, interrupt, bank 2 edge-clock controls", "from", 1.0),
    ("bus_clk", "dp_clk"): ("handshake request and held data, reset requests", "faster", 1.0),
    ("bus_clk", "tx_sclk"): ("handshake request and held data, transmit start-up", "faster", 1.0),
    ("dp_clk", "async"): ("receive edge-clock controls", "from", 1.0),
    ("dp_clk", "bus_clk"): ("handshake acknowledge and snapshot data", "faster", 1.0),
    ("dp_clk", "rx_a_sclk"): ("link controls, FIFO reset handshake", "faster", 1.0),
    ("dp_clk", "rx_b_sclk"): ("link controls, FIFO reset handshake", "faster", 1.0),
    ("dp_clk", "tx_sclk"): ("FIFO memory and Gray write pointer, FIFO reset handshake", "faster", 1.0),
    ("rx_a_activity_clock", "dp_clk"): ("activity divider into the toggle synchronizer", "faster", 1.0),
    ("rx_b_activity_clock", "dp_clk"): ("activity divider into the toggle synchronizer", "faster", 1.0),
    ("rx_a_sclk", "dp_clk"): ("FIFO memory and Gray write pointer, FIFO reset handshake, link status", "faster", 1.0),
    ("rx_b_sclk", "dp_clk"): ("FIFO memory and Gray write pointer, FIFO reset handshake, link status", "faster", 1.0),
    ("tx_sclk", "bus_clk"): ("handshake acknowledge and snapshot data", "faster", 1.0),
    ("tx_sclk", "dp_clk"): ("Gray read pointer, FIFO reset handshake", "faster", 1.0),
}

# The reset input of a reset synchronizer is asynchronous by design: it is
# asserted at once and released through the synchronizer's own stages, so its
# arrival only has to stay within two periods of the synchronizer's clock,
# as for the resets from the pins. Such sinks are told apart in the routed
# report (--report) when the worst path of a pair ends on one of them.
RESET_SYNC_SINK = re.compile(r"(reset_sync|resets\.[a-z_]+_sync)\.(stages|reset_out)")
RESET_SYNC_PERIODS = 2.0

# The report gives the arrival at each sink without its setup time; the
# largest setup time in the routed logs is 0.29 ns (LSR).
SETUP_ALLOWANCE = 0.30

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
MAX_DELAY = re.compile(r"Max delay (<async>|posedge \S+)\s+-> (<async>|posedge \S+)\s*: ([\d.]+) ns")
PATH_HEAD = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
PATH_STEP = re.compile(r"Info:\s+(clk-to-q|source|routing|logic|setup)\s+([\d.]+)\s+([\d.]+)\s+(.*)")
ENDPOINT = re.compile(r"(?:Source|Sink) (\S+)")


def clock_name(text):
    """'posedge $glbnet$rx_a_clk$TRELLIS_IO_IN' -> 'rx_a_clk', '<async>' -> 'async'."""
    text = text.strip()
    if text == "<async>":
        return "async"
    text = text.removeprefix("posedge ").removeprefix("$glbnet$")
    return text.split("$")[0]


def parse(lines):
    constraints, delays, paths = {}, {}, {}
    current = None
    for line in lines:
        match = FREQUENCY.search(line)
        if match:
            constraints[clock_name(match.group(1))] = float(match.group(4))
            continue
        match = MAX_DELAY.search(line)
        if match:
            pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            delays[pair] = float(match.group(3))
            continue
        match = PATH_HEAD.search(line)
        if match:
            current = (clock_name(match.group(1)), clock_name(match.group(2)))
            paths[current] = {"start": None, "end": None}
            continue
        if current is not None:
            match = PATH_STEP.search(line)
            endpoint = ENDPOINT.search(line)
            if match and endpoint and paths[current]["start"] is None:
                paths[current]["start"] = endpoint.group(1)
            elif endpoint and "Sink" in line:
                paths[current]["end"] = endpoint.group(1)
            if not line.startswith("Info:") or line.strip() == "Info:":
                current = None
    return constraints, delays, paths


def sink_arrivals(report, pair):
    """Arrival plus setup allowance at every sink of one crossing, with its port and cell."""
    source, destination = pair
    sinks = []
    for net in report["detailed_net_timings"]:
        if clock_name(net["event"]) != source:
            continue
        for end in net["endpoints"]:
            if clock_name(end["event"]) == destination:
                sinks.append((end["delay"][1] + SETUP_ALLOWANCE, end["port"], end["cell"]))
    return sinks


def split_by_kind(report, pair, bound, destination_period):
    """Checks the sinks of a pair over its bound kind by kind. Returns (verdict, lines)."""
    sinks = sink_arrivals(report, pair)
    if not sinks:
        return "FAIL", ["the report has no sink of this crossing"]
    resets = [s for s in sinks if s[1] == "LSR" and RESET_SYNC_SINK.search(s[2])]
    others = [s for s in sinks if s not in resets]
    lines, verdict = [], "ok"
    if resets:
        worst = max(resets)
        limit = RESET_SYNC_PERIODS * destination_period
        ok = worst[0] <= limit
        verdict = verdict if ok else "FAIL"
        lines.append(f"reset into a synchronizer {worst[0]:.2f}n against {limit:.2f}n ({worst[2]})  "
                     f"{'ok' if ok else 'FAIL'}")
    if others:
        worst = max(others)
        ok = worst[0] <= bound
        verdict = verdict if ok else "FAIL"
        lines.append(f"other sinks {worst[0]:.2f}n against {bound:.2f}n ({worst[2]}.{worst[1]})  "
                     f"{'ok' if ok else 'FAIL'}")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log of a routed run")
    parser.add_argument("--report", help="nextpnr JSON report with --detailed-timing-report, "
                        "to tell the sinks of a pair over its bound apart")
    args = parser.parse_args()

    report = None
    if args.report:
        try:
            with open(args.report, encoding="utf-8") as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"check_crossings: {error}")
            return 1
        if "detailed_net_timings" not in report:
            print(f"check_crossings: {args.report} has no detailed_net_timings section")
            return 1

    try:
        with open(args.log, encoding="utf-8", errors="replace") as log:
            lines = log.readlines()
    except OSError as error:
        print(f"check_crossings: {error}")
        return 1

    # The placer prints estimates, so only the analysis after routing counts.
    routed = [n for n, line in enumerate(lines) if re.search(r"Routing complete|Router2 time|Router1 time", line)]
    if not routed:
        print("check_crossings: the log shows no finished routing")
        return 1
    constraints, delays, paths = parse(lines[routed[-1]:])
    if not delays:
        print("check_crossings: no 'Max delay' lines after routing")
        return 1

    failures = 0
    print(f"{'from':>10} -> {'to':<10} {'worst':>8} {'bound':>8}  crossings")
    for pair in sorted(delays):
        source, destination = pair
        if pair not in CROSSINGS:
            print(f"{source:>10} -> {destination:<10} {delays[pair]:7.2f}n {'none':>8}  "
                  "not a listed crossing  FAIL")
            failures += 1
            continue
        what, reference, periods = CROSSINGS[pair]
        clocks = {"from": [source], "to": [destination], "faster": [source, destination]}[reference]
        known = [constraints[c] for c in clocks if c in constraints]
        if len(known) != len(clocks):
            print(f"{source:>10} -> {destination:<10} no constraint found for {clocks}  FAIL")
            failures += 1
            continue
        bound = periods * 1000.0 / max(known)
        verdict = "ok" if delays[pair] <= bound else "FAIL"
        details = []
        if verdict == "FAIL" and report is not None:
            if destination not in constraints:
                details = ["no constraint found for the destination clock"]
            else:
                verdict, details = split_by_kind(report, pair, bound, 1000.0 / constraints[destination])
        if verdict == "FAIL":
            failures += 1
        print(f"{source:>10} -> {destination:<10} {delays[pair]:7.2f}n {bound:7.2f}n  {what}  {verdict}")
        path = paths.get(pair)
        if path and path["end"]:
            print(f"{'':24}worst path {path['start']} -> {path['end']}")
        for line in details:
            print(f"{'':24}{line}")

    print(f"{len(delays)} crossings, {failures} over their bound")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
