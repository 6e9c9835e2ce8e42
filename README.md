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

The picture (`make picture`) shows M3 to M7 of the GDS of run 017, release
1.3: the seven banks stand as teeth on the north and south edges, and the
notch at the northeast is empty. The placement of run 017 by unit is in
`doc/images/placed.png` (specification, section 8.4).

**Release 1.3 is signed off.** It mends the APB response of a transfer
that is set up while `presetn` is asserted, writes the SDC views as plain
SDC, and is laid out by a new run of the whole flow from sources that hold
release 1.2's `SEGMENTS` register (section Release 1.3). Its layout run
(run 017) built every stage from commit 84d6885 in a clone beside the
locked limits, with the flow on 8 threads; later commits change no input
of a stage but the repair stage's script (commit 98dd365, from which that
stage and the GDS were built again) and the bench list of `design.json`,
after which synthesis gave the same netlist byte for byte. On that build,
at commit ef298b0, `signoff run signoff/tvu.toml -j 8 --release`
ended `SIGNOFF PASS tvu: 30 passed; not applicable: frozen, antenna, levels, faults`, with `rebuilt` 7 of 7 and `record` 17 of 17 and an empty
pending list, and every own script passed on its final database (the SDC
check after the mend of its comparison side, commit 4193560). The views in `views/` are those of that build.

Releases 1.0, 1.1 and 1.2 were signed off on runs 008, 011 and 016
(sections below).

Commit 3e5cc00, after the release, adds the bench's test `admission`,
which holds each record's cycle to the admission rule with the record FIFO
at its bound, and a bench fault regression (`make bench-faults`) to CI. It
changes no RTL, constraint or flow input, so release 1.3's layout, views
and sign-off stand; the test has run on the RTL only (run 018). The
figures of this page are from run 017 unless a row names run 018.

## Targets and results

The figures of this table come from run 017, the layout run of release
1.3: sign-off on its build with the release bars, `make own-checks` on its
final database, and the flow's logs. The mutant proofs are from run 012
(commit 4eba576), on the RTL of release 1.1, whose lane and solver are
those of release 1.3. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Track interval, sustained workload | at most 80 cycles | 72 cycles | sign-off bench, run 017 |
| Window of 256 tracks, from its start to its last record (the next window can start 2 cycles later) | at most 21,250 cycles | 18,662 cycles | sign-off bench, run 017 |
| Bench runs on the RTL and the netlists | all pass | 16 of 16 items; gatesim 24 of 24 (run 017). With test `admission` (commit 3e5cc00): 16 of 16 on the RTL, not run on the netlists | sign-off bench, gatesim, run 017; sign-off bench, run 018 |
| A track starts only with two free FIFO entries for each track in flight (interface specification, section 4) | each record's cycle as the rule gives, the FIFO at its bound | 1,276 records, 0 off; 201 grid points at the bound, 137 one short | test `admission`, run 018 |
| A bench fault that admits a track with one free entry more than the rule | the bench fails | caught | `make bench-faults`, run 018 and CI |
| Line and branch coverage | at least 90% | 99.5% of lines, 98.0% of branches | sign-off coverage, run 017 |
| Mutants caught | at least 85% of 30, 70% of 20 in control | 93.3%, 95.0%; 3 survivors: one proved unable to change an output, two neither killed nor proved (Status) | sign-off mutants, run 017; `make prove-mutants`, run 012 |
| Synthesized cells (limit 1.5 x 100,000) | at most 150,000 | 98,708 (91,086 without buffers and ties) | sign-off size, run 017 |
| Placed cells | about 108,000 planned (specification, section 1.3; the first estimate was 50,000) | 102,891 | sign-off placement, run 017 |
| Bounding box, notch | frozen | 256.932 x 160.650 um, notch 102.762 x 72.360 um, vertices as frozen | `make check-floorplan`, run 017 |
| Utilization over the L | 47% at freeze | 46.4% at the floorplan, 50.1% placed | `make check-floorplan`, run 017 |
| Global route overflow | 0 | 0 | global route, run 017 |
| Router violations | 0 | 0 after 40 iterations | detailed route, run 017 |
| Setup at SS, TT, FF | not negative | +12.7, +172.9, +233.1 ps; shift mode +768.5 ps at SS | sign-off slack, run 017 |
| Hold at SS, TT, FF | not negative | +22.1, +14.6, +5.2 ps, in both modes | sign-off slack, run 017 |
| Slew, capacitance, fanout | within limits | 19 of 19 items pass | sign-off electrical, run 017 |
| Hold buffers | fewest that hold needs | 2,804 (1,792 scan shift, 1,012 functional), 2.7% of placed cells | `make hold-buffers`, run 017 |
| Repair stage | bounded, ends in minutes | 2 threshold-voltage swaps, 0 cells added, 0 nets rerouted, 2 minutes | repair stage, run 017 |
| RTL against the netlist | equal | 7 of 7 items pass (70 of 50,767 compare points on 20,000 random cycles) | sign-off rtl, run 017 |
| Netlist against the layout | equal | 6 of 6 items pass | sign-off equiv, run 017 |
| Power grid on M8 and M9 | straps on M8 and M9 only | M9 straps 1.6 um every 6 um; 49 M8 straps 0.24 um, every 12.42 um a net, joined to M9 at 191 VDD and 204 VSS stacks | floorplan log and sign-off grid (7 of 7), run 017 |
| SRAM supplies, LVS, routing | pass | pass (7, 7 and 6 items) | sign-off macros, lvs, routing, run 017 |
| Static IR drop | at most 3% | 1.61% on VDD (11.3 mV), 1.58% on VSS (11.1 mV) | sign-off ir, run 017 |
| Power, sustained workload | reported | 68.9 mW (31.4 mW in the SRAMs) | sign-off power, run 017 |
| DRC | no marker beyond the stock rules | 0 beyond them (34,338 in 17 stock rules, 484 of them M8.S.8 beside the M8 straps; 89 of 442 windows) | sign-off drc, run 017 |
| SLVT share of cells, routed | at most 28% | 0.6% of 102,891 | `make check-latency`, run 017 |
| Fixed latencies | gather 4 cycles, broadcast 2 | every hop present, no stage skipped (32 passed) | `make check-latency`, run 017 |
| Scan chains shift | every chain | 8 of 8 chains (2,344, 2,343, 2,343, 2,344, 3 x 2,343, 193) | `make scan-sim` on the final database, run 017 |
| Per-lane gather and broadcast | table | gather 81.2 to 129.3 um, slack 377.1 to 432.5 ps; broadcast 39.0 to 82.2 um, slack 626.8 to 661.6 ps | `make lane-table`, run 017 (specification, section 8.5) |
| Control outputs known after reset | none unknown | 8 passed | `make reset-sim`, run 017 |
| LEF view | free notch, `obs_` pins on its edges | 3 of 3 items | `make check-lef`, run 017 |
| Timing models against the block | earliest and latest arrival within 3 ps | no miss: 76 rows pass (worst -2.3 ps, earliest arrival of `trk_data[75]` at SS and 16 fF), 48 transition rows listed, 8 untimed | `make check-views`, run 017 |
| SDC views against the flow's constraints | equal within 0.5 ps | equal: every row passes in both modes, largest difference 0.00 ps | `make check-sdc`, run 017 |
| Committed views equal a fresh build | equal | 7 of 7 | sign-off rebuilt, run 017 |

## Release 1.0

Release 1.0 is commit 467e7c1. It contains the frozen RTL,
the testbench, the reference model and cases, the flow and constraints, the
sign-off configuration with an empty pending list, the committed LEF and
timing models of run 008 (`views/`), the integration notes and the run
records. Later commits change documents only.

What was signed off: the GDS and final database of run 008 (`make signoff`
from a clean clone of 4e2a21a, 156 minutes on 8 threads), judged by the
release run on commit 467e7c1 (`signoff run signoff/tvu.toml -j 10
--release`, 34 minutes): SIGNOFF PASS, 29 checks passed, `rebuilt` 3 of 3
and `record` 17 of 17 among them. Its figures equal those of run 008's own
sign-off run, which failed only `rebuilt` because the committed models were
then still run 007's. The figures in this file agree with both runs.

`make signoff` was then called once more, from a clean checkout of
commit 5361916 on the same build folder: no stage was redone, since no
input's content had changed, and the views, the whole sign-off run and the
own scripts ended `SIGNOFF PASS tvu: 28 passed` with every own script
passing and `runs/signoff.csv` unchanged (48 minutes, exit 0).

## Release 1.1

Release 1.1 is commit 6515608. It changes the following from 1.0. The RTL
and the outline are those of 1.0.

| Change | Where |
|---|---|
| M8 straps over their own net's rails, joined to the M9 straps through the rails' stacks, drawn after the grid generator | `flow/m8_straps.tcl`; specification, section 8.3; integration notes, section 4 |
| Early timing models beside the late ones at SS and FF, and a model check that judges the earliest arrival | `scripts/early_model.tcl`, `scripts/check_views.tcl`; integration notes, section 8 |
| Block-level proofs for the three surviving mutants (one proved, two undecided) | `scripts/prove_mutants.sh`, `tests/cases/mutants/`, `runs/010_mutant_proofs.rst` |
| Lane table written into `build/` and copied by its own target | `make lane-table`, `make lane-table-commit` |

What was signed off: the GDS and final database of run 011, `make
signoff` in one call from a clean clone of 6515608 with an empty build
folder (188 minutes on 8 threads, exit 0, every own script passing, the
checkout unchanged), judged by `signoff run signoff/tvu.toml -j 10
--release` on that build (39 minutes): SIGNOFF PASS, 29 checks passed,
`rebuilt` 5 of 5 and `record` 17 of 17 among them. The five views of the
build equal the committed ones of run 009 byte for byte. Against release
1.0 (run 008), setup, hold, the electrical checks, routing, cells, hold
buffers, IR drop and power agree within 0.2 ps or exactly
(`runs/011_release_1_1.rst`). Later commits change the mutant proofs
(run 012, which proves nothing new) and documents only.

## Release 1.2

Release 1.2 is commit 947d44b. It adds the read-only register `SEGMENTS`
at 0x018 (tracks split and segments dropped) and sets the `ID` revision
to 2 (interface specification, section 6.1). It was laid out as a
functional ECO on release 1.1's routed database, with its source changes
as patches in `eco/`, the ECO stages of the Makefile and the sign-off
configuration `signoff/tvu_eco.toml` with a `[frozen]` table on release
1.1's final database. Those files run at commit c666871; from release 1.3
on, the sources hold the change and the block is laid out by the whole
flow. The release run (run 016) was `make signoff` in one call from a
clean clone of 947d44b (284 minutes, exit 0), which ended `SIGNOFF PASS
tvu-eco: 31 passed` with the release bars and every own script passing.

![Cells of the ECO](doc/images/eco.png)

The picture (`make eco-picture` at commit c666871, the final database of
run 016 against release 1.1's) marks the 847 added cells in red, the
places of the 130 removed gates in blue and the 33 flip-flops whose input
cone changed in yellow. The ECO's own targets, from run 016, are given in
the following table.

| Figure | Target | Measured |
|---|---|---|
| Cells added | at most 1,200 | 847 (96 flip-flops) |
| Cells removed | at most 200 | 130 (the old APB read multiplexer) |
| Cells resized | at most 300 | 2 (threshold-voltage swaps in lane 3) |
| Base cells moved | 0 | 0 |
| Nets rerouted | at most 8,000 | 102,798, every net: **missed**, since the incremental stage left violations after three attempts in each of three series (runs 014 and 015) |
| ECO stages | at most 120 minutes on 8 threads | 113.9 minutes, 98.8 of them in routing |

Its figures against release 1.1 are in `runs/016_release_1_2.rst`.

## Release 1.3

Release 1.3 changes the following from release 1.2. The register map, `ID`
(0x54560602), ports, pins and outline are those of release 1.2.

| Change | Where |
|---|---|
| A transfer set up while `presetn` is asserted completes after the reset with the register's value, or with `apb_pslverr` high for a write to a read-only register or an address outside the map | `rtl/tvu_apb.v`; specification, section 11.3; bench run `test=registers,apb_setup_in_reset` |
| The SDC views are plain SDC of each mode, written back by the timer from the final database, and checked in OpenSTA alone against the flow's constraints | `scripts/views.tcl`, `scripts/check_sdc.tcl`, `make check-sdc`; integration notes, section 8.1 and 8.5 |
| Release 1.2's change is held in the sources, and the block is laid out by the whole flow in a new run (run 017) | specification, section 11.4 |
| The per-lane table is that of the delivered layout | `make lane-table`; specification, section 8.5 |

Release 1.2 (run 016, an ECO on release 1.1's routed database) against
release 1.3 (run 017, the whole flow), by class:

| Class | Run 016 | Run 017 |
|---|---|---|
| Setup at SS, TT, FF (function) | +8.5, +165.5, +233.5 ps | +12.7, +172.9, +233.1 ps |
| Setup at SS, shift mode | +564.1 ps | +768.5 ps |
| Hold at SS, TT, FF (both modes) | +14.8, +9.9, +3.0 ps | +22.1, +14.6, +5.2 ps |
| Slew, capacitance, fanout | 19 of 19 | 19 of 19 |
| Router violations | 0 after 30 iterations (every net routed again) | 0 after 40 iterations, 148 minutes of detailed routing, 34.7 GB |
| Wire length, vias | 579,165 um, 1,082,110 | 565,679 um, 1,063,791 |
| DRC beyond the stock rules | 0 (35,504 stock markers, 484 M8.S.8) | 0 (34,338 stock markers, 484 M8.S.8) |
| Cells synthesized, placed | 98,821, 103,649 | 98,708, 102,891 |
| Cell area | 15,005 um2 | 14,936 um2 |
| Hold buffers | 3,186 | 2,804 |
| IR drop, VDD and VSS | 1.20% (8.39 mV), 1.60% (11.2 mV) | 1.61% (11.3 mV), 1.58% (11.1 mV) |
| Power, sustained workload | 69.0 mW | 68.9 mW |
| Repair stage | 2 swaps (the ECO's) | 2 swaps: `scan_in_buffer_5` and the capturing register `lanes[1].unit/multiplier/sum_q[31]`, L to R |
| Scan chains | 2,335, 2,334, 2,345, 2,357, 2,364, 2,334, 2,334, 193 | 2,344, 2,343, 2,343, 2,344, 2,343, 2,343, 2,343, 193 |
| Model check | 76 pass, 48 listed, 8 untimed, worst -2.4 ps | 76 pass, 48 listed, 8 untimed, worst -2.3 ps |

Worst setup path at SS: `solver/recip_input_pick[1]` to
`solver/recip/seed_value[2]`, +12.7 ps. Worst hold at FF:
`solver/operand_negative[1]` to the scan input of
`solver/point_mantissa[8]`, +5.2 ps. Record: `runs/017_release_1_3.rst`.

## Status

Closed:
- The specification, the interface specification, the review record, the
  reference model and its cases, the RTL with unit benches and the
  self-checking top-level testbench; coverage runs in CI. The bench holds
  each record's cycle to the admission rule with the FIFO at its bound
  (test `admission`), and CI shows it failing on a strict admission.
- Closure (run 017, as in runs 008 to 016): setup and hold at every corner
  and in both modes, slew, the RTL comparison, equivalence of netlist and
  layout, LVS, DRC, routing, grid, IR drop and every own script pass. The
  repair stage mends small misses by threshold-voltage swaps on the data
  path or on the capturing register, which need no routing, and ends in
  minutes.
- The outline is frozen as fixed vertices, and the floorplan check fails
  when it moves.
- Hand-off views: LEF, late and early timing models and the SDC of both
  modes committed and held to a fresh build, the models checked against
  the block on the earliest and latest arrival with no miss, the SDC views
  checked in OpenSTA alone against the flow's constraints, and the
  integration notes.
- Power grid on M8 and M9: 49 M8 straps across the M9 straps, joined at
  every same-net crossing through the rails' stacks. The drop is taken
  with every M9 strap as an ideal supply.

Open:
- Release 1.2's ECO missed one of its own targets (nets rerouted, run
  016). Release 1.3 is not an ECO, so the target does not apply to it.
- Three surviving mutants are not killed by any test (sign-off mutants,
  run 017: 23, 24 and 98). Each changes an output of its own unit, and by
  the RTL's gating the difference never reaches an output of the block.
  For lane 5's word-present term at grid points without a track (mutant
  23) the block-level proof shows this (`make prove-mutants`, run 010: PDR
  on a miter of the block and the mutant that shares every register
  outside the mutant's cone, proved in 83 s). The reset write of the
  solver's second history word (24) and the solver's segment-B wait flag
  on a regrid (98) are neither killed nor proved: the proof ends undecided
  for both, also with the test inputs held at their function values (run
  012). The proofs ran on release 1.1's RTL and were not run again on
  release 1.3's, whose lane and solver are unchanged.
- The M8 straps pass within 0.13 um of the other net's stack pads, so the
  deck's M8.S.8 rule (1 um beside an edge of 1 um or more) marks them
  (484 markers in run 017), in a rule that sign-off counts as one that
  stock blocks break too.
- Soft placement regions stay off (GPL-0302), so some lanes lie away from
  one of their banks (specification, section 8.4).
- The repair stage's buffering path has not completed in any run. In run
  017 it started once, before the capturing register's swap was added,
  and its detailed route of the whole block stood at 736 violations after
  two iterations when it was stopped; the swap then mended the miss.
- The SDC views fix each port delay to the register nearest the mean clock
  arrival at SS. Sign-off chooses the register again at each corner, so
  at FF the views' port slacks can differ from sign-off's (by up to 1.6 ps
  of hold on a port, in a trial on a database after the clock tree);
  `make check-sdc` compares at SS only.
- The models' output transitions at 16 fF are up to 9.7 ps shorter than
  the block's at its pins; the model check lists and does not judge them
  (integration notes, section 8.3).
- Test `admission` has run on the RTL only; the gate-level runs of
  sign-off (`gatesim`) have not run it, since no layout was built after
  it was added (run 018).
- The figures that rest on the SRAM's typical-only view are estimates.
- A single strong outlier that arrives in a new frame can pull the pass-one
  point so far that the whole track fails the gate (specified behaviour).

## RTL freeze

The RTL was frozen at the contents of `rtl/` as of commit 8a0ce85 for
releases 1.0 and 1.1. Release 1.2's change (the `SEGMENTS` register) and
release 1.3's (the APB response in reset) are the only changes since
(specification, section 11), and commit 84d6885 is the last that changed
`rtl/`. The runs of the first pass to GDS (runs 004 and 005)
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
failing test. The outline stayed frozen through both changes.

## Hand-off views

`make views` writes the views of the final database into `build/views/`,
each timing model in an OpenROAD session of its own, so that the fast model
never takes the slow corner's delays.

| File | Contents |
|---|---|
| `tvu.gds` | the layout |
| `tvu.lef` | abstract: pins, obstructions clipped to the L, and the L as an `OVERLAP` outline |
| `tvu_SS.lib`, `tvu_FF.lib` | timing models at SS 0.63 V 100 C and FF, function mode, propagated clocks, from extracted parasitics, latest arrival |
| `tvu_SS_early.lib`, `tvu_FF_early.lib` | the same models with the earliest clock to output, which a chip's timer reads as its minimum library |
| `tvu.v` | netlist without fill, decap and tap cells |
| `tvu.spef` | the flow's extracted parasitics |
| `tvu_func.sdc`, `tvu_shift.sdc` | constraints of function and scan shift mode as plain SDC (ps, fF), written back by the timer from the final database, port delays from fixed register clock pins of `tvu.v` |

The LEF, the four models and the two SDC files of run 017 are committed in
`views/` (generated by `make views` and `make views-commit`), and sign-off
holds each of them to a fresh build (`[[rebuilt]]`). The models are written without the OCV
derates, which the chip applies. `make check-views` reads the late and
early models as a chip's timer does and compares setup, hold and the
latest and earliest arrival with the block's own port timing at 4 and
16 fF: on run 017 no row misses. `make check-views-fault` must fail on
models with a moved setup arc, a missing hold arc, and a latest and an
earliest arrival that are too late, and did on run 009. `make check-sdc`
reads each SDC view in OpenSTA alone, on the netlist and SPEF of the
views, and compares the slacks, the unconstrained endpoints and the
constraints as the timer writes them back with those of the flow's own
constraints on the final database, within 0.5 ps; `make
check-sdc-fault` must fail on a view with an output delay removed, with a
`source` line, and with a port that does not exist. The integration
notes (`doc/integration.rst`) give the outline, pins, supplies, clocks,
budgets, scan, how a chip reads the models and the model check.

The models are written from the constraints without a driving cell on the
inputs, since the model would count it into every arc. The LEF's L is given
by `OVERLAP` rectangles: the ASAP7 technology LEF of ORFS has its
`OVERLAP` layer commented out, so a reader of the view must declare it. `make
check-lef` holds the LEF to the free notch and to the `obs_` pins on its
edges.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, checks that the committed cases are what the generator writes,
runs the unit benches, the four-state reset simulation and the bench on
RTL with each fault of `tests/cases/faults/` (`make bench-faults`), runs `signoff
run signoff/tvu.toml --only lock,design,bench,coverage,mutants` beside the
flow through global placement, runs `signoff run --early` on the placed
database, and runs the floorplan check, the fixed-latency check and the
scan shift simulation through every chain. On commit 3e5cc00 it took 23
minutes from a clean clone with an empty HOME, pinned to 14 cores.

`make signoff` rebuilds every stage from a clean checkout to GDS (one make
call a stage) with its repair stage, writes the hand-off views, and runs
the whole `signoff run signoff/tvu.toml --release` (`SIGNOFF_FLAGS`;
`--record` writes the figures instead of comparing them) with the
project's own scripts beside it on the final layout. The flow's stages run
on 8 threads (`NUM_CORES`), so they repeat exactly. A stage is redone when
the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` | synthesis (ORFS, Yosys) |
| `make floorplan` | constants swept to ties, L-shaped outline, banks on the strap phase, pins, taps, power grid with the M8 straps |
| `make place` | scan flops, global placement, chains stitched by placement |
| `make resize`, `cts`, `grt`, `route`, `final`, `gds` | the layout stages, each from the database of the one before |
| `make eco`, `eco-gds` | repair on the routed database: threshold-voltage swaps on the data path and on the capturing register first, then buffering with incremental routing for what swaps cannot mend; the final report and GDS (variant `base-eco`) |
| `make functions` | the function checks, as CI runs them |
| `make views` | hand-off views of the final database (`HANDOFF=...` names another) |
| `make signoff` | every stage, the views, the whole sign-off run of `signoff/tvu.toml` and the own scripts |
| `make own-checks` | the own scripts on the final layout |
| `make check-floorplan` | outline, utilization, notch, halos, orientation, pin sides, layers, bank supplies, chains |
| `make check-latency` | register hops of the gather and broadcast paths in the netlist |
| `make check-lef` | the LEF view's free notch and the `obs_` pins on its edges |
| `make lane-table` | routed length and SS slack of each lane's gather and broadcast paths |
| `make reset-sim` | four-state reset simulation (Icarus), no unknown control output |
| `make scan-sim` | shift through every scan chain (Verilator), of the placed netlist or of `SCAN_DB` |
| `make unit` | unit benches of the solver, lane, tree, interface units and handshake |
| `make bench-faults`, `bench-faults-bad` | the top-level bench built on RTL with each one-line fault of `tests/cases/faults/`, whose named run must fail (about 2 minutes a fault); and once without the fault, which the script must report as not caught |
| `make model` | model self-checks and the reciprocal table check |
| `make function` | sign-off function checks |
| `make early` | sign-off early checks on the placed database |
| `make clock-insertion` | clock insertion delay and skew at SS and FF, one corner a session |
| `make lef-figures` | outline, pins and supply straps of the LEF view |
| `make hold-buffers` | hold buffers by path class after the tree and in the final layout |
| `make check-views` | the late and early timing models, read as a chip reads them, against the block's own port timing |
| `make check-views-fault` | the model check on faulty copies of the models, which it must fail |
| `make check-sdc` | the SDC views, read by OpenSTA alone on the views' netlist and SPEF, against the flow's own constraints |
| `make check-sdc-fault` | the SDC check on faulty copies of the function view, which it must fail |
| `make views-commit` | copies the LEF and the four models from `build/views/` into `views/` |
| `make lane-table-commit` | writes the lane table of `build/` into the specification (`RUN_NAME` names the run) |
| `make prove-mutants`, `prove-mutants-bad` | block-level proofs for the surviving mutants (about 20 minutes, not in CI), and the proof run once on a bad patch |
| `make grid-picture` | M8 and M9 of the final GDS, the whole die and a detail (`doc/images/grid.png`, `grid_detail.png`) |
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
| `tests/` | generated cases (`tests/cases/`), faults for the bench (`tests/cases/faults/`) and unit benches (`tests/unit/`) |
| `flow/` | ORFS settings, constraints and hook scripts |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
| `views/` | committed LEF, timing models and SDC views of run 017 |
| `eco/` | release 1.2's source patches on release 1.1, with its ECO scripts in `flow/` and `scripts/` and `signoff/tvu_eco.toml`; they run at commit c666871 |
