# Four seeds with the parameter sets in block RAM (commit f060a44)

runs/pnr-13 showed the register bus's `bus_clk` logic owning 42 to 55% of
the bindings on overused wires, the commit copy among the largest groups.
Commit f060a44 moved the parameter sets into one dual-clock block RAM that
the bus writes straight from its staging registers, so the commit copy, its
shift register and the queue's slot LUT RAM are gone. This run places and
routes that tree on four seeds.

```
make timing-closure        # from a clean checkout of f060a44, empty build folder
python3 flow/net_units.py build/timing/closure/pnt_top.json \
  --congestion build/timing/closure/seed1.congestion/map
```

The netlist packs to 66,752 TRELLIS_COMB (79%) and 75 DP16KD, against
67,883 (81%) and 58 in runs/pnr-13. The run took about 70 minutes while a
CI run shared the machine.

## Result

Every seed was again ended by the router watcher, and the target ran to
its end by itself:

| seed | stopped at | overused | best before | pnr-13 |
|---|---|---|---|---|
| 1 | iteration 88 | 720 | 181 at iteration 45 | 1,685 at 47 |
| 2 | iteration 43 | 6,498 | 1,467 at iteration 20 | 1,558 at 56 |
| 3 | iteration 41 | 9,480 | 2,173 at iteration 19 | 1,104 at 55 |
| 4 | iteration 173 | 328 | 7 at iteration 78 | 39 at 290 |

The placer's estimates of `dp_clk` before routing were 62.8 to 78.8 MHz
(59.5 to 68.6 in pnr-13), and of `rx_a_sclk` 133.3 to 183.3 MHz.

On seed 1 at its last iteration the register bus's share of the bindings on
overused wires fell to 26.4% (42.6% in pnr-13), with the commit copy gone
from the list. The tentative path now owns most of it: the equalizer's
multipliers 12.1%, its coefficient registers (`coef_next`, `coef_applied`)
10.4%, its rotators 8.3%. The bus's read multiplexer (11.7%), interrupt
logic (5.3%) and handshake response (4.8%) remain.

```
     383  26.4%  bus/register bus
     344  23.7%  tentative/equalizer
     190  13.1%  tentative/own
     130   9.0%  bus/dp handshake
     120   8.3%  tentative/rotators
```

## Verdict

Removing the commit path lowered the bus's share but not the routing
demand of the window: two seeds diverged faster than before and none
converged. The congestion follows the tentative path's own nets, its
equalizer trees and the coefficient copies, packed with the estimator on
the right halves of multiplier rows 34 and 58. The next candidates are the
tentative path's five copies of `W` (runs/routing-demand: about -760 LUT
cells and -1,090 flip-flops if two serve), spreading its multipliers over
more columns, and the bus's read multiplexer and events (status read as
words, events compared in `dp_clk`). The block RAM change stays, because it
removes 1,119 LUT cells and 620 crossing nets and shortens the commit.

No placement picture is kept, for the reason given in runs/pnr-13.
