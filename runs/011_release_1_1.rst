.. ===========================================================================
.. 011_release_1_1.rst : release run of release 1.1
.. ===========================================================================

##############################
Run 011: release run of 1.1
##############################

Run 011 is the release run of release 1.1. ``make signoff`` was called
once, from a clean clone of commit 6515608 with an empty build folder,
pinned to 8 cores (``taskset -c 0-7``). It ran from 07:42 to 10:50
(188 minutes) and ended with exit 0: every stage, the ECO stage, the
views, the whole sign-off run with ``--record`` and the own scripts, among
them the model check. The checkout was unchanged afterwards, and
``runs/signoff.csv`` was written with the values it already held.
``signoff run signoff/tvu.toml -j 10 --release`` then ran on the same
build (39 minutes, 10 threads) and ended
``SIGNOFF PASS tvu: 29 passed``.

1. What changed from release 1.0
================================

The RTL and the outline are those of release 1.0. The grid has M8 straps
over their own net's rails, joined to the M9 straps through the rails'
stacks (run 009, specification section 8.3). The views include early
timing models beside the late ones, and ``make check-views`` judges the
earliest arrival as well as the latest (integration notes, section 8).
The committed views are those of run 009.

.. code-block:: text

   m8_straps: 49 straps of 0.24 um, every 46 rails, joined to M9 at 191 VDD and 204 VSS stacks; 0 rail segments without a stack

.. image:: ../doc/images/grid.png

``make grid-picture`` and ``make picture`` on the GDS of this run wrote
pictures equal byte for byte to the committed ones of run 009 and run 008.

2. Stages
=========

The results of each stage are given in the following table, with run 008
(release 1.0) beside them.

=============================== ============================== ==============================
Stage                           Run 008                        Run 011
=============================== ============================== ==============================
synthesis                       98,300 cells                   98,300 cells
floorplan                       46.2%, M9 straps only          46.2%, 49 M8 straps
global route                    overflow 0                     overflow 0
detailed route                  77 min, 34.6 GB, 0 violations  89 min, 35.3 GB, 0 violations
                                after 41 iterations; 564,993   after 41 iterations; 564,993
                                um, 1,061,302 vias             um, 1,061,302 vias
ECO stage                       1 swap, 0 nets rerouted        1 swap (scan_in_buffer_5), 0
                                                               nets rerouted
hold buffers, after the tree    2,930 (1,384 scan shift)       2,930 (1,384 scan shift)
hold buffers, final             3,186 (1,562 scan shift)       3,186 (1,562 scan shift)
=============================== ============================== ==============================

The hold buffers are counted by ``make hold-buffers`` on the run's
databases. The router's figures, the ECO stage's swap and the views equal
those of run 009: the five views of this build are equal byte for byte to
the committed ones.

3. Sign-off
===========

The sign-off run inside ``make signoff`` (``signoff run signoff/tvu.toml
-j 8 --record``, 41 minutes) ended as follows.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1796 s
   PASS  drc          3 of 3 items passed, 2293 s
         note: 34268 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2469 s
   SIGNOFF PASS tvu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run on the same build ended as follows.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  ir           2 of 2 items passed, 1653 s
   PASS  drc          3 of 3 items passed, 2156 s
         note: 34268 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tvu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures by class are given in the following table, with release 1.0
beside them. Run 011's figures are those of the release run's report, and
its figures line equals that of ``make signoff`` and of run 009.

=============================== =================== ===================
Figure                          Run 008 (1.0)       Run 011 (1.1)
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
rebuilt views                   3 of 3              5 of 5
=============================== =================== ===================

The worst setup path at SS runs from ``lanes[0].unit/phase[1]`` to
``lanes[0].unit/operand_y[10]`` (+22.99 ps), and the worst hold path at
FF from ``solver/product_high_next[1]`` to the SI pin of
``solver/product_high[1]`` (+7.53 ps), as in run 009. The drop is that of
release 1.0 at the same two cells (``clkbuf_leaf_304_clk_regs`` on
``VDD``, ``clkbuf_leaf_450_clk_regs`` on ``VSS``), because sign-off feeds
every M9 pin shape as an ideal supply and the drop lies in the M2 rails and
their stacks.

Every own script passed in the same call: floorplan, reset simulation
(8 passed), LEF (3 of 3), model check, lane table, fixed latencies with an
SLVT share of 0.6%, and the scan shift of all 8 chains (9 passed).

4. Timing models
================

The model check of this call read the late and early models as a chip's
timer does. Of 132 rows, 76 pass, 48 are output transitions that are
listed and not judged, 8 are untimed and none misses. The worst rows are
given in the following table.

========  ======  ==========================  =====  =======  =======  ===========  =================
Group     Corner  Check                       Load   Model    Block    Worst pin    Pin difference
========  ======  ==========================  =====  =======  =======  ===========  =================
trk_out   SS      clock to output, min        16     397.9    398.6    trk_data[80] -2.4 ps
trk_out   FF      clock to output, min        16     237.9    238.6    trk_data[80] -2.2 ps
trk_out   SS      clock to output, max        16     622.1    623.0    trk_data[80] -2.1 ps
obs_out   SS      clock to output, min        4      391.8    392.1    obs_ready    -0.3 ps
========  ======  ==========================  =====  =======  =======  ===========  =================

5. Not checked
==============

* Mutants 24 and 98 are neither killed nor proved (runs 010 and 012).
* The models' output transitions at 16 fF are up to 9.4 ps shorter than
  the block's at its pins, and are listed, not judged.
* The 478 M8.S.8 markers beside the M8 straps are in a stock rule and are
  not judged.
* The drop with fewer feed points than every M9 strap was not measured.
* The ECO stage's buffering repair and its routing did not run, since the
  swap left nothing to repair.
