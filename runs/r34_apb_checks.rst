.. ===========================================================================
.. r34_apb_checks.rst : run r34, the APB reset checks on the design of r33
.. ===========================================================================

======================================================================
Run r34: APB outputs in reset and an access at the release edge
======================================================================

1. Why
======

Two one-line faults of ``rtl/efg_apb.sv`` passed every run of the top
bench at commit 68af2ce:

* line 259, ``apb_pready <= 1'b1`` in place of ``1'b0`` in the reset
  branch, so that ``apb_pready`` is high while ``apb_presetn`` is low. No
  run read the APB outputs during a reset, although the interface document
  (sections 2.1 and 3.2) gives them as 0 there.
* line 227, the ``launch`` of the state that looks at the core's reset
  level a second time removed. A core-side access whose set-up phase is
  sampled at the release edge of the APB reset finds the core's reset
  level not yet synchronized, looks again and must then launch. Without
  the launch it ends after 3 wait states with the response of the last
  access that reached the core, and never reaches the core itself. No run
  set a core-side access up at the release edge: the first access after
  each reset of ``reset_apb`` was a TILE_ADDR read, which the APB side
  serves alone.

The RTL was not changed.

2. The change
=============

Commit 793645f changes only the testbench and its scripts, as given in the
following table.

==============================  ==============================================================
File                            Change
==============================  ==============================================================
``tb/efg_tb.sv``                ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` must be 0 at
                                every falling ``apb_pclk`` edge while ``apb_presetn`` is low,
                                from the end of the first power-up reset on. In the odd trials
                                of ``reset_apb`` the first access, sampled at the release edge,
                                is a STATUS read that must end without PSLVERR after 7 or 8
                                wait states (interface document, section 7.1); in the even ones
                                a TILE_ADDR read that must end with no wait state
``tb/faults.tsv``,              Both faults with the runs that must fail; ``make faults``
``tb/run_faults.py``            builds the bench on a copy of the RTL with each line changed
                                and passes only if every listed run ends with ``BENCH FAIL``.
                                It is part of ``make test``
``tb/run_bench.sh``             ``TB_RTL`` names the RTL folder
``eco/tb.patch``                Made again against the new bench (hunk positions only)
==============================  ==============================================================

The fault runs are given in the following table (``python3
tb/run_faults.py``, with the bench of each commit).

=====================================  =====================  ===============================================
Fault                                  Bench of 68af2ce       Bench of 793645f
=====================================  =====================  ===============================================
Line 259, ``apb_pready`` reset to 1    MISSED, no run fails   CAUGHT by ``clamp``, ``base_rows``,
                                                              ``reset_core``, ``reset_apb``, ``reset_both``
Line 227, no launch after the second   MISSED, no run fails   CAUGHT by ``reset_apb`` (3 wait states at
look                                                          trials 1, 3 and 5)
=====================================  =====================  ===============================================

``tb/run_faults.py`` ended with ``FAULTS FAIL`` on a list that held a
change leaving the line's code as it was (MISSED), a fault at a line that
does not hold the given text and one that names a run not in the bench's
table (both ERROR). On 793645f every run of both benches passes on the
unchanged RTL, the late change's benches pass (``make eco-bench``), and
``.ci/run`` with an empty HOME passed in a clean clone (16 min 24 s).

3. Run r34
==========

Run r34 is ``make final`` in a clone of 68af2ce that started empty, from
20:34:45 to 22:28:19 UTC on 2026-12-27 with status 0 (1 h 53 min 34 s),
and then, in the same clone after a fast-forward to 793645f, ``make
signoff`` from 22:28:42 to 23:21:11 with status 0 (52 min 29 s). The
commit between changes no file that a stage up to the final database
reads, so ``make signoff`` found those stages current by their content
hashes. Both makes were pinned to 14 cores (``taskset -c 0-13``) with
detailed routing and the repair passes at 14 threads. Beside them, on
cores 10 to 14: the bench and fault runs of section 2, sign-off's
function groups and ``.ci/run``.

Between run r33's ``make final`` at bd43214 and 68af2ce only the views
script, the manifest script, the Makefile's view rules and a comment, the
sign-off configurations' bench lists, the testbench, the
cases and documents changed, none of which a stage up to the final
database reads, and every figure came out equal to run r33's: placed setup +0.005 ns
with 56,612 cells (823,010 um2), global route -0.234 ns setup (TNS -0.412)
and +0.031 ns hold with 525 hold buffers, and pass 2 -0.063 ns setup (TNS
-0.128) and +0.050 ns hold, after which pass 3 was skipped. Sign-off's
recorded figures equal runs/r33_signoff.csv line for line, once both are
sorted. The layout picture of run r33 (runs/layout.png) therefore shows
this run's layout too.

Stage times are given in the following table with run r33's. Runs r33 and
r34 ran in different sessions. Every stage took less time in r34 for the
same result, synthesis included (35 s against 70 s), so the machine, not the
flow, made the difference.

======================  ==========  ==========
Stage                   r34         r33
======================  ==========  ==========
Synthesis               35 s        70 s
Global placement        75 s        140 s
Placement               45 s        67 s
Clock tree              157 s       258 s
Global route            569 s       1,155 s
Route                   2,613 s     3,497 s
Pass 1                  1,892 s     2,488 s
Pass 2                  1,341 s     1,874 s
Pass 3 (skipped)        37 s        56 s
``make final``          1 h 54 min  2 h 41 min
``make signoff``        52 min      1 h 11 min
======================  ==========  ==========

The two makes together took 2 h 46 min on this machine. They were two
makes in one clone, not one ``make signoff`` from an empty clone. No scale
to a slower machine was measured for this machine, so the five-hour target
was not judged from this run.

4. Sign-off
===========

The verdicts were the following lines.

::

    SIGNOFF PASS efg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS efg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Both runs took the new bench: bench 16 of 16 items and gatesim 24 of 24
(each of the twelve runs on the synthesized and on the final netlist, from
three random initial states and from all ones), so the APB reset checks
and the access at the release edge pass on the base's netlists as well.
Coverage was 98.3% of lines and 96.2% of branches for the base, 98.3% and
96.3% for the late change, against 97.8% and 95.9% on the bench of run
r33. Mutants: 29 of 30 (96.7%) and 20 of 20 for control in both, with the
survivor 27 of run r33 (tb/README.rst, section 6).

5. Open
=======

* ``signoff run --release`` was not run, so the design of runs r33 and r34
  is not a release; release 1.1 stays commit 9b72bce.
* The items open after run r33 (README, Status) are unchanged: no stage
  changed.
