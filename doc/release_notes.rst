=============
Release notes
=============

Documents after release 1.4
===========================

The design did not change. The interface document now gives POWER's lane
count as one cycle behind its other fields, counts rule 3's window for an
access that waits under rule 2 from the rise of STATUS[0], and states
several outcomes that it left open. The integration notes now give the
minimum width of ``rst_fabric_n`` and allow a standby request to be
withdrawn before the acknowledge. Each statement holds for every release
from 1.0 on.

Release 1.4
===========

Release 1.4 is release 1.3 changed in metal alone. The tile is release
1.3's, and at the top every cell, filler and clock tree stays where release
1.3 put it, with the same base layers and the same wires and vias on M8 and
M9. The function is release 1.3's with two changes.

New in this release:

- HOLD, bit 3 of every lane's PRBS_CTRL. While HOLD is 1 the lane's three
  PRBS error counters keep their counts and the checkers keep running, so
  software can read the three PRBS_COUNT registers as one snapshot. When
  HOLD returns to 0, counting resumes from the held counts and no error of
  the held cycles is added. A clear still clears while held. HOLD reads
  back in bit 3, resets with the lane's registers and keeps its value in
  standby (the interface document's section "PRBS hold").
- ID reads 0x52584403.

The change is built from 103 of the top's 720 spare cells (16 scan flops,
87 gates), with the revision tie of bit 0 swapped, and 305 nets routed
again. The detailed router also moved six neighbouring nets, whose
connections are unchanged. The hand-off lists the spares used, by lane and
cluster, the nets routed again and the revision tie. The top's scan
patterns must be generated again, since 16 spare flops now hold HOLD.

Release 1.4 is commit 8fba5c4, tagged ``v1.4``. Changed figures, from its
release run on run 37's layout, the same as the working build's (release 1.3
in parentheses): setup at SS +25.5 ps at the top (+38.4 ps), on a count gate
of lane 10; hold at FF +9.9 ps at the top (+9.7 ps); flat timing +13.4 ps
of setup and +9.9 ps of hold (+13.4 ps and +9.7 ps); power at TT 276.7 mW
(276.7 mW); static IR drop at the top 1.79% (1.79%); the link output
registers within 18.2 ps of their mean at SS (18.2 ps); idle power 4.34% of
full load at TT (4.34%). The tile's figures are release 1.3's.

``make signoff`` now rebuilds every release's layouts, holds each to its
released SHA-256 and signs off release 1.4. ``make signoff-all`` signs off
every release, and ``make handoff-1-4`` gathers release 1.4's views with the
spare list and the change list.

Release 1.3
===========

Release 1.3 is the 1.25 GHz grade of release 1.2 built as a base that a
later fix can change in metal alone. Its function, ports, register map,
pins, outline, power grid, clocks, constraints and port budgets are release
1.2's, and ID still reads 0x52584402.

New in this release:

- Spare cells in every tile (20 clusters, 460 cells, 1.9% of the tile's
  cell area) and at the top (36 clusters, 828 cells, 2.2% of the top's own
  cell area), each cluster with logic gates, AO/OA select cells, inverters
  and a buffer, free tie cells and four scan flops on its region's clock
  trees. Every register is within 20 um of a spare of each kind in the
  tile and within 25 um at the top, for the spare flops within its own
  clock domain. The hand-off lists every spare by cluster, kind, domain and
  place.
- The revision byte of ID (0x02) comes from a tie-high and a tie-low for
  each bit, side by side next to the AHB slave, so that a metal change can
  set the next revision.
- The spare flops lie in the scan chains, so the chains are longer (6,691
  to 6,709 flops in a core chain, 96 in the fabric chain) and ATPG patterns
  must be generated again. The chain ports and order are unchanged.

Changed figures, from the release run of commit 7d057a8 on the layouts of runs 33 and 36, the same as the working build's (release 1.2 in
parentheses): setup at SS +0.8 ps in the tile (+1.1 ps), +38.4 ps at the top
(+24.2 ps) and +13.4 ps flat (+3.2 ps); hold at FF +1.5 ps in the tile
(+0.6 ps), +9.7 ps at the top (+11.2 ps) and flat (+11.2 ps); power at TT
276.7 mW (272.9 mW); static IR drop 0.32% in the tile (0.30%) and 1.79% at
the top (1.77%); the link output registers within 18.2 ps of their mean at
SS (10.7 ps); idle power 4.34% of full load at TT (4.42%). The clock's mean insertion at the port registers is 0.484 ns
at SS (0.496 ns); the integration notes give every corner and port group.

A fix in metal may change signal wires and vias on M2 to M5 in the tile and
M2 to M7 at the top, never M1, the supply straps or a pin. The plan's
section "Spare cells and metal-only changes" gives how a fix is mapped onto
the spares and checked, and which paths have the slack for one. No such fix
has been made yet.

``make signoff-1-3`` rebuilds and signs off this release from a clean
checkout, and ``make handoff-1-3`` gathers its views.
