# Register bus out of context after the start-set replacement

## Cause

The start-set replacement (1c896e7) let a commit for the start block, while
the loop is stopped, take the held start set's slot. Its two new terms,
`start_again` (`start_queued && tag_1 == next`) and `replace`, entered the
late test and the read-row multiplexer in the judge cycle. On seed 2 the
worst `dp_clk` path of `make ooc-bus` then began at the start-block register
`next`, ran through the tag compare and the commit gating into `count_next`
and `head_next`, and ended at the set memory's read address:

```
Info:   clk-to-q  0.40  0.40 Source queue.next_TRELLIS_FF_Q.Q
Info: 2.19 ns logic, 7.19 ns routing
Info:      setup  0.17  9.38 Source queue.set_memory.0.7.ADB7
```

Before the replacement (3ec06dc) the same seed's worst path started at
`reached_next` and took 9.06 ns. On the device this read-row path into the
set memory's block RAMs is the one that missed `dp_clk` in
runs/release-2.1-run1.

## Fix

Both start-block terms are now registered in the commit's first cycle
(726757d). `next_match_1` takes `commit_tag` against the value `next` will
hold in the judge cycle (`next + 1` after an advance), and `start_again`
takes `start_queued` and the same compare, cleared by an advance in that
cycle. No commit is judged in the first cycle, because commits come at
least two cycles apart (an existing assertion), so the held start set can
change there only by the advance. A new assertion compares both registers
with their plain form in every judge cycle. `formal-queue` proves every
queue output equal to the earlier queue (end_bits 18 s, refusal 86 s), and
two broken copies of the registered flags fail its base case.

## Results

`make ooc-bus BUS_SEED=1` and `BUS_SEED=2` on clean trees, each in its own
build folder, `--placer static`, aim 112 MHz:

| commit | seed | `dp_clk` | `bus_clk` | worst `dp_clk` path |
|---|---|---|---|---|
| 3ec06dc (before the replacement) | 1 | 101.72 MHz | 115.85 MHz | 9.83 ns, `reached_next` to `set_memory` ADB6 |
| 3ec06dc | 2 | 110.41 MHz | 117.90 MHz | 9.06 ns, `reached_next` to ADB5 |
| 273dd81 (replacement) | 1 | 101.36 MHz | 115.15 MHz | 9.87 ns, `tag_1` through the `next` compare to ADB5 |
| 273dd81 | 2 | 106.61 MHz | 112.01 MHz | 9.38 ns, `next` to ADB7 |
| 726757d (registered terms) | 1 | 105.57 MHz | 119.01 MHz | 9.47 ns, `slot_reached` to ADB7 |
| 726757d | 2 | 111.28 MHz | 120.22 MHz | 8.99 ns, `slot_reached` to ADB7 |

The new worst path of seed 2 has 2.01 ns of logic and 6.98 ns of routing,
with eight LUTs (newest reached slot, row multiplexer, the registered
`start_again` and the advance multiplexer into `read_row`) and nothing from
`next`.

## Not checked

The 112 MHz aim is still missed on both seeds, and the make target exits
with nextpnr's error for it, as before. No placement picture was taken,
because the out-of-context run writes no routed netlist. The effect on the
full device is in the release run that follows this change.
