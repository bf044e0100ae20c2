.. ===========================================================================
.. r07_clock_tree_global_route.rst : first clock tree and global route
.. ===========================================================================

========================================
r07 Clock tree and global route
========================================

1. Run
======

The clock tree and global route stages (``make cts``, ``make
global_route``) were run once on the placed database of run r05, which
holds the RTL before the restructuring of r06. Detailed routing was not
started, because setup at global route was far from met. The figures are
given in the following table (slow corner unless marked).

=======================================  ==================  ==================
Figure                                   Clock tree          Global route
=======================================  ==================  ==================
Setup WNS / TNS                          -0.059 / -0.086 ns  -3.278 / -513.3 ns
Hold WNS, slow                           +0.057 ns           -0.267 ns
Hold WNS, fast (separate session)        -0.144 ns           -0.215 ns
Overflow                                 --                  0
core_clk insertion, least / most         2.28 / 2.84 ns      2.34 / 3.31 ns
Skew at core_clk flip-flops              0.556 ns            0.964 ns
Largest leaf                             7 sinks             7 sinks
SRAM clock lead over the flop mean       0.53 to 0.66 ns     0.37 to 0.82 ns
Run time                                 145 s               93 s
=======================================  ==================  ==================

The fast-corner hold figures come from one-off sessions that read the fast
Liberty alone, not from a flow stage.

2. Diagnosis
============

With the layer adjustments of 0.65, 0.5 and 0.15 the router had not
cleared overflow after 42 extra iterations, and it was stopped. With 0.4,
0.3, 0.15 and 0.15 on Metal2 to Metal5 the overflow cleared. A run without
congestion iterations showed 27,752 overflow, 99.9% of it over the SRAMs
(23,089 on Metal4), because over a macro only the horizontal Metal5 is
free. 695 nets have pins above and below an SRAM band and go round the ends
of the 784 um columns or through the 20 um gap between them. One net of
309 um span carries 1,720 um of route guides, and its load grows from
0.059 pF to 0.303 pF. The worst path is in the displacement unit
(``u_displacement.s1_u[0]_reg`` to ``u_displacement.s2_block[111]_reg``).

3. Next fixes
=============

The floorplan must give the logic north-south routing past the SRAM
columns (a wider gap between the columns, or breaks in them), and each
unit's logic must be kept from straddling an SRAM band. Hold needs a
second repair pass after the constraints are read again, and at the fast
corner. These are not done.
