# Netlist smoke test and four-state run

The release asks for two runs besides the RTL testbench: the smoke test must pass on the synthesized netlist, and a short four-state run in Icarus must show no unknown control output after reset. We built both as scripts, `tb/gate/run.sh` and `tb/fourstate/run.sh`. Each takes an optional commit, in which case only that commit's `rtl/` is exported with `git archive` and used, and each has a `selftest` mode that plants one fault and must fail.

```
tb/gate/run.sh                 # synthesis, Verilator build, smoke on the netlist
tb/gate/run.sh selftest        # the same with one multiplier made unsigned, must fail
tb/fourstate/run.sh            # 845 us of the elaborated RTL in Icarus, through the first update
tb/fourstate/run.sh selftest   # the same with core_run forced to X, must fail
```

## Release 1.1

The four-state run now lasts 845 us, long enough for the first update after power-on: the testbench writes AVG_SHIFT 3 and TRAIN_LEN 4 over RGMII, trains one M = 4 run and checks every word that the cancellers store into the coefficient banks (36 RAM halves watched on their store port), then the first data frames with set 1.

The netlist smoke test runs its own case, `gate_avg` (commit 3ea0cb5). Two M = 4 runs 13 symbols apart follow an AVG_SHIFT 1 write, so set 1 is taken whole and set 2 is averaged with shift 1 by the synthesized averaging stage and used from symbol 27. The host steps of the earlier smoke run stay (every domain's registers, a one-record capture read back from the SDRAM), and the counts and 256 coefficient words of each set are read. The same case runs on the RTL in the long set. Before it, the netlist ran the smoke case, whose one set is taken whole, so the averaging stage only passed N.

| Run | Commit | Result | Time |
|---|---|---|---|
| four-state, release lane | 6d4d9fa, d114e12 | pass in both: no unknown control output after release, first denoiser start at 331.8 us with shifts 0 0 0, 18,432 coefficient words stored with no unknown bit, set 1 in use at 746.4 us; self test caught its three planted unknowns | 90 and 78 min (845 us in 4,944 and 4,332 s of Icarus) |
| netlist smoke (smoke case), release lane | d114e12 | see `runs/release-1.1.md` | |
| netlist smoke, `gate_avg` on the RTL | 3ea0cb5 | pass: 116,736 tones, 0 mismatches, 77 requests, 840 words checked | 2 min |
| netlist smoke, `gate_avg`, release lane | 6d4d9fa | pass: 116,736 tones, 0 mismatches, 77 host requests, 840 words checked; self test caught the planted multiplier fault (12,193 tones differ) and the flipped trace word | 48 min |
| netlist smoke, `gate_avg`, `make gate` on a clean clone | 3ea0cb5 | pass: 116,736 tones, 0 mismatches, latency 89.541 to 89.559 us, 77 host requests, 840 words checked (512 coefficient words of sets 1 and 2, two count reads, 256 trace words); self test caught the planted multiplier fault (12,193 tones differ from symbol 14 on) and the flipped trace word | 94 min at nice 19 beside the release |

The netlist build took 1,297 s and its 2 ms of simulation 167 s. A first release run of the same RTL on an earlier commit that did not land (99ec7ac) stopped the four-state run at the script's old 3,600 s limit and the netlist build on START_HOLDOFF, which the netlist copy did not declare. Commit 700a603 raised the limit to 9,000 s and declares the parameter. The sections below are the record of release 1.0.

The runs below were made with `rtl/` clean at HEAD 3386dea, 178973b and 8dedbf2, whose RTL is that of 198d734, the link_tx rework. The netlist smoke test was also run by hand on 7d3d23b, before that rework.

## Netlist smoke test

The netlist is made by `flow/synth.ys` itself. The script rewrites its outputs to `build/gate/`, adds `-G TRAIN_LEN_RESET=4` to the `read_slang` line, because smoke runs with M = 4, and appends `write_verilog -noattr`. The twiddle ROM is then a DP16KD with its INITVAL parameters filled in, so `fft_twiddle.hex` is not read at simulation time.

The testbench is the top-level one, unchanged: `tb_code_pkg.sv`, `tb_lane_monitor.sv` and `tb_top.sv` are compiled around the netlist with the Verilator options of `tb/top/run.sh`, the case comes from `model.cases`, and `scenario.py prepare` and `check.py` are called as `run.sh` calls them. Only the output goes to `build/gate/` instead of `build/tbtop/`. Because `tb_top` sets `TRAIN_LEN_RESET` on the top level, a copy of the netlist gets that parameter back as a dummy. The check of the error flags (`FLAG_WATCH`, `check.py --flags`) is left out, because it reads RTL signal names.

Each cell of the netlist has exactly one model, which the script checks before the build:

| Cell | Count | Model |
|---|---:|---|
| LUT4, TRELLIS_FF, TRELLIS_DPR16X4 | 24,448 / 26,531 / 246 | `common_sim.vh` of the yosys install |
| CCU2C | 5,992 | `ccu2c_sim.vh` of the yosys install |
| DP16KD | 112 | `tb/gate/DP16KD.v` |
| MULT18X18D | 100 | `tb/gate/MULT18X18D.v` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F, ODDRX1F | 3 / 2 / 2 / 12 / 12 / 7 / 2 | `sim/ecp5/` |

The yosys files are read from `yosys-config --datdir` at run time. We do not read `cells_sim.v` itself, because its DP16KD is an empty blackbox and it has no MULT18X18D. It includes `common_sim.vh` and `ccu2c_sim.vh`, which we read directly with `NO_INCLUDES` defined. That leaves out the flip-flop and I/O wrappers of `cells_ff.vh` and `cells_io.vh`, which the netlist does not use and of which BB would clash with `sim/ecp5/BB.v`.

The two models of our own cover what synthesis uses and stop with `$fatal` on anything else. MULT18X18D is the unregistered multiplier with the sign of each operand taken from SIGNEDA and SIGNEDB. DP16KD covers the 9 and 18-bit true dual-port modes and the 36-bit pseudo dual-port mode, NOREG only. Its array follows the INITVAL layout (row r at bits 20r to 20r + 17), and the 36-bit mode keeps the low half of a word in the even row. A read of the address being written on the other port returns the old word, as `mem_dp` expects.

### Result

| | 7d3d23b, same steps by hand | 198d734, first run | 198d734, after the last model edit |
|---|---|---|---|
| synthesis | 4 min 49 s | 4 min 57 s | up to date |
| Verilator build | 15 min 38 s, 2.6 GB | 13 min 11 s | 13 min 27 s |
| simulation of 1.03 ms | 74 s | 65 s | 81 s |
| whole script | | 19 min 17 s | 14 min 54 s |
| smoke | pass | pass | pass |
| selftest | not run | | fault caught, 13 min 32 s |

The times were taken on 15 cores that place and route runs were using at the same time. The script stages synthesis and build with `tools/run_stage.py`, so a call with nothing changed only simulates.

```
gate: Verilator stage for netlist_sim.v took 807 s
- Verilator: $finish at 1ms; walltime 80.822 s; speed 12.838 us/s
smoke: frames 120 (data 36, idle 84, aborted 0), tones 36864, mismatches 0,
  latency 89.541 .. 89.558 us, spread 17.0 ns worst lane, 17.0 ns all lanes: PASS
gate: smoke PASS on the synthesized netlist
```

All 36,864 tones of the 36 data frames match the model, and latency and spread are those of the RTL smoke run.

The selftest ties SIGNEDA low on one multiplier of port 0's canceller (`u_core.g_canc[0].canc.op_x_i[0]`), builds a second binary and expects the checker to reject the run. It does, on the tones of lane 0 once set 1 is in use:

```
  FAIL tones: 6
       lane 0 symbol 14 set 1: 714 tones differ, first k = 0: 20316 not 92
smoke: frames 120 (data 36, idle 84, aborted 0), tones 36864, mismatches 4313, ... : FAIL
gate: selftest PASS (planted multiplier fault caught)
```

## Four-state run

Icarus 13 cannot read our RTL. On HEAD it reports the first two of these. With `inside` rewritten in a scratch copy of 7d3d23b it reported the other two, the last one as a crash:

```
rtl/link/link_tx_port.sv:276: syntax error
rtl/core/coef_ctrl.sv:62: sorry: "inside" expressions not supported yet.
rtl/top/diabase_fdx_top.sv:221: sorry: Array slices are not yet supported for continuous assignment.
rtl/core/correlator.sv:141: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
```

These are an assignment pattern with member names, `inside`, a slice of an unpacked array on a port, and a member of an unpacked array of packed structs. The last one recurs in `canceller.sv`. Rewriting them all would change most of the core, so the script lets the synthesis front end read the RTL instead: `read_slang --keep-hierarchy`, `bwmuxmap` and `write_verilog -noattr`, which keeps the module hierarchy and the signal names and gives plain Verilog that Icarus runs. Two things had to be settled on the way:

- With `--no-proc` the processes are kept as `always @*` blocks, but a block reads signals that it assigns further down, and Icarus does not wake a block on its own writes, so values stayed stale (the serializer's `code_pos` stayed X). We use the default, where slang lowers the processes to multiplexers.
- A multiplexer is written as `s ? b : a`, which merges a and b while s is X. The lane receiver's offset and window then never became known, because every held register is a multiplexer fed back onto itself. `tb/fourstate/x_select.py` rewrites every select to `(s) === 1'b1`, so an unknown select takes the else branch as an RTL `if` does. This also applies to conditional operators written in the RTL, which are more optimistic here than in a simulation of the source.

The testbench `tb/fourstate/tb_fourstate.sv` drives the board reset low from X at 1 ps and releases it at 1 us, runs `ref_clk` at 25 MHz and the forwarded clock at 300 MHz from time zero, and starts the lane stream of the smoke case at 8 us, after the rx domain is out of reset, so that the ports join at symbol 0. The PLL models lock after 1 us (`+ehxplll_lock_ns=1000`). Every 250 ps each watched signal is sampled while its domain is out of reset, and X or Z in any bit fails the run. The bidirectional pins fail only on X, because a released bus may float.

| Group | Armed by | Signals |
|---|---|---|
| board | 100 ns after the reset is driven | every `reset_sync` output of the top level (eight, listed from the netlist) |
| ref | `ref_rst_n` | status, trig_out, all SDRAM and RGMII pins, supervisor state, rx_run, core_run, tx_run, input_up, eclk stops and divider resets, relock_count |
| rx | `rst_rx_n` | lane_locked, port_up, mark, rx_frame_error, queue_overflow |
| core | `rst_core_n` | sample_phase, smp_valid, smp_port_valid, bridge_error, bridge_overflow, br_pop, tx_valid, tx_hdr_valid, fifo_overflow, train and shadow state, denoiser busy, train_len |
| por | `por_core_n` | the swap register (active bank, set version, coefficients valid) and hold |
| tx | `rst_tx_n` | tx_clk, tx_lane, input_up_tx, character phase, frame_abort, frame_resync, release_late, and busy, pending, idle_frame and abort of each port's framer |

The run also fails if a group never comes out of reset, if a port never comes up, or if no sample reaches the core.

### Result

It fails on two pins:

```
tb_fourstate: 1100125 ps: eth_mdio = x
tb_fourstate: 1100125 ps: sdram_dq = xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
tb_fourstate: rx    released at 6997 ns, 460050 checks
tb_fourstate: core  released at 7077 ns, 1191970 checks
tb_fourstate: port 0 up at 13084 ns
tb_fourstate: first sample at 13737 ns, first output frame of port 0 never
tb_fourstate: ERROR: 2 signals unknown after release, 231200 samples
```

The RTL releases both buses with `assign sdram_dq = 'z` and `assign eth_mdio = 1'bz`. slang warns that it treats Z as X there (`high-impedance state (Z) will be treated as undefined state (X) in this context`), and the netlist of `flow/synth.ys` has both as outputs driven by X: `build/synth/diabase_fdx.json` lists `sdram_dq` and `eth_mdio` with direction `output` and bits `x`. On the board the FPGA would then drive the SDRAM data bus and MDIO with whatever nextpnr makes of an undriven net, instead of releasing them. The fix belongs in the RTL, for example a BB cell with T held high on each of the 33 pins, so that yosys keeps a tristate pad.

With the two assigns changed to Z in a scratch copy of the elaborated netlist, the same run passes, so nothing else that is watched is unknown after its release:

| Elaborated netlist | Signals unknown after release | Verdict |
|---|---:|---|
| as written by `write_verilog` | 2 (`sdram_dq`, `eth_mdio`) | FAIL |
| with both pins assigned Z | 0 | PASS |

All six groups came out of reset, the three ports came up at 13.1 us and samples reached the core at 13.7 us. A run takes about a minute (53 s in the last one, 7 s of it elaboration and compilation).

The selftest forces `core_run` to X for 200 ns, 500 ns after the core domain is released. The run fails and names it:

```
tb_fourstate: 7577625 ps: dut.input_up = x
tb_fourstate: 7577625 ps: dut.core_run = x
tb_fourstate: 7590125 ps: dut.input_up_tx = x
fourstate: selftest PASS (planted unknown caught)
```

## Not checked

- The netlist run is zero-delay and two-state. It shows that synthesis kept the function; timing is nextpnr's. It is the netlist of `synth_ecp5`, not the packed and routed one.
- Only smoke ran on the netlist. The soft resets that other scenarios force are tied to zero in the netlist, so they would have no effect there.
- DP16KD and MULT18X18D are our models. The 36-bit row pairing and the INITVAL layout follow the yosys mapping, and only the ROM (18-bit mode) carries initial values, so the 36-bit layout is checked for consistency with itself only.
- The four-state run sees the RTL through slang's elaboration, with the select semantics above. It lasts 30 us, so no output frame is sent and each framer is only seen idle. No soft reset, clock loss or dead lane is applied, and a pulse of X shorter than 250 ps between samples is missed.
- Only the listed control signals are watched. Data paths (tones, RAM contents) are not.

## After the fix (commit f15ed89)

The top level now releases `sdram_dq` and `eth_mdio` through BB cells with their output disabled (`flow/cells_extra_bb.v` declares BB for the synthesis front end). Synthesis maps them to 33 bidirectional TRELLIS_IO cells and keeps both ports as `inout`. Verilator cannot build the yosys model of TRELLIS_IO as a tristate, so `tb/gate/run.sh` turns these cells back into BB and simulates them with `sim/ecp5/BB.v`. It fails if any other TRELLIS_IO is in the netlist.

| Run | Result |
|---|---|
| `tb/fourstate/run.sh` | PASS, no watched signal unknown after its release, ports up at 13.1 us, 49 s |
| `tb/gate/run.sh` | smoke PASS on the netlist, 36 data frames, 36,864 tones, 0 mismatches, latency 89.541 to 89.558 us, spread 17.0 ns; Verilator build 838 s, simulation 86 s |

The self tests of both scripts were not repeated on this commit.

## Whole design, release commit ca7b521

Both runs now cover the Ethernet host, the register targets and the trace unit. The netlist is synthesized with the short top-level parameters that `tb_top` uses (`TRAIN_LEN_RESET=4`, `TRACE_RECORDS=40`, `PHY_RESET_CYCLES=1250`, `PHY_WAKE_CYCLES=1250`, `MDIO_POLL_CYCLES=2500`, `SDRAM_INIT_CYCLES=10200`, read from `tb_top.sv` by `tb/rtl_source.sh`), and the three board models are in the build. The smoke case gets a host script (`tb/gate/smoke_host.yaml`): ARP and a link poll, every register read at symbol 1, LINK_CLEAR, TX_CLEAR and TRACE_POST written and read back, a one-record capture on a host trigger read back from the SDRAM, and one 256-word coefficient block of set 1 between two COEF_STATUS reads. Figures from `make release` on a clean checkout of ca7b521:

| Run | Result |
|---|---|
| netlist smoke, lanes | 120 frames, 36,864 tones, 0 mismatches, latency 89.541 to 89.558 us, spread 17.0 ns |
| netlist smoke, host | 52 labelled requests, 561 words checked (256 coefficient and 256 trace words), 0 board model errors |
| netlist selftest | multiplier fault: 4,313 tone mismatches; a flipped trace word in a copy of the host log: caught |
| four-state run | PASS: every watched signal known after its domain's release (eth 1,124 ns, sdram 1,126 ns, core 7,077 ns); first SDRAM command 11.2 us, RGMII frame 24.8 us, MDIO frame 34.3 us |
| four-state selftest | both planted unknowns caught |

The netlist build took 955 s and the fault build 1,123 s on a shared machine; `make gate` took 46 minutes in all and `make fourstate` 4.4 minutes. Icarus 13 cannot compile the board models (a declaration in a fork, reference ports), so the four-state testbench drives the PHY side itself: `eth_rxc` at 125 MHz, MDIO pulled up and one ARP request frame. It has no SDRAM read data. On the netlist `trig_out` and the soft resets requested over the host are not checked.
