# Fourth release run of the second release's design: one seed closes with room

`make release` ran from a clean clone of commit ebb5ebb with an empty build
folder and `RELEASE_SEED` 1. Against the third run (runs/release-2.0-run3)
the register bus no longer hands the 544 staging bits of `W` to the queue in
parallel. The `COMMIT` write copies them four words per `bus_clk` cycle into
a shift register that the queue reads, so 68 wires run from the staging
registers towards the queue (review row R69). `make test` passed on the same
tree (42 of 42) before the run.

Seed 3 routed and meets every clock, hold, crossing bound and clock source,
with 11.4% to spare on `dp_clk`. Router2 diverged on seeds 1 and 2, which
were stopped by hand once their overuse had passed 2,700 wires and was still
rising. Seed 4 was stopped by mistake 17 minutes into its placement, with a
process of the third run, and was started again by hand with the same
command, netlist and flow settings. Its router2 came down to 11 overused wires at iteration 149 and then rose again, to 1,054 at iteration 274, where it was stopped. The release checks beside place
and route were stopped with seeds 1 and 2, because the next run repeats them.

| check | result |
|---|---|
| closure-synth | pass |
| timing-closure | fail, bar not met: seed 3 meets every target, seeds 1, 2 and 4 diverged |
| other release checks | stopped unfinished |

## Place and route

Resources after packing: 65,513 TRELLIS_COMB (78%), 49,728 flip-flops,
57 DP16KD, 120 MULT18X18D, 8 DCCA and 2 EHXPLLL. The commit copy adds about
550 flip-flops and 400 LUTs (ooc-bus: 2,427 LUT4 and 3,858 flip-flops against
2,019 and 3,310).

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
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
| placement (HeAP, annealing) | | 282 s, 1,080 s | 306 s, 1,348 s | 311 s, 1,360 s | 248 s, 1,568 s |
| router2 | | 3,024 overused at iteration 85, rising, stopped | 2,783 at 96, rising, stopped | 249 iterations, 1,582 s | 11 overused at iteration 149, 1,054 at 274, rising, stopped |

Seed 3's worst `dp_clk` path runs inside the pilot check, with 8.57 ns of
routing in 10.68 ns.

The register bus moved. Its overuse on seeds 1 and 2 sat at columns 104 to
119 and rows 48 to 63, next to the transmit bank, where the third run had it
at columns 80 to 95. The congested nets were still the tentative path's and
the bus logic's, now led by the copy multiplexer:

```
seed 1, iteration 85: 3024 overused wires, 6081 net bindings on them in 981 tiles, 2888 nets
  x 104-111  y  56- 63  661
  core.datapath.u_tentative 2333, core.register_bus.copy_data 1167, core.register_bus.irq 694,
  core.register_bus.stage_mode 333, ...
```

So the narrower path let HeAP move the bus logic out of the middle of the
tentative path but not to its pins on the top edge. It is still pulled to
the right by the handshakes, the transmit link's controls and the image
next to the queue.

`placement.png` is seed 3's placement (tentative path orange, final path
blue, estimator red, register bus grey).

## Next

Seed 3 is committed as the release seed (commit b00cf9d), and the release
run is repeated on the same netlist (runs/release-2.0-run5).

## Not checked

Seeds 1, 2 and 4 have no timing report. The netlist smoke test, coverage, the
four-state runs and the full-length simulations did not run to the end on
this tree.
