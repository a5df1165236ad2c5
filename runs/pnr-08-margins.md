# Margins of clk_rx and clk_eth

Release 1.2 met every clock on all four seeds but kept only 3.2 % on clk_rx (154.8 MHz on seed 2) and 3.4 % on clk_eth (129.2 MHz on seed 3). We aimed for at least 8 % on every clock and every seed 1 to 4 (clk_rx 162 MHz, clk_eth 135 MHz) with no hold violation. We read the routed reports first and changed no flow setting.

## Cause

We ran `make seeds` on 7f83d68, whose netlist is byte for byte that of release 1.2 (run "before" below). It gave the release's figures again on every seed. Besides the critical path of each clock, we read the arrival time at every endpoint from the detailed net timings of each report (`report-N.json`, with a short Python script that is not kept in the repository). That shows what comes next once the worst path is gone.

- clk_eth is set on all four seeds by the same path inside the parser of `eth_host`. It runs from the byte position count (`position`) through 10 or 11 LUT levels to the clock enable of `header_ok`, 7.33 to 7.74 ns with 4.96 to 5.51 ns of routing, placed within four tiles (X101 to X110, Y3 to Y9). The position was decoded into a table of expected header bytes, masked, compared with the byte and reduced in one clock. It is a matter of logic depth and not of placement. No other clk_eth endpoint arrived later than 6.5 ns on any seed.
- clk_rx is set on all four seeds by the path from a flop of lane 0's frame verdict in `link_rx_lane` through six LUTs to the sample count of the symbol-end mark in `link_rx`, 5.45 to 6.46 ns with only 1.48 ns of logic. On seed 2 the lane's flop sits at X61 and the count at X25. With only their block RAMs and multipliers held, the FFTs' logic spreads into the left columns, and the lane flop of this path sat at X44 to X61 on the four seeds and the count at X25 to X47. No other clk_rx endpoint arrived later than 5.57 ns on any seed.

```
before, seed 2   Info: Max frequency for clock                '$glbnet$clk_rx': 154.77 MHz (PASS at 150.01 MHz)
                 Info:   clk-to-q  0.40  0.40 Source g_link_rx[2].u_link_rx.g_lane[0].u_lane.check_end_LUT4_B_C_LUT4_C_Z_LUT4_Z_C_TRELLIS_FF_Q.Q
                 Info:    routing  1.73  4.38 Net ... (59,57) -> (43,67)
                 Info:    routing  1.07  5.63 Net g_link_rx[2].u_link_rx.before_end_LUT4_B_Z[2] (43,67) -> (25,67)
                 Info: 1.48 ns logic, 4.99 ns routing
before, seed 3   Info: Max frequency for clock               '$glbnet$clk_eth': 129.20 MHz (PASS at 125.00 MHz)
                 Info: 2.38 ns logic, 5.36 ns routing
```

## Fix

- `eth_host_rx` decodes the place of each header byte (first byte, destination, Ether type, every captured field, the checksum words, the end of an ARP request) and the expected value of each fixed byte with the byte before it, into flops. Every capture enable and header check now starts from a flop. Both tables of fixed bytes are held because the Ether type is known only from byte 14 on. The flags are exactly the decode of the present position, so no outcome changes, and the verdict still comes two clocks after the last byte.
- Out of context the first form of that change exposed two more paths, a range compare of the position and the end of a trace readout in `eth_request` (`popped + 1 == words_total`). The request engine now keeps that compare as a flag, loaded with the count and with each pop (`runs/ooc-07.md`).
- `link_rx` passes lane 0's word fields (`word_valid`, `word_start`, `word_age`, `word_pos`) and its stop condition (lane error or not locked) through one register before the sample count. The age is one higher there, so the mark still comes 22 clk_rx after the last bit of sample 1,151. The placer can now split the distance between the lane and the count.

We did not change the floorplan. The register takes the distance out of the path, and holding the lane logic beside the pads would bind several thousand cells and their clusters to a region, which has stalled the legalizer before (`runs/pnr-07-floorplan.md`).

## Results

Both runs used `make seeds` (synthesis, then seeds 1 to 4 of `flow/pnr.sh` side by side with `--placer static --router router1`) on a machine shared with other work, load average 3 to 36. "before" is 7f83d68 (the RTL of release 1.2), "after" is 7c6b224. The table is the output of `python3 tools/margins.py before=build/pnr-before after=build/pnr --margin 8`. Figures are in MHz with the margin over the target, and routing is router1's own time.

| Run | Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 1 | 83.0 (+66.1 %) | 136.4 (+9.1 %) | 167.5 (+11.7 %) | 137.4 (+37.4 %) | 166.2 (+10.8 %) | 229.2 (+83.4 %) | 148.4 (+493.5 %) | none | 940 s |
| before | 2 | 84.0 (+68.0 %) | 129.8 (+3.8 %) | 154.8 (+3.2 %) | 133.0 (+33.0 %) | 190.7 (+27.1 %) | 210.3 (+68.2 %) | 146.6 (+486.3 %) | none | 869 s |
| before | 3 | 83.8 (+67.6 %) | 129.2 (+3.4 %) | 183.5 (+22.3 %) | 128.9 (+28.9 %) | 189.1 (+26.0 %) | 216.9 (+73.5 %) | 147.8 (+491.2 %) | none | 588 s |
| before | 4 | 79.1 (+58.3 %) | 132.0 (+5.6 %) | 169.8 (+13.2 %) | 131.3 (+31.3 %) | 172.3 (+14.9 %) | 213.7 (+70.9 %) | 146.9 (+487.5 %) | none | 773 s |
| after | 1 | 78.0 (+55.9 %) | 152.9 (+22.3 %) | 184.8 (+23.2 %) | 138.4 (+38.4 %) | 221.9 (+47.9 %) | 221.0 (+76.8 %) | 151.6 (+506.4 %) | none | 651 s |
| after | 2 | 83.8 (+67.6 %) | 155.4 (+24.4 %) | 192.1 (+28.0 %) | 146.2 (+46.2 %) | 207.0 (+38.0 %) | 224.3 (+79.4 %) | 153.4 (+513.4 %) | none | 549 s |
| after | 3 | 83.5 (+67.0 %) | 152.2 (+21.7 %) | 191.4 (+27.6 %) | 144.1 (+44.1 %) | 187.4 (+24.9 %) | 219.0 (+75.2 %) | 157.6 (+530.5 %) | none | 463 s |
| after | 4 | 77.5 (+55.0 %) | 163.3 (+30.6 %) | 179.3 (+19.5 %) | 141.4 (+41.4 %) | 227.7 (+51.8 %) | 207.3 (+65.8 %) | 152.5 (+509.9 %) | none | 2,628 s |

After the change every clock keeps at least 8 % on every seed, with no hold violation. clk_rx gained 8 to 37 MHz and clk_eth 17 to 31 MHz. The slowest seed is now at 179.3 MHz (19.5 %) on clk_rx and 152.2 MHz (21.7 %) on clk_eth. The other clocks moved with the placement (lowest clk_tx 187.4 MHz, clk_core 77.5 MHz against 79.1 before, clk_sdram 138.4 MHz), and every routed crossing stayed within its bound (ref to rx 2.56 to 2.90 ns against 6.67, eth to core 1.29 to 1.91 ns against 8). SA placement took 325 to 381 s against 483 to 917 s before. Seeds 1 to 3 routed in 463 to 651 s (588 to 940 s before), but seed 4 took 2,628 s against 773 s, with 20,548 arcs still left after 30 minutes. The load average was 3 to 8 when its last 17,000 arcs routed, at about 1,600 arcs a minute, so the load alone does not explain it. We did not find the cause, and a seed over 30 minutes misses the routing aim of release 1.2.

The worst paths after the change:

```
after, seed 4    Info: Max frequency for clock                '$glbnet$clk_rx': 179.31 MHz (PASS at 150.01 MHz)
                 Info:   clk-to-q  0.40  0.40 Source g_link_rx[2].u_link_rx.g_lane[2].u_lane.char_code_TRELLIS_FF_Q_6.Q
                 Info:      setup  0.00  5.58 Source g_link_rx[2].u_link_rx.g_lane[2].u_lane.look_six_TRELLIS_FF_Q_1.DI
                 Info: 1.29 ns logic, 4.28 ns routing
after, seed 3    Info: Max frequency for clock               '$glbnet$clk_eth': 152.18 MHz (PASS at 125.00 MHz)
                 Info:                               rtl/eth/eth_host_rx.sv:116.41-116.53
                 Info: 2.18 ns logic, 4.39 ns routing
after, seed 4    Info: Router1 time 2628.21s
```

clk_rx is now set inside a lane by the character decode (`char_code` into the table lookups) on seeds 2 to 4, 5.2 to 5.6 ns, and on seed 1 by the port's block phase count (`phase` in `link_rx`) into a lane's character register, 5.4 ns. clk_eth is set on every seed by the increment of the byte index (`index_next`) into the flops of the expected header bytes, 6.1 to 6.6 ns.

## Checks

| Check | Result |
|---|---|
| `tb/unit/eth_host/run.sh` | passed, 2,541 checks, all 13 planted faults caught |
| `tb/unit/eth_mac/run.sh` | passed, unchanged unit |
| `tb/unit/link/run.sh` | passed, every mark at its clock; marks one clock off rejected |
| `make lint`, `make timing-check` | passed |
| `tb/top/run.sh` host_regs, host_corners, host_first, host_trace, host_resets, host_coef | passed |
| `tb/top/run.sh` smoke, skew, resets, portdown, clockloss, start_word8, stopboundary, ppm, skewlimit | passed, latency 89.461 to 89.559 us in host_regs, smoke and skew |
| out of context, `runs/ooc-07.md` | eth_host 175.3 MHz against 167, link_rx 207.8 against 200 |
| old against new `eth_host_rx` in lockstep (Verilator, not kept) | 200,000 random frames built from ARP and request templates with corrupted bytes, random gaps and frames back to back, 9,707 requests and 9,527 ARP requests accepted, every output equal in every clock; with `rx_last` left out of the next byte's header flag, 189 clocks differ |
| old against new `eth_request` in lockstep (Verilator, not kept) | 2,000,000 clocks of random parser and bus inputs, 47,475 requests taken, 4,740 trace reads of one word started, every output equal in every clock; with the flag loaded for a count of 2 instead of 1, 1,490,948 clocks differ |

Not run or not decided:

- The two lockstep runs compare the committed units with copies of their release 1.2 source, which are not kept in the repository, so they cannot be repeated from it. They are random simulation, not a proof.
- We tried bounded equivalence checks from reset with yosys `miter` and `sat`. The one of `eth_request`, old against new over 24 clocks, ran into its 1,000 s limit. The one of `eth_host_rx` over 72 clocks, on the first form of the change, was stopped after about 10 minutes to free its core and was not repeated on the committed form. Neither is a result.
- No testbench of the repository reads the trace with a count of 1, the one case where the readout flag is loaded true before the first pop. Only the lockstep run covers it.
- `tb/unit/run.sh` as a whole and the full CI list were not run. The long scenarios, coverage and the release run were not run.
- The figures are of this branch's RTL. Changes to the core, FFT and trace in other branches move the placement, and the release run will measure the merged design.
