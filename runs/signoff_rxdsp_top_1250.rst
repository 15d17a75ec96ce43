===================================================
Sign-off of the speed grade's top (run 31, excerpt)
===================================================

The release run of ``rxdsp_top_1250`` (``--release``) in the clean-checkout
``make signoff`` of commit 1481777 (tagged ``v1.2``), on run 31's layout with run 27's tile as
its hardened block, as the command printed its check lines, figures and
verdict. Notes are left out but for the mutant survivors' and the tile's
power.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  bench        15 of 15 items passed, 135 s
    PASS  placement    4 of 4 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 199 s
    PASS  electrical   13 of 13 items passed, 199 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  gatesim      22 of 22 items passed, 246 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  macros       7 of 7 items passed, 259 s
    PASS  rtl          7 of 7 items passed, 283 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  mutants      3 of 3 items passed, 304 s
            note: survivor 0 (all): build/grade/src/rtl/top/top_bus_stage.sv:82: '~request_hit' stuck at 1, in the logic of lane[8].u_lane.u_bus_stage.request_out_valid
            note: survivor 9 (all): build/grade/src/rtl/cells/clock_gate.sv:9: lane[0].u_lane.u_bus_stage.u_bus_gate.test_enable inverted at pin SE of lane[2].u_lane.u_bus_stage.u_bus_gate.u_icg
            note: survivor 13 (all): build/grade/src/rtl/top/top_bus_stage.sv:82: lane[2].u_lane.u_bus_stage.is_capture stuck at 1 in 'is_capture | ~request_hit', in the logic of lane[2].u_lane.u_bus_stage.request_out_valid
            note: survivor 14 (all): build/grade/src/rtl/top/top_bus_stage.sv:102: lane[11].u_lane.u_bus_stage.tile_cfg_valid stuck at 1 in 'tile_pending <= 1'b1;', in the logic of lane[11].u_lane.u_bus_stage.tile_pending
    PASS  power        4 of 4 items passed, 321 s
            note: each rxdsp_tile counts with the 15.8 mW of its own run
    PASS  lvs          7 of 7 items passed, 363 s
    PASS  ir           2 of 2 items passed, 526 s
    PASS  clocks       16 of 16 items passed, 864 s
    PASS  exceptions   3 of 3 items passed, 864 s
    PASS  constrained  19 of 19 items passed, 864 s
    PASS  sdc          21 of 21 items passed, 866 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2112 bench_full_load_end_ns=3712 bench_standby_start_ns=5067 bench_standby_end_ns=6667 bench_cycles=10291 synth_cells=23892 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5274.1 wire_length_um=2.3856e+05 power_mw=272.91 period_ns=0.8 setup_slack_ns=0.024154 hold_slack_ns=0.011228 timed_endpoints=31560 exceptions=14 excepted_endpoints=288 max_delays_ns=13.3
    SIGNOFF PASS rxdsp_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
