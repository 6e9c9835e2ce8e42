.. ===========================================================================
.. 006_fanout_hold_trial.rst : fanout limit, chain order and hold margin trial
.. ===========================================================================

###########################################
Run 006: fanout, chain order and hold trial
###########################################

Run 006 took the fixes that run 005 called for through global routing, to
judge them before a full rebuild. The working tree was that of commit
6de2dd8 with two differences: synthesis was that of commit 9eace24 (without
the kept equal registers) and the hold margin was 6 ps. Each stage ran one
make call on 8 threads, in a build folder of its own. The same session also
tried M8 straps in the power grid and ran the ECO stage once on run 005's
routed database.

1. Causes and fixes
===================

Run 005's setup and slew misses all sat behind one net of the reciprocal's
seed table, a BUFx24 driving 142 loads. Placement estimated the net short
because its loads cluster, so no repair before routing saw its slew. The
constraints now limit every net to a fanout of 32, which resize and each
later repair apply. After resize no net has more than 32 loads (94,607 nets
of up to 16 and 2,038 of 17 to 32), where run 005's placed database had 709
nets above 32 (202 of them in the scan enable tree).

Run 005 added 10,206 hold buffers after the tree, 8,567 of them on scan
inputs. Its first repair iteration shows the cause:

.. code-block:: text

   [INFO RSZ-0046] Found 5117 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -76.855 | -69523.742 | lanes[0].unit/point_z[3]$_DFF_P_/SI

The chains were stitched along a serpentine over the whole die, so they
stepped between flops of the free tree and of the 112 clock gates' branches,
and met the skew between them at every such step. The chains now follow the
serpentine within the flops of each clock net, with the clock nets in the
serpentine order of their centroids. The 10 ps hold margin came on top of
the 8 ps uncertainty. Run 005 lost 5.2 ps of FF hold from global routing
(+9.8 ps) to sign-off (+4.6 ps), so the margin was set to 6 ps here and to
8 ps in the commit that followed.

2. Results
==========

The hold buffers by path class (``make hold-buffers``, scripts/hold_buffers.tcl)
are given in the following table.

=========================== ============ ============ ========
Database                    Scan shift   Functional   Total
=========================== ============ ============ ========
run 005, after the tree     8,567        1,639        10,206
run 005, global route       8,859        1,689        10,548
run 006, after the tree     272          821          1,093
run 006, global route       331          915          1,246
=========================== ============ ============ ========

After the tree, repair found 774 hold endpoints (5,117 in run 005) and ended
at +11.93 ps setup and +5.98 ps hold. Global routing had no overflow (20.7%
of resources), repaired 52 setup endpoints to +2.95 ps with 14 buffers, and
149 hold endpoints with 153 buffers.

3. M8 straps
============

The grid was built on run 005's floorplan (2_3_floorplan_tapcell.odb) with
horizontal M8 straps of the M9 straps' width and pitch, joined to M9 by
``add_pdn_connect -layers {M8 M9} -cut_pitch {0.114 0.114}``, in three ways:
rails to M9 (as now), rails to M8, and rails to both. Each stopped the same
way:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 48.8610) - (255.8520, 53.1990) on M2 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels are the bands of M2 rails between two M8 straps, which the
grid generator cannot fill. The grid stays on M9, whose drop was 1.51% in
run 005 against the limit of 3%.

4. ECO stage on run 005
=======================

The ECO stage of commit 418fc60 (bounded repair, clock and scan enable
trees left as routed, access points of the first routing kept) ran on run
005's routed database, on 4 threads:

.. code-block:: text

   eco: misses setup 4 hold 0 slew 201 capacitance 0 fanout 0
   eco: 2152 clock and scan enable nets left as routed
   eco: 23 new or changed cells, 591 with their neighbours
   eco: 1032 nets changed, 1027 routed wires removed
   [ERROR DRT-1231] Pin lanes\[4\].unit/depth_hold\[2\]$_DFF_P_/SE does not have access point

The repair changed 23 cells, against 45 in run 005's attempts, but the
router stopped again, 27 minutes in, at the pin that stopped run 005's
second and third attempts. The second attempt, with that flop's wires
removed, had 2,552 violations at 30% of its first pass after 12 minutes and
was stopped, because the router held 34 GB and the clean rebuild of run 007
was starting its own detailed routing. The ECO's repair path is therefore
not shown to end in minutes.

5. Not checked
==============

Run 006 was not routed in detail or signed off. Its setup and hold figures
are the flow's estimates at each stage.
