#!/usr/bin/env python3
"""Collects the results of a release run into one Markdown record and decides it: every check passes and the closure bar is met."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

from closure_bar import bar_line, bar_met, judge, seed_verdict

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--checks-dir", default=str(ROOT / "build" / "checks"),
                        help="status and log of each check, as tests/run_checks.py writes them")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--release-seed", default="1")
    parser.add_argument("--checks", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    checks_dir = Path(args.checks_dir)
    closure = build / "timing" / "closure"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    failed = []

    print(f"# Release run on commit {commit}{' with uncommitted changes' if dirty else ''}\n")
    print("| check | result | seconds |\n|---|---|---|")
    for name in args.checks.split():
        status = checks_dir / f"{name}.status"
        verdict, seconds = (status.read_text().split() + ["", ""])[:2] if status.exists() else ("not run", "")
        if verdict != "pass":
            failed.append(name)
        print(f"| {name} | {verdict} | {seconds} |")

    # A seed that misses is reported with its misses and fails the release
    # only through the closure bar.
    results = []
    for seed in args.seeds.split():
        result = judge(closure, seed)
        results.append(result)
        mark = " (committed seed)" if seed == args.release_seed else ""
        print(f"\n## Seed {seed}{mark}\n\n{seed_verdict(result)}\n")
        print("```\n" + result["timing"] + "\n```")
        print("```\n" + "\n".join(result["crossings"].splitlines()[-16:]) + "\n```")
        print("```\n" + result["interface"] + "\n```")
        log = closure / f"seed{seed}.log"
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

    print("\n" + bar_line(results, args.release_seed))
    if not bar_met(results, args.release_seed):
        failed.append("closure bar")
    missed = [f"{r['seed']} ({', '.join(r['misses'])})" for r in results if not r["met"] and not r["stopped"]]
    if missed:
        print(f"\nSeeds that miss: {'; '.join(missed)}")
    halted = [f"{r['seed']} ({r['stopped']})" for r in results if r["stopped"]]
    if halted:
        print(f"\nSeeds stopped in routing: {'; '.join(halted)}")
    print(f"\nRelease {'FAILED: ' + ', '.join(failed) if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
