.. ===========================================================================
.. r20b_routed.rst : runs r20b (routed and signed off), r20c and r20d
.. ===========================================================================

====================================================
Runs r20b to r20d: routing, sign-off and repair
====================================================

1. Run r20b routed
==================

Run r20b was routed in a clean clone of the repository from its global
route (section 4 of the r20 record; the clone was pulled to commit
652641b, which changes no stage up to routing, so the stages before it
were not rebuilt). The routing stage took 7,272 s at eight threads:

* the diodes on the global routes at the start of the stage took the
  global router's antenna estimate from 49 nets to 7 and then 0;
* detailed routing reached zero violations in 13 iterations;
* the antenna check then found 66 nets, 6 after the first round of diodes
  and 3 after the second. The third round was not run, since the stage
  allows three checks. In the first round the fifth iteration took 29
  minutes on one thread (cpu 00:30:12, elapsed 00:28:58) for 69 to 57
  markers, most of them shorts on Metal2 and Metal3.

The final database was built with FINAL_SOURCE = 5_2_route.odb in a
second clean clone (flow of commit 652641b) and signed off with
``signoff run signoff/efg.toml --record`` (run of 2026-12-24, 2,822 s
at four threads): SIGNOFF OPEN, 25 groups pass; antenna, slack and
electrical are open.

=============================  ====================  ====================
Figure (sign-off)              r19 (commit 51cc1c2)   r20b (commit 652641b)
=============================  ====================  ====================
Setup, slow                    -1.835 ns             -1.049 ns (82 of
                                                     11,740 endpoints)
Setup, typical / fast          +1.331 / +1.847 ns    +1.237 / +1.770 ns
Hold, slow / typical / fast    -0.118 / -0.073 /     +0.198 / +0.080 /
                               -0.062 ns             +0.029 ns
Slew pins over, slow           55                    43 (worst 2.742 ns
                                                     against 2.507)
Capacitance pins over, slow    47                    20 (worst 427.6 fF
                                                     against 300)
SRAM pins over at typical and  2                     6 slew at typical,
fast                                                 7 at fast (A_DIN[38]
                                                     of bank_r0_c1, 0.631
                                                     ns against 0.476 at
                                                     typical), 1 SRAM
                                                     output load (A_DOUT
                                                     [37] of set0, 73 fF
                                                     against 64 at
                                                     typical)
Ports without a buffer         115                   0 (the item passes)
Antenna nets                   3                     3 (worst 275.2
                                                     against 200, net27955
                                                     on Metal4 at
                                                     A_DIN[39] of
                                                     bank_r0_c1)
Skew at the registers          0.536 ns              0.445 ns
Port-register skew             0.140 ns              0.106 ns
Clock slew                     101 ps                115 ps
Static IR drop                 0.134%                0.138% (1.66 mV)
Power, typical                 49.1 mW               49.2 mW
Cell area                      884,629 um2           882,484 um2
=============================  ====================  ====================

Setup moved from -1.835 to -1.049 ns and hold and skew now pass. The
worst path is still the lane select (macro_select[6] of row 1, half 0,
group 0, to lane_pixels[132]), now through chains of fanout buffers
that the repair at global route added on estimates.

The floorplan check on the final database failed its clock-tree group:
every SRAM clock pin leads the mean register latency by 0.499 ns, against
the plan's 0.5 to 1.0 ns (the physical plan, clock section). The routed
mean latency is 1.289 ns and the SRAM pins see 0.790 ns.

2. The gap between the flow and sign-off
========================================

On the routed database of r20b the flow's own timing with the kit's
extraction read -0.616 ns setup, and sign-off -1.049 ns. Sign-off's
corners note says that the kit's rules are nominal only, and that sign-off
times the slow corner at 1.12 times their capacitance and the fast corner
at 0.88. The flow's extraction (extract.tcl) now writes one SPEF for each
corner with OpenRCX's adjust_rc at those factors (resistance as
extracted). With these, the flow reads -1.210 ns setup, 43 slew and 20
capacitance misses at slow on r20b; the slew and capacitance counts equal
sign-off's. adjust_rc scales the values as extracted, not the last scaled
ones: a factor of 0.88 / 1.12 given for the fast corner after 1.12 gave
0.786 of nominal, so each call gives the absolute factor.

3. Run r20c: repair on the routed wires, first full run
=======================================================

``make route_repair`` on r20b (commit 652641b, nominal SPEF on both
corners) ran to its end in 3,340 s: 139 port buffers, 110 buffers from
repair_design (24 fanout, 86 slew, 52 capacitance misses on its figures),
22 cells sized up, 18 hold buffers, 596 nets routed again; detailed
routing clean; antenna checks 17, 1, then 0 nets. The figures on its own
nominal extraction:

===========================  ===========  ===========
Figure (nominal extraction)  before       after
===========================  ===========  ===========
Setup WNS                    -0.616 ns    -0.879 ns
Setup TNS                    -2.791 ns    -11.530 ns
Hold WNS                     -0.014 ns    +0.037 ns
Slew misses                  16           56
Capacitance misses           7            2
===========================  ===========  ===========

Setup got worse. Its worst path runs through fanout29036 and fanout29031,
sg13g2_buf_1 cells that drive 175 and 182 fF with 0.9 ns slew. The log
gives the cause: EST-0027 (no estimated parasitics, wire load models) at
the repair. The nets that repair changed had lost their SPEF values and
had no estimate, so they timed with no wire, and the smallest buffer
looked good enough. In a scratch session on the same database, the
estimator's source set to placement after reading the SPEF kept the SPEF's
figures (-1.210 ns) and let buffer_ports and repair_design run without
that warning; estimating before reading the SPEF stopped buffer_ports
with EST-0104 (inconsistent parasitics state). Both fixes, and the scaled
corners of section 2, are in route_repair.tcl from commit 65770b6.

4. Run r20d: repair at sign-off's corners
=========================================

``make route_repair`` at commit 65770b6 on the same routed database took
3,389 s at eight threads: 139 port buffers (54 by buffer_ports, 85 by
insert_buffer), 109 buffers and 5 resized cells from repair_design, 97
cells sized up by setup repair, 10 hold buffers, 930 nets routed again.
Detailed routing reached zero violations; the antenna checks after it
found 11 nets, then 0. Its figures on the kit's extraction at sign-off's
corner factors (route_repair_before.txt and route_repair_after.txt):

============================  ===========  ===========
Figure (scaled extraction)    before       after
============================  ===========  ===========
Setup WNS                     -1.210 ns    -0.770 ns
Setup TNS                     -36.452 ns   -7.463 ns
Hold WNS                      -0.003 ns    +0.010 ns
Slew misses                   43           18
Capacitance misses            20           6
Fanout misses (flow's count)  25           4
============================  ===========  ===========

Setup repair ended at +0.006 ns on its own figures, in which the nets it
changed carry placement estimates with the fitted layer values. Once
routed and extracted it read -0.770 ns. The worst path is the lane select
again (macro_select[3] of row 1, half 0, group 0, to lane_pixels[242]),
through fanout29035 and fanout29031, sg13g2_buf_1 cells that drive 197
and 196 fF at 1.0 ns slew. This record first named them as buffers from
repair at global route; they are not in the routed database, so this
stage's own fanout repair added them (the r21 record, section 1). The estimates of
the changed nets leave out sign-off's factor of 1.12, and read long nets
better than the extraction (section 3 of the r20 record), so the stage
undershoots; a second pass of the stage on its own output, or estimates
at the slow factor, are the next steps. The final database is built from
this stage from commit 3f686a2 on (FINAL_SOURCE = 5_3_repair.odb).

5. The late change on r20b
==========================

eco.tcl on the r20b base stopped at placement (DPL-0036 on
u_issue.u_issue_stop.stopped_reg): with fill lifted 15 um around the old
stop logic there was no room for the new flop. With 25 um (ECO_WINDOW)
it placed all 15 new cells, changed 71 instances against the limit of 200
(174 fill cells lifted, 148 put back under their names), routed 25 nets
and passed its frozen checks, in 481 s.

6. Sign-off of run r20d and release runs
========================================

In a clean clone at commit 3f686a2 (FINAL_SOURCE = 5_3_repair.odb) the
steps of ``make signoff`` ran one make target at a time, the base's
(final, gds, views, check-final, gate-sims-6_final, signoff-run) and the
late change's (eco-copy, eco-synth, eco, eco-gate-sims, eco-views,
eco-signoff-run) side by side, from 20:51 on 2026-12-24. The floorplan
check on the final database passed every group (SRAM clock pins 0.575 to
0.740 ns early), and the scan shift and four-state reset simulations
passed on both final netlists. eco.tcl changed 74 instances (limit 200)
and joined the new flop to reset net net23862 with 6 loads.

Sign-off figures of the base (build/signoff/efg and the release run on
the same database):

=============================  ========================  ====================
Figure (sign-off)              r20b (routed checkpoint)   r20d (repair stage)
=============================  ========================  ====================
Setup, slow                    -1.049 ns (82 endpoints)   -0.627 ns (15
                                                          endpoints, 2.94 ns
                                                          in all)
Setup, typical / fast          +1.237 / +1.770 ns        +1.260 / +1.792 ns
Hold, slow / typical / fast    +0.198 / +0.080 /         +0.264 / +0.122 /
                               +0.029 ns                 +0.034 ns
Slew pins over, slow           43                        18 (worst A_DIN[38]
                                                         of bank_r0_c1, 0.670
                                                         ns against 0.595)
Capacitance pins over, slow    20                        6 (worst fanout29069
                                                         /X, 325.2 fF)
Antenna nets                   3                         0
Skew at the registers          0.445 ns                  0.448 ns
Port-register skew             0.106 ns                  0.132 ns
Static IR drop                 0.138%                    0.138% (1.66 mV)
Power, typical                 49.2 mW                   49.3 mW
Cell area                      882,484 um2               888,062 um2
=============================  ========================  ====================

The late change on r20d has the same setup miss (-0.627 ns, 15 of 11,742
endpoints) and the base's electrical misses; its fanout item passes.

The verdict lines of the recorded runs:

* efg: SIGNOFF FAIL (not signed off): 25 passed; failed: antenna; open:
  slack, electrical.
* efg_eco: SIGNOFF FAIL (not signed off): 26 passed; failed: antenna;
  open: slack, electrical.

Both recorded runs ended in SIGNOFF FAIL only because the antenna rows of
signoff/pending no longer matched a failure ("nothing fails under the
pending row efg:antenna:nets: remove the row"). The rows were removed,
and ``signoff run --only antenna`` then passed for both revisions (56 s
and 51 s). The full runs were not repeated with the new pending file.

``signoff run --release`` ran on both revisions of r20d, side by side
with the recorded runs and with the old pending file. For efg it reports
SIGNOFF FAIL: 25 groups pass; antenna (the stale row), slack, electrical
and record fail. The record check failed on setup_slack_ns, -0.62666
against the -1.0492 that the clone's runs/signoff.csv still held from
r20b; the recorded run of r20d wrote its own figures after it. For
efg_eco the release run had not ended when this pass ended; its
antenna group failed on the stale row in the same way.
