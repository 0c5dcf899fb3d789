D = 6 derivative
================

The derivative is the 1.0625 GHz product with six delay stages instead of ten
(make GRADE=d6, flow/grades/d6.tcl). Its settings started from the low-power
build's, which close the same floors, and its outline came from its own first
synthesis by the specification's rule: 13,337 cells and 2,176.41 um2 to place,
a 74-step tile of 31.968 x 121.5 um and a block of 611.712 x 136.89 um (the
specification's section The D = 6 derivative). Runs K01 to K14 took the tile
from its first layout to sign-off and the block from its first layout to a
sign-off that is open on the command's drop alone. Unless a row says otherwise, every figure is the sign-off
command's (setup at SS, hold at FF, drop in the command's static run fed at the
planned crossings).

Tile
----

======  ===========================================  ========  ======  ======  ===========  ===========
Run     Change                                       Power mW  Setup   Hold    Drop (%)     Clock slew
======  ===========================================  ========  ======  ======  ===========  ===========
K01     low-power settings, M5 pairs every 4.32 um    14.363    +38.5   +13.4   1.827 FAIL   57.4
K03     M5 pairs every 3.888 um                       14.202    +32.0   +13.7   1.549 FAIL   62.9 FAIL
K05     M6 crossings every 5.4 um                     14.153    +42.2   +12.0   0.973        57.6
K07     electrical repair with a 20% slew margin      14.160    +37.3   +11.3   0.989        62.9 FAIL
K10     clock tree priced on M3 wires                 15.410    +41.3   +12.2   1.178 FAIL   51.6
K11     M6 on whole pitches, wires of at most 40 um   15.496    +32.1   +10.0   0.958        54.9
======  ===========================================  ========  ======  ======  ===========  ===========

Drop. On the product's 4.32 um pitch the 74-step tile keeps seven M5 pairs and
3.7 um of rails east of the last one. K01 dropped 1.83% of VDD there, beside a
clock leaf buffer at (31.37, 65.07). Nine grid steps (3.888 um) give eight
pairs and the product's 2.17 and 2.39 um at the edges. K03 then dropped 1.40%
of VDD and 1.55% of VSS, and the map of the command's voltages showed why. The
drop was 7 to 10 mV across the whole width between y = 59.4 and 70.2 um and 1
to 2 mV elsewhere. The clock-tree builder lines its buffers up along one row
near the sinks' centroid (215 buffers between y = 64.26 and 65.61 um), and on
the 10.8 um M6 pitch that row lay midway between two crossings. The low-power
tile's row lies at y = 59.4 um, on a crossing, and the command reads 0.86%
there. M6 pairs every 5.4 um halved the M5 run (K05, 0.97%). K10's larger tree
put more current on the same row, which the half-pitch straps still left
2.7 um from a crossing (1.18% of VSS), so the derivative's straps stand on whole
pitches from 5.4 um and a crossing lies on the row (K11).

Clock slew. The builder aims at 40 ps at the register clock pins with wires
estimated as M4 and M5, but reaches the leaf clusters by wires of up to 62 um
that the router lays on M3. The routed slew came out between 57 and 63 ps at
TT against the 60 ps limit, depending on the layout (K01 to K07). The failing
leaf in K03 was a BUFx6f at y = 64.53 um driving five broadcast copies at
y = 6.2 um over 58 um of M3. Two tries were dropped at the flow's own routed
report: a bound of 20 um between tree cells (K08) left the leaves where they
were, raised the tree's skew to 85.5 ps and read 62.1 ps, and a 30 ps aim (K09)
built 386 buffers on the row, read 65.5 ps and left 730 violations in the spare
stage's routing. Pricing the tree on M3 (K10) made the builder buffer the long
leaves, 305 buffers, and the slew fell to 51.6 ps. It costs 1.25 mW of clock
power. An earlier bound of 20 um on the leaf clusters (K05 and K07) was based
on a misread span that included the leaf buffer, and was taken out.

scan_en. The nets of scan_en are held by case analysis and repaired for slew
alone. K05's routed nets reached 0.326 ns against 0.32 ns at 21 pins, and
K10's 0.352 ns at 44 pins of the output register, 37% over their estimate,
while the crowded wires left the repair after routing nothing to change. A 20%
margin (K07) held it once. K11 adds a bound of 40 um on unbuffered wires in the
repair before routing, and every check of the tile passes in it. K13 is K11's
layout signed off again with --record, SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
         0.95829 % (at most 1), 6.71 mV at clkbuf_2_3__f__03259_ (26.892, 65.61)
   SIGNOFF PASS mpic_tile_d6: 27 passed

The drop is the tightest figure, 4% under its limit, and it rests on the row of
clock buffers keeping to a crossing. The tile draws 1.34 mW more than K05, the
price of the buffered leaves (clock power 3.99 mW against 2.87 mW).

Block
-----

K02 laid the block out with the low-power build's tiles clocked 20 ps later.
The flow's routed report read setup +38.7 ps and hold +3.5 ps at FF, at the FFE
samples into the tile pins (g_lane[0].g_tile[0].u_tile/ffe_sample[6]), under
the 5 ps floor; hold repair stopped there because the fix took setup slack that
setup repair could not win back. With the tiles clocked 10 ps later the flow
read +9.3 ps, and K04, the block's first sign-off on K03's tile, passed every
check but the drop (4.16% of VDD in the command's run, which puts each tile's
current on one node, the same cause as release 1.2's), levels (K03's tile had
failed) and record: setup +45.2 ps, hold +8.6 ps, 244.3 mW, port skew 6.4 ps,
clock slew 27.7 ps, no DRC marker in its draw of windows. A second block run
on K05's tile (K06) was stopped at its DRC to free cores for the tile, since
K04 had judged the same block.

K12 laid the block out again on K11's tile and signed it off with --record:
setup +59.9 ps, hold +8.3 ps at FF, 265.0 mW with each tile counted at K11's
15.50 mW, port skew 16.5 ps, clock slew 22.0 ps, 83,737 um2, no DRC marker.
It failed the drop (3.42% of VDD in the command's lumped run) and levels,
because K11's own run had failed its record check. The own drop check read
0.641% at worst, in the strip, and at most 1.460% composed with the tile's
0.958%. K14 signed the same block off again with --record beside K13's
passing tile and was stopped at its DRC to free cores; every check that ran
until then passed but the drop, open on its tool row. The release run C08
rebuilt both DEFs bit for bit and signed the block off in full: SIGNOFF OPEN
on the drop alone (runs/clean_run.rst). K15 and K16 are the power runs of the
tables in Tartan-MPIC builds (section The D = 6 derivative): C08's tile and
block rebuilt bit for bit on another machine, the tile signed off whole again
(SIGNOFF PASS, 15.495 mW) and the block's power and levels checks run alone
(264.96 mW).

Own checks on K11 and K12 (make GRADE=d6 own-checks) all passed: scan shift
through the 4 and 20 chains, the reset simulation of the D = 6 sources, flat
timing with all sixteen tiles (SS setup +22.7 ps, hold +22.2 ps; FF hold
+8.6 ps), port-register skew 40.4 ps at SS and 25.2 ps at FF, the floorplan
and pin checks with the block at 4.469 to 1 and its south pins on the
derivative's own file, SLVT 2.4% and 7.2%, the spare reports and the routed
tile netlist proved against the D = 6 RTL.
