Register bank revision 1 in the reference model and the top testbench.

--- a/tb/mpic_model_pkg.sv
+++ b/tb/mpic_model_pkg.sv
@@ -20,6 +20,11 @@
   localparam int WORD_SNAP_EST = ADDR_SNAP_EST >> 2;
   localparam int WORD_SNAP_COUNT = ADDR_SNAP_COUNT >> 2;
 
+  // register bank revision 1
+  localparam logic [11:0] ADDR_REVISION = 12'h014;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
+  localparam int WORD_REVISION = ADDR_REVISION >> 2;
+
   function automatic int saturate(int value, int low, int high);
     if (value < low) return low;
     if (value > high) return high;
@@ -152,6 +157,9 @@
     bit flag_sync [2];
     bit status_core_reset;
 
+    // STATUS.ERROR
+    bit status_error;
+
     // core states seen during a snapshot handshake, one per clk_core edge
     bit window_open;
     int window_length;
@@ -197,6 +205,7 @@
       end
       flag_sync = '{1'b0, 1'b0};
       status_core_reset = 1'b0;
+      status_error = 1'b0;
       window_open = 1'b0;
       prdata = '0;
       pslverr = 1'b0;
@@ -223,11 +232,12 @@
     endfunction
 
     function bit [31:0] status_value();
-      return {28'd0, snap_valid, snap_busy(), cfg_busy(), status_core_reset};
+      return {27'd0, status_error, snap_valid, snap_busy(), cfg_busy(), status_core_reset};
     endfunction
 
     function bit word_mapped(int word);
       return word <= WORD_SNAP_REQ
+          || word == WORD_REVISION
           || (word >= WORD_SNAP_EST && word < WORD_SNAP_EST + ESTIMATES / 2)
           || (word >= WORD_SNAP_COUNT && word < WORD_SNAP_COUNT + LANES);
     endfunction
@@ -247,6 +257,8 @@
         value = bank_nominal;
       end else if (word == WORD_STATUS) begin
         value = status_value();
+      end else if (word == WORD_REVISION) begin
+        value = REVISION_VALUE;
       end else if (word >= WORD_SNAP_EST && word < WORD_SNAP_EST + ESTIMATES / 2) begin
         value[15:0] = 16'(snap_estimate[2 * (word - WORD_SNAP_EST)]);
         value[31:16] = 16'(snap_estimate[2 * (word - WORD_SNAP_EST) + 1]);
@@ -567,6 +579,13 @@
           bank_nominal = pwdata;
         end
 
+        // STATUS.ERROR, from the registered error of the completing transfer
+        if (complete && pslverr) begin
+          status_error = 1'b1;
+        end else if (take_write && word == WORD_STATUS && pwdata[4]) begin
+          status_error = 1'b0;
+        end
+
         // snapshot handshake, pclk side
         if (snap_done_sync[1] && snap_req) begin
           snap_estimate = hold_estimate;
--- a/tb/mpic_top_tb.sv
+++ b/tb/mpic_top_tb.sv
@@ -637,9 +637,9 @@
     snapshot("saturation swing");
   endtask
 
-  // unmapped addresses, read-only registers and requests during a core reset
+  // unmapped addresses, read-only registers, REVISION and requests during a core reset
   task automatic test_apb_errors();
-    bit [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h0FC,
+    bit [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h050, 12'h054, 12'h058, 12'h0FC,
                                   12'h100, 12'h404, 12'h820, 12'hFFC};
     bit [31:0] ctrl;
     bit [31:0] nominal;
@@ -660,7 +660,14 @@
     apb_expect(ADDR_CTRL, ctrl);
     apb_expect(ADDR_NOMINAL, nominal);
 
-    // read-only registers ignore writes
+    // REVISION at 0x14, where revision 0 answered with an error
+    apb_expect(ADDR_REVISION, REVISION_VALUE);
+    apb_expect(ADDR_REVISION | 12'h3, REVISION_VALUE);
+    apb_write(ADDR_REVISION, 32'hFFFF_FFFE);
+    apb_write(ADDR_REVISION | 12'h1, 32'h0);
+    apb_expect(ADDR_REVISION, REVISION_VALUE);
+
+    // read-only registers ignore writes, and STATUS.ERROR clears
     apb_write(ADDR_ID, 32'h0);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
     for (int index = 0; index < ESTIMATES / 2; index++) begin
@@ -691,10 +698,10 @@
     core_rst_n = 1'b0;
     wait_status(32'h1, 32'h1);
     apb_write(ADDR_SNAP_REQ, 32'd1, 1'b1);
-    apb_expect(ADDR_STATUS, 32'h9);
+    apb_expect(ADDR_STATUS, 32'h19);
     apb_write(ADDR_SNAP_REQ, 32'd0);
     apb_write(ADDR_SNAP_REQ, 32'd1, 1'b1);
-    apb_expect(ADDR_STATUS, 32'h9);
+    apb_expect(ADDR_STATUS, 32'h19);
     apb_expect(ADDR_SNAP_REQ, 32'd0);
     @(negedge clk_core);
     core_rst_n = 1'b1;
@@ -705,6 +712,170 @@
     check_snapshot("errors final", estimate, count);
   endtask
 
+  // STATUS.ERROR, read and cleared
+  task automatic expect_error_flag(string step, bit expected);
+    bit [31:0] status;
+    bit error;
+    apb_access(1'b0, ADDR_STATUS, 32'd0, status, error);
+    if (status[4] !== expected || error !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h err %b, expected ERROR %b", step, status, error, expected));
+    end
+  endtask
+
+  task automatic clear_error_flag(string step);
+    apb_write(ADDR_STATUS, 32'h10);
+    expect_error_flag(step, 1'b0);
+  endtask
+
+  // Returns at the pclk falling edge before the rising edge at which STATUS.CORE_RESET changes,
+  // as the model predicts it, so that a transfer set up there has that edge as its setup edge.
+  task automatic wait_core_reset_change(string step);
+    for (int cycle = 0; cycle < 200; cycle++) begin
+      @(negedge pclk);
+      if (model.flag_sync[1] != model.status_core_reset) return;
+    end
+    fail($sformatf("%s: STATUS.CORE_RESET did not change", step));
+  endtask
+
+  // the error flag, set, held and cleared, and around bank resets
+  task automatic test_status_error();
+    bit [31:0] read_data;
+    bit error;
+    int release_edge;
+    int estimate [ESTIMATES];
+    int count [ESTIMATES];
+    set_lanes(100, DATA_MULTIPATH);
+    configure(ctrl_word(1'b0, 6, 9), NOMINAL_RESET);
+    wait_core(100);
+    expect_error_flag("error after power-up", 1'b0);
+
+    // set by an unmapped read
+    apb_expect(12'h018, 32'd0, 1'b1);
+    expect_error_flag("error after an unmapped read", 1'b1);
+    clear_error_flag("error cleared after an unmapped read");
+
+    // set by an unmapped write, which writes nothing
+    apb_write(12'h7FC, 32'hFFFF_FFFF, 1'b1);
+    expect_error_flag("error after an unmapped write", 1'b1);
+    clear_error_flag("error cleared after an unmapped write");
+
+    // set by a snapshot request while the core is in reset
+    @(negedge clk_core);
+    core_rst_n = 1'b0;
+    wait_status(32'h1, 32'h1);
+    expect_error_flag("error in a core reset", 1'b0);
+    apb_write(ADDR_SNAP_REQ, 32'd1, 1'b1);
+    expect_error_flag("error after a refused snapshot request", 1'b1);
+    @(negedge clk_core);
+    core_rst_n = 1'b1;
+    wait_status(32'h1, 32'h0);
+
+    // held over later transfers, and over writes to STATUS with bit 4 clear
+    apb_write(ADDR_CTRL, ctrl_word(1'b0, 7, 9));
+    apb_expect(ADDR_CTRL, ctrl_word(1'b0, 7, 9));
+    apb_expect(ADDR_ID, ID_VALUE);
+    apb_expect(ADDR_REVISION, REVISION_VALUE);
+    apb_write(ADDR_REVISION, 32'h10);
+    snapshot("error held");
+    expect_error_flag("error held over good transfers", 1'b1);
+    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
+    apb_write(ADDR_STATUS, 32'h0);
+    expect_error_flag("error held over writes of STATUS with bit 4 clear", 1'b1);
+    apb_access(1'b0, ADDR_STATUS, 32'hFFFF_FFFF, read_data, error);
+    expect_error_flag("error held over a read of STATUS with pwdata all ones", 1'b1);
+    expect_masked(ADDR_STATUS, 32'hFFFF_FFE0, 32'h0);
+
+    // write 1 to clear, which raises no error of its own
+    apb_write(ADDR_STATUS, 32'h10);
+    expect_error_flag("error after a write of 1", 1'b0);
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_error_flag("error after a write of 1 while clear", 1'b0);
+
+    // the transfer right after an erroring one already reads ERROR = 1
+    apb_access(1'b0, 12'h820, 32'd0, read_data, error);
+    if (error !== 1'b1) fail("back to back: the unmapped read gave no error");
+    apb_access(1'b0, ADDR_STATUS, 32'd0, read_data, error, 1'b1);
+    if (read_data[4] !== 1'b1 || error !== 1'b0) begin
+      fail($sformatf("back to back: STATUS %h err %b right after an error", read_data, error));
+    end
+    apb_access(1'b1, ADDR_STATUS, 32'h10, read_data, error, 1'b1);
+    apb_access(1'b0, ADDR_STATUS, 32'd0, read_data, error, 1'b1);
+    if (read_data[4] !== 1'b0) fail($sformatf("back to back: STATUS %h right after the clear", read_data));
+    apb_access(1'b1, 12'h0F0, 32'h10, read_data, error, 1'b1);
+    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFEF, read_data, error, 1'b1);
+    apb_access(1'b0, ADDR_STATUS, 32'd0, read_data, error, 1'b1);
+    if (read_data[4] !== 1'b1) fail($sformatf("back to back: STATUS %h after an error and bit 4 clear", read_data));
+
+    // CORE_RESET changing at the setup edge of a SNAP_REQ write. The response and ERROR follow
+    // the pslverr loaded at that edge, while pslverr reloaded at the completing edge shows the
+    // new state, which proves that the two edges saw different errors.
+    clear_error_flag("error cleared before core reset changes in a transfer");
+    @(negedge clk_core);
+    core_rst_n = 1'b0;
+    wait_core_reset_change("core reset rising in a transfer");
+    apb_access(1'b1, ADDR_SNAP_REQ, 32'd1, read_data, error, 1'b1);
+    if (error !== 1'b0 || pslverr !== 1'b1) begin
+      fail($sformatf("core reset rising in a transfer: err %b, then %b at completion, expected 0 then 1",
+          error, pslverr));
+    end
+    expect_error_flag("error after a request accepted as the core reset rose", 1'b0);
+
+    // The flag is cleared anyway, so that a wrong set above cannot hide a missing set below.
+    apb_write(ADDR_STATUS, 32'h10);
+    wait_core(20);
+    @(negedge clk_core);
+    core_rst_n = 1'b1;
+    wait_core_reset_change("core reset falling in a transfer");
+    apb_access(1'b1, ADDR_SNAP_REQ, 32'd1, read_data, error, 1'b1);
+    if (error !== 1'b1 || pslverr !== 1'b0) begin
+      fail($sformatf("core reset falling in a transfer: err %b, then %b at completion, expected 1 then 0",
+          error, pslverr));
+    end
+    expect_error_flag("error after a request refused as the core reset fell", 1'b1);
+    check_snapshot("request accepted as the core reset rose", estimate, count);
+
+    // a bank reset in mid-traffic clears it
+    apb_write(ADDR_NOMINAL, nominal_word(-90, -30, 30, 90));
+    level_value = '{-90, -30, 30, 90};
+    @(negedge pclk);
+    presetn = 1'b0;
+    wait_pclk(2);
+    level_value = '{-96, -32, 32, 96};
+    presetn = 1'b1;
+    wait_pclk(4);
+    expect_error_flag("error after a bank reset", 1'b0);
+    wait_status(32'h2, 32'h0);
+
+    // accesses waiting through the first cycle after a bank reset complete at P4, with ERROR
+    // set beforehand so that the reset has something to clear
+    apb_expect(12'h414, 32'd0, 1'b1);
+    @(negedge pclk);
+    presetn = 1'b0;
+    wait_pclk(2);
+    presetn = 1'b1;
+    release_edge = model.pclk_edges;
+    apb_access(1'b0, 12'h05C, 32'd0, read_data, error, 1'b1);
+    if (model.pclk_edges != release_edge + 4 || error !== 1'b1) begin
+      fail($sformatf("first cycle after a bank reset: unmapped read ended %0d edges after the release, err %b",
+          model.pclk_edges - release_edge, error));
+    end
+    expect_error_flag("error after an unmapped read through a bank reset", 1'b1);
+    @(negedge pclk);
+    presetn = 1'b0;
+    wait_pclk(3);
+    presetn = 1'b1;
+    release_edge = model.pclk_edges;
+    apb_access(1'b1, ADDR_STATUS, 32'h10, read_data, error, 1'b1);
+    if (model.pclk_edges != release_edge + 4 || error !== 1'b0) begin
+      fail($sformatf("first cycle after a bank reset: STATUS write ended %0d edges after the release, err %b",
+          model.pclk_edges - release_edge, error));
+    end
+    expect_error_flag("error after a clear through a bank reset", 1'b0);
+    wait_status(32'h2, 32'h0);
+    wait_core(100);
+    snapshot("error end");
+  endtask
+
   // core reset alone, with its configuration kept (R1 and the cleared-estimate slicing)
   task automatic test_core_reset();
     int estimate [ESTIMATES];
@@ -985,6 +1156,7 @@
       "snapshot": test_snapshot();
       "saturation": test_saturation();
       "apb_errors": test_apb_errors();
+      "status_error": test_status_error();
       "core_reset": test_core_reset();
       "snap_reset": test_snap_reset();
       "apb_reset": test_apb_reset();
