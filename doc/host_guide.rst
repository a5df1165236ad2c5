diabase-fdx bench host guide
============================

``fdxhost`` is the bench program for the device's gigabit port. It speaks the
host protocol of the interface specification over UDP, one request at a
time, and builds every command from plain register, coefficient and trace
reads and writes. It needs Python 3 and NumPy, and the ``suppression``
command also needs the project's ``model`` package, so we run it from the top
of a checkout::

    python3 -m fdxhost [device options] COMMAND [arguments]

Each run draws its own random session and numbers its requests from 0. A
request that gets no answer within ``--timeout`` is sent again unchanged, and
the device replays its stored answer if it had already executed it, so a
lost datagram never applies a write twice. The rules the program follows are
in the specification's Host program section.

Setting up the host
-------------------

The device answers on IPv4 address 192.168.1.50, UDP port 4660, MAC address
02:00:00:00:fd:01 (top-level parameters ``IP_ADDRESS``, ``UDP_PORT`` and
``MAC_ADDRESS``). Its PHY advertises 1000BASE-T full duplex only, so the host
interface must run at 1 Gb/s. We give the bench interface an address in the
same subnet:

.. code-block:: sh

    sudo ip addr add 192.168.1.1/24 dev enp3s0
    sudo ip link set enp3s0 up
    python3 -m fdxhost status

Notes for other set-ups:

- If the host already has a route for 192.168.1.0/24 on another interface, a
  host route sends the device's traffic to the bench port:
  ``sudo ip route add 192.168.1.50/32 dev enp3s0``.
- The device answers ARP for its own address. If ARP entries age out during
  long runs, or a switch in between filters broadcasts, a static entry
  avoids the lookups:
  ``sudo ip neigh replace 192.168.1.50 lladdr 02:00:00:00:fd:01 dev enp3s0``.
- Answers come from UDP port 4660 to the port the program sent from. A host
  firewall must let them in. The device never fragments, and its largest
  answer (a 256-word READ) is 1,036 bytes of UDP payload, well inside the
  usual 1,500-byte MTU.
- Only one program may use the device at a time. A second one takes the
  session away from the first, and a program stops with exit status 4 at its
  second STALE.

Device options
--------------

The device options go before the command. After ``coef`` and ``trace``,
``--port`` names a coax port (A, B or C), not the UDP port.

=================  ============  =============================================
Option             Default       Use
=================  ============  =============================================
--address          192.168.1.50  device IPv4 address or host name
--port             4660          device UDP port
--timeout          0.1           seconds before a request is sent again
--retries          20            resends of one request before exit status 3
--reset-wait       0.01          seconds between tries answered IN_RESET
--reset-retries    100           tries answered IN_RESET before exit status 1
--records          from device   TRACE_RECORDS of the build
=================  ============  =============================================

The defaults suit the board. A simulated device runs thousands of times
slower, so a co-simulation needs a ``--timeout`` of seconds and a longer
``--reset-wait``.

Commands
--------

Status and registers
~~~~~~~~~~~~~~~~~~~~

``status`` prints the identity, clocks and resets, links and frame errors,
the settings, the coefficient state with the update and change counts, the
output lane flags and counts, the Ethernet counters and the trace state.
Each line holds the name, the address, the word and its fields::

    python3 -m fdxhost status
    python3 -m fdxhost get COEF_STATUS TRACE_VALID 0x0010_0000

``get`` takes names or byte addresses. A coefficient or trace address is
printed as a raw word. ``set`` writes a whole value or named fields, and the
fields not named keep the value read just before. The register is read back
after the write and printed::

    python3 -m fdxhost set TRAIN_LEN 4
    python3 -m fdxhost set TRACE_TAP port=1 tone_tap=1
    python3 -m fdxhost set COEF_CLEAR clear=1
    python3 -m fdxhost apply bench.cfg

Field names are lower case and are the ones ``get`` prints (for example
``COEF_STATUS`` has ``version``, ``valid``, ``bank``, ``shadow``, ``hold``,
``training``, ``denoiser_busy`` and ``restart``). Note that TRAIN_LEN ignores
values other than 4, 8 and 16, TRACE_TAP keeps the old port for port 3 and
TRACE_POST stores at most TRACE_RECORDS - 1. The program then prints the
stored value and a warning, and exits with 0, because the device did what the
interface says.

Coefficients
~~~~~~~~~~~~

``coef`` saves one whole coefficient set::

    python3 -m fdxhost coef --out set.npz
    python3 -m fdxhost coef --port B --source A --source C --out b.npz
    python3 -m fdxhost coef --bank shadow --out shadow.npz

A set lives about 550 us at M = 4, and nine responses take about 10 ms to
read, so the program normally reads once, sees the version
move, and reads again under HOLD. It puts HOLD back to its earlier value
afterwards, also after an error, Ctrl-C or SIGTERM. If a run is killed hard
(SIGKILL, power loss of the host), HOLD may be left set and every swap
stops. We then clear it with ``python3 -m fdxhost set HOLD 0``.

A shadow bank is only saved when it is READY. While the denoiser writes it
(WRITING) the program refuses it, because a word read in the clock of a
store is undefined.

Trace capture
~~~~~~~~~~~~~

``trace`` sets the tap, trigger enables and post-trigger depth, arms, waits
for the capture to stop and reads the valid records::

    python3 -m fdxhost trace --port A --trigger swap --out swap.npz
    python3 -m fdxhost trace --port B --host-trigger --trigger-after 0.5 --post 100 --out b.npz
    python3 -m fdxhost trace --trigger input --stop-after 2 --out stopped.npz
    python3 -m fdxhost trace --no-arm --out again.npz

Without ``--records`` the program finds TRACE_RECORDS by writing 4095 to
TRACE_POST and reading what the device stored. ``--no-arm`` reads a capture
that has already stopped, for example after a run that was interrupted.
Records are labelled with their symbol count even when no trigger came. If
the device is re-armed, reloaded or reset during the readout, the archive is
not written and the program exits with 5.

Suppression
~~~~~~~~~~~

``suppression`` needs a capture with both taps 0 on a port whose far end is
silent::

    python3 -m fdxhost trace --port A --trigger input --stop-after 1 --out quiet.npz
    python3 -m fdxhost suppression quiet.npz

It recomputes the received tones Y from the captured samples with the
model's bit-exact receive FFT and prints the power ratio of Y to the
canceled tones Z, first over all 1,024 tones and then tone by tone. Records
in which the port was not running are skipped. The first line gives the
port, the records used out of those in the archive and the band figure, and
each further line a tone and its figure in dB.

File formats
------------

A settings file for ``apply`` holds one register a line, written as for
``set``. ``#`` starts a comment. The whole file is checked before the first
write, and a bad line stops the program with exit status 2 and its line
number::

    # M = 8 training, averaging with S = 4
    TRAIN_LEN 8
    AVG_SHIFT shift=4
    CHANGE_GAIN 0x120
    TRACE_TRIG_EN input=1 swap=1

``coef`` and ``trace`` write NumPy ``.npz`` archives. They are written under
a temporary name and renamed when complete. The keys and types are in the
specification's Host program section. The main arrays are:

==============  ==================  ==========================================
File            Array               Shape and meaning
==============  ==================  ==========================================
coefficients    ``coef``            [port, source, tone, part], part 0 = I,
                                    18-bit values, 16 fraction bits
coefficients    ``statuses``        every COEF_STATUS read, in order
trace           ``samples``         [record, 1152, part], the prefix first
trace           ``tones``           [record, 1024, part]
trace           ``symbols``         symbol count of each record
trace           ``records``         buffer index of each record, oldest first
==============  ==================  ==========================================

For example, the coefficient C_AB(k) as a complex number::

    import numpy as np
    with np.load("set.npz") as f:
        port, source = list(f["ports"]).index(0), list(f["sources"]).index(1)
        c = f["coef"][port, source]
        value = (c[:, 0] + 1j * c[:, 1]) / 2**16

Statuses and errors
-------------------

Every error is one line on standard error. The exit status tells a script
what happened.

==========  ===========================================  ==========================================
Exit        Cause                                        What to do
==========  ===========================================  ==========================================
0           every access answered OK and checked         nothing
1           BUSY: a trace read while a capture runs      wait for stopped, or
                                                         ``set TRACE_CTRL stop=1``
1           BAD_ADDRESS: outside the map, or a write to  check the name or address, the message
            a read-only register                         gives the first address outside the map
1           BAD_REQUEST                                  should not happen with this program, keep
                                                         the message and the device build
1           IN_RESET past ``--reset-retries``            read STATUS for the domain in reset and
                                                         the input clock, then try again
1           a write not seen when read back              read the register, a core reset may have
                                                         reset it, and write it again
2           wrong command line, settings file or         fix the line named in the message
            archive
3           no answer after ``--retries`` resends, or    check the cable, link LED, address, route
            no route                                     and firewall, then ``status``
4           STALE a second time                          stop the other program that uses the
                                                         device, then run again
5           set or capture discarded                     run the command again, with HOLD or a
                                                         longer ``--wait`` as the message says
130         Ctrl-C or SIGTERM                            HOLD was put back, nothing else to do
==========  ===========================================  ==========================================

The first STALE of a run is normal after the board was reset or the
bitstream reloaded. The program opens a new session, says so and goes on. A
write answered STALE is read back before it is sent again, so it is never
applied twice.

Readout times
-------------

We measured the program's own time per request on the loopback interface
against a throwaway responder in a separate process that answers every
request at once, and checked the result against the stand-in device of
``tests/host/standin.py`` (also in its own process). The machine had 15 cores
under a load average of 18 to 34. Figures are per request, over 20,000
requests, three runs at commit 062835a.

=========================================  ===============  ===============
Request                                    Wall, loopback   Program CPU
=========================================  ===============  ===============
1-word READ, fast responder                60 to 79 us      34 to 43 us
256-word READ, fast responder              55 to 81 us      32 to 42 us
1-word READ, stand-in                      83 us            36 us
256-word READ of coefficients, stand-in    885 us           59 us
=========================================  ===============  ===============

The stand-in computes each coefficient word in Python, so its 256-word wall
time is its own and not the program's. A profile of 20,000 READs against the
fast responder (82 us a request under the profiler) put 42 us in the
kernel's ``sendto``, which on loopback also delivers the datagram, 10 us in
``recvfrom`` and 28 us in the program's Python code, the profiler's own
overhead included. A whole trace buffer (3,855 records,
32,768 READs) was read from the fast responder in 2.5 to 3.1 s by the
program's own count and 3.2 to 3.8 s for the whole process (Python and NumPy
start in about 0.45 s).

On the bench we add the device's time per READ, about 14 us for 256 words of
trace data (73 MB/s) and about 81 us for 256 coefficient words. These are
estimates, not bench measurements:

=================================  ==========  ==============================
Readout                            READs       Estimate on the bench
=================================  ==========  ==============================
whole trace buffer                 32,768      2.3 to 3.1 s, plus 0.5 s to
                                               convert and save
one trace record                   8.5         0.6 to 0.8 ms
one response (2,048 words)         8           1.1 to 1.3 ms
whole set, one pass (9 responses)  72          10 to 12 ms
=================================  ==========  ==============================

The program, not the device, sets the pace: the device alone would deliver
the whole buffer in 0.46 s.

Limits
------

- One request is outstanding at a time, so the readout rate is bound by the
  host's round trip.
- A SOFT_RESET answered STALE is checked only through STATUS, which cannot
  show whether a 1 us reset took place.
- When TRACE_RECORDS is not known, a TRACE_POST written above the build's
  limit is accepted if the stored value is smaller.
- With ``--no-arm`` the tap and trigger settings in the archive are the
  registers as read, which differ from the capture's if they were written
  after its arm or reset by a core reset.
- An interrupted ``trace`` leaves the capture armed.
- A second STALE is taken as a second program unless a resent SOFT_RESET of
  the eth domain or a resent first request of an earlier session explains
  it. A second program that starts while the first one resends its first
  request can therefore go unnoticed once.
