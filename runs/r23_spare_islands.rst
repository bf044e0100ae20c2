.. ===========================================================================
.. r23_spare_islands.rst : run r23, spare islands and the metal-only change
.. ===========================================================================

======================================================
Run r23: spare islands, base re-closed, metal-only ECO
======================================================

1. Islands placed
=================

Run r23 is the first build of release 1.1. It was made on this machine
(15 cores, 47 GB) from an empty build folder, stage by stage, while the
scripts of this section were written, so it is a development run and not
the release run. Synthesis, floorplan and global placement are those of
release 1.0, since no script of theirs changed.

flow/scripts/spares.tcl put 110 islands into the placed database: 60 on
the grid over the spine, 48 on the finer grid (28 in the issue region and
20 in the east half of the output region) and 2 beside the stop logic, at
x = 1,553.8 and 1,593.6 um, y = 434.7 um, 11.3 um from the FIFO count
register. That is 1,650 cells and 21,954 um2 (physical plan, section 9).
The floorplan check on the placed database gave the following.

::

    region issue          1041.0 to  1290.0 um  density  53.3% (limit 55%)  187 of 275 registers inside
    spare islands 110, 1650 cells; farthest spine register 110.8 um from an island (3877 registers); count register 11.3 um from a stop island
    PASS spare islands
    scan flops 5572
    chain lengths 697 696 697 697 696 697 697 697

The first grid put the points half a pitch in from the spine's edges, so
the registers in its corners were up to 128.5 um from an island, and the
check failed. The grid now splits the spine into cells of about the
pitch with a point in the middle of each (farthest 111 um by geometry),
which also brought the count from 112 to 110 islands.

Two further traps of the first trials are in the flow now. global_connect
skips a dont_touch cell (ODB-0383), so the spares are joined to the
supplies before they are set dont_touch. A dont_touch spare flop stopped
the buffering of ``scan_en`` at its port (RSZ-0085) and a hold buffer on
the scan link into it (ODB-1211, RSZ-3006), so the flops stay free and the
spare check holds them.

The structure and equivalence items of sign-off, run on the placed
netlist with the islands (``signoff run`` with --only structure,equiv on a
copy of the configuration that names 3_2_place.odb), passed: 6 of 6
equivalence items, with the 110 spare flops unobservable in functional
mode.

2. Routing and a spare check that fired
=======================================

Detailed routing at 14 threads took 2,759 s (6,577 s at 8 threads in run
r22), with 0 violations and 0 antenna violations after three rounds of
diodes. The first route ended in the spare check: repair_antennas had
left spare_90_flop PLACED instead of FIRM beside a new diode, though the
flop had not moved. The check ran before the database was written, so
that route was lost. repair_antennas is now called through
repair_antennas_fixed (flow/scripts/antennas.tcl), which gives every fixed
cell that the call left in place its status back (1, 4 and 0 cells in the
three rounds of the second route). A database that fails the check is now
kept under another name.

3. Ports buffered twice
=======================

The first repair pass on the routed wires put a second buffer in front
of 82 ports of the routed database. It counted a port as unbuffered
unless its net met exactly one sg13g2_buf cell. Hold repair at the clock
tree stage had sized 80 input port buffers (``apb_pwdata`` and others) to
sg13g2_dlygate4sd3_1, and the two clock ports feed their tree's root
buffers. Release 1.0 also called buffer_ports there, which put a buffer
on 55 ports. The pass now counts delay cells as the port's cell, skips
antenna diodes and the clock ports, and no longer calls buffer_ports.
That pass was stopped and run again with the fix, and buffered no port.

final.tcl now fails on a port that meets anything but one buffer or delay
cell, or whose buffer drives a second buffer within 20 um
(flow/scripts/port_buffers.tcl). On the routed database it finds 170
ports with one cell each. 54 of them have a hold delay cell at the pin
ahead of the port buffer, which hold repair put on the port net. Those
are counted and reported, not failed.

4. Timing the changed nets as routed
====================================

The repair passes time the nets that they change on placement estimates.
Timing them on global routes instead was tried on a small routed block
(the flow's gcd example): with the estimator's source set to
detailed_routing or global_routing after the extraction was read,
repair_design stopped with RSZ-0074 (no tree from the global routes for
an unchanged net), with and without a fresh global route ahead of it.

The estimates themselves were compared with the kit-rule extraction of
the routed database of run r23 (15,117 signal nets of 50 um or more in
bounding box). By the sum over each length class the extraction reads
1.01 to 1.13 times the estimate, and the median net 1.00 to 1.06 times,
as given in the following table. So the estimates do not read long nets
short as such. The first repair pass then legalized 246 new and resized
cells, 1,672 um in all and up to 68.8 um, after it had timed their nets on
the places that repair gave them.

===============  =====  ==============  ==============  ==========
Bounding box     Nets   Estimate (pF)   Extracted (pF)  Ratio
===============  =====  ==============  ==============  ==========
50 to 100 um     4,633  0.0144          0.0146          1.013
100 to 200 um    3,454  0.0285          0.0300          1.053
200 to 400 um    2,926  0.0486          0.0532          1.096
400 to 800 um    2,762  0.0667          0.0754          1.130
800 to 1,600 um  1,268  0.1411          0.1446          1.025
over 1,600 um    74     0.3274          0.3151          0.962
===============  =====  ==============  ==============  ==========

5. Repair passes on the routed wires
====================================

The four passes gave the flow's figures in the following table, each on
its own extraction at sign-off's corner factors. The fanout count of the
flow includes antenna diodes, which sign-off leaves aside.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 Routed      Pass 1      Pass 2      Pass 3      Pass 4
=====================  ==========  ==========  ==========  ==========  ==========
Setup WNS              -0.688 ns   -0.315 ns   -0.079 ns   +0.017 ns   -0.009 ns
Setup TNS              -35.702 ns  -4.238 ns   -0.153 ns   0.000 ns    -0.009 ns
Hold WNS               -0.052 ns   +0.047 ns   +0.051 ns   +0.053 ns   +0.053 ns
Slew misses            47          22          16          0           0
Capacitance misses     14          6           1           1           0
Fanout misses          27          5           3           2           1
Nets routed again      --          580         225         199         30
Time (14 threads)      2,759 s     3,116 s     2,294 s     886 s       496 s
=====================  ==========  ==========  ==========  ==========  ==========

Against release 1.0, the routed database starts better (-0.688 against
-1.210 ns in run r20d), and the first pass ends at -0.315 against
-0.770 ns. The third pass buffered 74 SRAM inputs on 53 nets over
MACRO_PIN_SLEW and 11 SRAM outputs over MACRO_PIN_CAP, and found no buffer
or inverter over its capacitance limit to size. It left the output
A_DOUT[22] of u_tile_store.set0 at 0.08 pF against the SRAM's 0.064 pF,
behind a repeater (wire26279) that its own design repair had added.
Commit ecceac3 took the final database from the third pass, which would
have left that miss to sign-off, and commit 0f44c07 restored the fourth
pass before the final stage ran. The fourth pass buffered 4 SRAM inputs
and 3 SRAM outputs beside the pin and left no slew or capacitance miss.
Its one fanout miss is a net with antenna diodes.

The passes did not get faster with 14 threads: the first took 3,116 s
against 3,188 s at 8 threads in run r22, and the second 2,294 s against
1,140 s. Most of each pass is the detailed router's runs over the whole
die for a few hundred changed nets, which the threads do not shorten.

6. Base sign-off
================

``make signoff`` then built the final database (60,238 netlist
instances), GDS, the three corners' views side by side, the floorplan
check on the final database and the gate-level simulations of the final
netlist (scan shift and four-state reset, each with its broken inputs),
all passing. The port check of final.tcl found one cell at each of the
170 ports, 54 of them hold delay cells ahead of the port buffer. The
chains are 696 or 697 flops long. ``signoff run signoff/efg.toml
--record`` gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable). Its figures are in section 9, and its worst
paths in r23_worst_paths.txt.

7. Late change
==============

flow/scripts/eco.tcl on the base's final database took 335 s. It chose
island 1, one of the two stop islands, 12.8 um from the count register
(centre of its five flops to the centre of the island, x plus y; design
review DR-18), and used its flop and seven of its gates, as given in the
following excerpt of its summary.

::

    Cells used           spare_1_flop (stopped), spare_1_aoi0 spare_1_inv0 spare_1_inv1 spare_1_nand0 spare_1_nand1 spare_1_nor0 spare_1_nor1
    Stop net             _006456_, now driven by spare_1_inv1
    Old term free < 6    spare_1_free_below_6, from _084320_ (sg13g2_a221oi_1), the one cut
    Reset net            net23862, 7 loads with the flop (of 5 candidates)
    Logic                64 states of count and stopped give the stop rule
    Instances changed    0
    Nets, pins changed   18 (highest load count 8, limit 8)
    Nets, wires changed  18
    Held nets changed    0
    Router markers       0 in the die after the scratch route, none on changed nets
    Antenna violations   0 nets, 0 in the base, new: none
    Spare diode          not used

The stop path kept 0.823 ns of setup slack at slow on placement
parasitics, against 1.088 ns through the old root gate in the base, so it
used 0.265 ns of the 0.5 ns that the architecture budgets (section 13.2).
In the late change's sign-off the stop path from ``fifo_count[1]_reg``
through ``_084320_``, ``spare_1_aoi0`` and ``spare_1_inv1`` to
``issued[7]_reg`` keeps +0.209 ns at slow (its worst setup path overall
keeps +0.161 ns). The base's report lists no stop path among its worst,
so the base's figure for it is not known from sign-off.

The late change's own scan chain list, traced from its database, equals
the base's: ``spare_1_flop`` stands at place 614 of 696 in chain 1 under
its own name (DR-15). Its scan shift, four-state reset and stop threshold
simulations passed, each with its broken inputs failing
(``THRESHOLD PASS``, ``THRESHOLD NEGATIVE PASS``). ``signoff run
signoff/efg_eco.toml --record``, with base_layers, placement, clock tree,
pins, pin order and outline frozen against the base and no cell
excepted, gave SIGNOFF PASS (30 checks passed; rebuilt, levels, faults
and record not applicable). Its frozen check found 0 changes in each
item, and its figures give 0 cells added, removed, resized or moved and
18 nets rerouted.

The two checks of the script that a metal-only change needs were each run
once on a deliberate bad change, in build folders of their own, and each
failed the script (make exit status 2), as given in the following table.

=====================  ============================================  ====================================================
Switch                 Bad change                                    Script's failure
=====================  ============================================  ====================================================
ECO_NEGATIVE=held      the flop's scan-enable net, a held net,       ``wires of 1 held nets changed: net27023``
                       routed with the changed nets
ECO_NEGATIVE=antenna   a 1 mm Metal1 stub on the flop's Q net,       ``new antenna violations on scan_spare_1_flop_Q``
                       which feeds ``spare_1_aoi0/A1``
=====================  ============================================  ====================================================

8. Stage times
==============

The stage times of run r23 on this machine (15 cores, 47 GB) are given in
the following table with those of run r22 on the same machine. The stages
of r23 ran in several make runs, so the times are those of each stage's
last run. The placement stage ran beside another job.

==============================  ==============  ==============
Stage                           Run r23         Run r22
==============================  ==============  ==============
Synthesis                       52 s            60 s
Global placement                116 s           122 s
Placement with the islands      233 s           --
Clock tree                      186 s           195 s
Global route                    791 s           632 s
Detailed route                  2,759 s (14)    6,577 s (8)
First repair pass               3,116 s (14)    3,188 s (8)
Second, third and fourth pass   2,294, 886 and  1,140, 945 and
                                496 s (14)      330 s (8)
Final database                  12 s            --
GDS and views, side by side     84 s            --
Base sign-off run (6 jobs)      57 min          --
==============================  ==============  ==============

Up to the end of the fourth pass, r23 took 3 h 3 min against 3 h 42 min
for r22. Detailed routing at 14 threads saved 3,818 s, and the second pass
took 1,154 s longer. The repair passes, whose detailed routing reruns over
the whole die for a few hundred nets, did not get shorter with more
threads. Scaled by the 1.66 of the slower machine (10,923 s against
6,577 s for the same routing at 8 threads), the whole ``make signoff``
would take about six and a half hours there, so the target of about five
hours is not met.

9. Against release 1.0
======================

The sign-off figures of run r23 and of release 1.0 (run r21c) are given in
the following table (runs/signoff.csv).

==========================  ==============  ==============  ==============  ==============
Figure                      Base r21c       Base r23        Late r21c       Late r23
==========================  ==============  ==============  ==============  ==============
Setup slack at slow         +0.088 ns       +0.162 ns       +0.088 ns       +0.161 ns
Hold slack at fast          +0.032 ns       +0.078 ns       +0.032 ns       +0.078 ns
Cell area                   891,130 um2     914,109 um2     891,255 um2     914,109 um2
Netlist instances           58,620          60,238          58,629          60,238
Scan chain lengths          682, 683        696, 697        682, 683        696, 697
Power at typical            49.3 mW         50.7 mW         49.3 mW         50.7 mW
Wire length                 4,809,920 um    4,845,143 um    4,810,230 um    4,845,293 um
==========================  ==============  ==============  ==============  ==============

The islands add 21,954 um2 of cells, and the rest of the growth in cell
area comes from the repair passes. Setup and hold at sign-off are better
than in release 1.0.

10. Not run or not met
======================

The release run, one uninterrupted ``make signoff`` from an empty
checkout followed by ``signoff run --release`` on both revisions, was not
made. Neither ``--release`` run was made on r23. The ``make test`` target
and ``.ci/run`` were not run in this session before landing. The target of
about five hours for ``make signoff`` on the slower machine is not met
(section 8). The stricter antenna deck for the nets into the SRAMs was not
run.
