.. ===========================================================================
.. 014_segments_eco_development.rst : release 1.2 ECO on the routed base
.. ===========================================================================

###############################################
Run 014: the SEGMENTS ECO on release 1.1
###############################################

Run 014 takes the release 1.2 change (block specification, section 11)
through the ECO stages on a development build whose base stages are a
copy of run 011's build, so that release 1.1's final database is the one
of its release run. The stages ran from the working tree of commits
c3c4463 to 97f2dd0 on 8 threads, with the checks of sign-off run by hand
on the patched database. The run ended in routing: no attempt routed the
patch without violations before the session ended, and no extraction,
repair, GDS, views or full sign-off of release 1.2 exists yet.

1. Synthesis and cones
======================

``make eco-synth`` synthesized the patched RTL in 2 min 17 s. A first
synthesis from absolute source paths restructured every unit (1,484
register inputs differed in structure from the base), and one from the
copy in ``build/eco``, with the base's relative names, still gave a solver
and a reciprocal whose gates differ from the base's although their
sources are untouched. ``flow/eco_netlist.py`` therefore keeps the base's
netlist for those modules:

.. code-block:: text

   eco_netlist: 24 modules from the base, 4 from the patched synthesis
   eco_cones: 291 inputs differ in structure, 33 in function on 65536 random patterns
   eco_cones: 16659 registers in the base, 16755 in the patched netlist
   eco_cones: 96 new registers, 33 changed register inputs, 751 cone cells, 138 nets from the routed design

The 33 changed inputs are the D inputs of ``apb/prdata_q`` (32) and
``apb/pslverr_q``. The 96 new registers are ``apb/image[87:56]``,
``cfg_sync/holding[87:56]``, ``seq/tracks_split`` and
``seq/segments_dropped``. The synthesized netlist has 98,821 cells
against 98,300 for release 1.1 (sign-off ``size``).

2. Patch
========

``make eco-patch`` copied the cones into release 1.1's final database:

.. code-block:: text

   eco_patch: 847 cells added, 96 of them flip-flops, 33 register inputs patched
   eco_patch: 130 cells without loads removed
   eco_patch: legalization moved the new cells 1.48 um at the median, 7.60 um at most
   eco_patch: 1955 cells and nets listed for routing

The 130 removed cells are gates of the old read multiplexer of
``tvu_apb``. The 32 new ``pclk`` flip-flops went on 7 leaves of the
``pclk`` tree and the 64 new ``clk`` flip-flops on 12 ungated leaves that
clock ``seq`` or ``cfg_sync``, at most 6 a leaf. No net of the patch was
left without a driver and no input was left open (a check by hand).

The checks that read the netlist were run by hand on the patched database
(``signoff run`` with a scratch configuration naming it). Their results
are given in the following table.

=============== ============================================================
Check           Result
=============== ============================================================
equiv           6 of 6 items, 97 s (layout against the patched netlist)
rtl             7 of 7 items, 1,837 s; 70 of 50,767 points rest on random
                runs, as in release 1.1
gatesim         24 of 24 items, 2,035 s, with the patched bench
size            2 of 2 items, 98,821 synthesized cells
structure       7 of 7 items
crossings       5 of 5 items
frozen          7 of 9 before the exceptions were listed: ``placement``
                named the 130 removed gates and ``clock_tree`` the 96 new
                flip-flops, and nothing else; ports, pins, pin order,
                outline and the M8, V8 and M9 layers had 0 changes
=============== ============================================================

``make scan-sim`` on the patched database shifted every chain (9 passed).
Chains 3 and 4 took the 64 new ``clk`` flip-flops (2,360 and 2,372 long)
and chain 7 the 32 new ``pclk`` ones (193 long); the others are as in
release 1.1. Timed at SS with placement parasitics, the new counters had
+222 ps of setup and the block +20.9 ps.

The function checks of the patched RTL and bench (``signoff run
signoff/tvu_eco.toml --only lock,design,bench,coverage,mutants``) passed:
bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the survivors of
release 1.1 (23, 24 and 98), track interval 72 cycles and window 18,662.

3. Routing
==========

The routing stage (``flow/eco_route.tcl``, proved on a trial patch in run
013) holds every other routed net as fixed special wiring while the
detailed router runs, one attempt a session. The attempts are given in the
following table with the router's violation count at each iteration.

======== ================================ ===================================== ===========
Attempt  Nets routed again                Violations by iteration               Time, peak
======== ================================ ===================================== ===========
1        5,868: the 1,052 listed nets and 6969 2004 1518 230 132 97 35 26 25   38.7 min,
         those of the 4,924 cells within  25 24 24, then 18                     26.2 GB
         1 um of a new or changed cell
2        13 named in attempt 1's report   176 71 78 41 32 32 19 16 16 14 13 9,  7.3 min,
                                          then 9                                21.8 GB
3        8 named in attempt 2's report    stopped: the stage script was edited  not counted
                                          while it ran (STA-0341)
3w       742: attempt 2's nets and those  2082 947 786 144 87 32 27 27 5 5 5 3, 21.2 min,
         of the cells within 2 um of each then 3                                16.5 GB
         violation
======== ================================ ===================================== ===========

Attempt 3w's three violations are given below. The spacing to ``VSS`` on
M3 beside a supply stack at (51.228, 62.117) is the one that the trial
left too (run 013), on the same net, and the one at (38.92, 72.33) stood
in every attempt since the first.

.. code-block:: text

   Short          srcs: net:lanes\[3\].unit/_00958_ net:lanes\[3\].unit/net7606  (43.7350, 68.9220) on M2
   Metal Spacing  srcs: net:VSS net:net11102  (38.9160, 72.3290) on M3
   Metal Spacing  srcs: net:VSS net:net11191  (51.2280, 62.1170) on M3

The violations that stay lie against held wiring or the supply stacks,
which the router cannot move, and each retry that widened the free set
came back to the same places. The stage now routes every net again on the
kept guides after three attempts (``ECO_ROUTE_ALL``), as the plan gives
for this case; that route has not run yet.

A second series started again from the patch with the neighbours taken
within 0.1 um (the cells that abut a new cell) instead of 1 um. Its first
attempt routed 3,563 nets (2,448 cells) in 35.5 minutes and 26.2 GB, with
6348 1995 1509 252 146 80 61 29 29 16 16 14 violations by iteration, then
14. Its second attempt took the 1,519 nets of the cells within 2 um of
those 14, began at 3,427 violations and left 22, so this series did no
better than the first.

4. Cause
========

The violations of both series gather in lane 3's area, about x 40 to 52 um
and y 62 to 73 um, and so do the cells of the patch: 309 of its 847 cells
lie in the box x 35 to 56 um, y 58 to 76 um. The patch places each new
cell at the mean of the cells that it connects to, and the counters'
cones read registers of ``seq`` that the base's placer put beside lane 3,
so they land among lane 3's cells, where the free sites are few and the
routing is full. The next step is a placement of the new cells that
follows the free space (the nearest sites below a local density, or an
incremental global placement with every base cell locked) before the
routing stage runs again, and, if the patch still cannot be routed in
three attempts, the route of every net on the kept guides.

5. What was not run
===================

Extraction, the repair stage, the GDS, the views, the model check, the
own scripts on a routed release 1.2 database and the whole sign-off run of
``signoff/tvu_eco.toml`` were not run. The frozen check was not run with
the exceptions listed. The ECO's own targets (specification, section
11.5) have no figure from a routed run yet.
