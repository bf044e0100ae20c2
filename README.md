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

![Final layout of run r20b](runs/layout.png)

The picture shows the final GDS of run r20b (Metal2 to Metal5 and
TopMetal1), drawn by flow/scripts/layout_picture.py: the ten SRAMs in two
columns along the west and east edges, the read channels between their
bands, and the logic in the spine between the columns. Metal5 runs
east-west over the SRAMs.

## Targets and results

Neither revision is **signed off**. The full `signoff run` of the base
revision on run r20b ends in SIGNOFF OPEN (25 groups pass; antenna, slack
and electrical are open), and that of the late change ends in SIGNOFF
OPEN as well (26 groups pass, frozen and equivalence with the patched RTL
among them; antenna, slack and electrical are open). Every miss stands in
signoff/pending with its figure and cause. The figures come from run
r20b: its stages up to global route were built in a clean clone at commit
b7aea2d, routing and everything after it at commit 652641b (no stage up
to routing changed between them), with FINAL_SOURCE = 5_2_route.odb, and
the late change with ECO_WINDOW = 25 (committed in 909ae70). The sign-off
runs wrote build/signoff/efg and build/signoff/efg_eco; their recorded
figures are in runs/signoff.csv and the run record is
runs/r20b_routed.rst. The following table gives each target against its
figure.

| Target | Specification | Base `efg` (run r20b) | Late change `efg_eco` (on r20b) |
|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | **-1.049 ns** at slow (82 of 11,740 endpoints, lane select); +1.237 ns typical, +1.770 ns fast | **-1.056 ns** at slow (84 of 11,742) |
| Hold | 50 ps uncertainty, every corner | +0.198 ns slow, +0.080 ns typical, +0.029 ns fast | +0.173, +0.081, +0.031 ns |
| Shift mode | 40 ns, setup and hold | passes (hold +0.029 ns at fast) | passes (hold +0.031 ns at fast) |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | held by sign-off's slack items, which pass except setup at slow | as base |
| Skew at port registers | at most 0.5 ns (sign-off) | 0.106 ns | 0.109 ns |
| Skew at the registers | at most 0.5 ns at slow | 0.445 ns (sign-off figure clock_skew_ns) | 0.445 ns |
| Clock slew | sign-off limit | 115 ps, passes | 115 ps |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks; SRAM clock pins **0.499 ns** early against the mean register latency after routing (floorplan check on the final database fails by 1 ps) | as base |
| Slew, capacitance, fanout | library limits | **43 slew, 20 capacitance** pins over at slow; SRAM write-data slew over at typical (6) and fast (7); one SRAM output load over at typical; fanout passes | as base, and **fanout 9** at the reset buffer that the new flop joined |
| Port buffers | a buffer at each port | every port buffered (item passes) | as base |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean |
| Antennas | no violation | **3 nets** (worst ratio 275.2 against 200) | **3 nets** (the base's) |
| Static IR drop | 3% per rail | 0.138% (1.66 mV), feed points at the strap ends | 0.138% |
| Power | (no limit) | 49.2 mW at typical on the workload | 49.2 mW |
| Row overhead | at most 10% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die, declared at RTL freeze | 2,443.68 x 1,879.92 um (4,593,923 um2) | same |
| Utilization | 52% | 53.0% (sign-off) | same |
| Size | 31,000 planned, about 58,000 at 8 lanes (specification, section 1) | 58,119 netlist instances without fill, taps and diodes | 15 cells added, 6 removed |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 682 or 683 flops; shift simulation passes on the final netlist | chain 1 of 683 with the new flop; passes |
| Four-state reset | no control output unknown | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | 97.9%, 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (2 proved equivalent), 20 of 20 | 29 of 30, 20 of 20 |

Bold figures miss their target. The setup miss lies in the lane select,
through fanout buffers that repair at global route added on estimates.
The flow's own timing of the routed database read -0.616 ns with the
kit's nominal extraction; sign-off times the slow corner at 1.12 times the
rules' capacitance, and with that factor the flow reads -1.210 ns and the
same 43 slew and 20 capacitance misses as sign-off (runs/r20b_routed.rst,
section 2). The repair stage on the routed wires
(flow/scripts/route_repair.tcl) now reads the scaled corners. Its first
full run (r20c, nominal corners) routed clean with no antenna violation
but made setup worse, since the nets it changed timed without wire
(EST-0027); that is fixed, and its run at sign-off's corners (r20d) is
the next attempt. It is not in the chain yet (FINAL_SOURCE =
5_2_route.odb).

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
on the routed wires, not yet in the chain), `make unit-area` (each unit's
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

**Release.** No release is stated. Release 1.0 needs both revisions
signed off, or only misses left after three well-founded attempts each,
and a `make signoff` from a clean checkout. The sign-off of run r20b ran
the steps of `make signoff` in two clean clones, one make target at a
time, with the base and the late change side by side; `signoff run
--release` was not run.

Open (signoff/pending has each figure):

* Setup at slow misses by 1.049 ns in the lane select (run r20b); slew and
  capacitance miss at slow, SRAM write-data slew at typical and fast;
  three antenna nets remain on long write-data nets beside the SRAM
  inputs. Attempts at the setup cause so far: repair on the extracted
  wires (r19b, routing stalled), repair on fitted estimates (r20b, -1.049
  ns), repair on the routed wires with nominal corners (r20c, worse on its
  own figures, cause found); r20d at sign-off's corners is running.
* The SRAM clock pins lead the mean register latency by 0.499 ns after
  routing, against the plan's 0.5 ns (the project's floorplan check on
  the final database fails on it).
* The late change joins its new flop to a reset buffer that already had
  eight loads (fanout 9 at sign-off); eco.tcl now picks a reset net with
  room (commit da955d6), not yet signed off.
* The repair stage adds 139 port buffers on a database whose ports are
  already buffered at placement (its count of ports without a buffer of
  their own is wider than sign-off's); not yet examined.
* Release 1.0 is still to come.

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
