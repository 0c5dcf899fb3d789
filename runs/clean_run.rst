Clean sign-off runs (C01, C02)
==============================

Each is one ``make signoff RUN_NAME=...`` in a fresh clone of the repository,
with build/ a link to an empty folder, on 15 cores. C02 ran alone; C01
shared the machine with a trial of CI for its last half hour. The Makefile's summary,
build/signoff_summary.txt, is copied to runs/excerpts/ for each.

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
fails (runs/excerpts/top_ir.txt)::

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
