# Out-of-context timing after the FIFO read address change

The release run of 54b779c kept only 6.8 % over clk_tx on seed 2, on a path from the write side's synchronized reset level of a `link_tx` output FIFO (`u_wr_alive_sync.q`) through `rd_valid`, the reader's pop and the next read pointer into the RAM's read register (6.24 ns, `runs/release-1.4.md`). Commit 8fbe5d8 takes the level off that path. Inside `async_fifo` the pop that moves the read address is `rd_pop` with the head flags alone, since the clearing edge overrides the pointer whenever the level shows a reset. `link_tx_port` now asks its two FIFOs with its free head register (`!word_held`, `!hdr_held`) and keeps `data_pop` and `hdr_pop`, which still include `rd_valid`, for its own head registers. d367d5b moves two declarations ahead of their first use, which slang requires.

Every unit that holds an `async_fifo` was run alone with `--placer static`, seed 1. `link_tx` ran on d367d5b and the others on 8fbe5d8, whose RTL is the same for those units.

```
OOC_OUT=build/ooc10 UNITS="link_rx:clk_rx=200,clk_core=67 link_tx:clk_tx=200,clk_rx=200,clk_core=67 eth_host:clk_eth=167,eth_rxc=167 trace:clk_core=67,clk_sdram=133,clk_eth=167 sdram_ctrl:clk_sdram=133,clk_eth=167" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Before (`runs/ooc-09.md`) | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| link_tx | clk_tx | 245.0 | 200 | 225.6 | 3,279 | 2,974 | 3 |
| link_tx | clk_rx | 295.4 | 200 | 303.1 | | | |
| link_tx | clk_core | 156.0 | 67 | 158.1 | | | |
| link_rx | clk_rx | 225.0 | 200 | 222.6 | 2,576 | 1,918 | 2 |
| link_rx | clk_core | 210.5 | 67 | 200.6 | | | |
| eth_host | clk_eth | 167.1 | 167 | 168.0 | 2,632 | 1,883 | 1 |
| eth_host | eth_rxc | 212.2 | 167 | 205.3 | | | |
| trace | clk_sdram | 136.2 | 133 | **124.1** | 3,121 | 1,635 | 3 |
| trace | clk_core | 84.6 | 67 | 88.3 | | | |
| trace | clk_eth | 187.6 | 167 | 197.1 | | | |
| sdram_ctrl | clk_sdram | 172.3 | 133 | 176.3 | 1,023 | 606 | 1 |
| sdram_ctrl | clk_eth | 195.1 | 167 | 194.9 | | | |

Every unit meets its target on this seed. The worst clk_tx path of `link_tx` is now the release position compare of `link_tx_release` into the port's frame state, and no FIFO reset level appears among its worst paths.

`trace` meets clk_sdram for the first time since release 1.2, on the same path as before, from the head stage of trace FIFO 1 through its level's carry chain into the SDRAM controller's burst choice:

```
Info: Max frequency for clock 'clk_sdram': 136.24 MHz (PASS at 133.01 MHz)
Info:   clk-to-q  0.40  0.40 Source g_fifo[1].u_head.pop_LUT4_C_1_Z_TRELLIS_FF_DI.Q
Info:    routing  0.94  2.19 Net g_fifo[1].u_head.level_CCU2C_S1_4_A0 (65,42) -> (65,38)
```

The FIFO change removes one term from the trace FIFOs' pop logic but not from this path's level, so part or all of the 12 MHz may be placement. No second seed was run to separate the two, and the miss stays in the README's known issues until a full-device run says otherwise. eth_host keeps 0.06 % over its target, and its logic is unchanged since `runs/ooc-09.md`.
