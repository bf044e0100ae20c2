.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

============
Run table
============

Every run below was made from a committed state of this repository with
four threads. Setup figures are at the slow corner (1.08 V, 125 C) with
ideal clocks, 0.26 ns uncertainty, 5% derates and placement-estimated
parasitics, except r07, which uses propagated clocks and global-route
parasitics. Hold is not repaired before the clock tree, so the hold column
of the placed runs only shows the raw figure. No run has reached detailed
routing, so the DRC column is empty.

===  ==========================================  =========  =======  =========  ========  ========  ===  ============  ======
Run  Change                                      Stage      WNS ns   TNS ns     Hold ns   Overflow  DRC  Cell area     Cells
===  ==========================================  =========  =======  =========  ========  ========  ===  ============  ======
r01  Lane count from quick synthesis             synthesis  --       --         --        --        --   --            27,363
r02  12 lanes, placement not timing-driven       placed     -12.718  -7,215.6   -0.455    --        --   989,766 um2   71,024
r03  8 lanes, placement not timing-driven        placed     -12.361  -7,800.4   -0.250    --        --   735,688 um2   52,058
r04  Timing-driven global placement              placed     -1.726   -73.1      -0.403    --        --   775,671 um2   55,703
r05  repair_timing after detailed placement      placed     -0.314   -1.27      -0.401    --        --   776,781 um2   55,767
r06  RTL: registered writer head, one-hot        placed     -0.032   -0.032     -0.435    --        --   804,917 um2   54,974
     selects, displacement queue selects
r07  Clock tree and global route on r05          grt        -3.278   -513.3     -0.267    0         --   --            --
===  ==========================================  =========  =======  =========  ========  ========  ===  ============  ======

The cell count of r01 is the 8-lane count of a generic Yosys synthesis
(section r01). The cell counts of r02 to r05 are placed standard cells,
buffers included. Run r05 has a core of 2,395.7 x 1,840.9 um (aspect
1.301) and 51.6% utilization. Run r06 has a core of 2,423.5 x 1,859.8 um
(aspect 1.303) and 51.2% utilization, and it was repeated in a clean clone
with the same figures.
