# Release 1.0 run on the tree of commit 42e4eb3

`make release` was started from a clean clone with an empty build folder on
commit 42e4eb3 and ran for 63 minutes. Two of its checks failed on the
checks themselves, not on the design: the four-state run stopped on a
simulation assertion of the parameter-set queue that compared two unknown
values before the first reset, and the coverage report stopped on a stale
exclusion count for the solver. Both were fixed (8c86cae, 46aa481), and
`fourstate`, `coverage` and `release-image` were run again in the same clone
on commit 46aa481, whose synthesized RTL is that of 42e4eb3 (the assertion is
simulation only). Seed 4, the only seed that meets every clock, became the
committed seed (`RELEASE_SEED`), so the image was packed again from it.

```
make release                      # on 42e4eb3
python3 tests/run_checks.py fourstate coverage release-image   # on 46aa481
python3 flow/release_summary.py --build build --seeds "1 2 3 4" --release-seed 4 ...
```

## What ran

| check | result | time | figure |
|---|---|---|---|
| timing-closure | fail | 50.5 min | seed 4 meets every clock; seeds 1 and 2 miss tx_sclk; seed 3 not routed (below) |
| release-image | pass | 69 s, 65 s | primary and golden images packed from seed 1, then again from seed 4; the flash image boots the primary, and the golden image when the primary is erased, cut at four points or has a flipped bit |
| netlist-smoke | pass | 47 min | 7,192 label vectors equal to the model, transmit decoder aligned |
| fourstate, first run | fail | 27 s | the queue's read-slot assertion on two unknown values before the first reset |
| fourstate | pass | 24 s | 235 control outputs and pins, 16,840 samples, no unknown bit after reset |
| fourstate-unreset | pass | 36 s | the register left without reset is reported |
| coverage, first run | fail | 11 min | 99.5% of counted lines, every file at 90% or more; the solver's exclusion listed two lines where one is left |
| coverage | pass | 233 s | 99.5% of counted RTL lines over all testbenches, every file at 90% or more; 97.2% with the listed exclusions counted as missed |
| top-sim-full | pass | 123 s | 123,970 label vectors equal to the model |
| top-sim-outage | pass | 122 s | 158,125 label vectors equal to the model |

The times were taken on a machine shared with other place and route runs.
`summary.md` is the summary that `flow/release_summary.py` wrote after the
second runs.

## Full-length simulations

```
     phase         start us length us   outputs  skipped   lat min   lat max resume us   rate M/s
1    steady           640.0     410.0     31030        0    69.515    69.571         -     75.687
4    lose            1790.0     900.0     24961        0    69.508    69.571   481.881     27.414
top-sim-full: 123970 label vectors compared, 123970 matched, 0 errors

2    lose             840.0    3200.0    131000        0    69.485    69.549   480.514     40.813
top-sim-outage: 158125 label vectors compared, 158125 matched, 0 errors
```

| target | specification | figure |
|---|---|---|
| symbol rate | 80 MBd per stream | 75.69 M labels/s per stream over the steady phase (3875 of 4096 symbols carry data, at the far end's 80 MBd less 35 ppm) |
| pin-to-pin latency | under 120 us | 69.49 to 69.57 us |
| resume after a lost link | within 2 ms | 480.5 us after a 1 ms outage of link A, 481.9 us after link B was lost |

## Place and route

```
flow/synth.sh build/timing/closure/pnt_top.json
PNR_FLOORPLAN=flow/anchors.py flow/pnr.sh build/timing/closure/pnt_top.json build/timing/closure/seed$seed $seed
```

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 (committed) |
|---|---|---|---|---|---|
| dp_clk | 84 | 92.77 | 92.24 | not routed | 85.68 |
| rx_a_sclk | 150 | 178.79 | 168.80 | not routed | 182.75 |
| rx_b_sclk | 150 | 171.88 | 189.50 | not routed | 182.52 |
| tx_sclk | 150 | **148.68** | **131.98** | not routed | 180.96 |
| bus_clk | 50 | 80.04 | 77.64 | not routed | 62.19 |
| rx_a_clk, rx_b_clk (edge) | 300 | 452.08, 475.51 | 478.47, 470.59 | not routed | 459.56, 479.62 |
| hold violations | none | none | none | not routed | none |
| crossings over their bound | none | none | none | not routed | none |
| router2 | | 129 iterations, 453 s | 131, 455 s | stopped at 45 min, 69 wires overused after 681 iterations | 294, 834 s |

```
Info: 	              DP16KD:      57/    208    27%
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   46890/  83640    56%
Info: 	        TRELLIS_COMB:   60636/  83640    72%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

The committed seed meets every clock, hold and every crossing bound. The
issue's bar, the committed seed and at least one of the three others, is not
met: seeds 1 and 2 miss tx_sclk, and seed 3 did not route. The worst
crossing of each pair is within its bound on all three routed seeds without
the routed report (bus_clk to dp_clk 3.78 to 5.61 ns against 11.90 ns,
dp_clk to the receive clocks 3.60 to 4.87 ns against 6.67 ns).

dp_clk now closes on every routed seed, with 2 to 10% to spare, against
56.75 to 64.19 MHz in the previous release run. On seed 4 its latest sinks
are the smoother's issue control (11.58 ns) and the acquisition's pilot
rotation products (11.09 ns).

tx_sclk fails on two kinds of path:

```
seed 1
 clk-to-q  0.40   0.40 core.tx_link.load_TRELLIS_FF_DI_Q_TRELLIS_FF_Q   (gearbox load)
 routing   2.96   4.23 core.tx_link.combined_LUT4_Z_11_C_LUT4_D_Z[1]
 routing   2.02   6.43 core.tx_link.combined_LUT4_Z_15_D_LUT4_Z_D_LUT4_D_1_Z[2]
 setup     0.00   6.73 core.tx_link.combined_LUT4_Z_20_D_TRELLIS_FF_Q
seed 2
 clk-to-q  0.40   0.40 core.tx_clock_sync.reset_out_TRELLIS_FF_Q
 routing   6.89   7.29 core.tx_clock_reset
 setup     0.29   7.58 core.register_bus.tx_idle_TRELLIS_FF_DI   (the framer's idle register)
```

The gearbox load and fill reach all eight lanes through one shared shift
decode, and the transmit start-up reset is a single flip-flop whose net
spans the framer and the lanes. Kept copies of both, per lane and per pair of
lanes, are the next step. They were committed after this run (f896a3c) and
reverted before the release.

Router2 did not converge on seed 3: its overuse fell to a handful of wires
and rose again, as on two seeds of the run before (runs/pnr-7). `pnr.sh`
stopped it after 45 minutes.

## What failed or went unchecked

- tx_sclk on seeds 1 and 2, and seed 3 unrouted: the closure bar of two
  seeds is not met.
- The first runs of fourstate and coverage failed on the checks and were run
  again on a later commit with the same synthesized RTL, as above.
- netlist-smoke ran the netlist synthesized at the short-frame sizes of
  `top-sim`, not the product-size netlist that was placed and routed.
- Where router2's overuse sits on seed 3 was not measured.

![Placement, seed 4](placement.png)

Tentative path orange, estimator red, final path blue, block buffer green,
smoother cyan, acquisition purple, receive links olive and brown, transmit
link pink, register bus grey. Row 0 is at the top.
