====
Runs
====

Each row is one run of the flow. Slack is setup at SS (0.63 V, 100 C) with
5% OCV and 27 ps uncertainty, from the flow's own timer at the stage named,
with ideal clocks before the clock tree. Hold, overflow and DRC are judged
only once the level is routed. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - tile
     - synthesis, FFE_TAPS 2, 3, 4
     - met in synthesis
     - 0
     - not run
     - not routed
     - not routed
     - 14,303 / 16,223 / 18,764
     - 1,868 / 2,146 / 2,459
     - ffe_taps.rst
   * - 02
     - tile
     - placement, FFE_TAPS 3
     - +14.3
     - 0
     - not run
     - not routed
     - not routed
     - 17,543
     - 2,633
     - placement.rst
   * - 03
     - top
     - placement, repair_design only
     - -291.5
     - -6,798
     - not run
     - not routed
     - not routed
     - 28,368
     - 3,864
     - placement.rst
   * - 04
     - top
     - placement, timing repair and fence fix
     - +74.6
     - 0
     - not run
     - not routed
     - not routed
     - 30,952
     - not recorded
     - placement.rst
   * - 05
     - tile
     - placement, FFE_TAPS 4
     - +12.0
     - 0
     - not run
     - not routed
     - not routed
     - 21,205
     - 3,108
     - placement.rst
   * - 06
     - top
     - placement, on run 05's tile
     - +2.1
     - 0
     - not run
     - not routed
     - not routed
     - 31,710
     - 4,618
     - placement.rst
   * - 07
     - tile
     - GDS, M1 rails only
     - +18.6
     - 0
     - +4.5
     - 0
     - 54 (V1.S.3 in the deck)
     - 21,632
     - 3,172
     - backend.rst
   * - 08
     - tile
     - GDS, M1 and M2 rails
     - +27.0
     - 0
     - +10.0
     - 0
     - 0
     - 22,132
     - 3,211
     - backend.rst
   * - 09
     - tile
     - GDS, estimates from the extraction rules
     - +14.3 (sign-off)
     - 0
     - +17.7 (sign-off)
     - 0
     - 0
     - about 21,866
     - about 3,176
     - backend.rst
   * - 10
     - tile
     - GDS and routed views, sign-off
     - +13.8 (sign-off)
     - 0
     - +18.6 (sign-off)
     - 0
     - 0
     - 21,874
     - 3,180
     - backend.rst
   * - 11
     - top
     - clock tree, 75 um trunk pieces, stopped
     - -99 (scan_out)
     - not recorded
     - not run
     - not routed
     - not routed
     - not recorded
     - not recorded
     - backend.rst
   * - 12
     - top
     - GDS, 150 um trunk pieces
     - +36.5
     - 0
     - -17.3 (132 ends)
     - 0
     - 0
     - 36,500
     - not recorded
     - backend.rst
   * - 13
     - top
     - GDS, lane padding trimmed on extracted wires
     - +37.7
     - 0
     - +3.6
     - 0
     - 0
     - 36,613
     - not recorded
     - backend.rst
   * - 14
     - top
     - GDS, sign-off slack
     - +8.2 (sign-off)
     - 0
     - -3.3 (sign-off)
     - 0
     - 0
     - about 36,300
     - not recorded
     - backend.rst
   * - 15
     - top
     - GDS, global-route adjustment 0.25
     - +21.1
     - 0
     - +6.0
     - 1
     - 0
     - about 36,300
     - not recorded
     - backend.rst
   * - 16
     - top
     - GDS, sign-off
     - +15.9 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 36,589
     - 5,006
     - backend.rst
   * - 17
     - top
     - GDS, M6 pairs over the tiles' pin middles, sign-off
     - +3.1 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     - not recorded
     - 4,950
     - backend.rst
   * - 18
     - tile
     - GDS, timer on extracted wires, budgets read again, sign-off
     - +15.6 (sign-off)
     - 0
     - +18.3 (sign-off)
     - 0
     - 0
     - 21,841
     - 3,180
     - backend.rst
   * - 19
     - top
     - GDS, tile and lockup branches, sign-off
     - +30.1 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - not recorded
     - 5,266
     - backend.rst
   * - 20
     - top
     - GDS, port buffers given back, sign-off timing
     - +14.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - not recorded
     - not recorded
     - backend.rst
   * - 21
     - top
     - GDS, 2 um M8 and M9 straps, bump feed, sign-off
     - +28.3 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 39,029
     - 5,275
     - backend.rst
   * - 22
     - top
     - GDS, fabric reset without synchronizer, sign-off
     - +19.7 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 39,448
     - 5,253
     - reset_and_balance.rst
   * - 23
     - top
     - ECO on run 22 (lane FREEZE, ID 0x02), GDS, sign-off
     - +17.5 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 40,111
     - 5,334
     - eco_1_1.rst
   * - 24
     - tile
     - synthesis at 800 ps, four ways; two placed
     - +2.2 (placed)
     - 0
     - not run
     - not routed
     - not routed
     - 21,406 synthesized, 22,294 placed
     - 3,212
     - grade_tile.rst
   * - 25
     - tile
     - routed at 800 ps, first scan budgets, sign-off
     - +6.8
     - 0
     - +18.7
     - 0
     - 0
     - 23,104
     - 3,294
     - grade_tile.rst
   * - 26
     - tile
     - routed at 800 ps, budgets from flat timing, density 0.80 (0.70)
     - -4.6 (-6.8)
     - -28.7 (-14.3)
     - -1.4 (-4.6)
     - 0
     - 0
     - 22,146 (22,274)
     - 3,216 (3,218)
     - grade_tile.rst
   * - 27
     - tile
     - run 26 and the scripted ECO stage, GDS, sign-off
     - +0.3
     - 0
     - +0.7
     - 0
     - 0
     - 22,146
     - 3,217
     - grade_tile.rst
   * - 28
     - top
     - routed at 800 ps, release 1.1's RTL, tile of run 25
     - -25.75
     - -199.3
     - +11.07
     - 0
     - 0
     - not recorded
     - not recorded
     - grade_top.rst
   * - 29
     - top
     - routed, sequencer patch, core scan outputs' budget, tile of run 25
     - +24.05
     - 0
     - +10.19
     - 0
     - 0
     - not recorded
     - not recorded
     - grade_top.rst
   * - 30
     - top
     - routed, tile of run 26
     - +33.58
     - 0
     - +11.40
     - 0
     - 0
     - not recorded
     - not recorded
     - grade_top.rst
   * - 31
     - top
     - routed, tile of run 27, GDS, sign-off
     - +23.06
     - 0
     - +11.12
     - 0
     - 0
     - 39,350
     - 5,274
     - grade_top.rst

   * - 32
     - tile
     - release 1.3, first spare mix, routed, sign-off stopped on its netlist
     - +0.01
     - 0
     - +1.81
     - 1 track on 1 edge
     - 0
     - not recorded
     - not recorded
     - spares_1_3.rst
   * - 33
     - tile
     - release 1.3, reviewed spare mix, GDS, sign-off
     - +0.34
     - 0
     - +1.34
     - 1 track on 1 edge
     - 0
     - 22,774
     - 3,290
     - spares_1_3.rst
   * - 34
     - top
     - release 1.3 on run 33's tile, lane clusters at register centroids
     - +32.99
     - 0
     - +11.61
     - not recorded
     - 0
     - not recorded
     - 5,309
     - spares_1_3.rst
   * - 35
     - top
     - as run 34, clusters nearest their farthest register
     - +21.87
     - 0
     - +10.85
     - not recorded
     - 0
     - not recorded
     - 5,396
     - spares_1_3.rst
   * - 36
     - top
     - as run 34, clusters at the centres of the lane fences' halves, GDS,
       sign-off
     - +27.52
     - 0
     - +10.81
     - 2 tracks on 1 edge
     - 0
     - 38,563
     - 5,297
     - spares_1_3.rst
   * - 37
     - top
     - release 1.4: the metal-only stage on run 36's database, GDS, sign-off
     - +25.49
     - 0
     - +9.94
     - none (incremental, 305 nets)
     - 0
     - 38,563
     - 5,297
     - eco_1_4.rst

Other records
=============

Records of runs that time or simulate finished layouts and sources, with no
new layout, so they have no row above:

- ``own_checks.rst``: the project's own checks.
- ``make_signoff.rst``, ``release_1_0.rst`` and ``release_1_1.rst``: the
  clean-checkout sign-off runs and the releases.
- ``bench_periods.rst``: the benches and gate-level runs at core periods of
  0.800 to 0.889 ns, and the tests of design review findings R29 and R30.
- ``timing_800ps.rst``: release 1.1's layouts (runs 18 and 23) timed with
  ``clk_core`` at 800 ps for a faster speed grade (``make grade-timing``),
  with the failing endpoints by class.
- ``grade_standby.rst``: the patch that makes ``link_standby_req`` the last
  select before the standby sequencer's registers for the 800 ps grade,
  proved equal to release 1.1's RTL, with the synthesis timing at 800 ps
  before and after and the top testbench at 800 ps.
- ``tile_budgets_800ps.rst``: the tile's port budgets at 800 ps, measured at
  every tile pin of release 1.1's layouts timed flat.
- ``signoff_rxdsp_tile_1250.rst`` and ``signoff_rxdsp_top_1250.rst``:
  excerpts of the sign-off runs of the speed grade's tile and top.
- ``release_1_2.rst``: release 1.2 (tag ``v1.2``, commit 1481777): its
  clean-checkout release run at 800 ps, with releases 1.0 and 1.1 rebuilt
  beside it, and the earlier run of commit a826f41 that stopped in the own
  checks.
- ``spares_1_3.rst``: release 1.3's builds with spare cells (runs 32 to 36),
  the spare check, and the own checks and equivalence on the working build.
- ``signoff_rxdsp_tile_1_3.rst`` and ``signoff_rxdsp_top_1_3.rst``:
  excerpts of the sign-off runs of release 1.3's tile and top.
- ``release_1_3.rst``: release 1.3 (tag ``v1.3``, commit 7d057a8): its
  clean-checkout release run with releases 1.0 to 1.2 rebuilt beside it,
  the hand-off gathered again on a clean tree, and CI.
- ``release_1_4.rst``: release 1.4's release runs.
- ``interface_corrections.rst``: simulator runs on release 1.4's sources
  behind the corrections to the interface document after release 1.4.
