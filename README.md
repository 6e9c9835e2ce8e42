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
northeast is empty.

**The block is not signed off.** The RTL is frozen, and run 005 rebuilt it
from an empty build folder to a routed GDS and made the whole sign-off run.
Its sign-off run ended SIGNOFF FAIL: setup at SS missed by 47.5 ps on 4
endpoints and slew on 105 pins, all behind one net of the reciprocal's seed
table, the RTL comparison found registers that differ in the solver, and
ten checks that passed failed only on rows of run 004 left in the pending
list. The ECO stage that repairs the seed-table net is written and has
repaired it in the flow's estimate; its routed result has not been judged
by sign-off yet. The open items stand in `signoff/pending`.

## Targets and results

The figures come from run 005. Its stages ran on the flow of commit
01e5b86, its `make signoff` on commit 4295d51 with the view script of
commit 6d96bff, and the checks run by hand afterwards with the scripts of
commit 6d96bff.
Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Track interval, sustained workload | at most 80 cycles | 72 cycles | sign-off bench, run 005 |
| Window of 256 tracks | at most 21,250 cycles | 18,662 cycles | sign-off bench, run 005 |
| Bench runs on the RTL | all pass | 16 of 16 items | sign-off bench, run 005 |
| Line and branch coverage | at least 90% | 99.5% of lines, 98.0% of branches | sign-off coverage, run 005 |
| Mutants caught | at least 85% of 30, 70% of 20 in control | 93.3%, 90.0%; 4 survivors listed below | sign-off mutants, run 005 |
| Synthesized cells (limit 1.5 x 100,000) | at most 150,000 | 97,939 | sign-off size, run 005 |
| Placed cells (planned about 50,000) | about 50,000 | 108,000 | sign-off placement, run 005 |
| Utilization over the L | 47% at the floorplan | 47.0% at the floorplan, 49.8% placed | floorplan and `make check-floorplan`, run 005 |
| Bounding box | 1.6:1 | 256.932 x 160.650 um, 1.5993:1 | `make check-floorplan`, run 005 |
| Notch | 40% x 45% | 102.762 x 72.360 um, 40.0% x 45.0% | `make check-floorplan`, run 005 |
| Die area, the L | frozen at RTL freeze | 33,840.3 um2 | floorplan, run 005 |
| Global route overflow | 0 | 0 | global route, run 005 |
| Router violations | 0 | 0 | detailed route, run 005 |
| Setup at SS, routed, extracted | not negative | -47.5 ps on 4 of 33,320 endpoints (TNS -136.4 ps) | sign-off, run 005 |
| Setup at TT and FF | not negative | +143.2 ps, +202.3 ps | sign-off, run 005 |
| Hold at SS, TT, FF | not negative | +5.3, +9.7, +4.6 ps | sign-off, run 005 |
| Slew | 0.32 ns | 105 pins over at SS (worst 0.362 ns), 201 at FF (worst 0.396 ns) | sign-off electrical, run 005 |
| SLVT share of cells, routed | at most 28% | 0.6% of 108,000 | `make check-latency` on the final database, run 005 (32 items pass) |
| Power grid, SRAM supplies, LVS | pass | pass | sign-off grid, macros, lvs, run 005 |
| Static IR drop | at most 3% | 1.51% (10.6 mV) | sign-off ir, run 005 |
| Power, sustained workload | reported | 69.1 mW (31.4 mW in the SRAMs) | sign-off power, run 005 |
| DRC | no marker beyond the stock rules | 0 beyond them, 33,925 in 16 stock rules, 89 of 442 windows | sign-off drc, run 005 |
| RTL against the netlist | equal | 568 of 16,842 registers differ, in the solver | sign-off rtl, run 005 |
| Netlist against the layout, bench on the netlist | equal, all pass | 6 of 6 items; every gate-level bench item | sign-off equiv, gatesim, run 005 |
| Fixed latencies in the netlist | gather 4 cycles, broadcast 2 | every hop present, no stage skipped, 31 passed | `make check-latency`, run 005 placement |
| Scan chains shift | every chain | 8 of 8 chains, lengths 2,333, 6 x 2,332, 161, 9 items pass | `make scan-sim` on the run 005 placement (CI) and final database |
| Per-lane gather and broadcast | table | gather 82 to 147 um, slack 354 to 468 ps; broadcast 24 to 90 um, slack 549 to 618 ps | lane table scripts on the run 005 final database (flow extraction, SS) |
| Control outputs known after reset (four-state) | none unknown | 8 passed, 0 failed | `make reset-sim`, run 005 |
| LEF view: free notch, `obs_` pins on its edges | pass | 3 of 3 items | `make check-lef`, run 005 |

## Status

Closed:
- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`) and the review record (`doc/design_review.rst`).
- The bit-exact reference model (`model/`) and its generated cases
  (`tests/cases/`).
- The full RTL at `LANES = 6`, frozen, with unit benches for every unit and
  a self-checking top-level testbench, all passing; coverage runs in CI.
- The flow from synthesis to GDS with the project's floorplan, bank, pin,
  grid, scan, clock tree and ECO scripts, the hand-off views, and the
  project's own checks, each seen to fail once on a bad input
  (`make own-checks-fail`).
- Run 005: power grid, SRAM supplies, LVS, IR drop (1.51%), DRC (no marker
  beyond the stock rules), routing, crossings, equivalence of the netlist
  and the layout, and the bench on the netlist all pass.

Open:
- Setup at SS (-47.5 ps) and slew (105 pins at SS) of run 005, both on the
  reciprocal seed table's net of 142 loads. The ECO stage (`make eco
  eco-gds`) buffers that net and resizes the path (+17.3 ps in the flow's
  estimate). Its detailed routing first stopped on a pin without an access
  point (DRT-1231); with access points computed again it passed that pin
  but rerouted nearly every net, and it had not finished when the session
  stopped. Its routed result has not been judged by sign-off.
- The RTL comparison of sign-off finds 568 of 16,842 registers whose next
  states differ from the RTL, all in the solver (its product, operand,
  subtract and reciprocal seed registers), with 5 RTL registers unpaired.
  The bench passes on the netlist and the netlist equals the layout. Two of
  the unpaired registers are load enables equal to others in the RTL
  (`product_0_load` and `product_1_load[1]` both decode phase 14,
  `product_4_load` and `product_5_load[1]` phase 17), which synthesis merges;
  whether the rest follows from that is not yet shown.
- The cell count is about twice the plan. The lanes (about 8,800 cells each
  against 3,550 planned) and the record FIFO (8,600 against 1,800) account
  for most of it, and the 10,206 hold buffers of the clock-tree step add to
  it (run 005).
- The power grid has M9 straps and no M8 straps (PDN-0179 on horizontal M8
  straps).
- The soft placement regions of the lanes and the centre are off, because the
  placer counts the notch against every region.
- Surviving mutants (run 005): a lane's word-valid term at grid points
  without a track, a constant address bit of the solver's history memory,
  the solver's wait flag on a regrid, and the take condition of the
  configuration handshake's holding register.
- A single strong outlier that arrives in a new frame can pull the pass-one
  point so far that the whole track fails the gate, and the track then gives
  no record until that observation leaves the window. This follows from the
  specified rules (pass one solves with every unflagged observation) and is
  not yet addressed.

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
chain. On commit 41c92f7 it took 24 minutes from a clean clone, pinned to
7 cores.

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
