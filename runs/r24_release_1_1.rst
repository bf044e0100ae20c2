.. ===========================================================================
.. r24_release_1_1.rst : run r24, the release run of release 1.1
.. ===========================================================================

========================================
Run r24: release 1.1 from an empty clone
========================================

1. The run
==========

Run r24 is the release run of release 1.1. The repository was cloned at
commit 9b72bce into an empty folder on this machine (15 cores, 47 GB),
and ``make signoff`` ran there once, without a stop and without an
earlier build, pinned to 14 cores (``taskset -c 0-13``). Detailed routing
and the repair passes used 14 threads (ROUTE_THREADS), and each sign-off
run 6 jobs (SIGNOFF_JOBS). It started at 18:46:24 UTC and ended at
22:17:41 UTC on 2026-12-25. No other job ran on the machine during the
run, apart from ``signoff lock`` (seconds) and the base's ``--release``
run, which started at 22:15, two minutes before the make ended.

Commit 9b72bce changes no stage's result against run r23's flow: it adds
the repair passes' recipe settings to their content hash and corrects two
comments of flow/scripts/spares.tcl. Of the 83 stage reports that both
builds hold (build/efg/reports), 82 are the same file as run r23's,
including the placement summary, the clock tree, the global route and
every repair pass's before and after figures. The routed setup report
lists a different one of two paths with equal slack (8.209 ns arrival
from an SRAM output of set1, bit 53 against bit 47).

After ``make signoff``, ``signoff run --release`` ran on both revisions in
the same clone, each with its own output folder.

2. Stage times
==============

The stage times are taken from the build's time files
(``build/efg/logs/*.time``, elapsed seconds of each stage) and, for the
steps that ran side by side, from the times of their output files. They are given in the
following table with those of run r23 on this machine and those of the
empty-clone run of release 1.0 on the slower machine (a measurement
from outside this repository's runs).

==============================================  ==============  ==============  ===========================
Stage                                           Run r24         Run r23         Release 1.0, slower machine
==============================================  ==============  ==============  ===========================
Synthesis                                       52 s            52 s            58 s
Floorplan and power grid                        5 s             --              --
Global placement                                102 s           116 s           137 s
Placement with the islands                      47 s            233 s           --
Clock tree                                      173 s           186 s           223 s
Global route                                    619 s           791 s           811 s
Detailed route                                  3,111 s (14)    2,759 s (14)    10,923 s (8)
Extraction                                      25 s            --              --
First repair pass                               2,267 s (14)    3,116 s (14)    5,306 s (8)
Second pass                                     1,706 s         2,294 s         2,040 s
Third pass                                      576 s           886 s           1,790 s
Fourth pass                                     333 s           496 s           545 s
Final database                                  11 s            12 s            --
GDS, views, checks, simulations (side by side)  about 4 min     --              --
Base sign-off run (6 jobs)                      45 min 41 s     57 min          --
Late change before its sign-off (beside it)     about 10.5 min  --              --
Late change sign-off run (6 jobs)               46 min 19 s     --              --
Whole ``make signoff``                          3 h 31 min      about 4 h       --
==============================================  ==============  ==============  ===========================

The late change's steps before its sign-off are eco.tcl (279 s), its
final database, scan, reset and stop threshold simulations, GDS and
views; they ran beside the base's sign-off run, as did the late change's
sign-off run.

The make started at 18:46:24 and ended at 22:17:41 UTC. The fourth repair
pass ended at 21:16:44, 2 h 30 min after the start. The late change's
copy and synthesis ran beside the base's first stages. Its chain started
when the base's checks had ended (21:20:39) and ran beside the base's
sign-off run; the base's run ended at 22:06:20 and the late change's at
22:17:29.

3. Sign-off
===========

``make signoff`` ended with status 0 and an empty list of failed steps.
The final database has the same DEF and the same netlist as run r23's (MD5
sums equal with the date lines left out; the GDS differs in its header
only by its date, and the layout picture drawn from it is the same). The
floorplan check, the port check, the scan shift and four-state reset
simulations of the final netlist and the late change's scan, reset and
stop threshold simulations passed, each with its broken inputs failing.
eco.tcl took 279 s, chose island 1, 12.8 um from the count register, and
changed 0 instances, the wires of 18 nets and no held net; its summary
equals r23's.

The verdicts are given in the following table. The lock check is not
applicable in the clone, which has no locked copy beside it; ``signoff
lock`` in the project's working copy, whose limit files are those of
commit 9b72bce, gave LOCK PASS (0 of 2 locked files missing or changed).

==========  =====================  ==============  ==============================================
Revision    ``signoff run``        Verdict         Checks
==========  =====================  ==============  ==============================================
efg         ``--record``, in       SIGNOFF PASS    28 passed; not applicable: lock, frozen,
            ``make signoff``                       rebuilt, levels, faults, record
efg_eco     ``--record``, in       SIGNOFF PASS    29 passed; not applicable: lock, rebuilt,
            ``make signoff``                       levels, faults, record
efg         ``--release``, 22:15   SIGNOFF PASS    29 passed; not applicable: lock, frozen,
            to 22:35                               rebuilt, levels, faults
efg_eco     ``--release``, 22:26   SIGNOFF PASS    30 passed; not applicable: lock, rebuilt,
            to 22:45                               levels, faults
==========  =====================  ==============  ==============================================

Every figure of both recorded reports (93 of the base, 98 of the late
change) equals run r23's but the simulation time of the rtl check, so
runs/signoff.csv was written again unchanged. The figures are those of
the README's table: setup +0.162 ns at slow in the base and +0.161 ns in
the late change, hold +0.078 ns at fast, 60,238 netlist instances,
914,109 um2 of cells, 50.7 mW at typical, and in the late change 0 cells
added, removed, moved or resized against the base. The stop path from
``fifo_count[1]_reg`` to ``issued[7]_reg`` keeps +0.209 ns of setup at
slow in the late change's sign-off. The worst paths of the base are in
r24_worst_paths.txt (written by flow/scripts/signoff_paths.py from the
recorded base run); they equal r23's.

4. Time against the five-hour target
====================================

The target for ``make signoff`` is about five hours on the
slower machine, on which detailed routing at 8 threads took 10,923 s
against 6,577 s on this machine (a factor of 1.66). Run r24 took 3 h 31 min
here, which scales to about 5 h 50 min there, so the target is not met. Up to
the fourth pass the run took 2 h 30 min against 3 h 3 min in run r23 and
3 h 42 min in run r22 on this machine.

The stage times vary between runs on this machine by more than the
threads explain: detailed routing took 3,111 s against 2,759 s in r23, and
the four repair passes 4,882 s against 6,792 s, with the same figures to
the last digit. The stages of r23 ran beside other jobs.

Where the time of the repair passes goes was read from their logs
(DRT-0267 elapsed times of each detailed_route call, with pin access and
track assignment), as given in the following table.

===============  ==========  ==================  ================  =============
Stage            Time        In detailed_route   Start markers     Stubborn
                                                 (iteration 0)     tiles
===============  ==========  ==================  ================  =============
Detailed route   3,111 s     3,007 s (97%)       --                478 s
First pass       2,267 s     2,083 s (92%)       8,297             615 s
Second pass      1,706 s     1,531 s (90%)       3,067             640 s
Third pass       576 s       401 s (70%)         2,165             61 s
Fourth pass      333 s       174 s (52%)         352               0 s
===============  ==========  ==================  ================  =============

The first pass routes 580 nets again and the second 225, yet the router
starts both from thousands of markers. The likely reading, not measured
net by net, is that the new wires of the changed nets are routed through
tiles that are already full and collide with their neighbours, which are
then ripped up and routed again. Each pass's first
detailed_route then spends up to 640 s on a few tiles in its stubborn
iterations (the second pass went from 29 markers to 2 in one iteration of
613 s). The timing repair itself, the extraction and the reports take
the remaining 159 to 184 s of a pass. Fewer or smaller passes, which
timing the changed nets as they will be routed aims at, would save most of the time; the
threads do not, since the stubborn iterations work on a few tiles.
Nothing in the flow was changed for it in this run.

5. Not run or not met
=====================

* The target of about five hours for ``make signoff`` on the slower
  machine is not met (section 4); no flow change for it was made in this
  run.
* The lock check is not applicable in the release clone (section 3).
* The stricter antenna deck for the nets into the SRAMs was not run.
* ``make test`` was not run in the release clone. ``.ci/run`` ran in a
  clean clone of commit f20a33b (build inputs of 9b72bce) with an empty
  HOME and ended with status 0.
* The 54 hold delay cells ahead of port buffers are as in r23; no rebuild
  for them was made.
