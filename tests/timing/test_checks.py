#!/usr/bin/env python3
"""Runs the routed-timing and crossing checks on small logs in nextpnr's format."""
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

FREQUENCIES = """\
Info: Max frequency for clock              '$glbnet$rx_b_sclk': 160.10 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_b_clk$TRELLIS_IO_IN': 470.37 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock              '$glbnet$rx_a_sclk': 167.45 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$rx_a_clk$TRELLIS_IO_IN': 434.59 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock                '$glbnet$tx_sclk': 240.38 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$dp_clk': {dp} MHz ({dp_verdict} at {dp_target} MHz)
Info: Max frequency for clock                '$glbnet$bus_clk': 109.59 MHz (PASS at 50.00 MHz)
"""

DELAYS = """\
Info: Max delay <async>                                -> posedge $glbnet$bus_clk  : 6.04 ns
Info: Max delay <async>                                -> posedge $glbnet$tx_sclk  : 6.76 ns
Info: Max delay posedge $glbnet$bus_clk                -> posedge $glbnet$dp_clk   : {bus_dp} ns
Info: Max delay posedge $glbnet$dp_clk                 -> posedge $glbnet$rx_a_sclk: 3.78 ns
Info: Max delay posedge $glbnet$rx_a_clk$TRELLIS_IO_IN -> posedge $glbnet$dp_clk   : 0.94 ns
Info: Max delay posedge $glbnet$rx_b_sclk              -> posedge $glbnet$dp_clk   : {rx_dp} ns
Info: Max delay posedge $glbnet$tx_sclk                -> posedge $glbnet$dp_clk   : 1.52 ns
"""

PATH = """\
Info: Critical path report for cross-domain path 'posedge $glbnet$rx_b_sclk' -> 'posedge $glbnet$dp_clk':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source core.rx_b_link.crossing.write_pointer_TRELLIS_FF_Q.Q
Info:    routing  1.60  2.00 Net core.rx_b_link.write_gray[1] (41,28) -> (25,31)
Info:                          Sink core.rx_b_link.crossing.write_pointer_sync.stages_TRELLIS_FF_Q_1.M
Info:      setup  0.00  2.00 Source core.rx_b_link.crossing.write_pointer_sync.stages_TRELLIS_FF_Q_1.M
Info: 0.40 ns logic, 1.60 ns routing

"""


def write_log(folder, name, routed=True, dp="90.00", bus_dp="8.42", rx_dp="2.91", extra="", hold="",
              drop=None, dp_target="84.01"):
    text = "Info: Max delay posedge $glbnet$dp_clk -> posedge $glbnet$tx_sclk: 9.99 ns\n"  # placement estimate
    if routed:
        text += "Info: Routing complete.\nInfo: Router2 time 100.00s\n" + PATH
    frequencies = FREQUENCIES.format(dp=dp, dp_target=dp_target,
                                     dp_verdict="PASS" if float(dp) >= float(dp_target) else "FAIL")
    if drop:
        frequencies = "".join(line for line in frequencies.splitlines(True) if f"${drop}'" not in line)
    text += frequencies + "\n"
    text += DELAYS.format(bus_dp=bus_dp, rx_dp=rx_dp) + extra + hold
    path = Path(folder) / f"{name}.log"
    path.write_text(text)
    return path


def write_report(folder, name, reset_arrival, other_arrival):
    """Routed report with one reset-synchronizer sink and one data sink of dp_clk -> rx_a_sclk."""
    nets = [
        {"net": "core.datapath.rst", "event": "posedge $glbnet$dp_clk", "driver": "", "port": "Q",
         "sources": [], "endpoints": [
             {"cell": "core.rx_a_link.crossing.write_reset_sync.stages_TRELLIS_FF_Q", "port": "LSR",
              "event": "posedge $glbnet$rx_a_sclk", "delay": [reset_arrival - 0.1, reset_arrival]}]},
        {"net": "core.rx_a_link.enable", "event": "posedge $glbnet$dp_clk", "driver": "", "port": "Q",
         "sources": [], "endpoints": [
             {"cell": "core.rx_a_link.enable_sync.stages_TRELLIS_FF_Q", "port": "M",
              "event": "posedge $glbnet$rx_a_sclk", "delay": [other_arrival - 0.1, other_arrival]}]},
    ]
    path = Path(folder) / f"{name}.json"
    path.write_text(json.dumps({"detailed_net_timings": nets}))
    return path


def write_report_text(folder, name, text):
    path = Path(folder) / f"{name}.json"
    path.write_text(text)
    return path


def write_congestion(folder):
    """Two iterations of router2 maps. Each coordinate line is one column x; the last has three
    bindings on overused wires at x 73, y 66 and two at x 10, y 5."""
    prefix = Path(folder) / "maps" / "map"
    prefix.parent.mkdir()
    for iteration, hot in ((1, 9), (2, 3)):
        columns = [[0] * 97 for _ in range(128)]
        columns[73][66] = hot
        columns[10][5] = 2
        text = "".join("".join(f"{v}," for v in column) + "\n" for column in columns)
        Path(f"{prefix}_congestion_by_coordinate_{iteration}.csv").write_text(text)
        Path(f"{prefix}_congestion_by_net_{iteration}.csv").write_text("core.register_bus.shadow[3],4\nbus_reset,1\n")
        Path(f"{prefix}_congestion_by_wiretype_{iteration}.csv").write_text(
            "type,bound=0,bound=1,bound=2,bound=3,\nWIRE_TYPE_H02,10,20,4,1,\nWIRE_TYPE_SLICE,5,5,,\n")
    return prefix


def run(script, log, *options):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / script), str(log), *map(str, options)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = []

    def expect(what, script, log, code, text, *options):
        returned, output = run(script, log, *options)
        good = (returned == 0) == (code == 0) and text in output
        print(f"{'ok' if good else 'WRONG'}: {what}")
        if not good:
            failures.append(what)
            print(output)

    with tempfile.TemporaryDirectory() as folder:
        expect("crossings within their bounds pass", "check_crossings.py",
               write_log(folder, "clean"), 0, "7 crossings, 0 over their bound")
        expect("worst path of a crossing is named", "check_crossings.py",
               write_log(folder, "named"), 0, "write_pointer_sync.stages_TRELLIS_FF_Q_1.M")
        expect("a Gray pointer over one 150 MHz period fails", "check_crossings.py",
               write_log(folder, "slow_pointer", rx_dp="6.70"), 1, "1 over their bound")
        expect("handshake data under one dp_clk period passes", "check_crossings.py",
               write_log(folder, "handshake", bus_dp="11.80"), 0, "0 over their bound")
        expect("handshake data over one dp_clk period fails", "check_crossings.py",
               write_log(folder, "slow_handshake", bus_dp="12.00"), 1, "1 over their bound")
        expect("an unlisted crossing fails", "check_crossings.py",
               write_log(folder, "unlisted", extra="Info: Max delay posedge $glbnet$rx_a_sclk -> "
                         "posedge $glbnet$tx_sclk: 1.00 ns\n"), 1, "not a listed crossing")
        expect("a log without routing fails", "check_crossings.py",
               write_log(folder, "placed", routed=False), 1, "no finished routing")
        expect("a missing log fails", "check_crossings.py", Path(folder) / "absent.log", 1, "check_crossings:")

        expect("every clock met passes", "check_timing.py", write_log(folder, "met"), 0,
               "hold: no violations reported")
        expect("dp_clk below target fails", "check_timing.py", write_log(folder, "missed", dp="83.90"), 1,
               "dp_clk        84.01     83.90")
        expect("a hold violation fails", "check_timing.py",
               write_log(folder, "hold", hold="Info: 2 Hold/min time violations (showing 10 worst paths):\n"),
               1, "hold: 2 violations  FAIL")
        expect("a clock that is not reported fails", "check_timing.py",
               write_log(folder, "absent_clock", drop="bus_clk"), 1, "bus_clk       50.00      none")
        expect("a clock constrained below the specification fails", "check_timing.py",
               write_log(folder, "loose", dp="82.00", dp_target="80.00"), 1,
               "constrained below the specification's 84.00")
        expect("a clock the specification does not name fails", "check_timing.py",
               write_log(folder, "stranger", extra="Info: Max frequency for clock '$glbnet$spare_clk': "
                         "90.00 MHz (PASS at 10.00 MHz)\n"), 1, "not a clock of the specification")
        slow_reset = write_log(folder, "slow_reset", extra="Info: Max delay posedge $glbnet$dp_clk "
                               "-> posedge $glbnet$rx_a_sclk: 8.70 ns\n")
        expect("a pair over its bound fails without the report", "check_crossings.py", slow_reset, 1,
               "dp_clk -> rx_a_sclk     8.70n    6.67n")
        expect("a slow reset into a synchronizer passes within two periods", "check_crossings.py",
               slow_reset, 0, "reset into a synchronizer 8.70n against 13.33n",
               "--report", write_report(folder, "reset_only", 8.40, 2.00))
        expect("a data sink of the same pair over one period fails", "check_crossings.py",
               slow_reset, 1, "other sinks 7.10n against 6.67n",
               "--report", write_report(folder, "data_late", 8.40, 6.80))
        expect("a reset into a synchronizer over two periods fails", "check_crossings.py",
               slow_reset, 1, "reset into a synchronizer 13.60n against 13.33n",
               "--report", write_report(folder, "reset_late", 13.30, 2.00))
        expect("a report without net timings fails", "check_crossings.py", slow_reset, 1,
               "no detailed_net_timings", "--report", write_report_text(folder, "empty", "{}"))
        expect("a log without routing fails", "check_timing.py",
               write_log(folder, "unrouted", routed=False), 1, "no finished routing")

        maps = write_congestion(folder)
        expect("congestion of the last iteration is summarized", "congestion_report.py", maps, 0,
               "iteration 2: 5 overused wires, 5 net bindings on them in 2 tiles, 2 nets")
        expect("congestion is placed by column x and row y", "congestion_report.py", maps, 0,
               "x  72- 79  y  64- 71  3")
        expect("congested wires are counted by type", "congestion_report.py", maps, 0, "wire types: H02 5")
        expect("congested nets are grouped by name", "congestion_report.py", maps, 0,
               "first levels of their name: core.register_bus.shadow 4, bus_reset 1")
        expect("an earlier iteration can be chosen", "congestion_report.py", maps, 0,
               "iteration 1: 5 overused wires, 11 net bindings", "1")
        expect("a run without maps fails", "congestion_report.py", Path(folder) / "none" / "map", 1, "no maps")

    print(f"{'timing checks: all cases behave' if not failures else 'timing checks: FAILED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
