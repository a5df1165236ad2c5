# Release 1.2 run of 696eba9, not passed

One `make release` (`flow/release.sh`) ran on a clean clone of 696eba9 with an empty build folder: synthesis, the four seeds, and four lanes of checks beside them (tests, long scenarios, suppression and Murphi; coverage; the four-state run; the netlist smoke test). It did not pass, and release 1.2 is not tagged. For most of its first hour it shared the machine with a CI run on another clone (load average up to 116 on 15 cores), which caused the first failure below.

```
release: test FAILED in 2115 s, see build/release/test.log
release: tb-long passed in 2089 s
release: suppression passed in 182 s
release: model FAILED in 594 s, see build/release/model.log
release: coverage FAILED in 4436 s, see build/release/coverage.log
```

## What failed and why

- `make test`: every step passed except the `core` unit script, whose four-state canceller run with a planted collision (`must_fail canceller_avg-fourstate`) was killed by the script's 300 s limit before it printed anything, so the script could not see the expected error. The same step passed in every CI run on a quieter machine. The top-level CI scenarios, the self test and all 16 planted faults passed in this step.
- `make coverage`: the START_HOLDOFF binary is shared by avg_gap and chg_gap, and `tb/top/coverage.sh` started both at once, so two Verilator builds wrote one object folder (`cc1plus: error: one or more PCH files were found, but they were invalid`) and chg_gap failed to build. Every other scenario passed, and the whole RTL reached 92.6 % (3,574 of 3,858 lines) without chg_gap, which the script rightly does not accept. `coverage.sh` now makes every case and binary before it starts any scenario.
- `make model`: the handover model's host readback run (2,323,242 states, 148 s on a quiet machine and 241 s at a load of 30) was stopped by `run.sh`'s 300 s limit. It ran beside two CI runs, four place-and-route runs and three lanes of the release. Every other run gave its expected result, among them the count run with the change restart (6,877,672 states in 100 s) and DECISION_AFTER_READY with its counterexample (606,741 states). The host readback run is the one closest to the limit, and it did not change in this release.
- Place and route: with the floorplan as it then stood, all four seeds stayed in the static placer's strict legalization (`Strict legalising 51779 cells...`) for over 30 minutes, after about 25 minutes of analytic placement, and were stopped. Two single-seed runs on the same netlist, with and without the rx gearing region, stalled at the same point. The same floorplan had legalized on every earlier netlist. On this one, yosys named the cells differently (5 LUTs and 5 flops after the rx gearing against 32, 22 and 3 carry cells before, one more carry cell in the names of two FFTs, about 230 fewer logic cells in canc2's). Which cluster stalled the legalizer was not found, because nextpnr's Python interface shows neither clusters nor regions of a cell. A cluster split between a region and the rest of the device is the stall that the first form of the script had already shown. The floorplan now holds only the block RAMs and multipliers of each unit (`doc/floorplan.rst`, Regions), which no yosys name can split.

## What passed

| Check | Result |
|---|---|
| Long scenarios (tb-long), 12 | all passed, bit-exact, including chg_inside, chg_gap, chg_reset and chg_clear; avg_long 1,908 s |
| Trace write rate with refresh | 187.3 MB/s from first to last write (463,488 words in 9,898.5 us) against 188.9 MB/s stated |
| Host readout rate | 73.16 MB/s |
| Suppression report | passed in 182 s; it fails on a static restart, a late detection or a port under 40 dB. Its figures were not compared with `runs/suppression.md` |
| CI scenarios and planted faults inside `make test` | 20 scenarios and the self test passed; 16 planted faults caught |
| Four-state run (Icarus) | 845 us in 5,214 s, no unknown control output after release, 18,432 coefficient words stored, the four register requests sent and answered (CHANGE_GAIN 288 and the held CHANGE_NOISE of set 1 read back); its self test's planted unknowns, including one on the change counts, caught |
| Netlist smoke test | gate_avg on the synthesized netlist: 116,736 tones, 0 mismatches, 90 host requests and 853 words checked (coefficient words of both sets, counts, trace words). Its self test, which plants faults in the netlist, was still building when this record was written and is not claimed here |

## Not run

- No seed of this run was routed, so it gives no clock or crossing figure. The runs of the hard-block floorplan on the same netlist are in `runs/pnr-07-floorplan.md`.
- The release was not repeated on a later commit in this session.
