LVDS lanes
==========

Each receive antenna brings eight data lanes and a forwarded clock into one
``pnt_rx_link``, and the four output streams leave through one
``pnt_tx_link``. Both use the lane format of the Link formats chapter: 7-bit
words at 600 Mb/s, sixteen words to a superframe, and the training word
``0001111`` in slot 0 of every lane. With ``IDDRX2F`` and ``ODDRX2F`` on a
300 MHz edge clock, the fabric side of a lane moves four bits per 150 MHz
``sclk`` cycle, so a superframe is 112 bits or 28 ``sclk`` cycles (186.7 ns).

Receive link
------------

Every lane has its own ``DELAYF`` and ``IDDRX2F`` and keeps the last ten bits
it has received. Each cycle it compares the four 7-bit windows that end on
the new bits against the training word. A free-running counter common to the
link numbers the 28 cycles of a superframe, so a match has a position from 0
to 111, the bit on which the training word ends. The seven rotations of the
training word differ, and no shift of it by one to three bits matches itself,
so at most one window per cycle can match and a true match gives the word
boundary and the slot position at once.

Centring
~~~~~~~~

The front end has no back channel, so each lane centres itself on live
traffic, all lanes in parallel and independently:

#. Acquisition. The lane loads tap 0 and hunts for the first match, then
   requires a match at that same position in the next 32 superframes. Data
   can imitate the training word (at 4-QAM several times per superframe on
   lane 0), but such a match rarely recurs at the same place, and a
   failed candidate only sends the lane back to hunting. If nothing is
   confirmed within 128 superframes, the delay moves on by 16 taps.
#. Sweep. From tap 0 to tap 127 the lane waits two superframe boundaries for
   the new delay to reach its checks and then watches eight superframes. A
   tap is good if the training word was seen in all eight at the tracked
   position or one bit either side. Only those three positions are looked at,
   and data cannot match there, because each window overlaps the real
   training word. When the sampling point crosses a bit edge, the position
   steps by one, and the tracked position follows it.
#. Centre. The longest run of good taps at one position is the eye. Its
   width is one bit (about 67 taps) less the jitter, and because the 128 taps
   span 1.92 bits, at least one whole eye always lies inside the range. The
   delay is stepped back to the middle of that run, and the training word
   must then be seen at the run's position for 16 more superframes. A run
   shorter than 8 taps, or a failed final check, restarts the lane.

The lane's control holds one flip-flop for each of its sixteen states, and
every decision that ends a count, compares a run or tests the eye's width is
registered a cycle before it is read, so no path inside a lane passes
more than three LUTs. Assertions check each such flag against the
expression it replaces.

As an example, a lane whose data arrives 137 ps late sees position ``p``
from tap 0 to about tap 27, ``p + 1`` from tap 28 to 94 and ``p + 2`` above.
The run of ``p + 1`` is the longest, and tap 61 puts the sampling point 5 ps
from the bit centre.

Word alignment and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

Once centred, a lane cuts a word wherever the bit position differs from the
training position by a multiple of seven, which happens four times in seven
cycles, and numbers the words from 0 at the training word. The words then
enter a 16-word buffer per lane.

Deskew covers all eight lanes of a link, so both polarizations start on the
same training slot. When every lane is aligned, the buffers are cleared at
the moment lane 0 delivers word 8, half a superframe away from its training
word. From then on, each lane writes from its next training word onwards.
With a skew of less than seven words between any lane and lane 0, every
lane's next training word belongs to the same superframe. The buffers are
read in lockstep whenever all eight hold a word, so every read is one slot of
both polarizations. The first read must return the training word on all
lanes, and each buffered word carries a training flag that must agree with
the slot count on every later read. The front end's lane-to-lane skew is
under three words (Link formats, assumed figures), so the seven-word limit
leaves a margin of four words, and a 16-word buffer holds the largest skew
with room to spare.

On every training slot the eight words are checked. A wrong word counts as a
lane error. Four wrong training words in a row on one lane restart that
lane's centring, and the link drops its alignment until the lane is back and
the deskew has run again.

The deskew control reads only flip-flops. The tests of a checked slot (a
clean training slot, a clean or a bad first slot) are formed from the slot
registers as the slot is checked. The buffer overflow reaches the loss
decision as two flags, one for lanes 0 to 3 and one for lanes 4 to 7, and
each flag equals its four lane flags ORed. Assertions compare every such flag
with the expression it replaces, so the link's outputs do not change.

Slots and the clock-crossing FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data slot is written into the FIFO as one 56-bit entry, the 28-bit slot of
H above the 28-bit slot of V, whenever the valid bit of either polarization
is set. Idle slots are not written. Lane 0 (H) and lane 4 (V) give the top
seven bits of each half, so ``dp_slot_h[27]`` is the valid bit of H and
``dp_slot_h[26:21]`` is ``I[11:6]``. Writing opens on a clean training slot
after the link is aligned and the FIFO is open, and it closes on any loss of
alignment, so the first entry after a start is always the first data slot
of a superframe.

The FIFO holds 64 entries. Slots arrive at up to 80.36 M/s and the datapath
may take one per 84 MHz cycle, so the FIFO stays nearly empty and its depth
only has to cover the wait for the other link. A write into a full FIFO is
dropped and counted.

Clock supervision and start-up
------------------------------

``pnt_rx_clock_control`` runs in ``dp_clk`` next to the ``ECLKSYNCB`` and
``CLKDIVF`` of its link. A 6-bit counter runs on the forwarded clock,
which reaches it through a global buffer of its own beside the
``ECLKSYNCB``, so ``STOP`` does not stop it. It has no reset and sits
outside every link reset, so a clock that returns is always seen. Its top bit toggles every 32 cycles (106.7 ns at 300 MHz).
``dp_clk`` counts those toggles over windows of 256 cycles (3.05 us), where
28.6 are expected, and accepts 20 to 40. Two good windows in a row mark the
clock active, and a single bad one marks it lost.

While the clock is active, ``pnt_eclk_start`` runs the start-up, each step
lasting 16 ``dp_clk`` cycles:

.. list-table::
   :header-rows: 1

   * - step
     - ``eclk_stop``
     - ``ddr_reset``
     - ``link_reset``
   * - hold
     - 0
     - 1
     - 1
   * - stop
     - 1
     - 1
     - 1
   * - release
     - 1
     - 0
     - 1
   * - start
     - 0
     - 0
     - 1
   * - run
     - 0
     - 0
     - 0

The divider and the DDR cells leave reset while the edge clock is stopped,
so they start on the same edge. A lost clock returns the sequence to hold.
If the link is still not aligned 65,536 ``dp_clk`` cycles (780 us) after the
start, the sequence runs again. Both are counted in ``restarts`` (Status,
below).

Resume time
~~~~~~~~~~~

After the forwarded clock returns, the steps take:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - clock seen active (two to three windows)
     - 6.1 to 9.2 us
   * - start-up sequence
     - 0.8 us
   * - acquisition (typical, one attempt)
     - 7 us
   * - sweep, 128 taps of about 9.7 superframes each
     - 232 us
   * - centre and final check
     - 5 us
   * - deskew and first training slot
     - 0.5 us
   * - total, all lanes in parallel
     - about 260 us

The testbench measures 258 us from the return of the clock to aligned in
``dp_clk``, against the 1 ms set aside for centring and alignment in the
2 ms resume limit. Each acquisition attempt that finds no confirmed position
adds at most 30 us. A start-up retry after the alignment time-out takes the
worst case to about 1.04 ms, which still leaves the later steps of the
resume (frame sync, acquisition and one buffer delay, 163 us) inside 2 ms.

Transmit link
-------------

The final path writes label vectors and block headers in ``dp_clk``, one FIFO
entry per write. An entry is 58 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 57
     - mark: a write before this one was refused, or ``dp_reset`` came
   * - 56
     - header
   * - 55:0
     - the slot of stream ``s`` at ``14 s``: valid, frame start, 12-bit payload

A label stream carries ``{1, frame start, label}``. A stream whose label is
invalid, or every stream while ``dp_link_up`` is low, is stored as all zeros,
because an idle slot carries nothing but zeros. A header (``dp_header``)
carries ``{0, 1, word}`` on every stream, with the word of the link formats
chapter on ``dp_label``. The FIFO holds 32 entries. A label write that the
FIFO does not accept is counted in ``dp_dropped``, and a refused header is
not.

A refused write cannot pass through the FIFO, so the dp side keeps a mark
flip-flop. Every refusal sets it, the next accepted entry carries it in bit 57
and clears it, and ``dp_reset`` sets it, so the first entry after a reset of
the FIFO from the dp side is marked too.

In ``tx_sclk`` the framer loads a word into every lane on four cycles out of
seven. Slot 0 of each superframe is the training word on all eight lanes.
Slots 1 to 15 take the next entry if one is ready and are idle otherwise.
Stream ``s`` goes out on lane ``2s`` (bit 13 and payload bits 11:6) and lane
``2s + 1`` (bit 12 and payload bits 5:0), so a label slot leaves with valid
set and a header slot with valid clear and frame start set. The datapath
writes 3876 entries per 4096 symbol times and the link offers 80.36 M data
slots per second, so about one slot in 17 is idle at 80 MBd.

The framer keeps the header-sent flag of the link formats chapter. A data
slot uses up the entry in the holding register. If the entry is marked, the
flag is cleared first. A header then goes out whatever the flag, and sets it
once the guard is over, while a label entry goes out only with the flag set
and as an idle slot otherwise. The guard counts the training slots since the
framer was last quiet (link reset or ``ddr_reset``) and ends at the 33rd, so
a header sets the flag only from superframe 32 on. Transmit idle and a link
reset clear the flag. The dp side's reset reaches the flag through the mark
of the first entry after it, and it clears the FIFO, so nothing sent after
the reset was written before it except the entry already held.

The entry at the head of the FIFO is taken into a holding register before
any lane sees it, so an entry is either sent whole or not at all. A link
reset silences the framer at a word boundary: words
already loaded leave completely, and the next superframe starts with a
training slot. The framer registers are reset only by ``ddr_reset``, and the
link reset clears the header-sent flag and restarts the guard through the
quiet state.

Transmit idle (``tx_idle``, ``CONTROL`` bit 8) is read by the framer when it
loads a data slot, so it acts at a slot boundary and never cuts a slot short.
While it is high, the training slots go on and every data slot is sent idle,
but the entry in the holding register is still used up and thrown away. The
FIFO therefore drains at the slot rate as usual, and the first entry taken
after idle ends is a fresh one. Idle clears the header-sent flag, so labels
leave valid again after the first header sent after idle.

The framer also watches for an interrupted label stream. After a data slot
that carried a valid label, it counts data slots that find no entry while
idle is low. The 256th in a row adds one to ``tx_underflows``, and counting
starts again only after the next valid label. A slot with an entry (a
header, or labels held back by the flag), or an idle slot, restarts the run,
and only a label sent valid arms the count. 256 data slots take 3.19 us,
which is more than twice the longest gap of normal traffic (the preamble and
first pilot, 97 symbol times). The count saturates at 255, is cleared by
``tx_underflow_clear`` and by the link reset, and a clear in the cycle of an
underflow leaves the count at 1.

The framer decides the take, training, send, load and first-slot flags of a
slot a cycle ahead and holds them in flip-flops, and the gearbox runs on
registered words, so the FIFO take and every lane's word choice come from
registers. The send decision looks ahead at the entry the take brings in and
at the flag's next value, so the flag and the mark never reach the lanes
through logic. The serial output is one ``tx_sclk`` cycle (four bits) later
than the framer's decision, and an underflow is counted a cycle after its
slot.

The forwarded clock is driven by its own ``ODDRX2F`` with the pattern
``1010``, so its edges line up with the data bit edges. Only ``ddr_reset``
resets it, so the clock keeps running through a link reset, a datapath reset
and a receive outage.

FIFOs and resets
----------------

Both FIFOs use ``pnt_async_fifo``: Gray-coded pointers, two-flop pointer
synchronizers, a registered read port and first-word fall-through. A reset
of either side clears both sides through a request and answer handshake, and
neither domain reset reaches the other side's flip-flops directly. A domain
reset shuts its own port at once (``write_open`` or ``read_valid``) and
reaches the rest of its side through a two-flop synchronizer. The side then
freezes its pointers and raises its request as soon as it sees the other
side's answer low. On seeing the request, the other side clears its pointers
and its copy of the far pointer, shuts its port and answers. The requesting
side clears its own pointers on the answer and drops the request, and the
other side holds for one cycle after it sees the request fall. So every
pointer jump happens while the side that would see it holds its synchronizer
clear, and a reset of one side changes the other side's outputs only on that
side's own clock edges. Waiting for the answer to fall before a new request
means that an answer still on its way from an earlier request is never taken
for a new one.

Each side also sends a down flag, set at once by its domain reset, which
shuts the other side's port without clearing it. A side whose clock stops in
reset therefore just freezes, the other side holds with the pointers still
consistent, and the handshake runs when the clock returns. The receive
FIFO's write clock stops while its link is in reset (a lost forwarded clock
or the start-up sequence), and ``tx_sclk`` stops during the transmit
start-up and can stop while the link PLL is out of lock, both of which hold
the framer in reset. ``dp_clk`` can stop only with the datapath PLL out of
lock, which holds ``dp_reset``. The write side opens only once it no longer
holds and sees no answer from the read side, so writes are refused until
both sides run.

Because a domain reset shuts its own port asynchronously, everything that
takes that port must be held by the same reset. In the receive link the
write side takes the link's FIFO reset, asserted together with the reset of
the write gate and the overflow event, and the read side takes the link's
copy of ``dp_reset``, which also holds the link aligner. The transmit framer
is not reset by the link reset, so the transmit FIFO's read side takes the
framer's start-up reset (``ddr_reset``), and the link reset restarts it
through the framer's synchronizer (``read_restart``), in step with
``tx_sclk``.

The read side keeps its empty test in a register and the pointer after the
next fetch ready, and the memory has a read address counter of its own, so
``fetch`` is one LUT from three flip-flops and no wide enable passes through
the Gray compare. The empty test uses the second synchronizer stage, so a
write becomes visible to the reader one read cycle later than a compare on
the synchronizer output would allow.

The receive link's synchronized reset is built in ten kept copies, one for
each lane and one each for the deskew buffers and for the checks and control.
Every copy is asserted asynchronously and released in the same cycle, on the
third ``rx_sclk`` edge after ``link_reset`` falls, so the copies differ only
in where they are placed. A single flip-flop driving the 1,545 resets of a
link could not be placed near all of them, and its net took up to 9 ns in the
whole device.

The ten status counters are read through the register bus, and the placer
puts them next to it, up to 100 columns from the lanes. To avoid single-cycle
paths across that distance, each counter takes its reset from its
lane's copy (the check copy for the overflow and loss counters) through a
relay flip-flop and a copy of its own beside the counter, and each event is
registered beside the checks, passes a relay and is registered again at the
counter. A relay has a single load, so the placer can put it halfway. Every
relay and counter copy is set asynchronously by the flip-flop before it, so
the reset still asserts without a clock, and each releases one cycle after
it. The counters therefore leave reset two cycles after the lanes, and an
event is counted three cycles after its check. The lanes leave reset as
before. Nothing can be counted in those cycles, because every event source
is held by the check copy and stays clear long after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``link_reset`` (receive)
     - lanes restart centring, the deskew and the FIFO are cleared,
       ``dp_aligned`` falls, the receive counters restart from zero
   * - ``dp_reset`` (receive link)
     - the FIFO is cleared and writing opens again on a training slot,
       lane alignment is kept, the status outputs show the receive counters
       again three cycles after the reset ends
   * - ``dp_reset`` (``pnt_rx_clock_control``)
     - the start-up sequence restarts, so the link is centred again
   * - ``link_reset`` (transmit)
     - the FIFO is cleared, the framer finishes the loaded words and
       restarts with a training slot, the header-sent flag is cleared and
       the guard starts again, the forwarded clock keeps running
   * - ``dp_reset`` (transmit link)
     - the FIFO is cleared and ``dp_dropped`` restarts from zero, the framer
       sends idle slots until new entries arrive, and the first of them is
       marked

A receive link reset reaches ``dp_slot_valid`` only through the FIFO's
synchronizers, so the flag falls on a ``dp_clk`` edge. The aligner takes
link A's flag into link B's read enable and the other way round, and this
way a restart of one link cannot leave the other link's read pointers split.
Only ``dp_reset`` clears the flag between edges, and it holds the aligner
and both FIFO read sides at the same time. ``dp_aligned`` passes a
five-stage synchronizer, three stages more than the FIFO's, so on a link
reset the FIFO shuts its read port at least a cycle before the link reports
down, and the aligner's last pop never falls in the cycle that ends the
pairing.

Status
------

Receive status crosses into ``dp_clk`` by synchronizers (the lane aligned
flags with two stages, the link's with five) and as 8-bit Gray-coded
counters that wrap. Counters are read as differences.

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``dp_aligned``
     - all eight lanes aligned and deskewed, writing may be open
   * - ``dp_lanes_aligned[7:0]``
     - lane centred and cutting words
   * - ``dp_lane_errors[lane]``
     - wrong training words while aligned
   * - ``dp_overflows``
     - slots dropped at a full FIFO
   * - ``dp_alignment_losses``
     - times the link lost alignment while aligned
   * - ``restarts`` (clock control)
     - edge-clock restarts. A loss of the forwarded clock (a fall of
       ``clock_active``), an alignment time-out and a rising
       ``restart_request`` count one each, and events in the same
       ``dp_clk`` cycle count once

Ports
-----

``pnt_rx_link``, parameters ``ACQUIRE_CONFIRM`` (32), ``ACQUIRE_TIMEOUT``
(128), ``MEASURE_SUPERFRAMES`` (8), ``FINAL_CONFIRM`` (16), ``MISS_LIMIT``
(4), ``FIFO_DEPTH_LOG2`` (6) and ``EXTERNAL_IO`` (0). With ``EXTERNAL_IO``
set, the ``DELAYF`` and ``IDDRX2F`` cells sit outside the link, which then
takes their bits on ``rx_bits`` and drives their controls. ``rx_data`` and
``rx_eclk`` are unused.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - clock
     - function
   * - ``rx_eclk``
     - 1
     -
     - 300 MHz edge clock from ``ECLKSYNCB``
   * - ``rx_sclk``
     - 1
     -
     - 150 MHz from ``CLKDIVF``
   * - ``ddr_reset``
     - 1
     - async
     - ``IDDRX2F`` reset, from the start-up sequence
   * - ``link_reset``
     - 1
     - async
     - receive domain reset request, released on ``rx_sclk`` inside
   * - ``rx_data``
     - 8
     - pins
     - lanes 0 to 3 H, 4 to 7 V, straight from the input buffers
   * - ``rx_bits``
     - 8 x 4
     - ``rx_sclk``
     - ``Q3`` to ``Q0`` of each lane's ``IDDRX2F`` when outside
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - 8, 8, 8
     - ``rx_sclk``
     - to each lane's ``DELAYF`` when outside
   * - ``dp_clk``, ``dp_reset``
     - 1, 1
     -
     - datapath clock and its reset
   * - ``dp_read``
     - 1
     - ``dp_clk``
     - take the entry shown
   * - ``dp_slot_valid``
     - 1
     - ``dp_clk``
     - an entry is shown
   * - ``dp_slot_h``, ``dp_slot_v``
     - 28, 28
     - ``dp_clk``
     - the slot of each polarization, lane 0 (4) in the top seven bits
   * - status
     - see above
     - ``dp_clk``
     -

``pnt_rx_clock_control``, parameters ``DIVIDER_BITS`` (6), ``WINDOW_CYCLES``
(256), ``MIN_TOGGLES`` (20), ``MAX_TOGGLES`` (40), ``STEP_CYCLES`` (16) and
``ALIGN_TIMEOUT`` (65536):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - clock
     - function
   * - ``rx_clock``
     - 1
     -
     - forwarded clock from the link's own global buffer, beside the
       ``ECLKSYNCB``
   * - ``dp_clk``, ``dp_reset``
     - 1, 1
     -
     - datapath clock and reset
   * - ``link_aligned``
     - 1
     - ``dp_clk``
     - ``dp_aligned`` of the link
   * - ``eclk_stop``
     - 1
     - ``dp_clk``
     - to ``ECLKSYNCB.STOP``
   * - ``ddr_reset``
     - 1
     - ``dp_clk``
     - to ``CLKDIVF.RST`` and the link
   * - ``link_reset``
     - 1
     - ``dp_clk``
     - to the link
   * - ``clock_active``
     - 1
     - ``dp_clk``
     - forwarded clock present
   * - ``restarts``
     - 8
     - ``dp_clk``
     - edge-clock restarts, counted as in the status table

``pnt_tx_link``, parameter ``FIFO_DEPTH_LOG2`` (5):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - clock
     - function
   * - ``tx_eclk``, ``tx_sclk``
     - 1, 1
     -
     - 300 MHz edge clock and 150 MHz fabric clock of bank 2
   * - ``ddr_reset``
     - 1
     - async
     - ``ODDRX2F`` and framer reset, from the start-up sequence
   * - ``link_reset``
     - 1
     - async
     - transmit domain reset request, must be held while the edge clock is
       not running
   * - ``tx_data``, ``tx_clock``
     - 8, 1
     - pins
     - to the output buffers
   * - ``tx_idle``
     - 1
     - ``tx_sclk``
     - send every data slot idle and discard the entries
   * - ``tx_underflow_clear``
     - 1
     - ``tx_sclk``
     - clear ``tx_underflows`` in this cycle
   * - ``tx_underflows``
     - 8
     - ``tx_sclk``
     - interruptions of the label stream since the link reset, saturating
   * - ``dp_clk``, ``dp_reset``
     - 1, 1
     -
     - datapath clock and reset
   * - ``dp_link_up``
     - 1
     - ``dp_clk``
     - both receive links up, low clears every valid bit
   * - ``dp_write``
     - 1
     - ``dp_clk``
     - one label vector or header
   * - ``dp_header``
     - 1
     - ``dp_clk``
     - the write is a header, ``dp_label`` holds its word on every stream
   * - ``dp_valid``, ``dp_frame_start``
     - 4, 4
     - ``dp_clk``
     - per stream, ignored for a header
   * - ``dp_label``
     - 4 x 12
     - ``dp_clk``
     - per stream, packed ``[3:0][11:0]``
   * - ``dp_ready``
     - 1
     - ``dp_clk``
     - a write now would be accepted
   * - ``dp_dropped``
     - 8
     - ``dp_clk``
     - label writes refused since ``dp_reset``

``pnt_eclk_start`` takes ``clk``, ``reset``, ``clock_good`` and ``restart``
and drives ``eclk_stop``, ``ddr_reset`` and ``running``. The transmit side
can use it with the PLL lock as ``clock_good`` and ``~running`` as its link
reset.

Simulation models
-----------------

``rtl/sim`` holds behavioural models of ``DELAYF``, ``IDDRX2F``,
``ODDRX2F``, ``ECLKSYNCB``, ``CLKDIVF`` and ``EHXPLLL`` with the port and
parameter names of the ECP5 library. They are for simulation only, run in
Verilator with ``--timing`` and in Icarus, and rest on these assumed figures:

.. list-table::
   :header-rows: 1

   * - model
     - assumed behaviour
   * - ``DELAYF``
     - 128 taps of 25 ps (3.2 ns), no intrinsic delay, one step on the
       falling edge of ``MOVE`` (``DIRECTION`` low adds delay), ``LOADN`` low
       loads ``DEL_VALUE``, ``CFLAG`` high at tap 127 moving up or tap 0
       moving down, every edge kept (transport delay)
   * - ``IDDRX2F``
     - ``D`` sampled on both ``ECLK`` edges, four bits handed over on each
       ``SCLK`` rising edge with ``Q0`` earliest
   * - ``ODDRX2F``
     - ``D0`` to ``D3`` taken on the ``SCLK`` rising edge, sent from the next
       ``ECLK`` falling edge, ``D0`` first
   * - ``ECLKSYNCB``
     - ``STOP`` taken while ``ECLKI`` is low, no glitches, no delay
   * - ``CLKDIVF``
     - ``DIV`` "2.0" only, first rising edge one ``CLKI`` cycle after
       ``RST`` falls, ``ALIGNWD`` holds one cycle
   * - ``EHXPLLL``
     - output frequencies from the dividers and the feedback path, static
       phase ``(CPHASE - DIV + 1 + FPHASE / 8)`` VCO cycles, ``LOCK`` after
       16 steady input periods, no jitter, dynamic phase and ``ENCLK`` ports
       ignored

The intrinsic delay of the real ``DELAYF`` and the clock insertion delay of
the edge clock are not modelled, so the absolute tap that the centring picks
in simulation says nothing about the board. The eye width in taps depends
only on the 25 ps figure.

Verification
------------

``tb_rx_link`` drives the nine pins of one receive link with a centre-aligned
forwarded clock at 60 ppm plus a 40 ppm sinusoidal wander, per-lane trace
delays that cover all seven bit offsets and put V one word behind H, and
±40 ps of random edge jitter. The far end sends 4096-QAM-like samples first
and 4-QAM-like samples (±512 with ±63 noise) after an outage, with idle slots
one in 200. After alignment it flips bits in data words (1 in 400) and in
training words (1 in 64, never twice in a row on a lane). A checker in
``dp_clk`` requires every entry, H and V together, in the order sent. After
a restart the first entry must be the first data slot of a superframe, and
after a reset no entry sent before it may appear. It also checks each lane's
sampling point against the ideal one, the lane error counts against the
flipped training words, that no overflow or alignment loss occurred, that
the start-up needed no retry, and that ``restarts`` reads 0 before the outage
and 1 after it. The sequence is: start-up, traffic, ``dp_reset``
alone for 24 cycles, traffic, then a 15 us outage (1 ms with ``+long``) after
which the clock returns with a new phase and an offset of -80 ppm.

With ``+losses`` the testbench instead counts the restarts of three losses
of an aligned link. The forwarded clock stops for 20 us, which must clear
``clock_active`` and the alignment, and the link must align again after it
returns. A restart request is then held for 24 cycles, and last the far end
sends zero in place of the training word until the alignment time-out
restarts the link, and the training word again after it. The restart count
must be exactly one higher after each of the three. Entries are not checked
in this run.

``tb_async_fifo`` runs ``pnt_async_fifo`` alone in two shapes, that of the
receive links (150 MHz into 84 MHz) and that of the transmit link (84 MHz
into 150 MHz). The reader takes fewer entries than the writer offers, so
``read_valid`` is mostly high, and every value read must be higher than the
one before. While it reads, the write side's reset is asserted at seven
points spread over the read clock period, each with ``read_valid`` high,
and in the receive shape the read side's reset is asserted at the same
points, as the route from the ``dp_clk`` register that drives it in the links
would place it. ``read_valid`` and ``read_data`` may change only at a rising
read clock edge, and reading must resume after every reset.

``tb_tx_link`` makes its clocks with the ``EHXPLLL`` model from 24 MHz,
starts the edge clock with ``pnt_eclk_start`` and writes entries at 80 MBd,
frames of a header and 63 label vectors. A decoder samples every lane half a
bit after each forwarded clock edge and finds its word and superframe
alignment from the training slots alone, as the one offset at which all
eight lanes show the training word in 24 superframes running. It tells label,
header and idle slots apart, requires a header to be one on all four
streams, and fails a slot that fits no kind. It checks every label and header
slot against the entries written, in order, and goes through a receive outage
(``dp_link_up`` low), ``dp_reset`` alone, writes at the full ``dp_clk`` rate
that overfill the FIFO, and the link reset alone. The forwarded clock may
never pause.

The decoder follows the header-sent flag in entry order. It knows which
entries are marked, because it sees every refusal, and it knows the guard
from its own alignment, which starts at the first training slot after the
framer leaves reset. Labels after a marked entry, or after a header in the
first 32 superframes, must not appear up to the next header, and every other
label must. After idle or a reset, the first slot must be a header. The run
checks at least one held-back label and one header. The testbench writes 80 M
entries per second, more than the datapath's 75.7 M, so the FIFO fills while
the framer starts and its backlog drains only slowly. In the first tens of
microseconds some writes are therefore refused, and the labels after them
are held back as well.

The same testbench checks transmit idle and the underflow count from the
lanes alone. Every label vector it writes carries a valid label, so an
all-zero data slot means the framer found no entry or held the labels back,
and the decoder keeps its own underflow count from the slots it sees. During
8 us of idle, with a 4 us write stop inside it, no slot may be valid, no
training slot may be missing, no write may be refused and nothing may count.
The first slot after idle must be a header no older than the last few
entries written and at most one frame later. Write stops are then repeated
until runs of exactly 255 and exactly 256 empty data slots have both been
seen, and 256 longer stops drive the count to saturation. A single clear
must give zero, and a clear held through an underflow must leave 1. The count
must be zero after the link reset and must match the decoder's after every
phase.

.. list-table::
   :header-rows: 1

   * - check
     - content
     - time
   * - ``lint-lanes``
     - Verilator ``-Wall`` on ``pnt_rx_link`` (both ``EXTERNAL_IO``
       settings), ``pnt_tx_link`` and ``pnt_rx_clock_control``
     - seconds
   * - ``lanes-rx``
     - ``tb_rx_link``, 612 us simulated
     - about 1 min with the build
   * - ``lanes-tx``
     - ``tb_tx_link``, 1,281 us simulated
     - about 1 min with the build
   * - ``lanes-rx-losses``
     - ``tb_rx_link`` with ``+losses``, 1,826 us simulated
     - about 40 s with the build
   * - ``lanes-fifo``
     - ``tb_async_fifo``, 37 us simulated
     - about 10 s with the build
   * - ``lanes-long``
     - both testbenches with ``+long``, three seeds, and ``tb_rx_link`` with
       the cells outside the link
     - outside CI
   * - ``lanes-icarus``
     - both testbenches in Icarus
     - outside CI
   * - ``ooc-lanes``
     - both receive links placed and routed alone, ``rx_a_sclk`` and
       ``rx_b_sclk`` at 200 MHz
     - outside CI
   * - ``ooc-tx-link``
     - transmit link placed and routed alone, ``tx_sclk`` at 200 MHz
     - outside CI
