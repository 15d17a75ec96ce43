====================================
Tile port budgets at 800 ps, flat
====================================

The tile is signed off on its own with port budgets counted from the mean
clock arrival of its registers. At 800 ps its ``scan_out`` paths start at the
lockup latches, which launch on the falling edge at 400 ps, and miss the
0.30 ns output budget by 17.0 ps (the record "Release 1.1's layouts timed at
800 ps"). We measured what the top's paths actually give and need at every
tile pin, so that the speed grade's budgets (the plan's "Speed grade
1.25 GHz") are no kinder to the tile than flat timing supports.

What was run
============

Release 1.1's routed layouts were timed flat as ``make grade-timing`` times
them: run 23's top (final DEF sha256 ``7b1d3007...``) with sixteen copies of
run 18's tile (sha256 ``c7dac1c0...``), netlists and parasitics extracted
from those DEFs, ``scripts/flat_design.tcl`` as the loader, clocks
propagated, 5% OCV, 27 ps setup and 8 ps hold uncertainty. The committed
functional SDC of each level was read from a copy with ``clk_core`` and the
three one-period bounds at 800 ps. One timing session each ran the flat
design at SS and at FF, and the tile alone at SS and at FF. The flat
sessions gave -84.0 ps of setup and +10.9 ps of hold and the tile alone
-73.4 ps and +18.3 ps, the figures of the 800 ps record, so they stand for
that run.

For every pin of every tile but ``scan_en``, which case analysis holds at 0,
we took two measures at SS (setup) and FF (hold):

- From the mean: the latest (SS) or earliest (FF) arrival at the tile pin,
  less the mean clock arrival of that tile's rising-edge registers (midway
  between early and late, as the sign-off takes the mean), and less the tile's
  own wire from pin to port buffer (0.3 to 7 ps). For an output, the top
  side's need after the pin as an output delay: the period plus the mean,
  less the 27 ps uncertainty, less the required time at the pin (setup), or
  the mean plus 8 ps less the hold required time (hold).
- Equivalent: the port delay at which the tile's own timing of the same
  path gives exactly the flat slack, that is the present budget plus the
  tile-alone slack less the flat slack (hold: the flat slack less the
  tile-alone slack). It carries what the tile alone does not see: OCV on the
  top's tree ahead of the tile (about 350 ps at SS), the falling edge's lag
  through that tree, and the credit for the clock path that flat timing
  finds common to both ends.

The sixteen tiles' mean arrivals lie from 464.8 to 496.9 ps at SS (mean
481.3 ps) and from 292.0 to 312.3 ps at FF.

Results
=======

Worst of all sixteen tiles, in ps from the tile's mean arrival. The last
column is the largest budget at which release 1.1's tile alone still meets
setup at 800 ps, and the least minimum delay at which it still meets hold.

.. list-table::
   :header-rows: 1

   * - Ports, setup at SS
     - From the mean
     - Equivalent
     - Flat slack
     - Tile 1.1 takes
   * - ``adc_data`` in
     - 524.7 (lane 15)
     - 537.7 (lane 15)
     - +72.0
     - 596.9
   * - ``rst_n`` in
     - 349.4 (lane 2)
     - 330.5 (lane 2)
     - +9.3
     - 338.3
   * - ``cfg_`` inputs
     - 372.2 (lane 13, ``cfg_freeze[0]``)
     - 346.5 (lane 13, ``cfg_freeze[0]``)
     - +267.6
     - 595.2
   * - ``scan_in``
     - 558.7 (lane 0)
     - 544.4 (lane 8)
     - +58.8
     - 599.1
   * - ``rx_data`` out
     - 51.0 (lane 15)
     - 88.7 (lane 15)
     - +462.2
     - 547.3
   * - ``cfg_ack`` out
     - 499.1 (lane 11)
     - 538.7 (lane 11)
     - +65.0
     - 598.0
   * - ``cfg_rdata`` out
     - 181.6 (lane 7)
     - 214.9 (lane 7)
     - +388.0
     - 580.9
   * - ``scan_out``
     - 182.7 (lane 7)
     - 226.3 (lane 7)
     - +58.8
     - 283.0

.. list-table::
   :header-rows: 1

   * - Ports, hold at FF
     - From the mean
     - Equivalent
     - Flat slack
     - Tile 1.1 takes
   * - ``adc_data`` in
     - -2.6 (lane 2)
     - -11.4 (lane 2)
     - +16.3
     - -18.3
   * - ``rst_n`` in
     - +23.9 (lane 8)
     - +41.1 (lane 8)
     - +66.2
     - -25.0
   * - ``cfg_`` inputs
     - +8.4 (lane 15, ``cfg_rate[1]``)
     - +28.1 (lane 15, ``cfg_rate[1]``)
     - +51.2
     - -21.0
   * - ``scan_in``
     - +398.1 (lane 0)
     - +418.3 (lane 0)
     - +446.3
     - -20.1
   * - ``rx_data`` out
     - -4.2 (lane 11)
     - -28.3 (lane 11)
     - +31.6
     - -58.9
   * - ``cfg_ack`` out
     - +23.9 (lane 10)
     - +2.8 (lane 10)
     - +66.2
     - -63.1
   * - ``cfg_rdata`` out
     - +16.7 (lane 13)
     - -6.7 (lane 14)
     - +54.5
     - -60.4
   * - ``scan_out``
     - +18.0 (lane 15)
     - +8.3 (lane 15)
     - +443.0
     - -426.5

``rx_error`` drives nothing at the top, so no flat path bounds it. Every
``scan_in`` is driven by a lockup latch on the falling edge, the top's own
chain-head latches for tile 0 and the previous tile's for the others. The
rising-edge arrivals do not depend on the period, so release 1.0's budgets
of 0.40 ns on ``adc_data`` and 0.30 ns on ``rst_n`` and the ``cfg_`` inputs
were already below what flat timing shows at 889 ps. The top's timing
against the tile's views and the flat timing covered those paths, and both
passed.

Where the top's side comes from
===============================

The ADC paths carry the top's hold buffers in the south band, about 110 ps
at SS, and the 355 ps budget counts from the late arrival of a reference
register near the mean. Lane 15's ``adc_data[7]``, delays and times in ps:

::

      1.52  516.56 ^ lane[12].u_tile/u_mic.product[2][2][1][9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    355.00  871.56 v input external delay
     39.91  913.14 v hold10300/Y (BUFx4_ASAP7_75t_R)
     29.62  942.76 v input3998/Y (BUFx2_ASAP7_75t_R)
     39.05  981.80 v hold16398/Y (BUFx4_ASAP7_75t_R)
     33.52 1015.32 v hold18363/Y (BUFx2_ASAP7_75t_R)
     19.70 1035.03 v lane[15].u_tile/input1180/Y (BUFx3_ASAP7_75t_SL)

Lane 2's ``rst_n`` arrives 349 ps after its tile's mean, 240 ps of it in
six repair buffers between the lane's reset stage and the pin, where lane
8's arrives after 130 ps. Lane 11's ``cfg_ack`` passes three cells of the
lane and six buffers that fan it out to the 32 cells of the lane's response
multiplexer, 460 ps after the pin. The hop from lane 7's ``scan_out[1]``
ends in lane 8's tile, whose own hold buffers count on this side:

::

    400.00  400.00   clock clk_core (fall edge)
    539.70  939.70   clock network delay (propagated)
      0.00  939.70 v lane[7].u_tile/scan_lockup_1/CLK (DLLx1_ASAP7_75t_L)
     55.19  994.89 v lane[7].u_tile/scan_lockup_1/Q (DLLx1_ASAP7_75t_L)
     20.63 1015.52 v lane[7].u_tile/output1274/Y (BUFx2_ASAP7_75t_SL)
     29.63 1125.84 v lane[8].u_tile/hold2315/Y (BUFx2_ASAP7_75t_R)
      0.05 1154.21 v lane[8].u_tile/u_adapt.input_delay[2][0][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
             58.77   slack (MET)

Budgets
=======

The plan derives the speed grade's budgets from the larger of the two
measures and a margin. A copy of the tile's SDC with those budgets was timed
on release 1.1's tile at SS and FF, and each boundary path's slack compared
with its flat slack in all sixteen tiles. No path has more slack in the
tile's own timing than flat. The least difference is 31.3 ps at SS
(``cfg_ack``, lane 11) and 11.7 ps at FF (``rx_data``, lane 11).

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.0 (ns, max / min)
     - Speed grade (ns, max / min)
     - Tile 1.1 at the grade's budgets
   * - ``adc_data``
     - 0.40 / 0
     - 0.57 / -0.03
     - setup +26.9 ps, hold -11.7 ps
   * - ``rst_n``
     - 0.30 / 0
     - 0.38 / 0
     - setup -41.7 ps
   * - ``cfg_`` inputs
     - 0.30 / 0
     - 0.40 / -0.01
     - setup +195.2 ps, hold +11.0 ps
   * - ``scan_in``
     - 0.30 / 0
     - 0.59 / 0
     - setup +9.2 ps
   * - ``rx_data``, ``rx_error``
     - 0.30 / 0
     - 0.30 / -0.04
     - setup +247.3 ps, hold +18.9 ps
   * - ``cfg_ack``
     - 0.30 / 0
     - 0.57 / -0.01
     - setup +28.1 ps
   * - ``cfg_rdata``
     - 0.30 / 0
     - 0.30 / -0.02
     - setup +280.9 ps
   * - ``scan_out``
     - 0.30 / 0
     - 0.26 / -0.01
     - setup +23.0 ps (1.0's budget: -17.0 ps)

The comparison ran with ``cfg_ack``'s minimum at -0.02 ns. At -0.01 ns its
least difference at FF is 12.8 ps instead of 22.8 ps.

Not run or not checked
======================

- The measurement ran in timing sessions outside the repository, which read
  the committed loader and SDC copies. Its script is not committed, and no
  make target repeats it.
- TT was not timed, and the shift mode was not measured, since its 2.5 ns
  budgets and 10 ns clock do not change.
- The sign-off command was not run with the new budgets.
- The figures are release 1.1's layouts. The grade's new top will move them,
  which the plan's margin is for. Its flat timing measures them again.
