=======================================
Sign-off of the tile (run 18, excerpt)
=======================================

The whole sign-off run of ``rxdsp_tile`` on run 18's layout, repeated with
the die-area goal in the limits and with ``--record``, as the command
printed its check lines, figures and verdict (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        14 of 14 items passed, 68 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  equiv        5 of 5 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  slack        30 of 30 items passed, 103 s
    PASS  corners      11 of 11 items passed, 107 s
    PASS  routing      6 of 6 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 141 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 226 s
    PASS  clocks       10 of 10 items passed, 226 s
    PASS  sdc          20 of 20 items passed, 226 s
    PASS  gatesim      22 of 22 items passed, 232 s
    PASS  power        3 of 3 items passed, 267 s
    PASS  ir           2 of 2 items passed, 302 s
    PASS  drc          3 of 3 items passed, 302 s
    PASS  rtl          6 of 6 items passed, 448 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=8 synth_cells=20138 die_area_um2=5211 core_area_um2=5054.8 cell_area_um2=3180.2 wire_length_um=95813 power_mw=14.133 period_ns=0.889 setup_slack_ns=0.015596 hold_slack_ns=0.0183 timed_endpoints=11570 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rxdsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
