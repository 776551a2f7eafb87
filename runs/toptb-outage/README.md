# Top-level run: link A lost for 1 ms at product sizes

We ran the top-level testbench at N = 4096, D = 256, S = 768 with link A's
forwarded clock and data stopped for 1 ms in mid-block and returning at
-90 ppm with a new drift (tests/cases/top-outage.txt), to show that
corrected output resumes within the 2 ms limit without the board controller
and that nothing from before the loss leaves valid.

```
make top-sim-outage
```

Taken on commit 2c1c5fa, Verilator 5.046, 340,148 dp_clk cycles
simulated in about four minutes.

```
     phase         start us length us   outputs  skipped   lat min   lat max resume us   rate M/s
0    start              0.0     640.0     11941        0    69.461    69.512   455.330     75.733
1    steady           640.0     200.0     15184        0    69.460    69.512         -     76.103
2    lose             840.0    3200.0    131000        0    69.458    69.526   480.496     40.813

top-sim-outage: model loop loads 2, pilot check faults 0, new searches 0
top-sim-outage: 158125 label vectors compared, 158125 matched, 0 errors
```

| figure | measured | limit |
|---|---|---|
| resume, link return to first valid label | 480.5 us | 2 ms |
| resume from power-up (first start) | 455.3 us | |
| pin-to-pin latency | 69.46 to 69.53 us | 120 us |
| labels compared with the model | 158,125, all equal | |

The resume time is dominated by lane centring at the product dwell (about
258 us, doc/lanes.rst), then frame sync and acquisition (about two frames)
and the buffer delay. The pairing skew after the return was one symbol.

Not checked here: an outage on both links at once, and an outage that ends
inside a preamble.

## Run again with pilot training and the pilot check

The same target on the tree with pilot training and the pilot agreement
check (run model-tracking) gave the same figures to within 0.02 us:

```
     phase         start us length us   outputs  skipped   lat min   lat max resume us   rate M/s
0    start              0.0     640.0     11938        0    69.493    69.538   455.360     75.725
1    steady           640.0     200.0     15187        0    69.491    69.544         -     76.105
2    lose             840.0    3200.0    131000        0    69.485    69.549   480.514     40.813

top-sim-outage: model loop loads 2, pilot check faults 0, new searches 0
top-sim-outage: 158125 label vectors compared, 158125 matched, 0 errors
```

The first frame after each loop start settled at 256-QAM, so the check held
no block back. The specification budgets one more frame (51.2 us) for a
first frame that has not settled, which gives 586 us against the 2 ms limit.
