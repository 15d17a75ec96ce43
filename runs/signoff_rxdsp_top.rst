=====================================
Sign-off of the top (run 21, excerpt)
=====================================

The whole sign-off run of ``rxdsp_top`` on run 21's layout, with run 18's
tile as its hardened block and the IR analysis fed at the 40 um bump array,
with ``--record``, as the command printed its check lines, figures and
verdict (notes left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  bench        14 of 14 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  placement    4 of 4 items passed, 228 s
    PASS  gatesim      20 of 20 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  corners      11 of 11 items passed, 331 s
    PASS  crossings    6 of 6 items passed, 338 s
    PASS  grid         7 of 7 items passed, 390 s
    PASS  macros       7 of 7 items passed, 396 s
    PASS  power        4 of 4 items passed, 397 s
    PASS  mutants      3 of 3 items passed, 400 s
    PASS  rtl          7 of 7 items passed, 436 s
    PASS  routing      6 of 6 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 542 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  exceptions   3 of 3 items passed, 1195 s
    PASS  clocks       16 of 16 items passed, 1196 s
    PASS  constrained  19 of 19 items passed, 1196 s
    PASS  sdc          21 of 21 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1325 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2212 bench_full_load_end_ns=3990 bench_standby_start_ns=5422 bench_standby_end_ns=7200 bench_cycles=9963 synth_cells=23546 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5274.6 wire_length_um=2.2823e+05 power_mw=244.35 period_ns=0.889 setup_slack_ns=0.028316 hold_slack_ns=0.010232 timed_endpoints=31248 exceptions=14 excepted_endpoints=292 max_delays_ns=13.389
    SIGNOFF PASS rxdsp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
