#!/usr/bin/env python3
"""Checks the routed SPI pad paths of one seed against the SPI budgets of the interface timing chapter."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from interface_report import Failure, Log, Missing, Netlist, Report  # noqa: E402

# Fixed terms of the SPI budgets (interface timing chapter, SPI port)
LIMIT = 75.00
BUS_CLK_MHZ = 50.00
INPUT_BUFFER = 0.97
INPUT_BUFFER_SPREAD = 0.05
OUTPUT_BUFFER = 2.19
OUTPUT_ENABLE = 2.54
MISO_CYCLES = 3
ENABLE_CYCLES = 2

# Allowances derived in the chapter
MISO_REGISTER_TO_PAD = 9.40
SCLK_MOSI_ROUTES = 8.95

MISO_PAD = "spi_miso$tr_io"


def first_flop(netlist, report, pin):
    """Route from an SPI input pad to the one flip-flop it feeds."""
    pad = f"{pin}$tr_io"
    sinks = netlist.sinks(pad, "O")
    if len(sinks) != 1:
        raise Missing(f"{pad} drives {len(sinks)} cells, not exactly one synchronizer")
    cell, port = sinks[0]
    if netlist.kind(cell) != "TRELLIS_FF":
        raise Missing(f"{pad} feeds {cell}, {netlist.kind(cell)}, not a flip-flop")
    return report.route(cell, port)


def launched_by_bus_clk(report, port):
    driver, launch, arrival = report.arrival(MISO_PAD, port)
    if launch != "bus_clk":
        raise Missing(f"the worst arrival at {MISO_PAD}.{port} is launched by {launch}, not by bus_clk")
    return driver, arrival


def miso_register_to_pad(netlist, report):
    """Clock to output of the MISO register plus its route to the pad."""
    register, _ = netlist.driver(MISO_PAD, "I")
    if netlist.kind(register) != "TRELLIS_FF":
        raise Missing(f"{MISO_PAD}.I is driven by {register}, {netlist.kind(register)}, not a flip-flop")
    launched_by_bus_clk(report, "I")
    return report.launch("TRELLIS_FF") + report.route(MISO_PAD, "I")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="output prefix of flow/pnr.sh: <prefix>.log, .report.json, .routed.json")
    args = parser.parse_args()

    try:
        log = Log(f"{args.prefix}.log")
        netlist = Netlist(f"{args.prefix}.routed.json")
        report = Report(f"{args.prefix}.report.json", netlist)
        report.check_against(log)
        if "bus_clk" not in log.clocks:
            raise Missing("the log gives no routed frequency of bus_clk")
        if abs(log.clocks["bus_clk"][1] - BUS_CLK_MHZ) > 0.01:
            raise Missing(f"bus_clk is constrained at {log.clocks['bus_clk'][1]:.2f} MHz, "
                          f"and the SPI budgets assume {BUS_CLK_MHZ:.2f} MHz")
        period = 1000.0 / BUS_CLK_MHZ

        sclk = first_flop(netlist, report, "spi_sclk")
        mosi = first_flop(netlist, report, "spi_mosi")
        select = first_flop(netlist, report, "spi_cs_n")
        miso = miso_register_to_pad(netlist, report)
        _, enable = launched_by_bus_clk(report, "T")
    except (Failure, Missing) as error:
        print(f"check_interface: {error}")
        return 2

    bounds = [
        ("MISO register to pad", miso, MISO_REGISTER_TO_PAD),
        ("MISO valid after SCLK", INPUT_BUFFER + sclk + MISO_CYCLES * period + miso + OUTPUT_BUFFER, LIMIT),
        ("MISO enable after spi_cs_n", INPUT_BUFFER + select + ENABLE_CYCLES * period + enable + OUTPUT_ENABLE,
         LIMIT),
        ("SCLK and MOSI routes apart", abs(sclk - mosi), SCLK_MOSI_ROUTES),
    ]
    broken = 0
    for label, figure, bound in bounds:
        # Compare at the printed precision, so a line never reads ok over its bound.
        held = round(figure, 2) <= bound
        broken += not held
        print(f"{label:<28} {figure:6.2f} ns  bound {bound:6.2f} ns  {'ok' if held else 'FAIL'}")
    print(f"routes: spi_sclk {sclk:.2f} ns, spi_mosi {mosi:.2f} ns, spi_cs_n {select:.2f} ns; "
          f"MISO enable arrival {enable:.2f} ns")
    print(f"{len(bounds)} bounds, {broken} broken")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
