.. ===========================================================================
.. r19_eco.rst : late change efg_eco on the database of run r19
.. ===========================================================================

==============================================
r19 Late change efg_eco
==============================================

1. Change
=========

The late change replaces the stop logic of efg_issue_stop (stop below six
free FIFO entries, or below eight while stopped) by flow/scripts/eco.tcl on
the final database of run r19. The patched RTL comes from eco/ by ``make
eco-copy``. The script synthesizes the changed module alone, removes the
old stop cone, places the new cells beside it with every other cell locked,
and routes only the changed nets before the router repairs the die. Its
summary (build/efg_eco/reports/eco_summary.txt) reads::

  Changed module       u_issue.u_issue_stop (15 cells, 1 flops)
  Old stop logic       6 of 8 cells removed
  Fill                 74 lifted, 49 put back
  Nets routed          26 with changed pins, 453 with changed wires
  Router markers       0 in the die, none on changed nets or new cells
  Antenna violations   5 nets, 3 in the base, new: sram_clock_2 net23075
  u_issue.u_issue_stop.stopped_reg  leaf clknet_leaf_272_core_clk_regs
    (7 sinks before), 13.32 um away
  u_issue.u_issue_stop.stopped_reg between
    u_lane_select.g_lane[4].first_pick[15]_reg and fifo_count[2]_reg

The script counted 70 instances added, removed, moved or resized against
its limit of 200, fill included, and it was seen to fail with a limit of
5 on an earlier base. The stage took 677 s on four threads.

2. Runs
=======

The first run capped the detailed router at four passes, which left 16
markers in the die, none on a changed net. The cap was removed, and the
second run routed until the die was clean (0 markers after the ninth
pass). The [frozen] check first failed on the six removed cells of the old
stop logic, which now stand under its except list with the new flop, and
then on two except names that matched no change, which were taken out.

3. Result
=========

On placement parasitics the new logic keeps +1.08 ns setup and +0.18 ns
hold (fast corner), and the worst paths of the design are those of the
base. The scan shift simulation (eight chains, 5,463 flops) and the
four-state reset simulation pass on the netlist of the revision, and their
broken inputs fail. The sign-off figures stand in the README. The antenna
net on the SRAM clock branch is new; its wire was rerouted by the router's
repair passes, not by the change itself, and it stands in signoff/pending.
