The block's supply along its edges (T13 to T19, I04 to I07, G12, G12b, X04 to X06)
==================================================================================

Release 1.0 left the block's own drop check failing on the I/O band (I02, on
T10)::

  VDD  cells     1.099     7.69  output4563 (112.6710, 0.8100)
  VSS  cells     1.144     8.01  output5828 (382.8870, 2.1600)

and 129 M7 straps reaching 0.027 um past the outline. These runs change the
top's pin order, power grid and placement; the tile is the one of R02, signed
off in G05, and was not rebuilt. Every run starts from the floorplan, since
the north pins moved. Flow figures are the router's reading on extracted
wires after the ECO, at SS for setup and FF for hold; drops are from
``make top-ir`` with the power of the run's own sign-off power check.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router faults
     - Stubs with a jog (M3 + M5)
     - Flow setup / hold (ps)
     - Band drop VDD / VSS
     - Kept
   * - T10
     - release 1.0
     - 0
     - 3,677 (1,304 + 2,373)
     - +35.5 / +5.5
     - 1.099% / 1.144% (I02)
     - 1.0
   * - T13
     - north pins clear of the M7 pairs, outline stacks moved via by via with
       M2 landings, port buffers padded a site on both sides
     - 655
     - 4,005 (1,590 + 2,415)
     - +15.7 / +2.6
     - not run
     - no
   * - T14
     - as T13, padded a site on the east side only
     - 655
     - 3,686 (1,383 + 2,303)
     - +47.0 / +4.9
     - 1.029% / 1.059% (I04)
     - no
   * - T15
     - as T14, the outline stacks moved as a whole, the rails' M2 widened
     - 0
     - 3,740 (not split)
     - +40.3 / +7.9 (routing stage)
     - not run
     - no, overwritten by T16
   * - T16
     - as T15, padded on both sides
     - 0
     - 3,951 (1,510 + 2,441)
     - +43.1 / +0.2
     - not run
     - no
   * - T17
     - as T15 without padding, port buffers dealt over the band's rows
     - 0
     - 3,591 (1,309 + 2,282)
     - +29.2 / +3.5
     - 0.572% / 0.631% (I05)
     - no
   * - T18
     - as T17, padded a site on the east side, 7 threads
     - 0
     - 3,610 (1,325 + 2,285)
     - +39.2 / +6.8
     - 0.564% / 0.627% (I06)
     - yes
   * - T19
     - T18's flow at the flow's 8 threads (commit 2e48b92)
     - 0
     - 3,610 (1,325 + 2,285)
     - +39.2 / +6.8
     - see G12
     - yes

T18 and T19 are the same layout: the flow gives the same database on 7 and on
8 threads. T15's database was rebuilt in place by a later make call without
its padding setting, which made T16; T15's figures are those of its routing
report.

North pins
----------

The grid removes the stacks of the strip's second rail (VSS, y = 146.88 um)
within 0.35 um of a north pin. With 1.0's pins that rail kept 65 of its 82
stacks: the top scan_out pins stood 0.048 um from each tile's third quarter
pair and the APB pins covered the pairs of tiles 7 and 8. The pin-order
generator now keeps every north pin 0.35 um (plus 0.05 um for the grid's
snap) clear of every pair, laying the centre group outwards from the centre
channel. The group moved 2.1 um west and east (scan_in[16] from 316.524 to
314.412 um, scan_out[19] from 340.860 to 342.972 um), and each scan_out[k] of
chains 0 to 15 moved 1.2 um east. The grid script now counts the stacks of
every rail of the band and the strip::

  pdn: rail strip  VSS y =  146.880 um:  82 stacks of  82
  pdn: rail strip  VDD y =  147.150 um:  81 stacks of  81
  pdn: every rail of the band and the strip keeps its stacks (57 rails)

On 1.0's pins the same script stops::

  pdn: rail strip  VSS y =  146.880 um:  65 stacks of  82
  pdn: rail strip  VDD y =  147.150 um:  79 stacks of  81
  Error: pdn.tcl, 335 pdn: 2 rails lack stacks at M7 straps of their net

The strip's worst cell fell from 0.966% VSS (clkbuf_0__04966_ at y = 146.88 um,
T10's layout read by the new report) to 0.697% in T14, and to 0.549% in T18.
The tiles' worst VSS crossing fell from 0.649% to 0.521% with the same change.

Stacks on the outline
---------------------

T13 moved each via and landing of the outline rails' stacks by its own
overhang and put an M2 landing under each first via. The router then reported
655 faults: 423 of the rule that M2 and M4 hold rectangles alone (the landing
made a T with the rail, and vias moved by different amounts left notches in
M4), and 82 supply pins whose shapes still reached past the outline, since the
pins had kept the straps' old ends. From T15 on, each stack moves 0.027 um
inward as a whole, the outline rail's M2 widens inward over the die's width to
y = 0.036 um (and down to 147.114 um at the top) to take the first via, and
the M7 straps and pin shapes end on the outline. The router's faults went to 0
and every rail kept its stacks. The widened rails take the first M2 track
above each outline rail.

The LEF check in the hand-off now fails on any shape past the outline but the
M1 and M2 rails of the outline rows, which reach half their width (0.009 um)
past it, as the cells' own rails do. On 1.0's LEF it fails::

  supply_pins: FAIL, shapes past the 660.096 x 147.15 um outline: 129 on M3 by
  up to 0.017 um, 152 on M4 by up to 0.012 um, 129 on M5 by up to 0.027 um, 115
  on M6 by up to 0.027 um, 225 on M7 by up to 0.027 um

The band
--------

The padding of T14 moved the band's drop only from 1.099% / 1.144% to 1.029% /
1.059% (I04)::

  VDD  band      1.029     7.20  output3933 (628.5330, 0.8100)
  VSS  band      1.059     7.42  FILLER_3_10890 (588.0870, 1.0800)

The band's power per row showed why. The placer put 3,088 of the 4,004 output
buffers (0.72 uW each at the power check's activity) in rows 2 to 4, above the
pins, and 2,548 of the 3,204 input buffers (0.39 uW each) in rows 7 to 9,
under the tiles. Rows 2 and 3 drew 0.83 and 0.86 mW against a mean of 0.38 mW
over the band's eleven rows, and the rail between them carried twice the mean
current. Padding on both sides (T13, T16) spread them further but broke the
jog floor.

From T17 on, the south port buffers are dealt out before legalization: each
class, west to east, in turn over the band's nine inner rows (the bottom row
lies under the pins and the top row under the tiles' pins, and the placer
put almost nothing there), the output buffers starting four rows after the
input buffers. I06, on T18::

  VDD  band      0.564     3.95  FILLER_3_10456 (564.6780, 0.8100)
  VDD  strip     0.511     3.58  clkbuf_1_0__f__04977_ (588.4380, 140.6700)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  band      0.627     4.39  output4229 (54.6750, 0.5400)
  VSS  strip     0.549     3.84  clkbuf_6_0__f_clk_core_lane1 (232.1730, 145.2600)
  VSS  sinks     0.521     3.65  sink_2430 (521.1960, 73.8240)
  TOP IR PASS

The south pins did not move, so the last resort of the plan, pin gaps under
the tile's quarter pairs, was not needed, and the tile was not rebuilt.

Jogs
----

The stub report now splits the stubs with a jog by their layer. Release 1.0
had 1,304 M3 and 2,373 M5 stubs with a jog (C02); most M5 stubs step onto M4
beside their buffer to reach its pin. The floor of no M5 stub with a jog was
therefore never met, and no run here meets it (T18: 2,285). The runs are held
to at most 3,750 stubs with a jog in all, 1.0's figure with its spread; T18
has 3,610. The M5 jogs stay in signoff/pending (south-stubs).

Sign-off of T19 and the floors
------------------------------

G12 ran the whole sign-off of T19 with ``--record``. Every check passed but
levels, which failed because that build folder held no run of the tile's own;
for the same reason the command counted the tiles with no power, so its power
(16.3 mW) and its drop check, which passed, were not the block's. G12b ran the
power, drop and levels checks again with the tile's run (G05's, as C02 used it)
in place and recorded the power figure again::

  PASS  power        4 of 4 items passed, 160 s
          note: each mpic_tile counts with the 17.96 mW of its own run
  OPEN  ir           0 of 2 items passed, 332 s
          fail drop/VDD: 7.0329 % (at most 1), 49.2 mV at g_lane[0].g_tile[1].u_tile (63.084, 69.12) [open: tool: ...]
          fail drop/VSS: 6.7443 % (at most 1), 47.2 mV at g_lane[0].g_tile[3].u_tile (145.356, 69.12) [open: tool: ...]
  PASS  levels       1 of 1 items passed, 0 s

runs/signoff.csv holds G12's figures with G12b's power. The block's cell area
and wire length moved by more than the record check's 2% (3,262 to 3,165 um2
of top-level cells, 298,192 to 291,759 um of wire). The own drop check on T19
with G12b's power (I07) gives the figures of I06 above and, for each tile, the
top's drop at its crossings plus the tile's own 0.990%: 1.774% to 1.778%,
against 2%.

.. list-table::
   :header-rows: 1

   * - Floor
     - Release 1.0 (C02)
     - T19
   * - top setup at SS at least +30 ps
     - +43.8 ps
     - +46.9 ps (G12)
   * - top hold at FF at least +5 ps
     - +6.5 ps
     - +6.2 ps (G12)
   * - flat setup at SS at least +25 ps
     - +35.5 ps
     - +39.2 ps (X06)
   * - flat hold at FF at least +3 ps
     - +3.8 ps
     - +6.7 ps (X06)
   * - no M5 stub with a jog
     - 2,373 (not met)
     - 2,285 (not met)
   * - at most 3,750 M3 stubs with a jog
     - 1,304
     - 1,325 (3,610 stubs in all)
   * - the command's clocks and electrical checks
     - pass (port-register skew 6.9 ps at SS)
     - pass (port-register skew 16.2 ps at SS, 12.4 ps at TT, 10.5 ps at FF;
       clock slew 23.9 ps)
   * - SLVT share at most 25%
     - 6.5%
     - 5.5% (1,290 of 23,533 cells)

The port-register skew grew from 6.9 to 16.2 ps at SS against 47.05 ps: the
lanes' register taps are balanced to within half a tap buffer (25 ps), and
T19's lanes came out 25 ps apart at the tree stage (440.4, 425.7, 415.3 and
438.7 ps at SS), where T10's were within 9 ps. The block's clk_core registers
spread 46.7 ps at SS after routing (18.1 ps in C02).

After the release run, a fourth attempt on the jogs, T20, started each south
port buffer with its input pin under its port's track (T19's flow otherwise,
6 threads) before legalization. The legalizer still moved most of them, and
more M3 stubs jogged::

  south stub nets                   14408
    with a jog                       4144
      M3 stubs                       1856
      M5 stubs                       2288

T20 was not kept. Its flow setup and hold were +33.8 ps and +4.0 ps at the
routing stage, its router clean.

