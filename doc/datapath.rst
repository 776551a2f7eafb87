Datapath arithmetic
===================

This chapter fixes every width, rounding and saturation that the C++ model and
the RTL share. Both implement exactly these integer steps, so the RTL matches
the model bit for bit whatever its pipelining. The model computes in 64-bit
integers and the RTL must be wide enough that no intermediate value below
overflows, except where a wrap modulo 2^32 or 2^16 is stated.

Notation
--------

``>>`` is an arithmetic shift right, which rounds toward minus infinity.
``trunc(a / b)`` is integer division rounded toward zero (C++ ``/``).
``sat_k(v)`` clamps ``v`` to the signed ``k``-bit range
``[-2^(k-1), 2^(k-1) - 1]``. ``bitlen(v)`` is the number of bits of the
unsigned value ``v`` (``bitlen(0) = 0``, ``bitlen(1) = 1``). ``wrap32(v)`` is
``v`` modulo 2^32 read as a signed 32-bit value. Complex values are pairs of
integers (I, Q) and every operation applies to both parts unless stated.

Streams and phases
------------------

Stream index 0 is antenna 0 H, 1 is antenna 0 V, 2 is antenna 1 H and 3 is
antenna 1 V. The same index names the receive stream ``r`` and the transmit
stream ``s``. The antenna of a stream is its index shifted right by one.
Receive link A carries receive antenna 0 and link B receive antenna 1.

Receive antenna 1 is the phase reference. Its whole receive phase is carried
in both transmit phases, so the loop tracks three angles:

* ``d``, receive antenna 0 minus receive antenna 1;
* ``t0`` and ``t1``, transmit antenna 0 and 1, each plus receive antenna 1.

The path from transmit antenna ``b`` to receive antenna ``a`` is rotated by
``t_b`` when ``a = 1`` and by ``d + t_b`` when ``a = 0``. A change of
``(c, c, -c, -c)`` in the four oscillator phases (receive 0, receive 1,
transmit 0, transmit 1) leaves ``d``, ``t0`` and ``t1`` unchanged, and this is
the only direction the loop cannot see. A rotation common to all four paths
moves ``t0`` and ``t1`` together and is tracked. Each of the three angles is a
single angle, so it may wrap freely and no half-angle is ever formed.

Phases are unsigned 32-bit fractions of a turn (one turn is 2^32). Frequencies
are signed 32-bit values in turns per symbol with the same scale. A rotator
angle is 16 bits, one turn being 2^16. A phase ``p`` becomes the angle that
removes it by

.. code-block:: none

   derot(p) = (-((p + 2^15) >> 16)) mod 2^16

Input symbols
-------------

Every receive stream delivers 12-bit two's complement I and Q per symbol. The
datapath takes a vector of four such symbols, one per stream, whenever both
receive links have one.

Rotator
-------

``rot_w(x, a)`` turns the complex ``w``-bit input ``x`` by ``+a`` (``a``
unsigned 16-bit angle) and returns ``w + 1`` bits. It is a 14-iteration CORDIC
with a quadrant pre-rotation and a gain correction, and it uses no multiplier.

#. ``q = ((a + 8192) >> 14) & 3`` and ``r = a - 16384 q`` taken modulo 2^16
   as a signed 16-bit value, so ``-8192 <= r <= 8191``.
#. Quadrant turn: for ``q`` = 0, 1, 2, 3 the vector ``(x1, y1)`` is
   ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` and ``(y, -x)``.
#. ``X0 = x1 << 2``, ``Y0 = y1 << 2`` and ``z0 = r << 4`` (angle unit 2^-20
   turn).
#. For ``i`` = 0 to 13, with the table ``A`` below: if ``z_i >= 0`` then
   ``X = X - (Y >> i)``, ``Y = Y + (X >> i)``, ``z = z - A_i``, otherwise
   ``X = X + (Y >> i)``, ``Y = Y - (X >> i)``, ``z = z + A_i`` (both updates
   use the values before the iteration).
#. ``out = (X14 * 39797 + 2^17) >> 18`` and the same for ``Y14``.

``A = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
81, 41, 20``, which is ``round(2^20 atan(2^-i) / 2 pi)``, and 39797 is
``round(2^16 / G)`` with ``G = 1.64676025`` the gain of 14 iterations. The
output magnitude stays below ``2^w`` in every part, so the result needs no
saturation. ``rot_12`` and ``rot_16`` are the two sizes in use.

Equalizer
---------

``W`` holds 16 complex coefficients ``W[s][r]``, each part 17-bit signed with
12 fractional bits (range -16 to +16). The controller writes ``W`` scaled so
that one constellation level of the equalized output is 256 (8 fractional
bits). Receive streams 0 and 1 (antenna 0) enter as the 13-bit outputs of
their rotators, and streams 2 and 3 (antenna 1) enter unrotated,
sign-extended to 13 bits. For each transmit stream ``s``:

.. code-block:: none

   P0 = W[s][0] z0 + W[s][1] z1        (exact complex products)
   P1 = W[s][2] z2 + W[s][3] z3
   u  = sat_16((P0 + P1 + 2048) >> 12)
   p0 = sat_16((P0 + 2048) >> 12)

The tentative equalizer returns ``u`` and ``p0``. The final equalizer returns
``u`` only. How each complex product is formed (three multipliers or four) is
free, because the sum is exact.

Transmit rotators
-----------------

Stream ``s`` belongs to transmit antenna ``b = s >> 1`` and is turned by
``derot(t_b)``:

.. code-block:: none

   y = rot_16(u,  derot(t_b))      17-bit
   g = rot_16(p0, derot(t_b))      17-bit, tentative path only

``g`` is the antenna-0 partial sum in the transmit frame, which is the
regressor for ``d``.

Slicer and labels
-----------------

The slicer mode is a 3-bit code, and every quantity that depends on it comes
from the mode table below, in the model and the RTL alike. Code 0 is idle.
The outer level ``O`` is the largest level on each axis and the slicer's
clamp. The known level ``K`` is the level of the preamble and pilot points.
``Es`` is the mean energy of the constellation in level^2, averaged over its
points.

.. list-table::
   :header-rows: 1

   * - code
     - constellation
     - outer level ``O``
     - known level ``K``
     - cross
     - ``Es``
     - known-point energy over ``Es``
   * - 0
     - idle
     - 0
     - 0
     - no
     - 0
     -
   * - 1
     - 4-QAM
     - 1
     - 1
     - no
     - 2
     - 1.00
   * - 2
     - 16-QAM
     - 3
     - 3
     - no
     - 10
     - 1.80
   * - 3
     - 64-QAM
     - 7
     - 7
     - no
     - 42
     - 2.33
   * - 4
     - 256-QAM
     - 15
     - 15
     - no
     - 170
     - 2.65
   * - 5
     - 1024-QAM
     - 31
     - 31
     - no
     - 682
     - 2.82
   * - 6
     - 4096-QAM
     - 63
     - 63
     - no
     - 2730
     - 2.91
   * - 7
     - 2048-QAM
     - 47
     - 39
     - yes
     - 1322
     - 2.30

Levels are the odd integers from ``-O`` to ``O``. In the square modes every
pair of levels is a point. 2048-QAM is the cross: the 48 x 48 square with the
four 8 x 8 corners removed, so no point has both ``|I|`` and ``|Q|`` of 33 or
more. It has 2304 - 256 = 2048 points and a peak energy of 3170 at
``(47, 31)``.

Each part ``v`` of ``y`` is sliced alone first:

.. code-block:: none

   level = clamp(2 (v >> 9) + 1, -O, O)
   index = (level + O) >> 1

In the cross, a value whose two levels both have a magnitude of 33 or more
lies in a removed corner. The part of larger magnitude then keeps its level
and index, and the other part is set to level 31 with the sign of its own
value (index 39 for +31 and 8 for -31). Magnitudes are compared on the
values, not on the levels, as ``|v|`` in 18 bits, because point ``l`` lies
at ``v = 256 l``. Moving a part from its own level to 31 costs more the
larger its magnitude, also beyond the clamp, so keeping the larger part
gives the exact nearest point of the cross. Where ``|v_I| = |v_Q|`` both
choices are equally near, and I keeps its level. A few examples in
2048-QAM, with values in units of 256 (one level):

.. list-table::
   :header-rows: 1

   * - ``v_I / 256``, ``v_Q / 256``
     - levels alone
     - decision
   * - 40.2, 10.0
     - 41, 11
     - (41, 11), not a corner
   * - 40.2, 35.6
     - 41, 35
     - (41, 31)
   * - 35.6, -40.2
     - 35, -41
     - (31, -41)
   * - 36.33, -36.33 (``v_I = 9300``, ``v_Q = -9300``)
     - 37, -37
     - (37, -31), the tie keeps I
   * - 36.0, -36.004 (``v_I = 9216``, ``v_Q = -9217``)
     - 37, -37
     - (31, -37), Q is larger by one
   * - 60.0, 55.0
     - 47, 47
     - (47, 31), beyond the clamp on both axes

The 12-bit label is ``{I index, Q index}``, each index in six bits with the
unused high bits zero, I in bits 11:6. In 2048-QAM the indices run from 0 to
47, and no label has both indices outside 8 to 39, because those are the
removed corners. The decoder maps points to bits, so the processor holds no bit map.

Known symbols (preamble and pilots) are the QPSK points ``(+-K, +-K)`` in
levels. In the square modes they sit at the outer corner. In 2048-QAM they sit
at ``(+-39, +-39)``, the largest QPSK point inside the peak radius of the
cross, which is not a constellation point. On a known symbol the estimator
uses the known point in place of the decision.

Error
-----

With ``a`` the decision or known point in levels:

.. code-block:: none

   e = y - 256 a          18-bit

Normal equations
----------------

Sub-block ``k`` is the ``L`` symbols ``kL`` to ``kL + L - 1`` counted from the
frame start. Over its symbols and all four streams, with ``b = s >> 1``, the
builder sums exactly:

.. code-block:: none

   A_b += a.I^2 + a.Q^2
   C_b += a.I g.I + a.Q g.Q
   B_b += a.I e.Q - a.Q e.I
   Ad  += g.I^2 + g.Q^2
   Bd  += g.I e.Q - g.Q e.I

The products with ``a`` are small-integer products and are built in LUTs. The
products of ``g`` with itself and with ``e`` (four per stream, 17 x 18 bits)
take the 16 multipliers.

Solver
------

Once per sub-block the solver forms the increments of ``d``, ``t0`` and
``t1`` against the phases the sub-block was rotated with, in units of 2^-16
radian:

.. code-block:: none

   sh = max(-8, bitlen(A_0 + A_1) - 16)
   a_b = max(1, A_b >> sh)                   (A_b << -sh when sh < 0)
   c_b = sat_18(C_b >> (8 + sh))
   t_b = sat_18(B_b >> (8 + sh))
   ad  = max(1, sat_18(Ad >> (16 + sh)))
   bd  = sat_18(Bd >> (16 + sh))

   g_b = sat_18(trunc((c_b 2^16) / a_b))
   h_b = sat_18(trunc((t_b 2^16) / a_b))
   sc  = max(1, ad - ((c_0 g_0) >> 16) - ((c_1 g_1) >> 16))
   nu  = bd - ((c_0 h_0) >> 16) - ((c_1 h_1) >> 16)
   dd  = sat_18(trunc((nu 2^16) / sc))
   dt_b = sat_18(h_b - ((g_b dd) >> 16))

The shift ``sh`` is negative for small sums (4-QAM gives ``A_0 + A_1`` of 256
at ``L = 32``), so the operands keep 16 bits of precision in every mode. The
shifts ``8 + sh`` and ``16 + sh`` are never negative.

This is the closed-form solution of the 3x3 system with the arrow shape
``[A_0 0 C_0; 0 A_1 C_1; C_0 C_1 Ad]``, normalized to 18-bit operands so that
two multipliers and a sequential divider serve it over a sub-block. An
increment becomes a phase step by

.. code-block:: none

   step = (increment * 10430) mod 2^32       (10430 = round(2^16 / 2 pi))

The absolute estimate of sub-block ``k`` is ``m = p_c + step`` (mod 2^32) for
each of the three angles, where ``p_c`` is the phase that the symbol at
``kL + L/2`` was rotated with.

Predictor
---------

The predictor is an alpha-beta tracker per angle, with state phase ``th``
(the phase at the centre of the last sub-block) and frequency ``w``, and gain
shifts ``KA`` and ``KB``. On the absolute estimate ``m`` of sub-block ``k``:

.. code-block:: none

   pr = th + w L                          (mod 2^32)
   ep = wrap32(m - pr)
   th = pr + (ep >> KA)                   (mod 2^32)
   w  = clamp(w + (ep >> KB), -2^27, 2^27 - 1)

The predictor works only on absolute estimates, so a correction is never
counted twice however long the loop delay is.

The new state takes effect at the fixed symbol index ``kL + L + U``. That
symbol is rotated with ``th + w (L/2 + U)`` and every later symbol with the
previous phase plus ``w``, until the next state takes effect. ``U`` is a
multiple of ``L`` chosen above the worst-case cycle latency of the loop, and
because symbols arrive at most one per cycle, idle cycles never move the index.

When acquisition starts the loop at a sub-block boundary ``n0`` with phase
``p`` and frequency ``w`` (within the clamp range) for each angle, symbol
``n0`` is rotated with ``p``, every later symbol with the previous phase plus
``w`` until the first update takes effect, and the predictor starts from
``th = p - w L/2`` and ``w``.

Smoother
--------

The smoother keeps, for every sub-block, the absolute estimate ``m_j`` and the
predictor state ``(th_j, w_j)`` after its update. For block ``B`` it runs a
backward alpha-beta pass with its own gain shifts ``KSA`` and ``KSB`` over the sub-blocks ``j`` from
``jhi = (B N + N + D) / L - 1`` down to ``jlo = B N / L - 1``:

.. code-block:: none

   tb = th_jhi, wb = w_jhi, s_jhi = th_jhi
   for j = jhi - 1 down to jlo:
       pr = tb - wb L
       ep = wrap32(m_j - pr)
       tb = pr + (ep >> KSA)
       wb = clamp(wb - (ep >> KSB), -2^27, 2^27 - 1)
       s_j = th_j + (wrap32(tb - th_j) >> 1)

Symbol ``o`` of the block (``0 <= o < N``) lies between the centres of
sub-blocks ``k = (o - L/2) >> log2(L)`` and ``k + 1`` (relative to the block,
``-1 <= k < N/L``) and is rotated with

.. code-block:: none

   i = o - (k L + L/2)
   p = s_k + ((wrap32(s_(k+1) - s_k) * i) >> log2(L))     (mod 2^32)

for each of the three angles. A block whose sub-block ``jlo`` has no estimate,
because the loop started inside it, is output invalid.

Final path
----------

The final path reads each stored input vector ``N + D + S`` symbols after it
was written and applies the tentative path's steps with the smoothed phases
and the parameter set of its block: ``rot_12`` on streams 0 and 1 by
``derot(d)``, the equalizer's ``u``, ``rot_16`` by ``derot(t_b)`` and the
slicer. Only data symbols leave, each with its label, a valid bit and a frame
start bit on the first data symbol of the frame. A symbol that leaves invalid
carries label zero and a clear frame start bit. Ahead of each block's first
data symbol the final path also sends one header entry per stream,
``{mode, 0, block[7:0]}``, formed when it loads the block's parameter set at
offset 64 (link formats chapter).

Air frame
---------

A frame is ``N`` symbols (4096 in the product) and coincides with a buffer
block. Symbols 0 to 63 are the repeated short sequence and 64 to 95 the pilots
that are orthogonal across the four transmit streams. From symbol 96 on, every
symbol whose index is a multiple of ``L`` is a pilot vector and the others
carry data. ``L`` divides 96, ``N`` and ``D``. At ``N = 4096`` and ``L = 32``
a frame has 96 preamble symbols, 125 pilot vectors and 3875 data symbols, an
overhead of 5.4%.

Known symbols
-------------

Every known symbol is a QPSK point whose signs come from one PRBS15 sequence
``c[n]``. The register starts at 0x1ACE and each step computes
``b = bit14 xor bit13``, shifts the register left by one with ``b`` entering
at bit 0 (keeping 15 bits), and outputs ``c[n] = b``. A pair of sign bits
``(c[i], c[i + 1])`` gives the I and Q signs, 1 meaning negative. For transmit
stream ``s`` at frame offset ``o``:

* ``o < 64`` (short sequence): ``j = o mod 16`` and the signs are
  ``c[2 (16 s + j)]`` and the next bit. The fourth repetition
  (``48 <= o < 64``) is negated, so the sequence reads ``q q q -q``.
* ``64 <= o < 96`` (orthogonal pilots): ``k = o - 64``, the signs are
  ``c[128 + 2k]`` and the next bit, common to all streams, and the point is
  multiplied by ``h_s[k mod 4]``, where the rows of the 4x4 Hadamard matrix are
  ``h_0 = ++++``, ``h_1 = +-+-``, ``h_2 = ++--`` and ``h_3 = +--+``.
* ``o >= 96`` and ``o mod L = 0`` (pilot vectors): ``p = (o / L) mod 128`` and
  the signs are ``c[192 + 8p + 2s]`` and the next bit.

Every frame repeats the same known symbols.

Signal quality
--------------

For every vector that the final path reads as part of a frame, at every
frame offset ``o`` from 64 to ``N - 1``, and for every stream ``s``, the
final path compares its slicer input ``y`` (the transmit rotator output,
17 bits) with the point ``a`` in levels. For a data symbol ``a`` is the level
pair that the slicer decides, cross rule included. For a known symbol it is
the known point ``(+-K, +-K)`` of the frame's mode, with the signs of that
offset and stream (Known symbols above), the same table that the tentative
path uses.

.. code-block:: none

   e    = y - 256 a                        per part, 18-bit
   c    = clamp(e, -511, 511)              per part
   term = c.I^2 + c.Q^2                    at most 2 x 511^2 = 522,242, 19 bits

   data_sum[s]  += term                    data symbol
   known_sum[s] += term                    known symbol

Both sums of every stream start from zero at each frame, offsets 0 to 63
add nothing, and the report takes them after the term of offset ``N - 1``.
The sums are exact unsigned integers and never saturate.

Counts and widths
~~~~~~~~~~~~~~~~~

From offset 64 on, a frame holds the 32 orthogonal pilots, ``(N - 96) / L``
pilot vectors and the data symbols between them, so

.. code-block:: none

   n_data  = (N - 96) (L - 1) / L
   n_known = 32 + (N - 96) / L

.. list-table::
   :header-rows: 1

   * - ``N``, ``L``
     - use
     - ``n_data``
     - largest data sum
     - ``n_known``
     - largest known sum
   * - 4096, 32
     - product
     - 3875
     - 2,023,687,750 (31 bits)
     - 157
     - 81,991,994 (27 bits)
   * - 1024, 32
     - top-level testbench, short frames
     - 899
     - 469,495,558 (29 bits)
     - 61
     - 31,856,762 (25 bits)
   * - 512, 32
     - final path unit testbench
     - 403
     - 210,463,526 (28 bits)
     - 45
     - 23,500,890 (25 bits)

Each sum is carried in a 32-bit register word, so every size above fits
with room to spare.

Clip bound
~~~~~~~~~~

Without a clip a single symbol could swamp the sum. A value of ``y`` near
its 17-bit limit against a 4096-QAM outer point gives a part error of about
82,000 and a square above 6 x 10^9, which alone overflows 32 bits. The
bound must lie between two limits.

* A correct decision on an inner level leaves each part within half a level
  spacing (256) of its point. A clip below 256 would therefore cut errors of
  correct decisions and bias the data figure even where the slicer makes no
  error. At 256 or above it acts only on wrong decisions and on parts
  beyond the outer level.
* The data sum must fit 32 bits, ``3875 x 2 c^2 < 2^32``, so ``c <= 744``.

The known sum sees the whole noise, because it has no decisions, so its
clip must stay clear of the noise at the lowest Es/N0 at which the known
figure is still read. We take 6 dB below the 4-QAM operating point, 5.8 dB.
There ``Es = 2`` level^2, ``N0 = 2 / 10^0.58 = 0.526`` level^2 and the
noise per part is ``sigma^2 = N0 / 2 = 0.263`` level^2, so ``sigma`` is 0.513
level or 131.3 in units of ``y``. A clip at ``c = 511`` lies at 3.89
``sigma``, and a Gaussian part clipped there loses
``2 (c phi(c) + (1 - c^2) Q(c)) = 1.9 x 10^-4`` of its power (``c`` in units
of ``sigma``), which moves the known figure by 0.001 dB, well within
0.02 dB. A clip at 256 (1.95 ``sigma``) would lose 8.9%, or 0.40 dB.
Every other mode has a smaller ``sigma`` in levels at its own operating
point. We chose 511 = 2^9 - 1 within these limits because the clipped
magnitude then has 9 bits, each square 18 bits and the term 19 bits.

Squares
~~~~~~~

Every vector needs eight squares, I and Q of four streams. The final path's
48 multipliers take the 48 sites of row 10 between columns 13 and 119
(floorplan chapter), and the row's other 4 sites cannot hold eight squarers.
Squarers mapped to ``MULT18X18D`` would land on rows 34 and 58 beside the
decision-directed loop, where routing is tightest, and the anchor script
stops on a final-path multiplier for which it has no site. Each square of a
9-bit magnitude is therefore built in LUTs, and the final path keeps its 48
multipliers.

Es/N0 from a sum
~~~~~~~~~~~~~~~~

One level is 256 in units of ``y``, so a sum of ``n`` terms estimates the
noise power per complex symbol as

.. code-block:: none

   N_est = sum / (65536 n)                            level^2
   Es/N0 = 10 log10(Es_mode x 65536 x n / sum)        dB

with ``n`` the count of the sum (``n_data`` or ``n_known``) and ``Es_mode``
the mean energy of the report's mode from the mode table. Both figures are
quoted against ``Es_mode``, not against the energy of the known points, so
the data and the known figure read the same noise on one scale. A sum of
zero reads as the ceiling of the measure, the figure of a sum of one,
``10 log10(Es_mode x 65536 x n)``. At product size that is 87.1 dB for the
data figure of 4-QAM and 118.4 dB for that of 4096-QAM, and 73.1 and
104.5 dB for their known figures, far above any figure that the loop's
phase error allows.

For Gaussian noise every term is exponentially distributed, so a sum of
``n`` terms has a standard deviation of ``1 / sqrt(n)`` of its mean. One
frame's data figure therefore scatters by 1.6% (0.07 dB) and its known
figure by 8.0% (0.33 dB) per stream at product size, and by 0.14 and
0.52 dB at the testbench's short frames.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - product value
     - meaning
   * - ``N``
     - 4096
     - frame and block length in symbols
   * - ``L``
     - 32
     - sub-block length and pilot spacing
   * - ``D``
     - 256
     - smoother look-ahead in symbols
   * - ``U``
     - 96
     - update index after the end of a sub-block, in symbols
   * - ``S``
     - 768
     - smoother processing allowance in symbols
   * - ``KA``, ``KB``
     - 1, 11
     - predictor gain shifts
   * - ``KSA``, ``KSB``
     - 1, 11
     - smoother gain shifts

``U`` is the smallest multiple of ``L`` above the loop's worst-case latency of
84 cycles, which includes the second slicer stage that the cross rule takes
(estimator chapter, loop latency). The gains come from the loop and error-rate runs of the model,
and ``KA = 1`` from its pull-in runs (run model-limits), because with
``KA = 0`` the four sub-block chains of the loop share only the frequency
term and acquisition failed some runs even without an offset.
