diabase-fdx design review
=========================

We checked the plan before design work by working concrete cases through
it: rates, buffer depths, clock crossings and reset orders. Every finding
below comes with the case that fails, and the plan or the specification was
changed for each one. R1 to R10 were found in the plan first and S1 to S4 on
a second reading of it. S5 to S9 came from working cases through the
specification and from the two Murphi models. No target was eased. The last
column names the test or run that covers the case. ``tb/top scenario X`` is
``tb/top/run.sh X``, a unit task is a task of that unit's testbench, and a
Murphi variant is a flag of ``model/murphi/run.sh`` whose counterexample the
run requires. H1 to H10 came from working cases through the built host,
register and trace units.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SDF pushes the bins of symbol s out with the kept samples of s + 1,
       after its prefix, so the last bin leaves 46.0 us after the last
       sample. A release at 50 us asks for words 617 to 1,023 before they
       exist, in every frame.
     - serious
     - Release 8,250 clk_rx (55 us) after the mark. The frame ends at
       89.5 us, 10.5 us inside the limit.
     - latency and tones of every frame in every ``tb/top`` scenario, the
       underrun assertion of ``link_tx`` in ``tb/unit/link``
   * - R2
     - The delay of 8,250 clk_rx is longer than a symbol (6,912 clk_rx). With
       one counter the mark of s + 1 comes before the count for s ends, so
       either no frame goes out or every second symbol is lost and the FIFO
       overflows.
     - serious
     - A queue of two marks per port, each timed from its own mark.
     - ``tb/top scenario full`` (72 symbols, every frame compared)
   * - R3
     - The output FIFO had no symbol marks. A tx or core reset alone in the
       middle of a frame leaves the FIFO a few words off, and every later
       frame carries shifted tones with a good CRC.
     - serious
     - First-tone flag and low symbol-count bits in every FIFO entry. A
       release whose head is not tone 0 discards to the next flag and sends
       RESYNC. Both FIFO sides reset on either reset.
     - ``tb/top scenario resets`` (tx and core reset alone in mid-frame,
       every later frame checked)
   * - R4
     - A core reset asserted as the forwarded clock dies reaches the READY
       flops of the ports on different sides of the swap edge. One port
       swaps and the others do not, and the cancellers use a half-updated
       set.
     - serious
     - One swap register for all three bank selects and the version, loaded
       from one request flop. READY and the request sit outside the
       asynchronous reset and clear synchronously.
     - Murphi ``handover`` ASYNC_SWAP_REQUEST, ``tb/top scenario
       swapreset`` (19 reset offsets), ``coef_ctrl_tb`` task
       ``reset_around_swap``
   * - R5
     - The core was released only when all twelve lanes were aligned. With
       one lane of port B dead after a clock loss, all ports stay idle and
       every host access to the core fails.
     - serious
     - Release the core after lock, gearing synchronization and the rx
       release. Each port joins at its own first aligned symbol start.
     - ``tb/top scenario clockloss`` with one lane held dead
   * - R6
     - After a clock loss the first release can fall inside an idle frame of
       the own cadence. Waiting for that frame ends the data frame 118.7 us
       after the sample.
     - moderate
     - The first mark stops the own cadence. A frame in flight ends within
       34.3 us, before the first release at 55 us.
     - ``tb/top scenario clockloss`` and ``skew`` (two frame phases), first
       data frame's latency checked
   * - R7
     - Counted in tx clocks, the 84.3 us delay moves by 8.4 ns at 100 ppm,
       which added to 30 ns exceeds one output lane word.
     - moderate
     - Count the delay in clk_rx, cross the release with the receive bit
       offset and start the frame on the nearest character.
     - ``tb/top scenario ppm`` (+-100 ppm with drift, three resets, spread
       11.8 ns)
   * - R8
     - The three bridges cross independently, so after some locks port B's
       bins come one sample after port A's while one tone-buffer read serves
       both. Port B subtracts H X(k + 1) and its correlator learns garbage,
       differently after each lock.
     - serious
     - The port aligner releases all running ports on the same sample phase
       at a common symbol start, and one symbol counter drives the FFTs.
     - ``tb/top scenario skew`` (lane skew between ports, several locks,
       bit-exact compare)
   * - R9
     - Correlators freed at different times drift apart. A later run of port
       C would hold 10 symbols (gain 10/16, codes 1 and 3 leaking 2/10), and
       the stated 830 updates a second did not follow.
     - moderate
     - Free all three correlators after the ninth read and open runs only at
       m = 0. Update time 1.28 ms and 678 updates a second for unbroken
       training with M = 16.
     - ``tb/top scenario full``, ``coef_ctrl_tb`` task
       ``unbroken_training``,
       ``model/tests/test_subsystem.py::test_unbroken_training_updates_every_32_symbols``
   * - R10
     - The later averaging reads the active bank at one point a clock, but
       port A has only one free slot a tone, which the host also uses.
     - moderate
     - Averaging reads through port B, which is idle while a bank is active.
     - ``canceller_tb`` store path, ``tb/top scenario avg_train`` and
       ``avg_long``, out-of-context timing of the canceller with the
       averaging store
   * - S1
     - A training run while port C is down estimates C's responses from a
       missing stream and swaps them in, replacing C's good coefficients.
     - serious
     - A run opens only with all three ports running and is discarded unless
       all stay running through symbol M - 1.
     - Murphi ``handover`` TRAIN_ANY_PORTS, ``tb/top scenario portdown``,
       ``coef_ctrl_tb`` task ``broken_runs``,
       ``model/tests/test_subsystem.py::test_run_with_port_lost_is_discarded``
   * - S2
     - A frame in flight when the input clock is lost stops getting words
       after its header. Finished with a correct CRC, it arrives as a valid
       frame with wrong tones.
     - serious
     - Abort mark: the frame is filled with zero words to its length and
       ends with the inverted CRC.
     - ``tb/top scenario clockloss`` (aborted frames fail their CRC),
       ``tb/unit/link`` abort test
   * - S3
     - The aligner released the bridges with no fill. A symbol that starts
       at word 8 asks for word 0 of the next frame 53.3 ns before it arrives,
       so the bridge runs empty in every frame.
     - serious
     - Release ALIGN_FILL = 8 sample periods after the last start word. The
       worst case needs 53.3 ns.
     - ``tb/unit/link`` runs ``rx_word8`` and ``rx_nofill`` (the bridge
       underrun assertion fires without the fill), ``tb/top scenario
       start_word8``
   * - S4
     - A second host program numbers from 0 while the device still stores the
       first program's response to 0. The write is answered from the store
       and silently skipped.
     - serious
     - A random session identifier per program. Replay only when session and
       sequence number both match.
     - Murphi ``host`` NO_SESSION; ``tb/unit/eth_host`` restarted-program
       case and ``variants.sh`` (the NO_SESSION engine fails it);
       ``tb/top scenario host_regs`` (a second program opens a session at
       sequence number 0)
   * - S5
     - With replay for a repeated number and execution for any other, a
       delayed copy of write n that arrives after write n + 1 is executed
       again, out of order.
     - serious
     - Execute only the next sequence number. Anything else older answers
       STALE.
     - Murphi ``host`` EXECUTE_ANY_NEW; ``tb/unit/eth_host`` late
       duplicate case and ``variants.sh`` (the EXECUTE_ANY_NEW engine fails
       it); ``tb/top scenario host_regs`` (stale duplicate answered STALE)
   * - S6
     - HOLD was a core register with reset value 0. A core reset while the
       host holds the banks clears it, and a later set swaps under the
       host's read.
     - moderate
     - HOLD resets only at power-on, like the swap register.
     - Murphi ``handover`` HOLD_IN_RESET, ``coef_ctrl_tb`` task
       ``hold_through_reset``
   * - S7
     - With ``gap`` high up to the clock before tone 0, a swap request taken
       on the last gap clock swaps on the latch clock. The cancellers latch
       the old bank, which has just become the shadow.
     - moderate
     - ``gap`` falls at least two clocks before the latch, and the latch
       takes the value from before its clock.
     - Murphi ``handover`` SHORT_GAP, ``coef_ctrl_tb`` task ``late_ready``
       (READY moved over the last 12 clocks of a gap)
   * - S8
     - The spread budget counted the oscillator only over the frame length.
       The 55 us release delay moves with the forwarded clock, so a 200 ppm
       change between resets adds 11.0 ns and the spread reaches 41.2 ns.
     - moderate
     - State both clocks as assumptions (forwarded clock +-50 ppm, local
       oscillator +-25 ppm). The spread is then 30.6 ns.
     - ``tb/top scenario ppm`` (both clocks at +-100 ppm and drifting; a
       step of the forwarded clock between resets is not run)
   * - S9
     - An rx reset alone stops every port. The release queues lose the marks
       of symbols whose tones are still coming, and the bins of the last
       symbol wait in the SDF until the stream restarts. After the restart
       every frame carries the symbol before its own, 46.08 us late
       (135.6 us).
     - serious
     - The release queues take only the power-on and clock-loss reset.
       ``fft_rx`` sees the stop as a gap in the sample strobes and drops the
       symbol whose bins were held across it.
     - ``tb/unit/fft`` stop-and-restart symbols, ``tb/unit/link`` rx reset
       with queued marks (fails with the queue on the rx reset),
       ``tb/top scenario resets`` (rx reset alone in mid-frame),
       ``tb/top scenario stopboundary`` (all twelve lanes stopped exactly at
       two symbol ends and 0.1 us after a third)
   * - H1
     - SOFT_RESET requests were held 8 ``clk_eth`` (64 ns), less than two
       ``ref_clk`` periods, so the ref-domain timer could miss one.
     - serious
     - Requests are held 16 ``clk_eth``.
     - ``tb/unit/host_regs`` soft reset group (each bit alone, 25 ref_clk
       wide); ``tb/top scenario host_resets``
   * - H2
     - A SOFT_RESET write of the eth bit resets the engine before its
       response has left, so the host retries a write that was applied.
     - moderate
     - The eth request waits until the MAC has taken the last byte of the
       response.
     - ``tb/unit/eth_host`` soft reset timing; ``tb/top scenario host_regs``
       (eth reset answered, next request STALE)
   * - H3
     - A standing register request from before a target reset is taken
       again when the target leaves reset, so a write executes twice.
     - serious
     - The target's request synchronizer resets to 1 and the bus keeps the
       request low 8 ``clk_eth`` after every access.
     - ``tb/unit/host_regs`` reset during an access, access in the first
       clock after each reset
   * - H4
     - A readout right after a capture stops could read a record whose last
       words were still in the write FIFOs.
     - moderate
     - The status turns to stopped only after the last words are in the
       FIFOs and both heads are seen empty, and writes come before reads.
     - ``tb/unit/trace`` planted ``drained`` fault; ``tb/top scenario
       host_trace``
   * - H5
     - A capture of the SDRAM read data at 180 degrees leaves -0.4 ns of
       setup with the assumed part figures.
     - serious
     - Capture on the rising edge of ``clk_sdram`` with ``sdram_clk``
       inverted.
     - SDRAM budget in the specification; ``tb/unit/sdram`` and ``tb/top``
       host scenarios with the budget's delays in the SDRAM model
   * - H6
     - Every flop starts at 0 after configuration, and zeros on CS, RAS, CAS
       and WE are LOAD MODE on the first SDRAM clock.
     - serious
     - ``sdram_clk`` is held low until three clocks after the domain reset
       releases.
     - ``tb/unit/sdram`` check of clock edges in reset (fails with the clock
       free-running)
   * - H7
     - tRCD, tRP and tRFC of exactly 2, 2 and 7 clocks are 5 ps short with a
       clock 50 ppm fast.
     - moderate
     - One more clock each.
     - SDRAM model timing checks in every ``tb/top`` scenario with a fast
       local oscillator
   * - H8
     - A reset of the sdram domain alone waits the full power-up time with a
       bank open, past tRAS maximum and the refresh interval.
     - moderate
     - A power-on flag skips the wait after a domain-only reset.
     - ``tb/top scenario host_resets`` (sdram reset during a capture)
   * - H9
     - CORE_STATUS and the port LED read the aligner's valid bit, which is
       high only every second clock, so a running port read as stopped.
     - moderate
     - The bit is held over two clocks before it is read or crosses.
     - ``tb/top scenario host_regs`` CORE_STATUS reads
   * - H10
     - An SDRAM command pin sampled by the part on the falling edge of the
       FPGA clock saw the previous command for zero time in simulation,
       which hid one-clock shifts in the unit testbench.
     - minor
     - The ODDRX1F model drives its output from one register loaded on both
       edges.
     - ``tb/top scenario host_trace`` (every record word compared)

Review of the exponential averaging change
------------------------------------------

The averaging change was reviewed in the same way before its RTL. Its plan
was worked through against the built design's coefficient update, handover,
reset and register sections, and the plan was fixed for each finding below.
A1 to A8 came from that review. T1 was found in the built design while the change was planned, and T2 and T3 while it was built. All three are fixed by it. No target was eased. The bounds of W,
the pass-through at s = 0, the shift sequence, the 14.9 dB and 23.6 ms
figures at S = 4, the unchanged update rate, the 36 DP16KD in true dual-port
mode and the count rules for a restart before the latch, between latch and
swap and on the swap clock were checked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The averaging stage puts each store a few clocks behind the write bus,
       but ``set_done`` was not delayed. When ``set_done`` falls in a gap,
       about one update in nine, the swap flips the bank a clock before the
       last store. The new active set then holds tone 1,023 of response 8
       from two sets back, or a core reset after the swap request loses that
       store, and the subtractor uses a half-updated set.
     - serious
     - READY rises only after ``set_done`` and with no store in flight in
       any canceller. The bank of port B is latched at the denoiser start.
     - Murphi ``handover`` EARLY_SET_DONE, ``coef_ctrl_tb`` (``set_done``
       with stores in flight), ``canceller_avg_tb`` store path, ``tb/top
       scenario avg_swapreset`` (core reset at 17 offsets around a swap after
       averaging), ``tb/top scenario avg_gap`` (START_HOLDOFF build with
       ``set_done`` in a gap, core reset at 17 offsets through the last
       stores, READY and the swap that follows at once)
   * - A2
     - Keeping TRAIN_LEN through a core reset breaks the release 1.0
       scenarios that rely on its old reset value. The TRAIN_LEN scenario
       restores M = 4 by a core reset, and the host reset scenario expects
       the reset value back.
     - moderate
     - The reset table, the register map and those scenarios change with
       TRAIN_LEN.
     - ``tb/top scenario host_train_len`` and ``host_resets`` as changed,
       ``tb/top scenario avg_restarts`` (clock loss with TRAIN_LEN at 4)
   * - A3
     - The rounding sum overflows 19 bits. A = -131,072, N = 131,071 and
       s = 2 give 262,145, and W comes out as +65,536 instead of -65,536.
     - moderate
     - A 20-bit rounding sum.
     - ``coef_average_tb`` (extremes of A and N at every shift)
   * - A4
     - COEF_CLEAR is a one-clock pulse. On the clock where the latch clears
       the restart flags, the clear can win, so the restarts are lost and
       the next set is averaged with the set that the host meant to drop.
     - moderate
     - A restart wins over the latch's clear.
     - ``coef_ctrl_tb`` (COEF_CLEAR on the latch clock), Murphi ``handover``
       LATCH_CLEAR_WINS, ``tb/top scenario avg_host`` (COEF_CLEAR during a
       denoiser run)
   * - A5
     - A restart taken from the live running bit falls at a sample inside a
       symbol, while the model records port drops in whole symbols, so the
       model cannot tell whether a drop near the latch gave s_p = 0 or S.
     - moderate
     - The restart comes from the symbol tag at tone 0 (the AND over the
       symbol) and from the core reset level, in symbol order with the
       latch. The exception after a held swap is stated in the
       specification's section Shifts, restarts and counts.
     - ``tb/top scenario avg_restarts`` (lane lost and regained between
       updates, bit-exact)
   * - A6
     - "HOLD freezes the counts" conflicted with restarts clearing them. A
       core reset under HOLD could show either 0 or the old count.
     - moderate
     - A restart only sets its flag. The counts change only at a swap, on
       COEF_CLEAR and at power-on.
     - ``tb/top scenario avg_host`` (core reset while HOLD defers a READY
       set, counts read before and after), ``coef_ctrl_tb`` count rules
   * - A7
     - Port A still reads the shadow RAM at every tone while port B stores
       into it, and the block RAM's read data is undefined where the two
       ports meet. A host read of the shadow during WRITING is then not "the
       words as they are".
     - minor
     - The interface states that such a read is undefined, and the
       simulation body of ``mem_tdp`` returns X on a collision.
     - ``mem_tdp`` collision test in ``tb/unit/core``, Requests that meet in
       the interface specification
   * - A8
     - "A new TRAIN_LEN, like AVG_SHIFT, applies from the next run" was
       wrong for AVG_SHIFT, which is latched at the denoiser start.
     - minor
     - AVG_SHIFT applies to the next set that the denoiser starts, TRAIN_LEN
       to the next run that opens.
     - ``tb/top scenario avg_host`` (AVG_SHIFT written during training and
       during a denoiser run)
   * - T1
     - A core reset returned TRAIN_LEN to 16. After a clock loss, a board
       that trains with M = 4 or 8 breaks every run at m = 4 or 8, and the
       core never retrains until the host writes TRAIN_LEN again.
     - serious
     - TRAIN_LEN resets only at power-on, like HOLD.
     - ``tb/top scenario avg_restarts`` (clock loss with TRAIN_LEN at 4,
       retrained without a host write), ``coef_ctrl_tb``
   * - T2
     - When every port stops at once (an rx reset alone, or all twelve lanes
       losing framing while the clock runs), the aligner sends no samples,
       ``fft_rx`` drops the cut symbols and no tag shows a port missing. The
       ports then rejoin without a restart, and the next set is averaged
       onto the set from before the break.
     - moderate
     - ``coef_ctrl`` restarts every port after two symbol periods without a
       tone 0.
     - ``coef_ctrl_tb`` scenario ``silence`` (three periods stopped, just
       under and exactly at the threshold)
   * - T3
     - The canceller registered the store bank inside the asynchronous core
       reset. A reset edge that reaches that flop before the store enable
       turns a store in flight into a write of the active bank, which
       survives the reset.
     - moderate
     - The cancellers take the bank select straight from ``coef_ctrl``,
       whose latch is outside the core reset.
     - by construction; a reset edge between two flops of one clock is not
       simulated

Review of the channel-change restart and routing headroom
---------------------------------------------------------

The plan of release 1.2 was reviewed in the same way before its RTL, against
the built design's update, averaging, store, reset and floorplan sections and
the release 1.1 records. C1 to C7 came from that review. No target was
eased. Cases that held: no decision with s_p = 0 after power-on or
COEF_CLEAR, HOLD, core reset, clock loss, lane loss, COEF_CLEAR and register
writes in mid-run acting as the existing restart sources, pooling the three
responses of a port, the unchanged latency and update rate, and the present
full flag being safe. Working the static ratio through the built denoiser
then showed that the plan's 8-bit CHANGE_GAIN stops below the largest static
D_p / E_p (C8).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A threshold D_p > R_p >> C has steps of 2x. A 2 % change of an echo
       (residual -34 dB) is missed at the most sensitive usable C, and the
       port stays under 40 dB for about 44 updates at S = 6.
     - serious
     - The threshold is G x E_p with four fraction bits, no decision at
       s_p = 1, and the specification states the smallest detected change
       and the recovery below it.
     - suppression report, echo steps (-0.1 dB, 38.8 dB below the echo, is
       detected at every S, and smaller steps leave every port at 41.8 dB
       or more); ``coef_ctrl_change_tb`` decision at 16 D = G E and either
       side
   * - C2
     - Static D follows the estimation noise and R the echo level, so at
       M = 4, or with a far end 6 dB stronger, every second set trips and
       CHANGE_COUNT climbs by about 900 a second.
     - serious
     - D_p is compared with E_p, the L1 sum of the taps that the window
       zeroes, which measures the noise of N at any M and level.
     - suppression report, static channels (0 restarts over 64 updates at
       M = 4, 8, 16 and with the far end 6 dB stronger, S = 2, 4, 6);
       ``tb/top scenario chg_static``
   * - C3
     - A registered compare of the current Gray write pointer rises one
       write late. The 8-word data FIFO of ``link_tx``, kept full before
       each release, takes a ninth word over tone 0 and every frame resyncs.
     - serious
     - The full flag is registered from the Gray code of the next write
       pointer, so it rises on the write that fills the FIFO.
     - ``tb/unit/fifo`` (every instance's parameters filled to full at both
       clock ratios, and a one-write-late copy that must fail)
   * - C4
     - A bank-select copy per canceller inside the core reset can clear
       ahead of the store enable at a SOFT_RESET, so a store in flight lands
       in the active bank.
     - serious
     - A copy of a bank select is reset by the power-on reset only and
       loaded in the same clock as its source. The floorplan adds no copy.
     - by construction (no copy, ``doc/floorplan.rst``); handover model;
       ``tb/top scenario avg_swapreset`` and ``chg_reset``
   * - C5
     - The decision has at most one clock of slack before the swap samples
       the flags. One more pipeline stage makes the count read n + 1 and
       the next set averaged onto a stale A.
     - moderate
     - READY waits for the registered decision (``set_decided``).
     - Murphi ``handover`` COUNT_RUN, DECISION_AFTER_READY;
       ``coef_ctrl_change_tb`` gapswap with an early-READY copy that must
       fail; ``tb/top scenario chg_gap`` (START_HOLDOFF)
   * - C6
     - CHANGE_COUNT outside the core reset would sample sums inside it. A
       reset edge in the decision clock can clear R before D, count a false
       change, or split the 32-bit increment.
     - moderate
     - One decision flop per port outside the asynchronous reset, cleared
       synchronously like READY, and the count increments from it.
     - Murphi invariant "change count follows the decisions";
       ``coef_ctrl_change_tb`` resetcut (a reset in clocks 5 to 11 and on
       the edges of clocks 6 to 8); ``tb/top scenario chg_reset``
   * - C7
     - The held register values were the sums, which clear at the denoiser
       start; \|N - A\| reaches 2^18 - 1, not 2^17; six groups cannot each
       have one of three multiplier rows.
     - minor
     - Held values have registers of their own, widths restated (32 bits
       hold), regions spread the multipliers over the three rows.
     - ``coef_ctrl_change_tb`` held; ``canceller_change_tb`` at \|N - A\| of
       2^18 - 1 in every word; ``tb/top scenario chg_step`` register
       readback; ``doc/floorplan.rst``
   * - C8
     - The static ratio D_p / E_p is 12.93 sqrt(1 + r) and reaches 16.36 in
       the model at the first set with s_p = 2. An 8-bit G with four
       fraction bits stops at 15.94, so every setting that the plan allows
       either trips on static channels or is off.
     - serious
     - CHANGE_GAIN has 9 bits with four fraction bits (0 to 31.94).
     - suppression report, static channels; ``coef_ctrl_change_tb``
       decision at G = 511

Review of the bench host program, margins and the subsystem for silicon
-----------------------------------------------------------------------

The plan of release 1.3 was reviewed against the built design's host
protocol, register map, coefficient and trace readout, trace unit, clock
gate and memory wrappers, and the testbench's host model. B1 to B7 came from
that review. No target was eased. Cases that held: the request and response
formats, one request outstanding with replay, the coefficient and trace
address formulas, the 73 MB/s readout rate, the margins of the release 1.2
record, and generic synthesis with memories kept as memory cells.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One response is 2,048 words, about 650 us of reads, longer than a
       set lives at M = 4 (553 us), so a read of the active bank almost
       always crosses a swap. A shadow read can start on EMPTY and end on
       READY with the version unchanged. Both would be saved as good sets.
     - serious
     - The host program follows the readback procedure of the interface:
       the version unchanged or else a second read under HOLD, a shadow
       bank kept only if READY at both reads, HOLD restored on every exit
       path.
     - ``tb/top scenario cosim_coef`` (responses read across a swap on the
       HOLD path at M = 4, a shadow read refused at EMPTY or WRITING, a core
       reset under HOLD, HOLD read 0 after a read given up); the host
       program's coefficient tests in ``tests/host``
   * - B2
     - The only ``clock_gate`` is in the top level and its ``gen`` drives
       the core's sample phase. With the ASIC body (``gen`` = 1) the phase
       is stuck high and every sample-rate unit fails, and a check that
       synthesizes only the FPGA body cannot see it.
     - serious
     - The sample phase is a plain flop inside ``fdx_core``. Flops behind a
       gate are clocked by its ``gclk`` and enabled by its ``gen``, and
       ``gen`` feeds nothing else. The silicon check keeps the gate a black
       box and checks that rule.
     - ``make silicon`` on the source and ``tests/silicon`` (a copy with
       ``gen`` used as data must fail); ``tb/top`` smoke with
       ``DUT=asic_gate`` (latch gate body) in ``all-ci``
   * - B3
     - Arming clears TRACE_TRIG_RECORD and TRACE_TRIG_SYMBOL, and only a
       trigger loads them. A capture that stops before its trigger labels
       record 0 as symbol 0, and in a wrapped buffer every label is
       shifted.
     - serious
     - TRACE_LAST_SYMBOL holds the symbol of the last record written and
       TRACE_STATUS [5] says whether a trigger was seen. Records are
       labelled from them.
     - ``tb/top scenario cosim_trace`` (a host stop before any trigger,
       labels from TRACE_LAST_SYMBOL, a wrapped buffer) and ``host_trace``;
       ``tb/unit/trace`` checks of TRACE_LAST_SYMBOL and TRACE_STATUS [5]
   * - B4
     - Co-simulation checks as planned cannot be computed or pass with
       wrong data: reset values follow the build's parameters, versions
       restart after COEF_CLEAR, the expected set depends on when HOLD and
       other writes land, and an arm after the last stimulus symbol never
       stops.
     - serious
     - The bridge logs each request's simulated arrival, the checker places
       the writes and keys sets by order from it, reset values follow the
       build, and a run whose stimulus ends first fails.
     - ``tb/top scenario cosim_ci`` with the checker's self test (doctored
       coefficient word, trace word, symbol label and reset value must
       fail), ``cosim_clear`` (sets keyed by order across a COEF_CLEAR); a
       case whose stimulus ends first fails (``tb/top/README.md``)
   * - B5
     - A whole-buffer readout is 32,768 READs. A reload, or another
       program's SOFT_RESET or re-arm in the middle, gives STALE, a new
       session and reads of a buffer that no longer holds the capture,
       saved as a good archive.
     - serious
     - The trace state registers are read before the readout, after every
       STALE or IN_RESET and at the end, and the readout is discarded if
       any of them changed.
     - ``tb/top scenario cosim_readout`` (an sdram SOFT_RESET and a re-arm
       by a second program during a readout, both discarded with exit
       status 5); TRACE_STATUS [3] at every SDRAM reset in ``tb/unit/trace``,
       ``host_resets`` and ``host_corners``
   * - B6
     - A READ that stops early carries no data and no position. W
       registers read 0 and some fields coerce writes, so a plain read-back
       fails. A second STALE hides a second program, under which a resent
       write runs twice.
     - moderate
     - The program reports the requested range, checks writes by field and
       strobes by their status, and stops with an error on an unexplained
       second STALE.
     - the host program's tests in ``tests/host`` against the stand-in
       device, each seen to fail under a wrong program
       (``tests/host/wrong_programs.py``)
   * - B7
     - ``fft_sdf`` reads its twiddle tables from a file outside
       ``mem_rom``, so the silicon check fails on the source, and moving
       them into block RAM would take about twelve more DP16KD.
     - minor
     - ``mem_rom`` gains a LUT-style option and every twiddle table goes
       through it.
     - ``make silicon`` (no file read outside the wrappers, every table a
       ``mem_rom``); ``make synth`` keeps 116 DP16KD; release place and
       route
