======================================================
Run 22: the fabric reset, and the tiles' balance point
======================================================

Run 22 rebuilt the top after the one RTL change made since the freeze, with
run 18's tile unchanged. The change has review finding R16 as its reason.

The fabric reset
================

``rst_fabric_n`` passed a two-flop synchronizer before the AHB slave, so the
slave stayed in reset for two fabric cycles after the port rose. An AHB-Lite
master that leaves reset on the same ``clk_fabric`` edge drives a transfer in
the first cycle, and the slave answered it OKAY without wait states and lost
it. The interface had asked the master to wait, which a standard master
does not do.

``rst_fabric_n`` is now the bus's own reset. It is released on a
``clk_fabric`` edge, timed as a fabric input with the AHB inputs' 1.1 ns
budget, and used by the slave and the fabric side of the handshake without a
synchronizer, so the first edge that samples it high also takes the first
address phase. Its fall is not timed, for the reason the plan gives. In the
same change, a standby request seen at any edge of the REFILL that follows a
core reset enters DRAIN at once (R17), where before only the first edge did.

The top testbench now reads and writes fabric, core, lane and tile
registers in each of the first four fabric cycles after ``rst_fabric_n``
rises, raises the standby request in each of the first four core cycles
after ``rst_core_n`` rises, and streams lane and tile accesses from the first
cycle after a core reset. Each check was seen to fail on a copy of the RTL
with the old behaviour: a one-flop delay on the fabric reset's release gave
90 errors, the old REFILL rule 19, and lane accesses let through before RUN
9. An assertion in the testbench's AHB master holds ``ahb_htrans`` IDLE at
every edge that samples the bus reset low, and fails on a master that drives
a transfer in reset.

The first sign-off run of the new top was stopped by the machine's memory
limit while it ran beside the level report and a flat timing run; the
checks it had finished passed, and the rest were run again alone. That run
also failed one item:

::

   FAIL  sdc          20 of 21 items passed
           fail input_delay/func: rst_fabric_n: no [[timing.port]] gives input_ns

The sign-off configuration now gives ``rst_fabric_n`` its 1.1 ns budget in
the functional mode, and the whole run then passed at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Top synthesized cells
     - 23,546
     - 23,564
   * - Top setup slack, sign-off (ps)
     - +28.3
     - +19.7
   * - Top hold slack, sign-off (ps)
     - +10.2
     - +9.8
   * - Port-register skew, sign-off (ps)
     - 21.1
     - 20.0
   * - IR drop, top (sign-off)
     - 1.58%
     - 1.58%
   * - Flat setup at SS (ps)
     - +11.8
     - +5.4
   * - Flat hold at FF (ps)
     - +10.2
     - +10.4
   * - Link output registers off their mean, SS (ps)
     - 13.2
     - 16.1

The flat setup path of both runs is ``link_standby_req`` into the standby
sequencer's acknowledge register. Its 445 ps budget counts from the mean
register arrival, and the sequencer's next state is chosen by the request
at the end of the cycle. The new REFILL rule adds a term to that choice,
and run 22's layout ended 6.4 ps closer to the limit. It is the block's
thinnest margin.

The balance point
=================

The top's tree sets each tile's clock pin so that the pin's arrival plus the
tile's mean register latency from its slow timing view meets the mean of the
top's registers at SS. The level report now measures, timed flat, the mean
arrival of the 45,632 tiles' registers against that of the top's 6,460 own:

::

   corner  top regs  top mean  tile regs  tile mean  offset (ps)
   SS          6460    0.4658      45632     0.4780         12.2
   TT          6460    0.3553      45632     0.3644          9.1
   FF          6460    0.2923      45632     0.3005          8.2

The tiles arrive 8 to 12 ps late at every corner, so the offset is not
mainly one of the slow corner. The tile's latency in its own views is timed
with an ideal clock slew at its pin, which the top's branch does not give,
and the branches are padded in steps of one buffer (9 to 15 ps at SS). A
balance point between the tile's SS and FF latencies would move the tiles by
about 2 ps, under one padding step. It could not gain hold margin at FF: the
worst flat hold path at FF (+10.4 ps) is a scan hop between the lanes' own
registers, from a deskew register of lane 5 to the scan input of lane 4's
reset stage, and meets no tile pin,
while the worst paths through a tile's pins hold by 16.4 ps (``adc_data``
into the tiles' input registers) and 31.6 ps (tile decisions into the lane's
deskew registers). We therefore keep the slow-corner balance point, and no
run was made with another. Removing the residual 12 ps would move the mean
arrival, from which the port budgets count, about 9 ps earlier, which would
favour the ``link_standby_req`` path and cost the tiles' output paths about
as much hold at FF. That is left as a possible later change.
