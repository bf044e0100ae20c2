.. ===========================================================================
.. r17_spine_floorplan.rst : spine floorplan against the east strip
.. ===========================================================================

==============================================
r17 to r19 Spine floorplan
==============================================

1. Cause
========

Run r16 put the logic in an east strip beside two macro columns. Read data
from the west column travelled about 1,600 um, and every north-south net
between the channels had only the 60 um west column, the 20 um column gap
and the crowded east strip. Global route ended with 2,198 overflow, 1,387
of it on Metal4 over the SRAM pins, and the write buffer in the west column
was clocked from leaves 1,260 um from their drivers. Wider corridors (r16b,
r16w) narrowed the east strip and lost 1.3 to 2.2 ns at placement.

2. Change
=========

The macro columns moved to the west and east core edges with 20 um
margins, and the logic took the 815 um spine between them (physical plan,
section 3). Each channel is blocked except its pin rows and a 150 um mouth
on the spine at each half. The outline is fixed to the figures declared at
RTL freeze. Global route gained repair (design repair, setup and hold at
both corners with a 0.08 ns hold margin, each followed by a reroute of the
moved nets). Runs r18 and r19 added, in turn:

====  ==========================================================  ==========
Run   Change                                                      Commit
====  ==========================================================  ==========
r17   Spine floorplan, repair at global route                     e777e2f
r17b  r17 with global-route adjustments 0.65, 0.5, 0.15, 0.15     (stopped)
r18   Register arrays named by word, two repair rounds at global  c65ce09,
      route, inner clock nets split to 8 sinks                    d54d237
r19   Issue stop logic beside the FIFO count register             afd7d8a
====  ==========================================================  ==========

Run r17b took the global-route adjustments that halve detailed routing on
this kit elsewhere (Metal2 0.65, Metal3 0.5, 0.15 above). It left 32% of
Metal2 to the router, and the clock nets, which route first, overflowed;
it was stopped in their fifth congestion iteration. The adjustments of r16
stayed.

3. Comparison
=============

The figures of the east-strip floorplan (r15 for placement and the tree,
r16 for global route) and of the spine are given in the following table.
Setup and hold are the worst of the slow and fast corners, with
placement-estimated parasitics up to the tree and global-route parasitics
after.

=====================================  ====================  ==============  ==============
Figure                                 East strip (r15/r16)  Spine (r17)     Spine (r19)
=====================================  ====================  ==============  ==============
Placed WNS                             -0.161 ns             -0.102 ns       -0.090 ns
WNS after the tree                     -0.201 ns             +0.046 ns       -0.074 ns
Hold after the tree                    +0.019 ns             +0.037 ns       +0.043 ns
Skew at the flops after the tree       1.097 ns              0.491 ns        0.406 ns
Skew at the flops, global route        2.027 ns              0.564 ns        0.475 ns
Skew at the port registers, global     1.51 ns (sign-off)    0.089 ns        0.205 ns
route
Insertion delay, global route          3.02 to 5.05 ns       2.26 to 2.83    2.09 to 2.57
Overflow Metal2/3/4/5, global route    22/28/1,387/761       0/0/0/0         0/0/0/0
Setup before repair, global route      -2.932 ns             -1.014 ns       -0.969 ns
Setup after repair, global route       (no repair)           -0.243 ns       -0.048 ns
Hold after repair, global route        -1.222 ns             +0.080 ns       +0.080 ns
Wire length, global route              5.73 m (routed)       5.69 m          5.75 m
=====================================  ====================  ==============  ==============

The worst paths of r19 at global route at the slow corner, by class, are
these (flow/scripts/worst_paths.tcl; span is the distance from start to
end, path the length along the path's cells)::

  Class         Slack ns   Span um   Path um  Start -> end
  D2               1.496       127       127  bank_r3_c1 A_CLK -> read_data[472]_reg/D
  D3               0.945      1170      2885  read_data[14]_reg/CLK -> lane_pixels[286]_reg/D
  mf_ready         0.051       738       831  mf_ready -> u_out_fifo.stored[3]_reg/D
  mf_out           1.644       683       684  mf_states[3]_reg/CLK -> mf_states[3]
  bm_in            0.055      1301      2512  bm_tvalid -> u_bitmap_writer.input_last_reg/D
  step_in          3.105      1521      1589  step_strobe -> bm_tready_reg/D
  fifo_stop        0.759       911      1862  fifo_count[2]_reg/CLK -> issued[7]_reg/D
  any             -0.048       493      1599  u_displacement.g_lane[3].in_next_reg/CLK -> clamp_x_reg/D

The r16 misses were the write enable of bank_r1_c0 (its clock 1.08 ns
early) and the read data into the lane select from the west column. In the
spine the worst paths are logic-deep paths inside the displacement unit and
the lanes, and every port and SRAM class has positive slack. The worst D3
path runs 1,170 um from its read register and 2,885 um along its cells,
above the budget of 1.3 to 1.6 mm of wire, and keeps 0.945 ns.

4. Result
=========

The spine is kept. It removed the global-route overflow, halved the clock
skew, and took setup at global route from -2.93 ns to -0.05 ns after
repair. The unit map of r19 (runs/r19_unit_map.png, registers colored by
unit) shows the data-flow order from north to south: displacement unit,
issue controller, lane select and lanes, and the writer and FIFO at the two
ends of read channel B.

The floorplan check of r19's placed database gives the region densities::

  region apb            1780.0 to  1870.0 um  density 26.7% (limit 60%)   48 of  114 registers inside
  region displacement   1290.0 to  1780.0 um  density 43.4% (limit 60%)  918 of 1598 registers inside
  region issue          1041.0 to  1290.0 um  density 50.9% (limit 55%)  180 of  275 registers inside
  region lanes           348.0 to  1041.0 um  density 46.5% (limit 60%)  555 of  995 registers inside
  region output           10.0 to   348.0 um  density 35.0% (limit 60%)  204 of  706 registers inside

5. Not checked
==============

The placer is not fenced, so a region's density counts every cell in it,
whatever its unit, and 35 to 71% of a unit's registers lie outside its
region. The writer's buffer sits at the west mouths of both read channels
and the FIFO at the east mouth of read channel B, partly above the output
region, and the displacement unit reaches into the issue region.
Six SRAM inputs keep slew misses after the final design
repair at global route (worst 0.82 ns against 0.60 ns on A_ADDR[0] of
bank_r1_c0), fed through the blocked channel halves from the spine.
