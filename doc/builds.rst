.. figures: C07
   Every figure is from run C07, one make signoff of release 1.5 (commit 7e3255f)
   from a clean checkout, unless it names another run. C07 rebuilt the 1.0625 GHz
   tile, release 1.2's block and revision 1 bit for bit as C05, and the 1.125 GHz
   grade as C06, so their figures are also those runs'.

==================
Tartan-MPIC builds
==================

Tartan-MPIC is laid out from one frozen RTL in several builds. A build is chosen
with make's GRADE, and its settings file in flow/grades/ gives the stages their
period, constraints, repair aims, tile outline, grid pitches and power settings.
Each settings file also names its build, and the estimate-loop page and the
hand-off MANIFEST print that name. Every build has its own sign-off
configurations in signoff/ and is built into folders of its own. The three
builds laid out so far share the locked outline (tile 34.992 x 131.76 um, block
660.096 x 147.15 um), the pins and the layers. The product's targets and
results are in the project's README (section Targets and results), and this
page gives those of the other builds and what only one build has.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 22 22

   * - Build
     - GRADE
     - Sign-off configurations
     - Sources
     - Hand-off folders
   * - 1.0625 GHz product
     - 1062, the default
     - mpic_tile, mpic_top (release 1.2's block), mpic_top_rev1 (revision 1)
     - tile and block from rtl/; revision 1 a change in metal alone on 1.2's
       routed block
     - build/handoff/mpic_tile/, mpic_top/ and mpic_top_rev1/
   * - 1.125 GHz grade
     - 1125
     - mpic_tile_1125, mpic_top_1125
     - tile from rtl/, block from revision 1's patched copy
     - build/handoff/mpic_tile_1125/ and mpic_top_1125/
   * - low-power build
     - lp
     - mpic_tile_lp, mpic_top_lp
     - tile from rtl/, block from revision 1's patched copy
     - build/handoff/mpic_tile_lp/ and mpic_top_lp/
   * - D = 6 derivative
     - none yet
     - mpic_tile_d6, mpic_top_d6 (locked limits so far)
     - not yet built
     - not yet built

The earlier releases still build bit for bit. The 1.0625 GHz tile, 1.2's block
and revision 1 come out as in C05, and the 1.125 GHz tile and block as in C06.
The release run checks all five final DEFs with ``make release-defs`` against
the full digests in runs/C05_final_defs.sha256 and runs/C06_final_defs.sha256
(the 1.125 GHz ones, prefixes b71943ed and 43339f69, were added in release 1.5).

Revision 1
==========

Revision 1 of the register bank came with release 1.3 as a change in metal
alone, made by a scripted stage on 1.2's routed block, with its own sign-off
configuration, signoff/mpic_top_rev1.toml (`Register bank revision 1 in metal
alone <../runs/revision1.rst>`_). The masks that change are VIA12 to M4.
``make revision1-final`` applies the change alone to the block that make built,
and ``make top-metal-trial`` runs the same stage on a small trial table on a
scratch copy, with the frozen check. Neither needs the sign-off. The 1.125 GHz
and the low-power blocks carry revision 1.

.. figure:: revision1_change.png
   :width: 100%
   :alt: Revision 1's change around the register bank

   Revision 1's change, 32 x 8 um around the register bank: the shapes that
   differ from release 1.2, M2 blue, M3 green, M4 red, vias black, over the
   outlines of the logic cells. ``make revision1-picture`` draws it with
   scripts/mask_diff.py from the GDS files of run C05.

Revision 1 gives 1.2's figures to the precision of the README's product table
(setup +45.3 ps, hold +6.9 ps, skew 7.2 ps, 303.9 mW, 5.9% SLVT, the drop as
1.2's), except for these. It has 12,686 synthesized cells from the patched RTL
(1.2: 12,629), 295,089 um of signal wire (294,825 um), flat setup at FF of
+300.1 ps (+298.5 ps) and 17 spares in use. The largest distance from a strip
logic cell to a whole unused group is 47.74 um, because three groups are no
longer whole, and the 30 um limit is the base's. Its changed cells have 26.8 ps
of hold at FF at worst (runs/excerpts/C05_rev1_timing.txt).

The 1.125 GHz grade
===================

The grade runs clk_core at 1.125 GHz (0.888 ns) and keeps every target of the
1.0625 GHz product but the period and the skew limit that follows from it. It
came with release 1.4 (`Speed grade 1.125 GHz <../runs/grade_1125.rst>`_).
``make GRADE=1125 ...`` builds the grade into its own folders. Its constraints
are generated from the 1.0625 GHz ones by scripts/grade_sdc.py, and CI checks
that the committed copies are current. Its configurations include the locked
limits and add the goal of a period of at most 0.888 ns, and its tile keeps the
frozen outline with its M5 supply straps every 3.024 um. We named the paths
behind the shortfall at 888 ps first. Raising the stages' repair aims to the
floors plus each level's measured loss then closed both levels, so the hub
cluster and SLVT in the loop's flops were not needed.

.. list-table::
   :header-rows: 1
   :widths: 20 28 22 30

   * - Target
     - 1.125 GHz grade
     - Tile
     - Block
   * - clk_core, setup at SS
     - 0.888 ns, at least +10 ps
     - +58.1 ps
     - +58.1 ps
   * - hold
     - met at every corner, at least +5 ps at FF
     - +9.5 ps (FF)
     - +6.9 ps (FF)
   * - modes
     - func and shift, both signed off
     - both pass
     - both pass
   * - port-register skew, clk_core
     - 5% of the period, 44.4 ps
     - 30.8 ps
     - 8.3 ps; flat with the tiles 29.8 ps at SS, 20.4 ps at FF
   * - clock slew
     - at most 60 ps
     - 53.4 ps
     - 26.9 ps
   * - throughput
     - 400 symbols a cycle
     - 25 a tile
     - 400 (bench)
   * - latency
     - D + 2 = 12 cycles at D = 10
     - checked on every valid block
     - checked on every valid block
   * - static drop
     - 2% of VDD, 1.0% a level
     - 0.848%
     - own check 0.866% VSS at worst (strip), 0.837% and 0.546% at the tiles'
       crossings, at most 1.684% with the tile's own; the command 5.95% VDD, 5.57% VSS
       (tool row)
   * - SLVT share
     - at most 25% of cells
     - 6.3%
     - 10.6%
   * - tile starting utilization
     - 58%
     - 58.7%
     -
   * - channels
     - at most 10 um, no rows
     -
     - 15 channels of 6.048 um
   * - outline
     - about 4.5 to 1
     - 34.992 x 131.76 um
     - 660.096 x 147.15 um
   * - routing layers
     - tile M1 to M5, top M1 to M7
     - M2 to M5
     - M2 to M7
   * - cells
     - tile about 20,000; top about 10,000 (ceiling 20,000)
     - 15,378 synthesized, 20,517 routed, 224 spares
     - 12,810 synthesized, 26,716 routed, 490 spares
   * - south-edge budgets (review R6)
     - 330 ps in, 375 ps out
     -
     - all met flat; least setup at SS +179.2 ps (valids), least hold at FF +13.2 ps
       (samples)
   * - flat timing, all sixteen tiles
     - setup and hold met, at least +10 ps setup and +3 ps hold
     -
     - SS setup +46.5 ps, hold +17.2 ps; FF setup +252.5 ps, hold +7.2 ps
   * - scan
     - every chain shifts; no chain mixes clocks or ends on a synchronizer
     - 4 chains
     - 20 chains
   * - reset
     - no control output unknown after each reset
     - pass
     - pass
   * - DRC, LVS
     - no class of error beyond a stock block's; LVS clean
     - pass on the 36 of 56 windows drawn
     - pass on the 201 of 1,005 windows drawn
   * - power
     - (for the drop run)
     - 19.32 mW
     - 328.3 mW, 309.2 mW of it the sixteen tiles
   * - spare cells
     - groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell
     - 16 groups, 19.39 um
     - 35 groups, 29.35 um in the strip

.. figure:: layout_1125.png
   :width: 100%
   :alt: The 1.125 GHz grade's routed block

   The 1.125 GHz grade's routed block, 660 x 147 um, laid out like the
   1.0625 GHz block. ``make GRADE=1125 picture`` draws it from the routed block
   of run H08, which C06 rebuilt bit for bit.

The low-power build
===================

The low-power build, new in release 1.5 (``make GRADE=lp``), lays out the
1.0625 GHz product again from the frozen sources for 8% less power at each
level, with every other requirement of the 1.0625 GHz product. Its settings are
flow/grades/lp.tcl, and signoff/mpic_tile_lp.toml and signoff/mpic_top_lp.toml
carry its power targets as goals. The block's goal also has a lower bound of
200 mW, which fails a run that counts the tiles at no power. The build uses the
1.0625 GHz constraints. Its tile has RVT scan flops, recovers power after the
last setup repair before routing, and prices power in placement and repair.
Its block clocks the tiles 20 ps later, which took out the hold buffers that
the tile's faster outputs had cost. The attempts are recorded in `Low-power
build at 1.0625 GHz <../runs/power_lp.rst>`_.

Both power targets are missed. The tile reaches 17.061 mW against 16.53 mW,
5.05% under C06's 17.968 mW where 8% was asked. Half the tile is its 4,262 scan
flops, whose clock gates stay enabled 99.7% of the workload, and seventeen
attempts are recorded. The block reaches 289.6 mW against 279.6 mW, 4.7% under
C06's 303.94 mW, with sixteen tiles at 17.061 mW and the top's own cells at
16.63 mW (C06: 16.45 mW). Its levels check is open because the tile's run is.
Every other check of both levels passes.

.. list-table::
   :header-rows: 1
   :widths: 20 28 22 30

   * - Target
     - Low-power build
     - Tile
     - Block
   * - clk_core, setup at SS
     - 0.941 ns
     - +40.5 ps
     - +46.7 ps
   * - hold
     - met at every corner
     - +13.4 ps (FF)
     - +7.1 ps (FF)
   * - modes
     - func and shift, both signed off
     - both pass
     - both pass
   * - port-register skew, clk_core
     - 5% of the period, 47.05 ps
     - 28.6 ps
     - 3.5 ps at SS, 4.4 ps at FF; flat with the tiles 37.9 ps at SS, 26.7 ps at FF
   * - clock slew
     - at most 60 ps
     - 54.8 ps
     - 29.3 ps
   * - throughput
     - 400 symbols a cycle
     - 25 a tile
     - 400 (bench)
   * - latency
     - D + 2 = 12 cycles at D = 10
     - checked on every valid block
     - checked on every valid block
   * - static drop
     - 2% of VDD, 1.0% a level
     - 0.779% VDD, 0.858% VSS
     - own check 0.568% VDD, 0.656% VSS (band), 0.748% and 0.495% at the tiles'
       crossings, at most 1.606% with the tile's own; the command 6.68% VDD, 6.41% VSS
       (tool row)
   * - SLVT share
     - at most 25% of cells
     - 2.0%
     - 9.1%
   * - tile starting utilization
     - 58%
     - 57.8%
     -
   * - channels
     - at most 10 um, no rows
     -
     - 15 channels of 6.048 um
   * - outline
     - about 4.5 to 1
     - 34.992 x 131.76 um
     - 660.096 x 147.15 um
   * - routing layers
     - tile M1 to M5, top M1 to M7
     - M2 to M5
     - M2 to M7
   * - cells
     - tile about 20,000; top about 10,000 (ceiling 20,000)
     - 15,423 synthesized, 19,006 routed, 224 spares
     - 12,903 synthesized, 24,509 routed (7,327 port buffers), 490 spares
   * - south-edge budgets (review R6)
     - 330 ps in, 375 ps out
     -
     - all met flat
   * - flat timing, all sixteen tiles
     - setup and hold met
     -
     - SS setup +33.1 ps, hold +13.4 ps; FF setup +307.1 ps, hold +8.9 ps
   * - scan
     - every chain shifts; no chain mixes clocks or ends on a synchronizer
     - 4 chains
     - 20 chains
   * - reset
     - no control output unknown after each reset
     - pass
     - pass
   * - DRC, LVS
     - no class of error beyond a stock block's; LVS clean
     - pass on all 56 windows, in 11 draws
     - pass on the 201 of 1,005 windows drawn
   * - power
     - tile at most 16.53 mW, block at most 279.6 mW
     - 17.06 mW (open)
     - 289.6 mW, 273.0 mW of it the sixteen tiles (open)
   * - spare cells
     - groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell
     - 16 groups, 18.63 um
     - 35 groups, 27.70 um in the strip

.. figure:: layout_lp.png
   :width: 100%
   :alt: The low-power block

   The low-power block, 660 x 147 um, with the same floorplan, grid and pins as
   the 1.0625 GHz block. ``make GRADE=lp picture`` draws it from the routed
   block of run J23, which C07 rebuilt bit for bit.

Power
-----

Power is the command's power check on the bench's workload at the typical
corner and 941 ps, glitches left out. C06 is the 1.0625 GHz tile and release
1.2's block (revision 1 reads the same), and C07 the low-power build. The
block's rows are its own cells, and its total counts each tile at its own run's
power. scripts/power_breakdown.py adds up the command's power/instances.tsv by
the flow step that placed each cell.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW
     - tile, C06
     - tile, C07 low power
     - block's own cells, C06
     - block's own cells, C07 low power
   * - internal
     - 11.249
     - 10.576
     - 8.924
     - 9.022
   * - switching
     - 6.701
     - 6.477
     - 7.506
     - 7.573
   * - leakage
     - 0.017
     - 0.007
     - 0.024
     - 0.032
   * - clock network
     - 3.670
     - 3.465
     - 2.925
     - 3.012
   * - sequential
     - 9.315
     - 8.719
     - 5.445
     - 5.485
   * - combinational
     - 4.982
     - 4.877
     - 8.084
     - 8.129
   * - registers and clock gates
     - 9.444
     - 8.848
     - 5.493
     - 5.535
   * - clock tree
     - 3.541
     - 3.335
     - 2.850
     - 2.935
   * - synthesized logic
     - 2.977
     - 2.989
     - 2.048
     - 2.003
   * - timing repair
     - 0.945
     - 1.110
     - 1.148
     - 1.309
   * - hold buffers
     - 0.503 (2,722 cells)
     - 0.198 (1,273)
     - 0.370 (1,507)
     - 0.235 (1,134)
   * - port buffers
     - 0.499
     - 0.519
     - 4.235
     - 4.338
   * - electrical repair
     - 0.058
     - 0.061
     - 0.308
     - 0.271
   * - total of the level
     - 17.968
     - 17.061
     - 16.454
     - 16.626
   * - block with sixteen tiles
     -
     -
     - 303.937
     - 289.601

The tile's saving comes from its scan flops in RVT (0.6 mW), fewer hold buffers
behind their slower clock-to-output, and power recovery and power pricing in
placement and repair. The flops themselves still draw half the tile. The
block's own cells read
0.17 mW more than C06's, because its timing repair grew with the tile's faster
outputs. Clocking the tiles 20 ps later took back most of the hold buffers that
those outputs had cost. The attempts, and the levers that cost more than they
saved, are in the run record.

The D = 6 derivative
====================

Release 1.6 adds a derivative of the 1.0625 GHz product with six delay stages
instead of ten (D = 6, which the specification allows), as mpic_tile_d6 and
mpic_top_d6. Its latency is D + 2 = 8 cycles instead of 12, and its smaller
tile gives a smaller block. It is not built yet, and its figures will come
from the next release run. Its locked limits (signoff/mpic_tile_d6.limits.toml
and signoff/mpic_top_d6.limits.toml) are the product's, with the product's die
areas as a ceiling, because the derivative's outline follows from its own first
synthesis at 58% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Tile
     - Block
   * - clk_core period
     - 0.941 ns
     - 0.941 ns
   * - delay depth D
     - 6
     - 6, in every tile
   * - latency
     - D + 2 = 8 cycles
     - D + 2 = 8 cycles
   * - outline
     - about 32.4 x 122.58 um
     - about 618.624 x 137.97 um, about 4.5 to 1
   * - die area
     - at most the product's tile, 4,611 um2
     - at most the product's block, 97,136 um2
   * - other limits
     - as the product's tile
     - as the product's block
   * - figures
     - not yet built
     - not yet built

Verification
============

The RTL is frozen since commit 7e08b28 (the RTL freeze, with the block
outline). No RTL file has changed since, and revision 1's RTL is a patch in
eco/ applied to a copy. The testbench is locked from release 1.4 on, so every
build is judged by the same tests. The command's design, testbench, coverage
and mutant checks pass on both levels and on revision 1, in C07 and in CI.

The project's own checks pass on all three builds: scan shift through every
chain, the four-state reset simulation, flat timing at SS and FF, the floorplan
and pin checks, the SLVT share, the port-register skew, the spare reports, the
proof of the routed tile netlist against the RTL, the own drop checks, the
hand-off models against flat timing, and revision 1's mask check. The
port-register skew check judges its inputs by content, and the proof of the
routed tile netlist joined the own checks in release 1.5.

The command's rtl check compares the synthesized tile with the RTL register by
register and leaves three of 13,114 compare points to 20,000 random cycles, so
it is not a full proof. They are u_sum.sum[10], [26] and [40] in the low-power
tile's C07 run, and [12], [26] and [51] in C06's tile. The project's own proof
covers them at the ports. It proves the tile's placed netlist (``make
tile-equivalence``, in CI) and its routed netlist (``make
tile-equivalence-final``, in the own checks of every build) equal to the RTL at
every output but scan_out, with scan_en held at 0 and registers not paired, and
u_sum.sum drives ps_sum directly.

DRC windows
===========

The command's DRC checks a draw of 10 um windows, 36 of the tile's 56 and 201
of a block's 1,005 in each run, so most of each block is in no sign-off run.
C07 added draws with other seeds (``make drc-draws``). The low-power tile's
draws covered all 56 windows in 11 draws (67 minutes). The low-power block's
hour gave one draw, seed 0, which is the same draw as its sign-off run's, so
201 of its 1,005 windows (20%) are checked. A block draw took 32 minutes
beside the run, and all windows would take about 80 draws. The draws start at
seed 0, which repeats the sign-off run's own draw, and starting at seed 1 would
have added new windows in the block's hour. No draw found a marker outside the
rules that stock blocks break too. The other builds had one draw each, in their
sign-off runs.

Estimate loop
=============

The estimate loop's worst paths, lane by lane and edge by edge, are on the
estimate-loop pages of `the 1.0625 GHz block <estimate_loop.rst>`_, `the
1.125 GHz block <estimate_loop_1125.rst>`_ and `the low-power block
<estimate_loop_lp.rst>`_. Each is generated from its build's flat timing by
``make estimate-loop-doc``, and all three come from run C07. At 1.0625 GHz the loop's least
slack is 51.5 ps, in lane 2's hub, and the tiles keep 72.1 ps. At 1.125 GHz it
is 46.5 ps, at edge 7 of lane 0's hub, and the tiles keep 81.8 ps. In the
low-power build the tiles bind, at 33.1 ps on edge 1 (local copies to slicers),
and the top keeps 50.4 ps.

Hand-off
========

``make handoff`` gathers the views of both levels from the final databases into
build/handoff/mpic_tile/, build/handoff/mpic_top/ (release 1.2's block) and
build/handoff/mpic_top_rev1/ (revision 1), each with a MANIFEST of sizes and
checksums. Revision 1's folder holds the block's views under the same names,
its spare list with the used spares marked, and mpic_top.masks.rpt, the masks
that differ from 1.2's. Its MANIFEST names the base, release 1.2 at commit
3167a8b.

``make GRADE=1125 handoff`` gathers the 1.125 GHz grade's views into
build/handoff/mpic_tile_1125/ and build/handoff/mpic_top_1125/ under the same
file names, and ``make signoff`` runs both. Their MANIFESTs name the grade, the
clk_core period of 888 ps and the block's register bank, revision 1. The
pin-order file is the same in both grades, and the grade's hand-off fails if it
is not. ``make GRADE=lp handoff`` gathers the low-power build's views into
build/handoff/mpic_tile_lp/ and build/handoff/mpic_top_lp/, with MANIFESTs that
name the build (the 1.0625 GHz low-power build), its clk_core period of 941 ps
and the block's register bank, revision 1. Its pin-order file is the same as
the other builds'. The Tartan-MPIC integration notes list how the builds'
views differ (sections The 1.125 GHz grade and The low-power build).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Tile
     - Block
   * - GDS
     - mpic_tile.gds
     - mpic_top.gds, tiles merged
   * - LEF abstract
     - mpic_tile.lef
     - mpic_top.lef, with the M7 supply straps as pins
   * - Liberty
     - mpic_tile_ss.lib, _tt, _ff
     - mpic_top_ss.lib, _tt, _ff
   * - Liberty, scan shift
     - mpic_tile_shift_ss.lib, _ff
     - mpic_top_shift_ss.lib, _ff
   * - gate netlist
     - mpic_tile.v
     - mpic_top.v
   * - SPEF
     - mpic_tile_ss.spef, _tt, _ff
     - mpic_top_ss.spef, _tt, _ff
   * - SDC
     - mpic_tile.func.ss.sdc and so on, a mode and corner each
     - mpic_top.func.ss.sdc and so on
   * - pin order
     -
     - mpic_top.pin_order.csv
   * - spare list
     - mpic_tile.spares.csv
     - mpic_top.spares.csv

The functional models meet flat timing within 1.2 ps on 46 arcs a corner, and
the shift models within 0.5 ps (tile, 28 arcs) and 2.4 ps (block, 36 arcs),
5 ps being allowed (C06, and revision 1's models alike). The 1.125 GHz grade's
models meet flat timing within 1.1 ps (functional) and 1.4 ps (shift). The
block's south pins are those of release 1.0 (constraints/mpic_top.south_pins.csv)
and its north pins those of release 1.1. The spare lists give every spare
cell's group, kind and place, and go out only after each level's spare report
passes. The integration notes tell how a change in metal alone uses them
(section Spare cells).

Release run
===========

``make signoff`` rebuilds every build from a clean checkout to GDS and views
and runs the whole sign-off (`Clean sign-off runs (C01 to C07)
<../runs/clean_run.rst>`_ records each release run). The 1.0625 GHz tile's flow comes first. Its
sign-off then runs beside the top's flow, revision 1's change on it, and the
1.125 GHz and low-power tiles' flows. 1.2's block's sign-off runs beside the
project's own checks (scan shift through every chain, the four-state reset
simulation, flat timing of the block with all sixteen tiles, the port-register
skew, the floorplan, pin-order and SLVT checks, the spare reports, the proof of
the routed tile netlist and the tile's places against release 1.1) and the
1.125 GHz and low-power blocks' flows, which are laid out one after the other.
Revision 1's sign-off runs beside its own checks and those of the 1.125 GHz
grade and the low-power build, and the 1.125 GHz and low-power tiles' and
blocks' sign-offs follow, one at a time, each block after its tile. The
low-power tile's and block's DRC draws (``make drc-draws``) start once each is
laid out and run beside the rest, each within its budget. Then come the own
drop checks of the four blocks, the hand-off views of every build with the
models checked against flat timing and revision 1's mask check, the
estimate-loop reports of every build, and the comparison of the five earlier
final DEFs with C05's and C06's. No part stops the others.
build/signoff_summary.txt lists each verdict, and make ends with an error
unless every level is signed off and every own check passes. ``make
signoff RUN_NAME=C07`` names the run in the generated reports. On 15 cores it
took 131 minutes (C07).

A trial of ``.ci/run`` on a clean copy of commit 7e3255f passed in 19.6 minutes
on 15 cores beside the release run C07 and its DRC draws, close to the 20
minutes that CI aims at. A trial of the commit before it took 16.5 minutes
beside a shorter load.

Open items
==========

Every item but DRC coverage stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Power of the low-power tile
     - Open, ``mpic_tile_lp:goals:power_mw``, 17.061 mW against 16.53 mW
       (section The low-power build).
   * - Power of the low-power block
     - Open, ``mpic_top_lp:goals:power_mw``, 289.6 mW against 279.6 mW
       (section The low-power build). Its levels check is open while the
       tile's run is.
   * - Static drop in the command, all four blocks
     - Open, ``mpic_top:ir``, ``mpic_top_rev1:ir``, ``mpic_top_1125:ir`` and
       ``mpic_top_lp:ir`` with a ``tool:`` reason, since the command lumps each
       tile's current at one node near the tile's centre. It reads 7.03% VDD
       and 6.75% VSS at the tiles' centre nodes in the 1.0625 GHz blocks,
       5.95% and 5.57% in the 1.125 GHz block, and 6.68% and 6.41% in the
       low-power block (C07). The own checks ``make top-ir``, ``make
       revision1-top-ir``, ``make GRADE=1125 top-ir`` and ``make GRADE=lp
       top-ir`` stand in and pass.
   * - DRC of the whole die
     - Most of each block is in no sign-off run (section DRC windows).
   * - Straight south stubs (review R7)
     - Open, ``south-stubs``. Every M5 stub runs on its pin's layer, but 3,649
       of the 14,408 stubs step a track or two aside near the band's buffer
       rows in the 1.0625 GHz block (1,374 M3 and 2,275 M5 stubs; 1.1 had
       3,610, 1.0 3,677), 3,660 in the 1.125 GHz block (1,449 M3, 2,211 M5)
       and 3,669 in the low-power block (1,397 M3, 2,272 M5). The floor of no
       M5 stub with a jog was never met, by 1.0 either (review row N8).
