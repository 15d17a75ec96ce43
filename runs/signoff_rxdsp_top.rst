=====================================
Sign-off of the top (run 22, excerpt)
=====================================

The whole sign-off run of ``rxdsp_top`` on run 22's layout, with run 18's
tile as its hardened block and the IR analysis fed at the 40 um bump array,
with ``--record``, as the command printed its check lines, figures and
verdict (notes left out):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  bench        14 of 14 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  placement    4 of 4 items passed, 232 s
    PASS  gatesim      20 of 20 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  corners      11 of 11 items passed, 315 s
    PASS  grid         7 of 7 items passed, 373 s
    PASS  macros       7 of 7 items passed, 380 s
    PASS  mutants      3 of 3 items passed, 408 s
    PASS  rtl          7 of 7 items passed, 432 s
    PASS  power        4 of 4 items passed, 486 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  clocks       16 of 16 items passed, 1073 s
    PASS  exceptions   3 of 3 items passed, 1074 s
    PASS  constrained  19 of 19 items passed, 1074 s
    PASS  sdc          21 of 21 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2212 bench_full_load_end_ns=3990 bench_standby_start_ns=5422 bench_standby_end_ns=7200 bench_cycles=9963 synth_cells=23564 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5253.4 wire_length_um=2.1471e+05 power_mw=244.01 period_ns=0.889 setup_slack_ns=0.019743 hold_slack_ns=0.009784 timed_endpoints=31240 exceptions=14 excepted_endpoints=288 max_delays_ns=13.389
    SIGNOFF PASS rxdsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
