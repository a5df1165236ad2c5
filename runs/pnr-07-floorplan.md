# Floorplan of the receive FFTs and cancellers

Release 1.1 routed in 46 to 79 minutes a seed with router1, after 16 to 22 minutes of SA placement. We gave each receive FFT and each canceller a region of its own, one band per port around its own multiplier row, and ran the four seeds again on release 1.1's RTL with the same flow (`--placer static --router router1`, no allow-fail or allow-unconstrained option). No RTL was changed, and no copy of a bank select was added.

## Cause

router1 logs only the arcs left, not the nets it rips up, so we read the congestion from the routed netlists of release 1.1 (wires used per tile row, counted from the `ROUTING` attribute of every non-global net). Every seed has its busiest row at the multiplier row Y58 (15,565 to 15,802 wires) and its busiest tiles in that row. Rows 56 to 59 carry 13,755 to 14,882 wires a row, while rows 2 to 27 carry 7,099 to 7,647. The placer filled the row at Y58 (52 of 52 MULT18X18D on seed 1, against 17 at Y10 and 31 at Y34) and put the three FFTs over one another in that band, with the cancellers' coefficient RAMs in the RAM rows at Y46 and Y70. The nets that router2 showed overused in that band earlier (`runs/pnr-06-reset-router.md`) were the core reset, the denoiser enable and the FFT layer enables. Release 1.1 already gives the first two a copy at each unit, so what was left was the crowding itself, and no single net had an obvious fix in the RTL.

## Fix

`flow/floorplan.py` runs before placement (`--pre-place` in `flow/pnr.sh`) and gives each port a band around one multiplier row, the FFT left of centre and the canceller right of it (`doc/floorplan.rst`, Regions). The rx gearing gets a small region at the left edge as well, see below. Three things showed on the way:

- With regions set by cell name alone, the static placer's legalizer had not finished after 25 minutes on any seed (it normally takes under a minute), and HeAP stopped within two minutes with `Unable to find legal placement for cell '$nextpnr_CCU2C_476$CCU2_COMB0'`. Carry chains, LUT RAM and LUT-flop pairs are placed as clusters, and the packer names some of their cells after top-level nets or its own feed cells, so those clusters were only partly constrained. The script now puts every cell of a cluster in the region of its named cells (1,565 cells). Joining the carry and LUT RAM connections alone was not enough (two seeds still legalizing after 18 minutes); the LUT-flop pairs had to follow too. One cluster of two cells holds named cells of two FFTs, because yosys shares that logic between them, and it is left free. After this the legalizer took under a minute again. HeAP still stopped on a plain LUT of fft0 (`u_core.g_fft[0].fft.u_sdf.g_twiddle[1]...`), so we stayed with the static placer.
- The static placer's analytic stage does not see the regions. They are applied when it legalizes, and the SA refinement afterwards keeps them except for 12 to 39 of the 32,650 region cells per seed, which end one or two tiles past a region edge (checked on the routed netlists). We take this as a property of nextpnr 0.11's SA swaps.
- In the first full run (run A below) seed 1 failed the ref to rx crossing: `ref -> rx 6.77 ns of 6.67 OVER u_supervisor.u_rx_gearing.div_reset -> rx_lane[11]$tr_io$IOL`. The flop had been placed at X90/Y25, 90 columns from the IDDRX2F cells that it resets, against X27/Y43 in release 1.1. Seeds 2 and 3 passed with 6.37 and 6.64 ns. The rx gearing (25 LUTs, 17 FF) now has a region at X1 to X12, Y47 to Y86, next to the input lanes (run B).

## Results

| Run | Seed | Routing | Arcs left at 10, 20, 30 min | SA placement | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| release 1.1 | 1 | 3,125 s | 159,783, 104,185, 57,557 | 1,343 s | 76.4 | 162.4 | 197.4 | 144.3 | 213.3 | 127.9 | 193.9 | none | 34 within |
| release 1.1 | 2 | 2,731 s | 138,208, 73,528, 31,701 | 1,303 s | 66.2 | 177.7 | 176.3 | 141.7 | 217.3 | 143.1 | 221.3 | none | 34 within |
| release 1.1 | 3 | 2,755 s | 177,920, 96,604, 40,253 | 953 s | 75.3 | 177.0 | 196.6 | 148.4 | 217.6 | 137.8 | 205.2 | none | 34 within |
| release 1.1 | 4 | 4,712 s | 185,207, 132,827, 83,540 | 1,271 s | 68.2 | 176.4 | 196.9 | 153.3 | 224.0 | 138.0 | 229.6 | none | 34 within |
| A | 1 | 534 s | 0, 0, 0 | 411 s | 79.7 | 165.0 | 190.2 | 140.0 | 214.1 | 134.6 | 223.2 | none | 33 within, ref to rx 6.77 of 6.67 ns over |
| A | 2 | 689 s | 17,694, 0, 0 | 396 s | 77.4 | 180.2 | 203.4 | 151.0 | 228.7 | 139.9 | 180.5 | none | 34 within |
| A | 3 | 614 s | 2,651, 0, 0 | 460 s | 80.1 | 171.6 | 196.6 | 158.8 | 225.1 | 131.7 | 209.2 | none | 34 within |
| A | 4 | 903 s | 49,890, 0, 0 | 613 s | 80.6 | 163.3 | 185.3 | 141.8 | 204.3 | 138.1 | 191.6 | none | 34 within |
| B | 1 | 834 s | 54,298, 0, 0 | 504 s | 83.4 | 165.6 | 200.1 | 125.8 | 209.3 | 120.9 | 143.8 | none | 34 within |
| B | 2 | 807 s | 51,359, 0, 0 | 392 s | 82.0 | 151.7 | 201.8 | 140.2 | 231.6 | 129.6 | 153.0 | none | 34 within |
| B | 3 | 802 s | 48,398, 0, 0 | 439 s | 80.3 | 177.0 | 204.4 | 145.4 | 214.2 | 139.2 | 148.0 | none | 34 within |
| B | 4 | 857 s | 43,731, 0, 0 | 466 s | 80.9 | 162.5 | 191.7 | 153.7 | 204.6 | 136.3 | 151.6 | none | 34 within |

Every seed of both runs routed in under 16 minutes (534 to 903 s, run B 802 to 857 s), against 46 to 79 minutes for release 1.1, and SA placement fell from 953 to 1,343 s to 392 to 613 s. router1 needed a rip-up for 102 of its first 1,000 arcs on seed 1 of run B, against 729 in release 1.1. Every clock is met on every seed of run B, with no hold violation and every routed crossing within its bound. clk_core rose to 80.3 to 83.4 MHz (66.2 to 76.4 before), and its worst path is now the read of a `link_rx` bridge RAM into the FFT, no longer an FFT's twiddle ROM into its multiplier across the row at Y58. clk_tx is 191.7 to 204.4 MHz (176.3 to 197.4).

Two clocks lost margin. clk_rx is 151.7 MHz on seed 2 of run B (1 %), on a `link_rx` lane path whose flop and LUT ended 41 columns apart: the FFT bands start at X16, so `link_rx` spreads from the left edge into the two lower bands (X2 to X91 on seed 1, against X2 to X66 in release 1.1). clk_eth is 125.8 MHz on seed 1 of run B (0.6 %), on a ten-level path inside the receive side of `eth_host`, which sits at X103 to X106 next to canc0's region rather than over its pins at X69 to X85. Run A, with the same bands, had 163.3 and 140.0 MHz as its lowest figures for the two clocks, so part of this is the seed. The next step is to start the FFT regions six columns further right (X22 to X66, still 20 multipliers and 20 block RAMs) and the canceller regions at X70 to X106, which leaves columns 1 to 21 to `link_rx`. It was not run.

The runs shared the machine with other work. The load average on 15 cores was 5 to 45 during run A's placement, up to 132 while its seeds 2 to 4 routed, and 3 to 65 during run B, so the times are a rough guide. Run B's seeds 1 to 3 routed at a load of 20 to 65 and seed 4 at 1 to 12, and all four took 13 to 14 minutes.

Fmax in MHz. Targets: clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25. Routing is router1's own time (`Router1 time`), and the arcs left are read from its progress table by `tools/router_progress.py` (0 means routed by then). Release 1.1 is `build/pnr` of its release run, run A is the floorplan without the rx gearing region, and run B is the committed floorplan.

Wires used per tile row in the routed netlists (every non-global net, from its `ROUTING` attribute), per seed 1 to 4:

| Run | Total wires | Rows 2 to 27 | Rows 56 to 59 | Busiest row | MULT18X18D at Y10, Y34, Y58 |
|---|---|---|---|---|---|
| release 1.1 | 878,610 to 894,206 | 7,099 to 7,647 a row | 13,755 to 14,882 a row | Y58, 15,565 to 15,802 | 17, 31, 52 (seed 1) |
| A | 851,360 to 857,470 | 8,076 to 8,201 a row | 12,534 to 12,821 a row | Y58, 13,848 to 14,075 | 24, 28, 48 (every seed) |
| B | 849,595 to 857,114 | 8,088 to 8,241 a row | 12,204 to 12,780 a row | Y58 or Y47, 13,838 to 14,086 | 24, 28, 48 (every seed) |

The row at Y58 is still the busiest, because the placer puts the denoiser's 16 multipliers and two correlators' 8 there beside fft2 and canc2. It now holds 48 of 52, and rows 56 to 59 carry 7 to 16 % fewer wires than on the same seed of release 1.1.

From the logs:

```
release 1.1, seed 1   Info:       1000 |      729        270 |  729   270 |    202222|      27.50      27.50|
run B, seed 1         Info:       1000 |      102        897 |  102   897 |    201273|      45.08      45.08|
release 1.1, seed 4   Info: Router1 time 4711.87s
run A, seed 4         Info: Router1 time 902.57s
run B, seed 1         Info: Router1 time 834.38s
run A, seed 1         ref -> rx  6.77 ns of 6.67  OVER  u_supervisor.u_rx_gearing.div_reset -> rx_lane[11]$tr_io$IOL
run B, seed 1         ref -> rx  3.10 ns of 6.67  within
run B, seed 2         clk_rx 151.7 MHz: g_link_rx[0].u_link_rx.g_lane[3].u_lane.comma_found, flop at (48,52), LUT at (7,39), 0.75 ns logic, 5.84 ns routing
run B, seed 1         clk_eth 125.8 MHz: u_eth_host.u_rx.frame_end to u_mac.u_core.rx_good, ten LUT levels at X103 to X106
regions, run B        floorplan: 32685 cells constrained by name, 1565 by their cluster, 2 left free in 1 shared clusters
```

## Not run or unchecked

- Run B's seeds were started as slots came free, not by one `make seeds`: seeds 1 to 3 together, seed 4 when run A's seed 4 had finished. Each was `make pnr SEED=n` with the committed `flow/pnr.sh`.
- The first run (regions by cell name only) was stopped after 25 minutes in the static placer's legalizer on all four seeds. A HeAP run with whole clusters stopped on `Unable to find legal placement for cell 'u_core.g_fft[0].fft.u_sdf.g_twiddle[1]...'` and was not pursued.
- router1 does not log which nets it rips up, and no router2 or congestion run was made. The cause above is read from the routed wire use and from the router2 maps of `runs/pnr-06-reset-router.md`.
- Only the place and route flow was run. The RTL is unchanged, so the simulation, coverage, netlist and four-state results of release 1.1 stand, but no `make release` was run with the floorplan.
- The channel-change logic is not in this RTL. Its margin in the canceller regions is derived in `doc/floorplan.rst`, not run.
- `tests/floorplan` checks the script against a stand-in for nextpnr's context, including a unit larger than its region and a region without cells. With the capacity or the empty-region check disabled in the script, its test fails.

## Runs with the channel-change logic

The four seeds were run again on the RTL of release 1.2 before it was tagged (f41658e, with the change detector and the new full flag), with the committed floorplan and with two variants: the FFT and canceller regions six columns further right (X22 to 66 and X70 to 106), which leaves columns 1 to 21 to `link_rx`, and the same with port 0's band starting at Y8 instead of Y2, which leaves the top rows to `eth_host` and `trace`. All twelve runs shared the machine (load average 12 to 25).

| Floorplan | Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Routing | eth to core crossing |
|---|---|---|---|---|---|---|---|---|---|---|
| committed | 1 | 82.1 | 143.2 | 179.3 | 144.2 | 186.2 | 214.3 | 122.7 | 733 s | 8.88 of 8 ns, OVER |
| committed | 2 | 82.3 | 138.8 | 164.2 | 140.1 | 200.8 | 234.6 | 119.8 | 800 s | 8.68, OVER |
| committed | 3 | 73.6 | 140.3 | 179.0 | 131.7 | 186.6 | 214.8 | 113.5 | 651 s | 8.63, OVER |
| committed | 4 | 74.8 | 136.1 | 182.6 | 147.7 | 191.3 | 227.8 | 116.9 | 686 s | 8.80, OVER |
| six columns right | 1 | 81.9 | 132.0 | 154.9 | 148.7 | 203.9 | 212.2 | 105.0 | 780 s | 8.63, OVER |
| six columns right | 2 | 80.7 | 134.2 | 167.1 | 148.5 | 193.5 | 203.8 | 101.8 | 691 s | 8.67, OVER |
| six columns right | 3 | 73.1 | 139.7 | 163.7 | 146.0 | 227.7 | 218.1 | 106.5 | 624 s | 9.10, OVER |
| six columns right | 4 | 76.1 | 150.9 | 180.6 | 149.2 | 214.1 | 203.1 | 113.4 | 649 s | 8.45, OVER |
| port 0 from Y8 | 2 | 82.1 | 129.3 | 172.6 | 112.9 | 191.5 | 197.9 | 108.9 | 697 s | 8.78, OVER |
| port 0 from Y8 | 4 | 78.8 | 139.0 | 172.8 | 125.9 | 195.3 | 216.8 | 112.3 | 682 s | 8.85, OVER |

Every clock met on every seed with no hold violation, and every seed routed in 10 to 14 minutes. clk_rx and clk_eth kept 9 % and 9 % on the committed floorplan, more than in run B above, because the bridge's full flag is no longer the worst clk_rx path. Shifting the regions did not help clk_rx (154.9 MHz on seed 1), and freeing the top rows cost clk_sdram, so the committed floorplan stays. The summaries of seeds 1 and 3 of the last variant were not kept.

Every seed of every floorplan failed one crossing: eth to core, 8.45 to 9.10 ns against 8 ns. The path runs from an eth flop of the register bus (the address, or a status synchronizer behind the eth decode) through the core target's read multiplexer and the trace unit's register decode to the core's read data register:

```
u_host_regs.u_tx.u_flags.stage -> ... -> u_trace.u_capture.tap_sample ... -> u_host_regs.u_core.u_target.result -> rdata   8.88 ns, 2.02 logic, 6.86 routing
```

The thirteen new core registers made the read multiplexer one address bit wider, and release 1.1 had already reached 7.23 of the 8 ns. The core target now takes the address, write data and selects into `clk_core` flops before it decodes them (specification, host_regs), so the crossing is flop to flop. This fix is checked by the release run, not by a run of its own.

## Block RAMs and multipliers only

The release run of 696eba9 stalled in the static placer's strict legalization on all four seeds with the floorplan above (`runs/release-1.2.md`), and so did two single-seed runs of that netlist with and without the rx gearing region. The only change from f41658e is the core target's bus field flops, but yosys named cells differently (5 LUTs and 5 flops after the rx gearing against 32, 22 and 3 carry cells, a carry cell more in the names of fft1 and fft2, 231 fewer logic cells in canc2's). The floorplan now holds only the block RAMs and multipliers of each FFT and canceller in the same bands and leaves every logic cell, and the rx gearing, to the placer. The four seeds of 696eba9 ran with it beside the last lanes of the release run and two CI runs (load average 15 to 40):

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | Routing | Arcs left at 10 min | eth to core | ref to rx |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 83.2 | 139.7 | 171.4 | 141.0 | 183.6 | 224.8 | 209.9 | none | 952 s | 29,663 | 1.69 ns | 7.21 of 6.67 ns, OVER |
| 2 | 79.3 | 148.2 | 162.8 | 135.5 | 170.2 | 227.2 | 202.8 | none | 1,104 s | 86,920 | 1.70 ns | 7.14, OVER |
| 3 | 85.4 | 141.4 | 169.1 | 125.9 | 165.9 | 233.6 | 198.7 | none | 1,111 s | 54,144 | 1.88 ns | 6.83, OVER |
| 4 | 80.1 | 141.3 | 178.9 | 142.2 | 202.4 | 235.0 | 190.6 | none | 909 s | 73,491 | 1.39 ns | 7.23, OVER |

Every clock is met on all four seeds with no hold violation, they routed in 15 to 19 minutes on the loaded machine (seed 3 finished after this table was first written), and the eth to core crossing is now 1.4 to 1.7 ns against 8. Every one of them misses the ref to rx crossing, the failure that the rx gearing region had fixed in run B: the rx gearing's `div_reset` flop is placed far from the IDDRX2F cells of the input lanes. A fix that does not depend on names is still to be made, for example a placement attribute on that flop or a copy of it at the lanes, and it must be checked on four seeds. These runs were made with nextpnr directly (`--pre-place` with the committed script, `--placer static --router router1`), not by `make seeds`, and their summaries were made afterwards with `tools/timing_summary.py`.

## Gearing resets held by connection

In the seeds above the flop was at X98 to X103, Y20 to Y32 (X103 Y24 on seed 1), next to the rest of the supervisor, and the path was nearly all wire:

```
seed 1   u_supervisor.u_rx_gearing.div_reset (103,24) -> rx_lane[11]$tr_io$IOL (0,83)   0.40 clk-to-q, 6.81 routing, 0.10 setup
```

The flop resets the IDDRX2F cells of the twelve lanes, the rx CLKDIVF and the six flops of the rx toggle counter, and the placer does not weigh a crossing from clk_ref. `flow/floorplan.py` now finds the divider reset of each X2 gearing by its connections: the LSR net of the I/O logic cells in mode IDDRXN or ODDRXN, the flop that drives it and the flops that it resets, with the cells that the packer clusters with them. It holds them in 12 fabric columns beside the lanes' pads (`doc/floorplan.rst`, Gearing resets). On this netlist that is 12 logic cells and 7 FF at X1 to X12, Y47 to Y86 for the inputs, and one LUT and one flop at X114 to X125, Y47 to Y71 for the outputs. No name is read, so a renamed cell cannot split a cluster.

The same netlist, the same four seeds, run side by side with `flow/pnr.sh` on an otherwise idle machine (the script as committed in 772da5d holds the same cells; its cluster walk was tightened after these runs and prints the same 12 and 7, 1 and 1 cells):

| Seed | clk_core | clk_eth | clk_rx | clk_sdram | clk_tx | eth_rxc | ref_clk | Hold | SA placement | Routing | Arcs left at 10 min | eth to core | ref to rx |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 83.0 | 136.4 | 167.5 | 137.4 | 166.2 | 229.2 | 148.4 | none | 322 s | 641 s | 11,924 | 1.90 ns | 2.46 ns |
| 2 | 84.0 | 129.8 | 154.8 | 133.0 | 190.7 | 210.3 | 146.6 | none | 246 s | 530 s | 0 | 1.69 ns | 2.30 ns |
| 3 | 83.8 | 129.2 | 183.5 | 128.9 | 189.1 | 216.9 | 147.8 | none | 390 s | 492 s | 0 | 1.69 ns | 2.70 ns |
| 4 | 79.1 | 132.0 | 169.8 | 131.3 | 172.3 | 213.7 | 146.9 | none | 262 s | 456 s | 0 | 2.00 ns | 2.22 ns |

Every clock is met on every seed with no hold violation, every routed crossing is within its bound, and ref to rx is 2.22 to 2.70 ns against 6.67. Routing took 8 to 11 minutes, against 15 to 19 on the loaded machine before, so the two columns of times are not a like-for-like comparison. The lowest margins are clk_eth 129.2 MHz (3.4 %, seed 3) and clk_rx 154.8 MHz (3.2 %, seed 2), lower than in the runs before on the same seeds, which held nothing but the hard blocks. The difference is one of placement, and the release run of 772da5d gives the figures of record (`runs/release-1.2.md`).
