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
against the frozen LPF. The model's objects and library are built first,
and the checks then run side by side, one for every four cores
(`CHECK_JOBS=n` sets the number, and 1 runs them one after another). It
prints one line per check as each one ends and closes with
`N passed, N failed`. The tools it needs are yosys (with `read_slang`),
nextpnr-ecp5, ecppack with the Trellis database, Verilator, Icarus Verilog,
g++, make and python3.

Runs outside CI are make targets as well: `release` (every full-size
check from an empty build folder, below), `timing-closure` (synthesis and
place and route on four seeds with the clock, hold, crossing and SPI
budget checks), `pnr-top` (one seed, `TOP_SEED=n`, and the packed flash image),
`top-sim-full` and `top-sim-outage` (the top-level testbench at product
sizes), `formal-queue` and `formal-queue-full` (the parameter queue
proved equal to its version before its registered flags, with SymbiYosys
and the project's git history, on a few data bits or on all of them),
`netlist-smoke`, `coverage` and `fourstate` (release checks),
`model-runs` (error-rate, loop, gains and operating-limit runs), and
`ooc-estimator`, `ooc-paths`, `ooc-buffer`, `ooc-acquisition`, `ooc-lanes`, `ooc-tx-link`,
`ooc-bus` (each unit alone out of context). A check that fails today and
stays in the suite is listed with its reason in `tests/listed_misses.txt`;
the tally names it. None is listed today.

`make release` runs, from a clean checkout with an empty build folder:
synthesis, place and route on seeds 1 to 4 with `flow/check_timing.py`,
`flow/check_crossings.py`, `flow/check_clock_sources.py` and
`flow/check_interface.py` (the SPI pad paths against the interface budgets)
on each, the flash image packed from the committed seed (`RELEASE_SEED`, 3)
and checked by the boot check,
`netlist-smoke` on the synthesis output that nextpnr reads, `fourstate`,
`fourstate-unreset`, `coverage`, `top-sim-full` and `top-sim-outage`, and
writes one summary (`build/release/summary.md`). Every seed is reported with
its misses, and the exit status is that of the summary, which passes only
when the committed seed and at least one other seed meet every clock, hold,
crossing and SPI budget bound and every other check passes. It took 70
minutes on this machine for the release 1.1 run, and 105 minutes for the release 2.0 run,
whose diverging seeds were stopped by hand. Place and route now ends such a
seed itself. `flow/router_watch.py` follows router2's log beside nextpnr and
stops the run when its overuse rises or stalls, and the seed is reported as
diverged at that iteration with its overused wires. The 100-minute limit of
`flow/pnr.sh` stays behind it, and a seed that reaches it is reported as
timed out. The rule and the logs it was set from are in the verification
chapter (Release checks).

## Status

Release 2.0 is commit b00cf9d, and its release run is runs/release-2.0-run5
(release notes in `doc/release_notes.rst`). It holds the second release's
design: 2048-QAM in both slicers, a header slot per frame on the transmit
link, block numbers that follow the air frames, the fixes of the three
tracking faults of release 1.1, and the forwarded receive clocks and the
datapath PLL reference on dedicated paths. Its committed seed 3 meets every
clock, hold, crossing bound and clock source, and every simulation, the
netlist smoke test, coverage, the four-state runs and the boot check pass
in that run. The closure bar is not met: no second seed routes, because
router2 diverges on seeds 1, 2 and 4 where the register bus sits next to the
tentative path. Five release runs of this design have missed the bar, the
last four each after a different fix of the cause that the run before
showed, so release 2.0 goes out with the miss listed below (Known issues).

The tree after release 2.0 holds the work towards release 2.1, which is not
made yet: the per-stream signal-quality report (register map 2.1), the
fixes of the tracking faults that release 2.0 listed, the router watcher
that ends a diverging seed, a register stage in the pilot check, local
reset copies in the receive links, the analysis of the routing demand in
the congested window (runs/routing-demand), and the fixes of seven defects
found against the specification (review rows R87 to R94): a start block
committed again while the loop is stopped replaces the held set, output
enable holds back the rest of a cut frame, the crossing FIFOs and the bus
handshakes follow the other side's reset only on their own clock edges,
every loss of a forwarded clock counts a restart, the release checks
bound the SPI pad paths by the interface budget, the transmit link stops at
a slot boundary at a board reset or a loss of lock of the link PLL, and the
start-set replacement is decided from registers. The tree of commit f6c3e2d
was laid out and run through the release checks (runs/release-2.1-run2):
seed 2 routes and misses `dp_clk` at 78.47 MHz, the committed seed and the
two others diverge. The tree of d8775dd before it (runs/release-2.1-run1)
routed seed 1 at 65.90 MHz. Each figure names the check or the run record
it comes from. The CI figures are from a clean clone of commit f30dac9,
whose RTL and tests are those of f6c3e2d.

| item | status |
|---|---|
| datapath arithmetic shared by model and RTL | fixed in `doc/datapath.rst`, with the mode table of all seven modes |
| model unit tests, design constants of RTL and model equal | pass in CI (`model-test`, 84 tests on the tree of f6c3e2d, `design-defaults`) |
| every core unit bit for bit against its model unit | pass in CI (`unit-*`), including the two-stage cross slicer, the rotator bank in its three sizes and the pilot check |
| 2048-QAM slicer | `unit-slicer-cross` in CI: every region of the cross from the specification's rules, 10,768,796 values, and `unit-mode-table` |
| whole design at its pins bit for bit against the model | `top-sim` in CI: 262,164 label vectors, 309 headers and 33 quality reports equal to the model on f6c3e2d (150,960 vectors on b00cf9d), through bit errors, stalls, resets of each domain, a lost link with a set pending, a quarter-turn phase hit, a half-turn slip, mode changes 2, 6, 7, 2 on consecutive blocks, 2048-QAM on the controller model's `W`, the link PLL losing lock, transmit idle across a header and transmit underflows, the activity divider of each link against the pad clock in every `STOP` interval, and a ramp of the channel's Es/N0 through three operating points with the controller model choosing each frame's mode; `top-sim-cut` in CI: two board resets and a loss of lock of the link PLL aimed 200 ps into bit 6 or 7 of a valid transmit slot and a stopped reference, 52,942 label vectors equal, the slot at the pins whole and equal at each aimed event and the 4, 4 and 2 label slots loaded behind it equal on 5d1ceba, the forwarded clock stopping 0.387 to 0.393 us after the request |
| 80 MBd per stream sustained, pin-to-pin latency | met on f6c3e2d: 75.682 M labels/s per stream over the 4 ms ramp, latency 69.519 to 69.588 us against 120 us over every phase, 514,885 label vectors and 135 headers equal to the model (`top-sim-full`, runs/release-2.1-run2); on b00cf9d 2048-QAM at 75.682 M labels/s over eight steady blocks (runs/release-2.0-run5) |
| resume after a lost link | met on f6c3e2d: 463.403 us after the link returns against 2 ms, 173,764 label vectors and 47 headers equal (`top-sim-outage`, runs/release-2.1-run2) |
| product-size netlist against the model | `netlist-smoke` on the synthesis output that nextpnr reads: 6,732 label vectors and 2 headers equal to the model on f6c3e2d (runs/release-2.1-run2) |
| line coverage | 99.5% of counted lines over all testbenches on f6c3e2d, against 90% in total and in every file (runs/release-2.1-run2) |
| error rates, loop behaviour and operating limits of every mode | runs/model-ser (2048-QAM at 40.4 dB), runs/model-loop, runs/model-limits and runs/model-tracking (phase noise, pull-in, polarization twist, injected quarter and half turns), run again on the tracking fixes (runs/model-tracking-2.1) |
| tracking faults of release 2.0 | traced and fixed in model and RTL: no acquired run of the limit sweeps and no injected quarter or half turn leaves a block of 50 or more wrong labels valid (29 and 32 runs before), and the 256-QAM 200 kHz pull-in run syncs once, a frame later (runs/model-tracking-2.1); `unit-pilot_check` and `unit-acquisition` in CI |
| mode decision from the quality reports | the top-level controller model follows the interface chapter's rule: `top-sim` changes mode 6, 7, 5, 4, 5, every change landing at its tag 171 to 176 us after the decision, and the first report after the step up reads the known figure 0.76 dB off the frame before against a bound of 2.57 dB; `top-sim-full` at product size 7, 5, 4, 5 with every frame's measured and true Es/N0 printed, 514,887 label vectors and 70 reports equal to the model (runs/toptb-full); `top-sim-outage` loses link A with a change pending, commits again 50.8 us after the loop stop against 140 us and resumes 463.4 us after the link returns against 2 ms (runs/toptb-outage) |
| defects found against the specification | fixed, each with a check that failed before its fix (review rows R87 to R94): `bus-restart` and `top-sim-recommit` (start block committed again while the loop is stopped, the loop starts), `top-sim-enable` (no label of a frame cut by output enable leaves valid, output resumes after a header), `lanes-fifo` and `bus-handshake` (outputs change only at their own clock edges under the other side's reset, at seven points of the period), `lanes-rx-losses` (a lost forwarded clock counts a restart) and 22 `timing-scripts` cases (a 10 ns MISO path fails the release); `top-sim-cut` (the slot at the pins at a board reset or a loss of lock reaches the decoder whole and right); `formal-queue` proves the replacement of the start set and its registered terms, and `ooc-bus` is back above its figures before the replacement (runs/ooc-bus-start-set) |
| signal-quality report per stream | data and known sums of every whole frame in the final path, read through the snapshot at 0x72 to 0x7A (interface chapter). Model: from the operating point up the data figure reads the effective Es/N0 to within 0.02 dB in every report, every mode, AWGN and each mode's phase-noise limit (runs/model-quality); `model-test`. RTL: `unit-final_path` compares every word of 17 reports with a reference from the datapath chapter, clip on both signs, cut frames and resets; `bus-test` reads reports back through SPI across snapshots; final path out of context 161.94 / 151.61 MHz with its 48 multipliers (`ooc-paths`) |
| pin, bank and clock plan | frozen after place and route with a stand-in core (runs/top-pinout); `pins-frozen` in CI, unchanged by the second release |
| boot plan with golden fallback | `boot-image` in CI, images packed for a 19.4 MHz flash clock |
| external interface timing | budgets in `doc/interface_timing.rst` on the routed figures of seed 3 of runs/release-2.0-run4, which run 5 routed to the same figures; every budget closes there, the SPI read with 2.69 ns to spare of 75 ns, and 1.22 ns of `dp_clk` slack left for PLL jitter. `flow/check_interface.py` now bounds the SPI figures on every routed seed (`timing-scripts` in CI, 22 cases); on seed 2 of runs/release-2.1-run2 the MISO register-to-pad path takes 6.02 ns of 9.40, MISO is valid 70.16 ns after SCLK of 75, and the SCLK and MOSI routes are 0.62 ns apart of 8.95. The committed seed of that run did not route, so its budget figures are not taken |
| whole design synthesizes and packs | `synth-pack` in CI, without wide muxes, and the clock sources of the packed netlist on dedicated paths: the release 2.0 netlist packs to 65,513 TRELLIS_COMB (78%), 49,728 flip-flops, 57 DP16KD and 120 MULT18X18D (runs/release-2.0-run5); the tree of 6efddb5 with the quality report to 67,973 TRELLIS_COMB (81%), 51,706 flip-flops, 58 DP16KD and 120 MULT18X18D |
| parameter queue | the sets live in a dual-clock block RAM that the bus writes; `formal-queue` proves the queue equal to its version before the registered flags at every output and cycle, by k-induction with SymbiYosys, outside the two cases where the rule for a stopped loop changed since, and proves in a second task that the queue refuses a commit for a later block while the loop is stopped and takes a second set for the start block in place of the first (outside CI because it reads the project's history); `formal-queue-full` with every data bit free did not finish (Known issues) |
| four-state run | `fourstate` in CI, no unknown control output after reset; `fourstate-unreset` sees a register left without reset |
| planted bugs caught by CI | `mutation` in CI: 28 rows, 23 active and all caught, 5 equivalent (rows M23 to M28 drawn on the quality sums) |
| CI run time | `make test` took 12.7 minutes through `.ci/run` with an empty HOME on a clean clone of f30dac9 from an empty build folder, four checks at a time, 49 passed, 0 failed (aim twenty minutes) |
| timing of the whole design | not met on the current tree: in runs/release-2.1-run2 (commit f6c3e2d) seed 2 routes and meets every clock but `dp_clk` (78.47 MHz against 84, the queue's commit flags through the read row into the set memory's block RAMs, 10.91 ns of routing in 12.74 ns; `rx_a_sclk` 162.92, `rx_b_sclk` 159.18, `tx_sclk` 183.22, `bus_clk` 60.76 MHz), hold, all 19 crossing bounds and the SPI budgets, and the committed seed 3 and seeds 1 and 4 diverge (Known issues). Release 2.0: committed seed met, bar not met, seed 3 of runs/release-2.0-run5 meets every clock (`dp_clk` 93.61 MHz, `rx_a_sclk` 155.98, `rx_b_sclk` 176.21, `tx_sclk` 192.57, `bus_clk` 77.93, the forwarded clocks 516.53 and 516.00 against 300), hold, all 19 crossing bounds and the 3 dedicated clock sources; router2 diverges on seeds 1, 2 and 4, so the bar of the committed seed and one other is not met (Known issues) |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| item | reason |
|---|---|
| timing closure of release 2.0 on a second seed | not met. The bar asks for the committed seed and one of the three others. Release 2.0 meets every target on its committed seed 3 alone (`dp_clk` 93.61 MHz, runs/release-2.0-run5); router2 diverges on seeds 1, 2 and 4, with the overuse at columns 104 to 119 and rows 48 to 63, among the register bus's copy multiplexer, event logic and the tentative path. Best figure over the five runs: one seed closes (seed 1 of run 2 at 85.38 MHz, seed 3 of runs 4 and 5 at 93.61 MHz). Fixes tried, each after the run that showed its cause: no wide muxes and dedicated clock paths (run 2), the equalizer's output stage and the queue's registered flags (run 3), a narrow copy path from the staging registers into the queue (run 4), the committed seed moved to the seed that closes (run 5). The bus logic is still pulled next to the tentative path by the handshakes, the transmit controls and the commit image; placing it near its pins on the top edge is the open step |
| `rx_a_sclk` margin | the committed seed of release 2.0 closes `rx_a_sclk` with 4.0% (155.98 MHz), its worst path a reset copy into a lane's error counter with 6.02 ns of routing. With local reset copies and registered deskew tests the one routed seed of runs/release-2.1-run1 closes it at 174.86 MHz (16.6%) and the one routed seed of runs/release-2.1-run2 at 162.92 MHz (8.6%), but no committed seed of the current tree has routed, so the margin of a release is not shown |
| datapath PLL reference jitter | the datapath PLL now takes the link PLL's `CLKOS2`, so its input jitter is the link PLL's output jitter, which is an assumed figure of the reference budget |
| pull-in limits after the tracking fixes | the first valid block after a pull-in now comes a frame later when the frame before ended out of limit, so by the unchanged criterion of run model-limits (every block valid from the second after the start) the 4096-QAM alternate-pattern pull-in limit falls from 200 to 100 kHz and the 1024-QAM twist on antenna 0 from 90 to 75 degrees; no run leaves a lost block valid (runs/model-tracking-2.1) |
| injected turns at 500 kHz | 3 and 2 runs in the square modes and 3 and 9 in 2048-QAM never get valid output back within the run, one of them within a limit (4-QAM seed 165 loads only in the run's last frame); none leaves wrong labels valid (runs/model-tracking-2.1) |
| end of the pairing in the acquisition | a vector that reaches the acquisition in the same cycle as the end of the pairing is dropped by the RTL and kept by the model. A link reset cannot produce that cycle, because the link reports down through five stages, after its FIFO has shut its read port (R89); a loss of alignment without a reset while entries remain in the FIFO could, and no test runs it. Found while the FIFO reset was reworked, not fixed |
| start-block commit in the cycle of a second stop | a commit for the start block judged in the cycle in which the loop stops again while the queue already counts it stopped reads late and leaves the held start set in place; whether the datapath can raise a stop without a block advance in between is not traced |
| top-level case with a link lost inside a set write | review row R75 is fixed (a commit for a block after the start block while the loop is stopped reads late and raises event 11, bus-test and formal-queue), but no top-level phase loses a link while a set is being written |
| restart after dropped sets | after a loop stop with a mode change pending, pairing waits for the controller's next accepted commit of the start block, so that restart is not automatic (interface chapter); since R87 such a commit is always accepted, even after a refused one |
| 4096-QAM phase noise | holds from -116 to -110 dB rad^2/Hz at 100 kHz and loses one block of 8 seeds at -109 dB (51 wrong labels); the loss is the tentative slicer's decision errors feeding the loop, not the loop's bandwidth, and no pilot window sees it (runs/model-tracking-2.1) |
| mode decision rule, open review rows | R77 (a step up looks at the data figure alone and can climb past a mode's phase-noise limit, because the data sum does not see a lost block), R79 (a step down from 4096-QAM cannot see how deep a sudden fade is, because the data figure has a floor near 36 dB), R80 (the thresholds cover a fade of about 1.2 dB/ms, which no ramp case runs at), and R76 for a far end that holds its peak power (the rule's correction is stated, no case runs it); each needs a rule change or a run (design review chapter) |
| transmit link at a stopped reference | `top-sim-cut` stops the reference but cannot aim it, because the lock drops about two reference periods later; in its run the lock fell in bit 4 of a data slot with `tx_clk` low, and the bench restarts its decoder when the clock returns, so the slot at the pins and the slots loaded behind it, which the link sends with their own bits after the return, are never decoded. The interface chapter's sentence on them rests on the RTL and the cell models as read, not on a check |
| slots after a transmit stop | up to four slots follow the one at the pins with the cell models, from the framer's pipeline and the `ODDRX2F` model as read; `top-sim-cut` saw 4, 4 and 2 on 5d1ceba, and no check sweeps the request over the slot's phase. The device's count (a fifth can follow) rests on the pad delays in the Trellis database, on the `rst_n` input path of runs/release-2.0-run4 and on the serializer's latency on the device, which is not known here (interface timing chapter, transmit link) |
| aimed resets and header slots | `top-sim-cut` aims only at label slots. A header slot at the pins or loaded behind it at an aimed board reset would be judged against the restarted model's empty commit table and fail the bench rather than the RTL; no run has hit it |
| `lanes-icarus` | fails with 14 errors in `tb_rx_link` under Icarus (alignment at time 0, lanes centred off), identically on the RTL of release 2.0; not investigated. The same testbenches pass in Verilator (`lanes-rx`, `lanes-long`) |
| `formal-queue-full` | with the sets in block RAM the proof with every data bit free did not finish in 40 minutes (base case clean to step 6, induction open at step 6), so it is not a pass; `formal-queue` passes |
| `ooc-bus` | with the sets in block RAM the queue's row select into 17 block RAMs places `dp_clk` at 105.57 and 111.28 MHz out of context on 726757d (seeds 1 and 2, after the start-set terms were registered, against 101.72 and 110.41 MHz before the replacement on 3ec06dc, runs/ooc-bus-start-set), below the aim of 112 MHz (a third above 84). The worst path runs from the reached flags through the newest-reached count and the row multiplexer into the block RAMs' address. On the full device the same path misses `dp_clk` (runs/release-2.1-run2) |
| release 2.1 and the layout of the current tree | not made, bar not met. Four four-seed runs of the tree after release 2.0: runs/pnr-13 (quality report in, 81% of the LUT cells, every seed diverged, register bus owning 42 to 55% of the overuse), runs/pnr-14 (parameter sets in block RAM, 79%, every seed diverged, the tentative path's equalizer, coefficient copies and rotators owning most of the overuse) and runs/release-2.1-run1 (the defect fixes, `make release` on d8775dd): seed 1 routes with every target met but `dp_clk` at 65.90 MHz, its worst path the queue's read row into the set memory's block RAMs, which the placer spreads among the tentative path; the committed seed 3 diverged at iteration 45 with 5,762 overused wires, seeds 2 and 4 at 94 and 52, the register bus and the queue owning 32% of the bindings on overused wires on the committed seed and the tentative path 36%. No flash image was packed. runs/release-2.1-run2 (the transmit stop and the registered start-set terms, `make release` on f6c3e2d): seed 2 routes with every target met but `dp_clk` at 78.47 MHz, its worst path the queue's commit flags at (106,52) through the row logic at (77,41) into the set memory's block RAMs down to (102,70), 10.91 ns of routing in 12.74 ns; the committed seed 3 diverged at iteration 62 with 1,556 overused wires, seeds 1 and 4 at 274 and 47, the register bus owning 30 to 38% of the bindings on overused wires and the tentative equalizer 16 to 21%. No flash image was packed. The next candidates are the tentative path's copies of `W`, the spread of its multipliers, the bus's read multiplexer and a registered set-memory address (runs/routing-demand) |
| router2 convergence | converged on all four seeds of runs/release-1.1 under HeAP; on the second release's design it diverges on most seeds where the register bus sits next to the tentative path (all four of runs/release-2.0-run3, seeds 1, 2 and 4 of runs 4 and 5, three of four seeds of runs/release-2.1-run1 and run2). `flow/pnr.sh` ends a diverging run by itself (runs/router-watch) and keeps a 100-minute limit behind that, because HeAP and the annealing refinement take 22 to 33 minutes before routing. Router2 with `--tmg-ripup` did five iterations in about 20 minutes and was not used (runs/release-2.0-run3) |
| router1 | crawls on the current netlists, so the flow routes with router2 on three threads per seed (runs/release-run) |
| interface figures not in nextpnr's report | the dedicated I/O hops, the clock routes and the reference into the PLLs have no delay in nextpnr's report, so the interface chapter gives their routes only (`flow/interface_report.py` names each and exits nonzero) |
| flash, front-end and board timing | assumed figures, marked in doc/interface_timing.rst; nothing is measured on a board |
| estimator LUT count | 11,095 LUT4 out of context against the 9,500 estimated for the unit (the estimate is not a limit) |
| ECP5 cell models for netlist simulation | the project's MULT18X18D and DP16KD models follow the cell documentation as read, and were not checked against the device |
| netlist smoke build time | the product-size netlist takes about 30 minutes to build in Verilator with four threads; `netlist-smoke-short` keeps the short-frame run by hand |
| top-level coverage alone | the coverage report of `top-sim` alone marks `sat18` with one uncovered line more than its exclusion lists, because `top-sim` never saturates `dt`; the report over all testbenches passes |
| lane-centring dwell | not a parameter of `pnt_top`, so every top-level simulation spends about 250 us of its start centring lanes at the product dwell |
