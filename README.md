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
GDS at full size with scan, and the sign-off command's whole run ends in
SIGNOFF PASS at each level: `rxdsp_tile` on run 18 and `rxdsp_top` on run 21,
with run 18's tile as its hardened block and the top's IR analysis fed at the
plan's 40 um power-bump array (excerpts in
[runs/signoff_rxdsp_tile.rst](runs/signoff_rxdsp_tile.rst) and
[runs/signoff_rxdsp_top.rst](runs/signoff_rxdsp_top.rst)). The project's own
checks pass on the same layouts: flat timing across both levels, the level
report, the idle power ratio, scan shift through every chain and the
four-state reset check. `make signoff` ran as one command from a clean
checkout of commit 3477d85, rebuilt both levels to the same DEFs, and passed
every step in 105 minutes ([runs/make_signoff.rst](runs/make_signoff.rst)).

One row stays in `signoff/pending`, since it concerns the locked limits
rather than the design: they plan 48,000 cells for the tile and 28,000 for
the top, twice the requirements' estimates of 24,000 and 14,000.

Figures come from the runs named, which are recorded in
[runs/](runs/index.rst), made with the flow of commit 3477d85; the later
commits change documents and add the top's own views, and leave every stage
that these runs built as it was.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 27 ps uncertainty | 889 ps | tile +15.6 ps, top +28.3 ps (sign-off); flat +11.8 ps | 18, 21 | met |
| Hold at FF, 8 ps uncertainty | no negative slack | tile +18.3 ps, top +10.2 ps (sign-off); flat +10.2 ps | 18, 21 | met |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode at both levels (sign-off) and flat | 18, 21 | met |
| Throughput | at least 192 bits per cycle | 192 (top testbench workload) | bench | met |
| Latency, tile port to tile port | at most 10 cycles | 8 cycles (tile testbench) | bench | met |
| DFE loop setup slack at SS, every tile | one cycle, no exception | +455.1 ps in each of the 16 tiles (flat timing) | 21 | met |
| SLVT share | at most 32% of cells | tile 12.2%, top 3.9% (level report) | 18, 21 | met |
| Tile utilization | 60% at the start | 60% at the floorplan, 63.4% routed | 18 | met |
| Channels between tiles | at most 10 um | 8.208 um | 21 | met |
| Static IR drop | 1% tile, 2% top | tile 0.31%; top 1.58% VSS and 1.57% VDD, fed at a 40 um bump array (sign-off) | 18, 21 | met |
| Idle power | standby at most 15% of full load | 8.53 mW against 182.2 mW at TT, 4.68% (idle power check) | 21 | met |
| Link output registers | within 30 ps of their mean | 13.2 ps at SS, 11.4 ps at TT, 10.0 ps at FF (level report) | 21 | met |
| Tile cells | about 24,000 | 20,138 synthesized, 21,841 routed | 18 | see below |
| Top cells | about 14,000 | 23,546 synthesized | 21 | see below |

The tile is about 4,000 cells short of its estimate with the FFE at its
largest setting of 4 taps, and the top's own logic is larger than its
estimate, mostly in the lane registers, PRBS checkers and deskew buffers that
the requirements name. Neither was changed to meet an estimate. The locked
limits plan 48,000 cells for the tile and 28,000 for the top, twice the
requirements' estimates.

## Running it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks on both levels (design,
testbench, coverage and mutants), takes the tile through synthesis, floorplan
and global placement with scan and proves that netlist equal to the RTL,
places the top, runs the early sign-off of both placed levels, and runs the
project's own tests (the models and the floorplan and scan check).

`make tile top` builds both levels to GDS, `make signoff` builds them and
runs the sign-off command on each level and then the project's own checks
(`scan-shift`, `xstate`, `flat-timing`, `level-report` and `idle-power`;
105 minutes from a clean checkout with `THREADS=8`), `make top-views` writes
the top's own LEF and Liberty views, `make handoff` gathers the hand-off
views of both levels, `make bump-sources` writes the top's IR feed points
from its routed DEF, and `make pictures` draws the layout pictures in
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

## Known weaknesses

- The top balances its tree to the tile's register latency at the slow
  corner only; at the fast corner the tiles' registers are not aligned by
  construction. Flat timing meets hold there by 10.2 ps on run 21, which is
  the margin to watch after any change to either level's tree.
- The top's IR figure rests on an assumed bump array (a checkerboard of VDD
  and VSS bumps at a 40 um pitch, each a 16 um pad on the M9 straps of its
  net). A chip with sparser bumps, or bumps that land elsewhere on the
  straps, needs the analysis repeated with its own feed points.
- The lockup latches' branch is set from the falling edge's lag behind the
  rising one, which the route stage measures on its own extraction; the
  sign-off found the port registers within 21.1 ps of their mean, against
  44.45 ps.

- The AHB master must not start a transfer in the two fabric cycles after
  `rst_fabric_n` rises. The slave is still in reset then, as its resets are
  synchronized, and answers such a transfer OKAY without performing it.
- Four of the top's 30 drawn mutants survive its testbench: two forward a
  request past its lane, one holds a bus activity gate open, and one sets a
  lane's tile access flag in every cycle. Each changes only the bus stages'
  clock activity, and no test at the ports can observe it. The top's mutant
  draw leaves out the tile, which is tested at its own level, where no mutant
  survives.
