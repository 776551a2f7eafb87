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
`flow/check_crossings.py` on each, the flash image packed from the
committed seed (`RELEASE_SEED`, 1) and checked by the boot check,
`netlist-smoke`, `fourstate`, `fourstate-unreset`, `coverage`,
`top-sim-full` and `top-sim-outage`, and writes one summary
(`build/release/summary.md`), which also says whether the committed seed and
at least one other seed close. It took 70 minutes on this machine for the
release 1.1 run.

## Status

Release 1.1 has the RTL of commit 960c7a4, on which `make release` was
started from a clean clone (runs/release-1.1). The commits after it change
documents, run records, checks and reports, the committed seed and the
release summary, and no RTL, except the smoother's pass start and the
queue's read slot, which were cut afterwards (runs/pnr-11) and have not been
through a release run.
Every simulation, the netlist smoke test, coverage, the four-state run and
the boot check pass on it. Seeds 1 and 3 meet every clock, hold and every
crossing bound, and seed 1 is the committed seed, chosen after the run;
seeds 2 and 4 miss `dp_clk` (known issues). Release 1.0 (commit 46aa481,
runs/release-1.0) closed on its committed seed only. Each figure names the
check or the run record it comes from, and each run record names the tree it
was taken on. The CI figures are from the tree as landed.

| item | status |
|---|---|
| datapath arithmetic shared by model and RTL | fixed in `doc/datapath.rst` |
| model unit tests, design constants of RTL and model equal | pass in CI (`model-test`, `design-defaults`) |
| every core unit bit for bit against its model unit | pass in CI (`unit-*`) |
| whole design at its pins bit for bit against the model | `top-sim` in CI: 101,131 label vectors, all equal, through bit errors, stalls, resets of each domain, a lost link, mode changes, the link PLL losing lock, transmit idle and transmit underflows |
| 80 MBd per stream sustained, pin-to-pin latency | met: 75.69 M labels/s per stream (3875/4096 of 80 MBd less the far end's 35 ppm), latency 69.49 to 69.58 us against 120 us (runs/release-1.1, `top-sim-full` and `top-sim-outage`, 282,095 label vectors equal to the model) |
| resume after a lost link | met: 480.5 us after a 1 ms outage of link A against 2 ms (runs/release-1.1) |
| synthesized netlist against the model | `netlist-smoke`: 7,192 label vectors equal (runs/release-1.1) |
| error rates, loop behaviour and operating limits of every mode | runs/model-ser, runs/model-loop, runs/model-limits (phase noise, pull-in, polarization twist), at the phase gain `KA = 1` chosen from them |
| pin, bank and clock plan | frozen after place and route with a stand-in core (runs/top-pinout); `pins-frozen` in CI |
| boot plan with golden fallback | `boot-image` in CI, images packed for a 19.4 MHz flash clock |
| external interface timing | budgets in `doc/interface_timing.rst` on the routed figures of seed 1 of runs/release-1.1 (`flow/interface_report.py`); receive 0.23 UI, transmit 497 ps, SPI 3.46 ns, flash 9.17 ns of margin, on assumed board, front-end and flash figures |
| whole design synthesizes and packs | `synth-pack` in CI: 120 MULT18X18D, 57 DP16KD |
| four-state run | `fourstate` in CI: 235 control outputs and pins without an unknown bit after reset (runs/release-1.1); `fourstate-unreset` sees a register left without reset |
| line coverage | 99.5% of counted lines, at least 90% in every RTL file over all testbenches, with listed exclusions the report checks (runs/release-1.1; `coverage-report` in CI) |
| bitstream and flash image | packed from the committed seed 1 of the release run; the boot check passes on the flash image (runs/release-1.1) |
| hold | no violation reported by nextpnr on any of the four seeds (runs/release-1.1); what its model leaves out is in the clocking chapter |
| planted bugs caught by CI | `mutation` in CI: 18 active rows, all caught, four equivalent |
| timing of the whole design | met on the committed seed 1 and on seed 3 (runs/release-1.1): `dp_clk` 89.74 and 89.12, `rx_a_sclk` 162.89 and 182.08, `rx_b_sclk` 176.43 and 187.30, `tx_sclk` 235.90 and 204.71, `bus_clk` 75.47 and 70.16 MHz, receive edge clocks 470.37 to 499.00 MHz, no hold violation, every crossing within its bound; seeds 2 and 4 miss `dp_clk` (known issues). `timing-closure` has no allow-fail option and reports every seed |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| item | reason |
|---|---|
| `dp_clk` on seeds 2 and 4 | 81.57 and 81.68 MHz against 84 in runs/release-1.1, so a rebuild on any seed is not assured to close; the bar of the committed seed and one other is met by seeds 1 and 3. On seed 2 acquisition, placed in the top-left corner, reaches the smoother's pass start over 5.97 ns (12.26 ns in all); on seed 4 the queue's read slot takes 12.24 ns (8.32 ns out of context). Both paths were cut after the run, and seeds 2 and 4 of the new netlist reach 94.24 and 94.30 MHz with a different placement (runs/pnr-11). Seeds 1 and 3 and the release checks were not run on it |
| router2 convergence | converged on all four seeds of runs/release-1.1 under HeAP (80 to 144 iterations). Under the static placer it failed on up to three of four seeds, on a congestion hotspot around the register bus (runs/pnr-9); with HeAP one of four seeds of that earlier netlist did not converge either (runs/pnr-9). `flow/pnr.sh` stops a run after 45 minutes, and `timing-closure` writes router2's congestion maps and their summary for every seed |
| committed seed | chosen after the release 1.1 run from the two seeds that close, because release 1.0's committed seed 4 missed `dp_clk` |
| interface figures not in nextpnr's report | the dedicated I/O hops, the clock routes and the reference into the PLLs have no delay in nextpnr's report, so the interface chapter gives their routes only (`flow/interface_report.py` names each and exits nonzero) |
| router1 | crawls on the current netlists (no seed finished in two hours on earlier netlists), so the flow routes with router2 on four threads (runs/release-run) |
| 4-QAM pull-in | 2 of 8 runs fail at 0 Hz offset with `KA = 1`, the whole loop off by up to 45 degrees, from the noisy 16-symbol step estimate of acquisition (runs/model-limits) |
| quarter-turn false lock | one 16-QAM run at 500 kHz ran with every chain a quarter turn off and 19 lost blocks marked valid, unseen by the per-frame pilot check, which looks at one offset and only beyond 45 degrees (runs/model-limits) |
| 4096-QAM phase noise | holds at -110 dB rad^2/Hz at 100 kHz, the lowest level run, and fails one block of 8 seeds at -109 dB (runs/model-limits) |
| forwarded receive clocks | reach their edge clocks over the primary clock network in the routed design, because the pad net also clocks the activity divider; the receive budget carries an assumed drift term for it (doc/interface_timing.rst) |
| datapath PLL reference | reaches the second PLL through 5.55 ns of fabric routing (runs/pnr-1), not a dedicated route |
| flash, front-end and board timing | assumed figures, marked in doc/interface_timing.rst; nothing is measured on a board |
| estimator LUT count | 11,095 LUT4 out of context against the 9,500 estimated for the unit (the estimate is not a limit) |
| ECP5 cell models for netlist simulation | the project's MULT18X18D and DP16KD models follow the cell documentation as read, and were not checked against the device |
| netlist smoke test | runs the netlist synthesized at the short-frame sizes of `top-sim`, not the product-size netlist that is placed and routed (runs/release-1.1) |
| lane-centring dwell | not a parameter of `pnt_top`, so every top-level simulation spends about 250 us of its start centring lanes at the product dwell |
