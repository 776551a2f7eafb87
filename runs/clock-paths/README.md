# Dedicated paths for the forwarded clocks and the datapath PLL reference

**Outcome: first held back, later taken into the design (commit 7c51d7b).**
The arrangement below puts every forwarded-clock and reference route on
dedicated or clock-network wires. On the netlist of commit 52ca950 router2
did not converge with it on seeds 1 and 2 and seed 3 missed `rx_b_sclk`,
while the release 1.1 netlist routed seed 1 with the same settings, so it
was held back. Once the full-device synthesis stopped building wide muxes, seed 1 of
the second release's design routed with it and met every clock, hold and
crossing (runs/pnr-12), and it went in. The database walk below stands as
the answer to which dedicated paths exist.


Release 1.1 left two clock paths on the wrong wires. Both forwarded receive
clocks reached their `ECLKSYNCB` (link B its bridge) over the primary clock
network, because the pad net also clocked the activity divider, and the
reference reached the datapath PLL over general routing. This record holds
the database walk that shows which dedicated paths exist, the small place
and route runs that tried the arrangements, and the full-design run of the
one that was kept. It was taken on the changes that add it, on top of commit
52ca950, with Yosys 0.69, nextpnr-ecp5 0.11.1 and the installed Trellis
database.

## What the device offers

A `--run` script walked nextpnr's chip database of the LFE5U-85F (built
from the Trellis database) from each pin over every pip whose wire is not
general routing (`H0x`, `V0x` and the CIB inputs and outputs). The script
was a scratch file and is not kept.

| from | reaches over dedicated wires |
|---|---|
| F2 (`rx_a_clk`, `PCLKT7_0`) | `G_JPCLKT70`, then `ECLKI0` and `JECLKI1` of banks 7 and 6 (so both edge-clock indices and the bridge's `CLK0`), and `LDCC2`, `LDCC5`, `LDCC11` |
| H2 (`rx_b_clk`, `PCLKT6_0`) | `G_JPCLKT60`, then the same edge-clock inputs, and `LDCC0`, `LDCC10`, `LDCC13` |
| A19 (`ref_clk`, `URC_GPLL1T_IN`) | its own SIOLOGIC, `REFCLK0`/`REFCLK1` of `EHXPLL_UR` and that PLL's `REFCLK` output, which has no pip out; no DCC, no other PLL |
| `CLKOS2` of `EHXPLL_UR` | `G_JURCPLL0CLKOS2`, then `TDCC2`, `TDCC7`, `TDCC8`, `RDCC2`, `RDCC4`, `RDCC11` |

Looking uphill from each PLL's `CLKI`: the reference multiplexer takes a
few dedicated pins of its own corner (`EHXPLL_LR` the bank 3 pins at X126
rows 47 and 92, `EHXPLL_UL` pins of banks 0 and 7) and `JCLK0`/`JCLK1`,
which are driven by the 16 primary branches `G_HPBXnn00` of the PLL's row
and by general routing. No pip joins two PLLs directly.

## Small place and route runs

A stand-in `pnt_core` kept every port of `pnt_top` in use and held the two
real `pnt_rx_clock_control` instances. It was synthesized with the real
`pnt_top`, `pnt_clocking`, `pnt_rx_pins`, `pnt_tx_pins` and `pnt_reset_tree`
of each variant, and placed and routed against `constraints/pnt_top.lpf`
(HeAP, seed 1, one thread, about 12 s each). The stand-in is not kept. The
table counts the wires of each net in the routed netlist, and "general" the
`H0x`/`V0x` wires among them.

| variant | edge clocks fed from | pad net (edge clock and activity DCC) | reference to the datapath PLL |
|---|---|---|---|
| release 1.1 RTL | nextpnr's DCC, primary network, fabric input `G_JLLQECLKCIB0/1` | 5 pips into the DCC, dedicated | 31 pips, 18 general wires, PLL at `EHXPLL_LR` |
| own DCC per pad, router2 | pad over `G_JPCLKT70`/`G_JPCLKT60` | 13 pips, 2 general wires (`JDIC > JF5 > V01N > V02N > JD7 > G_JULQPCLKCIB0` into the DCC) | as above |
| own DCC per pad, router1 | pad, as above | 7 pips, dedicated | as above |
| reference pin into a DCC | pad, as above | as router2 above | 24 pips, 13 general wires into `RDCC0`, then primary network |
| link PLL `CLKOS2` into a DCC | pad, as above | as router2 above | 3 dedicated pips into `TDCC2`, then primary network to `JCLK0` of `EHXPLL_UL` |
| kept: both, with `flow/clock_routes.py` | pad, as above | 7 pips, dedicated | as above |

With `flow/clock_routes.py` as a `--pre-route` script every DCC input was
bound on dedicated wires, for example

```
clock_routes: rx_a_clk$TRELLIS_IO_IN into rx_a_pins.activity_buffer at X3/Y46/LDCC2: X0/Y44/JPADDIC_PIO > X0/Y45/JPADDI > X0/Y45/JINCK > X0/Y0/G_JPCLKT70 > X0/Y0/G_LDCC2CLKI > X0/Y0/G_CLKI_LDCC2
clock_routes: clock_gen.link_clkos2 into clock_gen.dp_reference_buffer at X67/Y0/TDCC2: X125/Y4/JCLKOS2_PLL > X0/Y0/G_JURCPLL0CLKOS2 > X0/Y0/G_TDCC2CLKI > X0/Y0/G_CLKI_TDCC2
```

On the variant with the reference pin in a DCC the script stops the run, as
it must:

```
RuntimeError: no dedicated route from ref_clk$tr_io.O at X121/Y0/PIOA to clock_gen.dp_reference_buffer at X123/Y46/RDCC0
```

`flow/check_clock_sources.py` passes on the kept variant and fails on the
release 1.1 arrangement:

```
FAIL  link A forwarded clock     rx_a_pins.eclk_sync.ECLKI is driven by $gbuf$rx_a_clk$TRELLIS_IO_IN.CLKO, not by the pad rx_a_clk$tr_io
FAIL  link B forwarded clock     rx_b_pins.g_bridge.bridge.CLK0 is driven by $gbuf$rx_b_clk$TRELLIS_IO_IN.CLKO, not by the pad rx_b_clk$tr_io
FAIL  reference                  clock_gen.dp_pll.CLKI is driven by ref_clk$tr_io, not by a DCC
3 clock sources, 3 wrong (no route looked at)
```

nextpnr gives every dedicated pip the same 0.05 ns and times no clock
network, so none of these routes has a delay from a device figure.

## Full design

The whole design was synthesized once and placed and routed with the
release flow's floorplan (`PNR_FLOORPLAN=flow/anchors.py`) and
`flow/clock_routes.py`:

```
flow/synth.sh build/full/pnt_top.json
PNR_THREADS=3 PNR_TIMEOUT=6000 PNR_FLOORPLAN=flow/anchors.py flow/pnr.sh build/full/pnt_top.json build/full/seed$seed $seed
```

(seeds 2 and 4 with `PNR_THREADS=1 PNR_TIMEOUT=7000`).

This netlist was synthesized before `pnt_reset_sync` got its power-up value
(below). The synthesis of `synth-pack` after that change has the same 85,484
cells with the same types, parameters and connections.

Seeds 1 and 3 ran on three threads one after the other, seeds 2 and 4 on
one thread each side by side. Seeds 3 and 4 routed, and seed 4 meets every
clock. Seeds 1 and 2 did not route:

* Seed 1, first attempt (two threads, the default 2700 s limit): 1440 s of
  placement, then the limit at router2 iteration 107. Second attempt (three
  threads, the same placement): the overuse fell to 147 wires at iteration
  33, rose again to 804 at iteration 112, and the run was stopped there.
* Seed 2: the overuse fell to 158 wires at iteration 76, rose to 903 at
  iteration 122, and the run was stopped there.

In both the overused wires lay at x 88 to 103, y 32 to 63, among the nets
of `u_tentative`, the register bus and acquisition, away from every clock
cell this change touches. Whether the change moved the placement into this
hotspot or the seeds would diverge on the release 1.1 netlist too under the
same settings is checked at the end of this section.

| clock | target (MHz) | seed 3 | seed 4 | release 1.1, seed 3 | release 1.1, seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | 86.77 | 87.20 | 89.12 | **81.68** |
| rx_a_sclk | 150 | 174.37 | 188.29 | 182.08 | 179.50 |
| rx_b_sclk | 150 | **126.53** | 196.93 | 187.30 | 171.56 |
| tx_sclk | 150 | 210.97 | 194.59 | 204.71 | 209.12 |
| bus_clk | 50 | 82.07 | 83.58 | 70.16 | 92.45 |
| activity clocks A, B | 300 | 477.78, 470.37 | 516.53, 516.53 | 479.62, 499.00 | 499.00, 499.00 |
| hold violations | none | none | none | none | none |
| crossings over their bound | none | none | none | none | none |
| router2 | | 133 iterations, 758 s | 88, 572 s (one thread) | 89, 459 s | 83, 409 s |

On seed 3 all 139 `rx_b_sclk` sinks later than 5.5 ns are in the deskew of
`rx_b_link` (`read_all`, the buffer levels and the arming flag), which sat
at x 25, y 79 to 86, far below bank 6. None of that logic changed. The
worst path:

```
Info:   clk-to-q  0.40  0.40 Source core.rx_b_link.lanes[5].receive_lane.aligned_..._TRELLIS_FF_Q.Q
Info:    routing  2.17  3.56 Net core.rx_b_link.lane_write_LUT4_Z_1_C[3] (26,79) -> (25,84)
Info:    routing  1.36  6.83 Net core.rx_b_link.lane_lost_..._CCU2C_S1_COUT[4] (25,81) -> (25,86)
Info: 1.49 ns logic, 6.41 ns routing
```

The resource use is that of release 1.1 with one more DCC (8 of 56: five
inserted by nextpnr, two activity buffers and the reference buffer), the
same 47,129 flip-flops and 82 fewer `TRELLIS_COMB` cells.

On seeds 3 and 4 `flow/check_clock_sources.py` passes with the routes of
all four clock nets checked, and `flow/interface_report.py` traces both
forwarded clocks on dedicated wires into their edge clocks (5 pips each, over
`G_JPCLKT70` and `G_JPCLKT60`) and into their DCCs (5 pips each), the
reference into the link PLL over 5 pips and `CLKOS2` into `TDCC2` over 3
pips. The routes are the same on both seeds, and the datapath PLL was placed
at `EHXPLL_UL`:

```
X125/Y4/JCLKOS2_PLL > X0/Y0/G_JURCPLL0CLKOS2 > X0/Y0/G_TDCC2CLKI > X0/Y0/G_CLKI_TDCC2
X0/Y0/G_CLKO_TDCC2 > X0/Y0/G_VPFS0200 > X0/Y0/G_ULPCLK7 > X12/Y22/G_VPTX0700 > X13/Y4/L_HPBX0700
  > X1/Y4/G_HPBX0700 > X1/Y4/JCLK0 > X1/Y4/JREFCLK0_0 > X1/Y4/REFCLK0 > X1/Y4/CLK0_PLLREFCS > X1/Y4/CLKI_PLL
```

To tell the change from the seeds, the tree of 52ca950 (release 1.1 RTL)
was synthesized and placed and routed on seed 1 with the same settings,
three threads and `flow/clock_routes.py` included. Router2 converged in 77
iterations (510 s) and every clock met its target (`dp_clk` 92.96,
`rx_a_sclk` 165.40, `rx_b_sclk` 204.29, `tx_sclk` 235.90, `bus_clk` 80.74
MHz, no hold violation). The overuse on the release 1.1 netlist fell
steadily (89 wires at iteration 31, 17 at 56), where the changed netlist
turned back up after iteration 33. So the divergence of seed 1 comes with
the change, through a different placement, and not from the flow settings.
We did not find which part of the change moves the placer: the new cells
are three DCCs and the cascade, and nextpnr now puts the datapath PLL at
`EHXPLL_UL` instead of `EHXPLL_LR`, which moves the source of `dp_clk` from
the bottom to the top DCCs. That PLL was not locked to a corner, which
would be the next experiment.

## Simulation and CI checks

`top-sim` passes with 100,234 label vectors equal to the model. The same
bench on the RTL of 52ca950 compared 101,131. The difference is in the
`reset-rx` phase, where link B's restart resumed after 340.4 us against
327.6 us, one frame (12.8 us at N = 1024) later. The datapath PLL now locks
about 0.7 us later (after the link PLL), which shifts every later event
against the datapath clock. Every other phase resumed at the same time.

The bench now checks the activity divider over every interval in which
`STOP` holds an edge clock. Both links show 3 such intervals in `top-sim`,
all with the pad clock running and the edge clock stopped. With the
activity divider fed from the edge clock instead (a scratch copy of
`pnt_top`), the run stops at the first one:

```
%Fatal: tb_top.sv:152: Assertion failed in top.tb_top.activity_a.unnamedblk1: link A: activity divider advanced 1 with 114 pad edges while STOP was held
```

The `lose` phase of `top-sim` stops link A's clock for 20 us and brings it
back at a new rate, and the link resumed 334.6 us after its return, as on
52ca950. `top-sim-outage` (product sizes, link A lost for 1 ms) passed with
158,124 label vectors equal to the model and resumed 480.5 us after the
outage (runs/release-1.1: 158,125 and 480.5 us). Its activity check saw two
`STOP` intervals on link A, one at the start and one after the clock
returned, and one on link B, each with the edge clock held and the divider
counting.

`fourstate` first failed: with `dp_clk` starting only after `rst_n` rose,
the simulated datapath reset synchronizer never saw a rising reset and every
`dp_clk` register stayed unknown (21,246 of 21,246 samples). The stages of
`pnt_reset_sync` now power up asserted, the value synthesis gives them
anyway (an init of 0 with the asynchronous set is refused by `synth_ecp5`,
and the cells are the same with and without it). The run then passed with
237 signals and no unknown bit, resets released by 11.41 us.

| check | result |
|---|---|
| `top-sim` | pass, 100,234 vectors, 132 s run |
| `top-sim-outage` | pass, 158,124 vectors, resume 480.5 us |
| `fourstate`, `fourstate-unreset` | pass |
| `synth-pack` | pass, 3 DCCA, 120 MULT18X18D, 57 DP16KD, clock sources 0 wrong |
| `pins-frozen`, `lint-top`, `lint-core`, `lint-lanes`, `lint-bus`, `lint-buffer`, `lint-paths`, `lint-estimator`, `lint-acquisition` | pass |
| `timing-scripts` | pass, with the new fixtures for both scripts |
| `mutation` | pass, 11 caught, 1 equivalent (its baseline runs `lanes-rx` and `lanes-tx`) |
| `bus-test`, `boot-image` | pass |

## Open

* Timing closure on the release bar is not met with the change: seeds 1 and
  2 do not route and seed 3 misses `rx_b_sclk`. The same flow closes seed 1
  on the release 1.1 netlist.
* No delay of the dedicated clock routes comes from a device figure, and
  the sources read gave no PLL output jitter, PLL input jitter tolerance or
  `DELAYF` drift. The reference budget assumes 300 ps into the datapath PLL
  and the receive budget keeps its assumed ±150 ps drift.
* The ECP5 sysCLOCK PLL/DLL Design and Usage Guide and the clock-input rules
  of the High-Speed I/O Interface guide were not found in the sources read,
  so the PLL cascade and the PCLK-to-`ECLKSYNCB` arrangement rest on the
  Trellis database and on nextpnr, not on those guides.
* `netlist-smoke`, `coverage` and the four-seed `timing-closure` were not run.
