.. ===========================================================================
.. 007_clean_rebuild.rst : clean make signoff with the closure fixes
.. ===========================================================================

###########################################
Run 007: clean rebuild with the closure fixes
###########################################

Run 007 is ``make signoff`` in one call from a clean clone of commit
935a10e with an empty build folder, pinned to 8 cores. It carried every fix
of run 006 (fanout limit of 32, chains within clock nets, hold margin 8 ps),
the frozen outline as fixed vertices, synthesis that keeps the solver's
equal registers, and the bounded ECO stage. Every stage from synthesis to
GDS completed. The ECO stage did not, so the call stopped before the views
and the sign-off run, which were then started by hand on the routed
database without the ECO (section 3).

1. Stages
=========

The results of each stage are given in the following table, with run 005
beside them.

=============================== ============================== ==============================
Stage                           Run 005                        Run 007
=============================== ============================== ==============================
synthesis                       97,939 cells                   98,307 cells (2.3 min)
floorplan                       47.0% of the core L            47.1% of the frozen core L
resize                          nets over 32 loads: 709        none (1,638 buffers in 13 nets)
clock tree, hold buffers        10,206 (8,567 scan shift)      1,545 (508 scan shift)
after the tree                  setup +16.2, hold +9.8 ps      setup +28.9, hold +8.0 ps
global route                    overflow 0, 342 hold buffers   overflow 0, 126 hold buffers,
                                                               24 setup endpoints to +11.8 ps
detailed route                  87 min, 0 violations           92 min, 34 GB, 0 violations at
                                                               the 17th iteration; 563,779 um,
                                                               1,052,049 vias
hold buffers, final             10,548 (8,859 scan shift)      1,671 (565 scan shift, 1,106
                                                               functional)
=============================== ============================== ==============================

The hold buffers are counted by ``make hold-buffers`` (scripts/hold_buffers.tcl),
which classes a buffer chain as scan shift when it ends only on scan inputs.

2. ECO stage
============

On the routed database and its extraction at both corners, the ECO stage
found one miss and repaired it with one hold buffer:

.. code-block:: text

   worst slack max 19.7856
   worst slack min -2.7517
   eco: misses setup 0 hold 1 slew 0 capacitance 0 fanout 0
        0 |       0 |       0 |            0 |    +0.0% |  -2.752 |  -2.752 | banks[3].unit/sram/ram/wd_in[2]
   eco: 1 new or changed cells, 27 with their neighbours
   eco: 42 nets changed, 40 routed wires removed
   [ERROR DRT-1231] Pin lanes\[1\].unit/point_x\[21\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin out/entry\[9\]\[0\]$_DFFE_PP_/SE does not have access point

The router stopped twice on scan enable pins of flops that the ECO did not
touch, far from the new buffer. The third attempt was ended by the kernel's
out-of-memory killer, because a second trial of the ECO stage (below) was
routing beside it, 28 GB and 33 GB, so ``make signoff`` stopped with
exit 2.

The trial rerouted only the nets whose pins changed (2 nets, against 42 with
the neighbours' nets) and removed the wires of every pin that the router
names. Its router still grew to 741 violations at 60% of the first pass
after 15 minutes and was stopped. Since only two nets were open, the router
evidently rechecks and repairs far more than the changed nets on this
database. Across runs 005 to 007 the ECO's routing has stopped on DRT-1231
or failed to converge in every attempt (seven), so it is not shown to end
in minutes, and the cause is not found.

3. Sign-off
===========

With the ECO stage stopped, ``signoff/tvu.toml`` names the routed database
without it (``base/6_final.odb``), and ``signoff run signoff/tvu.toml -j 14
--record`` was started by hand in the clone, with the views and the own
scripts (``make views own-checks FINAL=...base``) beside it, using the
scripts of commit 2cb0673 (the floorplan check's chain trace fixed). The
checks:

.. code-block:: text

   PASS  design, bench, coverage, size, structure, placement, crossings, equiv,
         grid, macros, electrical (19 of 19), parasitics, corners, lvs,
         rtl (7 of 7), exceptions, clocks, constrained, sdc, power, routing
   FAIL  slack        34 of 36 items passed, 217 s
         fail hold/func/FF: -0.002752 ns (at least 0), lanes[3].unit/bank_wdata[2]$_SDFF_PP0_/QN
              to banks[3].unit/sram/ram/wd_in[2]; 1 of 33345 endpoints miss, by 0.002752 ns in all
         fail hold/shift/FF: the same endpoint

The run took 21 minutes on 14 threads and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1124 s
         note: 34232 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1249 s
   SIGNOFF FAIL tvu (not signed off): 26 passed; failed: slack

The main figures, with run 005 beside them, are given in the following
table (runs/signoff.csv).

=============================== =================== ===================
Figure                          Run 005             Run 007
=============================== =================== ===================
setup SS, TT, FF (ps)           -47.5, +143.2,      +19.8, +158.1,
                                +202.3              +227.2
hold SS, TT, FF (ps)            +5.3, +9.7, +4.6    +2.6, +3.9, -2.75
slew pins over the limit        105 (SS), 201 (FF)  0
RTL comparison                  568 registers       pass
placed cells                    108,000             101,362
cell area (um2)                 15,167              14,801
hold buffers                    10,548              1,671
overflow, router violations     0, 0                0, 0
DRC beyond the stock rules      0                   0
IR drop                         1.51%               1.56%
power, workload at TT (mW)      69.1                68.8
=============================== =================== ===================

The pending list of the clone was empty, so the one miss made the verdict
FAIL; its row is now in ``signoff/pending``. Every own script passed on the
final database (floorplan, reset simulation, LEF, lane table, fixed
latencies and SLVT share, scan shift of all 8 chains).

4. Not checked
==============

The views, the own scripts and sign-off ran on the database without the
ECO. The bench and mutants ran on commit 935a10e's testbench, before the
pose_reset run and the registers run's new check.
