====================
The project's checks
====================

These are the checks that the sign-off command does not make, run on the
routed layouts with parasitics that the scripts extract themselves.

Scan shift and four-state reset
===============================

``make scan-shift`` on the placed netlists shifted a pseudo-random pattern
through every chain at once. In the clean rebuild of release 1.0 every
chain's measured length equalled its traced flop count: 356 or 357 in each
tile chain, 6,502 to 6,521 in top chains 0 to 7 (806 to 809 of the top's own
flops and sixteen tile chains), and 88 in the fabric chain, which lost the
fabric reset's two synchronizer flops in run 22 (90 before). ``make xstate``
ran both levels' RTL from unknown registers with both resets held for their
minimum widths, and found no unknown control output in the 1,500 core cycles
after reset. Both checks were seen to fail on a cut chain and on a removed
reset.

Flat timing (run 22 with run 18's tiles)
========================================

From the clean rebuild of release 1.0, whose layouts are byte-identical to
run 22's and run 18's:

::

   mode   corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  minutes
   func   SS              0.0054          0.0000         0.0350         0.0000     10.9
   func   FF              0.0840          0.0000         0.0104         0.0000     11.1
   shift  SS              2.3999          0.0000         0.0370         0.0000      7.9
   shift  FF              2.4340          0.0000         0.0119         0.0000      7.5
   FLAT TIMING PASS

The DFE loop's setup slack at SS is +455.1 ps in each of the sixteen tiles,
on subchannel 0 (``runs/reports/dfe_loop_slack.txt`` gives each tile's row).
Launch and capture are one register, so the lane's clock arrival cancels
out. On run 21 the flat setup slack was +11.8 ps and the hold slack
+10.2 ps; the record of run 22 explains the change.

On run 17 with run 10's tiles the same check missed: setup -17.3 ps at SS on
``link_standby_req`` into ``u_standby.standby_ack``, and hold -9.5 ps at FF
(TNS -0.85 ns) on ``adc_data`` into lane 8's tile input registers. The
tiles' registers were clocked 31 to 78 ps after the top's, since the tile's
views had been written without wires (mean register latency 83.5 ps against
115.3 ps) and the top's tree was balanced to them; the port budgets, which
count from the mean arrival of all registers, then moved with the tiles'
registers. Runs 18 to 21 (see the record of the clock tree and routing runs)
time the wires in the flow, give each tile's clock pin a branch of its own
that sets the tile's registers on the top registers' mean, and read the port
budgets again on the wires. On run 19 the check gave +15.6 ps and +9.5 ps.

Level figures
=============

The level report on the clean rebuild of release 1.0 (run 22 with run 18's
tiles):

::

   level  cells   LVT     RVT    SLVT   SLVT share
   tile   21841   6165  13012   2664    12.20%  PASS against the specification's 32%
   top    39448   2569  36216    663     1.68%  PASS against the specification's 32%

   tile utilization 63.44% (3206.7 um2 of cells and taps in 5054.8 um2 of rows)

   corner  top regs  top mean  tile regs  tile mean  offset (ps)
   SS          6460    0.4658      45632     0.4780         12.2
   TT          6460    0.3553      45632     0.3644          9.1
   FF          6460    0.2923      45632     0.3005          8.2

   top SS: 192 registers, mean 0.4657 ns, from 0.4496 to 0.4727 ns, most off the mean 16.1 ps: PASS
   top TT: 192 registers, mean 0.3547 ns, from 0.3416 to 0.3604 ns, most off the mean 13.1 ps: PASS
   top FF: 192 registers, mean 0.2915 ns, from 0.2801 to 0.2967 ns, most off the mean 11.5 ps: PASS

Timed flat, the mean clock insertion of the top's 1,759 port registers is
477 ps at SS, 364 ps at TT and 301 ps at FF. The report also gives the worst
slack of each port group at each corner, which the integration notes copy,
and the worst paths through the tiles' pins (hold at FF: 16.4 ps from
``adc_data`` into a tile's input registers, 31.6 ps from a tile's decisions
into its lane's deskew registers). The link registers have stayed within the
limit in every run since run 17.

Idle power
==========

The idle power check simulated the top testbench's workload run on the
routed netlists of both levels (run 22 with run 18's tiles) in the clean
rebuild of release 1.0, and timed its two 2,000-cycle windows at TT:

::

   window   corner  internal (mW)  switching (mW)  leakage (mW)  total (mW)  no activity  minutes
   full     TT            113.640          67.673         0.575     181.888        0.00%     31.0
   standby  TT              5.765           1.796         0.734       8.294        0.00%     20.9

   TT: full load 181.888 mW, standby 8.294 mW, ratio 4.56% against the specification's 15%: PASS

``runs/reports/idle_power_ratio.txt`` splits each window into clock network,
registers, logic and leakage. In standby the clock network draws 1.43 mW,
17.3% of the standby power, since the root, the trunk, the central units'
tree and the lockup latches' branch run ahead of the lane gates. Logic draws
5.33 mW in standby, which was not broken down by cell. On run 21 the same
check read 4.68% (8.53 mW against 182.2 mW).

Reproducibility
===============

``make signoff`` from a clean checkout of release 1.0 rebuilt both levels to
final DEFs and GDS byte-identical to those of runs 18 and 22, and every
sign-off figure within its tolerance of the record (see the record of that
run).
