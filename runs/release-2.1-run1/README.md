# Release run of the repaired tree: one seed routes and misses `dp_clk`

Five defects found against the specification changed the RTL and the
release flow: the start block committed again while the loop is stopped
(R87), output enable inside a frame (R88), the crossing FIFOs and the bus
handshakes cleared by the other side's reset between their own clock edges
(R89, R90), losses of a forwarded clock counted (R91), and the SPI pad paths
bounded by the interface budget (R92). The tree was laid out once more to
sign it off with the release checks.

`make release` ran from a clean clone of commit d8775dd with an empty build
folder, an empty HOME and `RELEASE_SEED` 3. It took 59 minutes, ended by
itself, and failed on the closure bar and on the flash image, which is
packed from the committed seed.

| check | result | seconds |
|---|---|---|
| closure-synth | pass, 66,836 TRELLIS_COMB (79%), 51,263 flip-flops, 75 DP16KD, 120 MULT18X18D | 288 |
| timing-closure | fail: seed 1 routed and misses `dp_clk`, seeds 2, 3 and 4 diverged | 1666 |
| release-image | fail: the committed seed 3 has no routed configuration to pack | 0 |
| netlist-smoke | pass, 6,734 label vectors and 2 headers of the product-size netlist equal to the model | 1895 |
| fourstate, fourstate-unreset | pass (245 signals, 0 samples with an unknown bit) | 18, 19 |
| coverage | pass, 99.5% over all testbenches (the top-level testbench alone 98.9%, the listed `sat18` line) | 754 |
| top-sim-full | pass, 514,886 label vectors and 135 headers equal, 2048-QAM 75.682 M labels/s in the ramp, latency 69.521 to 69.590 us | 347 |
| top-sim-outage | pass, 173,764 label vectors and 47 headers equal, resume 463.407 us after the link returns | 132 |

## Place and route

```
seed 1: missed: dp_clk
seed 2: diverged at iteration 94, 414 overused wires
seed 3 (committed): diverged at iteration 45, 5762 overused wires
seed 4: diverged at iteration 52, 3174 overused wires
Closure bar (committed seed 3 and at least one other seed): not met; seeds that close: none
```

HeAP took 209 s and the annealing refinement 739 s on seed 1, and router2
converged at iteration 204 after 579 s. Against runs/pnr-14 (commit
f060a44, the same floorplan and flow before these fixes):

| seed | pnr-14 | this run | placer estimate of `dp_clk` |
|---|---|---|---|
| 1 | diverged at 88, 720 overused | routed at iteration 204 | 67.91 MHz |
| 2 | diverged at 43, 6,498 | diverged at 94, 414 (best 77 at 68) | 81.55 MHz |
| 3 | diverged at 41, 9,480 | diverged at 45, 5,762 (best 1,019 at 19) | 67.83 MHz |
| 4 | diverged at 173, 328 | diverged at 52, 3,174 (best 677 at 26) | 72.49 MHz |

Seed 1, from `closure.txt`:

```
clock                 target  achieved  margin
bus_clk                50.00     59.48   19.0%  ok
dp_clk                 84.01     65.90  -21.6%  FAIL
rx_a_activity_clock   300.03    471.03   57.0%  ok
rx_a_sclk             150.01    174.86   16.6%  ok
rx_b_activity_clock   300.03    478.47   59.5%  ok
rx_b_sclk             150.01    182.65   21.8%  ok
tx_sclk               150.01    183.92   22.6%  ok
hold: no violations reported
19 crossings, 0 over their bound
MISO register to pad           6.06 ns  bound   9.40 ns  ok
MISO valid after SCLK         72.14 ns  bound  75.00 ns  ok
MISO enable after spi_cs_n    55.76 ns  bound  75.00 ns  ok
SCLK and MOSI routes apart     1.18 ns  bound   8.95 ns  ok
```

The worst `dp_clk` path runs in the parameter queue, from its set count
through six LUT levels of the read row into the address of the set memory,
15.17 ns with 13.35 ns of routing. The count sits at (122,54), the row
logic at (120,52) to (120,56), and the row reaches the 17 block RAMs of the
set memory at (102,32) and (96,46) over 2.72 and 3.95 ns. Out of context
the same path placed `dp_clk` at 102.15 and 110.36 MHz (runs of `ooc-bus`
on f060a44), so on the full device it loses most of its time to the spread
of the block RAMs. The recommit of R87 adds one choice to that row
multiplexer, and the path has no earlier routed figure to compare, because
no seed of runs/pnr-13 or pnr-14 routed.

`rx_a_sclk` closes on seed 1 at 174.86 MHz, with 16.6% to spare against
4.0% on the committed seed of release 2.0. It is the first routed figure
with the local reset copies of runs/ooc-lanes-2.1.

## Where the diverged seeds' overuse sits

`flow/net_units.py` on the committed seed's congestion map at its last
iteration:

```
iteration 45: 11728 net bindings on overused wires, 5833 nets
    2751  23.5%  bus/register bus
    1998  17.0%  tentative/equalizer
    1122   9.6%  tentative/own
    1121   9.6%  tentative/rotators
    1030   8.8%  bus/queue
    1093   9.3%  dp_clk    tentative/equalizer      u_mult
     903   7.7%  bus_clk   bus/register bus         stage_coef
     784   6.7%  bus_clk   bus/register bus         read_data
     612   5.2%  bus_clk/dp_clk bus/queue           set_memory
```

Seeds 2 and 4 show the same owners: the tentative equalizer's multipliers
(10.7% and 11.1%), the bus's read multiplexer (10.1%, 8.7%), the staging
registers of `W` (7.0%, 7.7%) and the set memory's address and data
(5.0%, 4.3%). The register bus and the queue still sit inside the tentative
path's window, as in runs/pnr-13 and pnr-14.

`placement.png` is seed 1's placement (tentative path orange, final path
blue, estimator red, register bus grey).

## Verdict and what was not checked

The repaired tree meets every target except `dp_clk` on the one seed that
routes, and the committed seed does not route, so the bar is not met and no
flash image is packed. This is the third four-seed run of the tree after
release 2.0 (runs/pnr-13, runs/pnr-14, this one) and the first in which a
seed routes. The `dp_clk` miss and the divergence have the same cause, the
register bus, its staging registers and the set memory placed among the
tentative path; the next steps listed in the README (the tentative path's
copies of `W`, the spread of its multipliers, the bus's read multiplexer,
and a registered set-memory address) were not taken in this run.

Interface timing on the committed seed could not be taken, so the SPI
budget check ran on seed 1 alone. The boot check did not run, because no
image was packed.
