===============================================
Sign-off of release 1.3's top (run 36, excerpt)
===============================================

The release run of ``rxdsp_top_1_3`` (``--release``) in the clean-checkout
``make signoff`` of commit 7d057a8 (released as ``v1.3``), on run 36's layout, as the
command printed its check lines, figures and verdict. Notes are left out, except the
mutants check's four surviving mutants, which the README lists as a weakness.
The record check passed against the figures that the working build's
run with ``--record`` wrote into ``runs/signoff.csv``, which are the same.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  placement    4 of 4 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  electrical   13 of 13 items passed, 188 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  macros       7 of 7 items passed, 195 s
    PASS  gatesim      22 of 22 items passed, 220 s
    PASS  rtl          7 of 7 items passed, 244 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  power        4 of 4 items passed, 306 s
    PASS  mutants      3 of 3 items passed, 336 s
            note: survivor 0 (all): build/release_1_3/src/rtl/top/top_bus_stage.sv:82: '~request_hit' stuck at 1, in the logic of lane[8].u_lane.u_bus_stage.request_out_valid
            note: survivor 9 (all): build/release_1_3/src/rtl/cells/clock_gate.sv:9: lane[0].u_lane.u_bus_stage.u_bus_gate.test_enable inverted at pin SE of lane[2].u_lane.u_bus_stage.u_bus_gate.u_icg
            note: survivor 13 (all): build/release_1_3/src/rtl/top/top_bus_stage.sv:82: lane[2].u_lane.u_bus_stage.is_capture stuck at 1 in 'is_capture | ~request_hit', in the logic of lane[2].u_lane.u_bus_stage.request_out_valid
            note: survivor 14 (all): build/release_1_3/src/rtl/top/top_bus_stage.sv:102: lane[11].u_lane.u_bus_stage.tile_cfg_valid stuck at 1 in 'tile_pending <= 1'b1;', in the logic of lane[11].u_lane.u_bus_stage.tile_pending
    PASS  ir           2 of 2 items passed, 469 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  clocks       16 of 16 items passed, 804 s
    PASS  constrained  19 of 19 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  sdc          21 of 21 items passed, 804 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2112 bench_full_load_end_ns=3712 bench_standby_start_ns=5067 bench_standby_end_ns=6667 bench_cycles=10291 synth_cells=23963 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5296.8 wire_length_um=2.3538e+05 power_mw=276.67 period_ns=0.8 setup_slack_ns=0.038362 hold_slack_ns=0.009712 timed_endpoints=31848 exceptions=14 excepted_endpoints=288 max_delays_ns=13.3
    SIGNOFF PASS rxdsp_top_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
