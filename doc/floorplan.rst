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

The picture ``runs/placement-release.png`` shows the placement of the release
run, one colour a unit, with the top of the device at the top of the picture.

- ``link_rx`` (three ports) fills the left edge next to bank 6, where its
  IDDRX2F cells are.
- The receive FFTs take the centre and the lower half, between the bridges and
  the tone buffers. They are the largest unit, and their delay-line RAMs and
  multipliers spread over the middle columns.
- The denoiser lies below and right of the FFTs and reaches up to the
  correlators, whose accumulator RAMs occupy the upper right.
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
     - 6,938
     - 5,272
     - 6
     - 0
     - 78
     - 6,000, 6
     - 2-80
     - 9-87
     - 11, 46
   * - port_aligner
     - 1
     - 232
     - 227
     - 0
     - 0
     - 0
     -  
     - 14-79
     - 23-48
     - 27, 34
   * - fft_rx
     - 3
     - 13,970
     - 7,032
     - 30
     - 48
     - 81
     - 12,900, 30
     - 4-118
     - 7-84
     - 56, 42
   * - tone_buffer
     - 3
     - 114
     - 411
     - 12
     - 0
     - 0
     -  
     - 15-114
     - 31-51
     - 45, 44
   * - correlator
     - 3
     - 4,439
     - 2,489
     - 18
     - 12
     - 0
     - 7,200, 18
     - 64-124
     - 9-57
     - 110, 35
   * - denoiser
     - 1
     - 5,786
     - 2,323
     - 7
     - 16
     - 27
     - 6,000, 12
     - 3-116
     - 23-88
     - 64, 72
   * - coef_ctrl
     - 1
     - 118
     - 70
     - 0
     - 0
     - 0
     -  
     - 75-103
     - 25-67
     - 94, 47
   * - canceller
     - 3
     - 3,671
     - 6,066
     - 36
     - 24
     - 0
     - 10,800, 48
     - 2-121
     - 24-81
     - 93, 60
   * - link_tx
     - 1
     - 2,854
     - 2,793
     - 3
     - 0
     - 60
     - 1,800, 3
     - 68-124
     - 49-93
     - 109, 79
   * - eth_host
     - 1
     - 2,209
     - 1,664
     - 1
     - 0
     - 6
     - 3,200, 4
     - 60-96
     - 0-49
     - 74, 12
   * - host_regs
     - 1
     - 794
     - 545
     - 0
     - 0
     - 0
     -  
     - 8-124
     - 16-91
     - 73, 44
   * - trace
     - 1
     - 2,656
     - 1,380
     - 3
     - 0
     - 0
     - 3,400, 8
     - 20-106
     - 0-75
     - 62, 27
   * - core glue
     - 1
     - 294
     - 370
     - 0
     - 0
     - 0
     -  
     - 64-117
     - 20-75
     - 104, 39
   * - top level
     - 1
     - 3,609
     - 267
     - 0
     - 0
     - 0
     -  
     - 0-126
     - 0-95
     - 66, 43
   * - total
     -  
     - 47,684
     - 30,909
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
release run on commit ca7b521.

Routed margins
--------------

Seed 1 of the release run, with the targets of the clock table:

============  ==========  =======  ======
Clock         Fmax (MHz)  Target   Margin
============  ==========  =======  ======
clk_core      80.4        50       61 %
clk_rx        167.3       150      12 %
clk_tx        205.2       150      37 %
clk_eth       150.5       125      20 %
eth_rxc       220.1       125      76 %
clk_sdram     130.7       100      31 %
ref_clk       245.6       25
============  ==========  =======  ======

clk_rx is the thinnest clock. Over the four seeds of the release run it
reached 136.8 to 167.3 MHz, and the two seeds that missed it did so on domain
resets routed across the device to a flop far from its synchronizer (the
TX_CLEAR synchronizer of ``host_regs`` and the mark pipeline). Both flops now
have no reset, and on commit 5116fa9 seeds 1 to 3 reach 158.0 to 185.7 MHz
on clk_rx and 157.6 to 177.7 MHz on clk_tx (``runs/pnr-05-fixed.md``). The
worst path of both clocks is then the domain reset net itself.
