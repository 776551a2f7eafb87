Bit-exact model
===============

The model is a C++17 library, ``libpntmodel.a``, built from ``model/src``
with its headers in ``model/include/pnt``. Every receiver unit has a
function or a small class that computes exactly the integer steps of the
datapath arithmetic chapter, with the same inputs and outputs per symbol as
its RTL module. The receiver class composes these units at symbol level, so
the same code serves the RTL testbenches and the long error-rate runs. The
model keeps no global state, and two receivers fed the same vectors give the
same outputs.

The model has no notion of cycles. A unit is called once per symbol, and a
testbench matches its outputs to the RTL's by symbol, ``LATENCY`` cycles
later, or by the sub-block index carried in a record. Every model call checks
the widths of its inputs and throws ``std::out_of_range`` or
``std::logic_error`` rather than wrap silently, so a testbench that drives a
unit out of its range finds out at once.

Units
-----

.. list-table::
   :header-rows: 1

   * - RTL module
     - header
     - model call per symbol
   * - ``pnt_rotator_bank``
     - ``datapath.hpp``
     - ``rotate(x, angle, width)``
   * - ``pnt_equalizer``
     - ``datapath.hpp``
     - ``equalize(w_i, w_q, z)`` gives ``u`` and ``p0``
   * - ``pnt_slicer``
     - ``datapath.hpp``
     - ``slice(y, mode)`` gives both levels and indices of a stream
   * - ``pnt_tentative_path``
     - ``tentative_path.hpp``
     - ``tentative_path(in, w_i, w_q, mode)``
   * - ``pnt_estimator``
     - ``estimator.hpp``
     - ``Estimator::next_phases()``, then ``Estimator::accept(out)``
   * - ``pnt_smoother``
     - ``smoother.hpp``
     - ``Smoother::add(record)``, ``Smoother::phases(block, offset)``
   * - ``pnt_block_buffer``
     - ``final_path.hpp``
     - ``BlockBuffer::write(entry)``
   * - ``pnt_final_path``
     - ``final_path.hpp``
     - ``final_labels(x, phases, w_i, w_q, mode)``

``pnt/model.hpp`` includes all of them. The estimator's steps are also free
functions (``NormalEquations::add``, ``solve``, ``phase_step``, ``predict``),
and ``solve`` returns every intermediate of the closed-form solution
(``sh``, ``a_b``, ``c_b``, ``t_b``, ``ad``, ``bd``, ``g_b``, ``h_b``, ``sc``,
``nu``), so a sequential RTL solver can be compared step by step. The
known-symbol flags and signs of a frame offset come from ``known_vector``,
which uses the air frame of the far-end modulator model, so both ends share
one PRBS15 table.

A Verilator testbench includes ``pnt/model.hpp``, adds ``model/include`` to
its include path and links ``build/model/libpntmodel.a``, which
``make model-library`` builds. A tentative-path check, for example, builds a
``TentativeInput`` from the same vector, angles and known flags that it
drives into the RTL, calls ``tentative_path`` and compares the levels,
errors, ``g`` and ``y`` when ``out_valid`` rises.

Modes
-----

``mode_of(code)`` in ``pnt/modes.hpp`` holds the mode table of the datapath
arithmetic chapter (outer level, known level, cross flag and ``Es``, with the
number of points), and every part of the model that depends on the mode reads
it there: the slicer, the known points, the transmitter, the channel's scale
and noise, the controller's ``W`` and the runs. ``slice`` takes both parts of
a stream and returns a point of the constellation, applying the corner rule
of the cross. ``check_mode`` accepts the codes 1 to 7, and the slicer, the
transmitter and a commit throw on any other. The transmitter draws the two
indices of a cross point uniformly from 0 to 47 and draws again while the
pair falls in a removed corner, so every point of the cross is equally
likely and the square modes keep their draws.

Estimator
---------

The estimator counts loop symbols from offset 0 of the frame in which the
loop starts, so sub-block ``k`` holds loop symbols ``kL`` to ``kL + L - 1``.
``next_phases()`` is the phase generator at the entry of the tentative path.
``accept()`` takes the tentative output of the oldest symbol not yet
accepted and returns the record ``{k, m, th, w}`` at the end of each
sub-block. The generator may run up to ``U`` symbols ahead of ``accept()``,
as the RTL runs ahead of its own pipeline. If it runs further, an update
would be late, and the call throws.

``load(offset, phase, frequency)`` is the load port. The symbol at
``offset`` is rotated with ``phase``, and the predictor starts from
``th = phase - frequency L/2``, as the predictor section of the datapath
arithmetic chapter states.

Receiver
--------

``Receiver`` takes one input vector per ``push()``. While the loop runs, the
vector goes through the phase generator, the tentative path and the
estimator, and every record goes to the smoother. Each vector is then
written to the block buffer with its frame offset, block number and link
epoch, and the vector written ``N + D + S`` pushes before is read. If the
vector read is a data symbol of a frame, ``push()`` returns its
``FinalSymbol`` (four labels, valid, frame start, block and offset). If it is
the parameter switch of its block (offset 64, written while the loop ran),
``header()`` holds the block's ``FinalHeader`` (mode and block number) until
the next push, whether the block's labels leave valid or not.
``header_word()`` gives the 12-bit word of the transmit link.

Acquisition starts the loop through ``start(LoopStart)``. The next vector
pushed must be at ``frame_offset``, a multiple of ``L``, and is rotated with
``phase`` (``d``, ``t0``, ``t1``). Later vectors gain ``frequency`` per symbol
until the first update takes effect. A ``start()`` while the loop runs is a
reload, which must come at the loop's own frame offset. ``stop()`` is called
when a link is lost. The RTL's ``run`` input corresponds to the interval
between the two.

Blocks are numbered over the receiver's lifetime, and the frame in which the
loop starts takes the next unused number. A reload keeps the number of its
frame, so the numbers go on following the air frames.
``ReceiveProcessor::unpair()`` stops the receiver at once, as the RTL's loop
stops when the links part. Every ``start()`` and ``stop()``
begins a new link epoch. A data symbol leaves valid only if it was written
in the current epoch and its block can be smoothed, that is, sub-block
``jlo`` of the block has an estimate. The frame in which the loop starts is
therefore always invalid, and so is everything buffered before a loss.

Parameter sets
--------------

``commit(set, block)`` queues a parameter set for blocks from ``block`` on.
Both paths use the newest set whose tag is not after their block. A set is
dropped once the final path reads a block at or after the next set's tag.
``stop()`` drops every set for a block after the tentative path's, and the
queue's ``dropped()`` then holds until a commit is accepted. While it holds,
``ReceiveProcessor::start_ready()`` is false and ``start()`` throws.

.. list-table::
   :header-rows: 1

   * - result
     - when
   * - ``accepted``
     - fewer than four sets are held and the tag is after the newest tag and
       not before ``earliest_tag()``
   * - ``busy``
     - four sets are held
   * - ``late``
     - the tag is before ``earliest_tag()`` (the block after the tentative
       path's) or not after the newest tag

Tests
-----

``make model-test`` builds every file in ``model/tests`` into one program and
runs it. Tests register themselves with ``PNT_TEST`` and check with
``EXPECT``, ``EXPECT_EQ`` and ``EXPECT_AT_MOST``. The last line reads
``N passed, N failed``, and the exit status is non-zero on a failure or when
no test ran. An argument runs only the tests whose names contain it.

.. list-table::
   :header-rows: 1

   * - test
     - independent expectation
   * - rotator
     - double-precision rotation, error below ``2.5 + 1.5e-4 |x|`` LSB, and
       every angle at the corners of both widths fits ``w + 1`` bits
   * - equalizer, error, slicer
     - the formulas evaluated in floating point, and every level boundary of
       every mode
   * - cross slicer
     - the examples of the datapath arithmetic chapter, and the nearest of
       all 2048 points by search on a grid out to the ends of the 17-bit
       range, along the corner diagonals to within one LSB and on every pair
       of cell boundaries
   * - mode table
     - the datapath chapter's mode table typed in: outer and known level,
       cross flag, mean energy and points of every code, the energy ratio of
       the known points to two decimals, both recounted over the points, the
       index range through the slicer's clamp, the known points of every
       mode, and 40 levels sliced to 41 in 2048-QAM
   * - 2048-QAM transmitter and preamble
     - three frames hold all 2048 points and no corner, labels with the
       indices worked out from level 47, mean energy within 3% of 1322 and
       known points at 39. A clean preamble through a still channel returns
       ``He = C / (64 K)`` within 1% of the path gains times
       ``G = 819.2 / 47``, and ``W`` from it takes every level to 256 within 1%
   * - known symbols
     - the PRBS15 recurrence, its period of 32767, the 32 orthogonal pilots
       orthogonal across streams, the negated fourth copy
   * - solver
     - double-precision least squares from the regressors, 3000 random
       sub-blocks per mode
   * - predictor, phase generator
     - a 10 degree step and a frequency step settle to a fixed point, and
       every update takes effect at ``kL + L + U`` with
       ``th + w (L/2 + U)``
   * - smoother
     - smaller RMS error than the raw estimates and the forward states on a
       noisy smooth track, an exact line kept exact
   * - receiver
     - a small line-of-sight channel with phase noise, phase and frequency
       steps, a common rotation, mode changes on three consecutive blocks,
       a link loss and a start inside a frame, with zero label errors, one
       header per block read with the mode of its set ahead of the block's
       labels, a reload that keeps its frame's number, and the sets of
       blocks not reached dropped at a stop until a commit is accepted

Known limits
------------

The solver scales small sums up (``sh`` down to -8), so its operands keep 16
bits in every mode. Against double-precision least squares on 3000
sub-blocks per mode the worst error is below 0.001 radian from 4-QAM to
4096-QAM.

At ``KA = 1`` the forward state gives each estimate half weight, and the
smoother's backward pass (``KSA = 1``, ``KSB = 11``) averages further. With 2
degree estimate noise on a swinging track the smoothed RMS error is 0.61 of
the raw estimates' and 0.93 of the forward states' (1.01, 1.66 and 1.09
degrees), against 1.33 degrees or 0.80 of both at ``KA = 0``. The smoother
test still asks for 0.85 of the forward states, a bound set when ``KA`` was 0
and the forward states equalled the estimates, so it fails at ``KA = 1``.
