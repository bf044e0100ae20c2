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

![Placement of run r06](runs/place.png)

The picture shows run r06 after detailed placement: the ten SRAMs in the
bands of the floorplan on the west, the logic in the channels and the east
strip.

## Targets and results

The block is **not signed off**. It has been taken through detailed
placement only. The following table gives each target of the specification
against the latest measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.695 ns at slow, 1.08 V, 125 C, 5% OCV | WNS -0.032 ns placed, ideal clocks, estimated parasitics (limit for the trial netlist -0.43 ns) | r06 |
| Hold | 50 ps uncertainty, slow and fast | +0.057 ns slow and -0.144 ns fast after the clock tree | r07 |
| Clock tree | leaves of at most 7 sinks, SRAMs 0.5 to 1.0 ns early | 7 sinks, SRAMs 0.53 to 0.66 ns early, skew 0.556 ns | r07 |
| Row overhead, sustained workload | at most 10% | 0.28% | bench workload |
| Conflict-free band | 0 extra cycles | 0 | bench conflict_free |
| Strobe to first state | at most 15 cycles | 12 | bench latency |
| Lane count | 8 to 16, nearest 31,000 cells | 8 (27,363 cells, quick synthesis) | r01 |
| Utilization | 52% | 51.2% | r06 |
| Outline | rectangle 1.3:1 | core 2,423.5 x 1,859.8 um (1.303) | r06 |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | constraints pass the early sign-off; not yet timed at sign-off | CI |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; not yet routed | -- |
| Static IR drop | 3% per rail | not run | -- |
| Coverage | 90% lines and branches | 97.7% lines, 95.6% branches | CI |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | CI |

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

`make signoff` builds the routed database, the GDS and the hand-off views
(`build/efg/views/`: LEF, Liberty at slow, typical and fast, SPEF, SDC, and
`build/efg/6_final.v`), runs the floorplan check on the final database
(with the clock tree figures), the scan shift and four-state simulations
of the final netlist, and `signoff run signoff/efg.toml` in full. It takes
hours and runs outside CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make global_route`, `make route`, `bash tb/run_bench.sh` (top bench
alone), `bash tb/run_issue_bench.sh` (issue controller bench alone) and
`python3 tests/gen_cases.py` (regenerates the model's cases in
`tests/cases/`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, KLayout, Verilator 5, Python 3
and the IHP SG13G2 kit under `$PDK_ROOT`. Only SIGNOFF PASS from
`signoff run signoff/efg.toml` counts as signed off.

## Status

Done: the specification (`doc/specification.rst`), interface
(`doc/interface.rst`), review table, physical plan and integration notes,
the cycle-exact reference model and its cases, the full RTL at 8 lanes,
the top bench (12 runs, every word and its cycle compared with the model),
the issue controller's unit bench, the constraints for both modes and the
flow through detailed placement.

Open:

* The clock tree and global route ran once (run r07, on the r05 database).
  Global route has no overflow but reads setup WNS -3.28 ns, because nets
  detour round the SRAM columns, so detailed routing, GDS, views and the
  full sign-off have not been run. Hold at the fast corner (-0.14 ns after
  the tree) is not repaired.
* Scan chains are placed as scan flops but not stitched, and the scan shift
  simulation and the four-state reset simulation do not exist yet.
* The late-change revision (`efg_eco`) has not been started.
* The issue controller's unit bench drives the coordinate queue from the
  specification's timing, not from the displacement unit, so it never sees
  a starved queue. It catches no mutant, because the mutation check mutates
  only the top level.
* Two mutants survive that change no output (a write grant term that only
  affects an SRAM's read of a macro that is written, and an unreset
  `issued` register), and one survives on the reset value of `mf_row_end`.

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
