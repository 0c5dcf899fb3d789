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

<img src="doc/layout_rev1.png" width="640" alt="Routed 1.0625 GHz block with register bank revision 1, run Y01">

*Revision 1's routed block from run Y01, 660 x 147 um, drawn by
`make revision1-picture` (scripts/layout_picture.tcl): sixteen tiles in a
row, the I/O band along the south edge, the hubs and the register bank in the
north strip, and the vertical M7 supply pairs.*

## Targets and results

The block column is revision 1's block, the product's delivered block, laid
out anew from revision 1's sources with the crossings' reset mend. Both
columns come from run C09 ([record](runs/clean_run.rst)), one `make signoff`
of commit c7ed0a9 from a clean checkout beside a copy of the locked limits
and testbench. Its layouts are bit for bit those of runs Y01 to Y17
([record](runs/crossing_reset.rst)), which laid out and signed off each level
on its own, and its figures equal theirs. Targets are the specification's. Slack is the command's, with extracted wires, 5% OCV
and the specified uncertainty.

| Target | Specification | Tile | Block |
|---|---|---|---|
| clk_core, setup at SS | 0.941 ns | +34.2 ps | +37.1 ps |
| hold | met at every corner | +11.4 ps (FF) | +8.2 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass |
| port-register skew, clk_core | 5% of the period, 47.05 ps | 25.6 ps | 12.4 ps; flat with the tiles 30.7 ps at SS, 20.3 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 21.8 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block |
| static drop | 2% of VDD, 1.0% a level | 0.991% VDD, 0.920% VSS | own check 0.799% VSS at worst (strip), 0.565% VDD and 0.641% VSS on the band, 0.788% and 0.521% at the tiles' crossings, at most 1.778% with a tile's own drop; the command 7.03% VDD, 6.75% VSS (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 5.6% |
| outline | about 4.5 to 1; tile starting utilization 58%; channels at most 10 um, no rows | 34.992 x 131.76 um, starting utilization 58.6% | 660.096 x 147.15 um, 4.486 to 1; 15 channels of 6.048 um |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed, 224 spares | 12,833 synthesized, 24,912 routed, 490 spares |
| south-edge budgets (review R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +12.4 ps, results +10.6 ps |
| flat timing, all sixteen tiles | setup and hold met | | SS setup +24.3 ps, hold +22.6 ps; FF setup +309.9 ps, hold +8.5 ps |
| estimate loop at SS (hand-off report) | worst paths of each lane, with slack and wire length | | least 30.5 ps, edge 7 of lane 3's hub; the tiles' edges 72.1 ps ([page](doc/estimate_loop.rst)) |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no marker in any of its 56 windows (16 draws); LVS pass | no marker in the windows drawn so far (section DRC windows of the builds page); LVS pass |
| power | (for the drop run) | 17.97 mW | 304.1 mW, 287.5 mW of it the sixteen tiles |
| spare cells | groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell | 16 groups, 18.25 um | 35 groups, 28.32 um in the strip |

## Builds

**No block is signed off at the top, and the low-power build misses both of
its power targets.** Each block's run is open on the command's static drop,
which lumps each tile's current at one node (a `tool:` row; the own drop check
stands in and passes), and every other check of the 1.0625 GHz, 1.125 GHz and
D = 6 blocks passes. The D = 6 derivative's tile is signed off. Revision 1's,
the 1.125 GHz, the low-power and the D = 6 blocks carry the crossings' reset
mend. Run C09 built every level of the four builds from one clean checkout
of commit c7ed0a9 and ran the command and the own checks on each. Release
1.2's block and the tiles are C08's, bit for bit, and every own check of the
four builds passes. Release 1.2's block keeps the crossings' fault that the
mend removes.
[Tartan-MPIC builds](doc/builds.rst) describes each build in full, with its
targets, and gives every figure of the open items.

| Build | Tile, block | Verdict | Period | D | Outline, tile and block (um) | Power, tile and block | Latency | Setup at SS, tile and block | Hold at FF, tile and block |
|---|---|---|---|---|---|---|---|---|---|
| 1.0625 GHz product | mpic_tile; mpic_top_rev1 (revision 1, delivered) and mpic_top (release 1.2) | tile SIGNOFF PASS, blocks SIGNOFF OPEN (drop; C09) | 0.941 ns | 10 | 34.992 x 131.76, 660.096 x 147.15 | 17.97 mW; revision 1 304.1 mW (1.2: 303.9 mW) | 12 cycles (bench) | +34.2 ps; revision 1 +37.1 ps (1.2: +45.3 ps) | +11.4 ps; revision 1 +8.2 ps (1.2: +6.9 ps) |
| 1.125 GHz grade | mpic_tile_1125, mpic_top_1125 | tile SIGNOFF PASS, block SIGNOFF OPEN (drop; C09) | 0.888 ns | 10 | as the product | 19.32 mW, 327.2 mW | 12 cycles (bench) | +58.1 ps, +72.9 ps | +9.5 ps, +6.4 ps |
| Low power | mpic_tile_lp, mpic_top_lp | both SIGNOFF OPEN (power goals; block also drop and levels; C09) | 0.941 ns | 10 | as the product | 17.06 mW against 16.53 mW, 289.5 mW against 279.6 mW | 12 cycles (bench) | +40.5 ps, +49.2 ps | +13.4 ps, +4.2 ps |
| D = 6 derivative | mpic_tile_d6, mpic_top_d6 | tile SIGNOFF PASS, block SIGNOFF OPEN (drop; C09) | 0.941 ns | 6 | 31.968 x 121.5, 611.712 x 136.89 | 15.50 mW, 265.1 mW | 8 cycles (bench) | +32.1 ps, +42.0 ps | +10.0 ps, +6.5 ps |

What is open, each item with its reason and figures in signoff/pending:

- The command's static drop on all five blocks (rows with a `tool:` reason),
  which lumps each tile's current at one node near its centre (7.03% VDD in
  the 1.0625 GHz blocks, 3.42% in the D = 6 block). The own drop check
  (`make top-ir`) stands in and passes on each.
- The power goals of the low-power tile (17.061 mW against 16.53 mW) and
  block (289.5 mW against 279.6 mW), and with them the block's levels check.
- South stubs that step a track aside (review R7), 3,607 of the 14,408 in
  revision 1's block (3,649 in 1.2's).
- Release 1.2's block, built from the frozen sources, keeps the crossings'
  fault (design review rows Y1 and Y2). It stays buildable for the record, and
  revision 1's block replaces it in the chip.
- DRC coverage of the blocks: a sign-off run checks a draw of 10 um windows,
  and the draws recorded in runs/drc_draws.csv cover revision 1's block at 750
  of its 1,005 windows (74.6%, 13 draws), the 1.125 GHz block at 300, the
  low-power block and 1.2's block at 201 and the D = 6 block at 174 of 868.
  Every tile is covered in full. No draw has found a marker.

## Building and testing

The test command is `make ci`. It runs the sign-off command's function checks
(design, testbench, coverage and mutants) on both levels, on revision 1's
patched copy and on the D = 6 copies of tile and block, the unit bench of the
crossings in a reset on revision 1's sources and on the frozen ones (where it
must fail), the tile's flow through
placement with the equivalence check of its netlist, the early sign-off of both
levels, and the floorplan and SLVT checks on the placed tile. For the 1.125 GHz
grade it checks that the generated constraints are current and takes the
grade's tile through placement with its early sign-off. CI validates the nine
sign-off configurations. The low-power tile, which has the product tile's RTL and stage
scripts, and every block's layout are covered by `make signoff` alone.

`make signoff` rebuilds every build from a clean checkout to GDS and views,
runs the sign-off command and the own checks on each, and lists every verdict
in `build/signoff_summary.txt` (159 minutes on 15 cores in C09). It ends with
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
| rtl/, eco/ | SystemVerilog, one module per file; revision 1's and the crossings' reset mend's RTL and bench patches; the metal-only change table and trial table of releases 1.3 to 1.6 |
| tb/, tests/ | testbenches of tile and top, the reference model and pending list; scan shift, four-state reset and crossing reset benches |
| constraints/, flow/ | SDC by level and mode; floorplan, power grid, placement, clock tree, routing, ECO, finish and view scripts per level, each build's settings (flow/grades/), the hand-off, DRC-draw and report rules |
| tools/ | tool settings, synthesis script, hooks, versions |
| signoff/, designs/ | sign-off configurations, locked limits, pending list; design descriptions for the sign-off command |
| scripts/, runs/ | own checks and generators; run table, records and report excerpts |
| doc/ | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [release notes](doc/release_notes.rst), [builds](doc/builds.rst), estimate-loop pages |
