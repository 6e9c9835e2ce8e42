.. ===========================================================================
.. 013_eco_routing_trial.rst : incremental ECO routing on a trial patch
.. ===========================================================================

#########################################
Run 013: ECO routing on a trial patch
#########################################

Run 013 proves the routing stage of release 1.2 (``flow/eco_route.tcl``)
on a trial patch before the change itself is routed. ``make eco-trial``
puts a ``BUFx4`` halfway along each of the six longest data nets driven by
flip-flops of ``seq`` and ``cfg_sync`` in release 1.1's final database
(``flow/eco_trial.tcl``), legalizes the buffers with every base cell
locked, and routes the result. The base database is that of run 011,
copied into a development build. Everything ran on 8 threads.

1. The patch
============

The six buffers sit on ``cfg_sync/_006_`` (73.7 um routed), ``_128_``,
``_000_``, ``seq/_0185_``, ``_0184_`` and ``_0005_`` (56.6 um).
Legalization moved them by 0.6 um at most, and no base cell moved. Twelve
nets changed. The stage took 29 s.

2. Attempts
===========

Each attempt is listed with its cause and what followed from it.

1. Every other net left as a regular net, and the router told to route the
   changed nets only. Its first pass covered a fifth of the die in 4
   minutes and reached 27.8 GB, and it was stopped. The router works
   through the whole die in every pass and rips up what it finds there,
   however few nets changed.
2. Every other routed net held as fixed special wiring of its own net while
   the router runs, then put back with its wire, guides and pins. The
   violations fell from 730 to 3 by the 15th iteration. It was stopped
   after 11 minutes of routing to go through the flow's ``run`` target.
3. The same through the flow: two shorts left after 20 iterations, then a
   crash on writing the access points back (``Signal 11`` in
   ``odb::dbITerm::setAccessPoint``), after 1,147 s and 16.8 GB. The held
   nets' pins had stayed connected to nets made special.
4. Pin access computed first and ``detailed_route -no_pin_access``: the
   router went back to the slow whole-die pass (20.4 GB at 10% after 2
   minutes) and was stopped.
5. Held nets with their pins disconnected while the router runs: the
   crash was gone. The 12 listed nets and the 336 nets of the 173 cells
   within 1 um of a buffer (348 in all) were routed again, in 21 minutes
   and 17.9 GB. The router's violation counts by iteration were
   916, 207, 163, 17, 11, 11, 5, 4, 4, 3, 3 and 3. The three left lie
   against held wiring, which the router cannot move:

   .. code-block:: text

      Short  srcs: net:lanes\[3\].unit/_03174_ net:lanes\[3\].unit/_03673_  (57.0150, 72.8100) on M2
      Short  srcs: net:lanes\[3\].unit/_04240_ net:lanes\[3\].unit/net8004  (26.9410, 62.9820) on M2
      Metal Spacing  srcs: net:VSS net:net11191  (51.2280, 62.1170) on M3

   A second ``detailed_route`` in the same session, with the held nets
   named by the report released, stopped at once with ``[ERROR DRT-0053]
   updateGCWorker cannot find frNet in DRWorker``.

The stage now runs one detailed route a session. When an attempt leaves
violations, the nets that the report names lose their wires and the
database goes to a fresh session with those nets listed; the Makefile
allows three attempts.

3. What was not run
===================

The trial was not run again with the stage as it now stands (one detailed
route a session, retries in fresh sessions, the fallback to a route of
every net). The patch of release 1.2 went through that stage in run 014.
No extraction, timing or GDS of the trial was made, and the wire length of
the rerouted nets (4,978.7 um before, 5,116 um after attempt 5, +2.8%) is
the router's own figure.
