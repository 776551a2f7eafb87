# Router2 congestion under the static placer, and HeAP (netlist of commit f896a3c)

Router2 stopped converging on three of four seeds in runs/pnr-8. This run
measured where. It took the synthesized netlist of runs/pnr-8 (commit
f896a3c, whose RTL is that of commit 7c686cc) and placed and routed it again
with the release flow's options, adding `--router2-heatmap`. The placements
are deterministic: seeds 2, 3 and 4 reproduced the overuse of runs/pnr-8 to
the iteration.

```
PNR_FLOORPLAN=flow/anchors.py PNR_HEATMAP=... flow/pnr.sh pnt_top.json seedN N   # static placer
PNR_FLOORPLAN=flow/anchors.py PNR_PLACER=heap flow/pnr.sh pnt_top.json heapN N
flow/congestion_report.py <maps> 40 --netlist placed3.json --png congestion-static-seed3.png
```

## Cause

The overuse sits in one spot on every diverging seed. On seed 3 at router
iteration 40 (`flow/congestion_report.py`, commit b5580ff):

```
iteration 40: 413 overused wires, 827 net bindings on them in 207 tiles, 556 nets
  x  72- 79  y  64- 71  332
  x  72- 79  y  72- 79  177
wire types: H02 88, NONE 83, V02 78, V06 65, H06 38, H00 26, V01 16, H01 15, V00 4
congested nets by the first levels of their name: core.register_bus.irq 227, resets.tx_sync.reset_in 109,
  core.datapath.u_acquisition 72, core.register_bus.dp_response 55, core.register_bus.queue 43, ...
congested nets by the source of their driver:
    121  rtl/bus/pnt_register_bus.sv:374      (snapshot shadow)
     69  rtl/bus/pnt_register_bus.sv:305      (register writes)
     56  rtl/bus/pnt_handshake.sv:77          (response capture)
```

![Bindings on overused wires, static placer, seed 3, iteration 40](congestion-static-seed3.png)

Seed 2 held 89 overused wires after 232 iterations, in the same two windows.
The static placer put the register bus (2,403 cells) in the middle of the die
(x 70-95, y 31-75 for the 10th to 90th percentile), between the block
buffer's EBR rows and acquisition, so the wide status snapshot, its compare
and the register read multiplexer met the buffer and acquisition traffic in
the general routing (H02, V02, V06) of a few dozen tiles. The overuse is in
ordinary wires, not in a dedicated resource.

## Attempts

| attempt | seed | result |
|---|---|---|
| static placer, release flow (as runs/pnr-8) | 2 | overuse at least 12 (iteration 122), 89 at iteration 232, stopped |
| | 3 | at least 321 (iteration 31), 657 at iteration 57, stopped |
| | 4 | at least 47 (iteration 68), 116 at iteration 121, stopped |
| same placement of seed 3 routed with `--no-tmdriv` | 3 | at least 347 (iteration 27), 450 at iteration 48, stopped |
| bus_clk constrained to 100 MHz during placement and back to 50 MHz before routing (pre-place and pre-route scripts) | 2, 3, 4 | placements and overuse identical to the rows above, stopped |
| HeAP placer, same anchors | 1 | converged, 87 iterations, router2 397 s |
| | 2 | at least 21 (iteration 150), 210 at iteration 383, stopped |
| | 3 | converged, 103 iterations, 465 s |
| | 4 | converged, 125 iterations, 490 s |

Routing without timing weights did not converge either, so router2's
weighting of critical arcs is not the cause. The bus over-constraint was
tried because nextpnr's criticality is 1 for every arc of a clock that meets
its target; it changed nothing in the static placer's result. HeAP placed the
register bus at the right edge (x 95-121, y 27-56) on seeds 1, 3 and 4, and
router2 converged there.

HeAP's routed figures on this netlist:

| clock | target (MHz) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|
| dp_clk | 84 | 76.03 | 84.89 | 84.42 |
| rx_a_sclk | 150 | 168.95 | 178.48 | 181.72 |
| rx_b_sclk | 150 | 177.71 | 192.12 | 173.91 |
| tx_sclk | 150 | 198.10 | 241.08 | 222.17 |
| bus_clk | 50 | 84.13 | 68.83 | 87.45 |

No hold violation, and all 19 crossings within their bounds, on seeds 1, 3
and 4. Resources are those of runs/pnr-8 (60,630 TRELLIS_COMB, 46,922
TRELLIS_FF).

![Placement, HeAP, seed 3](placement-heap-seed3.png)

Colours as in runs/pnr-8; row 0 is at the top.

## The late dp_clk paths under HeAP, and the fixes

- Seed 3 (11.78 ns): the queue's head register through six LUT levels of the
  combinational start flag, then 3.50 ns across the die to the aligner. The
  flag is now registered from the queue's next state (bc715f8).
- Seed 4 (11.85 ns): the datapath reset, one flip-flop at (124,47), reached
  the reset synchronizer of receive link A at (17,31) over 10.55 ns. The
  reset now ends in eight kept copies released in the same cycle (aa4eae5).
- Seed 1 (13.15 ns): acquisition's vector valid at (34,6) reached the
  smoother's pass start at (68,63) over 5.30 ns and four more routes. No fix
  was made for this path; it is open.

HeAP is the placer of `flow/pnr.sh` from commit 2715257.

## What failed or went unchecked

- HeAP did not converge on seed 2, and misses dp_clk on seed 1 by 1.3 ns.
- The HeAP runs were made without the congestion maps, so seed 2's overuse
  was not located. `timing-closure` now writes the maps for every seed.
- No release check ran on this netlist here; the same RTL passed them in a
  clean clone of commit 7c686cc (netlist-smoke, fourstate, fourstate-unreset,
  coverage, top-sim-full, top-sim-outage).
