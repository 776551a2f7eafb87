Receive processor specification
===============================

The receive processor sits between two front-end devices and the FEC decoder
of a 2x2 line-of-sight MIMO microwave link. Each end of the hop has two
dual-polarized antennas, and each antenna has its own free-running oscillator.
The four oscillators rotate every path of the channel differently, so a
common-phase loop cannot remove their noise. We track their phases with a
block least-squares estimator on pilots and tentative decisions, smooth the
estimates over buffered blocks, and then derotate, equalize and re-slice the
buffered symbols. The device is an ECP5 LFE5U-85F, speed grade 8, in the
CABGA381 package.

The chapters below hold the detail:

* Datapath arithmetic: every width, rounding and saturation shared by the
  model and the RTL.
* Units and their interfaces, and one chapter per unit group (estimator,
  paths, buffer, acquisition, lanes).
* Link formats, pinout, clocking and the external interface with its
  register map, and the timing budgets of the external interfaces.
* Floorplan and timing closure, and verification.
* The design review table, and the release notes.

Processing chain
----------------

Every symbol vector holds four streams of 12-bit I and Q. Receive link A
carries antenna 0 (streams 0 and 1, polarizations H and V) and link B antenna
1 (streams 2 and 3). The datapath runs at 84 MHz and takes a vector whenever
both links have one, so about one cycle in twenty is idle. Nothing in the
datapath applies backpressure.

The tentative path derotates the two antenna-0 streams by the predicted
receive-phase difference ``d``, applies the 4x4 equalizer ``W`` with the sums
over each receive antenna kept apart, derotates each equalized stream and its
antenna-0 partial sum by the predicted transmit phase of its antenna, and
slices. Receive antenna 1 is the phase reference, so its streams are not
rotated and every tracked angle can wrap without a half-angle ambiguity.

The estimator sums the normal equations over each sub-block of ``L`` symbols
from the error between the equalized symbol and its decision, using the known
symbol where the frame has one. The transmit-phase regressors are the
decisions and the receive-difference regressor is the antenna-0 partial sum,
so no channel estimate is needed inside the loop. The 3x3 solve gives
increments against the phases that the sub-block was actually rotated with,
and the absolute estimates feed an alpha-beta predictor. A new prediction
takes effect at a fixed symbol index, ``U`` symbols after its sub-block ends.

The block buffer stores the raw vectors. The smoother runs a backward pass
over the estimates of each block, ``D`` symbols into the next block, and
interpolates one phase vector per symbol. The final path reads each stored
vector ``N + D + S`` symbols after it was written, derotates it with the
smoothed phases, equalizes it with the same ``W`` and slices it. Its labels
leave on the transmit link.

The three observable angles
---------------------------

Adding one angle to both receive oscillators and subtracting it from both
transmit oscillators leaves every path unchanged. Only three combinations of
the four phases can therefore be seen, and the null direction is
``(c, c, -c, -c)`` over (receive 0, receive 1, transmit 0, transmit 1). We
track ``d`` (receive 0 minus receive 1) and ``t0``, ``t1`` (each transmit
phase plus receive 1). A rotation common to all four paths is not in the null
direction. It turns every constellation, the pilots see it at once, and it is
carried by ``t0`` and ``t1`` moving together.

Air frame
---------

A frame of ``N = 4096`` symbols per stream coincides with one buffer block.
It opens with 64 symbols of a 16-symbol sequence per stream, repeated four
times with the last copy negated, followed by 32 pilots that are orthogonal
across the four transmit streams. From symbol 96 on, a pilot vector follows
every ``L = 32`` symbols. The frame carries 3875 data symbols per stream, so
the overhead is 5.4%. The exact sequences are in the datapath arithmetic
chapter.

Preamble and pilot symbols are not forwarded to the decoder. The frame start
bit of the transmit link marks the first data symbol of each frame.

Frame sync works on the signs of the received parts. The detector counts a
part of exactly zero as positive, so a noiseless input whose parts are often
zero may never lock. Test inputs need noise.

Modes and output format
-----------------------

The slicers handle square QAM from 4-QAM to 4096-QAM and the 2048-QAM cross
constellation. The cross has the levels of a 48 x 48 square, odd integers
from -47 to 47, with the four 8 x 8 corners removed. Its slicer is the exact
nearest-point rule, so a value in a removed corner goes to the edge of the
nearer arm. Every quantity that depends on the mode (outer level, known
level, cross flag, mean energy) comes from one mode table in the datapath
arithmetic chapter, shared by the model and the RTL.

The preamble and pilots are QPSK points at the known level of the mode. In
the square modes that is the outer corner. The cross has no point at
``(+-47, +-47)``, and a pilot there would raise the transmitter's peak power
by 1.4 dB over the data, so 2048-QAM sends its known symbols at
``(+-39, +-39)``, the largest QPSK point inside its peak radius. Its known
points carry 2.30 times the mean symbol energy.

Each output label is the point, ``{I index, Q index}`` with six bits each, in
every mode, and the decoder maps points to bits. Each frame's labels are
preceded by a header slot that carries the frame's slicer mode and the low
eight bits of its block number, so the decoder learns the mode of every frame
from the link. A label leaves valid only after the header of its own frame.
The link formats chapter defines the slot kinds and when headers are sent.

Parameter sets
--------------

A parameter set is ``W``, the reference angle table and the slicer mode. The
board controller writes a set into the staging registers and commits it with
the number of the block at which it starts. The queue holds four sets. The
tentative path takes a set at the boundary of its block, and the final path
takes it when it starts reading the same block. The final path lags by more
than one block, so up to three sets are live at once and the fourth entry is
the one being written. A commit while all four entries are in use is refused
and shows as busy in the status, so both paths apply one ``W`` to every
symbol.

Block numbers follow the air frames. The loop numbers the frame in which it
starts, and the number advances at frame offset 0 only, so a reload of the
loop inside a locked frame keeps the number of that frame. When the loop
stops, the sets queued for blocks not yet reached are dropped and the status
says so, because after the next start a block number may belong to another
air frame. The loop then waits for the controller to commit again before it
restarts, so it never restarts in a mode that the far end may have left.
With no mode change pending, a restart needs no controller. The register-level rules are in the external interface chapter.

Signal quality
--------------

The board controller chooses each frame's mode from a measure of signal
quality per stream. The final path knows, for every symbol of every stream,
its slicer input and the point it was sliced to, or for a preamble or pilot
symbol the known point. From frame offset 64 to the frame's end it sums the
squared distance between the two, with each part of the error clipped first
so that a symbol beyond the clamp cannot swamp the sum. Data symbols and
known symbols go to separate sums, so every stream has a data sum over its
3875 data symbols and a known sum over its 157 known symbols (the 32
orthogonal pilots and the 125 pilot vectors). The short preamble (offsets 0
to 63) is left out, because the final path equalizes it with the set of the
block before, and after a mode change it would read as noise. The datapath
arithmetic chapter gives the steps, the clip bound, the widths and the
counts for any frame length.

At the frame's end the eight sums are latched into one report, together
with the frame's block number (the low eight bits, as in its header), the
mode that the final path's slicers used for the frame (the set taken at
offset 64) and a flag that the frame's labels left the final path valid. A
report is formed only for a frame that the final path read whole within one
loop run, with every vector current, which is the condition under which its
labels can leave valid at all. A frame cut short by a link loss, a loop stop
or reload or a datapath reset gives no report. The final path writes the
nine words of a report into a second copy of the pilot report store in the
register bus, and the controller reads them through the status snapshot
like every other status register. The external interface chapter gives the
registers and the outcome of each special case.

A report can be read by every SPI frame that begins one snapshot period
(0.5 us, external interface chapter) after the nine-word write that follows
the frame's end. Because the final path reads a vector ``N + D + S``
symbols after it arrives, that is about 70 us after the frame's last symbol
reached the receive pins, close to the moment its last label leaves (latency
table below).

The controller turns a sum into an Es/N0 figure with the mode table's mean
energy and the symbol count (datapath arithmetic chapter). The data figure
measures what the slicer sees, which is the channel's noise, the noise that
the equalizer adds and the loop's residual phase error. The phase error puts
a ceiling on it. For 1024-QAM at -103 dB rad^2/Hz, the loss of 0.30 dB at
37.5 dB in the limits table below is an added noise of about 1.3 x 10^-5 of
the signal power, a ceiling near 49 dB. The data figure is therefore judged
against the effective Es/N0, the error power of the same final path against
the transmitted symbols in the model, and it must lie within 0.5 dB of it in
every mode from the operating point upwards. Below the operating point the
data sum is decision-directed. A wrong decision lies nearer to the slicer
input than the transmitted point, so the sum reads too little noise and the
figure reads high. The known sum has no decision errors, but it has only 157
symbols per stream and frame. Where the phase error dominates, the known
figure reads lower than the data figure, because the known points carry up
to 2.91 times the mean energy.

The table of both figures against the effective and the channel Es/N0, for
every mode from 6 dB below its operating point to 10 dB above it, in AWGN
and at the phase-noise levels of the limits table, is in runs/model-quality.
From the operating point upwards the data figure reads the effective Es/N0
to within 0.005 dB on average and 0.02 dB in the worst report of one stream
and frame, in every mode, in AWGN and at each mode's phase-noise limit.
Below the operating point it reads high: under 0.1 dB down to 3 dB below,
0.21 to 0.40 dB at 5 dB below and 0.37 to 0.71 dB at 6 dB below, so the data
figure is useful to 0.5 dB down to 5 dB below the operating point. The
known figure reads the effective one to within -0.03 to +0.08 dB in AWGN
down to 6 dB below, with a spread of 0.35 dB per report, but under phase
noise it reads low, by 0.04 dB (4-QAM) to 0.79 dB (4096-QAM) at the
operating points and up to 2.94 dB at 10 dB above the operating point in
4096-QAM. Phase noise caps the effective figure at 49.9 dB for 1024-QAM at
-103 dB rad^2/Hz and 51.8 dB for 4096-QAM at -110 dB.

Operating limits
----------------

The processor is specified for antenna spacings within 12% of the optimum at
both ends, where the line-of-sight phase lies within about 45 degrees of 180
degrees. The runs below use the optimum spacing.

The limits below were found with the bit-exact model over the channel model
(run model-limits, run again on the tree of run model-tracking-2.1), at the
loop gains of the design (``KA = 1``, ``KB = 11``, ``U = 96``, ``KSA = 1``,
``KSB = 11``). Every mode runs at its operating
point, the Es/N0 at which its constellation gives a symbol error rate of
10^-4 in AWGN with the true phases (for the square modes from the square-QAM
formula, for the 2048-QAM cross from the model's own AWGN run, model-ser), and every oscillator
has a phase floor of -135 dB rad^2/Hz. A run fails on a slip, where ``d``,
``t0`` or ``t1`` is more than 30 degrees from the truth at a sub-block centre,
or on a lost block, where 50 or more of a block's 15,500 labels are wrong and
marked valid. The loss is measured against the final path fed with the true
phases, as the difference between the Es/N0 values that the AWGN curve needs
for the two error rates.

For phase noise the loop starts from the true phases, the oscillators carry
+12, -7, +20 and -15 kHz, and every level ran 8 seeds of 2.5 million vectors.
The level is the Wiener part at 100 kHz, the same on all four oscillators.
The table gives the highest level that held together with every lower one.
Slips in the frame in which the loop starts are not counted, because that
frame never leaves valid and the loop trains there on the pilots alone.

.. list-table::
   :header-rows: 1

   * - QAM
     - Es/N0
     - highest level without a slip or lost block
     - loss there
     - loss at -110 dB rad^2/Hz
     - run
   * - 4
     - 11.8 dB
     - -83 dB rad^2/Hz
     - 0.06 dB
     - 0.01 dB
     - model-limits
   * - 16
     - 19.0 dB
     - -84 dB rad^2/Hz
     - 0.18 dB
     - 0.01 dB
     - model-limits
   * - 64
     - 25.3 dB
     - -90 dB rad^2/Hz
     - 0.21 dB
     - 0.02 dB
     - model-limits
   * - 256
     - 31.4 dB
     - -97 dB rad^2/Hz
     - 0.19 dB
     - 0.05 dB
     - model-limits
   * - 1024
     - 37.5 dB
     - -103 dB rad^2/Hz
     - 0.30 dB
     - 0.16 dB
     - model-limits
   * - 4096
     - 43.5 dB
     - -110 dB rad^2/Hz
     - 0.65 dB
     - 0.65 dB
     - model-limits
   * - 2048
     - 40.4 dB
     - -106 dB rad^2/Hz
     - 0.42 dB
     - 0.32 dB
     - model-ser, model-limits

The operating point of 2048-QAM is the Es/N0 at which the final path with
the true phases reaches a symbol error rate of 10^-4 in the AWGN run of
model-ser (1.05 x 10^-4 at 40.4 dB and 0.86 x 10^-4 at 40.5 dB), against
40.35 dB from the nearest-neighbour estimate with 3.906 neighbours on
average. At -105 dB rad^2/Hz 2 of its 8 runs lose a block.

One dB above each limit at least one of the 8 seeds fails. At 4-QAM the loop
slips first, and from 16-QAM on it loses blocks without a slip, because the
decisions stop following the constellation well before the phase is 30
degrees out. For 4096-QAM every level from -116 to -110 dB rad^2/Hz holds,
with a loss of 0.56 to 0.65 dB, and -109 dB fails with one block of 51 wrong
labels in 8 seeds. That block comes from the tentative slicer's wrong
decisions feeding the loop, and no pilot window sees it (run
model-tracking-2.1).

For pull-in, acquisition starts the loop and the oscillators carry
(+F, -F, +F, -F) over (receive 0, receive 1, transmit 0, transmit 1). This
turns paths (0, 0) and (1, 1) against each other by 4F, the widest spread that
offsets of at most F can give, and moves ``d`` and ``t1`` by 2F. Each offset
ran 8 seeds of 24 frames at -110 dB rad^2/Hz. A run pulls in when it starts no
new search and, from the second block after its last loop start on, leaves at
least eight blocks valid with no slip and no lost block. Reloads by the
per-frame check are allowed. The offsets run were 0, 10, 20, 50, 100, 200 and
500 kHz. The loop trains on the pilots alone for 32 sub-blocks after every
load, and the pilot check of the tentative path holds a block invalid until
the loop has settled (acquisition chapter, pilot agreement).

.. list-table::
   :header-rows: 1

   * - QAM
     - largest offset per oscillator with every run pulled in
     - runs pulled in at 0 Hz
     - first valid block lost, at the offsets pulled in
     - run
   * - 4
     - 500 kHz
     - 8 of 8
     - 0 of 56
     - model-limits
   * - 16
     - 500 kHz
     - 8 of 8
     - 0 of 56
     - model-limits
   * - 64
     - 200 kHz
     - 8 of 8
     - 0 of 48
     - model-limits
   * - 256
     - 200 kHz
     - 8 of 8
     - 0 of 48
     - model-limits
   * - 1024
     - 200 kHz
     - 8 of 8
     - 0 of 48
     - model-limits
   * - 4096
     - 100 kHz
     - 8 of 8
     - 0 of 40
     - model-limits
   * - 2048
     - 100 kHz
     - 8 of 8
     - 0 of 40
     - model-limits (``*_2048.txt``)

4-QAM, the mode the link falls back to in a fade, pulls in every run at
every offset at which 16-QAM does. With the same offset on all four
oscillators every mode pulls in every run up to 200 kHz, and at 500 kHz no
mode pulls in any run. No run loses its first valid block. A run whose
first valid block comes three blocks after its start fails the criterion,
and that is what ends the range of 4096-QAM (1 of 8 runs at 200 kHz) and of
2048-QAM (4 of 8 at 200 kHz), and what fails 3 and 5 of 8 runs of 256-QAM
and 1024-QAM at 500 kHz (run model-tracking-2.1).

An estimate takes effect four sub-blocks after its own, so with ``KA = 0``
the loop would run as four chains that share only the frequency term, and one
chain could stay in a false lock of the decision-directed error. ``KA = 1``
averages each estimate with the prediction, which couples the chains. It
costs 1 dB of the phase-noise limit at 4-QAM, 256-QAM and 4096-QAM and up to
0.07 dB of loss at the limits of the other modes.

Quarter and half turns of ``d``, ``t0``, ``t1`` or all three, put into the
channel in mid-frame in every mode at 0 Hz and 500 kHz (8 seeds each, run
model-tracking, run again on the tree of run model-tracking-2.1), leave no
lost block valid. At 0 Hz valid output resumes in all 192 quarter-turn and
192 half-turn runs of the square modes and in all 32 of each in 2048-QAM
(``*_2048.txt``). At 500 kHz it does not resume within the run in 3
quarter-turn and 2 half-turn runs of the square modes, and in 3 and 9 runs
of 2048-QAM, which lies beyond its pull-in range there. One of them (4-QAM,
``d``, seed 165) is within its mode's pull-in limit. These misses are open.

For polarization twist the polarization of both receive antennas, or of
antenna 0 alone, is turned by the twist angle ahead of the front end. Each
angle ran 8 seeds of 24 frames with the offsets of the phase-noise runs, at
0, 15, 30, 45, 60, 75 and 90 degrees. Once the loop runs, the equalizer inverts the twist, and every mode
tracks at every angle. At 4096-QAM and 45 degrees four paths
of equal weight add in every receive stream and the front end clips about
390 parts per run, which costs no block. With acquisition, faults grow from
45 degrees on, because the co-polar sums of acquisition shrink with the cosine
of the angle, and at 90 degrees no mode pulls in every run. No twist run
loses its first valid block.

.. list-table::
   :header-rows: 1

   * - QAM
     - largest twist of both antennas tracked from the true phases
     - largest twist of both antennas with every run pulled in by acquisition
     - the same, antenna 0 alone
     - run
   * - 4
     - 90 degrees
     - 45 degrees
     - 75 degrees
     - model-limits
   * - 16
     - 90 degrees
     - 60 degrees
     - 75 degrees
     - model-limits
   * - 64
     - 90 degrees
     - 60 degrees
     - 75 degrees
     - model-limits
   * - 256
     - 90 degrees
     - 75 degrees
     - 75 degrees
     - model-limits
   * - 1024
     - 90 degrees
     - 75 degrees
     - 75 degrees
     - model-limits
   * - 4096
     - 90 degrees
     - 75 degrees
     - 75 degrees
     - model-limits
   * - 2048
     - 90 degrees
     - 75 degrees
     - 75 degrees
     - model-limits (``*_2048.txt``)

Latency
-------

The latency seen by the timing-protocol traffic is fixed in symbols, because
every delay that matters is counted in vectors and never in cycles. Pin to
pin it is the sum below at 80 MBd.

.. list-table::
   :header-rows: 1

   * - term
     - vectors or cycles
     - time
   * - receive lanes, deskew, gearbox and clock-crossing FIFO
     - under 24 rx_sclk cycles and the FIFO fill
     - 0.2 us
   * - link aligner, at most 15 vectors of skew
     - 15 vectors
     - 0.19 us
   * - acquisition store, ``OUTPUT_DELAY``
     - 384 vectors
     - 4.80 us
   * - block buffer delay ``N + D + S``
     - 4096 + 256 + 768 = 5120 vectors
     - 64.00 us
   * - buffer read and final path pipeline
     - 41 dp_clk cycles
     - 0.49 us
   * - output FIFO, framer wait for a slot, serializer
     - at most one superframe and the FIFO
     - 0.35 us
   * - total
     -
     - 70.0 us

The total stays under the specification's 120 us limit with 50 us to spare.
The acquisition store delays every vector so that the pilot arithmetic of a
frame is finished before the loop starts in the same frame (acquisition
chapter). A full-length simulation measures the latency from the receive pins
to the transmit pins.

Resume after a lost link
------------------------

When a receive link returns, corrected output must resume within 2 ms,
without reconfiguration and without the board controller. The steps are
sequential, and their worst case is:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - clock activity seen (256-cycle window) and the edge-clock start-up
     - 10 us
   * - lane centring over all 128 taps, word and lane alignment, all lanes
       in parallel (258 us measured in the lane testbench)
     - 300 us
   * - pairing, frame sync and acquisition, loop running (acquisition
       chapter, ``2N + 543`` vectors)
     - 109.2 us
   * - rest of the frame in which the loop started, which leaves invalid
     - 51.2 us
   * - one more frame when the first frame after the start has not settled
     - 51.2 us
   * - buffer delay of the first valid block
     - 64.0 us
   * - total
     - 586 us

The pilot check holds the first frame after a loop start invalid when its
pilots show the loop not yet settled. In the pull-in runs within each
mode's limit, both patterns, this happened in 8 of 88 runs at 4096-QAM, 9 of
88 at 2048-QAM, 5 of 96 at 1024-QAM, 3 of 96 at 256-QAM and in no run of the
other modes, and never twice in a row (run model-limits). Beyond the limits
the next frame was held too in one 4096-QAM run and four 2048-QAM runs, all
at 200 kHz. A missed
preamble adds 51.2 us, and so does a reload by the per-frame check, and an
alignment retry after its time-out adds about 1.04 ms, which still fits
inside 2 ms. A full-length simulation
measures the time from the first edge of the returning forwarded clock to the
first valid label at the transmit pins.

Resets and lost links
---------------------

Each clock domain has its own reset, asserted asynchronously and released in
step with its clock. No port accepts a transfer while the logic behind it is
in reset. The clocking chapter lists what a reset of each domain alone does
to its neighbours.

While either receive link is down or unaligned, no vector enters the
datapath, so every output slot after the labels already in flight is sent
with valid clear, and the transmit clock keeps running. The block buffer
counts how many vectors in a row belong to the current loop run, and a vector
leaves valid only if every write since it, N + D + S of them, belongs to the
same run. A loss, a restart of acquisition, a reload of the loop or a frame
start at which the pilot check finds the loop not settled or not steady ends
the run, so vectors written before it and the whole block that it interrupted
leave as invalid. Nothing smoothed across an outage is marked valid and no
stale symbol comes out late.

Resources
---------

The requirements' unit table gives estimates, and the design is neither
padded nor cut to meet them. The counts below are the real ones, each unit
placed and routed alone out of context (LUT4 including the carry cells,
which fill two LUTs each), from the run records of each unit.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (LUT, EBR, multipliers)
     - LUT4
     - EBR
     - multipliers
     - run
   * - receive link (both polarizations of one antenna), each of 2
     - 3,400 x 2 polarizations, 4, 0
     - 4,111
     - 0
     - 0
     - ooc-lanes
   * - tentative path (4 receive-side and 8 transmit-side rotations,
       equalizer, slicers)
     - 10,400 + 11,200 share, 2, 96 share
     - 13,555
     - 0
     - 48
     - ooc-paths run 8
   * - final path (rotators, equalizer, slicers)
     - as above
     - 8,644
     - 0
     - 48
     - ooc-buffer, final path alone
   * - estimator (builder, solver, predictor, phase generator)
     - 9,500, 4, 18
     - 11,095
     - 0
     - 18
     - ooc-estimator run 3
   * - link pairing, frame sync and acquisition
     - within the estimator's line
     - 5,665
     - 6
     - 6
     - acquisition-ooc
   * - block buffer and smoother
     - 5,000, 104, 4
     - 2,095
     - 46
     - 0
     - ooc-buffer
   * - register bus, parameter queue, status
     - 3,500, 4, 0
     - 2,983
     - 1
     - 0
     - ooc-bus

The whole design synthesizes to 21,415 LUT4, 16,561 CCU2C, 48,839
flip-flops, 57 DP16KD and 120 MULT18X18D (synth-pack, with the pilot check),
which nextpnr packs into 63,411 of the 83,640 logic cells (75%). The pilot
check alone synthesizes to 1,196 LUT4, 639 CCU2C and 1,611 flip-flops
(``synth_ecp5 -nowidelut -abc9``, not placed), and training adds 15 LUT4,
9 CCU2C and 25 flip-flops to the normal-equation builder. The rotators take
more LUTs than the plan estimated, because 14 iterations of a 16-bit rotation
alone need about 560 adder bits. The block buffer takes 36 EBRs rather than
72, because its read trails its write by exactly ``N + D + S = 5120`` vectors,
so three banks of 2048 words hold it. The multipliers are 96 in the two
equalizers (three per complex product), 16 in the normal-equation builder, 2
in the solver and 6 in acquisition.
