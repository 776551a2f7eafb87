Clocks, resets and boot
=======================

The receive processor runs in seven clock domains. Two PLLs make every clock
that must keep running when a receive link is lost: the datapath clock, the
register bus clock and the transmit clocks all come from the 24 MHz board
reference. The link PLL takes the reference on its dedicated input and hands
a 24 MHz copy of it to the datapath PLL over the primary clock network. Each
receive link brings its own forwarded clock, which drives an edge clock and a
divided fabric clock in its bank and can stop at any time.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - used by
   * - ``ref_clk``
     - 24 MHz
     - board oscillator on A19, dedicated input of the upper right PLL
     - link PLL only
   * - ``dp_reference``
     - 24 MHz
     - link PLL ``CLKOS2``, global buffer ``dp_reference_buffer``
     - datapath PLL only
   * - ``tx_eclk``
     - 300 MHz
     - link PLL ``CLKOP``, ``ECLKSYNC0`` of bank 2
     - transmit ``ODDRX2F`` gearing
   * - ``tx_sclk``
     - 150 MHz
     - ``CLKDIV_R0`` from ``tx_eclk``
     - transmit lanes and framer, read side of the output FIFO
   * - ``bus_clk``
     - 50 MHz
     - link PLL ``CLKOS``
     - register bus, SPI slave, transmit start-up sequence
   * - ``dp_clk``
     - 84 MHz
     - datapath PLL ``CLKOP``
     - datapath, receive clock control, read side of the receive FIFOs
   * - ``rx_a_eclk``
     - 300 MHz
     - ``rx_a_clk`` on F2, ``PCLKT7_0`` wire, ``ECLKSYNC0`` of bank 7
     - link A ``IDDRX2F`` gearing
   * - ``rx_a_sclk``
     - 150 MHz
     - ``CLKDIV_L0`` from ``rx_a_eclk``
     - link A lanes, deskew, write side of its FIFO
   * - ``rx_b_eclk``
     - 300 MHz
     - ``rx_b_clk`` on H2, ``PCLKT6_0`` wire, edge-clock bridge, edge clock 1
       of bank 6
     - link B ``IDDRX2F`` gearing
   * - ``rx_b_sclk``
     - 150 MHz
     - ``CLKDIV_L1`` from ``rx_b_eclk``
     - link B lanes, deskew, write side of its FIFO
   * - ``rx_a_activity_clock``, ``rx_b_activity_clock``
     - 300 MHz
     - ``rx_a_clk`` and ``rx_b_clk``, global buffer ``activity_buffer`` of
       each link
     - activity divider of the link only

Each forwarded clock pad drives two cells, its edge clock over the dedicated
PCLK wire and a global buffer (``DCCA``) of its own, which clocks only the
activity divider described below. With the five divided and PLL clocks that
makes seven fabric clock nets, each on its own global buffer. The datapath
PLL's reference takes an eighth global network and clocks no flip-flop.

PLL settings
------------

Both PLLs divide their 24 MHz input by two, so the phase detector runs at
12 MHz, and both feed back from ``CLKOP``. The output dividers then set the
VCO.

.. list-table::
   :header-rows: 1

   * - PLL
     - placed at
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - VCO
     - output dividers
     - outputs
   * - link PLL
     - ``EHXPLL_UR``
     - 2
     - 25
     - 600 MHz
     - ``CLKOP_DIV`` 2, ``CLKOS_DIV`` 12, ``CLKOS2_DIV`` 25
     - 300 MHz, 50 MHz, 24 MHz
   * - datapath PLL
     - ``EHXPLL_UL``
     - 2
     - 7
     - 672 MHz
     - ``CLKOP_DIV`` 8
     - 84 MHz

The output is ``24 / CLKI_DIV * CLKFB_DIV`` and the VCO is that output times
the divider of the feedback output, so the link PLL gives ``12 * 25 = 300``
MHz at a VCO of ``300 * 2 = 600`` MHz, and the datapath PLL ``12 * 7 = 84``
MHz at ``84 * 8 = 672`` MHz. ``CLKOS2`` divides the 600 MHz VCO by 25, so the
datapath PLL sees the reference frequency and keeps the settings it had on
the pin. The ECP5 and ECP5-5G Family Data Sheet, section
"sysCLOCK PLL Timing", allows an input of 8 to 400 MHz, a VCO of 400 to 800
MHz and outputs of 3.125 to 400 MHz. The phase detector range of 3.125 to
400 MHz is the one the Trellis PLL calculator (``ecppll``) applies. Every
setting above lies inside these ranges with at least 72 MHz of VCO margin.
The calculator picks a 588 MHz VCO for 84 MHz, and we keep 672 MHz because it
sits nearer the middle of the range. The ``CPHASE`` values follow the
calculator's convention for zero phase.

Neither PLL has a reset from the logic, so a board reset never stops a
clock.

Reference path
--------------

The reference pin A19 is ``URC_GPLL1T_IN`` in the Trellis I/O database, the
dedicated input of the upper right PLL. We walked the Trellis routing graph
of the LFE5U-85F (through nextpnr's chip database) from that pad over every
wire that is not general routing. It reaches its own I/O logic, the two
reference inputs of ``EHXPLL_UR`` and the PLL's ``REFCLK`` output, which
drives nothing, and no DCC and no other PLL. The reference multiplexer of
each PLL takes a few dedicated pins of its own corner (for ``EHXPLL_LR`` the
bank 3 pins at rows 47 and 92, for ``EHXPLL_UL`` pins of banks 0 and 7) and
two inputs ``JCLK0`` and ``JCLK1``, which come from the primary clock
branches of the PLL's row (``HPBX``) or from general routing. The pin can
reach a DCC only through general routing into a DCC's fabric input.

A second PLL can therefore take a clock over the primary network, and of
the clocks that carry the reference only the link PLL's outputs reach that
network on dedicated wires. ``CLKOS2`` reaches the DCCs of the top and right sides over
dedicated wires, so the datapath PLL takes ``CLKOS2`` through
``dp_reference_buffer``. In the fourth release 2.0 run (runs/release-2.0-run4,
seed 3) the whole way is clock wiring, the buffer sits in ``TDCC2`` and
nextpnr placed the datapath PLL at the upper left corner (``EHXPLL_UL``),
on the same wires as in runs/release-2.0-run2, seed 1::

   JCLKOS2_PLL > G_JURCPLL0CLKOS2 > G_TDCC2CLKI > G_CLKI_TDCC2 (TDCC2)
   > G_CLKO_TDCC2 > G_VPFS0200 > G_ULPCLK7 > G_VPTX0700 (X12/Y22)
   > L_HPBX0700 (X13/Y4) > G_HPBX0700 (X1/Y4) > JCLK0 > JREFCLK0_0
   > REFCLK0 > CLK0_PLLREFCS > PLLCSOUT_PLLREFCS > CLKI_PLL

In release 1.1 nextpnr took the reference pad to the datapath PLL at the
lower right corner over general routing instead (5.55 ns in runs/pnr-1).
Taking the pin itself into a DCC was tried as well (runs/clock-paths). It
only moves the fabric hop in front of the DCC, and the route from A19 to the
fabric input of ``RDCC0`` took 13 general-routing wires.

The datapath PLL now locks only after the link PLL's outputs run, and its
input carries the link PLL's output jitter (interface timing chapter,
reference clock). The datapath reset still follows the datapath PLL's own
lock. A lock output of the link PLL that drops while its clocks keep running
(the ``unlock`` case of the top-level testbench) leaves the datapath
running, as before. If the link PLL's outputs stop, the datapath PLL loses
its input and its lock, and the datapath is reset with the bus and transmit
domains.

Edge clocks and dividers
------------------------

.. list-table::
   :header-rows: 1

   * - link
     - clock pin
     - edge clock
     - divider
     - input delay start
   * - receive A
     - F2, ``PCLKT7_0``
     - bank 7, index 0, ``ECLKSYNC0_BK7``
     - ``CLKDIV_L0``
     - ``ECLK_CENTERED``
   * - receive B
     - H2, ``PCLKT6_0``
     - bank 6, index 1, through ``ECLKBRIDGECS1`` and ``BRGECLKSYNC1``
     - ``CLKDIV_L1``
     - ``ECLKBRIDGE_CENTERED``
   * - transmit
     - link PLL ``CLKOP``
     - bank 2, index 0, ``ECLKSYNC0_BK2``
     - ``CLKDIV_R0``
     - none

The two left dividers each serve one edge-clock index, so the receive links
must use different indices. The pinout chapter explains why link B passes
the edge-clock bridge to get index 1. Every ``IDDRX2F`` and ``ODDRX2F`` takes
its divider's reset as its own, so the gearing and the divider always restart
together.

In the Trellis routing graph the ``PCLKT7_0`` wire of F2 (``G_JPCLKT70``)
feeds the edge-clock input multiplexers of both indices of banks 6 and 7 and
the inputs of the left DCCs ``LDCC2``, ``LDCC5`` and ``LDCC11``. The
``PCLKT6_0`` wire of H2 feeds the same edge-clock multiplexers and ``LDCC0``,
``LDCC10`` and ``LDCC13``. The bridge's ``CLK0`` comes from the index 1
multiplexer of bank 7. Each pad therefore reaches its edge clock and a DCC
over dedicated wires at the same time.

nextpnr does not use this by itself. It promotes a pad net that clocks
flip-flops to a global net and moves every sink of the pad, the
``ECLKSYNCB`` included, behind the DCC it inserts. The edge clock then
enters from the primary network through a fabric input, which is how both
links were routed in release 1.1. We therefore instantiate the DCC
ourselves (``activity_buffer`` in ``pnt_rx_pins``), so that the pad net
clocks no flip-flop and is not promoted. In our runs router2 still took the
pad into that DCC over general routing, while router1 took the PCLK wire.
``flow/clock_routes.py`` therefore runs before routing and binds the
dedicated route into every DCC that is fed by a pad, a PLL or a ``CLKDIVF``,
and stops the run if one of them has none.

.. list-table:: Routes of the forwarded clocks, runs/release-2.0-run4, seed 3
   :header-rows: 1

   * - link
     - pad to the edge clock
     - pad to the activity DCC
   * - A
     - ``JPADDIC_PIO > JPADDI > JINCK > G_JPCLKT70 > ECLKI0 >
       ECLKI_ECLKSYNC0``
     - ``... > G_JPCLKT70 > G_LDCC2CLKI > G_CLKI_LDCC2``
   * - B
     - ``JPADDIC_PIO > JPADDI > JINCK > G_JPCLKT60 > JECLKI1 >
       JCLK0_ECLKBRIDGECS1``, then ``ECSOUT_ECLKBRIDGECS1 >
       ECLKI_BRGECLKSYNC1``
     - ``... > G_JPCLKT60 > G_LDCC0CLKI > G_CLKI_LDCC0``

``flow/check_clock_sources.py`` checks in a netlist that each edge clock is
fed by its pad, that the pad drives nothing but its edge clock and one DCC,
and that the datapath PLL takes a link PLL output through a DCC. On a routed
netlist it also fails on any general-routing wire on these nets. It runs in
``synth-pack`` on the packed netlist, in ``pnr-top`` and for every seed of
``timing-closure``.

Edge-clock start-up
-------------------

An edge clock and its divider are started by a fixed sequence
(``pnt_eclk_start``, shared with the receive lanes). From reset, or when the
clock is reported bad or a restart is requested, the sequence holds the
divider and the gearing in reset, then stops the edge clock with the
``ECLKSYNCB`` ``STOP`` input. It releases the divider while the edge clock is
still stopped and restarts the edge clock afterwards, so the divider begins
on a known edge-clock edge. Each step lasts 16 cycles of the controlling
clock, which must never be derived from the edge clock it stops.

The transmit sequence runs once in ``bus_clk`` after the link PLL locks, and
again after any loss of lock or board reset. Its ``running`` output releases
the transmit domain reset. Because its cells drive the decoder, a board
reset or a loss of lock does not reset the sequence. It asks it to stop,
and the sequence then takes three more steps of 16 cycles each:

.. list-table::
   :header-rows: 1

   * - step
     - edge clock
     - ``ODDRX2F`` and ``CLKDIVF``
     - transmit link
   * - flush
     - running
     - free
     - in reset, so the framer loads no more words: the slot at the pins
       and the slots already loaded behind it leave whole (up to four with
       the cell models, interface chapter, bus row), then idle slots
   * - halt
     - stopped
     - free
     - pins hold their last bit, every data lane low
   * - park
     - stopped
     - reset, with the framer
     - forwarded clock driven low

The sequence then waits in hold until the reset ends and starts the link as
above. The request sets a flag at once, which drops ``running`` and so puts
the transmit domain in reset, and it reaches the state machine through two
flip-flops. The flag clears only once the sequence is back in hold. An
asynchronous reset of the cells while the edge clock runs would cut the slot
at the pins, and its missing bits would reach the decoder as zeros on the edge
that the cut makes, inside a slot still marked valid.

Each receive sequence runs in ``dp_clk`` and is driven by the receive clock
control of its link. The control watches the forwarded clock through an
activity divider: a free-running counter clocked by the forwarded clock
through the link's own DCC, with no reset at all, whose top bit crosses into
``dp_clk`` through a toggle synchronizer. The DCC sits beside the edge clock,
not behind it, so the divider keeps counting while ``STOP`` holds the edge
clock. The divider output must change no more often than once every
four ``dp_clk`` cycles (the top bit of the 6-bit counter changes every
106.7 ns at 300 MHz, which is 9 ``dp_clk`` cycles).
While toggles arrive, the control runs the start-up sequence once and then
releases the receive domain. When toggles stop, it requests the sequence
again, which holds the link's domain in reset, and it repeats the request
until toggles return. Because neither the divider nor its synchronizer is
touched by the link's reset or by ``STOP``, a returning clock is always seen.
The top-level testbench checks the first part on every ``STOP`` interval: the
divider must advance by the pad edges of the interval while the edge clock
is held.
The budget for seeing the clock and starting the edge clock is 10 us.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - method
   * - ``rx_a_sclk``, ``rx_b_sclk``
     - ``dp_clk``
     - symbol vectors
     - asynchronous FIFO with Gray pointers, then the link aligner
   * - ``dp_clk``
     - ``tx_sclk``
     - output labels and block headers, with the mark of a refused write on
       the next entry
     - asynchronous FIFO with Gray pointers, 58-bit entries
   * - ``bus_clk``
     - ``dp_clk``, ``tx_sclk``
     - control registers, commit, underflow clear
     - request and acknowledge handshake, held payload read at the strobe and the cycle after
   * - ``dp_clk``, ``tx_sclk``
     - ``bus_clk``
     - status and counters
     - the same handshake, sampled as one snapshot
   * - ``bus_clk``
     - ``dp_clk``
     - parameter sets
     - dual-clock block RAM, a row written only while no live set or commit
       under way holds it
   * - ``dp_clk``
     - ``rx_*_sclk``
     - link controls, static while the link runs
     - two-flop synchronizers
   * - ``rx_*_sclk``
     - ``dp_clk``
     - link status, counters
     - two-flop synchronizers (five stages for the link's aligned flag),
       counters in Gray code
   * - ``rx_*_activity_clock``
     - ``dp_clk``
     - clock activity
     - free-running divider and toggle synchronizer
   * - ``dp_clk``
     - edge-clock cells
     - ``STOP``, divider and gearing reset
     - asynchronous inputs of the hard cells, sequenced as above
   * - ``bus_clk``
     - edge-clock cells of bank 2
     - ``STOP``, divider and gearing reset
     - the same
   * - pins
     - ``bus_clk``
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - three-flop synchronizers, SPI clock at most 10 MHz
   * - any
     - every domain
     - reset requests, PLL lock, board reset
     - asynchronous assertion, release by the reset synchronizer of the
       domain

No handshake enters a receive domain, because its clock can stop at any time.
A request to a domain in reset completes at once with a flag that says so,
and a reset of either domain resets both ends of its handshakes. An end takes
its own domain's reset at once and the other domain's through a reset
synchronizer and two more flip-flops, so it is cleared on an edge of its own
clock. The far end keeps its held response through its reset, because the
bus end can still take an acknowledge that was under way. A reset of either side
of an asynchronous FIFO clears both sides, and the other side's reset
reaches a side only through two-flop synchronizers, as a request and answer
handshake, so it clears that side on an edge of its own clock. The write
side accepts nothing until both sides are out of reset (the lanes chapter,
FIFOs and resets).

nextpnr lists the worst path between each pair of domains. Every crossing
above is a single hop from a register into a synchronizer, a FIFO memory or
an asynchronous control input, so these paths stay short.
``flow/check_crossings.py`` bounds the worst routed path of every pair (the
floorplan chapter gives the bounds, including the looser one for a reset
into another domain's reset synchronizer), and the release run reports it
for every seed. In runs/release-2.1-run2 all 19 pairs are within their
bounds on seed 2, the only seed that finished routing. The closest to its
bound is ``rst_n`` into the transmit domain's reset synchronizer, 9.46 ns
against 13.33 ns, and of the one-period bounds ``bus_clk`` to ``tx_sclk``,
3.38 ns against 6.67 ns, the transmit start-up's cell reset into the
framer's reset copies.
The other side's reset now reaches a FIFO side through two-flop
synchronizers and a handshake end through a reset synchronizer in that
end's clock. The worst such path, a datapath reset into the bus end's reset
synchronizer, takes 3.71 ns against 11.90 ns. In
runs/release-2.0-run4, before that change, a ``dp_clk`` reset into link A's
FIFO took 8.25 ns and passed only on the looser bound for a reset into a
reset synchronizer. The worst path from a receive clock into ``dp_clk``
takes 1.77 ns (link B's write gate into its aligned synchronizer), so the
Gray pointers of both FIFOs arrive within that.

The Gray pointers need one more argument. A Gray pointer changes one bit per
write, but its bits take different routes to the first synchronizer flop. If
the spread between the fastest and the slowest bit were longer than a period
of the destination clock, the destination could sample bits of two
different increments and see a pointer that was never written. Each bit's
route is at most the bound of its pair (6.67 ns for a 150 MHz side), and a
pointer is written at most once per source cycle, so the spread between bits
stays under one source period and under one destination period of the
slower clock. A pointer that is one increment stale only makes the FIFO look
fuller or emptier for one more cycle, which the full and empty flags already
allow for.

Hold
----

Hold is signed off on nextpnr's own analysis. A routed run reports every
hold violation it finds, and ``flow/check_timing.py`` fails on any. Seed 3
of the fourth release 2.0 run (runs/release-2.0-run4) reports none. Seeds 1
and 2 of that run diverged in routing, and seed 4 had not finished routing
when these figures were taken. nextpnr's ECP5
model gives the global clock networks no delay, so it cannot see the skew
of the clock tree between two flip-flops. We did not find a figure for
the skew of the ECP5 primary clock network, so within one clock the margin
that must cover it is the clock-to-output of the launching flip-flop (0.40 ns
in nextpnr's model) plus the routing of the shortest path, less the hold
time of the capturing flip-flop. These paths need an argument of their own:

* I/O capture and launch. ``IDDRX2F`` and ``ODDRX2F`` are clocked by the edge
  clock and the divided clock of their bank, whose phase relation the
  ``CLKDIVF`` and the start-up sequence fix. The receive eye is centred by
  the input delays on live traffic, so hold at the receive pins is part of
  the interface budget (the interface timing chapter), not of nextpnr's
  analysis.
* Crossings. A synchronizer or a Gray pointer samples asynchronously, so
  hold at its first flop is a question of metastability, which the second
  flop handles, and the handshake data is held still from before the request
  until after the acknowledge.
* The activity dividers. Each runs on its own global network from the
  link's DCC, while the edge clock takes the dedicated PCLK wire. The
  divider is a single-clock counter whose only crossing is the toggle
  synchronizer, so its hold is covered by the point above.

Resets
------

Each domain has its own reset, asserted asynchronously by any of its sources
and released on the third edge of its own clock after the last source clears
(``pnt_reset_sync``). The synchronizer's flip-flops power up asserted, which
is the only power-up value synthesis accepts for a flip-flop with an
asynchronous set. A domain is released only when its clock runs and the
logic it talks to has its clock, so no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - asserted by
   * - ``bus_clk``
     - ``bus_reset``
     - ``rst_n``, link PLL out of lock
   * - ``dp_clk``
     - ``dp_reset``
     - ``rst_n``, datapath PLL out of lock, reset request from the register bus
   * - ``tx_sclk``
     - ``tx_reset``
     - ``rst_n``, link PLL out of lock, transmit start-up not finished, reset
       request from the register bus
   * - ``rx_a_sclk``
     - ``rx_a_reset``
     - ``rst_n``, datapath PLL out of lock, link A clock control (clock absent,
       start-up not finished, or reset request)
   * - ``rx_b_sclk``
     - ``rx_b_reset``
     - the same for link B

The receive clock controls assert their requests from their own reset, so a
datapath reset also holds both receive domains.

The last stage of the ``dp_clk`` synchronizer is built in eight kept
flip-flops, released in the same cycle: one for each receive link, one for
the register bus and the transmit link's FIFO side, and five for groups of
the datapath. One flip-flop could not reach every ``dp_clk`` register across
the die within a period. The start-up reset of the transmit link is built
the same way, in five copies.

A reset of one domain alone affects its neighbours as follows.

.. list-table::
   :header-rows: 1

   * - domain reset alone
     - effect on the other domains
   * - ``rx_a`` or ``rx_b`` (clock lost, or a request)
     - The FIFO of that link stops writing and the datapath sees the link
       down, so every output slot leaves invalid while the transmit clock
       keeps running. Vectors written before the loss and the interrupted
       block leave invalid. The other link keeps running. After release the
       lanes realign and the aligner pairs the links again.
   * - ``dp``
     - Both receive clock controls restart their edge clocks, so both links
       are reset and realign (1 ms budget). The receive FIFOs and the output
       FIFO are reset from the datapath side, the transmit framer sends
       invalid slots with the training slots still running, and register
       requests to the datapath complete at once with the in-reset flag. The
       first entry written after the reset is marked, so the framer clears
       its header-sent flag and labels leave valid again after the next
       header.
   * - ``tx``
     - The output FIFO stops accepting writes and the datapath drops its
       labels while the reset lasts, marking the next entry accepted. The
       transmit lanes carry no training slots until release, so the decoder
       realigns. The framer's header-sent flag is cleared, and a header
       sets it again only from the 33rd superframe after release. Register
       requests to the transmit domain complete with the in-reset flag. The underflow
       count restarts from zero, and transmit idle is off until the first
       transfer after release.
   * - ``bus``
     - Never alone. ``bus_reset`` comes only from ``rst_n`` and from the link
       PLL losing lock, and the link PLL also makes the transmit clocks, so
       the nearest case is ``bus`` and ``tx`` together. The datapath and the
       receive links keep running, the handshake ends in the datapath are
       reset with the bus, and the register values mirrored in the datapath
       are kept until the bus writes them again. The SPI port accepts no
       access until the reset ends, and the transmit link restarts with
       training and idle slots.

Every port of ``pnt_core`` on a divided clock receives that clock at the
boundary: the receive lanes come with ``rx_a_sclk`` or ``rx_b_sclk`` and the
transmit lanes with ``tx_sclk``, never with the edge clock and an enable.

Core boundary
-------------

``pnt_top`` holds the pins, the clocking and the reset tree, and
``pnt_core`` holds everything else. The ports of ``pnt_core`` are below, with
the receive ports given for link A (link B has the same with ``rx_b``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - domain
     - meaning
   * - ``bus_clk``, ``dp_clk``, ``tx_sclk``, ``rx_a_sclk``
     - in
     - own
     - domain clocks
   * - ``bus_reset``, ``dp_reset``, ``tx_reset``, ``rx_a_reset``
     - in
     - own
     - domain resets from the reset tree, active high
   * - ``link_pll_locked``, ``dp_pll_locked``
     - in
     - none
     - clocking status, to be synchronized before use
   * - ``tx_divider_reset``
     - in
     - ``bus_clk``
     - reset of the transmit cells from the start-up sequence, which also
       resets the framer through a synchronizer in ``tx_sclk``
   * - ``rx_a_clock_raw``
     - in
     - none
     - forwarded clock from the link's own DCC, for the activity divider only
   * - ``rx_a_lanes[8]``
     - in
     - ``rx_a_sclk``
     - four bits per lane and cycle from the ``IDDRX2F``, bit 0 the earliest
   * - ``rx_a_delay_load_n[7:0]``, ``rx_a_delay_move[7:0]``,
       ``rx_a_delay_direction[7:0]``
     - out
     - ``rx_a_sclk``
     - ``DELAYF`` controls per lane (load the start value, step, direction)
   * - ``rx_a_delay_limit[7:0]``
     - in
     - ``rx_a_sclk``
     - ``DELAYF`` at the end of its range
   * - ``rx_a_eclk_stop``, ``rx_a_divider_reset``
     - out
     - ``dp_clk``
     - edge-clock start-up controls of the link
   * - ``rx_a_request``
     - out
     - ``dp_clk``
     - holds ``rx_a_reset``, asserted from the clock control's own reset
   * - ``tx_lanes[8]``
     - out
     - ``tx_sclk``
     - four bits per lane and cycle to the ``ODDRX2F``, bit 0 sent first
   * - ``dp_request``, ``tx_request``
     - out
     - ``bus_clk``
     - reset requests from the register bus
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - none
     - SPI pins, synchronized inside the core
   * - ``spi_miso``, ``spi_miso_enable``
     - out
     - ``bus_clk``
     - SPI data out and its driver enable
   * - ``irq``
     - out
     - ``bus_clk``
     - interrupt, drives ``irq_n`` low when set

Boot
----

The device boots in master SPI mode from a 128 Mbit SPI NOR flash with 64 KiB
sectors on the bank 8 configuration pins. The flash holds the primary image,
the golden fallback image and a jump table. The golden image and the jump
table live in the upper half, which the flash's block-protection bits keep
read-only (top half protected, TB = 0), and the board controller updates only
the lower half.

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - written
   * - 0x000000 to 0x7FFFFF
     - primary image
     - by the board controller on every update
   * - 0x800000 to 0xFEFFFF
     - golden image
     - once in production, protected
   * - 0xFFFF00 to 0xFFFF3F
     - jump table naming 0x800000, in the last sector
     - once in production, protected

At power-up, and on PROGRAMN, the device reads the primary from address 0.
When the primary fails (no preamble, a CRC error, a wrong device ID, or no
DONE), the device reads the jump table in the last page of the flash and loads
the golden image from the address it names. The fallback therefore depends
only on the protected half, and an erased, truncated or corrupted primary
leaves it intact. An update erases and programs sectors below 0x800000 only
and then pulses PROGRAMN.

Both images are packed with the same options (``flow/pack.sh``):

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``--compress``
     - compressed frames, about a seventh of the 1.93 MB uncompressed image
       for a sparse design
   * - ``--spimode fast-read``
     - the flash is read with single fast read after the first command, so
       WP# stays a write-protect pin and can lock the status register
   * - ``--freq 19.4``
     - 19.4 MHz master clock for the rest of the load, the fastest setting
       whose read budget closes on the assumed flash figures (Interface
       timing, configuration flash)
   * - ``--bootaddr 0x000000``
     - multiboot on, with the primary as the image that PROGRAMN loads next,
       so a golden image asks for the updated primary on the next PROGRAMN
   * - ``--usercode``
     - tells the running image apart in the ``USERCODE`` register

The LPF states the same boot settings for other tools (``SYSCONFIG
CONFIG_IOVOLTAGE=3.3 MCCLK_FREQ=19.4 COMPRESS_CONFIG=ON``).

The fallback through the last page of the flash is the dual-boot arrangement
that the Trellis multiboot assembler (``ecpmulti --golden``) writes for the
ECP5, with the jump command in the same format. It is an assumed figure of the
device until it has been checked against the ECP5 and ECP5-5G sysCONFIG Usage
Guide and on a board. ``flow/flash_image.py`` writes our own flash image so
that the map above is defined in one place.

The ``boot-image`` check packs a blank LFE5U-85F configuration twice with the
options above and different usercodes, builds the flash image and checks it
with ``flow/boot_check.py``. The check parses each packed image command by
command, decompresses every frame and checks every CRC, as the device does,
and reads the ``BOOTADDR`` bits back from the frames. It then boots a model
of the device from the flash image intact, with the primary erased, cut at
four points up to just before its DONE command, and with one bit flipped, and
requires the primary in the first case and the golden image in all others.
``make pnr-top`` builds the same flash image from the routed top level.
