# First place and route of the whole image

The first full runs with the Ethernet host, the register targets and the trace unit in the top level used `flow/pnr.sh` unchanged (`--placer static`, no allow-fail or allow-unconstrained option). The design grew from 40,381 to 47,637 logic cells (57 % of the device) and from 112 to 116 DP16KD.

## Run 1, working tree of b70fb51, seed 1

```
Max frequency for clock '$glbnet$clk_sdram':  96.67 MHz (FAIL at 100.00 MHz)
Max frequency for clock '$glbnet$clk_rx':    140.65 MHz (FAIL at 150.01 MHz)
Max frequency for clock '$glbnet$clk_tx':    164.23 MHz (PASS at 150.01 MHz)
```

- clk_sdram: the controller's decisions started from the trace write FIFOs' block RAM output (4.26 ns clock-to-output) and went through the header test and the pop back into the read pointer. A two-entry register stage (`fifo_head_stage`) now follows each head (`runs/ooc-02.md`).
- clk_rx: the synchronized Gray read pointer of a bridge FIFO went through a nine-level XOR chain into the full compare. `async_fifo` now decodes each bit as its own reduction, a shallow tree. The function is unchanged.

## Run 2, commit bd2d95a, four seeds

| Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Routing | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 77.9 | 151.1 | 188.7 | 133.7 | 228.4 | 139.9 | 218.0 | 55 min | every clock met, no hold violation |
| 2 | | | | | | | | stopped after 70 min with 20,272 wires overused | not finished |
| 3 | 72.0 | **141.4** | 178.2 | 149.3 | 205.3 | 143.8 | 220.6 | 24 min | clk_rx missed |
| 4 | 70.5 | 169.0 | 183.9 | 147.9 | 235.1 | 137.4 | 222.4 | 74 min | every clock met, no hold violation |

Targets: clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25 MHz. The machine was shared with simulations and other runs, so the routing times are long, and seed 2 was stopped by hand to free the machine.

Seed 3 missed clk_rx on the symbol-end mark, which leaves `link_rx` next to the input pins and is taken by the release queue of `link_tx` next to the output pins:

```
clk-to-q  0.40  0.40 Source g_link_rx[0].u_link_rx.mark_TRELLIS_FF_DI.Q
routing   5.19  5.59 Net g_link_rx[0].u_link_rx.mark_TRELLIS_FF_DI_Q[0] (31,39) -> (111,79)
...
0.75 ns logic, 6.32 ns routing
```

The marks and their positions now cross the device through two flops each, and the release delay is shortened by the same two clocks, so a frame still leaves 8,250 clk_rx after `link_rx` raised its mark (smoke run: latency 89.541 to 89.558 us, unchanged). Seed 1's clk_rx path, at 151.1 MHz, is inside `link_rx`, from a lane's frame check to the mark counter, and is mostly routing.

The crossing check failed all four seeds at first on five pairs without a row: `trig_out`, the MDIO and SDRAM data bus output enables to their pads, the TX_CLEAR level from tx to rx and the MDIO input. Rows were added to the specification's crossing table, and every routed pair of seeds 1 and 4 is then within its bound.

The release run on the fixed design is recorded in `runs/release-1.0.md`.
