# Router2 on the second release's design: wide muxes out, clock paths in

The first release run of the second release's design (runs/release-2.0-run1)
routed no seed. Before running the release again we placed and routed single
seeds of the same RTL (commit fea1c76) to find what made router2 diverge. Each
run used `flow/anchors.py`, HeAP, router2 and the project LPF, without a time
limit, and several ran side by side on the machine, two or three threads each.
A run that was plainly diverging was stopped.

## Cause

On every seed that did not converge, the overused wires sat in one area of
the right half of the die, columns 80 to 103 and rows 24 to 55, and the
congested nets were those of the tentative path and the register bus. The
placement of seed 1 shows why the two meet there. The register bus's logic
in `bus_clk` (SPI slave, staging registers, read multiplexer, event compare)
has 703 nets into the parameter queue and 350 into the handshakes, and the
queue has 611 nets into the tentative path and 547 into the final path. So
the queue sits between the two paths and the bus logic sits next to the
queue, in the middle of the tentative path, far from the SPI pins on the top
edge:

| placement, seed 1 | cells | columns (10th to 90th percentile) | rows |
|---|---|---|---|
| register bus, `bus_clk` side, with wide muxes | 2,637 | 93 to 118 | 31 to 53 |
| parameter queue, with wide muxes | 2,882 | 78 to 115 | 23 to 54 |
| register bus, `bus_clk` side, without | 2,804 | 83 to 101 | 25 to 53 |
| parameter queue, without | 2,714 | 76 to 106 | 20 to 55 |

The full-device synthesis was the only one of the project's syntheses that
still built wide-function muxes (`PFUMX`, `L6MUX21`); the out-of-context runs
already used `synth_ecp5 -nowidelut`. Of its 2,045 wide muxes about 270 were
in the register bus and the queue (read multiplexer, event compare, queue
status and read slot). Without them the netlist has 21,958 LUT4 against
22,168 LUT4 and 1,955 `PFUMX`, and seed 1, which diverged with them, routed.

## Runs

| netlist | seed | placer estimate of `dp_clk` | router2 | result |
|---|---|---|---|---|
| wide muxes | 1 | 74.61 MHz | 187 overused at iteration 49, 621 at 80, stopped at 83 with 816 | diverged |
| without | 1 | 72.27 MHz | converged at iteration 181, 2,805 s in all | every clock, hold and crossing met, `dp_clk` 91.99 MHz |
| without | 2 | 82.22 MHz | 149 at iteration 93, stopped at 115 with 457 | diverged |
| without | 3 | 69.47 MHz | converged at iteration 97 | `rx_a_sclk` 139.92 MHz against 150, the rest met |
| without | 4 | 71.00 MHz | 435 at iteration 40, stopped at 80 with 3,575 | diverged |
| without, static placer | 1 | 63.06 MHz | 6 overused at iteration 106, stopped | not finished |
| without, with the dedicated clock paths | 1 | 73.93 MHz | converged at iteration 71, 2,077 s in all | every clock, hold and crossing met, `dp_clk` 85.38 MHz |
| without, with the dedicated clock paths | 2 | 85.26 MHz | 796 at iteration 33, stopped at 43 with 1,770 | diverged |

Placement took most of each run, 258 to 396 s of HeAP and 1,031 to 1,473 s
of annealing refinement. With `--parallel-refine` the whole placement of the
wide netlist's seed 1 took 842 s and gave a placer estimate of 79.38 MHz, but
with 7% more wire; it was not routed. `--placer-heap-beta 0.7` gave the
same placement as the default on both netlists, so it was dropped. The
static placer's estimate of `dp_clk` was 63 MHz.

Seed 1 without wide muxes, from its log:

```
Info:     iter=181 wires=1166793 overused=0 overuse=0 archfail=0
Info: Max frequency for clock                 '$glbnet$dp_clk': 91.99 MHz (PASS at 84.01 MHz)
Info: Max frequency for clock              '$glbnet$rx_a_sclk': 170.30 MHz (PASS at 150.01 MHz)
19 crossings, 0 over their bound
```

The same seed with the dedicated clock paths of runs/clock-paths, checked
with `flow/check_clock_sources.py` on the routed netlist:

```
Info: Max frequency for clock   '$glbnet$rx_a_sclk': 155.81 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock      '$glbnet$dp_clk': 85.38 MHz (PASS at 84.01 MHz)
ok    reference                  ref_clk$tr_io > clock_gen.link_pll, and clock_gen.link_pll.CLKOS2 > clock_gen.dp_reference_buffer > clock_gen.dp_pll
3 clock sources, 0 wrong (routes of 4 nets checked)
```

`placement.png` is that placement (register bus grey, tentative path
orange, final path blue, estimator red).

## What changed

`flow/synth.sh` builds no wide muxes (commit d35fa60), and the dedicated
clock paths went in (commit 7c51d7b). Place and route runs three threads per
seed, as the clock-path run above did, and its limit went from 45 to 100
minutes, because the annealing refinement alone takes up to 33 minutes.

## Not fixed

Wide muxes were only part of the cause. Seeds 2 and 4 still diverged in the
same area without them, and seed 3 routed but missed `rx_a_sclk` on a lane
alignment path of six LUT levels (7.15 ns, 5.67 ns of it routing). The
register bus still lands inside the tentative path. Moving it towards its
pins needs the 611-bit path from the staging registers to the queue to be
narrower, for example a commit that copies one coefficient per cycle, and
that changes the queue's timing at the interface; it was not tried. The
`rx_a_sclk` path was not changed either.
