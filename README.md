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

![Routed layout of run r16](runs/layout.png)

The picture shows the routed GDS of run r16 (Metal2 to Metal5 and
TopMetal1): the ten SRAMs in two columns of five bands on the west, the
read channels between them, and the logic in the east strip. Metal5 runs
east-west over the SRAMs.

## Targets and results

The block is **not signed off**. The first full `signoff run` (run r16,
build/signoff/efg) ends in SIGNOFF FAIL, and every miss stands in
signoff/pending with its figure and cause. The RTL is frozen (section
Status). The following table gives each target of the specification
against the latest measured figure and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns at slow, 1.08 V, 125 C, 5% OCV | WNS -4.02 ns at slow, 169 of 11,743 endpoints, TNS -260 ns (sign-off, extracted) | r16 |
| Hold | 50 ps uncertainty, slow and fast | -0.98 ns slow, -0.84 ns fast, on the west-column write buffer | r16 |
| Clock tree | leaves of at most 7 sinks, SRAMs 0.5 to 1.0 ns early | 7 sinks, SRAMs 0.55 to 0.70 ns early after the tree (r15); port-register skew 1.51 ns at slow against sign-off's 0.5 | r15, r16 |
| Row overhead, sustained workload | at most 10% | 0.28% | bench workload |
| Conflict-free band | 0 extra cycles | 0 | bench conflict_free |
| Strobe to first state | at most 15 cycles | 12 | bench latency |
| Lane count | 8 to 16, nearest 31,000 cells | 8 (27,363 cells, quick synthesis) | r01 |
| Utilization | 52% | 52.9% routed | r16 |
| Outline | rectangle 1.3:1 | core 2,423.52 x 1,859.76 um (1.303) | r16 |
| Scan | 8 chains, lockup latch at the clock change | 8 chains of 682 or 683 flops; shift simulation passes on the final netlist; chain 0 has a synchronizer first stage ahead of the latch (fixed in the script after r16) | r16 |
| Four-state reset | no control output unknown | passes on the synthesized, placed and final netlists | r16 |
| Port budgets | mf 5.65, bm 3.9, step 3.5, apb 10 ns | set in the constraints; the port paths are among the setup misses of r16 | r16 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals end at Metal5; the router left 1,801 violations and LVS 36 shorts | r16 |
| DRC and LVS | clean, no waiver | 190 DRC markers and 36 LVS shorts, all from the routing | r16 |
| Static IR drop | 3% per rail | passes (sign-off, 100 feed points a rail) | r16 |
| Power | (no limit) | 53.1 mW at typical on the workload run | r16 |
| Coverage | 90% lines and branches | 97.8% lines, 95.9% branches | CI |
| Mutants | 26 of 30, 14 of 20 control | pass | r16 |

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
and Yosys (with `read_slang`), OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3
and the IHP SG13G2 kit under `$PDK_ROOT`. Only SIGNOFF PASS from
`signoff run signoff/efg.toml` counts as signed off.

## Status

**RTL freeze.** The RTL is frozen as it stood for run r06 (commit 0650597).
A later RTL change needs a reason from a report, a review finding or a
failing test. One change was tried after that and reverted (run r10, see
runs/r08_first_full_pass.rst). From the measured area of run r15 (606,189
um2 of cells at synthesis without ABC buffers, a growth of 1.40 to the
routed design, and 1,501,024 um2 of SRAM), 52% utilization at 1.3:1 gives a
core of 2,423.52 x 1,859.76 um on the site grid (4.507 mm2, aspect 1.303),
and a die 10.08 um larger on each side. doc/physical.rst section 10 gives
the derivation.

Done: the specification (`doc/specification.rst`), interface
(`doc/interface.rst`), review table, physical plan and integration notes,
the cycle-exact reference model and its cases, the full RTL at 8 lanes,
the top bench (12 runs, every word and its cycle compared with the model),
the issue controller's unit bench, the constraints for both modes, and the
flow through detailed routing: scan stitching by placement with a lockup
latch, read registers placed by script, a clock tree with the SRAM branch
and balanced clock gates, and global routing with Metal5 over the SRAMs.
The scan shift and four-state reset simulations pass on the placed netlist
and join CI with their broken-input tests.

Open (runs/r08_first_full_pass.rst and signoff/pending have the figures):

* The first full sign-off run of r16 (38 minutes) fails on slack, clocks,
  electrical rules, routing, antennas, crossings, DRC, LVS and the rtl
  check, and has no recorded figures in runs/signoff.csv (see
  signoff/pending); design, bench, coverage, mutants, gatesim, size,
  equiv, structure, placement, macros, grid, power, IR drop and goals
  pass. Hold in shift mode misses by 1.57 ns at slow on apb_presetn into
  a synchronizer of the APB handshake.
* Global routing ends with 2,198 overflow (r16). The write data and other
  nets between the two read channels can cross the SRAM bands only in the
  60 um west column, the 20 um column gap and the east strip, and the
  mouths of the displacement channel and read channel B are crowded.
  Setup at global route is -2.932 ns and hold at the fast corner -1.222 ns,
  the latter on the west-column write buffer, whose clock leaves are
  driven from about 1,260 um away. Detailed routing was started with that
  overflow, and stopped after eight iterations, to reach a first GDS and
  a full sign-off run. No timing repair ran after global route.
* Two trials gave the crossing more room at the cost of the east strip: a
  west column of 100 um with an 80 um column gap (r16b) placed at -1.315
  ns and its clock tree reached 8.5 ns of insertion, and a west column of
  140 um (r16w) placed at -2.196 ns. Neither was taken further.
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
