# Tracking faults of release 2.0: first valid block, pulled-back turns, a late frame sync

The limit runs of release 2.0 still left a block of wrong labels valid in a few runs, and one 256-QAM pull-in run needed a new search. We replayed each failing run with `run_trace` (model/tools), which reproduces a `run_limits` run from its mode, seed, pattern, offset and injected turn and prints the frame sync decisions, every acquisition decision against the true angles, each frame's pilot check windows (angle and `|Im| 2^s / Re`, 1 being the settled limit), loads and run breaks, and per sub-block the loop and smoothed errors and the wrong labels. Every replay reproduced the worst block of its line in the limit files.

```
make build/channel/run_trace
build/channel/run_trace mode=6 seed=122 offset=200e3 detail=1 from=2 to=4
build/channel/run_trace mode=4 seed=104 offset=0 inject=d detail=1 from=11 to=14
build/channel/run_trace start=genie mode=6 seed=218 wiener=-109 block=332 [ideal=1]
make -j6 run-limits          # 17 minutes on the shared machine
make -j5 run-tracking        # 8 minutes
```

## Cause

**First valid block after a pull-in.** In all 11 runs (64-QAM 500 kHz seeds 151 and 183, 256-QAM 500 kHz 120 and 168, 1024-QAM 200 kHz 105 and 500 kHz 121, 4096-QAM 100, 200 and 500 kHz, 2048-QAM 100 and 500 kHz) the frame before the first valid one was unsettled in all four windows, and it ended with the loop 4 to 47 degrees out in `t0` or `t1` (its last window 15 to 30 times the settled limit). That frame broke the run as it should, but the error ran on into the next one. The preamble pulls it back, and the correction takes effect `U + L` symbols later, so the first data sub-blocks still carry it, while the frame's window 0 spans 992 symbols and averages it away. 75 to 98% of the lost block's wrong labels lie at offsets 96 to 255:

```
4096 200k seed 122, frame 2 (the load frame): window 3 angle -4.386 deg, 19.64 of the settled limit, t0 error 5.25 deg
frame 3:  window 0 angle 0.163 deg, 0.73 of the limit, settled
   3/  96: loop   -0.57    3.06    0.74   smoothed   -0.35    1.61    0.18   124  32
   3/ 128: loop   -0.28    1.46    0.48   smoothed   -0.07    1.03    0.14   124   9
```

**Quarter turns pulled back by the loop.** Four of the five misses are the same mechanism after a break in steady state: 256-QAM `d` at 0 Hz (seed 104) starts frame 13 with `d` 30 degrees out after frame 12 ended 17 to 19 times out, and frame 13's window 0 stays within the steady limit (1.46), leaving 679 wrong labels at offsets 96 to 544. In 2048-QAM (`t0` seeds 155 and 171, `t1` seed 155) the loop wanders 10 to 50 degrees for three frames, and the frame after the last broken one carries 45 and 32 wrong labels in sub-blocks 96 and 128. The fifth, 4-QAM `d` at 500 kHz (seed 133), is pulled back within about 1000 symbols inside one frame. The whole sum of each antenna turns by only about half of `d`, so windows 0 and 1 read 24.7 and 19.6 degrees against a steady limit of 26.6 degrees, and 1,753 wrong labels left valid.

**256-QAM at 200 kHz, seed 200.** Frame sync, not the loop. With the alternate pattern the two paths of link A turn 400 kHz apart, and its coarse metric peaked at only 1664 on offset 63 (threshold 1536, link B 3096). A value of 1752 ten vectors later won the 40-vector window, so the fine span of link A (peak - 71 to peak - 55) no longer held the true start, and the fine search took its first candidate, 2 symbols late. Link B was then delayed by 2 against link A, acquisition read `d` 42 to 175 degrees out with steps of 95 to 180 degrees per 16 symbols (truth 28.7), and the pilot check disagreed in every frame until the fourth fault started a new search, whose sync was exact.

**4096-QAM at -109 dB.** The one lost block (seed 218, block 332, 51 wrong labels) has no wrong label when the final path takes the true phases, and 5 when the loop takes the sent points as its decisions (`run_limits ... ideal=1`, which then holds that level with worst block 14 and a loss of 0.61 dB against 0.70 dB). A phase-noise excursion moves `t0` 0.5 to 0.8 degree off at offsets 2912 to 3040 in both runs. With its own decisions the wrong tentative decisions rise from about 0.5 per sub-block to 11 to 35, the loop's `t0` error grows to 1.33 degrees and the smoothed one to 1.05 degrees, where the loop with ideal decisions is back at 0.12 degree. So the loss is the slicer's decision errors feeding the loop, not the loop's bandwidth, and its windows stay within the steady limit, so the validity decision cannot see it.

## Fix

* The pilot check carries the result of each frame's last window into the next frame's test, settled and steady alike, and a restart clears it (`pnt_pilot_check`, `pnt::PilotCheck`). A frame whose predecessor ended out of limit breaks the run too.
* The steady limit is four times the settled one but never wider than atan(1/4), 14 degrees, which only changes 4-QAM.
* The frame sync does not take a decision whose start is the first or last candidate of either link's fine span. The search restarts at the switch index, as for a skew beyond the limit.

The loop, its gains, `U`, the block length and the buffer are unchanged. In the RTL the carry adds two flip-flops and the steady step a 4-bit register with its constant select, and the edge flag travels with the candidate start through four stages to two kept flags (six flip-flops), all outside the tentative path's datapath. The LUTs were not counted, because neither unit was synthesized for this change. By the logic, the carry and steady step take a handful of LUT4 in the check's result stage, and the edge flag one compare of a 5-bit count and a 3-input AND in the frame sync. The 4-QAM limit for the 4-QAM pull-in and phase-noise runs was checked in the sweeps below. No run at a held phase-noise level had a window outside the steady limit, so the carry changes no output there.

## Results

Runs with a block of 50 wrong labels or more marked valid, over every acquired sweep of run model-limits (pull-in, twist, both patterns, 2048-QAM included) and the injected turns of run model-tracking:

| sweep | runs | before | after |
|---|---|---|---|
| pull-in, alternate | 336 | 9 (53 to 139 wrong labels) | 0 |
| pull-in, alternate, 2048-QAM | 56 | 3 | 0 |
| twist, both antennas | 336 | 5 | 0 |
| twist, antenna 0 | 336 | 9 | 0 |
| twist, 2048-QAM, both and one | 112 | 3 | 0 |
| quarter turns, 0 Hz | 192 | 1 (701) | 0 |
| quarter turns, 500 kHz | 192 | 12 | 0 |
| half turns, 500 kHz | 192 | 13 | 0 |
| quarter turns, 2048-QAM, 0 Hz and 500 kHz | 64 | 5 | 0 |
| half turns, 2048-QAM, 500 kHz | 32 | 3 | 0 |

The first valid blocks that were lost now carry 3 to 16 wrong labels and come one frame later. Pull-in, alternate pattern, largest offset with 8 of 8 runs pulled in by the criterion of run model-limits (every block from the second after the last start valid in full):

| QAM | before | after | first valid block lost, before | after | failing only because the first valid block came 3 after the start |
|---|---|---|---|---|---|
| 4 | 500 kHz | 500 kHz | 0 | 0 | none |
| 16 | 500 kHz | 500 kHz | 0 | 0 | none |
| 64 | 200 kHz | 200 kHz | 2 | 0 | none |
| 256 | 100 kHz | 200 kHz | 2 | 0 | 3 of 8 at 500 kHz |
| 1024 | 200 kHz | 200 kHz | 2 | 0 | 5 of 8 at 500 kHz |
| 4096 | 200 kHz | 100 kHz | 3 | 0 | 1 of 8 at 200 kHz, 3 of 8 at 500 kHz |
| 2048 | 100 kHz | 100 kHz | 2 | 0 | 4 of 8 at 200 kHz, 3 of 8 at 500 kHz |

256-QAM gains 200 kHz from the frame sync fix (seed 200 is now clean, one load, no fault). 4096-QAM loses 200 kHz to seed 202, whose second frame after the load ended with `t0` 3.4 degrees out (11 times the settled limit). Its next frame, 13 wrong labels before, now stays invalid, and output starts a frame later. The criterion was not changed. Counted from the third block after the start, 4096-QAM would pull in every run to 200 kHz. The common pattern is unchanged. In the twist sweeps the angle limits are unchanged except antenna 0 alone at 1024-QAM, 90 to 75 degrees (2 of 8 runs at 90 degrees start one block later), and at 75 degrees 4096-QAM no longer loses a first block on either antenna set.

```
4096 200k     202   43.5     273544  3.729e-04  1.206e-04    0.62      0     0     11     1      0      0      0 fails, first valid block 3 after the start
256  200k     200   31.4     273544  1.280e-04  1.133e-04    0.06      0     0      5     1      0      0      0 clean
```

Phase noise: every level held before is held with the same loss and worst block. Beyond the limits fewer blocks leave valid (4-QAM at -76 dB: worst block 73 against 304). The 4096-QAM file now starts at -116 dB, so its limit has levels below it:

| level | -116 | -115 | -114 | -113 | -112 | -111 | -110 | -109 | -108 |
|---|---|---|---|---|---|---|---|---|---|
| loss | 0.56 dB | 0.57 dB | 0.58 dB | 0.59 dB | 0.60 dB | 0.63 dB | 0.65 dB | 0.70 dB | 0.78 dB |
| worst block | 15 | 16 | 16 | 14 | 16 | 17 | 18 | 51 | 199 |
| runs failing | 0 of 8 | 0 of 8 | 0 of 8 | 0 of 8 | 0 of 8 | 0 of 8 | 0 of 8 | 1 of 8 | 5 of 8 |

The rows from -116 to -111 are the same before and after the fix. The limit of -110 dB is thus a measured one, with worst blocks of 14 to 18 over the six levels below it. The loss does not fall below 0.56 dB there, the floor of the -135 dB oscillators and the loop's own noise at 43.5 dB.

Steady windows (`settle_noise*.txt`): no frame outside the steady limit at any mode's phase-noise limit, 4-QAM included with its 14-degree limit. Frames outside the settled limit rise (4-QAM 8 to 10, 16-QAM 259 to 321, 64-QAM 285 to 352, 256-QAM 90 to 114, 1024-QAM 125 to 157, 4096-QAM 50 to 64, 2048-QAM 60 to 73 of 4,880), because a frame now counts its predecessor's last window too. This only matters until a loop has settled once.

## Checks

The model tests gained five tests, each failing on a copy of the model before the fix (worst blocks 53 and 679, steady shift 1 at 4-QAM, five loads at 256-QAM and 200 kHz) and passing now (76 passed). `unit-pilot_check` passes. With the carry taken out of the RTL it reported 9 run-break mismatches, and with the old 4-QAM steady step one. `unit-acquisition` passes, including a build with a fine span of two candidates either side in which three decisions fall on the edge. With the edge test taken out of the RTL that run reported 102,666 mismatches. `lint-core`, `lint-acquisition` and `top-sim` pass (150,061 label vectors matched).

## Open

* Runs in which valid output does not resume after an injected turn remain: 3 quarter and 2 half turns of the square modes at 500 kHz, and 3 and 9 in 2048-QAM, all at 500 kHz. One of them is within a pull-in limit (4-QAM `d`, seed 165: three reloads and a new search, then a load in the last frame of the run). None leaves a wrong label valid.
* The 4096-QAM loss at -109 dB is a steady-state one that no window sees. It was not fixed.
* `top-sim-full`, `top-sim-outage`, synthesis and place and route of the whole device were not run with this change, so the resume time after an outage, which can grow by one frame (51.2 us), is not measured.
