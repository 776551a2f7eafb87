Rotators, equalizer and tentative path
======================================

The tentative path turns every input vector into decisions for the phase
loop. It registers the vector, turns the two antenna-0 streams by the angle of
``d``, runs the 4x4 equalizer, turns ``u`` and ``p0`` of each stream by the
angle of its transmit antenna, slices, and forms the error against the
decision or the known point. It never stalls. A vector entering on a cycle
with ``in_valid`` leaves exactly ``LATENCY`` cycles later, and every other
input travels with it. The arithmetic is the one in the datapath arithmetic
chapter, so the outputs match the C++ model bit for bit.

.. list-table:: Pipeline of ``pnt_tentative_path``
   :header-rows: 1

   * - stage
     - cycles
     - work
   * - input
     - 1
     - registers for the vector, angles, known flags, mode, tag and valid
   * - receive rotators
     - 10
     - ``rot_12`` of streams 0 and 1 by ``angle_d``, streams 2 and 3 delayed
   * - equalizer
     - 5
     - ``u`` and ``p0`` of the four streams
   * - transmit rotators
     - 10
     - ``rot_16`` of ``u`` and ``p0`` by ``angle_t0`` or ``angle_t1``
   * - slicer
     - 2
     - levels of ``y`` in the current mode, the corner rule of the cross in
       the second cycle
   * - error
     - 1
     - known-point substitution and ``e = y - 256 a``
   * - total
     - 29
     - ``TENTATIVE_LATENCY`` in ``pnt_pkg``

Rotator
-------

``pnt_rotator_bank`` turns ``VECTORS`` complex inputs by one angle. Its
vectors share one angle path, which is why the tentative path turns ``u`` and ``p0`` of both streams of an
antenna in one bank of four. The quadrant turn takes the first cycle. The
residue ``z`` then runs one stage ahead of the vectors and hands each vector
stage its two rotation directions from registers, one pair for each vector,
so a vector stage holds only its two chained adders and no direction register
reaches across the bank. ``X`` and ``Y`` are ``WIDTH + 4`` bits wide, which
covers the CORDIC gain of 1.65 on a vector of length ``sqrt(2) 2^(WIDTH+1)``.
The residue after iteration ``i`` fits ``20 - i`` bits, and its adders are cut
to that width.

An add-or-subtract chosen per cycle costs yosys either two carry chains and a
multiplexer or an exclusive-or LUT in front of every bit. ``pnt_add_subtract``
therefore places the CCU2C chain itself, with the select on the C input of
every LUT, where ``a ^ b ^ subtract`` costs nothing. The carry-in comes from
an extra low bit that adds ``subtract + subtract``, because a chain fed from
the fabric costs nextpnr an extra slice. A select that subtracts when low
(``SUBTRACT_LEVEL = 0``, used for the residue, which subtracts when its sign
bit is clear) is inverted inside the same LUTs, so no inverter LUT sits on the
select. The chain saves about a third of the rotator's LUTs. Simulation uses
the behavioural branch, and the ``equiv-paths`` check proves the two branches
equal.

The gain correction ``(X * 39797 + 2^17) >> 18`` uses
``39797 = 17 (1 + 4 * 9 * 65)``, so four adders and an increment for the
rounding bit form it in two stages. No multiplier is used.

.. list-table:: Ports of ``pnt_rotator_bank``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - ``dp_clk``
   * - ``angle``
     - 16
     - in
     - angle, one turn is 2^16
   * - ``in_i[VECTORS]``, ``in_q[VECTORS]``
     - ``WIDTH``
     - in
     - vectors to turn
   * - ``out_i[VECTORS]``, ``out_q[VECTORS]``
     - ``WIDTH + 1``
     - out
     - turned vectors, ``ROTATOR_LATENCY`` (10) cycles later

Equalizer
---------

Each complex product ``(a + jb)(c + jd)`` of a coefficient and a receive
stream takes three multipliers, ``k1 = c (a + b)``, ``k2 = a (d - c)`` and
``k3 = b (c + d)``, with ``re = k1 - k3`` and ``im = k1 + k2``. The sums of the
17-bit coefficient parts stay within 18 bits and those of the 13-bit stream
parts within 14, so every operand fits an 18x18 signed multiplier and the
equalizer uses 48 of them. The pipeline forms the operand sums in the fabric,
multiplies, forms the complex parts, adds the two products of each receive
antenna into ``P0`` and ``P1`` and their total ``P0 + P1`` in the same
stage, and rounds. ``p0`` is rounded from ``P0`` alone and ``u`` from the
total. The total is added a stage early, so that the output stage holds only
the rounding and saturation and not a third carry chain. With ``PARTIAL = 0`` the ``p0`` outputs are
zero and their logic is removed.

Yosys maps a product to MULT18X18D without the cell's own registers, and
nextpnr then places the fabric registers around it up to 46 columns away.
``pnt_multiply`` therefore places the cell with its input and output registers
on CLK0, which removes the multiplier's 3.1 ns from every fabric path. Its
behavioural branch has the same two registers.

The rounding ``sat_16((P + 2048) >> 12)`` adds the rounding bit (bit 11 of
``P``) to the low 16 bits of ``P >> 12`` only. Overflow is read from the bits
above them and from the carry into bit 15, so no adder spans the whole sum.
The ``coef`` and ``z`` inputs should come straight from registers, because the
operand adders sit between them and the multiplier registers.

.. list-table:: Ports of ``pnt_equalizer``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``coef``
     - 544
     - in
     - ``W`` packed as in the unit interfaces chapter
   * - ``z_i[4]``, ``z_q[4]``
     - 13
     - in
     - receive streams after the receive rotators
   * - ``u_i[4]``, ``u_q[4]``
     - 16
     - out
     - equalized streams, ``EQUALIZER_LATENCY`` (5) cycles later
   * - ``p0_i[4]``, ``p0_q[4]``
     - 16
     - out
     - antenna-0 partial sums, zero when ``PARTIAL = 0``

Slicer
------

``pnt_slicer`` decides one stream, both parts at once, because the corner
rule of the 2048-QAM cross needs them together. Everything that depends on
the mode comes from the mode table in ``pnt_pkg`` (``outer_level``,
``known_level`` and ``cross_mode``), which is the table of the datapath
arithmetic chapter.

The first cycle slices each part alone. The level
``clamp(2 (v >> 9) + 1, -O, O)`` equals ``2 c + 1`` with ``c = v >> 9``
clamped to ``-(O + 1) / 2`` and ``(O - 1) / 2``, and the index is
``c + (O + 1) / 2``. Both bounds come from a table indexed by the mode, so
nothing but one compare per bound lies between the mode and the result. Each
slicer registers its bounds, outer level, outer index, the two indices of the
edge level and the cross flag from the table a cycle ahead, so the mode comes
one cycle before its value. A part then passes one carry chain (both bound
compares and the index subtract side by side, on offset binary) and two LUT
levels. Idle (code 0) folds into the bounds and gives level and index zero.
For 16-QAM, ``v = -700`` gives ``c = -2``, level -3 and index 0, and
``v = 5000`` is clamped to ``c = 1``, level 3 and index 3.

Beside the part slicing, the first cycle registers the true magnitude ``|v|``
of each part (17 bits unsigned, so that -2^16 keeps its magnitude), the edge
level of 31 with the sign of the part and its index (39 or 8 in 2048-QAM),
and a corner flag. The flag is set in a cross mode when both coarse values lie
outside -16 to 15, that is when both levels are beyond 31. The clamp at 47
never moves a level across that line, so the flag needs no clamped level.

The second cycle compares the two magnitudes in one carry chain. On a corner
the part of smaller magnitude takes the edge level and its index, and on equal
magnitudes I keeps its level. The levels stay on the constellation, and the
label is still ``{I index, Q index}`` in 12 bits. With ``v_I = 9300`` and
``v_Q = -9300`` in 2048-QAM both parts slice to 37 and -37 alone, the
magnitudes are equal, and the result is level (37, -31) with indices 42 and 8.

The tentative path takes the known point from ``known_level``, not from the
slicer, so in 2048-QAM its pilots are at 39 while the clamp is at 47.

.. list-table:: Ports of ``pnt_slicer``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``mode``
     - 3
     - in
     - mode code of the mode table, one cycle ahead of the values
   * - ``value_i``, ``value_q``
     - 17
     - in
     - the two parts of ``y``
   * - ``level_i``, ``level_q``
     - 7
     - out
     - odd decision levels, a point of the constellation,
       ``SLICER_LATENCY`` (2) cycles later
   * - ``index_i``, ``index_q``
     - 6
     - out
     - label indices

Known symbols
-------------

``pnt_known_symbols`` gives the known flag and the QPSK signs of the four
streams at a frame offset, one cycle later. Every frame carries the same
preamble and pilots, so the PRBS15 sequence is expanded at elaboration into a
96-entry table for the preamble (with the negated fourth repetition and the
Hadamard signs applied) and a 128-entry table for the pilot vectors. The
parameters ``FRAME`` and ``SUBBLOCK`` default to ``N`` and ``L``, and ``L``
must be a power of two.

.. list-table:: Ports of ``pnt_known_symbols``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``offset``
     - ``log2(FRAME)``
     - in
     - symbol offset in the frame
   * - ``known``
     - 1
     - out
     - preamble or pilot symbol
   * - ``known_i_negative[4]``, ``known_q_negative[4]``
     - 1
     - out
     - sign of each part, 1 for negative, zero when not known

Tentative path
--------------

The ports are those of the unit interfaces chapter, with ``rst`` added. The
reset is asserted asynchronously and clears the valid pipeline, so
``out_valid`` stays low until the first vector after the reset has gone
through. The data registers have no reset.

Every input belongs to the vector it arrives with. The angles, the known
flags, the mode and the tag are delayed with the vector to where they are
used. ``W`` is 544 bits, and a delay line for it would cost 5,440 registers,
so the path holds the newest ``W`` and moves it to the equalizer when the
first vector that came with it arrives there. ``W`` may therefore change at
most once in any ``ROTATOR_LATENCY`` cycles. A parameter set changes at a
block boundary, thousands of cycles apart, and the RTL reports an
error in simulation if the rule is broken. The path registers ``W`` twice
and finds a change four cycles late through registered compares of 8-bit
groups between the two copies and two registered stages of their OR, because
a single 544-bit compare spans the die and a compare on the input would sit
behind the datapath's set multiplexer. The load countdown is four cycles
shorter to match, and four kept enable flip-flops load a quarter of ``W``
each.
The ``W`` presented during and just after a reset is used at once.

Resources
---------

Counts are from yosys ``synth_ecp5 -nowidelut`` of each unit alone. A CCU2C
fills two LUT positions, so the LUT column is LUT4 plus twice CCU2C.

.. list-table::
   :header-rows: 1

   * - unit
     - LUTs
     - registers
     - multipliers
   * - ``pnt_rotator_bank``, 12 bits, 1 vector (``pnt_rotator``)
     - 936
     - 468
     - 0
   * - ``pnt_rotator_bank``, 16 bits, 1 vector (``pnt_rotator``)
     - 1,106
     - 556
     - 0
   * - ``pnt_rotator_bank``, 12 bits, 2 vectors
     - 1,680
     - 830
     - 0
   * - ``pnt_rotator_bank``, 16 bits, 4 vectors
     - 3,849
     - 1,906
     - 0
   * - ``pnt_equalizer``, ``PARTIAL = 1``
     - 2,824
     - 1,808
     - 48
   * - ``pnt_equalizer``, ``PARTIAL = 0``
     - 2,536
     - 1,680
     - 48
   * - ``pnt_slicer``, one stream
     - 235
     - 151
     - 0
   * - ``pnt_known_symbols``
     - 239
     - 9
     - 0

A 16-bit rotator costs about 1,100 LUTs, against 700 in the plan's estimate.
Fourteen iterations on two 20-bit parts are 560 adder bits before the gain
and the angle path, so the estimate cannot be met with this arithmetic.

The stream slicer holds 42 carry cells, eight for the bounds and the index
of each part as before and 26 for the two magnitudes and their compare. The
two part slicers it replaced took 120 LUTs and 96 registers together.

The whole tentative path takes 13,555 LUTs (5,943 of them carry cells, each
counted twice), 11,204 registers and 48 multipliers, 403 LUTs and 377
registers more than with the one-stage slicer. Placed and routed alone on
seed 1 against the 84 MHz clock it reached 144.1 MHz, against 146.7 MHz
before the change (ooc-paths runs 7 and 8), and the out-of-context run record
gives the runs that led there. Timed again against a third above
``dp_clk``, the tentative path reached 113.2 and 104.2 MHz on seeds 1 and 2
and the final path 100.0 and 97.0 MHz, with the mode's bound arithmetic in
front of the clamp as the worst path of each. With the slicer's own bound
registers, the per-vector direction registers and the split ``W`` enables,
they reached 146.7 and 157.8 MHz and 159.6 and 159.3 MHz, and the worst path
of each is now the equalizer's round and saturate (two carry chains in
series). With the two-stage slicer the final path reached 146.7 MHz on seed
1, against 159.6 MHz before, with the same worst path (ooc-paths runs 7 and
8).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - in CI
     - what it does
   * - ``lint-paths``
     - yes
     - Verilator ``-Wall`` on every unit here, and again with ``SYNTHESIS``
       defined against the cell interfaces, with the waivers in
       ``mk/paths.vlt``
   * - ``equiv-paths``
     - yes
     - proves the CCU2C chain of ``pnt_add_subtract`` equal to its
       behavioural branch at widths 9 and 20, with the cell models of the
       installed yosys
   * - ``ooc-paths``
     - no
     - out-of-context synthesis, placement and routing of the tentative and
       the final path on seeds 1 and 2 at 84 MHz, failing below 84 MHz or
       with any multiplier outside the equalizer

Synthesis reads the cell interfaces of ``flow/ooc_paths_blackboxes.sv`` with
``read_slang --blackboxed-module CCU2C --blackboxed-module MULT18X18D``,
because read_slang cannot pass parameters to the cells that yosys loads.
The register behaviour of MULT18X18D is taken from the ECP5 sysDSP usage guide
and is not simulated, because yosys ships no model of the cell.
