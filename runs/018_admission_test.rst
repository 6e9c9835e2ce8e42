.. ===========================================================================
.. 018_admission_test.rst : bench runs of the admission test
.. ===========================================================================

######################################
Run 018: admission test of the bench
######################################

Run 018 adds test ``admission`` to the top-level bench and shows that the
bench fails on RTL that admits a track only with one free entry more than
the rule of the interface specification, section 4 (``fifo_free >
free_needed`` in place of ``>=`` in ``rtl/tvu_seq.v``). No RTL, constraint
or layout changed, so release 1.3's layout, views and sign-off (run 017)
stand. The runs below are at commit 3e5cc00, or, where named, on the
working tree before it, whose bench differed from it in comments alone.

1. What was missing
===================

The timed bench runs keep the sink ready, so the record FIFO never came
near the admission bound, and the runs with a stalling sink checked the
order and content of the records and not their cycles. With the fault,
every run of the bench passed.

2. The test
===========

The bench logs ``trk_valid`` in each cycle of a case. After the case, its
admission reference decides each grid point's admission from the rule,
using the cycles in which the sink took each record, and gives the cycle
in which each record must reach ``trk_valid``. Test ``admission`` runs a
case with gap-free streams into the randomly stalling sink and applies
the reference; it fails unless the sink brought the FIFO both to the bound
(free entries equal to the need) and to one entry short of it. It runs in
the bench's run ``+test=backpressure,admission +case=splits3 +seed=2``.

A first version of the reference counted a record transferred in the
sampling cycle as gone. On the unchanged RTL it was 20 records off in case
``workload``: the RTL samples the FIFO as it stands during the fourth
cycle before the grid point, with that cycle's transfer not yet done. The
interface specification, section 4, now says so.

3. Results
==========

The runs are given in the following table.

======================================================= ===========================================================
Run                                                     Result
======================================================= ===========================================================
``signoff run ... --only design,bench``                 bench 16 of 16 items; the runs took 43 s in all (41 s at
                                                        commit 7ccc706)
admission reference in that run (case ``splits3``)      1,276 records, 0 off; free entries at the need at 0, 13,
                                                        38, 60 and 90 grid points with 0 to 4 tracks in flight,
                                                        one short at 0, 3, 33, 44 and 57
``make bench-faults`` (the fault of section 1)          caught in CI: record 16 (track 22) reached ``trk_valid``
                                                        at cycle 435403, the reference gives 435331; 1 minute 40 s
                                                        in a run before the commit
``make bench-faults-bad`` (the same run, no fault)      the script reports the run passing and fails, as it must
                                                        (a run before the commit)
test ``admission`` alone, case ``workload``, faulty RTL 776 of 2,291 records off (a trial build of the same
                                                        bench logic before the commit, not in CI)
CI (``.ci/run``, clean clone, empty HOME, 14 cores)     exit 0 in 23.3 minutes, with ``make bench-faults`` in it
======================================================= ===========================================================

The sign-off mutants on the RTL are as in run 017 (93.3% and 95.0%,
survivors 23, 24 and 98; ``make functions`` in CI of commit 3e5cc00):
the draw does not hold this fault. Test ``admission`` has run on the RTL
only: the gate-level runs (sign-off ``gatesim``) of this machine's build
were not made, since no layout was built in this run.
