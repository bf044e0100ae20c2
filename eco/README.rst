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

4. Tests
========

4.1 Runs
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

4.2 Failing inputs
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

5. Figures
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

6. Sign-off
===========

``signoff run signoff/efg_eco.toml --only lock,design,bench`` passes on the
patched copy (lock 2, design 14 and bench 16 items), and ``--only
coverage,mutants`` passes with 97.9% of lines, 95.9% of branches, 29 of 30
mutants over all modules and 20 of 20 in control logic. The mutant that
holds bit 2 of the free count at 0 in ``efg_issue_stop`` is caught by
``+test=backpressure``.

The ``[frozen]`` table compares the ECO database with the base database
and keeps its ports, pins, pin order, outline, clock tree and placement,
which holds the macros. The new flip-flop is excepted. The table was tried
on a copy of the base database with one flip-flop of that name added by
hand on a ``core_clk`` leaf. ``--only frozen`` passed with
``cells_added=1``, and failed on ``clock_tree`` with the exception taken
out. A start cell that the change script removes or moves also fails
placement, and must then be added to ``except`` with its reason. The other
checks of the netlist and layout were not run, because no ECO database
exists yet.

Without ``-D eco=``, the configuration reads ``build/efg_eco/src``, which
``make -f eco/eco.mk eco-copy`` (or the Makefile's own target) writes.
