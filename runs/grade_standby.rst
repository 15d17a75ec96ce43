==================================================
The standby request as the sequencer's last select
==================================================

The record "Release 1.1's layouts timed at 800 ps" (section "Failing
endpoints by class") found ``link_standby_req`` into the standby sequencer
to be the one failing class at 800 ps that SLVT cells do not close: -84.0 ps
flat, -71.6 ps with the tile's views and still -33.8 ps with every cell on
the path in SLVT. After the port's 445 ps budget the request passed three to
six of the sequencer's cells into each of its 22 registers (``state``, the
16 ``lane_enable`` bits, ``after_reset``, ``link_valid`` and
``standby_ack``). Release 1.1's RTL works out the state and the lane enables
for both values of the request, but decodes ``standby_ack``, ``link_valid``
and ``after_reset`` from the selected state, and synthesis folded the select
into the registers' enable and reset logic. This run makes the request the
last select beside every register it reaches, for the speed grade at 800
ps. It was run against commit 3b26e10 of main.

The change
==========

``eco/grade_standby_rtl.patch`` applies to a copy of ``rtl/`` after
``eco/lane_freeze_rtl.patch`` and changes only ``top_standby``:

- Each of the 22 registers gets its whole next value for a low and for a
  high request, the core reset included, in five arrays indexed by the
  request (``state_input``, ``enable_input``, ``after_reset_input``,
  ``valid_input``, ``ack_input``). The registers take
  ``standby_request ? X[1] : X[0]``, so the request meets one 2:1 select.
- The arrays are kept nets. Without that, synthesis turned the lane enables
  into registers with an enable pin and put the request back into the
  enable logic (-145.2 ps into ``lane_enable[0]``, worse than 1.1).
- The lane steps (fill from lane 0, fill from lane 15, clear from lane 0,
  hold) are decoded from the state directly, and the state's tests read the
  enables directly (``&lane_enable[15:1]`` and so on) in place of shifted
  copies. A first version that took the enables from the state case left
  ``state[2]`` into ``lane_enable[0]`` at -8.4 ps, where 1.1's worst path
  from the state into the enables has +79.3 ps.
- The core reset moved from the register block into both inputs, so that no
  gate follows the select. ``refill_count`` and ``lanes_enabled`` do not see
  the request and keep their blocks.

The registers are the same 32 with the same names, as the register records
of both synthesis runs show. Their cells lose the synchronous-reset tag
(``u_standby.standby_ack$_SDFF_PP0_`` becomes
``u_standby.standby_ack$_DFF_P_``), so scripts that find them by prefix,
as the clock scripts do for the port registers, still match.

Equivalence
===========

The patched top was synthesized at 800 ps (``rxdsp_top``, the tile a black
box by its slow view) and proved equal to a reference written from the
unpatched 1.1 sources, as the make include's equivalence step does it: the
reference from the sources without optimisation, the netlist's synthesis
stages as hints, ``scan_en`` held at 0 and ``scan_out`` taken off both
sides. Since the top has two clocks, both were listed and the control rule
was turned off, so glitches on clocks and resets were not looked for. The
check ran with 4 threads and a 1,200 s budget. ``top_standby`` was also
proved alone against its 1.1 reference.

.. list-table::
   :header-rows: 1

   * - Check
     - Reference
     - Netlist
     - Result
   * - Top
     - 1.1 sources
     - patched top, synthesis at 800 ps
     - equivalent (exit 0), 5 s
   * - Top, for comparison
     - 1.1 sources
     - 1.1 top, synthesis at 800 ps
     - equivalent (exit 0), 5 s
   * - ``top_standby`` alone
     - 1.1 ``top_standby``
     - patched ``top_standby``, synthesized alone
     - equivalent (exit 0), 1 s

The log's verdict for the top says that the designs are equivalent, that the
proof checker accepted the certificate of the replace mode, with registers free (not paired one to
one), ``scan_en`` held at 0, the reference powered up in whatever state
serves, the control rule off, and the 16 tiles compared at their pins.

A register-by-register check also passed with the open tools: Yosys read
both versions of ``top_standby``, cut every register into an input and an
output, and its SAT solver proved all register inputs and module outputs
equal as functions of the registers and inputs. The free-register proof
above covers the ports, and this one covers the next value of each register
by name. A proof with registers paired by name gave no answer (exit 2, a
register that no name pairs) on 1.1's own netlist as well as on the patched
one, so it was not used.

Seen to fail
============

A copy of the patched source in which ``standby_ack`` no longer holds
through REFILL (``ack_input`` without its REFILL term) was taken through
every check. Each one failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
   * - Top equivalence
     - not equivalent (exit 1), difference at ``link_standby_ack``, the
       select before ``u_standby.standby_ack`` named as the suspect
   * - ``top_standby`` equivalence
     - not equivalent (exit 1), the data pin of ``standby_ack`` named
   * - Register by register
     - counterexample in REFILL with ``standby_ack`` set, where the 1.1
       input is 1 and the copy's is 0
   * - Locked top bench at 800 ps
     - ``+test=standby`` and ``+test=core_reset`` fail (``standby:
       acknowledge fell in cycle 879, link_valid rose in 911``)

Synthesis timing
================

Both tops were synthesized with the project's synthesis script and
settings, with a copy of ``constraints/rxdsp_top.func.sdc`` in which every
889 became 800 (the clock and the three one-period bounds). The slacks are
those of synthesis's own timing report from ``link_standby_req``, with ideal
clocks and wires estimated by fan-out, so the port's buffers to the centre
(97 ps in run 23) are not in them. The worst slack of each register group:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - 1.1 (ps)
     - Cells after the port
     - Patched (ps)
     - Cells after the port
   * - ``state``
     - 3
     - +40.4
     - 3 to 5
     - +63.1
     - 2
   * - ``lane_enable``
     - 16
     - -56.4 (15 bits fail)
     - 4 or 5
     - +63.1
     - 2
   * - ``after_reset``
     - 1
     - -9.8
     - 6
     - +68.3
     - 2
   * - ``link_valid``
     - 1
     - +53.3
     - 4
     - +83.0
     - 2
   * - ``standby_ack``
     - 1
     - -15.5
     - 6
     - +83.0
     - 2
   * - All 22
     -
     - 17 fail
     -
     - none fail
     -

In the patched top the two cells are the request's complement, one
inverter shared by all 22 selects, and the select itself (an AO32 with two
of its pins tied together). The worst path, from the report:

::

   Endpoint u_standby/state[0]$_DFF_P_/D, slack 63.1306
     445.0000   445.0000   input delay and latency
      33.9598   478.9598 v     23    28.7710    68.0994  link_standby_req (port) link_standby_req
     123.1779   602.1377 ^     27    22.6563   231.1028  u_standby/_186_/A -> Y (INVx1_ASAP7_75t_SL) u_standby/_033_
      77.8393   679.9771 ^      1     0.9209    28.9119  u_standby/_213_/A1 -> Y (AO32x1_ASAP7_75t_R) u_standby/_058_
                743.1077   required

and 1.1's worst:

::

   Endpoint u_standby/lane_enable[1]$_DFF_P_/D, slack -56.3751
     445.0000   445.0000   input delay and latency
      27.0592   472.0592 ^     10    18.7023    61.7439  link_standby_req (port) link_standby_req
      46.2181   518.2773 v      7     6.0749    61.4750  u_standby/_176_/A -> Y (INVx1_ASAP7_75t_L) u_standby/_034_
      82.7695   601.0468 v      2     1.7978    34.2919  u_standby/_177_/C2 -> Y (AO332x1_ASAP7_75t_R) u_standby/_035_
      20.3276   621.3744 ^      1     0.7912    22.3087  u_standby/_178_/A -> Y (INVx1_ASAP7_75t_R) u_standby/_036_
      99.4965   720.8708 ^     15    13.6965   110.5013  u_standby/_180_/A2 -> Y (AO33x2_ASAP7_75t_R) u_standby/_038_
      78.6656   799.5365 ^      1     0.9209    32.3663  u_standby/_196_/A1 -> Y (AO332x1_ASAP7_75t_R) u_standby/_054_
                743.1614   required

The complement's inverter is an x1 cell with 27 pins and takes 123 ps.
Synthesis left it small because its own estimate had time to spare, and
the layout's repair is expected to buffer it.

Inside the sequencer the worst path is ``lane_enable`` into the
``lanes_enabled`` count in both tops (+76.5 ps before, +73.2 ps after). The
sequencer's outputs keep their slack (``link_standby_ack`` +244.8 ps before,
+243.0 ps after). The sequencer grew from 169 to 224 cells (23.1 to
28.7 um2) and the top from 23,867 to 23,916 cells (54,375.8 to
54,381.2 um2), with 6,628 registers in both.

The whole top's worst slack moved from -120.3 ps to -137.2 ps (TNS -12.1 to
-14.9 ns). In both runs it lies in the lanes' PRBS error and fill counters
behind ``prbs_enable``, failing classes of the 800 ps record, and not on
paths through the sequencer. Their worst lane moved between the two runs
(lane 10 before and lane 2 after, while lane 5 went from -40.5 to
+20.9 ps).
Synthesis's own estimate misses the clock by 163 ps in both runs, on the
tile's ``scan_out`` into the top's ``scan_out`` port, where the lockup latch
launches on the falling edge against the 300 ps budget that the grade
derives again.

Testbench at 800 ps
===================

The sign-off command's bench check ran on the patched source with the
locked 1.1 top testbench (``tb/`` with ``eco/lane_freeze_bench.patch``), from
copies of the 1.1 top's configuration and design description whose sources
point at the patched copy and whose ``clk_core`` has ``period_ns`` and
``target_ns`` at 0.8:

::

   PASS  bench        15 of 15 items passed, 110 s
   SIGNOFF PARTIAL rxdsp_top_standby_0_8 (not signed off): 1 passed; not run: lock, design, coverage, ...

All eleven runs passed (``workload``, ``regs``, ``prbs``, ``adapt``,
``standby``, ``standby_access``, ``core_reset``, both ``fabric_reset`` runs,
``equalizer`` and ``lane_freeze``), and the check found that the runs
applied 0.8 ns to ``clk_core``. The four-state reset check of the top at
0.8 ns also passed on the patched source (``XSTATE PASS``, no control
output unknown in the 1,500 core cycles after reset, ``link_valid`` up 34
core cycles after the reset ended). No test failed.

What was not run
================

- No placement or routing of the patched top. The gain is synthesis timing
  with ideal clocks, and it has to be judged at placement at SS with the
  port buffers, the complement's fan-out, OCV and uncertainty in.
- Hold, which synthesis does not time.
- The sign-off command's gate-level, coverage, mutant, equivalence and RTL
  checks on the patched source. Mutants of the change were not drawn.
- Synthesis with 1.1's 889 ps constraints.
- The register-by-register check and the constraint, configuration and
  design copies at 800 ps were scratch files outside the repository.
