Register bank revision 1 in the RTL: STATUS.ERROR (bit 4, write 1 to clear) and the REVISION register at 0x14.

--- a/rtl/mpic_apb_regs.sv
+++ b/rtl/mpic_apb_regs.sv
@@ -38,6 +38,11 @@
 
   localparam int WORD_W = 10;
 
+  // REVISION is kept out of mpic_pkg, which the hardened tile also reads, so the tile's sources stay
+  // those of release 1.2.
+  localparam logic [11:0] ADDR_REVISION = 12'h014;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
+
   logic [WORD_W-1:0] word;
   logic select_id;
   logic select_ctrl;
@@ -46,6 +51,7 @@
   logic select_snap_req;
   logic select_snap_est;
   logic select_snap_count;
+  logic select_revision;
   logic mapped;
   logic snapshot_error;
   logic access_error;
@@ -57,6 +63,8 @@
   logic complete;
   logic write_accept;
   logic [3:0] gain_written;
+  logic error_set;
+  logic error_clear;
 
   logic ctrl_clk;
   logic freeze;
@@ -65,6 +73,7 @@
   logic nominal_clk;
   logic [31:0] nominal;
   logic read_clk;
+  logic error;
 
   // address decode
   assign word = paddr[11:2];
@@ -75,8 +84,9 @@
   assign select_snap_req = word == ADDR_SNAP_REQ[11:2];
   assign select_snap_est = word[WORD_W-1:3] == ADDR_SNAP_EST[11:5];
   assign select_snap_count = word[WORD_W-1:2] == ADDR_SNAP_COUNT[11:4];
+  assign select_revision = word == ADDR_REVISION[11:2];
   assign mapped = select_id | select_ctrl | select_nominal | select_status | select_snap_req
-                | select_snap_est | select_snap_count;
+                | select_snap_est | select_snap_count | select_revision;
 
   // A snapshot cannot start while the core is in reset, so that request is answered with an error.
   assign snapshot_error = select_snap_req & pwrite & pwdata[0] & core_reset_status;
@@ -104,7 +114,7 @@
       read_value = nominal;
     end
     if (select_status) begin
-      read_value = {28'b0, snapshot_valid, snapshot_busy, config_busy, core_reset_status};
+      read_value = {27'b0, error, snapshot_valid, snapshot_busy, config_busy, core_reset_status};
     end
     if (select_snap_est) begin
       read_value = snap_est[32*word[2:0] +: 32];
@@ -112,6 +122,9 @@
     if (select_snap_count) begin
       read_value = count_word[word[1:0]];
     end
+    if (select_revision) begin
+      read_value = REVISION_VALUE;
+    end
   end
 
   // response registers
@@ -130,13 +143,17 @@
     .gated_clk(read_clk)
   );
 
+  // STATUS.ERROR shares the read-data clock, which runs at every edge with psel high and so at
+  // every completing edge. A write to STATUS never errs, so a set and a clear cannot meet.
   always_ff @(posedge read_clk) begin
     if (bank_reset) begin
       prdata <= '0;
       pslverr <= 1'b0;
+      error <= 1'b0;
     end else begin
       prdata <= read_value;
       pslverr <= access_error;
+      error <= error_set | (error & !error_clear);
     end
   end
 
@@ -144,6 +161,8 @@
   assign complete = psel & penable & pready;
   assign write_accept = complete & pwrite & !pslverr;
   assign gain_written = (pwdata[7:4] > GAIN_MAX) ? GAIN_MAX : pwdata[7:4];
+  assign error_set = complete & pslverr;
+  assign error_clear = write_accept & select_status & pwdata[4];
 
   mpic_clock_gate u_ctrl_gate (
     .clk(pclk),
