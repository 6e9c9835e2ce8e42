.. ===========================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ===========================================================================

###########################################
Chumphon-TVU design review record
###########################################

1. Scope
========

The plan (architecture and floorplan) was reviewed against the requirements
by reviewers who took no part in it. They worked concrete cases through the
plan and reported only faults that they could show. A second set of cases
came from a later reading of the plan and the requirements. Every finding is
kept here with its fix and the test or run that covers it. Where a test is
not yet run, the column says so.

2. Findings
===========

The findings of the first review, all accepted, are given in the following
table.

== ======== ============================================== ============================================== =================================================
#  Severity Failing case                                   Fix                                            Covered by
== ======== ============================================== ============================================== =================================================
1  serious  Three reciprocals in a chain with two-stage    A new solve every 24 cycles, solves            Reservation table (block specification 6.2);
            multipliers need 37 to 52 cycles, so a 32-     interleaved in shared units with one           solver unit bench at the worst chain;
            cycle solve and two serial solves per track    reciprocal unit, each solve started on its     bench run ``test=workload`` (track interval).
            cannot fit 80 cycles.                          first sums and 70 cycles long.
2  serious  A track lives longer than two intervals, so a  Tracks on a 72-cycle grid, up to five in       Bench runs ``test=workload`` and
            four-entry FIFO with two entries per track     flight, rows kept for four, terms recomputed   ``test=backpressure``.
            admits two tracks and the interval exceeds 80. in pass two, a 16-entry record FIFO.
3  serious  Gate products of 18-bit rows with the 24-bit   The point is scaled by a shared power of two   Bench run ``test=cases`` on case ``limits``; lane
            point need two multiplier passes.              to 18 bits, the homogeneous term alike.        unit bench over k = 0 to 6 and the threshold
                                                                                                          boundary.
4  serious  A split track needs a third solve, which the   Every track reserves three solver issues, so   Bench run ``test=splits`` (splits in every slot).
            static schedule cannot absorb.                 both segments solve together.
5  serious  A LEF with the notch obstructed blocks the     Bounding-box size, an OVERLAP obstruction      ``make check-lef`` (``scripts/check_lef.py``) on
            tracker's cells and its routes to ``obs_``.    shaped as the L, no obstruction in the notch.  the LEF that ``make views`` writes. It passes
                                                                                                          when the ``OVERLAP`` obstruction is an L whose
                                                                                                          bounding box is the ``SIZE``, notched at the
                                                                                                          northeast corner by 40% of the width and 45% of
                                                                                                          the height within one point, when no
                                                                                                          obstruction on any layer and no pin shape lies
                                                                                                          in the notch, and when every ``obs_`` pin (at
                                                                                                          least 50) has a shape on one of the notch's two
                                                                                                          inner edges. Passed in run 005.
6  serious  A configuration acknowledge held to a window   The core takes each transfer at once into a    Bench run ``test=resets`` (each reset alone,
            start can stall APB forever, and a reset of    shadow, the APB side sends its register set    writes racing each reset).
            one side leaves the two copies apart.          over and over, no window without a copy.
7  serious  Pairing by arrival order pairs every later     Frame tags on frame ends and pose beats, and   Bench run ``test=cases`` on case ``tags``.
            frame with the wrong pose after a lost pose.   pairing by tag with the older item dropped.
8  serious  A registered ready stays high in the cycle in  Ready and valid outputs are gated low in each  Bench assertion in every run; four-state reset
            which the synchronized reset acts, and a beat  cycle of the synchronized reset. A beat after  simulation (``make reset-sim``).
            after a frame end could overwrite the frame.   a frame end waits in the skid buffer.
9  serious  Upright banks in the north arm leave a 16 um   Banks as two rows of teeth on the outer        Placement density map and picture; CI
            strip for three lanes and blockages cover the  edges, lanes between their banks, halos and    floorplan check.
            lanes' own sites.                              no blockage on lane sites.
10 moderate A record could leave with fewer than three     The drop rule is applied again after the       Bench run ``test=splits``.
            inliers after the second gate.                 second gate, with no third solve.
11 moderate The window figure counted from frame end       ``window_cycles`` counts from window start,    Bench run ``test=workload``.
            covered about two windows.                     with frames paced by the bench.
12 minor    Memory area and unit totals were miscounted.   Figures recounted, then replaced by the first  First synthesis, recorded in runs/.
                                                           synthesis.
== ======== ============================================== ============================================== =================================================

The cases of the second reading are given in the following table.

== ======== ============================================== ============================================== =================================================
#  Severity Failing case                                   Fix                                            Covered by
== ======== ============================================== ============================================== =================================================
13 serious  After ``rst_n`` alone between a frame end and  When a frame and a pose wait with different    Bench run ``test=pose_reset`` (the late pose
            its pose, the pose waits for a frame that      tags, the older one by modulo-16 distance is   dropped against the next frame, then paired
            will not come and replaces every later frame.  dropped and only its link reopens.             with the lost frame sent again); bench run
                                                                                                          ``test=cases`` on case ``tags``; model case
                                                                                                          ``tags``.
14 serious  A track with fewer than three usable           Stored flags only leave observations out of    Model case ``limits``; bench run ``test=cases``
            observations is flagged as outlier in every    pass one. Flags are written only for a track   on case ``limits``.
            window and never recovers.                     that keeps a segment, else left unchanged.
15 moderate A track ID reused by the tracker within the    The interface specification restricts reuse    Bench run ``test=random`` on case ``reuse``:
            window is solved with the old feature.         to IDs unseen for ``LANES`` windows.           gaps of 0 to 3 frames and of exactly ``LANES``.
16 serious  With an eight-entry FIFO a sink at 60 cycles   16-entry FIFO, the new track counted in the    Bench run ``test=backpressure,admission``: a
            per record blocks starts and breaks 20 us.     admission, starts only on the 72-cycle grid.   sink that takes a record every 60 cycles, and
                                                                                                          one that stalls at random with each record's
                                                                                                          cycle held to the admission rule.
== ======== ============================================== ============================================== =================================================

3. Release 1.2
==============

The plan of release 1.2 (block specification, section 11) was reviewed in
the same way, by a reviewer who had the requirements, the plan and the base
design's documents. The findings, all accepted, are given in the following
table. The review's own numbers 13 to 18 are kept as 17 to 22 here.

== ======== ============================================== ============================================== =================================================
#  Severity Failing case                                   Fix                                            Covered by
== ======== ============================================== ============================================== =================================================
17 serious  Routing only the changed nets had never        Incremental routing proved first on a trial    Trial routing record in runs/; the release's
            completed on this layout (DRT-1231 on          patch of a few buffers, with the wires of      ECO routing log (nets rerouted, router
            untouched scan-enable pins), so about 100      every net whose pin access the new cells take  violations); sign-off ``routing`` and
            new flip-flops on existing clock and enable    destroyed too; a full detailed route on the    ``frozen`` on the ECO database.
            nets would stop the same way.                  kept guides as the fallback.
18 moderate With ``SPLIT = 2`` and slots inlier, inlier,   The dropped count adds 0, 1 or 2 in a cycle,   Model case ``segments_split2`` and bench run
            outlier, outlier, inlier, inlier both          and each count is taken on a valid stage of    ``test=cases`` on it (both segments of a track
            segments are emptied in one cycle, and stale   the sequencer.                                 dropped at once); bench run ``test=core_reset``
            masks could be counted after ``rst_n`` alone.                                                 (``rst_n`` alone in mid-window, then
                                                                                                          ``SEGMENTS`` against the model); model unit
                                                                                                          tests of each counting rule.
19 moderate The nearest clock leaf may be a gated lane     New ``clk`` flip-flops go on ungated leaves    Sign-off ``clocks``, ``slack`` and ``equiv`` on
            leaf, so increments are lost; new sinks also   that already clock the sequencer or the        the ECO database; hold by corner against
            delay the base flip-flops on that leaf.        handshake, at most six a leaf, and the whole   release 1.1 in the release's run record.
                                                           block is timed again at every corner.
20 moderate Editing the via stacks before the rebuild      The grid stays as in release 1.1; the          Sign-off ``drc`` of the ECO database (the same
            starts from a layout never signed off, and     M8.S.8 markers stay listed as open.            M8.S.8 class); ``frozen`` keeps M8, V8 and M9.
            narrowing the stack pads leaves the M8.S.8
            markers.
21 moderate With ``rtl/`` holding the new function, the    The base's sources stay as they are; the       ``make eco-sources``; base and release 1.2
            base's ``rtl`` check compares the 1.1 layout   change is patches in ``eco/`` applied to       function checks side by side in CI; the
            with the 1.2 RTL and cannot pass.              copies that ``eco/design.json`` names.         release run of release 1.2.
22 minor    All 64 new ``clk`` flip-flops in one chain     New flip-flops enter the chain ahead of the    ``make scan-sim`` on the ECO database (every
            lengthen it, and an insertion between the two  nearest scan flop of their own leaf, never     chain shifted); the floorplan check's chain
            stages of a synchronizer breaks its rule.      ahead of a synchronizer's second stage.        trace on the final database.
== ======== ============================================== ============================================== =================================================

Row 17 in the runs: the trial routed clean (run 013); the incremental
stage on the patch left violations after three attempts in each of three
series (runs 014 and 015), so ``make eco-route`` routes every net again
on the kept guides, which ended with 0 violations (run 015, and again in
the release run, run 016), and sign-off ``routing`` and ``frozen`` passed
on the resulting database (runs 015 and 016).

The function of ``SEGMENTS`` is also covered by the bench's comparison with
the model after every window of the workload and of every case, by the case
``segments_split0`` (``SPLIT = 0``), by the ``apb_reset`` and ``resets``
runs (``presetn`` alone), by the ``registers`` run (``ID`` reads
0x54560602), and by the unit bench ``tvu_segments_tb``, which deposits
values near the top of both counters and checks the wrap against the
model.
