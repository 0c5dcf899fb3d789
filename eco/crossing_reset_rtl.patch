Crossings that no reset disturbs: the configuration bus loads only at a launch and the snapshot holding registers only at a capture, so neither the bank reset nor the pcore reset changes a bus that the other side may still be copying.

--- a/rtl/mpic_cfg_cdc.sv
+++ b/rtl/mpic_cfg_cdc.sv
@@ -1,8 +1,10 @@
 // Crossings between the register bank (pclk) and the core (clk_core).
 // The configuration and the snapshot each cross by a four-phase handshake whose data bus is held
-// stable from the request until the acknowledge returns. A third pair carries the core reset state
-// to the bank, where the core holds its flag until the bank has seen it. Every core-side register
-// is reset by presetn alone, except the core reset flag, which the core reset sets.
+// stable from the request until the acknowledge returns. Neither reset loads a bus, so a reset of
+// one side never changes a bus that the other side may still be copying. A third pair carries the
+// core reset state to the bank, where the core holds its flag until the bank has seen it. Every
+// other core-side register is reset by presetn alone, except the core reset flag, which the core
+// reset sets.
 module mpic_cfg_cdc
   import mpic_pkg::*;
 (
@@ -70,8 +72,9 @@
   // A write during a transfer leaves the pending flag set, and its values go out in the next transfer.
   // A bank reset sets the flag, so the reset values are always sent once afterwards. A short presetn
   // pulse can release the core side while the old request is still high, and the core then loads the
-  // abandoned transfer; the resend puts the core copy back in step with the bank.
-  assign config_launch = config_pending & !config_request & !config_acknowledge_sync;
+  // abandoned transfer; the resend puts the core copy back in step with the bank. The bus loads only
+  // at a launch and never in a bank reset, because the core may still be copying it then.
+  assign config_launch = config_pending & !config_request & !config_acknowledge_sync & !bank_reset;
 
   always_ff @(posedge pclk) begin
     if (bank_reset) begin
@@ -95,17 +98,13 @@
 
   mpic_clock_gate u_config_bus_gate (
     .clk(pclk),
-    .enable(config_launch | bank_reset),
+    .enable(config_launch),
     .test_enable(scan_en),
     .gated_clk(config_bus_clk)
   );
 
   always_ff @(posedge config_bus_clk) begin
-    if (bank_reset) begin
-      config_bus <= CONFIG_RESET;
-    end else begin
-      config_bus <= config_value;
-    end
+    config_bus <= config_value;
   end
 
   mpic_sync u_config_acknowledge_sync (
@@ -207,7 +206,8 @@
 
   // snapshot capture in the core
   // The capture waits while the core is in reset, so a request that meets a core reset completes
-  // after it with the estimates of that time.
+  // after it with the estimates of that time. The holding registers load only at a capture and have
+  // no reset, because the bank may still be copying them while the pcore reset is asserted.
   mpic_sync u_snapshot_request_sync (
     .clk(clk_core),
     .rst(pcore_reset),
@@ -229,17 +229,13 @@
 
   mpic_clock_gate u_snapshot_hold_gate (
     .clk(clk_core),
-    .enable(snapshot_capture | pcore_reset),
+    .enable(snapshot_capture),
     .test_enable(scan_en),
     .gated_clk(snapshot_hold_clk)
   );
 
   always_ff @(posedge snapshot_hold_clk) begin
-    if (pcore_reset) begin
-      snapshot_hold <= '0;
-    end else begin
-      snapshot_hold <= {core_count, core_estimate};
-    end
+    snapshot_hold <= {core_count, core_estimate};
   end
 
   // core reset flag
