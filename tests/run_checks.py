#!/usr/bin/env python3
"""Runs each named make target as one check and prints the tally."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed_misses():
    misses = {}
    path = ROOT / "tests" / "listed_misses.txt"
    if not path.exists():
        return misses
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"listed miss {name} has no reason")
        misses[name] = reason.strip()
    return misses


def print_tail(log):
    lines = log.read_text(errors="replace").splitlines()
    for line in lines[-30:]:
        print("    " + line)


def make(target, log, options=()):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "--no-print-directory", *options, target],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"make could not start: {error}\n")
            return False
    return result.returncode == 0


def run_check(target, log_dir):
    start = time.time()
    ok = make(target, log_dir / f"{target}.log")
    seconds = time.time() - start
    (log_dir / f"{target}.status").write_text(f"{'pass' if ok else 'fail'} {seconds:.0f}\n")
    return target, ok, seconds


# Shared products are built alone first, because checks side by side would
# each build them at once. When that fails the checks run one at a time, so
# each one that needs the product still reports its own failure.
def prepare(target, log_dir, jobs):
    log = log_dir / f"{target}.log"
    if make(target, log, [f"-j{len(os.sched_getaffinity(0))}"]):
        return jobs
    print(f"{target} failed, so the checks run one at a time. Last lines of {log.relative_to(ROOT)}:")
    print_tail(log)
    return 1


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    parser.add_argument("--prepare", metavar="TARGET", help="built alone before checks run side by side")
    parser.add_argument("targets", nargs="*")
    args = parser.parse_args(arguments)
    targets = args.targets

    if not targets:
        print("no checks registered")
        print("0 passed, 1 failed")
        return 1
    misses = listed_misses()
    registered = subprocess.run(["make", "-s", "--no-print-directory", "checks-list"], cwd=ROOT,
                                capture_output=True, text=True).stdout.split()
    unknown = [name for name in misses if name not in registered]
    if unknown:
        print("listed misses that are not checks: " + " ".join(unknown))
        print("0 passed, 1 failed")
        return 1
    log_dir = ROOT / "build" / "checks"
    log_dir.mkdir(parents=True, exist_ok=True)

    jobs = max(1, min(args.jobs, len(targets)))
    if jobs > 1 and args.prepare:
        jobs = prepare(args.prepare, log_dir, jobs)

    passed, failed, missed = [], [], []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        running = [pool.submit(run_check, target, log_dir) for target in targets]
        for future in concurrent.futures.as_completed(running):
            target, ok, seconds = future.result()
            if target in misses:
                if ok:
                    print(f"UNEXPECTED PASS {target} ({seconds:.0f} s): remove it from the listed misses",
                          flush=True)
                    failed.append(target)
                else:
                    print(f"LISTED MISS {target} ({seconds:.0f} s): {misses[target]}", flush=True)
                    missed.append(target)
                continue
            if ok:
                print(f"PASS {target} ({seconds:.0f} s)", flush=True)
                passed.append(target)
            else:
                log = log_dir / f"{target}.log"
                print(f"FAIL {target} ({seconds:.0f} s), last lines of {log.relative_to(ROOT)}:")
                print_tail(log)
                sys.stdout.flush()
                failed.append(target)
    if missed:
        print(f"{len(missed)} listed misses: " + " ".join(missed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
