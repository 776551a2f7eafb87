Link pairing, frame sync and acquisition
========================================

This unit sits between the clock-crossing FIFOs of the two receive links and
the datapath. It pairs the symbols of links A and B into four-stream vectors,
finds the frame, measures the skew between the links and delays the earlier
one, and starts the phase loop from the orthogonal pilots of a preamble
without assuming small angles. While the loop runs, it compares the pilots of
every preamble with the loop's phases and restarts the loop when they differ
by more than 45 degrees, or when the pilots of the frame before disagreed
with the loop in the tentative path. It also hands the pilot correlations of
every preamble to the board controller.

Every aligned vector is written into a store and leaves for the datapath
``OUTPUT_DELAY = 384`` vectors later. That delay is what lets us finish the
pilot arithmetic of a frame before the frame's offset ``LOAD_OFFSET = 128``
reaches the estimator, so the loop starts only 48.5 symbols after the centre
of the pilots it was measured on. The delay adds 4.8 us to the pin-to-pin
latency.

All of it runs in ``dp_clk``. Every rule below counts vectors, never cycles,
so idle cycles change nothing and the RTL matches the model
(``pnt::Acquisition``) bit for bit.

Normal operation
----------------

When both links are up, the aligner pairs them and the frame sync starts. In
normal operation the following happens at ``N = 4096``:

#. The delay-and-correlate metric of each link crosses its threshold near
   offset 63 of the first preamble that arrives at least 80 vectors after
   pairing, and each link's coarse position is found within 40 vectors.
#. Once the later link's template is stored, the fine search correlates the
   stored vectors with the known sequences at 17 candidate starts per link.
   This takes about 2,200 cycles.
#. ``SYNC_DELAY = 3072`` vectors after the later coarse position, the link
   delays and the frame position take effect (the switch).
#. On the next preamble, the 32 orthogonal pilots give the three angles and
   their steps, and the loop starts at offset 128 of that frame.
#. On every later preamble, the pilot angles are checked against the loop.

Link aligner
------------

Each link FIFO shows its oldest entry (``link_x_valid``, H and V as 12-bit I
and Q) and drops it when ``link_x_read`` is asserted. While either link is
down, the aligner reads every entry of both FIFOs and drops it once the loss
is seen, so no FIFO fills up after that. Until then the FIFO of the link that
stays up can overflow, which is counted in ``COUNTS_A`` or ``COUNTS_B``
bits 23:16 and raises event 6 (external interface chapter). Two cycles after
both links are up, the links are paired, and from then on both FIFOs are read
together whenever both hold an entry (a pop).
Because both FIFOs were empty at pairing, pop ``k`` of each link carries the
symbols that arrived at about the same time, and the air-symbol difference
between the links is the difference of their front-end and link latencies.

Each link passes through a 16-entry delay line. With delay ``d``, the link's
part of vector ``n`` is its pop ``n - d``. Both delays are zero until the
switch. The aligner index ``n`` counts pops from zero at pairing. The skew
limit is 15 vectors, so the link FIFOs never need to hold more than their own
clock-crossing margin.

Coarse frame detection
----------------------

For each link the detector works on the signs of the two streams only. With
``x~(n)`` the pair ``(s_I, s_Q)`` of a stream, ``s = -1`` for a negative part
and ``+1`` otherwise:

.. code-block:: none

   u(n)  = sum over H and V of x~(n) conj(x~(n - 16))       (each part -4..4)
   P(n)  = u(n) + u(n - 1) + ... + u(n - 15)                (each part -64..64)
   M(n)  = -Re{ (P(n - 32) + P(n - 16)) conj(P(n)) }        (-16384..16384)

``M`` peaks on offset 63 of a preamble, where the window of ``P(n)`` covers
the negated fourth copy and the two earlier windows cover plain copies. A
clean preamble gives ``2 E^2 = 8192`` with ``E = 64``. The product cancels any
rotation that is common to the three windows, so the metric does not depend
on the frequency offsets. On random data ``M`` stays far below the threshold
of 1536 (no crossing in 1.3 million vectors at 6 dB SNR), while the peak of a
4-QAM preamble at 6 dB and the worst mixing reaches 1536 in 98.7% of the
frames. A missed preamble costs one frame.

The detector counts a part of exactly zero as positive, so a noiseless input
whose parts are often zero may never lock. Test inputs need noise.

A search starts at a vector ``n0`` (pairing, or a restart below). For each
link, at every vector ``n`` with ``n - n0 >= 80``:

* if the link has no window open and no position yet and ``M >= 1536``, a
  window opens with best metric ``M(n)`` and position ``n``;
* while a window is open, a metric strictly above the best takes its place;
* a window covers 40 vectors including the one that opened it, and the
  position is final when it closes.

A window opens early on the plateau at most 32 vectors before offset 63, so
40 vectors always reach the true peak. The search restarts at ``n + 1`` when
one link has its position and the other has no window open 32 vectors after
it, or when both positions are known and lie more than 15 vectors apart.
Otherwise the fine search runs once vector ``max(peak_A, peak_B) + 40`` is
stored, and the coarse search is idle until the next restart.

Exact frame start
-----------------

The coarse position can be wrong by a symbol or more on each link, so the
exact frame start comes from the known symbols. For link ``l`` and every
candidate start ``tau`` from ``peak_l - 71`` to ``peak_l - 55``, we correlate
the two streams ``r`` of the link with the four transmit sequences over frame
offsets 32 to 95 (the last two copies of the short sequence and the
orthogonal pilots), using sign-and-add only:

.. code-block:: none

   C_rs(tau) = sum over o = 32..95 of x_r(tau + o) conj(k_s(o))
   F_l(tau)  = sum over r in l, s = 0..3 of (C_rs.I >> 4)^2 + (C_rs.Q >> 4)^2

``k_s(o)`` is the QPSK point ``(+-1, +-1)`` of the known symbol of stream
``s`` at offset ``o``. The link's frame start ``start_l`` is the first
candidate with the largest ``F_l``. With ``skew = start_B - start_A``:

* if ``|skew| > 15``, or if either link's start is the first or the last
  candidate, the decision is invalid, and at the switch index the search
  restarts there;
* otherwise link A is delayed by ``skew`` when it is positive and link B by
  ``-skew`` when it is negative;
* the switch index is ``max(peak_A, peak_B) + 3072``, and the vector there
  has frame offset ``(switch - max(start_A, start_B)) mod N``.

A start on the edge of the span is not trusted because the true start may
lie beyond it. That happened at 256-QAM and 200 kHz (run model-tracking-2.1):
the paths of link A turned 400 kHz apart, its metric peaked at only 1664, a
noise value 10 vectors later won the window, and the fine search took its
first candidate, 2 symbols late. The loop then read ``d`` up to 175 degrees
out and needed four faults and a new search.

The later link keeps delay zero, so its frame start stays where it was found.
From the switch on, the input side is locked and the offset counts up modulo
``N`` with every vector. The output side is locked 384 vectors later. While
it is not locked, ``out_offset`` reads ``N - 1``, so no frame start is seen.

Acquisition
-----------

On every preamble of a locked input side whose offset 64 came at or after the
switch, we take the 32 orthogonal pilots (offsets 64 to 95) in two halves of
16 and correlate each receive stream with each transmit sequence, in the same
sign-and-add form as above. Per half ``h`` and per path ``(a, b)`` (receive
antenna ``a``, transmit antenna ``b``), the co-polar sum is

.. code-block:: none

   G_h(a, b) = C_h(2a, 2b) + C_h(2a + 1, 2b + 1)
   G(a, b)   = G_0(a, b) + G_1(a, b)

and we take three angles per path with the vectoring CORDIC below:
``theta = vec(G)``, ``alpha_0 = vec(G_0)`` and ``alpha_1 = vec(G_1)``, all in
2^-16 turn. Receive antenna 1 is the reference, so path ``(1, b)`` turns by
``t_b`` and path ``(0, b)`` by ``d + t_b``. With the reference table ``ref``
of the parameter set in use (path ``(a, b)`` at index ``2a + b``) and all
arithmetic modulo 2^16, ``s16`` reading a value as signed:

.. code-block:: none

   t0 = theta(1,0) - ref(1,0)
   t1 = theta(1,1) - ref(1,1)
   e0 = theta(0,0) - ref(0,0) - t0
   e1 = theta(0,1) - ref(0,1) - t1
   d  = e0 + (s16(e1 - e0) >> 1)

``d`` is averaged over its two paths by half their difference, which is safe
at any wrap. The step of each angle over 16 symbols comes from the two halves:

.. code-block:: none

   turn(a,b) = s16(alpha_1(a,b) - alpha_0(a,b))
   f0 = s16(turn(0,0) - turn(1,0)),  f1 = s16(turn(0,1) - turn(1,1))
   step_d  = s16(f0 + (s16(f1 - f0) >> 1))
   step_t0 = turn(1,0),  step_t1 = turn(1,1)

The angles belong to the pilot centre (offset 79.5). For each angle the loop
starts at offset ``LOAD_OFFSET`` of the same frame with frequency ``w`` and
first phase ``p`` (mod 2^32):

.. code-block:: none

   w  = step << 12                                     (2^-32 turn per symbol)
   p  = (angle << 16) + step * 2048 * (2 LOAD_OFFSET - 159)
   th = p - w L/2 = (angle << 16) + step * 2048 * (2 LOAD_OFFSET - 159 - L)

The estimator's load port takes ``th`` and ``w`` (the datapath arithmetic
chapter, loop start), and the model's receiver takes ``p`` and ``w``. The
step is limited to half a turn per 16 symbols, which is the clamp of the
predictor, 2.5 MHz.

Vectoring CORDIC
----------------

``vec(x, y)`` takes 20-bit signed ``x`` and ``y`` and returns a 16-bit angle:

#. If ``x < 0``: ``X = -16 x``, ``Y = -16 y``, ``z = 2^19``. Otherwise
   ``X = 16 x``, ``Y = 16 y``, ``z = 0`` (angle unit 2^-20 turn).
#. For ``i`` = 0 to 13, with the table ``A`` of the rotator: if ``Y >= 0``
   then ``X = X + (Y >> i)``, ``Y = Y - (X >> i)``, ``z = z + A_i``,
   otherwise ``X = X - (Y >> i)``, ``Y = Y + (X >> i)``, ``z = z - A_i``
   (both updates use the values before the iteration).
#. ``angle = ((z + 8) >> 4) mod 2^16``.

``X`` and ``Y`` stay within 26 bits and ``z`` within 22 bits. The error is
within 3 codes (0.02 degrees) for vectors longer than 1000 and within 8
codes at 300.

Loop start and the per-frame check
----------------------------------

The vector at output offset ``LOAD_OFFSET`` of a frame whose pilots were
taken carries the decision for that frame:

* If the loop is not running, the loop is loaded (``loop_load``) and runs
  from this vector.
* If it runs, the unit compares the pilot angles ``(d, t0, t1)`` with the
  loop's phases at offset 80 of the same frame, which it derives from the
  rotator angles that the estimator applied to that vector (phase = minus
  the angle, mod 2^16). If any of the three differs by more than 8192
  (45 degrees), if no angles for offset 80 arrived, or if the pilot check
  below found that the pilots of the frame before disagreed with the loop
  (``agreement_valid`` and ``agreement_fault``), the frame is a fault and
  the loop is loaded again from these pilots. Otherwise nothing happens.
* The fourth fault in a row does not load. The unit unlocks instead, resets
  both link delays, stops the loop and starts a new search at the next
  vector.

Every load and every such unlock increments the 4-bit epoch carried with
each output vector, and so does every pairing. The datapath treats an epoch
change like a link loss: vectors of an earlier epoch and the whole block in
which the epoch changed leave invalid. A reload therefore marks the output of
the faulty frame and of everything still buffered before it invalid.

The check catches a loop that sits half a turn out after a radio fade, where
neither decisions nor the linearized pilot error can see the error. A slip of
40 degrees passes, and at 6 dB SNR with a loop error of 10 degrees no false
fault occurred in 40 frames (worst distance 18 degrees).

The check samples the loop once per frame, in the preamble, so it cannot see
an error that turns a whole number of times per frame. That is what happened
at 16-QAM and 500 kHz (run model-tracking): the step estimate of ``t0`` was
4.25 turns per frame off, the loop settled at four turns per frame, and at
offset 80 of every preamble it was within 40 degrees of the pilots while
the data between them were sliced at every angle. The run record derives
this in full.

Pilot agreement in the tentative path
-------------------------------------

The pilot check (``pnt_pilot_check``) looks at every pilot of the frame
instead, after the loop has rotated it. The tentative path gives, for each
stream ``s``, the equalized symbol ``y`` and the antenna-0 partial sum ``g``.
With the loop off by ``d_e``, ``t0_e`` and ``t1_e``, the part ``g`` of a
stream of transmit antenna ``b`` turns by ``d_e + tb_e`` and the rest
``y - g`` by ``tb_e``. Correlated with the known signs over many pilots, the
cross-stream terms of each part cancel and two angles per antenna are left,
which together resolve ``d``, ``t0`` and ``t1`` at every multiple of a quarter
turn. The correlation is the same sign-and-add form as acquisition's, and
the signs come from the known point that the tentative path puts out as its
level.

For each antenna ``b`` and each frame the check keeps the sums over the
pilots at offsets 96 to ``N - 2L`` (124 pilots at ``N = 4096``) of both
streams:

.. code-block:: none

   c(x)  = x conj(k)                      k = (+-1, +-1), the pilot's signs
   F_b   = sum c(y - g),  Q_b = sum c(g)  far and near part
   |F_b| = sum |Re c(y - g)| + |Im c(y - g)|, |Q_b| the same for g

A part ``P`` agrees when ``Re P > |Im P|`` (within 45 degrees) and
``4 Re P > |P|``. The second test rejects a loop whose error turns through
a whole cycle within the frame, because its coherent sum then falls to
nothing while the magnitude sum stays. A frame in which any of the four
parts does not agree is a disagreement. The pilot at ``N - 2L`` closes the
sums, and the result stands for acquisition's decision at offset 128 of the
next frame. Closing one pilot early leaves at least 64 vectors between the
close and the next frame start, against the 50 cycles that the tentative
path (31) and the check (up to 19 at 4096-QAM) take. A simulation assertion
in the check fires if a frame start comes before the result of the frame
that it follows.

The same pilots form four windows of 31 pilots (7 at ``N = 1024``), and for
each window and antenna the whole sum ``W_b = sum c(y)`` is tested against
a limit that follows the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - shift ``s``
     - settled, ``|Im W| 2^s <= Re W``
     - steady, ``|Im W| 2^(s-2) <= Re W``
   * - 4-QAM
     - 3
     - 7.1 degrees
     - 14.0 degrees
   * - 16-QAM
     - 4
     - 3.6 degrees
     - 14.0 degrees
   * - 64-QAM
     - 5
     - 1.8 degrees
     - 7.1 degrees
   * - 256-QAM
     - 6
     - 0.9 degrees
     - 3.6 degrees
   * - 1024-QAM
     - 7
     - 0.45 degrees
     - 1.8 degrees
   * - 4096-QAM (mode code 6) and code 7
     - 8
     - 0.22 degrees
     - 0.9 degrees

The shift grows by one per bit of the mode, because the angle between the
outer points halves. The steady limit is four times the settled one but
never wider than 14 degrees, which only changes 4-QAM. The whole sum turns
by about half of ``d``, so at 26.6 degrees a quarter turn of ``d`` that the
loop pulled back within a frame passed at 4-QAM and left 1,753 wrong labels
valid. ``y`` needs no channel knowledge, since ``W`` inverts
the channel, while the two parts carry a static angle of a few degrees
from the channel, which is why they only take the coarse tests. After a
load, every closed frame whose windows are not all settled ends the block
buffer's run at the next frame start (``run_break``), so that frame and
everything still buffered before it leave invalid. Once a frame has settled,
only a frame with a window that is not steady does so. A frame's windows
include the last window of the frame before it. A loop error at the end of
a frame is pulled back by the next preamble, but the correction takes
effect ``U + L`` symbols later, so the first data sub-blocks of the next
frame still carry it while that frame's own windows average it away.
Before this rule, 75 to 98% of the wrong labels of every first valid block
lost after a pull-in lay at offsets 96 to 255. The rule costs one more
invalid frame whenever a frame ends unsettled or unsteady. The loop itself is
not touched, since it is pulling in, and the disagreement test above is what
reloads it.

We checked the limits at the phase-noise limit of each mode, 8 seeds of 2.5
million vectors with the loop started from the true phases (run
model-tracking). In 29,280 frames no window was outside the steady limit,
and 0.2% (4-QAM) to 5.8% (64-QAM) of the frames were outside the settled
limit, which after a load costs one more invalid frame. No frame disagreed
at any level held in the phase-noise runs (run model-limits). The first
disagreements come at 4-QAM and -76 dB, 7 dB beyond its limit.

The check registers the tentative outputs once before it fans them out,
then takes the four streams of a pilot through one set of adders. It
synthesized to 1,194 LUT4, 639 CCU2C and 1,905 flip-flops before the carried
window and the steady limit were added, and placed and
routed alone against 112 MHz it reached 125.6 MHz on seed 1, with its worst
path from the stream counter through the stream select and the
sign-and-add of one part.

Pilot report
------------

After every decision (offset ``LOAD_OFFSET`` of a frame with pilots), the
unit streams 34 words on ``report_valid``, ``report_address`` and
``report_data``. The controller derotates ``C_rs`` by the path phase from the
snapshot (``d`` for receive antenna 0, plus ``t_b`` of the transmit stream)
to bring it into the loop's phase frame, from which it computes ``W`` and the
reference angles. ``C_rs`` correlates with unit signs, so a pilot at the
known level ``K`` of the mode (the mode table of the datapath arithmetic
chapter, 39 in 2048-QAM) adds ``2 K`` times the path gain per symbol.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - ``2 (4 r + s)``
     - 31:0
     - ``C_rs.I`` over offsets 64 to 95, sign-extended (19 bits used)
   * - ``2 (4 r + s) + 1``
     - 31:0
     - ``C_rs.Q``
   * - 32
     - 15:0, 31:16
     - loop phase ``d``, ``t0`` at offset 80, 2^-16 turn (zero if not running)
   * - 33
     - 15:0
     - loop phase ``t1``
   * - 33
     - 16
     - the loop was running at offset 80
   * - 33
     - 17
     - the frame was a fault
   * - 33
     - 18
     - the fault came from the pilot agreement of the frame before

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``link_a_up``, ``link_b_up``
     - 1
     - in
     - link aligned, synchronized into ``dp_clk``
   * - ``link_x_valid``
     - 1
     - in
     - FIFO holds an entry, shown on ``link_x_i``, ``link_x_q``
   * - ``link_x_i[2]``, ``link_x_q[2]``
     - 12
     - in
     - H and V of the oldest entry
   * - ``link_x_read``
     - 1
     - out
     - drop the oldest entry
   * - ``reference_angles``
     - 64
     - in
     - reference table of the parameter set in use
   * - ``out_valid``
     - 1
     - out
     - a vector to the datapath, three cycles after its FIFO read
   * - ``out_i[4]``, ``out_q[4]``
     - 12
     - out
     - the vector, unspecified while not locked
   * - ``out_locked``, ``out_offset``
     - 1, log2 N
     - out
     - frame position, ``N - 1`` while not locked
   * - ``out_epoch``
     - 4
     - out
     - epoch of the vector
   * - ``loop_run``
     - 1
     - out
     - estimator ``run``, high from the first load
   * - ``loop_load``, ``loop_load_subblock``
     - 1, 16
     - out
     - load with the vector at ``LOAD_OFFSET``, at the estimator's sub-block
       count
   * - ``loop_load_phase[3]``, ``loop_load_frequency[3]``
     - 32
     - out
     - ``th`` and ``w`` of ``d``, ``t0``, ``t1``
   * - ``angle_valid``, ``angle_d``, ``angle_t0``, ``angle_t1``
     - 1, 16
     - in
     - rotator angles of the estimator, ``ANGLE_LATENCY = 3`` cycles after the
       vector
   * - ``agreement_valid``, ``agreement_fault``
     - 1
     - in
     - the pilot check closed a frame of the running loop, and it disagreed
   * - ``report_valid``, ``report_address``, ``report_data``
     - 1, 6, 32
     - out
     - pilot report
   * - ``status_paired``, ``status_locked``
     - 1
     - out
     - links paired, input side locked
   * - ``fault_count``, ``resync_count``
     - 16
     - out
     - faults and new searches since reset, wrapping

``loop_load_subblock`` follows the estimator's own count, which starts at
``-N/L`` after reset and adds ``N/L`` with every vector at offset 0. The unit
keeps the same count, so the two agree as long as both see every vector.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - threshold
     - 1536
     - coarse metric threshold
   * - warm-up, window, pair time-out
     - 80, 40, 32
     - vectors
   * - fine span, template
     - 8, offsets 32 to 95
     - candidates either side, known symbols used
   * - skew limit
     - 15
     - vectors between the links
   * - ``SYNC_DELAY``
     - 3072
     - later coarse position to the switch
   * - ``OUTPUT_DELAY``
     - 384
     - vectors from the aligner to the datapath
   * - ``LOAD_OFFSET``
     - 128
     - frame offset of loop start and decisions
   * - check limit, fault limit
     - 8192, 4
     - 45 degrees, faults in a row before a new search

``SYNC_DELAY`` must cover the fine search plus ``OUTPUT_DELAY``, because the
fine search stops the writes of its store while it reads. ``OUTPUT_DELAY``
and ``LOAD_OFFSET`` together must leave room for the pilot arithmetic, which
takes about 320 cycles after offset 95, against the 417 vectors from offset
95 on the input side to offset 128 on the output side.

Time from link return to a running loop
---------------------------------------

The figures below count from the cycle in which both links are up again, at
``N = 4096`` and 80 MBd. The worst case is a pairing just too late for a
preamble.

.. list-table::
   :header-rows: 1

   * - step
     - vectors
     - time
   * - pairing
     - 2 cycles
     - 0.03 us
   * - warm-up and wait for a preamble peak, skew included
     - at most N + 79 + 15
     - 52.4 us
   * - coarse window, fine search and switch, up to the next frame start
     - N - 63
     - 50.4 us
   * - pilots of that frame and loop start at offset 128, plus the output
       delay
     - 128 + 384
     - 6.4 us
   * - total
     - 2N + 543
     - 109.2 us

The switch at 3072 vectors after the coarse peak lands in the same frame,
so acquisition uses the preamble right after the one that was found. A missed
preamble adds one frame. The block in which the loop starts still leaves
invalid, which the buffer chapter counts.

Resources and timing
--------------------

Out of context the unit reached 110.5 to 121.3 MHz on three placement seeds
against the 84 MHz of ``dp_clk`` before its paths were cut for the whole
device, and 129.1 and 129.9 MHz on seeds 1 and 2 after (the resource counts
below are from before). The aligner's FIFO words, pop and pairing flags now
pass one register stage, with separate kept copies of the pop for the unit and
the delay lines, and the delay lines read from registered addresses. The
window step of the frame sync runs a stage after the coarse detector, whose
latency is now five cycles, and the CORDIC, the correlator's shadow select and
the switch decision take their selects from registers. One CORDIC iteration
(four LUT levels and a 26-bit carry) was then the worst path, and it was
still late in the whole device, so the CORDIC is now unrolled into fourteen
register stages with constant shifts. That costs about 840 flip-flops, and
the unit alone reaches 143.4 MHz on seed 1 with its worst path in the pilot
rotation products. The run record of the out-of-context timing gives the
earlier steps.

.. list-table::
   :header-rows: 1

   * - resource
     - count
     - used by
   * - logic cells (LUT4 and carry halves)
     - 5,665
     - correlators 1,610, control and pilot arithmetic 1,290, frame sync 860,
       CORDIC 640, coarse detectors 270, aligner 120 (synthesis with the
       hierarchy kept), the rest distributed RAM
   * - flip-flops
     - 3,386
     -
   * - distributed RAM
     - 60
     - link delay lines, metric history, pilot table
   * - block RAM
     - 6
     - two stores of 512 vectors of 96 bits
   * - multipliers
     - 6
     - coarse metrics (4), squares of the fine search (2)

Verification
------------

The model tests run the model against a channel with four free-running
oscillators, phase noise and noise. They cover frame sync from starts spread
over a whole frame, skews of -8 to +8 symbols at 6 dB SNR with the worst
mixing, acquisition over the whole circle including ``d`` at 180 degrees, the
wrap-safe average, and the per-frame check after a half-turn slip of ``t0``.
The unit testbench (``make unit-acquisition``) checks the CORDIC alone on
200,000 vectors, and then runs the RTL against the model bit for bit from the
link FIFOs on, with idle cycles, jitter between the links, a link outage, a
slip cleared by one reload, a slip that ends in a new search, a frame whose
pilots disagreed with the loop, a skew beyond the delay lines and low SNR
with pair time-outs. The pilot check has its own testbench
(``make unit-pilot_check``), which feeds the RTL and the model
(``pnt::PilotCheck``) the same tentative outputs at ``N`` of 1024 and 4096 in
four modes, with frames whose loop is a quarter or half turn out in ``t``,
``d`` or both, frames that spin four times, a window a few limits out
(including the last window, whose result carries into the next frame),
reloads and stops, and compares every decision and every frame start. Model
tests cover each quarter turn, the spinning loop, the settle and steady
breaks, the carried last window, the 14-degree steady limit, the
first-block, quarter-turn and frame-sync runs of run model-tracking-2.1, and a 16-QAM run at 500 kHz with the loop of release 1.1, in which
the agreement check faults on the spinning loop and no block with 50 wrong
labels or more leaves valid. Two more model tests run
the whole model receiver behind the unit at 16-QAM: the loop starts from
acquisition alone, and after a half-turn jump of one transmit oscillator the
check reloads it with no wrong label marked valid (25,088 such labels when
the check is switched off). A second build of the unit testbench with a fine span of two candidates
either side makes starts on the edge of the span common (three in its
scenario) and compares them with the model. ``make acquisition-long`` repeats the frame sync
from every one of the 4,096 start offsets and runs the testbench over 31
random scenarios.

Limitations
-----------

The step estimate spans only 16 symbols, so phase noise and noise dominate
it: at 20 dB its error reaches 0.27 degrees per symbol, and the load phase
then errs by up to 14 degrees (4.4 degrees rms). The loop pulls this in, but
it is too much for decision-directed tracking at the largest constellations
until the pilots have corrected it. The orthogonal pilots also lose
orthogonality when two paths turn against each other within a group of four
symbols, which biases the step by the square of the offset difference.

The co-polar sums assume that the cross-polar paths are weaker than the
co-polar ones. A polarization twisted by 45 degrees or more leaves a path
angle without a stable reference.

The pilot check's parts assume that the antenna-0 and antenna-1 shares of
each stream stay within 45 degrees of each other, which holds with a margin
of about 40 degrees at the spacing and cross-polar discrimination of the
runs but was not swept. Its windows catch a disturbance that outlasts a
good part of a window. In the injected quarter and half turns of run
model-tracking-2.1 no block of wrong labels left valid, but a turn shorter
than a window whose whole sums stay within the steady limit is not covered
by any test here.
