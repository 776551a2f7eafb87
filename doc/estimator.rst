Estimator
=========

The estimator closes the decision-directed phase loop. It sits at both ends
of the tentative path. At the entry, the phase generator gives every symbol
the three rotator angles for ``d``, ``t0`` and ``t1`` and a tag. At the exit,
the tag comes back with the level, error and regressor of each stream, the
builder sums the normal equations of the sub-block, the solver turns them into
three phase steps and the predictor forms the new state. The state is queued
and takes effect at symbol index ``kL + L + U``, exactly as in the Predictor
section of the datapath arithmetic chapter. All of it runs in ``dp_clk``, and
the arithmetic is the one in the Normal equations, Solver and Predictor
sections of that chapter, bit for bit.

Phase generator
---------------

The generator counts sub-blocks from the frame offset that comes with each
symbol. The first symbol with offset 0 after reset opens block 0, so symbols
before it belong to block -1, and sub-block ``k`` of the loop is
``block * N / L + offset / L``, taken modulo 2^16. At 80 MBd the index wraps
every 26 ms, and consumers of the records compare indices modulo 2^16.

While the loop runs, every valid symbol advances the phase of each angle by
its frequency. When the first symbol of a sub-block arrives and the state at
the head of the queue is due for that sub-block, the generator loads the
state's first phase ``th + w (L/2 + U)`` and its frequency instead. Idle
cycles advance nothing, so the switch always falls on the same symbol. The
queue holds ``U/L + 1`` states (four in the product), which is enough because
a state is queued at the latest one sub-block before it is due.

The phase used for the centre symbol (offset ``L/2`` in the sub-block) is
written into a small memory of ``2^ceil(log2(U/L + 1))`` entries addressed by
the low bits of ``k``. The predictor reads it when the sub-block's solution
arrives, which is at most ``U/L`` sub-blocks later.

Normal equations and solver
---------------------------

The builder registers the tentative path's outputs and forms the terms of
``A_b``, ``C_b``, ``B_b``, ``Ad`` and ``Bd`` for each stream. The sixteen
products of ``g`` with ``g`` and ``e`` take the multipliers. The products with
the level are built in LUTs, one row per bit of the level with the sign row
subtracted, so they are exact for every 7-bit level. Five accumulators restart
on the first symbol of a sub-block and hand their sums to the solver after the
last one. A sub-block whose symbols were not all rotated by the running loop
is not handed over.

The solver runs every sub-block through the same 38-cycle schedule. It
normalizes the sums, divides for ``g_b`` and ``h_b`` with four dividers in
parallel, forms the Schur complement and ``nu`` on two shared multipliers,
divides once more for ``dd`` and finally forms ``dt_b`` and the three phase
steps on the same two multipliers. Each divider is a radix-4 restoring divider
of 12 cycles that first decides whether the quotient reaches 2^18 and then
saturates as the datapath chapter requires.

A new sub-block can end every 32 cycles when the input has no idle cycles, so
two solves may overlap. The schedule keeps every multiplier, divider and
register busy for less than ``L`` cycles per sub-block, which is why they
never collide. That needs ``L >= 32``, and elaboration stops with an error for
a shorter sub-block.

Predictor and records
---------------------

From the solver's steps and the centre phases the predictor forms
``m = p_c + step``, runs the alpha-beta update with the shifts ``KA`` and
``KB`` and clamps the frequency. The new state leaves as a record for the
smoother, with ``record_estimate`` holding ``m`` and ``record_phase`` and
``record_frequency`` holding ``th`` and ``w`` after the update. Two cycles
later the first phase at the effect index goes to the queue.

Acquisition and run
-------------------

A load gives the starting sub-block ``k0`` and the predictor state that an
update of sub-block ``k0 - 1`` would have left, that is ``th`` at the centre
of sub-block ``k0 - 1`` and ``w``. Symbol ``k0 L`` is rotated with
``th + w L/2`` and every later symbol with the previous phase plus ``w``
until the first update of the loop, the one from sub-block ``k0``, takes effect
at ``k0 L + L + U``. The load must arrive no later than the cycle in which
symbol ``k0 L`` is presented. Otherwise the loop does not start, and the load
is repeated for a later sub-block.

For ``TRAINING = 32`` sub-blocks from each load, the builder leaves the data
symbols out of the normal equations, so the loop pulls in on the known
symbols alone: the preamble and one pilot vector per sub-block. A decision
cannot hold the loop a quarter turn out then, and at the dense modes a
decision cannot stop following a frequency error of the load either, which
is where both the 4-QAM runs that failed to pull in and most lost first
blocks came from (run model-tracking). The builder finds a loop start in the
tags, as the first loop symbol after one outside the loop or of another
generation, and training ends with the first symbol of sub-block
``k0 + TRAINING``. A data symbol inside that span clears the pair sums that
reach the accumulators with it. The flag is formed a stage behind the data
from the registered tag, so the path from the tentative outputs to the
accumulators keeps its length. One pilot vector is a weak estimate, and at
4-QAM and 16-QAM a single sub-block now and then throws the loop 60 degrees
before it pulls back. That frame never leaves valid, but the phase-noise
runs count those slips apart.

A load while the loop runs restarts it. The generator keeps rotating with
the current phase and frequency until ``k0 L``, pending states are dropped,
and solutions of sub-blocks rotated before ``k0 L`` are discarded by a
two-bit generation number that travels in the tag. While ``run`` is low the
angles are zero, no record is produced, the queue is empty and loads are
ignored. After ``run`` returns, the loop waits for a new load.

Ports
-----

Angles are given as ``[3]`` arrays inside the unit, index 0 for ``d``, 1 for
``t0`` and 2 for ``t1``. Stream arrays are ``[4]``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dp_clk`` and its reset, asserted asynchronously
   * - ``run``
     - in
     - 1
     - low holds the loop idle and clears it
   * - ``active``
     - out
     - 1
     - the loop is rotating with a loaded or updated state
   * - ``load``
     - in
     - 1
     - acquisition strobe, taken while ``run`` is high
   * - ``load_subblock``
     - in
     - 16
     - starting sub-block ``k0``
   * - ``load_phase[3]``, ``load_frequency[3]``
     - in
     - 32
     - ``th`` at the centre of sub-block ``k0 - 1`` and ``w``
   * - ``in_valid``, ``in_offset``
     - in
     - 1, log2(N)
     - a symbol enters the tentative path, with its frame offset
   * - ``angle_valid``
     - out
     - 1
     - ``in_valid`` delayed by ``LATENCY`` = 3 cycles
   * - ``angle_d``, ``angle_t0``, ``angle_t1``
     - out
     - 16
     - ``derot`` of the phases applied to the symbol
   * - ``angle_tag``
     - out
     - 21
     - tag for the tentative path's ``in_tag``
   * - ``path_valid``, ``path_tag``
     - in
     - 1, 21
     - the tentative path's ``out_valid`` and ``out_tag``
   * - ``level_i[4]``, ``level_q[4]``
     - in
     - 7
     - decision or known point in levels
   * - ``error_i[4]``, ``error_q[4]``
     - in
     - 18
     - error ``e``
   * - ``g_i[4]``, ``g_q[4]``
     - in
     - 17
     - regressor ``g``
   * - ``record_valid``
     - out
     - 1
     - one cycle per updated sub-block
   * - ``record_subblock``
     - out
     - 16
     - ``k``
   * - ``record_estimate[3]``, ``record_phase[3]``, ``record_frequency[3]``
     - out
     - 32
     - ``m``, ``th`` and ``w`` of sub-block ``k``

The tag is 21 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - first symbol of a sub-block
   * - 1
     - last symbol of a sub-block
   * - 2
     - rotated by the running loop
   * - 4:3
     - generation of the state that rotated the symbol
   * - 20:5
     - sub-block index ``k``

The parameters are ``N``, ``L``, ``D``, ``U``, ``KA`` and ``KB`` with the
product values from ``pnt_pkg``, and ``K_WIDTH`` (16) for the sub-block index.
``L`` must be a power of two of at least 32 that divides ``N``, ``D``, ``U``
and the 96-symbol preamble, and ``N / L`` must be a power of two. The
builder takes ``TRAINING_SUBBLOCKS`` from ``pnt_pkg``.

Loop latency
------------

The state of sub-block ``k`` must be in the queue when symbol ``kL + L + U``
reaches the generator. That symbol is presented at the earliest ``U + 1``
cycles after the last symbol of the sub-block. The generator decides a
sub-block's start while its first symbol is still at the input and registers
an incoming state for a cycle, so a state must be queued two cycles before
that symbol enters, and the sum below may reach ``U - 1`` = 95 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - phase generator, ``in_valid`` to ``angle_valid``
     - 3
   * - tentative path, ``TENTATIVE_LATENCY`` in ``pnt_pkg``, with the
       two-stage slicer
     - 29
   * - builder, ``path_valid`` of the last symbol to the solver start
     - 8
   * - solver
     - 38
   * - predictor, to the state queued
     - 6
   * - total
     - 84

With 11 cycles to spare, the tentative path may grow to 40 cycles. The
slicer took its second stage for the corner rule of 2048-QAM, and before it
the spare was 12 cycles. A
simulation assertion in the generator fires when a state comes later than
two cycles before the first symbol of its effect sub-block. Before the
generator took its decision a cycle ahead, and at the earlier ``U`` of 128,
a closed-loop simulation with no idle input cycles ran clean with a 74-cycle tentative path and fired the
assertion with a 75-cycle one. With its states delivered one cycle ahead
instead of two, the generator's testbench fires the assertion.

Resources and timing
--------------------

Out of context, the estimator alone was synthesized with
``synth_ecp5 -nowidelut -abc9`` and placed and routed by nextpnr-ecp5
(``--85k --package CABGA381 --speed 8 --out-of-context --placer static``,
84 MHz constraint). The target for a unit alone is about 112 MHz, a third
above ``dp_clk``, because the full device takes that margin back.

.. list-table::
   :header-rows: 1

   * - part
     - LUT4
     - of which carry
     - FF
     - multipliers
   * - builder
     - 5690
     - 3464
     - 6046
     - 16
   * - solver with five dividers
     - 2695
     - 996
     - 1384
     - 2
   * - predictor
     - 1055
     - 772
     - 1160
     - 0
   * - phase generator
     - 1655
     - 308
     - 1573
     - 0
   * - estimator
     - 11095
     - 5540
     - 10163
     - 18

No EBR is used. The phase generator's figure includes 144 LUTs of
distributed RAM for the centre phases. The placed and routed estimator
reached 124.0 MHz against the 84 MHz constraint. Its worst path runs from
the solver's normalization shift to the saturation of ``bd``, 5.09 ns of its
8.06 ns in routing. Against a 112 MHz constraint the same tree reached 102.5
and 110.2 MHz on seeds 1 and 2. The solver then got a three-step registered
shift with saturation by bit tests and single carry chains for ``schur`` and
``nu``, and the phase generator a start decision taken a cycle ahead with an
enable and select flip-flop for each queue entry, and the estimator reached
130.7 and 148.6 MHz with its worst path in the builder's multipliers. The
resource table is from before these changes, which add about 230 flip-flops
to the solver and 255 to the generator. With pilot training in the builder, the estimator alone reached 148.8 MHz
on seed 1 against a 112 MHz constraint (``FREQ=112 flow/ooc_estimator.sh``),
where the tree before it reached 130.7 MHz with the same script and seed.
An earlier run, with the level products in sign and magnitude, reached
116.2 MHz with its worst path in the control of the update queue. The estimator alone exceeds the 9,500 LUTs that the
plan gives the builder, solver, predictor and acquisition together, and the
LUT products of the builder are most of it.
