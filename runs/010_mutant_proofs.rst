.. ===========================================================================
.. 010_mutant_proofs.rst : block-level proofs for the surviving mutants
.. ===========================================================================

#####################################################
Run 010: block-level proofs for the surviving mutants
#####################################################

The sign-off mutants check and ``scripts/prove_mutants.sh`` were run on the
frozen RTL, the script at commit fbf9b99. The script's runs took 26 minutes
(survivors) and 4 minutes (bad input) on four cores.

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

``scripts/prove_mutants.sh`` builds, for each patch, a miter of the whole
block (``tvu``) against the patched copy and tries to prove that no output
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

Signal correspondence removes only about 3200 of the 32822 flip-flops, most likely because
the two copies are equal only on reachable states. The invariants that tie
the lanes' ``live`` and ``grid`` bits to the sequencer's ``stage_valid`` and
to the solver's slot history are not found by PDR within the limit, so all
three survivors stay undecided.

4. Open
===========================================================================

* No survivor is proved and none is killed. A test cannot kill them if the
  arguments of section 2 hold, because the difference never reaches a port.
* The proof needs those invariants written out, or a miter that shares every
  register outside the few that can differ, so that PDR works on the control
  alone.
* The miter treats ``clk`` and ``pclk`` as one clock. The pclk domain is cut
  off at the configuration crossing, so this restricts only the APB side.
