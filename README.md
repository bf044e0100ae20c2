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

![Final layout of release run r24](runs/layout.png)

The picture shows the final GDS of release run r24 (Metal2 to Metal5 and
TopMetal1), drawn by `make layout-picture`: the ten SRAMs in two columns
along the west and east edges, the read channels between their bands, the
logic in the spine between the columns, and the 110 spare islands of
release 1.1 outlined in red, on a grid of about 150 um over the spine and
of about 75 um over the issue controller and the east half of the output
region, with two beside the FIFO count register.

## Targets and results

**Release 1.1 is commit 9b72bce**, and both of its revisions are **signed
off**. Its release run r24 was one uninterrupted `make signoff` in an empty
clone of that commit (runs/r24_release_1_1.rst). In it,
`signoff run signoff/efg.toml --record` ended in SIGNOFF PASS (28 checks pass;
lock, frozen, rebuilt, levels, faults and record not applicable, the lock
because the clone has no locked copy beside it), and
`signoff run signoff/efg_eco.toml --record` in SIGNOFF PASS (29 checks pass, the
frozen check among them: the late change changes no cell, no placement,
no clock tree and no base layer of the base). After it,
`signoff run --release` ended in SIGNOFF PASS on both revisions. No miss
remains, and signoff/pending is empty. The commits after 9b72bce up to
d9f63a2 change only documentation and run records; commits f25fea9 and
9d19f8a change the repair passes, and run r25 (below) built them.

The figures come from release run r24, which wrote runs/signoff.csv. Every
figure in the table equals that of run r23, the development build of
release 1.1 (runs/r23_spare_islands.rst). Release 1.0's figures (run r21c)
stand beside them for comparison.

| Target | Specification | Base `efg` (release run r24) | Late change `efg_eco` (on r24) | Base, release 1.0 (run r21c) |
|---|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | +0.162 ns at slow; +1.297 ns typical, +1.837 ns fast | +0.161 ns at slow; +1.301 ns typical, +1.839 ns fast | +0.088 ns at slow |
| Hold | 50 ps uncertainty, every corner | +0.263 ns slow, +0.152 ns typical, +0.078 ns fast | +0.263 / +0.152 / +0.078 ns | +0.032 ns fast |
| Shift mode | 40 ns, setup and hold | setup +18.88 ns at slow, hold +0.078 ns at fast | setup +18.88 ns, hold +0.078 ns | +19.05 / +0.089 ns |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | held by sign-off's slack items, which pass | pass | pass |
| Skew at the registers | at most 0.5 ns at slow | 0.449 ns | 0.449 ns | 0.446 ns |
| Skew at port registers | at most 0.5 ns | 0.155 ns | 0.155 ns | 0.132 ns |
| Clock slew | 150 ps at typical | 123 ps | 123 ps | 115 ps |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks; SRAM clock pins 0.616 to 0.762 ns early (fourth pass's clock report) | as built in the base (frozen) | 0.566 to 0.742 ns early |
| Slew, capacitance, fanout | library limits | pass at every corner and mode (19 of 19 items) | pass (19 of 19 items) | pass |
| Port buffers | a buffer at each port | one cell at each of 170 ports; 54 hold cells ahead of a port buffer; no port buffered twice | as base | 55 ports through two cells |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean; 18 nets rerouted | clean |
| Antennas | no violation | 0 nets | 0 nets | 0 nets |
| Frozen against the base | base layers, placement, clock tree, pins, outline | -- | 0 changes in each of ports, pins, pin order, outline, clock tree, placement and base layers; 0 cells added, removed, moved or resized | 74 instances changed |
| Static IR drop | 3% per rail | 0.136% (1.63 mV) | 0.136% | 0.138% |
| Power | (no limit) | 50.7 mW at typical on the workload | 50.7 mW | 49.3 mW |
| Row overhead | at most 10% | 0.28% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die | 2,443.68 x 1,879.92 um | same | same |
| Utilization | 52% | 53.7% (sign-off) | same | 53.2% |
| Cell area | (no limit) | 914,109 um2, 21,954 um2 of it spare | 914,109 um2 (the base's) | 891,130 um2 |
| Size | at most 62,000 cells | 60,238 netlist instances, 1,650 of them spare | same | 58,620 |
| Wire length | (no limit) | 4,845,143 um | 4,845,293 um | 4,809,920 um |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 696 or 697 flops, 110 spare flops among them; shift simulation passes on the final netlist | same chains, its own list; passes | 682 or 683 |
| Four-state reset | no control output unknown | passes on the final netlist | passes | passes |
| Stop thresholds | 5 to 8 free, mf_ready low and toggling, resume at 8 | (base rule) | pass on the final netlist, broken inputs fail | -- |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | 97.9% lines, 95.9% branches | 97.8 / 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | 29 of 30 (96.7%), 20 of 20 | 28 of 30, 20 of 20 |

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
and the gate-level scan shift and four-state reset simulations of the
placed netlist with their deliberately broken inputs. `.ci/run` calls it.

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
results repeat exactly only at one thread count. In
release run r24 (commit 9b72bce, four passes) it took 3 h 31 min from an
empty clone on this project's machine (15 cores, 47 GB, the make pinned to
14 of them). Run r26 (commit 9406584, the flow as it now stands but for
the late change's wire check of commit f270889) took 3 h 32 min in one
make from an empty clone on the same machine and pinning: 2 h 42 min up to
the end of the last pass and 49 min from there to the end of both sign-off
runs (runs/r26_grt_corner_factors.rst, section 5). On a machine that
routes 1.66 times slower that would be about 5 h 51 min. About half an
hour of the route stage and of the first pass each goes to the detailed
router working on one core on a few tiles of the lane select
(section 6 of that record). Run r27 placed at density 0.55 to spread
those tiles: its make took 2 h 36 min on the same machine and pinning
(about 4 h 19 min scaled), with both revisions signed off, but its base
missed the plan's register skew, so the flow keeps 0.60 and builds
r26's database (runs/r27_place_density.rst). Runs r28 and r29 kept 0.55
with the clock gates balanced on the routed wires; r29's make took
3 h 10 min here, on a day when this machine ran slower, and signed off
neither revision, so the flow stays at 0.60 (runs/r28_clock_balance.rst).
From commit dd71841 global placement spreads only the south of the spine
(a partial placement blockage at 85% over the lane select's fabric and
the output units, PLACE_SPREAD_AREAS, removed after the stage), at
density 0.60 elsewhere. **Run r31** (commit e1365ab, the flow as it now
stands) took 3 h 10 min from an empty clone on the same machine and pinning,
with both revisions signed off in that one make: 1 h 54 min up to the
end of the last pass and 1 h 16 min from the final database to the end
of both sign-off runs, on an evening when this machine ran about 20%
slower than for run r30, which did the same base work to the last pass
in 1 h 35 min. On the slower machine that would be about 5 h 3 min, scaling
the multi-threaded stages by 1.66, or 5 h 16 min scaling the whole make
by 1.66; both are estimates, not runs (runs/r30_south_spread.rst, section 9).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make route_repair` (the first repair
pass on the routed wires), `make route_repair2` and `make route_repair3`
(the further passes, each on the extraction of the one before; the final
database is built from the third), `make route_repair4` (a fourth pass, by
hand only), `make negative-checks`, `make unit-area` (each unit's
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

**RTL freeze.** The RTL is frozen as it stood for run r06 (commit 0650597),
and the outline was declared from run r15 (doc/physical.rst, section 10.1).
The late change is a patch in eco/ and a script on the routed database.

**Floorplan.** From run r17 the SRAM columns stand along the west and east
edges and the logic in the spine between them. Against the east-strip
floorplan of run r16 this removed the global-route overflow (2,198 to 0)
and took setup at global route from -2.93 ns to -0.05 ns after repair
(runs/r17_spine_floorplan.rst). The physical plan derives it in sections 3
and 4, and the floorplan check holds its pin sides, keep-outs, region
densities and chains.

**Release 1.0** is commit df81633, made by run r22 (the tag `v1.0` that
earlier notes named is not on the landed branch, so each release is stated
by its commit). `make signoff` in a clone that started empty built every
stage from synthesis to the first repair pass at commit c89cc9b, and then
the rest at df81633, which changes no earlier stage. Both revisions ended
in SIGNOFF PASS, and `signoff run --release` passed on both
(runs/r21_repair_passes.rst, section 5). Its figures are those of run
r21c. Release 1.0 stays buildable from its commit.

**Release 1.1** puts spare islands into the base and makes the late change
on them in the metal layers alone, so that both revisions share every base
layer (physical plan, section 9; eco/README.rst, section 4). It is commit
9b72bce, made by release run r24: one uninterrupted `make signoff` in an
empty clone of that commit, followed by `signoff run --release` on both
revisions, all ending in SIGNOFF PASS (runs/r24_release_1_1.rst). Every
figure of both sign-off reports equals that of run r23, its development
build (runs/r23_spare_islands.rst). The late change uses island 1, beside
the FIFO count register, with 18 nets rerouted and every other wire held
(runs/r23_spare_islands.rst, section 7).

**Run r25** built the base and the late change with the flow of commit
9d19f8a: three repair passes on the routed wires, each
repairing in rounds with the nets that it changes timed on their global
routes. Both revisions ended in SIGNOFF PASS (base 28 checks, late change
29), with setup +0.107 ns at slow and hold +0.075 ns at fast, every figure
at least as good as release 1.0's and setup 0.055 ns short of release
1.1's margin (runs/r25_repair_rounds.rst, section 4; recorded figures in
runs/r25_signoff.csv, layout in runs/r25_layout.png). It ran in two makes
and `signoff run --release` was not run on it, so it is not a release; the
table above stays release 1.1's.

**Run r26** built the base with global routing at sign-off's corner
factors (commit 9406584), in one `make signoff` from an empty clone. The
routed setup at slow read -0.365 ns on the flow's extraction where r25's
read -0.688 ns, the second pass left the flow's setup positive
(+0.100 ns), and the third found nothing to mend. The base ended in
SIGNOFF PASS (28 checks) with setup +0.248 ns at slow and hold +0.059 ns
at fast: setup has more margin than both releases, hold less than release
1.1 and more than 1.0, and cell area, wire length and power are above
both releases' (runs/r26_grt_corner_factors.rst, section 4; recorded
figures in runs/r26_signoff.csv, layout in runs/r26_layout.png). The late
change failed sign-off in that make on one Metal2 spacing that its scratch
route had not seen; commit f270889 adds the check that finds and reroutes
it, and the late change's chain ran again at that commit in a second make:
SIGNOFF PASS (29 checks) with setup +0.169 ns at slow, its worst path from
the FIFO count register whose nets the change loads, and hold +0.059 ns
at fast. `signoff run --release` was not run on r26, so it is not a
release either.

**Run r27** placed at PLACE_DENSITY 0.55, the placer's floor for this
core, in place of 0.60 (commit 7d7b52e), in one `make signoff` from an
empty clone: 2 h 36 min, about 4 h 19 min scaled to the slower machine,
within the five-hour target. Its route stage took 2,155 s against
r26's 5,300 s: the first detailed_route call ended in 1,473 s with no
one-core tail, and the first pass took 1,249 s against 1,954 s. Both
revisions ended in SIGNOFF PASS in that make (base 28 checks, late
change 29), with setup +0.199 ns at slow and hold +0.077 ns at fast in
both. But the spread clock tree read a register skew of 0.586 ns at slow,
against the plan's target of at most 0.5 ns, which sign-off reports and
does not judge, and the routed utilization of 54.1% failed the
floorplan check's band of two points over 52%, so the make ended with
status 2 on that check. PLACE_DENSITY went back to 0.60 (commit 28f2fbd),
so the flow builds r26's database again
(runs/r27_place_density.rst; recorded figures in runs/r27_signoff.csv,
layout in runs/r27_layout.png). r27 is not a release.

**Runs r28 and r29** kept PLACE_DENSITY 0.55 and gave the clock tree what
r27 lacked (commit 34d8591): no dummy loads from the tree builder, and a
balancing of the clock gates on the routed extraction in the first repair
pass (flow/scripts/clock_balance.tcl in that commit), which steps early
gates' balance buffers to slower cells and the tree buffer ahead of a
late gate's long wire up to sg13g2_buf_16. Run r28 stopped at global
route: the incremental routes after repair ended congested, and after
the antenna jumpers the stage had no global routes for its estimates. Commit 113a5a4 ends
that stage with one full global route, and run r29, one `make signoff`
from an empty clone of it, built every stage. Sign-off read a register
skew of 0.360 ns at slow (r27: 0.586 ns) and the final database passed
the floorplan check (54.0%). But the base failed sign-off, setup at
slow -0.193 ns on mf_ready to fifo_count[2] (four rebuffer cells that the
repair passes put on that path, and port budgets that count from a mean
clock arrival the balancing had raised by 0.078 ns) and one capacitance
limit, and the late change stopped on two router markers of its scratch
route against a held net. Commit bd62f06 sets the flow back to that of
commit 6df192f, which builds r26's database (runs/r28_clock_balance.rst;
layout in runs/r29_layout.png). Neither run is a release.

**Runs r30 and r31** keep density 0.60 and spread only the south of the
spine at global placement (commit dd71841): a partial blockage at 85%
over x 850 to 1600 um, y 50 to 700 um, removed after the stage, took the
router's stubborn squares from 317 to 392 signal pins to 295 to 332 on
r26's placement. In run r30 (one `make signoff` from an empty clone of
dd71841) the route stage took 2,558 s against r26's 5,300 s, the first
detailed_route call's one-core tail 463 s against 2,093 s, and the first
pass 1,025 s against 1,954 s. The base ended in SIGNOFF PASS with setup
+0.242 ns at slow, hold +0.081 ns at fast and a register skew of
0.403 ns (r26: 0.469), within the plan's 0.5 ns, and the routed
utilization of 53.7% passed the floorplan check. Its late change stopped
in eco.tcl: the count registers' reset nets had no room under the fanout
limit. Commit e1365ab lets the spare flop take the nearest reset-tree net
with room and lets the late change free the held nets that its router's
and checker's markers name (dd71841 freed them for the scratch route
only), and run r31, one `make signoff` from an empty clone of e1365ab,
rebuilt the same base (same final DEF, same sign-off figures) and
signed off both revisions in that one make: base SIGNOFF PASS (28
checks, every item as r30's) and late change SIGNOFF PASS (29 checks,
frozen among them; setup +0.255 ns at slow, hold +0.081 ns at fast) (runs/r30_south_spread.rst; recorded figures in
runs/r30_signoff.csv and runs/r31_signoff.csv, layout in runs/r30_layout.png). Neither run is
a release: `signoff run --release` was not run.

Open:

* `make signoff` takes 3 h 10 min here (run r31), which is about five
  hours on the slower machine by estimate (5 h 3 min by stage, 5 h 16 min
  by a uniform factor), not below it; no run was made on that machine.
  What is left after the router's one-core tail went is the length of
  the multi-threaded routing and repair stages and of sign-off's own
  checks (its DRC deck alone took 53 to 59 min in r31), which the flow
  does not control (runs/r30_south_spread.rst, section 9).
* The spread box (PLACE_SPREAD_AREAS) is in die coordinates, fitted to
  this floorplan; a change that moves the lane select's fabric needs it
  fitted again.
* The stricter copy of the kit's antenna deck that `signoff help closing`
  gives for IHP (a diode counts only where it joins the net at the layer
  checked) found one SRAM-input net over the 220 that those notes let
  stand on each of runs r26 and r27 (A_ADDR[6] of
  u_line_buffer.bank_r3_c1: 247.4 and 232.6), whose diode the router
  joined above the net's long wire (runs/r27_place_density.rst, section
  10). On run r30's GDS, which r31's base equals, it found four nets over
  200, at most 204.9, and none over 220 (runs/r30_south_spread.rst,
  section 10). No diode placement that joins the diode lower has been
  made, so a later placement may bring such a net back.
* The repair rounds count changed cells, not pin swaps: a round that only
  swaps pins ends them, and swapped nets keep their old extracted wires in
  the rounds' timing (STA-1651 warnings). The first pass would also lock a
  port buffer that it inserts where insert_buffer put it, as the further
  passes did with their SRAM pin buffers before commit 9d19f8a; no port
  needs one in this design, so it has not happened.
* 54 input ports have a hold delay cell at the pin ahead of their port
  buffer, which hold repair at the clock tree put on the port net. No port
  is buffered twice any more. Setting the port nets dont_touch at
  placement would put the hold cells behind the port buffer; that needs a
  rebuild from placement and has not been tried.
* The spare flops are not dont_touch (a dont_touch flop stops the tree
  builder, the scan enable's port buffer and hold buffers on its scan
  links); the spare check of every stage holds them instead.
* The flow's own timing reads setup about 0.15 to 0.18 ns worse than
  sign-off's (-0.009 against +0.162 ns at slow on run r23, +0.100 against
  +0.248 ns on run r26); the flow's repair sees the slow and fast corners
  only. The third pass's skip rule leans on that gap (REPAIR3_SKIP_WNS).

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
