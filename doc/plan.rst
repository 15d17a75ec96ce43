==========================
Shetland-RXDSP design plan
==========================

Shetland-RXDSP is the receive DSP of one direction of a die-to-die chiplet
link, built on ASAP7 at 1.125 GHz. The link has 16 wire groups. Each group
is 4 wires carrying an orthogonal vector code with three subchannels, and
each wire is sampled by a 6-bit ADC four times per core cycle. One hardened
tile (``rxdsp_tile``) per group equalizes and decides the group's three
subchannels, and a thin top level (``rxdsp_top``) checks, aligns and forwards
the 192 decided bits per cycle to the link layer (216 Gb/s).

This document is the specification. The port and register view that a user
or a testbench needs is in the interface document (doc/interface.rst), and
the Python model in ``model/`` is bit-exact with the RTL.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
   * - tile
     - ``rxdsp_tile``
     - 16, all R0
     - about 20,100 synthesized, 21,800 placed
   * - top
     - ``rxdsp_top``
     - 1
     - about 23,500 of its own, synthesized in release 1.0, and 23,900 in
       release 1.1

The requirements estimated 24,000 cells for the tile and 14,000 for the top
before the first synthesis. The planned sizes are now the measured ones, at
the tile's largest FFE setting and with the top's lane logic as specified.
The limits set ``cells`` to 48,000 for the tile and 28,000 for the top, and
the sign-off's size check holds synthesis to 1.5 times that (72,000 and
42,000 cells).

Clocks are ``clk_core`` (1.125 GHz, 889 ps) and ``clk_fabric`` (400 MHz),
asynchronous to each other. No clock is divided inside the block. The modes
are ``func`` and ``shift`` (scan shift with both clocks at 100 MHz).
The speed grade runs ``clk_core`` at 800 ps (see "Speed grade 1.25 GHz").

Tile
====

Data formats
------------

All values are two's complement. ``sgn(v)`` is +1 for ``v >= 0`` and -1
otherwise. ``>>`` is an arithmetic right shift (rounding towards minus
infinity). ``sat10(v)`` clamps ``v`` to [-512, 511]. A decided bit ``d`` of 1
stands for the symbol value ``D = +1`` and 0 for ``D = -1``.

The ADC bus carries four symbols per wire per cycle. Symbol 0 is the
earliest in time. Sample ``x[i][k]`` of wire ``i`` and symbol ``k`` is
``adc_data[6*(4*i+k) +: 6]``. The subchannel serial index of symbol ``k`` in
cycle ``t`` is ``n = 4*t + k``.

Code
----

The three subchannels use the rows of the 4 x 4 Hadamard matrix other than
the all-ones row. A transmitter drives wire ``i`` with ``sum over s of
h[s][i] * D[s]``, so each wire carries -3, -1, 1 or 3.

.. list-table::
   :header-rows: 1

   * - Subchannel
     - ``h[s][0]``
     - ``h[s][1]``
     - ``h[s][2]``
     - ``h[s][3]``
   * - 0
     - +1
     - -1
     - +1
     - -1
   * - 1
     - +1
     - +1
     - -1
     - -1
   * - 2
     - +1
     - -1
     - -1
     - +1

With an ADC gain of 8 per unit and the reset coefficients, a subchannel's
comparator output is ``64 * D``, which is the reset target level, so the tile
decides a clean channel from reset on.

Coefficients
------------

Every coefficient is a 14-bit signed accumulator ``A`` in [-8192, 8191]. The
coefficient value is ``A[13:8]``, a 6-bit signed number (truncation, no
rounding).

.. list-table::
   :header-rows: 1

   * - Name
     - Count
     - Use
     - Reset value of A
   * - ``W[s][i]``
     - 12
     - comparator weight of wire i in subchannel s
     - ``8 * h[s][i]`` with 0x80 below, the nominal code
   * - ``O[i]``
     - 4
     - offset of wire i, shared by the subchannels
     - 0x0080
   * - ``F[s][j]``
     - 3 x ``FFE_TAPS``
     - FFE tap j of subchannel s; tap j weights symbol ``n + 1 - j`` (tap 0
       pre-cursor, tap 1 main, tap 2 post-cursor, tap 3 second post-cursor)
     - 0x1080 (16) for j = 1, else 0x0080
   * - ``H[s]``
     - 3
     - DFE first post-cursor tap h1
     - 0x0080
   * - ``T[s]``
     - 3
     - target level of the error slicer
     - 0x0480 (4)

``FFE_TAPS`` is a parameter of the tile, 2 to 4, and is set to 4. The first
synthesis at the slow corner gave 14,303, 16,223 and 18,764 cells at 2, 3 and
4 taps, so 4 taps bring the tile nearest the planned 24,000 cells. The tile
is still about 5,200 cells short of that estimate, and the function is left
as the requirements state it (see runs/).

Datapath
--------

For each subchannel ``s`` and symbol ``k``:

1. Comparator input: ``u[i][k] = x[i][k] + O[i]`` (7 bits).
2. Comparator product: ``p[s][i][k] = W[s][i] * u[i][k]`` (13 bits, full width).
3. Comparator output: ``c[s][n] = sat10((p[s][0][k] + p[s][1][k] + p[s][2][k] + p[s][3][k]) >> 2)``.
4. FFE product: ``q[s][j][n] = F[s][j] * c[s][n + 1 - j]`` (16 bits, full width).
5. FFE output: ``y[s][n] = sat10((sum over j of q[s][j][n]) >> 4)``.
6. Speculative slicers: ``a1[s][n] = (y[s][n] - 16*H[s] >= 0)`` and
   ``a0[s][n] = (y[s][n] + 16*H[s] >= 0)``.
7. Decision: ``d[s][n] = d[s][n-1] ? a1[s][n] : a0[s][n]``.
8. Equalized value: ``z[s][n] = y[s][n] - 16*H[s]*D[s][n-1]``.
9. Error: ``e[s][n] = z[s][n] - 16*T[s]*D[s][n]``. The error bit is 1 when
   ``e < 0``.

Every threshold that ``y`` meets in steps 6 to 9 is a multiple of 16, so
only ``y >> 4`` decides anything, and the RTL keeps just those six bits from
stage 5 on.

Each stage uses the coefficient values held in the cycle in which it
computes, so a change is seen by later stages of a block already in flight.
The model follows the RTL cycle by cycle.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register after the stage
   * - 0
     - ``rx_input``
     - ``adc_data`` captured at the port
   * - 1
     - ``rx_mic``
     - 48 comparator products ``p``, and the signs of ``u`` for adaptation
   * - 2
     - ``rx_mic``
     - 12 comparator outputs ``c``
   * - 3
     - ``rx_ffe``
     - hold of the block, so that symbol 3 meets the next block's symbol 0
       as its pre-cursor; the previous block's last ``FFE_TAPS - 2`` outputs
       are kept for the post-cursor taps
   * - 4
     - ``rx_ffe``
     - FFE products ``q``, and the signs of the tap window ``c``
   * - 5
     - ``rx_ffe``
     - FFE outputs ``y``
   * - 6
     - ``rx_dfe``
     - speculative slicer results ``a1``, ``a0`` and ``y``
   * - 7
     - ``rx_dfe``
     - decision register, which drives ``rx_data``, the previous block's
       last decision and ``y``
   * - 8
     - ``rx_dfe``
     - equalized value ``z``, decisions ``D[n]`` and ``D[n-1]`` and the
       regressor signs of the selected slot
   * - 9
     - ``rx_dfe``
     - error bit of the selected slot, which drives ``rx_error``, and the
       slot's decisions and regressor signs for the update
   * - 10
     - ``rx_adapt``
     - accumulators, on an update strobe or a write

A block of samples at the tile port in cycle 0 is captured at edge 1 and its
decided bits are on ``rx_data`` after edge 8, so the latency is 8 cycles
against the specification's bound of 10. The DFE loop is the decision
register, four 2:1 selects in series and the same register. It closes in one
cycle with no multicycle path.

Adaptation
----------

``rx_adapt`` holds the accumulators and updates them by sign-sign LMS. A
15-bit cycle counter, cleared by reset, raises the update strobe in every
cycle in which its low ``rate`` bits are all zero, so once every ``2^rate``
cycles (rate 0 to 15, every cycle at rate 0). The strobe belongs to the block
in stage 8, and one symbol slot ``k`` of that block is trained. The slot
register advances by one at the end of every cycle with the strobe, never at
other cycles, so that every rate trains on all four symbol phases.

In every cycle, stage 8 selects with the slot value the equalized value
``z[s][n]``, the decisions ``D[s][n]`` and ``D[s][n-1]``, the input signs
``sgn(u[i][n])`` and the window signs ``sgn(c[s][n + 1 - j])`` of the same
symbol. The input signs are registered at stage 1 and the window signs at
stage 4, and delay lines carry them to stage 8. Stage 9 registers the error
bit together with them. The error bit drives ``rx_error`` in every cycle,
whether or not the strobe was high for its block.

The update takes place in the cycle after stage 9 (stage 10 in the table).
If the strobe was high for the block, each accumulator whose group is not
frozen moves by one LSB at the end of that cycle. Freeze bits, floors and the
weights ``W[s][i]`` that the offset step reads are those held in the update
cycle.

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Step
   * - ``W[s][i]``
     - ``-E[s] * sgn(u[i][n])``
   * - ``O[i]``
     - ``-majority over s of (E[s] * sgn(W[s][i]))``
   * - ``F[s][j]``
     - ``-E[s] * sgn(c[s][n + 1 - j])``
   * - ``H[s]``
     - ``+E[s] * D[s][n-1]``
   * - ``T[s]``
     - ``+E[s] * D[s][n]``

``E[s]`` is ``sgn(e[s][n])``. A step that would leave [-8192, 8191] is not
taken. A downward step of ``T[s]`` or of the main tap ``F[s][1]`` is taken
only while ``A > 256 * floor``, with the floors ``cfg_floor_target`` and
``cfg_floor_main``. Without them, a symbol whose comparator sign disagrees
with its decision lowers the target and the main tap together, and nothing
raises their sum again, so the level would decay on a working link.

A coefficient write loads ``A = {value, 1000_0000}``. A write and an update
to the same accumulator in the same cycle resolve to the write, and one
update step cannot change the coefficient of a freshly written value. Reads
return all 14 bits.

Ports and reset
---------------

Every tile input is registered at the port and every output is driven by a
register. An access on the ``cfg_`` port in cycle ``t`` is registered at edge
``t + 1``. A write loads its accumulator at edge ``t + 2``, and a read returns
the accumulator value held in cycle ``t + 1``. ``cfg_ack`` and ``cfg_rdata``
are registered at edge ``t + 2``, and ``cfg_rdata`` keeps its value until the
next access (0 after a write). ``cfg_rate``, ``cfg_freeze`` and the floors
are registered in every cycle.

``rst_n`` acts at every edge at which it is low, with no register of its own
inside the tile, so an access in the first cycle after reset is taken. Reset
clears the decision register, ``rx_error``, ``cfg_ack``, ``cfg_rdata``, the
access valid, the cycle counter, the slot and both strobe stages, and it
loads the accumulators with their reset values. An access during reset is
ignored and gets no ``cfg_ack``. The datapath registers and the port
registers of the settings carry no reset and load in every cycle. The 16
cycles of reset (10 are needed) flush them with the port values, and no
update can use a setting before it has loaded, so the outputs after reset do
not depend on the state before it.

Every accumulator has its own clock gate, enabled during reset, on a write to
it, and in an update cycle of its group when the group is not frozen. The
register of ``cfg_rdata`` is gated by the access valid. The test enable of
every gate is ``scan_en``.

Top
===

The top is described by its units and its interface (doc/interface.rst).

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``top_lane`` (x16)
     - tile output register, deskew, three PRBS31 checkers with 16-bit
       saturating counters, the lane's registers (FREEZE from release 1.1),
       the link output register, the lane's standby clock gate, and one stage
       of the configuration bus, of the tile settings and of the reset
   * - ``top_ahb``
     - AHB-Lite slave on ``clk_fabric`` with its own registers
   * - ``top_cdc``
     - request and acknowledge handshake into ``clk_core`` with a transfer
       tag, two-flop synchronizers, and held data qualified by them
   * - ``top_regs``
     - global registers on ``clk_core`` and the head of the configuration bus
   * - ``top_standby``
     - standby sequencer and the sixteen lane clock enables

Configuration bus
-----------------

The bus runs from ``top_regs`` at the centre in both directions, west
through lanes 7 to 0 and east through lanes 8 to 15, with one register stage
in each lane. Only one access is in flight at a time. A lane decodes an
access for itself, either to its own registers or to its tile's ``cfg_``
port, and returns a response valid and read data through the same stages.
An access completes when its response valid reaches the centre, never after
a fixed count.

.. list-table::
   :header-rows: 1

   * - Path
     - Field
     - Bits
     - Content
   * - request
     - valid
     - 1
     - one per branch from ``top_regs``, forwarded by a lane only when the
       access is for a lane further out, or is a capture command
   * -
     - write, lane
     - 1, 4
     - write, and the lane addressed
   * -
     - region
     - 2
     - 0 lane register, 1 tile coefficient, 2 capture command
   * -
     - address
     - 6
     - lane register word offset, or coefficient index
   * -
     - wdata
     - 8
     - write data
   * - response
     - valid
     - 1
     - one response for every lane and tile access, none for a capture
   * -
     - data
     - 32
     - read data, 0 for a tile write

A lane answers an access to its own registers from the stage that holds it,
and a tile access when ``cfg_ack`` returns, so that a tile access of lane
``l`` takes ``2 * depth(l) + 3`` core cycles from the register at the centre
to the response at the centre. Unused lane offsets read 0.

The tile's static inputs (``cfg_rate``, ``cfg_freeze`` and the two floors)
come from the ADAPT and FLOOR registers through one register in each lane,
along the same path as the bus. These registers are reset with the lane to
the reset values of ADAPT and FLOOR, and sit on the lane clock, so while a
lane is stopped its stage holds its value. After a restart, lane ``l`` passes
on what the next lane towards the centre holds, so a setting written in
standby reaches tile ``l`` no later than ``depth(l)`` cycles after the
sequencer reaches START's last lane.

From release 1.1 each lane also holds a FREEZE register of five bits on the
lane clock, reset with the lane. The tile's ``cfg_freeze`` is the OR of the
lane's settings register and FREEZE, taken after the settings register, so
the chain passes on ADAPT's freeze alone.

Each bus stage is clocked from the trunk leaf ahead of the lane's standby
gate, through an activity gate that opens while a request or response is in
or entering the stage, and while the lane's reset stage is asserted. The
bus therefore works while lanes are stopped, and a core reset empties every
stage although the gates are closed outside accesses.

Lane data path
--------------

The tile's ``rx_data`` is registered in the lane (``r``). A deskew buffer
holds the last nine words. For each subchannel, the output symbol ``k`` at
cycle ``t`` is serial bit ``4*t + k - (4*cycles + symbols)`` of the
registered stream, with ``cycles`` 0 to 7 and ``symbols`` 0 to 3 from the
lane's DESKEW register. The result is registered as the lane's 12 bits of
``link_data``. With a deskew of 0, ``link_data`` carries in cycle ``t + 2``
what ``rx_data`` carried in cycle ``t``.

PRBS31 checkers
---------------

Each subchannel has a checker on the deskewed stream, using ``x^31 + x^28 +
1`` (bit ``b[n] = b[n-31] xor b[n-28]``), optionally on inverted data. A
checker reads the lane's link output register and keeps the last 31 received
bits, as received, while PRBS_CTRL enables it. While disabled, a checker's
history holds. After a core reset it is undefined until the checker is first
enabled, so a capture of a disabled lane copies an undefined value. A
checker counts one error for each received bit that differs from the
prediction (``b[n-31] xnor b[n-28]`` when inverted). While its history
before the cycle is all zeros (all ones when inverted) the recurrence is
locked, and all four bits of the cycle count as errors, so that a dead or
constant subchannel is reported. The errors of a cycle are registered and
added to the counter one cycle later. Counters saturate at 0xFFFF. A clear
clears the counters and the registered errors.

A lane fill count decides when the checkers count:

- After an enable, the first 8 cycles of data are loaded and the ninth cycle
  is the first that counts.
- The lane sees its own enable low at its last clock edge before the gate
  closes, and that edge still counts. After the lane clock restarts, the
  first cycle counted is the one that ends at the 33rd edge of the restarted
  lane clock. The data that were in the tile, the receive register and the
  deskew buffer at the stop leave within about 23 cycles, and the next 8
  cycles reload the history.
- A DESKEW write does not reload the history, so errors counted across it
  are cleared by software.

A capture command from ``top_regs`` copies the history of subchannel 0 of
every lane into the lane's CAPTURE register at one common cycle. The command
reaches lane ``l`` after ``depth(l)`` bus stages (1 for lanes 7 and 8, up to
8 for lanes 0 and 15), and each lane waits ``8 - depth(l)`` more cycles. The
command leaves the centre in cycle ``c``, every lane copies the history held
in cycle ``c + 8``, before the edge that ends it shifts in that cycle's
bits, and the write of the command completes, and the capture count
advances, at that edge. When every lane's transmitter starts from the same
seed, the captured histories give each lane's offset in the sequence, and so
its skew.

Standby
-------

``link_standby_req`` is synchronous to ``clk_core``. The sequencer states,
cycle rules and outcomes are in the interface document. The lane clock
enables change one lane per cycle, lane 0 first, to limit the current step.

Resets
------

``rst_core_n`` is an asynchronous input. It is synchronized by two flops
in the core domain and then used as a synchronous reset. ``rst_fabric_n`` is
the AHB bus's own reset. It may be asserted at any time but is released
after a rising edge of ``clk_fabric``, as the reset controller of an AHB
system releases ``HRESETn``, and it is timed as a fabric input with the AHB
inputs' 1.1 ns budget. The slave and the fabric side of the handshake use it
directly as a synchronous reset. Its fall is not timed: a flop that goes
metastable at the edge where it lands is reset at the next one, and in that
cycle only the handshake's request, which the core side synchronizes, and
the AHB outputs, which the master ignores in reset, leave the fabric domain.
The request's address, data and write bit carry no reset and load only when
a request is raised, so a withdrawn access that the core side catches runs
with the master's fields. The edge that first samples it high also
samples the address phase of the master's first transfer, so a master that
leaves reset on the same edge as the slave loses no transfer. A synchronizer
would hold the slave in reset for two more cycles, in which it would have to
answer OKAY without performing the transfer.

After a core reset the sequencer passes through REFILL before RUN, and lane
and tile accesses are answered ERROR until RUN, so no access reaches a lane
while its reset stage is asserted. A standby request seen at any edge of
that REFILL enters DRAIN at once.

The core reset travels from the centre to the lanes with one stage
in each lane, and each lane's stage drives its tile's ``rst_n``. The minimum
width of ``rst_core_n`` is 32 core cycles. During the core reset the lane
clock enables are set one lane per cycle from lane 0, so that every tile
sees clock edges while its reset is asserted and the supply sees no step.
The enables fill with ones from lane 0 whatever they held, so all sixteen
are set within 16 cycles from any start state. Lane ``l`` enters and leaves
reset ``depth(l)`` cycles after the centre. Tile 15, the last to get its
clock, still sees at least 22 clock edges in reset, against the 16 that the
tile needs.

Each lane's clock gate takes its enable from a register in the lane on the
ungated clock, so the lane clock stops two edges after the sequencer clears
the enable and restarts two edges after it sets it. Each lane's reset stage
sits on the ungated clock, like its gate enable, so it follows the core
reset while the lane is stopped. These two are the lane's free registers.

Datapath registers carry no reset. Control registers, valids, counters and
coefficients do, so that no control output is unknown after reset.

Floorplan
=========

The block is a strip of about 12:1 with the sixteen tiles in one row, in
lane order from west to east, all R0. Each lane's ``adc_data`` pins sit on
the south edge under its tile, and its ``link_data`` pins on the north edge
above it.

Tile outline
------------

The tile synthesizes to 20,138 cells and 2,819 um2, and 3,027 um2 once every
flop is a scan flop. At the starting utilization of 60% this needs a core of
5,045 um2. With the width 0.77 of the height, so that the strip comes to
12:1, and a core margin of 0.54 um, the tile is 63.072 x 82.620 um (5,211 um2
of die, 5,055 um2 of core, 302 rows of 1,148 sites). With the channel the
tile pitch is 71.280 um, 15 times the M5 strap pitch of 4.752 um, so that the
straps of tile and top line up.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Edge
     - Layer
   * - ``adc_data``, in wire order
     - south
     - M5
   * - ``rx_*``, ``cfg_*``, ``rst_n``, ``scan_en``, ``clk_core`` at the centre
     - north
     - M5
   * - ``scan_in``
     - west
     - M4
   * - ``scan_out``
     - east
     - M4

The tile routes on M1 to M5 and its supply pins are its M5 straps.

Strip
-----

Channels of 8.208 um (at most 10) separate the tiles, so the tile pitch is
71.280 um, and one channel stands at the west end. The south band of 4.32 um
holds the ADC port buffers and the north band of 9.99 um holds the lane
logic, each lane fenced above its own tile, with the central units above
tiles 7 and 8 and the top three rows left free for repeaters and port
buffers. The die is therefore 8.208 + 16 x 71.280 = 1,148.688 um wide and
4.32 + 82.62 + 9.99 = 96.93 um high, 11.85:1 and 111,342 um2. The top routes
M2 to M7, and over the tiles only M6 and M7, which routing blockages on M2 to
M5 enforce. M8 and M9 carry power alone.

Clocking
========

``clk_core`` enters at the middle of the north edge and drives a balanced
binary trunk along the north band to sixteen leaves. Each leaf feeds its
lane's standby clock gate, which drives the tile's clock pin and the lane's
own registers, and the activity gate of the lane's configuration-bus stage.
The gates are the first cells after the trunk, so in standby only the trunk,
the central units and a few lane control registers toggle. Inside the tile,
the tree starts at its north-edge clock pin. Below each lane gate, the
tile's clock pin and the lane's registers take separate branches. The tile's
timing views come with the mean clock latency of its registers, and the
tile's branch is delayed so that the pin's arrival plus that latency meets
the mean arrival of the top's registers; the tiles' registers and the top's
then share one mean when both levels are timed flat, which is where the port
budgets count from. The lockup latches at the ends of the core chains open on
the falling edge and take a branch of their own, set 30 ps before the
registers' mean. The link output registers of all lanes stay within 30 ps of
their mean arrival at every corner. ``clk_fabric`` drives only the AHB slave and the fabric side of the
handshake, at the centre. Every clock gate of the top, the lane standby gates
and the bus stages' activity gates alike, has ``scan_en`` as its test enable,
so shift clocks every flop.

Port budgets count from the mean clock arrival at the port registers. The
top's budgets are the specification's. The tile's are derived from them:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Budget
     - Derivation
   * - ``adc_data`` inputs
     - 0.40 ns
     - the top's 355 ps plus the south-band port buffer and about 5 um of wire
   * - ``cfg_*`` and ``rst_n`` inputs, ``rx_*`` and ``cfg_*`` outputs
     - 0.30 ns
     - each crosses only to or from a lane register in the north band just
       above the tile, a third of the period; from release 1.1
       ``cfg_freeze`` also passes one OR gate after the lane's registers,
       about 40 ps at the slow corner
   * - all ports in ``shift``
     - 2.5 ns
     - a quarter of the 10 ns shift period, as at the top

Power
=====

The tile grid has M1 and M2 rails, joined along their length, and M4 and M5
straps, and its supply pins are the M5 straps. The M2 rails avoid the short
M2 pads that via stacks from M1 alone leave, which break the V1 spacing rule. The top adds M5 straps in the bands and channels in line with the
tiles', M6 and M7 straps over the tiles, and an M8 and M9 mesh. M8 and M9
carry power alone, so their straps take the grid's widest width of 2 um at
the least spacing for it: a VDD and VSS pair every 6 um on M9 and every 12 um
on M8. The static drop of at most 3% per rail is shared out as 1% inside the
tile and 2% at the top, since the drops of the two levels add. The top's
analysis is fed at an assumed power-bump array of 40 um pitch over the whole
block: a checkerboard of VDD and VSS bumps, each a 16 um pad on its net's M9
straps.

SLVT cells are at most 32% of the cells at each level, and LVT is
unrestricted. Synthesis and repair choose each cell's flavour by its slack,
so most cells end up RVT, which leaks least, and SLVT stays on the paths
that need it.

RTL freeze
==========

The RTL is frozen from the commit that declares it in the README. Both
testbenches pass on it with full coverage and their mutant bars met, and
both levels close placement, routing and the sign-off's timing checks. The
outlines derived under "Floorplan" follow from it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
   * - ``rxdsp_tile``
     - 63.072 x 82.620
     - 5,211
   * - ``rxdsp_top``
     - 1,148.688 x 96.930
     - 111,342

After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and goes into runs/ with that reason.

Release 1.1
===========

Release 1.1 adds a FREEZE register to each lane (see "Configuration bus"
and the interface document) and sets the revision in ID to 0x02. Only the
top's lane, register and AHB logic change. The tile, its views and its
sign-off stay those of release 1.0.

The change is an ECO on the routed top of release 1.0. The 1.0 sources and
scripts stay as they are, so that make still builds release 1.0. The RTL and
testbench changes are patches in ``eco/``, applied to a copy. The ECO stage
synthesizes the patched top, compares it with the 1.0 synthesis cone by
cone, and edits the 1.0 routed database:

1. Endpoints whose function changed are found by comparing the two
   netlists. A cone of the same structure counts as unchanged, and so does
   one that random patterns and a solver's proof show equal. The new
   registers and the changed cones are copied in, and every net that the
   1.0 netlist already carries, by structure or by proof, is reused.
2. Cells of the old cones that now drive nothing are removed.
3. New cells start at the mean of their neighbours and are legalized with
   every start cell locked, so no start cell moves. The new flops are scan
   flops on the nearest clock net of their lane's gated tree, and go into
   the chain after the nearest flop of their own lane.
4. The changed nets are routed again in an incremental session. Repair may
   buffer the changed nets and size new cells only. Hold is mended with
   buffers in front of register pins, and the design is filled again.

The ECO's own sign-off configuration is a variant of the top's with the
same locked limits, the patched synthesis, the 1.0 tile, a frozen table that
keeps ports, pins, pin order, outline, placement and clock tree, and goals
on the cells that the ECO adds, removes and resizes. The bounds follow from
the change:

.. list-table::
   :header-rows: 1

   * - Cells
     - Bound
     - Derivation
   * - added
     - 1,400
     - 80 FREEZE flops; 80 OR gates on ``cfg_freeze``; load logic of about
       10 cells a lane (160); the read multiplexer's bits 0 to 4 of 16 lanes,
       about 6 cells a bit once the 1.0 nets are reused (480); a few cells of
       the two ID bits; one repair buffer on most new nets into or over the
       tiles (about 300); hold buffers (about 20); 10% in hand
   * - removed
     - 700
     - the 1.0 read multiplexer cells of bits 0 to 4 that the new cones
       replace, with their repair buffers, the drivers of ``cfg_freeze`` and
       the ID bits, and 10% in hand
   * - resized
     - 0
     - start cells are held against repair
   * - moved
     - 0
     - start cells are locked

Speed grade 1.25 GHz
====================

Release 1.2 is a speed grade of release 1.1. It runs the same function,
release 1.0's RTL with release 1.1's lane freeze patch and the tile from
``rtl/``, with ``clk_core`` at 800 ps, so the 192 bits of each cycle carry
240 Gb/s per direction. Both levels are implemented afresh from synthesis at
800 ps on the released floorplans, pin placement and power grid, with the
grade's settings by stage beside release 1.1's. The sources, constraints,
configurations and scripts of releases 1.0 and 1.1 stay as they are.

Release 1.1's layouts timed at 800 ps miss setup by 73.4 ps in the tile,
71.6 ps at the top with the tile's views and 84.0 ps flat, and meet hold
(the record "Release 1.1's layouts timed at 800 ps"). The tile's misses are
ripple-carry adders synthesized for 889 ps, in the comparator, the FFE and
the adaptation accumulators. The top's worst path is ``link_standby_req``
into the standby sequencer.

Targets
-------

Only the core clock and what follows from it change.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Speed grade
   * - ``clk_core`` period
     - 889 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - Throughput per direction, 192 bits per cycle
     - 216 Gb/s
     - 240 Gb/s
   * - Bound on both clock crossings and on ``rst_core_n``, one core period
     - 889 ps
     - 800 ps
   * - DFE loop, one cycle at SS with no exception
     - 889 ps
     - 800 ps
   * - Port registers around their mean, 5% of the period (sign-off)
     - 44.45 ps
     - 40 ps
   * - Tile port budgets
     - see "Clocking"
     - see "Tile port budgets" below

Everything else stays as the specification states it for release 1.1:

- ``clk_fabric`` at 2.5 ns and asynchronous to ``clk_core``, and scan shift
  at 10 ns.
- 27 ps setup and 8 ps hold uncertainty. Setup is checked at SS (0.63 V,
  100 C) with 5% OCV, and hold also at FF.
- The top's port delays from the mean arrival at the port registers: ADC
  inputs 355 ps, link ports 445 ps, AHB ports 1.1 ns. The specification
  gives no hold time for the front end or the link layer, so every input's
  minimum delay is 0 from the mean and every output's minimum 0, as in
  release 1.0's constraints. These minimums set the top's hold buffers on
  the ADC inputs and on ``link_standby_req``.
- The outlines (tile at most 5,212 um2, 5,211.0 um2 drawn, and top at most
  111,343 um2, 111,342.3 um2 drawn), sixteen tiles in one row,
  channels of at most 10 um, and the same pins on the same edges and places.
- The same scan ports, with eight chains per tile and nine at the top.
- Tiles on M1 to M5, the top up to M7, M8 and M9 for power alone.
- Static IR drop of at most 1% in the tile and 2% at the top.
- SLVT at most 32% of the cells at each level.
- Idle power at most 15% of full-load power, both from the testbench's
  activity at 800 ps. Full-load power at 1.25 GHz is reported beside release
  1.1's.
- Tile latency of 8 cycles and error latency of 10 cycles, which the tile
  testbench checks.
- The DFE loop closed in one cycle with no exception, reported for every
  tile at SS.
- The link output registers within 30 ps of their mean.

Cycle budget
------------

At 800 ps a stage of the tile keeps about 604 ps for its logic at SS, 85 ps
less than at 889 ps. The table counts what the cycle spends before logic,
with Liberty's SS figures for the scan flop ``SDFHx1`` (40 ps clock slew,
2 fF load), and then takes the 5% OCV on the data path out of what is left.

.. list-table::
   :header-rows: 1

   * - ps at SS
     - Tile stage, RVT flops
     - Tile stage, SLVT flops
     - Top input port
     - Top output port
   * - Period
     - 800
     - 800
     - 800
     - 800
   * - Port delay, from the mean
     -
     -
     - 445
     - 445
   * - Setup uncertainty
     - 27
     - 27
     - 27
     - 27
   * - Skew, and OCV on the clock
     - 15
     - 15
     - 64
     - 48
   * - Clock to output
     - 97
     - 56
     -
     - 97
   * - Setup
     - 27
     - 16
     - 23
     -
   * - Left, with 5% OCV
     - 634
     - 686
     - 241
     - 183
   * - Logic and wire at Liberty's delays
     - 604
     - 653
     - 230
     - 174
   * - The same at 889 ps
     - 689
     - 738
     - 314
     - 259

- Inside a tile, launch and capture share the tree down to its last levels.
  The tree builder bounds the skew at 20 ps (11.3 ps in run 10), and the OCV
  on the unshared branches adds a few picoseconds.
- A top port counts from the mean, but its input delay starts at the late
  arrival of a reference register near the mean, and the capturing register
  takes its early arrival. With about 480 ps of insertion delay at SS, 5%
  OCV costs about 24 ps on each side. ``u_standby.standby_ack`` also sits
  16 ps below the mean, so ``link_standby_req`` loses 64 ps to the clock.
- The worst tile stage of release 1.1 needs 73 ps more than its row gives.
  ``link_standby_req`` takes 312 ps (18 ps into the port, 97 ps of buffers to
  the centre and 197 ps of five sequencer cells) against 241 ps. The link
  outputs pass by 61.9 ps.
- The top's registers within a lane see the tile's row. The PRBS counters
  miss by 46.0 ps and the lane bus stage by 12.9 ps, both mostly RVT and LVT,
  and both pass by more than 250 ps with every cell of the path in SLVT.
- The DFE loop (register, four selects, register) has +366.1 ps in every
  tile at 800 ps and needs no change.

Tile port budgets
-----------------

The tile is signed off alone, with budgets counted from the mean clock
arrival of its own registers, so each budget must cover what the top's side
of the path gives or needs in flat timing. We timed release 1.1's layouts
flat at 800 ps and measured at every pin of all sixteen tiles (the record
"Tile port budgets at 800 ps, flat"):

- for an input, the latest arrival at SS and the earliest at FF, from the
  mean arrival of that tile's registers,
- for an output, what the top's side needs after the pin, from the same
  mean: wire, top cells, and setup and clock at the capturing register. It
  is stated as an output delay, since the tile's own timing takes the 27 ps
  and 8 ps uncertainty itself.

A second measure takes the delay at which the tile's own timing of the same
path gives exactly the flat slack. It also carries what the tile alone
cannot see: OCV on the top's trunk, the falling edge's lag through the top's
tree, and the credit that flat timing gives for the clock path common to
both ends. Each maximum is the worse of the two measures over the sixteen
tiles plus 25 ps, and each minimum the earlier less 10 ps, both rounded to
0.01 ns against the tile. The margins are for the grade's new top. Its tree
alone can move a tile's mean arrival, and those of release 1.1's sixteen
tiles spread over 32 ps at SS and 20 ps at FF, more than the margins. The
top's tree pads each tile's branch to the mean of the top's registers at SS
alone, so a tile's mean can still move further at FF. The budgets therefore
do not stand alone: the grade's flat timing judges every boundary path of
all sixteen tiles at SS and FF, and a budget that flat timing finds exceeded
is derived again and the tile signed off again. Where release 1.0's budget
already covers the top's side with this margin and leaves the tile what
release 1.1's tile needs, it is kept.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Flat, worst tile, setup / hold (ps)
     - Max (ns)
     - Min (ns)
     - Derivation
   * - ``adc_data``
     - 538 / -11
     - 0.57
     - -0.03
     - the top's 355 ps count from the late arrival of a reference near the
       mean, and the south band adds the port buffer and about 110 ps of the
       top's hold buffers
   * - ``rst_n``
     - 349 / +24
     - 0.38
     - 0
     - lane 2's reset stage reaches the pin through six repair buffers, where
       lane 8's arrives after 130 ps
   * - ``cfg_`` inputs
     - 372 / +8
     - 0.40
     - -0.01
     - the worst is ``cfg_freeze``, through the OR after the lane's registers
   * - ``scan_in``
     - 559 / +398
     - 0.59
     - 0
     - every chain enters from a lockup latch that launches on the falling
       edge, 400 ps into the cycle
   * - ``rx_data``, ``rx_error``
     - 89 / -28
     - 0.30
     - -0.04
     - a wire into the lane's receive register, below release 1.0's 0.30 ns,
       which is kept. ``rx_error`` drives nothing at the top
   * - ``cfg_ack``
     - 539 / +3
     - 0.57
     - -0.01
     - the lane fans ``cfg_ack`` out to the 32 cells of its response
       multiplexer
   * - ``cfg_rdata``
     - 215 / -7
     - 0.30
     - -0.02
     - below release 1.0's 0.30 ns, which is kept
   * - ``scan_out``
     - 226 / +8
     - 0.26
     - -0.01
     - the hop ends in the next tile's first scan flop, behind that tile's own
       input and hold buffers
   * - all ports in ``shift``
     - not measured
     - 2.5
     - 0
     - unchanged, a quarter of the 10 ns shift period

The tile and the top share 773 ps of each boundary path (800 ps less the
setup uncertainty). What a budget leaves to the tile is set against what
release 1.1's tile needs at 800 ps:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Budget (ps)
     - Left for the tile (ps)
     - Release 1.1's tile needs (ps)
   * - ``adc_data``
     - 570
     - 203
     - 176
   * - ``rst_n``
     - 380
     - 393
     - 435
   * - ``cfg_`` inputs
     - 400
     - 373
     - 178
   * - ``scan_in``
     - 590
     - 183
     - 174
   * - ``rx_data``, ``rx_error``
     - 300
     - 473
     - 226
   * - ``cfg_ack``
     - 570
     - 203
     - 175
   * - ``cfg_rdata``
     - 300
     - 473
     - 192
   * - ``scan_out``
     - 260
     - 513
     - 490

Release 1.1's tile fits every budget but ``rst_n``, whose synchronous reset
reaches the control registers and accumulators through six cells in 435 ps.
The grade's tile must bring it under 393 ps. It must also meet hold with ADC
samples 30 ps ahead of its mean, 12 ps earlier than release 1.1's tile
allows. ``scan_out`` leaves the tile 490 ps after the mean, since its lockup
latch launches at 400 ps, which is why release 1.0's 0.30 ns misses at
800 ps. With these budgets the tile's own timing gives less slack than flat
timing on every boundary path of release 1.1, by at least 31.3 ps at SS and
11.7 ps at FF.

Arrivals launched on the rising edge do not depend on the period. Release
1.0's input budgets on ``adc_data``, ``rst_n`` and the ``cfg_`` inputs were
therefore already below the arrivals that flat timing shows at 889 ps. The
top's timing against the tile's views and the flat timing covered those
paths and passed.

Clock trees
-----------

Both trees keep release 1.1's structure, and its figures are the targets at
800 ps. The last column gives what the grade's layouts measured (runs 27
and 31, views and level report):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Speed grade
     - Speed grade, measured
   * - Tile insertion delay, mean register latency from the clock pin
     - 115.4 ps at SS, 86.0 ps at TT, 69.7 ps at FF (run 18's views)
     - at most release 1.1's
     - 115.8, 86.8 and 70.4 ps, 0.4 to 0.8 ps over
   * - Tile tree skew
     - bound 20 ps, 10.8 ps in run 18
     - bound 20 ps
     - 7.0 ps
   * - Top insertion delay at the port registers
     - 0.480 ns at SS, 0.367 ns at TT, 0.303 ns at FF (run 23)
     - at most release 1.1's
     - 0.496, 0.379 and 0.312 ns, 9 to 16 ps over
   * - Port registers around their mean
     - 22.3 ps (run 23), limit 44.45 ps
     - within 40 ps
     - 28.0 ps at SS
   * - Link output registers around their mean
     - 16.9 ps at SS, 13.8 ps at TT, 12.1 ps at FF (run 23)
     - within 30 ps at every corner
     - 10.7, 9.0 and 7.6 ps
   * - Mean arrival of each tile's registers, flat at SS
     - 464.8 to 496.9 ps (runs 18 and 23)
     - no wider than 32 ps
     - not measured tile by tile; all tiles' registers 20.0 ps after the
       top's own on average
   * - Lockup latches of the top's core chains
     - 30 ps before the registers' mean
     - 30 ps before the registers' mean
     - as set by the clock tree stage

The grade misses its aim of no growth in both trees. The top's port
registers sit 16 ps later at SS, which costs about 1.6 ps of OCV on each
port path, and every port path still meets (the sign-off and flat timing of
runs 27 and 31).

Every 10 ps of insertion delay costs about 1 ps of OCV on a port path, half
of it on each side, so neither tree may grow. The top is balanced to the grade tile's slow
view: each tile's branch is padded so that the pin's arrival plus the view's
mean register latency meets the mean of the top's registers, and flat timing
of both levels confirms it. A grade tile with a longer insertion delay would
raise that target and pad every other branch. The spread of the tiles' means
is what the port budgets' margin assumes. The lockup latches' 30 ps stays
inside the 40 ps.

Threshold flavours and leakage
------------------------------

Synthesis and repair choose the threshold flavour by slack, with a small
price on leakage. The grade's tile synthesizes with 17.6% SLVT (3,585 of
20,372 cells) and its first routed build holds 12.5% (2,764 of 22,146), as
repair resizes cells and the hold and repair buffers come in RVT and LVT. In
release 1.0 the tile went the same way, from 18.0% to 12.2%. We keep about
17% as the tile's upper estimate, some 3,800 cells against a cap of about
7,100. The worst paths of the top's failing endpoints at 800 ps hold 680
cells that are not SLVT. With them and their neighbours we expect the top at
about 4% (1,600 of 40,000 cells), from 1.7% today.

SLVT leaks far more than the other flavours. From Liberty's leakage at TT
over the netlists of runs 18 and 23, a tile cell leaks 6.4 nW on average in
SLVT, 0.79 nW in LVT and 0.079 nW in RVT, so the tile's 12.2% of SLVT cells
give 74% of its leakage. With the LVT share of each level kept:

.. list-table::
   :header-rows: 1

   * - Leakage at TT, Liberty
     - Release 1.1
     - Speed grade, expected
     - Speed grade, both levels at 32% SLVT
   * - Tile
     - 23.0 uW at 12.2% SLVT
     - 29.6 uW at 17%
     - 50.3 uW
   * - Top, own cells
     - 11.5 uW at 1.7%
     - 17.3 uW at 4%
     - 88.1 uW
   * - Block, sixteen tiles and the top
     - 0.38 mW
     - 0.50 mW (1.31 times)
     - 0.90 mW (2.38 times)

These are Liberty's default leakages. The power checks report leakage by
state, 0.575 mW at full load and 0.734 mW in standby for release 1.1, and
we scale those by the same factors.

Power and IR drop
-----------------

We estimate full-load power at 1.25 GHz from release 1.1's measured figures
at TT. Dynamic power grows with the clock at the same activity per cycle
(889/800, 1.111 times). The tile's logic also grows with its logic area,
2,537 um2 in the trial synthesis against 1,978 um2 in release 1.0's (1.28
times), taking the 841 um2 of release 1.0's 2,887 registers and clock gates,
which the RTL keeps, out of both. We allow
the top's own logic 10% more for repair at 800 ps, and leakage as above.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Release 1.1, measured
     - 1.25 GHz, estimate
     - Rests on
   * - Tile, sign-off power (tile testbench)
     - 14.13 mW (run 18)
     - 17.7 mW
     - clock 1.65 mW and registers 6.20 mW times 1.111, logic 6.28 mW times
       1.111 and 1.28 (run 18's split)
   * - Top with sixteen tiles, sign-off power
     - 244.2 mW (run 23)
     - 304 mW
     - own cells 18.0 mW (clock 4.32, registers 8.71, logic 5.00 mW) times
       1.111, logic also times 1.10, and sixteen tiles at 17.7 mW, as the
       sign-off counts each tile at its own run's power
   * - Full load, idle power check (workload, flat)
     - 182.1 mW
     - 223 mW
     - clock 25.4 mW and registers 88.2 mW times 1.111, logic 68.0 mW times
       1.111 and 1.27 (tile and top logic weighted as in the sign-off power),
       leakage 0.575 mW times 1.31
   * - Standby, idle power check
     - 8.30 mW
     - 11.0 mW
     - clock 1.44 mW and registers 0.80 mW times 1.111, logic 5.33 mW times
       1.111 and 1.27 (its split by level is not known, so the tile's growth
       is taken), leakage 0.734 mW times 1.31
   * - Idle ratio
     - 4.56%
     - 4.9%, 5.3% with both levels at 32% SLVT
     - the two lines above, against the specification's 15%
   * - Static IR drop, tile
     - 0.31% (run 18)
     - 0.39%
     - the drop in proportion to the tile's power on the same grid
   * - Static IR drop, top
     - 1.58% (run 23)
     - 1.97%
     - the drop in proportion to the top's power on the same grid and bump
       feed

The tile's logic growth of 1.28 is the trial synthesis's, so the figures
above are upper estimates. The grade's chosen tile synthesizes to 1% more
area than release 1.0's, and its measured power replaces them in the
results.

The top's IR drop is the thinnest of the grade's estimates. The sign-off
takes each tile at its own run's power, so every 0.1 mW of tile power adds
about 0.01 points at the top, and 2% is reached at about 18.0 mW per tile.
We read the tile's power on its first routed database. With the grid as
released, the margin has to come from the tile's logic power, and a change
to the top's M6 and M7 straps over the tiles would leave the released grid,
so it comes back to this plan and its review first.

Changes that reach the period
-----------------------------

Synthesis at 800 ps, sizing and threshold within the 32% share, and
placement come first. Each change is judged at placement or global route at
SS with scan flops, clock gates, OCV and uncertainty in. Detailed routing
starts with no overflow and timing nearly met, and the scripted ECO stage
fixes the last violations on the routed database. An RTL change keeps the
cycle timing at every port and register that the interface document states,
and so the tile's 8-cycle latency. It is a patch in ``eco/`` that make
applies to a copy, with the path report that calls for it.

1. Synthesis at 800 ps. Synthesis builds for the clock that the
   constraints give, so at 800 ps the comparator's and the FFE's adders and
   the accumulators come out as faster adders in place of release 1.0's
   ripple-carry chains, with no change of goal or setting. The grade's tile
   synthesizes to 20,372 cells and 2,847 um2 (release 1.0's at 889 ps:
   20,138 cells and 2,819 um2) and meets 800 ps at placement. A trial for
   speed with a price on leakage gave 25,717 cells and 3,378 um2 with +99 ps
   of estimated slack, which would start the tile at 70.9% of its rows, and
   was not taken (the record "Speed grade 1.25 GHz: the tile").

2. The standby sequencer's registers worked out for both values of
   ``link_standby_req``. In release 1.1 the request selects between two
   next states, but ``standby_ack``, ``link_valid`` and ``after_reset`` are
   decoded from the selected state, and synthesis did not keep the request
   last for the others. It passes five cells (197 ps) into ``standby_ack``,
   and SLVT alone leaves the path at -33.8 ps. The grade's sequencer works
   out each register's next value, the state, the lane enables,
   ``after_reset``, ``link_valid`` and ``standby_ack``, for both values of
   the request with the synchronous reset included, and the request is the
   last select beside each register. The kit has no 2:1 multiplexer, so
   each select is an AO22 or AO32 cell fed by the request and its
   complement, and the request drives 22 of them behind one inverter: about
   95 ps at SS by Liberty, not a single cell of 30 to 40 ps. The routed top
   meets with +23.1 ps on the request's worst path (run 31), against -71.6 ps
   for release 1.1 with the tile's views. The registers and their next values are unchanged,
   so the standby timing of the interface document ("Standby") stays, and
   equivalence with release 1.1's RTL is proved. The grade's synthesis is
   checked on its path report to keep the select last.

3. The lane enables into the lanes' fill counters. In release 1.1's layout
   ``lane_enable[0]`` crosses half the strip to lane 0's fill counter
   through fourteen buffers and misses 800 ps by 29.1 ps. Synthesized and
   placed for 800 ps, every lane enable meets, the worst by +80.4 ps (lane
   14, run 31), so no register is added. A copy of an enable register part
   way along the strip would not serve anyway: its input is the request's
   select, so it would sit in the request's cycle, which has no room for
   the wire.

4. The tile's port budgets derived again for 800 ps, as above. The
   grade's tile constraints and sign-off configuration take them, the
   grade's tile must meet them (``rst_n`` within 393 ps, ADC hold from
   -30 ps), and the grade's flat timing measures the top's side again on
   the new top.

5. The scripted ECO stage on the routed tile. After detailed routing the
   tile keeps a few picoseconds of misses: setup in the FFE's tap sums, and
   hold at the ADC inputs, whose budget lets a sample come 30 ps before the
   mean and 570 ps after it. Of the ADC capture's 800 ps only about 150 ps
   remain for the spread between the slow and the fast corner, so an added
   hold buffer costs more setup than the pin has. The ECO stage repairs setup
   and hold on the extracted wires, then gives each buffer ahead of a pin
   that still misses hold the size that leaves the most of the smaller of
   its two slacks, and routes the changed nets again.

Tile floorplan and routing
--------------------------

The tile's outline stays 63.072 x 82.620 um, with 302 rows of 1,148 sites
(5,055 um2 of rows). With the scan swap the grade's tile starts at
3,055 um2, 60.4% of the rows, as release 1.0's did (60%), and routing demand
stays close to release 1.0's, since the cell count barely grows. Global
placement packs to a density of 0.80 in place of 0.70. Both were routed, and
the denser placement left the smaller misses for the ECO stage (-4.6 ps of
setup and -1.4 ps of hold, against -6.8 ps and -4.6 ps).


Spare cells and metal-only changes
==================================

Release 1.3 is release 1.2 built as a base that a later fix can change in
metal alone. Releases 1.0 to 1.2 have no spare cells, so any change after
tape-out needs new base layers. Release 1.3 adds clusters of spare cells to
every tile and to the top, and drives the revision byte of ID from tie cells
that a metal change can reconnect. The function is release 1.2's: ID still
reads 0x52584402, and every port and register behaves as the interface
document states. Every target is release 1.2's ("Speed grade 1.25 GHz"),
with ``clk_core`` at 800 ps. The tile starts from release 1.2's netlist at
60.4% of its rows, and the spares count in the routed figure only.

Both levels are built afresh in ``build/release_1_3`` from release 1.2's
sources and constraints, with the spares added after global placement and
before the clock tree, and have their own sign-off configurations
(``signoff/rxdsp_tile_1_3.toml``, ``signoff/rxdsp_top_1_3.toml``). The top
takes the 1.3 tile's views.

Changes that a metal fix makes
------------------------------

A fix in metal rewires cells that the base layers already hold. In this
block we expect the following kinds of change, and size the spare mix for
them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Change
     - Example in this block
     - Spares it takes
   * - Inverted or gated condition
     - a lane register's write enable, the sequencer's request qualifier,
       a PRBS checker's count enable
     - NAND2, NOR2, inverter
   * - Changed decode
     - a global or lane register offset, the tile's coefficient address
     - NAND3, NOR2, XOR2 (an address bit compared with a constant), AOI22
   * - Changed reset value or constant
     - the reset value of a control register (the resets are synchronous,
       so a gate in front of D), a constant field in a read word
     - free TIEHI and TIELO, NAND2 or NOR2
   * - Register bit added
     - a bit in a lane register, a tile setting, a global register
     - scan flop on the register's clock, AO22 as its load select with an
       inverter for the select's complement, AO22 or AO21 into the read
       multiplexer
   * - Longer wire or hold repair
     - a fix that reaches a cluster 20 um away
     - buffer, inverter pair

The kit has no 2:1 multiplexer. A select is an AO22 fed by the select and
its complement (one spare inverter), or an AOI22 followed by an inverter,
and an OA21 or AO21 serves a select whose one leg is a constant.

Mix of a cluster
----------------

Every cluster holds the same logic, select, inverter and tie cells, and
four scan flops whose clocks follow the region. All spares are LVT, the
base flavour, so that the SLVT share does not move.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 14

   * - Kind
     - Cells
     - Count
     - Area, um2
   * - Logic
     - NAND2x1 x2, NOR2x1 x2, NAND3x1, XOR2x1
     - 6
     - 0.685
   * - Select
     - AO22x1 x2, AOI22x1, OA21x2, AO21x1
     - 5
     - 0.598
   * - Inverter and buffer
     - INVx2 x2, BUFx4
     - 3
     - 0.219
   * - Tie, free
     - TIEHIx1, TIELOx1
     - 2
     - 0.087
   * - Tie, holding the spare inputs
     - TIELOx1 x3 (about thirteen inputs each)
     - 3
     - 0.131
   * - Scan flop
     - SDFHx1 x4
     - 4
     - 1.458
   * - Cluster
     -
     - 23
     - 3.178

The flops' clocks by region:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cluster
     - Its four spare flops
   * - Tile (20 a tile)
     - four on the tile's tree (``clk_core`` at the tile's pin)
   * - Lane region at the top (two a lane)
     - two on the lane's gated tree, one on the bus stage's gated tree,
       one on the lane's free (ungated) leaf
   * - Central units (four)
     - two on the ungated core tree, two on ``clk_fabric``

A cluster takes two added register bits that are read back (a flop, an
AO22 load select and an inverter, and an AO22 or AO21 into the read word
each), so a lane takes four and a tile cluster two. A change of release
1.1's size, five readable bits in every lane with their decode, is beyond
the spares and needs new base layers.

The tile's clock gates (the adaptation groups and the response register)
take no spare flops of their own. A register bit added behind one of them
uses a tile-tree spare with an AO22 load select, which holds the bit as the
gate would.

Clusters and reach
------------------

The reach of a kind is the longest distance from any register to the
nearest spare of that kind. It is set by what a fix can afford at 800 ps.

A fix typically puts one spare gate into a register-to-register path and
adds a detour from the path's wire to the cluster and back. The path's own
driver takes the outgoing leg and the spare the return. Synthesis and repair
bar the kit's fractional-drive cells in this block, so the weakest drivers
on a signal net are the x1 gates (4.9 to 5.2 ps/fF at SS by Liberty) and the
scan flop's QN (6.2 ps/fF). With the flop as the source, the outgoing leg
costs 1.06 ps per um of signal wire (0.173 fF/um), the spare's return
0.89 ps per um, and the distributed resistance 0.0028 ps/um2 on each leg.
The spare gate itself takes 20 to 30 ps at light load (NAND2x1 to AO22x1),
and a second or third gate in the cluster adds as much again with no wire.
With 5% OCV a fix at a reach of L costs:

.. list-table::
   :header-rows: 1

   * - Reach
     - One gate, ps
     - Two gates, ps
     - Three gates, ps
   * - 15 um
     - 64
     - 95
     - 127
   * - 20 um
     - 75
     - 106
     - 138
   * - 25 um
     - 86
     - 118
     - 149

We set each level's reach from the slack that its paths have at SS in
release 1.2's routed layouts (runs 27 and 31). In the tile 76% of the
register and output endpoints have at least 75 ps (88% in the adaptation
unit, 98% in the configuration unit, 97% in the DFE), 70% have 106 ps and
58% have 138 ps, so the tile's reach is 20 um, and a one-gate fix fits on
three paths in four. At the top 99% of the endpoints have 86 ps, 96% have
118 ps and 93% have 138 ps, so the top's reach is 25 um. A fix on a path
with less slack than its depth needs, such as the tile's ADC capture
registers (a few picoseconds) or the comparator and FFE adder stages, can
use no spare and needs new base layers.

Tile. The tile's registers fill its core evenly, 2,860 of them over
62.0 x 81.5 um, with the data flowing from the ADC capture and the
comparator in the south through the FFE and the adaptation unit to the DFE
and the configuration unit in the north. A grid of 4 columns by 5 rows
gives cells of 15.5 x 16.3 um, and a point is at most 15.9 um from its
cell's centre. Each cluster stands at the centroid of the registers in its
grid cell, so that it follows the data flow, and takes the name of the unit
with most registers there. With the cluster's own spread of about 3 um and
the pull towards the centroid, the reach comes to about 15 um. 20 clusters
hold 460 cells and 63.6 um2, 2.0% of release 1.2's routed tile (3,217 um2
of cells, run 27).

Top. The top's own registers lie in the north band: 397 in each lane's
region of 71.3 x 6 to 10 um, and 284 in the central units above tiles 7
and 8 (AHB slave, crossing, global registers and sequencer). A lane's
registers fill its fence, so its two clusters stand at the centres of the
fence's western and eastern halves, and a lane register is at most a
quarter of the lane pitch (17.8 um) and half the fence's height (4.6 um)
from one. The top's clusters take six rows in place of four, so that each
is about 2.6 um wide and a spare of any kind stays within about 2 um of its
cluster's centre, which brings the reach to about 24 um at most. Four
central clusters serve the central registers cut into four groups of equal
count from west to east. Each stands where its group's farthest register
is nearest, the centre of the group's extent along both diagonals, and
takes the name of the unit with most registers in
their group. 36 clusters hold 828 cells and 114.4 um2, 2.2% of the top's
5,274 um2 of own cells (release 1.2, run 31). The central units' registers
interleave over one fence 142 um wide (the crossing's alone span 114 um), so
clusters at the four units' own centroids would leave the west end's
registers 45 um from any central cluster, while groups of equal count keep
every central register within the reach.

A spare flop serves registers of its own clock domain at the top: the
lane's gated tree, the bus stage's gated tree, the ungated core tree (the
central units and each lane's two free registers) and ``clk_fabric``. Each
lane's domains have spares in both of its clusters, so the reach holds per
domain. In the tile every register may take any spare flop, as above.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Logic
     - Select
     - Inverter and buffer
     - Free ties
     - Flops
     - Reach
   * - Tile
     - 20
     - 120
     - 100
     - 60
     - 40
     - 80 on the tile's tree
     - 20 um
   * - Top
     - 36
     - 216
     - 180
     - 108
     - 72
     - 64 lane-gated, 32 bus-gated, 40 ungated core, 8 fabric
     - 25 um

A short own check (``scripts/spare_check.py``) holds each routed level to
this table: the count of each kind and of clusters, the reach of each kind
with the register that sets it, and the holding of every spare as below,
and at the top the revision byte's value and tie pairs. The holding ties
(three a cluster, 60 in the tile and 108 at the top) are counted apart from
the spare kinds. The check runs in ``make signoff``, writes the spare list
by cluster for the hand-off, and its tests
(``tests/flow/test_spare_check.py``) show it failing on a removed cluster,
a spare input moved off its tie, a tighter reach, a cut DEF and a missing
LEF. CI runs those tests on the 1.3 tile's placement, with the lock, design
and bench checks of both 1.3 configurations and the early check of the
placed 1.3 tile, which add about three minutes to CI's run.

How spares are held
-------------------

- Every input of a spare gate is tied low by one of its cluster's holding
  TIELO cells, and its output is left open. A fix that uses a gate moves
  the inputs that it needs off the tie, and moves an input that must stay
  high (a NAND2 used as an inverter) to the cluster's free TIEHI.
- Spare gates and ties are ``dont_touch`` from their insertion, so repair,
  resizing and the tree leave them as they are. The flops are not
  ``dont_touch``, since such a flop stops the tree builder.
- The spare flops are scan flops with D tied low, SE on ``scan_en``, and
  CLK on their domain's tree from the start, so the tree builder balances
  them with the registers. They are stitched into the scan chains with the
  other flops by location, so the chain counts stay 8 a tile and 9 at the
  top, and the flush of every chain tests them. At the top the chains are
  stitched by the clock that reaches each flop, core flops into the eight
  core chains and fabric flops into the ninth, so a spare joins a chain of
  its own clock, and the chain check holds each chain to one clock. A fix that uses a spare flop
  moves only its D from the tie to the new logic and adds loads to its QN:
  the clock and the chain are already in place, and the scan patterns, not
  the chains, change. The kit's scan flop has only QN, so a used flop's
  output is inverted, which the fix's logic takes up.
- A spare flop has no reset pin. A fix that needs a reset puts the
  synchronous reset into D through a spare NOR2 or AO22, as the RTL's
  registers do.
- A spare flop on the lane's free leaf or on the ungated core tree keeps
  running in standby, so a register that must work in standby (for
  example a bit of the sequencer or of a lane's gate control) uses one of
  those. Lane-gated and tile spares stop with their lane. The top's clock
  script moves every register on a lane's leaf, spares included, onto the
  lane's free branch and delays that branch to the lanes' mean arrival, as
  for the lane's two free registers ("Resets"), so a free spare is
  balanced with the lane registers that it talks to.
- Leakage and clock load: the spares add about 1.8% of cell area in the
  tile and 2.0% at the top, so leakage grows about 2%. In full load the 80
  spare flops of each tile and the 144 at the top add their clock pins to
  the trees, about 3% of the tile's sinks. In standby only the 48 ungated
  spare flops at the top (32 on the lanes' free leaves, 8 central core,
  8 fabric) toggle, about 0.1 mW at TT against the release 1.2's 9.0 mW of
  standby power, so the idle ratio moves from 4.4% to about 4.5%. The spare
  flops' clock pins and internal clock power add about 0.14 mW a tile in
  full load. Release 1.2's static IR drop is 0.30% in the tile and 1.77% at
  the top (runs 27 and 31); in proportion to the added power, release 1.3's
  comes to about 0.31% and 1.80%, against shares of 1% and 2%.

Revision byte
-------------

Bits 7:0 of ID come from ``metal_constant`` in ``rtl/cells/``, a wrapper
that holds one TIEHI and one TIELO cell for each bit, with the bit's net on
one of the two. Both cells of every bit carry ``dont_touch``, and the
wrapper's instance is kept apart in synthesis, so that no constant reaches
the read multiplexer of the AHB slave and the idle tie of each bit stays
in the netlist. The idle tie has no net, so after global placement each
bit's two ties are set side by side on legal sites, and a later revision
moves the bit's net from one tie to the other in metal by a cell's width.
The spare check reads the revision from which tie of each bit drives the
read logic and holds each pair within 2 um. ``eco/metal_revision_rtl.patch`` makes the AHB slave take
the byte from the wrapper, on a copy of release 1.2's sources, and the
value stays 0x02. The 1.3 top's synthesized netlist is proved equal to
release 1.2's RTL. The sign-off's equivalence and RTL checks compare both
routed 1.3 netlists with ``scan_en`` held at 0, where the spare flops feed
only their chain's next flop and the spare gates feed nothing.

A later metal fix
-----------------

A fix changes only signal wires and vias: M2 to M5 with V1 to V4 in the
tile, M2 to M7 with V1 to V6 at the top. M1's own shapes, the cells' pins
and the rails, stay, though a new connection to a pin adds a V1 via on
it. The power straps on M4 to M9 and every pin stay too. A
fix is made as a scripted ECO on release 1.3's routed database, as release
1.1's was on release 1.0's:

1. The changed RTL is a patch in ``eco/`` on a copy of release 1.3's
   sources, and synthesis of both gives the changed cones, as in release
   1.1.
2. Each new gate is mapped onto the nearest free spare of its function in
   the cluster nearest its loads, and a new register onto the nearest
   spare flop of its domain. A function that no spare has directly is built
   from NAND2, NOR2 and inverters. Cells that the change leaves dead stay
   in place with their inputs moved to a holding tie.
3. The touched nets' wires are removed and routed again by incremental
   global and detailed routing, extraction and the sign-off follow.
4. The fix's own sign-off configuration has a ``[frozen]`` table that
   starts from release 1.3's final DEF and keeps ``base_layers`` (the same
   cells in the same places, fill too), ``ports``, ``pins``, ``pin_order``
   and ``outline``, and at the top ``layers = ["M8", "M9"]``, the layers
   whose wires and vias must not change. The sign-off compares those
   layers with the start and fails on any change (a probe on the grade's
   routed tile, with one M3 wire moved to M4, failed the table with M3
   listed and passed it with M2 listed). M1 cannot be listed, since the
   check counts the new V1 via onto a reconnected pin as a change of M1
   (the revision probe below). The supply straps on M2 to M7 share layers
   with the fix's wires, so the table cannot hold them either. The fix's stage removes and routes only the
   touched signal nets, and the sign-off's grid and IR checks run on the
   fixed layout.
5. A fix in the tile changes its timing views, so the top's sign-off and
   flat timing run again with the fixed tile.

``make release-1-3-revision-probe`` tries this on the revision cells: it
moves bit 0 of the revision byte from its tie-low to the tie-high beside
it on the routed 1.3 top, routes that net again, and runs the sign-off's
frozen check with the table above against the 1.3 top. No release takes
the probe's layout.

Build
-----

The spares are placed in a fresh build, after global placement and before
the tree, not inserted into release 1.2's routed database. The flops then
join the tree and the scan chains like every other flop, legalization,
repair and the tree see the spares, and timing is closed with them in.
Inserting them into the routed grade would leave their clocks and chains to
be routed into a finished tree. The stages are release 1.2's, with one
change: after global placement the spares are laid out at the cluster
sites, held in place while the port buffers are placed, and the scan chains
are stitched with them. The grade's scripted ECO stage runs on the routed
tile as in release 1.2. The tile's ADC capture registers meet 800 ps by
about a picosecond in release 1.2, so the 1.3 tile's margin there is checked
again by its sign-off and by flat timing of the top (R34).

The own checks run on release 1.3 as on release 1.2: scan shift through
every chain, the four-state reset check of the 1.3 RTL, flat timing with
the DFE loop of every tile, the level report and the idle power ratio, and
the spare check of both levels.


Release 1.4
===========

Release 1.4 is the first change made in metal alone. It adds HOLD, bit 3 of
every lane's PRBS_CTRL, and sets the revision byte of ID to 0x03. The tile
is release 1.3's, and its DEF is unchanged. At the top every cell, filler and
tree stays where release 1.3 put it, and the change is made by rewiring 1.3's
spare cells and one revision tie. Every target is release 1.3's, with
``clk_core`` at 800 ps.

HOLD stops a lane's three error counters so that software can read them as
one snapshot. The checkers keep running. In the RTL
(``eco/prbs_hold_rtl.patch`` on a copy of 1.3's sources) the lane's count
enable becomes ``prbs_enable & (fill == 32) & ~prbs_hold``, so each
checker's error register takes 0 in a held cycle and the counter adds
nothing. HOLD loads with PRBS_CTRL's other bits, resets with them, and reads
back in bit 3 of PRBS_CTRL.

Changed cones
-------------

Synthesis of 1.3's and 1.4's RTL, both at 800 ps, and a simulation of both
netlists on the same register values (``scripts/changed_cones.py``, 4,096
patterns with the bus requests biased to each lane's PRBS_CTRL) give the
changed next states:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``prbs_hold`` in each lane
     - 16
     - new
   * - ``cycle_errors`` of every checker
     - 144
     - gated by HOLD through the lane's count enable
   * - ``response_data[3]`` of each lane's bus stage
     - 16
     - takes HOLD on a PRBS_CTRL access

The revision byte changes no register: bit 0 of ID's read word comes from
the ``metal_constant`` wrapper, whose net moves from the tie-low to the
tie-high beside it. No other register, port or output changes.

Mapping
-------

``scripts/spare_eco.py`` maps the change onto release 1.3's routed netlist.
It does not copy synthesized gates, since 1.3's netlist has no free cell of
most of their kinds. It finds, by simulating 1.3's routed netlist on the
same biased patterns, the existing nets that carry each signal that the
change reads, and builds the new logic from the lane's spares:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Gate
     - Spare
     - Function and inputs
   * - HOLD
     - SDFHx1, lane-gated
     - D from the load gate; QN is ~HOLD
   * - select
     - AOI22x1
     - ``~(write & ~wdata[3] | ~write & ~HOLD)``, which is ``write ? wdata[3]
       : HOLD``, from the write strobe of PRBS_CTRL, its complement, the
       complement of write data bit 3 and QN
   * - load
     - OA21x2
     - ``select & ~reset`` (A2 stays on its holding tie-low), into HOLD's D
   * - count
     - AO22x1
     - ``enable & ~HOLD`` (B1 and B2 on the tie-low); where the lane's
       netlist carries the enable's complement, ``~enable | HOLD`` with
       HOLD on A1 and A2 and the enable on B1 and B2, so that no constant
       is needed (R53)
   * - hold
     - INVx2
     - HOLD from QN, only in a lane with a complemented enable
   * - write
     - INVx2
     - the write strobe from its complement, only in lane 13
   * - mask
     - NOR2x1
     - ``address == PRBS_CTRL & HOLD``, from the address decode's complement
       and QN
   * - read
     - AO21x1
     - ``mask & access | old bit 3``, into the response register's bit 3

The kit's scan flop has only QN, so HOLD is used in its complemented form
wherever a gate can take it so: the select and count gates and the mask
take QN directly. An inverter is spent only where a lane's count enable
exists as its complement alone (lanes 0, 10, 12 and 15). Each input net is
taken at the copy nearest the spare (the nearest buffer of a buffered net),
and a gate goes to whichever of the lane's two clusters is nearest the path
that it joins: the HOLD flop and its two gates near the lane's PRBS_CTRL
flops, a count gate near the enable's driver, and the mask and read gates
near the response register. Every root of the count enable is gated, a
root being a net of the enable's function that is not a buffer of another.
Lanes 10 and 12 compute the enable twice, in both polarities, and take two
count gates each.

The script checks its own result by simulation before it writes anything.
With the change applied to a copy of 1.3's netlist, HOLD's next state and
the read bit must equal the RTL's functions on the patterns, every error
register must take 0 in a held cycle and its 1.3 next state otherwise,
and no other register of a lane may change. A failing check stops the
build: with the first count enable of lanes 3 and 10 left ungated it
stops on 16 error registers (``make release-1-4-plan-fault``, R54). The
sign-off's equivalence and RTL checks, against 1.4's synthesis and RTL,
are the proof.

The change takes 103 spares: 16 flops, 16 AOI22, 16 OA21, 18 AO22, 16 NOR2,
16 AO21 and 5 inverters. No free tie is used, since a tie that had no net
in 1.3 would count as an added cell in the frozen check (R53). No lane
needs more than either of its clusters holds, and no cell is left dead,
since the change adds logic and removes none. The two ties of revision bit
0 swap nets: the tie-high takes the read logic's net and the tie-low the
idle net, so both keep a connection.

The HOLD flops, each on its lane's gated tree:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Spare
   * - 0
     - ``spare_lane0w_flop_0``
   * - 1, 4, 11, 15
     - ``spare_laneNw_flop_1``
   * - 3, 8, 12, 13
     - ``spare_laneNe_flop_0``
   * - 2, 5, 6, 7, 9, 10, 14
     - ``spare_laneNe_flop_1``

The flop keeps its place in its lane's scan chain, so the chains keep their
length and order, and the scan flush tests HOLD with the other flops. Its
clock is the lane's gated clock, so HOLD keeps its value while the lane is
stopped in standby, as PRBS_CTRL's other bits do.

The mapping table below gives every spare with its reach (the farthest cell
of the path that it joins) and the worst setup slack at SS and hold slack
at FF on 1.3's extracted top of the register pins that its path reaches: the PRBS_CTRL
enable flop for HOLD's next state (the same write decode), the lane's worst
error register for a count gate, and the response register for the read
gates. The estimate after the change takes the reach table of "Clusters and
reach" (31 ps for each gate in series and 2.2 ps for each um of reach).
The lowest estimate is +35 ps, on lane 15's count gate (27 um from the
enable's loads, 126 ps before), so every path is expected to close with
margin and none needs a second mapping. The new path from HOLD's QN through
the mask and read gates runs from the lane's gated tree to the bus stage's,
where release 1.3 needed hold buffers on scan hops. 1.3's functional paths
into the response register keep 36 ps of hold or more, so we expect no
miss. A hold miss would be mended with a free buffer or inverter pair of
the lane's clusters, never a new cell (R59). The table is written by ``make
release-1-4-mapping`` (``scripts/eco_mapping.py``) from the plan stage's
results.

.. csv-table:: Release 1.4 mapping
   :file: release_1_4_mapping.csv
   :header-rows: 1

A lane whose clusters could not serve the change would take the spares of
its other cluster, then another gating point (the enable's loads or a
checker's error register) or another function (a NAND2 and an inverter for
an AND), and never an added cell. 1.4's RTL has HOLD in every lane, so a
lane that still could not be served would fail equivalence for the whole
top, and release 1.4 as a whole would need new base layers (R58). The
script stops with the lane and the kind that it lacks. No lane needed
this.

The ECO stage
-------------

``flow/release_1_4/top/eco.tcl`` runs on release 1.3's routed top database,
built in the same make run, and reads the change list that
``make release-1-4-plan`` writes:

1. Each spare's inputs move off its holding tie-low to the mapped nets, and
   its output gets a new net. The loads of each gated net (the count
   enable's roots and the response register's D) move to the gate's output.
2. Revision bit 0 moves from its tie-low to the tie-high beside it.
3. Every input of a connected spare must have a driver, and a net that the
   change list does not name as new must exist (R57). The wires of every
   touched net are removed (the mapped inputs, the new nets, the moved
   nets and the holding ties that lost a pin), the touched nets are routed
   by incremental global routing and then by detailed routing on M2 to M7,
   and the list of rerouted nets is written.
4. The stage writes the database, DEF and netlist, then extraction and the
   stage's timing reports. The top's views and GDS follow as for 1.3.

No cell is added, removed, resized or moved, so no repair runs. A path that
missed would be mapped again, never repaired with a new cell. The stage
runs at the release's pinned eight threads, at which it repeats byte for
byte. An own check (``scripts/rerouted_nets.py``) compares every signal
net of the 1.4 DEF with 1.3's and fails on a changed net that is not on the
stage's list (R56).

Sign-off of 1.4
---------------

``signoff/rxdsp_top_1_4.toml`` includes the locked top limits with a period
goal of 800 ps, takes 1.4's synthesis as ``files.synth`` and the 1.3 tile's
views, and has a ``[frozen]`` table that starts from the 1.3 top's final
DEF and keeps ``ports``, ``clock_tree``, ``placement``, ``base_layers``,
``pins``, ``pin_order`` and ``outline``, with ``layers = ["M8", "M9"]``.
Goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. M1 cannot be held, since a pin that moves off a tie
gets a new via onto its M1 shape ("A later metal fix"). M2 to M7 carry both
the fix's wires and the supply straps, so they cannot be held either. The
grid and IR checks of the sign-off run on the fixed layout.

The tile is signed off as ``rxdsp_tile_1_3`` in the same run. Own checks on
1.4: the spare check reads revision 0x03 from the layout and lists the used
and remaining spares by cluster; scan shift through every chain; the
four-state reset check of 1.4's RTL; flat timing with every tile's DFE loop,
the slack of the changed paths and the tile's ADC capture margin (R34); the
level report; and idle power.


Verification
============

The tile model (``model/``) steps one cycle at a time with the tile's ports
and is the reference for the tile testbench. Its vector generator writes
each case into ``tests/cases`` as two hex files, one line per cycle.

.. list-table::
   :header-rows: 1

   * - File
     - Bits
     - Field
   * - ``tile_NAME.in.hex``
     - [131]
     - ``rst_n``
   * -
     - [130], [129], [128:123], [122:117]
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
   * -
     - [116:113], [112:108], [107:102], [101:96]
     - ``cfg_rate``, ``cfg_freeze``, ``cfg_floor_target``, ``cfg_floor_main``
   * -
     - [95:0]
     - ``adc_data``
   * - ``tile_NAME.out.hex``
     - [31]
     - 1 where the outputs are compared
   * -
     - [30], [29:16]
     - ``cfg_ack``, ``cfg_rdata``
   * -
     - [14:12], [11:0]
     - ``rx_error``, ``rx_data``

Line ``t`` of the input file is applied during cycle ``t`` and captured at
edge ``t + 1``. Line ``t`` of the output file is what the outputs hold during
cycle ``t``, after edge ``t``. Unused bits are 0. The compare bit is 1 from
the line after the first line with ``rst_n`` low, so every cycle is compared
once reset has acted.

The tile testbench prints ``FIGURE latency_cycles N``, measured at the ports
from an ADC sample to its decided bit. The top testbench drives 16 lanes of
PRBS31 data through a channel model, and its workload run prints ``FIGURE
bits_per_cycle N`` and holds a standby window for the idle power figure.
