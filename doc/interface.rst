==========================
Shetland-RXDSP interface
==========================

This document gives what is seen at the ports and registers of both levels.
Bit numbering is little-endian. All core-domain ports are sampled and driven
on the rising edge of ``clk_core``.

Tile ports (``rxdsp_tile``)
===========================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, held for at least 16 cycles
   * - ``adc_data``
     - in
     - 96
     - samples, ``adc_data[6*(4*i+k) +: 6]`` is wire i, symbol k
   * - ``rx_data``
     - out
     - 12
     - decided bits, ``rx_data[4*s+k]`` is subchannel s, symbol k
   * - ``rx_error``
     - out
     - 3
     - error bit of subchannel s at the current adaptation slot (1: e < 0)
   * - ``cfg_valid``
     - in
     - 1
     - coefficient access, one cycle per access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 6
     - coefficient index (table below)
   * - ``cfg_wdata``
     - in
     - 6
     - coefficient value for a write
   * - ``cfg_ack``
     - out
     - 1
     - response valid, exactly two cycles after ``cfg_valid``, for reads and
       writes
   * - ``cfg_rdata``
     - out
     - 14
     - accumulator on a read, 0 on a write, valid with ``cfg_ack``
   * - ``cfg_rate``
     - in
     - 4
     - adaptation rate, an update every ``2^rate`` cycles
   * - ``cfg_freeze``
     - in
     - 5
     - freeze of W, O, F, H, T (bits 0 to 4)
   * - ``cfg_floor_target``
     - in
     - 6
     - lower limit of adaptation for T (signed)
   * - ``cfg_floor_main``
     - in
     - 6
     - lower limit of adaptation for the main FFE tap (signed)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The static inputs ``cfg_rate``, ``cfg_freeze`` and the floors may change in
any cycle and take effect from the next cycle. The tile accepts at most one
access every two cycles.

Coefficient indexes
-------------------

.. list-table::
   :header-rows: 1

   * - Index
     - Coefficient
   * - 0x00 to 0x0B
     - ``W[s][i]`` at ``4*s + i``
   * - 0x0C to 0x0F
     - ``O[i]`` at ``0x0C + i``
   * - 0x10 to 0x1B
     - ``F[s][j]`` at ``0x10 + 4*s + j``, for ``j < FFE_TAPS``
   * - 0x1C to 0x1E
     - ``H[s]``
   * - 0x20 to 0x22
     - ``T[s]``

Other indexes read 0 and ignore writes, but are answered as usual.

Top ports (``rxdsp_top``)
=========================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``clk_fabric``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous core reset, active low, at least 32 core cycles wide
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric reset, active low, the AHB bus's own reset: asserted at any
       time, released after a rising edge of ``clk_fabric`` within the AHB
       input budget, at least 4 fabric cycles wide
   * - ``adc_data``
     - in
     - 1536
     - lane l's 96 bits at ``adc_data[96*l +: 96]``
   * - ``link_data``
     - out
     - 192
     - lane l's 12 bits at ``link_data[12*l +: 12]``, order as ``rx_data``
   * - ``link_valid``
     - out
     - 1
     - ``link_data`` is valid
   * - ``link_standby_req``
     - in
     - 1
     - standby request, synchronous to ``clk_core``
   * - ``link_standby_ack``
     - out
     - 1
     - standby acknowledge
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs on ``clk_fabric``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs on ``clk_fabric``
   * - ``scan_en``, ``scan_in[8:0]``
     - in
     -
     - scan shift enable and chain inputs
   * - ``scan_out[8:0]``
     - out
     -
     - chain outputs; chains 0 to 7 run through the tiles, chain 8 holds the
       ``clk_fabric`` flops

AHB-Lite
========

The slave takes NONSEQ and SEQ transfers alike and ignores IDLE and BUSY.
Only word transfers (``ahb_hsize`` = 2) to addresses with bits 31 to 16
clear are legal. Any other transfer gets an ERROR response. Each transfer
takes at least one wait state for a core register. Reads of unmapped
addresses return 0 with OKAY, and writes to them or to read-only registers
are ignored with OKAY. An ERROR response takes the usual two cycles.
``ahb_hrdata`` changes only in a cycle in which a read is answered, and it
holds its value through writes and idle cycles.

Addresses 0x0100 to 0x01FF, 0x1000 to 0x1FFF and 0x8000 to 0x8FFF are core
addresses and cross to ``clk_core``, including their unmapped offsets. Every
other address is answered on the fabric side with no wait state. A core
register is decoded from ``ahb_haddr[15:2]``, so a word transfer whose
``ahb_haddr[1:0]`` is not 0 reaches the word at ``ahb_haddr[15:2]``. A fabric
register is decoded from ``ahb_haddr[15:0]``, so such an address of ID or
STATUS reads as unmapped.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ID
     - fabric
     - RO
     - [31:8] 0x525844, [7:0] revision: 0x03 in 1.4, 0x02 in 1.1 to 1.3
       (0x01 in 1.0); from 1.3 on the revision comes from tie cells that a
       metal-only change can set
     - 0x52584403
   * - 0x0004
     - STATUS
     - fabric
     - RO
     - [0] core ready (synchronized), [1] core in reset (synchronized)
     - not reset
   * - 0x0100
     - ADAPT
     - core
     - RW
     - [3:0] rate, [8:4] freeze of W, O, F, H, T
     - rate 0, freeze 0x1F
   * - 0x0104
     - FLOOR
     - core
     - RW
     - [5:0] target floor, [13:8] main tap floor, both signed
     - 2 and 8
   * - 0x0108
     - POWER
     - core
     - RO
     - [0] ``link_standby_ack``, [1] ``link_valid``, [2] sequencer not in
       RUN, [20:16] lanes enabled, one cycle behind [2:0]
     - follows the sequencer
   * - 0x010C
     - CAPTURE
     - core
     - RW
     - W: capture command (any data); R: [7:0] captures done, wrapping
     - 0
   * - 0x1000 + 0x100*l + 0x00
     - DESKEW
     - lane l
     - RW
     - [2:0] cycles, [5:4] symbols
     - 0
   * - 0x1000 + 0x100*l + 0x04
     - PRBS_CTRL
     - lane l
     - RW
     - [0] enable, [1] invert, [2] clear counters (write 1, reads 0),
       [3] HOLD of the counters (new in 1.4)
     - 0
   * - 0x1000 + 0x100*l + 0x08 + 4*s
     - PRBS_COUNT
     - lane l
     - RO
     - [15:0] saturating error count of subchannel s (s = 0 to 2)
     - 0
   * - 0x1000 + 0x100*l + 0x14
     - FREEZE (new in 1.1)
     - lane l
     - RW
     - [4:0] freeze of W, O, F, H, T in tile l alone
     - 0
   * - 0x1000 + 0x100*l + 0x20
     - CAPTURE
     - lane l
     - RO
     - [30:0] captured history of subchannel 0, bit 0 the newest
     - 0
   * - 0x8000 + 0x100*l + 4*c
     - COEF
     - tile l
     - RW
     - W: [5:0] coefficient c; R: [13:0] accumulator
     - as the plan

Bits that the table does not list read 0 and ignore writes.

Accesses
========

An access to a fabric register completes on the fabric side. An access to a
core register is carried to ``clk_core`` by a four-phase handshake with a
one-bit transfer tag. Its outcome, in order of precedence:

1. The core domain is in reset (STATUS[1]): ERROR, without waiting.
2. The core side is not ready (STATUS[0] low, as it is while the core side
   handles an access and for about two fabric cycles after it, and while it
   finishes an access withdrawn by a fabric reset): the slave inserts wait
   states until it is ready or in reset.
3. A lane or tile access (any address from 0x1000 to 0x1FFF or 0x8000 to
   0x8FFF, unmapped offsets and indexes included), or a capture command,
   that the core side sees while the standby sequencer is not in RUN:
   ERROR, answered at once, never stalled. The access does not reach the
   lane. The core side sees an access 6 to 8 core cycles after its address
   phase, or, for one that waits under rule 2, after the fabric edge at
   which STATUS[0] rises. The outcome of an access whose address phase, or
   that edge for one that waits, lies within 8 core cycles of a change of
   ``link_valid`` is free between ERROR and rule 4.
4. Otherwise the access runs on the configuration bus and completes when its
   response returns: OKAY, with read data for a read.

A core reset that starts while an access waits for its acknowledge ends the
access with ERROR. After a core reset, the core side takes no request until
it has seen the request low, so an access answered with ERROR is never run
later. A fabric reset abandons the transfer in flight. The core side then
completes the withdrawn access inside the lanes without acknowledging it,
so a write in flight at a fabric reset may land. After either reset the
fabric side raises no request until it sees the core side ready.

A coefficient write and an adaptation update of the same accumulator in the
same cycle resolve to the write.

Lane freeze (new in 1.1)
------------------------

Tile l adapts a coefficient group only while neither ADAPT[8:4] nor lane l's
FREEZE register holds that group's bit: the tile's ``cfg_freeze`` is the OR
of the two. FREEZE is on lane l's clock, behind the lane's standby gate. ADAPT still reaches every lane through the settings chain, as in
1.0, and FREEZE never reaches another lane. A read of FREEZE returns its own
five bits, and a read of ADAPT returns ADAPT's own freeze, so neither shows
the OR.

A FREEZE write is taken in lane l's bus stage. The register loads at the edge
at which that stage registers the write's response, and the tile registers
its new ``cfg_freeze`` one edge later. That edge is ``depth(l) - 1`` core
cycles before the centre registers the completion, so the new freeze is in
the tile before the AHB response of the write is given. An update at that
edge uses the old bits and every later update the new ones.

Where FREEZE meets other requests:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Coefficient write to a held lane
     - loads as usual (value and fraction ``1000_0000``) and stays, since no
       update moves a held group
   * - ADAPT write
     - the tile takes the OR; clearing ADAPT's freeze does not release a
       group held by FREEZE, and clearing FREEZE does not release a group
       frozen by ADAPT
   * - Standby
     - FREEZE keeps its value while its lane clock is stopped. An access to
       it that the core side sees outside RUN gets ERROR (rule 3) and leaves
       it unchanged. As rule 3 says, an access whose address phase (or,
       after a wait under rule 2, the rise of STATUS[0]) lies within 8 core
       cycles of a change of ``link_valid`` may instead run
   * - Core reset
     - FREEZE is cleared with the lane's other registers while the lane's
       reset is asserted, at the lane clock's edges in reset (the core reset
       sets every lane enable, so the lane clock runs), so it is 0 when the
       lane's reset ends. ADAPT returns to a freeze of 0x1F, so every group is
       frozen after the reset in any case.
       An access to FREEZE in the first cycle after the reset gets ERROR
       until the sequencer reaches RUN, as for every lane register
   * - Fabric reset
     - FREEZE keeps its value. A FREEZE write in flight at the reset may
       land. An access in the first cycle after the reset is answered by the
       rules of the accesses above
   * - Scan shift
     - the five bits are scan flops on the lane clock, in one of the chains
       that pass lane l (the integration notes give chain, position and every
       chain's length). Shift changes them, and a core reset follows a test,
       as for every register

A capture command completes when every lane has copied its history, nine
core cycles after it leaves the centre, and the capture count advances at
the same edge. A read of a lane's CAPTURE register after the write's response
returns the new copy.

PRBS hold (new in 1.4)
----------------------

While HOLD (PRBS_CTRL[3]) of lane l is 1, the lane's three PRBS_COUNT
registers keep their counts. The checkers keep running, so their history,
lock and inversion behave as with HOLD at 0. Software sets HOLD, reads the
three counts as one snapshot however long the reads take, and clears HOLD.
Counting then resumes from the held counts, and no error of the held cycles
is added. HOLD is written with PRBS_CTRL's other bits, so every write to
PRBS_CTRL must carry the HOLD value that is wanted.

A PRBS_CTRL write is taken in lane l's bus stage. HOLD loads at the edge at
which that stage registers the write's response, ``depth(l)`` core cycles
before the centre registers the completion. A checker adds the errors of a
cycle to its count at the second edge after that cycle, so after HOLD is set
the count changes at most once more, at the next edge, with the errors of
the cycle that ended at the load. From that edge on the count is constant,
and it is in place no later than the centre's completion, so every read
issued after the write's AHB response returns the held count.

When a write clears HOLD, the bits checked from the edge that set it up to
the edge that clears it are never counted. Counting resumes with the cycle
that follows the clearing edge, and the errors of that cycle reach the count
two edges after it.

Where HOLD meets other requests:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Enable (PRBS_CTRL[0])
     - HOLD keeps its value while the checkers are disabled, and a disabled
       checker counts nothing in any case. A checker enabled while held
       reloads its history as usual, and it counts from the later of the
       end of that reload and the edge that clears HOLD
   * - Clear (PRBS_CTRL[2])
     - clears the counters at the write's edge, whatever the value of HOLD.
       A write with both bits set leaves the counters at 0 and held. A
       clear written with bit 3 at 0 also releases HOLD
   * - Capture command
     - copies the history of subchannel 0, which keeps running while held,
       so a capture in a held lane is taken as usual
   * - Standby
     - HOLD and the counts keep their values while the lane clock is
       stopped. An access to PRBS_CTRL or PRBS_COUNT that the core side sees
       outside RUN gets ERROR (rule 3) and leaves them unchanged. After the
       restart the checkers reload their history before they count, and a
       lane still held counts nothing until HOLD is cleared, so neither the
       stop nor the restart adds an error
   * - Core reset
     - HOLD and the counts are cleared with the lane's other registers while
       the lane's reset is asserted, so they are 0 when it ends. An access
       to them in the first cycle after the reset gets ERROR until the
       sequencer reaches RUN, as for every lane register
   * - Fabric reset
     - HOLD and the counts keep their values. A PRBS_CTRL write in flight
       at the reset may land. An access in the first cycle after the reset
       is answered by the rules of the accesses above
   * - Scan shift
     - HOLD is a scan flop on the lane clock, in its lane's chain. Shift
       changes it, and a core reset follows a test, as for every register

Standby
=======

.. list-table::
   :header-rows: 1

   * - State
     - ``link_valid``
     - ``link_standby_ack``
     - Lane and tile accesses
   * - RUN
     - 1
     - 0
     - accepted
   * - DRAIN: waits until no bus access is in flight
     - 0
     - 0
     - ERROR
   * - STOP: clears lane enables 0 to 15, one per cycle
     - 0
     - 0
     - ERROR
   * - STANDBY
     - 0
     - 1
     - ERROR
   * - START: sets lane enables one per cycle
     - 0
     - as before
     - ERROR
   * - REFILL: 32 cycles for the pipelines and deskew buffers
     - 0
     - as before
     - ERROR

- A request seen in RUN (``link_standby_req`` high at an edge) moves to
  DRAIN, and ``link_valid`` is low from the next cycle.
- A request withdrawn in DRAIN or STOP raises no acknowledge. The lanes
  already stopped are enabled again one per cycle, from the last lane
  stopped down to lane 0, followed by REFILL and RUN. A request withdrawn
  in DRAIN moves to REFILL at once, and an access in flight completes as
  usual.
- A request dropped in STANDBY starts the exit: START enables lanes 0 to 15,
  REFILL follows, and at its end ``link_valid`` rises and
  ``link_standby_ack`` falls in the same cycle.
- The request may be withdrawn before ``link_standby_ack`` rises, as
  above. Once dropped after the acknowledge, it must stay low until the
  acknowledge falls. A request raised again during START or REFILL is seen
  only after the exit completes, and the sequencer then enters standby
  again from RUN, so ``link_valid`` is high for one cycle. A request raised
  while withdrawn lanes are enabled again is likewise seen only in RUN.
- A core reset sets every lane enable, one per cycle from lane 0, and drops
  ``link_standby_ack`` and ``link_valid``. The sequencer is held in REFILL
  with its count at 0 while the core side's synchronized reset is asserted,
  and the first edge that samples that reset released is the first edge of
  REFILL. A request high at that edge or at any later edge of this REFILL,
  whether it was held through the reset or raised in the first cycle after
  it, moves to DRAIN at once, and ``link_valid`` does not rise. Only the
  REFILL that follows a core reset does this. In the REFILL that ends an
  exit or a withdrawn entry, a request is seen in RUN, as above.
- After its lane clock restarts, each PRBS checker reloads its history before
  it counts, so a standby causes no errors.
- Each lane's stage of the tile settings (ADAPT and FLOOR) is on the lane
  clock. An ADAPT or FLOOR write made in standby therefore reaches tile l
  only once the lanes between it and the centre run again, no later than
  ``depth(l)`` cycles after START sets lane 15's enable. Until then the tile
  adapts with the settings it had before standby. This is the behaviour of
  release 1.0, stated from release 1.1 on.

The sequencer samples ``link_standby_req`` at every edge of ``clk_core``.
With no access in flight, the edge that sees the request in RUN enters
DRAIN, the next edge clears lane 0's enable and enters STOP, and each
following edge clears one more lane. The edge that clears lane 15 enters
STANDBY and raises ``link_standby_ack``, 16 edges after the edge that saw
the request. An access in flight holds DRAIN until its response returns.
The edge after the one at which the centre registers its completion clears
lane 0's enable, and ``link_standby_ack`` rises 15 edges later.

The edge that sees the request low in STANDBY sets lane 0's enable and
enters START. The edge that sets lane 15 enters REFILL, and ``link_valid``
rises 32 edges later, 47 edges after the edge that saw the request low. A
request withdrawn in STOP is seen at an edge that already sets the last lane
stopped again. A lane's clock stops two edges after its enable is cleared
and restarts two edges after it is set.

POWER[20:16] counts the lane enables one cycle behind POWER[2:0] (the
lanes' gate enable registers), so the cycle in which ``link_standby_ack``
rises still counts lane 15. POWER[2] is 1 in every state but RUN.

Resets
======

A core reset alone clears the core side of the handshake, the global
registers, the configuration bus, every lane and every tile, and drops
``link_valid``. Accesses from the fabric side are answered ERROR during it.

A fabric reset alone clears the AHB slave and the fabric side of the
handshake. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first edge
that samples ``rst_fabric_n`` low (the second edge after it falls at the
latest) until the reset ends.

The core reset passes a two-flop synchronizer, so it takes effect two core
cycles after ``rst_core_n`` falls and ends two cycles after it rises.
``link_valid`` and ``link_standby_ack`` are low from the third edge that
samples ``rst_core_n`` low. A lane and its tile follow the core reset
``depth(l)`` cycles later (1 for lanes 7 and 8, 8 for lanes 0 and 15). The
configuration bus reaches lane l the same number of cycles after the centre,
and lane and tile accesses are answered ERROR until the sequencer reaches
RUN, 32 cycles after the reset at the earliest, so no access reaches a lane
in reset. A lane or tile access that completes before ``link_valid`` rises
is answered ERROR, and one whose address phase (or, after a wait under rule
2, the rise of STATUS[0]) comes after ``link_valid`` has risen runs as usual
unless a standby request follows within 8 core cycles (rule 3).

STATUS[1] follows the core side's synchronized reset one core cycle and two
fabric cycles later, and every core register access is answered ERROR while
it is 1 (rule 1). The STATUS flags pass synchronizers that no reset clears,
so they are valid in the first cycle after either reset.

The fabric reset is the bus's own reset, as ``HRESETn`` is in an AHB system,
and it also resets the bus's master and interconnect. It may fall at any
time and must rise after a rising edge of ``clk_fabric``, within the AHB
input budget. The slave uses it without a synchronizer, so the reset ends at
the first edge that samples ``rst_fabric_n`` high. That edge also samples
the address phase of a transfer driven in the first cycle after the reset,
and the slave takes it as usual: a fabric register is answered at once, and
a core register access is answered by the rules of the accesses above. As
AHB-Lite requires during reset, the master keeps ``ahb_htrans`` IDLE at every
edge that samples ``rst_fabric_n`` low. A transfer presented then is
ignored and answered OKAY.
