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
tree (section 7). Every figure below names the run it comes from.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 2,443.68 x 1,879.92 um, as declared at RTL
freeze. The sizes are given in the following table.

=====================  ============================================
Item                   Size
=====================  ============================================
Die (outline)          2,443.68 x 1,879.92 um
Core                   2,423.52 um wide, rows from y = 11.34 to
                       1,867.32 um (491 rows of 3.78 um)
Signal layers          Metal1 to Metal5
Block supply layer     TopMetal1
Free for the chip      TopMetal2 over the whole block
=====================  ============================================

The rows snap to the 3.78 um row grid from the die origin, so the core
keeps 491 of the 492 rows of the declared 1,859.76 um. The SRAMs stand in
two columns along the west and east edges, with the logic in the spine
between them (physical plan, section 3).

2.2 Pins by edge
----------------

No pin faces a macro, because the macros block Metal1 to Metal4. The pins
are given by edge in the following table (run r19; the pins are frozen
and the same in run r20d). Positions are die
coordinates of the pin centers.

=====  ===================================================  =====  =================================
Edge   Ports                                                Pins   Position and layer
=====  ===================================================  =====  =================================
North  core_clk, core_rst_n, step_strobe, step_index,       106    x = 1,376.6 to 1,578.2 um, Metal2
       apb_pclk, apb_presetn and every other ``apb_`` port
South  test_mode, scan_en, scan_in, scan_out                18     x = 1,211.5 to 1,244.2 um, Metal2
West   bm_tdata, bm_tvalid, bm_tready, bm_tlast, bm_tuser   36     y = 322.6 to 381.4 um, Metal3
East   mf_valid, mf_ready, mf_states, mf_row_end,           12     y = 347.8 to 366.2 um, Metal3
       mf_band_end
=====  ===================================================  =====  =================================

On the north edge the clock and reset pins lie to the west, then the step
pins and the APB pins to the east. The ``bm_*`` pins face the west end of
read channel B, where their port registers stand, and the ``mf_*`` pins
face its east end, by the output FIFO. Every port has a buffer of its own
next to its pin (sg13g2_buf_4).

3. Supplies
===========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Both are pins
on TopMetal1 straps, 4.92 um wide at a pitch of 49.2 um, that run
north-south over the whole core (49 VDD and 50 VSS straps). The SRAM array
supply (VDDARRAY!) is joined to VDD inside the block. TopMetal2 belongs to
the chip, which feeds each TopMetal1 strap at its north and south ends. The
feed points are listed in signoff/feed_points.toml, written from the final
database by flow/scripts/feed_points.tcl, and sign-off uses them as the
sources of its drop analysis.

The requirement of 3% static drop per rail is shared between the chip and
the block, because their drops add. The block's own drop from the strap
ends to its cells is given in section 8 with the run that measured it. The
chip's grid, from its pads to the strap ends, must keep its own drop within
the rest of the 3%, with all four instances drawing from it at once.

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

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so the chip needs no release timing. They
can be asserted and released in any order, and each must last at least
100 ns (five ``apb_pclk`` and more than eleven ``core_clk`` cycles). The
four instances can share resets.

In scan shift both clock ports carry the 25 MHz scan clock in phase, with
``test_mode`` and ``scan_en`` high and both resets held high. The block has
eight scan chains of 682 or 683 flops on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain 0 starts with the APB flops and passes to the
core flops through one lockup latch (``scan_lockup_0``, sg13g2_dllrq_1,
transparent while ``apb_pclk`` is low). Each ``scan_out`` is held low while
``scan_en`` is low. The chain order is in reports/scan_chains.txt of each
build.

5. Timing at the ports
======================

The block's port budgets count from the mean clock arrival at its port
registers, which the Liberty models carry as the clock's insertion delay.
The chip's path from or to each port must fit in the external delay of the
following table.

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
timed again at the top. The clock latency at the port registers is given in
section 8.

6. Hand-off views
=================

``make handoff`` builds the views of the base revision into
build/handoff/efg/, and ``make handoff BUILD=build/efg_eco REVISION=efg_eco``
those of the late change into build/handoff/efg_eco/. Each folder has a
MANIFEST naming the run, the commit and a digest of each file. The views
are given in the following table.

==========================  ========================================  ==============================
View                        Made by                                   Per
==========================  ========================================  ==============================
REVISION.gds                gds.py, from the final database with the  revision
                            SRAM layouts merged
REVISION.lef                write_abstract_lef in the typical         revision
                            session
REVISION_CORNER.lib         write_timing_model, one session per       corner: slow (1.08 V, 125 C),
                            corner with only its libraries, from the  typ (1.2 V, 25 C), fast (1.32
                            func SDC without its driving cells        V, cells at -40 C, SRAMs at
                                                                      -55 C)
REVISION_shift_CORNER.lib   write_timing_model, one session per       corner, as above
                            corner, from the shift SDC without its
                            driving cells and the func session's
                            SPEF
REVISION.v, _pg.v           final.tcl, without and with supplies      revision
REVISION_CORNER.spef        the kit's extraction rules and cut        corner
                            resistances, as sign-off extracts, one
                            model for all corners
REVISION_MODE.sdc           mode_sdc.tcl, the project's SDC with its  mode: func, shift
                            port budgets resolved
==========================  ========================================  ==============================

The func models give ``scan_out`` no arc, because ``scan_en`` is 0 there and
each ``scan_out`` is gated by it. The shift models time the chains at the
shift constraints (section 4), with a clock-to-output arc at every
``scan_out``. Both modes hold ``scan_en`` constant by case analysis, so
neither model has a check at ``scan_en``.

Sign-off judges the GDS, the final netlist and database, and the block's
own timing at each corner with its own extraction. It does not judge the
Liberty models against the layout, the LEF abstract, the SPEF files written
for the chip, or the resolved SDC. Those views were checked only as far as
views.tcl does (every port in the model, setup and hold arcs present, a
clock-to-output arc at ``scan_out`` in the shift models, TopMetal1 supply
pins in the LEF). The extraction rules hold one model;
views.tcl scales its capacitance by 1.12 for the slow SPEF and model and
by 0.88 for the fast ones, as sign-off does for its corners (typical as
extracted), from commit 6fe4439 on. The views of run r19 were
extracted with the router's own rules; views.tcl has used the kit's rules
since run r20.

7. Revisions
============

The two revisions are given in the following table. The late change waits
for approval of the formatter's revised arbitration, so both are delivered
and the chip takes one of them.

===========  ===========  ====================================================
Revision     Sign-off     Difference at the ports
===========  ===========  ====================================================
Base         efg          issue stops below six free FIFO entries and resumes
                          at six
Late change  efg_eco      issue stops below six free entries and resumes only
                          at eight
===========  ===========  ====================================================

From release 1.1 both revisions share every base layer. The base carries
110 islands of spare cells (physical plan, section 9), and the late change
is made on them by flow/scripts/eco.tcl in the metal layers alone: it
reconnects the gates and the flop of the island nearest the FIFO count
register and routes only the nets whose pins changed, with every other
wire held as built. No cell is added, removed, moved or resized, and the
fill is that of the base. Sign-off's frozen check of the late change
holds the base layers, placement, clock tree, pins, pin order and outline
of the base with no cell excepted. The base layers can therefore go to
tapeout before the arbitration is chosen, and the chip team picks a
revision by its metal set. Only the routing layers (Metal1 to Metal5 and
the vias between them) and the netlist differ between the two hand-off
folders.

The register ``stopped`` of the late change is the spare flop
``spare_1_flop``, which keeps its spare name. In the base the same flop has
its D tied low and RESET_B tied high. The revisions are told apart by the
MANIFEST of their hand-off folder, and in the netlist by the stop net's
driver (``spare_1_inv1`` in the late change) and the connections of that
flop. The LEF and the pins are the same for both, and only the timing of
words under backpressure on the ``mf_*`` port differs.

8. Measured figures
===================

The figures that the chip needs are given in the following table, from the
sign-off run of the base revision in release run r24 of release 1.1
(commit 9b72bce). The late change keeps the base's clock tree, pins and
grid, and its figures stand in the README.

==========================================  ==================================
Figure                                      Value (run r24)
==========================================  ==================================
core_clk latency at its registers (mean)    2.102 ns slow, 1.307 ns typical,
                                            0.858 ns fast
apb_pclk latency at its registers (mean)    0.977 ns slow, 0.627 ns typical,
                                            0.424 ns fast
Skew at the port registers                  0.155 ns
Clock slew                                  123 ps
Static drop inside the block                0.136% (1.63 mV) on the worse
                                            rail, from the strap ends
Share of the 3% left to the chip's grid     2.864%
Power on the workload at typical            50.7 mW
==========================================  ==================================

Both revisions are signed off in release run r24 (see the README): setup
+0.162 ns at slow in the base and +0.161 ns in the late change, hold
+0.078 ns at fast, no slew, capacitance or fanout miss at any corner, one
cell at each of the 170 ports with no port buffered twice (for 54 inputs
that cell is a hold delay cell ahead of the port buffer), and every port
path within its budget (sign-off's slack items pass). Release 1.0 (commit
df81633, run r21c) had setup +0.088 ns and hold +0.032 ns.

9. Not checked
==============

The following were not checked by any run of this project: the Liberty
models and the LEF abstract against the layout, the hand-off SPEF files
against sign-off's own extraction (both use the kit's rules and corner
factors since commit 6fe4439), the resolved SDC of each mode against the project's SDC, flat
timing of the block inside the chip, and the block's drop with the
currents of the other three instances on the chip's grid. Sign-off finds no antenna
violation on either revision of run r24; the stricter antenna deck for
nets into the SRAMs, which sign-off does not see, was not run.
