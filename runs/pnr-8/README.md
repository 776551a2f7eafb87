# Transmit gearbox and start-up reset copies (commit f896a3c)

The release 1.0 run (runs/release-1.0) missed tx_sclk on seeds 1 and 2. On
seed 1 the gearbox load and fill reached all eight lanes through one shared
shift decode, and on seed 2 the single start-up reset flip-flop reached a
framer register placed beside the register bus. Commit f896a3c gives every
lane its own kept copy of the gearbox load and fill, and builds the start-up
reset in five kept copies, one for the framer and one for each pair of
lanes, all released in the same cycle. lanes-tx, lanes-icarus, fourstate and
top-sim passed on it. The commit came after the release run had placed its
tree, and it was reverted before the release (934fe32), so this run is on a
tree that is not the release.

```
make timing-closure      # clean clone of f896a3c
```

| clock | target (MHz) | release 1.0 seed 1 | f896a3c seed 1 |
|---|---|---|---|
| dp_clk | 84 | 92.77 | 87.40 |
| rx_a_sclk | 150 | 178.79 | 186.74 |
| rx_b_sclk | 150 | 171.88 | 181.29 |
| tx_sclk | 150 | 148.68 | 162.05 |
| bus_clk | 50 | 80.04 | 73.45 |

Seed 1 meets every clock, with no hold violation and every crossing within
its bound (router2 in 305 s). Seeds 2, 3 and 4 did not route. Router2 took
their overuse down to 12, 320 and 47 wires (after 122, 31 and 68
iterations) and then let it rise again, to 2,807, 2,110 and 1,154 wires
after 316, 98 and 288 iterations, when `pnr.sh` stopped them at 45 minutes.

```
Info: 	          TRELLIS_FF:   46922/  83640    56%
Info: 	        TRELLIS_COMB:   60630/  83640    72%
```

## What failed or went unchecked

- Three of four seeds did not route, so this tree gives no second seed
  either. Router2's failure to converge now limits closure more than any
  path: it hit three of the four seeds here and one of four in the release
  run. Where the overuse sits was not measured; `PNR_HEATMAP` writes the
  congestion maps for the next run.
- No release check (netlist smoke, coverage, full-length runs) ran on this
  tree.

![Placement, seed 1](placement.png)

Tentative path orange, estimator red, final path blue, block buffer green,
smoother cyan, acquisition purple, receive links olive and brown, transmit
link pink, register bus grey. Row 0 is at the top.
