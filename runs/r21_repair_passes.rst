.. ===========================================================================
.. r21_repair_passes.rst : runs r21, r21b, r21c and r22
.. ===========================================================================

==========================================================
Runs r21 to r22: further repair passes and a clean rebuild
==========================================================

1. The cause of the misses of run r20d
======================================

Run r20d (the repair stage on the routed wires, route_repair.tcl) left
setup at -0.627 ns at slow at sign-off and 18 slew and 6 capacitance
misses. Its worst path runs through fanout29035 and fanout29031,
sg13g2_buf_1 cells that drive 197 and 196 fF at 1.0 ns slew. The r20b
record (section 4) names them as buffers from repair at global route;
they are not: neither is in the routed database 5_2_route.def, and both
are in the final one, so the repair stage itself added them, in
repair_design's fanout repair (25 fanout misses before it, 4 after). The
stage times the nets that it changes on placement estimates until they
are routed, and the estimates read those nets short.

The slew misses at the SRAM inputs have a second cause. Each sits at the
end of a long wire: A_ADDR[7] of bank_r3_c1 is driven by an sg13g2_buf_8
about 1,100 um away over 305 fF of wire and read 0.643 ns against the
SRAM's 0.5952 ns in r20d and after the second pass alike. repair_design
counts such a pin as a violation on the extraction but plans its buffers
on the estimate of the wire, which reads it under the limit, so it
inserts nothing there.

2. Run r21: a second pass on the extraction of the first
========================================================

A second pass of the repair on the r20d database (a copy of its build
folder, 5_3_repair.odb and the first pass's SPEF at sign-off's factors)
reads every net from the extraction, times the nets it changes on
estimates scaled by the corner's capacitance factor (1.12 at slow, 0.88
at fast), and buffers no port again. It took 1,427 s at eight threads:
49 buffers and 1 resized cell from repair_design, 27 cells sized up and
6 buffers from setup repair, 6 hold buffers, 226 nets routed again, zero
router violations and no antenna violation after the diode rounds.

=============================  ===========  ===========
Figure (scaled extraction)     before       after
=============================  ===========  ===========
Setup WNS                      -0.770 ns    -0.128 ns
Setup TNS                      -7.463 ns    -0.410 ns
Hold WNS                       +0.010 ns    +0.009 ns
Slew misses                    18           11
Capacitance misses             6            3
Fanout misses (flow's count)   4            3
=============================  ===========  ===========

Sign-off of r21 (``signoff run`` with --record in that copy, base and
late change): setup +0.044 ns at slow, +1.259 ns typical, +1.792 ns fast;
hold +0.274 / +0.121 / +0.033 ns; both revisions SIGNOFF FAIL with slack
failing only because the pending row for setup no longer matched a
failure, and electrical open on 11 slew pins at slow (worst A_ADDR[7] of
bank_r3_c1, 0.640 ns against 0.5952), 3 capacitance pins (SRAM A_DOUT,
worst 65.97 fF against 64), 3 slew pins at typical (limit 0.476 ns) and 4
at fast (limit 0.38 ns). The SRAM's typical and fast slew limits are
lower than the slow one, but at those corners the slews are lower by
about the same ratio, so the slow limit with a margin covers them.

3. Run r21b: trials of the third and fourth passes
==================================================

The passes were tried outside the flow (``make run-script``) on the r21 database
in a second copy, each from the checkpoint named in the table. Figures
are the flow's, on the kit's extraction at sign-off's factors, after
routing:

=====  ===========  ================================  ========  =====  =====  ======
Trial  From         Change                            Setup     Slew   Cap    Fanout
=====  ===========  ================================  ========  =====  =====  ======
3      2nd pass     same as the second pass           -0.058    9      4      1
3b     2nd pass     SRAM inputs over 0.476 ns and     -0.057    2      0      1
                    outputs over 51.2 fF buffered
                    at the pin (53 and 12)
3c     2nd pass     as 3b, and every SRAM input of    -0.062    0      1      3
                    such a net (76 inputs, 12
                    outputs)
4c     3c           as 3c                             -0.068    0      1      1
4d     3c           as 3c, and cells over their       -0.068    0      0      1
                    capacitance limit on the
                    extraction sized up (1)
=====  ===========  ================================  ========  =====  =====  ======

Trial 3b buffered only the pins over the limit; two write-data pins that
shared a net with a buffered pin (A_DIN[47] of bank_r1_c0, A_DIN[14] of
bank_r1_c1) went to 0.67 and 0.66 ns once that net was routed again,
hence 3c. The capacitance miss of 3c and 4c is fanout29382/X, an
sg13g2_buf_1 that the third pass added, at 0.32 pF against 0.30; 4c left
it for the same reason as the SRAM pins, and 4d sized it to
sg13g2_buf_2. The remaining fanout miss of the flow's count is
clkbuf_leaf_3_core_clk (9 sinks against 8), which sign-off's fanout item
has passed since r20b. Detailed placement moved a cell by up to 104 um in
these passes (94.6 um in trial 3 without SRAM buffers); which cell was
not examined.

The flow reads setup about 0.17 ns worse than sign-off on these
databases (-0.128 against +0.044 ns in r21).

4. Run r21c: the committed passes, make signoff
===============================================

Commit 12d8dca puts the passes in the flow: route_repair_again.tcl runs
as the second pass (5_4_repair2), the third with SRAM pin buffers
(5_5_repair3, as trial 3c) and the fourth with the sizing of cells over
their capacitance limit as well (5_6_repair4, as trial 4d), and the
final database is built from the fourth (FINAL_SOURCE). ``make signoff``
ran at that commit in the second copy, whose stages up to the first
repair pass are those of run r20d (their hashes matched, so make kept
them), from 00:35 on 2026-12-25.

The second pass gave the same figures as r21 (its slow SPEF is the same
as r21's but for the date line), and the third and fourth the same as
trials 3c and 4d:

=============================  ===========  ===========  ===========
Figure (scaled extraction)     2nd pass     3rd pass     4th pass
=============================  ===========  ===========  ===========
Setup WNS                      -0.128 ns    -0.062 ns    -0.068 ns
Setup TNS                      -0.410 ns    -0.281 ns    -0.234 ns
Hold WNS                       +0.009 ns    +0.009 ns    +0.008 ns
Slew misses                    11           0            0
Capacitance misses             3            1            0
Fanout misses (flow's count)   3            3            1
Time at eight threads          1,427 s      938 s        359 s
=============================  ===========  ===========  ===========

The third pass buffered 76 SRAM inputs on 53 nets and 12 SRAM outputs at
the pin; the fourth buffered 4 more inputs and sized fanout29382 from
sg13g2_buf_1 to sg13g2_buf_2. The floorplan check on the final database
passed every group (SRAM clock pins 0.566 to 0.742 ns early), and the
scan shift and four-state reset simulations passed on both final
netlists with their broken inputs failing. eco.tcl changed 74 instances
(limit 200) and put the new flop on a leaf of 7 sinks, 11 um away.

Sign-off (build/signoff/efg and build/signoff/efg_eco in that clone,
``--record``; figures in runs/signoff.csv):

* efg: SIGNOFF PASS: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record.
* efg_eco: SIGNOFF PASS: 29 passed; not applicable: lock, rebuilt,
  levels, faults, record.

=============================  ======================  ====================
Figure (sign-off)              r20d                    r21c
=============================  ======================  ====================
Setup, slow                    -0.627 ns (15           +0.088 ns
                               endpoints)
Setup, typical / fast          +1.260 / +1.792 ns      +1.259 / +1.792 ns
Hold, slow / typical / fast    +0.264 / +0.122 /       +0.272 / +0.119 /
                               +0.034 ns               +0.032 ns
Shift, setup slow / hold fast  passes                  +19.05 / +0.089 ns
Slew pins over (all corners)   18 slow, 4 typ, 5 fast  0
Capacitance pins over          6 slow, 1 typical       0
Antenna nets                   0                       0
Skew at the registers          0.448 ns                0.446 ns
Port-register skew             0.132 ns                0.132 ns
Clock slew                     115 ps                  115 ps
Static IR drop                 0.138% (1.66 mV)        0.138% (1.66 mV)
Power, typical                 49.3 mW                 49.3 mW
Cell area                      888,062 um2             891,130 um2
Utilization                    53.1%                   53.2%
Netlist instances (no fill)    58,452                  58,620
=============================  ======================  ====================

The late change on r21c has setup +0.088 ns at slow and hold +0.032 ns
at fast, the base's figures within 0.1 ps, and passes every item.
``make signoff`` took 6,856 s from the second pass on.

``signoff run --release`` on r21c: efg SIGNOFF PASS (29 passed; not
applicable: lock, frozen, rebuilt, levels, faults). The efg_eco release
run was killed by the kernel's out-of-memory killer at about 02:43, after
8 groups had passed, while four sign-off runs shared the machine (dmesg:
"Out of memory: Killed process ... (python3)", 7.4 GB resident); it was
not repeated on r21c, since run r22 built the same databases.

5. Run r22: make signoff from a clean checkout
==============================================

``make signoff`` ran in an empty clone of the repository at commit
c89cc9b (the r20d configuration, FINAL_SOURCE = 5_3_repair.odb) from
22:23 on 2026-12-24, on eight cores of its own. Every stage was built
from the committed files. The routed database is the same as run r20d's:
5_2_route.def has the same MD5 sum in both builds, and the routed clock
report is the same. Stage times: synthesis 60 s, global placement 122 s,
clock tree 195 s, global route 632 s, detailed route 6,577 s, first
repair pass on the routed wires 3,188 s, whose figures are r20d's
(-0.770 ns, 18 slew and 6 capacitance misses on the flow's count).

Once that pass had ended (01:24 on 2026-12-25) the make was stopped, the
clone was moved to commit df81633, which changes no stage up to the first
repair pass, and ``make signoff`` ran again; it kept the stages built so
far by their hashes and built the further passes (1,140, 945 and 330 s),
the final database, GDS, views, checks, the late change and both
recorded sign-off runs, and ended with status 0 after 6,618 s:

* efg: SIGNOFF PASS: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record.
* efg_eco: SIGNOFF PASS: 29 passed; not applicable: lock, rebuilt,
  levels, faults, record.

Every figure of both report.json files equals run r21c's but the
simulation time of the rtl check, runs/signoff.csv is the same, and the
final DEF (6_final.def) and the slow SPEF of the fourth pass have the
same MD5 sums as r21c's with the date lines left out. eco.tcl changed 74
instances in both. Release 1.0 is stated on this run (README).

``signoff run --release`` on r22, after the recorded runs:

* efg: SIGNOFF PASS: 29 passed; not applicable: lock, frozen, rebuilt,
  levels, faults.
* efg_eco: SIGNOFF PASS: 30 passed; not applicable: lock, rebuilt,
  levels, faults.

6. Weaknesses seen and not changed
==================================

- The first repair pass buffers every port again (buffer_ports, then
  insert_buffer), on a database whose ports already have their buffers
  from placement: on the r20d final database 55 ports pass through two
  buffers in series, 114 through one (a query of the final database;
  scan_out[0] to scan_out[7] are among the 55). Sign-off's port-buffer and
  port-budget items pass; the extra buffer costs delay on the port paths.
- The repair stages see the slow and fast corners only; the typical
  corner's limits are met by the margin on the slow ones, not checked by
  the flow.
- The estimates of the nets that a pass changes still read long nets
  short; each further pass repairs on the extraction what the one before
  left, which is why the flow has four.
