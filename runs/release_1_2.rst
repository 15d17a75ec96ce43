===========
Release 1.2
===========

Release 1.2 is commit 1481777, tagged ``v1.2``: the 1.25 GHz speed grade of
release 1.1, with run 27's tile and run 31's top, both built afresh at
800 ps. Later commits on main add records and documents only. It was
released by one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean checkout that gave SIGNOFF PASS at every level of releases 1.0, 1.1
and 1.2 and passed the own checks. An earlier such run, of commit a826f41,
stopped in the own checks; it is recorded below.

The release run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 1481777 with an empty build folder, on this machine.
It built the layouts of releases 1.0 (tile and top), 1.1 (the ECO on 1.0's
top) and 1.2 (the grade's tile and top) from their sources, ran the sign-off
command's whole run with the release bars on all five, proved the grade's
top equal to release 1.1's RTL, ran the own checks of releases 1.0 and 1.1
side by side and then the grade's, gathered the hand-offs of releases 1.1
and 1.2 and published the reports. It started at 23:04 and ended after 179
minutes 38 seconds with exit status 0. Nothing in it was skipped or waived.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of releases 1.0, 1.1 and 1.2
     - built in 7 minutes; all five final DEFs byte-identical to the working
       build's and to those of the run of a826f41: tile ``c7dac1c0...``
       (run 18), 1.0 top ``709ec5b7...`` (run 22), 1.1 top ``7b1d3007...``
       (run 23), grade tile ``b99a99b5...`` (run 27), grade top
       ``901198f7...`` (run 31)
   * - Sign-off, ``rxdsp_tile``, ``--release``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
   * - Sign-off, ``rxdsp_top`` (release 1.0), ``--release``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
   * - Sign-off, ``rxdsp_top_eco`` (release 1.1), ``--release``
     - SIGNOFF PASS: 31 passed, frozen and goals among them; not
       applicable: antenna, rebuilt, faults
   * - Sign-off, ``rxdsp_tile_1250``, ``--release``
     - SIGNOFF PASS: 28 passed, setup +1.07 ps, hold +0.58 ps, period goal
       0.8 ns (excerpt in ``signoff_rxdsp_tile_1250.rst``)
   * - Sign-off, ``rxdsp_top_1250``, ``--release``
     - SIGNOFF PASS: 30 passed, setup +24.2 ps, hold +11.2 ps, goals 3 of 3
       (excerpt in ``signoff_rxdsp_top_1250.rst``)
   * - The grade's top against release 1.1's RTL (``make grade-equivalence``)
     - equivalent
   * - Releases 1.0 and 1.1: scan shift, four-state reset, flat timing,
       level report, idle power
     - PASS each on both tops, with the figures of their releases: flat
       timing of 1.1 +5.0 ps setup and +10.9 ps hold, DFE loop +455.1 ps;
       idle power 8.301 mW against 182.067 mW (1.1) and 8.294 mW against
       181.888 mW (1.0), 4.56% each
   * - Grade, scan shift and four-state reset
     - SCAN SHIFT PASS, XSTATE PASS
   * - Grade, flat timing
     - FLAT TIMING PASS: setup +3.2 ps at SS (``link_standby_req`` into the
       standby sequencer), hold +11.2 ps at FF; shift mode +2.396 ns and
       +12.0 ps; DFE loop +315.2 ps in every tile
   * - Grade, level report
     - LEVEL REPORT PASS: SLVT 12.85% in the tile, 3.92% at the top; link
       output registers within 10.7 ps of their mean at SS
   * - Grade, idle power
     - IDLE POWER PASS: 8.975 mW in standby against 202.940 mW at full load
       at TT, 4.42%
   * - Hand-offs
     - release 1.1 (``make handoff``) and release 1.2 (``make
       handoff-1-2``): 24 files and the manifest each, gathered at commit
       1481777 with no uncommitted change
   * - Reports
     - the DFE loop and idle power reports of releases 1.0, 1.1 and 1.2
       published in ``runs/reports``, ``runs/reports/release_1_0`` and
       ``runs/reports/release_1_2``; their figures are unchanged, and only
       the commit in their first line moved to 1481777

The run's time, from the files' dates in its build folder: layouts 7
minutes, the five sign-off runs 59 (tile 6, 1.0 top 15, 1.1 top 16, grade
tile 6, grade top 15), releases 1.0's and 1.1's own checks 59, the grade's
54 (most of it the idle power check's netlist simulation, 16.5 minutes, and
its power sessions), the hand-offs 2.

CI (``.ci/run`` with an empty HOME and no other environment than PATH)
passed on a clean clone of commit 1481777 in 11 minutes 2 seconds, while
this run built its layouts and signed off the tile.

The sign-off figures of the grade's release runs:

::

   rxdsp_tile_1250: setup_slack_ns=0.001074 hold_slack_ns=0.000576 die_area_um2=5211 synth_cells=20372
                    power_mw=15.803 period_ns=0.8
   rxdsp_top_1250:  setup_slack_ns=0.024154 hold_slack_ns=0.011228 die_area_um2=1.1134e+05 synth_cells=23892
                    power_mw=272.91 period_ns=0.8 bench_bits_per_cycle=192

Nothing stands in ``signoff/pending`` or in the lock's ``tb/pending`` rows
for the grade: no check fails on it. The weaknesses that the README lists
stay true of this release.

The first release run (a826f41)
===============================

The first clean-checkout run, of commit a826f41, did not release the
grade: every sign-off run passed with the release bars and every layout was
rebuilt byte-identical, but the run stopped in the own checks, for want of
memory and then of disk. Commit a826f41 is not tagged.

What was run
------------

The command ran in a fresh clone of commit a826f41 with an empty build
folder, started at 20:06 and ended after 102 minutes with exit status 2.
CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 14 minutes 9 seconds while the layouts were built, and on commit
200fcde, which holds this record's fixes, in 10 minutes 22 seconds on an
idle machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of releases 1.0, 1.1 and 1.2
     - all five final DEFs byte-identical to the working build's: tile
       ``c7dac1c0...`` (run 18), 1.0 top ``709ec5b7...`` (run 22), 1.1 top
       ``7b1d3007...`` (run 23), grade tile ``b99a99b5...`` (run 27), grade
       top ``901198f7...`` (run 31)
   * - Sign-off, ``rxdsp_tile``, ``--release``
     - SIGNOFF PASS: 28 passed
   * - Sign-off, ``rxdsp_top`` (release 1.0), ``--release``
     - SIGNOFF PASS: 30 passed
   * - Sign-off, ``rxdsp_top_eco`` (release 1.1), ``--release``
     - SIGNOFF PASS: 31 passed, frozen and goals among them
   * - Sign-off, ``rxdsp_tile_1250``, ``--release``
     - SIGNOFF PASS: 28 passed, setup +1.07 ps, hold +0.58 ps, period goal
       0.8 ns
   * - Sign-off, ``rxdsp_top_1250``, ``--release``
     - SIGNOFF PASS: 30 passed, setup +24.2 ps, hold +11.2 ps, goals 3 of 3
   * - The grade's top against release 1.1's RTL
     - equivalent
   * - Scan shift and four-state reset
     - PASS on all three tops
   * - Flat timing
     - PASS on releases 1.0 and 1.1; FAIL on the grade, whose two
       functional sessions the kernel ended for want of memory (below)
   * - Level report
     - PASS on releases 1.0 and 1.1; the grade's did not run
   * - Idle power
     - FAIL on releases 1.0 and 1.1, whose simulations found no space left
       on the disk; the grade's did not run
   * - Hand-off and reports
     - did not run

Causes
------

``make signoff`` ran the own checks of the three tops side by side, each
with four timing sessions. Flat timing of a top holds about 5 GB in each
session, and twelve of them at once took more memory than the machine has,
so the kernel ended two of the grade's sessions::

   Out of memory: Killed process 22065 (sta) total-vm:4499588kB, anon-rss:4467348kB
   func SS: sta exit -9
   func SS: the session did not finish
   FLAT TIMING FAIL

The check failed as it should on a session that did not finish. Since
commit 6fd9e39, ``make signoff`` runs releases 1.0's and 1.1's checks side
by side, as the release runs of 1.0 and 1.1 did, and the grade's after
them.

The disk filled while the idle power checks of releases 1.0 and 1.1 wrote
their activity files, because two earlier build folders of 26 GB each and
three CI clones were still on it. They were removed. This is a fault of the machine's
state, not of the project, but the run failed on it all the same.

Checks run again in the same clone
----------------------------------

The checks that failed or did not run were run again in the release run's
clone and build folder, on the same layouts, with ``make grade-checks-run
THREADS=2`` (the grade's five checks in turn) and ``make -j2 idle-power
eco-idle-power THREADS=4``. These runs are not a release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Grade, scan shift and four-state reset
     - PASS
   * - Grade, flat timing
     - PASS: setup +3.2 ps at SS (``link_standby_req`` into the standby
       sequencer), hold +11.2 ps at FF; shift mode +2.396 ns and +12.0 ps;
       DFE loop +315.2 ps in every tile
   * - Grade, level report
     - PASS: SLVT 12.85% in the tile, 3.92% at the top; link output
       registers within 10.7 ps of their mean at SS
   * - Grade, idle power
     - PASS: 8.975 mW in standby against 202.940 mW at full load at TT,
       4.42%
   * - Releases 1.0 and 1.1, idle power
     - PASS: 1.1 top 8.301 mW against 182.067 mW, 4.56%; 1.0 top 8.294 mW
       against 181.888 mW, 4.56%, as in their releases
   * - Hand-off of release 1.2 (``make handoff-1-2``)
     - 24 files and the manifest, gathered at commit a826f41 with no
       uncommitted change

These reruns, and the reports that they published, were replaced by the
release run of commit 1481777 above, which passed every step.
