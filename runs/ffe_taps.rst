==========================
FFE tap count (run 01)
==========================

The requirements let the architects choose 2 to 4 FFE taps once trial
synthesis gives the area, and the plan sets the count to bring the tile
nearest 24,000 cells. We synthesized the tile at the slow corner with LVT
cells at each setting.

.. list-table::
   :header-rows: 1

   * - FFE_TAPS
     - Cells
     - Registers
     - Area (um2)
   * - 2
     - 14,303
     - 2,276
     - 1,868
   * - 3
     - 16,223
     - 2,546
     - 2,146
   * - 4
     - 18,764
     - 2,816
     - 2,459

Each tap costs about 2,250 cells. With 4 taps the tile is nearest the
estimate but still about 5,200 cells short of it, so we set ``FFE_TAPS`` to 4
and leave the function as the requirements state it. The plan's outline
estimate of 66 x 86 um assumed 24,000 cells, and the tile outline follows
from the measured area instead (run 05).

Synthesis met 889 ps in its own estimate with 1 to 5 ps to spare at every
setting, since it trades spare time for area. The DFE loop arrived at 390 ps
with 4 taps, 449 ps of slack.
