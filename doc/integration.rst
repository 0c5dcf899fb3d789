.. figures: C04
   Every figure is from run C04, one make signoff of release 1.2 from a clean
   checkout. Its tile is bit for bit the tile of runs V01 and G13 (G05's with
   its spares), and its block the block of runs T23 and G14.

===============================
Tartan-MPIC integration notes
===============================

Tartan-MPIC is handed over as one hard block, mpic_top, with its sixteen tiles
(mpic_tile) already placed and routed inside it. The chip places it with its south
edge against the FFE and the MLSE, which abut that edge, and its north edge toward
the APB, clock and scan sources. The die carries two copies. Each figure below
names the run it comes from, whose record is in the project's run table.

Outline, pins and layers
========================

The outline is fixed at 660.096 um by 147.15 um (97,133 um2). The block routes on
M1 to M7, and its LEF carries obstructions on those layers. M8 and M9 over it
belong to the chip.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - Pins
     - Count
     - Layer
     - Place
   * - south signal pins
     - 7,208
     - M3 (4,116), M5 (3,092)
     - lane 0 to lane 3 from west to east, each pin exactly below the tile pin
       it serves
   * - north signal pins
     - 126
     - M5
     - APB, clocks and resets between x = 314.4 um and 343.0 um, scan pins of
       chains 0 to 15 above their tiles, every one at least 0.35 um clear of
       the M7 supply pairs
   * - VDD, VSS
     - straps
     - M7
     - vertical straps over the full height, see Power

The south order follows the FFE and MLSE bit order, so that every connection is a
straight stub: the two lane valids and then symbols 0 to 99, each with its eight
input bits, eight corrected bits and two decision bits. The rule and the track
positions are in the Tartan-MPIC specification, section South pins, and the
pin-order file in the hand-off lists every block pin with its edge, layer and x.
M3 pins are 0.018 um by 0.2 um and M5 pins 0.024 um by 0.2 um. Along the north
edge, from west to east near the centre, come scan_in[16] to scan_in[19],
scan_en, paddr, pwdata, psel, penable, pwrite, presetn and pclk, then clk_core,
core_rst_n, pready, pslverr, prdata and scan_out[16] to scan_out[19], with
scan_out[7] and scan_in[8] among them.

Release 1.1 moved north pins only. Every north pin now stands at least 0.35 um
clear of the M7 supply pairs, so that the rails under the strip keep a stack at
every pair: the centre group moved 2.112 um outwards on each side of the centre
channel (scan_in[16] from 314.412 um in place of 316.524 um, scan_out[19] at
342.972 um in place of 340.860 um), and scan_out[0] to scan_out[15] each moved
1.2 um east. The south pins have not moved: every one stands where release 1.0
put it, and the floorplan check compares them with release 1.0's list
(constraints/mpic_top.south_pins.csv).

Power
=====

The block's supply pins are its vertical M7 straps, in VDD and VSS pairs 0.544 um
wide and 0.32 um apart. Each tile has three pairs over it, 10.26 um apart, and
every channel and end margin has two. The chip's M8 grid lands on them, and the
block takes no supply anywhere else.

The static drop limit of 2% of VDD is split between the levels, because a tile
cell's current crosses both. The block's top level gets 1.0% from the chip's M8
to the tiles' M5 straps, and each tile gets 1.0% from those crossings to its
cells (Tartan-MPIC specification, section Power grid).

.. list-table::
   :header-rows: 1
   :widths: 16 38 18 28

   * - Level
     - Fed, in its drop run
     - Budget
     - Result
   * - top level
     - where the M7 straps cross the chip's M8 straps (1,134 VDD and 1,066 VSS
       points)
     - 1.0% of VDD
     - 0.788% VDD and 0.521% VSS at the tiles' crossings, 0.562% VDD and
       0.634% VSS at worst on the band's port buffers, 0.537% and 0.608% in the
       strip (``make top-ir``)
   * - each tile
     - where its M5 straps cross the top's M6 straps (96 crossings a net)
     - 1.0% of VDD
     - 0.991% VDD, 0.920% VSS

A tile cell sees the top's drop at its tile's crossings and the tile's own drop
on top of it. ``make top-ir`` adds the two for each tile, against the chip's 2%
(the tile's own figure is the worst of its sign-off run, 0.991%):

.. list-table::
   :header-rows: 1

   * - Tile
     - Top VDD (%)
     - Top VSS (%)
     - Tile's own (%)
     - Sum (%)
   * - g_lane[0].g_tile[0].u_tile
     - 0.784
     - 0.521
     - 0.991
     - 1.775
   * - g_lane[0].g_tile[1].u_tile
     - 0.788
     - 0.518
     - 0.991
     - 1.778
   * - g_lane[0].g_tile[2].u_tile
     - 0.786
     - 0.518
     - 0.991
     - 1.777
   * - g_lane[0].g_tile[3].u_tile
     - 0.785
     - 0.517
     - 0.991
     - 1.776
   * - g_lane[1].g_tile[0].u_tile
     - 0.785
     - 0.521
     - 0.991
     - 1.776
   * - g_lane[1].g_tile[1].u_tile
     - 0.788
     - 0.518
     - 0.991
     - 1.778
   * - g_lane[1].g_tile[2].u_tile
     - 0.786
     - 0.518
     - 0.991
     - 1.777
   * - g_lane[1].g_tile[3].u_tile
     - 0.785
     - 0.517
     - 0.991
     - 1.776
   * - g_lane[2].g_tile[0].u_tile
     - 0.786
     - 0.521
     - 0.991
     - 1.777
   * - g_lane[2].g_tile[1].u_tile
     - 0.788
     - 0.518
     - 0.991
     - 1.778
   * - g_lane[2].g_tile[2].u_tile
     - 0.786
     - 0.518
     - 0.991
     - 1.777
   * - g_lane[2].g_tile[3].u_tile
     - 0.785
     - 0.517
     - 0.991
     - 1.776
   * - g_lane[3].g_tile[0].u_tile
     - 0.785
     - 0.521
     - 0.991
     - 1.776
   * - g_lane[3].g_tile[1].u_tile
     - 0.788
     - 0.518
     - 0.991
     - 1.778
   * - g_lane[3].g_tile[2].u_tile
     - 0.786
     - 0.518
     - 0.991
     - 1.777
   * - g_lane[3].g_tile[3].u_tile
     - 0.785
     - 0.517
     - 0.991
     - 1.776

The band's port buffers draw their supply along the cells' M1 and M2 rails from
stacks at the channels and at each tile's middle, 19.656 um apart, since stacks
under the quarter pairs would stand on the stubs. Release 1.1 deals the buffers
out over the band's nine inner rows, so that no rail carries more than its
share, and keeps every north pin clear of the M7 pairs, so that the strip's
rails keep a stack at every pair. The block draws 303.9 mW, 287.5 mW of it in the sixteen tiles. The top level's
run assumes M8 straps of each net every 10.8 um from y = 2.7 um, with VSS half a
pitch from VDD. This is an assumption of the flow. Once the chip's M8 grid is
known, the feed points must be made again from it (scripts/power_sources.py)
and the top's drop run repeated, since a sparser grid raises the block's drop.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - clk_core
     - 0.941 ns
     - 10 ns
   * - pclk
     - 5 ns, asynchronous to clk_core
     - 10 ns, asynchronous to clk_core

scan_en is held at 0 in func and at 1 in shift. Both clocks enter at the north
centre, and the block balances its own trees from the pins. To the chip's clock
tree the block is a sink with the insertion delay below, and the FFE's and the
MLSE's registers should be balanced to it, because the port budgets count from
the mean clock arrival at the block's registers. The trees are the same in both
modes, so the arrivals are too. The skew limit is 5% of the period, which is
47.05 ps for clk_core in func, 250 ps for pclk in func and 500 ps in shift.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core arrival (ps)
     - clk_core port-register skew (ps)
     - pclk arrival (ps)
     - pclk port-register skew (ps)
   * - SS
     - 468.5
     - 7.2
     - 133.6
     - 4.9
   * - TT
     - 349.2
     - 3.8
     - 97.4
     - 3.5
   * - FF
     - 281.7
     - 4.6
     - 77.6
     - 3.9

The arrivals are the sign-off command's reference for the port budgets and the
skews its spread of the port registers about that reference. Over all of the
top's 3,166 clk_core registers the arrival runs from 449.0 ps to 470.0 ps at SS
and from 266.2 ps to 283.0 ps at FF, in the flow's reading. Each lane's hub
registers lie within 17.9 ps of one another, and the lanes' register taps are
balanced on the hub registers at the tree stage, to 1.5 ps at SS (the hubs'
means then drift to 8.4 ps apart as the trunk is routed). The sixteen tile
clock pins are reached at 195.3 ps to 201.4 ps at SS and 120.9 ps to 129.6 ps
at FF, and the tile's own tree adds 245.6 ps at SS, 182.2 ps at TT and
147.6 ps at FF, which sets the tiles' registers level with the top's mean at
FF, within about 5 ps.

Port budgets
============

The budgets are the specification's (section Port budgets), and the neighbours
must meet them. All apply in func, minimum delays are 0, and the FFE drives
through a BUFx4_ASAP7_75t_R while each MLSE input loads 4 fF. The block's side of
a path is the period less the outside budget and the 30 ps setup uncertainty.
What the block uses of its side counts its port buffer, the wire, the tile's path
to its register, setup and the clock's offset from the mean arrival. The figures
come from flat timing with all sixteen tiles, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Block's side (ps)
     - Used at SS (ps)
     - Hold slack at FF (ps)
   * - ffe_sample_l{n}
     - 330
     - 581
     - 354.2
     - 13.1
   * - ffe_valid_l{n}
     - 330
     - 581
     - 412.6
     - 31.6
   * - mlse_sample_l{n}, mlse_decision_l{n}
     - 375
     - 536
     - 301.1
     - 8.0
   * - mlse_valid_l{n}
     - 375
     - 536
     - 218.5
     - 27.0
   * - APB inputs
     - 2,250
     - 2,720
     - 806.4
     - 7.4
   * - APB outputs
     - 2,250
     - 2,720
     - 220.1
     - 37.5
   * - scan_in[0] to scan_in[18]
     - 330
     - 581
     - 422.3
     - 24.2
   * - scan_out[0] to scan_out[18]
     - 375
     - 536
     - 416.8
     - 32.3
   * - scan_in[19] (pclk)
     - 330
     - 4,640
     - 133.8
     - 11.7
   * - scan_out[19] (pclk)
     - 375
     - 4,595
     - 167.0
     - 55.9

Note that the MLSE results keep 8.0 ps of hold at FF (mlse_sample_l3[471],
from lane 3's tile 2), so the MLSE's input registers must not be clocked later
than the block's reference clock arrival, and the APB inputs 7.4 ps
(pwdata[0]). The figures come from ``make flat-timing`` (the South edge and
North edge tables of its SS and FF reports).

In shift every port gets 30% of the 10 ns period outside in each direction, and
all of them are met. Both resets are asynchronous and reach only the first
stage of their synchronizers, bounded to one clk_core period inside the block.

Scan chains
===========

The block has twenty chains. Every flop is a scan flop, no chain mixes clocks and
every chain shifts in shift mode at 10 ns. Chain c from 0 to 15 runs through tile
g_lane[n].g_tile[t].u_tile with c = 4n + t, through the tile's four chains in
series. Each chain's last flop reaches its scan_out through an AND gate with
scan_en, so every scan_out reads 0 while scan_en is 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_in x (um)
     - scan_out x (um)
   * - 0 to 15
     - clk_core
     - 4,262 each (tile chains of 1,065, 1,066, 1,065 and 1,066)
     - 7.116 + 41.04c, within 0.15 um
     - 26.4 um to 26.6 um east of its scan_in
   * - 16
     - clk_core
     - 1,055
     - 314.412
     - 342.396
   * - 17
     - clk_core
     - 1,055
     - 314.604
     - 342.588
   * - 18
     - clk_core
     - 1,056
     - 314.796
     - 342.780
   * - 19
     - pclk
     - 497 (498 in revision 1)
     - 314.988
     - 342.972

On the north edge the pins of chains 0 to 15 alternate
from west to east as scan_in[0], scan_out[0], scan_in[1] and so on up to
scan_out[15], and those of chains 16 to 19 stand in two groups of four beside the
clock and APB pins, scan_in on the west side and scan_out on the east. The
interface document lists the scan ports (Tartan-MPIC interface, section Scan
chains).

Resets
======

core_rst_n and presetn are asynchronous and active low. Each passes a two-flop
synchronizer in every domain it resets, so either can be driven from any domain,
at any time and in any order against the other. Each must stay low for at least 2
cycles of its clock (Tartan-MPIC specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it does alone
     - What it leaves alone
   * - core_rst_n
     - Hubs and tiles are held in reset from the fifth clk_core edge after the
       first low sample, for at least four cycles, and leave it on the eighth
       edge after the first high sample, all on one edge. The estimates, counts,
       valid bits and output registers are cleared, mlse_valid and the MLSE
       outputs are 0 and ffe_valid is ignored. The first block accepted after
       the reset reaches the MLSE pins D + 9 edges after the first high sample.
       The core-reset flag is set, and STATUS shows it.
     - The configuration copy (gain, leak, freeze, nominal levels), both
       handshakes, the snapshot holding registers and the whole pclk domain.
       The hub outputs, broadcast registers and local copies have no reset and
       fill with the levels of the cleared estimates.
   * - presetn
     - In pclk the register bank, PREADY, prdata, pslverr and the pclk side of
       the crossings return to reset. Counting the first pclk edge that samples
       presetn high as P1, the bank loads normally from P3 and the first transfer
       can complete at P4. In clk_core the
       configuration copy and the core side of both handshakes are reset. The
       bank's reset values then go out in one transfer, during which CFG_BUSY
       reads 1.
     - The estimates and the whole data path, which keeps running and uses the
       reset configuration from the pcore reset on.

Both resets together do no more than each does alone.

Spare cells
===========

Both levels carry spare cells for changes made later in metal alone. A group
holds 14 LVT cells: two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1,
an OAI22x1, an XOR2x1, two SDFHx1 scan flops and a TIEHI and a TIELO. The
NAND2 and OAI22 inputs are tied high and every other input low, the flops'
clock, data, scan input and scan enable among them, and every output is open.
The spare flops are in no clock tree and no scan chain. Names follow
spare_GROUP_KINDn, for example spare_s16_inv1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Groups
     - Places
   * - mpic_tile
     - 16 (g00 to g15)
     - a grid of two columns by eight rows over the core, numbered from the
       south-west; every logic cell lies within 18.25 um of a whole group
       (the plan allows 20 um)
   * - mpic_top, strip
     - 18 (s00 to s17)
     - one above each tile (s00 to s15, west to east), s16 at the register
       bank and s17 at the crossings' synchronizers; every logic cell of the
       strip lies within 27.54 um of a whole group (the plan allows 30 um)
   * - mpic_top, band
     - 17 (b00 to b16)
     - one in each span of the I/O band without south stubs: west of tile 0,
       in each channel and east of tile 15

The groups go in after the last repair of the routed database and before
fill, each in the free sites nearest its planned place, FIRM and never
dont_touch, and only their tie nets are routed. Each level's hand-off
holds the list of its spares (mpic_tile.spares.csv, mpic_top.spares.csv), one
line for each cell under the header ``group,kind,name,master,x_um,y_um,orient``.
The tile's list holds one tile's spares, so every one of the sixteen tiles
has them at the same places.

A metal-only change takes a spare off its tie net and wires it into the
logic, leaving every cell where it stands. A change in the tile reaches all
sixteen copies. Releases 1.3 to 1.6 made register bank revision 1 as such a
change on 1.2's block, from 17 spares and the masks VIA12 to M4 (run C05). Its
stage also ran a trial table on a scratch copy (run E08): an inverter pair of
group s16 into the register bank's prdata[2] output, and a spare flop's clock
joined to the read-data clock's leaf, which the frozen check passed with M5,
M6 and M7 held. M1 cannot be held, because the check counts each new via onto
a spare's M1 pin as an M1 change (runs/spares.rst), although the M1 mask
itself does not change. The stage and both tables stay in the repository and
run at release 1.6's commit, 4a7473b.

Register bank revision 1
========================

Revision 1 adds STATUS bit 4 ERROR and the REVISION register at 0x14 (the
interface description, section Register map). Software tells the two
revisions apart by reading 0x14: revision 0, releases 1.0 to 1.2, answers
PSLVERR, and revision 1 reads 0x00000001. Revision 1's block is laid out from
its sources, with the crossings' reset mend (the specification, section
Register bank revisions), and handed over in build/handoff/mpic_top_rev1/
beside 1.2's block. It keeps 1.2's pins, pin order, outline, power grid, feed
points and tiles, and the frozen check of its sign-off holds it to 1.2's pins,
pin order and outline, so it drops into 1.2's slot. Every mask changes, since
its cells are placed anew. The revision 1 of releases 1.3 to 1.6, a change in
metal alone on 1.2's block, lacks the mend and is no longer built.

The new flop u_apb_regs.error joins scan chain 19, the pclk chain, which has
498 flops in revision 1 against 497 in 1.2. The chain list of the build
(scan_chains.txt) gives the whole order.

The 1.125 GHz grade
===================

The block also comes in a second speed grade, for lanes at 112.5 GBd, with
clk_core at 1.125 GHz (888 ps at SS). It is the same design laid out again:
the same RTL (with register bank revision 1), pins, pin order, outline, layers
and port budgets at the block's edge. Its views are in their own folders,
build/handoff/mpic_tile_1125/ and build/handoff/mpic_top_1125/, under the same
file names as the 1.0625 GHz grade's, and each MANIFEST names the grade, the
period and the register bank. The chip picks one grade and takes every view
of a level from that grade's folder; views of the two grades do not mix.

Clocking. clk_core runs at 888 ps with the 1.0625 GHz grade's 5% OCV, 30 ps of
setup uncertainty and 8 ps of hold. pclk stays at 200 MHz and scan shift at
100 MHz. The south budgets stay absolute, 330 ps in and 375 ps out of the
neighbours' side, and the APB keeps 45% of the pclk period each way. The
one-period bounds of the resets and crossings shrink with the period to
888 ps. The port-register skew limit, 5% of the period, is 44.4 ps; the
registers on the block's clk_core ports, the tiles' among them, lie within
33.1 ps of their mean at SS and 22.3 ps at FF (make GRADE=1125 port-skew,
run Y13). The command reads a clock latency of 234 ps in the tile and 452 ps at
the block (C06), and the clock trees stay LVT as in the 1.0625 GHz grade.

Power. The grade draws 327.2 mW, of which each tile 19.32 mW, with the
testbench's workload run at 888 ps (runs Y16 and C06; revision 1's block draws
304.1 mW and the 1.0625 GHz tile 17.97 mW). The block's grid is the 1.0625 GHz grade's. Inside the tile the
M5 strap pairs come every 3.024 um instead of 4.32 um, because at 4.32 um the
tile dropped 1.05% of VSS beside its clock root buffers at this power, so the
top's M6 straps cross 11 strap pairs a net in each tile and feed it at 132
points a net. The tile's own drop is 0.848% (C06), and the block's own check
reads 0.837% of VDD at worst, at the tiles' crossings, and 1.684% composed with
the tile's drop, against 1.0% and 2% (``make GRADE=1125 top-ir``, run Y16).

Differences between the grades' views:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - 1.125 GHz grade against 1.0625 GHz
   * - pin-order file
     - the same file; the hand-off compares the two and fails on a difference
   * - block LEF
     - the same pins and M7 supply straps
   * - tile LEF
     - the same signal pins; VDD and VSS on 11 M5 strap pairs instead of 8
   * - Liberty
     - every arc differs, since both levels are laid out anew; the tile's
       models are written from its grade's constraints
   * - SDC
     - clk_core at 888 ps and the one-period bounds at 888 ps; the tile's hub
       budgets are 565 ps instead of 600 ps
   * - netlists, SPEF, GDS
     - new layouts of both levels
   * - spare lists
     - the same groups and kinds at new places (16 groups a tile, 35 in the
       block); none is in use

The low-power build
===================

The 1.0625 GHz product also comes in a low-power layout, built with make
GRADE=lp. It is the same design at the same period: the same RTL (with
register bank revision 1), pins, pin order, outline, layers, grid, feed points,
constraints and port budgets as the 1.0625 GHz block. Its views are in
build/handoff/mpic_tile_lp/ and build/handoff/mpic_top_lp/ under the same file
names, and each MANIFEST names the build (1.0625 GHz low-power build), the
941 ps period and the register bank. As with the grades, the chip takes every
view of a level from one build's folder.

Power. The block draws 289.5 mW on the testbench's workload, each tile
17.06 mW and the top's own cells 16.48 mW (runs Y17 and C07), against
303.9 mW, 17.97 mW and 16.45 mW for release 1.2's block. That is 4.8% less at
the block and 5.05%
less in the tile, short of the 8% that was asked, so both power goals stand
open. The tile's own drop is 0.858% of VSS, and the block's own check reads
0.748% of VDD at worst, at the tiles' crossings, and 1.606% composed
(``make GRADE=lp top-ir``).

Clocking. The tile's scan flops are RVT, and its clock tree stays LVT. The
tile's clock reaches its registers earlier than the 1.0625 GHz tile's (the
command reads a latency of 220 ps against 246 ps at SS, C07), so its outputs
leave about 28 ps sooner at FF; the top clocks the tiles 20 ps later to match.
The registers on the block's clk_core ports, the tiles' among them, lie within
36.3 ps of their mean at SS and 28.1 ps at FF (limit 47.05 ps; 30.7 ps and
20.3 ps in revision 1's block). A chip that balances its own clk_core
against the block's ports sees the same port arrivals in the models.

Differences between the low-power build's views and the 1.0625 GHz grade's:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - low-power build against 1.0625 GHz
   * - pin-order file
     - the same file; the hand-off compares the two and fails on a difference
   * - block and tile LEF
     - the same pins and supply straps
   * - Liberty
     - every arc differs, since both levels are laid out anew; the tile's
       clock-to-output arcs are about 28 ps faster (171 ps against 199 ps on
       ps_sum[12] at FF)
   * - SDC
     - the same constraints and budgets
   * - netlists, SPEF, GDS
     - new layouts of both levels; the tile's scan flops are SDFHx1_ASAP7_75t_R
   * - spare lists
     - the same groups and kinds at new places (16 groups a tile, 35 in the
       block); none is in use

The D = 6 derivative
====================

The derivative is the 1.0625 GHz product with six delay stages instead of ten,
built with make GRADE=d6 from a copy of the sources with DELAY_DEPTH set to 6
and register bank revision 1. Its views are in build/handoff/mpic_tile_d6/ and
build/handoff/mpic_top_d6/ under the same file names as the product's, and each
MANIFEST names the build (1.0625 GHz D = 6 derivative), the delay depth, the
941 ps period and the register bank. The chip takes every view of a level from
the derivative's folders, never a mix with the product's.

What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - D = 6 derivative against the 1.0625 GHz product
   * - latency
     - 8 cycles from a block on the FFE pins to its correction on the MLSE
       pins, against 12; throughput, ports and their timing are the same
   * - outline
     - 611.712 x 136.89 um (83,737 um2), against 660.096 x 147.15 um; the
       sixteen tiles are 31.968 x 121.5 um on a 38.016 um pitch
   * - south pins
     - the same names, order and layers, each at the product's x less
       1.728 + 3.024t um for tile t (0 to 15, lane-major); the last pin stands
       at 605.868 um. The interface file is
       constraints/mpic_top_d6.south_pins.csv, and the FFE and MLSE must be
       drawn to it, not to the product's
   * - north pins
     - the same names and layers, placed by the same rule about the new centre
       channel and tile positions (the pin-order file gives every x)
   * - abutment
     - the FFE and the MLSE abut the south edge over 611.712 um; the block's
       east edge comes 48.384 um further west than the product's
   * - grid
     - the same layers and widths; the chip's M8 straps land on the block's M7
       pairs, which stand two in each channel and end margin and three over
       each tile, 9.504 um apart
   * - views
     - every view is the derivative's own (LEF, Liberty at three corners in
       both modes, SDC, netlists, SPEF, GDS, spare lists, pin-order file)

Power. The block draws 265.1 mW on the testbench's workload, each tile
15.50 mW (runs Y15 and K11), against 304.1 mW and 17.97 mW for revision 1's
block and the product's tile: 12.8% less at the block and 13.8% less in the
tile. The tile's own drop is
0.958% of VDD, fed at its crossings with the top's M6 straps, which stand every
5.4 um over the derivative's tiles.

Clocking. The derivative's tile clocks its registers 264 ps after its clock pin
at SS (the product's tile: 246 ps), and the top clocks the tiles 5 ps later
than balance would, so that the FFE samples keep their hold into the tile pins.
The registers on the block's clk_core ports, the tiles' among them, lie within
40.6 ps of their mean at SS and 24.3 ps at FF (limit 47.05 ps; 30.7 ps and
20.3 ps in revision 1's block).

Hand-off views
==============

The views of each level are gathered from the final runs into one folder per
level. The tile's views serve the chip's checks of the block as a whole (LVS,
flat timing, power). Revision 1's block has a folder of its own,
build/handoff/mpic_top_rev1/, with the same views as build/handoff/mpic_top/
under the same file names. Its MANIFEST names the register bank, revision 1
with the crossings' reset mend, and the patches it is built from. Its
functional models meet flat timing within 1.2 ps on 46 arcs a corner and its
shift models within 2.4 ps on 36 (run Y01's layout).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - build/handoff/mpic_tile/
     - build/handoff/mpic_top/
   * - GDS
     - the tile
     - the block with the sixteen tiles merged in
   * - LEF
     - abstract of the tile
     - abstract of the block, supply pins on M7
   * - Liberty, functional
     - SS, TT and FF
     - SS, TT and FF, written by the libraries' tables with no driving cell on
       the clock port, within 1.2 ps of flat timing on 46 arcs a corner
   * - Liberty, scan shift
     - mpic_tile_shift_ss.lib and mpic_tile_shift_ff.lib, within 0.5 ps
       of the tile's own routed timing on 28 arcs a corner
     - mpic_top_shift_ss.lib and mpic_top_shift_ff.lib, within 2.4 ps of
       flat timing on 36 arcs a corner
   * - netlist
     - Verilog of the tile
     - Verilog of the block's top level, the tile as a cell
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF of the top level
   * - SDC
     - a file for each mode (func, shift) and corner (SS, TT, FF)
     - a file for each mode and corner
   * - pin-order file
     -
     - every block pin with its edge, layer and x
   * - spare list
     - mpic_tile.spares.csv, 16 groups
     - mpic_top.spares.csv, 35 groups

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the
same extraction. The functional block model keeps no scan arcs, because func
holds scan_en at 0; the tile's functional models keep theirs. The shift views
are written from each level's shift constraints, which hold scan_en at 1, in
the same way as the functional views: one corner a session, by the libraries'
tables, with no driving cell on the clock port. They carry the scan_in setup and
hold arcs and the scan_out clock-to-output arcs, and the functional ports keep
theirs, since a scan flop checks D whatever scan_en is. scan_en itself has no
arc in any block view, so the chip must time scan_en switching between shift
and capture from the block's SDC; each shift view's library comment says so.
``make handoff`` compares a few arcs of each port group of every view with flat
timing of the routed netlists and their parasitics, 5 ps allowed an arc.

The project's constraints (constraints/LEVEL.MODE.sdc) count each port budget
from the mean clock arrival at the level's registers, through a helper of the
sign-off installation that picks, at each corner, the register whose arrival
lies nearest that mean. The handed-over SDC files (LEVEL.MODE.CORNER.sdc) are
generated from those constraints on the routed layout by scripts/standalone_sdc.tcl
and should not be edited. They hold the same clocks, derates, case analysis,
drivers, loads and exceptions, with their comments, and name that register as
each budget's reference pin, so they read without the helper and give the same
port slacks. The header of each file gives the register's early and late
arrival, so that a neighbour can budget from the clock edge at the block's pin.
The models' setup and hold arcs include the 5% derates but their clock-to-output
arcs do not, so the chip must time them with the same derates.

The pin-order file, mpic_top.pin_order.csv, has one line for each signal pin of
the block (7,334 in all) under the header ``port,edge,layer,x_um,tile,tile_pin``:
the edge is S or N, x_um is the centre of the pin shape from the block's west
edge, and a south pin names the tile pin directly above it, for example
``ffe_sample_l0[7],S,M3,7.4610,g_lane[0].g_tile[0].u_tile,ffe_sample[7]``. The
floorplan check compares every pin of the routed block with it.

The block's LEF carries VDD (USE POWER) on 81 and VSS (USE GROUND) on 82
vertical M7 straps, each a supply pin shape, and the handed-over check compares
them with the routed grid. Every strap, stack and pin ends inside the outline.
Only the M1 and M2 rails of the band's bottom row and the strip's top row lie on
the outline and reach half their width, 0.009 um, past it, as the cells' own
rails do; the check allows that half width on those two layers alone and
reports it. A neighbour abutting the south or north edge therefore sees 0.009 um
of the block's M1 and M2 rails, at y = 0 on VSS and at y = 147.15 um on VDD.

Open items
==========

Four items stand open on the pending list of the sign-off configurations
(signoff/pending), each with its reason; the drop stands under the names of
all five blocks, 1.2's, revision 1, the 1.125 GHz grade's, the low-power
build's and the D = 6 derivative's, the power goals under the low-power tile's
and block's (see The low-power build), and the DRC windows not yet checked
under drc-coverage-mpic_top_rev1 and drc-coverage.

The sign-off command's static drop run for the block puts each tile's whole
current on one node near the tile's centre and spreads it from there through the
tile's own M5 straps, a path that lies in the tile and that the tile's run judges
from its crossings. It reads 7.03% VDD and 6.75% VSS at those nodes. The row stands on the
pending list with a reason starting ``tool:``, and the project's own check,
``make top-ir`` (scripts/top_ir.tcl), stands in. It draws each tile's current at
its 96 crossings a net and passes (see Power). Revision 1 keeps the grid and
the tiles, and the command reads the same there, while its own check
(``make revision1-top-ir``) reads 0.799% at worst (run Y03). The 1.125 GHz block reads 5.95% VDD and 5.57% VSS
in the command, and its own check passes (see The 1.125 GHz grade). The
low-power block reads 6.68% VDD and 6.41% VSS, and its own check passes too.
The D = 6 block, whose tiles draw their current at 176 crossings a net, reads
3.42% VDD and 3.07% VSS in the command (run Y15), and its own check reads
0.647% at worst and 1.460% composed with the tile's own drop.

Every block pin shares its x and layer with its tile pin, and every M5 stub runs
on its pin's layer, but 3,607 of the 14,408 south stubs step a track or two aside
near the band's buffer rows in revision 1's block (1,398 M3 and 2,209 M5 stubs;
3,602 in the 1.125 GHz block, 3,643 in the low-power block and 3,651 in the
D = 6 block).
The pins and the neighbours' stubs are unchanged by it.

The M8 pitch of the top's drop run is an assumption of the flow (see Power).
