==========================
Tartan-MPIC release notes
==========================

After release 1.6
=================

:Commits: 4f11396 (the mend, its tests and revision 1's new layout), 27d104b
          (the D = 6 block's tile clock aim), bcc3569 (slew repair off the
          scan_en tree in the block's ECO stage) and 5d0675f (the product's
          estimate-loop page from revision 1's block)
:Runs: Y01 to Y17, each level laid out and signed off on its own
       (runs/crossing_reset.rst), and C09, one make signoff of commit c7ed0a9
       from a clean checkout, which rebuilt every level bit for bit with the
       same verdicts (runs/clean_run.rst)

The crossings between the register bank and the core no longer change a bus in
a reset. A short presetn pulse could make the bank reset reload the
configuration bus while the core copied it, or the pcore reset clear the
snapshot holding registers while the bank copied them, so the core could use a
mix of old and reset values for about 13 cycles and a snapshot could read 0
(design review rows Y1 and Y2). eco/crossing_reset_rtl.patch lets neither reset
load a bus, and eco/crossing_reset_bench.patch and a unit bench of the
crossings (make crossing-reset-sim, in CI) test it. Both fail on the unmended
RTL.

Revision 1's block, the 1.125 GHz, low-power and D = 6 blocks carry the mend.
Revision 1's block is now laid out from its sources instead of by the change in
metal of releases 1.3 to 1.6, and keeps 1.2's pins, pin order and outline
(frozen check). The tiles and release 1.2's block are unchanged, bit for bit,
and release 1.2's block keeps the fault. The verdicts and figures are in the
README and the builds page.

What changed
~~~~~~~~~~~~

- eco/crossing_reset_rtl.patch and eco/crossing_reset_bench.patch, applied after
  revision 1's patches to the copy of the sources that every block with
  revision 1 is built from.
- tests/crossings/ and flow/crossings.mk, the unit bench and its two targets.
- Revision 1's block is built by the block's own rules under its own name
  (make revision1-layout, revision1-own-checks, revision1-top-ir,
  handoff-revision1, revision1-picture). The metal-only stage and its checks
  stay in the tree and run at 4a7473b; CI no longer validates the trial
  table's configuration.
- The block's ECO stage also repairs nets off the scan_en tree that are over a
  slew limit; the 1.125 GHz and low-power blocks had one and two such nets.
- The D = 6 block clocks its tiles 5 ps later than balanced instead of 10 ps,
  which keeps the port-register skew within the limit.
- release-defs holds the tiles and 1.2's block to C05's to C07's DEFs.
- The 1.0625 GHz estimate-loop page is that of revision 1's block, the one
  the product delivers, and make signoff writes it from that block's flat
  timing. Release 1.2's block has no page.

Interface changes
~~~~~~~~~~~~~~~~~

A bank reset leaves the configuration bus as it was, and a pcore reset leaves
the holding registers as they were (the interface document, section Where
requests meet). Pins, registers and timing at the ports are unchanged.

Release 1.6
===========

:Release: 1.6
:Commit: 4a7473b
:Run: C08, one ``make signoff RUN_NAME=C08`` of that commit from a clean
      checkout with an empty build folder, beside a copy of the locked files
      (limits and testbench) so that the lock check runs (runs/clean_run.rst)

Release 1.6 adds the D = 6 derivative of the 1.0625 GHz product
(``make GRADE=d6``): six delay stages instead of ten, a latency of 8 cycles
instead of 12, 1,004 fewer flops in each tile, and a tile and block in an
outline of their own, computed from the derivative's first synthesis by the
specification's rule. The tile is signed off, and the block is open on the
command's static drop alone, under a ``tool:`` row of the same cause as 1.2's,
with the own drop check standing in and passing. make still builds the
earlier releases bit for bit, and the release run checks all seven of their
final DEFs. Every figure of this section comes from run C08.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile, mpic_tile_1125, mpic_tile_d6
     - SIGNOFF PASS
     - none
   * - mpic_top, mpic_top_rev1, mpic_top_1125, mpic_top_d6
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top:ir``, ``mpic_top_rev1:ir``, ``mpic_top_1125:ir``,
       ``mpic_top_d6:ir``, with a reason starting ``tool:``
   * - mpic_tile_lp
     - SIGNOFF OPEN (every check but the power goal passes)
     - ``mpic_tile_lp:goals:power_mw``: 17.061 mW against 16.53 mW
   * - mpic_top_lp
     - SIGNOFF OPEN (every check but the drop, the power goal and the levels
       check passes)
     - ``mpic_top_lp:ir``, with a reason starting ``tool:``;
       ``mpic_top_lp:goals:power_mw``: 289.6 mW against 279.6 mW

The derivative's tile has +32.1 ps of setup at SS and +10.0 ps of hold at FF,
15.495 mW, a drop of 0.958% of VDD, 54.9 ps of clock slew, 35.3 ps of
port-register skew and 2.4% SLVT cells, in 31.968 x 121.5 um (3,884.1 um2,
13,337 synthesized cells). The block has +59.9 ps and +8.3 ps, 264.96 mW
(247.9 mW of it the sixteen tiles), in 611.712 x 136.89 um (83,737 um2, 4.469
to 1). The command reads its drop at 3.42% of VDD and 3.07% of VSS at the
tiles' centre nodes; the own check reads 0.641% at worst and 1.460% composed
with the tile's own drop. Flat timing of the block with its sixteen tiles
reads +22.7 ps of setup at SS and +8.6 ps of hold at FF, and the port-register
skew 40.4 ps at SS and 25.2 ps at FF against 47.05 ps. Every own check of the
derivative passes: scan shift through every chain, the reset simulation of the
D = 6 sources, flat timing, the floorplan and pin checks (the south-pin file
current), the SLVT share (2.4% and 7.2%), the port-register skew, the spare
reports, the routed tile netlist proved against the D = 6 RTL, the own drop
check and the hand-off models against flat timing (within 1.2 ps). Against the
product, the tile's die is 15.8% smaller and draws 13.8% less power, and the
block's die is 13.8% smaller and draws 12.8% less (Tartan-MPIC builds, section
The D = 6 derivative, also by cell class).

What changed since 1.5
~~~~~~~~~~~~~~~~~~~~~~

- designs/delay_depth_6.patch sets DELAY_DEPTH to 6 in the RTL package of a
  copy of the sources that make writes (the block's copy after revision 1's
  patches). rtl/ and tb/ are unchanged; the locked benches take D from the
  package.
- flow/grades/d6.tcl, the derivative's settings: a 74-step tile, M5 pairs
  every 3.888 um, M6 crossings every 5.4 um on whole pitches, the tile's tree
  priced on M3 wires, its repair before routing with a 20% slew margin and
  wires of at most 40 um, and tiles clocked 10 ps later at the top. The new
  settings are empty or as before in the other settings files.
- signoff/mpic_tile_d6.toml and mpic_top_d6.toml on their own locked limits,
  with the derived outlines as die-area goals; the block's run fails one that
  counted the tiles at no power.
- The scripts tied to the product's outline take it from the build (review
  rows X1 to X4): the tile's width in grid steps is a setting, the pin-order
  generator reads the tile's width from its abstract, each build names its
  south-pin interface file (constraints/mpic_top_d6.south_pins.csv, written by
  ``make GRADE=d6 south-pins``), the hand-off compares the derivative's pin
  order with the product's, and the tile's floorplan check reads the build's
  own netlist.
- runs/C07_final_defs.sha256: full digests of the low-power final DEFs, which
  ``make release-defs`` checks beside C05's and C06's.
- DRC draws add up across runs and machines: runs/drc_draws.csv records every
  completed draw under a digest of the layout it checked, ``make drc-draws``
  starts at seed 1 and skips recorded seeds, and the release run enters its
  own draws and adds up each level's coverage (``make drc-coverage-all``).
- CI runs the function checks on the D = 6 copies in place of the low-power
  tile's placement.
- The README is short: the design, the product's picture and targets and one
  table of the builds. doc/builds.rst holds each build's targets and figures.

Interface changes
~~~~~~~~~~~~~~~~~

None for the earlier builds. The derivative's latency is 8 cycles, its outline
is 611.712 x 136.89 um, and each south pin stands 1.728 + 3.024 t um west of
the product's, t being its tile (0 to 15, lane-major); names, edges,
layers and order are the product's (integration notes, section The D = 6
derivative).

Open
~~~~

- Static drop in the sign-off command, on all five blocks: rows whose reason
  starts ``tool:`` (3.42% VDD and 3.07% VSS at the tiles' centre nodes in the
  D = 6 block); the project's own checks stand in and pass.
- Power of the low-power tile and block, as in release 1.5.
- DRC coverage: revision 1's block has 969 of its 1,005 windows checked in 25
  draws, the derivative's tile all 52 and its block 521 of 868 in 9; every other
  level has its sign-off run's draw, 36 of a tile's 56 windows and 201 of a
  block's 1,005. No draw found a marker (Tartan-MPIC builds, section DRC
  windows).
- South stubs that step a track aside (row ``south-stubs``): 3,658 in the
  D = 6 block (1,371 M3, 2,287 M5).

Release 1.5
===========

:Release: 1.5
:Commit: 7e3255f
:Run: C07, one ``make signoff RUN_NAME=C07`` of that commit from a clean
      checkout with an empty build folder, beside a copy of the locked files
      (limits and testbench) so that the lock check runs (runs/clean_run.rst)

Release 1.5 lays out the 1.0625 GHz product again for less power, as a third
build beside the two speed grades (``make GRADE=lp``). The tile is built from
rtl/ and the block from revision 1's patched copy, with the 1.0625 GHz period,
constraints, outline, pins, grid, workload and power corner. The target was 8%
less power at each level, at most 16.53 mW for the tile and 279.6 mW for the
block. The build reaches 17.061 mW and 289.6 mW, 5.05% and 4.7% under the
1.0625 GHz figures, and both power goals stay open. make still builds the
earlier releases bit for bit, and the release run checks all five of their
final DEFs. Every figure of this section comes from run C07.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile, mpic_tile_1125
     - SIGNOFF PASS
     - none
   * - mpic_top, mpic_top_rev1, mpic_top_1125
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top:ir``, ``mpic_top_rev1:ir``, ``mpic_top_1125:ir``, with a
       reason starting ``tool:``
   * - mpic_tile_lp
     - SIGNOFF OPEN (every check but the power goal passes)
     - ``mpic_tile_lp:goals:power_mw``: 17.061 mW against 16.53 mW
   * - mpic_top_lp
     - SIGNOFF OPEN (every check but the drop, the power goal and the levels
       check passes; levels is open because the tile's run is)
     - ``mpic_top_lp:ir``, with a reason starting ``tool:``;
       ``mpic_top_lp:goals:power_mw``: 289.6 mW against 279.6 mW

The low-power tile has +40.5 ps of setup at SS and +13.4 ps of hold at FF, and
the block +46.7 ps and +7.1 ps. Flat timing of the block with its sixteen
tiles reads +33.1 ps of setup at SS and +8.9 ps of hold at FF. The build's own
checks pass: scan shift through every chain, the reset simulation, flat timing
at SS and FF, the floorplan and pin checks, the SLVT share (2.0% in the tile,
9.1% at the top), the port-register skew (37.9 ps at SS against 47.05 ps), the
spare reports, the proof of the routed tile netlist against the RTL, the own
drop check (0.748% at worst, 1.606% composed with the tile's 0.858%) and the
hand-off models against flat timing.

What changed since 1.4
~~~~~~~~~~~~~~~~~~~~~~

- flow/grades/lp.tcl, the low-power build's settings: RVT scan flops in the
  tile, power recovery after the last setup repair of the tile's tree and
  global routing, power priced in the tile's placement and repairs, and the
  tiles clocked 20 ps later at the top. Every settings file gains the power
  settings, with defaults that rebuild the earlier layouts unchanged, and the
  build's name, which the estimate-loop page and the hand-off MANIFEST print.
- signoff/mpic_tile_lp.toml and mpic_top_lp.toml with the power targets as
  goals; the block's goal of at least 200 mW fails a run that counted the
  tiles at no power, and make signoff starts the block's run after the tile's.
- runs/C06_final_defs.sha256: full digests of the 1.125 GHz final DEFs, which
  ``make release-defs`` checks beside C05's.
- The port-register skew check judges its inputs by content instead of file
  times.
- ``make tile-equivalence-final`` proves the routed tile netlist against the
  RTL; every build's own checks run it.
- ``make drc-draws`` runs the command's DRC with successive seeds until every
  window of the die has been checked or a budget ends, and make signoff runs
  it on the low-power tile and block.
- scripts/power_breakdown.py gives a routed level's power by cell class.

Interface changes
~~~~~~~~~~~~~~~~~

None for the earlier builds. The low-power build has the 1.0625 GHz block's
pins, pin order, outline, layers, grid and port budgets and carries register
bank revision 1. Its timing views differ in every arc, and the tile's outputs
leave about 28 ps sooner at FF (integration notes, section The low-power
build).

Open
~~~~

- Power of the low-power tile (17.061 mW against 16.53 mW) and block
  (289.6 mW against 279.6 mW): seventeen tile attempts and five block attempts
  are recorded in runs/power_lp.rst. Half the tile is its scan flops, whose
  clock gates stay enabled through the workload.
- Static drop in the sign-off command, on all four blocks: rows whose reason
  starts ``tool:`` (6.68% VDD and 6.41% VSS at the tiles' centre nodes in the
  low-power block); the project's own checks stand in and pass.
- DRC coverage: each sign-off run checks a draw of windows. C07's draws
  covered all 56 windows of the low-power tile (11 draws) but only 201 of the
  low-power block's 1,005 (one draw in the hour it was given, seed 0, the same
  windows as its sign-off run's); the other
  builds had one draw each, 36 of a tile's 56 windows and 201 of a block's
  1,005.
- South stubs that step a track aside (row ``south-stubs``): 3,669 in the
  low-power block (1,397 M3, 2,272 M5).

Release 1.4
===========

:Release: 1.4
:Commit: 14e4402
:Run: C06, one ``make signoff RUN_NAME=C06`` of that commit from a clean
      checkout with an empty build folder, beside a copy of the locked files
      (limits and testbench) so that the lock check runs (runs/clean_run.rst)

Release 1.4 adds a second speed grade for lanes at 112.5 GBd: clk_core at
1.125 GHz, a period of 888 ps at SS. Both levels are laid out again from the
frozen sources (the tile from rtl/, the block from revision 1's patched copy),
with every other requirement of the 1.0625 GHz grade. make still builds the
1.0625 GHz tile, 1.2's block and revision 1 bit for bit, and the release run
checks their final DEFs against C05's. Every figure of this section comes from
run C06.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile
     - SIGNOFF PASS
     - none
   * - mpic_top (release 1.2's block)
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top:ir``, with a reason starting ``tool:``
   * - mpic_top_rev1 (revision 1)
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top_rev1:ir``, with a reason starting ``tool:``
   * - mpic_tile_1125
     - SIGNOFF PASS
     - none
   * - mpic_top_1125
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top_1125:ir``, with a reason starting ``tool:``

The 1.125 GHz tile has +58.1 ps of setup at SS and +9.5 ps of hold at FF, and
the block +58.1 ps and +6.9 ps. Flat timing of the block with its sixteen tiles
reads +46.5 ps of setup at SS and +7.2 ps of hold at FF. The grade's own checks
pass: scan shift through every chain, the reset simulation, flat timing at SS
and FF, the floorplan and pin checks, the SLVT share (6.3% in the tile, 10.6%
at the top), the port-register skew (29.8 ps at SS against 44.4 ps), the spare
reports, the own drop check (0.866% at worst, 1.684% composed with the tile's
0.848%) and the hand-off models against flat timing.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

- One settings file per grade (flow/grades/1062.tcl and 1125.tcl), named by
  make's GRADE variable, gives every stage its period, constraints, repair
  aims, tile outline and grid pitches. ``make GRADE=1125 ...`` builds the
  grade into build/mpic_tile_1125 and build/mpic_top_1125.
- The grade's constraints are generated from the 1.0625 GHz ones by
  scripts/grade_sdc.py and committed; ``make grade-constraints`` checks them.
- The grade's tile keeps the frozen outline of 34.992 x 131.76 um, its M5
  supply straps come every 3.024 um instead of 4.32 um, and its electrical
  repair keeps a 20% margin. The block's repair aims are 45, 35 and 25 ps.
- New own check ``make port-skew``: the clk_core arrival at every register on
  a port path, flat with the tiles, against 5% of the period.
- The floorplan check follows a chain's end gate to scan_en through buffers.
- ``make signoff`` builds and signs off both grades and ends with
  ``make release-defs``; ``make handoff`` gives the grade's own folders.

Interface changes
~~~~~~~~~~~~~~~~~

None for the 1.0625 GHz grade. The 1.125 GHz grade has the same pins, pin
order, outline, layers and port budgets at the block's edge, and carries
register bank revision 1. Its tile has 11 supply strap pairs where the
1.0625 GHz tile has 8, so its LEF differs in the supply pins, and its timing
views differ in every arc (integration notes, section The 1.125 GHz grade).

Open
~~~~

- Static drop in the sign-off command, on all three blocks: rows whose reason
  starts ``tool:`` (5.95% VDD and 5.57% VSS at the tiles' centre nodes in the
  1.125 GHz block); the project's own checks stand in and pass.
- South stubs that step a track aside (row ``south-stubs``): 3,649 in the
  1.0625 GHz block and 3,660 in the 1.125 GHz block (1,449 M3, 2,211 M5).
- The loop's hub cluster and SLVT launch and capture flops, two levers of the
  plan for the grade, were not needed and were not tried.

Release 1.3
===========

:Release: 1.3
:Commit: 43c819b
:Run: C05, one ``make signoff RUN_NAME=C05`` of that commit from a clean
      checkout with an empty build folder, beside a copy of the locked limits
      (runs/clean_run.rst)

Release 1.3 is the register bank's revision 1, made in metal alone on release
1.2's routed block. STATUS gains bit 4 ERROR, set by a transfer that ends with
PSLVERR and cleared by writing 1, and 0x14 reads REVISION = 0x00000001 where
revision 0 answered PSLVERR. make builds 1.2's tile and block bit for bit with
their unchanged scripts, then applies the change to a copy of the block. Every
figure of this section comes from run C05.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile
     - SIGNOFF PASS (28 checks, the lock check among them)
     - none
   * - mpic_top (release 1.2's block)
     - SIGNOFF OPEN (29 checks pass, the drop is open)
     - ``mpic_top:ir``, with a reason starting ``tool:``
   * - mpic_top_rev1 (revision 1)
     - SIGNOFF OPEN (every check but the drop passes)
     - ``mpic_top_rev1:ir``, with a reason starting ``tool:``

Revision 1's frozen check against 1.2's routed block passes with base_layers,
pins, pin order, outline and the layers M5, M6 and M7 held, and its goals give
0 cells added, removed, resized and moved, and 43 nets rerouted. Its setup at
SS (+45.3 ps), hold at FF (+6.9 ps), power (303.9 mW) and SLVT share (5.9%) are
1.2's. The project's own checks on revision 1 pass: scan shift through every
chain, the reset simulation of the patched RTL, flat timing, the floorplan and
pin checks, the SLVT share, the spare report, the own drop check, the mask
check and the hand-off models against flat timing. 1.2's own checks pass as
in C04.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

- eco/revision1_rtl.patch and eco/revision1_bench.patch give revision 1's RTL,
  testbench and model; ``make revision1-source`` applies them to a copy, and
  rtl/ and tb/ do not change. The bench adds a status_error test and checks
  0x14 as a register in apb_errors.
- eco/revision1.csv connects 17 spares (ten of s16, six of s17, one NAND of
  s07) and moves four pins of 1.2's cells. ERROR is spare_s16_sdf0, on the
  read-data clock's leaf beside u_apb_regs.prdata[0], spliced into scan chain
  19 after it.
- A metal-only stage (flow/top/metal_eco.tcl, flow/top/eco_wires.py) keeps
  every touched net's wire, cut back only where a pin leaves it, and routes
  only the new branches, on M2 to M4, in a copy read from DEF with every other
  wire held. Revision 1 changes V1, M2, V2, M3, V3 and M4 and no other mask.
- Revision 1's own sign-off configuration (signoff/mpic_top_rev1.toml), own
  checks that read the change table, its hand-off in
  build/handoff/mpic_top_rev1/ with the used spares marked and a mask report,
  and ``make top-metal-trial``, which now runs the stage on a small trial
  table and passes the frozen check with M5 to M7 held.

Interface changes
~~~~~~~~~~~~~~~~~

Revision 1 adds STATUS bit 4 and REVISION (the interface description, section
Register map). Pins, pin order, outline, supply straps, layers, port budgets
and the tile are those of 1.2. Scan chain 19 grows from 497 to 498 flops and
inverts once more. The spare list of revision 1 gains the columns used and
function.

Open
~~~~

- Static drop in the sign-off command, on both blocks: rows whose reason
  starts ``tool:`` (7.03% VDD and 6.75% VSS at the tiles' centre nodes); the
  project's own checks stand in and pass.
- 3,649 of the 14,408 south stubs step a track aside (row ``south-stubs``):
  1,374 M3 and 2,275 M5 stubs. The floor of no M5 stub with a jog is not met
  (review row N8).
- After the change the largest distance from a strip logic cell to a whole
  unused spare group is 47.74 um, since s07, s16 and s17 are no longer whole;
  the 30 um limit is the base's.
- The M8 pitch of the block's drop run is assumed until the chip's grid is
  known.

Release 1.2
===========

:Release: 1.2
:Commit: 3167a8b
:Run: C04, one ``make signoff RUN_NAME=C04`` of that commit from a clean
      checkout with an empty build folder, beside a copy of the locked limits
      (runs/clean_run.rst)

Release 1.2 gives both levels spare cells for later changes in metal alone and
balances the block's lane taps again. The RTL, the south pins and release 1.1's
north pins are unchanged, every tile cell but the spares and fill stands where
release 1.1 placed it, and the block keeps 1.1's netlist and placement and is
laid out again from its clock tree. Every figure of this section comes from run
C04.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile
     - SIGNOFF PASS (28 checks, the lock check among them)
     - none
   * - mpic_top
     - SIGNOFF OPEN (29 checks pass, the drop is open)
     - ``mpic_top:ir``, with a reason starting ``tool:``

The project's own checks ran in the same run and pass: scan shift through every
chain, the four-state reset simulation, flat timing with all sixteen tiles at SS
and FF (setup +37.5 ps, hold +7.1 ps at FF), the floorplan, pin-order,
south-interface and SLVT checks, the spare reports of both levels, the tile's
places against release 1.1, the block's own drop check (``make top-ir``: 0.562%
VDD and 0.634% VSS at worst, on the band; 0.788% VDD and 0.521% VSS at the
tiles' crossings), the hand-off views with the functional and shift models
against flat timing, and the estimate-loop report. The tile: setup +34.2 ps at
SS, hold +11.4 ps at FF, drop 0.991% VDD. The block: setup +45.3 ps at SS, hold
+6.9 ps at FF, port-register skew 7.2 ps at SS against 47.05 ps, 303.9 mW,
23,946 placed cells and 490 spares, 5.9% SLVT.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Spare groups of 14 LVT cells (two INVx2, a BUFx2, two NAND2x1, two NOR2x1,
  an AOI22x1, an OAI22x1, an XOR2x1, two SDFHx1, a TIEHI and a TIELO), inputs
  tied and outputs open: 16 in the tile on a grid of two by eight, 18 in the
  block's strip and 17 in the band's stub-free spans. They go in after the
  last repair of the routed database and before fill, FIRM, with only their
  tie nets routed. Every logic cell lies within 18.25 um of a whole group in
  the tile and 27.54 um in the strip.
- A spare report for each level, the tile's places against release 1.1, and
  each level's spare list in the hand-off.
- The lanes' register taps are balanced on the hub registers after the tile
  pins are fed, in steps of 3 ps: 1.5 ps apart at the tree stage in place of
  25.6 ps. The tiles stand level with the top's registers at FF in place of
  7 ps ahead. Port-register skew falls from 16.2 ps to 7.2 ps at SS.
- The top's synthesis, floorplan and placement read the tile's slow view as
  routed, before its spare stage; the clock tree and all later steps read the
  final views.
- ``make top-metal-trial``, a first form of the metal-only change, tried on a
  copy of the routed block (runs/spares.rst). It is no part of the release.

Interface changes
~~~~~~~~~~~~~~~~~

None at the pins: the outline, the pins, the supply straps, the layers and the
port budgets are those of 1.1. The hand-off adds mpic_tile.spares.csv and
mpic_top.spares.csv. The views' timing moves by the new clock tree of the
block (port-register skew and the clock arrivals in the handed-over SDC) and
by hundredths of a picosecond in the tile.

Open
~~~~

- Static drop of the block in the sign-off command: a row whose reason starts
  ``tool:`` (7.03% VDD and 6.75% VSS at the tiles' centre nodes, unchanged with
  the command's version 1.6d); the project's own check stands in and passes.
- 3,649 of the 14,408 south stubs step a track aside (row ``south-stubs``):
  1,374 M3 and 2,275 M5 stubs. The floor of no M5 stub with a jog is not met
  (review row N8).
- The metal-only trial's frozen check fails with M1 held: it counts each new
  via onto a spare's M1 pin as an M1 change (review row P9). The next
  release's metal-only change must name its base layers with that in mind.
- The M8 pitch of the block's drop run is assumed until the chip's grid is
  known.

Release 1.1
===========

:Release: 1.1
:Commit: 2665a40
:Run: C03, one ``make signoff RUN_NAME=C03`` of that commit from a clean
      checkout with an empty build folder (runs/clean_run.rst)

Release 1.1 feeds the block's I/O band and the strip's top rows from the grid
without a change of the tile or of the south pins, brings every supply shape of
the grid inside the outline, and adds Liberty views for scan shift. The RTL is
that of 1.0, and the tile is bit for bit the tile of 1.0 (run G05). Every
figure of this section comes from run C03.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile
     - SIGNOFF PASS
     - none
   * - mpic_top
     - SIGNOFF OPEN (28 checks pass, the drop is open)
     - ``mpic_top:ir``, with a reason starting ``tool:``

The project's own checks ran in the same run and pass: scan shift through every
chain, the four-state reset simulation, flat timing with all sixteen tiles at SS
and FF (setup +39.2 ps, hold +6.7 ps at FF), the floorplan, pin-order,
south-interface and SLVT checks, the block's own drop check (``make top-ir``:
0.564% VDD and 0.627% VSS at worst, on the band; 0.788% VDD and 0.521% VSS at
the tiles' crossings), the hand-off views with the functional and shift models
against flat timing, and the estimate-loop report. The block's figures: setup
+46.9 ps at SS, hold +6.2 ps at FF, port-register skew 16.2 ps at SS against
47.05 ps, 303.8 mW, 23,533 placed cells, 5.5% SLVT.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The south port buffers are dealt out over the band's nine inner rows before
  legalization, each with a free site to its east. The band's worst drop falls
  from 1.099% VDD and 1.144% VSS to 0.564% and 0.627% (``make top-ir``).
- Every north pin stands at least 0.35 um clear of the M7 supply pairs, and the
  grid script checks that every rail of the band and the strip keeps a stack
  at each strap of its net. The strip's worst drop falls from 0.966% to
  0.549% on VSS.
- The stacks on the two rails that lie on the outline move 0.027 um inward, and
  the M7 straps and supply pins end on the outline. No strap, stack or pin
  reaches past the outline any more; the M1 and M2 rails of the two outline
  rows reach half their width, 0.009 um, past it, as the cells' rails do.
- ``make top-ir`` reports the worst cell of the band and of the strip apart,
  and for each tile the top's drop at its crossings plus the tile's own, against
  2% (at most 1.778%).
- Liberty views for scan shift, mpic_tile_shift_ss.lib, mpic_tile_shift_ff.lib,
  mpic_top_shift_ss.lib and mpic_top_shift_ff.lib, compared by ``make handoff``
  with flat timing in shift.
- The floorplan check compares the routed block's south pins with release
  1.0's, and the LEF check fails on any shape past the outline but those rails.
- The stub report splits the stubs with a jog by layer.

Interface changes
~~~~~~~~~~~~~~~~~

North pins only. The centre group of APB, clock, reset and the top's own scan
pins moved 2.112 um outwards on both sides of the centre channel (scan_in[16]
at 314.412 um in place of 316.524 um, scan_out[19] at 342.972 um in place of
340.860 um), and scan_out[0] to scan_out[15] each moved 1.2 um east. The
pin-order file of the hand-off lists the new positions. The south pins have not
moved, so the FFE and the MLSE abut as in 1.0. The outline, the supply straps'
x, the layers and the port budgets are unchanged.

Open
~~~~

- Static drop of the block in the sign-off command: a row whose reason starts
  ``tool:`` (7.03% VDD and 6.74% VSS at the tiles' centre nodes); the project's own check
  stands in and passes.
- 3,610 of the 14,408 south stubs step a track aside (row ``south-stubs``):
  1,325 M3 and 2,285 M5 stubs. The floor of no M5 stub with a jog was not met
  by release 1.0 either (2,373), and is listed in the design review (row N8).
- The M8 pitch of the block's drop run is assumed until the chip's grid is
  known.

Release 1.0
===========

:Release: 1.0
:Commit: 9d777f0
:Run: C02, one ``make signoff RUN_NAME=C02`` of that commit from a clean
      checkout with an empty build folder (runs/clean_run.rst)

Release 1.0 hands over mpic_top, the four-lane multipath-interference canceller
on ASAP7 for clk_core at 1.0625 GHz, as one hard block with its sixteen mpic_tile
instances placed and routed inside it. Every figure of this release comes from
run C02. The tile of C02 is bit for bit the tile signed off in run G05, and its
block the block of runs T10 and G10.

The block is not signed off. The tile is, and every check of the sign-off
command on the block passes but the static drop, which is open; the project's
own drop check, which stands in for it, fails on the block's I/O band.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - views of the tile and the block (GDS, LEF, Liberty, netlist, SPEF, SDC,
       pin-order file)
     - build/handoff/mpic_tile/ and build/handoff/mpic_top/ after
       ``make signoff`` or ``make handoff``, listed in the Tartan-MPIC
       integration notes, section Hand-off views
   * - specification, interface, integration notes, design review
     - doc/
   * - estimate-loop timing of the routed block
     - doc/estimate_loop.rst, generated from C02's flat timing by the generator
       of commit 56e32f7, which reads a loop that the hubs limit
   * - RTL, constraints, flow and sign-off configurations
     - rtl/, constraints/, flow/, signoff/ at the commit above

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Verdict of the sign-off command
     - Items on the pending list
   * - mpic_tile
     - SIGNOFF PASS
     - none
   * - mpic_top
     - SIGNOFF OPEN (28 checks pass, the drop is open)
     - ``mpic_top:ir``, with a reason starting ``tool:``

The project's own checks ran in the same run: scan shift through every chain,
the four-state reset simulation, flat timing with all sixteen tiles at SS and FF,
the floorplan, pin-order and SLVT checks, the hand-off views with the block
model against flat timing, and the estimate-loop report pass. The block's drop
check with each tile drawing at its crossings (``make top-ir``) fails: 1.099% VDD
and 1.144% VSS on the band's port buffers against 1.0%, with 0.788% and 0.649% at
the tiles' crossings.

Open
~~~~

Each open item stands in signoff/pending with its reason, and the integration
notes say how it bears on the chip (section Open items).

- Static drop of the block in the sign-off command: a row whose reason starts
  ``tool:`` (7.03% VDD and 6.75% VSS at the tiles' centre nodes).
- Static drop of the block in the project's own check: fails on the band
  (row ``top-ir``).
- 3,677 of the 14,408 south stubs step a track aside (row ``south-stubs``).
- The M8 pitch of the block's drop run is assumed until the chip's grid is
  known.

Changes since run G07
~~~~~~~~~~~~~~~~~~~~~

The port-register skew (58.7 ps against 47.05 ps in G07) is met at 6.9 ps, the
block's clk_core registers spread 18.1 ps at SS in place of 102 ps, the flow
times the block as the sign-off command does, the block has 24,600 cells in
place of 28,711 and 6.5% SLVT in place of 16.4%, and the block's models meet
flat timing within 1.4 ps. runs/top_closure.rst has the causes and figures.
