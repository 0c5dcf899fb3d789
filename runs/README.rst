Runs
====

One row for each run that decided something. Slack is at the SS corner in
functional mode unless the row says otherwise, hold at FF. Placement rows are
timed with placement wires, routed rows with extracted parasitics. Sign-off
rows (G) give the sign-off command's figures and its DRC deck's count; the
flow's rows give the router's. The top's cell area counts the sixteen tiles. Each record
named in the last column gives the report lines, the diagnosis and the fix.
Rows H01 to H08, G18 to G20 and I11 are the 1.125 GHz grade's (clk_core at
888 ps), and rows J01 to J24, G21, G22 and I12 the low-power build's (the J
rows are routed levels judged by the command's power check with its slack,
and their WNS and hold are the command's), and rows K01 to K16 the D = 6
derivative's (its tile's cell area is the command's, and its block's counts
the sixteen 3,884 um2 tiles), and rows Y01 to Y17 and Z01 to Z03 those of the crossings'
reset mend (flow rows give the flow's slack, sign-off rows the command's, and
tile rows the command's cell area); n/r marks a figure that was not
read for that run.

.. list-table::
   :header-rows: 1
   :widths: 7 8 14 9 9 9 9 7 13 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S01
     - tile
     - synthesis, D = 8
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 2,109
     - sizing.rst
   * - S02
     - tile
     - synthesis, D = 10
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 2,283
     - sizing.rst
   * - F01
     - tile
     - function sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - F02
     - top
     - function sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - function.rst
   * - P01
     - tile
     - placement, D = 8, 31.968 um wide
     - -7.6
     - -15.9
     - not run
     - not run
     - not run
     - 2,524
     - tile_placement.rst
   * - P02
     - tile
     - placement, D = 10, south band region
     - +51.4
     - 0
     - not run
     - not run
     - not run
     - n/a
     - tile_placement.rst
   * - P03
     - tile
     - placement, 34.992 um wide
     - +27.1
     - 0
     - not run
     - not run
     - not run
     - n/a
     - tile_placement.rst
   * - P04
     - tile
     - placement, last delay stage in the band
     - +57.2
     - 0
     - not run
     - not run
     - not run
     - n/a
     - tile_placement.rst
   * - R01
     - tile
     - detailed route
     - +28.4
     - 0
     - +8.3
     - 0
     - 0
     - 2,937
     - tile_route.rst
   * - T01
     - top
     - placement, stand-in tile views
     - +31.4
     - 0
     - not run
     - not run
     - not run
     - n/a
     - top_placement.rst
   * - G01
     - tile
     - whole sign-off of R01: PASS
     - +60.1
     - 0
     - +10.0
     - n/a
     - 0
     - 2,937
     - tile_route.rst
   * - G02
     - tile
     - whole sign-off of R01 rebuilt: PASS
     - +60.1
     - 0
     - +10.0
     - n/a
     - 0
     - 2,937
     - tile_route.rst
   * - R02
     - tile
     - detailed route, gap in the south pins
     - +12.4
     - 0
     - +4.7
     - 0
     - 0
     - 2,958
     - tile_route.rst
   * - G04
     - tile
     - whole sign-off of R02: FAIL (record only)
     - +34.4
     - 0
     - +11.4
     - n/a
     - 0
     - 2,958
     - tile_route.rst
   * - G05
     - tile
     - whole sign-off of R02, recorded: PASS
     - +34.4
     - 0
     - +11.4
     - n/a
     - 0
     - 2,958
     - tile_route.rst
   * - T02
     - top
     - placement, views of R01
     - +50.0
     - 0
     - not run
     - not run
     - not run
     - 76,898
     - top_placement.rst
   * - T03
     - top
     - fill, GDS and views, tiles R01
     - +11.2
     - 0
     - +1.9
     - 0
     - 0
     - 77,329
     - top_route.rst
   * - G03
     - top
     - whole sign-off of T03: FAIL
     - +126.7
     - 0
     - +3.3
     - n/a
     - 9,625
     - 77,329
     - top_route.rst
   * - T04
     - top
     - placement, new grid; stopped in routing
     - +40.0
     - 0
     - not run
     - not run
     - not run
     - 76,909
     - top_placement.rst
   * - T05
     - top
     - detailed route, tiles R02
     - +18.0
     - 0
     - +4.3
     - 0
     - 39 (router)
     - 77,380
     - top_route.rst
   * - T06
     - top
     - ECO, fill, GDS and views, tiles R02
     - -0.2
     - -0.2
     - +1.1
     - 0
     - 0 (router)
     - 77,448
     - top_route.rst
   * - G06
     - top
     - whole sign-off of T06, stopped after its first checks
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 77,448
     - top_route.rst
   * - T07
     - top
     - T06 with the ECO on the enable switching, fill, GDS, views
     - -2.0
     - -2.3
     - +2.0
     - 0
     - 0 (router)
     - 77,503
     - top_route.rst
   * - G07
     - top
     - whole sign-off of T07: FAIL (clocks), drop open
     - +127.8
     - 0
     - +4.2
     - n/a
     - 0
     - 77,503
     - top_route.rst
   * - X01
     - top
     - flat timing of T07 with R02, SS and FF
     - +66.2
     - 0
     - +3.3
     - n/a
     - n/a
     - n/a
     - top_route.rst
   * - I01
     - top
     - own drop check of T07 (0.890% VDD, 0.965% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_route.rst
   * - T08
     - top
     - regions end before the trees, hubs sized from their cells, timing by the tables, stub layers held
     - +47.4
     - 0
     - +7.9
     - 0
     - 0 (router)
     - 77,106
     - top_closure.rst
   * - G08
     - top
     - sign-off of T08, clocks, slack and electrical only: FAIL (electrical, 9 enable pins 1.6% over)
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - 77,106
     - top_closure.rst
   * - T09
     - top
     - T08 with the lanes' register taps balanced
     - +27.7
     - 0
     - +1.9
     - 0
     - 0 (router)
     - 76,950
     - top_closure.rst
   * - T10
     - top
     - T09 with the tiles 7 ps ahead at FF and 20% slew margin in the ECO
     - +35.5
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 77,031
     - top_closure.rst
   * - G10
     - top
     - whole sign-off of T10: clocks met (port skew 6.9 ps), drop open; FAIL only on the stale clocks row
     - +43.8
     - 0
     - +6.5
     - n/a
     - 0
     - 77,031
     - top_closure.rst
   * - X02
     - top
     - flat timing of T10 with R02, SS and FF
     - +35.5
     - 0
     - +3.8
     - n/a
     - n/a
     - n/a
     - top_closure.rst
   * - I02
     - top
     - own drop check of T10: FAIL (1.099% VDD, 1.144% VSS on the band)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_closure.rst
   * - T11
     - top
     - T10 with padded port buffers and the tiles 3 ps ahead, not kept
     - +36.4
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 76,988
     - top_closure.rst
   * - I03
     - top
     - own drop check of T11: FAIL (0.933% VDD, 1.360% VSS at the strip's top row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_closure.rst
   * - G11p
     - top
     - sign-off of T11, power only (304.4 mW), for the drop check I03
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 76,988
     - top_closure.rst
   * - X03
     - top
     - flat timing of T11 with R02, SS and FF
     - +36.4
     - 0
     - +5.5
     - n/a
     - n/a
     - n/a
     - top_closure.rst
   * - T12
     - top
     - T10 routed again with the stub nets first (a 4 um length bound), not kept: 3,678 stubs jog
     - +35.5
     - 0
     - +4.3
     - 0
     - 0 (router)
     - 77,031
     - top_closure.rst
   * - C01
     - both
     - make signoff of commit 194d97d from a clean checkout: tile PASS, top OPEN (drop), own drop check FAIL
     - +43.8
     - 0
     - +6.5
     - 0
     - 0
     - 77,031
     - clean_run.rst
   * - C02
     - both
     - make signoff of commit 9d777f0 (release 1.0) from a clean checkout: tile PASS, top OPEN (drop), own drop check FAIL
     - +43.8
     - 0
     - +6.5
     - 0
     - 0
     - 77,031
     - clean_run.rst
   * - T13
     - top
     - north pins clear of the M7 pairs, outline stacks moved via by via, port buffers padded on both sides, not kept: 655 router faults, 4,005 jogs
     - +15.7
     - 0
     - +2.6
     - 0
     - 655 (router)
     - 77,040
     - supply_edges.rst
   * - T14
     - top
     - as T13, padded on the east side only, not kept: 655 router faults
     - +47.0
     - 0
     - +4.9
     - 0
     - 655 (router)
     - 76,985
     - supply_edges.rst
   * - I04
     - top
     - own drop check of T14: FAIL (band 1.029% VDD, 1.059% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - T15
     - top
     - as T14, the outline stacks moved as a whole and the rails' M2 widened (routing stage; database rebuilt as T16)
     - +40.3
     - 0
     - +7.9
     - 0
     - 0 (router)
     - n/a
     - supply_edges.rst
   * - T16
     - top
     - as T15, padded on both sides, not kept: 3,951 jogs
     - +43.1
     - 0
     - +0.2
     - 0
     - 0 (router)
     - 77,097
     - supply_edges.rst
   * - T17
     - top
     - as T15 without padding, port buffers dealt over the band's rows
     - +29.2
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 77,011
     - supply_edges.rst
   * - I05
     - top
     - own drop check of T17: PASS (band 0.572% VDD, 0.631% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - X04
     - top
     - flat timing of T17 with R02, SS and FF
     - +29.2
     - 0
     - +3.7
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - T18
     - top
     - as T17, padded on the east side, 7 threads
     - +39.2
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 76,934
     - supply_edges.rst
   * - I06
     - top
     - own drop check of T18: PASS (band 0.564% VDD, 0.627% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - X05
     - top
     - flat timing of T18 with R02, SS and FF
     - +39.2
     - 0
     - +6.7
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - T19
     - top
     - T18's flow on 8 threads (commit 2e48b92): the same database as T18
     - +39.2
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 76,934
     - supply_edges.rst
   * - X06
     - top
     - flat timing of T19 with R02, SS and FF
     - +39.2
     - 0
     - +6.7
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - G12
     - top
     - whole sign-off of T19 with --record: 28 checks pass; levels FAIL and the drop passed only because the tile's own run was not in that build folder, so the tiles drew no power (redone in G12b)
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 76,934
     - supply_edges.rst
   * - G12b
     - top
     - sign-off of T19, power, drop and levels with --record, the tile's run in place: 303.8 mW, levels pass, drop open (7.03% VDD, 6.74% VSS, the tool: row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 76,934
     - supply_edges.rst
   * - I07
     - top
     - own drop check of T19 with G12b's power: PASS (band 0.564% VDD, 0.627% VSS; strip 0.511% and 0.549%; crossings 0.788% and 0.521%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - supply_edges.rst
   * - C03
     - both
     - make signoff of commit 2665a40 (release 1.1) from a clean checkout: tile PASS, top OPEN (drop, tool: row), every own check PASS
     - +46.9
     - 0
     - +6.2
     - 0
     - 0
     - 76,934
     - clean_run.rst
   * - T20
     - top
     - T19 with each south port buffer started with its input pin under its port's track, not kept: 4,144 jogs (1,856 M3, 2,288 M5)
     - +33.8
     - 0
     - +4.0
     - 0
     - 0 (router)
     - n/a
     - supply_edges.rst
   * - V01
     - tile
     - spare stage on G05's routed tile: 16 groups, 224 cells, 32 tie nets routed, 41 other nets' wires moved; flow figures
     - +11.9
     - 0
     - +4.8
     - n/a
     - 0 (router)
     - 2,987
     - spares.rst
   * - V02
     - top
     - spare stage on T19: 35 groups, 490 cells, 70 tie nets routed, 412 other nets' wires moved
     - +39.0
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 76,934
     - spares.rst
   * - T21
     - top
     - lane taps balanced on the hub registers after the tile pins are fed, to 4 ps, on 1.1's tile views, lead 7 ps: taps 2.6 ps apart at the tree stage, 3,636 jogs, not kept
     - +33.5
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 76,988
     - spares.rst
   * - T22
     - top
     - T21's tree on the tile views with spares (commit 0fca6ce): results' hold 3.5 ps, samples' 22.6 ps, 12.0% SLVT, not kept
     - +73.4
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 76,951
     - spares.rst
   * - T23
     - top
     - tiles level with the top's registers at FF (lead 0, commit 8720b8e): taps 1.5 ps apart at the tree stage, results 11.4 ps, samples 14.3 ps, 3,649 jogs; release 1.2's layout
     - +37.5
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 76,965
     - spares.rst
   * - T24
     - top
     - as T23 with the tiles 3 ps behind: results 13.7 ps, samples 11.7 ps, 3,650 jogs, not kept
     - +41.6
     - 0
     - +6.3
     - 0
     - 0 (router)
     - 76,926
     - spares.rst
   * - E01
     - top
     - metal-only trial on a copy of a 1.2 candidate: spare_s16_inv0 and inv1 into u_apb_regs.prdata[2]'s net, 4 nets rerouted; frozen check FAIL on M1 (new VIA12 cuts counted as M1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - spares.rst
   * - E02
     - top
     - E01's result judged without the layer list: frozen check PASS (base_layers, pins, outline)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spares.rst
   * - I08
     - top
     - the command's drop check on C03 again, version 1.6d: 7.03% VDD, 6.74% VSS, unchanged (tool: row)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spares.rst
   * - G13
     - tile
     - whole sign-off of the tile with spares (V01's stage, rebuilt by make): SIGNOFF PASS
     - +34.2
     - 0
     - +11.4
     - 0
     - 0
     - 2,987
     - spares.rst
   * - G13b
     - tile
     - G13's tile again with --record, every check but the function checks, gatesim and DRC: figures written to runs/signoff.csv
     - +34.2
     - 0
     - +11.4
     - 0
     - n/a
     - 2,987
     - spares.rst
   * - G14
     - top
     - sign-off of T23 with --record, every check but the function checks, gatesim and DRC: 21 pass, drop open (7.03% VDD, 6.75% VSS, the tool: row), goals errs only on the testbench figure that the run left out
     - +45.3
     - 0
     - +6.9
     - 0
     - n/a
     - 76,965
     - spares.rst
   * - I09
     - top
     - own drop check of T23 with G14's power: PASS (band 0.562% VDD, 0.634% VSS; strip 0.537% and 0.608%; crossings 0.788% and 0.521%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spares.rst
   * - C04
     - both
     - make signoff of commit 3167a8b (release 1.2) from a clean checkout beside the locked limits: tile PASS (lock check among its 28), top OPEN (drop, tool: row), every own check PASS
     - +45.3
     - 0
     - +6.9
     - 0
     - 0
     - 76,965
     - clean_run.rst
   * - E03
     - top
     - make top-metal-trial on T23, the release layout: 4 nets rerouted, no cell changed, 0 router violations, +16.5 ps at SS; frozen check FAIL on M1 as in E01
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - spares.rst
   * - E04
     - top
     - revision 1's first table through the stage (connect, trim, held route): 19 pins without access points (anchors off track, a tie wire left over a spare's pin); not spliced
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision1.rst
   * - E05
     - top
     - anchors at the ends of wire pieces, router patches no longer hold a trimmed wire: 3 router markers on new wires (EOL at spare_s07_nand0)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 (router)
     - n/a
     - revision1.rst
   * - E06
     - top
     - spare_s07_nand1 in its place: 0 markers on new wires; worst hold at FF through the change 26.8 ps
     - n/a
     - n/a
     - +26.8
     - n/a
     - 0 (router)
     - n/a
     - revision1.rst
   * - E07
     - top
     - make top-metal-trial, trial table with a spare flop's clock on a clock leaf: the anchor on the leaf's M4 stayed open
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 open (router)
     - n/a
     - revision1.rst
   * - E08
     - top
     - anchors on M2 and M3 at a crossing track: trial routes; frozen check with M5 to M7 held PASS (7 of 7), 0 cells added, removed, resized or moved, 5 nets rerouted
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - revision1.rst
   * - E09
     - top
     - make revision1-final on 1.2's block (rebuilt bit for bit): 17 spares, 43 nets touched, 36 routed on M2 to M4; frozen check and goals PASS, 43 nets rerouted
     - n/a
     - n/a
     - +26.8
     - n/a
     - 0 (router)
     - 76,965
     - revision1.rst
   * - G15
     - top
     - whole sign-off of revision 1 (E09) without the tile's own run beside it: 29 pass; levels FAIL (no tile run), record ERROR (no row); drop void (tiles without power)
     - +45.3
     - 0
     - +6.9
     - 0
     - 0
     - 76,965
     - revision1.rst
   * - G16
     - tile
     - whole sign-off of the tile in G15's folder: SIGNOFF PASS
     - +34.2
     - 0
     - +11.4
     - 0
     - 0
     - 2,987
     - revision1.rst
   * - G17
     - top
     - revision 1 with --record beside G16, every check but coverage, mutants, gatesim and DRC: figures written to runs/signoff.csv; drop open (7.03% VDD, 6.75% VSS, the tool: row)
     - +45.3
     - 0
     - +6.9
     - 0
     - n/a
     - 76,965
     - revision1.rst
   * - I10
     - top
     - own drop check of revision 1 with G17's power: PASS (band 0.562% VDD, 0.634% VSS; strip 0.537% and 0.608%; crossings 0.788% and 0.521%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision1.rst
   * - M01
     - top
     - revision 1's GDS against 1.2's, layer by layer: V1, M2, V2, M3, V3 and M4 change; M1 and V4 to M7 do not
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision1.rst
   * - H01
     - tile
     - 1.125 GHz grade, 1.0625 GHz repair aims (10/20/15/10 ps), flow to routing: worst paths slicer residuals into the sum tree
     - +18.5
     - 0
     - +7.6
     - n/r
     - n/r
     - 2,942
     - grade_1125.rst
   * - H02
     - tile
     - as H01 with aims 50/50/40/25 ps: placed +45.1, routed +37.1 (flow); the command's slack +47.8, hold +10.5; drop 1.050% VSS at the clock root on the 4.32 um M5 pitch (fails 1.0%)
     - +47.8
     - 0
     - +10.5
     - n/r
     - 0
     - 2,963
     - grade_1125.rst
   * - H03
     - tile
     - as H02 with the M5 pitch 2.16 um: drop 0.512%, the command's setup +2.3 ps
     - +2.3
     - 0
     - +11.5
     - n/r
     - 0
     - 2,991
     - grade_1125.rst
   * - H04
     - tile
     - as H02 with the M5 pitch 3.024 um: drop 0.838%, 132 feed points a net
     - +57.5
     - 0
     - +10.7
     - n/r
     - 0
     - 2,987
     - grade_1125.rst
   * - H05
     - top
     - 1.125 GHz block on the H02 tile, 1.0625 GHz aims (10/5/5 ps): placed +43.4, tree +30.5, global route +21.5, routed +16.8 (flow)
     - +16.8
     - 0
     - +5.5
     - n/r
     - n/r
     - n/r
     - grade_1125.rst
   * - H06
     - top
     - as H05 on the H04 tile, to the final stage and flat timing: worst path lane 0's estimate feedback behind three repair buffers (flat and top +7.9 ps); loop least +51.3 ps
     - +7.9
     - 0
     - +7.1
     - n/r
     - 0
     - 77,138
     - grade_1125.rst
   * - G18
     - tile
     - whole sign-off of H04: every check passes but electrical (7 scan enable pins 0.1% over the slew limit at SS)
     - +57.5
     - 0
     - +10.7
     - n/a
     - 0
     - n/r
     - grade_1125.rst
   * - H07
     - tile
     - as H04 with the electrical repair at a 20% margin: the command's setup +58.1, hold +9.5, drop 0.848%, electrical PASS
     - +58.1
     - 0
     - +9.5
     - n/r
     - 0
     - 2,984
     - grade_1125.rst
   * - H08
     - top
     - block on the H07 tile with aims 45/35/25 ps: tree +57.0, global route +40.9, routed +49.8, final +46.5 (flow); flat SS +46.5, FF hold +7.2
     - +46.5
     - 0
     - +7.2
     - n/r
     - 0
     - 77,218
     - grade_1125.rst
   * - G19
     - tile
     - whole sign-off of H07 (mpic_tile_1125), recorded: SIGNOFF PASS
     - +58.1
     - 0
     - +9.5
     - n/a
     - 0
     - 3,013
     - grade_1125.rst
   * - G20
     - top
     - whole sign-off of H08 (mpic_top_1125) beside G19, recorded: every check passes but the drop (5.95% VDD, 5.57% VSS at tile centre nodes, tool row)
     - +58.1
     - 0
     - +6.9
     - n/a
     - 0
     - 77,218
     - grade_1125.rst
   * - I11
     - top
     - own drop check of H08 with the power of G20 and G19 (make GRADE=1125 top-ir): PASS, 0.866% VSS in the strip at worst, at most 1.684% composed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_1125.rst
   * - J01
     - tile
     - RVT scan flops, RVT clock tree, power recovery after the tree's and global routing's last setup repair; power run: 17.450 mW
     - +42.7
     - n/r
     - +10.7
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J02
     - tile
     - J01 with power priced in placement and repair (area per power 1, slack spent for power): 17.324 mW
     - +11.5
     - n/r
     - +12.6
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J03
     - tile
     - J01 with leaf clusters of 30 sinks within 25 um: 17.767 mW
     - +26.9
     - n/r
     - +14.1
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J04
     - tile
     - J02 with placement density 0.85, measured before the spare stage, which found no room: 17.253 mW
     - +36.2
     - n/r
     - +9.6
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J05
     - tile
     - J02 with synthesis aimed at the whole period: 17.499 mW
     - +22.3
     - n/r
     - +12.9
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J06
     - tile
     - J02 with a clock tree of BUFx4 and BUFx6f: 484 tree cells, 18.084 mW
     - +27.8
     - n/r
     - +11.6
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J07
     - tile
     - J02 with a clock tree of BUFx4 alone: 62 ps clock slew at placement, global routing stopped (GRT-0116)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J08
     - tile
     - J02 with a skew bound of 100 ps: the same tree and layout as J02
     - as J02
     - n/r
     - as J02
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J09
     - tile
     - J02 with area recovery in the first round after detailed routing: 2 cells more than J02, not measured
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J10
     - tile
     - J02 with recovery keeping 0 ps and -10 ps of setup: the same layout as J02
     - as J02
     - n/r
     - as J02
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J11
     - tile
     - J02 with a tree of BUFx4 to BUFx12 without BUFx12f: 17.421 mW
     - +39.0
     - n/r
     - +12.9
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J12
     - tile
     - J02 with a tree of BUFx8, BUFx10 and BUFx12: 17.632 mW
     - +42.5
     - n/r
     - +3.8
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J13
     - tile
     - J02 with placement density 0.80, measured before the spare stage, which found no room: 17.349 mW
     - +19.0
     - n/r
     - +13.3
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J14
     - tile
     - J02 with placement density 0.75: 17.565 mW
     - +30.9
     - n/r
     - +13.4
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J15
     - tile
     - J02 with the LVT clock tree: 17.061 mW, the build's tile
     - +40.5
     - n/r
     - +13.4
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J16
     - tile
     - J15 with power worth twice the area: 17.092 mW
     - +37.7
     - n/r
     - +13.1
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J17
     - tile
     - J15 with power priced on random inputs: 17.110 mW
     - +43.7
     - n/r
     - +10.6
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J20
     - top
     - block on the J02 tile, RVT flops and power recovery at the top: own cells 17.152 mW, block 294.34 mW; setup missed on u_cfg_cdc.config_copy[39] to lane 3's config_gain[3]
     - -13.7
     - n/r
     - +8.8
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J21
     - top
     - block on the J15 tile, LVT flops, no recovery: own cells 17.151 mW, 3,212 hold buffers
     - +42.6
     - n/r
     - +7.9
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J22
     - top
     - J21 with the tiles clocked 10 ps later: own cells 17.094 mW, 2,870 hold buffers
     - +44.7
     - n/r
     - +9.0
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J23
     - top
     - J21 with the tiles clocked 20 ps later: own cells 16.626 mW, 1,134 hold buffers; flat SS +33.1 ps, FF hold +8.9 ps; port-register skew 37.9 ps; the build's block
     - +46.7
     - n/r
     - +7.1
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - J24
     - top
     - J23 pointed at J15's power run, which had not judged the tile's GDS: 16.626 mW with the tiles at no power, goal power_mw at least 200 FAIL, levels FAIL
     - n/a
     - n/r
     - n/a
     - n/r
     - n/r
     - n/r
     - power_lp.rst
   * - G21
     - tile
     - whole sign-off of J15 (mpic_tile_lp), recorded: every check passes but the power goal, 17.061 mW against 16.53 mW (pending row)
     - +40.5
     - 0
     - +13.4
     - n/a
     - 0
     - 2,908
     - power_lp.rst
   * - G22
     - top
     - whole sign-off of J23 (mpic_top_lp) beside G21, recorded: every check passes but the drop (6.68% VDD, 6.41% VSS at tile centre nodes, tool row) and the power goal, 289.6 mW against 279.6 mW (pending row)
     - +46.7
     - 0
     - +7.1
     - n/a
     - 0
     - 76,990
     - power_lp.rst
   * - I12
     - top
     - own drop check of J23 with the power of G22 and G21 (make GRADE=lp top-ir): PASS, 0.748% VDD at the tiles' crossings at worst, at most 1.606% composed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_lp.rst
   * - C05
     - both
     - make signoff of commit 43c819b (release 1.3) from a clean checkout beside the locked limits: tile PASS, 1.2's block OPEN and revision 1 OPEN (each the drop alone, tool: rows), revision 1's frozen check and goals PASS, every own check PASS
     - +45.3
     - 0
     - +6.9
     - 0
     - 0
     - 76,965
     - clean_run.rst
   * - C06
     - both
     - make signoff of commit 14e4402 (release 1.4) from a clean checkout beside the locked files: both grades built; mpic_tile and mpic_tile_1125 PASS, 1.2's block, revision 1 and the 1.125 GHz block OPEN (each the drop alone, tool: rows), every own check of both grades PASS, the 1.0625 GHz final DEFs as C05's; the row gives the 1.125 GHz block
     - +58.1
     - 0
     - +6.9
     - 0
     - 0
     - 77,218
     - clean_run.rst
   * - C07
     - both
     - make signoff of commit 7e3255f (release 1.5) from a clean checkout beside the locked files: all three builds; mpic_tile and mpic_tile_1125 PASS, 1.2's block, revision 1 and the 1.125 GHz block OPEN (the drop alone, tool: rows), the low-power tile OPEN (its power goal, 17.061 mW) and block OPEN (drop, power goal 289.6 mW, levels with the tile), every own check of the three builds PASS, the five earlier final DEFs as C05's and C06's; the low-power tile's DRC draws covered all 56 windows, the block's 201 of 1,005; the row gives the low-power block
     - +46.7
     - 0
     - +7.1
     - 0
     - 0
     - 76,990
     - clean_run.rst
   * - K01
     - tile
     - whole sign-off of the first D = 6 tile (74 steps, low-power settings, M5 pairs every 4.32 um): every check passes but the drop, 1.83% VDD beside a clock leaf buffer 3.7 um east of the last M5 pair, and the record; 14.363 mW, clock slew 57.4 ps
     - +38.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,464
     - d6.rst
   * - K02
     - top
     - first D = 6 block on K01's tile with the tiles clocked 20 ps later, the flow's routed report: hold +3.5 ps at FF on the FFE samples into the tile pins, under the 5 ps floor
     - +38.7
     - 0
     - +3.5
     - 0
     - 0
     - n/r
     - d6.rst
   * - K03
     - tile
     - K01 with M5 pairs every 3.888 um: drop 1.40% VDD and 1.55% VSS on the row of clock buffers midway between M6 crossings; clock slew 62.9 ps at TT on a 58 um M3 leaf wire
     - +32.0
     - 0
     - +13.7
     - 0
     - 0
     - 2,486
     - d6.rst
   * - K04
     - top
     - whole sign-off of the block on K03's tile with the tiles clocked 10 ps later: every check passes but the drop (4.16% VDD at tile centre nodes, tool row), levels (tile failed) and record; 244.3 mW
     - +45.2
     - 0
     - +8.6
     - 0
     - 0
     - 65,535
     - d6.rst
   * - K05
     - tile
     - K03 with M6 crossings every 5.4 um and leaf clusters of at most 20 um: drop 0.97% VSS, clock slew 57.6 ps; scan_en slew 0.326 ns at 21 pins fails
     - +42.2
     - 0
     - +12.0
     - 0
     - 0
     - 2,476
     - d6.rst
   * - K06
     - top
     - sign-off of the block on K05's tile, stopped at its DRC to free cores (K04 had judged the same block)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - d6.rst
   * - K07
     - tile
     - K05 with a 20% slew margin before routing: scan_en met, clock slew 62.9 ps at TT fails, drop 0.99%
     - +37.3
     - 0
     - +11.3
     - 0
     - 0
     - 2,480
     - d6.rst
   * - K08
     - tile
     - K07 with at most 20 um between tree cells and without the cluster bound, the flow's routed report: leaf buffers unmoved, tree skew 85.5 ps, clock slew 62.1 ps; dropped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - d6.rst
   * - K09
     - tile
     - K07 with a 30 ps tree slew aim, the flow's report: 386 clock buffers on the row, clock slew 65.5 ps, 730 router violations left in the spare stage; dropped
     - n/r
     - n/r
     - n/r
     - n/r
     - 730
     - 2,506
     - d6.rst
   * - K10
     - tile
     - K07 with the tree priced on M3 wires: 305 clock buffers, clock slew 51.6 ps; drop 1.18% VSS and scan_en slew 0.352 ns at 44 pins fail; 15.410 mW
     - +41.3
     - 0
     - +12.2
     - 0
     - 0
     - 2,524
     - d6.rst
   * - K11
     - tile
     - K10 with M6 crossings on whole pitches (one on the buffers' row) and unbuffered wires of at most 40 um: every check passes but the record; drop 0.958%, clock slew 54.9 ps, 15.496 mW; the derivative's tile
     - +32.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,547
     - d6.rst
   * - K12
     - top
     - the block on K11's tile, whole sign-off with --record: every check passes but the drop (3.42% VDD, tool row) and levels; 265.0 mW; own drop check 0.641% at worst, 1.460% composed
     - +59.9
     - 0
     - +8.3
     - 0
     - 0
     - 65,512
     - d6.rst
   * - K13
     - tile
     - K11 signed off again with --record: SIGNOFF PASS
     - +32.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,547
     - d6.rst
   * - K14
     - top
     - K12's block signed off again with --record beside K13's passing tile, stopped at its DRC to free cores: every check run until then passed but the drop, open on its tool row; C08 then signed the same block off in full
     - +59.9
     - 0
     - +8.3
     - 0
     - n/r
     - 65,512
     - d6.rst
   * - C08
     - both
     - make signoff of commit 4a7473b (release 1.6) from a clean checkout beside the locked files: all four builds; mpic_tile, mpic_tile_1125 and mpic_tile_d6 PASS, 1.2's block, revision 1, the 1.125 GHz and the D = 6 blocks OPEN (the drop alone, tool: rows), the low-power tile and block OPEN as in C07, every own check of the four builds PASS, the seven earlier final DEFs as C05's to C07's, the D = 6 DEFs as K11's and K12's; the row gives the D = 6 block
     - +59.9
     - 0
     - +8.3
     - 0
     - 0
     - 65,512
     - clean_run.rst
   * - K15
     - tile
     - C08's D = 6 tile rebuilt bit for bit on another machine (final DEF e7c5dd6d...) and signed off again, for the block's power run: SIGNOFF PASS, 15.495 mW; its power by cell class is in doc/builds.rst
     - +32.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,547
     - d6.rst
   * - K16
     - top
     - C08's D = 6 block rebuilt bit for bit (bc7b6d3f...), the command's power and levels checks alone (--only) beside K15: 264.96 mW, own cells 17.03 mW; by cell class in doc/builds.rst
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - d6.rst
   * - Y01
     - top
     - revision 1's block laid out from revision 1's sources with the crossings' reset mend, by the block's own rules (make revision1-layout), and its own checks: all pass (flat SS +24.3/+22.6 ps, FF hold +8.5 ps, port skew 30.7 ps at SS, 28.32 um to the spares)
     - +24.3
     - 0
     - +8.5
     - 0
     - 0
     - 77,050
     - crossing_reset.rst
   * - Y02
     - tile
     - the 1.0625 GHz tile, C08's bit for bit, signed off again for the blocks' levels check: SIGNOFF PASS
     - +34.2
     - 0
     - +11.4
     - 0
     - 0
     - 2,987
     - crossing_reset.rst
   * - Y03
     - top
     - revision 1's block, whole sign-off with --record: every check passes but the drop (7.03% VDD, tool row), the frozen check holds pins, pin order and outline to 1.2's; 304.1 mW; own drop check 0.799% at worst, 1.778% composed
     - +37.1
     - 0
     - +8.2
     - 0
     - 0
     - 77,114
     - crossing_reset.rst
   * - Y04
     - top
     - the 1.125 GHz block laid out again from the mended sources, and its own checks: all pass (flat SS +65.5 ps, FF hold +6.8 ps, port skew 33.1 ps at SS against 44.4 ps)
     - +65.5
     - 0
     - +6.8
     - 0
     - 0
     - 77,099
     - crossing_reset.rst
   * - Y05
     - tile
     - the 1.125 GHz tile, C06's bit for bit, signed off again: SIGNOFF PASS
     - +58.1
     - 0
     - +9.5
     - 0
     - 0
     - 3,013
     - crossing_reset.rst
   * - Y06
     - top
     - Y04's block, whole sign-off with --record: FAIL on electrical, 8 pins over the slew limit at SS (0.357 ns against 0.32 ns), all behind an INVx1 that timing repair hung off the scan_en tree; the drop open (tool row)
     - +72.6
     - 0
     - +6.5
     - 0
     - 0
     - 77,162
     - crossing_reset.rst
   * - Y07
     - top
     - the low-power block laid out again from the mended sources, and its own checks: all pass (flat SS +33.1 ps, FF hold +4.4 ps, port skew 36.9 ps at SS)
     - +41.7
     - 0
     - +4.7
     - 0
     - 0
     - 76,925
     - crossing_reset.rst
   * - Y08
     - tile
     - the low-power tile, C07's bit for bit, signed off again: OPEN on its power goal alone, 17.061 mW
     - +40.5
     - 0
     - +13.4
     - 0
     - 0
     - 2,908
     - crossing_reset.rst
   * - Y09
     - top
     - the D = 6 block laid out again from the mended sources: its own port-skew check FAIL, 48.6 ps at SS against 47.05 ps, with 10 of the 16 tile pins behind a delay buffer; every other own check passes
     - +31.8
     - 0
     - +9.4
     - 0
     - 0
     - n/r
     - crossing_reset.rst
   * - Y10
     - top
     - DRC draws of Y01's revision 1 block at -j 3 beside the sign-off runs (make drc-draws), entered in runs/drc_draws.csv
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - crossing_reset.rst
   * - Y11
     - top
     - the D = 6 block with its tiles clocked 5 ps later than balanced instead of 10 ps: no delay buffer at the tile pins, port skew 40.6 ps at SS and 24.3 ps at FF, every own check passes; the tile's DEF unchanged
     - +34.4
     - 0
     - +7.8
     - 0
     - 0
     - 65,502
     - crossing_reset.rst
   * - Y12
     - top
     - Y07's block, whole sign-off with --record: FAIL on electrical, 8 pins over the slew limit at SS (0.351 ns) behind inverters off the scan_en tree; open on the drop, the power goal (289.46 mW) and levels
     - +49.1
     - 0
     - +3.6
     - 0
     - 0
     - 76,989
     - crossing_reset.rst
   * - Y13
     - top
     - the ECO stage repairs nets off the scan_en tree that are over a slew limit: one net in the 1.125 GHz block and two in the low-power block repaired, none left; 1.2's, revision 1's and the D = 6 blocks' final DEFs unchanged; the own checks of the three builds pass again
     - +65.2
     - 0
     - +6.8
     - 0
     - 0
     - 77,099
     - crossing_reset.rst
   * - Y14
     - tile
     - the D = 6 tile, K11's bit for bit, signed off again: SIGNOFF PASS
     - +32.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,547
     - crossing_reset.rst
   * - Y15
     - top
     - Y11's D = 6 block, whole sign-off with --record: every check passes but the drop (3.42% VDD, tool row); 265.1 mW; own drop check 0.647% at worst, 1.460% composed
     - +42.0
     - 0
     - +6.5
     - 0
     - 0
     - 65,565
     - crossing_reset.rst
   * - Y16
     - top
     - Y13's 1.125 GHz block, whole sign-off with --record: every check passes but the drop (5.95% VDD, 5.57% VSS, tool row); 327.2 mW; own drop check 0.837% at worst
     - +72.9
     - 0
     - +6.4
     - 0
     - 0
     - 77,163
     - crossing_reset.rst
   * - Y17
     - top
     - Y13's low-power block, whole sign-off with --record: open on the drop (6.68% VDD, 6.41% VSS, tool row), the power goal (289.46 mW against 279.6 mW) and levels; every other check passes; own drop check 0.748% at worst
     - +49.2
     - 0
     - +4.2
     - 0
     - 0
     - 76,989
     - crossing_reset.rst
   * - Z02
     - top
     - DRC draws of revision 1's block (Y01's layout) at -j 3 beside C09 and later, seeds 3 to 9 and 40 to 42: all clean, 750 of 1,005 windows in 13 draws with seeds 0 to 2
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - crossing_reset.rst
   * - Z03
     - both
     - DRC draws at -j 3: the three product tiles to full coverage (56 of 56 each, 10 to 15 draws) and seed 1 of the 1.125 GHz block (300 of 1,005 with seed 0), all clean
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - crossing_reset.rst
   * - C09
     - both
     - make signoff of commit c7ed0a9 (the crossings' reset mend) from a clean checkout beside the locked files: all four builds; mpic_tile, mpic_tile_1125 and mpic_tile_d6 PASS, 1.2's block, revision 1, the 1.125 GHz and the D = 6 blocks OPEN (the drop alone, tool: rows), the low-power tile and block OPEN as in Y08 and Y17, every own check PASS, every final DEF as in Y01 to Y17 and release-defs PASS; the row gives revision 1's block
     - +37.1
     - 0
     - +8.2
     - 0
     - 0
     - 77,114
     - clean_run.rst
   * - Z01
     - top
     - the command's drop check alone (--only ir) on Y01's revision 1 block again, with version 1.6d: 7.034% VDD, 6.745% VSS at tile centre nodes, unchanged (tool row)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - crossing_reset.rst
