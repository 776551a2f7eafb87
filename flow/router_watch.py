#!/usr/bin/env python3
"""Follows the log of a router2 run and stops the run when the router diverges."""
import argparse
import os
import re
import signal
import sys
import time
from pathlib import Path

ITERATION = re.compile(r"Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) archfail=(NA|\d+)")

# Divergence rule, set from the overuse series of the full-device router2
# logs we kept, 12 that converged and 15 that were stopped while rising. No
# converging run had the smallest overused count of its last 10 iterations
# more than 6 wires above its best, and the longest a converging run kept its
# best was 85 iterations (12 wires from iteration 104 to 189, routed at 259).
# When a rising run was stopped, that smallest count stood at least 3.6 times
# and 300 wires above its best. One sat at 1 to 55 wires from iteration 114 to 440 before it
# rose, so a best that stands for twice the longest converging plateau ends
# the run as well.
START = 20
WINDOW = 10
GROWTH = 2
EXCESS = 100
STALL = 170

CANNOT_JUDGE = 2
DIVERGED = 3


class Unreadable(Exception):
    pass


def parse(line):
    """Iteration, overused wires and overuse of a router2 iteration line, None for any other line."""
    if "iter=" not in line:
        return None
    match = ITERATION.fullmatch(line.strip())
    if not match:
        raise Unreadable(f"unparsed iteration line: {line.strip()}")
    return int(match[1]), int(match[3]), int(match[4])


def last_iteration(log):
    """Last iteration line of a log, or None."""
    last = None
    for line in Path(log).read_text(errors="replace").splitlines():
        if "iter=" in line:
            try:
                last = parse(line)
            except Unreadable:
                pass
    return last


class Rule:
    def __init__(self):
        self.counts = []
        self.iteration = 0
        self.best = None
        self.best_iteration = 0

    def add(self, iteration, overused):
        """The reason the run diverged, or None while it may still converge."""
        if iteration != self.iteration + 1:
            raise Unreadable(f"iteration {iteration} follows iteration {self.iteration}")
        self.iteration = iteration
        self.counts.append(overused)
        if self.best is None or overused < self.best:
            self.best, self.best_iteration = overused, iteration
        if iteration < START:
            return None

        recent = min(self.counts[-WINDOW:])
        if recent >= GROWTH * self.best and recent - self.best >= EXCESS:
            return (f"the smallest overused count of the last {WINDOW} iterations, {recent}, is at least "
                    f"{GROWTH} times and {EXCESS} above the best, {self.best} at iteration {self.best_iteration}")
        if iteration - self.best_iteration >= STALL:
            return f"the best overused count, {self.best} at iteration {self.best_iteration}, stood for {STALL} iterations"
        return None


def start_time(pid):
    """Start time of a live process in clock ticks, None once it has ended. Together with
    the PID it tells the process that was started from a later one given the same PID."""
    try:
        fields = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()
    except (FileNotFoundError, ProcessLookupError):
        return None
    return None if fields[0] in "ZX" else fields[19]


def write(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")


def watch(prefix, log, pid, poll):
    rule = Rule()
    started = start_time(pid) if pid else None
    offset, pending, seen_router, last = 0, "", False, None

    def stop(reason):
        if started and start_time(pid) == started:
            os.kill(pid, signal.SIGTERM)
            print(f"router_watch: stopped process {pid}: {reason}", file=sys.stderr)

    try:
        while True:
            running = started is not None and start_time(pid) == started
            if log.exists():
                with log.open(errors="replace") as stream:
                    stream.seek(offset)
                    text = stream.read()
                    offset = stream.tell()
                lines = (pending + text).split("\n")
                pending = lines.pop()
                if not running and pending:
                    lines.append(pending)
                for line in lines:
                    seen_router |= "Running router2" in line
                    found = parse(line)
                    if not found:
                        continue
                    last = found
                    reason = rule.add(found[0], found[1])
                    if reason:
                        iteration, overused, overuse = found
                        write(f"{prefix}.diverged", [
                            f"diverged at iteration {iteration}, {overused} overused wires",
                            f"iteration {iteration}", f"overused {overused}", f"overuse {overuse}",
                            f"rule {reason}"])
                        stop(f"diverged at iteration {iteration}")
                        return DIVERGED
            if not running:
                break
            time.sleep(poll)

        if not log.exists():
            raise Unreadable(f"no log {log}")
        if seen_router and last is None:
            raise Unreadable("router2 ran without an iteration line")
    except Unreadable as error:
        write(f"{prefix}.watch-failed", [f"router watch failed: {error}"])
        stop(str(error))
        print(f"router_watch: {error}", file=sys.stderr)
        return CANNOT_JUDGE

    if last:
        print(f"router_watch: iteration {last[0]}, {last[1]} overused wires, no divergence")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="output prefix of the run; <prefix>.diverged or <prefix>.watch-failed is written")
    parser.add_argument("--log", help="router log, <prefix>.log unless given")
    parser.add_argument("--pid", type=int, help="process to follow and stop; without it a finished log is judged")
    parser.add_argument("--poll", type=float, default=2.0, help="seconds between reads of the log")
    args = parser.parse_args()

    log = Path(args.log or f"{args.prefix}.log")
    return watch(args.prefix, log, args.pid, args.poll)


if __name__ == "__main__":
    sys.exit(main())
