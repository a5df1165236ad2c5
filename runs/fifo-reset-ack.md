# Async FIFO reset acknowledge

## Fault

Release 1.4 took each side of an `async_fifo` reset only by its own reset, asynchronously, and cleared a side from the other side's reset on its own clock edge through two level flops. A side whose clock was stopped for the whole of the other side's reset never saw the low level. It kept its pointer, and when its clock came back after the other side's release its level flops showed no reset at all. The side that had reset started from zero against the stale pointer and read up to DEPTH words from before its reset.

The design has two such places. The write side of the Ethernet receive FIFO (`eth_mac_core`) runs on `eth_rxc`, which the PHY stops while it is held in reset or has no link, and a PLL_ETH lock loss resets eth but not eth_rx. The write sides of the `link_tx` output FIFOs and the trace FIFOs run on `clk_core`, which stops with the input clock up to 1.28 us before the supervisor holds the core, while tx or sdram can be reset alone.

## Fix

a1260f6 sends an acknowledge back across each FIFO: the flop after a side's copy of the other side's level marks the edge on which that side cleared. A side raises its alive level only when an acknowledge taken after its own reset has passed three flops of its clock, so a stopped clock holds the other side down until it has run and cleared. In that first form neither side transferred before the acknowledge. The link unit test then failed: a `link_tx` header written in the first clock after a core reset was lost, and every lane sent a RESYNC idle frame for symbol 11 where a data frame is expected.

```
check_tx: port 0 lane 0 symbol 11: a RESYNC idle frame with symbol count 14, expected a data frame
check_tx: FAIL, 12 problems
```

bebd36e keeps the write side's ready of release 1.4, from the first clock after its reset when the read side is up. Only its alive level waits for the acknowledge, and until then its full flag takes the read pointer as zero, where the read side starts once it has cleared. The read side stays cleared and not ready until the write side has acknowledged its reset. A write side reset must therefore last four clocks of the read side again. A read clock that stops while the write side is reset alone, with no reset of its own, can still hand out a word of the old contents in each of its first two clocks after the restart, which the specification states (Clocks, async FIFO).

## Tests

| Test | Release 1.4 FIFO (0493b9a) | bebd36e |
|---|---|---|
| `host_lockloss`, twelve top-level runs: `eth_rxc` stopped, the reference 8 % slow for 6 us, ETH_DROPPED after the recovery | 10 of 12 runs fail: ETH_DROPPED reads 1 or 2, and the FIFO watch reports an entry taken after the eth reset that `eth_rxc` never wrote | 12 of 12 pass, 60 s |
| FIFO unit testbench, `+stop_clock=wr` and `+stop_clock=rd`: one clock stopped in mid-traffic while the other side is reset alone, every instance's parameters and clocks, both directions, 200 events a run | all 12 stopped-clock runs fail: stale words, order, waiting, integrity and ready (for example 441 stale words on the 48,4,1 write-clock stop) | all 12 pass; the read-clock-stop runs count the words the specification allows there (the 10,16,0 run: 77 old and 25 new words in the two clocks after a restart, 13 taken again in turn) |
| FIFO planted faults in `tb/unit/fifo/run.sh`: no acknowledge wait (`no_ack`), full flag against the stale read pointer while waiting (`stale_full`), write side ready only after the acknowledge (`late_ready`), four more acknowledge flops (`slow_ack`), no repeated word allowed (`+repeat_limit=0`) | | each caught by its own check |
| Link unit test (`tb/unit/link/run.sh`) | passes | passes (fails on a1260f6, above) |

The old FIFO was run through `FILES=` with a file list that names `git show 0493b9a:rtl/common/async_fifo.sv` in the build folder:

```
FILES=build/fifo_0493b9a/fifo_0493b9a.f tb/top/run.sh host_lockloss
  FAIL stale: 1
       927.626 us: entry 1 of the mac_rx FIFO taken after the eth reset, 0 written since
  FAIL value: 2
       recovered_dropped.7: 0x00000001 & 0xffffffff is not 0x00000000
=== host_lockloss: FAIL in 67 s
```

The runs that pass on the old FIFO send a multiple of eight frames of 60 entries, which leaves the 5-bit write pointer at zero. The top level cannot show the `clk_core` case: the PLL model keeps its outputs running after its input stops, so `clk_core` never stops in the top-level testbench. That case is tested in the FIFO unit testbench.

## Timing

Out of context (`runs/ooc-11.md`) every unit with a FIFO meets its targets on bebd36e except eth_host's clk_eth on seed 1 (160.1 MHz against 167, a path that does not pass the FIFO; seeds 2 to 4 reach 174.0 to 176.8). One `make seeds` of bebd36e on the working tree, with other runs on the machine, met every clock on all four seeds with no hold violation, and every one of the 34 routed crossings of each seed was within its bound:

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 75.2 (+50.3 %) | 153.1 (+22.5 %) | 188.5 (+25.6 %) | 118.8 (+18.8 %) | 202.1 (+34.7 %) | 229.5 (+83.6 %) | 506 s |
| 2 | 76.0 (+52.0 %) | 150.1 (+20.0 %) | 184.3 (+22.9 %) | 121.1 (+21.1 %) | 179.6 (+19.7 %) | 225.8 (+80.7 %) | 366 s |
| 3 | 74.0 (+48.0 %) | 149.8 (+19.9 %) | 185.6 (+23.7 %) | 130.7 (+30.7 %) | 206.8 (+37.8 %) | 222.0 (+77.6 %) | 377 s |
| 4 | 78.0 (+55.9 %) | 141.6 (+13.3 %) | 184.5 (+23.0 %) | 121.1 (+21.1 %) | 210.4 (+40.2 %) | 219.5 (+75.6 %) | 359 s |

The release run of the same RTL is in `runs/release-1.5.md`.
