Speed grade 1.125 GHz
=====================

The second grade lays out both levels again from the frozen sources with
clk_core at 888 ps. The tile is built from rtl/, the block from the copy with
register bank revision 1, and both take their period, repair aims and grid
pitches from flow/grades/1125.tcl. The 1.0625 GHz grade keeps its own file,
flow/grades/1062.tcl, whose values are those of release 1.3, and after every
change to the shared stage scripts make rebuilt its tile, 1.2's block and
revision 1 to the final DEFs of run C05 (make release-defs).

Moved to 888 ps, C05's figures lose 53 ps everywhere: the command's setup
slack would be -18.8 ps in the tile and -7.7 ps at the top, and flat timing
-15.5 ps. The floors are +10 ps of setup at SS at each level and flat, and
+5 ps of hold at FF at each level (+3 ps flat).

Paths behind the shortfall
--------------------------

H01 ran the tile at 888 ps with the 1.0625 GHz repair aims (10, 20, 15 and
10 ps). It placed at +17.7 ps and routed at +18.5 ps by the flow's reading.
Its worst paths run from a slicer's residual register in the south band to the
sum tree, over a 50 um net driven by the scan flop's QN, through a chain of
RVT full adders::

    1  17.7 ps  _00521_ (6 pins)  g_symbol[14].u_slicer.residual[4] -> u_sum.partial_sum[130]
    ^ residual[4]/QN (SDFHx1)   load 13.4 fF  slew 174.2 ps  220.7 ps
    ^ _19043_/CON (FAx1_R) ... _19046_/SN (FAx1_R)

H06 took the block to its final stage on the H04 tile, still with the
1.0625 GHz aims at the top (10, 5 and 5 ps). The top and flat timing agree
on the worst path, lane 0's integrator feedback in its hub, at +7.9 ps. The
estimate register's QN drives a 9-pin net with 292 um of wire, whose longest
branch (73.5 um) reaches the register bank's snapshot copies, and the
critical branch back into the hub waits behind three repair buffers::

    1  7.9 ps  net8248 (9 pins)  g_lane[0].u_hub.estimate_q[23] -> g_lane[0].u_hub.estimate_q[26]
    ^ load_slew15735/Y (BUFx3_R)   11.4 fF   91.6 ps
    v rebuffer8249/Y (INVx2_SL)    10.5 fF   41.1 ps
    v load_slew15667/Y (BUFx3_R)   16.6 fF   75.9 ps

The estimate loop was not behind either figure. In H06 its least slack was
+51.3 ps (lane 3, edge 5, hub inputs to lane sums), and lane 1's edge 5, the
path from tile_sum[210] that the plan named, read +55.1 ps. The tile's worst
loop edge read +85.4 ps. The south edge kept 190 ps of setup on the samples
and 229 ps on the results, edge 4 (tile outputs to hub inputs) 471 ps and
edge 8 (hub outputs to tile broadcast) 312 ps, so the tile's port budgets of
the 1.0625 GHz grade bind nothing at 888 ps. The grade keeps them, with the
hub budgets moved from 600 ps to 565 ps so that the tile keeps the same share
of the shorter period.

Repair aims
-----------

The first lever was the stages' repair aims. Each was set to the floor plus
what that level lost after the stage in its own runs: the tile went from
+45.1 ps placed to +37.1 ps routed (H02), the top from +57.0 ps after the tree
to +46.5 ps at the end (H08).

======  =====  =======================  ========  =======  ==========  ===========
Run     Level  Aims (ps)                Placed    Routed   Command     Flat (SS)
======  =====  =======================  ========  =======  ==========  ===========
H01     tile   10 / 20 / 15 / 10        +17.7     +18.5    not run
H02     tile   50 / 50 / 40 / 25        +45.1     +37.1    +47.8
H05     top    10 / 5 / 5               +43.4     +16.8    not run
H06     top    10 / 5 / 5               not kept  +7.9     not run     +7.9
H08     top    45 / 35 / 25             -20.9     +46.5    G20         +46.5
======  =====  =======================  ========  =======  ==========  ===========

The tile's aims are for placement, the tree, global routing and detailed
routing, the top's for the tree, global routing and detailed routing. H05 ran
the block on the H02 tile, H06 on the H04 tile (its routed column is the final
stage). The top repairs no setup at placement, where one endpoint read
-20.9 ps in H08; the tree's repair took it to +57.0 ps. With the top's aims
raised, repair rebuffered lane 0's estimate net, and the worst path of H08
runs from the same register into bc_threshold[6] (loop edge 7) at +46.5 ps.

Tile grid
---------

At 888 ps the tile draws 19.13 mW (17.97 mW at 941 ps in C05), and on the
1.0625 GHz grid its drop failed the 1.0% share (H02)::

    fail drop/VSS: 1.0496 % (at most 1), 7.35 mV at clkbuf_0__04263_ (9.774, 58.86)

The worst point is the clock root buffer in the middle of the tile. Feeding
the tile at twice the M6 density, at 2.7 um + 5.4 um k, read 1.128% on VDD and
1.151% on VSS, worse than the 96 crossings at 5.4 um + 10.8 um k, because the
new points missed the crossing beside the clock root at 59.4 um. So the drop
is local. It builds up along the 18 nm M1 and M2 rails, about 70 ohm a um,
between a cell and the nearest M5 strap pair, which is up to 2.16 um away on
the 4.32 um pitch. A finer M5 pitch shortens that path, and the top's M6 pitch
stays at 10.8 um.

======  ===========  ===========  ========  ===================  ===============
Run     M5 pitch     Feed points  Drop      Setup (command)      M5 wire, routed
======  ===========  ===========  ========  ===================  ===============
H02     4.32 um      96 a net     1.050%    +47.8 ps             42,548 um
H03     2.16 um      192 a net    0.512%    +2.3 ps              40,328 um
H04     3.024 um     132 a net    0.838%    +57.5 ps             41,925 um
======  ===========  ===========  ========  ===================  ===============

Five steps of 0.432 um (H03) take 14% of the M5 tracks over the rows and cost
55 ps of setup, so the grade uses seven steps (H04). The tile's feed points
follow from its crossing plan, 11 strap pairs a tile against 8, and the
block's M6 straps stay where they were.

Scan enable slew
----------------

The whole sign-off of the H04 tile (G18) failed only its electrical check::

    fail slew/shift/SS: 7 pins over; worst u_correct.out_sample[71]$_DFF_P_/SE 0.3204 ns (at most 0.32)

The net is a repair buffer at (10, 58) driving 28 scan enable pins of the
correction registers at the south edge, 55 um away. The electrical repair
before routing aimed 10% under each limit, which routing then used up. The
grade's repair keeps 20% (H07): setup +58.1 ps, hold +9.5 ps, drop 0.848%,
electrical PASS, and the whole run G19 passes.

Results
-------

See the runs table for G19 and G20 and the release run. Nothing else was
tried: the hub cluster and SLVT in the loop's flops were not needed once the
aims stood above the floors, and the tile's port budgets were not derived
again beyond the check above.
