Clean sign-off runs (C01 to C09)
================================

Each is one ``make signoff RUN_NAME=...`` in a fresh clone of the repository,
with an empty build folder, on 15 cores. C02 and C03 ran alone; C01 shared
the machine with a trial of CI for its last half hour, C04 for its first 21
minutes, C05 for its first 28, C06 for its first 14, C07 for its first 20, C08 for its first 37 and C09 for its first 25. The Makefile's summary,
build/signoff_summary.txt, is copied to runs/excerpts/ for each.

C09: the crossings' reset mend
------------------------------

Commit c7ed0a9, after release 1.6, started 06:35 UTC, finished 09:14 UTC
(159 minutes). It is the first run of one checkout that lays out and signs
off every build with the crossings' reset mend together (revision 1's, the
1.125 GHz, low-power and D = 6 blocks), which runs Y01 to Y17 had done one
level at a time. The clone lay beside a copy of the locked files (limits files
and the three testbench files), and the lock check passed on all nine
configurations. A trial of CI shared the machine for its first 25 minutes, and
DRC draws of revision 1's block at three threads ran beside it from 06:52.
The summary is runs/excerpts/C09_summary.txt::

  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; ...
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; ...
  mpic_top_rev1 sign-off   SIGNOFF OPEN mpic_top_rev1 (not signed off): 30 passed; open: ir; ...
  mpic_tile_1125 sign-off  SIGNOFF PASS mpic_tile_1125: 28 passed; ...
  mpic_top_1125 sign-off   SIGNOFF OPEN mpic_top_1125 (not signed off): 29 passed; open: ir; ...
  mpic_tile_lp sign-off    SIGNOFF OPEN mpic_tile_lp (not signed off): 27 passed; open: goals; ...
  mpic_top_lp sign-off     SIGNOFF OPEN mpic_top_lp (not signed off): 27 passed; open: ir, levels, goals; ...
  mpic_tile_d6 sign-off    SIGNOFF PASS mpic_tile_d6: 28 passed; ...
  mpic_top_d6 sign-off     SIGNOFF OPEN mpic_top_d6 (not signed off): 29 passed; open: ir; ...
  DRC coverage             FAIL (exit 2, see build/logs/drc_coverage.log), 0 min

Every other part passed: the layouts, the own checks of the five builds, the
own drop checks of the five blocks, the hand-off views with the models
against flat timing, the four estimate-loop pages and release-defs. The
Makefile ends with "not signed off", since six configurations are open and
the DRC draws do not cover every window.

Every final DEF equals the one that the runs of one level left in the
working build folder, so the verdicts and figures are those of Y02 to Y17
and C08: revision 1's block setup +37.1 ps, hold +8.2 ps at FF, 304.14 mW,
drop 7.034% VDD (tool row) and its record check of 17 figures passes
(runs/excerpts/C09_rev1_signoff.txt); the 1.125 GHz block +72.9 ps and
+6.4 ps; the low-power block +49.2 ps and +4.2 ps with 289.46 mW; the D = 6
block +42.0 ps and +6.5 ps. release-defs found the tiles and 1.2's block equal
to C05's to C07's DEFs. The estimate-loop pages in doc/ are those that C09
wrote, the product's from revision 1's block.

The DRC step entered one new draw, seed 0 of release 1.2's block (201 of its
1,005 windows, clean); the other layouts' seed 0 was in the table already from
their runs of one level. No draw found a marker.

C08: release 1.6
----------------

Commit 4a7473b, started 08:55 UTC, finished 11:32 UTC (157 minutes). The
clone lay beside a copy of the locked files, the limits files and the three
testbench files, so the command's lock check ran and passed on all nine
configurations. A trial of CI shared the machine for its first 37
minutes. The summary (runs/excerpts/C08_summary.txt), with the own checks'
lines left out but the derivative's::

  Sign-off of commit 4a7473b, started 2026-12-23 08:55 UTC
  tile layout              pass, 4 min
  low-power tile layout    pass, 10 min
  1.125 GHz tile layout    pass, 10 min
  top layout               pass, 14 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 15 min
  revision 1 layout        pass, 2 min
  D = 6 tile layout        pass, 16 min
  own checks               pass, 2 min
  D = 6 top layout         pass, 10 min
  1.125 GHz top layout     pass, 10 min
  low-power top layout     pass, 7 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 28 min
  revision 1 own checks    pass, 1 min
  D = 6 own checks         pass, 1 min
  low-power own checks     pass, 1 min
  1.125 GHz own checks     pass, 1 min
  mpic_top_rev1 sign-off   SIGNOFF OPEN mpic_top_rev1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults, 23 min
  mpic_tile_1125 sign-off  SIGNOFF PASS mpic_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 5 min
  mpic_top_1125 sign-off   SIGNOFF OPEN mpic_top_1125 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 22 min
  mpic_tile_lp sign-off    SIGNOFF OPEN mpic_tile_lp (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 4 min
  mpic_top_lp sign-off     SIGNOFF OPEN mpic_top_lp (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, 21 min
  mpic_tile_d6 sign-off    SIGNOFF PASS mpic_tile_d6: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 4 min
  mpic_top_d6 sign-off     SIGNOFF OPEN mpic_top_d6 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 18 min
  top drop (own)           pass, 1 min
  revision 1 drop (own)    pass, 1 min
  1.125 GHz top drop (own) pass, 1 min
  low-power top drop (own) pass, 1 min
  D = 6 top drop (own)     pass, 1 min
  hand-off views           pass, 1 min
  1.125 GHz hand-off views pass, 1 min
  low-power hand-off views pass, 1 min
  D = 6 hand-off views     pass, 1 min
  estimate-loop report     pass, 0 min
  1.125 GHz estimate-loop report pass, 0 min
  low-power estimate-loop report pass, 0 min
  D = 6 estimate-loop report pass, 0 min
  earlier DEFs as C05 to C07 pass, 0 min
    ...
    D = 6: scan-sim-tile: PASS (chain trace pass, shift simulation pass) in 2 s
    D = 6: scan-sim-top: top netlist from build/mpic_top_d6/final.v, tiles from build/mpic_tile_d6/final.v
    D = 6: scan-sim-top: PASS (chain trace pass, shift simulation pass) in 5 s
    D = 6: reset-sim mpic_tile: PASS in 0 s
    D = 6: reset-sim mpic_top: PASS in 1 s
    D = 6: reset-sim: PASS
    D = 6: FLAT PASS SS: setup WNS 22.7 ps, hold WNS 22.2 ps
    D = 6: FLAT PASS FF: setup WNS 286.7 ps, hold WNS 8.6 ps
    D = 6: PORT SKEW PASS SS: 40.4 ps from the mean of 492.3 ps (at most 47.05 ps), 7242 registers on 7230 clk_core ports, farthest g_lane[3].g_tile[1].u_tile/input_sample[131]$_DFF_P_ at 451.9 ps
    D = 6: PORT SKEW PASS FF: 25.2 ps from the mean of 297.1 ps (at most 47.05 ps), 7242 registers on 7230 clk_core ports, farthest g_lane[1].g_tile[0].u_tile/u_correct.out_sample[69]$_DFF_P_ at 322.3 ps
    D = 6: floorplan-top: PASS, constraints/mpic_top_d6.south_pins.csv is what scripts/south_pins.py writes from build/mpic_top_d6/pin_order.csv
    D = 6: FLOORPLAN PASS mpic_top: 21 checks
    D = 6: SPARES mpic_tile PASS
    D = 6: SPARES mpic_top PASS
    D = 6: EQUIVALENCE PASS: build/mpic_tile_d6/final.v equals the RTL at every output but scan_out, with scan_en held at 0
    D = 6: FLOORPLAN PASS mpic_tile: 12 checks
    D = 6: SLVT PASS mpic_tile: 423 of 17323 cells, 2.4% (at most 25%)
    D = 6: SLVT PASS mpic_top: 1816 of 25278 cells, 7.2% (at most 25%)
    D = 6: TOP IR PASS
    D = 6: handoff: build/mpic_top_d6/pin_order.csv lists the 7334 pins of build/mpic_top/pin_order.csv by name, edge and layer, the 7208 south pins in its order, and each south pin at the layer and x of constraints/mpic_top_d6.south_pins.csv
    D = 6: ARCS PASS mpic_top func SS: 46 arcs, 0 over 5.0 ps, largest difference 1.0 ps
    ...
  DRC draws of the runs    pass, 4 min
  DRC coverage             FAIL (exit 2, see build/logs/drc_coverage.log), 0 min
  finished 2026-12-23 11:32 UTC

The Makefile ends with "not signed off", since six configurations are open and
the DRC draws do not cover every window. The DRC coverage line reads FAIL
because make ends with an error when a level's coverage is incomplete (the
coverage rule's exit 3 is OPEN, and make reports it as status 2); no draw found
a marker.

make release-defs found the seven earlier final DEFs equal to C05's, C06's and
C07's (runs/C05_final_defs.sha256 to runs/C07_final_defs.sha256), so the
1.0625 GHz, 1.125 GHz and low-power builds give those runs' verdicts and
figures, and their own checks pass as before.

The D = 6 tile (final DEF sha256 e7c5dd6d..., K11's) is signed off with every
check passing, its record check against K11's figures among them: setup
+32.1 ps at SS, hold +10.0 ps at FF, 15.495 mW, drop 0.958% of VDD, clock slew
54.9 ps, port-register skew 35.3 ps, 13,337 synthesized cells, 3,884.1 um2
(runs/excerpts/C08_tile_d6_signoff.txt). The D = 6 block (bc7b6d3f..., K12's)
ends SIGNOFF OPEN with only its drop open under its tool: row, 3.42% of VDD and
3.07% of VSS at the tiles' centre nodes with the command's version 1.6d; setup
+59.9 ps, hold +8.3 ps, 264.96 mW with the tiles counted at their run's
15.495 mW, 83,737 um2 (runs/excerpts/C08_top_d6_signoff.txt). Its own drop
check passes (runs/excerpts/C08_top_d6_ir.txt: 0.641% of VSS in the strip at
worst, 0.502% of VDD at the tiles' crossings, 1.460% composed with the tile's
0.958%).

The derivative's own checks pass: scan shift through every chain of both
levels, the reset simulation of the D = 6 sources, flat timing (SS setup
+22.7 ps, hold +22.2 ps; FF setup +286.7 ps, hold +8.6 ps), the port-register
skew (40.4 ps at SS and 25.2 ps at FF against 47.05 ps), the floorplan checks
(12 in the tile, 21 at the top) with the south-pin file current, the SLVT share
(2.4% and 7.2%), the spare reports, the routed tile netlist proved against the
D = 6 RTL, the own drop check, the hand-off models against flat timing (within
1.2 ps) and the pin-order comparison with the product's.

The DRC coverage step (runs/excerpts/C08_drc_coverage.txt) found no marker in
any draw and read each level's share of its windows: 36 of 56 in the three
product tiles, 48 of 52 in the D = 6 tile in three draws (seeds 1 and 2 of
the table then and C08's own), 495 of 1,005 in revision 1's block in five
draws (seeds 1 to 4 and C08's own), 174 of 868 in the D = 6 block and 201 of
1,005 in the other blocks. C08's own draws were entered in the release clone's
table; they were not carried into the committed table before that machine was
replaced, so a later release run enters them again. The draws that followed
the run are in Tartan-MPIC builds, section DRC windows.

C07: release 1.5
----------------

Commit 7e3255f, started 03:35 UTC, finished 05:46 UTC (131 minutes). The
clone lay beside a copy of the locked files, the limits of both levels and the
three testbench files, so the command's lock check ran and passed on all seven
configurations. A trial of CI shared the machine for its first 20 minutes, and
the low-power tile's and block's DRC draws ran beside the rest from their
layouts on. A first start, on commit 6ce0d4e, stopped at the low-power block's
layout: it ran beside the 1.125 GHz block's, both makes brought the shared copy
of revision 1's sources up to date, and the second one found the other's
temporary checksum file gone. 7e3255f lays the two blocks out one after the
other and gives each checksum rule a file of its own. The summary
(runs/excerpts/C07_summary.txt), with the own checks' lines left out::

  Sign-off of commit 7e3255f, started 2026-12-23 03:35 UTC
  tile layout              pass, 2 min
  low-power tile layout    pass, 4 min
  1.125 GHz tile layout    pass, 4 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 6 min
  top layout               pass, 7 min
  revision 1 layout        pass, 1 min
  own checks               pass, 2 min
  1.125 GHz top layout     pass, 9 min
  low-power top layout     pass, 7 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 28 min
  revision 1 own checks    pass, 1 min
  low-power own checks     pass, 1 min
  1.125 GHz own checks     pass, 1 min
  mpic_top_rev1 sign-off   SIGNOFF OPEN mpic_top_rev1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults, 26 min
  mpic_tile_1125 sign-off  SIGNOFF PASS mpic_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 6 min
  mpic_top_1125 sign-off   SIGNOFF OPEN mpic_top_1125 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 24 min
  mpic_tile_lp sign-off    SIGNOFF OPEN mpic_tile_lp (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 5 min
  mpic_top_lp sign-off     SIGNOFF OPEN mpic_top_lp (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, 24 min
  ...
  earlier DEFs as C05 and C06 pass, 0 min
    ...
    drc-draws mpic_tile_lp: PASS, 56 of 56 windows covered (100.0%), 11 draws (seeds 0 to 10), 0 failed, 67 min
    drc-draws mpic_top_lp: coverage not complete, 20.0% of the windows: the 60 min budget ran out during seed 1
    drc-draws mpic_top_lp: FAIL, 201 of 1005 windows covered (20.0%), 1 draws (seed 0), 0 failed, 60 min
  finished 2026-12-23 05:46 UTC

The Makefile ends with "not signed off", since five configurations are open
and the block's DRC draws did not cover the die.

make release-defs found the five earlier final DEFs equal to C05's and C06's
(sha256 cbbec345..., cefe727f..., 470d6498..., b71943ed... and 43339f69...),
so the 1.0625 GHz and 1.125 GHz builds give those runs' verdicts and figures,
and both grades' own checks pass as before, now with the routed tile netlist
proved against the RTL in each.

The low-power tile (final DEF sha256 65580a74..., J15's) ends SIGNOFF OPEN
with only its power goal open: 17.061 mW against 16.53 mW. Its record check
passes against G21's figures; setup +40.5 ps at SS, hold +13.4 ps at FF, drop
0.858% of VSS, port-register skew 28.6 ps, clock slew 54.8 ps, 15,423
synthesized cells (runs/excerpts/C07_tile_lp_signoff.txt). The low-power block
(7c62f763..., J23's) ends SIGNOFF OPEN with its drop under its tool: row (6.68%
VDD, 6.41% VSS at tile centre nodes), its power goal (289.6 mW against
279.6 mW, the tiles counted at their run's 17.06 mW) and its levels check,
which is open because the tile's run is; setup +46.7 ps, hold +7.1 ps
(runs/excerpts/C07_top_lp_signoff.txt).

The build's own checks pass: scan shift through every chain of both levels,
the reset simulation, flat timing (SS setup +33.1 ps, hold +13.4 ps; FF setup
+307.1 ps, hold +8.9 ps), the port-register skew (37.9 ps at SS and 26.7 ps at
FF against 47.05 ps), the floorplan checks (12 in the tile, 21 at the top), the
SLVT share (2.0% and 9.1%), the spare reports, the routed tile netlist proved
against the RTL, the own drop check (runs/excerpts/C07_top_lp_ir.txt: 0.748%
of VDD at the tiles' crossings at worst, 1.606% composed) and the hand-off
models against flat timing (within 1.6 ps).

Each sign-off run's DRC checks a draw of 10 um windows: 36 of a tile's 56 and
201 of a block's 1,005. The low-power tile's draws covered all 56 windows in 11
draws, and the low-power block's hour gave one draw, 201 windows (20%), a block
draw taking 32 minutes beside the run (runs/excerpts/C07_drc_draws.txt). That
draw was seed 0, the same as the block's sign-off run's own, so the block's
draws checked no window that the sign-off run had not; the draws should start
at seed 1. No
draw found a marker outside the nine rules that stock blocks break too. The
other builds had their sign-off run's one draw each.

C06: release 1.4
----------------

Commit 14e4402, started 22:33 UTC, finished 00:01 UTC (88 minutes). The
clone lay beside a copy of the locked files, the limits of both levels and the
three testbench files, so the command's lock check ran and passed on all five
configurations. A trial of CI shared the machine for its first 14 minutes. The
summary (runs/excerpts/C06_summary.txt), with the lines of the own checks
shortened::

  Sign-off of commit 14e4402, started 2026-12-22 22:33 UTC
  tile layout              pass, 2 min
  1.125 GHz tile layout    pass, 4 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 5 min
  top layout               pass, 6 min
  revision 1 layout        pass, 1 min
  own checks               pass, 1 min
  1.125 GHz top layout     pass, 6 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 23 min
  revision 1 own checks    pass, 0 min
  1.125 GHz own checks     pass, 1 min
  mpic_top_rev1 sign-off   SIGNOFF OPEN mpic_top_rev1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults, 22 min
  mpic_tile_1125 sign-off  SIGNOFF PASS mpic_tile_1125: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 5 min
  mpic_top_1125 sign-off   SIGNOFF OPEN mpic_top_1125 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 23 min
  top drop (own)           pass, 1 min
  revision 1 drop (own)    pass, 1 min
  1.125 GHz top drop (own) pass, 1 min
  hand-off views           pass, 2 min
  1.125 GHz hand-off views pass, 1 min
  estimate-loop report     pass, 0 min
  1.125 GHz estimate-loop report pass, 0 min
  1.0625 GHz DEFs as C05   pass, 0 min
    ...
    1.125 GHz: scan-sim-top: PASS (chain trace pass, shift simulation pass) in 5 s
    1.125 GHz: FLAT PASS SS: setup WNS 46.5 ps, hold WNS 17.2 ps
    1.125 GHz: FLAT PASS FF: setup WNS 252.5 ps, hold WNS 7.2 ps
    1.125 GHz: PORT SKEW PASS SS: 29.8 ps from the mean of 436.5 ps (at most 44.4 ps), 7242 registers on 7230 clk_core ports
    1.125 GHz: PORT SKEW PASS FF: 20.4 ps from the mean of 267.2 ps (at most 44.4 ps), 7242 registers on 7230 clk_core ports
    1.125 GHz: FLOORPLAN PASS mpic_top: 21 checks
    1.125 GHz: FLOORPLAN PASS mpic_tile: 12 checks
    1.125 GHz: SLVT PASS mpic_tile: 1283 of 20517 cells, 6.3% (at most 25%)
    1.125 GHz: SLVT PASS mpic_top: 2835 of 26716 cells, 10.6% (at most 25%)
    1.125 GHz: TOP IR PASS
  finished 2026-12-23 00:01 UTC

The Makefile ends with "not signed off", since three configurations are open.

The 1.0625 GHz grade is release 1.3's: make release-defs found the tile's, 1.2's
block's and revision 1's final DEFs equal to C05's (sha256 cbbec345...,
cefe727f... and 470d6498...), and their verdicts and figures are C05's.

The 1.125 GHz tile (final DEF sha256 b71943ed...) ends SIGNOFF PASS with 28
checks, record among them against G19's figures: setup +58.1 ps at SS, hold
+9.5 ps at FF, period_ns 0.888 as its goal, die area 4,610.5 um2, drop 0.848%,
port-register skew 30.8 ps, clock slew 53.4 ps, 19.32 mW, 15,378 synthesized
cells (runs/excerpts/C06_tile_1125_signoff.txt). The 1.125 GHz block (sha256
43339f69...) ends SIGNOFF OPEN with only the drop open under its 'tool:' row,
5.95% VDD and 5.57% VSS at the tiles' centre nodes
(runs/excerpts/C06_top_1125_signoff.txt). Its levels check reads the grade's
tile run; setup +58.1 ps at SS, hold +6.9 ps at FF, 328.3 mW, 300,286 um of
signal wire and 12,810 synthesized cells. Both DEFs are those of G19 and G20.

The grade's own checks pass: scan shift through all chains of both levels, the
reset simulation of the tile and of the patched block RTL, flat timing (SS
setup +46.5 ps, hold +17.2 ps; FF setup +252.5 ps, hold +7.2 ps), the
port-register skew (29.8 ps at SS and 20.4 ps at FF from the mean, against
44.4 ps), the floorplan checks (12 in the tile, 21 at the top), the SLVT
share (6.3% and 10.6%), the spare reports (19.39 um in the tile, 29.35 um in
the strip), the own drop check (runs/excerpts/C06_top_1125_ir.txt) and the
hand-off models against flat timing. The 1.0625 GHz grade's own checks pass as
in C05, with the new port-register skew check at 28.4 ps (SS) and 20.7 ps (FF)
against 47.05 ps.

The 1.125 GHz estimate-loop page, written right after the 1.0625 GHz one, says
"with uncommitted changes" because the run had just rewritten the other page
in the clone; the generator now leaves both pages out of that test.

C05: release 1.3
----------------

Commit 43c819b, started 17:27 UTC, finished 18:34 UTC (67 minutes). The clone
lay beside a copy of the locked limits, so the command's lock check ran and
passed on all three configurations (2 of 2 files for the tile and 1.2's block,
1 of 1 for revision 1, which includes the block's locked limits). Two trials
of CI, one after the other, shared the machine for its first 28 minutes. The summary
(runs/excerpts/C05_summary.txt), with the lines of the own checks shortened::

  Sign-off of commit 43c819b, started 2026-12-22 17:27 UTC
  tile layout              pass, 3 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 7 min
  top layout               pass, 8 min
  revision 1 layout        pass, 1 min
  own checks               pass, 1 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 27 min
  revision 1 own checks    pass, 0 min
  mpic_top_rev1 sign-off   SIGNOFF OPEN mpic_top_rev1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults, 24 min
  top drop (own)           pass, 1 min
  revision 1 drop (own)    pass, 1 min
  hand-off views           pass, 2 min
  estimate-loop report     pass, 0 min
    ...
    revision 1: revision1-scan-sim: PASS (chain trace pass, shift simulation pass) in 5 s
    revision 1: revision1-reset-sim: PASS on build/mpic_top_rev1/src/rtl
    revision 1: FLAT PASS SS: setup WNS 37.5 ps, hold WNS 16.8 ps
    revision 1: FLAT PASS FF: setup WNS 300.1 ps, hold WNS 7.1 ps
    revision 1: FLOORPLAN PASS mpic_top: 22 checks
    revision 1: SLVT PASS mpic_top: 1418 of 23963 cells, 5.9% (at most 25%)
    revision 1: SPARES mpic_top PASS
    revision 1: TOP IR PASS
    ARCS revision 1 PASS mpic_top func SS: 46 arcs, 0 over 5.0 ps, largest difference 1.2 ps
    ARCS revision 1 PASS mpic_top shift SS: 36 arcs, 0 over 5.0 ps, largest difference 2.4 ps
    revision 1 masks changed: M2 V1 V2 M3 V3 M4
  finished 2026-12-22 18:34 UTC

The Makefile ends with "not signed off", since two configurations are open.

The tile's final DEF is bit for bit C04's (sha256 cbbec345...), and 1.2's block
too (cefe727f...), so the tile and 1.2's block give C04's figures: the tile
PASS with setup +34.2 ps at SS, hold +11.4 ps at FF and a drop of 0.991% VDD,
the block OPEN on its drop alone with setup +45.3 ps, hold +6.9 ps, 303.9 mW
and every own check of 1.2 passing as in C04. Revision 1's final DEF is the one
of run E09 (sha256 470d6498...), and its change report the same.

mpic_top_rev1 ends SIGNOFF OPEN: 30 checks pass and the static drop is open
under its 'tool:' row, 7.03% VDD and 6.75% VSS at the tiles' centre nodes as
for 1.2 (runs/excerpts/C05_rev1_signoff.txt). frozen passes 7 of 7 items with
base_layers, pins, pin_order, outline and M5 to M7 held, and the goals give
0 cells added, removed, resized and moved and 43 nets rerouted. equiv and rtl
compare the changed block with the patched RTL and its synthesis; the bench,
coverage, mutants and gatesim run on the patched copy; record finds G17's
figures within 2%. Setup +45.3 ps at SS, hold +6.9 ps at FF, port-register
skew 7.2 ps at SS, clock slew 24.2 ps, 303.9 mW, 295,089 um of signal wire
(1.2: 294,825 um), 12,686 synthesized cells, no DRC fault beyond a stock
block's, LVS clean.

Revision 1's own checks pass: scan shift through all 20 chains with chain 19
at 498 flops, the reset simulation of the patched RTL, flat timing (SS setup
+37.5 ps, hold +16.8 ps; FF setup +300.1 ps, hold +7.1 ps), the floorplan with
its scan items (22 checks), the SLVT share (5.9%), the spare report with the 17
spares of the table excused and 4 moved pins checked (the distance to a whole
unused group 47.74 um, reported against the base's 30 um), the own drop check
(band 0.562% VDD and 0.634% VSS, crossings 0.788% and 0.521%), the mask check
(runs/excerpts/C05_rev1_masks.txt) and the hand-off models against flat timing
(1.2 ps and 2.4 ps at most). The changed cells' timing
(runs/excerpts/C05_rev1_timing.txt) has 26.8 ps of hold at FF at worst.

C04: release 1.2
----------------

Commit 3167a8b, started 05:42 UTC, finished 06:50 UTC (68 minutes). The clone
lay beside a copy of the locked limits, so the command's lock check ran and
passed on both levels (2 of 2 files). A trial of CI shared the machine for the
first 21 minutes. The summary (runs/excerpts/C04_summary.txt)::

  Sign-off of commit 3167a8b, started 2026-12-22 05:42 UTC
  tile layout              pass, 7 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, 13 min
  top layout               pass, 14 min
  own checks               pass, 1 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, 43 min
  top drop (own)           pass, 2 min
  hand-off views           pass, 2 min
  estimate-loop report     pass, 0 min
    scan-sim-tile: PASS (chain trace pass, shift simulation pass) in 3 s
    scan-sim-top: top netlist from build/mpic_top/final.v, tiles from build/mpic_tile/final.v
    scan-sim-top: PASS (chain trace pass, shift simulation pass) in 9 s
    reset-sim mpic_tile: PASS in 0 s
    reset-sim mpic_top: PASS in 1 s
    reset-sim: PASS
    FLAT PASS SS: setup WNS 37.5 ps, hold WNS 16.8 ps
    FLAT PASS FF: setup WNS 298.5 ps, hold WNS 7.1 ps
    FLOORPLAN PASS mpic_top: 21 checks
    SPARES mpic_tile PASS
    SPARES mpic_top PASS
    PLACES PASS mpic_tile against release 1.1: 21364 cells where the earlier placement has them
    FLOORPLAN PASS mpic_tile: 12 checks
    SLVT PASS mpic_tile: 411 of 20163 cells, 2.0% (at most 25%)
    SLVT PASS mpic_top: 1418 of 23946 cells, 5.9% (at most 25%)
    TOP IR PASS
    ARCS PASS mpic_tile shift SS: 28 arcs, 0 over 5.0 ps, largest difference 0.5 ps
    ARCS PASS mpic_tile shift FF: 28 arcs, 0 over 5.0 ps, largest difference 0.2 ps
    ARCS PASS mpic_top func SS: 46 arcs, 0 over 5.0 ps, largest difference 1.2 ps
    ARCS PASS mpic_top func FF: 46 arcs, 0 over 5.0 ps, largest difference 0.7 ps
    ARCS PASS mpic_top func TT: 46 arcs, 0 over 5.0 ps, largest difference 0.9 ps
    ARCS PASS mpic_top shift SS: 36 arcs, 0 over 5.0 ps, largest difference 2.4 ps
    ARCS PASS mpic_top shift FF: 36 arcs, 0 over 5.0 ps, largest difference 1.5 ps
  finished 2026-12-22 06:50 UTC

The tile's final DEF is bit for bit the one of runs V01 and G13 (sha256
cbbec345...), every cell of it but the spares and fill where G05 placed it, and
the block's the one of T23 and G14 (sha256 cefe727f...). The command's record
check compared C04 with the figures that G13b and G14 wrote to
runs/signoff.csv and found them within 2%.

mpic_tile ends SIGNOFF PASS, 28 checks with the lock check: setup +34.2 ps at
SS, hold +11.4 ps at FF, drop 0.991% VDD and 0.920% VSS, port-register skew
25.6 ps, 20,387 placed cells with the 224 spares (runs/excerpts/C04_tile_signoff.txt).
mpic_top ends SIGNOFF OPEN: 29 checks pass and the static drop is open under its
'tool:' row (7.03% VDD, 6.75% VSS at the tiles' centre nodes). The figures of
the block: setup +45.3 ps at SS, hold +6.9 ps at FF, port-register skew 7.2 ps
at SS (3.8 ps at TT, 4.6 ps at FF) against 47.05 ps, clock slew 24.2 ps,
303.9 mW (287.5 mW in the tiles), 12,629 synthesized and 24,436 placed cells
with the 490 spares, 294,825 um of signal wire, no DRC fault beyond a stock
block's, LVS clean (runs/excerpts/C04_top_signoff.txt).

Every own check passes: scan shift through all 4 tile and 20 block chains with
every spare flop outside them, the four-state reset simulation of both levels,
flat timing (SS setup +37.5 ps, hold +16.8 ps; FF setup +298.5 ps, hold
+7.1 ps), the floorplan checks of both levels with the pin order and the south
interface (21 and 12 checks), the spare reports (18.25 um and 27.54 um to a
whole group against 20 and 30 um), the tile's places against release 1.1
(21,364 cells), the SLVT share (2.0% and 5.9%), the block's own drop check and
the hand-off, whose models meet flat timing within 1.2 ps (functional, 46 arcs
a corner), 0.5 ps (tile in shift, 28 arcs) and 2.4 ps (block in shift, 36
arcs). The block's own drop check (runs/excerpts/C04_top_ir.txt)::

  VDD  band      0.562     3.93  FILLER_3_10456 (564.6780, 0.8100)
  VDD  strip     0.537     3.76  clkbuf_1_0__f__04977_ (588.4380, 140.6700)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  band      0.634     4.44  FILLER_3_574 (31.0500, 1.0800)
  VSS  strip     0.608     4.26  clkbuf_6_0__f_clk_core_lane1 (232.1730, 145.2600)
  VSS  sinks     0.521     3.65  sink_2430 (521.1960, 73.8240)

with each tile's crossings plus its own 0.991% at 1.775% to 1.778% against 2%.
``make signoff`` ends with "not signed off" and an error, because the block's
verdict is SIGNOFF OPEN while the command's drop check is open under its
'tool:' row. doc/estimate_loop.rst and doc/layout.png (``make picture``, run
in the clone after the sign-off) are the ones of C04.

C03: release 1.1
----------------

Commit 2665a40, started 01:37 UTC, finished 02:38 UTC (61 minutes).
The summary (runs/excerpts/C03_summary.txt)::

  Sign-off of commit 2665a40, started 2026-12-22 01:37 UTC
  tile layout              pass, 3 min
  top layout               pass, 7 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, 9 min
  own checks               pass, 1 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, 46 min
  top drop (own)           pass, 2 min
  hand-off views           pass, 2 min
  estimate-loop report     pass, 0 min
    scan-sim-tile: PASS (chain trace pass, shift simulation pass) in 3 s
    scan-sim-top: top netlist from build/mpic_top/final.v, tiles from build/mpic_tile/final.v
    scan-sim-top: PASS (chain trace pass, shift simulation pass) in 9 s
    reset-sim mpic_tile: PASS in 0 s
    reset-sim mpic_top: PASS in 2 s
    reset-sim: PASS
    FLAT PASS SS: setup WNS 39.2 ps, hold WNS 14.4 ps
    FLAT PASS FF: setup WNS 299.5 ps, hold WNS 6.7 ps
    FLOORPLAN PASS mpic_top: 21 checks
    FLOORPLAN PASS mpic_tile: 12 checks
    SLVT PASS mpic_tile: 411 of 20163 cells, 2.0% (at most 25%)
    SLVT PASS mpic_top: 1290 of 23533 cells, 5.5% (at most 25%)
    TOP IR PASS
    ARCS PASS mpic_tile shift SS: 28 arcs, 0 over 5.0 ps, largest difference 0.5 ps
    ARCS PASS mpic_tile shift FF: 28 arcs, 0 over 5.0 ps, largest difference 0.2 ps
    ARCS PASS mpic_top func SS: 46 arcs, 0 over 5.0 ps, largest difference 1.1 ps
    ARCS PASS mpic_top func FF: 46 arcs, 0 over 5.0 ps, largest difference 0.6 ps
    ARCS PASS mpic_top func TT: 46 arcs, 0 over 5.0 ps, largest difference 0.8 ps
    ARCS PASS mpic_top shift SS: 36 arcs, 0 over 5.0 ps, largest difference 2.3 ps
    ARCS PASS mpic_top shift FF: 36 arcs, 0 over 5.0 ps, largest difference 1.4 ps
  finished 2026-12-22 02:38 UTC

The tile's final DEF is bit for bit the one of run G05 (sha256 622dae1f...),
and the block's the one of runs T18 and T19 (sha256 87a2d293...), so the
command's record check compared C03 with the figures that G05, G12 and G12b
wrote to runs/signoff.csv and found them within 2%.

mpic_tile ends SIGNOFF PASS. mpic_top ends SIGNOFF OPEN: 28 checks pass and
the static drop is open under its 'tool:' row (7.03% VDD, 6.74% VSS at the
tiles' centre nodes). The figures of the block: setup +46.9 ps at SS, hold
+6.2 ps at FF, port-register skew 16.2 ps at SS (12.4 ps at TT, 10.5 ps at FF)
against 47.05 ps, clock slew 23.9 ps, 303.8 mW (287.4 mW in the tiles), 12,629
synthesized and 23,533 placed cells, 291,759 um of signal wire, no DRC fault
beyond a stock block's, LVS clean (runs/excerpts/C03_top_signoff.txt).

Every own check passes: scan shift through all 4 tile and 20 block chains, the
four-state reset simulation of both levels, flat timing (SS setup +39.2 ps, hold
+14.4 ps; FF setup +299.5 ps, hold +6.7 ps), the floorplan checks of both levels
with the pin order and the south interface (21 and 12 checks), the SLVT share
(2.0% and 5.5%), the block's own drop check and the hand-off, whose models meet
flat timing within 1.1 ps (functional, 46 arcs a corner), 0.5 ps (tile in shift,
28 arcs) and 2.3 ps (block in shift, 36 arcs). The block's own drop check
(runs/excerpts/C03_top_ir.txt)::

  VDD  band      0.564     3.95  FILLER_3_10456 (564.6780, 0.8100)
  VDD  strip     0.511     3.58  clkbuf_1_0__f__04977_ (588.4380, 140.6700)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  band      0.627     4.39  output4229 (54.6750, 0.5400)
  VSS  strip     0.549     3.84  clkbuf_6_0__f_clk_core_lane1 (232.1730, 145.2600)
  VSS  sinks     0.521     3.65  sink_2430 (521.1960, 73.8240)

with each tile's crossings plus its own 0.990% at 1.774% to 1.778% against 2%.
``make signoff`` still ends with "not signed off" and an error, because the
block's verdict is SIGNOFF OPEN while the command's drop check is open under its
'tool:' row. doc/estimate_loop.rst is the one that C03 wrote.

C02: release 1.0
----------------

Commit 9d777f0, started 21:30 UTC, finished 22:41 UTC (71 minutes).
The summary (runs/excerpts/C02_summary.txt)::

  Sign-off of commit 9d777f0, started 2026-12-21 21:30 UTC
  tile layout              pass, 5 min
  top layout               pass, 8 min
  mpic_tile sign-off       SIGNOFF PASS mpic_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, 10 min
  own checks               pass, 1 min
  mpic_top sign-off        SIGNOFF OPEN mpic_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, 52 min
  top drop (own)           FAIL (exit 2, see build/logs/top_ir.log), 2 min
  hand-off views           pass, 1 min
  estimate-loop report     pass, 0 min
    scan-sim-tile: PASS (chain trace pass, shift simulation pass) in 3 s
    scan-sim-top: top netlist from build/mpic_top/final.v, tiles from build/mpic_tile/final.v
    scan-sim-top: PASS (chain trace pass, shift simulation pass) in 11 s
    reset-sim mpic_tile: PASS in 0 s
    reset-sim mpic_top: PASS in 1 s
    reset-sim: PASS
    FLAT PASS SS: setup WNS 35.5 ps, hold WNS 22.0 ps
    FLAT PASS FF: setup WNS 325.2 ps, hold WNS 3.8 ps
    FLOORPLAN PASS mpic_top: 20 checks
    FLOORPLAN PASS mpic_tile: 12 checks
    SLVT PASS mpic_tile: 411 of 20163 cells, 2.0% (at most 25%)
    SLVT PASS mpic_top: 1609 of 24600 cells, 6.5% (at most 25%)
    TOP IR FAIL
  finished 2026-12-21 22:41 UTC

The tile's final DEF is bit for bit the one of run G05 (sha256 622dae1f...),
and the block's the one of run T10 (sha256 5d34b6dc...), so the command's
record check compared C02 with the figures that G05 and G10 wrote to
runs/signoff.csv and found them within 2%.

mpic_tile ends SIGNOFF PASS. mpic_top ends SIGNOFF OPEN: 28 checks pass and
the static drop is open under its 'tool:' row (7.03% VDD, 6.75% VSS at the
tiles' centre nodes). The figures of the block: setup +43.8 ps at SS (lane 3's
config_leak[3] to estimate_q[28]), hold +6.5 ps at FF (lane 1's tile_sum[138] to
bc_correction[5], a scan path), port-register skew 6.9 ps at SS against
47.05 ps, clock slew 25.0 ps at TT, 304.3 mW (287.4 mW in the tiles), 12,629
synthesized and 24,600 placed cells, 298,192 um of signal wire, no DRC fault
beyond a stock block's, LVS clean.

Of the project's own checks, scan shift through all 4 tile and 20 block chains,
the four-state reset simulation of both levels, flat timing (SS setup +35.5 ps,
hold +22.0 ps; FF setup +325.2 ps, hold +3.8 ps), the floorplan checks of both
levels with the pin order (20 and 12 checks), the SLVT share (2.0% and 6.5%),
the hand-off views and the block model against flat timing (46 arcs a corner,
worst 1.1 ps at SS, 0.8 ps at TT, 0.6 ps at FF) pass. The block's own drop check
fails (runs/excerpts/C02_top_ir.txt)::

  VDD  cells     1.099     7.69  output4563 (112.6710, 0.8100)
  VDD  sinks     0.788     5.51  sink_2565 (549.0840, 105.8400)
  VSS  cells     1.144     8.01  output5828 (382.8870, 2.1600)
  VSS  sinks     0.649     4.54  sink_2646 (553.5960, 73.8240)

so ``make signoff`` ends with "not signed off" and an error, as it must while
the block is not signed off. The miss and its cause are in runs/top_closure.rst
and stand in signoff/pending (top-ir).

The estimate-loop report that C02 wrote carried no reading of the loop, since
the loop is now limited in the hubs and the generator of that commit knew only a
tile-limited loop. doc/estimate_loop.rst was written again from C02's report by
the generator of commit 56e32f7, which adds the hub-limited reading; its tables
are C02's.

C01: the same flow, one commit earlier
--------------------------------------

C01 ran on commit 194d97d from 20:14 to 21:28 UTC (74 minutes) with the same
verdicts and the same DEFs. A trial of ``.ci/run`` on the following commit then
failed: the top's function run in CI included the goals check, and the outline
copied from the locked limits (a goal on die_area_um2) has no figure in a run
without a layout. Commit 9d777f0 leaves the goals check to the whole sign-off
and prints flat timing's verdicts into the summary; CI then passed in 20.2
minutes (beside C01's last half hour), and C02 was run on that commit.
