==============================
Speed grade 1.25 GHz: the tile
==============================

The speed grade runs the tile at 800 ps. Release 1.1's tile, synthesized for
889 ps, misses 800 ps by 73.4 ps in 533 endpoints, all in ripple-carry adders
of the comparator, the FFE and the accumulators (the record "Release 1.1's
layouts timed at 800 ps"). These runs build the grade's tile afresh from
release 1.0's RTL on the released outline (302 rows of 1,148 sites), pins and
grid, and judge each step at placement or global route before detailed
routing. Runs 24 to 26 were run by hand from scratch folders at commit
3b26e10 with the grade's first constraints; run 27 is ``make grade`` at
commit c64cc91.

Run 24: synthesis at 800 ps
===========================

We synthesized the tile with release 1.0's script and the tile's constraints
at 800 ps, and three trials beside it: a higher effort, a synthesis for speed,
and a synthesis for speed with a higher price on leakage. Slack is the
synthesis's own estimate with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Synthesis at 800 ps
     - Cells
     - Area (um2)
     - Estimated WNS (ps)
     - SLVT cells
   * - Release 1.0's script (889 ps, for reference)
     - 20,138
     - 2,819
     - -56.5
     -
   * - Release 1.0's script
     - 21,406
     - 2,928
     - -25.2
     - 4,338 (20.3%)
   * - Higher effort
     - 20,451
     - 2,857
     - -101.1
     -
   * - For speed
     - 25,624
     - 3,367
     - +94.3
     - 13,377 (52.2%)
   * - For speed, higher price on leakage
     - 25,717
     - 3,378
     - +98.7
     - 4,325 (16.8%)

At 800 ps the same script that built ripple-carry adders at 889 ps builds
faster adders, for 4% more area. The synthesis for speed goes past the clock
and breaks the SLVT share unless leakage is priced higher, and even then it
starts the tile at 70.9% of its rows. We placed both the plain build and the
priced one for speed. Both met 800 ps at placement (+2.2 and +2.1 ps, 14.7%
and 4.2% SLVT). After the clock tree both missed by about 30 ps, only on the
eight ``scan_out`` ports (run 25). Their register paths at global route met
by +2.5 and +4.4 ps. We kept the plain build, which starts at 62.0% of the
rows in place of 70.9%.

Run 25: scan_out at 800 ps
==========================

The lockup latch at each chain's end launches on the falling edge, 400 ps
into the cycle, and its clock comes about 30 ps after the registers' mean:

::

   Startpoint: scan_lockup_7 (negative level-sensitive latch clocked by clk_core)
   Endpoint: scan_out[7] (output port clocked by clk_core)
           400.00  400.00   clock clk_core (fall edge)
           148.12  548.12   clock network delay (propagated)
        1   56.43  604.55 v scan_lockup_7/Q (DLLx1_ASAP7_75t_L)
        1   22.59  627.14 v output1242/Y (BUFx3_ASAP7_75t_SL)
          -300.00  595.49   output external delay
                   -31.92   slack (VIOLATED)

No layout can meet release 1.0's 0.30 ns functional budget on ``scan_out`` at
800 ps, so the budgets of the scan ports had to be derived again from the
top's side of the hop. With a first estimate (``scan_out`` 0.12 ns,
``scan_in`` 0.60 ns) the tile routed with +6.8 ps of setup and +18.7 ps of
hold, no DRC, and the sign-off command passed every check but the record.

Run 26: the budgets from flat timing
====================================

The plan then derived every tile budget from flat timing of release 1.1's
layouts at 800 ps (the record "Tile port budgets at 800 ps, flat"). With
them the routed tile missed by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Routed tile, before any ECO
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Placement density 0.70 (release 1.0's)
     - -6.8
     - -14.3
     - -4.6
   * - Placement density 0.80
     - -4.6
     - -28.7
     - -1.4

The setup misses are the FFE's tap sums (``u_ffe.ffe_product`` to
``u_ffe.ffe_out``, 20 cells of full adders), which routing took from +0.2 ps
at the clock tree to -4.6 ps. The hold misses are ADC capture registers
(``u_input.sample``) behind three hold buffers each. Their budget lets a
sample come 30 ps before the registers' mean and 570 ps after it. What is
left of the cycle must hold the whole spread of the path between SS and FF,
and the reference register of the budgets sits 26 ps after the capture
register at SS and 16 ps before it at FF. The sum of the two slacks is only
5 to 8 ps on the worst pins:

::

   Endpoint: u_input.sample[50]$_DFF_P_
   setup at SS:  570.00 external, three hold buffers and the port buffer 145.5 ps   slack +13.8
   hold at FF:   -30.00 external, the same buffers 60.2 ps                          slack -1.42

Another hold buffer adds about 12 ps at FF and 30 ps at SS, more than the
pin's setup slack, so the flow's hold repair gave up on these pins (it keeps
setup). We kept the denser placement, which left the smaller misses, and
added a scripted ECO stage on the routed database
(``flow/grade/tile/eco.tcl``) ahead of the fill:

- setup and hold repair on the extracted wires, with margins of 8 and 6 ps,
  and only the changed nets routed again,
- for every register pin still under 2 ps of hold, each buffer on its input
  path takes the size that leaves the most of the smaller of its two slacks.
  A larger buffer of the same kind is slower here, by about 4 ps at FF and
  10 ps at SS, which moves the pin into its window.

Run 27: the grade's tile by make
================================

``make grade`` at commit c64cc91 built the tile with the ECO stage. The
repair sized 172 cells for setup and 33 for hold, and 68 ADC pins had their
buffers sized.

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.0 (run 18, 889 ps)
     - Run 26 before the ECO (800 ps)
     - Run 27 (800 ps)
   * - Setup WNS at SS, flow
     - +15.6 ps
     - -4.6 ps
     - +0.3 ps
   * - Hold WNS at FF, flow
     - +18.3 ps
     - -1.4 ps
     - +0.7 ps
   * - DFE loop, worst of 12 registers
     - +455.1 ps (flat)
     - 
     - +305.5 ps (tile alone)
   * - Cells, routed
     - 21,841
     - 
     - 22,146
   * - SLVT
     - 12.2%
     - 
     - 12.9%
   * - Utilization, start and routed
     - 60%, 63.4%
     - 
     - 60.4%, 64%
   * - Global route usage of M2 to M5, overflow
     - 30.4%, 0
     - 
     - 28.5%, 0
   * - DRC after detailed routing
     - 0
     - 
     - 0

The tile's thinnest paths are now the ADC captures, whose margin at both
corners is set by the width of the input window, not by the logic. The
worst setup path after the ECO is ``adc_data[90]`` into
``u_input.sample[0]``. The sign-off command's figures are in
``signoff_rxdsp_tile_1250.rst``.

Not run or not checked
======================

- Runs 24 to 26 were judged with the flow's own timer. Run 25's tile was the
  only one of them that the sign-off command judged.
- The TT corner was not timed by the flow.
- The ADC window holds at SS and FF by less than a picosecond on its worst
  pins. A change in the top's ADC buffering changes the flat figures that the
  budget rests on, and the grade's flat timing checks them again.
