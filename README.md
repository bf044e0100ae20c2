<!-- ========================================================================
     README.md : exposure frame generator block
     ======================================================================== -->

# Exposure frame generator (efg)

The exposure frame generator turns a 4-bit gray-scale bitmap into mirror
states for a band of 24 rows of 1,920 mirrors at each scan step of a
maskless lithography head. Bitmap rows stream in over AXI4-Stream into a
line buffer of eight 512x64 SRAMs, a displacement unit maps every mirror
through affine tile coefficients held in two more SRAMs, and eight lanes
interpolate a 2x2 pixel neighborhood and threshold it each cycle. States
leave through a 16-entry FIFO to the mirror formatter. The block is one
flat level in IHP SG13G2 at 115 MHz, built with the project's own Yosys
and OpenROAD Tcl flow.

![Final layout of run r33](runs/layout.png)

The picture shows the final GDS of the base of run r33, which run r34 built again with the same figures (Metal2 to Metal5 and
TopMetal1), drawn by `make layout-picture`: the ten SRAMs in two columns
along the west and east edges, the read channels between their bands, the
logic in the spine between the columns, and the 110 spare islands
outlined in red, on a grid of about 150 um over the spine and
of about 75 um over the issue controller and the east half of the output
region, with two beside the FIFO count register.

## Targets and results

Both revisions of the design as it now stands are **signed off** by run
r34 (runs/r34_apb_checks.rst), on the testbench as it now stands: `make
final` built the base at commit 68af2ce in a clone that started empty, and
`make signoff` in the same clone at commit 793645f, which changes only the
testbench and its scripts, built the rest. Every figure of the run equals
run r33's (runs/r33_rtl_mends.rst), which built the same design on the
testbench before 793645f. In r34 `signoff run signoff/efg.toml --record` ended in
SIGNOFF PASS (28 checks pass; lock, frozen, rebuilt, levels, faults and
record not applicable, the lock because the clone has no locked copy
beside it), and `signoff run signoff/efg_eco.toml --record` in SIGNOFF PASS (29 checks pass, the frozen check among them: the late change changes no cell, no placement, no clock tree and no base layer of the base).
signoff/pending is empty. `signoff run --release` was not run on r33 or
r34, so the design is not a release.

**Release 1.1** is commit 9b72bce (release run r24,
runs/r24_release_1_1.rst), signed off with `signoff run --release` on both
revisions. Its RTL has the two defects that commit 4a0478d mends (Status,
below). Its base figures stand beside r34's for comparison.

The figures come from run r34's sign-off reports and the flow's own checks
of its final database; sign-off's recorded figures, equal in r33 and r34,
are in runs/r33_signoff.csv.

| Target | Specification | Base `efg` (run r34) | Late change `efg_eco` (on r34) | Base, release 1.1 (run r24) |
|---|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | +0.072 ns at slow; +1.335 ns typical, +1.843 ns fast | +0.072 ns at slow; +1.336 ns typical, +1.847 ns fast | +0.162 ns at slow |
| Hold | 50 ps uncertainty, every corner | +0.233 ns slow, +0.165 ns typical, +0.079 ns fast | +0.233 / +0.165 / +0.079 ns | +0.078 ns fast |
| Shift mode | 40 ns, setup and hold | setup +19.16 ns at slow, hold +0.082 ns at fast | setup +19.16 ns, hold +0.082 ns | +18.88 / +0.078 ns |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | held by sign-off's slack items, which pass | pass | pass |
| Skew at the registers | at most 0.5 ns at slow | 0.463 ns | 0.463 ns | 0.449 ns |
| Skew at port registers | at most 0.5 ns | 0.187 ns | 0.187 ns | 0.155 ns |
| Clock slew | 150 ps at typical | 115 ps | 115 ps | 123 ps |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks; SRAM clock pins 0.619 to 0.780 ns early (last pass's clock report) | as built in the base (frozen) | 0.616 to 0.762 ns early |
| Slew, capacitance, fanout | library limits | pass at every corner and mode (19 of 19 items) | pass (19 of 19 items) | pass |
| Port buffers | a buffer at each port | one cell at each of 170 ports; 29 hold cells ahead of a port buffer; no port buffered twice | as base | 54 hold cells ahead |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean; 20 nets' wires changed | clean |
| Antennas | no violation | 0 nets | 0 nets | 0 nets |
| Frozen against the base | base layers, placement, clock tree, pins, outline | -- | 0 changes in each of ports, pins, pin order, outline, clock tree, placement and base layers | -- |
| Static IR drop | 3% per rail | 0.131% (1.57 mV) | 0.131% | 0.136% |
| Power | (no limit) | 51.2 mW at typical on the workload | 51.2 mW | 50.7 mW |
| Row overhead | at most 10% | 0.28% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die | 2,443.68 x 1,879.92 um | same | same |
| Utilization | 52% | 54.0% (sign-off; floorplan check passes) | same | 53.7% |
| Cell area | (no limit) | 927,249 um2 | 927,249 um2 (the base's) | 914,109 um2 |
| Size | at most 62,000 cells | 60,835 netlist instances, 1,650 of them spare | same | 60,238 |
| Wire length | (no limit) | 4,925,868 um | 4,926,015 um | 4,845,143 um |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 696 or 697 flops, 110 spare flops among them; shift simulation passes on the final netlist | same chains, its own list; passes | 696 or 697 |
| Four-state reset | no control output unknown | passes on the final netlist | passes | passes |
| Stop thresholds | 5 to 8 free, mf_ready low and toggling, resume at 8 | (base rule) | pass on the final netlist, broken inputs fail | -- |
| Coverage | 90% lines and branches | 98.3% lines, 96.2% branches | 98.3% lines, 96.3% branches | 97.8 / 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 20 of 20 | 29 of 30 (96.7%), 20 of 20 | 28 of 30, 20 of 20 |

## Test command

```
make test
```

It runs `signoff run signoff/efg.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
early sign-off on the placed database, the floorplan, spare island and scan
check on the placed database, the spare, port-buffer and island checks on
deliberately broken copies of it (`make negative-checks`, each must fail),
the gate-level scan shift and four-state reset simulations of the
placed netlist with their deliberately broken inputs, the checks of two
flow scripts on good and bad inputs (`make script-checks`), and the top
testbench on copies of the RTL with each one-line fault of tb/faults.tsv,
every one of which must be caught (`make faults`, tb/README.rst, section
6.1). `.ci/run` calls it.

`make signoff` builds the routed database of the base revision with its
spare islands and its three repair passes on the routed wires, each
repairing in up to three rounds with the changed nets timed on their
global routes (flow/scripts/repair_rounds.tcl); global routing and the
passes estimate wires at each corner's capacitance factor, as sign-off
times them, and the third pass writes its input through when that input
already meets setup to within 0.08 ns on the flow's extraction, hold and
every slew and capacitance limit. Then come its GDS and the three
corners' views side by side, runs the floorplan check on the final
database and the scan shift and four-state reset simulations of the final
netlist. The late change's sources are patched and synthesized while the
base is built, and its chain starts once the base's final database is
made: `eco` runs flow/scripts/eco.tcl, the metal-only change on the base's
final database (its changed nets routed in a scratch session and checked
with the router's checker once spliced, flow/scripts/eco_route.tcl), then
come its scan, reset and stop threshold simulations,
GDS, views and hand-off folder, and `signoff run signoff/efg_eco.toml
--record`. `signoff run signoff/efg.toml --record` runs beside it once the
base's own checks have ended. The target fails at the end if any step
failed, and names them. `make handoff` gathers the base's views with a
manifest in build/handoff/efg/. It runs outside CI. Detailed routing and
the repair passes use 14 threads (ROUTE_THREADS in flow/settings.mk);
results repeat exactly only at one thread count.

The last time measured for one `make signoff` from an empty clone is run
r31's (commit e1365ab): 3 h 10 min on this project's machine (15 cores,
47 GB, the make pinned to 14 of them), with both revisions signed off in
that make, about 5 h 3 min to 5 h 16 min scaled to a machine that routes
1.66 times slower (runs/r30_south_spread.rst, section 9).
Run r34 was `make final` and then `make signoff` in one clone that
started empty, 2 h 46 min together on the machine of that run, on which
every stage ran faster than in run r33 for the same result
(runs/r34_apb_checks.rst, section 3); no scale to a slower machine was
measured for it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make route_repair` (the first repair
pass on the routed wires), `make route_repair2` and `make route_repair3`
(the further passes, each on the extraction of the one before; the final
database is built from the third), `make route_repair4` (a fourth pass, outside
`make signoff` only), `make negative-checks`, `make unit-area` (each unit's
synthesized area), `bash tb/run_bench.sh` (top bench alone),
`bash tb/run_issue_bench.sh` (issue controller bench alone) and
`python3 tests/gen_cases.py` (regenerates the model's cases in
`tests/cases/`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3
and the IHP SG13G2 kit under `$PDK_ROOT`. Only SIGNOFF PASS from
`signoff run signoff/efg.toml` counts as signed off.

## Status

**RTL.** The RTL froze for run r06 (commit 0650597), and the outline was
declared from run r15 (doc/physical.rst, section 10.1). Commit 4a0478d
mends two defects in logic that both revisions share: the writer computes
its row limit in 17 bits, so that a band from base row 65,504 on lets rows
from 32 on move on (specification, section 4.1), and the fit compares words
and rows one bit wider, so that no lane in word 0 fits a window anchored at
word 127 (section 4.4). The testbench cases `high_base` and `anchor_wrap`
fail on the RTL before the mend and pass after it (runs/r33_rtl_mends.rst,
section 2). The late change is a patch in eco/ and a script on the routed
database.

**Floorplan.** From run r17 the SRAM columns stand along the west and east
edges and the logic in the spine between them (runs/r17_spine_floorplan.rst).
The physical plan derives it in sections 3 and 4, and the floorplan check
holds its pin sides, keep-outs, region densities and chains. Global
placement spreads the south of the spine (a partial blockage at 85% over
x 850 to 1600 um, y 50 to 700 um, PLACE_SPREAD_AREAS, removed after the
stage) at density 0.60 elsewhere (runs/r30_south_spread.rst).

**Clock tree.** After the tree builder, cts.tcl balances the clock gates,
hangs the SRAM clock pins on their own branches, splits leaves over seven
sinks and mends the register skew's outliers: a flop that the builder hung
on an inner tree net more than 0.2 ns ahead of the mean gets a leaf buffer
of its own, and a buf_8 above leaves more than 0.2 ns behind it becomes a
buf_16 (runs/r33_rtl_mends.rst, section 3).

**Releases.** Release 1.0 is commit df81633 (run r22,
runs/r21_repair_passes.rst, section 5) and release 1.1 commit 9b72bce
(release run r24, runs/r24_release_1_1.rst). Both were signed off with
`signoff run --release` and both carry the two RTL defects above. Release
1.1 put spare islands into the base and made the late change on them in the
metal layers alone (physical plan, section 9; eco/README.rst, section 4).
The runs since, with what each changed and found, are in runs/runs.rst
and their records.

**Run r33** built the design as it now stands (runs/r33_rtl_mends.rst):
the RTL with both mends, the clock tree with its outliers mended (register
skew 0.463 ns at slow in sign-off, against 0.556 ns at the tree stage of
run r32 before the step), and both revisions' views with the shift-mode
models. Both revisions ended in SIGNOFF PASS in one `make signoff`, which
took over the base's final database from the `make final` before it in
the same clone. The base's setup margin at slow is +0.072 ns, against
+0.162 ns for release 1.1 and +0.242 ns for run r30. **Run r34** built the
same design again from an empty clone and signed both revisions off on the
testbench of commit 793645f, whose APB reset checks and core-side access
at the release of the APB reset catch two one-line faults of `efg_apb`
that the bench before it missed (tb/README.rst, section 6.1); every figure
equals r33's.

Open:

* `signoff run --release` was not run on runs r33 and r34, so the current
  design is not a release; release 1.1 stays commit 9b72bce.
* The five-hour target was not judged on the current flow. Run r34 was
  `make final` and then `make signoff` in one clone that started empty,
  2 h 46 min together, on a machine on which every stage ran faster than
  in run r33 for the same result (synthesis 35 s against 70 s, route
  2,613 s against 3,497 s); no scale to a slower machine was measured for
  it (runs/r34_apb_checks.rst, section 3). In run r33 the route stage and
  the first two passes spent long stretches on one core, on router
  markers inside the spread box and just east of it (x 1,615 to 1,635 um,
  y 490 to 500 um; runs/r33_rtl_mends.rst, section 4).
* Global routing put 566 hold buffers into run r33's design where run
  r30's put 303. The cause has not been looked into.
* The spread box (PLACE_SPREAD_AREAS) is in die coordinates, fitted to
  this floorplan; a change that moves the lane select's fabric needs it
  fitted again. The clock tree's outlier step (CTS_OUTLIER_MARGIN) was
  fitted on run r32's tree.
* The stricter copy of the kit's antenna deck that `signoff help closing`
  gives for IHP (a diode counts only where it joins the net at the layer
  checked) was last run on run r30's GDS, where it found four nets over
  200, at most 204.9, and none over 220 (runs/r30_south_spread.rst,
  section 10). It was not run on run r33's GDS. No diode placement that
  joins the diode lower has been made, so a placement may bring a net
  over 220 back, as on runs r26 and r27.
* The repair rounds count changed cells, not pin swaps: a round that only
  swaps pins ends them, and swapped nets keep their old extracted wires in
  the rounds' timing (STA-1651 warnings). The first pass would also lock a
  port buffer that it inserts where insert_buffer put it, as the further
  passes did with their SRAM pin buffers before commit 9d19f8a; no port
  needs one in this design, so it has not happened.
* 29 input ports have a hold delay cell at the pin ahead of their port
  buffer, which hold repair at the clock tree put on the port net. No port
  is buffered twice. Setting the port nets dont_touch at placement would
  put the hold cells behind the port buffer; that needs a rebuild from
  placement and has not been tried.
* The spare flops are not dont_touch (a dont_touch flop stops the tree
  builder, the scan enable's port buffer and hold buffers on its scan
  links); the spare check of every stage holds them instead.
* The flow's own timing reads setup worse than sign-off's (by 0.135 ns on run r33: -0.063 ns
  after pass 2 against sign-off's +0.072 ns at slow; 0.15 to 0.18 ns on
  runs r23 and r26); the
  flow's repair sees the slow and fast corners only. The third pass's skip
  rule leans on that gap (REPAIR3_SKIP_WNS), and in run r33 it skipped a
  pass whose input read -0.063 ns.
* The flow's fanout report counts antenna diodes as loads, so it shows one
  miss from run r33's first pass on (eight diodes on a gate balance net),
  which sign-off, counting without diodes, does not.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top bench and issue controller bench |
| `model/` | reference model |
| `tests/` | case generators and the generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, settings, checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification and datasheet documents |
| `runs/` | run table and run records |
