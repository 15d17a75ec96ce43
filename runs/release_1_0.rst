===========
Release 1.0
===========

Release 1.0 is commit 4d8b39e, tagged ``v1.0``. It holds run 18's tile and
run 22's top. Later commits on main add records and documents, and move the
hand-off ahead of the report copies in ``make signoff``.

Verdicts
========

From one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of the release commit (``make_signoff.rst`` gives the whole run):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - ``signoff run signoff/rxdsp_tile.toml --release``
     - SIGNOFF PASS (28 passed, record within tolerance)
   * - ``signoff run signoff/rxdsp_top.toml --release``
     - SIGNOFF PASS (30 passed, record within tolerance)
   * - Scan shift, four-state reset, flat timing, level report, idle power
     - PASS each

Nothing stands in ``signoff/pending``, and no check was skipped or waived.
The release bars passed with no open item. The weaknesses that the README
lists stay true of this release.

Hand-off
========

``make handoff`` gathers the views from the routed builds into
``build/handoff``, one folder for each level, with ``MANIFEST.txt`` listing
every file with its size, its SHA-256 and the commit that built it. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - File (NAME is ``rxdsp_tile`` or ``rxdsp_top``)
     - Content
   * - ``NAME.odb``
     - routed database
   * - ``NAME.gds``
     - GDS; the top's holds the tiles' own GDS
   * - ``NAME.lef``
     - abstract
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing views at SS, TT and FF, each written in a session of its own
       corner from the SDC without the clock port's driving cell
   * - ``NAME.v``
     - Verilog netlist of the routed database
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of the sign-off's three extraction corners; the kit has
       one rule file, so the three hold one extraction
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of the functional and scan shift modes

The two reports that the requirements ask for are written by make from the
sign-off layouts and committed in ``runs/reports``: the DFE loop's setup
slack at SS in every tile (``dfe_loop_slack.txt``, from flat timing) and the
idle-to-full-load power ratio with each window's split into clock network,
registers, logic and leakage (``idle_power_ratio.txt``, from the top
testbench's workload).

Rebuilding
==========

From a clean checkout with the installed tools:

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

builds both levels from their sources to GDS, runs the sign-off command on
each level with the release bars, runs the project's own checks, publishes
the two reports and gathers the hand-off. ``make handoff`` alone gathers the
views again from an existing build.
