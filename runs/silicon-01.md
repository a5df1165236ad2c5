# Silicon check of the subsystem, before and after the restructure

We ran `make silicon` (`tools/silicon_check.py --doc doc/silicon.rst`) on three trees of the silicon-check branch. The first was 8357c07, whose subsystem RTL is that of release 1.2. The second was 33812b9, after the restructured subsystem had been merged in c13568f. The third was a copy of 33812b9 with one fault planted in the real core. Other engineers' runs shared the machine, which changes the times and not the verdicts.

## Release 1.2 source

The check failed with 17 findings, for the reasons the plan expected:

```
silicon_check: FAIL [initial or file read] initial block at rtl/fft/fft_sdf.sv:343 in module fft_sdf
silicon_check: FAIL [initial or file read] file task $readmemh at rtl/fft/fft_sdf.sv:355 in module fft_sdf
silicon_check: FAIL [gate outside the subsystem] port sample_phase of fdx_core u_core is driven from u_sample_gate in diabase_fdx_top
silicon_check: FAIL [memory outside the wrappers] g_twiddle[1].g_lut_rom.table_words in g_fft[0].fft.u_sdf (rtl/fft/fft_sdf.sv:351.46), 1024 x 36
```

The second and third twiddle tables of every `fft_sdf` were plain arrays loaded by `$readmemh` outside `mem_rom` (4 source findings, 12 memories), and the core's sample phase was the `gen` of the top level's gate.

## Restructured source

The restructure moved the divider into `fdx_core` as a plain flop, placed one gate per `fft_sdf` layer and one on each `fft_rx` input stage, and took every twiddle table behind `mem_rom`, three of them with `LOGIC` set. The check then passed with no finding, and `doc/silicon.rst` is the report of that run.

| Figure | 8357c07 | 33812b9 |
|---|---|---|
| Verdict | fail, 17 findings | pass |
| Clock gates in the subsystem | 0 | 83 |
| Memories in the wrappers | 80 | 92 |
| Memories outside the wrappers | 12 | 0 |
| Generic gates | 296,401 | 294,579 |
| Flops | 20,336 | 19,962 |
| Synthesis step | 285 s | 239 s |
| Whole check | 300 s, 1.26 GB | 260 s, 1.25 GB |

The gate and flop counts of 8357c07 come from a development run of the same synthesis commands on the same RTL, because a failing run of the check writes its counts only to the build folder, which that run overwrote. They are close to the later ones because a gate in the FPGA body is only an enable. The restructure has 374 fewer flops, and we did not trace where they went.

## Planted fault in the real core

In a copy of 33812b9 the input stage of `fft_rx` was changed from `if (sample_gen)` to `if (sample_gen && in_valid)`. The check failed after 269 s with 360 findings, the first of them:

```
silicon_check: FAIL [gen use] gen of g_fft[0].fft.u_sample_gate feeds logic ($_AND_ ...)
silicon_check: FAIL [gen use] gen of g_fft[0].fft.u_sample_gate reaches through logic pin E of $_DFFE_PP_ g_fft[0].fft.tag[0] (rtl/fft/fft_rx.sv:52.3)
silicon_check: FAIL [gclk without gen] g_fft[0].fft.tag[0] is clocked by gclk of g_fft[0].fft.u_sample_gate but not enabled by its gen
```

The other planted faults (a DP16KD, a latch, `gen` as data, an `initial` block, a `gen` enable on another clock and eight more) are run on the stand-in core of `tests/cases/silicon` by `make silicon-test`, in about 10 s.

## Not checked

The ASIC body of `clock_gate` is not part of this check. The generic levels at the core ports are not a timing result in any library. Note that every `fft_rx` gate takes its enable straight from the core input `smp_valid`, so a silicon team must budget that port against the gate's enable setup.
