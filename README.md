# Shetland-RXDSP

Shetland-RXDSP is the receive DSP of one direction of a die-to-die chiplet
link, implemented on ASAP7 at 1.125 GHz (releases 1.0 and 1.1) and at
1.25 GHz (release 1.2, a speed grade of release 1.1; release 1.3, the
same grade with spare cells for metal-only fixes; and release 1.4, a
metal-only revision of release 1.3). Sixteen copies of one
hardened tile (`rxdsp_tile`) each equalize one 4-wire group: a comparator network recovers
the three subchannels of the orthogonal code, a 4-tap FFE and a loop-unrolled
one-tap DFE decide four symbols per cycle, and sign-sign LMS adapts every
coefficient. A thin top (`rxdsp_top`) checks the 48 subchannels with PRBS31
checkers, aligns the 192 decided bits per cycle for the link layer, serves an
AHB-Lite register bank on the fabric clock and stops the tile clocks in link
standby.

![Routed top of release 1.4: sixteen tiles in one row under the lane logic](doc/images/rxdsp_top_1_4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review's findings
in [doc/design_review.rst](doc/design_review.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

| Release | `clk_core` | Content | State |
|---|---|---|---|
| 1.4 | 800 ps (1.25 GHz) | release 1.3 changed in metal alone: HOLD in every lane's PRBS_CTRL and revision 0x03, on 103 of 1.3's spare cells | signed off, tag `v1.4` (commit 8fba5c4): one clean-checkout release run, every released layout identical, SIGNOFF PASS at both levels of release 1.4 and every own check passing ([runs/release_1_4.rst](runs/release_1_4.rst)) |
| 1.3 | 800 ps (1.25 GHz) | release 1.2 built afresh with spare cells in every tile and at the top, and the revision byte of ID on tie cells | signed off, tag `v1.3` (commit 7d057a8): one clean-checkout release run, SIGNOFF PASS at every level of every release and every own check passing ([runs/release_1_3.rst](runs/release_1_3.rst)) |
| 1.2 | 800 ps (1.25 GHz) | speed grade of 1.1: both levels built afresh at 800 ps, the standby sequencer's change | signed off, tag `v1.2` (commit 1481777) |
| 1.1 | 889 ps (1.125 GHz) | lane FREEZE register, an ECO on 1.0's routed top | signed off, tag `v1.1` |
| 1.0 | 889 ps (1.125 GHz) | the block | signed off, tag `v1.0` |

Release 1.4 is release 1.3 changed in metal alone. It adds HOLD, bit 3 of
every lane's PRBS_CTRL, which holds the lane's three PRBS error counters
while the checkers keep running, so that software can read them as one
snapshot, and ID reads 0x52584403 (the interface document's section "PRBS
hold"). The RTL and testbench changes are patches in `eco/` on copies of
1.3's sources. A script maps the change onto 1.3's routed netlist by
function and checks the mapping by simulation (`scripts/spare_eco.py`), and
a scripted stage (`flow/release_1_4/top/eco.tcl`) on release 1.3's routed
top, built in the same make run, connects 103 of the top's 720 spares,
swaps the revision tie of bit 0 and routes the 305 touched nets again on M2
to M7. No cell is added, removed, resized or moved, and the sign-off's
frozen check holds the top's ports, clock tree, placement, base layers,
pins, pin order, outline and its M8 and M9 wires to release 1.3's final
DEF. The tile is release 1.3's. The plan's section "Release 1.4" gives the
changed cones, the mapping table with each path's slack, and the stage, and
design review findings R53 to R59 were worked into it before the stage was
first run. The record of the stage is [runs/eco_1_4.rst](runs/eco_1_4.rst).
The table gives release 1.4's figures from its release run of commit 8fba5c4 (tag `v1.4`, [runs/release_1_4.rst](runs/release_1_4.rst); sign-off excerpts in [runs/signoff_rxdsp_tile_1_4.rst](runs/signoff_rxdsp_tile_1_4.rst) and [runs/signoff_rxdsp_top_1_4.rst](runs/signoff_rxdsp_top_1_4.rst)), the same as the working build's run 37, beside release 1.3's.

| Target | Specification | Release 1.4 | Release 1.3 | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 800 ps | tile +0.8 ps, top +25.5 ps (sign-off); flat +13.4 ps | tile +0.8 ps, top +38.4 ps; flat +13.4 ps | met |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +1.5 ps, top +9.9 ps (sign-off); flat +9.9 ps | tile +1.5 ps, top +9.7 ps; flat +9.7 ps | met |
| Changed paths (flat timing) | met at 800 ps | worst setup +25.5 ps (error registers of lane 10), worst hold +24.2 ps (response bit 3) | none | met |
| ADC capture registers (flat timing, R34) | met | setup +60.5 ps at SS, hold +21.0 ps at FF; the tile's own sign-off +0.8 ps | the same tile | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode at both levels and flat | met | met |
| Throughput | 192 bits per cycle | 192, 240 Gb/s | 192 | met |
| Latency, tile port to tile port | at most 10 cycles | 8 (the 1.3 tile) | 8 | met |
| DFE loop at SS, every tile | one cycle, no exception | +311.7 ps in each tile (flat) | +311.7 ps | met |
| SLVT share | at most 32% | tile 14.0%, top 3.81% | tile 14.0%, top 3.8% | met |
| Outline, channels | 5,212 and 111,343 um2, at most 10 um | 5,211 and 111,342 um2, 8.208 um (unchanged, frozen check) | the same | met |
| Static IR drop | 1% tile, 2% top | tile 0.32%, top 1.79% (sign-off) | 0.32%, 1.79% | met |
| Power at TT, workload | reported | top with tiles 276.7 mW, tile 16.0 mW (sign-off) | 276.7 mW, 16.0 mW | reported |
| Idle power | at most 15% of full load | 8.957 mW against 206.441 mW at TT, 4.34% (idle power check, [report](runs/reports/release_1_4/idle_power_ratio.txt)) | 4.34% | met |
| Link output registers | within 30 ps of their mean | 18.2 ps SS, 14.9 ps TT, 12.9 ps FF | 18.2, 14.9, 13.0 ps | met |
| Metal only | no cell added, removed, resized or moved; base layers, M8 and M9 kept | 0, 0, 0, 0; every frozen item 0 changes; 310 nets rerouted (sign-off) | none | met |
| Spare cells | used plus free equal to 1.3's | 103 used, 617 free, of 720 (spare check) | 720 free | met |
| Revision byte | 0x03 | 0x03 from 8 tie pairs (spare check) | 0x02 | met |

The top's setup margin falls from +38.4 ps to +25.5 ps at sign-off, on a
count gate of lane 10 that drives the enable's ten loads from a cluster 23
um away. The detailed router moved six neighbouring nets to clear its own
violations, so the stage does not route only the touched nets (see Known
weaknesses).

Release 1.3 is release 1.2 built as a base that a later fix can change in
metal alone. Every tile holds 20 clusters of spare cells and the top 36,
two in each lane's region and four over the central units: logic gates,
AO/OA select cells, inverters and a buffer, free tie cells and four scan
flops each, about 2% of each level's cell area, laid out after global
placement and held through every later stage (`flow/release_1_3`). The
spare flops hang on their domain's clock tree and lie in the scan chains.
Bits 7:0 of ID come from a tie-high and a tie-low for each bit behind the
`metal_constant` wrapper (`eco/metal_revision_rtl.patch` on a copy of
1.2's sources), so a metal change can set the next revision, and the 1.3
top is proved equal to release 1.2's RTL. The plan's section "Spare cells
and metal-only changes" derives the mix, the reach from a fix's timing
budget at 800 ps and the counts, and says how a later fix is mapped onto
the spares and checked (design review findings R42 to R52). A short own
check (`scripts/spare_check.py`) holds each routed level to the plan's
counts and reach and reads the revision from the layout. Every target is
release 1.2's. The table gives release 1.3's figures from its release run
of commit 7d057a8 (tag `v1.3`, [runs/release_1_3.rst](runs/release_1_3.rst); the layouts of runs 33 and 36, the same as the working build's, [runs/spares_1_3.rst](runs/spares_1_3.rst),
sign-off excerpts in [runs/signoff_rxdsp_tile_1_3.rst](runs/signoff_rxdsp_tile_1_3.rst)
and [runs/signoff_rxdsp_top_1_3.rst](runs/signoff_rxdsp_top_1_3.rst)) beside
release 1.2's (runs 27 and 31).

| Target | Specification | Release 1.3 | Release 1.2 | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 800 ps | tile +0.8 ps, top +38.4 ps (sign-off); flat +13.4 ps | tile +1.1 ps, top +24.2 ps; flat +3.2 ps | met |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +1.5 ps, top +9.7 ps (sign-off); flat +9.7 ps | tile +0.6 ps, top +11.2 ps; flat +11.2 ps | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode at both levels and flat | met | met |
| Throughput | 192 bits per cycle | 192, 240 Gb/s | 192, 240 Gb/s | met |
| Latency, tile port to tile port | at most 10 cycles | 8 (tile testbench) | 8 | met |
| DFE loop at SS, every tile | one cycle, no exception | +311.7 ps in each tile (flat) | +315.2 ps | met |
| SLVT share | at most 32% | tile 14.0%, top 3.8% | tile 12.9%, top 3.9% | met |
| Tile utilization | 60% at the start | 60.4% at the floorplan (release 1.2's netlist), 65.6% routed with the spares | 60.4%, 64.2% | see release 1.2 |
| Outline, channels | 5,212 and 111,343 um2, at most 10 um | 5,211 and 111,342 um2, 8.208 um | the same | met |
| Static IR drop | 1% tile, 2% top | tile 0.32%, top 1.79% (sign-off) | tile 0.30%, top 1.77% | met |
| Power at TT, workload | reported | top with tiles 276.7 mW, tile 16.0 mW (sign-off) | 272.9 mW, 15.8 mW | reported |
| Idle power | at most 15% of full load | 8.955 mW against 206.437 mW at TT, 4.34% (idle power check) | 4.42% | met |
| Link output registers | within 30 ps of their mean | 18.2 ps SS, 14.9 ps TT, 13.0 ps FF | 10.7, 9.0, 7.6 ps | met |
| Spare cells | near 2% of each level's cell area, reach 20 um in the tile and 25 um at the top (plan) | tile 460 cells, 1.93%, reach 15.5 um; top 828 cells, 2.16%, reach 22.0 um (spare check) | none | met |
| Revision byte | 0x02 from metal-programmable cells | 0x02 from 8 tie pairs at most 0.27 um apart (spare check) | 0x02 from constants | met |

Release 1.2 runs release 1.1's function with `clk_core` at 800 ps, so the
192 bits of each cycle carry 240 Gb/s per direction. Every other target is
release 1.1's. Both levels were built afresh from synthesis at 800 ps on the
released outlines, pins and grid, with the grade's own constraints,
configurations (`signoff/rxdsp_tile_1250.toml`, `signoff/rxdsp_top_1250.toml`)
and build folder (`make grade`), beside releases 1.0 and 1.1, whose files
are unchanged. Synthesis at 800 ps builds the tile's adders for the clock,
which closed the tile's 73 ps miss without an RTL change; the tile's port
budgets were derived again from flat timing, and a scripted ECO stage on the
routed tile fixes its last few picoseconds
([runs/grade_tile.rst](runs/grade_tile.rst)). At the top,
`eco/grade_standby_rtl.patch` makes `link_standby_req` the last select
before each standby sequencer register, proved equal to release 1.1's RTL
([runs/grade_standby.rst](runs/grade_standby.rst),
[runs/grade_top.rst](runs/grade_top.rst)). The plan's section "Speed grade
1.25 GHz" derives the budgets, and design review findings R34 to R41 were
worked into it before sign-off. The sign-off command gave SIGNOFF PASS for
`rxdsp_tile_1250` (run 27) and `rxdsp_top_1250` (run 31), and the own
checks passed on the grade (scan shift, four-state reset, flat timing with
the DFE loop, level report, idle power).

Release 1.2 is commit 1481777, tagged `v1.2`. One clean-checkout `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` of that commit rebuilt all five
layouts of releases 1.0, 1.1 and 1.2 byte-identical to runs 18, 22, 23, 27
and 31, gave SIGNOFF PASS with the release bars at all five levels, passed
every own check of the three tops, gathered the hand-offs of releases 1.1
and 1.2 and published the reports, in 179 minutes with exit status 0
([runs/release_1_2.rst](runs/release_1_2.rst); excerpts of the grade's
sign-off runs in [runs/signoff_rxdsp_tile_1250.rst](runs/signoff_rxdsp_tile_1250.rst)
and [runs/signoff_rxdsp_top_1250.rst](runs/signoff_rxdsp_top_1250.rst)). An earlier release run,
of commit a826f41, stopped in the own checks for want of memory and disk;
the same record gives it. CI passed on commit 1481777 in 11 minutes 2
seconds, beside the release run. Later commits on main add records and
documents only.

The table gives the grade's figures from runs 27 and 31, as the release run
of commit 1481777 gave them (sign-off and own checks), beside release 1.1's
at 889 ps. The working build and the earlier run of a826f41, on the same
layouts, gave the same figures.

| Target | Specification | Release 1.2 at 800 ps | Release 1.1 at 889 ps | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 800 ps (1.2), 889 ps (1.1) | tile +1.1 ps, top +24.2 ps (sign-off); flat +3.2 ps | tile +15.6 ps, top +17.5 ps; flat +5.0 ps | met |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +0.6 ps, top +11.2 ps (sign-off); flat +11.2 ps | tile +18.3 ps, top +9.5 ps; flat +10.9 ps | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode at both levels and flat | met | met |
| Throughput | 192 bits per cycle | 192, 240 Gb/s | 192, 216 Gb/s | met |
| Latency, tile port to tile port | at most 10 cycles | 8 (tile testbench at 800 ps) | 8 | met |
| DFE loop at SS, every tile | one cycle, no exception | +315.2 ps in each tile (flat, [report](runs/reports/release_1_2/dfe_loop_slack.txt)) | +455.1 ps | met |
| SLVT share | at most 32% | tile 12.9%, top 3.9% | tile 12.2%, top 1.7% | met |
| Tile utilization | 60% at the start | 60.4% at the floorplan, 64.2% routed | 60%, 63.4% | see below |
| Outline, channels | 5,212 and 111,343 um2, at most 10 um | 5,211 and 111,342 um2, 8.208 um | the same | met |
| Static IR drop | 1% tile, 2% top | tile 0.30%, top 1.77% | tile 0.31%, top 1.58% | met |
| Power at TT, workload | reported | sign-off: top with tiles 272.9 mW, tile 15.8 mW; idle check's full load 202.9 mW | 244.2 mW, 14.1 mW; 182.1 mW | reported |
| Idle power | at most 15% of full load | 8.975 mW against 202.940 mW at TT, 4.42% ([report](runs/reports/release_1_2/idle_power_ratio.txt)) | 4.56% | met |
| Link output registers | within 30 ps of their mean | 10.7 ps SS, 9.0 ps TT, 7.6 ps FF | 16.9, 13.8, 12.1 ps | met |
| Tile cells | about 24,000 | 20,372 synthesized, 22,146 routed | 20,138, 21,841 | see below |

The grade's tile starts at 60.4% of the released outline's rows, since the
outline is kept and synthesis at 800 ps gives 1% more area (design review
finding R40). The tile meets its timing by about a picosecond, at its ADC
capture registers, whose margin is set by the width of the ADC input window
(see Known weaknesses).

Release 1.1 adds a FREEZE register to each lane, so that one wire group's
equalizer can be held while the other fifteen keep adapting, and sets the
revision in ID to 0x02. It is an ECO on release 1.0's routed top: the 1.0
sources and scripts are unchanged, the RTL and testbench changes are patches
in `eco/`, and a scripted stage brings the changed cones into the 1.0
database with no start cell moved ([runs/eco_1_1.rst](runs/eco_1_1.rst)).
The tile is release 1.0's (run 18).

Since release 1.1 the testbench has been made ready for a faster speed grade
of the same function, `clk_core` at 800 ps. Every bench builds its scenario
from the clock periods that it is given and passes from 0.800 to 0.889 ns,
and tests of design review findings R29 and R30 were added. The sign-off
command's bench, gate-level, coverage and mutant checks passed again on the
tile, the 1.0 top and the 1.1 top with the changed testbench, and `make
bench-periods` passed at 0.800, 0.845 and 0.889 ns. A clean-checkout `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` of commit 63ac658, with this
testbench, rebuilt all three layouts byte-identical and gave SIGNOFF PASS at
every level, and the own checks passed
([runs/bench_periods.rst](runs/bench_periods.rst)). No RTL, constraint, flow
script or layout of release 1.0 or 1.1 changed. Release 1.1's layouts timed
at 800 ps miss setup by 73.4 ps in the tile, 71.6 ps at the top and 84.0 ps
flat, mostly in the tile's comparator and FFE adder stages, and meet hold
([runs/timing_800ps.rst](runs/timing_800ps.rst)).

Release 1.1 (tag `v1.1`, commit 69508df) is signed off. One
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit rebuilt release 1.0's tile and top and the ECO from their
sources to GDS, byte-identical to runs 18, 22 and 23, and gave SIGNOFF PASS
with the release bars for the tile, the 1.0 top and the changed top. The
changed top's frozen check found no start cell moved, and its goals held.
The project's own checks passed on both tops in the same run
([runs/make_signoff.rst](runs/make_signoff.rst),
[runs/release_1_1.rst](runs/release_1_1.rst)), and an excerpt of the
changed top's release run is in
[runs/signoff_rxdsp_top_eco.rst](runs/signoff_rxdsp_top_eco.rst).

Release 1.0 (tag `v1.0`, commit 4d8b39e) is signed off. One
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit rebuilt both levels from their sources to GDS, byte-identical to
runs 18 and 22, and gave SIGNOFF PASS with the release bars at both levels,
and the project's own checks passed in the same run
([runs/make_signoff.rst](runs/make_signoff.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)). Nothing stands in
`signoff/pending`, and nothing was skipped or waived. Excerpts of the
sign-off runs are in [runs/signoff_rxdsp_tile.rst](runs/signoff_rxdsp_tile.rst)
and [runs/signoff_rxdsp_top.rst](runs/signoff_rxdsp_top.rst).

The RTL of release 1.0 is frozen (see the plan's "RTL freeze"). The one
change since the freeze takes the fabric reset as the AHB bus's own reset,
so that a transfer in the first cycle after it is taken (design review
finding R16, record in [runs/reset_and_balance.rst](runs/reset_and_balance.rst)).
Release 1.1's change was reviewed before its patch was written (findings R26
to R33).

The table gives release 1.1 from that run at commit 69508df: the tile's
figures are run 18's and the top's are run 23's. Where a figure moved from
release 1.0 (run 22), 1.0's is in parentheses. The clean run of commit
63ac658 gave the same figures.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 889 ps | tile +15.6 ps, top +17.5 ps (+19.7) (sign-off); flat +5.0 ps (+5.4) | 18, 23 | met |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +18.3 ps, top +9.5 ps (+9.8) (sign-off); flat +10.9 ps (+10.4) | 18, 23 | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode at both levels (sign-off) and flat | 18, 23 | met |
| Throughput | at least 192 bits per cycle | 192 (top testbench workload) | bench | met |
| Latency, tile port to tile port | at most 10 cycles | 8 cycles (tile testbench) | bench | met |
| DFE loop setup slack at SS, every tile | one cycle, no exception | +455.1 ps in each of the 16 tiles (flat timing, [report](runs/reports/dfe_loop_slack.txt)) | 23 | met |
| SLVT share | at most 32% of cells | tile 12.2%, top 1.7% (level report) | 18, 23 | met |
| Tile utilization | 60% at the start | 60% at the floorplan, 63.4% routed | 18 | met |
| Outline | frozen at RTL freeze | tile 5,211 um2 (goal 5,212), top 111,342 um2 (goal 111,343) | 18, 23 | met |
| Channels between tiles | at most 10 um | 8.208 um | 23 | met |
| Static IR drop | 1% tile, 2% top | tile 0.31%; top 1.58%, fed at a 40 um bump array (sign-off) | 18, 23 | met |
| Idle power | standby at most 15% of full load | 8.30 mW (8.29) against 182.1 mW (181.9) at TT, 4.56% (idle power check, [report](runs/reports/idle_power_ratio.txt)) | 23 | met |
| Link output registers | within 30 ps of their mean | 16.9 ps (16.1) at SS, 13.8 ps (13.1) at TT, 12.1 ps (11.5) at FF (level report) | 23 | met |
| Tile cells | about 24,000 | 20,138 synthesized, 21,841 routed | 18 | see below |
| Top cells | about 14,000 | 23,898 synthesized (23,564) | 23 | see below |
| ECO changes (goals of the ECO's configuration) | added at most 1,400, removed at most 700, none resized or moved | 1,260 added, 597 removed, 0 resized, 0 moved | 23 | met |

The tile is about 4,000 cells short of its estimate with the FFE at its
largest setting of 4 taps, and the top's own logic is larger than its
estimate, mostly in the lane registers, PRBS checkers and deskew buffers that
the requirements name. Neither was changed to meet an estimate, and the plan
now states the measured sizes.

## Running it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (design,
testbench, coverage and mutants), takes the tile through synthesis, floorplan
and global placement with scan and proves that netlist equal to the RTL,
places the top, runs the early sign-off of both placed levels, and runs the
project's own tests (the models, the floorplan and scan check, and the
spare check on the placed 1.3 tile with its bad inputs), and runs the lock,
design and testbench checks of both levels' configurations of releases 1.2
and 1.3 and the early check of each release's placed tile.

`make tile top` builds release 1.0's two levels to GDS, and `make eco`
builds release 1.1's top from them: it applies the patches in `eco/` to a
copy of the sources, synthesizes the patched top and runs the ECO stage on
1.0's routed top. `make grade` builds release 1.2's tile and top in
`build/grade` from a copy of 1.1's sources with `eco/grade_standby_rtl.patch`,
and `make grade-equivalence` proves that top equal to 1.1's RTL. `make
signoff-all` builds all levels of every release, runs the sign-off command
on the tile, the 1.0 top, the changed top, the grade's tile and the grade's
top in that order (each top's checks read its tile's run), proves the
grade's top against 1.1's RTL, runs the project's own checks (`scan-shift`,
`xstate`, `flat-timing`, `level-report` and `idle-power`) on the three tops,
gathers the hand-offs, signs off releases 1.3 and 1.4 in the same way
(`make signoff-1-3`, `make signoff-1-4`) and publishes the DFE loop and idle
power reports into `runs/reports/` (`SIGNOFF_FLAGS=--release` applies the
release bars).
`make release-1-3` builds release 1.3's tile and top in `build/release_1_3`
from a copy of 1.2's sources with `eco/metal_revision_rtl.patch`, `make
release-1-3-equivalence` proves that top equal to 1.2's RTL, `make
release-1-3-checks` runs the own checks and the spare check on it, `make
handoff-1-3` gathers its views with each level's spare list, `make
release-1-3-pictures` draws its pictures and spare maps, and `make
release-1-3-revision-probe` tries a metal-only revision on its routed top. `make release-1-4-plan` maps release 1.4's change onto 1.3's spares and
times the paths that it reaches, `make release-1-4` builds release 1.4's top
in `build/release_1_4` by the scripted metal-only stage on 1.3's routed top,
`make release-1-4-checks` runs its own checks (the spare check with the
change list, the rerouted nets, scan shift, the reset check, flat timing
with the changed paths, the level report and idle power), and `make
handoff-1-4` gathers its views with the spare list and the change list.

`make signoff` rebuilds the layouts of every release, holds each final DEF
to the SHA-256 of its released layout in `runs/released_layouts.sha256`
(`scripts/compare_layouts.py`), and then signs off the newest release, 1.4,
at both levels with its equivalence, own checks and hand-off (`make
signoff-1-4`): 95 minutes on eight threads in release 1.4's release run. `make signoff-all` signs off every release
with its own checks and hand-off. It has not been run to the end in this
form: one run of commit 3c56c4d passed every step up to release 1.2's own
checks in 4 hours 40 minutes and was ended with its session before
releases 1.3 and 1.4 ([runs/release_1_4.rst](runs/release_1_4.rst)). Its
parts took 220 minutes for releases 1.0 to 1.3 in release 1.3's release run
plus release 1.4's part of `make signoff`. `make signoff-1-3` rebuilds and
signs off release 1.3 alone, in about an hour and a half.
`make handoff` gathers release 1.1's views (the tile and the changed top)
with a SHA-256 manifest, `make handoff-1-0` release 1.0's and `make
handoff-1-2` release 1.2's. `make grade-checks` runs the own checks on the
grade alone at 800 ps.
`make eco-checks` runs the own checks on the changed top alone, `make
bench-periods` runs the benches at the faster grade's core periods, `make
grade-timing` times release 1.1's layouts with `clk_core` at 800 ps, `make
reports` runs and publishes the two reports, `make bump-sources` writes the
top's IR feed points from its routed DEF, and `make pictures` and `make
eco-pictures` and `make grade-pictures` draw the layout pictures in
`doc/images`.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `/opt/orfs`, OpenROAD and
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), where their
versions and calls are kept.

## Tests

| Bench | Runs | What they check |
|---|---|---|
| Tile testbench | `+case=basic`, `rates`, `saturation`, `access`, `floors`, `convergence`, `latency` | the tile's ports cycle by cycle against the model's vectors in `tests/cases`: adaptation at every rate and slot, saturation, coefficient accesses, adaptation floors, convergence from offset weights, latency |
| | `+case=registers`, `latency_ports`, `datapath`, `adapt` | directed runs: every coefficient's reset value and access, the 8-cycle latency from port to port, the datapath against the bench's own model with random and extreme coefficients, the direction and number of updates |
| Top testbench | `+test=workload` | sustained PRBS31 traffic on all 16 lanes at 192 bits per cycle, and the full-load and standby windows for power |
| | `+test=regs` | register map, reset values, read-only and unmapped addresses, back-to-back and illegal transfers, word transfers at byte offsets 1 to 3 (R30) |
| | `+test=prbs` | the 48 checkers, their counters, inversion and history capture |
| | `+test=adapt` | adaptation rate, freeze and floors set through the top's registers |
| | `+test=standby` | standby entry, withdrawal, exit, lane order and timing, no false PRBS errors, ADAPT written in standby (R29) |
| | `+test=standby_access` | lane and tile accesses and capture commands in every cycle of entry and exit |
| | `+test=core_reset` | core reset alone in traffic, in every phase of an access and in standby, and requests and accesses in the first cycles after it |
| | `+test=fabric_reset`, and again with `clk_fabric` at 2.49 ns and a 1.3 ns offset | fabric reset alone in traffic and in every phase of an access, and an access in the first cycle after it |
| | `+test=equalizer` | every lane's decisions against the bench's datapath model with random coefficients |
| | `+test=lane_freeze` (release 1.1) | the FREEZE register: decode, reset, each group held, ADAPT and coefficient writes, standby, both resets, byte offsets |
| | `+test=prbs_hold` (release 1.4) | HOLD in every lane: reset value, read-back of bit 3 with bit 2 reading 0, counts held and resumed with exact counts under injected errors in six and then ten lanes while the others count, a clear while held, HOLD with the checker disabled and enabled, its edge against the write's response, standby, both resets, and ID 0x52584403 |
| Own checks | `scan-shift`, `xstate`, `flat-timing`, `level-report`, `idle-power` | scan chains flushed through every chain, no unknown control output after reset, flat timing with the DFE loop report, port-register skew and SLVT share, the idle-to-full-load power ratio |
| | `release-1-4-checks` (release 1.4) | the spare check with the change list (used and free spares, revision 0x03), every signal net of the fixed DEF against 1.3's (`scripts/rerouted_nets.py`), and flat timing of the changed paths and the ADC capture registers |
| | `release-1-3-spares` (release 1.3) | the spare count by kind and cluster, the reach from every register to the nearest spare of each kind, the holding of every spare, and the revision byte with its tie pairs, against the plan's figures |
| Model and floorplan tests | `model/test_*.py`, `tests/flow` | the models' latency, access, slot, PRBS count and deskew rules, that the committed vectors are current, the placed levels against the floorplan and scan settings, and the spare check on the placed 1.3 tile and on bad inputs (a cluster removed, an input off its tie, a tighter reach, a cut DEF, a missing LEF) |

Every bench takes the core period as `+period_ns` and passes from 0.800 to
0.889 ns with `clk_fabric` at 2.5 ns. The four-state benches also take
`+fabric_ns`, and the scan shift benches `+shift_ns`. `make bench-periods`
runs the sign-off command's bench and gate-level checks of the tile, the
1.0 top and the 1.1 top at 0.800, 0.845 and 0.889 ns, and the four-state
reset check at each ([runs/bench_periods.rst](runs/bench_periods.rst)).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `tile/`, `top/`, and `cells/` with the clock gate and synchronizer wrappers and release 1.3's metal-programmable constant |
| `model/` | bit-exact Python models and the tile vector generator |
| `tb/` | self-checking testbenches of both levels |
| `tests/` | vectors written by the generator (`cases/`) and the project's own tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts; `flow/grade/` the speed grade's own; `flow/release_1_3/` the spare clusters and the spare plan's figures; `flow/release_1_4/` the metal-only stage and the slack of its paths |
| `eco/` | release 1.1's RTL and testbench changes, as patches on a copy of the 1.0 sources, release 1.2's standby sequencer patch, release 1.3's revision patch and release 1.4's HOLD patches of the RTL and the testbench |
| `tools/` | the tool layer: every call of the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels and the specification's limits |
| `designs/` | the design descriptions that the sign-off reads |
| `scripts/` | the project's own checks and the picture script |
| `runs/` | the table of runs and a record of each run that decided something |

## Known weaknesses

- Release 1.4's stage routes only the touched nets, but the detailed router
  then moved six neighbouring nets (same connections, new wires) to clear
  its violations, so the request to route only those nets is not met. The
  own check lists them. Holding every other net, by making the held nets
  special in a scratch session and splicing the routed nets back into the
  DEF, was not tried.
- The mapping table's estimate of the count gates' cost was about 37 ps low
  on lane 10 (an AO22x1 driving ten loads from 23.5 um), and the top's
  setup margin fell from +38.4 ps to +25.5 ps at sign-off; every changed
  path meets.
- The 1.4 testbench checks HOLD's edge against the write's response within
  bounds (inside the write and at least the bus depth before its
  response), not at the exact cycle, and it checks the write edges under
  errors only in lanes 0 and 8.
- The top's equivalence of release 1.4 is a chain: the sign-off's equiv
  check proves the fixed layout equal to 1.4's synthesis, and
  `make release-1-4-equivalence` proves that synthesis equal to 1.4's RTL.
  A direct proof of the routed netlist against the RTL with the project's
  equivalence call fails at the tiles' scan inputs, which the stitched
  chains drive, and is not run.

- Release 1.3's tile meets 800 ps by 0.8 ps of setup and 1.5 ps of hold
  (sign-off), at its ADC capture registers, for the reason given below for
  release 1.2; timed flat with the top, every path meets by 13.4 ps of
  setup and 9.7 ps of hold.
- The spares serve a fix only where its path has the slack that the plan's
  cost table gives: in release 1.2's tile about a quarter of the register
  endpoints (the ADC capture, the comparator and the FFE adder stages) have
  less than the 75 ps that one spare gate 20 um away costs, and a fix there
  needs new base layers. A cluster takes two readable register bits and a
  lane four, so a change of release 1.1's size (five readable bits in
  every lane) is beyond the spares.
- Before release 1.4, no functional metal-only fix had been made on release 1.3. How a fix is
  mapped onto the spares and checked is a plan. Two probes tried its
  checks: one wire moved on release 1.2's routed tile (the frozen table
  failed with its layer listed and passed without), and a metal revision
  to 0x03 on the 1.3 top (`make release-1-3-revision-probe`: the frozen
  table passed with base layers, pins, outline, M8 and M9 held, and failed
  with M1 held, since a new V1 via counts on M1). The supply straps that
  share layers with a fix's wires are left to the grid and IR checks
  (R49).
- The top's four central clusters serve groups of equal register count
  rather than standing at the centroids of the AHB slave, the crossing and
  the sequencer (R51, not adopted); the spare check holds every central
  register within the reach.
- Release 1.3's link output registers lie within 18.2 ps of their mean at
  SS, against 10.7 ps in release 1.2 and the limit of 30 ps.

- Release 1.2's tile meets 800 ps by 1.1 ps of setup and 0.6 ps of hold
  (sign-off), both at its ADC capture registers. The tile's ADC budget
  (samples from 30 ps before to 570 ps after the mean) leaves each capture
  path only the spread between its SS and FF delays, so the margin is set by
  the input window, not the logic, and the scripted ECO stage sizes each
  path's buffers to split it. A change in the top's ADC paths moves the flat
  figures that the budget rests on, and the grade's flat timing checks them
  again (design review finding R34).
- Timed flat, release 1.2 keeps 3.2 ps of setup on `link_standby_req` into
  the standby sequencer at SS (24.2 ps with the tile's views), and the
  tiles' registers arrive 20.0 ps after the top's own at SS.
- Release 1.2's clock trees are slightly longer than release 1.1's (the
  top's port registers 16 ps later at SS), which the plan aimed to avoid;
  every port path meets.
- The functional budget of release 1.2's core chain outputs (0.12 ns, the
  budget of a hop between tiles) is the project's own, since the limits
  leave it open; the chip must continue each chain into a scan input. The
  tile's 2.5 ns shift budget on `scan_in` is kinder than the hop that flat
  timing shows in shift mode, which covers that hop (R38, not adopted).
- The top balances its tree to the tile's register latency at the slow
  corner. Timed flat, the tiles' registers arrive 11.7 ps after the changed
  top's own at SS, 8.8 ps at TT and 8.0 ps at FF (run 23; 12.2, 9.1 and
  8.2 ps in run 22, whose record gives why the balance point was kept).
  Flat hold at FF is met by 10.9 ps inside lane 5's bus stage (1.0: 10.4 ps
  on a scan hop between lanes), and flat setup at SS by 5.0 ps (1.0: 5.4 ps)
  on `link_standby_req` into the standby sequencer, the thinnest margin of
  the block.
- The top's IR figure rests on an assumed bump array (a checkerboard of VDD
  and VSS bumps at a 40 um pitch, each a 16 um pad on the M9 straps of its
  net). A chip with sparser bumps, or bumps that land elsewhere on the
  straps, needs the analysis repeated with its own feed points.
- The lockup latches' branch is set from the falling edge's lag behind the
  rising one, which the route stage measures on its own extraction; the
  sign-off found the port registers within 21.1 ps of their mean, against
  44.45 ps.
- `rst_fabric_n` must be released on a `clk_fabric` edge, as an AHB
  system's bus reset is. Its fall is untimed, and a flop that it upsets is
  reset at the next edge; simulation cannot show metastability, so this rests
  on the reasoning in the plan.
- The testbench checks lane and tile accesses after a core reset against the
  interface's crossing latency; in most of its streams only a centre lane can
  complete inside REFILL, so the ERROR-at-issue case at the ends of the strip
  is caught by fewer streams. After a standby entered right after a core
  reset, the restart order is timed for lanes 4 to 15 only, since lanes 0 to
  3 stop while their own reset stage is still asserted. A lane whose data
  repeats a word just as it stops is left untimed on that stop and the
  restart after it, since its data cannot show the cycle. The streams that
  wait for STATUS after a core reset each have one access refused at issue
  at every core period from 0.800 to 0.889 ns, not more
  ([runs/bench_periods.rst](runs/bench_periods.rst)).
- Those streams also hold every access whose address phase lies more than
  8 core cycles before the rise of `link_valid` to ERROR. Rule 3 of the
  interface counts an access that waits under rule 2 from the rise of
  STATUS[0] instead, and most of a stream's accesses wait behind the one
  before, so for them the check is stricter than the interface. It has not
  failed. A simulator run outside the testbench saw such a waiting read
  answered OKAY with its address phase 9.2 core cycles before the rise at
  800 ps ([runs/interface_corrections.rst](runs/interface_corrections.rst)).
- Four of the top's 30 drawn mutants survive its testbench, four of the
  changed top's 51, four of release 1.2's top's 30 and four of release
  1.3's top's 30 (of the same four kinds, none in the standby sequencer's
  change, whose two drawn mutants were caught): two forward a request past
  its lane, one holds a bus activity gate open, and one sets a lane's tile
  access flag in every cycle. Each changes only the bus stages' clock
  activity, and no test at the ports can observe it. The top's mutant draw
  leaves out the tile, which is tested at its own level, where no mutant
  survives.
- Three of release 1.1's new checks expect FREEZE to read 0 (at reset, after
  a write of 0 and after a core reset). Release 1.0 reads an unmapped lane
  offset as 0, so they cannot fail on the 1.0 RTL; each was seen to fail on
  a copy of the patched RTL with a planted fault instead
  ([runs/eco_1_1.rst](runs/eco_1_1.rst)).
- The test of design review finding R29 (ADAPT written in standby) holds
  each checked tile's update count to the bounds that the interface states.
  Those bounds leave open how long a tile adapts with its old setting after
  its lane restarts, so a settings stage that took the new setting while its
  lane was stopped would still pass (seen on a planted copy of the RTL). It
  reads one coefficient of each group in tiles 0, 7, 8 and 15.
- The top testbench's runs take 25.8 s together in the sign-off command's
  simulator for release 1.0 and 30.5 s for release 1.1, against the 40 s
  that the command asks for (function reruns in
  [runs/bench_periods.rst](runs/bench_periods.rst)). Release 1.2's top
  bench at 800 ps took 37.8 s of wall time in run 31's sign-off, on a
  loaded machine, so the runs have little room left.
