# diabase-fdx

diabase-fdx is the FPGA prototype of the echo and crosstalk canceller of a three-port full-duplex fiber-to-coax node, on a Lattice LFE5U-85F-8BG756. Twelve 600 Mb/s LVDS input lanes bring each port's received samples and transmitted tones. A 50 MHz subsystem written ASIC-style (receive FFT, correlators, one denoiser, ping-pong coefficient banks, subtractor) removes the echo and crosstalk tone by tone, and six LVDS output lanes carry the cancelled tones at a fixed latency. The shell adds a gigabit RGMII host port, which carries the register bus, coefficient readback and trace readout, and a trace buffer in an SDR SDRAM.

The design is described in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the pins and banks in `doc/pins.rst`, the placement in `doc/floorplan.rst`, the subsystem for silicon in `doc/silicon.rst` and the review findings in `doc/design_review.rst`. The bench host program `fdxhost` and its user guide `doc/host_guide.rst` let a bench use the register bus, the coefficient readback and the trace.

## Running the tests

```
make test
```

This is what CI runs (`.ci/run` installs pytest, NumPy and PyYAML first). It lints the RTL with Verilator, runs the model's tests, the pin check, the tests of the crossing check, of the margin table and of the floorplan script, runs the host program's tests against its stand-in device, runs every unit testbench and the board models' self tests, runs the top-level testbench's CI scenarios bit-exact against the model (lanes and host port), among them `cosim_ci`, in which the host program itself talks to the RTL through a UDP bridge, and the smoke case with the latch-based ASIC body of `clock_gate`, runs the silicon check of the subsystem (`make silicon`) and its tests, synthesizes the whole design with `synth_ecp5`, packs it for the device with nextpnr, requires every planted fault of `tests/mutation/faults.csv` to be caught, checks the reset and synchronizer structure of the whole design (`make reset-check`) and the delay modes of the input and RGMII receive cells with the interface budgets (`make io-check`). These steps run side by side (`make -j8`, output kept per step), and the planted faults start once the pack is done. The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and PyYAML, as found on the PATH. `.ci/run` took 14 min 25 s on a clean clone of ec5c90a (release 1.2 and its records) with an empty HOME on an otherwise idle machine, and 12 min 1 s on 3c583d1.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make silicon` | the silicon check alone: lint of `rtl/subsystem.f`, Yosys generic synthesis of `fdx_core` with memories kept as cells and `clock_gate` a black box, the netlist rules, and `doc/silicon.rst` written again (part of CI, about 5 minutes) |
| `make reset-check` | the tests of `tools/reset_check.py`, then the check on the whole design: no flop with an asynchronous reset feeds a flop outside that reset except the exceptions of `tools/reset_exceptions.txt`, and every synchronizer's first flop takes its data straight from a flop (part of CI, about 10 s) |
| `make io-check` | every input lane's DELAYF in ECLK_CENTERED and every RGMII receive input's in SCLK_CENTERED in the synthesized netlist, with no numeric DEL_VALUE, and every interface budget of the specification adding up to a positive margin (part of CI) |
| `make tb-long` | the long top-level scenarios (the co-simulation runs of the host program: coefficient readback across swaps under HOLD, every trace tap combination with a wrapped buffer and a host stop, readouts met by an sdram reset and a re-arm of a second program, the suppression command, a COEF_CLEAR between runs; M = 16 over two updates, core reset around the swap, TRAIN_LEN over the host, a full-rate trace capture of 215 symbols, 24 averaged M = 16 updates, core resets around a swap after averaging and around a swap right after the last store, the netlist smoke case on the RTL, channel steps inside a run and of a crosstalk response, a swap right after a detected change, and a core reset or COEF_CLEAR in the clocks around the change decision) |
| `make coverage` | line coverage of the whole RTL by every top-level scenario, failing under 90 % |
| `make fourstate` | a short four-state run of the top level in Icarus, failing on an unknown control output after reset |
| `make gate` | the netlist smoke case `gate_avg` on the synthesized netlist: two M = 4 runs, the second set averaged, with host traffic |
| `make pnr SEED=n` | synthesis, place and route with nextpnr-ecp5, `ecppack`, the clock and crossing summary and the floorplan table for one seed |
| `make seeds` | four seeds side by side |
| `make ooc` | each unit out of context, a third over its clocks |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make suppression` | the suppression report of the model |
| `make release` | all of the above except `make ooc` from the checkout as it stands, and the margin table of the four seeds, failing under 8 % (`flow/release.sh`) |

Build products go to `build/`. Synthesis, place and route, the simulator builds of the top-level and netlist testbenches and the top-level cases are redone when the content of their inputs changes (`tools/run_stage.py`), not their dates.

## Bench host program

`fdxhost` needs Python 3 and NumPy and runs from the top of a checkout:

```
python3 -m pip install numpy
python3 -m fdxhost status
python3 -m fdxhost set AVG_SHIFT 4
python3 -m fdxhost coef --out set.npz
python3 -m fdxhost trace --port A --trigger host --host-trigger --post 100 --out capture.npz
python3 -m fdxhost suppression capture.npz
```

The host's bench interface needs an address in 192.168.1.0/24 and a 1 Gb/s link (`doc/host_guide.rst`, Setting up the host). Every command, option, file format, status and exit status is in the guide and in the specification's Host program section. The program keeps one request outstanding and resends it unchanged after its time-out, so a lost datagram never applies a write twice. It saves a coefficient set only if it was read between two COEF_STATUS reads of the same version (or under HOLD, which it always puts back), and a trace capture only if the trace state registers did not change during the readout.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design; `rtl/files.f` lists every file, `rtl/subsystem.f` those of the subsystem for silicon, and `rtl/asic/` holds the latch-based gate body, which the FPGA build does not read |
| `fdxhost/` | the bench host program |
| `model/` | the bit-exact NumPy model, case generator, host data, suppression report and Murphi models |
| `tb/unit/`, `tb/top/`, `tb/models/` | unit testbenches, the top-level testbench, and the SDRAM, PHY and RGMII host models |
| `tb/gate/`, `tb/fourstate/` | the netlist smoke test and the four-state run |
| `sim/ecp5/` | simulation models of the ECP5 primitives used |
| `constraints/` | the LPF |
| `flow/`, `tools/` | synthesis, place and route, release and checking scripts |
| `tests/` | case parameters, the host program's tests and stand-in device (`tests/host`), the silicon check's tests (`tests/silicon`), pin, crossing, margin and floorplan tests, planted faults |
| `runs/` | records of the runs that decided something |

## Status

Release 1.5 is commit 052f817. It adds the reset acknowledge of the async FIFOs: a side whose clock is stopped while the other side is reset alone now holds that side down until it has run and cleared, so no stale word crosses after a PLL_ETH lock loss with `eth_rxc` stopped or after a tx or sdram reset with `clk_core` stopped (specification, Clocks; `runs/fifo-reset-ack.md`). The top-level scenario `host_lockloss` and the FIFO unit testbench's stopped-clock runs fail on release 1.4's FIFO and pass. Its full-size runs were made by one `make release` from a clean clone with an empty build folder, alone on the machine, and every check passed, every clock keeping 13.3 % or more over its frequency on all four seeds (`runs/release-1.5.md`). An earlier `make release` of 8b7b5e4 did not pass, because the new FIFO watch of the top-level testbench counted random power-up values as a stale entry; its cause and fix are in the same file.

Release 1.4 is commit 0493b9a. It holds the repairs since release 1.3: a lane's sequence number out of step makes one bad frame, the deskew keeps every locked lane's words so that a port joins at the first symbol start after a bad frame, FRAME_ERRORS counts bad frames that end in one clock, a tx reset loses only the symbol it cuts, each side of an async FIFO and every power-on register sees another domain's reset only on its own clock edge (`make reset-check`), the trace armed level leaves its clock from a flop, the input lanes and RGMII receive inputs pass DELAYF cells in the data sheet's compensating modes (`make io-check`, specification Interface timing), and an async FIFO's read address no longer depends on the other side's reset level. Its full-size runs were made by one `make release` from a clean clone with an empty build folder, alone on the machine, and every check passed, every clock keeping 11.7 % or more over its frequency on all four seeds (`runs/release-1.4.md`). Two earlier `make release` runs, of a720bb7 (clk_eth missed) and 54b779c (clk_tx at +6.8 % on one seed), did not pass; their causes and fixes are in the same file.

Release 1.3 is commit ef20b04. It adds the bench host program (`fdxhost`, section Bench host program) with its tests against a stand-in device and its co-simulation against the RTL, the trace registers TRACE_STATUS [5] and TRACE_LAST_SYMBOL, the subsystem for silicon (clock gates and the sample-phase divider inside `fdx_core`, twiddle tables in `mem_rom`, `make silicon` and `doc/silicon.rst`), register stages that raise the clk_rx and clk_eth margins, the change detector's open figures and the Murphi live run. Its full-size runs were made by one `make release` from a clean clone with an empty build folder, alone on the machine, and every check passed, every clock keeping 19.9 % or more over its frequency on all four seeds (`runs/release-1.3.md`). Two earlier `make release` runs, of b919682 and 8bd5432 with the same RTL, did not pass; their causes and fixes are in the same file.

Release 1.2 is commit 772da5d. It adds the channel-change restart (per-port D, E and R sums, the decision against CHANGE_GAIN, CHANGE_COUNT and the held values, specification section Channel-change restart), the async FIFO full flag registered from the next Gray pointer, the core's register bus fields taken into flops before decoding, and a floorplan that holds each receive FFT's and canceller's block RAMs and multipliers in a band of its own and each X2 gearing's divider reset beside its lanes. Its full-size runs were made by one `make release` from a clean clone with an empty build folder, alone on the machine, and every check passed (`runs/release-1.2.md`). An earlier `make release` of 696eba9, with the same RTL, did not pass, and its record is kept in the same file.

Release 1.1 is commit 6d4d9fa. Its full-size runs were also made by one `make release` from a clean clone with an empty build folder, and every check passed (`runs/release-1.1.md`). Its RTL is that of d114e12, whose own `make release` gave the same figures. The commits between the two changed the test flow, the handover model and the records: a watchdog in the `coef_ctrl` testbench, the netlist smoke case `gate_avg` with an averaged set, builds and cases redone on content, CI steps side by side, and the silence restart in the Murphi count run. Release 1.0 (ca7b521) is in `runs/release-1.0.md`. Each figure below names its commit and record.

### Met

| Requirement | Figure | Commit | Record |
|---|---|---|---|
| Release 1.5: every clock met in the full device, hold too, on all four seeds, each at least 8 % over its frequency | clk_core 74.0 to 78.0, clk_rx 184.3 to 188.5, clk_tx 179.6 to 210.4, clk_eth 141.6 to 153.1, eth_rxc 219.5 to 229.5, clk_sdram 118.8 to 130.7 MHz; smallest margin 13.3 % (clk_eth, seed 4); no hold violation, every bitstream packed, routing 747 to 917 s a seed beside the other release runs | 052f817 | `runs/release-1.5.md` |
| Release 1.5: every clock crossing bounded in the routed delays | all 34 routed pairs of all four seeds within their rows; eth to rx 4.64 to 4.90 of 8 ns, eth to tx 3.81 to 4.21 of 8 ns, ref to tx 3.26 to 4.12 of 6.67 ns, tx to rx 3.33 to 3.90 of 6.67 ns | 052f817 | `runs/release-1.5.md` |
| Release 1.5: output bit-exact, latency and spread | 112 passing scenario runs (CI, long set and co-simulation), 30,728,192 tones, 0 mismatches; latency 89.318 to 89.561 us; worst spread on one lane 20.1 ns against 33.3 ns | 052f817 | `runs/release-1.5.md` |
| Release 1.5: line coverage of the whole RTL, 90 % | 92.9 % (3,771 of 4,060 lines), co-simulation runs included | 052f817 | `runs/release-1.5.md` |
| Release 1.5: four-state run, netlist smoke test, Murphi | four-state run PASS with its planted unknowns caught; gate_avg on the netlist 0 mismatches with its planted faults caught; handover 2,323,242 states, count run 6,877,672, live run 711,054, every faulty variant with its counterexample | 052f817 | `runs/release-1.5.md` |
| Release 1.5: trace write and host readout rates | 187.3 MB/s with refresh against 188.9 MB/s offered; host readout 73.13 MB/s | 052f817 | `runs/release-1.5.md` |
| Release 1.5: no stale word across an async FIFO when the write clock stops while the read side resets alone, and no more than the specification allows when the read clock stops while the write side resets alone (known issues) | host_lockloss: 12 of 12 runs ETH_DROPPED 0 (10 of 12 fail on release 1.4's FIFO); FIFO unit testbench: 12 stopped-clock runs pass (all 12 fail on release 1.4's FIFO), planted faults caught | 052f817 | `runs/fifo-reset-ack.md` |
| Release 1.5: planted faults caught by CI | all 21 open faults (M001 to M030) caught in the release's `make test`, and the FIFO unit testbench's own planted faults (`no_ack`, `stale_full`, `late_ready`, `slow_ack`, `+repeat_limit=0`) | 052f817 | `runs/release-1.5.md`, `tests/mutation/faults.csv` |
| Release 1.4: planted faults caught by CI | all 21 open faults (M001 to M030) caught in the release's `make test` | 0493b9a | `runs/release-1.4.md`, `tests/mutation/faults.csv` |
| Release 1.5: CI | `.ci/run` 701 s on a clean clone of 3ac2fb3 (release 1.5 RTL and tests, with its records) with an empty HOME, every step passing; a first attempt started from a background shell failed the three interrupt tests of `make host-test` (known issues) | 3ac2fb3 | this table |
| Release 1.4: CI | `.ci/run` 493 s on a clean clone of 372410a (release 1.4 RTL and tests, with its records) with an empty HOME, every step passing | 372410a | this table |
| Units with an async FIFO out of context, a third over their clock, after the reset acknowledge | seeds 1 and 2: link_tx 235.5 and 221.0 (clk_tx), link_rx 223.6 and 218.3 (clk_rx) against 200; trace 150.6 and 145.3, sdram_ctrl 168.4 and 175.4 (clk_sdram) against 133; eth_host clk_eth 174.0, 176.8 and 174.9 on seeds 2 to 4 against 167, missed on seed 1 (known issues) | bebd36e | `runs/ooc-11.md` |
| Output bit-exact with the NumPy model | every tone of every data frame in the 20 CI and 12 long top-level scenarios, 0 mismatches (25,911,296 tones, 3,569,664 in avg_long alone) | 772da5d | `runs/release-1.2.md` |
| Latency under 100 us after every reset | 89.318 to 89.561 us | 772da5d | `runs/release-1.2.md` |
| Same delay within one output lane word (33.3 ns) | worst spread per lane 20.1 ns (host_trace_long, avg_long), over resets, clock loss, re-locks, host resets and +-100 ppm drifting clocks | 772da5d | `runs/release-1.2.md` |
| Suppression at least 40 dB after 16 training symbols | worst port 40.8 dB, nine ports over three channel sets (floating point 40.9 dB); the first set after a restart is taken whole, so averaging keeps it | 772da5d | `runs/suppression.md`, `runs/release-1.2.md` |
| Update rate, unbroken training with M = 16 | one update every 32 symbols, 678 a second (full); averaging adds no time to an update | 772da5d | `runs/release-1.2.md` |
| Exponential averaging with per-port update counts | W = A + rnd(N - A, s_p) bit-exact at every shift (unit testbench and model); avg_long: 24 M = 16 sets with AVG_SHIFT 4, counts 1, 16 and 24 read over the host; model: 52.3 dB after 32 updates with AVG_SHIFT 4, 48.6 dB with 2 | 772da5d | `runs/release-1.2.md`, `runs/suppression.md` |
| Subtractor never uses a half-updated set | Murphi handover model with the averaging store pipeline (2,323,242 states, and 6,877,672 in the count run with the silence and change restarts); core reset at 19, 17 and 17 offsets around a swap (swapreset, avg_swapreset, avg_gap) and at every offset of chg_reset | 772da5d | `runs/murphi.md`, `runs/release-1.2.md` |
| Lost clock or lane keeps coefficients, sends flagged idle frames, retrains without reconfiguration | clockloss, portdown, skew, resets, stopboundary, avg_restarts (a clock loss with TRAIN_LEN at 4 retrains with no host write) | 772da5d | `runs/release-1.2.md` |
| Host protocol with sessions, replay and STALE | Murphi host model, 849,112 states; every counterexample a directed test | 772da5d | `runs/murphi.md`, `runs/release-1.2.md` |
| Every register live, each reset alone in mid-traffic, an access in the first clock after each reset | host_regs, host_resets, host_first, host_corners (an access waiting when its domain enters reset answers IN_RESET) | 772da5d | `runs/release-1.2.md` |
| Trace write rate 188.9 MB/s with refresh | 187.3 MB/s from first to last write (463,488 words in 9,898.5 us) | 772da5d | `runs/release-1.2.md` |
| Host readout rate (stated) | 73.16 MB/s for trace records, a 256-word coefficient READ in about 81 us | 772da5d | `runs/release-1.2.md` |
| Every clock met in the full device, hold too, on the committed seed and on at least one of three others, all four reported | all four seeds: clk_core 79.1 to 84.0, clk_rx 154.8 to 183.5, clk_tx 166.2 to 190.7, clk_eth 129.2 to 136.4, eth_rxc 210.3 to 229.2, clk_sdram 128.9 to 137.4 MHz, no hold violation, every bitstream packed; routing 11 to 16 minutes a seed beside the other release runs (8 to 11 on an idle machine) | 772da5d | `runs/release-1.2.md`, `doc/floorplan.rst` |
| Every clock crossing bounded in the routed delays | every routed pair of all four seeds within its row of the specification's crossing table; tightest tx to rx 4.62 of 6.67 ns, ref to rx 2.22 to 2.70 ns, eth to core 1.69 to 2.00 of 8 ns | 772da5d | `runs/release-1.2.md` |
| Units out of context a third faster than their clock | every unit changed for release 1.1 meets its target: fft_rx 98.6, denoiser 89.4, canceller 146.7, coef_ctrl 167.6, fdx_core 83.8 MHz against 67; link_rx 219.2, link_tx 231.4 against 200; eth_host 167.9 (clk_eth) against 167; host_regs 214.0 against 167. The units not changed keep the figures of `runs/ooc-02.md` and `runs/release-1.0.md` | d114e12 | `runs/ooc-04.md` |
| Smoke test passes on the synthesized netlist, averaging in its path | gate_avg: set 2 averaged with shift 1 on the netlist, 116,736 tones, 0 mismatches; 90 host requests and 853 words checked (coefficient words of both sets, counts 1 and 2, trace words); the self test's planted multiplier fault and flipped trace word caught | 772da5d | `runs/release-1.2.md`, `runs/gate.md` |
| Short four-state run shows no unknown control output after reset | 845 us in Icarus through the first update with AVG_SHIFT 3: no unknown control output after release, 18,432 coefficient words stored with no unknown bit, set 1 in use, CHANGE_GAIN and the held CHANGE_NOISE read back | 772da5d | `runs/release-1.2.md` |
| Line coverage of the whole RTL by the top-level testbench, 90 % | 92.6 % (3,574 of 3,858 lines, 92 runs, power-up counts taken off), uncovered lines by unit with reasons | 772da5d | `runs/coverage.md` |
| Each external interface has a timing budget, assumed figures marked | input and output lanes, SDRAM, RGMII | 6d4d9fa | `doc/specification.rst`, Interface timing |
| Every port has its pin and I/O standard | 99 ports on 119 pins, checked against the Trellis database in CI | 6d4d9fa | `doc/pins.rst` |
| CI near twenty minutes | `.ci/run` 14 min 25 s on a clean clone of ec5c90a with an empty HOME on an otherwise idle machine, all steps passing (the planted faults' step drives the load average to about 120 on 15 cores for a few minutes); 12 min 1 s on 3c583d1 | ec5c90a | this table |
| Channel-change restart, bit-exact with the model | unit tests of the sums, decision, counts, held values, resets in every clock from the last store to the swap and COEF_CLEAR in the decision clock; top level chg_step and chg_static (CI) and chg_inside, chg_gap, chg_reset and chg_clear (long set), all bit-exact with the change registers read over the host; every earlier scenario shows no change and reads CHANGE_COUNT 0 | 772da5d | `runs/release-1.2.md`, `tb/top/README.md` |
| Change detector figures from the model | 0 restarts over 64 static updates on three channel sets at M = 4, 8 and 16 and with the far end 6 dB stronger, S = 2, 4 and 6; largest static D/E 16.36 against G = 18.0 (0.83 dB); every redraw (all nine, one echo, one crosstalk response) detected in the first run, 40 dB back at update 2; smallest detected echo step -0.1 dB | 14387ab | `runs/suppression.md` |
| Handover model with the change restart | count run 6,877,672 states with the change decision at its clock; DECISION_AFTER_READY shows "update count follows the restarts" and is a directed unit test (early-READY copy of `coef_ctrl` must fail) | d7c76b4 | `runs/murphi.md` |
| Units changed for release 1.2 out of context, a third over their clock | canceller 139.1, denoiser 88.7, coef_ctrl 171.1, fdx_core 72.6 MHz against 67; link_rx 204.8, link_tx 243.0 against 200; eth_host 171.6 against 167; host_regs 205.4 (clk_eth); trace 140.0 and sdram_ctrl 175.9 against 133 | 2e2be1e, 696eba9 | `runs/ooc-05.md` |
| Async FIFO full flag rises on the write that fills it | every instance's parameters filled at both clock ratios, no write taken while full; a one-write-late copy fails every run | f69b19e | `tb/unit/fifo` |
| Planted faults caught by CI | 16 open faults, 2 in the LPF, 1 in the flow settings, M021 (CHANGE_COUNT clear), M022 (N - A of the distance sum), M024 (noise_done stage) and M025 (CHANGE_COUNT_B address) in the new logic, all caught; M023 marked equivalent with its argument | 6801bd2 | `tests/mutation/faults.csv` |

### Open and known issues

- clk_rx and clk_eth keep only 3.2 % and 3.4 % on the slowest seeds of release 1.2 (154.8 MHz on seed 2, 129.2 MHz on seed 3), against 8 % and 13 % in release 1.1 without regions. The clk_rx path is a `link_rx` lane's symbol-end check placed 36 columns from its frame counter, because the FFTs' logic, held only through its block RAMs and multipliers, spreads toward the input lanes. The clk_eth path is eleven LUT levels inside `eth_host`'s receive side, placed within four tiles, so only a change of the RTL will widen it (2.8 % out of context). Neither was worked on for this release (`doc/floorplan.rst`, Routed margins).
- A floorplan that held every cell of each FFT and canceller by name stalled the static placer's legalizer on the netlist of 696eba9, because yosys's names move with any change of the RTL (`runs/pnr-07-floorplan.md`). The floorplan now holds only block RAMs, multipliers and the gearing resets, which are found by type or by connection. router2 never finished on this design (`runs/pnr-06-reset-router.md`).
- The four-state runs of the core unit script have a 300 s limit. Under a load average above 100 the canceller's planted-collision run did not finish in it and the release run of 696eba9 failed on it (`runs/release-1.2.md`). The release run of 772da5d, alone on the machine, passed it at a load of up to 67.
- The Murphi handover run (2,323,242 states) takes 148 s on a quiet machine, 160 s in the release run of 772da5d and 241 s at a load of 30, against the 300 s limit of `model/murphi/run.sh`, and it was stopped at the limit in the release run of 696eba9 beside other runs. A release must run alone on the machine.
- One CI run under a load average of about 116 (on 696eba9) ended with `make tb` failing although every scenario and the self test printed PASS, and two later CI runs passed. A likely cause was found since: bash forgets the exit of an ended child when a later child gets the same pid, and pids on this machine wrap at 32,768. The latch-body smoke job of `all-ci` now writes its exit to a file, but `wait` on the self test and on the jobs of `run_list` keeps the hazard.
- Out of context, eth_host missed clk_eth's 167 MHz target on seed 1 of bebd36e (160.1 MHz) and met it on seeds 2 to 4 (174.0 to 176.8 MHz, `runs/ooc-11.md`; release 1.4: 167.1). The path runs from the MAC's receive output flops through the request engine's receive compare and does not pass the FIFO that changed, and the figure moves by several MHz with the placement alone (`runs/ooc-07.md`, `runs/ooc-09.md`). In the full device clk_eth keeps 13.3 % or more on every seed of bebd36e (`runs/fifo-reset-ack.md`). fdx_core's clk_core moves between 72 and 84 MHz with the placement against 67 (`runs/ooc-05.md`, `runs/ooc-06.md`).
- `make release` does not run `make ooc`, to keep the cores for the four seeds. The out-of-context runs are made for each changed unit and recorded on their own (`runs/ooc-05.md`).
- In the built design the denoiser's `set_done` never falls in a gap on its own (it lands 1,051 to 1,306 clocks after a gap opens), so the case of a swap right after the last store is reached only through the START_HOLDOFF test hook (avg_gap, START_HOLDOFF 1,370).
- A run whose denoiser start waits for a held set latches two clocks after the swap, which can fall after tone 0 of the next symbol, so a port restart from that symbol's tag reaches the latch. The model refuses such schedules (specification, Shifts, restarts and counts), and so does it for a START_HOLDOFF build, which it does not model.
- After a COEF_CLEAR the set versions start again from 1, so a version number alone no longer names one set in a run. The model and the checker key sets by their order.
- The Murphi handover model checks the host readback and the averaging counts in two separate runs. The count run has counts up to 3, an AVG_SHIFT of 2 or more and a change on port 0 only with CHANGE_COUNT up to 1, and it proves safety only. Liveness of the count configuration is proved by a separate live run (711,054 states, 91 to 98 s on 4 cores under load), which leaves out HOLD (whose liveness the host readback run proves) and the reset skew between the asynchronous groups (a core reset reaches the pipeline, training run and denoiser in one step), so five of its covers are reported without being reached. Its silence restart may come in any clock of a stopped stream, earlier than the design's 4,608 clocks, and a drop of port 1 is left out of the count run (`runs/murphi.md`).
- The channel-change detector's default CHANGE_GAIN of 18.0 leaves 0.62 dB over the largest static D/E of 3,000 port ratios of first sets with s_p = 2 after a restart (16.75, on 1,000 channel sets and four far-end levels that were not used to set G; mean 15.16, 99th percentile 16.18), with no static restart. A static-restart rate below about 1 in 3,000 is not measured, and the tail is not shown to be Gaussian. A step smaller than -0.1 dB of one echo is not detected; such a step leaves every port at 41.8 dB or more in the model. With CHANGE_GAIN 0, 40 dB returns after a step in 18, 78 and about 317 updates at AVG_SHIFT 2, 4 and 6 (`runs/suppression.md`).
- Steps inside a training run are measured in the model only for redraws (all nine responses, one echo or one crosstalk response) at M = 16, from training symbol 1, 8 or 15 on: each is detected in the run it straddles and 40 dB returns at the next update. Echo steps near the detection limit and M = 4 and 8 are not measured inside a run.
- The change decision cannot be placed by the symbol-level model, so the top-level scenarios chg_reset and chg_clear reach the clocks around it with a whitebox trigger from `coef_ctrl`'s `set_done`, and each case names its legal outcome rather than the model (`tb/top/README.md`).
- A change decided in the clock before a core reset is still counted in CHANGE_COUNT in the first clock of the reset, although the reset then discards the READY set. The held values are those of that set.
- Suppression meets 40 dB with 0.8 dB to spare without averaging. It is limited by the far-end signal present during training and falls one for one with a stronger far end.
- The LUT estimates of the requirements are exceeded by link_rx, the receive FFTs and link_tx (`doc/floorplan.rst`). The estimates are not targets, and the design is neither padded nor cut to match them.
- The latency spread of 30.6 ns in the budget assumes a forwarded clock within +-50 ppm and a local oscillator within +-25 ppm. A step of the forwarded clock between resets is not simulated.
- The board must keep the skew between the latest lanes of any two ports below 233 ns (`doc/interface.rst`, Links). A port just inside the limit is tested (skewlimit); beyond it a port joins late or only after every port has dropped.
- A stop of all twelve lanes exactly at a symbol's end, where that symbol's last character also closes a lane frame, loses that symbol, although its last frame was good (stopboundary). Later symbols keep their latency.
- If the core ever wrote a symbol's header late, the transmitter would stay one symbol off, because the marks carry no symbol number. No test has shown such a case.
- Verilator does not count a branch that ends in `return`, so saturation and table code reads as uncovered. The saturating steps are instead driven and asserted in the unit testbenches (FFT, correlator, canceller, averaging stage, counts).
- Hold is judged by nextpnr's own analysis only. The paths between the pins and the I/O cells (IDDRX1F, ODDRX1F, IDDRX2F, ODDRX2F) do not appear in its report, so the I/O cell figures of the interface budgets stay assumptions, and the DELAYF presets, the IDDRX2F bit order and the I/O cell latencies are taken from the Lattice documentation and nextpnr's packer and not checked on a device.
- The smallest margin of release 1.5 is 13.3 % (clk_eth, seed 4); release 1.4 kept 11.7 % (clk_tx, seed 3) and release 1.3 19.9 %. The full-device worst paths of release 1.5 were not read.
- `runs/coverage.md` holds the coverage figures by unit of release 1.3; release 1.4 was read for its total only (92.9 %).
- The async FIFOs require a write side reset to last four clocks of the read side (80 ns at `clk_core`), because the write side writes again from the first clock after its reset and the read side clears up to four of its clocks after that reset asserts (specification, Clocks). Every reset of the design lasts 1 us or more, the PLL lock resets of eth and sdram by assumption, and no simulation assertion checks the length.
- An async FIFO read side whose clock stops while the write side is reset alone, without a reset of its own, can hand out a word from its old read position in each of the first two clocks after its clock starts again: a word from before the reset, or one written since over that position, which then comes a second time in its turn (specification, Clocks). The FIFO unit testbench counts these words in its read-clock-stop runs. In the design only a bridge of `link_rx` can meet this, with an rx reset alone during a stop of the input clock that ends within 1.28 us and keeps PLL_CORE locked. It is not simulated at the top level.
- The PLL model (`sim/ecp5/EHXPLLL.v`) keeps its outputs running at the last frequency after its input stops, so in the top-level testbench `clk_core` never stops during a clock stop. The case of a tx or sdram reset while `clk_core` is stopped is therefore tested only in the FIFO unit testbench, and `host_lockloss` covers the stopped `eth_rxc` at the top level.
- The FIFO watch of `host_lockloss` compares the number of receive FIFO entries taken in `clk_eth` with the number written in `eth_rxc` since the eth reset. A word that the stopped write side takes in its first clocks after the restart and then clears counts as written, so the watch could miss as many stale entries. ETH_DROPPED and the request checks of the same runs do not depend on it.
- The FIFO unit runs in which the reader asks for pops regardless of `rd_valid` (`+blind_pop`) use only the link_tx instances, clk_core into clk_tx, one seed each. Their lost-word check assumes that `rd_level` falls only by the word taken while the read side is ready, which the RTL does but the specification does not state.
- `make reset-check` traces each flop's asynchronous reset to its sources and the data paths on one clock. It does not list the 695 flops with no reset of any kind that take a flop with an asynchronous reset (taken as data not kept across a reset), does not check memory write ports as loads (the coefficient RAMs keep their contents through every reset, and their write enables come from core-reset flops), finds synchronizers by their `async_reg` attribute, and matches exceptions by the receiving flop only. A reset edge that tears a load is shown by the structure alone: a zero-delay simulation cannot show it, and the unit tests of `tb/unit/fifo` and `tb/unit/trace` check only that the inputs of flops outside a reset change on their own clock edges.
- The input lane window (320 ps setup and 320 ps hold) is the ECP5 and ECP5-5G High-Speed I/O Interface technical note's example for GDDRX2_RX.ECLK.Centered at 800 Mb/s, because the family data sheet's figures were not found, and the RGMII receive window (0.5 ns each side) is an assumption; that budget holds for any window up to 2.5 ns. The DELAYF preset taps (11 for ECLK_CENTERED, 39 for SCLK_CENTERED) are nextpnr's, and the compensation is checked neither on a device nor in nextpnr's report.
- A frame that a tx reset leaves without its header goes out as RESYNC with the transmitter's own symbol count (0 right after the reset), so a receiver cannot match it to a symbol. A headerless release within 128 `clk_tx` of the end of a tx reset is taken as a cut symbol, so a core reset that ends together with a tx reset can turn a NO_INPUT frame into RESYNC.
- The deskew's target floor, which keeps a symbol start from reaching the bridge twice after a tag mismatch, a bridge overflow or a deskew overflow, and the case of a lane that arms from its word 0 before the last, are reasoned, not tested. A frame_error pulse can trail its verdict by up to 3 `clk_rx`, so that two bad frames ending in one clock both count.
- The interrupt tests of `make host-test` interrupt the program with `_thread.interrupt_main`, which does nothing in a process that inherited SIGINT as ignored. They failed once for that reason (three tests exiting 0), in a CI set started with `setsid` from a background subshell. They pass in `.ci/run` and in the test lane of `make release`.
- nextpnr's `set_false_path` has no effect, so no path is declared false. No multicycle path is used.
- Two planted faults in the denoiser (M010, M011) are marked equivalent by argument, not by proof.
- A transmit underrun cannot be provoked from the host port, because the response builder never pauses inside a frame. ETH_UNDERRUNS is only read as 0 at the top level; its counting and clear are tested in the eth_host unit testbench.
- A 256-word coefficient READ takes about 81 us, because every word crosses the register bus on its own (`doc/interface.rst`).
- A register write cut off by a reset of its target domain answers IN_RESET, although it may already have been applied (HOLD survives a core reset). The host protocol's read-back rule covers it.
- The first-clock test aims reads only, one register per domain, and its latencies are calibrated in the testbench, so a change of the request path makes it miss, and fail, until they are measured again.
- The SDRAM clock stops during an sdram domain reset with CKE high, which a generic part does not specify. The buffer contents are given up at such a reset. An sdram reset in the one clock between a trace decision and its readout request is not tested.
- The trace trigger from an idle frame reaches the trace unit two symbols after the frame's own symbol, and a host stop ends a capture only after the current record and its drain (about 135 us).
- The Murphi case of an old response still in flight when a new host program starts is not a top-level test. The host script cannot delay a response, and the co-simulation bridge, which can, was not given that case. The device side is in `host_regs` and the unit testbench, and the program's side in `tests/host` (a late copy of an earlier session's sequence 0).
- The host program keeps one request outstanding, so its readout is paced by the host's round trip: about 2.3 to 3.1 s for the whole trace buffer on the bench, estimated from the program's own time per request on loopback (34 to 111 us of processor time a READ) and the device's 14 us per 256-word READ, against 0.46 s for the device alone (`doc/host_guide.rst`). No bench or board run was made.
- A SOFT_RESET answered STALE is checked only through STATUS, which cannot show whether a 1 us reset took place. A second program that starts while the first one resends its first request can go unnoticed once, because a resent sequence 0 explains one STALE. An interrupted `trace` leaves the capture armed. With `--no-arm` the settings stored in an archive are the registers as read, which can differ from the capture's.
- After a core-reset stop (TRACE_STATUS [2]) the program leaves out record L, whose last tone words may have been dropped from the write FIFOs. The 3 us window of that loss is derived from the SDRAM arbitration, not simulated. TRACE_STATUS [3] also sets at an SDRAM reset before the first arm, so `trace --no-arm` on such a device stops with exit status 5 rather than save an empty archive.
- The co-simulation checker places HOLD from the RTL's own record of `set_decided` and the swap (`coef.txt`), because the model's swap window is wider than a held symbol, so that placement is whitebox. The lanes of a co-simulation case start late by one offset, which is exact only for a static clock offset, so those cases have no drift. At M = 4 the shadow bank is READY for about 0.6 symbol, so every co-simulated shadow read was refused and the path that keeps a READY shadow bank runs only against the stand-in. Each co-simulation run reads one response or one capture, never a whole nine-response set, and the checker parses the suppression command's printed figures, whose format the specification does not fix.
- The silicon check names a DP16KD or other FPGA primitive by matching Yosys's ECP5 cell models, accepts a register array with constant addresses and an unnamed case table as logic, does not evaluate `ifdef`s in its source scan, and requires a gate's `gen` to reach each enable pin directly. `mem_rom` tables with the LUT-style option stay memory cells in its netlist. Its port timing counts generic gates after abc, and `smp_symbol` reaches 20 levels at the core boundary. The gates of `fft_rx` take their enable straight from the core input `smp_valid`, whose path silicon must budget against the gate's enable setup (`doc/silicon.rst`).
- The latch-based gate body runs only in Verilator, which is two-state, and only the smoke case. `test_enable` is tied low, so no scan mode is exercised. Only `fft_sdf` (one gate a layer) and `fft_rx`'s input registers are gated, and the other core units were not searched for idle groups of flops.
- The register stages added to `eth_host_rx`, `eth_request` and `link_rx` for the margins were compared with the earlier RTL in random lockstep simulations (200,000 frames and 2 million clocks) that are not kept in the repository, and two bounded formal checks gave no result. The unit testbenches and the top-level scenarios pass unchanged. No repository testbench reads a one-word trace READ at the end of a readout.

## Hand-off

| Document | Content |
|---|---|
| `doc/pins.rst` | the pin and bank plan: every port with its pin, bank and I/O standard, each bank's VCCIO, the PLL and clock pin choices and the board-side assumptions |
| `doc/specification.rst`, Clocks and Resets | the clock and reset plan: every clock with its source, frequency and logic, every crossing with its synchronizer and the bound that `tools/timing_summary.py` checks in the routed report, every reset with its source and what it does alone |
| `doc/floorplan.rst` | where each unit is placed and why, resources per unit against the requirements' estimates, and the routed margin of each clock |
| `doc/specification.rst`, Interface timing | the budgets of the input and output lanes, the SDRAM and the RGMII port, assumed figures marked (a) |
| `doc/interface.rst` | what is seen at the ports and registers, with the outcome wherever requests meet on one address or resource |
| `doc/design_review.rst` | the review findings of the plan, of the averaging change (A1 to A8, T1 to T3) and of the channel-change restart and floorplan (C1 to C8), each with the test that covers it |
| `runs/release-1.1.md` | the release run and its figures |
