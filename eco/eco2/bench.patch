--- a/tb/loach_ptm_tb.sv
+++ b/tb/loach_ptm_tb.sv
@@ -2050,10 +2050,9 @@
   endtask
 
   // The clocked bridge reset acts from the third clk_reg edge after rst_reg_n
-  // falls and ends with the fourth edge after it rises. A read of ID held
-  // across the reset shows both edges: it is acknowledged at the first edge
-  // with the pin already low, dropped at the third, and acknowledged again at
-  // the fifth edge after the release.
+  // falls. A read of ID held across the reset is acknowledged at the first
+  // edge with the pin already low and dropped at the third. Its reg_ack has
+  // risen, so the bridge does not take it again after the release.
   task automatic bridge_reset_timing();
     repeat (4) @(posedge clk_reg);
     #1.0;
@@ -2068,6 +2067,8 @@
       #0.5;
       if (reg_ack !== (edge_number < 3))
         bench_error($sformatf("reg_ack %b at clk_reg edge %0d after rst_reg_n fell", reg_ack, edge_number));
+      if (edge_number == 1 && reg_rdata !== ID_VALUE)
+        bench_error($sformatf("ID read across the bridge reset returned %08h", reg_rdata));
     end
     repeat (2) @(posedge clk_reg);
     #1.0;
@@ -2075,10 +2076,9 @@
     for (int edge_number = 1; edge_number <= 5; edge_number++) begin
       @(posedge clk_reg);
       #0.5;
-      if (reg_ack !== (edge_number == 5))
+      if (reg_ack !== 1'b0)
         bench_error($sformatf("reg_ack %b at clk_reg edge %0d after rst_reg_n rose", reg_ack, edge_number));
     end
-    if (reg_rdata !== ID_VALUE) bench_error($sformatf("ID read across the bridge reset returned %08h", reg_rdata));
     reg_req = 1'b0;
     @(posedge clk_reg);
     #0.5;
@@ -2138,6 +2138,211 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // reg_reset_held
+  // --------------------------------------------------------------------------
+
+  // The master raises a request on an idle bridge, which takes it at edge T,
+  // and holds it through a bridge reset whose pin falls at a given offset
+  // from T. An offset of zero puts the fall midway to the next clk_core edge,
+  // before the request reaches the core. The master lowers reg_req after the
+  // edge that lies a given hold from the fifth clk_reg edge after rst_reg_n
+  // rises, where the bridge takes requests again, and not before reg_ack has
+  // risen. With change_fields set it drives a write of 3 to chain 1 SELECT
+  // once reg_ack has risen, and that write must not be performed.
+  task automatic held_request_step(bit change_fields, bit write, real fall_offset, int hold,
+                                   logic [31:0] status_word [2], int delay_value);
+    access_t     request;
+    int          chain;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    real         taken_at;
+    real         fall_at;
+    int          edges;
+    int          ack_edge;
+    int          release_edge;
+    int          lower_edge;
+    int          rises;
+    bit          abandoned;
+    bit          restarted;
+    bit          early;
+    string       kind;
+    string       fields;
+    string       fall_text;
+    string       label;
+
+    chain           = change_fields ? 0 : 1;
+    request.write   = write;
+    request.address = chain_address(chain, write ? DELAY : STATUS);
+    request.data    = write ? 32'(delay_value) : 32'h0;
+    early           = fall_offset > 10.0;
+    edges           = 0;
+    ack_edge        = -1;
+    release_edge    = -1;
+    lower_edge      = -1;
+    abandoned       = 1'b0;
+    restarted       = 1'b0;
+    rdata           = '0;
+    fall_at         = 0.0;
+    kind            = "read";
+    fields          = "kept";
+    if (write) kind = "write";
+    if (change_fields) fields = "changed";
+
+    repeat (4) @(posedge clk_reg);
+    while (core_edge_distance($realtime + 10.0) < 0.1) @(posedge clk_reg);
+    #1.0;
+    rises       = ack_rise_count;
+    taken_at    = $realtime + 9.0;
+    reg_we      = request.write;
+    reg_addr    = request.address;
+    reg_wdata   = write ? request.data : $urandom();
+    reg_req     = 1'b1;
+    access_open = 1'b1;
+    scoreboard.begin_access(request, $realtime + 8.95);
+
+    fork
+      begin
+        while (reg_req === 1'b1) begin
+          @(posedge clk_reg);
+          #0.5;
+          edges++;
+          if (abandoned && !restarted && release_edge >= 0) begin
+            scoreboard.begin_access(request, $realtime);
+            restarted = 1'b1;
+          end
+          if (ack_edge < 0 && reg_ack === 1'b1) begin
+            ack_edge = edges;
+            rdata    = reg_rdata;
+            scoreboard.end_access(rdata, $realtime - 0.5, NO_CORE_RESET);
+            access_count++;
+            if (change_fields) begin
+              reg_we    = 1'b1;
+              reg_addr  = chain_address(1, SELECT);
+              reg_wdata = 32'h3;
+            end
+          end else if (ack_edge < 0 && !abandoned && bridge_reset_edge) begin
+            scoreboard.abandon_access($realtime);
+            abandoned = 1'b1;
+          end
+          if (ack_edge > 0 && release_edge >= 0 && edges >= release_edge + 5 + hold) reg_req = 1'b0;
+          if (edges > 60) begin
+            bench_error($sformatf("no reg_ack for the held %s of %03h", kind, request.address));
+            scoreboard.active = 1'b0;
+            reg_req = 1'b0;
+          end
+        end
+        lower_edge = edges;
+        @(posedge clk_reg);
+        #0.5;
+        edges++;
+        access_open = 1'b0;
+        if (reg_ack !== 1'b0) bench_error("reg_ack did not fall at the clk_reg edge after reg_req fell");
+        access_end = $realtime;
+      end
+      begin
+        if (fall_offset < 0.0) #(9.0 + fall_offset);
+        else begin
+          @(posedge clk_reg);
+          if (fall_offset == 0.0) #((edge_time + core_period_ns - $realtime) / 2.0);
+          else #(fall_offset);
+        end
+        rst_reg_n = 1'b0;
+        fall_at   = $realtime - taken_at;
+        repeat (5) @(posedge clk_reg);
+        #2.0;
+        rst_reg_n    = 1'b1;
+        release_edge = edges;
+      end
+    join
+
+    if (fall_at < 0.0) fall_text = $sformatf("%0.2f ns before", -fall_at);
+    else fall_text = $sformatf("%0.2f ns after", fall_at);
+    label = $sformatf("%s of %03h held, fields %s, rst_reg_n fell %s the take, reg_req fell after edge %0d from the release",
+                      kind, request.address, fields, fall_text, lower_edge - release_edge);
+
+    // Acknowledged once, and before the reset only where the pin fell after T + 1
+    if (early) begin
+      if (abandoned || ack_edge != 4)
+        bench_error($sformatf("reg_ack rose at clk_reg edge %0d after reg_req, expected 4, before the bridge reset (%s)",
+                              ack_edge, label));
+    end else if (!abandoned)
+      bench_error($sformatf("reg_ack rose at clk_reg edge %0d after reg_req, before the bridge reset acted (%s)",
+                            ack_edge, label));
+    else if (ack_edge != release_edge + 8)
+      bench_error($sformatf("reg_ack rose at clk_reg edge %0d after rst_reg_n rose, expected 8 (%s)",
+                            ack_edge - release_edge, label));
+    if (rdata !== (write ? 32'h0 : status_word[chain]))
+      bench_error($sformatf("reg_rdata %08h for the held access, expected %08h (%s)",
+                            rdata, write ? 32'h0 : status_word[chain], label));
+
+    if (change_fields) begin
+      // A repeat taken at the fifth edge would be acknowledged by the eighth
+      while (edges < release_edge + 10) begin
+        @(posedge clk_reg);
+        edges++;
+      end
+      #0.5;
+      if (ack_rise_count - rises != 1)
+        bench_error($sformatf("reg_ack rose %0d times for one request (%s)", ack_rise_count - rises, label));
+      read_register(chain_address(1, SELECT), value);
+      if (value !== 32'h1) begin
+        bench_error($sformatf("chain 1 SELECT %0d, expected 1, after a write that was never issued (%s)", value, label));
+        write_register(chain_address(1, SELECT), 1);
+      end
+    end else begin
+      if (ack_rise_count - rises != 1)
+        bench_error($sformatf("reg_ack rose %0d times for one request (%s)", ack_rise_count - rises, label));
+      rises = ack_rise_count;
+      write_register(chain_address(0, DELAY), delay_value + 1);
+      if (ack_rise_count - rises != 1 || last_access_ns < 30.0)
+        bench_error($sformatf("next write acknowledged by %0d reg_ack rises, the first %0.1f ns after its request (%s)",
+                              ack_rise_count - rises, last_access_ns, label));
+      read_register(chain_address(0, DELAY), value);
+      if (value !== 32'(delay_value + 1))
+        bench_error($sformatf("chain 0 DELAY %0d, expected %0d from the next write (%s)", value, delay_value + 1, label));
+    end
+    if (write) begin
+      read_register(request.address, value);
+      if (value !== 32'(delay_value))
+        bench_error($sformatf("DELAY %0d, expected %0d from the held write (%s)", value, delay_value, label));
+    end
+    if (trace) $display("%s: reg_ack at edge %0d after reg_req, rst_reg_n rose after edge %0d", label, ack_edge, release_edge);
+  endtask
+
+  // Both forms of the held request, with the bridge reset swept from before
+  // the take to after reg_ack. Where reg_ack has risen before the reset, the
+  // hold is swept across the edge at which the bridge takes requests again.
+  task automatic run_reg_reset_held();
+    real         falls_before_ack [$];
+    real         falls_after_ack [$];
+    logic [31:0] status_word [2];
+    int          step;
+
+    idle_traffic();
+    configure_stopped(0, 1, 24, 1'b1);
+    configure_stopped(1, 2, 40, 1'b0);
+    write_register(chain_address(1, SELECT), 1);
+    for (int c = 0; c < 2; c++) read_status(c, status_word[c]);
+
+    falls_before_ack = '{-4.0, 0.0, 5.0, 9.0};
+    falls_after_ack  = '{11.0, 21.0, 35.0};
+    step = 0;
+    foreach (falls_before_ack[f])
+      for (int fields = 0; fields < 2; fields++) begin
+        held_request_step(fields, (f + fields) % 2, falls_before_ack[f], 4, status_word, 1 + (2 * step) % 120);
+        step++;
+      end
+    foreach (falls_after_ack[f])
+      for (int hold = -1; hold <= 3; hold++)
+        for (int fields = 0; fields < 2; fields++) begin
+          held_request_step(fields, (f + hold + 1 + fields) % 2, falls_after_ack[f], hold, status_word,
+                            1 + (2 * step) % 120);
+          step++;
+        end
+    wait_core(20);
+  endtask
+
+  // --------------------------------------------------------------------------
   // registers
   // --------------------------------------------------------------------------
 
@@ -2640,6 +2845,7 @@
       "core_reset":       run_core_reset();
       "core_reset_short": run_core_reset_short();
       "reg_reset":        run_reg_reset();
+      "reg_reset_held":   run_reg_reset_held();
       "registers":        run_registers();
       "gaps":             run_gaps();
       "saturation":       run_saturation();
