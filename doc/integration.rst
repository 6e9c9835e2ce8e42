.. ===========================================================================
.. integration.rst : integration datasheet of the track verifier macro
.. ===========================================================================

###########################################
Chumphon-TVU integration notes
###########################################

1. Design
=========

Chumphon-TVU (macro ``tvu``) is the multi-frame track verifier of the
visual-inertial odometry chip, one hard macro on ASAP7 with seven
``fakeram7_256x34`` banks. It runs on ``clk`` at 941 ps and has an APB port
on ``pclk`` at 10 ns. The outline is an L, with the northeast corner cut away
for the tracker's line buffers. The ports, fields and registers are given in
the interface specification, and the arithmetic and schedule in the block
specification.

Every figure below names the run and the sign-off check, script or make
target that made it. Section 8 and section 10 give run 017, the layout of
release 1.3, and the views written from it. Sections 2 to 7 give run 008
(release 1.0) and run 009 (release 1.1's grid with the M8 straps). Release
1.3 has the same outline, pins, grid and constraints, and the LEF of all
three runs is the same file, but its clock tree, placement and routing are
new. Of the figures of sections 4 to 7 that depend on them (drop, clock
insertion and skew, scan), only those that sections 8 and 10 give were
measured on run 017.

2. Outline
==========

2.1 Vertices
------------

The die outline is the ``DIEAREA`` polygon of the final DEF of run 008
(``base-eco/6_final.def``, 1000 database units per um), as ``make
lef-figures`` reads it. Its vertices are given in the following table,
counterclockwise from the origin.

====== ============ ============ ====================================
Vertex x (um)       y (um)       Corner
====== ============ ============ ====================================
1      0.000        0.000        southwest
2      256.932      0.000        southeast
3      256.932      88.290       east end of the notch's south edge
4      154.170      88.290       inner corner of the notch
5      154.170      160.650      north end of the notch's west edge
6      0.000        160.650      northwest
====== ============ ============ ====================================

The bounding box is 256.932 x 160.650 um (1.5993:1) and the L covers
33,840.3 um2 (``make lef-figures`` on run 008). The LEF gives the bounding
box as its ``SIZE`` with the origin at vertex 1.

2.2 Notch
---------

The notch is the rectangle from (154.170, 88.290) to (256.932, 160.650) um,
102.762 x 72.360 um, that is 40.0% of the width by 45.0% of the height. It is
kept free for the tracker's line buffers and their routes. The LEF has no
obstruction in it on any layer, and the ``obs_`` pins stand on its two inner
edges so that the tracker can reach them from inside the notch. ``make
check-lef`` on the LEF of run 008 passes 3 of 3 items (outline, notch with
20 obstructed layers and none in the notch, 50 ``obs_`` pins on the notch's
edges).

2.3 Reading the LEF
-------------------

The L is given in the LEF of run 008 by two rectangles on the ``OVERLAP``
layer, which together cover the block without the notch:

.. code-block:: text

   LAYER OVERLAP ;
     RECT 0.000 0.000 154.170 160.650 ;
     RECT 154.170 0.000 256.932 88.290 ;

The ASAP7 technology LEF of ORFS (``asap7_tech_1x_201209.lef``) has its
``OVERLAP`` layer commented out, so a reader must declare the layer before it
reads the view, for example in a small LEF read right after the technology
LEF:

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

The obstructions on the routing and implant layers are clipped to the same
L.

3. Pins
=======

Every one of the 348 signal pins is a rectangle 0.024 um wide that reaches
0.4 um into the block from its edge. The pins are placed by the pin script
of the flow. They are grouped by interface in the following table, read from
the LEF of run 008 (``build/views/tvu.lef``) by ``make lef-figures``. The
span runs along the edge, from the first pin's centre to the last one's. The
pitch is in um, and the 1 nm grid makes single steps 1 nm longer in places
(0.388 um on the west edge, 0.497 um on the south edge).

========== =========================================== ==================== ===== ======================== =====
Interface  Pins                                        Edge                 Layer Span (um)                Pitch
========== =========================================== ==================== ===== ======================== =====
obs        ``obs_valid``, ``obs_ready``,               notch west edge,     M4    y 89.770 to 112.810      0.960
           ``obs_data[22:0]``                          x = 154.170
obs        ``obs_data[47:23]``                         notch south edge,    M5    x 155.650 to 178.690     0.960
                                                       y = 88.290
pose       ``pose_valid``, ``pose_ready``,             west, x = 0          M4    y 48.194 to 73.357       0.387
           ``pose_data[63:0]``
reset/pclk ``rst_n``, ``pclk``, ``presetn``            west, x = 0          M4    y 73.744, 74.131, 74.518 0.387
apb        ``apb_psel``, ``apb_penable``,              west, x = 0          M4    y 74.905 to 105.875      0.387
           ``apb_pwrite``, ``apb_pready``,
           ``apb_pslverr``, ``apb_paddr[11:0]``,
           ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
scan       ``scan_en``, ``scan_in[7:0]``,              west, x = 0          M4    y 106.262 to 112.456     0.387
           ``scan_out[7:0]``
trk        ``trk_valid``, ``trk_ready``,               south, y = 0         M5    x 84.418 to 148.922      0.496
           ``trk_data[127:0]``
clk        ``clk``, between ``trk_data[62]`` and       south, y = 0         M5    x 116.670
           ``trk_data[63]``
========== =========================================== ==================== ===== ======================== =====

The west pins keep to the span between the two bank rows, because the banks
block M1 to M4 along the north and south edges. The ``obs_`` link is the
only one meant to abut. The ``pose_``, ``trk_`` and APB links are timed with
budgets that allow routes across the die (section 6).

4. Power
========

4.1 Supply pins and straps
--------------------------

The supply pins are the block's M9 straps, which run north and south over
the full height of each arm. Under them, M8 straps run east and west, each
over one M2 rail of its own net, and join the M9 straps of that net through
the rails' via stacks at every crossing (``doc/images/grid.png``, ``make
grid-picture``). The grid is given in the following table (LEF and final
DEF of run 008 read by ``make lef-figures``, floorplan log and sign-off
``ir`` of run 009).

======================= =======================================================
Item                    Value
======================= =======================================================
``VDD`` pins            21 straps on M9, left edges at x = 8.28 + 12k um (k = 0 to 20)
``VSS`` pins            22 straps on M9, left edges at x = 2.28 + 12k um (k = 0 to 21)
Strap width             1.6 um
Pitch                   12 um for each net, ``VDD`` and ``VSS`` alternating every 6 um
Extent, west arm        y = 1.04 to 159.61 um (straps left of x = 152.28 um)
Extent, under the notch y = 1.04 to 87.29 um (straps from x = 152.28 um on)
M8 straps               49 segments, 0.24 um wide, east and west over their own net's rails,
                        every 12.42 um for each net, ``VDD`` and ``VSS`` 6.21 um apart,
                        joined to M9 at 191 ``VDD`` and 204 ``VSS`` stacks
Lower layers            via stacks to the M2 rails and to the SRAMs' M4 pins,
                        cuts 0.34 um apart
Static IR drop, ``VDD`` 1.20% (8.42 mV) at ``clkbuf_leaf_304_clk_regs`` (152.064, 105.03) um
Static IR drop, ``VSS`` 1.60% (11.2 mV) at ``clkbuf_leaf_450_clk_regs`` (238.248, 41.04) um
Drop limit              3% on each rail
======================= =======================================================

The drops are those of the sign-off check ``ir`` of run 009 (items
``drop/VDD`` and ``drop/VSS``), static, with ideal supplies on every M9 pin
shape and 1.5 mW taken for each SRAM (``power.macro_mw`` of the sign-off
limits). They equal those of run 008, whose grid had no M8 straps, to the
last digit, at the same two cells. With every M9 strap held at its supply,
the drop lies in the M2 rails and the stacks, and the M8 straps, which join
points that the M9 straps already hold, carry almost no current. They
would share current between M9 straps if the chip fed the block from fewer
points, a case that no run has measured.

4.2 Connection to the chip's grid
---------------------------------

The chip's grid must hold every one of the 43 straps at its supply, over the
strap's length, because the drop above assumes an ideal supply on each pin
shape. The block uses 1.20% of the 3% limit on ``VDD`` and 1.60% on
``VSS``. A chip that counts the 3% from its supply to the cells has the
other 1.80% (about 12.6 mV) on ``VDD`` and 1.40% (about 9.8 mV) on ``VSS``
for its own grid down to the straps.

The straps end about 1 um short of the edges, so the chip's grid reaches
them from above, with ``Pad`` straps across the block and ``V9`` vias onto
each pin. The LEF leaves ``Pad`` unobstructed, because the block has no
shape on it (``make lef-figures`` finds no wire or via on ``Pad`` in the
final DEF of run 008). On M9 the obstruction is cut back 1.0 um from every
supply pin shape, the M9 spacing of the technology LEF for wide straps with
a long parallel run, and it covers the rest of the L. M8 stays obstructed
over the whole L, because it carries the M8 straps and the landing pads of
the via stacks. The M8 straps are not pins, so the LEF of run 009 equals
that of run 008.

5. Clocks and resets
====================

5.1 Clocks
----------

The clocks are given in the following table. The mode is selected by
``scan_en`` (block specification, section 9).

====== ========== =============== ==================================================
Clock  Function   Scan shift      Relation
====== ========== =============== ==================================================
clk    941 ps     10 ns           core clock
pclk   10 ns      10 ns           asynchronous to ``clk`` in function
====== ========== =============== ==================================================

The insertion delay from each clock pin to the clock pins of the registers
and SRAMs, and its spread, are measured by ``make clock-insertion``
(``scripts/clock_insertion.tcl``) on the final database of run 008 with its
SPEF, one corner a session, with an ideal edge at the clock pin (no driving
cell, as the timing views are written) and the 5% derates of the
constraints. The figures, in ps, are given in the following table.

====== ====== =============== ======== ======== ====== ====== ============= ===============
Clock  Corner Sinks           Earliest Latest   Mean   Skew   Skew, derated Views, min/max
====== ====== =============== ======== ======== ====== ====== ============= ===============
clk    SS     16,339 + 7 SRAM 221.1    348.7    275.9  93.5   127.6         232.7 / 332.1
clk    FF     16,339 + 7 SRAM 139.9    230.3    174.3  69.8   90.3          147.3 / 219.3
pclk   SS     161             60.4     76.9     68.7   4.6    16.5          63.6 / 73.3
pclk   FF     161             36.9     48.0     42.5   4.7    11.1          38.8 / 45.7
====== ====== =============== ======== ======== ====== ====== ============= ===============

Earliest is the smallest early latency and latest the largest late latency
of any sink. Mean is the mean over the registers of the midpoint of early
and late, the reference of the port budgets (section 6). Skew is the spread
of the late latencies over the sinks, and the derated skew is latest minus
earliest. The SRAM clock pins lie in the upper part of the registers' range
at SS (307.9 to 344.0 ps late), and at FF one of them is the latest sink
(194.2 to 230.3 ps late). The
last column gives the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pins in ``tvu_SS.lib`` and
``tvu_FF.lib`` of run 008, which equal the earliest and latest sinks that
the same target measures without the derates.

The sign-off check ``clocks`` of run 008 gives a mean arrival on ``clk``
of 326.3 ps at SS and 192.6 ps at FF, and on ``pclk`` of 82.6 and 48.9 ps,
because its constraints drive every input, the clock pins included, with
``BUFx2_ASAP7_75t_L``. With that driver on both clock pins, ``make
clock-insertion`` gives the same four figures. The same check measured the
skew among the registers that face the ports as 27.0 ps at SS and 14.5 ps at
FF on ``clk`` (at most 47.05 ps), and 1.7 and 1.9 ps on ``pclk``.

5.2 Resets
----------

Both resets are active low and asynchronous at the pin. Each passes through a
two-stage synchronizer in its own domain. The resets are given in the
following table (interface specification, section 2.1, and the constraints).

=========== ========================== =================================================
Reset       Minimum low time           Timing at the pin
=========== ========================== =================================================
``rst_n``   4 ``clk`` cycles (3.8 ns)  at most 941 ps to the synchronizer's first stage,
                                       no hold check
``presetn`` 4 ``pclk`` cycles (40 ns)  at most 10 ns to the synchronizer's first stage,
                                       no hold check
=========== ========================== =================================================

After ``rst_n`` is released, the banks are cleared in 256 cycles, and
``obs_ready``, ``pose_ready`` and ``trk_valid`` stay low until the sweep ends.
Neither reset has to cover the other domain.

6. Port budgets
===============

A budget is the time that the logic outside the block may take. It counts
from the mean arrival of the port's clock at the block's registers: every
input and output delay of the constraints names as reference the register
nearest that mean, at every corner. The budgets of the constraints of run
008 (``flow/tvu_func.sdc`` of commit 7bb681b, which the sign-off check
``sdc`` holds to the sign-off limits) are given in the following table, in
ps, for function mode.

========== ============================================ ======= ========= ========= ========== ==========
Interface  Ports                                        Clock   Input max Input min Output max Output min
========== ============================================ ======= ========= ========= ========== ==========
obs        ``obs_valid``, ``obs_data``, ``obs_ready``   clk     330       0         330        0
pose       ``pose_valid``, ``pose_data``,               clk     470       0         470        0
           ``pose_ready``
trk        ``trk_ready``, ``trk_valid``, ``trk_data``   clk     425       0         425        0
apb        ``apb_*``                                    pclk    5000      0         5000       0
scan       ``scan_in[6:0]``, ``scan_out[6:0]``          clk     470.5     0         470.5      0
scan       ``scan_in[7]``, ``scan_out[7]``              pclk    5000      0         5000       0
scan       ``scan_en``                                  clk     470.5     0         n/a        n/a
========== ============================================ ======= ========= ========= ========== ==========

``scan_en`` is held at 0 in function and at 1 in scan shift, and sign-off
times no path from it. In scan shift every port of the table takes half the
10 ns period. The block's own timing drives every input with
``BUFx2_ASAP7_75t_L`` and loads every output with 4 fF, with an uncertainty
of 28 ps for setup and 8 ps for hold and 5% derates on cells and nets, early
and late. The timing views are written without the driving cell, because the
model would count it into every arc.

7. Scan
=======

The scan flip-flops (``SDFH``) are swapped in before placement and stitched
in placement order after it. The chains are given in the following table
(``make scan-sim SCAN_DB=build/flow/results/asap7/tvu/base-eco/6_final.odb``
on the final database of run 008, which traces the 8 chains and shifts
2,635 cycles through each, 9 of 9 items pass). The clock of each chain is
that of ``make check-floorplan`` on the placement of run 008 (item
``scan_domains``).

======================== ================================================================
Item                     Value
======================== ================================================================
Chains                   8, ``scan_in[i]`` to ``scan_out[i]``
Lengths                  2,335 in chain 0, 2,334 in each of chains 1 to 6, 161 in
                         chain 7, 16,500 flip-flops in all
Clocks                   chains 0 to 6 on ``clk`` and chain 7 on ``pclk``
Enable                   ``scan_en``, active high, shared by every chain and by the
                         clock gates' test enables, held at 0 in function
Shift frequency          100 MHz on both clocks (shift mode, 10 ns)
Polarity                 every stage inverts (the flip-flops have ``QN`` only), so
                         chains 0 and 7, of odd length, return the complement of the
                         pattern shifted in
Port timing in shift     half the period, 5 ns, on every port
======================== ================================================================

The scan testbench (``tests/scan``) shifts with ``clk`` and ``pclk`` at
10 ns, ``pclk`` a quarter period behind, and drives ``scan_in`` at the
falling edges. Sign-off times the shift mode with ``scan_en`` held at 1.
In run 008 its check ``slack`` gives setup +755 ps and hold +17.2 ps at SS
in that mode (items ``setup/shift/SS`` and ``hold/shift/SS``).

8. Timing views
===============

8.1 Views and how they are rebuilt
----------------------------------

The hand-off views are written by ``make views`` into ``build/views/``, each
timing model in an OpenROAD session of its own so that the corners' delays
never mix. ``make views`` takes the final database of the ECO variant
(``base-eco``) and the flow's extraction of it, so the views are rebuilt by
``make eco eco-gds views`` after the routed stages, or by ``make signoff``
from a clean checkout. The views in ``views/`` were written by ``make
views`` on the final database of run 017.
The models are then compared with the block by ``make check-views``
(``scripts/check_views.tcl``, one session a corner, section 8.3). The views
are listed in the following table.

====================== ==============================================================
File                   Contents
====================== ==============================================================
``tvu.lef``            abstract: pins, obstructions clipped to the L, the L on ``OVERLAP``
``tvu_SS.lib``         timing model at SS (0.63 V, 100 C), function mode, propagated clocks
``tvu_FF.lib``         timing model at FF, function mode, propagated clocks
``tvu_SS_early.lib``   timing model at SS with the earliest clock to output
``tvu_FF_early.lib``   timing model at FF with the earliest clock to output
``tvu.v``              netlist without fill, decap and tap cells
``tvu.spef``           the flow's extracted parasitics
``tvu_func.sdc``       constraints of function mode, plain SDC in ps and fF
``tvu_shift.sdc``      constraints of scan shift mode, plain SDC in ps and fF
``tvu.gds``            the layout
====================== ==============================================================

The two SDC views are the flow's constraints as sign-off reads them in
each mode, written back by the timer (``write_sdc``) once they have been
read on the final database with its parasitics. Each port delay counts from
a fixed register clock pin (``-reference_pin``), the register nearest the
mean clock arrival at SS, so the files need the netlist ``tvu.v`` and
source nothing. The driving cell on every input, the 4 fF loads, the
derates, the uncertainty, the case analysis on ``scan_en`` and the
exceptions of section 9 of the block specification are in both.
``make check-sdc`` reads each view in OpenSTA alone, on ``tvu.v`` and
``tvu.spef``, and compares the worst slacks, every endpoint's and port's
slack, the unconstrained endpoints and the constraints written back with
those of the flow's own constraints, within 0.5 ps (section 8.5).

Each corner has two timing models. ``tvu_<corner>.lib`` is written by
OpenROAD's ``write_timing_model`` and holds the latest arrival at each
output. ``tvu_<corner>_early.lib`` is written from it by
``scripts/early_model.tcl`` and differs only in its clock to output tables,
which hold the earliest arrival and its transition at the same index loads.
For these tables the block is timed with the nets from the output buffers to
the pins read without parasitics, and each output is loaded with each index
capacitance in turn. Both models have the same setup and hold constraints.

8.2 SRAM model
--------------

The ``fakeram7_256x34`` banks have a typical Liberty view only. The flow and
sign-off use it at SS and FF with a 10% derate (0.90 early, 1.10 late) on its
cell delays. Every figure that rests on it is an estimate. These are the
paths that start or end at a bank, the minimum-period check at the bank
clock (0.784 ns of margin at every corner in the sign-off check ``slack`` of
run 017, from the one view) and the SRAM share of the power (31.4 of 68.9 mW
in the sign-off check ``power`` of run 017, workload at TT).

8.3 Models against the block
----------------------------

The models are written without the derates of the constraints and with no
load on the outputs, because the chip applies its own derates to the
model's arcs and loads each output with its own net. A timer that reads a
model adds the output pin's capacitance, which is the block's internal net
from the output buffer to the pin, to the chip's load before it reads the
clock to output table. In ``tvu_SS.lib`` of run 017 that capacitance is at
most 1.62 fF (``trk_data[79]``), and 0.09 to 0.31 fF on ``scan_out``.

``scripts/check_views.tcl`` reads the two models of a corner in OpenSTA as a
chip's timer reads them (section 8.4, ``scripts/chip_timer.tcl``), with the
block alone in a chip netlist. It compares the result with the block's own
timing on the database, SPEF and constraints that the views were written
from, with the derates removed on both sides, one corner a session. Setup
and hold are compared at every input group. At every output group the
latest and earliest arrival are compared at external loads of 4 fF (the
constraints' load) and 16 fF. A group fails when any pin differs by more
than 3 ps, or when an arc is missing on either side. The 3 ps cover rounding
and the linear reading of the tables, and stay below the hold margin of the
block at FF (+5.2 ps in the sign-off check ``slack`` of run 017). Inputs that
the block never reads and outputs that it ties have no arc in either view,
and count as untimed. Output transitions are listed and not judged, because
both models give the output buffer's own transition on a lumped load.

The worst rows of the comparison for the views of run 017, made by ``make
check-views`` on the final database and its SPEF (tables
``build/views/check_views_SS.txt`` and ``check_views_FF.txt``), are given in
the following table, in ps, with the difference taken as model minus block
on the group's worst pin.

============================== ====== ==== ====== ====== ========== ================
Row                            Corner Load Model  Block  Worst pin  Pin
============================== ====== ==== ====== ====== ========== ================
earliest clock to output       SS     16   398.0  398.7  -2.3       ``trk_data[75]``
latest clock to output         SS     16   654.4  655.7  -2.2       ``trk_data[75]``
earliest, ``obs_ready``        SS     4    402.8  403.0  -0.2       ``obs_ready``
latest, ``obs_ready``          SS     4    673.7  674.0  -0.2       ``obs_ready``
output transition              SS     16   107.3  115.3  -9.7       ``trk_data[83]``
============================== ====== ==== ====== ====== ========== ================

Every timed setup and hold row agrees to 0.0 ps. Every earliest and latest
clock to output row agrees within 2.3 ps on any pin, at both corners and
both loads, and none misses. At 16 fF the models give an output transition
up to 9.7 ps shorter than the block's at its pin (SS, ``trk_data[83]``),
because the block's transition includes its wire to the pin. The chip's
timer should add that much to the transition it reads at 16 fF, or check the
receiving input's slew from the netlist and SPEF.

``make check-views-fault`` runs the check on copies of the SS models in
which the setup of ``obs_valid`` is moved by 20 ps, the hold arc of
``trk_ready`` is removed, and the latest clock to output of ``trk_valid``
and the earliest of ``obs_ready`` are each moved by 10 ps. On the views of
run 009 it failed as it must, with exactly these four rows.

8.4 Reading the models at the chip
----------------------------------

The chip's timer reads the late model of a corner as its maximum library and
the early model as its minimum library. Setup is then timed from the latest
arrival and hold from the earliest. In OpenSTA and OpenROAD the two corners
are read as follows.

::

   define_corners ss ff
   read_liberty -corner ss -max tvu_SS.lib
   read_liberty -corner ss -min tvu_SS_early.lib
   read_liberty -corner ff -max tvu_FF.lib
   read_liberty -corner ff -min tvu_FF_early.lib

With one corner, ``read_liberty -max tvu_SS.lib`` and ``read_liberty -min
tvu_SS_early.lib`` are enough. Both libraries hold the cell ``tvu`` with the
same pins and arcs, which the timer needs to pair them. A corner that reads
a ``-max`` model and no ``-min`` model stops at ``link_design`` (error 1112).
A late model read alone, without ``-max``, also serves as the minimum
library, and hold on the outputs is then optimistic by up to 270.9 ps at SS
(``obs_ready``, 673.7 against 402.8 ps at 4 fF). The chip must time the
block with propagated clocks, because with ideal clocks the timer takes the
block's own tree latency out of every clock to output arc.

8.5 SDC views against the constraints
-------------------------------------

``scripts/check_sdc.tcl`` first reads each SDC view as text and fails on
anything that is not an SDC command, on a ``source`` line and on any name
of the sign-off helper. It then times each mode at SS twice, in sessions
of their own with the views' SPEF. The view is read in OpenSTA alone on
``tvu.v``, and the flow's constraints in OpenROAD on the final database.
A warning or an error while a view is read fails the check, and so does
any difference over 0.5 ps in the worst slacks or in the slack of any
endpoint or port, any change in the unconstrained endpoints, and any line
of the constraints as the timer writes them back that only one side has.
The results of ``make check-sdc`` on run 017 are given in the following
table, in ps.

====== ============= ============ =============== ===================
Mode   Worst setup   Worst hold   Unconstrained   Largest difference
====== ============= ============ =============== ===================
func   +12.73        +22.13       2               0.00
shift  +768.52       +21.60       9,566           0.00
====== ============= ============ =============== ===================

Both sides write back the same 1,568 lines in each mode. The two
unconstrained endpoints in function mode are the reset synchronizers'
first stages, whose inputs sign-off times by ``set_max_delay`` alone. In
shift mode the check only compares the two sides. The views fix each port
delay to the register that the sign-off helper chooses at SS, and
sign-off chooses it again at each corner, so the views' port slacks at FF
can differ from sign-off's (by up to 1.6 ps of hold on a port, in a trial
on a database after the clock tree). ``make check-sdc-fault`` runs the
check on copies of the function view with an output delay removed, with a
``source`` line added and with a port that does not exist, and must fail
on each.

9. Open items
=============

The items that run 017 leaves open in the topics of these notes are the
following:

* The figures that rest on the SRAM's typical view are estimates (section
  8.2).
* The drop of section 4.1 holds when the chip's grid holds every M9 strap at
  its supply (section 4.2). No run has measured it with fewer feed points.
* The models' output transitions at 16 fF are up to 9.7 ps shorter than the
  block's at its pins (section 8.3). The check lists them and does not judge
  them.
* The SDC views fix each port delay to the register nearest the mean clock
  arrival at SS, and ``make check-sdc`` compares them at SS only (section
  8.5).

10. Release 1.3
===============

Release 1.3 has the register map of release 1.2: ``SEGMENTS`` at 0x018 and
``ID`` 0x54560602 (interface specification, section 6.1). A transfer that
the APB master sets up while ``presetn`` is asserted now completes after
the reset with the register's value, or with ``apb_pslverr`` high for a
write to a read-only register or an address outside the map (block
specification, section 11.3). No port, pin, clock, budget or latency
changes. Release 1.3 is laid out by a new run of the whole flow (run 017),
so its placement, tree and routing are new. Its LEF equals that of
releases 1.1 and 1.2 byte for byte, and its models and SDC views are those
in ``views/``. The scan chains of run 017 are given in the following table
(``make scan-sim`` on its final database and the floorplan check's chain
trace).

======== ========== ===========
Chain    Clock      Flip-flops
======== ========== ===========
0, 3     ``clk``    2,344 each
1, 2, 4  ``clk``    2,343 each
5, 6     ``clk``    2,343 each
7        ``pclk``   193
======== ========== ===========

There are 16,596 scan flip-flops in all. Chains 1, 2, 4, 5, 6 and 7 have
an odd length, so they return the complement of the pattern shifted in.
