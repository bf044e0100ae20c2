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

![Final layout of run r19](runs/layout.png)

The picture shows the final GDS of run r19 (Metal2 to Metal5 and
TopMetal1): the ten SRAMs in two columns along the west and east edges,
the read channels between their bands, and the logic in the spine between
the columns. Metal5 runs east-west over the SRAMs.

## Targets and results

Neither revision is **signed off**. The full `signoff run` of the base
revision on run r19 ends in SIGNOFF OPEN (26 checks pass; antenna, slack and electrical are open), and that of the late change
ends in SIGNOFF OPEN as well (27 checks pass, frozen and equivalence with the patched RTL among them; antenna, slack and electrical are open). Every miss stands in signoff/pending with its figure and
cause. The figures come from the database of run r19, built by the flow of
commit 51cc1c2 (its stages up to detailed routing are unchanged since
commit afd7d8a), and from the sign-off runs in build/signoff/efg and build/signoff/efg_eco
(figures in runs/signoff.csv). The flow at the present commit differs from
that of run r19 in its parasitic estimates, port buffers, antenna jumpers
and views (runs/r20_calibrated_parasitics.rst), and has been run only to
global route (run r20b), so the table does not describe what it builds.
The following table gives each target against its figure.

| Target | Specification | Base `efg` (run r19) | Late change `efg_eco` |
|---|---|---|---|
| Setup, core_clk | 8.695 ns at slow, 5% OCV, extracted | **-1.835 ns** at slow (128 of 11,740 endpoints, lane select); +1.331 ns typical, +1.847 ns fast | **-1.836 ns** at slow |
| Hold | 50 ps uncertainty, every corner | **-0.118 ns** slow, -0.073 ns typical, -0.062 ns fast (2 to 5 SRAM write-data pins) | **-0.069 ns** slow, -0.032 ns fast |
| Shift mode | 40 ns, setup and hold | passes (hold +0.042 ns at fast) | passes (hold +0.042 ns at fast) |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | met at slow on sign-off's extraction (worst +0.39 ns setup, mf_ready; +0.04 ns hold, bm_ inputs) | as base |
| Skew at port registers | at most 0.5 ns (sign-off) | 0.140 ns | 0.138 ns |
| Skew at the registers | at most 0.5 ns at slow | **0.536 ns** (sign-off figure, not judged by it) | **0.533 ns** |
| Clock slew | sign-off limit | 101 ps, passes | as base |
| Clock tree | leaves of at most 7 sinks, fanout 8, SRAMs 0.5 to 1.0 ns early | 7 sinks, no fanout miss on the tree, SRAMs 0.58 to 0.92 ns early (global route) | new flop on a leaf of 7, now 8 |
| Slew, capacitance, fanout | library limits | **55 slew, 47 capacitance** pins over at slow; fanout passes | as base |
| Port buffers | a buffer at each port | **115 ports without** | as base |
| Routing, DRC, LVS | clean, no waiver | 0 router violations, 0 DRC markers, LVS clean | 0 router violations, 0 DRC markers, LVS clean |
| Antennas | no violation | **3 nets** (worst ratio 254.8 against 200) | **4 nets** (the base's 3 and the SRAM clock branch) |
| Static IR drop | 3% per rail | 0.134% (1.6 mV), feed points at the strap ends | 0.134% |
| Power | (no limit) | 49.1 mW at typical on the workload | 49.1 mW |
| Row overhead | at most 10% | 0.28% | 0.28% |
| Conflict-free band | 0 extra cycles | 0 | 0 |
| Strobe to first state | at most 15 cycles | 12 | 12 |
| Outline | 2,443.68 x 1,879.92 um die, declared at RTL freeze | 2,443.68 x 1,879.92 um (4,593,923 um2) | same |
| Utilization | 52% | 53.0% (sign-off) | same |
| Size | 31,000 planned, about 58,000 at 8 lanes (specification, section 1) | 58,295 netlist instances without fill, taps and diodes | +9 logic cells (15 added, 6 removed) |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 682 or 683 flops; shift simulation passes on the final netlist | chain 1 of 683 with the new flop; passes |
| Four-state reset | no control output unknown | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | 97.9%, 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (2 proved equivalent), 20 of 20 | 29 of 30, 20 of 20 |

Bold figures miss their target. The setup miss lies in the lane select,
whose paths read about 1.2 ns worse on the extracted wires than on the
estimates that repair used. The repair stage on the extracted wires
(flow/scripts/route_repair.tcl) took the base to +0.025 ns setup and
+0.050 ns hold on its own extraction, buffered every port and repaired
slew and capacitance, but its detailed routing stalled at 9 to 13
violations and it was stopped (runs/r19b_route_repair.rst). The cause was
resized cells locked at their old place, which overlapped their
neighbours; with only unchanged cells locked its detailed routing on the
r19 database reached zero violations, but its antenna rounds were not
finished, so it is not yet in the chain.

The gap between estimate and extraction was traced to the flow's layer
values, which read Metal5 at 40% of its extracted capacitance. With values
fitted to the kit's extraction, the global route of r19 reads -0.935 ns
setup and -0.122 ns hold instead of -0.062 and +0.008, against -1.289 and
-0.169 extracted (runs/r20_calibrated_parasitics.rst). Run r20b, repaired
on the fitted values, reaches -0.039 ns setup and +0.034 ns hold at global
route with no overflow and two slew misses. It has not been routed to the
end.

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

**Release.** No release is stated. Release 1.0 needs both revisions signed
off, or only misses left after three well-founded attempts each, and a
`make signoff` from a clean checkout. Neither is the case yet, and
`signoff run --release` was not run. The database of run r19 was built in
a working tree whose committed scripts are those named above; a `make
signoff` from a clean checkout was not run in this pass.

Open (signoff/pending has each figure):

* Setup at slow misses by 1.835 ns in the lane select and hold by up to
  0.118 ns on two SRAM write-data pins; slew, capacitance and port buffers
  miss; three antenna nets remain on long write-data nets (run r19). Two
  attempts have been made at the cause: the repair stage on the extracted
  wires, whose detailed routing stalled (r19b), and repair on fitted
  estimates with port buffers at placement and antenna jumpers before
  detailed routing (r20b), which is not yet routed. If the remaining gap
  of 0.35 ns between the fitted estimates and the extraction holds, r20b
  will still miss setup.
* The present flow has not built a final database; the next pass routes
  r20b from its global route, signs it off, and rebuilds the late change
  on it.
* The skew at the registers is 0.536 ns at slow against the target of
  0.5 ns (sign-off's figure; its port-register skew of 0.140 ns passes).
* The late change inherits the base's misses and adds one antenna net on
  the SRAM clock branch, whose wire its router rerouted.
* Three attempts per missed target, the clean-checkout `make signoff` and
  release 1.0 are still to come.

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
