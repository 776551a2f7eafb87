# First release run with HeAP (commit 2715257)

`make release` was started from a clean clone of commit 2715257: the
transmit copies of runs/pnr-8, the start flag of the parameter-set queue
registered from the queue's next state (bc715f8), eight kept copies of the
datapath reset (aa4eae5) and HeAP as the placer (runs/pnr-9). Placement and
routing were let finish on all four seeds; the release checks were stopped
after it, because the closure failed and the RTL was to change.

```
make release     # clean clone of 2715257, stopped after timing-closure
```

Router2 converged on all four seeds, in 75 to 181 iterations (418 to 723 s),
and HeAP placed each seed in 238 to 299 s. dp_clk missed on three seeds.

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | 81.16 | 78.55 | 85.31 | 68.59 |
| rx_a_sclk | 150 | 158.15 | 166.61 | 178.92 | 174.61 |
| rx_b_sclk | 150 | 199.64 | 172.00 | 165.86 | 187.34 |
| tx_sclk | 150 | 223.11 | 262.88 | 193.09 | 203.96 |
| bus_clk | 50 | 81.91 | 93.06 | 67.56 | 65.28 |
| receive edge clocks A, B | 300 | 516.53, 499.00 | 516.53, 478.47 | 479.62, 478.47 | 478.47, 516.53 |

No seed shows a hold violation, and all 19 crossings are within their bounds
on every seed. Resources on seed 3:

```
Info:               DP16KD:      57/    208    27%
Info:           MULT18X18D:     120/    156    76%
Info:           TRELLIS_FF:   46936/  83640    56%
Info:         TRELLIS_COMB:   60987/  83640    72%
```

## Cause

On seeds 1, 2 and 3 the worst dp_clk path was the new start flag of the
queue. Its next state had been taken from `count_next` and `head_next`,
which put the retire and the commit's accept in front of it (seed 1):

```
clk-to-q  0.40   0.40 core.register_bus.queue.head_next_TRELLIS_FF_DI.Q
routing   1.74   7.31 core.register_bus.queue.commit_1_LUT4_B_Z_...[5]
routing   0.94   8.61 core.register_bus.queue.count_next_LUT4_Z_1_C_..._SD[5]
routing   0.51  12.32 core.register_bus.queue.start_next
setup     0.00  12.32 core.register_bus.queue.start_ready_TRELLIS_FF_Q.M
```

On seed 4 the record chain compare of the smoother fed the pass start, whose
enables reached the 192 start-state registers 5.59 ns away (14.58 ns):

```
clk-to-q  0.40   0.40 core.datapath.u_smoother.last_subblock_TRELLIS_FF_Q.Q
routing   1.68   7.11 core.datapath.u_smoother.run_start_LUT4_C_D_LUT4_Z_D[1] (78,85) -> (78,53)
routing   5.59  14.58 core.datapath.u_smoother.issuing_TRELLIS_FF_Q_DI_LUT4_Z_C[2] (81,44) -> (107,72)
setup     0.00  14.58 core.datapath.u_smoother.start_w[2]_TRELLIS_FF_Q_15.CE
```

## Fixes

- The start flag is worked out per slot from registers for both outcomes of
  the block advance. A retire never changes it, because a retired set is
  older than a reached set that stays (1931b64). Out of context the register
  bus reaches 120.15 MHz on dp_clk (`ooc-bus`), against 112 MHz asked.
- The smoother loads its start state a cycle after the pass start, from the
  record held from that cycle. It is first read three cycles later (960c7a4).

Both keep a simulation assertion against their plain form, and top-sim
passes on each.

![Placement, seed 3](placement.png)

Colours as in runs/pnr-8; row 0 is at the top.

## What failed or went unchecked

- dp_clk missed on seeds 1, 2 and 4, so this tree does not close.
- The release checks (netlist smoke, coverage, full-length runs) were
  stopped before they finished and give no figure for this tree.
