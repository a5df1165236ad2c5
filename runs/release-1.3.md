# Release 1.3 run

Release 1.3 is commit ef20b04. One `make release` (`flow/release.sh`) ran on a clean clone of it with an empty build folder, alone on the machine, from 11:24 to 13:01 UTC (5,814 s). It synthesized once, started the four seeds, and ran the other checks in four lanes beside them (tests, long scenarios with the co-simulation runs, suppression and Murphi; coverage; the four-state run; the netlist smoke test), then checked every clock's margin on every seed with `tools/margins.py --margin 8`. `build/release/status.txt` was empty (no local change). Every step passed:

```
release: test passed in 2022 s
release: tb-long passed in 1757 s
release: suppression passed in 153 s
release: model passed in 390 s
release: seeds passed
release: margins passed
release: coverage passed in 3690 s
release: fourstate passed in 5493 s
release: gate passed in 5019 s
```

The RTL of ef20b04 is that of b919682. The commits between them change the co-simulation cases, the trace unit script and the documents (below, Earlier runs).

## Place and route

`tools/margins.py` on the four routed reports (MHz, margin over the clock's frequency):

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 84.2 (+68.4 %) | 155.4 (+24.3 %) | 180.6 (+20.4 %) | 134.1 (+34.1 %) | 200.2 (+33.4 %) | 225.5 (+80.4 %) | 147.6 (+490.6 %) | none | 1,363 s |
| 2 | 83.7 (+67.3 %) | 161.5 (+29.2 %) | 190.2 (+26.8 %) | 139.3 (+39.3 %) | 195.6 (+30.4 %) | 215.9 (+72.7 %) | 164.4 (+557.6 %) | none | 1,252 s |
| 3 | 82.2 (+64.4 %) | 153.0 (+22.4 %) | 184.2 (+22.8 %) | 128.7 (+28.7 %) | 198.4 (+32.3 %) | 228.9 (+83.2 %) | 148.6 (+494.5 %) | none | 984 s |
| 4 | 79.3 (+58.6 %) | 149.9 (+19.9 %) | 193.2 (+28.8 %) | 142.7 (+42.7 %) | 180.8 (+20.5 %) | 237.4 (+89.9 %) | 150.2 (+500.9 %) | none | 1,256 s |

Targets (MHz): clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. nextpnr ran with `--placer static --router router1` and without allow-fail or allow-unconstrained options; every seed met every clock, hold too, and packed its bitstream. Seed 1's simulated-annealing placement took 1,150 s. The smallest margin is clk_eth on seed 4 (19.9 %); release 1.2 kept 3.2 % on clk_rx (seed 2) and 3.4 % on clk_eth (seed 3), against which the margin work of `runs/ooc-07.md` and `runs/pnr-08-margins.md` was done:

| Clock | Release 1.2, seeds 1 to 4 | Release 1.3, seeds 1 to 4 |
|---|---|---|
| clk_rx | 167.5, 154.8, 183.5, 169.8 | 180.6, 190.2, 184.2, 193.2 |
| clk_eth | 136.4, 129.8, 129.2, 132.0 | 155.4, 161.5, 153.0, 149.9 |

Crossings: all 34 routed pairs of each seed are within their rows of the specification's crossing table (`tools/timing_summary.py`). The pairs closest to their bounds:

| Crossing | Seeds 1 to 4 | Bound |
|---|---|---|
| tx to rx (sticky clear) | 3.35, 3.53, 3.25, 3.48 ns | 6.67 ns |
| ref to tx (core_run) | 4.60, 3.81, 4.07, 3.32 ns | 6.67 ns |
| ref to rx (gearing reset to the IDDRX2F cells) | 2.80, 2.68, 3.22, 2.77 ns | 6.67 ns |
| eth to core (register bus fields) | 1.64, 1.90, 1.40, 1.64 ns | 8 ns |

Resources of seed 1: 52,308 logic cells of 83,640, 33,522 FF, 116 DP16KD, 100 MULT18X18D, 99 I/O, 3 EHXPLLL. Placement picture `runs/placement-release.png` (seed 1, made by `tools/placement_png.py` from the routed netlist).

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`) | lint, model tests, pins (99 ports on 119 pins), crossing and floorplan script tests, host program tests (147), silicon check tests (25) and `tools/silicon_check.py` (source scan, lint of `rtl/subsystem.f`, shell ports, netlist rules: PASS), every unit testbench with its wrong-expectation runs, board models, the top-level self test, the CI scenarios with `cosim_ci` and its checker self test (doctored coefficient word, trace word, symbol label, reset value, read-back, fault and exit caught), the `smoke` case on the latch-based `clock_gate` body (`DUT=asic_gate`), synthesis, pack, and all 21 open planted faults caught |
| Long scenarios | full, swapreset, host_train_len, host_trace_long, avg_long, avg_swapreset, avg_gap, gate_avg, chg_inside, chg_gap, chg_reset, chg_clear, and the co-simulation runs cosim_trace (809 s), cosim_coef (349 s), cosim_readout (301 s), cosim_suppression (92 s), cosim_clear (159 s): all passed, bit-exact |
| Bit-exact output | 100 passing scenario runs of `make test` and `make tb-long`, 30,255,104 tones, 0 mismatches |
| Latency and spread | 89.318 to 89.561 us; worst spread on one output lane 20.1 ns (host_trace_long) against 33.3 ns |
| Trace write rate with refresh | 187.3 MB/s (463,488 words in 9,898.5 us) against 188.9 MB/s offered |
| Host readout rate | 73.16 MB/s (348,160 bytes in 4,759.2 us) |
| Line coverage, whole RTL | 92.8 % (3,630 of 3,913 lines); by unit in `runs/coverage.md` |
| Suppression report | passed in 152 s: worst bit-exact port 40.8 dB against 40.0 dB; 1,000 first sets with s_p = 2 (3,000 port sets): largest static D/E 16.75, 0.62 dB under G = 18.0. These two rows were read from the report; its other tables were not compared line by line with `runs/suppression.md` |
| Four-state run | Icarus, 845 us in 4,868 s: PASS, no unknown value on any watched control output after its domain's release; the self test's planted unknowns on core_run, the Ethernet request state, the change counts, a coefficient store enable and TRACE_LAST_SYMBOL caught |
| Netlist smoke test | gate_avg on the synthesized netlist (synthesis stage 1,612 s): 0 mismatches; the self test's planted multiplier fault and flipped trace word caught (92 host requests and 856 words checked in the faulty run) |
| Murphi | handover 2,323,242 states in 201 s; count run 6,877,672 states in 34 s; live run (COUNT_RUN, LIVE_RUN) 711,054 states in 83 s; host 849,112 states in 17 s; all eleven faulty variants (eight of the handover model, three of the host model) show their counterexamples (`runs/murphi.md`) |

Out-of-context runs of the units changed since release 1.2: `runs/ooc-06.md` (fft_rx, denoiser, fdx_core), `runs/ooc-07.md` (eth_host, link_rx) and `runs/ooc-08.md` (host_regs, trace, run on ef20b04 after the release). `make release` does not repeat them.

Not run in this release: a device, the board, and timing of the paths inside the I/O cells.

## Earlier runs, not passed

### b919682

One `make release` on a clean clone of b919682 (RTL of release 1.3). `test` passed in 1,791 s, suppression and the four seeds passed with the figures of the table above. Two steps failed, and the run was stopped before the four-state run and the netlist smoke test ended:

- `tb-long`: cosim_trace did not wrap the trace buffer. The host trigger came from the case file after 70 s of wall time, so on the loaded machine the capture stopped before the buffer had wrapped.
- `coverage`: cosim_trace failed as above, and the coverage build of cosim_readout saw its capture not stopped within the program's 60 s wait.

Fix (9d03d60): the wrapped capture gets its host trigger from a second program started 2,000 us of simulated time after the arm (`then_us` of a write wait in `tb/top/cosim.py`), and every trace command waits up to 900 s.

### 8bd5432

One `make release` on a clean clone of 8bd5432, alone on the machine. Every step passed except coverage: test 1,851 s, tb-long 1,556 s, suppression 150 s, model 411 s, seeds and margins, fourstate 5,145 s, gate 4,514 s. `coverage` failed in 3,335 s only because cosim_readout failed in the coverage build: its second program re-armed the capture before the reader had started (3 s of wall time), and its third readout was refused by TRACE_STATUS [3] from the SDRAM reset. The whole RTL reached 92.8 % (3,630 of 3,913 lines) in that run, which the script rightly does not accept with a failed scenario.

Fix (ef20b04): each second program waits for the reader's first READ of the buffer (`read_from` wait in `tb/top/cosim.py`), and the re-arm meets a readout of a second capture.
