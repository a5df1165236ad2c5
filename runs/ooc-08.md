# Out-of-context timing of host_regs and trace for release 1.3

Release 1.3 changed two more units than `runs/ooc-06.md` and `runs/ooc-07.md` cover: `trace` (`trace_capture` gained TRACE_STATUS [5], TRACE_LAST_SYMBOL and the power-on-domain copy of the SDRAM's init flag for TRACE_STATUS [3]) and `host_regs` (the new register and status fields). Both were synthesized alone and placed and routed out of context with `--placer static`, seed 1, on ef20b04 (the release commit), after the release run, with the machine otherwise idle apart from a CI run on another clone.

```
OOC_OUT=build/ooc-08 UNITS="host_regs:clk_eth=167,clk_rx=200,clk_core=67,clk_tx=200,ref_clk=33 trace:clk_core=67,clk_sdram=133,clk_eth=167" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Release 1.2 (`runs/ooc-05.md`) | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| host_regs | clk_eth | 189.9 | 167 | 205.4 | 1,227 | 547 | 0 |
| host_regs | clk_rx | 243.2 | 200 | 245.0 | | | |
| host_regs | clk_core | 157.9 | 67 | 170.1 | | | |
| host_regs | clk_tx | 278.9 | 200 | 302.8 | | | |
| host_regs | ref_clk | 349.5 | 33 | 331.9 | | | |
| trace | clk_core | 91.9 | 67 | 97.2 | 2,968 | 1,559 | 3 |
| trace | clk_eth | 192.0 | 167 | | | | |
| trace | clk_sdram | **126.3** | 133 | 140.0 | | | |

`flow/ooc.sh` exits 1: `trace`'s clk_sdram misses the out-of-context target (a third over 100 MHz) by 5 %. Its worst path is not in the changed logic: it runs from the read pointer of a trace FIFO (`g_fifo[1].u_head`) through the FIFO's level (carry chain) into the SDRAM controller's burst choice (`u_sdram.pick`): twelve logic cells on the path (three carry cells, nine LUTs), 2.56 ns of logic and 5.36 ns of routing, the same RTL as in release 1.2, where the unit reached 140.0 MHz out of context and 135.0 in release 1.0. In the full device on the release commit, clk_sdram reached 128.7 to 142.7 MHz on the four seeds (28.7 % or more over 100 MHz, `runs/release-1.3.md`). The miss is listed in the README's known issues; no change was tried on it in this release.
