Top closure (T08 to T12, G08, G10, G11p, X02, X03, I02, I03)
=============================================================

The top of run T07 ended SIGNOFF FAIL in G07 on the skew of one port register.
These runs take the top's flow apart class by class. Each run started from the
previous one's database at the stage that changed, with the tile of run R02
(signed off in G05) in place; the tile was not rebuilt, since none of its inputs
changed. Slack is at SS for setup and FF for hold. "Flow" figures are the
router's own reading of the routed block, "sign-off" figures the command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Top clk_core spread at SS (ps)
     - Cells (no taps)
     - SLVT
   * - T07
     - (before)
     - -2.0 / +2.0
     - 102.0
     - 28,711
     - 16.4%
   * - T08
     - regions end before the trees, hubs sized from their cells, timing by the
       tables, scan_en seen switching at placement, stub layers held
     - +47.4 / +7.9
     - 73.0
     - 25,256
     - 10.2%
   * - T09
     - lanes' register taps balanced
     - +27.7 / +1.9
     - 23.7
     - 23,667
     - 6.4%
   * - T10
     - tiles 7 ps ahead of the registers at FF, ECO with 20% slew margin
     - +35.5 / +5.5
     - 18.1
     - 24,616
     - 6.5%
   * - T11
     - port buffers padded by a site, tiles 3 ps ahead
     - +36.4 / +5.5
     - 63.3
     - 23,989
     - 9.2%

Port-register skew (the clocks check)
-------------------------------------

G07 failed ``port_skew/func/SS/clk_core`` at 58.7 ps against 47.05 ps. The six
clk_core port registers of the top are the first and last flops of the scan
chains 16 to 18, which meet scan_in[16:18] and scan_out[16:18] (the chains are
stitched by location, so their ends fall wherever the order puts them; in T07
chain 17 began at g_lane[1].u_hub.bc_correction[34]). The register was late
because of its leaf: clkbuf_leaf_9_clk_core_lane1 stood at x = 206 um, 45 um
west of the 22 registers that it drove, on the west edge of lane 1's hub region.
Of T07's 267 leaf nets, 136 had their buffer over 20 um from their registers'
centre, nearly all on a region edge. The tree builder keeps its buffers out of a
placement region of which they are not a member, and the regions still stood
when the trees were built.

The regions now end once the placement is legal (they served global placement).
On T07's own placement the tree then left 17 leaves over 20 um, all of them
tile-pin leaves that are taken off the tree afterwards, and the top's registers
spread 33.0 ps at SS on placement wires, against 78.6 ps with the regions.

T08 showed a second cause: each lane's tree is built on its own, and lane 3's
came out a level short, its registers 50 ps ahead of the other lanes' at SS
(403.6 ps against 454 to 463 ps). A lane whose registers are early by more than
half a tap buffer's delay (25 ps) now gets one more buffer in front of its
register tap; in T09 lane 3 took two (394.5, 423.6, 448.0 ps against 448.6 ps
for lane 0). The routed top's registers then spread 23.7 ps (T09) and 18.1 ps
(T10) at SS, and G10 read the port registers well inside the limit::

  PASS  clocks (but for the row below)
        port_skew/func/SS/clk_core: 0.0069027 ns (at most 0.04705), g_lane[0].u_hub.tile_count[15]$_DFF_P_/CLK at 0.461, mean 0.4541; 0 of 6 port registers over
        port_skew/func/TT/clk_core: 0.0082779 ns (at most 0.04705) ...
        port_skew/func/FF/clk_core: 0.0093898 ns (at most 0.04705) ...
        slew/func/TT: 25.015 ps (at most 60), g_lane[0].u_hub.nominal_q[16]$_DFF_P_/CLK; 0 of 3663 pins over
        fail pending/*: nothing fails under the pending row mpic_top:clocks: remove the row

Hub placement
-------------

Each hub's region was two tile pitches wide (82.1 um, 46% full) above the
channel between its lane's tiles 1 and 2, and a lane's integrators spread over
112 to 121 um of wire inside one estimate register's paths (T05, T06; T07's
worst placed path had 112.5 um). The region is now sized from its cells' area at
60% fill (63.5 um wide) and centred on the mean x of the lane's tiles'
partial-sum and broadcast pins, which moved each hub about 2.5 um west. The worst
placed path then had 86.0 um of wire (T08).

The estimate loop of the routed block, worst setup path of each edge in the top
at SS, flat (X01 on T07, X02 on T10; doc/estimate_loop.rst has the final run's
table):

.. list-table::
   :header-rows: 1

   * - Edge
     - X01 slack (ps), wire (um)
     - X02 slack (ps), wire (um)
   * - 4, tile outputs to hub inputs
     - 230.3 to 540.4, 66 to 221
     - 495.5 to 591.6, 48 to 146
   * - 5, hub inputs to lane sums
     - 117.2 to 139.1, 32 to 47
     - 49.8 to 62.2, 32 to 127
   * - 6, lane sums to estimates
     - 256.9 to 331.3, 53 to 80
     - 209.9 to 255.8, 18 to 74
   * - 7, estimates to hub outputs
     - 146.6 to 159.2, 23 to 65
     - 48.0 to 65.0, 30 to 99
   * - 8, hub outputs to tile broadcast
     - 231.6 to 325.8, 195 to 273
     - 271.0 to 320.1, 131 to 215

The hub edges keep less slack than in X01 because the flow no longer repairs
them 130 ps beyond need (below); they now set the loop's least slack, about
50 ps, ahead of the tile's edge 1 (72.1 ps). The longest hub net in the table,
98 um on edge 5 of lane 2, runs from a tile_sum register beside its tile's
pins to the lane sums.

Flow against sign-off timing
----------------------------

On the same path the flow read -2.0 ps and the command +133.5 ps
(g_lane[1].u_hub.config_leak[3] to estimate_q[36], T07 and G07). The router's
default sign-off aim adds its own pricing of crosstalk, gate stacking and a 4%
share on top of the tables (it reads designs with clock gates slower), which
the command does not: the flop's clock-to-output alone read 105.3 ps against
68.5 ps by the tables. Read back on T07's routed database:

.. list-table::
   :header-rows: 1

   * - Reading of T07 (func)
     - SS setup
     - SS hold
     - FF hold
   * - the flow's default aim, the flow's extraction
     - -2.0
     - +14.3
     - +2.0
   * - by the tables, the flow's extraction
     - +117.2
     - +17.3
     - +3.4
   * - by the tables, the command's extraction
     - +127.6
     - +12.9
     - n/a
   * - the command (G07)
     - +127.8
     - +13.0
     - +4.2

With the command's parasitics the router's timer agrees with the command to
0.2 ps; the 10.4 ps left between the flow and the command on setup, and 4.3 ps on
hold at SS, come from the two extractions, whose cut resistances and corner
setting were found equal (a trial with the command's cut values and process
corner changed nothing). Every stage of the top now times by the tables
(``aim_at_signoff_by_tables``). On the routed T10 the two read:

.. list-table::
   :header-rows: 1

   * - T10 (ps)
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - the flow
     - +35.5
     - +5.5
     - +768.8
     - +7.7
   * - the command (G10)
     - +43.8
     - +6.5
     - +772.4
     - +6.5

All within 10 ps; the flow stays on the safe side for setup.
Less repair came with it: 28,711 cells and 16.4% SLVT in T07, 24,616 and 6.5% in
T10 (cell classes below). The tile keeps the old aim, since it is signed off
and none of its inputs changed; its flow reads it about 25 ps pessimistic.

South-edge stubs (review R7)
----------------------------

The router's hook file gave ``keep_nets_on_layer`` no body, so the south stubs
were never held to their pins' layers, and most M5 stubs ran on M3 beside the
pin (T07: ffe_sample_l0[101] dropped from its M5 pin to M3 within 0.2 um and ran
2 um on M3). With the layers held, an M5 stub now runs on its pin's track from
the pin to its buffer's row, and only the way into the buffer's pin leaves it.
The stub report tells those ways in from jogs: a wire off the track counts as a
jog unless it lies in the buffer's row between the track and the buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Stubs with a jog
     - Leaving the track only at a pin
     - Flat FF hold, samples / results (ps)
   * - T07 (report of the time)
     - 7,128
     - n/a
     - +3.3 / +9.3 (X01)
   * - T07 (report of now)
     - 5,112
     - 2,016
     - 
   * - T08
     - 3,657
     - 3,876
     - 
   * - T10
     - 3,677
     - 3,852
     - +17.0 / +3.8 (X02)
   * - T11
     - 4,069
     - 3,803
     - +10.2 / +5.7 (X03)

The jogs left are M3 stubs that step one or two tracks aside near the band's
buffer rows, where the buffers' pins and the neighbouring stubs take the track
(ffe_sample_l0[131]: M3 on its track to y = 2.511 um, then one track east). A
buffer placed with its input pin under its port's track would remove them;
buffers fixed on their ports' x did not route clean in the packed band (T05). A
third trial, T12, routed T10's clock-tree database again with the stub nets
given a length bound of 4 um, under which the router takes them first and lets
them give way last: 3,678 stubs still jogged (3,677 in T10), so the order of
routing is not the cause, and the trial was not kept. The jogs stay open.

scan_en repair
--------------

Placement's electrical repair now runs with scan_en free of its case analysis,
so it sees the enable switching as in shift and builds its tree by the slews
(T08: 54 slew faults found, 85 buffers; the enable's tree counts 260 cells in
T08 against 788 in T07). The ECO stage still does two things on the routed
block: it puts a buffer beside each of the 16 tiles' scan_en pins (21 fF each),
and it repairs the tree's slews with the enable switching. With 10% of each limit
in hand the command still read nine enable pins up to 1.6% over their limit in
T08 (G08, ``--only clocks,slack,electrical``)::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 9 pins over; worst rebuffer7343/A 0.3252 ns (at most 0.32), ...

so the ECO keeps 20% (T10: 2 faults found, 12 buffers added, 9 cells resized;
G10 passed electrical).

Top cell count by class
-----------------------

``python3 scripts/cell_classes.py`` on the routed DEFs; taps, fill and the tiles
are left out.

::

  class                             T07       T10
  port buffers                     7326      7327
  scan_en tree                      788       252
  clock tree                        353       378
  hold buffers                     3998      2182
  timing repair                    3723      2283
  electrical repair                 768       390
  ties                                0         0
  registers and clock gates        3686      3686
  synthesized logic                8053      8102
  all                             28695     24600

The synthesized netlist has 12,629 cells; with 7,327 port buffers, one on each
port that switches, and the tree, repair and hold cells, the routed top holds
about 24,600. The specification gives the measured size in place of the planned
10,000.

Flow stages
-----------

The stages after placement open through ``open_stage`` (flow/top/setup.tcl), and
setup and hold repair with a legal placement is ``repair_setup_and_hold``; the
report of the router's markers is ``router_violations``. The duplicates report
lists no repeated opening in flow/top any more.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Margin
     - Before
     - T10
     - Final
   * - tile VDD drop (G05, tile unchanged)
     - 0.990%
     - 0.990%
     - 0.990%
   * - top FF hold, sign-off
     - +4.2 ps (G07)
     - +6.5 ps
     - +6.5 ps (C02)
   * - flat FF hold, south edge
     - +3.3 ps (X01)
     - +3.8 ps (X02)
     - +3.8 ps (C02)

The block's own drop
--------------------

``make top-ir`` on T10 with G10's power failed where it had passed on T07 (I01)::

  VDD  cells     1.099     7.69  output4563 (112.6710, 0.8100)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  cells     1.144     8.01  output5828 (382.8870, 2.1600)
  VSS  sinks     0.649     4.54  sink_2646 (553.5960, 73.8240)
  TOP IR FAIL

The band's supply runs on the cells' M1 and M2 rails from the stacks at the
channels and at each tile's middle; under the quarter pairs the band has no
stacks, since they would stand on the stubs. Along a band rail between two
stacks the VSS drop rose from 2 mV at the stacks to 7.4 mV at the quarter
positions (T10; 6.3 mV in T07). The band's power was the same (4.20 mW against
4.28 mW) and so was the grid; T10's placement had packed more of the port
buffers into the same rows, so that a few rail stretches carried their current.
A trial on T10's routed database with a free site each side of every port
buffer read 0.771% VDD and 0.996% VSS, the VSS figure at a clock buffer in the
strip's top row. T11 took that padding into placement, with the tiles 3 ps
ahead of the registers in place of 7 (to even the south edge's hold). Its own
check (I03, with the power of its own run G11p)::

  VDD  cells     0.933     6.53  FILLER_3_8170 (441.2340, 0.8100)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  cells     1.360     9.52  clkbuf_0__04972_ (563.7060, 146.8800)
  VSS  sinks     0.649     4.54  sink_2646 (553.5960, 73.8240)
  TOP IR FAIL

The band passed, but a gated tree's root buffer stood in the strip's top row,
9.5 um from the nearest VSS feed, and read 1.360%. T11's clock also spread
63.3 ps at SS (the lanes' taps balanced within 25 ps, the tile pins over
41.6 ps), and 4,069 stubs jogged. T11 was not kept; the flow is T10's. The
drop on the band and at the strip's top row rests on the grid, not on one
placement, and stands in signoff/pending (key top-ir) with T10's figures. The
band's rails could take stacks under the quarter pairs if the tile left pin
gaps there, as it does at its middle; that changes the tile and its sign-off.
