Floorplan and timing closure
============================

The LFE5U-85F is a grid of 126 by 95 tiles in nextpnr's coordinates, with
column 0 on the left edge and row 0 at the top. Both receive links enter on
the left (link A in bank 7, rows 20 to 44, link B in bank 6, rows 47 to 83),
the transmit link leaves on the right in bank 2 (rows 11 to 44), and the SPI
port and the board reference sit on the top edge. The 156 multipliers lie in
three full-width rows (10, 34 and 58, 52 each) and the 208 EBRs in four (22,
46, 70 and 82). The pins are fixed by the project LPF and 114 of the 120
multipliers by ``flow/anchors.py`` (below). Everything else is placed by
nextpnr's HeAP placer. The static placer was used up to runs/pnr-8 and left
a routing hotspot that router2 could not clear (below).

Where the units land
--------------------

Without anchors, the placer keeps each equalizer mostly on one multiplier row by itself, the
final equalizer on row 10 and the tentative one on row 58, with the
estimator and the acquisition on row 34 between them, as the plan intends.
How strictly it does so depends on the seed. With the netlist of the second
place and route run, seed 1 put all 48 multipliers of each equalizer on its
row, while seed 2 split both equalizers over two rows. The table gives, for
that seed 1 placement, the span that holds 80% of each unit's cells, from the
10th to the 90th percentile of its columns and rows.

.. list-table:: Placement of the main units, second netlist, seed 1
   :header-rows: 1

   * - unit
     - cells
     - columns
     - rows
     - multipliers (row)
     - EBRs (row)
   * - tentative path
     - 25,550
     - 59 to 117
     - 32 to 85
     - 48 (58)
     - 0
   * - estimator
     - 21,334
     - 35 to 119
     - 21 to 90
     - 17 (34), 1 (58)
     - 0
   * - final path
     - 15,422
     - 30 to 110
     - 4 to 35
     - 48 (10)
     - 0
   * - acquisition
     - 8,755
     - 11 to 66
     - 39 to 88
     - 4 (34), 2 (58)
     - 1 (22), 5 (46)
   * - smoother
     - 5,120
     - 27 to 81
     - 15 to 83
     - 0
     - 6 (46), 4 (70)
   * - block buffer
     - 1,347
     - 17 to 58
     - 19 to 66
     - 0
     - 20 (22), 16 (46)
   * - receive link A
     - 6,394
     - 4 to 29
     - 5 to 38
     - 0
     - 2 (22)
   * - receive link B
     - 6,398
     - 3 to 23
     - 51 to 90
     - 0
     - 2 (46)

The block buffer's three banks sit on two EBR rows next to each other, and
each bank gets its own registered copy of the write data and addresses, so
the store did not appear among the critical paths. The receive lanes of link
B spread over up to forty rows (lane 5 from row 47 to row 88), while the
pins of the link span rows 47 to 83.

Multiplier anchors
------------------

The plan put one equalizer on each multiplier row. A row holds 52
multipliers across the whole width of the die, so an equalizer of 48
multipliers on one row spreads itself, its adder trees and the rotators
around it over all 126 columns, and the loop with it. ``flow/anchors.py``,
a ``--pre-place`` script of nextpnr, fixes the multipliers of the datapath to
compact blocks instead, with a ``BEL`` attribute on each:

.. list-table::
   :header-rows: 1

   * - unit
     - multipliers
     - sites
   * - tentative path
     - 48
     - rows 34 and 58, columns 69 to 119 (24 sites on each row)
   * - estimator, normal equations
     - 16
     - rows 34 and 58, columns 44 to 59
   * - estimator, solver
     - 2
     - row 34, columns 62 and 63
   * - final path
     - 48
     - row 10, columns 13 to 119
   * - acquisition
     - 6
     - left to the placer

The decision-directed loop (tentative path and estimator) then holds its 66
multipliers within 76 columns on the right of the two lower rows, next to the
transmit bank. The multipliers of each unit are taken in the natural order
of their names, so the twelve multipliers of one equalizer output
(``g_row[r]``) sit side by side, because they feed one sum. Fixed cells are
placed before the analytic placement starts, so every placer honours them,
and the logic around them follows its connections.

Acquisition's six multipliers were first fixed in the left part of row 34,
next to the receive banks. Its logic then crowded receive link A, and the
placement estimate of ``rx_a_sclk`` fell from 130.9 to 167.5 MHz on the four
unanchored seeds to 89.6 and 91.0 MHz, so acquisition is left to the placer
(run record pnr-4).

Constraints we tried
--------------------

Two other kinds of placement constraint can be given to nextpnr-ecp5
through a ``--pre-place`` script, and neither works on this design.

A region (``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``)
keeps a group of cells inside a rectangle. We tried to keep each receive
link in a region beside its bank, link A in rows 2 to 46 and link B in rows
47 to 93. The static placer accepted the regions but did not finish its
strict legalisation within 15 minutes, on a narrow region (columns 1 to 24)
or on a wide one (columns 1 to 40). Its legaliser searches around each
cell's current position and does not bring a cell back into its region.

The HeAP placer (``--placer heap``) clamps its search to a region, but only
in radius, around the cell's position after spreading. With the loop in
columns 44 to 125 and rows 30 to 94 (47,115 cells), the final path in rows 0
to 29 and acquisition in columns 0 to 43 and rows 30 to 94, it stopped at
once on a carry cell that spreading had moved out of its region:

.. code-block:: none

   ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_3005$CCU2_COMB0'
   of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

A smaller region for the register bus alone, 1,969 cells of its ``bus_clk``
side in columns 2 to 40 and rows 2 to 20 beside the SPI pins, did not stop
HeAP, but its analytic placement stalled, 2 to 7 iterations in 20 minutes
on four seeds against about 25 in 5 to 6 minutes without the region
(runs/release-2.0-run2).

Fixing the multipliers of the final path to row 10, of the tentative path
to row 58 and of the estimator and acquisition to row 34, as the plan has
it, in the order of their names, made the placement estimate of ``dp_clk``
worse on seed 2 (44.90 against 56.05 MHz), because each equalizer still
spanned a full row.

Timing closure
--------------

``make timing-closure`` synthesizes the design, places and routes it on the
seeds in ``TIMING_SEEDS`` side by side, and checks each log with
``flow/check_timing.py`` (every clock at or above its target, no hold
violation), ``flow/check_crossings.py`` (every clock crossing within its
bound) and its routed netlist with ``flow/check_clock_sources.py`` (the
forwarded clocks and the datapath PLL reference on dedicated and clock
wiring). The run records of place and route give the figures of each run.

Release 2.0 closes on its committed seed alone. Its release run
(runs/release-2.0-run5, commit b00cf9d) routed seed 3, which meets every
clock, hold, crossing bound and clock source, and router2 diverged on seeds
1, 2 and 4 where the register bus sits next to the tentative path (Routing
congestion, below). The fourth run of the same netlist routed every seed
exactly as this one did.

.. list-table:: Routed maximum frequency in MHz, release 2.0, seed 3
   :header-rows: 1

   * - clock
     - target
     - achieved
   * - ``dp_clk``
     - 84
     - 93.61
   * - ``rx_a_sclk``
     - 150
     - 155.98
   * - ``rx_b_sclk``
     - 150
     - 176.21
   * - ``tx_sclk``
     - 150
     - 192.57
   * - ``bus_clk``
     - 50
     - 77.93
   * - forwarded clocks into the activity dividers
     - 300
     - 516.53, 516.00

The worst ``dp_clk`` path of seed 3 runs inside the pilot check, with 8.57
ns of routing in 10.68 ns, and the worst ``rx_a_sclk`` path is a reset copy
into a lane's error counter with 6.02 ns of routing (4.0% to spare).

Before the commit copy, the design closed on the committed seed 1 alone. The
second release run (runs/release-2.0-run2, commit 7c51d7b) routed seeds 1, 3 and 4.
Seed 1 meets every clock, hold, crossing bound and clock source, with thin
margins, and seeds 3 and 4 miss ``dp_clk``. Seed 2 diverged in router2 and
was stopped after 100 minutes. Placement took 25 to 29 minutes per seed,
most of it in the annealing refinement after HeAP, and router2 took 10 to
23 minutes on the seeds that routed.

.. list-table:: Routed maximum frequency in MHz, second release 2.0 run
   :header-rows: 1

   * - clock
     - target
     - seed 1
     - seed 3
     - seed 4
   * - ``dp_clk``
     - 84
     - 85.38
     - 78.83
     - 80.72
   * - ``rx_a_sclk``
     - 150
     - 155.81
     - 160.13
     - 166.11
   * - ``rx_b_sclk``
     - 150
     - 178.09
     - 165.98
     - 182.65
   * - ``tx_sclk``
     - 150
     - 201.69
     - 235.29
     - 236.80
   * - ``bus_clk``
     - 50
     - 80.26
     - 58.34
     - 94.65
   * - forwarded clocks into the activity dividers
     - 300
     - 499.00, 479.62
     - 478.47, 478.47
     - 516.00, 499.00

Seed 3 misses on the tentative equalizer's output, where one output's final
sum and saturation end in the synchronous reset of the output register
after a 5.83 ns route (12.69 ns in all). Seed 4 misses in the parameter
queue, where a slot's tag passes the retire compare and the next count into
the registered full flag with 9.74 ns of routing (12.39 ns). Both routes
cross the area in which the register bus and the queue sit inside the
tentative path (below), and that is where seed 2 diverged. The placement of
seed 1 is drawn in runs/release-2.0-run2.

The release 1.1 run (runs/release-1.1, commit 960c7a4) routed the netlist
on four seeds. Seeds 1 and 3 meet every clock, and seed 1 is the committed
seed. Seeds 2 and 4 meet every clock but ``dp_clk``. nextpnr reports no hold
violation on any seed, and every crossing is within its bound. Router2
converged on every seed, in 80 to 144 iterations and 7 to 10 minutes, and
HeAP placed each in about 5 minutes.

.. list-table:: Routed maximum frequency in MHz, release 1.1 run
   :header-rows: 1

   * - clock
     - target
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``dp_clk``
     - 84
     - 89.74
     - 81.57
     - 89.12
     - 81.68
   * - ``rx_a_sclk``
     - 150
     - 162.89
     - 174.43
     - 182.08
     - 179.50
   * - ``rx_b_sclk``
     - 150
     - 176.43
     - 183.28
     - 187.30
     - 171.56
   * - ``tx_sclk``
     - 150
     - 235.90
     - 233.15
     - 204.71
     - 209.12
   * - ``bus_clk``
     - 50
     - 75.47
     - 70.65
     - 70.16
     - 92.45
   * - receive edge clocks
     - 300
     - 470.37, 499.00
     - 479.62, 516.53
     - 479.62, 499.00
     - 499.00, 499.00

Two paths limited ``dp_clk`` on the other seeds. On seed 2 acquisition's
vector valid, placed at (8,3), reached the smoother's pass start at (80,52)
over 5.97 ns, and the pass start ran on into the step counter's enables
(12.26 ns). On seed 4 the queue's read slot waited on the commit's late
test in front of its count of reached sets (12.24 ns), which out of context
took 8.32 ns (``ooc-bus``). After the run the smoother got its own register
of the run start and starts the pass a cycle after its record, and the read
slot counts the reached sets without the late test, which now only picks
between two slots (review row R41). With that netlist seeds 2 and 4 reach
94.24 and 94.30 MHz on ``dp_clk`` and meet every other clock and bound
(runs/pnr-11). HeAP placed that netlist differently, so acquisition no
longer sits in the corner on seed 2, and the worst paths are now inside
acquisition (seed 2) and a datapath reset copy (seed 4).

The release 1.0 run (runs/release-1.0) closed on seed 4 only. Seeds 1 and 2
missed ``tx_sclk``, on a gearbox shift decode shared by all eight lanes and
on the start-up reset, one flip-flop for the framer and every lane. Each
lane now has its own kept copies of both (runs/pnr-8). The release run
before it (runs/release-run) reached 56.75 to 64.19 MHz on ``dp_clk`` and
83.42 to 127.78 MHz on the link clocks. The late sinks were wide enable,
select and reset nets driven through several LUT levels, or long carry
chains, with 3 to 9 ns of routing in the middle. Every such group was cut in
its unit, and each unit was timed again alone against a third above its
clock (runs/pnr-6, runs/pnr-7, review rows R30 to R36). The rules that came
out of it are short. A net with hundreds of sinks comes straight from a
flip-flop, and a control that reaches far-apart consumers gets a kept copy
for each group (yosys merges identical flip-flops without the keep). A
decision that a wide register bank waits on is taken a cycle ahead, and a
multiplier keeps its own operand and product registers.

Routing congestion
------------------

Router1 finished the first netlist in 46 minutes, and on the later netlists
it crawled (no seed finished in two hours), so ``flow/pnr.sh`` routes with
router2, on three threads per seed since the second release. Under the static placer router2 converged on most
seeds in 80 to 300 iterations, but on three of four seeds of commit f896a3c
it brought the overuse down to between 12 and 321 wires and then let it
rise. Its congestion maps (runs/pnr-9) put that overuse in one spot, columns
72 to 79 and rows 64 to 71, in ordinary wires (H02, V02, V06 and the tile
wires). The congested nets were those of the register bus: the status
snapshot, its compare, the response capture and the register writes. The
static placer had put the register bus in the middle of the die, between
the block buffer's EBR rows and acquisition.

Routing that placement without timing weights did not converge either, and
constraining ``bus_clk`` to 100 MHz during placement left the placement as
it was. HeAP put the register bus at the right edge, next to the transmit
bank, and router2 converged on every seed of the release 1.1 run. Under HeAP
the units land differently, and three new ``dp_clk`` paths came up (review
row R40, runs/pnr-10). ``timing-closure`` writes router2's congestion maps
for every seed and summarizes the last iteration with
``flow/congestion_report.py``, so a seed that does not converge shows where.
Such a seed no longer needs a hand stop. ``flow/pnr.sh`` ends it once
router2's overuse rises well above its best or stops falling, and it is
reported as diverged at that iteration (verification chapter, Release
checks).

The second release's design brought the register bus back into the middle.
The parameter queue has 611 nets into the tentative path and 547 into the
final path, and the bus logic has 703 into the queue, so HeAP puts the queue
between the two paths and the bus logic beside it, inside the tentative path
at columns 83 to 101 and rows 25 to 53 (runs/pnr-12). With the wide muxes
that the full-device synthesis then built, router2 diverged there on seed 1,
and without them (``synth_ecp5 -nowidelut``, as in every out-of-context run)
seed 1 routes in 71 to 181 iterations. Seeds 2 and 4 still diverged in the
same area. Fixing the two worst paths of that run in the RTL changed nothing
there, and in the third release run router2 diverged on every seed, with the
bus logic's write decode and multiplexers among the congested nets
(runs/release-2.0-run3).

The queue used to read the 544 staging bits of ``W`` in parallel. The
``COMMIT`` write now copies them four words per ``bus_clk`` cycle into a
shift register next to the queue, so only 68 wires run from the staging
registers towards the queue (review row R69). HeAP then moved the bus logic
out of the middle of the tentative path to the right edge, at columns 104 to
119 and rows 48 to 63, but not up to its pins. On that netlist seed 3 routed
in 249 iterations with every clock met, and seeds 1 and 2 still diverged at
the new place of the bus logic, where the copy multiplexer then led the
congested nets (runs/release-2.0-run4). The shift register and the queue's
distributed slot RAM have since been replaced by one block RAM that the bus
writes in ``bus_clk`` and the queue reads in ``dp_clk`` (External interface,
Register bus unit), so no wide net runs from the bus logic to the queue.

Hold
----

nextpnr's hold analysis gives the global clock nets of the ECP5 no delay, so
it cannot see clock skew. A hold violation that it reports is real, but
silence only shows that no path is shorter than the hold time of its
flip-flop.

Clock crossing bounds
---------------------

nextpnr lists the worst path between each pair of clock domains and prints
it in full after routing. ``flow/check_crossings.py`` compares that delay with
the bound of the pair and fails on a pair that it does not know, so a new
crossing must be added to its table with a bound. Every crossing of a pair
must meet the bound, and nextpnr reports only the worst path of the pair, so
a pair gets the tightest bound of the crossings it carries.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - crossings
     - bound
   * - ``rx_a_sclk``, ``rx_b_sclk``
     - ``dp_clk``
     - FIFO memory, Gray write pointer, FIFO reset handshake, link status
     - one period of the faster clock (6.67 ns)
   * - ``dp_clk``
     - ``rx_a_sclk``, ``rx_b_sclk``
     - link controls, FIFO reset handshake
     - 6.67 ns
   * - ``dp_clk``
     - ``tx_sclk``
     - FIFO memory, Gray write pointer, FIFO reset handshake
     - 6.67 ns
   * - ``tx_sclk``
     - ``dp_clk``
     - Gray read pointer, FIFO reset handshake
     - 6.67 ns
   * - ``bus_clk``
     - ``dp_clk``
     - handshake request and the data it holds, reset requests
     - 11.90 ns
   * - ``bus_clk``
     - ``tx_sclk``
     - handshake, transmit edge-clock start-up
     - 6.67 ns
   * - ``dp_clk``, ``tx_sclk``
     - ``bus_clk``
     - handshake acknowledge and snapshot data
     - 11.90 ns, 6.67 ns
   * - ``rx_a_activity_clock``, ``rx_b_activity_clock``
     - ``dp_clk``
     - activity divider into the toggle synchronizer
     - one period of 300 MHz (3.33 ns)
   * - pins and PLL lock
     - every domain
     - board reset and lock into the reset synchronizers, SPI pins
     - two periods of the destination (one for ``bus_clk``, 20 ns)
   * - ``bus_clk``, ``dp_clk``
     - pins and hard cells
     - SPI data, interrupt, edge-clock stop and divider reset
     - one period of the source

A reset source asserts its domain asynchronously and the release goes
through the domain's own synchronizer, so the delay only sets how soon the
domain sees the reset. We bound it by two periods of the destination clock.
The same holds for a domain reset that enters another domain's reset
synchronizer, such as a receive clock control's link reset into the reset
synchronizer of its link.
Such a sink shares its pair with data sinks, so when the worst path of a pair
is over the pair's bound, ``check_crossings.py --report`` reads every sink of
the pair from the routed report, adds 0.30 ns for setup, and checks the
reset-synchronizer sinks against two destination periods and all others
against the pair's bound.
Handshake data is held still from before the request until after the
acknowledge, and the request itself passes a two-flop synchronizer, so one
period of the faster clock leaves the data at least a cycle of margin.
