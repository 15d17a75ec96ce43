========================================
Benches at core periods of 800 to 889 ps
========================================

The next speed grade runs release 1.1's function with ``clk_core`` at
1.25 GHz (800 ps) and every other clock and target unchanged. Before the
testbench is frozen for that job, we made every bench build its scenario
from the clock periods that it is given and added the missing tests for
design review findings R29 and R30. No RTL, constraint, flow script or
layout of release 1.0 or 1.1 changed.

What failed at 800 ps
=====================

The sign-off command's bench check, run on copies of the top and tile
configurations with ``+period_ns=0.8``, failed two top tests. Our own
simulator runs of every test at 0.800, 0.845 and 0.889 ns (1.0 and 1.1
tops, tile) found a third case in ``+test=core_reset`` at 0.800 ns. All
three were checks on the scenario that the test means to build, not
design faults. No design fault was found.

- ``+test=core_reset``, at 0.800 and 0.845 ns: ``stream from fabric cycle 2,
  ends first, after STATUS ready: no access came more than 8 core cycles
  before link_valid rose`` (and the same for ``centre first``). The streams
  that wait for STATUS after a core reset first waited their start offset
  in whole fabric cycles. ``link_valid`` rises 34 core cycles after the
  release, 27.2 ns at 0.8 ns against 30.2 ns at 0.889 ns, while the STATUS
  polls take fabric cycles, so with a start of 2 the first access came
  inside the last 8 core cycles. Such a stream now polls from the release,
  and its start only rotates the plan. Every one of the eight streams then
  has one access refused at issue at each of the three periods.
- ``+test=lane_freeze``, at 0.800 and 0.845 ns: ``the stream before the
  core reset was still running when the reset ended``. The core reset was
  held 40 core cycles, 32.0 ns at 0.8 ns, and the four reads queued behind
  the one in flight each take a two-cycle ERROR response on the fabric side
  once the reset shows in STATUS. The reset is now held
  ``4 + ceil(16 x 2.5 ns / period)`` core cycles (54 at 0.800, 52 at 0.845
  and 49 at 0.889 ns).
- ``+test=core_reset``, at 0.800 ns in our runs only: ``request 0 cycles
  after core reset entry: lane 14 last moved in cycle 36143, out of order``
  and ``lane 13 restarted in cycle 36198, expected 36197``. The lanes'
  data held word 0xA36 in two cycles running (the channel model expects
  0xA36 at cycles 36143 and 36144, and 0x724 and 0x58C after it, which
  lane 13 showed on restart), so lane 14's last cycle and lane 13's first
  new word could not be seen from the data. The link monitor now follows,
  for each lane, the last cycle in which it may have run through such a
  repeat. A lane whose stop is hidden by one is left untimed on stop and
  restart, and a new check fails when more than two of the lanes that
  should be timed are not.

Two more benches changed with them. The four-state reset benches took fixed
periods, and now take ``+period_ns`` and ``+fabric_ns`` as the top bench
does, print the period that they ran, and the reset check fails when it
differs from the one asked for. The scan shift benches take ``+shift_ns``
(10 ns, the shift mode's clock, by default) in place of fixed delays. The
tile bench, the vector cases and the power window bench needed no change,
since they count in cycles of the period that they are given or take their
windows from the figures that the run prints.

Seen to fail
============

Each reworked check and each new one was seen to fail once.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - STATUS-ready stream refuses an early access
     - the old start (whole fabric cycles) at 0.800 ns
     - ``no access came more than 8 core cycles before link_valid rose``
   * - FREEZE reads start in the first cycle after a core reset
     - the old 40-cycle hold at 0.800 ns
     - ``the stream before the core reset was still running when the reset ended``
   * - lane order by last change after a core reset
     - RTL copy, STOP clears two lanes per cycle
     - ``entry after core reset: lane 6 last moved in cycle 35807, out of order``
   * - restart cycle after a core reset
     - RTL copy, START sets two lanes per cycle
     - ``lane 4 restarted in cycle 36179, expected 36181``
   * - lanes timed on restart
     - bench copy in which no stop is known
     - ``only 0 of 12 lanes showed their restart cycle``
   * - four-state bench ran the period asked for
     - the old top bench, with no period plusarg, at 0.8 ns
     - ``the bench ran clk_core at None ns, not the 0.8 ns asked for``
   * - R29, ADAPT written in standby
     - RTL copies: ADAPT writes taken only in RUN; centre lanes given the
       setting only in RUN; a settings stage that drops a change made in
       standby
     - ``ADAPT read in standby (0x0100) = 0x00000002, expected 0x000001f6``,
       ``tile 0 made 26 updates, expected 7 to 20``
   * - R30, word transfers at byte offsets 1 to 3
     - RTL copies: core decode only at offset 0; fabric decode from
       ``ahb_haddr[15:2]``; address rounded up to the next word
     - ``read ID at offset 1 (0x0001) = 0x52584401, expected 0x00000000``
   * - R30 on FREEZE (1.1 patch)
     - patched RTL copy, address rounded up to the next word
     - ``read FREEZE 5 after a write at offset 1 (0x1514) = 0x00000006, expected 0x00000015``

The planted copies were made outside the repository and not committed.
The testbench as it was before the R29 and R30 tests passed on each of
their planted faults.

The R29 and R30 tests
=====================

``adapt_in_standby`` is the last task of ``+test=standby`` (alone as
``+test=adapt_in_standby``). It freezes every group by an ADAPT write made
in standby while the strip adapted before it, then releases every group by
a write in standby while the strip was frozen before it. Each write is
answered OKAY after wait states, since ADAPT is a global register, and
reads back at once. After the exit it counts the updates of one
coefficient of each group in tiles 0, 7, 8 and 15, which must agree within
a tile and lie in the window that the interface states, and the frozen
coefficients must not move from the rise of ``link_valid`` on.

``unaligned_accesses`` runs in ``+test=regs`` (alone as
``+test=unaligned``). It writes and reads ADAPT, FLOOR, DESKEW of lanes 2, 9
and 15 and T[1] of tiles 0, 7 and 12 at byte offsets 1 to 3, and checks the
word at ``ahb_haddr[15:2]`` and the word above it. ID and STATUS at those
offsets read 0 with no wait state, and a write there changes nothing.
Release 1.1's testbench patch adds the same for FREEZE in lanes 5, 10 and
15.

Results
=======

``make bench-periods`` ran on commit b40baeb in 23 min 14 s at
``THREADS=4``. Each sign-off run used a copy of the configuration whose
design description differs only in ``clk_core``'s period, and the bench
check confirmed the period that the runs applied. Gate-level runs cover the
synthesized netlist and the routed one, from three random starts and from
all ones, as the command makes them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period (ns)
     - Bench
     - Gate level
     - Simulated (s)
     - Verdict
   * - tile (run 18)
     - 0.800 / 0.845 / 0.889
     - 14 of 14 items each
     - 22 of 22 each
     - 0.4 / 0.6 / 0.6
     - PARTIAL, nothing failed
   * - top 1.0 (run 22)
     - 0.800 / 0.845 / 0.889
     - 14 of 14 each
     - 20 of 20 each
     - 24.1 / 18.0 / 23.2
     - PARTIAL, nothing failed
   * - top 1.1 (run 23)
     - 0.800 / 0.845 / 0.889
     - 15 of 15 each
     - 22 of 22 each
     - 31.7 / 22.8 / 25.0
     - PARTIAL, nothing failed

The simulated time is the command's ``rtl_simulation_s`` for all runs of
the bench together. It moved with the machine's load, which other jobs
shared, as much as with the period. The workload run took 10,291,
10,131 and 9,963 core cycles at the three periods. The four-state reset
check passed at each period on the 1.0 tile and top and on the 1.1 top's
patched RTL, with ``link_valid`` rising 34 core cycles after the core
reset each time.

The release configurations themselves were rerun with the changed
testbench at 889 ps (``signoff run signoff/NAME.toml --only
bench,gatesim,coverage,mutants``), on commit ef622b9 and, for the tile, on
dd301fb, whose tile testbench is the same:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Gate level
     - Coverage, lines / branches
     - Mutants, all / control
   * - tile
     - 14 of 14
     - 22 of 22
     - 100% / 100%
     - 30 of 30 / 20 of 20
   * - top 1.0
     - 14 of 14
     - 20 of 20
     - 99.3% / 99.1%
     - 26 of 30 / 20 of 20
   * - top 1.1
     - 15 of 15
     - 22 of 22
     - 99.3% / 99.1%
     - 26 of 30 / 20 of 20

The four survivors at both tops are the four known ones (two forward a
request past its lane, one holds a bus activity gate open, one sets a
lane's tile access flag in every cycle), each in the bus stages' clock
activity alone. The top bench took 25.8 s of simulation for 1.0 and 30.5 s
for 1.1, against the 40 s that the command asks for.

Clean rebuild and sign-off
==========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran as one command in a
fresh clone of commit 63ac658, which holds the changed testbench, with an
empty build folder. It took 1 hour 58 minutes and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layouts
     - final DEFs byte-identical to runs 18, 22 and 23 (sha256 ``c7dac1c0...``,
       ``709ec5b7...``, ``7b1d3007...``); tile and 1.1 top GDS identical to the
       working build's (``118f30f1...``, ``aef78e84...``)
   * - Sign-off, ``rxdsp_tile``, ``--release``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - Sign-off, ``rxdsp_top`` (1.0), ``--release``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - Sign-off, ``rxdsp_top_eco`` (1.1), ``--release``
     - SIGNOFF PASS: 31 passed, frozen 7 of 7 and goals 6 of 6 among them; not applicable: antenna, rebuilt, faults
   * - Own checks, both tops
     - SCAN SHIFT, XSTATE, FLAT TIMING, LEVEL REPORT and IDLE POWER PASS
   * - Hand-off
     - 24 files and the manifest, gathered at commit 63ac658

Every sign-off figure equals release 1.1's: setup +15.6 ps and hold
+18.3 ps in the tile, setup +19.7 and +17.5 ps and hold +9.8 and +9.5 ps at
the 1.0 and 1.1 tops, 244.01 and 244.16 mW. Flat timing of the 1.1 top gave
+5.0 ps of setup at SS and +10.9 ps of hold at FF, and the idle power ratio
is 4.56% (8.301 mW against 182.067 mW at TT). The reports in
``runs/reports`` were written by this run and differ from release 1.1's only
in the commit that they name. The top benches took 24.7 s (1.0) and 28.9 s
(1.1) of simulation in the sign-off runs.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 11 minutes 47 seconds.

Commands
========

::

    make bench-periods THREADS=4
    signoff run signoff/rxdsp_tile.toml --only bench,gatesim,coverage,mutants --out build/function/rxdsp_tile
    signoff run signoff/rxdsp_top.toml --only bench,gatesim,coverage,mutants --out build/function/rxdsp_top
    signoff run signoff/rxdsp_top_eco.toml --only bench,gatesim,coverage,mutants --out build/function/rxdsp_top_eco

The target writes ``build/periods/NAME_P.toml`` and ``.json`` for each
configuration and period, runs ``signoff run build/periods/NAME_P.toml
--only bench,gatesim``, then the four-state reset check at each period, and
fails when a run's log lacks its passing verdict. That last step was seen
to fail on copies of the logs with one verdict changed.

Not run or open
===============

- A settings stage clocked from the ungated leaf, which takes ADAPT while
  its lane is stopped, still passes R29's test. The interface bounds how
  long a tile adapts with its old setting after a restart only by the
  depth of the lanes and lane 15's restart, which is looser than this
  fault's effect (tile 0 made 12 updates instead of 16).
- R29's test reads one coefficient of each group in four tiles, 20 of the
  124 in those tiles, and its update window rests partly on the bench's own
  cycle rules for stop and restart.
- R30 on FREEZE runs only on release 1.1, since 1.0 has no FREEZE.
- The scan shift and power benches were run at their sign-off settings
  only. The scan shift runs in the shift mode, whose clock the speed grade
  does not change.
