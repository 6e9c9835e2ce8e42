<!-- =========================================================================
     README.md : what the block is, how it is built and where it stands
     ========================================================================= -->

# Chumphon-TVU track verifier

Chumphon-TVU is the multi-frame track verifier of a visual-inertial odometry
chip: one hard macro on ASAP7 at 1.0625 GHz (941 ps). It keeps a window of six
frames of feature observations in seven 256x34 SRAM banks, triangulates each
track over the window with an LDLT solve, rejects outlier observations by a
depth-scaled residual gate, splits tracks at interior outlier runs and sends
verified track segments out on a 128-bit valid/ready link. Configuration and
status use APB on a separate 100 MHz clock. The outline is an L with the
northeast corner cut away for the tracker's line buffers.

![Routed layout](doc/images/routed.png)

The picture (`make picture`) shows M3 to M7 of the GDS of run 005: the seven
banks stand as teeth on the north and south edges, and the notch at the
northeast is empty. The placement of run 005 by unit is in
`doc/images/placed.png` (specification, section 8.4).

**The block is not signed off.** Run 007 rebuilt it from a clean clone of
commit 935a10e in one `make signoff` call, with the fixes that run 005
called for: a fanout limit of 32 on every net, scan chains stitched within
each clock net, a hold margin of 8 ps, the frozen outline as fixed
vertices, and synthesis that keeps the solver's equal registers. Slew, the
RTL comparison of the registers and setup at every corner now pass, and the
hold buffers fell from 10,548 to 1,671. One hold endpoint at FF misses by
2.75 ps (an SRAM data input of bank 3); DRC, IR drop (1.56%), LVS and the gate-level bench pass. The ECO stage repairs it with one
buffer, but its incremental routing stops on pins without an access point
(DRT-1231), so `make signoff` stopped at the ECO stage and the sign-off run
was made by hand on the routed database without the ECO. The open items
stand in `signoff/pending` and below.

## Targets and results

The figures come from run 007 unless a row names run 005. Run 007's stages
ran from a clean clone of commit 935a10e; its sign-off run, views and own
scripts ran on that build with the sign-off configuration and scripts of
the commit that records it (the database without the ECO, see the run
record). Run 005's figures come from commits 01e5b86 to 6d96bff. Runs are
recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Track interval, sustained workload | at most 80 cycles | 72 cycles | sign-off bench, run 005 |
| Window of 256 tracks | at most 21,250 cycles | 18,662 cycles | sign-off bench, run 005 |
| Bench runs on the RTL and the netlists | all pass | 16 of 16 items; gatesim 24 of 24 | sign-off bench, gatesim, run 007 |
| Line and branch coverage | at least 90% | 99.5% of lines, 98.0% of branches | sign-off coverage, run 007 |
| Mutants caught | at least 85% of 30, 70% of 20 in control | 93.3%, 90.0%; 3 survivors change no output (below) | sign-off mutants, run 007 |
| Synthesized cells (limit 1.5 x 100,000) | at most 150,000 | 98,307 | synthesis, run 007 |
| Placed cells (planned about 50,000) | about 50,000 | 101,362 | `make check-latency` on the final database, run 007 |
| Bounding box, notch | frozen | 256.932 x 160.650 um, notch 102.762 x 72.360 um, vertices as frozen | `make check-floorplan`, run 007 |
| Utilization over the L | 47% at freeze | 46.2% at the floorplan, 49.9% placed | `make check-floorplan`, run 007 |
| Global route overflow | 0 | 0 | global route, run 007 |
| Router violations | 0 | 0 at the 17th iteration | detailed route, run 007 |
| Setup at SS, TT, FF | not negative | +19.8, +158.1, +227.2 ps; shift mode +760.6 ps at SS | sign-off slack, run 007 |
| Hold at SS, TT, FF | not negative | +2.6, +3.9, -2.75 ps (1 of 33,345 endpoints at FF, an SRAM data input) | sign-off slack, run 007 |
| Slew, capacitance, fanout | within limits | 19 of 19 items pass | sign-off electrical, run 007 |
| Hold buffers | fewest that hold needs | 1,671 (565 scan shift, 1,106 functional), against 10,548 in run 005 | `make hold-buffers`, run 007 |
| RTL against the netlist | equal | 7 of 7 items pass | sign-off rtl, run 007 |
| Netlist against the layout | equal | 6 of 6 items pass | sign-off equiv, run 007 |
| Power grid, SRAM supplies, LVS, routing | pass | pass | sign-off grid, macros, lvs, routing, run 007 |
| Static IR drop | at most 3% | 1.56% (10.9 mV) | sign-off ir, run 007 |
| Power, sustained workload | reported | 68.8 mW (31.4 mW in the SRAMs) | sign-off power, run 007 |
| DRC | no marker beyond the stock rules | 0 beyond them (34,232 in 15 stock rules, 89 of 442 windows) | sign-off drc, run 007 |
| SLVT share of cells, routed | at most 28% | 0.6% of 101,362 | `make check-latency`, run 007 |
| Fixed latencies | gather 4 cycles, broadcast 2 | every hop present, no stage skipped | `make check-latency`, run 007 |
| Scan chains shift | every chain | 8 of 8 chains (2,335, 6 x 2,334, 161) | `make scan-sim` on the final database, run 007 |
| Per-lane gather and broadcast | table | gather 69 to 161 um, slack 370 to 423 ps; broadcast 55 to 87 um, slack 593 to 669 ps | `make lane-table`, run 007 (specification, section 8.5) |
| Control outputs known after reset | none unknown | 8 passed | `make reset-sim`, run 007 |
| LEF view | free notch, `obs_` pins on its edges | 3 of 3 items | `make check-lef`, run 007 |

## Status

Closed:
- The specification, the interface specification, the review record, the
  reference model and its cases, the frozen RTL with unit benches and the
  self-checking top-level testbench; coverage runs in CI.
- Run 007: slew, setup at every corner, the RTL comparison, equivalence of
  netlist and layout, LVS, routing, grid and the own scripts pass. The
  fanout limit removed run 005's setup and slew misses, the kept equal
  registers removed the RTL comparison's misses, and chains stitched within
  each clock net cut the hold buffers by 84%.
- The outline is frozen as fixed vertices, and the floorplan check fails
  when it moves.

Open:
- Hold at FF misses by 2.75 ps at one SRAM data input (run 007). The ECO
  stage repairs it with one buffer in the flow's estimate, but its
  incremental routing stops on DRT-1231 at scan enable pins of untouched
  flops; in seven attempts over runs 005 to 007 it never finished. `make
  signoff` therefore stops at the ECO stage, and run 007's sign-off ran on
  the database without it.
- Run 007's sign-off ended `SIGNOFF FAIL tvu (not signed off): 26 passed;
  failed: slack`, the hold endpoint above, with an empty pending list; the
  row is now in `signoff/pending`. The bench and mutant figures of run 007
  are those of commit 935a10e, before the `pose_reset` run and the
  registers run's new check (run by CI since).
- Three surviving mutants (a lane's word-valid term at grid points without
  a track, a constant address bit of the solver's history memory, the
  solver's wait flag on a regrid) change no output of the block in lockstep
  runs of the original and the mutant over every bench run, so no test can
  kill them. The fourth (the configuration holding register's take) is now
  killed by the registers run.
- The grid has no M8 straps: pdngen stops with PDN-0179 in every way tried
  (run 006).
- Soft placement regions stay off (GPL-0302). Lane 3 and lane 5 lie away
  from one of their banks and the solver fills the east arm (specification,
  section 8.4).
- The timing models give each output its latest arrival only, and the scan
  outputs' long internal wires make their model rows miss (`make
  check-views`, integration notes, section 8).
- A single strong outlier that arrives in a new frame can pull the pass-one
  point so far that the whole track fails the gate (specified behaviour).

## RTL freeze

The RTL is frozen at the contents of `rtl/` as of commit 8a0ce85, the last
commit that changed it. The runs of the first pass to GDS (runs 004 and 005)
called for no RTL change: their misses were in the flow and the
configuration. The outline that 47% utilization over the L gives for the
synthesized netlist of the frozen RTL, after cells that drive only constants
are replaced by ties, is given in the following table (floorplan of
run 005, section 8.1 of the specification).

| Quantity | Value |
|---|---|
| Bounding box | 256.932 x 160.650 um (1.5993:1) |
| Notch at the northeast corner | 102.762 x 72.360 um (40.0% x 45.0%) |
| Inner corner of the notch | (154.170, 88.290) um |
| Die area, the L | 33,840.3 um2 |
| Core L area | 32,943.0 um2 |
| Standard cells and SRAMs over the core L | 12,852.6 + 2,625.4 um2, 47.0% |

From freeze on, an RTL change needs a reason from a report, a review or a
failing test.

## Hand-off views

`make views` writes the views of the final database into `build/views/`,
each timing model in an OpenROAD session of its own, so that the fast model
never takes the slow corner's delays.

| File | Contents |
|---|---|
| `tvu.gds` | the layout |
| `tvu.lef` | abstract: pins, obstructions clipped to the L, and the L as an `OVERLAP` outline |
| `tvu_SS.lib`, `tvu_FF.lib` | timing models at SS 0.63 V 100 C and FF, function mode, propagated clocks, from extracted parasitics |
| `tvu.v` | netlist without fill, decap and tap cells |
| `tvu.spef` | the flow's extracted parasitics |
| `tvu.sdc` | constraints of both modes (the mode is chosen by `::SIGNOFF_MODE`) |

The LEF and both models of run 007 are committed in `views/` (generated by
`make views` and `make views-commit`), and sign-off holds them to a fresh
build (`[[rebuilt]]`). The models are written without the OCV derates,
which the chip applies, and give each output its latest arrival only. `make
check-views` compares them with the block's own port timing at 4 and 16 fF:
on run 007 it fails 8 rows at SS and 7 at FF, on the scan outputs (long
wires from their buffers to the pins, up to 84 ps) and on a few outputs at
16 fF (up to 6.6 ps). The integration notes (`doc/integration.rst`) give
the outline, pins, supplies, clocks and the model check, from run 005.

The models are written from the constraints without a driving cell on the
inputs, since the model would count it into every arc. The LEF's L is given
by `OVERLAP` rectangles: the ASAP7 technology LEF of ORFS has its
`OVERLAP` layer commented out, so a reader of the view must declare it. `make
check-lef` holds the LEF to the free notch and to the `obs_` pins on its
edges.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, checks that the committed cases are what the generator writes,
runs the unit benches, runs `signoff run signoff/tvu.toml --only
lock,design,bench,coverage,mutants` (coverage and mutants included), takes
the flow through global placement, runs `signoff run --early` on the placed
database, and runs the floorplan check, the fixed-latency check, the
four-state reset simulation and the scan shift simulation through every
chain. On commit 38e75ab it took 20 minutes from a clean clone, pinned to 7
cores.

`make signoff` rebuilds every stage from a clean checkout to GDS (one make
call a stage), runs the ECO stage on the routed database, writes the
hand-off views, runs the whole `signoff run
signoff/tvu.toml --record` and then the project's own scripts on the final
layout. It takes about three and a half hours on 8 threads, most of it in
detailed routing and the sign-off run. A stage is redone when the content of its inputs changes,
not their dates.

| Target | What it does |
|---|---|
| `make synth` | synthesis (ORFS, Yosys) |
| `make floorplan` | constants swept to ties, L-shaped outline, banks on the strap phase, pins, taps, power grid |
| `make place` | scan flops, global placement, chains stitched by placement |
| `make resize`, `cts`, `grt`, `route`, `final`, `gds` | the layout stages, each from the database of the one before |
| `make eco`, `eco-gds` | slew, setup and hold repair on the routed database, incremental routing, the final report and GDS (variant `base-eco`) |
| `make views` | hand-off views of the final database |
| `make signoff` | every stage, the views, the whole sign-off run and the own scripts |
| `make own-checks` | the own scripts on the final layout |
| `make check-floorplan` | outline, utilization, notch, halos, orientation, pin sides, layers, bank supplies, chains |
| `make check-latency` | register hops of the gather and broadcast paths in the netlist |
| `make check-lef` | the LEF view's free notch and the `obs_` pins on its edges |
| `make lane-table` | routed length and SS slack of each lane's gather and broadcast paths |
| `make reset-sim` | four-state reset simulation (Icarus), no unknown control output |
| `make scan-sim` | shift through every scan chain (Verilator), of the placed netlist or of `SCAN_DB` |
| `make unit` | unit benches of the solver, lane, tree, interface units and handshake |
| `make model` | model self-checks and the reciprocal table check |
| `make function` | sign-off function checks |
| `make early` | sign-off early checks on the placed database |
| `make own-checks-fail` | each own check run once on a bad input, which it must fail |
| `make picture` | the layout picture of this page, from the final GDS (KLayout) |

Tools the project needs: `signoff` (the sign-off command of this machine, the
only judge of sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module,
and Python 3. The ASAP7 platform of ORFS provides the cells and the
`fakeram7_256x34` views. The build folder `build/` is not part of the
repository.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, review record, pictures |
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator, model self-checks |
| `tests/` | generated cases (`tests/cases/`) and unit benches (`tests/unit/`) |
| `flow/` | ORFS settings, constraints and hook scripts |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
