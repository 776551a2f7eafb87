#!/usr/bin/env python3
"""Cell counts per unit of a netlist synthesized without flattening, optionally against an older one."""
import argparse
import collections
import json
import sys

# A DPR16X4 takes a RAMW slice and two logic slices, six TRELLIS_COMB in nextpnr.
COMB_PER_CELL = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COLUMNS = ("comb", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "PFUMX", "L6MUX21")
HEADINGS = ("LUT cells", "LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "MULT", "PFUMX", "L6MUX")


def read_units(path):
    """Totals per instance path, from the top module down."""
    modules = json.load(open(path))["modules"]
    top = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(top) != 1:
        sys.exit(f"{path}: {len(top)} top modules")

    local = {}
    children = {}
    for name, module in modules.items():
        counts = collections.Counter()
        children[name] = []
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in modules and modules[cell["type"]].get("cells"):
                children[name].append((cell_name, cell["type"]))
            else:
                counts[cell["type"]] += 1
        counts["comb"] = sum(counts[t] * n for t, n in COMB_PER_CELL.items())
        local[name] = counts

    units = {}

    def visit(path, module):
        total = collections.Counter(local[module])
        for instance, child in children[module]:
            total += visit(f"{path}.{instance}" if path else instance, child)
        units[path] = (module, total)
        return total

    visit("", top[0])
    return units


def depth(path):
    return 0 if not path else path.count(".") + 1


def row(counts):
    return [counts.get(column, 0) for column in COLUMNS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON from synth_ecp5 -noflatten")
    parser.add_argument("--old", help="older JSON of the same kind, for the growth")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--under", default="", help="list only this instance path and what is below it")
    parser.add_argument("--markdown", action="store_true")
    args = parser.parse_args()

    new = read_units(args.netlist)
    old = read_units(args.old) if args.old else {}

    paths = sorted(path for path in set(new) | set(old)
                   if depth(path) <= args.depth and (path == args.under or path.startswith(args.under + ".")
                                                     or not args.under))

    if args.markdown:
        header = ["unit"] + list(HEADINGS)
        if old:
            header = ["unit", "LUT cells (old)", "LUT cells", "growth", "FF (old)", "FF", "growth",
                      "CCU2C (old)", "CCU2C", "DPR16X4 (old)", "DPR16X4", "DP16KD (old)", "DP16KD", "MULT"]
        print("| " + " | ".join(header) + " |")
        print("|" + "---|" * len(header))
    for path in paths:
        counts = new.get(path, (None, collections.Counter()))[1]
        name = path or "(top)"
        if old:
            before = old.get(path, (None, collections.Counter()))[1]
            fields = [before["comb"], counts["comb"], counts["comb"] - before["comb"],
                      before["TRELLIS_FF"], counts["TRELLIS_FF"], counts["TRELLIS_FF"] - before["TRELLIS_FF"],
                      before["CCU2C"], counts["CCU2C"], before["TRELLIS_DPR16X4"], counts["TRELLIS_DPR16X4"],
                      before["DP16KD"], counts["DP16KD"], counts["MULT18X18D"]]
            if path not in old:
                name += " (new)"
            elif path not in new:
                name += " (gone)"
        else:
            fields = row(counts)
        if args.markdown:
            print(f"| {name} | " + " | ".join(f"{v:,}" for v in fields) + " |")
        else:
            print(f"{name:60s} " + " ".join(f"{v:7d}" for v in fields))
    return 0


if __name__ == "__main__":
    sys.exit(main())
