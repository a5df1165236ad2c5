# Out-of-context timing of the host, register and trace units

The new units were synthesized alone and placed and routed out of context with `--placer static`, seed 1, on targets a third over their clocks (clk_eth and eth_rxc 167 MHz, clk_sdram 133 MHz, clk_core 67 MHz, clk_rx and clk_tx 200 MHz). nextpnr places an I/O cell only next to a pad, so `flow/ooc.sh` now reads `flow/ooc_io_cells.v`, which stands in fabric flops for ODDRX1F, IDDRX1F and BB. The flops from the pads into the fabric and back are therefore timed only in the full design.

```
UNITS="eth_host:clk_eth=167,eth_rxc=167 host_regs:clk_eth=167,clk_rx=200,clk_core=67,clk_tx=200,ref_clk=33 trace:clk_core=67,clk_sdram=133,clk_eth=167 sdram_ctrl:clk_sdram=133,clk_eth=167" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Logic cells | FF | DP16KD | Commit |
|---|---|---|---|---|---|---|---|
| eth_host (MAC, MDIO, parser, engine, builder) | clk_eth | 169.4 | 167 | 2,568 | 1,794 | 1 | b70fb51 |
| eth_host | eth_rxc | 195.7 | 167 | | | | b70fb51 |
| host_regs | clk_eth | 194.1 | 167 | 830 | 488 | 0 | b70fb51 |
| host_regs | clk_rx | 233.8 | 200 | | | | b70fb51 |
| host_regs | clk_core | 296.6 | 67 | | | | b70fb51 |
| host_regs | clk_tx | 293.3 | 200 | | | | b70fb51 |
| trace (capture, FIFOs, controller) | clk_core | 92.4 | 67 | 2,796 | 1,319 | 3 | b70fb51 |
| trace | clk_sdram | **105.1** | 133 | | | | b70fb51 |
| trace | clk_eth | 190.4 | 167 | | | | b70fb51 |
| sdram_ctrl alone | clk_sdram | 176.0 | 133 | 991 | 554 | 1 | b70fb51 |
| sdram_ctrl alone | clk_eth | 196.9 | 167 | | | | b70fb51 |
| trace, after the fix below | clk_core | 100.9 | 67 | 3,031 | 1,460 | 3 | bd2d95a |
| trace, after the fix below | clk_sdram | 135.0 | 133 | | | | bd2d95a |
| trace, after the fix below | clk_eth | 195.7 | 167 | | | | bd2d95a |

The controller alone met 133 MHz, but inside `trace` its decisions started from the write FIFOs' block RAM output (4.26 ns clock-to-output) and ran through the header test and the pop back into the FIFO's read pointer:

```
clk-to-q  4.26  4.26 Source g_fifo[1].u_fifo.u_store.store.0.0.DOB16
routing   1.03  5.29 Net head_data[70]
...
setup     0.00  9.52 Source u_sdram.state_..._TRELLIS_FF_Q.DI
```

A two-entry register stage (`fifo_head_stage`) now sits behind each FIFO head, so the controller sees flops and the stage's level adds its own entries. The pop rate stays one word a clock, and the SDRAM unit testbench still measures 94.6 % efficiency with the one-clock margins on tRCD, tRP and tRFC. The clk_sdram margin inside `trace` is thin (1.5 %), and the full-device figure is in `runs/pnr-04-whole.md`.

## Release run and the clk_eth fix

The release run on ca7b521 (`runs/release-1.0.md`) found eth_host at 165.9 MHz and host_regs at 161.2 MHz on clk_eth, short of 167 MHz, after the RTL changes that followed b70fb51:

- eth_host: the local register decode of `eth_request` compared the whole 32-bit word address with five constants in one case statement, six LUT levels from `word_address` to the decode flops.
- host_regs: the read-data register took its enable from the decision of the waiting access (target selected, domain in reset, acknowledge seen), and that enable fanned out to 32 flops.

The decode now tests the high address bits once and selects the word from bits [10:2], and the read data is taken on every waiting clock, because the target holds it from before its acknowledge and eth_host uses it only with an OK acknowledge of a read. Neither change moves an access by a clock, so the first-clock test keeps its calibration (`host_first` passes). Commit 5116fa9:

| Unit | Clock | Before (ca7b521) | After (5116fa9) | Target |
|---|---|---|---|---|
| eth_host | clk_eth | 165.9 | 176.5 | 167 |
| eth_host | eth_rxc | 208.0 | 225.4 | 167 |
| host_regs | clk_eth | 161.2 | 212.6 | 167 |
| host_regs | clk_rx | 240.4 | 249.3 | 200 |
| host_regs | clk_core | 290.8 | 263.2 | 67 |
| host_regs | clk_tx | 276.7 | 270.0 | 200 |
