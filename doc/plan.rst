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
     - 24,000
   * - top
     - ``rxdsp_top``
     - 1
     - 14,000 of its own

Clocks are ``clk_core`` (1.125 GHz, 889 ps) and ``clk_fabric`` (400 MHz),
asynchronous to each other. No clock is divided inside the block. The modes
are ``func`` and ``shift`` (scan shift with both clocks at 100 MHz).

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

``FFE_TAPS`` is a parameter of the tile, 2 to 4. It is set to 3 after the
first synthesis (see runs/).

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
       as its pre-cursor; the previous block's last two outputs are kept for
       the post-cursor taps
   * - 4
     - ``rx_ffe``
     - FFE products ``q``
   * - 5
     - ``rx_ffe``
     - FFE outputs ``y``
   * - 6
     - ``rx_dfe``
     - speculative slicer results ``a1``, ``a0`` and ``y``
   * - 7
     - ``rx_dfe``
     - decision register, which drives ``rx_data``
   * - 8
     - ``rx_dfe``
     - equalized value ``z`` and decision of the selected slot
   * - 9
     - ``rx_dfe``
     - error bit of the selected slot, which drives ``rx_error``

A block of samples at the tile port in cycle 0 is captured at edge 1 and its
decided bits are on ``rx_data`` after edge 8, so the latency is 8 cycles
against the specification's bound of 10. The DFE loop is the decision
register, four 2:1 selects in series and the same register. It closes in one
cycle with no multicycle path.

Adaptation
----------

``rx_adapt`` holds the accumulators and updates them by sign-sign LMS. A rate
counter produces an update strobe every ``2^rate`` cycles (rate 0 to 15, so
every cycle at rate 0). One symbol slot ``k`` per update is trained. The slot
register advances by one at each update, never at other cycles, so that every
rate trains on all four symbol phases.

The error bit of the slot and every regressor sign of the same symbol are
selected at stage 8 with the same slot value and registered together at
stage 9. When the strobe is high, each accumulator whose group is not frozen
moves by one LSB:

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

Top
===

The top is described by its units and its interface (doc/interface.rst).

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``top_lane`` (x16)
     - tile output register, deskew, three PRBS31 checkers with 16-bit
       saturating counters, the lane's registers, the link output register,
       the lane's standby clock gate, and one stage of the configuration bus
       and of the reset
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
checker keeps the last 31 received bits. After it is enabled, or after its
lane clock restarts, it loads 31 bits (8 cycles) before it counts. It then
counts one error for each received bit that differs from the prediction.
While its history is all zeros (all ones when inverted) the recurrence is
locked, and every bit of the cycle counts as an error, so that a dead or
constant subchannel is reported. Counters saturate at 0xFFFF.

A capture command from ``top_regs`` copies the history of subchannel 0 of
every lane into the lane's CAPTURE register at one common cycle. The command
reaches lane ``l`` after ``depth(l)`` bus stages (1 for lanes 7 and 8, up to
8 for lanes 0 and 15), and each lane waits ``8 - depth(l)`` more cycles. When
every lane's transmitter starts from the same seed, the captured histories
give each lane's offset in the sequence, and so its skew.

Standby
-------

``link_standby_req`` is synchronous to ``clk_core``. The sequencer states,
cycle rules and outcomes are in the interface document. The lane clock
enables change one lane per cycle, lane 0 first, to limit the current step.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous inputs. Each is
synchronized by two flops in its own domain and then used as a synchronous
reset. The core reset travels from the centre to the lanes with one stage
in each lane, and each lane's stage drives its tile's ``rst_n``. The minimum
width of ``rst_core_n`` is 32 core cycles. During the core reset the lane
clock enables are set one lane per cycle from lane 0, so that every tile
sees clock edges while its reset is asserted and the supply sees no step.

Datapath registers carry no reset. Control registers, valids, counters and
coefficients do, so that no control output is unknown after reset.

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
cycle ``t``, after edge ``t``. Unused bits are 0.

The tile testbench prints ``FIGURE latency_cycles N``, measured at the ports
from an ADC sample to its decided bit. The top testbench drives 16 lanes of
PRBS31 data through a channel model, and its workload run prints ``FIGURE
bits_per_cycle N`` and holds a standby window for the idle power figure.
