.. ===========================================================================
.. r01_lane_count.rst : lane count from the first synthesis
.. ===========================================================================

==========================
r01 Lane count
==========================

The lane count is set once, at the first synthesis, to the value among 8,
10, 12, 15 and 16 whose cell count comes nearest the planned 31,000. The
full RTL was synthesized with Yosys (``read_slang``, ``synth``,
``dfflibmap`` and ``abc`` on the typical Liberty, assertions removed) at
three lane counts. The counts are given in the following table.

=======  ========  ========================
Lanes    Cells     Distance from 31,000
=======  ========  ========================
8        27,363    3,637
10       35,853    4,853
12       40,405    9,405
=======  ========  ========================

Lane counts of 15 and 16 were not synthesized, because they are larger
than 12 and need a one-word tile record (the plan, section 2). The lane
count was set to 8. At 8 lanes a row takes 240 cycles without conflicts,
and the tile store needs 120 reads in 240 cycles.

The flow's own synthesis, which maps for delay, later gave 51,181 cells at
8 lanes (40,158 without buffers, 4,946 flip-flops). It was not repeated at
10 and 12 lanes, so the choice rests on the quick counts above. At 12
lanes the flow's synthesis gave 55,435 cells without buffers (run r02).
