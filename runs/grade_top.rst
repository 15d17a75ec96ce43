=============================
Speed grade 1.25 GHz: the top
=============================

The grade's top is release 1.1's RTL, built afresh from synthesis at 800 ps
on the released floorplan, pins and grid, with the grade tile's views. Its
scripts are release 1.0's, with the grade's constraints. Release 1.1's top
timed at 800 ps misses by 71.6 ps with the tile's views, led by
``link_standby_req`` into the standby sequencer (the record "Release 1.1's
layouts timed at 800 ps"). Runs 28 to 30 were built by make from the working
tree on the way to commit c64cc91, each with the tile that the table names.
Run 31 was built the same way with run 27's tile, and ``make grade`` at
commit c64cc91 gave the same DEF (sha256 ``901198f7...``).

Run 28: release 1.1's RTL at 800 ps
===================================

At global route the top had a single failing endpoint, the sequencer's
``state[2]`` at -1.6 ps (WNS -2.8 ps with the clock tree's repair still to
come on its path). Every other class that failed in release 1.1's layout at
800 ps met once synthesized and placed for 800 ps: the PRBS counters, the
lane bus stage and the lane enables into the fill counters. Routed, the top
missed by 25.75 ps, on the eight core scan outputs alone:

::

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk_core)
   Endpoint: scan_out[0] (output port clocked by clk_core)
           400.00  400.00   clock clk_core (fall edge)
           471.38  871.38   clock network delay (propagated)
        1   50.68  922.06 v scan_lockup_0/Q (DLLx2_ASAP7_75t_SL)
        1   19.40  941.46 v output5480/Y (BUFx6f_ASAP7_75t_SL)
          -300.00  916.03   output external delay
                   -25.75   slack (VIOLATED)

The top's lockup latches close each core chain on the falling edge, and the
clock tree sets their branch 30 ps before the registers' mean for the hold of
the hop from tile 15. As in the tile, release 1.0's 0.30 ns functional budget
on a chain output cannot be met at 800 ps. The chip continues a chain into a
scan input as one tile does into the next, so the grade gives the top's core
chain outputs the budget of a hop, 0.12 ns (the first estimate of the tile's
``scan_out``). ``scan_out[8]``, the fabric chain, keeps its 1.1 ns.

Run 29: the sequencer's change
==============================

With ``eco/grade_standby_rtl.patch`` (the record "The standby request as
the sequencer's last select") and the scan outputs' budget, the routed top
met with +24.05 ps of setup and +10.19 ps of hold, on run
25's tile.

Runs 30 and 31: the grade tile's views
======================================

The tile's budgets from flat timing (run 26) and then its ECO stage (run 27)
changed the tile's views, and the top was built again on each. The worst
setup path of run 31 is still ``link_standby_req``, now into
``u_standby.after_reset``:

::

   Startpoint: link_standby_req (input port clocked by clk_core)
   Endpoint: u_standby.after_reset$_DFF_P_
           502.52  502.52   clock network delay (propagated)
           445.00  947.52 ^ input external delay
        1   19.37  966.89 ^ link_standby_req (in)
        2   32.60  999.49 ^ input5008/Y (BUFx8_ASAP7_75t_SL)
        2   10.05 1009.54 v u_standby._183_/Y (INVx6_ASAP7_75t_SL)
        1   28.33 1037.87 v hold14945/Y (BUFx2_ASAP7_75t_R)
        2   42.84 1080.71 v hold14946/Y (BUFx4_ASAP7_75t_R)
       20   29.22 1109.93 v rebuffer678/Y (BUFx4f_ASAP7_75t_SL)
                     23.06   slack (MET)

The request now meets one inverter and the selects, and two hold buffers that
the request's minimum delay of 0 at FF asks for.

.. list-table::
   :header-rows: 1

   * - Top, flow's timer after fill
     - Release 1.1 at 800 ps (views)
     - Run 28
     - Run 29
     - Run 30
     - Run 31
   * - Tile
     - run 18
     - run 25
     - run 25
     - run 26
     - run 27
   * - Setup WNS at SS (ps)
     - -71.6
     - -25.75
     - +24.05
     - +33.58
     - +23.06
   * - Hold WNS at FF (ps)
     - +9.8
     - +11.07
     - +10.19
     - +11.40
     - +11.12
   * - Worst setup endpoint
     - ``u_standby.standby_ack``
     - ``scan_out[0]``
     - sequencer
     - sequencer
     - ``u_standby.after_reset``

Equivalence with release 1.1
============================

``make grade-equivalence`` proves the grade's synthesized top against a
reference written from release 1.1's sources, with the tiles as boxes
compared at their pins, ``scan_en`` held at 0 and the control rule off for
the two clocks. On run 31's netlist it ended equivalent. It was seen to fail
twice: once when the tile's Liberty view was named by a relative path, which
the checker could not open from its own folder (the call now gives it in
full), and once on a copy of the netlist in which ``u_standby.standby_ack``
took ``link_valid``'s next value, which it found not equivalent and make
stopped.

Not run or not checked
======================

- Runs 28 to 30 were judged with the flow's own timer; the sign-off command
  judged run 31 (``signoff_rxdsp_top_1250.rst``).
- The top's budget on its core chain outputs is the project's own, since the
  specification's limits leave the scan ports' functional budgets open. It
  rests on a chip that continues the chain into a scan input, which the
  integration notes state.
