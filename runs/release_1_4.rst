===========
Release 1.4
===========

Release 1.4 is release 1.3's top changed in metal alone, with HOLD in every
lane's PRBS_CTRL and the revision byte at 0x03, on run 33's tile. It is
released by one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean checkout that rebuilds every release's layouts byte-identical to
their released SHA-256, gives SIGNOFF PASS at both levels of release 1.4 and
passes every own check. The first such run, of commit 54ea222, stopped at
the top's sign-off on its record check, as below.

The first release run
=====================

The clean-checkout run of commit 54ea222 started at 21:14 and ended after
40 minutes with exit status 2. It rebuilt the layouts of all releases in
12 minutes, and all eight final DEFs were identical to the released list
(``LAYOUTS PASS``), the 1.4 top's ``f20b5607...`` among them. The 1.3 tile
gave SIGNOFF PASS with the release bars. The 1.4 top passed 30 checks and
failed one:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxdsp_top_1_4: run once with --record, and commit it
   SIGNOFF FAIL rxdsp_top_1_4 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record of the new configuration had not been made. ``signoff run
signoff/rxdsp_top_1_4.toml --record`` was run once in that run's clone,
with the testbench patch of commit c54636a, which holds every lane while
errors are counted, and its rows were committed. The testbench change came
after that run's commit, so the first run's bench is not the released one.
