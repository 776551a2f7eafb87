Release notes
=============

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
------------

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
----------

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
----------------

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
-------------------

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
