.. figures: C08, C09, Y01 to Y17
   Every figure is from run C08, one make signoff of release 1.6 (commit 4a7473b)
   from a clean checkout, unless it names another run. The blocks with the
   crossings' reset mend (revision 1, 1.125 GHz, low power, D = 6) take their
   figures from runs Y01 to Y17 at commits 4f11396 to bcc3569, each named where
   it is given, and run C09, one make signoff of commit c7ed0a9 from a clean
   checkout, rebuilt every level bit for bit with the same figures.

==================
Tartan-MPIC builds
==================

Tartan-MPIC is laid out from one frozen RTL in several builds. A build is chosen
with make's GRADE, and its settings file in flow/grades/ gives the stages their
period, constraints, repair aims, tile outline, grid pitches and power settings.
Each settings file also names its build, and the estimate-loop page and the
hand-off MANIFEST print that name. Every build has its own sign-off
configurations in signoff/ and is built into folders of its own. The product,
the 1.125 GHz grade and the low-power build share the locked outline (tile
34.992 x 131.76 um, block 660.096 x 147.15 um), the pins and the layers; the
D = 6 derivative has an outline and pin positions of its own. The product's targets and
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
     - tile and 1.2's block from rtl/; revision 1's block from revision 1's
       patched copy, with the crossings' reset mend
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
     - d6
     - mpic_tile_d6, mpic_top_d6
     - tile from a copy of rtl/ with designs/delay_depth_6.patch, block from a
       copy with revision 1's patches and that patch
     - build/handoff/mpic_tile_d6/ and mpic_top_d6/

The tiles and release 1.2's block still build bit for bit as in the earlier
release runs: the 1.0625 GHz tile and 1.2's block as in C05, the 1.125 GHz
tile as in C06 and the low-power tile as in C07, and ``make release-defs``
checks their final DEFs against the full digests in runs/C05_final_defs.sha256,
runs/C06_final_defs.sha256 and runs/C07_final_defs.sha256. Revision 1's, the
1.125 GHz, the low-power and the D = 6 blocks are new layouts, since they carry
the crossings' reset mend, so the other lines of those records name layouts
that make no longer builds.

Revision 1
==========

Revision 1 of the register bank adds STATUS.ERROR and the REVISION register.
It came with release 1.3 as a change in metal alone on 1.2's routed block
(`Register bank revision 1 in metal alone <../runs/revision1.rst>`_), and that
change shipped up to release 1.6. Revision 1's block is now laid out from its
sources, rtl/ with revision 1's patches and the crossings' reset mend
(`Crossings that no reset disturbs <../runs/crossing_reset.rst>`_), by the
block's own stage scripts and settings, into build/mpic_top_rev1/. ``make
revision1-layout`` builds it, and its configuration, signoff/mpic_top_rev1.toml,
holds its pins, pin order and outline to release 1.2's block with the frozen
check, so the block keeps 1.2's slot in the chip. The 1.125 GHz, low-power and
D = 6 blocks are built from the same sources.

The metal-only stage (flow/top/metal_eco.tcl, flow/top/eco_wires.py, the change
table eco/revision1.csv and the trial table eco/metal_trial.csv, with their
rules in flow/eco.mk and checks in flow/revision1_checks.mk) stays in the tree
but is no longer part of the build or of CI. It runs at release 1.6's commit,
4a7473b. The picture of that change shows the 32 x 8 um around the register
bank where 1.2's masks VIA12 to M4 changed.

.. figure:: revision1_change.png
   :width: 100%
   :alt: Revision 1's change in metal around the register bank

   Revision 1's change in metal of releases 1.3 to 1.6, 32 x 8 um around the
   register bank: the shapes that differ from release 1.2, M2 blue, M3 green,
   M4 red, vias black, over the outlines of the logic cells, drawn by
   scripts/mask_diff.py from the GDS files of run C05 at that commit.

Revision 1's block has 12,833 synthesized cells (1.2: 12,629), +37.1 ps of
setup at SS and +8.2 ps of hold at FF (1.2: +45.3 and +6.9 ps), 304.1 mW
(303.9 mW) and 298,005 um of signal wire (294,825 um), with 1.2's outline,
grid, feed points and tiles (run Y03). The flow's final report puts its worst
setup paths from lane 2's leak register through the leak shift into the
estimates (+24.3 ps in the flow's own timing). Flat
timing with the sixteen tiles reads +24.3 ps of setup and +22.6 ps of hold
at SS and +8.5 ps of hold at FF, the port-register skew 30.7 ps at SS and
20.3 ps at FF, and the strip's logic lies within 28.32 um of a whole spare
group (run Y01). The README's product table gives its other figures.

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
cluster and SLVT in the loop's flops were not needed. The block column below
is the block with the crossings' reset mend (runs Y13 and Y16), and the tile
column C06's tile, which Y05 rebuilt and signed off bit for bit.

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
     - +72.9 ps
   * - hold
     - met at every corner, at least +5 ps at FF
     - +9.5 ps (FF)
     - +6.4 ps (FF)
   * - modes
     - func and shift, both signed off
     - both pass
     - both pass
   * - port-register skew, clk_core
     - 5% of the period, 44.4 ps
     - 30.8 ps
     - 7.3 ps; flat with the tiles 33.1 ps at SS, 22.3 ps at FF
   * - clock slew
     - at most 60 ps
     - 53.4 ps
     - 24.4 ps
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
     - own check 0.837% VDD at worst (the tiles' crossings), 0.664% in the strip,
       0.655% on the band, at most 1.684% with the tile's own; the command 5.95%
       VDD, 5.57% VSS (tool row)
   * - SLVT share
     - at most 25% of cells
     - 6.3%
     - 9.9%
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
     - 12,615 synthesized, 25,992 placed, 490 spares
   * - south-edge budgets (review R6)
     - 330 ps in, 375 ps out
     -
     - all met flat; least setup at SS +135.6 ps (valids), least hold at FF +13.6
       ps (samples)
   * - flat timing, all sixteen tiles
     - setup and hold met, at least +10 ps setup and +3 ps hold
     -
     - SS setup +65.2 ps, hold +20.0 ps; FF setup +298.1 ps, hold +6.8 ps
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
     - pass on the 201 of 1,005 windows drawn (run Y16)
   * - power
     - (for the drop run)
     - 19.32 mW
     - 327.2 mW, 309.2 mW of it the sixteen tiles
   * - spare cells
     - groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell
     - 16 groups, 19.39 um
     - 35 groups, 28.81 um in the strip

.. figure:: layout_1125.png
   :width: 100%
   :alt: The 1.125 GHz grade's routed block

   The 1.125 GHz grade's routed block, 660 x 147 um, laid out like the
   1.0625 GHz block. ``make GRADE=1125 picture`` draws it from the routed block
   with the crossings' reset mend, run Y13.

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
attempts are recorded. The block with the crossings' reset mend reaches
289.5 mW against 279.6 mW (run Y17; C07's block 289.6 mW), 4.8% under C06's
303.94 mW, with sixteen tiles at 17.061 mW and the top's own cells at 16.48 mW
(C06: 16.45 mW). Its levels check is open because the tile's run is. Every
other check of both levels passes. The block column below is Y13's and Y17's,
and the tile column C07's tile, which Y08 rebuilt and signed off bit for bit.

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
     - +49.2 ps
   * - hold
     - met at every corner
     - +13.4 ps (FF)
     - +4.2 ps (FF)
   * - modes
     - func and shift, both signed off
     - both pass
     - both pass
   * - port-register skew, clk_core
     - 5% of the period, 47.05 ps
     - 28.6 ps
     - 8.7 ps; flat with the tiles 36.3 ps at SS, 28.1 ps at FF
   * - clock slew
     - at most 60 ps
     - 54.8 ps
     - 23.1 ps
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
     - own check 0.748% VDD at worst (the tiles' crossings), 0.650% VSS on the
       band and in the strip, at most 1.606% with the tile's own; the command
       6.68% VDD, 6.41% VSS (tool row)
   * - SLVT share
     - at most 25% of cells
     - 2.0%
     - 6.2%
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
     - 12,546 synthesized, 24,145 placed, 490 spares
   * - south-edge budgets (review R6)
     - 330 ps in, 375 ps out
     -
     - all met flat; least hold at FF +5.2 ps (samples)
   * - flat timing, all sixteen tiles
     - setup and hold met
     -
     - SS setup +33.1 ps, hold +22.8 ps; FF setup +325.8 ps, hold +5.2 ps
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
     - pass on the 201 of 1,005 windows drawn (run Y17)
   * - power
     - tile at most 16.53 mW, block at most 279.6 mW
     - 17.06 mW (open)
     - 289.5 mW, 273.0 mW of it the sixteen tiles (open)
   * - spare cells
     - groups of 14 within 20 um (tile) and 30 um (strip) of every logic cell
     - 16 groups, 18.63 um
     - 35 groups, 27.84 um in the strip

.. figure:: layout_lp.png
   :width: 100%
   :alt: The low-power block

   The low-power block, 660 x 147 um, with the same floorplan, grid and pins as
   the 1.0625 GHz block. ``make GRADE=lp picture`` draws it from the routed
   block with the crossings' reset mend, run Y13.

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
mpic_top_d6 (``make GRADE=d6``). Its latency is D + 2 = 8 cycles instead of 12,
its tile holds 1,004 fewer scan flops, and the smaller tile gives a smaller
block in an outline of its own. make applies designs/delay_depth_6.patch, which
sets DELAY_DEPTH to 6 in the RTL package, to a copy of the sources (``make
GRADE=d6 sources``); the block's copy takes revision 1's patches first. No file
in rtl/ or tb/ changes, and the locked testbenches read D from the package, so
they check the derivative's latency and correction alignment exactly. Its locked
limits are the product's, with the product's die areas as a ceiling. The
outline is computed from the derivative's own synthesis by the specification's
rule (its section The D = 6 derivative): 74 grid steps come nearest 4.5 to 1,
one step fewer than the plan's estimate of 75, because the measured cell area
(2,176 um2 to place) is 51 um2 under the estimate. Both die areas are goals of
the derivative's configurations. The block column below is the block with the
crossings' reset mend (runs Y11, Y14 and Y15), and the tile column K11's tile,
which C08 and Y14 rebuilt bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Specification
     - Tile (mpic_tile_d6)
     - Block (mpic_top_d6)
   * - verdict
     - SIGNOFF PASS, or the block OPEN on the drop alone
     - SIGNOFF PASS
     - SIGNOFF OPEN, the drop alone (``tool:`` row)
   * - clk_core, setup at SS
     - 0.941 ns, at least +10 ps
     - +32.1 ps
     - +42.0 ps; flat +22.7 ps
   * - hold at FF
     - at least +5 ps, flat +3 ps
     - +10.0 ps
     - +6.5 ps; flat +7.8 ps
   * - latency
     - D + 2 = 8 cycles
     - checked on every valid block
     - checked on every valid block
   * - outline
     - from the synthesis, under the product's areas
     - 31.968 x 121.5 um, 3,884.1 um2, starting utilization 58.8%
     - 611.712 x 136.89 um, 83,737 um2, 4.469 to 1; 15 channels of 6.048 um
   * - port-register skew
     - at most 47.05 ps
     - 35.3 ps
     - 8.4 ps; flat with the tiles 40.6 ps at SS, 24.3 ps at FF
   * - clock slew
     - at most 60 ps
     - 54.9 ps
     - 22.4 ps
   * - static drop
     - 1.0% a level, 2% composed
     - 0.958% VDD, 0.909% VSS
     - own check 0.647% at worst, at most 1.460% composed; the command 3.42% VDD
       (tool row)
   * - SLVT share
     - at most 25%
     - 2.4%
     - 7.9%
   * - cells
     - as D = 6 gives
     - 13,337 synthesized (3,258 flops), 17,547 placed
     - 12,395 synthesized, 26,518 placed
   * - power
     - (reported)
     - 15.50 mW
     - 265.1 mW, 247.9 mW of it the sixteen tiles
   * - scan, spares
     - 4 and 20 chains; 16 and 35 groups
     - 4 chains, 16 groups
     - 20 chains, 35 groups
   * - DRC, LVS
     - no class beyond a stock block's; LVS clean
     - no marker, all 52 windows checked (section DRC windows)
     - no marker; 174 of 868 windows in its sign-off run's draw (section DRC
       windows)

The tile took eleven layouts (runs/d6.rst, runs K01 to K13). The narrower tile
changed the grid: its M5 pairs stand every 3.888 um (nine grid steps, eight
pairs) so that the edges keep the product's 2.2 and 2.4 um of rails, and the
top's M6 pairs stand every 5.4 um on whole pitches, so that a crossing lies on
the row where the clock-tree builder lines up its buffers. The tree is priced
on the M3 wires that the router gives its long leaves, which kept the routed
clock slew under 60 ps, and the repair before routing leaves no unbuffered wire
over 40 um, which keeps the scan_en nets' slew within 0.32 ns. The block clocks
its tiles 5 ps later than balance, where the low-power build takes 20 ps, so
that the FFE samples keep their hold into the tile pins (10 ps up to the
crossings' mend, run Y11). Every one of these is a setting of
flow/grades/d6.tcl, empty or as before in the other settings files.

Area and power beside the product (the command's figures; the product's from
C07, the derivative's from K11 and K12):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Product
     - D = 6
     - Change
   * - tile die area
     - 4,610.6 um2
     - 3,884.1 um2
     - -15.8%
   * - block die area
     - 97,133 um2
     - 83,737 um2
     - -13.8%
   * - tile power
     - 17.97 mW
     - 15.50 mW
     - -13.8%
   * - block power
     - 303.9 mW
     - 265.0 mW
     - -12.8%

By the command's split and by cell class (mW; scripts/power_breakdown.py adds
up the command's power/instances.tsv by the flow step that placed each cell).
The product's columns are C06's, which C08 rebuilt bit for bit. The
derivative's are runs K15 and K16, the command's power check on the layouts
that C08 signed off, rebuilt bit for bit (the tile's whole sign-off, and the
block's power and levels checks). The block's columns are its own cells, with
each tile counted at its own run's power.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW
     - product tile
     - D = 6 tile
     - product block
     - D = 6 block
   * - internal
     - 11.249
     - 9.076
     - 8.924
     - 9.351
   * - switching
     - 6.701
     - 6.412
     - 7.506
     - 7.655
   * - leakage
     - 0.017
     - 0.008
     - 0.024
     - 0.027
   * - clock network
     - 3.670
     - 3.986
     - 2.925
     - 3.049
   * - sequential
     - 9.315
     - 6.605
     - 5.445
     - 5.397
   * - combinational
     - 4.982
     - 4.905
     - 8.084
     - 8.587
   * - sixteen tiles
     - n/a
     - n/a
     - 287.483
     - 247.928
   * - total
     - 17.968
     - 15.495
     - 303.937
     - 264.961
   * - registers and clock gates
     - 9.444 (4,300 cells)
     - 6.721 (3,292)
     - 5.493 (3,686)
     - 5.446 (3,687)
   * - clock tree
     - 3.541 (285)
     - 3.869 (337)
     - 2.850 (347)
     - 2.974 (374)
   * - synthesized logic
     - 2.977 (11,103)
     - 2.895 (10,022)
     - 2.048 (8,273)
     - 2.008 (8,157)
   * - timing repair
     - 0.945 (828)
     - 1.149 (1,224)
     - 1.148 (2,175)
     - 1.057 (2,226)
   * - hold buffers
     - 0.503 (2,722)
     - 0.222 (1,390)
     - 0.370 (1,507)
     - 0.679 (2,548)
   * - port buffers
     - 0.499 (650)
     - 0.535 (650)
     - 4.235 (7,327)
     - 4.352 (7,327)
   * - electrical repair
     - 0.058 (85)
     - 0.104 (135)
     - 0.308 (365)
     - 0.517 (634)
   * - scan_en tree, spares, other
     - 0.000 (414)
     - 0.000 (497)
     - 0.001 (756)
     - 0.002 (815)

The tile saves 2.47 mW, more than all of it in its registers: 1,004 fewer
flops and four fewer clock gates take 2.72 mW, while its clock tree draws
0.33 mW more in 52 more cells (337 against 285), built under the derivative's
tree settings (above). The block's own cells draw 0.58 mW more than the
product's: 1,041 more hold buffers (0.31 mW) and 269 more cells of electrical
repair (0.21 mW). Where those come from in the block has not been traced.

Verification
============

The RTL is frozen since commit 7e08b28 (the RTL freeze, with the block
outline). No RTL file has changed since: revision 1's RTL and the crossings'
reset mend are patches in eco/ and the D = 6 derivative's a patch in designs/,
each applied to a copy. The testbench is locked from release 1.4 on, and the
tests that revision 1 and the mend add are patches too, so every build is
judged by the same tests. The command's design, testbench, coverage and mutant
checks pass on both levels, on revision 1 and on the D = 6 copies, in C08 and
in CI, and on the mended copies in runs Y03 to Y14. The unit bench of the
crossings in a reset (``make crossing-reset-sim``, in CI) passes on the mended
sources and fails on the frozen ones, as it must
(`Crossings that no reset disturbs <../runs/crossing_reset.rst>`_).

The project's own checks pass on all four builds in C08, and on the mended
blocks in runs Y01, Y04, Y07 and Y11: scan shift through
every chain, the four-state reset simulation, flat timing at SS and FF with all
sixteen tiles, the floorplan and pin checks, the SLVT share, the port-register
skew, the spare reports, the proof of the routed tile netlist against the RTL
(for the derivative, against the D = 6 copy), the own drop checks, the
hand-off models against flat timing, and, in C08, revision 1's mask check of
the change in metal. For the
derivative, the top's floorplan check also confirms that its south-pin file is
what scripts/south_pins.py writes from the block's pin order, and the hand-off
compares its pin order with the product's.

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

The command's DRC checks a draw of 10 um windows in each run, 36 of the tile's
56 (52 in the derivative's tile) and a fifth of a block's (201 of 1,005, 174 of
the derivative's 868), favouring windows with more wires, so most of each
block is in no sign-off run. ``make drc-draws`` runs the command's DRC alone
with further seeds, from seed 1, since each sign-off run's own draw is seed 0.
Every completed draw is a row of runs/drc_draws.csv (run name, seed, windows,
verdict, minutes, markers) under a digest of the layout it checked: the
block's final DEF and the block's and tile's GDS with their write dates zeroed,
which rebuild bit for bit. Draws of the same layout therefore add up from one
run and one machine to the next, and ``make drc-coverage-all`` judges each
level's coverage against the layout that is built: it fails on a marker, on an
unreadable row and on a table that holds only another layout's draws, and is
OPEN (exit 3) where windows remain unchecked. Each window's place in the grid
is read from the shapes of the window's cut, which the command keeps.

A block draw takes 26 to 47 minutes at three or four threads beside other
work, a tile draw 5 to 18. Each block draw adds fewer new windows than the
last, since the draws favour the same dense windows. The metal-only revision 1
of releases 1.3 to 1.6 had 969 of its 1,005 windows checked in 25 draws, the
last fifteen on seeds chosen by the windows their cuts would add, with no
marker; its rows stay in the table under that layout's digest (2c14372f...).
Revision 1's block laid out from its sources is another layout, and its draws
start again from its sign-off run's own (run Y03) and those of run Y10.

Coverage by level (runs/drc_draws.csv, against the layouts that are built now):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Level
     - Windows checked
     - Draws
   * - mpic_top_rev1 (revision 1, the delivered block)
     - 750 of 1,005 (74.6%)
     - 13 draws of Y01's layout, seeds 0 to 2 (run Y10), 3 to 9 and 40 to 42
       (run Z02)
   * - mpic_top_1125
     - 300 of 1,005
     - the sign-off run's own draw (Y16) and seed 1 (Z03)
   * - mpic_top_lp
     - 201 of 1,005
     - the sign-off run's own draw (Y17)
   * - mpic_top_d6
     - 174 of 868 (20.0%)
     - the sign-off run's own draw (Y15)
   * - mpic_top (release 1.2)
     - 201 of 1,005
     - C09's own draw
   * - mpic_tile_d6
     - 52 of 52, all
     - seeds 0 to 7 (run K11's layout, which Y14 rebuilt bit for bit)
   * - mpic_tile, mpic_tile_1125, mpic_tile_lp
     - 56 of 56, all
     - the sign-off run's own draw (Y02, Y05, Y08) and 10 to 15 more (Z03)

No draw found a marker outside the rules that stock blocks break too. C08's
own draws of the nine levels were entered in the release clone's table, and
were not carried into the committed table before that machine was replaced.
The low-power tile's 56 windows were checked in C07 (11 draws, no marker)
before the table existed. The draws of the blocks before the crossings' mend
(the metal-only revision 1's 969 windows and the D = 6 block's 521 of 868) stay
in the table under those layouts' digests and no longer count.

Estimate loop
=============

The estimate loop's worst paths, lane by lane and edge by edge, are on the
estimate-loop pages of `the 1.0625 GHz product <estimate_loop.rst>`_, `the
1.125 GHz block <estimate_loop_1125.rst>`_, `the low-power block
<estimate_loop_lp.rst>`_ and `the D = 6 derivative's block
<estimate_loop_d6.rst>`_, each from the flat timing at SS of the block that its
build delivers: revision 1's block (mpic_top_rev1) for the product, and the
grades' own blocks, all with the crossings' reset mend. ``make
estimate-loop-doc`` (``make GRADE=... estimate-loop-doc`` for the others) writes
a page from the report that the block's flat timing last left, and ``make
signoff`` writes all four. Release 1.2's block, kept for the record, has no
page. At 1.0625 GHz the loop's least slack is 30.5 ps, at edge 7 of lane 3's
hub, and the tiles keep 72.1 ps (run Y01). At 1.125 GHz it is 66.5 ps, at edge
5 of lane 3's hub, and the tiles keep 81.8 ps (Y13). In the low-power build the
tiles bind, at 33.1 ps on edge 1 (local copies to slicers), and the top keeps
41.7 ps (Y13). In the derivative the tiles bind too, at 22.7 ps on edge 1, and
the top keeps 37.7 ps (edge 5 of lane 1, Y11).

Hand-off
========

``make handoff`` gathers the views of both levels from the final databases into
build/handoff/mpic_tile/, build/handoff/mpic_top/ (release 1.2's block) and
build/handoff/mpic_top_rev1/ (revision 1, ``make handoff-revision1``), each
with a MANIFEST of sizes and checksums. Revision 1's folder holds the block's
views under the same names, and its MANIFEST names the register bank and the
patches that the block is built from. Its pin-order file must equal 1.2's.

``make GRADE=1125 handoff`` gathers the 1.125 GHz grade's views into
build/handoff/mpic_tile_1125/ and build/handoff/mpic_top_1125/ under the same
file names, and ``make signoff`` runs both. Their MANIFESTs name the grade, the
clk_core period of 888 ps and the block's register bank, revision 1. The
pin-order file is the same in both grades, and the grade's hand-off fails if it
is not. ``make GRADE=lp handoff`` gathers the low-power build's views into
build/handoff/mpic_tile_lp/ and build/handoff/mpic_top_lp/, with MANIFESTs that
name the build (the 1.0625 GHz low-power build), its clk_core period of 941 ps
and the block's register bank, revision 1. Its pin-order file is the same as
the other builds'. ``make GRADE=d6 handoff`` gathers the D = 6 derivative's views into
build/handoff/mpic_tile_d6/ and build/handoff/mpic_top_d6/, with MANIFESTs that
name the build, its delay depth D = 6, its clk_core period of 941 ps and the
block's register bank, revision 1. Its pin-order file lists the product's pins
by name, edge, layer and order, and the hand-off fails unless it does and
unless each south pin stands at the x and layer of
constraints/mpic_top_d6.south_pins.csv. The Tartan-MPIC integration notes list
how the builds' views differ (sections The 1.125 GHz grade, The low-power build
and The D = 6 derivative).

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
5 ps being allowed (C08, and revision 1's models alike). The 1.125 GHz grade's
models meet flat timing within 1.1 ps (functional) and 1.4 ps (shift) in C08, the
low-power build's within 1.4 and 1.6 ps, and the derivative's within 1.0 and
1.2 ps (block) and 0.5 ps (tile, shift). The
block's south pins are those of release 1.0 (constraints/mpic_top.south_pins.csv)
and its north pins those of release 1.1. The spare lists give every spare
cell's group, kind and place, and go out only after each level's spare report
passes. The integration notes tell how a change in metal alone uses them
(section Spare cells).

Release run
===========

``make signoff`` rebuilds every build from a clean checkout to GDS and views
and runs the whole sign-off (`Clean sign-off runs (C01 to C09)
<../runs/clean_run.rst>`_ records each release run). The 1.0625 GHz tile's
flow comes first, beside the 1.125 GHz, low-power and D = 6 tiles' flows. Its
sign-off then runs beside the flows of 1.2's block and of revision 1's. 1.2's
block's sign-off runs beside the project's own checks (scan shift through every
chain, the four-state reset simulation, flat timing of the block with all
sixteen tiles, the port-register skew, the floorplan, pin-order and SLVT
checks, the spare reports, the proof of the routed tile netlist and the tile's
places against release 1.1), the 1.125 GHz and low-power blocks' flows, which
are laid out one after the other, and the D = 6 block's flow. Revision 1's
sign-off runs beside its own checks and those of the other three builds, and
the 1.125 GHz, low-power and D = 6 tiles' and blocks' sign-offs follow, one at
a time, each block after its tile. Then come the own drop checks of the five
blocks, the hand-off views of every build with the models checked against flat
timing, the derivative's pin order compared with the product's, the
estimate-loop pages of every build (the product's from revision 1's block),
and the comparison of the four tiles' and 1.2's final DEFs with C05's to
C07's. Last, each sign-off run's
own DRC draw is entered in runs/drc_draws.csv and every level's DRC coverage is
added up (section DRC windows). No part stops the others.
build/signoff_summary.txt lists each verdict, and make ends with an error
unless every level is signed off, every own check passes and every window is
covered. ``make signoff RUN_NAME=C09`` names the run in the generated reports.
On 15 cores it took 159 minutes (C09, commit c7ed0a9, the first release run of
the crossings' reset mend) and 157 minutes (C08).

The newest trial of ``.ci/run``, on a clean copy of commit c7ed0a9, passed in 24.8 minutes
(1490 s) on 15 cores beside the release run C09, over the 20 minutes that CI
aims at.

A trial of ``.ci/run`` on a clean copy of commit 4a7473b passed in 37 minutes
on 15 cores, beside the release run C08 at a load of 30 to 44, well over the
20 minutes that CI aims at. A second trial, on a clean copy of commit df824aa
(the release's documents, no check changed), passed in 19.7 minutes on another
machine of 15 cores, beside one DRC draw at three threads for its first five
minutes. CI passed in 15.5 minutes on release 1.5's documents (commit
4842537); release 1.6 added the derivative's function checks and dropped the
low-power tile's placement. With the crossings' reset mend CI also runs the
crossings' unit bench and the longer apb_reset run, and a trial on a clean copy
of commit dbef2ce passed in 24.3 minutes beside a sign-off run at eight
threads and a DRC draw at three.

Open items
==========

Every item stands in signoff/pending with its figure.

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
   * - Static drop in the command, all five blocks
     - Open, ``mpic_top:ir``, ``mpic_top_rev1:ir``, ``mpic_top_1125:ir``,
       ``mpic_top_lp:ir`` and ``mpic_top_d6:ir`` with a ``tool:`` reason,
       since the command lumps each tile's current at one node near the
       tile's centre. It reads 7.03% VDD and 6.75% VSS at the tiles' centre
       nodes in the 1.0625 GHz blocks, 5.95% and 5.57% in the 1.125 GHz
       block, 6.68% and 6.41% in the low-power block and 3.42% and 3.07% in
       the derivative's block, whose tiles draw their current at 176
       crossings a net (C08, with the command's version 1.6d). The own checks
       ``make top-ir``, ``make revision1-top-ir`` and ``make GRADE=1125``,
       ``GRADE=lp`` and ``GRADE=d6 top-ir`` stand in and pass.
   * - DRC of the whole die
     - Open, ``drc-coverage-mpic_top_rev1`` and ``drc-coverage``: the draws
       recorded so far leave windows of every level unchecked but the D = 6
       tile's (section DRC windows). No draw found a marker.
   * - Release 1.2's block
     - It keeps the crossings' fault (design review rows Y1 and Y2), since it
       is built from the frozen sources; revision 1's block replaces it.
   * - Straight south stubs (review R7)
     - Open, ``south-stubs``. Every M5 stub runs on its pin's layer, but 3,607
       of the 14,408 stubs step a track or two aside near the band's buffer
       rows in revision 1's block (1,398 M3 and 2,209 M5 stubs; 1.2's block
       3,649, 1.1 3,610, 1.0 3,677), 3,602 in the 1.125 GHz block (1,436 M3,
       2,166 M5), 3,643 in the low-power block (1,430 M3, 2,213 M5) and 3,651
       in the D = 6 block (1,353 M3, 2,298 M5), by the finish reports of the
       layouts with the crossings' mend. The floor of no
       M5 stub with a jog was never met, by 1.0 either (review row N8).
