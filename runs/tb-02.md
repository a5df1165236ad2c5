# Top-level testbench with the host, register and trace units

The CI set of `tb/top/run.sh all-ci` ran on a clean clone of commit 1fdb413 as part of `.ci/run` with an empty HOME (31 min 45 s for the whole CI on a machine shared with four place-and-route runs). Every scenario passed, the self test caught every planted fault of the stand-in, the host checker's doctored logs and the late first-clock release (`+first_late=1`). The two long host scenarios ran on commit c08a2c8 with the schedules of 1fdb413.

| Scenario | Set | Frames checked | Tone mismatches | Host requests | Words checked | Latency (us) | Spread per lane (ns) | Time |
|---|---|---|---|---|---|---|---|---|
| smoke | CI | 120 | 0 | | | 89.541 to 89.558 | 17.0 | 25 s |
| start_word8 | CI | 120 | 0 | | | 89.550 | 0.0 | 23 s |
| resets | CI | 180 | 0 | | | 89.542 to 89.556 | 14.0 | 45 s |
| clockloss | CI | 180 | 0 | | | 89.544 to 89.559 | 15.1 | 39 s |
| portdown | CI | 176 | 0 | | | 89.556 | 0.0 | 48 s |
| skew | CI | 222 | 0 | | | 89.461 to 89.555 | 16.4 | 108 s |
| ppm | CI | 180 | 0 | | | 89.543 to 89.557 | 14.2 | 48 s |
| stopboundary | CI | 210 | 0 | | | 89.550 | 0.0 | 47 s |
| skewlimit | CI | 144 | 0 | | | 89.318 to 89.552 | 0.0 | 29 s |
| host_regs | CI | 150 | 0 | 165 | 596, 256 of them coefficients | 89.543 to 89.559 | 16.4 | 40 s |
| host_coef | CI | 204 | 0 | 67 | 2,027, 960 coefficients, 1,024 trace | 89.544 to 89.559 | 15.1 | 61 s |
| host_trace | CI | 216 | 0 | 79 | 6,305, 6,016 trace (256 unchecked) | 89.545 to 89.560 | 15.5 | 53 s |
| host_resets | CI | 234 | 0 | 77 | 2,342, 1,664 trace (640 unchecked) | 89.542 to 89.558 | 16.4 | 66 s |
| host_first | CI | 168 | 0 | 58 | 51 | 89.542 to 89.556 | 14.0 | 40 s |
| host_train_len | long | not in this run | | | | | | 168 s |
| host_trace_long | long | not in this run | | | | | | 460 s |

`host_trace_long` captured 213 records at the full rate with refresh running and read back all 40 records of the wrapped buffer (TRACE_RECORDS = 40):

| Figure | Value | Target |
|---|---|---|
| SDRAM write rate, first to last write | 187.3 MB/s (463,488 words in 9,898.5 us) | 188.9 MB/s offered, within 2 % |
| write FIFO high-water mark, sample stream | 129 of 512 | |
| write FIFO high-water mark, tone stream | 149 of 512 | |
| host readout of 40 records | 73.2 MB/s (348,160 bytes in 4,759 us) | none set |

In `host_first` every domain had one read decided in the first `clk_eth` cycle in which the bus saw it out of reset, each answered OK: rx and tx at the first attempt, core at the eighth (the first seven had no `clk_core` edge in the aimed cycle and answered IN_RESET), sdram at the first.

## Faults found and fixed on the way

| Run | Failure | Cause | Fix |
|---|---|---|---|
| host_trace | records shifted by one word, a zero at every 128-word burst | the ODDRX1F model showed the previous value for zero time at the falling edge, where the SDRAM model samples the inverted clock | model drives from one register loaded on both edges |
| host_regs | CORE_STATUS [2:0] read 0 with all ports running | the aligner's valid bit is high every second clock | held over two clocks in `regs_core` |
| host_resets | 17 `rx_frame_error` pulses at 16.2 us | `link_rx_lane` pulsed on every bad character while synchronizing | one pulse a bad frame of a locked lane |
| every host run | SDRAM commands at 0.11 us | the command cells start at 0, which is LOAD MODE | `sdram_clk` held low until three clocks after reset |
| host_coef | tRFC 70.0 < 70.0 ns | 7 clocks of a 50 ppm fast clock | one clock of margin on tRCD, tRP and tRFC |
| host_trace, host_resets | trig_in and port-stop captures never triggered | the scripts triggered before the first record of the capture | every trigger waits a symbol after its arm |

Not checked: 256 trace words of `host_trace` and 640 of `host_resets` whose symbols fell in a reset window, the version bits of idle frames, writes aimed at the first clock after a reset, and the Murphi case of an old response still in flight when a new program starts.
