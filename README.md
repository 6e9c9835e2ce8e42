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

The picture shows the routed layout of run 004: the seven banks stand as
teeth on the north and south edges, and the notch at the northeast is empty
of cells.

**The block is not signed off.** It has been taken to a routed GDS (run 004)
whose sign-off run failed on the power grid reaching two SRAMs, on slew, on
one setup endpoint (-1.54 ps) and on the netlist structure list. The open
items stand in `signoff/pending`.

## Targets and results

The placed figures come from commit 6e2c297 (run 003), and the routed ones
from run 004 on the netlist of run 002 with the layout stages of commit ea35125. Each
row names the run that produced it. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Track interval, sustained workload | at most 80 cycles | 72 cycles | bench `test=workload`, sign-off function run (run 003) |
| Window of 256 tracks | at most 21,250 cycles | 18,662 cycles | bench `test=workload` (run 003) |
| Bench runs on the RTL | all pass | 12 of 12 pass | sign-off function run (run 003) |
| Line and branch coverage | at least 90% | passed (3 of 3 items) | sign-off function run (run 003) |
| Mutants caught | 26 of 30, 14 of 20 control | passed (2 of 2 items), 4 survivors listed below | sign-off function run (run 003) |
| Synthesized cells (limit 1.5 x 100,000) | at most 150,000 | 97,993 | synthesis, run 002 |
| Placed cells (planned about 50,000) | about 50,000 | 93,888 | placement, run 003 |
| Setup slack at SS, placed, after repair_design | about -47 ps or better | +57.9 ps | `scripts/report_placed.tcl`, run 003 |
| Hold slack at FF, placed, ideal clocks | not negative | +10.8 ps | `scripts/report_placed.tcl`, run 003 |
| SLVT share of cells | at most 28% | 0% (no repair yet) | `scripts/report_placed.tcl`, run 003 |
| Utilization over the L | 47% at the floorplan | 45.9% at the floorplan, 49.6% placed | `make check-floorplan`, run 003 |
| Bounding box | 1.6:1 | 257.472 x 160.920 um, 1.6000:1 | `make check-floorplan`, run 003 |
| Notch | 40% x 45% | 102.978 x 72.360 um, 40.0% x 45.0% | `make check-floorplan`, run 003 |
| Early sign-off (constraints, taps) | pass | SIGNOFF PARTIAL, 4 of 4 checks pass | `make early`, run 003 |
| Control outputs known after reset (four-state) | none unknown | 8 passed, 0 failed | `make reset-sim` on the working tree after commit 4e726f8 |
| Fixed latencies in the netlist | gather 4 cycles, broadcast 2 | every hop present, 17 passed, 0 failed | `make check-latency` on the run 002 placement |
| Scan chains shift | every chain | 8 of 8 chains, lengths 2,333, 6 x 2,332, 161 | `make scan-sim` on the run 002 placement |
| Setup at SS, routed, extracted | not negative | -1.54 ps on 1 of 33,320 endpoints | sign-off, run 004 |
| Hold at FF, routed, extracted | not negative | passed at every corner | sign-off, run 004 |
| Router violations | 0 | 0 | detailed route, run 004 |
| Global route overflow | 0 | 0 | global route, run 004 |
| SLVT share of cells, routed | at most 28% | 0.6% | final, run 004 |
| Slew at SS | 0.32 ns | 583 pins over, worst 0.749 ns | sign-off electrical, run 004 |
| Power grid, SRAM supplies, LVS, IR drop | pass | fail: bank 0 VDD and bank 5 VSS off the grid; IR not computed | sign-off, run 004 |
| DRC | no new class of marker | not finished | sign-off, run 004 |
| Per-lane gather and broadcast | table | gather 73 to 149 um, slack 332 to 466 ps; broadcast 77 to 86 um, slack 622 to 637 ps | `make lane-table`, run 004 (flow extraction) |

## Status

Closed:
- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`) and the review record (`doc/design_review.rst`).
- The bit-exact reference model (`model/`) and its generated cases
  (`tests/cases/`).
- The full RTL at `LANES = 6`, with unit benches for every unit and a
  self-checking top-level testbench of twelve runs, all passing.
- Constraints for both modes, the flow through global placement with the
  project's own floorplan, bank, pin, grid and scan scripts, and the checks
  that CI runs.

Open:
- Sign-off of the routed layout (run 004): the power grid misses bank 0 VDD
  and bank 5 VSS (M9 strap pitch against the SRAM width), which fails grid,
  macros and LVS and stops IR; 583 slew misses and two unbuffered scan
  outputs; one setup endpoint at -1.54 ps; the structure list; DRC of the
  power via stacks. The LEF, Liberty and SPEF hand-off views are not built.
- RTL freeze is not declared.
- The cell count is about twice the plan. The lanes (about 8,800 cells each
  against 3,550 planned) and the record FIFO (8,600 against 1,800) account
  for most of it.
- The power grid has M9 straps and no M8 straps yet (PDN-0179 on horizontal
  M8 straps).
- The soft placement regions of the lanes and the centre are off, because the
  placer counts the notch against every region.
- Surviving mutants: a lane's word-valid term at grid points without a track,
  two pieces of solver bookkeeping that only act when a window starts with
  solves in flight (which the schedule never allows), and the load enable of
  the status holding register in the handshake, whose effect is only a
  different lag of the status read.
- A single strong outlier that arrives in a new frame can pull the pass-one
  point so far that the whole track fails the gate, and the track then gives
  no record until that observation leaves the window. This follows from the
  specified rules (pass one solves with every unflagged observation) and is
  not yet addressed.
- Own check still to write: the LEF check of the free notch (no LEF is built
  yet). The per-lane table script
  (`scripts/lane_table.tcl`) exists but has no routed database to read yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, checks that the committed cases are what the generator writes,
runs the unit benches, runs `signoff run signoff/tvu.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global placement,
runs `signoff run --early` on the placed database, runs the floorplan check,
the fixed-latency check, the four-state reset simulation and the scan shift
simulation through every chain. It took about 24 minutes on 15 cores without the two simulations,
which add about 5 minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis (ORFS, Yosys) |
| `make floorplan` | L-shaped outline, banks, pins, taps, power grid |
| `make place` | scan flops, global placement, chains stitched by placement |
| `make check-floorplan` | outline, utilization, notch, halos, orientation, pin sides, layers, chains |
| `make unit` | unit benches of the solver, lane, tree, interface units and handshake |
| `make model` | model self-checks and the reciprocal table check |
| `make function` | sign-off function checks |
| `make early` | sign-off early checks on the placed database |
| `make check-latency` | register hops of the gather and broadcast paths in the netlist |
| `make reset-sim` | four-state reset simulation (Icarus), no unknown control output |
| `make scan-sim` | shift through every scan chain of the placed netlist (Verilator) |

Tools the project needs: `signoff` (the sign-off command of this machine, the
only judge of sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7
platform of ORFS provides the cells and the `fakeram7_256x34` views. The
build folder `build/` is not part of the repository.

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
