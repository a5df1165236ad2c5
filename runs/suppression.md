# Echo and crosstalk suppression

The model reports the combined echo and crosstalk suppression of the subsystem after one training run of sixteen symbols. We run it on three synthetic channel sets, for the bit-exact chain and for a floating-point reference of the same chain.

```
python3 -m model.report --sets 3 --seed 1 --first-sets 1000 --jobs 3
```

The figures below are from commit 31f4367 (`make suppression` runs the same command with the default of 8 processes). The report took 548 s with 3 processes at a load average of 30 to 70 from other jobs on 15 cores. The tables that 14387ab printed, from the first one to the echo steps, came out the same. The first sets after a restart and the redraws inside a run are new in 31f4367.

## Measure

Each channel set is one draw of the nine responses from `model/channel.py`. A run of the report sends one data symbol, sixteen training symbols (m = 0 to 15) and eight data symbols on all three ports. The set built from the training run is applied to the eight data symbols. A second run repeats this with 48 symbols of unbroken training, so that the set from the second update is measured.

The model keeps the interference (echo plus crosstalk) apart from the far-end signal and noise, so the suppression of port p is

    sum |I_p(k)|^2 / sum |Z_p(k) - O_p(k)|^2

over the eight symbols and all 1,024 tones. I_p is the DFT / 32 of the interference part of y_p, O_p the same of the far-end and noise part, and Z_p the subtractor output. Rounding and saturation of the 16-bit samples are counted in the residual. The floating-point reference takes the rounded samples and does the FFT, correlator, window and subtractor in double precision.

The channel levels were set from what a node sees before the first run and have not been changed since. They are relative to the port's own transmit power at the converter.

| Part | Level |
|---|---|
| echo, own port | -10 dB (10 dB return loss) |
| crosstalk, each other port | -30 dB |
| far-end signal | -35 dB, 25 dB below the echo |
| noise | -60 dB |
| transmit tones | 64-QAM at rms 2^13, pilots at 2^13 |

Every response has a bulk delay of 16 to 24 samples and reflections out to 104 samples, each shaped by a finite band-limited pulse of 24 samples, so it stays inside the 128-tap window.

## Results

| Channel set | Port | Interference to far end + noise (dB) | Estimation limit (dB) | Bit-exact (dB) | Float (dB) |
|---|---|---|---|---|---|
| 1 | A | 25.1 | 41.4 | 40.8 | 40.9 |
| 1 | B | 25.0 | 41.3 | 41.3 | 41.4 |
| 1 | C | 25.1 | 41.4 | 41.5 | 41.8 |
| 2 | A | 25.1 | 41.4 | 41.2 | 41.3 |
| 2 | B | 25.1 | 41.4 | 41.1 | 41.2 |
| 2 | C | 25.0 | 41.3 | 41.0 | 41.2 |
| 3 | A | 25.0 | 41.3 | 41.1 | 41.3 |
| 3 | B | 25.0 | 41.3 | 41.0 | 41.2 |
| 3 | C | 25.1 | 41.4 | 41.5 | 41.6 |

The second update of unbroken training (runs at symbols 1 and 33, measured with the set from the second run) gives the same figures.

| Channel set | Port | Second update, bit-exact (dB) | Second update, float (dB) |
|---|---|---|---|
| 1 | A | 41.0 | 41.1 |
| 1 | B | 41.7 | 41.9 |
| 1 | C | 41.1 | 41.3 |
| 2 | A | 41.1 | 41.2 |
| 2 | B | 41.1 | 41.3 |
| 2 | C | 41.4 | 41.6 |
| 3 | A | 41.3 | 41.5 |
| 3 | B | 41.2 | 41.4 |
| 3 | C | 41.4 | 41.4 |

The worst port gives 40.8 dB against the target of 40 dB, so the target is met with 0.8 dB to spare. The report exits with status 1 when any port falls below 40 dB.

## Exponential averaging

The same channel sets are trained without a break, one M = 16 run every 32 symbols, and each stored set is measured on eight data symbols of the channel in use. The first set after a restart is taken whole, so update 1 is the figure above. The report averages with AVG_SHIFT 0, 2, 4 and 6, bit-exact, and takes the worst of the nine ports after each of the first 32 updates.

| Update | S = 0, worst port (dB) | S = 2, worst port (dB) | S = 4, worst port (dB) | S = 6, worst port (dB) |
|---|---|---|---|---|
| 1 | 41.2 | 41.2 | 41.2 | 41.2 |
| 2 | 40.9 | 43.8 | 43.8 | 43.8 |
| 3 | 41.0 | 45.3 | 45.3 | 45.3 |
| 4 | 40.6 | 46.3 | 46.3 | 46.3 |
| 5 | 41.0 | 47.3 | 47.3 | 47.3 |
| 6 | 41.0 | 47.7 | 47.7 | 47.7 |
| 7 | 41.0 | 48.1 | 48.1 | 48.1 |
| 8 | 40.8 | 48.2 | 48.6 | 48.6 |
| 9 | 41.1 | 48.7 | 49.1 | 49.1 |
| 10 | 40.9 | 48.4 | 49.5 | 49.5 |
| 11 | 40.9 | 48.6 | 49.9 | 49.9 |
| 12 | 40.8 | 48.7 | 50.2 | 50.2 |
| 13 | 40.8 | 48.6 | 50.4 | 50.4 |
| 14 | 40.9 | 48.6 | 50.5 | 50.5 |
| 15 | 40.9 | 48.5 | 50.7 | 50.7 |
| 16 | 40.9 | 48.5 | 50.9 | 50.9 |
| 17 | 40.9 | 48.4 | 51.0 | 51.0 |
| 18 | 40.9 | 48.5 | 51.2 | 51.2 |
| 19 | 41.0 | 48.7 | 51.4 | 51.4 |
| 20 | 40.8 | 48.5 | 51.4 | 51.4 |
| 21 | 40.7 | 48.6 | 51.6 | 51.6 |
| 22 | 41.2 | 48.6 | 51.8 | 51.8 |
| 23 | 40.8 | 48.5 | 51.9 | 51.9 |
| 24 | 40.9 | 48.6 | 51.9 | 51.9 |
| 25 | 41.0 | 48.5 | 51.9 | 51.9 |
| 26 | 40.6 | 48.4 | 52.0 | 52.0 |
| 27 | 40.8 | 48.4 | 52.1 | 52.1 |
| 28 | 40.6 | 48.4 | 52.0 | 52.0 |
| 29 | 40.7 | 48.5 | 52.1 | 52.1 |
| 30 | 40.9 | 48.6 | 52.2 | 52.2 |
| 31 | 40.9 | 48.6 | 52.2 | 52.2 |
| 32 | 40.9 | 48.6 | 52.3 | 52.3 |

At update 32 per port:

| Channel set | Port | S = 0, update 32 (dB) | S = 2, update 32 (dB) | S = 4, update 32 (dB) | S = 6, update 32 (dB) |
|---|---|---|---|---|---|
| 1 | A | 41.2 | 49.3 | 53.0 | 53.0 |
| 1 | B | 41.1 | 48.9 | 53.2 | 53.2 |
| 1 | C | 40.9 | 48.6 | 52.8 | 52.8 |
| 2 | A | 41.3 | 48.8 | 52.9 | 52.9 |
| 2 | B | 41.8 | 48.9 | 52.8 | 52.9 |
| 2 | C | 41.2 | 48.8 | 52.8 | 52.9 |
| 3 | A | 41.3 | 49.0 | 52.8 | 52.8 |
| 3 | B | 41.3 | 48.9 | 52.3 | 52.3 |
| 3 | C | 41.1 | 48.8 | 52.3 | 52.4 |

A step change swaps each channel set for another draw (set c + 3) after 64 updates, with the channel-change detector off (CHANGE_GAIN 0), and the report counts the updates until every port is back at 40 dB. No port falls below 40 dB again once it is back.

| Channel set change | S = 0, updates to 40 dB | S = 2, updates to 40 dB | S = 4, updates to 40 dB | S = 6, updates to 40 dB |
|---|---|---|---|---|
| 1 to 4 | 1 | 18 | 78 | 316 |
| 2 to 5 | 1 | 18 | 78 | 317 |
| 3 to 6 | 1 | 18 | 78 | 319 |

The steady-state noise factor of the average is 2^-S / (2 - 2^-S), and it follows a change with a time constant of about 2^S updates (1.475 ms each with unbroken M = 16 training):

| S | Noise variance factor | Noise reduction (dB) | Time constant (updates) | Time constant (ms) |
|---|---|---|---|---|
| 0 | 1.0000 | 0.0 | 1 | 1.5 |
| 1 | 0.3333 | 4.8 | 2 | 2.9 |
| 2 | 0.1429 | 8.5 | 4 | 5.9 |
| 3 | 0.0667 | 11.8 | 8 | 11.8 |
| 4 | 0.0323 | 14.9 | 16 | 23.6 |
| 5 | 0.0159 | 18.0 | 32 | 47.2 |
| 6 | 0.0079 | 21.0 | 64 | 94.4 |
| 7 | 0.0039 | 24.1 | 128 | 188.7 |

S = 4 and S = 6 give the same figures up to update 32, because the shift only reaches 5 after 31 sets from a restart. Both flatten at 52 to 53 dB, close to the fixed-point floor of 56 to 57 dB below. The step response is the cost: 40 dB returns after 18 updates (27 ms) with S = 2, 78 (115 ms) with S = 4 and about 317 (0.47 s) with S = 6, against one update with averaging off. The channel-change restart below removes this cost for a change that the detector sees.

## Channel-change restart

The detector compares, for each port and run, the distance D_p between the new estimate and the active set with the noise E_p that the denoiser finds in the taps outside the window. A port restarts when 16 D_p > G E_p at s_p >= 2, so its next set is taken whole. All figures are at the default CHANGE_GAIN 288 (G = 18.0) with S = 2, 4 and 6, and the report exits with status 1 on any of the failures named below.

### Static channels

Each channel set gets 64 independent runs at M = 4, 8 and 16, at the nominal far end and with the far end 6 dB stronger (-29 dB). The M = 16 runs at the nominal far end are the first 64 runs of the averaging table. Any restart fails the report. D/E is taken over every port set with s_p >= 2, 3,294 in all for each S.

| M | Far end (dB) | Restarts, S = 2, 4, 6 | Largest D/E | Margin to 18.0 (dB) | Mean D/E, S = 2 | S = 4 | S = 6 |
|---|---|---|---|---|---|---|---|
| 4 | -35 | 0, 0, 0 | 16.36 | 0.83 | 13.89 | 13.35 | 13.32 |
| 4 | -29 | 0, 0, 0 | 15.83 | 1.11 | 13.88 | 13.34 | 13.32 |
| 8 | -35 | 0, 0, 0 | 15.72 | 1.18 | 13.87 | 13.33 | 13.30 |
| 8 | -29 | 0, 0, 0 | 15.86 | 1.10 | 13.90 | 13.36 | 13.33 |
| 16 | -35 | 0, 0, 0 | 16.22 | 0.90 | 13.87 | 13.33 | 13.30 |
| 16 | -29 | 0, 0, 0 | 15.74 | 1.17 | 13.90 | 13.36 | 13.33 |

No static run restarts. The largest ratio is the same for every S, because it comes from the first set with s_p = 2 after power-on, where A holds only three sets of noise. For independent noise the ratio is 12.93 sqrt(1 + r), with r the noise variance of A relative to one set, which gives 15.2 for that set and 13.8, 13.1 and 13.0 in steady state at S = 2, 4 and 6. The means above include the early sets and lie close to these. The largest ratio, 16.36 at M = 4, leaves 0.83 dB to the threshold. At s_p = 1 the same formula gives 18.3, above G, which is why a decision needs s_p >= 2. The far end 6 dB stronger does not move the ratio, because D_p and E_p both scale with the noise.

### First sets after a restart

The static table holds only 18 first sets with s_p = 2 a port, so the tail of their ratio is measured on its own. The report draws 1,000 more channel sets (seeds 1,001 to 2,000), each with four M-symbol runs from a restart, and takes D_p / E_p of the fourth set, the first with s_p = 2. M is cycled through 4, 8 and 16 and the far end through -41, -38, -32 and -26 dB. None of these channel sets or far-end levels is used in the tables above, which set CHANGE_GAIN. The shifts of the first four sets are 0, 1, 1 and 2 at every S of 2 or more, so the ratios are the same at S = 2, 4 and 6, and the report checks that they are.

| M | Far end (dB) | Port sets | Mean D/E | Standard deviation | 50th pct. | 90th pct. | 99th pct. | Largest D/E | Margin to G = 18.0 (dB) |
|---|---|---|---|---|---|---|---|---|---|
| 4 | -41 | 252 | 15.21 | 0.44 | 15.22 | 15.75 | 16.19 | 16.39 | 0.82 |
| 4 | -38 | 252 | 15.18 | 0.41 | 15.18 | 15.69 | 16.11 | 16.33 | 0.84 |
| 4 | -32 | 249 | 15.14 | 0.39 | 15.14 | 15.63 | 16.09 | 16.27 | 0.88 |
| 4 | -26 | 249 | 15.12 | 0.46 | 15.13 | 15.69 | 16.29 | 16.43 | 0.79 |
| 8 | -41 | 252 | 15.19 | 0.42 | 15.20 | 15.73 | 16.25 | 16.35 | 0.84 |
| 8 | -38 | 249 | 15.17 | 0.43 | 15.15 | 15.73 | 16.21 | 16.75 | 0.62 |
| 8 | -32 | 249 | 15.16 | 0.38 | 15.13 | 15.63 | 16.03 | 16.40 | 0.81 |
| 8 | -26 | 249 | 15.18 | 0.45 | 15.20 | 15.76 | 16.15 | 16.33 | 0.85 |
| 16 | -41 | 252 | 15.17 | 0.41 | 15.16 | 15.69 | 16.18 | 16.34 | 0.84 |
| 16 | -38 | 249 | 15.11 | 0.39 | 15.10 | 15.66 | 16.07 | 16.12 | 0.96 |
| 16 | -32 | 249 | 15.18 | 0.42 | 15.17 | 15.76 | 16.11 | 16.25 | 0.89 |
| 16 | -26 | 249 | 15.16 | 0.42 | 15.17 | 15.67 | 16.15 | 16.47 | 0.77 |
| all | all | 3000 | 15.16 | 0.42 | 15.17 | 15.71 | 16.18 | 16.75 | 0.62 |

Over the 3,000 port sets the ratio has a mean of 15.16 and a standard deviation of 0.42 (2.8 %), against 15.2 and about 2.5 % from the static ratio formula. Neither M nor the far-end level moves it. The distribution is:

| D/E | Port sets |
|---|---|
| below 13.5 | 0 |
| 13.5 to 14.0 | 6 |
| 14.0 to 14.5 | 166 |
| 14.5 to 15.0 | 887 |
| 15.0 to 15.5 | 1334 |
| 15.5 to 16.0 | 526 |
| 16.0 to 16.5 | 80 |
| 16.5 to 17.0 | 1 |
| 17.0 to 17.5 | 0 |
| 17.5 to 18.0 | 0 |
| 18.0 and above | 0 |

The largest ratio is 16.75 (M = 8, far end -38 dB), above the 16.36 of the static table, and it leaves 0.62 dB to G = 18.0 (20 log10(18.0 / 16.75)). G lies 6.8 standard deviations above the mean. No set exceeds G, and no run restarts at S = 2, 4 or 6 (0 of 3,000 port decisions each), so CHANGE_GAIN keeps its reset value of 288. The report fails if a first-set ratio exceeds G or any of these runs restarts.

### Redraws

At update 64 the responses of each set are redrawn from set c + 3, all nine at once, one port's echo alone or one crosstalk response alone. The report counts, from the step, the run that detects the change and the update at which every port is back at 40 dB. It fails unless the first run after the step detects it, 40 dB is back within two updates after that run, and no port outside the changed responses restarts.

| Channel set | Redrawn | S = 2, detected / 40 dB | S = 4, detected / 40 dB | S = 6, detected / 40 dB |
|---|---|---|---|---|
| 1 | all nine | 1 / 2 | 1 / 2 | 1 / 2 |
| 1 | echo AA | 1 / 2 | 1 / 2 | 1 / 2 |
| 1 | crosstalk AB | 1 / 2 | 1 / 2 | 1 / 2 |
| 2 | all nine | 1 / 2 | 1 / 2 | 1 / 2 |
| 2 | echo BB | 1 / 2 | 1 / 2 | 1 / 2 |
| 2 | crosstalk BC | 1 / 2 | 1 / 2 | 1 / 2 |
| 3 | all nine | 1 / 2 | 1 / 2 | 1 / 2 |
| 3 | echo CC | 1 / 2 | 1 / 2 | 1 / 2 |
| 3 | crosstalk CA | 1 / 2 | 1 / 2 | 1 / 2 |

Every redraw restarts exactly the ports whose responses changed, in the first run after it. The set of that run is averaged and used, and the next set is taken whole and gives 40 dB again, so a redraw costs two updates (3.0 ms) at every S against 18, 78 and 317 with the detector off.

### Echo steps

To find the smallest change that the detector sees, the echo of port c - 1 on set c is scaled by -0.01 to -3 dB at update 64. The change relative to the echo is 20 log10(1 - 10^(x/20)) for a step of x dB. Every size uses the same runs and data symbols, so only the step differs. The runs are followed for 128 updates after the step, with the detector and with CHANGE_GAIN 0.

| Echo step (dB) | Change to echo (dB) | S | Detected (sets) | Lowest after the step, G = 0 (dB) | Updates to 40 dB, detector on | Updates to 40 dB, G = 0 |
|---|---|---|---|---|---|---|
| -0.01 | -58.8 | 2 | 0 of 3 | 48.2 | 1 | 1 |
| -0.01 | -58.8 | 4 | 0 of 3 | 52.3 | 1 | 1 |
| -0.01 | -58.8 | 6 | 0 of 3 | 52.9 | 1 | 1 |
| -0.02 | -52.8 | 2 | 0 of 3 | 48.0 | 1 | 1 |
| -0.02 | -52.8 | 4 | 0 of 3 | 50.4 | 1 | 1 |
| -0.02 | -52.8 | 6 | 0 of 3 | 50.5 | 1 | 1 |
| -0.03 | -49.2 | 2 | 0 of 3 | 47.0 | 1 | 1 |
| -0.03 | -49.2 | 4 | 0 of 3 | 48.2 | 1 | 1 |
| -0.03 | -49.2 | 6 | 0 of 3 | 48.1 | 1 | 1 |
| -0.05 | -44.8 | 2 | 0 of 3 | 45.0 | 1 | 1 |
| -0.05 | -44.8 | 4 | 0 of 3 | 44.7 | 1 | 1 |
| -0.05 | -44.8 | 6 | 0 of 3 | 44.5 | 1 | 1 |
| -0.07 | -41.9 | 2 | 1 of 3 | 43.0 | 1 | 1 |
| -0.07 | -41.9 | 4 | 0 of 3 | 42.1 | 1 | 1 |
| -0.07 | -41.9 | 6 | 0 of 3 | 41.8 | 1 | 1 |
| -0.1 | -38.8 | 2 | 3 of 3 | 40.6 | 1 | 1 |
| -0.1 | -38.8 | 4 | 3 of 3 | 39.2 | 2 | 3 |
| -0.1 | -38.8 | 6 | 3 of 3 | 38.8 | 2 | 11 |
| -0.2 | -32.9 | 2 | 3 of 3 | 35.0 | 2 | 4 |
| -0.2 | -32.9 | 4 | 3 of 3 | 33.2 | 2 | 14 |
| -0.2 | -32.9 | 6 | 3 of 3 | 32.8 | 2 | 55 |
| -0.5 | -25.0 | 2 | 3 of 3 | 27.1 | 2 | 7 |
| -0.5 | -25.0 | 4 | 3 of 3 | 25.2 | 2 | 28 |
| -0.5 | -25.0 | 6 | 3 of 3 | 24.7 | 2 | 114 |
| -1.0 | -19.3 | 2 | 3 of 3 | 20.8 | 2 | 9 |
| -1.0 | -19.3 | 4 | 3 of 3 | 18.9 | 2 | 40 |
| -1.0 | -19.3 | 6 | 3 of 3 | 18.5 | 2 | > 128 |
| -3.0 | -10.7 | 2 | 3 of 3 | 10.3 | 3 | 14 |
| -3.0 | -10.7 | 4 | 3 of 3 | 8.4 | 3 | 58 |
| -3.0 | -10.7 | 6 | 3 of 3 | 8.0 | 3 | > 128 |

At the default G the smallest echo step detected on every set is -0.1 dB at every S, a change 38.8 dB below the echo. Steps of -0.07 dB (41.9 dB below the echo) and smaller are not detected, apart from one set at S = 2, and they do not need to be. Without a restart they leave every port at 41.8 dB or more (43.0, 42.1 and 41.8 dB at S = 2, 4 and 6), so 40 dB is never lost. The threshold therefore sits where a missed change would begin to cost suppression. From -0.1 to -1 dB the detector brings 40 dB back within two updates, where averaging alone would take up to 55 updates at -0.2 dB and more than 128 at -1 dB with S = 6. After a -3 dB step the echo itself is 3 dB weaker while the estimation noise stays, so one whole set gives about 38 dB against the new echo, and the third update, averaged with s_p = 1, is the first back at 40 dB.

### Redraws inside a run

The redraws above fall between two runs. Here the same redraws land inside the training run after update 64, from training symbol 1, 8 or 15 on, so that run sees 1, 8 or 15 symbols of the old channel and the rest of the new one. Symbols 1 and 15 split a group of four cover-code symbols, and 8 falls between two groups. The straddled run gets its own seed, and the runs after it are those of the redraw table. Update 1 is the straddled set, measured like every later set on data symbols of the new channel. The report fails unless the change restarts its ports in the straddled run or the next, 40 dB is back within two updates after that run, and no other port restarts.

Worst port over the three channel sets, where "restart" is the update whose run restarted the changed ports on each set:

| Redrawn | New from training symbol | Restart | Update 1, S = 2, 4, 6 (dB) | Update 2 (dB) | Update 3 (dB) | Updates to 40 dB, detector on | Updates to 40 dB, G = 0, S = 2, 4, 6 |
|---|---|---|---|---|---|---|---|
| all nine | 1 | 1 on every set | -1.0, -2.8, -3.2 | 40.8 | 43.6 | 2 | > 16, > 16, > 16 |
| all nine | 8 | 1 on every set | -2.1, -3.0, -3.2 | 40.8 | 43.6 | 2 | > 16, > 16, > 16 |
| all nine | 15 | 1 on every set | -3.2, -3.3, -3.3 | 40.8 | 43.6 | 2 | > 16, > 16, > 16 |
| one echo | 1 | 1 on every set | -0.6, -2.4, -2.8 | 40.9 | 43.7 | 2 | > 16, > 16, > 16 |
| one echo | 8 | 1 on every set | -1.8, -2.7, -2.9 | 40.9 | 43.7 | 2 | > 16, > 16, > 16 |
| one echo | 15 | 1 on every set | -2.8, -2.9, -2.9 | 40.9 | 43.7 | 2 | > 16, > 16, > 16 |
| one crosstalk | 1 | 1 on every set | 19.4, 17.6, 17.2 | 41.0 | 44.0 | 2 | 10, > 16, > 16 |
| one crosstalk | 8 | 1 on every set | 18.2, 17.4, 17.2 | 41.0 | 44.0 | 2 | 10, > 16, > 16 |
| one crosstalk | 15 | 1 on every set | 17.2, 17.1, 17.1 | 41.0 | 44.0 | 2 | 11, > 16, > 16 |

Updates 2 and 3 give the same figures at every S, because the restart makes update 2 a whole set and update 3 an average with s_p = 1. The G = 0 column is followed for 16 updates only. The redraw table gives the full figures after a redraw between runs.

Every port at S = 4:

| Channel set | Redrawn | New from training symbol | Restart in update, S = 4 | Update 1, A / B / C (dB) | Update 2, A / B / C (dB) | Update 3, A / B / C (dB) | Update 4, A / B / C (dB) |
|---|---|---|---|---|---|---|---|
| 1 | all nine | 1 | 1 (ABC) | -2.5 / -2.4 / -2.3 | 40.8 / 41.6 / 41.1 | 43.7 / 44.2 / 44.2 | 44.9 / 45.0 / 45.2 |
| 1 | all nine | 8 | 1 (ABC) | -2.7 / -2.7 / -2.6 | 40.8 / 41.6 / 41.1 | 43.7 / 44.2 / 44.2 | 44.9 / 45.0 / 45.2 |
| 1 | all nine | 15 | 1 (ABC) | -3.0 / -2.9 / -2.8 | 40.8 / 41.6 / 41.1 | 43.7 / 44.2 / 44.2 | 44.9 / 45.0 / 45.2 |
| 1 | echo AA | 1 | 1 (A) | -2.4 / 53.0 / 53.3 | 41.5 / 53.2 / 53.4 | 44.4 / 53.3 / 53.3 | 45.4 / 53.3 / 53.2 |
| 1 | echo AA | 8 | 1 (A) | -2.7 / 53.1 / 53.2 | 41.5 / 53.2 / 53.3 | 44.4 / 53.3 / 53.2 | 45.4 / 53.4 / 53.1 |
| 1 | echo AA | 15 | 1 (A) | -2.9 / 53.0 / 53.4 | 41.5 / 53.1 / 53.4 | 44.4 / 53.3 / 53.3 | 45.4 / 53.3 / 53.2 |
| 1 | crosstalk AB | 1 | 1 (A) | 17.6 / 52.8 / 53.1 | 41.4 / 52.9 / 53.2 | 44.0 / 52.8 / 53.2 | 45.2 / 52.8 / 53.2 |
| 1 | crosstalk AB | 8 | 1 (A) | 17.4 / 52.7 / 53.0 | 41.4 / 52.7 / 53.0 | 44.0 / 52.7 / 53.1 | 45.2 / 52.7 / 53.1 |
| 1 | crosstalk AB | 15 | 1 (A) | 17.1 / 52.9 / 53.0 | 41.4 / 52.9 / 53.1 | 44.0 / 52.9 / 53.1 | 45.2 / 52.8 / 53.1 |
| 2 | all nine | 1 | 1 (ABC) | -2.5 / -2.4 / -2.6 | 40.8 / 41.7 / 41.5 | 43.6 / 44.2 / 43.9 | 45.1 / 45.2 / 45.3 |
| 2 | all nine | 8 | 1 (ABC) | -2.7 / -2.6 / -2.9 | 40.8 / 41.7 / 41.5 | 43.6 / 44.2 / 43.9 | 45.1 / 45.2 / 45.3 |
| 2 | all nine | 15 | 1 (ABC) | -2.9 / -2.9 / -3.1 | 40.8 / 41.7 / 41.5 | 43.6 / 44.2 / 43.9 | 45.1 / 45.2 / 45.3 |
| 2 | echo BB | 1 | 1 (B) | 53.3 / -2.3 / 53.3 | 53.4 / 41.5 / 53.2 | 53.4 / 44.2 / 53.1 | 53.4 / 45.3 / 53.1 |
| 2 | echo BB | 8 | 1 (B) | 53.2 / -2.5 / 53.4 | 53.3 / 41.5 / 53.3 | 53.3 / 44.2 / 53.2 | 53.2 / 45.3 / 53.2 |
| 2 | echo BB | 15 | 1 (B) | 53.4 / -2.8 / 53.3 | 53.5 / 41.5 / 53.1 | 53.5 / 44.2 / 53.1 | 53.5 / 45.3 / 53.1 |
| 2 | crosstalk BC | 1 | 1 (B) | 53.3 / 17.6 / 53.2 | 53.2 / 41.0 / 53.2 | 53.3 / 44.4 / 53.1 | 53.3 / 45.4 / 53.1 |
| 2 | crosstalk BC | 8 | 1 (B) | 53.2 / 17.4 / 53.2 | 53.2 / 41.0 / 53.1 | 53.3 / 44.4 / 53.0 | 53.3 / 45.4 / 53.0 |
| 2 | crosstalk BC | 15 | 1 (B) | 53.3 / 17.2 / 53.1 | 53.3 / 41.0 / 53.0 | 53.4 / 44.4 / 53.0 | 53.3 / 45.4 / 52.9 |
| 3 | all nine | 1 | 1 (ABC) | -2.5 / -2.8 / -2.3 | 41.3 / 41.4 / 41.2 | 44.0 / 43.8 / 44.5 | 45.6 / 45.0 / 45.2 |
| 3 | all nine | 8 | 1 (ABC) | -2.7 / -3.0 / -2.6 | 41.3 / 41.4 / 41.2 | 44.0 / 43.8 / 44.5 | 45.6 / 45.0 / 45.2 |
| 3 | all nine | 15 | 1 (ABC) | -3.0 / -3.3 / -2.8 | 41.3 / 41.4 / 41.2 | 44.0 / 43.8 / 44.5 | 45.6 / 45.0 / 45.2 |
| 3 | echo CC | 1 | 1 (C) | 53.4 / 53.2 / -2.3 | 53.4 / 53.2 / 40.9 | 53.4 / 53.2 / 43.7 | 53.4 / 53.2 / 44.9 |
| 3 | echo CC | 8 | 1 (C) | 53.3 / 53.2 / -2.5 | 53.4 / 53.1 / 40.9 | 53.4 / 53.2 / 43.7 | 53.4 / 53.1 / 44.9 |
| 3 | echo CC | 15 | 1 (C) | 53.3 / 53.2 / -2.8 | 53.3 / 53.1 / 40.9 | 53.4 / 53.1 / 43.7 | 53.4 / 53.1 / 44.9 |
| 3 | crosstalk CA | 1 | 1 (C) | 53.5 / 53.4 / 17.8 | 53.5 / 53.4 / 41.1 | 53.6 / 53.3 / 44.5 | 53.5 / 53.3 / 45.6 |
| 3 | crosstalk CA | 8 | 1 (C) | 53.3 / 53.4 / 17.6 | 53.4 / 53.4 / 41.1 | 53.5 / 53.3 / 44.5 | 53.5 / 53.2 / 45.6 |
| 3 | crosstalk CA | 15 | 1 (C) | 53.5 / 53.3 / 17.3 | 53.5 / 53.4 / 41.1 | 53.6 / 53.3 / 44.5 | 53.5 / 53.3 / 45.6 |

The detector fires on the straddled run at every position and S, and only the ports whose responses changed restart. That set is already averaged with the mixed N and is used for one update, with the worst port at -3.3 to 19.4 dB. The next set is taken whole and brings 40 dB back at update 2, the same as for a redraw between runs. The position inside the run moves update 1 by at most 2.2 dB. One symbol of the new channel (position 15) is enough for a redraw to restart its ports, so no redraw is left for the run after.

## Where the figure is limited

The figure is set by the far-end signal and noise that reach the correlators during training. Each of the three responses of a port is estimated with the noise of M = 16 symbols at pilot power, and the window keeps 128 of its 1,024 taps. The residual after the subtractor is then 3 x 128 / (1,024 x 16) of the far-end and noise power, because data tones and pilots have the same mean power. The suppression is the interference-to-far-end ratio plus 10 log10(1,024 x 16 / 384) = 16.3 dB, which is the estimation limit column. The measured figures sit within 0.6 dB of it.

The margin therefore follows the far-end level one for one. A far end 5 dB stronger relative to the echo would take the figure to about 36 dB, and only a longer run or a narrower window would recover it. Neither can change within the fixed contract (M at most 16, window of 128 taps).

With the far end and the noise left out, the fixed-point chain reaches 56 to 57 dB and the floating-point reference 75.6 dB, which is the 16-bit sample rounding.

| Channel set | Port | Bit-exact, far end and noise off (dB) | Float, far end and noise off (dB) |
|---|---|---|---|
| 1 | A | 56.4 | 75.6 |
| 2 | A | 57.1 | 75.5 |
| 3 | A | 57.2 | 75.6 |

We traced the fixed-point floor by swapping stages between the two chains on set 1. Float bins with the bit-exact accumulators and a float denoiser give 74 dB, but the bit-exact coefficients give 57 dB. The denoiser's IFFT pass scales all ten stages with round half up, which leaves a bias of about 1.1 - 0.55j LSB on every kept time tap (1.35 LSB rms error against 1,830 LSB rms for an echo tap). The receive FFT alone would allow 64 dB. The floor lies 16 dB below the figure and costs 0.1 to 0.3 dB (bit-exact against float above).

## Not covered

- Only eight data symbols after each set are measured, on three channel sets.
- The channels are static over the run, apart from the step changes of the averaging and channel-change tables. No drift of the channel or of the sample clock is modelled.
- A step inside a run is measured only for redraws, which the straddled run always detects. An echo step near the detection limit (-0.1 to -0.2 dB) that lands inside a run is not measured.
- The first-set distribution has 3,000 port sets. A ratio above G would restart a port on a static channel, and a rate of that below about 1 in 3,000 decisions is not measured. The largest ratio lies 3.8 standard deviations above the mean, where the largest of 3,000 Gaussian values falls about one time in five, so the sample shows no tail heavier than a Gaussian one but cannot exclude it. G lies 6.8 standard deviations above the mean, which gives no rate without a model of the tail.
- The far end is modelled as synchronized OFDM with the same symbol timing and no channel of its own.
