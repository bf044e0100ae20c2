.. ===========================================================================
.. r28_clock_balance.rst : run r28, the clock tree on the spread placement,
.. and the time of make signoff
.. ===========================================================================

=========================================================================
Run r28: clock gates balanced on the routed wires
=========================================================================

1. Why
======

Run r27 (runs/r27_place_density.rst) placed at density 0.55 and brought
one ``make signoff`` from an empty clone to 2 h 36 min, inside the
five-hour target once scaled to the slower machine, with both revisions
signed off. It missed two targets of its own: the plan's register skew
(0.586 ns at slow in sign-off, against at most 0.5 ns; physical plan,
clock section) and the floorplan check's band for the routed utilization
(54.06%, against at most 54%). The head went back to density 0.60, whose
make takes about 5 h 51 min scaled.

The latency of every flop's clock pin at slow was read on r27's tree
database (placement estimates) and on its final database with sign-off's
slow extraction (scripts outside the flow, not committed). Grouped by the clock
gate ahead of each flop, each group's mean less the free flops' mean is
given in the following table.

=======================================  ===============  ===============
Flops                                    Tree stage (ns)  Final (ns)
=======================================  ===============  ===============
Free flops (no gate), 2,275: mean        2.536            2.387
Back queue g_back[1], 225                -0.196           -0.190
Back queue g_back[2], 225                -0.179           -0.191
Displacement stage 1, 199                -0.165           -0.193
Issue group, 225                         -0.189           -0.191
Read registers g_read[2], 64             -0.047           +0.213
Read registers g_read[3] to g_read[6]    -0.061 to        +0.108 to
                                         -0.052           +0.116
Lane select g_lane[4], 36                +0.022           +0.179
=======================================  ===============  ===============

So the back queue, stage 1 and issue group were early already at the tree
stage, though cts.tcl had put a balance buffer ahead of each of them
(its balancing judges each gate's mean before the SRAM branches, leaf
splits and repair of that stage, and was not followed further), and the
read registers and g_lane[4] turned late only once routed. The extremes
of the final skew were seven flops on single-sink leaves of the back
queue's branches (2.006 to 2.055 ns) and g_read[2]'s flops (up to
2.631 ns).

The clock path of read_data[177] shows where g_read[2]'s time went. Its
gate hangs behind a balance buffer (gate_balance_14, sg13g2_buf_2) that
cts.tcl put beside the gate, at the far end of a tree wire of about
700 um (half perimeter) from clkbuf_leaf_7_core_clk (sg13g2_buf_8). On the
routed extraction the stage from that tree buffer's output to the balance
buffer's output took 0.333 ns against 0.190 ns on placement estimates; the
balance buffer's input saw a slew of 306 ps at slow.

The tree's dummy loads (the builder's clkload cells) were 515 cells and
5,416 um2 in r27, 0.12 points of utilization.

2. Trials on run r27's databases
================================

Each trial below ran outside the flow on run r27's databases, in scratch folders,
on four cores; none is committed.

=======================================  ==================================================
Trial                                    Result
=======================================  ==================================================
cts.tcl on r27's placement with          Clock tree cells 1,449 against 1,964; skew on
-dont_use_dummy_load                     placement estimates 0.456 ns against 0.465 ns;
                                         cell area after the stage 877,807 against
                                         884,672 um2 (hold cells 400 against 485)
Balance buffer ahead of g_read[2] as     read_data[177]'s clock at 2.627 ns as routed
sg13g2_buf_4, _8 or _16 (kit             (sg13g2_buf_2); 2.658, 2.611 and 2.617 ns: the
extraction of the route stage)           larger input loads the same slow wire
Tree driver of that wire as              g_read[2]'s flops 0.111 ns earlier (read_data[177]
sg13g2_buf_16 (was _8)                   from 2.627 to 2.516 ns); slew at the balance
                                         buffer's input 222 ps against 306
Early gates' balance buffers stepped     The back queue, stage 1 and issue group from
to slower cells (sg13g2_buf_1, then      -0.18 to -0.19 ns to within +0.03 ns of the free
sg13g2_dlygate4sd1_1, _sd2_1, _sd3_1)    mean, most at sg13g2_dlygate4sd2_1
Late gates' balance buffers removed      Expected from the stage delay: +0.04 to -0.12 ns;
(first version of clock_balance.tcl,     after the pass was routed g_read[2] read
through a whole first repair pass)       +0.257 ns and register skew 0.528 ns: the gate's
                                         own clock pin then took the slow wire, and from
                                         the tree buffer's output to the gate's output
                                         took 0.68 ns against 0.64 ns through the balance
                                         buffer. Dropped
clock_balance.tcl as committed, on the   Register skew at slow 0.614 to 0.359 ns on the
route stage's database and kit           kit extraction (2.157 to 2.516 ns); 11 balance
extraction, before repair                buffers on slower cells, three tree buffers
                                         stepped up
=======================================  ==================================================

3. The change
=============

Commit 34d8591:

- PLACE_DENSITY 0.55 (flow/settings.mk), as in run r27.
- CTS_OPTIONS = -dont_use_dummy_load: the tree builder adds no dummy
  loads.
- flow/scripts/clock_balance.tcl, sourced by the first repair pass
  (route_repair.tcl) after it has read the routed extraction and before
  its repair rounds: each clock gate whose flops' mean latency lies more
  than 0.05 ns (ROUTED_BALANCE_TOLERANCE) from the free flops' mean is
  moved towards it. An early gate's balance buffer steps one cell at a
  time along CLOCK_BALANCE_LADDER towards sg13g2_dlygate4sd3_1; a gate
  whose offset changes sign keeps the better of its last two cells. For a
  late gate, the tree buffer that drives the wire into its balance buffer
  (or into the gate, where it has none) steps up to sg13g2_buf_16
  (CLOCK_BALANCE_DRIVER), once. Swaps keep every net's pins, so the
  extraction still times every wire. The swapped cells are legalized,
  and the pass routes their nets again with the nets that its repair
  changes. The pass writes reports/route_repair_clock_balance.txt.

4. Run r28: stopped at global route
===================================

Run r28 is ``make signoff`` in a clone of commit 34d8591 that started
empty, on this machine (15 cores, 47 GB), pinned to 14 cores
(``taskset -c 0-13``), as run r27. It started at 15:54:58 UTC on
2026-12-26. Synthesis, floorplan, placement and the tree stage ran as
planned (tree: 1,449 cells, skew 0.456 ns on placement estimates, setup
+0.021 ns and hold +0.043 ns), and the global-route stage stopped after
1,397 s:

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   ...
   [INFO GRT-0302] Inserted 129 jumpers for 113 nets.
   ...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Error: global_route.tcl, 110 EST-0005

The stage had written its database before its reports, and the make's
route stage stopped at once on it (``[ERROR GRT-0045] Run
global_route before repair_antennas.``), and the make ended with status 2
at 16:27:09.

The stage's first global route had no overflow. The GRT-0115 warnings
came from its incremental routes, after the second repair round and after
the last repair_design, which route only the nets that repair changed
around the others' routes. After the antenna jumpers on those congested
routes the stage had no global routes to estimate from; which call
dropped them was not traced. r27's stage, with the
same code, had no GRT-0115. A full global route of r28's database, outside
the flow, had no overflow on any layer; the same session then ran an
incremental route, a second full route, the jumpers (132 for 116 nets)
and estimate_parasitics -global_routing without error.

Commit 113a5a4 ends the stage's repair with one full global route of the
repaired design (detailed_placement, then global_route with the stage's
congestion iterations and congestion report), in place of the last
incremental route; the rounds before it keep their incremental routes.
It also corrects a comment in clock_balance.tcl. Run r29 builds it.

5. Run r29
==========

Run r29 is ``make signoff`` in a clone of commit 113a5a4 that started
empty, on this machine, pinned as run r28. It started at 16:37:18 UTC on
2026-12-26. Beside it, on the fifteenth core only: ``.ci/run`` in a clean
clone of 113a5a4 (empty HOME; passed, 16:40 to 17:17) and, after the
final database, the layout picture.

The flow's figures are given in the following table with run r27's. The
global-route rows are the stage's own estimate; the others are each on
their own extraction at sign-off's corner factors.

===========================  ========================  ========================
Figure                       Run r29                   Run r27
===========================  ========================  ========================
Placed database              the same: setup -0.039    setup -0.039 ns,
                             ns, 56,546 cells          56,546 cells
Clock tree                   1,449 cells, skew 0.456   1,964 cells, skew 0.465
                             ns on estimates           ns on estimates
Global route, setup WNS      -0.533 ns (TNS -5.615)    -0.396 ns (TNS -4.800)
Global route, hold WNS       -0.105 ns                 -0.009 ns
Global route repair          953 + 209 buffers, 608    958 + 153 buffers, 592
                             + 95 cells sized up, 484  + 78 cells sized up, 76
                             + 4 hold buffers          + 1 hold buffers
Last global route            full: no overflow; 132    incremental; 129 jumpers
                             jumpers for 116 nets
Routed, setup WNS            -0.330 ns (TNS -4.759)    -0.685 ns (TNS -8.832)
Routed, hold WNS             +0.006 ns                 +0.027 ns
Routed, slew / cap misses    17 / 3                    22 / 5
Pass 1, clock balance        skew 0.615 to 0.366 ns;   --
                             19 balance buffers
                             swapped (17 to
                             sg13g2_dlygate4sd1_1, 2
                             to _sd2_1), 2 tree
                             buffers stepped up
Pass 1, cells changed        365 (303, 51, 11)         204 (195, 7, 2)
Pass 1, nets routed again    781                       475
Pass 1, setup WNS            -0.083 ns (TNS -0.208)    -0.256 ns (TNS -0.470)
Pass 1, register skew        0.373 ns                  0.626 ns (routed, before
                                                       pass 1)
Pass 2, SRAM pins buffered   27 inputs, 11 outputs     30 inputs, 7 outputs
Pass 2, cells changed        41 (32, 5, 4)             --
Pass 2, nets routed again    167                       100
Pass 2, setup WNS            -0.155 ns (TNS -0.268)    +0.098 ns (TNS 0.000)
Pass 3                       ran: 18 cells (8, 4, 6),  skipped (input written
                             34 nets; setup -0.235 ns  through)
                             (TNS -0.509), hold
                             +0.050 ns
Routed utilization           54.0% (floorplan check    54.1% (failed the band)
                             passed)
===========================  ========================  ========================

The second round's incremental route warned GRT-0115 again, as in r28;
the full route that now ends the stage had no overflow, and its jumpers
and reports ran. The clock tree without dummy loads, the balancing on the
routed wires and the full last global route did what they were for: the register skew on
the flow's extraction ended at 0.375 ns after the third pass against
r27's 0.626 ns on its routed extraction, the global route left no overflow, and the final
database passed the floorplan check (utilization 54.0%, cell area
927,378 um2 against r27's 930,412). The SRAM clock
pins led the flops' mean by 0.806 to 0.911 ns after the third pass (plan:
0.5 to 1.0 ns).

But the repair passes lost setup on one input path where r27's gained:
each pass's rounds read it worse round by round (pass 2: -0.027, -0.046,
-0.085 ns; pass 3: -0.107, -0.096, -0.175 ns), and the routed
extractions read -0.083, -0.155 and -0.235 ns. The worst path on each
pass's extraction came from mf_ready: to fifo_count[4] after the first
pass, to fifo_count[2] after the second and third.

6. Sign-off and the late change
===============================

The make ended with status 2 at 19:47:30, 3 h 10 min 12 s after its
start. Neither revision was signed off.

The late change stopped in eco.tcl on its first scratch route, before
its wire check:

::

   eco.tcl: 18 nets with changed pins
   Error: eco.tcl, 851 eco.tcl: 2 router markers on changed nets, see build/efg_eco/eco_route/eco_route_drc.rpt

The two markers are Metal2 shorts between the stop net _006456_ (a
changed net, root gate _084320_, sg13g2_a221oi_1) and the held net
_018825_ at x 1686.1 to 1686.3 um, y 461.9 to 462.1 um. The scratch route
holds every other net's wires as special wires, so it could not move
_018825_'s. The make ran eco.tcl a second time for another target, with
the same result, and skipped the late change's views, simulations and
sign-off run.

``signoff run signoff/efg.toml --record`` on the base ended in SIGNOFF FAIL
(26 passed; failed: slack, electrical; not applicable: lock, frozen,
rebuilt, levels, faults, record).
Its two failed groups:

::

   FAIL  electrical   17 of 19 items passed, 760 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout30923/X 330.6 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout30923/X 330.6 fF (at most 300)
   FAIL  slack        35 of 36 items passed, 761 s
           fail setup/func/slow_1p08V_125C: -0.19261 ns (at least 0), mf_ready to fifo_count[2]_reg/D; 3 of 11850 endpoints miss, by 0.3516 ns in all

The base's sign-off figures are given in the following table with those
of runs r27 and r24 (release 1.1) and release 1.0 (run r21c); r29's are
in runs/r29_signoff.csv (the base's rows of the file that ``--record``
wrote in r29's clone).

==========================  ====================  ====================  ===================  ============
Figure                      r29 base              r27 base              r24 base (1.1)       r21c (1.0)
==========================  ====================  ====================  ===================  ============
Setup at slow (func)        -0.193 ns (3          +0.199 ns             +0.162 ns            +0.088 ns
                            endpoints)
Setup typical / fast        +0.973 / +1.628 ns    +1.205 / +1.775 ns    +1.297 / +1.837 ns   --
Hold slow / typical / fast  +0.220 / +0.145 /     +0.223 / +0.151 /     +0.263 / +0.152 /    +0.032 ns
                            +0.080 ns             +0.077 ns             +0.078 ns            (fast)
Shift, setup / hold         +19.222 / +0.080 ns   +19.223 / +0.077 ns   +18.88 / +0.078 ns   --
Capacitance                 1 pin over (330.6 fF  pass                  pass                 pass
                            against 300 fF)
Cell area                   927,378 um2           930,412 um2           914,109 um2          891,130 um2
Utilization                 53.99%                54.06%                53.7%                53.2%
Wire length                 4,970,371 um          4,975,087 um          4,845,143 um         4,809,920 um
Power at typical            52.79 mW              53.93 mW              50.67 mW             49.3 mW
Register skew at slow       0.360 ns              0.586 ns              0.449 ns             0.446 ns
Port-register skew          0.202 ns              0.158 ns              0.155 ns             0.132 ns
Clock slew                  84 ps                 84 ps                 123 ps               115 ps
Static IR drop              0.126%                0.132%                0.136%               0.138%
Router / DRC markers        0 / 0                 0 / 0                 0 / 0                0 / 0
==========================  ====================  ====================  ===================  ============

The register skew at slow (0.360 ns) meets the plan's target of at most
0.5 ns, and the utilization the floorplan check's band; setup at slow and
one capacitance limit fail.

The failing path against run r27's worst mf_ready path (sign-off's slow
setup report of each run):

=====================================  ==================  ==================
Part                                   r29, fifo_count[2]  r27, fifo_count[4]
=====================================  ==================  ==================
Launch reference (mean arrival, the    2.408 ns            2.330 ns
SDC's port budgets)
Data arrival at D                      10.485 ns           10.073 ns
Rebuffer cells on the path             4 (rebuffer30929,   0
                                       30930, 30928,
                                       30808), 0.91 ns
Slack                                  -0.193 ns           +0.199 ns
=====================================  ==================  ==================

The port budgets count from the mean clock arrival at the registers
(at_mean_arrival in constraints/efg_func.sdc). That mean was 0.078 ns
later than r27's: the balancing delays early gates and moves no gate
earlier, so it raises the mean, and every input path into a flop that
stays where it was loses that much. The larger part of the loss is the
four rebuffer cells that repair_timing put on the path over the passes,
the trap that ``signoff help closing`` names for IHP at size; they take
0.91 ns of the 2.22 ns from the input buffer's output to D.

7. Stage times
==============

The stage times are the build's time files (elapsed seconds), with those
of run r27 (yesterday, same pinning and threads).

==============================================  ===============  ===============
Stage                                           Run r29          Run r27
==============================================  ===============  ===============
Synthesis                                       61 s             51 s
Floorplan and power grid                        8 s              7 s
Global placement                                127 s            97 s
Placement with the islands                      61 s             49 s
Clock tree                                      262 s            208 s
Global route                                    1,684 s          1,195 s
Detailed route (14 threads)                     2,859 s          2,155 s
Extraction                                      33 s             27 s
First repair pass                               1,629 s          1,249 s
Second pass                                     885 s            728 s
Third pass                                      704 s            47 s (skipped)
Up to the final database                        2 h 18 min 43 s  1 h 37 min
Whole ``make signoff`` (to its failure)         3 h 10 min 12 s  2 h 35 min 58 s
==============================================  ===============  ===============

The single-threaded stages took 19 to 31% longer than r27's on the same
placement inputs (synthesis 61 against 51 s, global placement 127
against 97 s, with identical results), so this machine ran slower today
than yesterday; synthesis took 58 s in the empty-clone run of release 1.0
on the slower machine (runs/r24_release_1_1.rst, section 2). Detailed routing took 33% longer, with the same iteration
pattern: its first call's iterations 0 to 3 took 399, 374, 332 and 291 s
against 344, 296, 282 and 261 s. The global-route stage took 489 s more,
the first pass 380 s more, and the third pass ran (704 s) where r27's
was skipped.

8. Decision
===========

Run r29 met the plan's register skew and the floorplan check's band on
the spread placement, but failed sign-off on the base (setup at slow, one
capacitance limit) and stopped the late change in its scratch route, in a
make that took longer than r27's on a slower day of this machine. It is
not a release and does not close the time target. Commit bd62f06 sets the
flow back to that of commit 6df192f (placement density 0.60, the tree
with dummy loads, no balancing on the routed wires, the last global route
incremental), which builds run r26's database with both revisions signed
off; commits 34d8591 and 113a5a4 stay in the history for the next
attempt.

What the next attempt needs, not run:

* Port budgets that hold when the balancing moves the mean: balance the
  early gates against the mean of the port registers as well, or pull
  late gates earlier (the tree-driver step) before delaying early ones,
  so that the mean does not rise; or judge the balancing's moves by the
  port paths' slack as well as the skew.
* A repair pass that does not string rebuffer cells on one input path:
  remove rebuffer chains that a round left on a failing path before the
  next round (``signoff help closing``: removing the chains took a block
  from -0.35 to -0.02 ns), or stop the rounds when a round makes the
  worst slack worse (pass 2 and pass 3 of r29 each did).
* The capacitance miss at fanout30923/X (330.6 fF against 300 fF) was
  not traced; the flow's last pass reported one capacitance miss
  (ROUTED_CAP_MARGIN).
* The late change's scratch route: route the stop net's change with the
  nets next to its root gate free as well, or pick the island and the
  root gate's pin access from the changed database, so that its first
  route leaves no marker against a held net.
* The make's time on this machine today: 2 h 18 min 43 s up to the final
  database, about 41 minutes more than r27's, of which the third pass
  (which r27 skipped) and the slower stages on this day account for most.

9. Checks beside the runs
=========================

On the fifteenth core, none committed but where stated:

* ``.ci/run`` in a clean clone of commit 113a5a4 with an empty HOME:
  passed (16:40 to 17:17).
* ``.ci/run`` in a clean clone of commit bd62f06 (the flow set back)
  with an empty HOME: passed (19:14 to 19:49).
* The layout picture of r29's final GDS (flow/scripts/layout_picture.py),
  committed as runs/r29_layout.png.
* The stricter antenna deck of ``signoff help closing`` was not run on
  r29's GDS.
