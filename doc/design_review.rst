=============
Design review
=============

The plan was reviewed twice against the requirements before design work,
each time by reviewers who had no part in it and worked concrete cases
through it. The table keeps each fault that held for the plan, its
severity (S serious, m minor), the fix, and the test or run that covers it.
Test names are the runs of the tile testbench (``+case=...``) and the top
testbench (``+test=...``), and the model tests in ``model/``.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R1
     - With the bus stages behind the lane gates, a write issued as standby
       entry starts is caught in a stopped lane and answered OKAY before it
       lands, and a read during exit returns stale data.
     - S
     - Bus stages on the trunk leaf with their own activity gate. Accesses
       complete on the returned valid. From the request until the exit
       completes, lane and tile accesses get ERROR at issue, and entry waits
       for the bus to drain.
     - top ``+test=standby``, ``+test=standby_access``
   * - R2
     - A slot that advances every cycle aliases with the update rate, so at
       rate 2 and above only one symbol phase trains the shared weights.
     - S
     - The slot advances at each update.
     - tile ``+case=rates``, ``+case=convergence``, ``+case=adapt``
   * - R3
     - After a fabric reset during a tile read, the stale acknowledge
       completes the next access with the wrong data, and a short core reset
       can run again a write that was answered ERROR.
     - S
     - One-bit transfer tag echoed in the acknowledge. The core never
       acknowledges a withdrawn access and takes no request after its reset
       until it has seen the request low. The fabric raises no request until
       the core side is ready.
     - top ``+test=fabric_reset``, ``+test=core_reset``
   * - R4
     - Per-lane registers held at the centre bring about 457 wires across
       the cut west of the centre, against about 364 free tracks.
     - S
     - Every per-lane register sits in its own lane on the configuration
       bus. About 60 wires cross any cut.
     - top global route of run 16: no overflow. A congestion map picture
       is not committed yet.
   * - R5
     - Counted from the clock port, the trunk and lane gate leave the link
       output budget about 134 ps short.
     - S
     - Not adopted. Port budgets count from the mean clock arrival at the
       port registers, which assumes a chip tree balanced to them. The link
       output registers of all lanes stay within 30 ps of the mean, and the
       integration notes give the insertion delay per corner.
     - top sign-off clocks and slack checks of run 16 (port registers
       within 37.1 ps of the mean, link output registers within -7.7 to
       +12.4 ps), and the flat timing script
   * - R6
     - Symbol 0 needs the previous block's symbol 3 after it has left stage
       3, and the error slicer needs the FFE sum two cycles later.
     - m
     - Stage 3 keeps the previous block's last outputs, and delay lines
       carry the regressors and sums to the error slicer.
     - tile ``+case=basic``, ``+case=datapath``
   * - R7
     - A written coefficient with zero fraction bits reads one lower after a
       single down step.
     - m
     - A write sets the fraction bits to 1000_0000. Reads return all 14 bits.
     - tile ``+case=access``, ``+case=registers``, top ``+test=adapt``
   * - R8
     - Checkers that keep their history across standby count 15 to 30 false
       errors per subchannel after exit.
     - m
     - Each checker reloads its history after a restart before it counts.
     - top ``+test=standby``
   * - R9
     - A core reset in standby turned on all 16 lane clocks in one cycle.
     - m
     - Reset enables the lanes one per cycle, with a minimum reset width of
       32 core cycles. The interface states the acknowledge outcome.
     - top ``+test=core_reset``
   * - R10
     - A request withdrawn during entry still raised an acknowledge.
     - m
     - No acknowledge. The stopped lanes are enabled again one per cycle.
     - top ``+test=standby``

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R11
     - A core reset cannot clear a bus stage whose activity gate is closed,
       so a response valid left in a lane survives reset and completes a
       later read with the old data.
     - S
     - Each bus stage's activity gate is also open while the lane's reset
       stage is asserted.
     - top ``+test=core_reset``
   * - R12
     - Adapting the target level and the main taps together lets the
       signal level decay when a few symbols have a comparator sign that
       disagrees with the decision.
     - S
     - Register-set floors (FLOOR) that adaptation cannot cross for the
       target levels and the main FFE taps.
     - tile ``+case=floors``, ``+case=adapt``, model
       ``test_long_run_floors_hold_target_and_main_tap``
   * - R13
     - A dead subchannel fills the PRBS31 history with zeros, which the
       recurrence predicts, so it reports no errors.
     - S
     - A locked history (all zeros, or all ones when inverted) counts every
       bit as an error.
     - top ``+test=prbs``, model ``test_constant_subchannel_is_locked``
   * - R14
     - No register shows the lane skew that the deskew settings must
       correct.
     - S
     - A capture command copies every lane's PRBS history at one common
       cycle into readable registers. With equal transmit seeds the skew
       follows.
     - top ``+test=prbs``, ``+test=workload``, which finds the lane skews
       from the captures
   * - R15
     - A standby request raised again during exit had no defined outcome.
     - m
     - The request must stay low until the acknowledge falls, checked by an
       assertion in the testbench's link-layer model. A request raised early
       is seen after the exit completes, and standby is entered again.
     - top ``+test=standby``

Review of the frozen design
===========================

A read of the design after the first full sign-off found R16 to R20. The
change that R16 made to the resets was then reviewed against the
requirements, the plan and the interface alone, by a reviewer who had no
part in it, who worked each reset through cycle by cycle at the ports and
found R21 to R25.

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R16
     - An AHB master that leaves reset on the same ``clk_fabric`` edge as the
       slave drives a transfer in the first cycle after ``rst_fabric_n``
       rises. The slave, still in its synchronized reset for two more
       cycles, answers OKAY with no wait state and drops a write, and a read
       returns 0.
     - S
     - ``rst_fabric_n`` is the bus's own reset, released on a ``clk_fabric``
       edge, timed as a fabric input with the AHB inputs' 1.1 ns budget, and
       used without a synchronizer, so the first edge that samples it high
       also takes the first address phase.
     - top ``+test=fabric_reset`` (a read and a write in each of the first
       four fabric cycles after the reset), on the RTL and on both netlists
   * - R17
     - A ``link_standby_req`` raised in the second core cycle after the core
       reset ends is not seen until REFILL completes, so ``link_valid``
       rises for one cycle before the standby entry.
     - m
     - A request seen at any edge of the REFILL that follows a core reset
       enters DRAIN at once.
     - top ``+test=core_reset`` (the request raised in each of the first four
       core cycles after ``rst_core_n`` rises)
   * - R18
     - The open items listed the cells setting of the locked limits, under
       which no check fails.
     - m
     - The row is removed. The plan states the measured sizes.
     - sign-off size check
   * - R19
     - The top's tree is balanced to the tiles' registers at SS only, and
       the offset at TT and FF is not reported.
     - m
     - The level report gives the offset between the tiles' and the top's
       registers at SS, TT and FF, and the worst paths through the tiles'
       pins. The balance point is discussed in the run records.
     - level report
   * - R20
     - The kit's folder is written into three scripts besides the Makefile,
       so an install elsewhere needs four changes.
     - m
     - Every script takes the kit's folder and cell LEFs from the Makefile.
     - ``make ci-tests``, ``make pictures``
   * - R21
     - The new text gave three outcomes for a core register access in the
       first cycle after a fabric reset that ends while the core domain is
       still in reset, and read as if STATUS were cleared by the fabric
       reset.
     - m
     - STATUS passes synchronizers that no reset clears, so rule 1 (ERROR
       at once) applies from the first cycle. The resets section now points
       to the access rules alone.
     - top ``+test=fabric_reset`` (STATUS and core accesses in the first
       four cycles, and a core reset while an access waits behind a
       withdrawn one)
   * - R22
     - A lane access whose address phase follows the rise of ``link_valid``
       can still meet DRAIN if a standby request comes within the crossing's
       latency, and the text ordered a fabric event against a core event.
     - m
     - Rule 3 gives the crossing latency (6 to 8 core cycles) and leaves the
       outcome free inside it.
     - top ``+test=core_reset`` (lane and tile accesses from the first
       fabric cycle after the core reset)
   * - R23
     - A transfer presented while ``rst_fabric_n`` is low is answered OKAY
       and lost.
     - m
     - The interface states that ``rst_fabric_n`` also resets the master and
       interconnect, which keep ``ahb_htrans`` IDLE in reset, as AHB-Lite
       requires.
     - an assertion in the testbench's AHB master, seen to fail on a master
       that drives a transfer in reset
   * - R24
     - The fall of ``rst_fabric_n`` is not timed, and a flop may go
       metastable at the edge where it lands.
     - m
     - The plan gives the reason this is safe: every fabric flop is reset at
       the next edge, only the synchronized request and the AHB outputs leave
       the domain in that cycle, and the request's fields carry no reset.
     - reasoning; top ``+test=fabric_reset`` asserts the reset in every
       cycle of a tile read and write, but a simulation shows no
       metastability
   * - R25
     - The text left open which REFILL takes a request at once, which edge
       starts it, from which edge the slave's outputs are fixed in reset,
       and how long STATUS[1] lags the core reset.
     - m
     - Each is stated in the interface.
     - top ``+test=core_reset``, ``+test=standby``, ``+test=fabric_reset``

Release 1.1
===========

The lane FREEZE register was reviewed before its patch was written, against
the requirements, the plan and the changed interface alone. The review
worked resets, standby, the order of a FREEZE write against updates, ADAPT
and coefficient writes, and scan through the change. It confirmed the
stated timing of a FREEZE write (the tile registers the new bits
``depth(l) - 1`` cycles before the centre completes the write) and found
R26 to R33.

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R26
     - The plan, which is the specification, still took ``cfg_freeze`` from
       ADAPT alone, with no FREEZE register or OR gate, the 1.0 cell count
       and a ``cfg_`` budget that did not count the gate, and did not say
       that 1.1 is an ECO.
     - S
     - The plan gives FREEZE, the OR after the lane's settings register, the
       1.1 cell count, the gate in the budget, and a section on the ECO with
       the bounds on its changes.
     - top ``+test=lane_freeze``; the ECO's sign-off (slack on the
       ``cfg_freeze`` paths, goals)
   * - R27
     - The standby row gave ERROR for every FREEZE access from the request to
       the end of the exit, but rule 3 lets one whose address phase lies
       within 8 core cycles of the rise of ``link_valid`` run.
     - m
     - The row follows rule 3.
     - top ``+test=standby_access`` (lane accesses in every cycle of entry and
       exit, outcome free inside the window)
   * - R28
     - FREEZE's clock was not named, and "cleared ``depth(l)`` cycles after
       the reset" is false for a core reset in standby, where lane 15's clock
       starts about 17 cycles into the reset.
     - m
     - FREEZE is on the lane clock, and is cleared at the lane clock's edges
       while the lane's reset is asserted.
     - top ``+test=lane_freeze`` (core reset with FREEZE set); four-state reset
       check on the changed top
   * - R29
     - When an ADAPT write made in standby reaches the tiles was not stated;
       tile 0 restarts first and adapts for up to about 15 cycles with its
       old setting. This is 1.0 behaviour.
     - m
     - The interface states the window. No design change in 1.1.
     - top ``+test=standby``, whose last task ``adapt_in_standby`` (alone as
       ``+test=adapt_in_standby``) freezes and releases every group by ADAPT
       writes in standby and counts the updates of tiles 0, 7, 8 and 15
       against the window
   * - R30
     - The outcome of a word transfer to FREEZE's address plus 1, 2 or 3 was
       not stated.
     - m
     - The interface states that core registers decode ``ahb_haddr[15:2]``
       and fabric registers the whole address.
     - top ``+test=regs``, whose task ``unaligned_accesses`` (alone as
       ``+test=unaligned``) reads and writes ADAPT, FLOOR, DESKEW, a tile's
       T[1], ID and STATUS at offsets 1 to 3; FREEZE itself at offsets 1 to
       3 in ``+test=lane_freeze`` (release 1.1's testbench patch)
   * - R31
     - The chain and position of the new flops, the chain lengths and the
       scan enable of the top's own clock gates were not stated.
     - m
     - The integration notes give chain, position and lengths after the ECO,
       and the plan states that every gate's test enable is ``scan_en``.
     - scan shift check on the changed top
   * - R32
     - The plan's size wording read as limits of 48,000 and 28,000 cells,
       not settings that the size check multiplies by 1.5.
     - m
     - The plan gives the settings and the bars (72,000 and 42,000).
     - the ECO's sign-off size check
   * - R33
     - The plan called the tile's width a multiple of the M5 strap pitch; the
       tile pitch is (15 pitches). This held in 1.0 too.
     - m
     - Wording fixed.
     - the power grid and LVS checks of both tops

Third round: speed grade 1.25 GHz
=================================

The plan's section on the speed grade was reviewed against the requirements
and the plan alone, after the first trial layouts and before the grade's
layouts were signed off. The review recomputed the cycle budget, the tile
port budgets and the power, leakage and IR estimates, worked the boundary
paths at SS and FF, the standby request's paths and the ADC capture window
with Liberty's figures, and found R34 to R41. The cycle budget, the fit of
the tile budgets in 773 ps, the latencies, the throughput and the DFE loop
recomputed without fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R34
     - The tile budgets' margins (25 ps at SS, 10 ps at FF) are smaller than
       the spread of the tiles' mean arrivals in release 1.1 (32 ps and
       20 ps), and no target anchors a tile's mean at FF. A tile at the late
       end of the FF spread sees ADC samples 31 ps before its mean, past the
       -30 ps budget, and passes alone while flat timing fails.
     - S
     - The plan states that the budgets do not stand alone: flat timing of
       all sixteen tiles at SS and FF judges every boundary path, and a
       budget that it finds exceeded is derived again and the tile signed
       off again.
     - flat timing of the grade (runs 27 and 31), both corners and both
       modes
   * - R35
     - The plan counted the sequencer's new select as one cell of 30 to
       40 ps. The kit has no 2:1 multiplexer, so it is an AO22 or AO32 cell
       with the request's complement, and the request drives 22 of them,
       about 95 ps at SS. The claimed gain of 160 ps is about 75 ps too much.
     - m
     - The plan gives the select as it is built and the measured slack.
     - run 31 (+23.1 ps on ``link_standby_req``), and the sign-off of the
       grade's top
   * - R36
     - A copy of a lane enable register part way along the strip takes the
       request's select as its input, so it sits in the request's cycle, and
       at half the strip (about 300 ps of wire) that path fails by about
       225 ps.
     - m
     - The option is dropped. Synthesized and placed for 800 ps, every lane
       enable meets without a copy.
     - run 31 (lane enables into the fill counters +80.4 ps)
   * - R37
     - The plan stated no minimum delay for the top's inputs, while the
       tile's ADC hold budget and the top's hold buffers on the ADC inputs
       and ``link_standby_req`` follow from it.
     - m
     - The plan states every top input's and output's minimum delay as 0
       from the mean, as release 1.0's constraints have it, since the
       specification gives no hold time for the front end or the link
       layer.
     - the sign-off's port check of the grade's top
   * - R38
     - In shift mode a chain's hop into the next tile comes after the
       lockup latch's falling edge at 5 ns, later than the tile's 2.5 ns
       shift budget on ``scan_in``, so that budget is kinder than flat
       timing. In func mode the ``scan_in`` minimum of 0 is stricter than
       flat timing's +398 ps and costs hold buffers on a path with 9 ps of
       setup to spare.
     - m
     - Not adopted. The shift budgets stay release 1.0's, since the shift
       clock is unchanged, and flat timing of the shift mode covers the hop
       (the tile has about 4.8 ns in hand). The func minimum of 0 stays, as
       the grade's tile meets setup on ``scan_in`` with it.
     - flat timing of the grade in shift mode, and the tile's sign-off
       timing of ``scan_in``
   * - R39
     - The leakage table did not follow from the plan's own leakage per
       cell: the tile at 17% SLVT comes to 29.6 uW, not 38, and the block to
       1.31 times release 1.1's, not 1.65 times. The idle ratio estimate
       moves from 5.0% to 4.9%.
     - m
     - Table and power estimates corrected.
     - the grade's idle power check, which measures the ratio
   * - R40
     - The plan gave the outlines as 5,212 and 111,343 um2, which are the
       limits; the drawn outlines are 5,211.0 and 111,342.3 um2. The grade's
       tile starts at 60.4% of its rows, above the specification's 60%.
     - m
     - The plan gives both figures. The start utilization follows from the
       released outline and the netlist that synthesis at 800 ps gives; the
       plan states it, and the floorplan check holds the placed tile to its
       range.
     - the sign-off's die-area goal, and the floorplan check on the grade's
       placed tile
   * - R41
     - "Every 10 ps of insertion delay costs about 1 ps of OCV on each
       side": 5% of 10 ps is 0.5 ps on each side.
     - m
     - Wording fixed.
     - none needed

Fourth round: spare cells and metal-only changes
================================================

The plan's section on spare cells for release 1.3 was reviewed against the
requirements, the request for release 1.3 and the plan alone, before the
1.3 layouts were signed off. The review worked a fix far from its cluster
in a lane, a spare flop used in standby, scan after a spare flop is used,
setup and hold of a spare path at 800 ps, and the cell count and area, with
the kit's LEF and Liberty figures, and found R42 to R52. The cluster areas,
counts and area shares recomputed without fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R42
     - The reach priced both legs of a fix's detour at a spare NAND2x1's
       drive, but the path's own driver takes the outgoing leg. With a
       fractional-drive driver (NAND2xp33, 10 to 15 ps/fF) a fix 20 um away
       costs about 100 ps, not 70.
     - S
     - Synthesis and repair bar the kit's fractional-drive cells in this
       block, so the weakest drivers are the x1 gates and the scan flop's
       QN (6.2 ps/fF). The plan now prices the outgoing leg at the flop's
       drive: 75 ps for one gate at 20 um.
     - the routed 1.3 netlists, which hold no fractional-drive cell but
       fill; the spare check's reach
   * - R43
     - The budget allowed one spare gate, but a changed decode (XOR2 then
       NAND3) or a function built from NAND2, NOR2 and inverters takes two
       or three: about 122 ps at 20 um.
     - S
     - The plan gives a fix's cost by depth (one, two and three gates at
       15, 20 and 25 um) and the share of each level's endpoints that has
       that slack. Deeper fixes on paths with less slack need new base
       layers, as the plan states.
     - the plan's cost table, from release 1.2's slack at SS
   * - R44
     - A readable register bit takes two select cells (load select and
       read), so a cluster of one AO22, one AOI22 and one OA21 takes one
       bit, and a lane two. Release 1.1's FREEZE change needed five bits a
       lane.
     - S
     - A second AO22 and an AO21 in every cluster, so a cluster takes two
       readable bits and a lane four. The plan states that a change of
       release 1.1's size needs new base layers.
     - the spare check's counts (100 select cells in the tile, 180 at the
       top)
   * - R45
     - The top's reach of 25 um costs 81 ps by the plan's own table,
       over its 80 ps budget.
     - m
     - Each level's reach now follows its own paths' slack: 99% of the
       top's endpoints have 86 ps, the cost of one gate at 25 um with the
       flop as the source.
     - the spare check's reach at the top
   * - R46
     - Spare flops on a lane's free leaf would be clocked ahead of the
       lane's gated registers (the gate alone takes 46 to 75 ps at SS),
       which costs setup into them and hold out of them.
     - m
     - None needed in the design: the top's clock script moves every
       register on a lane's leaf, spares included, onto the lane's free
       branch and delays it to the lanes' mean arrival, as it does the two
       free lane registers. The plan now says so.
     - the 1.3 top's clock tree and its sign-off timing, flat timing
   * - R47
     - Stitching by location could put a fabric spare and core flops in
       one chain, a hop between clocks with no lockup latch.
     - m
     - None needed: the top stitches by the clock that reaches each flop,
       core flops into the eight core chains and fabric flops into the
       ninth, and the chain check holds every chain to one clock. The plan
       now says so.
     - the chain check and the scan shift check of the 1.3 levels
   * - R48
     - The plan gave no IR figure for the spares.
     - m
     - The plan gives release 1.2's measured drops and the estimate with
       the spares.
     - the sign-off's IR check of both 1.3 levels
   * - R49
     - The frozen table of a later fix holds M1 (and M8, M9 at the top),
       but the straps on M2 to M7 share layers with the fix's wires, and a
       tile fix changes the tile's views without a new check of the top.
     - m
     - The plan states that the fix routes only the touched signal nets,
       that the sign-off's grid and IR checks run on the fixed layout, and
       that a tile fix runs the top's sign-off and flat timing again. A
       probe of a metal revision showed that M1 cannot be held either (a
       new V1 via counts on it), so the table holds M8 and M9 at the top.
     - ``make release-1-3-revision-probe`` (frozen check passed with M8
       and M9, failed with M1); no real fix has been made
   * - R50
     - Each revision bit's idle tie has no net, so placement could leave it
       anywhere; and the plan did not say how the routed netlists, with
       spare flops that the RTL lacks, are proved.
     - m
     - After global placement each bit's two ties are set side by side.
       The spare check reads the revision (0x02) from the tie that drives
       the read logic and holds each pair within 2 um. The plan states
       that the sign-off's equivalence and RTL checks compare the routed
       netlists with ``scan_en`` held at 0.
     - the spare check of the 1.3 top; the sign-off's equiv and rtl checks
   * - R51
     - Four central clusters at groups of equal register count need not
       stand at the AHB slave, the crossing and the sequencer, which the
       request names.
     - m
     - Not adopted. The central units interleave over one fence 142 um
       wide, and clusters at the units' own centroids would leave
       registers 45 um from a central cluster. Groups of equal count keep
       every central register, of each of those units, within the reach;
       each cluster takes the name of its main unit.
     - the spare check's reach at the top
   * - R52
     - The plan left out the spare check's failing case on a bad input,
       the CI additions and their time, and the holding ties in the
       check's table.
     - m
     - Added to the plan.
     - ``tests/flow/test_spare_check.py``; CI

Fifth round: release 1.4 in metal
=================================

The plan's section "Release 1.4" was reviewed against the requirements and
the plan, with the mapping script's outputs on release 1.3's routed top,
before the ECO stage was first run. The review worked each mapped gate
against the RTL, the count enable's roots, the frozen table's cell counts,
the self-check with a root left out, the stage's handling of nets and
``dont_touch``, and hold across clock trees, and found R53 to R59. The logic
of every mapped gate, the roots' loads, the HOLD flops' clocks and chains,
and the setup estimates recomputed without fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 5 32 27

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - R53
     - The frozen check counts a cell only while it has a connected pin.
       The free tie-highs that four lanes' count gates took had no
       connection in 1.3 (``cells_added`` 4), and the revision move left
       bit 0's tie-low with none (``cells_removed`` 1, as the revision
       probe's report shows although its frozen items passed).
     - S
     - A count gate on a complemented enable takes HOLD on both inputs of
       one product and the enable on both of the other, with no constant.
       The revision's two ties swap nets, so the tie-low keeps the idle
       net.
     - the 1.4 sign-off's goals ``cells_added`` and ``cells_removed`` at 0
   * - R54
     - The self-check expected the error registers from 1.3's netlist with
       the chosen roots forced idle, so a root that the mapping missed was
       missed on both sides: with lane 3's and lane 10's first roots left
       out, it passed.
     - S
     - The expectation is the RTL's: an error register takes 0 in a held
       cycle and is otherwise unchanged. With the same two roots left out
       the check now stops the build on 16 registers.
     - ``make release-1-4-plan-fault``; the sign-off's equiv and rtl checks
   * - R55
     - The stage connected a free tie-high without lifting its
       ``dont_touch``, which the database refuses.
     - S
     - No tie-high is used (R53), and every spare has its ``dont_touch``
       lifted while it is connected.
     - the stage's run
   * - R56
     - Nothing held the stage to routing only the touched nets, and the
       router can move neighbours.
     - m
     - An own check compares every signal net of the 1.4 DEF with 1.3's
       and fails on a changed net that is not on the stage's list, and the
       sign-off records ``nets_rerouted``.
     - ``scripts/rerouted_nets.py`` and its tests; the 1.4 run record
   * - R57
     - The stage made a new floating net for any input net name that it
       could not find, and went on.
     - m
     - Only the nets that the change list names as new are made, any
       other missing net stops the stage, and every connected spare input
       must have a driver.
     - the stage's run
   * - R58
     - The plan's fallback for a lane that its clusters cannot serve
       (three attempts, then pending) does not fit: 1.4's RTL has HOLD in
       every lane, so one unserved lane fails equivalence for the whole
       top.
     - m
     - The plan says that such a lane makes the whole release one of new
       base layers, and the script's stop names the lane and the kind.
     - no lane needed it
   * - R59
     - The table estimated setup only. The new path from HOLD's QN through
       the mask and read gates crosses from the lane's gated tree to the
       bus stage's, where 1.3 needed hold buffers on scan hops.
     - m
     - The table gives the hold slack before the change, the stage reports
       hold at FF on every reached pin, and a miss would be mended with a
       cluster's buffer or inverter pair, never a new cell.
     - ``slack.tsv`` of the stage; the sign-off's hold at FF
