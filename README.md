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

![Final layout of run r21c](runs/layout.png)

The picture shows the final GDS of run r21c (Metal2 to Metal5 and
TopMetal1), drawn by flow/scripts/layout_picture.py: the ten SRAMs in two
columns along the west and east edges, the read channels between their
bands, and the logic in the spine between the columns. Metal5 runs
east-west over the SRAMs.

## Targets and results

The base revision `efg` is **signed off**: `signoff run signoff/efg.toml`
on run r21c ends in SIGNOFF PASS (28 groups pass; lock, frozen, rebuilt,
levels, faults and record not applicable). The late change `efg_eco`
is **signed off** too: `signoff run signoff/efg_eco.toml` on the same run
ends in SIGNOFF PASS (29 groups pass). No miss remains, and
signoff/pending is empty.

The figures come from run r21c (and run r22 gives the same): `make signoff`, started at commit
12d8dca and moved during the second repair pass to df81633 (which only
empties signoff/pending; the Makefile and scripts are the same), in a clone
whose stages up to the first repair pass on the routed wires are those of
run r20d (the stage hashes matched, so make kept them), with the three
further repair passes, the final database, GDS, views, checks, late
change and both recorded sign-off runs built by that make. The recorded
runs wrote runs/signoff.csv. Run r22 repeats the whole build in a clone
that started empty (runs/r21_repair_passes.rst, section 5). The run
records are runs/r21_repair_passes.rst and runs/runs.rst.

| Target | Specification | Base `efg` (run r21c) | Late change `efg_eco` (on r21c) |
|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | +0.088 ns at slow; +1.259 ns typical, +1.792 ns fast | +0.088 ns at slow (the base's worst path; the stop logic is not on it) |
| Hold | 50 ps uncertainty, every corner | +0.272 ns slow, +0.119 ns typical, +0.032 ns fast | +0.272 / +0.119 / +0.032 ns |
| Shift mode | 40 ns, setup and hold | passes (setup +19.05 ns at slow, hold +0.089 ns at fast) | passes |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | held by sign-off's slack items, which pass | as base |
| Skew at port registers | at most 0.5 ns (sign-off) | 0.132 ns | passes |
| Skew at the registers | at most 0.5 ns at slow | 0.446 ns (sign-off figure clock_skew_ns) | as base |
| Clock slew | sign-off limit | 115 ps, passes | as base |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks; SRAM clock pins 0.566 to 0.742 ns early (fourth repair pass's clock report; floorplan check on the final database passes) | new flop on a free leaf (7 sinks before, 8 after, fanout limit 8), 11 um away; reset net net23862 |
| Slew, capacitance, fanout | library limits | pass at every corner and mode (19 of 19 items) | pass (19 of 19 items) |
| Port buffers | a buffer at each port | every port buffered (item passes); 55 ports through two buffers in series | as base |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean; 25 nets with changed pins routed |
| Antennas | no violation | 0 nets | 0 nets |
| Static IR drop | 3% per rail | 0.138% (1.66 mV), feed points at the strap ends | as base |
| Power | (no limit) | 49.3 mW at typical on the workload | as base |
| Row overhead | at most 10% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die, declared at RTL freeze | 2,443.68 x 1,879.92 um (4,593,923 um2) | same |
| Utilization | 52% | 53.2% (sign-off) | same |
| Size | 31,000 planned, about 58,000 at 8 lanes (specification, section 1) | 58,620 netlist instances without fill, taps and diodes | 58,629 netlist instances; 74 instances added, removed, moved or resized with fill (limit 200) |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 682 or 683 flops; shift simulation passes on the final netlist | chain 1 of 683 with the new flop; passes |
| Four-state reset | no control output unknown | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | 97.9%, 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (2 proved equivalent), 20 of 20 | 29 of 30, 20 of 20 |

The late change's figures that the table gives as "passes" or "as base"
are those of its sign-off run, which passes the item; its own figures are
in runs/signoff.csv. Setup at slow went from -0.627 ns (run r20d, one
repair pass on the routed wires) to +0.088 ns, and the 18 slew and 6
capacitance misses to none, through three further passes of the repair on
the routed wires, each on the extraction of the pass before
(flow/scripts/route_repair_again.tcl): the first pass timed the nets it
changed on estimates, which read long nets short, and repair_design
planned buffers for the SRAM pins on the same estimates; the third pass
buffers SRAM pins over the limits beside the pin, the fourth sizes up the
one cell left over its capacitance limit.

## Test command

```
make test
```

It runs `signoff run signoff/efg.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
early sign-off on the placed database, the floorplan and scan check on the
placed database, and the gate-level scan shift and four-state reset
simulations of the placed netlist with their deliberately broken inputs.
`.ci/run` calls it. A clean run took 11 minutes on four threads.

`make signoff` builds the routed database of the base revision and its
four repair passes on the routed wires, its GDS and hand-off views, runs
the floorplan check on the final database (with the clock tree figures)
and the scan shift and four-state reset simulations of the final netlist.
Then `signoff run signoff/efg.toml --record` and the late change go side
by side: `eco-copy` applies the patches in eco/ to a copy, `eco-synth`
synthesizes it whole, `eco` runs flow/scripts/eco.tcl on the base's final
database, then its simulations, GDS, views and hand-off folder, and
`signoff run signoff/efg_eco.toml --record`. The target fails at the end
if any step failed, and names them. `make handoff` gathers the base's
views with a manifest in build/handoff/efg/. It takes about five hours
from an empty checkout and runs outside CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make route_repair` (the first repair
pass on the routed wires), `make route_repair2`, `make route_repair3` and
`make route_repair4` (the further passes, each on the extraction of the
one before; the final database is built from the fourth), `make unit-area` (each unit's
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

**Release 1.0** is commit df81633 (tag `v1.0`), made by run r22:
`make signoff` in a clone of the repository that started empty, at
commit c89cc9b, built every stage from synthesis to the first repair pass
on the routed wires; the make was then stopped, the clone moved to
df81633, which changes no stage up to that pass (their hashes matched),
and `make signoff` built the further repair passes, the final databases,
GDS and views, the project's checks and both recorded
sign-off runs. Both ended in SIGNOFF PASS, and the make ended with
status 0. Its figures are those of run r21c in the table above: every
sign-off figure but the simulation time is the same, and the final DEF
and the slow SPEF of the fourth repair pass have the same MD5 sums in both
builds. `signoff run --release` on run r22: efg SIGNOFF PASS (29
groups pass, the record check among them); efg_eco SIGNOFF PASS (30 groups pass). On
run r21c the efg release run passed as well; the efg_eco one there was
killed by the kernel's out-of-memory killer while four sign-off runs
shared the machine, and was not repeated.

Open:

* A single `make signoff` from an empty checkout of the release commit,
  without the change of commit on the way, has not been run; it takes
  about five hours. Run r22 built every stage from empty, in two make
  runs at two commits that share every stage up to the first repair pass.
* The first repair pass on the routed wires buffers every port a second
  time: 55 ports pass through two buffers in series on the final database
  of run r20d (runs/r21_repair_passes.rst, section 6). Sign-off's port
  buffer and port budget items pass.
* The flow's own timing reads setup about 0.16 ns worse than sign-off's
  (-0.068 against +0.088 ns at slow on run r21c); the flow's repair sees
  the slow and fast corners only.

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
