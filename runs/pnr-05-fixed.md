# Four seeds of the fixed design

Commit 5116fa9 carries the two reset fixes that follow the release run (the TX_CLEAR synchronizers and the mark pipeline have no reset) and the shallower clk_eth decisions of `eth_request` and `host_regs`. `make seeds` ran its four seeds side by side with `flow/pnr.sh` unchanged (`--placer static`, no allow-fail or allow-unconstrained option), while the CI ran on a clean clone beside them.

| Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings | Routing |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 75.8 | 158.0 | 157.6 | 143.5 | 208.2 | 129.1 | 240.6 | no violation | all 34 pairs within | 27 min |
| 2 | 78.9 | 185.7 | 174.3 | 135.6 | 218.5 | 139.9 | 231.4 | no violation | all 34 pairs within | 52 min |
| 3 | 71.2 | 165.5 | 177.7 | 136.0 | 224.1 | 136.4 | 217.9 | no violation | all 34 pairs within | 48 min |
| 4 | | | | | | | | | | not finished |

Targets (MHz): clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. Seeds 1 to 3 meet every clock with no hold violation, and every routed pair of clocks is within its row of the crossing table (tightest on seed 1: eth to core 6.41 of 8 ns, the register bus request; ref to rx 5.36 of 6.67 ns, the gearing reset). Seed 4's router still had 125,541 wires overused after 55 minutes when the work was handed in, so it has no result.

The worst clk_rx and clk_tx paths of seed 1 are now the domain reset nets themselves, from the last flop of `u_queue_reset` and `u_tx_reset` through a LUT to the reset input of flops across the device (6.3 ns, 5.5 ns of it routing). clk_tx has 5 % margin and clk_rx 5 % on seed 1. A reset tree with a register near each group of loads would lift both; it is listed in the README.
