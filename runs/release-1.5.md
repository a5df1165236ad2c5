# Release 1.5 run

Release 1.5 is commit 052f817. One `make release` (`flow/release.sh`) ran on a clean clone of it with an empty build folder, alone on the machine, from 21:31 to 22:34 UTC (3,737 s). `build/release/status.txt` was empty. Every step passed:

```
release: test passed in 1327 s
release: tb-long passed in 1114 s
release: suppression passed in 86 s
release: model passed in 337 s
release: seeds passed
release: margins passed
release: coverage passed in 2409 s
release: fourstate passed in 3521 s
release: gate passed in 3286 s
```

It holds the reset acknowledge of `async_fifo` (bebd36e, `runs/fifo-reset-ack.md`), with `host_lockloss` in the CI set of the top-level testbench, the stopped-clock runs of the FIFO unit testbench and their planted faults. One earlier run did not pass (below).

## Place and route

`tools/margins.py --margin 8` on the four routed reports (MHz, margin over the clock's frequency):

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 75.2 (+50.3 %) | 153.1 (+22.5 %) | 188.5 (+25.6 %) | 118.8 (+18.8 %) | 202.1 (+34.7 %) | 229.5 (+83.6 %) | 139.0 (+455.9 %) | none | 917 s |
| 2 | 76.0 (+52.0 %) | 150.1 (+20.0 %) | 184.3 (+22.9 %) | 121.1 (+21.1 %) | 179.6 (+19.7 %) | 225.8 (+80.7 %) | 143.6 (+474.5 %) | none | 752 s |
| 3 | 74.0 (+48.0 %) | 149.8 (+19.9 %) | 185.6 (+23.7 %) | 130.7 (+30.7 %) | 206.8 (+37.8 %) | 222.0 (+77.6 %) | 140.7 (+462.8 %) | none | 765 s |
| 4 | 78.0 (+55.9 %) | 141.6 (+13.3 %) | 184.5 (+23.0 %) | 121.1 (+21.1 %) | 210.4 (+40.2 %) | 219.5 (+75.6 %) | 139.3 (+457.1 %) | none | 747 s |

```
margins: every clock keeps 8 % on every seed, with no hold violation
```

Every seed met every clock, hold too, and packed its bitstream, with `--placer static --router router1`. The figures are those of the `make seeds` of bebd36e in `runs/fifo-reset-ack.md`, whose RTL is the same. The smallest margin is 13.3 % (clk_eth, seed 4), against 11.7 % in release 1.4. The worst clk_eth paths of `runs/ooc-11.md` start at the MAC's receive output flops; the full-device paths were not read in this run.

Crossings: all 34 routed pairs of each seed are within their rows of the specification's crossing table (`tools/timing_summary.py`, 136 rows within). The pairs closest to their bounds, over the four seeds:

| Crossing | Routed delay | Bound |
|---|---|---|
| eth to rx (register bus fields) | 4.64 to 4.90 ns | 8 ns |
| eth to tx (register bus fields) | 3.81 to 4.21 ns | 8 ns |
| ref to tx (core_run) | 3.26 to 4.12 ns | 6.67 ns |
| tx to rx (sticky clear) | 3.33 to 3.90 ns | 6.67 ns |

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`) | every step, including the FIFO stopped-clock runs with their planted faults, `host_lockloss`, `make reset-check`, `make io-check` and the planted faults of `tests/mutation/faults.csv` |
| Bit-exact output | 112 passing scenario runs in the logs of `make test` and `make tb-long`, 30,728,192 tones, 0 mismatches |
| Latency and spread | 89.318 to 89.561 us; worst spread on one output lane 20.1 ns against 33.3 ns |
| Trace write rate with refresh | 187.3 MB/s (463,488 words in 9,898.5 us) against 188.9 MB/s offered |
| Host readout rate | 73.13 MB/s (348,160 bytes in 4,760.9 us) |
| Line coverage, whole RTL | 92.9 % (3,771 of 4,060 lines) |
| Four-state run | Icarus: PASS, the self test's planted unknowns caught |
| Netlist smoke test | gate_avg on the synthesized netlist, PASS; the self test's flipped trace word and planted multiplier fault caught |
| Murphi | handover 2,323,242 states in 181 s; count run 6,877,672 states; live run 711,054 states; every faulty variant shows its counterexample |

The out-of-context runs of the units that hold an `async_fifo` are in `runs/ooc-11.md`; `make release` does not repeat them. The suppression report was read for its pass line only. Not run in this release: a device, the board, and timing of the paths inside the I/O cells.

## Earlier run, not passed

### 8b7b5e4: chg_inside and host_trace_long failed on the new FIFO watch

The run of 8b7b5e4 (20:13 to 21:12 UTC, clean clone, alone on the machine) passed test (1,284 s), suppression, Murphi, the four seeds and the margins (the same table as above), the four-state run and the netlist smoke test. tb-long failed chg_inside and host_trace_long, and coverage failed with them ("a scenario failed, so the coverage figure does not stand"; it read 92.9 %). Both scenarios were bit-exact and failed on one host check:

```
  FAIL stale: 1
       0.100 us: entry 1 of the mac_rx FIFO taken after the eth reset, 0 written since
```

The new watch of the MAC receive FIFO in `tb_top` counted from time zero. At the first `clk_eth` edge the flops still held their random power-up values (`--x-initial unique`), `rst_eth_n` read 1 until that edge cleared it, and the watch took a random pop for an entry after the eth reset. Fix (052f817): the watch counts only while the board reset pin is high. chg_inside and host_lockloss passed before the second run, and host_lockloss on the FIFO of 0493b9a still failed in 10 of 12 runs.
