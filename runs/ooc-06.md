# Out-of-context timing of the units changed for the silicon subsystem

The subsystem change touched three units. `fft_sdf` gained one `clock_gate` per layer and took its twiddle tables behind `mem_rom`, so `fft_rx` and the denoiser (whose engine is an `fft_sdf`) changed with it. `fft_rx` also gained a gate on its input registers, and `fdx_core` took in the sample-phase divider. Each unit was synthesized alone and placed and routed out of context with `--placer static`, seed 1, on the RTL of e511335. The same units on 7f83d68, whose RTL is that of release 1.2, give the before figures, except the denoiser's, which come from `runs/ooc-05.md` on the same RTL. Other engineers' place-and-route runs and simulations shared the machine (load average 15 to 60), which changes the time and not the result.

```
OOC_OUT=build/ooc-before UNITS="fdx_core:67 fft_rx:67" flow/ooc.sh      # on 7f83d68
OOC_OUT=build/ooc-06 UNITS="fft_rx:67 denoiser:67 fdx_core:67" flow/ooc.sh   # on e511335
```

| Unit | Clock | Fmax before (MHz) | Fmax after (MHz) | Target | Logic cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| fft_rx | clk_core | 98.6 | 97.9 | 67 | 5,066 to 5,091 | 2,406 | 10 | 16 |
| denoiser | clk_core | 88.7 (`runs/ooc-05.md`) | 86.9 | 67 | 6,589 to 6,656 | 2,447 | 7 | 16 |
| fdx_core | clk_core | 72.6 | 82.5 | 67 | 34,798 to 35,134 | 21,153 to 21,155 | 103 | 100 |

Every changed unit meets its target. On the FPGA the gates are enables on the one global clock, so the logic differs only in the twiddle tables and the divider, and no new path appears among the worst ones. The worst paths of `fft_rx` and the denoiser are those of the earlier runs. The worst path of `fdx_core` moved from a receive FFT's block ROM into its multiplier (before) to the denoiser engine's delay RAM and butterfly (after):

```
fft_rx    u_sdf.g_twiddle[0].u_rom.g_block.table_words.0.0.DOA8 -> g_stage[2] multiplier, 7.16 ns logic, 3.05 ns routing
denoiser  u_engine.g_stage[1].g_ram.u_delay.store.0.0.DOB3 -> butterfly, 6.28 ns logic, 5.24 ns routing
fdx_core  cleaner.u_engine.g_stage[1].g_ram.u_delay.store DOA13 -> butterfly -> same RAM DIA4, 5.94 ns logic, 6.19 ns routing
```

The before run of `fdx_core` estimated 58.96 MHz after placement and reached 72.56 MHz after routing, the same figure as in `runs/ooc-05.md`. The after run estimated 72.04 MHz after placement. The gain to 82.5 MHz comes from the placement, since the block ROM path is the same in both netlists, and `runs/ooc-05.md` already saw this unit move between 72 and 84 MHz. The routing took 43 min before and 20 min after, at different loads.

## Twiddle tables

Release 1.2 kept the second and third twiddle tables as a first quadrant with the quadrant folded in before the output register, written as a plain array outside `mem_rom`. `mem_rom` registers its read data, so the first version of the change (not committed) folded after the register. That cost 159 LUT4 more than release 1.2 in `fft_rx` alone, probably because the fold could no longer merge into the table logic. Full 1,024-word tables addressed by the exponent cost 87 LUT4 more and remove the fold, and they are what e511335 uses. The figures come from `yosys synth_ecp5 -nowidelut` of `fft_rx` alone:

| fft_rx twiddle tables | LUT4 | CCU2C | DP16KD |
|---|---|---|---|
| release 1.2 (7f83d68), fold before the register | 2,656 | 921 | 10 |
| quadrant table in `mem_rom`, fold after the register | 2,815 | 932 | 10 |
| full tables in `mem_rom` (e511335) | 2,743 | 896 | 10 |

The whole design, from `make synth` and `tools/utilization.py`:

| | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 7f83d68 | 32,050 | 7,560 | 33,397 | 116 | 100 |
| e511335 | 32,417 | 7,387 | 33,398 | 116 | 100 |

The twiddle tables take no block RAM, and the DP16KD count is unchanged. The one extra flop is the divider's reset copy inside `fdx_core`.

## Full device, seed 1

`make pnr SEED=1` on 58bb248 (the netlist of e511335, floorplan and LPF as in release 1.2) met every clock with no hold violation, every crossing within its row, and packed its bitstream, in 25 min 56 s on a lightly loaded machine. Seed 1 of release 1.2 (`runs/release-1.2.md`) is given beside it:

| Clock | Target (MHz) | Release 1.2, seed 1 | 58bb248, seed 1 |
|---|---|---|---|
| clk_core | 50 | 83.0 | 81.0 |
| clk_rx | 150 | 167.5 | 175.8 |
| clk_tx | 150 | 166.2 | 192.5 |
| clk_eth | 125 | 136.4 | 148.1 |
| eth_rxc | 125 | 229.2 | 225.4 |
| clk_sdram | 100 | 137.4 | 145.1 |
| ref_clk | 25 | 148.4 | 160.7 |

```
$glbnet$clk_core                             81.0 MHz of    50.0  met
hold violations: 0
```

Only seed 1 was run, in the full device and out of context. Seeds 2 to 4 and a release run were not made.

## Silicon check

With the branch of the silicon check merged (d2d6f3c), `python3 tools/silicon_check.py --doc /tmp/silicon.rst --summary /tmp/silicon.json` passed every step with no finding in 4 min 12 s, the generic synthesis taking 237 s of it. The generic netlist of `fdx_core` has 294,579 gates, 19,962 flops, 92 memories and 83 `clock_gate` cells (20 in each of the four `fft_sdf` and one in each `fft_rx`). The committed `doc/silicon.rst` was not regenerated, because it belongs to that branch.

```
silicon_check: step source scan: pass in 0.1 s
silicon_check: step netlist rules: pass in 10.1 s
silicon_check: PASS
```

## Other checks of this change

| Check | Commit | Result | Time |
|---|---|---|---|
| `make lint` | e511335, d2d6f3c | clean | 4 s |
| `tb/unit/fft/run.sh` | e511335 | every run passes, the altered expectation and the wrong clipping count are rejected | 31 s |
| `tb/unit/core/run.sh` | e511335 | passes, every wrong-expectation run fails as it must, `fdx_core` latency 4,384 clocks from last sample to last tone as before | 73 s |
| `tb/unit/denoiser/run.sh` | e511335 | passes with both engines, wrong expectations rejected | 48 s |
| `tb/top/run.sh all-ci`, `JOBS=4` | 58bb248 | 20 scenarios, self test and smoke on the latch gate body pass | 5 min 36 s |
| `make gate` | 58bb248 | `gate_avg` on the netlist: 116,736 tones, 0 mismatches, 853 words checked. Self test: planted multiplier fault (12,193 tones differ) and flipped trace word caught | 39 min |
| `make silicon-test` | d2d6f3c | 23 passed | 7 s |
| `make fourstate` | 58bb248 | 845 us in Icarus: no unknown control output after release, first denoiser start at 331.757 us, 18,432 coefficient words stored, set 1 in use at 746.377 us, as in release 1.2. Self test: the four planted unknowns caught | 42 min (2,147 s for the run) |

The `fft_rx` and `fft_sdf` unit testbenches were also built by hand with `rtl/asic/clock_gate.sv`, and they pass. With a body that gives `gen` = 1 and an ungated `gclk`, `tb_fft_rx` fails with a mismatch, so its gated flops really hold their values between steps.
