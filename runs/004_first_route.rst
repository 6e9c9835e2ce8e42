.. ===========================================================================
.. 004_first_route.rst : clock tree, routing, GDS and the first whole sign-off
.. ===========================================================================

###########################################
Run 004: first pass to GDS and sign-off
###########################################

The placed database of run 002 was copied to the flow variant ``full`` and
taken through ``make resize cts grt route final gds VARIANT=full`` on 8
threads, with the hooks of ``flow/layout.mk`` (SRAM clock pins taken off the
tree and joined to the register tree after it, the constraints read again
after the tree, timing repair at SS and FF together). The results by stage
are given in the following table.

=============================== ============================================================
Stage                           Result
=============================== ============================================================
resize and legalization         211 buffers, largest move 15.5 um
clock tree and repair           9,569 sinks, setup +8.6 ps, hold -73.6 ps repaired to +9.6 ps
                                with 9,409 buffers (mostly scan inputs)
global route                    overflow 0, 19.98% of resources, 735,678 um; setup +3.0 ps
detailed route (75 min, 36 GB)  31,962, 3,496, 2,177, 27, 2, then 0 violations
final                           106,991 cells, 15,127 um2, SLVT 0.6% of cells; the flow's
                                final report stopped at PSM-0069 (bank 0 VDD unconnected)
=============================== ============================================================

The whole sign-off run (``signoff run signoff/tvu.toml``) printed the lines
below before the session ended. drc, routing, mutants, gatesim, rtl, levels,
goals, faults and record had not finished.

.. code-block:: text

   PASS  size         2 of 2      PASS  equiv        6 of 6
   PASS  placement    4 of 4      PASS  crossings    5 of 5
   FAIL  structure    4 of 6      PASS  parasitics   3 of 3
   FAIL  grid         5 of 7      FAIL  electrical   6 of 13
   FAIL  slack        35 of 36    PASS  corners      11 of 11
   FAIL  macros       6 of 7      FAIL  lvs          6 of 7
   PASS  bench        16 of 16    PASS  clocks       16 of 16
   PASS  sdc          21 of 21    PASS  power        4 of 4
   ERROR ir           0 of 2      PASS  constrained, exceptions, coverage, design

The one setup miss is -1.54 ps at SS in the solver (``multiply_a_pick[12]``
to ``recip/seed_square[9]``). Hold passed at every corner. The electrical
misses are 583 pins over the 0.32 ns slew limit at SS, the worst 0.749 ns on
an AOI22x1 in ``banks[4]`` that drives 53 loads and was never buffered, and
two scan outputs without a port buffer. grid, macros, lvs and ir share one
cause: the 12 um pitch of the M9 straps leaves only one net's strap over the
8.9 um SRAMs of banks 0 and 5, so bank 0's VDD and bank 5's VSS pins are not
on the grid. The fix is a macro grid over the banks with both nets, and a cut
pitch on the power stacks, whose vias also showed in the partial DRC
(V6.S.1-2-3, AUX.2 rules, M8.W.2, M4.S.5).

The per-lane table was read from the final database with the flow's
extracted parasitics (``6_final.spef``) and the SS libraries
(``make lane-table``). Gather runs from the lane's term register to the
tree's input registers, broadcast from the arm's point register to the
lane's point register.

===== ================= ================== ==================== =====================
Lane  Gather length um  Gather slack ps    Broadcast length um  Broadcast slack ps
===== ================= ================== ==================== =====================
0     104.9             399.1              86.1                 622.0
1     73.4              392.1              86.1                 636.9
2     123.3             425.7              86.1                 622.7
3     103.3             464.6              86.1                 624.2
4     149.0             465.6              77.2                 624.8
5     79.0              332.4              77.2                 622.5
===== ================= ================== ==================== =====================

The gather length is the longest bit, summed over the nets that the term
register drives through repeaters, so it includes the lane's own use of the
term. The broadcast length is the arm's whole point net, which every lane of
the arm shares. The slack is the worst setup slack at the sink registers.
The table rests on the flow's extraction of this unsigned layout and is an
estimate until sign-off's own extraction reads a passing layout.
