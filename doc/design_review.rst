Design review
=============

The plan was reviewed against the requirements before design work began, and
again in a second pass over the plan. Each row below is a fault shown with a
concrete case, its fix and the test or run that covers it. A row whose test
does not exist yet says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With valid and the frame marker in the control bits, the valid lane
       carries no known pattern. A one-word skew on it moves ``I[11:6]`` into
       the next symbol unseen, and a decoder cannot find word boundaries at
       4-QAM.
     - serious
     - A training slot in every 16 carries a fixed word on every lane, which
       leaves 80.36 M data slots per second.
     - lanes-rx (every bit offset and a one-word skew, 4096-QAM-like and
       4-QAM-like payloads), lanes-tx (decoder aligned from training slots
       alone)
   * - R2
     - The activity toggle ran on the receive clock inside the link reset,
       and the start-up sequence can stop that clock, so a lost clock is
       never seen to return.
     - serious
     - Activity comes from a free-running divider outside every link reset,
       and the datapath domain runs and retries the edge-clock start-up.
     - lanes-rx (forwarded clock stopped for 15 us and restarted, realigned
       in 258 us), top-sim (link A stopped for 20 us and back at a new rate)
       and top-sim-full (link B stopped for 100 us, valid labels again 482 us
       after its return, bit for bit with the model), top-sim-outage (link A
       stopped for 1 ms at product sizes, valid labels 480.5 us after its
       return, runs/toptb-outage)
   * - R3
     - A status snapshot or a write to a receive-domain register during an
       outage is never acknowledged and blocks every later access.
     - moderate
     - No handshake enters a forwarded-clock domain. A request to a domain in
       reset completes at once with a flag, and both ends of a handshake
       reset together.
     - bus-test (status reads and a whole W written and committed during a
       receive outage in 151.6 us, an access in the first cycle after each
       domain's reset)
   * - R4
     - The final path lags by more than one block, so two coefficient buffers
       slice a block with the wrong mode after commits at two consecutive
       boundaries.
     - serious
     - A queue of four parameter sets tagged with their starting block. A
       commit to a full queue is refused and shows busy.
     - bus-test (commits at three consecutive blocks and a fourth that reads
       busy, compared each cycle with the model's queue), model test
       receiver_parameter_sets_follow_their_blocks, top-sim (mode and W
       committed for three consecutive blocks and a fourth commit that reads
       busy, every label bit for bit against the model)
   * - R5
     - Increments added to a running state with a loop delay longer than a
       sub-block oscillate (10, 10, 0, -10, -10, 0 after a 10 degree step).
     - serious
     - Absolute estimates against the applied phase, an alpha-beta predictor
       on them alone, and updates at a fixed symbol index.
     - model run of the loop (steps and ramps on each oscillator,
       runs/model-loop), model tests predictor_settles_after_phase_step and
       predictor_settles_after_frequency_step, unit-estimator (10 degree steps
       and 10 MHz/s ramps on each oscillator in turn, RTL loop against the
       model bit for bit)
   * - R6
     - After a 1 ms outage the buffered vectors from before the loss leave
       1.06 ms late and smoothed with estimates from after the return.
     - serious
     - The buffer counts the writes of the current loop run, and a vector
       leaves valid only if every write since it belongs to the same run, so
       vectors from before a loss and the interrupted block leave as invalid.
     - unit-block_buffer and unit-final_path (outages in mid-block against
       the model), model test receiver_invalidates_across_a_restart,
       top-sim-outage (a 1 ms outage in mid-block, no label from before the
       loss leaves valid)
   * - R7
     - A reset of one side of a Gray-pointer FIFO changes several pointer
       bits at once, and the other side reads a false fill.
     - moderate
     - Each FIFO is reset from both domains' resets, synchronized into each
       side, and accepts no write until both sides are out of reset.
     - lanes-rx (dp_clk reset alone), lanes-tx (dp_clk and tx_sclk resets
       alone, no stale slot marked valid)
   * - R8
     - The plan called the common rotation unobservable. An acquisition
       written to it would start every stream rotated.
     - moderate
     - The null direction is ``(c, c, -c, -c)`` and the common rotation is
       carried by the transmit phases.
     - model run of the loop (null direction bit-identical, common rotation
       tracked, runs/model-loop), model test channel_null_direction
   * - R9
     - Equalized outputs as all regressors need 40 multipliers for the
       normal equations.
     - moderate
     - The transmit regressors are the decisions (products in LUTs), and the
       receive-difference products take 16 multipliers.
     - synth-pack (120 MULT18X18D: 96 in the equalizers, 16 in the builder, 2
       in the solver, 6 in acquisition; see the full place and route record)
   * - R10
     - Both left ``CLKDIVF`` could be asked for the same edge-clock index,
       and placement fails.
     - moderate
     - Link A uses ``ECLKSYNC0`` of bank 7 with ``CLKDIV_L0``, link B
       ``ECLKSYNC1`` of bank 6 with ``CLKDIV_L1``.
     - place and route of the top level with every I/O and clock cell
       (runs/top-pinout), synth-pack
   * - R11
     - After a 1 ms fade with both links aligned, one transmit phase comes
       back near 180 degrees out. Square QAM and the pilots give a zero
       increment there, and nothing restarts acquisition.
     - serious
     - Every preamble's pilot phases are compared with the loop's phases. A
       difference over 45 degrees marks the frame invalid and reloads the
       loop from acquisition.
     - model tests acquisition_pilot_check and
       acquisition_recovers_a_half_turn_slip, unit-acquisition (slip cleared
       by one reload)
   * - R12
     - Receive rotators at plus and minus half the difference ``d`` flip by
       180 degrees when ``d`` wraps, and every stream is negated.
     - serious
     - Receive antenna 1 is the reference. ``d`` is applied whole to antenna
       0 and antenna 1's phase is carried in both transmit phases, so no
       half-angle is formed.
     - model tests acquisition_whole_circle and acquisition_wrap_average (d
       at 180 degrees and across the wrap)
   * - R13
     - Each polarization had its own deskew and FIFO, so H and V can start
       writing on different superframes and stay 15 symbols apart.
     - serious
     - All eight lanes of a link deskew to one training slot, and both
       polarizations start writing on the same superframe.
     - lanes-rx (V one slot behind H, unequal lane delays, every slot checked
       with H and V paired)
   * - R14
     - The delay-and-correlate metric is a plateau, so its edge moves by
       about two symbols and the measured link skew is often wrong.
     - serious
     - Coarse timing only from that detector, and the exact symbol from
       cross-correlation with the known sequences.
     - model tests frame_sync_every_offset, frame_sync_skews and
       frame_sync_low_snr_worst_mixing, unit-acquisition
   * - R15
     - The boot settings lived in the primary image, so an update that fails
       after the erase leaves nothing that points to the golden image.
     - serious
     - The golden image and the jump that selects it sit in protected
       sectors outside the primary, and the packed flash image is checked
       with the primary erased and truncated.
     - boot-image (primary erased, cut at four points and with a flipped bit,
       each falls back to the golden image)
   * - R16
     - The solver's normalization never scaled small sums up, so at 4-QAM
       (``A_0 + A_1`` of 256) the increments resolved only 1/128 radian and
       were off the least-squares answer by up to 0.029 radian.
     - moderate
     - The shift goes down to -8, so the operands keep 16 bits in every mode.
     - model test solver_matches_double_least_squares (0.001 radian in every
       mode), unit-solver (negative shifts against the model)
   * - R17
     - The provisional predictor gains (``KA = 1``, ``KB = 7``) overshoot a
       10 degree step by 14 degrees and slip at 256-QAM with -100 dB
       oscillators.
     - serious
     - ``KA = 1``, ``KB = 11`` and ``U = 96``, the smallest multiple of
       ``L`` above the loop's 83 cycles. ``KA = 0`` was taken first, but it
       leaves the loop's four sub-block chains coupled only through the
       frequency term, and acquisition then failed some runs at 0 Hz.
     - model runs of the gains, the error rates and the operating limits
       (runs/model-gains, runs/model-ser, runs/model-limits)
   * - R18
     - With ``KA = 0`` the forward states equal the estimates, so a smoother
       sharing the predictor's gains averages nothing.
     - moderate
     - The backward pass has its own gains, ``KSA = 1``, ``KSB = 11``.
     - model run of the smoother gains (runs/model-smoother), model test
       smoother_reduces_estimate_noise
   * - R19
     - nextpnr gives edge-clock index 0 to the first edge clock of every bank,
       so link B also asks for ``CLKDIV_L0`` and routing fails.
     - moderate
     - Link B's forwarded clock reaches ``ECLKSYNC1`` through
       ``ECLKBRIDGECS``, and its input delays use the bridge's centred mode.
     - place and route of the top level (runs/top-pinout), synth-pack
   * - R20
     - MISO changes 40 to 60 ns after each rising SPI clock edge, so a
       12.5 MHz SPI clock leaves no setup margin at the controller.
     - minor
     - The SPI clock is specified at 10 MHz at most.
     - bus-test at 100 ns and 160 ns SPI clock periods
   * - R21
     - The synthesis frontend reads a bit select of a variable of a signed
       typedef as signed, so the equalizer's rounding bit became -1 in the
       netlist where simulation adds +1, and about half of its outputs were
       low by 2 on the device.
     - serious
     - The bit is widened by concatenation, and units are simulated as
       netlists against the model.
     - netlist-unit (equalizer and 16-bit rotator as netlists, fails on the
       old line), netlist-units and netlist-smoke (7,192 label vectors of the
       synthesized top level equal to the model)
   * - R22
     - 120 multipliers with their shift inputs tied to zero put 4,320 arcs on
       the constant net, and routing of the whole design failed.
     - moderate
     - The shift inputs stay open; they are not selected.
     - place and route records pnr-1 and pnr-2

   * - R23
     - The other unused multiplier inputs (``C``, the second to fourth
       clock, enable and reset) were still tied, so the constant net kept
       about 3,700 sinks in the multiplier rows. Router1 needed an hour for
       100,000 to 190,000 of the roughly 410,000 iterations that the first
       netlist took 46 minutes for.
     - moderate
     - Every input that the cell's register parameters do not select stays
       open in ``pnt_multiply`` (2,592 sinks fewer).
     - place and route records pnr-3 (before) and the release run (after)
   * - R24
     - A reset request of the transmit domain also reset the serializer, so
       a slot whose valid bit had left was finished with zeros and the
       decoder took it as a valid label of zeros.
     - serious
     - The serializer is reset only by the transmit start-up; a reset
       request silences the framer at a word boundary.
     - top-sim (``reset-tx`` after an ``OUTPUT`` read moved it onto a slot)
   * - R25
     - The SPI select synchronizer was reset to high, so a frame still open
       when the bus reset ended looked like a new frame from its next bit,
       and its tail could write ``CONTROL``.
     - moderate
     - The select synchronizer follows the pin through the reset, and a
       frame opens only after select was seen high.
     - bus-test (six frames cut by the reset, frames in the first cycle
       after it)
   * - R26
     - With ``KA = 0`` an estimate reaches the rotators four sub-blocks
       later, so the loop runs as four chains joined only by the frequency
       term. One chain could stay a quarter turn off, and acquisition failed
       runs already at 0 Hz offset in 4-, 1024- and 4096-QAM.
     - serious
     - ``KA = 1``. 16-QAM and up then pull in every run at 0 Hz and at
       100 to 200 kHz. 4-QAM still fails 2 of 8 runs at 0 Hz, and one
       whole-loop quarter turn at 500 kHz was not seen by the per-frame
       check; both stay open.
     - runs/model-limits, design-defaults
   * - R27
     - A status snapshot refused because its domain is in reset loads
       zeros, and the next comparison raises events 2 to 7 that did not
       happen.
     - minor
     - A refused snapshot raises only event 10, and the first snapshot after
       the reset is the new reference.
     - bus-test (datapath and transmit resets held over about 40
       snapshots each, and a link restart counted at the release)
   * - R28
     - The flash read budget at 38.8 MHz does not close on the assumed
       flash and sampling figures (-0.91 ns).
     - moderate
     - The images are packed for 19.4 MHz.
     - boot-image (checks the 19.4 MHz setting in both images)
   * - R29
     - One equalizer per multiplier row spreads each equalizer and the
       logic around it over the full width of the die, and the loop over
       most of it.
     - moderate
     - The loop's 66 multipliers take the right part of the two lower rows
       and the final equalizer the top row, each output's twelve
       multipliers side by side (``flow/anchors.py``).
     - place and route records pnr-4 and the release run
   * - R30
     - The receive link's reset synchronizer drives the 1,545 lane
       flip-flops and also the reset of its FIFO's read-side synchronizer
       in the datapath, so it was placed between them. The lanes are then
       9 ns away, and rx_a_sclk falls to 95 to 124 MHz.
     - serious
     - Each receive FIFO has a synchronizer of its own, and the link's
       synchronized reset is built in twenty kept copies (one per lane, the
       deskew, the checks and each status counter), all released in the
       same cycle.
     - runs/pnr-5, runs/pnr-6, lanes-rx, top-sim (domain resets)
   * - R31
     - The parameter-set queue decides a block advance, compares its count,
       accepts and enables the tag registers in one dp_clk cycle, over two
       routes across the die (17.6 ns on seed 1).
     - serious
     - A commit is judged over two cycles: the first registers the mode
       check, the room and the slot from the next state, the second picks
       between two precomputed tag compares with the advance. The slot
       write enables and the read slot come from flip-flops, and the dp
       handshake samples its response two cycles after the strobe.
     - bus-test (advance in the commit cycle and the one after), top-sim,
       runs/pnr-6
   * - R32
     - The phase generator's pop came from a 16-bit subtract and compares
       and fanned out to every queue entry and the running phase through
       LUTs, 614 late dp_clk sinks on one seed.
     - serious
     - The start decision is taken a cycle ahead from registered distances,
       incoming states are registered, and each queue entry has its own
       enable and select flip-flop. A state must now arrive two cycles
       before its sub-block, which leaves 44 of the loop's cycles spare.
     - unit-phase_generator (assertion seen to fire with states one cycle
       ahead), unit-estimator, top-sim, runs/pnr-6
   * - R33
     - The solver's normalization shift ran through a barrel shift and a
       64-bit compare into ``bd`` and ``ad`` (15.3 ns on one seed).
     - moderate
     - The shift runs in three registered steps with saturation by bit
       tests, inside the solver's unchanged 38 cycles.
     - unit-solver, unit-estimator, runs/pnr-6
   * - R34
     - In acquisition, the aligner's delay-line read, the frame sync's armed
       logic and one CORDIC iteration (barrel shift and 26-bit carry) each
       took 12 to 18 ns in the whole device, and the frame sync's inferred
       squares fed fabric registers across the die.
     - serious
     - Registered pop copies and read addresses in the aligner, registered
       selects in the frame sync, coarse detector and correlator, the CORDIC
       unrolled into fourteen stages, and the squares on pnt_multiply with
       the cell's own registers.
     - unit-acquisition, acquisition-long, top-sim, runs/pnr-6
   * - R35
     - Every slicer computed its bounds from the mode in front of the clamp,
       one LUT enabled all 544 bits of a W load, and one direction register
       drove the four vectors of a rotator bank.
     - moderate
     - Each slicer registers its own bounds a cycle ahead, W loads from four
       kept enable flip-flops in each path, and each vector has its own
       direction registers. The loop latency is unchanged.
     - unit-slicer (mode changed every cycle), unit-tentative_path,
       unit-final_path, top-sim, runs/pnr-6
   * - R36
     - The transmit FIFO's fetch gated its 56 read registers through the
       Gray compare, the framer's idle and take decisions fanned out to
       every lane through LUTs, and a receive lane's control ran six to
       seven LUT levels into clock enables.
     - moderate
     - The FIFO keeps its empty test and next pointer in registers with its
       own memory address, the framer decides each slot a cycle ahead, and
       the lane control has one flip-flop per state with its decisions
       registered a cycle ahead.
     - lanes-tx, lanes-rx (and a relock trace of all lanes equal to the old
       RTL), top-sim, runs/ooc-lanes, runs/pnr-6
   * - R37
     - The crossing check bounded each pair of clocks by its worst path, so
       ``dp_reset`` into the write-side reset synchronizer of a receive FIFO
       (8.72 ns) failed the one-period bound that the pair carries for its
       link controls, although a synchronizer's reset input is asynchronous
       by design.
     - minor
     - When a pair is over its bound, the check reads every sink of the pair
       from the routed report and holds reset-synchronizer sinks to two
       destination periods and the others to the pair's bound.
     - timing-scripts (both kinds of sink, each seen to fail)
   * - R38
     - The transmit gearbox's load and fill reach all eight lanes through one
       shared shift decode, and the start-up reset is one flip-flop for the
       framer and every lane, so tx_sclk missed on two of three routed seeds
       of the release 1.0 run (148.68 and 131.98 MHz).
     - moderate
     - Each lane keeps its own gearbox load and fill, and the start-up
       reset is built in five kept copies released in the same cycle, one
       for the framer and one for each pair of lanes.
     - lanes-tx, lanes-icarus, top-sim, runs/pnr-8, runs/release-1.1
   * - R39
     - The static placer put the register bus in the middle of the die,
       between the block buffer's EBR rows and acquisition, where the wide
       status snapshot, its compare and the read multiplexer met the buffer
       and acquisition traffic. Router2 could not clear the overuse there
       (x 72-79, y 64-71) on three of four seeds of commit f896a3c.
     - moderate
     - The whole device is placed with HeAP, which put the register bus at
       the right edge. Routing without timing weights and a bus_clk
       over-constraint during placement did not help.
     - runs/pnr-9 (congestion maps), runs/pnr-10, runs/release-1.1
   * - R40
     - Under HeAP the units land elsewhere, and three dp_clk paths became
       the worst: the queue's combinational start flag (and, once it was
       registered from the queue's next state, the retire and accept in
       front of it), the datapath reset from one flip-flop across the die,
       and the smoother's pass start into 192 start-state enables.
     - moderate
     - The start flag is worked out per slot from registers for both
       outcomes of the block advance, the datapath reset ends in eight kept
       copies released in the same cycle, and the smoother loads its start
       state a cycle later from the held record. Each change keeps an
       assertion against its plain form where the cycle differs.
     - bus-test, bus-long, unit-smoother, top-sim, fourstate, ooc-bus,
       runs/pnr-9, runs/pnr-10, runs/release-1.1

Second release: 2048-QAM
------------------------

The plan for 2048-QAM was reviewed before its specification was written
(rows R41 to R47), and the specification of the change was then reviewed on
its own, from the requirements and the specification alone, working modes,
mode changes at consecutive blocks, header slots through faults, widths, the
slot budget and the loop delay through it (rows R48 to R55).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R41
     - A half-turn slip fails the pilot check at the preamble of block 40,
       and the reload gives the rest of air frame 40 the next block number.
       Air frame 41 (still 4096-QAM on air) then becomes block 42 and is
       sliced with the 2048-QAM set committed for block 42, 15,500 labels
       valid in the wrong mode, and its header agrees with the commit.
     - serious
     - A reload inside a locked frame keeps the frame's number, which
       advances only at frame offset 0. A loop stop drops the sets queued
       for blocks not yet reached and says so in ``QUEUE`` bit 17.
     - model tests receiver_reload_keeps_the_block_number and
       receiver_stop_drops_sets_not_reached, unit-acquisition (no block
       advance at a reload), bus-test (stop with sets pending), top-sim
       phase ``slip`` (2048-QAM committed two blocks ahead, ``t0`` turned by
       half a turn, the mode of every air frame against the mode sent) and
       phase ``lose`` with a set queued
   * - R42
     - One value served as the clamp, the known point and the controller's
       normalization. With the clamp at 47 and pilots at 39, ``W`` comes out
       1.205 times too large and 99.2% of labels are wrong, and every pilot
       has an error of -2048 per part.
     - serious
     - The mode table has its own known-level column (39 for code 7), used
       by the known point, the pilot report's rule and the controller.
     - unit-mode-table, model tests of the mode table and of a clean
       2048-QAM preamble (channel within 0.054%), top-sim phase
       ``controller`` (2048-QAM on the controller model's ``W``, no label
       differs from the far end's)
   * - R43
     - Transmit idle set across the header of a 2048-QAM block and cleared
       at offset 2000 lets about 2,030 labels per stream leave valid while
       the last header said 4096-QAM, and a pair such as (40, 20) is legal in
       both. A transmit reset over the header does the same.
     - moderate
     - The framer keeps a header-sent flag, cleared by idle, resets and a
       refused entry, and set by a header. Labels leave invalid while it is
       clear.
     - top-sim phases ``idle`` and ``reset-tx`` across a header, cleared
       in mid-frame, lanes-tx, model test channel_transmit_header_flag
   * - R44
     - The square formula gives an energy of 1365.3 for 2048 points, but the
       cross has 1322, so every 2048-QAM run would sit 0.14 dB off its
       stated Es/N0.
     - moderate
     - ``Es`` per mode comes from the mode table, computed over the points.
     - model tests of the mode table, runs/model-ser (1e-4 at 40.4 dB
       against 40.35 dB from the nearest-neighbour estimate)
   * - R45
     - The top-level decoder check fails any valid-clear slot that carries
       label or frame-start bits, which is what a header slot is.
     - minor
     - The decoder tells headers from idle slots by the frame-start bit and
       checks both.
     - top-sim (its own decoder of label, header and idle slots), model
       test channel_transmit_decoder_kinds
   * - R46
     - The commit check refused a staged mode of 7, and the slicer's limit
       table returned 0 for code 7, so every value sliced to level 0.
     - moderate
     - Only mode 0 is refused, code 7 has its row in the mode table, and
       ``MODE`` is described by the table.
     - bus-test (mode 7 accepted, mode 0 invalid), unit-slicer-cross
       (a value of 40 levels gives 41 in mode 7)
   * - R47
     - The transmit packer sent every valid-clear slot as zeros, so a
       header would leave as an idle slot. A header formed at offset 0
       would carry the previous block's mode, because the final path loads
       a new set at offset 64.
     - moderate
     - Three slot kinds (label, header, idle), and the header takes its
       mode at the final path's switch at offset 64.
     - lanes-tx (header entries and the three slot kinds), unit-final_path
       (header taken at offset 64), top-sim (every header against the model
       and the commits)
   * - R48
     - After a transmit reset the training slots stop. A header sent 0.35 us
       after the release, before the decoder realigns (1.5 to 4.5 us), sets
       the flag, and about 3,800 labels per stream of a 2048-QAM frame then
       leave valid with no header seen.
     - serious
     - A header sent in the first 32 superframes after the framer leaves
       reset does not set the flag, and the decoder's alignment time is an
       assumed figure of the link formats chapter.
     - top-sim phases ``reset-tx`` (released at 0.85 of a frame) and
       ``unlock``, whose first headers fall inside the guard, lanes-tx,
       model test channel_transmit_header_flag
   * - R49
     - A loop stop drops the set for block 11 (4096-QAM on air), the loop
       restarts 109 us later in block 11 with the old 2048-QAM set, while a
       new commit takes 110 to 120 us, so block 12 can leave valid in the
       wrong mode.
     - moderate
     - While ``QUEUE`` bit 17 is set no set covers the start block, so the
       links do not pair until a commit is accepted.
     - bus-test (bits 16 and 17 and event 11 at a stop), top-sim phase
       ``lose`` with a 4096-QAM set queued, dropped and committed again
   * - R50
     - The paths and units chapters still described code 7 as reserved, the
       known point taken from the outer level, an 11-bit label, the mode as
       bits per dimension and a one-cycle slicer.
     - moderate
     - Both chapters rewritten from the mode table, with the two-stage
       slicer and the new latencies.
     - paths and units chapters, unit-tentative_path and unit-final_path
       at the new latencies
   * - R51
     - The transmit unit stored a valid-clear entry as zeros, its framer was
       reset only by the start-up reset, and a refused label had no path to
       the framer, so a 5 us transmit reset at offset 2000 left the flag set
       and 1,600 labels leave valid shifted within the frame.
     - moderate
     - Header entries have their own kind, the link reset clears the flag,
       and a refusal marks the next accepted entry.
     - lanes-tx (full-rate writes that overfill the FIFO, marks and the
       link reset), top-sim
   * - R52
     - The testbench's idle-slot check rejects every header, and its skip
       window of 40 us after a transmit release is shorter than the wait for
       the next header (up to 51 us at product sizes).
     - moderate
     - Idle is valid and frame start clear with a zero payload, and the
       decoder model follows the header-sent flag.
     - top-sim (header-sent flag modelled in the decoder check, resume
       bounds of one frame after idle and two after a transmit reset)
   * - R53
     - The bitwise-complement magnitude decides ``(9216, -9217)`` as
       ``(37, -31)``, which is farther than ``(31, -37)`` by 3,072 in
       squared units.
     - minor
     - The corner rule compares ``|v|`` in 18 bits, and equal magnitudes are
       a true tie.
     - unit-slicer-cross (the complement magnitude fails it), model test
       cross_slicer_is_nearest_point
   * - R54
     - The operating limits had no 2048-QAM rows and no operating point for
       a constellation that the square-QAM formula does not cover.
     - minor
     - The 2048-QAM operating point comes from the model's AWGN run, and
       every limits table gains its row.
     - runs/model-limits (``noise_mode7.txt``, ``*_2048.txt``),
       runs/model-tracking (``*_2048.txt``), operating limits of the
       specification
   * - R55
     - The phase generator's queue depth and the smoother's bound still
       quoted the earlier ``U`` of 128.
     - minor
     - Corrected to four states and 96 cycles.
     - estimator and buffer chapters


Release 1.1 review
------------------

The release 1.1 run and its documents were read against the release bars,
and the tracking faults that its release notes listed were traced in the
model. The rows below give the fix of each. Rows R66 and R67 came up while
the second release's design was closed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R56
     - Seeds 2 and 4 of the release 1.1 run miss ``dp_clk`` by 2.9% on one
       path each. On seed 2 acquisition sits in the top-left corner, and its
       vector valid, as the smoother's run start, crosses 5.97 ns of the die
       into the pass start and on to the step counter's enables (12.26 ns).
       On seed 4 the queue's read slot waits on the commit's tag compares,
       the accept and a count of the reached sets behind it (12.24 ns, 8.32
       ns out of context).
     - moderate
     - The smoother registers the run start and starts the pass a cycle
       after its record, which costs one cycle of the allowance ``S``. The
       read slot counts the reached sets over the live sets alone, because a
       set accepted in the same cycle is never reached yet, so the commit's
       late test only picks between two slots. Both keep an assertion
       against their plain form, and the smoother also one that no take
       meets the start or the last step of a pass.
     - unit-smoother (a run with an old chain top at every restart, whose
       assertion fires when the run start does not cancel the pass),
       bus-test, top-sim, ooc-bus, ooc-buffer, runs/pnr-11
   * - R57
     - Both forwarded receive clocks reach their edge clocks over the
       primary network, because the pad net also clocks the activity
       divider, and the receive budget carries an assumed drift term.
     - moderate
     - Each pad feeds its ``ECLKSYNCB`` (link B its bridge) over the
       dedicated PCLK wire and a DCC of its own, which clocks only the
       activity divider and keeps running while ``STOP`` holds the edge
       clock. ``flow/clock_routes.py`` binds the dedicated routes into the
       DCCs before router2 runs, and ``flow/check_clock_sources.py`` checks
       them in the packed and the routed netlist. The first try diverged in
       router2 on release 1.1's netlist and was held back.
     - synth-pack (clock sources of the packed netlist), timing-closure
       (clock sources of every routed seed), top-sim (divider against the
       pad edges of every ``STOP`` interval), timing-scripts,
       runs/clock-paths, runs/pnr-12
   * - R58
     - The reference reaches the datapath PLL through 5.55 ns of fabric
       routing.
     - minor
     - The reference pin reaches only the upper-right PLL over dedicated
       wires, so the datapath PLL takes that PLL's ``CLKOS2`` at 24 MHz
       through a DCC and the primary network. Its input jitter is now the
       link PLL's output jitter, an assumed figure of the reference budget.
     - synth-pack and timing-closure (clock sources), runs/clock-paths,
       runs/pnr-12
   * - R59
     - The netlist smoke test ran a netlist synthesized at short-frame
       sizes, not the one that is placed and routed.
     - moderate
     - ``netlist-smoke`` simulates the synthesis output that nextpnr reads,
       at product sizes, in the release target, and the short-frame run is
       kept as ``netlist-smoke-short``.
     - netlist-smoke in runs/release-2.0 (a planted label fails it)
   * - R60
     - ``make release`` ended with an error when the bar was met, because
       ``timing-closure`` failed on any seed that missed.
     - moderate
     - Every seed is reported with its misses, and the summary alone
       decides the exit status from the bar and every other check.
     - timing-scripts (selftest of the summary on synthetic seed reports),
       runs/release-2.0
   * - R61
     - ``pnt_rotator`` was in the file list but instantiated nowhere, and
       the coverage exclusions named ``unit-rotator`` for the lines of
       ``pnt_rotator_bank``, which that test never ran. The last arctangent
       entry only feeds a residue that nothing reads.
     - minor
     - The unused module is removed, ``unit-rotator_bank`` tests the bank
       against the model in its three shipped sizes, and every exclusion
       names a test that runs its lines.
     - unit-rotator_bank, coverage-report
   * - R62
     - A 16-QAM run at 500 kHz left 19 lost blocks marked valid. Its ``t0``
       step estimate was 4.25 turns per frame off, and the loop's error
       turned through every angle in each frame, so the pilot check at
       offset 80 saw 10 to 40 degrees and never faulted.
     - serious
     - A pilot check in the tentative path sums the known-sign
       correlations of ``g`` and ``y - g`` over every frame's pilots, and a
       frame outside 45 degrees reloads the loop.
     - unit-pilot_check, model test_tracking, top-sim phase ``hit``,
       runs/model-tracking (quarter and half turns of each angle and of the
       whole loop at 0 Hz and 500 kHz, with misses listed)
   * - R63
     - 4-QAM failed 2 of 8 pull-in runs at 0 Hz. The 16-symbol step estimate
       errs by about 2.6 degrees per 16 symbols at 11.8 dB, which carries
       the phase past 45 degrees before the first update.
     - serious
     - After every load the loop trains on the preamble and pilots alone
       for 32 sub-blocks.
     - runs/model-limits (4-QAM pulls in every run to 500 kHz),
       runs/model-tracking
   * - R64
     - A run that pulled in could lose its first valid block, 6 of 8 runs
       at 4096-QAM and 200 kHz with up to 7,202 wrong labels marked valid.
     - serious
     - The block buffer's run ends at a frame start until the pilot check's
       windows have settled after a load, so a frame leaves valid only once
       its own pilots agree with the loop.
     - runs/model-limits (first blocks lost fall from 37 to 9 over all modes
       and offsets, at most 139 wrong labels, listed as open),
       top-sim-outage
   * - R65
     - After a loop stop with a set committed again for the start block,
       acquisition took its reference angles from the set used before the
       stop while the loop's ``W`` came from the new set, so a block left
       labels one index off (found by top-sim).
     - moderate
     - While the loop is stopped, a set for the start block counts as
       reached at once, so the tentative outputs carry it.
     - top-sim phase ``lose`` with a set queued, bus-test
   * - R66
     - With the datapath PLL behind the link PLL, ``dp_clk`` starts only
       after the board reset is released in the four-state bench. The
       datapath reset source was high from time zero and fell before the
       first ``dp_clk`` edge, so the simulated reset synchronizer never saw
       the rising edge that sets it, and every ``dp_clk`` register stayed
       unknown.
     - minor
     - The reset synchronizer's flip-flops power up asserted, which is the
       only power-up value synthesis accepts for a flip-flop with an
       asynchronous set, so the netlist is unchanged.
     - fourstate
   * - R67
     - The full-device synthesis built wide-function muxes, which the
       out-of-context runs did not. With them router2 diverged on seed 1 in
       the area where the register bus sits inside the tentative path.
     - moderate
     - ``flow/synth.sh`` builds no wide muxes. Seed 1 then routed, but seeds
       2 and 4 still diverged there, so the placement of the register bus
       remains open (known issues).
     - runs/pnr-12, timing-closure
   * - R68
     - The second release run closed only seed 1. Seed 3 missed ``dp_clk`` on
       the tentative equalizer's output stage, which held the total add, the
       rounding add and the saturation. Seed 4 missed it in the parameter
       queue, where a slot's tag passed the retire compare, the head
       multiplexer and the next count before the full flag, with the count
       also driving the load enables of about 1,160 coefficient registers.
     - moderate
     - The equalizer adds the total with the partial sums. The queue keeps
       per-slot flags of the retire compare and of the next-block compare,
       registered from the next cycle's tags, and registered load enables.
       The final path shows the block a cycle before the open, so the flags
       are ready at it. Each flag has an assertion against its plain form,
       seen to fail with the write bypass removed.
     - unit-equalizer, bus-test (open in the cycle after a commit), top-sim,
       formal-queue, ooc-paths run 9, ooc-bus
   * - R69
     - With both paths fixed, router2 diverged on every seed of the third
       release run, in the register bus's ``bus_clk`` logic and the
       tentative path around it. The queue read the 544 staging bits of
       ``W`` in parallel, so HeAP kept the whole bus logic next to the queue
       inside the tentative path.
     - moderate
     - The ``COMMIT`` write copies ``W`` four words per ``bus_clk`` cycle into
       a shift register that the queue reads, so 68 wires run from the
       staging registers towards the queue, and the commit is sent once the
       copy is done. The bus logic moved to the right edge, and seed 3 then
       closed with 11.4% on ``dp_clk``, while seeds 1 and 2 still diverged
       there.
     - bus-test (every commit timed against 1 us), top-sim, ooc-bus,
       runs/release-2.0-run3, runs/release-2.0-run4


Release 2.1: signal quality and mode decision
---------------------------------------------

The release 2.1 plan was reviewed before its specification was written (rows
R70 to R74). The specification of the signal-quality report and the mode
decision was then reviewed on its own, from the requirements and the
specification alone, working mode changes at the measured frame, link
losses, resets and reloads in mid-frame, the report store under snapshots,
the decision rule against the operating points and limits, the commit lead
at both frame lengths and the commit again after a loop stop (rows R75 to
R81). Rows whose test does not exist yet say that it is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R70
     - The loop's residual phase error adds to the noise that the slicer
       sees. For 1024-QAM at -103 dB rad^2/Hz the limits table's loss of
       0.30 dB at 37.5 dB is an added noise of about 1.3 x 10^-5 of the
       signal, a ceiling near 49 dB, so at a channel Es/N0 of 47.5 dB the
       figure reads 45.2 dB and a bar against the channel's Es/N0 cannot
       hold.
     - serious
     - The data figure is judged against the effective Es/N0, the final
       path's error power against the transmitted symbols in the model, and
       must lie within 0.5 dB of it from the operating point upwards in
       every mode. The channel's Es/N0 stays a column of the table, and the
       ceiling is stated.
     - run model-quality (runs/model-quality), every mode in AWGN and at
       the limits table's phase-noise levels: the data figure within
       0.02 dB of the effective one in every report from the operating
       point upwards
   * - R71
     - The final path equalizes offsets 0 to 63 with the set of the block
       before. After a step from 256-QAM to 1024-QAM with the far end
       holding its peak power, ``W`` grows by 31/15, a preamble part
       arrives at 3840 against the known point's 7936, and the clipped
       errors add at least 8.4 million to a known sum of 1.76 million, so
       the known figure reads 7.4 dB low in the first frame after every
       step up.
     - serious
     - Both sums run from offset 64, the final path's switch, so the known
       sum covers the 32 orthogonal pilots and the 125 pilot vectors, 157
       symbols per stream. A report carries the mode taken at offset 64,
       and every term of it was sliced in that mode.
     - model-test (test_quality, the first report after a step from 256-
       to 1024-QAM), top-sim and top-sim-full, in which the first report
       after a step up reads the known figure within its spread (0.76 and
       0.38 dB off)
   * - R72
     - Release 1.1 routed all four seeds and missed ``dp_clk`` on two
       (81.57 and 81.68 MHz), and run 2 of release 2.0 routed seeds 3 and 4
       at 78.83 and 80.72 MHz, so a fix judged on routing alone can still
       miss on the seed that a rebuild is given.
     - moderate
     - The aim is that every seed routes and meets every clock, hold and
       crossing bound, while the bar stays the committed seed and one of
       three others. A diverging seed is ended by the flow and reported
       (floorplan chapter). The release 2.1 notes do not state the aim yet.
     - timing-closure on four seeds in the release 2.1 run (open)
   * - R73
     - Rows count from the top edge, so the final path's multipliers are
       on row 10 and the congested window surrounds row 58. Eight squarers
       a cycle mapped to ``MULT18X18D`` find 4 free sites on row 10, so
       they would be pulled onto rows 34 and 58, and ``ooc-paths`` stops on
       a final-path multiplier outside the equalizer.
     - moderate
     - The datapath arithmetic chapter places the final path on row 10 and
       builds each square of a 9-bit clipped magnitude in LUTs, so the final
       path keeps its 48 multipliers.
     - synthesis statistics of the final path (48 multipliers) and
       ``ooc-paths``, whose anchor script stops on a final-path multiplier
       without a site
   * - R74
     - The nine report words take 304 SCLK cycles, 30.4 us at 10 MHz, of a
       51.2 us frame, and a set takes about 120 us to commit, so at least
       two reports are replaced unread around every mode change.
     - minor
     - The controller reads the latest report, tells a new one by its block
       number and counts its hysteresis in reports read, never in frames.
     - top-sim, top-sim-full and top-sim-outage, whose controller model
       works this way and checks that every mode change lands where its
       decision asked
   * - R75
     - 1024-QAM is in use. The controller reads ``QUEUE`` in block 40
       (earliest tag 41) and starts the 120 us write of a 256-QAM set
       tagged 44. Link A is lost 10 us later, still in block 40. No set is
       queued, so nothing is dropped, ``QUEUE`` bit 17 stays clear and no
       event 11 is raised. The ``COMMIT`` word arrives 110 us after the
       stop and is judged against the start block 41, so tag 44 is
       accepted. After a 1 ms outage the loop restarts in block 41 with the
       1024-QAM set, while the far end has sent 256-QAM for over a
       millisecond. Acquisition and the
       pilot check look at signs and angles only, so blocks 42 and 43 can
       leave valid in the wrong mode, 3,875 labels per stream each.
     - serious
     - Made. While the loop is stopped, a commit for any block but the
       start block is not queued. It reads late, sets ``QUEUE`` bit 17 and
       pulses the queue's drop output, which the event counter turns into
       event 11 even with bit 17 already set, so the controller commits the
       new mode again for the start block with the ``COMMIT`` word alone.
       The model's queue follows the same rule, and the interface chapter's
       rule and its row for a commit during a receive outage changed to
       match.
     - bus-test (a ``COMMIT`` word after a stop that dropped nothing,
       tagged three blocks after the start block: late, bit 17, event 11,
       then the ``COMMIT`` word alone for the start block accepted and in
       use from the restart, failing on the queue before the fix), the
       model test of the queue at a stop, and formal-queue (refusal task).
       Top-sim phase ``lose`` with the link lost inside a set write is open
   * - R76
     - The rule takes the channel's Es/N0 as unchanged by a mode change,
       and no chapter says what the far end holds. If it holds its peak
       power, as the placement of the 2048-QAM known points assumes, the
       mean energy falls by 2.55 dB from 4-QAM to 16-QAM. Three 4-QAM
       reports at 22.1 dB step up, 16-QAM then reads 19.55 dB, below its
       step-down figure of 20.0 dB, and steps down at once, so the link
       cycles between the two modes about once a millisecond. At the 0.5 dB
       bar a 4-QAM figure of 22.0 dB can be a true 21.5 dB, which puts
       16-QAM at 18.95 dB, below its operating point. From 16-QAM to
       64-QAM the fall of 1.13 dB and the bar on both sides take 2.13 dB of
       the 2 dB hysteresis.
     - moderate
     - The interface chapter states the far end's power rule. With the
       peak held, both step tests add the difference of the two modes'
       peak-to-mean ratios (0, 2.55, 3.68, 4.23, 4.50, 3.80 and 4.64 dB for
       4-, 16-, 64-, 256-, 1024-, 2048- and 4096-QAM), so a mode is entered
       3.0 dB above its operating point in its own energy.
     - top-sim and top-sim-full, whose ramps hold the mean power and in
       which no change is reversed by the next report used; a case with the
       peak held is not run (open)
   * - R77
     - A step up looks at the data figure alone. For 1024-QAM at -103 dB
       rad^2/Hz the specification puts the ceiling near 49 dB, so at a
       channel Es/N0 of 55 dB the figure reads 47.9 dB. With the same
       residual error that is above the step-up figures of 1024-QAM
       (43.4 dB) and 2048-QAM (46.5 dB), so the controller climbs to
       4096-QAM and stays (step-down figure 44.5 dB). The limits table puts
       the limits of 2048-QAM and 4096-QAM at -106 and -110 dB rad^2/Hz,
       4096-QAM already loses a block at -109 dB, and no run covers it
       7 dB beyond its limit. A lost block is a run of consistent wrong
       decisions, which the data sum does not show.
     - moderate
     - A step up also requires the lowest known figure, taken over the
       three reports, to lie within a gap of the data figure that run
       model-quality sets per mode. Phase error lowers the known figure by
       up to 10 log10(2.91) = 4.6 dB more than the data figure (3.9 dB in
       this case). Run model-limits covers each mode at its step-up figure
       with the noise made up mainly of phase noise.
     - runs/model-limits and runs/model-quality at the step-up figures,
       top-level ramp case at -103 dB rad^2/Hz (open)
   * - R78
     - The lead ``e + 3`` leaves the controller 27 us between the
       ``QUEUE`` read and the set write only at ``N = 4096`` (12,288
       symbols against 126.3 us of fixed time). At the testbench's
       ``N = 1024`` the stated ``e + 10`` allows 10,240 symbols, 128.0 us,
       so the controller has 1.7 us. A controller model that waits 5 us
       ends its commit 10,504 symbols after the snapshot, when the
       tentative path can be in block ``e + 10``, and the commit reads
       late. The 127 us quoted is also 10,160 symbols, not 10,128.
     - moderate
     - The tag is ``e + 12,288 / N`` (``e + 3`` at 4096, ``e + 12`` at
       1024, ``e + 24`` at 512), which keeps the 27 us at every frame
       length, and the reaction time follows from it.
     - top-sim, every ramp commit tagged ``e + 12`` accepted at its first
       try and landed at its tag; the controller's wait at its limit is not
       run (open)
   * - R79
     - In 4096-QAM a wrong decision leaves at most half a spacing per part,
       so the data figure has a floor near 10 log10(2730 / (2/3)) =
       36.1 dB. An AWGN calculation of the data sum with the datapath
       chapter's slicer and clip (true phases, ideal ``W``) reads 35.3 dB
       at a channel Es/N0 of 20 dB and 34.6 dB at 15 dB. After a sudden
       drop to 20 dB the rule commits 256-QAM, which slices with a symbol
       error rate above 0.1 until its first report, about 0.4 ms later,
       moves to 16-QAM. At 15 dB a third step to 4-QAM follows. A figure
       below the step-down figure is sure of the direction only.
     - minor
     - Run model-quality gives each mode's floor of the data figure. When
       ``F`` lies within 1 dB of the floor of the mode in use, the
       controller commits 4-QAM and steps up from there.
     - runs/model-quality (floors), top-level ramp case with a step drop
       from 4096-QAM (open)
   * - R80
     - The 1.0 dB between a step-down figure and its operating point holds
       the 0.5 dB bar, 0.07 dB for the lowest of four figures and about
       0.43 dB for a fall in the reaction time. The figure lags the channel
       by half a frame, and the first frame in the new mode starts up to
       336 us after the frame's end, 362 us in all, so the rule covers a
       fall of about 1.2 dB/ms, which no chapter states. At 2 dB/ms through
       1024-QAM the first 256-QAM frame starts 0.72 dB below the crossing,
       0.22 dB below the operating point at the bar.
     - minor
     - The interface chapter states the fall rate that the thresholds
       cover at each frame length, and the ramp case runs at it.
     - top-level ramp case at the stated rate (open)
   * - R81
     - The specification forms a report only for a frame read whole within
       one loop run with every vector current, which it calls the
       condition for valid labels. The interface chapter describes reports
       with bit 16 clear, summed with phases that the smoother had not
       finished. No outcome row gives such a report, so a testbench cannot
       tell whether one is legal, and step 2 of the decision rule is never
       exercised on it.
     - minor
     - The interface chapter names the case in which a formed report has
       bit 16 clear and gives its outcome row, or states that every formed
       report has it set.
     - unit-final_path, whose bench starts blocks at offset 0 and sees
       reports with bit 16 clear against the frame's label validity (2 at
       seed 12); top-sim compares every report read with the model, which
       forms none with it clear


Release 2.1 work
----------------

The rows below came up while the routing headroom and the signal-quality
report of release 2.1 were built. The review of the signal-quality
specification and the plan's findings have their own section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R82
     - The worst ``dp_clk`` path of seed 3 in the fifth release run ran
       inside the pilot check, from the stream counter through the 4:1 pick
       of the held pilot, the sum and the conditional negate into the
       correlation registers, with 8.57 ns of routing in 10.68 ns. A seed
       that places the held registers further away misses.
     - moderate
     - The picked stream is registered before the correlation. The frame's
       result comes a cycle later, 64 symbol times ahead of the frame start
       that reads it.
     - unit-pilot_check, top-sim
   * - R83
     - The committed seed of release 2.0 closes ``rx_a_sclk`` with 4.0%. Its
       worst path is the link's reset copy into a lane's error counter
       beside the register bus (6.02 ns of routing), and seed 3 of
       runs/pnr-12 missed on a deskew path of six LUT levels.
     - moderate
     - Every lane, the deskew and the checks take their own kept copy of the
       link reset, every counter takes its reset through a relay flip-flop
       and counts a registered event, and the deskew's clean-training,
       first-word and overflow tests are registered.
     - lanes-rx, lanes-long, top-sim, ooc-lanes (runs/ooc-lanes-2.1)
   * - R84
     - Three seeds of each release 2.0 run diverged in router2 and were
       stopped by hand, and seed 4 of two runs was ended by a kill pattern
       meant for another run's process.
     - moderate
     - ``flow/pnr.sh`` runs a watcher beside nextpnr that ends a diverging
       run by its process id (rule in the verification chapter) and
       reports the seed as diverged with its iteration and overuse.
     - timing-scripts (the rule on a diverging and a converging series, the
       stop of a stand-in process), runs/router-watch
   * - R85
     - The final path loaded a block's parameter set a cycle after the
       offset-64 vector entered its equalizer, so that vector was equalized
       and sliced with the set of the block before. Labels never showed it,
       because offset 64 is a pilot, but the known sum of the quality report
       took one wrong term after every set change.
     - moderate
     - The set load fires one stage earlier, at the cycle the buffer chapter
       states.
     - unit-final_path (quality words against the model), top-sim
   * - R86
     - The first register map of the quality report put its nine words at
       0x80 to 0x88, which the SPI command's 7-bit address cannot name, so a
       read of ``QUALITY_FRAME`` with command 0x80 reads ``ID``.
     - serious
     - The words moved to 0x72 to 0x7A, after ``PILOTS``, so one read frame
       from 0x72 takes the whole report.
     - bus-test (quality words read back through SPI)

Defects found against the specification
---------------------------------------

These were found by reading the tree after the signal-quality report against
the requirements and the specification, and each has a test that failed
before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R87
     - With the loop stopped, commit the start block (accepted), a later
       block (late, bit 17) and the start block again. The third reads late
       as the second commit for one block, and only an accepted commit
       clears bit 17, so ``QUEUE`` stays 0x00020001 and the loop never
       starts until a datapath reset.
     - serious
     - While the loop is stopped, a commit for the start block replaces the
       set held for it, adds no set, reads accepted and clears bit 17.
     - bus-restart, top-sim-recommit, bus-test (directed replacement),
       formal-queue (refusal task proves the replacement)
   * - R88
     - Output enable cleared about 330 labels into a frame and set again one
       SPI frame later. The frame's later labels leave valid without a
       header or frame start, so a decoder places each of them wrongly.
     - serious
     - A flag beside the enable closes at a label held back and opens at
       the next header entry.
     - top-sim-enable
   * - R89
     - A restart of link A cleared its FIFO's read side between ``dp_clk``
       edges through three asynchronous sets, while link B's read enable
       took link A's ``read_valid`` with no register between. Link B's read
       pointers and its separate read address could split for good. The
       transmit FIFO had the same shape under a datapath reset.
     - serious
     - The FIFO's sides reset each other through a request and answer
       handshake in their own clocks, and a domain reset shuts only its own
       port at once.
     - lanes-fifo, lanes-rx, lanes-tx, top-sim, top-sim-outage
   * - R90
     - The same cause in the register bus handshakes: a datapath or
       transmit reset cleared the bus end's request between ``bus_clk``
       edges (``ready`` moved off the edge), and a bus reset cut
       ``far_strobe`` between far clock edges.
     - moderate
     - Each end takes the other domain's reset through a reset synchronizer
       and two more flip-flops. The held response keeps its value through
       a far reset, because the bus end can still finish on an acknowledge
       that was under way.
     - bus-handshake, bus-test
   * - R91
     - A 20 us loss of link A's forwarded clock left ``COUNTS_A`` bits 7:0
       unchanged, although the edge clock restarted.
     - minor
     - The restart count takes the loss of the clock, the alignment time-out
       and a restart request, once per cycle.
     - lanes-rx-losses, lanes-rx
   * - R92
     - The release checks bounded the SPI pins and MISO by one ``bus_clk``
       period (20 ns), while the budget leaves the MISO register-to-pad
       path 9.40 ns. A layout with a 10 to 19 ns path passed every check.
     - moderate
     - ``flow/check_interface.py`` bounds the MISO, driver-enable and
       SCLK-to-MOSI figures of the interface timing chapter on every routed
       seed, and the closure bar counts it.
     - timing-scripts (22 cases, a 10 ns MISO path fails),
       runs/release-2.1-run1 (seed 1 within every bound)
   * - R93
     - ``rst_n`` falls 200 ps into bit 6 or 7 of a data slot valid on stream
       0 while ``tx_clk`` is high, or the link PLL's lock drops there. The
       bus reset reset the transmit start-up at once, whose ``ddr_reset``
       cleared every ``ODDRX2F`` and the framer's gearing while the edge
       clock ran. ``tx_clk`` fell early, a decoder centring it took one more
       bit of zeros, and the slot left valid with its last bits cleared on
       every lane (0xa58 as 0xa18).
     - serious
     - A board reset or a loss of lock is a stop request to the transmit
       start-up. The link is put in reset at once, and the slot at the pins
       and the slots already loaded behind it leave whole. The edge clock
       runs on for 16 ``bus_clk`` cycles, stops, and only then are the
       cells and the framer reset.
     - top-sim-cut (two board resets and a loss of lock aimed into valid
       slots, and a stopped reference), top-sim, lanes-tx
   * - R94
     - The start-set replacement (R87) put a tag compare against ``next``
       and the held start set into the late test, on the path into the
       queue's next state and the set memory's read row. ``ooc-bus`` fell
       from 110.41 to 106.61 MHz on seed 2.
     - minor
     - Both terms are registered in the commit's first cycle against the
       value ``next`` holds in the judge cycle. An assertion checks them
       against their plain form.
     - formal-queue, bus-test, bus-restart, runs/ooc-bus-start-set (105.57
       and 111.28 MHz on seeds 1 and 2)
