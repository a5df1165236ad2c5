Floorplan
=========

The design is placed by nextpnr's static placer with no region or placement
constraint on the logic. Only the pins, the three PLL sites (``BEL``
attributes in the top level, see the pin and bank plan) and the edge clock
buffers of banks 3 and 6 are fixed. The pins decide the shape: the input lanes
enter on the left, the output lanes leave on the right, and the SDRAM and the
RGMII port sit on the top banks, so the placer pulls each unit toward the pins
it serves.

Placement
---------

The picture ``runs/placement-release.png`` shows the placement of seed 1 of
the release 1.1 run, one colour a unit, with the top of the device at the top of the picture.

- ``link_rx`` (three ports) fills the left edge next to bank 6, where its
  IDDRX2F cells are.
- The receive FFTs take the centre and the lower half, between the bridges and
  the tone buffers. They are the largest unit, and their delay-line RAMs and
  multipliers spread over the middle columns.
- The denoiser is split between the lower left, under ``link_rx``, and the
  upper middle, where it reaches the correlators, whose accumulator RAMs
  occupy the upper right.
- The cancellers, with their coefficient banks, sit right of centre between
  the correlators and ``link_tx``, which takes the lower right next to the
  ODDRX2F cells of bank 3.
- ``trace`` and ``eth_host`` sit along the top edge under banks 0 and 1, next to
  the SDRAM and RGMII I/O cells, and ``host_regs`` spreads between the eth
  domain and its three target domains.

The symbol-end marks cross the device from ``link_rx`` on the left to the
release queues of ``link_tx`` on the right. They pass two flops on the way so
that the placer can split the distance (specification, link_tx).

Resources
---------

The table counts the cells of the routed netlist of the release run by the
instance path in their names. A cell that yosys named after a top-level net
(a port or a signal between units) is counted under "top level", so the unit
figures are slightly low and the out-of-context figures of ``runs/ooc-01.md``
and ``runs/ooc-02.md`` are the better measure of one unit. Logic cells are
LUT4s and carry halves. The estimates are those of the requirements for all
instances of a unit, and are not targets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
     - LUT RAM
     - Estimate LUTs, RAMs
     - X range
     - Y range
     - Centre
   * - link_rx
     - 3
     - 6,961
     - 5,305
     - 6
     - 0
     - 78
     - 6,000, 6
     - 2-66
     - 26-86
     - 16, 54
   * - port_aligner
     - 1
     - 247
     - 229
     - 0
     - 0
     - 0
     -  
     - 19-66
     - 42-74
     - 30, 58
   * - fft_rx
     - 3
     - 13,973
     - 7,162
     - 30
     - 48
     - 81
     - 12,900, 30
     - 2-120
     - 2-93
     - 75, 56
   * - tone_buffer
     - 3
     - 116
     - 414
     - 12
     - 0
     - 0
     -  
     - 21-109
     - 38-72
     - 70, 56
   * - correlator
     - 3
     - 4,383
     - 2,492
     - 18
     - 12
     - 0
     - 7,200, 18
     - 78-124
     - 2-51
     - 101, 18
   * - denoiser
     - 1
     - 6,077
     - 2,324
     - 7
     - 16
     - 27
     - 6,000, 12
     - 14-114
     - 10-93
     - 50, 61
   * - coef_ctrl
     - 1
     - 411
     - 142
     - 0
     - 0
     - 0
     -  
     - 42-98
     - 25-51
     - 71, 38
   * - canceller
     - 3
     - 4,415
     - 6,881
     - 36
     - 24
     - 0
     - 10,800, 48
     - 2-122
     - 18-73
     - 89, 49
   * - link_tx
     - 1
     - 2,859
     - 2,813
     - 3
     - 0
     - 60
     - 1,800, 3
     - 60-124
     - 21-87
     - 113, 56
   * - eth_host
     - 1
     - 1,878
     - 1,550
     - 1
     - 0
     - 6
     - 3,200, 4
     - 26-83
     - 0-40
     - 44, 11
   * - host_regs
     - 1
     - 1,252
     - 553
     - 0
     - 0
     - 0
     -  
     - 22-123
     - 9-76
     - 58, 41
   * - trace
     - 1
     - 3,095
     - 1,533
     - 3
     - 0
     - 0
     - 3,400, 8
     - 19-113
     - 0-72
     - 41, 26
   * - core glue
     - 1
     - 15
     - 387
     - 0
     - 0
     - 0
     -  
     - 62-118
     - 9-72
     - 98, 37
   * - top level
     - 1
     - 3,758
     - 286
     - 0
     - 0
     - 0
     -  
     - 0-126
     - 0-95
     - 63, 44
   * - total
     -  
     - 49,440
     - 32,071
     - 116
     - 100
     - 252
     - 51,300, 129
     -  
     -  
     -  

The coordinates are tile columns (X, 0 to 126, left to right) and rows (Y, 0
to 95, top to bottom). The table is written by ``tools/floorplan.py`` for every
seed (``build/pnr/floorplan-N.md``); the figures above are seed 1 of the
release 1.1 run on commit 6d4d9fa. Against release 1.0 (ca7b521) the three
cancellers grew from 3,671 to 4,415 logic cells and from 6,066 to 6,881 FF
with the averaging stage and its store pipeline, and ``coef_ctrl`` from 118
to 411 logic cells with the counts, flags and latch. The coefficient banks are
now true dual-port halves in the same 36 DP16KD. The whole design grew from
47,684 to 49,440 logic cells and from 30,909 to 32,071 FF.

Routed margins
--------------

All four seeds of the release 1.1 run (commit 6d4d9fa), with the targets of
the clock table. Margins are taken on the slowest seed.

============  ======  ======  ======  ======  =======  ======
Clock         Seed 1  Seed 2  Seed 3  Seed 4  Target   Margin
============  ======  ======  ======  ======  =======  ======
clk_core      76.4    66.2    75.3    68.2    50       32 %
clk_rx        162.4   177.7   177.0   176.4   150      8 %
clk_tx        197.4   176.3   196.6   196.9   150      18 %
clk_eth       144.3   141.7   148.4   153.3   125      13 %
eth_rxc       213.3   217.3   217.6   224.0   125      71 %
clk_sdram     127.9   143.1   137.8   138.0   100      28 %
ref_clk       193.9   221.3   205.2   229.6   25
============  ======  ======  ======  ======  =======  ======

The figures are in MHz. No seed has a hold violation, and every routed
crossing is within its bound.

In release 1.0 the worst clk_rx and clk_tx paths were the domain reset nets,
from the synchronizer through a LUT to flops across the device, and two of
its four seeds missed clk_rx on them (``runs/release-1.0.md``). The rx, tx,
queue and core resets now reach their loads through a copy at each group of
loads (see Resets in the specification), and no reset net is among the worst
paths of any clock. clk_rx is now set by the write-full flag of a
``link_rx`` bridge, whose Gray-pointer compare takes seven or eight logic
levels (162.4 MHz on seed 1, 176.4 to 177.7 MHz on the others). clk_core is
lowest on seeds 2 and 4, where the worst path runs from a receive FFT's
twiddle ROM into its multiplier across the multiplier row at Y58.

Routing took 46 to 79 minutes a seed in the release runs. The overuse concentrates in the band
of rows 44 to 72 around the multiplier row at Y58, which the placer fills
with the FFT and canceller multipliers, with the coefficient RAMs in the
block RAM rows above and below (``runs/pnr-06-reset-router.md``).
