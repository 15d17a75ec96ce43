=====================================
Release 1.3: spare cells in the build
=====================================

Release 1.3 is release 1.2 built afresh with spare clusters added after
global placement and the revision byte of ID on tie cells (the plan's
section "Spare cells and metal-only changes"). Runs 32 to 36 were built by
make from the working tree on the way to commit 24c9cde, whose scripts give
runs 33 and 36 (final DEFs ``9642e19e...`` for the tile and ``c65107d1...``
for the top, sha256). Each level's synthesis is
release 1.2's (the tile's netlist is the same, 20,372 cells), so the spares
and their effect on placement, the tree and repair are the only change.

Run 32: the tile's first clusters
=================================

The first mix (21 cells a cluster, one AO22) placed and routed at
800 ps with +0.01 ps of setup and +1.81 ps of hold at the flow's final
report. The sign-off stopped on its netlist reader:

::

   ERROR rtl  ... ERROR: Cannot add cell `\spare_adapt0_hold_0' because a signal with the same
              name was already created
   FAIL  parasitics  fail SS: 60 of 24994 loaded nets have no or partial parasitics (unrouted
              or open?): spare_adapt0_hold_0, spare_adapt0_hold_1, ...

Each holding tie and the net it drives had the same name, which Verilog
does not allow. The nets were routed (the DEF holds their wires), and the
parasitics check failed only because the names could not be told apart.
The holding nets are now named ``spare_<cluster>_low_<n>``.

Run 33: the tile with the reviewed mix
======================================

Design review finding R44 added a second AO22 and an AO21 to every cluster,
so that a cluster takes two readable register bits (23 cells, 3.178 um2).
The routed tile met at the flow's final report with +0.34 ps of setup and
+1.34 ps of hold, and the sign-off (``rxdsp_tile_1_3``) gave SIGNOFF PASS with
27 checks passed, setup +0.80 ps at SS and hold +1.46 ps at FF (excerpt in
``signoff_rxdsp_tile_1_3.rst``). The spare check passed:

::

   kind               count  plan  reach um  limit um  set by
   logic                120   120     14.77     20.00  u_ffe.hold[2][0][3]$_DFF_P_
   select               100   100     14.55     20.00  u_ffe.hold[2][0][3]$_DFF_P_
   inverter_buffer       60    60     14.74     20.00  u_ffe.ffe_product[2][2][3][1]$_DFF_P_
   tie                   40    40     14.69     20.00  u_ffe.hold[2][0][3]$_DFF_P_
   flop                  80    80     15.50     20.00  u_ffe.hold[2][0][3]$_DFF_P_
   spare area   63.57 um2 of 3290.11 um2 of cells, 1.93%
   SPARE CHECK PASS

Runs 34 to 36: the top's clusters
=================================

The top was built three times on run 33's tile, with the cluster placement
changed each time. All three routed with no detailed-routing violation and
met timing at the flow's final report. The first two missed the spare
check's reach of 25 um.

- Run 34 put each lane's two clusters at the centroids of the western and
  eastern halves of the lane's registers, counted from global placement.
  The centroids sit where the PRBS checkers crowd, away from the lane's
  ends, and the reach of the spare ties came to 25.54 um and of the spare
  flops to 25.87 um (``lane[2].u_lane.u_bus_stage.response_data[2]``).
- Run 35 put each cluster where the farthest register of its half was
  nearest, from the same global placement. Legalization and repair then
  moved registers to the lanes' corners (``lane[12].u_lane.settings[3]``
  stood 26.08 um from its nearest lane-gated spare flop).
- Run 36 puts the lane clusters at the centres of the halves of each lane's
  fence, which the lane's registers fill, so that no register can be more
  than a quarter of the lane pitch and half the fence's height away, and
  lays each of the top's clusters out in six rows so that it is narrow. The
  central clusters keep run 35's placement. The spare check passed with
  every reach at 22.03 um or less.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane clusters at
     - Setup (ps)
     - Hold (ps)
     - Longest reach (um), kind
     - Spare check
   * - 34
     - centroids of the lane's halves
     - +32.99
     - +11.61
     - 25.87, flop
     - FAIL
   * - 35
     - nearest to the farthest register, at global placement
     - +21.87
     - +10.85
     - 26.08, flop
     - FAIL
   * - 36
     - centres of the fence's halves, six rows
     - +27.52
     - +10.81
     - 22.03, tie
     - PASS

Run 36's spare check:

::

   kind               count  plan  reach um  limit um  set by
   logic                216   216     20.76     25.00  lane[5].u_lane.settings[8]$_SDFF_PP0_
   select               180   180     20.79     25.00  lane[1].u_lane.subchannel[0].u_check.cycle_errors[1]$_SDFF_PP0_
   inverter_buffer      108   108     21.98     25.00  lane[2].u_lane.gate_enable$_DFF_P_
   tie                   72    72     22.03     25.00  lane[3].u_lane.u_deskew.window[4][4]$_DFF_P_
   flop                 144   144     21.82     25.00  lane[1].u_lane.subchannel[0].u_check.cycle_errors[1]$_SDFF_PP0_
     bus_gate            32    32
     clk_core            40    40
     clk_fabric           8     8
     lane_gate           64    64
   spare area   114.42 um2 of 5296.80 um2 of cells, 2.16%
   revision     0x02 from 8 tie pairs, at most 0.27 um apart
   SPARE CHECK PASS

Own checks and equivalence
==========================

On runs 33 and 36, with the working build:

- The 1.3 top's synthesized netlist is equal to release 1.2's RTL
  (``make release-1-3-equivalence``: EQUIVALENT, with ``scan_en`` held at
  0 and the tiles compared at their pins).
- Scan shift through every chain of both placed levels: SCAN SHIFT PASS.
  The core chains hold 6,691 to 6,709 flops and the fabric chain 96 (release
  1.2: 6,512 to 6,532 and 88), the spare flops included.
- Four-state reset check of the 1.3 RTL at 800 ps: XSTATE PASS.
- Flat timing of the top with its sixteen tiles: FLAT TIMING PASS, setup
  +13.4 ps at SS (release 1.2: +3.2 ps), now on a comparator path inside
  the tiles, and hold +9.7 ps at FF (+11.2 ps). Every path, the tiles' ADC
  capture registers included (R34), meets by at least those figures. The
  DFE loop keeps +311.7 ps in every tile (+315.2 ps).
- Level report: LEVEL REPORT PASS, SLVT 14.00% in the tile and 3.81% at
  the top (release 1.2: 12.85% and 3.92%); the link output registers within
  18.2 ps of their mean at SS, 14.9 ps at TT and 13.0 ps at FF (10.7, 9.0
  and 7.6 ps); the tile 65.6% full when routed (64.2%).
- Idle power from the workload at 800 ps: IDLE POWER PASS, 8.955 mW in
  standby against 206.437 mW at full load at TT, 4.34% (release 1.2:
  8.975 mW, 202.940 mW, 4.42%). The standby clock network draws 1.636 mW,
  the spares' free and central flops included.
- Spare check of both routed levels: SPARE CHECK PASS, as above. With a
  plan that asks for revision 0x03 and tie pairs within 0.2 um, the check
  on run 36 failed as it should (``revision 0x02 in the layout, plan
  0x03`` and eight ``ties 0.27 um apart, limit 0.20 um``, exit 1). Its tests
  on the placed tile, with their bad inputs, passed in CI.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
97b5420 in 15 minutes 31 seconds, with the 1.3 configurations and the placed
1.3 tile, while the release run of the same commit built its layouts and
signed off the tile beside it. An earlier CI run of commit 24c9cde passed in
22 minutes 1 second beside the 1.3 top's sign-off, which took most of the
machine.

Probe: a metal-only revision
============================

``make release-1-3-revision-probe`` tries the plan's way of making a fix on
the revision cells of run 36. It moves bit 0 of the revision byte from its
tie-low to the tie-high beside it, destroys that net's wires and routes it
again by incremental global and detailed routing (0 violations, about a
minute), then runs the sign-off's frozen check against run 36's final DEF.
The spare check, given a plan that asks for 0x03, reads ``revision 0x03
from 8 tie pairs`` from the probe's layout.

With ``keep = ["base_layers", "ports", "pins", "pin_order", "outline"]``
and ``layers = ["M1", "M8", "M9"]``, as the plan first said, the check
failed on M1 alone:

::

   FAIL  frozen       7 of 8 items passed, 132 s
           fail layer/M1: 1 changes: u_ahb._091_ (VIA12 new at 539.919 94.077)

The new connection reaches the tie-high's M1 pin through a new V1 via,
which the check counts on M1, so a fix cannot hold M1 in the table. With
``layers = ["M8", "M9"]`` the check passed (``PASS  frozen  7 of 7 items
passed``): every cell and filler stayed in place, and the ports, pins,
outline and supply-only layers are unchanged. The plan now lists only M8
and M9. The probe's layout was not signed off beyond the frozen check, and
no release takes it.
