# Line coverage of the RTL by the top-level testbench

## Release 1.3 (ef20b04)

`make coverage` in the release run of ef20b04 (`runs/release-1.3.md`), every CI and long scenario with the co-simulation runs, passed at 92.8 %. By folder, lines, covered lines, share:

| Folder | Lines | Covered | Share |
|---|---|---|---|
| rtl/common | 118 | 108 | 91.5 % |
| rtl/link | 812 | 784 | 96.6 % |
| rtl/fft | 231 | 225 | 97.4 % |
| rtl/core | 748 | 686 | 91.7 % |
| rtl/eth | 996 | 867 | 87.0 % |
| rtl/host | 304 | 289 | 95.1 % |
| rtl/trace | 610 | 584 | 95.7 % |
| rtl/top | 94 | 87 | 92.6 % |
| total | 3913 | 3630 | 92.8 % |

The per-file tables and the reasons below were written for the earlier runs they name; the per-file figures of ef20b04 were not compared with them line by line.

The release asks that the top-level testbench covers 90 % of the RTL's lines. We built `tb_top` with Verilator 5.046 and `--coverage-line`, ran every scenario of `all-ci` and `all-long` against it (36 runs, because each of the 19 swapreset offsets is a run of its own) and counted the lines of every file in `rtl/files.f` with `tools/coverage_report.py`. This now includes the Ethernet host, the register targets and the trace unit with its SDRAM controller. Every scenario passed its checks in the coverage build. 3,284 of 3,583 lines are covered, 91.7 %. Four of those lines are reached only through a simulation artifact that the script does not remove, so the figure that stands is 3,280 lines, 91.5 %.

```
tb/top/coverage.sh 1fdb413
```

The RTL measured is commit 1fdb413, exported into `build/coverage/source/1fdb413/` by `tb/rtl_source.sh`, the same selection that the gate and four-state runs use. The working tree differed from it in `rtl/top/diabase_fdx_top.sv`, which was being edited. The run took 15 min 15 s on 15 cores shared with other jobs. Of that, 853 s went on the scenarios, which run side by side, and `host_trace_long` alone took 759 s. A first run of the same commit, which also built both binaries, took 14 min 40 s and gave the same counts.

The script fails when a scenario fails, when no coverage data is found, when a power-up rerun fails or disagrees with its run, and when the total falls below `THRESHOLD` (90 by default).

## Release 1.2

The release run of commit 772da5d (`runs/release-1.2.md`) ran `tb/top/coverage.sh` on every CI and long scenario, 92 runs with the power-up counts taken off, after building every binary and case first. Every scenario passed its checks in the coverage build, chg_gap among them. 3,574 of 3,858 lines are covered, 92.6 %. The line count grew with the change detector's sums, threshold and held values, and with the core target's bus field flops.

| Unit | Lines | Covered | Coverage |
|---|---:|---:|---:|
| rtl/common | 117 | 108 | 92.3 % |
| rtl/link | 801 | 773 | 96.5 % |
| rtl/fft | 237 | 228 | 96.2 % |
| rtl/core | 744 | 682 | 91.7 % |
| rtl/eth | 964 | 836 | 86.7 % |
| rtl/host | 304 | 289 | 95.1 % |
| rtl/trace | 593 | 567 | 95.6 % |
| rtl/top | 98 | 91 | 92.9 % |
| total | 3858 | 3574 | 92.6 % |

Every line of the channel-change logic is covered except one block:

| File | Lines | Reason |
|---|---|---|
| `coef_ctrl.sv` | the `always_comb` of `change_found` (the compare of the shifted distance sum with the threshold) | counted only in Verilator's first evaluation, which falls before the board reset and is taken off; the decision is checked every run against the model in `coef_ctrl_change_tb`, and chg_step, chg_inside and chg_gap read its outcome in CHANGE_COUNT over the host |

The other uncovered lines of the core are those of release 1.1 below (the `store_busy` block and the saturation returns of the canceller, the return tables of the denoiser, and the count saturation, `shift_for` and default arms of `coef_ctrl`). rtl/common has two more lines than in release 1.1 (the async FIFO's next Gray pointer) and rtl/host 23 more (the change registers and the core target's bus field flops). Their numbers of uncovered lines are unchanged (9 and 15), and `async_fifo.sv` and `regs_core.sv` are covered in full.

## Release 1.1

The release run of commit 6d4d9fa (`runs/release-1.1.md`) ran `tb/top/coverage.sh` on every CI and long scenario, 76 runs with the power-up counts taken off, in 3,372 s of scenarios on a machine shared with four place-and-route runs. Every scenario passed its checks in the coverage build. 3,455 of 3,737 lines are covered, 92.5 %. The line count grew with the averaging stage, the counts and restart flags, the reset copies and the Ethernet counters.

| Unit | Lines | Covered | Coverage |
|---|---:|---:|---:|
| rtl/common | 115 | 106 | 92.2 % |
| rtl/link | 801 | 771 | 96.3 % |
| rtl/fft | 237 | 228 | 96.2 % |
| rtl/core | 650 | 592 | 91.1 % |
| rtl/eth | 964 | 836 | 86.7 % |
| rtl/host | 281 | 266 | 94.7 % |
| rtl/trace | 591 | 565 | 95.6 % |
| rtl/top | 98 | 91 | 92.9 % |
| total | 3737 | 3455 | 92.5 % |

The sections below are the record of 1fdb413 and still give the reasons for the lines that were uncovered then. The lines of the averaging change that no scenario covers are these:

| File | Lines | Reason |
|---|---|---|
| `mem_tdp.sv` | port A write, and the X that port B returns when port A writes | port A of the coefficient RAMs only reads; the collision of a port B read with a port A write is tested in `mem_tdp_tb` |
| `canceller.sv` | the `always_comb` of `store_busy` | counted only in Verilator's first evaluation, which falls before the board reset and is taken off; the signal is checked every clock in `canceller_avg_tb` |
| `coef_ctrl.sv` | the `always_comb` of the restart sources | as above; checked every clock against the reference model of `coef_ctrl_tb` |
| `coef_ctrl.sv` | the saturation test of the update counts | no scenario reaches 2^32 - 1 updates (73 days at 678 a second); `coef_ctrl_tb` forces the counts to it |
| `coef_ctrl.sv` | `shift_for`, the state machine's default arm, a run broken inside its last symbol | unchanged from release 1.0 (return branches, unreachable default, as listed below) |

The coverage gaps that a test could close in the record of 1fdb413 are now tested: a trace read past the end of the buffer and the TRACE_TAP and TRACE_POST corner writes in `host_regs`, and wrong headers, a reset while an access waits, an sdram reset in the middle of a readout and COEF_CLEAR in `host_corners`. An sdram reset in the one clock between a trace decision and its readout request is still not tested, because it would need a calibrated aim like `host_first`, and the answer would be the same IN_RESET.

## How lines are counted

Verilator puts line and branch points on procedural statements and on conditional operators, and each point carries the source lines that it spans. The report sums every point over all instances and parameter variants. A line is covered when every point that spans it was hit at least once, so a line with a taken `if` and a never-taken implicit `else` counts as uncovered. Files under `sim/` and `tb/` are left out, and no line is excluded by hand.

Continuous assignments without a conditional operator get no point. `clock_gate.sv`, `eth_mac.sv` and `eth_host.sv` therefore show no lines, and neither do the functions of `link_code_pkg.sv`.

Verilator 5.046 does not count a branch that ends in `return`. It places the branch counter after the branch's statements, so the counter is never reached. We checked this again on a small module, in which `if (s > 9) return 9;` was taken six times and counted zero. The 128 lines of this kind are listed as uncovered below, whether or not they ran.

The summary line of `verilator_coverage` (`Total coverage (4561/5305) 85.00%`) counts points, not lines, and includes the testbench and the primitive models, so it is not the release figure.

## Power-up counts

The first run of this commit counted 3,355 lines, 93.6 %. Among them were the default arms of eight state machines, the aligner's bridge fault, receive errors in the Ethernet MAC and the bus cooldown of `host_regs`, none of which any scenario provokes. They were hit in the first clock edge of their domain. `--x-initial unique` starts every flop at a random value, and a reset synchronizer that starts at 1 lets its domain run one edge from that random state before the synchronizer is cleared. On the device the asynchronous clear holds from power-on, so these counts are not coverage.

`coverage.sh` now repeats every run with the same seed and plusargs up to 1 ns before the board reset `rst_n` is released (1 us), and `tools/coverage_late.py` takes the counts of that short run off the counts of the whole run. The two runs are identical up to the cut, so the short run can never count more at an RTL point. The script fails if it does. Testbench points keep their counts, because the host model reports the requests that the short run never sent.

This took 71 lines off. 42 of them were the artifacts above. The other 29 ran only at time zero for a legitimate reason: `initial` blocks (memory images, plusarg reads, parameter checks, the access watch set-up) and combinational blocks that Verilator counts only in its first evaluation, although they run all the time (the CRC step of `eth_crc32`, the bin reversal of `fft_rx`, the Gray decode of `status_sync` and the case heads of the denoiser tables). They are listed as uncovered.

Clocks that start after `rst_n` is released, such as the geared receive clock and the PLL outputs, show the same effect later. In every run the watched domains (rx, queue, core and tx) have been reset and released by 16.18 us. To find what remains, we reran every run up to 17 us and compared. Besides the power-on reset branches, which run only then but are real, and one arm of the lane alignment that every run reaches at start-up, four lines were hit only in that window, all in the `full` run:

- `link_rx.sv` 290 and 291, the bridge overflow flag,
- `link_tx_release.sv` 102 and 103, the queue overflow flag.

The flag watch of the testbench sees neither flag rise once its domain is up, so these lines are not covered in fact. The script cannot take them off by time, because a cut at 17 us would also drop 41 lines of power-on reset branches.

| Counting | Covered | Coverage |
|---|---:|---:|
| previous record, 7d3d23b, 26 files | 1,558 of 1,651 | 94.4 % |
| 1fdb413, all counts | 3,355 of 3,583 | 93.6 % |
| 1fdb413, power-up counts taken off (`coverage.sh`) | 3,284 of 3,583 | 91.7 % |
| 1fdb413, also without the four first-edge lines | 3,280 of 3,583 | 91.5 % |

The end of the script's output:

```
36 runs, power-up counts taken off
with the power-up counts: | total | 3583 | 3355 | 93.6 % |
line coverage 91.7 %, threshold 90 %
```

## Results

| Unit | Folder | Lines | Covered | Coverage |
|---|---|---:|---:|---:|
| Memories, synchronizers and FIFOs | `rtl/common` | 94 | 89 | 94.7 % |
| Link receive, port aligner and link transmit | `rtl/link` | 801 | 771 | 96.3 % |
| Receive FFT | `rtl/fft` | 233 | 224 | 96.1 % |
| Correlator, denoiser, canceller and coefficient control | `rtl/core` | 549 | 493 | 89.8 % |
| Ethernet MAC, MDIO and host protocol | `rtl/eth` | 949 | 812 | 85.6 % |
| Register targets | `rtl/host` | 275 | 248 | 90.2 % |
| Trace capture and SDRAM controller | `rtl/trace` | 591 | 563 | 95.3 % |
| Top level, gearing and supervisor | `rtl/top` | 91 | 84 | 92.3 % |
| Total | | 3,583 | 3,284 | 91.7 % |

Less the four first-edge lines, the link unit has 767 lines covered, 95.8 %. The core and Ethernet units fall below 90 % mainly through uncounted `return` branches, which are 39 of the 56 uncovered core lines and 79 of the 137 uncovered Ethernet lines.

| File | Lines | Covered | Coverage |
|---|---:|---:|---:|
| rtl/common/mem_dp.sv | 8 | 8 | 100.0 % |
| rtl/common/mem_dp_2clk.sv | 8 | 7 | 87.5 % |
| rtl/common/mem_rom.sv | 4 | 3 | 75.0 % |
| rtl/common/clock_gate.sv | 0 | 0 | no lines |
| rtl/common/sync_bits.sv | 8 | 8 | 100.0 % |
| rtl/common/reset_sync.sv | 4 | 4 | 100.0 % |
| rtl/common/async_fifo.sv | 43 | 43 | 100.0 % |
| rtl/common/fifo_head_stage.sv | 19 | 16 | 84.2 % |
| rtl/link/link_code_pkg.sv | 0 | 0 | no lines |
| rtl/link/link_rx_lane.sv | 206 | 205 | 99.5 % |
| rtl/link/link_rx.sv | 106 | 106 | 100.0 % |
| rtl/link/port_aligner.sv | 103 | 95 | 92.2 % |
| rtl/link/link_tx_release.sv | 70 | 70 | 100.0 % |
| rtl/link/link_tx_serializer.sv | 68 | 50 | 73.5 % |
| rtl/link/link_tx_port.sv | 244 | 241 | 98.8 % |
| rtl/link/link_tx.sv | 4 | 4 | 100.0 % |
| rtl/fft/fft_sdf.sv | 145 | 139 | 95.9 % |
| rtl/fft/fft_rx.sv | 88 | 85 | 96.6 % |
| rtl/core/tone_buffer.sv | 9 | 9 | 100.0 % |
| rtl/core/correlator.sv | 75 | 71 | 94.7 % |
| rtl/core/denoiser.sv | 169 | 135 | 79.9 % |
| rtl/core/canceller.sv | 153 | 149 | 97.4 % |
| rtl/core/coef_ctrl.sv | 105 | 91 | 86.7 % |
| rtl/core/fdx_core.sv | 38 | 38 | 100.0 % |
| rtl/eth/eth_crc32.sv | 4 | 0 | 0.0 % |
| rtl/eth/eth_mac_rx.sv | 58 | 44 | 75.9 % |
| rtl/eth/eth_mac_tx.sv | 72 | 64 | 88.9 % |
| rtl/eth/eth_mac_core.sv | 34 | 26 | 76.5 % |
| rtl/eth/eth_mac.sv | 0 | 0 | no lines |
| rtl/eth/mdio_master.sv | 103 | 101 | 98.1 % |
| rtl/eth/eth_host_rx.sv | 181 | 176 | 97.2 % |
| rtl/eth/eth_host_tx.sv | 206 | 128 | 62.1 % |
| rtl/eth/eth_request.sv | 291 | 273 | 93.8 % |
| rtl/eth/eth_host.sv | 0 | 0 | no lines |
| rtl/host/bus_target.sv | 20 | 20 | 100.0 % |
| rtl/host/regs_rx.sv | 22 | 22 | 100.0 % |
| rtl/host/regs_core.sv | 56 | 56 | 100.0 % |
| rtl/host/regs_tx.sv | 32 | 32 | 100.0 % |
| rtl/host/soft_reset_ctrl.sv | 15 | 15 | 100.0 % |
| rtl/host/status_sync.sv | 11 | 8 | 72.7 % |
| rtl/host/host_regs.sv | 119 | 95 | 79.8 % |
| rtl/trace/sdram_io.sv | 4 | 4 | 100.0 % |
| rtl/trace/sdram_ctrl.sv | 184 | 182 | 98.9 % |
| rtl/trace/trace_capture.sv | 399 | 373 | 93.5 % |
| rtl/trace/trace.sv | 4 | 4 | 100.0 % |
| rtl/top/gearing_sync.sv | 25 | 24 | 96.0 % |
| rtl/top/supervisor.sv | 51 | 45 | 88.2 % |
| rtl/top/diabase_fdx_top.sv | 15 | 15 | 100.0 % |
| total | 3583 | 3284 | 91.7 % |

The lane scenarios reach about 68 % each, because they leave the Ethernet port idle apart from the PHY set-up over MDIO. The host scenarios reach 80 to 90 % each.

| Runs | Covered lines | Coverage |
|---|---:|---:|
| smoke | 2,439 | 68.1 % |
| start_word8 | 2,430 | 67.8 % |
| resets | 2,451 | 68.4 % |
| clockloss | 2,451 | 68.4 % |
| portdown | 2,430 | 67.8 % |
| skew | 2,455 | 68.5 % |
| ppm | 2,447 | 68.3 % |
| stopboundary | 2,430 | 67.8 % |
| skewlimit | 2,439 | 68.1 % |
| host_regs | 3,168 | 88.4 % |
| host_coef | 3,114 | 86.9 % |
| host_trace | 3,076 | 85.8 % |
| host_resets | 3,207 | 89.5 % |
| host_first | 2,886 | 80.5 % |
| full | 2,436 | 68.0 % |
| swapreset, 19 runs | 2,439 | 68.1 % |
| host_train_len | 2,871 | 80.1 % |
| host_trace_long | 3,065 | 85.5 % |
| `all-ci` scenarios | 3,278 | 91.5 % |
| `all-ci` and `all-long` | 3,284 | 91.7 % |

The long set adds six lines. Four are the first-edge lines of `full` above. The other two are `trace_capture.sv` 446 and 447, which limit the valid record count once a capture has written more records than the buffer holds, and only `host_trace_long` wraps the buffer.

The transmitter's `fifo_overflow` (`link_tx_port.sv` 176) is now covered. It is set while the tx domain is held in reset for 20 us in `host_resets` and `host_first`, because the core side keeps writing tones, and the event windows of those resets allow it.

## What stays uncovered

The 299 uncovered lines fall into the groups below. 97 of them could be reached from the pins or the host. No scenario was added, because the total is above the release figure.

| Group | Lines | Units |
|---|---:|---|
| `return` in a function branch, not counted | 128 | fft 3, core 39, eth 79, host 3, trace 4 |
| run only at time zero or during elaboration | 47 | common 1, link 19, fft 5, core 4, eth 4, host 10, trace 4 |
| unreachable arms, fixed options and a test hook | 27 | common 4, fft 1, core 1, eth 12, host 4, trace 3, top 2 |
| link errors not provoked | 11 | link |
| training corner cases and COEF_CLEAR | 12 | core |
| Ethernet MAC errors | 26 | eth |
| host protocol and register bus errors | 26 | eth 16, host 10 |
| trace corner cases and FIFO overflow | 17 | trace |
| PLL lock loss during start-up | 5 | top |
| total | 299 | |

### Not counted by Verilator

These lines are executed but cannot be shown, so whether the saturation branches are ever taken is not known:

- saturation in `fft_sdf.sv` 58, 59, 61 (`sat18`), `correlator.sv` 149 to 152, `canceller.sv` 319 to 322 and `trace_capture.sv` 201 to 204,
- the schedule tables of `denoiser.sv` (45 to 63, 70 to 78) and the shift table of `coef_ctrl.sv` (98 to 100), which run on every set,
- the header byte tables of `eth_host_tx.sv` (122 to 157 for UDP, 163 to 202 for ARP), which run on every response,
- the status map of `eth_request.sv` (327 to 329) and the domain names of the access watch in `host_regs.sv` (296 to 298).

### Time zero and elaboration

- `initial` blocks: `mem_rom.sv` 16 and `fft_sdf.sv` 324, 336 (`$readmemh`), `link_tx_port.sv` 602 (plusarg), `trace_capture.sv` 78, 79, 359, 360 (parameter checks) and `host_regs.sv` 285 to 291 (access watch).
- `link_tx_serializer.sv` 31 to 47 and 50, the body of `build_x_table`, a constant function that sets a localparam during elaboration.
- Combinational blocks counted only in the first evaluation: `eth_crc32.sv` 8 to 11, `fft_rx.sv` 128 to 130, `status_sync.sv` 38 to 40 and `denoiser.sv` 43, 44, 68, 69.

### Unreachable arms, fixed options and a test hook

- Default arms of state machines whose registers are only loaded with listed states: `coef_ctrl.sv` 185, `eth_host_tx.sv` 113, 114, `eth_mac_rx.sv` 117, 118, `eth_mac_tx.sv` 124, 125, `eth_request.sv` 504, 505, `mdio_master.sv` 193, 194, `sdram_ctrl.sv` 424, `trace_capture.sv` 640, `gearing_sync.sv` 44 and `supervisor.sv` 110.
- `fifo_head_stage.sv` 55 to 57: a word taken and a word given while both entries are full. `src_pop` is low when the stage is full, so this never happens.
- `host_regs.sv` 142, 143: an unaligned address. `eth_request` answers BAD_REQUEST before such a request reaches the bus.
- `eth_request.sv` 499, 500: the request engine leaves RESET_HOLD by itself only if the eth soft reset it asked for never arrives.
- `fft_sdf.sv` 348: the fourth twiddle quadrant. The exponents of a 1,024-point radix-2² transform stay below 768.
- `mem_dp_2clk.sv` 29: every instance ties `rd_en` high. `sdram_ctrl.sv` 450: `CAPTURE_FALLING` is 0 in the top level.
- `host_regs.sv` 320, 321: the access watch (`FLAG_WATCH`), which no run has seen fail.

### Link

- `link_rx_lane.sv` 422: a good frame on a locked lane after a single bad one. The testbench can only hold lanes low, so an isolated bad frame is never sent. A case with one corrupted character on a live lane would cover it, with the model told which symbol the receiver drops.
- `port_aligner.sv` 94, 95, 119, 120, 123, 124, 165, 167: a bridge fault, and a port that misses the symbol start while it waits to join. Both need a port whose bridge overruns or whose start word arrives just after the common counter's start, which no case produces.
- `link_tx_port.sv` 527, 528: `release_late`. A correct design never raises it.

### Core

- `coef_ctrl.sv` 159, 160, 165, 166: the input breaks inside the last training symbol of a run. The model would have to discard a run at that point.
- `coef_ctrl.sv` 170 to 172: a run ends while the previous set still waits in the shadow bank. The case generator refuses such schedules.
- `denoiser.sv` 127, 128: a start that arrives within about two frames (41 us) of the previous set's last coefficient write.
- `coef_ctrl.sv` 234 to 236: COEF_CLEAR. No scenario writes it, because the NO_COEF frames that follow would fail the lane checks. A host case that writes COEF_CLEAR with a checker window for the idle frames would cover it, and it is worth adding, because it is a register of the interface.

### Ethernet MAC

- `eth_mac_rx.sv` 94, 95: RX_ER inside a frame. The host model never asserts it. The eth_mac unit testbench does, and a `host_regs` step could.
- `eth_mac_rx.sv` 92, `eth_host_rx.sv` 56, 59, 60: frames longer than 64 bytes. Every request and ARP frame of the host model is padded to the minimum. A request with extra padding would cover them.
- `eth_mac_rx.sv` 96, 97, 111 and `eth_mac_core.sv` 107 to 112: a frame that meets the receive FIFO out of reset. This needs the eth receive reset (soft event 5) in the middle of a request frame, which `host_resets` could aim the way `host_first` aims its releases.
- `eth_mac_rx.sv` 61, 62, 98, 99, 102, 103: receive FIFO overflow. The MAC core drains the FIFO at line rate, so it cannot fill at the top level. The eth_mac unit testbench reaches it with a faster `eth_rxc`.
- `eth_mac_tx.sv` 78 to 83 and `eth_mac_core.sv` 143, 144: transmit underrun and its counter. The host transmitter never pauses inside a frame. The eth_mac unit testbench plants one.

### Host protocol and register bus

These are error statuses of the interface, reachable over the host port, and the first three should be added to the host scenarios:

- `eth_request.sv` 436 to 438: BAD_ADDRESS for a trace READ that starts inside the buffer and runs past its end. A READ of 3 words from word 2,174 of record 39 in `host_trace` would cover it.
- `eth_request.sv` 456 to 459, and 446 to 449 when the reset falls in the clock after the decision: IN_RESET for an sdram reset during a trace READ. `host_resets` starts its IN_RESET trace read after the reset. A 256-word trace read with the sdram reset falling in its middle would cover 456 to 459. The eth_host unit testbench checks a read past the end and an sdram reset during a readout.
- `host_regs.sv` 239 to 246 and 204, 205: a domain that enters reset while an access waits for its target, which answers IN_RESET and starts the cooldown. The interface lists this case (the write may have been applied). A variant of `host_first` that aims a reset's start, not its end, at a request would cover it.
- `eth_host_rx.sv` 220, 221: a frame whose header does not match (another IP address or UDP port, IP options, another protocol, an ARP request for another address). The host model only sends frames to the device. A `host_regs` step with such frames, which must go unanswered, would cover it.

### Trace

- `trace_capture.sv` 113: a TRACE_TAP write with port 3, which keeps the old port. `trace_capture.sv` 118: TRACE_POST above 39, which is clipped to the last record. Both are single register writes that `host_trace` could add.
- `trace_capture.sv` 225 to 229: the canceller tap on a port that did not run in a captured symbol, which gets zero tones. A capture on port 1 of the `portdown` case would cover it.
- `trace_capture.sv` 619, 620: a host stop while a capture waits for its first record.
- `trace_capture.sv` 510, 533, 643 to 648: a write FIFO full at a record start, and the overflow abort. At full rate the FIFOs peak at 129 and 149 of 512 (`host_trace_long`), so the SDRAM side would have to be held back. The trace unit testbench plants an overflow.

### Top level

- `supervisor.sv` 85, 86 and 92, 93: the core PLL loses lock while the supervisor waits for the receive sync or settles after a re-lock. No case drops the lock in those two states.
- `supervisor.sv` 106: the relock counter saturates after 255 re-locks.

## Gaps closed by later tests

We added tests for the gaps that the host port can reach and that the lists above name as worth a test. The line numbers are those of 1fdb413. The figure above was not measured again, because a coverage run takes every CI and long scenario and the core RTL is changing under the averaging work.

| Gap | Lines at 1fdb413 | Test | Result |
|---|---|---|---|
| trace READ that starts in the buffer and runs past its end | `eth_request.sv` 436 to 438 | `host_regs`, READ of 3 words from word 2,174 of record 39, and of 2 words from the same word | BAD_ADDRESS, and OK with 2 words |
| sdram reset during a trace READ | `eth_request.sv` 456 to 459 | `host_corners`, 256-word READ with the sdram reset asserted after 64 words | IN_RESET without data, the next READ OK |
| domain entering reset while an access waits | `host_regs.sv` 239 to 246, 204, 205 | `host_corners`, LINK_STATUS read (rx), 4-word coefficient read (core), TX_CLEAR write (tx), each with its domain's reset asserted in the WAIT state | IN_RESET, then OK after the reset, COEF_STATUS still version 1 and valid |
| frames with wrong headers | `eth_host_rx.sv` 220, 221 | `host_corners`, one READ frame each with EtherType 0x86dd, another MAC, IHL 6, MF set, protocol 6, another IPv4 address, UDP port 4661, a wrong header checksum, an IPv4 length past the frame, a UDP length past the packet, and an ARP request for another address | none answered, ETH_DROPPED up by 11 |
| COEF_CLEAR over the host | `coef_ctrl.sv` 234 to 236 | `host_corners`, COEF_CLEAR after set 1 | COEF_STATUS [17:0] from 0x30001 to 0x20000, NO_COEF idle frames on all six lanes to the end |
| TRACE_TAP port 3, TRACE_POST above the last record | `trace_capture.sv` 113, 118 | `host_regs`, TRACE_TAP 0x32 then 0x23, TRACE_POST 40 and 0xFFF | 0x22 (port 2 kept), 39 and 39 |

A frame with a wrong FCS was already dropped and counted in `host_regs`. COEF_CLEAR is checked only for its release 1.0 effect, version 0 and valid clear with the bank kept. The testbench asserts the resets of the waiting accesses itself (`cut` events, see `tb/top/README.md`), and the checker requires each reset to fall between the request and its response. `host_corners` took 46 to 50 s while other simulations shared the machine, and `host_regs` keeps its simulated length, because the added requests fit in the slack of its schedule.

One gap stays open. `eth_request.sv` 446 to 449 answer IN_RESET when the sdram domain enters reset in the single `clk_eth` cycle between the trace decision and the readout request (TRACE_WAIT). A soft reset reaches the bus view of the domain two `clk_eth` edges after it is forced, and the testbench would have to aim it at that cycle as `host_first` aims its releases. We did not add that aim, because its latency would have to be measured and kept up to date like those of `host_first`, and the outcome is the same IN_RESET as in the readout case above. No testbench reaches these lines.

## Not checked

- The four first-edge lines are taken off by hand. A run with a later first clock edge could show others, and only a rerun up to every domain's release finds them.
- The line figure says nothing about the 128 uncounted `return` branches, and for the 14 combinational lines counted only in Verilator's first evaluation it shows only that they were evaluated once.
- Memory images such as `rtl/fft/fft_twiddle.hex` are read from the working tree, not from the exported commit. They were unchanged against 1fdb413.
- The unit testbenches are not part of this figure, although several of them reach lines listed above.
- The coverage build was not run from a clean checkout.
