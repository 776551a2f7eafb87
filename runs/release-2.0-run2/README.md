# Second release run of the second release's design: seed 1 closes, the bar does not

`make release` ran from a clean clone of commit 7c51d7b with an empty build
folder and `RELEASE_SEED` 1. Since the first run (runs/release-2.0-run1) the
synthesis builds no wide muxes, the forwarded clocks and the datapath PLL
reference take dedicated paths, place and route uses three threads per seed
and stops after 100 minutes (runs/pnr-12). The machine was shared with a
`make test` run and a documentation task for part of the time. The run took
112 minutes and failed on the closure bar alone. The committed seed 1
meets every clock, hold and crossing bound, seeds 3 and 4 routed and miss
`dp_clk`, and seed 2 diverged and was stopped at the limit.

| check | result | seconds |
|---|---|---|
| closure-synth | pass | 450 |
| timing-closure | fail, bar not met: seed 1 meets every target, seeds 3 and 4 miss `dp_clk`, seed 2 not routed | 6053 |
| release-image | pass, the flash image packed from seed 1 and the boot check passes on it (intact, erased, cut at four points and one flipped bit) | 65 |
| netlist-smoke | pass, 6,734 label vectors and 2 headers of the product-size netlist equal to the model | 4026 |
| fourstate, fourstate-unreset | pass | 41, 44 |
| coverage | pass, 99.5% of counted lines over all testbenches against 90% (the top-level testbench alone 98.8%, with the one `sat18` line listed in the README) | 1745 |
| top-sim-full | pass, 205,403 label vectors and 55 headers equal to the model | 254 |
| top-sim-outage | pass, 158,123 label vectors and 43 headers equal | 165 |

## Place and route

Resources after packing: 64,434 TRELLIS_COMB (77%), 49,682 flip-flops,
57 DP16KD, 120 MULT18X18D, 8 DCCA and 2 EHXPLLL.

| clock | target (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | 85.38 | not routed | **78.83** | **80.72** |
| rx_a_sclk | 150 | 155.81 | | 160.13 | 166.11 |
| rx_b_sclk | 150 | 178.09 | | 165.98 | 182.65 |
| tx_sclk | 150 | 201.69 | | 235.29 | 236.80 |
| bus_clk | 50 | 80.26 | | 58.34 | 94.65 |
| forwarded clocks into their activity dividers | 300 | 499.00, 479.62 | | 478.47, 478.47 | 516.00, 499.00 |
| hold violations | none | none | | none | none |
| crossings over their bound | none | none of 19 | | none of 19 | none of 19 |
| clock sources on dedicated paths | all | 3 of 3 | | 3 of 3 | 3 of 3 |
| placer estimate of `dp_clk` | | 73.93 | 85.26 | 87.32 | 84.81 |
| placement (HeAP, annealing) | | 344 s, 1,162 s | 382 s, 1,274 s | 367 s, 1,388 s | 309 s, 1,435 s |
| router2 | | 71 iterations, 617 s | 8,694 overused at iteration 63, rising | 259 iterations, 1,376 s | 101 iterations, 647 s |

Seed 1 routed exactly as in its trial (runs/pnr-12): the same iteration
count and the same frequencies, so placement and routing were repeatable
at the same thread count.

Seed 3 misses `dp_clk` on the tentative equalizer's output. The final sum
of one output and its saturation end in the synchronous reset input of the
output register, after a 5.83 ns route across the congested area:

```
 clk-to-q  0.40  0.40 core.datapath.u_tentative.u_equalizer.sum1_i[0]_TRELLIS_FF_Q_29.Q
 routing   5.83  6.22 core.datapath.u_tentative.u_equalizer.sum1_i[0][12] (79,32) -> (74,36)
 routing   0.77 12.40 core.datapath.u_tentative.u_equalizer.u_i_TRELLIS_FF_Q_LSR (77,37) -> (71,37)
 setup     0.29 12.69 core.datapath.u_tentative.u_equalizer.u_i_TRELLIS_FF_Q_56.LSR
```

Seed 4 misses it in the parameter queue. A slot's tag passes the retire
compare, the retire count and the next count into the registered full
flag, with 9.74 ns of routing out of 12.39 ns:

```
 clk-to-q  0.40  0.40 core.register_bus.queue.slot_tag[2]_TRELLIS_FF_Q_1.Q
 routing   2.48  2.88 core.register_bus.queue.slot_tag[2][1] (96,30) -> (96,30)
 routing   1.24  9.36 core.register_bus.queue.count_next_LUT4_Z_D[1] (100,31) -> (100,33)
 setup     0.00 12.39 core.register_bus.queue.writable_LUT4_Z_B_TRELLIS_FF_Q.DI
```

Seed 2 diverged in the same area as the trials' seeds 2 and 4, between the
tentative path, the queue and the register bus:

```
iteration 65: 10210 overused wires, 20544 net bindings on them in 2827 tiles, 9139 nets
  x  80- 87  y  24- 31  1023
  x  72- 79  y  32- 39  875
congested nets by the first levels of their name: core.datapath.u_tentative 7473, core.datapath.u_final 1992, core.datapath.u_buffer 1581, core.register_bus.queue 1251, ...
```

So both misses and the divergence sit where the register bus and the queue
are placed inside the tentative path (floorplan chapter). Seed 1's margins
are thin, 1.6% on `dp_clk` and 3.9% on `rx_a_sclk`.

`placement.png` is seed 1's placement (tentative path orange, final path
blue, estimator red, register bus grey).

## Full-length runs

| phase | mode | labels/s per stream | latency |
|---|---|---|---|
| `top-sim-full` steady, eight blocks | 256-QAM | 75.682 M | 69.522 to 69.580 us |
| `top-sim-full` steady, eight blocks | 2048-QAM | 75.682 M | 69.512 to 69.572 us |
| `top-sim-full`, every phase but the lost link | the case's modes | 75.610 to 75.752 M | 69.512 to 69.581 us |
| `top-sim-outage` | 256-QAM | 76.105 M in its steady phase | 69.502 to 69.577 us, resume 480.561 us after a 1 ms outage of link A |

`top-sim-full` resumed 455.917 us after link B returned, and both runs
started their output 451.4 and 455.4 us after the links started. Rates,
latencies and resume times differ from those of the first run by at most
30 ns or 0.001 M labels/s.

## Against the first run

| | first run (09babc6) | this run (7c51d7b) |
|---|---|---|
| seeds routed | none within 45 minutes | 1, 3, 4 (seed 2 diverged) |
| committed seed 1 | diverged after iteration 50 | 85.38 MHz `dp_clk`, every target met |
| clock sources | pad nets on the primary network, reference over fabric | all on dedicated paths |
| netlist-smoke | failed one decoder rule (no header in a 10 us phase) | pass, 6,734 label vectors and 2 headers |

## Not met, and next

The closure bar (the committed seed and one of the three others) is not
met, so release 2.0 is not made from this run. Both misses are single long
routes through the area where HeAP puts the register bus and the parameter
queue. The next attempt is to fix both paths in the RTL (the queue's full
flag from registered terms, as its read slot was in runs/pnr-11, and the
equalizer's saturation ahead of the output register) and to narrow the
path from the staging registers into the queue so that the bus logic can
sit near its pins. None of these was tried in this run.

One floorplan trial followed the run, on its netlist. A `--pre-place` script
put the 1,969 logic and flip-flop cells of the register bus's `bus_clk` side
(without the queue, the handshakes and carry cells) into a region of
columns 2 to 40 and rows 2 to 20, next to the SPI pins at columns 9 to 11 of
row 0, and seeds 1 to 4 were placed side by side. HeAP's analytic placement
stalled: after 20 minutes the seeds had done 2 to 7 of its iterations,
against about 25 in 5 to 6 minutes without the region, and the runs were
stopped. A region is therefore no quicker route than the RTL change.

## Not checked

Seed 2 has no timing report, because it did not finish routing. The netlist
smoke test ran the synthesis output that nextpnr read, not the routed
netlist, so routing delays are not simulated anywhere. Nothing was measured
on a board.
