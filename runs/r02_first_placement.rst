.. ===========================================================================
.. r02_first_placement.rst : first placements and the timing fixes
.. ===========================================================================

=====================================
r02 to r05 First placements
=====================================

1. Untimed placement (r02, r03)
===============================

The first placement of the 12-lane RTL missed the period by 12.7 ns. The
worst paths at 8 lanes were the same in kind. The tool's lines for r03:

.. code-block:: text

   setup WNS                     -12.361 ns
   setup TNS                   -7800.376 ns
   -12.36  225 endpoints  queue_head   (issue group state)
   -12.00  128 endpoints  lane_pixels  (lane select)
   -11.19  665 endpoints  u_displacement

Each worst path was a chain of ``sg13g2_buf_1`` fanout trees built by
``repair_design`` on cells that global placement had spread over the whole
core. The row-rotation select of the lane select, for example, drove 384
multiplexer bits through eleven buffers in series.

2. Timing-driven placement (r04)
================================

Global placement was made timing-driven (``-timing_driven``), which with
scan flops in place ran without a crash. The worst slack went from
-12.36 ns to -1.73 ns. The remaining worst paths were the bitmap writer's
``base`` to ``bm_tready``, the lane select's row rotation and the
displacement unit's second stage.

3. Setup repair (r05)
=====================

``repair_timing -setup`` after detailed placement took the worst slack
from -1.726 ns to -0.314 ns and the total from -73.1 ns to -1.27 ns. Run
r04 was made on the RTL just before the ID register took the lane count,
which changes only constant bits. The limit for the trial netlist is -0.43 ns (5% of the
period), so r05 meets it. The worst paths left end at the displacement
unit's coordinate block register (``u_displacement.s2_block``), at the
clamp status bits and at ``bm_tready``:

.. code-block:: text

   -0.314  u_displacement.s2_block[199]_reg
   -0.263  u_displacement.s2_block[198]_reg
   -0.119  clamp_y_reg
   -0.105  base[6]_reg -> bm_tready_reg

4. What was not checked
=======================

These figures use placement-estimated parasitics and ideal clocks. Hold
was not repaired and reads -0.40 ns before the clock tree. Scan chains are
not stitched, so shift paths are not timed. The fast corner was not
timed.

5. RTL restructuring (r06)
==========================

The paths of r03 were cut at their cause in the RTL, with the issue trace
and every output cycle unchanged (both benches pass). The changes were:

* The bitmap writer keeps the write-buffer head's macro, its last-word flag
  and the pending and forced flags in flip-flops, computed from registered
  state, so the issue decision no longer starts at the buffer's read
  pointer and its 4:1 head multiplexer. The ``row < base + 32`` gate is a
  registered flag.
* The displacement unit selects the coordinate queue head on the registered
  count, gives the record queue registered load and shift selects, and
  registers each lane's choice of current or next record in stage 1.
* The lane select decodes the row rotation and swap one cycle early into
  one-hot macro selects, with a kept copy for each 16-bit group (16 loads
  each), and each lane takes registered one-hot column and row picks.

Placed at the same flow settings, the worst slack went from -0.314 ns (r05)
to -0.032 ns, with one violating endpoint in the lane's bilinear stage
(``u_lane[*].value``). Several endpoints in the displacement unit, the clamp
status bits, ``rows_done`` and ``u_issue.window_top`` lie within 0.05 ns of
the repair margin, so ``repair_timing`` still does part of the closing.
Synthesis now gives 83,748 cells, of which 42,835 are ABC buffers (40,913
without buffers), against 51,181 before. The cause of the extra buffers was
not found. The placed cell count hardly moved (54,974).

The r05 RTL was not placed again after this, so the share of the gain that
each change brought is not known.
