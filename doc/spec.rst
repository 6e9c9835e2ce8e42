.. ===========================================================================
.. spec.rst : block specification of the track verifier
.. ===========================================================================

###########################################
Chumphon-TVU block specification
###########################################

1. Design
=========

Chumphon-TVU is the multi-frame track verifier of the visual-inertial
odometry chip. It is one hard macro, module ``tvu``, signed off flat. It
keeps a window of ``LANES = 6`` frames of feature observations in
``LANES + 1`` SRAM banks, triangulates every track over the window, rejects
outlier observations, splits tracks at interior outlier runs, and sends
verified track segments out. The pins, fields and registers are specified in
the interface specification. This document gives the units, the arithmetic,
the track rules and the schedule.

1.1 Units
---------

The units are listed in the following table.

========================== ==========================================================
Module                     Function
========================== ==========================================================
``tvu``                    top level
``tvu_obs_in``             observation skid buffer, frame end, incoming bank writes
``tvu_pose_in``            pose skid buffer, beat and tag checks, pose store writes
``tvu_bank``               one bank: ``tvu_sram`` and a pose store of 12 entries
``tvu_sram``               wrapper around ``fakeram7_256x34``
``tvu_lane``               one lane: bank select, rows, terms and gate
``tvu_mul18``              signed 18x18 multiplier, two stages
``tvu_tree``               two masked sums of the lanes' terms
``tvu_solver``             LDLT solver with one reciprocal unit
``tvu_recip``              reciprocal: table and one Newton-Raphson step
``tvu_seq``                window control, track schedule, segment rules, records
``tvu_out``                record FIFO of 16 entries
``tvu_apb``                APB registers in ``pclk``
``tvu_cfg_sync``           configuration and status handshake
``tvu_sync``               two-stage synchronizer
``tvu_reset_sync``         reset synchronizer
``tvu_clock_gate``         clock gate wrapper
========================== ==========================================================

1.2 Bank word
-------------

A bank word holds u [33:18], v [17:2], the valid bit [1] and the outlier flag
[0]. A cleared word is all zero.

1.3 Lane count
--------------

The lane count sets the window length and most of the area. The plan allows
6 to 9 lanes and takes the count whose placed cell count comes nearest
50,000. The first synthesis of the full RTL gave the counts in the following
table (Yosys in the project flow, ASAP7, before scan and repair).

======= ========== ============ ===========================
LANES   Cells      Flip-flops   Standard-cell area (um2)
======= ========== ============ ===========================
8       121,389    not kept     15,872
6       97,993     16,526       12,917
======= ========== ============ ===========================

Every count from 6 to 9 is above 50,000, so ``LANES`` is 6, the smallest
count that the plan allows, and the block holds seven banks. The planned
size is therefore about 98,000 synthesized cells and, from run 005, 108,000
placed cells after scan, repair and the clock tree. Each lane is about 8,800
cells against 3,550 planned, and the record FIFO about 8,600 against 1,800,
which together explain most of the difference from the plan.

2. Number formats
=================

Every value is a two's complement integer with an implied binary point. Qm.f
means m integer bits and f fraction bits after the sign bit. Rounding is
always round-to-nearest with ties to even (RNE), applied to an exact integer.
``rne(N, s)`` is ``N / 2^s`` rounded so, for ``s > 0``. ``sat(x, w)`` clamps
``x`` to the signed range of ``w`` bits. The formats are given in the
following table.

============================ ========= ========= ==================================
Quantity                     Width     Format    Source
============================ ========= ========= ==================================
u, v                         16        Q1.14     observation beat
pose entry ``P[r][c]``       18        Q3.14     pose beat
row entry ``a_j``, ``b_j``   18        Q5.12     lane, section 3.1
term ``t_k``                 37        Q12.24    lane, exact
sum ``S_k``                  40        Q15.24    tree, exact
solver float                 1+12+24   float     solver, section 3.3
point X, Y, Z                24        Q11.12    solver output
scaled point ``Xs_j``        18        Q5.12     lane, section 3.5
residual threshold           16        UQ0.16    ``THRESH``
minimum depth                16        UQ4.12    ``MIN_DEPTH``
============================ ========= ========= ==================================

3. Arithmetic
=============

3.1 Rows
--------

For the observation (u, v) of a lane and the pose ``P`` of its frame, the
lane forms two rows of four entries, for ``j = 0 .. 3``:

.. code-block:: text

   a_j = sat(rne(u * P[2][j] - (P[0][j] << 14), 16), 18)
   b_j = sat(rne(v * P[2][j] - (P[1][j] << 14), 16), 18)

The products are exact (Q4.28) before the subtraction.

3.2 Terms and sums
------------------

Each lane forms nine exact terms from its rows. Term ``k`` is
``t_k = a_i * a_l + b_i * b_l`` for the index pair ``(i, l)`` given in the
following table.

=== ====== ============ === ====== ============
k   (i,l)  Use          k   (i,l)  Use
=== ====== ============ === ====== ============
0   (0,0)  ``M00``      5   (2,2)  ``M22``
1   (1,0)  ``M10``      6   (0,3)  ``R0``
2   (1,1)  ``M11``      7   (1,3)  ``R1``
3   (2,0)  ``M20``      8   (2,3)  ``R2``
4   (2,1)  ``M21``
=== ====== ============ === ====== ============

The tree forms two sums of each term over the lanes, one for each mask:
``SA_k = sum of t_k over the lanes in mask A`` and the same for mask B. The
sums are exact in 40 bits. The solver solves ``M X = -R`` for the symmetric
matrix ``M`` and the vector ``R`` so formed.

3.3 Solver float
----------------

Inside the solver a value is zero or ``(-1)^s * m * 2^e``, with a 24-bit
mantissa ``m`` in ``[2^23, 2^24)`` and an integer exponent ``e``. The RTL
keeps ``e`` in 12 bits, which no operation on 40-bit sums can overflow.

``round24(N, E)`` gives the float nearest to the exact value ``N * 2^E``,
for integers ``N`` and ``E``:

.. code-block:: text

   if N == 0: zero
   b = bit length of |N|
   if b <= 24: m = |N| << (24 - b),  e = E - (24 - b)
   else:       m = rne(|N|, b - 24),  e = E + (b - 24)
               if m == 2^24: m = 2^23, e = e + 1
   sign of N

The operations are defined on exact values:

* ``float(S)`` of a 40-bit sum is ``round24(S, 0)``.
* ``mul(x, y)`` is ``round24(Nx * Ny, Ex + Ey)``, the exact product rounded.
* ``add(x, y)`` is the exact sum rounded by ``round24``. ``sub(x, y)`` is
  ``add(x, -y)``. An exact zero gives zero.
* ``recip(d)`` for ``d > 0`` is given in section 3.4.

3.4 Reciprocal
--------------

The reciprocal unit takes a positive float ``d = m * 2^e`` and gives about
18 correct bits from a table of 256 seeds and one Newton-Raphson step:

.. code-block:: text

   i  = (m >> 15) - 256                          # 8 bits below the leading one
   y0 = floor(2^22 / (256 + i + 0.5) + 0.5)      # table entry, 15 bits
   p  = m * y0                                   # exact, about 2^37
   q  = 2^38 - p                                 # exact, positive
   n  = y0 * q                                   # exact
   recip(d) = round24(n, -74 - e)

The table entry is ``2^14 / f`` for the middle of the interval of
``f = m / 2^23`` that ``i`` selects, rounded half up.

3.5 Solve
---------

The solver computes the LDLT factors of ``M`` and solves ``M X = -R`` in the
following order. Every line is one operation of section 3.3, and each is
rounded as it stands. The order of independent lines is free.

.. code-block:: text

   m00 = float(S0)   m10 = float(S1)   m11 = float(S2)
   m20 = float(S3)   m21 = float(S4)   m22 = float(S5)
   r0  = float(S6)   r1  = float(S7)   r2  = float(S8)

   q10 = mul(m10, m10)    q20 = mul(m20, m20)    p21 = mul(m20, m10)
   i1  = recip(m00)
   d2  = sub(m11, mul(q10, i1))
   t21 = sub(m21, mul(p21, i1))
   e3  = sub(m22, mul(q20, i1))
   l10 = mul(m10, i1)     l20 = mul(m20, i1)
   i2  = recip(d2)
   s2  = mul(t21, t21)
   d3  = sub(e3, mul(s2, i2))
   l21 = mul(t21, i2)
   i3  = recip(d3)

   y1  = sub(mul(l10, r0), r1)
   y2  = sub(sub(mul(l20, r0), r2), mul(l21, y1))
   z0  = mul(-r0, i1)     z1 = mul(y1, i2)
   w1  = mul(l21, y2)
   x2  = mul(y2, i3)
   x1  = sub(z1, mul(w1, i3))
   x0  = sub(sub(z0, mul(l20, x2)), mul(l10, x1))

The system is singular when ``m00``, ``d2`` or ``d3`` is zero or negative.
Then the point is zero and its ``ok`` bit is 0. Otherwise ``ok`` is 1 and
each coordinate is converted to Q11.12:

.. code-block:: text

   X_j = sat(rne(N * 2^(E + 12), .), 24)     # exact value rounded to an integer

that is, the float ``N * 2^E`` times ``2^12``, rounded to the nearest
integer with ties to even, then clamped to 24 bits.

3.6 Gate
--------

For the gate, the lane scales the point by the smallest power of two that
brings it into 18 bits, and scales the homogeneous coordinate alike:

.. code-block:: text

   k    = smallest k in 0..6 with |X_j| < 2^(17 + k) for j = 0, 1, 2,
          k = 6 when none fits (a coordinate of -2^23)
   Xs_j = sat(rne(X_j, k), 18)                  # Xs_j = X_j when k = 0
   h    = 12 - k                                # homogeneous 1.0 is 2^h

Depth and the two residuals are exact:

.. code-block:: text

   D  = P[2][0]*Xs_0 + P[2][1]*Xs_1 + P[2][2]*Xs_2 + (P[2][3] << h)     # Q.26
   ra = a_0*Xs_0 + a_1*Xs_1 + a_2*Xs_2 + (a_3 << h)                     # Q.24
   rb = b_0*Xs_0 + b_1*Xs_1 + b_2*Xs_2 + (b_3 << h)                     # Q.24

The threshold product uses ``D`` rounded to 17 bits. For ``D > 0``:

.. code-block:: text

   n   = max(0, bitlength(D) - 16)
   D17 = rne(D, n)                       # at most 2^16
   T   = THRESH * D17                    # exact

The observation is an outlier when any of the following holds:

* the point's ``ok`` bit is 0,
* ``D <= 0``,
* ``(D << k) < (MIN_DEPTH << 14)``,
* ``|ra| << 18 > T << n``,
* ``|rb| << 18 > T << n``.

The last two compare ``4 |r|`` with ``THRESH * D / 2^16`` in one scale, with
``D`` rounded as above. Every comparison is exact.

4. Track rules
==============

4.1 Pass one
------------

For a track, lane ``i`` reads its bank word at the track ID. The observation
is present when the valid bit is set. Pass one solves with mask A holding the
present observations whose stored outlier flag is clear, and mask B empty.
The resulting point is broadcast, and every present observation is gated
against it, including those with a stored flag.

4.2 Truncation, split and drop
------------------------------

The sequencer orders the present observations by window slot, oldest first.
Absent slots are skipped, so they neither end nor extend a run. Then:

1. **Truncation.** Outliers before the first inlier and after the last inlier
   are removed. A track with no inlier keeps no segment.
2. **Split.** An outlier run is a maximal sequence of consecutive present
   outliers between two inliers. A run qualifies when its length is at least
   ``SPLIT`` (``SPLIT = 0`` never splits). With no qualifying run, segment A
   holds every inlier and segment B is empty. Otherwise segment A holds the
   inliers before the first qualifying run, and segment B holds the inliers
   after the last qualifying run. Inliers between two qualifying runs belong
   to no segment.
3. **Drop.** A segment with fewer than three inliers is emptied.

4.3 Pass two
------------

The lanes send their terms again, with segment A as mask A and segment B as
mask B. The solver solves both, segment A first. Each lane in segment A is
gated against point A and each lane in segment B against point B. A segment
keeps the members that pass this second gate. The drop rule is applied again:
a segment with fewer than three members left is dropped. There is no third
solve.

4.4 Records and flags
---------------------

Each kept segment leaves as one record (interface specification, section
3.3), segment A first, with the point of its pass-two solve, its members as
the inlier mask, the count of members, the track ID and the tag of the
window's newest frame.

When the track keeps at least one segment, every present observation's flag
is written as 1 unless it is a member of a kept segment. When it keeps no
segment, the stored flags are left unchanged. The lane that holds window slot
0 (the oldest frame) writes a cleared word instead, so that its bank is clear
when it becomes the incoming bank.

5. Banks and the window
=======================

The banks form a chain 0 to ``LANES``. Bank ``m`` is the incoming bank. Lane
``i`` reads bank ``i`` when ``i < m`` and bank ``i + 1`` otherwise. The lane
that holds window slot ``s`` is lane ``(m + s) mod LANES``.

After ``rst_n``, ``m`` is 0. At each window start, ``m`` becomes
``(m + 1) mod (LANES + 1)``: the bank that held the frame just completed
joins the window as its newest slot, and the bank of the oldest slot of the
window just finished becomes the incoming bank. The configuration shadow
becomes the working configuration at the same cycle.

Each bank has a pose store of 12 entries, written by the pose link while the
bank is incoming. The lanes read their bank's pose.

6. Schedule
===========

6.1 Grid and latencies
----------------------

The schedule is static. Tracks start on a grid of 72 cycles from the window
start, and no stage stalls. The fixed latencies are given in the following
table.

================================================== ============
Path                                               Cycles
================================================== ============
lane term register to solver input                 4
solver issue to solver output register             70
solver output register to lane point register      2
================================================== ============

6.2 Reservation table
---------------------

Cycle 0 is the grid point at which a track starts. A track's resources are
reserved in the cycles given in the following table. The lane multiplier
column gives the cycles of the track's products. Each product is issued in
the cycle given and is in the product register two cycles later.

======================== ======================= =====================================
Step                     Cycles                  Resource
======================== ======================= =====================================
bank read                0                       bank port (residue 0)
rows, 8 products         2 to 9                  lane multiplier (residues 2 to 9)
terms, 18 products       10 to 27                lane multiplier (residues 10 to 27)
term registers           14 to 30, even          lane term register
pass-one solve issue     21                      solver (residue 21)
pass-one sums complete   34                      solver input
point at lanes           93                      lane point register
gate one, 10 products    100 to 109              lane multiplier (residues 28 to 37)
gate one flags           113                     lane flag register
segment masks at lanes   118                     lane mask register
terms, 18 products       118 to 135              lane multiplier (residues 46 to 63)
segment A solve issue    141                     solver (residue 69)
pass-two sums complete   142                     solver input
segment B solve issue    189                     solver (residue 45)
point A at lanes         213                     lane point register
point B at lanes         261                     lane point register
gate two, 10 products    280 to 289              lane multiplier (residues 64 to 73)
gate two flags           293                     lane flag register
record A to FIFO         297                     record FIFO
record B to FIFO         298                     record FIFO
flag write-back          299                     bank port (residue 11)
track finished           300
======================== ======================= =====================================

The lane multiplier is busy 64 of every 72 cycles (residues 38 to 45 are
free). The solver takes three issues per track, 24 cycles apart in residue.
A track lives 300 cycles, so at most five tracks are in flight. Rows are kept
for four tracks (cycles 5 to 289), and a track reuses the row storage of the
track four grid points before it.

6.3 Throughput
--------------

One track starts every 72 cycles. The first grid point is 4 cycles after the
window start, so a window of 256 tracks takes ``4 + 255 * 72 + 300 = 18,664``
cycles from its start to the start of the next, which can come in the cycle
after the last write-back. The track interval on the
sustained workload is 72 cycles, against the required 80, and the window takes
about 17.6 us, inside the pose filter's 20 us slot.

The record of segment A of track ``n`` is written to the FIFO at cycle
``W + 4 + 72 g + 297``, where ``W`` is the window start and ``g`` the grid
point at which the track started (``g = n`` when no start was held back). The
record leaves the FIFO as ``trk_valid`` in the next cycle when the FIFO is
otherwise empty and ``trk_ready`` is high. ``trk_valid`` stays high while
the FIFO holds a record.

7. Unit interfaces
==================

The units are joined by static timing. All cycles in this section count from
the grid point ``T`` of a track (cycle 0 of section 6.2), and a signal "at
cycle c" is valid at the named module port during cycle c. Every module port
that leaves a module is driven by a register unless stated otherwise.

7.1 Registers in the top level
------------------------------

The top level places exactly one register stage on each signal from
``tvu_seq`` to the lanes, from the lanes to ``tvu_seq``, and from the solver
output to the lanes (the broadcast register of each arm). The lane term
outputs go straight to ``tvu_tree``, whose first stage registers them at the
centre. The other units are joined directly.

7.2 Lane ports
--------------

``tvu_lane`` has the parameter ``INDEX`` (0 to ``LANES - 1``). Its ports are
given in the following table. "lo" is bank ``INDEX`` and "hi" is bank
``INDEX + 1``. Lane ``INDEX`` uses lo when ``INDEX < m`` and hi otherwise.

============================== ===== ======= ==================================================
Port                           Dir   Width   Timing and meaning
============================== ===== ======= ==================================================
``win_start``                  in    1       pulse at ``W + 1``; ``m`` is valid with it
``m``                          in    4       incoming bank of the new window
``trk_start``                  in    1       cycle -1; a track starts at this grid point
``trk_id``                     in    8       cycle -1, with ``trk_start``
``cfg_thresh``                 in    16      static during a window
``cfg_min_depth``              in    16      static during a window
``bank_ce``                    out   1       cycle 0 (read), 299 (write)
``bank_we``                    out   1       write enable, with ``bank_ce``
``bank_addr``                  out   8       with ``bank_ce``
``bank_wdata``                 out   34      with ``bank_we``
``pose_idx_a``                 out   4       pose entry index, operand port
``pose_idx_b``                 out   4       pose entry index, addend port
``lo_rdata``, ``hi_rdata``     in    34      SRAM read data, cycle 1 for the read at 0
``lo_pose_a``, ``hi_pose_a``   in    18      entry ``pose_idx_a`` of the cycle before
``lo_pose_b``, ``hi_pose_b``   in    18      entry ``pose_idx_b`` of the cycle before
``present``                    out   1       cycle 2: the word's valid bit
``stored_flag``                out   1       cycle 2: the word's outlier flag
``term``                       out   37      term register, cycles 14 + 2k and 122 + 2k
``term_valid``                 out   1       high with each term
``term_k``                     out   4       term index k
``term_pass2``                 out   1       0 in pass one, 1 in pass two
``term_mask_a``                out   1       lane in mask A for this term
``term_mask_b``                out   1       lane in mask B for this term
``pt_valid``                   in    1       cycles 92 (pass one), 212 (A), 260 (B)
``pt_kind``                    in    2       1 pass one, 2 segment A, 3 segment B
``pt_x``, ``pt_y``, ``pt_z``   in    24      point, Q11.12
``pt_ok``                      in    1       solve not singular
``flag1``                      out   1       cycle 113: gate one says outlier
``seg_valid``                  in    1       cycle 117
``seg_a``, ``seg_b``           in    1       cycle 117: lane in segment A, B
``flag2``                      out   1       cycle 293: gate two says outlier
``fin_valid``                  in    1       cycle 298
``fin_keep``                   in    1       cycle 298: the track keeps a segment
``fin_member``                 in    1       cycle 298: lane is in a kept segment
============================== ===== ======= ==================================================

The lane's first grid point is at ``W + 4``, three cycles after it sees
``win_start``. Grid points follow every 72 cycles until the next
``win_start``. ``trk_start`` low at a grid point means no track: the lane
then makes no bank access and sends its terms with both masks clear. A lane
may read its bank word a second time before the write-back instead of
holding it, in any cycle whose residue no other access uses. The pose read
ports of a bank return the entry for the index presented in the cycle
before.

For pass one, ``term_mask_a`` is ``present & ~stored_flag`` and
``term_mask_b`` is 0. For pass two they are ``seg_a`` and ``seg_b``. A lane
uses point A for gate two when ``seg_a`` is set, point B when ``seg_b`` is
set, and reports ``flag2 = 1`` when neither is set. ``flag1`` and ``flag2``
are 1 for an absent observation.

The write-back word is zero when the lane holds window slot 0. Otherwise it
is the word read, with the outlier flag replaced by ``~fin_member`` when
``fin_keep`` is set and the word is present.

7.3 Tree ports
--------------

``tvu_tree`` takes the packed terms and masks of all lanes and, from lane 0,
``term_valid``, ``term_k`` and ``term_pass2``. It registers them at its input
(cycle t + 1 for a term register at cycle t), reduces them to carry-save
form in the next stage (t + 2) and adds them in the third (t + 3). Its
outputs ``sum_valid``, ``sum_k``, ``sum_pass2``, ``sum_a`` (40) and ``sum_b``
(40) are valid at cycle t + 3.

7.4 Solver ports
----------------

``tvu_solver`` takes the tree outputs. The sums with ``k = 0`` arrive at
cycle 17 in pass one and at cycle 125 in pass two, and the sums with ``k = 8``
at cycles 33 and 141. The solver converts every sum as it arrives and starts a
solve before its last sums are in, because each operation reads its sums only
after they are converted. It issues pass one at cycle 21, segment A at 141 and
segment B at 189, and presents each point in its output register
(``pt_valid``, ``pt_kind``, ``pt_x``, ``pt_y``, ``pt_z``, ``pt_ok``) at cycles
91, 211 and 259. The pass-two sums of the next track arrive from cycle 197.
Segment B reads each of its sums before the next track's sum with the same
``k`` is stored, so the solver keeps a single set of segment B sums.

7.5 Sequencer ports
-------------------

``tvu_seq`` owns the window state, the grid, admission, the segment rules
and the records. Its lane-side ports are packed over the lanes. With the top
level's register stages, it drives ``trk_start`` at cycle -2, samples
``present`` and ``stored_flag`` at cycle 3 and ``flag1`` at cycle 114, drives
the segment masks at cycle 116, samples ``flag2`` at cycle 294 and drives
``fin_*`` at cycle 297. It takes points A and B straight from the solver
output at cycles 211 and 259, and writes records to ``tvu_out`` at cycles
297 (A) and 298 (B). ``win_start`` leaves it at cycle ``W``.

7.6 Bank ports
--------------

``tvu_bank`` has the parameter ``INDEX`` (0 to ``LANES``). It takes ``m``,
the ports of lane ``INDEX`` (as its lo bank) and lane ``INDEX - 1`` (as its hi
bank), the incoming write port and pose write port, and the clear port. It
connects its SRAM and pose store to the incoming ports when
``INDEX == m``, to lane ``INDEX`` when ``INDEX < m``, and to lane
``INDEX - 1`` when ``INDEX > m``. The clear port writes zero at its address in
every bank at once, and takes precedence. The SRAM read data and the two pose
read ports go to both neighbouring lanes.

8. Floorplan
============

8.1 Outline
-----------

The die is an L. Its bounding box is 1.6:1 landscape and its northeast
corner is cut away, 40% of the width by 45% of the height, for the tracker's
line buffers. The core is the L inset by 1.08 um, sized so that the
synthesized standard cells and the SRAMs fill 47% of it. Cells that drive
only constants (left where a unit's input is tied at the level above) are
replaced by tie cells before the outline is sized.

The RTL is frozen, and the outline below is the frozen one: it is what the
floorplan script computes from the synthesized netlist of the frozen RTL
(run 005 in the run records). The figures are given in the following table.

============================== ==================
Quantity                       Value
============================== ==================
standard-cell area             12,852.6 um2
SRAM area (7 x 375 um2)        2,625.4 um2
core L area                    32,943.0 um2
utilization over the core L    47.0%
bounding box                   256.932 x 160.650 um
notch                          102.762 x 72.360 um
inner corner of the notch      (154.170, 88.290) um
die area (the L)               33,840.3 um2
============================== ==================

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test. The floorplan takes the die and core vertices of the table as
fixed values (flow settings ``TVU_DIE_WIDTH``, ``TVU_DIE_HEIGHT``,
``TVU_NOTCH_X``, ``TVU_NOTCH_Y`` and ``TVU_CORE_MARGIN``) and reports the
utilization over the L that they give, so later changes to synthesis or
repair move the utilization and never the die. The floorplan check fails
when the outline differs from them.

8.2 Banks, lanes and pins
-------------------------

The banks stand upright as two rows of teeth on the outer edges: banks 0 to 3
along the north edge of the north arm, and banks 4 to 6 along the south edge.
They are only mirrored, so that the pins of each bank face one of its lanes,
and each has a halo of 2.16 um. Each lane lies between its two banks and
extends toward the centre, which sits southwest of the inner corner.

Observations enter on the two inner edges of the notch near the inner corner.
Poses, APB, ``pclk``, ``presetn``, ``rst_n`` and scan enter on the west edge,
on M4 between the two bank rows. Tracks and ``clk`` use the south edge below
the centre on M5.

8.3 Power and routing
---------------------

Signals use M1 to M7, and the power grid uses M8 and M9. The M9 straps are
1.6 um wide and run north and south, ``VDD`` and ``VSS`` alternating every
6 um (12 um pitch for each net). Via stacks join them to the M2 rails and
to the SRAMs' M4 supply pins, each stack's cuts 0.34 um apart. The banks
are placed on the straps' phase, so that one strap of each net crosses
every bank's supply pins in full. The static drop limit is 3% on each rail,
with 1.5 mW for each SRAM.

The M8 straps run east and west, each exactly over one M2 rail of its own
net, so that they cross the M9 straps of both nets and meet their own
net's stacks at every crossing with a strap of that net. The V8 cuts of
those stacks join the two layers into a mesh. The strap width and pitch
follow from the rows, as given in the following table.

=============================== ================================================
Quantity                        Value and derivation
=============================== ================================================
Rail pitch                      0.27 um (one row), ``VDD`` and ``VSS`` alternating
Stack pad on M8                 0.04 um tall, centred on its rail
Clearance to the other net      0.12 um, 40 nm above the largest judged M8 spacing rule (M8.S.5, 80 nm)
Strap width                     at most 2 x (0.27 - 0.02 - 0.12) = 0.26 um, so 0.24 um
Strap pitch for each net        46 rails = 12.42 um, the count nearest the M9 pitch of 12 um whose half is odd
``VDD`` to ``VSS`` offset       23 rails = 6.21 um, odd, so the strap lands on a rail of the other net
First ``VDD`` strap             rail 11 above the lowest rail
=============================== ================================================

A strap is drawn only on a rail segment that holds a stack of its own net,
so that none floats. The deck's rules for long M8 edges (M8.S.6 to M8.S.8,
up to 1 um of space) cannot be met by any strap over the rails, which are
0.27 um apart. Sign-off counts them among the rules that stock blocks break
too, and the straps break M8.S.8 (478 markers in run 009). Wider M8 straps, as first planned, would cover rails of
both nets and cut the other net's stacks off from M9. The grid generator
builds the M9 straps and the stacks, and the flow draws the M8 straps after
it, because horizontal M8 straps in the generator's own grid stop it with
PDN-0179 (run 006 in the run records).

The block's drop is counted from ideal supplies on its M9 pins against the
3% limit. In run 009 it is 1.20% on ``VDD`` and 1.60% on ``VSS`` (sign-off
``ir``), equal to that of the grid without M8 straps in run 008, because the
M8 straps join only points that the M9 straps already hold. The levels'
drops add, so a chip that holds 3% from its bumps to the cells keeps 1.80%
on ``VDD`` and 1.40% on ``VSS`` for its own grid down to the block's pins
(integration notes, section 4.2).

8.4 Placement
-------------

The placement of run 017 after legalization is shown in the following
figure, with each unit in its own colour and a cross at the centroid of its
cells. It is generated by ``make placement-picture``.

.. figure:: images/placed.png

   Placed cells by unit, run 017 (3_place.odb).

Soft regions for the lanes and the centre are not used, because the global
placer charges every region with all fixed area of the die, the notch
included, and stalls (GPL-0302). Without them, lanes 0 to 2 are placed under
the north row of banks, lane 3 across the west arm between the two rows,
lane 4 between banks 4 and 5 and lane 5 west of bank 6, because the solver
fills the east arm. The centroids that ``make placement-picture`` printed
for run 017 are given in the following table, in um.

============ ======= ======= ============ ======= =======
Unit         x       y       Unit         x       y
============ ======= ======= ============ ======= =======
lane 0       126.6   104.0   tree         150.0   75.2
lane 1       91.6    121.0   solver       212.6   53.2
lane 2       44.3    109.1   sequencer    88.2    48.9
lane 3       74.0    67.2    output       119.2   11.9
lane 4       59.6    31.4    obs_in       145.4   89.2
lane 5       154.3   45.2    pose_in      6.3     60.1
============ ======= ======= ============ ======= =======

The tree's centroid is 13.1 um south of the inner corner at (154.170,
88.290) um. The gather and broadcast paths meet timing with at
least 377 ps of slack at SS in that run (section 8.5).

8.5 Lane paths
--------------

Each lane sends its terms to the tree at the centre (gather, at most four
register hops to the solver input) and takes the solved point back from a
broadcast arm (at most two hops).

.. include:: lane_table.rst

9. Clocks and timing budget
===========================

The clocks and modes are given in the following table.

====== ========== =================== ======================================
Mode   ``clk``    ``pclk``            Case analysis
====== ========== =================== ======================================
func   941 ps     10 ns, asynchronous ``scan_en = 0``
shift  10 ns      10 ns               ``scan_en = 1``
====== ========== =================== ======================================

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% derates on cells
and nets, early and late. A cycle at SS leaves about 770 ps for logic and
wire after uncertainty, derate, clock to output, setup and skew. Port budgets
count from the mean clock arrival at the registers: 330 ps for ``obs_``,
470 ps for ``pose_``, 425 ps for ``trk_``, 5 ns for ``apb_`` on ``pclk``, and
half the period for every other port. Every net is limited to a fanout of
32, so that no wide net reaches routing unbuffered.

The block has one level, ``tvu``, signed off flat: its units are modules of
one netlist and no unit is hardened on its own, so timing across a hierarchy
of hardened blocks, and the margin that flat timing at a top would ask of
them, does not arise inside it. The integrator times the block from its
views at SS and FF (README, hand-off views).

The reset pins and the configuration and status crossings are bounded by
``set_max_delay`` with no hold check, each with its reason in the
constraints. Scan chains never mix the two clock domains.

10. Status
==========

Releases 1.0 to 1.3 are signed off: the layouts of runs 008, 011, 016 and
017 passed the release runs of sign-off (README). Release 1.3 is laid out
by the whole flow from the sources of section 11. The items still open are
listed in the README, with the run that measured each figure.


11. Changes after release 1.1
=============================

11.1 Segment counters
---------------------

Release 1.2 adds the read-only register ``SEGMENTS`` at 0x018, with tracks
split in bits [15:0] and segments dropped in bits [31:16], and sets the
revision field of ``ID`` to 2 (interface specification, section 6.1). Both
counters live in ``tvu_seq`` and count on the valid stage of the rule that
they follow (section 4.2 and 4.3). A track is counted as split at the
segment phase of stage 1 when at least one run qualifies. A segment is
counted as dropped at that phase when it holds one or two inliers, and at
the keep phase of stage 4 when it left stage 1 with inliers and keeps fewer
than three members. Both segments of a track can be dropped at one phase,
so the dropped count adds 0, 1 or 2 in a cycle. The two counters widen the
core status word from 56 to 88 bits. The holding register of the handshake
and the APB side's copy of the status widen with it, so a read of
``SEGMENTS`` is one snapshot with ``STATUS`` and ``COUNTS``. No port, clock,
bank, lane, pipeline stage or latency changes.

11.2 Cost
---------

The change adds 96 flip-flops: the two 16-bit counters and 32 bits of the
holding register in ``clk``, and 32 bits of the status copy in ``pclk``. The
APB read multiplexer gains one word.

11.3 APB response in reset
--------------------------

Release 1.3 mends the APB response of a transfer that is set up while
``presetn`` is asserted. The registers that drive ``apb_prdata`` and
``apb_pslverr`` take no reset, because a setup phase can fall in the last
reset cycle. They load the response in the cycle that ends the setup phase,
and again in each access-phase cycle in which ``apb_reset`` holds
``apb_pready`` low. Such a transfer therefore completes after the reset with
the register's reset value, or with ``apb_pslverr`` high for a write to a
read-only register or an address outside the map. The mend adds no
flip-flop.

11.4 Layout
-----------

Release 1.2 was laid out as a functional ECO on the routed database of
release 1.1, with its source changes held as patches in ``eco/`` and its
own sign-off configuration with a ``[frozen]`` table (``signoff/tvu_eco.toml``).
Those patches, the ECO stages and their configuration run at commit
c666871, and the run records give their results (runs 013 to 016). The
sources now hold both changes, and release 1.3 is laid out by a new run of
the whole flow, so no part of its layout is carried over from an earlier
release and ``signoff/tvu.toml`` signs it off.
