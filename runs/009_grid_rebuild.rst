.. ===========================================================================
.. 009_grid_rebuild.rst : clean make signoff with M8 straps in the grid
.. ===========================================================================

##################################################
Run 009: clean rebuild with M8 straps in the grid
##################################################

Run 009 is ``make signoff`` in one call from a clean clone of commit
13941b3 with an empty build folder, pinned to 8 cores (``taskset -c
0-7``). It ran from 02:18 to 05:19 (181 minutes): every stage, the ECO
stage, the views, the whole sign-off run with ``--record`` and the own
scripts. The views with the earliest arrival and the model check of commit
e0ba7cc were then run on its final database by hand, since commit 13941b3
does not hold them.

1. Cause and fix
================

The grid of release 1.0 had M9 straps only. The M8 straps that runs 005
and 006 tried were horizontal, 1.6 um wide, ``VDD`` and ``VSS`` every
6 um. pdngen stopped on them with PDN-0179 whichever layer the rails'
stacks reached. Two things in that plan were wrong. A horizontal strap
runs parallel to the M2 rails and never crosses one, so pdngen found no
connection from the rails between two straps to the strap layer above
them. A strap 1.6 um wide also covers six rails of both nets, so the other
net's rails under it could have no stack to M9.

The straps are now 0.24 um wide and lie exactly over one M2 rail of their
own net, where that rail's stacks to M9 pass through M8. Each strap then
meets its own net's stack at every crossing with a M9 strap of that net
and is joined to it by the stack's V8 cuts. The other net's stack pads on
the neighbouring rails stay 0.13 um away. The straps are drawn by
``flow/m8_straps.tcl`` after pdngen (``POST_PDN_TCL``), found by query from
the rails and stacks of the database, and the script stops if any strap
comes within 0.12 um of the other net's M8 or if a strap would float. The
widths and pitches are derived in the specification, section 8.3.

.. code-block:: text

   m8_straps: 49 straps of 0.24 um, every 46 rails, joined to M9 at 191 VDD and 204 VSS stacks; 0 rail segments without a stack

The M8 and M9 straps of the final GDS are shown in ``doc/images/grid.png``
(``make grid-picture``). A detail at the west edge with the V8 cuts is in
``doc/images/grid_detail.png``.

.. image:: ../doc/images/grid.png

2. Stages
=========

The results of each stage are given in the following table, with run 008
beside them.

=============================== ============================== ==============================
Stage                           Run 008                        Run 009
=============================== ============================== ==============================
synthesis                       98,300 cells (2.1 min)         98,300 cells (2.1 min)
floorplan                       46.2% at the floorplan         46.2%, 49 M8 straps (22 s grid)
global route                    overflow 0                     overflow 0 (7.7 min)
detailed route                  77 min, 34.6 GB, 0 violations  91 min, 35.0 GB, 0 violations
                                after 41 iterations; 564,993   after 41 iterations; 564,993
                                um, 1,061,302 vias             um, 1,061,302 vias
ECO stage                       1 swap, 0 nets rerouted        1 swap (scan_in_buffer_5), 0
                                                               nets rerouted
hold buffers, after the tree    2,930 (1,384 scan shift)       2,930 (1,384 scan shift)
hold buffers, final             3,186 (1,562 scan shift)       3,186 (1,562 scan shift)
=============================== ============================== ==============================

Nothing below M8 changed: the router took the same 41 iterations to the
same wire length and via count, and the ECO stage made the same swap. The
extraction sees the M8 straps above M7, which moves some slacks by a few
hundredths of a ps (hold at FF +7.57 to +7.53 ps).

The flow's own drop analysis in the final report, vectorless at the slow
corner with 0.20 W, gave 17.67% on ``VDD`` and 10.65% on ``VSS`` at its
worst node, with averages of 4.40 and 4.07 mV. It is not the sign-off
figure, and run 008's values of it were not kept, so the two runs cannot
be compared on it.

3. Sign-off
===========

The sign-off run of ``make signoff`` (``signoff run signoff/tvu.toml -j 8
--record``, 45 minutes) ended as follows.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  slack        36 of 36 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 2427 s
         note: 34268 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2561 s
   PASS  mutants      2 of 2 items passed, 2672 s
   SIGNOFF PASS tvu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared the build's views with those of run 008 still
committed in 13941b3; the LEF is equal, and the models agree within
sign-off's 1%. The figures by class, with run 008 beside them, are given in
the following table (the run's report and ``runs/signoff.csv``).

=============================== =================== ===================
Figure                          Run 008             Run 009
=============================== =================== ===================
setup SS, TT, FF (ps)           +23.0, +166.0,      +23.0, +166.1,
                                +233.2              +233.4
setup, shift mode at SS (ps)    +755.1              +755.1
hold SS, TT, FF (ps), both      +17.2, +13.9, +7.6  +17.3, +13.9, +7.5
modes
slew, capacitance, fanout       19 of 19            19 of 19
overflow, router violations     0, 0                0, 0
DRC beyond the stock rules      0                   0
DRC stock markers               34,026 in 16 rules  34,268 in 17 rules
placed cells, cell area (um2)   102,932, 14,917     102,932, 14,917
hold buffers                    3,186               3,186
IR drop VDD                     1.20% (8.42 mV)     1.20% (8.42 mV)
IR drop VSS                     1.60% (11.2 mV)     1.60% (11.2 mV)
power, workload at TT (mW)      68.9 (31.4 SRAM)    68.9 (31.4 SRAM)
mutants, all and control        93.3%, 95.0%        93.3%, 95.0%
=============================== =================== ===================

The drop is unchanged to the last digit, at the same two cells
(``clkbuf_leaf_304_clk_regs`` on ``VDD``, ``clkbuf_leaf_450_clk_regs`` on
``VSS``). Sign-off feeds every M9 pin shape as an ideal supply, so the
drop lies in the M2 rails and the stacks, and the M8 straps join only
points that the M9 straps already hold. No run fed the grid from fewer
points.

The seventeenth stock rule is M8.S.8 (1 um of space beside an M8 edge of
1 um or more), with 478 markers: each M8 strap passes 0.13 um from the
other net's stack pads on the neighbouring rails. A strap over the rails
cannot be 1 um from them, since the rails are 0.27 um apart. The other
rules have 236 markers fewer than in run 008. That the stack pads merged
into the straps explain this, by removing M8.W.2 and V7.M8.AUX.2
markers, is likely but was not counted, because run 008's markers by rule
were not kept.

The worst setup path at SS is the one of run 008, from
``lanes[0].unit/phase[1]`` to ``lanes[0].unit/operand_y[10]`` (+22.99
ps). The worst hold path at FF is also run 008's, a scan input fed from the
register before it in the chain, ``solver/product_high_next[1]`` to
``solver/product_high[1]`` SI (+7.53 ps).

Every own script passed on the final database in the same call: floorplan
(every item, among them ``power_layers``, straps on M8 and M9), reset
simulation (8 passed), LEF (3 of 3), lane table (values of run 008), fixed
latencies with SLVT share 0.6% (32 passed) and the scan shift of all 8
chains (9 passed).

4. Timing models with the earliest arrival
==========================================

``make views`` of commit e0ba7cc on run 009's final database wrote the
late and early models at SS and FF (5 minutes on 4 cores). ``make
check-views`` then judged them (8 minutes), and ``make check-views-fault``
failed as it must, with exactly its four rows:

.. code-block:: text

   obs_in   SS setup                  -  140.0  120.0  20.0  42/49  +20.0 obs_valid  miss
   obs_out  SS clock to output, min   4  401.8  392.1   9.7      1   +9.8 obs_ready  miss
   trk_in   SS hold                   -      -      -     -      1  missing: trk_ready no model arc
   trk_out  SS clock to output, max   4  601.2  591.5   9.7 99/129   +9.7 trk_valid  miss

Of 132 rows, 76 pass, 48 are output transitions that are listed and not
judged, 8 are untimed and none misses. The worst rows are given in the
integration notes, section 8.3: the earliest arrival agrees within 2.4 ps
and the latest within 2.1 ps on any pin. At ``obs_ready`` the early model
gives 391.8 ps at SS and 4 fF, where run 008's models gave 639.5 ps
against the block's 392.1 ps.

The models of this build differ from run 008's committed ones by a few
hundredths of a ps, and the views written here on 4 cores equal those
that the run wrote on 8. They were committed (``make views-commit``) for
the release run.

5. Not checked
==============

The release run of 1.1 has not been made. ``make signoff`` at commit
13941b3 did not include the early models or their check, which ran on its
database by hand. The drop with fewer feed points than every M9 strap was
not measured. The ECO stage's buffering repair and its routing did not run,
since the swap left nothing to repair.
