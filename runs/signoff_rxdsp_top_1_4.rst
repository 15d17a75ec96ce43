=====================================================
Sign-off of release 1.4's top (run 37, excerpt)
=====================================================

The release run of ``rxdsp_top_1_4`` (``--release``) in the clean-checkout
``make signoff`` of commit 8fba5c4, on run 37's layout, as the command
printed its check lines, figures and verdict. Notes are left out, except
the mutants check's four surviving mutants, which the README lists as a
weakness, and the frozen check's count of rerouted nets. The record check
passed against the figures that one run with ``--record`` wrote into
``runs/signoff.csv``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 103 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  placement    4 of 4 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 188 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  crossings    6 of 6 items passed, 197 s
    PASS  corners      11 of 11 items passed, 198 s
    PASS  frozen       9 of 9 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  macros       7 of 7 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 344 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  power        4 of 4 items passed, 417 s
    PASS  mutants      3 of 3 items passed, 443 s
            note: survivor 0 (all): build/release_1_4/src/rtl/top/top_bus_stage.sv:82: '~request_hit' stuck at 1, in the logic of lane[8].u_lane.u_bus_stage.request_out_valid
            note: survivor 9 (all): build/release_1_4/src/rtl/cells/clock_gate.sv:9: lane[0].u_lane.u_bus_stage.u_bus_gate.test_enable inverted at pin SE of lane[2].u_lane.u_bus_stage.u_bus_gate.u_icg
            note: survivor 13 (all): build/release_1_4/src/rtl/top/top_bus_stage.sv:82: lane[2].u_lane.u_bus_stage.is_capture stuck at 1 in 'is_capture | ~request_hit', in the logic of lane[2].u_lane.u_bus_stage.request_out_valid
            note: survivor 14 (all): build/release_1_4/src/rtl/top/top_bus_stage.sv:102: lane[11].u_lane.u_bus_stage.tile_cfg_valid stuck at 1 in 'tile_pending <= 1'b1;', in the logic of lane[11].u_lane.u_bus_stage.tile_pending
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  ir           2 of 2 items passed, 651 s
    PASS  clocks       16 of 16 items passed, 947 s
    PASS  exceptions   3 of 3 items passed, 947 s
    PASS  constrained  19 of 19 items passed, 947 s
    PASS  sdc          21 of 21 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 310, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_bits_per_cycle=192 bench_full_load_start_ns=2112 bench_full_load_end_ns=3712 bench_standby_start_ns=5067 bench_standby_end_ns=6667 bench_cycles=10291 synth_cells=24102 die_area_um2=1.1134e+05 core_area_um2=1.1134e+05 cell_area_um2=5296.8 wire_length_um=2.3756e+05 power_mw=276.68 period_ns=0.8 setup_slack_ns=0.025489 hold_slack_ns=0.009944 timed_endpoints=31880 exceptions=14 excepted_endpoints=288 max_delays_ns=13.3
    SIGNOFF PASS rxdsp_top_1_4: 31 passed; not applicable: antenna, rebuilt, faults
