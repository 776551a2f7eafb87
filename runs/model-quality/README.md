# Signal-quality figures against the channel's and the effective Es/N0

The final path sums, per stream and frame, the clipped squared error of every data symbol against its decision (3875 symbols) and of every known symbol from offset 64 on against its known point (157 symbols). The controller turns a sum into Es/N0 = 10 log10(Es_mode x 65536 x count / sum). We ran the bit-exact model over the channel model to see how well these two figures follow what the slicer actually sees, and to check the bar that the data figure lies within 0.5 dB of the effective Es/N0 from the operating point upwards in every mode.

The effective Es/N0 is taken from the same final path in the model: the unclipped error of each data symbol's slicer input against the point that was sent, summed over the frame's 3875 data symbols per stream and put through the same formula. It contains the noise, the loop's residual phase error and the rounding of the datapath, but no decision error and no clip.

## What was run

```
make run-quality
```

This runs `run_quality threads=4` and writes `quality.txt`. Every mode from 4-QAM to 4096-QAM and 2048-QAM runs from 6 dB below its operating point to 10 dB above it in 1 dB steps, once in AWGN (no Wiener noise and no floor) and once at the highest phase-noise level that the mode holds in the operating-limits runs (-83, -84, -90, -97, -103 and -110 dB rad^2/Hz at 100 kHz for 4- to 4096-QAM, -106 dB for 2048-QAM) with the -135 dB floor. The operating points are those of the error-rate runs (11.8, 19.0, 25.3, 31.4, 37.5 and 43.5 dB, and 40.4 dB for 2048-QAM). The channel is that of the limits runs: optimum spacing, 25 dB XPD and oscillator offsets of +12, -7, +20 and -15 kHz. The loop starts from the true phases at the first vector with `W` from the known channel, at product size (N 4096, L 32, D 256).

Each point runs 4 seeds (100 + mode + 16 k for k = 0 to 3, as in the limits runs) of 16 reported frames after the start frame, which never reports. With four streams that makes 256 figures per point, each over one frame of one stream. The table gives their mean. The spread of one figure is 0.06 to 0.14 dB for the data and effective figures and 0.31 to 0.45 dB for the known figure, as its 157 symbols predict (0.35 dB). The 238 points took 49 s on 4 threads (2 min 41 s of CPU time).

## Result

The bar holds in every mode, in AWGN and at the limit. From the operating point upwards the data figure reads the effective figure to within 0.005 dB on average, and no single report of a stream and frame is more than 0.02 dB off:

```
4096   -110   +0.0   43.5  42.90  0.07  42.90  0.07  42.11  0.36  +0.00  +0.02  -0.79  4.04e-04  256     0 holds
1024   -103  +10.0   47.5  45.54  0.09  45.54  0.09  43.48  0.45  +0.00  +0.00  -2.06  0.00e+00  256     0 holds
0 of 238 points missed the bar or gave no report (0 without a report)
```

A decision is the nearest point and the clip only shortens an error, so the data sum can never exceed the effective one, and the two differ only by decision errors and clipped parts. At the operating point about one symbol in 10^4 is wrong, and at 511 (two levels) a part clips only far out in the noise tail, so neither moves the sum.

Below the operating point the data figure reads high, because a wrong decision replaces the error by the distance to a nearer point. The bias is below 0.1 dB down to 3 dB below the operating point in every mode and condition, 0.21 to 0.40 dB at 5 dB below, and 0.37 to 0.71 dB at 6 dB below, where the symbol error rate is 5 to 10%. So the data figure is good to 0.5 dB down to 5 dB below the operating point. At 6 dB below it still rises monotonically with the Es/N0, but it misses by up to 0.71 dB on average and 1.15 dB in the worst report (1024-QAM at -103 dB).

The known figure has no decision errors. In AWGN it reads the effective figure to within -0.03 to +0.08 dB at every step, 6 dB below the operating point included, so it stays useful as far down as we ran, at the price of its 0.35 dB spread per report. With phase noise it reads low against the effective figure, because the known points sit at the corner of the constellation (an energy ratio of 1.0 to 2.9 over the mean), where a phase error costs more than on the average point. The shortfall grows with the Es/N0 and the constellation, from -0.04 dB (4-QAM) to -0.79 dB (4096-QAM) at the operating points and up to -2.94 dB at 10 dB above the operating point in 4096-QAM. The known figure therefore tells the controller the noise well below the operating point, but under phase noise it understates the slicer's Es/N0 near the top of each mode.

Phase noise puts a ceiling on the effective figure. Taking the loop's error as a power added to the channel's noise, the highest step of each mode gives:

| QAM | level | channel Es/N0 | effective Es/N0 | ceiling |
|---|---|---|---|---|
| 4 | -83 dB | 21.8 dB | 21.51 dB | 33.3 dB |
| 16 | -84 dB | 29.0 dB | 27.89 dB | 34.3 dB |
| 64 | -90 dB | 35.3 dB | 34.09 dB | 40.3 dB |
| 256 | -97 dB | 41.4 dB | 40.18 dB | 46.3 dB |
| 1024 | -103 dB | 47.5 dB | 45.54 dB | 49.9 dB |
| 2048 | -106 dB | 50.4 dB | 47.64 dB | 50.9 dB |
| 4096 | -110 dB | 53.5 dB | 49.58 dB | 51.8 dB |

For 1024-QAM at -103 dB rad^2/Hz the loss of 0.30 dB in the limits table suggests a ceiling near 49 dB, and the run gives 49.9 dB, so at 47.5 dB of channel Es/N0 the effective and data figures read 45.54 dB, 2.0 dB below the channel. Even in AWGN the effective figure falls below the channel's at the top of the large modes (4096-QAM at 53.5 dB reads 52.86 dB), from the loop's residual error and the rounding of the datapath.

## Figures per mode

The channel column is the Es/N0 set in the channel model. The first group of figures is in AWGN, the second at the mode's phase-noise limit. All figures are in dB. `quality.txt` also has the spreads, the worst single report, the known figure minus the effective one, the symbol error rate and the run breaks of every point.

### 4-QAM, operating point 11.8 dB, limit -83 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 5.8 | 5.89 | 6.26 | 5.87 | +0.37 | 5.86 | 6.23 | 5.84 | +0.37 |
| -5 | 6.8 | 6.87 | 7.08 | 6.84 | +0.21 | 6.84 | 7.05 | 6.82 | +0.22 |
| -4 | 7.8 | 7.84 | 7.95 | 7.81 | +0.11 | 7.82 | 7.93 | 7.79 | +0.11 |
| -3 | 8.8 | 8.83 | 8.88 | 8.80 | +0.05 | 8.81 | 8.85 | 8.78 | +0.05 |
| -2 | 9.8 | 9.82 | 9.83 | 9.79 | +0.02 | 9.79 | 9.81 | 9.76 | +0.02 |
| -1 | 10.8 | 10.81 | 10.81 | 10.78 | +0.00 | 10.78 | 10.79 | 10.75 | +0.00 |
| +0 | 11.8 | 11.80 | 11.80 | 11.77 | +0.00 | 11.77 | 11.77 | 11.74 | +0.00 |
| +1 | 12.8 | 12.80 | 12.80 | 12.77 | +0.00 | 12.76 | 12.76 | 12.72 | +0.00 |
| +2 | 13.8 | 13.80 | 13.80 | 13.77 | +0.00 | 13.75 | 13.75 | 13.71 | +0.00 |
| +3 | 14.8 | 14.80 | 14.80 | 14.76 | +0.00 | 14.74 | 14.74 | 14.70 | +0.00 |
| +4 | 15.8 | 15.80 | 15.80 | 15.76 | +0.00 | 15.72 | 15.72 | 15.68 | +0.00 |
| +5 | 16.8 | 16.80 | 16.80 | 16.76 | +0.00 | 16.70 | 16.70 | 16.66 | +0.00 |
| +6 | 17.8 | 17.80 | 17.80 | 17.76 | +0.00 | 17.68 | 17.68 | 17.63 | +0.00 |
| +7 | 18.8 | 18.80 | 18.80 | 18.76 | +0.00 | 18.65 | 18.65 | 18.60 | +0.00 |
| +8 | 19.8 | 19.80 | 19.80 | 19.76 | +0.00 | 19.61 | 19.61 | 19.56 | +0.00 |
| +9 | 20.8 | 20.80 | 20.80 | 20.76 | +0.00 | 20.56 | 20.56 | 20.51 | +0.00 |
| +10 | 21.8 | 21.79 | 21.79 | 21.76 | +0.00 | 21.51 | 21.51 | 21.45 | +0.00 |

### 16-QAM, operating point 19.0 dB, limit -84 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 13.0 | 12.98 | 13.47 | 12.99 | +0.50 | 12.79 | 13.33 | 12.71 | +0.55 |
| -5 | 14.0 | 13.98 | 14.26 | 13.99 | +0.28 | 13.83 | 14.14 | 13.76 | +0.31 |
| -4 | 15.0 | 14.99 | 15.13 | 14.99 | +0.14 | 14.86 | 15.01 | 14.79 | +0.15 |
| -3 | 16.0 | 15.99 | 16.05 | 15.99 | +0.06 | 15.87 | 15.94 | 15.80 | +0.06 |
| -2 | 17.0 | 16.99 | 17.01 | 16.99 | +0.02 | 16.88 | 16.90 | 16.79 | +0.02 |
| -1 | 18.0 | 17.99 | 18.00 | 17.99 | +0.01 | 17.87 | 17.87 | 17.77 | +0.01 |
| +0 | 19.0 | 18.99 | 18.99 | 18.99 | +0.00 | 18.85 | 18.85 | 18.74 | +0.00 |
| +1 | 20.0 | 19.99 | 19.99 | 19.99 | +0.00 | 19.82 | 19.82 | 19.69 | +0.00 |
| +2 | 21.0 | 20.99 | 20.99 | 20.99 | +0.00 | 20.79 | 20.79 | 20.62 | +0.00 |
| +3 | 22.0 | 21.99 | 21.99 | 21.99 | +0.00 | 21.74 | 21.74 | 21.54 | +0.00 |
| +4 | 23.0 | 22.99 | 22.99 | 22.99 | +0.00 | 22.68 | 22.68 | 22.43 | +0.00 |
| +5 | 24.0 | 23.99 | 23.99 | 23.99 | +0.00 | 23.61 | 23.61 | 23.30 | +0.00 |
| +6 | 25.0 | 24.99 | 24.99 | 24.99 | +0.00 | 24.51 | 24.51 | 24.14 | +0.00 |
| +7 | 26.0 | 25.99 | 25.99 | 25.99 | +0.00 | 25.40 | 25.40 | 24.95 | +0.00 |
| +8 | 27.0 | 26.99 | 26.99 | 26.99 | +0.00 | 26.26 | 26.26 | 25.72 | +0.00 |
| +9 | 28.0 | 27.99 | 27.99 | 27.99 | +0.00 | 27.09 | 27.09 | 26.44 | +0.00 |
| +10 | 29.0 | 28.99 | 28.99 | 28.99 | +0.00 | 27.89 | 27.89 | 27.12 | +0.00 |

### 64-QAM, operating point 25.3 dB, limit -90 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 19.3 | 19.29 | 19.84 | 19.33 | +0.56 | 19.07 | 19.70 | 18.93 | +0.63 |
| -5 | 20.3 | 20.29 | 20.60 | 20.33 | +0.31 | 20.12 | 20.47 | 20.00 | +0.35 |
| -4 | 21.3 | 21.30 | 21.44 | 21.33 | +0.15 | 21.15 | 21.32 | 21.04 | +0.17 |
| -3 | 22.3 | 22.30 | 22.36 | 22.33 | +0.06 | 22.17 | 22.24 | 22.06 | +0.07 |
| -2 | 23.3 | 23.30 | 23.32 | 23.33 | +0.02 | 23.17 | 23.20 | 23.05 | +0.02 |
| -1 | 24.3 | 24.30 | 24.31 | 24.33 | +0.00 | 24.16 | 24.17 | 24.01 | +0.01 |
| +0 | 25.3 | 25.30 | 25.30 | 25.33 | +0.00 | 25.14 | 25.15 | 24.96 | +0.00 |
| +1 | 26.3 | 26.30 | 26.30 | 26.33 | +0.00 | 26.12 | 26.12 | 25.89 | +0.00 |
| +2 | 27.3 | 27.30 | 27.30 | 27.33 | +0.00 | 27.08 | 27.08 | 26.79 | +0.00 |
| +3 | 28.3 | 28.30 | 28.30 | 28.33 | +0.00 | 28.02 | 28.02 | 27.68 | +0.00 |
| +4 | 29.3 | 29.30 | 29.30 | 29.33 | +0.00 | 28.96 | 28.96 | 28.53 | +0.00 |
| +5 | 30.3 | 30.30 | 30.30 | 30.33 | +0.00 | 29.88 | 29.88 | 29.35 | +0.00 |
| +6 | 31.3 | 31.30 | 31.30 | 31.33 | +0.00 | 30.78 | 30.78 | 30.13 | +0.00 |
| +7 | 32.3 | 32.30 | 32.30 | 32.33 | +0.00 | 31.65 | 31.65 | 30.87 | +0.00 |
| +8 | 33.3 | 33.30 | 33.30 | 33.32 | +0.00 | 32.50 | 32.50 | 31.56 | +0.00 |
| +9 | 34.3 | 34.29 | 34.29 | 34.32 | +0.00 | 33.32 | 33.32 | 32.21 | +0.00 |
| +10 | 35.3 | 35.29 | 35.29 | 35.32 | +0.00 | 34.09 | 34.09 | 32.79 | +0.00 |

### 256-QAM, operating point 31.4 dB, limit -97 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 25.4 | 25.38 | 25.97 | 25.43 | +0.59 | 25.21 | 25.86 | 25.05 | +0.65 |
| -5 | 26.4 | 26.39 | 26.72 | 26.43 | +0.33 | 26.25 | 26.60 | 26.11 | +0.36 |
| -4 | 27.4 | 27.39 | 27.55 | 27.43 | +0.16 | 27.27 | 27.45 | 27.15 | +0.17 |
| -3 | 28.4 | 28.40 | 28.46 | 28.43 | +0.06 | 28.29 | 28.36 | 28.16 | +0.07 |
| -2 | 29.4 | 29.40 | 29.42 | 29.43 | +0.02 | 29.28 | 29.31 | 29.14 | +0.02 |
| -1 | 30.4 | 30.40 | 30.40 | 30.43 | +0.01 | 30.27 | 30.28 | 30.10 | +0.01 |
| +0 | 31.4 | 31.40 | 31.40 | 31.43 | +0.00 | 31.25 | 31.25 | 31.04 | +0.00 |
| +1 | 32.4 | 32.40 | 32.40 | 32.43 | +0.00 | 32.22 | 32.22 | 31.95 | +0.00 |
| +2 | 33.4 | 33.39 | 33.39 | 33.43 | +0.00 | 33.18 | 33.18 | 32.85 | +0.00 |
| +3 | 34.4 | 34.39 | 34.39 | 34.43 | +0.00 | 34.13 | 34.13 | 33.71 | +0.00 |
| +4 | 35.4 | 35.39 | 35.39 | 35.43 | +0.00 | 35.06 | 35.06 | 34.54 | +0.00 |
| +5 | 36.4 | 36.39 | 36.39 | 36.42 | +0.00 | 35.98 | 35.98 | 35.35 | +0.00 |
| +6 | 37.4 | 37.39 | 37.39 | 37.42 | +0.00 | 36.87 | 36.87 | 36.11 | +0.00 |
| +7 | 38.4 | 38.38 | 38.38 | 38.42 | +0.00 | 37.75 | 37.75 | 36.83 | +0.00 |
| +8 | 39.4 | 39.38 | 39.38 | 39.41 | +0.00 | 38.59 | 38.59 | 37.49 | +0.00 |
| +9 | 40.4 | 40.37 | 40.37 | 40.41 | +0.00 | 39.41 | 39.41 | 38.11 | +0.00 |
| +10 | 41.4 | 41.36 | 41.36 | 41.39 | +0.00 | 40.18 | 40.18 | 38.67 | +0.00 |

### 1024-QAM, operating point 37.5 dB, limit -103 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 31.5 | 31.48 | 32.07 | 31.56 | +0.59 | 31.25 | 31.93 | 31.05 | +0.67 |
| -5 | 32.5 | 32.48 | 32.81 | 32.56 | +0.32 | 32.29 | 32.66 | 32.12 | +0.37 |
| -4 | 33.5 | 33.49 | 33.64 | 33.56 | +0.16 | 33.32 | 33.50 | 33.15 | +0.18 |
| -3 | 34.5 | 34.49 | 34.55 | 34.56 | +0.06 | 34.32 | 34.40 | 34.15 | +0.07 |
| -2 | 35.5 | 35.49 | 35.51 | 35.56 | +0.02 | 35.31 | 35.34 | 35.10 | +0.03 |
| -1 | 36.5 | 36.49 | 36.49 | 36.55 | +0.01 | 36.28 | 36.29 | 36.02 | +0.01 |
| +0 | 37.5 | 37.48 | 37.48 | 37.55 | +0.00 | 37.24 | 37.24 | 36.91 | +0.00 |
| +1 | 38.5 | 38.48 | 38.48 | 38.55 | +0.00 | 38.19 | 38.19 | 37.78 | +0.00 |
| +2 | 39.5 | 39.47 | 39.47 | 39.54 | +0.00 | 39.12 | 39.12 | 38.60 | +0.00 |
| +3 | 40.5 | 40.47 | 40.47 | 40.53 | +0.00 | 40.03 | 40.03 | 39.38 | +0.00 |
| +4 | 41.5 | 41.46 | 41.46 | 41.52 | +0.00 | 40.91 | 40.91 | 40.13 | +0.00 |
| +5 | 42.5 | 42.45 | 42.45 | 42.51 | +0.00 | 41.78 | 41.78 | 40.82 | +0.00 |
| +6 | 43.5 | 43.43 | 43.43 | 43.50 | +0.00 | 42.61 | 42.61 | 41.47 | +0.00 |
| +7 | 44.5 | 44.42 | 44.42 | 44.47 | +0.00 | 43.40 | 43.40 | 42.06 | +0.00 |
| +8 | 45.5 | 45.39 | 45.39 | 45.46 | +0.00 | 44.16 | 44.16 | 42.59 | +0.00 |
| +9 | 46.5 | 46.37 | 46.37 | 46.42 | +0.00 | 44.87 | 44.87 | 43.06 | +0.00 |
| +10 | 47.5 | 47.33 | 47.33 | 47.39 | +0.00 | 45.54 | 45.54 | 43.48 | +0.00 |

### 4096-QAM, operating point 43.5 dB, limit -110 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 37.5 | 37.47 | 38.08 | 37.53 | +0.61 | 37.19 | 37.90 | 36.85 | +0.71 |
| -5 | 38.5 | 38.47 | 38.81 | 38.53 | +0.34 | 38.20 | 38.60 | 37.86 | +0.40 |
| -4 | 39.5 | 39.47 | 39.63 | 39.52 | +0.16 | 39.19 | 39.39 | 38.81 | +0.20 |
| -3 | 40.5 | 40.47 | 40.53 | 40.52 | +0.07 | 40.15 | 40.24 | 39.70 | +0.09 |
| -2 | 41.5 | 41.46 | 41.48 | 41.51 | +0.02 | 41.09 | 41.12 | 40.55 | +0.04 |
| -1 | 42.5 | 42.45 | 42.46 | 42.49 | +0.01 | 42.00 | 42.02 | 41.35 | +0.01 |
| +0 | 43.5 | 43.44 | 43.44 | 43.48 | +0.00 | 42.90 | 42.90 | 42.11 | +0.00 |
| +1 | 44.5 | 44.42 | 44.42 | 44.47 | +0.00 | 43.76 | 43.76 | 42.81 | +0.00 |
| +2 | 45.5 | 45.40 | 45.40 | 45.44 | +0.00 | 44.59 | 44.59 | 43.45 | +0.00 |
| +3 | 46.5 | 46.37 | 46.37 | 46.40 | +0.00 | 45.38 | 45.38 | 44.05 | +0.00 |
| +4 | 47.5 | 47.33 | 47.33 | 47.37 | +0.00 | 46.13 | 46.13 | 44.58 | +0.00 |
| +5 | 48.5 | 48.29 | 48.29 | 48.33 | +0.00 | 46.84 | 46.84 | 45.05 | +0.00 |
| +6 | 49.5 | 49.23 | 49.23 | 49.27 | +0.00 | 47.50 | 47.50 | 45.47 | +0.00 |
| +7 | 50.5 | 50.17 | 50.17 | 50.20 | +0.00 | 48.10 | 48.10 | 45.84 | +0.00 |
| +8 | 51.5 | 51.08 | 51.08 | 51.11 | +0.00 | 48.65 | 48.65 | 46.15 | +0.00 |
| +9 | 52.5 | 51.98 | 51.98 | 52.01 | +0.00 | 49.14 | 49.14 | 46.41 | +0.00 |
| +10 | 53.5 | 52.86 | 52.86 | 52.87 | +0.00 | 49.58 | 49.58 | 46.64 | +0.00 |

### 2048-QAM, operating point 40.4 dB, limit -106 dB rad^2/Hz

| step | channel | effective, AWGN | data | known | data - effective | effective, at the limit | data | known | data - effective |
|---|---|---|---|---|---|---|---|---|---|
| -6 | 34.4 | 34.37 | 34.96 | 34.42 | +0.59 | 34.12 | 34.80 | 33.93 | +0.68 |
| -5 | 35.4 | 35.37 | 35.70 | 35.42 | +0.32 | 35.14 | 35.52 | 34.96 | +0.38 |
| -4 | 36.4 | 36.37 | 36.53 | 36.42 | +0.15 | 36.16 | 36.34 | 35.98 | +0.18 |
| -3 | 37.4 | 37.37 | 37.44 | 37.41 | +0.06 | 37.15 | 37.23 | 36.95 | +0.08 |
| -2 | 38.4 | 38.37 | 38.39 | 38.41 | +0.02 | 38.12 | 38.15 | 37.88 | +0.03 |
| -1 | 39.4 | 39.37 | 39.37 | 39.40 | +0.00 | 39.08 | 39.08 | 38.78 | +0.01 |
| +0 | 40.4 | 40.36 | 40.36 | 40.39 | +0.00 | 40.01 | 40.01 | 39.64 | +0.00 |
| +1 | 41.4 | 41.35 | 41.35 | 41.37 | +0.00 | 40.92 | 40.92 | 40.47 | +0.00 |
| +2 | 42.4 | 42.34 | 42.34 | 42.37 | +0.00 | 41.82 | 41.82 | 41.26 | +0.00 |
| +3 | 43.4 | 43.32 | 43.32 | 43.35 | +0.00 | 42.68 | 42.68 | 42.01 | +0.00 |
| +4 | 44.4 | 44.30 | 44.30 | 44.33 | +0.00 | 43.52 | 43.52 | 42.71 | +0.00 |
| +5 | 45.4 | 45.27 | 45.27 | 45.30 | +0.00 | 44.32 | 44.32 | 43.37 | +0.00 |
| +6 | 46.4 | 46.24 | 46.24 | 46.26 | +0.00 | 45.08 | 45.08 | 43.96 | +0.00 |
| +7 | 47.4 | 47.20 | 47.20 | 47.23 | +0.00 | 45.80 | 45.80 | 44.50 | +0.00 |
| +8 | 48.4 | 48.16 | 48.16 | 48.18 | +0.00 | 46.47 | 46.47 | 44.99 | +0.00 |
| +9 | 49.4 | 49.09 | 49.09 | 49.12 | +0.00 | 47.08 | 47.08 | 45.41 | +0.00 |
| +10 | 50.4 | 50.02 | 50.02 | 50.05 | +0.00 | 47.64 | 47.64 | 45.78 | +0.00 |

## Notes and what was not run

At the phase-noise limit and low Es/N0 the pilot check breaks the run now and then, and a frame cut short gives no report. 2048-QAM at -106 dB and 6 dB below its operating point had 36 breaks and gave 120 of the 256 figures, 16-QAM at -84 dB 11 breaks and 220 figures. Every other point gave at least 192, and every point at or above the operating point gave all 256.

The loop started from the true phases with `W` from the known channel throughout. No run started from acquisition, none used a `W` from the pilot report, and only the highest phase-noise level that each mode holds was run besides AWGN. The steps are 1 dB apart, so the depth to which each figure stays useful is known to 1 dB. The formula is the one given to the controller, with the fixed counts of a product-size frame.
