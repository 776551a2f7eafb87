#!/usr/bin/env python3
"""Judges every seed of the closing run and the release bar: the committed seed and at least one other seed meet every clock, hold, every crossing bound and the SPI budgets."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

from router_watch import last_iteration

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


def interface_misses(text):
    """SPI budgets that flow/check_interface.py marked FAIL, or why it could not judge."""
    found = []
    for line in text.splitlines():
        if line.startswith("check_interface:"):
            found.append("SPI budgets: " + line.split(":", 1)[1].strip())
        elif line.endswith("FAIL"):
            found.append(re.split(r"\s+-?[\d.]+ ns", line, maxsplit=1)[0])
    return found


def stopped(closure, seed):
    """Why flow/pnr.sh stopped a seed before routing finished, or None."""
    prefix = Path(closure) / f"seed{seed}"
    diverged = Path(f"{prefix}.diverged")
    if diverged.exists():
        fields = dict(line.split(" ", 1) for line in diverged.read_text().splitlines() if " " in line)
        if "iteration" not in fields or "overused" not in fields:
            return f"diverged, without iteration and overused count in {diverged.name}"
        return f"diverged at iteration {fields['iteration']}, {fields['overused']} overused wires"
    timeout = Path(f"{prefix}.timeout")
    if timeout.exists():
        log = Path(f"{prefix}.log")
        last = last_iteration(log) if log.exists() else None
        where = f" at iteration {last[0]}, {last[1]} overused wires" if last else " before routing"
        return (timeout.read_text().strip() or "timed out") + where
    failed = Path(f"{prefix}.watch-failed")
    if failed.exists():
        return failed.read_text().strip() or "router watch failed without a reason"
    return None


def judge(closure, seed):
    """Clock, crossing and SPI budget checks of one seed from its nextpnr log, report and routed netlist."""
    closure = Path(closure)
    log = closure / f"seed{seed}.log"
    timing_code, timing = run("check_timing.py", log)
    crossing_code, crossings = run("check_crossings.py", log, "--report", closure / f"seed{seed}.report.json")
    interface_code, interface = run("check_interface.py", closure / f"seed{seed}")
    found = misses(timing) + misses(crossings) + interface_misses(interface)
    met = timing_code == 0 and crossing_code == 0 and interface_code == 0
    if not met and not found:
        found = ["a check failed without naming a miss"]
    stop = stopped(closure, seed)
    if stop:
        met = False
    return {"seed": seed, "met": met, "stopped": stop, "misses": found, "timing": timing, "crossings": crossings,
            "interface": interface}


def seed_verdict(result):
    """A diverged or timed-out seed is told apart from a routed seed that missed."""
    if result["stopped"]:
        return result["stopped"]
    return "met" if result["met"] else "missed: " + ", ".join(result["misses"])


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
    parser.add_argument("closure", help="folder with seed<n>.log, seed<n>.report.json and seed<n>.routed.json")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--release-seed", default="1")
    args = parser.parse_args()

    results = []
    for seed in args.seeds.split():
        result = judge(args.closure, seed)
        results.append(result)
        print(f"seed {seed}\n{result['timing']}\n{result['crossings']}\n{result['interface']}\n")
    for result in results:
        mark = " (committed)" if result["seed"] == args.release_seed else ""
        print(f"seed {result['seed']}{mark}: {seed_verdict(result)}")
    print(bar_line(results, args.release_seed))
    return 0 if bar_met(results, args.release_seed) else 1


if __name__ == "__main__":
    sys.exit(main())
