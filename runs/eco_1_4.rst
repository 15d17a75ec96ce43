==============================================
Release 1.4: the metal-only change (run 37)
==============================================

Release 1.4 adds HOLD to every lane's PRBS_CTRL and sets the revision byte
to 0x03, on release 1.3's routed top and in metal alone (the plan's section
"Release 1.4"). Run 37 is the ECO stage on release 1.3's top of run 36,
built by make from the working tree on the way to the release commit. Its
final DEF is ``f20b5607...`` (sha256). The tile is run 33's, unchanged.

Mapping
=======

``make release-1-4-plan`` mapped the change onto 1.3's routed netlist by
function (``scripts/spare_eco.py``). The first mapping, reviewed before the
stage was first run, took 103 spares and four free tie-highs. The review
(findings R53 to R59) showed that a free tie-high that takes a net counts
as an added cell in the frozen check, and that the script's self-check
passed a mapping with a count enable left ungated in lanes 3 and 10. Both
were mended before the stage ran. The mapping now takes 103 spares and no
tie, and the self-check holds every error register to the RTL's function:

::

   spare eco: 16 lanes, 103 spare cells, 18 count enables gated, self-check passed on 4096 patterns

   make release-1-4-plan-fault (lanes 3 and 10 left ungated):
   spare eco: the self-check fails:
     lane 3: lane[3].u_lane.subchannel[0].u_check.cycle_errors[0]$_SDFF_PP0_
     ... (16 error registers)

Synthesis of 1.3's and 1.4's RTL, simulated on the same register values,
changes exactly the expected next states: 144 error registers, 16 response
bits and the 16 new HOLD registers (``changed_cones.txt``).

The stage
=========

The stage connected the 103 spares and swapped the revision ties, removed
the wires of 305 nets, and routed them by incremental global and detailed
routing on M2 to M7 in about a minute. The detailed router started with 18
violations and ended with none after its second optimization pass:

::

   ECO: 103 spare cells connected, 305 nets routed again
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The stage repeated byte for byte in a second run at eight threads
(``f20b5607...`` both times).

The own check of the rerouted nets compares every signal net of the two
DEFs. All 305 listed nets changed, and six more nets, not on the list, have
new wires and the same connections: the detailed router moved them to clear
its violations.

::

   305 nets on the stage's list, 311 nets changed, 0 listed nets unchanged
   6 nets off the list with new wires and the same connections, moved by the router:
     lane[13].u_lane._1095_
     lane[13].u_lane._1100_
     lane[6].u_lane._1354_
     lane[8].u_lane._1056_
     net3252
     net3298
   REROUTED NETS PASS

So the stage routes the touched nets alone, but the router then moves six
neighbours, and the request to route only the touched nets is not met for
those six. No connection changed outside the list. The sign-off records
``nets_rerouted = 310``. Holding every other net in place would need the
held nets made special in a scratch session and the routed nets spliced
back into the DEF. That was not tried, and the item stays open.

Timing of the changed paths
===========================

The stage's own timing on extracted wires (``slack.tsv``, the same pins as
the plan's table) against release 1.3's, in ps:

.. list-table::
   :header-rows: 1

   * - Path to
     - Setup at SS, 1.3
     - Setup at SS, 1.4
     - Hold at FF, 1.3
     - Hold at FF, 1.4
   * - HOLD's D (1.3: the PRBS_CTRL enable flop)
     - +268.6
     - +250.9
     - +40.9
     - +34.3
   * - PRBS_CTRL enable flop
     - +268.6
     - +191.1
     - +40.9
     - +41.0
   * - error registers
     - +125.5
     - +10.3
     - +60.2
     - +60.2
   * - response bit 3
     - +209.9
     - +167.9
     - +36.3
     - +25.7

The top's worst setup slack is now +10.3 ps, on lane 10's first error
register, against +38.4 ps in release 1.3; hold is +10.8 ps. The plan's
estimate for that path was +47 ps: the count gate there is an AO22x1 that
drives the ten loads of the enable's root from a cluster 23.5 um away, and
the reach table's 31 ps for a gate at light load understates it by about
37 ps. Every changed path closes, so no path was mapped again.

Equivalence
===========

An equivalence check of the routed 1.4 netlist against the 1.4 RTL, as
first written for ``make release-1-4-equivalence``, gave NOT-EQUIVALENT at
the tiles' scan inputs: the routed netlist's stitched chains drive them,
while the reference takes them from the ports. The target now proves 1.4's
synthesis against 1.4's RTL (EQUIVALENT), and the sign-off's equiv check
proves the fixed layout against that synthesis, so the two make the chain.
The sign-off's logic checks on the working build:

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 22522 compare points rest on 20000 random cycles (u_standby.lanes_enabled[1])
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted = 310, with no bound

The spare check of the fixed top passed: revision 0x03 read from the
layout, 103 of the 720 spares used and 617 free, every free spare still held, and the
change list equal to the spares that the layout takes.
