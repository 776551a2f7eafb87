Release notes
=============

Release 2.1 (current tree, not released)
----------------------------------------

This section describes the tree as it stands. Release 2.1 is not made.
Each of its two release runs (runs/release-2.1-run1 and run2) routed one
seed, which misses ``dp_clk``, and the committed seed diverged, so nothing
below is a released figure. It adds a measure of
signal quality per stream, from which the board controller chooses each
frame's mode. The pins and the link formats are those of release 2.0, and
so is the decoder's view of the transmit link, except at a board reset or a
loss of lock of the link PLL (below).

For the board controller
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - version 2.1, ``VERSION`` reads 0x00020001
   * - ``QUALITY`` (0x0E)
     - a quality report is held, and the reports completed since the
       datapath reset
   * - ``QUALITY_FRAME`` to ``QUALITY_KNOWN_3`` (0x72 to 0x7A)
     - the held report: block number, mode and valid flag of the frame, and
       per stream the squared-error sums over its data symbols and over its
       known symbols from offset 64 on
   * - interrupt event 12
     - a new quality report
   * - commit
     - the staged set goes into the queue's block RAM in one ``bus_clk``
       cycle, so a commit ends up to 140 ns sooner (380 ns at most in the
       bus testbench against 520 ns in release 2.0)
   * - mode decision
     - the recommended rule, which the testbench's controller model
       follows: read the latest report, step down at once below the mode's
       operating point plus 1 dB, step up after three reports above the next
       mode's operating point plus 3 dB, and commit the new set
       12,288 / N blocks after the earliest tag (three at the product's
       frame length)
   * - commit while the loop is stopped
     - counts only for the start block. A set for a later block reads late,
       sets ``QUEUE`` bit 17 and raises event 11, and the controller commits
       the mode again for the start block with the ``COMMIT`` word alone.
       That commit replaces the set held for the start block and clears bit
       17, so a refused commit can no longer keep the loop from starting
   * - ``CONTROL`` bit 5
     - once output enable has held back a label, the rest of that frame
       stays invalid, and labels leave valid again from the next header
   * - ``COUNTS_A``, ``COUNTS_B`` bits 7:0
     - count every loss of the forwarded clock as well as alignment
       time-outs and ``CONTROL`` restarts
   * - board reset, loss of lock of the link PLL
     - the transmit link sends the slot at the pins and the slots already
       loaded behind it whole and as framed (up to four with the cell
       models, interface chapter, bus row), then idle slots until its
       forwarded clock stops about 0.4 us after the request. In release 2.0 the
       slot was cut, and a decoder centring the clock could take it as valid
       with its last bits cleared
   * - far end
     - the rule assumes the same mean power in every mode; a far end that
       holds its peak power needs the correction given in the interface
       chapter

The external interface chapter gives the registers, the special cases and
the decision rule, the datapath arithmetic chapter the sums and the formula
from a sum to Es/N0, and the specification the measure and the latency of a
report. From the operating point upwards the data figure reads the
effective Es/N0 to within 0.02 dB in every report of runs/model-quality.

The tracking faults that release 2.0 listed are fixed in the model and the
RTL (runs/model-tracking-2.1). The pilot check carries the result of each
frame's last window into the next frame's test, the steady limit is never
wider than 14 degrees, and frame sync refuses a decision on the edge of its
fine span. No acquired run of the limit sweeps and no injected turn leaves a
lost block valid, and the 256-QAM pull-in limit with the alternate pattern
rises from 100 to 200 kHz. The first valid block after an unsettled frame comes a
frame later, so the 4096-QAM pull-in limit with the alternate pattern falls
from 200 to 100 kHz and the 1024-QAM twist on one antenna from 90 to 75
degrees by the criterion of the limit runs. 4096-QAM holds phase noise from
-116 to -110 dB rad^2/Hz and still loses one block of eight seeds at
-109 dB, through the tentative slicer's decisions.

Release 2.0
-----------

Release 2.0 of the receive processor has the RTL of commit b00cf9d, and its
release run is runs/release-2.0-run5. It adds 2048-QAM to both slicers and a
header slot per frame to the transmit link, so the decoder learns the mode
of every frame from the link, and it fixes the tracking faults that release
1.1 listed: a quarter-turn false lock, 4-QAM pull-in and a wrong first block
marked valid. The pins, I/O standards and bank voltages are those of
release 1.1.

Every part below is built and checked in simulation at its pins against the
bit-exact model, and the release run (runs/release-2.0-run5) passes every
simulation, the netlist smoke test, coverage, the four-state runs and the
boot check. The committed seed 3 meets every clock, hold, crossing
bound and clock source, with ``dp_clk`` at 93.61 MHz against 84 MHz. No
other seed routes, so the closure bar of the committed seed and one other is
not met (below). The register bus now copies ``W`` into the datapath's image
before each commit, which adds up to 160 ns to a commit and changes nothing
else at the pins.

What it does
~~~~~~~~~~~~

The image takes two receive links from the front-end devices, tracks the
phases of the four free-running oscillators of the hop, and hands re-sliced
labels of all four streams to the FEC decoder.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - symbol rate
     - 80 MBd per stream, taken at the full rate; 75.682 M labels per second
       and stream leave (3875 of 4096 symbols carry data)
     - runs/release-2.0-run5
   * - slicer modes
     - square QAM from 4-QAM to 4096-QAM (mode codes 1 to 6) and the
       2048-QAM cross (code 7), exact nearest-point decisions; the mode is
       part of the parameter set and changes at a block boundary in both
       paths
     - top-sim, unit-slicer-cross
   * - pin-to-pin latency
     - 69.502 to 69.581 us against 120 us, fixed in symbols
     - runs/release-2.0-run5
   * - resume after a lost link
     - 480.561 us after a 1 ms outage against 2 ms, without the board
       controller
     - runs/release-2.0-run5
   * - air frame
     - N 4096, a pilot vector every 32 symbols, a 96-symbol preamble,
       5.4% overhead; known symbols at level 39 in 2048-QAM
     - specification
   * - parameter sets
     - a queue of four (``W``, reference angles, mode), each tagged with its
       starting block; a fifth commit reads busy; block numbers follow the
       air frames, and sets queued for blocks not yet reached are dropped
       when the loop stops
     - top-sim, bus-test

Output format change for decoders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The label is unchanged, ``{I index, Q index}`` with six bits each, and in
2048-QAM both indices run from 0 to 47 without the corner combinations. A
transmit data slot is now one of three kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - valid
     - frame start
     - payload
   * - label
     - 1
     - 1 on the first data symbol of a frame
     - the label
   * - header
     - 0
     - 1
     - bits 11:9 mode code, bit 8 zero, bits 7:0 low bits of the block
       number
   * - idle
     - 0
     - 0
     - zero

One header per stream precedes each frame's labels, in the gap after the
pilots at offsets 64 to 96, and the decoder maps the labels after it with its
mode. A label leaves valid only after a header of its own frame, so after
transmit idle, a datapath reset or a refused label the labels stay idle up
to the next header (at most one frame, 51 us), and after a transmit reset or
a link PLL unlock up to the first header sent 32 superframes after the
restart (at most two frames). A decoder of release 1.1 reads header slots as
invalid symbols with the frame-start bit set, so it must be updated.

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - summary
   * - receive links A and B
     - eight LVDS lanes at 600 Mb/s and a forwarded 300 MHz clock each, banks
       7 and 6; 7-bit words, a training slot in every 16; lanes centred,
       aligned and deskewed on live traffic
   * - transmit link
     - eight LVDS lanes at 600 Mb/s and a forwarded clock, bank 2; label,
       header and idle slots per stream; the clock and the training slots
       never stop
   * - SPI port
     - mode 0 at up to 10 MHz on a 3.3 V bank, register map version 2.0:
       ``MODE`` takes code 7, ``QUEUE`` bit 17 and event 11 report sets
       dropped at a loop stop, and pairing waits for the next accepted
       commit after such a drop; a commit finishes within 1 us of its
       ``COMMIT`` word (520 ns at most in the bus testbench)
   * - board reference
     - 24 MHz into the link PLL, which makes ``bus_clk`` (50 MHz) and the
       transmit clocks and feeds the datapath PLL (``dp_clk``, 84 MHz) over
       a clock buffer
   * - configuration flash
     - master SPI boot at 19.4 MHz with a golden image and a primary image,
       both boot paths kept

Operating limits
~~~~~~~~~~~~~~~~

From model runs (runs/model-limits, runs/model-tracking) at the design
gains ``KA = 1``, ``KB = 11``, ``U = 96``, ``KSA = 1``, ``KSB = 11``, each
mode at the Es/N0 of a symbol error rate of 10^-4 in AWGN:

.. list-table::
   :header-rows: 1

   * - mode
     - Es/N0
     - phase noise held (dB rad^2/Hz at 100 kHz)
     - loss there
     - pull-in per oscillator, every run
     - twist pulled in by acquisition
   * - 4-QAM
     - 11.8 dB
     - -83
     - 0.06 dB
     - 500 kHz
     - 45 degrees
   * - 16-QAM
     - 19.0 dB
     - -84
     - 0.18 dB
     - 500 kHz
     - 60 degrees
   * - 64-QAM
     - 25.3 dB
     - -90
     - 0.21 dB
     - 200 kHz
     - 60 degrees
   * - 256-QAM
     - 31.4 dB
     - -97
     - 0.19 dB
     - 100 kHz
     - 75 degrees
   * - 1024-QAM
     - 37.5 dB
     - -103
     - 0.30 dB
     - 200 kHz
     - 75 degrees
   * - 2048-QAM
     - 40.4 dB
     - -106
     - 0.42 dB
     - 100 kHz
     - 75 degrees
   * - 4096-QAM
     - 43.5 dB
     - -110
     - 0.65 dB
     - 200 kHz
     - 75 degrees

Once running, the loop tracks a polarization twist of up to 90 degrees in
every mode. After every loop load the loop trains on the pilots for 32
sub-blocks, and a pilot check over every frame reloads a loop that sits a
quarter or half turn off and holds blocks invalid until the loop has
settled.

What it does not do
~~~~~~~~~~~~~~~~~~~

* Timing closes on one of four seeds. The committed seed 3 meets every
  clock (``rx_a_sclk`` 155.98 MHz, ``rx_b_sclk`` 176.21, ``tx_sclk``
  192.57, ``bus_clk`` 77.93), with no hold violation and every crossing
  within its bound, but router2 diverges on seeds 1, 2 and 4, where the
  register bus's logic sits next to the tentative path. Five release runs
  of this design have missed that bar after different fixes
  (runs/release-2.0-run1 to runs/release-2.0-run5), so a rebuild on another seed is not
  assured to route.
* A few first valid blocks after a pull-in are still lost (9 of the runs
  over all modes and offsets, at most 139 wrong labels), and a quarter turn
  that the loop pulls back by itself can leave one block of wrong labels
  valid (1 of 192 runs at 0 Hz over the square modes, 3 of 32 in 2048-QAM).
* After a loop stop with a mode change pending, the loop restarts only once
  the controller commits again, so such a restart is not automatic.
* The datapath PLL takes the link PLL's output as its reference, so its
  input jitter is the link PLL's output jitter, an assumed figure.
* Timing at the pins rests on assumed front-end, board and flash figures;
  nothing has been measured on a board.

Release 1.1
-----------

Release 1.1 of the receive processor has the RTL of commit 960c7a4. Every
part below is built and checked in simulation at its pins against the
bit-exact model, and the release run (runs/release-1.1) passes every
simulation, the netlist smoke test, coverage, the four-state run and the
boot check. Two of the four place and route seeds meet every clock, hold and
crossing bound, among them the committed seed 1 (below). Release 1.1 changes
no behaviour at the pins from release 1.0 (commit 46aa481). It adds kept
copies of the transmit gearbox controls, the transmit start-up reset and the
datapath reset, registers the parameter-set queue's start flag and the
smoother's start-state load, and places the device with HeAP.

What it does
~~~~~~~~~~~~

The image takes two receive links from the front-end devices, tracks the
phases of the four free-running oscillators of the hop, and hands re-sliced
labels of all four streams to the FEC decoder.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - symbol rate
     - 80 MBd per stream, taken at the full rate; 75.69 M labels per second
       and stream leave (3875 of 4096 symbols carry data)
     - runs/release-1.1
   * - slicer modes
     - square QAM, 4-QAM to 4096-QAM, 12-bit labels; the mode is part of the
       parameter set and changes at a block boundary
     - top-sim
   * - pin-to-pin latency
     - 69.49 to 69.58 us against 120 us, fixed in symbols
     - runs/release-1.1
   * - resume after a lost link
     - 480.5 us after a 1 ms outage against 2 ms, without the board
       controller
     - runs/release-1.1
   * - air frame
     - N 4096, a pilot vector every 32 symbols, a 96-symbol preamble,
       5.4% overhead
     - specification
   * - parameter sets
     - a queue of four (``W``, reference angles, mode), each tagged with its
       starting block; a fifth commit reads busy
     - top-sim

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - summary
   * - receive links A and B
     - eight LVDS lanes at 600 Mb/s and a forwarded 300 MHz clock each, banks
       7 and 6; 7-bit words, a training slot in every 16; lanes centred,
       aligned and deskewed on live traffic
   * - transmit link
     - eight LVDS lanes at 600 Mb/s and a forwarded clock, bank 2; label,
       valid and frame start per stream; the clock and the training slots
       never stop, and slots go out invalid while a receive link is down,
       while transmit idle is set or while the stream is starved
   * - SPI port
     - mode 0 at up to 10 MHz on a 3.3 V bank, the register map of the
       external interface chapter, an interrupt output
   * - board reference
     - 24 MHz into the PLLs that make ``dp_clk`` (84 MHz), ``bus_clk``
       (50 MHz) and the transmit clocks
   * - configuration flash
     - master SPI boot at 19.4 MHz with a golden image and a primary image,
       both boot paths kept

Operating limits
~~~~~~~~~~~~~~~~

From model runs (runs/model-limits) at the design gains ``KA = 1``,
``KB = 11``, ``U = 96``, ``KSA = 1``, ``KSB = 11``:

.. list-table::
   :header-rows: 1

   * - mode
     - phase noise held (dB rad^2/Hz at 100 kHz)
     - loss there
     - pull-in per oscillator, every run
   * - 4-QAM
     - -83
     - 0.06 dB
     - none (2 of 8 runs fail at 0 Hz)
   * - 16-QAM
     - -84
     - 0.18 dB
     - 200 kHz
   * - 64-QAM
     - -90
     - 0.21 dB
     - 200 kHz
   * - 256-QAM
     - -97
     - 0.19 dB
     - 100 kHz
   * - 1024-QAM
     - -103
     - 0.30 dB
     - 200 kHz
   * - 4096-QAM
     - -110
     - 0.65 dB
     - 200 kHz

Once running, the loop tracks a polarization twist of up to 90 degrees in
every mode. Acquisition pulls in every run up to 30 degrees of twist at
16-QAM, 45 degrees at 64-QAM and 75 degrees from 256-QAM up.

What it does not do
~~~~~~~~~~~~~~~~~~~

* Timing closes on two of four seeds. On the committed seed 1 ``dp_clk``
  reaches 89.74 MHz, the receive clocks 162.89 and 176.43 MHz and
  ``tx_sclk`` 235.90 MHz, and seed 3 meets every clock as well, with no hold
  violation and every crossing within its bound on all four seeds. Seeds 2
  and 4 miss ``dp_clk`` (81.57 and 81.68 MHz), so a rebuild on another seed
  is not assured to close.
* 4-QAM acquisition fails some starts even without a frequency offset, and
  a whole-loop quarter-turn false lock can go unseen by the per-frame pilot
  check.
* 2048-QAM is not in this release.
* Timing at the pins rests on assumed front-end, board and flash figures;
  nothing has been measured on a board.
