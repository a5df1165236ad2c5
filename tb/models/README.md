# Board models

The top-level testbench puts three behavioural models on the board pins of `diabase_fdx_top`: an SDR SDRAM on `sdram_*`, the management side of the Ethernet PHY on `eth_mdc`, `eth_mdio` and `eth_rst_n`, and a host behind the PHY on the RGMII pins and `trig_in`. Each model checks the protocol that it sees, counts its violations in a public `errors` counter and prints one line per violation. A unit testbench can instantiate any of them alone. They need Verilator 5 with `--timing`, because they keep sparse state in associative arrays, which Icarus Verilog 13 does not support.

## SDRAM

`sdram_model` is a 256 Mbit x32 SDR SDRAM with 4 banks of 4,096 rows and 512 columns. It samples its pins on the rising edge of `clk` and keeps written words in an associative array keyed by `{bank, row, column}`, which is also the word address that `peek` and `poke` take. The mode register sets CAS latency 2 or 3, burst lengths 1, 2, 4, 8 and full page, sequential or interleaved order and single-location writes. BURST TERMINATE, a new READ or WRITE and PRECHARGE end a burst as in a data sheet. Write DQM masks bytes at the data edge. Read DQM has a latency of two clocks and leaves the masked bytes floating. Auto precharge closes the bank one clock after the last read word or `T_WR_CLOCKS` after the last write word.

Read data for edge e is driven from `T_AC_NS` after edge e - 1 until `T_OH_NS` after edge e, and is X between the hold of one word and the access of the next. `BOARD_NS` adds the output and board delays, so the data appears where the controller's capture flop sees it. The top-level testbench sets it to 3.4 ns (clock out 1.0, board 0.7 each way, input 1.0).

| Figure | Value | Source |
|---|---|---|
| CAS latency | 2 (3 accepted) | specification, trace |
| tRCD, tRP | 20 ns | specification, trace |
| tWR | 2 clocks | specification, trace |
| tRFC | 70 ns | specification, trace |
| refresh interval | 15.625 us (4,096 in 64 ms) | specification, trace |
| tAC, tOH | 6.0 ns, 3.0 ns | specification, Interface timing, SDRAM read path |
| board delay | 3.4 ns | specification, Interface timing, SDRAM read path |
| tRAS | 42 ns min, 100 us max | generic data sheet |
| tRC | 60 ns | generic data sheet |
| tRRD | 12 ns | generic data sheet |
| tMRD | 2 clocks | generic data sheet |
| power-up wait | 100 us | generic data sheet |

Timing is checked in picoseconds against the figures in nanoseconds, with 1 ps of slack for the rounding of the clock models, and in clocks for tWR and tMRD.

These violations count as errors:

- a command other than NOP or COMMAND INHIBIT before `clk` has run for 100 us with CKE high,
- AUTO REFRESH or LOAD MODE before PRECHARGE ALL, LOAD MODE before two AUTO REFRESH commands, ACTIVE before the mode register is loaded,
- tRCD, tRP, tRAS (minimum and maximum), tRC, tRRD, tWR, tRFC and tMRD,
- AUTO REFRESH or LOAD MODE with a bank open, a reserved burst length, CAS latency or operating mode,
- READ or WRITE to a bank that is not active, or with A9 or A11 set (a column at or above 512), ACTIVE to an open bank,
- a missed refresh (rule below),
- an unknown level on CKE, CS#, RAS#, CAS# or WE# once initialized, an unknown address with a command, an unknown DQM with write data,
- the controller driving `dq` while the model drives read data.

CKE low after initialization is taken as power-down: commands are ignored and the refresh rule keeps running.

The refresh rule starts at the LOAD MODE that ends the initialization. With P postponed refreshes allowed (`postpone`, parameter `REFRESH_POSTPONE`), two consecutive AUTO REFRESH commands must be at most (P + 1) x 15.625 us apart, and refresh number k after the start must come within (k + P) x 15.625 us of it. With P = 0 this is a refresh at least every 15.625 us. Extra refreshes count ahead. After a miss the model reports once and restarts the rule at the next refresh. The top-level testbench uses P = 8 (`+sdram_postpone=N` changes it). Eight cover one re-initialization of the controller after an SDRAM reset, about seven intervals with the short init wait, while a controller whose average interval is too long still fails once it owes more than eight.

Contention is found by comparing the bus with the driven word 1 ps after the model starts driving and at every later bus change. Verilator resolves two drivers as an OR, so the check sees the controller only where it drives a 1 against a 0 of the model.

`report()` prints the statistics and, when `log_file` is open, writes them to `host.log`. They are also public variables: `words_written`, `words_read` (words with at least one byte unmasked), `refreshes`, `first_write` and `last_write` (ps), and `window_words`, the written words per 1 us window, indexed by the window's start in us. `report(1)` adds one line per window.

## PHY management

`mdio_phy_model` answers Clause 22 frames at `PHY_ADDRESS` and ignores frames to other addresses. It samples MDIO on the rising edge of MDC and drives read data `OUTPUT_NS` (100 ns) after it.

| Register | Reset | Behaviour |
|---|---|---|
| 0 control | 0x1140 | [15] resets the registers, [12] auto-negotiation enable, [9] restart (self-clearing) |
| 1 status | 0x7909 | [2] link up and [5] negotiation complete once the link is up, 0x792d |
| 2, 3 identifier | 0x0000, 0xfd10 | the model's own value, no vendor |
| 4 advertisement | 0x01e1 | read and write |
| 9 1000BASE-T control | 0x0300 | read and write, [9] advertises 1000BASE-T full duplex |
| 10 1000BASE-T status | 0x0000 | 0x3800 once the link is up (receivers OK, partner 1000BASE-T full duplex) |

The link comes up `LINK_US` after a write to register 0 with [12] and [9] set, provided register 9 [9] is set at that time. `rst_n` low resets the registers, takes the link down and ends any frame in progress.

Errors are a preamble under 32 ones, a start field other than 01, an opcode other than 01 or 10, a write turnaround other than 10, a frame that starts while `rst_n` is low or within `WAKE_US` of its rise, MDC faster than 2.5 MHz (period under 400 ns, less an allowance of 200 ppm for the oscillator offsets of the testbench), MDC high or low under 160 ns, MDIO setup or hold under 10 ns, and a read bit that differs on the bus from the one the model drives. The top-level testbench pulls MDIO up, sets `WAKE_US` to half of the design's PHY wake time and `LINK_US` to 10 us.

## Host

`rgmii_host_model` drives `eth_rxc` at 125 MHz with its own frequency offset (`ppm`) on an absolute time base, and changes RXD and RX_CTL midway between the clock edges, as a PHY with its internal receive delay does. Each clock carries a byte, the low nibble with RX_DV at the rising edge and the high nibble with RX_DV xor RX_ER at the falling edge. Idle clocks carry the in-band status 0xd. A frame goes out with seven preamble bytes, the SFD, padding to 60 bytes, the FCS and a 12-byte gap.

| Item | Host | Device |
|---|---|---|
| MAC | 02:00:00:00:00:10 | learnt from the ARP reply, 02:00:00:00:fd:01 before it |
| IPv4 | 192.168.1.10 | 192.168.1.50 |
| UDP port | 50000 | 4660 |

The model samples `eth_txd` and `eth_tx_ctl` on both edges of `eth_txc`, which the design places in the middle of its data. Every received frame is checked for seven bytes of 0x55 and the SFD, no TX_ER inside the frame, at least 64 bytes, the FCS, the host as destination and, once learnt, the device as source, and an EtherType of ARP or IPv4. An ARP frame must be a reply with the device's MAC and IP as sender and the host's as target. An IPv4 frame must have version 4 and IHL 5, a total length that fits the frame, a correct header checksum, no fragmentation, a nonzero TTL, protocol UDP and the device and host addresses. The UDP ports must be 4660 and 50000, the UDP length must equal the IPv4 length less 20, and a nonzero UDP checksum must be correct. The response must be 12 bytes plus whole words, and only an OK status may carry words.

The host script (`+host=<path>`) is run line by line with one request outstanding. A request is resent unchanged when no response with its session and sequence number arrives within the time-out (`+host_timeout_us`, default 200), at most 20 times. Numbers with `0x` are hexadecimal and others decimal, session identifiers are always hexadecimal, and text after `#` is ignored.

| Command | Action |
|---|---|
| `at <us>` | wait until that simulation time |
| `wait <us>` | wait that long |
| `arp [label]` | ARP request for 192.168.1.50, resent until a reply arrives |
| `session <hex32>` | new session identifier, next sequence number 0 |
| `read <addr> <count> [label]` | READ under the next sequence number |
| `write <addr> <data> [label]` | WRITE under the next sequence number |
| `raw <session> <seq> <op> <count> <addr> [data] [label]` | those fields once, no resend, wait up to the time-out |
| `lose` | the next request frame is not delivered |
| `duplicate` | the next request frame is delivered twice |
| `corrupt` | the next frame goes out with one FCS bit flipped |
| `bad <kind> [label]` | one READ of ID under the current session and sequence number, with one field spoiled, sent once without waiting: `ethertype` (0x86dd), `mac` (another unicast destination), `ihl` (6), `fragment` (MF set), `protocol` (6), `ip` (another destination), `port` (4661), `checksum` (IPv4 header checksum wrong), `ip_length` (total length 40 past the frame), `udp_length` (4 past the packet), or `arp`, an ARP request for 192.168.1.51. The IPv4 header checksum is made again after the change except for `checksum` |
| `trig <0 or 1>` | drive `trig_in` |
| `poll <addr> <mask> <value> <timeout_us> [label]` | READ of one word, 2 us apart, until (word & mask) == value |
| `mark <text>` | copy the text into the log |

In `raw`, the sixth field is data when it begins with a digit, so a label there must begin with a letter.

The co-simulation bridge of `tb_top` uses the same frames for a host program on a UDP socket. It hands each request payload to `send_payload`, which sends it as a UDP frame from the host's address, and with `forward` set the model queues the UDP payload of every frame that passes the Ethernet, IPv4 and UDP checks (`forward_bytes`, `forward_lengths`) for the bridge to send back.

## Log

With `+host`, the testbench writes `host.log` into the run directory (`+out=`), one line per event. Times are in ps, words, addresses, data and sessions in hexadecimal, other numbers in decimal, and a missing label is `-`.

| Line | Written |
|---|---|
| `req <ps> <session> <seq> <op> <count> <addr> <data> <label>` | at every transmission, resends included |
| `rsp <ps> <session> <seq> <op> <status> <addr> <nwords> <w0> ... <label>` | for every response, with `-` when it matches no open request |
| `timeout <ps> <label>` | a request or ARP not answered in time, or a poll that ran out |
| `bad <ps> <kind> <session> <seq> <label>` | a spoiled frame from `bad` |
| `arp <ps> <mac>` | an ARP reply |
| `error <ps> <text>` | a framing, checksum, FCS or field error, or a script that did not finish |
| `mark <ps> <text>` | `mark` commands and `end of script` |
| `mdio <ps> <write or read> <phy> <reg> <value>` | every frame addressed to the PHY |
| `mdio <ps> link up`, `mdio <ps> ERROR <text>`, `mdio <ps> errors ...` | link, violations and the final counts |
| `sdram <ps> initialized CL <n> BL <n>` | the LOAD MODE that ends the initialization |
| `sdram <ps> ERROR <text>` | every violation |
| `sdram <ps> errors <n> written <n> read <n> refreshes <n>` | statistics at the end of the run |
| `sdram <ps> first_write <ps> last_write <ps> mean <MB/s> MB/s peak <n> words in the 1 us window at <us> us` | statistics at the end of the run |

At the end of every run, with or without a host script, the testbench prints the three reports and `MODELS sdram <n> mdio <n> host <n>` to the simulation log and writes `models <ps> <sdram> <mdio> <host>` into `input.txt`. When any count is nonzero it also prints `MODEL ERRORS <n>, the board models saw protocol or timing violations`, and the run must fail on it. The simulation still ends with `$finish`, because `$fatal` would skip the final blocks that close the lane logs. A host script that has not reached its last line when the run ends counts as a host error.

The design's flops start with random values in Verilator, where the device's global set and reset would clear them, so the testbench clears `enabled` in all three models until the board reset `rst_n` is first released. Until then the models ignore their input pins. Without `+host` the host model only runs the receive clock and sends nothing, the PHY model answers whatever MDIO frames the design sends, and the SDRAM model checks nothing until CKE rises. The existing scenarios therefore run as before, and the PHY and SDRAM checks apply to them as soon as the design drives those pins.

## Self test

`tb/models/selftest/run.sh` builds one small testbench per model in `build/models/selftest/` and runs each once cleanly and once per planted fault. A clean run must end with no model error and no data mismatch, and a faulty one must report at least one error whose line matches the fault. The script exits with status 1 on any failure, on a crash, on a missing result line or when Verilator is missing.

| Model | Clean run | Planted faults |
|---|---|---|
| SDRAM | initialization, BL 8, 4, 2 and full page, CL 2 and 3, wrap, interleaved order, write and read DQM, auto precharge, single-location writes, BURST TERMINATE, refreshes on time, and one postponed refresh with P = 1 | command 50 us after CKE rose, ACTIVE before LOAD MODE, READ one clock after ACTIVE (tRCD), ACTIVE one clock after PRECHARGE (tRP), PRECHARGE 30 ns after ACTIVE (tRAS), a bank open for 100 us, ACTIVE 50 ns after ACTIVE (tRC), PRECHARGE one clock after a write (tWR), two refreshes 40 ns apart (tRFC), ACTIVE one clock after LOAD MODE (tMRD), no refresh for 16 us, a refresh 32 us late with P = 1, READ to an idle bank, ACTIVE to an open bank, column 512, the bus driven during read data |
| PHY | register reset values, set-up writes, link down while only 1000BASE-T half duplex is advertised, link up after the restart, a frame to another address | MDC at 5 MHz, start field 00, 16-bit preamble, write turnaround 11, opcode 11, a frame with `rst_n` low, a glitch 5 ns after MDC rose |
| Host | a script with every command against a small responder that keeps the session rules, at +100 ppm | one response with a flipped FCS bit, a 6-byte preamble, a wrong IPv4 header checksum, UDP source port 4661, a UDP length 4 too long, an ARP reply with the wrong sender IP, EtherType 0x0807 |

The clean host run also checks the log: the ARP reply, a time-out after `lose` and after `corrupt`, the replayed response after `duplicate` logged with `-`, the written value read back, the poll, STALE for a sequence number out of step and a second session.

## Limits

- Verilator is a two-state simulator, so the checks for unknown levels on the SDRAM pins and on MDIO cannot fire in these runs, and Icarus Verilog cannot run the models. The checks are in place for a four-state simulator that supports associative arrays.
- Contention on `dq` is missed where the controller drives the same bits as the model or only zeros against its ones.
- The SDRAM model checks no setup or hold time on its pins, and it does not model self refresh, the tHZ and tLZ of the output buffers or the exact start of an auto precharge.
- The PHY model keeps register 1 bit 2 as the current link state, without the latching-low behaviour of a real PHY.
- The host model's responder in the self test shares the CRC and checksum functions of the model, and the CRC is checked against the standard check value of "123456789" only.
