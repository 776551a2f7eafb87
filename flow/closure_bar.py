#!/usr/bin/env python3
"""Judges every seed of the closing run and the release bar: the committed seed and at least one other seed meet every clock, hold and every crossing bound."""
import argparse
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(FLOW / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).rstrip()


def misses(text):
    """Clocks, hold and crossings that a check marked FAIL, or why it could not judge."""
    found = []
    for line in text.splitlines():
        if line.startswith(("check_timing:", "check_crossings:")):
            found.append(line.split(":", 1)[1].strip())
        elif "FAIL" in line and not line.startswith(" " * 20):
            words = line.split()
            found.append(" ".join(words[:3]) if len(words) > 2 and words[1] == "->" else words[0].rstrip(":"))
    return found


def judge(closure, seed):
    """Clock and crossing checks of one seed from its nextpnr log and report."""
    closure = Path(closure)
    log = closure / f"seed{seed}.log"
    timing_code, timing = run("check_timing.py", log)
    crossing_code, crossings = run("check_crossings.py", log, "--report", closure / f"seed{seed}.report.json")
    found = misses(timing) + misses(crossings)
    met = timing_code == 0 and crossing_code == 0
    if not met and not found:
        found = ["a check failed without naming a miss"]
    return {"seed": seed, "met": met, "misses": found, "timing": timing, "crossings": crossings}


def bar_met(results, release_seed):
    closed = [result["seed"] for result in results if result["met"]]
    return release_seed in closed and any(seed != release_seed for seed in closed)


def bar_line(results, release_seed):
    closed = [result["seed"] for result in results if result["met"]]
    verdict = "met" if bar_met(results, release_seed) else "not met"
    return (f"Closure bar (committed seed {release_seed} and at least one other seed): {verdict}; "
            f"seeds that close: {', '.join(closed) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("closure", help="folder with seed<n>.log and seed<n>.report.json")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--release-seed", default="1")
    args = parser.parse_args()

    results = []
    for seed in args.seeds.split():
        result = judge(args.closure, seed)
        results.append(result)
        print(f"seed {seed}\n{result['timing']}\n{result['crossings']}\n")
    for result in results:
        mark = " (committed)" if result["seed"] == args.release_seed else ""
        verdict = "met" if result["met"] else "missed: " + ", ".join(result["misses"])
        print(f"seed {result['seed']}{mark}: {verdict}")
    print(bar_line(results, args.release_seed))
    return 0 if bar_met(results, args.release_seed) else 1


if __name__ == "__main__":
    sys.exit(main())
