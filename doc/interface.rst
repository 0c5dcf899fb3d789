=====================
Tartan-MPIC interface
=====================

The block mpic_top takes four lanes of FFE samples and returns corrected samples
and decisions to the MLSE, all on its south edge. Its north edge carries the
clocks, the resets, a 32-bit APB3 slave and the scan ports. Inside, sixteen
hardened mpic_tile instances carry the lanes, four to a lane. Every port is
sampled or launched on the rising edge of its clock. The numbers, the pipeline
and the crossing timing referred to here are defined in the Tartan-MPIC
specification.

Ports of mpic_top
=================

In the tables n is the lane (0 to 3). Lane n, tile t carries symbols 25t to
25t + 24 of the lane.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 10 7 30 23

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
     - Bit order
   * - clk_core
     - 1
     - in
     - clock
     - north
     - core clock, enters at the north centre
     -
   * - pclk
     - 1
     - in
     - clock
     - north
     - APB clock, asynchronous to clk_core
     -
   * - core_rst_n
     - 1
     - in
     - none
     - north
     - core reset, asynchronous, active low
     -
   * - presetn
     - 1
     - in
     - none
     - north
     - APB reset, asynchronous, active low
     -
   * - ffe_sample_l{n}
     - 800
     - in
     - clk_core
     - south
     - the lane's block of 100 signed samples
     - symbol i at [8i+7:8i], tile t takes [200t+199:200t]
   * - ffe_valid_l{n}
     - 1
     - in
     - clk_core
     - south
     - the block on ffe_sample_l{n} is valid, fanned out to the lane's four
       tiles
     -
   * - mlse_sample_l{n}
     - 800
     - out
     - clk_core
     - south
     - corrected samples y, signed
     - as ffe_sample_l{n}
   * - mlse_decision_l{n}
     - 200
     - out
     - clk_core
     - south
     - final decisions, unsigned
     - symbol i at [2i+1:2i], tile t drives [50t+49:50t]
   * - mlse_valid_l{n}
     - 1
     - out
     - clk_core
     - south
     - the outputs of the lane are valid, taken from tile 0
     -
   * - psel, penable, pwrite
     - 1 each
     - in
     - pclk
     - north
     - APB3 control
     -
   * - paddr
     - 12
     - in
     - pclk
     - north
     - byte address, [1:0] ignored
     - [11:0]
   * - pwdata
     - 32
     - in
     - pclk
     - north
     - write data
     - [31:0]
   * - prdata
     - 32
     - out
     - pclk
     - north
     - read data, a register
     - [31:0]
   * - pready
     - 1
     - out
     - pclk
     - north
     - transfer may complete, a register
     -
   * - pslverr
     - 1
     - out
     - pclk
     - north
     - transfer error, a register
     -
   * - scan_en
     - 1
     - in
     - static
     - north
     - 0 in func, 1 in shift, test enable of every clock gate
     -
   * - scan_in
     - 20
     - in
     - chain's clock
     - north
     - scan chain inputs
     - chain c at [c]
   * - scan_out
     - 20
     - out
     - chain's clock
     - north
     - scan chain outputs
     - chain c at [c]

The south pins follow the order given in the specification, section South pins.
The port budgets are given in the specification, section Port budgets.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Chain
     - Clock
     - Flops
   * - 0 to 15
     - clk_core
     - chain c = 4n + t runs through tile g_lane[n].g_tile[t].u_tile, whose
       four chains the top RTL joins in series (scan_in[c] to the tile's
       scan_in[0], the tile's scan_out[0] to its scan_in[1], and so on, its
       scan_out[3] to scan_out[c])
   * - 16 to 18
     - clk_core
     - the top's own clk_core flops
   * - 19
     - pclk
     - the top's pclk flops

The chains are stitched in layout. In the RTL the tile's scan_out is tied low,
so scan_out[15:0] follow the tiles' tied outputs, and the top ties
scan_out[19:16] low. The layout keeps that behaviour in functional mode: each
chain's last flop reaches its scan_out through an AND gate with scan_en, so
every scan_out reads 0 while scan_en is 0 and follows its chain while scan_en is
1.

FFE and MLSE timing
-------------------

A block is accepted when ffe_valid_l{n} is 1 at the clk_core edge that captures
it and the core is out of reset. Blocks can arrive in every cycle. An accepted
block appears on the lane's MLSE outputs D + 2 cycles after it was presented,
with mlse_valid_l{n} at 1 for exactly one cycle. That is 12 cycles in the product
(D = 10) and 8 cycles in the D = 6 derivative, whose ports and timing are
otherwise the same. While mlse_valid_l{n} is 0 the
sample and decision outputs hold their last values. During a core reset the
tiles ignore ffe_valid, and all MLSE outputs of the lane are 0 until the first
block accepted after the reset comes out.

Ports of mpic_tile
==================

In the tables l is the level (0 to 3) and j the threshold (0 to 2).

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 10 7 30 23

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
     - Bit order
   * - clk_core
     - 1
     - in
     - clock
     - north
     - core clock, the tile's tree starts here
     -
   * - rst_n
     - 1
     - in
     - clk_core
     - north
     - synchronous reset, active low, first captured by the tile's own
       register
     -
   * - ffe_sample
     - 200
     - in
     - clk_core
     - south
     - 25 signed samples
     - symbol i at [8i+7:8i]
   * - ffe_valid
     - 1
     - in
     - clk_core
     - south
     - block valid
     -
   * - mlse_sample
     - 200
     - out
     - clk_core
     - south
     - corrected samples
     - symbol i at [8i+7:8i]
   * - mlse_decision
     - 50
     - out
     - clk_core
     - south
     - final decisions, unsigned
     - symbol i at [2i+1:2i]
   * - mlse_valid
     - 1
     - out
     - clk_core
     - south
     - outputs valid
     -
   * - bc_threshold
     - 24
     - in
     - clk_core
     - north
     - thresholds T_j
     - T_j at [8j+7:8j]
   * - bc_level
     - 32
     - in
     - clk_core
     - north
     - current levels L_l
     - L_l at [8l+7:8l]
   * - bc_correction
     - 36
     - in
     - clk_core
     - north
     - rounded estimates p_l
     - p_l at [9l+8:9l]
   * - bc_nominal
     - 24
     - in
     - clk_core
     - north
     - nominal thresholds U_j
     - U_j at [8j+7:8j]
   * - ps_sum
     - 56
     - out
     - clk_core
     - north
     - residual sums P_l, signed
     - P_l at [14l+13:14l]
   * - ps_count
     - 20
     - out
     - clk_core
     - north
     - counts C_l, unsigned
     - C_l at [5l+4:5l]
   * - ps_valid
     - 1
     - out
     - clk_core
     - north
     - ps_sum and ps_count are valid
     -
   * - scan_en
     - 1
     - in
     - static
     - north
     - test enable of every clock gate
     -
   * - scan_in
     - 4
     - in
     - clk_core
     - north
     - scan chain inputs
     - chain c at [c]
   * - scan_out
     - 4
     - out
     - clk_core
     - north
     - scan chain outputs, tied low in the RTL
     - chain c at [c]

The tile's timing at its own ports, with edge 0 the edge that captures a block:

- ps_sum, ps_count and ps_valid of the block are loaded at edge 3. ps_sum and
  ps_count hold while ps_valid is 0 and are undefined before the first valid
  block.
- The MLSE outputs of the block are loaded at edge D + 1.
- Values on the bc ports sampled at edge t enter the broadcast registers at t
  and the local copies at t + 1. They slice the block captured at edge t + 1 and
  correct the block whose output register loads at edge t + 2.
- rst_n sampled low at edge t resets the tile from edge t + 1. After the first
  edge R that samples rst_n high, the first block accepted is captured at R + 1.

Registers
=========

The bank is in the pclk domain. Every readable value is a pclk flop or a
constant. paddr[1:0] are ignored and paddr[11:2] select the word.

Releases 1.0 to 1.2 deliver revision 0 of the bank. Revision 1, made in release
1.3, adds the error flag STATUS.ERROR and the REVISION register at 0x14 and
changes nothing else. The tables below describe revision 1 and mark what
revision 0 lacks.

.. list-table::
   :header-rows: 1
   :widths: 13 14 8 16 49

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4D504943
     - constant identifier
   * - 0x04
     - CTRL
     - RW
     - 0x00000C80
     - freeze, gain and leak
   * - 0x08
     - NOMINAL
     - RW
     - 0x6020E0A0
     - nominal levels N_0 to N_3
   * - 0x0C
     - STATUS
     - RO, W1C
     - 0x00000002
     - state of the core and of both handshakes, and the error flag
   * - 0x10
     - SNAP_REQ
     - WO
     - reads 0
     - snapshot request
   * - 0x14
     - REVISION
     - RO
     - 0x00000001
     - revision of the bank, unmapped in revision 0
   * - 0x20 to 0x3C
     - SNAP_EST
     - RO
     - 0x00000000
     - eight registers of two estimates each
   * - 0x40 to 0x4C
     - SNAP_COUNT
     - RO
     - 0x00000000
     - four registers of four lane counts each

Every other offset is unmapped. A transfer to it ends with PSLVERR = 1, reads 0
and writes nothing, and in revision 1 it sets STATUS.ERROR. Writes to RO
registers and RO bits are ignored without an error. Unused bits read 0 and ignore
writes.

.. list-table:: CTRL (0x04)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - FREEZE
     - RW
     - 0
     - 1 holds the estimates
   * - 7:4
     - GAIN
     - RW
     - 8
     - gain g, 0 to 8. A write of 9 to 15 stores 8.
   * - 11:8
     - LEAK
     - RW
     - 12
     - leak k, 0 to 15
   * - 3:1, 31:12
     - none
     - RO
     - 0
     - read 0

.. list-table:: NOMINAL (0x08)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 7:0
     - N0
     - RW
     - 0xA0 (-96)
     - nominal level 0, signed
   * - 15:8
     - N1
     - RW
     - 0xE0 (-32)
     - nominal level 1, signed
   * - 23:16
     - N2
     - RW
     - 0x20 (32)
     - nominal level 2, signed
   * - 31:24
     - N3
     - RW
     - 0x60 (96)
     - nominal level 3, signed

A CTRL or NOMINAL write reaches the core through the configuration handshake.
Any order of the levels may be written.

.. list-table:: STATUS (0x0C)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - CORE_RESET
     - RO
     - 0
     - the core-reset flag seen in pclk, three pclk edges late. It is 1 while
       the core is in reset and until its release has been acknowledged.
   * - 1
     - CFG_BUSY
     - RO
     - 1
     - a configuration write is pending or its transfer is running. A bank
       reset leaves a resend of the reset configuration pending, so it reads 1
       after reset until that transfer ends.
   * - 2
     - SNAP_BUSY
     - RO
     - 0
     - a snapshot is running (snap_req or the synchronized done is 1)
   * - 3
     - SNAP_VALID
     - RO
     - 0
     - SNAP_EST and SNAP_COUNT hold a complete snapshot taken after the last
       accepted request
   * - 4
     - ERROR
     - W1C
     - 0
     - a transfer has ended with PSLVERR = 1 since ERROR was last cleared.
       Writing 1 clears it and writing 0 leaves it. Revision 1 only, reads 0
       in revision 0.
   * - 31:5
     - none
     - RO
     - 0
     - read 0

A write to STATUS never ends with an error, so it can always clear ERROR. The
flag is set at the edge that completes the erroring transfer. A bank reset clears
it and a core reset leaves it. Its timing against the other events is given in
the Tartan-MPIC specification, section Error flag.

.. list-table:: SNAP_REQ (0x10)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - REQUEST
     - WO
     - reads 0
     - writing 1 requests a snapshot of all sixteen estimates and counts.
       Writing 0 does nothing.
   * - 31:1
     - none
     - WO
     - reads 0
     - ignored

.. list-table:: REVISION (0x14, revision 1 only)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - REVISION
     - RO
     - 0x00000001
     - revision of the register bank. Writes are ignored without an error.

Software tells the two revisions apart by reading 0x14. Revision 0 ends the read
with PSLVERR = 1 and read data 0, and revision 1 returns 0x00000001 with
PSLVERR = 0. The read leaves STATUS.ERROR unchanged in revision 1, and revision 0
has no ERROR.

.. list-table:: SNAP_EST (0x20 + 4i, i = 0 to 7)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 15:0
     - EST_LOW
     - RO
     - 0
     - estimate number 2i, signed, 8 fractional bits
   * - 31:16
     - EST_HIGH
     - RO
     - 0
     - estimate number 2i + 1

Estimate number m is lane m / 4, level m mod 4. So 0x20 holds lane 0 levels 0
and 1, 0x24 lane 0 levels 2 and 3, 0x28 lane 1 levels 0 and 1, and so on to
0x3C with lane 3 levels 2 and 3.

.. list-table:: SNAP_COUNT (0x40 + 4n, n = lane 0 to 3)
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 6:0
     - K0
     - RO
     - 0
     - symbols of the lane's last valid block decided as level 0, unsigned
   * - 14:8
     - K1
     - RO
     - 0
     - the same for level 1
   * - 22:16
     - K2
     - RO
     - 0
     - the same for level 2
   * - 30:24
     - K3
     - RO
     - 0
     - the same for level 3
   * - 7, 15, 23, 31
     - none
     - RO
     - 0
     - read 0

The counts K_l are those of the last valid block at the capture edge, whether
or not FREEZE is set. A core reset clears them to 0, so a snapshot taken after a
core reset and before the first valid block reaches the hub reads zero
estimates and zero counts.

APB timing
==========

The slave follows APB3. A transfer completes at the pclk edge at which psel,
penable and pready are all 1. In normal operation PREADY is 1, so every transfer
has zero wait states.

PREADY is a register. It is 0 while the bank is in reset and in the first pclk
cycle after the bank leaves reset, and 1 otherwise. A transfer started during a
bank reset therefore waits and completes once the bank runs normally.

prdata and pslverr are registers loaded at every pclk edge at which psel is 1,
that is at the end of the setup phase and at the end of every access-phase
cycle. They load from the addressed register and its error condition. The master
samples them at the completing edge, so a read returns the register as it stood
in the cycle before the last edge that loaded them. With zero wait states this is
the setup phase.
Because they are reloaded on every cycle of a waiting transfer, a read that
waited through a reset returns the register's true value, never a value left
from the reset.

A write takes effect at the completing edge and uses the registered pslverr. A
write whose pslverr is 1 does nothing. PSLVERR is 1 in exactly two cases, an
unmapped offset, and a write to SNAP_REQ with bit 0 set while STATUS.CORE_RESET
is 1. Both are judged in the same cycle as read data. In revision 1 the completing edge of such a transfer also sets
STATUS.ERROR, so a read of STATUS in the very next transfer already returns
ERROR = 1.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one register or
resource. The crossing and reset timing it refers to is in the specification,
sections Clock-domain crossings and Resets. Where a row says "waits", the
outcome is fixed and only its cycle depends on synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - CTRL or NOMINAL write during a configuration transfer
     - The bank takes the value at once and reads return it. The pending flag
       is set, and when the running transfer ends one new transfer sends the
       whole bank. Several writes during one transfer are sent together, with
       their last values. CFG_BUSY stays 1 until the last transfer ends.
   * - CTRL or NOMINAL write during a core reset
     - The transfer runs normally, because the core side of the handshake is
       not touched by a core reset. The new values are in use when the core
       leaves reset.
   * - SNAP_REQ while a snapshot is busy (SNAP_BUSY = 1 in the cycle that ends
       at the completing edge)
     - No error. The request is ignored, SNAP_VALID is unchanged and the
       running snapshot completes.
   * - SNAP_REQ while STATUS.CORE_RESET is 1
     - PSLVERR = 1. No request is made and SNAP_VALID is unchanged.
   * - SNAP_REQ accepted while the core is already in reset but STATUS.CORE_RESET
       is still 0
     - The request waits in the core and is served as a request pending over a
       core reset (below).
   * - Snapshot pending over a core reset
     - No capture happens while the core is in reset. The snapshot completes
       after the reset with the estimates and counts as they are then (zero
       until the first valid block after the reset updates them).
   * - Core reset during the snapshot handshake
     - If the capture happened before the reset, the captured data and done are
       held, and the snapshot completes with the whole pre-reset capture. If not,
       the capture waits as above. A snapshot marked valid is always taken on
       one clk_core edge.
   * - Read of SNAP_EST or SNAP_COUNT while SNAP_VALID is 0
     - Returns the previous snapshot until the copy edge and the new one after
       it. Each word is one register, so a word is never mixed. Software reads
       the snapshot after SNAP_VALID reads 1.
   * - Configuration transfer and snapshot at the same time
     - Independent. Either order is allowed and neither delays the other.
   * - Any access during a bank reset
     - Waits with PREADY at 0. It completes at pclk edge P4 at the earliest
       (P1 is the first edge that samples presetn high). A write then lands on
       the reset bank and a read returns the true value. A transfer that the
       master drops while presetn is low has no effect.
   * - Access completing at the edge at which the bank reset takes effect
       (A + 2)
     - Behaves as completed just before the reset. A read returns the value
       before the reset, and the reset then clears whatever a write did.
   * - Access in the first cycle after a bank reset
     - Waits as above and completes at P4. STATUS.CORE_RESET reads 0 until edge
       P5, when it has caught up with the core. A SNAP_REQ accepted earlier
       while the core is in reset waits as a pending request. In revision 1
       ERROR is 0 in that cycle, and the access sets or clears it only at P4,
       when it completes.
   * - Transfer ending with PSLVERR = 1 and a write of 1 to STATUS.ERROR
       (revision 1)
     - They cannot meet, because one edge completes one transfer and a write
       to STATUS never ends with PSLVERR = 1.
   * - Read of STATUS right after a transfer that ended with PSLVERR = 1
       (revision 1)
     - Returns ERROR = 1, also with no idle cycle between the two transfers.
       A read right after a write of 1 to ERROR returns 0.
   * - Bank reset while ERROR is 1 (revision 1)
     - ERROR is 0 from edge A + 2. A transfer completing at A + 2 neither sets
       nor clears it.
   * - Core reset while ERROR is 1 (revision 1)
     - ERROR is kept. Refused snapshot requests during the core reset set it.
   * - Any access during a core reset
     - Completes normally with zero wait states. STATUS.CORE_RESET reads 1
       from three pclk edges after the core enters reset, and SNAP_REQ gets
       PSLVERR while it does. Reads of the snapshot registers return the last
       snapshot.
   * - Access in the first cycle after a core reset
     - Completes normally. STATUS.CORE_RESET stays 1 until the flag has been
       acknowledged and three more pclk edges have passed, so a SNAP_REQ gets
       PSLVERR until STATUS reads 0.
   * - FFE block in the first cycle after a core reset
     - The first block accepted is the one captured at edge E1 + 8. It is
       sliced with the thresholds of the cleared estimates and the current
       nominal levels, as the model expects. Earlier blocks are ignored.
   * - Bank reset during a configuration transfer
     - The transfer is abandoned. The bank and req return to reset values and
       the bus keeps the abandoned transfer's values, and the pcore reset
       returns the core's copy and ack to reset values. After a short presetn
       pulse the core may still copy the abandoned values from the bus. The
       bank reset sets the pending flag, so the reset configuration is sent once
       more as soon as the bank leaves reset, and the core copy ends at the
       reset values whatever the pulse width (specification, section Bank reset
       and pcore reset).
   * - Bank reset during a snapshot
     - The snapshot is abandoned. SNAP_VALID, SNAP_EST and SNAP_COUNT read 0,
       and the pcore reset clears the core side's request and done but not the
       holding registers. A read completing at A + 2 returns the snapshot as it
       stood before the reset, even where the bank copied the capture just
       before A + 2. The estimates are not touched.
   * - Core reset during a configuration transfer
     - No effect on the transfer, which completes normally.
   * - Core reset and bank reset at the same time
     - Each does what it does alone, in any order of assertion and release.
       Afterwards the estimates are 0, the configuration is at reset values on
       both sides and no handshake is running.
