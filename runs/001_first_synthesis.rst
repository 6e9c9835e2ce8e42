.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis and the lane count
.. ===========================================================================

###########################################
Run 001: first synthesis of the full RTL
###########################################

The first synthesis took the full RTL at ``LANES = 8`` through the project
flow (``make synth``: Yosys, ASAP7 LVT, RVT kept out of synthesis, SLVT left
to repair). The tool's own hierarchy report, ``synth_stat.txt``, ended:

.. code-block:: text

   121389 1.92E+04 tvu
   Chip area for top module '\tvu': 19161.814680
     of which used for sequential elements: 5785.927200 (30.20%)

The count per unit, with eight lanes and nine banks, is given in the
following table.

=========================== ============ ==================
Unit                        Cells each   Cells in total
=========================== ============ ==================
``tvu_lane`` (8)            about 7,050  56,540
``tvu_bank`` (9)            about 1,270  11,500
``tvu_solver`` with recip   20,779       20,779
``tvu_out``                 8,586        8,586
``tvu_tree``                3,963        3,963
``tvu_seq``                 3,630        3,630
others and top              about 16,400 the rest
=========================== ============ ==================

Every lane count from 6 to 9 stays above the planned 50,000 placed cells, so
the rule of the plan (the count nearest 50,000) gives ``LANES = 6``. The RTL
was changed only in its default parameter, the model in its constant, and
the cases were generated again. The synthesis at six lanes gave the counts in
the following table (same flow, run 002).

=========================== ========== ============ ==================
Unit                        Cells      Flip-flops   Area (um2)
=========================== ========== ============ ==================
lanes (6)                   52,696     8,508        6,876
solver and reciprocal       18,432     2,597        2,433
banks (7, without SRAM)     8,958      1,784        1,228
record FIFO                 8,586      1,685        1,102
sequencer                   3,159      639          408
tree                        3,120      486          442
input units, APB, handshake 2,402      not split    not split
top and reset synchronizers 640        not split    not split
total                       97,993     16,526       12,917
=========================== ========== ============ ==================

The main causes of the difference from the plan are the lane (8,800 cells
against 3,550 planned, mostly its 1,400 flip-flops of rows, points and
masks for five tracks in flight and the wide gate comparators) and the record
FIFO (16 entries of 98 bits in flip-flops). Neither was reduced in this run.
