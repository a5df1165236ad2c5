# Echo and crosstalk suppression

The model reports the combined echo and crosstalk suppression of the subsystem after one training run of sixteen symbols. We run it on three synthetic channel sets, for the bit-exact chain and for a floating-point reference of the same chain.

```
python3 -m model.report --sets 3 --seed 1
```

The figures below are from commit 14387ab. The whole report took 205 s with 8 processes on a shared machine.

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
- Every step in the report falls between two runs, so a run sees either channel whole. A run that straddles a step is not measured.
- The static margin rests on 64 updates a configuration, in which only the first set with s_p = 2 after power-on comes close to the threshold. That gives 18 such sets a port (one for each channel set, M and far-end level), and the tail of their ratio beyond these is not measured.
- The far end is modelled as synchronized OFDM with the same symbol timing and no channel of its own.
