#!/usr/bin/env python3
"""Summarizes one iteration of router2's congestion maps (--router2-heatmap), optionally as a PNG."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import HEIGHT, SCALE, WIDTH, write_png  # noqa: E402

WINDOW = 8


def read_grid(path):
    """Net bindings on overused wires per tile, two or more for each such wire. Each CSV line
    holds one column of tiles (x), its fields run over y."""
    grid = {}
    for x, line in enumerate(open(path)):
        for y, field in enumerate(line.strip().rstrip(",").split(",")):
            if field.strip() and int(field):
                grid[(x, y)] = int(field)
    return grid


def read_counts(path):
    rows = {}
    for line in open(path):
        name, _, count = line.strip().rpartition(",")
        if name:
            rows[name] = int(count)
    return rows


def read_types(path):
    """Wires bound to two or more nets, per wire type."""
    overused = {}
    lines = open(path).read().split("\n")
    for line in lines[1:]:
        fields = line.strip().rstrip(",").split(",")
        if len(fields) > 3:
            count = sum(int(v) for v in fields[3:] if v)
            if count:
                overused[fields[0]] = count
    return overused


def net_sources(netlist, names):
    """Groups nets by the source line of the cell that drives them."""
    design = json.load(open(netlist))
    modules = list(design["modules"].values())
    module = next((m for m in modules if "settings" in m or int(m.get("attributes", {}).get("top", "0"), 2)),
                  modules[0])
    bit_of = {n: v["bits"][0] for n, v in module["netnames"].items() if len(v["bits"]) == 1}
    driver = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell
    groups = collections.Counter()
    for name, count in names.items():
        cell = driver.get(bit_of.get(name))
        source = cell["attributes"].get("src", "?").split("|")[0] if cell else "?"
        source = re.sub(r"^.*/share/yosys/", "yosys/", source)
        groups[re.sub(r"\.\d+(-\d+\.\d+)?$", "", source)] += count
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="the --router2-heatmap prefix")
    parser.add_argument("iteration", nargs="?", help="router iteration, the last one by default")
    parser.add_argument("--netlist", help="placed or routed JSON, to name the source of the congested nets")
    parser.add_argument("--png", help="draw the bindings on overused wires per tile")
    args = parser.parse_args()

    prefix = Path(args.prefix)
    iterations = sorted(int(p.stem.rsplit("_", 1)[1]) for p in prefix.parent.glob(prefix.name + "_congestion_by_coordinate_*.csv"))
    if not iterations:
        print(f"congestion_report: no maps under {args.prefix}")
        return 1
    iteration = int(args.iteration) if args.iteration else iterations[-1]
    stem = f"{args.prefix}_%s_{iteration}.csv"

    grid = read_grid(stem % "congestion_by_coordinate")
    nets = read_counts(stem % "congestion_by_net")
    types = read_types(stem % "congestion_by_wiretype")
    print(f"iteration {iteration}: {sum(types.values())} overused wires, {sum(grid.values())} net bindings "
          f"on them in {len(grid)} tiles, {len(nets)} nets")

    windows = collections.Counter()
    for (x, y), count in grid.items():
        windows[(x // WINDOW * WINDOW, y // WINDOW * WINDOW)] += count
    print(f"windows of {WINDOW} x {WINDOW} tiles with the most bindings on overused wires:")
    for (x, y), count in windows.most_common(6):
        print(f"  x {x:3d}-{x + WINDOW - 1:3d}  y {y:3d}-{y + WINDOW - 1:3d}  {count}")
    print("wire types: " + ", ".join(f"{name.removeprefix('WIRE_TYPE_')} {count}"
                                     for name, count in sorted(types.items(), key=lambda t: -t[1])))

    units = collections.Counter()
    for name, count in nets.items():
        stem = re.sub(r"(_(LUT4|CCU2C|TRELLIS|PFUMX|L6MUX)|\[|\$).*", "", name)
        units[".".join(stem.split(".")[:3])] += count
    print("congested nets by the first levels of their name: " +
          ", ".join(f"{unit} {count}" for unit, count in units.most_common(8)))

    if args.netlist:
        print("congested nets by the source of their driver:")
        for source, count in net_sources(args.netlist, nets).most_common(12):
            print(f"  {count:5d}  {source}")

    if args.png:
        width, height = WIDTH * SCALE, HEIGHT * SCALE
        pixels = bytearray([255] * (width * height * 3))
        peak = max(grid.values())
        for (x, y), count in grid.items():
            shade = int(200 * (1 - count / peak))
            for dy in range(SCALE):
                for dx in range(SCALE):
                    px, py = x * SCALE + dx, y * SCALE + dy
                    if px < width and py < height:
                        pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((255, shade, shade))
        write_png(args.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
