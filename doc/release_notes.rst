==================================
Tartan-MPIC release notes, 1.0
==================================

:Release: 1.0, tagged v1.0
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
========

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
========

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
====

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
=====================

The port-register skew (58.7 ps against 47.05 ps in G07) is met at 6.9 ps, the
block's clk_core registers spread 18.1 ps at SS in place of 102 ps, the flow
times the block as the sign-off command does, the block has 24,600 cells in
place of 28,711 and 6.5% SLVT in place of 16.4%, and the block's models meet
flat timing within 1.4 ps. runs/top_closure.rst has the causes and figures.
