#!/usr/bin/env python3
"""Runs the routed-timing and crossing checks on small logs in nextpnr's format."""
import json
import os
import re
import signal
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ROOT / "tests" / "cases"
FAKE_NEXTPNR = ROOT / "tests" / "timing" / "fake_nextpnr.py"

FREQUENCIES = """\
Info: Max frequency for clock              '$glbnet$rx_b_sclk': 160.10 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock            'rx_b_activity_clock': 470.37 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock              '$glbnet$rx_a_sclk': 167.45 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock            'rx_a_activity_clock': 434.59 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock                '$glbnet$tx_sclk': 240.38 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$dp_clk': {dp} MHz ({dp_verdict} at {dp_target} MHz)
Info: Max frequency for clock                '$glbnet$bus_clk': 109.59 MHz (PASS at 50.00 MHz)
"""

DELAYS = """\
Info: Max delay <async>                                -> posedge $glbnet$bus_clk  : 6.04 ns
Info: Max delay <async>                                -> posedge $glbnet$tx_sclk  : 6.76 ns
Info: Max delay posedge $glbnet$bus_clk                -> posedge $glbnet$dp_clk   : {bus_dp} ns
Info: Max delay posedge $glbnet$dp_clk                 -> posedge $glbnet$rx_a_sclk: 3.78 ns
Info: Max delay posedge rx_a_activity_clock            -> posedge $glbnet$dp_clk   : 0.94 ns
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


SPI_ARRIVALS = {"spi_sclk": 3.74, "spi_mosi": 4.19, "spi_cs_n": 2.95, "miso": 4.885, "enable": 5.07}


def write_interface_run(folder, name, timed_hops=True, iologic_launch=True, bus_fmax=109.59, clocking="dedicated",
                        spi=None, untimed=()):
    """Log, report and routed netlist of a run with one lane per link. Without timed_hops the report leaves
    the dedicated hops untimed, as nextpnr does, and without iologic_launch no critical path starts at an IOLOGIC.
    spi replaces the report's arrivals at the SPI pins' synchronizers and at the MISO pad (keys spi_sclk,
    spi_mosi, spi_cs_n, miso and enable), and the report gives no timing for the nets named in untimed.
    With clocking "dedicated" each forwarded clock enters its edge clock from the pad and its activity DCC, and
    the datapath PLL takes the link PLL's CLKOS2 through a DCC. "general" routes the activity DCC inputs over
    fabric wires, and "promoted" is the arrangement of release 1.1: the edge clocks behind the activity DCC and
    the reference into the datapath PLL over fabric wires."""
    cells, nets, timings = {}, {}, []

    def cell(name, kind, bel="X9/Y9/SLICEA"):
        cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel}, "connections": {}, "port_directions": {}}

    def net(name, driver, *users, wires=""):
        bit = len(nets) + 2
        for (owner, port), direction in [(driver, "output")] + [(user, "input") for user in users]:
            cells[owner]["connections"][port] = [bit]
            cells[owner]["port_directions"][port] = direction
        nets[name] = {"bits": [bit], "attributes": {"ROUTING": wires}}

    def timed(net_name, driver, launch, sink, capture, arrival, dedicated=False):
        if (timed_hops or not dedicated) and net_name not in untimed:
            timings.append({"net": net_name, "driver": driver, "port": "Q", "event": launch, "sources": [],
                            "endpoints": [{"cell": sink[0], "port": sink[1], "event": capture,
                                           "delay": [arrival - 0.05, arrival]}]})

    def pip(tile, source, sink):
        return f"{tile}/0_0_{source}->0_0_{sink}"

    def route(*chains):
        """ROUTING of a tree given as chains of wires, each wire entered from the one before it in its chain."""
        entries = {chains[0][0]: ""}
        for chain in chains:
            for source, sink in zip(chain, chain[1:]):
                tile, base = source.rsplit("/", 1)
                entries.setdefault(sink, f"{tile}/0_0_{base}->0_0_{sink.rsplit('/', 1)[1]}")
        return ";".join(f"{wire};{pip};1" for wire, pip in entries.items())

    # Receive links
    for link, bank in (("a", 7), ("b", 6)):
        pad, iol, clock_pad = f"rx_{link}_data[0]$tr_io", f"rx_{link}_data[0]$tr_io$IOL", f"rx_{link}_clk$tr_io"
        dcc, sync, buffer = f"rx_{link}_pins.activity_buffer", f"rx_{link}_pins.eclk_sync", f"rx_{link}_pins.buffer"
        divider, control, first = f"rx_{link}_pins.divider", f"rx_{link}_control", f"rx_{link}_first"
        activity, site = f"rx_{link}_control.divider", f"LDCC{2 if link == 'a' else 0}"
        sclk, dp = f"posedge $glbnet$rx_{link}_sclk", "posedge $glbnet$dp_clk"
        cell(pad, "TRELLIS_IO", "X0/Y35/PIOA")
        cell(iol, "IOLOGIC", "X0/Y35/IOLOGICA")
        cell(clock_pad, "TRELLIS_IO", "X0/Y44/PIOC")
        cell(dcc, "DCCA", f"X3/Y46/{site}")
        cell(sync, "ECLKSYNCB", "X0/Y46/ECLKSYNC0")
        cell(buffer, "TRELLIS_ECLKBUF", "X0/Y46/ECLKBUF0")
        cell(divider, "CLKDIVF", "X0/Y46/CLKDIV0")
        cell(control, "TRELLIS_FF")
        cell(first, "TRELLIS_FF")
        cell(activity, "TRELLIS_FF", "X4/Y33/SLICEA")
        net(f"rx_{link}_delayed", (pad, "O"), (iol, "PADDI"), wires=f"X0/Y35/JPADDIA_PIO;;1;X0/Y35/PADDIA_IOLOGIC;"
            f"{pip('X0/Y35', 'JPADDIA_PIO', 'PADDIA_IOLOGIC')};1")
        net(f"rx_{link}_data_in", (iol, "INDD"), (iol, "DI"), wires=f"X0/Y35/INDDA_IOLOGIC;;1;X0/Y35/DIA_IOLOGIC;"
            f"{pip('X0/Y35', 'INDDA_IOLOGIC', 'DIA_IOLOGIC')};1")
        feed = (sync, "ECLKI")
        if link == "b":
            cell("rx_b_pins.g_bridge.bridge", "ECLKBRIDGECS", "X0/Y46/ECLKBRIDGECS1")
            feed = ("rx_b_pins.g_bridge.bridge", "CLK0")
            net("rx_b_source", ("rx_b_pins.g_bridge.bridge", "ECSOUT"), (sync, "ECLKI"),
                wires=f"X0/Y46/ECSOUT_ECLKBRIDGECS1;;5;X0/Y46/ECLKI_ECLKSYNC0;"
                      f"{pip('X0/Y46', 'ECSOUT_ECLKBRIDGECS1', 'ECLKI_ECLKSYNC0')};5")
        entry = feed[1] + "_" + cells[feed[0]]["attributes"]["NEXTPNR_BEL"].split("/")[2]
        pin, pclk = "X0/Y44/JPADDIC_PIO", f"X0/Y0/G_JPCLKT{bank}0"
        into_entry = (pin, pclk, f"X0/Y46/ECLKI{'0' if link == 'a' else '1'}", f"X0/Y46/{entry}")
        into_dcc = (pin, pclk, f"X0/Y0/G_{site}CLKI", f"X0/Y0/G_CLKI_{site}")
        if clocking == "general":
            into_dcc = (pin, "X0/Y44/JDIC", "X1/Y46/JF5", "X1/Y45/V01N0001", "X1/Y44/V02N0401", "X1/Y43/JD7",
                        "X0/Y0/G_JULQPCLKCIB0", f"X0/Y0/G_{site}CLKI", f"X0/Y0/G_CLKI_{site}")
        if clocking == "promoted":
            net(f"rx_{link}_clk_in", (clock_pad, "O"), (dcc, "CLKI"), wires=route(into_dcc))
            net(f"rx_{link}_activity_clock", (dcc, "CLKO"), feed, (activity, "CLK"),
                wires=f"X0/Y0/G_CLKO_{site};;5;X0/Y0/G_HPFE0200;"
                f"{pip('X0/Y0', f'G_CLKO_{site}', 'G_HPFE0200')};5;X1/Y48/G_HPBX0000;;5;X0/Y46/ECLKI0;"
                f"X1/Y48/0_0_G_HPBX0000->-1_-2_ECLKI0;5;X0/Y46/{entry};{pip('X0/Y46', 'ECLKI0', entry)};5")
        else:
            net(f"rx_{link}_clk_in", (clock_pad, "O"), feed, (dcc, "CLKI"), wires=route(into_entry, into_dcc))
            net(f"rx_{link}_activity_clock", (dcc, "CLKO"), (activity, "CLK"),
                wires=route((f"X0/Y0/G_CLKO_{site}", "X0/Y0/G_HPFE0200", "X4/Y33/CLK0")))
            timed(f"rx_{link}_clk_in", clock_pad, "<async>", feed, "<async>", 0.20, dedicated=True)
        net(f"rx_{link}_eclk", (sync, "ECLKO"), (buffer, "ECLKI"), wires=f"X0/Y46/JECLKO_ECLKSYNC0;;5;X0/Y46/JECLK0;"
            f"{pip('X0/Y46', 'JECLKO_ECLKSYNC0', 'JECLK0')};5")
        net(f"rx_{link}_eclk_out", (buffer, "ECLKO"), (iol, "ECLK"), (divider, "CLKI"))
        net(f"rx_{link}_lane", (iol, "RXDATA0"), (first, "M"))
        net(f"rx_{link}_control", (control, "Q"), *[(iol, port) for port in ("LOADN", "MOVE", "DIRECTION", "LSR")],
            (sync, "STOP"), (divider, "RST"))
        timed(f"rx_{link}_delayed", pad, "<async>", (iol, "PADDI"), sclk, 0.05, dedicated=True)
        timed(f"rx_{link}_data_in", iol, sclk, (iol, "DI"), sclk, 0.60)
        timed(f"rx_{link}_clk_in", clock_pad, "<async>", (dcc, "CLKI"), "<async>", 0.25, dedicated=True)
        if link == "b":
            timed("rx_b_source", "rx_b_pins.g_bridge.bridge", "<async>", (sync, "ECLKI"), "<async>", 0.05,
                  dedicated=True)
        timed(f"rx_{link}_eclk", sync, "<async>", (buffer, "ECLKI"), "<async>", 0.10, dedicated=True)
        timed(f"rx_{link}_lane", iol, sclk, (first, "M"), sclk, 1.33)
        for port, arrival in (("LOADN", 2.00), ("MOVE", 2.10), ("DIRECTION", 2.20), ("LSR", 1.50)):
            timed(f"rx_{link}_control", control, dp, (iol, port), sclk, arrival + 0.395)
        timed(f"rx_{link}_control", control, dp, (sync, "STOP"), "<async>", 2.395)
        timed(f"rx_{link}_control", control, dp, (divider, "RST"), "<async>", 2.295)

    # Transmit link and PLLs
    for pad, iol in (("tx_data[0]$tr_io", "tx_data[0]$tr_io$IOL"), ("tx_clk$tr_io", "tx_clk$tr_io$IOL")):
        cell(pad, "TRELLIS_IO", "X126/Y11/PIOA")
        cell(iol, "IOLOGIC", "X126/Y11/IOLOGICA")
        net(f"{pad}_out", (iol, "IOLDO"), (pad, "IOLDO"), wires=f"X126/Y11/IOLDOA_IOLOGIC;;1;X126/Y11/IOLDOA_PIO;"
            f"{pip('X126/Y11', 'IOLDOA_IOLOGIC', 'IOLDOA_PIO')};1")
        timed(f"{pad}_out", iol, "posedge $glbnet$tx_sclk", (pad, "IOLDO"), "<async>", 0.60, dedicated=True)
    for part, kind, bel in (("tx_sync", "ECLKSYNCB", "X126/Y46/ECLKSYNC0"),
                            ("tx_buffer", "TRELLIS_ECLKBUF", "X126/Y46/ECLKBUF0"),
                            ("tx_divider", "CLKDIVF", "X126/Y46/CLKDIV0"), ("tx_lane", "TRELLIS_FF", "X9/Y9/A"),
                            ("tx_start", "TRELLIS_FF", "X9/Y9/B"),
                            ("clock_gen.link_pll", "EHXPLLL", "X125/Y4/EHXPLL_UR"),
                            ("clock_gen.dp_pll", "EHXPLLL", "X1/Y4/EHXPLL_UL"),
                            ("ref_clk$tr_io", "TRELLIS_IO", "X121/Y0/PIOA")):
        cell(part, kind, bel)
    net("link_clkop", ("clock_gen.link_pll", "CLKOP"), ("tx_sync", "ECLKI"))
    net("tx_eclk", ("tx_sync", "ECLKO"), ("tx_buffer", "ECLKI"))
    net("tx_eclk_out", ("tx_buffer", "ECLKO"), ("tx_data[0]$tr_io$IOL", "ECLK"), ("tx_clk$tr_io$IOL", "ECLK"),
        ("tx_divider", "CLKI"))
    net("tx_lane", ("tx_lane", "Q"), ("tx_data[0]$tr_io$IOL", "TXDATA0"))
    net("tx_start", ("tx_start", "Q"), ("tx_sync", "STOP"), ("tx_divider", "RST"), ("tx_data[0]$tr_io$IOL", "LSR"),
        ("tx_clk$tr_io$IOL", "LSR"))
    bus = "posedge $glbnet$bus_clk"
    timed("tx_lane", "tx_lane", "posedge $glbnet$tx_sclk", ("tx_data[0]$tr_io$IOL", "TXDATA0"),
          "posedge $glbnet$tx_sclk", 1.445)
    for sink, arrival in ((("tx_sync", "STOP"), 3.695), (("tx_divider", "RST"), 3.425),
                          (("tx_data[0]$tr_io$IOL", "LSR"), 2.485), (("tx_clk$tr_io$IOL", "LSR"), 3.325)):
        timed("tx_start", "tx_start", bus, sink, "posedge $glbnet$tx_sclk", arrival)

    # SPI port
    spi = dict(SPI_ARRIVALS, **(spi or {}))
    for pin in ("spi_sclk", "spi_mosi", "spi_cs_n"):
        cell(f"{pin}$tr_io", "TRELLIS_IO", "X11/Y0/PIOA")
        cell(f"{pin}_sync", "TRELLIS_FF")
        net(f"{pin}_in", (f"{pin}$tr_io", "O"), (f"{pin}_sync", "M"))
        timed(f"{pin}_in", f"{pin}$tr_io", "<async>", (f"{pin}_sync", "M"), bus, spi[pin])
    cell("spi_miso$tr_io", "TRELLIS_IO", "X9/Y0/PIOB")
    cell("spi_miso_register", "TRELLIS_FF")
    cell("spi_miso_enable", "TRELLIS_COMB")
    net("spi_miso_out", ("spi_miso_register", "Q"), ("spi_miso$tr_io", "I"))
    net("spi_cs_stage", ("spi_cs_n_sync", "Q"), ("spi_miso_enable", "A"))
    net("spi_miso_enable", ("spi_miso_enable", "F"), ("spi_miso$tr_io", "T"))
    timed("spi_miso_out", "spi_miso_register", bus, ("spi_miso$tr_io", "I"), "<async>", spi["miso"])
    timed("spi_miso_enable", "spi_miso_enable", bus, ("spi_miso$tr_io", "T"), "<async>", spi["enable"])

    # Reference, with the link PLL's input bound under another name than its pip's
    to_link_pll = (f"X121/Y0/JPADDIA_PIO;;1;X125/Y4/REFCLK1;X121/Y0/0_0_JPADDIA_PIO->4_4_REFCLK1;1;"
                   f"X125/Y4/CLKI_PLL;{pip('X125/Y4', 'CLK1_PLLREFCS', 'CLKI_PLL')};1")
    if clocking == "promoted":
        net("ref_clk_in", ("ref_clk$tr_io", "O"), ("clock_gen.link_pll", "CLKI"), ("clock_gen.dp_pll", "CLKI"),
            wires=to_link_pll + ";" + route(("X121/Y0/JPADDIA_PIO", "X121/Y0/JDIA", "X124/Y1/H06E0003",
                                             "X124/Y94/V06S0003", "X1/Y4/CLKI_PLL")).split(";", 3)[3])
    else:
        cell("clock_gen.dp_reference_buffer", "DCCA", "X67/Y0/TDCC2")
        net("ref_clk_in", ("ref_clk$tr_io", "O"), ("clock_gen.link_pll", "CLKI"), wires=to_link_pll)
        net("link_clkos2", ("clock_gen.link_pll", "CLKOS2"), ("clock_gen.dp_reference_buffer", "CLKI"),
            wires=route(("X125/Y4/JCLKOS2_PLL", "X0/Y0/G_JURCPLL0CLKOS2", "X0/Y0/G_TDCC2CLKI",
                         "X0/Y0/G_CLKI_TDCC2")))
        net("dp_reference", ("clock_gen.dp_reference_buffer", "CLKO"), ("clock_gen.dp_pll", "CLKI"),
            wires=route(("X0/Y0/G_CLKO_TDCC2", "X0/Y0/G_VPFS0200", "X12/Y22/G_VPTX0700", "X1/Y4/G_HPBX0700",
                         "X1/Y4/JCLK0", "X1/Y4/CLKI_PLL")))
        timed("link_clkos2", "clock_gen.link_pll", "<async>", ("clock_gen.dp_reference_buffer", "CLKI"), "<async>",
              0.15, dedicated=True)
    timed("ref_clk_in", "ref_clk$tr_io", "<async>", ("clock_gen.link_pll", "CLKI"), "<async>", 0.25, dedicated=True)

    # Launch delays of the critical paths
    launches = [("clk-to-q", "tx_lane", 0.395), ("source", "spi_sclk$tr_io", 0.0),
                ("source", "rx_a_pins.eclk_sync", 0.0), ("source", "rx_b_pins.g_bridge.bridge", 0.0),
                ("source", "clock_gen.link_pll", 0.0)]
    if iologic_launch:
        launches.append(("clk-to-q", "rx_a_data[0]$tr_io$IOL", 0.5))
    paths = [{"from": "x", "to": "y", "path": [{"type": kind, "delay": delay, "from": {"cell": source, "port": "Q"},
                                                "to": {"cell": source, "port": "Q"}}]}
             for kind, source, delay in launches]
    paths.append({"from": bus, "to": "<async>", "path": [
        {"type": "clk-to-q", "delay": 0.395, "from": {"cell": "spi_cs_n_sync", "port": "Q"},
         "to": {"cell": "spi_cs_n_sync", "port": "Q"}},
        {"type": "routing", "delay": 4.675, "from": {"cell": "spi_miso_enable", "port": "F"},
         "to": {"cell": "spi_miso$tr_io", "port": "T"}}]})

    folder = Path(folder)
    netlist = {"modules": {"top": {"ports": {}, "cells": cells, "netnames": nets}}}
    (folder / f"{name}.routed.json").write_text(json.dumps(netlist))
    fmax = {"$glbnet$bus_clk": {"achieved": bus_fmax, "constraint": 50.0},
            "$glbnet$tx_sclk": {"achieved": 240.38, "constraint": 150.01}}
    (folder / f"{name}.report.json").write_text(json.dumps({"critical_paths": paths, "detailed_net_timings": timings,
                                                            "fmax": fmax}))
    log = write_log(folder, name, extra="Info: Critical path report for cross-domain path '<async>' -> "
                    "'posedge $glbnet$bus_clk':\nInfo:     source  0.00  0.00 Source rst_n$tr_io.O\n")
    return log, folder / f"{name}.report.json", folder / f"{name}.routed.json"


# SPI arrivals of runs/release-2.0-run4, seed 3, and the bounds of the interface timing chapter
SEED3_SPI = {"spi_sclk": 2.44, "spi_mosi": 2.36, "spi_cs_n": 1.42, "miso": 6.71, "enable": 12.29}
SPI_BOUNDS = {"MISO register to pad": "9.40", "MISO valid after SCLK": "75.00",
              "MISO enable after spi_cs_n": "75.00", "SCLK and MOSI routes apart": "8.95"}
SPI_LINE = re.compile(r"^(.*?)\s+(-?\d+\.\d\d) ns\s+bound\s+(\d+\.\d\d) ns\s+(ok|FAIL)$", re.M)


RELEASE_CHECKS = ("closure-synth timing-closure release-image netlist-smoke fourstate fourstate-unreset coverage "
                  "top-sim-full top-sim-outage")


def write_release(folder, met, hold=(), unrouted=(), statuses=None, stopped=None, spi=None):
    """Build folder of a release run on seeds 1 to 4, with the seeds in met meeting every clock. Every seed
    is within the SPI budgets unless spi maps it to other SPI arrivals (as in write_interface_run), and its
    log gives the worst MISO pad arrival as the bus_clk to <async> delay. Every check passes unless
    statuses says otherwise (None leaves the check without a status). stopped maps a seed to "diverged",
    whose log is the diverging case judged by flow/router_watch.py, or to "timeout", whose log ends at
    iteration 40 of the converging case."""
    closure = Path(folder) / "build" / "timing" / "closure"
    checks = Path(folder) / "checks"
    closure.mkdir(parents=True)
    checks.mkdir()
    for seed in "1234":
        arrivals = dict(SPI_ARRIVALS, **(spi or {}).get(seed, {}))
        write_interface_run(closure, f"seed{seed}", spi=arrivals)
        pads = max(arrivals["miso"], arrivals["enable"])
        write_log(closure, f"seed{seed}", dp="90.00" if seed in met else "81.57", routed=seed not in unrouted,
                  extra=f"Info: Max delay posedge $glbnet$bus_clk -> <async>: {pads:.2f} ns\n",
                  hold="Info: 1 Hold/min time violations (showing 10 worst paths):\n" if seed in hold else "")
    for seed, kind in (stopped or {}).items():
        prefix = closure / f"seed{seed}"
        if kind == "diverged":
            Path(f"{prefix}.log").write_text((CASES / "router-diverging.log").read_text())
            watch(prefix)
        else:
            lines = (CASES / "router-converging.log").read_text().splitlines(True)
            Path(f"{prefix}.log").write_text("".join(lines[:44]))
            Path(f"{prefix}.timeout").write_text("timed out after 6000 s\n")
    statuses = statuses or {}
    for name in RELEASE_CHECKS.split():
        verdict = statuses.get(name, "pass")
        if verdict is not None:
            (checks / f"{name}.status").write_text(f"{verdict} 10\n")
    return Path(folder)


def summarize(folder, release_seed="1"):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "release_summary.py"), "--build",
                             str(folder / "build"), "--checks-dir", str(folder / "checks"), "--seeds", "1 2 3 4",
                             "--release-seed", release_seed, "--checks", RELEASE_CHECKS],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def watch(prefix, *options):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "router_watch.py"), str(prefix), *map(str, options)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def router_log(folder, name, counts, routed=True, extra=""):
    """Router2 log of one overused count per iteration."""
    lines = ["Info: Running router2...\n"]
    for iteration, overused in enumerate(counts, 1):
        lines.append(f"Info:     iter={iteration} wires=1180000 overused={overused} overuse={overused} "
                     f"archfail={'0' if overused == 0 else 'NA'}\n")
    text = "".join(lines) + extra + ("Info: Routing complete.\n" if routed else "")
    path = Path(folder) / f"{name}.log"
    path.write_text(text)
    return Path(folder) / name


def follow(folder, name, case, pause):
    """The watcher on a stand-in nextpnr that writes case into its log: the watcher's exit status and
    output, the stand-in's exit status, and the last iteration in the log."""
    prefix = Path(folder) / name
    env = dict(os.environ, FAKE_ROUTER_CASE=str(CASES / case), FAKE_ROUTER_PAUSE=str(pause))
    fake = subprocess.Popen([sys.executable, str(FAKE_NEXTPNR), "--log", f"{prefix}.log"], env=env)
    try:
        code, output = watch(prefix, "--pid", fake.pid, "--poll", "0.05")
        fake.wait(timeout=30)
    except subprocess.TimeoutExpired:
        fake.kill()
        fake.wait()
        return None, "the watcher or the stand-in did not end", "killed by the test", None
    last = [line for line in Path(f"{prefix}.log").read_text().splitlines() if "iter=" in line][-1]
    return code, output, fake.returncode, int(last.split("iter=")[1].split()[0])


def place_and_route(folder, name, case, pause, limit="6000"):
    """flow/pnr.sh on the stand-in nextpnr: its exit status and the files it left."""
    prefix = Path(folder) / name
    env = dict(os.environ, NEXTPNR=str(FAKE_NEXTPNR), FAKE_ROUTER_CASE=str(CASES / case),
               FAKE_ROUTER_PAUSE=str(pause), PNR_TIMEOUT=limit)
    env.pop("PNR_HEATMAP", None)
    env.pop("PNR_FLOORPLAN", None)
    try:
        result = subprocess.run([str(ROOT / "flow" / "pnr.sh"), "unused.json", str(prefix), "1"], env=env,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "still running after 120 s", {}
    files = {path.name.split(".", 1)[1]: path.read_text() for path in Path(folder).glob(f"{name}.*")}
    return result.returncode, result.stdout + result.stderr, files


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

    def expect_spi(what, folder, code, *figures, **arrivals):
        """flow/check_interface.py on a run with seed 3's SPI arrivals, changed as arrivals says. figures gives
        every bound's line in the order of SPI_BOUNDS, as figure and verdict."""
        prefix = Path(folder) / f"spi{len(list(Path(folder).glob('spi*.log')))}"
        write_interface_run(folder, prefix.name, spi=dict(SEED3_SPI, **arrivals))
        returned, output = run("check_interface.py", prefix)
        expected = {label: (figure, bound, verdict) for (label, bound), (figure, verdict)
                    in zip(SPI_BOUNDS.items(), (line.split() for line in figures))}
        found = {match.group(1): match.group(2, 3, 4) for match in SPI_LINE.finditer(output)}
        broken = sum(line.endswith("FAIL") for line in figures)
        good = returned == code and found == expected and f"4 bounds, {broken} broken" in output
        print(f"{'ok' if good else 'WRONG'}: {what}")
        if not good:
            failures.append(what)
            print(f"exit {returned}\n{output}")

    def expect_spi_unjudged(what, prefix, reason):
        """flow/check_interface.py must exit 2 and give its reason, never a verdict."""
        returned, output = run("check_interface.py", prefix)
        good = returned == 2 and "check_interface: " in output and reason in output and "bounds," not in output
        print(f"{'ok' if good else 'WRONG'}: {what}")
        if not good:
            failures.append(what)
            print(f"exit {returned}\n{output}")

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
               "dp_clk                 84.01     83.90")
        expect("a hold violation fails", "check_timing.py",
               write_log(folder, "hold", hold="Info: 2 Hold/min time violations (showing 10 worst paths):\n"),
               1, "hold: 2 violations  FAIL")
        expect("a clock that is not reported fails", "check_timing.py",
               write_log(folder, "absent_clock", drop="bus_clk"), 1, "bus_clk                50.00      none")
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


        run_files = write_interface_run(folder, "interface")
        expect("an interface run with every figure passes", "interface_report.py", *run_files[:1], 0,
               "0 not in these files", *run_files[1:])
        expect("a route is the report's arrival less the launch", "interface_report.py", *run_files[:1], 0,
               f"{'MISO register to the pad':<46} 4.49 ns", *run_files[1:])
        expect("a clock net without timing is not modelled", "interface_report.py", *run_files[:1], 0,
               "not modelled, global clock net", *run_files[1:])
        expect("the forwarded clock route is traced", "interface_report.py", *run_files[:1], 0,
               "X0/Y44/JPADDIC_PIO > X0/Y0/G_JPCLKT60 > X0/Y46/ECLKI1 > X0/Y46/CLK0_ECLKBRIDGECS1", *run_files[1:])
        expect("the datapath PLL reference is traced through its DCC", "interface_report.py", *run_files[:1], 0,
               "clock_gen.link_pll CLKOS2 > DCC X67/Y0/TDCC2 > primary clock network", *run_files[1:])
        expect("dedicated clock sources pass", "check_clock_sources.py", run_files[2], 0,
               "3 clock sources, 0 wrong (routes of 4 nets checked)")
        expect("a wire bound under another name is still traced", "interface_report.py", *run_files[:1], 0,
               "X121/Y0/JPADDIA_PIO > X125/Y4/REFCLK1 > X125/Y4/CLKI_PLL", *run_files[1:])
        run_files = write_interface_run(folder, "general", clocking="general")
        expect("a route over fabric wires is told from a dedicated one", "interface_report.py", *run_files[:1], 0,
               "general routing, 8 pips, 2 fabric wires in column 1, rows 44 to 45", *run_files[1:])
        expect("a forwarded clock into its DCC over fabric wires fails", "check_clock_sources.py", run_files[2], 1,
               "rx_a_clk$tr_io is routed over 2 general wires")
        run_files = write_interface_run(folder, "promoted", clocking="promoted")
        expect("a datapath PLL on the reference pad is reported", "interface_report.py", *run_files[:1], 1,
               "clock_gen.dp_pll.CLKI is driven by a TRELLIS_IO, not by a DCC", *run_files[1:])
        expect("an edge clock behind a DCC fails", "check_clock_sources.py", run_files[2], 1,
               "rx_a_pins.eclk_sync.ECLKI is driven by rx_a_pins.activity_buffer.CLKO, not by the pad")
        expect("a datapath PLL on the reference pad fails", "check_clock_sources.py", run_files[2], 1,
               "clock_gen.dp_pll.CLKI is driven by ref_clk$tr_io, not by a DCC")
        expect("a netlist without the clock cells fails", "check_clock_sources.py",
               write_report_text(folder, "no_cells", '{"modules": {"top": {"cells": {}, "netnames": {}}}}'), 1,
               "not in the netlist")
        run_files = write_interface_run(folder, "untimed", timed_hops=False)
        expect("a hop the report does not time fails", "interface_report.py", *run_files[:1], 1,
               "the report times no path into rx_a_data[0]$tr_io$IOL.PADDI", *run_files[1:])
        expect("with --missing-ok an untimed hop is listed and passes", "interface_report.py", *run_files[:1], 0,
               "the report times no path into rx_a_data[0]$tr_io$IOL.PADDI", *run_files[1:], "--missing-ok")
        run_files = write_interface_run(folder, "no_iologic", iologic_launch=False)
        expect("a route from an IOLOGIC without its launch delay fails", "interface_report.py",
               *run_files[:1], 1, "no clock-to-output delay of an IOLOGIC", *run_files[1:])
        expect("an interface report without net timings fails", "interface_report.py", *run_files[:1], 1,
               "no detailed_net_timings section",
               write_report_text(folder, "bare", '{"critical_paths": [], "fmax": {}}'), run_files[2])
        run_files = write_interface_run(folder, "other_run", bus_fmax=98.95)
        expect("a report of another run fails", "interface_report.py", *run_files[:1], 1,
               "so the two come from different runs", *run_files[1:])
        expect("a missing routed netlist fails", "interface_report.py", run_files[0], 1, "interface_report:",
               run_files[1], Path(folder) / "absent.routed.json")

        # SPI budgets. Each case gives every bound's figure, computed from the chapter's fixed terms
        # (0.97 ns input buffer, 20 ns bus_clk, 2.19 ns output buffer, 2.54 ns output enable).
        expect_spi("the SPI figures of seed 3 pass", folder, 0, "6.71 ok", "72.31 ok", "57.22 ok", "0.08 ok")
        expect_spi("a 10 ns MISO register-to-pad path fails", folder, 1, "10.00 FAIL", "75.60 FAIL", "57.22 ok",
                   "0.08 ok", miso=10.0)
        expect_spi("a 10 ns MISO path fails on its own bound under a short SCLK route", folder, 1, "10.00 FAIL",
                   "74.66 ok", "57.22 ok", "0.00 ok", miso=10.0, spi_sclk=1.50, spi_mosi=1.50)
        expect_spi("a 9.3 ns MISO register-to-pad path passes", folder, 0, "9.30 ok", "74.90 ok", "57.22 ok",
                   "0.08 ok", miso=9.30)
        expect_spi("a long SCLK route fails the whole MISO path", folder, 1, "9.00 ok", "75.16 FAIL", "57.22 ok",
                   "0.10 ok", miso=9.00, spi_sclk=3.00, spi_mosi=2.90)
        expect_spi("MOSI routed 9.00 ns longer than SCLK fails", folder, 1, "6.71 ok", "70.87 ok", "57.22 ok",
                   "9.00 FAIL", spi_sclk=1.00, spi_mosi=10.00)
        expect_spi("SCLK routed 9.00 ns longer than MOSI fails", folder, 1, "1.50 ok", "74.16 ok", "57.22 ok",
                   "9.00 FAIL", miso=1.50, spi_sclk=9.50, spi_mosi=0.50)
        expect_spi("MOSI routed 8.94 ns longer than SCLK passes", folder, 0, "6.71 ok", "70.87 ok", "57.22 ok",
                   "8.94 ok", spi_sclk=1.00, spi_mosi=9.94)
        expect_spi("SCLK routed 8.94 ns longer than MOSI passes", folder, 0, "1.50 ok", "74.10 ok", "57.22 ok",
                   "8.94 ok", miso=1.50, spi_sclk=9.44, spi_mosi=0.50)
        expect_spi("a 30.20 ns arrival at the MISO enable fails", folder, 1, "6.71 ok", "72.31 ok", "75.13 FAIL",
                   "0.08 ok", enable=30.20)
        expect_spi("a 30.00 ns arrival at the MISO enable passes", folder, 0, "6.71 ok", "72.31 ok", "74.93 ok",
                   "0.08 ok", enable=30.00)

        prefix = Path(folder) / "spi_no_timings"
        write_interface_run(folder, prefix.name, spi=SEED3_SPI)
        report = json.loads(Path(f"{prefix}.report.json").read_text())
        del report["detailed_net_timings"]
        Path(f"{prefix}.report.json").write_text(json.dumps(report))
        expect_spi_unjudged("a report without net timings cannot be judged", prefix,
                            "has no detailed_net_timings section")
        for net, sink in (("spi_miso_out", "spi_miso$tr_io.I"), ("spi_miso_enable", "spi_miso$tr_io.T"),
                          ("spi_sclk_in", "spi_sclk_sync.M"), ("spi_mosi_in", "spi_mosi_sync.M"),
                          ("spi_cs_n_in", "spi_cs_n_sync.M")):
            prefix = Path(folder) / f"spi_untimed_{net}"
            write_interface_run(folder, prefix.name, spi=SEED3_SPI, untimed=(net,))
            expect_spi_unjudged(f"an untimed path into {sink} cannot be judged", prefix,
                                f"the report times no path into {sink}")
        prefix = Path(folder) / "spi_no_netlist"
        write_interface_run(folder, prefix.name, spi=SEED3_SPI)
        Path(f"{prefix}.routed.json").unlink()
        expect_spi_unjudged("a missing routed netlist cannot be judged", prefix, "spi_no_netlist.routed.json")
        prefix = Path(folder) / "spi_slow_bus"
        write_interface_run(folder, prefix.name, spi=SEED3_SPI)
        log = Path(f"{prefix}.log")
        log.write_text(log.read_text().replace("(PASS at 50.00 MHz)", "(PASS at 40.00 MHz)"))
        expect_spi_unjudged("bus_clk constrained at 40 MHz cannot be judged", prefix, "assume 50.00 MHz")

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

    def check(what, good, output=""):
        print(f"{'ok' if good else 'WRONG'}: {what}")
        if not good:
            failures.append(what)
            print(output)

    def read(path):
        return Path(path).read_text() if Path(path).exists() else ""

    # Divergence rule on finished logs
    with tempfile.TemporaryDirectory() as folder:
        prefix = Path(folder) / "diverging"
        code, output = watch(prefix, "--log", CASES / "router-diverging.log")
        check("a rising router2 series diverges at iteration 65", code == 3 and read(f"{prefix}.diverged").startswith(
              "diverged at iteration 65, 1012 overused wires\niteration 65\noverused 1012\noveruse 1024\n"
              "rule the smallest overused count of the last 10 iterations, 529, is at least 2 times and 100 above "
              "the best, 247 at iteration 32"), output + read(f"{prefix}.diverged"))
        prefix = Path(folder) / "converging"
        code, output = watch(prefix, "--log", CASES / "router-converging.log")
        check("a converging series with an 86-iteration plateau passes",
              code == 0 and not list(Path(folder).glob("converging.*"))
              and "iteration 161, 0 overused wires, no divergence" in output, output)

        falling = [4000 // iteration for iteration in range(1, 21)]
        prefix = router_log(folder, "stall", falling + [250] * 170, routed=False)
        code, output = watch(prefix)
        check("a best that stands for 170 iterations ends the run", code == 3 and read(f"{prefix}.diverged").startswith(
              "diverged at iteration 190, 250 overused wires") and "200 at iteration 20, stood for 170" in
              read(f"{prefix}.diverged"), output + read(f"{prefix}.diverged"))
        prefix = router_log(folder, "plateau", falling + [250] * 169 + [0])
        code, output = watch(prefix)
        check("a best that stands for 169 iterations does not", code == 0 and not read(f"{prefix}.diverged"), output)
        prefix = router_log(folder, "small_rise", [4000 // iteration for iteration in range(1, 81)] + [149] * 30 + [0])
        code, output = watch(prefix)
        check("three times the best but 99 wires over it does not", code == 0 and not read(f"{prefix}.diverged"),
              output)
        prefix = router_log(folder, "double", [4000 // iteration for iteration in range(1, 31)] + [268] * 10,
                            routed=False)
        code, output = watch(prefix)
        check("twice the best and 134 wires over it for 10 iterations diverges",
              code == 3 and read(f"{prefix}.diverged").startswith("diverged at iteration 40, 268 overused wires"),
              output + read(f"{prefix}.diverged"))

        prefix = router_log(folder, "garbled", falling, extra="Info:     iter=21 wires=1180000 overused=? overuse=0\n")
        code, output = watch(prefix)
        check("an unparsed iteration line is not a pass", code == 2 and "unparsed iteration line: Info:     iter=21"
              in read(f"{prefix}.watch-failed") and not read(f"{prefix}.diverged"), output)
        prefix = router_log(folder, "skipped", falling,
                            extra="Info:     iter=22 wires=1180000 overused=150 overuse=150 archfail=NA\n")
        code, output = watch(prefix)
        check("a missing iteration is not a pass", code == 2 and "iteration 22 follows iteration 20"
              in read(f"{prefix}.watch-failed"), output)
        prefix = router_log(folder, "silent", [])
        code, output = watch(prefix)
        check("router2 without an iteration line is not a pass", code == 2 and "without an iteration line"
              in read(f"{prefix}.watch-failed"), output)
        code, output = watch(Path(folder) / "absent")
        check("a missing log is not a pass", code == 2 and "no log" in read(Path(folder) / "absent.watch-failed"),
              output)

    # Watcher on a running process, and flow/pnr.sh
    with tempfile.TemporaryDirectory() as folder:
        code, output, fake, last = follow(folder, "rising", "router-diverging.log", 0.05)
        check("the watcher stops a diverging process by its PID", code == 3 and fake == -signal.SIGTERM
              and last < 84 and read(Path(folder) / "rising.diverged").startswith("diverged at iteration 65"),
              f"watcher {code}, process {fake}, last iteration {last}\n{output}")
        code, output, fake, last = follow(folder, "falling", "router-converging.log", 0.005)
        check("the watcher leaves a converging process alone", code == 0 and fake == 0 and last == 161
              and not read(Path(folder) / "falling.diverged"), f"watcher {code}, process {fake}\n{output}")

        code, output, files = place_and_route(folder, "seed1", "router-diverging.log", 0.02)
        check("pnr.sh ends a diverging run with status 3", code == 3 and "diverged" in files
              and "timeout" not in files and "pnr: diverged at iteration 65, 1012 overused wires" in output,
              f"status {code}, files {sorted(files)}\n{output}")
        started = time.monotonic()
        code, output, files = place_and_route(folder, "seed2", "router-converging.log", 0.05, limit="2")
        check("pnr.sh reports a time-out apart from a divergence", code == 124 and files.get("timeout") ==
              "timed out after 2 s\n" and "diverged" not in files and time.monotonic() - started < 60,
              f"status {code}, files {sorted(files)}\n{output}")
        code, output, files = place_and_route(folder, "seed3", "router-converging.log", 0.002)
        check("pnr.sh passes a converging run", code == 0 and sorted(files) == ["log"],
              f"status {code}, files {sorted(files)}\n{output}")

    def expect_release(what, code, bar, texts, release_seed="1", bar_texts=(), **settings):
        with tempfile.TemporaryDirectory() as folder:
            returned, output = summarize(write_release(folder, **settings), release_seed)
            bar_code, bar_output = run("closure_bar.py", Path(folder) / "build" / "timing" / "closure",
                                       "--seeds", "1 2 3 4", "--release-seed", release_seed)
        good = ((returned == 0) == (code == 0) and (bar_code == 0) == bar
                and all(text in output for text in texts) and all(text in bar_output for text in bar_texts)
                and f"Closure bar (committed seed {release_seed}" in bar_output)
        print(f"{'ok' if good else 'WRONG'}: {what}")
        if not good:
            failures.append(what)
            print(output + bar_output)

    expect_release("the release passes on the committed seed and one other", 0, True,
                   ["Release passed", "seeds that close: 1, 3", "Seeds that miss: 2 (dp_clk); 4 (dp_clk)"],
                   met="13")
    expect_release("the release passes when every seed meets", 0, True, ["Release passed", "seeds that close: 1, 2, 3, 4"],
                   met="1234")
    expect_release("the release fails when the committed seed misses", 1, False,
                   ["Release FAILED: closure bar", "seeds that close: 2, 3, 4", "Seeds that miss: 1 (dp_clk)"],
                   met="234")
    expect_release("the release fails when only the committed seed meets", 1, False,
                   ["Release FAILED: closure bar", "seeds that close: 1\n"], met="1")
    expect_release("a hold violation keeps a seed from closing", 1, False,
                   ["Release FAILED: closure bar", "Seeds that miss: 2 (dp_clk); 3 (hold); 4 (dp_clk)"],
                   met="13", hold="3")
    expect_release("an unrouted committed seed fails the release", 1, False,
                   ["Release FAILED: closure bar", "1 (the log shows no finished routing"], met="123", unrouted="1")
    expect_release("the committed seed is the one named", 0, True, ["Release passed", "## Seed 3 (committed seed)"],
                   release_seed="3", met="34")
    expect_release("the release fails when another release check failed", 1, True, ["Release FAILED: coverage",
                   "| coverage | fail | 10 |"], met="13", statuses={"coverage": "fail"})
    expect_release("the release fails when a check did not run", 1, True, ["Release FAILED: netlist-smoke",
                   "| netlist-smoke | not run |"], met="13", statuses={"netlist-smoke": None})

    expect_release("a committed seed over the MISO budget fails the release", 1, False,
                   ["Release FAILED: closure bar", "seeds that close: 2, 3, 4\n",
                    "Seeds that miss: 1 (MISO register to pad, MISO valid after SCLK)",
                    "MISO register to pad          10.00 ns  bound   9.40 ns  FAIL", "10.00n   20.00n  SPI data"],
                   bar_texts=["seed 1 (committed): missed: MISO register to pad, MISO valid after SCLK\n"],
                   met="1234", spi={"1": {"miso": 10.0}})
    expect_release("another seed over the MISO budget does not count towards the bar", 0, True,
                   ["Release passed", "seeds that close: 1, 3, 4\n",
                    "Seeds that miss: 2 (MISO register to pad, MISO valid after SCLK)"],
                   met="1234", spi={"2": {"miso": 10.0}})

    expect_release("diverged and timed-out seeds are reported apart from a miss", 1, False,
                   ["Release FAILED: closure bar", "## Seed 2\n\ndiverged at iteration 65, 1012 overused wires\n",
                    "Seeds that miss: 3 (dp_clk)\n",
                    "Seeds stopped in routing: 2 (diverged at iteration 65, 1012 overused wires); "
                    "4 (timed out after 6000 s at iteration 40, 90 overused wires)"],
                   bar_texts=["seed 2: diverged at iteration 65, 1012 overused wires\n",
                              "seed 4: timed out after 6000 s at iteration 40, 90 overused wires\n",
                              "seed 3: missed: dp_clk\n"],
                   met="1", stopped={"2": "diverged", "4": "timeout"}, release_seed="1")
    expect_release("a committed seed that diverged fails the release", 1, False,
                   ["Release FAILED: closure bar", "Seeds stopped in routing: 1 (diverged at iteration 65"],
                   bar_texts=["seed 1 (committed): diverged at iteration 65"], met="123", stopped={"1": "diverged"})

    print(f"{'timing checks: all cases behave' if not failures else 'timing checks: FAILED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
