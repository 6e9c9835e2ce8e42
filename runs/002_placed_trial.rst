.. ===========================================================================
.. 002_placed_trial.rst : L-shaped floorplan and global placement at 941 ps
.. ===========================================================================

###########################################
Run 002: placed trial netlist at 941 ps
###########################################

The six-lane netlist went through ``make place``: the L-shaped die sized at
47% utilization, the banks as two rows of teeth, pins by interface, the grid,
scan flops swapped in, global placement and scan chains stitched by
location. The outline came out at 257.472 x 160.920 um (1.6000:1) with a
notch of 102.978 x 72.360 um, and an L of 33,082 um2. The floorplan check
passed all 13 of its items. Utilization over the L was 45.9% at the
floorplan and 49.6% as placed.

The placed database itself showed a WNS of -52 ns, because the scan enable
reaches 16,486 scan flop pins with no buffer until the next flow step. With
``repair_design`` applied in the report session only, setup at SS was met.

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 57.9 (ps)
   worst slack min 10.75 (ps, FF)

The worst setup path ran from ``solver/subtract_b_pick[1]`` to
``solver/subtract_gap_ba[12]`` through a ripple chain of eight MAJx2 cells,
and the next from ``lanes[2].unit/phase[0]`` to ``operand_y[13]`` through a
select with a fanout of 58. SLVT was 0% of cells, because no repair had yet
asked for it. An earlier placement of the eight-lane netlist with the first
solver had a WNS of -84 ps in the reciprocal's second product and the
adder's alignment, which led to the deeper solver pipeline.

The run left three issues open. The placer could not reach its congestion
target (final weighted congestion 1.008). The soft regions for the lanes and
the centre were turned off, because the placer counted the notch against
every region and stalled. The power grid has M9 straps and no M8 straps,
because pdngen stopped with PDN-0179 on horizontal M8 straps.

This run used the RTL of the working tree between commits 7a33f16 and
1404200, while the solver was being pipelined, so its figures are not those
of a single commit. Run 003 repeats the placement from a commit.
