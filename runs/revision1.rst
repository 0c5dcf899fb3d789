Register bank revision 1 in metal alone (E04 to E09, G15 to G17, I10, M01)
=========================================================================

Release 1.3 changes the register bank, STATUS gains bit 4 ERROR and 0x14 reads
REVISION, without touching a cell of release 1.2's routed block. The RTL,
testbench and model changes are patches in eco/ that make applies to a copy
(``make revision1-source``); the layout change is a table of pin connections,
eco/revision1.csv, that a scripted stage applies to 1.2's routed block as make
rebuilds it (``make revision1-final``). The base is bit for bit C04's block
(final DEF sha256 cefe727f...), so every figure of 1.2 stands.

Logic on the spares
-------------------

The table takes 17 spares: ten of s16, six of s17 and one NAND of s07, the
nearest strip group, because the change needs five NAND2 and s16 and s17 hold
four. Every flop of the kit drives QN alone, so the polarities come from 1.2's
netlist, not from the RTL. The existing decode nets were found by simulating
1.2's netlist on random words (paddr[11:5] mostly 0) and matching each net
against the wanted function: ``_05390_`` is not select_status, ``_05353_`` is
write_accept, ``_05401_`` is not (paddr[4:2] = 101), ``_05415_`` is the
complement of the old unmapped term's AND input ``_05414_``, and bank_reset is
the bank synchronizer's QN (``net9344`` buffered, ``net9357`` inverted).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Function
     - Spares and connections
   * - ERROR flop, stores not ERROR
     - spare_s16_sdf0: CLK on the read-data clock's leaf clknet_leaf_0__04956_,
       SE on net10477 with u_apb_regs.prdata[0], QN is ERROR (eco_error)
   * - clear
     - spare_s16_nand0 (write_accept, pwdata[4]), spare_s16_nor0 (with not
       select_status)
   * - set or hold
     - spare_s16_nand1 (psel, penable), spare_s17_nand0 (pready, pslverr),
       spare_s16_inv0 (not ERROR), spare_s16_oai0
   * - ERROR's D
     - spare_s17_nand1: not (not bank_reset and (set or hold))
   * - select_revision
     - spare_s17_nor0 (paddr[11:6] all 0), spare_s17_nor1 (paddr[5:2] = 0101),
       spare_s07_nand1 (not select_revision)
   * - prdata[0]
     - spare_s17_oai0 drives u_apb_regs.prdata[0]'s D: the old term or
       (select_revision and not bank_reset)
   * - PSLVERR
     - spare_s17_aoi0 drives _23976_/B: the old unmapped term and not
       select_revision
   * - prdata[4]
     - spare_s16_nor1 (select_status and not bank_reset), spare_s16_inv1,
       spare_s16_aoi0 drives _15792_/A, so that the old NAND gives the old
       term or (select_status and ERROR and not bank_reset)
   * - scan link
     - spare_s16_buf0 from prdata[0]'s QN to the new flop's SI; hold11354, the
       chain's hold buffer after prdata[0], now takes ERROR

Before the layout, each D function of the changed netlist was compared on
4,096 random vectors with the next state that the patched RTL gives (ERROR,
prdata[0], prdata[4], PSLVERR). A first table fed PSLVERR's C input through a
net taken for the complement of paddr[11:4] = 0; the comparison found 454
mismatching vectors (the net matched only under the first, too uniform,
sampling), and the table now uses the B input and ``_05415_``.

The stage
---------

``flow/top/metal_eco.tcl`` and ``flow/top/eco_wires.py``, in five steps:

1. connect: the table's connections on 1.2's final database, after checking
   that every named spare is unused; the touched nets' M5 to M7 shapes are
   listed first (eco.upper.rpt). Only ``_05401_`` has any, two M5 wires and
   four VIA45, and it only gains a branch, so none of them changes.
2. trim: each wire is cut back from the pins that left its net, up to the
   next junction, pin or held layer, on DEF text. Nothing on M5 or above and
   no via to M5 is ever cut. Seven nets only lose pins (five tie nets,
   ``_05507_`` and ``_05414_``), two lose and gain (``_00001_``, ``_05539_``).
3. route: a scratch copy read from DEF holds every other net as special
   shapes. A net that gains pins keeps its old wire as special shapes of its
   own, its old pins go to a second special net, and an anchor pin on its old
   wire, at the crossing layer's track nearest to the new pins on M2 or M3,
   gives the router the point to branch from. 36 nets are routed on M2 to M4.
4. splice: the routed branches are added to the trimmed DEF; the router's
   markers are kept only where they touch a new wire, and any fails the step.
5. finish: the spliced DEF is read back, written as database and netlist,
   extracted, and the changed cells and moved pins are timed in func, shift
   and shift with every flop's SE pin held at 1 (eco.timing.rpt). make then
   checks that the COMPONENTS of the DEF equal 1.2's, and merges the GDS.

Runs
----

::

  E04  first table, anchors the size of the nearest point of the wire:
       DRT-0073, 19 pins with no access point (anchors off track, and a tie
       wire left over spare_s16_nand0/B because the router's patch at its
       end held it up)
  E05  anchors at the ends of wire pieces, patches no longer hold a wire:
       329 markers, 3 on new wires, EOL spacing between eco_revision_low and
       eco_revision_n at spare_s07_nand0's pins
  E06  spare_s07_nand1 in its place: 326 markers, none on a new wire; worst
       hold at FF through the change 26.8 ps
  E07  make top-metal-trial with the trial table (eco/metal_trial.csv: an
       inverter pair into prdata[2]'s output ahead of its read-back inverter,
       and spare_s16_sdf1's clock joined to the read-data clock's leaf): the
       anchor on an M4 piece of the clock leaf stayed open in every round
  E08  anchors on M2 and M3 first, at a track of the crossing layer: the
       trial routes; frozen check with M5, M6 and M7 held PASS, 7 of 7 items,
       cells added, removed, resized and moved 0, nets_rerouted 5
  E09  make revision1-final: 43 nets touched, 36 routed, 0 markers on new
       wires; frozen check and goals PASS (0, 0, 0, 0, nets_rerouted 43)

The first attempt of the plan's held route was thus the trial table, as the
plan asks, although it ran after revision 1's first routes (E04 to E06) had
shown the method. M01 compared revision 1's GDS with 1.2's, layer by layer
where the top cells differ::

  changed: M2 V1 V2 M3 V3 M4
  unchanged: well fin Gate GCut Active Nselect Pselect LIG LISD V0 M1 V4 M5
             V5 M6 V6 M7 SDT SLVT LVT BOUNDARY

M1 does not change: every new VIA12's enclosure lies inside its pin. The mask
check fails on any layer outside V1 to M4 (seen with an M5 shape added to a
copy of the GDS) and on a changed cell (seen with an inverter's layout
changed). A first version flattened the two layouts into one deep-mode store
and reported LVT differences inside the tiles, which the cell-by-cell
comparison showed to be its own error: every cell below the top is identical.

Timing of the change
--------------------

eco.timing.rpt, worst path through each changed output and moved pin, in ps.
shift_se is shift mode with every flop's SE held at 1 in place of scan_en,
because the router's timer passes no edge through a clock gate whose test
enable is held at 1::

  pin                      func_ss        func_ff        shift_se_ss    shift_se_ff
                           setup  hold    setup  hold    setup  hold    setup  hold
  spare_s16_sdf0/D         2163.0 63.8    2447.8 28.2    6413.0 63.8    6697.8 28.2
  spare_s16_sdf0/SI        4851.6 67.8    4907.5 30.3    9851.6 67.8    9907.5 30.3
  spare_s16_sdf0/QN        4768.1 65.6    4868.6 26.8    9768.1 65.6    9868.6 26.8
  u_apb_regs.prdata[0]/D   1973.1 116.4   2360.2 52.3    6223.1 116.4   6610.2 52.3
  _23976_/B (PSLVERR)      2126.5 103.6   2427.6 49.2    6376.5 103.6   6677.6 49.2
  _15792_/A (prdata[4])    1876.7 112.5   2308.1 50.2    6126.7 112.5   6558.1 50.2

The worst hold at FF is 26.8 ps, on ERROR's output into the scan chain's hold
buffer; the new scan link (prdata[0]'s QN through spare_s16_buf0 to the new
flop's SI) holds 30.3 ps at FF in shift. No hold buffer was needed. The new
flop is on prdata[0]'s own clock leaf, about 1 um from it; its clock branch
is routed on M2 to M4 from the leaf's M3 wire.

Sign-off runs
-------------

::

  G15  whole sign-off of revision 1 (E09) in a build folder without the
       tile's own run: 29 pass, among them frozen, goals, equiv, rtl, bench,
       coverage, mutants, gatesim, slack, clocks and drc; levels fails (no
       tile run) and record errs (no row yet). Its drop passes only because
       the tiles counted with no power (16.5 mW), so it is void.
  G16  the tile's whole sign-off in the same folder: SIGNOFF PASS
  G17  revision 1 with --record, every check but coverage, mutants, gatesim
       and drc, beside G16: figures written to runs/signoff.csv; drop open,
       7.03% VDD and 6.75% VSS at tile centre nodes, as 1.2's tool: row
  I10  own drop check of revision 1 with G17's power: PASS, band 0.562% VDD
       and 0.634% VSS, strip 0.537% and 0.608%, crossings 0.788% and 0.521%

The release run C05 (runs/clean_run.rst) repeats all of these from a clean
checkout.

What is left
------------

- Some branches are long: the revision decode's inputs sit around
  x = 317 um, s07's NAND at x = 309 um, and ``_05401_``'s nearest M2 or M3
  piece is 15.8 um from spare_s17_nor1. pclk's 5 ns leaves over 1.8 ns of
  setup on every changed path.
- After the change the largest distance from a strip logic cell to a whole
  unused group is 47.74 um, since s07, s16 and s17 are no longer whole; the
  30 um limit belongs to the base, and the spare report gives the figure
  without judging it.
- The scratch copy reports 326 router markers where kept wires meet their own
  old pins; they are filtered by place and net, not re-checked by another
  tool. The sign-off command's routing, LVS and DRC checks of revision 1
  judge the spliced layout as a whole.
- The bench case that tells the registered PSLVERR from the unregistered
  decode depends on the model's view of the core-reset synchronizer; it was
  seen failing on an RTL copy with the unregistered set and passing on the
  patched RTL, in the simulator with the project's own clock-gate model.
