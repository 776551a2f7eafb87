# Operating limits: phase noise, pull-in and polarization twist

We ran the fixed-point receiver model at the gains of the design (KA 1, KB 11, U 96, KSA 1, KSB 11), on the tree with KA = 1, pilot training for 32 sub-blocks after every load and the pilot agreement check of the tentative path (run model-tracking), to find how much oscillator phase noise each slicer mode tracks, which frequency offsets acquisition and the loop pull in, and how far the polarizations may be twisted. Every point runs at the Es/N0 at which square QAM gives a symbol error rate of 10^-4 in AWGN, as in the error-rate run, with a -135 dB rad^2/Hz floor on every oscillator. Beside the receiver, the same symbols are sliced by the final path with the true phases, and the loss is the Es/N0 that the AWGN curve needs for the known-phase receiver's error rate minus what it needs for the receiver's.

A run fails on a slip or a lost block. A slip is a sub-block centre at which any of `d`, `t0`, `t1` in the tentative path is more than 30 degrees from the truth. A lost block is a block whose valid labels carry 50 errors or more, against about 1.6 at 10^-4 in the 15,500 labels of a block. The lost block is what catches the large constellations, whose loop never strays 30 degrees but stops following the decisions.

```
make -j4 run-limits
```

The target writes every file here except the `ka0_*` and `r11_*` files. The pull-in and twist files took 2 minutes with `make -j5 limit-pullin-alternate limit-pullin-common limit-twist-both limit-twist-one limit-twist-tracking` on a shared machine, and the phase-noise files with the twist tracking files 21 minutes with `make -j3 limit-noise-1 ... limit-noise-6 limit-noise-edge-1 limit-twist-corner limit-twist-tracking`. The `r11_*` files are the runs of release 1.1, before pilot training and the pilot check, and the `ka0_*` files the runs of the tree before that with KA = 0. The chain files (`chains_*.txt`, `ka0_chains_*.txt`) belong to the KA study below and were not run again.

A genie-start run now counts slips in its start frame apart ("slips in the start frame" in the verdict), because that frame never leaves valid and the loop trains there on the pilots alone, where a single sub-block now and then throws it some 60 degrees before it pulls back. Counted as before, they would fail one 16-QAM run (seed 166) at every level from -110 to -90 dB, so that 16-QAM would hold no level, and in `twist_tracking.txt` one to three 4-QAM runs at each angle from 45 to 90 degrees and one 16-QAM run at 0 to 30 degrees. No run slips after its start frame at any level that holds.

The files other than the `ka0_*`, `r11_*` and chain files were run again on the tree of run model-tracking-2.1, whose pilot check counts the last window of the frame before and holds 4-QAM to a 14-degree steady limit, and whose frame sync rejects a start on the edge of its fine span (`make -j6 run-limits`, 17 minutes). That record gives the before-and-after tables. No acquired run now leaves a block of 50 wrong labels or more valid, and the phase-noise limits are unchanged.

`ka0_noise_scan.txt` is the one-seed scan at 5 dB steps (`run_limits sweep=noise KA=0 first=m last=m seeds=1 vectors=1000000 wiener=-120,-115,...,-60`) that placed the levels of the noise files.

## Why KA = 1

The design first had KA = 0, where the predictor phase is the last estimate. An estimate takes effect U + L = 4 sub-blocks after its own, so sub-blocks k, k + 4, k + 8 then form one chain, and the four chains share only the frequency term. One chain can hold a false lock of the decision-directed error, where the single pilot vector of its sub-block is outvoted by the 31 data symbols, and the other chains do not pull it out. `ka0_chains_256qam.txt` shows it for the two runs that failed at 256-QAM and 10 kHz (mean error by chain 0.38, 0.38, 0.39 and 3.64 degrees), and `ka0_chains_16qam.txt` a quarter turn at 16-QAM and 200 kHz (1.59, 1.58, 1.59 and 91.20 degrees). With KA = 0 acquisition failed some runs even at 0 Hz at 4-QAM, 1024-QAM and 4096-QAM.

With KA = 1 the predictor phase averages each estimate with the prediction, which couples the chains. The same runs gave equal chains (`chains_256qam.txt`, 0.33 to 0.36 degrees in every chain, and `chains_16qam.txt`, 0.64 to 0.80 degrees), and every run from 16-QAM to 4096-QAM pulls in at 0 Hz. The cost is 1 dB of phase-noise tolerance at 4-QAM, 256-QAM and 4096-QAM and 0.05 to 0.07 dB more loss at the edges of 16-QAM, 64-QAM and 1024-QAM.

The table compares the two trees as they were, KA 1 being release 1.1 (`r11_*` files), before pilot training and the pilot check.

| QAM | phase noise held, KA 0 | KA 1 | pull-in, alternate, KA 0 | KA 1 | twist, both antennas, KA 0 | KA 1 | runs pulled in at 0 Hz, KA 0 | KA 1 |
|---|---|---|---|---|---|---|---|---|
| 4 | -82 dB | -83 dB | none | none | none | none | 4 of 8 | 6 of 8 |
| 16 | -84 dB | -84 dB | 100 kHz | 200 kHz | 15 degrees | 30 degrees | 8 of 8 | 8 of 8 |
| 64 | -90 dB | -90 dB | 10 kHz | 200 kHz | none | 45 degrees | 8 of 8 | 8 of 8 |
| 256 | -96 dB | -97 dB | 0 Hz | 100 kHz | none | 75 degrees | 8 of 8 | 8 of 8 |
| 1024 | -103 dB | -103 dB | none | 200 kHz | none | 75 degrees | 7 of 8 | 8 of 8 |
| 4096 | -109 dB | -110 dB | none | 200 kHz | none | 75 degrees | 6 of 8 | 8 of 8 |

## Phase noise

The loop starts from the true phases with `W` from the known channel, as in the error-rate run, and the oscillators carry +12, -7, +20 and -15 kHz. Every level ran 8 seeds of 2.5 x 10^6 vectors each, 2 x 10^7 vectors or 250 ms per level (`noise_mode1.txt` to `noise_mode6.txt`, `noise_mode1_edge.txt`).

| QAM | Es/N0 | highest level held | loss there | worst block there | loss at -110 dB | next level | runs failing there | held at KA 0 (loss there) |
|---|---|---|---|---|---|---|---|---|
| 4 | 11.8 dB | -83 dB | 0.06 dB | 8 | 0.01 dB | -82 dB | 1 of 8, 1 slip | -82 dB (0.06 dB) |
| 16 | 19.0 dB | -84 dB | 0.18 dB | 9 | 0.01 dB | -83 dB | 1 of 8, 1 lost block | -84 dB (0.13 dB) |
| 64 | 25.3 dB | -90 dB | 0.21 dB | 39 | 0.02 dB | -89 dB | 4 of 8, 7 lost blocks | -90 dB (0.14 dB) |
| 256 | 31.4 dB | -97 dB | 0.19 dB | 46 | 0.05 dB | -96 dB | 3 of 8, 3 lost blocks | -96 dB (0.18 dB) |
| 1024 | 37.5 dB | -103 dB | 0.30 dB | 33 | 0.16 dB | -102 dB | 3 of 8, 4 lost blocks | -103 dB (0.25 dB) |
| 4096 | 43.5 dB | -110 dB | 0.65 dB | 18 | 0.65 dB | -109 dB | 1 of 8, 1 lost block | -109 dB (0.65 dB) |

Pilot training and the pilot check left every level held, every loss and every failing count at the edge as they were in release 1.1 (`r11_noise_*.txt`), while the worst block at the limit moved from 35 to 33 at 1024-QAM and from 17 to 18 at 4096-QAM. Beyond the limits the check holds blocks invalid that the loop tracked badly, so those levels lose fewer blocks than before (16-QAM at -82 dB: 412 against 1,506 wrong labels in the worst block).

Every level below the one held also held. The 4096-QAM file now runs from -116 dB, and every level from -116 to -110 dB holds with a worst block of 14 to 18 and a loss of 0.56 to 0.65 dB. Its one lost block at -109 dB has no wrong label with the true phases and 5 when the loop takes the sent points as its decisions (run model-tracking-2.1), so it is the tentative slicer's errors feeding the loop. The failures at the edge are marginal: the one lost block of 4096-QAM at -109 dB has 51 errors, and the 4-QAM run at -82 dB slips once. One dB further out most seeds fail:

```
4096 -108.0   all          75401920  4.912e-04  1.214e-04    0.78      0     6    199     0      0      0      0 FAILS (5 of 8 runs fail, rms d 0.151 deg)
256  -95.0    all          75343516  2.547e-04  1.133e-04    0.43      0    14    331     0      0      0      0 FAILS (8 of 8 runs fail, rms d 0.376 deg)
```

At 4-QAM the loop slips first, and at 16-QAM and above it loses blocks without a slip. At low noise KA = 1 tracks better, because the forward state now averages. The smoothed error of `d` at 4-QAM and -110 dB is 0.85 degree, against 1.10 degrees with KA = 0. The limit holds for the stated 2 x 10^7 vectors per level. A longer run can only move it down.

## Pull-in

Here acquisition starts the loop, composed with the receiver as in the datapath (`ReceiveProcessor`), with `W` and the reference angles from the known channel at zero loop phases. The links pair at a seeded point of a frame, and each run lasts 24 frames at -110 dB rad^2/Hz. Each oscillator has an offset of size F in one of two patterns over (receive 0, receive 1, transmit 0, transmit 1):

* `alternate` (+F, -F, +F, -F) turns paths (0, 0) and (1, 1) against each other by 4F, the widest spread between paths that offsets of at most F can give, and moves `d` and `t1` by 2F, the largest tracked frequency.
* `common` (F, F, F, F) turns all four paths together by 2F.

A run pulls in when no new search starts and, from the second block after the last loop start on, at least eight blocks leave valid in full with no slip and no lost block. Reloads by the per-frame check are allowed. It is clean when, besides, the loop started once, never slipped and the first valid block was not lost. Each point has 8 seeds at 0, 10, 20, 50, 100, 200 and 500 kHz (`pullin_alternate.txt`, `pullin_common.txt`). The column `disagr` counts the frames that the pilot check closed as disagreeing, and a verdict names the first valid block when it came later than the block after the start.

| QAM | largest offset with 8 of 8 pulled in, alternate | common | first valid block lost, alternate, at the offsets pulled in | release 1.1: alternate, common | release 1.1: first valid block lost |
|---|---|---|---|---|---|
| 4 | 500 kHz | 200 kHz (0 of 8 at 500 kHz) | 0 of 56 | none, none (6 of 8 at 0 Hz) | 0 |
| 16 | 500 kHz | 200 kHz | 0 of 56 | 200 kHz, 200 kHz | 0 of 48 |
| 64 | 200 kHz (7 of 8 at 500 kHz) | 200 kHz | 0 of 48 | 200 kHz, 200 kHz | 2 of 48 |
| 256 | 200 kHz (5 of 8 at 500 kHz) | 200 kHz | 0 of 48 | 100 kHz, 200 kHz | 0 of 40 |
| 1024 | 200 kHz (3 of 8 at 500 kHz) | 200 kHz | 0 of 48 | 200 kHz, 200 kHz | 4 of 48 |
| 4096 | 100 kHz (7 of 8 at 200 kHz) | 200 kHz | 0 of 40 | 200 kHz, 200 kHz | 9 of 48 |

Before the fixes of run model-tracking-2.1 the alternate column read 100 kHz for 256-QAM and 200 kHz for 4096-QAM, and the first valid block was lost in 1 run of 1024-QAM and 2 of 4096-QAM within those offsets. The 4096-QAM run that now fails at 200 kHz (seed 202) pulls in, but its first valid block comes three blocks after the start, because the frame before it ended 3.4 degrees out in `t0`. The same holds for every run that now fails at 500 kHz in 256-QAM and 1024-QAM.

4-QAM now pulls in every run at every offset at which 16-QAM does, in both patterns, and 16-QAM every run at 500 kHz in the alternate pattern. In the `common` pattern at 500 kHz every run of every mode still faults on nearly every load and ends in new searches, as in release 1.1. In release 2.0 the first valid blocks still lost carried 53 to 139 wrong labels, and now none is lost (the same runs now carry 3 to 16 wrong labels in their first valid block, one frame later). The lines of release 2.0:

```
1024 200k     105   37.5     304544  3.513e-04  1.313e-04    0.54      0     1     58     1      0      0      0 pulled, first block lost
4096 100k     186   43.5     304544  6.370e-04  1.281e-04    0.91      0     1     69     1      0      0      0 pulled, first block lost
4096 200k     122   43.5     304544  5.319e-04  1.149e-04    0.86      0     1     53     1      0      0      0 pulled, first block lost
```

At 4096-QAM and 200 kHz the same seeds lost 3,929 to 7,202 labels in release 1.1. In 8 runs at 0 to 200 kHz (7 at 4096-QAM, 1 at 1024-QAM, all alternate) the pilot check held the first frame after the start invalid, and the first valid block came one frame later, never two.

The 256-QAM run at 200 kHz (seed 200) that failed in release 2.0 was a frame sync fault: its coarse peak on link A came 10 vectors late and the fine search took the edge of its span, 2 symbols off. The frame sync now rejects such a start, and the run is clean (run model-tracking-2.1).

## Polarization twist

The run program turns the polarization of each receive antenna by the twist angle before the front end, so port H takes cos H + sin V of the untwisted field. `both` turns both receive antennas, `one` only antenna 0. The library channel has no twist, so `run_limits` forms the twisted vector itself, and `channel-smoke` checks that this code at zero twist matches the library vector for vector. The oscillators carry the nominal offsets, and each point has 8 seeds of 24 frames at -110 dB.

With the loop started from the true phases (`twist_tracking.txt`), every mode holds every angle from 0 to 90 degrees with the loss of the untwisted case, as in release 1.1, and the slips in the start frame noted above are the only change. The front end clips 322 to 432 parts per run at 4096-QAM and 45 degrees without a lost block. With the largest level at 0.3 of full scale (`twist_tracking_corner.txt`) that point holds with a loss of 0.62 dB.

With acquisition (`twist_both.txt`, `twist_one.txt`) the limit is that of pull-in:

| QAM | both antennas: largest angle with 8 of 8 pulled in | antenna 0 only | release 1.1: both, antenna 0 only |
|---|---|---|---|
| 4 | 45 degrees (6 of 8 at 60) | 75 degrees (1 of 8 at 90) | none, none |
| 16 | 60 degrees (6 of 8 at 75) | 75 degrees (3 of 8 at 90) | 30, 45 degrees |
| 64 | 60 degrees (7 of 8 at 75) | 75 degrees (1 of 8 at 90) | 45, 60 degrees |
| 256 | 75 degrees (0 of 8 at 90) | 75 degrees (5 of 8 at 90) | 75, 75 degrees |
| 1024 | 75 degrees (1 of 8 at 90) | 75 degrees (6 of 8 at 90) | 75, 75 degrees |
| 4096 | 75 degrees (0 of 8 at 90) | 75 degrees (4 of 8 at 90) | 75, 75 degrees |

The co-polar sums of acquisition shrink as cos of the twist, so faults and new searches grow from 45 degrees on, and at 90 degrees on both antennas no mode pulls in every run. In release 2.0, 4096-QAM lost the first valid block at 75 degrees in 3 of 8 runs on both antenna sets, and now no twist run loses a block. At 1024-QAM with antenna 0 alone, 2 of 8 runs at 90 degrees now start one block late and fail, so that column reads 75 degrees there.

## Not run

The phase-noise limits come from runs that start from the true phases, so they say nothing about acquisition. Only -110 dB was run with acquisition. The twist was applied at the receive antennas only, with the same angle on both or on antenna 0 alone, and not at the transmit antennas. Cross-polar discrimination and spacing were held at 25 dB and the optimum, and `W` came from the known channel throughout, never from the pilot report. KA = 1 was run with U = 96 and the smoother gains KSA 1, KSB 11, which were chosen at KA = 0 and were not swept again, nor were they with pilot training. Frames longer than 24 after a start were not run with acquisition, so a false lock that breaks free later, or a slip rarer than one in 24 frames, is not covered.

## 2048-QAM

The cross constellation ran the same sweeps on the tree with the pilot training and the pilot check, at its operating point of 40.4 dB (runs/model-ser), in files of their own (`noise_mode7.txt`, `*_2048.txt`):

```
make -j9 limit-noise-7 limit-cross-pullin-alternate limit-cross-pullin-common \
     limit-cross-twist-both limit-cross-twist-one limit-cross-twist-tracking
```

They took about 10 minutes beside other work on the machine.

| sweep | result |
|---|---|
| phase noise | holds to -106 dB (loss 0.42 dB, worst block 18); -105 dB: 2 of 8 runs lose a block; loss at -110 dB 0.32 dB |
| pull-in, alternate | every run to 100 kHz (release 2.0: one first block of 85 wrong labels lost at 100 kHz); 200 kHz: 4 of 8 fail, all by a first valid block three blocks after the start |
| pull-in, common | every run to 200 kHz, none at 500 kHz |
| twist, from the true phases | every angle to 90 degrees |
| twist, both antennas, acquired | every run to 75 degrees (release 2.0: one first block lost there), 90 degrees: 8 of 8 fail |
| twist, one antenna, acquired | every run to 75 degrees, 90 degrees: 2 of 8 fail |

```
2048 -106.0   all          75401920  2.336e-04  1.049e-04    0.42      0     0     18     0      0      0      0 HOLDS (0 of 8 runs fail, rms d 0.161 deg)
2048 -105.0   all          75366952  2.726e-04  1.040e-04    0.51      0     2     57     0      0      0      0 FAILS (2 of 8 runs fail, rms d 0.169 deg)
2048 100k     all           2436352  2.262e-04  1.014e-04    0.42      0     1     85     8      0      0      0 HOLDS (0 of 8 runs fail, 7 clean, first block lost in 1, rms d 0.144 deg)
```

The level, pull-in and twist edges of 2048-QAM lie between those of 1024-QAM and 4096-QAM, as its operating point does. The gains were not changed for it.
