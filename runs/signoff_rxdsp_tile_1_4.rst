======================================================
Sign-off of release 1.4's tile (run 33, excerpt)
======================================================

The release run of ``rxdsp_tile_1_3`` (``--release``) in the clean-checkout
``make signoff`` of commit 8fba5c4, which signs off release 1.4, on run 33's
layout, as the command printed its check lines, figures and verdict. Notes
are left out. The tile is release 1.3's, and its figures are those of
release 1.3's release run.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        14 of 14 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 53 s
    PASS  equiv        5 of 5 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 66 s
    PASS  slack        30 of 30 items passed, 66 s
    PASS  corners      11 of 11 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  routing      6 of 6 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 156 s
    PASS  clocks       10 of 10 items passed, 156 s
    PASS  sdc          20 of 20 items passed, 156 s
    PASS  gatesim      22 of 22 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 221 s
    PASS  power        3 of 3 items passed, 239 s
    PASS  drc          3 of 3 items passed, 249 s
    PASS  ir           2 of 2 items passed, 265 s
    PASS  rtl          6 of 6 items passed, 357 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_latency_cycles=8 synth_cells=20372 die_area_um2=5211 core_area_um2=5054.8 cell_area_um2=3290.1 wire_length_um=92151 power_mw=16.035 period_ns=0.8 setup_slack_ns=0.000801 hold_slack_ns=0.001463 timed_endpoints=11730 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rxdsp_tile_1_3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
