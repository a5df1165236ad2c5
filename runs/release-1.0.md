# Release 1.0 run

One `make release` (`flow/release.sh`) ran on a clean clone of commit ca7b521 with an empty build folder and an empty HOME. It synthesized once, started the four seeds, and ran the other checks in two lanes beside them. It took 94 minutes on a machine that also ran other simulations and, later, four more place-and-route runs.

```
release: test passed in 1323 s
release: tb-long passed in 879 s
release: suppression passed in 3 s
release: model passed in 107 s
release: seeds FAILED, see build/release/seeds.log
release: coverage passed in 860 s
release: fourstate passed in 261 s
release: gate passed in 2774 s
release: ooc FAILED in 1361 s, see build/release/ooc.log
```

## Place and route

| Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings | Routing | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 80.4 | 167.3 | 205.2 | 150.5 | 220.1 | 130.7 | 245.6 | no violation | all 34 pairs within | 74 min | packed |
| 2 | 74.4 | 155.0 | 172.5 | 151.7 | 231.6 | 128.6 | 244.4 | no violation | all 34 pairs within | 23 min | packed |
| 3 | 72.3 | **136.8** | 173.9 | 140.4 | 221.8 | 133.3 | 208.7 | no violation | not judged | 62 min | none |
| 4 | 77.6 | **143.8** | 162.0 | 145.9 | 221.8 | 132.2 | 212.3 | no violation | not judged | 34 min | none |

Targets (MHz): clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. nextpnr ran without allow-fail or allow-unconstrained options, so seeds 3 and 4 stopped before the bitstream. The committed seed and seed 2 meet every clock, hold too, which is what the release asks. Seed 2 was killed by mistake during placement, together with a run of another commit, and was started again by hand with `make pnr SEED=2` in the same clone on the same synthesis output.

Both misses are clk_rx and both are the recovery check of a domain reset routed across the device:

```
seed 3: u_queue_reset.chain -> LUT (99,57) -> g_mark_pipe[0].mark_stage LSR (34,32)   7.31 ns, 6.45 ns routing
seed 4: u_rx_reset.chain    -> LUT (23,41) -> u_host_regs.u_clear_rx.stage LSR (76,73) 6.95 ns, 6.09 ns routing
```

The flops at the far end need no reset. The TX_CLEAR synchronizers carry a level whose flags sit under other resets (commit b7d4318), and the mark pipeline is flushed by clk_rx long before the release queues leave reset (commit e347aa9). The four seeds of the fixed design are in `runs/pnr-05-fixed.md`.

Every routed pair of clocks of seeds 1 and 2 is covered by a row of the specification's crossing table and is within its bound; the tightest are ref to rx (6.09 of 6.67 ns, the gearing reset of the IDDRX2F cells) and eth to core (6.11 of 8 ns, the register bus request). Two rows have no routed pair: pin to eth_rx and pin to sdram, because the paths from the pins into the IDDRX1F cells do not appear in nextpnr's report. nextpnr names every end without a clock `<async>`, which the check matches to both the `pin` and the `PLLs` rows, so such a pair is held to the tighter of them.

Resources of seed 1: 47,684 logic cells of 83,640 (57 %), 30,909 FF, 116 DP16KD, 100 MULT18X18D, 99 I/O. Per unit in `doc/floorplan.rst`, placement picture `runs/placement-release.png` (one colour a unit: orange link_rx, blue fft_rx, green correlators, purple denoiser, red cancellers, brown link_tx, yellow trace, cyan eth_host, light grey host_regs). That picture now shows seed 1 of release 1.2 (`runs/release-1.2.md`).

## Out of context

Every unit met its target except two on clk_eth at 167 MHz:

| Unit | Clock | Fmax | Target | Worst path |
|---|---|---|---|---|
| eth_host | clk_eth | 165.9 | 167 | trace readout address check in `eth_request` to its request flop, 6.03 ns |
| host_regs | clk_eth | 161.2 | 167 | decided target through the in-reset test and the acknowledge into the read-data enable, 6.20 ns |

At b70fb51 the same units reached 169.4 and 194.1 MHz (`runs/ooc-02.md`). In the full device clk_eth reaches 140.4 to 151.7 MHz against 125 MHz on all four seeds. Commit 5116fa9 makes both decisions shallower without adding a clock, and they reach 176.5 and 212.6 MHz (`runs/ooc-02.md`). The other units: fft_rx 98.6, correlator 107.5, canceller 155.5, denoiser 87.4, coef_ctrl 198.4, port_aligner 161.2 and fdx_core 73.8 MHz on clk_core (target 67); link_rx 219.2 on clk_rx (200); link_tx 241.8 on clk_tx and 310.0 on clk_rx (200); trace 135.0 on clk_sdram (133) and 195.7 on clk_eth; sdram_ctrl 174.8 on clk_sdram and 197.2 on clk_eth.

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`): lint, model tests, pins, crossing check tests, every unit testbench and board model self test, 16 CI scenarios, synthesis, pack, planted faults | pass; 11 open planted faults, each caught |
| Long scenarios | full (282,624 tones, spread 18.5 ns), swapreset (19 offsets), host_train_len (4,672 coefficient words), host_trace_long (2,125,824 tones, 87,040 trace words): all 0 mismatches |
| Input and output lane rates | one frame per symbol per lane on all six output lanes; the testbench drives the twelve input lanes at 600 Mb/s |
| Update rate, unbroken training, M = 16 | `full`: sets 1 and 2 in use inside their windows, one update every 32 symbols (678 a second) |
| Trace write rate with refresh | 187.3 MB/s from the first to the last write of 213 records against 188.9 MB/s offered; FIFO high-water 129 and 149 of 512 |
| Host readout rate | 73.16 MB/s (348,160 bytes in 4,759 us) |
| Line coverage, whole RTL, every scenario | 91.7 % (3,296 of 3,595 lines); four lines hit only by a simulation artifact bring it to 91.6 % |
| Netlist smoke test | 36,864 tones and 52 host requests checked, 0 errors (`runs/gate.md`) |
| Four-state run | no unknown control output after reset, RGMII, MDIO, SDRAM pins and trig_out included |
| Suppression | worst port 40.8 dB |
| Murphi | handover 1,981,903 states, host 849,112 states, every faulty variant shows its counterexample |

Not run in this release: a device, the board, and timing of the paths inside the I/O cells.
