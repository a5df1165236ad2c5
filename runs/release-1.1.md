# Release 1.1 run

Release 1.1 is commit 6d4d9fa. One `make release` (`flow/release.sh`) ran on a clean clone of it with an empty build folder. It synthesized once, started the four seeds, and ran the other checks in three lanes beside them (tests and long scenarios, coverage, four-state and netlist smoke). The out-of-context runs are not part of it, because they take the cores that the four seeds need. They were made for every changed unit on the same RTL (`runs/ooc-04.md`). The whole release took 2 hours 25 minutes.

```
release: test passed in 1584 s
release: tb-long passed in 1797 s
release: suppression passed in 51 s
release: model passed in 339 s
release: coverage passed in 3592 s
release: fourstate passed in 5413 s
release: gate passed in 2894 s
release: seeds passed
```

The RTL of 6d4d9fa is that of d114e12, on which an earlier `make release` ran from a clean clone and also passed every check (test 2,177 s, tb-long 1,378 s, coverage 2,812 s, four-state 4,653 s, netlist smoke of the old smoke case 3,125 s, model 141 s). The commits between the two changed the test flow, the handover model and the records (see the last section). Every figure that the two runs share came out the same, seed for seed.

A first release run of the same RTL, on an earlier commit that did not land (99ec7ac), found three faults of the test flow. The planted fault M020 hung the `coef_ctrl` testbench past the mutation limit, the four-state run hit the script's 3,600 s limit beside the seeds, and the netlist copy did not declare START_HOLDOFF. The fixes are in 700a603, before both runs, and the figures of that run came out the same as well.

## Place and route

| Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings | Routing | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 76.4 | 162.4 | 197.4 | 144.3 | 213.3 | 127.9 | 193.9 | no violation | all 34 pairs within | 52 (57) min | packed |
| 2 | 66.2 | 177.7 | 176.3 | 141.7 | 217.3 | 143.1 | 221.3 | no violation | all 34 pairs within | 46 (53) min | packed |
| 3 | 75.3 | 177.0 | 196.6 | 148.4 | 217.6 | 137.8 | 205.2 | no violation | all 34 pairs within | 46 (49) min | packed |
| 4 | 68.2 | 176.4 | 196.9 | 153.3 | 224.0 | 138.0 | 229.6 | no violation | all 34 pairs within | 79 (78) min | packed |

Targets (MHz): clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. nextpnr ran with `--placer static --router router1` and without allow-fail or allow-unconstrained options, so every seed met every clock, hold too, and packed its bitstream. The routing times in parentheses are those of the d114e12 run, whose four seeds gave the same figures. SA placement took 1,343 s on seed 1 (871 s in the d114e12 run). The seeds shared the machine with the three lanes of checks, and in the d114e12 run also with out-of-context, netlist and CI runs on other clones (load average up to 50 on 15 cores), so the times are a rough guide.

All four seeds finished, which no run of 5116fa9 or of the reset-copy study did (`runs/pnr-05-fixed.md`, `runs/pnr-06-reset-router.md`). Against those runs, this RTL adds the copy of the core reset at each core unit and one registered copy of the denoiser engine's enable for each of its 20 layers, the two nets that carried the most overuse in the band around the multiplier row at Y58. Routing still takes 46 to 79 minutes a seed, so the band is eased, not removed.

| Clock | Worst path (seed 1) | Delay | Routing |
|---|---|---|---|
| clk_core | denoiser `push_first` into the engine's twiddle multiplier | 13.09 ns | 9.68 ns |
| clk_rx | bridge of `link_rx` 1, read pointer synchronizer to the write-full flag | 6.16 ns | 4.14 ns |
| clk_tx | `input_up` synchronizer into the register bus state of `host_regs` | 5.07 ns | 4.13 ns |
| clk_sdram | write FIFO head of the trace unit to the other FIFO's pop | 7.82 ns | 5.43 ns |

No reset net is among the worst paths of any clock. clk_rx, the thinnest clock in release 1.0, has 8 % margin on seed 1 and 18 % on the others. clk_core has the least margin on seeds 2 and 4 (66.2 and 68.2 MHz), where the worst path is a receive FFT's twiddle ROM into its multiplier.

Every routed pair of clocks of the four seeds is covered by a row of the specification's crossing table and is within its bound. The tightest are eth to core (6.49 to 7.23 of 8 ns, the register bus request) and ref to rx (3.63 to 5.90 of 6.67 ns, the gearing reset of the IDDRX2F cells). As in release 1.0, the pin to eth_rx and pin to sdram rows have no routed pair, because the paths into the I/O cells do not appear in nextpnr's report.

Resources of seed 1: 49,440 logic cells of 83,640 (59 %), 32,071 FF, 116 DP16KD (36 of them the coefficient banks, none of the banks in LUT RAM), 100 MULT18X18D, 99 I/O. Per unit in `doc/floorplan.rst`, placement picture `runs/placement-release.png`. That picture now shows seed 1 of release 1.2 (`runs/release-1.2.md`).

## Simulation, coverage and models

| Check | Result |
|---|---|
| CI (`make test`) | lint, model tests (97), pins, crossing-check tests, ten unit testbench groups and the board models, the top-level self tests and all 18 CI scenarios, synthesis, pack, and all 13 open planted faults caught |
| Long scenarios | full (282,624 tones, spread 18.5 ns), swapreset (19 offsets), host_train_len (681,984 tones, 4,672 coefficient words), host_trace_long (2,125,824 tones, 87,040 trace words), avg_long (3,569,664 tones), avg_swapreset (17 offsets), avg_gap (17 offsets), gate_avg (116,736 tones): all 0 mismatches |
| Latency and spread | 89.318 to 89.561 us over every scenario; the worst spread on one output lane is 20.1 ns (host_trace_long, avg_long) against 33.3 ns |
| Update rate, unbroken training, M = 16 | `full`: sets 1 and 2 in use inside their windows, one update every 32 symbols (678 a second) |
| Averaging, long set | avg_long: 24 sets of M = 16 with AVG_SHIFT 4, shifts 0, 1, 1, 2 (x4), 3 (x8), 4 (x9), counts 1, 16 and 24 read over the host and matching the model |
| Averaging, swap after the last store | avg_gap (START_HOLDOFF 1,370, READY in clock 128 of a 256-clock gap): a core reset up to the READY clock loses the set, from the swap request clock on keeps it; every set in use bit-exact |
| Trace write rate with refresh | 187.3 MB/s (463,488 words in 9,898.5 us) against 188.9 MB/s offered; write FIFO high-water 129 and 149 of 512 |
| Host readout rate | 73.16 MB/s (348,160 bytes in 4,759.0 us) |
| Line coverage, whole RTL, every scenario | 92.5 % (3,455 of 3,737 lines, 76 runs, power-up counts taken off); by unit in `runs/coverage.md` |
| Suppression | worst port 40.8 dB after sixteen training symbols; with AVG_SHIFT 4, 52.3 dB after 32 updates (`runs/suppression.md`) |
| Four-state run | Icarus, 845 us from power-on in 4,944 s: no unknown value on any watched control output after its domain's release; AVG_SHIFT 3 and TRAIN_LEN 4 written over RGMII, first denoiser start at 331.8 us with shifts 0 0 0, 18,432 coefficient words stored without an unknown bit, set 1 in use at 746.4 us; the self test's three planted unknowns caught |
| Netlist smoke test | `gate_avg` on the synthesized netlist: 116,736 tones, 0 mismatches, set 2 averaged with shift 1 and in use from symbol 27, 77 host requests and 840 words checked (512 coefficient words of sets 1 and 2, two count reads, 256 trace words); self test caught the planted multiplier fault and the flipped trace word |
| Murphi | handover 2,323,242 states, handover count run with the stopping stream and silence restart 1,811,560, host 849,112; all ten faulty variants show their counterexamples (`runs/murphi.md`) |

## Commits between the two runs

The commits between d114e12 and 6d4d9fa change the test flow, the handover model and the records, not the RTL. Their checks ran on their own before the release run of 6d4d9fa ran them all again:

| Commit | Change | Run | Result |
|---|---|---|---|
| 008dc21 | `coef_ctrl_tb` stops after 12 million clocks | planted fault M020 in a CI run | caught in 124 s, was 300 s through the script's limit; 162 s in the release run |
| 3ea0cb5 | netlist smoke case `gate_avg`: two M = 4 runs, set 2 averaged with shift 1 | `make gate` on a clean clone | pass: 116,736 tones, 0 mismatches, set 2 in use from symbol 27, 77 host requests and 840 words checked (512 coefficient words of sets 1 and 2, counts 1 and 2, 256 trace words); self test caught the planted multiplier fault and the flipped trace word |
| 3ea0cb5 | the same case on the RTL, long set | `tb/top/run.sh gate_avg` | pass, the same figures |
| f9074da, bf1f988 | top-level builds and cases redone on content; CI list built side by side, self test beside the list | `tb/top/run.sh all-ci` | all 18 scenarios and the self test pass in 5 min 36 s at a load of 20 to 30 |
| b30003f, bf1f988 | `make test` runs its steps side by side | `.ci/run` on a clean clone of bf1f988 with an empty HOME, beside the release's last netlist build | pass in 14 min 39 s (879 s), all 13 open planted faults caught, M020 in 125 s; an earlier run on b30003f, beside the four seeds at a load of 20 to 50, passed in 33 min 17 s |
| 299d995, 075babf | `coef_ctrl_tb` case of the SILENCE_UNFLAGGED counterexample; README | `.ci/run` on a clean clone of 075babf with an empty HOME, idle machine | pass in 12 min 27 s (747 s), all 13 open planted faults caught |
| ca8f397 | Murphi count run with a stopping stream and the silence restart, variant SILENCE_UNFLAGGED | `make model` on a clean clone of bf1f988 | pass: count run 1,811,560 states, the new variant's counterexample reported; whole script 5 min 30 s beside a netlist build (`runs/murphi.md`) |

Not run in this release: a device, the board, and timing of the paths inside the I/O cells.
