# Release 1.2 run

Release 1.2 is commit 772da5d. One `make release` (`flow/release.sh`) ran on a clean clone of it with an empty build folder, alone on the machine. It synthesized once, started the four seeds, and ran the other checks in four lanes beside them (tests, long scenarios, suppression and Murphi; coverage; the four-state run; the netlist smoke test). The load average reached 67 on 15 cores in the first half hour, when the four seeds, the coverage scenarios and the CI steps ran together, and fell below 30 after it. The whole release took 1 hour 24 minutes (5,018 s), and `build/release/status.txt` was empty (no local change).

```
release: test passed in 1562 s
release: tb-long passed in 1267 s
release: suppression passed in 132 s
release: model passed in 259 s
release: coverage passed in 2934 s
release: gate passed in 4541 s
release: fourstate passed in 4749 s
release: seeds passed
```

The RTL of 772da5d is that of 696eba9, whose release run did not pass (below). Between the two, the floorplan holds only the block RAMs and multipliers of each FFT and canceller, and the divider reset of each X2 gearing by its connections (`doc/floorplan.rst`, Gearing resets), and the coverage script builds every binary before any scenario starts.

## Place and route

| Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings | SA placement | Routing | Arcs left at 10, 20, 30 min | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 83.0 | 167.5 | 166.2 | 136.4 | 229.2 | 137.4 | 148.4 | no violation | all 34 pairs within | 1,088 s | 964 s | 64,892, 0, 0 | packed |
| 2 | 84.0 | 154.8 | 190.7 | 129.8 | 210.3 | 133.0 | 146.6 | no violation | all 34 pairs within | 942 s | 886 s | 54,681, 0, 0 | packed |
| 3 | 83.8 | 183.5 | 189.1 | 129.2 | 216.9 | 128.9 | 147.8 | no violation | all 34 pairs within | 1,235 s | 690 s | 18,225, 0, 0 | packed |
| 4 | 79.1 | 169.8 | 172.3 | 132.0 | 213.7 | 131.3 | 146.9 | no violation | all 34 pairs within | 951 s | 764 s | 28,733, 0, 0 | packed |

Targets (MHz): clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. nextpnr ran with `--placer static --router router1` and without allow-fail or allow-unconstrained options. Every seed met every clock, hold too, packed its bitstream and routed in under 17 minutes beside the release's other runs (release 1.1: 46 to 79 minutes). The same netlist and seeds, run before the release on an otherwise idle machine, gave the same figures with 456 to 641 s of routing (`runs/pnr-07-floorplan.md`). Arcs left are read from router1's progress table by `tools/router_progress.py`.

Against release 1.1, on the same seeds of the release run (`runs/release-1.1.md`; the two runs shared the machine with their own lanes in the same way):

| Seed | Routing, 1.1 / 1.2 | Arcs left at 10, 20, 30 min, 1.1 | Arcs left at 10, 20, 30 min, 1.2 | clk_rx, 1.1 / 1.2 | clk_eth, 1.1 / 1.2 | clk_core, 1.1 / 1.2 |
|---|---|---|---|---|---|---|
| 1 | 3,125 / 964 s | 159,783, 104,185, 57,557 | 64,892, 0, 0 | 162.4 / 167.5 | 144.3 / 136.4 | 76.4 / 83.0 |
| 2 | 2,731 / 886 s | 138,208, 73,528, 31,701 | 54,681, 0, 0 | 177.7 / 154.8 | 141.7 / 129.8 | 66.2 / 84.0 |
| 3 | 2,755 / 690 s | 177,920, 96,604, 40,253 | 18,225, 0, 0 | 177.0 / 183.5 | 148.4 / 129.2 | 75.3 / 83.8 |
| 4 | 4,712 / 764 s | 185,207, 132,827, 83,540 | 28,733, 0, 0 | 176.4 / 169.8 | 153.3 / 132.0 | 68.2 / 79.1 |

| Crossing | Seeds 1 to 4 | Bound | Release 1.1 |
|---|---|---|---|
| ref to rx (gearing reset to the IDDRX2F cells) | 2.46, 2.30, 2.70, 2.22 ns | 6.67 ns | 3.63 to 5.90 ns |
| eth to core (register bus fields) | 1.90, 1.69, 1.69, 2.00 ns | 8 ns | 6.49 to 7.23 ns |

```
seed 1   ref -> rx    2.46 ns of 6.67  within  u_supervisor.u_rx_gearing.div_reset -> rx_lane[11]$tr_io$IOL
seed 1   eth -> core  1.90 ns of 8.00  within  u_host_regs.access_addr -> u_host_regs.u_core.bus_addr
seed 1   tx -> rx     4.26 ns of 6.67  within  u_host_regs.u_tx.sticky_clear -> u_host_regs.u_clear_rx.stage
seed 1   ref -> tx    3.96 ns of 6.67  within  u_supervisor.core_run -> u_input_up_sync.stage
```

The lowest margins are clk_rx on seed 2 (154.8 MHz, 3.2 %), a `link_rx` lane's symbol-end check at X61 into its frame counter at X25, and clk_eth on seed 3 (129.2 MHz, 3.4 %), an eleven-level path inside `eth_host`'s receive side placed within four tiles (`doc/floorplan.rst`, Routed margins). Release 1.1 kept 8 % and 13 % on the two clocks. The bridge full flag, release 1.1's worst clk_rx path on seed 1 (6.16 ns), no longer appears among the worst clk_rx paths.

Resources of seed 1: 52,176 logic cells of 83,640 (62 %), 33,397 FF, 116 DP16KD, 100 MULT18X18D, 99 I/O. Per unit in `doc/floorplan.rst`, placement picture `runs/placement-release.png` (seed 1).

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`) | lint, model tests, pins (99 ports on 119 pins), crossing and floorplan script tests, every unit testbench with its wrong-expectation runs (the core four-state runs among them), board models, the top-level self test and all 20 CI scenarios, synthesis, pack, and all 16 open planted faults caught |
| Long scenarios | full (282,624 tones), swapreset (19 offsets), host_train_len (681,984 tones, 4,672 coefficient words), host_trace_long (2,125,824 tones, 87,040 trace words), avg_long (3,569,664 tones), avg_swapreset (17 offsets), avg_gap, gate_avg (116,736 tones), chg_inside, chg_gap, chg_reset, chg_clear: all 12 passed, 0 mismatches |
| Latency and spread | 89.539 to 89.561 us over the long set; worst spread on one output lane 20.1 ns (host_trace_long, avg_long) against 33.3 ns |
| Update rate, unbroken training, M = 16 | `full`: sets 1 and 2 in use inside their windows, one update every 32 symbols (678 a second) |
| Averaging, long set | avg_long: counts read over the host (3 count reads, 1 change read) matching the model |
| Channel change, long set | chg_inside 98 words checked (5 count reads, 5 change reads), chg_gap 76 (4 and 4), chg_reset and chg_clear at every offset, all bit-exact with their change registers |
| Trace write rate with refresh | 187.3 MB/s (463,488 words in 9,898.5 us) against 188.9 MB/s offered |
| Host readout rate | 73.16 MB/s (348,160 bytes in 4,759.0 us) |
| Line coverage, whole RTL, every scenario | 92.6 % (3,574 of 3,858 lines, 92 runs with chg_gap among them, power-up counts taken off); by unit in `runs/coverage.md` |
| Suppression report | passed in 132 s: worst port 40.8 dB; 0 restarts on static channels, largest static D/E 16.36 (0.83 dB under G = 18.0); every redraw detected in the first run with 40 dB at update 2; every echo step of -0.1 dB or more detected. Every table row that `runs/suppression.md` quotes from the report came out the same; the two tables that it regroups (static D/E, redraws) carry the same figures |
| Four-state run | Icarus, 845 us from power-on in 4,186 s: no unknown value on any watched control output after its domain's release; the four register requests sent and answered (CHANGE_GAIN 288 and the held CHANGE_NOISE of set 1 read back); AVG_SHIFT 3 and TRAIN_LEN 4, first denoiser start at 331.8 us, 18,432 coefficient words stored without an unknown bit, set 1 in use at 746.4 us; the self test's planted unknowns on core_run, the Ethernet request state, the change counts and a coefficient store enable caught |
| Netlist smoke test | `gate_avg` on the synthesized netlist: 116,736 tones, 0 mismatches, 90 host requests and 853 words checked (512 coefficient words, 2 count reads, 256 trace words); the self test caught the planted multiplier fault (12,193 tones differ) and the flipped trace word |
| Murphi | handover 2,323,242 states in 160 s, count run with the change restart 6,877,672 states, host 849,112; all ten faulty variants show their counterexamples (`runs/murphi.md`) |

The out-of-context runs of every unit changed since release 1.1 are in `runs/ooc-05.md` (2e2be1e and 696eba9, whose RTL is that of 772da5d). `make release` does not repeat them.

Not run in this release: a device, the board, and timing of the paths inside the I/O cells.

## Earlier run of 696eba9, not passed

One `make release` (`flow/release.sh`) ran on a clean clone of 696eba9 with an empty build folder: synthesis, the four seeds, and four lanes of checks beside them (tests, long scenarios, suppression and Murphi; coverage; the four-state run; the netlist smoke test). It did not pass, and release 1.2 is not tagged. For most of its first hour it shared the machine with a CI run on another clone (load average up to 116 on 15 cores), which caused the first failure below.

```
release: test FAILED in 2115 s, see build/release/test.log
release: tb-long passed in 2089 s
release: suppression passed in 182 s
release: model FAILED in 594 s, see build/release/model.log
release: coverage FAILED in 4436 s, see build/release/coverage.log
```

### What failed and why

- `make test`: every step passed except the `core` unit script, whose four-state canceller run with a planted collision (`must_fail canceller_avg-fourstate`) was killed by the script's 300 s limit before it printed anything, so the script could not see the expected error. The same step passed in every CI run on a quieter machine. The top-level CI scenarios, the self test and all 16 planted faults passed in this step.
- `make coverage`: the START_HOLDOFF binary is shared by avg_gap and chg_gap, and `tb/top/coverage.sh` started both at once, so two Verilator builds wrote one object folder (`cc1plus: error: one or more PCH files were found, but they were invalid`) and chg_gap failed to build. Every other scenario passed, and the whole RTL reached 92.6 % (3,574 of 3,858 lines) without chg_gap, which the script rightly does not accept. `coverage.sh` now makes every case and binary before it starts any scenario.
- `make model`: the handover model's host readback run (2,323,242 states, 148 s on a quiet machine and 241 s at a load of 30) was stopped by `run.sh`'s 300 s limit. It ran beside two CI runs, four place-and-route runs and three lanes of the release. Every other run gave its expected result, among them the count run with the change restart (6,877,672 states in 100 s) and DECISION_AFTER_READY with its counterexample (606,741 states). The host readback run is the one closest to the limit, and it did not change in this release.
- Place and route: with the floorplan as it then stood, all four seeds stayed in the static placer's strict legalization (`Strict legalising 51779 cells...`) for over 30 minutes, after about 25 minutes of analytic placement, and were stopped. Two single-seed runs on the same netlist, with and without the rx gearing region, stalled at the same point. The same floorplan had legalized on every earlier netlist. On this one, yosys named the cells differently (5 LUTs and 5 flops after the rx gearing against 32, 22 and 3 carry cells before, one more carry cell in the names of two FFTs, about 230 fewer logic cells in canc2's). Which cluster stalled the legalizer was not found, because nextpnr's Python interface shows neither clusters nor regions of a cell. A cluster split between a region and the rest of the device is the stall that the first form of the script had already shown. The floorplan now holds only the block RAMs and multipliers of each unit (`doc/floorplan.rst`, Regions), which no yosys name can split.

### What passed

| Check | Result |
|---|---|
| Long scenarios (tb-long), 12 | all passed, bit-exact, including chg_inside, chg_gap, chg_reset and chg_clear; avg_long 1,908 s |
| Trace write rate with refresh | 187.3 MB/s from first to last write (463,488 words in 9,898.5 us) against 188.9 MB/s stated |
| Host readout rate | 73.16 MB/s |
| Suppression report | passed in 182 s; it fails on a static restart, a late detection or a port under 40 dB. Its figures were not compared with `runs/suppression.md` |
| CI scenarios and planted faults inside `make test` | 20 scenarios and the self test passed; 16 planted faults caught |
| Four-state run (Icarus) | 845 us in 5,214 s, no unknown control output after release, 18,432 coefficient words stored, the four register requests sent and answered (CHANGE_GAIN 288 and the held CHANGE_NOISE of set 1 read back); its self test's planted unknowns, including one on the change counts, caught |
| Netlist smoke test | gate_avg on the synthesized netlist: 116,736 tones, 0 mismatches, 90 host requests and 853 words checked (coefficient words of both sets, counts, trace words). Its self test, which plants faults in the netlist, was still building when this record was written and is not claimed here |

### Not run

- No seed of this run was routed, so it gives no clock or crossing figure. The runs of the hard-block floorplan on the same netlist are in `runs/pnr-07-floorplan.md`.
- The release was not repeated on a later commit in this session.
