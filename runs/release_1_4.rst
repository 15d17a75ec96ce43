===========
Release 1.4
===========

Release 1.4 is commit 8fba5c4, tagged ``v1.4``: release 1.3's top changed
in metal alone, with HOLD in every lane's PRBS_CTRL and the revision byte at
0x03, on run 33's tile. Later commits on main add records and documents
only. It was released by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout, which rebuilt every
release's layouts byte-identical to their released SHA-256, gave SIGNOFF
PASS at both levels of release 1.4 and passed every own check. The first
such run, of commit 54ea222, stopped at the top's sign-off on its record
check, as below.

The first release run
=====================

The clean-checkout run of commit 54ea222 started at 21:14 and ended after
40 minutes with exit status 2. It rebuilt the layouts of all releases in
12 minutes, and all eight final DEFs were identical to the released list
(``LAYOUTS PASS``), the 1.4 top's ``f20b5607...`` among them. The 1.3 tile
gave SIGNOFF PASS with the release bars. The 1.4 top passed 30 checks and
failed one:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxdsp_top_1_4: run once with --record, and commit it
   SIGNOFF FAIL rxdsp_top_1_4 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record of the new configuration had not been made. ``signoff run
signoff/rxdsp_top_1_4.toml --record`` was run once in that run's clone,
with the testbench patch of commit c54636a, which holds every lane while
errors are counted, and its rows were committed. The testbench change came
after that run's commit, so the first run's bench is not the released one.

The release run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 8fba5c4 with an empty build folder, on this machine.
It started at 22:18 and ended after 94 minutes 48 seconds with exit status 0
and nothing on its error output. Nothing in it was skipped or waived.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of releases 1.0 to 1.4
     - built in 10 minutes; all eight final DEFs identical to the released
       list (``LAYOUTS PASS``): tile ``c7dac1c0...``, 1.0 top
       ``709ec5b7...``, 1.1 top ``7b1d3007...``, grade tile ``b99a99b5...``,
       grade top ``901198f7...``, 1.3 tile ``9642e19e...``, 1.3 top
       ``c65107d1...``, 1.4 top ``f20b5607...``
   * - Sign-off, ``rxdsp_tile_1_3``, ``--release``
     - SIGNOFF PASS: 28 passed, setup +0.80 ps, hold +1.46 ps, 16.0 mW, in
       6 minutes (excerpt in ``signoff_rxdsp_tile_1_4.rst``)
   * - Sign-off, ``rxdsp_top_1_4``, ``--release``
     - SIGNOFF PASS: 31 passed, setup +25.5 ps, hold +9.9 ps, 276.7 mW,
       goals 7 of 7 (no cell added, removed, resized or moved), every frozen
       item with 0 changes, 310 nets rerouted, the record check passed; the
       four surviving bus-stage mutants, as before; 18 minutes (excerpt in
       ``signoff_rxdsp_top_1_4.rst``)
   * - 1.4's synthesis against 1.4's RTL
     - EQUIVALENT
   * - Spare check with the change list
     - SPARE CHECK PASS: revision 0x03 from 8 tie pairs, 103 of 720 spares
       used and the rest held, the change list equal to the spares that the
       layout takes
   * - Rerouted nets
     - REROUTED NETS PASS: 305 listed nets changed, and six more with new
       wires and the same connections, moved by the router
   * - Scan shift and four-state reset
     - SCAN SHIFT PASS, XSTATE PASS
   * - Flat timing
     - FLAT TIMING PASS: setup +13.4 ps at SS, hold +9.9 ps at FF; DFE loop
       +311.7 ps in every tile; the changed paths +25.5 ps of setup and
       +24.2 ps of hold; the ADC capture registers +60.5 ps of setup and
       +21.0 ps of hold
   * - Level report
     - LEVEL REPORT PASS: SLVT 14.00% in the tile, 3.81% at the top; link
       output registers within 18.2 ps (SS), 14.9 ps (TT) and 12.9 ps (FF)
       of their mean
   * - Idle power
     - IDLE POWER PASS: 8.957 mW in standby against 206.441 mW at full
       load at TT, 4.34%
   * - Hand-off of release 1.4
     - 28 files and the manifest, gathered on a clean tree: both levels'
       views, netlists, SPEF, GDS and databases, the top's spare list with
       the used spares marked, and the change list (spares used, moved
       loads, rerouted nets)
   * - Reports
     - the DFE loop, changed-path and idle power reports of release 1.4
       published in ``runs/reports/release_1_4``

CI
==

CI (``.ci/run`` with an empty HOME and no other environment than PATH)
passed on a clean clone of commit 54ea222 in 16 minutes 26 seconds, beside
the first release run, and on a clean clone of commit d400d4b, which adds
the record rows and documents, in 17 minutes 54 seconds, beside the second.
Its time rose from 14 minutes 10 seconds with release 1.4's lock, design and
testbench checks, on a machine shared with the release runs.

Sign-off figures
================

::

   rxdsp_tile_1_3: setup_slack_ns=0.000801 hold_slack_ns=0.001463 die_area_um2=5211 synth_cells=20372
                   power_mw=16.035 period_ns=0.8 bench_latency_cycles=8
   rxdsp_top_1_4:  setup_slack_ns=0.025489 hold_slack_ns=0.009944 die_area_um2=1.1134e+05 synth_cells=24102
                   power_mw=276.68 period_ns=0.8 bench_bits_per_cycle=192
                   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=310

Nothing stands in ``signoff/pending`` or in the lock's ``tb/pending`` rows
for release 1.4. What stays open is listed in the README: the router moved
six neighbouring nets, the count gate's cost was underestimated on lane 10,
and the testbench checks HOLD's edge within bounds.

The run's time, from the files' dates in its build folder: layouts of every
release, 10 minutes; the tile's sign-off, 6; the top's, 18; the
equivalence and the own checks, 60 (the idle power check 40 of them); the
hand-off and the reports, 1.

make signoff-all after release 1.4 (unfinished)
===============================================

``make signoff-all THREADS=8 SIGNOFF_FLAGS=--release`` was started in a
fresh clone of commit 3c56c4d (documents only after release 1.4) with an
empty build folder at 09:56 on 2026-12-23. It was the first run of the
target in its current form. The session ended before the run did, so it
gave no verdict. Up to 14:36 it had passed every step that it reached and
printed no failure:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of releases 1.0 to 1.4
     - all eight final DEFs identical to the released list
       (``LAYOUTS PASS``)
   * - Sign-off of releases 1.0, 1.1 and 1.2, ``--release``
     - SIGNOFF PASS on all five: ``rxdsp_tile`` 28 passed (setup
       +15.6 ps, hold +18.3 ps), ``rxdsp_top`` 30 (+19.7 ps, +9.8 ps),
       ``rxdsp_top_eco`` 31 (+17.5 ps, +9.5 ps), ``rxdsp_tile_1250`` 28
       (+1.07 ps, +0.58 ps), ``rxdsp_top_1250`` 30 (+24.2 ps, +11.2 ps);
       10:30 to 12:25
   * - The grade's top against release 1.1's RTL
     - EQUIVALENT
   * - Own checks of releases 1.0 and 1.1
     - scan shift, four-state reset, flat timing, level report and idle
       power PASS for both (idle power 4.56% and 4.56%)
   * - Own checks of release 1.2
     - scan shift, four-state reset, flat timing and level report PASS;
       idle power still running at 14:36
   * - Hand-offs of 1.1 and 1.2, ``signoff-1-3``, ``signoff-1-4`` and the
       publishing of reports
     - not reached

The steps not reached ran in the release runs of 1.3 and 1.4 above, but
not in this target's order with ``PUBLISH_LATER``, so a complete run of
``make signoff-all`` in its current form is still open.
