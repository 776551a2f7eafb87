Block buffer, smoother and final path
=====================================

The final path repeats the work of the tentative path on the same input
vectors, but with phases that the smoother has formed from the estimates on
both sides of each symbol. The block buffer holds every input vector for
exactly ``N + D + S`` vectors (5120 in the product), which leaves the smoother
``D`` symbols of look-ahead and ``S`` symbols to run its backward pass before
the final path starts reading the block. All three units run in ``dp_clk``
and follow the datapath arithmetic chapter to the bit.

Block buffer
------------

Every vector that enters is written into a circular store, and in the same
cycle the vector written ``N + D + S`` writes earlier is read. The delay is
therefore counted in vectors, and idle cycles never change it. Nothing is read
until the store holds ``N + D + S`` vectors written since reset.

The store has three banks of 2048 words. Each bank is one inferred memory that
yosys maps onto twelve DP16KD in 2048x9 mode, so the store takes 36 EBRs. The
read trails the write by a fixed 5120 words, so 6144 words are enough and the
store does not need three whole blocks (12288 words). The bank count follows
from the parameters, and three banks hold any ``S`` below 1792. Each bank gets
its own registered copy of the write data and of both addresses, and its read
data is gated by a registered one-hot select right beside it. The gated words
are ORed into the output register, so no net spans more than one bank and the
central merge is one level of logic.

A word has 107 bits, which still fit the 108 of twelve DP16KD:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 106:11
     - stream ``s`` at ``11 + 24 s``: I in the upper 12 bits, Q in the lower
   * - 10
     - switch: written while the loop ran, at offset 64
   * - 9
     - data: written while the loop ran, at a data offset
   * - 8
     - opens: the first vector that the loop wrote in its block
   * - 7:0
     - block number, low bits

The frame offset is not stored. The switch flag is, because the final path
sends a header for blocks that are no longer current too, and it cannot
derive their offsets. A vector leaves *current* when it and every
vector written after it, up to the one being written, belong to one unbroken
loop run. The write side counts the vectors of the current run (saturating at
``N + D + S``), and the vector read is current when that count shows
``N + D + S + 1`` vectors in a row. Under that rule the offset of the vector
read is the offset being written minus ``D + S`` modulo ``N``. This count is
the link epoch of the specification in another form. It never wraps, and a
reset empties it, so stale words from before a reset or a lost link can never
pass for current ones. A run ends when a vector arrives without ``in_frame``,
and a new one begins with ``in_run_start`` (an acquisition reload restarts
the run without a loss, and so does the pilot check at a frame start when the
loop has not settled or is no longer steady). A jump of the frame offset inside a run also starts a
new run, which never happens while the frame counter behaves, but keeps a
broken count from ever producing a wrong offset.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dp_clk`` and the datapath reset (asynchronous assert)
   * - ``in_valid``
     - in
     - 1
     - a vector enters
   * - ``in_i``, ``in_q`` ``[4]``
     - in
     - 12
     - samples of the four streams
   * - ``in_frame``
     - in
     - 1
     - the loop runs for this vector, so its offset and block are defined
   * - ``in_run_start``
     - in
     - 1
     - first vector of a new loop run, or a frame start at which the pilot
       check breaks the run
   * - ``in_offset``
     - in
     - log2 ``N``
     - frame offset
   * - ``in_block``
     - in
     - 8
     - block number, as the parameter queue counts it
   * - ``out_valid``
     - out
     - 1
     - a vector leaves, 5 cycles after the write that reads it
   * - ``out_i``, ``out_q`` ``[4]``
     - out
     - 12
     - samples
   * - ``out_data``, ``out_opens``, ``out_switch``, ``out_block``
     - out
     - 1, 1, 1, 8
     - stored flags as above
   * - ``out_current``
     - out
     - 1
     - the vector belongs to the unbroken current run
   * - ``out_offset``
     - out
     - log2 ``N``
     - frame offset, defined when ``out_current``

Smoother
--------

The estimator hands over one record ``{k, m, th, w}`` per sub-block. The
smoother writes ``m`` and ``th`` of each record into a ring of 256 entries,
one angle per word over three cycles, so records must come at least four
cycles apart, and counts how many records in a row have arrived with
consecutive sub-block numbers since the last ``run_start``. The record whose
sub-block ends ``D`` symbols into block ``B + 1`` (``k mod N/L = D/L - 1``)
starts the backward pass of block ``B``, but only if the chain reaches back
to ``jlo``, the last sub-block of block ``B - 1``. Otherwise block ``B`` has
no pass, which is how a block whose ``jlo`` has no estimate leaves invalid.

The pass runs the recursion of the datapath chapter from ``jhi`` down to
``jlo``. The three angles share one datapath, interleaved, and the recursion
is cut into three register stages (prediction, error, update). Each angle
therefore meets its own state again exactly three cycles later, and the
pass moves one sub-block every three cycles. ``wb L`` is a shift, so the
smoother uses no multiplier. Two more stages form ``s_j``, and word
``j - jlo`` of one bank of a double-buffered table receives ``s_j`` and
``s_(j+1) - s_j`` for ``j`` up to ``jlo + N/L``. There is one table per angle,
512 words of 64 bits, two banks of 256.

``run_start`` comes from acquisition, which the placer may put across the
die, so the smoother registers it and clears the chain a cycle late. A pass
therefore starts a cycle after its record, once the registered run start
shows that no run began with the record, and an old record that arrives with
a run start never starts one. The chain reads as empty to a record in the
cycle after the run start, so it counts exactly as it would with the clear
in the run start's own cycle.

The pass ends ``3 ((N + D)/L + 1) + 8`` cycles after its record arrives, which
is 419 cycles in the product. It has to end before the final path takes the
block, and that take comes at least ``S + 7`` cycles after the last vector of
sub-block ``jhi`` enters the buffer. With ``E`` the cycles from that vector to
its record at the smoother, the rule is

.. code-block:: none

   E + 3 ((N + D)/L + 1) + 1 <= S      E <= 356 cycles in the product

``U`` is chosen above the cycle latency of the estimator, so ``E`` stays
below ``U`` = 96 cycles and the margin is over 250 cycles. ``S`` could come
down to about 540 before the rule binds. The smoother's testbench at
``N = 256``, ``D = 64`` and ``S = 128`` matches the model up to ``E = 94``
and fails at 95, as the rule predicts. Before the run start was registered
it matched up to 95 (runs/pnr-11).

A finished pass waits for ``block_take``. The take at the start of block
``B`` comes at most ``S + 7`` symbols after the start record, and the blocks
on either side start ``N`` symbols away, so a pass that is not taken within
``N`` symbols is dropped. A take during a running pass pulses
``pass_late`` and the block leaves invalid.

To serve a symbol at offset ``o``, the smoother reads word ``(o + L/2) >>
log2 L`` of the taken bank, which is ``k + 1`` in the terms of the datapath
chapter, and forms ``(s_(k+1) - s_k) i`` by shift and add, one bit of ``i``
per stage. The three ``derot`` angles follow ``log2 L + 3`` cycles (8 in the
product) after the request, with the request's tag.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``run_start``
     - in
     - 1
     - a loop run starts, which clears the record chain and drops a record
       of the same cycle
   * - ``symbol_valid``
     - in
     - 1
     - a vector enters the buffer
   * - ``record_valid``, ``record_subblock``
     - in
     - 1, 16
     - record of sub-block ``k``
   * - ``record_estimate``, ``record_phase``, ``record_frequency`` ``[3]``
     - in
     - 32
     - ``m``, ``th`` and ``w`` for ``d``, ``t0``, ``t1``
   * - ``block_ready``
     - out
     - 1
     - a finished pass waits to be taken
   * - ``block_take``
     - in
     - 1
     - the final path starts the block, ``block_ready`` is sampled in the
       same cycle
   * - ``pass_late``
     - out
     - 1
     - a take came while the pass was still running
   * - ``serve_valid``, ``serve_offset``, ``serve_tag``
     - in
     - 1, log2 ``N``, ``TAG_WIDTH``
     - request for one symbol
   * - ``angle_valid``, ``angle_d``, ``angle_t0``, ``angle_t1``, ``angle_tag``
     - out
     - 1, 16, 16, 16, ``TAG_WIDTH``
     - answer, ``log2 L + 3`` cycles later

Final path
----------

Every vector read from the buffer goes to the smoother with its samples and
flags as the tag, comes back with its angles, and then passes the receive
rotators of antenna 0 (``rot_12`` by ``angle_d``), the equalizer
(``PARTIAL = 0``), one transmit rotator bank per transmit antenna (``rot_16``
by ``angle_t0`` or ``angle_t1``) and four stream slicers. Antenna 1 and the transmit
angles wait beside the rotators in delay lines. From the buffer input to the
label the pipeline is 42 cycles (buffer 5, request 1, smoother 8, rotators 10,
equalizer 5, rotators 10, slicer 2, output 1).

A current vector at offset 0 starts a block. It takes the smoother's pass,
and the block stays good until a vector arrives that is not current. Every
vector with the data flag leaves with ``out_valid``. Its label is valid when
the vector is current and its block good, and the label and frame start bit
are zero otherwise. This gives exactly one output per data symbol that the
loop wrote, as in the reference model.

Every vector with the switch flag, current or not, leaves as a header with
``out_valid`` and ``out_header``: the word ``{mode, 0, block[7:0]}`` on every
stream, label valid and frame start clear. The switch vector is a pilot, so
its slot in the pipeline is free, and the header leaves ahead of the block's
first label (offset 97) and after the last label of the block before. The
word is registered when the switch vector enters, from ``param_mode``, which
the queue has presented for that block since ``param_open``, at least 64
vectors earlier. A block whose loop run starts after offset 64 has no
header, and its labels leave invalid anyway, because it has no pass.

The parameter set is taken when the vector at offset 64, the first
orthogonal pilot, enters the equalizer. Every vector still inside the
equalizer at that moment is a preamble vector of the same block, so no data
symbol ever sees two sets. ``param_open`` and ``param_block`` announce every
block from its first vector, current or not, so that the queue can retire
sets exactly as the model does, and the queue has the 64 vectors until the
switch to present the set of that block.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``in_*``
     - in
     -
     - the buffer outputs of the same names
   * - ``block_take``, ``serve_*``
     - out
     -
     - to the smoother
   * - ``block_ready``, ``angle_*``
     - in
     -
     - from the smoother
   * - ``param_open``
     - out
     - 1
     - the path reads the first vector of a new block
   * - ``param_block``
     - out
     - 8
     - number of that block, held until the next one
   * - ``param_take``
     - out
     - 1
     - the set was latched
   * - ``param_coef``, ``param_mode``
     - in
     - 544, 3
     - ``W`` and slicer mode of ``param_block``
   * - ``out_valid``
     - out
     - 1
     - a data symbol or a header leaves
   * - ``out_header``
     - out
     - 1
     - it is the header of ``param_block``
   * - ``out_label_valid``
     - out
     - 1
     - its labels are valid
   * - ``out_frame_start``
     - out
     - 1
     - valid first data symbol of the frame (offset 97)
   * - ``out_label`` ``[4]``
     - out
     - 12
     - I index in bits 11:6, Q index in bits 5:0, or the header word

Lost links and restarts
-----------------------

Take a link that drops at offset 1000 of block ``k``. The loop stops, so the
next vector written after the return carries no ``in_frame`` and the run count
falls to zero. Every vector still in the store, the first 1000 of block ``k``
among them, then leaves with its label invalid, whatever time the outage
took. After the return, acquisition starts a new run inside some block. That
block has no current vector at offset 0 and no pass, because its ``jlo`` is
older than the run, so the first valid labels belong to the block after it
and leave one buffer delay later. An acquisition reload without a loss
(``in_run_start`` on a running loop) is handled the same way, except that
the reloaded frame keeps its block number, so its vectors after the reload
open no new block. Its header was formed from the vector at offset 64 before
the reload and goes out as usual. A break by the pilot check comes with the
vector at offset 0, so the block it opens is current again once the buffer
delay has passed, and only the frame before it and the older vectors still
in the store leave invalid.

Resources and timing
--------------------

The buffer and the smoother were placed and routed together at the product
size, out of context (``make ooc-buffer``, 84 MHz constraint, seed 1,
runs/pnr-11):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - EBR
     - 46 (buffer 36, record ring 4, tables 6)
   * - LUT4 (with carry cells)
     - 2088
   * - flip-flops
     - 3823
   * - multipliers
     - 0
   * - maximum frequency
     - 167.4 MHz

The worst path is the recursion's frequency update, from the error through
the subtraction and the saturation compare into ``wb`` (5.97 ns). Before the
run start was registered, the worst path ran from the last sub-block number
through the contiguity compare and the pass start to a clock enable of the
pass control (7.16 ns, 139.6 MHz). The paths across the three buffer banks
are not among the worst. Placed alone, the final path reached 130.4 MHz with
its worst path inside the equalizer, once every slicer had its own
registered copy of the mode. Each slicer now registers its own bounds
instead, and the set load comes from four kept enable flip-flops (159.6 and
159.3 MHz on seeds 1 and 2, the paths chapter). The run records hold the
figures of each run.
