=========================
Tartan-MPIC specification
=========================

Tartan-MPIC removes multipath interference from four PAM4 receive lanes. In
every clk_core cycle each lane delivers a block of 100 signed 8-bit samples from
the FFE. We slice every sample against the lane's current thresholds, measure how
far it lies from the level it was sliced to, and add these residuals per level.
One leaky integrator for each lane and level turns the sums into an estimate of
how far that level has moved. The estimates shift the lane's levels and
thresholds for later blocks. They also correct each sample after a delay of D
cycles, and the corrected sample is sliced again against the nominal thresholds
and passed to the MLSE together with its decision.

clk_core runs at 1.0625 GHz, so a lane carries 100 symbols a cycle (106.25 GBd,
or 212.5 Gb/s of PAM4) and the block handles 400 symbols in every cycle. There is
no backpressure, and the throughput does not depend on D. This specification is
written from the customer's requirements (Tartan-MPIC partition hand-off). What
is seen at the ports and registers is specified in the Tartan-MPIC interface
document, and the chip-level hookup in the Tartan-MPIC integration notes.

Structure
=========

The block is one row of sixteen identical hardened tiles under a strip of top
logic. Each lane has four tiles of 25 symbols and one hub. Lane n, tile t carries
symbols 25t to 25t + 24 of the lane.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Unit
     - Function
   * - mpic_tile (16 copies)
     - mpic_tile_slicer
     - Tentative decision of each symbol and its residual against the decided
       level.
   * -
     - mpic_tile_sum
     - Masked residual sum (14 bits) and count (5 bits) per level over the 25
       symbols, in two register stages.
   * -
     - mpic_tile_delay
     - D stages of sample and tentative decision, each stage clock-gated by the
       valid bit of the stage before it.
   * -
     - mpic_tile_correct
     - Subtraction of the rounded estimate, saturation, slicing at the nominal
       thresholds and the output register.
   * -
     - mpic_tile_bcast
     - Broadcast input registers at the north edge and the local copies beside
       the slicers.
   * - mpic_top
     - mpic_lane_hub (4 copies)
     - Sum of the lane's four tiles, four leaky integrators, levels and
       thresholds for the tiles.
   * -
     - mpic_apb_regs
     - APB3 slave and register bank in the pclk domain.
   * -
     - mpic_cfg_cdc
     - Configuration and snapshot handshakes and the core-reset status between
       pclk and clk_core.
   * -
     - mpic_reset_sync
     - Reset synchronizers and the equal-depth core reset pipeline to hubs and
       tiles.
   * - both
     - mpic_clock_gate, mpic_sync
     - Wrappers of the integrated clock gate cell and of the two-flop
       synchronizer.

The tiles are instantiated as g_lane[n].g_tile[t].u_tile and the hubs as
g_lane[n].u_hub. Every store is made of flops. There are no memories.

The package mpic_pkg holds the sizes, the register offsets and the reset values.
Its DELAY_DEPTH is the delay depth D, frozen at 10, and the tile parameter D
defaults to it. Any D from 6 to 10 is a complete design, and D is the parameter
that sizes the tile. The reference model and the testbenches take D from the
package and never override it, so the alignment and latency below follow D.

Numbers
=======

Values are two's complement unless marked unsigned. The level index l runs from
0 (lowest level) to 3, and the threshold index j from 0 to 2. sat8 and sat16
clamp to the 8-bit and 16-bit signed ranges, and >>> is an arithmetic shift
right.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Quantity
     - Definition
     - Width
   * - sample s
     - FFE input
     - 8
   * - nominal level N_l
     - register, reset values -96, -32, 32, 96
     - 8
   * - estimate e_l
     - integrator state with 8 fractional bits, reset 0
     - 16
   * - rounded estimate p_l
     - (e_l + 128) >>> 8, from -128 to 128
     - 9
   * - current level L_l
     - sat8(N_l + p_l)
     - 8
   * - threshold T_j
     - (L_j + L_(j+1)) >>> 1
     - 8
   * - nominal threshold U_j
     - (N_j + N_(j+1)) >>> 1
     - 8
   * - tentative decision d
     - [s >= T_0] + [s >= T_1] + [s >= T_2]
     - 2, unsigned
   * - residual r
     - s - L_d
     - 9
   * - tile sum P_l and count C_l
     - sum of r, and number of symbols, over the tile's symbols of a valid block
       with d = l
     - 14 and 5 unsigned
   * - lane sum S_l and count K_l
     - sum of P_l and of C_l over the lane's four tiles
     - 16 and 7 unsigned
   * - shifted lane sum
     - S_l << (8 - g)
     - 24
   * - update
     - e_l <= sat16(e_l - (e_l >>> k) + (S_l << (8 - g))) on a valid block
       unless frozen
     - 25 before saturation
   * - corrected sample y
     - sat8(s - p_d), with p from the tile's local copy and d the tentative
       decision carried with the sample
     - 8
   * - final decision
     - [y >= U_0] + [y >= U_1] + [y >= U_2]
     - 2, unsigned

A decision counts the thresholds that the sample reaches, so it is defined for
any order of the thresholds and software may write any nominal levels.

The widths follow from the worst cases. Because s and L_d are both 8-bit values,
a residual lies between -255 and 255 and needs 9 bits. Twenty-five residuals add
up to at most 6,375 in magnitude, which fits 14 bits (8,191), and a lane's 100 to
at most 25,500, which fits 16 bits (32,767). The counts reach 25 and 100, which
need 5 and 7 bits. Shifted left by up to 8, a lane sum reaches 6,528,000 and fits
24 bits (8,388,607). The term e - (e >>> k) never exceeds 32,768 in magnitude,
so the sum before saturation stays below 6,560,768 and fits 25 bits. The rounded
estimate runs from -128 (e = -32,768) to 128 (e = 32,767), one value beyond 8
bits, so p has 9.

Rounding and saturation
-----------------------

Rounding is half up, toward positive values. With e = 640 (2.5 levels of one
LSB) we get p = 768 >>> 8 = 3, with e = 639 we get 2, and with e = -640 (-2.5)
we get -512 >>> 8 = -2. The threshold halving rounds down in the same way, so
(-32 + 33) >>> 1 = 0 and (-33 + 32) >>> 1 = -1.

As an example take the reset nominal levels and e_2 = 800 (3.125), with the other
estimates at 0. Then p = (0, 0, 3, 0), L = (-96, -32, 35, 96) and
T = (-64, 1, 65), while U stays (-64, 0, 64). A sample s = 40 gets d = 2 and
r = 40 - 35 = 5. Its corrected value is y = 40 - 3 = 37, and the final decision
is 2. Saturation appears at the edges of the range. With N_3 = 120 and p_3 = 20
the level is sat8(140) = 127, and a sample of -128 decided as level 0 with
p_0 = 5 becomes sat8(-133) = -128.

For the update, take g = 8 and k = 12. With e = 800 and S = 500 the next
estimate is 800 - 0 + 500 = 1,300. With g = 4 the same sum adds 8,000 instead,
giving 8,800. With e = 30,000, g = 0 and S = 100 the sum before saturation is
30,000 - 7 + 25,600 = 55,593, and the estimate saturates at 32,767.

Gain, leak and freeze
---------------------

The gain g runs from 0 to 8. A write above 8 stores 8. With g = 8 a lane sum is
added in units of 1/256 of an LSB, and each step down doubles its weight. The
leak k runs from 0 to 15. Each valid block removes e >>> k from the estimate, so
k = 0 replaces the estimate with the latest shifted sum and k = 15 leaks least.

With FREEZE set the estimates hold. Valid blocks still pass, their sums and
counts are still formed, the counts still reach the snapshot, and the samples
are corrected with the frozen estimates. Clearing FREEZE lets the next valid
block update the estimates again.

Pipeline and estimate loop
==========================

Edge 0 is the clk_core edge at which a tile's input register captures block b.
All four tiles of a lane capture the block on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Edge
     - Registers (place)
     - Notes
   * - 0
     - tile input: sample[199:0] and valid (tile, south)
     - Only port buffers come before it. The sample register runs freely with
       no clock gate and no reset. The valid bit is reset to 0.
   * - 1
     - d (2 bits) and r (9 bits) per symbol, delay stage 1 (s and d), valid
       (tile, south)
     - Clock-gated by the input valid. Compare against T, select L_d, subtract.
   * - 2
     - tree stage A, valid (tile)
     - Clock-gated by the edge 1 valid. Masks each symbol with d = l and reduces
       each group of five symbols to one partial sum and count per level.
   * - 3
     - tile outputs ps_sum, ps_count, ps_valid (tile, north edge)
     - Clock-gated by the edge 2 valid. ps_sum and ps_count hold while
       ps_valid is 0.
   * - 4
     - hub input, four tiles of 77 bits (hub, north strip)
     - Clock-gated by ps_valid of tile 0. Wire of up to 90 um from the tile.
   * - 5
     - shifted lane sums (24 bits each), lane counts and valid (hub)
     - Four-input add, then the shift by 8 - g.
   * - 6
     - estimates e_l and counts K_l (hub)
     - The update. The estimates load only on a valid block with FREEZE clear,
       the counts on every valid block.
   * - 7
     - hub output T (24 bits), L (32), p (36), U (24) (hub)
     - Rounding, levels and thresholds from the estimates and N. No reset,
       loads every cycle.
   * - 8
     - tile broadcast input registers (tile, north edge)
     - No reset, loads every cycle.
   * - 9
     - local copies, one set for each group of five symbols (tile, beside the
       slicers)
     - No reset, loads every cycle. The five sets are kept apart in synthesis.

Delay stage k, for k from 2 to D, loads the sample and d of stage k - 1 when
stage k - 1 holds a valid block (through a clock gate). The valid bits shift on
every edge and are reset to 0. The output register (mlse_sample, mlse_decision,
mlse_valid) loads at edge D + 1 when stage D is valid and holds otherwise.
mlse_valid is the registered valid of that stage. In reset the output register
is cleared to 0.

The hub reads its configuration from a register of its own, which loads the
core's configuration copy on every clk_core edge and has no reset. g is used at
edge 5, k and FREEZE at edge 6, and N at edge 7. A field that the copy takes at
edge X is in the hub's register after edge X + 1 and is used from edge X + 2 on.
A block that is in the hub when this happens can see the old g and the new k.

The estimate loop
-----------------

Block b updates the estimates at edge 6. The hub output follows at edge 7, the
broadcast registers at edge 8 and the local copies at edge 9. Block b + 9 is
captured at edge 9 and sliced in the next cycle against these copies, so it is
the first block whose thresholds include block b. Put the other way, block b is
sliced with the estimates as they stand after block b - 9. The reference model
fixes this loop at nine cycles from a block's arrival to the thresholds it moves,
so no stage may be added to it, and its stages set the clock.

The correction of block b is formed in the cycle before edge D + 1 from the local
copy loaded at edge D. That copy was computed from the estimates written at edge
D - 3, which is the update by the block captured D - 9 cycles after block b. So
block b is corrected with the estimates after block b + D - 9, counting blocks in
cycles. The nominal thresholds U come from the same copy.

.. list-table::
   :header-rows: 1

   * - D
     - 6
     - 7
     - 8
     - 9
     - 10
   * - block b is corrected with the estimates after block
     - b - 3
     - b - 2
     - b - 1
     - b
     - b + 1

At the frozen D = 10, block b is sliced with the estimates after block b - 9 and
corrected with the estimates after block b + 1, the block that follows it. When some cycles carry no valid
block the count is still in cycles. The estimates after block b + D - 9 are then
those left by the last valid block captured at or before that cycle.

Latency
-------

A block presented on the FFE pins in one cycle is presented on the MLSE pins D + 2
cycles later (12 cycles at the frozen D = 10). The top adds only buffers between its ports
and the tile ports, so the count is the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Block b at D = 10
   * - -1 to 0
     - driven on ffe_sample by the FFE after edge -1
   * - 0
     - captured by the tile input register
   * - 1
     - decision, residual and delay stage 1
   * - 2 to 10
     - delay stages 2 to 10
   * - 11 (D + 1)
     - corrected, sliced and loaded into the output register
   * - 11 to 12
     - on mlse_sample, mlse_decision and mlse_valid
   * - 12 (D + 2)
     - captured by the MLSE

Invalid blocks
--------------

A block with ffe_valid = 0 is not processed. Its valid bit travels down the
pipeline, but the clock gates keep every data register after the input register
from loading it. It adds to no sum, moves no estimate and leaves the counts K_l
at the last valid block. The output register holds its last value while
mlse_valid is 0, and ps_sum and ps_count hold while ps_valid is 0. The hub output, the
broadcast registers and the local copies are recomputed every cycle from the
current estimates and nominal levels whatever the valid bits.

Registers without reset
-----------------------

The hub output, the broadcast registers and the local copies have no reset and
keep loading during a core reset. We need this because the core reset clears the
estimates. While the core is held in reset these three stages fill with the
levels and thresholds of the cleared estimates and the current nominal levels.
When the core leaves reset, the first blocks are sliced with exactly these
values, as the reference model expects. Had the three stages been reset, the
first blocks after every core reset would have been sliced against thresholds of
all zeros. The internal core reset lasts at least four cycles, which is longer
than the three stages from the estimates to the local copies, so the copies
always hold the cleared state in time. The tile's sample input register runs
freely, and the data registers of the delay line, the tree and the hub's sums
load only with a valid block, so none of them needs a reset either.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode (func)
     - Shift mode (shift)
   * - clk_core
     - 0.941 ns (1.0627 GHz)
     - 10 ns
   * - pclk
     - 5 ns (200 MHz), asynchronous to clk_core
     - 10 ns, asynchronous to clk_core

pclk may run at any period of 5 ns or more, and the crossing tables hold for
every such period.

The required 1.0625 GHz is a period of 0.94118 ns, and we constrain 0.941 ns,
which is 0.2 ps tighter. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes, and timing derates are 5% early and late. The corners are SS
(0.63 V, 100 C) for setup and hold, FF for hold and TT for power.

In func scan_en is held at 0, and in shift it is held at 1. Every flop is a scan
flop. A chain never mixes clocks and never ends on the first stage of a
synchronizer. The clock gates are the wrapper mpic_clock_gate around
ICGx1_ASAP7_75t_L, and scan_en drives the test enable of every gate. The tile has
four chains and the block twenty, which are listed with the scan ports in the
interface document.

Resets
======

Both resets are asynchronous active-low inputs. Each passes a two-flop
synchronizer in its own domain, and every reset after that is synchronous. Each
reset can be applied alone at any time, also in mid-traffic, and leaves the
state that the other domain owns alone.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Returns to reset values
     - Keeps
   * - core reset (core_rst_n)
     - estimates, counts K_l, every valid bit, the output registers (MLSE
       outputs 0), the core-reset flag (set to 1)
     - configuration copy (gain, leak, freeze, nominal levels), both handshakes
       and the snapshot holding registers, the whole pclk domain
   * - bank reset (presetn in pclk)
     - register bank, PREADY, prdata, pslverr, the pclk side of every crossing
       (pending flag, requests, snapshot copy, SNAP_VALID, synchronizers into
       pclk)
     - configuration bus, everything in clk_core
   * - pcore reset (presetn in clk_core)
     - configuration copy, core side of both handshakes (acknowledge, request
       synchronizers and done), the acknowledge synchronizer of the core-reset
       flag
     - snapshot holding registers, estimates and the whole data path

A bank reset therefore returns the register bank and the core's copy of the
configuration to the same reset values. The data path keeps running through it,
and from the pcore reset on it uses the reset configuration.

Core reset
----------

core_rst_n passes a two-flop synchronizer in clk_core and then a stretch chain
of four flops h1 to h4, where h_k loads h_(k-1) AND the synchronizer output and
h_0 is the synchronizer output itself. Stage A is one register in the top for
every hub and every tile, loaded from h4. Stage B is the capture register inside
each hub and tile (the tile's rst_n port feeds it). Every hub and tile sees the
same depth, so the whole core enters and leaves reset on one edge.

Let E1 be the first clk_core edge that samples core_rst_n high. Hubs and tiles
load normally from edge E1 + 8 on, and the first block accepted is the one
captured at E1 + 8 (driven in the cycle before it). Let A1 be the first edge
that samples core_rst_n low. Hubs and tiles are held in reset at edge A1 + 5 and
every edge after it up to E1 + 7.

.. list-table::
   :header-rows: 1

   * - Register
     - Release, edge
     - Assertion, edge
   * - synchronizer stage 1
     - E1
     - A1
   * - synchronizer stage 2
     - E1 + 1
     - A1 + 1
   * - h1, h2, h3, h4
     - E1 + 2, + 3, + 4, + 5
     - all at A1 + 2
   * - stage A
     - E1 + 6
     - A1 + 3
   * - stage B
     - E1 + 7
     - A1 + 4
   * - first edge with hubs and tiles out of reset, or in reset
     - E1 + 8
     - A1 + 5

A low sampled by a single edge gives E1 = A1 + 1, so hubs and tiles are held in
reset at the four edges A1 + 5 to A1 + 8. The internal reset therefore lasts at
least four cycles whatever the pulse. core_rst_n must stay low for at least 2
clk_core cycles, so that at least one edge samples it low away from its
transitions.

While the core is in reset the tiles ignore ffe_valid, mlse_valid is 0 and the
MLSE outputs are 0. A block captured at edge c is lost when its output edge
c + D + 1 falls at A1 + 5 or later. After reset the MLSE outputs stay 0 until
the first accepted block reaches them at edge E1 + D + 9.

Bank reset and pcore reset
--------------------------

presetn passes a two-flop synchronizer in pclk, whose output is the bank reset.
Let A be the first pclk edge that samples presetn low. The bank is held in reset
at A + 2 and every later edge while the reset lasts. Let P1 be the first pclk
edge that samples presetn high. The bank is held in reset up to and including
edge P2, loads normally from P3, and PREADY is 1 from P3 on, so the first
transfer can complete at P4. presetn must stay low for at least 2 pclk cycles,
for the same reason as core_rst_n.

presetn also passes a two-flop synchronizer in clk_core, whose output is the
pcore reset. With the same counting in clk_core edges, the core side of the
crossings is held in reset from the second edge after the first low sample, and
loads normally from the second edge after the first high sample. The hub's own
configuration register follows the reset copy one edge later.

A bank reset that meets a configuration transfer abandons it. The bank reset
clears req as late as 3 pclk cycles after presetn falls, while the pcore reset
can end 2 clk_core cycles after presetn rises, so with a short pulse the core
can leave its reset while the request it sees is still high and load the
abandoned transfer's values. The bank reset leaves the bus alone for this
reason, so the core copies a stable bus whichever values it holds. To avoid a
core copy that differs from the bank, a bank reset sets the pending flag. The
bank's reset values therefore go out in one transfer right after every bank
reset (CFG_BUSY reads 1 until it ends), and the core copy returns to the reset
configuration whatever the pulse width.

The snapshot meets the same skew the other way. The pcore reset clears done
about two clk_core cycles after presetn falls, while the bank, which is reset
only from A + 2, may still copy the holding registers before that edge. The
pcore reset therefore leaves the holding registers alone, and a copy made then
takes the capture as it stood. An access
completing at A + 2 returns that snapshot, since it behaves as completed before
the reset.

Both resets together
--------------------

A core reset and a bank reset at the same time, or overlapping in any order, do
no more than each does alone. Afterwards the estimates are 0, the configuration
is at its reset values in the bank and in the core (with the pulse length above),
no handshake is in progress and SNAP_VALID is 0.

Clock-domain crossings
======================

Only these signals cross between pclk and clk_core:

- the request and acknowledge synchronizers of the configuration handshake,
- the request and done synchronizers of the snapshot handshake,
- the core-reset flag and its acknowledge,
- the presetn and core_rst_n synchronizers,
- two qualified buses, the configuration (41 bits, into clk_core) and the
  snapshot (368 bits, into pclk).

Each handshake is four-phase. A bus is loaded before its request rises and is
held until the request has fallen, so it is stable whenever the other side loads
it. Neither reset loads a bus. The configuration bus loads only when a transfer
starts and the holding registers only at a capture, so a reset of one side never
changes a bus that the other side may still be copying. The timing below is at register level, as the RTL and the reference model
have it. In silicon a synchronizer can resolve one cycle earlier or later, so
every crossing can take one cycle more or less.

Configuration
-------------

The configuration bus carries FREEZE, g, k and N_0 to N_3 (41 bits).

On the pclk side, a CTRL or NOMINAL write updates the bank at once and sets a
pending flag. When the flag is set and the handshake is idle (req = 0 and the
synchronized acknowledge is 0), the bus register loads from the bank, req rises
on the same edge and the flag is cleared. When req and the synchronized
acknowledge are both 1, req falls. STATUS.CFG_BUSY is the OR of the pending
flag, req and the synchronized acknowledge. Writes made during a transfer are
therefore sent together in one new transfer when the current one ends.

On the core side, req passes a two-flop synchronizer. When the synchronized req
is 1 and ack is 0, the configuration copy loads from the bus and ack is set. When
the synchronized req is 0, ack is cleared. ack returns to pclk through a two-flop
synchronizer. The core side is reset only by the pcore reset, and ack resets to
0, so a core reset can delay a transfer but never end it falsely.

With W the pclk edge at which a CTRL or NOMINAL write completes, on an idle
handshake:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Event
   * - pclk W
     - bank updated, pending set, CFG_BUSY reads 1
   * - pclk W + 1
     - bus loaded, req rises, pending cleared
   * - 3rd clk_core edge after W + 1
     - configuration copy loaded, ack rises
   * - 5th clk_core edge after W + 1
     - new values first used by the hubs (g at edge 5, k and FREEZE at edge 6,
       N at edge 7)
   * - pclk W + 3
     - synchronized ack is 1
   * - pclk W + 4
     - req falls
   * - 3rd clk_core edge after W + 4
     - ack falls
   * - pclk W + 6
     - synchronized ack is 0, CFG_BUSY reads 0 unless another write is pending
   * - pclk W + 7
     - earliest start of the next transfer

The copy loads at the third clk_core edge after the pclk edge that raises req,
because two synchronizer stages come before the load. Three clk_core cycles
(2.8 ns) are shorter than one pclk cycle, so ack is always set before W + 2.

Snapshot
--------

The snapshot bus carries the sixteen estimates (256 bits) and the four lanes'
four counts K_l of 7 bits (112 bits). A snapshot captures all of them on one
clk_core edge, so they always belong together.

On the pclk side, an accepted SNAP_REQ write sets the request flop snap_req and
clears SNAP_VALID. When the synchronized done and snap_req are both 1, the bus is
copied into the pclk registers behind SNAP_EST and SNAP_COUNT, SNAP_VALID is set
and snap_req falls. STATUS.SNAP_BUSY is the OR of snap_req and the synchronized
done.

On the core side, snap_req passes a two-flop synchronizer. When the synchronized
request is 1, done is 0 and the core is not in reset, the holding registers take
the estimates and counts as they stand before that edge, and done is set. Data
and done then hold until the synchronized request is 0, when done is cleared.
done and the request synchronizer are reset only by the pcore reset, and the
holding registers have no reset. The core is in reset at the edges at which the hubs are held in
reset (A1 + 5 to E1 + 7), so no capture happens there. A request that reaches
the core during a core reset waits, and the snapshot completes after the reset
with the estimates as they are then.

With W the pclk edge at which SNAP_REQ completes:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Event
   * - pclk W
     - snap_req set, SNAP_VALID cleared, SNAP_BUSY reads 1
   * - 3rd clk_core edge after W
     - estimates and counts captured, done rises (later if the core is in
       reset)
   * - pclk W + 2
     - synchronized done is 1
   * - pclk W + 3
     - SNAP_EST and SNAP_COUNT loaded, SNAP_VALID set, snap_req falls
   * - 3rd clk_core edge after W + 3
     - done falls
   * - pclk W + 5
     - synchronized done is 0, SNAP_BUSY reads 0

Core-reset status
-----------------

The core-reset flag is a clk_core register. It is set at every edge at which the
core is in reset. Once the core is out of reset it is cleared at the first edge
at which its acknowledge is 1. The flag passes a two-flop synchronizer into pclk,
and STATUS.CORE_RESET is a register loaded from the synchronizer output, so
STATUS follows the flag at the third pclk edge after it changes.
STATUS.CORE_RESET resets to 0 in a bank reset and then follows the flag. Its
value passes a two-flop synchronizer back into clk_core, which is the flag's
acknowledge. Because the flag waits for its acknowledge, a core reset of any
length shows in STATUS.

Register bank revisions
=======================

Releases 1.0 to 1.2 deliver revision 0 of the register bank. Release 1.3 made
revision 1 as a metal-only change of the routed block of release 1.2. It adds
the error flag STATUS.ERROR (bit 4) and the read-only REVISION register at
0x14, where revision 0 has an unmapped offset. The rest of the bank and the core
are the same in both. The register map of either revision is in the interface
document, section Registers.

Revision 1's block is now laid out from its patched sources, and it carries the
crossings as this specification gives them. So do the 1.125 GHz, low-power and
D = 6 blocks, which are built from the same sources. Release 1.2's block and the
metal-only revision 1 of releases 1.3 to 1.6 still reload the configuration bus
in a bank reset and clear the holding registers in a pcore reset. There a
presetn pulse that falls just after a configuration transfer starts can leave
the core with a mix of old and reset values for about 13 cycles, and one that
falls within about 2.5 ns after the synchronized done rises makes the snapshot
read 0.

Error flag
----------

ERROR records that a transfer has ended with PSLVERR = 1, that is a transfer to
an unmapped offset or a SNAP_REQ write with bit 0 set while STATUS.CORE_RESET is
1. Software clears it by writing 1 to bit 4 of STATUS. It is one pclk register
in the bank (u_apb_regs.error), loaded from the same clock gate as prdata and
pslverr. That gate opens at every edge with psel at 1, or in a bank reset, and
so at every edge that completes a transfer. At such an edge ERROR takes the
first value in this table whose condition holds.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition at the pclk edge
     - ERROR after the edge
   * - bank reset
     - 0
   * - a transfer completes with the registered pslverr at 1
     - 1
   * - an accepted write to STATUS completes with pwdata[4] = 1
     - 0
   * - otherwise
     - unchanged

In the RTL this reads error <= error_set | (error & !error_clear), with
error_set = complete & pslverr and error_clear = write_accept & select_status &
pwdata[4], and the bank reset taking precedence. Bits 3:0 of STATUS stay read-only. A write to STATUS
never ends with an error, whatever its data.

A set and a clear cannot meet. A set needs PSLVERR = 1, a clear needs an
accepted write to STATUS, which never has PSLVERR = 1, and each edge completes at
most one transfer. A set or a clear and the bank reset can meet at edge A + 2,
when a transfer completes as the reset takes effect, and the reset wins. The
core reset does not touch ERROR.

A transfer in the first cycle after a bank reset cannot complete, because PREADY
is a register and is still 0 in that cycle (section Bank reset and pcore
reset). ERROR is 0 there, and such a transfer neither sets nor clears it until
it completes at P4 at the earliest. pslverr is also 0 until it loads at P3, so no
value left from the reset can set ERROR.

ERROR is visible in the transfer right after the erroring one, even with no idle
cycle between them. Take an unmapped read whose setup phase ends at edge S and
which completes at S + 1. pslverr loads 1 at S, and ERROR becomes 1 at S + 1. A
read of STATUS set up in the next cycle loads prdata at S + 2, from ERROR at 1,
and returns it when it completes at S + 3. In the same way a read right after a
write of 1 to ERROR returns 0.

REVISION
--------

REVISION reads 0x00000001, and writes to it are ignored without an error. It is
decoded as paddr[11:2] = 5 (select_revision in the RTL) and counts as a mapped
offset, so an access to 0x14 to 0x17 no longer ends with PSLVERR = 1. Its offset
and value are kept in mpic_apb_regs and not in mpic_pkg, because the hardened
tile reads the package and its sources must stay those of release 1.2.

Software tells the revisions apart by one read of 0x14. Revision 0 ends it with
PSLVERR = 1 and read data 0, and revision 1 with PSLVERR = 0 and read data
0x00000001. The read sets no ERROR in revision 1.

Floorplan
=========

The sixteen tiles stand in one row along the south edge, lane 0 tile 0 at the
west end and lane-major from there, all in orientation R0 (a mirrored tile would
reverse its pin order). Under the tiles runs a band of I/O buffer rows, and above
them the north strip holds the hubs and the rest of the top. Each tile's south
pins lie exactly above the block pins they serve, on the same layer and x, so
the top joins them with straight stubs through the band. Every top port gets its
own buffer in the band or the strip, because a block port must not meet a tile
pin directly.

Grid
----

For a tile pin to land on the block's tracks, every tile origin must sit on a
common point of the M3 tracks (0.036 um pitch), the M5 tracks (0.048 um) and the
0.054 um site. The least common multiple of the three is 0.432 um, so tile width,
channel and end margins are whole multiples of 0.432 um. The tile height is a
multiple of 0.54 um, an even number of 0.27 um rows, so that its bottom and top
edges lie on the same supply rail. The I/O band and the strip are whole rows.

Outline at RTL freeze
---------------------

The outline was computed from the tile synthesized at the frozen D = 10
(15,423 cells, 4,262 flops, 2,283 um2). Swapping every flop for its scan twin
adds 311 um2, so 2,594 um2 of cells are placed. At 58% starting utilization the
tile core needs 4,472 um2.

The plan's 74-step tile (31.968 um) would need a core 141.8 um tall and give a
block of 611.712 um by 159.03 um, only 3.85 to 1. We therefore widened the tile
until the block reaches 4.5 to 1. With the width in grid steps n, the block is
16 x 0.432n + 100.224 um wide and the tile height plus 15.39 um tall, and
n = 81 gives the nearest ratio.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Size
     - Derivation
   * - tile width
     - 34.992 um
     - 81 grid steps
   * - tile core
     - 34.56 um x 129.6 um
     - 0.216 um side margins; 4,472 um2 / 34.56 um rounded up to 240 pairs of
       rows
   * - tile height
     - 131.76 um
     - core plus two 1.08 um pin bands, which keep the M5 straps clear of the
       pins
   * - channel
     - 6.048 um
     - 14 grid steps, under the 10 um limit
   * - end margin
     - 4.752 um
     - 11 grid steps
   * - block width
     - 660.096 um
     - 16 x 34.992 + 15 x 6.048 + 2 x 4.752
   * - I/O band
     - 2.97 um
     - 11 rows
   * - tile edge rows
     - 0.27 um at each edge
     - one empty row below and above the tiles
   * - north strip
     - 11.88 um
     - 44 rows
   * - block height
     - 147.15 um
     - 2.97 + 0.27 + 131.76 + 0.27 + 11.88
   * - aspect ratio
     - 4.49 to 1
     - 660.096 / 147.15
   * - block area
     - 97,133 um2
     - fixed from RTL freeze on

The channels hold top-level routing and no rows, because rows narrower than
14 um beside a macro get no tap cells. The band's 11 rows take one buffer for
each south port. Under a tile's 28 um of pins, 452 buffers of BUFx2 size
(0.073 um2) fill about 40% of the band. The strip holds the four hubs, each above
the middle of its lane between tiles 1 and 2, and the register bank, the
crossings and the reset logic near the north-centre pins, beside the clock trunk.
The top was planned at about 10,000 cells. It measures 12,629 synthesized cells
and 23,946 routed cells, of which 7,327 are port buffers, one on each port that
switches, 1,507 hold buffers, 2,175 timing repairs, 365 electrical repairs, 266
buffers of the scan_en tree and 347 clock tree cells, besides 490 spare cells
(run C04, counted by scripts/cell_classes.py). The ceiling of 20,000 applies to
the synthesized count.

South pins
----------

A tile has 452 south pins (two valid bits and 25 symbols of 8 + 8 + 2 bits), and
the block has 7,208 (four lanes of 1,802). Pins go on every third M3 track
(0.108 um apart) and every third M5 track (0.144 um apart). Each grid step of
0.432 um then holds seven positions, four on M3 and three on M5, and the pins
take them in x order, so a tile's 452 pins fill 65 grid steps (28.08 um). The
tile places them in two groups about the middle of its 81 grid steps: 32 steps
from grid step 6 to grid step 37, a gap of five steps (2.16 um, steps 38 to 42),
and 33 steps from grid step 43 to grid step 75. The top's middle M7 pair passes
the band in that gap (see the power grid).

From west to east a tile's pins are ffe_valid, mlse_valid, then for each symbol
i from 0 to 24 the bits ffe_sample[8i+7] down to ffe_sample[8i], mlse_sample[8i+7]
down to mlse_sample[8i], mlse_decision[2i+1] and mlse_decision[2i]. Symbols
therefore rise from west to east, and within a symbol each field starts with its
most significant bit. Each block pin takes the x and layer of the
tile pin it serves. The lane valids sit under tile 0's valid pins, and the valid
pins of tiles 1 to 3 have no block pin. The pin-order file lists every block pin
with its layer and x by this rule. North pins (clocks, resets, APB and scan)
gather around the north centre, except the scan pins of chains 0 to 15, which
sit above their tiles.

Power grid
----------

The static IR drop must stay within 2% of VDD per rail, and the drops of the two
levels add, so each level gets half.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 18 20

   * - Level
     - Grid
     - Supply pins
     - Drop budget
     - Fed, in its drop run
   * - tile
     - M1 and M2 followpins, vertical M5 straps
     - M5 straps
     - 1.0% of VDD
     - only where its M5 straps cross the top's M6 straps
   * - top
     - M1 and M2 followpins in its own rows, horizontal M6 straps over the
       tiles at the planned crossings, joined to the tiles' M5, vertical M7
       pairs every 10.26 um
     - M7 straps
     - 1.0% of VDD
     - only where its M7 straps cross the chip's M8 straps

The current of a tile cell flows from the chip's M8 through the top's M7 and M6
to an M5 crossing, and from there through the tile's M5 and rails to the cell.
The top's run covers the first part and the tile's run the second, so the two
budgets add up to the 2% limit. The tile's run must not be fed along whole M5
straps, because then the drop along M5 between two crossings would be counted by
neither run. The M6 strap positions are therefore planned in tile coordinates,
the tile's run is fed at those crossings, and the top's grid is built at exactly
those positions. The chip's M8 grid lands on the M7 straps. Its pitch is an
assumption of the top's run (see the integration notes).

The top's M7 straps come in VDD and VSS pairs (0.544 um straps, 0.32 um apart):
two pairs in each channel and end margin, and three over each tile, at a
quarter, a half and three quarters of the tile pitch from the channel's centre.
Every M7 strap crosses all the M6 straps of its net, so a tile's current runs at
most about 5 um along M6. The rails of the band and the strip reach every pair
by stacked vias, except in the band under the quarter pairs, whose stacks would
stand on the stubs of the tile pins; the middle pair passes the band in the gap
of the tile's south pins. The rails, 0.018 um wide, therefore run at most about
10 um to a feed in the strip and about 7 um in the band. Fed only from the
channels, 41 um apart, they dropped 3.5% of VDD.

Two rules keep the edges fed. The north pins stand at least 0.35 um clear of
every M7 pair, because the grid leaves out the stacks of the strip's second rail
beside a north pin, and every rail of the band and the strip must keep a stack at
each strap of its net. The band's port buffers are spread evenly over its nine
inner rows, because a band rail's drop grows with the current that it carries
between two stacks; the output buffers draw about twice an input buffer's power.
The stacks of the two rails that lie on the outline (VSS at y = 0 and VDD at the
top edge) stand 0.027 um inside it, so that no strap, stack or pin of the grid
lies past the outline.

The sign-off command's drop run puts a tile's whole current on one node near
the tile's centre, from where it spreads through the tile's own M5 straps to the
crossings. That part of the path lies in the tile and is the tile run's, fed at
the crossings, so the block's figure for the tiles is judged by the project's
own check (scripts/top_ir.tcl), which draws each tile's current at its
crossings.

Routing uses M1 to M5 in the tile and M1 to M7 at the top. M8 and M9 belong to
the chip.

Clock tree
----------

clk_core enters at the north centre and runs along a balanced trunk in the strip
to the sixteen tile clock pins and the four hubs. The tile's own tree starts at
its north clock pin. The top's tree balances its flops against the tile clock
pins plus the tile's internal insertion delay, taken from the tile's Liberty
view. pclk also enters at the north centre and serves the bank and the pclk side
of the crossings.

Threshold voltages
------------------

Flops and clock buffers are LVT. SLVT is used only where a path needs it, on at
most 25% of the cells of each level. Hold buffers are RVT. LVT is otherwise
unrestricted.

Port budgets
============

The top's budgets come from the requirements. All apply in func, minimum delays
are 0 at both levels, and in shift every port of either level gets 30% of the
10 ns period in each direction.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input delay
     - Output delay
     - Driver or load
   * - ffe_*
     - 330 ps
     -
     - BUFx4_ASAP7_75t_R
   * - mlse_*
     -
     - 375 ps
     - 4 fF
   * - APB (psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr)
     - 45% of 5 ns (2.25 ns)
     - 45% of 5 ns (2.25 ns)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - clocks, resets, scan in func
     - 330 ps
     - 375 ps
     - BUFx4_ASAP7_75t_R, 10 fF

The tile budgets are derived from the top's side, because the top must fit its
part of every path into the difference. They live in the tile's own sign-off
configuration, not in the locked limits, and are confirmed by the flat timing
run once the I/O band is placed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Tile ports
     - Input delay
     - Output delay
     - What the other side keeps
   * - ffe_*
     - 470 ps
     -
     - The top keeps 470 - 330 = 140 ps for the FFE's BUFx4 driver (about 35
       to 45 ps), its own port buffer (about 20 to 47 ps), the stub, the clock
       balance between levels and, for ffe_valid, the fan-out to tiles 1 to 3
       up to 114 um east. The tile keeps 471 ps to its input register.
   * - mlse_*
     -
     - 450 ps
     - The top keeps 450 - 375 = 75 ps for the stub, its output buffer into
       4 fF and the clock balance. The tile keeps 491 ps from its clock to the
       pin.
   * - bc_*, rst_n
     - 600 ps
     -
     - The top has 600 ps from the hub or stage A register through up to 90 um
       of buffered wire. The tile keeps 341 ps to its capture registers at the
       north edge.
   * - ps_*
     -
     - 600 ps
     - The tile keeps 341 ps from its clock to the pin. The top has 600 ps for
       the wire to the hub input registers.

Estimate loop stage budget
==========================

A stage has 941 ps less 30 ps of setup uncertainty, so 911 ps from launch to
capture, clock-to-output and setup included. The estimates below are at SS with
LVT cells.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Logic in the cycle before the edge
     - Estimate
   * - 1
     - three compares, level select, 9-bit subtract
     - shorter
   * - 2
     - mask and carry-save reduction of five symbols
     - shorter
   * - 3
     - reduction of five partials, 14-bit add, wire to the north edge
     - about 700 ps
   * - 4
     - wire from tile to hub, up to 90 um
     - mostly wire
   * - 5
     - four-input add and shift
     - shorter
   * - 6
     - update with saturation
     - about 750 ps
   * - 7
     - rounding, level saturation, thresholds
     - shorter
   * - 8
     - wire from hub to four tiles
     - mostly wire
   * - 9
     - wire south and fan-out to five groups
     - mostly wire

Edges 6 and 3 are the longest. At edge 6 the 5% late derate makes 750 ps about
790 ps, which leaves about 120 ps of the 911 ps for the early derate of the
capture clock and the skew. At edge 3 the same sum leaves about 175 ps. SLVT
cells are kept for these two stages.

The D = 6 derivative
====================

The derivative carries six delay stages instead of ten. Everything else in this
specification holds for it unchanged, with D = 6 wherever D appears: a block
comes out on the MLSE pins D + 2 = 8 cycles after it went in, it is sliced with
the estimates after block b - 9 as before, and it is corrected with the estimates
after block b - 3 (see the estimate loop). The throughput is the same, 400 symbols
a cycle. The RTL and the testbenches are those of the product, and make applies
a patch that sets DELAY_DEPTH to 6 in the RTL package to a copy of them; the
block's copy carries register bank revision 1 as well.

Outline
-------

The outline follows the rule of the section Outline at RTL freeze, from the
derivative's own synthesis: 13,337 cells with 3,258 flops (251 a stage from 2 to
D, where the product has 4,262), 1,938.91 um2. The scan twins add 237.51 um2, so
2,176.41 um2 of cells are placed, and at 58% the tile core needs 3,752.44 um2.
Channels, end margins, the I/O band, the tile edge rows and the north strip keep
the product's sizes, so the block is 16 x 0.432n + 100.224 um wide and the tile
height plus 15.39 um tall.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 28 18

   * - Steps n
     - Tile width
     - Tile core height
     - Block
     - Ratio
   * - 73
     - 31.536 um
     - 120.96 um
     - 604.8 x 138.51 um
     - 4.37 to 1
   * - 74
     - 31.968 um
     - 119.34 um
     - 611.712 x 136.89 um
     - 4.47 to 1
   * - 75
     - 32.4 um
     - 117.72 um
     - 618.624 x 135.27 um
     - 4.57 to 1
   * - 76
     - 32.832 um
     - 116.1 um
     - 625.536 x 133.65 um
     - 4.68 to 1

Seventy-four steps come nearest 4.5 to 1, and the 452 south pins fit them. The
plan had estimated 75 steps from a count of 2,227 um2; the measured count is 51
um2 smaller, which moves the nearest width down one step.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Derivative
     - Product
   * - tile
     - 31.968 x 121.5 um (3,884.1 um2)
     - 34.992 x 131.76 um (4,610.55 um2)
   * - tile core
     - 31.536 x 119.34 um, 221 pairs of rows
     - 34.56 x 129.6 um, 240 pairs of rows
   * - tile pitch
     - 38.016 um
     - 41.04 um
   * - block
     - 611.712 x 136.89 um (83,737.3 um2), 4.47 to 1
     - 660.096 x 147.15 um (97,133.1 um2), 4.49 to 1

Both areas are goals of the derivative's sign-off configurations, below the
product's areas, which its locked limits hold as a ceiling.

South pins
----------

The pins keep the product's order, layers and rule. A tile's 452 pins take 65
grid steps in two groups about a gap of five steps: steps 2 to 33, the gap at
steps 34 to 38 and steps 39 to 71, with two free steps at each edge. Each block
pin takes the x and layer of the tile pin it serves, so with the tile origins at
4.752 + 38.016t um (tile t from 0 to 15, lane-major) every block pin lies

  x(derivative) = x(product) - 1.728 - 3.024t um

from its place in the product. The derivative's pin-order file and its own
south-pin interface file are generated from its tile by the committed
generators.

An even width cannot centre a five-step gap. The gap's centre lies 0.216 um
west of the tile's centre, where the top's middle M7 pair stands, so the pair
(1.408 um wide) keeps 0.59 um to the pins west of it and 0.16 um east of it,
where the product keeps 0.38 um on both sides. The pair's stacks go down to the
band's rails in the gap as in the product.

Power grid
----------

The grid keeps its structure and budgets (1.0% at each level, 2% composed). On the
product's 4.32 um pitch the narrower tile would keep seven pairs of M5 straps and
leave 3.7 um of rails east of the last one, where the tile dropped 1.83% of VDD.
Its M5 pairs therefore stand every 3.888 um (nine grid steps): eight pairs, the
first VDD strap at 2.172 um as in the product and 2.39 um of rails east of the
last. The top's M6 pairs keep their 10.8 um pitch from 5.4 um in tile
coordinates, eleven over the tile, and the tile's run is fed where they cross
the M5 straps. The M7 pairs stand two in each channel and end margin and three
over each tile, a quarter pitch (9.504 um) apart. The feed points of both runs
are written again from the derivative's layouts.

Clocks, scan and spares keep the product's structure: clk_core from the north
centre along the strip's trunk, the tiles' insertion taken from the derivative
tile's Liberty view, four chains in the tile and twenty at the top, and 16 and
35 spare groups.

Verification
============

The RTL must be bit-exact against the reference model at the package's D. The
model follows the register-level timing given here, including the crossings. The
top testbench closes the loop through the model, checks every output in every
cycle and derives the D + 2 latency from the package. Its workload run prints
the figure symbols_per_cycle, the valid MLSE symbols divided by the cycles from
the first to the last valid output, both counted, and the target is 400. The tile
has its own open-loop testbench that drives the broadcast ports. Revision 1 of
the register bank is verified with its own versions of the top testbench and the
model, whose status_error run steps through every case of section Error flag and
whose apb_errors run reads and writes REVISION. The faults that
reviews found, and the test that covers each, are listed in the Tartan-MPIC
design review.
