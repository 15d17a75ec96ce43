==============================================
Sign-off of the changed top (run 23, excerpt)
==============================================

The release run of ``rxdsp_top_eco`` (``--release``) in the clean-checkout
``make signoff`` of commit 69508df, on run 23's layout with run 18's tile as
its hardened block, as the command printed its check lines, figures and
verdict. Notes are left out but for the frozen check's and the mutant
survivors'.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 140 s
    PASS  bench        15 of 15 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  placement    4 of 4 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  frozen       7 of 7 items passed, 292 s
            note: placement: frozen.except allows 597 changes
            note: clock_tree: frozen.except allows 80 changes
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  corners      11 of 11 items passed, 319 s
    PASS  grid         7 of 7 items passed, 408 s
    PASS  gatesim      22 of 22 items passed, 416 s
    PASS  macros       7 of 7 items passed, 428 s
    PASS  mutants      3 of 3 items passed, 540 s
            note: survivor 0 (all): build/eco/src/rtl/top/top_bus_stage.sv:82: '~request_hit' stuck at 1, in the logic of lane[8].u_lane.u_bus_stage.request_out_valid
            note: survivor 9 (all): build/eco/src/rtl/cells/clock_gate.sv:9: lane[0].u_lane.u_bus_stage.u_bus_gate.test_enable inverted at pin SE of lane[2].u_lane.u_bus_stage.u_bus_gate.u_icg
            note: survivor 13 (all): build/eco/src/rtl/top/top_bus_stage.sv:82: lane[2].u_lane.u_bus_stage.is_capture stuck at 1 in 'is_capture | ~request_hit', in the logic of lane[2].u_lane.u_bus_stage.request_out_valid
            note: survivor 14 (all): build/eco/src/rtl/top/top_bus_stage.sv:102: lane[11].u_lane.u_bus_stage.tile_cfg_valid stuck at 1 in 'tile_pending <= 1'b1;', in the logic of lane[11].u_lane.u_bus_stage.tile_pending
    PASS  routing      6 of 6 items passed, 581 s
    PASS  rtl          7 of 7 items passed, 584 s
    PASS  power        4 of 4 items passed, 603 s
    PASS  lvs          7 of 7 items passed, 703 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  exceptions   3 of 3 items passed, 1397 s
    PASS  clocks       16 of 16 items passed, 1397 s
    PASS  constrained  19 of 19 items passed, 1398 s
    PASS  sdc          21 of 21 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2212 bench_full_load_end_ns=3990 bench_standby_start_ns=5422 bench_standby_end_ns=7200 bench_cycles=9963 synth_cells=23898 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5333.6 wire_length_um=2.3667e+05 power_mw=244.16 period_ns=0.889 setup_slack_ns=0.017494 hold_slack_ns=0.009494 timed_endpoints=31560 exceptions=14 excepted_endpoints=288 max_delays_ns=13.389
    SIGNOFF PASS rxdsp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
