Units and their interfaces
==========================

The datapath is a set of fixed-latency pipelines in ``dp_clk``. Data moves on
every cycle and a valid bit marks the cycles that carry a symbol vector, so
nothing in the datapath stalls or applies backpressure. A unit's latency is a
``localparam`` named ``LATENCY`` and is also listed in ``pnt_pkg``. The
arithmetic inside each unit is the one in the datapath arithmetic chapter, and
each unit has a C++ counterpart in ``model/`` with the same inputs and
outputs per symbol.

Packed formats
--------------

Complex values are carried as separate I and Q buses. Arrays over the four
streams are unpacked SystemVerilog arrays indexed by stream (``[4]``).
``W`` is one packed vector of 544 bits with coefficient ``W[s][r]`` part
``p`` (0 for I, 1 for Q) at bit ``((s * 4 + r) * 2 + p) * 17``.

A parameter set is ``W``, the reference angle table (four 16-bit angles, path
``(a, b)`` at bit ``(a * 2 + b) * 16``) and the slicer mode (3 bits, a code
of the mode table in the datapath arithmetic chapter).

Core units
----------

.. list-table::
   :header-rows: 1

   * - module
     - function
     - ports beyond ``clk``
   * - ``pnt_rotator_bank``
     - ``rot_w`` of ``VECTORS`` inputs by one angle, parameters ``WIDTH``
       and ``VECTORS``
     - ``angle[16]``, ``in_i[VECTORS]``, ``in_q[VECTORS]`` (``WIDTH``),
       ``out_i[VECTORS]``, ``out_q[VECTORS]`` (``WIDTH + 1``)
   * - ``pnt_equalizer``
     - ``u`` and, with ``PARTIAL = 1``, ``p0``
     - ``coef[544]``, ``z_i[4]``, ``z_q[4]`` (13), ``u_i[4]``, ``u_q[4]``,
       ``p0_i[4]``, ``p0_q[4]`` (16)
   * - ``pnt_slicer``
     - levels and indices of one stream, with the corner rule of the cross
     - ``mode[3]``, ``value_i``, ``value_q`` (17), ``level_i``, ``level_q``
       (7), ``index_i``, ``index_q`` (6)
   * - ``pnt_tentative_path``
     - receive rotators, equalizer, transmit rotators, slicer, error
     - see below
   * - ``pnt_estimator``
     - normal-equation builder, solver, predictor, phase generator
     - see below
   * - ``pnt_block_buffer``
     - stores input vectors with flags, reads them ``N + D + S`` later
     - see below
   * - ``pnt_smoother``
     - backward pass and per-symbol interpolation
     - see below
   * - ``pnt_final_path``
     - receive rotators, equalizer, transmit rotators, slicer, labels and
       block headers
     - see below

Tentative path
--------------

On a cycle with ``in_valid``, the tentative path takes the input vector
``x_i[4]``, ``x_q[4]`` (12 bits), the three rotator angles ``angle_d``,
``angle_t0``, ``angle_t1`` (already ``derot`` of the applied phases), the
known-symbol flag ``known`` with the signs ``known_i_negative[4]`` and
``known_q_negative[4]``, the mode and ``W``, and a sideband ``in_tag`` of
``TAG_WIDTH`` bits that it passes through untouched. ``LATENCY`` cycles later
it presents ``out_valid``, ``out_tag``, the decision or known point
``level_i[4]``, ``level_q[4]`` (7 bits), the error ``error_i[4]``,
``error_q[4]`` (18 bits), the regressor ``g_i[4]``, ``g_q[4]`` (17 bits) and
the equalized output ``y_i[4]``, ``y_q[4]`` (17 bits).

Estimator
---------

The estimator holds the phase generator at the entry of the tentative path.
On each input symbol it gives the three angles for that symbol and keeps the
32-bit phases of the symbol at the centre of each sub-block. It takes the
tentative path's outputs, builds the normal equations over each sub-block,
solves them, runs the predictor and queues the new state to take effect at
index ``kL + L + U``. For every sub-block it also hands the smoother a record
``{k, m[3], th[3], w[3]}``. Acquisition loads the predictor state through a
load port, and a ``run`` input holds the loop idle until then.

Block buffer, smoother and final path
-------------------------------------

The block buffer writes each input vector with its flags (frame offset,
link epoch and validity) and reads the vector written ``N + D + S`` symbols
before. The smoother collects the estimator's records, runs the backward pass
of each block once its look-ahead is complete and serves the per-symbol
phases of the block that the final path is reading. The final path takes the
parameter set of that block from the queue and writes a header entry for the
block ahead of its labels.
