# Full place and route of the released pads, four seeds

The design of commit f15ed89, which differs from 198d734 (`runs/pnr-02-seeds.md`) only in the 33 bidirectional pads of the SDRAM data bus and MDIO, now BB cells with their output disabled. Same flow, four seeds side by side, no allow-fail or allow-unconstrained option.

```
make seeds
python3 tools/timing_summary.py --report build/pnr/report-N.json --log build/pnr/nextpnr-N.log
```

Placement took 4.2 to 5.3 minutes and routing 7.0 to 27 minutes. Seed 3's router worked longest, and its post-placement estimate for clk_rx was only 112 MHz. All four runs ended with a bitstream.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 | 83.9 | 83.9 | 76.4 | 77.0 |
| clk_rx | 150 | 170.2 | 176.6 | 173.3 | 179.6 |
| clk_tx | 150 | 204.1 | 216.6 | 219.1 | 208.5 |
| ref_clk | 25 | 209.5 | 190.0 | 236.9 | 238.6 |
| eth_rxc | 125 | 615.0 | 704.2 | 516.8 | 587.2 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings over one destination period | | 0 | 0 | 0 | 0 |

Every clock is met on every seed. Resources are those of `runs/pnr-02-seeds.md` (40,381 logic cells, 26,517 flip-flops, 112 DP16KD, 100 MULT18X18D, 99 ports, 3 PLLs).

clk_rx stays the thinnest clock. On every seed its worst path is the write-side full flag of a bridge FIFO, 5.6 to 5.9 ns against 6.67 ns:

```
seed 1  5.88 ns  g_link_rx[0].u_link_rx.u_bridge.u_rd_gray_sync.stage -> u_bridge.wr_full (carry chain)
seed 2  5.66 ns  g_link_rx[1].u_link_rx.u_bridge.wr_full carry chain
seed 3  5.77 ns  g_link_rx[1].u_link_rx.u_bridge.u_rd_gray_sync.stage -> u_bridge.wr_full
seed 4  5.57 ns  g_link_rx[0].u_link_rx.u_bridge.u_rd_gray_sync.stage -> u_bridge.wr_full
```

The flag decodes the synchronized Gray read pointer and compares it through a carry chain in one clock. Registering the decoded pointer a clock earlier would remove most of it, at the cost of a flag one word more pessimistic. The margin is 13 to 20 %, so we left it.

The placement picture of this run was replaced by `runs/placement-release.png` of the release run.
