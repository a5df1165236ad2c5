# Murphi runs of the handover and host protocols

We model-checked the two protocols whose ordering is the job of their units before their RTL: the coefficient handover in `coef_ctrl` and the host request engine in `eth_host`. Both models are at the smallest size at which requests collide. Every run below is made by `model/murphi/run.sh`, which compiles each model with `cc -O2 -mcx16 ... -lpthread`, allows 5 minutes a run and fails on any error, time-out or undecided result. A variant flag in each model brings back one fault, and the script fails unless that run reports its counterexample.

Command and machine: `bash model/murphi/run.sh` with Rumur v2025.02.02 (Debian package `rumur`), 15 threads for the full runs and one thread for the counterexample runs.

## Liveness of the count run

The count run lost its liveness pass when the change decision was added, because the pass did not finish within five minutes. A third handover run, `COUNT_RUN` with `LIVE_RUN`, gives it back. It keeps the rules of the count run and cuts its environment until Rumur's liveness pass fits in the 300 s limit.

Rumur marks a state as live during the search when it meets the property, together with the chain of states through which the search first reached it. Every other state is proved afterwards in sweeps over the whole state table on one thread, and a sweep proves only the states that have a successor proved already. In the full count run a swap takes place in about one state of a hundred, and only 81,537 of its 6,877,672 states were proved during the search, and the sweeps then proved about 900 states a second. At that rate the pass would take hours.

The live run differs from the count run in these points:
- HOLD is never written, so it stays clear,
- a core reset reaches the pipeline, the training run and the denoiser in the same step, with no clock edge in between. The swap request stays outside the reset and is cleared on the next edge as before,
- it checks two liveness properties, "a swap can always follow" and "port 0 can always reach s_p >= 2 again". The second says that after any restart, a change restart included, the port can get back to a shift at which the detector decides.

Everything else of the count run stays in: three store stages and the sum stage, the decision clock, the free change decision, COEF_CLEAR in any clock, the stop of the stream and the silence restart, drops of port 0, counts to 3 and change counts to 1. The live run therefore leaves out, besides what the count run leaves out:
- HOLD, whose liveness the host run proves with the host setting and clearing it,
- the skew of a core reset between the async groups, which the count run checks for safety and the host run for liveness.

We cut the count run in these steps, one thread for the liveness pass and at a load average of 30 to 70 from other jobs:

| Count run setting, liveness on | States | Liveness constraints left after the search | Time |
|---|---|---|---|
| as in the count run (three threads) | 6,877,672 | 6,796,135 | stopped at 235 s, 57 s into the pass |
| no HOLD writes, no COEF_CLEAR (two threads) | about 3,350,000 | 3,308,542 | stopped 148 s into the pass |
| no HOLD writes, no COEF_CLEAR, no stop or silence | more than 2,190,000 | not reached | stopped at 149 s in the search |
| no HOLD writes, no COEF_CLEAR, no core reset | 671,151 | 661,682 | 146 s |
| no HOLD writes, no COEF_CLEAR, reset in one step | 695,565 | 685,391 | 89 s |
| no HOLD writes, reset in one step | 710,694 | 700,895 | 112 s |
| as above, with the second property | 710,694 | 1,375,695 | 172 s |
| `LIVE_RUN` (final, three threads for the search) | 711,054 | 1,374,125 | 108 s |

The core reset with its skew is what the pass cannot carry. Taking the reset in one step keeps its restarts and the cleared store pipeline, set_done and denoiser, and costs 24,000 states. The last row differs from the one before it in the swap request, which the step before cleared at once with the reset.

To see the liveness pass fail, we ran copies of the live run with one fault each (one thread). Both add a flop outside every reset that a COEF_CLEAR in the clock of a change sets, so the fault is reached only through the cover "COEF_CLEAR in the clock of a change" and every cover is still hit. A flop that then blocks the denoiser start gave both liveness properties violated (712,224 states, 161 s). A flop that keeps the change of port 0 set, so that port restarts in every clock while swaps go on, gave "port 0 can always reach s_p >= 2 again" violated and no other error (793,170 states, 231 s).

Command: `taskset -c 0-3 bash model/murphi/run.sh build/murphi-live` on the working tree of this change, Rumur v2025.02.02, all runs on four cores beside other jobs, load average 13 to 56 (one-minute figures taken every 15 s). Whole script 610 s. The limit is 300 s a run.

| Run | Result | States | Time |
|---|---|---|---|
| `handover` | no error, 6 covers hit, liveness proved | 2,323,242 | 275 s |
| `handover` ASYNC_SWAP_REQUEST | invariant "one bank select for every port" failed | 50,657 | 1 s |
| `handover` TRAIN_ANY_PORTS | invariant "no READY set from a run with a port down" failed | 11,416 | 0 s |
| `handover` HOLD_IN_RESET | assertion "swap under hold" | 91,608 | 4 s |
| `handover` SHORT_GAP | invariant "subtractor bank never being written" failed | 43,925 | 1 s |
| `handover` COUNT_RUN | no error, 14 covers hit, no liveness pass | 6,877,672 | 142 s |
| `handover` COUNT_RUN, LIVE_RUN | no error, 11 covers hit, both liveness properties proved | 711,054 | 98 s |
| `handover` COUNT_RUN, EARLY_SET_DONE | invariant "READY only after the decision of its set" failed | 992 | 0 s |
| `handover` COUNT_RUN, LATCH_CLEAR_WINS | invariant "update count follows the restarts" failed | 16,323 | 1 s |
| `handover` COUNT_RUN, SILENCE_UNFLAGGED | invariant "update count follows the restarts" failed | 14,618 | 0 s |
| `handover` COUNT_RUN, DECISION_AFTER_READY | invariant "update count follows the restarts" failed | 606,741 | 34 s |
| `host` | no error, 5 covers hit, liveness proved | 849,112 | 19 s |
| `host` NO_SESSION | assertion "host accepted the response of another request" | 100 | 0 s |
| `host` NO_SESSION, QUIET_RESTART | same assertion | 371 | 0 s |
| `host` EXECUTE_ANY_NEW | assertion "write applied out of order or twice" | 439 | 0 s |

```
PASS handover_NONE: 2323242 states, 11626287 rules fired in 275 s
PASS handover_COUNT_RUN: 6877672 states, 32198147 rules fired in 142 s
PASS handover_COUNT_RUN_LIVE_RUN: 711054 states, 4151649 rules fired in 98 s
all model runs as expected
```

The live run searched its states in 17 s and spent 81 s in the liveness pass, so it keeps about 200 s to its limit. It takes as hit the two host covers, the two covers that need HOLD and "core reset with a store in flight", which its one-step reset cannot reach and the count run does. Every other run gave the states of the channel-change runs below, so moving the reset steps into procedures changed nothing there. The host readback run took 275 s, the closest of any run to its limit, because its own liveness pass is single-threaded as well and the four cores were shared with other jobs. The faulty copies above were not added to the script, because each takes as long as the live run itself.

A second run of the script on the committed model (`taskset -c 0-3 bash model/murphi/run.sh build/murphi-c8705fd` at c8705fd), on the same four cores at a load average of 13 to 28, gave the same states and counterexamples in 510 s: 215 s for the host readback run, 109 s for the count run and 91 s for the live run (12 s of search, 79 s of liveness pass). To see whether the second liveness property slows the other runs, we built the host readback run of 7f83d68 and of c8705fd with one thread and ran them side by side: both took 313 s of CPU (313.5 and 312.8 s) for the same 2,323,242 states. With one thread that run would miss its limit, so it depends on the search threads.

## Channel-change restart

The count run now carries the change decision of `coef_ctrl` at its clock. The store pipeline has one more stage for the change sums, so `store_busy` covers one clock after the last store, and `set_stored` falls in clock 7 of the last write (clock numbers of the specification's Averaged store table). The decision of each port is a free choice, allowed only when the run latched s_p >= 2. It is registered at the end of clock 7 in `change` and `set_decided`, both outside the asynchronous reset and cleared in every clock of it. In clock 8 `change` restarts its port and increments CHANGE_COUNT unless COEF_CLEAR comes in that clock, and READY sets from `set_decided`. The reset, COEF_CLEAR, HOLD, silence and lane-loss restarts still fall in any clock.

The new checks are:
- the ghost chain of update counts drops a set in the clock of its change decision, so the swap of a changed set must count 0 and the next set must be taken whole (the existing invariant "update count follows the restarts" and assertion "set averaged onto a restarted or broken set"),
- CHANGE_COUNT equals the decisions registered, less those cancelled by a clear in the counting clock (invariant "change count follows the decisions"),
- READY is never set before the decision of its set is formed (invariant "READY only after the decision of its set"),
- a change is decided only from a whole set with no word left in the store or sum stages (assertion "change decided before the set was stored and summed").

The variant DECISION_AFTER_READY sets READY from `set_stored` as in release 1.1 and registers the decision one clock later, as a registered compare would. Its counterexample takes four runs after power-on. Swaps 1 to 3 give port 0 the counts 1, 2 and 3, so run 4 latches s_p = 2, and its set shows a change. The stream stops after the run, so the swap needs no gap. The model takes clocks 2 to 4 of the store pipeline as one, and the table gives the design's clocks:

| Clock | Event |
|---|---|
| 0 | last denoiser write on the bus |
| 5 | last store into the shadow bank |
| 6 | last word in the sum stage, `store_busy` high |
| 7 | `set_stored`, the compare finds a change on port 0 |
| 8 | READY seen, compare result registered |
| 9 | `swap_request` high, `change[0]` high, restart flag of port 0 still clear |
| 10 | swap done, UPDATE_COUNT_A reads n + 1 (4 in the design, the model's count saturates at 3), the restart flag is set |

The count must read 0. Because the restart flag is set on the swap edge, which counts as after the swap, the next set is still taken whole, so this schedule shows the wrong count and not yet a stale A. A decision late enough to fall after the next latch would also let that set average onto the changed A. In the design READY is seen in clock 9, together with the flag, and the earliest swap is at the end of clock 10. A directed `coef_ctrl_tb` case with this schedule should read UPDATE_COUNT_A 0 after the swap and fail on a copy with the decision a clock late.

The new invariant on READY fires first in EARLY_SET_DONE, where READY rises before the set is stored, so the script now requires that message for it. The store that lands after the swap, which the tests of that counterexample cover, is no longer the reported failure.

To see the other new checks fail, we ran copies of the count run with one fault each (one thread). Letting an increment of CHANGE_COUNT win over a clear in the same clock gave "change count follows the decisions" (515,218 states, 38 s). A `store_busy` that misses the sum stage gave "change decided before the set was stored and summed" (429,527 states, 36 s).

Command: `bash model/murphi/run.sh build/murphi-chg` on the working tree of this change, Rumur v2025.02.02, whole script 6 min 18 s at a load of about 30 from other jobs.

| Run | Result | States | Time |
|---|---|---|---|
| `handover` | no error, 6 covers hit, liveness proved | 2,323,242 | 241 s |
| `handover` ASYNC_SWAP_REQUEST | invariant "one bank select for every port" failed | 50,657 | 3 s |
| `handover` TRAIN_ANY_PORTS | invariant "no READY set from a run with a port down" failed | 11,416 | 0 s |
| `handover` HOLD_IN_RESET | assertion "swap under hold" | 91,608 | 4 s |
| `handover` SHORT_GAP | invariant "subtractor bank never being written" failed | 43,925 | 1 s |
| `handover` COUNT_RUN | no error, 14 covers hit, no liveness pass | 6,877,672 | 54 s |
| `handover` COUNT_RUN, EARLY_SET_DONE | invariant "READY only after the decision of its set" failed | 992 | 1 s |
| `handover` COUNT_RUN, LATCH_CLEAR_WINS | invariant "update count follows the restarts" failed | 16,323 | 1 s |
| `handover` COUNT_RUN, SILENCE_UNFLAGGED | invariant "update count follows the restarts" failed | 14,618 | 0 s |
| `handover` COUNT_RUN, DECISION_AFTER_READY | invariant "update count follows the restarts" failed | 606,741 | 36 s |
| `host` | no error, 5 covers hit, liveness proved | 849,112 | 16 s |
| `host` NO_SESSION | assertion "host accepted the response of another request" | 100 | 0 s |
| `host` NO_SESSION, QUIET_RESTART | same assertion | 371 | 0 s |
| `host` EXECUTE_ANY_NEW | assertion "write applied out of order or twice" | 439 | 0 s |

```
PASS handover_NONE: 2323242 states, 11626287 rules fired in 241 s
PASS handover_COUNT_RUN: 6877672 states, 32198147 rules fired in 54 s
PASS handover_COUNT_RUN_DECISION_AFTER_READY: counterexample "invariant "update count follows the restarts" failed", 606741 states, 2669681 rules fired in 36 s
all model runs as expected
```

The new covers of the count run are a change restarting a port, the swap of a changed set, COEF_CLEAR in the clock of a change and a counted change. The host run takes READY from `set_stored`, because the decision clock, like a deeper store pipeline, only moves READY later there, so its states are those of release 1.1. Its time grew with the load of the machine, not the model, and it is the run closest to the limit.

The first count run with the change did not finish. We cut it down in these steps, each measured with a shorter limit beside other jobs:

| Count run setting | States | Time |
|---|---|---|
| changes on both ports, counts to 3, change counts to 2, four versions | more than 30,000,000 | stopped at 600 s |
| changes on port 0 only, three versions, writes back to back, change counts to 2 | 10,205,812 | 241 s at 7 threads, liveness off |
| as above, change counts to 1 (final) | 6,877,672 | 196 s at 7 threads, 54 s in the script |
| with the liveness pass | about 7,000,000 | stopped at 420 s, liveness unfinished |

The count run leaves out, besides what is listed under Averaging change:
- liveness, which the live run proves under the reductions above and the host run with HOLD and the reset skew,
- a change on port 1, which acts on the counts like a change on port 0,
- CHANGE_COUNT above 1, so a change counted twice is left to the unit testbench,
- the held values CHANGE_DIST, CHANGE_NOISE and CHANGE_REF, the threshold and the sums themselves (a sum cut by the reset is taken as 0, which never passes the threshold),
- a stall between the denoiser's writes (the two writes are back to back in the count run),
- a version count above 3 in the count run, which still tells the current set from the two before it.

A decision registered in the last clock before `coef_ctrl` sees a core reset still increments CHANGE_COUNT in the first clock of the reset. The set is then discarded, so the count includes a change of a set that was never used. The model allows this, because the sums were whole.

## Release 1.1 results

`make model` on a clean clone of bf1f988 (the model of ca8f397), Rumur v2025.02.02, 15 threads for the full runs and one for the counterexample runs, whole script 5 min 30 s beside a netlist build that took the other cores.

| Run | Result | States | Time |
|---|---|---|---|
| `handover` | no error, 6 covers hit, liveness proved | 2,323,242 | 148 s |
| `handover` ASYNC_SWAP_REQUEST | invariant "one bank select for every port" failed | 50,657 | 1 s |
| `handover` TRAIN_ANY_PORTS | invariant "no READY set from a run with a port down" failed | 11,416 | 0 s |
| `handover` HOLD_IN_RESET | assertion "swap under hold" | 91,608 | 2 s |
| `handover` SHORT_GAP | invariant "subtractor bank never being written" failed | 43,925 | 1 s |
| `handover` COUNT_RUN | no error, 10 covers hit, liveness proved | 1,811,560 | 140 s |
| `handover` COUNT_RUN, EARLY_SET_DONE | invariant "active bank holds the current set" failed | 2,328 | 0 s |
| `handover` COUNT_RUN, LATCH_CLEAR_WINS | invariant "update count follows the restarts" failed | 17,750 | 1 s |
| `handover` COUNT_RUN, SILENCE_UNFLAGGED | invariant "update count follows the restarts" failed | 14,984 | 0 s |
| `host` | no error, 5 covers hit, liveness proved | 849,112 | 19 s |
| `host` NO_SESSION | assertion "host accepted the response of another request" | 100 | 0 s |
| `host` NO_SESSION, QUIET_RESTART | same assertion | 371 | 0 s |
| `host` EXECUTE_ANY_NEW | assertion "write applied out of order or twice" | 439 | 0 s |

```
PASS handover_NONE: 2323242 states, 11626287 rules fired in 148 s
PASS handover_COUNT_RUN: 1811560 states, 9040317 rules fired in 140 s
PASS handover_COUNT_RUN_SILENCE_UNFLAGGED: counterexample "invariant "update count follows the restarts" failed", 14984 states, 57732 rules fired in 0 s
PASS host_NONE: 849112 states, 7314230 rules fired in 19 s
all model runs as expected
```

The release run of 6d4d9fa gave the same states and counterexamples (whole script 339 s, the handover runs 129 s and 172 s beside the four seeds). The release run of d114e12, before the silence rule, gave the same default and host runs and 1,235,118 states for the count run (37 s), with the nine faulty variants as before.

Each configuration counts the covers of the other as hit, so the table gives the covers that its run reached. The count run reached an averaged set, a saturated count, a restart on the latch clock, a swap after a restart since the latch, a core reset under HOLD with a READY set and a core reset with a store in flight.

To see the new checks fail, we ran copies of the count run with one fault each. Letting the latch ignore the restart flag gave "set averaged onto a restarted or broken set". Reading port B from the shadow bank gave "averaging read a word outside the active set". Always using n + 1 at the swap, clearing the counts in the core reset, and counting a restart in the swap clock before the swap each gave "update count follows the restarts". A store-busy signal that misses the first store stage gave "active bank holds the current set". A copy of the script with a 20 s limit, a flag it cannot set, a faulty count model and a host model that does not compile reported a time-out, the missing flag, the failing count run and four unbuilt verifiers, and it exited with status 1.

## Counterexamples of the averaging change

**READY with a store in flight (EARLY_SET_DONE).** After a two-symbol run with all ports up, the denoiser starts in the gap and writes its responses during the next symbol. It drives the last write of the last response on the bus in the last clock of the symbol and raises `set_done` with it, so READY is set on that edge. On the first gap clock the swap request is set, and on the next clock the swap register flips. The store of that last write is still in the third stage and lands one clock after the swap, so for a clock the new active bank holds a word of response 8 from two sets back. Tests: `coef_ctrl_tb` scenario `storebusy` holds `coef_store_busy` 400 clocks after `set_done` and requires READY to wait for it, with a core reset among the stores leaving the shadow EMPTY; `canceller_avg_tb` checks that `store_busy` covers every store; `tb/top scenario avg_swapreset` puts a core reset at 17 offsets around a swap after an averaged set, across the store drain, the READY wait and the swap.

**Restart lost on the latch clock (LATCH_CLEAR_WINS).** After power-on and a two-symbol run, COEF_CLEAR takes effect in `coef_ctrl` in the clock of `denoiser_start`. The latch clears the restart flags and the clear wins over the restart. The set completes and swaps, and UPDATE_COUNT_A and _B read 1 where they must read 0. The next set would be latched with s_p = 1 and averaged onto the set built before the clear. Test: `coef_ctrl_tb` scenario `clear` writes COEF_CLEAR one clock before, on and after the latch and the swap, and its per-clock reference model checks the flags, the next shifts and the counts; `tb/top scenario avg_host` writes COEF_CLEAR during a denoiser run over the host.

## Stopping stream and silence restart

The count run now lets the symbol stream stop after any symbol and come back later, and while it is stopped the silence restart of every port may come in any clock. In the RTL that restart fires only after two symbol periods without a tone 0, so the model allows it earlier than the design can, which only adds behaviour. It sets the flags like any other restart and leaves the counts to the next swap. A new cover, a silence restart while HOLD keeps a READY set, is hit. The variant SILENCE_UNFLAGGED drops the flags of that restart while the count chain still sees it, and its counterexample stops the stream after a run, restarts in the silence, swaps and reads a count of 1 where the chain says 0. `coef_ctrl_tb` scenario `silence` tests the restart at 4,608 and 4,609 clocks in the RTL, and the schedule of this counterexample: the stream stops right after the first run, so the silence restart falls between latch 1 and swap 1, which must count 0. With the silence restart taken out of the RTL's restart sources that swap counts 1 and the scenario fails.

With the stream able to stop, the shortest counterexamples of EARLY_SET_DONE and LATCH_CLEAR_WINS now stop the stream after the last training symbol, so the swap comes in the idle stream instead of a gap (18 and 22 clock edges instead of 20 and 26). The faults they show are the same as described below.

## Not checked

We did not run the host readback with averaged sets or restarts in the same run, and a drop of port 1 in the count run. A probe invariant showed that READY can rise for one clock during a core reset when the store pipeline reaches reset before `coef_ctrl` does. No swap follows, because the synchronous clear comes first, but this holds only for a reset skew of at most one clock edge.

## Averaging change

The handover model now carries the averaging read of the active bank through port B, a three-stage store pipeline between the denoiser's write bus and the shadow bank, the bank of port B latched at the denoiser start, and `set_done` held back until no store is in flight. A response is marked as being written from its write on the bus until its store lands. In the count run it also carries the restart flags, the latch at the denoiser start (a restart in that clock wins over the clear), the update counts with their swap rules, and restarts from power-on, COEF_CLEAR, the symbol tag and every clock of a core reset.

The new checks are:
- every word that the averaging reads must be a word of the set that was active at the latch (assertion "averaging read a word outside the active set"),
- a set with s_p > 0 is latched only when the active set is whole and the port has not restarted since that set's latch (assertion "set averaged onto a restarted or broken set"),
- each count equals a ghost chain of sets latched after the port's last restart, taken at the last swap and zeroed by COEF_CLEAR (invariant "update count follows the restarts").

The existing invariants on the active and subtractor banks catch a set that swaps with a store still in flight.

The first model with everything in one run did not finish. It had passed 86.5 million states after 10 minutes. The host readback and the count rules multiply each other, so we split the file into two runs. The default run keeps the host readback and takes every set whole. The `COUNT_RUN` setting keeps the restart flags and counts, writes HOLD at random and drops the readback. Rumur's liveness pass is single-threaded and took most of the time, so we cut further:

| Model setting | States | Time |
|---|---|---|
| one run with host readback and counts, both ports dropping | more than 86,500,000 | stopped at 600 s |
| counts without host readback, both ports dropping | 11,057,640 | 213 s |
| host run, per-port symbol bits, three store stages | 7,662,465 | 399 s |
| host run, one symbol bit, three store stages | 4,191,509 | 120 s |
| host run, one store stage (final) | 2,323,242 | 60 s to 69 s |
| count run, only port 0 drops (final) | 1,235,118 | 36 s to 45 s |

The model leaves out:
- the host readback together with averaging and restarts (each is checked in its own run),
- the length of the silence (the silence restart may come in any clock of a stopped stream),
- a drop of port 1 in the count run, which acts on the run like a drop of port 0,
- the value of AVG_SHIFT (it is fixed at 2 or more, so only s_p = 0, 1 or at least 2 is kept), and S = 0,
- counts above 3 (the saturation at 2^32 - 1 and the comparisons with 1, 3, 7 and so on belong to the unit test),
- the version and valid clear of COEF_CLEAR, and COEF_CLEAR during a core reset,
- more than one store stage in the host run, because with `set_done` waiting a deeper pipeline only moves READY later.

The script now compiles every verifier at once before the runs and passes `--pack-state off` to Rumur. With the compiles in sequence the whole script took 3 min 44 s. It now takes 2 min 37 s at a load of about 13. Unpacked states cut the default handover run from 91 s to 76 s.

## Release 1.0 runs

Before the averaging change the same script gave these figures (handover 1,981,903 states in 37 s, host 849,112 in 18 s, whole script 1 min 50 s at a load of about 25):

| Run | Result | States | Rules fired | Time |
|---|---|---|---|---|
| `handover` | no error, 5 covers hit, liveness proved | 1,981,903 | 10,166,953 | 37 s |
| `handover` ASYNC_SWAP_REQUEST | invariant "one bank select for every port" failed | 47,042 | 226,166 | 1 s |
| `handover` TRAIN_ANY_PORTS | invariant "no READY set from a run with a port down" failed | 11,077 | 44,549 | 0 s |
| `handover` HOLD_IN_RESET | assertion "swap under hold" | 80,337 | 372,952 | 1 s |
| `handover` SHORT_GAP | invariant "subtractor bank never being written" failed | 38,187 | 177,213 | 0 s |
| `host` | no error, 5 covers hit, liveness proved | 849,112 | 7,314,230 | 18 s |
| `host` NO_SESSION | assertion "host accepted the response of another request" | 100 | 257 | 0 s |
| `host` NO_SESSION, QUIET_RESTART | same assertion | 371 | 1,090 | 0 s |
| `host` EXECUTE_ANY_NEW | assertion "write applied out of order or twice" | 439 | 1,289 | 0 s |

The script's own lines for the two full runs:

```
PASS handover_NONE: 1981903 states, 10166953 rules fired in 37 s
PASS host_NONE: 849112 states, 7314230 rules fired in 18 s
all model runs as expected
```

The whole script took 1 min 50 s on a machine that other jobs kept at a load of about 25. An uncovered cover property counts as an error in Rumur, so every full run also shows that a swap, a port dropping during a run, a read under hold, a swap during an open host read, a reset with a READY set, a replay, a stale answer, a write into a domain in reset and a write by a restarted program all took place.

To see the script fail, we ran a copy with the time limit cut to 20 s and the TRAIN_ANY_PORTS flag disconnected from the model. It reported `FAIL handover_NONE: time-out after 20 s`, `FAIL handover_TRAIN_ANY_PORTS: time-out after 20 s` and `FAIL host_NONE: time-out after 20 s`, and it exited with status 1.

## Handover model

The model has two ports with one source each, a two-symbol training run, a 2-bit version and a symbol of three tone steps after a gap of three clocks. One rule is the core clock edge and computes every flop from the state before the edge. The denoiser's progress, the arrival of a symbol after idle and the kind of each symbol (m = 0, next m, anything else) are free choices at each edge. A port can drop or return at any time. A core reset reaches the pipeline, the training run, the denoiser and (in the variant) each port's swap request at its own time, with at most one clock edge in between. The synchronous clear of the shadow state, swap request and due flag follows on a later edge, and the release after that. The host reads the version and bank select, reads each response, and reads the version again, or sets HOLD first.

The model leaves out:
- the third port and the other eight responses, which add states but no new order of events,
- coefficient values (each response holds the version of its set, or a mark while it is being written),
- tone-level timing, the denoiser's read time and the real gap length of 256 clocks,
- the host's clear command for the swap register, port B reads and the later averaging,
- metastability beyond a flop settling to either value, and reset skew of more than one clock edge,
- version wrap inside one host read, which needs 65,536 swaps (the check is skipped after four swaps).

What we had to decide, now in the specification:
- The swap request is one flop outside the asynchronous reset. It is the only flop outside the reset that samples the subtractor's gap, and the swap register is loaded from it on the next edge, so a reset edge can move the swap by a clock but never split it.
- `gap` must fall at least two clocks before the clock that latches the bank select for tone 0, and the latch takes the bank select as it was before that edge.
- HOLD sits with the swap register outside the core reset and clears only at power-on or by a host write.
- A HOLD write is acknowledged after at least one core clock edge has sampled it, so a swap already requested has finished before the host can read the version.
- A core reset discards a READY set unless its swap request was already taken. Both outcomes are legal because the set is whole either way.
- The run rule takes the port-running bits over the whole symbol, the gap before tone 0 included.

## Host model

The model has two message slots in each direction, three session identifiers, sequence numbers modulo 3 and packets that live for at most one sequence number. Messages can be lost, duplicated and reordered in both directions. The host program sends one request at a time and resends it on a time-out. It accepts a response only if the session and sequence number match its open request. A restarted program takes a session identifier that nothing in the system still holds, which stands for a fresh random 32-bit value. The device replays its stored response when the session and sequence number both match, executes the next number of the open session or number 0 of another session, and answers everything else STALE. The target domain can be in reset, and a request that meets it completes with status IN_RESET.

The model leaves out:
- concurrent host programs (one program at a time is the stated rule),
- a reset of the eth domain, which clears the replay store,
- block transfers, ARP and the MAC (a request is one register access),
- requests of an old program still in flight when the next program sends its first request. Requests live far shorter than a program restart takes, and with such a request the device cannot tell old from new (see the specification's host section).

What we had to decide, now in the specification:
- The response echoes the session and sequence number, and the host discards any response that does not match both.
- Only the next sequence number executes. A stale or repeated older number is answered STALE and never executed.
- An error status is a completed request. It is stored and replayed like any other, and the host retries the access under the next sequence number.
- Reads have no side effects, so a read that is executed again is harmless.

## Counterexamples and the tests they become

**Split swap at a core reset (ASYNC_SWAP_REQUEST).** A READY set meets the gap and both ports' swap request flops are set. The core reset asserts and reaches port 0's request flop before the next edge and port 1's after it. On that edge port 1 swaps and port 0 does not, so the two ports run different sets. This is the failing case of R4, and the fixed model shows that one request flop outside the reset removes it. Test: `tb/top scenario reset_around_swap`, a core reset by `soft_reset[1]` and by stopping the forwarded clock at every clock offset from 4 clocks before to 4 clocks after the swap edge, with every later frame checked for one version and one set across the three ports.

**Set made from a run with a port down (TRAIN_ANY_PORTS).** A run starts at m = 0 with both ports up, port 0 drops during the second symbol and the run completes. The denoiser writes the set and marks it READY. Test: `tb/top scenario port_down_in_run`, a lane of one port killed in symbol 0, in a middle symbol and in symbol M − 1 of a run, with the version and every port's active coefficients checked unchanged and the next full run checked to swap. The model side is `model/tests/test_subsystem.py::test_port_down_no_run`.

**HOLD lost at a core reset (HOLD_IN_RESET).** The host sets HOLD and a core reset clears it. After the reset a new run completes and swaps while the host reads the bank it believes held, so its versions before and after differ. Test: `tb/top scenario hold_across_core_reset`, HOLD set, core reset, a full run, with HOLD checked still set, the version unchanged until HOLD is cleared and the swap at the first gap after that.

**Swap at the tone 0 latch (SHORT_GAP).** With the gap ending one clock before the latch, a request formed on the last gap clock swaps on the latch edge. The subtractor latches the old bank, which has just become the shadow, and the denoiser writes it during the symbol. In the design the denoiser's read phase is longer than a symbol, which would hide this, but we do not rely on it. Test: `tb/coef_ctrl test swap_before_latch`, READY asserted at every clock offset of the gap, with the latched bank select and version checked against the swap register after each swap.

**Host restart answered from the store (NO_SESSION, QUIET_RESTART).** Program 1 writes with sequence number 0 and gets its response. Program 2 starts, numbers from 0 and writes. The device replays program 1's stored response and program 2's write is silently skipped. Without QUIET_RESTART the same assertion fires sooner, because program 2 takes program 1's response that is still in flight. Test: `tb/eth_host test host_restart`, two sessions that both start at sequence number 0, once with the first response delivered and once with it delayed until after the second request, with the second write checked executed and answered with its own session.

**Stale duplicate executed again (EXECUTE_ANY_NEW).** Under the plan's rule (replay a repeated number, execute any other), the host resends write 0, the first copy executes, write 1 follows and executes, and then the delayed copy of write 0 executes again after write 1. Test: `tb/eth_host test stale_duplicate`, a write duplicated and delayed past the next write, with the response checked STALE and the register checked to hold the later value.

## Failed runs during modelling

The first full handover run reported the liveness property "a swap can always follow" violated after 3.6 million states. The model then used an `assume` to drop states in which the version wrapped during a host read, and every path to the next swap went through such a dropped state. We replaced the assumption with a saturating swap counter that skips the version check after a wrap. This was a fault of the model, not of the design.

The first host run stopped on "host accepted the response of another request" at 67,931 states. A response sat in the network while the host went through four sequence numbers, and it matched again after the wrap. In the design the sequence number has 16 bits, and a packet lives far shorter than 65,536 requests. The model now drops packets that are more than a fixed number of sequence numbers old, and the specification states the lifetime assumption.

Two early model settings ran too long or too large. Versions modulo 3 and a sticky "run discarded" flag took the handover model to 18.0 million states and 6 min 15 s. Clearing the contents of EMPTY banks and using a cover on the state instead of the flag brought it to 1.2 million states in 18 s before the reset-skew bound was added.

The host model first used sequence numbers modulo 4 with packets living two numbers. It passed with 5,484,752 states, in 122 s on a quiet machine and in 220 s under a load of 25, too close to the 5-minute limit. We cut it to modulo 3 and one number, which still lets a duplicate of the previous request overtake the current one (the EXECUTE_ANY_NEW case), and it now takes 18 s.

| Model setting | States | Time |
|---|---|---|
| handover, versions modulo 3, sticky discard flag | 17,991,422 | 374 s |
| handover, EMPTY banks cleared, cover on the state | 1,190,673 | 18 s |
| handover, final (reset skew of at most one edge) | 1,981,903 | 37 s |
| host, sequence modulo 4, lifetime 2 | 5,484,752 | 122 s to 220 s |
| host, final (sequence modulo 3, lifetime 1) | 849,112 | 18 s |
