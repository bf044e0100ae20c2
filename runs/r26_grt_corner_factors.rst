.. ===========================================================================
.. r26_grt_corner_factors.rst : run r26, global routing at sign-off's corner
.. factors, and where the detailed router's time goes
.. ===========================================================================

=========================================================================
Run r26: global routing at sign-off's corner factors
=========================================================================

1. Why
======

Run r25 (runs/r25_repair_rounds.rst) left three facts about the time of
``make signoff``:

* The global-route stage ended at -0.095 ns of setup at slow, TNS
  -0.231 ns, and the routed extraction at sign-off's corner factors read
  -0.688 ns, TNS -35.702 ns (route_repair_before.txt). The first repair
  pass on the routed wires then changed 326 cells, routed 726 nets again
  and took 3,962 s, the longest stage after detailed routing.
* The global-route stage timed the slow corner on the fitted layer values
  of parasitics.tcl at their nominal capacitance, while sign-off, and the
  repair passes since commit f25fea9, time slow at RC_SCALE_SLOW (1.12)
  and fast at RC_SCALE_FAST (0.88). That stage is the last repair before
  detailed routing, and it saw 12% less wire capacitance at slow than
  sign-off does.
* The third pass (642 s) left the flow's worst endpoint where the second
  had left it (-0.068 ns).

2. The changes
==============

* Commit 9406584:

  * global_route.tcl calls scale_layer_rc after loading, so that its
    estimates from the global routes take each corner's capacitance
    factor. scale_layer_rc moves from repair_rounds.tcl to parasitics.tcl,
    unchanged. The placement and clock-tree stages are unchanged.
  * The third pass writes its input as its output, and routes nothing,
    when that input meets setup at slow to within REPAIR3_SKIP_WNS
    (-0.08 ns) on the flow's extraction, hold, and every slew and
    capacitance limit (route_repair_again.tcl, stage_figures). The flow's
    extraction has read setup 0.17 to 0.18 ns below sign-off's on the same
    database: -0.009 against +0.162 ns in run r24, -0.068 against
    +0.107 ns in run r25. The rule was tried outside the flow on run r25's second
    pass (-0.068 ns, no slew or capacitance miss): it wrote the pass's
    output in 71 s.
  * The first detailed_route call of the route stage and of each repair
    pass writes its markers after every iteration
    (``-drc_report_iter_step 1``: reports/route_drc.rpt-N.rpt and
    reports/route_repair_drc.rpt-N.rpt), for section 6.

* Commit 8b60698: flow/tests/script_checks.py (``make script-checks``, in
  ``make test``) runs spef_merge.py and stage_figures on a good input and
  on eleven bad ones (seven SPEFs, four reports). Each bad input stops the
  script. With the unit check of spef_merge.py and the plain-number check
  of stage_figures taken out (a copy of the flow folder, not committed),
  three cases printed MISSED and the checks exited with status 1.
* Commit f270889, after run r26's first make (section 4): the late change
  checks its spliced wires with the router's checker and routes the
  changed nets again around what it finds (eco_route.tcl, check_spliced;
  eco.tcl).

3. Run r26
==========

Run r26 is ``make signoff`` in a clone of commit 9406584 that started
empty, on this machine (15 cores, 47 GB), pinned to 14 cores
(``taskset -c 0-13``), with detailed routing and the repair passes at 14
threads and each sign-off run at 6 jobs, as run r25. It started at
05:59:12 UTC on 2026-12-26 and ended at 09:31:00 with status 2: the base
ended in SIGNOFF PASS, the late change in SIGNOFF FAIL (section 4). The CI
command (``.ci/run`` in a clean clone of 9406584, empty HOME) ran on the
fifteenth core beside the first stages and passed.

Up to the clock tree the run equals run r25: the synthesis, placement and
clock-tree reports (synth_stat, synth_cells, place_summary, place_setup,
place_hold, cts_setup, cts_hold, cts_clock, spares_cts, scan_chains) and
the placed DEF (date lines left out) are the same. The stages' hashes
differ, since parasitics.tcl changed, but none of them calls what
changed.

The flow's figures are given in the following table with run r25's. The
global-route row is the stage's own estimate (r26 at the corner factors,
r25 nominal); the others are each on their own extraction at sign-off's
corner factors.

===========================  ========================  ========================
Figure                       Run r26                   Run r25
===========================  ========================  ========================
Global route, setup WNS      -0.303 ns (TNS -0.680)    -0.095 ns (TNS -0.231)
Global route, hold WNS       +0.030 ns                 -0.050 ns
Routed, setup WNS            -0.365 ns (TNS -4.052)    -0.688 ns (TNS -35.702)
Routed, hold WNS             -0.004 ns                 -0.052 ns
Routed, slew / cap misses    27 / 9                    47 / 14
Pass 1, cells changed        252 (241, 10, 1)          326 (304, 19, 3)
Pass 1, nets routed again    523                       726
Pass 1, setup WNS            -0.168 ns (TNS -0.574)    -0.149 ns (TNS -0.474)
Pass 1, slew / cap misses    5 / 1                     15 / 1
Pass 2, SRAM pins buffered   50 inputs, 11 outputs     70 inputs, 10 outputs
Pass 2, nets routed again    141                       199
Pass 2, setup WNS            +0.100 ns (TNS 0.000)     -0.068 ns (TNS -0.068)
Pass 2, hold WNS             +0.033 ns                 +0.051 ns
Pass 2, slew / cap misses    0 / 0                     0 / 0
Pass 3                       skipped (input written    -0.068 ns, 22 nets
                             through, 44 s)            routed again
===========================  ========================  ========================

Global routing at the corner factors repaired more before detailed
routing: its first timing round inserted 716 buffers and sized up 466
cells (r25: 408 and 202), and hold repair at fast added 410 cells (r25:
80). The stage's estimate came within 0.06 ns of the routed extraction
(-0.303 against -0.365 ns), where r25's was 0.59 ns apart, and the routed
TNS fell from -35.7 to -4.1 ns. The first pass's rounds read -0.041,
+0.087 and +0.105 ns; once routed it left -0.168 ns, about what r25's
left. The second pass ended with the flow's setup positive for the first
time (+0.100 ns), and the third pass found nothing to mend.

The route stage left five nets over their antenna ratio after its three
rounds of diodes (route_antennas.txt; r25: none). The first pass's own
antenna rounds mended them, and sign-off's antenna check passed on both
revisions.

4. Sign-off
===========

In the first make, ``signoff run signoff/efg.toml --record`` ended in
SIGNOFF PASS (28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record). ``signoff run signoff/efg_eco.toml --record`` ended in
SIGNOFF FAIL: 27 passed, and the routing and DRC checks failed on one
Metal2 spacing at (1608.00, 451.71) um, rule M2.b (0.21 um), between the
held net _000046_ at the Y pin of its xnor2 and the new wire of
fifo_count[2], one of the late change's 18 changed nets. eco.tcl had
reported no router marker: its scratch route holds every other net as
special wires, and the router did not hold that spacing against them.

Commit f270889 adds the check that would have caught it: after the splice,
the router's checker runs on the patched database, where every wire is a
regular one, in a session of its own, over the changed nets' pins and
20 um. A marker on a changed net becomes a blockage on its layer, 0.3 um
wider, and the changed nets are routed again with every blockage so far,
up to three times. On run r26's base database (outside the flow, in a scratch
folder) the first check found that one marker, and the check after one
route with its blockage found none. A first version ran the checker twice
in the eco.tcl session; the second check read the wires of the first and
reported the same marker after the wires had moved, so each check now
runs in a session of its own.

The late change's chain then ran again in the same clone at commit
f270889 (``make eco eco-gate-sims eco-views eco-signoff-run``, pinned as
before), as a second make. It started at 09:35:00 and ended at 10:25:16
(50 min 16 s) with status 0:

* eco.tcl took 277 s (190 s in the first make). Its first wire check
  found the one marker, the changed nets were routed again with its
  blockage, and the second check found none. It changed the wires of 18
  nets, no instance and no held net, and made no new antenna violation,
  with island 1 as before.
* The scan, reset and stop threshold simulations of the revision passed
  with their deliberately broken inputs caught, and its GDS, views and
  hand-off folder were written.
* ``signoff run signoff/efg_eco.toml --record`` ended in SIGNOFF PASS
  (29 passed, the frozen check among them; not applicable: lock, rebuilt,
  levels, faults, record). Setup at slow is +0.169 ns, hold at fast
  +0.059 ns, cell area 920,113 um2, power 50.80 mW, no router or DRC
  marker. Its worst setup path starts at fifo_count[1]_reg, whose Q net
  the late change loads with an island cell and routes again, so the late
  change has 0.079 ns less setup margin than the base; in run r25 the two
  were 0.001 ns apart, the base's path limiting both. The first make's
  sign-off of the late change had read the same setup (+0.169 ns) before
  it failed on the spacing.

Had commit f270889 been in the first make, its late change's chain would
have run about a minute and a half longer (the check and the second
scratch route), on the chain that ended the make; that is an estimate from
the two eco.tcl times, not a run.

The sign-off figures of the base are given in the following table with
those of runs r25 and r24 (release 1.1) and release 1.0 (run r21c).

==========================  ====================  ===================  ===================  ============
Figure                      r26 base              r25 base             r24 base (1.1)       r21c (1.0)
==========================  ====================  ===================  ===================  ============
Setup at slow (func)        +0.248 ns             +0.107 ns            +0.162 ns            +0.088 ns
Setup typical / fast        +1.330 / +1.857 ns    +1.294 / +1.835 ns   +1.297 / +1.837 ns   --
Hold slow / typical / fast  +0.264 / +0.145 /     +0.268 / +0.151 /    +0.263 / +0.152 /    +0.032 ns
                            +0.059 ns             +0.075 ns            +0.078 ns            (fast)
Shift, setup / hold         +19.112 / +0.078 ns   +18.886 / +0.075 ns  +18.88 / +0.078 ns   --
Cell area                   920,113 um2           914,106 um2          914,109 um2          891,130 um2
Wire length                 4,891,947 um          4,844,256 um         4,845,143 um         4,809,920 um
Power at typical            50.80 mW              50.67 mW             50.67 mW             49.3 mW
Register skew / port skew   0.469 / 0.170 ns      0.446 / 0.158 ns     0.449 / 0.155 ns     0.446 / 0.132
Clock slew                  125 ps                124 ps               123 ps               115 ps
Static IR drop              0.135%                0.135%               0.136%               0.138%
Router / DRC markers        0 / 0                 0 / 0                0 / 0                0 / 0
==========================  ====================  ===================  ===================  ============

Setup at slow has 0.086 ns more margin than release 1.1 and 0.160 ns more
than release 1.0. Hold at fast has 0.019 ns less than release 1.1 and
0.027 ns more than release 1.0: the worst hold path at fast is in
runs/r26_worst_paths.txt with the worst setup paths (written by
flow/scripts/signoff_paths.py from the recorded base run). Cell area
(+6,007 um2 against r25), wire length and power are above release 1.1's
and 1.0's: area and power by the repair buffers and sized-up cells that
global routing adds at the corner factors (above 1.0's since 1.1 by the
spare islands too); register skew, port skew and clock slew, on the same
clock tree as r25, by the extraction of the routes around it. Every
figure is within its limit. The final layout is runs/r26_layout.png
(drawn by ``make layout-picture`` from r26's GDS, spare islands in red).

5. Stage times
==============

The stage times are the build's time files (``build/efg/logs/*.time``,
elapsed seconds) and, for the steps after the final database, the times
of their output files. They are given in the following table with those
of runs r25 and r24 on this machine (same pinning and threads) and of the
empty-clone run of release 1.0 on the slower machine (a measurement
from outside this repository's runs).

==============================================  ===============  ==============  ==============  ===========================
Stage                                           Run r26          Run r25         Run r24         Release 1.0, slower machine
==============================================  ===============  ==============  ==============  ===========================
Synthesis                                       66 s             66 s            52 s            58 s
Floorplan and power grid                        7 s              6 s             5 s             --
Global placement                                119 s            105 s           102 s           137 s
Placement with the islands                      55 s             61 s            47 s            --
Clock tree                                      220 s            186 s           173 s           223 s
Global route                                    1,321 s          587 s           619 s           811 s
Detailed route (14 threads)                     5,300 s          3,511 s         3,111 s         10,923 s (8)
Extraction                                      38 s             28 s            25 s            --
First repair pass                               1,954 s          3,962 s         2,267 s         5,306 s (8)
Second pass                                     617 s            1,172 s         1,706 s         2,040 s
Third pass                                      44 s (skipped)   642 s           576 s           1,790 s
Fourth pass                                     (none)           (none)          333 s           545 s
Up to the last pass                             2 h 42 min       2 h 52 min      2 h 30 min      about 6 h
Final database                                  8 s              10 s            11 s            --
Final database to the end of both sign-offs     49 min           57 min          61 min          --
Base sign-off run (6 jobs)                      40 min           46 min          45 min 41 s     --
Late change sign-off run (6 jobs)               41 min (failed)  46 min          46 min 19 s     --
Late change again, eco.tcl to its sign-off      50 min (second   --              --              --
                                                make, f270889)
Whole ``make signoff``                          3 h 32 min       4 h 2 min       3 h 31 min      about 8 h       
                                                (first make)     (two makes)
==============================================  ===============  ==============  ==============  ===========================

Against run r25, global routing took 734 s more (more repair at the
corner factors) and detailed routing 1,789 s more, and the first pass
took 2,008 s less, the second 555 s less and the third 598 s less. Up to
the last pass the run was 10 minutes shorter than r25 and 12 minutes
longer than r24. The tail from the final database to the end of both
sign-off runs was 8 minutes shorter than r25's, mostly in the sign-off
runs themselves, whose longest check is one single-threaded DRC deck of
sign-off's (31.5 min in the base run). The first make took 3 h 31 min
48 s, the same as release run r24; the late change's second make is in
section 4.

6. Where the detailed router's time goes
========================================

The elapsed time of each iteration of the first detailed_route call, with
its markers at the end and its CPU time over elapsed time, is given in the
following table (route.log and route_repair.log of runs r25 and r26).

===============  ==========================================================================
Call             Iterations: markers / elapsed (CPU over elapsed)
===============  ==========================================================================
r25 route        38141/415 s (12x), 19936/406 (11x), 17914/377 (11x), 2194/347 (8x),
                 617/217 (4x), 286/243 (1x), 127/176 (1x), 74/79 (1x), 32/30, 31/8, 21/3,
                 20/4, 20/5, 3/227 (6x), 3/0, 3/0, 2/48 (4x), 7/0, 0/0
r26 route        38760/522 s (11x), 20084/439 (12x), 18009/475 (11x), 2530/527 (6x),
                 713/307 (3x), 272/188 (2x), 157/218 (1x), 69/129 (1x), 36/835 (1x),
                 34/464 (1x), 13/84 (1x), 13/10 (1x), 0/165 (8x)
r25 pass 1       9934/159 s (8x), 2459/89 (9x), 2128/71 (8x), 586/305 (4x), 225/208 (1x),
                 186/176 (2x), 161/162 (1x), 150/211 (1x), 76/307 (1x), 48/386 (1x),
                 48/410 (1x), 6/477 (7x), 6/52 (1x), 0/191 (8x)
r26 pass 1       7371/156 s (8x), 1629/112 (8x), 1465/61 (7x), 339/287 (3x), 192/223 (1x),
                 19/104 (1x), 14/8 (1x), 14/9 (1x), 0/331 (11x)
===============  ==========================================================================

From about the fifth iteration on, the router runs at about one core:
iterations 6 to 11 of r26's route call took 1,740 s, and iterations 4 to
10 of r25's first pass 1,860 s, each on fewer than 300 markers, one worker
at a time. In r26 one iteration (iteration 8, from 69 markers to 36) took
835 s. (Iterations are numbered from 0, as the router's log numbers them.)

The markers after each iteration (section 2) show where. After iteration
5 of r26's route call, 95 of 272 markers were in the 50 um square at
x 1200 to 1250 um, y 350 to 400 um, and 251 within x 1000 to 1500 um,
y 200 to 450 um; after iteration 8, 17 of 36 were in that square and 28
within x 1100 to 1400 um, y 200 to 450 um. The first pass's last markers
were in the same place: all 14 after its iteration 7 within x 1150 to
1400 um, y 300 to 400 um. They are mostly on Metal2 (246 of 272 after
iteration 5, 58 of 69 after iteration 7), shorts and spacings between
nets of the lane select, the select lines that placement buffered
(place24888 to place24912, sg13g2_buf_1, 5 to 8 loads each) and the
supply rails.

That area is the south end of the lane select's mux fabric: in the 250 by
150 um window at x 1150 to 1400 um, y 300 to 450 um, the global-route
database holds 385 sg13g2_a22oi_1, 120 sg13g2_nand4_1, 291 sg13g2_buf_1
and 125 sg13g2_buf_2 cells. The 50 um square with the most markers holds
383 signal pins and 42% cell area, against 217 pins on average over the
859 squares with cells; the densest squares by pins (up to 429, along
y 200 to 250 um) are beside it and were mended in earlier iterations.
Global routing reports no overflow there (no overflow anywhere).

The markers are not at the supply's via stacks: TopMetal1 straps, 4.92 um
wide every 24.6 um, join the Metal1 rails through stacked vias with
Metal2 to Metal5 pads as wide as the strap, and those columns cover 16%
of the die's width (with 0.5 um on each side), but they held 0 to 4% of
the markers of each iteration checked (route iterations 1, 3, 5, 7 and 8;
first-pass iterations 1, 4, 5 and 7).

So the router's time goes to the wiring demand of the lane select's mux
fabric at its south end, which the global router does not see as
overflow. More repair at global routing put more buffers into that
fabric, and r26's first route call took 1,772 s longer than r25's
(4,372 against 2,600 s): 508 s more in iterations 0 to 4 and 1,270 s more
from iteration 5 on. The first pass, with fewer cells to change, took
2,008 s less. Whether more repair at global routing caused the longer
tail, or the router's time on those tiles varies from run to run (r24 and
r25 routed the same database in 3,111 and 3,511 s), was not separated.

7. Against the five-hour target
===============================

The first make of run r26, one uninterrupted ``make signoff`` from an
empty clone, took 3 h 31 min 48 s on this machine. Scaled as in run
r24's record (a factor of 1.66 from detailed routing), that is about
5 h 51 min on the slower machine. The target of about five hours is not
met, and the late change was not signed off in that make.

What would reach it, from the measurements above: the one-core tail of
each detailed_route call (about 30 minutes in the route stage and in the
first pass on this machine) comes from one area of the lane select. A
next run would spread that fabric (for example, more padding for its
cells in placement, or a lower placement density there) and judge it on
the same per-iteration markers and the iterations' CPU over elapsed time.
That was not run through routing.

One placement-stage probe was run outside the flow after run r26 (global_place.tcl
and place.tcl through ``make run-script`` on r26's power-grid database, in
a scratch folder, with PLACE_DENSITY 0.55 in place of 0.60; not
committed). Against r26's placed database, the five 50 um squares around
the router's stubborn spot (x 1150 to 1300 um, y 350 to 450 um) held
321, 268, 281, 255 and 267 signal pins where they held 383, 384, 349, 329
and 374; the densest square of the die held 410 against 425, and cells
spread over 903 squares against 857. The placed setup at slow read
-0.039 ns (TNS -0.100 ns) against -0.087 ns, with 56,546 cells against
56,613. Whether the router's tail shrinks with it, and what the lower
density does to the floorplan check, the clock tree and the repair
passes, was not run.

8. Not run or not met
=====================

* The five-hour target (section 7).
* Both revisions signed off in one uninterrupted make: the first make
  signed off the base only; the late change was signed off in a second
  make at commit f270889 (section 4).
* ``signoff run --release`` was not run on r26, and r26 is not a release.
  Release 1.1 stays commit 9b72bce; the README's table and
  runs/signoff.csv stay release 1.1's. r26's recorded figures are in
  runs/r26_signoff.csv.
* The lock check is not applicable in the clone.
* The stricter antenna deck for the nets into the SRAMs and the deliberate
  bad changes of eco.tcl (ECO_NEGATIVE) were not run on r26. The new wire
  check of the late change was seen to catch a marker on r26's real wires
  (section 4), but no deliberate bad input was made for it, and its path
  that stops the change after three routes has not run.
* The spreading of the lane select's fabric (section 7).
* The rounds' weaknesses listed for run r25 stand: pin swaps are not
  counted as changes (124 STA-1651 warnings in r26's first pass, 24 in the
  second), and the first pass would lock a port buffer that it inserts.
* No stage ran on the slower machine.
