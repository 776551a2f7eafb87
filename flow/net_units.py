#!/usr/bin/env python3
"""Assigns the nets of a synthesized netlist to units and clock domains, to sum router2's congestion maps
by unit and to list the nets between two clock domains."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

SEQUENTIAL_CLOCKS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_DPR16X4": ("WCK",),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "DP16KD": ("CLKA", "CLKB"),
}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
CLOCKS = ("bus_clk", "dp_clk", "tx_sclk", "rx_a_sclk", "rx_b_sclk")

BUS_FILES = {
    "pnt_register_bus": "bus/register bus",
    "pnt_parameter_queue": "bus/queue",
    "pnt_spi_slave": "bus/spi",
    "pnt_report_store": "bus/report store",
}
TENTATIVE_FILES = {
    "pnt_equalizer": "equalizer",
    "pnt_rotator_bank": "rotators",
    "pnt_slicer": "slicers",
    "pnt_delay": "delays",
    "pnt_tentative_path": "own",
}
TENTATIVE_NAMES = [
    (r"u_equalizer", "equalizer"),
    (r"g_transmit|u_receive_rotators", "rotators"),
    (r"g_slicer", "slicers"),
    (r"g_slice_delay|g_reference|_delay$", "delays"),
]


def split_name(name):
    return re.split(r"\.(?![^\[]*\])", name)


def register_stem(name):
    stem = split_name(re.sub(r"\.\d+\.\d+$", "", name))[-1]
    stem = re.sub(r"_(TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD|LUT4|CCU2C)(_|$).*", "", stem)
    return re.sub(r"\[\d+\]", "", stem)


def source_module(cell):
    source = cell["attributes"].get("src", "").split("|")[0]
    match = re.match(r"rtl/\w+/(\w+)\.sv", source)
    return match.group(1) if match else None


def sequential_unit(name, cell):
    """Unit of a register or memory from the source file of its process and the scope of its name."""
    module = source_module(cell)
    parts = split_name(name)
    if module in BUS_FILES:
        return BUS_FILES[module]
    if module == "pnt_handshake":
        return "bus/tx handshake" if "tx_handshake" in name else "bus/dp handshake"
    if parts[:2] == ["core", "register_bus"]:
        if "tx_handshake" in name:
            return "bus/tx handshake"
        if "dp_handshake" in name:
            return "bus/dp handshake"
        if len(parts) > 3 and parts[2] in ("queue", "spi", "reports"):
            return {"queue": "bus/queue", "spi": "bus/spi", "reports": "bus/report store"}[parts[2]]
        return "bus/register bus"
    if parts[:3] == ["core", "datapath", "u_tentative"]:
        if module in TENTATIVE_FILES:
            return "tentative/" + TENTATIVE_FILES[module]
        scope = parts[3] if len(parts) > 4 else ""
        for pattern, label in TENTATIVE_NAMES:
            if re.search(pattern, re.sub(r"\[\d+\]", "", scope)):
                return "tentative/" + label
        return "tentative/own"
    if parts[:2] == ["core", "datapath"] and len(parts) > 3:
        unit = re.sub(r"\[\d+\]", "", parts[2]).removeprefix("u_")
        if unit == "estimator" and len(parts) > 4:
            return f"estimator/{parts[3]}"
        return unit
    if parts[0] == "core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "", parts[1])
    return re.sub(r"\[\d+\]", "", parts[0])


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        modules = design["modules"]
        self.module = next(m for m in modules.values() if int(m.get("attributes", {}).get("top", "0"), 2))
        self.cells = self.module["cells"]
        self.name_of = {}
        self.bit_of = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    known = self.name_of.get(bit)
                    if known is None or (net.get("hide_name", 0), len(name)) < (0, len(known)):
                        self.name_of[bit] = name
            if len(net["bits"]) == 1:
                self.bit_of[name] = net["bits"][0]
            for index, bit in enumerate(net["bits"]):
                self.bit_of[f"{name}[{index}]"] = bit

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

        self.domain = {}
        self.unit = {}
        self.register = {}
        for name, cell in self.cells.items():
            ports = SEQUENTIAL_CLOCKS.get(cell["type"])
            if ports:
                clocks = {self.clock_name(bit) for port in ports for bit in cell["connections"].get(port, [])
                          if isinstance(bit, int)}
                self.domain[name] = "/".join(sorted(clocks)) or "?"
                self.unit[name] = sequential_unit(name, cell)
                self.register[name] = register_stem(name)
        for name, cell in self.cells.items():
            if cell["type"] in COMBINATIONAL:
                self.domain[name], self.unit[name], self.register[name] = self.cone(name)

    def clock_name(self, bit):
        name = self.name_of.get(bit, "?")
        for clock in CLOCKS:
            if name == clock or name.endswith("." + clock):
                return clock
        return name

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for port, direction in cell.get("port_directions", {}).items() if direction == "output"
                for bit in cell["connections"].get(port, []) if isinstance(bit, int)]

    def cone(self, start):
        """Domain, unit and register name of a logic cell: those of the nearest registers its outputs
        reach, by count."""
        domains, units, registers = collections.Counter(), collections.Counter(), collections.Counter()
        seen, frontier = {start}, [start]
        while frontier and len(seen) < 400:
            following = []
            for name in frontier:
                for bit in self.outputs(name):
                    for sink, _ in self.sinks.get(bit, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        kind = self.cells[sink]["type"]
                        if kind in SEQUENTIAL_CLOCKS:
                            domains[self.domain[sink]] += 1
                            units[self.unit[sink]] += 1
                            registers[self.register[sink]] += 1
                        elif kind in COMBINATIONAL:
                            following.append(sink)
            frontier = [] if units else following
        if not units:
            return "?", "(no register)", "?"
        return domains.most_common(1)[0][0], units.most_common(1)[0][0], registers.most_common(1)[0][0]

    def net_driver(self, net):
        bit = self.bit_of.get(net)
        return self.driver.get(bit, (None, None))[0] if bit is not None else None


def read_counts(path):
    rows = {}
    for line in open(path):
        name, _, count = line.strip().rpartition(",")
        if name:
            rows[name] = int(count)
    return rows


def congestion(netlist, prefix, iteration, top):
    prefix = Path(prefix)
    iterations = sorted(int(p.stem.rsplit("_", 1)[1])
                        for p in prefix.parent.glob(prefix.name + "_congestion_by_net_*.csv"))
    if not iterations:
        sys.exit(f"net_units: no maps under {prefix}")
    iteration = iteration or iterations[-1]
    nets = read_counts(f"{prefix}_congestion_by_net_{iteration}.csv")
    total = sum(nets.values())
    by_unit, by_class, unknown = collections.Counter(), collections.Counter(), 0
    for net, count in nets.items():
        driver = netlist.net_driver(net)
        if driver is None:
            unknown += count
            by_unit["(not in the netlist)"] += count
            continue
        unit, domain = netlist.unit.get(driver, "(io)"), netlist.domain.get(driver, "?")
        by_unit[unit] += count
        by_class[(domain, unit, netlist.register.get(driver, "?"))] += count
    print(f"iteration {iteration}: {total} net bindings on overused wires, {len(nets)} nets, "
          f"{unknown} bindings on nets not in the netlist")
    print("by unit of the driver:")
    for unit, count in by_unit.most_common(top):
        print(f"  {count:6d} {100 * count / total:5.1f}%  {unit}")
    print("by domain, unit and the register that the driver is or feeds:")
    for (domain, unit, stem), count in by_class.most_common(top):
        print(f"  {count:6d} {100 * count / total:5.1f}%  {domain:9s} {unit:24s} {stem}")


def placement(path):
    """Tile of each placed cell, by its name in the synthesized netlist."""
    where = {}
    design = json.load(open(path))
    for name, cell in next(iter(design["modules"].values()))["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel:
            x, y = bel.split("/")[:2]
            where[re.sub(r"\$(CCU2_COMB\d|DPRAM.*|RAMW.*)$", "", name)] = (int(x[1:]), int(y[1:]))
    return where


def crossings(netlist, first, second, where, window, top):
    """Nets from a cell of one domain to a cell of the other, grouped by the units at both ends."""
    groups = collections.defaultdict(lambda: [0, 0, [], [], []])
    for bit, (driver, _) in netlist.driver.items():
        source = netlist.domain.get(driver)
        if source not in (first, second):
            continue
        other = second if source == first else first
        sinks = [sink for sink, _ in netlist.sinks.get(bit, []) if netlist.domain.get(sink) == other]
        if not sinks:
            continue
        key = (source, netlist.unit[driver], other, collections.Counter(netlist.unit[s] for s in sinks).most_common(1)[0][0])
        group = groups[key]
        group[0] += 1
        group[1] += len(sinks)
        group[4].append(netlist.name_of.get(bit, "?"))
        if where:
            group[2].append(where.get(driver))
            group[3].extend(where.get(s) for s in sinks)
    print(f"nets from a {first} cell to a {second} cell or back, by the units at both ends")
    print(f"{'nets':>5} {'sinks':>6}  from -> to, drivers / sinks in the window, mean tile of drivers / sinks, e.g.")
    for key, (count, fanout, drivers, sinks, names) in sorted(groups.items(), key=lambda g: -g[1][1])[:top]:
        line = f"{count:5d} {fanout:6d}  {key[0]} {key[1]} -> {key[2]} {key[3]}"
        if where:
            line += f", {inside(drivers, window)} / {inside(sinks, window)}, {centre(drivers)} / {centre(sinks)}"
        print(line + f", {names[0]}")


def inside(tiles, window):
    x0, x1, y0, y1 = window
    return sum(1 for t in tiles if t and x0 <= t[0] <= x1 and y0 <= t[1] <= y1)


def centre(tiles):
    tiles = [t for t in tiles if t]
    if not tiles:
        return "-"
    return f"({sum(t[0] for t in tiles) / len(tiles):.0f},{sum(t[1] for t in tiles) / len(tiles):.0f})"


def window_cells(netlist, where, window, top):
    counts = collections.Counter()
    for name, tile in where.items():
        if name in netlist.cells and inside([tile], window):
            cell = netlist.cells[name]
            counts[(netlist.domain.get(name, "?"), netlist.unit.get(name, "(io)"), cell["type"])] += 1
    print(f"cells placed in columns {window[0]} to {window[1]}, rows {window[2]} to {window[3]}, by domain and unit")
    units = collections.Counter()
    for (domain, unit, kind), count in counts.items():
        units[(domain, unit)] += count * (2 if kind == "CCU2C" else 1)
    for (domain, unit), count in units.most_common(top):
        detail = ", ".join(f"{counts[(domain, unit, kind)]} {kind}" for kind in ("LUT4", "CCU2C", "TRELLIS_FF",
                                                                               "TRELLIS_DPR16X4")
                           if counts[(domain, unit, kind)])
        print(f"  {count:6d}  {domain:9s} {unit:24s} {detail}")


def chains(netlist, top):
    """Carry chains per unit, by length and by whether only the carry out is used, as in a compare."""
    cells = netlist.cells
    previous = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"]["CIN"][0]
            driver = netlist.driver.get(bit, (None, None))[0] if isinstance(bit, int) else None
            if driver and cells[driver]["type"] == "CCU2C":
                previous[name] = driver
    following = {driver: name for name, driver in previous.items()}
    groups = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for name, cell in cells.items():
        if cell["type"] != "CCU2C" or name in previous:
            continue
        chain = [name]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        sums = [bit for c in chain for port in ("S0", "S1") for bit in cells[c]["connections"][port]
                if isinstance(bit, int) and netlist.sinks.get(bit)]
        carry = cells[chain[-1]]["connections"]["COUT"][0]
        compare = not sums and isinstance(carry, int) and bool(netlist.sinks.get(carry))
        group = groups[netlist.unit.get(name, "?")]
        group[0] += 1
        group[1] += len(chain)
        group[2] += len(chain) <= 3
        group[3] += compare
        group[4] += len(chain) if compare else 0
    print("carry chains by unit: chains, CCU2C, chains of up to 3 CCU2C (6 bits), compares (carry out alone), "
          "their CCU2C")
    for unit, group in sorted(groups.items(), key=lambda g: -g[1][1])[:top]:
        print(f"  {unit:28s} " + " ".join(f"{v:6d}" for v in group))
    total = [sum(column) for column in zip(*groups.values())]
    print(f"  {'total':28s} " + " ".join(f"{v:6d}" for v in total))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON that nextpnr read")
    parser.add_argument("--congestion", nargs="*", default=[], help="--router2-heatmap prefixes")
    parser.add_argument("--iteration", type=int)
    parser.add_argument("--placed", help="placed or routed JSON, for the tiles of the cells")
    parser.add_argument("--crossing", nargs=2, metavar=("FIRST", "SECOND"), help="two clock domains")
    parser.add_argument("--window", nargs=4, type=int, default=[96, 119, 48, 63], metavar=("X0", "X1", "Y0", "Y1"))
    parser.add_argument("--chains", action="store_true", help="list the carry chains by unit")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    for prefix in args.congestion:
        print(f"== {prefix}")
        congestion(netlist, prefix, args.iteration, args.top)
    where = placement(args.placed) if args.placed else {}
    if where:
        window_cells(netlist, where, args.window, args.top)
    if args.chains:
        chains(netlist, args.top)
    if args.crossing:
        crossings(netlist, *args.crossing, where, args.window, args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
