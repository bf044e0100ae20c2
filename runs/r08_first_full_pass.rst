.. ===========================================================================
.. r08_first_full_pass.rst : floorplan, scan and clock tree of the full pass
.. ===========================================================================

=============================================
r08 to r16 Floorplan, scan and clock tree
=============================================

1. Runs
=======

Runs r08 to r16 rebuilt the design from synthesis with the changes below,
each from a committed or recorded state, with four threads. Setup is the
worst of the slow and fast corners (slow binds), with 0.26 ns uncertainty
and 5% derates. Placed figures use ideal clocks, clock tree figures
propagated clocks, both with placement-estimated parasitics. The RTL is
that of r06 in every run except r10.

====  ============================================  =============  =============  ==========  =====================
Run   Change                                        Placed WNS ns  Tree WNS ns    Tree skew   Result
====  ============================================  =============  =============  ==========  =====================
r08   Channel interiors blocked, pin rows 26.5 um   -0.247         -0.780         1.347 ns    diodes did not fit
r09   Pin rows 45.4 um, SRAM clocks off the tree    -0.382         -0.569         1.180 ns    tree trial on r08
r10   Lane arithmetic as four weights (reverted)    -0.924         --             --          5,082 more cells
r11   Gates balanced, leaves split, scan_en free    -0.021         -0.146         1.130 ns    overflow 35,678
r12   Pin rows 11.3 um, mouths 150 um               --             --             --          legalizer failed
r13   Pin rows 18.9 um, legalizer reach 1,500       -0.201         -0.886         1.236 ns    overflow 47,649
r14   Scan chain order fixed                        -0.161         -2.091         1.097 ns    gate enable 7.7 ns
r15   repair_design after the tree                  -0.161         -0.201         1.097 ns    overflow 22,631
r16   Metal5 over the SRAMs open to global route    -0.161         -0.201         1.097 ns    see section 6
====  ============================================  =============  =============  ==========  =====================

The overflow figures are those of a global route with no congestion
iterations, which shows where demand exceeds capacity.

2. Channels and pin rows (r08, r09, r11 to r13)
================================================

Run r07 showed 695 nets with pins above and below an SRAM band. The placer
had put logic of one unit in several channels. From r08 the channel
interiors are hard placement blockages. Only rows along each pin edge and
the east mouth of each channel take cells, so all other logic lies in the
east strip and the west column. The blockages are removed ahead of fill.

The pin rows had to be sized three times. At 26.5 um (r08) the 1,392 SRAM
diodes did not fit and detailed placement stopped (``DPL-0036``). At 45.4
um (r09 to r11) lane-select logic settled in the pin rows of both read
channels and joined them across the macros. At 11.3 um (r12) the buffers of
repair had no free site within reach. Five rows (18.9 um) hold the two rows
of read registers, the SRAM ties, the input diodes and repair buffers, and
the legalizer may move a cell up to 1,500 sites to the channel ends. The
diodes now go only on SRAM inputs, because each read register stands beside
its output pin.

3. Clock tree (r08, r09, r11, r14, r15)
=======================================

At r08 the tree builder gave the SRAM clock pins a macro tree of their own
and delayed the register tree by nine sg13g2_buf_16 to match it::

  delaybuf_94_core_clk  sg13g2_buf_16  1.636 ns fanout 1
  ...
  delaybuf_86_core_clk  sg13g2_buf_16  0.718 ns fanout 1

From r09 the SRAM clock pins are disconnected before the tree is built and
hang on branches from the nearest ungated leaf path afterwards, which cut
0.2 to 0.4 ns of insertion. The gated branches still arrived about 0.35 ns
ahead of the free flops (r11 histogram, 3,108 gated flops between 2.2 and
2.8 ns, 2,165 free flops between 2.6 and 3.6 ns), which cost the lane path
0.41 ns of its capture clock. From r11 a buffer goes ahead of each early
gate's clock pin until its flops' mean lies within 0.08 ns of the free
flops' mean (63 buffers in r15), and leaves over seven sinks get a second
driver (24 in r15), so that the largest leaf has seven sinks.

The skew that remains (1.10 ns) comes from the west column. Its leaves are
driven from the tree about 1,260 um away, over the macro columns, and reach
3.3 to 3.7 ns against a mean of 3.0 ns.

At r14 the tree builder had cloned clock gates of the write buffer onto
their enable net, which repair never saw::

  3  0.402  7.708  5.564  10.524 ^ _148803_/Y (sg13g2_nor3_1)
  -2.091   slack (VIOLATED)

From r15 ``repair_design`` runs after the tree, ahead of timing repair.

4. Scan chains (r13, r14)
=========================

At r13 the chains were ordered by x first, because the last of three
stable sorts ranks first. A read register at y = 215 um fed the scan input
of one at y = 907 um, and the floorplan check now measured a mean chain link
of 418 um. From r14 the stripes rank first. The floorplan check fails a
mean link longer than a stripe (60 um) and was seen to fail on the r13
order and on a database with one scan input cut.

The shift and four-state simulations of the placed netlist found every
chain's last flop without a reset, so ``scan_out`` was unknown after reset
in functional mode. From r14 each ``scan_out`` is the last flop's Q ANDed
with ``scan_en``, which keeps it low in functional mode as in the RTL.

5. Lane arithmetic (r10)
========================

The worst placed paths at r08 and r09 ran from ``lane_pixels`` to
``u_lane[*].u_lane.value``. The lane was rewritten as a sum of four
weighted corners, which is exact for every input (the bench passed). A
synthesis of the lane alone gave 1,537 cells against 810 and only 0.11 ns
more slack, and the full design grew by 5,082 cells and placed at
-0.924 ns, so the change was reverted. From r11 the lane paths meet
placement within 0.04 ns, and the clock gate balancing took back their
skew.

6. Global route (r15, r16)
==========================

With Metal5 as the top routing layer the global router treats Metal5 over
each SRAM as blocked, because the macro obstructs Metal4 below it and the
routing range ends above it. The resource report of r15 shows it::

  Metal5     Horizontal     976982        799843          18.13%

and with TopMetal1 added to the global router's range at zero capacity::

  Metal5     Horizontal    1165974        946433          18.83%
  TopMetal1              0             0            0.00%

The horizontal overflow of a route without iterations fell from 4,341 to
518. Detailed routing is limited to Metal5 by ``-top_routing_layer``.
The vertical overflow (18,795) lies over the macros between the read
channels and at the mouths of the displacement channel and read channel B.

Two trials from r15's netlist gave the crossing between the read channels
more room. A west column of 100 um with an 80 um column gap kept free of
cells (r16b) placed at -1.315 ns, with the issue loop worst
(``u_issue.group_block[107]_reg`` to ``u_issue.window_top[0]_reg``), and its
clock tree reached 4.6 to 8.5 ns of insertion (skew 3.9 ns, hold -2.9 ns).
A west column of 140 um (r16w) placed at -2.196 ns. Both narrow the east
strip, where the issue loop and lane select live, so neither was taken
further, and the first full pass routes the r16 database.

7. Global route and detailed routing (r16)
==========================================

With 20 congestion iterations in each phase the global route of r16 ends
with this report::

  Metal2          470844        185011           39.29%     0 /  1 / 22
  Metal3          715406        331119           46.28%     3 /  0 / 28
  Metal4          621524        101691           16.36%     1 /  6 / 1387
  Metal5         1007350        179950           17.86%     8 /  1 / 761
  Total          2815124        797771           28.34%    12 /  8 / 2198

Setup reads -2.932 ns at the slow corner (the write enable of
``bank_r1_c0`` into its SRAM, whose clock leads by 1.08 ns, and the read
data of ``read_data[5]_reg`` into the lane select) and hold -1.222 ns at
the fast corner (``u_bitmap_writer.completed`` into
``u_bitmap_writer.buffer`` in the west column, capture clock 3.27 ns
against a launch of 1.90 ns). The clock skew at the flops grew from 1.10 ns
to 2.03 ns with global-route parasitics. No repair was run at global route.
Detailed routing was started on this database with eight iterations, so
that a first GDS and a full sign-off run exist, although the guide for
detailed routing asks for no overflow and timing nearly met.

8. Checks ahead of the routed database
======================================

Sign-off's logic group was run on a database written by final.tcl from the
global-routed r16 database, while detailed routing ran. It found:

* Nets that share a name with an instance (the balance and split buffers
  of the tree stage and their nets), which Yosys refuses to read back.
  final.tcl now renames such nets (61 of them).
* ``apb_pstrb``, unread by design, and the crossings of the APB handshake,
  which are now listed in signoff/efg.toml.
* ``u_apb_reset_sync.first_stage_reg`` as the last APB flop of chain 0,
  where it feeds the lockup latch. scan_chains.tcl now keeps a first stage
  from that place and the floorplan check fails it, but the r16 database
  was stitched before the fix.
* 101 registers of ``u_displacement.record_word[1]`` whose next states
  differ from the RTL in the rtl check, while equiv (final netlist against
  the synthesized one) passes. This is not diagnosed.

9. First full sign-off (r16)
============================

Detailed routing ran eight iterations (after the initial one) in 78
minutes on eight threads and stopped with 1,801 violations; 84 nets
still break an antenna rule. final.tcl, gds.py and views.tcl then wrote
the final database, the GDS and the views. ``signoff run
signoff/efg.toml`` in full (build/signoff/efg) gave these results, with
every miss listed in signoff/pending. The run took 38 minutes on
eight threads, 2,282 s of it in DRC, and ended in SIGNOFF FAIL. Power is
53.1 mW at typical on the workload run, and the signal wire length
5.73 m.

============  ======  =====================================================
Check         Result  Figure
============  ======  =====================================================
design        pass    14 of 14
bench         pass    16 of 16, both benches
coverage      pass    97.8% lines, 95.9% branches
mutants       pass    2 of 2
gatesim       pass    24 of 24 (synthesized and final netlists)
size          pass    2 of 2
equiv         pass    6 of 6
rtl           fail    101 registers of u_displacement.record_word[1]
structure     pass    7 of 7
crossings     fail    reset synchronizer first stage ahead of the latch
placement     pass    3 of 3
macros        pass    7 of 7
grid          pass    7 of 7
routing       fail    1,801 router violations, 346 shorts in the trace
antenna       fail    84 nets
power         pass    4 of 4
lvs           fail    36 shorts
drc           fail    190 markers (85 M4.b, 55 M2.b, 28 M4.e, 8 V4.b,
                      7 M3.b, 7 M5.b)
ir            pass    2 of 2 (100 feed points a rail)
slack         fail    setup -8.38 ns (scan_en free), hold -0.98 ns
                      (func), -1.57 ns (shift)
record        error   runs/signoff.csv has no row (no recorded run)
clocks        fail    port-register skew 1.51 ns, clock slew 674 ps
electrical    fail    549 slew, 196 capacitance and 10 fanout misses
============  ======  =====================================================

The setup figure of the full run is the scan enable into the clock gates'
SCE pins, which the func constraints then timed at the core period. They
now hold ``scan_en`` at 0, and a run of slack, clocks and electrical alone
on the same database (build/signoff/efg-timing) gives setup -4.019 ns at
slow on ``read_data[116]_reg`` to ``lane_pixels[164]_reg`` (169 of 11,743
endpoints, TNS -260.1 ns). The project's own checks on the final database:
the scan shift simulation passes on all eight chains, the four-state reset
simulation passes, and the floorplan check passes every group but the
chains (the first stage ahead of the latch). The own extraction in
route.tcl, read in a two-corner session, reported +0.840 ns and an
insertion delay of 1.48 to 2.25 ns, far from sign-off's and from the
one-corner view sessions (-7.41 ns at slow before the scan_en change), so
its figures are not used.

The causes, in order of weight, are the crossing between the read
channels (global-route overflow, Metal4 shorts on the SRAM pins, detours
that break slew, capacitance and setup), the west-column clock leaves
(skew, clock slew, hold), and the missing timing repair after global
route. The next pass needs a floorplan with a wider north-south corridor
for the write data that keeps the east strip's width, repair at global
route, and a detailed route from a clean global route.
