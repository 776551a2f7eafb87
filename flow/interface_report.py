#!/usr/bin/env python3
"""Prints the routed figures of doc/interface_timing.rst from one nextpnr-ecp5 log, report and routed netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_ports import drivers_and_users  # noqa: E402

ROUTED = re.compile(r"Routing complete|Router2 time|Router1 time")
FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
MAX_DELAY = re.compile(r"Max delay (<async>|posedge \S+)\s+-> (<async>|posedge \S+)\s*: ([\d.]+) ns")
PATH_HEAD = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
PATH_SOURCE = re.compile(r"Info:\s+(?:clk-to-q|source)\s+[\d.]+\s+[\d.]+\s+Source (\S+)")
PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)")
TILE = re.compile(r"X(\d+)/Y(\d+)/")
GENERAL_WIRE = re.compile(r"[HV]0[0-6][NSEWB]\d{4}")

# The clocks whose routed frequency or slack the chapter quotes
CLOCKS = ("rx_a_sclk", "rx_b_sclk", "tx_sclk", "bus_clk", "dp_clk")

# nextpnr times no clock network, so a hop on a net driven by one of these
# cells has no delay in its model rather than a delay that was left out.
CLOCK_DRIVERS = {"DCCA": "global clock net", "TRELLIS_ECLKBUF": "edge-clock net"}


class Failure(Exception):
    pass


class Missing(Exception):
    pass


def clock_name(text):
    text = text.strip()
    if text == "<async>":
        return "async"
    return text.removeprefix("posedge ").removeprefix("$glbnet$").split("$")[0]


def load_json(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(str(error))


def spread(values, unit="ns"):
    values = list(values)
    if not values:
        raise Missing("no such path in the netlist")
    low, high = min(values), max(values)
    if f"{low:.2f}" == f"{high:.2f}":
        return f"{high:.2f} {unit}"
    return f"{low:.2f} to {high:.2f} {unit}"


def article(word):
    return "an" if word[:1] in "AEIOU" else "a"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def tile_of(wire):
    match = TILE.match(wire)
    return (int(match.group(1)), int(match.group(2))) if match else None


def source_wire(pip):
    match = PIP.fullmatch(pip)
    if not match:
        return None
    x, y, dx, dy = (int(match.group(number)) for number in range(1, 5))
    return f"X{x + dx}/Y{y + dy}/{match.group(5)}"


class Netlist:
    def __init__(self, path):
        data = load_json(path)
        modules = data.get("modules") if isinstance(data, dict) else None
        if not modules:
            raise Failure(f"{path} has no modules section")
        module = modules.get("top") or next(iter(modules.values()))
        for section in ("cells", "netnames"):
            if section not in module:
                raise Failure(f"{path} has no {section} section")
        if not any("ROUTING" in net.get("attributes", {}) for net in module["netnames"].values()):
            raise Failure(f"{path} carries no ROUTING attributes, so it is not a routed netlist")

        self.cells = module["cells"]
        self.names, self.routing = {}, {}
        for name, net in module["netnames"].items():
            if len(net.get("bits", [])) != 1:
                continue
            bit = net["bits"][0]
            routing = net.get("attributes", {}).get("ROUTING")
            if routing is not None or bit not in self.names:
                self.names[bit] = name
            # A net without wires (no sink, or a constant) carries a blank ROUTING.
            if routing and routing.strip():
                fields = routing.split(";")
                if len(fields) % 3:
                    raise Failure(f"{path}: ROUTING of {name} is not made of wire;pip;strength triples")
                self.routing[name] = {fields[i]: fields[i + 1] for i in range(0, len(fields), 3)}

        self.drivers, self.users = drivers_and_users(self.cells)

    def cell(self, name):
        if name not in self.cells:
            raise Missing(f"the netlist has no cell {name}")
        return self.cells[name]

    def kind(self, name):
        return self.cell(name).get("type", "")

    def bel(self, name):
        return self.cell(name).get("attributes", {}).get("NEXTPNR_BEL", "unplaced")

    def bit(self, cell, port):
        bits = self.cell(cell).get("connections", {}).get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise Missing(f"{cell}.{port} is not connected")
        return bits[0]

    def net(self, cell, port):
        return self.names.get(self.bit(cell, port), f"bit {self.bit(cell, port)}")

    def driver(self, cell, port):
        bit = self.bit(cell, port)
        if bit not in self.drivers:
            raise Missing(f"nothing drives {cell}.{port}")
        return self.drivers[bit]

    def sinks(self, cell, port):
        return self.users.get(self.bit(cell, port), [])

    def connected(self, cell, prefix):
        ports = self.cell(cell).get("connections", {})
        return sorted(port for port, bits in ports.items()
                      if port.startswith(prefix) and len(bits) == 1 and isinstance(bits[0], int))

    def route_into(self, cell, port):
        """The wires from the net's source to one sink pin, each with the pip that drives it."""
        name = self.net(cell, port)
        wires = self.routing.get(name)
        if not wires:
            raise Missing(f"net {name} has no routed wires")
        sources = {wire: source_wire(pip) for wire, pip in wires.items() if pip}
        feeding = {source for source in sources.values() if source in wires}
        leaves = [wire for wire in wires if wire not in feeding]
        if len(leaves) > 1:
            # The input wire of a DCC lies in tile X0/Y0 and ends in the DCC's name.
            tile, site = tile_of(self.bel(cell)), self.bel(cell).rsplit("/", 1)[1]
            named = [wire for wire in leaves if port in wire.rsplit("/", 1)[1]]
            leaves = ([wire for wire in named if tile_of(wire) == tile]
                      or [wire for wire in named if wire.endswith("_" + site)])
        if len(leaves) != 1:
            raise Missing(f"the wire of {cell}.{port} cannot be told among the routed wires of {name}")

        # A wire can be bound under another of its names than the one its
        # pip uses. Such a source is taken as the one wire of the pip's tile
        # that drives nothing else, and the trace stops where that is unclear.
        chain = [leaves[0]]
        while wires[chain[-1]]:
            source = sources[chain[-1]]
            if source not in wires:
                tile = tile_of(source) if source else None
                candidates = [wire for wire in wires if tile_of(wire) == tile
                              and wire not in feeding and wire not in chain]
                if len(candidates) != 1:
                    break
                source = candidates[0]
            if source in chain:
                break
            chain.append(source)
        chain.reverse()
        return [(wire, wires[wire]) for wire in chain]


def describe(chain):
    pips = sum(1 for _, pip in chain if pip)
    general = [wire for wire, _ in chain if GENERAL_WIRE.fullmatch(wire.rsplit("/", 1)[1])]
    traced = "" if not chain[0][1] else f", traced back to {chain[0][0]} only"
    if not general:
        return f"dedicated, {plural(pips, 'pip')}{traced}"
    columns = sorted({tile_of(wire)[0] for wire in general})
    rows = sorted({tile_of(wire)[1] for wire in general})
    column_text = f"column {columns[0]}" if len(columns) == 1 else f"columns {columns[0]} to {columns[-1]}"
    return (f"general routing, {plural(pips, 'pip')}, {len(general)} fabric wires in {column_text}, "
            f"rows {rows[0]} to {rows[-1]}{traced}")


def wire_list(chain):
    return " > ".join(wire for wire, _ in chain)


class Report:
    def __init__(self, path, netlist):
        data = load_json(path)
        if not isinstance(data, dict):
            raise Failure(f"{path} is not a nextpnr report")
        for section, kind in (("detailed_net_timings", list), ("critical_paths", list), ("fmax", dict)):
            if not isinstance(data.get(section), kind):
                raise Failure(f"{path} has no {section} section")
        self.netlist = netlist
        self.paths = data["critical_paths"]
        self.fmax = data["fmax"]
        self.arrivals, launches = {}, {}
        try:
            for net in data["detailed_net_timings"]:
                for end in net["endpoints"]:
                    self.arrivals.setdefault((end["cell"], end["port"]), []).append(
                        (net["driver"], clock_name(net["event"]), float(end["delay"][1])))
            for critical in self.paths:
                for step in critical["path"]:
                    for end in (step["from"], step["to"]):
                        placed = tile_of(netlist.bel(end["cell"]) + "/") if end["cell"] in netlist.cells else None
                        if "loc" in end and placed and tuple(end["loc"]) != placed:
                            raise Failure(f"{path} places {end['cell']} at {end['loc']} but the routed netlist "
                                          "does not, so the two come from different runs")
                first = critical["path"][0]
                if first["type"] in ("clk-to-q", "source"):
                    kind = netlist.cells.get(first["from"]["cell"], {}).get("type")
                    if kind:
                        launches.setdefault(kind, set()).add(round(float(first["delay"]), 3))
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise Failure(f"{path}: unexpected entry in the report ({error!r})")
        self.launches = launches

    def check_against(self, log):
        for name, value in self.fmax.items():
            clock = clock_name(name)
            try:
                achieved = float(value["achieved"])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"unexpected fmax entry for {name} in the report")
            if clock in log.clocks and abs(log.clocks[clock][0] - achieved) > 0.006:
                raise Failure(f"the report gives {clock} {achieved:.2f} MHz and the log {log.clocks[clock][0]:.2f} "
                              "MHz, so the two come from different runs")

    def launch(self, kind):
        delays = self.launches.get(kind)
        if not delays:
            raise Missing(f"the report's critical paths give no clock-to-output delay of {article(kind)} {kind}")
        if len(delays) > 1:
            raise Missing(f"the report's critical paths give {article(kind)} {kind} several launch delays "
                          f"{sorted(delays)}")
        return next(iter(delays))

    def arrival(self, cell, port):
        entries = self.arrivals.get((cell, port))
        if not entries:
            raise Missing(f"the report times no path into {cell}.{port}")
        return max(entries, key=lambda entry: entry[2])

    def route(self, cell, port):
        """Delay of the one net into cell.port: its arrival less the launch delay of its driver."""
        driver, _ = self.netlist.driver(cell, port)
        _, _, arrival = self.arrival(cell, port)
        if any(entry[0] != driver for entry in self.arrivals[(cell, port)]):
            raise Missing(f"the report's arrival at {cell}.{port} does not start at {driver}")
        kind = self.netlist.kind(driver)
        try:
            launch = self.launch(kind)
        except Missing as reason:
            raise Missing(f"{reason}, so the route into {cell}.{port} cannot be told from its "
                          f"arrival of {arrival:.2f} ns")
        return arrival - launch

    def worst_source(self, cell, port):
        for path in self.paths:
            if any(step.get("to", {}).get("cell") == cell and step.get("to", {}).get("port") == port
                   for step in path.get("path", [])):
                return path["path"][0]["from"]["cell"]
        return None


class Log:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Failure(str(error))
        routed = [number for number, line in enumerate(lines) if ROUTED.search(line)]
        if not routed:
            raise Failure(f"{path} shows no finished routing")

        # The placer prints estimates, so only the analysis after routing counts.
        self.clocks, self.delays, self.sources = {}, {}, {}
        current = None
        for line in lines[routed[-1]:]:
            if "Max frequency for clock" in line:
                match = FREQUENCY.search(line)
                if not match:
                    raise Failure(f"{path}: unparsed line: {line.strip()}")
                self.clocks[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
            elif "Max delay" in line:
                match = MAX_DELAY.search(line)
                if not match:
                    raise Failure(f"{path}: unparsed line: {line.strip()}")
                self.delays[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
            if "Critical path report for" in line:
                match = PATH_HEAD.search(line)
                current = (clock_name(match.group(1)), clock_name(match.group(2))) if match else None
                continue
            match = PATH_SOURCE.search(line)
            if match and current and current not in self.sources:
                self.sources[current] = match.group(1).rsplit(".", 1)[0]
        if not self.clocks:
            raise Failure(f"{path} has no clock frequencies after routing")


class Sheet:
    def __init__(self):
        self.section = self.label = ""
        self.printed = 0
        self.missing = []

    def heading(self, text):
        self.section = text
        print(f"\n{text}")

    def figure(self, label, compute):
        self.label = label
        try:
            value = compute()
        except Missing as reason:
            self.missing.append(f"{self.section}, {label}: {reason}")
            print(f"  {label:<46} not in these files")
            return None
        self.printed += 1
        print(f"  {label:<46} {value}")
        return value

    def note(self, compute):
        """A line under the last figure, such as the route of a hop."""
        try:
            text = compute()
        except Missing as reason:
            self.missing.append(f"{self.section}, {self.label}, route: {reason}")
            text = "route not in these files"
        print(f"  {'':<46} {text}")


def clock_hop(netlist, report, cell, port):
    try:
        return f"{report.route(cell, port):.2f} ns"
    except Missing:
        driver, _ = netlist.driver(cell, port)
        kind = netlist.kind(driver)
        if kind in CLOCK_DRIVERS and (cell, port) not in report.arrivals:
            return f"not modelled, {CLOCK_DRIVERS[kind]} without timing in the report"
        raise


def lanes(netlist, pattern):
    found = sorted((cell for cell in netlist.cells if re.fullmatch(pattern, cell)),
                   key=lambda cell: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", cell)])
    if not found:
        raise Missing(f"the netlist has no cell matching {pattern}")
    return found


def edge_clock(netlist, pattern):
    """The edge-clock buffer, the ECLKSYNCB and the cell that feeds it, seen from the first lane."""
    lane = lanes(netlist, pattern)[0]
    buffer, _ = netlist.driver(lane, "ECLK")
    if netlist.kind(buffer) != "TRELLIS_ECLKBUF":
        raise Missing(f"{lane}.ECLK is not driven by an edge-clock buffer")
    sync, _ = netlist.driver(buffer, "ECLKI")
    if netlist.kind(sync) != "ECLKSYNCB":
        raise Missing(f"{buffer} is not fed by an ECLKSYNCB")
    feed, _ = netlist.driver(sync, "ECLKI")
    return buffer, sync, feed


def divider(netlist, pattern):
    buffer, _, _ = edge_clock(netlist, pattern)
    found = [cell for cell, port in netlist.sinks(buffer, "ECLKO")
             if port == "CLKI" and netlist.kind(cell) == "CLKDIVF"]
    if len(found) != 1:
        raise Missing(f"{buffer} does not feed exactly one CLKDIVF")
    return found[0]


def bridge(netlist, pattern):
    _, sync, feed = edge_clock(netlist, pattern)
    if netlist.kind(feed) != "ECLKBRIDGECS":
        raise Missing(f"{sync} is not fed by an edge-clock bridge")
    return feed


def clock_entry(netlist, pattern, bridged):
    """The input pin at which the forwarded clock enters the edge-clock logic."""
    _, sync, _ = edge_clock(netlist, pattern)
    return (bridge(netlist, pattern), "CLK0") if bridged else (sync, "ECLKI")


def clock_route(netlist, pattern, bridged, link):
    pad = f"rx_{link}_clk$tr_io"
    _, sync, _ = edge_clock(netlist, pattern)
    entry = clock_entry(netlist, pattern, bridged)
    feed, _ = netlist.driver(*entry)
    if netlist.kind(feed) == "DCCA":
        origin, _ = netlist.driver(feed, "CLKI")
        steps = [f"pad {netlist.bel(origin)}", f"DCC {netlist.bel(feed)}", "primary clock network"]
    elif netlist.kind(feed) == "TRELLIS_IO":
        origin = feed
        steps = [f"pad {netlist.bel(origin)}", "dedicated clock input"]
    else:
        raise Missing(f"{entry[0]}.{entry[1]} is fed by {article(netlist.kind(feed))} {netlist.kind(feed)}")
    if origin != pad:
        raise Missing(f"the edge clock of link {link.upper()} does not come from {pad}")
    if bridged:
        steps.append(f"bridge {netlist.bel(entry[0])}")
    return " > ".join(steps + [f"ECLKSYNCB {netlist.bel(sync)}"])


def global_wires(netlist, cell, port):
    name = netlist.net(cell, port)
    wires = netlist.routing.get(name)
    if not wires:
        raise Missing(f"net {name} has no routed wires")
    centre = sorted(wire.rsplit("/", 1)[1] for wire in wires if wire.startswith("X0/Y0/G_"))
    return f"centre wires of {name}: {' '.join(centre)}"


def entry_route(netlist, cell, port):
    """The route into an edge-clock input: the centre wires of a global net, or the dedicated hop from the pad."""
    driver, _ = netlist.driver(cell, port)
    if netlist.kind(driver) == "DCCA":
        return global_wires(netlist, cell, port)
    return describe(netlist.route_into(cell, port))


def other_sinks(netlist, cell, port):
    driver, driver_port = netlist.driver(cell, port)
    kinds = {}
    for user, user_port in netlist.sinks(driver, driver_port):
        if (user, user_port) != (cell, port):
            kinds[netlist.kind(user)] = kinds.get(netlist.kind(user), 0) + 1
    if not kinds:
        return "no other sink on that net"
    return "the same net also clocks " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))


def hop_routes(netlist, sinks, unit):
    found = sorted({describe(netlist.route_into(cell, port)) for cell, port in sinks})
    return "; ".join(found) + f" per {unit}, {plural(len(sinks), unit)}"


def receive_link(sheet, netlist, report, log, link, bridged):
    sheet.heading(f"receive link {link.upper()}")
    pattern = rf"rx_{link}_data\[\d+\]\$tr_io\$IOL"
    pad = f"rx_{link}_clk$tr_io"

    def each(port):
        return [(lane, port) for lane in lanes(netlist, pattern)]

    def dcc():
        found = [cell for cell, port in netlist.sinks(pad, "O") if port == "CLKI" and netlist.kind(cell) == "DCCA"]
        if len(found) != 1:
            raise Missing(f"{pad} does not drive exactly one DCC")
        return found[0]

    def first_registers():
        for lane in lanes(netlist, pattern):
            for port in netlist.connected(lane, "RXDATA"):
                for cell, cell_port in netlist.sinks(lane, port):
                    yield report.route(cell, cell_port)

    # Dedicated I/O hops
    sheet.figure("pad to DELAYF", lambda: spread(report.route(*sink) for sink in each("PADDI")))
    sheet.note(lambda: hop_routes(netlist, each("PADDI"), "lane"))
    sheet.figure("DELAYF to IDDRX2F", lambda: spread(report.route(*sink) for sink in each("DI")))
    sheet.note(lambda: hop_routes(netlist, each("DI"), "lane"))

    # Forwarded clock to its edge clock and to its activity DCC
    sheet.figure("forwarded clock pad to its activity DCC", lambda: f"{report.route(dcc(), 'CLKI'):.2f} ns")
    sheet.note(lambda: describe(netlist.route_into(dcc(), "CLKI")) + ": "
               + wire_list(netlist.route_into(dcc(), "CLKI")))
    sheet.figure("route of the forwarded clock", lambda: clock_route(netlist, pattern, bridged, link))
    sheet.figure("clock into " + ("the bridge" if bridged else "ECLKSYNCB"),
                 lambda: clock_hop(netlist, report, *clock_entry(netlist, pattern, bridged)))
    sheet.note(lambda: entry_route(netlist, *clock_entry(netlist, pattern, bridged)))
    sheet.figure("entry into the edge-clock logic",
                 lambda: wire_list(netlist.route_into(*clock_entry(netlist, pattern, bridged))))
    sheet.note(lambda: other_sinks(netlist, *clock_entry(netlist, pattern, bridged)))
    if bridged:
        sheet.figure("bridge to ECLKSYNCB",
                     lambda: f"{report.route(edge_clock(netlist, pattern)[1], 'ECLKI'):.2f} ns")
        sheet.note(lambda: describe(netlist.route_into(edge_clock(netlist, pattern)[1], "ECLKI")))
    sheet.figure("ECLKSYNCB to the edge-clock buffer",
                 lambda: f"{report.route(edge_clock(netlist, pattern)[0], 'ECLKI'):.2f} ns")
    sheet.note(lambda: describe(netlist.route_into(edge_clock(netlist, pattern)[0], "ECLKI")))

    # Fabric side
    sheet.figure("IDDRX2F outputs to the first registers", lambda: spread(first_registers()))
    sheet.figure(f"DELAYF controls from their rx_{link}_sclk registers",
                 lambda: spread(report.route(*sink) for port in ("LOADN", "MOVE", "DIRECTION")
                                for sink in each(port)))
    sheet.figure(f"rx_{link}_sclk after routing", lambda: frequency(log, f"rx_{link}_sclk"))

    # Start-up controls from dp_clk
    sheet.figure("ECLKSYNCB STOP", lambda: f"{report.route(edge_clock(netlist, pattern)[1], 'STOP'):.2f} ns")
    sheet.figure("CLKDIVF reset", lambda: f"{report.route(divider(netlist, pattern), 'RST'):.2f} ns")
    sheet.figure("IDDRX2F resets", lambda: spread(report.route(*sink) for sink in each("LSR")))


def transmit_link(sheet, netlist, report, log):
    sheet.heading("transmit link")
    pattern = r"(tx_data\[\d+\]|tx_clk)\$tr_io\$IOL"

    def pads():
        return [(lane.removesuffix("$IOL"), "IOLDO") for lane in lanes(netlist, pattern)]

    # The clock pair's TXDATA inputs are tied to constants.
    def from_registers():
        for lane in lanes(netlist, pattern):
            for port in netlist.connected(lane, "TXDATA"):
                if netlist.kind(netlist.driver(lane, port)[0]) == "TRELLIS_FF":
                    yield report.route(lane, port)

    sheet.figure("ODDRX2F to pad, all pairs", lambda: spread(report.route(*sink) for sink in pads()))
    sheet.note(lambda: hop_routes(netlist, pads(), "pair"))
    sheet.figure("edge clock to each ODDRX2F", lambda: " / ".join(
        sorted({clock_hop(netlist, report, lane, "ECLK") for lane in lanes(netlist, pattern)})))
    sheet.figure("TXDATA inputs from their tx_sclk registers", lambda: spread(from_registers()))
    sheet.figure("tx_sclk after routing", lambda: frequency(log, "tx_sclk"))

    # Start-up controls from bus_clk
    sheet.figure("ECLKSYNCB STOP", lambda: f"{report.route(edge_clock(netlist, pattern)[1], 'STOP'):.2f} ns")
    sheet.figure("CLKDIVF reset", lambda: f"{report.route(divider(netlist, pattern), 'RST'):.2f} ns")
    sheet.figure("ODDRX2F resets", lambda: spread(report.route(lane, "LSR") for lane in lanes(netlist, pattern)))


def spi_port(sheet, netlist, report, log):
    sheet.heading("SPI port")
    for pin in ("spi_sclk", "spi_mosi", "spi_cs_n"):
        def first(pin=pin):
            found = netlist.sinks(f"{pin}$tr_io", "O")
            if len(found) != 1:
                raise Missing(f"{pin} does not drive exactly one cell")
            return found[0]

        sheet.figure(f"{pin} route to its first synchronizer", lambda first=first: f"{report.route(*first()):.2f} ns")
        sheet.note(lambda first=first: f"into {'.'.join(first())}")

    def worst_input():
        if ("async", "bus_clk") not in log.delays:
            raise Missing("the log has no Max delay line from <async> to bus_clk")
        source = log.sources.get(("async", "bus_clk"), "a source the log does not name")
        return f"{log.delays[('async', 'bus_clk')]:.2f} ns, from {source}"

    sheet.figure("worst asynchronous input into bus_clk", worst_input)

    pad = "spi_miso$tr_io"

    def register():
        cell, _ = netlist.driver(pad, "I")
        return cell, netlist.kind(cell)

    def enable():
        _, launch, arrival = report.arrival(pad, "T")
        if launch != "bus_clk":
            raise Missing(f"the worst arrival at {pad}.T is launched by {launch}, not by bus_clk")
        return f"{arrival:.2f} ns"

    sheet.figure("clock to output of the MISO register", lambda: f"{report.launch(register()[1]):.2f} ns")
    sheet.note(lambda: f"{register()[0]}, {article(register()[1])} {register()[1]}")
    sheet.figure("MISO register to the pad", lambda: f"{report.route(pad, 'I'):.2f} ns")
    sheet.figure("bus_clk edge to the MISO driver enable", enable)
    sheet.note(lambda: f"worst path from {report.worst_source(pad, 'T') or 'a register outside the critical paths'}")


def reference(sheet, netlist, report):
    sheet.heading("reference clock")
    pad = "ref_clk$tr_io"
    link_pll, dp_pll = "clock_gen.link_pll", "clock_gen.dp_pll"

    def link():
        if (link_pll, "CLKI") not in netlist.sinks(pad, "O"):
            raise Missing(f"{pad} does not drive {link_pll}.CLKI")
        return link_pll

    def buffer():
        cell, _ = netlist.driver(dp_pll, "CLKI")
        if netlist.kind(cell) != "DCCA":
            raise Missing(f"{dp_pll}.CLKI is driven by {article(netlist.kind(cell))} {netlist.kind(cell)}, not by a DCC")
        return cell

    def source():
        cell, port = netlist.driver(buffer(), "CLKI")
        if cell != link_pll:
            raise Missing(f"{buffer()}.CLKI is not driven by {link_pll}")
        return port

    sheet.figure("route to the link PLL", lambda: f"{describe(netlist.route_into(link(), 'CLKI'))}, "
                 f"{link()} at {netlist.bel(link())}")
    sheet.note(lambda: wire_list(netlist.route_into(link(), "CLKI")))
    sheet.figure("delay to the link PLL", lambda: f"{report.route(link(), 'CLKI'):.2f} ns")
    sheet.figure("source of the datapath PLL", lambda: f"{link_pll} {source()} > DCC {netlist.bel(buffer())} > "
                 f"primary clock network > {dp_pll} at {netlist.bel(dp_pll)}")
    sheet.figure("link PLL output to its DCC", lambda: f"{report.route(buffer(), 'CLKI'):.2f} ns")
    sheet.note(lambda: describe(netlist.route_into(buffer(), "CLKI")) + ": "
               + wire_list(netlist.route_into(buffer(), "CLKI")))
    sheet.figure("DCC to the datapath PLL", lambda: clock_hop(netlist, report, dp_pll, "CLKI"))
    sheet.note(lambda: wire_list(netlist.route_into(dp_pll, "CLKI")))


def frequency(log, clock):
    if clock not in log.clocks:
        raise Missing(f"the log gives no routed frequency of {clock}")
    achieved, target = log.clocks[clock]
    slack = 1000.0 / target - 1000.0 / achieved
    return f"{achieved:.2f} MHz against {target:.2f} MHz, slack {slack:.2f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log of the routed run")
    parser.add_argument("report", help="its --report JSON, written with --detailed-timing-report")
    parser.add_argument("routed", help="its routed netlist (--write)")
    parser.add_argument("--missing-ok", action="store_true",
                        help="list the figures that these files do not give and still exit 0")
    args = parser.parse_args()

    try:
        log = Log(args.log)
        netlist = Netlist(args.routed)
        report = Report(args.report, netlist)
        report.check_against(log)
    except Failure as error:
        print(f"interface_report: {error}")
        return 1

    sheet = Sheet()
    print(f"log     {args.log}\nreport  {args.report}\nrouted  {args.routed}")

    sheet.heading("clocks after routing")
    for clock in CLOCKS:
        sheet.figure(clock, lambda clock=clock: frequency(log, clock))
    sheet.figure("clock to output of a TRELLIS_FF", lambda: f"{report.launch('TRELLIS_FF'):.2f} ns")

    receive_link(sheet, netlist, report, log, "a", bridged=False)
    receive_link(sheet, netlist, report, log, "b", bridged=True)
    transmit_link(sheet, netlist, report, log)
    spi_port(sheet, netlist, report, log)
    reference(sheet, netlist, report)

    print(f"\n{sheet.printed} figures, {len(sheet.missing)} not in these files")
    for line in sheet.missing:
        print(f"  {line}")
    return 1 if sheet.missing and not args.missing_ok else 0


if __name__ == "__main__":
    sys.exit(main())
