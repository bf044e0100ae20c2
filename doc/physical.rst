.. ===========================================================================
.. physical.rst : floorplan, clock, power and scan plan of efg
.. ===========================================================================

================================================
Exposure Frame Generator (efg): Physical Plan
================================================

1. Design
=========

The floorplan follows the data flow. The ten SRAMs stand in two columns
along the west and east core edges, and the logic fills the spine between
them. Every SRAM has all its pins on one long edge, so the macros of a
column are paired pin edge to pin edge across channels that hold their read
registers. Each channel is split by the spine into two halves, and both
halves open on it. Data flows from north to south down the spine: APB and
step ports, displacement unit, issue controller, lane select and lanes, and
writer, packer and output FIFO. Bitmap data enters on the west edge in front
of read channel B, and the mirror states leave on the east edge in front of
the same channel.

Sections 2 and 5 to 9 give plan figures. Sections 3, 4 and 10 give the
floorplan as built, with the run that measured each figure.

2. Outline
==========

The outline is derived from the area in the following table (planned).

==========================================  ===================================
Item                                        Value
==========================================  ===================================
Logic at synthesis                          0.55 mm2 (about 31,000 instances)
Logic after scan, clock tree and repair     0.66 mm2
One SRAM (784.48 x 191.34 um)               0.150 mm2
Ten SRAMs                                   1.501 mm2
Placed area                                 0.66 + 1.501 = 2.161 mm2
Core area at 52% utilization                2.161 / 0.52 = 4.156 mm2
Core width at 1.3:1                         sqrt(4.156 x 1.3) = 2.324 mm
Core height                                 2.324 / 1.3 = 1.788 mm
Core on the site grid                       4,844 sites x 0.48 um = 2,325.12 um
                                            by 473 rows x 3.78 um = 1,787.94 um
Utilization on the grid                     2.161 / 4.157 = 52.0%
Die                                         core and 5 um on each side,
                                            2,335.12 x 1,797.94 um
==========================================  ===================================

The outline is fixed at RTL freeze from the measured area.

3. Floorplan
============

3.1 Columns
-----------

The macro columns stand 20 um inside the west and east core edges, which
leaves each column a 10 um halo and no rows outside it. The spine between
the columns takes every unit but the line buffer and tile store. The columns
are given in the following table (die coordinates, as built from run r17 on).

=====================  ======================  ===============================
Column                 x (um)                  Contents
=====================  ======================  ===============================
West margin            10.08 to 29.76          halo
West macro column      29.76 to 814.24         set0, bank_r0_c0 to bank_r3_c0
Spine                  814.24 to 1,629.12      all other units, 794.88 um
                                               between the halos
East macro column      1,629.12 to 2,413.60    set1, bank_r0_c1 to bank_r3_c1
East margin            2,413.60 to 2,433.60    halo
=====================  ======================  ===============================

The spine width is the core width less two macro widths and two margins,
2,423.52 - 2 x 784.48 - 2 x 20 = 814.56 um, on the site grid 814.88 um.

3.2 Bands
---------

The bands from north to south are given in the following table (as built).
The tile row and row bank 3 touch the core edges, and the three channels
share the rest of the height equally, less the back-to-back gap. R0 places
the pin edge south and MX places it north.

====================  =====================  ======  =========  ==========
Band                  Contents               Orient  Height um  y (um)
====================  =====================  ======  =========  ==========
Tile row              set0, set1             R0      191.34     1,674.54
Displacement channel  tile pin rows, mouths  --      296.28     1,378.26
Row bank 0            bank_r0_c0, _c1        R0      191.34     1,186.92
Read channel A        read registers of      --      296.28     890.64
                      row banks 0 and 1
Row bank 1            bank_r1_c0, _c1        MX      191.34     699.30
Back-to-back gap      hard blockage          --      16.56      682.74
Row bank 2            bank_r2_c0, _c1        R0      191.34     491.40
Read channel B        read registers of      --      288.72     202.68
                      row banks 2 and 3
Row bank 3            bank_r3_c0, _c1        MX      191.34     11.34
====================  =====================  ======  =========  ==========

The y column gives the lower edge of each band. Each channel half is a hard
placement blockage except five rows (18.9 um beyond the halo) along each pin
edge and a mouth of 150 um at its spine end. The pin rows hold the read
registers, the SRAM ties, a diode at every SRAM input and the repair and
hold buffers of the SRAM nets. The bitmap port registers get an open area
of 60 x 70 um at the west end of read channel B, in front of their pins.

3.3 Spine regions
-----------------

The units follow the data flow from north to south, each in a region that
spans the spine and the channel mouths beside it. Each region is sized from
its units' synthesized area (flow/scripts/unit_area.tcl, which keeps each
module, so the sum of 716,302 um2 lies above the flat netlist's) with a
growth of 1.11 for scan flops, repair and the tree (795,337 um2 of placed
cells in run r19 over 716,302 um2), at no more than 60% density, and 55%
for the issue controller, which keeps room for the late change. The lane
select and lanes span from the middle of read channel A to the middle of
read channel B, so that every read register lies one channel half from
them. The regions are given in the following table.

=============  =================  ===================  ==========  ==========  ==========  =========
Region         y (um)             Units                Synth um2   Need um2    Area um2    Limit
=============  =================  ===================  ==========  ==========  ==========  =========
apb            1,780 to 1,870     APB, control, tile   25,399      46,988      71,539      60%
                                  store
displacement   1,290 to 1,780     displacement         219,000     405,150     472,291     60%
issue          1,041 to 1,290     issue controller     71,100      143,493     238,725     55%
lanes          348 to 1,041       lane select, lanes   319,560     591,186     632,852     60%
output         10 to 348          writer, packer,      52,236      96,637      309,269     60%
                                  FIFO
=============  =================  ===================  ==========  ==========  ==========  =========

Need is the synthesized area times 1.11 over the limit. Area is the free
row area of the spine and the mouths within the region. The placer is not
fenced. The floorplan check (flow/check_floorplan.tcl) measures the density
of every region on the placed database, all cells counted, and fails above
its limit. The measured densities stand in section 10.2.

The FIFO and its count register stand at the east mouth of read channel B
by the ``mf_*`` pins, and the stop logic stands beside the count register, with
no register between them (design review DR-11). The stop net carries the
distance to the issue controller.

3.4 Pins
--------

The pins are placed by interface, as given in the following table. No pin
faces a macro. The macros block Metal1 to Metal4 under them.

===================================================  =====  ============================  ======
Ports                                                Edge   Span (um)                     Layer
===================================================  =====  ============================  ======
``core_clk``, ``core_rst_n``, ``step_*``, ``apb_*``  north  over the spine, 864 to 1,579  Metal2
``test_mode``, ``scan_en``, ``scan_*``               south  over the spine, 864 to 1,579  Metal2
``bm_*``                                             west   312 to 382, channel B         Metal3
``mf_*``                                             east   327 to 367, channel B         Metal3
===================================================  =====  ============================  ======

4. Routing channels
===================

The track budget of each cut is given in the following table from the
placed nets of run r19 (flow/scripts/track_budget.tcl, which counts the
nets whose pin box crosses the cut). Metal3 and Metal5 run east-west at
0.42 um and Metal2 and Metal4 north-south at 0.48 um. Tracks are those left
after the global router's adjustments (Metal2 0.3, Metal3 0.25, Metal4 and
Metal5 0.1). Over a macro only Metal5 is free, and its supply straps take
2.4 um in 16.8 um.

==============================  ==============  ======================  ======  ====  ====
Cut                             Extent          Layers                  Tracks  Nets  Use
==============================  ==============  ======================  ======  ====  ====
Displacement channel, a half    276 um, E-W     Metal3 493, Metal5 591  1,084   103   10%
Read channel A, a half          276 um, E-W     Metal3 493, Metal5 591  1,084   181   17%
Read channel B, a half          269 um, E-W     Metal3 479, Metal5 575  1,054   253   24%
Spine, worst band edge          795 um, N-S     Metal2 1,159, Metal4    2,649   1298  49%
                                                1,490
Over a macro row                191 um, E-W     Metal5                  351     62    18%
==============================  ==============  ======================  ======  ====  ====

Read channel B carries the read data of four SRAMs, the write data, the
bitmap port nets on its west half and the ``mf_*`` nets on its east half.
The spine's worst cut is at the edges of read channel B, where the lane
select gathers the read data. The global route of run r19 ended with no
overflow and used 36.3% of Metal2, 35.2% of Metal3, 14.7% of Metal4 and
12.3% of Metal5.

5. Read registers
=================

The SRAM read data has about 1.2 ns to reach its read register at slow:
8.695 ns less 0.26 ns uncertainty, less 6.93 ns access time (6.6 ns with 5%
late derate) and 0.3 ns flop setup. The 64 read registers of a macro are
therefore placed by script along its pin edge. One row of 64 scan flops of
16.8 um would need 1,075.2 um against the 784.48 um edge, so they stand in
two rows of 32. Each row takes 537.6 um and leaves 246.9 um for the clock
gate, the leaf buffers and fill. The two rows take 7.56 um of the channel
height. All 512 read registers are placed this way.

6. Clocking
===========

6.1 Tree
--------

``core_clk`` is one tree from its north-edge pin. Its leaves carry at most
seven sinks against the library's fanout limit of eight (the slow Liberty's
default), so every leaf buffer can take one more flop in the late change.
The number of leaves is the core flop count divided by seven, rounded up,
and is set by the first synthesis. ``apb_pclk`` has its own small tree over
the APB slave.

Clock gates are sg13g2_slgcp_1 cells behind a wrapper, one for each register
group with a common enable: read registers, lane stages, FIFO entries, tile
registers and APB registers. Their test enable is driven by ``scan_en``.

6.2 SRAM branch
---------------

The ten SRAM clock pins hang on a short branch, taken from the trunk above
the register leaves and run down the column gap, so that it reaches them
0.5 to 1.0 ns before the register leaves at slow. The branch exists for the
SRAM input hold. The slow Liberty gives 1.06 to 1.09 ns hold on A_DIN and
A_BM at typical slews, and 1.38 ns on A_ADDR at the edge of its table. The
fast Liberty gives about 0.42 ns. A write-data flop 20 um from its pin
misses that hold by about 0.3 ns at slow and 0.15 ns at fast with a common
clock. An early SRAM clock moves the hold requirement earlier by the same
amount, so 0.5 ns leaves about 0.2 ns of margin at slow. The offset shrinks
with the tree delay at fast, and the remaining misses take hold delay
cells. Up to 500 of them are budgeted (sg13g2_dlygate4sd3_1, 16.3 um2
each, 0.008 mm2 in all), within the 0.11 mm2 allowed for repair.

The early clock also gives the read data of section 5 another 0.5 to
1.0 ns, for 1.7 to 2.2 ns in all. It costs the same amount on the SRAM input
setup paths of stage D1, which have about 5 ns to spare.

7. Power
========

The standard-cell rails are 0.44 um Metal1 lines. TopMetal1 straps run
north-south over the whole core and are the block's supply pins. Metal5
straps run east-west over the macros only, cross the macros' Metal4 VDD!,
VDDARRAY! and VSS! pins, and are joined to TopMetal1. Four VDD straps cross
each macro, two over its VDD! pins within 38.8 um of the pin edge and two
over VDDARRAY!, and four VSS straps cross its VSS! pins. VDDARRAY! joins
VDD. TopMetal2 is left to the chip, which feeds every TopMetal1 strap at its
north and south ends.

The strap sizes are given in the following table (planned).

=====================  ==========  =======================  ===============
Strap                  Width       Pitch                    Count
=====================  ==========  =======================  ===============
TopMetal1, VDD + VSS   5 um each   75.6 um per pair         30 pairs
Metal5 over a macro    5 um each   8 per macro row          80 in all
=====================  ==========  =======================  ===============

The TopMetal1 pitch is 20 cell rows, and the straps take 13% of the layer.
With a planned load of about 130 mW, about 108 mA at 1.2 V, each strap
carries about 3.6 mA. A strap of 1,787.94 um by 5 um has 0.021 x 1,787.94 /
5 = 7.5 ohm, and fed at both ends under a uniform load it drops at most
3.6 mA x 7.5 ohm / 8 = 3.4 mV in the middle, 0.28% of 1.2 V. The rest of the
block's 3% (36 mV) is left for the via stacks, the Metal5 straps and the
Metal1 rails, and sign-off measures the whole with the strap ends as
sources.

8. Scan
=======

Every flop is a scan flop, in eight chains of near-equal length on
``scan_in[7:0]`` and ``scan_out[7:0]`` at the south edge. The chains are
stitched by placement after global placement, so each chain is the core
flop count divided by eight, within one. They shift at 25 MHz (40 ns).

The APB flops head one chain, which passes from ``apb_pclk`` to ``core_clk``
flops once, through a lockup latch (sg13g2_dllrq_1). The two trees are not
balanced to each other. The latch is transparent while ``apb_pclk`` is low,
so it holds the launched bit for half a shift cycle and gives the first core
flop 20 ns of hold margin against that skew. No chain ends on the first
stage of a synchronizer.

9. Spare islands
================

9.1 Contents
------------

From release 1.1 the base carries spare islands, so that the late change
and later fixes can be made in the metal layers alone. An island is a
cluster of spare cells with its own ties, given in the following table.

=======================  =====  ================================
Cell                     Count  Use
=======================  =====  ================================
sg13g2_sdfrbpq_1         1      a new register
sg13g2_nand2_2           2      general logic
sg13g2_nor2_2            2      general logic
sg13g2_a21oi_1           1      compares and enables
sg13g2_o21ai_1           1      compares and enables
sg13g2_inv_2             2      polarity
sg13g2_mux2_1            1      a select
sg13g2_buf_4             1      a long or heavy net
sg13g2_tielo             2      input ties
sg13g2_tiehi             1      input ties
sg13g2_antennanp         1      a diode for a changed net
=======================  =====  ================================

The island has two tie-low cells where the architecture lists one. The
gates and the flop have 22 inputs to tie, and the diode is put on a tie
net so that it floats on no node. The library's fanout limit of 8 holds for
tie outputs too, so the 23 loads need three ties. An island is 15 cells of
199.6 um2 in two rows, the flop, mux, buffer and NAND gates in the lower
row and the rest in the upper one, with two free sites between cells to
keep the placement padding.

Every input of a spare gate is on one of the island's ties and every output
is open. The flop's D is tied low, its RESET_B high, and its clock is the
ungated ``core_clk`` net, so that the tree builder makes it a sink of an
ungated leaf. It joins the scan chains like any other flop.

9.2 Grid
--------

The spine spans x = 824.24 to 1,619.12 um (794.88 um) and the core's height
of 1,859.76 um. Split into 5 x 12 cells of 158.98 x 154.98 um with an
island in the middle of each, it holds 60 islands, and no place in the
spine lies farther than half a cell's diagonal, 111.0 um, from an island.
The issue controller's region (y = 1,041 to 1,290 um) and the east half of
the output region (x = 1,221.68 to 1,619.12 um, y = 10 to 348 um, where the
packer feeds the FIFO) get a grid of about 75 um on top. Points within
37.5 um of a coarse island are left out. The counts are given in the
following table.

====================  ================  =================  ======  =========
Area                  Cells (um)        Points             New     Islands
====================  ================  =================  ======  =========
Spine                 158.98 x 154.98   5 x 12 = 60        60      60
Issue region          72.26 x 83.00     11 x 3 = 33        28      28
Output region, east   79.49 x 67.60     5 x 5 = 25         20      20
Beside the stop       by query          2                  2       2
Total                                                              110
====================  ================  =================  ======  =========

The FIFO, its count register and the stop logic stand in the east mouth of
read channel B (section 3.3), where no island of the grids may stand. Two
islands are placed there by query, one on each side of the stop logic's
root gate (design review DR-18). No island stands in a read-register row, a
port area or a channel half. In all there are 1,650 spare cells of
21,954 um2, 2.7% of the placed standard-cell area.

An island is placed on the rows at its grid point, or moved up to six rows
and 36 um aside to the nearest place that no fixed cell, hard blockage or
other island takes. The floorplan check fails if a spine register lies more
than 115 um from an island (111 um and the move to free rows) or the FIFO
count register more than 75 um from a stop island. It also measures each
region's density with its islands in place (section 10.2).

9.3 Protection
--------------

The islands are created after global placement and the move of the stop
logic, set FIRM, and the legalizer places the other cells around them. The
gates, ties and tie nets are set dont_touch once the scan chains are
stitched, after global_connect has joined them to the supplies. The flops
are left free, because a dont_touch sink stops the tree builder and a
dont_touch load stops the buffering of ``scan_en`` at its port and hold
buffers on the scan links into the flop. Every stage from placement on
compares each spare with the list written at placement (master, place,
orientation, status, dont_touch and tied inputs) and fails on any change,
so no repair stage can size, buffer or remove a spare unnoticed.

10. As built
============

10.1 Outline at RTL freeze
--------------------------

The RTL was frozen after run r06. The outline follows from the measured
area of run r15 in the following table. The growth factor covers scan
flops, ties, repair, the clock tree and hold cells (1.36 was measured from
synthesis to detailed placement in r06).

==========================================  ===================================
Item                                        Value (run r15)
==========================================  ===================================
Cells at synthesis, ABC buffers removed     606,189 um2 (40,913 cells)
Growth factor                               1.40
Ten SRAMs                                   1,501,024 um2
Core area at 52%                            (606,189 x 1.40 + 1,501,024) /
                                            0.52 = 4.519 mm2
Core on the site grid                       5,049 sites x 0.48 um = 2,423.52 um
                                            by 492 rows x 3.78 um = 1,859.76 um
Aspect                                      1.303
Die                                         core and 10.08 um on each side
Placed cells                                809,447 um2 (55,313 cells),
                                            51.3% with the SRAMs
==========================================  ===================================

From run r17 the flow takes the outline from its settings (CORE_WIDTH,
CORE_HEIGHT, CORE_MARGIN) instead of deriving it from each synthesis. The
die is 2,443.68 x 1,879.92 um as declared. The rows snap to the 3.78 um row
grid from the die origin, so they start at 11.34 um and the core keeps 491
of the 492 rows of the declared height (1,855.98 um).

10.2 Floorplan
--------------

Runs r08 to r16 placed the columns 60 um from the west core edge with a
20 um gap and the logic in an east strip. That floorplan left 2,198
global-route overflow and 2.03 ns of clock skew (run record r08 to r16).
From run r17 the columns stand at the core's side edges and the logic in
the spine (section 3), which the run record r17 to r19 compares with the
east strip. The densities of the spine regions measured by the floorplan
check on the placed database of run r19 are given in the following table.

=============  ==========  =======  =============================
Region         Density     Limit    Unit registers inside
=============  ==========  =======  =============================
apb            26.7%       60%      48 of 114
displacement   43.4%       60%      918 of 1,598
issue          50.9%       55%      180 of 275
lanes          46.5%       60%      555 of 995
output         35.0%       60%      204 of 706
=============  ==========  =======  =============================

With the spare islands of release 1.1 in place, the floorplan check
measured the densities on the placed database of run r23 given in the
following table. The issue controller's region rises from 50.9% to 53.3%
against its limit of 55% (design review DR-19).

=============  ==========  =======  =============================
Region         Density     Limit    Unit registers inside
=============  ==========  =======  =============================
apb            31.3%       60%      52 of 114
displacement   44.3%       60%      931 of 1,598
issue          53.3%       55%      187 of 275
lanes          47.0%       60%      579 of 995
output         37.8%       60%      289 of 706
=============  ==========  =======  =============================

The density counts every cell in the region, since the placer is not
fenced. The global router treats a layer as blocked where a macro
obstructs the layer below and the routing range ends above. TopMetal1
therefore joins the global router's range with no capacity, which leaves
Metal5 over the SRAMs to it. Detailed routing ends at Metal5.

10.3 Clock tree and scan
------------------------

The SRAM clock pins are kept off the tree builder and hang on branch
buffers taken from the nearest ungated leaf path, placed where they reach
the SRAMs 0.5 to 1.0 ns before the mean of the flops. A buffer is added
ahead of each clock gate whose flops arrive more than 0.08 ns ahead of the
free flops. A leaf of more than seven sinks gets a second driver by its far
sinks, and an inner tree net of more than seven (the builder gives the root
buffer of each gated branch 16) gets one beside its first driver. Then a
flop that the builder hung on an inner tree net, more than 0.2 ns ahead of
the mean, gets a leaf buffer of its own, and a buf_8 above leaves more than
0.2 ns behind the mean becomes a buf_16. At
global route in run r19 the core_clk insertion delay is 2.09 to 2.57 ns,
the skew at the flops 0.475 ns and at the port registers 0.205 ns, and the
SRAM clock pins lead by 0.58 to 0.92 ns.

The chains follow a serpentine of 60 um stripes, 682 or 683 flops each. The
APB flops lead chain 0, followed by the lockup latch. Each ``scan_out`` is
the last flop's Q ANDed with ``scan_en``, so it stays low in functional
mode, as in the RTL.
