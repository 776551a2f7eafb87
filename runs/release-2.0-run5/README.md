# Release 2.0 run: the committed seed closes, no second seed routes

`make release` ran from a clean clone of commit b00cf9d with an empty build
folder and `RELEASE_SEED` 3. The RTL is that of the fourth run
(runs/release-2.0-run4, commit ebb5ebb), whose seed 3 closed every target
while seeds 1, 2 and 4 diverged in router2. Commit b00cf9d made seed 3 the
committed seed, so the run repeats place and route on the same netlist and
checks whether a second seed closes as well. It took 105 minutes, with seeds 1, 2 and 4 stopped by hand, and failed on the closure bar alone.

Placement and routing repeated exactly. Each seed's placer estimate and
router2's overuse at every iteration shown below match the fourth run, and
seed 3 routed to the same frequencies. Seeds 1 and 2 diverged as before and
were stopped by hand at iterations 84 and 89, with 2,942 and 1,998 overused wires, the same as the fourth run at those iterations. Seed 4 was stopped by mistake during its
placement, with a process of the fourth run that had the same command line,
and was started again by hand 16 minutes after the others with the same
command. Its router2 went through the same 264 iterations as the fourth run's seed 4, down to 11 overused wires at iteration 149 and up to 559 at iteration 264, and it was stopped there.

| check | result | seconds |
|---|---|---|
| closure-synth | pass | 643 |
| timing-closure | fail, bar not met: the committed seed 3 meets every target, seeds 1, 2 and 4 diverged | 3236 |
| release-image | pass, the flash image packed from seed 3 and the boot check passes on it (intact, erased, cut at four points and one flipped bit) | 91 |
| netlist-smoke | pass, 6,734 label vectors and 2 headers of the product-size netlist equal to the model | 4120 |
| fourstate, fourstate-unreset | pass | 33, 37 |
| coverage | pass, 99.5% of counted lines over all testbenches against 90% (the top-level testbench alone 98.8%, with the one `sat18` line listed in the README) | 1080 |
| top-sim-full | pass, 205,403 label vectors and 55 headers equal to the model | 217 |
| top-sim-outage | pass, 158,123 label vectors and 43 headers equal | 161 |

## Place and route

Resources after packing: 65,513 TRELLIS_COMB (78%), 49,728 flip-flops,
57 DP16KD, 120 MULT18X18D, 8 DCCA and 2 EHXPLLL.

| clock | target (MHz) | seed 1 | seed 2 | seed 3 (committed) | seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | not routed | not routed | 93.61 | not routed |
| rx_a_sclk | 150 | | | 155.98 | |
| rx_b_sclk | 150 | | | 176.21 | |
| tx_sclk | 150 | | | 192.57 | |
| bus_clk | 50 | | | 77.93 | |
| forwarded clocks into their activity dividers | 300 | | | 516.53, 516.00 | |
| hold violations | none | | | none | |
| crossings over their bound | none | | | none of 19 | |
| clock sources on dedicated paths | all | | | 3 of 3 | |
| placer estimate of `dp_clk` | | 66.45 | 78.61 | 75.02 | 77.28 |
| placement (HeAP, annealing) | | 295 s, 934 s | 291 s, 1,329 s | 297 s, 1,147 s | 270 s, 1,461 s |
| router2 | | 2,942 overused at iteration 84, rising, stopped | 1,998 at 89, rising, stopped | 249 iterations, 1,421 s | 11 overused at iteration 149, 559 at 264, rising, stopped |

Seed 3's worst `dp_clk` path runs inside the pilot check (10.68 ns, 8.57 ns
of it routing), and its worst `rx_a_sclk` path is a reset copy into a lane's
error counter with 6.02 ns of routing. Placement and router times differ
from the fourth run's because the machine was loaded differently, while
the placements and routes did not.

## Full-length runs

| phase | mode | labels/s per stream | latency |
|---|---|---|---|
| `top-sim-full` steady, eight blocks | 256-QAM | 75.682 M | 69.522 to 69.580 us |
| `top-sim-full` steady, eight blocks | 2048-QAM | 75.682 M | 69.512 to 69.572 us |
| `top-sim-full`, every phase but the lost link | the case's modes | 75.610 to 75.752 M | 69.512 to 69.581 us |
| `top-sim-outage` | 256-QAM | 76.105 M in its steady phase | 69.502 to 69.577 us, resume 480.561 us after a 1 ms outage of link A |

`top-sim-full` resumed 455.917 us after link B returned. Every figure of
both runs equals that of the second run (runs/release-2.0-run2).

## Release 2.0

The closure bar, the committed seed and one of the other three, is not met,
for the fifth time on this design. The runs and the fix that each tried:

| run | commit | fix tried | seeds that close |
|---|---|---|---|
| 1 | 09babc6 | | none routed within 45 minutes |
| 2 | 7c51d7b | no wide muxes, dedicated clock paths, 100-minute limit | 1 (85.38 MHz) |
| 3 | 596f242 | equalizer output stage, registered queue flags | none |
| 4 | ebb5ebb | commit copy of `W` through 68 wires | 3 (93.61 MHz) |
| 5 | b00cf9d | seed 3 committed | 3 (93.61 MHz) |

Each fix went at the cause that the run before it showed, and the cause that
remains is the same in every run: the register bus's logic placed next to
or inside the tentative path, where router2 cannot clear the overuse. So
release 2.0 goes out from this run with the miss listed in the README, and
its flash image is packed from seed 3.

`placement.png` is seed 3's placement (tentative path orange, final path
blue, estimator red, register bus grey).

## Not checked

Seeds 1, 2 and 4 have no timing report. The netlist smoke test ran the
synthesis output that nextpnr read, not the routed netlist, so routing
delays are not simulated anywhere. Nothing was measured on a board.
