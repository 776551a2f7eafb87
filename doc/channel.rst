Transmitter, channel and link stimulus
======================================

The receiver model is driven by a model of everything in front of it: the
far-end modulator, the radio channel with its four oscillators, the front-end
devices and the two receive links. The same code builds the pin stimulus for
the top-level testbench and decodes the transmit link on the far side of the
device, so the testbench and the error-rate runs see one channel. Every model
is deterministic for a given seed. The random source is our own generator,
because the distributions of the C++ library differ between versions.

Transmitter
-----------

The transmitter sends four streams of air frames. The frame layout, the
short sequence, the orthogonal pilots and the pilot vectors are those of the
datapath arithmetic chapter (air frame and known symbols), with ``N`` and
``L`` as run-time parameters. Data symbols are drawn uniformly from the
constellation of the mode in the mode table of that chapter: the odd levels
from ``-O`` to ``O`` on each axis, without the removed corners in 2048-QAM.
Known symbols are sent at the known level ``K``. Every data symbol comes with
its 12-bit label, which is what the final path must reproduce. A mode change
takes effect at the next frame boundary.

The average symbol energy ``Es`` of each mode is the table's, averaged over
the points of the constellation (1322 level^2 for the cross, where the square
formula would give 1365.3). The SNR of every run is ``Es / N0`` per stream.

Channel
-------

Receive stream ``r`` belongs to receive antenna ``a = r >> 1`` and
polarization ``p = r & 1``, and the same split applies to transmit stream
``s`` (antenna ``b``, polarization ``q``). The static gain is

.. code-block:: none

   H[r][s] = g(a, b) P(a, b)[p][q]
   g(a, b) = 1 / sqrt(2)                 when a = b
           = exp(j phi) / sqrt(2)        when a != b,  phi = 90 deg * k^2
   P[p][p] = 1 / sqrt(1 + x^2),  P[p][q] = x / sqrt(1 + x^2) exp(j psi)

with ``k`` the antenna spacing over the optimum (the same at both ends) and
``x = 10^(-XPD / 20)``. At the optimum spacing the cross paths lag the direct
ones by exactly 90 degrees and the antenna matrix is unitary, so zero forcing
costs no SNR. The path phase difference grows with the product of the two
spacings, hence ``k^2``. Every cross-polar term has its own fixed phase
``psi``, drawn from the seed. Each row of ``H`` has unit power, so every
receive stream carries the power of one transmit stream.

Each symbol, path ``(a, b)`` is turned by the phase of receive oscillator
``a`` plus the phase of transmit oscillator ``b``. Both polarizations of an
antenna share its oscillator. The received vector is then

.. code-block:: none

   x_r = G (sum over s of H[r][s] exp(j (rho_a + tau_b)) s_s) + n_r

where ``s_s`` is in levels, ``G`` is the front-end scale below and ``n_r`` is
complex white Gaussian noise of variance ``G^2 Es / SNR``. The front end
rounds each part to the nearest integer and saturates it to 12 bits. Its
scale puts the outer level at 0.4 of full scale, ``G = 819.2 / O`` LSB per
level, which is 13.0 LSB at 4096-QAM and keeps every ``W``
coefficient inside its 17 bits for spacings within about 12% of the optimum. The sum of
two paths with both parts at the corner peaks near 0.85 of full scale, so only
noise peaks clip (about 0.1% of the parts at 4-QAM and 11.8 dB, none above
16-QAM).

Oscillator phases are kept as 64-bit fractions of a turn and summed in
integers before the rotation is formed. A change of ``(c, c, -c, -c)`` over
(receive 0, receive 1, transmit 0, transmit 1) therefore leaves every received
sample bit-identical, which the null-direction run relies on. The channel also
reports the three tracked angles ``d = rho_0 - rho_1`` and
``t_b = tau_b + rho_1`` of every symbol as 32-bit phases, which is what the
runs compare the loop against.

Phase noise
-----------

Every oscillator has its own phase noise, independent of the others. Its
two-sided phase spectrum is a Wiener component falling at 20 dB per decade
plus a flat floor:

.. code-block:: none

   S(f) = S_100k (100 kHz / f)^2 + S_floor        rad^2/Hz

``S(f)`` equals the single-sideband ``L(f)`` in dBc/Hz for small angles. The
Wiener part is a random walk whose step per symbol has the variance
``4 pi^2 (100 kHz)^2 S_100k / 80 MHz``. The floor is white phase of variance
``S_floor * 80 MHz``, added to each symbol and not accumulated. Each
oscillator also has a frequency offset, and the runs add phase steps and
linear frequency ramps on top.

.. list-table::
   :header-rows: 1

   * - level
     - ``S_100k``
     - ``S_floor``
     - random walk per symbol
   * - low
     - -110 dB
     - -135 dB
     - 0.013 degree rms
   * - moderate
     - -100 dB
     - -135 dB
     - 0.040 degree rms
   * - high
     - -90 dB
     - -135 dB
     - 0.127 degree rms

Each path carries two oscillators, so its random walk has twice the variance
of one. The error-rate runs show 4096-QAM working at the low level and
everything up to 256-QAM at the moderate one.

The frequency offsets of the runs are +12, -7, +20 and -15 kHz on receive 0,
receive 1, transmit 0 and transmit 1.

Controller
----------

The board controller writes ``W`` and the reference angle table. Both are
formed from a channel estimate ``He`` in LSB per level, taken in the loop's
phase frame:

.. code-block:: none

   W = round(4096 * 256 * inverse(He))          each part clamped to 17 bits
   reference(a, b) = angle(He[2a][2b] + He[2a+1][2b+1])      2^-16 turn

so one level is 256 at the equalizer output and the reference angle of a path
is the angle of its two co-polar gains, the quantity that acquisition
compares. The estimate comes from the preamble pilot correlations
``C_rs``, the sum of ``x_r`` times the conjugate of the pilot's sign point
``(+-1, +-1)`` over the 32 orthogonal pilots, as
``He = C / (64 K)`` with the known level ``K``. The Hadamard cover makes the pilots of the four
streams exactly orthogonal over every four symbols, so with a still channel
the estimate carries only noise.

Runs and unit tests can also take ``W`` from the known channel
(``genie_parameters``). It applies the loop's starting phases to the true
path gains, so ``W`` fits the loop frame exactly. The genie is never a model
of the device.

Link stimulus
-------------

The receive link of antenna ``a`` carries streams ``2a`` (H) and ``2a + 1``
(V) in the slot format of the link formats chapter. A slot scheduler models
the far end. Symbols become ready at 80 MBd times ``(1 + symbol_ppm)``, and
the link sends 85.71 million words per second times ``(1 + word_clock_ppm)``.
Every sixteenth word is the training slot, and a ready symbol leaves on the
next data slot. Because 15 of 16 words give 80.36 million data slots per
second, about one data slot in 180 is idle at nominal rates. The encoder keeps
sending training and idle slots before the first symbol (``lead_words``) so
that a receiver can align first. The transmit link encoder does the same for
label vectors, which is how the decoder is tested.

The serial driver turns the words of one link into pin levels against
simulation time. Bit 6 of each word goes first. The bit clock runs at 600 Mb/s
with an offset and a linear drift, each lane has its own delay and a skew in
whole words, and the forwarded clock toggles at the bit centres of the
receive links and at the bit edges of the transmit link.

The transmit link decoder aligns every lane from the training slots alone. It
locks a lane when the training word appears at the same place in eight
consecutive superframes, deskews the lanes to the superframe of lane 0 within
half a superframe, and then reads the label, valid and frame start of every
data slot. A training slot that does not match is counted, and four
mismatched training slots in a row start a new alignment. A slot with valid
set is a label and one with valid clear and frame start set is a header,
and both are returned in slot order with their kind. A slot with both
control bits clear whose payload is not zero fits no kind and is counted as
an idle error.

A bit error can be placed in a lane word before serialization
(``flip_bit``). ``decode_receive_link`` then reads the corrupted words the way
an aligned receiver writes them into its clock-crossing FIFO, taking each
polarization on its own valid bit, and ``pair_links`` forms the vectors that
the datapath takes. The receiver model fed with these vectors sees exactly
the symbols that the RTL sees on its pins. A bit flipped in the serial driver
instead (``SerialDriver::flip``) reaches the RTL alone and tests its
alignment logic.

.. list-table::
   :header-rows: 1

   * - call
     - purpose
   * - ``ReceiveLinkEncoder(timing)``, ``push(pair)``, ``next_word()``
     - words of one receive link, one call per word time
   * - ``encode_receive_link(pairs, timing)``
     - every word of a receive link up to the last symbol
   * - ``link_pair(vector, link)``
     - the H and V symbols of one link from a received vector
   * - ``TransmitLinkEncoder(timing)``, ``push(entry)``, ``next_word()``
     - words of the transmit link from output FIFO entries (label, idle or
       header kind per stream), with the framer's header-sent flag
   * - ``refuse()``, ``clear_fifo()``, ``reset()``, ``set_idle(on)``
     - a refused entry, a FIFO reset from the datapath side, a transmit
       reset and transmit idle, as the flag sees them
   * - ``LinkTiming``
     - ``symbol_ppm``, ``word_clock_ppm``, ``first_slot``, ``first_credit``,
       ``lead_words``
   * - ``lane_bits(words, lane)``
     - the bit sequence of one lane, bit 6 first
   * - ``flip_bit(words, word, lane, bit)``
     - error seen by both the RTL and the model
   * - ``SerialDriver(words, centre_aligned)``
     - pin levels: ``data(lane, ps)``, ``clock(ps)``
   * - ``set_clock_offset(ppm, ppm_per_ms)``, ``set_lane_delay(lane, ps)``,
       ``set_word_skew(lane, words)``, ``set_clock_delay(ps)``
     - pin timing
   * - ``SerialDriver::flip(lane, bit)``
     - error on the pins alone
   * - ``decode_receive_link(words)``, ``pair_links(a, b)``
     - the vectors that the datapath takes
   * - ``TransmitLinkDecoder::push(bits)``
     - one sampled bit per lane, all lanes at the same bit time
   * - ``symbols(stream)``, ``data_slots()``, ``training_errors()``,
       ``idle_errors()``
     - decoded labels and headers with their kind and frame start, and the
       error counts
   * - ``ReceiveLinkDecoder::push(bits)``
     - the same alignment for a receive link, to check the stimulus

As an example, a testbench that checks a lost link builds both receive links
with ``encode_receive_link``, gives link B a word-clock offset of 100 ppm and
a one-word skew on lane 5, drives the pins from two serial drivers, stops
driver A for a millisecond, and compares the labels from
``TransmitLinkDecoder`` with those of the receiver model fed through
``pair_links``.

Unit tests
----------

The model test program runs these in CI, in about one second.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``channel_sign_sequence``
     - PRBS15 against a plain bit-list register
   * - ``channel_pilots_through_transmitter``
     - orthogonal pilots exactly orthogonal, ``q q q -q``, pilot vector
       signs, known symbols at the known level and repeated every frame, all modes
   * - ``channel_data_symbols``
     - levels odd and in range, labels, average energy within 3%
   * - ``channel_received_power``
     - received power per stream within 2% of ``G^2 Es (1 + 1 / SNR)``
   * - ``channel_static_matrix``
     - unit rows, 90 degree cross paths, 25 dB XPD, spacing error
   * - ``channel_phase_bookkeeping``
     - oscillator phases after 5000 symbols, ``d``, ``t0``, ``t1``, the
       pilot estimate against the true channel, ``W`` from pilots against
       the genie, ``W He = 256 I``, reference angles
   * - ``channel_null_direction``
     - ``(c, c, -c, -c)`` changes no sample, a common rotation changes them
   * - ``channel_spectrum``
     - -90 dB at 100 kHz within 1 dB, slope -20 dB per decade within 1 dB
       from 40 kHz to 1 MHz, floor within 0.5 dB at 30 to 39 MHz
   * - ``channel_receive_round_trip``
     - both receive links through pins with sub-bit delays, word skews and
       drifting clocks, 4-QAM and 4096-QAM, data slot share
   * - ``channel_transmit_round_trip``
     - headers, labels, invalid labels and frame start through the
       transmit link at -100, 0 and +100 ppm, every header and valid label
       back in order
   * - ``channel_transmit_header_flag``
     - the encoder's header-sent flag: a header inside the guard, idle, a
       refused entry, a marked header, a FIFO reset from either side and an
       empty FIFO, slot by slot
   * - ``channel_transmit_decoder_kinds``
     - a header and a label slot decoded with their kinds and words, and a
       slot that fits no kind counted
   * - ``channel_injected_errors``
     - a flipped payload bit reaches the model and the pins alike, one bad
       training word keeps the alignment

The ``channel-smoke`` check runs every run program for a few seconds and
fails if the loop slips, falls short of the genie or changes any output under
the null direction. The full runs are the ``model-runs`` target, and their
records are kept under ``runs/``.
