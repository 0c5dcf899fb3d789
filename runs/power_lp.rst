Low-power build at 1.0625 GHz
=============================

The low-power build lays out the 1.0625 GHz product again from the frozen
sources, the tile from rtl/ and the block from the copy with register bank
revision 1, with the 1.0625 GHz period, constraints, outline, pins, grid,
workload and power corner. Its settings are flow/grades/lp.tcl (make
GRADE=lp). The targets were 8% under run C06's figures at each level: the tile
at most 16.53 mW and the block at most 279.6 mW, the block counting each tile
at its own run's power. Every figure below is the sign-off command's power
check on a routed level (bench workload, typical corner, 941 ps, glitches left
out), with setup at SS and hold at FF from the same run.

Where the power goes
--------------------

The breakdown of C06 is the command's own split, and scripts/power_breakdown.py
adds up power/instances.tsv by the flow step that placed each cell. Leakage at
the typical corner is 0.1% of the tile, so threshold swaps save power through
the cells' internal energy, not their leakage.

=========================  ==============  ==============
C06, mW                    tile            block, own cells
=========================  ==============  ==============
internal                   11.249          8.924
switching                  6.701           7.506
leakage                    0.017           0.024
clock network              3.670           2.925
sequential                 9.315           5.445
combinational              4.982           8.084
tiles (16 x 17.968)        n/a             287.483
total                      17.968          303.937
=========================  ==============  ==============

============================  ========  ========  ========  ========
By cell class, C06            tile      mW        block     mW
============================  ========  ========  ========  ========
registers and clock gates     4,300     9.444     3,686     5.493
clock tree                    285       3.541     347       2.850
synthesized logic             11,103    2.977     8,273     2.048
timing repair                 828       0.945     2,175     1.148
hold buffers                  2,722     0.503     1,507     0.370
port buffers                  650       0.499     7,327     4.235
electrical repair             85        0.058     365       0.308
scan_en tree, spares, other   414       0.000     756       0.001
============================  ========  ========  ========  ========

Half the tile is its 4,262 scan flops. A flop whose data never changes still
draws 1.26 uW on its clock pin alone, one with data 2.2 uW, and the 2,000
delay-line flops draw 4.4 mW. The clock gates do not help on this workload:
every stage's enable is high 99.7% of the time. The clock pins themselves are
2.0 pF, about 1.06 mW of the clock tree's switching, and the tree's leaf
buffers (BUFx12f driving about 20 flops over some 45 um of wire) carry most of
the rest. What a layout can change is therefore about 7.4 mW of the tile.

Tile attempts
-------------

Each row is one routed tile and one power run of the command. J02 was also
signed off whole, and every check but the power goal passed; J15's whole
sign-off is G21.

======  ===================================================  ========  =========  =========
Run     Change                                               mW        Setup ps   Hold ps
======  ===================================================  ========  =========  =========
C06     1.0625 GHz tile as released                          17.968    +34.2      +11.4
J01     RVT scan flops, RVT clock tree, power recovery       17.450    +42.7      +10.7
        after the last setup repair of the tree and of
        global routing
J02     J01, power priced by placement and repair            17.324    +11.5      +12.6
J03     J01, leaf clusters of 30 sinks within 25 um          17.767    +26.9      +14.1
J04     J02, placement density 0.85                          17.253    +36.2      +9.6
J05     J02, synthesis aimed at the whole period             17.499    +22.3      +12.9
J06     J02, clock tree of BUFx4 and BUFx6f only             18.084    +27.8      +11.6
J07     J02, clock tree of BUFx4 only                        no route  n/r        n/r
J08     J02, clock skew bound 100 ps                         as J02
J09     J02, area recovery in the first routed round         as J02
J10     J02, recovery down to 0 ps and -10 ps of setup       as J02
J11     J02, tree of BUFx4 to BUFx12 without BUFx12f         17.421    +39.0      +12.9
J12     J02, tree of BUFx8, BUFx10 and BUFx12                17.632    +42.5      +3.8
J13     J02, placement density 0.80                          17.349    +19.0      +13.3
J14     J02, placement density 0.75                          17.565    +30.9      +13.4
J15     J02 with the LVT clock tree                          17.061    +40.5      +13.4
J16     J15, power worth twice the area                      17.092    +37.7      +13.1
J17     J15, power priced on random inputs                   17.110    +43.7      +10.6
======  ===================================================  ========  =========  =========

J04 and J13 were measured on the routed tile before its spare stage, which
found no free place for a spare flop in one group and stopped. J07's tree left
62 ps of clock slew at placement, and global routing then stopped on a gcell
edge with no track.

RVT scan flops took 0.63 mW off the registers and 0.18 mW off the hold
buffers, since their slower clock-to-output needs less padding. Power
recovery after the last setup repair and the pricing of power in placement
and repair swapped another 3,400 cells to RVT or smaller sizes, which the
repairs after it then partly spent again. The RVT clock tree gained nothing
on its own power (3.57 mW against 3.54), lengthened the tile's insertion by
45 ps and needed 590 more hold buffers than the LVT tree, so J15 keeps the LVT
tree. Smaller leaf buffers, larger clusters, a looser skew bound, a denser
placement and synthesis for area each cost more than they saved: the tree
builder needs more buffers of a smaller size to keep the 40 ps slew aim, and
a denser placement leaves no room for the spare groups.

J15 is the build's tile: 17.061 mW, 5.05% under C06 and 0.53 mW over the
target. The tile's goal stays open under mpic_tile_lp with that figure.

Block attempts
--------------

======  ===================================================  ========  =========  =========
Run     Change                                               own mW    Setup ps   Hold ps
======  ===================================================  ========  =========  =========
C06     revision 1 block on the 1.0625 GHz tile              16.455    +45.3      +6.9
J20     RVT flops, power recovery, on the J02 tile           17.152    -13.7      +8.8
J21     LVT flops, no recovery, on the J15 tile              17.151    +42.6      +7.9
J22     J21, tiles clocked 10 ps later                       17.094    +44.7      +9.0
J23     J21, tiles clocked 20 ps later                       16.626    +46.7      +7.1
======  ===================================================  ========  =========  =========

J20 missed setup on a long register-bank path, u_cfg_cdc.config_copy[39] to
lane 3's config_gain[3], 0.76 ns of buffered wire. The flow read it at
+33.2 ps and the command at -13.7 ps: the command's 5% late derate on the data
path adds 37 ps there, and recovery had spent the flow's margin. The block
keeps LVT flops and no recovery.

The block's own cells did not come down. Its hold buffers doubled (1,507 to
3,212 in J21), nearly all on the hubs' tile_sum and tile_count registers,
which capture the tiles' partial sums: the low-power tile's clock-to-output
arcs are 28 ps faster at FF (171 ps against 199 ps on ps_sum[12]), because
its faster clock tree and its placement bring the sum registers' clocks
earlier. Clocking the tiles 10 ps later (J22) took 340 of those buffers out,
and 20 ps later (J23) 2,078, down to 1,134 (0.24 mW). J23's flat timing reads
+33.1 ps of setup at SS and +8.9 ps of hold at FF, and its port-register skew
37.9 ps at SS against 28.4 ps in C06, within the 47.05 ps limit, so no later
clock was tried. J23 is the build's block.

A run of the block measures the tiles at their own run's power only when that
run has judged the tile's GDS. J24 pointed the block at J15's power run, which
had not, and read 16.626 mW, the top's own cells alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mpic_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        1 of 4 items passed, 0 s
            fail power_mw: 16.626 (at least 200)

so the block's lower bound catches such a run.

Result
------

The release run C07 rebuilt J15's tile and J23's block bit for bit, and its
figures are those of G21 and G22: the tile 17.061 mW, 5.05% under C06, and the
block 289.6 mW, 4.7% under, against 8% each. Both goals stay open in
signoff/pending with these figures and this cause. Not tried: fences that keep
each delay stage's registers in a band of their own, so that each stage's gated
clock subtree stays small (the tile's clock wire is about 10 mm for 4,262 sinks),
and pricing power on the bench's own activity rather than random inputs.
