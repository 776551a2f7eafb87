# Symbol error rate per mode

We ran the fixed-point receiver model over the channel model for every mode from 4-QAM to 4096-QAM and for 2048-QAM, at three phase-noise levels, with 10^6 symbol vectors (4 x 10^6 symbols) per point. Beside it, the same vectors were sliced by the fixed-point final path with the true phases of every symbol, which is the receiver that knows the phases. The SNR of each square mode is the Es/N0 at which square QAM gives a symbol error rate of 10^-4 in AWGN alone, and that of 2048-QAM comes from the scan below. The channel has optimal antenna spacing, 25 dB XPD, frequency offsets of +12, -7, +20 and -15 kHz on the four oscillators and a phase floor of -135 dB rad^2/Hz. The loop starts from the true phases and frequencies with `W` from the known channel, and the first block is left out because it is never smoothed.

```
make run-ser
```

The whole target takes 7.5 minutes on one core, 5.7 of them for the 2048-QAM scan. Its figures are in `ser.txt` (KA 1, KB 11), `ser_provisional.txt` (KA 1, KB 7) and `ser_2048.txt` (the scan below). They were last taken on the tree with the mode table, where the rows of 4- to 4096-QAM came out the same as on the earlier tree with KA = 1. `ser_ka0.txt` is `run_ser vectors=1000000 KA=0 KB=11` on the tree with KA = 1, which gives the KA 0 column.

## Results with KA 1, KB 11, U 96

The loss is the Es/N0 that the theory needs for the measured error rate, taken from the Es/N0 of the run. The rms columns are the smoothed phase errors of `d` and `t0` in degrees.

| QAM | Wiener at 100 kHz | Es/N0 | genie SER | receiver SER | loss | loss, KA 0 | rms d | rms d, KA 0 | rms t0 |
|---|---|---|---|---|---|---|---|---|---|
| 4 | none | 11.8 dB | 1.03e-4 | 1.06e-4 | 0.03 dB | 0.05 dB | 0.84 | 1.09 | 0.77 |
| 16 | -100 dB | 19.0 dB | 1.23e-4 | 1.25e-4 | 0.11 dB | 0.12 dB | 0.45 | 0.55 | 0.40 |
| 64 | -100 dB | 25.3 dB | 1.09e-4 | 1.19e-4 | 0.07 dB | 0.07 dB | 0.29 | 0.32 | 0.27 |
| 256 | -100 dB | 31.4 dB | 1.15e-4 | 1.39e-4 | 0.15 dB | 0.13 dB | 0.24 | 0.23 | 0.23 |
| 1024 | -110 dB | 37.5 dB | 1.02e-4 | 1.41e-4 | 0.20 dB | 0.19 dB | 0.15 | 0.15 | 0.15 |
| 1024 | -100 dB | 37.5 dB | 0.98e-4 | 9.75e-4 | 1.34 dB | 0.87 dB | 0.25 | 0.22 | 0.29 |
| 4096 | none | 43.5 dB | 1.16e-4 | 1.19e-4 | 0.08 dB | 0.08 dB | 0.02 | 0.03 | 0.02 |
| 4096 | -110 dB | 43.5 dB | 1.17e-4 | 3.97e-4 | 0.75 dB | 0.72 dB | 0.14 | 0.14 | 0.14 |
| 4096 | -100 dB | 43.5 dB | 1.26e-4 | 2.69e-1 | fails | fails | 1.07 | 0.81 | 1.31 |

No point lost lock, and no output after the first block was marked invalid. The receiver stays within 0.15 dB of the AWGN bound up to 256-QAM at -100 dB rad^2/Hz and up to 1024-QAM at -110 dB. At 4096-QAM it needs oscillators near -110 dB, where it loses 0.75 dB. At -100 dB the smoothed error of about 1.1 degrees is more than the 0.6 degree that a 4096-QAM corner point tolerates.

KA 1 cuts the smoothed error at 4-QAM to 64-QAM by a tenth to a quarter, because the forward state now averages the estimates, and this is worth up to 0.02 dB. Near the phase-noise edge it costs: 0.02 dB at 256-QAM and -100 dB, and 0.47 dB at 1024-QAM and -100 dB, which lies 3 dB beyond that mode's edge (run model-limits).

The 4-QAM points clip 0.09% of the parts in the front end, because the noise at 11.8 dB reaches full scale. The genie sees the same clipping, so it costs nothing relative to it. No coefficient of `W` saturated.

## 2048-QAM

The square-QAM formula does not hold for the cross, so the operating point
of 2048-QAM comes from the model itself. `ser_2048.txt` is the scan that the
target now adds, AWGN alone on the same channel (no Wiener noise, no floor),
10^7 vectors (4 x 10^7 symbols) per point, 0.1 dB apart:

```
run_ser vectors=10000000 first=7 last=7 wiener=-400 snr=40.0,40.1,40.2,40.3,40.4,40.5,40.6,40.7,40.8
```

| Es/N0 | nearest-neighbour estimate | genie SER | receiver SER |
|---|---|---|---|
| 40.3 dB | 1.107e-4 | 1.259e-4 | 1.289e-4 |
| 40.4 dB | 0.907e-4 | 1.045e-4 | 1.066e-4 |
| 40.5 dB | 0.740e-4 | 0.860e-4 | 0.875e-4 |

The genie, the final path with the true phases, crosses 10^-4 between 40.4
and 40.5 dB, at about 40.42 dB on a log scale, so the operating point is
40.4 dB (`operating_snr` in `model/tools/harness.cpp`), rounded to 0.1 dB as
for the square modes. The nearest-neighbour estimate with 3.906 neighbours
on average, which the theory column prints for the cross, gives 10^-4 at
40.35 dB. The genie runs 15% above it at every point, about 0.07 dB, against
1.16e-4 at the 4096-QAM point. Every point has about 4,000 genie errors, so
the steps of about 20% between points are well resolved.

The 2048-QAM rows of `ser.txt` run at 40.4 dB. The square modes' rows did
not change with the mode table, so neither did their draws and noise.

| QAM | Wiener at 100 kHz | Es/N0 | genie SER | receiver SER | loss | rms d | rms t0 |
|---|---|---|---|---|---|---|---|
| 2048 | none | 40.4 dB | 1.08e-4 | 1.11e-4 | 0.10 dB | 0.03 | 0.03 |
| 2048 | -110 dB | 40.4 dB | 1.06e-4 | 1.99e-4 | 0.41 dB | 0.14 | 0.14 |
| 2048 | -100 dB | 40.4 dB | 1.08e-4 | 4.83e-2 | fails | 0.45 | 0.72 |

The loss is taken against the nearest-neighbour estimate, so 0.07 dB of it
is the genie's own offset. No point slipped or marked an output invalid. At
-110 dB rad^2/Hz 2048-QAM loses 0.41 dB, between 1024-QAM (0.20 dB) and
4096-QAM (0.75 dB), and at -100 dB it fails like 4096-QAM. The provisional
gains (KA 1, KB 7) give 1.94e-4 at -110 dB and slip at -100 dB (30,934
sub-block centres over 30 degrees).

## Results with the provisional gains KA 1, KB 7

| QAM | Wiener at 100 kHz | receiver SER | loop | at U 128 |
|---|---|---|---|---|
| 256 | -110 dB | 1.24e-4 | locked | locked |
| 256 | -100 dB | 1.40e-4 | locked | 14450 sub-blocks over 30 degrees |
| 1024 | -110 dB | 1.40e-4 | locked | locked |
| 1024 | -100 dB | 9.93e-1 | slipped | slipped |
| 4096 | -110 dB | 4.23e-4 | locked | slipped |

The target runs these at the model's U, now 96. There the provisional gains slip only at 1024-QAM and 2048-QAM with -100 dB, where KA 1, KB 11 holds lock. The last column is the earlier run at U 128, where they also slipped at 256-QAM with -100 dB and at 4096-QAM with -110 dB. After a slip the loop holds a wrong angle and the wrong labels stay marked valid until the end of the run. The gain choice is recorded in the gains run, whose step response at KB 7 overshoots by 14 degrees.

## Not run

Cross-polar discrimination and spacing error were held at 25 dB and the optimum. The -90 dB level and mode changes were not run here. Acquisition was not in the loop, so the runs say nothing about the per-frame pilot check that should catch a slip.
