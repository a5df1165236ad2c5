# Out-of-context timing of eth_host and link_rx for the margins of release 1.3

The margin work changed two units. In `eth_host` the parser (`eth_host_rx`) now decodes the place of every header byte with the byte before it into flops, and the request engine keeps the end of a trace readout as a flag. In `link_rx` lane 0's word fields pass one register before the sample count and the symbol-end mark. Both units were synthesized alone and placed and routed out of context with `--placer static`, seed 1, on commit 7c6b224, with yosys 0.69 and nextpnr 0.11.1. The run shared the machine with other work.

```
OOC_OUT=build/ooc-07 UNITS="eth_host:clk_eth=167,eth_rxc=167 link_rx:clk_rx=200,clk_core=67" flow/ooc.sh
```

| Unit | Clock | Fmax (MHz) | Target | Before | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| eth_host | clk_eth | 175.3 | 167 | 171.6 | 2,610 | 1,858 | 1 |
| eth_host | eth_rxc | 220.3 | 167 | 226.3 | | | |
| link_rx | clk_rx | 207.8 | 200 | 204.8 | 2,364 | 1,777 | 2 |
| link_rx | clk_core | 196.9 | 67 | 183.2 | | | |

The "before" column is `runs/ooc-05.md` (2e2be1e), whose RTL of both units is that of release 1.2. Every clock meets its target, a third over its clock in the device.

## What each step gave

The worst clk_eth path in every seed of release 1.2 ran from the parser's byte position count through eleven LUT levels to the clock enable of `header_ok`. The position was decoded into a case table of expected bytes, masked, compared with the byte and reduced, all in one clock. Out of context that path was not the worst, because the unit is placed compactly there. We took the steps below and ran `eth_host` out of context after each one.

| Step | clk_eth (MHz) | Worst clk_eth path |
|---|---|---|
| release 1.2 (ooc-05) | 171.6 | 5.83 ns into the same sequencer enables as in the third row (the log names no source line) |
| expected bytes looked up one byte ahead | 169.5 | position count through a range compare (carry chain) and four LUTs to a field capture enable, 5.90 ns |
| every header place looked up one byte ahead | 163.3 | `popped + 1 == words_total` of the trace readout in `eth_request`, to the sequencer's enables, 6.12 ns |
| readout end kept as a flag (committed) | 175.3 | read pointer of the response builder's FIFO in LUT RAM (`eth_host_tx`) to a byte register, 5.70 ns |

The second and third rows were not committed. The first fix moved the worst path to the field capture, and the second showed that the request engine's readout compare was next. Out-of-context figures of `eth_host` move by several MHz with the placement alone (167.9 to 176.5 MHz over earlier releases on unchanged paths), so the table shows which path was worst, not a trend.

`link_rx` lost its worst path (`check_end` to the mark, 6 LUT levels) and is now set by the compare of the four lanes' tags at the deskew read (`sample_tags_ok`, 4.81 ns). Its clk_core path is the bridge's read level into the RAM address, 5.08 ns.
