# Release run after the transmit stop and the registered start-set terms

Two defects changed the RTL after runs/release-2.1-run1. A board reset or a
loss of lock of the link PLL reset the transmit cells while the edge clock
ran and cut the slot in flight (R93). The transmit start-up now takes them
as a stop request, lets the link drain and stops the edge clock before the
cells are reset. The start-set replacement had put a tag compare and the
held start set into the queue's late test (R94). Both terms are now
registered in the commit's first cycle, which brought `ooc-bus` back above
its figures before the replacement (runs/ooc-bus-start-set). The tree was
laid out once more for sign-off.

`make release` ran from a clean clone of commit f6c3e2d with an empty build
folder, an empty HOME and `RELEASE_SEED` 3. It took 90 minutes, while CI ran
on another clone of the same commit for the first 12 of them, and failed on
the closure bar and on the flash image, which is packed from the committed
seed.

| check | result | seconds |
|---|---|---|
| closure-synth | pass, 66,875 TRELLIS_COMB (79%), 51,262 flip-flops, 75 DP16KD, 120 MULT18X18D | 333 |
| timing-closure | fail: seed 2 routed and misses `dp_clk`, seeds 1, 3 and 4 diverged | 2897 |
| release-image | fail: the committed seed 3 has no routed configuration to pack | 0 |
| netlist-smoke | pass, 6,732 label vectors and 2 headers of the product-size netlist equal to the model | 3275 |
| fourstate, fourstate-unreset | pass (245 signals, 0 samples with an unknown bit) | 32, 34 |
| coverage | pass, 99.5% over all testbenches (the top-level testbench alone 98.9%, the listed `sat18` line) | 966 |
| top-sim-full | pass, 514,885 label vectors and 135 headers equal, 2048-QAM 75.682 M labels/s in the ramp, latency 69.519 to 69.588 us | 565 |
| top-sim-outage | pass, 173,764 label vectors and 47 headers equal, resume 463.403 us after the link returns | 216 |

## Place and route

```
seed 1: diverged at iteration 274, 415 overused wires
seed 2: missed: dp_clk
seed 3 (committed): diverged at iteration 62, 1556 overused wires
seed 4: diverged at iteration 47, 3824 overused wires
Closure bar (committed seed 3 and at least one other seed): not met; seeds that close: none
```

| seed | release-2.1-run1 (d8775dd) | this run | placer estimate of `dp_clk` |
|---|---|---|---|
| 1 | routed at 204, `dp_clk` 65.90 MHz | diverged at 274, 415 (best 25 at 189) | 64.57 MHz |
| 2 | diverged at 94, 414 | routed at iteration 93, `dp_clk` 78.47 MHz | 81.80 MHz |
| 3 | diverged at 45, 5,762 | diverged at 62, 1,556 (best 306 at 36) | 74.61 MHz |
| 4 | diverged at 52, 3,174 | diverged at 47, 3,824 (best 997 at 25) | 74.71 MHz |

HeAP took 440 s and the annealing refinement 1,291 s on seed 2, and
router2 finished in 457 s. Seed 2, from `closure.txt`:

```
clock                 target  achieved  margin
bus_clk                50.00     60.76   21.5%  ok
dp_clk                 84.01     78.47   -6.6%  FAIL
rx_a_activity_clock   300.03    516.00   72.0%  ok
rx_a_sclk             150.01    162.92    8.6%  ok
rx_b_activity_clock   300.03    516.53   72.2%  ok
rx_b_sclk             150.01    159.18    6.1%  ok
tx_sclk               150.01    183.22   22.1%  ok
hold: no violations reported
19 crossings, 0 over their bound
MISO register to pad           6.02 ns  bound   9.40 ns  ok
MISO valid after SCLK         70.16 ns  bound  75.00 ns  ok
MISO enable after spi_cs_n    58.00 ns  bound  75.00 ns  ok
SCLK and MOSI routes apart     0.62 ns  bound   8.95 ns  ok
```

The worst `dp_clk` path is still the queue's read row into the set memory,
now 12.74 ns with 10.91 ns of routing against 15.17 and 13.35 ns on seed 1
of run 1:

```
Info:   clk-to-q  0.40  0.40 Source core.register_bus.queue.invalid_1_TRELLIS_FF_Q.Q
Info:    routing  3.62  4.01 Net core.register_bus.queue.commit_result_TRELLIS_FF_Q_DI[2] (106,52) -> (78,42)
Info:    routing  0.88  5.86 Net core.register_bus.queue.start_again_LUT4_B_Z[2] (77,41) -> (78,41)
Info:    routing  3.21  12.57 Net core.register_bus.queue.read_row[0] (90,40) -> (102,70)
Info:      setup  0.17  12.74 Source core.register_bus.queue.set_memory.0.0.ADB5
Info: 1.83 ns logic, 10.91 ns routing
```

Every input of the row logic is now a register, but the commit's flags sit
at (106,52), the row logic at (77,41) to (90,40) and the block RAMs of the
set memory down to (102,70), so two routes of over 3 ns remain. Out of
context the same path closes at 105.57 and 111.28 MHz.

The new start-up reset of the framer reaches the transmit domain from
`bus_clk` in 3.38 ns against its 6.67 ns bound (`tx_start.ddr_reset_q` to a
lane reset copy of the framer).

## Where the diverged seeds' overuse sits

`flow/net_units.py` on each diverged seed's last congestion map:

```
seed 3, iteration 62: 3156 net bindings on overused wires, 1831 nets
    1187  37.6%  bus/register bus
     662  21.0%  tentative/equalizer
     286   9.1%  tentative/own
     193   6.1%  bus/queue
     381  12.1%  bus_clk   bus/register bus         read_data
     295   9.3%  dp_clk    tentative/equalizer      u_mult
     264   8.4%  bus_clk   bus/register bus         stage_coef
     249   7.9%  bus_clk   bus/register bus         irq
seed 4, iteration 47: 7788 net bindings, register bus 31.8%, tentative equalizer 19.0%
seed 1, iteration 274: 838 net bindings, register bus 30.5%, tentative equalizer 15.5%
```

The owners are the same as in run 1: the bus's read multiplexer, the
staging registers of `W`, the interrupt logic and the tentative equalizer's
multipliers, with the register bus and the queue placed inside the
tentative path's window.

`placement.png` is seed 2's placement (colours per unit as in
`flow/placement_png.py`: tentative path orange, final path blue, estimator
red, register bus grey).

## Verdict and what was not checked

The repaired tree routes on one seed and meets every target there but
`dp_clk` (78.47 MHz against 84). The committed seed does not route, so the
bar is not met and no flash image is packed. Against run 1 the routed
seed's `dp_clk` rose from 65.90 to 78.47 MHz. Every release simulation,
the netlist smoke test, coverage and the four-state runs pass on this
tree. No ECO was used. The interface timing chapter's budgets stay on the
figures of release 2.0, because no committed seed of this tree routed.
