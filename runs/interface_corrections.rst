=====================================================
Interface corrections after release 1.4 (simulation)
=====================================================

Two statements of the interface document did not match the design, and
several outcomes were left unstated. The design was right in every case,
so only the interface document, the plan and the integration notes
changed. No RTL, constraint, flow script, test or layout changed, and no
release was rebuilt.

Each point was checked against release 1.4's patched sources by reading
the RTL (``top_standby``, ``top_regs``, ``top_ahb``, ``top_cdc``,
``top_lane`` and ``top_prbs_check``). The cycle counts were also run in
the simulator on a scratch copy of release 1.4's top testbench with three
added tests that print the sequencer's and the crossing's registers at
every edge. The copy was not committed, since the change adds no test.
Every run used seed 1.

POWER and the end of DRAIN
==========================

A tile 0 read was in flight when the standby request was seen, at
``clk_core`` 889 ps. The fields that POWER returns were sampled after each
edge from the sequencer's registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
     - POWER fields
   * - 219
     - request seen in RUN, DRAIN
     - 0x00100004
   * - 236
     - the centre registers the read's completion
     - 0x00100004
   * - 237
     - lane 0's enable cleared, STOP
     - 0x00100004
   * - 251
     - lane 14's enable cleared
     - 0x00020004
   * - 252
     - lane 15's enable cleared, STANDBY, ``link_standby_ack`` high
     - 0x00010005
   * - 253
     - STANDBY
     - 0x00000005

The lane count lags the other fields by one cycle, as the corrected
POWER row says. The acknowledge rose 15 edges after the edge that cleared
lane 0, and that edge came one after the completion.

In the same run, lane 3's checkers, enabled before the entry, counted
first in the cycle that ends at the 33rd edge of the restarted lane clock.
A core reset then took ``rst_core_n`` low before edge 328, and
``link_valid`` was low after edge 330, the third edge that sampled the
reset low.

An access that waits under rule 2
=================================

After each standby exit, a read of ADAPT was issued and then at once a read
of lane 7's DESKEW, which waits behind the first under rule 2. The two
were issued 0 to 15 fabric cycles after the request fell. In a second pass
the lane read was issued alone. The table gives the address phase of the
lane read in core cycles before ``link_valid`` rose, for the last read
answered ERROR and the first answered OKAY:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Behind ADAPT, last ERROR
     - Behind ADAPT, first OKAY
     - Alone, last ERROR
     - Alone, first OKAY
   * - 889 ps
     - 9.7
     - 7.1
     - 6.5
     - 3.1
   * - 800 ps
     - 13.2
     - 9.2
     - 6.2
     - 3.4

At 800 ps the waiting read was answered OKAY with its address phase more
than 8 core cycles before the rise, which the old rule 3 forbade. Rule 3
now counts a waiting access from the fabric edge at which STATUS[0] rises.
The lone reads all kept to the rule.

The core-reset streams of the top testbench still hold every access whose
address phase lies more than 8 core cycles before the rise to ERROR,
including those that wait behind another access. That check is now stricter
than the interface. It has not failed, and it is listed among the README's
weaknesses.

A one-cycle fabric reset
========================

The interface already required ``rst_fabric_n`` to be at least 4 fabric
cycles wide, and the integration notes now repeat it. A read of ADAPT was
issued and ``rst_fabric_n`` was sampled low at the one edge after the
request rose, and a read of FLOOR followed at once. In 576 trials with the
reset 1 cycle wide and 576 with it 4 cycles wide, at 800 and 889 ps and 12
phases of ``clk_fabric``, every FLOOR read returned FLOOR's value. These
trials found no wrong read with a one-cycle reset, so they neither show
why the limit is needed nor replace it.

Not run
=======

The statements on unlisted register bits, the address range of rule 3, a
request withdrawn in DRAIN, a request raised while withdrawn lanes are
enabled again, a disabled checker's history, what a capture copies, and
the clock of a lane's reset stage rest on reading the RTL alone.
