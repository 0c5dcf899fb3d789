=========================
Tartan-MPIC design review
=========================

This table records every fault found in the design, each with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Rows R1 to R8 come from the review of the plan before any design
work, rows S1 to S4 from a second review of the specification, rows L1 to
L7 from the closure of the layout (runs/top_closure.rst), rows N1 to N5 from
the review of the plan for release 1.1 (the block's supply along its edges),
rows N6 to N9 from the work on that release (runs/supply_edges.rst), rows P1
to P5 from the review of the plan for release 1.2 (spare cells), rows P6 to
P9 from the work on that release (runs/spares.rst), rows Q1 to Q4 from the
review of the plan for release 1.3 (register bank revision 1 in metal alone,
runs/revision1.rst), rows V1 to V5 from the review of the plan for release
1.4 (the 1.125 GHz speed grade, runs/grade_1125.rst), rows W1 to W5 from
the review of the plan for release 1.5 (the low-power build,
runs/power_lp.rst) and rows X1 to X5 from the review of the plan for release
1.6 (the D = 6 derivative, runs/d6.rst), and rows Y1 and Y2 from the faults
of the crossings in a reset found after release 1.6 (runs/crossing_reset.rst). Test names are runs of the top testbench unless marked
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset alone returned the core's configuration copy to its
       defaults. With nominal levels of (-90, -30, 30, 90) and FREEZE set, the
       core sliced at the default thresholds (a sample of 62 became level 2)
       and integrated with frozen estimates, until a resend landed 13 to 20
       cycles later, or never if pclk missed a short reset pulse.
     - high
     - The configuration copy is reset only by presetn synchronized into
       clk_core. Both handshakes are four-phase and the core's acknowledge
       resets to "not done". Minimum pulse widths are specified for both
       resets.
     - core_reset (core reset alone in mid-traffic, with a non-default
       configuration and FREEZE set, checked against the model from the first
       block after reset), config
   * - R2
     - A second SNAP_REQ toggled the request while the acknowledge was 1, and a
       core reset before the toggle crossed set the acknowledge equal to the
       request. The bank then reported a snapshot that was never captured.
       SNAP_EST was read from core flops that the reset clears, so a read could
       return a mixed word, and a transfer was accepted by logic in reset.
     - high
     - Four-phase snapshot handshake. A request clears SNAP_VALID, the snapshot
       is copied into pclk flops when done arrives, the core-reset state is
       held until pclk has seen it, PSLVERR follows the pclk STATUS bit, and a
       request pending over a core reset completes after it.
     - snap_reset (requests just before, during and after a core reset, with
       STATUS, PSLVERR and read data checked), snapshot
   * - R3
     - With PREADY tied to 1, a CTRL write in the first cycle after presetn
       rose could complete while the synchronizer still held the bank in reset.
       Depending on metastability it was kept or cleared.
     - medium
     - PREADY is 0 while the bank is in reset, including the synchronizer
       cycles.
     - apb_reset (write and read in the first cycle after presetn rises, with
       a fixed expected outcome)
   * - R4
     - The latency from FFE pins to MLSE pins is D + 2, not D + 1. At D = 8 a
       block driven after edge -1 is captured at edge 0, delayed at edges 1 to
       8, loaded into the output register at edge 9 and captured by the MLSE
       at edge 10. A testbench written to D + 1 fails on every compare.
     - medium
     - The specification states D + 2 with the edge-by-edge derivation, and the
       testbenches derive it from the package's D.
     - every top testbench run (workload among them) and every tile testbench
       run checks the latency on each valid block
   * - R5
     - Choosing D to bring the tile nearest its planned cell count picks
       D = 10. That adds 8,000 flops and corrects block b with the estimate
       after block b + 1, which looks like logic added to reach a size.
     - medium
     - Not adopted. Every D from 6 to 10 is accepted and the requirements make
       D the tile's sizing parameter. Each value is a complete, legal design,
       not padding. The model and testbenches take D from the package. The
       first synthesis gave 14,401 cells at D = 8 and 15,462 at D = 10, so D
       is frozen at 10 with the RTL. The added delay stages (about 500 flops a
       tile, not 8,000) carry samples the design needs at that depth.
     - the model and testbenches at the frozen D, and the sizing record in
       runs/ (runs S01 and S02) with the tile's cell count at D = 8 and D = 10
   * - R6
     - Tile budgets of 360 ps in and 400 ps out left the top 30 and 25 ps for
       the FFE's driver (34 to 45 ps), its own port buffer (20 to 47 ps), the
       stub and the clock balance. ffe_valid to tile 3, 114 um east, arrived
       near 455 ps, and an MLSE buffer into 4 fF missed by about 22 ps.
     - medium
     - Tile budgets are derived from the top's side. ffe 470 ps in and mlse
       450 ps out, minimum 0, kept in the project's own configuration and
       confirmed once the I/O band is placed.
     - flat timing run of the top with all sixteen tiles at SS and FF,
       reporting the worst south-edge input, valid and output paths against
       the top's budgets (run X01: all met, the least slack hold at FF on
       samples, +3.3 ps, and on results, +9.3 ps)
   * - R7
     - A 38 um tile pitch is 1055.56 M3 pitches and 791.67 M5 pitches. 14 of
       the 16 tiles were off the M3 tracks and 10 off the M5 tracks, and about
       450 pins a tile would have needed jogs beside their neighbours.
     - medium
     - Tile width, channels and end margins are multiples of 0.432 um, common
       to M3, M5 and the site. The tile height is a multiple of 0.54 um, and
       the I/O band and strip are whole rows.
     - scripts/check_floorplan.tcl (every block pin shares x and layer with its
       tile pin, tiles on the grid), which passes on the routed top (T07).
       Still open: 7,128 of the 14,408 routed south stubs have a jog
       (T06's routing report)
   * - R8
     - The outline's parts did not add up. They gave 612 by 136 um rather than
       the stated 615 by 138 um, 59.4% tile utilization rather than 58%, and an
       I/O band of 11.1 rows.
     - medium
     - The figures are snapped to the grid above, and the outline is
       recomputed from the measured tile area at RTL freeze.
     - scripts/check_floorplan.tcl (starting tile utilization, channel widths,
       outline ratio)
   * - S1
     - After a core reset the first blocks were sliced with thresholds of all
       zeros, because the hub output, broadcast and local-copy registers were
       reset along with the estimates.
     - high
     - These three stages have no reset and keep computing during the reset.
       The internal reset lasts at least four cycles, longer than the three
       stages, so the tiles leave reset holding the thresholds of the cleared
       estimates and the current nominal levels.
     - core_reset, with ideal samples in the first cycle after the reset
   * - S2
     - A core reset during the snapshot handshake cleared part of the capture,
       and the bank marked the torn snapshot valid.
     - high
     - The core side of the snapshot handshake and its holding registers are
       reset only by the synchronized presetn. Data and done are held until
       the request falls, and no capture happens while the core is in reset.
     - snap_reset
   * - S3
     - The IR drop along the tile's M5 straps between the top's M6 straps
       escaped both levels. The tile's run fed whole M5 straps, and the top's
       run saw the tile only at the crossings.
     - medium
     - The tile's drop run is fed only where its M5 straps cross the top's
       planned M6 straps, and the top's grid is held to those positions.
     - tile sign-off with its power sources at the crossings,
       scripts/check_floorplan.tcl
   * - S4
     - An APB read that waited through a bank reset completed with prdata
       still at its reset value.
     - medium
     - PREADY is a register, low in bank reset and for one more cycle. prdata
       and pslverr load at every edge with psel high.
     - apb_reset
   * - L1
     - A top register on a scan port took clk_core 58.7 ps after the mean of
       the port registers at SS, against 47.05 ps (G07). Its leaf buffer stood
       45 um away, on the edge of its hub's placement region, because the tree
       builder puts no buffer into a region of which it is not a member.
     - high
     - The placement regions end before the clock trees are built.
     - the sign-off command's clocks check (G10: 6.9 ps)
   * - L2
     - Each lane's tree is built on its own, and lane 3's came out a level
       short: its registers took clk_core 50 ps before the other lanes' (T08).
     - medium
     - A lane whose registers are early by more than half a tap buffer's delay
       gets one more buffer in front of its register tap.
     - the tree report of each top run (cts.rpt, final.rpt), the clocks check
   * - L3
     - The flow timed the top by the router's own reading, which adds
       crosstalk, gate stacking and a share over the tables, and read the worst
       path 130 ps later than the sign-off command. It repaired paths that
       needed none (28,711 cells, 16.4% SLVT in T07).
     - medium
     - Every stage of the top times by the tables with the derates, as the
       command does.
     - the comparison in runs/top_closure.rst; the flow's final report against
       the command's slack
   * - L4
     - The block's Liberty views were written with the router's reading still
       set in the database, so their arcs missed flat timing by up to 468 ps
       (an APB setup arc of T07).
     - high
     - The views are written by the tables alone.
     - scripts/compare_arcs.tcl in make handoff (46 arcs a corner, 5 ps each)
   * - L5
     - The south stubs were never held to their pins' layers, since the hook
       that sets a net's layers had no body; most M5 stubs ran on M3 beside the
       pin.
     - low
     - The hook sets the stubs' layers. 3,677 stubs still step a track aside
       near the buffer rows, 3,610 in release 1.1 (signoff/pending,
       south-stubs; row N8).
     - the stub report of the top's route and final reports
   * - L6
     - The band's port buffers draw their current along the cells' thin M1 and
       M2 rails from stacks at the channels and at each tile's middle; no stack
       may stand under the quarter pairs, over the stubs. The block's own drop
       check reads 1.099% VDD and 1.144% VSS there (T10).
     - medium
     - Release 1.1 deals the port buffers out over the band's rows and keeps
       the north pins clear of the M7 pairs (rows N1 and N7); the check passes
       with 0.564% VDD and 0.627% VSS at worst (C03). Padding alone had fixed
       the band but moved the peak to the strip's top row (T11).
     - make top-ir
   * - L7
     - Placement repaired electrical faults with scan_en held at 0 by case
       analysis, so the enable's tree was built blind and the routed tree read
       up to 3 ns of slew (G03).
     - high
     - Placement repairs with the enable free, and an ECO on the routed block
       mends what remains with 20% of each limit in hand.
     - the sign-off command's electrical check in both modes
   * - N1
     - The grid removes the stacks of the strip's second rail within 0.35 um
       of a north pin. The top scan_out pins stood 0.048 um from each tile's
       third quarter pair and the APB pins covered the pairs of tiles 7 and
       8, so that VSS rail at y = 146.88 um kept 65 of its 82 stacks and ran
       19.656 um between some of them, the span that fails in the band (T11:
       1.360% VSS at a clock buffer there).
     - high
     - The pin-order generator places every north pin 0.35 um clear of every
       M7 pair (with 0.05 um for the grid's snap), laying the centre group
       outwards from the centre channel. The grid script counts the stacks of
       each rail of the band and the strip against the straps of its net and
       stops on a rail that lacks one (seen failing on 1.0's pins: 2 rails).
     - pdn_rails.rpt of each top run (57 rails); the strip's worst cell in
       ``make top-ir``
   * - N2
     - A pin gap at tile steps 14 to 18 or 62 to 66 moves 186 south pins a
       tile by 2.16 um, under the FFE and the MLSE, which abut at 1.0's x on
       both copies on the die.
     - high
     - The south pins stay where 1.0 put them; the band's current is spread
       over its rows instead, which was enough (row N7). The floorplan
       check compares every south pin of the routed block with 1.0's
       (constraints/mpic_top.south_pins.csv).
     - pins/south_interface in ``make floorplan-top`` and the hand-off (seen
       failing on one pin moved by a track)
   * - N3
     - An M4 strap in the band finds no free M3 tracks to drop through: the
       M5 stubs come down through M4 to M3 at three offsets of each 0.432 um
       step and the M3 stubs take two more, so the strap would join the rails
       only where the stacks already do.
     - medium
     - The M4 strap is dropped from the plan.
     - none needed; the stub report of each top run counts the jogs
   * - N4
     - The stacks on the two rails that lie on the outline (the band's bottom
       VSS rail at y = 0 and the strip's top VDD rail at y = 147.15 um) are
       centred on the rail, so they and the M7 straps over them reached
       0.027 um past the outline (129 straps in 1.0). Cutting M7 at the
       outline would drop the stacks and the only feed of those rows.
     - medium
     - Each such stack moves 0.027 um inward as a whole, the M7 straps and
       supply pins end on the outline, and the rail's M2 widens inward to
       0.036 um over the die's width to take the first via (row N6). The grid
       script stops on any supply shape past the outline but the rails' own
       half width.
     - the grid script's outline check; the LEF check in the hand-off (seen
       failing on 1.0's LEF: 129 to 225 shapes a layer on M3 to M7)
   * - N5
     - "No margin lost" fails on run-to-run spread: T12, a reroute of T10's
       own database, counted 3,678 jogs against 3,677, and T11's padding moved
       flat FF hold from +3.8 to +5.7 ps.
     - medium
     - Floors: top setup at SS at least +30 ps and hold at FF at least +5 ps,
       flat setup at least +25 ps and hold at least +3 ps, no M5 stub with a
       jog and at most 3,750 M3 stubs with one, a changed tile within its 1.0%.
       The M5 floor is not met (row N8).
     - each run record in runs/supply_edges.rst states these figures against
       the floors
   * - N6
     - The plan's longer landings, an M2 and M4 shape under each moved via,
       break the rule that M2 and M4 hold rectangles alone: the landing and
       the rail form a T, and vias moved by their own overhangs leave notches.
       The first trial (T13) had 423 such router faults and 82 supply pins
       whose shapes still reached past the outline.
     - medium
     - The stack moves as a whole, so that its layers keep the rectangles that
       the grid drew, the rail's M2 widens over the whole width, and the pins
       are cut with the straps. That costs the first M2 track above the
       outline rails (y = 0.045 um and 147.105 um) over the whole width.
     - router faults of each top run (0 since T15)
   * - N7
     - With padding alone the band stayed over 1.0% (T14: 1.029% VDD, 1.059%
       VSS): the placer put the output buffers, which draw nearly twice an input
       buffer's power, in the three rows over the pins and the input buffers in
       the three under the tiles, so that one rail carried twice the band's
       mean current. Padding a site on both sides brought the jogs to 4,005
       (T13), over the floor.
     - high
     - Before legalization the south port buffers are dealt out west to east
       over the band's nine inner rows, the output and the input buffers each
       in turn from different rows, each with a free site to its east (T19:
       0.564% VDD, 0.627% VSS on the band, I07).
     - ``make top-ir``
   * - N8
     - The floor of no M5 stub with a jog rests on reading 1.0's 3,677 jogs as
       M3 stubs. Split by layer, 1.0 had 1,304 M3 and 2,373 M5 stubs with a
       jog (C02): most M5 stubs step onto M4 beside the buffer to reach its
       pin.
     - medium
     - None in this release. The jog report splits the stubs by layer, and each
       run is held to at most 3,750 stubs with a jog in all, 1.0's figure with
       its spread; the M5 floor stays open in signoff/pending (south-stubs).
     - the stub report of the top's route and final reports
   * - N9
     - The M1 and M2 rails of the band's bottom row and the strip's top row lie
       on the outline and reach half their width, 0.009 um, past it, as the
       cells' own rails do, so not everything of the block lies inside the
       outline.
     - low
     - None: the cells' rails are the kit's, and leaving those two rows empty
       would take a tenth of the band's rows. The LEF check allows exactly that
       half width on M1 and M2 and notes it; the integration notes tell the
       neighbours.
     - the LEF check in the hand-off
   * - P1
     - The scan flop list takes every cell with SI and SE pins, so stitching
       would thread the chains through spare flops whose clock and scan enable
       stay tied low, and shift would break at the first spare. At the top,
       the removal of dangling drivers would destroy each group's buffer,
       whose output is open.
     - high
     - The spares go in after the last repair of the routed database, so the
       stitching, the clock tree and the repairs never see them. Every own
       proc and check that walks all instances skips spare_* by name: the scan
       swap and flop list, the removal of dangling drivers, the gated-branch
       balance, the cell mix of the stage reports, the cell classes, the SLVT
       share, the floorplan check's scan items and the chain trace.
     - scan-sim-tile and scan-sim-top and the floorplan checks' scan items on
       the 1.2 layouts (C04), with every spare flop outside the chains
   * - P2
     - Both placement stages stop on any output of the check for registers
       without a clock, which would list every spare flop, and the tile's
       gated-branch balance traces each clock pin back through A pins and
       would stop on a tie cell.
     - high
     - As P1: the spares arrive after those stages, and the balance skips
       spare_* as well.
     - the layout runs of both levels in C04, every stage passing its own
       checks
   * - P3
     - Detailed placement moves PLACED cells whatever their dont_touch, so a
       report that fails on a moved spare would fail in every run, and the
       metal-only change must rewire spare inverters, which odb refuses for
       dont_touch cells.
     - medium
     - Spares are placed FIRM and never dont_touch. The spare stage writes
       each one's place to spares.csv, and the spare report compares the
       final database with it.
     - ``make spare-report-tile`` and ``spare-report-top`` (C04), seen
       failing on a tile database with spare_g05_xor0 removed (V01); the
       metal-only trial rewired two spare inverters (E01)
   * - P4
     - The tile reads 0.990% of its 1.0% drop budget, and spares inserted
       after global placement would change legalization, repair and the tree
       as a moved pin once did (0.907% to 0.990%, R01 to R02).
     - medium
     - The tile's spares go into free sites of the routed tile and only their
       ties are routed, so every other cell stays where G05 placed it.
     - ``make tile-places`` against the placement digest of G05's tile, and
       the tile's drop in its sign-off (C04)
   * - P5
     - Flat timing reads a tile's hold about 5 ps lower than the tile alone
       (1.1: +11.4 ps alone, +6.7 ps flat), so a tile at +8 ps could read
       +2 ps flat, under the flat floor of +3 ps.
     - medium
     - The tile's hold floor at FF is +9 ps.
     - the tile's sign-off and flat timing at FF (C04)
   * - P6
     - The detailed router, routing only the spares' tie nets, moved wires of
       other nets beside the spares' pins: 41 in the tile (one of them a clock
       net) and 412 in the top (V01, V02). The tile's timing views then moved
       by hundredths of a picosecond, and the top's synthesis, which reads the
       slow view, gave another netlist (926 SLVT cells against 864).
     - medium
     - The top's synthesis, floorplan, power grid and placement read the
       routed tile's slow view from before its spare stage, which equals
       release 1.1's. The clock tree and every later step read the final
       views. The other nets' new wires stand, and the tile's sign-off judges
       them.
     - the top's netlist and placement, bit for bit those of release 1.1;
       the tile's sign-off (C04)
   * - P7
     - The lanes' register taps came out 25.1 ps apart at the tree stage in
       1.1 (T19): lane 2's tree had 71 buffers for 112 in 1.0 as the placement
       moved, the balance added whole 25 ps buffers at a tolerance of 25 ps,
       and it measured before the tile pins left the lane trees, which made
       lanes 1 and 2 about 6 ps earlier than lanes 0 and 3.
     - medium
     - The balance runs after the tile pins are fed, on the hub registers,
       to 4 ps, choosing among tap and front cells in steps of 3 ps at most.
     - the tree stage's balance table: 1.5 ps at SS (T23, C04)
   * - P8
     - With the taps levelled, the tiles' lead of 7 ps at FF left the results
       3.5 ps of hold at the south pins and the samples 22.6 ps (T22): the
       balance point had moved when the band's buffers were spread over its
       rows in 1.1.
     - medium
     - Tiles level with the top's registers at FF (lead 0): 11.4 ps and
       14.3 ps (T23).
     - the block's sign-off and flat timing at FF (C04)
   * - P9
     - The frozen check of the metal-only trial, with M1 as a base layer,
       counts the VIA12 cuts of the rerouted nets as M1 changes, although each
       new cut's M1 enclosure lies inside its pin (E01, and E03 on the
       released block). Every pin of the kit
       is on M1, so no metal-only change can pass it with M1 held.
     - low
     - None in this release: the trial is recorded, and the next release must
       name the base layers so that a pin's new cut is allowed (without the
       layer list the same result passes, E02).
     - the trial's frozen runs E01 to E03
   * - Q1
     - Held layers M5 to M7 fail on the touched nets' own wiring: the router
       redraws the whole wire of every net whose pins change, so the read-data
       clock's leaf and the other touched nets would lose and regain their M5
       to M7 shapes and vias.
     - high
     - Touched nets keep their wire, cut back only where a pin leaves them and
       never on M5 or above; only the new branches are routed, on M2 to M4,
       in a copy read from DEF that holds every other wire as special shapes,
       and are spliced back. The stage lists each touched net's M5 to M7
       shapes first: only _05401_ has any, and it only gains a branch.
     - revision 1's frozen check with M5, M6 and M7 held (E09, G15, C05);
       the trial table's frozen check (E08); eco.splice.rpt (new shapes on
       M2 to M4 and V1 to V3 only); the mask check (M01, C05)
   * - Q2
     - The spare flop drives QN alone: wired as the RTL's equation, ERROR
       would read 1 after a bank reset and reload its complement.
     - high
     - The table drives the flop's D with bank_reset or not (set or (ERROR
       and not clear)) and reads ERROR from QN; prdata[0], prdata[4] and
       PSLVERR take their polarity from 1.2's netlist, each D function
       checked against the patched RTL on random vectors before layout.
     - equivalence and the RTL proof of revision 1 (G15, C05); the patched
       bench on revision 1's netlist (gatesim, G15 and C05); the scan shift
       through the spliced chain (C05)
   * - Q3
     - Used spares trip the own checks that skip spare_* by name, and a
       renamed spare counts as one cell removed and one added.
     - high
     - Used spares keep their names. The scan trace and its enable check, the
       floorplan's scan items, the SLVT share, the cell classes and the spare
       report read the change table and take its spares as logic; revision
       1's chain list is written from the table and each spliced chain is
       checked one flop and one inversion longer than 1.2's.
     - revision 1's scan shift, floorplan and spare report (C05); the frozen
       goals (0 cells added, removed, resized, moved); the spare report seen
       failing on a copy with spare_s16_xor0/A, which the table does not name,
       off its tie
   * - Q4
     - Shift mode holds scan_en, the read-data clock gate's test enable, at 1,
       and the router's timer then passes no clock edge through the gate, so
       the new scan link's hold was timed only at sign-off.
     - medium
     - The stage times shift with every flop's SE pin held at 1 in place of
       scan_en. The new flop sits on prdata[0]'s own clock leaf, about 1 um
       from it, with spare_s16_buf0 in the scan link; hold at FF is 30.3 ps
       on the link and 26.8 ps at worst through the change, so no hold
       buffer was needed.
     - eco.timing.rpt of E09 and C05; revision 1's sign-off in shift mode
       (slack, C05)
   * - V1
     - The setup shortfall at 888 ps was sized from the estimate loop alone,
       while the top and flat timing read their worst paths outside it.
     - high
     - The paths behind each level's and the flat worst slack were named
       first (H01, H06): the tile's slicer residuals into the sum tree, and
       lane 0's integrator feedback behind three repair buffers on a 292 um
       net at the top and flat (+7.9 ps). The repair aims of every stage were
       then set from each level's measured loss. The loop itself read +51.3 ps
       at worst, so no hub cluster was needed.
     - the grade's runs H01 to H08 with their worst paths; the grade's
       estimate-loop page from C06 (doc/estimate_loop_1125.rst)
   * - V2
     - The tile's floorplan sizes its core from the synthesized area, and a
       netlist synthesized for 888 ps can fall outside the window that gives
       the locked 131.76 um height.
     - high
     - The grade's settings give the die height, 131.76 um, so the outline is
       taken as given. The floorplan reports the starting utilization (58.7%)
       and the floorplan check holds it within two points of 58%.
     - the die_area_um2 goals of the grade's sign-off runs (G19, G20, C06);
       the floorplan check on the grade's tile (C06)
   * - V3
     - Ideas judged at placement against the final floor miss after routing,
       since each level loses setup after placement.
     - medium
     - Each stage's repair aim is the floor plus that level's measured loss,
       and every attempt is judged on the routed block by the command and
       flat timing.
     - the runs table rows H01 to H08, G18 to G20; runs/grade_1125.rst
   * - V4
     - The grade's configurations would have left the locked outline, drop,
       layer and cell limits outside the lock.
     - low
     - signoff/mpic_tile_1125.toml and signoff/mpic_top_1125.toml include the
       locked limits of their level, whose period of 0.941 ns is the longest
       allowed, and add the goal period_ns at most 0.888.
     - the lock check and the period_ns goal in G19, G20 and C06
   * - V5
     - Shared stage scripts can't keep their inputs byte for byte while the
       grade changes period, aims and pitches.
     - low
     - Each grade has a settings file (flow/grades/1062.tcl and 1125.tcl,
       named by make's GRADE). The 1.0625 GHz outputs are compared instead:
       make signoff ends with make release-defs, which checks the three final
       DEFs against C05's checksums and fails on a difference.
     - make release-defs after each change to the shared scripts, and in the
       release run C06 (pass); seen failing on a changed checksum
   * - W1
     - The block's target binds, not the tile's: with every tile at 16.53 mW
       and the top's own cells at C06's 16.45 mW, the block reads 280.9 mW,
       over its 279.6 mW.
     - high
     - The top's own cells have their own breakdown by cell class, and each
       attempt was judged at both levels. The top's levers were its flops'
       threshold, power recovery and the tiles' clock lead; none brought its
       own cells under C06's, and the block's goal stays open with its best
       figure.
     - runs J20 to J23 with their breakdowns (runs/power_lp.rst); the power
       goals of the block's sign-off (G22, C07)
   * - W2
     - A power-only run of the block that finds no judged tile run counts the
       tiles at no power and passes at most 279.6 mW.
     - high
     - signoff/mpic_top_lp.toml adds the goal power_mw at least 200, every
       block run that judged power ran the levels check with the tile's run
       named, and make signoff starts the block's run after the tile's has
       ended.
     - J24: a block run pointed at a tile run that had not judged the tile's
       GDS read 16.626 mW and failed the goal at least 200 (levels failed
       too); G22 and C07 name their tile runs
   * - W3
     - The hold lever has almost no room: a tile repaired to the +5 ps level
       floor reads -1 to +1 ps flat.
     - medium
     - The tile's hold aims stay the 1.0625 GHz grade's (10 ps before
       routing, 8 ps after). The tile's hold buffers fell from 2,722 to 1,273
       with RVT flops and no aim lowered; the top's rose with the low-power
       tile's faster outputs until its tiles were clocked 20 ps later.
     - flat timing at FF of the build (own checks, C07); the hold-buffer
       class of each attempt (runs/power_lp.rst)
   * - W4
     - Only the three 1.0625 GHz final DEFs had a full digest, so a shared
       script change could alter the 1.125 GHz layouts unseen.
     - medium
     - The full digests of C06's 1.125 GHz final DEFs, which match the
       prefixes of its record, were committed as runs/C06_final_defs.sha256
       before any shared script changed, and make release-defs checks both
       files.
     - make release-defs after each change to the shared scripts and in C07;
       seen failing on a changed DEF
   * - W5
     - The estimate-loop page and the hand-off MANIFEST derived a clock from
       the grade's number, which a build that is not a speed grade breaks.
     - medium
     - Each settings file gives the build's name (grade_name), which both
       print with the build's period.
     - the estimate-loop pages and MANIFESTs of all three builds in C07
   * - X1
     - The pin-order generator took the product's tile width, so at D = 6 it
       would put the tile origins every 41.04 um and tile 15's pins past the
       block's east edge.
     - high
     - scripts/pin_order.py takes the tile's width from its abstract and
       checks it against the build's width in grid steps. The product's pin
       orders come out byte-equal.
     - the derivative's top floorplan and pin checks (own checks, C08);
       make release-defs on the seven earlier final DEFs (C08)
   * - X2
     - Own checks and the hand-off held every build to the product's south-pin
       file and compared pin orders byte for byte, so all 7,208 derivative pins
       would count as moved.
     - high
     - Each settings file names its south-pin file. The derivative's
       (constraints/mpic_top_d6.south_pins.csv) is written from its pin order
       by scripts/south_pins.py (make GRADE=d6 south-pins), and the hand-off
       compares its pin order with the product's by name, edge, layer and order
       and its x with its own file.
     - own checks and hand-off of the derivative (C08); the hand-off's
       comparison seen failing on a swapped pair of names and on a changed
       layer
   * - X3
     - The tile's width was fixed in its floorplan script, and the low-power
       settings fix the product's height.
     - medium
     - tile_width_steps is a setting of every settings file (81 for the earlier
       builds, 74 for the derivative), and the derivative's height is sized from
       its synthesis at 58%. The change came after the low-power build's full
       DEF digests were committed (runs/C07_final_defs.sha256).
     - the derivative's floorplan checks (utilization, outline goals) and
       make release-defs (C08)
   * - X4
     - The tile's floorplan check read the product's netlist by default.
     - low
     - Each build passes its own netlist (CHECK_SYNTH), and the check fails
       without one.
     - the derivative's floorplan check (C08); pointed at the product's
       netlist it read 53.9% starting utilization and failed, and with no
       netlist it failed
   * - X5
     - The new locked limits fail every configuration's lock check until they
       are in the project.
     - low
     - The two locked files were copied in the first commit of the release,
       and each derivative configuration includes its own limits only.
     - the lock check of all nine sign-off configurations in C08, which ran
       beside a copy of the locked files and passed
   * - Y1
     - A CTRL write completes at pclk W, the bus loads and req rises at W + 1,
       and presetn falls 0.9 ns later for 10 ns. The core leaves its pcore
       reset with req still high and copies the bus about 15 ns after W + 1,
       while the bank reset at A + 2 = W + 4 reloads the bus with the reset
       configuration. The 41 copy flops, bounded only by one core period, can
       take a mix, such as leak 0 from 3 and 12, for about 13 cycles.
     - high
     - The bus loads only at a launch, never in a bank reset, and has no
       reset (eco/crossing_reset_rtl.patch, in revision 1's sources).
     - apb_reset's configuration sweep of 21 steps; make crossing-reset-sim,
       which fails on the frozen RTL (make crossing-reset-sim-frozen)
   * - Y2
     - A SNAP_REQ completes at W, synchronized done is 1 at W + 2, and
       presetn falls 209 ps later. The pcore reset clears the holding
       registers about 2 ns after the fall, the bank copies them at W + 3 and
       sets SNAP_VALID, and a SNAP_EST read completing at A + 2 returns 0
       instead of the snapshot.
     - high
     - The holding registers load only at a capture and have no reset
       (eco/crossing_reset_rtl.patch).
     - apb_reset's snapshot reads at A + 2 (8 steps); make
       crossing-reset-sim and crossing-reset-sim-frozen
