Interface timing
================

The receive processor meets the board on these interfaces with timing of
their own: the two receive links, the transmit link, the SPI port of the
board controller, the reference clock and the configuration flash. The
budget of each lists every term that uses up part of the interface's window,
its value and where the value comes from, and ends with the margin that is
left. A negative margin means the budget does not close. Values come
from three kinds of source:

* device documents, cited by title and section, and the Project Trellis
  timing database of the LFE5U-85F at speed grade 8 (cell delays of the PIO
  and IOLOGIC)
* the routed design of the fourth release 2.0 run (runs/release-2.0-run4),
  seed 3, the committed seed, including the routes of the forwarded clocks
  and of the reference
* assumptions, each marked "assumed" where it appears

``flow/interface_report.py`` prints every routed figure of this chapter from
the run's log, its report (``--report`` with ``--detailed-timing-report``)
and its routed netlist. The delay of a single net is the arrival time that
the report gives at its sink less the clock-to-output delay of the register
that drives it, which the report's critical paths give (0.40 ns for a
flip-flop). The report gives net timings only where a timing path ends, at
register inputs, pins and asynchronous control inputs. It therefore has no
delay for the dedicated I/O hops, for the clock routes or for the reference
into the PLLs, and the routed netlist lists their wires but no delays. For
those hops the tables give the route that the netlist shows, and the script
names each delay it cannot find and exits nonzero. ``timing-closure`` runs it
with ``--missing-ok`` on every routed seed and keeps its output as
``seed<n>.figures.txt``, where those hops are listed rather than failed. The
budgeted figures of the SPI port are bounded on every routed seed as well
(section SPI port). nextpnr does not time the
clock networks at all, so the hops of a global or an edge clock show as not
modelled. No path of this chapter runs in dp_clk except the asynchronous
edge-clock controls, which have more than 180 ns to spare. Data sheet and
assumed figures stay until a device document or a board measurement replaces
them.

Receive links
-------------

Each receive link brings eight lanes at 600 Mb/s and a centre-aligned
forwarded clock at 300 MHz into one 2.5 V bank, link A into bank 7 and link B
into bank 6. The clock enters on a PCLK pin, drives the bank's edge clock
through ``ECLKSYNCB`` (link B also through the edge-clock bridge) and is
divided to ``rx_sclk`` by ``CLKDIVF``. Every lane passes a ``DELAYF`` and an
``IDDRX2F``. The unit interval (UI) is 1/600 MHz, 1667 ps.

The lane centring of the LVDS lanes chapter measures the eye of each lane in
delay taps on the training word of live traffic and puts the sampling point
in its middle. Any constant offset between a lane's data and its edge clock
therefore drops out of the budget. What remains is everything that narrows
the eye, and everything that moves it after the centring has finished.

.. list-table:: Receive window of one lane
   :header-rows: 1
   :widths: 50 14 36

   * - term
     - ps
     - source
   * - unit interval
     - 1667
     - 600 Mb/s
   * - ``IDDRX2F`` setup and hold at the pins (GDDRX2_RX.ECLK.Centered,
       320 + 320)
     - 640
     - ECP5 and ECP5-5G High-Speed I/O Interface, the GDDRX2_RX.ECLK.Centered
       example ahead of section "Receive Aligned Interface", which quotes the
       data sheet's tSU and tHO at a 400 MHz edge clock
   * - front-end data jitter against its forwarded clock, peak to peak
     - 150
     - assumed
   * - duty-cycle distortion of the forwarded clock and the edge clock
     - 100
     - assumed
   * - intersymbol interference and crosstalk on the board
     - 50
     - assumed
   * - centring error, one tap either side
     - 50
     - ``DELAYF`` step of 25 ps, assumed
   * - drift of the data path against the clock path after centring,
       ±150 (``DELAYF`` taps and front end)
     - 300
     - assumed
   * - sum of the terms
     - 1290
     -
   * - margin
     - 377
     - 0.23 UI

The 640 ps window is the device's figure for a centred interface at its
pins. The Trellis database gives the ``IDDRX2F`` cell alone 284 ps of setup
and 98 ps of hold on ``DI``, 382 ps in all. The difference is the spread of
the device's own clock and data paths, and most of it is static and would be
absorbed by the centring, so the budget keeps the larger figure. The
centring accepts an eye of at least 8 taps (200 ps with the assumed step).
The eye that the jitter terms and the cell window leave is about 985 ps, or
39 taps.

Drift is the weakest term, because we have no figure for it. In release
1.1 (runs/release-1.1) both forwarded clocks reached their ``ECLKSYNCB``
(link B its bridge) over the primary clock network, because the pad net also
clocked the activity divider and nextpnr promoted it to a global clock. That
path held a primary-clock insertion delay of several nanoseconds that the
data path does not have. Both clocks now take the dedicated route, from the
pad over the ``PCLKT7_0`` or ``PCLKT6_0`` wire (``G_JPCLKT70``,
``G_JPCLKT60``) into the edge-clock multiplexer, and the activity divider of
each link has a DCC of its own, ``LDCC2`` for link A and ``LDCC0`` for link B
(clocking chapter, runs/release-2.0-run4, seed 3). Inside the device the clock
passes the PCLK wire, the ``ECLKSYNCB``, for link B the bridge, and the
edge-clock tree, and the data passes its ``DELAYF`` and the ``IDDRX2F``.

We take the data sheet's 640 ps window to cover the device's own clock and
data paths of a centred interface over the operating range, and no longer
budget a separate drift for the clock path. This is a reading of the window,
not a statement we found in the sources read. What the window does not
contain is the delay that the centring adds to the data path beyond the
``DELAYF``'s centred setting, up to 128 taps (3.2 ns with the assumed
step), and the drift of the front end. No source read gives the change of the
``DELAYF`` delay with temperature or supply, so the ±150 ps stays, now for
those two effects, and stays assumed until a device figure or a board
measurement replaces it.

.. list-table:: What the centring absorbs
   :header-rows: 1
   :widths: 40 25 35

   * - effect
     - absorbed by
     - limit
   * - constant offset of a lane's data against the forwarded clock at the
       pins, from the front end (assumed within ±200 ps of the centre) and
       from the trace skew between the clock pair and each data pair
       (assumed within ±100 ps)
     - ``DELAYF`` position
     - none, because 128 taps of 25 ps span 3.2 ns (1.92 UI) and so always
       hold one whole eye
   * - insertion delay of the clock inside the device, including link B's
       edge-clock bridge, and the ``DELAYF``'s own delay
     - ``DELAYF`` position
     - as above
   * - offsets of whole bits
     - word boundary taken from the training word
     - none
   * - lane-to-lane skew
     - 16-word deskew buffer of the link
     - 7 words (82 ns), against the front end's assumed 3 words (35 ns)
   * - skew between link A and link B
     - link aligner
     - 15 vectors (specification, section Latency)

The centring cannot absorb jitter, duty-cycle distortion, the ``IDDRX2F``
window or drift. A lane is centred once after each edge-clock start-up and
keeps its tap until four wrong training words in a row restart its
centring, which drops the link's alignment for about 260 us. Drift beyond
the margin therefore shows first as bit errors in the data and then as an
alignment loss in ``COUNTS_A`` or ``COUNTS_B``.

None of the sources read gives the ``DELAYF`` step, so 25 ps is assumed, the
same figure as the simulation model. The whole-eye guarantee needs a range
of one UI plus the eye, about 2.7 ns, and so holds for any step above about
21 ps.

.. list-table:: Routed receive I/O, runs/release-2.0-run4, seed 3
   :header-rows: 1
   :widths: 46 27 27

   * - path
     - link A
     - link B
   * - pad to ``DELAYF``, ``DELAYF`` to ``IDDRX2F``
     - dedicated, 1 and 2 pips, not reported
     - dedicated, 1 and 2 pips, not reported
   * - clock pad to ``ECLKSYNCB`` (link A) or to the bridge (link B)
     - dedicated, 5 pips over ``G_JPCLKT70``, not reported
     - dedicated, 5 pips over ``G_JPCLKT60``, not reported
   * - bridge to ``ECLKSYNCB``
     -
     - dedicated, 1 pip, not reported
   * - ``ECLKSYNCB`` to the edge-clock buffer
     - dedicated, 2 pips, not reported
     - dedicated, 4 pips, not reported
   * - clock pad to the activity DCC
     - dedicated, 5 pips into ``LDCC2``, not reported
     - dedicated, 5 pips into ``LDCC0``, not reported
   * - activity DCC to the divider
     - primary network, not modelled
     - primary network, not modelled
   * - ``IDDRX2F`` outputs to the first registers
     - not reported
     - not reported
   * - ``DELAYF`` controls from their ``rx_sclk`` registers
     - 0.58 to 2.57 ns
     - 0.79 to 2.59 ns
   * - ``rx_sclk`` after routing, against 150 MHz
     - 155.98 MHz
     - 176.21 MHz
   * - ``STOP``, ``CLKDIVF`` reset and ``IDDRX2F`` resets from ``dp_clk``
     - 0.69, 0.70, 0.80 to 1.96 ns
     - 1.10, 1.43, 0.52 to 2.29 ns

The report gives the paths from the ``IDDRX2F`` outputs only as arrival
times that include the clock-to-output delay of the IOLOGIC, which it does
not state, so their routes cannot be taken from it. The start-up sequence
holds each of its steps for 16 ``dp_clk`` cycles (190 ns). The slowest
control, 2.29 ns to an ``IDDRX2F`` reset of link B, therefore settles with
more than 187 ns to spare.

``rx_a_sclk`` keeps 0.26 ns of slack at 150 MHz, down from 0.53 ns at
162.89 MHz in release 1.1 (slack computed from the frequencies). Its worst
path in the log is a reset of a lane error counter with 6.02 ns of routing,
which is fabric timing and takes nothing from the receive window.

Transmit link
-------------

The eight lanes and the forwarded clock leave bank 2 as true LVDS on its nine
A/B pairs. Each of them has its own ``ODDRX2F`` on edge clock 0 of the bank
(``tx_eclk``, 300 MHz from the link PLL), and the clock lane sends the fixed
pattern ``1010``, so clock and data edges leave together. The decoder centres
the clock on the data, which is an assumed figure of the decoder (Link
formats). Jitter of ``tx_eclk`` reaches clock and data alike, so it cancels
at the decoder except over the decoder's own delay of the clock.

.. list-table:: Transmit window at the decoder
   :header-rows: 1
   :widths: 50 14 36

   * - term
     - ps
     - source
   * - unit interval
     - 1667
     - 600 Mb/s
   * - data against the forwarded clock at our pins (GDDRX2_TX.ECLK.Aligned,
       tDIA + tDIB = 160 + 160)
     - 320
     - ECP5 and ECP5-5G High-Speed I/O Interface, section "DDR Clock to Out
       Constraints for Transmit Interfaces", example at 400 MHz quoting the
       data sheet
   * - board skew between each data pair and the clock pair, ±50
     - 100
     - assumed
   * - ``tx_eclk`` jitter left over the decoder's clock delay
     - 50
     - assumed
   * - decoder centring error, ±100
     - 200
     - assumed
   * - decoder setup and hold window
     - 500
     - assumed
   * - sum of the terms
     - 1170
     -
   * - margin
     - 497
     - 0.30 UI

The Trellis database gives the ``ODDRX2F`` 973 to 977 ps from ``ECLK`` to its
output and the LVDS output buffer 957 to 959 ps. Every lane and the clock use
the same two cells, so the cell models differ by 6 ps at most. We keep the
data sheet's 320 ps, because it also covers the spread of the edge clock
across the bank, which neither the cell models nor nextpnr show.

.. list-table:: Routed transmit I/O, runs/release-2.0-run4, seed 3
   :header-rows: 1
   :widths: 64 36

   * - path
     - routed
   * - ``ODDRX2F`` to pad, each of the nine pairs
     - dedicated, 2 pips, not reported
   * - edge clock to each ``ODDRX2F``
     - not modelled
   * - ``TXDATA`` inputs from their ``tx_sclk`` registers
     - 0.52 to 1.46 ns
   * - ``tx_sclk`` after routing, against 150 MHz
     - 192.57 MHz
   * - ``STOP``, ``CLKDIVF`` reset and ``ODDRX2F`` resets from ``bus_clk``
     - 0.72, 0.52, 0.59 to 1.98 ns

The transmit start-up holds each step for 16 ``bus_clk`` cycles (320 ns). A
board reset or a loss of lock reaches its state machine through two
flip-flops, so the edge clock stops 19 to 20 cycles (380 to 400 ns) after the
request, and the cells are reset 16 cycles later with the edge clock stopped.
The transmit domain reset is asserted at once and reaches the framer through
two flip-flops in ``tx_sclk``, so the framer loads its last word in the cycle
that starts at the second edge after the request, and the words already in
its gearbox and serializer leave whole. With the cell models the last bit of
the last such word leaves 5.25 to 6.75 ``tx_sclk`` periods after the first
edge that takes the request, so at most 7.75 periods (51.7 ns) after the
request, and at most four slots of 1.75 periods follow the slot at the pins.
This is read from the framer's pipeline and the models (``pnt_tx_link``,
``ODDRX2F``), not swept by a check. On the device the delays that the models
lack add to that time: the request's path to the framer's synchronizer, the
serializer's latency beyond the model's, and the pad. A fifth slot can follow
when they total more than one ``tx_sclk`` period (6.67 ns), and a sixth only
when they total more than 2.75 periods (18.3 ns). The ``ODDRX2F`` and LVDS
buffer delays above (1.93 ns) and the worst asynchronous input path from
``rst_n`` in runs/release-2.0-run4 (7.62 ns) come to 9.6 ns, so a fifth slot
can follow a board reset on the device, and a sixth cannot as long as the
serializer's pipeline on the device is no deeper than the model's, which is
not known here. ``top-sim-cut`` on 5d1ceba compares the slot at the pins and
4, 4 and 2 label slots after it, equal to the model, and sees the forwarded
clock stop 0.387 to 0.393 us after the request.

SPI port
--------

The board controller's SPI port enters bank 0 at 3.3 V (LVCMOS33). The
processor samples ``spi_sclk`` through three flip-flops and ``spi_cs_n`` and
``spi_mosi`` through two, all in ``bus_clk`` (50 MHz, 20 ns). It takes MOSI at
the same ``bus_clk`` edge at which it first sees SCLK high, and it moves MISO
two ``bus_clk`` edges later. The limits are those of the SPI timing table in
the external interface chapter, and the budgets below check them against
the routed design.

.. list-table:: SPI input paths
   :header-rows: 1
   :widths: 40 30 30

   * - pin
     - input buffer (ns)
     - route to the first synchronizer (ns)
   * - ``spi_sclk``
     - 0.92 to 0.97
     - 2.44
   * - ``spi_mosi``
     - 0.92 to 0.97
     - 2.36
   * - ``spi_cs_n``
     - 0.92 to 0.97
     - 1.42

The buffer figures are the Trellis database's LVCMOS33 pad-to-fabric delay,
and the routes come from runs/release-2.0-run4, seed 3. The log's worst
asynchronous input path of that run (``rst_n``, 7.62 ns) bounds them.

MOSI reaches its synchronizer between 0.13 ns and 0.03 ns earlier than SCLK
reaches its own (its route is 0.08 ns shorter, and the two input buffers
differ by up to 0.05 ns), so MOSI is sampled between 0.03 ns and 20.13 ns
after the SCLK edge at the pins. The sampling point lies just after the
edge, which shows as a negative setup term below.

.. list-table:: MOSI at the pins
   :header-rows: 1
   :widths: 50 25 25

   * - term
     - setup (ns)
     - hold (ns)
   * - sampling window of the synchronizer around the SCLK edge
     - -0.03
     - 20.13
   * - board skew between SCLK and MOSI
     - 1.00, assumed
     - 1.00, assumed
   * - limit of the SPI timing table
     - 10
     - 30
   * - margin
     - 9.03
     - 8.87

Both margins rest on how much later SCLK reaches its synchronizer than
MOSI reaches its own, which we call d (0.03 to 0.13 ns above). MOSI is
sampled between d and d + 20 ns after the SCLK edge at the pins, so with the
1 ns of board skew the setup margin is 9.00 + d and the hold margin
9.00 - d. Both stay positive while d lies within ±9.00 ns. The input buffers
differ by up to 0.05 ns, so the routes of SCLK and MOSI to their
synchronizers may differ by up to 8.95 ns either way, and the release checks
hold them to that. Seed 3 uses 0.08 ns of it. A bound near that figure
would fail on ordinary routing, because seed 1 of runs/release-2.0-run2
routed SCLK 1.32 ns longer than MOSI (2.73 and 1.41 ns).

.. list-table:: MISO against the controller's rising SCLK edge
   :header-rows: 1
   :widths: 50 14 36

   * - term
     - ns
     - source
   * - SCLK input buffer and route to its synchronizer
     - 3.41
     - Trellis database, runs/release-2.0-run4, seed 3
   * - wait for the first ``bus_clk`` edge
     - 20.00
     - one ``bus_clk`` period at most
   * - two more ``bus_clk`` edges to the MISO register
     - 40.00
     - RTL of the SPI slave
   * - clock to output of the MISO register
     - 0.40
     - runs/release-2.0-run4, seed 3
   * - route to the pad
     - 6.31
     - runs/release-2.0-run4, seed 3
   * - LVCMOS33 output buffer
     - 2.19
     - Trellis database, largest value
   * - MISO valid after the rising SCLK edge at the pins
     - 72.31
     - 2.69 below the 75 ns limit
   * - board delay, SCLK to the processor and MISO back
     - 2.00
     - assumed
   * - controller's input setup
     - 5.00
     - assumed
   * - margin at 10 MHz, against the 75 ns limit
     - 18.00
     - 100 ns period
   * - margin at 12.5 MHz, against the 75 ns limit
     - -2.00
     - 80 ns period

Reads therefore fail near 12.5 MHz, the limit that sampling alone would
set, and the SPI timing table sets the SCLK period to at least 100 ns. The
routed MISO path is 0.77 ns longer than in release 1.1 (71.54 ns), mostly
from the SCLK input route, and leaves 2.69 ns, about 3.6% of the 75 ns
limit. The read margins at 10 and 12.5 MHz are taken against the limit and
do not change with it. MISO changes no earlier than 51.9 ns after the rising
SCLK edge (the same path with no wait and the smallest buffer delays, 0.92
ns in and 1.82 ns out), which leaves 11.9 ns above the 40 ns hold limit.
After ``spi_cs_n`` falls or rises, the driver enable follows in at most
57.2 ns, 17.8 ns inside the 75 ns limit. That is 2.39 ns of input path, up
to 40 ns until the second synchronizer flip-flop changes, 12.29 ns from that
flip-flop's clock edge through the enable logic to the pad and 2.54 ns of
output enable. The 12.29 ns is the worst arrival that the report gives at the
pad's enable, and the worst path into it starts at that flip-flop.

The clock to output and route of the MISO register, 6.71 ns on seed 3, may
grow to 9.40 ns, which is the 75 ns limit less the SCLK input, the three
``bus_clk`` waits and the output buffer (65.60 ns). The SCLK input route
lies on the same path, so a seed whose SCLK route is longer than seed 3's
leaves less than 9.40 ns, and the release checks bound the whole path with
the seed's own SCLK route as well. In the same way, with the ``spi_cs_n``
route of seed 3, the arrival at the driver enable may grow from 12.29 to
30.07 ns before the enable reaches the 75 ns limit.

``flow/check_interface.py`` checks these budgets on the routed design. It
reads the log, report and routed netlist of one seed with the parsing of
``flow/interface_report.py``, takes the routed figures of the table below
and keeps the fixed terms at the values above. ``timing-closure`` runs it on
every routed seed, and a seed that breaks a bound does not count towards
the closure bar, so a committed seed that breaks one fails the release. The
check also fails when a file, a report section or one of the paths is
missing, and when ``bus_clk`` is not constrained at 50 MHz, the period that
the fixed terms assume.

.. list-table:: SPI bounds of the release checks
   :header-rows: 1
   :widths: 52 16 32

   * - figure
     - bound (ns)
     - runs/release-2.0-run4, seed 3 (ns)
   * - MISO register to the pad, clock to output and route
     - 9.40
     - 6.71
   * - MISO valid after the rising SCLK edge, with the seed's SCLK route
     - 75.00
     - 72.31
   * - driver enable after ``spi_cs_n``, with the seed's ``spi_cs_n`` route
     - 75.00
     - 57.22
   * - difference of the SCLK and MOSI routes to their synchronizers
     - 8.95
     - 0.08

The seed 3 column is computed from the figures of this section. On seed 2
of runs/release-2.1-run2, the only routed seed of that run, the check gives
6.02, 70.16, 58.00 and 0.62 ns, all within their bounds.

Reference clock
---------------

``ref_clk`` is a 24 MHz oscillator on A19 at LVCMOS33, the dedicated input of
the upper right PLL, which makes the link clocks. The pin has dedicated
wires to that PLL only (clocking chapter, reference path), so the datapath
PLL, placed at the upper left corner, takes the link PLL's ``CLKOS2`` at
24 MHz through ``dp_reference_buffer`` (the DCC ``TDCC2``) and the primary
clock network. Its input jitter is therefore the link PLL's output jitter
and what the clock network adds, not the oscillator's.

.. list-table:: Reference into the PLLs
   :header-rows: 1
   :widths: 28 18 18 36

   * - term
     - value
     - limit or margin
     - source
   * - input frequency of both PLLs
     - 24 MHz
     - 8 to 400 MHz, 16 MHz above the minimum
     - ECP5 and ECP5-5G Family Data Sheet, section "sysCLOCK PLL Timing"
   * - phase detector
     - 12 MHz
     - 3.125 to 400 MHz, 8.9 MHz above the minimum
     - the range that the Trellis PLL calculator (``ecppll``) applies, not
       a data sheet figure
   * - VCO of the link and the datapath PLL
     - 600, 672 MHz
     - 400 to 800 MHz, 128 MHz below the maximum
     - data sheet, same section
   * - outputs
     - 300, 84, 50, 24 MHz
     - at most 400 MHz, 100 MHz below it
     - data sheet, same section
   * - frequency tolerance
     - ±100 ppm
     - the data slots run 0.45% above 80 MBd, which leaves 0.43% with both
       ends at 100 ppm
     - assumed, the same figure as the front end's (Link formats)
   * - oscillator period jitter into the link PLL, peak to peak
     - 100 ps
     -
     - assumed
   * - route to the link PLL
     - not reported
     - dedicated input, 5 pips
     - runs/release-2.0-run4, seed 3
   * - route to the datapath PLL
     - not reported
     - ``CLKOS2`` into ``TDCC2`` over 3 dedicated pips, then the primary
       network into ``JCLK0`` of the PLL, which nextpnr does not time
     - runs/release-2.0-run4, seed 3
   * - period jitter into the datapath PLL, peak to peak: the link PLL's
       output jitter at 24 MHz and the primary network
     - 300 ps
     -
     - not found, assumed
   * - input jitter the PLLs tolerate, peak to peak
     - 1000 ps
     - 900 ps above the link PLL's 100 ps, 700 ps above the datapath PLL's
       300 ps
     - not found, assumed

In runs/release-1.1, seed 1, nextpnr brought the reference to the datapath
PLL over general fabric wires, from the pad down column 124 to row 94 (5.55
ns in runs/pnr-1), and the budget carried an assumed 50 ps for that route on
top of the oscillator's 100 ps. The cascade replaces the fabric route with
clock wiring, but it also puts a PLL output in front of the datapath PLL. We
did not find the PLL's output jitter, its input jitter tolerance or the
jitter of the primary network in the sources read, so the 300 ps above is an
assumption that covers a PLL output several times noisier than the
oscillator, and which arrangement gives the lower input jitter is not known
from a device figure. The datapath PLL filters its input with a 12 MHz phase
detector in either case. nextpnr's figures carry no clock uncertainty, so
the output jitter of both PLLs comes out of the slack of ``bus_clk`` (7.17
ns), ``tx_sclk`` (1.47 ns) and ``dp_clk`` (1.22 ns) in runs/release-2.0-run4,
seed 3. The ``dp_clk`` slack is about 10% of the 11.9 ns period, against
0.43 ns in runs/clock-paths, seed 4, and 0.19 ns in runs/release-2.0-run2,
seed 1. We have no figure for the datapath PLL's output jitter, so we still
cannot say whether 1.22 ns covers it.

Configuration flash
-------------------

The device loads its image from a 128 Mbit SPI NOR flash on the bank 8 pins
in master SPI mode, as planned in the boot section of the clocking chapter.
The packed image selects single fast read and a master clock of 19.4 MHz
(``--freq 19.4`` in the pack step, ``MCCLK_FREQ=19.4`` in the LPF), which the
device uses once it has read that setting. Until then MCLK runs at the
device's default frequency, which was not found and is assumed to be
lower.

We assume that the flash drives data after the falling MCLK edge and the
device samples it on the next rising edge, so the flash has the low time of
MCLK.

.. list-table:: Flash read at the device's MCLK
   :header-rows: 1
   :widths: 50 14 36

   * - term
     - ns
     - source
   * - MCLK period at 38.8 MHz
     - 25.77
     - pack setting
   * - MCLK up to 15% fast, period
     - 22.41
     - tolerance not found, assumed
   * - low time at a 45% duty cycle
     - 10.09
     - duty cycle assumed
   * - board, MCLK to the flash
     - 0.50
     - assumed
   * - flash clock low to output valid, fast read
     - 8.00
     - assumed
   * - board, flash to the device
     - 0.50
     - assumed
   * - device setup on MCLK
     - 2.00
     - not found, assumed
   * - margin at 38.8 MHz
     - -0.91
     -
   * - margin at 19.4 MHz (low time 20.17)
     - 9.17
     -

On these assumptions the budget does not close at 38.8 MHz, so the image
is packed for 19.4 MHz, the next setting that ``ecppack`` accepts, which
closes with 9.2 ns. It doubles the load time of a full uncompressed image
(1.93 MB) from 0.40 s to 0.80 s. The three figures that decide it were not
found: the device's sampling edge and setup time in master SPI mode and the
tolerance of its master clock. They belong to the same check against the
ECP5 and ECP5-5G sysCONFIG Usage Guide that the boot plan already waits for,
and 38.8 MHz can return if they are better than assumed. The hold side is
safe, because the flash data changes half a period after the sampling edge.

What the routed figures leave out
---------------------------------

nextpnr does not analyse the timing at the pins themselves, so the windows
at the pins stay data sheet figures, and nothing in this chapter has been
measured on a board. The run's report and netlist also give no delay for
the dedicated I/O hops, for the way of the forwarded clocks to their edge
clocks, for the ``IDDRX2F`` outputs and for the two reference routes, so
those rows show the route alone. nextpnr's database gives every dedicated
clock pip the same 0.05 ns, which is not a device figure, so no delay of
these routes is quoted.

Against release 1.1 (runs/release-1.1, seed 1) the routed figures below got
worse in runs/release-2.0-run4, seed 3. Two margins of this chapter got
smaller with them, the MOSI hold margin (8.94 to 8.87 ns) and the MISO path
against its 75 ns limit (3.46 to 2.69 ns), but no margin turned negative.

.. list-table:: Routed figures that got worse
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - runs/release-1.1, seed 1
     - runs/release-2.0-run4, seed 3
   * - ``rx_a_sclk``, ``rx_b_sclk`` and ``tx_sclk`` after routing
     - 162.89, 176.43, 235.90 MHz
     - 155.98, 176.21, 192.57 MHz
   * - slack of ``tx_sclk``
     - 2.4 ns
     - 1.47 ns
   * - routes of ``spi_sclk`` and ``spi_mosi`` to their synchronizers
     - 1.72, 1.71 ns
     - 2.44, 2.36 ns
   * - route from the MISO register to its pad
     - 6.26 ns
     - 6.31 ns
   * - MISO valid after the rising SCLK edge
     - 71.54 ns
     - 72.31 ns
   * - MOSI hold margin
     - 8.94 ns
     - 8.87 ns
   * - worst asynchronous input into ``bus_clk``
     - 6.48 ns
     - 7.62 ns
   * - link A ``DELAYF`` controls
     - 0.69 to 1.96 ns
     - 0.58 to 2.57 ns
   * - link B ``DELAYF`` controls
     - 0.89 to 2.22 ns
     - 0.79 to 2.59 ns

Every other routed figure that the run reports stayed the same or improved,
judged by its slowest path. The slack of ``bus_clk`` rose from 6.7 to 7.17
ns. The ``spi_cs_n`` route (1.61 to 1.42 ns), the ``TXDATA`` inputs, the
start-up controls of both receive links and the worst path to the MISO
driver enable (12.57 to 12.29 ns) are shorter. The transmit start-up
controls end at 1.98 ns against 2.00 ns, although ``STOP`` alone went from
0.69 to 0.72 ns. The MOSI setup margin (8.96 to 9.03 ns), the earliest MISO
change above its hold limit (11.1 to 11.9 ns) and the driver enable inside
its limit (17.3 to 17.8 ns) grew. This chapter gives no release 1.1 figure
for ``dp_clk``, which meets its target in runs/release-2.0-run4, seed 3, at
93.61 MHz with 1.22 ns of slack.

Against runs/release-2.0-run2, seed 1 (85.38 MHz and 0.19 ns on
``dp_clk``), the MISO path gained 0.34 ns (2.35 to 2.69 ns) and the MOSI hold
margin 1.24 ns (7.63 to 8.87 ns). The MOSI setup margin (10.27 to 9.03 ns),
the driver enable inside its limit (19.8 to 17.8 ns) and the earliest MISO
change above its hold limit (12.2 to 11.9 ns) fell back towards their
release 1.1 values. The SCLK route is shorter and the MOSI route longer
(2.44 and 2.36 ns against 2.73 and 1.41 ns), and the path to the driver
enable is 2.69 ns longer.
