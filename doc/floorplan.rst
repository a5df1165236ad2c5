Floorplan
=========

The design is placed by nextpnr's static placer. Each receive FFT and each
canceller is held in a region of its own by ``flow/floorplan.py``, which
nextpnr runs before placement (``--pre-place``). Apart from the divider
reset of each X2 gearing (see below), every other unit is left to the placer. The pins,
the three PLL sites (``BEL`` attributes in the top level, see the pin and bank
plan) and the edge clock buffers of banks 3 and 6 are fixed. The input lanes enter on the left, the output lanes leave on the
right, and the SDRAM and the RGMII port sit on the top banks, so the placer
pulls the units without a region toward the pins they serve.

Regions
-------

Only the block RAMs and multipliers of each receive FFT and canceller are
held in their region (``HELD_TYPES`` in ``flow/floorplan.py``), and the
placer pulls each unit's logic around them. The first form of the script
held every cell of a unit by its name, together with the cells of its carry
chains, LUT RAM and LUT and flop pairs, and an rx gearing region at the
input lanes. It routed release 1.1's RTL and the first release 1.2 netlists
in 10 to 16 minutes a seed, but on the netlist of 696eba9, whose yosys names
had moved, the static placer's legalizer did not finish in 30 minutes on any
seed, with or without the rx gearing region (``runs/pnr-07-floorplan.md``).
A block RAM or multiplier is a cell of its own, so a name that moves cannot
split a cluster between a region and the rest of the device. The table and
the sizes below are those of the first form, whose bands are kept.

The device has three multiplier rows (Y10, Y34 and Y58, 52 MULT18X18D each)
and four block RAM rows (Y22, Y46, Y70 and Y82, 52 DP16KD each). Without
regions the placer stacked the three FFTs around the row at Y58 and filled it
(52 of 52), with the cancellers' coefficient banks in the RAM rows above and
below, and that band set the routing time (``runs/pnr-06-reset-router.md``).
We give each port a horizontal band around one multiplier row instead, with
the FFT left of centre and the canceller right of it, so that the data still
flows from the input lanes on the left to the output lanes on the right.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - X
     - Y
     - Multiplier row
     - RAM rows
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
   * - fft0
     - ``u_core.g_fft[0]``
     - 16-60
     - 2-27
     - Y10
     - Y22
     - 5,056 of 8,640
     - 2,376 of 8,640
     - 10 of 20
     - 16 of 20
   * - canc0
     - ``u_core.g_canc[0]``
     - 64-100
     - 2-27
     - Y10
     - Y22
     - 1,543 of 7,104
     - 2,326 of 7,104
     - 12 of 16
     - 8 of 15
   * - fft1
     - ``u_core.g_fft[1]``
     - 16-60
     - 28-51
     - Y34
     - Y46
     - 5,074 of 7,920
     - 2,380 of 7,920
     - 10 of 20
     - 16 of 20
   * - canc1
     - ``u_core.g_canc[1]``
     - 64-100
     - 28-51
     - Y34
     - Y46
     - 1,562 of 6,512
     - 2,332 of 6,512
     - 12 of 16
     - 8 of 15
   * - fft2
     - ``u_core.g_fft[2]``
     - 16-60
     - 52-76
     - Y58
     - Y70
     - 5,054 of 8,280
     - 2,405 of 8,280
     - 10 of 20
     - 16 of 20
   * - canc2
     - ``u_core.g_canc[2]``
     - 64-100
     - 52-76
     - Y58
     - Y70
     - 1,550 of 6,808
     - 2,331 of 6,808
     - 12 of 16
     - 8 of 15

Bounds are inclusive tile coordinates. The figures are those of the packed
netlist of release 1.1's RTL, as the script prints them before placement.
The logic cells include the carry and LUT RAM cells that the script adds to a
region because they share a cluster with the unit's cells (see below).

The sizes follow from the resources of one unit:

- A band holds one multiplier row and one block RAM row. Rows 10, 22, 34, 46,
  58 and 70 have no slices, so a band of 24 to 26 rows has 22 to 24 rows of
  logic, 8 logic cells and 8 FF a tile.
- An FFT needs 16 multipliers and 10 block RAMs. Multiplier sites come in
  pairs every four or five columns, so 16 of them take at least 34 columns.
  We give 45 columns (X16 to X60), which hold 20 multipliers and 20 block
  RAMs, so the placer keeps a choice of sites. The FFT's logic then fills 59
  to 64 % of its region.
- A canceller needs 12 block RAMs (its coefficient banks) and 8 multipliers.
  Block RAM sites come every two or three columns, so 12 of them take at
  least 25 columns. We give 37 columns (X64 to X100), with 16 block
  RAMs and 15 multipliers. The canceller fills 22 to 24 % of the logic and
  33 to 36 % of the FF of its region.
- The channel-change logic is expected to add about 1,000 LUTs and some
  32-bit sums across the cancellers, the denoiser and ``coef_ctrl``. Even if
  all of it went into the cancellers, about 330 logic cells each, no canceller
  region would be more than 30 % full.

Each band uses 24 of its row's 52 multipliers. The correlators (12) and the
denoiser (16) have no region and take the other 28 wherever the placer puts
them. A region binds only its own cells, so units without a region also use
the free slices inside it. Columns 0 to 15 stay free for ``link_rx`` next to
the input lanes (X0, Y50 to Y83) and columns 101 to 126 for ``link_tx`` next
to the output lanes (X126, Y50 to Y68). No region contains an I/O site, and
``trace`` and ``eth_host`` keep the top rows next to banks 0 and 1 through the
free part of band 0.

Gearing resets
--------------

The divider reset of each X2 gearing (``div_reset`` of ``gearing_sync``) is a
clk_ref flop. It resets the IDDRX2F or ODDRX2F cells of every lane, the
CLKDIVF and, on the input side, the counter that makes the rx toggle, and
the ref to rx and ref to tx rows of the crossing table give it one period of
the lanes' clock (6.67 ns). The placer does not weigh that path. With the
bands in place it put the rx flop at X90 on one seed of release 1.1's RTL
(6.77 ns) and at X98 to X103 on every seed of 696eba9 (6.83 to 7.23 ns), far from
the lanes at X0.

The script therefore holds each divider reset, with the flops that it
resets, in a region of 12 fabric columns beside its lanes' pads, three rows
past the first and last pad. Nothing here goes by name. The script takes the
LSR net of every I/O logic cell in an X2 gearing mode (IDDRXN or ODDRXN),
reads the pad site of each from its TRELLIS_IO, and holds the net's driving
flop and its flop users. A held cell takes along every cell that the packer
places in one cluster with it, which the script finds by the carry
(FCO to FCI), wide multiplexer (OFX to FXA and FXB) and LUT to flop
connections (a LUT output whose only load is a flop's DI). The run stops if
a divider reset is not driven by a flop or its lanes are not on one edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Net
     - Lanes
     - X
     - Y
     - Logic cells
     - FF
   * - gearing0
     - ``rx_div_reset``
     - 12 at X0, Y50 to Y83
     - 1-12
     - 47-86
     - 12
     - 7
   * - gearing1
     - ``tx_div_reset``
     - 7 at X126, Y50 to Y68
     - 114-125
     - 47-71
     - 1
     - 1

The rx region holds the reset flop with the LUT that drives it and the six
flops and carry cells of the toggle counter. The earlier form of the script
held the whole rx gearing block (25 logic cells and 17 FF) by its name in
the same columns.

Placement
---------

The picture ``runs/placement-release.png`` shows the placement of seed 1 of
the release 1.2 run (``runs/release-1.2.md``), one colour a unit, with the
top of the device at the top of the picture.

- The three receive FFTs (blue) fill the left half from the top edge down to
  row 77, each around its band's multiplier row, and reach the left edge
  above and between the ``link_rx`` ports.
- ``link_rx`` (three ports, orange) takes the left edge next to bank 6 from
  row 20 to row 92 and reaches toward the centre along the lower bands.
- The cancellers (red) sit right of centre, with ``coef_ctrl`` (pink) and
  ``host_regs`` (grey) above canc1.
- The correlators (green) take the right side between the cancellers and
  ``link_tx`` (brown), which keeps the right edge next to the ODDRX2F cells of
  bank 3 and the bottom right corner.
- The denoiser (purple) sits below the bands in the lower middle, and its 16
  multipliers are in the row at Y58 with fft2, canc2 and two correlators
  (48 of 52). The row at Y34 holds 28 and the row at Y10 holds 24.
- ``trace`` (yellow) and ``eth_host`` (cyan) sit along the top edge under
  banks 0 and 1, next to the SDRAM and RGMII I/O cells.

The symbol-end marks cross the device from ``link_rx`` on the left to the
release queues of ``link_tx`` on the right. They pass two flops on the way so
that the placer can split the distance (specification, link_tx).

Resources
---------

The table counts the cells of the routed netlist of seed 1 of the floorplan
run by the instance path in their names. A cell that yosys named after a top-level net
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
     - 6,820
     - 5,256
     - 6
     - 0
     - 78
     - 6,000, 6
     - 2-99
     - 20-92
     - 28, 50
   * - port_aligner
     - 1
     - 377
     - 312
     - 0
     - 0
     - 0
     -  
     - 42-69
     - 21-50
     - 55, 39
   * - fft_rx
     - 3
     - 13,980
     - 7,161
     - 30
     - 48
     - 81
     - 12,900, 30
     - 3-109
     - 2-92
     - 32, 42
   * - tone_buffer
     - 3
     - 117
     - 411
     - 12
     - 0
     - 0
     -  
     - 13-100
     - 36-52
     - 56, 44
   * - correlator
     - 3
     - 4,473
     - 2,497
     - 18
     - 12
     - 0
     - 7,200, 18
     - 23-124
     - 27-86
     - 112, 58
   * - denoiser
     - 1
     - 6,382
     - 2,456
     - 7
     - 16
     - 27
     - 6,000, 12
     - 14-120
     - 30-93
     - 70, 73
   * - coef_ctrl
     - 1
     - 1,935
     - 488
     - 0
     - 0
     - 0
     -  
     - 57-106
     - 12-66
     - 86, 37
   * - canceller
     - 3
     - 4,906
     - 7,425
     - 36
     - 24
     - 0
     - 10,800, 48
     - 62-118
     - 8-84
     - 92, 44
   * - link_tx
     - 1
     - 2,744
     - 2,799
     - 3
     - 0
     - 60
     - 1,800, 3
     - 66-124
     - 18-93
     - 108, 64
   * - eth_host
     - 1
     - 1,784
     - 1,525
     - 1
     - 0
     - 6
     - 3,200, 4
     - 65-118
     - 0-38
     - 93, 8
   * - host_regs
     - 1
     - 1,417
     - 734
     - 0
     - 0
     - 0
     -  
     - 48-116
     - 4-81
     - 79, 30
   * - trace
     - 1
     - 3,182
     - 1,609
     - 3
     - 0
     - 0
     - 3,400, 8
     - 20-115
     - 0-66
     - 68, 20
   * - core glue
     - 1
     - 9
     - 380
     - 0
     - 0
     - 0
     -  
     - 42-119
     - 26-73
     - 93, 51
   * - top level
     - 1
     - 4,050
     - 344
     - 0
     - 0
     - 0
     -  
     - 0-126
     - 0-95
     - 67, 45
   * - total
     -  
     - 52,176
     - 33,397
     - 116
     - 100
     - 252
     - 51,300, 129
     -  
     -  
     -  

The coordinates are tile columns (X, 0 to 126, left to right) and rows (Y, 0
to 95, top to bottom). The table is written by ``tools/floorplan.py`` for every
seed (``build/pnr/floorplan-N.md``). The figures above are seed 1 of the
release 1.2 run (``runs/release-1.2.md``, 772da5d). Against release 1.1
(6d4d9fa, seed 1 of run B) the three cancellers grew from 4,415 to 4,906
logic cells and from 6,881 to 7,425 FF with the channel-change sums, and
``coef_ctrl`` from 411 to 1,935 logic cells with the bit-serial threshold,
the decision and the held values. The whole design grew from 49,440 to
52,176 logic cells (62 % of the device) and from 32,071 to 33,397 FF. With
only their block RAMs and multipliers held, the FFTs' logic reaches further
than before (X3 to X109 against X13 to X64), but its centre stays at X32.

Routed margins
--------------

All four seeds of the margin run on 7c6b224 (``make seeds``,
``runs/pnr-08-margins.md``), with the targets of the clock table. Margins are
taken on the slowest seed, and the last column gives the same for the release
1.2 run (``runs/release-1.2.md``, 772da5d).

============  ======  ======  ======  ======  =======  ======  ===========
Clock         Seed 1  Seed 2  Seed 3  Seed 4  Target   Margin  Release 1.2
============  ======  ======  ======  ======  =======  ======  ===========
clk_core      78.0    83.8    83.5    77.5    50       55 %    58 %
clk_rx        184.8   192.1   191.4   179.3   150      19.5 %  3.2 %
clk_tx        221.9   207.0   187.4   227.7   150      25 %    11 %
clk_eth       152.9   155.4   152.2   163.3   125      21.7 %  3.4 %
eth_rxc       221.0   224.3   219.0   207.3   125      66 %    68 %
clk_sdram     138.4   146.2   144.1   141.4   100      38 %    29 %
ref_clk       151.6   153.4   157.6   152.5   25
============  ======  ======  ======  ======  =======  ======  ===========

The figures are in MHz. No seed has a hold violation, and every routed
crossing is within its bound (ref to rx 2.56 to 2.90 ns against 6.67, eth to
core 1.29 to 1.91 ns against 8). Seeds 1 to 3 routed in 463 to 651 s with
router1 on a machine shared with other work, and seed 4 in 2,628 s, over the
30 minutes that release 1.2 aimed for. The cause of seed 4's slow routing was
not found.

Release 1.3 (ef20b04, ``runs/release-1.3.md``), all four seeds of its
``make release`` run, in MHz:

============  ======  ======  ======  ======  =======  ======
Clock         Seed 1  Seed 2  Seed 3  Seed 4  Target   Margin
============  ======  ======  ======  ======  =======  ======
clk_core      84.2    83.7    82.2    79.3    50       58.6 %
clk_rx        180.6   190.2   184.2   193.2   150      20.4 %
clk_tx        200.2   195.6   198.4   180.8   150      20.5 %
clk_eth       155.4   161.5   153.0   149.9   125      19.9 %
eth_rxc       225.5   215.9   228.9   237.4   125      72.7 %
clk_sdram     134.1   139.3   128.7   142.7   100      28.7 %
ref_clk       147.6   164.4   148.6   150.2   25
============  ======  ======  ======  ======  =======  ======

No seed has a hold violation, every routed crossing is within its bound, and
the seeds routed in 984 to 1,363 s beside the release's other runs.

Release 1.2 kept only about 3 % on two clocks, and both paths were fixed in
the RTL. The floorplan is unchanged.

- clk_eth was set on every seed by a path of ten or eleven LUT levels in the
  parser of ``eth_host``, from the byte position count to the header check,
  placed within four tiles. The parser now decodes the place and the expected value
  of each header byte with the byte before it into flops. The worst clk_eth
  path is now the increment of the byte index into those flops, 6.1 to 6.6 ns.
- clk_rx was set on every seed by the path from the frame verdict of lane 0
  of a ``link_rx`` port to its sample count, six LUT levels with up to
  5.0 ns of wire (X61 to X25 on seed 2). With only their hard blocks held,
  the FFTs' logic spreads over columns 3 to 109 and pushes ``link_rx`` away
  from the input lanes. Lane 0's fields now pass one register before the
  count, so the placer can split the distance. The worst clk_rx paths are now
  the character decode inside a lane and, on seed 1, the port's block phase
  into a lane's character register, 5.2 to 5.6 ns.

clk_core is set by the output of a ``link_rx`` bridge RAM on seed 1 and by
paths inside the denoiser on seeds 2 to 4. Release 1.1 without regions
kept 8 % on clk_rx and 13 % on clk_eth (``runs/release-1.1.md``).
