Spare cells and the lanes' clock taps (V01, V02, T21 to T24, E01 to E03, G13, G13b, G14, I08, I09)
===========================================================================================

Release 1.2 gives both levels spare groups for later changes in metal alone,
brings the top's lane taps back into balance, and tries one metal-only change
on a copy of the routed block. The RTL, the south pins and release 1.1's north
pins do not change. The tile keeps every cell of G05 and only gains its
spares; the top keeps release 1.1's netlist, floorplan and placement and is
laid out again from its clock tree. Flow figures below are the router's
reading on extracted wires at the final stage, setup at SS and hold at FF.

Spare stage
-----------

A group is 14 LVT cells with its own TIEHI and TIELO. The stage places each
group in the free sites nearest its planned place, FIRM, routes only the tie
nets, stops on a router violation or on any other cell moved, and writes
spares.csv. The first runs used copies of release 1.1's routed databases::

  V01 tile: 224 cells in 16 groups, 32 tie nets, 0 router violations,
            largest distance 18.25 um (limit 20), setup at SS 12.4 -> 11.9 ps,
            hold at FF 4.7 -> 4.8 ps (flow)
  V02 top:  490 cells in 35 groups, 70 tie nets, 0 router violations,
            largest distance 27.54 um in the strip (limit 30)

Nothing moved, but the detailed router shifted wires of other nets beside the
spares' pins to reach them: 41 nets in the tile, one of them a clock net, and
412 in the top, seven of them clock nets. In the tile this moved the timing
views by hundredths of a picosecond (an insertion delay of 874.857 ps for
874.852 ps), and the top's synthesis, which reads the tile's slow view, then
gave another netlist (926 SLVT cells against 864) that none of 1.1's floors
had been met on. The top's synthesis, floorplan, power grid and placement now
read a slow view written from the routed tile before its spare stage, which
is bit for bit release 1.1's view; the clock tree and all later steps read the
final views. With it the top's netlist, floorplan and placement are release
1.1's bit for bit (review row P6).

The spare report (``make spare-report-tile``, ``spare-report-top``) was seen
failing on a copy of V01's tile with spare_g05_xor0 removed::

  FAIL 1 spares of the list missing from the database: spare_g05_xor0
  FAIL group g05: xor 0 of 1
  FAIL hold2571 is 24.98 um from a whole group, over 20.0 um
  SPARES mpic_tile FAIL: 3 faults, first: 1 spares of the list missing from the database: spare_g05_xor0

``make tile-places`` compares every tile cell but the spares and fill with a
digest of G05's tile. It passes on the rebuilt tile (21,364 cells) and was seen
failing on a copy with one inverter moved by a site.

Lane taps
---------

In release 1.1 the lanes' hub registers came out 25.1 ps apart at the tree
stage at SS (T19: 440.4, 425.7, 415.3 and 438.7 ps), against 9 ps in 1.0. The
tree databases of C02 and C03 show three causes. Lane 2's tree came out with
71 buffers and 1,175 um of wire against 112 and 1,438 um, as the placement had
moved, so its registers arrived early. The balance added whole buffers of 25
to 29 ps at a tolerance of 25 ps, so C03's lane means, 18.9 ps apart, got
none (in C02 lane 3 was 50 ps early and two buffers happened to land it within
5 ps). And it measured before the tile clock pins were moved off the lane
trees, which made lanes 1 and 2 about 20 ps earlier and lanes 0 and 3 13 to
15 ps, so 18.9 ps became 25.1 ps. The bank's and crossings' 382 registers on
lane 1 move its mean by only 1.6 ps.

The balance now runs after the tile pins are fed, on the hub registers, to
4 ps. For an early lane it tries every pairing of a tap cell (eight LVT
buffers, 1.5 to 10 ps slower than BUFx12f) and a front cell (none, BUFx12f,
BUFx4) and keeps the nearest. Each lane's tile tap is then resized so that its
tiles keep their aim at FF. From the tree stage of T23::

  Lane register taps, hub registers' mean clock arrival at func_ss (ps)
  lane     before    after  cells
  0         440.9    439.8  BUFx12f_ASAP7_75t_L
  1         425.7    440.7  BUFx12f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L in front
  2         415.3    440.2  BUFx12f_ASAP7_75t_L, BUFx4_ASAP7_75t_L in front
  3         438.7    441.3  BUFx4f_ASAP7_75t_L
  spread     25.6      1.5

With the taps level, the tiles' lead of 7 ps at FF, which 1.0 chose when the
results had 18 to 30 ps of hold, now cost the results most of theirs: the band's
buffers were spread over its nine rows in 1.1, and the balance point moved.
Each ps of lead moves about 1 ps of hold between the results (mlse_sample
outputs) and the samples (ffe_sample inputs):

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views, lead at FF
     - Flow setup / hold (ps)
     - Results / samples hold (ps)
     - Stubs with a jog (M3 + M5)
     - SLVT
     - Kept
   * - T21
     - release 1.1's, 7 ps
     - +33.5 / +7.1
     - not read
     - 3,636
     - 6.2%
     - no
   * - T22
     - with spares, 7 ps
     - +73.4 / +3.5
     - 3.5 / 22.6
     - 3,566
     - 12.0%
     - no
   * - T23
     - with spares, 0
     - +37.5 / +7.1
     - 11.4 / 14.3
     - 3,649 (1,374 + 2,275)
     - 5.9%
     - yes
   * - T24
     - with spares, -3 ps
     - +41.6 / +6.3
     - 13.7 / 11.7
     - 3,650
     - 6.9%
     - no

T21 ran on release 1.1's tile views before the spare stage existed in the
top's flow; its hold at FF read +3.2 ps after the ECO and +7.1 ps only once
its spare stage had moved the port budgets' reference register. T22's repair
took 12% of the cells to SLVT for a setup that T23 meets with 5.9%. T23 is the
release layout, tiles level with the top's registers (review rows P7, P8).

Metal-only trial
----------------

``make top-metal-trial`` (flow/top/metal_eco.tcl) first ran on a copy of a
routed 1.2 candidate with its spares (T19's layout with V02's spares). It put spare_s16_inv0 and spare_s16_inv1
between u_apb_regs.prdata[2]'s register and its one functional load, the
inverter ahead of the prdata[2] output buffer, and left the scan load on the
register's net. The inverters' inputs came off the tie net. Four nets were
routed again (_00003_, spare_s16_low and the two new ones) and no other wire
changed; the router ended with no violation. The pair added 23.3 ps at SS
and 12.8 ps at FF: setup slack 2553.1 to 2529.8 ps and hold 94.8 to 113.0 ps
at SS, setup 2642.1 to 2629.3 ps and hold 39.9 to 49.7 ps at FF (flow).

The sign-off command's frozen check against the unchanged copy (scratch
configuration signoff/mpic_top.metal_trial.toml, keep base_layers, pins and
outline, layers M1) gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 4, and failed on M1 (E01)::

  fail layer/M1: 4 changes: _00003_ (VIA12 new at 330.993 142.371),
    spare_s16_inv0_out (VIA12 new at 331.101 142.515), spare_s16_inv1_out
    (VIA12 new at 332.235 143.523), spare_s16_low (VIA12 gone from 330.993 142.515)

The check counts a VIA12 as M1, and every pin of the kit is drawn on M1, so
any reconnected pin shows as an M1 change. Each new cut's M1 enclosure lies
inside its pin's M1 shape, so the drawn M1 did not change. The same result
without the layer list passed base_layers, pins and outline (E02).

``make top-metal-trial`` on the release layout itself (T23, bit for bit C04's
block) gave the same verdict (E03): no cell added, removed, resized or moved,
the same four nets rerouted, no router violation, base_layers, pins and
outline passing and M1 failing on four VIA12 cuts. There the pair added
16.5 ps at SS and 9.5 ps at FF (setup slack 2552.8 to 2536.2 ps and hold 95.1
to 107.1 ps at SS, setup 2642.0 to 2632.4 ps and hold 40.0 to 47.0 ps at FF,
flow). The next
release's metal-only change has to name its base layers with this in mind
(review row P9). Not run on the trial: routing, DRC, LVS, antenna, timing and
equivalence by the sign-off command; the pair's function is unchanged by
construction only.

Sign-off of the candidates
--------------------------

The tile with its spares, rebuilt by make, passed its whole sign-off (G13:
SIGNOFF PASS, setup +34.2 ps at SS, hold +11.4 ps at FF, against +34.4 and
+11.4 ps in 1.1). G13b and G14 ran every check but the function checks,
gatesim and DRC with --record on the tile and on T23, to renew
runs/signoff.csv, where the spares moved the cell areas by 1.0% (tile) and
3.0% (block). G14 read the block's setup +45.3 ps at SS and hold +6.9 ps at
FF; its goals check erred only on the testbench figure that the run left out.
The block's own drop check on T23 with G14's power passed (I09)::

  VDD  band      0.562     3.93  FILLER_3_10456 (564.6780, 0.8100)
  VDD  strip     0.537     3.76  clkbuf_1_0__f__04977_ (588.4380, 140.6700)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  band      0.634     4.44  FILLER_3_574 (31.0500, 1.0800)
  VSS  strip     0.608     4.26  clkbuf_6_0__f_clk_core_lane1 (232.1730, 145.2600)
  VSS  sinks     0.521     3.65  sink_2430 (521.1960, 73.8240)

Static drop by the command
--------------------------

The tool row of the block's drop was tried again with the sign-off command's
version 1.6d on C03's layout (I08). The command still puts each tile's current
on one node near the tile's centre and read 7.03% VDD and 6.74% VSS, as
before, and 7.03% and 6.75% on T23 (G14); the row stays.

Floors against release 1.1
--------------------------

Sign-off figures are the command's from the clean runs C03 (release 1.1) and
C04 (release 1.2); the rest come from the project's own checks in those runs.

.. list-table::
   :header-rows: 1

   * - Floor
     - Plan
     - 1.1 (C03)
     - 1.2 (C04)
   * - tile setup at SS
     - at least +25 ps
     - +34.4 ps
     - +34.2 ps
   * - tile hold at FF
     - at least +9 ps
     - +11.4 ps
     - +11.4 ps
   * - tile drop
     - at most 1.0%
     - 0.990% VDD
     - 0.991% VDD
   * - tile cells where G05 placed them
     - all but spares, ties and fill
     - G05's tile
     - 21,364 of 21,364 (``make tile-places``)
   * - block setup at SS
     - at least +30 ps
     - +46.9 ps
     - +45.3 ps
   * - block hold at FF
     - at least +5 ps
     - +6.2 ps
     - +6.9 ps
   * - flat setup at SS
     - at least +25 ps
     - +39.2 ps
     - +37.5 ps
   * - flat hold at FF
     - at least +3 ps
     - +6.7 ps
     - +7.1 ps
   * - south stubs with a jog
     - at most 3,750
     - 3,610
     - 3,649
   * - block's own drop, a tile's composed drop
     - pass, under 2%
     - pass, 1.778%
     - pass, 1.778%
   * - SLVT share of the block
     - at most 25%
     - 5.5%
     - 5.9%
   * - south pins
     - equal to constraints/mpic_top.south_pins.csv
     - equal
     - equal
   * - north pins
     - as in 1.1
     - 1.1's
     - unchanged (the floorplan DEF is 1.1's bit for bit)
   * - lanes' register taps at the tree stage
     - within 10 ps
     - 25.6 ps (T19)
     - 1.5 ps
   * - port-register skew, clk_core at SS
     - at most 47.05 ps
     - 16.2 ps
     - 7.2 ps
   * - logic cell to a whole spare group
     - tile 20 um, strip 30 um
     - no spares
     - 18.25 um, 27.54 um

Flat timing of C04 reads the least hold at FF of the samples 13.1 ps and of the
results 8.0 ps, where the flow's reading of T23 gave 14.3 and 11.4 ps.

What failed or went unchecked
-----------------------------

- The tile's spare stage moves wires of 41 other nets; the release keeps them,
  and the tile's sign-off judges the result.
- The lanes drift apart again after the tree stage, as routing slows the west
  trunk: 8.4 ps at SS at the final stage of T23 (457.5, 463.4, 457.9 and
  455.0 ps), 10.9 ps in T21. The plan's 10 ps is set at the tree stage.
- The frozen check of the trial fails with M1 held (E01, E03).
