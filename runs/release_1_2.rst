==================================
Release 1.2: the first release run
==================================

Release 1.2 is the 1.25 GHz speed grade of release 1.1: run 27's tile and
run 31's top, both built afresh at 800 ps. It is released when one
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout
gives SIGNOFF PASS at every level of releases 1.0, 1.1 and 1.2 and passes
the own checks. The first such run, of commit a826f41, did not: every
sign-off run passed with the release bars and every layout was rebuilt
byte-identical, but the run stopped in the own checks, for want of memory
and then of disk. The grade is therefore not released yet, and commit
a826f41 is not tagged.

What was run
============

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
======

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
==================================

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

What is left
============

The grade's DFE loop and idle power reports from these runs are in
``runs/reports/release_1_2``. The release needs one clean-checkout run that
passes from start to end,
started early in a session, since the run takes about three and a half
hours with the grade's checks after the others. Nothing stands in
``signoff/pending``: no check fails on the grade.
