# Tartan-MPIC

Tartan-MPIC is the four-lane multipath-interference canceller of a 1.6T PAM4
module DSP, built on ASAP7 in two speed grades, clk_core at 1.0625 GHz
(0.941 ns) and at 1.125 GHz (0.888 ns), and in a low-power layout of the
1.0625 GHz product. Each lane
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

The picture is made by `make picture` (scripts/layout_picture.tcl) from the routed block of run C04, which C05, C06 and C07 rebuilt bit for bit.

## Status

**Release 1.5 is commit 7e3255f. No block is signed off at the top, and the
low-power build misses both of its power targets.** Every figure below comes
from run C07, one `make signoff` of that commit from a clean checkout with an
empty build folder, placed beside a copy of the locked files (limits and
testbench) so that the command's lock check runs (runs/clean_run.rst).

Release 1.5 adds the low-power build (`make GRADE=lp`), a new layout of the
1.0625 GHz product from the frozen sources for 8% less power at each level,
with every other requirement of the 1.0625 GHz grade. The earlier builds stay
as they were: make builds the 1.0625 GHz tile, 1.2's block and revision 1 bit
for bit as C05, and the 1.125 GHz tile and block bit for bit as C06, and the
release run checked all five final DEFs (`make release-defs`).

- mpic_tile and mpic_tile_1125: **SIGNOFF PASS**.
- mpic_top (release 1.2's block), mpic_top_rev1 (revision 1) and mpic_top_1125:
  **SIGNOFF OPEN**, each with only the static drop open under a row of
  signoff/pending whose reason starts with `tool:` (the command lumps each
  tile's current at one node near the tile's centre). The project's own drop
  check stands in for it and passes on each.
- mpic_tile_lp, the low-power tile: **SIGNOFF OPEN** with only its power goal
  open: 17.061 mW against 16.53 mW, 5.05% under C06's 17.968 mW. Every other
  check passes.
- mpic_top_lp, the low-power block: **SIGNOFF OPEN** with its drop under a
  `tool:` row of the same cause, its power goal (289.6 mW against 279.6 mW,
  4.7% under C06's 303.94 mW) and its levels check, which is open because the
  tile's run is. Its own drop check passes: 0.748% of VDD at worst, at the
  tiles' crossings, and 1.606% composed with the tile's own 0.858%.
- The own checks of all three builds pass: scan shift through every chain,
  the four-state reset simulation, flat timing at SS and FF, the floorplan and
  pin checks, the SLVT share, the port-register skew, the spare reports, the
  proof of the routed tile netlist against the RTL, the own drop checks, the
  hand-off models against flat timing, and revision 1's mask check.

![Revision 1's change, 32 x 8 um around the register bank: the shapes that differ from release 1.2, M2 blue, M3 green, M4 red, vias black, over the outlines of the logic cells](doc/revision1_change.png)

The picture is made by scripts/mask_diff.py (`make revision1-picture`) from the GDS files of run C05.

![The 1.125 GHz grade's routed block (run C06), 660 x 147 um, laid out like the 1.0625 GHz block above](doc/layout_1125.png)

The grade's picture is made by `make GRADE=1125 picture` from the routed block of run H08, which C06 rebuilt bit for bit.

![The low-power block (run C07), 660 x 147 um, with the same floorplan, grid and pins as the 1.0625 GHz block](doc/layout_lp.png)

The low-power picture is made by `make GRADE=lp picture` from the routed block of run J23, which C07 rebuilt bit for bit.

What is open, each in signoff/pending with its figure:

| Item | State |
|---|---|
| Power of the low-power tile | open, `mpic_tile_lp:goals:power_mw`: 17.061 mW against 16.53 mW, 5.05% under C06 where 8% was asked. Half the tile is its 4,262 scan flops, whose clock gates stay enabled 99.7% of the workload; seventeen attempts are recorded (runs/power_lp.rst) |
| Power of the low-power block | open, `mpic_top_lp:goals:power_mw`: 289.6 mW against 279.6 mW, 4.7% under C06, sixteen tiles at 17.061 mW and the top's own cells at 16.63 mW (C06: 16.45 mW). Its levels check is open while the tile's run is |
| Static drop, the command, all four blocks | open, `mpic_top:ir`, `mpic_top_rev1:ir`, `mpic_top_1125:ir` and `mpic_top_lp:ir` with a `tool:` reason: 7.03% VDD, 6.75% VSS at the tiles' centre nodes in the 1.0625 GHz blocks, 5.95% and 5.57% in the 1.125 GHz block, 6.68% and 6.41% in the low-power block (C07); the own checks `make top-ir`, `make revision1-top-ir`, `make GRADE=1125 top-ir` and `make GRADE=lp top-ir` stand in and pass |
| DRC of the whole die | the command's DRC checks a draw of 10 um windows: 36 of the tile's 56 and 201 of a block's 1,005 in each run, so most of each block is in no sign-off run. C07 added draws with other seeds (`make drc-draws`): the low-power tile's covered all 56 windows in 11 draws (67 minutes), while the low-power block's hour gave one draw, seed 0, which is the same draw as its sign-off run's: 201 of its 1,005 windows (20%) are checked, a block draw took 32 minutes beside the run, and all windows would take about 80 draws. The draws start at seed 0, which repeats the sign-off run's own draw; starting at seed 1 would have added new windows in the block's hour. No draw found a marker outside the rules that stock blocks break too. The other builds had one draw each, in their sign-off runs |
| Straight south stubs (review R7) | open, `south-stubs`: every M5 stub runs on its pin's layer, but 3,649 of the 14,408 stubs step a track or two aside near the band's buffer rows in the 1.0625 GHz block (1,374 M3 and 2,275 M5 stubs; 1.1 had 3,610, 1.0 3,677), 3,660 in the 1.125 GHz block (1,449 M3, 2,211 M5) and 3,669 in the low-power block (1,397 M3, 2,272 M5). The floor of no M5 stub with a jog was never met, by 1.0 either (review row N8) |

Closed in release 1.5 (runs/power_lp.rst): the low-power build as a build of
its own, flow/grades/lp.tcl with signoff/mpic_tile_lp.toml and
signoff/mpic_top_lp.toml, each with its power target as a goal and the block
with a lower bound of 200 mW that fails a run counting the tiles at no power.
Its tile has RVT scan flops, recovers power after the last setup repair
before routing, and prices power in placement and repair; its block clocks
the tiles 20 ps later, which took out the hold buffers that the tile's faster
outputs had cost. Every settings file names its build, which the estimate-loop
page and the hand-off MANIFEST print. The 1.125 GHz final DEFs have full
digests (runs/C06_final_defs.sha256), the port-register skew check judges its
inputs by content, and the routed tile netlist is proved against the RTL in
the own checks.

Closed in release 1.4 (runs/grade_1125.rst): the 1.125 GHz grade. One settings
file per grade (flow/grades/) gives the stages their period, constraints,
repair aims, tile outline and grid pitches, and `make GRADE=1125 ...` builds
the grade into its own folders. The grade's constraints are generated from the
1.0625 GHz ones (scripts/grade_sdc.py), its configurations include the locked
limits and add the goal of a period of at most 0.888 ns, and its tile keeps the
frozen outline with its M5 supply straps every 3.024 um. The paths behind the
shortfall at 888 ps were named first; the stages' repair aims, raised to the
floors plus each level's measured loss, closed both levels, so the hub cluster
and SLVT in the loop's flops were not needed.

Closed in release 1.3 (runs/revision1.rst): the register bank's revision 1 as
a change in metal alone, made by a scripted stage on 1.2's routed block
(`make revision1-final`), with its own sign-off configuration,
signoff/mpic_top_rev1.toml. The masks that change are VIA12 to M4.

| Item | State |
|---|---|
| RTL | frozen since commit 7e08b28 (RTL freeze, with the block outline); no RTL file has changed since, and revision 1's RTL is a patch in eco/ applied to a copy |
| Testbench | locked from release 1.4 on; every build is judged by the same tests |
| Function, both levels and revision 1 | the command's design, testbench, coverage and mutant checks pass (C07, and in CI) |
| Equivalence | the command's rtl check compares the synthesized tile with the RTL register by register and leaves three of 13,114 compare points (u_sum.sum[10], [26] and [40] in the low-power tile's C07 run; [12], [26] and [51] in C06's tile) to 20,000 random cycles, so it is not a full proof. The project's own proof covers them at the ports: it proves the tile's placed netlist (`make tile-equivalence`, in CI) and its routed netlist (`make tile-equivalence-final`, in the own checks of every build) equal to the RTL at every output but scan_out, with scan_en held at 0 and registers not paired, and u_sum.sum drives ps_sum directly |
| mpic_tile, mpic_tile_1125 | SIGNOFF PASS (C07) |
| mpic_top, mpic_top_rev1, mpic_top_1125 | SIGNOFF OPEN (C07): every check but the drop passes |
| mpic_tile_lp | SIGNOFF OPEN (C07): every check but the power goal passes |
| mpic_top_lp | SIGNOFF OPEN (C07): every check but the drop, the power goal and the levels check (open with the tile) passes |
| Outline | locked: tile 34.992 x 131.76 um, block 660.096 x 147.15 um, in every build |

## Targets and results

Each target is the specification's; the 1.125 GHz grade keeps every one but the
period and the skew limit that follows from it, and the low-power build keeps
every one of the 1.0625 GHz grade. Figures are from run C07, which rebuilt the
1.0625 GHz grade bit for bit as C05 and the 1.125 GHz grade as C06, so their
figures are those runs'. Slack
is the command's, with extracted wires, 5% OCV and the specified uncertainty.
The 1.0625 GHz block column is release 1.2's block; revision 1 gives the same
figures to the precision shown (setup +45.3 ps, hold +6.9 ps, skew 7.2 ps,
303.9 mW, 5.9% SLVT, drop as 1.2's) except as the notes below the table say.
The 1.125 GHz and the low-power blocks carry revision 1.

| Target | Specification | tile, 1.0625 GHz | block, 1.0625 GHz | tile, 1.125 GHz | block, 1.125 GHz | tile, low power | block, low power |
|---|---|---|---|---|---| --- | --- |
| clk_core, setup at SS | 0.941 ns and 0.888 ns; at least +10 ps for the 1.125 GHz grade | +34.2 ps | +45.3 ps | +58.1 ps | +58.1 ps | +40.5 ps | +46.7 ps |
| hold | met at every corner; at least +5 ps at FF for the 1.125 GHz grade | +11.4 ps (FF) | +6.9 ps (FF) | +9.5 ps (FF) | +6.9 ps (FF) | +13.4 ps (FF) | +7.1 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass | both pass | both pass | both pass | both pass |
| port-register skew, clk_core | 5% of the period: 47.05 ps and 44.4 ps | 25.6 ps | 7.2 ps at SS, 4.6 ps at FF; flat with the tiles 28.4 ps at SS, 20.7 ps at FF | 30.8 ps | 8.3 ps; flat with the tiles 29.8 ps at SS, 20.4 ps at FF | 28.6 ps | 3.5 ps at SS, 4.4 ps at FF; flat with the tiles 37.9 ps at SS, 26.7 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 24.2 ps | 53.4 ps | 26.9 ps | 54.8 ps | 29.3 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) | 25 a tile | 400 (bench) | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block | the same bench | the same bench | the same bench | the same bench |
| static drop | 2% of VDD, 1.0% a level | 0.991% VDD, 0.920% VSS | own check 0.562% VDD, 0.634% VSS (band), 0.788% and 0.521% at the tiles' crossings, at most 1.778% with a tile's own drop; the command 7.03% VDD, 6.75% VSS (tool row) | 0.848% | own check 0.866% VSS at worst (strip), 0.837% and 0.546% at the tiles' crossings, at most 1.684% with the tile's own; the command 5.95% VDD, 5.57% VSS (tool row) | 0.779% VDD, 0.858% VSS | own check 0.568% VDD, 0.656% VSS (band), 0.748% and 0.495% at the tiles' crossings, at most 1.606% with the tile's own; the command 6.68% VDD, 6.41% VSS (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 5.9% | 6.3% | 10.6% | 2.0% | 9.1% |
| tile starting utilization | 58% | 58.6% | | 58.7% | | 57.8% |  |
| channels | at most 10 um, no rows | | 15 channels of 6.048 um | | 15 channels of 6.048 um |  | 15 channels of 6.048 um |
| outline | about 4.5 to 1 | 34.992 x 131.76 um | 660.096 x 147.15 um, 4.486 to 1 | 34.992 x 131.76 um | 660.096 x 147.15 um | 34.992 x 131.76 um | 660.096 x 147.15 um |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 | M2 to M5 | M2 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed, 224 spares | 12,629 synthesized, 23,946 routed (7,327 port buffers), 490 spares | 15,378 synthesized, 20,517 routed, 224 spares | 12,810 synthesized, 26,716 routed, 490 spares | 15,423 synthesized, 19,006 routed, 224 spares | 12,903 synthesized, 24,509 routed (7,327 port buffers), 490 spares |
| south-edge budgets (R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +13.1 ps, results +8.0 ps | | all met flat; least setup at SS +179.2 ps (valids), least hold at FF +13.2 ps (samples) |  | all met flat |
| flat timing, all sixteen tiles | setup and hold met; at least +10 ps setup and +3 ps hold for the 1.125 GHz grade | | SS setup +37.5 ps, hold +16.8 ps; FF setup +298.5 ps, hold +7.1 ps | | SS setup +46.5 ps, hold +17.2 ps; FF setup +252.5 ps, hold +7.2 ps |  | SS setup +33.1 ps, hold +13.4 ps; FF setup +307.1 ps, hold +8.9 ps |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains | 4 chains | 20 chains | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass | pass | pass | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | pass on the 36 of 56 windows drawn | pass on the 201 of 1,005 windows drawn | pass on the 36 of 56 windows drawn | pass on the 201 of 1,005 windows drawn | pass on all 56 windows, in 11 draws | pass on the 201 of 1,005 windows drawn |
| power | (for the drop run) | 17.97 mW | 303.9 mW, 287.5 mW of it the sixteen tiles | 19.32 mW | 328.3 mW, 309.2 mW of it the sixteen tiles | 17.06 mW against a target of 16.53 mW (open) | 289.6 mW, 273.0 mW of it the sixteen tiles, against a target of 279.6 mW (open) |
| spare cells | groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell | 16 groups, 18.25 um | 35 groups, 27.54 um in the strip | 16 groups, 19.39 um | 35 groups, 29.35 um in the strip | 16 groups, 18.63 um | 35 groups, 27.70 um in the strip |

### Power of the low-power build

Power is the command's power check on the bench's workload at the typical
corner and 941 ps, glitches left out; C06 is the 1.0625 GHz tile and release
1.2's block (revision 1 reads the same), C07 the low-power build. The block's
rows are its own cells; its total counts each tile at its own run's power.
scripts/power_breakdown.py adds up the command's power/instances.tsv by the
flow step that placed each cell.

| mW | tile, C06 | tile, C07 low power | block's own cells, C06 | block's own cells, C07 low power |
|---|---|---|---|---|
| internal | 11.249 | 10.576 | 8.924 | 9.022 |
| switching | 6.701 | 6.477 | 7.506 | 7.573 |
| leakage | 0.017 | 0.007 | 0.024 | 0.032 |
| clock network | 3.670 | 3.465 | 2.925 | 3.012 |
| sequential | 9.315 | 8.719 | 5.445 | 5.485 |
| combinational | 4.982 | 4.877 | 8.084 | 8.129 |
| registers and clock gates | 9.444 | 8.848 | 5.493 | 5.535 |
| clock tree | 3.541 | 3.335 | 2.850 | 2.935 |
| synthesized logic | 2.977 | 2.989 | 2.048 | 2.003 |
| timing repair | 0.945 | 1.110 | 1.148 | 1.309 |
| hold buffers | 0.503 (2,722 cells) | 0.198 (1,273) | 0.370 (1,507) | 0.235 (1,134) |
| port buffers | 0.499 | 0.519 | 4.235 | 4.338 |
| electrical repair | 0.058 | 0.061 | 0.308 | 0.271 |
| total of the level | 17.968 | 17.061 | 16.454 | 16.626 |
| block with sixteen tiles | | | 303.937 | 289.601 |

The tile's saving comes from its scan flops in RVT (0.6 mW), fewer hold
buffers behind their slower clock-to-output, and power recovery and power
pricing in placement and repair; the flops themselves still draw half the
tile, and their clock gates are enabled 99.7% of the workload. The block's own
cells read 0.17 mW more than C06's: its timing repair grew with the tile's
faster outputs, and clocking the tiles 20 ps later took back most of the hold
buffers that those outputs had cost. The attempts, and the levers that cost
more than they saved, are in runs/power_lp.rst.

Revision 1 differs in these figures: 12,686 synthesized cells from the
patched RTL (1.2: 12,629), 295,089 um of signal wire (294,825 um), flat setup
at FF +300.1 ps (+298.5 ps), 17 spares in use, and a largest distance of
47.74 um from a strip logic cell to a whole unused group, since three groups
are no longer whole (the 30 um limit is the base's). Its changed cells have
26.8 ps of hold at FF at worst (runs/excerpts/C05_rev1_timing.txt).

The estimate loop's worst paths, lane by lane and edge by edge, are in
[doc/estimate_loop.rst](doc/estimate_loop.rst) for the 1.0625 GHz block and
[doc/estimate_loop_1125.rst](doc/estimate_loop_1125.rst) for the 1.125 GHz
block, each generated from its build's flat timing by `make estimate-loop-doc`
in run C06, and in [doc/estimate_loop_lp.rst](doc/estimate_loop_lp.rst) for
the low-power block, from run C07. At 1.0625 GHz the loop's least slack is
51.5 ps, in lane 2's hub, and the tiles keep 72.1 ps; at 1.125 GHz it is
46.5 ps, at edge 7 of lane 0's hub, and the tiles keep 81.8 ps. In the
low-power build the tiles bind, at 33.1 ps on edge 1 (local copies to
slicers), and the top keeps 50.4 ps.

## Hand-off

`make handoff` gathers the views of both levels from the final databases into
`build/handoff/mpic_tile/`, `build/handoff/mpic_top/` (release 1.2's block) and
`build/handoff/mpic_top_rev1/` (revision 1), each with a MANIFEST of sizes and
checksums. Revision 1's folder holds the block's views under the same names,
its spare list with the used spares marked, and mpic_top.masks.rpt, the masks
that differ from 1.2's; its MANIFEST names the base, release 1.2 at commit
3167a8b.
`make GRADE=1125 handoff` gathers the 1.125 GHz grade's views into
`build/handoff/mpic_tile_1125/` and `build/handoff/mpic_top_1125/` under the
same file names, and `make signoff` runs both. Their MANIFESTs name the grade,
the clk_core period of 888 ps and the block's register bank, revision 1. The
pin-order file is the same in both grades, and the grade's hand-off fails if it
is not; the integration notes list how the grades' views differ.
`make GRADE=lp handoff` gathers the low-power build's views into
`build/handoff/mpic_tile_lp/` and `build/handoff/mpic_top_lp/`, with MANIFESTs
that name the build (the 1.0625 GHz low-power build), its clk_core period of
941 ps and the block's register bank, revision 1. Its pin-order file is the
same as the other builds'.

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
being allowed (C06; revision 1's models alike). The 1.125 GHz grade's models
meet flat timing within 1.1 ps (functional) and 1.4 ps (shift). The block's south pins are those of release 1.0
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
For the 1.125 GHz grade it checks that the generated constraints are current
and takes the grade's tile through placement with its early sign-off, and it
does the same for the low-power tile; CI validates all eight configurations.
The 1.125 GHz and low-power blocks are covered by `make signoff` alone.
A trial of `.ci/run` on a clean copy of commit 7e3255f passed in 19.6
minutes on 15 cores beside the release run C07 and its DRC draws, close to the
20 minutes that CI aims at; a trial of the commit before it took 16.5 minutes
beside a shorter load.

`make signoff` rebuilds every build from a clean checkout to GDS and views
and runs the whole sign-off. The 1.0625 GHz tile's flow comes first. Its
sign-off then runs beside the top's flow, revision 1's change on it, and the
1.125 GHz and low-power tiles' flows. 1.2's block's sign-off runs beside the
project's own checks (scan shift through every chain, the four-state reset
simulation, flat timing of the block with all sixteen tiles, the
port-register skew, the floorplan, pin-order and SLVT checks, the spare
reports, the proof of the routed tile netlist and the tile's places against
release 1.1) and the 1.125 GHz and low-power blocks' flows. Revision 1's
sign-off runs beside its own checks and those of the 1.125 GHz grade and the
low-power build, and the 1.125 GHz and low-power tiles' and blocks' sign-offs
follow, one at a time, each block after its tile. The low-power tile's and
block's DRC draws (`make drc-draws`) start once each is laid out and run
beside the rest, each within its budget. Then come the own drop checks of the
four blocks, the hand-off views of every build with the models checked
against flat timing and revision 1's mask check, the estimate-loop reports of
every build, and the comparison of the five earlier final DEFs with C05's and
C06's. No part stops the others; `build/signoff_summary.txt` lists each
verdict, and the command ends with an error unless every level is signed off
and every own check passes. `make signoff RUN_NAME=C07` names the run in the
generated reports. On 15 cores it took 131 minutes (C07, beside a CI
trial for its first 19.6 minutes).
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
| constraints/ | SDC by level and mode; the 1.125 GHz grade's files generated by scripts/grade_sdc.py; the low-power build uses the 1.0625 GHz files |
| flow/ | floorplan, power grid, placement, clock tree, routing, ECO, finish and view scripts per level; each build's settings (flow/grades/); the hand-off, DRC-draw and report rules |
| tools/ | tool settings, synthesis script, hooks, versions |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| scripts/ | own checks and generators |
| doc/ | specification, interface, review, integration notes, estimate-loop report, release notes |
| runs/ | run table, records and report excerpts |
