# Out-of-context timing after the FIFO reset acknowledge

Commit bebd36e adds the reset acknowledge to `async_fifo`. Per FIFO, each side gets one flop after its copy of the other side's level and a three-flop synchronizer of the other side's flop, the write side one more flop (its own ready, kept apart from the alive level the read side sees) and a select in its full compare, and the read side clears its pointers and head on its own ready output. Every unit that holds an `async_fifo` was run alone with `--placer static` on bebd36e, seeds 1 and 2 side by side, and eth_host also on seeds 3 and 4.

```
UNITS="link_rx:clk_rx=200,clk_core=67 link_tx:clk_tx=200,clk_rx=200,clk_core=67 eth_host:clk_eth=167,eth_rxc=167 trace:clk_core=67,clk_sdram=133,clk_eth=167 sdram_ctrl:clk_sdram=133,clk_eth=167" SEED=1 OOC_OUT=build/ooc-b-s1 flow/ooc.sh
```

| Unit | Clock | Seed 1 (MHz) | Seed 2 (MHz) | Target | Release 1.4 RTL, seed 1 (`runs/ooc-10.md`) | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| link_tx | clk_tx | 235.5 | 221.0 | 200 | 245.0 | 3,316 | 3,056 | 3 |
| link_tx | clk_rx | 311.6 | 313.8 | 200 | 295.4 | | | |
| link_tx | clk_core | 159.6 | 157.7 | 67 | 156.0 | | | |
| link_rx | clk_rx | 223.6 | 218.3 | 200 | 225.0 | 2,587 | 1,926 | 2 |
| link_rx | clk_core | 201.1 | 209.3 | 67 | 210.5 | | | |
| eth_host | clk_eth | **160.1** | 174.0 | 167 | 167.1 | 2,652 | 1,892 | 1 |
| eth_host | eth_rxc | 194.1 | 197.0 | 167 | 212.2 | | | |
| trace | clk_sdram | 150.6 | 145.3 | 133 | 136.2 | 3,149 | 1,668 | 3 |
| trace | clk_core | 82.9 | 82.3 | 67 | 84.6 | | | |
| trace | clk_eth | 195.4 | 197.1 | 167 | 187.6 | | | |
| sdram_ctrl | clk_sdram | 168.4 | 175.4 | 133 | 172.3 | 1,021 | 615 | 1 |
| sdram_ctrl | clk_eth | 191.9 | 197.0 | 167 | 195.1 | | | |

eth_host on seeds 3 and 4: clk_eth 176.8 and 174.9 MHz, eth_rxc 213.1 and 221.5 MHz.

Every unit meets every target on seeds 1 and 2 except eth_host's clk_eth on seed 1, 160.1 MHz against 167 (28 % over 125 MHz). That path does not pass the FIFO. It runs from the MAC's receive output flops (cells named after `rx_good`) through the request engine's receive compare (`eth_host_rx.sv` lines 95 and 116, a carry chain) into its frame state:

```
Info:   clk-to-q  0.40  0.40 Source u_mac.u_core.rx_good_TRELLIS_FF_DI_Q_...
Info:    routing  1.03  3.88 Net u_mac.u_core.rx_good_..._LUT4_D_Z_LUT4_Z_
Info:                          Sink u_request.take_arp_LUT4_Z_B_TRELLIS_FF_Q_DI_...
```

The worst clk_eth path of release 1.4's seed 4 starts at the same cells (`runs/release-1.4.md`). The same RTL reaches 174.0, 176.8 and 174.9 MHz on the other three seeds, and the read side of the receive FIFO is the same as in a1260f6, which reached 182.8 on seed 1, so we take the miss to be the placement's. It stays in the README's known issues with the earlier eth_host figures. An earlier run of a1260f6, in which the write side also waited for the acknowledge, met every target on seeds 1 and 2 (eth_host clk_eth 182.8 and 173.0, trace clk_sdram 149.8 and 146.1).
