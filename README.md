# Tartan-MPIC

Tartan-MPIC is the four-lane multipath-interference canceller of a 1.6T PAM4
module DSP, built on ASAP7 for clk_core at 1.0625 GHz (0.941 ns). Each lane
takes a block of 100 signed 8-bit FFE samples every cycle. Sixteen hardened
tiles (four a lane, 25 symbols each) slice the samples against the lane's
current thresholds and sum the residuals per level. The top adds a lane's four
tile sums and runs sixteen one-cycle leaky integrators, whose levels and
thresholds go back to the tiles. Each tile delays its raw samples by D = 10
cycles, subtracts the rounded estimate of each sample's level, saturates and
re-slices, and hands the corrected sample and its decision to the MLSE. An APB3
register bank in its own clock domain sets gain, leak, nominal levels and
freeze and reads back a snapshot of the estimates.

![Routed block (run C04), 660 x 147 um: sixteen tiles in one row, the I/O band along the south edge, the hubs and the register bank in the north strip, and the vertical M7 supply pairs](doc/layout.png)

The picture is made by `make picture` (scripts/layout_picture.tcl) from the routed block of run C04.

## Status

**Release 1.2 is commit 3167a8b. It is not signed off at the top.**
Every figure below comes from run C04, one `make signoff` of that commit from a
clean checkout with an empty build folder, placed beside a copy of the locked
limits so that the command's lock check runs (runs/clean_run.rst).

- mpic_tile: **SIGNOFF PASS**.
- mpic_top: **SIGNOFF OPEN**. Every check of the command passes except the
  static drop, which is open under a row of signoff/pending whose reason starts
  with `tool:` (the command lumps each tile's current at one node near the
  tile's centre). The project's own drop check stands in for it and passes:
  0.562% of VDD and 0.634% on VSS at worst, on the I/O band, and 0.788% and
  0.521% at the tiles' crossings, against 1.0%.
- Own checks: scan shift through every chain, the four-state reset simulation,
  flat timing at SS and FF, the floorplan, pin-order and south-interface
  checks, the SLVT share, the spare reports of both levels, the tile's places
  against release 1.1, the block's own drop check, the hand-off views with the
  functional and shift models against flat timing, and the estimate-loop
  report pass.

What is open, each in signoff/pending with its figure:

| Item | State |
|---|---|
| Top static drop, the command | open, `mpic_top:ir` with a `tool:` reason: 7.03% VDD, 6.75% VSS at the tiles' centre nodes (C04; unchanged with the command's version 1.6d); the own check `make top-ir` stands in and passes |
| Straight south stubs (review R7) | open, `south-stubs`: every M5 stub runs on its pin's layer, but 3,649 of the 14,408 stubs step a track or two aside near the band's buffer rows (1,374 M3 and 2,275 M5 stubs; 1.1 had 3,610, 1.0 3,677). The floor of no M5 stub with a jog was never met, by 1.0 either (review row N8) |

Closed in release 1.2 (runs/spares.rst): spare groups in both levels for
changes in metal alone (16 in the tile, 35 in the block, every logic cell
within 18.25 um and 27.54 um of a whole group against the plan's 20 and
30 um), with the tile's other cells where release 1.1 placed them; the lanes'
register taps, 1.5 ps apart at the tree stage in place of 25.6 ps, which takes
the port-register skew from 16.2 ps back to 7.2 ps at SS; and a first
metal-only change, tried on a copy of the routed block and not released. That
trial's frozen check fails with M1 held, because it counts each new via onto a
spare's M1 pin as an M1 change (review row P9). The RTL, the south pins and
release 1.1's north pins have not changed.

| Item | State |
|---|---|
| RTL | frozen since commit 7e08b28 (RTL freeze, with the block outline); no RTL file has changed since |
| Function, both levels | the command's design, testbench, coverage and mutant checks pass (C04, and in CI) |
| mpic_tile | SIGNOFF PASS (C04; every cell but the spares and fill where G05 placed it) |
| mpic_top | SIGNOFF OPEN (C04): 29 checks pass, the drop is open |
| Outline | locked: tile 34.992 x 131.76 um, block 660.096 x 147.15 um |

## Targets and results

Each target is the specification's. Figures are from run C04 unless named;
slack is the command's, with extracted wires, 5% OCV and the specified
uncertainty.

| Target | Specification | mpic_tile | mpic_top |
|---|---|---|---|
| clk_core | 1.0625 GHz (0.941 ns), setup met at SS | +34.2 ps | +45.3 ps |
| hold | met at every corner | +11.4 ps (FF) | +6.9 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass |
| port-register skew, clk_core | at most 47.05 ps | 25.6 ps | 7.2 ps at SS, 4.6 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 24.2 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block |
| static drop | 2% of VDD, 1.0% a level | 0.991% VDD, 0.920% VSS | own check 0.562% VDD, 0.634% VSS (band), 0.788% and 0.521% at the tiles' crossings, at most 1.778% with a tile's own drop; the command 7.03% VDD, 6.75% VSS (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 5.9% |
| tile starting utilization | 58% | 58.6% | |
| channels | at most 10 um, no rows | | 15 channels of 6.048 um |
| outline | about 4.5 to 1 | 34.992 x 131.76 um | 660.096 x 147.15 um, 4.486 to 1 |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed, 224 spares | 12,629 synthesized, 23,946 routed (7,327 port buffers), 490 spares |
| south-edge budgets (R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +13.1 ps, results +8.0 ps |
| flat timing, all sixteen tiles | setup and hold met | | SS setup +37.5 ps, hold +16.8 ps; FF setup +298.5 ps, hold +7.1 ps |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | pass | pass |
| power | (for the drop run) | 17.97 mW | 303.9 mW, 287.5 mW of it the sixteen tiles |
| spare cells | groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell | 16 groups, 18.25 um | 35 groups, 27.54 um in the strip |

The estimate loop's worst paths, lane by lane and edge by edge, are in
[doc/estimate_loop.rst](doc/estimate_loop.rst), generated from C04's flat timing
by `make estimate-loop-doc` in that run. The loop's least slack is 51.5 ps, in
lane 2's hub; the tiles keep 72.1 ps.

## Hand-off

`make handoff` gathers the views of both levels from the final databases into
`build/handoff/mpic_tile/` and `build/handoff/mpic_top/`, each with a MANIFEST
of sizes and checksums:

| View | Tile | Block |
|---|---|---|
| GDS | mpic_tile.gds | mpic_top.gds, tiles merged |
| LEF abstract | mpic_tile.lef | mpic_top.lef, with the M7 supply straps as pins |
| Liberty | mpic_tile_ss.lib, _tt, _ff | mpic_top_ss.lib, _tt, _ff |
| Liberty, scan shift | mpic_tile_shift_ss.lib, _ff | mpic_top_shift_ss.lib, _ff |
| gate netlist | mpic_tile.v | mpic_top.v |
| SPEF | mpic_tile_ss.spef, _tt, _ff | mpic_top_ss.spef, _tt, _ff |
| SDC | mpic_tile.func.ss.sdc and so on, a mode and corner each | mpic_top.func.ss.sdc and so on |
| pin order | | mpic_top.pin_order.csv |
| spare list | mpic_tile.spares.csv | mpic_top.spares.csv |

The functional models meet flat timing within 1.2 ps on 46 arcs a corner, and
the shift models within 0.5 ps (tile, 28 arcs) and 2.4 ps (block, 36 arcs), 5 ps
being allowed (C04). The block's south pins are those of release 1.0
(constraints/mpic_top.south_pins.csv) and its north pins those of release 1.1.
The spare lists give every spare cell's group, kind and place, and go out only
after each level's spare report passes; the integration notes tell how a change
in metal alone uses them.

The notes for chip integration are [doc/integration.rst](doc/integration.rst),
and the release notes [doc/release_notes.rst](doc/release_notes.rst).

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst) and the review table
in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks on both levels (design,
testbench, coverage and mutants), the tile's flow through
placement with the equivalence check of its netlist, the early sign-off of both
levels, and the floorplan and SLVT checks on the placed tile. A trial of
`.ci/run` on a clean copy of commit 20c076f passed in 12.2 minutes on 15 cores
alone, and on 3167a8b in 20.6 minutes beside the release run C04.

`make signoff` rebuilds both levels from a clean checkout to GDS and views and
runs the whole sign-off: the tile's flow, then the tile's sign-off beside the
top's flow, then the top's sign-off beside the project's own checks (scan
shift through every chain, the four-state reset simulation, flat timing of the
block with all sixteen tiles, the floorplan, pin-order and SLVT checks, the
spare reports and the tile's places against release 1.1), the
block's own drop check (`make top-ir`), the hand-off views with the functional
and shift models checked against flat timing, and the estimate-loop report. No part stops the
others; `build/signoff_summary.txt` lists each verdict, and the command ends
with an error unless every level is signed off and every own check passes.
`make signoff RUN_NAME=C04` names the run in the generated report. On 15 cores
it took 68 minutes (C04, beside a CI trial for its first 21 minutes).
`make top-metal-trial` repeats the metal-only trial on a copy of the routed
block; it is no part of the sign-off, and its frozen check fails as recorded.

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
KLayout and OpenROAD (the GDS merge, the picture, the block's own drop check
and the read-back of the LEF views), Python 3 and GNU make. Synthesis,
placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
one runs each step. `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches of tile and top, the reference model, pending list |
| tests/ | scan shift and four-state reset benches |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, finish and view scripts per level; the hand-off and report rules |
| tools/ | tool settings, synthesis script, hooks, versions |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| scripts/ | own checks and generators |
| doc/ | specification, interface, review, integration notes, estimate-loop report, release notes |
| runs/ | run table, records and report excerpts |
