.. ===========================================================================
.. README.rst : late change of the issue stop
.. ===========================================================================

================================
efg Late Change (``efg_eco``)
================================

1. Change
=========

In the late-change revision issue still stops when fewer than six of the
16 FIFO entries are free, but once stopped it resumes only when eight are
free (specification, section 8). ``efg_issue_stop`` computes

::

    stop = (free < 6) or (stopped and free < 8)

combinationally from the registered FIFO count. One new flip-flop holds
the stop of the last cycle and nothing else. The stop is never taken from
the flop, so it is never a cycle late, and the bound of six words issued or
in flight at six free entries (specification, section 4.5) still holds. The
ports of ``efg_issue_stop`` and of ``efg`` are unchanged.

The decision in each state is given in the following table.

=============  ==================  ==================
Free entries   Running last cycle  Stopped last cycle
=============  ==================  ==================
0 to 5         stop                stop
6 and 7        issue               stop
8 to 16        issue               issue
=============  ==================  ==================

The new register is given in the following table.

================================  ========  ===================  =====
Register                          Clock     Reset                Value
================================  ========  ===================  =====
``u_issue.u_issue_stop.stopped``  core_clk  core reset, low      0
================================  ========  ===================  =====

At the ports only the cycles at which words are taken can change, and only
where the FIFO runs empty after a stop, because a stopped FIFO that holds
eight or more words covers the six cycles from a resume to the next push.

2. Patches
==========

The base RTL and scripts stay as they are, so that make still rebuilds the
base database. The late change is held in three patches, applied with
``patch -p1`` from the repository root, as listed in the following table.

=================  ===================================  =========================================
Patch              Files                                Change
=================  ===================================  =========================================
``rtl.patch``      ``rtl/efg_issue_stop.sv``            Stop rule and the ``stopped`` flip-flop
``model.patch``    ``model/efg_model.py``               Late-change rule by default
                                                        (``--base-rule`` for the base), and
                                                        ready mode 3: ``mf_ready`` low in up to
                                                        eight windows
``tb.patch``       ``tb/efg_tb.sv``,                    Case ``hysteresis``, ready mode 3,
                   ``tb/efg_issue_tb.sv``,              ``+case_dir=``, the stop rule check and
                   ``tb/run_issue_bench.sh``,           ``+levels`` in the unit bench, two unit
                   ``tests/gen_cases.py``,              runs, and both READMEs
                   ``tests/gen_issue_cases.py``,
                   ``tb/README.rst``,
                   ``tests/README.rst``
=================  ===================================  =========================================

The patches are applied with no fuzz, so one whose context has moved fails
instead of landing in the wrong place, and must then be made again against
the current files.

3. Build
========

``eco/eco.mk`` is included by the Makefile. Its targets are listed in the
following table.

=============  ==============================================================
Target         Action
=============  ==============================================================
``eco-copy``   Copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
               ``design.json`` to ``$(BUILD_ECO)/src``, applies the patches
               and stops at the first that fails, generates every case again
               with the patched model, and points the copy's
               ``design.json`` at the copy
``eco-bench``  ``eco-copy``, then ``tb/run_bench.sh`` and
               ``tb/run_issue_bench.sh`` in the copy
=============  ==============================================================

``BUILD_ECO`` is ``build/efg_eco`` unless it is set. Sign-off runs both
benches from the project root, so the copy's ``design.json`` names the
copy's files from there, and every run takes ``+case_dir=`` to read the
copy's case files. The configuration ``signoff/efg_eco.toml`` takes the
same folder from its variable ``eco`` and reads the ECO netlist
(``1_synth.v``), database and GDS beside ``src/``. Another folder is given
with ``-D eco=FOLDER``.

4. Layout change
================

The late change is made by ``flow/scripts/eco.tcl`` (``make eco``) on the
base's final database, on the spare cells that the base carries
(architecture, section 13). It changes connections and wires only. No cell
is added, removed, moved, renamed or resized, and the fill stays as built,
so both revisions share every base layer. ``final.tcl`` then writes the
revision's final database and netlists, and its spare check compares the
cells with the base's list but not their inputs.

4.1 Connections
---------------

The register ``stopped`` is the spare flop of the island nearest the FIFO
count register and keeps its name (``spare_<n>_flop``), because the frozen
check matches cells by name. Its clock leaf and scan link stay as built.
Its D takes the new stop, and its RESET_B the core reset net of a count
register, or of a sibling reset buffer, with room under the fanout limit
of 8. Where all of those are full (run r30), it takes the net of the count
registers' reset buffer tree, below the last buffer ahead of the reset's
source, whose nearest pin stands closest to the flop among those with
room.
The old stop logic is cut once. The stop net is taken off the old root
gate, whose output then drives a new net ``spare_<n>_free_below_6`` that
carries free < 6, and every other old gate stays connected.

Because free < 6 holds at a count of 16, the rule reduces to

::

    stop = (free < 6) or (stopped and 9 <= count <= 15)

The island's gates are connected as given in the following table, in
which c[k] is the Q net of ``fifo_count[k]_reg``.

=========  ===============================  ==========================
Gate       Inputs                           Output
=========  ===============================  ==========================
``nor0``   c[1], c[0]                       not (c[1] or c[0])
``inv0``   c[2]                             not c[2]
``nand0``  ``inv0``, ``nor0``               c[2] or c[1] or c[0]
``nand1``  c[3], ``nand0``                  not (c[3] and ``nand0``)
``nor1``   ``nand1``, c[4]                  9 <= count <= 15
``aoi0``   stopped, ``nor1``, free < 6      not stop
``inv1``   ``aoi0``                         stop, on the stop net
=========  ===============================  ==========================

The term count >= 9, written c[4] or (c[3] and (c[2] or c[1] or c[0])),
does not serve. The RTL counts free entries in five bits, so counts of 17
to 31 wrap to large free counts and stop nothing, while that term stops at
them once stopped. Those counts cannot occur, but an equivalence check
that pairs the registers sees them. The script evaluates the connected
gates by their Liberty functions for all 32 counts in both states, at the
stop net, at the buffered stop net and at the flop's D, and fails on any
state that breaks the rule. Every other input of the island stays on its
ties, and the gates used and the tie nets keep dont_touch.

4.2 Routing
-----------

Only the nets whose pins changed are routed, tie nets that lost loads
among them, and every other wire is held as built (design review, DR-16).
The patched database is written as a DEF, which a scratch OpenROAD
session reads. There every other signal net becomes special, with each
segment and via of its wire as a special box of shape COREWIRE, which the
detailed router keeps as drawn. A box of shape NONE it extends by half its
width at each end, which showed as spacing markers against the held
wires. global_route and detailed_route then route the changed nets, and
their routing statements are read from the scratch session's DEF and
encoded into the patched database as the DEF reader encodes them, because
read_def -incremental reads no NETS section. Where the scratch route
leaves a marker on a changed net, the held signal nets that the marker
names with it (never a clock, supply, special or dont_touch net) are
freed: they join the routed nets, keep their pins, and the route runs
again, at most ECO_FREE_ROUNDS (2) times. The router cannot move a held
wire, and in run r29 two Metal2 shorts against a held wire beside the
stop net's root gate stopped the change. A marker on a changed net left
after that fails the change. The reports list freed nets as held and
freed, and the held-wire check leaves them out.

Antenna ratios on the changed nets are met by the router's choice of
layers. If one changed net breaks a ratio, the island's diode is moved
onto it from its tie net and both nets are routed again.

4.3 Checks
----------

The checks of the script are given in the following table. Each fails the
script. ECO_NEGATIVE makes the deliberate bad change in the last column.

=================  ===========================================  ==============================
Check              Fails on                                     ``ECO_NEGATIVE``
=================  ===========================================  ==============================
Instances          An instance whose name, master, location,    ``instance``: ``buf0`` moved
                   orientation or status differs from the       one site
                   base, fill included
Logic              A state of count and stopped that breaks     ``logic``: the term count >= 9
                   the rule                                     above, through ``mux0``
Fanout             A changed net over MAX_FANOUT loads
Held wires         A net outside the changed ones whose         ``held``: the spare flop's scan
                   encoded wire differs from the base's         enable net routed as well
Antennas           A net with a violation that the base's       ``antenna``: a dangling 1 mm
                   check_antennas did not report                Metal1 wire on a gate pin
Router markers     A marker on a changed net
Checker markers    A check_drc marker on a changed net that is
                   left after ECO_CHECK_ROUNDS routes again,
                   each after freeing the held nets that the
                   markers name or, where they name none, with
                   blockages (``ECO_CHECK_ROUNDS=0`` stops at
                   the first marker)
Clock, scan,       A change to the tree's cells or sinks, to
outline            the scan chains, or to die, core or pins
=================  ===========================================  ==============================

A deliberate change is run into a folder of its own, for example
``make eco BUILD_ECO=build/efg_eco_held ECO_NEGATIVE=held``, since the
script writes its reports before it fails.

The checker's stop was run once, on the base of run r26, which holds a
real Metal2 spacing (M2.b) between the held net ``_000046_`` and the new
wire of ``fifo_count[2]`` that the scratch route does not see: eco.tcl
through ``make run-script`` with ``ECO_CHECK_ROUNDS=0`` found that one
marker in its first check (``eco_check_0.rpt``: Metal Spacing, 1607.90
to 1608.10 um by 451.645 to 451.77 um, on Metal2) and stopped with
status 2 ("1 checker markers on changed nets after 0 routes with
blockages"). With the setting's value of 3, the same base needed one
route with the marker's blockage and then checked clean (run r26 record,
section 4).

Freeing held nets was run on two bases, outside the flow through ``make
run-script``. On run r29's base the scratch route left two Metal2 shorts
between the stop net and the held net ``_018825_``; freed, it routed
clean, and the change ended with 19 nets' wires changed and no marker.
On run r30's base the reset nets of the count registers were full (the
reset buffer tree gave ``net23742``, 86.2 um from the flop), the scratch
route freed one held net, and the wire check freed five more over three
routes and turned one marker into a blockage; the change ended with 22
nets' wires changed and no marker. ``ECO_NEGATIVE=held`` on r29's base
still stopped the script on the scan enable's wire ("wires of 1 held nets
changed: net27336"), after freeing one held net that its scratch route's
markers named (runs/r30_south_spread.rst, sections 7 and 10).

4.4 Reports
-----------

The reports in ``$(BUILD_ECO)/reports`` are given in the following table.
The scratch session's DEFs, router report and log stand in
``$(BUILD_ECO)/eco_route``.

=========================  ====================================================
Report                     Content
=========================  ====================================================
``eco_summary.txt``        Island and its distance from the count register
                           (design review, DR-18), cells used, instances
                           changed, nets with changed pins and wires, held
                           nets changed, router markers, antenna nets
``eco_changes.txt``        Pins taken off and put on each changed net, and the
                           nets with changed wires
``eco_timing.txt``         Worst slack at slow and fast on placement
                           parasitics, base against change, through the stop
                           driver, through the spare gates and into the flop
``scan_chains.txt``        Scan chains traced from the database, one line a
                           chain, for ``tb/gate/scan_shift.py``
``eco_base_antennas.txt``  check_antennas on the base and on the change
``eco_antennas.txt``
=========================  ====================================================

4.5 Trials
----------

The routing procedures were tried on the OpenROAD flow's gcd example for
IHP SG13G2 (1,908 instances, 430 nets), with one gate input moved onto a
nearby net. The two changed nets were routed in 8 s on one thread with no
router marker, the other 428 wires stayed as they were, no instance
changed, and check_antennas found no violation before or after. Routing a
third net along with them, as ``ECO_NEGATIVE=held`` does, showed as one
held net changed. Every wire of that example, encoded again from its DEF,
gave the router's own encoding for all 430 nets. A dangling 1 mm Metal1
wire on a NAND2 input gave an antenna ratio of 662 against 200.

The script was tried on the placed database of the base with its islands
(3_2_place.odb, 56,623 instances, no wires yet), on one thread. It took
island 1, 14.2 um from the count register, changed the pins of 18 nets
with at most 8 loads on any, changed no instance, and all 64 states gave
the rule. The scan chains it traced equal the base's list, and
``spares_check final`` with ``SPARE_CONNECTIONS=0`` passed on its output.
With routing, from a copy of the script that leaves out the check of the
base's antennas (the placed database has no wires to check), the scratch
session routed the 18 nets in 51 s with no router marker. The reset net
then broke an antenna ratio, the island's diode was moved onto it, and
after the second route check_antennas found no violation. 17 nets had
changed wires and no other net, and the run took 180 s. The deliberate bad
changes failed as given in the following table.

==================  ==========================================================
``ECO_NEGATIVE``    Failure
==================  ==========================================================
``logic``           45 states break the rule, the first at a count of 17
                    while stopped
``instance``        ``spare_1_buf0`` moved by 0.48 um and no longer FIRM
``held``            The wire of ``net27023``, the spare flop's scan enable,
                    changed
``antenna``         New antenna violations on ``scan_spare_1_flop_Q``, which
                    carries the dangling wire, and on the reset net, whose
                    diode this switch leaves out
MAX_FANOUT=7        ``fifo_count[2]`` has 8 loads
==================  ==========================================================

5. Tests
========

5.1 Runs
--------

The runs that cover the late change are given in the following table. The
top bench compares every word and the cycle at which it is taken with the
patched model. The unit bench compares every cycle of ``efg_issue`` with
the model's trace.

=====  ================================================  ==============  ==================================
Bench  Run                                               ``mf_ready``    Checks
=====  ================================================  ==============  ==================================
Top    ``+test=backpressure``                            Low in windows  Words and cycles of case
                                                                         ``backpressure``, then of case
                                                                         ``hysteresis``
Top    ``+test=backpressure +case=backpressure_toggle``  Pseudo-random   Words and cycles
Unit   ``+case=hysteresis +levels``                      Low in windows  Trace, stop rule, levels, resume
Unit   ``+case=backpressure_toggle +levels``             Pseudo-random   Trace, stop rule, levels, resume
=====  ================================================  ==============  ==================================

Case ``hysteresis`` holds ``mf_ready`` low in eight windows, with one
cycle high for each word to be popped between them. On tile rows 0 and 1,
which issue a word every cycle, the FIFO fills exactly, and pops leave 5,
6, 7 and 8 entries free, each after 24 idle cycles, then 7 and 8 straight
from a full FIFO. On the steep tiles of tile row 2 the FIFO is left at 6
free for 24 cycles and then drains, and runs empty, so the resume level
shows at the port.

The unit bench applies the stop rule to the driven FIFO count with its own
stopped state and fails any cycle that issues lanes while the rule stops.
With ``+levels`` it also counts the band's cycles at each free level in
each state, and the resumes at exactly 8 free after at least 20 stopped
cycles without a push, and fails if any count is 0. The counts on the
patched RTL are given in the following table.

=========================  ===============  ===============  =======
Run                        Running at       Stopped at       Resumes
                           5, 6, 7, 8 free  5, 6, 7, 8 free
=========================  ===============  ===============  =======
``hysteresis``             3, 4, 4, 8       28, 51, 51, 3    3
``backpressure_toggle``    94, 175, 191,    263, 169, 183,   2
                           311              94
=========================  ===============  ===============  =======

The output FIFO's own assertions (no more than 16 words, no push into a
full store) are checked in every run of the top bench, since Verilator
checks assertions unless told not to.

5.2 Failing inputs
------------------

Each check was run once on an input that must fail it, with the results in
the following table.

======================  ============================================================
Input                   Result
======================  ============================================================
Base RTL                With the patched benches, model and cases. Top:
                        ``backpressure`` fails (5,044 words of case ``backpressure``
                        and 1,919 of case ``hysteresis`` at a wrong cycle), and
                        ``backpressure_toggle`` fails. Unit: ``backpressure``,
                        ``hysteresis`` and ``backpressure_toggle`` fail at the first
                        issue at 6 or 7 free. Every other run passes.
Base RTL, base cases    With the patched unit bench: ``issued while stopped`` at
                        cycle 7440 of ``backpressure``, where trace and RTL agree
Stop a cycle late       Stop taken from the flip-flop: ``a_no_overflow`` fails in
                        case ``hysteresis``, ``backpressure_toggle`` and
                        ``reset_core``
No backpressure         ``+case=workload +levels`` fails with every count 0
======================  ============================================================

6. Figures
==========

The bench figures of both revisions are given in the following table. The
base figures come from ``tb/run_bench.sh`` on the base RTL, the others from
``make -f eco/eco.mk eco-bench`` and from sign-off's bench check on the
patched copy. Their runs keep ``mf_ready`` high, so the late change leaves
them as they were.

==============================  ===============  =====  ===========  =====
Figure                          Run              Base   Late change  Bound
==============================  ===============  =====  ===========  =====
``row_overhead_pct``            workload         0.28   0.28         10
``conflict_free_extra_cycles``  conflict_free    0      0            0
``first_state_cycles``          latency          12     12           15
==============================  ===============  =====  ===========  =====

The cycle of the last word in the cases with backpressure is given in the
following table, from the model under each rule. The benches confirm the
late-change column on the patched RTL and, for the first two cases, the
base column on the base RTL.

=======================  ======  ===========
Case                     Base    Late change
=======================  ======  ===========
``backpressure``         12,981  12,983
``backpressure_toggle``  14,011  14,013
``hysteresis``           15,963  15,971
=======================  ======  ===========

7. Sign-off
===========

``signoff run signoff/efg_eco.toml --only lock,design,bench`` passes on the
patched copy (lock 2, design 14 and bench 16 items), and ``--only
coverage,mutants`` passes with 97.9% of lines, 95.9% of branches, 29 of 30
mutants over all modules and 20 of 20 in control logic. The mutant that
holds bit 2 of the free count at 0 in ``efg_issue_stop`` is caught by
``+test=backpressure``.

The ``[frozen]`` table compares the ECO database with the base database
and keeps its ports, pins, pin order, outline, clock tree, placement and
base layers, with no cell excepted, because the change adds, removes and
moves no cell and leaves the fill as built. The register ``stopped`` keeps
the spare flop's name (design review, DR-15), so placement and the clock
tree find it where the base put it. The table has not been run yet,
because no routed base with spare islands exists yet.

Without ``-D eco=``, the configuration reads ``build/efg_eco/src``, which
``make -f eco/eco.mk eco-copy`` (or the Makefile's own target) writes.
