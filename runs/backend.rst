======================================
Clock tree and routing (runs 07 to 16)
======================================

Both levels were taken from placement to GDS with 8 threads. Slack figures
marked "sign-off" come from the sign-off command's own extraction and timer,
the others from the flow's extraction.

Tile
====

Run 07 routed cleanly but the GDS broke one rule of the kit's deck:

::

   fail rule/V1.S.3: 54 of 'Min. corner-to-corner spacing between two V1
   instances, both without a 5 nm M2 end-cap : 30nm' ... stock blocks have none

The grid's via stacks from the M1 rails up to M5 left short M2 pads. Run 08
put the rails on M1 and M2, joined along their length as the kit's own grid
does, and the deck found nothing. Runs 09 and 10 set the flow's estimates
from the kit's extraction rules and repaired setup once more after routing.
Run 10 is the tile of record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +13.8 ps
   * - Hold slack, FF
     - +18.6 ps
   * - Clock latency and skew
     - 129 ps, 11.3 ps
   * - Port-register skew
     - 7 ps
   * - Power, IR drop
     - 14.13 mW, 0.31% (limit 1%)
   * - Cells, utilization
     - 21,874, 63.4%
   * - Router violations, deck markers judged
     - 0, 0

Every clock gate of the tile has a tree of its own, with latencies of 136 to
147 ps. The tile's timing views for the top come from this routed tile.

Top
===

Run 11 cut the clock trunk into 75 um pieces, which left the scan outputs
99 ps short and called for 3,384 hold buffers, so it was stopped at the
clock tree. Run 12 used 150 um pieces of BUFx16f on the free top rows. Its
hold missed at 132 ends, because the flow's estimates put the trunk at about
250 ps against 129 ps once extracted. The padding between each lane's gate
and its registers is therefore set from estimates and then trimmed on
extracted wires (run 13).

Run 14 met setup but missed hold at FF by 3.3 ps in the sign-off, on scan
hops between lanes that the sign-off's extraction reads up to 9 ps worse than
the flow's:

::

   fail hold/func/FF: -0.003259 ns (at least 0),
   lane[7].u_lane.u_bus_stage.request[2]$_DFF_P_/QN to
   lane[8].u_lane.u_deskew.window[6][0]$_DFF_P_/SI; 2 of 15381 endpoints miss

The chain-end lockup latches also sat on the trunk leaves, 150 ps from the
mean of the port registers:

::

   fail port_skew/func/SS/clk_core: 0.14961 ns (at most 0.04445),
   scan_lockup_7/CLK at 0.3023, mean 0.4519; 8 of 229 port registers over

The final stage now buffers every register pin with under 12 ps of hold on a
fresh full extraction, and the lockup latches are fast latches clocked one
level up their own tree. Run 15 ended global routing one track over the
derated capacity. Run 16 lowered the top's layer adjustment to 0.15, routed
with no overflow, and passed the sign-off's placement, routing, slack,
clocks, electrical, parasitics and corners checks: setup +15.9 ps, hold
+2.5 ps, clock latency 452 ps, port-register skew 37.1 ps (limit 44.45 ps).
The sixteen trunk leaves land within 5.7 ps of each other, and the link
output registers within -7.7 to +12.4 ps of their mean.

Run 17: IR drop
===============

The first whole sign-off run of the top, on run 16, failed only its ir check
among the layout checks:

::

   fail drop/VSS: 2.0574 % (at most 2), 14.4 mV at lane[6].u_tile (465.948, 45.63)

The analysis takes each tile's current into its M5 supply pins at the middle
of each pin, and the nearest M6 VSS strap stood 1.43 um from that point, so
about 1.26 mA per pin ran along 12 squares of the 0.12 um pin, about 7 mV.
The M6 straps keep their width and 5.4 um pitch, and their offset now follows
from the tile's pin box so that one VDD and VSS pair straddles the pins'
middle. Most of the gain corrects for the analysis lumping each pin's current
at one point; in the tile the current enters along the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - IR drop, VSS
     - 2.06%
     - 1.50%
   * - IR drop, VDD
     - about 1.7%
     - 1.12%
   * - Setup, func SS (sign-off)
     - +15.9 ps
     - +3.1 ps
   * - Hold, func FF (sign-off)
     - +2.5 ps
     - +1.5 ps
   * - Port-register skew, clk_core
     - 37.1 ps
     - 21.2 ps
   * - Clock latency
     - 452 ps
     - 463 ps

The worst setup path is the same in both runs, ``link_standby_req`` to
``u_standby.standby_ack``. Its loss of 12.8 ps comes with the full re-place
and re-route that the grid change brings, and is not shown to come from the
straps themselves.

Runs 18 to 21: wires in the flow's timer, the tiles' latency, the bump array
=============================================================================

Flat timing on run 17 missed setup by 17.3 ps and hold by 9.5 ps, with the
tiles' registers clocked 31 to 78 ps after the top's. Reading the flat paths
against the tile's timing views showed why: the flow's own timer had never
seen the extracted wires. The extraction reaches the timer only through a
SPEF file, and the flow had extracted without writing and reading one, so
the timing that the flow's scripts read after an extraction in runs 07 to 17
had no wires: the final reports, the hold mending of the final stage and the
trimming of the lane padding. (The route stage's repair extracts on its own
and is not affected.) The tile's views of runs 10 to 17 were written that way too:
their mean register latency at SS was 83.5 ps, against 115.3 ps with the
wires, so the top balanced its lanes against a tile that was 32 ps faster
than its layout. The sign-off extracts on its own and was not affected; the
statements above that the estimates priced the clock wires "far above
extraction" (runs 12 and 13) compared estimates with wire-free timing.

Run 18 (tile) and run 19 (top) made these changes:

- A procedure writes and reads the SPEF after each extraction, and the views
  take the kit's via resistances, as the sign-off's extraction does. The
  flow's mean register latency of the tile then comes within 0.6 ps of the
  figure on the sign-off's own parasitics (115.3 and 114.8 ps).
- The port budgets are read again once the timer has wires, since the
  constraints pick the reference register nearest the mean arrival when they
  are read. On run 19's first attempt the route stage's repair had put four
  hold buffers (76 to 110 ps) on ``link_standby_req``'s paths while these had
  44 ps of hold to spare on the wires.
- The views stage writes the tile's mean register latency beside each
  Liberty file. Each tile's clock pin leaves its lane's tree for a branch of
  its own from the lane gate, padded so that the pin's arrival plus that
  latency meets the top registers' mean; the routed stage trims it with the
  rest.
- The lockup latches of the eight core chains take a branch of their own from
  the east trunk leaf. They open on the falling edge, which comes about 29 ps
  later than the rising one through that branch's buffers, and the branch is
  set so that the falling edge comes 30 ps before the top registers' mean:
  the scan outputs' functional budget then holds, and the latches stay inside
  the port registers' skew limit of 44.45 ps.

The tile's layout changed only in its repairs; its whole sign-off passed
(setup +15.6 ps, hold +18.3 ps). On run 19 the top's whole sign-off passed
every check but one:

::

   FAIL  electrical   12 of 13 items passed, 397 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fabric_n

with setup +30.1 ps and hold +9.5 ps, and the project's flat timing passed
for the first time (setup +15.6 ps at SS, hold +9.5 ps at FF). The placement
stage's setup repair had taken out ``rst_fabric_n``'s port buffer. Run 20
gives a buffer back to any port that lost it, after each stage's repair, and
the final stage stops if one is missing; its timing checks passed (setup
+14.7 ps, hold +8.9 ps). That stop was seen once on a bad input: with
``rst_fabric_n``'s buffer taken out of a copy of run 21's database, the same
test ended with "Ports: 1 meet logic with no buffer: rst_fabric_n".

Run 20 was also the first fed at the plan's bump array instead of at every M9
strap: a checkerboard of VDD and VSS bumps at a 40 um pitch, each a 16 um pad
on its net's M9 straps (``scripts/bump_sources.py``). The grid of runs 16 to
20 had 1.6 um straps at a 20 um pair pitch on M8 and M9:

::

   fail drop/VDD: 2.2317 % (at most 2), 15.6 mV at lane[13].u_tile (965.1, 45.63)
   fail drop/VSS: 2.4577 % (at most 2), 17.2 mV at lane[1].u_tile (109.548, 45.63)

M8 and M9 carry power alone. Run 21 gives them 2 um straps, the widest that
the grid builder allows, at the least spacing for that width: a pair every
6 um on M9 and every 12 um on M8, with via arrays of at most 4 by 4 cuts
between them. The drop fell to 1.57% on VDD and 1.58% on VSS, and the drc,
lvs, grid and routing checks passed on it.
