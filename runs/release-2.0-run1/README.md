# First release run of the second release's design: no seed routed in time

`make release` ran from a clean clone of commit 09babc6 with an empty build
folder and `RELEASE_SEED` 1, as the release 2.0 run. It took 93.5 minutes
and failed. The machine was shared with other work during the run (model
runs, a CI run and a second place and route). Routing ran out of the
45-minute limit of `flow/pnr.sh`, because placement took most of it and
router2 needed far more iterations than on release 1.1 (80 to 144 there).
Each seed's placement had two parts, the analytic placement (HeAP, 302 to
470 s) and the annealing refinement that follows it (1,340 to 1,947 s), so
routing began 28 to 40 minutes into the run. An earlier version of this
record gave only the HeAP times as the placement time, and so wrongly put
the whole delay on routing.

| check | result | seconds |
|---|---|---|
| closure-synth | pass | 572 |
| timing-closure | fail, no seed finished routing | 2701 |
| release-image | fail, no routed seed 1 to pack | 0 |
| netlist-smoke | fail, 2,989 label vectors equal to the model and one check error (below) | 3538 |
| fourstate, fourstate-unreset | pass | 26, 28 |
| coverage | pass, 99.5% over all testbenches | 950 |
| top-sim-full | pass, 205,403 label vectors and 55 headers equal to the model | 251 |
| top-sim-outage | pass, 158,124 label vectors and 43 headers equal | 243 |

## Place and route

Resources after packing, against release 1.1: 64,731 TRELLIS_COMB (60,746),
49,607 flip-flops (47,129), 57 DP16KD and 120 MULT18X18D (unchanged). The
placer's estimate of `dp_clk` was 82.41, 80.16, 79.38 and 73.59 MHz on seeds
1 to 4. Where router2 stood at the limit:

| seed | last iteration | overused wires | trend |
|---|---|---|---|
| 1 | 100 | 1342 | fell to 181 at iteration 50, then rose (403 at 80, 687 at 90) |
| 2 | 8 | 3612 | placement ran longest, little routing time left |
| 3 | 76 | 144 | falling (201 at 30, 92 at 70) |
| 4 | 60 | 309 | level (276 at 30, 254 at 50) |

Every seed's overused wires sit in one window, x 96 to 103 and y 40 to 47
(`flow/congestion_report.py` on each seed's last map), among the register
bus's event compare (`core.register_bus.irq`), the transmit reset
synchronizer's input (`resets.tx_sync.reset_in`), the register bus's
staging and response nets and the tentative path:

```
iteration 100: 1342 overused wires, 2689 net bindings on them in 680 tiles, 1610 nets
  x  96-103  y  40- 47  407
congested nets by the first levels of their name: core.datapath.u_tentative 924, core.register_bus.irq 529, resets.tx_sync.reset_in 297, core.register_bus.queue 156, ...
```

The same window held the overuse of the dedicated clock-path attempt
(runs/clock-paths), whose seeds 1 and 2 diverged as seed 1 did here, so that
divergence was not caused by the clock change alone: the second release's
logic (the pilot check in the tentative path, the header entry and the
larger queue status) brings the tentative path and the register bus into
one crowded region. The fix for the next run goes into the floorplan or the
design at that window, and the run is to be repeated on a machine without
other work. No placement picture is kept, because no seed wrote a routed or
placed design before the limit.

## Netlist smoke test

The product-size netlist matched the model on all 2,989 label vectors. The
one error is the top-level decoder's rule that a phase which compares labels
must read a header, and the case's steady phase lasted 10 us, less than a
frame (51 us), so no header fell inside it. The case now runs a 60 us steady
phase. The same netlist simulation (the release run's build of commit
09babc6's synthesis output) rerun with the new case after the release run
passed: 6,733 label vectors and 2 headers equal to the model, in 6.0
minutes.

```
netlist-smoke: 2 headers read, 2 equal to the model's, 6733 label vectors checked against their header, 0 headers whose block the final path did not read in the loop
netlist-smoke: 6733 label vectors compared, 6733 matched, 0 errors
netlist-smoke passed
```

## Full-length runs

| phase | mode | labels/s per stream | latency |
|---|---|---|---|
| `top-sim-full` steady | 2048-QAM | 75.682 M | 69.525 to 69.580 us |
| `top-sim-full`, every phase but the lost link | the case's modes | 75.608 to 75.752 M | 69.519 to 69.590 us |
| `top-sim-outage` | 256-QAM | 76.114 M | 69.496 to 69.561 us, resume 480.537 us after a 1 ms outage of link A |

## Not checked

No seed was timed, so neither hold nor the crossing bounds were checked on
this design, and the bitstream, the flash image and the boot check of
release 2.0 do not exist yet. The interface timing chapter still holds the
figures of release 1.1.
