External interface
==================

The receive processor meets the outside world on five groups of pins: two
receive links from the front-end devices, one transmit link to the FEC
decoder, the SPI port of the board controller with its interrupt, and the
board reset and reference clock. The links carry the formats of the link
formats chapter. This chapter describes everything the board controller sees:
the pins, the SPI protocol, the registers and what happens wherever two
requests meet.

Ports
-----

Ball assignments, I/O standards and terminations are in the pinout chapter.
Buses list their balls from bit 0 upwards, each differential pair by its true
ball.

.. list-table::
   :header-rows: 1
   :widths: 16 6 14 34 30

   * - port
     - dir
     - standard
     - balls
     - function
   * - ``ref_clk``
     - in
     - LVCMOS33
     - A19
     - 24 MHz board reference
   * - ``rst_n``
     - in
     - LVCMOS33
     - D8
     - board reset, active low, resets every domain
   * - ``spi_sclk``
     - in
     - LVCMOS33
     - C6
     - SPI clock from the board controller
   * - ``spi_cs_n``
     - in
     - LVCMOS33
     - C7
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - E7
     - SPI data to the processor
   * - ``spi_miso``
     - out
     - LVCMOS33
     - D7
     - SPI data from the processor, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - LVCMOS33
     - E8
     - interrupt, open drain, low while an enabled event is pending
   * - ``rx_a_clk``
     - in
     - LVDS
     - F2
     - forwarded clock of receive link A (antenna 0), 300 MHz
   * - ``rx_a_data[7:0]``
     - in
     - LVDS
     - A2, B2, C1, D2, H4, H5, F4, E5
     - lanes of link A, 600 Mb/s each
   * - ``rx_b_clk``
     - in
     - LVDS
     - H2
     - forwarded clock of receive link B (antenna 1), 300 MHz
   * - ``rx_b_data[7:0]``
     - in
     - LVDS
     - J4, J3, K2, H1, K4, L4, M4, N4
     - lanes of link B, 600 Mb/s each
   * - ``tx_clk``
     - out
     - LVDS
     - K16
     - forwarded transmit clock, 300 MHz
   * - ``tx_data[7:0]``
     - out
     - LVDS
     - C18, D18, F17, H18, C20, E20, G19, J19
     - transmit lanes, 600 Mb/s each

SPI protocol
------------

The SPI port runs in mode 0 (SCLK idle low, both sides sample on the rising
edge) with the most significant bit first. The processor samples all three
inputs with its 50 MHz bus clock, so there is no SCLK-driven logic inside and
the timing below follows from that sampling.

A frame starts when ``spi_cs_n`` falls. Its first byte is the command: bit 7
is set for a read and clear for a write, and bits 6 to 0 are the word address
of a 32-bit register. A write frame continues with 32-bit words, which go to
the command's address and the ones after it. A word is written when its last
bit arrives, and a word that ``spi_cs_n`` cuts short is dropped. A read frame
continues with one turnaround byte, whose MOSI bits are ignored, and then
returns words from the command's address upwards for as long as the master
clocks. Addresses wrap from 0x7F to 0x00. Reads have no side effects, so the
processor fetches each next word while the current one shifts out.

MISO carries a status byte during the command byte and zeros during the
turnaround byte and during the data of a write frame.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 7
     - ``irq_n`` is asserted
   * - 6
     - a commit is in progress
   * - 5
     - the parameter-set queue is full (from the snapshot)
   * - 4
     - the datapath domain is in reset
   * - 3:0
     - always 0101, which tells a working port from a floating line

For example, reading ``ID`` takes 48 SCLK cycles: MOSI sends 0x80, then any
byte, then 32 don't-care bits, while MISO shows the status byte, 0x00 and
0x504E5431.

MISO changes two to three bus clock periods after each rising SCLK edge,
once the master has sampled the bit before. A master sampling on the rising
edge therefore sees each bit for a whole SCLK period minus that delay, which
sets the upper SCLK frequency. Figures marked as assumed are allowances for
pad and board delays, which the interface timing chapter compares with the
routed design.

.. list-table::
   :header-rows: 1

   * - parameter
     - min
     - max
     - note
   * - SCLK period
     - 100 ns
     -
     - 10 MHz; tested at 100 to 200 ns
   * - SCLK high, SCLK low
     - 45 ns
     -
     - each level must be seen at two bus clock edges
   * - ``spi_cs_n`` low to first rising SCLK
     - 100 ns
     -
     -
   * - last falling SCLK to ``spi_cs_n`` high
     - 100 ns
     -
     -
   * - ``spi_cs_n`` high between frames
     - 300 ns
     -
     -
   * - MOSI setup before rising SCLK
     - 10 ns
     -
     - assumed 10 ns input skew
   * - MOSI hold after rising SCLK
     - 30 ns
     -
     - sampled up to 20 ns after the edge
   * - MISO valid after rising SCLK
     -
     - 75 ns
     - 60 ns sampling plus 15 ns output path, assumed
   * - MISO hold after rising SCLK
     - 40 ns
     -
     -
   * - MISO driven after ``spi_cs_n`` falls
     -
     - 75 ns
     - the status byte's first bit is then valid
   * - MISO released after ``spi_cs_n`` rises
     -
     - 75 ns
     -

Register map
------------

Every register is 32 bits wide. Unlisted addresses read as zero and ignore
writes, and writes to read-only registers are ignored, except that a write to
``OUTPUT`` clears its underflow count. Access is R (read
only), RW (read and write), W1C (write one to clear) or S (read only, from the
status snapshot described below).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x504E5431
     - identification, "PNT1"
   * - 0x01
     - ``VERSION``
     - R
     - 0x00020001
     - register map version 2.1
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0
     - free for bus tests
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00000030
     - resets, restarts and enables, below
   * - 0x05
     - ``IRQ_PENDING``
     - W1C
     - 0
     - events seen since the last clear, below
   * - 0x06
     - ``IRQ_ENABLE``
     - RW
     - 0
     - events that assert ``irq_n``
   * - 0x07
     - ``BUS_STATUS``
     - R
     - 0
     - bit 0 datapath domain in reset, bit 1 transmit domain in reset, bit 2
       a commit in progress (live, not from the snapshot)
   * - 0x08, 0x09
     - ``LINK_A``, ``LINK_B``
     - S
     - 0
     - bit 0 forwarded clock present, bit 1 link aligned, bits 15:8 lanes
       aligned, one bit per lane
   * - 0x0A
     - ``LOOP``
     - S
     - 0
     - bit 0 links paired, bit 1 frame sync locked, bit 2 loop running, bits
       15:8 block of the tentative path, bits 23:16 last block opened by the
       final path
   * - 0x0B
     - ``QUEUE``
     - S
     - 0
     - bits 2:0 sets held, bit 3 busy (four sets held), bits 15:8 earliest
       tag a commit may use, bit 16 a set covers the block in which the loop
       would start, bit 17 sets were dropped at a loop stop since the last
       accepted commit
   * - 0x0C
     - ``REPORT``
     - S
     - 0
     - bit 0 a pilot report is held, bits 15:8 reports completed since the
       datapath reset
   * - 0x0D
     - ``SNAPSHOT``
     - R
     - 0
     - bit 0 datapath status valid, bit 1 transmit status valid, bits 15:8
       snapshots taken since the bus reset
   * - 0x0E
     - ``QUALITY``
     - S
     - 0
     - bit 0 a quality report is held, bits 15:8 quality reports completed
       since the datapath reset
   * - 0x10, 0x11
     - ``COUNTS_A``, ``COUNTS_B``
     - S
     - 0
     - bits 7:0 edge-clock restarts (below), bits 15:8 alignment losses,
       bits 23:16 receive FIFO overflows including the slots dropped while
       a loss of the other link is being detected
   * - 0x12, 0x13
     - ``ERRORS_A0``, ``ERRORS_A1``
     - S
     - 0
     - training-word errors of link A, lanes 0 to 3 and 4 to 7, 8 bits per
       lane from bit 0
   * - 0x14, 0x15
     - ``ERRORS_B0``, ``ERRORS_B1``
     - S
     - 0
     - the same for link B
   * - 0x16
     - ``CHECKS``
     - S
     - 0
     - bits 15:0 frames that failed the 45-degree pilot check, bits 31:16 new
       frame searches after repeated failures
   * - 0x17
     - ``LOOP_COUNTS``
     - S
     - 0
     - bits 15:0 loop loads by acquisition, bits 31:16 blocks output invalid
   * - 0x18
     - ``OUTPUT``
     - S
     - 0
     - bits 7:0 label vectors refused at the output FIFO, one per write of
       the four streams, bits 15:8 transmit underflows, which a write of any
       value clears (below)
   * - 0x20 to 0x3F
     - ``W``
     - RW
     - 0
     - staged equalizer, one coefficient part per register, below
   * - 0x40
     - ``ANGLES_0``
     - RW
     - 0
     - staged reference angles of paths (0, 0) in bits 15:0 and (0, 1) in
       bits 31:16
   * - 0x41
     - ``ANGLES_1``
     - RW
     - 0
     - paths (1, 0) and (1, 1)
   * - 0x42
     - ``MODE``
     - RW
     - 1
     - staged slicer mode code in bits 2:0 (mode table of the datapath
       arithmetic chapter: 1 to 6 for 4- to 4096-QAM, 7 for 2048-QAM)
   * - 0x43
     - ``COMMIT``
     - RW
     - 0
     - a write commits the staged set, below
   * - 0x50 to 0x71
     - ``PILOTS``
     - S
     - 0
     - the held pilot report, 34 words
   * - 0x72
     - ``QUALITY_FRAME``
     - S
     - 0
     - frame word of the held quality report, below
   * - 0x73, 0x75, 0x77, 0x79
     - ``QUALITY_DATA_0`` to ``QUALITY_DATA_3``
     - S
     - 0
     - data sum of stream 0 to 3 of the held quality report
   * - 0x74, 0x76, 0x78, 0x7A
     - ``QUALITY_KNOWN_0`` to ``QUALITY_KNOWN_3``
     - S
     - 0
     - known sum of stream 0 to 3 of the held quality report

Counters count up from zero at their domain's reset and wrap. The controller
works with differences between two reads. The transmit underflow count is the
exception, because it saturates and can be cleared.

``COUNTS_A`` and ``COUNTS_B`` bits 7:0 count the restarts of the link's edge
clock. They are kept in ``dp_clk``, so the link's own reset does not clear
them. Three events add one each: a loss of the forwarded clock (``LINK_A`` or
``LINK_B`` bit 0 falls), an alignment time-out (lanes chapter, Clock
supervision and start-up) and a restart by ``CONTROL`` bit 2 or 3, counted
when the bit is set. Events in the same ``dp_clk`` cycle add one together. A
time-out is only taken while the clock is present, so a loss is not counted a
second time as a time-out. A loss while the restart bit is held counts as
well, because the clock is watched outside the restart.

``CONTROL`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - reset
     - function
   * - 0
     - 0
     - hold the datapath domain in reset
   * - 1
     - 0
     - hold the transmit domain in reset
   * - 2, 3
     - 0
     - hold receive link A or B in reset and restart its edge clock
   * - 4
     - 1
     - loop enable: acquisition may start the loop
   * - 5
     - 1
     - output enable: labels may leave valid. Once it has held back a
       label, the rest of that frame leaves invalid as well, and labels
       leave valid again from the next header on
   * - 8
     - 0
     - transmit idle: every data slot leaves idle and the output FIFO is
       drained

Bits 0 and 1 act at once. The others reach their domain with the next
transfer, at most 1 us after the write.

Transmit idle then takes effect at the next slot boundary, so no slot is cut
short. While it is in force, the transmit link keeps its forwarded clock and
sends the training word in slot 0 of every superframe, and every data slot
goes out idle (valid clear, all bits zero). The framer still takes one entry
from the output FIFO per data slot and discards it. The FIFO therefore
neither fills nor drops labels because of idle, and no label from before
the idle period goes out after it. Idle also clears the framer's header-sent
flag (link formats chapter), so once idle is cleared, entries go out again
and labels leave valid from the next header on, at most one frame later.

Interrupt events, in ``IRQ_PENDING`` and ``IRQ_ENABLE``:

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - 0, 1
     - link A or B changed: clock presence, alignment, a link loss or an
       alignment loss
   * - 2
     - acquisition loaded the loop
   * - 3
     - a frame failed the 45-degree pilot check
   * - 4
     - a new frame search started
   * - 5
     - a block left invalid
   * - 6
     - a receive FIFO overflow, a dropped label or a transmit underflow
   * - 7
     - a new pilot report
   * - 8
     - a commit finished, whatever its result
   * - 9
     - the queue went from four sets to fewer
   * - 10
     - the datapath or transmit domain was found in reset
   * - 11
     - sets were dropped at a loop stop
   * - 12
     - a new quality report

Events 0 to 7 and 9 to 12 are found by comparing each status snapshot with the
one before, so they are seen only between frames, within about 1 us of the
frame's end. The first snapshot that a domain refuses because it is in
reset, after one it answered, raises event 10 and nothing else, and the
snapshots refused after it raise nothing. The first snapshot after the reset
becomes the new reference without raising an event, because the counters of
the domain restart from zero. An event in the same cycle as a clear of its bit stays pending.
``irq_n`` is low while any bit is set in both registers.

An underflow is an interruption of the label stream. It is counted when,
after a data slot that carried a valid label, 256 data slots in a row find
the output FIFO empty while transmit idle is off and the transmit domain is
out of reset. The starved slots go out idle, so none is marked valid. Each
interruption counts exactly once, and the next one can count only after a
valid label has gone out again. A receive outage that stops the labels for
that long counts as one interruption.

Normal traffic never reaches the limit. Its longest gap is the preamble with
the first pilot, 97 symbol times or 1.21 us, while 256 data slots take
3.19 us (80.36 M data slots per second, see the LVDS lanes chapter).

``OUTPUT`` bits 15:8 hold the count. It saturates at 255 and is zero after a
transmit-domain reset. A write of any value to ``OUTPUT`` clears bits 15:8
and leaves the refused-write count in bits 7:0 as it is. The clear travels to
the transmit domain with the next transfer, and every snapshot taken after
that transfer shows the cleared count plus any underflow since.

An underflow raises event 6 through the snapshot comparison, like the other
counters. The first snapshot after a clear is compared with zero instead of
the snapshot before, so a clear alone raises no event. An underflow that
happens after the last snapshot and before the clear therefore raises no
event either.

Status snapshots
----------------

Status does not cross into the bus clock bit by bit. The bus keeps one
transfer running into the datapath domain and one into the transmit domain,
back to back, about every 0.2 us. Each transfer carries the control bits out
and brings back every status field of its domain sampled in one clock cycle.
A transfer only takes a snapshot if it started while ``spi_cs_n`` was high,
and one that started just before the select fell ends before the first
register is fetched (the command byte alone takes 0.8 us). Every S register
read in one frame therefore comes from the same snapshot, taken at most
0.5 us before the frame began. The held pilot report moves with the snapshot,
so the 34 ``PILOTS`` words of one frame always belong to one preamble. The
held quality report moves the same way, so ``QUALITY`` and the nine quality
words read in one frame always belong to one air frame.

The pilot report words follow the acquisition chapter: word ``2 (4 r + s)``
is the real part of the pilot correlation ``C_rs`` and the next word its
imaginary part, word 32 holds the loop phases ``d`` (bits 15:0) and ``t0``
(bits 31:16) at the snapshot, and word 33 holds ``t1`` (bits 15:0), the loop
running flag (bit 16), the fault flag (bit 17) and the flag that the pilots of
the frame before disagreed with the loop (bit 18). A report counts as complete
when its word 33 has been written. ``PILOTS`` reads as zero until a report is
held.

Quality reports
---------------

The final path forms one quality report for every frame that it reads whole
within one loop run (specification, signal quality). Its nine words are:

.. list-table::
   :header-rows: 1

   * - word
     - register
     - content
   * - 0
     - ``QUALITY_FRAME`` (0x72)
     - bits 7:0 block number of the frame, bits 10:8 mode code used by the
       final path for the frame, bit 16 the frame's labels left the final
       path valid, other bits zero
   * - ``1 + 2 s``
     - ``QUALITY_DATA_s`` (0x73 + 2 s)
     - data sum of stream ``s``, unsigned
   * - ``2 + 2 s``
     - ``QUALITY_KNOWN_s`` (0x74 + 2 s)
     - known sum of stream ``s``, unsigned

The final path writes the words one per cycle after the frame's end, word 8
last, and a report counts as complete when its word 8 has been written. The
report store is a second copy of the pilot report store with the same three
banks. A report is written into a bank that is neither the newest complete
one nor the held one, and every snapshot holds the newest complete report.
``QUALITY`` bit 0 is clear and the nine words read zero until a report is
held. ``QUALITY`` bits 15:8 count the reports completed since the datapath
reset and wrap, and event 12 is raised when two snapshots differ in that
count.

Bit 16 of the frame word is the final path's own flag. Output enable
(``CONTROL`` bit 5), transmit idle and the framer's header-sent flag act
after the final path and do not show in it. A report with bit 16 clear was
summed with phases that the smoother had not finished for the frame, so its
sums tell nothing about the channel and the controller ignores them. Such a
report needs a loop start at offset 0 of a frame, which acquisition never
makes (its loads come at offset 128 or later), so in operation every formed
report has bit 16 set.

The datapath arithmetic chapter gives the formula from a sum to Es/N0. For
example, a 1024-QAM report (mode code 5) whose ``QUALITY_DATA_2`` reads
0x01000000 (16,777,216) gives a noise of 16,777,216 / (65,536 x 3875) =
0.0661 level^2 per symbol on stream 2, and with the mode's ``Es`` of 682 an
Es/N0 of 10 log10(682 / 0.0661) = 40.1 dB. A ``QUALITY_KNOWN_2`` of
0x000A0000 (655,360) in the same report gives 655,360 / (65,536 x 157) =
0.0637 level^2 and 40.3 dB. The counts 3875 and 157 are those of the
product's frame, and other frame lengths have their own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a frame cut short by a link loss or a loop stop
     - No report for that frame, nor for any frame still in the buffer,
       because every vector written before the stop is read as not
       current. The held report stays, the count does not move and no
       event 12 is raised.
   * - a datapath reset
     - No report for the frame it cuts. The reset empties the store, so
       every snapshot refused during the reset reads ``QUALITY`` and the
       nine words as zero (``SNAPSHOT`` bit 0 clear), and the count
       restarts from zero. The first snapshot after the reset raises no
       event.
   * - a loop reload inside a frame (acquisition at offset 128), or a run
       broken by the pilot check at a frame start
     - Either ends the loop run, so every vector written before it and read
       after it is not current and leaves the final path with its block no
       longer clean. Every frame with such a vector gives no
       report. A reload at offset 128 of frame ``k`` finds the final path
       ``N + D + S - 128`` vectors back, inside frame ``k - 2``, so frames
       ``k - 2``, ``k - 1`` and ``k`` give none, and a break by the pilot
       check at the start of frame ``k`` costs frames ``k - 2`` and
       ``k - 1``. The held report stays and the count does not move. The
       next report comes from the first frame that the final path reads
       whole after the reload, and the labels of the frames without a
       report leave invalid as well.
   * - the first frames after a datapath reset
     - No report is held, ``QUALITY`` bit 0 is clear and the nine words read
       zero. The loop starts at offset 128 of a frame, so the first report
       is that of a later frame, complete about ``N + D + S`` symbols after
       that frame's end.
   * - a mode change at the measured frame
     - The report carries the mode that the final path took at offset 64,
       which is the mode of the new set, and every term of both sums was
       sliced in that mode, because offsets 0 to 63 add nothing.
   * - a report read across two SPI frames
     - Each SPI frame reads its own snapshot, and a new report can be held
       in between, so the two parts can belong to different frames with
       nothing in the sums to show it. The controller reads all nine words
       in one frame. If it must split the read, it reads
       ``QUALITY_FRAME`` again in the second frame and compares the block
       numbers.
   * - a bus reset
     - The quality registers read zero until the first snapshot after the
       reset, which shows the report that the datapath still holds and its
       count, without an event.

Parameter sets
--------------

A parameter set is ``W``, the reference angle table and the slicer mode. The
controller writes it into the staging registers and commits it by writing
the number of the block at which it starts into ``COMMIT`` bits 7:0. The
staging registers keep their values, so the next set needs only the registers
that change. A whole set takes 36 words, about 120 us at 10 MHz.

``W[s][r]`` part ``p`` (0 real, 1 imaginary) is at address ``0x20 + 2 (4 s +
r) + p``, bits 16:0, two's complement with 12 fractional bits. A read returns
the value sign-extended to 32 bits. The datapath arithmetic chapter defines
how ``W`` is scaled.

Block numbers are 8 bits and follow the air frames while the loop runs. A
loop start after a new frame search takes the next unused number, and from
then on the number advances exactly at frame offset 0. A reload of the loop
by the per-frame check inside a locked frame keeps the frame's number, so the
frames after it keep theirs. A block that a link loss cuts short still uses
up its number.

When the loop stops (a link loss, a new frame search after repeated faults
or a cleared loop enable), the numbers lose their tie to the far end's frames. Every
set whose block the tentative path has not reached is then dropped, ``QUEUE``
bit 17 is set and event 11 is raised, so the controller commits those sets
again against the block in which the loop will start. While bit 17 is set,
no set counts as covering the start block (``QUEUE`` bit 16 reads 0), so the
links do not pair and the loop cannot restart in a mode that the far end may
have left. Bit 17 clears at the next accepted commit. With no set pending at
the stop, nothing is dropped and the loop restarts on its own.

While the loop is stopped, only a set for the start block is accepted. A
commit for any other block reads late, is not queued, sets bit 17 and raises
event 11 like a set dropped at the stop, even if bit 17 is already set. This
catches a commit whose set write began before a link loss and whose
``COMMIT`` word arrives after it. Say the loop is in block 40 and the
controller writes a 256-QAM set for block 44 when link A is lost. The stop
finds nothing to drop, and the loop will start again in block 41. The
commit for block 44 reads late and raises event 11, and the controller
commits the set again for block 41 with the ``COMMIT`` word alone. Without
the refusal the loop would restart in block 41 in the old mode while the far
end sends 256-QAM. ``QUEUE`` bits
15:8 show the earliest tag a commit may use: the block after the one the
tentative path is in, or, while the loop is stopped, the block in which it
will start again. A tag counts as later than a block only if it lies less
than 128 blocks ahead (6.5 ms), and anything further is taken as a past tag.

While the loop is stopped, a second set for the start block takes the place
of the one held for it and clears bit 17. It adds no set, so it is accepted
even with four sets held, and the row of the set it replaces is free again.
The controller's commit for the tag that bits 15:8 give is therefore
accepted also when a refused commit has arrived after the start block's set.

The queue holds four sets. The tentative path uses the newest set whose
block it has reached, switching at the block boundary, and the final path
uses the same set when it reads that block about 1.25 blocks later. When the
final path opens a block at or after a later set's tag, the older set is
dropped. With commits for three consecutive blocks, three sets are live at
once and the fourth entry is the one being written, so a further commit is
refused until the final path moves on.

Reading ``COMMIT`` gives the last tag written in bits 7:0, the result of the
last finished commit in bits 10:8, a commit in progress in bit 15 and the
number of finished commits (wrapping) in bits 23:16. A commit finishes within
1 us of the end of its ``COMMIT`` word. The ``COMMIT`` write first stores
the whole staged set into a free row of the queue's set memory in one
``bus_clk`` cycle (Register bus unit, below), and the commit is then sent
with the next transfer. The longest commit that the bus testbench sees
takes 380 ns from the end of its ``COMMIT`` word.

.. list-table::
   :header-rows: 1

   * - result
     - name
     - meaning
   * - 0
     - none
     - no commit since the bus reset
   * - 1
     - accepted
     - the set is queued
   * - 2
     - busy
     - four sets are held, nothing changed
   * - 3
     - late
     - the tag is before the earliest tag, or not after the tag of a set
       that has not started yet, except a set for the start block while the
       loop is stopped
   * - 4
     - invalid
     - the staged mode is 0 (idle)
   * - 5
     - in reset
     - the datapath domain was in reset, nothing changed

A commit that fails more than one check reads the first of in reset,
invalid, busy and late, so a late commit to a full queue reads busy.

Mode decision
-------------

The board controller chooses the slicer mode from the quality reports. The
rule below is our recommendation, and the controller model of the top-level
testbench follows it.

The rule assumes that the far end sends every mode at the same mean power,
as the channel model and the top-level testbench do, so a mode change leaves
the channel's Es/N0 where it was. A far end that holds its peak power
instead lowers the mean energy by the difference of the two modes'
peak-to-mean ratios (0, 2.55, 3.68, 4.23, 4.50, 3.80 and 4.64 dB for 4-, 16-,
64-, 256-, 1024-, 2048- and 4096-QAM). Such a controller adds that
difference to both step tests, so that a mode is entered 3.0 dB above its
operating point in its own energy and a step up is not reversed by the
first report after it.

The controller cannot read every report. The nine words take one SPI frame
of 304 SCLK cycles, 30.4 us at 10 MHz, against a frame time of 51.2 us, and a
commit of a whole set takes about 120 us, so reports are replaced unread, at
least two around every mode change. The controller therefore reads the
latest report whenever it is free, tells a new report from the one it read
before by the block number, and counts its hysteresis in reports read, never
in frames. It works in these steps:

#. Read ``QUALITY_FRAME`` to ``QUALITY_KNOWN_3`` in one SPI frame. A mode
   field of zero means that no report is held yet, and a block number equal
   to that of the last report read means that nothing new has completed.
   Otherwise ``(block - last block - 1) mod 256`` frames went by without
   being read, or without a report.
#. Use the report only if bit 16 is set and its mode is the mode in use.
   Reports of frames before the tag of the last commit still carry the old
   mode and are passed over.
#. Turn the data sum of each stream into Es/N0 (datapath arithmetic
   chapter) and take the lowest of the four, ``F``. The known figures are
   not used for the decision, because one frame's known figure scatters by
   0.33 dB per stream.
#. If ``F`` is below the step-down figure of the mode in use, commit at once
   the highest mode whose step-down figure is at or below ``F``, or 4-QAM
   if there is none.
#. If ``F`` is above the step-up figure of the mode in use in three reports
   in a row, commit the next mode up. A report used that is not above it
   sets the count back to zero, and so do a commit and a loop stop.

.. list-table::
   :header-rows: 1

   * - mode
     - code
     - operating point
     - step down below
     - step up above
   * - 4-QAM
     - 1
     - 11.8 dB
     -
     - 22.0 dB
   * - 16-QAM
     - 2
     - 19.0 dB
     - 20.0 dB
     - 28.3 dB
   * - 64-QAM
     - 3
     - 25.3 dB
     - 26.3 dB
     - 34.4 dB
   * - 256-QAM
     - 4
     - 31.4 dB
     - 32.4 dB
     - 40.5 dB
   * - 1024-QAM
     - 5
     - 37.5 dB
     - 38.5 dB
     - 43.4 dB
   * - 2048-QAM
     - 7
     - 40.4 dB
     - 41.4 dB
     - 46.5 dB
   * - 4096-QAM
     - 6
     - 43.5 dB
     - 44.5 dB
     -

The operating points are the Es/N0 of a symbol error rate of 10^-4 in AWGN
(specification, operating limits, run model-ser). A mode is left
downwards 1.0 dB above its own operating point, which covers the 0.5 dB
within which the data figure must follow the effective Es/N0, the scatter
of the lowest of four figures (0.07 dB per stream) and a further fall during
the reaction time below. The next mode is taken 3.0 dB above its operating
point, so a mode is entered 2 dB above the figure at which it would be left
again. A step down can skip modes, because a figure below the step-down
figure leaves no doubt, while a step up takes one mode at a time and waits
for three reports. A controller working in sums instead of decibels steps
down when the largest data sum exceeds
``Es_mode x 65536 x n_data / 10^(T / 10)`` for the step-down figure ``T``,
for example 24,464,481 in 1024-QAM at the product's frame length.

The data figure reads high by under 0.1 dB down to 3 dB below the operating
point and by at most 0.40 dB at 5 dB below (runs/model-quality), so the
step-down threshold, 1.0 dB above the operating point, is read with no
more than 0.02 dB of error, and a fade deeper than 5 dB below the operating
point still reads low enough to step down.

Committing the new set
~~~~~~~~~~~~~~~~~~~~~~

The controller reads ``QUEUE`` (one word, 4.8 us), takes the earliest tag
``e`` from bits 15:8, writes the whole set from ``W`` to ``COMMIT`` (0x20 to
0x43) in one SPI frame and tags it ``e + 3``. From the snapshot of the
``QUEUE`` read, at most 0.5 us before its frame, to the end of the commit
takes about 127 us (the ``QUEUE`` frame, the gap, 120 us for the set and up
to 1 us for the commit to finish), which is 10,160 symbols or 2.5 frames.
The tentative path was in block ``e - 1`` at the snapshot and reaches at most
block ``e + 2`` by the end of the commit, so ``e + 3`` is the nearest tag
that cannot be late. For another frame length the tag is ``e + 12,288 / N``
(``e + 12`` at ``N = 1024``, ``e + 24`` at 512), which keeps the same lead
of 12,288 symbols. The controller may then take at most 27 us of its own
between the two SPI frames at every frame length, or it reads ``QUEUE``
again. A commit that still reads late is repeated
with the ``COMMIT`` word alone, tagged one after a new ``QUEUE`` read, since
the staging registers keep the set. The far end must send the new mode from
the same air frame, and that is arranged by the controller outside this
device.

The reaction time runs from the end of the first frame whose figure crosses
a threshold to the first frame in the new mode:

.. list-table::
   :header-rows: 1

   * - step
     - at most
   * - report readable after the frame's end (specification, signal
       quality)
     - about 70 us
   * - a read already running when it becomes readable
     - 30.7 us
   * - the read that finds it
     - 30.4 us
   * - ``QUEUE`` read, commit and the lead of the tag ``e + 3``, from the
       ``QUEUE`` snapshot to the start of block ``e + 3``
     - 204.8 us
   * - total
     - about 340 us

A step up adds the two further reports that it waits for.

The step-down figure lies 1.0 dB above the operating point. Of that margin
the 0.5 dB bar, the 0.07 dB spread of the lowest of four figures and the
fall during the reaction time are taken. The figure lags the channel by half
a frame, so from the channel's crossing to the first frame in the new mode
takes about 362 us, and the margin left covers a fade of about 1.2 dB/ms. A
faster fade reaches the new mode below its operating point.

After a loop stop with sets dropped (``QUEUE`` bit 17, event 11), the
controller commits again the set of the mode that the far end sends from the
restart on, which is normally the last mode it committed, tagged with the
block that ``QUEUE`` bits 15:8 give for the restart. A commit that reads
late while bit 17 is set counts the same way, because the loop stopped
before it arrived. The controller keeps that set staged until a report in
its mode has been read, so the new commit is the ``COMMIT`` word alone. With a set write of 120 us already running at
the stop, the event, the reads of ``IRQ_PENDING`` and ``QUEUE`` and that
commit end within about 140 us of the stop. The links need about 250 us
after a forwarded clock returns before they are aligned (lanes chapter), so
after a link loss the commit is accepted before the links can pair, and the
resume stays the one given in the specification. After a stop without a
link loss (a new frame search) the restart waits for the commit. The
hysteresis count starts again from zero after the restart.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - commit while four sets are held
     - busy, the queue is unchanged
   * - commit whose tag is already past
     - late
   * - two commits for one block
     - the first is accepted. While the loop runs the second is late (busy
       if the queue is full), and while it is stopped a second set for the
       start block replaces the first
   * - commit in the cycle in which the tentative path enters a new block
     - the new block counts first, so a tag equal to it is late
   * - commit in the cycle in which the final path opens a block
     - the commit is judged before that block drops a set, so a full queue
       reads busy
   * - commit during a receive outage
     - a set for the block in which the loop will start again is judged as
       usual and applies from the restart. A set for a later block reads
       late, is not queued, sets ``QUEUE`` bit 17 and raises event 11
   * - loop stop with sets queued for blocks not yet reached
     - those sets are dropped, ``QUEUE`` bit 17 is set and the loop does
       not restart until a commit for the start block is accepted
   * - commit in the cycle in which the loop stops
     - the commit is judged first, so an accepted set for a block not yet
       reached is dropped with the others and bit 17 is set
   * - loop reload by the per-frame check
     - the block number and the queue are unchanged
   * - commit of a 2048-QAM set (mode 7)
     - judged like any other mode: busy on a full queue, in reset during a
       datapath reset, late on a past tag
   * - commit while the datapath domain is in reset, or cut by its reset
     - in reset, the queue holds nothing from it
   * - commit in the first cycle after the datapath reset ends
     - either in reset or accepted, never lost and never applied twice
   * - commit cut by a bus reset
     - queued if the datapath took it before the reset and lost otherwise,
       ``COMMIT`` reads result none either way, and ``QUEUE`` bits 2:0 show
       the sets held
   * - ``COMMIT`` write in the cycle in which a transfer starts, or while
       ``W`` is still being copied
     - the commit goes with the next transfer after the copy
   * - commit and snapshot carried by one transfer
     - the snapshot is sampled after the commit, so its ``QUEUE`` already
       counts the new set
   * - staging or ``COMMIT`` write while a commit is in progress
     - held back and applied when the commit finishes, in order
   * - two frames back to back
     - served in order, and within the SPI timing limits every word
       written in one frame is in its register before the next frame
       fetches its first word
   * - ``CONTROL`` write in the cycle in which a transfer starts
     - sent with the next transfer
   * - tentative path entering a block in the cycle in which the final path
       opens one
     - the tentative path gets its set first, and the final path waits
       for the shared slot multiplexer within the bound given for
       ``final_coef``
   * - register read during any domain's reset or a receive outage
     - served from the snapshot at once, ``SNAPSHOT`` shows which domains
       were in reset
   * - ``CONTROL`` write while a far domain is in reset
     - stored at once and sent with the first transfer after the reset
   * - transmit idle changing during a slot
     - the slot is sent whole, and idle acts from the next slot
   * - ``OUTPUT`` write in the cycle in which a transfer starts
     - that transfer carries the clear
   * - ``OUTPUT`` clear and an underflow in the same transmit cycle
     - the clear acts first and the underflow counts after it, so the count
       reads 1
   * - ``OUTPUT`` write while the transmit domain is in reset
     - the transfer is refused and the clear is dropped, since the reset has
       already cleared the count
   * - transmit idle set during a run of empty slots
     - the run restarts, and nothing counts while idle lasts
   * - event and ``IRQ_PENDING`` clear in the same cycle
     - the event stays pending
   * - snapshot transfer still running as ``spi_cs_n`` falls
     - it ends before the first register is fetched, so the frame reads
       one snapshot
   * - pilot report completing during a frame
     - its words go to a bank other than the held one, and it shows from
       the first snapshot after the frame
   * - pilot report completing as a snapshot is taken
     - the snapshot holds the completed report
   * - quality report completing during a frame
     - its words go to a bank other than the held one, and it shows from
       the first snapshot after the frame
   * - quality report completing as a snapshot is taken
     - the snapshot holds the completed report if word 8 was written in or
       before the cycle of the snapshot's datapath sample, and the report
       before it otherwise, so the completed one shows from the next
       snapshot
   * - pilot report and quality report completing in the same cycle
     - the two stores are independent, and each follows its own rows above
   * - datapath reset during the write of a quality report
     - the report never completes, and no report is held after the reset

Resets
------

A reset of one domain alone affects the register bus as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - domain
     - effect
   * - datapath
     - The queue empties and block numbers start again at 0, so the loop
       cannot start until a set is committed again. The control bits of the
       datapath stay off until the first transfer after the reset, which
       sends the current ``CONTROL``. Counters of the datapath restart from
       zero, both report stores are emptied, and ``SNAPSHOT`` bit 0 reads 0
       while the reset lasts.
   * - transmit
     - Transmit idle is off until the first transfer after the reset, the
       underflow count restarts from zero, and ``SNAPSHOT`` bit 1 reads 0
       while the reset lasts.
   * - receive link
     - The register bus keeps working, because no transfer enters a receive
       domain. Link status reaches the snapshot through the datapath.
   * - bus
     - The bus domain is never reset alone. Its sources are ``rst_n``, which
       resets every domain, and loss of lock of the link PLL, which makes
       ``bus_clk`` and the transmit clocks and so resets the transmit domain
       as well. The nearest case is the link PLL losing lock in mid-traffic,
       which resets the bus and transmit domains together while the datapath
       and the receive links keep running. While the bus reset lasts, no SPI
       access is accepted. A write has no effect, and a read returns no
       register data because ``spi_miso`` is released and the board pull-up
       gives all ones. An access whose ``spi_cs_n`` falls in the first
       ``bus_clk`` cycle after the reset ends completes normally. Every
       register is then at its reset value, the staging area included. The
       datapath keeps its control bits and the queue its sets until the
       first transfer sends the reset value of ``CONTROL``. At a board
       reset, and at a loss of lock while the link PLL's clocks run, the
       transmit link sends the slot at the pins and then the slots already
       loaded behind it in the framer's gearbox and serializer, whole and
       as framed, with their labels and valid marks. With the cell models
       up to four slots follow the one at the pins, the last ending at most
       52 ns after the request. On the device the delays that the models
       lack can add a fifth (interface timing chapter, transmit link). Idle
       slots follow until the forwarded clock stops, about 0.4 us after the
       request, and one more falling edge may follow with every data lane
       low. The link stays silent until the reset ends. If the reference
       stops, the link PLL's clocks stop with it, and the slot at the pins
       and those loaded behind it leave when the clocks return, whole, with
       their own bits and late by the length of the stop and the relock.
       The transmit link then restarts with training and idle slots, sends
       no other label marked valid, and resumes valid output after the next
       header that it sends once the decoder has had time to align. A frame whose
       ``spi_cs_n`` fell more than one ``bus_clk`` period before the reset
       ended is ignored to its end, with ``spi_miso`` released. One whose
       ``spi_cs_n`` fell later is served whole. The
       port takes a new frame once it has seen ``spi_cs_n`` high.

Register bus unit
-----------------

``pnt_register_bus`` holds the SPI slave, the registers, both transfers, the
parameter-set queue and the two report stores, pilot and quality. Its ports
to the rest of ``pnt_core`` are below. Every input is in the domain of its
group.

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - port
     - dir
     - function
   * - ``bus_clk``, ``bus_reset``
     - in
     - bus domain
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI pins, synchronized inside
   * - ``spi_miso``, ``spi_miso_enable``, ``irq``
     - out
     - to the pin drivers of ``pnt_top``
   * - ``dp_request``, ``tx_request``
     - out
     - ``CONTROL`` bits 0 and 1, to the reset tree
   * - ``dp_clk``, ``dp_reset``
     - in
     - datapath domain
   * - ``rx_a_restart``, ``rx_b_restart``, ``loop_enable``, ``output_enable``
     - out
     - ``CONTROL`` bits 2 to 5
   * - ``rx_a_clock_active``, ``rx_a_aligned``, ``rx_a_lanes_aligned[8]``,
       ``rx_a_restarts[8]``, ``rx_a_alignment_losses[8]``,
       ``rx_a_overflows[8]``, ``rx_a_lane_errors[8][8]`` (and ``rx_b_``)
     - in
     - link status from the receive clock control and ``pnt_rx_link``
   * - ``acq_paired``, ``acq_locked``, ``acq_faults[16]``, ``acq_resyncs[16]``
     - in
     - acquisition status
   * - ``loop_running``, ``loop_load``, ``block_invalid``
     - in
     - loop running, one pulse per loop load and per block output invalid
   * - ``output_dropped[8]``
     - in
     - label vectors refused at the output FIFO
   * - ``report_valid``, ``report_address[6]``, ``report_data[32]``
     - in
     - pilot report from the acquisition
   * - ``quality_valid``, ``quality_address[4]``, ``quality_data[32]``
     - in
     - quality report words from the final path, one per cycle, word 8 last
   * - ``tentative_advance``
     - in
     - one pulse when the loop starts after a new frame search and when the
       last vector of a block enters the tentative path, none at a reload
   * - ``loop_stop``
     - in
     - one pulse when the running loop stops, which drops the sets of blocks
       not yet reached
   * - ``tentative_block[8]``, ``start_ready``
     - out
     - block number of the tentative path, and a set covers the block in
       which the loop would start
   * - ``tentative_coef[544]``, ``tentative_mode[3]``, ``tentative_angles[64]``
     - out
     - set of ``tentative_block``, from the second cycle after the advance
   * - ``final_open``, ``final_block[8]``
     - in
     - the final path's ``param_open`` and ``param_block``; the block is
       held from the cycle before the open
   * - ``final_coef[544]``, ``final_mode[3]``
     - out
     - set of ``final_block``, at most three cycles after ``final_open``
   * - ``tx_sclk``, ``tx_reset``
     - in
     - transmit domain
   * - ``tx_idle``
     - out
     - ``CONTROL`` bit 8
   * - ``tx_underflow_clear``
     - out
     - one ``tx_sclk`` cycle at the strobe of a transfer that carries an
       ``OUTPUT`` write
   * - ``tx_underflows[8]``
     - in
     - transmit underflow count

``tentative_advance`` must come exactly where the model's receiver advances
its block number, and its timing against the tentative path input must place
the set change between the last vector of one block and the first of the
next. The loop must not start while ``start_ready`` is low.

The queue keeps its sets in one block RAM of eight rows of 611 bits, which
the bus writes in ``bus_clk`` and the queue reads in ``dp_clk``. A queue
slot holds the row of its set, so a commit carries only the row number,
tag and mode across the transfer, and the two output registers are loaded
from the RAM's read port. The bus writes the staging registers into a row
that no live set holds. Every datapath response returns the rows of the
live sets, and only an accepted commit adds a row, whose own response then
shows it, so the bus never writes a row in use. Eight rows leave at least
four free. After a bus reset the bus does not know the rows until the first
response arrives, and a commit waits for it. If the datapath is in reset,
no response comes, but the handshake's reset flag, read 15 ``bus_clk``
cycles after the bus reset, shows that the queue is empty, so such a commit
still ends in reset within 1 us.
