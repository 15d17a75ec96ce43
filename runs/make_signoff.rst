========================================================
make signoff from a clean checkout of release 1.1 (v1.1)
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 69508df (tagged ``v1.1``), with an empty build folder,
on this machine. It built release 1.0's tile and top from their sources to
GDS, then the ECO: the patched copy of the sources, the patched top's
synthesis and the ECO stage on 1.0's routed top. It ran the sign-off
command's whole run with the release bars on the tile, the 1.0 top and the
changed top, in that order, then the project's own checks on both tops side
by side, gathered release 1.1's hand-off and published the reports. The
final DEFs and GDS files were byte-identical to those of runs 18, 22 and 23
in the working build, and each release run's record check found every
figure within its tolerance of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off, ``rxdsp_tile``, ``--release``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - Sign-off, ``rxdsp_top`` (release 1.0), ``--release``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - Sign-off, ``rxdsp_top_eco`` (release 1.1), ``--release``
     - SIGNOFF PASS: 31 passed, frozen 7 of 7 and goals 6 of 6 among them; not applicable: antenna, rebuilt, faults
   * - Scan shift
     - SCAN SHIFT PASS on both tops (changed top: chains of 6,505 to 6,550 flops, fabric chain 88)
   * - Four-state reset
     - XSTATE PASS on both tops
   * - Flat timing
     - FLAT TIMING PASS on both tops: changed top setup +5.0 ps (func, SS), hold +10.9 ps (func, FF); 1.0 top +5.4 ps and +10.4 ps; DFE loop +455.1 ps in every tile of both
   * - Level report
     - LEVEL REPORT PASS on both tops: changed top SLVT 1.68%, link output registers within 16.9 ps of their mean at SS, tiles' registers 11.7 ps after the top's at SS
   * - Idle power
     - IDLE POWER PASS on both tops: changed top 8.301 mW against 182.067 mW at TT, 4.56%; 1.0 top 8.294 mW against 181.888 mW, 4.56%
   * - Reports
     - the changed top's ``dfe_loop_slack.txt`` and ``idle_power_ratio.txt`` in ``runs/reports``, the 1.0 top's in ``runs/reports/release_1_0``
   * - Hand-off
     - 24 files and the manifest in ``build/handoff``, for release 1.1 (the tile and the changed top)

The sign-off figures of the release runs:

::

   rxdsp_tile:    setup_slack_ns=0.015596 hold_slack_ns=0.0183 die_area_um2=5211 synth_cells=20138 power_mw=14.133
   rxdsp_top:     setup_slack_ns=0.019743 hold_slack_ns=0.009784 die_area_um2=1.1134e+05 synth_cells=23564
                  power_mw=244.01 bench_bits_per_cycle=192
   rxdsp_top_eco: setup_slack_ns=0.017494 hold_slack_ns=0.009494 die_area_um2=1.1134e+05 synth_cells=23898
                  power_mw=244.16 bench_bits_per_cycle=192

The whole command took 2 hours 19 minutes of wall time and ended with exit
status 0, with at most 12.2 GB resident in one process. Nothing in it was
skipped or waived. The builds of all three layouts took about 6 minutes,
the three sign-off runs 59 (tile 8, 1.0 top 24, changed top 27), and the
own checks of both tops 74, most of it in the two idle power checks'
netlist simulations (21 minutes) and power sessions (28 minutes), which ran
side by side.

CI (``.ci/run`` with an empty HOME and no other environment than PATH)
passed on a clean clone of the same commit in 12 minutes 7 seconds, while
this run was in its first stages.

Release 1.0
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 4d8b39e (tagged ``v1.0``), with an empty build folder,
on this machine. It built both levels from their sources to GDS, ran the
sign-off command's whole run with the release bars on the tile and then on
the top, ran the project's own checks, published the two reports and
gathered the hand-off views. The final DEFs and GDS files were
byte-identical to those of runs 18 and 22 in the working build, and the
release runs' record check found every figure within its tolerance of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Sign-off, ``rxdsp_tile``, ``--release``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - Sign-off, ``rxdsp_top``, ``--release``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - Scan shift
     - SCAN SHIFT PASS: every chain's measured length equals its traced count (tile 356 or 357, top 6,502 to 6,521, fabric chain 88)
   * - Four-state reset
     - XSTATE PASS
   * - Flat timing
     - FLAT TIMING PASS: setup +5.4 ps (func, SS), hold +10.4 ps (func, FF); DFE loop +455.1 ps in every tile
   * - Level report
     - LEVEL REPORT PASS: SLVT 12.20% tile, 1.68% top; link output registers within 16.1 ps of their mean at SS; tiles' registers 12.2 ps after the top's at SS, 8.2 ps at FF
   * - Idle power
     - IDLE POWER PASS: 181.9 mW at full load and 8.29 mW in standby at TT, 4.56% against 15%
   * - Reports
     - ``runs/reports/dfe_loop_slack.txt`` and ``runs/reports/idle_power_ratio.txt`` written
   * - Hand-off
     - 24 files and the manifest in ``build/handoff``

The sign-off figures of the release runs:

::

   rxdsp_tile: setup_slack_ns=0.015596 hold_slack_ns=0.0183 die_area_um2=5211 synth_cells=20138 power_mw=14.133
   rxdsp_top:  setup_slack_ns=0.019743 hold_slack_ns=0.009784 die_area_um2=1.1134e+05 synth_cells=23564
               power_mw=244.01 bench_bits_per_cycle=192

The idle power report from the same run:

::

   window     corner  clock network (mW)  registers (mW)  logic (mW)  leakage (mW)  total (mW)  clock share
   full load  TT                  25.322          88.044      67.971         0.575     181.888        13.9%
   standby    TT                   1.434           0.797       5.330         0.734       8.294        17.3%

The whole command took 1 hour 53 minutes of wall time and ended with exit
status 0, with at most 10.8 GB resident in one process. Nothing in it was
skipped or waived. The idle power check took about 55 minutes of that, most
of it in the netlist simulation of the workload (18.5 minutes) and the
full-load power session (31 minutes).

The manifest states that the working tree had uncommitted changes when the
hand-off was gathered. They were the two report texts that the same command
had just copied into ``runs/reports``, which no built file reads. A later
commit gathers the hand-off before it publishes the reports.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 10 minutes 21 seconds, while this run was in its first stages.

Earlier clean run of release 1.0
--------------------------------

Before the fabric reset change, ``make signoff THREADS=8`` from a clean
checkout of commit 3477d85 (runs 18 and 21, without the release bars and
without the die-area goals) passed every step in 105 minutes and rebuilt
byte-identical DEFs.
