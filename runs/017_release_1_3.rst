.. ===========================================================================
.. 017_release_1_3.rst : layout and release run of release 1.3
.. ===========================================================================

######################################
Run 017: layout and release of 1.3
######################################

Run 017 lays out release 1.3 with the whole flow, from sources that hold
release 1.2's ``SEGMENTS`` change and the APB response mend, and signs it
off. The stages were built in a clone of commit 84d6885 beside the locked
limits, with an empty build folder, the flow on 8 threads (``NUM_CORES =
8``) under ``taskset -c 0-7``, one make call a stage, from 15:44 to 18:53
for synthesis to the routed GDS. CI tests and helpers' trials used other
cores at the same time.

1. Stages
=========

The stage times are given in the following table, from the flow's logs.

================= ========== ===========================================
Stage             Minutes    Result
================= ========== ===========================================
synthesis         3.2        98,708 cells
floorplan         1.7        46.4% over the L
global placement  7.0        50.1% placed
resize, detailed  3.0
clock tree        3.1        2,474 hold buffers, setup +13.4 ps (flow)
global route      13.5       overflow 0 on every layer, 330 hold buffers
detailed route    147.8      0 violations after 40 iterations, 34.7 GB
fill, report      5.3
repair stage      2          2 swaps, nothing routed
================= ========== ===========================================

The router's violations by iteration were 32993 5120 4264 189 10 9 9 5,
then 5 or 6 until iteration 22, 4 and 2 until iteration 39, and 0 at the
40th (run 011: 41 iterations). The last two were M3 spacing between the
scan enable net ``net11918`` and a ``VSS`` stack at x = 75.03 um in lane
1. The route took 148 minutes against 87 in run 016 on the same machine
kind.

2. Repair stage
===============

The stage's first run timed one hold miss, a scan input path at FF.

.. code-block:: text

   eco: before repair
   worst slack max 12.7280
   worst slack min -7.9003
   eco: swap round 1 for hold: 1 endpoints under 1.0 ps, 1 swaps
   eco: swap round 2 for hold: 1 endpoints under 1.0 ps, 0 swaps
   eco: swapped scan_in_buffer_5 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   worst slack min -0.0079

The swap left ``scan_in[5]`` to ``lanes[1].unit/multiplier/sum_q[31]/SI``
at -0.008 ps, and the stage took its buffering path for the first time:
one hold buffer, 49 nets with their wires removed, and a detailed route.
That route ran over the whole block (35 GB) and stood at 823 and 736
violations after its first two iterations, at about 14 minutes each, so
it was stopped after 42 minutes. The capturing register's flavour then
became a second swap of the stage (commit 98dd365): each other flavour of
the register is tried under the same rules as the data path's. In a trial
variant and then in the stage itself it gave:

.. code-block:: text

   eco: capturing register lanes[1].unit/multiplier/sum_q[31]$_DFF_P_ for hold: SDFHx1_ASAP7_75t_R, slack 3.9358 ps
   eco: misses after 2 swaps setup 0 hold 0 slew 0 capacitance 0 fanout 0
   worst slack min 2.9953
   eco: repaired by swaps; 0 cells added, 2 resized to another flavour of the same layout, 0 moved, 0 removed, 0 nets rerouted

The stage and the GDS were built again from commit 98dd365 in the same
clone (2 and 5 minutes). Synthesis was also run again there after the
bench list of ``design.json`` changed, and gave the same netlist byte for
byte, so no other stage was redone.

3. Sign-off
===========

The record rows of ``tvu`` were written first by ``signoff run
signoff/tvu.toml --record`` with only the checks that give them (bench,
size, placement, exceptions, slack, power, routing, then constrained), and
committed (commit ef298b0). The release run, ``signoff run
signoff/tvu.toml -j 8 --release`` at commit ef298b0 on the same build,
with the clone's ``git status`` empty, ran from 20:11 to 20:56 (45
minutes) and ended as follows. ``runs/signoff.csv`` was not changed by it.

.. code-block:: text

   SIGNOFF PASS tvu: 30 passed; not applicable: frozen, antenna, levels, faults

The worst paths by corner are given in the following table, from the
``slack`` check.

====== ======== ======== ===========================================================================
Mode   Corner   Slack    Path
====== ======== ======== ===========================================================================
func   SS setup +12.7    ``solver/recip_input_pick[1]`` to ``solver/recip/seed_value[2]``
func   TT setup +172.9   ``pose_valid`` to ``pose_in/beat[6]``
func   FF setup +234.0   ``pose_valid`` to ``pose_in/beat[6]``
shift  SS setup +768.5   ``cfg_sync/holding[0]`` to ``apb/image[0]``
both   SS hold  +22.1    ``scan_in[4]`` to ``arm1_cfg_min_depth[3]/SI``
both   TT hold  +14.6    ``solver/operand_negative[1]`` to ``solver/point_mantissa[8]/SI``
both   FF hold  +5.2     ``solver/operand_negative[1]`` to ``solver/point_mantissa[8]/SI``
====== ======== ======== ===========================================================================

4. Own scripts
==============

``make own-checks`` on the final database gave the following. The SDC
check failed on its first run, because its comparison side timed the
flow's constraints in OpenSTA on the netlist, where the sign-off helper
cannot leave the banks out of the mean clock arrival and so chose other
reference registers than the view's (1,044 lines of the written-back
constraints apart, shift-mode slacks 0.7 ps apart). The comparison side
now reads the final database in OpenROAD, as the views are written
(commit 4193560), and the check was run again.

============================ ==================================================================
Script                       Result
============================ ==================================================================
check-floorplan              all pass; 46.4% at the floorplan, 50.1% placed
check-floorplan-final        all pass; chains 2,344 2,343 2,343 2,344 2,343 2,343 2,343 193
reset-sim                    8 passed
check-lef                    all passed; the LEF equals release 1.2's byte for byte
check-views                  76 pass, 48 transition rows listed, 8 untimed, worst -2.3 ps
check-sdc                    every row passes in both modes, differences 0.00 ps
lane-table                   gather 81.2 to 129.3 um, broadcast 39.0 to 82.2 um
hold-buffers                 2,474 after the tree, 2,804 final (1,792 scan, 1,012 functional)
check-latency                32 passed, SLVT 0.6% of 102,891 cells
scan-sim                     8 chains, 16,596 of 16,596 scan flops
============================ ==================================================================

5. Release 1.2 against release 1.3
==================================

The README gives both runs by class. Setup at SS is 4.2 ps better than
release 1.2's and 10.3 ps worse than release 1.1's, with the worst path
now in the solver's reciprocal seed. The new layout has 758 fewer placed
cells and 382 fewer hold buffers than release 1.2's, and 13,486 um less
wire, because no ECO cells are spread among the base's.

CI (``.ci/run`` from a clean clone of ef298b0 with an empty HOME, pinned
to 8 cores beside the release run) ended with exit 0 in 24 minutes.

6. Not checked
==============

The stages were not run again from a clean clone of the release commit in
one ``make signoff`` call. ``make check-sdc`` compares the SDC views at SS
only. The mutant proofs of runs 010 and 012 were not run again.
