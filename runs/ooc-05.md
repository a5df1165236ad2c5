# Out-of-context timing of every unit changed for release 1.2

The channel-change detector touched the canceller, the denoiser, `coef_ctrl` and `fdx_core`, and its registers `host_regs`. The full flag of `async_fifo` changed every unit with an async FIFO: `link_rx`, `link_tx`, `eth_host` (the MAC's receive FIFO), `trace` and `sdram_ctrl`. `sdram_ctrl` also changed its quiet count (below). Each unit was synthesized alone and placed and routed out of context with `--placer static`, seed 1, in one run on the checkout at 2e2be1e, whose RTL is that of every later commit of the release. The run shared the machine with the floorplan runs and top-level simulations (load average 15 to 30), which changes the time and not the result.

```
OOC_OUT=build/ooc-05 UNITS="canceller:67 denoiser:67 coef_ctrl:67 fdx_core:67 link_rx:clk_rx=200,clk_core=67 \
  link_tx:clk_tx=200,clk_rx=200,clk_core=67 eth_host:clk_eth=167,eth_rxc=167 \
  host_regs:clk_eth=167,clk_rx=200,clk_core=67,clk_tx=200,ref_clk=33 \
  trace:clk_core=67,clk_sdram=133,clk_eth=167 sdram_ctrl:clk_sdram=133,clk_eth=167" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Release 1.1 | Logic cells | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| canceller | clk_core | 139.1 | 67 | 146.7 | 2,040 | 2,539 | 12 | 8 |
| denoiser | clk_core | 88.7 | 67 | 89.4 | 6,589 | 2,447 | 7 | 16 |
| coef_ctrl | clk_core | 171.1 | 67 | 167.6 | 1,754 | 726 | 0 | 0 |
| fdx_core | clk_core | 72.6 | 67 | 83.8 | 34,798 | 21,153 | 103 | 100 |
| link_rx | clk_rx | 204.8 | 200 | 219.2 | 2,373 | 1,767 | 2 | 0 |
| link_rx | clk_core | 183.2 | 67 | 205.6 | | | | |
| link_tx | clk_tx | 243.0 | 200 | 231.4 | 3,064 | 2,923 | 3 | 0 |
| link_tx | clk_rx | 308.1 | 200 | 312.0 | | | | |
| link_tx | clk_core | 157.0 | 67 | 157.6 | | | | |
| eth_host | clk_eth | 171.6 | 167 | 167.9 | 2,596 | 1,816 | 1 | 0 |
| eth_host | eth_rxc | 226.3 | 167 | 225.3 | | | | |
| host_regs (696eba9) | clk_eth | 205.4 | 167 | 214.0 | 1,241 | 547 | 0 | 0 |
| host_regs (696eba9) | clk_rx | 245.0 | 200 | 230.5 | | | | |
| host_regs (696eba9) | clk_core | 170.1 | 67 | 278.1 | | | | |
| host_regs (696eba9) | clk_tx | 302.8 | 200 | 292.1 | | | | |
| host_regs (696eba9) | ref_clk | 331.9 | 33 | 333.6 | | | | |
| trace | clk_sdram | 140.0 | 133 | 135.0 (release 1.0) | 2,969 | 1,507 | 3 | 0 |
| trace | clk_core | 97.2 | 67 | | | | | |
| trace | clk_eth | 194.9 | 167 | | | | | |
| sdram_ctrl | clk_sdram | 175.9 | 133 | 174.8 (release 1.0) | 972 | 588 | 1 | 0 |
| sdram_ctrl | clk_eth | 196.2 | 167 | | | | | |

`host_regs` changed once more after that run, when the core target took the bus fields into flops of its own (696eba9, see `runs/pnr-07-floorplan.md`), and its rows are from a run of its own on that commit (`OOC_OUT=build/ooc-hr2 UNITS="host_regs:..." flow/ooc.sh`). On 2e2be1e it gave 180.6 (clk_eth), 259.1, 227.1, 300.0 and 316.4 MHz.

Every unit meets its target. The new logic is on no critical path: the canceller's is the RAM read into the averaging step, the denoiser's is inside its FFT engine, `coef_ctrl`'s is the count compare of the shift latch, and `fdx_core`'s is a receive FFT's twiddle ROM into its multiplier, which moves between 72 and 84 MHz with the placement. `link_rx`'s clk_rx path is now the lane lock and mark logic (`check_end` to `mark`, 6 LUT levels), and the bridge's full flag no longer appears among its worst paths.

## The trace flush count

The first run of `trace` after the FIFO change missed clk_sdram at 125.9 MHz (7.94 ns), on the same path that was the worst clk_sdram path of release 1.1 in the full device: the level of a write FIFO's head stage, through its adder, into the quiet-count compare of `sdram_ctrl` and seven LUT levels to a clock enable. The same unit with the release 1.1 FIFO gave 135.0 MHz, so the FIFO change only moved the placement, and the path had 1.5 % to spare before. The quiet count now compares two registered levels, one clock behind the live level, and the unit reaches 140.0 MHz. A capture tail is flushed one clock later (251 clocks of an unchanged level instead of 250). The `sdram` and `trace` unit testbenches pass on the change, and so do host_trace in CI and host_trace_long.

```
before   trace clk_sdram   125.9 MHz  MISSED  g_fifo[0].u_head level adder -> head_level -> ... -> CE, 7.94 ns, 2.66 logic, 5.28 routing
after    trace clk_sdram   140.0 MHz  met     u_sdram.taken -> u_sdram.u_io.g_control[17].u_out CE
```
