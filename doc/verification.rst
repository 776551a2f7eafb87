Verification
============

Unit testbenches
----------------

Every datapath unit has a Verilator testbench that drives the RTL cycle by
cycle and compares each output with the unit's C++ model from the bit-exact
model library. The harness is C++ (``tests/unit/<unit>/``), built with
``verilator --cc --exe --build`` and linked with ``libpntmodel.a``, so the
expected values come from the same code that sets the error rates. Nothing
is stored: the stimulus is drawn from a seeded generator, and the directed
cases are built in the harness.

A testbench feeds the model the same symbol that it presents to the RTL and
queues the model's answer with the cycle in which the RTL must show it. Units
with a valid bit must raise it in exactly that cycle, so the latency is
checked on every output, and a valid that nothing expects is an error as
well. Units without a valid bit (rotator, equalizer, slicer, known symbols)
are compared on every cycle. At the end a testbench fails if any value
differed, if fewer outputs arrived than were promised, if it compared nothing,
or if one of its directed conditions was never reached. A mismatch prints
the cycle, the symbol index, the field and both values, for example

.. code-block:: none

   MISMATCH cycle 508 symbol 499 out_q: expected -2051 (0xfffffffffffff7fd), got -2052 (0xfffffffffffff7fc)

Idle cycles are drawn at random (10 to 15% of cycles), and during them every
input except ``W`` carries random values. Several testbenches also stall the
input for a few hundred cycles and reset the unit in mid-traffic.

.. list-table::
   :header-rows: 1

   * - check
     - unit and parameters
     - stimulus
     - compared
     - CI time
   * - ``unit-rotator_bank``
     - ``pnt_rotator_bank``, ``WIDTH`` and ``VECTORS`` of 12 and 2, 16 and
       2, 16 and 4, as the paths instantiate it
     - angles within two steps of every quadrant edge and centre with all
       corners of the input range, every one of the 65536 angles with a
       full-scale input, 200,000 random inputs, each vector with its own
       input
     - ``out_i``, ``out_q`` of every vector after 10 cycles
     - 28 s
   * - ``unit-equalizer``
     - ``pnt_equalizer``, ``PARTIAL`` 0 and 1
     - sums placed exactly on both sides of every rounding and saturation
       edge of ``u`` and ``p0`` (including ``p0`` saturated with ``u`` in
       range), all coefficient and input corners, random ``W`` from 8 to 17
       bits
     - ``u`` and ``p0`` after 5 cycles, at least one saturated part
     - 18 s
   * - ``unit-slicer``
     - ``pnt_slicer``
     - every 17-bit value of each part against a random other part in every
       mode, the corner diagonals of 2048-QAM to within one LSB out to the
       ends of the range, then random values with the mode changing on every
       cycle
     - both levels and indices after 2 cycles
     - 6 s
   * - ``unit-slicer-cross``
     - ``pnt_slicer``
     - the examples of the datapath chapter, every 17-bit value of each part
       in every mode code from 0 to 7, both sides of the diagonal in all four
       corners of the cross from level 31 to past the clamp, the ties
       ``v_Q = v_I`` and ``v_Q = -v_I``, and ``v_Q = -1 - v_I`` where Q is
       larger by one, values past the clamp on one and on both axes, then random values with the mode
       changing on every cycle
     - both levels and indices after 2 cycles against the chapter's rules,
       and each of 17 regions of the cross reached
     - 9 s
   * - ``unit-known_symbols``
     - ``pnt_known_symbols``, ``N`` 4096 and 512
     - every frame offset, then random offsets
     - ``known`` and the eight signs after 1 cycle
     - 22 s
   * - ``unit-tentative_path``
     - ``pnt_tentative_path``, ``TAG_WIDTH`` 16
     - segments of 20 to 400 symbols with one ``W`` and mode each, half with a
       diagonal ``W`` and small angles so that decisions are mostly right,
       known flags of a 512-symbol frame, quadrant-edge angles, a reset in
       mid-traffic
     - every output field and the tag after 29 cycles
     - 12 s
   * - ``unit-ne_builder``
     - ``pnt_ne_builder``, ``L`` 32
     - complete sub-blocks of every mode, sub-blocks with a gap in the loop
       flag, outside the loop or entered late, and sub-blocks at the extreme
       levels, regressors and errors, with consecutive sub-block tags and
       reloads at new sub-blocks, so that training leaves data symbols out
     - the five sums and ``done_meta`` 8 cycles after the last symbol, no
       ``done`` for an incomplete sub-block, and at least one symbol left out
     - 9 s
   * - ``unit-pilot_check``
     - ``pnt_pilot_check``, ``N`` 1024 and 4096
     - frames whose loop is right, a quarter or half turn out in ``t``, ``d``
       or both, spins four times per frame, or sits a fraction of the mode's
       limit to a few times it out in one window, with reloads, stops and idle
       cycles
     - ``agreement_valid`` and ``agreement_fault`` at every decision point and
       ``run_break`` at every frame start, at least one fault and one break
     - 20 s
   * - ``unit-solver``
     - ``pnt_solver``, ``L`` 32
     - sums of random sub-blocks of every mode, sums anywhere in the builder's
       ranges, and directed sums for each saturation and floor
     - ``step[3]`` and ``done_meta`` 38 cycles after ``start``, and every one
       of 14 conditions reached (negative shift, shift limit, each of the
       seven saturations, the ``a_b``, ``ad`` and ``sc`` floors)
     - 9 s
   * - ``unit-predictor``
     - ``pnt_predictor``, ``U``, ``KA``, ``KB`` of 128, 0, 7 and 96, 1, 11
     - one solve every 32 to 64 cycles, small and full-range steps, runs of
       large steps into the frequency clamp, solves of an older generation,
       loads with and without ``run`` low
     - records after 4 cycles and queue states after 6, none for a stale
       solve, at least one clamped frequency
     - 16 s
   * - ``unit-phase_generator``
     - ``pnt_phase_generator``, ``N`` 512, ``U`` 128
     - the model estimator's states sent at random times before their effect
       sub-block, loads, reloads in mid-run, ``run`` low, stalls of 100 to
       600 cycles
     - angles and tag fields after 3 cycles, centre phases read through
       ``centre_address``
     - 7 s
   * - ``unit-estimator``
     - ``pnt_estimator`` with ``pnt_tentative_path`` in a closed loop, ``N``,
       ``U``, ``KA``, ``KB`` of 512, 128, 0, 7 and 1024, 96, 1, 11
     - a line-of-sight link with four drifting oscillators and noise, the mode
       changing every frame through the seven modes, reloads, lost links and
       stalls
     - the angles of every symbol, every tentative output and every record
       ``{k, m, th, w}`` against the model's loop
     - 27 s
   * - ``unit-smoother``
     - ``pnt_smoother``, ``N`` 512, ``D`` 64, ``S`` 256, gain shifts 1 and 11
     - records 90 cycles after their sub-block from a drifting noisy track,
       a take at offset 0 of every current block read ``N + D + S`` symbols
       after its write, restarts at and off a frame start, lost links, and
       a second run whose restarts each come with the old run's chain top
     - ``block_ready`` at every take, angles and tag after 8 cycles, no
       ``pass_late``, the pass start against its plain form a cycle
       earlier, no take at the start or the last step of a pass
     - 13 s
   * - ``unit-block_buffer``
     - ``pnt_block_buffer``, ``N`` 512, ``D`` 64, ``S`` 128, three banks of
       256
     - starts at random sub-block offsets, reloads, lost links, a reset in
       mid-traffic
     - samples and flags (``out_switch`` among them) after 5 cycles,
       ``out_current`` against the model's link epoch, ``out_offset`` of
       current reads
     - 8 s
   * - ``unit-final_path``
     - ``pnt_final_path``, ``N`` 512, with the smoother and the parameter
       queue played by the harness
     - current runs that start and end anywhere in a block, one parameter
       set per block, a ready or missing pass per block, switch vectors
       inside and outside a run
     - ``out_valid`` for every data symbol and every switch vector, the
       header flag and word, label validity, frame start and the four labels
       after 37 cycles, at least one header
     - 9 s

The times are those of ``tests/run_checks.py`` from an empty build folder,
including the Verilator builds, on a shared machine. All thirteen take about
2 minutes 40 seconds. The frame-sync unit has no unit testbench yet.

Every testbench takes ``name=value`` arguments: ``seed``, a size (``symbols``,
``solves`` and so on), ``idle_percent``, ``print`` (mismatch lines shown) and
``plant``. With ``plant=n`` the harness flips bit 0 of the ``n``-th expected
value, and ``make unit-planted`` runs every testbench that way and fails
unless each one reports the mismatch and exits non-zero. The RTL folder and
build folder are make variables (``UNIT_RTL_DIR``, ``UNIT_BUILD``), so a
testbench can be run on a copy of the RTL with one operator changed.

Two checks take their expected values from the specification and not from
the model. ``unit-slicer-cross`` works out each decision in the harness from
the slicer rules of the datapath chapter (the clamp, the corner rule on
``|v|`` and the tie that keeps I), and its typed decisions for the chapter's
examples must agree with those rules before the RTL is compared. On every
seventh value of 2048-QAM the harness also confirms that its decision is a
nearest point of the cross, by a search over all 2048 points. The regions
that the run must reach are the inner points, the outer band of each part
and sign, each corner quadrant, each of the larger part, the smaller part and
equal magnitudes, and values past the clamp. ``unit-mode-table`` compares the
outer level, the known level and the cross flag of every mode code in
``pnt_pkg`` with the chapter's mode table, typed into the check, and takes
``+plant=n`` to show that it can fail. The package holds no mean energy, so
the model test ``modes_table_of_the_model`` checks that column and the
known-point energy ratio.

The model calls throw on an input outside its range, so a testbench that
drives a unit outside its contract stops with the model's message. For
example the equalizer model accepts only 12-bit samples on streams 2 and 3,
although the RTL ports are 13 bits wide.

Register bus testbench
----------------------

``bus-test`` runs ``pnt_register_bus`` in Verilator with its three clocks
free-running and an SPI master that keeps ``spi_cs_n`` high for 300 ns
between frames, the interface chapter's minimum. The queue is compared with
the model's ``ParameterQueue`` on every ``dp_clk`` cycle, and directed cases
read the registers as the controller would. For 2048-QAM, a set with mode 7
must read accepted and reach both paths at its block, and a set with mode 0
must read invalid and leave the queue as it was. Loop stops follow the
interface chapter's table of meeting requests. A stop with sets ahead sets
``QUEUE`` bit 17, clears bit 16 and raises event 11 and ``irq_n``. Invalid
and late commits leave bit 17 set and the loop stopped. A commit for the
block after the start block reads late and raises event 11 again, and the
same set committed for the start block clears bit 17 and applies from the
restart. In the case of a link lost during a set write, the stop drops
nothing and the ``COMMIT`` word arrives after it, tagged three blocks after
the start block. It must read late, set bit 17, clear bit 16, raise event 11
and ``irq_n`` and leave the queue as it was, and the ``COMMIT`` word alone
for the start block must then be accepted and its mode must be in use from
the restart. On the queue before this rule the case fails on every one of
these checks. A commit judged in the cycle of the stop is
dropped with the others. In a further case the loop stops with three sets
reached and the set for the start block fills the queue, so a commit for
the next block reads busy. The start block's set is then committed six more
times in new modes, more often than there are free rows. Each commit must
read accepted, add no set, leave bit 16 set and bit 17 clear and put its set
on the tentative path, also with four sets held, and after the restart both
paths must use the last one. On the queue before the start set could be
replaced, the case fails on the result (busy) and on the tentative set.
After a bus reset with the datapath held in reset, a commit must still read
in reset within 1 us, and the first commit after the release must be
queued.

``bus-restart`` runs the same testbench with ``restart=1`` on two seeds and
SPI clocks, and only a case of the stopped loop from power-up. A whole set in
mode 2 is committed for the start block that ``QUEUE`` bits 15:8 give and
must be accepted. A commit for the next block must read late, set bit 17 and
raise event 11. The start block committed again from bits 15:8 must then be
accepted, clear bit 17, set bit 16 and hold one set, and the loop must start
in mode 2. After a datapath reset, two whole sets in modes 2 and 4 are
committed for the start block. Both must be accepted with one set held, and
the loop must start with the second set's mode and ``W``.

``bus-handshake`` runs ``pnt_handshake`` alone with a 50 MHz bus clock
against far clocks of 84 and 150 MHz and the response delays of the datapath
and transmit handshakes, starting a transfer whenever ``ready`` allows while
each side's reset is asserted at seven points of the other clock's period.
It fails if a bus-side output changes off a rising bus clock edge outside
the bus reset, if ``far_strobe`` changes off a rising far clock edge outside
the far reset or fires during it, or if a transfer ends without exactly one
``done``, with another transfer's response or after more than one strobe.

Formal check of the parameter queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue registers its per-slot retire and next-block compares and its two
load enables a cycle ahead (design review, R68). ``make formal-queue``
proves with SymbiYosys that it still behaves exactly like the version before
that change. The make target takes the older file from commit ``0236fc7``
with ``git show``, renames its module and fails if git or the commit is
missing, so no second copy of the queue is kept in the tree. A wrapper
(``tests/formal/queue_equivalence.sv``) drives both versions with the same
inputs and asserts that every output port of the two is equal on every
cycle, with ``BLOCK_WIDTH`` at 8 as in the design. The present queue keeps
its sets in a memory that the bus writes and takes only a row number with
the commit, while the older one takes the set itself. The wrapper therefore
writes a model of that memory alongside the queue's own, with its write
clock tied to ``clk``, and hands the older queue the set in the named row
in the cycle after the commit, when it stores it. The proof holds under
the queue's input contract: reset asserted in the first cycle, no commit on
two cycles in a row, ``final_block`` unchanged from the cycle before
whenever ``final_open`` is high, and no memory write to a row that a live
set holds (``rows_live``) or that a commit names in its own cycle or the
next. The row of a commit is free, so two live slots may name one row.

The present queue refuses a set for any block but the start block while the
loop is stopped, where the older one queued it (design review, R75). The
equivalence therefore also assumes that no commit that either version would
take (a nonzero mode and room in the queue) is judged while the loop is
stopped and does not advance, unless its tag is the start block. The
present queue also puts a second set for the start block of a stopped loop
in the first one's place, where the older one read it late. So the
equivalence assumes too that no commit for the start block is judged while
such a set is held, unless the loop advances in that cycle and both read it
late. A second
task proves the refusal on the present queue alone, with no such
assumption. A wrapper (``tests/formal/queue_refusal.sv``) tracks from the
ports whether the loop is stopped, and for every commit judged in that state
with a nonzero mode, no full queue, no advance and a tag other than
``earliest_block`` it asserts that the next cycle shows result late, the
dropped flag set, a ``drop`` pulse (event 11) and no more sets than before.
The same wrapper tracks a set for the start block accepted while the loop is
stopped, and for every later commit for the start block judged before the
loop advances (nonzero mode, no advance or stop in that cycle, a full queue
allowed) it asserts that the next cycle shows result accepted, the dropped
flag clear, the start flag set, no more sets than before and the new row in
the start set's slot with the old row free, and that the tentative outputs
carry the new row's set a cycle later. The task assumes the bus's row
contract: a commit names a row that no live set holds, and no row that a
live set or a commit holds is written. Lemmas tie the tracked state to the
queue's registers and state the queue's order, in which the sets reached
form a prefix (all of them while the loop is stopped) and the others have
tags from the next block on in increasing order.

The proof is by k-induction (``smtbmc`` with Yices, depth 8), so it is
unbounded. The outputs alone are not inductive, because a set can wait in
its slot for any number of cycles. The wrapper therefore also asserts that
the two versions hold the same control state and the same tag and
reached bit in every live slot, that the write slot follows the last live
one, and that each registered flag and enable equals its plain form. For the
sets, the row of every live slot holds the older queue's set of that slot,
the queue's memory equals the model, and with a set live the read port holds
the set of the read slot. These lemmas are proved together with the outputs,
and the induction succeeds at step 6 of 8. ``make formal-queue`` leaves
only the top and bottom bits of the coefficients and of the angles free, and
the other 604 data bits are zero.
The mode and the tag stay free. ``make formal-queue-full`` runs the same
proof with all 611 bits of a set free. Both run outside CI, because they
need the project's history, which a checkout for CI need not carry.

.. list-table::
   :header-rows: 1

   * - target
     - free data bits
     - result
     - wall time
   * - ``formal-queue``
     - 7 of 611 (4 data bits and the mode)
     - pass, k-induction at depth 8, with no set for a block but the start
       block while stopped and no second set for the start block, and the
       refusal of the first and the replacement by the second proved on
       their own (pass)
     - 34 s
   * - ``formal-queue-full``
     - all 611
     - not decided, stopped after 40 min with the base case clean to step 6
       and the induction at step 6, on the queue before the start set could
       be replaced, and not run since
     - 40 min

The times are from single runs of the queue with its set memory on a shared
machine. Before the set memory, ``formal-queue-full`` passed in 5 min 32 s.
With the memory and its model the full proof carries two more copies of
eight 611-bit rows, and it no longer finishes in that time.
``QUEUE_UNDER_TEST`` puts another file in place of the present queue. With
the write bypass taken out of ``behind``, so that a slot written in the
cycle before compares its old tag, ``formal-queue`` fails in the base case
at step 3 on the ``behind`` lemma. With the bypass taken out of
``at_next`` it fails at step 3 on the ``at_next`` lemma. A bounded run of
20 steps on the first copy, with the lemmas removed from a scratch copy of
the wrapper, showed ``entries`` differing at step 6.
With the bypass taken out of the read row, so that a set accepted and read
in one cycle reads its slot's old row, ``formal-queue`` fails in the base
case at step 3 on the read-port lemma.
With the queue from before the refusal in place of the present one, the
equivalence passes and the refusal task fails in the base case on the late
result and the dropped flag. With the refusal moved to tags other than the
block after the start block, both tasks fail in the base case. With the
new assumption removed from a scratch copy of the wrapper, the equivalence
fails in the base case on ``sets_dropped`` and ``drop``, from a past tag
committed while the loop is stopped, which both versions read late.
With the replacement of the start set tied off, the refusal task fails in
the base case at step 5 on the result, the start set's row and
``rows_live``. With the new row written to the free slot instead of the
start set's slot, it fails at step 5 on the row. With bit 17 left set by
the replacement, it fails at step 7 on the dropped and start flags. With the
read row left on the old set, it fails at step 6 on the tentative outputs.
With the assumption on a second set for the start block removed from a
scratch copy of the wrapper, the equivalence fails in the base case at step
5 on the result.

Planted bugs
------------

CI plants faults in copies of the design and its settings and fails unless
the check named for each fault catches it. The faults come from a committed
table (``tests/mutation/table.csv``), drawn by a script from a fixed list of
operators, and ``make mutation`` plants every active row. The table is
committed before any run, rows are only appended, and a row stays in the
table for good.

Operators
~~~~~~~~~

Each operator changes one place on one line. The change is fixed by the
operator, so a row needs no extra settings.

.. list-table::
   :header-rows: 1

   * - operator
     - applies to
     - change
   * - ``invert-condition``
     - RTL
     - ``if (c)`` becomes ``if (!(c))``
   * - ``swap-add-subtract``
     - RTL
     - a binary ``+`` becomes ``-`` or the reverse
   * - ``constant-off-by-one``
     - RTL
     - a decimal constant gains one, a based constant has bit 0 flipped
   * - ``arithmetic-to-logical-shift``
     - RTL
     - ``>>>`` becomes ``>>``
   * - ``drop-saturation``
     - RTL
     - the condition guarding a limit value becomes ``1'b0``, or a ternary
       that picks a limit keeps only the other value
   * - ``swap-concatenation``
     - RTL
     - two neighbouring parts of ``{a, b}`` change places
   * - ``relational-boundary``
     - RTL
     - ``<`` and ``<=`` swap, as do ``>`` and ``>=``, in comparisons only
   * - ``stuck-reset-value``
     - RTL
     - a constant assigned under a reset condition becomes ``'1`` if it was
       zero and ``'0`` otherwise
   * - ``swap-and-or``
     - RTL
     - ``&&`` and ``||`` swap
   * - ``pll-divider``
     - RTL
     - an ``EHXPLLL`` divider parameter gains one
   * - ``move-pin``
     - LPF
     - a ``LOCATE`` moves to a free ball of the same bank and pin type
   * - ``change-io-type``
     - LPF
     - ``IO_TYPE`` changes (``LVDS`` to ``LVCMOS25``, ``LVCMOS33`` and
       ``LVCMOS25`` to each other)
   * - ``change-vccio``
     - LPF
     - a bank's ``VCCIO`` changes between 2.5 and 3.3 V
   * - ``change-frequency``
     - LPF
     - a ``FREQUENCY`` constraint rises by 25%
   * - ``drop-tool-option``
     - flow script
     - one ``--option`` and its value leave a tool command
   * - ``change-tool-option``
     - flow script
     - an option takes the next legal value (``--spimode``, ``--freq``),
       an address moves by 64 KiB, a number gains one

RTL operators look only at statement lines (assignments, ``if`` conditions,
``return``), never at declarations, port lists, instance headers, case
labels or ``ifndef SYNTHESIS`` checks. Constants in part-select ranges,
replication counts and cast widths are left alone, because a change there
alters a width and Verilator then refuses the file.

Drawing
~~~~~~~

``tests/mutation/draw.py --seed S --design D --settings T`` draws ``D`` rows
from the RTL and ``T`` rows from the constraints and flow scripts. Each file
has the check that should catch a fault in it (``tests/mutation/operators.py``
keeps the map), and some operators name their own (``change-frequency`` needs
``pnr-top``, ``pll-divider`` needs ``top-sim``). A place is drawn only if
every one of its checks is registered in ``CHECKS`` at the time of the draw,
and only from a line whose text is unique in its file. For each row the
script picks a file, then a line of it, then an operator that applies to the
line, then one of its sites, each uniformly with Python's ``random`` seeded
by ``S``. A seed is used by one draw only, and it is kept in every row that
the draw wrote. ``--file PATH``, given once per file, limits a draw to those
files, which is how the rows of a change are drawn on its own code.

The table came from these draws.

.. code-block:: none

   tests/mutation/draw.py --seed 1 --design 8 --settings 3
   tests/mutation/draw.py --seed 2 --replace M05
   tests/mutation/draw.py --seed 3 --design 5 --file rtl/core/pnt_slicer.sv \
       --file rtl/core/pnt_pkg.sv --file rtl/io/pnt_tx_link.sv \
       --file rtl/core/pnt_final_path.sv --file rtl/bus/pnt_parameter_queue.sv
   tests/mutation/draw.py --seed 4 --design 2 --file rtl/core/pnt_pkg.sv \
       --file rtl/bus/pnt_parameter_queue.sv
   tests/mutation/draw.py --seed 5 --replace M13 (the five files of seed 3)
   tests/mutation/draw.py --seed 6 --replace M20 (the five files of seed 3)
   tests/mutation/draw.py --seed 7 --replace M21 (the five files of seed 3)

Seeds 3 to 7 drew on the files that the 2048-QAM change wrote or rewrote
most: the cross slicer, the mode table in the package, the transmit link with
its header slot, the final path with its header and the queue that drops sets
at a loop stop. Seed 3 drew nothing from the package or the queue, so seed 4
drew from those two alone.

The table's columns are these:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``id``
     - ``M01``, ``M02`` and so on, in table order
   * - ``seed``
     - seed of the draw that wrote the row
   * - ``file``
     - file of the fault when it was drawn
   * - ``scope``
     - module (RTL), port or bank (LPF), or tool command (flow script)
   * - ``operator``, ``original``, ``mutated``
     - the operator and the line before and after the fault
   * - ``checks``
     - make targets that should catch the fault, tried in order
   * - ``status``, ``reason``
     - ``active``, ``equivalent`` or ``removed``, and why
   * - ``replaces``
     - the equivalent or removed row that this row stands in for

Following a line
~~~~~~~~~~~~~~~~

The fault follows its line when the line moves, is renamed or is rewritten.
We look for the line inside its scope, or in the whole file if the scope is
gone. If the file itself is gone, the RTL folders are searched for the
module. A line whose text matches ``original`` exactly, apart from white
space, is the line. Otherwise every line of the scope to which the operator
still applies is scored against ``original``, by the similarity of the two
token sequences or of the two texts, whichever is higher (Python's
``difflib`` ratio). The best line is taken if it scores at least 0.6 and
leads the next by at least 0.1, and otherwise the row cannot be located. On
an unchanged line the fault is ``mutated`` itself. On a rewritten line the
operator is applied again at the site whose surroundings come closest to
those of the recorded change, so that a renamed ``count <= count - 4'd1``
still has its minus turned into a plus.

Running
~~~~~~~

``tests/mutation/run.py`` first checks the table: known operators and
registered checks, a reason for each equivalent or removed row and exactly
one later row that replaces it, at least three active rows, and at least one
of them in the constraints or flow scripts. Rows already committed at
``HEAD`` must keep every column except ``status`` and ``reason``.

It then copies the design (the Makefile, ``mk``, ``rtl``, ``constraints``,
``flow``, ``tests`` and ``model``) into ``build/mutation/base`` and runs
every named check there unchanged. A check that fails on the unchanged copy
cannot judge a fault, so its rows count as not run. Each row then gets its
own copy in ``build/mutation/<id>``, with the fault applied and the change
kept in ``fault.diff``. An RTL fault is first elaborated by Verilator with
its warnings off, and a file that does not elaborate is reported as not
building. The row's checks are then run in the copy with ``BUILD`` pointed
into the row's folder, and the fault is caught when one of them fails. The
model library is built once and shared, because no fault touches the model.
The work tree is never written.

The runner prints one line per row and a tally, and fails if any fault is
missed, cannot be located or does not build, if a check cannot run, or if
the table breaks a rule. ``tests/mutation/selftest.py`` runs first and
checks the operators, the re-location rule and the table rules on small
inline cases.

Equivalent and removed rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault that no input can tell apart at the ports of its unit is marked
``equivalent`` with the argument in ``reason``, and a replacement is drawn
with ``--replace``. A row is marked ``removed`` only if its fault does not
build or its logic was deleted, and it is replaced the same way. Both stay
in the table and are printed on every run.

``M05`` is equivalent. It resets ``head`` of ``pnt_acq_coarse`` to 15
instead of 0, but ``head`` only addresses two 16-entry delay lines that have
no reset, and every read and write uses the same ``head``. A different start
only rotates which entry holds each value, so a read returns the value
written 16 (or 32) vectors earlier either way. Only the first 32 reads after
a reset differ, and those return entries not written since the reset in
both designs. ``pnt_frame_sync`` ignores the metric until ``WARMUP`` (80)
vectors of a search have passed, and a search starts only after the reset.

Three rows of the 2048-QAM draws passed their checks and were then argued
equivalent at the documented ports of their units.

``M13`` resets ``out_frame_start`` of ``pnt_final_path`` to 1. The port means
the valid first data symbol of a frame and is read only with ``out_valid``,
which is 0 in reset (``pnt_datapath`` writes the output FIFO on
``final_valid``). Both registers load their next values on the first clock
after the reset, so every cycle with ``out_valid`` set sees the same frame
start bit. The raw port value differs only while ``out_valid`` is low.

``M20`` resets ``data_slot`` of ``pnt_tx_link`` to 1 and ``M21`` resets
``idle`` to 1. Both differ only in the first cycle after the framer reset,
and the next clock sets them from the framer state. In that cycle ``quiet``
is still 1 and ``data_slot`` is 0 in the unchanged design, which masks the
header-sent flag and every use of ``idle``. A wrong ``data_slot`` reaches
only ``slot_starved``, which counts toward an underflow only while ``armed``,
and ``armed`` is held clear by the link reset. In ``pnt_core`` the framer
reset comes from the transmit cells' reset and the link reset from
``~tx_started``. The start-up sequence asserts the cells' reset only while
``tx_started`` is low and releases it two steps before ``tx_started`` rises, and
the link reset reaches the framer through three more synchronizer stages, so
it is asserted with every framer reset and released after it. ``M20`` rests
on that order. A testbench that
released ``ddr_reset`` alone after a valid label would see one extra starved
slot.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - row
     - fault
     - caught by
     - first failure reported
   * - ``M01``
     - ``pnt_equalizer``, ``sum0_q + sum1_q`` becomes a difference
     - ``unit-equalizer``
     - ``MISMATCH`` of ``u_q[3]`` in cycle 9
   * - ``M02``
     - ``pnt_divider``, negative limit ``-18'sh20000`` becomes
       ``-18'sh20001``
     - ``unit-solver``
     - the Schur-complement assertion of ``pnt_solver``
   * - ``M03``
     - ``pnt_async_fifo``, write pointer resets to all ones
     - ``lanes-rx``
     - writing resumed inside a superframe
   * - ``M04``
     - ``pnt_acq_cordic``, initial angle 0 becomes 1
     - ``unit-acquisition``
     - ``MISMATCH`` of the load phase
   * - ``M05``
     - ``pnt_acq_coarse``, ``head`` resets to 15
     - equivalent
     - not run
   * - ``M06``
     - ``pnt_ne_builder``, ``square_d[s][1]`` becomes ``square_d[s][2]``
     - ``unit-ne_builder``
     - Verilator ``SELRANGE`` warning, fatal in the unit build
   * - ``M07``
     - ``pnt_acq_cordic``, second arctangent 77376 becomes 77377
     - ``unit-acquisition``
     - ``MISMATCH`` of the load phase
   * - ``M08``
     - ``pnt_async_fifo``, ``read_valid`` never set
     - ``lanes-rx``
     - no slots after the datapath reset
   * - ``M09``
     - LPF, ``rx_a_data[2]`` as ``LVCMOS25``
     - ``pins-frozen``
     - LPF standard against the frozen standard
   * - ``M10``
     - LPF, ``rx_b_data[2]`` moved from K2 to M5
     - ``pins-frozen``
     - LPF ball against the frozen ball
   * - ``M11``
     - ``pack.sh``, ``--compress`` dropped
     - ``boot-image``
     - primary image is not compressed
   * - ``M12``
     - ``pnt_acquisition``, lock age steps by 2
     - ``unit-acquisition``
     - ``MISMATCH`` of ``locked``
   * - ``M13``
     - ``pnt_final_path``, ``out_frame_start`` resets to 1
     - equivalent
     - missed by ``unit-final_path``
   * - ``M14``
     - ``pnt_tx_link``, underflow run condition inverted
     - ``lanes-tx``
     - underflow count 0 after the write stops, 6 expected
   * - ``M15``
     - ``pnt_slicer``, index offset ``coarse - bottom`` becomes a sum
     - ``unit-slicer-cross``
     - ``MISMATCH`` of ``index_i`` in cycle 1
   * - ``M16``
     - ``pnt_slicer``, ``edge_index[1]`` becomes ``edge_index[2]``
     - ``unit-slicer-cross``
     - Verilator ``SELRANGE`` warning, fatal in the unit build
   * - ``M17``
     - ``pnt_final_path``, frame start from ``s_flags[1]``
     - ``unit-final_path``
     - ``MISMATCH`` of ``out_frame_start``
   * - ``M18``
     - ``pnt_parameter_queue``, ``if (commit_1)`` inverted
     - ``bus-test``
     - ``MISMATCH`` of the queue result, late expected, accepted seen
   * - ``M19``
     - ``pnt_pkg``, ``derot`` without its minus
     - ``unit-smoother``
     - ``MISMATCH`` of ``angle_d``
   * - ``M20``
     - ``pnt_tx_link``, ``data_slot`` resets to 1
     - equivalent
     - missed by ``lanes-tx``
   * - ``M21``
     - ``pnt_tx_link``, ``idle`` resets to 1
     - equivalent
     - missed by ``lanes-tx``
   * - ``M22``
     - ``pnt_pkg``, outer level of code 7 becomes 48
     - ``unit-mode-table``
     - ``MISMATCH`` of the outer level of mode 7

The first run, with ``M01`` to ``M11`` as drawn, caught ten faults and
missed ``M05``, which led to the argument above and to ``M12``. With two
rows planted at a time, ``make mutation`` took about 3 minutes 10 seconds on
that table, of which the unchanged copy took about 1 minute.

With the rows of seeds 3 to 7, ``make mutation`` caught all 18 active rows
and listed the four equivalent ones, in 12 minutes 40 seconds with two rows
at a time on three cores of a shared machine. The checks of the unchanged
copy add up to 14.5 minutes, run two at a time, and most of that is
``top-sim`` (346 s) and ``lanes-tx`` (265 s). ``top-sim`` is run only
because ``M18`` names it after ``bus-test``.

The queue's faults are tried on ``bus-test`` before ``top-sim``. The
package is in the map with ``unit-mode-table`` first, then
``unit-slicer-cross`` and ``unit-smoother`` (which uses ``derot``), and its
localparams are declarations, which no operator touches. ``FREQUENCY``
constraints are caught only by the timing of the full place and route
(``pnr-top``), which stays outside CI, so they are not drawn at all.

Top-level testbench
-------------------

The top-level testbench runs ``pnt_top`` in Verilator (``--timing``) with
the behavioural models of the ECP5 primitives and drives it only at its
pins. A C++ harness (``tests/top/``) plays the far end, the board
controller and the FEC decoder, and the model receiver says what must come
out. Everything in front of the device comes from the model library: the
transmitter and the channel give the four 12-bit streams, and the receive
link encoder forms the lane words with their training and idle slots. The
transmit link decoder that reads the output pins is the harness's own
(``tests/top/decoder.cpp``), written from the link formats chapter. The
harness and the model are built into one program, so the model runs beside
the simulation symbol by symbol.

Stimulus
~~~~~~~~

Each receive link has its own bit clock of 600 Mb/s with an offset and a
linear drift, and its forwarded clock toggles at the bit centres. Every lane
gets its own fixed delay, drawn up to two words, so every bit offset and
word skew appears somewhere. The far end makes symbol ``k`` ready at a fixed
symbol rate, and a link sends it in its next data slot, so a drifting word
clock changes the share of idle slots and never the symbol rate. Link B's
front end can be set some symbols later than link A's. The 24 MHz reference
has its own offset.

Disturbances are planned before the run. Bit errors flip payload bits of
data slots and any bit of training words (never two training words of one
lane within three superframes). The harness decodes the corrupted words
with the model's link decoder, so the model sees exactly the symbols that
the RTL writes into its FIFOs. A stall holds the symbols of one or both links
back for a number of symbol times, and they then leave one per data slot. A
lost link stops its clock and data and returns later at a new rate and
phase, carrying the air symbols that are due at its return. A phase step
turns one far-end oscillator at a planned air symbol. The channel's Es/N0
can follow a ramp, a straight line in dB between planned air symbols, and
the far end records the mean Es/N0 of every air frame from offset 64 on.
The noise is added where the air symbols are made, so the model and the RTL
see the same samples.

Board controller
~~~~~~~~~~~~~~~~

The harness is an SPI master at 10 MHz on the board controller pins and
uses the register map of the external interface chapter. After start-up it
reads the identification register, writes ``W``, the reference angles and
the mode for block 0 and commits them, as the controller would with a
channel estimate. ``W`` is the controller model's (``genie_parameters``),
one set per mode from the same channel. Every commit is made on the model
when its SPI frame ends, and the commit register is read back and compared
with the model's result. Reset requests and link counters also go through
the registers. A mode change commits sets for consecutive blocks far enough
ahead and plans the far end's mode changes for the matching air frames.
After three sets it commits once more (commit word only), which must read
busy. After a datapath or board reset the first set is the one of the far
end's current mode.

In phase ``controller`` the harness computes ``W`` as the board controller
would. It reads the 34 words of the held pilot report in one frame,
derotates each ``C_rs`` by the loop phases of the report (``d`` for
receive antenna 0, plus ``t0`` or ``t1`` of the transmit stream), and passes
the result through the model's ``channel_from_correlations`` and
``controller_parameters`` with the far end's mode. The set is committed some
blocks ahead, and every label of the blocks from there on is compared with
the symbol that the far end sent.

Mode decision
~~~~~~~~~~~~~

From the first ``ramp`` phase to the end of the case the harness chooses the
mode as the board controller would, by the rule of the external interface
chapter (``top::ModeDecision`` in ``tests/top/controller.cpp``). It reads
``QUALITY_FRAME`` to ``QUALITY_KNOWN_3`` in one SPI frame, back to back,
tells a new report from the last one by its block number and counts the
frames in between as passed unread. A valid report in the mode in use gives
each stream's data figure with the mode's ``Es`` and the frame's data count
(899 at the short frames, 3875 at the product's), and the lowest of the four
is compared with the step-down and step-up figures. A decision reads
``QUEUE``, tags the whole set ``e + 12`` at the short frames (``e + 3`` at the
product's) and plans the far end's change for the air frame of that block.
The controller enables event 11 only. When ``irq_n`` falls it reads
``IRQ_PENDING``, clears bit 11, reads ``QUEUE`` and commits the set in use
again, the ``COMMIT`` word alone, for the block that bits 15:8 give.

Every report read is checked three ways. All nine words must equal the
model's report of the same block (the frame word alone for a report left
invalid). The harness works out the rule once more, apart from the
controller, from the sums and the table of the interface chapter, and the
controller must use, pass over and commit exactly as the table says. The
mode of every report and header must be the one that the commits give its
block, and every change must land at the block that its decision asked for
(after a loop stop, at the first block read in the new run).

After each step up the controller reads two reports in the frame time in
which each is held: one of a block in the old mode and the first one in the
new mode. Their known figures of all four streams together, less the
channel's own change between the two frames, must agree within four
standard deviations of the difference (1.57 dB at the short frames, 0.98 dB
at the product's, from 61 or 157 known symbols per stream) plus 1 dB, since
under phase noise the known figure of a larger mode falls further short.
The model's reports of the two frames on either side of the step are held
to the same bound. A known sum that took in the preamble equalized with the
old set would read several dB low in the first frame.

Reference and the one internal observation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model is ``pnt::ReceiveProcessor``, stepped once for every pop of the
two link FIFOs. Which symbols the RTL pops depends on clock crossings that
the model does not have, so the harness reads three signals of the link
aligner inside ``pnt_acquisition``: ``paired``, ``pop`` and the two link
words at a pop. It pairs and unpairs the model with ``paired``, steps it on
every ``pop``, and looks up the two link words of the first pop after each
pairing among the symbols that the far end sent in the last 40 us, to find
where each link starts. The look-up must match exactly one symbol per link.
No check is made on these signals. Every check below is made at the pins.

A datapath reset or a board reset replaces the model with a new one, and
the controller commits the first set again. Labels that the old model still
expects are dropped 2 us after the reset.

Checks
~~~~~~

The transmit decoder samples every lane half a bit after each edge of
``tx_clk`` and aligns on the training slots alone. It reads every data slot
by its two control bits as a label, a header or an idle slot. Each slot that
is valid on all four streams is one output vector, and it is compared with
the next valid symbol of the model. Each header is compared with the next
header of the model, whose final path forms one for every block whose
parameter switch it reads.

The decoder keeps a header-sent flag as the FEC decoder would. A header sets
it, and transmit idle, a transmit reset, the link PLL losing lock, a
datapath or board reset, and a stop of ``tx_clk`` clear it. After a transmit
reset, the link PLL losing lock or a loss of alignment at the decoder, a
header sets it only with at least 32 good training slots in a row before it,
which is the framer's guard seen at the pins. Each header's block
number is resolved against the block that the model's final path reads.
The harness keeps a table of the sets that the model accepted, drops those
for blocks not yet reached when the model's loop stops, and takes the mode
of each block from it. The air frame of a block is where the model's final
path read its data, and the far end records the mode in which it sent each
frame.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - labels and frame start
     - any of the four labels or the frame start bit differs from the model's
       next valid symbol
   * - valid bit
     - one stream is valid in a slot where another is not, or a valid label
       arrives where the model has none
   * - missing labels
     - a label that the model made is not at the pins ``1.02 (N + D + S)``
       slot times plus 20 us after its input symbol
   * - slot kinds
     - the four streams of a slot differ in kind or header, an idle slot
       carries payload bits, or a header has bit 8 set or mode code 0
   * - header-sent flag
     - a valid label comes while the flag is clear, for example after idle
       or a reset with no header since, or after a header inside the guard
   * - headers
     - a header's word differs from the model's next header, its mode from
       the mode that the commit table gives its block, its block number
       does not move forward, or one block is missing between two headers
       while the loop runs and no event cleared the flag
   * - labels against their header
     - a label's block differs from the block of the last header, a label
       is not a point of the header's mode, or the first label of a block
       leaves more than 48 data slots after its header
   * - block numbers on air
     - a header or a label's header carries a mode other than the one in
       which the far end sent the air frame, or the model's final path reads
       one block from two air frames
   * - training slots
     - the decoder sees a bad training slot, except in the 40 us after a
       transmit reset
   * - latency
     - a label leaves more than 120 us after its input symbol
   * - every phase
     - a phase compares no label, or output does not resume after its event
   * - registers
     - the identification or a commit result is wrong, a domain still reads
       in reset after its release, or a FIFO overflows outside a lost link
       or reset
   * - model
     - a model call throws, for example a loop start without a set
   * - transmit idle and transmit resets
     - a data slot is valid or a header from 1 us after the idle write until
       the clear, ``tx_clk`` stops in idle, the labels lost are not skipped
       exactly once and in order, the first label after the event is stale
       or not the first of its frame, or output resumes later than one frame
       after idle or two frames after a transmit reset, plus 2 us
   * - half turn of ``t0``
     - the pilot check does not fail, a new frame search starts, ``CHECKS``
       and ``LOOP_COUNTS`` move other than the model's counts, or no label
       of the two blocks after the reload is compared
   * - controller's ``W``
     - the pilot report was not taken in a running loop, or more than 1% of
       the labels on the controller's set differ from the far end's symbols
   * - loop stop with a queued set
     - ``QUEUE`` bit 17 stays clear, bit 16 is set or bits 2:0 do not drop
       by one after the stop, event 11 is not raised, bits 15:8 differ from
       the model's start block, the loop restarts before the new commit, or
       bit 17 stays set after it
   * - underflows
     - the count in ``OUTPUT`` differs from the stalls made, event 6 is
       not raised, the write to ``OUTPUT`` does not clear the count or
       changes bits 7:0, or the pins do not show one run of 256 or more idle
       data slots per underflow
   * - bus reset
     - a write during the reset takes effect, a read returns other than all
       ones, the access in the first cycle after the reset fails, or a
       register is not at its reset value afterwards
   * - quality reports
     - a word of a report read differs from the model's report of that
       block, the model formed no report of a block read at the pins, or no
       report was compared in a case with a ``ramp``
   * - mode decision
     - the controller uses, passes over or commits other than the rule
       worked out apart from it, a report or a header carries a mode other
       than the commits give its block, or a change does not land at the
       block that its decision asked for
   * - ramp
     - a frame of the phase gives no report or one left invalid, the loop is
       loaded again, a block carries 50 or more valid labels that differ
       from the far end's, or no step up lands when the ramp rises again
   * - step up
     - a step up lands without its two reports read, or their known figures
       differ by more than the bound above
   * - link loss with a change pending
     - the loss drops no pending change, ``irq_n`` falls with event 11 not
       pending, ``QUEUE`` bit 17 is clear on the event, or the new commit
       ends more than 140 us after the loop stop
   * - resume after a lost link
     - the first valid label comes more than 2 ms after the link returned
   * - output enable
     - a label after the enable returns leaves valid with no header since
       the clear, the labels lost are not skipped exactly once and in order,
       the first label after the event is not the first of its frame, or
       output resumes later than one frame plus 2 us after the enable returns
   * - start block committed again
     - the commit after a late one is not accepted, ``QUEUE`` bit 17 stays
       set or bit 16 clear after it, or ``LOOP`` bit 2 is clear 30 us before
       the end of phase ``start``
   * - resets inside a slot (``top-sim-cut``)
     - the data slot at the pins when ``rst_n`` falls or the link PLL's lock
       drops, 200 ps into bit 6 or 7 of a valid slot on a rising edge of
       ``tx_clk``, does not reach the decoder whole and equal to the model's
       label, fewer than 64 label vectors are compared in the phase before
       the event, or a label that the decoder reads as valid around a stop
       of the reference differs from the model's

Pin-to-pin latency runs from the last bit of the later of the two input
slots at the receive pins to the sampling of the output slot at the transmit
pins. Resume time runs from the end of a disturbance (link clock back, reset
released) to the first valid label.

Transmit idle, transmit resets and the link PLL losing lock are the places
where labels and headers may be skipped. Labels are lost from the idle write
or the reset request until the first header that sets the flag, so the
first valid label after the event may match a later model symbol, once, and
the headers before it may pass over the model's headers of the lost blocks.
The skipped labels are counted, and the missing-label check waits for that
first label.

A mismatch prints the phase, the simulation time, the ``dp_clk`` cycle, the
block, frame offset and air symbol index, and both label vectors, for
example

.. code-block:: none

   ERROR top-sim-planted, phase 5 (reset-tx), 653.150 us, dp cycle 54797: label mismatch at block 23 offset 870 (air symbol 50022): expected 0c0 083 0c2 081 frame start 0, got 0c1 083 0c2 081 frame start 0

The run stops after ten errors. It ends with a table of the phases and the
line ``top-sim passed`` or ``top-sim FAILED``, and exits non-zero on a
failure. The make target adds a time-out.

Cases
~~~~~

A case (``tests/cases/top-*.txt``) has ``set`` lines for the channel and the
links and then one line per phase with its kind and length in us. A phase
starts when the one before it ends, and its disturbance comes at ``at`` us
into it (5 us unless given).

.. list-table::
   :header-rows: 1

   * - phase
     - what happens
   * - ``start``
     - board reset for 1 us, first set through SPI, links start at
       ``a.start`` and ``b.start``. With ``late=1`` a commit for block 1
       follows, which must read late, and the start block is committed
       again from ``QUEUE`` bits 15:8
   * - ``steady``
     - traffic only
   * - ``errors``
     - ``data`` payload flips and ``training`` training-word flips per link
   * - ``stall``
     - one or both links hold their symbols for ``symbols`` symbol times
   * - ``reset-tx``, ``reset-dp``
     - the reset request bit is held for ``hold`` us. With ``end=f`` a
       transmit reset is released when the final path is at ``f`` of its
       frame
   * - ``reset-rx``
     - the restart bit of one link is held for ``hold`` us
   * - ``lose``
     - one link is silent for ``outage`` us and returns at ``ppm``. With
       ``queue=m`` a set of mode ``m`` is first committed ``ahead`` blocks
       ahead and the far end changes mode there, the loss drops the set, and
       ``recommit`` us (20) after both links are aligned again the set is
       committed again for the block in which the loop will start. With
       ``pending=1`` the link is lost ``at`` us after the controller's next
       accepted change, before the loop reaches its block
   * - ``modes``
     - the sets of ``sequence`` for consecutive blocks ``ahead`` blocks
       ahead, and after three sets a refused fourth
   * - ``slip``
     - a set of mode ``mode`` for the block ``ahead`` blocks ahead, and a
       half turn of transmit oscillator 0 at the first symbol of the air
       frame two frames before it
   * - ``controller``
     - ``W`` from the pilot report, committed ``ahead`` blocks ahead
   * - ``reset-board``
     - ``rst_n`` low for ``hold`` us (1 unless given), then the start-up
       again
   * - ``unlock``
     - the lock output of the link PLL's model is forced low for ``hold``
       us, so the bus and transmit domains reset together; a write and a
       read are made during the reset and a frame starts in the first
       ``bus_clk`` cycle after it
   * - ``reset-board`` or ``unlock`` with ``aim=b``
     - the event comes ``into`` ps (200) after the rising edge of
       ``tx_clk`` that starts bit ``b`` of a data slot valid on stream 0,
       from data slot ``slot`` (1) of a superframe on, found at the pins
   * - ``reference``
     - ``ref_clk`` stops for ``hold`` us, so both PLLs lose their lock and
       every domain starts again
   * - ``idle``
     - ``CONTROL`` bit 8 set for ``hold`` us and cleared again. With
       ``end=f`` the clear waits until it reaches the framer with the final
       path at ``f`` of its frame
   * - ``enable``
     - ``CONTROL`` bit 5 cleared when the final path is at frame offset
       ``offset`` and set again by the next SPI frame
   * - ``underflow``
     - both links starved ``symbols`` symbol times beyond their queues,
       ``count`` times, then ``OUTPUT`` written and one more stall
   * - ``hit``
     - the ``oscillator`` (``r0``, ``r1``, ``t0``, ``t1`` or several joined
       by ``+``) turns by ``turn`` degrees (90 unless given) in the channel.
       At the phase end the model must have loaded the loop again, and no
       block from the hit's frame on may carry 50 or more valid labels that
       differ from what the far end sent
   * - ``ramp``
     - the mode decision starts, and the channel's Es/N0 falls from the
       case's ``snr`` to ``low`` over ``fall`` us, and with ``rise`` given
       stays there ``rest`` us and rises to ``high`` over ``rise`` us

``make top-sim`` builds ``pnt_top`` with ``N = 1024``, ``D = 64``,
``S = 256`` and runs ``top-short.txt``, which passes through every phase
kind except ``reset-board`` and ``reference``. ``make top-sim-cut`` runs
those two on the same build (``top-cut.txt``), aimed into valid slots. The
``hit`` phase of ``top-short.txt`` turns transmit oscillator 0 by
a quarter turn 20 us into a 150 us phase, and the blocks from the hit's frame
on are compared with the labels the far end sent: a block with 50 or more
wrong labels marked valid, or no reload after the hit, fails the run. Its first mode change goes from 16-QAM to
4096-QAM, 2048-QAM and 16-QAM on consecutive blocks, so the tentative and
the final path run different modes at once. Phase ``slip`` then brings
2048-QAM two blocks after the reload, ``controller`` runs 2048-QAM on the
controller's ``W``, and the set queued before the lost link is 4096-QAM, in
which the rest of the case runs. Idle and the transmit reset both span a
header. The reset is released at 0.85 of a frame, so the next header falls
inside the guard and the labels wait for the header after it. The case ends
with a ramp of 1.5 ms in 4096-QAM at 44 dB. The controller steps down to
2048-QAM at once, the Es/N0 falls to 36 dB over 0.9 ms, past the operating
points of 4096, 2048 and 1024-QAM, and the controller follows it to 1024
and 256-QAM. The Es/N0 then rises to 42 dB in 0.2 ms, and after three
reports above 40.5 dB the controller steps up to 1024-QAM again.
``make top-sim-full`` builds the product sizes and runs ``top-full.txt``,
which changes to 2048-QAM after the square-mode changes and then runs eight
steady blocks and the lost link in it. It ends with the same ramp from
2048-QAM, over 2.7 ms down and 0.7 ms up, and prints every frame's data and
known figure beside the channel's Es/N0 of its air frame.
``make top-sim-outage`` runs ``top-outage.txt`` at the product sizes. Its
Es/N0 falls from 34 to 31 dB, the controller steps down from 256 to
64-QAM, and link A is lost for 1 ms 2 us after that commit is accepted, so
the change is dropped and committed again on event 11.
``make top-sim-enable`` runs ``top-enable.txt`` in 4-QAM. Output enable is
cleared with the final path at offset 440, about 330 labels into the frame,
and set again 4.4 us later, so the rest of that frame must stay invalid and
the labels resume at the next header. ``make top-sim-recommit`` runs
``top-recommit.txt``, whose ``start`` phase makes the late commit and
commits the start block again, after which the loop must start and labels
leave valid as usual. ``make top-sim-planted`` runs
the short case with bit 0 of one expected label flipped (``plant=n`` picks
the ``n``-th compared vector) and passes only if the run fails on that
label. The lane-centring dwell is not yet a parameter of ``pnt_top``, so
both builds centre the lanes at the product dwell, which takes about 250 us
of every start.

Results
~~~~~~~

The three rows were made with ``TOPTB_JOBS=4`` on the tree with the
quality report and the mode decision, with other jobs sharing the machine.
The short case without its ramp took 236 s on the same machine, and with
it 266 s to 328 s, depending on the load.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
     - vectors compared
     - latency
     - resume
     - outcome
   * - ``top-sim``
     - 5.35 ms
     - 266 s without the build
     - 262,159 labels, 309 headers and 33 quality reports
     - 22.23 to 33.96 us (the longest in the stalls of ``underflow``)
     - 335 us from the link start, 16.3 us after the transmit reset, 372 us
       after link B's restart, 414 us after link A returned (with the wait
       for the new commit), 359 us after the datapath reset, 10.6 us after
       the link PLL's lock returned and 8.8 us after idle
     - passes, with 3 steps down and 1 step up from the reports
   * - ``top-sim-full``
     - 7.74 ms
     - 408 s
     - 514,887 labels, 135 headers and 70 quality reports
     - 69.51 to 69.58 us
     - 451 us from the link start, 456 us after link B returned
     - passes, with 2 steps down and 1 step up from the reports
   * - ``top-sim-outage``
     - 4.14 ms
     - 212 s
     - 173,765 labels, 47 headers and 35 quality reports
     - 69.50 to 69.57 us
     - 455 us from the link start, 463 us after link A returned, the set
       committed again 50.8 us after the loop stop
     - passes

An earlier ``top-sim`` failed on the first valid block after the restart of
phase ``lose``. The set dropped at the loss was committed again for the
block in which the loop starts, and the RTL's acquisition started the loop
with the reference angles of the set in use before the stop, while the model
took the angles of the set that covers the start block. Labels of block 144
then differed from the model's, mostly by one index on one axis. The queue
now treats a set for the start block of a stopped loop as reached at once
(review row R65), and the case passes.

In a run of the same case with the one reference angle table written into
every set, made while the fault was located, the transmit reset skipped
2,540 labels and one header, and the header 3.2 us after the release came
after 9 training slots, inside the guard, so the labels waited for the next
header, which came after 77. After
the unlock the first header came after 28 training slots and did not count
either. The half turn failed one pilot check and made one reload, blocks 82
and 83 around it carried the modes that the far end sent, and no new frame
search started. The controller's ``W`` differed from the genie's by 0.26% of
its largest coefficient, and none of 12,904 labels on it differed from the
far end's symbols. At the loss ``QUEUE`` went from 0x00018e02 to 0x00028f01
with event 11, the links were aligned again with the loop still waiting, and
the commit for block 143 was accepted. In the run on commit 7c51d7b the
transmit reset skipped 2,725 labels, the unlock 1,798 and idle 2,822, and
``underflow`` made two underflows, read 2 and then 0 after the write to
``OUTPUT``, and 1 after one more stall, with 603, 333 and 334 idle data
slots in a row at the pins.

In the full run the output carried 75.68 million labels per second and
stream over eight steady blocks in 256-QAM and again over eight in
2048-QAM, which is 3875/4096 of the far end's 80 MBd less its 35 ppm, so the
input is taken at the full symbol rate in both modes. Every label and header
that reached the pins matched the model. The run record of the release run
holds the figures of the case before the 2048-QAM phase.

The checks on headers, the flag and the new phases were seen to fail on
planted faults in a scratch copy: the framer's guard cut to 8 superframes
and transmit idle left out of the flag's clear in the RTL, the far end's
mode change one frame late, a wrong mode in the commit table, a header
dropped at the decoder, a flipped model header, a bound of 20 data slots
from a header to its first label, a resume bound halved, labels checked
against the wrong mode, and the controller's channel scaled by the outer
level instead of the known level (12,792 of 13,144 labels wrong while they
still matched the model). The decoder's slot-kind faults were fed to it in
a small program, and the half turn, the loop stop with a queued set and the
flag were run against the RTL before the header slot and block numbering,
where they failed. A header while idle is in force and a block read from
two air frames were not seen to fail.

Release checks
--------------

Three checks stand behind the release criteria on unknown values, the
synthesized netlist and line coverage. The four-state run is short enough for
CI, and the other two are run by hand before a release.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - in CI
     - wall time
   * - four-state run
     - ``fourstate``
     - yes
     - 40 s
   * - netlist smoke test
     - ``netlist-smoke``
     - no
     - 35 min with ``NETLIST_JOBS=4``
   * - line coverage
     - ``coverage``
     - no
     - 5 min

``make release`` runs these checks, the full-length top-level simulations
and the closing run (``closure-synth``, then ``timing-closure`` with place
and route on four seeds, and ``release-image`` packed from the committed
seed). ``flow/release_summary.py`` writes the summary and alone decides the
exit status. The release passes when every check passes and the closure bar
is met, that is, when the committed seed (``RELEASE_SEED``) and at least one
other seed meet every clock target, show no hold violation, keep every
crossing within its bound and keep the SPI pad paths within the interface
budgets (``flow/closure_bar.py``). ``flow/check_interface.py`` gives the
last of these, with the bounds derived in the interface timing chapter
(SPI port), and a seed whose figures it cannot find counts as missing. A
seed that misses is reported with its misses in the summary and in the log
of ``timing-closure``, and it fails the release only through the bar.
``timing-closure`` passes when the bar is met and every routed seed has its
net, congestion, interface and placement reports and an SPI check that could
judge it. The status files of the release
checks are removed before the run, so a check that did not run reads as
"not run" and fails the release.

A seed whose router2 does not converge is ended by place and route itself,
so ``timing-closure`` and ``make release`` always run to their end.
``flow/pnr.sh`` starts ``flow/router_watch.py`` beside nextpnr with the PID
of the process it started. The watcher reads router2's iteration lines
(``iter=84 wires=1219647 overused=2942 overuse=2978``) as nextpnr writes
them, and it stops the run when either of these holds from iteration 20 on:

- the smallest overused count of the last 10 iterations is at least twice
  the best count so far and at least 100 wires above it
- the best count has not fallen for 170 iterations

The watcher then writes ``seed<n>.diverged`` with the iteration, the
overused wires, the overuse and the rule that fired, and sends the process
``SIGTERM``. The summary and ``flow/closure_bar.py`` report the seed as
"diverged at iteration 65, 1012 overused wires". The time limit of
``flow/pnr.sh`` (``PNR_TIMEOUT``, 6000 s) stays as a last resort, and a seed
that reaches it is reported as timed out, with the last iteration in its
log. Both are listed apart from routed seeds that miss a clock. A missing
log, an iteration line the watcher cannot parse, a skipped iteration or a
router2 run without iteration lines fails the seed as well.

We set the rule from the router2 logs of the full design that we kept, 12
that converged and 15 that rose until they were stopped by hand or by the
time limit (runs/router-watch). In a converging run the smallest count of
the last 10 iterations never stood more than 6 wires above the best, and
the longest a best stood was 85 iterations, 12 wires from iteration 104 to
189 on seed 3 of runs/release-2.0-run2, which routed at iteration 259. The
rising runs were at least 3.6 times and 300 wires above their best when
they were stopped. On these logs the rule fires 11 to 38 iterations before
the stop, and 236 iterations before it on seed 4 of runs/release-2.0-run3,
whose best of 1 wire stood from iteration 114 until the stall limit.

``timing-scripts``, in CI, writes nextpnr logs of four seeds and the status
files of the checks for small cases and runs the summary and
``flow/closure_bar.py`` on them. It fails unless the release passes with the
committed seed and one other closing, or all four, and fails when the
committed seed misses, when only the committed seed closes, when a hold
violation or a log without routing keeps a seed out, and when another
release check failed or did not run. With any seed that misses counted as a
failure, or with the committed seed left out of the bar, it fails. The
committed seed must also miss the bar, and the release fail, when its MISO
register-to-pad path is 10 ns with every clock met. On small routed runs
``flow/check_interface.py`` must pass the SPI figures of seed 3 and fail each
bound of the interface timing chapter (SPI port) on its own, with
the MISO register-to-pad path at 10 ns (9.3 ns passes), a whole MISO path of
75.16 ns through a 3.00 ns SCLK route, SCLK and MOSI routes 9.00 ns apart
either way (8.94 ns passes) and the driver enable reached at 30.20 ns (30.00
ns passes). A missing report section, an untimed SPI path, a missing routed
netlist or ``bus_clk`` constrained at 40 MHz must give exit status 2 with its
reason, and ``flow/interface_report.py --missing-ok`` must list an untimed hop
and exit 0, where without the option it exits nonzero.

The same target checks the watcher. Two typed-in router2 series in
``tests/cases``, one rising after the figures of seed 1 of
runs/release-2.0-run5 and one converging with a best that stands for 86
iterations, are judged as finished logs and as the log of a stand-in for
nextpnr that writes them while it runs. The rising series must stop the
stand-in by its PID at iteration 65, and the converging one must leave it to
finish. ``flow/pnr.sh`` runs on the same stand-in and must exit with status
3 and ``.diverged`` on the rising series and 124 and ``.timeout`` at a
2-second limit. Short generated series check both limits of the rule on
either side, and a missing log, an unparsed line, a skipped iteration and
router2 without iteration lines must each fail.

Four-state run
~~~~~~~~~~~~~~

``tb_fourstate`` runs ``pnt_top`` at product sizes in Icarus Verilog
(``iverilog -g2012``) with the primitive models of ``rtl/sim``. The 24 MHz
reference runs from time zero and ``rst_n`` is released after 1 us. From 3 us
both forwarded clocks run near 300 MHz, link B about 0.06% faster, and all
sixteen lanes carry superframes with the training word in slot 0 and random
payload with the valid bit set in the other slots. The bench waits until the
five domain resets are low, which takes about 11 us, lets 16 ``dp_clk``
cycles pass and checks until 40 us. Meanwhile it reads the identification
register over SPI (it must read 0x504E5431), writes ``CONTROL`` and reads the
bus status, so the handshakes into the datapath and transmit domains run as
well. If any domain is still in reset at 26 us, the run fails.

The check is a small VPI library (``tests/fourstate/xcheck.c``). At the start
it collects the pins as the board sees them (``tx_clk``, ``tx_data``, and
``spi_miso`` and ``irq_n`` with their pull-ups) and every output port of every
unit below ``pnt_top`` whose name ends in one of these words:

.. code-block:: none

   valid ready load load_n loadn run running request enable reset irq
   interrupt start started done stop busy lock locked aligned up paired pop
   push clear capture commit fault active empty full armed take fetch move
   direction open lost restart first last ack acknowledge grant accepted
   refused late dropped retry good bad hold limit clk clock

Because the word must end the name, data that travels with a control signal
(``done_meta``, ``loop_load_phase``) stays out. An unpacked array port is
taken element by element. At present the list holds 231 signals, among them
every valid flag of the datapath, the lane ``aligned``, ``word_valid`` and
``DELAYF`` controls, the FIFO ``write_open`` and ``write_full`` flags, the
register-bus handshakes, the reset requests and domain resets, the PLL locks
and the divided clocks. The run writes the list to ``signals.txt`` in its
build folder.

One picosecond after every rising edge of ``bus_clk``, ``dp_clk``,
``tx_sclk``, ``rx_a_sclk`` and ``rx_b_sclk`` the library reads each signal
as a binary string, so every bit is tested on its own. We avoid
``$isunknown`` here because Icarus 13 returns 1 for it on some concatenations
of known bits. Any ``x`` or ``z`` fails the run, and the first four
occurrences of each signal are printed with the time and the bit.

``make fourstate-planted`` forces X onto ``u_final.out_valid`` 2 us into the
check and passes only if the run fails and names that signal.
``FOURSTATE_RTL`` points the run at another copy of the RTL.

Icarus 13 rejects a few constructs that Verilator and yosys accept. Until
they are rewritten, ``make fourstate`` stops at elaboration and fails. Each
rewrite below is local and leaves the Verilator lint and the unit
testbenches unchanged.

.. list-table::
   :header-rows: 1

   * - construct
     - where
     - rewrite
   * - a function that returns an unpacked array, used for a ``localparam``
       table
     - ``pnt_slicer``
     - a function of the mode, ``top = bound(mode, 1'b1)``
   * - assignment of a whole unpacked array (``x_i_reg <= x_i``)
     - ``pnt_tentative_path``, ``pnt_acq_correlator``, ``pnt_ne_builder``,
       ``pnt_phase_generator``, ``pnt_predictor``, ``pnt_solver``,
       ``pnt_acquisition``
     - a ``for`` loop over the elements
   * - a slice of an unpacked array (``x_i_reg[0:1]``) in a continuous
       assignment or a port connection
     - ``pnt_tentative_path``, ``pnt_frame_sync``, ``pnt_phase_generator``
     - one assignment per element, or ``'{in_i[0], in_i[1]}``
   * - a conditional between two enum values
     - ``pnt_spi_slave``
     - a cast, ``phase_t'(command[6] ? TURNAROUND : DATA)``
   * - a tristate pin declared ``output logic``
     - ``pnt_top`` (``spi_miso``, ``irq_n``)
     - ``output wire``, because Icarus keeps a variable port at ``z`` and
       never resolves it with the board pull-up

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` simulates the netlist that place and route reads in
the closing run. The synthesis of that run (``closure-synth``, with
``flow/synth.sh``) writes ``pnt_top.json`` at the product sizes, yosys reads
the file back and writes it out with ``write_verilog``, and Verilator runs
it under the top-level harness built for the product sizes (``N`` 4096,
``L`` 32, ``D`` 256, ``U`` 96, ``S`` 768), which compares every label at the
transmit pins with the model. The logic, carry and flip-flop
models are read from the yosys installation when the bench is built
(``ecp5/common_sim.vh``, ``ecp5/ccu2c_sim.vh``, and ``simcells.v`` for the
two tristate buffers). The I/O and clock primitives take the models of
``rtl/sim``. Yosys installs only a black box for ``MULT18X18D`` and an empty
shell for ``DP16KD``, whose outputs stay at zero, so the project models both
in ``tests/netlist``. The multiplier model has its input, pipeline and output
registers but no cascade paths, and the block RAM model covers the 9, 18 and
36-bit widths that synthesis uses. The netlist
bench reads the link aligner's ``paired``, ``pop`` and head words under their
flattened names, because the harness needs them to start its model.

The case ``tests/cases/netlist-smoke.txt`` takes the channel and links of
``top-full.txt`` through 500 us of start-up and 10 us of steady traffic.
The links pair at 290 us, and the first labels leave the pins at about
482 us, after acquisition and one buffer delay of ``N + D + S`` vectors, so
the run compares about 3,000 label vectors. The test passes when the harness
passes (every label at the pins matches the model, no slot without valid
carries bits, no training slot is missing) and its transmit decoder has
aligned on the training slots alone. ``NETLIST_PLANT`` flips one expected
label, as ``TOPTB_PLANT`` does for the RTL. ``NETLIST_JOBS`` (12) sets the
threads of the Verilator build.

.. list-table:: Closing-run netlist of this tree, built with ``NETLIST_JOBS=4`` on a shared machine
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``write_verilog`` from ``pnt_top.json``
     - 47,129 ``TRELLIS_FF``, as placed
     - 10 s
   * - Verilator build
     - front end 836 s, C++ 934 s
     - 30.6 min
   * - ``make netlist-smoke``
     - passes, 2,990 label vectors equal to the model, latency 69.52 to
       69.57 us, links paired on the same air symbols as in the RTL
     - 4.5 min
   * - ``make netlist-smoke NETLIST_PLANT=1500``
     - fails on the planted label (block 1, offset 1644)
     - 3.9 min

The load average of the machine was 12 to 14 during the build. In the
release the build shares the machine with place and route, so its time
there is not known yet.

``make netlist-smoke-short`` is the earlier form of the test, kept by hand.
It synthesizes a netlist of its own at the short-frame sizes of ``top-sim``
(``N`` 1024, ``D`` 64, ``S`` 256) with ``tests/netlist/synth_netlist.sh``
and runs ``tests/cases/netlist-short.txt``, start-up and 30 us of steady
traffic. It is not the netlist that ships and needs a synthesis of its own,
so neither CI nor the release runs it. On this tree it passed with 7,192
label vectors equal to the model, in 38 min with ``NETLIST_JOBS=4``
including the synthesis.

The same flow also runs unit by unit. ``tests/netlist/synth_unit.sh``
synthesizes one unit alone, a generated wrapper restores its unpacked array
ports, and the unit's own testbench runs on the netlist against the model.
``netlist-unit``, in CI, runs the equalizer with its partial sum and the
16-bit rotator bank of two vectors, which hold the multipliers, the rounding
and the carry chains, in 131 s. ``netlist-units`` runs all fifteen builds
by hand. This is how we found that the synthesis frontend reads a bit select
of a signed-typedef variable as signed, which had put the equalizer off by 2
on about half of its outputs in the netlist while the RTL matched the model.

Line coverage
~~~~~~~~~~~~~

``make coverage`` rebuilds ``top-sim``, every ``unit-*`` check, ``lanes-rx``,
``lanes-tx`` and ``bus-test`` in folders of their own, with
``--coverage-line``. Their make rules stay as they are. A wrapper
(``tests/coverage/bin/verilator``), put first on ``PATH``, adds the option and
binds ``pnt_coverage_writer`` into the top module, whose ``final`` block
writes the counts through DPI into one file per process. A testbench that
never calls ``final()`` therefore writes nothing, and the target then fails.

The files are merged with ``verilator_coverage`` and written as lcov data,
and ``tests/coverage/report.py`` counts lines per file of
``flow/rtl_files.f``. A line counts once, as covered only if every point on
it was hit. The report is made twice, for the top-level testbench alone and
for all testbenches together, with the uncovered lines listed. A file that
was compiled but holds no statement that Verilator counts (a purely
structural module) is named, and a file compiled in no testbench fails the
report. Every file must reach 90% of its counted lines, and so must the
total. The report for all testbenches decides the target, and the one for
the top-level testbench alone is printed for information. It fails today
on one exclusion. ``top-sim`` never saturates ``dt`` in the solver, so the
range test of ``sat18`` is left uncovered beside its return, two lines
against the one listed, and the report never passes over a new miss inside
a listed function. ``make coverage`` on this tree gave 98.4% of the 3,180
counted lines for the top-level testbench alone and 99.5% for all
testbenches, with every file at 90% or more in both.

Some lines carry points that Verilator never counts, and these are listed
in ``tests/coverage/exclusions.txt``. An entry names a file, a function, the
number of its uncovered lines and the reason. The report takes exactly the
uncovered lines of that function out of the count and prints them with the
reason. If their number differs from the listed one, the report fails, so
an entry that has gone stale, or a new miss inside a listed function, is
never passed over. The total with the excluded lines counted as missed is
printed as well.

There are two causes. A constant function that only sets a parameter runs
at elaboration and never in simulation. And Verilator 5.046 never counts a
case item or ``if`` branch whose body is a ``return``, although the branch
runs, and the generated C++ holds no counter for it. We checked this on a
small function: the items of a ``case`` with ``return 8'd10``
stayed at zero while the same items written as ``f = 8'd10`` were counted,
with the default optimization and with ``-O0``. The ``ifdef SYNTHESIS``
branches of ``pnt_add_subtract`` and ``pnt_multiply`` are never compiled and
do not count either.

.. list-table::
   :header-rows: 1

   * - file
     - function
     - lines
     - cause
     - checked by
   * - ``pnt_acq_correlator``
     - ``sign_sequence``, ``preamble_signs``, ``sign_table``
     - 29
     - elaboration
     - the correlator testbench, every sign of the 96 offsets
   * - ``pnt_known_symbols``
     - ``sequence_bits``
     - 8
     - elaboration
     - ``unit-known_symbols``, every frame offset
   * - ``pnt_rotator_bank``
     - ``residue_width``
     - 2
     - elaboration
     - ``unit-rotator_bank``
   * - ``pnt_rotator_bank``
     - ``arctangent``
     - 14
     - ``return``
     - ``unit-rotator_bank``, every angle, for entries 0 to 12
   * - ``pnt_acq_cordic``
     - ``arctangent``
     - 14
     - ``return``
     - the CORDIC testbench, every vector takes all 14 steps
   * - ``pnt_equalizer``
     - ``round_saturate``
     - 5
     - ``return``
     - ``unit-equalizer``, which fails unless ``u`` and ``p0`` each pass
       both limits
   * - ``pnt_solver``
     - ``sat18``
     - 1
     - ``return``
     - ``unit-solver``, which fails unless the saturations of ``c_b``,
       ``t_b``, ``bd`` and ``dt_b`` are reached

The correlator testbench (``tests/unit/acquisition/tb_acq_correlator.cpp``)
runs in ``unit-acquisition`` after the CORDIC. It sums the products of
every preamble offset alone, with inputs for which each of the four sign
pairs gives a different product, then runs of the fine template and of both
pilot halves at full scale and 3,000 random runs, with idle cycles and with
captures both on an idle cycle and together with the next clear. Every
shadow sum is compared with the products of ``pnt::conj_sign_product`` and
the model's preamble signs at all eight selects. Before it existed, a
single wrong sign at offset 40, or the short-sequence flip moved from offset
48 to 49, passed ``unit-acquisition``. We take it that one wrong sign among
the 64 of the fine template does not move its peak.

To see that each excluded function is checked, we planted a fault by hand
in each one on a copy of the RTL and ran its testbench. Every fault failed
its testbench except two. A sign index moved at pilot offset 80 reads two
sequence bits equal to the right ones and so leaves the table unchanged. The
last ``arctangent`` entry of ``pnt_rotator_bank`` only updates the residue
after the last iteration, which no direction reads, so it is dead logic and
synthesis removes it.

.. list-table::
   :header-rows: 1

   * - fault
     - testbench
     - result
   * - saturation limits of ``round_saturate`` moved by one
     - ``unit-equalizer``
     - fails
   * - ``arctangent`` entry 5 of ``pnt_rotator_bank`` off by one
     - ``unit-rotator_bank``
     - fails
   * - the last ``arctangent`` entry of ``pnt_rotator_bank`` off by one
     - ``unit-rotator_bank``
     - passes
   * - ``residue_width`` one bit narrower
     - ``unit-rotator_bank``
     - fails
   * - vector 0's input in place of another vector's, in the quadrant turn
     - ``unit-rotator_bank``
     - fails
   * - ``arctangent`` entry 5 or the last entry of ``pnt_acq_cordic`` off
       by one
     - CORDIC testbench
     - fails
   * - another start value or feedback tap of ``sequence_bits``
     - ``unit-known_symbols``
     - fails
   * - correlator start value, a Hadamard row, one sign at offset 40 or
       70, the short-sequence flip moved from offset 48 to 49
     - correlator testbench
     - fails
   * - one sign at offset 40, the flip moved to offset 49
     - ``unit-acquisition`` without the correlator testbench
     - passes
   * - both limits of ``sat18`` moved by one
     - ``unit-solver``
     - fails

``make coverage-report``, in CI, runs the report on small inline cases and
fails unless it passes a covered file, fails a file below 90% while the
total is above, accepts a matching exclusion and fails a stale, misnamed,
already covered or reasonless one, or one in a file without coverage.

The figures of each run are kept in ``runs/release-checks``.
