Top clock tree, routing and sign-off (T03, G03, T05, G05)
==========================================================

T03: the first routed top
-------------------------

T03 took the placement T02 (runs/top_placement.rst) through the clock trees,
routing, fill, GDS and views, with the views of the routed tile R01. Slack is
at SS for setup and FF for hold, on placement wires up to the tree and on
extracted wires after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (no taps)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - 23,069
     - +50.0
     - not timed
     - SLVT 10.0%
   * - clock tree
     - 26,071
     - +4.6
     - +6.0
     - clk_core at the flops 422.7 to 489.1 ps (SS), 2,661 hold buffers
   * - global route, after repair
     - n/a
     - +13.7
     - -0.1 (1 endpoint)
     - no overflow
   * - detailed route and fill
     - 27,155
     - +11.2
     - +1.9
     - 0 router violations, SLVT 14.0%

Of the 14,408 south stubs, 7,283 have a jog, so the pin alignment of R7 holds
in x and layer at every port but the stubs do not all run straight.

G03: the first whole sign-off of the top
----------------------------------------

G03 is ``signoff run signoff/mpic_top.toml`` on T03, with the tile run G02 in
place. Verdict ``SIGNOFF FAIL``. Most checks failed only because the pending
list still held the rows written when the top was placed and nothing more
("nothing fails under the pending row"). The misses of the design were these::

  OPEN  structure   fail unread_input: 2 unread inputs not listed under [[allow]]: paddr[0], paddr[1]
  OPEN  electrical  fail slew/func/SS: 627 pins over; worst g_lane[0].u_hub.tile_sum[47]$_DFF_P_/SE 3.075 ns (at most 0.32)
  OPEN  ir          fail drop/VDD: 13.971 % (at most 1), 97.8 mV at g_lane[2].g_tile[0].u_tile (350.364, 69.12)
                    fail drop/VSS: 13.597 % (at most 1), 95.2 mV at g_lane[1].g_tile[1].u_tile (227.436, 69.12)
  OPEN  drc         fail rule/V6.S.1-2-3: 9625 of 'Min. spacing between V6 : 45nm' at (413.27, 142.02) ...
  OPEN  record      error run: runs/signoff.csv has no row for mpic_top

Its figures: setup +126.7 ps (func, SS), hold +3.3 ps (FF), 303.5 mW of which
285.0 mW are the sixteen tiles, 12,623 synthesized cells, clk_core skew 69 ps,
port-register skew 37.7 ps against 47.05, clock slew 48 ps. Routing, opens,
shorts, LVS, equivalence, gate simulation and crossings passed.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

- **Unread paddr[1:0].** The bank decodes whole words from paddr[11:2], as the
  register map says. The configuration now lists the two bits under
  ``[[allow]]`` with that reason.
- **Slew on scan enables.** The slow pins all hung on the scan_en tree. One
  BUFx2 of it stood at x = 371 um and drove sixteen flops of lane 0's hub at
  x = 43 to 70 um (83 fF of wire). Placement's electrical repair had built the
  tree, and setup repair, which times no path through a net under case
  analysis, then removed and re-inserted its buffers with no regard to their
  loads; the clock-tree and routing stages added to it (191 nets after
  placement, 241 at the end, the longest net 502 um). The placement script
  now holds the tree's nets as soon as electrical repair has built them. In a
  trial of the routed top with that change the router's report fell from 303
  pins past their limits to 2 (the scan_en pins of two tiles, 27% over).
- **V6 spacing.** The stacked vias from the rails to the M7 straps had V6 cuts
  34 nm apart. The grid script gave the M6 to M7 connection a cut pitch of
  0.078 um, but not the rails' stacks; it now gives both, and the cuts stand
  46 nm apart.
- **Drop.** The command's worst nodes are the tiles' own nodes, near each
  tile's centre: it puts a tile's whole current there, and the current then
  spreads through the tile's own M5 straps (the command's current files show
  the largest currents on the M6 straps nearest that node). That path lies in
  the tile and is judged by the tile's own run from the crossings. The
  project's own check (scripts/top_ir.tcl) draws each tile's current at its
  96 crossings a net instead. On T03 it gave::

    VDD  cells     3.537    24.76  load_slew10893 (558.2250, 135.8100)
    VDD  sinks     4.821    33.75  sink_1593 (348.2040, 105.8400)
    VSS  cells     4.183    29.28  load_slew10889 (558.6030, 135.5400)
    VSS  sinks     4.812    33.68  sink_1866 (393.7560, 73.8240)
    TOP IR FAIL

  The top's own cells dropped 3.5% of VDD in the strip's lowest row at
  x = 558 um, and 3.2% in the band (output buffers at y = 0.81 um): the rails,
  0.018 um wide, were fed only from the channels, 41 um apart. The grid also
  failed its half of the budget at the tiles' crossings, which sat up to
  17.5 um along M6 straps of 0.16 um from the nearest M7 strap. The
  grid now has an M7 pair every 10.26 um: three more over each tile, crossing
  every M6 strap. The rails reach each pair by stacked vias, except in the band
  under the two quarter pairs, where the stacks would stand on the tile pins'
  stubs; the tile leaves a gap of five grid steps in the middle of its south
  pins, and the middle pair passes the band there.

T05 and T06: the top with the new grid
--------------------------------------

T05 took the placement T05 (runs/top_placement.rst) through the tree and
routing with the changes above. Routed, it timed +18.0 ps at SS and +4.3 ps at
FF, with no overflow, but the router left 39 faults, all at y = 146.907 um
between north block pins (the scan outputs above each tile, pwdata[2:0] and
scan_out[18:16] at the centre) and VSS::

  Metal Spacing    (32.4720, 146.9070)  net:scan_out[0] net:VSS
  Lef58EolKeepOut  (320.1840, 146.9070)  net:pwdata[2] net:VSS

The pins reach 0.216 um into the die, and the new stacks on the strip's second
rail from the top (VSS, y = 146.88 um) stood beside them. The grid script now
leaves out the stacks of that rail within 0.35 um of a north pin (120 shapes);
the top rail keeps all of its stacks, its only way to M7. The routed top still
had 53 pins over a slew limit, the worst a tile's scan_en pin 39% over, and
those were left to the ECO stage below.

T06 is that run. Its routing took 30 minutes, 49 rounds of the repair on
extracted wires, most of them undone.

.. list-table::
   :header-rows: 1

   * - Stage (T06)
     - Cells (no taps)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - 22,796
     - +6.8
     - not timed
     - SLVT 11.9%
   * - clock tree
     - n/a
     - +2.3
     - +6.2
     - 2,083 hold buffers
   * - global route, after repair
     - n/a
     - +17.1
     - +5.2
     - no overflow
   * - detailed route
     - n/a
     - -0.2 (1 endpoint)
     - +1.1
     - 0 router violations, 53 pins over a slew limit
   * - ECO (scan_en)
     - n/a
     - -0.2 (1 endpoint)
     - +1.1
     - 16 tile scan_en buffers, no tree net over a limit, 0 router violations
   * - fill
     - 28,126
     - -0.2 (1 endpoint)
     - +1.1
     - SLVT 15.3%, 7,128 of 14,408 stubs with a jog

The flow times with its sign-off aim, which on this block reads far more
pessimistic than the command: on T03 the flow gave +11.2 ps and the command
+126.7 ps, both on the path g_lane[3].u_hub.tile_sum[182] to step[34]. The
cause of the gap was not looked into.

G06 and T07: the scan enable seen switching
-------------------------------------------

G06, a whole run on T06, was stopped once its first checks had ended, because
one of them showed that the flow had not seen what it reported::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 358 pins over; worst rebuffer7323/A 0.5 ns (at most 0.32), rebuffer7417/A 0.4796 ns (at most 0.32)

Both modes hold scan_en by case analysis, and under it the flow propagates no
slew from the port into the tree, so its repairs saw the tree's root as clean;
with the case analysis lifted, the flow's own report showed 384 pins over,
the worst 563.6 ps at rebuffer7323/A, behind a BUFx4 port buffer with a
505 ps output slew. The ECO stage now lifts the case analysis on scan_en and
opens only the tree's nets to electrical repair. A first version that left
every net open buffered 2,669 other nets and lost 219 ps of setup; with the
other nets held it added 564 buffers on the tree, sized 615 cells and kept the
timing::

  func_ss   -2.0 ps setup (2 endpoints)   +14.3 ps hold
  func_ff                                  +2.0 ps hold
  tile scan_en buffers 16, tree nets over a slew limit 0, router violations 0

T07 is T06 with that ECO, then fill, GDS and views: 28,711 cells (no taps, no
fill), SLVT 16.4%, clk_core at the flops 431.4 to 533.4 ps at SS.

X01: flat timing of T07
-----------------------

``make flat-timing`` times the block with all sixteen tiles, each level's final
netlist and extracted wires, one corner a session, in functional mode. The top's
port budgets count from the mean clk_core arrival at its own registers
(458.0 ps at SS). Every path meets the budgets; the least slack is hold at FF on
the samples (X01's reports; runs/excerpts now holds those of the release run C02)::

  SS  setup WNS +66.2 ps   hold WNS +17.3 ps
  FF  setup WNS +343.7 ps  hold WNS +3.3 ps
  FF  samples hold   +3.3 ps  ffe_sample_l1[104] -> g_lane[1].g_tile[0].u_tile/input_sample[104]
  FF  results hold   +9.3 ps  g_lane[3].g_tile[2].u_tile/u_correct.out_sample[71] -> mlse_sample_l3[471]
  SS  samples setup +242.9 ps, valids +217.1 ps, results +204.8 ps, valid out +287.2 ps

The estimate loop's table of X01 gives the worst
path of each of its nine stages in each lane. The tiles' stages are the
tightest: local copies to slicers +72.1 ps, slicers to the sum tree +86.6 ps
(90.7 um of wire), the tree to the tile outputs +99.5 ps. In the hubs the lane
sums have +117.2 to +139.1 ps, the estimates to the hub outputs +146.6 to
+159.2 ps, and the broadcast to the tiles +231.6 ps and more over up to 273 um
of wire. Flat, the hubs' integrators read over 100 ps better than the flow's
own timing of the top alone.

I01: the top's drop with the tiles drawing at their crossings
-------------------------------------------------------------

``make top-ir`` on T07, with the power of G07 for the block's cells and of G05
for each tile::

  VDD  cells     0.890     6.23  output5816 (382.1310, 0.8100)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  cells     0.965     6.75  output6740 (563.8410, 1.0800)
  VSS  sinks     0.649     4.54  sink_2646 (553.5960, 73.8240)
  TOP IR PASS

On T03 the same check read 3.5% and 4.8% (above). The worst cells are now the
band's output buffers in the middle of a stub group, about 7 um from a feed;
VSS stands 0.035 points under its limit.

G07: the whole sign-off of T07
------------------------------

``signoff run signoff/mpic_top.toml --record`` on T07, with the tile run G05 in
place and the pending list holding only the drop (runs/excerpts/G07_top_signoff.txt)::

  FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk_core: 0.058725 ns (at most 0.04705), g_lane[1].u_hub.bc_correction[34]$_DFF_P_/CLK at 0.5277, mean 0.469; 1 of 6 port registers over
        fail port_skew/func/TT/clk_core: 0.049116 ns (at most 0.04705), ...
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 7.0329 % (at most 1), 49.2 mV at g_lane[0].g_tile[1].u_tile (63.084, 69.12) [open: tool: ...]
        fail drop/VSS: 6.745 % (at most 1), 47.2 mV at g_lane[0].g_tile[3].u_tile (145.356, 69.12) [open: tool: ...]
  SIGNOFF FAIL mpic_top (not signed off): 27 passed; failed: clocks; open: ir

Its figures: setup +127.8 ps (func, SS, lane 0's hub, tile_sum[182] to
step[32]), hold +4.2 ps (FF, ffe_sample_l1[104] into lane 1's tile 0),
electrical clean (worst slew 240 ps of 320), clk_core skew 101.3 ps, clock
slew 51.2 ps, 306.8 mW (287.4 mW the tiles), 12,629 synthesized cells, 368,967
um of signal wire, DRC with no fault beyond a stock block's, LVS, equivalence,
gate simulation, crossings and levels passing.

The port-skew miss is new. The flop stands 45 um east of its clock leaf buffer
(clkbuf_leaf_9_clk_core_lane1 at x = 206 um, the flop at x = 251 um), a
consequence of the hubs' spread placement in T06; after routing the clock
arrivals at SS spread over 101 ps (418 to 498 ps in T05). An ECO that kept
every cell in place but the new and resized ones left the spread as it was, so
it was not kept. A second trial moved each top flop whose clock came over 35 ps
after the mean to a leaf within 20 um: timed there on the global routes of the
ECO's own edits, with a mean of 435.8 ps, it found no flop to move, and it was
not kept either. The skew at that register is listed in signoff/pending with
its figure, and a placement that keeps each hub's registers together is the
fix to try next.
