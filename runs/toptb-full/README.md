# Full-length top-level simulation

`make top-sim-full` builds `pnt_top` at the product sizes (N = 4096, L = 32,
D = 256, U = 96, S = 768) in Verilator 5.046 with the behavioural primitive
models and runs `tests/cases/top-full.txt` against the model receiver. The
case takes the links up, holds eight blocks of steady traffic at 16-QAM,
flips 110 bits on each receive link, commits three parameter sets for
consecutive blocks (16-QAM, 1024-QAM, 256-QAM) with a fourth commit that is
refused, and drops link B for 100 us. The far end runs 35 ppm slow, the
links at -70 and +85 ppm drifting by +15 and -20 ppm per ms, and the
reference at +40 ppm.

## Results

The run was repeated on commit 52be933, after the fixes of the W change
detector, the equalizer's rounding bit and the multipliers' shift inputs.
2.69 ms were simulated; 123,972 label vectors were compared and all matched
the model.

```
     phase         start us length us   outputs  skipped   lat min   lat max resume us   rate M/s
0    start              0.0     640.0     11936        0    69.489    69.539   451.389     75.729
1    steady           640.0     410.0     31030        0    69.491    69.548         -     75.687
2    errors          1050.0     100.0      7564        0    69.490    69.546         -     75.636
3    modes           1150.0     640.0     48482        0    69.487    69.551         -     75.753
4    lose            1790.0     900.0     24960        0    69.471    69.541   481.839     27.413

top-sim-full: 123972 label vectors compared, 123972 matched, 0 errors
```

The first run, on the tree of the integration, gave the same rates and
latencies within 0.15 us (latency 69.63 to 69.70 us, resume 482.0 us).

The pin-to-pin latency stayed within 69.47 to 69.55 us against the 120 us limit.
It is the buffer delay of 5120 symbols (64.0 us), the 384 vectors of the
acquisition's output delay (4.8 us) and about 0.9 us of links and
pipelines. The steady output of 75.68 labels per us and stream is exactly
3875/4096 of the far end's 80 MBd less its 35 ppm, so the device takes the
input at the full symbol rate, and no FIFO overflowed. After link B came back
the output resumed in 482 us, well inside the 2 ms limit. The lanes were
centred at the product dwell, which takes about 250 us of that time.

The same run with `plant=50000` failed on the planted label alone:

```
ERROR top-sim-full, phase 2 (errors), 1142.107 us, dp cycle 95880: label mismatch at block 13 offset 3708 (air symbol 85628): expected 286 182 18b 145 frame start 0, got 287 182 18b 145 frame start 0
top-sim-full: 123947 label vectors compared, 123946 matched, 1 errors
```

## Not covered

The pairing after link B's return had a skew of 14 symbols. The short case
reached 17 at the same step, above the frame sync's limit of 15, and then
never resumed (Top-level testbench, Results), so this run passed with one
symbol to spare. Resets of single domains, stalls and 4096-QAM are left to
the short case or not run at this length.

## Run with the mode decision

The case now ends with a ramp of the channel's Es/N0 in 2048-QAM. From
44 dB it falls to 36 dB over 2.7 ms, past the operating points of 4096,
2048 and 1024-QAM, and rises to 42 dB over 0.7 ms. From the ramp on, the
harness reads the quality report as the board controller would and chooses
the mode by the rule of the external interface chapter, tagging each set
three blocks after the earliest tag. Every report read is compared word
for word with the model's report of its block and checked against the rule
worked out apart from the controller, and the harness prints every frame's
data and known figure beside the channel's Es/N0 of its air frame.

```
make top-sim-full
```

Taken on the tree of the commit that added this section, with
`TOPTB_JOBS=4`, 658,479 `dp_clk` cycles (7.74 ms) in 6 min 48 s.

```
7    ramp            3740.0    4000.0    310299       80        0    69.516    69.577         -     75.683

decided us from  to    figure dB block    commit us   landed us reaction us
4623.017   7     5         41.31 79        4744.720    4885.366     262.348
5644.638   5     4         38.42 99        5766.340    5909.391     264.753
7283.270   4     5         41.45 131       7404.973    7547.847     264.576

top-sim-full: 3757.514 us, block 56 mode 7: data 43.39 to 43.44 dB, known 42.78 dB, channel 44.00 dB
top-sim-full: 5242.372 us, block 85 mode 5: data 39.51 to 39.53 dB, known 39.02 dB, channel 39.83 dB
top-sim-full: 6522.409 us, block 110 mode 4: data 35.87 to 36.03 dB, known 36.02 dB, channel 36.06 dB
top-sim-full: 7290.431 us, block 125 mode 4: data 41.39 to 41.61 dB, known 40.98 dB, channel 42.00 dB
top-sim-full: step up from mode 4 to 5 at block 131: known figure 41.24 dB at block 128 and 40.86 dB at block 131 read at the pins, channel 42.00 and 42.00 dB, so -0.38 dB off (model, block 130 to 131: -0.36 dB), bound 1.98 dB
top-sim-full: 514887 label vectors compared, 514887 matched, 0 errors
top-sim-full: quality reports: 114 read, 70 new, 70 compared with the model (0 of them invalid, frame word only), 9 frames passed unread, 61 used for the decision, 132 formed by the model
```

| figure | measured |
|---|---|
| mode changes | 2048 to 1024 to 256-QAM, then back to 1024-QAM, each landing at the block it was tagged for |
| decision to the header of the new mode | 262 to 265 us |
| reports compared with the model | 70, all nine words equal |
| worst block in the ramp | 3 wrong labels marked valid, no loop load |
| known figure across the step up | 0.38 dB below the frame before, bound 1.98 dB |

At the product's frame a read of nine words (31 us) is shorter than a
frame, so the controller read all but 9 of the reports. The lowest data
figure stayed 0.2 to 0.6 dB under the channel's Es/N0 from 44 dB down to
38 dB and within 0.2 dB of it below that, as the phase-noise ceiling of the
case's -110 dB rad^2/Hz leads us to expect. The ramp was not taken below 36 dB, so 64-QAM and
below were not entered at this length.
