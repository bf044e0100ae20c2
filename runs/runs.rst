.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

============
Run table  
============

Every run below was made from a committed state of this repository with
four threads (eight for detailed routing from r17). Setup figures are at
the slow corner (1.08 V, 125 C) with ideal clocks, 0.26 ns uncertainty, 5%
derates and placement-estimated parasitics, except r07, which uses
propagated clocks and global-route parasitics. Hold is not repaired before
the clock tree, so the hold column of the placed runs only shows the raw
figure. From r08 setup and hold are the worst of the slow and fast
corners, and the overflow column of r11 to r15 gives a global route
without congestion iterations. Runs r08 to r16 are recorded in
r08_first_full_pass.rst, runs r17 to r19 in r17_spine_floorplan.rst and
runs r20a and r20b in r20_calibrated_parasitics.rst, the routing and
sign-off of r20b and runs r20c and r20d in r20b_routed.rst, and runs r21
to r22 in r21_repair_passes.rst. Run r23 is recorded in
r23_spare_islands.rst; its stages ran in several make runs while the flow
changed, and detailed routing and the repair passes used 14 threads. Run
r24, the release run of release 1.1, is recorded in r24_release_1_1.rst;
its figures equal r23's. Run r25, the repair passes in rounds timed on
global routes (three passes), is recorded in r25_repair_rounds.rst, and run
r26, global routing at sign-off's corner factors, in
r26_grt_corner_factors.rst, and run r27, placement at density 0.55, in
r27_place_density.rst, runs r28 and r29 in r28_clock_balance.rst, and
runs r30 and r31, the south of the spine spread at global placement, in
r30_south_spread.rst, and runs r32 and r33, the two RTL mends and the
clock tree's outliers, in r33_rtl_mends.rst, and run r34, the APB reset
checks of the testbench on the design of r33, in r34_apb_checks.rst. From
r20 the
estimates use layer values fitted to the kit's extraction, so the grt rows
before and after r20 do not compare directly.
The r16 row gives sign-off's figures on the routed database (setup at slow
with scan_en held, hold at slow, the router's own violation count) and the
final instance count without fill. Rows at stage grt give global-route
parasitics after repair, with the placed cell area and count.

====  ==========================================  =========  =======  =========  ========  ========  =====  ============  ======
Run   Change                                      Stage      WNS ns   TNS ns     Hold ns   Overflow  DRC    Cell area     Cells
====  ==========================================  =========  =======  =========  ========  ========  =====  ============  ======
r01   Lane count from quick synthesis             synthesis  --       --         --        --        --     --            27,363
r02   12 lanes, placement not timing-driven       placed     -12.718  -7,215.6   -0.455    --        --     989,766 um2   71,024
r03   8 lanes, placement not timing-driven        placed     -12.361  -7,800.4   -0.250    --        --     735,688 um2   52,058
r04   Timing-driven global placement              placed     -1.726   -73.1      -0.403    --        --     775,671 um2   55,703
r05   repair_timing after detailed placement      placed     -0.314   -1.27      -0.401    --        --     776,781 um2   55,767
r06   RTL: registered writer head, one-hot        placed     -0.032   -0.032     -0.435    --        --     804,917 um2   54,974
      selects, displacement queue selects
r07   Clock tree and global route on r05          grt        -3.278   -513.3     -0.267    0         --     --            --
r08   Channel interiors blocked, pin rows 26 um   cts        -0.780   -114.8     +0.025    --        --     823,966 um2   55,867
r09   SRAM clocks off the tree builder (on r08)   cts        -0.569   -78.6      +0.035    --        --     --            --
r10   Lane as four weighted corners (reverted)    placed     -0.924   -2.50      -0.506    --        --     884,251 um2   62,947
r11   Clock gates balanced, leaves split          cts        -0.146   -0.344     +0.035    35,678    --     818,614 um2   55,695
r12   Pin rows 11 um, channel mouths 150 um       floorplan  --       --         --        --        --     --            --
r13   Pin rows 19 um, longer legalizer reach      cts        -0.886   -1.822     +0.016    47,649    --     815,734 um2   55,638
r14   Scan chains ordered by stripe               cts        -2.091   -7.230     +0.037    --        --     809,447 um2   55,313
r15   Design repair after the tree                cts        -0.201   -0.229     +0.019    22,631    --     809,447 um2   55,313
r16   Metal5 over the SRAMs open to global route  signoff    -4.019   -260.1     -0.976    2,198     1,801  --            58,394
r17   Spine floorplan, repair at global route     grt        -0.243   -1.245     +0.080    0         --     800,764 um2   55,162
r18   Register arrays by word, two repair         grt        -0.063   -0.126     +0.080    0         --     795,248 um2   54,769
      rounds, inner clock nets split
r19   Issue stop beside the FIFO count            grt        -0.048   -0.062     +0.080    0         --     795,337 um2   54,866
r19   (routed, final from the routed checkpoint)  signoff    -1.835   -100.3     -0.118    0         0      884,629 um2   58,295
r19b  Repair on the routed wires (stopped)        route      +0.025   0.0        +0.050    0         9-13   --            --
r20a  Parasitics fitted to the extraction, vias    grt        +0.007   0.0        +0.080    0         --     800,818 um2   55,208
      folded in, port buffers at placement
r20b  Vias at 20 ohm each                         grt        -0.039   -0.048     +0.034    0         --     798,029 um2   54,932
r20b  (routed, final from the routed checkpoint)  signoff    -1.049   -21.46     +0.029    0         0      882,484 um2   58,119
r20c  Repair on the routed wires, nominal SPEF    route      -0.879   -11.530    +0.037    0         0      --            --
r20d  Repair at sign-off's corner factors         route      -0.770   -7.463     +0.010    0         0      --            --
r21   Second repair pass on r20d's extraction     route      -0.128   -0.410     +0.009    0         0      --            --
r21   (sign-off of the second pass)               signoff    +0.044   0.0        +0.033    0         0      889,564 um2   --
r21b  Third pass, SRAM pins buffered (trial)      route      -0.062   -0.281     +0.009    0         0      --            --
r21b  Fourth pass, sizing on extraction           route      -0.068   -0.234     +0.008    0         0      --            --
r21c  Passes 2 to 4 from commit 12d8dca           signoff    +0.088   0.0        +0.032    0         0      891,130 um2   58,620
r22   make signoff, every stage from empty        signoff    +0.088   0.0        +0.032    0         0      891,130 um2   58,620
r23   Spare islands, 110 (placed)                 place      -0.087   -0.087     -0.438    --        --     820,183 um2   56,613
r23   (global route)                              grt        -0.095   -0.231     -0.050    0         --     --            --
r23   Four repair passes, 14 routing threads      route      -0.009   -0.009     +0.053    0         0      --            --
r23   (sign-off, base)                            signoff    +0.162   0.0        +0.078    0         0      914,109 um2   60,238
r23   Metal-only late change (sign-off)           signoff    +0.161   0.0        +0.078    0         0      914,109 um2   60,238
r24   Release run of 1.1: make signoff from an    signoff    +0.162   0.0        +0.078    0         0      914,109 um2   60,238
      empty clone of 9b72bce, both revisions
r24   (late change, sign-off)                     signoff    +0.161   0.0        +0.078    0         0      914,109 um2   60,238
r25   Repair rounds on global routes, pass 1      route      -0.149   -0.474     +0.045    0         0      --            --
r25   Three passes (pass 3)                       route      -0.068   -0.068     +0.051    0         0      --            --
r25   (sign-off, base)                            signoff    +0.107   0.0        +0.075    0         0      914,106 um2   --
r25   (late change, sign-off)                     signoff    +0.106   0.0        +0.075    0         0      914,106 um2   --
r26   Global route at the corner factors          grt        -0.303   -0.680     +0.030    0         --     --            --
r26   Routed (before the passes)                  route      -0.365   -4.052     -0.004    0         0      --            --
r26   Pass 2 (pass 3 skipped)                     route      +0.100   0.0        +0.033    0         0      --            --
r26   (sign-off, base)                            signoff    +0.248   0.0        +0.059    0         0      920,113 um2   --
r26   (late change, sign-off, at f270889)         signoff    +0.169   0.0        +0.059    0         0      920,113 um2   --
r27   Placement density 0.55 (placed)             place      -0.039   -0.100     -0.562    --        --     819,635 um2   56,546
r27   (global route)                              grt        -0.396   -4.800     -0.009    0         --     --            --
r27   Routed (before the passes)                  route      -0.685   -8.832     +0.027    0         0      --            --
r27   Pass 2 (pass 3 skipped)                     route      +0.098   0.0        +0.051    0         0      --            --
r27   (sign-off, base; register skew 0.586 ns)    signoff    +0.199   0.0        +0.077    0         0      930,412 um2   --
r27   (late change, sign-off)                     signoff    +0.199   0.0        +0.077    0         0      930,412 um2   --
r28   Tree without dummy loads (tree stage)       cts        +0.021   0.0        +0.043    --        --     --            --
r28   (global route stopped: EST-0005)            grt        --       --         --        --        --     --            --
r29   Full last global route (global route)       grt        -0.533   -5.615     -0.105    0         --     --            --
r29   Routed (before the passes)                  route      -0.330   -4.759     +0.006    0         0      --            --
r29   Gates balanced on routed wires, pass 3      route      -0.235   -0.509     +0.050    0         0      --            --
r29   (sign-off, base: fail; skew 0.360 ns)       signoff    -0.193   -0.352     +0.080    0         0      927,378 um2   --
r29   (late change: eco.tcl stopped, 2 markers)   eco        --       --         --        --        2      --            --
r30   South of the spine spread at 85% (placed)   place      +0.003   0.0        -0.437    --        --     818,554 um2   56,337
r30   (global route)                              grt        -0.200   -0.840     +0.049    0         --     --            --
r30   Routed (before the passes)                  route      -0.200   -1.649     -0.013    0         0      --            --
r30   Pass 2 (pass 3 skipped)                     route      +0.100   0.0        +0.052    0         0      --            --
r30   (sign-off, base; register skew 0.403 ns)    signoff    +0.242   0.0        +0.081    0         0      914,862 um2   --
r30   (late change: eco.tcl stopped, reset net)   eco        --       --         --        --        --     --            --
r31   Reset tree, freed held nets (base as r30)   signoff    +0.242   0.0        +0.081    0         0      914,862 um2   --
r31   (late change, sign-off, same make)          signoff    +0.255   0.0        +0.081    0         0      914,862 um2   --
r32   RTL mends (tree stage, skew 0.556 ns)       cts        +0.052   0.0        +0.043    --        --     --            --
r32   (global route; stopped in the route stage)  grt        -0.150   -0.377     +0.031    0         --     --            --
r33   Tree outliers mended (placed)               place      +0.005   0.0        -0.431    --        --     823,010 um2   56,612
r33   (tree stage, skew 0.396 ns)                 cts        +0.052   0.0        +0.043    --        --     --            --
r33   (global route)                              grt        -0.234   -0.412     +0.031    0         --     --            --
r33   Routed (before the passes)                  route      -0.228   -1.055     -0.024    0         0      --            --
r33   Pass 2 (pass 3 skipped)                     route      -0.063   -0.128     +0.050    0         0      --            --
r33   (sign-off, base; register skew 0.463 ns)    signoff    +0.072   0.0        +0.079    0         0      927,249 um2   --
r33   (late change, sign-off, same make)          signoff    +0.072   0.0        +0.079    0         0      927,249 um2   --
r34   APB reset checks (bench; design as r33)     signoff    +0.072   0.0        +0.079    0         0      927,249 um2   --
r34   (late change, sign-off, same make)          signoff    +0.072   0.0        +0.079    0         0      927,249 um2   --
====  ==========================================  =========  =======  =========  ========  ========  =====  ============  ======

The r19b and r20c rows give the repair stage's figures on its own
extraction with the kit's nominal rules, without sign-off's corner factors
(r20b_routed.rst, section 2); the r20d row gives them at those factors. The r20b sign-off row gives the worst hold
of the three corners (fast) and sign-off's total of missed setup.

The cell count of r01 is the 8-lane count of a generic Yosys synthesis
(section r01). The cell counts of r02 to r05 are placed standard cells,
buffers included. Run r05 has a core of 2,395.7 x 1,840.9 um (aspect
1.301) and 51.6% utilization. Run r06 has a core of 2,423.5 x 1,859.8 um
(aspect 1.303) and 51.2% utilization, and it was repeated in a clean clone
with the same figures.
