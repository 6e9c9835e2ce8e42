.. ===========================================================================
.. 016_release_1_2.rst : release run of release 1.2
.. ===========================================================================

##############################
Run 016: release run of 1.2
##############################

Run 016 is the release run of release 1.2. ``make signoff`` was called
once, from a clean clone of commit 947d44b with an empty build folder, in
a folder beside the locked limits so that sign-off judges ``lock``. The
flow's stages ran on 8 threads (the Makefile's ``NUM_CORES = 8``), the
sign-off run on 8 (``-j 8``) with the own scripts beside it, and the call
under ``taskset -c 0-14`` with no other work on the machine. It ran from
01:59 to 06:44 (284 minutes) and ended with exit 0: every stage of
release 1.1, the ECO stages of release 1.2, the views, the sign-off run of
``signoff/tvu_eco.toml`` with the release bars (``--release``, which
compares the figures with the rows of ``tvu-eco`` in
``runs/signoff.csv``) and every own script. ``git status`` in the clone
was empty afterwards.

1. Release 1.1's stages
=======================

The base stages, synthesis to the threshold-voltage stage's GDS (variant
``base-eco``), took 125 minutes, 87 of them in detailed routing (run 011:
147 minutes, 89 in detailed routing). The router's violations by
iteration began 33368 5270 4170 191 20 12 12 6, as in run 011, and
ended with 0. The threshold-voltage stage again made one swap
(``scan_in_buffer_5``, ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``)
and routed nothing again. Release 1.1's final database
(``base-eco/6_final.odb``), its DEF and netlist, and the routed database
before the stage equal run 011's byte for byte. The GDS equals run 011's
apart from the time stamps of its library and structure headers: a
scratch comparison (not committed) that skips the date fields of the
BGNLIB and BGNSTR records read 15,229,208 records in each with the same
digest.

2. ECO stages
=============

The patched netlist (``1_2_yosys.v``), the cone file and the patched
database ``6_0_patch.odb`` equal run 015's byte for byte. The patch's
lines:

.. code-block:: text

   eco_patch: 847 cells added, 96 of them flip-flops, 33 register inputs patched
   eco_patch: 130 cells without loads removed
   eco_patch: 1836 bins of 4.0 um; base density 0.58 at the median, 0.63 at the 75th percentile, 0.89 at most; limit 0.63
   eco_patch: spread 3: new cells in 109 bins, highest density 0.63; moved from the pulled place 6.73 um at the median, 21.24 um at most
   eco_patch: legalization moved the new cells 0.64 um at the median, 3.59 um at most
   eco_patch: 1970 cells and nets listed for routing

The route of every net on the kept guides (``make eco-route``):

.. code-block:: text

   eco_route: every net routed again, 102798 nets
   eco_route: 0 nets held as special wiring
   Number of violations by iteration: 35413 6027 5206 260 33 20 15 15 4 4 4 4 4 4 8 6 5 5 2 2 2 2 3 2 2 1 1 1 1 0
   eco_route: 102798 nets rerouted, 0 violations, 98.6 minutes
   eco_route: wire length of the rerouted nets 565318.9 um before, 580136.9 um after, 0 cells moved
   Total number of vias = 1082110.
   DRT-0267: elapsed time = 01:33:28, peak = 33788.68 (MB)

The violations by iteration, the wire length and the via count are run
015's. The repair stage (``make eco-repair``):

.. code-block:: text

   worst slack max -3.9673
   worst slack min 1.9340
   eco: misses setup 1 hold 0 slew 0 capacitance 0 fanout 0
   eco: swapped lanes[3].unit/_09275_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
   eco: swapped lanes[3].unit/_09274_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
   eco: misses after 2 swaps setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: repaired by swaps; 0 cells added, 2 resized to another flavour of the same layout, 0 moved, 0 removed, 0 nets rerouted

Release 1.2's final database, DEF and netlist equal run 015's byte for
byte, its SPEF apart from the ``*DATE`` line, and its GDS apart from the
time stamps (the same scratch comparison, 15,509,674 records). The stage
times, from the times of each stage's last output, are given in the
following table.

=============== ===================== ============
Stage           Run 015               Run 016
=============== ===================== ============
eco-synth       2.3 min (run 014)     2.8 min
eco-cones       0.7 min (run 014)     0.6 min
eco-patch       0.6 min               0.5 min
eco-route       112.0 min             98.8 min
eco-extract     5.6 min               4.5 min
eco-repair      2.7 min               2.2 min
eco-final       5.6 min               4.5 min
all             129.4 min             113.9 min
=============== ===================== ============

Run 015's stages shared the machine with other work (CI and scratch
runs); run 016's had it alone. On 8 threads the ECO stages took 113.9
minutes, within the target of 120.

3. Sign-off
===========

The views took about 5 minutes; the sign-off run then took 40 minutes
(2,410 s):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 281 s
           note: placement: frozen.except allows 130 changes
           note: clock_tree: frozen.except allows 96 changes
   PASS  electrical   19 of 19 items passed, 408 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1812 s
           note: not a full proof: 70 of 50767 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2244 s
           note: 35504 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2301 s
   PASS  mutants      2 of 2 items passed, 2410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_track_interval_cycles=72 bench_window_cycles=18662 synth_cells=98821 die_area_um2=41276 core_area_um2=40379 cell_area_um2=15005 wire_length_um=5.7916e+05 power_mw=69.047 period_ns=0.941 setup_slack_ns=0.008459 hold_slack_ns=0.002994 timed_endpoints=67366 exceptions=14 excepted_endpoints=492 max_delays_ns=10.941
   SIGNOFF PASS tvu-eco: 31 passed; not applicable: antenna, levels, faults

The excerpt leaves out the other 19 checks, each of which passed
(placement, size, structure, design, equiv, grid, crossings, macros,
parasitics, bench, corners, coverage, lvs, constrained, exceptions,
clocks, sdc, power, goals). ``rebuilt`` held the committed views (release
1.2's, from run 015) to this build's, and ``record`` its figures to run
015's rows. The report's checks equal run 015's item for item apart from
the build folder's path in the texts and the RTL simulation's run time
(34.7 s against 35.2 s), so the worst paths by corner are run 015's:

============= ========= ========= ========= =============================================================
Check         SS        TT        FF        Worst path
============= ========= ========= ========= =============================================================
setup, func   +8.5 ps   +165.5 ps +233.5 ps ``lanes[3].unit/phase[3]`` to ``lanes[3].unit/operand_x[2]`` (SS)
setup, shift  +564.1 ps +691.3 ps +760.8 ps ``cfg_sync/holding[73]`` to ``apb/image[73]`` (SS)
hold, both    +14.8 ps  +9.9 ps   +3.0 ps   ``apb_penable`` to ``apb/pslverr_q`` (FF)
============= ========= ========= ========= =============================================================

4. Own scripts
==============

``make own-checks`` ran beside the sign-off run, and every target passed:

============================ ==================================================================
Target                       Result
============================ ==================================================================
check-floorplan              placed base: 46.2% at the floorplan, 49.9% as placed; 8 chains, 16,500 scan flops
check-floorplan-final        release 1.2: outline as frozen; utilization noted, not judged (53.5% as placed); chains 2,335 2,334 2,345 2,357 2,364 2,334 2,334 193, 16,596 scan flops
eco-reset-sim                8 passed, 0 failed
check-lef                    all passed (outline, notch, ``obs_`` pins)
check-views                  76 pass, 48 transition rows listed, 8 untimed, no miss; worst -2.4 ps (``trk_data[80]``, SS, 16 fF, earliest)
lane-table                   written to the build folder
hold-buffers                 2,930 after the tree; 3,186 final (1,562 scan shift, 1,624 functional)
check-latency                32 passed, 0 failed; SLVT 0.6% of 103,649 cells
scan-sim                     9 passed, 0 failed (every chain shifted)
============================ ==================================================================

After the call, ``signoff run signoff/tvu_eco.toml -j 8 --release --out
build/signoff/release-bars`` ran once more on the same build from the same
clone (39 minutes, ``taskset -c 0-7``) and ended ``SIGNOFF PASS tvu-eco:
31 passed; not applicable: antenna, levels, faults``, with ``lock``,
``rebuilt`` 5 of 5, ``frozen`` 10 of 10 and ``record`` 17 of 17; the
clone stayed unchanged.

5. Release 1.1 against release 1.2
==================================

Both columns are release runs.

=============================== =================== ===================
Figure                          Run 011 (1.1)       Run 016 (1.2)
=============================== =================== ===================
setup SS, TT, FF (ps)           +23.0, +166.1,      +8.5, +165.5,
                                +233.4              +233.5
setup, shift mode at SS (ps)    +755.1              +564.1
hold SS, TT, FF (ps), both      +17.3, +13.9, +7.5  +14.8, +9.9, +3.0
modes
slew, capacitance, fanout       19 of 19            19 of 19
overflow                        0                   0 (listed nets)
router violations               0, 41 iterations    0, 30 iterations
DRC beyond the stock rules      0                   0
DRC stock markers               34,268 in 17 rules  35,504 in 17 rules
M8.S.8 markers                  478                 484
synthesized, placed cells       98,300, 102,932     98,821, 103,649
cell area (um2)                 14,917              15,005
hold buffers                    3,186               3,186
IR drop VDD                     1.20% (8.42 mV)     1.20% (8.39 mV)
IR drop VSS                     1.60% (11.2 mV)     1.60% (11.2 mV)
power, workload at TT (mW)      68.9                69.0
frozen items                    not applicable      10 of 10
record                          17 of 17            17 of 17
=============================== =================== ===================

The M8 layer is unchanged (``frozen``); the M8.S.8 markers that run 016
counts and run 011 does not lie at other places of the same straps, since
the deck's 89 windows are not the same (run 015).

6. What was not run, and what is open
=====================================

* One of the ECO's own targets is missed: 102,798 nets rerouted (every
  net; target at most 8,000), because the incremental stage left
  violations in three series of three attempts (runs 014 and 015).
* The repair stage's buffering path did not run: two swaps mended the
  only miss.
* The open items of release 1.1 stay: mutants 24 and 98 neither killed
  nor proved, the 484 M8.S.8 markers beside the M8 straps, the models'
  output transitions at 16 fF listed and not judged, and the drop with
  fewer feed points than every M9 strap not measured.
