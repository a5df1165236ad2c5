# Host program tests

The tests drive `fdxhost` in process (`fdxhost.cli.main` and `fdxhost.protocol.Device`) against a stand-in device, `standin.py`. The stand-in is a UDP server on 127.0.0.1 in a thread of the test process. It answers by the interface's Host protocol and keeps its own model of the registers, the two coefficient banks and the trace unit. Its register table is parsed from the interface's Register map, so names, addresses, domains and reset values are not typed in twice.

The stand-in has no clock of its own. Every executed request moves the symbol count on by `symbols_per_request` (1 by default), and the trace unit writes one record a symbol while armed. A capture therefore progresses with the program's polls, and every fault is keyed by request or by read count, never by time. The buffer is small (TRACE_RECORDS = 8) so that a capture wraps within a few requests. Each trace word is a function of its symbol, port, taps and position, and each coefficient word a function of its set, port, source, tone and part, so a test can check every saved word against the label the program gave it.

The resets of the trace unit follow the interface's Trace readout. An SDRAM SOFT_RESET empties the buffer and sets TRACE_STATUS [3] whether the capture is running, stopped or idle, and it stops a running capture. A core reset stops a running capture with [2] and leaves the tone words of record L reading 0, as if the write FIFOs had lost them. A core reset of a stopped capture changes nothing in the trace unit.

Every datagram goes into `requests` with its parsed fields, time of receipt, outcome (executed, replayed, stale, dropped, short), status and the responses sent. Executed writes also go into `writes`. The tests read these logs to check, for example, that a resend is byte-identical or that HOLD was written back to its old value.

## Faults

A fault is set with `device.on(match, before=..., fate=..., skip=n, times=n)`. By default it applies only to requests that the device would execute, so a resend does not count as a new match.

| Fate | Effect |
|---|---|
| `drop_request` | the datagram is dropped before execution |
| `drop_response` | executed, no response sent |
| `duplicate` | the response is sent twice |
| `delay` | the response is held and sent when the next datagram (the resend) arrives |
| `inject` | datagrams with a wrong session, sequence, opcode or address, a short READ answer, and the right answer from 127.0.0.2 and from another UDP port go out ahead of the response |
| `in_reset`, `in_reset_applied` | IN_RESET without executing, or after executing |
| `busy`, `bad_address`, `bad_request` | that status instead of executing |

The `before` actions are plain methods of the stand-in: `device_reset` (the session is forgotten, as after an eth reset or reload), `power_on`, `foreign_request` (another program's sequence 0 takes the session), `foreign_rearm`, `late_copy`, `request_swap` (deferred under HOLD), `make_ready`, `swap`, `start_writing`, `coef_clear`, `core_reset`, `soft_reset`, `trigger_input`, `set_in_reset` and `interrupt` (KeyboardInterrupt in the main thread).

## Wrong programs

`wrong_programs.py` holds one patch of the program a wrong behaviour, applied in process: a received datagram bent before the program sees it, a method of `Device` wrapped, or a function of `coef`, `trace`, `settings` or `suppression` replaced by a faulty copy. `CAUGHT_BY` lists the tests that each one must fail. `test_wrong_programs.py` runs every patch in three worker processes and fails unless each listed test fails, and it also fails if any program test is listed under no patch. The stand-in's own tests and the register-map checker's doctored-table tests carry their own bad inputs and are not listed.

```
python3 -m pytest -q tests/host          # everything, about 30 s on a loaded machine
python3 tests/host/wrong_programs.py     # the table of patch, outcome and test
python3 tests/host/request_time.py       # time per READ
```

## Results

Against fdxhost at 3fe4bad, `python3 -m pytest -q tests/host` passes all 147 tests in 27 s (load average about 5 on 15 cores). There are no known misses. The two earlier misses pass now. `test_suppression_refuses_archive[no_record_ran]` was fixed in the program, and `test_readout_discarded_when_state_changes[sdram_reset]` passes because TRACE_STATUS [3] now shows an SDRAM reset of a stopped capture.

## Time per request

`python3 tests/host/request_time.py` (2,000 READs each, stand-in in its own process, commit c8d2307, five runs at load average 18 to 29 on 15 cores):

| READ | Round trip (median) | Stand-in (median) | Program processor time (mean) |
|---|---|---|---|
| 256 words | 740 to 957 us | 720 to 858 us | 80 to 111 us |
| 1 word | 61 to 102 us | 42 to 73 us | 34 to 60 us |

The stand-in is Python and dominates the round trip, so the round trip says nothing about the board. The program's processor time per request is its own figure. The wall-clock remainder (round trip less the stand-in's handling) also holds the loopback path and the wake-up of the test process, and on this loaded machine it swung between 7 and 140 us from run to run. None of these figures was taken on an idle machine.

## Not covered

- The stand-in does not model ETH_DROPPED, ARP, frame errors or the 1 us length of a soft reset, and a domain is in reset only when a test says so.
- Output formats of `status`, `get` and `suppression` are checked loosely: a register's line starts with its name, and a value counts as shown when it appears as a whole hex or decimal token.
- `Device.stats` is not checked, because its keys are not specified.
- The tests run the program against this stand-in only. Runs against the RTL belong to the co-simulation.
