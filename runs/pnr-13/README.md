# Four seeds of the tree with the quality report (commit 867b0a3)

This run placed and routed the tree after release 2.0 with the pilot
check's pick stage, the receive links' local reset copies and the
signal-quality report in the final path, to see the routing demand before
the parameter sets moved into block RAM. It is also the first run in which
the router watcher ended the diverging seeds.

```
make timing-closure        # from a clean checkout of 867b0a3, empty build folder
python3 flow/net_units.py build/timing/closure/pnt_top.json \
  --congestion build/timing/closure/seed{1,2,3,4}.congestion/map
```

The netlist packs to 67,883 TRELLIS_COMB (81%), 51,695 flip-flops, 58
DP16KD and 120 MULT18X18D, against 65,513 (78%) and 49,728 of release 2.0.
Synthesis, placement and routing of the four seeds side by side took about
75 minutes while other jobs shared the machine.

## Result

Every seed was ended by `flow/router_watch.py`, and the target ran to its
end by itself:

| seed | stopped at | overused | rule | best before |
|---|---|---|---|---|
| 1 | iteration 47 | 1,685 | rising | 523 at iteration 23 |
| 2 | iteration 56 | 1,558 | rising | 436 at iteration 33 |
| 3 | iteration 55 | 1,104 | rising | 333 at iteration 27 |
| 4 | iteration 290 | 39 | best stood for 170 iterations | 1 at iteration 120 |

```
seed 3 (committed): diverged at iteration 55, 1104 overused wires
seed 4: diverged at iteration 290, 39 overused wires
Closure bar (committed seed 3 and at least one other seed): not met; seeds that close: none
```

Seed 4 came down to one overused wire at iteration 120 and then moved
between 1 and 39 for 170 iterations, longer than any converging log that
the rule was set from (85 iterations). Whether it would have finished is
not known. The placer's estimates of `dp_clk` before routing were 59.5 to
68.6 MHz, and of `rx_a_sclk` 121.3 to 169.8 MHz.

## Where the overuse sits

At the last iteration the register bus owns most of the bindings on
overused wires, as in the release 2.0 runs:

| owner of the driver | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| register bus, `bus_clk` logic | 42.6% | 41.7% | 54.8% | 45.1% |
| datapath handshake | 7.4% | 8.1% | 8.5% | 14.6% |
| parameter queue | 5.0% | 3.4% | 5.0% | |
| tentative equalizer | 20.7% | 20.0% | 12.7% | 9.8% |
| tentative path, coefficient registers and delays | 11.9% | 13.4% | 7.7% | 20.7% |

On seed 1 the largest register groups are the bus's read multiplexer
(`read_data`, 11.8%), the commit copy (`copy_data`, 10.8%), the tentative
equalizer's multipliers (10.5%), the interrupt logic (8.4%) and the
handshake's response (4.4%). The quality report sits in the final path at
the top of the device and owns almost nothing (12 bindings on seed 1).

## What follows

The commit copy and the queue's slot RAM are the part of the bus that the
queue pulls into the tentative path's region, so the sets moved into one
dual-clock block RAM written by the bus (commit f060a44, runs/pnr-14). The
read multiplexer and the interrupt logic stay, and are the next candidates
(status read as words, events compared in `dp_clk`, runs/routing-demand).

No placement picture is kept: nextpnr writes no placed netlist for a run
stopped in routing, and the flow draws the picture from the routed one.
