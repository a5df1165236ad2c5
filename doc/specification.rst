diabase-fdx specification
=========================

Design
------

diabase-fdx cancels the echo and crosstalk of three coax ports (A, B, C,
numbered p = 0, 1, 2) in the frequency domain. Each port's received time
samples pass through a 1,024-point FFT after removal of the 128-sample
prefix. The subtractor removes the sum of the three transmitted tone streams,
each weighted by its estimated response, tone by tone:

.. math::

   Z_p(k) = Y_p(k) - \sum_{q=0}^{2} C_{pq}(k) X_q(k)

The nine responses C_pq are estimated from training symbols sent under
orthogonal cover codes, cleaned by a single denoiser and written into a shadow
coefficient bank, which becomes active at a symbol boundary. The subsystem
runs on ``clk_core`` at 50 MHz with two clocks per sample (25 MS/s). A
prototype shell brings the LVDS links, the Ethernet host port and the trace
buffer.

A symbol is 1,152 samples (46.08 us): a 128-sample prefix and 1,024 kept
samples. Sample index n runs 0 to 1,151 within a symbol.

The subsystem and its shell are built from these units:

=============  =====  ===========  ===============================================
Unit           Count  Clocks       Function
=============  =====  ===========  ===============================================
link_rx        3      rx, core     lanes of one port: alignment, decode, frame
                                   check, deskew, symbol-end mark, speed bridge
port_aligner   1      core         releases the running ports on one symbol count
fft_rx         3      core         prefix removal, SDF FFT, natural-order reorder
tone_buffer    3      core         two symbols of one port's transmitted tones
correlator     3      core         pilot product, three cover-code accumulators
denoiser       1      core         IFFT, time window and FFT of each response
coef_ctrl      1      core         training runs, shadow state, swap register
canceller      3      core         coefficient banks, subtractor, frame header
link_tx        1      core, rx,    output FIFOs, release queues, framers,
                      tx           encoders, serializers
supervisor     1      ref          clock loss, PLL lock, gearing
                                   synchronization, domain resets
eth_host       1      eth, eth_rx  RGMII MAC, MDIO, ARP, UDP, request engine,
                                   eth registers, bus masters
host_regs      1      eth, rx,     register bus targets and crossings, every
                      core, tx,    register outside eth, soft reset pulses
                      ref
trace          1      core, sdram  taps, trigger, write FIFOs, SDR SDRAM
                      eth          controller, readout
=============  =====  ===========  ===============================================

The subsystem is ``fdx_core`` and every unit under it, written so that the
same source goes to silicon. Memories sit behind ``mem_*`` wrappers, clock
gates are ``clock_gate`` cells, and the core makes its own sample phase. The
FPGA bodies map the wrappers onto DP16KD block RAM or LUTs and the gates onto
enables.

Input lanes
-----------

Each port has four input lanes, twelve in all, LVDS at 600 Mb/s DDR on one
forwarded clock of 300 MHz (12 times the sample rate). The board sends the
clock centre-aligned to the data (assumed). Each lane carries one 16-bit
stream at 25 MW/s, 8b/10b coded.
A character lasts 16.67 ns and a lane word 33.3 ns. Twenty of the 24
characters of a lane frame (below) carry words, so a lane is 83.3% loaded.

========  =====================================  ============
Lane      Content                                Lane number
========  =====================================  ============
0         received sample y_p(n), I              4p + 0
1         received sample y_p(n), Q              4p + 1
2         transmitted tone X_p(k), I             4p + 2
3         transmitted tone X_p(k), Q             4p + 3
========  =====================================  ============

8b/10b follows the usual IBM code. A 10-bit character is written
``abcdei fghj`` and bit ``a`` is sent first. Running disparity starts
negative. A lane word is a 16-bit two's complement value sent as two
characters, high byte first. The same word definition holds for the
output lanes.

Lane frame
~~~~~~~~~~

A lane frame is 24 characters, exactly 10 sample periods (400 ns), with no
idle insertion:

======  =========  ===============================================
Char    Name       Content
======  =========  ===============================================
0       K28.5      frame start (comma)
1       H0         [7:6] port p, [5:4] lane l, [3:0] start index
2       H1         [7] training flag, [6:3] training index m,
                   [2:0] frame sequence number
3       H2         CRC-8 of H0, H1 (polynomial 0x07, initial 0x00,
                   MSB first, no final XOR)
4..23   W0..W9     ten words, W_j high byte at char 4 + 2j
======  =========  ===============================================

- Word W_j of frame f is sample 10f + j of the stream. The start index
  is the index j of the word that is sample 0 of a symbol, or 15 when no
  symbol starts in the frame. Because 1,152 = 115.2 x 10, the start index
  steps by 2 words every symbol (0, 2, 4, 6, 8, 0, ...).
- The training flag and m describe the symbol that contains W9 of the
  frame. The receiver takes them at the symbol's start word.
- The sequence number increments by one every frame, modulo 8, on all
  twelve lanes together.
- Tone k of symbol s travels on lanes 2 and 3 in the word slot of time
  sample n = 128 + k of the same symbol. The 128 prefix slots carry zero.
- All three ports are framed on one symbol timing by the board. The
  training flag and m are the same on every lane.

A lane is locked after four consecutive good frames. A frame is bad on a
code or disparity error, a missing comma, a CRC-8 mismatch, a wrong port or
lane field, or a sequence number out of step with the port's other lanes.
A lane that sees two consecutive bad frames hunts for the comma again. The
four lanes of a port are deskewed on the sequence number. Any bad frame on
any lane of a port stops that port's stream. The port joins again at the
next symbol start at which all four lanes are locked and deskewed.

Training symbols
~~~~~~~~~~~~~~~~

A training symbol has the training flag set and carries on port q the tones

.. math::

   X_q(k) = c_q(m) \, P_m(k)

with c_q the rows 1 to 3 of the 4 x 4 Walsh-Hadamard matrix, indexed
m mod 4:

====  ===================
q     c_q(0..3)
====  ===================
0     +1, -1, +1, -1
1     +1, +1, -1, -1
2     +1, -1, -1, +1
====  ===================

P_m(k) is a constant-modulus pilot with abs(P_m(k)) = 2^13 exactly. The model
uses P_m(k) in {2^13, j 2^13, -2^13, -j 2^13}, chosen pseudo-randomly per
(m, k). A training run is M consecutive training symbols with m = 0 to
M - 1, where M is 4, 8 or 16 (register ``TRAIN_LEN``, default 16).

Output lanes
------------

Each port has an I lane and a Q lane, six in all, plus one forwarded output
clock of 300 MHz, LVDS at 600 Mb/s DDR, edge-aligned. The output clock comes
from the local oscillator, so the lanes keep sending when the input clock is
lost.

An output lane word is one 16-bit value, two characters or 20 bits, and lasts
33.3 ns. It is the unit in which the latency spread is stated.

An output frame per symbol per lane:

=========  ==================================================
Chars      Content
=========  ==================================================
1          K28.5
8          header C0 to C7
2,048      1,024 words, tone k = 0 to 1,023 (data frames only)
2          CRC-16, high byte first
=========  ==================================================

A data frame is 2,059 characters (34.32 us). An idle frame carries no words
and is 11 characters. Between frames the lane sends the fill character
K28.0. The frame cadence is the input symbol cadence, 2,764.8 character
slots a symbol, so the fill absorbs the oscillator offset.

====  ==============================================================
Char  Content
====  ==============================================================
C0    [7:6] port p, [5] lane (0 = I, 1 = Q), [4] idle, [3:0] reason
C1    symbol count [15:8]
C2    symbol count [7:0]
C3    coefficient set version [15:8]
C4    coefficient set version [7:0]
C5    [7:5] source valid (bit 5 + q set when X_q was present),
      [4] coefficients valid, [3] hold, [2] training symbol, [1:0] 0
C6    [7:4] training index m, [3:0] 0
C7    0
====  ==============================================================

========  ============  =================================================
Reason    Name          Cause
========  ============  =================================================
0         none          data frame
1         NO_COEF       no coefficient set has been made active yet
2         NO_INPUT      port's input down, input clock lost, core in reset
3         RESYNC        at release the FIFO head was not tone 0, or a
                        tx reset had cut the symbol
========  ============  =================================================

- CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial 0xFFFF, MSB
  first, no reflection, no final XOR) over C0 to C7 and the data bytes in
  order of transmission.
- Abort mark: a data frame that cannot be completed (core reset, input clock
  loss or FIFO underrun after its header has gone) is finished with zero
  words to its full length and the ones' complement of its CRC. The first
  idle frame follows at once, and a second one with the same count when the
  own cadence fell due during the aborted frame. The own cadence keeps its
  phase.
- The symbol count is the core's symbol counter for frames that carry a
  header from the core, and the transmitter's own cadence count for the
  others (NO_INPUT frames, and a RESYNC frame whose header was lost in a
  tx reset).

Fixed-point formats
-------------------

===============  ==========  ====================================
Quantity         Bits        Scale
===============  ==========  ====================================
y_p(n), X_q(k)   16 signed   integer, as on the lanes
Y_p(k)           18 signed   DFT(y) / 32, see FFT
C_pq(k)          18 signed   16 fractional bits (range +-2)
Z_p(k)           16 signed   same unit as Y
accumulators     18 signed   16 fractional bits (coefficient unit)
===============  ==========  ====================================

Complex values are stored I in the high half and Q in the low half of a
word (36-bit RAM words: I in [35:18], Q in [17:0]).

Saturation ``sat_w(v)`` clips to [-2^(w-1), 2^(w-1) - 1]. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` with an arithmetic shift (round half up).

FFT arithmetic
~~~~~~~~~~~~~~

One radix-2^2 decimation-in-frequency algorithm serves ``fft_rx`` and the
denoiser, with an 18-bit datapath, an 18 x 18 twiddle product and a per-stage
scale flag. The RTL (single-path delay feedback, one point per step) and the
model compute exactly these operations. ``x`` is a 1,024-point complex
integer array in natural order, each component 18-bit. Stage s = 1 to 10
has scale flag ``scale[s]``.

.. code-block:: python

   def add(a, b, s):  # component-wise
       return sat18(rnd(a + b, 1)) if scale[s] else sat18(a + b)
   def sub(a, b, s):
       return sat18(rnd(a - b, 1)) if scale[s] else sat18(a - b)
   def mul_mj(a):     # times -j
       return complex(a.imag, sat18(-a.real))
   def tw(a, e):      # times W_1024^e
       wr, wi = T[e]
       return complex(sat18(rnd(a.real * wr - a.imag * wi, 16)),
                      sat18(rnd(a.real * wi + a.imag * wr, 16)))

   d = x
   for i in range(5):                      # stage pairs
       L = 1024 >> (2 * i); Q = L // 4; s1 = 2 * i + 1; s2 = 2 * i + 2
       for o in range(0, 1024, L):
           for n in range(Q):
               x0, x1, x2, x3 = d[o+n], d[o+n+Q], d[o+n+2*Q], d[o+n+3*Q]
               a0 = add(x0, x2, s1); a2 = sub(x0, x2, s1)
               a1 = add(x1, x3, s1); a3 = mul_mj(sub(x1, x3, s1))
               b0 = add(a0, a1, s2); b1 = sub(a0, a1, s2)
               b2 = add(a2, a3, s2); b3 = sub(a2, a3, s2)
               if i < 4:
                   f = 4 ** i
                   b1 = tw(b1, 2 * n * f); b2 = tw(b2, n * f); b3 = tw(b3, 3 * n * f)
               d[o+n], d[o+n+Q], d[o+n+2*Q], d[o+n+3*Q] = b0, b1, b2, b3
   # d[j] holds bin bitrev10(j)

The twiddle table is ``T[e] = (floor(65536 cos(2 pi e / 1024) + 0.5),
floor(-65536 sin(2 pi e / 1024) + 0.5))`` for e = 0 to 1,023, generated by
``model/gen_twiddle.py``, which also writes the RTL ROM.

==============  ============  ===============================  ==========
Use             Input         Scale flags                      Conj in/out
==============  ============  ===============================  ==========
fft_rx          y, 16-bit     stages 2, 4, 6, 8, 10            no
denoiser IFFT   C, 18-bit     all stages                       yes
denoiser FFT    h, 18-bit     none                             no
==============  ============  ===============================  ==========

An inverse pass is ``conj(FFT(conj(x)))`` with ``conj(a) = complex(a.real,
sat18(-a.imag))``. So ``fft_rx`` gives DFT(y) / 32, the IFFT pass gives the
unnormalized inverse DFT / 1,024 and the forward pass of the denoiser has
unit gain. All scaling rounds half up and every sum saturates. A scaled sum
needs the clip too, because the difference of 2^17 - 1 and -2^17 rounds to
2^17.

Correlator
~~~~~~~~~~

For each tone of a training symbol, port p's correlator forms one product
with the pilot taken from port A's tone stream, P_m(k) = c_0(m) X_0(k):

.. code-block:: python

   pr = Y.real * P.real + Y.imag * P.imag        # Y * conj(P), exact
   pi = Y.imag * P.real - Y.real * P.imag
   t  = complex(rnd(pr, 10 + log2(M)), rnd(pi, 10 + log2(M)))
   for q in 0, 1, 2:
       acc[q][k] = sat18(c_q(m) * t + (acc[q][k] if m > 0 else 0))

With abs(P) = 2^13 the accumulator ends at C_pq(k) in coefficient units
(2^16 = 1.0).

Denoiser
~~~~~~~~

For each response r = 3p + q in order 0 to 8: the IFFT pass of accumulator
(p, q), then time taps n >= 128 (``WINDOW_LEN``) are set to zero, then the
forward pass, whose natural-order result is the new coefficient C_pq(k),
written to port p's shadow bank for source q.

Subtractor
~~~~~~~~~~

.. code-block:: python

   acc = Y * 2**16                                  # exact
   for q in sources present:
       acc -= complex(C.real * X.real - C.imag * X.imag,
                      C.real * X.imag + C.imag * X.real)
   Z = complex(sat16(rnd(acc.real, 16)), sat16(rnd(acc.imag, 16)))

A source q whose port is not running contributes nothing and is flagged
absent in C5 of the output header.

Core stream conventions
-----------------------

- ``sample_phase`` is high in every second ``clk_core`` cycle. It is a
  divider flop inside ``fdx_core`` and leaves the core as an output, from
  which the aligner and the trace unit take it. Every unit that works at the
  sample rate has it as a port. The aligner and ``fft_rx``
  register their own copy. The tone buffer, correlator and canceller are
  paced by their input strobes, which carry the phase, so the port is present
  at their boundary and needs no copy.
- A sample-rate stream carries a ``valid`` strobe that is high for one clock
  per sample period. Strobes may sit on either phase, but a unit keeps
  a fixed latency in clocks from input strobe to output strobe.
- The symbol tag travels with the data of a symbol (16 bits):
  [15:8] symbol count low byte, [7] training flag, [6:3] m,
  [2:0] port running (bit p).
- Every output of a unit that crosses to another domain is listed in the
  clock plan with its synchronizer.
- A port on a divided or gated clock gets that clock, or its phase, at the
  unit boundary. A unit outside ``fdx_core`` takes the phase from the core's
  ``sample_phase`` output and never from a gate (see ``clock_gate``).

Unit ports
----------

Port names are fixed. Widths in brackets; arrays are per port p.

``port_aligner`` output (clk_core), one sample per port per sample period:

===================  ======  ============================================
Port                 Dir     Meaning
===================  ======  ============================================
smp_valid            out     strobe, one per sample period while running
smp_index[10:0]      out     sample index n in symbol, 0..1151
smp_symbol[15:0]     out     common symbol count
smp_train            out     training flag of the symbol, from the first
                             running port, A first
smp_m[3:0]           out     training index of the symbol, from the first
                             running port, A first
smp_port_valid[2:0]  out     port p released and running
smp_y_i/q[p][15:0]   out     received sample; zero while port p is down
smp_x_i/q[p][15:0]   out     tone slot; zero while port p is down
===================  ======  ============================================

The aligner holds every port's bridge at its symbol-start word. The common
symbol counter runs whenever at least one port runs. Release: all ports whose
symbol-start word is at their bridge head are released together on the
first sample phase at least ``ALIGN_FILL`` = 8 sample periods after the
last of them saw it, so every bridge holds enough words to cover the frame
header gap. A port that is down is not waited for. A port that comes back
joins when the common counter next reaches n = 0, provided its own start
word is at its bridge head with at least ``ALIGN_FILL`` words behind it.

Port aligner fill
~~~~~~~~~~~~~~~~~

A bridge is written in bursts and read steadily. A lane delivers the ten
words of a frame 33.3 ns apart and then pauses for the 66.7 ns of the comma
and header, while the aligner takes one word every sample period (40 ns).
With the frame start at 0, word j of a frame is complete at 100 + 33.3 j ns,
so word w of the stream arrives at

.. math::

   a(w) = 40 w + 100 - 6.67 \, (w \bmod 10) \ \mathrm{ns}

A reader that starts at word j0 when that word arrives, waits D and then takes
one word per sample period needs word w at a(j0) + D + 40 (w - j0). It never
reads ahead of the lane if D >= 6.67 (j0 mod 10) ns. The start index takes
the values 0, 2, 4, 6 and 8, so a symbol that starts at word 8 is the worst
case and needs 53.3 ns. Without a fill that reader asks for word 0 of the
next frame at 446.7 ns, 53.3 ns before it arrives at 500 ns, and the bridge
runs empty in every frame.

ALIGN_FILL = 8 sample periods (320 ns) covers the 53.3 ns and leaves
266.7 ns for the 4:1 gearing (6.7 ns), the Gray-pointer crossing of the
bridge level (up to four core clocks, 80 ns) and the wait for a sample phase
(40 ns). ``clk_rx`` and ``clk_core`` come from the same forwarded clock, so
the two rates are equal and the margin does not drift. The fill delays every
sample by 0.32 us, which comes out of the latency margin. After release a
bridge holds about ten words plus those in flight across the crossing, far
below its 512 entries. The aligner reports a bridge error and drops the port
if the level reaches 256 or the bridge runs empty while the port runs.

``fft_rx`` (per port):

===================  ===  ==========================================
in_valid             in   sample strobe
in_index[10:0]       in   sample index n
in_i/q[15:0]         in   y(n)
in_tag[15:0]         in   symbol tag, taken at n = 0
out_valid            out  bin strobe, bins k = 0..1023 in natural order
out_k[9:0]           out  bin index
out_i/q[17:0]        out  Y(k)
out_tag[15:0]        out  tag of the symbol the bins belong to
===================  ===  ==========================================

Bins of symbol s leave in natural order starting after the last bit-reversed
bin of s has left the SDF pipeline, one per sample period. The SDF advances
one point per kept sample, so the last bin of s is pushed out by the kept
samples of s + 1.

When every port stops at once without a core reset (an rx reset alone, or
all twelve lanes losing framing while the clock runs), the common counter
stops and the bins of the last symbol stay in the SDF. Their release passes
while they wait. ``fft_rx`` takes two clocks in a row without a strobe as a
stop, because strobes come every second clock while any port runs. It does
not read out a symbol if a stop falls between that symbol's last sample and
sample n = 1,150 of the next symbol, whose step pushes the last bin out of
the SDF. The dropped symbol's 1,024 bin slots stay empty, so the following
symbols keep their latency. Without this every later frame would carry the
symbol before its own, 46.08 us late.

A stop that falls exactly on a symbol's end, where the last character of the
symbol also closes a lane frame, turns the last sample into the stop word.
``fft_rx`` then sees the symbol one sample short and drops it on the restart,
so that symbol is lost although its last frame was good. The later symbols
keep their latency.

``canceller`` (per port), ``tone_buffer`` (per port), ``correlator`` (per
port), ``denoiser`` (one for all ports) and ``coef_ctrl`` (one for all ports) are
in the core
section below. ``link_tx`` takes per port on clk_core:

==================  ===  =================================================
tx_valid            in   tone strobe, for every symbol in which the port
                         ran, NO_COEF symbols included (their tone values
                         are undefined, and link_tx discards them with the
                         idle frame)
tx_first            in   tone 0 of a symbol
tx_symbol[2:0]      in   symbol count low bits
tx_z_i/q[15:0]      in   Z_p(k)
tx_hdr_valid        in   one per symbol in which the port ran, with or
                         before its tone 0
tx_hdr[47:0]        in   symbol count[47:32], version[31:16],
                         C0[3:0] reason at [15:12], C5 at [11:4],
                         m at [3:0]
==================  ===  =================================================

For a symbol in which the port did not run, the canceller sends neither a
header nor tones.

Latency
-------

Measured from the last bit of a symbol's last sample at the input pins to the
last bit of its frame at the output pins.

=======================================  ===================
Step                                     After last sample
=======================================  ===================
bit-reversed bins out of the SDF         0 to 46.5 us
natural order out of ``fft_rx``          46.5 to 87.5 us
subtractor out to ``link_tx``            46.8 to 87.7 us
frame release, 8,250 clk_rx after mark   55.2 us
frame end, 2,059 characters              89.5 us
=======================================  ===================

Limit 100 us. Spread across resets within one output lane word (33.3 ns).
The plan had the last bin leave the SDF at 46.0 us. The SDF's own pipeline
adds 18 points and ``fft_rx`` starts the natural-order read after the last
bit-reversed bin is written, so bin 0 leaves 2,327 clocks (46.54 us) and bin
1,023 4,373 clocks (87.46 us) after the last sample enters ``fft_rx``. The
tone alignment and the subtractor add 11 clocks.

Release and frame end
~~~~~~~~~~~~~~~~~~~~~

Tone k of a symbol reaches ``link_tx`` 46.76 + 0.04 k us after the last
sample has entered the FFT. A frame sends tone k as word k, which is complete
0.15 + 0.0333 (k + 1) us after the release, because the comma and header take
nine characters. The lane is faster than the tones, so tone 1,023 decides.
The release must come no earlier than

.. math::

   46.76 - 0.15 + 1023 \times (40 - 33.3) \ \mathrm{ns} = 53.43 \ \mathrm{us}

after the last sample enters the FFT. The release is counted from the
symbol-end mark, which ``link_rx`` makes 22 ``clk_rx`` (0.15 us) after the
last bit of sample 1,151 has left the input gearing. The samples reach the
FFT later than the mark, and that difference comes out of the margin:

=========================================================  ========
Item                                                       us
=========================================================  ========
release after the mark, 8,250 clk_rx                       55.00
earliest safe release after the FFT input                  -53.43
aligner fill and first-release slack, 14 sample periods    -0.56
bridge crossing and aligner pipeline (estimate)            -0.12
margin                                                     0.89
=========================================================  ========

The frame then takes 2,059 characters (34.32 us). Counted from the input
pins, the top-level testbench measures the frame end at 89.46 to 89.56 us
after the last sample in every scenario, 10.4 us inside the limit (runs of
``tb/top/run.sh all-ci``, see ``runs/``). ``link_tx`` underruns show as an
abort mark, and none appears outside a reset or clock loss.

At release a port's output FIFO holds the tones made since tone 0, about
(0.15 + 55.00 + 0.15 - 46.76 - 0.12) / 0.04 = 211 words, and it drains from
then on because the lane is faster. The 512 x 36 FIFO holds more than twice
that. The tone buffer overwrites tone k of symbol s + 2 4.6 us after it has
been read for symbol s.

Latency spread
~~~~~~~~~~~~~~

The delay must be the same after every reset to within one output lane word.
The release is counted in ``clk_rx``, which is locked to the input, and the
mark carries the bit position of the comma alignment (``mark_pos``), so the
receive side adds no grid. The remaining terms:

================================================  ====  =======
Term                                              Bits  ns
================================================  ====  =======
tx character grid, a frame starts on a character  10    16.7
release synchronizer, one clk_tx                  4     6.7
release delay, 55.15 us x 100 ppm (assumed)             5.5
frame length, 34.32 us x 50 ppm (assumed)               1.7
total                                                   30.6
================================================  ====  =======

The last two rows are the change in frequency of the forwarded clock and of
the local oscillator between the two resets that are compared. We assume a
forwarded clock within +-50 ppm and a local oscillator within +-25 ppm over
all conditions (both assumed), so the changes are at most 100 ppm and
50 ppm. The total leaves 2.7 ns against 33.3 ns. Note that a forwarded clock
that may move by 200 ppm between resets would add 11.0 ns and break the
budget.

Coefficient update
------------------

- A run starts only at a training symbol with m = 0, only while all three
  ports are running and the correlators are free. It is discarded unless all
  three ports stay running and every symbol is a training symbol with m in
  step, through symbol M - 1. A discarded run never starts the denoiser or a
  swap.
- After symbol M - 1 the denoiser reads the nine accumulator sets; the
  three correlators are freed together after the ninth read.
- The shadow set goes EMPTY, WRITING, READY. The denoiser starts only when
  the shadow is EMPTY. When all nine responses are written and the last
  averaged word has been stored it is READY.
- One swap register holds the active bank select (one bit for all nine
  responses), the 16-bit set version and the valid flag. A READY set is
  swapped in the gap between two symbols at the subtractor unless the host
  hold is set; the version increments and the valid flag sets. The old
  active bank becomes EMPTY.
- The subtractor latches the bank select and version at tone 0 of a symbol.
- READY and the swap request are outside the asynchronous core reset and
  cleared synchronously. Bank select, version and valid clear only at
  power-on or on a host command.

Training runs
~~~~~~~~~~~~~

Port q sends c_q(m) P_m(k) in training symbol m. The three codes are
orthogonal over every four consecutive values of m, so the signed sums of a
run of M = 4, 8 or 16 symbols cancel the other two sources and leave C_pq(k)
in accumulator q of port p. A run must therefore begin at m = 0 and keep m
in step. The window keeps time taps 0 to 127 (WINDOW_LEN, the prefix length)
of each response and zeroes the rest, which drops the noise outside the
channel's delay spread.

``coef_ctrl`` applies these rules at tone 0 of each symbol, from its tag:

- A run opens on a training symbol with m = 0 whose tag shows all three
  ports running, while the correlators are free.
- Each further symbol must be a training symbol with the next m and the next
  symbol count, and its tag must show all three ports running. The running
  bits are the AND over the whole symbol, so a port that is down for one
  sample breaks the run.
- A run that breaks is discarded. If the symbol that breaks it is itself a
  valid opening symbol, a new run opens on it.
- After symbol M - 1 the run waits until the shadow set is EMPTY and then
  starts the denoiser.

A port that is down delivers zero samples, so a run made while it was down
would estimate that port's three responses as zero, and the swap would
replace its good coefficients. This is why a run needs all three ports from m = 0 to
M - 1.

Handover
~~~~~~~~

========  ========================================  ======================
Shadow    Meaning                                   Left on
========  ========================================  ======================
EMPTY     the non-active bank holds nothing in use  denoiser start
WRITING   the denoiser writes the nine responses    set_done and the last
                                                    store, core reset
READY     the set is whole and waits for a gap      swap, core reset
========  ========================================  ======================

The handover model (Murphi) checks these rules, which the RTL must keep:

- The cancellers store only into bank ``coef_wr_bank``, which ``coef_ctrl``
  sets to NOT ``active_bank`` at the denoiser start, and only while the
  shadow is WRITING. Port B reads A from the other bank, which stays active
  until the set has been stored and swapped.
- READY rises only after ``set_done``, in the clock after one in which no
  canceller has a store or a sum in flight, so the change decision of its set
  is already registered (see Averaged store).
- Outside the core reset, these flops of ``coef_ctrl`` sample signals from
  inside it:

  - ``swap_request`` samples ``gap``, and the swap register loads only from
    ``swap_request``, one clock later. A reset edge can therefore delay or
    cancel a swap but never split it between ports.
  - ``set_decided`` and the change flops sample ``set_done``,
    ``coef_store_busy`` and the change sums through ``set_stored``, and
    READY samples ``set_decided``. All three clear synchronously in every
    clock of the reset, so a load on the reset edge cannot reach the swap
    register. Such a load can happen when the store pipelines of the
    cancellers reset one clock edge before ``coef_ctrl`` and show no store in
    flight. ``set_decided`` and then READY are high for one clock each and
    are cleared, with the swap request, in the clocks after. The cancellers'
    sums clear with their store pipelines, and a D_p of 0 never exceeds the
    threshold, so such a load never decides a change. ``clear_request``
    samples the COEF_CLEAR strobe, which a reset can cut but not raise.
  - The restart flags sample the core reset itself and the tone 0 tags. A
    reset edge may set a flag one clock later than the reset, but every
    clock of the reset sets all three.
  - The latch of the denoiser start samples ``denoiser_start``. A reset
    edge on the latch clock can load some of its registers and not others.
    That run is abandoned, because WRITING and the denoiser are inside the
    reset, and the reset sets every restart flag, so the next latch reloads
    all its registers and takes all three ports whole.

  The update counts load only from ``swap_request``, ``clear_request`` and
  the restart flags, which are all outside the reset.
- The counts change only at a swap and on COEF_CLEAR, by the rules of
  Shifts, restarts and counts.
- ``gap`` falls at least two clocks before the clock in which the cancellers
  latch the bank select for tone 0, and the latch takes the value from before
  that clock. The gap at the subtractor is 128 sample periods, so this costs
  nothing.
- A core reset discards a READY set unless its swap request has already been
  taken. Either outcome is legal, because the set is whole in both.
- HOLD clears only at power-on or by a host write. A host that holds the
  banks cannot see a core reset, so the reset must not release them.
- A write to HOLD is acknowledged only after a core clock has sampled it, so
  a swap that was already requested has finished before the host can read
  the version.
- COEF_CLEAR sets the version to 0 and clears the valid flag. The bank select
  is left as it is.
- The restart flags, the counts and the change decision never hold READY or
  the swap back. From every state a swap can follow, and a port that has
  restarted for any reason, a change included, can reach s_p >= 2 again.

The host reads a whole set in one of two ways. It reads COEF_STATUS, then the
responses of the active bank, then COEF_STATUS again, and keeps the data if
the version did not change. Or it sets HOLD, reads COEF_STATUS and the bank,
and clears HOLD. A READY set waits while HOLD is set and swaps at the first
gap after HOLD clears. Equal versions prove a whole set unless 65,536 swaps
fell inside the read, which takes at least 36 s (M = 4).

Update time and rate
~~~~~~~~~~~~~~~~~~~~

The denoiser streams 18 passes of 1,024 points back to back (I0, I1, I2, F0,
I3, F1, I4, F2, I5, F3, I6, F4, I7, F5, I8, F6, F7, F8, where In is the
inverse pass of response n and Fn its forward pass), and the last pass drains
in another 2,048 clocks, 20,480 clocks (409.6 us) in all. The ninth read ends
with the fifteenth pass, 15,360 clocks after the start, so the correlators
are free 87.0 + 307.2 = 394.2 us after the last sample of symbol M - 1.

For M = 16, from the first sample of training symbol 0:

============================================================  ==========
Step                                                          us
============================================================  ==========
16 training symbols                                           737.28
tone 1,023 of symbol 15 accumulated                           87.02
denoiser                                                      409.60
wait for a gap at the subtractor, at most one symbol          46.08
swap, from the first training sample                          1,279.98
============================================================  ==========

With unbroken training the board repeats m = 0 to M - 1. The symbol with
m = 0 right after a run meets busy correlators and is skipped. A later one
opens a run if its tone 0 reaches the correlators (46.1 us after its last
sample) after they are free. For the symbol j symbols after the end of the
run that means j x 46.08 + 46.1 > 394.2 us, that is j >= 8. The opening
symbols come at j = 1, M + 1, 2M + 1 and so on:

=====  ===========  =================  ===============
M      Update time  Symbols an update  Updates a second
=====  ===========  =================  ===============
4      727.0 us     12                 1,808
8      911.3 us     16                 1,356
16     1,280.0 us   32                 678
=====  ===========  =================  ===============

For M = 16 the next m = 0 comes at j = 17, so there is one update every 32
symbols (1.475 ms), 678 a second.

Exponential averaging
~~~~~~~~~~~~~~~~~~~~~

With AVG_SHIFT = S above 0, the cancellers store an exponential average of
successive estimates instead of each new one. For response (p, q) and tone k
the word stored in the shadow bank is, for I and Q separately,

.. math::

   W = A + \mathrm{rnd}(N - A, s_p)

N is the new estimate from the denoiser, A the word of the same response and
tone in the active bank, and s_p the shift of port p for the run (0 to 7).
All three are 18-bit coefficients. ``rnd`` is the rounding of Fixed-point
formats, with rnd(x, 0) = x, so a tie rounds up: x = -2^(s-1) gives 0 and
x = 2^(s-1) gives 1.

- N - A takes 19 bits and the rounding sum 20. With a 19-bit sum, A =
  -131,072, N = 131,071 and s = 2 give 262,145, which wraps, and W comes out
  as +65,536 instead of -65,536. The step rnd(N - A, s) keeps 19 bits,
  because s = 1 can give +131,072.
- W always lies between A and N inclusive, so A plus the step fits 18 bits
  and nothing saturates.
- With s_p = 0 the stage passes N, and port B of the active bank is not read
  at all. The first set after power-on therefore takes no word from an
  unwritten bank.
- A difference N - A from -2^(s-1) to 2^(s-1) - 1 leaves W = A. Without
  noise an estimate can settle up to 2^(s-1) LSB away from N, which is
  64 LSB (about 0.001) at s = 7.

S = 0 turns averaging off, and each stored word is then the N of release
1.0.

Shifts, restarts and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coef_ctrl`` keeps a restart flag and an update count n_p (32 bits,
saturating) for each port. The shift of a run is 0 for a port whose flag is
set, and otherwise

.. math::

   s_p = \min(S, \lfloor \log_2(n_p + 1) \rfloor)

Because floor(log2(n + 1)) >= k exactly when n >= 2^k - 1, the RTL compares
n_p with 1, 3, 7, 15, 31, 63 and 127 and needs no 33-bit add. After a
restart the sets of a port take the shifts 0, 1, 1, 2, 2, 2, 2, then 3 eight
times, 4 sixteen times and so on, up to S. The first set is taken whole and
the following ones approximate a running mean, which removes the start-up
bias of a plain exponential average.

A port restarts

- at power-on (all ports),
- on COEF_CLEAR (all ports),
- at tone 0 of each symbol whose tag has the port's running bit clear,
- in every clock in which the core reset is asserted (all ports), which
  also covers a clock loss. The flags sample the reset synchronously, like
  READY,
- when no tone 0 has reached ``coef_ctrl`` for two symbol periods (4,608
  clocks, all ports).
- when the change detector finds a change in the port's own set (see
  Channel-change restart), in the clock after the set is stored. This is
  always after the latch of that set and before its swap.

The running bits of the tag are the AND over the whole symbol, so a port
that is down for one sample restarts at tone 0 of that symbol, in symbol
order with the runs. When every port stops at once (an rx reset alone, or all
twelve lanes losing framing while the clock runs), the aligner sends no
samples and ``fft_rx`` drops the symbols cut by the stop, so no tag can show
the break. The silence rule covers this case. It fires during the outage,
after the latch of any run that ended before it and at least M symbols
before the latch of any run after it, so it keeps symbol order too. The
model takes such an outage as symbols in which no port runs.

At the denoiser start, in the clock of ``denoiser_start``, ``coef_ctrl``
latches for the run:

- the shifts s_0 to s_2 (``port_shift``), from S, the flags and the counts,
- the flags themselves, which decide the counts at the swap,
- ``coef_wr_bank`` = NOT ``active_bank``, the bank into which port B of the
  cancellers stores. Port B reads A from the other bank.

The flags clear in the same clock, but a restart in that clock wins and
leaves its flag set, so a COEF_CLEAR on the latch clock is never lost. All
nine responses of a run use its latch, so an AVG_SHIFT write or a restart in
mid-run cannot mix shifts within one set. AVG_SHIFT applies to the next set
that the denoiser starts. A write whose strobe reaches ``coef_ctrl`` in the
latch clock applies to the set after that one.

The denoiser starts only with the shadow EMPTY. If it is EMPTY when a run
ends, the latch falls in the gap after the run's last symbol, before the next
tone 0. If the run has to wait for a set that HOLD keeps READY, the latch
comes two clocks after the swap clock. A swap requested in one of the last
three clocks of a gap then puts the latch after tone 0 of the next symbol at
``coef_ctrl``, and a restart from that symbol's tag reaches the run being
latched. In that case the side of the latch on which the restart falls
depends on the clock in which HOLD was cleared.

The counts change only at a swap, on COEF_CLEAR and at power-on:

- At a swap, in the clock in which the version increments, n_p becomes 0 if
  the port's flag is set in that clock, 1 if the run latched the flag set,
  and n_p + 1 otherwise, saturating at 2^32 - 1. A restart in the swap clock
  itself counts as after the swap.
- After a restart between the latch and the swap, the set is still swapped
  in and used, but the count becomes 0 and the next set is taken whole.
- COEF_CLEAR sets all counts to 0 and all flags. It does so in a swap clock
  too, although the version then still increments as in release 1.0.
- A restart alone sets only its flag. HOLD therefore freezes the counts with
  the version, through a core reset too.

n_p is thus the number of sets swapped into port p since its last restart,
except that it reads 0 after a swap whose run had a restart after its latch.

Averaged store
~~~~~~~~~~~~~~

The averaging stage sits at the write side of each canceller's banks, and
port B of the coefficient RAMs serves it. A denoiser write passes these
stages:

=====  ================================================================
Clock  Valid in that clock
=====  ================================================================
0      N on the denoiser's write bus (``coef_wr_*``)
1      N in the canceller's write register, port B read of A
2      RAM read of A
3      A from the RAM output register, A and N at ``coef_average``
4      step rnd(N - A, s_p), N - A and A registered for the change sums
5      W, stored into the shadow bank by port B at the end of the clock,
       \|N - A\| and \|A\| of the word registered
6      D_p and R_p take the word at the end of the clock
7      D_p and R_p final, the set is stored (``set_stored``), the change
       decision is formed
8      decision flop ``change`` and ``set_decided`` high, held values
       loaded, restart flag and CHANGE_COUNT load at the end of the clock
9      READY and the restart flag seen
10     earliest swap request
=====  ================================================================

``store_busy`` is high in clocks 1 to 6 of every write. The denoiser raises
``set_done`` in clock 1 of its last write. ``coef_ctrl`` notes it, and in the
first clock in which no canceller has a store in flight
(``coef_store_busy``, the OR of the three ``store_busy``) the set is stored
and the change decision is registered. READY sets, and WRITING clears, one
clock later from the registered ``set_decided``, so READY is seen in clock 9,
four clocks after the last store, and the shadow shows WRITING until then.
It was seen in clock 7 in release 1.1 and in clock 2 in release 1.0.

Without this wait the swap could take place before the last store. A
``set_done`` that falls in a gap, about one update in nine, lets the swap
follow at once, and a core reset after the swap request then stops the last
store, so the new active set keeps tone 1,023 of response 8 from two sets
back. In the built design this case does not arise on its own. The denoiser's
``set_done`` comes 19,481 clocks after its start, and a start falls 7 clocks
into a gap or in the clock after a swap, which is also in a gap, so
``set_done`` lands 1,051 to 1,306 clocks after a gap opens (a gap is 256 of
the 2,304 clocks of a symbol). The wait is kept, because a change of the
denoiser's length would bring the case back, and the testbench reaches it
with the START_HOLDOFF test hook. With the wait, a core reset that stops the
store pipeline always finds the shadow WRITING. WRITING is inside the core reset, so the set goes EMPTY
and not READY.

The bank into which port B stores, and the bank from which it reads A, come
from ``coef_wr_bank`` as latched at the denoiser start, not from the live
bank select. They stay fixed until the set has been swapped, because the next
latch needs an EMPTY shadow. The cancellers take the select straight from
``coef_ctrl``, whose latch is outside the core reset. A registered copy
inside the reset could clear ahead of the store enable when the reset is
asserted and let a store in flight land in the active bank.

Port A reads both banks at every tone, so it also reads the shadow bank while
port B stores into it. Where the two ports meet on one address the block
RAM's read data is undefined (the simulation body of ``mem_tdp`` returns X).
The bank select discards the tone read of the shadow, but a host read of the
shadow during WRITING can return such a word.

Tracking
~~~~~~~~

The stores and the change decision add seven clocks (0.14 us) between the
last write and READY. The correlators are still freed by the ninth read, so
the next run opens at the same symbol as before. The rate stays one update
every 32 symbols (1.475 ms), 678 a second with unbroken M = 16, and the bound
on the update time grows by the same 0.14 us to 1,280.1 us. Because READY
comes seven clocks later than in release 1.0, a swap can move to the next
gap, one symbol later, when READY falls at the end of a gap, also with
S = 0.

In steady state (s_p = S) the weight of a new set is 2^-S. For estimation
noise that is independent from set to set, the noise variance of the average
is 2^-S / (2 - 2^-S) of that of one set, and a change of the channel is
followed with a time constant of about 2^S updates:

=====  =======  ========  =========  =========  ===============
S      New set  Variance  Reduction  Time       Time constant,
       weight   ratio     (dB)       constant   unbroken M = 16
                                     (updates)  (ms)
=====  =======  ========  =========  =========  ===============
1      1/2      1/3       4.8        2          2.9
2      1/4      1/7       8.5        4          5.9
3      1/8      1/15      11.8       8          11.8
4      1/16     1/31      14.9       16         23.6
5      1/32     1/63      18.0       32         47.2
6      1/64     1/127     21.0       64         94.4
7      1/128    1/255     24.1       128        188.7
=====  =======  ========  =========  =========  ===============

The shift reaches S after 2^S - 1 sets from a restart, so these figures hold
from set 2^S on.

The suppression report of the model gives the figures below for a static
channel on the three channel sets with the far-end signal present (worst of
the nine ports, dB, with unbroken M = 16 training). The last row is the
number of updates after a step change of the channel, without a restart,
until every port is back at 40 dB.

=====================  ======  ======  ======  ======
Update                 S = 0   S = 2   S = 4   S = 6
=====================  ======  ======  ======  ======
1                      41.2    41.2    41.2    41.2
2                      40.9    43.8    43.8    43.8
4                      40.6    46.3    46.3    46.3
8                      40.8    48.2    48.6    48.6
16                     40.9    48.5    50.9    50.9
24                     40.9    48.6    51.9    51.9
32                     40.9    48.6    52.3    52.3
40 dB after a step     1       18      78      319
=====================  ======  ======  ======  ======

The 40 dB after sixteen training symbols holds for every S, because the first
set after a restart is taken whole.

The channel-change restart below shortens the last row to two updates for
any change that it detects. At the reset value of CHANGE_GAIN the smallest
detected change of one port's echo is a step of -0.1 dB (38.8 dB below the
echo), and a smaller step is left to the average at the rate of the table
above, while every port stays at 41.8 dB or more.

Channel-change restart
~~~~~~~~~~~~~~~~~~~~~~

Averaging makes a port slow to follow a change of its own channel (78
updates with S = 4 and 319 with S = 6 to regain 40 dB, see Tracking). Each
port therefore compares, in every run in which it is averaged, how far its
new estimate lies from the active one with the noise of the new estimate
itself, and restarts when the distance is too large to be noise. The test
needs no multiplier and no RAM.

For port p the run forms three L1 sums over the port's three responses
(r = 3p, 3p + 1, 3p + 2), each over I and Q:

=====  ===============================================  ==========  ================
Sum    Terms                                            Unit        Bound
=====  ===============================================  ==========  ================
E_p    \|h(n)\| over time taps 128 to 1,023 of the      denoiser    896 x 3 x 2^18
       inverse pass, before the window zeroes them
D_p    \|N - A\| over the 3,072 stored words            canceller   3,072 x 2^19
R_p    \|A\| over the same words                        canceller   3,072 x 2^18
=====  ===============================================  ==========  ================

Each is 32 bits wide and never overflows. The channel lies inside the
128-tap window, so the taps that the window zeroes hold estimation noise only,
and E_p measures the noise of N at any M, far-end level and return loss. D_p
and R_p take a word only when the port's shift for the run is above 0,
because port B reads A only then, and they read 0 after a run with s_p = 0.
E_p clears at the denoiser's run start and is final once the inverse pass of
response 8 has left the engine, when the denoiser pulses ``noise_done``. D_p
and R_p clear with ``denoiser_start`` and are final in clock 7 of the last
write (see Averaged store). All three, and the threshold below, are inside
the core reset. R_p is formed for the host only.

``coef_ctrl`` latches CHANGE_GAIN at the denoiser start with the shifts. G
is its value with four fraction bits (0 to 31.9375). After ``noise_done`` it
forms the threshold T_p = G x E_p (41 bits) by shift and add, one bit of G a
clock, about 3,000 clocks before the last store. In the clock in which the
set is stored it decides

.. math::

   c_p = (s_p \ge 2) \wedge (G \ne 0) \wedge (16 D_p > G E_p)

and registers the result in the change flop of the port, one clock ahead of
READY (Averaged store, clock 8). A change sets the port's restart flag, so
the set is still swapped in and used, the port's count reads 0 after that
swap and its next set is taken whole. No other rule of Shifts, restarts and
counts changes. The change flops sit outside the asynchronous core reset
and clear synchronously like READY, and CHANGE_COUNT_p counts from them
alone, so a reset edge in the decision clock can neither split the 32-bit
increment nor count a change from sums that clear unevenly. In the same
clock, unless the core reset is asserted, the held values CHANGE_DIST_p,
CHANGE_NOISE_p and CHANGE_REF_p of all three ports load D_p, E_p and R_p.
They and the counts reset only at power-on. COEF_CLEAR clears the counts,
and a clear in the clock of a change wins, while the restart flag is set
either way.

The sums pool the echo and both crosstalk responses of the port. A
crosstalk response lies 20 dB under the echo with the same absolute noise,
so a ratio taken per response would trip on the noise of a crosstalk
response alone.

Static ratio
^^^^^^^^^^^^

The inverse pass is scaled by 1/1,024 and the forward pass of the 128 kept
taps is unscaled, so each word of N carries the noise of 128 taps, while E_p
sums 896 noise taps a response. For independent Gaussian noise of variance
sigma^2 on every tap, E|x| = sigma sqrt(2 / pi), and for a static channel

.. math::

   \frac{D_p}{E_p} = \frac{1024 \sqrt{128}}{896} \sqrt{1 + r} = 12.93 \sqrt{1 + r}

where r is the noise variance of A relative to one set. The factor does not
depend on M, the far-end level or the channel. r follows from the shifts
after a restart (Shifts, restarts and counts):

===================================  =====  ======  =====================
Set after a restart                  s_p    r       D_p / E_p
===================================  =====  ======  =====================
2                                    1      1       18.3, no decision
3                                    1      1/2     15.8, no decision
4, the first with s_p = 2            2      3/8     15.2
steady state, S = 2                  2      1/7     13.8
steady state, S = 4                  4      1/31    13.1
steady state, S = 6                  6      1/127   13.0
===================================  =====  ======  =====================

At s_p = 1, A is one or two whole sets and the static ratio comes close to
any usable G, so no decision is made there. With AVG_SHIFT 1 the detector
therefore never acts, and the average follows a change within a few updates
anyway. With s_p = 0 A is not read, so power-on and COEF_CLEAR never reach a
decision. The sums are taken over about 750 independent terms a port (the
noise of N is spread by the window over 128 taps of each response), so the
ratio varies by about 2.5 % from run to run.

The suppression report runs 64 static updates on each channel set at M = 4,
8 and 16, with the nominal far end and 6 dB stronger, at S = 2, 4 and 6.
None restarts. The largest ratio is 16.36 (M = 4), always from the first set
with s_p = 2 after power-on, and the means are 13.3 to 13.9. The reset value
of G is 18.0 (CHANGE_GAIN 0x120).

Because the first set with s_p = 2 sets the margin, the report also takes
that set after a restart on 1,000 further channel sets, at M = 4, 8 and 16
and far-end levels of -41, -38, -32 and -26 dB, none of them used above. Over
the 3,000 port sets the ratio has a mean of 15.16 and a standard deviation of
0.42 (2.8 %), whatever M and the far-end level. The largest is 16.75, which
leaves 0.62 dB (20 log10(18.0 / 16.75)) to G, and no run restarts. A register
of 8 bits with four fraction bits would stop at 15.94, below both largest
ratios, so CHANGE_GAIN has 9 bits.

Detection and recovery
^^^^^^^^^^^^^^^^^^^^^^

A change that falls between two runs shows in the first run after it, whose
set is swapped in and flagged, and the next set is taken whole, so the port
is at its single-set suppression two updates after the change. A change
inside a training run gives a mixed N. That set is averaged and swapped as
before, and the detector fires on it or on the run after, whichever sees the
change first. A change smaller than the noise that G allows is not detected,
and the average removes it at the rate of the Tracking table.

In the report a redraw of all nine responses, of one echo or of one
crosstalk response that lands inside the run, from training symbol 1, 8 or
15 on, restarts its ports in that run on every channel set at S = 2, 4 and
6. The mixed set is used for one update, with the worst port at -3.3 to
19.4 dB, and every port is back at 40 dB at the second update, as after a
redraw between two runs.

The report redraws, after 64 updates of each channel set, all nine
responses, one port's echo alone or one crosstalk response alone. At S = 2,
4 and 6 every redraw is detected in the first run after it, only the ports
whose responses changed restart, and every port is back at 40 dB at the
second update, against 18, 78 and 317 updates with CHANGE_GAIN 0. For a
step of one port's echo (worst of the three channel sets):

=========  =========  ==========  ======================  =====================
Echo step  Change to  Detected    Lowest without the      Updates to 40 dB,
(dB)       the echo               detector, S = 2, 4, 6   detector on / off,
           (dB)                   (dB)                    S = 6
=========  =========  ==========  ======================  =====================
-0.05      -44.8      never       45.0, 44.7, 44.5        1 / 1
-0.07      -41.9      1 of 9      43.0, 42.1, 41.8        1 / 1
-0.1       -38.8      always      40.6, 39.2, 38.8        2 / 11
-0.2       -32.9      always      35.0, 33.2, 32.8        2 / 55
-1.0       -19.3      always      20.8, 18.9, 18.5        2 / more than 128
=========  =========  ==========  ======================  =====================

The smallest change of one port's echo that G = 18.0 detects at every S is
a step of -0.1 dB, 38.8 dB below the echo. Smaller changes are missed, and
they leave the port at 41.8 dB or more, so a missed change never costs the
40 dB. A step of -3 dB takes three updates, because one whole set then gives
about 38 dB against the weaker echo and the third set, averaged with
s_p = 1, is the first at 40 dB.

Core units
----------

The symbol tag bits [2:0] leaving ``fft_rx`` are the AND of the port-running
bits over all 1,152 samples of the symbol, so a port that drops in mid-symbol
marks that symbol absent. Bits [15:3] are taken at n = 0.

``tone_buffer`` (per port q) writes X_q(k) from the aligner stream (slots
n = 128 + k) into one of two symbol halves (symbol count bit 0) and is read
once per bin; the word goes to all three cancellers and, for q = 0, to the
three correlators as the pilot. Its read data is aligned with the bins by a
fixed delay inside the core.

``correlator`` (per port p), on clk_core:

========================  ===  ================================================
bin_valid, bin_k,         in   Y_p stream from fft_rx
bin_i/q, bin_tag
pilot_i/q[15:0]           in   X_0(k) of the same symbol, aligned with the bins
acc_enable                in   this symbol belongs to a run (held from k = 0)
acc_first                 in   m = 0, overwrite instead of add
acc_m[1:0]                in   m mod 4, selects the cover-code signs
acc_shift[3:0]            in   10 + log2(M)
acc_done                  out  pulse after tone 1023 of a symbol is written
rd_en, rd_resp[1:0],      in   denoiser read of accumulator q
rd_addr[9:0]
rd_data[35:0]             out  exactly 2 clocks after rd_en
========================  ===  ================================================

``denoiser`` (one for all ports), on clk_core, one point a clock:

=============================  ===  =========================================
start                          in   pulse, shadow set is EMPTY and a run ended
busy                           out  from start to the last write
reads_done                     out  pulse when the ninth set has been read
set_done                       out  pulse after the last write of response 8
acc_rd_en, acc_rd_port,        out  accumulator read, port p, source q, tone
acc_rd_resp, acc_rd_addr
acc_rd_data[35:0]              in   exactly 2 clocks after acc_rd_en
coef_wr_en, coef_wr_port,      out  shadow-bank write, natural tone address
coef_wr_resp,
coef_wr_addr, coef_wr_data
noise_sum[3][31:0]             out  E_0 to E_2 of the run
noise_done                     out  pulse, E_0 to E_2 final
=============================  ===  =========================================

``canceller`` (per port p) holds two banks of three responses, the averaging
stage ``coef_average``, the subtractor with two complex multipliers, and the
header builder. Each response of a bank is a pair of ``mem_tdp`` of
1,024 x 18 (I and Q), each one DP16KD in true dual-port mode, so the three
cancellers take 36 DP16KD as in release 1.0 and no LUT RAM. Port A serves the
tone reads, which read both banks of every response at every tone, and the
host reads in a clock without a bin. Port B reads A from the active bank and
stores W into the shadow bank (see Averaged store).

=============================  ===  =========================================
bin_valid, bin_k, bin_i/q      in   Y_p stream
bin_tag                        in
tone_i/q[3][15:0]              in   X_q(k), aligned with the bins
active_bank                    in   from coef_ctrl, latched at tone 0
coef_valid, set_version,       in   latched at tone 0 into the header
hold
coef_wr_en, coef_wr_resp,      in   new estimate N for bank ``coef_wr_bank``
coef_wr_addr, coef_wr_data,
coef_wr_bank                   in   latched at the denoiser start
avg_shift[2:0]                 in   s_p of this port, held through the run
store_busy                     out  a write is still in the store pipeline
                                    or the change sums
sum_clear                      in   ``denoiser_start``, clears D_p and R_p
dist_sum[31:0], ref_sum[31:0]  out  D_p and R_p of the run
host_rd_en, host_rd_resp,      in   host readback (one free slot a tone).
host_rd_bank, host_rd_addr          host_rd_en is a one-clock strobe, given
                                    only while no host read is in flight,
                                    and port, source, bank and address are
                                    valid in that clock
host_rd_data[35:0],            out  host_rd_ack is a one-clock pulse with
host_rd_ack                         host_rd_data
tx_*                           out  to link_tx, see above
=============================  ===  =========================================

``coef_ctrl`` (one for all ports) runs the training state machine and the handover. It
sees the bin tags, drives the correlators' acc_* inputs, starts the
denoiser, and owns the swap register (``active_bank``, ``set_version``,
``coef_valid``) and the shadow state. Its ``gap`` input is high between
tone 1,023 of one symbol and tone 0 of the next at the subtractor, and it
falls at least two clocks before the clock in which the cancellers latch the
bank select for tone 0. It also keeps AVG_SHIFT, the restart flags and the
update counts, and latches the shifts, CHANGE_GAIN and ``coef_wr_bank`` at
the denoiser start (see Shifts, restarts and counts). It forms the change
decision and keeps CHANGE_COUNT and the held values (see Channel-change
restart).

=============================  ===  =========================================
rst_n                          in   core reset
por_n                          in   power-on reset of the swap register, the
                                    registers, flags, counts and latch
bin_valid, bin_k, bin_tag      in   port A's bins, two clocks ahead of the
                                    correlators
gap                            in   between symbols at the subtractor
acc_enable, acc_first,         out  correlator control, see correlator
acc_m, acc_shift
acc_done                       in   AND of the three correlators' acc_done
denoiser_start                 out  pulse, the latch clock
denoiser_reads_done            in   ninth accumulator set read
denoiser_set_done              in   pulse after the last write of response 8
coef_store_busy                in   OR of the three cancellers' store_busy
active_bank, set_version,      out  swap register
coef_valid
coef_wr_bank                   out  NOT active_bank, latched at the denoiser
                                    start
port_shift[3][2:0]             out  s_p, latched at the denoiser start
reg_train_len_we,              in   TRAIN_LEN write strobe and value
reg_train_len[4:0]
reg_hold_we, reg_hold          in   HOLD write strobe and value
reg_coef_clear                 in   COEF_CLEAR pulse
reg_avg_shift_we,              in   AVG_SHIFT write strobe and value
reg_avg_shift[2:0]
train_len[4:0], hold,          out  register values
avg_shift[2:0]
restart[2:0]                   out  restart flags of ports A, B and C
update_count[3][31:0]          out  n_0 to n_2
dist_sum, ref_sum,             in   D_p and R_p of the three cancellers, E_p
noise_sum [3][31:0]                 of the denoiser
noise_done                     in   E_p final
reg_change_gain_we,            in   CHANGE_GAIN write strobe and value
reg_change_gain[8:0]
change_gain[8:0]               out  register value
change[2:0]                    out  decision flops, one clock a change
change_count, change_dist,     out  CHANGE_COUNT, CHANGE_DIST, CHANGE_NOISE
change_noise,                       and CHANGE_REF of ports A, B and C
change_ref [3][31:0]
train_state[2:0],              out  for COEF_STATUS
shadow_state[1:0]
=============================  ===  =========================================

Shell units
-----------

link_rx
~~~~~~~

Each lane comes in through an IDDRX2F with 4:1 gearing, four bits a
``clk_rx`` cycle. ``link_rx`` finds the comma at one of the ten bit offsets,
decodes the characters, checks running disparity and the frame rules of
Input lanes, deskews the four lanes of its port on the sequence number and
writes one bridge entry per sample (y and x, I and Q, with the start, stop,
training and m flags). The bridge is an asynchronous FIFO of 512 entries
with Gray pointers into ``clk_core``. At the last bit of sample 1,151 of
every symbol it makes a mark for ``link_tx`` (see Latency).

A lane takes its sequence number from the first header after the comma whose
CRC-8 checks. From then on it expects the number to step by one every frame,
so a single wrong number makes one bad frame and the lane stays locked.

Each lane has a deskew buffer of 16 words. While the lane is locked it
writes every word it delivers there, whether or not the port is up, and
keeps the buffer address and sequence number of the last two words 0 it
wrote. Loss of lock and an rx reset empty the buffer, and a bad frame drops
both records.

When the port arms, after the first lock, a hunt or any fault, it takes a
target frame. A lane can start from its last word 0, or from the next frame
it delivers when it holds none, and the target is the latest of these over
the four lanes. The target never goes back to a frame that the port has read
from or armed on, so no sample reaches the bridge twice. Each lane then reads
from the target's word 0, at the address it holds or at the one where it
writes it, and the four lanes are read together.

After a bad frame the port arms four ``clk_rx`` after the verdict. A lane
that runs ahead of the lane with the bad frame still holds word 0 of the
next frame, so the port joins at the first symbol start after the bad frame
for any skew up to 140 bits between the lanes of a port (35 ``clk_rx``, at
most 7 words). A lane that holds 14 words the port has not read stops the
port as a deskew overflow.

==================  ===  ====  ================================================
Port                Dir  Clk   Meaning
==================  ===  ====  ================================================
lane_bits[4][3:0]   in   rx    four bits of each lane, [0] first in time
mark                out  rx    pulse, 22 clk_rx after the last bit of n = 1,151
mark_pos[1:0]       out  rx    place of that bit in its group of four
lane_locked[3:0]    out  rx    lane has four good frames
port_up             out  rx    all four lanes locked and deskewed
frame_error         out  rx    pulse per bad frame of a locked lane
overflow            out  rx    bridge full, sticky until reset or LINK_CLEAR
br_pop              in   core  take the bridge head
br_valid            out  core  bridge head present
br_start, br_stop   out  core  head is sample 0 of a symbol, stream broke here
br_train, br_m      out  core  training flag and m of the head's symbol
br_y_i/q, br_x_i/q  out  core  the four lane words of the head
br_level            out  core  entries in the bridge as seen in clk_core
overflow_clear      in   rx    LINK_CLEAR, clears overflow
==================  ===  ====  ================================================

link_tx
~~~~~~~

Each port has a 512 x 36 output buffer in block RAM. Every entry carries the
word pair, the first-tone flag and the low symbol-count bits. The buffer is
written and read in ``clk_core``, and a two-word queue feeds an 8-word
asynchronous FIFO in LUT RAM that crosses into ``clk_tx``. The block RAM's
4.3 ns clock-to-output alone leaves too little of a 6.7 ns ``clk_tx`` period,
so the RAM is kept out of the transmit clock. A small header FIFO per port
carries one entry a symbol.

A release queue per port holds two marks in ``clk_rx`` and releases each
8,250 clocks after its mark. The queues and the mark crossing take
``rst_queue_n``, which is asserted only at power-on and on input clock loss,
so an rx reset alone keeps the marks of symbols already in the core
(finding S9). The release crosses to ``clk_tx`` as a stretched level through
a two-flop synchronizer, with ``mark_pos``, and the framer starts at the
first character boundary at or after the release bit time. The first bit of
the K28.5 leaves 47.4 to 67.6 ns after the mark plus 8,250 ``clk_rx``. While no marks arrive the
framer sends NO_INPUT idle frames on its own cadence of 6,912 ``clk_tx``
(46.08 us). The first mark stops that cadence. A frame in flight then ends
within 34.3 us, before the first release at 55 us.

A release whose FIFO head is not tone 0 of its symbol discards up to the next
first-tone flag and sends a RESYNC idle frame, so a reset of either side can
never shift later frames by a word. Between frames, every word without the
first-tone flag is dropped as it reaches the head.

A tx reset empties the header FIFO and the buffer while the core goes on
writing the symbol that the reset cut. The rest of that symbol arrives without
a header and is dropped, so it never fills the buffer, and the next symbol
goes out as a data frame at its own release. A release that finds no header
while the input is up sends:

- a RESYNC idle frame with the own cadence count if, since the last frame
  start, a word has waited at the head without its header or the tx reset
  has ended less than 128 ``clk_tx`` before, and the rest of that word's
  symbol is discarded,
- a NO_INPUT idle frame otherwise, because the header went in a core reset.

The first word of a cut symbol reaches the head about 0.25 us (37 ``clk_tx``)
after the reset ends, well inside the 128 clocks.

Abort mark: a data frame whose words stop coming after its header has gone
(core reset, input clock loss or FIFO underrun) is filled with zero words to
its full length and ends with the ones' complement of the CRC computed over
what was sent. A receiver that checks the CRC discards it, the frame cadence
is kept, and the following frames are idle frames with their reason. Without
the mark such a frame would end with a valid CRC over wrong tones.

====================  ===  ====  ======================================
Port                  Dir  Clk   Meaning
====================  ===  ====  ======================================
tx_* (per port)       in   core  words and header, see Unit ports
fifo_overflow[2:0]    out  core  sticky
mark[3], mark_pos[3]  in   rx    from link_rx
queue_overflow[2:0]   out  rx    a third mark arrived, sticky
input_up              in   tx    supervisor level, input clock present
tx_bits[6][3:0]       out  tx    lane 2p + (0 = I, 1 = Q), [0] first
tx_clk_bits[3:0]      out  tx    forwarded clock pattern
frame_abort[2:0]      out  tx    pulse at the end of an aborted frame
frame_resync[2:0]     out  tx    pulse at a RESYNC frame
release_late[2:0]     out  tx    a release found its FIFO short, sticky
fifo_overflow_clear   in   core  TX_CLEAR, clears fifo_overflow
queue_overflow_clear  in   rx    TX_CLEAR, clears queue_overflow
release_late_clear    in   tx    TX_CLEAR, clears release_late
own_cadence[2:0]      out  tx    port sends idle frames on its own cadence
====================  ===  ====  ======================================

supervisor
~~~~~~~~~~

The supervisor runs on ``clk_ref`` from the local oscillator, so it works
while the forwarded clock is gone. It sees the forwarded clock through a
toggle divided in ``clk_rx`` and takes PLL_CORE's and PLL_TX's lock through
synchronizers. 32 ``clk_ref`` (1.28 us) without a toggle edge or a lock loss
counts as clock loss. On return it waits for 64 ``clk_ref`` (2.56 us) of
steady lock, runs the gearing synchronization of the edge clock (stop the
ECLKSYNCB, reset CLKDIVF, restart) and then releases rx and core.

=================  ===  ===========================================
Port               Dir  Meaning
=================  ===  ===========================================
clk_ref, rst_n     in   25 MHz, board reset synchronized to clk_ref
core_pll_lock      in   asynchronous
rx_toggle          in   divided toggle from clk_rx, asynchronous
rx_eclk_stop       out  STOP of the receive ECLKSYNCB
rx_div_reset       out  reset of the receive CLKDIVF and DDR cells
rx_run, core_run   out  release requests of the rx and core resets
input_up           out  input clock present and domains running
tx_pll_lock        in   asynchronous
tx_eclk_stop       out  STOP of the transmit ECLKSYNCB
tx_div_reset       out  reset of the transmit CLKDIVF and DDR cells
tx_run             out  release request of the tx reset
relock_count[7:0]  out  clock losses since power-on, saturating
=================  ===  ===========================================

clock_gate and mem wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate of the subsystem is a ``clock_gate`` cell inside
``fdx_core``. The flops behind a gate are clocked by its ``gclk`` and enabled
by its ``gen``, and ``gen`` feeds nothing else, not even through a gate with
another term. In the FPGA body (``rtl/common/clock_gate.sv``) ``gclk`` is the
input clock and ``gen`` is the enable, so the design stays on one global
clock. The ASIC body (``rtl/asic/clock_gate.sv``, not in ``rtl/files.f``)
latches ``enable | test_enable`` while ``clk`` is low and gives
``gclk = clk & latch`` and ``gen`` = 1. ``test_enable`` is tied low in the
RTL.

===========  ===  ===================================
Port         Dir  Meaning
===========  ===  ===================================
clk          in   clock to be gated
enable       in   functional enable
test_enable  in   forces the clock on in test
gclk         out  clock for the flops behind the gate
gen          out  enable for those flops
===========  ===  ===================================

A gate is placed only where its flops really run at a divided rate or stand
idle. No signal that other logic reads as data comes from a gate, so the
sample phase is a divider flop (see Core stream conventions).
The gates of ``fdx_core`` are these:

================  =================  ===============  ==========================================
Unit              Gate               Enable           Flops behind it
================  =================  ===============  ==========================================
fft_sdf           ``g_gate[c]``,     step of layer c  the layer's data registers (input, butterfly
(3 in fft_rx,     one per layer,     (``layer_en``)   outputs, delay lines under 16 points,
1 in denoiser)    c = 0 to 19                         twiddle products and results, output)
                                                      and its position counter
fft_rx (3)        ``u_sample_gate``  ``in_valid``     the input sample, index and tag registers
================  =================  ===============  ==========================================

In ``fft_rx`` every layer steps once a sample period while samples flow, so
its gates run at half of ``clk_core`` and stop in the prefix and while no port
runs. In the denoiser the engine steps in every clock of a run and stops
between runs. Flops of a layer that load only at a frame start (mode, frame
valid) or clear on a resync stay on ``clk_core`` with the step as their
enable, so that ``gen`` is never combined with another term. The gates hold
the FFTs' sample-rate flops. The other core units were not searched flop by
flop for further idle groups and have no gate.

Memories are ``mem_dp`` (one clock, one write port and one read port),
``mem_tdp`` (one clock, two ports that each read or write), ``mem_dp_2clk``
(write and read on their own clocks) and ``mem_rom`` (contents from a file).
Read data appears 1 + OUT_REG clocks after the read enable, and one clock
after it for ``mem_rom``. The FPGA bodies map onto DP16KD, ``mem_tdp`` in
true dual-port mode. A ``mem_rom`` with ``LOGIC`` set builds its table from
LUTs on the FPGA and from gates in silicon, and takes no RAM macro. No
``initial`` block or file read sits outside the wrappers' bodies. Memory
contents have no reset, so data read from a bank before it has been written
must not reach a control output. The cancellers send NO_COEF frames until
the first swap for this reason.

A ``mem_tdp`` read on one port of the address that the other port writes in
the same clock gives undefined data on the FPGA, and the simulation body
returns X for it.

=========================  ===  =========================================
Port                       Dir  Meaning
=========================  ===  =========================================
clk, or wr_clk and rd_clk  in   one clock, or one per side in mem_dp_2clk
wr_en, wr_addr, wr_data    in   write port
rd_en, rd_addr             in   read port
rd_data                    out  1 + OUT_REG clocks after rd_en
a_en, a_we, a_addr,        in   mem_tdp port A, a write when a_we is set
a_wdata
a_rdata                    out  1 + OUT_REG clocks after a_en
b_en, b_we, b_addr,        in   mem_tdp port B, as port A
b_wdata
b_rdata                    out  1 + OUT_REG clocks after b_en
=========================  ===  =========================================

Each ``fft_sdf`` reads its twiddles through four ``mem_rom`` of
1,024 x 36 words from ``rtl/fft/fft_twiddle.hex``, addressed by the
exponent:

=============  =====  =================
Twiddle stage  LOGIC  Exponents read
=============  =====  =================
1              0      511
2              1      127
3              1      31
4              1      7
=============  =====  =================

eth_host
~~~~~~~~

``eth_host`` is the only path for the host. It contains the RGMII MAC
(``eth_mac``), the PHY management (``mdio_master``), the frame parser
(``eth_host_rx``), the request engine with the eth registers and both bus
masters (``eth_request``), the response builder (``eth_host_tx``) and the
replay store, a 512 x 32 ``mem_dp``. The MAC address, IPv4 address and UDP
port are top-level parameters.

The MAC receives on ``eth_rxc`` through IDDRX1F cells (rising edge: low
nibble and RX_DV, falling edge: high nibble and RX_DV xor RX_ER), strips the
preamble and SFD and removes the FCS with a five-byte delay line. Any number
of preamble bytes may come before the SFD. Bytes without an SFD make no frame
and are not counted in ETH_DROPPED. Bytes cross into ``clk_eth`` through a 16-entry LUT-RAM ``async_fifo``. The last byte of
a frame carries ``rx_good``, which is clear for a bad FCS, an RX_ER, a byte
lost to a full FIFO or a frame shorter than 64 bytes. The transmit side adds
preamble, SFD, padding to 60 bytes and the FCS and keeps a gap of 12 bytes.
It leaves through ODDRX1F cells on ``clk_eth``, and ``eth_txc`` is an ODDRX1F
on the 90 degree copy. A source that misses a byte inside a frame ends it
with TX_ER, and the MAC reports it to the request engine on ``tx_underrun``
for ETH_UNDERRUNS.

The parser takes every byte and gives its verdict two clocks after the last
one. It accepts:

- an ARP request for the unit's IPv4 address, sent to its MAC address or to
  broadcast,
- an IPv4 packet to the unit's MAC and IPv4 address, without options
  (header length 5), not fragmented (MF clear, offset 0), with a correct
  header checksum, protocol UDP and the unit's UDP port, whose UDP length
  fits the IPv4 payload and whose payload holds a whole request.

The UDP checksum is not checked and payload bytes after 16 are ignored.
Every other frame that ends is dropped and counted in ETH_DROPPED, and so is
a request that arrives while another one is executed or answered, or an ARP
request while an ARP reply is pending. The engine is busy from taking a
request until the MAC has taken the last byte of its response. ARP replies
have their own slot, so ARP is answered while a request runs.

Responses go to the MAC, IPv4 address and UDP port that the request came
from, with identification 0, DF set, TTL 64 and UDP checksum 0. The builder
reads the replay store two clocks ahead, so the MAC gets a byte every clock.

The request engine takes one request at a time, executes it and answers it.
It keeps the session identifier, the sequence number and the whole response
of the last request it executed. The host model (Murphi) checks the following
rules:

- A request of the open session whose sequence number equals the stored one
  is answered with the stored response and not executed again.
- A request of the open session with the next sequence number, or a request
  of another session with sequence number 0, is executed. The second case
  opens that session.
- Any other request is answered with status STALE and not executed.
- A response echoes the session and sequence number. The host accepts it only
  if both match its open request.
- An error status completes a request. It is stored and replayed like any
  other, and the host retries the access under the next sequence number.
- Reads have no side effects, so executing a read again is harmless.

A replay goes to the sender of the duplicate, with the stored bytes. The
session opens when execution starts, so the first request of a session that
reads ETH_STATUS sees bit 1 set.

A host program picks a new random 32-bit session identifier at every start.
Without it, a second program that numbers from 0 gets the first program's
stored response to sequence number 0, and its write is skipped without an
error. The rules hold if a packet is delivered or lost within fewer
sequence numbers than the 16-bit field wraps (32,768), and if a new program
sends its first request after the last request of the previous one has left
the network. A late duplicate of an old program's sequence number 0 is
executed again, which is why the second condition is needed. Program starts
take milliseconds and a packet lives microseconds on a direct link or one
switch. One host program works at a time. A reset of the eth domain clears
the store, so the next request is answered STALE unless it has sequence
number 0, and the host then opens a new session. If that request was a
retried write, the host cannot tell whether the write was applied, and it
must read the register back.

ETH_DROPPED and ETH_UNDERRUNS are 16-bit saturating counters in the request
engine. An eth reset clears both, and so does a write of ETH_CLEAR with [0]
set, in the clock in which the write is executed. A count that falls in that
clock is lost.

The engine serves ID, STATUS, SOFT_RESET, ETH_STATUS, ETH_DROPPED,
ETH_UNDERRUNS and ETH_CLEAR itself and reads the trace buffer through the
readout port of ``trace``. Every other address goes to ``host_regs`` over the
register bus. A trace read is checked in this order: a first word beyond the
buffer or a WRITE is BAD_ADDRESS, a capture armed is BUSY, the sdram domain
in reset is IN_RESET, and a read running past the end of the buffer is
BAD_ADDRESS with nothing read. If the sdram domain enters reset during a
transfer, the request drops and the answer is IN_RESET with no data.

A SOFT_RESET write raises the requested bits of ``soft_reset_req`` for 16
``clk_eth``. Bit 3 (eth) is raised only after the MAC has taken the last byte
of the write's response, and the engine then drops requests until the reset
arrives, or for at most 4,096 clocks.

``mdio_master`` holds ``eth_rst_n`` low for PHY_RESET_CYCLES after the eth
reset, waits PHY_WAKE_CYCLES, writes register 4 = 0x0001 (no 10 or 100 Mb/s
advertised), register 9 = 0x0200 (1000BASE-T full duplex) and register 0 =
0x1340 (auto-negotiation enabled and restarted), and then starts a read of
register 1 every MDIO_POLL_CYCLES, or when the previous read ends if that is
later. Bit 2 of that register is ETH_STATUS [0]. MDC is
``clk_eth`` divided by 50.

=================================  ===  ===========================================
Port                               Dir  Meaning
=================================  ===  ===========================================
clk_eth, clk_eth90                 in   125 MHz from PLL_ETH and its 90 degree copy
rst_eth_n, rst_eth_rx_n            in   eth domain reset, eth receive side reset
eth_rxc, eth_rx_ctl, eth_rxd[3:0]  in   RGMII receive
eth_txc, eth_tx_ctl, eth_txd[3:0]  out  RGMII transmit
eth_mdc, eth_mdio, eth_rst_n       out  management and PHY reset
bus_req, bus_write                 out  register access, held until bus_ack
bus_addr[31:0], bus_wdata[31:0]    out  address and write data, held with bus_req
bus_ack                            in   one clock, access done
bus_status[1:0]                    in   0 OK, 1 IN_RESET, 2 BAD_ADDRESS
bus_rdata[31:0]                    in   read data with bus_ack
rd_req, rd_addr[22:0]              out  trace readout request and word address
rd_count[8:0]                      out  words, 1 to 256, held with rd_req
rd_ack                             in   request taken, in clk_eth
rd_valid, rd_data[31:0], rd_pop    in   head of the readout FIFO
trace_busy, sdram_in_reset         in   levels in clk_eth
eth_status[15:0]                   in   STATUS register value in clk_eth
soft_reset_req[5:0]                out  rx, core, tx, eth, sdram, eth receive side
=================================  ===  ===========================================

host_regs
~~~~~~~~~

``host_regs`` decodes the register bus in ``clk_eth`` and owns every register
outside the eth domain. Addresses 0x100 to 0x1FF go to rx, 0x200 to 0x2FF,
0x500 to 0x5FF and the coefficient range to core, and 0x300 to 0x3FF to tx.
An address outside the map, an unused address inside a range, a write to a
read-only register and a coefficient address with p = 3 or q = 3 are
BAD_ADDRESS, decided in ``clk_eth`` before the domain is looked at. A domain
in reset answers IN_RESET. Both answers come 4 clocks after ``bus_req``.

Each of rx, core and tx has a target (``bus_target``) behind a four-phase
request and acknowledge with two flops each way. Address and write data are
stable one ``clk_eth`` before the request and are held until the
acknowledge. The target's request synchronizer resets to 1, so a request
that was standing when the domain left reset is never taken, and the bus
keeps the request low for 8 ``clk_eth`` after every access. Read data is held
by the target from one of its clocks before the acknowledge until the next
access. The acknowledge of a write follows its strobe.

Every domain reset reaches ``clk_eth`` through a two-stage reset synchronizer
and two flops, so the bus sees a domain out of reset 4 ``clk_eth`` edges after
its reset ends, never before the domain's own flops. If the domain enters
reset while an access waits, the access ends with IN_RESET. A write cut off
in this way may already have been applied.

The core target takes the address, write data and selects into ``clk_core``
flops before it decodes them. The access is taken two clocks after the
request reaches its synchronizer, when those flops have settled, and the
crossing stays flop to flop although the core's read multiplexer and the
trace unit's register decode lie behind it. The core target drives the
``fdx_core`` register strobes and the coefficient read, which waits for the free RAM slot of its tone (about 28 ``clk_eth`` for
each word on the bus), and passes 0x500 to 0x520 to ``trace``. TX_CLEAR
holds a clear level for 24 ``clk_tx``, which reaches the flags of
``link_tx`` in ``clk_core`` and ``clk_rx`` through two flops, and the write
is answered after that. LINK_CLEAR and TX_CLEAR lose a counter event that
falls in their own clock; a sticky flag set in that clock stays set.

``host_regs`` also contains the STATUS word for the eth domain, in which the
clock-loss count crosses from ``ref_clk`` in Gray code, and
``soft_reset_ctrl``, which turns each synchronized ``soft_reset_req`` bit into
a ``soft_reset`` pulse of 25 ``ref_clk`` (1 us).

trace
~~~~~

The trace unit records one port's received samples and canceled tones, one
record a symbol, into a circular buffer in a 32 MB SDR SDRAM. TRACE_TAP
selects the port and, for each of the two streams, the tap:

======  ==============================  ==============================
Stream  Tap 0                           Tap 1
======  ==============================  ==============================
sample  y_p(n) at the aligner output    X_p slot of the aligner output
tone    Z_p(k) at the canceller output  Y_p(k) at the fft_rx output
======  ==============================  ==============================

A record is 8,704 bytes: 1,152 sample words and then 1,024 tone words, each
a 32-bit word with I in [31:16] and Q in [15:0] (Y is rounded to 16 bits by
``rnd(Y, 2)`` and saturated). Record r starts at byte 8,704 x r, so 32 MB
(33,554,432 bytes) holds 3,855 records. The samples of symbol s are written
while s arrives and its tones when they leave the canceller, into the same
record. A symbol in which the tapped port was not running is still written,
with zero samples and zero tones, so record positions stay in step with the
symbol count. The canceller sends no tones for such a symbol, so the zero
tones are timed by the bin stream.

A host write of TRACE_CTRL arms the capture when it is idle or stopped. The
arm clears the flags (TRACE_STATUS [5:2]), the trigger and valid registers
and TRACE_LAST_SYMBOL, and latches the port and taps. The first record is
record 0, taken by the first symbol that starts after the arm once the
SDRAM is initialized. The unit then writes every symbol, and the trigger
symbol is the symbol whose samples are being written when an enabled
trigger event is seen:

- ``trig_in`` rising edge, through a two-flop synchronizer,
- a host write to TRACE_CTRL [1],
- a coefficient swap (any change of the set version, COEF_CLEAR included),
- an idle or aborted frame on the tapped port (a nonzero reason in the
  canceller's header, which reaches the unit two symbols after its own
  symbol),
- a port that stops running, or the whole stream stopping,
- the start of a training run (the run state entering RUN).

Events before the first record are ignored, except a host trigger, which
applies to the first record. After the trigger symbol the unit writes
TRACE_POST more symbols (0 to RECORDS - 1, read at the trigger) and stops.
The records before it are the pre-trigger depth, up to RECORDS - 1 -
TRACE_POST, fewer if the buffer had not filled since arming. ``trig_out`` is
high from the trigger until the trigger record's samples are written. A host
stop (TRACE_CTRL [2]) ends the capture after the current record. The status
turns to stopped only after the last record's sample and tone words are all in
the write FIFOs, 16 clocks have passed and both FIFOs are seen empty, so a
readout never meets a write of the capture.

Every record is labelled by two registers that load together. When a
record's last tone word enters the FIFO, one pulse loads TRACE_VALID (the
count and L, the record) and TRACE_LAST_SYMBOL (its symbol count). The tone
side knows only the symbol count modulo 8 of the record it closes (its owed
slot), so the unit takes the whole count from the newest record's symbol
minus the slot distance, which is valid because an owed record is fewer than
eight symbols old. Each symbol after the first record takes the next record,
so record L - i holds symbol TRACE_LAST_SYMBOL - i, with or without a
trigger. The trigger pulse loads TRACE_TRIG_RECORD and TRACE_TRIG_SYMBOL and
sets TRACE_STATUS [5].

A core reset stops a capture and sets TRACE_STATUS [2], and an SDRAM reset or
a write FIFO that is not ready sets [3]. An SDRAM reset sets [3] also while
the capture is stopped or idle, seen through a power-on-domain synchronizer of
``sdram_init_done``, so a readout can tell that the buffer was lost. A word
that meets a full FIFO, or a stream that restarts before the cut symbol's
sample block has been padded, stops the capture with [4]. A restart before
the tone padding, 128 clocks after the stop, does not. The status, trigger,
valid and last-symbol registers reset only at power-on (``por_n``). Each
update loads from one flop outside the core reset that samples the engine's
pulse, like ``swap_request``, two clocks after the event. The values that it
loads are taken in the clock of the event into flops without the core reset,
which do not load again in the next clock, so they cannot change while the
load is pending. A core reset edge can therefore cancel an update or let it
load, but never load part of it. ``armed`` is a flop of the same domain,
loaded with the next status, because a trigger changes both status bits on
one edge. The capture engine takes an
arm only while idle and writes no record while idle. A stop at the end of a
capture follows its last record by at least 16 clocks, and a stop by an
SDRAM reset can load in the same clock as the last record, so the valid
registers never change while the status shows stopped. TRACE_TRIG_EN,
TRACE_TAP and TRACE_POST take their reset values at a core reset.

The registers count what entered the write FIFOs. An SDRAM reset loses the
buffer, and a core reset empties both FIFOs (``async_fifo`` clears both
sides on either reset), which drops the tone words of record L that are
still queued. The last run of a record starts as soon as it is queued and
waits at most 1.5 us behind one burst and one refresh, so that loss needs a
core reset within 3 us of the record's last tone.

When every port stops at once, a cut sample block is padded with zeros and,
128 clocks later, every record whose tones were still owed gets 1,024 zero
tones, oldest first, because ``fft_rx`` drops those symbols.

Each stream fills its own 512 x 36 ``async_fifo`` into ``clk_sdram``. An
entry is either a record header ([35:34] = 01, record index in [11:0]) or a
data word ([35:34] = 00). A header is followed by exactly 1,152 or 1,024 data
words. The word address (byte address / 4) of sample n of record r is
2,176 r + n and of tone k 2,176 r + 1,152 + k.

``sdram_ctrl`` maps the word address to bank [22:21], row [20:9] and column
[8:0] of a generic 256 Mbit x32 SDR SDRAM (4 banks, 4,096 rows of 512
columns) at 100 MHz, with these part figures:

=====================================  =======  ======
Figure (assumed)                       Value    Clocks
=====================================  =======  ======
CAS latency                            2        2
tRCD, tRP                              20 ns    3
tRAS                                   42 ns    5
tWR                                    2 clk    2
tRFC                                   70 ns    8
refresh interval, 4,096 rows in 64 ms  15.6 us  1,562
=====================================  =======  ======

tRCD, tRP and tRFC get one clock more than 100 MHz needs, because exactly 2,
2 and 7 clocks of an oscillator 50 ppm fast are a few picoseconds short.

The mode register sets burst length 1, and the controller issues a WRITE or
READ every clock, so a burst can stop on any clock without a BURST TERMINATE.
A stream may start a burst once its FIFO holds the whole run to the next
boundary, the smallest of 128 words, the words to the row end and the words
left in the record, or once its level has stayed unchanged and nonzero for
251 clocks (FLUSH_QUIET of 250, counted on the level of the clock before),
which flushes the tail of a capture. A header ends a burst and
starts a new record. Refresh comes first, then the fuller write stream, and a
readout burst runs only while neither stream is ready and stops as soon as
one is. No burst starts once 1,418 clocks have passed since the last refresh,
and a running burst is cut at 1,550, so refreshes fall 1,418 to 1,562 clocks
apart.

A 128-word burst costs ACTIVE, two idle clocks, 128 WRITEs, tWR and
PRECHARGE with tRP, 136 clocks in all, and refresh takes 8 clocks in about
1,500. The unit testbench measured an efficiency of 94.6 %, 379 MB/s of the
400 MB/s peak, against the 70 % (280 MB/s) that the requirements assume and
the 188.9 MB/s needed (8,704 bytes in 46.08 us). While one burst and one
refresh run, the other stream waits at most 1.5 us and gathers about 40
words. A stream waits for a whole run before it starts, so its FIFO holds up
to about 160 words: the unit testbench measured high-water marks of 131 and
162 of 512 at the full rate, and the top-level capture of 213 records 129 and
149.

Readout is by host reads of the buffer address range while the capture is
stopped or idle. Reads while armed are answered BUSY, so readout never takes
write bandwidth from a capture. The request crosses from ``clk_eth`` with a
four-phase handshake, and the words come back through a 512 x 32
``async_fifo`` into ``clk_eth``.

=======================  ===  =====  ===============================================
Port                     Dir  Clk    Meaning
=======================  ===  =====  ===============================================
sample_phase             in   core   see Core stream conventions
smp_* (all ports)        in   core   aligner output
bin_* (all ports)        in   core   fft_rx output, 18-bit Y(k) and its tag
tx_* (all ports)         in   core   canceller output and header
status_set_version       in   core   swap trigger
status_train_state       in   core   run-start trigger
trig_in                  in   pin    trigger input, synchronized inside
trig_out                 out  core   high from the trigger until its record's
                                     samples are written
reg_we, reg_addr[3:0]    in   core   TRACE_* register write strobe and word index
reg_wdata[31:0]          in   core   write data
reg_rdata[31:0]          out  core   read data of reg_addr, combinational
armed                    out  core   TRACE_STATUS armed or after trigger
por_sdram_n              in   sdram  power-on reset of the domain, board and PLL_TX
                                     lock only
sdram_*                  out  sdram  SDRAM pins, see Top-level ports
rd_req, rd_addr[22:0]    in   eth    readout request and word address
rd_count[8:0]            in   eth    words, 1 to 256
rd_ack                   out  eth    request taken
rd_valid, rd_data[31:0]  out  eth    head of the readout FIFO
rd_pop                   in   eth    take the head
=======================  ===  =====  ===============================================

Interface timing
----------------

Each external interface has a budget. Figures marked (a) are assumptions
about the board, the far end or the device's I/O cells that no run here
measures. The ECP5 figures must be replaced by the data sheet's values for
the speed grade before a board is laid out.

Input lanes
~~~~~~~~~~~

The board sends the clock centre-aligned, so the ideal sampling point is
half a unit interval (833 ps) from each data edge. The forwarded clock and
the lanes enter bank 6 through the same kind of pin. This is the
GDDRX2_RX.ECLK.Centered interface of the ECP5 and ECP5-5G High-Speed I/O
Interface technical note. ``rx_clk`` reaches the IDDRX2F cells through
ECLKSYNCB and the edge clock tree, and each lane passes a DELAYF in mode
ECLK_CENTERED, whose preset delay matches that clock path (11 taps in
nextpnr's packer). Nothing moves the delay after configuration (LOADN high,
MOVE low). DEL_VALUE is the string DELAY0, because nextpnr puts any numeric
DEL_VALUE, even the default 0 that synthesis writes, in place of the preset.

The setup and hold window of the interface is given with this compensation
in place, so the budget has no line of its own for the clock insertion. The
family data sheet's tSU and tHO for the interface were not available to us,
so the window below is the technical note's example for it at its maximum
speed of 800 Mb/s (section Receive Centered Interface), 320 ps each side.

=================================================  =========
Item                                               ps
=================================================  =========
unit interval at 600 Mb/s                          1,667
GDDRX2_RX.ECLK.Centered setup and hold (a)         -640
board transmitter clock-to-data skew (a)           -200
trace mismatch within bank 6, +-50 ps (a)          -100
clock and data jitter, peak to peak (a)            -150
margin                                             577
=================================================  =========

Output lanes
~~~~~~~~~~~~

The output clock leaves edge-aligned with the data through the same ODDRX2F
cells in bank 3. The board receiver must place its sampling point about
half a unit interval after the clock edge, which is the board's part of the
budget.

=================================================  =========
Item                                               ps
=================================================  =========
unit interval                                      1,667
ODDRX2F skew between pins of bank 3 (a)            -200
trace mismatch, +-50 ps (a)                        -100
local oscillator and PLL jitter (a)                -150
board receiver setup and hold window (a)           -500
margin                                             717
=================================================  =========

SDRAM
~~~~~

The controller runs at 100 MHz on ``clk_sdram``. Commands, address, DQM and
write data are registered in ODDRX1F cells on ``clk_sdram``, and
``sdram_clk`` leaves through an ODDRX1F with D0 = 0 and D1 = 1, so the SDRAM
clock is inverted and its rising edge falls in the middle of each command.
Read data is captured in IDDRX1F cells on the rising edge of ``clk_sdram``,
and the data bus is released through BB pads whose enable comes from one
fabric flop. The part is a generic 256 Mbit x32 SDR SDRAM at CAS latency 2
(a).

=================================================  =========
Write and command path                             ns
=================================================  =========
half period to the SDRAM clock edge                5.0
output skew against sdram_clk at the pins (a)      -1.0
board skew (a)                                     -0.5
SDRAM input setup (a)                              -1.5
setup margin                                       2.0
hold: half period, skew and board as above         3.5
SDRAM input hold (a)                               -0.8
hold margin                                        2.7
=================================================  =========

Read data is timed from the ``clk_sdram`` edge that launches READ:

=================================================  =========
Read path                                          ns
=================================================  =========
sdram_clk at the SDRAM, 5.0, 1.0 out, 0.7 board    6.7
(a)
data valid, one period and access time 6.0 at      22.7
CL = 2 (a)
data at the IDDRX1F, 0.7 board, 1.0 in (a)         24.4
data held, 3.0 after the next SDRAM edge (a)       31.4
capture edge, rising edge of clk_sdram             30.0
setup margin, 1.0 setup (a)                        4.6
hold margin, 0.5 hold (a)                          0.9
=================================================  =========

A capture on the falling edge at 25.0 ns would leave -0.4 ns of setup, so the
rising edge is used (``sdram_ctrl`` parameter CAPTURE_FALLING = 0). The read
takes 6 clocks from the READ command register to the fabric. The enable of
the data bus reaches the pads 2.3 ns after its clock edge in the routed
whole image (``runs/pnr-04-whole.md``), which is not critical because every
turnaround has at least 3 idle clocks. The command, address and data paths
inside the I/O cells do not appear in nextpnr's report.

The I/O cells leave configuration holding zeros, which the part would take
as LOAD MODE. The controller therefore holds ``sdram_clk`` low (D1 = 0)
while ``rst_sdram_n`` is asserted and for three clocks after its release, so
the first edge at the part carries INHIBIT or NOP, and the power-up wait of
SDRAM_INIT_CYCLES counts from that edge. A reset of the sdram domain stops
the clock after the command in flight, and the part sees no edge until the
reset ends. A flag on the power-on reset (board reset and PLL_TX lock)
records that the part has had its power-up wait, so after a reset of the
domain alone the controller starts again at PRECHARGE ALL. A bank that a cut
burst left open is then closed about 1 us after it was cut, well inside tRAS
maximum and the refresh interval.

RGMII
~~~~~

RGMII is 125 MHz DDR, a unit interval of 4 ns. The paths between the pins
and the I/O cells do not appear in nextpnr's timing report, so the cell
figures below stay assumptions until they are taken from the data sheet.

The PHY is strapped for its internal receive delay (a), so ``eth_rxc``
arrives centred on the receive data. This is the GDDRX1_RX.SCLK.Centered
interface of the technical note. ``eth_rxc`` enters on a PCLK pin (E17) and
clocks the IDDRX1F cells through the primary clock tree, and every data and
control input passes a DELAYF in mode SCLK_CENTERED, whose preset delay
(39 taps in nextpnr's packer, DEL_VALUE DELAY0 as for the lanes) matches
that clock's insertion delay. The window of the interface includes the
compensation. Its tSU and tHO in the data sheet were not available to us
either, and the technical note gives no example for it, so the window is our
assumption of 0.5 ns each side. The receive budget holds for any window up
to 2.5 ns.

=================================================  =========
Receive capture                                    ns
=================================================  =========
unit interval                                      4.0
PHY receive delay tolerance, 1.5 to 2.5 ns (a)     -1.0
board skew, +-0.25 ns (a)                          -0.5
GDDRX1_RX.SCLK.Centered setup and hold (a)         -1.0
margin                                             1.5
=================================================  =========

The transmit data and control leave ODDRX1F cells on ``clk_eth``, and
``eth_txc`` leaves an ODDRX1F (D0 = 1, D1 = 0) on PLL_ETH's 90 degree output
(2 ns), so the data is centred on the clock at the PHY without a delay in the
PHY.

=================================================  =========
Transmit                                           ns
=================================================  =========
unit interval                                      4.0
transmit data skew against eth_txc (a)             -0.5
board skew, +-0.25 ns (a)                          -0.5
PHY input setup and hold, 1.0 ns each (a)          -2.0
margin                                             1.0
=================================================  =========

MDIO runs at 2.5 MHz from a divider of ``clk_eth`` and needs no budget.

Clocks
------

=============  ==========================================  ========  ===================================
Clock          Source                                      MHz       Logic
=============  ==========================================  ========  ===================================
eclk_rx        forwarded clock on PCLKT6_1, ECLKSYNCB      300       input gearing (IDDRX2F)
               in bank 6
clk_rx         CLKDIVF /2 of eclk_rx                       150       link_rx, bridge write side,
                                                                     link_tx release queues
clk_core       PLL_CORE from the forwarded clock           50        aligner, core units, bridge read
                                                                     side, output FIFO write side,
                                                                     trace capture side
clk_ref        local oscillator on LRC_GPLL0T_IN           25        supervisor
eclk_tx        PLL_TX CLKOP from clk_ref, ECLKSYNCB in     300       output gearing (ODDRX2F)
               bank 3
clk_tx         CLKDIVF /2 of eclk_tx                       150       link_tx framers and encoders
clk_sdram      PLL_TX CLKOS                                100       SDRAM controller, trace FIFOs
                                                                     read side, read capture
clk_eth        PLL_ETH CLKOP from clk_ref                  125       MAC transmit, request engine,
                                                                     register bus, readout FIFO read
                                                                     side
clk_eth90      PLL_ETH CLKOS, 90 degrees                   125       eth_txc only
eth_rxc        PHY RXC on a bank 1 PCLK pin                125       MAC receive
=============  ==========================================  ========  ===================================

``clk_core`` has gated branches inside ``fdx_core``, one for each layer of
every ``fft_sdf`` and one for the input registers of every ``fft_rx`` (see
``clock_gate``). On the FPGA they are ``clk_core`` itself with enables, so
they add no clock and no crossing. In silicon each is ``clk_core`` behind a
latch-based gate, and the sample phase stays a flop on ``clk_core``.

``clk_rx`` and ``clk_core`` share a source but not a phase, which changes at
every lock, so their crossing is asynchronous. Both edge clocks run the
gearing synchronization after every lock. If PLL_CORE cannot take its
reference from the PCLK pin, the forwarded clock moves to the PLL's own input
pin and ``eclk_rx`` comes from the PLL.

Every crossing, with its synchronizer and the bound on its routed delay:

=====================  ===================================  ==============================  ==========================
From, to               Signals                              Synchronizer                    Bound
=====================  ===================================  ==============================  ==========================
rx, core               bridge entries (3)                   async FIFO, Gray pointers,      6.67 ns each way
                                                            three flops                     (one clk_rx)
core, tx               output words (3)                     async FIFO, Gray pointers,      6.67 ns each way
                                                            three flops                     (one clk_tx)
rx, tx                 release level and mark_pos (3)       level held 8 clk_rx, two flops  synchronizer (mark_pos
                                                                                            stable 53 ns earlier)
rx, ref                rx toggle                            two flops                       synchronizer
PLLs, ref              core and tx lock                     two flops                       synchronizer
ref, rx/core/tx        rx_run, core_run, tx_run             reset_sync, three flops (the    synchronizer (recovery
                                                            third is a reset_copy at each   and removal checked in
                                                            group of loads)                 each domain)
ref, tx                input_up                             two flops                       synchronizer
eth, core/rx/tx/sdram  register bus                         request and acknowledge,        8 ns each way (data
                                                            two flops each way              stable 2 cycles before
                                                                                            the request)
core, sdram            trace streams (2)                    async FIFO, Gray pointers       10 ns each way
sdram, core            SDRAM initialized, FIFO heads empty  two flops (the initialized      synchronizer
                                                            level twice, one copy in the
                                                            power-on domain)
sdram, eth             trace readout                        async FIFO, Gray pointers       8 ns each way
eth_rx, eth            received frames                      async FIFO, Gray pointers       8 ns each way
eth, ref               soft reset requests                  two flops, held 16 clk_eth      synchronizer
ref, eth               STATUS levels, clock-loss count      two flops, count held with a    synchronizer
                                                            toggle
ref, eth/eth_rx/sdram  board and soft resets                reset_sync, three flops         synchronizer
PLLs, eth/sdram        eth and tx lock into their resets    reset_sync, three flops         synchronizer
core/rx/tx/sdram, eth  domain in reset, trace armed         two flops                       synchronizer
core, ref              status LED levels                    two flops                       synchronizer
ref, pin               edge clock stop of ECLKSYNCB         gearing sequence, one step a    40 ns (one clk_ref)
                                                            clk_ref
pin, core              trig_in                              two flops                       synchronizer
core, pin              trig_out                             flop to pad                     20 ns (one clk_core)
pin, eth               MDIO read data                       two flops                       synchronizer
eth, pin               MDIO output enable                   flop to pad, MDC period 400 ns  8 ns (one clk_eth)
sdram, pin             SDRAM data bus enable                flop to pads, three idle        10 ns (one clk_sdram)
                                                            clocks at every turnaround
tx, core/rx            TX_CLEAR level                       two flops, held 24 clk_tx       synchronizer
pin, eth_rx            RGMII receive                        IDDRX1F in the I/O cell         3 ns (RGMII budget)
pin, sdram             SDRAM read data                      IDDRX1F in the I/O cell         3 ns (SDRAM budget)
=====================  ===================================  ==============================  ==========================

Every async FIFO (``async_fifo``) keeps binary and Gray pointers one bit
wider than its address. The full flag is registered from the Gray code of
the write pointer after the clock's write, compared with the synchronized
read pointer whose two top bits are inverted, so it rises on the write that
takes the last of the DEPTH words, and no write is taken while it is set.
Both Gray codes that the compare can need (the pointer and the pointer plus
one) are kept in flops, so the flag is a compare of flops and the
synchronizer and a select by the write. A registered compare of the current
pointer would rise one write late and let the writer overwrite the oldest
word. The empty side compares the decoded write pointer with the read
pointer. ``rd_pop`` takes the head only while ``rd_valid``. The pop that
moves the RAM read address is ``rd_pop`` with the head flags and without
``rd_ready``, which the clearing edge overrides, so a reader that asks with
``rd_pop`` independent of ``rd_valid`` (the output FIFOs of ``link_tx`` do)
keeps the reset levels off the read address.

Each side of an async FIFO takes only its own reset asynchronously, the reset
of the logic that uses it. A flop cleared by that reset, the side's alive
flag, carries it to the other side as a level through two flops of the other
side's clock. While that level is low, the other side holds its ready output
and ``rd_valid`` low and clears its pointers, full flag and head
synchronously, so no output of a side changes between its own clock edges.
The flop after the level marks the edge on which that clear took place and
goes back as the acknowledge. A side raises alive only when an acknowledge
taken after its reset has passed three flops of its own clock, whose
synchronizer its reset clears. The level and acknowledge flops have no reset
and keep following the other side during a side's own reset. The pointers
cross through three flops, and the read side registers the decoded write
pointer once more.

The read side stays cleared and not ready until its alive rises. The write
side is ready from the first clock after its reset ends when the read side is
up, as before, and until its alive rises it takes the read pointer as zero for
its full flag. That is where the read side starts once it has cleared, so the
words taken meanwhile wait behind the cleared read pointer, and a header that
``link_tx`` writes in the first clock after a core reset is kept.

- A reset clears a side's Gray pointer in many bits at once, so the other
  side can sample a value that was never a pointer. The level clears that side
  at the clock edge after its second flop, before such a value leaves the
  third pointer flop. This holds with one clock to spare when the level's
  first flop sees the reset on the edge on which the pointer flops see it,
  and on the very edge, where the clear wins, when it sees it one clock
  later. Two clocks later, the value can reach ``rd_level`` or ``wr_full`` for
  one clock while ready and ``rd_valid`` are already low.
- The other side clears its pointer on the edge that sets the acknowledge and
  keeps it cleared until it sees alive again. The pointer passes three flops
  like the acknowledge, and alive is one flop more, so a side first uses the
  other side's pointer one clock after the cleared value has left its
  synchronizer, or on that clock when a first flop resolves one clock late.
- A read side clears at most four of its clocks after the write side's reset
  asserts (one edge that may miss the level, two flops, the clearing edge).
  The write side writes again from the first clock after its reset, so a
  write side reset must last four clocks of the read side, 80 ns at
  ``clk_core``. The shortest reset in the design is the 1 us soft reset
  pulse. The supervisor holds rx, core and tx for at least 2.56 us of steady
  lock, and the eth and sdram resets from PLL lock last until the PLL has
  locked again, which we assume takes longer than 1 us. A read side reset of
  any length is seen, because alive stays low until the write side has
  acknowledged it.
- A side whose clock is stopped keeps the other side's alive low until its
  clock runs again, it has cleared and its acknowledge has crossed. This
  covers a write clock that stops while the read side is reset alone:
  ``eth_rxc``, which may stop with the PHY reset or without link while a
  PLL_ETH lock loss resets eth alone, and ``clk_core``, which stops with the
  input clock up to 1.28 us before the supervisor holds the core while tx or
  sdram can be reset alone. The stopped write side can take a word in each of
  the first two clocks after it starts again, before it sees the reset, and
  that word is cleared with its pointer. An acknowledge that a stopped clock
  left set is true, because its side cleared on that edge and has not moved
  since.
- A read clock that stops while the write side is reset alone is covered only
  by the read domain's own reset. Without it, the read side can hand out a
  word from its old read position in each of the first two clocks after its
  clock starts again, before its level flops show the reset. The word is one
  of the old contents, or one that the write side has written since its
  reset over that position, which then comes again in its turn. ``clk_tx``,
  ``clk_sdram`` and ``clk_eth`` stop only with their PLL's lock, which resets
  their domain. ``clk_core`` stops with ``clk_rx``, the write clock of the
  bridges, and the supervisor holds the core on a PLL_CORE lock loss or
  within 1.28 us of the stop, so only an rx reset alone during a shorter stop
  that keeps lock meets this case.
- When both sides are in reset, each clears its own side, acknowledges the
  other's low level and waits for the other's alive.

The third pointer flop adds one clock of each side to the crossing: a write
reaches the read side's head one read clock later, and a pop frees its word
for the writer one write clock later. The largest effect is on the 16-entry
Ethernet receive FIFO, written and read at 125 MHz, which holds up to about
ten entries in flight, and on the 8-entry output FIFOs, whose round trip of
at most six ``clk_core`` clocks still allows one word a clock against the
0.6 a clock that a port needs.

A multi-bit status (counters, version) crosses only inside a register bus
access, which samples it in its own domain before the acknowledge.

The Bound column is read by ``tools/timing_summary.py``. A bound is a delay
in ns or ``synchronizer``, which stands for one period of the destination
clock. ``each way`` applies the bound to the reverse pair as well, for the
pointer or acknowledge that returns. A note in parentheses may follow.
Domains name their clocks as clk_<domain>, except ref (``ref_clk``) and
eth_rx (``eth_rxc``). ``pin`` and ``PLLs`` stand for ends without a clock.
nextpnr reports one worst path for each pair of clocks, so the path is held
to the tightest bound of every row that covers the pair. The run fails on a
longer path, on a routed pair that no row covers, and on a row that cannot
be read.

Resets
------

Every domain has its own reset. It asserts asynchronously and deasserts
through a synchronizer in its own clock (``reset_sync``). In rx, core and tx
the synchronizer has two flops, and the third is a registered copy
(``reset_copy``) placed at each group of loads: each ``link_rx``, each port
of ``link_tx`` for the tx and queue resets, the character grid, the rx and tx
register targets, and in the core each receive FFT, correlator and
canceller, the denoiser, ``coef_ctrl`` with the tone buffers, the
sample-phase divider, the aligner, the trace unit, the core register target
and the core side of ``link_tx``.
Every copy is one flop deep, so all flops of a domain leave reset on the
same clock edge, three clocks after the run level, as before. A copy asserts
with its input, so the assertion reaches every load without a clock. No
flop with an asynchronous reset feeds a flop outside that reset, except the
flops of ``coef_ctrl`` listed under Handover, the write strobes of the core
register target described under Registers (core domain, reset values), the
status load flops of the trace unit with the values they load (see trace)
and ``powered_up`` of ``sdram_ctrl``, which samples ``init_done`` and which a
reset edge can at worst leave unset, so that the next initialization waits
for power-up again. No port accepts a transfer while the logic behind it is
in reset: an asynchronous FIFO reports not ready on both sides, within three
clocks of either side's reset asserting and until both are out of reset and
the resets have been acknowledged as described under Clocks, and
the register bus answers IN_RESET.

=======  ====================================  ==============================================
Domain   Reset from                            A reset of this domain alone
=======  ====================================  ==============================================
rx       supervisor (clock loss, lock,         lanes realign, marks stop, every port drops
         gearing sync), soft_reset[0]          and rejoins at its first aligned symbol start,
                                               a training run is discarded, the release
                                               queues keep their marks (they take only the
                                               power-on and clock-loss reset), so every
                                               symbol already marked is still released
core     supervisor, soft_reset[1]             pipelines, correlators and denoiser clear,
                                               the shadow goes EMPTY, every restart flag
                                               sets, a frame in flight ends with the abort
                                               mark, NO_INPUT idle frames follow, bank
                                               select, version, valid, HOLD, TRAIN_LEN,
                                               AVG_SHIFT, CHANGE_GAIN, the update and
                                               change counts and the held change values
                                               are kept
tx       PLL_TX lock, soft_reset[2]            framers and encoders restart, the lanes send
                                               fill, the output FIFOs empty, the symbol cut
                                               by the reset is lost (a RESYNC frame, or none
                                               when its release falls in the reset), and the
                                               next symbol goes out as data at its latency
eth      board reset, PLL_ETH lock,            MAC and request engine restart, the replay
         soft_reset[3]                         store and the open session are cleared,
                                               ETH_DROPPED and ETH_UNDERRUNS clear, the
                                               PHY is reset and set up again, a frame in
                                               flight is lost
eth_rx   board reset, soft_reset[3],           the MAC receive side restarts, a frame in
         soft_reset[5]                         flight reaches the engine marked bad and is
                                               dropped and counted, the host retries it
sdram    board reset, PLL_TX lock,             a capture stops with TRACE_STATUS [3], the
         soft_reset[4]                         SDRAM is initialized again, buffer contents
                                               are lost, a readout in flight answers
                                               IN_RESET
ref      board reset                           everything, as at power-on
=======  ====================================  ==============================================

The swap register (bank select, version, valid), HOLD, TRAIN_LEN,
AVG_SHIFT, CHANGE_GAIN, the update and change counts, the held change
values, the restart flags and the latch of the denoiser start reset only at
power-on (``por_n``), and the coefficient RAMs
keep their contents through every reset. The trace status, trigger, valid
and last-symbol registers also reset only at power-on, so a capture stopped
by a core reset can still be read out. The
register targets of rx, core and tx reset with their domain, and the bus
answers IN_RESET for a domain in reset (see host_regs).

Clock loss and lane loss
~~~~~~~~~~~~~~~~~~~~~~~~

When the forwarded clock stops, the supervisor holds rx and core in reset
within 1.28 us. A frame in flight ends with the abort mark, and ``link_tx``
sends NO_INPUT idle frames at its own cadence from the local oscillator.
When the clock returns, the supervisor waits for lock, runs the gearing
synchronization and releases rx and core. Each port joins at its own first
aligned symbol start, the cancellers use the kept coefficients at once, and
no reconfiguration is needed. A dead lane keeps only its own port out.

The host keeps working through a clock loss, because ``clk_eth`` comes from
the local oscillator. Accesses to rx and core answer IN_RESET while those
domains are held, STATUS shows the loss and counts it, a capture stops with
TRACE_STATUS [2], and the coefficients and their readback are unchanged when
the clock returns.

A lane that loses alignment stops its port's stream until it realigns and a
symbol starts. That port sends NO_INPUT idle frames, the other ports flag
the source as missing in C5 and subtract nothing for it, and a training run
in progress is discarded.

Registers (core domain, reset values)
-------------------------------------

=================  ======  ===========================================
Name               Reset   Meaning
=================  ======  ===========================================
TRAIN_LEN          16      M, 4, 8 or 16
HOLD               0       defer the swap while set
WINDOW_LEN         128     fixed, read only
AVG_SHIFT          0       S, 0 to 7, 0 turns averaging off
UPDATE_COUNT_A     0       n_0, read only, saturating
UPDATE_COUNT_B     0       n_1, read only, saturating
UPDATE_COUNT_C     0       n_2, read only, saturating
restart flags      1       one a port, read only, in COEF_STATUS
CHANGE_GAIN        0x120   G, four fraction bits, 0 turns the detector off
CHANGE_COUNT_x     0       changes detected on a port, read only,
                           saturating, cleared by COEF_CLEAR
CHANGE_DIST_x      0       D_p of the last stored set, read only
CHANGE_NOISE_x     0       E_p of the last stored set, read only
CHANGE_REF_x       0       R_p of the last stored set, read only
TRACE_STATUS       0       capture state and stop flags, [5] trigger
                           seen, read only, cleared by an arm
TRACE_TRIG_x       0       record and symbol count of the trigger,
                           read only, cleared by an arm
TRACE_VALID        0       valid records and L, the last record written,
                           read only, cleared by an arm
TRACE_LAST_SYMBOL  0       symbol count of record L, read only, cleared
                           by an arm
=================  ======  ===========================================

The top-level parameter ``TRAIN_LEN_RESET`` sets the power-on value of
TRAIN_LEN (default 16) so that short testbench runs can use M = 4. The host
can write TRAIN_LEN at any time, and a run takes the value in force when it
opens.

All of these reset only at power-on. A core reset keeps them, except that
it sets every restart flag and stops a running capture with TRACE_STATUS
[2]. CHANGE_GAIN, like AVG_SHIFT, applies to the next
set that the denoiser starts. HOLD must survive a core reset (see Handover),
and TRAIN_LEN must too, or a board that trains with M = 4 or 8 would not
retrain after a clock loss until the host wrote TRAIN_LEN again. The full
register map, with addresses and access, is in the interface specification.

A host write reaches TRAIN_LEN, HOLD, AVG_SHIFT and CHANGE_GAIN through a
write strobe of the core register target (``regs_core``). The four strobes
have no asynchronous reset and clear synchronously in every clock of a core
reset, and ``coef_ctrl`` loads each register only from its strobe. The data
comes from the target's bus field flops, which have no reset and hold the
written value from before the request until the access ends. A core reset
edge therefore reaches these registers only through one flop, on a clock
edge, as it reaches the swap register through ``swap_request``. A write that
the reset cuts answers IN_RESET and is applied whole or not at all.

Top-level ports
---------------

=====================  =====  ==========  =================================
Port                   Dir    Standard    Use
=====================  =====  ==========  =================================
rx_clk                 in     LVDS        forwarded input clock, 300 MHz
rx_lane[11:0]          in     LVDS        input lanes, lane 4p + l
tx_clk                 out    LVDS        forwarded output clock, 300 MHz
tx_lane[5:0]           out    LVDS        output lanes, 2p + (0 = I, 1 = Q)
ref_clk                in     LVCMOS25    local oscillator, 25 MHz
rst_n                  in     LVCMOS33    board reset, active low
trig_in                in     LVCMOS33    trace trigger in
trig_out               out    LVCMOS33    trace trigger out
status[3:0]            out    LVCMOS33    status LEDs
sdram_clk              out    LVCMOS33    SDRAM clock, 100 MHz
sdram_cke, sdram_cs_n  out    LVCMOS33
sdram_ras_n            out    LVCMOS33
sdram_cas_n            out    LVCMOS33
sdram_we_n             out    LVCMOS33
sdram_ba[1:0]          out    LVCMOS33
sdram_a[11:0]          out    LVCMOS33
sdram_dqm[3:0]         out    LVCMOS33
sdram_dq[31:0]         inout  LVCMOS33
eth_txc                out    LVCMOS33    RGMII transmit clock, 125 MHz
eth_tx_ctl             out    LVCMOS33
eth_txd[3:0]           out    LVCMOS33
eth_rxc                in     LVCMOS33    RGMII receive clock (PCLK pin)
eth_rx_ctl             in     LVCMOS33
eth_rxd[3:0]           in     LVCMOS33
eth_mdc                out    LVCMOS33
eth_mdio               inout  LVCMOS33
eth_rst_n              out    LVCMOS33
=====================  =====  ==========  =================================

Differential ports are named by their true (A) pin only.

Host program
------------

The bench host program ``fdxhost`` is a Python 3 package at the top of the
repository that uses only the standard library and NumPy (and the project's
``model`` package for the suppression figure). It reads the protocol from
``doc/interface.rst`` and shares no code with the testbench's host script.
It is run as ``python3 -m fdxhost [options] COMMAND [arguments]``. The
options of the table below are given before the command, because ``coef`` and
``trace`` use ``--port`` for a coax port (A, B or C). ``trace`` also takes
``--records`` after the command.

Transport
~~~~~~~~~

The program keeps one request outstanding on one UDP socket. It draws a
random nonzero session at its start and sends sequence number 0 first. A
request is resent unchanged after the time-out, and only a response from the
device's address and UDP port with the request's session, sequence number,
opcode and address is accepted (and, for a READ answered OK, with all its
words). Any other datagram is dropped and counted. After the retry limit the
program stops with exit status 3, and so it does when the host cannot send
at all (no route).

The program opens a new session of its own, without a STALE, in three
cases:

- after a write to SOFT_RESET with [3] set is answered OK, because the eth
  reset clears the device's session,
- before the sequence number would wrap from 65,535 to 0,
- on the next access after a request left without an answer (interrupted,
  or past the retry limit), because the device may or may not have executed
  it.

==================  ============  ===========================================
Option              Default       Meaning
==================  ============  ===========================================
--address           192.168.1.50  device IPv4 address
--port              4660          device UDP port
--timeout           0.1           seconds before a request is resent
--retries           20            resends of one request before giving up
--reset-wait        0.01          seconds between tries of an access
                                  answered IN_RESET
--reset-retries     100           tries of one access answered IN_RESET
--records           device        TRACE_RECORDS of the build (3,855 for the
                                  full buffer), found through TRACE_POST if
                                  not given
==================  ============  ===========================================

Statuses
~~~~~~~~

===========  ============================================================
Status       What the program does
===========  ============================================================
OK           the access is done
STALE        opens a new session once and says so on standard error; a
             write is then checked as below. A second STALE that the
             program's own resends do not explain means that another program
             uses the device, and the program stops with exit status 4.
             A resent write to SOFT_RESET with [3] set explains a STALE, and
             so does an earlier session of the program whose sequence number
             0 was sent more than once, because a late copy of it reopens
             that session. Each such session explains one STALE
IN_RESET     waits ``--reset-wait`` and sends the access again under the next
             sequence number, up to ``--reset-retries`` tries, then stops with
             exit status 1. A write is checked as after STALE, because it may
             have been applied
BUSY         stops with exit status 1
BAD_ADDRESS  stops with exit status 1, naming the requested range and the
             first address of it that is not in the program's map
BAD_REQUEST  stops with exit status 1, naming the requested range
===========  ============================================================

A multi-word READ that stops early carries no data and no position, so the
program reports the whole requested range. It never reports success for an
access that it did not see answered OK.

A write that may have been applied (answered STALE or IN_RESET, or left
without an answer) is checked by reading the register back field by field.
A W register reads 0, so a strobe is checked through the status that it
changes: COEF_CLEAR by COEF_STATUS [15:0] = 0, TRACE_CTRL arm by
TRACE_STATUS [1:0] = 1 or 2, and SOFT_RESET by STATUS after its 1 us. Fields
that coerce are compared with what the device makes of the written value:
TRAIN_LEN keeps its old value for anything other than 4, 8 or 16,
TRACE_TAP keeps the old port for port 3, and TRACE_POST is stored as at
most TRACE_RECORDS - 1.

The order of the steps depends on the status:

- After STALE the register or status is read first. The write is sent again
  under the new session only if the check fails, and then checked again.
  LINK_CLEAR, CORE_CLEAR, TX_CLEAR and ETH_CLEAR have nothing to read, so
  they are always sent again, which is harmless for a clear. SOFT_RESET is
  never sent again, to avoid a second reset.
- After IN_RESET the write is sent again under the next sequence number as
  above, and the register is checked after the OK.
- A COEF_CLEAR whose check finds a nonzero version is sent once more and
  checked again, because a swap in the clock of the clear keeps its version.
- A TRACE_CTRL trigger is checked by TRACE_STATUS [1:0] = 2 or 3, and a stop
  by [1:0] = 3, polled ``--reset-retries`` times ``--reset-wait`` apart,
  because the capture ends only after the current record.
- TRACE_POST is compared with TRACE_RECORDS - 1 when TRACE_RECORDS is known.
  Otherwise a stored value below the written one is taken as the build's
  limit.

STATUS cannot show a reset of 1 us after it has ended, so the SOFT_RESET
check only confirms that the requested domains run again.

============  ========================================================
Exit status   Meaning
============  ========================================================
0             every access answered OK and every check passed
1             an access answered IN_RESET past its limit, BUSY,
              BAD_ADDRESS or BAD_REQUEST, or a write check failed
2             wrong command line or settings file
3             no response within the retry limit
4             another program uses the device
5             a set or capture was discarded (see below)
130           interrupted (SIGINT or SIGTERM), after HOLD was restored
============  ========================================================

Every error is one line on standard error that names the access and says
what the user can do about it.

Register map
~~~~~~~~~~~~

``fdxhost/regmap.py`` holds one table of every register of the interface's
Register map: name, address, access, domain, reset value and fields. The
reset values of TRAIN_LEN, CHANGE_GAIN and TRACE_POST follow the build
parameters TRAIN_LEN_RESET, CHANGE_GAIN_RESET and TRACE_RECORDS and are
marked as such. A CI test parses the interface's table and fails if a
register differs in name, address, access, domain or reset value.

Commands
~~~~~~~~

===================================  ===========================================
Command                              Action
===================================  ===========================================
``status``                           reads ID, STATUS, LINK_STATUS, the frame
                                     error counts, the settings TRAIN_LEN,
                                     HOLD, AVG_SHIFT and CHANGE_GAIN,
                                     COEF_STATUS, CORE_STATUS, the update and
                                     change counts, TX_STATUS, the frame abort
                                     and resync counts, the Ethernet and trace
                                     registers and prints them decoded by field
``get NAME [NAME ...]``              reads registers by name or address and
                                     prints each with its fields
``set NAME VALUE``,                  writes a register, then checks it by field
``set NAME FIELD=VALUE ...``         (fields not named keep their read value)
``apply FILE``                       applies a settings file in order, each
                                     line checked as ``set``
``coef --out FILE``                  reads one whole coefficient set
``trace --out FILE``                 sets up, arms, waits and reads a capture
``suppression ARCHIVE``              prints the suppression of a capture
===================================  ===========================================

A settings file has one register a line, as in ``set``, and ``#`` starts a
comment. A line that names an unknown register or field, a read-only
register or a value too wide for its field stops the program with exit
status 2 before anything is written. A whole value for a register is too
wide if it sets a bit outside the register's fields. Field names are those
of ``fdxhost/regmap.py``, and ``get`` prints them.

``status`` goes on past a domain in reset. The first register of that
domain is shown as IN_RESET once ``--reset-retries`` tries are used up, its
other registers as not read, and the program ends with exit status 1.
An error of ``apply`` names the file and line of the write that failed, and
the lines before it stay applied.

``set`` and ``apply`` print each register as read back after the write. If
the device stored a coerced value (TRAIN_LEN, TRACE_TAP or TRACE_POST), the
check passes, and a line on standard error gives the written and the stored
value. ``get`` also takes a byte address in the coefficient or trace range
and prints the word undecoded.

Coefficient readback
~~~~~~~~~~~~~~~~~~~~

``coef`` reads the responses given by ``--port`` and ``--source`` (each A, B
or C and repeatable, all nine responses by default) of the active bank, or
of the shadow bank with ``--bank shadow``, by the interface's Coefficient
readback procedure. It reads COEF_STATUS, the bank and COEF_STATUS again,
and keeps the words if the version did not change. Otherwise it sets HOLD,
reads COEF_STATUS, the bank and COEF_STATUS once more, and restores HOLD. A
read of one response takes about 650 us, longer than a set lives at M = 4,
so the second path is the usual one. HOLD is restored to the value that the
program read before it wrote it, on every exit path, an interrupt included,
because HOLD survives a core reset and would stop every swap. A shadow bank
is kept only if COEF_STATUS shows it READY with the same version at both
reads, and a shadow bank that is WRITING or EMPTY at the first read is
refused with exit status 5. A set that is still not whole under HOLD (a core
reset or COEF_CLEAR in between) is discarded with exit status 5. If HOLD
cannot be restored, the error says that HOLD may still be set. A set read
while COEF_STATUS [16] is clear is saved as read, with a warning that no
valid set is held.

The file is a NumPy ``.npz`` archive:

==============  =========  ====================================================
Key             Type       Content
==============  =========  ====================================================
coef            int32      [port, source, tone, part]: I (part 0) and Q
                           (part 1), 18-bit values sign-extended
ports, sources  int32      the port and source of each index
version         int32      COEF_STATUS [15:0] at both reads of the kept pass
bank            int32      the bank read
kind            str        ``active`` or ``shadow``
held            bool       read with COEF_STATUS [20] set
statuses        uint32     every COEF_STATUS word read, in order
==============  =========  ====================================================

Every word in a saved file belongs to the set of ``version``: the bank was
read between two COEF_STATUS reads that show the same version and, for the
active bank, the same bank, and for a shadow bank READY at both.

Trace capture
~~~~~~~~~~~~~

``trace`` writes TRACE_TAP (``--port``, ``--sample-tap``, ``--tone-tap``),
TRACE_TRIG_EN (``--trigger``, a comma-separated list of ``input``, ``host``,
``swap``, ``idle``, ``stop`` and ``start``) and TRACE_POST (``--post``),
each checked by field, arms the capture, writes the host trigger with
``--host-trigger`` after ``--trigger-after`` seconds, and waits up to
``--wait`` seconds for TRACE_STATUS stopped. ``--stop-after`` writes the
host stop after that many seconds. ``--no-arm`` reads the capture that the
device holds as it is. Both refuse, with exit status 1 and before any write,
a capture that is armed or after its trigger, because an arm is then ignored
and a TRACE_POST write would change the running capture. Unless
``--records`` is given, the program finds TRACE_RECORDS by writing 4095 to
TRACE_POST and reading the stored value before it writes ``--post``. With
``--no-arm``, or when ``--post`` is above TRACE_RECORDS - 1 (exit status 2),
it writes the old TRACE_POST back.

==================  ==============  =========================================
Option              Default         Meaning
==================  ==============  =========================================
--port              A               port to tap
--sample-tap        0               TRACE_TAP [4]
--tone-tap          0               TRACE_TAP [5]
--trigger           input,host      TRACE_TRIG_EN, the register's reset value
--post              half the        TRACE_POST, (TRACE_RECORDS - 1) / 2 as at
                    buffer          reset
--host-trigger      off             write TRACE_CTRL [1], which needs
                                    ``host`` in ``--trigger`` (exit status 2)
--trigger-after     0               seconds from the arm to the host trigger
--stop-after        none            seconds from the arm to TRACE_CTRL [2]
--wait              10              seconds from the arm to stopped
==================  ==============  =========================================

``--trigger-after`` and ``--stop-after`` must lie below ``--wait`` (exit
status 2). A capture that has not stopped after ``--wait`` seconds, or that
turns idle while armed, is not read, and the program stops with exit status
5. It leaves the capture as it is. A capture with no valid record gives an
archive with no records and exit status 0.

The program reads TRACE_STATUS, TRACE_VALID, TRACE_TRIG_RECORD,
TRACE_TRIG_SYMBOL and TRACE_LAST_SYMBOL before the readout, after every
STALE or IN_RESET during it, and at its end. If any of them changed, the
readout is discarded with exit status 5, because a re-armed or reloaded
device serves reads from a buffer that no longer holds the capture. A READ
answered BUSY during the readout is handled in the same way, and gives exit
status 1 only if the five registers did not change. The valid records are
read oldest first, in READs of 256 words that run on across record
boundaries and start again at record 0 where the buffer wraps, and record
L - i is labelled with symbol TRACE_LAST_SYMBOL - i (see the interface's
Trace readout).

A capture with TRACE_STATUS [3] set is not read, and the program stops with
exit status 5, because an SDRAM reset since the arm lost the buffer. After a
stop by a core reset (TRACE_STATUS [2]) the program leaves out record L,
whose last tone words may have been dropped from the write FIFOs, and reads
the records before it.

The archive is a NumPy ``.npz`` file:

============================  =======  ==========================================
Key                           Type     Content
============================  =======  ==========================================
samples                       int16    [record, 1152, part], I and Q
tones                         int16    [record, 1024, part], I and Q
records                       int32    buffer index of each record, oldest first
symbols                       int32    symbol count of each record (16 bits)
port, sample_tap, tone_tap    int32    the capture's TRACE_TAP
trigger_enable, post          int32    TRACE_TRIG_EN and TRACE_POST
trace_records                 int32    TRACE_RECORDS used for the addresses
trace_status, trace_valid,    uint32   the registers read at the end
trigger_record,
trigger_symbol, last_symbol
trigger_seen                  bool     TRACE_STATUS [5]
============================  =======  ==========================================

Every record in a saved archive was read while the five trace state
registers held the values stored in it. With ``--no-arm``, ``port``,
``sample_tap``, ``tone_tap``, ``trigger_enable`` and ``post`` are the
registers as read, which differ from the capture's if they were written
after its arm or reset by a core reset (TRACE_STATUS [2]). An archive or
coefficient file is written under a temporary name and renamed when whole,
so an interrupted run leaves none.

Suppression
~~~~~~~~~~~

``suppression`` takes an archive with sample tap 0 and tone tap 0, captured
on a port whose far end sends nothing. It computes the received tones Y of
each record from its samples with the model's bit-exact ``fft_rx`` (samples
128 to 1,151 of the record, the prefix removed as in the receive FFT), and
prints the ratio of the power of Y to that of the canceled tones Z in dB per
tone and over the band of used tones, summed over the records. The band is
every tone, 0 to 1,023, as in the model, whose pilots and data fill all of
them. Records in which the port did not run (all samples zero) are skipped.
An archive with other taps, or with no record in which the port ran, stops
the program with exit status 2. The output is one line with the port, the
records used and the band figure, then one line a tone.

Silicon check
-------------

``make silicon`` checks that the subsystem source can go to silicon as it
stands and writes ``doc/silicon.rst``, the hand-off report for a silicon
team. ``rtl/subsystem.f`` lists ``fdx_core``, every module under it, the four
memory wrappers and ``clock_gate``, and nothing else. The check runs these
steps in ``tools/silicon_check.py``:

- a scan of the listed sources, with comments and string contents blanked,
  for ``initial`` and ``final`` blocks and file tasks (``$readmem*``,
  ``$writemem*``, ``$fopen`` and the other ``$f`` file tasks, ``$dump*``)
  outside the bodies of ``mem_dp``, ``mem_tdp``, ``mem_dp_2clk`` and
  ``mem_rom``. Conditional compilation is not evaluated, so code under any
  ``ifdef`` is scanned too.
- ``verilator --lint-only -Wall`` of the list alone with ``fdx_core`` as top.
- ``flow/silicon_shell.ys``, which reads ``rtl/files.f`` with ``fdx_core``
  and ``clock_gate`` as black boxes, only to see what drives the core's
  ports.
- ``flow/silicon.ys``: ``read_slang`` with the hierarchy kept, ``synth
  -top fdx_core`` up to its fine stage, then the fine stage without
  ``memory_map`` for the wrappers, ``flatten``, ``stat`` and ``check``. No
  cell library and no FPGA mapping is read, and ``clock_gate`` stays a black
  box.
- the rules below on the coarse netlist (memories) and on the flattened
  generic netlist (everything else).

=============================  ================================================
Rule                           Fails on
=============================  ================================================
file list                      a module instantiated but not listed, a listed
                               module not used under ``fdx_core``, a wrapper or
                               ``clock_gate`` missing, a file listed twice
FPGA primitive                 any cell that is not a Yosys ``$`` cell or
                               ``clock_gate`` (ECP5 names are called
                               primitives)
latch                          ``$_DLATCH*``, ``$_SR_*``, ``$dlatch``,
                               ``$adlatch``, ``$dlatchsr``, ``$sr``
memory outside the wrappers    a memory cell outside the four wrappers with a
                               variable write address, or a declared array read
                               at a variable address
gen on another clock           a flop or memory port enabled by a gate's
                               ``gen`` and clocked by anything but its ``gclk``
gen use                        ``gen`` into logic, a data, reset or clock pin,
                               another gate or an output port, and a gate with
                               no flop behind it
gclk without gen, gclk use     a flop or memory port on ``gclk`` whose enable
                               is not ``gen``, and ``gclk`` on anything but a
                               clock pin
gate outside the subsystem     a ``clock_gate`` outside ``fdx_core`` whose
                               ``gen`` or ``gclk`` reaches a core port
initial or file read           the source scan above
netlist check                  any problem that Yosys ``check`` reports
cannot run                     a missing tool, file or report, a report line
                               that is not understood, a stat report that does
                               not match the netlist, a time-out
=============================  ================================================

``gen`` must reach each enable pin directly, because any gate in between
combines it with another term, which an ASIC body with ``gen`` = 1 would
then see without the gated clock. Yosys folds a nested ``if`` under ``if
(gen)`` into one enable, so such flops fail the check even where the source
looks right.

A memory cell outside the wrappers is allowed only where it is not a
memory: a register array that is addressed by constants only, or a case
table that Yosys turned into a ROM and that has no declared name. The check
lists them and maps them to flops and logic before the fine stage.

The report gives the steps with their times, the findings, the file list,
the generic cell and flop counts, the memories (instance, wrapper, depth,
width, ports, read latency, the read at a written address as Yosys inferred
it, and a note from this specification on whether the design lets the two
meet and what keeps such data from a control output), the clock gates with
the flops behind each, and the levels of generic logic at every core port.

``make silicon-test`` runs ``tests/silicon`` on a stand-in core in
``tests/cases/silicon`` (one gate, a divider, a ``mem_dp`` and a
``mem_rom``), which passes, and on copies of it with one planted fault each,
which must fail for their own rule. The real core takes about five minutes
and 1.3 GB to synthesize, so it is checked by ``make silicon`` alone.

The check does not simulate the ASIC body of ``clock_gate``, time anything
in a silicon library, or look at resets, crossings or scan. Memory read
ports that are asynchronous are taken as registers in the port levels.

Test case files
---------------

``python3 -m model.cases --case NAME --out DIR`` writes one case. Cases are
generated at test time from committed seeds and parameters in
``tests/cases/NAME.yaml``; only the parameters are committed.

- ``DIR/lanes.hex``: one line per input character period (16.67 ns), twelve
  fields of three hex digits, lane 0 first, each the 10-bit code with bit
  ``a`` as bit 9.
- ``DIR/symbols.txt``: one line per symbol, ``s first_char last_char train
  m``, where last_char is the index of the character that holds the low byte
  of sample 1,151 (the symbol ends at the end of that character).
- ``DIR/expected.txt``: for every symbol s, port p and coefficient set v
  (1, 2, ... in run order) a line ``s p v k zi zq`` per tone, decimal.
- ``DIR/sets.txt``: one line per set, ``v first_symbol last_symbol
  earliest_use latest_use`` (training symbols of its run and the window of
  symbols in which the swap must take effect).
- ``DIR/case.txt``: the case parameters as read back by the testbench
  (``key value`` lines).

Test hooks
----------

The top level carries ``soft_reset[5:0]`` (bit 0 rx, 1 core, 2 tx, 3 eth,
4 sdram, 5 eth receive side), the reset pulses of ``soft_reset_ctrl``. The
host sets them through SOFT_RESET, and the lane-only scenarios of the
testbench force them to reset one domain alone without host traffic.

The top-level parameters below shorten the waits of the shell for
simulation, and START_HOLDOFF delays the denoiser start so that a test can
place ``set_done`` in a gap, which the board's fixed timing never does (see
Averaged store). Their defaults are the values for the board.

==================  =================  ==========================================
Parameter           Default            Meaning
==================  =================  ==========================================
TRAIN_LEN_RESET     16                 power-on value of TRAIN_LEN
CHANGE_GAIN_RESET   288                power-on value of CHANGE_GAIN (18.0)
START_HOLDOFF       0                  clocks that ``coef_ctrl`` waits with an EMPTY
                                       shadow before it starts the denoiser
TRACE_RECORDS       3,855              records in the trace buffer
PHY_RESET_CYCLES    1,250,000          eth_rst_n low, clk_eth (10 ms)
PHY_WAKE_CYCLES     625,000            wait before the first MDIO frame (5 ms)
MDIO_POLL_CYCLES    125,000            PHY status poll interval (1 ms)
SDRAM_INIT_CYCLES   20,000             SDRAM power-up wait, clk_sdram (200 us)
MAC_ADDRESS         02:00:00:00:fd:01  the device's MAC address
IP_ADDRESS          192.168.1.50       the device's IPv4 address
UDP_PORT            4660               UDP port of the host protocol
==================  =================  ==========================================

Model API
---------

``model/fixed.py`` holds the bit-exact functions on integer NumPy arrays
(complex values as separate real and imaginary int64 arrays):

- ``fft_r22(re, im, scale_mask, inverse)``: the FFT above, natural order
  out; bit s - 1 of ``scale_mask`` is the flag of stage s.
- ``fft_rx(y_re, y_im)``: the 1,024 kept samples to Y.
- ``correlate(Y, X0, m, M, acc)``: one symbol into the three accumulators.
- ``denoise(acc)``: one response.
- ``cancel(Y, C, X, present)``: one symbol of one port.
- ``average(active, new, shift)``: one component of the averaging stage.
  With shift 0 it returns ``new`` and does not read ``active``.
- ``denoise_inverse``, ``window`` and ``denoise_forward``: the three steps
  of ``denoise``, so that the change sums can see the taps before the
  window.
- ``noise_sum(h_re, h_im)``: E_p over the taps 128 to 1,023 of a port's
  inverse frames.
- ``distance_sums(active, new, shift)``: D_p and R_p of a port's words, 0
  for shift 0.
- ``change_decision(distance, noise, gain, shift)``: the decision of
  Channel-change restart.

``model/subsystem.py`` adds ``estimate(acc)``, the new set and E_p of one
run, and ``store_set``, the stored set with its sums and decisions.

``python3 -m model.vectors --unit NAME --out DIR --seed N`` writes unit test
vectors as decimal text, one value pair per line.

Departures from the plan
------------------------

We changed the plan in these places, each for a failing case that it did not
handle:

- A training run starts only while all three ports run and is discarded
  unless all three stay running through symbol M - 1. Otherwise a run made
  with one port down overwrites that port's good coefficients.
- A frame that cannot be completed ends with the abort mark, so a frame in
  flight at a core reset or clock loss cannot end as a valid frame with wrong
  tones.
- The port aligner releases a fixed fill after the symbol-start word, so the
  bridges never run empty in the header gap.
- The host protocol carries a session identifier, and only the next sequence
  number executes. A restarted host program is no longer answered from the
  store, and a stale duplicate is no longer executed again.
- One bank select bit serves all nine responses, loaded through one request
  flop, and HOLD survives a core reset.
- The swap takes place at least two clocks before the tone 0 latch.
- The release queues keep their marks through an rx reset alone, and
  ``fft_rx`` drops bins held across a stop of every port.
- The latency spread counts the release delay against the forwarded clock's
  drift and states both oscillator figures as assumptions.
- The last bin leaves ``fft_rx`` 0.5 us later than the plan's 46.0 us,
  because the SDF pipeline adds 18 points and the natural-order read waits
  for the last bit-reversed bin. The release stays at 8,250 ``clk_rx``, and
  the frame ends at 89.5 us instead of 89.3 us.
- ``link_tx`` reads its output buffer in ``clk_core`` and crosses into
  ``clk_tx`` through a small LUT-RAM FIFO, because the block RAM's
  clock-to-output left too little of the 150 MHz period.
- The tone buffer, correlator and canceller take ``sample_phase`` at their
  boundary but are paced by their input strobes, so they keep no copy of it.
- The SDRAM read data is captured on the rising edge of ``clk_sdram`` in the
  I/O cells, and ``sdram_clk`` is inverted, instead of a capture on a
  180 degree PLL output. A capture at 180 degrees leaves -0.4 ns of setup
  with the assumed part figures, and one clock keeps the capture path inside
  the timing analysis of ``clk_sdram``.
- SOFT_RESET has a sixth bit for the eth receive side, so that every reset
  domain can be reset alone, and its requests are held 16 ``clk_eth`` instead
  of 8, because 8 cycles (64 ns) are less than two ``ref_clk`` periods.
- A record of a symbol in which the tapped port did not run gets zero tones
  as well as zero samples, so that the buffer stays one record a symbol.

The averaging change departs from its plan in these places:

- ``set_done`` is not delayed by a fixed count of clocks. ``coef_ctrl``
  waits after it until no canceller has a store in flight, so the store
  latency can change without breaking the rule that READY follows the last
  store.
- The averaging stage takes two clocks, the rounded step and then the sum,
  where the plan had one add stage. A store lands five clocks after the
  denoiser's write, and READY comes five clocks later than in release 1.0.
  The stored words at S = 0 stay those of release 1.0, but the swap can fall
  one symbol later when READY falls at the end of a gap.
- Port B of the active bank is not enabled for a port whose shift is 0, so
  the stage takes no word, not even an unused one, from an unwritten
  bank.
- The latch of a run that waits for a held set comes two clocks after the
  swap, and it falls after tone 0 of the next symbol when the swap is
  requested in the last three clocks of a gap. The plan had the latch always
  in a gap.
- A stop of every port at once, as at an rx reset alone, shows in no tag,
  because the aligner then sends no samples and ``fft_rx`` drops the symbols
  cut by the stop. The plan expected the tag to show an rx reset.
  ``coef_ctrl`` therefore also restarts every port after two symbol periods
  without a tone 0.

The channel-change restart departs from its plan in these places:

- CHANGE_GAIN has 9 bits with four fraction bits instead of 8. The static
  ratio D_p / E_p reaches 16.36 in the model at the first set with
  s_p = 2, and 8 bits stop at 15.94, so no setting of 8 bits could leave a
  margin over noise (see Static ratio).
- READY waits for a registered ``set_decided`` flop instead of a longer
  ``store_busy``. The store pipeline keeps its length, and the decision is
  in the restart flags in the clock in which READY is first seen, one clock
  before the earliest swap request.
- The threshold G x E_p is formed once a run by shift and add after
  ``noise_done``, so the decision clock holds only a 41-bit compare.

The subsystem for silicon departs from its plan in these places:

- The sample-phase divider is a plain flop inside ``fdx_core``, not a
  ``clock_gate`` cell, and the core gives the phase to the shell as an
  output. Up to release 1.2 the phase was the ``gen`` output of a gate in the
  top level. A silicon gate body drives ``gen`` to 1, so the phase would
  stick high and every sample-rate unit would fail.
- The sample-rate flops of the FFTs are gated per layer of ``fft_sdf``, with
  each layer's own step as the enable, and not by one gate on the sample
  phase. In ``fft_rx`` layer c steps c clocks after the sample strobe, and
  the strobe may sit on either phase, so a gate keyed to the phase would
  clock every other layer on the wrong edge.
- The second and third twiddle stages read full tables instead of a
  first-quadrant table whose quadrant was folded in before the register.
  ``mem_rom`` registers its read data, so the fold would follow the register,
  and it took more LUTs there than the full tables (``runs/ooc-06.md``). The
  twiddle words and their clock are unchanged.
