# Tartan-MPIC

Tartan-MPIC is the four-lane multipath-interference canceller of a 1.6T PAM4
module DSP, built on ASAP7 with clk_core at 1.0625 GHz (0.941 ns). Each lane
takes a block of 100 signed 8-bit FFE samples every cycle. Sixteen hardened
tiles (four a lane, 25 symbols each) slice the samples against the lane's
current thresholds and sum the residuals per level. The top adds a lane's four
tile sums and runs sixteen one-cycle leaky integrators, whose levels and
thresholds go back to the tiles. Each tile delays its raw samples by D = 10
cycles, subtracts the rounded estimate of each sample's level, saturates and
re-slices, and hands the corrected sample and its decision to the MLSE. An APB3
register bank in its own clock domain sets gain, leak, nominal levels and
freeze and reads back a snapshot of the estimates.

<img src="doc/layout.png" width="640" alt="Routed 1.0625 GHz block, run C04">

*Release 1.2's routed block from run C04 (which C05 to C08 rebuilt bit for
bit), 660 x 147 um, drawn by `make picture` (scripts/layout_picture.tcl):
sixteen tiles in a row, the I/O band along the south edge, the hubs and the
register bank in the north strip, and the vertical M7 supply pairs.*

## Targets and results

Release 1.6 is commit 4a7473b. Every figure in the tables below comes from run
C08 ([record](runs/clean_run.rst)), one `make signoff` of that commit from a
clean checkout with an empty build folder, beside a copy of the locked limits
and testbench so that the command's lock check runs. C08 rebuilt the 1.0625 GHz
tile, release 1.2's block and revision 1 bit for bit as C05, the 1.125 GHz
grade as C06 and the low-power build as C07 (`make release-defs`), so their
figures are also those runs'. Targets are the specification's. Slack is the
command's, with extracted wires, 5% OCV and the specified uncertainty. The
block column is release 1.2's block, and revision 1 differs only in the figures
listed under [Revision 1](doc/builds.rst#revision-1).

| Target | Specification | Tile | Block |
|---|---|---|---|
| clk_core, setup at SS | 0.941 ns | +34.2 ps | +45.3 ps |
| hold | met at every corner | +11.4 ps (FF) | +6.9 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass |
| port-register skew, clk_core | 5% of the period, 47.05 ps | 25.6 ps | 7.2 ps at SS, 4.6 ps at FF; flat with the tiles 28.4 ps at SS, 20.7 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 24.2 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block |
| static drop | 2% of VDD, 1.0% a level | 0.991% VDD, 0.920% VSS | own check 0.562% VDD, 0.634% VSS (band), 0.788% and 0.521% at the tiles' crossings, at most 1.778% with a tile's own drop; the command 7.03% VDD, 6.75% VSS (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 5.9% |
| outline | about 4.5 to 1; tile starting utilization 58%; channels at most 10 um, no rows | 34.992 x 131.76 um, starting utilization 58.6% | 660.096 x 147.15 um, 4.486 to 1; 15 channels of 6.048 um |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed, 224 spares | 12,629 synthesized, 23,946 routed (7,327 port buffers), 490 spares |
| south-edge budgets (review R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +13.1 ps, results +8.0 ps |
| flat timing, all sixteen tiles | setup and hold met | | SS setup +37.5 ps, hold +16.8 ps; FF setup +298.5 ps, hold +7.1 ps |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no marker in the 36 of 56 windows that its run draws; LVS pass | no marker in the 201 of 1,005 windows that its run draws (revision 1: 969 in its recorded draws); LVS pass |
| power | (for the drop run) | 17.97 mW | 303.9 mW, 287.5 mW of it the sixteen tiles |
| spare cells | groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell | 16 groups, 18.25 um | 35 groups, 27.54 um in the strip |

## Builds

**No block is signed off at the top, and the low-power build misses both of
its power targets.** Each block's run is open on the command's static drop,
which lumps each tile's current at one node (a `tool:` row; the own drop check
stands in and passes), and every other check of the 1.0625 GHz, 1.125 GHz and
D = 6 blocks passes. The D = 6 derivative's tile is signed off. Every own check
of the four builds passes in C08.
[Tartan-MPIC builds](doc/builds.rst) describes each build in full, with its
targets, and gives every figure of the open items.

| Build | Tile, block | Verdict (C08) | Period | D | Outline, tile and block (um) | Power, tile and block | Latency | Setup at SS, tile and block | Hold at FF, tile and block |
|---|---|---|---|---|---|---|---|---|---|
| 1.0625 GHz product | mpic_tile; mpic_top (release 1.2) and mpic_top_rev1 (revision 1) | tile SIGNOFF PASS, blocks SIGNOFF OPEN (drop) | 0.941 ns | 10 | 34.992 x 131.76, 660.096 x 147.15 | 17.97 mW, 303.9 mW | 12 cycles (bench) | +34.2 ps, +45.3 ps | +11.4 ps, +6.9 ps |
| 1.125 GHz grade | mpic_tile_1125, mpic_top_1125 | tile SIGNOFF PASS, block SIGNOFF OPEN (drop) | 0.888 ns | 10 | as the product | 19.32 mW, 328.3 mW | 12 cycles (bench) | +58.1 ps, +58.1 ps | +9.5 ps, +6.9 ps |
| Low power | mpic_tile_lp, mpic_top_lp | both SIGNOFF OPEN (power goals; block also drop and levels) | 0.941 ns | 10 | as the product | 17.06 mW against 16.53 mW, 289.6 mW against 279.6 mW | 12 cycles (bench) | +40.5 ps, +46.7 ps | +13.4 ps, +7.1 ps |
| D = 6 derivative | mpic_tile_d6, mpic_top_d6 | tile SIGNOFF PASS, block SIGNOFF OPEN (drop) | 0.941 ns | 6 | 31.968 x 121.5, 611.712 x 136.89 | 15.50 mW, 265.0 mW | 8 cycles (bench) | +32.1 ps, +59.9 ps | +10.0 ps, +8.3 ps |

What is open, each item with its reason and figures in signoff/pending:

- The command's static drop on all five blocks (rows with a `tool:` reason),
  which lumps each tile's current at one node near its centre (7.03% VDD in
  the 1.0625 GHz blocks, 3.42% in the D = 6 block). The own drop check
  (`make top-ir`) stands in and passes on each.
- The power goals of the low-power tile (17.061 mW against 16.53 mW) and
  block (289.6 mW against 279.6 mW), and with them the block's levels check.
- South stubs that step a track aside (review R7), 3,649 of the 14,408 in the
  1.0625 GHz block.
- DRC coverage: a sign-off run checks a draw of 10 um windows, and the draws
  recorded in runs/drc_draws.csv cover revision 1's block at 969 of its 1,005
  windows (96.4%), the D = 6 tile in full and the D = 6 block at 521 of 868
  (60.0%); every other level has its sign-off run's draw alone, 36 of a tile's
  56 windows and 201 of a block's 1,005 (C08). No draw has found a marker.

## Building and testing

The test command is `make ci`. It runs the sign-off command's function checks
(design, testbench, coverage and mutants) on both levels, on revision 1's
patched copy and on the D = 6 copies of tile and block, the tile's flow through
placement with the equivalence check of its netlist, the early sign-off of both
levels, and the floorplan and SLVT checks on the placed tile. For the 1.125 GHz
grade it checks that the generated constraints are current and takes the
grade's tile through placement with its early sign-off. CI validates the nine
sign-off configurations and that of the top-metal trial. The low-power tile, which has the product tile's RTL and stage
scripts, and every block's layout are covered by `make signoff` alone.

`make signoff` rebuilds every build from a clean checkout to GDS and views,
runs the sign-off command and the own checks on each, and lists every verdict
in `build/signoff_summary.txt` (157 minutes on 15 cores in C08). It ends with
an error unless every level is signed off, every own check passes and the DRC
draws cover every window. The product is the default build, and
`make GRADE=1125 ...`, `make GRADE=lp ...` or `make GRADE=d6 ...` builds
another one into its own folders (settings in flow/grades/).

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
KLayout and OpenROAD (the GDS merge, the picture, the block's own drop check
and the read-back of the LEF views), Python 3 and GNU make. Synthesis,
placement and routing, simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step
each one runs. `build/` holds every result and is never committed.

## Layout of the repository

| Folders | Contents |
|---|---|
| rtl/, eco/ | SystemVerilog, one module per file; revision 1's RTL and bench patches, change table and trial table |
| tb/, tests/ | testbenches of tile and top, the reference model and pending list; scan shift and four-state reset benches |
| constraints/, flow/ | SDC by level and mode; floorplan, power grid, placement, clock tree, routing, ECO, finish and view scripts per level, each build's settings (flow/grades/), the hand-off, DRC-draw and report rules |
| tools/ | tool settings, synthesis script, hooks, versions |
| signoff/, designs/ | sign-off configurations, locked limits, pending list; design descriptions for the sign-off command |
| scripts/, runs/ | own checks and generators; run table, records and report excerpts |
| doc/ | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [release notes](doc/release_notes.rst), [builds](doc/builds.rst), estimate-loop pages |
