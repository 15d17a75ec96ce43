=====================================
Release 1.1's layouts timed at 800 ps
=====================================

The next speed grade runs ``clk_core`` at 1.25 GHz (800 ps), with
``clk_fabric`` at 2.5 ns, scan shift, the port budgets (ADC inputs 355 ps,
link ports 445 ps, AHB 1.1 ns and the tile's own budgets) and every other
target as in release 1.1. We timed release 1.1's layouts at 800 ps to see
where they stand before that work starts: run 18's routed tile and run 23's
routed top. Nothing in the constraints, the flow or the layouts changed.

What was run
============

``make grade-timing`` (``scripts/grade_timing.py`` with its session
``scripts/grade_timing.tcl``) ran at commit 390611b with ``THREADS=4``, four
timing sessions at once, and took 10.5 minutes. It builds nothing: it reads
the final DEFs as ``make eco`` left them (top sha256 ``7b1d3007...``, tile
sha256 ``c7dac1c0...``, the same files as the release), extracts their
parasitics as the own checks do, and times three designs in func mode, each
corner in a session of its own, at SS and FF, at 889 ps and at 800 ps:

- the tile alone (run 18) with ``constraints/rxdsp_tile.func.sdc``,
- the top (run 23) with the tile's Liberty views, the slow view at SS and
  the fast one at FF, as the sign-off times it,
- both flat, run 23's top with sixteen copies of run 18's netlist and
  extraction, with the DFE loop of every tile.

Clocks are propagated, with 5% OCV, 27 ps setup and 8 ps hold uncertainty.
The session reads the committed SDC unchanged through
``scripts/grade_timing.sdc``, which then defines ``clk_core`` again at the
period. The redefined clock keeps its uncertainty, derates and exceptions.
No committed constraint computes a delay from the period. Every port budget
is an absolute number counted from a register's clock pin
(``at_mean_arrival`` from the sign-off's SDC procedures), so each keeps its
value. The three
``set_max_delay 889`` bounds (both clock crossings and ``rst_core_n``) are
one core period at 1.125 GHz by their comment and stay at 889 ps here. Their
worst path has +200.4 ps against 889 ps at SS, so it would also meet a bound
of 800 ps.

Cross-check at 889 ps
=====================

At 889 ps the session gives the released figures, so its 800 ps figures can
be compared with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - ``make grade-timing`` at 889 ps
   * - Tile setup at SS
     - +15.6 ps (run 18, sign-off)
     - +15.6 ps
   * - Tile hold at FF
     - +18.3 ps (run 18, sign-off)
     - +18.3 ps
   * - Top setup at SS, tile by its views
     - +17.5 ps (run 23, sign-off)
     - +17.4 ps
   * - Top hold at FF, tile by its views
     - +9.5 ps (run 23, sign-off)
     - +9.8 ps
   * - Flat setup at SS
     - +5.0 ps (run 23, flat timing)
     - +5.0 ps
   * - Flat hold at FF
     - +10.9 ps (run 23, flat timing)
     - +10.9 ps
   * - DFE loop at SS, every tile
     - +455.1 ps (run 23, flat timing)
     - +455.1 ps

The top's figures differ by 0.1 and 0.3 ps on the same two paths
(``link_standby_req`` into ``u_standby.standby_ack``, and ``adc_data`` into
lane 2's tile pin). The sign-off times its own extraction of the routed
database, where this session reads the netlist and SPEF written from the
final DEF.

Results at 800 ps
=================

.. list-table::
   :header-rows: 1

   * - Design
     - Setup WNS at SS
     - Setup TNS at SS
     - Failing endpoints
     - Hold WNS at FF
   * - Tile alone (run 18)
     - -73.4 ps
     - -20.7 ns
     - 533
     - +18.3 ps
   * - Top with the tile's views (run 23)
     - -71.6 ps
     - -2.7 ns
     - 138
     - +9.8 ps
   * - Flat (runs 23 and 18)
     - -84.0 ps
     - -331.6 ns
     - 8,538
     - +10.9 ps

The flat count is sixteen times the tile's 525 datapath endpoints plus the
top's 138. No hold check depends on the period, so hold at FF is unchanged
and nothing fails it. The DFE loop has +366.1 ps in every tile, 89 ps less
than at 889 ps, and needs nothing.

Today the tile has 2,664 SLVT cells of 21,841 (12.2%), which leaves room for
4,325 more within the specification's 32%. The top has 674 of 40,111 (1.7%),
with room for 12,161.

Failing endpoints by class
==========================

Each class is given with its worst path. Depth counts the cells between the
registers. Net is the share of the path's delay from driver pin to load pin,
and wire the share of the load capacitance on the path's nets that is wire.
All SLVT is the worst path's slack with every cell on it, registers
included, swapped to its SLVT twin in the tile's or the top's own session
and swapped back. Counts of tile classes are per tile; the flat has sixteen
times as many.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Depth
     - Net / wire
     - All SLVT (ps)
     - What it needs
   * - Comparator products, stage 1
     - 156
     - -73.4
     - 18
     - 0.6% / 20%
     - +45.3
     - threshold or an added stage
   * - Comparator sums, stage 2
     - 108
     - -71.5
     - 20
     - 0.4% / 10%
     - +45.0
     - threshold or an added stage
   * - FFE hold and tap products, stages 3 and 4
     - 152
     - -66.7
     - 20
     - 1.0% / 17%
     - +38.3
     - threshold or an added stage
   * - FFE tap sum with saturation, stage 5
     - 65
     - -72.3
     - 22
     - 0.3% / 12%
     - +55.4
     - threshold or an added stage
   * - Adaptation accumulators
     - 42
     - -56.1
     - 17
     - 0.7% / 23%
     - +98.0
     - threshold
   * - Error slicer input (``slot`` to ``equalized``)
     - 2
     - -33.0
     - 17
     - 2.0% / 36%
     - +149.4
     - threshold
   * - Tile ``scan_out`` at the tile's own budget (tile level only)
     - 8
     - -17.0
     - 1
     - 1.8% / 15%
     - -5.8
     - the budget derived again
   * - ``link_standby_req`` into the standby sequencer
     - 22
     - -84.0 (-71.6 by views)
     - 8
     - 7.0% / 37%
     - -33.8
     - the request selecting last
   * - PRBS checker counters
     - 102
     - -46.0
     - 15
     - 0.3% / 15%
     - +250.2
     - threshold or sizing
   * - Lane bus stage, ``request_valid`` into the counters' clear
     - 5
     - -12.9
     - 17
     - 1.8% / 29%
     - +289.5
     - threshold or sizing
   * - Standby sequencer's lane enables into the lanes' fill counters
     - 9
     - -29.1
     - 17
     - 8.2% / 72%
     - +205.1
     - threshold on the repeaters, or a register in the lane

These classes fail nothing at 800 ps (worst slack, flat): the DFE loop
+366.1 ps, ADC inputs +72.0 ps, link outputs +61.9 ps, tile boundary paths
+14.1 ps (+1.6 ps with the tile's views, ``reset_stage`` into the tile's
``rst_n``), AHB and fabric paths +14.2 ps (the crossing unit's core side),
clock gating checks +14.0 ps, the top's scan ports +38.7 ps, and the lane
bus stage's read path from ``request`` to ``response_data`` +41.0 ps. The
thinnest of the rest is ``reset_stage`` into a lane's ``captured`` register
at +7.2 ps.

Every failing tile path is set by its logic. Nets carry at most 2% of the
delay and wires 10 to 36% of the load, so placement cannot recover 73 ps.
The worst paths are ripple chains of full adders, mostly LVT and RVT, from
RVT and LVT scan flops. With every cell on it in SLVT each tile path passes
by 38 to 149 ps. The worst paths of the failing endpoints hold at most 2,782
cells that are not SLVT (the sum over the classes), against the room for
4,325, so the tile would stay under 25% SLVT. Both sides of the boundary
between stages 1 and 2, and between stages 4 and 5, fail by about as much
(-73.4 and -71.5 ps, -66.7 and -72.3 ps), so moving those registers gains
nothing. Stage 3, the block hold, has no logic between its registers, so
part of the tap products could move into it within the same latency. The
comparator stages have no such neighbour, since stage 0 captures at the ADC
port, whose paths keep only +72.0 ps. The other way is a stage added to the
comparator or the FFE datapath, which takes the tile from 8 to 9 of the
specification's 10 cycles and lengthens the adaptation's delay lines by one
stage.

The tile's ``scan_out`` paths start at the lockup latches, which launch on
the falling edge, 400 ps into the cycle at 800 ps. The tile's 300 ps
functional budget on ``scan_out`` then misses by 17.0 ps, and by 5.8 ps even
in SLVT. Timed flat, the hop into the next tile passes by 58.8 ps, so this
is a budget of the tile's own that the grade's plan has to derive again.

``link_standby_req`` is the one class that SLVT does not close. After the
445 ps budget, three buffers bring the port from the north edge to the
centre in 97 ps, and five cells of the sequencer (AO33, OA331, NOR2, AO32,
AND2) take 197 ps into ``standby_ack``. The request passes three to six of
the sequencer's cells into each of its 22 registers (state, lane enables,
``standby_ack``, ``link_valid``, ``after_reset``). The RTL works out the
next state for both outcomes of the request, but decodes ``standby_ack``,
``link_valid`` and ``after_reset`` from the selected state, and synthesis
did not keep the request as the last select for the others. Deciding every
register's next value for both outcomes, so that the request drives only a
final select beside the registers, would leave that select in place of the
three to six cells. A register on the port instead adds a cycle to the
standby response, which the interface document would have to state.

The top's other classes are almost all RVT and LVT, with room for 12,161
SLVT cells. A PRBS counter's carry ripples through two full adders and eight
OR cells up to bit 12. The bus stage's write decode of PRBS_CTRL, which
clears the counters, fans out to the three checkers' count and error bits
through seven buffers. ``lane_enable[0]`` crosses half the strip from the
centre to lane 0 through fourteen buffers (76.5 fF of wire against 29.6 fF
of pins), so a register for the enable in each lane would also do; it delays
every lane's restart by the same cycle.

Report excerpts
===============

From ``build/grade_timing/summary.txt`` of that run:

::

   level  corner  period  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  failing setup  failing hold  minutes
   flat   SS         889             5.0             0.0           35.0            0.0              0             0      8.6
   flat   FF         889            84.0             0.0           10.9            0.0              0             0      8.6
   flat   SS         800           -84.0       -331612.3           35.0            0.0           8538             0      8.9
   flat   FF         800            55.1             0.0           10.9            0.0              0             0      8.6

   DFE decision loop setup slack at SS, flat, worst and best of the 48 subchannel loops, in ps
   889 ps: worst 455.1, best 488.0, 0 of 48 loops negative
   800 ps: worst 366.1, best 399.0, 0 of 48 loops negative

The worst tile path, from ``build/grade_timing/classes.txt``:

::

   Startpoint: u_input.sample[66]$_DFF_P_
   Endpoint: u_mic.product[2][1][0][11]$_DFF_P_
        3    2.823   58.673  107.984  249.360 ^ u_input.sample[66]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    1.496   70.364   43.912  725.832 ^ _26308_/CON (FAx1_ASAP7_75t_L)
        1    0.641   41.726   29.383  755.216 v _26309_/CON (FAx1_ASAP7_75t_L)
                                      937.750   data arrival time
                             -27.000  889.909   clock uncertainty
                                      -73.404   slack (VIOLATED)

The worst path of the top with the tile's views:

::

   Startpoint: link_standby_req (input port clocked by clk_core)
   Endpoint: u_standby.standby_ack$_SDFF_PP0_
                             445.000  949.150 v input external delay
       11    7.513   16.685   25.165 1063.854 v rebuffer601/Y (BUFx6f_ASAP7_75t_SL)
        1    0.577   20.119   64.341 1128.194 v u_standby._206_/Y (AO33x2_ASAP7_75t_R)
                                      -71.578   slack (VIOLATED)

Not run or not checked
======================

- The sign-off command was not run at 800 ps, and no TT corner was timed.
- Scan shift was not timed again, since its clocks (10 ns) do not change.
- The tile's views are release 1.0's, written at 889 ps. Their arcs do not
  depend on the period.
- The set_max_delay bounds stayed at 889 ps, as committed.
- The SLVT what-if swaps the cells of one path at a time and times that path
  alone. It checks neither hold at FF, nor leakage and the idle power ratio,
  nor the other paths through the same cells.
- The path cell counts take the worst path of each failing endpoint only,
  and a cell shared by two classes is counted twice. Another 570 tile
  endpoints pass by less than 100 ps.
- Synthesis at 800 ps, and the effect of an added stage on area and power,
  were not tried.
- The script was seen to fail (``GRADE TIMING FAIL``, exit 1) when the fast
  tile view it names is missing. It also fails when a session's figures are
  missing or unread, or when any slack at 889 ps is negative.
