.. ===========================================================================
.. r30_south_spread.rst : runs r30 and r31, the south of the spine spread
.. at global placement, and the time of make signoff
.. ===========================================================================

=========================================================================
Runs r30 and r31: the south of the spine spread at global placement
=========================================================================

1. Why
======

At placement density 0.60 each detailed_route call of run r26 spent about
half an hour on one core on a few tiles at the south end of the lane
select's mux fabric, and its ``make signoff`` took 3 h 32 min on this
machine (runs/r26_grt_corner_factors.rst, section 6). Density 0.55 over
the whole core removed that tail (run r27, 2 h 36 min) but spread the
clock tree past the plan's register skew and the routed utilization past
the floorplan check's band (runs/r27_place_density.rst); balancing the
clock gates on the routed wires held both but failed sign-off on a port
path (run r29, runs/r28_clock_balance.rst). The flow went back to 0.60.

This run spreads only the south of the spine, where the fabric and the
output units are, and leaves the rest of the spine, and so most of the
clock tree, as at 0.60.

2. Probes at global placement
=============================

Each probe below ran global_place.tcl's steps outside the flow (scripts
in /tmp, not committed) on run r26's power-grid database, in scratch
folders, on four cores each. Pins are the signal pins of standard cells
counted by the 50 um square that holds the cell's centre, on the globally
placed database. The six squares of the router's tail are x 1150 to
1300 um, y 350 to 450 um (run r26's markers, runs/r26 record, section 6).

==========================================  ==========================================
Probe                                       Result
==========================================  ==========================================
None (run r26's global placement)           49 squares over 350 pins, densest 394; the
                                            six squares 317 to 392
Instance padding of 3 sites on the 10,916   Second global placement in the same
cells of squares over 320 pins, and a       session: 12 squares over 350, densest 374.
second global placement                     Not taken: run r27's record found that
                                            global_placement ignores
                                            set_placement_padding, so the change may
                                            be the second run's alone; an incremental
                                            second placement ended in 1 s unchanged
Partial blockage (odb dbBlockage,           The box held 8,967 pins in 70 squares,
setMaxDensity 40, i.e. percent) over x      and the placer piled the cells on its
1000 to 1500, y 150 to 500 um               north of it (up to 399 pins at y 600 to
                                            650 um); setMaxDensity 0.4 emptied the box
                                            (237 pins)
85% over x 850 to 1600, y 100 to 600 um     8 squares over 350; a ridge of up to 379
                                            pins along y 600 to 650 um, north of the box
75% over the same box                       8 squares over 350; the ridge, and cells
                                            pushed into the east mouth of the read
                                            channels (x 1600 to 1750 um, up to 361)
85% over x 850 to 1600, y 50 to 700 um      2 squares over 350, both north of the box
                                            (densest 367); the six squares 295 to 332;
                                            the east mouth as without the blockage
80% over that box                           10 squares over 350; cells pushed into the
                                            east mouth (up to 375 pins) and the west
                                            edge of the spine (374)
88% over x 850 to 1600, y 50 to 800 um      6 squares over 350
==========================================  ==========================================

Global placement honours a partial blockage's density (the dummy
instances that fill its blocked share are in its log), so the blockage
lowers the density in the box without touching the target elsewhere.
85% over x 850 to 1600, y 50 to 700 um was taken: it spread the six
squares to about what density 0.55 gave that spot in run r27 (255 to
321 pins in five of those squares on r27's placed database), without piling cells on an edge or in a
channel mouth. The flow's global_place.tcl with the setting gave the same
placement as the probe (the same pin map).

3. The changes
==============

* Commit dd71841: global_place.tcl makes one partial blockage for each
  entry of PLACE_SPREAD_AREAS (x1 y1 x2 y2 in um and the highest density
  in percent; flow/settings.mk sets ``850 50 1600 700 85``) before global
  placement and destroys it after, before the checkpoint, so that no
  later stage sees it; a count of the database's blockages before and
  after stops the stage if one is left. PLACE_DENSITY stays 0.60, and the
  tree stage is unchanged.
* Commit dd71841 also lets the late change free held nets. Where the
  scratch route leaves a marker on a changed net, the held signal nets
  that the marker names with it (never a clock, supply, special or
  dont_touch net) are routed again with the changed nets, at most
  ECO_FREE_ROUNDS (2) times; the report lists them as held and freed, and
  the held-wire check leaves them out. On run r29's base, whose scratch
  route had stopped eco.tcl with two Metal2 shorts against held net
  _018825_ (runs/r28_clock_balance.rst, section 5), eco.tcl freed that
  net, routed again with no marker, and ended with 19 nets' wires changed
  and no marker (outside the flow, on seven cores).
* Commit e1365ab, after run r30's late change stopped (section 7): the
  spare flop's reset may come from any net of the count registers' reset
  buffer tree with room under the fanout limit, the one whose nearest pin
  is closest to the flop, where the count registers' reset nets and their
  siblings are full; and the wire check on the spliced wires frees the
  held signal nets its markers name, and makes blockages only of markers
  that name no net to free.

4. Run r30
==========

Run r30 is ``make signoff`` in a clone of commit dd71841 that started
empty, on this machine (15 cores, 47 GB), pinned to 14 cores
(``taskset -c 0-13``), with detailed routing and the repair passes at 14
threads and each sign-off run at 6 jobs, as runs r24 to r29. It started
at 20:27:47 UTC on 2026-12-26 and ended at 22:52:45 with status 2: the
base ended in SIGNOFF PASS, and the late change stopped in eco.tcl
(section 7). Beside it, on the fifteenth core only: ``.ci/run`` in a clean
clone of dd71841 (empty HOME; passed, 20:28 to 21:00), eco.tcl's
deliberate held-wire change on run r29's base (section 10) and the
stricter antenna deck on r30's GDS (section 10). eco.tcl's trials on
r30's base (section 7) ran on cores 8 to 13 beside the base's sign-off.

The flow's figures are given in the following table with run r26's. The
placed and tree rows are on placement estimates, the global-route rows
the stage's own estimate, and the others each on their own extraction at
sign-off's corner factors.

===========================  ========================  ========================
Figure                       Run r30                   Run r26
===========================  ========================  ========================
Placed setup WNS             +0.003 ns                 -0.087 ns
Standard cells placed        56,337 (818,554 um2)      56,613 (820,183 um2)
Clock tree                   1,720 cells, skew 0.450   1,759 cells, skew 0.487
                             ns, port registers 0.134  ns, port registers 0.212
Tree stage, setup / hold     +0.063 / +0.039 ns        +0.050 / +0.024 ns
Global route, setup WNS      -0.200 ns (TNS -0.840)    -0.303 ns (TNS -0.680)
Global route, hold WNS       +0.049 ns                 +0.030 ns
Global route repair          811 + 134 buffers, 569    716 + 214 buffers, 466
                             + 38 cells sized up, 302  + 78 cells sized up, 410
                             + 1 hold buffers          + 3 hold buffers
Routed, setup WNS            -0.200 ns (TNS -1.649)    -0.365 ns (TNS -4.052)
Routed, hold WNS             -0.013 ns                 -0.004 ns
Routed, slew / cap misses    19 / 6                    27 / 9
Pass 1, cells changed        185 (rounds: 181, 4, 0)   252 (241, 10, 1)
Pass 1, nets routed again    370                       523
Pass 1, setup WNS            +0.039 ns (TNS 0.000)     -0.168 ns (TNS -0.574)
Pass 1, hold WNS             +0.050 ns                 +0.030 ns
Pass 1, slew / cap misses    9 / 0                     5 / 1
Pass 2, SRAM pins buffered   59 inputs, 15 outputs     50 inputs, 11 outputs
Pass 2, nets routed again    162                       141
Pass 2, setup / hold WNS     +0.100 / +0.052 ns        +0.100 / +0.033 ns
Pass 2, slew / cap misses    0 / 0                     0 / 0
Pass 3                       skipped (44 s)            skipped (44 s)
Final utilization            53.7% (check passed)      --
===========================  ========================  ========================

On the global-route database the router's stubborn square (x 1200 to
1250 um, y 350 to 400 um) held 336 signal pins (r26: 390), and the
squares of x 1000 to 1500 um, y 200 to 450 um 260 to 360 (r26: 304 to
413). The first pass's routed extraction read +0.039 ns of setup, where
those of runs r25 to r29 read -0.083 to -0.256 ns.

5. Where the detailed router's time went
========================================

The iterations of each run's first detailed_route call (route.log;
markers at the end of each iteration, its elapsed time, and its CPU time
over elapsed time) are given in the following table.

========  ==================================================================
Call      Iterations: markers / elapsed (CPU over elapsed)
========  ==================================================================
r30       36295/374 s (13x), 17287/356 (12x), 16118/381 (12x), 1107/301
route     (8x), 57/91 (3x), 33/85 (1x), 33/98 (1x), 5/121 (8x), 3/26 (1x),
          3/23 (1x), 3/17 (1x), 3/31 (6x), iterations 12 to 14 skipped,
          3/30 (1x), 0/32 (10x)
r26       38760/522 s (11x), 20084/439 (12x), 18009/475 (11x), 2530/527
route     (6x), 713/307 (3x), 272/188 (2x), 157/218 (1x), 69/129 (1x),
          36/835 (1x), 34/464 (1x), 13/84 (1x), 13/10 (1x), 0/165 (8x)
r30       4878/89 s (10x), 1085/62 (11x), 1013/32 (10x), 66/107 (3x),
pass 1    3/204 (1x), 2/0, 2/0, 0/59 (6x)
r26       7371/156 s (8x), 1629/112 (8x), 1465/61 (7x), 339/287 (3x),
pass 1    192/223 (1x), 19/104 (1x), 14/8 (1x), 14/9 (1x), 0/331 (11x)
========  ==================================================================

r30's route call took 1,977 s (32 min 57 s) against r26's 4,372 s.
Iterations 5 on, where the router runs about one worker at a time, took
463 s against 2,093 s, starting from 57 markers where r26's started
from 713. The
first iterations also ran faster (374, 356 and 381 s against 522, 439
and 475 s), partly with fewer markers and partly because this machine
ran faster today (section 9).

6. Sign-off of r30's base
=========================

``signoff run signoff/efg.toml --record`` ended in SIGNOFF PASS (28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record).
Its figures are given in the following table with those of runs r26,
r24 (release 1.1) and r21c (release 1.0).

==========================  ====================  ====================  ===================  ============
Figure                      r30 base              r26 base              r24 base (1.1)       r21c (1.0)
==========================  ====================  ====================  ===================  ============
Setup at slow (func)        +0.242 ns             +0.248 ns             +0.162 ns            +0.088 ns
Setup typical / fast        +1.328 / +1.842 ns    +1.330 / +1.857 ns    +1.297 / +1.837 ns   --
Hold slow / typical / fast  +0.189 / +0.139 /     +0.264 / +0.145 /     +0.263 / +0.152 /    +0.032 ns
                            +0.081 ns             +0.059 ns             +0.078 ns            (fast)
Shift, setup / hold         +19.130 / +0.081 ns   +19.112 / +0.078 ns   +18.88 / +0.078 ns   +19.05 /
                                                                                             +0.089 ns
Cell area                   914,862 um2           920,113 um2           914,109 um2          891,130 um2
Wire length                 5,011,752 um          4,891,947 um          4,845,143 um         4,809,920 um
Power at typical            50.68 mW              50.80 mW              50.67 mW             49.3 mW
Register skew / port skew   0.403 / 0.175 ns      0.469 / 0.170 ns      0.449 / 0.155 ns     0.446 / 0.132
Clock slew                  126 ps                125 ps                123 ps               115 ps
Static IR drop              0.135%                0.135%                0.136%               0.138%
Router / DRC markers        0 / 0                 0 / 0                 0 / 0                0 / 0
==========================  ====================  ====================  ===================  ============

Setup at slow has 0.080 ns more margin than release 1.1 and 0.154 ns
more than release 1.0, and hold at fast 0.003 ns more than 1.1 and
0.049 ns more than 1.0. The register skew (0.403 ns at slow, sign-off's
clock figure) is below both releases' and within the plan's 0.5 ns. Port
skew (0.175 ns against 0.132), clock slew (126 against 115 ps), cell
area, wire length and power are above release 1.0's, for the reasons
that run r26's record gives: the spare islands of release 1.1, and the
repair buffers and sized-up cells that global routing adds at the corner
factors. Wire length is 119,805 um above r26's; the spread south of the
spine is the likely cause, which was not traced. Every figure is within its limit. The worst setup path at slow
runs from a lane-select register to lane_pixels[142]; the worst hold at
fast is bm_tdata[7] to a bitmap-writer register.

7. The late change on r30's base
================================

eco.tcl stopped 100 s in, before any edit:

::

   eco.tcl: island 1 (stop), 7.7 um from the count register
   Error: eco.tcl, 527 eco.tcl: no reset net of the count registers, or of a sibling buffer, has room under the fanout limit

The spare flop takes its reset from a count register's reset net, or
from a net that a sibling buffer drives from the same source. In r30 all
five count registers share net23737 with eight loads (the library's
fanout limit), and its siblings were full too. Two buffers above it,
net23743 had three loads. Commit e1365ab lets the flop take any net of
the count registers' reset buffer tree (every net driven by an
sg13g2_buf_* cell below the last buffer ahead of the reset's source
mux), with room under the limit, nearest pin first.

With that, on r30's base outside the flow (eco.tcl through ``make
run-script`` on cores 8 to 13, a scratch build folder), the flop took
net23742 (four loads, nearest pin 86.2 um from the flop, of 62 nets),
and the scratch route left two Metal2 shorts between spare_1_inv0_y and
held net read_data[331]; dd71841's freeing routed it again with no
marker. The wire check then found five markers on changed nets (four
Metal2 spacings and one Metal3 short) against five other nets. With
blockages alone (dd71841), the route after them left three markers
between the blockages and the wires of fifo_count[0] and fifo_count[2]
and stopped the change. With e1365ab, the held nets that the markers
name were freed: four after the first check (the fifth net,
spare_0_lo0_net, a tie of island 0, is left out by rule), _018834_ after
the second, and the one marker left after the third check
named no net to free and became a blockage. The fourth check found none.
eco.tcl ended in 733 s with 18 nets' pins changed, 22 nets' wires
changed, six held nets freed, no held net otherwise changed, no new
antenna violation, and no instance, outline, pin, clock-tree or scan
change. Run r31 builds both revisions with it in one make.

8. Run r31
==========

Run r31 is ``make signoff`` in a clone of commit e1365ab that started
empty, on this machine, pinned as run r30. It started at 22:51:12 UTC on
2026-12-26 and ended at 02:01:39 UTC on 2026-12-27 with status 0. Beside it, on the
fifteenth core only: ``.ci/run`` in a clean clone of e1365ab (empty HOME;
passed, 22:52 to about 23:30). For its first 90 s run r30's last sign-off
check still ran on the same cores.

e1365ab changes only eco.tcl, which no base stage reads, and the base
repeated run r30 exactly: the same per-iteration markers in every
detailed_route call, the same stage reports, and a final DEF with the
same checksum as r30's. The late change then ran as in its trial on r30's
base (section 7): reset net net23742, one held net freed for the scratch
route's markers and five for the wire check's, one blockage, three
routes again, 18 nets' pins and 22 nets' wires changed, no held net
otherwise changed, no new antenna violation, 864 s.

Both sign-off runs passed in that make. ``signoff run signoff/efg.toml
--record`` ended in SIGNOFF PASS (28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record) with every item's text equal to
run r30's (section 6). ``signoff run signoff/efg_eco.toml --record``
ended in SIGNOFF PASS (29 passed, the frozen check among them; not
applicable: lock, rebuilt, levels, faults, record): setup +0.255 ns at
slow (the base's worst path, lane-select register to lane_pixels[142]),
hold +0.081 ns at fast, register skew 0.403 ns, cell area 914,862 um2
(the base's), wire length 5,012,010 um, power 50.68 mW, no router or DRC
marker, and no change to ports, pins, outline, clock tree, placement or
base layers. The make ended with status 0: both revisions signed off in
one uninterrupted ``make signoff`` from an empty clone. Both runs'
recorded figures are in runs/r31_signoff.csv (written by sign-off's
--record in the clone). Sign-off's DRC deck took 3,530 s in the base run
and 3,157 s in the late change's (2,760 s in r30's base run).

9. Stage times and the five-hour target
=======================================

The stage times are the build's time files (elapsed seconds). Run r26 is
the flow before these changes, and r27 the flow at density 0.55; both
ran on this machine with the same pinning and threads. The last column is
the empty-clone run of release 1.0 on the slower machine (a measurement
from outside this repository's runs, runs/r26_grt_corner_factors.rst,
section 5).

==============================================  ==============  ==============  ==============  ==============  ===============
Stage                                           Run r31         Run r30         Run r26         Run r27         Release 1.0,
                                                                                                                slower machine
==============================================  ==============  ==============  ==============  ==============  ===============
Synthesis                                       57 s            45 s            66 s            51 s            58 s
Floorplan and power grid                        7 s             6 s             7 s             7 s             --
Global placement                                117 s           101 s           119 s           97 s            137 s
Placement with the islands                      65 s            57 s            55 s            49 s            --
Clock tree                                      201 s           169 s           220 s           208 s           223 s
Global route                                    1,283 s         1,040 s         1,321 s         1,195 s         811 s
Detailed route (14 threads)                     2,840 s         2,558 s         5,300 s         2,155 s         10,923 s (8)
Extraction                                      40 s            32 s            38 s            27 s            --
First repair pass                               1,265 s         1,025 s         1,954 s         1,249 s         5,306 s (8)
Second pass                                     899 s           647 s           617 s           728 s           2,040 s
Third pass                                      67 s (skipped)  44 s (skipped)  44 s (skipped)  47 s (skipped)  1,790 s
Up to the last pass                             1 h 54 min      1 h 35 min      2 h 42 min      1 h 37 min      about 6 h
Late change, eco.tcl                            864 s           (stopped)       190 s           --              --
Whole ``make signoff``                          3 h 10 min      (late change    3 h 32 min      2 h 36 min      about 8 h
                                                                stopped)
==============================================  ==============  ==============  ==============  ==============  ===============

Runs r30 and r31 did the same work in every base stage, and r31 took
1 h 54 min to the last pass against r30's 1 h 35 min (+20%): this
machine's speed moved within the evening (synthesis 45 s and 57 s,
detailed routing 2,558 s and 2,840 s, the second pass 647 s and 899 s).
Against r26, the spread placement took the detailed route stage from
5,300 to 2,558 s (r30) and the first pass from 1,954 to 1,025 s, with
global routing and the tree stage also shorter; the second pass did more
(59 SRAM inputs buffered against 50).

Against the five-hour target on the slower machine, two estimates (not
runs) are given. Scaled as in the records of runs r24 to r29, by the
factor of 1.66 that detailed routing showed between release 1.0 on the
slower machine and run r22 here, r31's make comes to about 5 h 16 min.
Scaled by stage instead: r31's synthesis (57 s) ran at the slower
machine's single-core speed (58 s), so its single-core stages count
as they are; its detailed routing and repair passes (5,071 s), the
multi-threaded part, count 1.66 times, global routing 1.28 times (811
against run r22's 632 s), and the tail from the final database to the
end of both sign-off runs 1.66 times, which gives about 5 h 3 min (11,427 s measured; +3,347 s for routing and the passes, +359 s for global routing, +3,020 s for the 76 min 16 s from the final database at 00:45:23 to the end). The
one-core tail of the detailed router, which made r26's make too long,
is gone (section 5); what is left is the length of the multi-threaded
stages and of sign-off's own checks, whose longest is one
single-threaded DRC deck.

10. Checks beside the runs
==========================

* ``.ci/run`` with an empty HOME in clean clones, on the fifteenth core:
  dd71841 passed (20:28 to 21:00); e1365ab is given in section 8.
* eco.tcl's deliberate held-wire change (``ECO_NEGATIVE=held``) at commit
  dd71841, on run r29's base, outside the flow in a folder of its own, on
  the fifteenth core: its scratch route, with the spare flop's scan
  enable net routed as well, left two markers, net836 was freed and
  routed again, and the held-wire check then stopped the script with
  status 2: "wires of 1 held nets changed: net27336" (the scan enable).
  Freeing does not hide a held net that the change itself reroutes. The
  other three deliberate changes (``antenna``, ``logic``, ``instance``)
  were not run again; e1365ab changes neither their checks nor the code
  ahead of them, apart from the choice of the reset net.
* The stricter copy of the kit's antenna deck that ``signoff help
  closing`` gives for IHP (a diode counts only where it joins the net at
  the layer checked; the copy was made outside the repository and is not
  committed) on r30's final GDS, 19 min 45 s on one core. Limit 200;
  those notes let a ratio up to 220 stand. It marked four nets, two gate
  shapes each, all on the Ant.b rules (no diode on the net up to the
  layer checked): ratios 200.7 and 201.5 at x 1802 and 1959 um, y 220 um
  (the SRAM pin edge of the east column's south band), and 202.7 and
  204.9 at x 404 um, y 531 and 1231 um (the west column). None is over
  220; runs r26 and r27 each had one net over it (A_ADDR[6] of
  bank_r3_c1, 247.4 and 232.6). The pins and nets at those four places
  were not traced.

11. Not run or not met
======================

* The five-hour target is met on this machine (3 h 10 min, on an evening
  when it ran 20% slower than for run r30) and comes to about five hours
  on the slower machine by the estimates of section 9 (5 h 3 min by stage,
  5 h 16 min by the uniform factor), not below it.
* ``signoff run --release`` was not run on r31, and r31 is not a release.
  Release 1.1 stays commit 9b72bce; the README's table and
  runs/signoff.csv stay release 1.1's. r30's recorded figures of the base
  are in runs/r30_signoff.csv, and r31's of both revisions in runs/r31_signoff.csv.
* No stage ran on the slower machine; the scaled times in section 9 are
  estimates.
* The lock check is not applicable in the clones.
* The freeing of held nets by the late change has run on the bases of
  runs r29 and r30 (and so r31) only. Its stop after ECO_FREE_ROUNDS was
  not seen to run; the checks that follow it (held wires, checker,
  antennas) did run.
* eco.tcl's ``antenna``, ``logic`` and ``instance`` deliberate changes
  were not run again (section 10).
* The weaknesses listed before stand: the repair rounds count changed
  cells, not pin swaps; the first pass would lock a port buffer it
  inserts; 54 input ports have a hold cell ahead of the port buffer;
  spare flops are not dont_touch; pass 3's skip rule leans on the flow's
  extraction reading 0.15 to 0.18 ns below sign-off's (r30 and r31: flow
  +0.100 ns, sign-off +0.242 ns).
* PLACE_SPREAD_AREAS is a box in die coordinates, fitted to this
  floorplan on r26's placement; a change of floorplan or RTL that moves
  the lane select's fabric would need it fitted again.
* The picture runs/r30_layout.png is r30's final GDS, drawn by
  flow/scripts/layout_picture.py outside the make; r31's base GDS was
  built from the same final database.
