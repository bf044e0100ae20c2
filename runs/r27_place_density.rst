.. ===========================================================================
.. r27_place_density.rst : run r27, placement density 0.55, and the time of
.. make signoff
.. ===========================================================================

=========================================================================
Run r27: placement density 0.55
=========================================================================

1. Why
======

Run r26 (runs/r26_grt_corner_factors.rst, section 6) found that every
detailed_route call spent about half an hour on one core from its fifth
iteration on, on a few hundred markers or fewer, nearly all at the south
end of the lane select's mux fabric (x 1100 to 1400 um, y 200 to
450 um): Metal2 shorts and spacings between a22oi, nand4 and select
buffer nets. The 50 um square with the most markers held 383 signal pins
against 217 on average, and global routing reported no overflow there.
Of the design's 2,290 sg13g2_a22oi_1 and 954 sg13g2_nand4_1 cells, 1,581
and 529 stand in the window x 1000 to 1500 um, y 150 to 500 um of r26's
placed database.

2. Probes at placement and global route
=======================================

Each probe below ran outside the flow on run r26's databases, in scratch folders,
on two to four cores beside nothing else of weight; none is committed.
Pins are the signal pins of standard cells by the 50 um square of the
cell's origin (placed databases).

=======================================  ==================================================
Probe                                    Result
=======================================  ==================================================
PLACE_DENSITY 0.55 (global_place.tcl,    The five squares round the stubborn spot held
place.tcl)                               321, 268, 281, 255 and 267 pins (r26: 383, 384,
                                         349, 329, 374); densest square 410 (r26: 425);
                                         placed setup -0.039 ns (r26: -0.087 ns)
PLACE_DENSITY 0.50 and 0.52              The placer raised both to 0.55 (GPL-0302: too low
                                         for the free area) and gave the same pin counts
                                         as 0.55
0.55 with 3 sites of padding on          global_placement ignored set_placement_padding:
sg13g2_a22oi_1 and sg13g2_nand4_1        its cell area fell from 973,365 to 768,947 um2,
(set_placement_padding -masters)         as if no cell had padding; only its own
                                         -pad_left and -pad_right pad cells
0.55, routability-driven, with the       The five squares fell to 155 to 240 pins, but
flow's layer adjustments set             the placer packed other areas to 62 to 66% cell
                                         area, and at least 25 squares elsewhere held 387
                                         to 431 pins (0.55 alone: 3 above 380); the
                                         routability loop ended without reaching its
                                         target (GPL-0089)
Global route of r26's tree database      51 squares of at least 360 pins (x 850 to
with 50% more Metal2 and 33% more        1550 um, y 200 to 600 um, and y 1050 to 1100 um)
Metal3 held back in each square of at    took the global router past 10 extra congestion
least 360 pins                           iterations, where it needs 5 without them, and it
(set_global_routing_region_adjustment)   was stopped; with 236 squares of at least 300
                                         pins, past 11
=======================================  ==================================================

The global-route probe shows that the fabric's wiring fills the layers
there close to what the global router allows: holding back capacity over
its squares alone made the router struggle. Spreading the cells is the
remedy that the router does not have to find room for, and 0.55 is as far
as the placer goes on this floorplan. Routability-driven placement spread
the fabric further but packed the rest of the spine denser than 0.55
alone does, so it was not taken.

3. The change
=============

Commit 7d7b52e sets PLACE_DENSITY to 0.55 in place of 0.60
(flow/settings.mk). Nothing else of the flow changes. After run r27 the
setting went back to 0.60 (section 9), so the flow at the head builds
what run r26 built.

4. Run r27
==========

Run r27 is ``make signoff`` in a clone of commit 7d7b52e that started
empty, on this machine (15 cores, 47 GB), pinned to 14 cores
(``taskset -c 0-13``), with detailed routing and the repair passes at 14
threads and each sign-off run at 6 jobs, as runs r24 to r26. It started at
11:29:38 UTC on 2026-12-26 and ended at 14:05:36 with status 2: both
revisions ended in SIGNOFF PASS, and the make failed on one step of its
own, the floorplan check of the final database (section 8). Beside
it, on the fifteenth core only: ``.ci/run`` in a clean clone of 7d7b52e
(empty HOME; passed), the late change's checker stop and its deliberate
bad changes on run r26's base (section 8), and the stricter antenna deck
on the GDS of runs r26 and r27 (section 8).

The flow's figures are given in the following table with run r26's. The
global-route row is the stage's own estimate; the others are each on
their own extraction at sign-off's corner factors.

===========================  ========================  ========================
Figure                       Run r27                   Run r26
===========================  ========================  ========================
Placed setup WNS             -0.039 ns (TNS -0.100)    -0.087 ns
Standard cells placed        56,546                    56,613
Global route, setup WNS      -0.396 ns (TNS -4.800)    -0.303 ns (TNS -0.680)
Global route, hold WNS       -0.009 ns                 +0.030 ns
Global route repair          958 + 153 buffers, 592    716 + 214 buffers, 466
                             + 78 cells sized up, 77   + 78 cells sized up, 413
                             hold buffers              hold buffers
Routed, setup WNS            -0.685 ns (TNS -8.832)    -0.365 ns (TNS -4.052)
Routed, hold WNS             +0.027 ns                 -0.004 ns
Routed, slew / cap misses    22 / 5                    27 / 9
Pass 1, cells changed        204 (195, 7, 2)           252 (241, 10, 1)
Pass 1, nets routed again    475                       523
Pass 1, setup WNS            -0.256 ns (TNS -0.470)    -0.168 ns (TNS -0.574)
Pass 1, slew / cap misses    3 / 1                     5 / 1
Pass 2, SRAM pins buffered   30 inputs, 7 outputs      50 inputs, 11 outputs
Pass 2, nets routed again    100                       141
Pass 2, setup WNS            +0.098 ns (TNS 0.000)     +0.100 ns (TNS 0.000)
Pass 2, hold WNS             +0.051 ns                 +0.033 ns
Pass 2, slew / cap misses    0 / 0                     0 / 0
Pass 3                       skipped (input written    skipped (input written
                             through, 47 s)            through, 44 s)
===========================  ========================  ========================

The spread placement reads better at placement and worse at global
route: the global router's estimate started at -1.407 ns where r26's
started at -0.936 ns (worst endpoint in the displacement unit's
s2_block register; r26's was clamp_x_reg), and its repair inserted more
buffers; the
routed extraction read -0.685 ns against -0.365 ns. The first pass's
rounds changed fewer cells and left -0.256 ns once routed, and the second
pass left the flow's setup at +0.098 ns, so the third pass skipped as in
r26.

5. Where the detailed router's time went
=========================================

The elapsed time of each iteration of the first detailed_route call of
the route stage and of the first pass, with its markers at the end and
its CPU time over elapsed time, is given in the following table
(route.log and route_repair.log; r26 from its record, section 6).
Iterations are numbered from 0.

===============  ==========================================================================
Call             Iterations: markers / elapsed (CPU over elapsed)
===============  ==========================================================================
r27 route        35737/344 s (12x), 17845/296 (12x), 15939/282 (11x), 1940/261 (7x),
                 249/96 (4x), 59/50 (2x), 20/11 (1x), 7/1 (2x), 7/0, 1/119 (4x), 1/0,
                 0/6 (11x)
r26 route        38760/522 s (12x), 20084/439 (12x), 18009/475 (12x), 2530/527 (7x),
                 713/307 (3x), 272/188 (2x), 157/218 (2x), 69/129 (2x), 36/835 (1x),
                 34/464 (1x), 13/84 (1x), 13/10 (1x), 0/165 (8x)
r27 pass 1       6317/86 s (10x), 1447/74 (11x), 1319/44 (8x), 145/145 (3x), 87/62 (2x),
                 2/135 (1x), 2/15 (1x), 0/57 (6x)
r26 pass 1       7371/156 s (8x), 1629/112 (8x), 1465/61 (7x), 339/287 (3x), 192/223 (1x),
                 19/104 (1x), 14/8 (1x), 14/9 (1x), 0/331 (11x)
===============  ==========================================================================

The route stage's first call took 1,473 s (r26: 4,372 s) and the first
pass's 621 s (r26: 1,295 s). Iterations 0 to 2 started from about 8%
fewer markers and ran 36% faster; after iteration 4 the call had 249
markers left where r26 had 713, and iterations 5 on took 187 s where
r26's took 2,093 s, most of them on one core. The markers still stood
where r26's did, but fewer: after iteration 4, 229 of the 249 in x 1100
to 1400 um, y 200 to 400 um (190 of the 249 on Metal2, shorts and
spacings); after
iteration 5, 59, 34 of them in the square at x 1200 to 1250 um,
y 200 to 250 um; after iteration 6, 20 (route_drc.rpt-N.rpt).

6. Stage times
==============

The stage times are the build's time files (elapsed seconds) and, for
the steps after the final database, the times of their output files. They
are given in the following table with those of runs r26 and r24 on this
machine (same pinning and threads).

==============================================  ===============  ===============  ===============
Stage                                           Run r27          Run r26          Run r24
==============================================  ===============  ===============  ===============
Synthesis                                       51 s             66 s             52 s
Floorplan and power grid                        7 s              7 s              5 s
Global placement                                97 s             119 s            102 s
Placement with the islands                      49 s             55 s             47 s
Clock tree                                      208 s            220 s            173 s
Global route                                    1,195 s          1,321 s          619 s
Detailed route (14 threads)                     2,155 s          5,300 s          3,111 s
Extraction                                      27 s             38 s             25 s
First repair pass                               1,249 s          1,954 s          2,267 s
Second pass                                     728 s            617 s            1,706 s
Third pass                                      47 s (skipped)   44 s (skipped)   576 s
Fourth pass                                     (none)           (none)           333 s
Up to the final database                        1 h 37 min       2 h 42 min       2 h 30 min
Base sign-off run (6 jobs)                      49 min           40 min           45 min 41 s
Late change: eco.tcl, then its sign-off run     297 s; 48 min    190 s; 41 min    --
Final database to the end of both sign-offs     59 min           49 min           61 min
Whole ``make signoff``                          2 h 35 min 58 s  3 h 31 min 48 s  3 h 31 min
==============================================  ===============  ===============  ===============

Up to the final database the run took 65 minutes less than r26: 3,145 s
in the route stage, 705 s in the first pass and 126 s in global routing,
against 111 s more in the second pass. The tail from the final database
took 10 minutes more than r26's: the late change's wire check (107 s more
in eco.tcl, one route around one marker) and both sign-off runs, 48 and
49 minutes against 40 and 41. The sign-off runs shared the machine with
the stricter antenna deck on the fifteenth core until 13:31 (section 8);
which of their checks took longer was not separated.

Scaled as in run r24's record (a factor of 1.66 from detailed routing),
2 h 36 min here is about 4 h 19 min on the slower machine, within the
five-hour target, with both revisions signed off in the one make.

7. Sign-off
===========

``signoff run signoff/efg.toml --record`` ended in SIGNOFF PASS (28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record),
and ``signoff run signoff/efg_eco.toml --record`` in SIGNOFF PASS (29
passed, the frozen check among them; not applicable: lock, rebuilt,
levels, faults, record). The late change's wire check found one marker
on a changed net, routed around it once and then found none; the change
used island 1, 15.2 um from the count register, and changed the pins of
18 nets.

The sign-off figures of the base are given in the following table with
those of runs r26 and r24 (release 1.1) and release 1.0 (run r21c).

==========================  ====================  ====================  ===================  ============
Figure                      r27 base              r26 base              r24 base (1.1)       r21c (1.0)
==========================  ====================  ====================  ===================  ============
Setup at slow (func)        +0.199 ns             +0.248 ns             +0.162 ns            +0.088 ns
Setup typical / fast        +1.205 / +1.775 ns    +1.330 / +1.857 ns    +1.297 / +1.837 ns   --
Hold slow / typical / fast  +0.223 / +0.151 /     +0.264 / +0.145 /     +0.263 / +0.152 /    +0.032 ns
                            +0.077 ns             +0.059 ns             +0.078 ns            (fast)
Shift, setup / hold         +19.223 / +0.077 ns   +19.112 / +0.078 ns   +18.88 / +0.078 ns   --
Cell area                   930,412 um2           920,113 um2           914,109 um2          891,130 um2
Wire length                 4,975,087 um          4,891,947 um          4,845,143 um         4,809,920 um
Power at typical            53.93 mW              50.80 mW              50.67 mW             49.3 mW
Register skew at slow       0.586 ns              0.469 ns              0.449 ns             0.446 ns
Port-register skew          0.158 ns              0.170 ns              0.155 ns             0.132 ns
Clock slew                  84 ps                 125 ps                123 ps               115 ps
Static IR drop              0.132%                0.135%                0.136%               0.138%
Router / DRC markers        0 / 0                 0 / 0                 0 / 0                0 / 0
==========================  ====================  ====================  ===================  ============

The late change read setup +0.199 ns at slow and hold +0.077 ns at fast,
cell area 930,412 um2 and 53.93 mW, with no router or DRC marker.

Setup and hold have more margin than release 1.0's, and hold at fast is
within 1 ps of release 1.1's. The register skew at slow is 0.586 ns,
which misses the plan's target of at most 0.5 ns at slow (clock tree
section of the plan); sign-off reports the figure and does not judge it,
and its port-register skew items pass. Cell area, wire length and power
are above every earlier run's (section 8).

8. What the spread cost
=======================

Register skew. The clock tree's own report (clock_report.tcl, late
latency of the rising edge at the flops, slow corner) read 0.465 ns after
the tree on placement estimates (r26: 0.487 ns), 0.519 ns at global
route (r26: 0.476 ns) and 0.626 ns on the routed extraction (r26:
0.486 ns). The tree has 1,964 cells against r26's 1,759. On r27's last
database with the slow extraction (outside the flow, not committed), the earliest
flops are six entries of the displacement unit's back queue
(u_displacement.back_entry[181], [308], [362], [201], [218] and [448])
and u_issue.group_block[134], at 2.006 to 2.055 ns; the next flop is at
2.138 ns. back_entry[181] and [308] are reached from their clock gates
(g_back[2] and g_back[1]) through three buffer levels, the last of which
drives the flops directly; in r26, back_entry[181] has a leaf buffer
below those three (clkbuf_leaf_37 of the g_back[2] tree), and its
capture-clock latency on the same report (slow extraction, early
latency) is 1.922 ns against r27's 1.768 ns. The latest are the read registers
read_data[172] to read_data[191], behind the read clock gate g_read[2],
at 2.608 to 2.631 ns. The gated branches are balanced on their mean
latency (GATE_BALANCE_TOLERANCE, 0.08 ns), which can leave a branch's
shallow sinks early. That reading comes from these paths; no tree was
built to test it.

Floorplan check. ``make check-final`` (flow/check_floorplan.tcl on the
final database) failed one group: utilization 54.1% against 52%, where a
routed design must lie within two points. Every other group passed
(macro orientation, keep-outs, spine regions, spare islands, pin sides,
layers, scan flops and chains, clock tree). Sign-off's figure is 54.06%.
The cell area grew by 10,299 um2 against r26: by category of instance
name (a script outside the flow, not committed; r26 to r27), clock tree cells 41,401 to 47,381 um2 (+128 cells),
hold cells 13,737 to 16,052 um2 (+141), repair rebuffers 8,947 to
11,137 um2 (+255), logic cells 746,076 to 747,326 um2, diodes 16,841 to
17,179 um2; placement buffers, slew and load buffers and the pin buffers
fell slightly. Power grew by 3.1 mW; the clock network's power
grew by 3.2 mW (13.16 to 16.33 mW).

The check's band is the project's own and was not changed.

9. Decision
===========

Placement at 0.55 met the time target in one make with both revisions
signed off, but the base misses the plan's register skew and the make
fails its own floorplan check, so run r27 is not a release and its
setting is not kept: after the run PLACE_DENSITY went back to 0.60, which
builds run r26's database (SIGNOFF PASS on both revisions, register skew
0.469 ns, utilization 53.8%, 3 h 32 min). What would keep r27's router
time and meet both targets, not run:

* A clock tree that holds its skew on the spread placement: balance each
  gated branch on its earliest sinks as well as its mean, and give the
  shallow branches (g_back[N]) a leaf level; judge it on the routed
  extraction, since on placement estimates r27's tree read 0.465 ns. The
  tree builder's own -balance_levels option is obsolete in this OpenROAD
  (CTS-0132, in a tree probe on r27's placed database with CTS_OPTIONS
  set to it, which built r27's tree again: 1,964 cells, 0.465 ns), so
  this needs the flow's own balancing in cts.tcl.
* Less area from the spread: the clock tree's 128 extra cells and the
  hold and repair cells behind the longer wires; a smaller tree at
  placement would give back most of the 0.1 point over the band.

10. Checks beside the run
=========================

On the fifteenth core, outside the flow, none committed but where stated:

* ``.ci/run`` in a clean clone of commit 7d7b52e with an empty HOME:
  passed.
* The late change's checker stop, on run r26's base: eco.tcl with
  ``ECO_CHECK_ROUNDS=0`` found r26's one Metal2 spacing in its first
  check and stopped with status 2 (eco/README.rst, section 4.3, which now
  lists the check).
* eco.tcl's four deliberate bad changes on run r26's base (ECO_NEGATIVE,
  each in a folder of its own): each stopped the script with status 2 at
  its own check. ``held``: "wires of 1 held nets changed: net27023";
  ``antenna``: "new antenna violations on scan_spare_1_flop_Q";
  ``logic``: "45 states break the stop rule, first: count 17 stopped 1";
  ``instance``: "1 instances differ from the base, first: spare_1_buf0
  was sg13g2_buf_4 1617120 434700 R0 FIRM, is sg13g2_buf_4 1617600
  434700 R0 PLACED".
* The stricter copy of the kit's antenna deck that ``signoff help
  closing`` gives for IHP (a diode counts only where it joins the net at
  the layer checked; the copy was made in /tmp and is not committed) on the final GDS of
  runs r26 and r27, 58 and 21 minutes on one core. Limit 200; those
  notes let a ratio up to 220 stand.

  ====  =================================================  =======  ================
  Run   Gate (net)                                         Ratio    First layer over
  ====  =================================================  =======  ================
  r26   fanout26603/A (net26614)                           200.3    Metal3
  r26   SRAM bank_r2_c1, at A_DIN[16] (net23253)           204.5    Metal3
  r26   SRAM bank_r3_c1, at A_ADDR[6] (net22568)           247.4    Metal4
  r27   SRAM bank_r3_c0, at A_DIN[36] (net26273)           202.9    Metal2
  r27   SRAM bank_r3_c1, at A_DIN[16] (net23534)           205.6    Metal2
  r27   SRAM bank_r3_c1, at A_ADDR[6] (net22850)           232.6    Metal4
  ====  =================================================  =======  ================

  Each SRAM gate is named by the nearest input pin of the macro that
  holds it. Each of r27's three nets has its sg13g2_antennanp from
  macro_antennas.tcl. On net22850 the diode stands 25 um east and 26 um
  north of the pin, where legalization moved it, and the router joined
  it through a Metal5 segment: the pin rises to Metal4 at (2004.96,
  208.74) um and the diode's branch leaves the net on Metal5 at
  (2004.96, 228.06) um, so up to Metal4 the diode is not joined to the
  SRAM gate's wires (the net's driver stands at (1209, 622) um). 2,705 of
  r27's 2,820 SRAM input nets have a diode (r26: 2,690 of 2,820); among
  the others are the second pass's pin-buffer nets, whose buffers stand
  beside the pin. Sign-off's
  antenna check and the kit's deck pass these nets. One net of each run
  stands over 220; it is listed as open.

11. Not run or not met
======================

* The plan's register skew (0.586 ns against at most 0.5 ns at slow) and
  the floorplan check's utilization band (54.1% against 52% plus two
  points): run r27 misses both, and the setting that caused them was
  taken back (section 9).
* ``signoff run --release`` was not run on r27, and r27 is not a
  release. Release 1.1 stays commit 9b72bce.
* The clock tree and area changes of section 9.
* One SRAM input net of each run (A_ADDR[6] of bank_r3_c1) reads an
  antenna ratio over 220 on the stricter deck (section 10); no diode
  placement that joins the diode below the long wire's layers was tried.
* The lock check is not applicable in the clone. No stage ran on the
  slower machine.
