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
