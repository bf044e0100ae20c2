.. ===========================================================================
.. integration.rst : notes for integrating efg into the chip
.. ===========================================================================

===================================================
Exposure Frame Generator (efg): Integration Notes
===================================================

1. Design
=========

The exposure frame generator is one hard block in IHP SG13G2 with ten
512x64 SRAMs placed flat inside it. The head controller carries four
instances, and each regenerates 24 of the head's 96 mirror rows at every
scan step. The block takes a bitmap stream on its west edge and delivers
mirror states on its east edge to the mirror formatter. Its step and APB
interfaces enter on the north edge and its scan ports on the south edge.

Two revisions are delivered with the same outline, pins, macros and clock
tree (section 7). Figures marked planned come from the floorplan plan and
will be replaced by those of the first placement.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle, 1.3:1 wide, at 52% utilization. The sizes are
given in the following table.

=====================  =========================  ========
Item                   Size                       Status
=====================  =========================  ========
Core                   2,325.12 x 1,787.94 um     planned
Die (outline)          2,335.12 x 1,797.94 um     planned
Signal layers          Metal1 to Metal5           fixed
Block supply layer     TopMetal1                  fixed
Free for the chip      TopMetal2 over the block   fixed
=====================  =========================  ========

The outline is fixed at RTL freeze from the measured area and is frozen for
the late change.

2.2 Pins by edge
----------------

Every pin lies in front of standard cells and never faces a macro, because
the macros block Metal1 to Metal4. The pins are given by edge in the
following table. Positions are measured from the south-west core corner.

=====  ===================================================  =====  =================================
Edge   Ports                                                Pins   Position (planned)
=====  ===================================================  =====  =================================
West   bm_tdata, bm_tvalid, bm_tready, bm_tlast, bm_tuser   36     centered at y = 698 um, Metal3
East   mf_valid, mf_ready, mf_states, mf_row_end,           16     centered at y = 894 um, Metal3
       mf_band_end
North  step_strobe, step_index, core_clk, core_rst_n,       106    x = 1,649 to 2,325 um, Metal4
       apb_pclk, apb_presetn and every other ``apb_`` port
South  test_mode, scan_en, scan_in, scan_out                18     x = 1,649 to 2,325 um, Metal4
=====  ===================================================  =====  =================================

On the north edge the step pins lie to the west, the clock and reset pins
next and the APB pins to the east.

3. Supplies
===========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Both are
pins on TopMetal1 straps that run north-south over the whole core. The SRAM
array supply (VDDARRAY!) is joined to VDD inside the block. TopMetal2 belongs
to the chip. The chip feeds each TopMetal1 strap at its north and south
ends through TopMetal2, and sign-off uses those strap ends as the sources.

Static IR drop is budgeted at 3% per rail for the block. In a hierarchy the
limit is shared between the levels, because their drops add. The block
takes the 3% that its requirement states, so the chip must keep its own
share of its grid, from the pads to the strap ends, small enough that the
sum meets the chip's budget.

The planned supply load is about 130 mW at the typical corner. The SRAMs
take about 65 mW at their peak access rate (six line-buffer reads, one write
and one tile read each cycle, from the typical Liberty), and the logic is
given the same again until the workload run supplies its activity.

4. Clocks, resets and test
==========================

The clocks and resets are given in the following table.

============  =================  ============================================
Port          Function           Requirement
============  =================  ============================================
core_clk      115 MHz            from the chip clock tree
apb_pclk      50 MHz             asynchronous to core_clk
core_rst_n    core reset         active low, at least 100 ns
apb_presetn   APB reset          active low, at least 100 ns
test_mode     test select        static, 1 in scan shift only
============  =================  ============================================

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip needs no release timing. They can be asserted
and released in any order. The four instances can share resets.

In scan shift both clock ports carry the 25 MHz scan clock, with
``test_mode`` and ``scan_en`` high. The block has eight scan chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. Their lengths come from the runs.

5. Timing at the ports
======================

The block's port budgets count from the mean clock arrival at its port
registers. The chip's path from or to each port must therefore fit in the
external delay of the following table, measured against the block's clock
insertion delay as given in its Liberty models.

===========================  ==========  ==================  ===========
Interface                    Clock       Chip share          Block share
===========================  ==========  ==================  ===========
``mf_`` (to the formatter)   core_clk    5.65 ns in and out  3.045 ns
``bm_`` (bitmap stream)      core_clk    3.9 ns in and out   4.795 ns
``step_`` (strobe, index)    core_clk    3.5 ns in           5.195 ns
``apb_``                     apb_pclk    10 ns in and out    10 ns
===========================  ==========  ==================  ===========

Every block input is timed with an sg13g2_buf_4 driver and every output with
a 15 fF load. A heavier load or a weaker driver at the chip level must be
timed again at the top.

6. Hand-off views
=================

The views delivered for each revision are given in the following table.
``make gds views final`` builds all of them from the block's own checkout,
into build/efg/ and build/efg/views/.

========================  ==========================  =================================
View                      Contents                    Per
========================  ==========================  =================================
6_final.gds               full layout, SRAMs merged   revision
efg.lef                   abstract with pins,         revision
                          obstructions and straps
efg_CORNER.lib            timing model of the block   corner: slow (1.08 V, 125 C),
                                                      typ (1.2 V, 25 C) and fast
                                                      (1.32 V, cells at -40 C and
                                                      SRAMs at -55 C, as the kit
                                                      provides them)
6_final.v, 6_final_pg.v   gate-level Verilog, the     revision
                          second with supplies
efg_CORNER.spef           parasitics of the routed    corner
                          block
efg.sdc                   constraints of ``func``     revision
constraints/              constraints of ``func``     mode
                          and ``shift`` as written
========================  ==========================  =================================

Each Liberty model comes from a session that reads only its corner, so that
no corner's model carries another's delays. The extraction rules hold one
model, so the three SPEF files have the same wire parasitics. The views of
the first full pass (run r16) exist, but that database is not signed off
(see the README).

7. Revisions
============

The two revisions are given in the following table. The late change waits
for approval of the formatter's revised arbitration, so both are signed off
and delivered, and the chip takes one of them.

===========  ===========  ====================================================
Revision     Sign-off     Difference at the ports
===========  ===========  ====================================================
Base         efg          issue stops below six free FIFO entries and resumes
                          at six
Late change  efg_eco      issue stops below six free entries and resumes only
                          at eight
===========  ===========  ====================================================

The late change is made on the routed base database. Its outline, pins,
macros and clock tree are those of the base revision, and at most 200
instances are added or moved, so the LEF is the same for both. Only the
timing of words under backpressure on the ``mf_`` port differs.
