===========
Release 1.3
===========

Release 1.3 is commit 7d057a8, tagged ``v1.3``: release 1.2's grade built
with spare cells in every tile and at the top and the revision byte of ID on
tie cells, from run 33's tile and run 36's top. Later commits on main add
records and documents only. It was released by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout that gave SIGNOFF PASS at
every level of releases 1.0, 1.1, 1.2 and 1.3 and passed every own check.
An earlier such run, of commit 97b5420, was ended with its machine before
it finished and gave no result.

The release run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 7d057a8 with an empty build folder, on this machine.
It started at 11:36 and ended after 220 minutes 17 seconds with exit status
0 and nothing on its error output. Nothing in it was skipped or waived.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts of releases 1.0, 1.1 and 1.2
     - built in 6 minutes; all five final DEFs byte-identical to runs 18,
       22, 23, 27 and 31: tile ``c7dac1c0...``, 1.0 top ``709ec5b7...``,
       1.1 top ``7b1d3007...``, grade tile ``b99a99b5...``, grade top
       ``901198f7...``
   * - Sign-off of releases 1.0, 1.1 and 1.2, ``--release``
     - SIGNOFF PASS on all five: ``rxdsp_tile`` 28 passed, ``rxdsp_top``
       30, ``rxdsp_top_eco`` 31, ``rxdsp_tile_1250`` 28 (setup +1.07 ps,
       hold +0.58 ps), ``rxdsp_top_1250`` 30 (setup +24.2 ps, hold
       +11.2 ps); 50 minutes
   * - The grade's top against release 1.1's RTL
     - EQUIVALENT
   * - Own checks of releases 1.0 and 1.1, then of 1.2
     - PASS each with the figures of their releases (idle power 4.56%,
       4.56% and 4.42%; link output registers within 16.1, 16.9 and
       10.7 ps of their mean at SS); 95 minutes
   * - Hand-offs of releases 1.1 and 1.2
     - gathered on a clean tree, 24 files and the manifest each
   * - Layouts of release 1.3
     - built in 3 minutes; final DEFs byte-identical to runs 33 and 36:
       tile ``9642e19e...``, top ``c65107d1...``
   * - Sign-off, ``rxdsp_tile_1_3``, ``--release``
     - SIGNOFF PASS: 28 passed, setup +0.80 ps, hold +1.46 ps, 16.0 mW,
       period goal 0.8 ns (excerpt in ``signoff_rxdsp_tile_1_3.rst``)
   * - Sign-off, ``rxdsp_top_1_3``, ``--release``
     - SIGNOFF PASS: 30 passed, setup +38.4 ps, hold +9.7 ps, 276.7 mW,
       goals 3 of 3; four surviving mutants in the bus stage, as before
       (excerpt in ``signoff_rxdsp_top_1_3.rst``)
   * - Release 1.3's top against release 1.2's RTL
     - EQUIVALENT
   * - Release 1.3, spare check
     - SPARE CHECK PASS: tile 460 spare cells in 20 clusters, 1.93% of cell
       area, reach at most 15.50 um against 20 um; top 828 in 36 clusters,
       2.16%, reach at most 22.03 um against 25 um; revision 0x02 from 8
       tie pairs at most 0.27 um apart
   * - Release 1.3, scan shift and four-state reset
     - SCAN SHIFT PASS, XSTATE PASS
   * - Release 1.3, flat timing
     - FLAT TIMING PASS; DFE loop +311.7 ps at SS in every tile
   * - Release 1.3, level report
     - LEVEL REPORT PASS: SLVT 14.00% in the tile, 3.81% at the top; link
       output registers within 18.2 ps (SS), 14.9 ps (TT) and 13.0 ps (FF)
       of their mean
   * - Release 1.3, idle power
     - IDLE POWER PASS: 8.955 mW in standby against 206.437 mW at full
       load at TT, 4.34%
   * - Hand-off of release 1.3
     - 26 files and the manifest: both levels' views, netlists, SPEF,
       GDS and databases, and the spare list by cluster of each level
       (``rxdsp_tile_spares.csv``, ``rxdsp_top_spares.csv``)
   * - Reports
     - the DFE loop and idle power reports of every release published in
       ``runs/reports`` and its folders, ``runs/reports/release_1_3`` new

The run's time, from the files' dates in its build folder: layouts of
releases 1.0 to 1.2, 6 minutes; their five sign-off runs, 50; the own checks
of releases 1.0 and 1.1, 48, and of 1.2, 46; release 1.3's layouts, 3; its
two sign-off runs, 19; its equivalence and own checks, 48 (the idle power
check 33 of them).

A fault of the run's order
--------------------------

``make signoff`` publishes the reports of releases 1.0 to 1.2 into
``runs/reports`` before it runs ``make signoff-1-3``. Those six committed
files then differ from the commit in their first line (the commit that made
them), so release 1.3's flat timing report, idle power report and hand-off
manifest, made later in the same run, say that the working tree had
uncommitted changes. They are committed as the run wrote them. No input of
any build or check was changed: the only changed files were those six
reports. The 1.3 hand-off was gathered once more in the release run's
clone, on its build folder, with the six files set back to the commit
(``make handoff-1-3 THREADS=8``, 36 s). Its manifest has no such line, and
every file's SHA-256 is the release run's except the SPEF files, which
differ only in the extraction's ``*DATE`` line. The order in the Makefile
is mended in a later commit, so that the reports are published last.

CI
==

CI (``.ci/run`` with an empty HOME and no other environment than PATH)
passed on a clean clone of commit 7d057a8 in 11 minutes 40 seconds, while
this run built its layouts and signed off releases 1.0 and 1.1.
It passed again on a clean clone of commit 52d366b, which mends the order
of ``make signoff``, in 14 minutes 10 seconds on an otherwise idle machine.

Sign-off figures
================

::

   rxdsp_tile_1_3: setup_slack_ns=0.000801 hold_slack_ns=0.001463 die_area_um2=5211 synth_cells=20372
                   power_mw=16.035 period_ns=0.8 bench_latency_cycles=8
   rxdsp_top_1_3:  setup_slack_ns=0.038362 hold_slack_ns=0.009712 die_area_um2=1.1134e+05 synth_cells=23963
                   power_mw=276.67 period_ns=0.8 bench_bits_per_cycle=192

Nothing stands in ``signoff/pending`` or in the lock's ``tb/pending`` rows
for release 1.3: no check fails on it. The weaknesses that the README lists
stay true of this release: the tile meets 800 ps by 0.8 ps of setup at the
ADC capture, spares cannot serve a fix on a path with less than about 75 ps
of slack, no functional metal-only fix has been made (only the revision
probe), design review finding R51 was not adopted, and four mutants in the
top's bus stage survive the locked testbench.
