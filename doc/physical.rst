.. ===========================================================================
.. physical.rst : floorplan, clock, power and scan plan of efg
.. ===========================================================================

================================================
Exposure Frame Generator (efg): Physical Plan
================================================

1. Design
=========

The floorplan follows the data flow. Bitmap data enters on the west edge and
is written into eight line-buffer SRAMs, which stand in two columns with the
two tile-store SRAMs above them. Every SRAM has all its pins on one long
edge, so the macros are paired pin edge to pin edge across routing channels
that hold their read registers. The read data leaves the channels eastward
into the lane select network, and the mirror states leave on the east edge.

Every figure in this document is a plan figure. The runs will replace each
one with the measured value.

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

The macros stand in two columns of 784.48 um with a 20 um gap. The west
column of standard cells keeps the ``bm_`` pins from facing a macro and
carries the write data north and south to both read channels. The columns are
given in the following table (planned).

=====================  ======================  ===============================
Column                 x (um)                  Contents
=====================  ======================  ===============================
West strip             0 to 60                 bitmap writer and write buffer
                                               at mid height
West macro column      60 to 844.48            set0, bank_r*_c0
Column gap             844.48 to 864.48        SRAM clock branch, spare tracks
East macro column      864.48 to 1,648.96      set1, bank_r*_c1
East strip             1,648.96 to 2,325.12    lane select, lanes, issue
                                               controller, packer, FIFO, APB
=====================  ======================  ===============================

The east strip is 676.16 um wide. About three quarters of the cells (lane
select 9,000, lanes 5,400, issue 5,500, packer and FIFO 1,200, APB 1,500 and
control 800 of 31,000) fall in it, about 0.50 mm2 on 1.209 mm2, so its
density is about 41%. The lane select sits between the mouths of the two
read channels, with the lanes east of it and the issue controller, packer
and FIFO at mid height by the east edge. The APB slave sits at the top under
its pins.

3.2 Bands
---------

The bands from north to south are given in the following table (planned).
Heights of the channels and margins are set at RTL freeze. R0 places the
pin edge south and MX places it north.

====================  ====================  ======  =========  ==============
Band                  Contents              Orient  Height um  y (um)
====================  ====================  ======  =========  ==============
North margin          standard cells        --      108.24     1,679.70
Tile row              set0, set1            R0      191.34     1,488.36
Displacement channel  tile registers,       --      200        1,288.36
                      displacement unit
Row bank 0            bank_r0_c0, _c1       R0      191.34     1,097.02
Read channel A        read registers of     --      200        897.02
                      row banks 0 and 1
Row bank 1            bank_r1_c0, _c1       MX      191.34     705.68
Back-to-back gap      hard blockage         --      15         690.68
Row bank 2            bank_r2_c0, _c1       R0      191.34     499.34
Read channel B        read registers of     --      200        299.34
                      row banks 2 and 3
Row bank 3            bank_r3_c0, _c1       MX      191.34     108.00
South margin          standard cells        --      108.00     0
====================  ====================  ======  =========  ==============

The y column gives the lower edge of each band. The heights add to
5 x 191.34 + 3 x 200 + 15 + 216.24 = 1,787.94 um. The writer is centered at
y = 698 um, halfway between the centers of the two read channels (997 and
399 um), so its write data runs about 300 um to each. The channel mouths
carry soft blockages so that the placer does not fill them with unrelated
logic.

4. Routing channels
===================

The track capacity of each region is given in the following table
(planned). The pitches are those of the kit's technology LEF. Metal1, Metal3
and Metal5 run east-west at 0.42 um, and Metal2 and Metal4 north-south at
0.48 um. Metal1 is left to the cells and their rails, and the macros block
Metal1 to Metal4.

===================  ===============  ==========================  ======  ===========================  ====
Region               Extent           Layers                      Tracks  Planned nets                 Use
===================  ===============  ==========================  ======  ===========================  ====
Read channel A or B  200 um, E-W      Metal3, Metal5 (476 each)   952     256 read data, 64 write      39%
                                                                          data, 48 address and enable
Displacement         200 um, E-W      Metal3, Metal5 (476 each)   952     12 coordinates of 37 bits    47%
channel                                                                   (about 450)
West strip           60 um, N-S       Metal2, Metal4 (125 each)   250     about 75 in each direction   30%
Column gap           20 um, N-S       Metal2, Metal4 (41 each)    82      SRAM clock branch            --
Over a macro row     191.34 um, E-W   Metal5                      455     8 straps take about 100      --
===================  ===============  ==========================  ======  ===========================  ====

A coordinate is 15 bits of X, 9 bits of relative Y, a 12-bit threshold and
the sign of Ay. About 350 Metal5 tracks over each macro row remain free for
east-west buses between the west strip and the east strip.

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

9. Room for the late change
===========================

The late change adds about 10 to 20 cells next to ``efg_issue_stop`` and one
flop on an ungated ``core_clk`` leaf off the SRAM branch. The issue
controller's region is kept below 60% density so that the new cells fit
without moving others, and every leaf keeps one free slot (section 6.1).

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

10.2 Floorplan
--------------

The columns start 60 um from the west core edge with a 20 um gap, as
planned. The interior of each channel is a hard placement blockage, so that
the logic of a unit never lies on both sides of an SRAM band. Open are five
rows (18.9 um beyond the 10 um halo) along each pin edge and the east
150 um of each channel. The pin rows hold the two rows of read registers
(placed by flow/scripts/read_registers.tcl), the SRAM ties, a diode at
every SRAM input and the repair buffers of the SRAM nets. The blockages are
removed ahead of fill.

The global router treats a layer as blocked where a macro obstructs the
layer below and the routing range ends above. TopMetal1 therefore joins the
global router's range with no capacity, which leaves Metal5 over the SRAMs
to it. Detailed routing ends at Metal5.

10.3 Clock tree and scan
------------------------

The SRAM clock pins are kept off the tree builder and hang on branch
buffers taken from the nearest ungated leaf path, placed where they reach
the SRAMs 0.5 to 1.0 ns before the mean of the flops. A buffer is added
ahead of each clock gate whose flops arrive more than 0.08 ns ahead of the
free flops, and a leaf of more than seven sinks gets a second driver.

The chains follow a serpentine of 60 um stripes, 682 or 683 flops each. The
APB flops lead chain 0, followed by the lockup latch. Each ``scan_out`` is
the last flop's Q ANDed with ``scan_en``, so it stays low in functional
mode, as in the RTL.
