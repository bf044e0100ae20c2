.. ===========================================================================
.. design_review.rst : design review findings and their cover
.. ===========================================================================

=============================================
Exposure Frame Generator (efg): Design Review
=============================================

1. Findings
===========

The plan was reviewed twice by reading alone, working concrete cases through
it step by step, and nothing was run for either review. The findings of the
first review are DR-1 to DR-10, and those of the second are R2-1 to R2-5.
The change to the spine floorplan (physical plan, section 11) was reviewed
the same way, against budgets and the data flow, and its findings are
DR-11 to DR-14. The plan of release 1.1, spare islands and a metal-only
late change (architecture, section 13), was reviewed the same way, and its
findings are DR-15 to DR-19. The covers of DR-15 to DR-19 name run r23.
Release run r24 of release 1.1 gave the same figures for those of them
that it contains (both sign-off runs, the late change's simulations,
eco.tcl's summary and the floorplan check of the final database;
runs/r24_release_1_1.rst). The deliberate bad changes of DR-16
(ECO_NEGATIVE) and the floorplan check of the placed database (DR-19) are
not part of it and were not run again.
Each finding is listed in the following table with its failing case, its
severity, the fix and the test or run that covers it. A cover marked "not
built yet" names a run that does not exist so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The read window started at lane 0's row. A tile whose Y falls by 1/50
       row per mirror issued two lanes at each row step, and a row took 192
       cycles instead of 160.
     - serious
     - The window starts one row above lane 0's row when lane 0's tile has
       Ay < 0.
     - workload, with tiles tilted both ways in alternate tile columns of
       one band (row_overhead_pct 0.28, one figure for both signs), and the
       issue controller's unit bench (trace equal to the model)
   * - DR-2
     - A lane at row B+31 needed row B+32, whose slot still held row B, and
       was carried forever. A lane below B could read a slot already
       rewritten. X = 2047 with a fraction, or a negative X, addressed a word
       outside the buffer.
     - serious
     - Coordinates are clamped in the displacement unit, with a sticky
       status bit. The base row moves at band start, and a strobe during a
       band is held one deep. The clamp limits were corrected by R2-5.
     - clamp (tiles reaching B+31, B-1, X = -1 and X = 2047.5, bitmap stream
       full across the strobe, assertion that no write reaches a row the
       band can read)
   * - DR-3
     - At 13 lanes a carried group that ended a row completed two words in
       one issue, so seven words met six free entries with mf_ready low. 9,
       11 and 14 lanes failed the same way.
     - serious
     - LANES is one of 8, 10, 12, 15 or 16.
     - backpressure (mf_ready low across a row end after a carried group,
       assertion that the FIFO never holds more than 16 words)
   * - DR-4
     - With one tile record in use per cycle, a 32-mirror tile gave 12, 12
       and 8 coordinates, and a conflict-free row took 180 cycles.
     - serious
     - The current and next records are both held, and each lane takes its
       own record and threshold.
     - conflict_free (60 tiles per row, conflict_free_extra_cycles = 0)
   * - DR-5
     - A stop gated by the new hysteresis flop came a cycle late and lost a
       word with mf_ready low. Without a kept stop net the change covered the
       whole issue loop, far over 200 instances.
     - serious
     - The stop is combinational from the FIFO count register in its own
       module, with a kept output net.
     - late-change bench at 5 to 8 free entries with mf_ready low and
       toggling, and a dry run of the change that counts instances (not
       built yet)
   * - DR-6
     - A hysteresis flop on a gated FIFO leaf stopped clocking once pushes
       stopped, so issue never resumed.
     - serious
     - The leaf is chosen by query among ungated core_clk leaves off the
       SRAM branch.
     - late-change bench on the changed netlist (stop, idle 20 cycles,
       resume at exactly 8 free) and a trace of the new flop's clock pin
       (not built yet)
   * - DR-7
     - With the macro columns flush to the west edge, the ``bm_`` pins faced
       398 um of macro, and 36 pin nets and 64 write-data nets had only the
       82 tracks of the gap between the columns.
     - serious
     - The macro columns start about 60 um from the west edge, and the
       writer sits in that column with the ``bm_`` pins in front of it.
     - flow/check_floorplan.tcl (no pin faces a macro, run in CI). The
       global route of r16 ends with 2,198 overflow, most of it on Metal4
       over the write-data crossing between the read channels. The
       sign-off port budgets are not run yet.
   * - DR-8
     - An APB write to tile 0 just before the strobe could land after the
       prefetch, and 256 mirrors used old coefficients.
     - minor
     - A set is committed by an APB write, later writes to it end with
       PSLVERR, and the prefetch starts at the commit.
     - apb (TILE_HI writes with 0 to 4 idle APB cycles before and after a
       commit, PSLVERR checked). The exact core cycles of the finding are
       not swept.
   * - DR-9
     - 64 read-register scan flops of 16.8 um need 1,075 um against a 784 um
       pin edge.
     - minor
     - The read registers stand in two rows along each pin edge.
     - flow/scripts/read_registers.tcl places all 512 read registers in
       the two rows nearest each pin edge (from r08). The D2 slack at
       sign-off is not measured yet.
   * - DR-10
     - The slow Liberty gives 1.06 to 1.09 ns hold on A_DIN and A_BM and up
       to 1.38 ns on A_ADDR. A write-data flop 20 um from its pin missed hold
       by about 0.3 ns at slow and 0.15 ns at fast.
     - minor
     - The SRAM clock branch arrives 0.5 to 1.0 ns early at slow, and up to
       500 hold delay cells are budgeted.
     - Hold repair after the tree at the slow and fast corners together
       leaves +0.019 ns (r15, estimated parasitics). At global route the
       fast corner reads -1.222 ns on the west-column write buffer, whose
       clock leaves are driven from 1,260 um away.
   * - R2-1
     - The Y equation had no base row and B was not derived from
       step_index. One tile set at base 100 showed bitmap row 100 on all 24
       mirror rows.
     - serious
     - Y = B + Y0 + Ay.u + By.v with signed Y0, and B = step_index.
     - base_rows (one tile set at several base rows)
   * - R2-2
     - After a 1,000-row bitmap ending at base 968, row 0 of the next bitmap
       found no free slot, and the strobe for base 0 freed none, so the
       block hung.
     - serious
     - bm_tuser starts a bitmap. Once the band has ended and no strobe is
       held, it restarts the rows at 0 and frees every slot.
     - restart (second bitmap loaded before its first strobe)
   * - R2-3
     - A reset of one domain asynchronously cleared crossing state that the
       running domain was sampling, so a tile write could corrupt another
       word and an APB flop could go metastable. No minimum reset length
       was given.
     - serious
     - The other domain's reset enters as a synchronized level that clears
       synchronously. Payload is not reset. Each reset lasts at least
       100 ns.
     - reset_core, reset_apb and reset_both (minimum length, mid-traffic,
       each cycle of a crossing transfer), sign-off crossing check
   * - R2-4
     - A set committed just before a band start was used before its first
       record had been fetched, so the first groups mixed old and new
       terms.
     - serious
     - A commit starts a refill, and a band starts only when the first two
       records are ready, at edge R+6 after the refill starts at edge R. The
       set becomes active at that band start. A strobe that meets the
       refill takes up to 17 cycles, counted as a conflict.
     - apb (a band after a commit uses the committed data) and refill (a
       strobe at each core edge from R-8 to R+9 around the refill start R,
       every band on exactly one set, 17 cycles from a strobe at R)
   * - R2-5
     - The X and Y clamps followed different rules. A mirror at Y = B+30.5
       between rows 0 and 15 gray read 0 instead of 7.5, and X = 2047 took
       column 2048 as its neighbor.
     - minor
     - Whole values are clamped to X in [0, 2047] and Y in [B, B+31]. At an
       upper limit the edge pixel is its own second neighbor.
     - clamp (Y = B+30.5, Y = B+33.25 and X = 2047.5 against the model)
   * - DR-11
     - With the FIFO in an east strip, a register between the count and the
       stop lets a 17th word meet 16 places with mf_ready low. Without one,
       the count adds about 1 ns to the loop.
     - serious
     - No register between count and stop. The stop logic stands beside the
       FIFO count register (place.tcl), and the stop net carries the
       distance to the issue controller.
     - The stop logic is placed beside the FIFO count register from run
       r19, and the path from the count to the issue controller keeps
       0.759 ns at global route (run record r17 to r19). The backpressure
       runs compare every word with the model on the RTL, where the
       assertion a_count_limit also holds, and in sign-off's gate-level
       runs of the synthesized and final netlists (gatesim 24 of 24, run
       r19). The ``mf_*`` port paths meet their budgets at slow on sign-off's
       extraction (worst +0.39 ns, mf_ready into fifo_count, run r19).
   * - DR-12
     - Units packed north of row bank 2 put the lane-select band at 125%
       and the issue controller at 95%, with no room for the late change.
     - serious
     - Five spine regions sized from each unit's synthesized area at 60%
       (55% for the issue controller).
     - The floorplan check measures each region's density on the placed
       database and fails above its limit (in CI). Run r19: 26.7, 43.4,
       50.9, 46.5 and 35.0% (physical plan, section 3.3).
   * - DR-13
     - The farthest read register is 1.27 to 1.64 mm from the lane select,
       not one macro width.
     - minor
     - The lane select lies in the spine between the two read channels,
       and its paths are budgeted with 1.3 to 1.6 mm of wire.
     - worst_paths.tcl gives the worst D3 path with its length. Run r19:
       +1.031 ns placed and +0.945 ns at global route, 1,170 um from read
       register to lane select and 2,885 um along its cells.
   * - DR-14
     - A 20 um west margin leaves no rows for the ``bm_*`` port registers.
     - minor
     - An open area of 60 x 70 um at the west end of read channel B, in
       front of the ``bm_*`` pins.
     - The floorplan check fails when a blockage covers the open area in
       front of the ``bm_*`` pins. The worst ``bm_*`` input path keeps 0.055 ns
       at global route in run r19, and the ``bm_*`` port paths meet their
       budgets at slow on sign-off's extraction (run r19).
   * - DR-15
     - A spare flop renamed to the RTL register's name reads as one cell
       removed and one added in the frozen placement and clock-tree items.
     - serious
     - The spare flop keeps its own name. Equivalence pairs it with the RTL
       register, and the late change writes its own scan chain list.
     - The late change of run r23 keeps ``spare_1_flop`` under its own name;
       sign-off's frozen items (placement, clock tree, base layers, no
       except entry) and equivalence with the patched RTL pass in run r23.
       Its own scan chain list, traced from its database, puts the flop at
       place 614 of chain 1, and the scan shift simulation of its final
       netlist passes.
   * - DR-16
     - Incremental routing rewires untouched nets (453 in release 1.0's late
       change), and an antenna violation there has no base-layer fix.
     - serious
     - Only the changed nets are routed, every other net held as special
       wires in a scratch session (flow/scripts/eco_route.tcl). The script
       fails on a changed held net and on any antenna violation that the
       base did not have.
     - Run r23: 18 nets with changed pins, 18 nets with changed wires, 0
       held nets changed, 0 antenna violations before and after; sign-off's
       antenna item passes for the late change. The script failed as it
       must on a deliberate change to a held net (``net27023``,
       ECO_NEGATIVE=held) and on a deliberate antenna violation
       (ECO_NEGATIVE=antenna), run r23.
   * - DR-17
     - Cutting every old stop gate's output leaves undriven nets and
       starves shared loads.
     - serious
     - One cut: the stop net comes off the old root gate, whose output then
       serves as the term free < 6.
     - Run r23: the only cut is the stop net off ``_084320_``, whose output
       drives ``spare_1_free_below_6``; the script checks all 64 states of
       count and flop. Sign-off's structure and equivalence items
       pass in run r23, and the stop threshold simulation of the late change's
       netlist (5, 6, 7 and 8 free, ``mf_ready`` low and toggling, resume at
       eight) passes, with its broken inputs failing.
   * - DR-18
     - No island stands beside the FIFO count register if channel mouths
       are barred.
     - minor
     - Two islands are placed by query beside the stop logic in the east
       mouth of read channel B.
     - Run r23: island 1, 12.8 um from the count register. The stop path
       keeps 0.823 ns at slow on placement parasitics (1.088 ns in the
       base) and +0.209 ns in the late change's sign-off, whose slack
       item passes.
   * - DR-19
     - Islands at 75 um over the issue controller alone number about 26 and
       raise its density toward its bound.
     - minor
     - The island count follows from the region sizes (physical plan,
       section 9.2), and the floorplan check measures every region with its
       islands in place.
     - The floorplan check on the placed database of run r23: 28 fine
       islands in the issue region, which is at 53.3% against its 55%
       (50.9% in run r19). It passes in CI.
