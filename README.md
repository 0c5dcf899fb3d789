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

The picture is made by `make picture` (scripts/layout_picture.tcl) from the routed block of run C04, which C05 rebuilt bit for bit.

## Status

**Release 1.3 is commit 43c819b. Neither block is signed off at the top.**
Every figure below comes from run C05, one `make signoff` of that commit from a
clean checkout with an empty build folder, placed beside a copy of the locked
limits so that the command's lock check runs (runs/clean_run.rst).

Release 1.3 is register bank revision 1 (STATUS bit 4 ERROR and the REVISION
register at 0x14), made in metal alone on release 1.2's routed block from 17 of
its spare cells. make still builds 1.2's block bit for bit, so the release
holds both blocks, and the hand-off gives each its own folder.

- mpic_tile: **SIGNOFF PASS**.
- mpic_top, release 1.2's block: **SIGNOFF OPEN**. Every check of the command
  passes except the static drop, which is open under a row of signoff/pending
  whose reason starts with `tool:` (the command lumps each tile's current at
  one node near the tile's centre). The project's own drop check stands in for
  it and passes: 0.562% of VDD and 0.634% on VSS at worst, on the I/O band, and
  0.788% and 0.521% at the tiles' crossings, against 1.0%.
- mpic_top_rev1, revision 1: **SIGNOFF OPEN**, with only the drop open under a
  `tool:` row of the same cause and the same figures; its own drop check passes
  with 1.2's figures. Its frozen check against 1.2's routed block passes with
  M5, M6 and M7 held: no cell added, removed, resized or moved, 43 nets
  rerouted. Equivalence and the RTL proof compare it with the patched RTL.
- Own checks on revision 1: scan shift through every chain (chain 19 one flop
  and one inversion longer), the four-state reset simulation of the patched
  RTL, flat timing at SS and FF, the floorplan and pin checks, the SLVT share,
  the spare report (which excuses exactly the 17 spares of the change table),
  the own drop check, the mask check (only V1, M2, V2, M3, V3 and M4 change)
  and the hand-off models against flat timing pass, as do 1.2's own checks.

![Revision 1's change, 32 x 8 um around the register bank: the shapes that differ from release 1.2, M2 blue, M3 green, M4 red, vias black, over the outlines of the logic cells](doc/revision1_change.png)

The picture is made by scripts/mask_diff.py (`make revision1-picture`) from the GDS files of run C05.

What is open, each in signoff/pending with its figure:

| Item | State |
|---|---|
| Static drop, the command, both blocks | open, `mpic_top:ir` and `mpic_top_rev1:ir` with a `tool:` reason: 7.03% VDD, 6.75% VSS at the tiles' centre nodes (C05; unchanged with the command's version 1.6d); the own checks `make top-ir` and `make revision1-top-ir` stand in and pass |
| Straight south stubs (review R7) | open, `south-stubs`: every M5 stub runs on its pin's layer, but 3,649 of the 14,408 stubs step a track or two aside near the band's buffer rows (1,374 M3 and 2,275 M5 stubs; 1.1 had 3,610, 1.0 3,677). The floor of no M5 stub with a jog was never met, by 1.0 either (review row N8) |

Closed in release 1.3 (runs/revision1.rst): the register bank's revision 1 as
a change in metal alone. The patches in eco/ give the RTL, testbench and model
of revision 1 (`make revision1-source` applies them to a copy; rtl/ and tb/
are unchanged), and eco/revision1.csv the connections that a scripted stage
makes on 1.2's routed block (`make revision1-final`). Touched nets keep their
wires, cut back only where a pin leaves them, and only the new branches are
routed, on M2 to M4, with every other wire held; revision 1 has its own
sign-off configuration, signoff/mpic_top_rev1.toml, with a [frozen] table and
goals. The masks that change are VIA12 to M4; M1 and everything from V4 up
stay as in 1.2.

| Item | State |
|---|---|
| RTL | frozen since commit 7e08b28 (RTL freeze, with the block outline); no RTL file has changed since, and revision 1's RTL is a patch in eco/ applied to a copy |
| Function, both levels and revision 1 | the command's design, testbench, coverage and mutant checks pass (C05, and in CI) |
| mpic_tile | SIGNOFF PASS (C05; every cell but the spares and fill where G05 placed it) |
| mpic_top | SIGNOFF OPEN (C05): 29 checks pass, the drop is open |
| mpic_top_rev1 | SIGNOFF OPEN (C05): every check but the drop passes, frozen and goals among them |
| Outline | locked: tile 34.992 x 131.76 um, block 660.096 x 147.15 um |

## Targets and results

Each target is the specification's. Figures are from run C05 unless named;
slack is the command's, with extracted wires, 5% OCV and the specified
uncertainty. The mpic_top column is release 1.2's block; revision 1 gives the
same figures to the precision shown (setup +45.3 ps, hold +6.9 ps, skew 7.2 ps,
303.9 mW, 5.9% SLVT, drop as 1.2's) except as the notes below the table say.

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

Revision 1 differs in these figures: 12,686 synthesized cells from the
patched RTL (1.2: 12,629), 295,089 um of signal wire (294,825 um), flat setup
at FF +300.1 ps (+298.5 ps), 17 spares in use, and a largest distance of
47.74 um from a strip logic cell to a whole unused group, since three groups
are no longer whole (the 30 um limit is the base's). Its changed cells have
26.8 ps of hold at FF at worst (runs/excerpts/C05_rev1_timing.txt).

The estimate loop's worst paths, lane by lane and edge by edge, are in
[doc/estimate_loop.rst](doc/estimate_loop.rst), generated from C05's flat timing
by `make estimate-loop-doc` in that run (the same block as C04's). The loop's least slack is 51.5 ps, in
lane 2's hub; the tiles keep 72.1 ps.

## Hand-off

`make handoff` gathers the views of both levels from the final databases into
`build/handoff/mpic_tile/`, `build/handoff/mpic_top/` (release 1.2's block) and
`build/handoff/mpic_top_rev1/` (revision 1), each with a MANIFEST of sizes and
checksums. Revision 1's folder holds the block's views under the same names,
its spare list with the used spares marked, and mpic_top.masks.rpt, the masks
that differ from 1.2's; its MANIFEST names the base, release 1.2 at commit
3167a8b.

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
being allowed (C05; revision 1's models alike). The block's south pins are those of release 1.0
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

It runs the sign-off command's function checks on both levels and on
revision 1's patched copy (design, testbench, coverage and mutants), the tile's
flow through placement with the equivalence check of its netlist, the early
sign-off of both levels, and the floorplan and SLVT checks on the placed tile.
A trial of `.ci/run` on a clean copy of commit 43c819b passed in 14.2 minutes
on 15 cores beside the release run C05.

`make signoff` rebuilds both levels from a clean checkout to GDS and views and
runs the whole sign-off: the tile's flow, then the tile's sign-off beside the
top's flow and revision 1's change on it, then 1.2's block's sign-off beside
the project's own checks (scan shift through every chain, the four-state reset
simulation, flat timing of the block with all sixteen tiles, the floorplan,
pin-order and SLVT checks, the spare reports and the tile's places against
release 1.1), then revision 1's sign-off beside its own checks, the own drop
checks of both blocks (`make top-ir`, `make revision1-top-ir`), the hand-off
views with the functional and shift models checked against flat timing and
revision 1's mask check, and the estimate-loop report. No part stops the
others; `build/signoff_summary.txt` lists each verdict, and the command ends
with an error unless every level is signed off and every own check passes.
`make signoff RUN_NAME=C05` names the run in the generated report. On 15 cores
it took 67 minutes (C05, beside CI trials for its first 28 minutes).
`make revision1-final` applies the change alone to the block that make built,
and `make top-metal-trial` runs the same stage on a small trial table on a
scratch copy, with the frozen check; neither needs the sign-off.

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
| eco/ | revision 1: the RTL and bench patches, the change table, and the trial table |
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
