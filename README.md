# diabase-fdx

diabase-fdx is the FPGA prototype of the echo and crosstalk canceller of a three-port full-duplex fiber-to-coax node, on a Lattice LFE5U-85F-8BG756. Twelve 600 Mb/s LVDS input lanes bring each port's received samples and transmitted tones. A 50 MHz subsystem written ASIC-style (receive FFT, correlators, one denoiser, ping-pong coefficient banks, subtractor) removes the echo and crosstalk tone by tone, and six LVDS output lanes carry the cancelled tones at a fixed latency. The shell adds a gigabit RGMII host port, which carries the register bus, coefficient readback and trace readout, and a trace buffer in an SDR SDRAM.

The design is described in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the pins and banks in `doc/pins.rst`, the placement in `doc/floorplan.rst` and the review findings in `doc/design_review.rst`.

## Running the tests

```
make test
```

This is what CI runs (`.ci/run` installs pytest, NumPy and PyYAML first). It lints the RTL with Verilator, runs the model's tests, the pin check and the tests of the crossing check, runs every unit testbench and the board models' self tests side by side, runs the top-level testbench's CI scenarios bit-exact against the model (lanes and host port), synthesizes the whole design with `synth_ecp5`, packs it for the device with nextpnr and requires every planted fault of `tests/mutation/faults.csv` to be caught. The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and PyYAML, as found on the PATH. `.ci/run` took 25 min 50 s on a clean clone of 130b367 with an empty HOME, while four place-and-route runs shared the machine; the unit testbenches and the top-level scenarios run side by side.

Other targets, run outside CI:

| Target | What it runs |
|---|---|
| `make tb-long` | the long top-level scenarios (M = 16 over two updates, core reset around the swap, TRAIN_LEN over the host, a full-rate trace capture of 215 symbols) |
| `make coverage` | line coverage of the whole RTL by every top-level scenario, failing under 90 % |
| `make fourstate` | a short four-state run of the top level in Icarus, failing on an unknown control output after reset |
| `make gate` | the smoke scenario with host traffic on the synthesized netlist |
| `make pnr SEED=n` | synthesis, place and route with nextpnr-ecp5, `ecppack`, the clock and crossing summary and the floorplan table for one seed |
| `make seeds` | four seeds side by side |
| `make ooc` | each unit out of context, a third over its clocks |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make suppression` | the suppression report of the model |
| `make release` | all of the above from the checkout as it stands (`flow/release.sh`) |

Build products go to `build/`. Stages are redone when the content of their inputs changes (`tools/run_stage.py`).

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design; `rtl/files.f` lists every file |
| `model/` | the bit-exact NumPy model, case generator, host data, suppression report and Murphi models |
| `tb/unit/`, `tb/top/`, `tb/models/` | unit testbenches, the top-level testbench, and the SDRAM, PHY and RGMII host models |
| `tb/gate/`, `tb/fourstate/` | the netlist smoke test and the four-state run |
| `sim/ecp5/` | simulation models of the ECP5 primitives used |
| `constraints/` | the LPF |
| `flow/`, `tools/` | synthesis, place and route, release and checking scripts |
| `tests/` | case parameters, pin and crossing checker tests, planted faults |
| `runs/` | records of the runs that decided something |

## Status

Release 1.0 is commit ca7b521. Its full-size runs were made by one `make release` from a clean checkout with an empty build folder and are recorded in `runs/release-1.0.md`. The commits after it remove the resets of two groups of flops whose reset nets made two seeds miss clk_rx, run the top-level scenarios side by side and bring the documents up to date. Each figure below names the commit it was measured on and its record.

### Met

| Requirement | Figure | Commit | Record |
|---|---|---|---|
| Output bit-exact with the NumPy model | every tone of every data frame in the 16 CI and 4 long top-level scenarios, 0 mismatches (2,125,824 tones in host_trace_long alone) | ca7b521 | `runs/release-1.0.md`, `runs/tb-02.md` |
| Latency under 100 us after every reset | 89.32 to 89.56 us | ca7b521 | `runs/release-1.0.md`, `runs/tb-02.md` |
| Same delay within one output lane word (33.3 ns) | worst spread per lane 20.1 ns (host_trace_long), over resets, clock loss, re-locks, host resets and +-100 ppm drifting clocks | ca7b521 | `runs/release-1.0.md`, `runs/tb-02.md` |
| Suppression at least 40 dB after 16 training symbols | worst port 40.8 dB, nine ports over three channel sets (floating point 40.9 dB) | ca7b521 | `runs/suppression.md` |
| Update rate, unbroken training with M = 16 | one update every 32 symbols, 678 a second | ca7b521 | `runs/release-1.0.md` |
| Subtractor never uses a half-updated set | Murphi handover model, 1,981,903 states; core reset at 19 offsets around the swap | ca7b521 | `runs/murphi.md`, `runs/release-1.0.md` |
| Lost clock or lane keeps coefficients, sends flagged idle frames, retrains | scenarios clockloss, portdown, skew, resets, stopboundary; host_coef reads the coefficients back unchanged after a clock stop | ca7b521 | `runs/tb-02.md` |
| Host protocol with sessions, replay and STALE | Murphi host model, 849,112 states; every counterexample a directed test in `tb/unit/eth_host` and `host_regs` | ca7b521 | `runs/murphi.md`, `runs/tb-02.md` |
| Every register live, each reset alone in mid-traffic, an access in the first clock after each reset | host_regs, host_resets and host_first: every reset value, read-back, error status; rx, core, tx, eth, eth receive and sdram reset alone; a read decided in the first clock the bus sees rx, core, tx and sdram out of reset, each OK | ca7b521 | `runs/tb-02.md` |
| Trace write rate 188.9 MB/s with refresh | 187.3 MB/s from first to last write over 213 records (the first fill is outside the span); write FIFO high-water marks 129 and 149 of 512 | ca7b521 | `runs/tb-02.md` |
| Host readout rate (stated) | 73.2 MB/s for trace records, a 256-word coefficient READ in about 81 us | ca7b521 | `runs/tb-02.md` |
| Every clock met in the full device, hold too, on the committed seed and one of three others | seeds 1 and 2: clk_core 80.4 and 74.4, clk_rx 167.3 and 155.0, clk_tx 205.2 and 172.5, clk_eth 150.5 and 151.7, eth_rxc 220.1 and 231.6, clk_sdram 130.7 and 128.6 MHz, no hold violation; seeds 3 and 4 missed clk_rx (see known issues) | ca7b521 | `runs/release-1.0.md` |
| Every clock met in the full device, hold too, design after the release | seeds 1, 2 and 3: clk_rx 158.0 to 185.7, clk_tx 157.6 to 177.7, clk_core 71.2 to 78.9, clk_eth 135.6 to 143.5, clk_sdram 129.1 to 139.9 MHz, no hold violation, every crossing within; seed 4 unfinished | 5116fa9 | `runs/pnr-05-fixed.md` |
| Every clock crossing bounded in the routed delays | every routed pair of seeds 1 and 2 within its row of the specification's crossing table, tightest ref to rx 6.09 of 6.67 ns | ca7b521 | `runs/release-1.0.md` |
| Units out of context a third faster than their clock | every unit; thinnest trace on clk_sdram (135.0 against 133 MHz, ca7b521) and eth_host on clk_eth (176.5 against 167 MHz, 5116fa9) | ca7b521, 5116fa9 | `runs/release-1.0.md`, `runs/ooc-02.md` |
| Smoke test passes on the synthesized netlist | 36,864 tones, 0 mismatches; 126 host requests answered and checked, including 256 coefficient and 256 trace words | ca7b521 | `runs/gate.md` |
| Short four-state run shows no unknown control output after reset | no X or Z on any watched signal after its domain's release, RGMII, MDIO, SDRAM pins and trig_out included | ca7b521 | `runs/gate.md` |
| Line coverage of the whole RTL by the top-level testbench, 90 % | 91.6 % (3,292 of 3,595 lines, four artifact lines taken off), uncovered lines listed by unit with reasons in the record of 1fdb413 (91.5 %) | ca7b521 | `runs/release-1.0.md`, `runs/coverage.md` |
| Each external interface has a timing budget, assumed figures marked | input and output lanes, SDRAM, RGMII | ca7b521 | `doc/specification.rst`, Interface timing |
| Every port has its pin and I/O standard | 99 ports on 119 pins, checked against the Trellis database | ca7b521 | `doc/pins.rst` |
| Planted faults caught by CI | 11 open faults, 2 in the LPF, 1 in the flow settings and 3 in the host, register and trace units, all caught | ca7b521 | `tests/mutation/faults.csv`, `runs/release-1.0.md` |

### Open and known issues

- The later exponential averaging of successive estimates in the denoiser, with per-port update counters for the host, is not built.
- Seeds 3 and 4 of the release run missed clk_rx (136.8 and 143.8 MHz against 150) on domain resets routed across the device to flops far from their synchronizers. Those flops have no reset since commits b7d4318 and e347aa9. On commit 5116fa9 seeds 1, 2 and 3 meet every clock with no hold violation and every crossing within its bound; seed 4 had not finished routing after 55 minutes and has no result (`runs/pnr-05-fixed.md`).
- The worst clk_rx and clk_tx paths are now the domain reset nets themselves, from each reset synchronizer through a LUT to flops across the device (5 % margin on both clocks on seed 1 of 5116fa9). A reset tree with a register near each group of loads is not built.
- In the release run eth_host and host_regs missed the out-of-context target of 167 MHz on clk_eth (165.9 and 161.2 MHz at ca7b521). Commit 5116fa9 makes the two decisions shallower without moving an access by a clock, and they reach 176.5 and 212.6 MHz (`runs/ooc-02.md`).
- Routing the whole image takes 23 to 75 minutes a seed on this machine with nextpnr's default router, up to ten times longer than before the host and trace units, and one seed of the first whole-image run was stopped unfinished after 70 minutes (`runs/pnr-04-whole.md`). The release run took 94 minutes.
- The LUT estimates of the requirements are exceeded by link_rx (about 7,100 logic cells for three ports against 6,000), the receive FFTs (14,000 against 12,900) and link_tx (2,800 against 1,800). The whole design uses about 47,700 logic cells and 116 block RAMs against the estimated 51,300 LUTs and 129 RAMs (`doc/floorplan.rst`). The estimates are not targets, and the design is neither padded nor cut to match them.
- Suppression meets 40 dB with 0.8 dB to spare. It is limited by the far-end signal present during training and falls one for one with a stronger far end.
- The latency spread of 30.6 ns in the budget assumes a forwarded clock within +-50 ppm and a local oscillator within +-25 ppm. A step of the forwarded clock between resets is not simulated.
- The board must keep the skew between the latest lanes of any two ports below 233 ns (`doc/interface.rst`, Links). A port just inside the limit is tested (skewlimit); beyond it a port joins late or only after every port has dropped.
- A stop of all twelve lanes exactly at a symbol's end, where that symbol's last character also closes a lane frame, loses that symbol, although its last frame was good (stopboundary). Later symbols keep their latency.
- If the core ever wrote a symbol's header late, the transmitter would stay one symbol off, because the marks carry no symbol number. No test has shown such a case.
- Verilator does not count a branch that ends in `return`, so 128 lines of saturation and table code read as uncovered. The saturating steps are instead driven and asserted in the unit testbenches (FFT, correlator, canceller).
- Hold is judged by nextpnr's own analysis only. The paths between the pins and the I/O cells (IDDRX1F, ODDRX1F, IDDRX2F, ODDRX2F) do not appear in its report, so the I/O cell figures of the interface budgets stay assumptions, and the DELAYF tap size, the IDDRX2F bit order and the I/O cell latencies are taken from the Lattice documentation and not checked on a device.
- nextpnr's `set_false_path` has no effect, so no path is declared false. No multicycle path is used.
- Two planted faults in the denoiser (M010, M011) are marked equivalent by argument, not by proof.
- A transmit underrun of the MAC ends the frame with TX_ER, but is counted only inside the MAC. No register shows it.
- ETH_DROPPED has no clear register; it clears with an eth reset.
- A 256-word coefficient READ takes about 81 us, because every word crosses the register bus on its own (`doc/interface.rst`).
- A register write cut off by a reset of its target domain answers IN_RESET, although it may already have been applied (HOLD survives a core reset). The host protocol's read-back rule covers it.
- The first-clock test aims reads only, one register per domain, and its latencies are calibrated in the testbench, so a change of the request path makes it miss, and fail, until they are measured again.
- The SDRAM clock stops during an sdram domain reset with CKE high, which a generic part does not specify. The buffer contents are given up at such a reset.
- The trace trigger from an idle frame reaches the trace unit two symbols after the frame's own symbol, and a host stop ends a capture only after the current record and its drain (about 135 us).
- The Murphi case of an old response still in flight when a new host program starts is not a top-level test, because the host script cannot delay a response. The device side is in `host_regs` and the unit testbench.
- Coverage gaps that a test could close are listed in `runs/coverage.md`: a trace read past the end of the buffer, an SDRAM reset in the middle of a readout, a domain entering reset while an access waits, frames with wrong headers, COEF_CLEAR and a few TRACE_TAP and TRACE_POST corner writes.

## Hand-off

| Document | Content |
|---|---|
| `doc/pins.rst` | the pin and bank plan: every port with its pin, bank and I/O standard, each bank's VCCIO, the PLL and clock pin choices and the board-side assumptions |
| `doc/specification.rst`, Clocks and Resets | the clock and reset plan: every clock with its source, frequency and logic, every crossing with its synchronizer and the bound that `tools/timing_summary.py` checks in the routed report, every reset with its source and what it does alone |
| `doc/floorplan.rst` | where each unit is placed and why, resources per unit against the requirements' estimates, and the routed margin of each clock |
| `doc/specification.rst`, Interface timing | the budgets of the input and output lanes, the SDRAM and the RGMII port, assumed figures marked (a) |
| `doc/interface.rst` | what is seen at the ports and registers, with the outcome wherever requests meet on one address or resource |
| `runs/release-1.0.md` | the release run and its figures |
