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

Flat timing (run 17 with run 10's tiles)
========================================

::

   mode   corner  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)
   func   SS             -0.0173         -0.0173         0.0262         0.0000
   func   FF              0.0767          0.0000        -0.0095        -0.8482
   shift  SS              2.3925          0.0000         0.0316         0.0000
   shift  FF              2.4264          0.0000         0.0086         0.0000

The setup miss is ``link_standby_req`` to ``u_standby.standby_ack``. Timed flat,
the mean clock arrival of the port registers includes the tiles' input
registers, about 0.47 ns at SS, while the central units are clocked about
80 ps earlier, so the 445 ps input budget leaves less time than the top
alone shows (+3.1 ps there). The hold misses are ``adc_data`` into the input
registers of lane 8's tile, whose lane clock arrives later than the mean.
Both need the top's tree balanced against the tiles' registers when both
levels are timed together, which is the next work. On run 16 the same check
read -7.8 ps and -3.0 ps.

The DFE loop's setup slack at SS is +454.2 ps in each of the sixteen tiles,
on subchannel 0 (subchannels 1 and 2: +488 and +474 ps). Launch and capture
are one register, so the lane's clock arrival cancels out.

Level figures and idle power
============================

On run 16 the level report found the link output registers 34.5 ps from
their mean at SS, against the plan's 30 ps. Run 17's re-place and re-route
moved them, and the report on run 17 passes:

::

   level  cells   LVT     RVT    SLVT   SLVT share
   tile   21874   6125  13063   2686    12.28%  PASS against the specification's 32%
   top    35745   2695  31844   1206     3.37%  PASS against the specification's 32%

   tile utilization 63.44% (3206.8 um2 of cells and taps in 5054.8 um2 of rows)

   top SS: 192 registers, mean 0.4650 ns, from 0.4544 to 0.4823 ns, most off the mean 17.3 ps: PASS
   top TT: 192 registers, mean 0.3578 ns, from 0.3499 to 0.3721 ns, most off the mean 14.3 ps: PASS
   top FF: 192 registers, mean 0.2964 ns, from 0.2902 to 0.3090 ns, most off the mean 12.6 ps: PASS

The link registers' margin comes from a re-route rather than a change aimed
at them, so it is watched in every later run.

Reproducibility
===============

A clean clone's ``make tile top THREADS=8`` rebuilt both levels from their
sources, and both final DEFs were byte-identical to those of runs 10 and 17
(SHA-256 ``4c1fe794108edf2e...`` for the tile and ``1ec6584a8aa2a8c9...`` for
the top).

The idle power check simulated the top testbench's workload run on the
routed netlists of both levels and timed its two 2,000-cycle windows at TT:
181.2 mW at full load and 7.1 mW in standby, 3.9% against the 15% limit. It
ran on a top layout from before runs 16 and 17 and took 56 minutes.
