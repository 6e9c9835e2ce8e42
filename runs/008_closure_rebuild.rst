.. ===========================================================================
.. 008_closure_rebuild.rst : clean make signoff with hold and view fixes
.. ===========================================================================

###################################################
Run 008: clean rebuild with the hold and view fixes
###################################################

Run 008 is ``make signoff`` in one call from a clean clone of commit
4e2a21a with an empty build folder, pinned to 8 cores (``taskset -c 4-11``).
It took 156 minutes and ran every stage, the ECO stage, the views, the
whole sign-off run with ``--record`` and the own scripts. While detailed
routing ran, the clone was fast-forwarded to commit 7bb681b (the ECO
stage's threshold-voltage swaps) and then to 49e858f (empty pending list).
Neither commit changes a file that a stage before the ECO reads, so the
stages up to routing are those of 4e2a21a.

1. Causes and fixes
===================

Run 007 missed hold at FF by 2.75 ps at bank 3's data input
``wd_in[2]``. The bank's clock pin sits at the macro's top corner, and its
routed wire from the leaf buffer ran 82 um, mostly on M3 and M4, where the
estimate assumes M5. It gave 45 ps at a 0.10 ns slew, so the bank's clock
came 10.75 ps later than the repair had counted. The flow's repairs now
give the seven bank clock pins 18 ps of hold uncertainty, the constraints'
8 ps plus ``TVU_BANK_HOLD_EXTRA`` (10 ps), and aim 12 ps (was 8) above the
limit elsewhere, because run 007's other endpoints lost up to 6.7 ps from
the global-route estimate to sign-off. The extra is the flow's own: the
ECO stage reads the constraints as sign-off does.

The ECO stage's incremental routing stopped on DRT-1231 in all seven
attempts of runs 005 to 007. The stage now first swaps threshold-voltage
flavours (R, L, SL), which share their layout, so a swap keeps every pin and
wire and nothing is routed again. A swap stays only if it raises the
endpoint's slack, keeps the other check through the cell at 1 ps or more
and makes no miss anywhere. On run 007's routed database it left no miss
with four swaps, and sign-off's slack check then passed every item.

The output port buffers and the scan outputs' buffers stood up to 220 um
from their pins in run 007, and ``make check-views`` failed 8 rows at SS
and 7 at FF. They are now moved beside their pins after global placement
(``flow/port_buffers.tcl``, 143 buffers, 35 of them from more than 10 um),
and the resize stage buffers the wire before them.

2. Stages
=========

The results of each stage are given in the following table, with run 007
beside them.

=============================== ============================== ==============================
Stage                           Run 007                        Run 008
=============================== ============================== ==============================
synthesis                       98,307 cells                   98,300 cells (2.1 min)
floorplan                       47.1% of the frozen core L     46.2% at the floorplan
resize                          1,638 buffers in 13 nets       1,654 buffers in 17 nets
clock tree, hold buffers        1,545 (508 scan shift)         2,930 (1,384 scan shift)
after the tree                  setup +28.9, hold +8.0 ps      setup +11.9, hold +11.9 ps
global route                    overflow 0, 126 hold buffers   overflow 0, 256 hold buffers
detailed route                  92 min, 34 GB, 0 violations    77 min, 34.6 GB, 0 violations
                                                               after 41 iterations; 564,993
                                                               um, 1,061,302 vias
ECO stage                       stopped on DRT-1231            1 swap, 0 nets rerouted
hold buffers, final             1,671 (565 scan shift)         3,186 (1,562 scan shift, 1,624
                                                               functional)
=============================== ============================== ==============================

The hold buffers are counted by ``make hold-buffers``. The larger margin
and the banks' extra uncertainty nearly doubled them, to 3.1% of the
placed cells.

3. ECO stage
============

On the routed database and its extraction at both corners, with the
constraints as sign-off reads them:

.. code-block:: text

   worst slack max 22.9912
   worst slack min -4.7062
   eco: misses setup 0 hold 1 slew 0 capacitance 0 fanout 0
   eco: swap round 1 for hold: 1 endpoints under 1.0 ps, 1 swaps
   eco: swapped scan_in_buffer_5 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   eco: misses after 1 swaps setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: repaired by swaps; 0 cells added, 1 resized to another flavour of the same layout, 0 moved, 0 removed, 0 nets rerouted

The miss is a ``scan_in`` input path in the flow's own mode, where
``scan_en`` is free. Sign-off's modes hold ``scan_en`` constant, so it may
not be a sign-off miss at all; the swap costs nothing in either case.

4. Sign-off
===========

The sign-off run of ``make signoff`` (``signoff run signoff/tvu.toml -j 8
--record``, 38 minutes) ended as follows.

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
         fail views/tvu_SS.lib: 1 entries differ from build/views/tvu_SS.lib: (its groups)
         fail views/tvu_FF.lib: 1 entries differ from build/views/tvu_FF.lib: (its groups)
   PASS  slack        36 of 36 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 2097 s
         note: 34026 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2113 s
   PASS  mutants      2 of 2 items passed, 2248 s
   SIGNOFF FAIL tvu (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The committed timing models were still run 007's, so ``rebuilt`` could
not pass in a run that builds a new layout (the LEF was equal). They were
replaced by run 008's (``make views-commit``, commit 467e7c1), and the
release run judged them (section 5). The main figures, with run 007
beside them, are given in the following table (runs/signoff.csv and the
run's report).

=============================== =================== ===================
Figure                          Run 007             Run 008
=============================== =================== ===================
setup SS, TT, FF (ps)           +19.8, +158.1,      +23.0, +166.0,
                                +227.2              +233.2
hold SS, TT, FF (ps)            +2.6, +3.9, -2.75   +17.2, +13.9, +7.6
setup, shift mode at SS (ps)    +760.6              +755.1
slew pins over the limit        0                   0
placed cells                    101,362             102,932
cell area (um2)                 14,801              14,917
hold buffers                    1,671               3,186
overflow, router violations     0, 0                0, 0
DRC beyond the stock rules      0                   0
IR drop                         1.56%               1.60% (VSS), 1.20% (VDD)
power, workload at TT (mW)      68.8                68.9 (31.4 in the SRAMs)
mutants, all and control        93.3%, 90.0%        93.3%, 95.0%
=============================== =================== ===================

Every own script passed on the final database in the same call:
floorplan (every item), reset simulation (8 passed), LEF (3 of 3), lane
table, fixed latencies with SLVT share 0.6% (32 passed), and the scan shift
of all 8 chains (9 passed). ``make check-views`` on run 008's views passed
every row. Of its 84 rows, 24 are the models' missing earliest arrival and
8 are untimed ports; on run 007's views 15 rows missed.

5. Release run
==============

With run 008's models committed (commit 467e7c1), the clone was
fast-forwarded to that commit and ``signoff run signoff/tvu.toml -j 10
--release`` was run on the same build (34 minutes). No stage was rebuilt.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  drc          3 of 3 items passed, 1923 s
   PASS  gatesim      24 of 24 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2049 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tvu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures line equals that of run 008's own sign-off run. The worst setup
path at SS runs from a lane's phase register through its operand select to
``operand_y[10]``:

.. code-block:: text

   Startpoint: lanes[0].unit/phase[1]$_SDFF_PP0_
   Endpoint: lanes[0].unit/operand_y[10]$_DFF_P_
       21   17.6835    0.2253    0.1547    0.5112 ^ lanes[0].unit/phase[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       28   25.2195    0.0880    0.0480    0.8283 v lanes[0].unit/place7660/Y (BUFx3_ASAP7_75t_L)
       20   15.3100    0.0745    0.1011    0.9294 v lanes[0].unit/place7659/Y (BUFx2_ASAP7_75t_L)
                                           1.1787   data arrival time
                                 -0.0181    1.2017   library setup time
                                           0.0230   slack (MET)

The worst hold path at FF is a scan input fed straight from the register
before it in the chain:

.. code-block:: text

   Startpoint: solver/product_high_next[1]$_DFF_P_
   Endpoint: solver/product_high[1]$_DFF_P_
                                           0.2214   data arrival time
                                 0.0080    0.2189   clock uncertainty
                                -0.0105    0.2084   clock reconvergence pessimism
                                 0.0054    0.2138   library hold time
                                           0.0076   slack (MET)

``make signoff`` was then called once more in the clone, at commit
5361916 (documents only after 467e7c1), on the same build folder. No stage
was redone, since no input's content had changed. The views were written
again, and the sign-off run and the own scripts followed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS tvu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   8 passed, 0 failed      (reset simulation)
   32 passed, 0 failed     (fixed latencies and SLVT share)
   9 passed, 0 failed      (scan shift)

The call took 48 minutes and exited with 0; ``runs/signoff.csv`` was
written again unchanged.

6. Not checked
==============

The ECO stage's buffering repair and its routing did not run, since the
swaps left nothing to repair, so the stage's routing path is still not
shown to end. The lane table and the integration notes' figures use the
flow's extraction (OpenRCX with the platform's rules), not sign-off's.
