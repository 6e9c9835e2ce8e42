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

Every figure below comes from run 008, ``make signoff`` from a clean clone
of commit 4e2a21a, and names the sign-off check, script or make target that
made it. The block is signed off: the release run on that build at commit
467e7c1 ended SIGNOFF PASS, with the LEF and timing models of run 008
committed and held to a fresh build.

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
the full height of each arm. They are given in the following table (LEF
and final DEF of run 008 read by ``make lef-figures``, grid script of the
flow).

======================= =======================================================
Item                    Value
======================= =======================================================
``VDD`` pins            21 straps on M9, left edges at x = 8.28 + 12k um (k = 0 to 20)
``VSS`` pins            22 straps on M9, left edges at x = 2.28 + 12k um (k = 0 to 21)
Strap width             1.6 um
Pitch                   12 um for each net, ``VDD`` and ``VSS`` alternating every 6 um
Extent, west arm        y = 1.04 to 159.61 um (straps left of x = 152.28 um)
Extent, under the notch y = 1.04 to 87.29 um (straps from x = 152.28 um on)
Lower layers            via stacks to the M2 rails and to the SRAMs' M4 pins,
                        cuts 0.34 um apart (no M8 straps, and the DEF has
                        supply stripes on M9 only)
Static IR drop, ``VDD`` 1.20% (8.42 mV) at ``clkbuf_leaf_304_clk_regs`` (152.064, 105.03) um
Static IR drop, ``VSS`` 1.60% (11.2 mV) at ``clkbuf_leaf_450_clk_regs`` (238.248, 41.04) um
Drop limit              3% on each rail
======================= =======================================================

The drops are those of the sign-off check ``ir`` of run 008 (items
``drop/VDD`` and ``drop/VSS``), static, with ideal supplies on every M9 pin
shape and 1.5 mW taken for each SRAM (``power.macro_mw`` of the sign-off
limits).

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
a long parallel run, and it covers the rest of the L. M8 stays obstructed over the whole L, because
it carries the landing pads of the via stacks under every strap.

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
from a clean checkout. The views of run 008 were written in the second way.
The models are then compared with the block by ``make check-views``
(``scripts/check_views.tcl``, one session a corner, section 8.3). The views
are listed in the following table.

====================== ==============================================================
File                   Contents
====================== ==============================================================
``tvu.lef``            abstract: pins, obstructions clipped to the L, the L on ``OVERLAP``
``tvu_SS.lib``         timing model at SS (0.63 V, 100 C), function mode, propagated clocks
``tvu_FF.lib``         timing model at FF, function mode, propagated clocks
``tvu.v``              netlist without fill, decap and tap cells
``tvu.spef``           the flow's extracted parasitics
``tvu.sdc``            constraints of both modes, the mode chosen by ``::SIGNOFF_MODE``
``tvu.gds``            the layout
====================== ==============================================================

8.2 SRAM model
--------------

The ``fakeram7_256x34`` banks have a typical Liberty view only. The flow and
sign-off use it at SS and FF with a 10% derate (0.90 early, 1.10 late) on its
cell delays. Every figure that rests on it is an estimate. These are the
paths that start or end at a bank, the minimum-period check at the bank
clock (0.784 ns of margin at every corner in the sign-off check ``slack`` of
run 008, from the one view) and the SRAM share of the power (31.4 of 68.9 mW
in the sign-off check ``power`` of run 008, workload at TT).

8.3 Models against the block
----------------------------

The models are written without the derates of the constraints and with no
load on the outputs, because the chip applies its own derates to the
model's arcs and loads each output with its own net. A timer that reads a
model adds the output pin's capacitance, which is the block's internal net
from the output buffer to the pin, to the chip's load before it reads the
clock to output table. In ``tvu_SS.lib`` of run 008 that capacitance is at
most 1.70 fF (``trk_data[79]``), and 0.09 to 0.25 fF on ``scan_out``.

``scripts/check_views.tcl`` compares the Liberty models with the block's own
timing of the same ports, one corner a session, on the database, SPEF and
constraints that the views were written from, with the derates removed on
the block's side too. For each input group it compares the setup and hold
constraints of the model with the data delay from the port, against the
capture clock's latency, plus the library margin of the block's worst path.
For each output group it compares the clock to output delay, read at the
pin's capacitance plus an external load of 4 fF (the constraints' load) and
16 fF, with the block's latest and earliest arrival at the port under the
same load. The figures are the worst over the group's pins and edges, and a
group fails when any pin differs by more than 3 ps or when an arc is missing
on one side. The 3 ps cover rounding and the linear reading of the tables,
and stay below the hold margin of the block at FF (+7.6 ps in the sign-off
check ``slack`` of run 008). A minimum clock to
output row in which the model is later than the block is reported as a
limitation and does not fail the check, because the model has no earliest
arrival (section 8.4). A model earlier than the block is a miss. Inputs that
the block never reads and outputs that it ties have no arc in either view,
and count as untimed.

The comparison for the views of run 008, made by ``make check-views`` on
the final database of the ECO variant and its SPEF (tables
``build/views/check_views_SS.txt`` and ``check_views_FF.txt``), is given in
the following table, in ps, with the difference taken as model minus block.

============= ====== ===== ==== ====== ====== ========== ========== =================== ==========
Group         Corner Check Load Model  Block  Difference Timed pins Worst pin           Status
============= ====== ===== ==== ====== ====== ========== ========== =================== ==========
obs_in        SS     setup -    120.1  120.1  -0.0       42/49      +0.0 obs_valid      pass
obs_in        FF     setup -    62.2   62.2   0.0        42/49      +0.0 obs_data[23]   pass
obs_in        SS     hold  -    180.0  180.0  0.0        42/49      +0.0 obs_data[37]   pass
obs_in        FF     hold  -    129.2  129.2  -0.0       42/49      +0.0 obs_data[29]   pass
obs_out       SS     max   4    655.1  655.4  -0.2       1          -0.3 obs_ready      pass
obs_out       FF     max   4    379.7  379.9  -0.3       1          -0.3 obs_ready      pass
obs_out       SS     max   16   679.4  680.1  -0.7       1          -0.8 obs_ready      pass
obs_out       FF     max   16   393.8  394.6  -0.8       1          -0.8 obs_ready      pass
obs_out       SS     min   4    639.5  392.1  247.5      1          +261.5 obs_ready    limitation
obs_out       FF     min   4    377.2  234.3  142.9      1          +145.4 obs_ready    limitation
obs_out       SS     min   16   670.4  418.1  252.3      1          +261.3 obs_ready    limitation
obs_out       FF     min   16   390.0  248.9  141.1      1          +144.9 obs_ready    limitation
pose_in       SS     setup -    42.9   42.8   0.0        61/65      -0.0 pose_data[2]   pass
pose_in       FF     setup -    -8.2   -8.2   -0.0       61/65      -0.0 pose_data[43]  pass
pose_in       SS     hold  -    178.2  178.2  -0.0       61/65      -0.0 pose_data[42]  pass
pose_in       FF     hold  -    133.0  133.0  -0.0       61/65      +0.0 pose_data[4]   pass
pose_out      SS     max   4    609.0  609.3  -0.3       1          -0.3 pose_ready     pass
pose_out      FF     max   4    364.2  364.5  -0.3       1          -0.3 pose_ready     pass
pose_out      SS     max   16   633.4  634.2  -0.8       1          -0.8 pose_ready     pass
pose_out      FF     max   16   377.1  377.9  -0.8       1          -0.8 pose_ready     pass
pose_out      SS     min   4    596.8  416.3  180.4      1          +192.7 pose_ready   limitation
pose_out      FF     min   4    349.4  249.8  99.6       1          +112.1 pose_ready   limitation
pose_out      SS     min   16   627.7  440.9  186.8      1          +192.5 pose_ready   limitation
pose_out      FF     min   16   363.5  264.5  99.1       1          +111.7 pose_ready   limitation
trk_in        SS     setup -    112.7  112.7  0.0        1          +0.0 trk_ready      pass
trk_in        FF     setup -    45.1   45.1   0.0        1          -0.0 trk_ready      pass
trk_in        SS     hold  -    175.6  175.6  0.0        1          +0.0 trk_ready      pass
trk_in        FF     hold  -    125.1  125.1  -0.0       1          -0.0 trk_ready      pass
trk_out       SS     max   4    591.2  591.4  -0.3       99/129     -0.6 trk_data[80]   pass
trk_out       FF     max   4    358.2  358.5  -0.3       99/129     -0.6 trk_data[80]   pass
trk_out       SS     max   16   622.1  622.9  -0.8       99/129     -2.1 trk_data[80]   pass
trk_out       FF     max   16   372.4  373.2  -0.8       99/129     -2.0 trk_data[80]   pass
trk_out       SS     min   4    391.9  373.9  18.1       99/129     +168.7 trk_valid    limitation
trk_out       FF     min   4    234.2  225.4  8.8        99/129     +111.6 trk_valid    limitation
trk_out       SS     min   16   416.0  398.4  17.6       99/129     +168.2 trk_valid    limitation
trk_out       FF     min   16   247.2  238.6  8.6        99/129     +111.1 trk_valid    limitation
apb_in        SS     setup -    375.7  375.7  -0.0       29/47      +0.0 apb_pwrite     pass
apb_in        FF     setup -    186.2  186.2  0.0        29/47      +0.0 apb_paddr[3]   pass
apb_in        SS     hold  -    10.4   10.4   -0.0       29/47      -0.0 apb_paddr[8]   pass
apb_in        FF     hold  -    14.2   14.2   0.0        29/47      +0.0 apb_paddr[2]   pass
apb_out       SS     max   4    238.4  238.6  -0.2       34         -0.9 apb_prdata[0]  pass
apb_out       FF     max   4    128.7  128.9  -0.2       34         -0.5 apb_prdata[0]  pass
apb_out       SS     max   16   266.6  267.3  -0.7       34         -1.4 apb_prdata[0]  pass
apb_out       FF     max   16   142.8  143.5  -0.7       34         -1.2 apb_prdata[13] pass
apb_out       SS     min   4    180.9  170.5  10.4       34         +20.4 apb_pready    limitation
apb_out       FF     min   4    99.4   94.7   4.6        34         +9.5 apb_pready     limitation
apb_out       SS     min   16   205.0  195.0  10.0       34         +20.0 apb_pready    limitation
apb_out       FF     min   16   112.8  108.6  4.2        34         +9.1 apb_pready     limitation
scan_in_clk   SS     setup -    -58.9  -58.9  0.0        7          +0.0 scan_in[1]     pass
scan_in_clk   FF     setup -    -38.9  -38.9  0.0        7          +0.0 scan_in[4]     pass
scan_in_clk   SS     hold  -    209.4  209.4  0.0        7          -0.0 scan_in[2]     pass
scan_in_clk   FF     hold  -    133.9  133.9  -0.0       7          -0.0 scan_in[3]     pass
scan_out_clk  SS     max   4    620.5  620.8  -0.3       7          -0.7 scan_out[0]    pass
scan_out_clk  FF     max   4    369.9  370.1  -0.3       7          -0.5 scan_out[0]    pass
scan_out_clk  SS     max   16   647.8  648.7  -0.8       7          -1.3 scan_out[0]    pass
scan_out_clk  FF     max   16   382.7  383.5  -0.8       7          -1.0 scan_out[0]    pass
scan_out_clk  SS     min   4    467.7  451.6  16.1       7          +19.0 scan_out[1]   limitation
scan_out_clk  FF     min   4    280.9  271.5  9.4        7          +10.3 scan_out[1]   limitation
scan_out_clk  SS     min   16   492.3  476.7  15.6       7          +18.5 scan_out[1]   limitation
scan_out_clk  FF     min   16   295.0  286.1  8.9        7          +9.7 scan_out[1]    limitation
scan_in_pclk  SS     setup -    9.4    9.4    0.0        1          +0.0 scan_in[7]     pass
scan_in_pclk  FF     setup -    -0.0   -0.0   -0.0       1          -0.0 scan_in[7]     pass
scan_in_pclk  SS     hold  -    22.4   22.4   -0.0       1          -0.0 scan_in[7]     pass
scan_in_pclk  FF     hold  -    20.6   20.6   0.0        1          +0.0 scan_in[7]     pass
scan_out_pclk SS     max   4    195.0  195.2  -0.2       1          -0.2 scan_out[7]    pass
scan_out_pclk FF     max   4    107.5  107.7  -0.2       1          -0.2 scan_out[7]    pass
scan_out_pclk SS     max   16   225.4  226.2  -0.7       1          -0.7 scan_out[7]    pass
scan_out_pclk FF     max   16   121.6  122.3  -0.7       1          -0.7 scan_out[7]    pass
scan_out_pclk SS     min   4    194.5  185.9  8.6        1          +8.6 scan_out[7]    limitation
scan_out_pclk FF     min   4    107.4  103.3  4.1        1          +4.1 scan_out[7]    limitation
scan_out_pclk SS     min   16   219.3  211.1  8.2        1          +8.2 scan_out[7]    limitation
scan_out_pclk FF     min   16   120.2  116.6  3.6        1          +3.6 scan_out[7]    limitation
rst_n         SS     setup -    -222.8 -222.8 0.0        1          +0.0 rst_n          pass
rst_n         FF     setup -    -148.8 -148.8 0.0        1          +0.0 rst_n          pass
rst_n         SS     hold  -    -      -      -          1          -                   untimed
rst_n         FF     hold  -    -      -      -          1          -                   untimed
presetn       SS     setup -    -16.6  -16.6  0.0        1          +0.0 presetn        pass
presetn       FF     setup -    -15.1  -15.1  0.0        1          +0.0 presetn        pass
presetn       SS     hold  -    -      -      -          1          -                   untimed
presetn       FF     hold  -    -      -      -          1          -                   untimed
scan_en       SS     setup -    -      -      -          1          -                   untimed
scan_en       FF     setup -    -      -      -          1          -                   untimed
scan_en       SS     hold  -    -      -      -          1          -                   untimed
scan_en       FF     hold  -    -      -      -          1          -                   untimed
============= ====== ===== ==== ====== ====== ========== ========== =================== ==========

Every timed setup and hold row agrees to 0.0 ps, and every maximum clock to
output row agrees within 0.8 ps on the group's worst figure and within
2.1 ps on any pin (``trk_data[80]`` at 16 fF). Of the 84 rows, 52 pass, 24
are limitations, 8 are untimed and none misses, so the check passes at both
corners. The
limitations are the minimum clock to output rows of every output group, in
which the model is later than the block by up to 261.5 ps (section 8.4).

In run 008 the flow places every output port buffer, the scan output
buffers included, beside its pin. The net from each buffer to its pin is
then short (the pin capacitances given above), and the model's table,
lumped at the buffer, follows the chip's load within the tolerance at 4 and
16 fF on every output. The maximum rows of ``scan_out[6:0]`` agree within
1.3 ps on every pin. The chip can time the latest arrival at every output
from the models, with its own load added.

8.4 Earliest arrival at the outputs
-----------------------------------

OpenROAD's ``write_timing_model`` writes one clock to output table per
output, from the latest path, and has no option for the earliest (its
options are ``-scene``, ``-library_name`` and ``-cell_name``). A timer
reads that table for the hold check at the receiving register as well, so
the model gives an earliest arrival that is too late. The chip must time
hold on the block's outputs from the netlist with its SPEF and ``tvu.sdc``,
or subtract from the model's arrival the offset of the following table
(largest over the group's pins and both loads, in ps, from the table of
section 8.3 for run 008).

============= =========== ===========
Group         Offset, SS  Offset, FF
============= =========== ===========
obs_out       261.5       145.4
pose_out      192.7       112.1
trk_out       168.7       111.6
apb_out       20.4        9.5
scan_out_clk  19.0        10.3
scan_out_pclk 8.6         4.1
============= =========== ===========

9. Open items
=============

The items that run 008 leaves open in the topics of these notes are the
following:

* The models have no earliest arrival at the outputs. Hold on the outputs
  must be timed from the netlist, or with the offsets of section 8.4, up to
  261.5 ps at SS. The comparison of section 8.3 has no miss in run 008.
* The figures that rest on the SRAM's typical view are estimates (section
  8.2).
* The block has no M8 straps, so the drop of section 4.1 holds only when the
  chip's grid holds every M9 strap at its supply (section 4.2).
