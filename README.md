# pequin-pnt

Receive processor of a 2x2 dual-polarized line-of-sight MIMO microwave link,
for an ECP5 LFE5U-85F, speed grade 8, CABGA381. Four free-running
oscillators rotate every path of the channel differently, so the processor
tracks three phase combinations per symbol with a block least-squares
estimator on pilots and tentative decisions, smooths the estimates over
buffered blocks of 4096 symbols, and derotates, equalizes and re-slices the
buffered symbols at 80 MBd per stream. A bit-exact C++ model of the channel,
the phase noise and the receiver sets every error rate, and the RTL matches
it bit for bit.

## Layout

| folder | contents |
|---|---|
| `doc/` | specification (start at `doc/specification.rst`), datapath arithmetic, link formats, interface and register map, pinout, clocking and boot, unit chapters, design review, verification |
| `rtl/` | SystemVerilog: `core/` datapath units and `pnt_core`, `io/` receive and transmit links, `bus/` register bus and parameter-set queue, `top/` pins, clocks and resets, `sim/` behavioural models of the ECP5 I/O and clock primitives |
| `model/` | bit-exact C++ model, its unit tests and the run programs |
| `constraints/` | LPF and the frozen pin table |
| `flow/` | synthesis, place and route, packing, flash image and checks |
| `tests/` | unit, lane, bus and top-level testbenches, the planted-bug check |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It builds the model and runs its unit tests, lints the RTL, runs every unit
testbench against the model, the lane and bus testbenches, the pin-plan and
boot-image checks, the planted-bug check, synthesizes the whole design with
`synth_ecp5` for the LFE5U-85F and packs it with `nextpnr-ecp5 --pack-only`
against the frozen LPF. It prints one line per check and closes with
`N passed, N failed`. The tools it needs are yosys (with `read_slang`),
nextpnr-ecp5, ecppack with the Trellis database, Verilator, Icarus Verilog,
g++, make and python3.

Runs outside CI are make targets as well: `release` (every full-size
check from an empty build folder, below), `timing-closure` (synthesis and
place and route on four seeds with the clock, hold and crossing checks),
`pnr-top` (one seed, `TOP_SEED=n`, and the packed flash image),
`top-sim-full` and `top-sim-outage` (the top-level testbench at product
sizes), `netlist-smoke`, `coverage` and `fourstate` (release checks),
`model-runs` (error-rate, loop, gains and operating-limit runs), and
`ooc-estimator`, `ooc-paths`, `ooc-buffer`, `ooc-acquisition`, `ooc-lanes`, `ooc-tx-link`,
`ooc-bus` (each unit alone out of context). A check that fails today and
stays in the suite is listed with its reason in `tests/listed_misses.txt`;
the tally names it. None is listed today.

`make release` runs, from a clean checkout with an empty build folder:
synthesis, place and route on seeds 1 to 4 with `flow/check_timing.py` and
`flow/check_crossings.py` on each, the flash image packed from seed 1 and
checked by the boot check, `netlist-smoke`, `fourstate`,
`fourstate-unreset`, `coverage`, `top-sim-full` and `top-sim-outage`, and
writes one summary (`build/release/summary.md`). It took about an hour and a
half on this machine for the release run.

## Status

Release 1.0 is not marked: the release run (runs/release-run, tree of
commit 07434e0) passes every simulation, coverage, four-state and boot check,
but no seed meets `dp_clk`, `rx_a_sclk`, `rx_b_sclk` or `tx_sclk` (below).
The one RTL change since, a reset synchronizer of its own for each receive
FIFO (commit eb32051), was placed and routed on two seeds (runs/pnr-5) and
passes CI. Each figure names the check or the run record it
comes from, and each run record names the tree it was taken on. The CI
figures are from the tree as landed.

| item | status |
|---|---|
| datapath arithmetic shared by model and RTL | fixed in `doc/datapath.rst` |
| model unit tests, design constants of RTL and model equal | pass in CI (`model-test`, `design-defaults`) |
| every core unit bit for bit against its model unit | pass in CI (`unit-*`) |
| whole design at its pins bit for bit against the model | `top-sim` in CI: 100,230 label vectors, all equal, through bit errors, stalls, resets of each domain, a lost link, mode changes, the link PLL losing lock, transmit idle and transmit underflows |
| 80 MBd per stream sustained, pin-to-pin latency | met: 75.69 M labels/s per stream (3875/4096 of 80 MBd less the far end's 35 ppm), latency 69.46 to 69.55 us against 120 us (runs/release-run, `top-sim-full` and `top-sim-outage`, 282,097 label vectors equal to the model) |
| resume after a lost link | met: 480.5 us after a 1 ms outage of link A against 2 ms (runs/release-run) |
| synthesized netlist against the model | `netlist-smoke`: 7,192 label vectors equal (runs/release-run) |
| error rates, loop behaviour and operating limits of every mode | runs/model-ser, runs/model-loop, runs/model-limits (phase noise, pull-in, polarization twist), at the phase gain `KA = 1` chosen from them |
| pin, bank and clock plan | frozen after place and route with a stand-in core (runs/top-pinout); `pins-frozen` in CI |
| boot plan with golden fallback | `boot-image` in CI, images packed for a 19.4 MHz flash clock |
| external interface timing | budgets in `doc/interface_timing.rst`; receive 0.23 UI, transmit 497 ps, SPI 3.2 ns, flash 9.17 ns of margin, on assumed board, front-end and flash figures |
| whole design synthesizes and packs | `synth-pack` in CI: 120 MULT18X18D, 57 DP16KD |
| four-state run | `fourstate` in CI: 233 control outputs and pins without an unknown bit after reset; `fourstate-unreset` sees a register left without reset |
| line coverage | 98.7% of counted lines, at least 90% in every RTL file over all testbenches, with listed exclusions the report checks (runs/release-run; `coverage-report` in CI) |
| bitstream and flash image | packed from seed 1 of the release run; the boot check passes on the flash image (runs/release-run) |
| hold | no violation reported by nextpnr on any of the four seeds (runs/release-run); what its model leaves out is in the clocking chapter |
| planted bugs caught by CI | `mutation` in CI: 11 active rows, all caught, one equivalent |
| timing of the whole design | not met: best seed 4 with `dp_clk` 64.19, `rx_a_sclk` 116.89, `rx_b_sclk` 117.41, `tx_sclk` 127.26 and `bus_clk` 78.72 MHz; see known issues (runs/pnr-1 to pnr-4, runs/release-run) |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| item | reason |
|---|---|
| dp_clk at 84 MHz | not met: 56.75 to 64.19 MHz on the four seeds of the release run (router2). The late sinks are in the phase generator (its active flag and update queue), the parameter-set queue (the block-advance flag through the count compare and accept decision into the tag write enables in one cycle), the set fan-out into the paths, the acquisition aligner and the solver; routing is 13 to 15 ns of each critical path (runs/release-run). Three remedies were applied in turn, each well founded: the W change compare registered (runs/pnr-3), the multipliers anchored in compact blocks (runs/pnr-4), and the constant net cut by 2,592 sinks with the anchors revised (release run). Only the last one was routed to the end, because router1 crawled on the first two; the pipeline and replication fixes the analysis points to are not made yet. The best routed figure of any netlist is 72.71 MHz (runs/pnr-1, router1) |
| rx_a_sclk, rx_b_sclk, tx_sclk at 150 MHz | not met: 83.42 to 127.78 MHz on the release run. The receive clocks failed on the link's reset net, whose synchronizer also reset the FIFO's read side in the datapath and was placed between the two; the transmit clock fails on the FIFO's read pointer placed 70 rows from its memory (runs/release-run). Since commit eb32051 each receive FIFO has its own synchronizer: rx_a_sclk 102.79 and 135.81, rx_b_sclk 141.82 and 122.94 MHz on seeds 1 and 4 (runs/pnr-5). The lanes' one synchronizer still cannot reach its 1,545 sinks in 6.67 ns; a copy per lane is the next step. All three clocks met their targets in runs/pnr-1 |
| bus_clk to dp_clk crossing | 13.52 and 12.06 ns on seeds 1 and 3 against the bound of one dp_clk period; the path is handshake data held for two dp_clk periods before use, and the bound was not changed after the run. rx_a_sclk to dp_clk is 6.95 ns against 6.67 ns on seed 2 from that reset synchronizer into the FIFO's read side (runs/release-run) |
| router1 | crawls on the current netlists (no seed finished in two hours), so the flow routes with router2 on four threads, which converges in about 6 minutes (runs/release-run) |
| 4-QAM pull-in | 2 of 8 runs fail at 0 Hz offset with `KA = 1`, the whole loop off by up to 45 degrees, from the noisy 16-symbol step estimate of acquisition (runs/model-limits) |
| quarter-turn false lock | one 16-QAM run at 500 kHz ran with every chain a quarter turn off and 19 lost blocks marked valid, unseen by the per-frame pilot check, which looks at one offset and only beyond 45 degrees (runs/model-limits) |
| 4096-QAM phase noise | holds at -110 dB rad^2/Hz at 100 kHz, the lowest level run, and fails one block of 8 seeds at -109 dB (runs/model-limits) |
| forwarded receive clocks | reach their edge clocks over the primary clock network in the routed design, because the pad net also clocks the activity divider; the receive budget carries an assumed drift term for it (doc/interface_timing.rst) |
| datapath PLL reference | reaches the second PLL through 5.55 ns of fabric routing (runs/pnr-1), not a dedicated route |
| flash, front-end and board timing | assumed figures, marked in doc/interface_timing.rst; nothing is measured on a board |
| receive link fabric timing out of context | 183.7 MHz against the 200 MHz aim for rx_sclk (150 MHz needed), runs/ooc-lanes |
| acquisition out of context on seed 3 | 110.5 MHz against the 112 MHz aim (84 MHz needed), runs/acquisition-ooc |
| estimator LUT count | 11,095 LUT4 out of context against the 9,500 estimated for the unit (the estimate is not a limit) |
| ECP5 cell models for netlist simulation | the project's MULT18X18D and DP16KD models follow the cell documentation as read, and were not checked against the device |
| netlist smoke test | runs the netlist synthesized at the short-frame sizes of `top-sim`, not the product-size netlist that is placed and routed; its first run in the release failed to compile until the netlist testbench got the two new harness ports (runs/release-run) |
| lane-centring dwell | not a parameter of `pnt_top`, so every top-level simulation spends about 250 us of its start centring lanes at the product dwell |
| SPI spacing in bus-test | the bench keeps select high for 200 ns between frames, below the 300 ns the interface chapter asks for |
