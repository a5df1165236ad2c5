# Top-level testbench

The testbench `tb_top` sees `diabase_fdx_top` only through its pins and the `soft_reset` test hook. It drives the twelve input lanes bit by bit from a case of the NumPy model, receives the six output lanes with their forwarded clock, and writes one log line per output frame. A Python checker then compares every frame with the model's `expected.txt` and checks the latency rules. Verilator 5 builds it with `--binary --timing` and a time unit of 1 ps.

## Input side

A board oscillator gives the start time of every input bit (1,666.7 ps nominal). Its offset is the sum of a static offset, a linear ramp and a slow sine. The forwarded clock `rx_clk` has an edge in the middle of every bit, so it is centre-aligned with the data, and bit `a` of each character goes first. Every lane can carry its own whole-bit delay and a static skew of a fraction of a bit. At every clock edge the testbench reads the twelve lanes back and compares them with `lanes.hex`, so a skew setting that breaks the centre alignment fails the run instead of feeding the design wrong bits.

The local oscillator `ref_clk` runs at 25 MHz with its own offset, ramp and sine, and `eth_rxc` runs at 125 MHz. The clock keys of a case map as follows:

| Case key | Testbench |
|---|---|
| `rx_ppm` | static offset of the forwarded clock |
| `tx_ppm` | static offset of the local oscillator, which clocks the output lanes |
| `drift_ppm_per_ms` | ramp of the forwarded clock, and the same ramp with the opposite sign on the local oscillator |
| `testbench: rx_sine_ppm, ref_sine_ppm, sine_us` | sine on either oscillator |
| `testbench: delay_bits, skew_ui` | per-lane whole-bit delay and fractional skew |
| `events: ref_step` with `ppm` and `length_us` | frequency step of the local oscillator for that time, added to the offset, ramp and sine |
| `events: eth_rxc_stop` with `length_us` | receive clock of the PHY stopped for that time |

A clock stop holds `rx_clk` and all lanes low while the board timeline runs on, so the lanes come back in the middle of a lane frame. A dead lane is held low.

The PLL model drops LOCK on a reference period more than 5 % away from its running average, so a step of -80,000 ppm (8 % slow) resets eth, tx and sdram, and the PLLs relock 10 us after the step ends. A stopped `eth_rxc` stops low after the frame in flight. Frames already queued wait for the restart, and a frame that the script sends while the clock is stopped is lost.

## Output side

Each output lane is sampled half a bit after every edge of `tx_clk`. The monitor aligns on K28.5, decodes with its own 8b/10b table and running disparity, parses data frames (2,059 characters) and idle frames (11 characters) and checks the CRC-16. A frame is logged as good, abort (inverted CRC), bad or cut, with the time of its first bit and of the end of its last bit. Code, disparity, fill and realignment errors are logged with their time.

The 8b/10b table is built from `tb_code_pkg` and is compared with the model's table in the self test.

## Checks

A data frame belongs to the symbol whose last sample left the input pins 55 to 100 us before the frame's last bit. The input time of a symbol is taken on the latest of the twelve lanes. For every data frame the checker verifies:

- all 1,024 tones against the model for that symbol, port and set version,
- the header: port, lane, reason 0, source valid against the model's running ports, coefficients valid, hold clear, training flag and m, reserved bits zero,
- that the symbol count steps with the input symbols and is the same on all six lanes,
- the latency, below 100 us.

Across frames it verifies:

- one version per symbol on all six lanes, and never data on some lanes with NO_COEF idle frames on others,
- the first use of every set inside the window of `sets.txt`, versions never falling, and every set that is due in use,
- NO_COEF or NO_INPUT idle frames only, with coefficients valid clear, before a lane's first data frame, and at least one NO_COEF frame,
- a data frame for every symbol once the lane has sent data or the first set is overdue,
- a latency spread per output lane of at most one output lane word (33.3 ns),
- no bad or cut frame, no line error and no abort mark, and no idle frame once data flows.

Resets, clock stops and dead lanes open a window from the event to a recovery time after it. Inside a window the checker tolerates the following:

| Event | Recovery | Tolerated |
|---|---|---|
| rx soft reset | 3 symbols | abort mark, idle frames, missing frames, new symbol count, late swap |
| core soft reset | 3 symbols | as rx |
| tx soft reset | 2 symbols | abort mark, idle frames, missing frames, line errors |
| clock stop | 3 symbols after the restart | as rx |
| dead lane | 3 symbols after it returns | as rx |
| reference step | 2 symbols after the PLLs relock (12 us after the step ends) | as tx |

A reference step also opens sdram and eth windows to the relock, which tolerate nothing on the lanes, because the specification's Resets table gives those resets no effect on them. A stopped `eth_rxc` opens no window.

A COEF_CLEAR that the case lists (`coef_clears`, see below) starts a new epoch at its gap g. The versions count from 1 again, so the checker numbers the sets of the whole case in their order and maps a frame's version through the epoch of its symbol. From g on a lane may send NO_COEF idle frames until its first data frame of the new epoch, under the same rules as before the first set.

A clock stop adds its own rules. The data frame in flight must end with the abort mark, only NO_INPUT idle frames may follow during the outage, and the first data frame after the return must carry the version from before the loss. A port that the case declares down must send NO_INPUT idle frames and no data frames.

The RTL build also logs the error flags that the register bus will read (`bridge_overflow`, `rx_frame_error`, `bridge_error`, `fifo_overflow`, `queue_overflow`, `release_late`, `frame_resync`), sampled in their own clock once their domain has been reset and released. A flag that rises outside every event window, or outside a declared port-down span for that port, fails the run. The self test plants `queue_overflow` with `+plant_flag_us=500` and requires the failure.

A run fails if the simulation crashes, times out or stops before its end event, if a lane log is missing or unclosed, if the output clock never toggles, if fewer data frames than the case asks for were checked, or if the access watch of `host_regs` reports an access that was decided while its domain was up and still ended IN_RESET (`ended IN_RESET` in `sim.log`).

## Scenarios

All scenarios except `full`, `avg_restarts`, `avg_long` and `chg_step` run with M = 4 (`TRAIN_LEN_RESET = 4`). Every release 1.0 scenario leaves AVG_SHIFT at 0. Times are wall-clock for one run on the development machine, including the checker but not the Verilator build (about 30 s per training length and start holdoff). The host scenario times were taken while other simulations shared the machine, at 36 to 47 us of simulated time a second.

| Scenario | Case | Content | Covers | Set | Time | Result |
|---|---|---|---|---|---|---|
| smoke | `smoke` | one run, set 1, 20 symbols | tones, latency | CI | 15 s | pass |
| smoke with `DUT=asic_gate` | `smoke` | as smoke, on the latch gate body | silicon gate body | CI | 36 s at a load of 10 | pass |
| start_word8 | `start_word8` | first symbol start at word 8 | aligner fill | CI | 12 s | pass |
| resets | `tb_resets` | rx, core and tx soft reset, each alone in mid-frame | R3, R1 | CI | 21 s | pass |
| clockloss | `tb_clockloss` | 100 us clock stop in mid-frame, port 2 lane dead from then on | R5, R6 | CI | 20 s | pass |
| portdown | `tb_portdown` | port 1 down during the second run | run discard, absent source | CI | 21 s | pass |
| skew | `tb_skew` | ports skewed by up to 49 bits, lanes by 0.3 bit, three re-locks | R8 | CI | 50 s | pass |
| ppm | `tb_ppm` | +100 and -100 ppm with drift, three resets | R7 | CI | 24 s | pass |
| stopboundary | `tb_stopboundary` | all twelve lanes stopped exactly at two symbol ends and 0.1 us after a third | S9 | CI | 47 s | pass |
| skewlimit | `tb_skewlimit` | port 2 lagging by 139 bits (231.7 ns), just inside the aligner's limit | R8 | CI | 29 s | pass |
| full | `full` | M = 16, unbroken training, two sets, 72 symbols | R2, R9 | long | 44 s | pass |
| swapreset | `tb_swapreset` | core reset at 19 offsets around the swap of set 1, eight runs at a time | R4 | long | 96 s | pass |
| host_regs | `host_regs` | register map, error statuses, sessions, ARP, lost, duplicated and corrupted frames, eth soft reset, TRACE_TAP port 3 and TRACE_POST above the last record, a trace READ past the buffer end | S4, S5 | CI | 29 s | pass |
| host_coef | `host_coef` | readback of all nine responses (64 words each), 100 us clock stop with host reads and a capture running | R5 | CI | 49 s | pass |
| host_trace | `host_trace` | six small captures, every tap and trigger except port stop, one stopped by the host before any trigger and labelled from TRACE_LAST_SYMBOL, records compared | | CI | 71 s | pass |
| host_resets | `host_resets` | rx, core, tx, eth, eth receive and sdram reset alone over the host, 20 us resets with IN_RESET reads, TRAIN_LEN kept through the core reset, TRACE_STATUS [3] set by the last sdram reset of a capture that the core reset had stopped | R3 | CI | 66 s | pass |
| host_first | `host_first` | rx, core, tx and sdram reset each let go in the clock of a host read's decision | R3 | CI | 40 s | pass |
| host_corners | `host_corners` | eleven frames with a wrong header, ETH_DROPPED and ETH_CLEAR, an sdram, tx, rx and core reset each asserted while a host access to it waits, TRACE_STATUS [3] set by the sdram reset while the trace unit is idle, COEF_CLEAR after set 1 | R3 | CI | 49 s | pass |
| host_lockloss | `host_lockloss` | `eth_rxc` stopped between frames and an 8 % slow reference for 6 us, so PLL_ETH and PLL_TX lose lock and eth, tx and sdram reset alone without eth_rx, ETH_DROPPED after the recovery, twelve runs with one to six ID reads before, with and without a HOLD write | R3 | CI | 55 s for twelve runs, 21 s each | pass |
| host_train_len | `host_train_len` | TRAIN_LEN 4, 8, 16 with a run each, read across a swap, HOLD and TRAIN_LEN through a core reset | R9, S6 | long | 168 s | pass |
| host_trace_long | `host_trace_long` | 215-symbol capture at full rate, buffer wrapped, all 40 records read, rates | | long | 460 s | pass |
| avg_train | `avg_train` | AVG_SHIFT 2, six M = 4 sets 13 symbols apart, counts and flags after every swap, 64 words of each response of the averaged set 4 read back | averaging | CI | 124 s | pass |
| avg_restarts | `avg_restarts` | M = 16 build with TRAIN_LEN 4 written once, AVG_SHIFT 3, port 1 lost between latch and swap of set 2, a core reset and a 100 us clock stop between sets, retraining with M = 4 after both | A2, A5 | CI | 130 s | pass |
| avg_host | `avg_host` | AVG_SHIFT written during training and during a denoiser run, a core reset while HOLD keeps a READY set, COEF_CLEAR during a denoiser run, counts before and after each | A4, A6, A8 | CI | 165 s | pass |
| avg_long | `avg_long` | AVG_SHIFT 4 over 24 sets of M = 16, counts after sets 1 and 16 and at the end | averaging | long | 993 s | pass |
| avg_swapreset | `avg_swapreset` | a set started from a held swap, COEF_CLEAR, core reset at 17 offsets through the store drain and across the swap of the averaged set 4 | A1 | long | 472 s | pass |
| avg_gap | `avg_gap` | START_HOLDOFF 1,370 build, AVG_SHIFT 2, set_done of set 4 in a gap so that the swap follows READY at once, COEF_CLEAR, core reset at 17 offsets through the last stores, READY, the swap request and the swap | A1 | long | 432 s | pass |
| gate_avg | `gate_avg` | the netlist smoke case on the RTL: two M = 4 runs with AVG_SHIFT 1, set 2 averaged with shift 1 and in use from symbol 27, every domain's registers, a one-record capture read back, counts and 256 coefficient words of each set | averaging, netlist smoke | long | 113 s | pass |
| chg_static | `chg_static` | static channel, AVG_SHIFT 4 and the default CHANGE_GAIN over nine M = 4 sets, counts and held sums after every swap from set 3, power-on values at symbol 1 | change detector | CI | 212 s | pass |
| chg_step | `chg_step` | M = 16 build with TRAIN_LEN 4 written, AVG_SHIFT 4, port A's echo steps between runs 4 and 5 and port B's between runs 5 and 6, CHANGE_GAIN 0 written while set 5 is denoised and 288 after the start of set 6 | change detector, restart | CI | 206 s | pass |
| chg_inside | `chg_inside` | AVG_SHIFT 3, port C's echo steps inside run 5 and the crosstalk response of port A from port B between runs 5 and 6 | change detector | long | 270 s | pass |
| chg_gap | `chg_gap` | START_HOLDOFF 1,370 build, AVG_SHIFT 2, the change on port B of set 4 decided in clock 129 of its gap and the swap request in 131 | change detector, swap | long | 184 s | pass |
| chg_reset | `chg_reset` | AVG_SHIFT 2, core reset 2, 5, 6, 7, 8 and 12 clocks after set_done of the set that flags port A, COEF_CLEAR before it, model reset after its swap window | change detector, R3 | long | 253 s | pass |
| chg_clear | `chg_clear` | AVG_SHIFT 2, COEF_CLEAR strobe 3, 4, 5, 6, 7 and 10 clocks after set_done of the set that flags port A, which the clear request follows one clock later | change detector | long | 238 s | pass |
| cosim_ci | `cosim_ci` | `fdxhost` through the bridge: every register at its reset value before the lanes start (49 reads), the seven RW registers written from a settings file, read back and put back, a TRAIN_LEN write that coerces, a lost request, a lost response and a response held past its resend, a two-record host-triggered capture of port B and the response of port B from source C, checker self test | B4, B6 | CI | 47 to 84 s | pass |
| cosim_coef | `cosim_coef` | M = 4 sets every 26 symbols, whole responses read across a swap on the HOLD path with set 2 held for about a symbol, a time-out of 0.6 s against a 2 s READ with ETH_DROPPED nonzero after it, a shadow read refused at EMPTY or WRITING, a core reset under HOLD with the set kept, a read given up under HOLD (exit 3) with HOLD read 0 after it | B1, B4 | long | 146 to 216 s | pass |
| cosim_trace | `cosim_trace` | four captures, one for each combination of sample and tone tap: two host triggers, a host stop with trig_in never coming (trigger not seen), and a 40-record buffer wrapped before its host trigger, written by a second program 2,000 us of simulated time after the arm, and read whole | B3 | long | 264 to 357 s | pass |
| cosim_readout | `cosim_readout` | a five-record capture read back alone and again meeting an sdram SOFT_RESET by a second program (discarded, exit 5, TRACE_STATUS [3]), then a second capture read back while a second program re-arms (discarded, exit 5, state changed); each second program waits for the reader's first READ of the buffer | B5 | long | 136 s | pass |
| cosim_suppression | `cosim_suppression` | far end silent on every port, a four-record capture with both taps 0, the program's suppression figures (48.82 dB over the band) against the model's streams, checker self test | suppression | long | 43 to 51 s | pass |
| cosim_clear | `cosim_clear` | COEF_CLEAR from the program between two M = 4 runs, update count 0 after it, the response of port C from source A read after the second run as version 1, which must be the second set of the run | epochs | long | 60 to 71 s | pass |

The swap offsets are counted from 87.0 us after the last sample of the symbol before the first one that the smoke run shows with set 1. For the current RTL a core reset up to +1,417 ns loses set 1, and from +1,418 ns on set 1 is in use. Either way set 2 then follows bit-exact on all three ports, and no symbol shows a mixed set. The fine offsets sit on that edge and must be moved when the pipeline timing changes.

Measured spreads per output lane: smoke 17.0 ns, resets 14.0 ns, clockloss 15.1 ns, skew 16.4 ns, ppm 11.8 ns, full 18.5 ns. In `skew` the ports leave up to 94 ns apart, because each port follows its own input skew, so the spread is checked per lane.

`host_trace_long` writes 213 records, from the arm at symbol 6 to the 20th record after the trigger at symbol 200. It measured:

| Figure | Value |
|---|---|
| SDRAM write rate | 187.3 MB/s (463,488 words in 9,898.5 us) |
| write FIFO high-water mark, sample | 129 of 512 |
| write FIFO high-water mark, tone | 149 of 512 |
| host readout of all 40 records | 73.2 MB/s |

## Host tests

A scenario whose case has a `host` section also drives the Ethernet port. `scenario.py` expands the steps of that section (`host_script.py`) into `host.txt` for the RGMII host model and into `host_expect.json`, which holds for every request label the status, the words or masked value, and the model data it must match. The host model writes `host.log`, and `check_host.py` compares it with the expectations after `check.py` has checked the lanes. Each request carries a unique label, so a response is matched by label, session and sequence number.

The case writer adds these files for host cases:

| File | Line |
|---|---|
| `coefficients.txt` | `v p q` and the 2,048 readback words of set v, port p, source q (I, Q per tone, 18-bit sign-extended) |
| `trace.txt` | `s p stream tap v` and the record words of symbol s, port p, for `sample` or `tone`, tap 0 or 1, and set version v (tone tap 0 only) |
| `counts.txt` | `v s_A s_B s_C n_A n_B n_C` for every set in the case's order, with the shift each port used and its update count after the swap, then `restart s f_A f_B f_C n_A n_B n_C` with the restart flags and counts during the last checked symbol s, and `-` for a value the model leaves open |
| `changes.txt` | `v c_A c_B c_C` and D, E and R of ports A, B and C for every set in the case's order, with the change decision of each port, then `change s` with the change counts and held sums during the last checked symbol s, `-` where the model leaves a value open |

Version 0 of tone tap 0 is the canceller output while no set is valid, which subtracts nothing. A port that is not running gives zero sample words and no tone words. Set v is expected in bank v mod 2, because the bank select is 0 at power-on and every swap toggles it. After a COEF_CLEAR or a lost set the step gives the bank (`bank`).

The checker fails the run on:

- a missing or unreadable `host.log`, a request never sent, or no response with the request's session and sequence number,
- UPDATE_COUNT_A to _C or the restart flags in COEF_STATUS [27:25] that differ from the model, a version change between the two COEF_STATUS reads around them, or a count that the model leaves open,
- CHANGE_GAIN, CHANGE_COUNT_A to _C or a held sum that differs from the model, a version or shadow state change between the two COEF_STATUS reads around them, a set whose model decisions are not those that the step names, and a change count above 0 in a case without channel steps,
- a wrong status, echo, word count or value, a time-out beyond what the step allows, any `error` line, an `ERROR` or nonzero error count from the SDRAM or MDIO model,
- a coefficient word that differs from the model's set of the version in COEF_STATUS, or a version change between the two COEF_STATUS reads around a bank read,
- a trace record word that differs from the model, for every record that TRACE_TRIG_RECORD, TRACE_TRIG_SYMBOL and TRACE_VALID make valid, with the symbol found through the symbol counts of the data and NO_COEF frames (a NO_INPUT frame carries the transmitter's own cadence count),
- TRACE_STATUS, the pre-trigger depth or the trigger symbol outside what the arm time and the trigger event allow,
- TRACE_STATUS [5] other than set exactly for a capture with an enabled trigger, or a TRACE_LAST_SYMBOL that is not the symbol of record L (TRACE_VALID [27:16]) counted from the trigger record,
- for a capture without a trigger (`trigger: none`, stopped from the host at `stop_symbol`), nonzero trigger registers, a last record more than one symbol from the stop or a first record more than one symbol from the arm, and record words that differ from the model's symbol TRACE_LAST_SYMBOL - i for record L - i,
- the PHY set-up writes (registers 4, 9 and 0) missing from the MDIO log,
- in `host_trace_long`, a write rate more than 2% away from 188.9 MB/s, no refresh, or a write FIFO high-water mark at its depth of 512,
- a spoiled frame of a `dropped_frames` step that was never sent or was answered,
- a `cut_access` step whose access has no `cut` line of its domain and address between its request and its response,
- a `stale` line, which the testbench writes when `clk_eth` takes an entry of the MAC receive FIFO beyond those that `eth_rxc` wrote since the eth reset asserted.

Resets and HOLD writes that the host requests open their lane windows at the logged request time (`check_host.py windows`, run before `check.py`). A window for HOLD lets frames carry the hold bit. Records of symbols inside a reset or clock-stop window are not compared and are counted as unchecked. The samples of a symbol reach the trace tap a few microseconds after the pins, so a window that opens up to 5 us after the symbol's end still excludes its sample words. A capture that a reset stops before its first record is whole may show TRACE_VALID 0.

Records are read from index 0 on, on the assumption that a capture writes its first record there after arming. The trace records of a run depend on the testbench's `TRACE_RECORDS` of 40.

A host script is a fixed schedule. A step whose time has passed starts at once, so a late step delays every later one, and the schedules are laid out with these figures from the runs:

| Action | Time |
|---|---|
| register read or write | 1.6 us |
| trace READ of 256 words | 14 us |
| coefficient READ of 256 words | 81 us |
| capture stop after its last symbol ends at the pins | about 90 us |
| host stop (TRACE_CTRL [2]) until TRACE_STATUS shows stopped | up to about 140 us |
| lost request frame, until it is resent | 150 us |

A capture must be armed before its trigger event by at least one symbol, because events before the first record are ignored. A host trigger written before the first record applies to that record. The script raises `trig_in` no earlier than one symbol and 10 us after the arm, whatever time the case gives. A reset that stops a capture is placed after the records that are to be compared have their tones written. The tx reset of `host_resets` falls while a symbol's tones enter the output FIFOs, because only then does the next release find a partial symbol and send RESYNC.

The host self test (`check_host.py selftest`, part of `run.sh selftest`) answers the plans of `host_regs`, `host_coef`, `host_trace`, `host_corners` and `avg_train` with a synthetic device built from the model, requires the checker to pass that log, and requires it to fail on each doctored copy: an unreadable line, an `error` line, an unexpected time-out, a missing response, a flipped coefficient word, a flipped trace word, a flipped TRACE_STATUS [5], a TRACE_LAST_SYMBOL one off in a triggered and in an untriggered capture, a wrong status, a missing `host.log`, an answered spoiled frame, a missing `cut` line, a cut access answered OK, an ETH_DROPPED count one too high, an update count one off and a restart flag flipped.

The testbench must provide these hooks, which the host scenarios rely on:

| Hook | Use |
|---|---|
| `soft` events 4 and 5 force `soft_reset[4]` (sdram) and `soft_reset[5]` (eth receive side) | 20 us sdram reset with an IN_RESET trace read in `host_resets` |
| `first <ps> <domain> <op> <addr> <status>` in `host.log` for a register access that the target domain takes in its first clock after its reset ends | first-clock accesses of rx, core, tx and sdram in `host_first` |
| `fifo <ps> <name> <high_water> <depth>` in `host.log` for the sample and tone write FIFOs at the end of the run | FIFO check of `host_trace_long` |
| `TRACE_RECORDS = 40` in the testbench build | record indices of every capture |
| `cut` events assert a domain's `soft_reset` bit while a host access to that domain waits, and write `cut <ps> <domain> <op> <addr>` to `host.log` | `cut_access` steps of `host_corners` |
| `refstep <ps> <ppm> 0` and `ethrxc <ps> <run> 0` events, `rxc <ps> stop`, `rxc <ps> start` and `stale <ps> mac_rx <taken> <written>` in `host.log` | `host_lockloss` |

## Lock loss of the local PLLs

The receive FIFO of `eth_mac_core` is written in `eth_rxc` under the eth_rx reset and read in `clk_eth` under the eth reset. A lock loss of PLL_ETH resets eth alone, and the PHY stops `eth_rxc` while it has no link or is held in reset, so the write side can be asleep for the whole of the read side's reset. `host_lockloss` makes that case. In each run the host sends its requests, writes ETH_CLEAR and reads ETH_DROPPED as 0. Then `eth_rxc` stops 30 us after symbol 18, and 1 us later the reference runs 8 % slow for 6 us. The PLLs relock 10 us after the step, eth is released, and `eth_rxc` starts again 40 us after its stop, once the PHY reset and wake (10 us each) have passed. The host then opens a new session and reads ETH_DROPPED twice, with an ID read between.

Every request frame is 60 bytes before the FCS and leaves 60 entries in the FIFO, so the write pointer (5 bits, depth 16) stands at 28 times the frame count modulo 32. That is nonzero unless the frame count is a multiple of 8. The twelve runs (`testbench: host_variants`, run side by side like offsets) send one to six ID reads, with and without a HOLD write of 0, which keeps the core as it was. The runs are named `host_lockloss/<n>`.

We ran the case on the FIFO of release 1.4 (0493b9a) through a file list with that one file replaced, and on the current RTL:

| Runs | `async_fifo` of 0493b9a | current `async_fifo` |
|---|---|---|
| 0, 1, 6, 11 | ETH_DROPPED 1, `stale` | pass |
| 3, 4, 5, 8, 9, 10 | ETH_DROPPED 2, `stale` | pass |
| 2, 7 | pass (frame count a multiple of 8) | pass |

On the old FIFO the read side came out of its reset with its pointer at 0 while the write side, which never saw that reset, kept its own. `clk_eth` then took the entries up to that pointer, which the PHY had not sent since the reset, 4 to 28 of them by the arithmetic above. Run 0 reported:

```
FAIL stale: 1
     927.626 us: entry 1 of the mac_rx FIFO taken after the eth reset, 0 written since
FAIL value: 2
     recovered_dropped.7: 0x00000001 & 0xffffffff is not 0x00000000
```

Every run that by the arithmetic left more than 16 entries read 2, because the read pointer passed the RAM twice and the parser met two frame ends. The current FIFO keeps the read side not ready until the write side has cleared and acknowledged, which it can do only once `eth_rxc` runs again.

On the lanes, the tx reset cuts the frame in flight, and the symbol whose tones enter the output FIFOs during the reset goes out as a RESYNC idle frame, so two symbols are missing inside the tx window. The sdram reset makes the controller initialize the SDRAM again, within the eight postponed refreshes that the SDRAM model allows. Without the windows of the reference step the checker fails the run on the cut frame, the RESYNC frame, the line errors, the two missing symbols and `frame_resync`.

The same FIFO fault can in principle follow a tx or sdram reset while `clk_core` is stopped by an input clock loss, before the supervisor holds the core. This bench cannot show it, because the PLL model keeps its outputs running at the last frequency after CLKI stops, so `clk_core` runs through the clock stop and the write side of the output FIFOs sees the tx reset. A clock stop followed 0.5 us later by a 200 ns tx soft reset passed on the FIFO of 0493b9a as well, so no scenario covers it.

## Reset of a waiting access

A `cut_access` step makes `scenario.py` write a `cut` event 2 us before the step's access and a `cut_end` event 40 us later (`armed_us`). In between, the testbench watches for the first `clk_eth` cycle in which an access to the domain waits: `host_regs` in its WAIT state with that domain as target, or for sdram `eth_request` in TRACE_READ with at least 64 words popped. It then forces the domain's `soft_reset` bit high for `hold_us` (5 us, 20 us for sdram) and logs a `cut` line. The access must answer IN_RESET, and a read of the domain after the reset must answer OK. The accesses are a LINK_STATUS read (rx), a 4-word coefficient read (core), a TX_CLEAR write (tx) and a 256-word trace read (sdram). The lane windows are those of a reset of the domain, from the `cut` event to `hold_us` and the recovery after the `cut_end` event.

Each domain is cut at most once a run, and a step that runs late can let the cut meet an earlier access to the same domain, which the checker then reports.

## Averaging

The averaging scenarios write AVG_SHIFT, HOLD and COEF_CLEAR over the host and read the update counts with the `counts` step: COEF_STATUS, UPDATE_COUNT_A to _C and COEF_STATUS again. By default the counts must be those of the model's set with the step's `version`. `set` names another entry of `counts.txt` (after a COEF_CLEAR or a lost set), `counts` gives the values directly, `restart` gives the flags of ports A, B and C, and `final` takes both from the last line of `counts.txt`, so such a step must come after the tag of the last checked symbol. The `hold` step sets or clears HOLD on its own and opens the hold window of the lanes.

The model must be told what the host and the testbench do, in these case keys:

| Case key | Must match |
|---|---|
| `avg_shift_writes: [{symbol, value}]` | an AVG_SHIFT write after the tag of `symbol` and before the next denoiser start |
| `restarts: [{symbol}]` | a core reset or clock stop between the tags of `symbol` - 1 and `symbol` |
| `coef_clears: [{symbol}]` | a COEF_CLEAR write in that same gap |
| `held: [{version, until_symbol}]` | HOLD set before the set is READY and cleared before the tag of `until_symbol` + 1 |

The events are placed with these figures from the runs:

| Event | Time |
|---|---|
| tag of symbol s in `coef_ctrl` (tone 0 of its bins) | 47.4 us after its last sample at the pins |
| subtractor gap | the 256 clocks (5.12 us) before a tag |
| denoiser start after a run that ends with symbol e | 7 clocks into the gap before the tag of e + 1 |
| set_done and set_stored | 19,481 and 19,487 clocks after the start, the change decision one clock later and READY two |
| swap | first clock of the next gap, so symbol e + 10 is the first with the new set |

The model allows for more (swap window e + 9 to e + 14), so the cases keep every restart, clear and AVG_SHIFT write a symbol or more away from the latch and the swap, and an M = 4 run follows the previous one after 13 symbols.

The RTL build writes `coef.txt` into the run directory, one line per tag, denoiser start, set_done, set_stored, set_decided, change decision, swap, COEF_CLEAR, core reset edge and change of the latched shifts, restart flags, update counts or change counts. Each line has the time, the core clock count and the clocks since the subtractor gap last opened. The runs show two phases of set_done:

| Denoiser start | Start | set_done | set_stored | Swap |
|---|---|---|---|---|
| at the end of its run (every set of `avg_train`, `avg_restarts` and `chg_step`) | gap + 7 | gap + 1,056 | gap + 1,062 | next gap + 1 |
| after the swap of a held set, which the HOLD clear lets through 98 clocks into the gap (set 4 of `avg_swapreset`) | gap + 100 | gap + 1,149 | gap + 1,154 | next gap + 1 |

A symbol is 2,304 clocks, and set_done comes 19,481 clocks (8 symbols and 1,049 clocks) after the start. A start can only come at the end of a run, 7 clocks into a gap, or after a swap, which is always inside a gap, so set_done falls between 1,051 and 1,306 clocks after a gap opens and never inside one. `avg_swapreset` steps a core reset by one clock through the store drain between set_done and set_stored and across the swap of such a set. A reset that reaches the core up to the clock before the swap loses set 4, and the lanes then show NO_COEF frames from the COEF_CLEAR until set 5. A reset in the swap clock or later leaves set 4 in use. Every set in use is bit-exact, and no symbol shows a set on some ports only.

To put set_done in the gap, `testbench: start_holdoff: N` builds the testbench with the top-level parameter START_HOLDOFF = N, so that `coef_ctrl` waits N clocks with an EMPTY shadow before it starts the denoiser. `run.sh` keeps that build in `obj_<dut>_m<M>_h<N>/`. The start then comes N + 7 clocks after the gap opens, after tone 0 of the next symbol, so port drops and restarts must stay clear of the symbol after the run as well. The phases measured in `avg_gap` (all five sets alike) are:

| START_HOLDOFF | Start | set_done | set_stored | Swap request |
|---|---|---|---|---|
| 1,200 | gap + 1,207 | gap - 48 | gap - 43 | next gap + 1 |
| 1,370 | gap + 1,377 | gap + 122 | gap + 128 | gap + 131 |
| 1,480 | gap + 1,487 | gap + 232 | gap + 237 | gap + 239 |

With 1,200 the set is READY before the gap opens and waits for it, as without the holdoff. With 1,370 and 1,480 READY falls inside the gap and the swap request follows in the next clock. By the same arithmetic every holdoff from 1,242 to 1,497 puts READY in the gap (only the three values above were run), and 1,370 puts it in the middle. The swap still takes effect from symbol e + 10.

`avg_gap` uses the 1,370 build. Set 4, averaged with shift 2, has set_done in clock 122 of gap 53, its last stores up to clock 126, set_stored in 128, the change decision in 129, READY in 130 and the swap request in 131, so clock 132 is the first with the new bank. Each offset asserts the core reset 5 ns before the falling edge of one clock from 119 to 133, and two more fall well before and well after. A reset asserted up to clock 130 leaves the shadow WRITING or clears READY before the request, so set 4 is lost and the lanes show NO_COEF frames from the COEF_CLEAR until set 5. From clock 131 on the request has been made, the swap register (outside the core reset) flips at the end of that clock, and set 4 is in use. Set 5 is taken whole either way. All 17 runs pass bit-exact, with no mixed set and the three count reads as in the model:

| Offset (ns) | Reset asserted in clock | Set 4 |
|---|---|---|
| 0 | 19 before the gap | lost |
| 2,758 to 2,818 | 119 to 122 (set_done) | lost |
| 2,838 to 2,898 | 123 to 126 (last stores) | lost |
| 2,918 | 127 | lost |
| 2,938 | 128 (set_stored) | lost |
| 2,958 | 129 (change decision) | lost |
| 2,978 | 130 (READY) | lost |
| 2,998 | 131 (swap request) | kept |
| 3,018 | 132 (first clock of the new bank) | kept |
| 3,038 | 133 | kept |
| 10,000 | 481 after the gap opened | kept |

## Channel-change detector

The `change` step reads COEF_STATUS, CHANGE_GAIN to CHANGE_REF_C in one 13-word block and COEF_STATUS again. The held sums must be those of the model's set `set` (in the order of `changes.txt`, 0 for the power-on zeros), and `expect_change` must be the model's decisions on that set, so that a case whose step the model does not see fails instead of passing quietly. The change counts are the model's decisions summed from `from_set` (1 by default) to `set`, or the list `counts`, or with `final` the last line of `changes.txt`. `gain` is the expected CHANGE_GAIN (288 by default). The last `counts` step of a case with `final` also reads CHANGE_COUNT_A to _C, which must be 0 in every case without channel steps and otherwise equal the model's last line.

The model is told about the channel and the gain in these case keys:

| Case key | Must match |
|---|---|
| `channel_steps: [{symbol, port, source, scale_db, phase_deg}]` | the response of `port` from `source` changes from the prefix of `symbol` on (`channel_set` instead takes another set's responses) |
| `change_gain_writes: [{symbol, value}]` | a CHANGE_GAIN write after the tag of `symbol` and before the next denoiser start, as for AVG_SHIFT |

`scenario.py` refuses to run a case without channel steps in which the model finds a change in any set, because every static channel of the tests must stay below the threshold at the default gain. The largest static ratio D / E of a set decided with s_p of 2 or more in the other cases is 15.71 in the model (avg_swapreset), against the default of 18.0.

The decision falls 7 clocks after `set_done` (set_stored in `set_done` + 6, decision flop and `set_decided` in + 7, READY in + 8), about 1,060 clocks into a symbol, where no time of the case can aim at one clock. A `decision` event (`kind: decision, action: core_reset | coef_clear, symbol, after_us, clocks, armed_us`) therefore arms a whitebox trigger in `tb_top`: it counts core clocks from the next `set_done` of `u_core.control` and, at the falling edge of clock `clocks`, forces `soft_reset[1]` high for `+decision_reset_ns` (200 ns), or forces the COEF_CLEAR strobe `u_core.control.reg_coef_clear` high for one clock. The offsets of a scenario (`testbench: decision_clocks`) replace `clocks`, each in its own run. `coef.txt` gets a `trigger` line, the asynchronous edge of the coef_ctrl reset (`control_reset`), `set_decided`, `change` and `change_count` lines.

The outcome depends on the clock, so a `change` step can list `outcomes: {before, after}`, each with its own `set`, `counts` and `expect_change`. `check_host.py` picks the legal one from `coef.txt`:

| Action | before | after |
|---|---|---|
| core reset | reset of coef_ctrl asserted up to the set_stored clock (`set_done` + 6): no decision, no count, the held sums of the previous set | from `set_done` + 7 on: the change is counted and the sums of the stored set are held |
| COEF_CLEAR | clear request before the decision flop clock (`set_done` + 7): the count is cleared and then counts the change | in that clock or later: the clear wins or comes after, and the count reads 0 |

It also fails the run when the reset does not reach coef_ctrl in the trigger clock, when the clear request is not in the next clock, or when `set_decided` is not in `set_done` + 7.

Every run of the two scenarios is bit-exact on the lanes, and the reads after the trigger give:

| Scenario | Trigger clock after set_done | Outcome | CHANGE_COUNT_A | Held sums |
|---|---|---|---|---|
| chg_reset | 2, 5, 6 | before | 0 | set 3 |
| chg_reset | 7, 8, 12 | after | 1 | set 4 |
| chg_clear | 3, 4, 5 (clear request in 4, 5, 6) | before | 1 | set 4 |
| chg_clear | 6, 7, 10 (clear request in 7, 8, 11) | after | 0 | set 4 |

## First clock after a reset

The bus sees a domain leave reset through a chain of flops in `clk_eth`, and a host request passes the RGMII receiver, the MAC, the parser and the request engine before it is decided, so a time in the host script cannot aim at one 8 ns clock. The testbench therefore aims each reset release at one request. A `first_access` step of a case makes `scenario.py` write a `first` event 2 us before the step's reads and a `first_end` event after `length_us`. From the `first` event on, the testbench forces the domain's `soft_reset` bit high. For each request frame it takes the `clk_eth` edge of the first byte at the parser (`u_eth_host.rx_valid`), adds the fixed latency to the decision, and ends the reset on the domain clock edge that makes the bus see the domain up in exactly that clock. When no domain edge falls in the right `clk_eth` cycle, the reset stays on, the read answers IN_RESET, and the next read is tried. The waits between the reads grow by 11 ns, so the frames meet every phase of the domain clock.

The decision is the DECIDE state of `host_regs` for rx, core and tx, whose access watch gives the cycle count (`watch_cycles`, 0 in the first clock). For sdram it is TRACE_DECIDE of `eth_request`, and the testbench counts the `clk_eth` cycles since `sdram_in_reset` fell in the same way. An access decided in cycle 0 is written to `host.log` as a `first` line with its status. `check_host.py` fails a domain that has no such line or one whose status is not OK.

The reset is ended by forcing the bit low and is released a few `ref_clk` cycles later. A released force takes effect only when `soft_reset_ctrl` next drives the net on a `ref_clk` edge, which would add up to 40 ns.

The latencies were measured with `+first_debug`, which prints one `first_try` line per request:

| Latency | Value |
|---|---|
| first byte at the parser to DECIDE of `host_regs` | 68 `clk_eth` edges |
| first byte at the parser to TRACE_DECIDE of `eth_request` | 65 `clk_eth` edges |
| domain reset rise to the first clock in which the bus sees the domain up | 4 `clk_eth` edges |
| release of `soft_reset` to the domain reset rise | 3 domain clock edges |

A domain edge must fall at least 0.5 ns inside the target `clk_eth` cycle, because the sdram and tx clocks come from the same oscillator as `clk_eth` and some of their edges coincide with it.

Results of `host_first`:

| Domain | Register | Requests | Cycle | Status |
|---|---|---|---|---|
| rx | LINK_STATUS | 1 | 0 | OK |
| core | WINDOW_LEN | 8 | 0 | OK |
| tx | TX_STATUS | 1 | 0 | OK |
| sdram | trace buffer word 0 | 1 | 0 | OK |

The seven core requests before the hit found no `clk_core` edge in the target cycle and answered IN_RESET.

`run.sh selftest` runs `host_first` with `+first_late=1`, which aims every release one `clk_eth` cycle late. Every aimed read is then decided one clock before the bus sees the domain up and answers IN_RESET, and the run must fail on the first-clock check.

## Co-simulation

The bench host program `fdxhost` is run unchanged against the RTL. The `cosim` build (`obj_cosim_m<M>/`) is the RTL build with the `COSIM` define and `cosim_bridge.c`, and `run.sh` uses it for every scenario named `cosim_*`. With `+cosim`, `tb_top` binds two UDP ports on 127.0.0.1, a data port for the program and a control port for the driver, both picked free and written to `bridge.log`.

### Bridge

Every request datagram is handed to the RGMII host model, which wraps it in Ethernet, IPv4 and UDP as it does for its own script, and the payload of every UDP response frame goes back to the address that last sent a request of the same session. Two programs on different ports therefore each get their own responses. The model already addresses the device's MAC, so no ARP is needed. The bridge polls both sockets every 0.5 us of simulated time and forwards requests from `+cosim_ready_us` on (150 us, after the PHY link and the SDRAM power-up wait).

The lanes are held low, with the forwarded clock running, until the driver sends `go`. The stream then starts on a whole character at least 80 bits ahead, and every event of `events.txt` after 2 us moves by the same offset, as do the lane checker's windows. The offset is exact only for a static clock offset, so the co-simulation cases have no ramp or sine. Without `go` by `+cosim_go_limit_us` (5,000 us) the run ends as `no-go`. The `end` event ends the run as `stimulus-ended` instead of `end` unless the driver has sent `finish`, so a stimulus that ends before the program's last command has exited fails `check.py`.

The driver's commands on the control port:

| Command | Action |
|---|---|
| `go` | start the lane stimulus |
| `finish` | the last command has exited, the run may end at its `end` event |
| `drop_request N` | drop request arrival N (0 first, resends counted) |
| `drop_response N` | drop the first response to the request of arrival N |
| `delay_response N` | hold that response until the program's resend of the request has reached the device |
| `drop_after ADDRESS DATA OFFSET COUNT` | once a WRITE of DATA to ADDRESS arrives as arrival a, drop the responses of arrivals a + OFFSET to a + OFFSET + COUNT - 1 |
| `reset DOMAIN NS [PHASE_US]` | force the domain's `soft_reset` bit for NS, optionally starting PHASE_US after the next symbol end |
| `yield` | park the next request of a session already seen until a new session has had a response |
| `trig 0`, `trig 1` | level of `trig_in` |

The device drops a request that arrives while another one executes, and a readout keeps it busy but for a few hundred nanoseconds between READs, so a second program would get in only by chance. `yield` parks the reader's next request until the second program has had a response, which makes the order fixed.

A write to SOFT_RESET, TRAIN_LEN, HOLD, COEF_CLEAR, AVG_SHIFT or CHANGE_GAIN that arrives from 6 us before to 3 us after a tag (47.4 us after a symbol's end at the pins) is held back until 3 us after the tag. The model cannot place a write that reaches the core that close to a tag, and the program sees only a few microseconds more of latency.

`bridge.log` has one line per event, times in ps:

| Line | Fields |
|---|---|
| `open T DATA CONTROL` | the two UDP ports |
| `ready T` | requests are forwarded from here on |
| `go T OFFSET BIT` | lanes started, event offset in ps, first stream bit |
| `req T A SESSION SEQ OP COUNT ADDRESS DATA FATE` | request arrival A handed to the device (`sent`) or dropped (`dropped`), DATA `-` for a READ |
| `defer T A UNTIL` | arrival A held back until UNTIL |
| `yield T`, `park T A` | the driver's `yield`, and arrival A parked by it (its `req` line follows at its release) |
| `rsp T A SESSION SEQ OP STATUS ADDRESS N FATE WORDS` | response with N words, `sent`, `dropped`, `held` or `released` (after the resend), A the last arrival with that session and sequence number |
| `fault T KIND A` | a fault set for arrival A (`give_up` for the runs of `drop_after`) |
| `reset T DOMAIN NS` | a driver reset asserted |
| `time T` | every 5 us, for the driver |
| `finish T`, `end T REASON` | the driver's finish, the end of the run |

### Driver

`cosim.py` runs one scenario. It prepares the run as `scenario.py` does, starts the simulation, waits for `ready`, works through the `cosim` steps of the case, sends `finish` and waits for the end. Each program runs as `python3 -m fdxhost --address 127.0.0.1 --port P --timeout ... --records 40 COMMAND`, its standard output and error go to `program_NN_NAME.out` and `.err`, and `cosim.json` keeps the exit status, wall time and request arrivals of every step. The simulation runs 40 to 50 us of device time per wall second, so a 256-word coefficient READ (81 us) takes about 2 s, and the cases set `--timeout 8` and `--reset-wait 0.5`.

| Step | Action |
|---|---|
| `program: ARGS` | run the program, `{run}` standing for the run folder. `name`, `exit` (0 by default), `options` (`timeout`, `retries`, `reset_wait`, `reset_retries`), `check`, `out`, `expect`, `trace` |
| `background: true`, `after_s` | start the program and go on after `after_s` seconds |
| `join: NAME` | wait for a background program |
| `go: {}` | let the lanes go |
| `wait: {symbol, after_us}` | wait until that time of the stimulus |
| `wait: {write: [ADDRESS, DATA], limit_s}` | wait until the program sends that write |
| `fault`, `reset`, `yield` | the bridge commands above, `request` counted from the next arrival, or `after_write` and `count` for `drop_after` |

### Checker

After the run, `cosim.py` places the program's writes and the driver's resets in the model's run, writes the model's case again into `model/` in the run folder when they change it, runs `check.py` on the lanes against that case and then `cosim_check.py`:

| Check | Rule |
|---|---|
| exit | every program exits with the status of its step, and a program that exits other than 0 leaves no output file |
| reset | every register of the interface's Register map is read before `go` and equals its reset value under the build's parameters (TRAIN_LEN_RESET, CHANGE_GAIN_RESET 0x120, TRACE_POST 19 for TRACE_RECORDS 40), W registers 0. STATUS [2:0] must read 7 and ETH_STATUS [1:0] 3, because the clocks run and the program's session is open |
| readback | every RW register is written and read back as the device makes the value (TRAIN_LEN, TRACE_TAP and TRACE_POST coerce) |
| fault | every fault took effect and the program resent the request and got a response, or gave up |
| coef | every word of a saved set equals the model's set that the checker assigns to it: the version after the file's COEF_CLEAR count, numbered through the epochs of the model's clears, the next set for a shadow bank, and the bank that COEF_STATUS shows |
| shadow | a shadow read exits 0 only if its first and last COEF_STATUS show READY with one version, otherwise 5 |
| trace | every record equals the model's streams for the symbol that the program labels it with (the label mapped to a case symbol through the output frames' symbol counts), the record count equals TRACE_VALID, the last label TRACE_LAST_SYMBOL, and the trigger-seen and wrap expectations of the step hold |
| suppression | the program's band and per-tone figures equal the same sums over the model's streams of the labelled symbols, through the model's `fft_rx` |
| expect | the step's reads of the named registers have the given value, or are nonzero |
| place | every write that changes the model's run can be placed |

The placement follows the model's case keys, from each request's arrival at the device:

| Write | Model key |
|---|---|
| TRAIN_LEN | `train_len_writes` from the first symbol whose tag follows the write, symbol 0 before `go` |
| AVG_SHIFT, CHANGE_GAIN | `avg_shift_writes`, `change_gain_writes` from the last tag before the write, the starting value before `go` |
| COEF_CLEAR | `coef_clears` at the first tag after the write, from which `check.py` opens a new epoch |
| HOLD | `held` for a set that turned READY before HOLD cleared and swapped after (`coef.txt`), until the last tag before the clear, and a late-swap window for the lanes |
| SOFT_RESET and driver resets | `restarts` for the core, and the reset windows of the lane checker |

The model's swap window is several symbols wide, too wide to tell whether a set turned READY while HOLD was set, so the `set_decided` and `swap` lines that the RTL writes into `coef.txt` decide which set was held. A swap logged while HOLD is set fails the run, and the lane checker still holds every swap to the model's window. A write that the model refuses to place (a restart or clear inside a latch or swap window, a run start that the held set makes undecided) fails the run as `place`.

### Runs

The co-simulation scenarios are in the Scenarios table. Their times include the program steps and the checks but not the `cosim` build, which took 65 to 88 s, so `cosim_ci` with its build takes 2 to 3 minutes. The runs were made while other simulations loaded the machine (load average 13 to 34), at 40 to 50 us of device time per wall second.

- `cosim_ci` reads 49 registers before `go`. The seven RW registers are written by `apply` and read back by the program's own field check and once more by `get`, then put back, so the model's run starts from the reset values. `set TRAIN_LEN 5` exits 0 with a note on standard error, because the device keeps 8.
- In `cosim_coef` the first read starts 1.5 symbols before the swap of set 1. The version changes during it, the program reads again under HOLD, and set 2 turns READY before HOLD clears, so its swap waits (in the last run READY at 2,063 us, HOLD cleared at 2,118 us and the swap at 2,134 us, against about 2,088 us without HOLD). The shadow read found the shadow EMPTY in one run and WRITING in another and exited 5 at once both times. The core reset falls 20 us after a symbol end while the program reads the bank under HOLD, the access answers IN_RESET and is tried again, and the version and bank do not change, so the program keeps the set, and its words equal the model.
- `cosim_trace` first gave the wrapped capture's host trigger from the program after 70 s of wall time. In the release run of b919682, beside the four place-and-route runs, fewer symbols passed in those 70 s, the buffer held 39 records from record 0, and the run failed (`the buffer did not wrap`). The trigger is now written by a second program once 2,000 us of simulated time (43 symbols) have passed after the arm (`wait: {write: [1280, 1], then_us: 2000}`), so the buffer wraps under any load. The case sends 340 symbols, and the run of 692fe82 plus this change used 326 of them.
- Every `trace` command of the co-simulation cases waits up to 900 s of wall time for its capture to stop (60 s before), because in the coverage build of the same release run `cosim_readout`'s first capture did not stop within 60 s and the run failed.
- The run limits were seen to fail. Before the program existed, the bridge's first run got no `go` and ended as `no-go` after 5,000 us. A 12-symbol case written for the purpose and not kept, whose coefficient read outlasts its stimulus, ended as `stimulus-ended` and failed both `check.py` and the co-simulation checker (`the simulation ended by stimulus-ended`).
- In `cosim_readout` the sdram reset of the second program sets TRACE_STATUS [3], because the buffer is given up at an SDRAM reset, so the reader's check after its STALE finds the state changed and stops with exit 5. The re-arm clears the registers, and the reader stops with exit 5 as well. Neither writes an archive.

### Self test

`cosim_ci`, `cosim_coef` and `cosim_suppression` run the checker's self test on copies of their own passing run. Each copy must fail on its check, and a copy is made only where the run holds its input:

| Copy | Doctored | Failing check |
|---|---|---|
| coef | I of tone 5 of the saved response, + 1 | coef |
| trace_word | Q of tone 7 of record 0, bit 2 flipped | trace |
| trace_label | label of record 0, + 1 | trace |
| reset_value | WINDOW_LEN read before `go`, bit 0 flipped | reset |
| readback | TRACE_POST read back after the settings file, bit 0 flipped | readback |
| fault | the held response logged as sent instead of released | fault |
| exit | exit status of the first step, 2 | exit |
| suppression | band figure printed by the program, + 0.01 dB | suppression |
| expect | last read of the first register that a step expects a number from, bit 0 flipped | expect |
| place | the first driver reset moved onto the tag of the symbol before it | place |

## Running

```
tb/top/run.sh smoke            # one scenario
tb/top/run.sh smoke resets     # several, side by side
FILES=list.f tb/top/run.sh smoke
tb/top/run.sh all-ci           # self test and the CI set
tb/top/run.sh all-long         # the long set
tb/top/run.sh selftest         # checks against the stand-in
tb/top/run.sh cosim_ci         # the host program through the bridge
DUT=standin tb/top/run.sh smoke
DUT=asic_gate tb/top/run.sh smoke
```

The script builds into `build/tbtop/obj_<dut>_m<M>/` (`obj_<dut>_m<M>_h<N>/` for a start holdoff of N) when the content of a source, of the file list or of the Verilator command differs from the last good build, writes each case with `python3 -m model.cases` into `build/tbtop/cases/` when its case file or a file of the model changed (both through `tools/run_stage.py`), and runs in `build/tbtop/runs/<dut>/<scenario>/`. `all-ci` first makes every case and binary that it needs side by side, then runs the self test and `smoke` with the latch gate body beside the CI set, six scenarios at a time (`JOBS`). A run directory keeps `events.txt`, `plusargs.txt`, `config.json`, the lane logs, `input.txt` (symbol times, applied events, status pins) and `summary.json`. `+trace_lane=N +trace_from=PS` prints 400 bits of one output lane. A file list other than `rtl/files.f` (`FILES=`) builds into a directory whose name ends in that list's name and runs in `build/tbtop/runs/<dut>_<list>/`, so the RTL build is kept.

## Latch gate body

`DUT=asic_gate` builds the RTL from `rtl/files.f` with `rtl/asic/clock_gate.sv` in place of `rtl/common/clock_gate.sv`. That body latches the enable while the clock is low, drives `gclk` from the latch and `gen` high, as a standard-cell gate would. Every gated flop of `fdx_core` then runs on its own gated clock, as in silicon, and logic that reads a `gen` as data sees 1. The build stops with an error if the file list has no `rtl/common/clock_gate.sv` to replace. The flag checks run as for `DUT=rtl`.

`all-ci` runs `smoke` with this body beside the CI list, because it costs one more M = 4 build in the preparation and one short run. Other jobs shared the machine (load average about 10), so the times below are indicative only.

| Run | RTL | Simulation, wall and CPU | Result |
|---|---|---|---|
| smoke, `DUT=rtl`, in `all-ci` | e511335 | 21 s, 21.2 s | pass, 36,864 tones, 0 mismatches, latency 89.541 to 89.558 us |
| smoke, `DUT=asic_gate`, in `all-ci` | e511335 | 36 s, 33.9 s | pass, the same figures |
| smoke, `DUT=asic_gate` | 7f83d68 | stopped after 10 s | fail, `port_aligner: bridge of port 0 ran empty at sample 18` |

That `all-ci` took 5 min 36 s with `JOBS=4` and builds already made, and every scenario, the self test and the gate body run passed. In an earlier `all-ci` at a load of 25 to 60 the three builds it had to make (RTL with M = 4 and M = 16, and the gate body) took 110 to 112 s each, side by side. A run of `all-ci` without the gate body at the same load was not made, so the cost is known only as one more build beside three others and about 35 s of CPU for the run.

The lane logs of the two passing runs are identical, frame times included. On 7f83d68 the aligner's phase was the `gen` of a gate in the top level. The latch body holds it high, the aligner pops its bridges in every clock and the run stops at its first assertion.

## Self test

`standin_top.sv` is a behavioural stand-in with the same ports. It counts forwarded clock cycles to find the symbol ends, replays the model's frames 55 us later on its own output clock, and can plant one fault at a time. The clean run must pass and every fault must fail:

| Fault | Planted error | Failing check |
|---|---|---|
| tone | one tone of one frame flipped | tones |
| crc | one CRC corrupted | frame |
| abort | one abort mark outside any event | abort |
| drop | one data frame left out | missing |
| latency | one release 50 ns late | spread |
| late | every release 11 us late | latency, missing |
| header | wrong source valid bits | header |
| count | symbol count jump | count |
| version | port 1 without the set for one symbol | version |
| nocoef | no NO_COEF idle frames | nocoef |

The static-channel check is tried in `run.sh selftest` on a copy of the smoke case whose `changes.txt` shows a change in set 1, which `scenario.py prepare` must refuse. The host self test answers `chg_step` as well and flips CHANGE_COUNT_A and a held sum in a `change` read and CHANGE_COUNT_C in the final count reads of `avg_train` and `chg_step`, each of which must fail.

## Known gaps

- The co-simulation places a HOLD span in the model from the `set_decided` and `swap` lines of the RTL's `coef.txt`, because the model's swap window is wider than the span's margin. The lanes are then checked against that model, so a swap that HOLD failed to defer would only show as a swap inside the span.
- A shadow bank is READY for about 0.6 symbol at M = 4, far shorter than a whole response read, and the program refuses a shadow that is not READY at its first status read. No co-simulation run has therefore kept a shadow bank, and the checker's path for it (the set after the active one) has not run.
- The lane hold moves the events by one offset, which is exact only for a static clock offset, so the co-simulation cases run without drift, ramp or sine.
- The wrapped-buffer check of `cosim_trace` takes the oldest record's index as proof of the wrap. A buffer whose last record is 39 would read as not wrapped.
- The program's steps are timed by the wall clock, so the symbols at which they land vary from run to run. The `wait` steps and the bridge's deferral of placed writes keep the checks decidable, and a placement that the model refuses fails the run rather than passing it.
- A core SOFT_RESET during the readout of a stopped capture leaves the buffer and the trace registers as they were, so the program keeps such a readout. No co-simulation run covers it.
- `fdxhost` is run with one response or one capture a step, not the whole nine-response set, to keep the runs short.
- `JOBS=3 run.sh all-ci` was run once, on 341e51c. `cosim_ci` passed in it in 60 s and the self test passed, but `host_regs`, `host_coef`, `host_trace` and `host_resets` failed, because their expectations did not yet know TRACE_STATUS [5] and TRACE_LAST_SYMBOL (0x520 answered OK where `host_regs` expects BAD_ADDRESS). With d029759 merged, those four, `cosim_ci` and the host checker's self test pass when run alone. The whole of `all-ci` was not run again, and `all-long` was not run as a list. The five long co-simulation scenarios were run alone.
- The reset and clear of `chg_reset` and `chg_clear` are forced from inside the design (`soft_reset[1]`, and `u_core.control.reg_coef_clear` bypassing regs_core), counted from coef_ctrl's own `set_done`. The model takes neither. It takes the reset of `chg_reset` after the swap window and one host COEF_CLEAR before the decision, so the outcome of each offset is named in the case and picked from `coef.txt`.
- `changes.txt` gives the change counts of the last checked symbol only, so a `change` step in mid-case sums the model's decisions from `from_set`, which holds only while no COEF_CLEAR falls between those sets.
- The times in the table are for runs made while other simulations shared the machine. The change decision moved set_stored one clock and READY two clocks later. The avg_gap tables above show the new phases for START_HOLDOFF 1,370 (`chg_gap` and `avg_gap`), while the rows for 1,200 and 1,480, the second phase of set_done and the `avg_swapreset` offsets are from release 1.1. The fine offsets were not moved, and those of `avg_gap` (lost up to 2,978 ns, kept from 2,998 ns) and `avg_swapreset` (lost up to 25,329 ns, kept from 25,349 ns) still straddle the swap.
- The first-clock accesses are reads of one register per domain. Writes are not aimed, and the latencies are tied to the current request engine and must be measured again when it changes.
- The Murphi case of an old response still in flight when a new host program starts (NO_SESSION without QUIET_RESTART) is not run, because the host script cannot delay a response. The device side, a new session at sequence number 0 executed and not replayed, is in `host_regs`.
- A 256-word READ is sent with the count byte 0, as the interface specifies; a READ of count 0 meaning something else is not tried.
- COEF_CLEAR is written only at the end of `host_corners`. After data has flowed, the lane checker accepts NO_COEF idle frames only inside the window that the write opens, which runs to the end of the run, so a set after the clear is not checked.
- A transmit underrun cannot be provoked from the host port, because the response builder never pauses inside a frame, so ETH_UNDERRUNS is only read as 0 here. The eth_host unit testbench counts, saturates and clears it.
- The drop reason of a spoiled frame is not visible over the host. `host_corners` shows that each one is dropped and counted once, and the eth_host unit testbench covers the same header faults at the parser.
- `trig_out` is not observed.
- The checker does not read the version or coefficients-valid bit of idle frames, because the specification leaves them open for frames that the transmitter makes on its own cadence. That coefficients survive a clock loss is checked on the first data frames after the return.
- The clock is lost at one phase of the frame in `clockloss` and at one more in `skew`. The first valid frame's latency is checked each time.
- The board reset `rst_n` is only applied at the start, because it clears the set version.
- The swap edge offsets in `tb_swapreset.yaml`, `avg_swapreset.yaml` and `avg_gap.yaml` are tied to the current pipeline timing, and those of `avg_gap.yaml` to its START_HOLDOFF as well.
- set_done falls in the subtractor gap only in the START_HOLDOFF build of `avg_gap`. That build also moves the latch behind tone 0 of the next symbol, so `avg_gap` has no port drop.
- The HOLD entry of `avg_host` names a version, which is ambiguous once versions restart after a COEF_CLEAR.
- The model refuses M = 4 and M = 8 training without breaks, because the next run start after a set would fall where the correlators may or may not be free. The averaging scenarios train in blocks.
- The restart flags are compared with values written in the case, except after the last checked symbol, where the model gives them. The shifts of `counts.txt` are not visible over the host and are checked through the tones and the coefficient readback only.
- A port that is down for two symbols sends no frame at all on its lanes, neither NO_INPUT nor data, and the port-down check has no frames to judge. `avg_restarts` takes port 1 down for four symbols.
- `host_resets` found `rx_frame_error` pulsing on every bad character while a lane synchronized after reset. `link_rx_lane` now pulses once a bad frame of a locked lane, as the specification counts, and the run passes.
