=================
Integration notes
=================

``rxdsp_top`` is the receive DSP of one link direction, a strip of sixteen
hardened ``rxdsp_tile`` copies under a thin top level. These notes give what
the chip team needs to place, clock, power and test it without reading the
RTL. They describe release 1.1, whose top is run 23 (the ECO on release
1.0's top, run 22) with run 18's tiles. Figures come from the level report,
timed flat with extracted parasitics, unless another run is named, and a
figure that moved from release 1.0 gives the 1.0 value in parentheses.

Outline and pins
================

The die is 1,148.688 x 96.930 um (111,342 um2). The sixteen tiles stand in
one row in lane order from west to east, all R0, each 63.072 x 82.620 um at
a pitch of 71.280 um, with 8.208 um channels between them and one at the west
end. A south band of 4.32 um holds the ADC port buffers, and a north band of
9.99 um holds the lane logic and, above tiles 7 and 8, the central units.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``adc_data``
     - south
     - M5
     - lane l's 96 bits straight below tile l's own ADC pins, over the lane's
       wire-group bumps, in wire order
   * - ``link_data``
     - north
     - M5
     - lane l's 12 bits above lane l, clear of the central pins
   * - ``clk_core``
     - north
     - M5
     - the middle of the edge
   * - ``ahb_*``
     - north
     - M5
     - west of the middle
   * - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``link_standby_req``, ``link_standby_ack``, ``link_valid``,
       ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
     - north
     - M5
     - east of the middle
   * - ``scan_in[7:0]``
     - west
     - M4
     - level with tile 0's scan inputs
   * - ``scan_out[7:0]``
     - east
     - M4
     - level with tile 15's scan outputs

The front end should abut the south edge. The link-layer consumer sits
across the floorplan, and its wiring must fit the 445 ps output budget.

Keep-outs and layers
--------------------

- The block routes signals on M2 to M7, and over the tiles on M6 and M7
  only. The chip must not route over the block below M8.
- M8 and M9 carry the block's power mesh and no signal. The block's supply
  pins are its M9 straps.
- The block contains no macro other than the tile, and needs no halo beyond
  its outline.

Power
=====

The grid has M1 and M2 rails, M5 straps continuing the tiles' own, an M6 pair
over the middle of each tile's M5 supply pins, M7 straps, and an M8 and M9
mesh of 2 um straps at the least spacing for that width: a VDD and VSS pair
every 12 um on M8 and every 6 um on M9.

The static IR limit of 3% per rail is shared out as 1% inside each tile and
2% at the top. The top's analysis is fed at an assumed array of power bumps
at a 40 um pitch over the whole block: a checkerboard of VDD and VSS bumps,
each a 16 um pad on its net's M9 straps, with the bump columns midway
between a VSS strap and the VDD strap east of it (written by
``make bump-sources``). The chip's bumps must be at least as dense, or the
analysis must be repeated. The sign-off found 1.58% at the top and
0.31% inside the tile.

In link standby the lane clocks stop at gates next to each tile, so only the
clock root and trunk, the central units and a few lane control registers
toggle. On the testbench's workload at TT the block draws 182.1 mW at full
load (181.9 mW) and 8.30 mW in standby (8.29 mW), 4.56%, of which the clock
network draws 1.44 mW (1.43 mW).

Clocks
======

``clk_core`` is the link PLL's divided clock at 1.125 GHz. It is neither
divided nor forwarded inside the block. ``clk_fabric`` (400 MHz) is
asynchronous to it, and every crossing goes through the AHB handshake.

Port budgets count from the mean clock arrival at the block's port
registers, so the chip's tree must be balanced to that mean. The insertion
delay from the clock pin and the spread of the port registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean insertion (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 1,759
     - 0.480
     - 0.452
     - 0.499
     - 46.2
   * - ``clk_core``
     - TT
     - 1,759
     - 0.367
     - 0.344
     - 0.381
     - 37.7
   * - ``clk_core``
     - FF
     - 1,759
     - 0.303
     - 0.282
     - 0.316
     - 33.8
   * - ``clk_fabric``
     - SS
     - 67
     - 0.091
     - 0.089
     - 0.093
     - 3.5
   * - ``clk_fabric``
     - TT
     - 67
     - 0.067
     - 0.065
     - 0.069
     - 4.3
   * - ``clk_fabric``
     - FF
     - 67
     - 0.053
     - 0.050
     - 0.055
     - 4.8

The 80 FREEZE registers of release 1.1 are not port registers. Each of the
insertion delays above grew by 1 to 3 ps from release 1.0 (0.477, 0.364 and
0.301 ns for ``clk_core``), and the spread of the ``clk_core`` port registers
by 1.4 to 2.0 ps (44.2, 36.1 and 32.4 ps).

The 192 link output registers lie within 16.9 ps of their mean at SS
(16.1 ps), 13.8 ps at TT (13.1 ps) and 12.1 ps at FF (11.5 ps), against the
plan's 30 ps. The tiles' registers arrive 11.7 ps after the mean of the top's
own registers at SS (12.2 ps), 8.8 ps at TT (9.1 ps) and 8.0 ps at FF
(8.2 ps).

Port timing
===========

Worst slack of each port group in the functional mode, with the
specification's budgets counted from the mean register arrival, and release
1.0's where it moved by 2 ps or more:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup SS (ns)
     - Setup TT (ns)
     - Setup FF (ns)
     - Hold SS (ns)
     - Hold TT (ns)
     - Hold FF (ns)
   * - ``adc_*`` in
     - 0.355
     - 0.161 (0.163)
     - 0.277
     - 0.336 (0.338)
     - 0.070
     - 0.037
     - 0.016
   * - ``link_standby_req`` in
     - 0.445
     - 0.005
     - 0.131
     - 0.192
     - 0.092
     - 0.057
     - 0.038
   * - ``link_*`` out
     - 0.445
     - 0.151
     - 0.239
     - 0.287
     - 0.117 (0.113)
     - 0.079 (0.077)
     - 0.054
   * - ``ahb_*`` in
     - 1.1
     - 0.636 (0.689)
     - 0.891 (0.916)
     - 1.031 (1.043)
     - 0.038
     - 0.019
     - 0.012
   * - ``rst_fabric_n`` in
     - 1.1
     - 0.835 (0.852)
     - 1.014 (1.024)
     - 1.110 (1.117)
     - 0.060
     - 0.037
     - 0.027
   * - ``ahb_*`` out
     - 1.1
     - 1.127 (1.131)
     - 1.208 (1.211)
     - 1.254 (1.256)
     - 0.125
     - 0.082
     - 0.057

``link_standby_req`` is the tightest input: it steers the standby
sequencer's next state late in the cycle. The AHB inputs lost 53 ps of setup at SS
in release 1.1, on the path from ``ahb_hsize`` into read data bit 0, whose
ID cone the ECO rebuilt with two repair buffers on its way. ``rst_core_n`` enters only its
synchronizer, is bounded by one core period (setup slack 0.835 ns at SS) and
has no hold check. In scan shift every port has
2.5 ns at 100 MHz.

Resets, standby and registers
=============================

The interface document gives the ports, the AHB register map, the access
rules, the standby handshake and the reset outcomes. The points that bind
the chip are these:

- ``rst_core_n`` is asynchronous and must stay low for at least 32 core
  cycles. It is synchronized inside the block.
- ``rst_fabric_n`` is the AHB bus's reset and also resets the bus's master
  and interconnect. It may fall at any time, must be at least 4 fabric
  cycles wide, and must rise after a rising edge of ``clk_fabric``, within
  the AHB input budget, as an AHB system's reset controller releases
  ``HRESETn``. The slave then takes a transfer in the first cycle after the
  reset.
- ``link_standby_req`` is synchronous to ``clk_core``. It may be withdrawn
  before ``link_standby_ack`` rises, as the interface document's "Standby"
  says, and once dropped after the acknowledge it stays low until the
  acknowledge falls.

Release 1.1 adds one register to each lane and changes one value:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
     - Reset
   * - 0x1000 + 0x100*l + 0x14
     - FREEZE (lane l)
     - RW
     - [4:0] freeze of W, O, F, H and T in tile l alone, ORed with ADAPT[8:4]
     - 0
   * - 0x0000
     - ID
     - RO
     - [7:0] revision, 0x02 (0x01)
     - 0x52584402

Software that reads ID to tell the releases apart must compare the low
byte. Nothing else in the map, the ports or the reset outcomes changed.

Scan
====

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high, the only
shift control, which also opens every clock gate. Core chain n enters at
``scan_in[n]`` on the west edge and runs through a head of the top's own
core flops (from the western half of the strip), a lockup latch, chain n of
the sixteen tiles from tile 0 to tile 15, and a tail of top flops (from the
eastern half) to a lockup latch at ``scan_out[n]`` on the east edge. Each
tile chain ends in a lockup latch of its own. The lockup latches open while
the clock is low. Chain 8 holds the ``clk_fabric`` flops and ends in its own
lockup latch. No chain ends on a synchronizer's first stage. The scan shift
check on the changed top measured these lengths, each equal to the flops
traced in the netlist. A chain marked inverted delivers the complement of
what was shifted in. The ECO added the 80 FREEZE flops to chains 0 to 5, so
those chains grew and four of them changed polarity.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Top flops
     - Tile flops
     - Lockup latches
     - Polarity
   * - 0
     - 6,512 (6,502)
     - 816 (806)
     - 5,696 (16 x 356)
     - 18
     - true
   * - 1
     - 6,535 (6,520)
     - 823 (808)
     - 5,712 (16 x 357)
     - 18
     - inverted (true)
   * - 2
     - 6,507 (6,502)
     - 811 (806)
     - 5,696 (16 x 356)
     - 18
     - inverted (true)
   * - 3
     - 6,550 (6,520)
     - 838 (808)
     - 5,712 (16 x 357)
     - 18
     - true
   * - 4
     - 6,519 (6,504)
     - 823 (808)
     - 5,696 (16 x 356)
     - 18
     - inverted (true)
   * - 5
     - 6,523 (6,518)
     - 811 (806)
     - 5,712 (16 x 357)
     - 18
     - inverted (true)
   * - 6
     - 6,505
     - 809
     - 5,696 (16 x 356)
     - 18
     - inverted
   * - 7
     - 6,521
     - 809
     - 5,712 (16 x 357)
     - 18
     - inverted
   * - 8 (``clk_fabric``)
     - 88
     - 88
     - 0
     - 1
     - true

Inside a tile, chains 0, 2, 4 and 6 hold 356 flops and chains 1, 3, 5 and 7
hold 357, and the odd chains are inverted.

Each lane's five FREEZE flops sit together in one chain, among the top's
own flops of the head (lanes 0 to 7) or the tail (lanes 8 to 15). The table
gives the number of flops ahead of the first of them, counted from
``scan_in`` and including the tiles' flops, and the order of the bits from
``scan_in``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Chain
     - Flops ahead
     - Bits in order
   * - 0
     - 0
     - 383
     - 0, 1, 2, 4, 3
   * - 1
     - 1
     - 368
     - 2, 0, 1, 3, 4
   * - 2
     - 3
     - 60
     - 2, 1, 4, 0, 3
   * - 3
     - 3
     - 90
     - 2, 4, 0, 1, 3
   * - 4
     - 5
     - 294
     - 0, 1, 4, 2, 3
   * - 5
     - 3
     - 290
     - 2, 4, 0, 1, 3
   * - 6
     - 4
     - 255
     - 4, 0, 2, 1, 3
   * - 7
     - 3
     - 227
     - 2, 4, 0, 3, 1
   * - 8
     - 4
     - 6,295
     - 1, 0, 4, 3, 2
   * - 9
     - 1
     - 6,293
     - 3, 0, 4, 2, 1
   * - 10
     - 0
     - 6,238
     - 3, 2, 4, 0, 1
   * - 11
     - 3
     - 6,249
     - 3, 1, 4, 2, 0
   * - 12
     - 4
     - 6,422
     - 3, 4, 2, 1, 0
   * - 13
     - 3
     - 6,488
     - 4, 2, 3, 0, 1
   * - 14
     - 1
     - 6,495
     - 3, 2, 4, 1, 0
   * - 15
     - 2
     - 6,117
     - 3, 1, 2, 4, 0

In shift mode the worst flat setup slack is 2.400 ns at SS and the worst
hold slack 11.8 ps at FF (11.9 ps), from the flat timing of the changed top.

Speed grade 1.25 GHz (release 1.2)
==================================

Release 1.2 runs release 1.1's function with ``clk_core`` at 800 ps, so the
192 bits of each cycle carry 240 Gb/s per direction. Both levels were built
afresh (runs 27 and 31), and the sections above describe release 1.1. For
the chip, the grade keeps:

- the outline, the tile row and channels, every pin on the same edge and
  place and layer, the routing layers, the power grid and the assumed bump
  array,
- the ports, the register map and the behaviour at the ports and
  registers. The standby sequencer was rewritten for timing and proved equal
  to release 1.1's RTL, so standby and reset keep their cycle timing. ID
  reads 0x02 as in release 1.1, so software cannot tell the grade from it
  by a register.
- ``clk_fabric`` at 2.5 ns, scan shift at 100 MHz, the scan ports and the
  chain order (eight core chains through the sixteen tiles and the fabric
  chain), and the top's port budgets (ADC inputs 355 ps, link ports 445 ps,
  AHB 1.1 ns, minimum delays 0).

What changes:

- ``clk_core`` is 800 ps, and the bounds on both clock crossings and on
  ``rst_core_n`` are one core period, 800 ps.
- The clock tree is a little longer. The chip balances to the mean of the
  port registers:

  .. list-table::
     :header-rows: 1

     * - Clock
       - Corner
       - Port registers
       - Mean insertion (ns)
       - Earliest (ns)
       - Latest (ns)
       - Skew (ps)
     * - ``clk_core``
       - SS
       - 1,759
       - 0.496
       - 0.468
       - 0.507
       - 38.5
     * - ``clk_core``
       - TT
       - 1,759
       - 0.379
       - 0.357
       - 0.388
       - 31.1
     * - ``clk_core``
       - FF
       - 1,759
       - 0.312
       - 0.293
       - 0.321
       - 27.3
     * - ``clk_fabric``
       - SS
       - 67
       - 0.069
       - 0.068
       - 0.071
       - 3.1
     * - ``clk_fabric``
       - TT
       - 67
       - 0.050
       - 0.048
       - 0.052
       - 3.9
     * - ``clk_fabric``
       - FF
       - 67
       - 0.040
       - 0.037
       - 0.041
       - 4.5

  The link output registers lie within 10.7 ps of their mean at SS, 9.0 ps
  at TT and 7.6 ps at FF. The tiles' registers arrive 20.0 ps after the mean
  of the top's own at SS, 14.9 ps at TT and 12.8 ps at FF.

- In the functional mode the core chain outputs ``scan_out[0]`` to
  ``scan_out[7]`` leave lockup latches that open on the falling edge, so
  their functional budget is 0.12 ns, that of a hop from one tile into the
  next, in place of 0.30 ns. The chip continues a chain into a scan input,
  as the tiles do. ``scan_out[8]`` keeps 1.1 ns.
- Port timing at 800 ps, worst slack of each group in the functional mode:

  .. list-table::
     :header-rows: 1

     * - Ports
       - Budget (ns)
       - Setup SS (ns)
       - Setup TT (ns)
       - Setup FF (ns)
       - Hold SS (ns)
       - Hold TT (ns)
       - Hold FF (ns)
     * - ``adc_*`` in
       - 0.355
       - 0.056
       - 0.179
       - 0.242
       - 0.078
       - 0.044
       - 0.022
     * - ``link_standby_req`` in
       - 0.445
       - 0.003
       - 0.101
       - 0.155
       - 0.077
       - 0.045
       - 0.029
     * - ``link_*`` out
       - 0.445
       - 0.130
       - 0.196
       - 0.233
       - 0.069
       - 0.046
       - 0.033
     * - ``ahb_*`` in
       - 1.1
       - 0.686
       - 0.926
       - 1.055
       - 0.037
       - 0.021
       - 0.014
     * - ``rst_fabric_n`` in
       - 1.1
       - 0.918
       - 1.069
       - 1.151
       - 0.103
       - 0.066
       - 0.047
     * - ``ahb_*`` out
       - 1.1
       - 1.110
       - 1.200
       - 1.251
       - 0.121
       - 0.077
       - 0.053

  ``link_standby_req`` keeps 3.2 ps at SS in flat timing, the thinnest port
  of the grade, and 24.2 ps in the sign-off's timing with the tile's views.
  The ADC inputs keep 56 ps at the top, while inside each tile the ADC
  capture registers keep 1.1 ps of setup and 0.6 ps of hold against the
  tile's own budgets.
- Power rises with the clock. The sign-off's power at TT is 272.9 mW for
  the top with its sixteen tiles (release 1.1: 244.2 mW) and 15.8 mW for a
  tile (14.1 mW). The idle power check's workload draws 202.9 mW at full
  load and 8.98 mW in standby at TT, 4.42% (182.1 mW, 8.30 mW and 4.56%).
  The static IR drop is 1.77% at the top (1.58%) and 0.30% in a tile
  (0.31%), fed at the same assumed bumps.
- The scan chains hold 6,512 to 6,532 flops (816 to 820 of the top's own),
  and the fabric chain 88. In shift mode the worst flat setup slack is
  2.396 ns at SS and the worst hold slack 12.0 ps at FF.
- ``make handoff-1-2`` gathers the grade's views as ``make handoff`` does
  release 1.1's. The functional SDC in the hand-off is the grade's
  (``rxdsp_top_1250.func.sdc`` and ``rxdsp_tile_1250.func.sdc``, handed off
  under the levels' own names), and the tile's own port budgets are those
  of the plan's section on the grade.

Spare cells and metal revision (release 1.3)
============================================

Release 1.3 is release 1.2 built afresh with spare cells, so that a later
fix can be made in metal alone (runs 33 and 36). Its function, ports,
register map, pins, outline, grid, scan ports and chain counts, clocks,
constraints and port budgets are release 1.2's, and ID still reads
0x52584402. For the chip:

- Every tile holds 20 spare clusters and the top 36, two in each lane's
  region of the north band and four over the central units. A cluster
  holds six logic gates (NAND2 x2, NOR2 x2, NAND3, XOR2), five select cells
  (AO22 x2, AOI22, OA21, AO21), two inverters and a buffer, a free TIEHI
  and TIELO, three TIELO cells that hold the spare inputs low, and four
  scan flops. All are LVT. The spare list of each level, with cluster,
  instance, cell, kind, clock domain and place, is in the hand-off
  (``rxdsp_tile_spares.csv``, ``rxdsp_top_spares.csv``).
- The spare gates and ties are fixed in place and ``dont_touch`` in the
  databases. Their outputs are open and their inputs tied, and a tool of the
  chip's flow must not remove them as unloaded.
- The spare flops are scan flops on the clock trees (the tile's tree, and
  at the top each lane's gated tree, the bus stage's gated tree, the lane's
  free branch, the central core tree and ``clk_fabric``), with D tied low.
  They lie in the scan chains, so the core chains now hold 6,691 to 6,709
  flops and the fabric chain 96 (release 1.2: 6,512 to 6,532 and 88). The
  chain ports and order through the tiles are unchanged, and ATPG patterns
  must be generated again for release 1.3.
- Bits 7:0 of ID come from a TIEHI and a TIELO for each bit, side by side
  next to the AHB slave (``u_ahb.u_revision.g_bit[n].u_high`` and
  ``u_low``). A later revision moves each changed bit's wire from one tie to
  the other in metal.
- A metal-only fix may change signal wires and vias on M2 to M5 (V1 to V4)
  in the tile and M2 to M7 (V1 to V6) at the top, never M1, the supply
  straps or a pin. The plan's section "Spare cells and metal-only changes"
  gives how a fix is mapped onto the spares and checked.

The boundary, measured again on release 1.3 (level report and flat timing
of runs 33 and 36):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean insertion (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 1,759
     - 0.484
     - 0.448
     - 0.496
     - 47.5
   * - ``clk_core``
     - TT
     - 1,759
     - 0.369
     - 0.340
     - 0.378
     - 38.1
   * - ``clk_core``
     - FF
     - 1,759
     - 0.305
     - 0.279
     - 0.313
     - 33.4
   * - ``clk_fabric``
     - SS
     - 68
     - 0.090
     - 0.089
     - 0.090
     - 1.1
   * - ``clk_fabric``
     - TT
     - 68
     - 0.066
     - 0.065
     - 0.067
     - 1.4
   * - ``clk_fabric``
     - FF
     - 68
     - 0.052
     - 0.051
     - 0.053
     - 1.8

The link output registers lie within 18.2 ps of their mean at SS, 14.9 ps
at TT and 13.0 ps at FF (release 1.2: 10.7, 9.0 and 7.6 ps), against the
specification's 30 ps. The tiles' registers arrive 19.0 ps after the mean
of the top's own at SS, 14.1 ps at TT and 12.0 ps at FF.

Worst slack of each port group in the functional mode, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``adc_*`` in
     - 0.355
     - 0.061
     - 0.182
     - 0.243
     - 0.078
     - 0.044
     - 0.021
   * - ``link_standby_req`` in
     - 0.445
     - 0.018
     - 0.111
     - 0.161
     - 0.079
     - 0.048
     - 0.033
   * - ``link_*`` out
     - 0.445
     - 0.127
     - 0.194
     - 0.227
     - 0.074
     - 0.050
     - 0.035
   * - ``ahb_*`` in
     - 1.1
     - 0.697
     - 0.925
     - 1.051
     - 0.039
     - 0.021
     - 0.013
   * - ``rst_fabric_n`` in
     - 1.1
     - 0.901
     - 1.057
     - 1.142
     - 0.104
     - 0.067
     - 0.048
   * - ``ahb_*`` out
     - 1.1
     - 1.105
     - 1.196
     - 1.247
     - 0.121
     - 0.078
     - 0.053

Flat timing of the top with its sixteen tiles meets setup by 13.4 ps at SS
and hold by 9.7 ps at FF, and the DFE loop keeps 311.7 ps in every tile.
``make handoff-1-3`` gathers release 1.3's views as ``make handoff-1-2``
does release 1.2's, with the spare lists beside them.

Metal revision 0x03 (release 1.4)
=================================

Release 1.4 is release 1.3's top changed in metal alone, with release 1.3's
tile. It adds HOLD, bit 3 of every lane's PRBS_CTRL, and ID reads
0x52584403. For the chip:

- What changes: ID's revision byte, PRBS_CTRL's bit 3 (the interface
  document's section "PRBS hold"), the top's timing views, netlist, SPEF,
  GDS and database, and the top's scan patterns, since 16 spare flops of
  the lanes' gated trees now hold HOLD and 103 spares now carry logic. The
  chains keep their ports, lengths and order: lane l's HOLD is the spare
  flop that the plan's section "Release 1.4" names for it, at that flop's
  place in its chain. ATPG patterns must be generated again.
- What does not change: the tile (its DEF is run 33's, byte for byte), the
  top's ports, pins, pin order, outline, cells and their places, fillers,
  clock tree, and its wires and vias on M8 and M9, as the sign-off's frozen
  check shows against release 1.3's final DEF; the power grid on M2 to M7,
  which no touched net belongs to; the constraints and port budgets.
- The base layers are release 1.3's, so a chip that holds release 1.3 takes
  release 1.4 as a change of its metal masks. The frozen check cannot hold
  M1 (a spare input that leaves its tie gets a new via onto its pin) nor M2
  to M7, which carry both the fix's wires and the supply straps.
- The hand-off of release 1.4 (``make handoff-1-4``) holds both levels'
  views, the top's spare list with each spare marked used, free or holding
  (``rxdsp_top_spares.csv``), and the change list: the spares used by lane
  and cluster with their connections (``rxdsp_top_eco_changes.csv``), the
  nets whose loads moved behind a spare
  (``rxdsp_top_eco_moved_loads.csv``) and the nets routed again
  (``rxdsp_top_eco_rerouted_nets.txt``). The revision tie of bit 0 is in the
  rerouted list: its tie-high now drives the read logic's net and its
  tie-low the idle net.

The boundary is release 1.3's. The level report of release 1.4 (run 37)
gives the same mean insertion at the port registers (0.484 ns at SS,
0.369 ns at TT and 0.305 ns at FF) and the link output registers within
18.2 ps of their mean at SS, 14.9 ps at TT and 12.9 ps at FF. Flat timing
of the top with its sixteen tiles meets setup by 13.4 ps at SS and hold by
9.9 ps at FF, the paths that the change reaches by 25.5 ps of setup and
24.2 ps of hold, and the DFE loop keeps 311.7 ps in every tile.

Views and how to rebuild them
=============================

``make handoff`` gathers release 1.1, the tile and the changed top: for each
level the routed database, GDS, LEF, Liberty at SS, TT and FF, the Verilog
netlist, SPEF for the SS, TT and FF extraction corners, and the SDC of both
modes, with a manifest of their SHA-256 sums and the commit that built them.
``make handoff-1-0`` gathers release 1.0 in the same way. Each Liberty view is written in
a session of its own corner from the SDC without the clock port's driving
cell. The kit has one extraction rule file, so the three SPEF files of a
level hold the same extraction. ``make tile-views``, ``make eco-views`` (the
changed top) and ``make top-views`` (release 1.0's top) rebuild the LEF and
Liberty alone, and ``make reports`` the DFE loop and idle power reports of
both tops.
