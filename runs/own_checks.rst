====================
The project's checks
====================

These are the checks that the sign-off command does not make, run on the
routed layouts with parasitics that the scripts extract themselves.

Scan shift and four-state reset
===============================

``make scan-shift`` on the placed netlists (run 06's flow, scan as in runs 10
and 17) shifted a pseudo-random pattern through every chain at once. Every
chain's measured length equalled its traced flop count: 356 or 357 in each
tile chain, 6,502 to 6,521 in top chains 0 to 7 (806 to 809 of the top's own
flops and sixteen tile chains), and 90 in the fabric chain. ``make xstate``
ran both levels' RTL from unknown registers with both resets held for their
minimum widths, and found no unknown control output in the 1,500 core cycles
after reset. Both checks were seen to fail on a cut chain and on a removed
reset.

Flat timing (run 21 with run 18's tiles)
========================================

::

   mode   corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  minutes
   func   SS              0.0118          0.0000         0.0319         0.0000      9.4
   func   FF              0.0873          0.0000         0.0102         0.0000      9.2
   shift  SS              2.4003          0.0000         0.0355         0.0000      6.9
   shift  FF              2.4373          0.0000         0.0128         0.0000      6.7
   FLAT TIMING PASS

The DFE loop's setup slack at SS is +455.1 ps in each of the sixteen tiles,
on subchannel 0. Launch and capture are one register, so the lane's clock
arrival cancels out.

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

Level figures and idle power
============================

The level report on run 21 with run 18's tiles:

::

   level  cells   LVT     RVT    SLVT   SLVT share
   tile   21841   6165  13012   2664    12.20%  PASS against the specification's 32%
   top    39029   2953  34566   1510     3.87%  PASS against the specification's 32%

   tile utilization 63.44% (3206.7 um2 of cells and taps in 5054.8 um2 of rows)

   top SS: 192 registers, mean 0.4745 ns, from 0.4612 to 0.4817 ns, most off the mean 13.2 ps: PASS
   top TT: 192 registers, mean 0.3603 ns, from 0.3489 to 0.3664 ns, most off the mean 11.4 ps: PASS
   top FF: 192 registers, mean 0.2955 ns, from 0.2855 to 0.3013 ns, most off the mean 10.0 ps: PASS

Timed flat, the mean clock insertion of the port registers of both levels is
489 ps at SS, 373 ps at TT and 307 ps at FF; the tile alone has 131 ps at SS
from its clock pin.

The link registers have stayed within the limit in every run since run 17.

Reproducibility and idle power
==============================

``make signoff`` from a clean checkout of commit 3477d85 rebuilt both levels
to final DEFs byte-identical to those of runs 18 and 21, and every sign-off
figure equal to the record (see the record of that run).

The idle power check simulated the top testbench's workload run on the
routed netlists of both levels (run 21 with run 18's tiles) and timed its two
2,000-cycle windows at TT:

::

   window   corner  internal (mW)  switching (mW)  leakage (mW)  total (mW)  no activity  minutes
   full     TT            113.873          67.789         0.585     182.247        0.00%     28.7
   standby  TT              5.952           1.835         0.745       8.531        0.00%     19.1

   TT: full load 182.247 mW, standby 8.531 mW, ratio 4.68% against the specification's 15%: PASS

It took 47.5 minutes in the clean run. On a top layout from before run 16 the
same check had read 3.9% (7.1 mW in standby). The rise was not broken down
by cell; among the changes since then, the lockup latches' branch (a buffer
and its padding off the east trunk leaf, ahead of any gate) runs in standby.
