.. ===========================================================================
.. 003_placed_commit.rst : CI flow from a clean checkout, placed timing
.. ===========================================================================

###########################################
Run 003: CI from a clean checkout
###########################################

Commit 6e2c297 was cloned into an empty folder with an empty build folder and
``.ci/run`` was run as CI runs it. It passed (exit 0) in about 24 minutes.
The sign-off function checks printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 308 s
   figures: bench_track_interval_cycles=72 bench_window_cycles=18662

and the early run on the placed database:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 68 s
   PASS  constrained  19 of 19 items passed, 69 s
         note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed, 69 s

Synthesis gave 98,000 cells and 15,475 um2 with the SRAMs. The floorplan
check passed all 13 items (45.9% utilization over the L at the floorplan,
49.6% as placed, 8 scan chains of 2,332 and 161 flops, 16,486 scan flops).

``scripts/report_placed.tcl`` then read the placed database at both corners,
ran ``repair_design`` in its own session and reported, with ideal clocks and
placement parasitics:

.. code-block:: text

   wns max 0.00
   worst slack max 57.86
   worst slack min 10.75
   cells 93888 slvt_share_pct 0.0 utilization_pct 50.0

The worst setup endpoints are the solver's float subtractor (the exponent
difference, a ripple of eight majority cells) and the lanes' operand select
registers. The first lines of the endpoint list were:

.. code-block:: text

   solver/subtract_gap_ba[12]$_DFF_P_/D     889.79  831.93   57.86 (MET)
   lanes[2].unit/operand_y[13]$_DFF_P_/D    890.03  829.32   60.71 (MET)
   lanes[4].unit/operand_y[9]$_DFF_P_/D     890.51  828.72   61.79 (MET)
   solver/difference_2[31]$_DFFE_PP_/D      876.43  814.31   62.12 (MET)

The placed trial is therefore inside the 5% of the period that the trial
netlist aims at, with no SLVT cell. Nothing here was routed or extracted, and
the clocks are ideal, so these figures are estimates before the clock tree.
The mutants check left four survivors, listed in the README.
