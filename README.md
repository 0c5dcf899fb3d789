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

![Routed block (run C02), 660 x 147 um: sixteen tiles in one row, the I/O band along the south edge, the hubs and the register bank in the north strip, and the vertical M7 supply pairs](doc/layout.png)

The picture is made by `make picture` (scripts/layout_picture.tcl) from the routed block of run C02.

## Status

**Release 1.0 is commit 9d777f0. It is not signed off at the top.**
Every figure below comes from run C02, one `make signoff` of that commit from a
clean checkout with an empty build folder (runs/clean_run.rst).

- mpic_tile: **SIGNOFF PASS**.
- mpic_top: **SIGNOFF OPEN**. Every check of the command passes except the
  static drop, which is open under a row of signoff/pending whose reason starts
  with `tool:` (the command lumps each tile's current at one node near the
  tile's centre). The project's own drop check stands in for it, and it
  **fails**: 1.099% of VDD and 1.144% on VSS at the band's port buffers, against
  1.0%.
- Own checks: scan shift through every chain, the four-state reset simulation,
  flat timing at SS and FF, the floorplan and pin-order checks, the SLVT share,
  the hand-off views and the block model against flat timing pass; the
  block's own drop check fails as above.

What is open, each in signoff/pending with its figure:

| Item | State |
|---|---|
| Top static drop, the command | open, `mpic_top:ir` with a `tool:` reason: 7.03% VDD, 6.75% VSS at the tiles' centre nodes (C02) |
| Top static drop, own check (`make top-ir`) | **fails**, `top-ir`: the tiles' crossings read 0.788% VDD and 0.649% VSS, but the band's port buffers 1.099% and 1.144%. The band's thin M1 and M2 rails are fed only from stacks at the channels and at each tile's middle, since stacks under the quarter pairs would stand on the stubs. Padding the buffers fixed the band and moved the peak to the strip's top row (T11, 1.360% VSS); pin gaps under the quarter pairs in the tile are the next step |
| Straight south stubs (review R7) | open, `south-stubs`: every M5 stub now runs on its pin's layer, but 3,677 of the 14,408 stubs step a track or two aside near the band's buffer rows; of three attempts (buffers fixed on their ports' x, the layers held, the stubs routed first) only the layers helped, and a buffer with its input pin under its port's track is the next |

Closed since run G07, the earlier whole sign-off of the top: the port-register skew
(58.7 ps to 6.9 ps against 47.05 ps), the hubs' spread placement, the 130 ps
gap between the flow's timing and the command's, the scan_en tree at
placement, the block models of the hand-off (468 ps off flat timing, now
within 1.4 ps). runs/top_closure.rst has the causes, fixes and figures.

| Item | State |
|---|---|
| RTL | frozen since commit 7e08b28 (RTL freeze, with the block outline); no RTL file has changed since |
| Function, both levels | the command's design, testbench, coverage and mutant checks pass (C02, and in CI) |
| mpic_tile | SIGNOFF PASS (C02; the tile is bit for bit the one of G05) |
| mpic_top | SIGNOFF OPEN (C02): 28 checks pass, the drop is open |
| Outline | locked: tile 34.992 x 131.76 um, block 660.096 x 147.15 um |

## Targets and results

Each target is the specification's. Figures are from run C02 unless named;
slack is the command's, with extracted wires, 5% OCV and the specified
uncertainty.

| Target | Specification | mpic_tile | mpic_top |
|---|---|---|---|
| clk_core | 1.0625 GHz (0.941 ns), setup met at SS | +34.4 ps | +43.8 ps |
| hold | met at every corner | +11.4 ps (FF) | +6.5 ps (FF) |
| modes | func and shift, both signed off | both pass | both pass |
| port-register skew, clk_core | at most 47.05 ps | 25.6 ps | 6.9 ps at SS, 9.4 ps at FF |
| clock slew | at most 60 ps | 53.0 ps | 25.0 ps |
| throughput | 400 symbols a cycle | 25 a tile | 400 (bench) |
| latency | D + 2 = 12 cycles at D = 10 | checked on every valid block | checked on every valid block |
| static drop | 2% of VDD, 1.0% a level | 0.990% VDD, 0.920% VSS | own check **1.099% VDD, 1.144% VSS (fails)**; the command 7.03% / 6.75% (tool row) |
| SLVT share | at most 25% of cells | 2.0% | 6.5% |
| tile starting utilization | 58% | 58.6% | |
| channels | at most 10 um, no rows | | 15 channels of 6.048 um |
| outline | about 4.5 to 1 | 34.992 x 131.76 um | 660.096 x 147.15 um, 4.486 to 1 |
| routing layers | tile M1 to M5, top M1 to M7 | M2 to M5 | M2 to M7 |
| cells | tile about 20,000; top about 10,000 (ceiling 20,000) | 15,423 synthesized, 20,163 routed | 12,629 synthesized, 24,600 routed (7,327 port buffers) |
| south-edge budgets (R6) | 330 ps in, 375 ps out | | all met flat; least hold at FF samples +17.0 ps, results +3.8 ps |
| flat timing, all sixteen tiles | setup and hold met | | SS setup +35.5 ps, hold +22.0 ps; FF setup +325.2 ps, hold +3.8 ps |
| scan | every chain shifts; no chain mixes clocks or ends on a synchronizer | 4 chains | 20 chains |
| reset | no control output unknown after each reset | pass | pass |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | pass | pass |
| power | (for the drop run) | 17.97 mW | 304.3 mW, 287.4 mW of it the sixteen tiles |

The estimate loop's worst paths, lane by lane and edge by edge, are in
[doc/estimate_loop.rst](doc/estimate_loop.rst), generated from C02's flat timing
by the generator of commit 56e32f7, which reads a loop that the hubs limit (the
generator of the release commit wrote the same tables without that reading). The
loop's least slack is 48.0 ps, in lane 0's hub; the tiles keep 72.1 ps.

## Hand-off

`make handoff` gathers the views of both levels from the final databases into
`build/handoff/mpic_tile/` and `build/handoff/mpic_top/`, each with a MANIFEST
of sizes and checksums:

| View | Tile | Block |
|---|---|---|
| GDS | mpic_tile.gds | mpic_top.gds, tiles merged |
| LEF abstract | mpic_tile.lef | mpic_top.lef, with the M7 supply straps as pins |
| Liberty | mpic_tile_ss.lib, _tt, _ff | mpic_top_ss.lib, _tt, _ff |
| gate netlist | mpic_tile.v | mpic_top.v |
| SPEF | mpic_tile_ss.spef, _tt, _ff | mpic_top_ss.spef, _tt, _ff |
| SDC | mpic_tile.func.ss.sdc and so on, a mode and corner each | mpic_top.func.ss.sdc and so on |
| pin order | | mpic_top.pin_order.csv |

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
`.ci/run` on a clean copy of commit 1da1d5f took 14.8 minutes on 15 cores with
nothing else running (20.2 minutes on the release commit 9d777f0, beside a
sign-off run).

`make signoff` rebuilds both levels from a clean checkout to GDS and views and
runs the whole sign-off: the tile's flow, then the tile's sign-off beside the
top's flow, then the top's sign-off beside the project's own checks (scan
shift through every chain, the four-state reset simulation, flat timing of the
block with all sixteen tiles, the floorplan, pin-order and SLVT checks), the
block's own drop check (`make top-ir`), the hand-off views with the block model
checked against flat timing, and the estimate-loop report. No part stops the
others; `build/signoff_summary.txt` lists each verdict, and the command ends
with an error unless every level is signed off and every own check passes.
`make signoff RUN_NAME=C02` names the run in the generated report. On 15 cores
it took 71 minutes (C02).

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
