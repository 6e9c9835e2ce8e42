.. ===========================================================================
.. 010_mutant_proofs.rst : block-level proofs for the surviving mutants
.. ===========================================================================

#####################################################
Run 010: block-level proofs for the surviving mutants
#####################################################

The sign-off mutants check and ``scripts/prove_mutants.sh`` were run on the
frozen RTL, first with the script of commit fbf9b99 (section 3) and then
with the shared miter (section 4), which proves mutant 23.

1. Survivors
===========================================================================

The sign-off mutants check on the frozen RTL passes both bars and leaves
three survivors. They were drawn as numbers 23, 24 and 98, as in the earlier
runs.

::

   signoff run signoff/tvu.toml --only mutants --out <folder>

   PASS  mutants      2 of 2 items passed, 404 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)

The following table gives each survivor with its exact change and the patch
that reproduces it on a copy of ``rtl/``.

====  ======================================  ==========================================  ======================================
No.   Place                                   Change                                      Patch in ``tests/cases/mutants/``
====  ======================================  ==========================================  ======================================
23    ``rtl/tvu_lane.v:124``, lane 5 only     ``word_present[0] <= live[0] & rdata[1]``   ``lane_word_present_live.patch``
                                              with ``live[0]`` stuck at 1
24    ``rtl/tvu_solver.v:276``                reset write ``history_kind[1] <= 2'd0``     ``solver_history_reset_address.patch``
                                              with address bit 1 inverted, so it
                                              writes the missing word 3 and is lost
98    ``rtl/tvu_solver.v:257``                ``b_wait <= 1'b0`` on a regrid becomes      ``solver_b_wait_regrid.patch``
                                              ``b_wait <= 1'b1``
====  ======================================  ==========================================  ======================================

The patch of mutant 23 guards the change with ``INDEX == 5``, because the
draw mutates lane 5 alone. The patch of mutant 24 deletes the reset write,
since Slang rejects a constant index outside the three-word array and an
out-of-range write changes nothing in Verilog.

2. Effect at the module outputs
===========================================================================

Each mutation changes an output of its own module, so no module-level miter
can prove it. This was shown by a bounded check of the lane and by a
lockstep simulation of the solver against its mutant, both from scratch
folders and not committed.

==============  ==================================================================
Mutant          First difference at the module outputs
==============  ==================================================================
23 (lane 5)     ``present`` in frame 2, at the first phase-1 cycle with
                ``live[0]`` clear (ABC ``bmc3`` on the lane miter, 2844
                flip-flops). With ``present`` left out of the comparison,
                no difference in the 7 frames reached in 60 s, and PDR
                undecided after 300 s.
24 (solver)     an extra ``pt_valid`` with ``pt_kind`` 1, 47 cycles after a
                reset that arrives while ``history_kind[1]`` holds a solve
                (reset at cycle 28 or 29 after the first sum, not at 27 or 60)
98 (solver)     an extra ``pt_valid`` with ``pt_kind`` 3, 98 or 122 cycles after
                the first pass-one sum, for 2 of every 64 start offsets
==============  ==================================================================

The module-level checks were run as follows (scratch scripts, not committed).
The solver bench drives one pass-one sum at cycle ``first`` and, optionally, a
reset at cycle ``again``, and compares ``pt_valid`` and ``pt_kind`` of the two
copies.

::

   bash unit.sh tvu_lane tests/cases/mutants/lane_word_present_live.patch 12 "-G INDEX=5 -G LANES=6"
   verilator --binary --timing --top-module solver_tb solver_tb.sv rtl/tvu_solver.v \
       rtl/tvu_recip.v rtl/tvu_mul18.v <mutant copy of tvu_solver.v, renamed>
   Vsolver_tb +first=0 +again=28     outputs differ at cycle 75, pt_valid 0/1 pt_kind 0/1
   Vsolver_tb +first=13              outputs differ at cycle 135, pt_valid 0/1 pt_kind 1/3

By the RTL, the block masks these differences, which would explain why no
bench run sees them.

* Mutant 23: the sequencer takes ``present`` into ``present_new`` and the
  segment rules, but it forces the segment masks and ``held_a``/``held_b`` to
  zero unless ``stage_valid[1]`` is set. ``stage_valid`` and the lanes'
  ``live`` bits both come from the same admission (``trk_start``), so a grid
  point without a track never reaches a mask. Inside the lane every read of
  ``word_present`` is gated by ``live`` (``term_mask_a``, ``flag1``,
  ``flag2``).
* Mutant 24: the stale kind leaves the solver within 48 cycles of reset. A
  lane takes a point only with ``grid[1..3]`` set, which a reset clears and
  only the grid edges of a running window set again. The sequencer copies
  the stale point into ``point_a_new`` or ``point_b``, and the real point of
  the first track overwrites it before any record uses it.
* Mutant 98: the extra segment-B point leaves at most about 140 cycles after
  the first pass-one sum of a window. A lane takes a kind-3 point only with
  ``grid[3]``, which is first set three grid periods (216 cycles) after the
  window's first grid point, and the first real point B arrives about 240
  cycles after that sum, after the stale one.

These are arguments from the RTL, checked by no run at block level.

3. Block-level proof
===========================================================================

The first version of ``scripts/prove_mutants.sh`` (commit fbf9b99) builds,
for each patch, a miter of the whole block (``tvu``) against the patched copy and tries to prove that no output
differs. Both copies start from all zeros, both resets are held low for four
cycles, and every input is free afterwards, resets included. The SRAM macros
and the configuration crossing are cut: their inputs are compared as extra
outputs, and their outputs are shared inputs of both copies. Registers behind
a clock gate are moved to the free-running clock with the gate's enable. ABC
then runs a 24-frame ``bmc3``, signal correspondence (``&scorr``) and
``dprove`` with PDR for at most ``PROVE_SECONDS`` (300 s).

::

   PROVE_DIR=<folder> taskset -c 10-13 scripts/prove_mutants.sh
   PROVE_DIR=<folder> taskset -c 10-13 scripts/prove_mutants.sh --bad

The survivors run took 26 minutes and ended with exit 1.

::

   lane_word_present_live: Reached timeout (300 seconds) in frame 139.
   prove_mutants: lane_word_present_live UNDECIDED
   solver_b_wait_regrid: Reached timeout (300 seconds) in frame 172.
   prove_mutants: solver_b_wait_regrid UNDECIDED
   solver_history_reset_address: Reached timeout (300 seconds) in frame 43.
   prove_mutants: solver_history_reset_address UNDECIDED
   prove_mutants: 3 of 3 not proved

The 24-frame ``bmc3`` found no difference for any survivor. A longer PDR
run of 1300 s on the miter of mutant 24 (an earlier build by the same
commands) also stopped undecided, in frame 123.

The following table gives the verdict of each survivor.

====  ======================================  ===========  ===================================
No.   Patch                                   Verdict      Reason
====  ======================================  ===========  ===================================
23    ``lane_word_present_live``              UNDECIDED    PDR timeout, frame 139
24    ``solver_history_reset_address``        UNDECIDED    PDR timeout, frame 43 (123 in 1300 s)
98    ``solver_b_wait_regrid``                UNDECIDED    PDR timeout, frame 172
====  ======================================  ===========  ===================================

The check was seen to fail once on a bad input. ``bad_trk_valid_inverted``
inverts ``trk_valid``, and the ``--bad`` mode reports it as FAILED.

::

   bad_trk_valid_inverted: Output 0 of miter "miter" was asserted in frame 7.
   prove_mutants: bad_trk_valid_inverted FAILED
   prove_mutants: 1 of 1 not proved

Signal correspondence removes only about 3200 of the 32822 flip-flops. Two
causes were found. The cut at the configuration crossing was made on
``core_status``, whose net after flattening is the sequencer's own status
registers, so every reader in the core saw them as free inputs and the
invariants of section 2 could not hold. And the masking that the arguments
rely on ("differs only while ``live[0]`` or ``stage_valid[1]`` is low") is
a relation between registers, which signal correspondence cannot express.

4. Shared miter
===========================================================================

The script was then changed as follows, with the cone files committed beside
the patches:

* The crossing is cut at ``cfg_valid`` and ``cfg_shadow`` only, so the core
  sees its real status.
* Each survivor has a ``.cone`` file in ``tests/cases/mutants/`` that names
  the registers that may differ. Every other register of the mutant copy is
  replaced by its twin of the original, paired by name, and the miter
  asserts, every cycle, that the two copies' next states of each shared
  register are equal (output ``bad_state``). If that never fails, the two
  whole copies stay equal outside the cone by induction from the common
  start, so the proof on the shared copy is the proof on the two copies. A
  wrong pairing or a cone that is too small can only make the proof fail.
* The ``keep:`` section of a cone file turns every other register into a
  free input. This only adds behaviour, and the next-state checks stay, so
  a proof of the reduced miter holds for the whole one. A trace on the
  reduced miter may be spurious and is reported as undecided.
* ``bmc3`` runs 24 frames on the whole shared miter, where a trace is real
  (FAILED). ``&scorr`` and PDR run on the reduced miter, and only
  ``Status = 1`` counts as proved.

The survivors run of the changed script took 19 minutes and ended with
exit 1 (``PROVE_DIR=<folder> taskset -c 0-3 scripts/prove_mutants.sh``).

::

   lane_word_present_live: share.py: 16830 register bits shared, 71 apart (0 unpaired), 16055 cut
   lane_word_present_live: Property proved.  Time =    83.33 sec
   lane_word_present_live: Status = 1  Frames = 189   Cex is not defined.
   prove_mutants: lane_word_present_live proved
   solver_b_wait_regrid: Reached timeout (300 seconds) in frame 20.
   prove_mutants: solver_b_wait_regrid UNDECIDED
   solver_history_reset_address: Output 1 of miter "reduced" was asserted in frame 84.  Time =   130.38 sec
   prove_mutants: solver_history_reset_address UNDECIDED (trace on the reduced miter only)
   prove_mutants: 2 of 3 not proved

The ``--bad`` mode still fails as it must (2 minutes):

::

   bad_trk_valid_inverted: Output 0 of miter "whole" was asserted in frame 7. Time =     0.38 sec
   prove_mutants: bad_trk_valid_inverted FAILED (outputs differ)

To see that the proof of mutant 23 is not empty, a scratch variant of lane 5
that changes ``word_present[0]`` while ``live[0]`` is high was run through
the same reduced miter, which flagged it (``bad_state``, frame 26). Without
the ``keep:`` reduction, PDR on the shared miter of mutant 23 stopped
undecided after 1200 s. These two runs were made from scratch folders and
are not repeated by the script.

The verdicts are given in the following table.

====  ======================================  ===========  ==================================================
No.   Patch                                   Verdict      Reason
====  ======================================  ===========  ==================================================
23    ``lane_word_present_live``              proved       PDR on the reduced shared miter, 83 s, 189 frames
24    ``solver_history_reset_address``        UNDECIDED    trace on the reduced miter only, frame 84
98    ``solver_b_wait_regrid``                UNDECIDED    PDR timeout on the whole shared miter, frame 20
====  ======================================  ===========  ==================================================

5. Open
===========================================================================

* Mutant 23 cannot change an output of the block from any state reachable
  after reset, under the miter's assumptions below. It stays a survivor of
  the sign-off draw, since no test can kill it.
* Mutants 24 and 98 are neither killed nor proved. For 24 the stale point
  spreads into the lanes' point registers, whose clock gates take
  ``scan_en`` as test enable, and the trace on the reduced miter was not
  checked on the whole one. For 98 the wrong wait flag changes which buffer
  the solve reads, so the whole solver datapath differs for a while and the
  reduced miter would need both copies of it.
* Assumptions of every miter: both copies start from all zeros (registers
  without a reset start equal), X is taken as 0, ``clk`` and ``pclk`` are one
  clock, SRAM outputs are free inputs shared by both copies, and registers
  behind a clock gate move to ``clk`` with the gate's enable. The pclk
  domain reaches the core only through the two cut inputs, so the core's
  result does not depend on how pclk is modelled.
