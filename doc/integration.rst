=================
Integration notes
=================

These notes are for the chip team that places ``rxdsp_top``. They are
started at the trial netlist and completed at hand-off, so figures that
depend on the routed layout are marked as open.

Placement and pins
==================

- The block is a strip of about 12:1 with the sixteen tiles in one row in
  lane order from west to east. Lane ``l``'s 96 ``adc_data`` pins sit on the
  south edge directly below its tile, over the lane's wire-group bumps, so
  the front end should abut the south edge.
- ``link_data`` pins of a lane sit on the north edge above that lane. The
  link-layer consumer sits across the floorplan, so its wiring should be
  budgeted against the 445 ps output delay that the block assumes.
- ``ahb_*``, both clocks, both resets and the standby pins sit at the middle
  of the north edge.
- Routing inside the block uses M2 to M7 at the top and M1 to M5 inside the
  tiles. M8 and M9 carry only power and are open to the chip's grid.

Clocks
======

- ``clk_core`` is the link PLL's divided clock. It is not divided or
  forwarded inside the block, and it enters at the middle of the north edge.
- Port budgets count from the mean clock arrival at the port registers. The
  chip's clock tree must therefore be balanced to the block's port registers,
  whose mean insertion delay from the clock pins is below. The figures come
  from the level report on run 21's top with run 18's tiles, timed flat.

  .. list-table::
     :header-rows: 1

     * - Clock
       - SS (ns)
       - TT (ns)
       - FF (ns)
     * - ``clk_core``, 1,758 port registers
       - 0.489
       - 0.373
       - 0.307
     * - ``clk_fabric``, 67 port registers
       - 0.086
       - 0.062
       - 0.049

- The link output registers of the sixteen lanes lie within 13.2 ps of their
  mean at SS, 11.4 ps at TT and 10.0 ps at FF, against the plan's 30 ps.
- ``clk_fabric`` is asynchronous to ``clk_core``. All crossings go through
  the AHB handshake.

Resets
======

- ``rst_core_n`` and ``rst_fabric_n`` may be asserted and released at any
  time, independently. ``rst_core_n`` must stay low for at least 32 core
  cycles. The outcomes of each reset alone are in the interface document.
- Both resets are synchronized inside the block and end two cycles of their
  own clock after the port rises. The AHB master must not start a transfer in
  the two fabric cycles after ``rst_fabric_n`` rises, since the slave is still
  in reset then and answers OKAY without performing the transfer.

Power
=====

- The IR-drop budget of 3% per rail is shared out as 1% inside each tile and
  2% at the top. The top's analysis is fed at a checkerboard of VDD and VSS
  bumps at a 40 um pitch, each a 16 um pad on the M9 straps of its net, with
  the bump columns midway between a VSS strap and the VDD strap east of it
  (signoff/rxdsp_top.bumps.toml, written by scripts/bump_sources.py). The
  chip's bumps should be at least as dense; a sparser array needs the
  analysis repeated.
- In link standby the lane clocks stop at gates next to each tile, so only the
  clock trunk, the central units and a few lane control registers toggle. On
  the testbench's workload at TT the block draws 182.2 mW at full load and
  8.53 mW in standby, 4.68% (idle power check on the routed netlists of
  run 21).

Test
====

- Scan shift runs at 100 MHz on both clocks. ``scan_en`` is the only shift
  control. Chains 0 to 7 run through the tiles in lane order, and chain 8
  holds the ``clk_fabric`` flops.
