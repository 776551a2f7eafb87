Link formats
============

Both links are built from the same lane. A lane carries 7-bit words at
600 Mb/s, which is 85.71 million words per second. Bit 6 of a word is the
control bit and bits 5 to 0 the payload, and bit 6 is sent first. With
``IDDRX2F`` and ``ODDRX2F`` on a 300 MHz edge clock, each 150 MHz fabric cycle
moves four bits per lane, ``Q0`` (``D0``) being the earliest.

Sixteen consecutive words of a lane form a superframe. Word 0 is the training
slot and carries the training word ``0001111`` (0x0F) on every lane of the
link at the same time. Words 1 to 15 are data slots. The seven rotations of
the training word are all different, so a lane that sees it at a fixed place
every sixteen words knows its bit offset as well as its slot position. A data
word can equal the training word, so the receiver requires a match at the same
place in many consecutive superframes before it declares a lane aligned.

On the receive link a data slot whose valid bit is clear is idle, and its
other bits are zero. The far end sends an idle slot whenever no symbol is
ready, because a link offers 80.36 million data slots per second and the
symbol rate is 80 MBd. The transmit link adds header slots, below.

Receive link
------------

Each receive antenna has one link of nine pairs: eight data lanes and the
forwarded clock. Lanes 0 to 3 carry polarization H and lanes 4 to 7
polarization V. One slot of a polarization is 28 bits:

.. list-table::
   :header-rows: 1

   * - lane (H, V)
     - control bit
     - payload
   * - 0, 4
     - valid
     - I[11:6]
   * - 1, 5
     - reserved, 0
     - I[5:0]
   * - 2, 6
     - reserved, 0
     - Q[11:6]
   * - 3, 7
     - reserved, 0
     - Q[5:0]

Both polarizations of one antenna come from one front-end device, so they
share the forwarded clock and the slot timing. The receiver deskews all eight
lanes of a link to one common training slot and starts writing both
polarizations into its clock-crossing FIFO on the same superframe, so symbol
``k`` of H is always paired with symbol ``k`` of V.

The front end scales each part so that the mode's outer level lies between
0.25 and 0.4 of full scale. Other scales are outside this specification. The
channel model uses 0.4 (``819.2 / O`` LSB per level), and so do the model
runs, apart from one twist point at 0.3 (run model-limits).

Transmit link
-------------

The transmit link has nine pairs: two data lanes per output stream and the
forwarded clock. Stream ``s`` uses lanes ``2s`` and ``2s + 1``. One slot of a
stream is 14 bits, a control bit and six payload bits on each lane:

.. list-table::
   :header-rows: 1

   * - lane
     - control bit
     - payload
   * - ``2s``
     - valid
     - ``P[11:6]``
   * - ``2s + 1``
     - frame start
     - ``P[5:0]``

A data slot is one of three kinds, told apart by its two control bits:

.. list-table::
   :header-rows: 1

   * - kind
     - valid
     - frame start
     - payload ``P``
   * - label
     - 1
     - 1 on the first data symbol of a frame, otherwise 0
     - the label, ``{I index, Q index}``
   * - header
     - 0
     - 1
     - bits 11:9 the slicer mode code of the frame, bit 8 zero, bits 7:0
       the low eight bits of its block number
   * - idle
     - 0
     - 0
     - zero

Each frame's labels are preceded by one header slot per stream. The decoder
reads the mode from the header and maps the labels that follow with it until
the next header. The block number lets the board controller check a mode
change against the block it committed it for. Mode codes are those of the
datapath arithmetic chapter, so a header of a 2048-QAM frame carries code 7.

The final path forms the header of a block when it loads the block's
parameter set, at frame offset 64, and queues it in each stream ahead of the
block's first label (offset 97). The header therefore always carries the mode
with which the labels after it were sliced. A header is queued for every
block that the final path reads while the loop runs at its offset 64,
whether its labels leave valid or not, and also while output enable
(``CONTROL`` bit 5) is off. A block in which the loop started after offset
64 has no header, and its labels leave invalid anyway.

A label leaves valid only after a header of its own frame has been sent since
the last transmit idle or reset, at a time when the decoder was aligned. The
framer keeps a header-sent flag per link. Sending a header slot sets it.
Transmit idle, a transmit-domain reset (``CONTROL`` bit 1 or the link PLL
losing lock), a reset of the output FIFO from either side and a label
refused at the output FIFO clear it. While it is clear, label entries leave
as idle slots. A transmit-domain reset also stops the training slots, so the
decoder has to align again. A header sent in the first 32 superframes
(6.0 us) after the framer leaves reset therefore goes out but does not set
the flag. The decoder aligns within 24 superframes (an assumed figure
below). All this costs at most the rest of one frame, or two frames after a
transmit reset (51 us and 102 us).

A refused label cannot travel through the FIFO, so the refusal is carried by
the next entry that the FIFO accepts. That entry is marked, and the framer
clears its flag when it takes a marked entry, before it sends it. A label is
refused while the FIFO is full or its write side is held in reset. A header
can be refused too, and that also marks the next entry. The
consequences for the usual cases are:

.. list-table::
   :header-rows: 1

   * - case
     - headers and labels
   * - normal traffic
     - one header per frame in the gap between the pilots at offsets 64 and
       96, then the frame's labels valid
   * - receive link down or unaligned
     - no vector enters the datapath, so after the entries already queued
       only idle slots leave, and no header. The first block read after the
       link returns sends its header as usual
   * - block that leaves invalid (interrupted by a loss or a loop reload)
     - its header is sent, its labels leave as idle slots
   * - transmit underflow
     - idle slots while the FIFO is empty. The flag is kept, because no
       entry was lost, so the labels that follow stay valid
   * - transmit idle cleared, or the first frame after a datapath reset
     - idle slots up to the next header, then valid labels
   * - transmit reset or link PLL unlock
     - training and idle slots, then idle slots up to the first header sent
       at least 32 superframes after the reset, then valid labels

Every valid label therefore belongs to the frame of the last header before
it. A label vector that the output FIFO refuses is counted once in
``OUTPUT`` bits 7:0 and also clears the flag, because the labels after it
would be shifted within the frame. A
refused header clears the flag as well but is not counted.

The slot budget with headers is one entry more per frame, 3876 entries per
4096 vectors. At a symbol rate 100 ppm fast that is 75.71 million entries
per second, against 80.35 million data slots per second with the reference
100 ppm slow, so the link keeps 6% of its slots spare. Headers take 19,531
slots per second per stream at 80 MBd.

The forwarded clock is driven through the same ``ODDRX2F`` path as the data
with the fixed pattern ``1010``, so it is edge-aligned with the data and the
decoder centres it. The training slots keep running in every case, so the
decoder stays aligned through a receive outage. A header slot cannot imitate
the training word, because lane ``2s + 1`` of a header carries control bit 1,
while the training word has control bit 0.

Assumed figures of the far-end devices
--------------------------------------

These figures are assumed, not measured, and the interface budgets mark them
so.

.. list-table::
   :header-rows: 1

   * - figure
     - assumed value
   * - front-end symbol rate
     - 80 MBd, within 100 ppm
   * - front-end forwarded clock
     - 300 MHz within 100 ppm, centre-aligned with the data
   * - front-end lane-to-lane skew at the pins
     - under 3 word times (35 ns)
   * - decoder input
     - aligns from the training slots alone, centres the edge-aligned clock
   * - decoder alignment after the training slots resume
     - within 24 superframes (4.5 us)
