# Out-of-context timing of every unit changed for release 1.1

The averaging change touched the canceller, `coef_ctrl` and `fdx_core`, and the reset and enable work touched `fft_rx` (per-instance layer enables), the denoiser (one engine enable copy a layer), `link_rx` and `link_tx` (reset copies). `eth_host` and `host_regs` gained ETH_UNDERRUNS, ETH_CLEAR and the averaging registers. Each was synthesized alone and placed and routed out of context with `--placer static`, seed 1, on a clean clone of commit d114e12, whose RTL is that of every later commit of the release. The runs shared the machine with the four seeds of the release run.

```
UNITS="fft_rx:67 denoiser:67 link_rx:clk_rx=200,clk_core=67 link_tx:clk_tx=200,clk_rx=200,clk_core=67 \
       canceller:67 coef_ctrl:67 fdx_core:67 eth_host:clk_eth=167,eth_rxc=167" flow/ooc.sh
UNITS="host_regs:clk_eth=167,clk_rx=200,clk_core=67,clk_tx=200,ref_clk=33" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Before | Logic cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| fft_rx | clk_core | 98.6 | 67 | 98.6 | 5,066 | 2,406 | 10 | 16 |
| denoiser | clk_core | 89.4 | 67 | 87.4 | 6,297 | 2,325 | 7 | 16 |
| link_rx | clk_rx | 219.2 | 200 | 219.2 | 2,398 | 1,758 | 2 | 0 |
| link_rx | clk_core | 205.6 | 67 | | | | | |
| link_tx | clk_tx | 231.4 | 200 | 241.8 | 3,089 | 2,908 | 3 | 0 |
| link_tx | clk_rx | 312.0 | 200 | 310.0 | | | | |
| link_tx | clk_core | 157.6 | 67 | | | | | |
| canceller | clk_core | 146.7 | 67 | 155.5 | 1,610 | 2,361 | 12 | 8 |
| coef_ctrl | clk_core | 167.6 | 67 | 198.4 | 940 | 184 | 0 | 0 |
| fdx_core | clk_core | 83.8 | 67 | 73.8 | 32,564 | 19,955 | 103 | 100 |
| eth_host | clk_eth | 167.9 | 167 | 176.5 | 2,654 | 1,812 | 1 | 0 |
| eth_host | eth_rxc | 225.3 | 167 | 225.4 | | | | |
| host_regs | clk_eth | 214.0 | 167 | 212.6 | 913 | 492 | 0 | 0 |
| host_regs | clk_rx | 230.5 | 200 | 249.3 | | | | |
| host_regs | clk_core | 278.1 | 67 | 263.2 | | | | |
| host_regs | clk_tx | 292.1 | 200 | 270.0 | | | | |
| host_regs | ref_clk | 333.6 | 33 | | | | | |

The "before" column is release 1.0 (ca7b521, `runs/release-1.0.md`) for the core and link units and 5116fa9 (`runs/ooc-02.md`) for eth_host and host_regs. Every unit meets its target on every clock.

The enable and reset edits left `fft_rx` and `link_rx` where they were and moved the denoiser and `fdx_core` up. The canceller lost 9 MHz to the averaging stage, whose rounding adder now follows the bank select and the port B read mux, and `coef_ctrl` lost 31 MHz to the shift selection from the 32-bit counts at the latch. Both keep more than twice their target.

eth_host has the least margin, 0.5 % on clk_eth. Its worst path runs from the read pointer of the transmit FIFO (`u_tx`, in LUT RAM) through seven LUT levels to the response builder, 5.96 ns. In the full device clk_eth has a target of 125 MHz and reaches 141.7 MHz or more on every seed (`runs/release-1.1.md`).
