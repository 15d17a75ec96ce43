======================================
Run 23: the release 1.1 ECO on the top
======================================

Release 1.1 adds a FREEZE register to each lane and sets the revision in ID
to 0x02 (the plan's "Release 1.1"). The change was made as an ECO on run 22's
routed top, with run 18's tile unchanged. The RTL patch touches
``top_lane`` (the register, the OR into ``cfg_freeze`` and the read
multiplexer), ``rxdsp_top`` (the tile's ``cfg_freeze`` connection) and
``top_ahb`` (ID).

Patch
=====

The patched top synthesizes to 23,898 cells against 1.0's 23,564, with 80
more registers. A structural comparison alone found 2,544 endpoints whose
cones differ, because synthesis maps unchanged logic differently once its
input changes. Random patterns then split the endpoints whose value differs
from those that may be equal, and the solver proved 2,650 cones and nets
equal and found 109 different. Random patterns alone had missed the read
multiplexer bits 2 to 4 and both ID bits, since an access to the new offset
or to ID is rarer than one in 8,192 patterns, so every candidate that the
patterns cannot separate goes to the solver.

.. list-table::
   :header-rows: 1

   * - Endpoints rewired
     - Count
   * - ``cfg_freeze[4:0]`` pins of the 16 tiles
     - 80
   * - ``response_data[4:0]`` of the 16 lane bus stages (read multiplexer)
     - 80
   * - ``ahb_hrdata[1:0]`` (ID)
     - 2
   * - new FREEZE registers
     - 80

The patch copied 900 cells of the changed cones and reused 1,858 nets of the
1.0 database (919 by name, 939 through their driver's pin, and 6 port
buffers). The 597 cells of the old cones that then drove nothing were
removed.

Layout
======

New cells were placed at the mean of their neighbours and legalized with
every start cell locked. The north band is 80% full, so 222 of them moved up
to 23.7 um to find room. Each lane's five flops went into the chain after the
nearest flop of the lane, on the clock net of the nearest register of the
lane's gated tree. The changed nets (2,695) were routed again in an
incremental session, with 0 violations after 5 passes.

Repair held every start cell and every net that meets no new cell. It sized
72 new cells and put 271 buffers on new nets into or over the tiles, which
the router's repair gives sharper edges. One hold round on extracted wires
put 9 buffers ahead of register pins under the 12 ps margin, and a second
found none. Fill was placed again.

.. list-table::
   :header-rows: 1

   * - Cells
     - ECO stage
     - Sign-off (frozen check)
     - Bound in the plan
   * - added
     - 1,260 (80 flops, 900 cone cells, 271 repair buffers, 9 hold buffers)
     - 1,260
     - 1,400
   * - removed
     - 597
     - 597
     - 700
   * - resized
     - 0
     - 0
     - 0
   * - moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 2,695 in the patch, more in repair and hold
     - 3,812
     - no bound

Verification
============

The testbench patch adds the test ``+test=lane_freeze`` to the top
testbench and sets the expected ID to 0x52584402. The test drives the same
symbols in every lane, so that every accumulator steps one way at each
update, and reads the accumulators through COEF after each adaptation
window. It checks the reset value and read-back of every lane's FREEZE, the
lane decode with a different value in each lane, writes to the offsets
beside it, one lane holding each of W, O, F, H and T while the other
fifteen adapt, every lane holding a different group, the OR with ADAPT's
freeze in both directions, coefficient writes to held tiles, a core reset
and a fabric reset in mid-traffic with FREEZE set, accesses from the first
cycle after each reset, standby with FREEZE set, a fabric reset in each
cycle of a FREEZE write, and ID.

The patched testbench was run once on the 1.0 RTL, where it failed with 417
errors. Every check that depends on the new register or the new ID failed
there:

.. list-table::
   :header-rows: 1

   * - Check
     - Errors on the 1.0 RTL
   * - ID reads 0x52584402
     - 3
   * - FREEZE read-back, all ones and a different value in each lane
     - 32
   * - FREEZE unchanged by writes to the offsets beside it
     - 18
   * - one lane holding each of W, O, F, H and T in turn
     - 39, in each group
   * - every lane holding one group, five rotations
     - 98
   * - OR with ADAPT's freeze, both directions
     - 9
   * - coefficient writes to held tiles
     - 22
   * - core reset in mid-traffic with FREEZE set
     - 53
   * - accesses from the first cycle after a core reset
     - 12
   * - standby with FREEZE set
     - 32
   * - fabric reset in mid-traffic with FREEZE set
     - 48
   * - fabric reset in each cycle of a FREEZE write
     - 33
   * - accesses in the first cycles after a fabric reset
     - 18

Three checks expect FREEZE to read 0: its reset value, its value after a
write of 0, and its value after a core reset. The 1.0 RTL answers an
unmapped lane offset with 0, so these cannot fail there. Each was instead
run once on a copy of the patched RTL with a planted fault. With FREEZE
reset to 0x1F, the reset value and the after-reset checks failed in all 16
lanes. With a write that ORs into FREEZE instead of loading it, the check
after a write of 0 failed in all 16 lanes. The reads of DESKEW, PRBS_CTRL,
ADAPT and the unmapped offsets beside FREEZE check 1.0 behaviour, and pass
on both.

The sign-off command's mutant run on the patched RTL drew 51 mutants, three
of them in the new logic, and the testbench caught all three (the decode of
the FREEZE offset stuck at 1, the FREEZE write enable inverted, and ADAPT's
freeze inverted in the OR). Four survive, of the same four kinds as in 1.0,
and each changes only the clock activity of a lane's bus stage, which no
check at the ports can see: two forward a request past its lane, one
inverts the test enable of a bus activity gate, and one sets a lane's tile
access flag in every cycle.

Sign-off
========

The whole run of the ECO configuration with ``--record`` passed 27 checks,
frozen, equivalence, the testbench, netlist simulation, coverage and mutants
included. Power, IR drop and levels failed in it because they read the
tile's sign-off report, which this build had not yet written. After the
tile's own run (SIGNOFF PASS, every figure within its record), a run of
those three checks alone passed each of them. ``make signoff`` runs the tile
first for this reason.

.. code-block:: text

    PASS  bench        15 of 15 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  frozen       7 of 7 items passed, 287 s
            note: placement: frozen.except allows 597 changes
            note: clock_tree: frozen.except allows 80 changes
    PASS  gatesim      22 of 22 items passed, 415 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  mutants      3 of 3 items passed, 538 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: synth_cells=23898 cell_area_um2=5333.6 setup_slack_ns=0.017494 hold_slack_ns=0.009494

    PASS  power        4 of 4 items passed, 390 s
    PASS  ir           2 of 2 items passed, 792 s
            drop/VDD  1.5716 % (at most 2), 11 mV at lane[13].u_tile
            drop/VSS  1.5803 % (at most 2), 11.1 mV at lane[1].u_tile
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=244.16

The release run in the clean-checkout ``make signoff`` of commit 69508df,
where the tile's run comes first, passed all 31 checks with the same
figures (``signoff_rxdsp_top_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0 (run 22)
     - 1.1 (run 23)
   * - setup, func, SS
     - +19.7 ps
     - +17.5 ps
   * - setup, func, FF
     - +84.0 ps
     - +84.0 ps
   * - hold, func, SS
     - +35.0 ps
     - +35.0 ps
   * - hold, func, FF
     - +9.8 ps
     - +9.5 ps
   * - port register skew
     - 20.0 ps
     - 22.3 ps
   * - placed cells
     - 39,448
     - 40,111
   * - cell area
     - 5,253.4 um2
     - 5,333.6 um2
   * - wire length
     - 214,706 um
     - 236,668 um
   * - power, workload, TT
     - 244.0 mW
     - 244.2 mW
   * - static IR drop, worst rail
     - 1.58%
     - 1.58%

The worst setup path of the sign-off's report is ``link_standby_req`` into
``u_standby.standby_ack`` (+17.5 ps at SS), the same path as the flat
timing's. An earlier version of this record named lane 4's bus stage read
path (``request`` to ``response_data``) instead, which still has +41.0 ps
of slack with ``clk_core`` at 800 ps (timing_800ps.rst). Run 22's sign-off
report is not kept in the repository, so its worst path was not read
again. Flat timing of the changed top
with its tiles gives +5.0 ps of setup at SS on ``link_standby_req`` (1.0:
+5.4 ps), +10.9 ps of hold at FF (1.0: +10.4 ps), and +455.1 ps of DFE loop
slack in every tile, as before.

The scan shift check traced and shifted every chain of the changed top: the
chains grew by 10, 15, 5, 30, 15, 5, 0 and 0 flops, 80 in all, and chains 1,
2, 4 and 5 changed polarity. The four-state reset check of the patched RTL
passed.

.. image:: ../doc/images/rxdsp_top_1_1.png

The changed top as routed.

.. image:: ../doc/images/rxdsp_top_1_1_changes.png

Cells added by the ECO are drawn in red and cells removed in blue, each grown
by 0.6 um so that it shows, over the sixteen tiles in grey.
