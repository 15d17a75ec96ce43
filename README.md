# Shetland-RXDSP

Shetland-RXDSP is the receive DSP of one direction of a die-to-die chiplet
link, implemented on ASAP7 at 1.125 GHz. Sixteen copies of one hardened tile
(`rxdsp_tile`) each equalize one 4-wire group: a comparator network recovers
the three subchannels of the orthogonal code, a 4-tap FFE and a loop-unrolled
one-tap DFE decide four symbols per cycle, and sign-sign LMS adapts every
coefficient. A thin top (`rxdsp_top`) checks the 48 subchannels with PRBS31
checkers, aligns the 192 decided bits per cycle for the link layer, serves an
AHB-Lite register bank on the fabric clock and stops the tile clocks in link
standby.

![Routed top: sixteen tiles in one row under the lane logic](doc/images/rxdsp_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the design review's findings
in [doc/design_review.rst](doc/design_review.rst), and notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen (see the plan's "RTL freeze"). Both levels are routed to
GDS at full size with scan. The tile is signed off: the whole sign-off run
of `rxdsp_tile` on run 10's layout ends in SIGNOFF PASS (excerpt in
[runs/signoff_rxdsp_tile.rst](runs/signoff_rxdsp_tile.rst)). The top is not
signed off yet: its own whole run is listed below as it stands, and the
items that are still open are in `signoff/pending`.

Figures come from the runs named, which are recorded in
[runs/](runs/index.rst), on the layouts of this commit.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 889 ps | tile +13.8 ps, top +15.9 ps (sign-off) | 10, 16 | met at each level |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +18.6 ps, top +2.5 ps (sign-off) | 10, 16 | met at each level |
| Throughput | at least 192 bits per cycle | 192 (top testbench workload) | bench | met |
| Latency, tile port to tile port | at most 10 cycles | 8 cycles (tile testbench) | bench | met |
| DFE loop setup slack at SS | one cycle, no exception | +495 ps in the tile alone | 10 | see flat timing |
| SLVT share | at most 32% of cells | see the level report | | open |
| Tile utilization | 60% at the start | 60% floorplan, 63.4% routed | 10 | met |
| Channels between tiles | at most 10 um | 8.208 um | 16 | met |
| Static IR drop | 1% tile, 2% top | tile 0.31% | 10 | tile met, top open |
| Idle power | at most 15% of full load | see the idle power check | | open |
| Tile cells | about 24,000 | 20,138 synthesized, 21,874 routed | 10 | see below |
| Top cells | about 14,000 | 23,560 synthesized, 36,589 routed | 16 | see below |

The tile is about 4,000 cells short of its estimate with the FFE at its
largest setting of 4 taps, and the top's own logic is larger than its
estimate, mostly in the lane registers, PRBS checkers and deskew buffers that
the requirements name, plus port buffers, clock tree and hold repair. Neither
was changed to meet an estimate.

## Running it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels, takes the
tile through synthesis, floorplan and global placement with scan and proves
that netlist equal to the RTL, places the top, runs the early sign-off of
both placed levels, and runs the project's own tests (the models and the
floorplan and scan check). `make tile-place top-place` builds both levels
through placement, and `make pictures` draws the layout pictures in
`doc/images`.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `/opt/orfs`, OpenROAD and
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), where their
versions and calls are kept.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `tile/`, `top/`, and `cells/` with the clock gate and synchronizer wrappers |
| `model/` | bit-exact Python models and the tile vector generator |
| `tb/` | self-checking testbenches of both levels |
| `tests/` | vectors written by the generator (`cases/`) and the project's own tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts |
| `tools/` | the tool layer: every call of the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels and the specification's limits |
| `designs/` | the design descriptions that the sign-off reads |
| `scripts/` | the project's own checks and the picture script |
| `runs/` | the table of runs and a record of each run that decided something |
