.. ===========================================================================
.. interface.rst : ports, fields, registers and transfer rules
.. ===========================================================================

###########################################
Chumphon-TVU interface specification
###########################################

1. Overview
===========

Chumphon-TVU (module ``tvu``) verifies feature tracks over a window of
``LANES`` frames. Observations arrive on the ``obs_`` link, camera poses on
the ``pose_`` link, and verified track segments leave on the ``trk_`` link.
Configuration and status use APB on its own clock. Everything a verification
engineer needs at the pins is given here. The arithmetic and the schedule are
given in the block specification (sections 4 to 7).

``LANES`` is 6, so the block holds seven observation banks. The choice is
explained in the block specification, section 1.3.

2. Clocks and resets
====================

The block has two clocks and two resets, listed in the following table.

=========== ============ ==================================================
Port        Kind         Rule
=========== ============ ==================================================
``clk``     core clock   1.0625 GHz (941 ps)
``pclk``    APB clock    100 MHz, asynchronous to ``clk``
``rst_n``   core reset   active low, asynchronous at the pin
``presetn`` APB reset    active low, asynchronous at the pin
=========== ============ ==================================================

Each reset passes through a two-stage synchronizer in its own domain. Inside
the block every flip-flop has a synchronous reset or none. The synchronized
core reset is called ``core_reset`` below and the synchronized APB reset
``apb_reset``.

2.1 Minimum reset lengths
-------------------------

A reset shorter than its minimum may be missed by the synchronizer. The
minimum lengths are given in the following table.

=========== ========================== ======================================
Reset       Minimum low time           Reason
=========== ========================== ======================================
``rst_n``   4 ``clk`` cycles (3.8 ns)  two synchronizer stages, one cycle for
                                       the synchronous reset to act, and one
                                       cycle of margin for the asynchronous
                                       edge
``presetn`` 4 ``pclk`` cycles (40 ns)  as for ``rst_n``, in ``pclk`` cycles
=========== ========================== ======================================

The bank clear after ``rst_n`` (section 2.2) runs after the reset is released
and needs no longer pulse. The configuration handshake recovers from a reset
of either side at any point of a transfer (section 6.3), so neither reset
has to cover the other domain's clock.

2.2 Reset of each domain alone
------------------------------

The outcome of each reset is given in the following table.

=========================== ==================================================
Event                       Outcome
=========================== ==================================================
``rst_n`` alone             Every core register returns to its reset value:
                            no window, no frame or pose waiting, incoming bank
                            0, record FIFO empty, core counters zero, core
                            configuration copy invalid. Records in flight and
                            in the FIFO are lost. After release all
                            ``LANES + 1`` banks are cleared by a sweep of 256
                            cycles, and the pose stores are cleared. The APB
                            side keeps its registers, and its next handshake
                            gives the core a complete copy.
``presetn`` alone           The APB registers return to their reset values
                            and the handshake restarts. The core keeps
                            running. It receives the reset values as its
                            shadow copy, which it uses from the next window
                            start. Status reads return zero until the first
                            handshake after the reset completes.
both                        Both of the above. No window starts until the
                            core holds a configuration copy. When ``rst_n``
                            ends before ``apb_reset`` acts, the copy can hold
                            the registers from before the reset until a
                            handshake brings the reset values.
=========================== ==================================================

While ``core_reset`` is asserted, ``obs_ready``, ``pose_ready`` and
``trk_valid`` are low, in the same cycle, so no transfer completes into logic
that is being reset. While ``apb_reset`` is asserted, ``apb_pready`` is low.
During the bank sweep after ``rst_n`` the three core link outputs stay low.

3. Ports
========

The ports are listed in the following table. Every data link is valid/ready:
a beat transfers at a rising edge of ``clk`` at which both valid and ready
are high. A source must hold valid and data until the transfer. Ready may
change in any cycle.

==================== ===== ======= ======= =======================================
Port                 Dir   Width   Clock   Description
==================== ===== ======= ======= =======================================
``clk``              in    1               core clock
``rst_n``            in    1               core reset, active low
``pclk``             in    1               APB clock
``presetn``          in    1               APB reset, active low
``obs_valid``        in    1       clk     observation beat valid
``obs_ready``        out   1       clk     observation beat accepted
``obs_data``         in    48      clk     observation beat (section 3.1)
``pose_valid``       in    1       clk     pose beat valid
``pose_ready``       out   1       clk     pose beat accepted
``pose_data``        in    64      clk     pose beat (section 3.2)
``trk_valid``        out   1       clk     track record valid
``trk_ready``        in    1       clk     track record accepted
``trk_data``         out   128     clk     track record (section 3.3)
``apb_paddr``        in    12      pclk    APB address
``apb_psel``         in    1       pclk    APB select
``apb_penable``      in    1       pclk    APB enable
``apb_pwrite``       in    1       pclk    APB write
``apb_pwdata``       in    32      pclk    APB write data
``apb_prdata``       out   32      pclk    APB read data
``apb_pready``       out   1       pclk    APB ready
``apb_pslverr``      out   1       pclk    APB error
``scan_en``          in    1       both    scan shift enable, 0 in function
``scan_in``          in    8       both    scan chain inputs
``scan_out``         out   8       both    scan chain outputs
==================== ===== ======= ======= =======================================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched after placement. Chains 0 to 6 hold ``clk`` flip-flops and chain 7
holds ``pclk`` flip-flops.

3.1 Observation beat
--------------------

A beat is an observation or a frame end, as given by bit 47. The fields are
given in the following table.

========= =================== =================================================
Bits      Observation          Frame end
========= =================== =================================================
[47]      0                    1
[46:40]   reserved, ignored    reserved, ignored
[39:32]   track ID             reserved, ignored
[31:16]   u, signed Q1.14      reserved, ignored
[15:0]    v, signed Q1.14      [3:0] frame tag, the rest ignored
========= =================== =================================================

An observation is written to the incoming bank at the address given by its
track ID, as valid with a clear outlier flag. When a frame holds two
observations with the same track ID, the later one is kept.

The block takes a track ID to name one feature over the whole window. A
source may give a lost track's ID to a new feature only after ``LANES``
windows have started without an observation of that ID. An ID reused sooner
is solved together with the old feature's observations that are still in the
window, and the track is usually rejected.

A frame end closes the frame. From the transfer of a frame end until its
window starts (or the frame is dropped), ``obs_ready`` is low, except that
``obs_ready`` can stay high for the cycle right after the frame end. A beat
accepted in that cycle is held and written to the new incoming bank once the
window has started. When the frame is dropped instead, the held beat goes
into the next frame after the sweep. A frame end taken in that cycle closes
the next frame, with no observation, once the window has started. An empty
frame (a frame end with no observation before
it) is legal.

3.2 Pose beat
-------------

A pose is the 3x4 matrix ``P`` of a camera, sent as four beats of three
entries, row-major. The fields are given in the following table.

========= ==================================================================
Bits      Field
========= ==================================================================
[17:0]    entry ``3b``, signed Q3.14
[35:18]   entry ``3b + 1``, signed Q3.14
[53:36]   entry ``3b + 2``, signed Q3.14
[57:54]   frame tag
[59:58]   beat number ``b``, 0 to 3
[63:60]   reserved, ignored
========= ==================================================================

Entry ``e`` is ``P[e / 4][e % 4]``. A beat with number 0 always starts a new
pose and discards any partial one. A beat whose number is not the one
expected, or whose tag differs from beat 0's tag, is accepted and discarded
together with the partial pose, and the pose is not counted as received.
After the fourth beat of a pose the pose is complete. From the transfer of
that beat until its window starts (or the pose is dropped), ``pose_ready`` is
low.

3.3 Track record
----------------

Each kept segment of a verified track leaves as one record. The fields are
given in the following table.

========= ==================================================================
Bits      Field
========= ==================================================================
[23:0]    X, signed Q11.12
[47:24]   Y, signed Q11.12
[71:48]   Z, signed Q11.12
[80:72]   inlier mask, bit ``s`` for window slot ``s`` (0 oldest)
[84:81]   frame tag of the window
[92:85]   track ID
[93]      segment: 0 for segment A, 1 for segment B
[97:94]   number of inliers
[127:98]  zero
========= ==================================================================

Mask bits at and above ``LANES`` are zero. Records leave in track ID order
within a window, and segment A before segment B of a track.

4. Windows and frame pairing
============================

A frame and a pose are paired by their tags. A window starts in the first
cycle in which all of the following hold:

* a frame is waiting, from the fifth cycle after the cycle in which its frame
  end transfers,
* a pose is waiting with the same tag, from the fifth cycle after the cycle in
  which its last beat transfers,
* the previous window has finished,
* the core holds a configuration copy (section 6.3),
* no bank clear is running.

When a frame and a pose are both waiting with different tags, the older one
is dropped at once, also while a window runs. With ``d = (pose tag - frame tag) mod 16``, the frame is dropped
when ``d`` is 1 to 7, and the pose is dropped when ``d`` is 8 to 15. A dropped
frame's bank is cleared by a sweep of 256 cycles, during which ``obs_ready``
is low, and ``frames_dropped`` counts it. A dropped pose reopens
``pose_ready`` and ``poses_dropped`` counts it. The item that was not dropped
keeps waiting.

A window processes all 256 track IDs in order. Tracks start on a grid of 72
cycles. A track starts only when the record FIFO (16 entries) has two free
entries for every track in flight, the new one included, as the FIFO stands
4 cycles before the grid point. Otherwise its start
moves to the next grid point. A record counts in the FIFO from the cycle in
which it is written (cycle 297 or 298 of its track) to the cycle in which it
transfers on the record port, that cycle included, and a track is in flight
from its grid point until its records are written, also when it has none.

The window contains the newest frame and the ``LANES - 1`` frames before it.
Window slot 0 is the oldest frame and slot ``LANES - 1`` the newest. After
``rst_n`` the banks are clear, so the first windows see fewer frames. In the
``n``-th window after reset, slots ``0`` to ``LANES - 1 - n`` hold no
observation, for ``n`` below ``LANES``.

While a window runs, the next frame's observations and pose are received into
the incoming bank.

5. Transfer rules where requests meet
=====================================

The outcome, wherever two requests can meet on one resource, is given in the
following table.

================================================ =================================================
Case                                             Outcome
================================================ =================================================
observation write and lane write-back on a bank  cannot meet: lanes never access the incoming bank
two observations with one track ID in a frame    the later one is kept
frame end and pose complete in the same cycle    both are waiting, then the rules of section 4
frame end and window end in the same cycle       the frame waits, the window starts on a later cycle
APB write during a configuration handshake       the register takes the value at once; the next
                                                 handshake carries it; the core uses it from the
                                                 window start after that handshake
APB read of a status register                    returns the value carried by the latest handshake
transfer in a cycle in which its reset acts      none: ready and valid outputs are low in that cycle
pose beat 0 while a partial pose is pending      the partial pose is discarded, the new one starts
================================================ =================================================

6. Registers
============

6.1 Register map
----------------

The registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is
ignored. The map is given in the following table.

======== ============== ====== ============ ==========================================
Address  Name           Access Reset        Fields
======== ============== ====== ============ ==========================================
0x000    ``ID``         RO     0x54560602   [31:16] 0x5456, [15:8] ``LANES``,
                                            [7:0] revision, 2
0x004    ``THRESH``     RW     0x00000148   [15:0] residual threshold, unsigned Q0.16
0x008    ``MIN_DEPTH``  RW     0x00000100   [15:0] minimum depth, unsigned Q4.12
0x00C    ``SPLIT``      RW     0x00000002   [2:0] split run length, 0 never splits
0x010    ``STATUS``     RO     0x00000000   [0] core holds a configuration copy,
                                            [1] window running, [2] frame waiting,
                                            [3] pose waiting, [15:8] frames dropped,
                                            [23:16] poses dropped
0x014    ``COUNTS``     RO     0x00000000   [15:0] windows finished,
                                            [31:16] records produced, counted
                                            as each is written to the record
                                            FIFO
0x018    ``SEGMENTS``   RO     0x00000000   [15:0] tracks split,
                                            [31:16] segments dropped
======== ============== ====== ============ ==========================================

Unused bits read as zero, and writes to them are ignored. The core counters
wrap. ``STATUS``, ``COUNTS`` and ``SEGMENTS`` hold the core values carried by
the latest handshake, so they lag the core by at most 12 ``pclk`` cycles.

Release 1.1 of the block has revision 1 in ``ID`` and no ``SEGMENTS``
register, so a read of 0x018 there completes with ``apb_pslverr`` high.
Release 1.2 adds the register as a change to the routed layout (block
specification, section 11).

6.1.1 Segment counters
~~~~~~~~~~~~~~~~~~~~~~

The two fields of ``SEGMENTS`` count events of the track rules (block
specification, section 4.2 and 4.3), each taken only for a track that is
valid in the sequencer's stage of that rule.

- A track is split when pass one finds at least one qualifying outlier run.
  Tracks split counts one for each such track.
- A segment is dropped in pass one when it holds one or two inliers before
  the drop rule, which empties it. Segment B is empty, and is never counted,
  when no run qualifies.
- A segment is dropped in pass two when it leaves pass one with inliers and
  keeps fewer than three members after the second gate, so that it gives no
  record. This includes a segment whose every member fails the second gate.

Both segments of a track can be dropped in the same pass, so segments
dropped can rise by two for one track. For every valid track, the segments
that hold at least one inlier after the first gate are the records produced
plus the segments dropped. With ``SPLIT = 0`` no run qualifies, so tracks
split stays at zero and every segment that is dropped is segment A.

Both counters are cleared by ``rst_n`` and wrap at 16 bits. ``presetn``
clears the APB side's copy only, so ``SEGMENTS`` reads zero after
``presetn`` until the next handshake brings the core values, as ``STATUS``
and ``COUNTS`` do. After ``rst_n`` alone, the first read that the handshake
updates after the core reset gives the counts of the tracks since then.

6.2 APB transfers
-----------------

``apb_pready`` is high in every access phase outside reset, so every transfer
takes two ``pclk`` cycles. A write to a read-only register or an access to an
address outside the map completes with ``apb_pslverr`` high, and changes
nothing. ``apb_prdata`` is zero outside the access phase of a read, and
for errors. ``apb_pslverr`` is low outside an access phase. Until
``apb_reset`` acts, both can show the response to a setup phase that
``presetn`` cut short.

6.3 Configuration and status handshake
--------------------------------------

The APB side sends its whole register set (``THRESH``, ``MIN_DEPTH``,
``SPLIT``) to the core by a four-phase request and acknowledge handshake,
over and over, without waiting for a write. The core takes each transfer at
once into a shadow copy, and in the same cycle it loads its status and
counters into a holding register that the APB side reads when it sees the
acknowledge. The shadow becomes the working configuration at the next window
start. A round trip takes six ``pclk`` cycles, and a write is in the core's
shadow copy within seven ``pclk`` cycles after its access phase.

The data registers of the handshake have no reset, and each side changes its
data only while the other side cannot be sampling it. A reset of either side
at any point of a transfer leaves the handshake to complete or restart by
itself.
