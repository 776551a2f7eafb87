# Tracking faults: false lock, 4-QAM pull-in and the first valid block

The `inject_*`, `settle_noise*` and `spinning_16qam.txt` files were run again on the tree of run model-tracking-2.1, after the fixes recorded there, and no injected turn now leaves a block of wrong labels valid. The tables below are those of release 2.0, and that record gives both.

Release 1.1 left three tracking faults open, each of which either sent wrong labels marked valid or failed to start the link. We traced each one in the bit-exact model, fixed it in the model and the RTL, and ran the directed runs below. The pull-in, twist and phase-noise tables that the fixes changed were run again in run model-limits.

```
make -j2 track-quarter track-half track-spinning     # 2 min on a shared machine
make track-settle                                    # 6 min
```

The `r11_*` files are the same sweeps with the model of release 1.1, built from that tree's `model/src` with this change's `run_limits` and harness (the lines that read the new pilot check taken out). They are the "before" columns below.

## Cause

**Quarter-turn false lock.** The run that left 19 lost blocks at 16-QAM and 500 kHz (alternate pattern, seed 134) was not a quarter-turn lock. Its step estimate for `t0` came out at -1087 (2^-16 turn per 16 symbols, 4.25 turns per frame) where the truth is zero, because paths (0, 0) and (1, 1) turn against each other by 2 MHz and the orthogonal pilots lose their orthogonality. The loop then settled at an error that turns four times per frame, `t0` going through every angle once every 1024 symbols. The mean error of 92 degrees in the chain figures is the mean of a uniformly turning error, not a fixed quarter turn. Acquisition's per-frame check compares the pilots with the loop once per frame, at offset 80, and there the error had come round again (10 to 40 degrees at every preamble), so it never faulted. `r11_spinning_16qam.txt` is that run; `spinning_16qam.txt` is the same loop (no training) with the new check, which faults on it in every frame and ends in new searches instead of leaving blocks valid:

```
16   500k     134   19.0     289044  4.359e-01  1.176e-04   12.19   2298    19   6817     1      0      0      0 fails, first block lost   (release 1.1)
16   500k     134   19.0          0  0.000e+00  0.000e+00     nan    934     0      0     9      8      2      8 fails                    (check, no training)
16   500k     134   19.0     273544  1.133e-04  1.097e-04    0.02    143     0      4     2      1      0      1 pulled                   (both fixes, model-limits)
```

**4-QAM pull-in.** The 16-symbol step estimate has an error of about 2.6 degrees per 16 symbols at 11.8 dB. From the pilot centre to the first update that takes effect (offset 256) the loop runs 176 symbols on that frequency, so the phase error reaches about 29 degrees rms there, and beyond 45 degrees the decision-directed error pulls the loop into the next quarter turn. The per-frame check then reloads it with a new noisy step, and four faults in a row end in a new search.

**Wrong first block.** At the dense modes the same frequency error does a different harm. Once the error exceeds a fraction of a degree the decisions turn with the symbols, the decision-directed estimate stops seeing the error, and only the pilot vector of each sub-block pulls the loop back. At 4096-QAM and 200 kHz (seed 122) `t0` drifted to 13 degrees over the load frame and back, and the first valid block took 5,731 wrong labels while acquisition and the loop saw nothing wrong.

## Fix

Two changes, in the model first and then in the RTL, bit for bit:

* Pilot training. For 32 sub-blocks (1024 symbols) after every load the normal-equation builder leaves the data symbols out, so the loop pulls in on the preamble and the pilot vectors alone, where no quarter turn is stable and no decision can hide a frequency error. It then follows decisions as before. The loop delay and the gains are unchanged. We tried 8, 16, 32, 64, 128 and 256 sub-blocks before the check existed: 8 and 16 still failed 4-QAM runs at 0 to 500 kHz, 64 slipped in 2 of 8 runs at 4-QAM and -83 dB where 32 slipped in none (start frame counted then), 128 slipped in 6 of 8 at -86 dB, and 256 lost first blocks at every mode from 16-QAM up, because the first valid block was then tracked on pilots alone.
* Pilot agreement check (`pnt_pilot_check`, `pnt::PilotCheck`). Over every frame's pilots, in the tentative path, it sums the known-sign correlations of `g` and `y - g` per antenna, which turn with `d + t_b` and `t_b`. A frame whose sums lie outside 45 degrees, or fall below a quarter of their magnitude sums, is a fault at acquisition's next decision and the loop is reloaded. Four windows of the same pilots test the whole sum `y` against a limit that halves with each bit of the mode. Until a frame has all windows settled after a load, and afterwards whenever a window is four times outside, the block buffer's run ends at the next frame start, so that frame and everything buffered before it leave invalid. The acquisition chapter gives the arithmetic and the limits.

## Directed runs

A quarter or half turn of `d` (receive oscillator 0), `t0`, `t1` (transmit oscillators) or of all three is put into the channel in mid-frame 12 of 24, 8 seeds for each mode, angle and offset, with acquisition starting the loop (`inject_quarter.txt`, `inject_half.txt`). A run passes when no block from the turn's frame on leaves 50 or more wrong labels valid and valid output resumes. A loop that stays off must be reloaded by the decision of the frame after the turn's. A loop that pulls back by itself needs no reload, and at 256-QAM and above a quarter turn of one angle mostly does, through the pilots, in one to two blocks.

| quarter turns, 192 runs per offset | release 1.1, 0 Hz | now, 0 Hz | release 1.1, 500 kHz | now, 500 kHz |
|---|---|---|---|---|
| runs with a lost block after the turn | 49 | 1 | 99 | 12 |
| lost blocks after the turn | 115 | 1 | 342 | 12 |
| runs without valid output after the turn | 0 | 0 | 38 | 3 |

Half turns now give no lost block at 0 Hz and 13 at 500 kHz. Of the 12 quarter-turn misses at 500 kHz, 9 follow a reload and carry 61 to 147 wrong labels, the marginal first blocks of the pull-in table at 500 kHz, which is beyond the pull-in range of 64-QAM and above. The other three, and the one miss at 0 Hz, are turns that the loop pulled back by itself, with 79 to 1,766 wrong labels left valid (4-QAM `d` at 500 kHz, 256-QAM `d` at 0 Hz and 500 kHz, 1024-QAM `d` at 500 kHz). The one at 0 Hz is seed 104:

```
256  d/0k     104   31.4     285076  2.515e-03  1.368e-04    1.85     65     1    679     1      0      0      0 missed
     turn at 49432, reload after -1 symbols, 149544 valid and 701 wrong labels from its frame on, 1 lost blocks
```

Here the error passed through the windows too quickly for their whole sums to leave the steady limit, and 679 labels of one block left valid.

## The window limits in steady state

`settle_noise.txt` runs each mode at its phase-noise limit from the true phases, 8 seeds of 2.5 million vectors, and counts the closed frames whose windows fall outside the two limits. No frame of 29,280 was outside the steady limit, which is what breaks a running loop's output, and 0.2% (4-QAM) to 5.8% (64-QAM) were outside the settled limit, which matters only until a loop has once settled:

| QAM | level | frames | outside the settled limit | outside the steady limit |
|---|---|---|---|---|
| 4 | -83 dB | 4,880 | 8 | 0 |
| 16 | -84 dB | 4,880 | 259 | 0 |
| 64 | -90 dB | 4,880 | 285 | 0 |
| 256 | -97 dB | 4,880 | 90 | 0 |
| 1024 | -103 dB | 4,880 | 125 | 0 |
| 4096 | -110 dB | 4,880 | 50 | 0 |

The error rates, slips and lost blocks of these runs are those of the phase-noise files of run model-limits.

## Pull-in after the fixes

From run model-limits, alternate pattern (the tables there give both patterns):

| QAM | largest offset with 8 of 8 pulled in, release 1.1 | now | first valid block lost, release 1.1 (runs at all offsets) | now |
|---|---|---|---|---|
| 4 | none | 500 kHz | 0 | 0 |
| 16 | 200 kHz | 500 kHz | 1 | 0 |
| 64 | 200 kHz | 200 kHz | 4 | 2 (500 kHz) |
| 256 | 100 kHz | 100 kHz | 6 | 2 (500 kHz) |
| 1024 | 200 kHz | 200 kHz | 9 | 2 (200, 500 kHz) |
| 4096 | 200 kHz | 200 kHz | 17 | 3 (100, 200, 500 kHz) |

The first blocks still lost carry 53 to 139 wrong labels. At 4096-QAM and 200 kHz they carried 3,929 to 7,202 before and now one run (seed 122) carries 53. The steady window limit at 4096-QAM (0.9 degrees) is above the error that costs these labels, and a tighter settle limit (one more shift) failed more runs than it saved at 4096-QAM, so it was not taken.

## RTL

On the tree of this change alone, before it was merged with the 2048-QAM work, the RTL followed the model bit for bit: `unit-pilot_check`, `unit-ne_builder`, `unit-estimator`, `unit-acquisition`, `top-sim` (with a quarter turn of transmit oscillator 0 in mid-traffic), `top-sim-full` (123,970 labels) and `top-sim-outage` (158,125 labels, resume 480.5 us as before) all passed. Out of context, the estimator with training reached 148.8 MHz against 112 MHz on seed 1 (130.7 MHz before, same script), and the pilot check alone 125.6 MHz. That tree packs into 63,395 logic cells (75%), 2,649 more than release 1.1. The merged design's release checks are in runs/release-2.0-run1, whose pilot check still had unregistered inputs.

Whole-device timing is not shown. On that tree, a place and route of seed 1 with the release flow did not finish routing within the flow's 45-minute time-out on the shared machine, and a second one was stopped during routing. nextpnr's estimate after placement, before routing, was:

| seed 1, after placement | dp_clk |
|---|---|
| release 1.1 tree | 84.08 MHz |
| this tree, first version of the check | 72.62 MHz |
| this tree, check inputs registered | 78.19 MHz |

Release 1.1 reached 89.74 MHz after routing on seed 1. The estimate drop may be placement noise or a real long path, and a routed run on four seeds is needed before this can be released.

## Not checked

The runs use `W` from the known channel and the optimum spacing with 25 dB cross-polar discrimination, so the static angle of the two parts (at most 6.6 degrees here) was not swept. Turns were injected in the channel, not in the loop, and only once per run, at one place in the frame per seed. Frequency steps, and turns during a reload or the training span, were not run. The phase-noise runs start the loop from the true phases and count slips in the start frame apart, because that frame never leaves valid and the loop trains there; the model-limits record gives them.

## 2048-QAM

`make track-cross` runs the same injected turns and the steady windows in 2048-QAM (`inject_quarter_2048.txt`, `inject_half_2048.txt`, `settle_noise_2048.txt`), 8 seeds per angle and offset.

| turns, 32 runs per offset | 0 Hz | 500 kHz |
|---|---|---|
| quarter turns, runs failing | 3 (t0 2, t1 1; worst block 159 wrong labels) | 5 |
| half turns, runs failing | 0 | 12 |

500 kHz lies beyond the pull-in range of 2048-QAM (100 kHz). The cause of the three quarter-turn misses at 0 Hz was not traced, and they stay open. At -110 dB no closed frame of the steady run was outside the steady limit.
