# Third release run of the second release's design: router2 diverges again

`make release` ran from a clean clone of commit 596f242 with an empty build
folder and `RELEASE_SEED` 1. Since the second run (runs/release-2.0-run2)
the RTL had two fixes at the causes of that run's misses. The equalizer adds
the total of its partial sums a stage early, so its output stage holds only
the rounding and saturation (ooc-paths run 9). The parameter queue keeps its
retire and next-block compares in per-slot flip-flops and registers its
coefficient load enables, with the final path showing its block a cycle
before the open (review row R68, `formal-queue`). The machine was shared
with a CI run and two router trials for the first 30 minutes.

The run failed. Router2 diverged on seeds 1, 2 and 3, which were stopped by
hand after 108 to 142 iterations to free the machine for the next attempt,
and seed 4, which stayed between 1 and 55 overused wires from iteration 119 to 440, then rose to 1,592 at iteration 520 and was stopped as well. The release checks that ran beside place and route
(netlist smoke test, coverage, four-state and the full-length simulations)
were stopped with them, so this run has no figures of its own for them.

| check | result | seconds |
|---|---|---|
| closure-synth | pass | 558 |
| timing-closure | fail: every seed diverged | stopped |
| other release checks | stopped unfinished | |

## Place and route

Resources after packing: 65,064 TRELLIS_COMB (77%), 49,180 flip-flops,
57 DP16KD, 120 MULT18X18D. The equalizer change removed about 500
flip-flops against the second run's 49,682.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| placement (HeAP, annealing) | 402 s, 988 s | 387 s, 1,069 s | 467 s, 941 s | 319 s, 1,393 s |
| placer estimate of `dp_clk` | 59.70 MHz | 76.91 MHz | 69.17 MHz | 63.96 MHz |
| router2 | 3,058 overused at iteration 108, rising, stopped | 3,280 at 142, rising, stopped | 4,113 at 108, rising, stopped | 1 overused at iteration 130, 1,592 at 520, stopped |

Every seed's overuse sat in the same place as in the earlier runs, columns
80 to 95 and rows 48 to 63, inside the tentative path. The congested nets,
from `flow/congestion_report.py` on the last map of each seed, were those of
the tentative path and of the register bus's `bus_clk` logic, which yosys
names after `commit_pending` (the register write decode and the
multiplexers around the staging registers):

```
seed 1, iteration 109: 3421 overused wires, 6878 net bindings on them in 1288 tiles, 3545 nets
  core.datapath.u_tentative 3567, core.register_bus.commit_pending 907, core.datapath.u_acquisition 486, ...
seed 3, iteration 108: 4113 overused wires, 8274 net bindings on them in 1478 tiles, 4188 nets
  core.datapath.u_tentative 4475, core.register_bus.commit_pending 1053, core.datapath.u_acquisition 292, ...
```

So the two path fixes did not reach routing, and the cause named in the
second run's record, the bus logic placed inside the tentative path, now
stopped three seeds instead of one. The queue read the 544 staging bits of
`W` in parallel, and HeAP keeps the whole bus logic next to the queue.

## Router trials beside the run

Two trials on the second run's netlist (commit 7c51d7b) tried router2's
`--tmg-ripup`, which rips up and reroutes timing-critical nets. On seed 4
the placement was the same as in the second run (placer estimate 84.81
MHz), and router2 with the option had done five iterations after about 20
minutes of routing on the shared machine, against 101 iterations in 647 s
without it. It was stopped and not used.

## Next

The fourth attempt narrows the path from the staging registers into the
queue: the `COMMIT` write copies `W` four words per `bus_clk` cycle into a
shift register that the queue reads, so 68 wires instead of 544 run from the
staging registers towards the queue (runs/release-2.0-run4).

## Not checked

No seed finished routing with timing, so this run has no timing report,
no crossing or clock-source check and no placement picture. The release
checks beside place and route did not finish.
