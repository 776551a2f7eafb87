# Routing demand of the congested window

Router2 diverged on seeds 1, 2 and 4 of the last two release runs of the
second release's design (runs/release-2.0-run4, runs/release-2.0-run5), always
on the right half of the die around the tentative path's multiplier row 58.
We looked for where that demand comes from, without placing or routing
anything new. The figures come from two syntheses of releases 1.1 (commit
960c7a4) and 2.0 (commit b00cf9d) with their hierarchy kept, from the
netlist and the router2 maps of the release runs 3 to 5, and from the routed
seed 3 of run 5, the only seed of this design that routed.

## Cause

About half of the overuse at the last iteration of each diverging seed is
on nets of the register bus, which holds 3,640 of the design's 59,705 LUT
cells. Most of the rest belongs to the tentative path's equalizer and to
the five copies of `W` that run from the queue into the equalizer. The
pilot check, which accounts for half of the growth since release 1.1, owns
no overuse at all, and seed 3 placed it at the far left of the die.

The bus logic does not sit near its SPI pins (columns 9 to 13 on the top
edge, five nets). It is pulled to the right by 620 nets from the commit
image and the staging registers into the queue's slot RAM, and by the 316
bits of the status snapshot in the `dp_clk` handshake, whose sources include
the receive links' status counters. The queue sits between the two paths
(around column 100, row 35 on seed 3) because its 1,158 output registers
feed `W` to both. The bus logic then gathers around the queue and spreads
down into rows 48 to 63 beside the anchored multipliers. Seed 3 has 937 of
the register bus's 3,361 cells and 2,151 LUT cells in all in columns 96 to
119 and rows 48 to 63.

## What was run

```
flow/unit_synth.sh build/units/pnt_top.json                  # b00cf9d tree, 8 min
flow/unit_synth.sh build/units/pnt_top.json                  # same script in a checkout of 960c7a4
flow/unit_stats.py build/units/pnt_top.json --old <1.1 netlist> --depth 6
flow/net_units.py pnt_top.json --congestion seed1.congestion/map seed2.congestion/map seed4.congestion/map
flow/net_units.py pnt_top.json --placed seed3.routed.json --crossing bus_clk dp_clk
flow/net_units.py pnt_top.json --chains
flow/congestion_report.py seed1.congestion/map                # wire types
```

`flow/unit_synth.sh` reads the sources as `flow/synth.sh` does, adds
`--keep-hierarchy` to `read_slang` (which otherwise flattens the design as
it elaborates it, so `synth_ecp5 -noflatten` alone gives a flat netlist) and
runs `synth_ecp5 -nowidelut -noflatten`. Both releases were synthesized with
`-nowidelut`, so the counts compare. Release 1.1's own synthesis used wide
muxes. `flow/unit_stats.py` sums the cells of every instance path and counts
a LUT cell as nextpnr's `TRELLIS_COMB` does: one per LUT4, two per CCU2C and
six per TRELLIS_DPR16X4. `flow/net_units.py` works on the flat netlist that
nextpnr read. A register or memory gets its unit from the source file of its
process and the scope of its name, a LUT or carry cell gets the unit, clock
and register name of the nearest registers it feeds, and a net belongs to its
driver. The run-5 netlist and routed seed 3 were used for the placement
figures, the run-3 netlist (596f242) for the run-3 maps.

Synthesis without flattening cannot optimize across module boundaries, so
its totals are higher than those of the release netlists:

| netlist | LUT4 | CCU2C | DPR16X4 | LUT cells | FF | PFUMX, L6MUX21 |
|---|---|---|---|---|---|---|
| 1.1, flat, its own options | 20,250 | 15,915 | 297 | 53,862 | 47,129 | 1,739, 31 |
| 1.1, flat, `-nowidelut` | 20,200 | 15,916 | 297 | 53,814 | 47,129 | |
| 1.1, hierarchy kept, `-nowidelut` | 21,136 | 16,061 | 297 | 55,040 | 48,333 | |
| 2.0, flat (the release netlist) | 23,895 | 16,364 | 299 | 58,417 | 49,728 | |
| 2.0, hierarchy kept | 24,975 | 16,468 | 299 | 59,705 | 51,155 | |

The flat 2.0 synthesis gave exactly the cell counts of the release run's
netlist, and the totals of `flow/unit_stats.py` equal those of yosys's
`stat` on every hierarchical netlist. nextpnr reports 65,513 and 60,746
`TRELLIS_COMB` for 2.0 and 1.1. On 2.0 the difference to the synthesis is
almost all carry-chain feed cells, one feed-in and at least one feed-out
CCU2C, which nextpnr adds to each of the 1,764 chains (7,092 `TRELLIS_COMB`,
10.8% of all). The 6,884 of 1.1 were not broken down.

## Growth by unit

| unit | LUT cells 1.1 | LUT cells 2.0 | growth | FF 1.1 | FF 2.0 | growth | CCU2C 2.0 | DPR16X4 2.0 | DP16KD 2.0 | MULT 2.0 |
|---|---|---|---|---|---|---|---|---|---|---|
| tentative path | 13,360 | 14,074 | +714 | 11,523 | 11,880 | +357 | 5,837 | 0 | 0 | 48 |
| of which equalizer | 2,824 | 3,080 | +256 | 1,808 | 1,640 | -168 | 1,112 | 0 | 0 | 48 |
| rotators (receive, two transmit banks) | 9,414 | 9,414 | 0 | 4,838 | 4,838 | 0 | 4,514 | 0 | 0 | 0 |
| slicers (4) | 472 | 940 | +468 | 384 | 604 | +220 | 168 | 0 | 0 | 0 |
| delay lines | 0 | 0 | 0 | 1,900 | 2,481 | +581 | 0 | 0 | 0 | 0 |
| own logic (`W` copies, compares, error) | 650 | 640 | -10 | 2,593 | 2,317 | -276 | 43 | 0 | 0 | 0 |
| pilot check | 0 | 2,470 | +2,470 | 0 | 1,905 | +1,905 | 639 | 0 | 0 | 0 |
| estimator | 11,309 | 11,347 | +38 | 10,675 | 10,700 | +25 | 2,704 | 24 | 0 | 18 |
| final path | 8,792 | 9,787 | +995 | 6,842 | 6,762 | -80 | 3,834 | 0 | 0 | 48 |
| of which equalizer | 2,536 | 3,016 | +480 | 1,680 | 1,336 | -344 | 912 | 0 | 0 | 48 |
| slicers (4) | 472 | 940 | +468 | 384 | 604 | +220 | 168 | 0 | 0 | 0 |
| rotators | 5,756 | 5,756 | 0 | 2,926 | 2,926 | 0 | 2,754 | 0 | 0 | 0 |
| acquisition | 7,291 | 7,294 | +3 | 4,625 | 4,627 | +2 | 1,875 | 60 | 6 | 6 |
| smoother | 1,836 | 1,832 | -4 | 3,541 | 3,550 | +9 | 484 | 0 | 10 | 0 |
| block buffer | 255 | 261 | +6 | 1,065 | 1,072 | +7 | 35 | 0 | 36 | 0 |
| datapath's own logic (set load, `W` entry) | 813 | 815 | +2 | 897 | 899 | +2 | 7 | 0 | 0 | 0 |
| register bus | 3,203 | 3,640 | +437 | 3,276 | 3,858 | +582 | 70 | 153 | 1 | 0 |
| of which `bus_clk` logic and `dp_clk` counters | 1,387 | 1,812 | +425 | 1,161 | 1,720 | +559 | 27 | 0 | 0 | 0 |
| parameter queue | 1,264 | 1,271 | +7 | 1,245 | 1,258 | +13 | 32 | 153 | 0 | 0 |
| `dp_clk` handshake | 325 | 330 | +5 | 649 | 659 | +10 | 0 | 0 | 0 | 0 |
| SPI slave | 180 | 180 | 0 | 169 | 169 | 0 | 7 | 0 | 0 | 0 |
| receive links A and B | 7,158 | 7,148 | -10 | 5,292 | 5,292 | 0 | 901 | 32 | 4 | 0 |
| transmit link | 754 | 768 | +14 | 420 | 433 | +13 | 27 | 30 | 0 | 0 |
| whole design | 55,040 | 59,705 | +4,665 | 48,333 | 51,155 | +2,822 | 16,468 | 299 | 57 | 120 |

Of the 4,665 LUT cells added, the pilot check holds 2,470, the eight slicers
936 (each grew from 118 to 235) and the two equalizers 736. The register bus
added 437 LUT cells and 559 flip-flops on its `bus_clk` side, the commit
copy of `W` (544 flip-flops for the image, the copy multiplexer). The queue
keeps its four sets (`slot_set`, 4 x 611 bits) in 153 TRELLIS_DPR16X4 in both
releases, 918 `TRELLIS_COMB` after packing, and its read port is the slot
multiplexer, so there is no load multiplexer in LUTs. Its output registers
hold 611 bits for the tentative path and 547 for the final path.

## Overuse by unit and net class

Net bindings on overused wires at the last iteration of each diverging seed
of run 5, from `flow/net_units.py` on the by-net maps, with its classes of
unit and register name gathered into the rows below (seeds 1 and 2 are the
same placements as in run 4):

| owner of the net | seed 1, iteration 85 | seed 2, iteration 89 | seed 4, iteration 264 |
|---|---|---|---|
| bus: staging registers, write path, copy multiplexer, commit image | 1,309 (21.2%) | 883 (21.9%) | 169 (15.0%) |
| bus: status shadow, interrupts, read multiplexer | 1,035 (16.7%) | 726 (18.0%) | 208 (18.5%) |
| bus: handshakes and report store | 407 (6.6%) | 355 (8.8%) | 100 (8.9%) |
| bus: SPI slave | 212 (3.4%) | 135 (3.3%) | 22 (2.0%) |
| bus: parameter queue | 200 (3.2%) | 73 (1.8%) | 13 (1.2%) |
| bus: other | 34 | 28 | 12 |
| register bus in all | 3,197 (51.7%) | 2,200 (54.5%) | 524 (46.5%) |
| tentative: equalizer | 1,235 (20.0%) | 879 (21.8%) | 320 (28.4%) |
| tentative: `W` entry and copies | 884 (14.3%) | 571 (14.1%) | 169 (15.0%) |
| tentative: rotators | 177 (2.9%) | 63 (1.6%) | 11 (1.0%) |
| tentative: delay lines, other | 125 | 51 | 13 |
| tentative path in all | 2,421 (39.2%) | 1,564 (38.7%) | 513 (45.6%) |
| receive links' status counters | 180 (2.9%) | 65 (1.6%) | 47 (4.2%) |
| acquisition | 245 (4.0%) | 126 (3.1%) | 23 (2.0%) |
| everything else | 137 | 85 | 19 |
| total | 6,180 | 4,040 | 1,126 |

The pilot check, the slicers, the estimator and the final path own almost
nothing. The `W` entry and copies are the datapath's `path_coef` and entry
multiplexer and the tentative path's `coef_next`, `coef_held`,
`coef_applied` and their group compares. Yosys names the staging registers
after the copy multiplexer (`copy_data`), and the status shadow after the
interrupt (`irq`), which is why earlier records listed those names.

The bindings sit in the window: on seed 1, 3,148 of the 6,081 in the
coordinate map lie in columns 96 to 119 and rows 48 to 63, and 5,931 in
columns 64 to 125 and rows 40 to 75 (seed 2 2,325 and 3,965 of 4,007,
seed 4 814 and 1,118 of 1,120). The overused wires are mostly short ones:

```
seed 1, iteration 85: H02 829, V06 607, V02 495, NONE 455, H06 249, H01 120, H00 114, V01 102, V00 53
seed 2, iteration 89: H02 547, V06 396, V02 338, NONE 303, H06 156, H00 85, V01 76, H01 75, V00 22
seed 4, iteration 264: H02 146, V06 135, NONE 86, V02 84, H00 32, H06 26, H01 21, V00 15, V01 14
```

In run 3 (commit 596f242, before the commit copy, window at columns 80 to
95) the register bus owned 33 to 38% of the bindings and the tentative path
51 to 54%, 18 to 19% of it in the rotators. The commit copy moved the bus
logic next to the transmit bank, out of the rotators, and its share rose.

## What pulls the bus logic into the window

Nets between a `bus_clk` cell and a `dp_clk` cell, netlist of run 5,
placement of seed 3 (tile as column, row):

| nets | sinks | from | to | mean tile of drivers, sinks |
|---|---|---|---|---|
| 544 | 544 | commit image (`bus_clk`) | queue slot RAM write data | (104,37), (103,36) |
| 64 | 64 | staged angles | queue slot RAM write data | |
| 8 + 3 + 1 | 8 + 6 + 1 | commit tag, staged mode, commit | queue's first-cycle registers | |
| 316 | 316 | status snapshot, `dp_clk` registers of the handshake | `bus_clk` capture of the response | (106,58), (107,58) |
| 8 | 8 | payload controls, request, report hold, resets | `dp_clk` registers | |

Every crossing net has one sink, so it is the number of nets, not their
fan-out, that pulls. The 316 snapshot registers are fed from the receive
links (88 nets each, drivers at (98,58) and (100,68)), the bus's own
`dp_clk` counters (47), acquisition (34), the queue (24) and others, so the
links' status counters are drawn into the window as well (238 cells of
receive link A on seed 3). About 15 nets go to the transmit handshake and the
transmit link's controls at the right edge, and five to the SPI pins.

Where the bus sat on seed 3:

| group | cells | in the window | columns, 10th to 90th percentile | rows |
|---|---|---|---|---|
| commit image and its copy multiplexer | 953 | 38 | 92 to 123 | 26 to 52 |
| read multiplexer | 918 | 338 | 110 to 123 | 40 to 66 |
| staging registers | 683 | 139 | 114 to 123 | 40 to 55 |
| snapshot capture (`bus_clk`) | 633 | 241 | 86 to 122 | 47 to 69 |
| status shadow | 366 | 180 | 105 to 122 | 49 to 69 |
| snapshot registers (`dp_clk`) | 303 | 154 | 96 to 121 | 45 to 74 |
| SPI slave | 332 | 267 | 104 to 120 | 48 to 64 |
| queue slot RAM | 154 | 2 | 89 to 116 | 25 to 68 |
| queue, tentative outputs | 544 | 8 | 89 to 116 | 25 to 40 |
| queue, final outputs | 545 | 0 | 36 to 113 | 13 to 27 |

## Candidates

Ranked by the overuse they own and the nets they drive inside the window.
Savings are estimates from the counts above. None was implemented, placed or
routed.

| rank | change | LUT cells | FF | other | nets in the window (seed 3) | overuse owned (seeds 1, 2, 4) |
|---|---|---|---|---|---|---|
| 1 | Stage `W` and the four sets in block RAM that the SPI side writes in `bus_clk` and the queue reads in `dp_clk` | about -1,550 (copy and image 623, slot RAM 918, part of the read multiplexer) | about -1,150 (staging 544, image 544, angles, mode, tag) | +18 DP16KD (16 for `W` at 36 bits, 2 for angles and mode), 57 to 75 of 208 | 348, and the 620 crossing nets | 21%, 22%, 15% plus the queue's 1 to 3% |
| 2 | Hand the status over as 32-bit words chosen by the read address, with the event compare in `dp_clk` | about -320 (capture multiplexer), the read multiplexer moves to `dp_clk` | about -320 (capture), the shadow moves to `dp_clk` | | 555 + 460 | 17 to 19% plus 7 to 9% |
| 3 | Cut the copies of `W` between the queue and the equalizer from five to two, loading on the set load instead of finding the change by compare | about -760 (entry multiplexer 544, group compares) | about -1,090 (`path_coef`, `coef_held`) | | 599 | 14%, 14%, 15% |
| 4 | Spread the tentative path's 48 multipliers over more of rows 34 and 58 | 0 | 0 | anchors only | 1,625 (equalizer) | 20%, 22%, 28% |
| 5 | Share the pilot check's correlations with the estimator | up to -2,470 | up to -1,905 | | 0 | 0 |
| 6 | Small compares and counters in LUTs instead of carry chains | under 700 die-wide | 0 | | about 0 | about 0 |

Block RAM fits the set store. A DP16KD has independent clocks on its two
ports, so the staging row and the slots can live in one group of EBRs, the
commit copy becomes a row copy on the `dp_clk` port, and only the slot index
and tag cross in the handshake. With 36-bit rows and byte enables two
coefficients fit in each row, and 16 EBRs read all of `W` in one cycle for
the queue's output registers. The readback of `W` over SPI then comes from
the `bus_clk` port. Distributed RAM already holds the slots and does not cut
the 611 write-data nets, which come from flip-flops in `bus_clk`.

The second change keeps the snapshot beside its sources. Only about 45 nets
(a word, the events and the handshake) would cross, and the links' counters
could stay at the links.

The third change must keep the model's behaviour exactly, including the
`W` in hand after a reset, which the compare covers today. The datapath's set
load marks every load of a new set and could start the countdown instead of
the compare. We did not check that this matches the model bit for bit.

The multiplier anchors put 24 of the tentative path's multipliers in columns
96 to 119 of row 58, and the equalizer's products and adder trees follow
them. Moving the estimator's 16 multipliers out of columns 44 to 59 would
leave room to spread them. Only a place-and-route trial can tell what that
gains.

The pilot check is the largest addition but sits away from the window.
Merging it would free die area and lower the overall 78%, which helps the
placer, but it is not where the overuse is. We did not check which of its
sums the estimator already forms. The carry chains of the window are the
equalizer's and rotators' adders (277 and 108 CCU2C on seed 3). Design-wide
there are only 85 chains of up to three CCU2C and 49 whose carry out alone
is used (250 CCU2C).

## Not checked

- No candidate was implemented, and no seed was placed or routed for this
  record. The savings are estimates.
- Placement figures exist only for seed 3, the seed that routed. The
  diverging seeds left a placement picture and their maps, no placed netlist.
- Release 1.1 left no router maps or placed netlist, so the window could
  not be compared with the release that routed on every seed.
- The unit of a LUT or carry cell is that of the nearest registers it feeds,
  and register names come from yosys's naming. The flat attribution agrees
  with the hierarchical counts for the queue (1,274 LUT cells and 1,259 FF
  against 1,271 and 1,258) and the tentative equalizer (3,080 and 1,640 in
  both). Under 1% of the bindings are on nets that nextpnr created.
- The per-unit counts come from synthesis without cross-boundary
  optimization, 2.2% more LUT cells and 2.9% more flip-flops than the flat
  netlist.
- The register bus's read multiplexer (883 LUT4) was not split between the
  readback of `W` and that of the status.
