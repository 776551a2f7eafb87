#!/usr/bin/env python3
"""Checks in a packed or routed netlist of pnt_top that the forwarded clocks and the reference take their dedicated paths."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_ports import drivers_and_users  # noqa: E402

GENERAL_WIRE = re.compile(r"[HV]0[0-6][NSEWB]\d{4}")

# edge-clock entry of each receive link: (link, pad, cell, port)
LINKS = (("A", "rx_a_clk$tr_io", "rx_a_pins.eclk_sync", "ECLKI"),
         ("B", "rx_b_clk$tr_io", "rx_b_pins.g_bridge.bridge", "CLK0"))
REFERENCE_PAD = "ref_clk$tr_io"
LINK_PLL = "clock_gen.link_pll"
DATAPATH_PLL = "clock_gen.dp_pll"


class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
        modules = data.get("modules") or {}
        module = modules.get("top") or next(iter(modules.values()), None)
        if not module or "cells" not in module or "netnames" not in module:
            raise ValueError(f"{path} has no module with cells and nets")
        self.cells = module["cells"]
        self.routing, self.names = {}, {}
        for name, net in module["netnames"].items():
            bits = net.get("bits", [])
            if len(bits) != 1:
                continue
            routing = net.get("attributes", {}).get("ROUTING")
            if routing is not None or bits[0] not in self.names:
                self.names[bits[0]] = name
            if routing and routing.strip():
                self.routing[name] = routing.split(";")[0::3]
        self.routed, self.unrouted = [], []
        self.drivers, self.users = drivers_and_users(self.cells)

    def kind(self, cell):
        if cell not in self.cells:
            raise KeyError(f"the netlist has no cell {cell}")
        return self.cells[cell]["type"]

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise KeyError(f"{cell}.{port} is not connected")
        return bits[0]

    def driver(self, cell, port):
        self.kind(cell)
        return self.drivers.get(self.bit(cell, port), ("nothing", ""))

    def sinks(self, cell, port):
        return sorted(self.users.get(self.bit(cell, port), []))

    def general_wires(self, cell, port):
        name = self.names.get(self.bit(cell, port))
        if name not in self.routing:
            self.unrouted.append(name)
            return []
        self.routed.append(name)
        return [wire for wire in self.routing[name] if GENERAL_WIRE.fullmatch(wire.rsplit("/", 1)[-1])]


def check_link(netlist, pad, entry, port):
    driver = netlist.driver(entry, port)
    if driver != (pad, "O"):
        return False, f"{entry}.{port} is driven by {driver[0]}.{driver[1]}, not by the pad {pad}"
    others = [(cell, cell_port) for cell, cell_port in netlist.sinks(pad, "O") if (cell, cell_port) != (entry, port)]
    buffers = [cell for cell, cell_port in others if cell_port == "CLKI" and netlist.kind(cell) == "DCCA"]
    if len(buffers) != 1 or len(others) != 1:
        return False, f"{pad} must drive its edge clock and one DCC, and drives {others}"
    general = netlist.general_wires(pad, "O")
    if general:
        return False, f"{pad} is routed over {len(general)} general wires, such as {general[0]}"
    return True, f"{pad} > {entry}.{port}, and {pad} > {buffers[0]}"


def check_reference(netlist):
    driver = netlist.driver(LINK_PLL, "CLKI")
    if driver != (REFERENCE_PAD, "O"):
        return False, f"{LINK_PLL}.CLKI is driven by {driver[0]}.{driver[1]}, not by {REFERENCE_PAD}"
    buffer, _ = netlist.driver(DATAPATH_PLL, "CLKI")
    if buffer == "nothing" or netlist.kind(buffer) != "DCCA":
        return False, f"{DATAPATH_PLL}.CLKI is driven by {buffer}, not by a DCC"
    source = netlist.driver(buffer, "CLKI")
    if source[0] != LINK_PLL or source[1] not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        return False, f"{buffer}.CLKI is driven by {source[0]}.{source[1]}, not by an output of {LINK_PLL}"
    for cell, port in ((LINK_PLL, "CLKI"), (buffer, "CLKI")):
        general = netlist.general_wires(cell, port)
        if general:
            return False, f"the net into {cell}.{port} is routed over {len(general)} general wires, such as {general[0]}"
    return True, f"{REFERENCE_PAD} > {LINK_PLL}, and {LINK_PLL}.{source[1]} > {buffer} > {DATAPATH_PLL}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr --write output, packed or routed")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"check_clock_sources: {error}")
        return 1

    checks = [(f"link {link} forwarded clock", lambda entry=(pad, cell, port): check_link(netlist, *entry))
              for link, pad, cell, port in LINKS]
    checks.append(("reference", lambda: check_reference(netlist)))
    wrong = 0
    for label, check in checks:
        try:
            good, text = check()
        except KeyError as error:
            good, text = False, f"not in the netlist: {error.args[0]}"
        wrong += not good
        print(f"{'ok  ' if good else 'FAIL'}  {label:<26} {text}")
    # A packed netlist has none of these nets routed, a routed one all of them.
    if netlist.routed and netlist.unrouted:
        wrong += 1
        print(f"FAIL  {'routes':<26} no routing for {', '.join(netlist.unrouted)} in a routed netlist")
    if netlist.routed:
        state = f"routes of {len(netlist.routed)} nets checked"
    elif netlist.unrouted:
        state = "packed netlist, routes not checked"
    else:
        state = "no route looked at"
    print(f"{len(checks)} clock sources, {wrong} wrong ({state})")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
