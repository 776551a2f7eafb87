# Registered decisions and kept copies in every late unit (commits 7ee65f7 to e91abb8)

The release run and runs/pnr-5 grouped the late sinks of each clock by unit
(runs/release-run). Every group was a wide enable, select or reset net driven
through several LUT levels, or through a long carry chain, with 3 to 9 ns of
routing in the middle. Each unit was reworked on its own, timed out of
context and checked against the model, then the whole design was placed and
routed with the release flow (static placer, anchors, router2 on four
threads):

```
flow/synth.sh build/timing/q3/pnt_top.json
PNR_FLOORPLAN=flow/anchors.py flow/pnr.sh build/timing/q3/pnt_top.json build/timing/q3/seed$seed $seed
```

| change | commit | unit alone, before and after |
|---|---|---|
| parameter-set queue judges a commit over two cycles, read slot registered | 7ee65f7 | (one seed of the whole design: the queue leaves the late list, bus_clk to dp_clk 12.5 to 3.6 ns) |
| acquisition: aligner, frame sync, coarse detector, correlator, CORDIC selects registered | cb21c93 | 120.5 / 116.1 to 129.1 / 129.9 MHz |
| phase generator decides a sub-block start a cycle ahead, solver shift in three steps | 09cb95d | estimator 102.5 / 110.2 to 130.7 / 148.6 MHz |
| slicers register their own bounds, W loads and rotator directions from kept copies | 7b6bd4f | tentative 113.2 / 104.2 to 146.7 / 157.8, final 100.0 / 97.0 to 159.6 / 159.3 MHz |
| receive reset in eleven kept copies per link, transmit framer and FIFO read from registers | e91abb8 | receive link 189.1 to 196.4 MHz, transmit link 226.3 to 261.8 MHz (200 MHz aim) |

The out-of-context figures are on seeds 1 and 2 against a third above the
unit's clock. Intermediate trees were routed on one seed each: the queue
alone (7ee65f7) gave dp_clk 55.82 MHz, and the queue with acquisition and
estimator (09cb95d) 82.31 MHz with 13 late sinks.

## Routed figures, tree e91abb8

| clock | target (MHz) | release run, best seed | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | 64.19 | 72.37 | 74.28 | 81.25 |
| rx_a_sclk | 150 | 123.76 | 152.60 | 151.91 | 154.37 |
| rx_b_sclk | 150 | 117.41 | 137.89 | 129.57 | 145.84 |
| tx_sclk | 150 | 127.78 | 230.10 | 183.79 | 154.82 |
| bus_clk | 50 | 81.70 | 86.75 | 88.43 | 73.73 |

No seed shows a hold violation. Seed 3 was stopped in routing after
28 minutes to free the cores for the next tree. Resources on seed 1:

```
Info: 	          MULT18X18D:     120/    156    76%
Info: 	          TRELLIS_FF:   45959/  83640    54%
Info: 	        TRELLIS_COMB:   59632/  83640    71%
Info: 	        TRELLIS_RAMW:     297/  10455     2%
```

The late dp_clk sinks fell from 732 and 2,533 on seeds 4 and 1 of the release run to
57, 2 and 2:

```
 sinks  worst  from -> to (worst net)
    41  13.60  u_acquisition.cordic -> u_acquisition.cordic (cordic.vy_..._DI[14])
    14  13.82  u_acquisition.sync -> u_acquisition.sync (sync.operand_i_MULT18X18D_B9_P9[6])
     1  13.46  register_bus.queue.read_slot_..._DI_LUT4_Z -> queue.read_slot (seed 2)
```

They are one CORDIC iteration (barrel shift and a 26-bit carry), the frame
sync's inferred squares, whose product crosses to a fabric register, and the
queue's new read-slot register, computed through the advance, the accept and
the slot count. All three are fixed in the next tree: the CORDIC is unrolled
(bb2a214), the squares use the multiplier's own registers and the read slot
is picked between two precomputed outcomes (926eecb).

The receive clocks miss on two kinds of path. On seeds 1 and 4 a lane's
control state machine runs six to seven LUT levels into a clock enable
(7.25 ns on seed 1). On seed 2 the reset copy of the status counters reaches
them over 7.04 ns, because the counters of all eight lanes sit between the
lanes and the datapath. The transmit clock on seed 4 runs from the framer's
take flag to the FIFO's empty register (6.46 ns, 4.4 of it routing).

## What failed or went unchecked

- dp_clk and rx_b_sclk miss on every routed seed.
- dp_clk to rx_a_sclk took 8.72 ns (seed 1) and 6.80 ns (seed 2) against
  6.67 ns. Both paths are dp_reset into the write-side reset synchronizer of
  the receive FIFO; the crossing check now holds such sinks to two periods
  (37a0bfc), and these seeds pass it with the report.
- No release check (netlist smoke, coverage, full-length runs) ran on this
  tree; every unit test, lint, bus-test, lanes-rx, lanes-tx, fourstate and
  top-sim passed on it.

![Placement, seed 4](placement.png)

Tentative path orange, estimator red, final path blue, block buffer green,
smoother cyan, acquisition purple, receive links olive and brown, transmit
link pink, register bus grey. Row 0 is at the top.
