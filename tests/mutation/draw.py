#!/usr/bin/env python3
"""Draws planted-bug rows and appends them to the mutation table."""
import argparse
import csv
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import operators as op  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.csv"
FIELDS = ["id", "seed", "file", "scope", "operator", "original", "mutated", "checks",
          "status", "reason", "replaces"]
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"


HEADNOTE = "# Rows are drawn by tests/mutation/draw.py and only appended. Status and reason are set by hand.\n"


def read_table(path):
    if not path.exists():
        return []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FIELDS:
        sys.exit(f"{path.name}: header must be {','.join(FIELDS)}")
    return list(reader)


def registered_checks(root):
    result = subprocess.run(["make", "--no-print-directory", "-s", "checks-list"], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("make checks-list failed:\n" + result.stderr)
    return set(result.stdout.split())


def trellis_iodb():
    database = os.environ.get("TRELLIS_DB")
    if not database:
        ecppack = shutil.which("ecppack")
        if not ecppack:
            sys.exit("ecppack is not on PATH, so the Trellis database cannot be found")
        database = Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"
    path = Path(database) / "ECP5" / DEVICE / "iodb.json"
    if not path.exists():
        sys.exit(f"no I/O database for the {DEVICE}")
    return path


def free_balls(lpf_text):
    """Other balls of the same bank and pin type, with both pins of their pair unused."""
    database = json.loads(trellis_iodb().read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for ball, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        sites[ball] = (key, metadata.get(key, {}).get("bank"))
    by_key = {key: ball for ball, (key, _) in sites.items()}
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}

    def pair(ball):
        (row, col, pio), _ = sites[ball]
        return {ball, by_key.get((row, col, partner[pio]), ball)}

    used = set()
    for ball in re.findall(r'SITE\s+"(\w+)"', lpf_text):
        if ball in sites:
            used |= pair(ball)
    result = {}
    for ball in re.findall(r'SITE\s+"(\w+)"', lpf_text):
        if ball not in sites:
            continue
        (_, _, pio), bank = sites[ball]
        result[ball] = [other for other, ((_, _, other_pio), other_bank) in sites.items()
                        if other_bank == bank and other_pio == pio and not pair(other) & used]
    return result


def candidates(root, checks, taken, balls):
    """Every (file, line number, operator) that can be drawn, grouped by pool and file."""
    pools = {"design": {}, "settings": {}}
    for path in sorted(op.COVERAGE):
        if not (root / path).exists():
            continue
        source = op.read_source(root, path)
        for number in range(len(source.lines)):
            if not source.unique(number):
                continue
            anchor = op.normalize(source.lines[number])
            for operator, kind in sorted(op.OPERATORS.items()):
                if kind != source.kind or not source.sites(operator, number, free_balls=balls):
                    continue
                needed = op.catching_checks(path, operator)
                if not needed or not set(needed) <= checks:
                    continue
                if (path, anchor, operator) in taken:
                    continue
                pools[op.pool_of(path)].setdefault(path, {}).setdefault(number, []).append(operator)
    return pools


def draw_row(rng, root, pool, balls):
    path = rng.choice(sorted(pool))
    number = rng.choice(sorted(pool[path]))
    operator = rng.choice(pool[path][number])
    source = op.read_source(root, path)
    site = rng.choice(source.sites(operator, number, free_balls=balls, rng=rng))
    line = source.lines[number]
    del pool[path][number]
    if not pool[path]:
        del pool[path]
    return {
        "file": path,
        "scope": source.scope(number),
        "operator": operator,
        "original": line.strip(),
        "mutated": op.apply_site(line, site).strip(),
        "checks": " ".join(op.catching_checks(path, operator)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--design", type=int, default=0, help="rows drawn from the RTL")
    parser.add_argument("--settings", type=int, default=0, help="rows drawn from constraints and flow")
    parser.add_argument("--replace", action="append", default=[], metavar="ID",
                        help="draw one row from the pool of this equivalent or removed row")
    parser.add_argument("--file", action="append", default=[], metavar="PATH",
                        help="draw only from these files (repeatable)")
    parser.add_argument("--table", type=Path, default=TABLE)
    args = parser.parse_args()
    for path in args.file:
        if path not in op.COVERAGE:
            sys.exit(f"{path} has no catching check in the map, so it cannot be drawn from")

    rows = read_table(args.table)
    if any(row["seed"] == str(args.seed) for row in rows):
        sys.exit(f"seed {args.seed} was used by an earlier draw")
    by_id = {row["id"]: row for row in rows}
    for identifier in args.replace:
        if by_id.get(identifier, {}).get("status") not in ("equivalent", "removed"):
            sys.exit(f"{identifier} is not an equivalent or removed row")
        if any(row["replaces"] == identifier for row in rows):
            sys.exit(f"{identifier} already has a replacement")

    taken = {(row["file"], op.normalize(row["original"]), row["operator"]) for row in rows}
    lpf = ROOT / "constraints" / "pnt_top.lpf"
    balls = free_balls(lpf.read_text()) if lpf.exists() else {}
    pools = candidates(ROOT, registered_checks(ROOT), taken, balls)
    if args.file:
        for pool in pools.values():
            for path in [path for path in pool if path not in args.file]:
                del pool[path]

    rng = random.Random(args.seed)
    wanted = [("design", None)] * args.design + [("settings", None)] * args.settings
    wanted += [(op.pool_of(by_id[identifier]["file"]), identifier) for identifier in args.replace]
    if not wanted:
        sys.exit("nothing to draw")
    number = max((int(row["id"][1:]) for row in rows), default=0)
    for pool_name, replaces in wanted:
        if not pools[pool_name]:
            sys.exit(f"no {pool_name} lines left to draw")
        row = draw_row(rng, ROOT, pools[pool_name], balls)
        number += 1
        row.update(id=f"M{number:02d}", seed=str(args.seed), status="active", reason="",
                   replaces=replaces or "")
        rows.append(row)
        print(f"{row['id']} {row['file']} ({row['scope']}) {row['operator']}: "
              f"{row['original']!r} -> {row['mutated']!r}, caught by {row['checks']}")

    new_table = not args.table.exists()
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if new_table:
            handle.write(HEADNOTE)
            writer.writeheader()
        writer.writerows(rows[len(rows) - len(wanted):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
