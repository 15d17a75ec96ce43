===========
Release 1.1
===========

Release 1.1 is commit 69508df, tagged ``v1.1``. It holds run 18's tile,
unchanged, and run 23's top, the ECO on release 1.0's routed top (run 22).
Later commits on main add records and documents only.

What changed
============

- Each lane has a FREEZE register at 0x1000 + 0x100*l + 0x14, reset 0. Its
  bits 4 to 0 freeze W, O, F, H and T in tile l alone, and the tile sees the
  OR of ADAPT[8:4] and its lane's FREEZE. The interface document gives its
  timing and its outcome against coefficient writes, ADAPT, standby, both
  resets and scan.
- ID reads 0x52584402. The low byte, the revision, was 0x01 in 1.0.
- The 80 FREEZE flops joined scan chains 0 to 5, so those chains are longer
  and four of them changed polarity. The integration notes give every
  chain's length and polarity and each lane's FREEZE position.
- Nothing else at the ports, in the register map or in the tile changed.
  Timing, power and IR figures moved by a few picoseconds or tenths of a
  milliwatt, and the integration notes give each one with its 1.0 value.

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
   * - ``signoff run signoff/rxdsp_top.toml --release`` (release 1.0's top)
     - SIGNOFF PASS (30 passed, record within tolerance)
   * - ``signoff run signoff/rxdsp_top_eco.toml --release`` (the changed top)
     - SIGNOFF PASS (31 passed, frozen and goals among them: no start cell
       moved, 1,260 cells added, 597 removed, none resized)
   * - Scan shift, four-state reset, flat timing, level report, idle power
     - PASS each, on both tops

Nothing stands in ``signoff/pending``, and no check was skipped or waived.
The weaknesses that the README lists stay true of this release.

Hand-off
========

``make handoff`` gathers release 1.1 into ``build/handoff``: the tile's
views, as in 1.0, and the changed top's routed database, GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC of both modes, with a manifest of
their SHA-256 sums and the commit that built them. The DFE loop and idle
power reports of the changed top are in ``runs/reports``, and those of
release 1.0's top in ``runs/reports/release_1_0``. ``make handoff-1-0``
gathers release 1.0's views again.
