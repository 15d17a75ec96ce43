=====================================
Sign-off of the top (run 17, excerpt)
=====================================

The whole sign-off run of ``rxdsp_top`` on run 17's layout, with run 10's
tile as its hardened block, as the command printed its check lines, figures
and verdict (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  bench        14 of 14 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  placement    4 of 4 items passed, 249 s
    PASS  gatesim      20 of 20 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 319 s
    PASS  electrical   13 of 13 items passed, 320 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  corners      11 of 11 items passed, 324 s
    PASS  grid         7 of 7 items passed, 370 s
    PASS  macros       7 of 7 items passed, 377 s
    PASS  mutants      3 of 3 items passed, 382 s
    PASS  power        4 of 4 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 460 s
    PASS  routing      6 of 6 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  clocks       16 of 16 items passed, 1406 s
    PASS  exceptions   3 of 3 items passed, 1407 s
    PASS  constrained  19 of 19 items passed, 1407 s
    PASS  sdc          21 of 21 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2212 bench_full_load_end_ns=3990 bench_standby_start_ns=5422 bench_standby_end_ns=7200 bench_cycles=9963 synth_cells=23553 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=4950.1 wire_length_um=2.1394e+05 power_mw=242.77 period_ns=0.889 setup_slack_ns=0.003063 hold_slack_ns=0.001498 timed_endpoints=31248 exceptions=14 excepted_endpoints=292 max_delays_ns=13.389
    SIGNOFF PASS rxdsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
