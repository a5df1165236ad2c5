# Reset copies, per-FFT layer enables and the router choice

The worst clk_rx and clk_tx paths of 5116fa9 were the domain reset nets, and routing took 23 to 75 minutes a seed with seed 4 never finishing. We looked for the congestion in router2's congestion maps and in the routed wire use of seed 1, changed the rx, tx and queue reset distribution and the layer enables of the receive FFTs, and ran both routers. Every run used the LPF unchanged and no allow-fail option, and all but one used `--placer static`. The runs shared the machine with other work (load average 10 to 80), so wall times are a rough guide only. SA placement alone took 310 to 930 s, against 350 to 520 s in the earlier runs.

## Where the congestion is

router2's first iteration on 0826112 (same RTL as 5116fa9) leaves about 61,000 wires overused on every seed. By iteration 5 what remains is a horizontal band from Y44 to Y72 and X40 to X104, densest at Y56 to Y63, which is the multiplier row at Y58. The placer fills that row completely (52 of its 52 MULT18X18D, 100 in the design), with the cancellers' coefficient RAMs in the block RAM rows at Y46 and Y70 above and below it. Logic density is even over the device (55 to 65 % of the slices in every 8 x 8 block, none above 85 %), so the band comes from the buses into the multipliers and coefficient RAMs, not from packing. The routed wire use of seed 1 shows the same rows: 15,600 wires in each of rows 56 to 59 against 10,000 to 13,000 elsewhere, and 12 of the 15 busiest tiles are in those rows.

The nets that carry the most overuse are high-fanout resets and enables:

| Net | Loads | Overused wires, iteration 1 | Iteration 10 |
|---|---|---|---|
| core reset (u_core_reset through a LUT) | 3,404 LSR | 389 | 47 |
| denoiser push_en | 2,100 CE | 377 | 38 |
| constant nets (GND, VCC) | 1,255, 573 | 349, 318 | |
| FFT layer_en[13] (three FFTs merged) | 1,006 CE | 170 | |
| FFT layer_en[14] | 676 CE | | 34 |
| canceller coefficient RAM write data and bank selects | 36 RAMs | | 20 to 34 each |

yosys merged the layer-enable delay chains of the three receive FFTs, because they see the same enable, into one set of nets of up to 1,006 loads spread over all three FFTs. The rx, tx and queue resets each ran from the last synchronizer flop, placed near the supervisor, through an inverter LUT placed tens of tiles away (X87 to X115 on seed 1 for tx), to 917, 694 and 177 flops. router1 takes the arcs in order of estimated delay times criticality, so long critical arcs across the band go first, and 62 to 79 % of its first 1,000 arcs need a rip-up. The share is 67 to 74 % after the change too, so the early rip-ups come from the band and not from the rx and tx reset nets.

## Changes

- The rx, queue and tx reset synchronizers have two flops, and a `reset_copy` flop at each group of loads is the third: one per `link_rx`, per port of `link_tx` for the tx and queue resets, one for the character grid and one each for the rx and tx register targets. Every load is one copy deep, so the release still takes three clocks and every flop of a domain leaves reset on one edge. The copy holds the reset active high, so its loads need no inverter LUT. The Resets section and the crossing table row for ref to rx/core/tx say so. The release latency is unchanged.
- The layer-enable chain of `fft_sdf` is kept per instance, so each receive FFT has its own enables (336 loads each instead of 1,006). This did not lower the congestion: the layer enables carry 1,362 overused wires in router2's first iteration on the new design against 1,234 before, because the three FFTs are placed over one another in the same band.
- `flow/pnr.sh` keeps router1 and the static placer, with the reason in a comment, and names the router.

The core reset and push_en are in `rtl/core` and were not changed. A copy of the core reset per core unit (FFT, canceller, correlator, denoiser, aligner and trace capture) would take the largest overused net out of the band. A global buffer for it is not free: nextpnr gives fabric loads only globals 0 to 7, and the eight clocks already hold all of them.

## Results

Before, router1, 5116fa9 (runs/pnr-05-fixed.md). After, router1, the RTL of 0826112 with the rx and tx reset copies and the per-instance FFT enables, before the averaging change. router2 rows are 0826112 unless marked. Fmax in MHz, targets clk_core 50, clk_rx and clk_tx 150, clk_eth and eth_rxc 125, clk_sdram 100, ref_clk 25.

| Run | Seed | clk_core | clk_rx | clk_tx | clk_eth | eth_rxc | clk_sdram | ref_clk | Hold | Crossings | Routing | Convergence |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| before, router1 | 1 | 75.8 | 158.0 | 157.6 | 143.5 | 208.2 | 129.1 | 240.6 | none | 34 within | 1,609 s | 115,628 arcs left at 10 min, 31,525 at 20 |
| before, router1 | 2 | 78.9 | 185.7 | 174.3 | 135.6 | 218.5 | 139.9 | 231.4 | none | 34 within | 3,103 s | 143,913, 88,724, 14,475 at 45 min |
| before, router1 | 3 | 71.2 | 165.5 | 177.7 | 136.0 | 224.1 | 136.4 | 217.9 | none | 34 within | 2,865 s | 158,228, 93,428, 3,799 at 45 min |
| before, router1 | 4 | | | | | | | | | | stopped at 3,128 s | 189,327, 179,957, 142,702 at 45 min, 125,239 at the stop |
| router2 | 1 | | | | | | | | | | stopped after 65 min | overused 60,968, 10,133 (it. 5), 3,920 (10), 2,840 (20, least), 7,493 (34) |
| router2 | 2 | | | | | | | | | | stopped after 20 min | 61,128, 12,408 (5), 8,044 (11), iterations of 4 min |
| router2 | 3 | | | | | | | | | | stopped after 19 min | 60,684, 11,065 (5), 6,990 (10) |
| router2 | 4 | | | | | | | | | | stopped after 17 min | 60,711, 19,991 (4) |
| router2, HeAP placer | 1 | | | | | | | | | | stopped after 12 min | 67,972, 2,844 (15, least), 3,357 (20) |
| after, router1 | 1 | 75.9 | 171.5 | 220.5 | 154.8 | 220.4 | 143.3 | 186.5 | none | 34 within | 2,437 s | 146,527, 61,893, 24,593 at 30 min |
| after, router1 | 2 | | | | | | | | | | stopped at 5,380 s | 188,140, 170,671, 170,312, 149,494 at 45 min, 30,326 at the stop |
| after, router1 | 3 | 72.3 | 158.2 | 212.9 | 143.8 | 209.1 | 135.9 | 228.2 | none | 34 within | 1,267 s | 65,996, 7,589 at 20 min |
| after, router1 | 4 | 68.5 | 181.2 | 213.0 | 159.4 | 231.3 | 135.4 | 226.2 | none | 34 within | 3,530 s | 163,548, 99,832, 57,901, 21,494 at 45 min |
| after, router2 | 2 | | | | | | | | | | time-out at 55 min (about 41 min routing) | 60,716, 13,833 (5), 10,268 (8), iterations of 5 to 8 min |

From the logs:

```
before, seed 1   u_tx_reset.chain -> LUT -> u_host_regs.u_tx.u_target.u_req.stage LSR   6.3 ns, 5.5 ns routing
before, seed 1   net u_tx_reset ... LUT4_D_Z, 917 loads, longest arc 6.06 ns
after, seed 1    net g_link_rx[2].u_rx_copy.held, 208 loads, longest arc 3.08 ns
after, seed 3    net g_link_rx[1].u_rx_copy.held, 208 loads, longest arc 3.92 ns
after, seed 1    clk_rx worst path: g_link_rx[1].u_link_rx.u_bridge wr_full, 5.83 ns, 8 logic levels
after, seed 3    clk_tx worst path: character grid to u_lane_i.bits, 4.70 ns, 3 logic levels
router2, seed 1  iter=20 wires=928296 overused=2840 ... iter=34 wires=960215 overused=7493
```

No reset net is among the worst clk_rx or clk_tx paths after the change. clk_tx rises from 157.6 to 177.7 MHz to 212.9 to 220.5 MHz. clk_rx is now limited by the bridge write-full logic of `async_fifo` (7 or 8 logic levels), at 158.2 MHz on seed 3 (5 % margin) and 171.5 and 181.2 MHz on seeds 1 and 4. The longest reset arc in rx and tx is 3.92 ns (a link_rx copy, 208 loads), against 6.06 ns before. The tightest crossings after the change are eth to core 6.97 of 8.00 ns (seed 3, register bus) and ref to rx 5.68 of 6.67 ns (seed 1, gearing reset). On seed 1, tx to core fell from 5.60 to 2.03 ns and tx to eth from 6.05 to 2.28 ns, because both now start at a copy next to the synchronizer that they feed.

## Router choice

router2 removes 95 % of the overuse in ten minutes, but on every seed it then stalls in the band at Y58. Its iterations grow from 40 s to 4 minutes, the total wire count keeps rising (852,634 to 960,215 on seed 1) and the overuse rises again after iteration 20. No router2 run finished, with either placer. router1 finished seeds 3, 1 and 4 of the new design in 21, 41 and 59 minutes, so seed 4 now routes, but the time per seed did not fall. Seed 2 of the new design is now the one that router1 cannot route in time: it stayed near 170,000 arcs from 20 to 30 minutes, with batches of 1,000 arcs taking 166 to 231 s, and then fell slowly, to 30,326 arcs after 90 minutes, when it was stopped for this record. router2 on the same placement was no better: 10,268 wires still overused after eight iterations and about 41 minutes, when its 55-minute time-out ended it. The RTL changes fixed the reset paths but not the routing time, which is set by the band at Y58. Taking it apart needs changes in `rtl/core` (a copy of the core reset per core unit, push_en and the canceller bank selects duplicated per canceller, the coefficient write bus registered once per canceller) or placement constraints that spread the multipliers over the rows at Y10 and Y34, which hold about 14 and 34 of their 52.

## Not run or not finished

- Seed 2 of the new design did not finish with either router (router1 stopped after 90 minutes of routing with 30,326 arcs left, router2 timed out with 10,268 wires overused). The release still lacks four finished seeds of one design.
- router2 was stopped by hand on every seed once its trend was clear, to free cores for the runs above.
- The unit testbenches (tb/unit/run.sh), the link units, the top-level scenarios smoke, resets, clockloss, portdown, host_resets, host_first and swapreset, and the four-state run pass on the new RTL. The full CI list, the long scenarios other than swapreset, the gate-level smoke test and coverage were not run.
- The core reset and push_en, the largest overused nets in the band, are unchanged (rtl/core).

## What followed

The averaging change (26001ec) also gave the core reset a copy at each core unit and registered the denoiser engine's enable once for each of its 20 layers, the two nets that carried the most overuse in the band. The release 1.1 runs of d114e12 and 6d4d9fa (same RTL), with router1 and the static placer as here, finished all four seeds in 46 to 79 minutes of routing, each meeting every clock with no hold violation (`runs/release-1.1.md`).
