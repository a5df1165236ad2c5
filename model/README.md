# NumPy model

The model computes every unit boundary of the subsystem bit for bit, on int64 NumPy arrays with complex values held as separate real and imaginary arrays. It is imported from the repository root as `model`.

| Module | Content |
|---|---|
| `fixed.py` | radix-2^2 FFT, `fft_rx`, correlator, denoiser, averaging stage, channel-change sums and decision, subtractor, training pilot |
| `lanes.py` | 8b/10b, CRC-8, CRC-16, input lane frames, output lane frames |
| `channel.py` | synthetic multipath channels and their steps, board signals, floating-point reference |
| `subsystem.py` | symbol-level subsystem with the training state machine, set handover, averaging, change detector, restart flags, update counts and change counts |
| `cases.py` | top-level test cases from `tests/cases/NAME.yaml` |
| `vectors.py` | unit test vectors |
| `report.py` | suppression report |

## Unit vectors

`python3 -m model.vectors --unit NAME --out DIR --seed N` writes decimal text. Every data file has one value pair `re im` per line. Blocks follow one another without separators, so a reader takes 1,024 lines per block unless noted.

| Unit | File | Content |
|---|---|---|
| fft | `fft_cases.txt` | `case scale_mask inverse name` per case |
| | `fft_in.txt` | input, natural order |
| | `fft_out.txt` | output, natural order |
| | `fft_out_rev.txt` | output in SDF order (line j holds bin bitrev10(j)) |
| fft_rx | `fft_rx_cases.txt` | `symbol name`, symbols are consecutive in one stream |
| | `fft_rx_in.txt` | 1,152 samples a symbol, prefix first |
| | `fft_rx_out.txt`, `fft_rx_out_rev.txt` | Y, natural and SDF order |
| correlator | `correlator_symbols.txt` | `s train m M acc_shift acc_enable acc_first` |
| | `correlator_y.txt`, `correlator_pilot.txt` | Y_p and X_0 of each symbol |
| | `correlator_acc.txt` | accumulators after each symbol, 3,072 lines (q = 0, 1, 2) |
| denoiser | `denoiser_acc.txt` | nine accumulator sets, r = 3p + q |
| | `denoiser_taps.txt` | time taps after the IFFT pass and window |
| | `denoiser_coef.txt` | new coefficients, natural tone order |
| canceller | `canceller_symbols.txt` | `s present`, bit q of present set when X_q is present |
| | `canceller_coef.txt` | C_pq for q = 0, 1, 2, 3,072 lines, used by every symbol |
| | `canceller_y.txt`, `canceller_x.txt` | Y_p (1,024 lines) and X_0..X_2 (3,072 lines) a symbol |
| | `canceller_z.txt` | Z_p |

The correlator holds its accumulators through non-training symbols (`acc_enable` 0). The correlator vectors contain a full M = 16 run, a data symbol, an M = 4 run that overwrites at m = 0 and an M = 8 run that ends with a saturating symbol. The FFT vectors contain random full-scale and small inputs, saturating full-scale tones and impulses.

## Top-level cases

`python3 -m model.cases --case NAME --out DIR` reads `tests/cases/NAME.yaml` and writes the case files of the specification (section "Test case files"). The stream on the lanes begins `lead_samples` samples before the start of symbol 0, so the receiver can lock on a few frames first, and it goes on for `tail_symbols` symbols after the last checked one, because the SDF needs the samples of the next symbol to push out the bins.

| Key | Meaning |
|---|---|
| `seed` | board data, far end and noise |
| `symbols` | symbols checked in `expected.txt` and listed in `symbols.txt` |
| `tail_symbols` | symbols sent after them, not checked (default 2) |
| `train_len` | M, 4, 8 or 16 |
| `training` | blocks `{first, count}` of training symbols, m counting from 0 modulo M |
| `channel_set` | seed of the nine channel responses |
| `lead_samples` | samples sent before symbol 0 starts, 1 to 1,151 |
| `clocks` | `rx_ppm`, `tx_ppm`, `drift_ppm_per_ms` for the testbench |
| `ports_down` | `{port, first, last}` symbols in which the model takes a port as lost |
| `train_len_writes` | `{symbol, value}`, TRAIN_LEN for runs that open at that symbol or later |
| `held` | `{version, until_symbol}`, the last symbol that HOLD may keep that set from the subtractor |
| `avg_shift` | AVG_SHIFT from power-on, 0 to 7 (default 0) |
| `avg_shift_writes` | `{symbol, value}`, AVG_SHIFT for every denoiser start after the tag of that symbol |
| `change_gain` | CHANGE_GAIN from power-on, 0 to 511 (default 288) |
| `change_gain_writes` | `{symbol, value}`, CHANGE_GAIN for every denoiser start after the tag of that symbol |
| `channel_steps` | channel changes from a symbol on (see Channel steps) |
| `far_end_db` | far-end signal on every port in dB of the transmitted power (default -35), `null` for none |
| `restarts` | `{symbol}`, a core reset or clock loss between the tags of symbols symbol - 1 and symbol |
| `coef_clears` | `{symbol}`, a COEF_CLEAR write between the tags of symbols symbol - 1 and symbol |
| `events` | passed to `case.txt` as `event key=value ...` lines for the testbench |

`expected.txt` holds a set v for symbol s only where v can be active. That is from its earliest use until the latest use of the next set, as written in `sets.txt`. A frame with another version, or a data frame before the earliest use of set 1, is an error. The window follows from the run timing:

- the earliest use is 8 symbols after the last training symbol e (the denoiser needs at least 18,432 clocks after the last bin at 87 µs, so e + 9 is the first possible symbol),
- the latest use is e + 14 (87 µs and 410 µs of denoising give e + 10 with the swap at the next gap, and four symbols are left for scheduling and the swap wait).

The model frees the correlators between 5.9 and 10.8 symbols after the end of e, depending on the denoiser's read order. A schedule whose next m = 0 symbol with all ports running falls at e + 5 to e + 9 has no single answer, so the case generator refuses it. The same holds for a run that ends before the previous set is surely swapped. `ports_down`, `restarts` and `coef_clears` must match the lane events, resets and host writes that the testbench applies, and `case.txt` carries them as `restart`, `coef_clear`, `avg_shift`, `avg_shift_write`, `change_gain` (only when it is not 288) and `change_gain_write` lines.

`counts.txt` has one line per set in `sets.txt` order, then one line for the end of the checked symbols:

| Line | Fields |
|---|---|
| set | `v s_A s_B s_C n_A n_B n_C`: version, the port shifts latched at its denoiser start, the update counts after its swap |
| end | `restart s r_A r_B r_C n_A n_B n_C`: the restart flags and counts during the last checked symbol s, after its tag |

A field is `-` where the model has no single value. `coefficients.txt` holds the stored sets, so it carries the averaged coefficients.

`changes.txt` follows the same order:

| Line | Fields |
|---|---|
| set | `v c_A c_B c_C D_A D_B D_C E_A E_B E_C R_A R_B R_C`: version, the change decision of each port (1 for a change), the distance, noise and reference sums |
| end | `change s k_A k_B k_C D_A D_B D_C E_A E_B E_C R_A R_B R_C`: CHANGE_COUNT and the held CHANGE_DIST, CHANGE_NOISE and CHANGE_REF during the last checked symbol s |

### Channel steps

Each item of `channel_steps` changes the channel from symbol `symbol` on, in one of three forms:

| Item | Change |
|---|---|
| `{symbol, channel_set}` | all nine responses become those of that channel set |
| `{symbol, port, source, channel_set}` | response (port, source) alone becomes that of the set |
| `{symbol, port, source, scale_db, phase_deg}` | response (port, source) is scaled by `scale_db` and turned by `phase_deg` (either may be left out) |

A step acts on the transmitted samples. Every sample sent from the first sample of the prefix of symbol `symbol` on passes through the new response, and every earlier sample through the old one. The prefix of that symbol therefore still holds the tail of the symbol before it through the old response, and its 1,024 kept samples see the new response alone, so a training run sees a step only if one of its symbols is at or after `symbol`. Steps apply in symbol order, and a scale applies to the response in force just before it. They take nothing from the board's random numbers, so a case without steps sends exactly the stream that it sent before steps existed, and a case with steps differs from it only in the interference.

## Averaging, counts and restarts

The denoiser's new estimate N of each run is averaged into the set that is active at its denoiser start (the latch), which is always the last set swapped in, because the denoiser starts only with the shadow EMPTY. Port p's three responses use the shift s_p taken at the latch, `fixed.average` does one component and `subsystem.average_set` one set. With s_p = 0 the stored set is N itself, so every case with AVG_SHIFT 0 writes the same files as release 1.0.

The model puts all events on one axis of symbol tags and the gaps between them. Core restarts, COEF_CLEAR, latches and swaps fall in gaps, and a port restart falls at the tag of a symbol in which that port did not run. The latch of a run that ends at symbol e is in the gap after e, or, when HOLD keeps the previous set, anywhere up to that set's latest swap. The swap of a set can fall in any gap of its use window.

Where two events share a gap their order is unknown, and so is the order of a swap or a waiting latch in gap s and the tag of symbol s, because a swap requested in the last clock of the gap takes the flags after `coef_ctrl` has seen the tag. The case generator refuses (`ScheduleError`) a schedule in which a core restart or COEF_CLEAR may meet a latch or a swap, a port restart or an AVG_SHIFT change may meet a latch, or HOLD names a version that two sets carry. A port restart from the tag of a symbol inside a swap window (earliest to latest use) only leaves that port's count after the swap unknown, because the next set is taken whole in either order.

A core restart breaks an open run, frees the correlators and loses a set that has not swapped yet. A lost set gets no version. After COEF_CLEAR the frames are NO_COEF idle until the next set swaps, and that set is version 1. Versions therefore repeat in `sets.txt` and `coefficients.txt` once a case has a COEF_CLEAR.

## Channel-change restart

Each run gives three sums per port, 32-bit unsigned and never saturating:

| Sum | Function | Content |
|---|---|---|
| E_p, noise | `fixed.noise_sum` | \|re\| + \|im\| of taps 128 to 1,023 of the IFFT output (before the window) of the port's three responses |
| D_p, distance | `fixed.distance_sums` | \|N - A\| over re and im of the 3,072 words of the port |
| R_p, reference | `fixed.distance_sums` | \|A\| over the same words |

D_p and R_p stay 0 when the port's shift s_p is 0, because the active bank is then not read. `fixed.change_decision` gives change_p = s_p >= 2 and G != 0 and 16 D_p > G E_p, with G the CHANGE_GAIN value latched with AVG_SHIFT at the denoiser start. `Subsystem(train_len, avg_shift, change_gain=288)` takes CHANGE_GAIN as one value or as one value a symbol, like AVG_SHIFT, and 0 turns the detector off. `subsystem.estimate` makes the new set and E_p of one run, and `subsystem.store_set` the stored set with its sums and decisions.

A change sets the port's restart flag after the latch and before the swap, so the port's count is 0 after that swap and the next set is taken whole. Because the decision on one set decides the shifts of the next, `Subsystem.run` computes the sets in event order, through a callback from `track_counts` at each decision. The decision follows the last store, so it falls between the tags of symbols e + 8 and e + 10 for a run ending at e (later by the wait when HOLD delays the latch). Each set carries `noise`, `dist`, `ref` (three integers each), `change` (three booleans) and `change_gain`. Each state carries `change_counts` (CHANGE_COUNT per port) and `sums`, the held CHANGE_DIST, CHANGE_NOISE and CHANGE_REF of the last decided set.

CHANGE_COUNT is 0 at power-on, cleared by COEF_CLEAR and kept through a core restart, and it counts the changes of its port up to 2^32 - 1. The held sums are loaded by every decided set, also one that a core restart later drops under HOLD, and are kept through a core restart and COEF_CLEAR. The state is `None` where the model cannot tell:

- during a decision window, the count and the flag of a port that changes, and the held sums,
- after a core restart inside the decision window of a set that HOLD keeps, the count of a port that would change and the held sums, until the next clear or decision.

Every decision window lies inside its set's swap window, where the case generator already refuses a COEF_CLEAR or core restart, so only the core restart under HOLD is left. A set lost to a core restart before its decision window is never decided. A COEF_CLEAR in the clock of a change (the clear wins) is below the model's resolution.

## Suppression report

`python3 -m model.report` prints the suppression tables of `runs/suppression.md` and exits with status 1 when a port falls below 40 dB after sixteen training symbols. That check holds for any AVG_SHIFT, because the first set after a restart is taken whole.

The averaging tables follow. Each channel set gets 576 independent M = 16 runs, 64 on the set and 512 on another draw (set c + N for N sets), which stands for unbroken training with one update every 32 symbols. The stored sets for AVG_SHIFT 0, 2, 4 and 6 are measured on eight data symbols of the channel in use. The report prints the worst port after each of the first 32 updates, every port after update 32, the updates needed after the change until every port is back at 40 dB, and the noise reduction and time constant of each shift. The averaging tables are made with the detector off (CHANGE_GAIN 0).

The channel-change tables follow, at CHANGE_GAIN 288 and S = 2, 4 and 6:

- Restarts and D_p / E_p on each static channel set over 64 updates at M = 4, 8 and 16, at the nominal far end and 6 dB stronger, with the margin 20 log10(G / largest ratio).
- The run that detects a redraw of all nine responses, of one port's echo or of one crosstalk response at update 64, each taken from set c + N, and the update at which every port is back at 40 dB.
- A sweep of steps of one port's echo from -0.01 to -3 dB (port c - 1 on set c), detected or not, the lowest suppression after the step without the detector, and the updates to 40 dB with the detector and with CHANGE_GAIN 0. Every size uses the same run seeds.

- The same redraws landing inside the training run after update 64, with the new channel from training symbol 1, 8 or 15 on. The report gives the update whose run restarts, the worst port after updates 1 to 3 and every port after updates 1 to 4 at S = 4, and the updates to 40 dB with the detector and with CHANGE_GAIN 0. The runs after the straddled one are those of the redraw table.
- D_p / E_p of the first set with s_p = 2 after a restart (the fourth set from power-on) over `--first-sets` static channel sets (default 1,000), each with its own four runs. They use channel sets 1,001 upward and far-end levels of -41, -38, -32 and -26 dB, none of which the tables above use, with M cycled through 4, 8 and 16. The report prints the mean, spread, percentiles and largest ratio per M and far-end level, a histogram, the margin to G and the restarts.

The report also exits with status 1 on any restart on a static channel or of a port whose responses did not change, when a redraw between two runs is not detected in the first run after it or 40 dB is not back within two updates after that run, when a redraw inside a run is not detected in that run or the next, and when a first-set ratio exceeds G. `--jobs` (default 8) spreads the runs over processes. The whole report took 548 s with `--jobs 3` on a shared machine (`runs/suppression.md`).

## Tests

`python3 -m pytest model/tests` runs the model tests in well under a minute (129 tests in about 24 s).
