# The two dp_clk paths of seeds 2 and 4 cut (commit 52ca950 with the smoother and queue changes)

Seeds 2 and 4 of runs/release-1.1 missed `dp_clk` by 2.9%, each on one
path. We cut both in the RTL, timed each unit out of context before and after,
and placed and routed seeds 2 and 4 of the whole device once. The figures were
taken on commit 52ca950 with the changes to `rtl/core/pnt_smoother.sv` and
`rtl/bus/pnt_parameter_queue.sv` applied, before they were committed.

## Cause

On seed 2 acquisition sat in the top-left corner, and its vector valid
reached the smoother as the run start, which took part in the pass start
compare that enables the whole pass control:

```
 clk-to-q  0.40   0.40 core.datapath.u_acquisition.out_valid_TRELLIS_FF_Q
 routing   5.97   6.37 core.datapath.vector_valid (8,3) -> (80,52)
 routing   1.78  10.67 core.datapath.u_smoother.pass_start_LUT4_Z_D[1] (79,69) -> (89,52)
 setup     0.00  12.26 core.datapath.u_smoother.step_TRELLIS_FF_Q_3.CE
```

On seed 4 the queue's read slot waited on the commit's late test, the accept
it gives and the count of reached sets that the accept changed. Out of
context the same cone is the worst path of the register bus:

```
Info:   clk-to-q  0.40  0.40 Source queue.next_TRELLIS_FF_Q_3.Q
Info:    routing  0.83  2.71 Net queue.next_TRELLIS_FF_Q_DI[2] (70,50) -> (70,51)
Info:    routing  0.55  7.39 Net queue.count_next_LUT4_Z_C_..._LUT4_D_Z[2] (73,55) -> (73,54)
Info:      setup  0.00  8.32 Source queue.read_slot_TRELLIS_FF_Q.DI
Info: 2.92 ns logic, 5.41 ns routing
```

## Fixes

The smoother registers the run start in a kept flip-flop beside the chain.
A record that completes a chain sets a pending flag, and the pass starts a
cycle later unless the registered run start shows that a run began with the
record. The chain is cleared a cycle late and reads as empty to a record in
that cycle, so it counts exactly as before. The start state loads on the
pending flag, from the record held a cycle earlier, as before. The pass ends
one cycle later, which takes one cycle of the allowance `S`
(`E + 3((N + D)/L + 1) + 1 <= S`, so `E <= 356` in the product, where `E` is
below 128).

The read slot's count of reached sets no longer includes a set accepted in
the same cycle. Such a set lands after the last live one (`write_slot` is
always `head + count`) and is not reached yet, so the slot is the same. The
late test then only chooses between the tentative path's slot and the final
path's, in front of the read slot register.

Both keep simulation assertions. The smoother compares its pass start with
the plain form a cycle earlier and checks that no take meets the pass start
or the last step of a pass, which are the only cycles in which the later pass
could answer differently. The queue keeps its check of the read slot against
the plain form from the next state and adds one that `write_slot` equals
`head + count`.

## Out of context

nextpnr-ecp5 0.11.1, `--out-of-context --placer static`, the targets of each
unit as committed (`ooc-bus` at 112 MHz, `ooc-buffer` at 84 MHz).

| unit, clock | seed | before | after |
|---|---|---|---|
| register bus, dp_clk (`make ooc-bus BUS_SEED=n`) | 1 | 120.15 MHz | 131.54 MHz |
| | 2 | 119.85 MHz | 131.53 MHz |
| register bus, bus_clk | 1 | 118.25 MHz | 120.88 MHz |
| | 2 | 126.47 MHz | 122.31 MHz |
| block buffer and smoother (`SEED=n flow/ooc_buffer.sh`) | 1 | 139.63 MHz | 167.39 MHz |
| | 2 | 144.18 MHz | 151.29 MHz |
| acquisition (`make ooc-acquisition`) | 1 | 144.91 MHz | not run again, RTL unchanged |

| worst path | before | after |
|---|---|---|
| register bus, dp_clk | into the read slot (8.32 and 8.34 ns) | `next + 1`, the late test and the accept into the start flag (7.60 ns on both seeds) |
| block buffer and smoother | sub-block compare and pass start into the step counter's enables (7.16 and 6.94 ns) | seed 1: error through the saturation compare into `wb` (5.97 ns); seed 2: the wrapper's take compare into a table read address (6.61 ns) |

The register bus keeps 3276 flip-flops and goes from 3042 to 3025 LUT4 (seed
2 logs). The buffer and smoother go from 2077 to 2088 LUT4 and from 3822 to
3823 flip-flops. The one more is the registered run start, because the
pending flag takes the place of the start load flip-flop.

## Allowance

The smoother testbench at `N = 256`, `D = 64`, `S = 128` without idle
cycles, seeds 1 to 8, `symbols=40960`, with the record delay `record_delay`
plus up to 8 cycles of jitter:

| record_delay | pass start in the record's cycle | pass start a cycle later |
|---|---|---|
| 80 | 8 of 8 pass | 8 of 8 pass |
| 81 | 8 of 8 pass | 8 of 8 fail |
| 82 | 8 of 8 fail | 8 of 8 fail |

The testbench takes the block six cycles sooner than the final path, so a
record delay of 81 plus 8 is `E = 95`, which the old form passed and the new
one fails, as the rule says. Every failing run starts with the block found
not ready at its take. The old form then pulses `pass_late`, and the new one
stops on the take assertion:

```
MISMATCH cycle 1475 symbol 1024 block_ready at take: expected 1 (0x1), got 0 (0x0)
[0] %Error: pnt_smoother.sv:471: Assertion failed in TOP.pnt_smoother: pnt_smoother: take at the start or the last step of a pass
```

## Whole device, seeds 2 and 4

```
flow/synth.sh pnt_top.json
PNR_THREADS=2 PNR_FLOORPLAN=flow/anchors.py flow/pnr.sh pnt_top.json seed$seed $seed     # seeds 2 and 4 side by side
flow/check_timing.py seed$seed.log; flow/check_crossings.py seed$seed.log --report seed$seed.report.json
```

| clock | target (MHz) | seed 2, release 1.1 | seed 2 | seed 4, release 1.1 | seed 4 |
|---|---|---|---|---|---|
| dp_clk | 84 | 81.57 | 94.24 | 81.68 | 94.30 |
| rx_a_sclk | 150 | 174.43 | 177.68 | 179.50 | 182.95 |
| rx_b_sclk | 150 | 183.28 | 178.95 | 171.56 | 195.08 |
| tx_sclk | 150 | 233.15 | 255.69 | 209.12 | 205.17 |
| bus_clk | 50 | 70.65 | 76.73 | 92.45 | 90.65 |
| rx_a_clk, rx_b_clk (edge) | 300 | 479.62, 516.53 | 516.53, 509.42 | 499.00, 499.00 | 499.00, 499.00 |

Both seeds meet every clock with 12.2% on `dp_clk`, report no hold
violation, and keep all 19 crossings within their bounds. Router2 converged
on both (359 and 559 s). The netlist has 47,130 flip-flops and 60,812
TRELLIS_COMB, one flip-flop more than release 1.1.

The worst `dp_clk` paths are now elsewhere:

```
seed 2
 clk-to-q  0.40   0.40 core.datapath.u_acquisition.gathering_..._TRELLIS_FF_Q
 routing   3.55   3.94 (115,52) -> (62,35)
 routing   2.77   6.89 core.datapath.u_acquisition.table_address[3] (62,35) -> (61,33)
 setup     0.00  10.61 core.datapath.u_acquisition.whole_i_TRELLIS_FF_Q_18.DI
seed 4
 clk-to-q  0.40   0.40 core.rx_b_control.dp_reset_TRELLIS_FF_Q
 routing   9.92  10.32 dp_reset[1] (98,31) -> (28,2)
 setup     0.29  10.60 core.rx_b_control.toggle_sync_..._TRELLIS_FF_Q_3.LSR
```

From the detailed timing report, the smoother's pass control now takes at
most 5.63 and 5.75 ns, the read slot 8.96 and 9.04 ns, and the queue's start
flag 10.27 and 9.30 ns (seeds 2 and 4).

## What failed or went unchecked

- HeAP placed the new netlist differently. Acquisition's vector valid sits
  at (51,15) on seed 2 and (22,15) on seed 4, not in the corner, so these two
  runs show that the new netlist closes on both seeds, not how the old
  corner placement would route with the cut.
- Seeds 1 and 3 and the other release checks were not run.
- The queue's start flag is now its longest path, 10.27 ns routed on seed 2
  and 7.60 ns out of context. It was left as it is.
- The vector valid still reaches the smoother's window counter directly,
  through one level of logic. It is not among the late sinks on either seed.
- The smoother clears its chain against a record in the cycle after a run
  start, which the estimator never sends (a load cancels its records), so no
  test drives that case.
- The routing of seeds 2 and 4 used two threads each instead of four, so
  router2's times are not comparable with the release run.
