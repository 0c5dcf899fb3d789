Reference model and top testbench for crossings that no reset disturbs, with short presetn pulses at the phases where a reset meets the other side's copy.

--- a/tb/mpic_model_pkg.sv
+++ b/tb/mpic_model_pkg.sv
@@ -166,6 +166,17 @@
     int window_estimate [WINDOW_MAX][ESTIMATES];
     int window_count [WINDOW_MAX][ESTIMATES];
 
+    // crossing bus loads and copies
+    real core_edge_time;
+    real core_period;
+    real config_bus_loaded;
+    real config_bus_copied;
+    real hold_loaded;
+    real hold_copied;
+    bit bank_reset_last;
+    real bank_reset_start;
+    string crossing_faults [$];
+
     function new();
       core_edges = 0;
       pclk_edges = 0;
@@ -173,6 +184,20 @@
       reset_config_copy();
       reset_bank();
       pready = 1'b0;
+
+      // The bus has no reset and the core copies it only after a launch, so any starting value
+      // will do.
+      cfg_bus_freeze = FREEZE_RESET;
+      cfg_bus_gain = int'(GAIN_RESET);
+      cfg_bus_leak = int'(LEAK_RESET);
+      cfg_bus_nominal = NOMINAL_RESET;
+
+      // no load or copy yet
+      config_bus_loaded = -1.0e9;
+      config_bus_copied = -1.0e9;
+      hold_loaded = -1.0e9;
+      hold_copied = -1.0e9;
+      bank_reset_start = -1.0e9;
     endfunction
 
     function void reset_config_copy();
@@ -191,10 +216,6 @@
       bank_nominal = NOMINAL_RESET;
       pending = 1'b1;
       cfg_req = 1'b0;
-      cfg_bus_freeze = FREEZE_RESET;
-      cfg_bus_gain = int'(GAIN_RESET);
-      cfg_bus_leak = int'(LEAK_RESET);
-      cfg_bus_nominal = NOMINAL_RESET;
       cfg_ack_sync = '{1'b0, 1'b0};
       snap_req = 1'b0;
       snap_done_sync = '{1'b0, 1'b0};
@@ -277,6 +298,16 @@
       return write && word == WORD_SNAP_REQ && data[0] && status_core_reset;
     endfunction
 
+    // The crossings' buses are timed for one clk_core period and their hold is not timed, so a copy
+    // closer than that to a load of its bus, before or after it, could take a bus in change.
+    function void check_crossing(string bus, real loaded, real copied);
+      if (copied - loaded < core_period && loaded - copied < core_period) begin
+        crossing_faults.push_back($sformatf(
+            "%s bus loaded at %0.4f ns and copied at %0.4f ns, within one clk_core period (%0.4f ns)",
+            bus, loaded, copied, core_period));
+      end
+    endfunction
+
     // one rising edge of clk_core
     function void core_edge(bit core_rst_n, bit presetn);
       bit lane_reset;
@@ -284,6 +315,8 @@
       bit pcore_reset;
 
       core_edges++;
+      if (core_edges > 1) core_period = $realtime - core_edge_time;
+      core_edge_time = $realtime;
       lane_reset = !core_stage_b;
       cdc_reset = !core_stage_b;
       pcore_reset = !pcore_sync[1];
@@ -302,10 +335,6 @@
       if (pcore_reset) begin
         snap_req_sync = '{1'b0, 1'b0};
         snap_done = 1'b0;
-        for (int index = 0; index < ESTIMATES; index++) begin
-          hold_estimate[index] = 0;
-          hold_count[index] = 0;
-        end
       end else begin
         if (snap_req_sync[1] && !snap_done && cdc_reset) begin
           capture_waited = 1'b1;
@@ -317,6 +346,8 @@
               hold_count[LEVELS * lane + level] = last_count[lane][level];
             end
           end
+          hold_loaded = $realtime;
+          check_crossing("snapshot", hold_loaded, hold_copied);
           snap_done = 1'b1;
         end else if (!snap_req_sync[1]) begin
           snap_done = 1'b0;
@@ -359,6 +390,8 @@
           for (int level = 0; level < LEVELS; level++) begin
             cfg_nominal[level] = signed8(cfg_bus_nominal[8*level +: 8]);
           end
+          config_bus_copied = $realtime;
+          check_crossing("configuration", config_bus_loaded, config_bus_copied);
           cfg_ack = 1'b1;
         end else if (!cfg_req_sync[1]) begin
           cfg_ack = 1'b0;
@@ -542,6 +575,8 @@
       pclk_edges++;
       bank_reset = !bank_sync[1];
       word = int'(paddr[11:2]);
+      if (bank_reset && !bank_reset_last) bank_reset_start = $realtime;
+      bank_reset_last = bank_reset;
 
       if (bank_reset) begin
         reset_bank();
@@ -560,6 +595,8 @@
           cfg_bus_gain = bank_gain;
           cfg_bus_leak = bank_leak;
           cfg_bus_nominal = bank_nominal;
+          config_bus_loaded = $realtime;
+          check_crossing("configuration", config_bus_loaded, config_bus_copied);
           cfg_req = 1'b1;
           pending = 1'b0;
         end else if (cfg_req && cfg_ack_sync[1]) begin
@@ -590,6 +627,8 @@
         if (snap_done_sync[1] && snap_req) begin
           snap_estimate = hold_estimate;
           snap_count = hold_count;
+          hold_copied = $realtime;
+          check_crossing("snapshot", hold_loaded, hold_copied);
           snap_valid = 1'b1;
           snap_req = 1'b0;
           window_open = 1'b0;
--- a/tb/mpic_top_tb.sv
+++ b/tb/mpic_top_tb.sv
@@ -156,14 +156,23 @@
   int first_valid_cycle = -1;
   int last_valid_cycle = -1;
 
-  // model clocks
+  // model clocks and crossing faults
+  real core_rise_time;
+
+  function automatic void report_crossing_faults();
+    while (model.crossing_faults.size() > 0) fail(model.crossing_faults.pop_front());
+  endfunction
+
   always @(posedge clk_core) begin
     core_cycle++;
+    core_rise_time = $realtime;
     model.core_edge(core_rst_n, presetn);
+    report_crossing_faults();
   end
 
   always @(posedge pclk) begin
     model.pclk_edge(presetn, psel, penable, pwrite, paddr, pwdata);
+    report_crossing_faults();
   end
 
   // drift of each level, like slowly moving multipath echoes
@@ -1087,6 +1096,152 @@
     apb_expect(ADDR_NOMINAL, NOMINAL_RESET);
     expect_masked(ADDR_STATUS, 32'hD, 32'h0);
     wait_core(60);
+    test_crossing_reset();
+  endtask
+
+  // align W + 1 to clk_core
+  task automatic wait_write_phase(real lead);
+    real period;
+    real miss;
+    period = 2.0 * core_half_ns;
+    for (int cycle = 0; cycle < 100; cycle++) begin
+      @(negedge pclk);
+      miss = ($realtime + 5.0 * PCLK_HALF_NS - core_rise_time) / period - lead;
+      miss -= $floor(miss + 0.5);
+      if (miss > -0.05 && miss < 0.05) return;
+    end
+    fail($sformatf("no pclk edge put W + 1 at %0.2f of a clk_core period", lead));
+  endtask
+
+  // A CTRL write completes at W and presetn falls at W + 1 + offset, so the bank reset begins at
+  // W + 4 while the core, out of its pcore reset with req still high, copies the abandoned transfer
+  // near that edge. The copy edge sits on the clk_core grid, so the write waits for the pclk edge
+  // that puts W + 1 at the wanted phase of that grid, and presetn rises half a period before the
+  // edge E whose fourth successor is the copy (E + 1 ends the pcore reset, E + 2 and E + 3 pass req
+  // through the synchronizer). Steps 0 to 20 aim the copy from 0.3 periods before W + 4 to 2.2 after.
+  task automatic config_reset_pulse(int step, output bit copied, output real phase);
+    real period;
+    real offset;
+    real target;
+    real width;
+    real copied_before_release;
+    bit [31:0] read_data;
+    bit error;
+    period = 2.0 * core_half_ns;
+    offset = 0.9 + (step - 10) * period / 20.0;
+    target = -0.3 + 0.125 * step;
+
+    // A core reset first clears the estimates on both sides, so that a mismatch in one step does
+    // not carry into the next.
+    @(negedge clk_core);
+    core_rst_n = 1'b0;
+    wait_status(32'h1, 32'h1);
+    core_rst_n = 1'b1;
+    wait_status(32'h1, 32'h0);
+
+    width = 6.0 * PCLK_HALF_NS + (target - 4.5) * period - offset;
+    wait_write_phase(-target - 6.0 * PCLK_HALF_NS / period);
+    apb_access(1'b1, ADDR_CTRL, ctrl_word(1'b0, 2, 3), read_data, error, 1'b1);
+    if (error !== 1'b0) fail($sformatf("config reset %0d: CTRL write returned an error", step));
+    @(posedge pclk);
+    fork
+      begin
+        #(offset) presetn = 1'b0;
+        #(width) presetn = 1'b1;
+        copied_before_release = model.config_bus_copied;
+      end
+      wait_pclk(5);
+    join
+    copied = model.config_bus_copied != copied_before_release;
+    phase = (model.config_bus_copied - model.bank_reset_start) / model.core_period;
+    wait_status(32'h2, 32'h0);
+    apb_expect(ADDR_CTRL, ctrl_word(FREEZE_RESET, GAIN_RESET, LEAK_RESET));
+    if (copied) begin
+      $display("config reset %0d: presetn low at W + 1 + %0.3f ns for %0.3f ns, core copy %0.2f periods from A + 2",
+          step, offset, width, phase);
+      if (phase - target > 0.1 || target - phase > 0.1) begin
+        fail($sformatf("config reset %0d: core copy %0.2f periods from A + 2, aimed at %0.2f", step, phase, target));
+      end
+    end else begin
+      $display("config reset %0d: presetn low at W + 1 + %0.3f ns for %0.3f ns, no core copy after the release",
+          step, offset, width);
+    end
+  endtask
+
+  // A SNAP_REQ completes at W with the estimates held and presetn falls at W + 2 + offset, so
+  // A = W + 3. The pcore reset begins before the bank copies the holding registers at W + 3, and a
+  // SNAP_EST read set up after W + 3 completes at A + 2, returning the word copied then.
+  task automatic snapshot_reset_pulse(real offset, int cycles);
+    bit [31:0] previous;
+    bit [31:0] read_data;
+    bit [31:0] status;
+    bit error;
+    apb_write(ADDR_CTRL, ctrl_word(1'b1, GAIN_RESET, LEAK_RESET));
+    wait_status(32'h2, 32'h0);
+    apb_write(ADDR_SNAP_REQ, 32'd1);
+    wait_status(32'h4, 32'h0);
+    apb_read(ADDR_SNAP_EST, previous);
+    if (previous == 32'd0) fail("snapshot reset: lane 0 estimates are zero, so a cleared copy would pass");
+    apb_write(ADDR_SNAP_REQ, 32'd1);
+    fork
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #(offset) presetn = 1'b0;
+        #(2.0 * PCLK_HALF_NS * cycles) presetn = 1'b1;
+      end
+      begin
+        wait_pclk(3);
+        apb_access(1'b0, ADDR_SNAP_EST, 32'd0, read_data, error, 1'b1);
+        if (pready !== 1'b0) fail("snapshot reset: the SNAP_EST read did not complete at A + 2");
+      end
+    join
+    $display("snapshot reset: presetn low at W + 2 + %0.3f ns for %0d cycles, SNAP_EST read at A + 2 gave %h",
+        offset, cycles, read_data);
+    if (read_data !== previous || error !== 1'b0) begin
+      fail($sformatf("snapshot reset at W + 2 + %0.3f ns for %0d cycles: SNAP_EST %h err %b at A + 2, expected %h",
+          offset, cycles, read_data, error, previous));
+    end
+
+    // state after the bank reset
+    apb_read(ADDR_STATUS, status);
+    if (status[3] !== model.snap_valid) begin
+      fail($sformatf("snapshot reset: SNAP_VALID %b after the reset, model %b", status[3], model.snap_valid));
+    end
+    for (int index = 0; index < ESTIMATES / 2; index++) begin
+      apb_expect(ADDR_SNAP_EST + 12'(4 * index), model.register_value(ADDR_SNAP_EST + 12'(4 * index)));
+    end
+  endtask
+
+  // short presetn pulses against both crossings
+  task automatic test_crossing_reset();
+    real offsets [4] = '{0.209, 0.8, 1.4, 2.0};
+    int copied_before = 0;
+    int copied_after = 0;
+    int not_copied = 0;
+    set_lanes(100, DATA_MULTIPATH);
+    configure(ctrl_word(FREEZE_RESET, GAIN_RESET, LEAK_RESET), NOMINAL_RESET);
+
+    // configuration sweep
+    for (int step = 0; step <= 20; step++) begin
+      bit copied;
+      real phase;
+      config_reset_pulse(step, copied, phase);
+      if (!copied) not_copied++;
+      else if (phase < 0.0) copied_before++;
+      else copied_after++;
+    end
+    $display("config reset sweep: %0d copies before A + 2, %0d after, %0d without",
+        copied_before, copied_after, not_copied);
+    if (copied_before == 0 || copied_after == 0) fail("config reset sweep: core copies not on both sides of A + 2");
+
+    // snapshot reads at A + 2
+    foreach (offsets[index]) begin
+      snapshot_reset_pulse(offsets[index], 2);
+      snapshot_reset_pulse(offsets[index], 3);
+    end
+    wait_core(50);
+    snapshot("crossing reset end");
   endtask
 
   // random mix of everything
