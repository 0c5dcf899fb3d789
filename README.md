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

![Routed block (run C03), 660 x 147 um: sixteen tiles in one row, the I/O band along the south edge, the hubs and the register bank in the north strip, and the vertical M7 supply pairs](doc/layout.png)

The picture is made by `make picture` (scripts/layout_picture.tcl) from the routed block of run C03.

## Status

**Release 1.1 is commit 2665a40. It is not signed off at the top.**
Every figure below comes from run C03, one `make signoff` of that commit from a
clean checkout with an empty build folder (runs/clean_run.rst).

- mpic_tile: **SIGNOFF PASS**.
- mpic_top: **SIGNOFF OPEN**. Every check of the command passes except the
  static drop, which is open under a row of signoff/pending whose reason starts
  with `tool:` (the command lumps each tile's current at one node near the
  tile's centre). The project's own drop check stands in for it and passes:
  0.564% of VDD and 0.627% on VSS at worst, on the I/O band, and 0.788% and
  0.521% at the tiles' crossings, against 1.0%.
- Own checks: scan shift through every chain, the four-state reset simulation,
  flat timing at SS and FF, the floorplan, pin-order and south-interface
  checks, the SLVT share, the block's own drop check, the hand-off views with
  the functional and shift models against flat timing, and the estimate-loop
  report pass.

What is open, each in signoff/pending with its figure:

| Item | State |
|---|---|
| Top static drop, the command | open, `mpic_top:ir` with a `tool:` reason: 7.03% VDD, 6.74% VSS at the tiles' centre nodes (C03); the own check `make top-ir` stands in and passes |
| Straight south stubs (review R7) | open, `south-stubs`: every M5 stub runs on its pin's layer, but 3,610 of the 14,408 stubs step a track or two aside near the band's buffer rows (1,325 M3 and 2,285 M5 stubs; 1.0 had 3,677). Release 1.1's floor of no M5 stub with a jog was never met, by 1.0 either (review row N8) |

Closed in release 1.1 (runs/supply_edges.rst): the band's drop (1.099% VDD and
1.144% VSS in 1.0, now 0.564% and 0.627%), the strip's top rows (every north pin
clear of the M7 pairs, every rail keeps its stacks), the supply straps and
stacks that reached 0.027 um past the outline (the M1 and M2 rails of the two
outline rows still reach half their width, 0.009 um, past it, as the cells'
rails do; review row N9), and Liberty views for scan shift. The south pins have
not moved.

| Item | State |
|---|---|
| RTL | frozen since commit 7e08b28 (RTL freeze, with the block outline); no RTL file has changed since |
| Function, both levels | the command's design, testbench, coverage and mutant checks pass (C03, and in CI) |
| mpic_tile | SIGNOFF PASS (C03; the tile is bit for bit the one of G05) |
| mpic_top | SIGNOFF OPEN (C03): 28 checks pass, the drop is open |
| Outline | locked: tile 34.992 x 131.76 um, block 660.096 x 147.15 um |

## Targets and results

Each target is the specification's. Figures are from run C03 unless named;
slack is the command's, with extracted wires, 5% OCV and the specified
uncertainty.

| Target | Specification | mpic_tile | mpic_top |
|---|---|---|---|
| clk_core | 1.0625 GHz (0.941 ns), setup met at SS | +34.4 ps | +46.9 ps |
| hold | met at every corner | +11.4 ps (FF) | +6.2 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass |
| port-register skew, clk_core | at most 47.05 ps | 25.6 ps | 16.2 ps at SS, 10.5 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 23.9 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block |
| static drop | 2% of VDD, 1.0% a level | 0.990% VDD, 0.920% VSS | own check 0.564% VDD, 0.627% VSS (band), 0.788% and 0.521% at the tiles' crossings, at most 1.778% with a tile's own drop; the command 7.03% VDD, 6.74% VSS (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 5.5% |
| tile starting utilization | 58% | 58.6% | |
| channels | at most 10 um, no rows | | 15 channels of 6.048 um |
| outline | about 4.5 to 1 | 34.992 x 131.76 um | 660.096 x 147.15 um, 4.486 to 1 |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed | 12,629 synthesized, 23,533 routed (7,327 port buffers) |
| south-edge budgets (R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +14.2 ps, results +7.5 ps |
| flat timing, all sixteen tiles | setup and hold met | | SS setup +39.2 ps, hold +14.4 ps; FF setup +299.5 ps, hold +6.7 ps |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | pass | pass |
| power | (for the drop run) | 17.97 mW | 303.8 mW, 287.4 mW of it the sixteen tiles |

The estimate loop's worst paths, lane by lane and edge by edge, are in
[doc/estimate_loop.rst](doc/estimate_loop.rst), generated from C03's flat timing
by `make estimate-loop-doc` in that run. The loop's least slack is 39.2 ps, in
lane 1's hub; the tiles keep 72.1 ps.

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

The functional models meet flat timing within 1.1 ps on 46 arcs a corner, and
the shift models within 0.5 ps (tile, 28 arcs) and 2.3 ps (block, 36 arcs), 5 ps
being allowed (C03). The block's south pins are those of release 1.0
(constraints/mpic_top.south_pins.csv); release 1.1 moved north pins only, as
the release notes list.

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
`.ci/run` on a clean copy of commit 1052d07 took 14.1 minutes on 15 cores beside
a layout run (13.9 minutes on 2e48b92 beside a sign-off run).

`make signoff` rebuilds both levels from a clean checkout to GDS and views and
runs the whole sign-off: the tile's flow, then the tile's sign-off beside the
top's flow, then the top's sign-off beside the project's own checks (scan
shift through every chain, the four-state reset simulation, flat timing of the
block with all sixteen tiles, the floorplan, pin-order and SLVT checks), the
block's own drop check (`make top-ir`), the hand-off views with the functional
and shift models checked against flat timing, and the estimate-loop report. No part stops the
others; `build/signoff_summary.txt` lists each verdict, and the command ends
with an error unless every level is signed off and every own check passes.
`make signoff RUN_NAME=C03` names the run in the generated report. On 15 cores
it took 61 minutes (C03).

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
