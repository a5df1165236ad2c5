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
     - test and out-of-context timing of the averaging change (not built)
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
