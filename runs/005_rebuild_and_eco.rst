.. ===========================================================================
.. 005_rebuild_and_eco.rst : clean rebuild to GDS, sign-off and the ECO stage
.. ===========================================================================

###########################################
Run 005: clean rebuild, sign-off and ECO
###########################################

Run 005 rebuilt every stage from an empty build folder with the fixes that
run 004 called for: cells that drive only constants replaced by ties before
the outline is sized, VDD and VSS M9 straps alternating every 6 um with the
banks placed on their phase, a 0.34 um cut pitch on the power stacks, a
buffer on scan outputs that had none, and repair margins of 10% on slew and
capacitance and 10 ps on setup. The stages ran one make call each
(``make synth`` to ``make gds``) on 8 threads, on the committed flow of
commit 01e5b86. ``make signoff`` then wrote the views and made the whole
sign-off run.

1. Stages
=========

The results of each stage are given in the following table.

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis (2 min)               97,939 cells, 15,474 um2 with the SRAMs
floorplan                       621 constant cells replaced by ties, 253 more removed as dead;
                                die 256.932 x 160.650 um, notch 102.762 x 72.360 um, 47.0%
                                of the core L (32,943 um2); 328 rows cut back beside banks
global placement (4.7 min)      49.8% of the core L as placed; 8 chains of 2,333 to 161 flops
resize and legalization         218 buffers in 4 nets, largest move 8.9 um
clock tree and repair (4 min)   9,569 register and 112 SRAM sinks; setup +16.2 ps, hold
                                +9.8 ps after 10,206 hold buffers (scan inputs mostly)
global route (8.3 min)          overflow 0, 20.6% of resources, 736,404 um; 14 setup
                                endpoints repaired, 342 hold buffers
detailed route (87 min, 35 GB)  33,770, 5,300, 4,359, 230, 33, 9, 6 ... 2, then 0 violations
                                at the 17th iteration; 564,487 um, 1,108,889 vias
final and GDS (5 min)           112,164 cells and 7 SRAMs, 129,008 fill and decap cells
=============================== ============================================================

The databases from synthesis to global placement had the same digests as
those of the CI run of commit 01e5b86 from a clean clone.

2. Sign-off of the routed design
================================

The whole run (``signoff run signoff/tvu.toml -j 8 --record``) took 47
minutes and ended as follows.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 105 pins over; worst solver/recip/place7927/A 0.3624 ns (at most 0.32)
         fail slew/func/FF: 201 pins over; worst solver/recip/place7927/A 0.3958 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.047516 ns (at least 0), solver/recip_input_pick[0]$_SDFF_PN0_/QN
              to solver/recip/seed_square[9]$_DFF_P_/D; 4 of 33320 endpoints miss, by 0.1364 ns in all
   OPEN  rtl          5 of 6 items passed
         fail registers: 568 of 16842 registers' next states differ from the RTL
   SIGNOFF FAIL tvu (not signed off): 16 passed; failed: gatesim, structure, macros, grid,
         routing, ir, drc, lvs, goals, record; open: rtl, slack, electrical

Every check in the failed list failed only on its item ``pending/*``: the
check passed, and the pending list still held the row of run 004. The grid,
macros, LVS and IR drop (1.51%, 10.6 mV) passed with the alternating straps.
DRC found no marker in a rule beyond the stock blocks' (89 of the 442
windows of 10 um; 33,925 markers in 16 stock rules). Hold passed at every
corner, +4.58 ps at FF. Power was 69.1 mW on the sustained workload.

The slew and setup misses have one cause. In the reciprocal's seed table,
``solver/recip/place7930`` (BUFx24) drives 142 loads (114 fF), and the
BUFx5 behind it drives 39 more at the far end of that net. The routed wire
is longer than placement estimated, and the far pins see up to 0.40 ns. The
worst setup path crosses both buffers (224 ps in the second). The flow's own
extraction gives the same figures (-47.5 ps, 0.3958 ns), so the fix is a
repair on the routed database with that extraction.

3. ECO stage
============

``flow/eco.tcl`` (``make eco eco-gds``) reads the final database and its
extracted parasitics at both corners, takes out the fill, runs
``repair_design``, ``repair_timing`` for setup and hold with the flow's
margins, legalizes only the new and resized cells, removes the wires of
every net whose pins changed, and routes them again, incrementally in the
global router and then in the detailed router. The result is the variant
``base-eco``, from which the flow's final report and GDS steps run. The
first attempt ran beside the sign-off run and was stopped by the kernel for
lack of memory in detailed routing (32 GB); the second ran alone.

In the repair, 24 buffers mended 27 slew nets and 29 cells were resized and
3 cloned for setup (estimated worst setup +17.3 ps). The attempts are given
in the following table.

======= ============================================================ ==========================
Attempt Setting                                                      End
======= ============================================================ ==========================
1       hold margin 10 ps (220 hold buffers), beside the sign-off    killed for memory (32 GB)
2       the same, alone                                              DRT-1231 at 30% of the
                                                                     first pass (a scan enable
                                                                     pin of an unchanged flop)
3       hold margin 0 (no hold buffer), nets of every cell within    DRT-1231 at the same pin
        1 um of a changed cell rerouted (45 cells, 1,447 with
        neighbours, 2,737 nets)
4       access points computed again for every pin (pin_access)      past DRT-1231, but the
        before global routing                                        first pass rerouted
                                                                     nearly all nets (33,344
                                                                     violations, then 5,120);
                                                                     stopped in the third pass
                                                                     with the session
======= ============================================================ ==========================

Hold passed at sign-off (+4.6 ps at FF), so the ECO mends only hold misses
that it makes itself. The router keeps the access points of the first
routing, and the pin named by DRT-1231 had none for its rerouted net.
Computing them again cured that, but the detailed router then treated
nearly every net as changed, so the ECO takes as long as the first routing
(about 90 minutes). Keeping the first access points and computing new ones
only for the cells around the failing pin is the next step.

4. Own scripts
==============

``make own-checks`` ran on run 005 (floorplan check, reset simulation, LEF
check); the lane table and the scan simulation on the final database did
not run in that call, since the Makefile had moved them to the ECO result
before it existed. They were run on the final database by hand
(``make scan-sim SCAN_DB=...``, the lane table scripts), as was the
latency check with the SLVT share added:

.. code-block:: text

   check_lef: outline, notch (21 obstructed layers, none in the notch), obs_pins (50) passed
   reset_sim: 8 passed, 0 failed
   check_latency on 6_final.odb: 32 passed, 0 failed; slvt share 0.6% of 108000 cells
   scan_sim on 6_final.odb: 8 chains of 2333, 6 x 2332 and 161 flops, 9 passed, 0 failed

The per-lane table was read from the final database of run 005 with the
flow's extraction (the same figures as sign-off's, section 2) at SS.

===== ================= ================== ==================== =====================
Lane  Gather length um  Gather slack ps    Broadcast length um  Broadcast slack ps
===== ================= ================== ==================== =====================
0     109.6             356.4              90.2                 593.7
1     84.9              451.7              90.2                 591.9
2     146.8             467.5              80.7                 548.8
3     136.0             366.2              80.7                 584.7
4     146.0             398.7              23.7                 618.3
5     81.7              354.3              23.7                 617.0
===== ================= ================== ==================== =====================

``make own-checks-fail`` saw every own check fail on its bad input (a bank
3 um off its straps, a LEF obstruction in the notch, a cut scan input, a
reset bench that never asserts reset, a bypassed broadcast register, half
the cells swapped to SLVT, and a missing SPEF).

5. Not done
===========

Sign-off has not judged the ECO result.
The cause of the RTL comparison's differences in the solver is not found.
