========================================
Placement of both levels (runs 02 to 06)
========================================

Run 02: tile at 3 taps
======================

The tile placed at 60% utilization met 889 ps at SS with +14.3 ps. The worst
path was the FFE tap sum with saturation, 21 cells deep, from
``u_ffe.ffe_product`` to ``u_ffe.ffe_out``. The DFE loop had 338 ps of slack.

Runs 03 and 04: top
===================

The first top placement missed by 291 ps on 194 endpoints:

::

   u_standby.lane_enable[13] -> lane[13].u_lane.fill[5]   slack -291.5 ps
   3 gates of logic and about 20 BUFx2 repeaters over 530 um

Two causes stood out. The flow ran only slew and load repair at placement, so
the long enable wires got chains of small buffers at about 60 ps each. The
scan output ports also had a functional budget that a falling-edge lockup
latch could not meet, which led synthesis to relax the whole core clock (the
top came out 99% RVT).

We added timing repair at placement and gave the scan ports a functional
budget that the chain's last latch can meet. The first repair then went wrong
(-747 ps) because the repair's new buffers joined the fence of their driver,
and legalization carried one 300 um back into the central fence. Each cell is
now assigned to the fence in which it stands before legalization, and the top
three rows of the north band are left free of fences for repeaters and port
buffers. Run 04 met +74.6 ps with TNS 0. The lane enables had at least
+226 ps, so no register stage was added to them.

Runs 05 and 06: 4 taps
======================

With ``FFE_TAPS`` at 4, the tile outline grew to 63.072 x 82.620 um and placed
at 62% with +12.0 ps. The cell mix was 18.8% LVT, 63.7% RVT and 17.5% SLVT.
The DFE loop's placed slack at SS, from the decision register of symbol 3
through four selects back to it:

.. list-table::
   :header-rows: 1

   * - Subchannel
     - Slack (ps)
   * - 0
     - 340.2
   * - 1
     - 383.2
   * - 2
     - 471.6

The top strip came to 1,148.688 x 96.930 um (11.85:1) with 8.208 um channels,
and placed with +2.1 ps, TNS 0. Its cell mix was 5.0% LVT, 94.1% RVT and
0.9% SLVT. Both levels pass the floorplan and scan check
(``scripts/check_floorplan.py``) on their placed DEF.

Not run: clock tree, routing, hold repair, and the sign-off on a routed
layout.
