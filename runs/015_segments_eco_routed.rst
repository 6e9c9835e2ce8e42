.. ===========================================================================
.. 015_segments_eco_routed.rst : release 1.2 ECO placed by free space, routed
.. ===========================================================================

##################################################################
Run 015: the SEGMENTS ECO placed by free space, routed and checked
##################################################################

Run 015 continues run 014 on the same development build (base stages
copied from run 011's build, so that release 1.1's final database is that
of its release run). It places the patch's cells again by free space,
routes the patch, and takes release 1.2 through extraction, the repair
stage, the GDS, the views and the sign-off run of ``signoff/tvu_eco.toml``.
The stages ran on 8 threads (``taskset -c 0-7``, the Makefile's
``NUM_CORES = 8``) from commit 434e396 (the placement by free space and
the route of every net); the commit that adds this record changes
documents, views, figures and the sign-off recipe of ``make signoff``
only.

1. Placement by free space
==========================

Run 014 found that the patch placed each new cell at the mean of the
cells it connects to, which put 309 of the 847 new cells among lane 3's
cells, and that the router's last violations stood there. With the same
cone file, ``flow/eco_patch.tcl`` now cuts the core into 4 um bins, counts
each bin's row area less the hard placement blockages, and the area of the
base's cells in it (fill removed), and sends each new cell, those with the
most connections to base cells first, to the nearest bin whose density,
new cells included, stays at or under the base's 75th percentile. Three
rounds of spreading and pulling again follow the first pull. The stage's
lines (``make eco-patch``, 36 s):

.. code-block:: text

   eco_patch: 847 cells added, 96 of them flip-flops, 33 register inputs patched
   eco_patch: 1836 bins of 4.0 um; base density 0.58 at the median, 0.63 at the 75th percentile, 0.89 at most; limit 0.63
   eco_patch: spread 1: new cells in 112 bins, highest density 0.63; moved from the pulled place 8.65 um at the median, 23.42 um at most
   eco_patch: spread 2: new cells in 109 bins, highest density 0.63; moved from the pulled place 6.46 um at the median, 22.38 um at most
   eco_patch: spread 3: new cells in 109 bins, highest density 0.63; moved from the pulled place 6.73 um at the median, 21.24 um at most
   eco_patch: legalization moved the new cells 0.64 um at the median, 3.59 um at most
   eco_patch: 1970 cells and nets listed for routing

A count by hand in 4 um bins of the row area (a scratch script, not
committed) gave a highest bin of 0.97 for run 014's patch and 0.77 for
this one, where the base alone has 0.77; the new cells now span x 1.6 to
90.8 um and y 39.4 to 101.8 um. The 130 removed gates, the 96 new
flip-flops and their leaves are those of run 014 apart from the leaves
that the new places give.

2. Incremental routing, third series
====================================

The incremental stage (now ``make eco-route-attempts``) ran three attempts
on this patch. Each holds every other routed net as fixed special wiring.

======== ================================== ========================================= ===========
Attempt  Nets routed again                  Violations by iteration, then left        Time, peak
======== ================================== ========================================= ===========
1        9,457: the 1,061 listed nets and   8648 2042 1959 149 42 37 34 34 22 22 22   44 min,
         those of the 7,573 cells within    22, then 22 at six places on M2           28.4 GB
         1 um of a new or changed cell
2        786: those named by attempt 1 and  1533 325 233 43 15 15 5 5 5 5 5, then     20 min,
         those of the cells within 2 um of  5 at two places on M2                     24.3 GB
         each violation
3        325, as for attempt 2              634 134 109 15 12 12 11 11 10 10 10 10,   15 min,
                                            then 10 at two places on M2               16.3 GB
======== ================================== ========================================= ===========

The spread patch takes more neighbours than run 014's (9,457 nets against
5,868), and its violations no longer gather in one place: they are
end-of-line keep-out and spacing faults on M2 between two nets routed
again, at x 8 to 140 um, and from attempt 2 on at y 32 to 33 um, far from
the new cells, where long listed nets (clock leaves, scan enable) and the
neighbours of the last violations pass. Each attempt cleared its places
and left new ones at the edge of the freed set, so three series of three
attempts (runs 014 and 015) have not routed the patch clean. The stage of
``make signoff`` therefore routes every net again on the kept guides
(section 3), as the plan gives for this case. A first start of that route
on attempt 3's database was stopped by hand after 14 minutes, since the
release run would have to repeat the three attempts (about 80 minutes)
to meet the same database; it is not counted.

3. Routing of every net on the kept guides
==========================================

``make eco-route`` (commit 434e396) took the patched database, routed the
1,061 listed nets globally, removed the wire of every regular net and
routed all of them again in one detailed route, on the guides of the first
routing for the nets that the patch did not list and on the new guides for
the listed ones:

.. code-block:: text

   eco_route: every net routed again, 102798 nets
   eco_route: 0 nets held as special wiring
   Number of violations by iteration: 35413 6027 5206 260 33 20 15 15 4 4 4 4 4 4 8 6 5 5 2 2 2 2 3 2 2 1 1 1 1 0
   eco_route: 102798 nets rerouted, 0 violations, 111.6 minutes
   eco_route: wire length of the rerouted nets 565318.9 um before, 580136.9 um after, 0 cells moved
   Total number of vias = 1082110.
   DRT-0267: elapsed time = 01:45:14, peak = 33475.20 (MB)

The route ended clean after 30 iterations (release 1.1's first route: 41
iterations, 84 minutes of detailed routing, 564,993 um and 1,061,302
vias). The stage took 112 minutes in all. No cell moved.

4. Extraction and repair
========================

``make eco-extract`` (the flow's final report on the routed patch, 5.6
minutes) gave the parasitics, and ``make eco-repair`` (the base's repair
stage, ``flow/eco.tcl``, unchanged, 2.7 minutes) timed the whole block at
every corner with them, in the function mode and with the sign-off
constraints:

.. code-block:: text

   worst slack max -3.9673
   worst slack min 1.9340
   eco: misses setup 1 hold 0 slew 0 capacitance 0 fanout 0
   eco: swap round 1 for setup: 1 endpoints under 1.0 ps, 2 swaps
   eco: swapped lanes[3].unit/_09275_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
   eco: swapped lanes[3].unit/_09274_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
   eco: misses after 2 swaps setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: repaired by swaps; 0 cells added, 2 resized to another flavour of the same layout, 0 moved, 0 removed, 0 nets rerouted

The one setup miss was in lane 3, whose wires the route of every net had
laid anew; two swaps to the SLVT flavour, which shares the layout, mended
it, so nothing was routed again and no buffer was needed. The buffering
path of the repair stage therefore again ran in no run. ``make eco-final``
(final report and GDS, 5.6 minutes) wrote release 1.2's final database.

The ECO stages took 129.4 minutes on 8 threads: eco-synth 2.3 and
eco-cones 0.7 (both run 014; their inputs have not changed since),
eco-patch 0.6, eco-route 112.0, eco-extract 5.6, eco-repair 2.7 and
eco-final 5.6.

5. Views and sign-off
=====================

``make views`` (5.8 minutes) wrote the views of the final database; the
LEF equals release 1.1's byte for byte and the four timing models changed
with the new timing. ``make views-commit`` put them in ``views/``, and
``make eco-picture`` wrote ``doc/images/eco.png``. Then ``signoff run
signoff/tvu_eco.toml -j 8 --record`` ran on the build from the working
checkout, beside the locked files, in 48.5 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 130 changes
           note: clock_tree: frozen.except allows 96 changes
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 35504 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 70 of 50767 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_track_interval_cycles=72 bench_window_cycles=18662 synth_cells=98821 die_area_um2=41276 core_area_um2=40379 cell_area_um2=15005 wire_length_um=5.7916e+05 power_mw=69.047 period_ns=0.941 setup_slack_ns=0.008459 hold_slack_ns=0.002994 timed_endpoints=67366 exceptions=14 excepted_endpoints=492 max_delays_ns=10.941
   SIGNOFF PASS tvu-eco: 30 passed; not applicable: antenna, levels, faults, record

The figures went to ``runs/signoff.csv`` as the rows of ``tvu-eco``; the
release run compares its own with them. The worst paths by corner, from
the sign-off reports:

============= ========= ========= ========= =============================================================
Check         SS        TT        FF        Worst path
============= ========= ========= ========= =============================================================
setup, func   +8.5 ps   +165.5 ps +233.5 ps ``lanes[3].unit/phase[3]`` to ``lanes[3].unit/operand_x[2]`` (SS)
setup, shift  +564.1 ps +691.3 ps +760.8 ps ``cfg_sync/holding[73]`` to ``apb/image[73]`` (SS)
hold, both    +14.8 ps  +9.9 ps   +3.0 ps   ``apb_penable`` to ``apb/pslverr_q`` (FF)
============= ========= ========= ========= =============================================================

Release 1.1 had +23.0, +166.1 and +233.4 ps of setup, +755.1 ps in the
shift mode and +17.3, +13.9 and +7.5 ps of hold (run 011). Among the stock
rules, M8.S.8 had 484 markers against 478 in run 011; the M8 layer
is unchanged (``frozen``), and the markers that this run counts and run
011 does not lie at other places of the same straps, so the 89 windows
that the deck ran on were not the same.

6. Own scripts
==============

``make own-checks`` ran beside the sign-off run on cores of their own
(20.5 minutes in all) and every target passed:

============================ ==================================================================
Target                       Result
============================ ==================================================================
check-floorplan              placed base: 46.2% at the floorplan, 49.9% as placed; 8 chains, 16,500 scan flops
check-floorplan-final        release 1.2: outline as frozen; utilization noted, not judged (53.5% as placed); chains 2,335 2,334 2,345 2,357 2,364 2,334 2,334 193, 16,596 scan flops
eco-reset-sim                8 passed, 0 failed
check-lef                    3 of 3 (outline, notch, ``obs_`` pins)
check-views                  per corner 38 pass, 24 transition rows listed, 4 untimed; worst -2.4 ps (``trk_data[80]``, SS, 16 fF, earliest)
lane-table                   gather and broadcast of every lane present, written to the build folder
hold-buffers                 2,930 after the tree; 3,186 final (1,562 scan shift, 1,624 functional)
check-latency                32 passed, 0 failed; SLVT 0.6% of 103,649 cells
scan-sim                     9 passed, 0 failed (every chain shifted)
============================ ==================================================================

7. What was not run, and what is open
=====================================

* This is a development build, not the release run: its base stages are a
  copy of run 011's build, and eco-synth and eco-cones ran in run 014. The
  release run (``make signoff`` from a clean clone beside the locked files,
  then the release bars) has not been made.
* Two of the ECO's own targets are missed: 102,798 nets rerouted (every
  net; target at most 8,000) and 129 minutes for the ECO stages (target at
  most 120).
* The repair stage's buffering path did not run: two swaps mended the
  only miss.
* ``make eco-route-attempts`` (the incremental stage) is kept and left
  violations in each series; no cause beyond the record above was found.
* A first route of every net, started on attempt 3's database, was stopped
  by hand after 14 minutes (section 2) and is not counted.
