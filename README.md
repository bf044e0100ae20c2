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

![Final layout of run r20d](runs/layout.png)

The picture shows the final GDS of run r20d (Metal2 to Metal5 and
TopMetal1), drawn by flow/scripts/layout_picture.py: the ten SRAMs in two
columns along the west and east edges, the read channels between their
bands, and the logic in the spine between the columns. Metal5 runs
east-west over the SRAMs.

## Targets and results

Neither revision is **signed off**. Setup at slow misses by 0.627 ns on 15
endpoints of the lane select, and slew and capacitance miss on 18 and 6
pins at slow, most of them SRAM write-data inputs; every other check of
sign-off passes for both revisions, antennas included. Every miss stands
in signoff/pending with its figure and cause.

The figures come from run r20d, built in a clean clone of the repository
at commit 3f686a2: its stages up to global route were built at commit
b7aea2d and routing at 652641b, and are unchanged since (the stage hashes
matched), the repair stage on the routed wires at 65770b6, and the final
database, GDS, views, checks, late change and sign-off runs at 3f686a2.
The sign-off runs (`signoff run --record`) wrote build/signoff/efg and
build/signoff/efg_eco and the figures in runs/signoff.csv. The base's
ended in SIGNOFF FAIL (25 groups pass; slack and electrical open), only
because the antenna row of signoff/pending no longer matched any failure;
the late change's run reported the same groups open and the same stale
antenna row (its verdict line is in runs/r20b_routed.rst, section 6).
With those rows removed, `signoff run --only antenna` passes for both
revisions. The
run records are runs/r20b_routed.rst and runs/runs.rst.

| Target | Specification | Base `efg` (run r20d) | Late change `efg_eco` (on r20d) |
|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | **-0.627 ns** at slow (15 of 11,740 endpoints, lane select, 2.94 ns in all); +1.260 ns typical, +1.792 ns fast | **-0.627 ns** at slow (15 of 11,742) |
| Hold | 50 ps uncertainty, every corner | +0.264 ns slow, +0.122 ns typical, +0.034 ns fast | passes |
| Shift mode | 40 ns, setup and hold | passes (hold +0.089 ns at fast) | passes |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | held by sign-off's slack items, which pass except setup at slow | as base |
| Skew at port registers | at most 0.5 ns (sign-off) | 0.132 ns | passes |
| Skew at the registers | at most 0.5 ns at slow | 0.448 ns (sign-off figure clock_skew_ns) | as base |
| Clock slew | sign-off limit | 115 ps, passes | as base |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks; SRAM clock pins 0.575 to 0.740 ns early (repair stage's clock report, floorplan check on the final database passes) | new flop on a reset net of 6 loads |
| Slew, capacitance, fanout | library limits | **18 slew, 6 capacitance** pins over at slow (worst A_DIN[38] of bank_r0_c1, 0.670 ns against 0.595); 4 slew and 1 capacitance at typical, 5 slew at fast, SRAM pins; fanout passes | as base |
| Port buffers | a buffer at each port | every port buffered (item passes) | as base |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean |
| Antennas | no violation | 0 nets | 0 nets |
| Static IR drop | 3% per rail | 0.138% (1.66 mV), feed points at the strap ends | as base |
| Power | (no limit) | 49.3 mW at typical on the workload | as base |
| Row overhead | at most 10% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die, declared at RTL freeze | 2,443.68 x 1,879.92 um (4,593,923 um2) | same |
| Utilization | 52% | 53.1% (sign-off) | same |
| Size | 31,000 planned, about 58,000 at 8 lanes (specification, section 1) | 58,452 netlist instances without fill, taps and diodes | 15 cells added, 6 removed, 74 instances changed with fill |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 682 or 683 flops; shift simulation passes on the final netlist | chain 1 of 683 with the new flop; passes |
| Four-state reset | no control output unknown | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | 97.9%, 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (2 proved equivalent), 20 of 20 | 29 of 30, 20 of 20 |

Bold figures miss their target. The late change's figures that the table
gives as "passes" or "as base" are those of its sign-off run, which
passes the item; its own figures are in runs/signoff.csv. The setup miss
lies in the lane select, through sg13g2_buf_1 fanout buffers from repair
at global route that each drive about 200 fF. The repair stage on the
routed wires (flow/scripts/route_repair.tcl, in the chain since commit
3f686a2) reads the kit's extraction at sign-off's corner factors (1.12
and 0.88 times the rules' capacitance) and took setup from -1.049 ns
(run r20b, routed checkpoint) to -0.627 ns and slew misses from 43 to 18,
and left no antenna violation; it undershoots because the nets it changes
are timed on estimates, which read long nets better than the extraction.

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

`make signoff` builds the routed database of the base revision, its GDS
and hand-off views, runs the floorplan check on the final database (with
the clock tree figures), the scan shift and four-state simulations of the
final netlist and `signoff run signoff/efg.toml --record`, then makes the
late change (`eco-copy` applies the patches in eco/ to a copy,
`eco-synth` synthesizes it whole, `eco` runs flow/scripts/eco.tcl on the
base's final database), its simulations, GDS, views and hand-off folder,
and `signoff run signoff/efg_eco.toml --record`. `make handoff` gathers the
base's views with a manifest in build/handoff/efg/. It takes hours and
runs outside CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `make route_repair` (the repair stage
on the routed wires, which the final database is built from), `make unit-area` (each unit's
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

**Release.** Release 1.0 is not yet stated. Commit 3f686a2 is its
candidate: only the misses listed below remain, after three attempts at
each of them (setup and electrical: repair on the extracted wires r19b,
repair on fitted estimates r20b, repair on the routed wires at sign-off's
corners r20c and r20d; antennas: diodes after routing r19, jumpers r20b,
the repair stage's rounds r20d, which cleared them). The steps of `make
signoff` ran in a clean clone at that commit, one make target at a time,
with the base and the late change side by side and with the stages up to
routing reused from earlier commits by their hashes; a single `make
signoff` from an empty checkout, which the release asks for, has not been
run. `signoff run --release` on efg reports SIGNOFF FAIL: slack and
electrical fail, and so did the stale antenna row of signoff/pending and
the record check, because the clone's runs/signoff.csv still held the
r20b figures (runs/r20b_routed.rst, section 6). The release run of
efg_eco had not ended when this pass ended.

Open (signoff/pending has each figure):

* Setup at slow misses by 0.627 ns on 15 endpoints in the lane select
  (run r20d). A second pass of the repair stage on its own output, or
  estimates at the slow corner's factor for the nets it changes, are the
  next steps.
* 18 slew and 6 capacitance misses at slow, most on SRAM write-data
  inputs and two SRAM output loads; the SRAM limits at typical are not
  seen by the flow's repair, which loads slow and fast only.
* The repair stage adds 139 port buffers on a database whose ports are
  already buffered at placement (its count of ports without a buffer of
  their own is wider than sign-off's); not yet examined.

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
