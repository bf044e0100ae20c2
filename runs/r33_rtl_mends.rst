.. ===========================================================================
.. r33_rtl_mends.rst : runs r32 and r33, the two RTL mends and shift models
.. ===========================================================================

=========================================================================
Runs r32 and r33: writer gate and window fit mended, shift-mode models
=========================================================================

1. Why
======

Two defects were found at the ports in logic that both revisions share.
The writer's move-on rule (specification, section 4.1) computed its row
limit ``base + 32`` in 16 bits, so from a base row of 65,504 on the limit
wrapped to 0 to 31 and no row from 32 on moved on. The fit rule
(specification, section 4.4) compared a lane's word minus one with the
anchor in 7 bits, so a lane in word 0 fitted a window anchored at word
127, where the reference model takes ``a + 1`` as 128. The states stayed
right, since the wrapped read address holds word 0, but the issue trace
and the output cycles differed. Besides, the hand-off Liberty models were
written from the func constraints only, in which ``scan_en`` is 0 and
every ``scan_out`` is constant, so they carried no arc for the scan chains.

2. The changes
==============

The changes are given in the following table.

=======  ================================================================
Commit   Change
=======  ================================================================
4a0478d  ``efg_bitmap_writer``: row limit and its assertion in 17 bits.
         ``efg_issue``: word and row compares of the fit and of the
         descriptors one bit wider
73d84d5  Cases ``high_base`` and ``anchor_wrap`` from the reference model,
         run after ``base_rows`` and ``clamp`` and in the issue
         controller bench
bd43214  Clock tree: a leaf buffer of its own for each flop that the tree
         builder hung on an inner tree net more than 0.2 ns ahead of the
         mean, and buf_16 for a buf_8 parent of leaves more than 0.2 ns
         behind it (section 3)
473b9be  Shift-mode Liberty models of both revisions at every corner
=======  ================================================================

On the RTL before 4a0478d ``base_rows`` failed with 8,193 of 10,240 beats
of ``high_base`` taken and ROWS_DONE at 32 (expected 40), and ``clamp``
with 4,316 words of ``anchor_wrap`` taken a cycle early from word 4 of
band row 6, no word with wrong contents. The issue controller bench failed
``anchor_wrap`` at the queue pop of row 6, start 32, where the RTL issued
six lanes. On 4a0478d both pass, every other run of both benches passes,
and both pass on the late change's patched RTL and on netlists of both
revisions synthesized with the project's script. The mutant figures on
the new testbench were unchanged (28 of 30, 20 of 20).

3. Run r32
==========

Run r32 was ``make final`` in a clone of 4a0478d on this machine, pinned
to 14 cores. The tree stage's report read a register skew of 0.556 ns on
placement estimates, against 0.450 ns for run r30 at the same stage
(sign-off read 0.403 ns on r30). The latencies had two tails:

* 14 flops at 2.27 to 2.36 ns, against a mean of 2.56 ns, each hung by the
  tree builder directly on an inner net of a gated branch (the back
  entries, stage 2, queue head and group registers) beside that net's leaf
  buffers, so one buffer stage short.
* 62 flops at 2.73 to 2.82 ns under two buf_8 tree buffers
  (``clkbuf_6_39_0`` and ``clkbuf_6_36_0``) whose leaves lie up to 390 um
  apart at the north end of the spine.

On a copy of r32's tree database, a leaf buffer for each early flop and
buf_16 for the two parents gave 0.392 ns at the same mean. Commit bd43214
puts that step into cts.tcl; run r32 was stopped in its route stage
(global route: setup -0.150 ns, hold +0.031 ns), and the tree stage of
bd43214 on r32's placement read 0.396 ns with the tree stage's slack
unchanged (+0.052 ns setup, +0.043 ns hold).

4. Run r33
==========

Run r33 is ``make final`` in a clone of bd43214 that started empty, from
07:33:56 to 10:14:53 UTC on 2026-12-27 with status 0, and then, in the same
clone after a fast-forward to 473b9be, ``make signoff`` from 10:15:03 to
11:25:45 with status 0 (1 h 10 min 42 s). The commits between change
only the testbench, the cases, the views script, the Makefile's view rules
and documents, which no stage up to the final database reads, so
``make signoff`` found every stage up to ``6_final.odb`` current by its
content hashes and built only the GDS, the views and the late change, and
ran both sign-off runs. Both makes were pinned to 14 cores
(``taskset -c 0-13``) with detailed routing and the repair passes at 14
threads. Beside them, on the fifteenth core only: ``.ci/run`` in a clean
clone of 73d84d5 (empty HOME; passed, 07:52 to 08:30) and the trials of
the views script on pass 1's database (section 6).

The flow's figures are given in the following table with run r30's. The
placed and tree rows are on placement estimates, the global-route rows the
stage's own estimate, and the others each on their own extraction at
sign-off's corner factors.

===========================  ========================  ========================
Figure                       Run r33                   Run r30
===========================  ========================  ========================
Placed setup WNS             +0.005 ns                 +0.003 ns
Standard cells placed        56,612 (823,010 um2)      56,337 (818,554 um2)
Tree stage register skew     0.396 ns                  0.450 ns
Tree stage, setup / hold     +0.052 / +0.043 ns        +0.063 / +0.039 ns
Global route, setup WNS      -0.234 ns (TNS -0.412)    -0.200 ns (TNS -0.840)
Global route, hold WNS       +0.031 ns                 +0.049 ns
Global route hold buffers    525 + 41                  302 + 1
Routed, setup WNS            -0.228 ns (TNS -1.055)    -0.200 ns (TNS -1.649)
Routed, hold WNS             -0.024 ns                 -0.013 ns
Pass 1, cells changed        208 (rounds: 207, 1, 0)   185 (181, 4, 0)
Pass 1, nets routed again    414                       370
Pass 1, setup / hold WNS     -0.192 / +0.039 ns        +0.039 / +0.050 ns
Pass 1, register skew        0.483 ns                  --
Pass 2, SRAM pins buffered   41 inputs, 5 outputs      59 inputs, 15 outputs
Pass 2, nets routed again    151                       162
Pass 2, setup / hold WNS     -0.063 / +0.050 ns        +0.100 / +0.052 ns
Pass 2, slew / cap misses    0 / 0                     0 / 0
Pass 3                       skipped (56 s)            skipped (44 s)
===========================  ========================  ========================

Stage times are given in the following table, with run r31's.

======================  ==========  ==========
Stage                   r33         r31
======================  ==========  ==========
Synthesis               70 s        57 s
Global placement        140 s       117 s
Placement               67 s        65 s
Clock tree              258 s       201 s
Global route            1,155 s     1,283 s
Route                   3,497 s     2,840 s
Pass 1                  2,488 s     1,265 s
Pass 2                  1,874 s     899 s
Pass 3 (skipped)        56 s        67 s
======================  ==========  ==========

The route stage and both passes spent long stretches on one core. The
first detailed_route call took 2,451 s (r30: 1,977 s). The incremental
route of pass 1 held 44 markers through three "guides tiles" iterations
of about 5.5 min each on one core, and that of pass 2 18 markers through
two of about 7.3 min, before a stubborn-tiles iteration cleared them. Pass 2's markers and 18 of pass
1's lay at x 1,615 to 1,635 um, y 490 to 500 um, just east of the spread
box (x 850 to 1,600 um), and most of the rest of pass 1's at x 1,150 to
1,180 um, y 440 to 460 um, inside it. Global routing put 566 hold buffers
into the design where r30's put 303; the cause was not looked into. Run
r33 was not one make from an empty clone, and its time was not held
against the five-hour target.

Pass 2's own extraction read -0.063 ns of setup at slow, within the 0.08 ns
by which the third pass writes its input through, so pass 3 was skipped as
in r30. The flow's reports count one fanout miss from pass 1 on: the net
from ``delaybuf_16_core_clk`` to two gate balance buffers carries eight
antenna diodes that the route stage added for its 250 um wire, and the
flow's count takes the diodes as loads.

5. Sign-off
===========

``signoff run signoff/efg.toml --record`` ended in SIGNOFF PASS (28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record) and
``signoff run signoff/efg_eco.toml --record`` in SIGNOFF PASS (29 passed,
the frozen check among them; not applicable: lock, rebuilt, levels,
faults, record), with setup +0.072 ns at slow and hold +0.079 ns at fast,
the base's worst paths, and 0 changes to ports, pins, pin order, outline,
clock tree, placement and base layers. Both runs' recorded figures are in runs/r33_signoff.csv
(written by sign-off's --record in the clone). The base's figures are
given in the following table with run r30's.

==========================  ======================  ======================
Figure                      r33 base                r30 base
==========================  ======================  ======================
Setup at slow (func)        +0.072 ns               +0.242 ns
Setup typical / fast        +1.335 / +1.843 ns      +1.328 / +1.842 ns
Hold slow / typical / fast  +0.233 / +0.165 /       +0.189 / +0.139 /
                            +0.079 ns               +0.081 ns
Shift, setup / hold         +19.164 / +0.082 ns     +19.130 / +0.081 ns
Register skew / port skew   0.463 / 0.187 ns        0.403 / 0.175 ns
Clock slew                  115 ps                  126 ps
Cell area                   927,249 um2             914,862 um2
Wire length                 4,925,868 um            5,011,752 um
Power at typical            51.20 mW                50.68 mW
Static IR drop              0.131%                  0.135%
Utilization                 54.0%                   53.7%
Router / DRC markers        0 / 0                   0 / 0
==========================  ======================  ======================

The worst setup path at slow runs from a lane select register
(``macro_select[6]`` of row 0, group 0) to ``lane_pixels[69]``
(runs/r33_worst_paths.txt, with the worst shift path and the worst hold
path at fast). The register skew of 0.463 ns at slow is within the plan's
0.5 ns. It is
larger than r30's 0.403 ns, although the tree stage read 0.396 ns against
r30's 0.450 ns: on the extracted wires the flow's clock report of the
last pass reads the least latency at 2.192 ns against a mean of 2.439 ns
and the largest at 2.676 ns (0.484 ns), where global routing's estimate
had read 2.452 to 2.822 ns around a mean of 2.639 ns (0.369 ns). Which
flops form the early tail on the routed wires was not looked into. Setup
at slow has 0.170 ns less margin than r30's, and sign-off's electrical
items count the eight diodes on ``delaybuf_16_core_clk``'s net as
capacitance, not as fanout (worst fanout 2 there).

The flow's own checks passed on the final database and netlists: the
floorplan check (utilization 54.0%, 110 spare islands of 1,650 cells),
the scan shift through all eight chains and its two broken inputs, the
four-state reset run and its two broken inputs, on both revisions, and
the late change's stop threshold run and its broken inputs. The port
buffer check found 170 ports with one buffer each and 29 of them with a
hold cell ahead of the buffer (r30: 54).

The late change ran as designed on r33's base: island 1, 6.3 um from the
count register, reset net net23696 (8 loads with the spare flop), 18
nets' pins and 20 nets' wires changed, no held net changed, two held nets
freed for the wire check's markers and routed again once, no marker after
the scratch route or the wire check, 357 s.

6. Hand-off views
=================

The views sessions wrote the func and shift models of both revisions at
all three corners, each in a session of its own. Each shift model has a
rising-edge arc at all eight ``scan_out`` bits, which the func models
lack. The sessions' own timing is given in the following table (base;
the late change's equals it to 0.003 ns).

======  =========  ==================  =================
Mode    Corner     Setup WNS           Hold WNS
======  =========  ==================  =================
func    slow       +0.002 ns           +0.108 ns
func    typ        +1.349 ns           +0.121 ns
func    fast       +1.750 ns           +0.050 ns
shift   slow       +18.987 ns          +0.108 ns
shift   typ        +19.296 ns          +0.121 ns
shift   fast       +19.453 ns          +0.050 ns
======  =========  ==================  =================

Before the run, a shift session on pass 1's database of r33 given the func
SDC in place of the shift SDC failed with ``has no clock-to-output arc at
scan_out``, and one given the shift SDC passed. The late change's hand-off
folder lists all six models in its MANIFEST. ``make handoff`` for the base
was not run.

7. Not run or not met
=====================

* ``signoff run --release`` was not run, so r33 is not a release.
* r33 was not one make from an empty clone, and the five-hour target was
  not measured. With its route stage and passes (about 47 min longer than
  r31's) and r31's other stage times, one make would take about 4 h here
  and over six hours on the slower machine.
* The stricter antenna deck was not run on r33's GDS.
* The cause of the 566 hold buffers at global route (r30: 303) and of the
  early tail of register latencies on the routed wires was not looked into.
* The incremental routes of passes 1 and 2 spent about 16 and 15 min on
  one core, mostly on markers just east of the spread box.
