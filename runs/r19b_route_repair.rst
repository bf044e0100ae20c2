.. ===========================================================================
.. r19b_route_repair.rst : repair on the routed wires of run r19
.. ===========================================================================

==============================================
r19b Repair on the routed wires
==============================================

1. Cause
========

The first sign-off of the spine (run r17, routed with the scripts of commit
e777e2f) failed setup at slow by 1.09 ns, hold by 0.20 ns on the write data
into the SRAMs, slew, capacitance and fanout limits on long nets, and found
100 ports without a buffer of their own. All of these were repaired on
estimated parasitics, which read lower than sign-off's extraction. A stage
between detailed routing and the final database (route_repair.tcl) was
written to repair them on extracted parasitics.

2. Stage
========

The stage reads the kit-rule extraction of the routed database (the kit's
OpenRCX rules and cut resistances, as sign-off uses), buffers every port,
repairs design, setup and hold at both corners, legalizes only new and
resized cells, routes the changed nets again, repeats antenna repair and
places fill. Its figures on run r19 are given in the following table, from
its own reports.

===============================  ================  ===================
Figure                           Before            After repair
===============================  ================  ===================
Setup WNS (extracted)            -1.289 ns         +0.025 ns
Setup TNS                        -46.6 ns          0.0 ns
Hold WNS                         -0.169 ns         +0.050 ns
Slew, capacitance, fanout        27, 21, 14 pins   (not measured)
Port buffers                     --                47 by insert_buffer
                                                   after buffer_ports
Cells                            --                112 buffers, 13 and 56
                                                   resized, 131 hold
                                                   buffers
===============================  ================  ===================

3. Failures
===========

The first two tries stopped in the detailed router with::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2267.52, 890.51)
  end=(2268, 912.66), layer Metal2 on net net6531

on 39 nets, mostly at SRAM pins and ports. The net named had not been
changed. Extraction in the same session had reordered every wire it read
into paths with short wrong-way jogs, which the router reads back as
slanted segments. Extraction now runs in extract.tcl, a session that keeps
only its SPEF. The incremental global route also put back the old wire of
each changed net, spliced at the new cells, so changed nets now lose their
wires after it. The third try routed without that error.

The detailed routing of the 1,201 changed nets then went from 8,451
violations to 9 in 13 iterations and stayed between 9 and 28 up to the
21st, about 35 minutes in, while every iteration searched the whole die.
It was stopped there, since the remaining iterations and the antenna rounds
after them would not have ended in time for a sign-off run of both
revisions in this pass. The violations were not read, because the router
writes its report only at the end.

4. Result
=========

The stage stays in the repository as ``make route_repair``, and the final
database is written from the routed checkpoint (FINAL_SOURCE). The misses
that it would have repaired stand in signoff/pending. A next pass should
read the router's markers after a bounded run of the stage, find why nine
violations resist, and bring the repair before detailed routing where the
estimated parasitics allow it (a calibration of the layer parasitics of the
flow against the kit's extraction).

5. Cause of the stall
=====================

A copy of the stage bounded to 16 iterations, at four threads on the same
database, wrote the router's markers after each iteration. It ended at 14
violations, 11 of them at four cells that repair had resized from
sg13g2_nor4_1 to nor4_2 in the lane region. The stage had locked every
cell that existed before repair, resized ones included, so each of these
grew in place 1.92 um over its neighbour, and the router cannot clear
shorts between overlapping pins (Metal1, Metal2 and Via1). A check of the
placement before routing found seven such overlaps (DPL-0033). The other
three markers were Metal4 shorts at the grid's via stacks, which did not
come back in the next run.

The stage now locks only cells whose place and master are unchanged,
clears the placement padding after legalizing (with it still set, the
routed placement fails the padding check on 413 cells) and checks the
placement before routing. The results are given in the following table.

=============================  ================  ================
Figure                         Bounded, before   After the fix
=============================  ================  ================
Overlapping cells              7                 0
Nets routed again              1,244             1,221
Violations, first to last      8,819 to 14       8,783 to 0
Iterations                     16 (bounded)      15
Routing time (4 threads)       50 min            48 min
=============================  ================  ================

The first antenna round after it found 37 nets and was stopped at 18
violations, 71 minutes into the stage, so its end (fill, extraction and
timing) was not reached. Convergence rests on this one run.
