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

The block is not signed off. Every figure below comes from run 005, the last
full run, and names the check or measurement that made it. The power grid,
the hold repair and some constraints will change in the next run, and the
tables will then be refreshed from it. Each topic has one table for that
reason.

2. Outline
==========

2.1 Vertices
------------

The die outline is the ``DIEAREA`` polygon of the final DEF of run 005
(``base/6_final.def``, 1000 database units per um). Its vertices are given in
the following table, counterclockwise from the origin.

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
33,840.3 um2 (floorplan of run 005, ``make check-floorplan``). The LEF gives
the bounding box as its ``SIZE`` with the origin at vertex 1.

2.2 Notch
---------

The notch is the rectangle from (154.170, 88.290) to (256.932, 160.650) um,
102.762 x 72.360 um, that is 40.0% of the width by 45.0% of the height. It is
kept free for the tracker's line buffers and their routes. The LEF has no
obstruction in it on any layer, and the ``obs_`` pins stand on its two inner
edges so that the tracker can reach them from inside the notch (``make
check-lef`` on run 005: outline, notch with 21 obstructed layers and none in
the notch, 50 ``obs_`` pins, 3 of 3 items pass).

2.3 Reading the LEF
-------------------

The L is given in the LEF by two rectangles on the ``OVERLAP`` layer, which
together cover the block without the notch:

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

Every signal pin is a rectangle 0.024 um wide that reaches 0.4 um into the
block from its edge. The pins are grouped by interface in the following
table, read from the LEF of run 005 (``build/views/tvu.lef``) and placed by
the pin script of the flow. The span runs along the edge, from the first pin's
centre to the last one's, and the pitch is in um.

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
the full height of each arm. They are given in the following table (LEF of
run 005, grid script of the flow).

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
                        cuts 0.34 um apart (no M8 straps)
Static IR drop, ``VDD`` 1.51% (10.6 mV) at ``clkbuf_leaf_280_clk_regs`` (152.442, 98.01) um
Static IR drop, ``VSS`` 1.25% (8.78 mV) at ``clkbuf_leaf_213_clk_regs`` (94.608, 149.04) um
Drop limit              3% on each rail
======================= =======================================================

The drops are those of the sign-off IR check of run 005, static, with ideal
supplies on every M9 pin shape and 1.5 mW taken for each SRAM.

4.2 Connection to the chip's grid
---------------------------------

The chip's grid must hold every one of the 43 straps at its supply, over the
strap's length, because the drop above assumes an ideal supply on each pin
shape. The block uses 1.51% of the 3% limit on ``VDD`` and 1.25% on
``VSS``, about half. A chip that counts the 3% from its supply to the cells
has the other 1.49% (about 10.4 mV) for its own grid down to the straps.

The straps end about 1 um short of the edges, so the chip's grid reaches
them from above, with ``Pad`` straps across the block and ``V9`` vias onto
each pin. The LEF leaves ``Pad`` unobstructed, because the block has no
shape on it (the final DEF of run 005 has no wire or via on ``Pad``). On M9
the obstruction is cut back 1.0 um from every supply pin shape, the M9
spacing of the technology LEF for wide straps with a long parallel run, and
it covers the rest of the L. M8 stays obstructed over the whole L, because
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
and SRAMs, and its spread, were measured with OpenROAD on the final database
of run 005 with its SPEF, one corner a session, with an ideal edge at the
clock pin (no driving cell, as the timing views are written) and the 5%
derates of the constraints. The figures, in ps, are given in the following
table.

====== ====== =============== ======== ======== ====== ====== ============= ===============
Clock  Corner Sinks           Earliest Latest   Mean   Skew   Skew, derated Views, min/max
====== ====== =============== ======== ======== ====== ====== ============= ===============
clk    SS     16,325 + 7 SRAM 219.6    353.6    276.7  100.1  134.0         231.2 / 336.7
clk    FF     16,325 + 7 SRAM 139.1    222.5    175.2  63.0   83.4          146.4 / 211.9
pclk   SS     161             62.8     84.2     73.8   9.5    21.4          66.1 / 80.2
pclk   FF     161             38.2     55.2     47.0   10.6   17.0          40.2 / 52.6
====== ====== =============== ======== ======== ====== ====== ============= ===============

Earliest is the smallest early latency and latest the largest late latency
of any sink. Mean is the mean over the registers of the midpoint of early
and late, the reference of the port budgets (section 6). Skew is the spread
of the late latencies over the sinks, and the derated skew is latest minus
earliest. The SRAM clock pins lie inside the registers' range (at SS, 273.4
to 333.0 ps late). The last column gives the rising ``min_clock_tree_path``
and ``max_clock_tree_path`` of the clock pins in ``tvu_SS.lib`` and
``tvu_FF.lib``, which equal the earliest and latest sinks without the
derates.

Sign-off of run 005 gives a mean arrival on ``clk`` of 327.5 ps at SS and
193.7 ps at FF, because its constraints drive every input, the clock pins
included, with ``BUFx2_ASAP7_75t_L``. With that driver on both clock pins,
the measurement above gives the same 327.5 and 193.7 ps on ``clk``, and 91.3
and 54.8 ps on ``pclk``. Sign-off also measured the skew among the registers
that face the ports as 28.2 ps at SS and 19.6 ps at FF on ``clk`` (at most
47.05 ps), and 3.4 and 3.5 ps on ``pclk``.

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
nearest that mean, at every corner. The budgets of run 005
(``flow/tvu_func.sdc``, the sign-off limits) are given in the following table,
in ps, for function mode.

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
(chain trace and ``make scan-sim`` on the final database of run 005, 8
chains, 9 items pass).

======================== ================================================================
Item                     Value
======================== ================================================================
Chains                   8, ``scan_in[i]`` to ``scan_out[i]``
Lengths                  2,333 in chain 0, 2,332 in each of chains 1 to 6, 161 in
                         chain 7, 16,486 flip-flops in all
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
falling edges. Sign-off times the shift mode with ``scan_en`` held at 1
(setup +765 ps and hold +5.3 ps at SS in run 005).

8. Timing views
===============

8.1 Views and how they are rebuilt
----------------------------------

The hand-off views are written by ``make views`` into ``build/views/``, each
timing model in an OpenROAD session of its own so that the corners' delays
never mix. The views of run 005 were written from the routed database of
the ``base`` variant with the flow's extraction, since the ECO result was
not finished. ``make views`` takes the final database of the ECO variant
(``base-eco``), so the views are rebuilt by ``make eco eco-gds views`` after
the routed stages, or by ``make signoff`` from a clean checkout. The models
are then compared with the block by ``scripts/check_views.tcl``, one session
a corner (section 8.3). The views are listed in the following table.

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
cell delays. Every figure that rests on it is an estimate: the paths that
start or end at a bank, the minimum-period check at the bank clock (0.784 ns
of margin at every corner in run 005, from the one view) and the SRAM share
of the power (31.4 of 69.1 mW in run 005).

8.3 Models against the block
----------------------------

The models are written without the derates of the constraints and with no
load on the outputs, because the chip applies its own derates to the
model's arcs and loads each output with its own net. A timer that reads a
model adds the output pin's capacitance, which is the block's internal net
(40.1 fF on ``scan_out[3]`` at SS), to the chip's load before it reads the
clock to output table.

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
and stay below the hold margin of the block at FF. A row whose only error is
the missing earliest arrival (section 8.4) is reported as a limitation and
does not fail the check. Inputs that the block never reads and outputs that
it ties have no arc in either view, and count as untimed.

The comparison of views rewritten from the routed ``base`` database of run
005 and its SPEF (``scripts/views.tcl`` and ``scripts/check_views.tcl``, one
session a corner) is given in the following table, in ps, with the
difference taken as model minus block.

============= ====== ===== ==== ====== ====== ========== ========== ================== ==========
Group         Corner Check Load Model  Block  Difference Timed pins Worst pin          Status
============= ====== ===== ==== ====== ====== ========== ========== ================== ==========
obs_in        SS     setup -    98.5   98.5   -0.0       42/49      +0.0 obs_data[27]  pass
obs_in        FF     setup -    38.8   38.8   -0.0       42/49      -0.0 obs_data[29]  pass
obs_in        SS     hold  -    192.2  192.2  0.0        42/49      -0.0 obs_data[21]  pass
obs_in        FF     hold  -    135.0  135.0  -0.0       42/49      +0.0 obs_data[33]  pass
obs_out       SS     max   4    612.9  613.7  -0.8       1          -0.8 obs_ready     pass
obs_out       FF     max   4    393.5  394.2  -0.8       1          -0.8 obs_ready     pass
obs_out       SS     max   16   643.6  646.3  -2.7       1          -2.7 obs_ready     pass
obs_out       FF     max   16   407.5  409.8  -2.3       1          -2.3 obs_ready     pass
obs_out       SS     min   4    603.4  400.0  203.4      1          +212.9 obs_ready   limitation
obs_out       FF     min   4    381.7  240.0  141.7      1          +153.5 obs_ready   limitation
obs_out       SS     min   16   627.1  425.2  201.9      1          +211.0 obs_ready   limitation
obs_out       FF     min   16   394.2  255.6  138.7      1          +151.9 obs_ready   limitation
pose_in       SS     setup -    68.3   68.3   0.0        61/65      -0.0 pose_data[39] pass
pose_in       FF     setup -    14.8   14.8   0.0        61/65      -0.0 pose_data[27] pass
pose_in       SS     hold  -    185.6  185.6  0.0        61/65      -0.0 pose_data[53] pass
pose_in       FF     hold  -    135.7  135.7  0.0        61/65      +0.0 pose_data[35] pass
pose_out      SS     max   4    565.1  566.5  -1.4       1          -1.4 pose_ready    pass
pose_out      FF     max   4    344.7  345.8  -1.1       1          -1.2 pose_ready    pass
pose_out      SS     max   16   588.9  592.2  -3.3       1          -4.4 pose_ready    miss
pose_out      FF     max   16   357.3  360.8  -3.5       1          -3.6 pose_ready    miss
pose_out      SS     min   4    552.1  409.9  142.1      1          +155.2 pose_ready  limitation
pose_out      FF     min   4    330.4  247.0  83.4       1          +95.9 pose_ready   limitation
pose_out      SS     min   16   582.7  435.5  147.2      1          +153.4 pose_ready  limitation
pose_out      FF     min   16   344.4  263.4  81.0       1          +93.6 pose_ready   limitation
trk_in        SS     setup -    115.4  115.4  0.0        1          +0.0 trk_ready     pass
trk_in        FF     setup -    73.4   73.4   -0.0       1          -0.0 trk_ready     pass
trk_in        SS     hold  -    178.5  178.5  0.0        1          +0.0 trk_ready     pass
trk_in        FF     hold  -    125.1  125.1  -0.0       1          -0.0 trk_ready     pass
trk_out       SS     max   4    608.8  609.0  -0.2       99/129     -1.6 trk_data[82]  pass
trk_out       FF     max   4    387.8  388.0  -0.3       99/129     -1.7 trk_data[82]  pass
trk_out       SS     max   16   639.7  640.5  -0.8       99/129     -5.3 trk_data[82]  miss
trk_out       FF     max   16   401.9  402.7  -0.8       99/129     -6.3 trk_data[82]  miss
trk_out       SS     min   4    391.7  374.3  17.5       99/129     +203.8 trk_valid   limitation
trk_out       FF     min   4    233.8  225.2  8.6        99/129     +150.3 trk_valid   limitation
trk_out       SS     min   16   415.6  399.0  16.6       99/129     +203.3 trk_valid   limitation
trk_out       FF     min   16   246.5  238.6  7.9        99/129     +149.8 trk_valid   limitation
apb_in        SS     setup -    364.5  364.5  -0.0       29/47      +0.0 apb_penable   pass
apb_in        FF     setup -    179.1  179.1  0.0        29/47      -0.0 apb_pwdata[0] pass
apb_in        SS     hold  -    22.0   22.0   0.0        29/47      -0.0 apb_pwrite    pass
apb_in        FF     hold  -    23.9   23.9   -0.0       29/47      -0.0 apb_paddr[5]  pass
apb_out       SS     max   4    343.5  343.9  -0.4       34         -1.0 apb_prdata[0] pass
apb_out       FF     max   4    182.3  182.6  -0.4       34         -0.8 apb_prdata[4] pass
apb_out       SS     max   16   374.7  375.8  -1.2       34         -3.1 apb_prdata[4] miss
apb_out       FF     max   16   196.3  197.4  -1.1       34         -2.6 apb_prdata[4] pass
apb_out       SS     min   4    182.0  171.7  10.3       34         +28.3 apb_pready   limitation
apb_out       FF     min   4    101.1  96.6   4.5        34         +15.0 apb_pready   limitation
apb_out       SS     min   16   205.9  196.3  9.6        34         +27.7 apb_pready   limitation
apb_out       FF     min   16   114.5  111.0  3.5        34         +14.3 apb_pready   limitation
scan_in_clk   SS     setup -    -64.0  -64.0  0.0        7          +0.0 scan_in[3]    pass
scan_in_clk   FF     setup -    -42.1  -42.1  0.0        7          +0.0 scan_in[4]    pass
scan_in_clk   SS     hold  -    223.6  223.6  -0.0       7          +0.0 scan_in[1]    pass
scan_in_clk   FF     hold  -    133.5  133.5  0.0        7          -0.0 scan_in[3]    pass
scan_out_clk  SS     max   4    521.7  533.3  -11.6      7          -79.4 scan_out[0]  miss
scan_out_clk  FF     max   4    335.4  349.4  -14.0      7          -43.7 scan_out[0]  miss
scan_out_clk  SS     max   16   547.4  593.1  -45.7      7          -106.5 scan_out[0] miss
scan_out_clk  FF     max   16   346.0  401.6  -55.6      7          -78.8 scan_out[0]  miss
scan_out_clk  SS     min   4    399.5  390.0  9.5        7          -60.5 scan_out[0]  limitation
scan_out_clk  FF     min   4    244.1  244.5  -0.3       7          -34.1 scan_out[0]  limitation
scan_out_clk  SS     min   16   422.7  432.4  -9.7       7          -87.6 scan_out[0]  limitation
scan_out_clk  FF     min   16   256.5  281.4  -25.0      7          -69.1 scan_out[0]  limitation
scan_in_pclk  SS     setup -    12.6   12.6   -0.0       1          +0.0 scan_in[7]    pass
scan_in_pclk  FF     setup -    -3.1   -3.1   -0.0       1          -0.0 scan_in[7]    pass
scan_in_pclk  SS     hold  -    25.5   25.5   0.0        1          +0.0 scan_in[7]    pass
scan_in_pclk  FF     hold  -    25.2   25.2   -0.0       1          +0.0 scan_in[7]    pass
scan_out_pclk SS     max   4    175.9  176.5  -0.6       1          -0.7 scan_out[7]   pass
scan_out_pclk FF     max   4    99.7   100.4  -0.7       1          -0.7 scan_out[7]   pass
scan_out_pclk SS     max   16   206.3  208.7  -2.4       1          -2.4 scan_out[7]   pass
scan_out_pclk FF     max   16   113.8  115.9  -2.2       1          -2.2 scan_out[7]   pass
scan_out_pclk SS     min   4    175.5  167.0  8.5        1          +8.8 scan_out[7]   limitation
scan_out_pclk FF     min   4    98.6   94.3   4.3        1          +4.3 scan_out[7]   limitation
scan_out_pclk SS     min   16   199.7  192.3  7.4        1          +7.4 scan_out[7]   limitation
scan_out_pclk FF     min   16   111.2  108.1  3.1        1          +3.1 scan_out[7]   limitation
rst_n         SS     setup -    -225.1 -225.1 -0.0       1          -0.0 rst_n         pass
rst_n         FF     setup -    -150.2 -150.2 0.0        1          +0.0 rst_n         pass
rst_n         SS     hold  -    -      -      -          1          -                  untimed
rst_n         FF     hold  -    -      -      -          1          -                  untimed
presetn       SS     setup -    -22.5  -22.5  0.0        1          +0.0 presetn       pass
presetn       FF     setup -    -19.7  -19.7  0.0        1          +0.0 presetn       pass
presetn       SS     hold  -    -      -      -          1          -                  untimed
presetn       FF     hold  -    -      -      -          1          -                  untimed
scan_en       SS     setup -    -      -      -          1          -                  untimed
scan_en       FF     setup -    -      -      -          1          -                  untimed
scan_en       SS     hold  -    -      -      -          1          -                  untimed
scan_en       FF     hold  -    -      -      -          1          -                  untimed
============= ====== ===== ==== ====== ====== ========== ========== ================== ==========

Every setup and hold row agrees to 0.0 ps, and every output group except
``scan_out[6:0]`` agrees within 1.7 ps at 4 fF. Of the 84 rows, 24 are
limitations, 8 are untimed, 43 pass and 9 miss. The misses have two causes:

* ``scan_out[6:0]`` misses by up to 79.4 ps at SS at 4 fF (``scan_out[0]``).
  Each chain's output buffer is placed at the chain's last stage, far from
  its pin, and drives a long, resistive route (140.8 ps of wire from
  ``scan_out_buffer_3`` to ``scan_out[3]`` at SS). The model's table is
  lumped at the driver, so it leaves out the delay that the chip's load adds
  through that wire. The fix is to place each scan output buffer next to its
  pin in the flow.
* At 16 fF, ``pose_ready``, ``trk_data[82]`` and (at SS) ``apb_prdata[4]``
  miss by 3.1 to 6.3 ps, for the same reason on shorter routes.

The chip should time ``scan_out[6:0]`` from the netlist and SPEF, and add
the 16 fF differences of the table above to the other outputs when its load
exceeds 4 fF.

8.4 Earliest arrival at the outputs
-----------------------------------

OpenROAD's ``write_timing_model`` writes one clock to output table per
output, from the latest path, and has no option for the earliest (its
options are ``-scene``, ``-library_name`` and ``-cell_name``). A timer
reads that table for the hold check at the receiving register as well, so
the model gives an earliest arrival that is too late. The chip must time
hold on the block's outputs from the netlist with its SPEF and ``tvu.sdc``,
or subtract from the model's arrival the offset of the following table
(largest over the group's pins and both loads, in ps, from section 8.3).

============= =========== ===========
Group         Offset, SS  Offset, FF
============= =========== ===========
obs_out       212.9       153.5
pose_out      155.2       95.9
trk_out       203.8       150.3
apb_out       28.3        15.0
scan_out_clk  time from the netlist
scan_out_pclk 8.8         4.3
============= =========== ===========

9. Open items
=============

The items that are open at run 005 are the following:

* Setup at SS misses by 47.5 ps on 4 internal endpoints, and 105 pins at SS
  and 201 at FF exceed the slew limit, all behind one net of the reciprocal's
  seed table. The ECO stage that repairs it has not been judged by sign-off.
* The RTL comparison of sign-off finds 568 of 16,842 registers in the
  solver whose next states differ from the RTL.
* The models rewritten from run 005 miss the comparison of section 8.3 on
  ``scan_out[6:0]`` at both loads and on three outputs at 16 fF, because
  the scan output buffers are placed far from their pins. The models have
  no earliest arrival at the outputs (section 8.4).
* The power grid carries M9 straps only. It will change in the next run,
  and so will the drop of section 4.1.
* The hold repair will change in the next run (10,206 hold buffers in the
  clock-tree step of run 005, mostly on the scan inputs), and with it the
  hold figures of the models.
* Some constraints will change in the next run. The budgets of section 6 are
  those of run 005.
* The SRAM figures are estimates (section 8.2).
