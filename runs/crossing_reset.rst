Crossings that no reset disturbs (Y01 to Y17, Z01)
===================================================

Two faults were found in the crossings between the register bank and the core
after release 1.6, both with a short presetn pulse (design review rows Y1 and
Y2). presetn reaches the two sides at different times: the pcore reset asserts
and ends about two clk_core cycles after presetn falls and rises, while the
bank reset takes effect only at A + 2, up to three pclk cycles after the fall.

- Configuration. A CTRL write completes at W, the bus loads and req rises at
  W + 1, and presetn falls 0.9 ns later for 10 ns. The core leaves its pcore
  reset with req still high and copies the bus about 15 ns after W + 1, just
  when the bank reset at A + 2 = W + 4 reloaded the bus with the reset
  configuration (its clock gate took config_launch | bank_reset). The 41 copy
  flops are bounded by one core period with hold unchecked, so each bit could
  take either value.
- Snapshot. A SNAP_REQ completes at W and the synchronized done is 1 at W + 2.
  presetn falls 209 ps later. The pcore reset cleared the holding registers
  (gate snapshot_capture | pcore_reset) about 2 ns after the fall, the bank
  copied them at W + 3 and set SNAP_VALID, and a SNAP_EST read completing at
  A + 2 returned 0.

The mend, eco/crossing_reset_rtl.patch, lets neither reset load a bus. The
configuration bus loads only at a launch, which now also waits for the bank
reset to end, and the holding registers load only at a capture. Neither has a
reset. The resend that every bank reset starts already brings the reset
values to the core, so no reset value is lost. make applies the patch after
revision 1's to the copy of the sources that revision 1, the 1.125 GHz, the
low-power and the D = 6 blocks are built from. rtl/ and the locked testbench
stay as they are. Release 1.2's block, built from rtl/, keeps the fault.

Tests
-----

eco/crossing_reset_bench.patch changes the reference model to the mended
crossings and has it fail on any copy within one clk_core period of a load of
its bus. apb_reset then ends with 21 short presetn pulses, each aimed so that
the core's copy lands at a chosen phase around A + 2, and with 8 SNAP_EST
reads completing at A + 2. The bench already had 12 runs, the command's
limit, so no run was added. On the mended copy all 12 runs pass (apb_reset
simulates 10 us in 1.2 s). With the frozen mpic_cfg_cdc.sv in the same copy,
apb_reset fails with 7,568 mismatches and status_error with 1,007. Every
configuration step whose copy lands 0.03 to 1.94 core periods after A + 2
fails at the ports, and every snapshot step fails on its read::

  MISMATCH at 4881.0002 ns: snapshot reset at W + 2 + 0.209 ns for 2 cycles:
    SNAP_EST 00000000 err 0 at A + 2, expected ff5bf87f

The model's own timing check, run on a copy with the old model, found 11
configuration and 16 snapshot copies within one period of a load. The
command's mutant check on the mended copy caught 30 of 30 mutants and 20 of
20 in control logic.

tests/crossings/mpic_cfg_cdc_reset_tb.sv is a unit bench of the reset
synchronizers and the crossings that looks inside them (``make
crossing-reset-sim``, in CI). It records every change of either bus and every
copy edge of the other side, and fails on a change within one clk_core period
before or after a copy. It sweeps the configuration case over 22 fall times
and 21 clock phases for seven pulse widths from 10 to 50 ns, the snapshot
case over 61 fall times and 21 phases for pulses of two and three pclk
cycles, and 2,000 random pulses with traffic, 7,796 pulses in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - make crossing-reset-sim, seed 1
     - revision 1's sources
     - frozen rtl/
   * - verdict
     - PASS
     - FAIL (``crossing-reset-sim-frozen`` passes on it)
   * - copies of a changing bus within one period
     - 0
     - 2,131 (configuration 972, snapshot 1,092, random 67)
   * - copies of a value that no launch or capture loaded
     - 0
     - 3,952
   * - least distance before and after a copy
     - 1,883 ps and 8,118 ps
     - 8 ps and 0 ps

At 10 ns every one of the 21 phases hits on the frozen RTL, and at 11.5 ns six
still do. The bench resolves every synchronizer on its edge, so the cycle
that a synchronizer can gain or lose in silicon is not swept.

Layouts and sign-off
--------------------

Revision 1's block is laid out anew from its sources by the block's own
rules (Y01), since the mend changes 409 flops' data and two clock gates'
enables, far beyond the spares of a change in metal alone. The 1.125 GHz,
low-power and D = 6 blocks were laid out again from the mended sources by
their own settings. Every tile is unchanged: the four tiles' final DEFs are
those of C05 to C08 (K11's for the derivative), and the four tile runs only
give the blocks' levels check a run beside them. Each block run recorded its
figures in runs/signoff.csv (--record).

Every block run is open on the command's static drop under its tool: row, and
the own drop check passes on each. The command's drop check alone (--only ir,
version 1.6d) on revision 1's block again read 7.034% of VDD and 6.745% of VSS
at the tiles' centre nodes, as in Y03 (Z01).

The blocks before (the release runs C05 to C08, on the unmended sources) and
after (the runs named), by the command's figures; flat skew is the own check's
at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Block
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Flat skew (ps)
     - Synthesized cells
     - Run
   * - revision 1, before
     - +45.3
     - +6.9
     - 303.9
     - 28.4
     - 12,686
     - C05
   * - revision 1, after
     - +37.1
     - +8.2
     - 304.1
     - 30.7
     - 12,833
     - Y03
   * - 1.125 GHz, before
     - +58.1
     - +6.9
     - 328.3
     - 29.8
     - 12,810
     - C06
   * - 1.125 GHz, after
     - +72.9
     - +6.4
     - 327.2
     - 33.1
     - 12,615
     - Y16
   * - low power, before
     - +46.7
     - +7.1
     - 289.6
     - 37.9
     - 12,903
     - C07
   * - low power, after
     - +49.2
     - +4.2
     - 289.5
     - 36.3
     - 12,546
     - Y17
   * - D = 6, before
     - +59.9
     - +8.3
     - 265.0
     - 40.4
     - 12,603
     - C08
   * - D = 6, after
     - +42.0
     - +6.5
     - 265.1
     - 40.6
     - 12,395
     - Y15

Two of the new layouts first failed the command's electrical check (Y06 and
Y12): eight pins in each were over the 0.32 ns slew limit at SS (0.357 ns and
0.351 ns), all on nets that timing repair had hung off the scan_en tree as
inverter pairs::

  fail slew/func/SS: 8 pins over; worst rebuffer7477/A 0.357 ns (at most 0.32)

The block's ECO stage repaired the tree's nets only, found by a walk through
buffers, so it never saw them. It now also opens every other net over a slew
limit to its repair and reroutes it (Y13): one net in the 1.125 GHz block and
two in the low-power block, none left, with the slack as before. In 1.2's,
revision 1's and the D = 6 blocks no such net existed, and their final DEFs
came out unchanged.

The D = 6 block first missed the port-register skew in its own check (Y09:
48.6 ps at SS against 47.05 ps). Its tiles clock 10 ps later than balanced,
and with the new block that aim lay 5 to 12 ps after the tile pins at FF, so
the tree added a delay buffer to 10 of the 16 pins (those more than 8 ps
early) and left the other six. The tile pins then lay 32.8 ps apart at SS::

  clock: tile pins 115.5 to 122.3 ps at func_ff against 127.3, 10 delay buffers added
  tile clock pins                 16    192.7    210.8    225.4     32.8

With the tiles 5 ps later than balanced every pin lies within the 8 ps, no
buffer goes in, and the skew is 40.6 ps at SS and 24.3 ps at FF (Y11). The
tile is the same.

Beside the sign-off runs, each mended block's own checks (Y01, Y13 and Y11),
its own drop check with the power of its run, its hand-off with the models
checked against flat timing (within 1.4 ps functional and 2.4 ps shift), and
its estimate-loop page were run. ``make release-defs`` passes: the four tiles
and 1.2's block are C05's to C07's DEFs.

The product's estimate-loop page, doc/estimate_loop.rst, is written from
revision 1's block, the one the product delivers: ``make estimate-loop-doc``
reads the SS report of Y01's flat timing of mpic_top_rev1 (its DEF is the same
after Y13). The loop's least slack is 30.5 ps, at edge 7 (estimates to hub
outputs) of lane 3's hub, 834.4 ps of data over 32.8 um of wire in 21 cells
(4 SLVT, 17 LVT); the other lanes keep 33.4 to 45.4 ps and the tiles 72.1 ps
at edge 1. Release 1.2's block, whose layout the page showed before (C08), kept
51.5 ps at edge 7 of lane 2; it has no page now.

DRC. Each block run's own draw was entered in runs/drc_draws.csv but Y03's:
revision 1's block was rebuilt bit for bit after Y03 to test the new ECO
stage, which rewrote its GDS with a new date, and the table takes a draw only
of the file that it read. Y10 therefore drew seed 0 again beside the later
runs, and seeds 1 and 2, which bring revision 1's new layout to 372 of its
1,005 windows. No draw found a marker.

Not run: a whole ``make signoff`` from a clean checkout of these commits, so no
release run records the new layouts together. A trial of CI on a clean copy
of commit dbef2ce passed in 24.3 minutes, beside one sign-off run at eight
threads and a DRC draw at three.
