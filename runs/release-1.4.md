# Release 1.4 run

Release 1.4 is commit 0493b9a. One `make release` (`flow/release.sh`) ran on a clean clone of it with an empty build folder, alone on the machine, from 12:42 to 13:37 UTC (3,287 s). `build/release/status.txt` was empty. Every step passed:

```
release: test passed in 1255 s
release: tb-long passed in 846 s
release: suppression passed in 58 s
release: model passed in 275 s
release: seeds passed
release: margins passed
release: coverage passed in 2088 s
release: fourstate passed in 3029 s
release: gate passed in 2866 s
```

It holds the repairs since release 1.3: the lane sequence check and the deskew (`link_rx`, `link_rx_lane`), FRAME_ERRORS for bad frames that end in one clock, the tx reset of `link_tx_port`, the reset crossings of `async_fifo`, `trace_capture` and `regs_core`, the trace armed flop, the compensating DELAYF modes of the input lanes and RGMII receive inputs, the registered UDP length compare, and the FIFO read address without the reset level. Two earlier runs did not pass (below).

## Place and route

`tools/margins.py --margin 8` on the four routed reports (MHz, margin over the clock's frequency):

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 77.2 (+54.5 %) | 157.1 (+25.7 %) | 170.3 (+13.5 %) | 131.6 (+31.6 %) | 213.2 (+42.1 %) | 224.1 (+79.3 %) | 147.9 (+491.5 %) | none | 583 s |
| 2 | 77.2 (+54.4 %) | 150.0 (+20.0 %) | 189.3 (+26.2 %) | 141.9 (+41.9 %) | 168.9 (+12.6 %) | 207.6 (+66.1 %) | 147.0 (+487.8 %) | none | 657 s |
| 3 | 74.0 (+47.9 %) | 152.7 (+22.2 %) | 179.4 (+19.6 %) | 128.2 (+28.2 %) | 167.6 (+11.7 %) | 214.6 (+71.7 %) | 138.4 (+453.4 %) | none | 614 s |
| 4 | 69.2 (+38.5 %) | 140.6 (+12.5 %) | 197.5 (+31.6 %) | 133.4 (+33.4 %) | 200.9 (+33.9 %) | 197.4 (+57.9 %) | 144.9 (+479.7 %) | none | 549 s |

```
margins: every clock keeps 8 % on every seed, with no hold violation
```

Every seed met every clock, hold too, and packed its bitstream, with `--placer static --router router1` and no allow-fail or allow-unconstrained option. The smallest margins and their worst paths:

| Clock, seed | MHz | Path | Delay |
|---|---|---|---|
| clk_tx, 3 | 167.6 (+11.7 %) | `u_link_tx.g_port[0].u_release.release_pos_rx` to `u_port.char_i` | 5.97 ns |
| clk_tx, 2 | 168.9 (+12.6 %) | `u_link_tx.g_port[0].u_release.release_pos_rx` to the port's `head_first` logic | 5.92 ns |
| clk_eth, 4 | 140.6 (+12.5 %) | inside `u_eth_host.u_mac.u_core`, between two flops of the receive side (cells named after `rx_good`) | 7.11 ns |
| clk_rx, 1 | 170.3 (+13.5 %) | `g_link_rx[1].u_link_rx.skew_pop` logic, flop to flop | 5.87 ns |

No output FIFO's reset level is among the worst clk_tx paths. The smallest margin fell from 19.9 % (release 1.3) to 11.7 %, mostly on clk_tx, whose worst path now starts at the release position compare.

Crossings: all 34 routed pairs of each seed are within their rows of the specification's crossing table (`tools/timing_summary.py`). The pairs closest to their bounds:

| Crossing | Seeds 1 to 4 | Bound |
|---|---|---|
| eth to rx (register bus fields) | 4.22, 4.69, 4.33, 4.24 ns | 8 ns |
| eth to tx (register bus fields) | 3.96, 4.40, 4.97, 4.05 ns | 8 ns |
| ref to tx (core_run) | 4.06, 3.83, 3.15, 3.40 ns | 6.67 ns |
| tx to rx (sticky clear) | 2.99, 3.61, 3.56, 3.45 ns | 6.67 ns |

Resources of seed 1: 53,207 logic cells of 83,640, 34,089 FF, 116 DP16KD, 100 MULT18X18D, 99 I/O, 3 EHXPLLL. Placement picture `runs/placement-release.png` (seed 1, `tools/placement_png.py` on the routed netlist).

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`) | every step of `make test`, including `make reset-check`, `make io-check`, the FIFO runs with blind pops and their mutant, and all 21 open planted faults caught (M001 to M030) |
| Bit-exact output | 98 passing scenario runs in the logs of `make test` and `make tb-long`, 29,978,624 tones, 0 mismatches |
| Latency and spread | 89.318 to 89.561 us; worst spread on one output lane 20.1 ns against 33.3 ns |
| Trace write rate with refresh | 187.3 MB/s (463,488 words in 9,898.5 us) against 188.9 MB/s offered |
| Host readout rate | 73.13 MB/s (348,160 bytes in 4,760.9 us) |
| Line coverage, whole RTL | 92.9 % (3,760 of 4,049 lines) |
| Four-state run | Icarus: PASS, 33,796,000 checks, no unknown value on a watched control output after its domain's release; the self test's planted unknowns on core_run, the Ethernet request state, the change counts, a coefficient store enable and TRACE_LAST_SYMBOL caught |
| Netlist smoke test | gate_avg on the synthesized netlist: 116,736 tones, 0 mismatches, 92 host requests and 856 words checked; the self test's flipped trace word and planted multiplier fault caught |
| Murphi | handover 2,323,242 states in 143 s; count run 6,877,672 states; live run 711,054 states; host 849,112 states; every faulty variant shows its counterexample |

The out-of-context runs of the units that hold an `async_fifo` are in `runs/ooc-10.md` and those of the other changed units in `runs/ooc-09.md`. `make release` does not repeat them. The suppression report was read for its pass line only. Not run in this release: a device, the board, and timing of the paths inside the I/O cells.

## Earlier runs, not passed

Both ran from a clean clone with an empty build folder, alone on the machine.

### a720bb7: clk_eth missed on every seed

Every check step passed (test 895 s, tb-long 762 s, suppression 57 s, Murphi 277 s, coverage 1,653 s, four-state 2,353 s, netlist smoke 2,352 s). All four seeds routed, and each missed clk_eth on the same path:

| Seed | clk_eth (MHz) | Path delay |
|---|---|---|
| 1 | 121.4 | 8.24 ns |
| 2 | 114.6 | 8.72 ns |
| 3 | 110.4 | 9.06 ns |
| 4 | 122.8 | 8.14 ns |

```
Info: clk-to-q 0.40 0.40 Source u_eth_host.u_rx.udp_length_TRELLIS_FF_Q_3.Q
Info: logic 0.35 1.36 Source u_eth_host.u_rx.frame_end_..._CCU2C_COUT$CCU2_COMB0.FCO
...  (a carry chain and twelve LUTs, all within tiles (107..110, 4..6))
Info: setup 0.00 8.24 Source u_eth_host.u_rx.frame_end_LUT4_C_Z_TRELLIS_FF_Q.DI
```

The sum `udp_length + 20` and its compare with `total_length` ran in one clock. That logic did not change in this release, but the whole-design synthesis mapped it deeper than before (release 1.3: clk_eth 149.9 MHz or more). Fix (54b779c): the sum is registered (`udp_end`) and compared a clock later; the UDP length ends at byte 39 and the verdict comes 20 or more bytes later, so no verdict changes. `tb/unit/eth_host/run.sh` passed before the second run.

### 54b779c: every clock met, seed 2 short of the 8 % margin on clk_tx

Every step passed except the margin table: test 880 s, tb-long 796 s, suppression 58 s, Murphi 279 s, coverage 1,670 s (92.9 %, 3,760 of 4,049 lines), four-state 2,374 s, netlist smoke 2,342 s, all four seeds met every clock with no hold violation and all 34 crossings within their bounds, and every bitstream packed.

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 76.9 (+53.8 %) | 151.7 (+21.4 %) | 171.5 (+14.3 %) | 119.9 (+19.9 %) | 180.9 (+20.6 %) | 227.5 | 145.5 | 614 s |
| 2 | 77.0 (+53.9 %) | 143.1 (+14.5 %) | 184.1 (+22.7 %) | 133.4 (+33.4 %) | **160.3 (+6.8 %)** | 222.7 | 140.5 | 592 s |
| 3 | 71.2 (+42.3 %) | 148.0 (+18.4 %) | 174.1 (+16.0 %) | 121.9 (+21.9 %) | 193.4 (+28.9 %) | 191.5 | 146.7 | 498 s |
| 4 | 77.7 (+55.3 %) | 151.0 (+20.8 %) | 183.8 (+22.5 %) | 128.0 (+28.0 %) | 198.3 (+32.2 %) | 231.5 | 138.4 | 588 s |

```
margins: SHORT release seed 2: clk_tx 160.3 MHz, +6.8 % over 150.015
Info:   clk-to-q  0.40  0.40 Source u_link_tx.g_port[0].u_port.u_data.u_wr_alive_sync.q_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.24 Source u_link_tx.g_port[0].u_port.u_data.u_store.read_word_TRELLIS_FF_Q_19.DI
```

The path is new in this release: the synchronized level of the write side's reset, which now clears the read side of an output FIFO on its own clock, reaches the read address of the FIFO's RAM. Out of context `link_tx` reached 225.6 MHz on clk_tx (`runs/ooc-09.md`). Seeds 1, 3 and 4 kept 14.3 % or more on every clock. Fix (8fbe5d8, d367d5b): the pop that moves the FIFO's read address leaves out the level, which the clearing edge overrides, and `link_tx_port` asks its output FIFOs with its free head register alone, so `rd_valid` no longer reaches the address (`runs/ooc-10.md`: link_tx 245.0 MHz on clk_tx out of context). c649474 adds FIFO unit runs in which the reader asks for pops regardless of `rd_valid`, with a mutant that takes such a pop and must fail.

`.ci/run` passed on a clean clone of 54b779c with an empty HOME in 448 s.
