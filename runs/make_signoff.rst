=====================================================
make signoff from a clean checkout (runs 18 and 21)
=====================================================

``make signoff THREADS=8`` ran as one command in a fresh clone of commit
3477d85, with an empty build folder, on this machine. It built both levels
from their sources to GDS, ran the sign-off command's whole run on the tile
and then on the top, and then the project's own checks. The final DEFs that
it built were byte-identical to those of runs 18 and 21 in the working
build, and the sign-off's record check found every figure equal to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off, ``rxdsp_tile``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - Sign-off, ``rxdsp_top``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - Scan shift
     - SCAN SHIFT PASS: every chain's measured length equals its traced count (tile 356 or 357, top 6,502 to 6,522, fabric chain 90)
   * - Four-state reset
     - XSTATE PASS
   * - Flat timing
     - FLAT TIMING PASS: setup +11.8 ps (func, SS), hold +10.2 ps (func, FF); DFE loop +455.1 ps in every tile
   * - Level report
     - LEVEL REPORT PASS: SLVT 12.20% tile, 3.87% top; link output registers within 13.2 ps of their mean at SS
   * - Idle power
     - IDLE POWER PASS: 182.2 mW at full load and 8.53 mW in standby at TT, 4.68% against 15%

The whole command took 105 minutes and ended with exit status 0. Nothing in it was skipped or waived.
Later commits change documents and add the top's own views (``make
top-views``), which ``make signoff`` does not build.
