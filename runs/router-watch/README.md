# Divergence rule of router2, set from the kept logs

Three of the four seeds of the release 2.0 run diverged in router2 and were
stopped by hand, and `make release` could not finish without that. We now
start `flow/router_watch.py` from `flow/pnr.sh` beside nextpnr. It reads
router2's iteration lines as they are written (nextpnr flushes its log after
every `Info:` line) and ends the run by the PID that `flow/pnr.sh` started.
To set its rule we took the overuse series of every router2 log of the full
design that was kept on the build machine: 12 that converged and 15 that
rose until they were stopped by hand or by the time limit. Some of these are
repeats of the same netlist and seed (runs 4 and 5 of release 2.0, two runs
of one trial seed), and they repeated iteration for iteration.

```
Info:     iter=32 wires=1194156 overused=247 overuse=247 archfail=NA
Info:     iter=65 wires=1203891 overused=1012 overuse=1017 archfail=NA
Info:     iter=84 wires=1219647 overused=2942 overuse=2978 archfail=NA
```

These are seed 1 of runs/release-2.0-run5: its best of 247 overused wires
at iteration 32, the iteration where the rule now fires, and the hand stop.

A converging run does not fall steadily near its end. Seed 3 of
runs/release-2.0-run2 reached 12 overused wires at iteration 104, bounced
between 13 and 36 until iteration 189 and routed at 259, so its best stood
for 85 iterations, the longest of any converging log. Over those plateaus
the smallest count of the last 10 iterations was never more than 6 wires
above the best. The rising runs, when stopped, were at least 3.6 times and
300 wires above their best. The rule therefore fires when that smallest
count of the last 10 iterations is at least twice the best and 100 wires
above it, or when the best has stood for 170 iterations, twice the longest
converging plateau. The second part is for seed 4 of runs/release-2.0-run3,
which sat between 1 and 55 wires from iteration 114 to 440 before it rose.
Nothing is judged before iteration 20.

| log | outcome | stopped at | rule fires at | rule |
|---|---|---|---|---|
| release 2.0 run 1, seed 1 | rising, time limit | 100 (1,342) | 88 (559) | rise |
| release 2.0 run 1, seeds 2, 3, 4 | time limit while falling or level | 8, 76, 60 | does not fire | |
| release 2.0 run 2, seed 2 | rising, time limit | 67 (12,334) | 48 (2,576) | rise |
| release 2.0 run 2, seeds 1, 3, 4 | routed | 71, 259, 101 | does not fire | |
| release 2.0 run 3, seeds 1, 2, 3 | rising, by hand | 109, 143, 108 | 83, 113, 70 | rise |
| release 2.0 run 3, seed 4 | rising, by hand | 520 (1,592) | 284 (27) | stall |
| release 2.0 runs 4 and 5, seed 1 | rising, by hand | 85, 84 | 65 (1,012) | rise |
| release 2.0 runs 4 and 5, seed 2 | rising, by hand | 96, 89 | 74 (542) | rise |
| release 2.0 runs 4 and 5, seed 3 | routed | 249 | does not fire | |
| release 2.0 runs 4 and 5, seed 4 | rising, by hand | 274, 264 | 250 (219) | rise |
| seven other seeds (five trials, and two whose 80 and 144 iterations match seeds 1 and 2 of runs/release-1.1) | routed | 56 to 144 | does not fire | |
| three trial seeds | rising, by hand or time limit | 107 to 122 | 93, 93, 111 | rise |

Figures in parentheses are overused wires. Router2 takes about 6 s per
iteration on this design late in a run, so on seed 1 of the release 2.0 run
the watcher would have saved about 2 minutes over the hand stop, and on seed
4 of run 3 about 24 minutes.

A seed that reaches the 6000 s limit of `flow/pnr.sh` is now reported as
timed out, with its last iteration, and a diverged seed as "diverged at
iteration N, X overused wires", both apart from routed seeds that miss a
clock. The closure bar is unchanged.

Not checked: the watcher has run only against the kept logs and against a
stand-in for nextpnr in `timing-scripts`, not beside a real nextpnr run,
and no release run has used it yet. Logs that ended before routing or
after a few iterations count in neither group, and neither do seeds 2 to 4
of run 1, which the time limit stopped while they were still falling or
level. Both rule parts rest on 12 converging logs of a few netlists, so a
later netlist whose best stands for more than 170 iterations would be
stopped and reported as diverged.
