.. ===========================================================================
.. 012_mutant_proofs_function.rst : mutant proofs with scan held off
.. ===========================================================================

###################################################
Run 012: mutant proofs with the test inputs held off
###################################################

Run 012 is ``make prove-mutants`` and ``make prove-mutants-bad`` of the
working tree that became the commit after release 1.1, on 4 cores
(``taskset -c 8-11``) beside the release run. The RTL, the patches and the
mutant draw are those of run 010. Mutants 24 and 98 stay undecided, and the
trace of mutant 24 in run 010 is shown to be spurious.

1. Cause and fix
================

The trace that PDR found for mutant 24 in run 010 (frame 84) was written
out with ``write_cex`` and minimized. Every input was free in it except
``scan_en``, which was high in frame 83. With ``scan_en`` high every clock
gate is open, so the lanes load their point registers in every cycle and
take the stale point. In function mode ``scan_en`` is held low (interface
specification, ports table; integration notes, section 6;
``flow/tvu_func.sdc``), and the testbench drives ``scan_en`` and
``scan_in`` low. Played on the whole miter with ``scan_en`` free (in a
scratch folder), the same inputs asserted nothing in 85 frames, so the
trace also leaned on the free values of cut registers.

``scripts/prove_mutants.sh`` was changed as follows:

* The harness ties ``scan_en`` and ``scan_in`` to 0 in both copies, and
  stops if either port or ``presetn`` is missing. ``--free-scan`` restores
  the free inputs of run 010. This adds one assumption to those listed in
  run 010, section 5: the block is in function mode.
* PDR writes its trace, and ``replay.py`` plays the trace's port values on
  the whole miter from the common start. An asserted output there is a
  real difference (FAILED), an asserted next-state check names a register
  outside the cone, and no assertion leaves the verdict undecided. Only
  ``Status = 1`` counts as proved, as before.
* Patch names can be given as arguments, so one mutant can be run alone.
  Without arguments every patch runs, as ``make prove-mutants`` does.

The cone files of mutants 24 and 98 were changed, each line with its
reason in the file. With ``scan_en`` low a lane loads its point registers
only on a taken point, so these registers are now shared and their
next-state check asks whether the extra point is ever taken. The timing of
the sums (lane 0's term flags and the tree's valid, k and pass-two
pipeline) is kept in the reduced miter, because with those cut the sums
were free, and a second trace (frame 484) used a point A that the block
always overwrites first. The cone of mutant 98 names the solver's
registers one group at a time, since the solver prefix of run 010 also
matched its input ports, which alias the tree's outputs and the core
reset.

2. Results
==========

``make prove-mutants`` took 23 minutes and ended with exit 1.

.. code-block:: text

   prove_mutants: survivors, 3 patches, PDR limit 300 s, test inputs function, work in .../build/prove_mutants
   lane_word_present_live: Property proved.  Time =    79.16 sec
   prove_mutants: lane_word_present_live proved
   solver_b_wait_regrid: reduced                       : i/o =14642/    2  lat = 4369  and = 161486  lev = 36
   solver_b_wait_regrid: Reached timeout (300 seconds) in frame 29.
   prove_mutants: solver_b_wait_regrid UNDECIDED
   solver_history_reset_address: reduced                       : i/o =16525/    2  lat = 1032  and =  17892  lev = 36
   solver_history_reset_address: Reached timeout (300 seconds) in frame 131.
   prove_mutants: solver_history_reset_address UNDECIDED
   prove_mutants: 2 of 3 not proved

The 24-frame ``bmc3`` on the whole miter found no difference for any
mutant. ``make prove-mutants-bad`` passed (2.3 minutes), since the check
failed on its bad input as it must:

.. code-block:: text

   bad_trk_valid_inverted: Output 0 of miter "whole" was asserted in frame 7. Time =     0.38 sec
   prove_mutants: bad_trk_valid_inverted FAILED (outputs differ)

The verdicts are given in the following table, with run 010 beside them.

====  ======================================  ==================================  ==================================
No.   Patch                                   Run 010                             Run 012
====  ======================================  ==================================  ==================================
23    ``lane_word_present_live``              proved, 83 s, 189 frames            proved, 79 s, 145 frames
24    ``solver_history_reset_address``        UNDECIDED, trace on the reduced     UNDECIDED, PDR timeout, frame 131
                                              miter only (frame 84)
98    ``solver_b_wait_regrid``                UNDECIDED, PDR timeout, frame 20    UNDECIDED, PDR timeout, frame 29
====  ======================================  ==================================  ==================================

With a PDR limit of 600 s, from a scratch folder, mutant 24 reached frame
167 and mutant 98 frame 29, both undecided. With a limit of 5400 s
(``PROVE_SECONDS=5400``, one mutant a core, commit 4eba576), mutant 24
reached frame 273 and mutant 98 stayed at frame 29, both undecided:

.. code-block:: text

   solver_history_reset_address: Reached timeout (5400 seconds) in frame 273.
   prove_mutants: solver_history_reset_address UNDECIDED
   solver_b_wait_regrid: Reached timeout (5400 seconds) in frame 29.
   prove_mutants: solver_b_wait_regrid UNDECIDED

3. Not checked
==============

* Mutants 24 and 98 are neither killed nor proved. For 24 a proof must
  show that about 500 bit pairs of the stale point (the solver's and arms'
  point outputs, the sequencer's point and record registers) are equal
  whenever the sequencer's stage and phase allow their use, a relation of
  counters modulo 72 and 24 that PDR learns one phase at a time. For 98
  the extra solve reads buffer B instead of A, so about 1,900 bits of the
  solver's datapath differ for one slot, and a proof must show that no
  real solve reads what the extra one wrote.
* Two scratch simulations of the solver and its mutant 98 side by side
  (400,000 cycles each, lane-shaped sums, random data and moving start
  offsets) gave 15,383 and 12,496 real points and 5 and 15 extra points,
  with no difference on any real point. They are not in the repository
  and prove nothing about the block.
* The replay step was run end to end once, in a scratch copy with the cone
  of run 010, and reported no assertion on the whole miter. It has not
  been seen to report a real difference, since no mutant gave one.
