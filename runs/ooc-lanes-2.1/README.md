# Receive links out of context for release 2.1

## Cause

Release 2.0's committed seed (runs/release-2.0-run5, seed 3) closes
`rx_a_sclk` at 155.98 MHz against 150. Its worst path leaves the link's
reset synchronizer and ends on the reset copy of lane 2's error counter:

```
Info:   clk-to-q  0.40  0.40 Source core.rx_a_link.fifo_reset_sync.reset_out_TRELLIS_FF_Q.Q
Info:    routing  6.02  6.41 Net core.rx_a_link.fifo_reset (16,17) -> (73,49)
Info:                          Sink core.rx_a_link.status[2].lane_error_count.source_reset_TRELLIS_FF_Q.M
```

Synthesis had merged the FIFO's two-stage synchronizer with the second stage
of the link's own, so one flip-flop fed all twenty reset copies. The lanes of
link A sit in columns 2 to 20, but the ten status counters sit in columns 81
to 123 (median of their cells), beside the register bus that reads them. Their
eight Gray bits pull the counters' source side there, and the reset copy and
the event register came along. So every path from the link to a counter
crossed most of the die in one cycle. The copy's reset pin was 5.32 ns from
the reset tree, lane 5's event register 5.51 ns from the checks, and the
overflow event 5.88 ns.

Seed 3 of runs/pnr-12 missed `rx_a_sclk` (139.92 MHz) on the deskew control.
Its path went from the lane buffer flags through the overflow OR, the loss
decision and the write gate into the enable of a deskew state flip-flop, six
LUTs and 5.67 ns of routing in 7.15 ns.

## Fix

The link's synchronizer now has ten kept copies (eight lanes, deskew, checks),
and the lanes leave reset on the same edge as before. Every counter takes its
reset from its lane's copy (the check copy for the overflow and loss
counters) through a relay flip-flop and then a copy beside the counter. Each
event is registered beside the checks, passes a relay and is registered
again at the counter. A relay has one load, so it can sit halfway. Each relay
and copy is set asynchronously by the flip-flop before it and released one
cycle after it. The counters leave reset two cycles after the lanes and count
an event three cycles after its check. No event can occur in those cycles.

In the deskew control, the clean training slot, the clean first slot and the
bad first slot are registered in the check stage from the slot registers. The
eight lane overflow flags are replaced in the loss decision by two registered
flags, one per polarization. Assertions compare each new flag with the
expression it replaces. `tb_rx_link` gives the same figures as before the
change, so the link's outputs are unchanged.

`ooc-lanes` now places both receive links, each on its own 200 MHz clock,
with `dp_clk` at 112 MHz.

## Results

| run | `rx_a_sclk` | `rx_b_sclk` | `dp_clk` | LUT4 | DFF |
|---|---|---|---|---|---|
| one link, release 2.0 RTL (former `ooc-lanes`) | 226.50 MHz (`rx_sclk`) | | 283.13 MHz | 3,496 | 2,557 |
| one link, this change | 231.64 MHz (`rx_sclk`) | | 189.14 MHz | | |
| two links, release 2.0 RTL | 233.15 MHz | 231.27 MHz | 207.56 MHz | 6,978 | 5,082 |
| two links, this change | 220.26 MHz | 227.74 MHz | 241.66 MHz | 6,969 | 5,132 |

The last run's worst `rx_a_sclk` path starts at the deskew state and ends in
lane 1's buffer bookkeeping. It has 1.12 ns of logic and 4.54 ns in total, so
routing dominates. Out of context the counters sit next to the lanes, so
these runs cannot show the long paths of the whole device. The drop from 233
to 220 MHz is placement, not logic depth.

LUT depth of the register inputs in `rx_sclk`, counted on the full-device
synthesis (`flow/synth.sh`) of release 2.0 and of this change:

| link | release 2.0: 4, 5, 6, 7 levels | this change: 4, 5, 6, 7 levels |
|---|---|---|
| A | 149, 11, 2, 0 | 134, 12, 2, 0 |
| B | 156, 6, 5, 2 | 130, 10, 4, 0 |

The enable of the deskew state went from 6 levels (link A) and 7 (link B) to
5 on both. The deepest inputs are still 6 levels. They are other deskew state
bits, whose next state includes the lockstep read (all eight buffers
non-empty).

| check | result |
|---|---|
| `lint-lanes` | pass |
| `lanes-rx` | pass: aligned 258.4 us after start, 257.7 us after the outage, 6,464 slots checked, the same as release 2.0 |
| `lanes-tx` | pass |
| `lanes-long` | pass, seeds 1 to 3 and the cells outside the link, aligned 260.3 to 261.6 us after the 1 ms outage |
| `lanes-icarus` | fail, `tb_rx_link` reports 14 errors. Release 2.0's RTL fails the same way with the same 10 error lines. |
| `top-sim` | pass, 150,960 label vectors equal to the model |

A fault planted in a scratch copy (the clean training slot without the word
check) stopped `tb_rx_link` at the new assertion
(`pnt_rx_link: training_clean`).

## Not checked

No place and route of the whole device was run on this change. So we do not
know yet whether the relays land halfway and whether `rx_a_sclk` gains
margin. The overflow flags are only ever zero in the testbenches, because no
buffer overflows there. Under Icarus, `tb_rx_link` reports alignment at time
zero, lanes off centre and no error counts, with or without this change. That
fault was not looked into.
