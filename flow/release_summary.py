#!/usr/bin/env python3
"""Collects the results of a release run into one Markdown record: checks, clocks per seed, crossings and resources."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_RAMW")

# lines worth quoting from each check's log
FIGURES = {
    "top-sim-full": r"latency|labels/s|label vectors|passed|FAILED",
    "top-sim-outage": r"resum|latency|label vectors|passed|FAILED",
    "netlist-smoke": r"label vectors|aligned|passed|FAILED",
    "fourstate": r"^fourstate",
    "fourstate-unreset": r"FOURSTATE ERROR .*output_enable|^fourstate",
    "coverage": r"total|below|all testbenches|failed",
    "release-image": r"boot|image|ok|FAIL",
}


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--release-seed", default="1")
    parser.add_argument("--checks", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    checks_dir = ROOT / "build" / "checks"
    closure = build / "timing" / "closure"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    failures = 0

    print(f"# Release run on commit {commit}{' with uncommitted changes' if dirty else ''}\n")
    print("| check | result | seconds |\n|---|---|---|")
    for name in args.checks.split():
        status = checks_dir / f"{name}.status"
        verdict, seconds = (status.read_text().split() + ["", ""])[:2] if status.exists() else ("not run", "")
        failures += verdict != "pass"
        print(f"| {name} | {verdict} | {seconds} |")

    closed = []
    for seed in args.seeds.split():
        log = closure / f"seed{seed}.log"
        mark = " (committed seed)" if seed == args.release_seed else ""
        print(f"\n## Seed {seed}{mark}\n")
        code, text = run("check_timing.py", log)
        failures += code != 0
        print("```\n" + text + "\n```")
        timing_code = code
        code, text = run("check_crossings.py", log, "--report", closure / f"seed{seed}.report.json")
        failures += code != 0
        if timing_code == 0 and code == 0:
            closed.append(seed)
        print("```\n" + "\n".join(text.splitlines()[-16:]) + "\n```")
        if log.exists():
            used = [line.strip() for line in log.read_text(errors="replace").splitlines()
                    if "Info:" in line and any(f"{resource}:" in line for resource in RESOURCES)]
            print("```\n" + "\n".join(used[-len(RESOURCES):]) + "\n```")

    for name, pattern in FIGURES.items():
        log = checks_dir / f"{name}.log"
        if name not in args.checks.split() or not log.exists():
            continue
        lines = [line for line in log.read_text(errors="replace").splitlines() if re.search(pattern, line)]
        print(f"\n## {name}\n\n```\n" + "\n".join(lines[-12:]) + "\n```")

    # The release bar: the committed seed and at least one other seed meet every
    # clock, hold and every crossing bound.
    others = [seed for seed in closed if seed != args.release_seed]
    bar = args.release_seed in closed and bool(others)
    print(f"\nClosure bar (committed seed {args.release_seed} and at least one other seed): "
          f"{'met' if bar else 'not met'}; seeds that close: {', '.join(closed) or 'none'}")
    print(f"\n{failures} of the items above failed or did not run")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
