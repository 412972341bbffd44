--- a/tb/loach_ptm_tb.sv
+++ b/tb/loach_ptm_tb.sv
@@ -435,15 +435,28 @@
   // Edge events, because Verilator runs a level-sensitive block on any change
   always @(negedge rst_reg_n) bridge_reset_seen = 1'b1;
 
+  // reg_ack rises
+  int  ack_rise_count;
+  real ack_rise_time;
+
+  always @(posedge reg_ack) begin
+    ack_rise_count++;
+    ack_rise_time = $realtime;
+  end
+
   always @(posedge rst_core_n or negedge rst_core_n) begin
     core_reset_change = $realtime;
     core_reset_level  = !rst_core_n;
   end
 
   // Core reset edges seen from the pins. The core finishes no access after
-  // the second clk_core edge that follows the fall of rst_core_n, and an
-  // access held through the reset takes effect at the sixth edge after the
-  // rise. reg_ack follows the core's acknowledge by three clk_reg edges.
+  // the second clk_core edge that follows the fall of rst_core_n, except a
+  // high half whose SRAM write falls on the third. No clk_reg edge lies
+  // between those two, as they are the fourth and fifth clk_core edges after
+  // the clk_reg edge that took the request, so the second still serves as
+  // the limit. An access held through the reset takes effect at the sixth
+  // edge after the rise. reg_ack follows the core's acknowledge by three
+  // clk_reg edges.
   always @(negedge rst_core_n) begin
     core_fall_time        = $realtime;
     core_edges_after_fall = 0;
@@ -1546,64 +1559,237 @@
       $display("short reset after edge %0d: %0d low edges, read %08h, reg_ack %0d edges", fall_edge, low_edges, value, reg_edges);
   endtask
 
-  // A high half lands at edge 4 after the taking edge and writes the SRAM at
-  // edge 5. A reset at edge 6 (N = 3) comes after it is done. A reset at edge
-  // 5 (N = 2) cuts it short after the SRAM write, so the entry is written and
-  // the repeat after the release is refused with the sticky error. A reset at
-  // edge 4 (N = 1) leaves the entry alone, and the repeat is refused.
-  task automatic short_reset_high_half(int fall_edge);
+  // Reads both lanes of an entry in the shadow bank
+  task automatic check_shadow_entry(int entry, logic [63:0] expected, string label);
     logic [31:0] value;
-    logic [31:0] unused;
-    bit          done;
-    int          entry;
-    bit          written;
+    bit          bank;
+    bank = shadow_bank(0);
+    for (int lane = 0; lane < 2; lane++)
+      for (int half = 0; half < 2; half++) begin
+        read_register(table_address(0, lane, entry, half), value);
+        if (value !== (half ? expected[63:32] : expected[31:0]))
+          bench_error($sformatf("entry %0d lane %0d half %0d of bank %s reads %08h, expected %08h (%s)",
+                                entry, lane, half, bank ? "B" : "A", value,
+                                half ? expected[63:32] : expected[31:0], label));
+      end
+  endtask
 
-    entry   = 230 + fall_edge;
-    written = fall_edge >= 2;
-    write_register(table_address(0, 0, entry, 0), 32'h1357_0000 + fall_edge);
-    write_register(table_address(0, 1, entry, 1), 32'h2468_0000 + fall_edge);
-    write_register(table_address(0, 1, entry, 0), 32'h5A5A_0000 + fall_edge);
+  function automatic real core_edge_distance(real at);
+    real offset;
+    offset = at - edge_time;
+    offset = offset - core_period_ns * $floor(offset / core_period_ns);
+    return (offset < core_period_ns - offset) ? offset : core_period_ns - offset;
+  endfunction
+
+  // An access in flight at a core reset whose pin falls just after clk_core
+  // edge N, counted from the clk_reg edge that takes the request. Edge 0 is
+  // the taking edge itself, and the pin then falls midway to the next core
+  // edge. reg_ack must rise once, at the third clk_reg edge after the taking
+  // edge for an access done before the reset, else at the third after the
+  // sixth clk_core edge after the rise.
+  task automatic short_reset_access(bit write, logic [11:0] address, logic [31:0] data, int fall_edge,
+                                    bit done_early, string label, output logic [31:0] rdata);
+    bit             done;
+    int unsigned    taken_edge;
+    real            taken_at;
+    real            effect_at;
+    real            ack_rise;
+    int             ack_rises;
+    bit             ack_high;
+    int             low_edges;
+    int             reg_edges;
+    string          reference;
+    reset_outcome_t outcome;
+    reset_outcome_t expected;
+
+    // The request is taken two clk_reg edges from here. A clk_core edge at
+    // the same time as the taking edge would leave the edge count to the
+    // order in which the simulator runs the two, so such an edge is avoided.
     repeat (3) @(posedge clk_reg);
+    while (core_edge_distance($realtime + 20.0) < 0.1) @(posedge clk_reg);
+    ack_rises = 0;
+    ack_rise  = 0.0;
+    ack_high  = 1'b0;
     fork
-      reg_access(1'b1, table_address(0, 0, entry, 1), 32'hC3C3_0000 + fall_edge, unused, done);
+      reg_access(write, address, data, rdata, done);
       begin
         wait (reg_req === 1'b1);
         @(posedge clk_reg);
-        repeat (fall_edge) @(posedge clk_core);
-        #0.3;
+        taken_at   = $realtime;
+        taken_edge = edge_count;
+        if (fall_edge == 0) #((edge_time + core_period_ns - $realtime) / 2.0);
+        else begin
+          repeat (fall_edge) @(posedge clk_core);
+          #0.3;
+        end
+        if (edge_count - taken_edge != fall_edge)
+          bench_error($sformatf("rst_core_n fell after clk_core edge %0d, expected edge %0d",
+                                edge_count - taken_edge, fall_edge));
         rst_core_n = 1'b0;
-        repeat (8) @(posedge clk_core);
+        low_edges  = 0;
+        while (1) begin
+          @(posedge clk_core);
+          low_edges++;
+          if (low_edges >= 8 && release_aligned($realtime, taken_at)) break;
+        end
+        effect_at = $realtime + 6.0 * core_period_ns;
         #0.2;
         rst_core_n = 1'b1;
       end
+      begin
+        wait (reg_req === 1'b1);
+        while (reg_req === 1'b1) begin
+          @(reg_ack or reg_req);
+          if (reg_ack === 1'b1 && !ack_high) begin
+            if (ack_rises == 0) ack_rise = $realtime;
+            ack_rises++;
+          end
+          ack_high = reg_ack === 1'b1;
+        end
+      end
     join
-    if (access_outcome != (fall_edge >= 3 ? PERFORMED_BEFORE_RESET : PERFORMED_AFTER_RESET))
-      bench_error($sformatf("high half with the core reset after edge %0d: outcome %s", fall_edge, access_outcome.name()));
+    outcome = access_outcome;
+    wait_core(4);
 
-    // The model does not fix the landing edge this closely, so it leaves
-    // the entry unknown after a reset at the SRAM edge or just before it
-    if (written) table_word[0][1][entry] = {32'hC3C3_0000 + fall_edge, 32'h5A5A_0000 + fall_edge};
-    else table_word[0][1][entry] = {32'h2468_0000 + fall_edge, 32'h1357_0000 + fall_edge};
-    table_known[0][1][entry] = 1'b1;
-    read_status(0, value);
-    if (value[2] !== (fall_edge <= 2))
-      bench_error($sformatf("high half with the core reset after edge %0d left STATUS %08h", fall_edge, value));
-    for (int lane = 0; lane < 2; lane++) begin
-      read_register(table_address(0, lane, entry, 1), value);
-      if (value !== (written ? 32'hC3C3_0000 + fall_edge : 32'h2468_0000 + fall_edge))
-        bench_error($sformatf("entry %0d lane %0d high half reads %08h after a core reset after edge %0d",
-                              entry, lane, value, fall_edge));
+    expected = done_early ? PERFORMED_BEFORE_RESET : PERFORMED_AFTER_RESET;
+    if (outcome != expected)
+      bench_error($sformatf("outcome %s, expected %s (%s)", outcome.name(), expected.name(), label));
+    if (ack_rises != 1)
+      bench_error($sformatf("reg_ack rose %0d times (%s)", ack_rises, label));
+    if (done_early) begin
+      reg_edges = int'($floor((ack_rise - taken_at) / 10.0 + 0.5));
+      reference = "the edge that took the request";
+    end else begin
+      reg_edges = int'($ceil((ack_rise - effect_at) / 10.0 - 0.01));
+      reference = "the sixth clk_core edge after the rise";
     end
+    if (reg_edges != 3)
+      bench_error($sformatf("reg_ack rose at clk_reg edge %0d after %s, expected 3 (%s)", reg_edges, reference, label));
+    if (trace)
+      $display("%s: %s, %0d low edges, reg_ack at clk_reg edge %0d after %s", label, outcome.name(),
+               low_edges, reg_edges, reference);
+  endtask
+
+  // A high half lands at edge 4 after the taking edge and writes the SRAM at
+  // edge 5, and the core registers reset at edge N + 3. Up to N = 1 the
+  // reset comes first, and the write held through it is refused because the
+  // reset clears the staged flag. From N = 2 on the write is done before the
+  // reset, N = 2 being the case where its SRAM write falls on the reset edge.
+  // It lands in the bank that was the shadow, so with bank B active it lands
+  // in bank A, which the reset makes active.
+  task automatic short_reset_high_half(bit start_bank, int fall_edge, int kept [$]);
+    logic [31:0] value;
+    logic [63:0] original [2];
+    logic [63:0] expected [2];
+    logic [63:0] fresh;
+    bit          bank;
+    bit          written;
+    bit          landing;
+    int          entry;
+    string       label;
+
+    entry   = 16 + 8 * start_bank + fall_edge;
+    written = fall_edge >= 2;
+    landing = !start_bank;
+    fresh   = {high_half(STYLE_MARKED, 0, 2, 0, entry), low_half(STYLE_MARKED, 0, 2, 0, entry)};
+    label   = $sformatf("high half, bank %s active, core reset after edge %0d", start_bank ? "B" : "A", fall_edge);
+
+    // Old entry in both banks, then the starting bank active
+    for (int round = 0; round < 2; round++) begin
+      bank           = shadow_bank(0);
+      original[bank] = {high_half(STYLE_MARKED, 0, bank, 0, entry), low_half(STYLE_MARKED, 0, bank, 0, entry)};
+      write_register(table_address(0, $urandom_range(1), entry, 0), original[bank][31:0]);
+      write_register(table_address(0, $urandom_range(1), entry, 1), original[bank][63:32]);
+      write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    end
+    if (scoreboard.state().bank[0] != start_bank)
+      write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+
+    write_register(table_address(0, $urandom_range(1), entry, 0), fresh[31:0]);
+    short_reset_access(1'b1, table_address(0, $urandom_range(1), entry, 1), fresh[63:32], fall_edge,
+                       written, label, value);
+
+    // The model leaves the entry unknown when the write may have landed
+    // close to the reset, so the bench gives both banks
+    expected[start_bank] = original[start_bank];
+    expected[landing]    = written ? fresh : original[landing];
+    for (int b = 0; b < 2; b++) begin
+      table_word[0][b][entry]  = expected[b];
+      table_known[0][b][entry] = 1'b1;
+    end
+
+    // Cleared registers, with the sticky error only for the refused repeat
+    read_status(0, value);
+    if (value !== (written ? 32'h0 : 32'h4))
+      bench_error($sformatf("STATUS %08h, expected %08h (%s)", value, written ? 32'h0 : 32'h4, label));
+
+    // Bank B is the shadow after the reset
+    check_shadow_entry(entry, expected[1], label);
+    foreach (kept[g]) check_shadow_entry(kept[g], table_word[0][1][kept[g]], label);
+
+    // Bank A is active, and traffic through the entry checks its copy
+    segments[0]      = kept;
+    segments[0].push_back(entry);
+    valid_percent[0] = 100;
+    set_enable(0, 1'b1);
+    wait_core(40);
+    valid_percent[0] = 0;
+    set_enable(0, 1'b0);
+    wait_stopped(0);
+
+    // A commit to bank B makes bank A the shadow
+    write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    check_shadow_entry(entry, expected[0], label);
+    foreach (kept[g]) check_shadow_entry(kept[g], table_word[0][0][kept[g]], label);
     write_register(chain_address(0, STATUS), 32'h4);
   endtask
 
-  // The same accesses at resets of the shortest length allowed, then a read
-  // and a high half swept across the edges at which the core finishes them
+  // A table read lands at edge 4, reads the SRAM at edge 5 and takes its
+  // word at edge 6, so it is done before the reset only from N = 4 on. With
+  // bank B active the word read before the reset comes from bank A, and the
+  // word read after it from bank B.
+  task automatic short_reset_table_read(int fall_edge, int kept [$]);
+    logic [31:0] value;
+    logic [63:0] word;
+    bit          done_early;
+    bit          half;
+    int          entry;
+    string       label;
+
+    entry      = kept[fall_edge % kept.size()];
+    half       = fall_edge % 2;
+    done_early = fall_edge >= 4;
+    word       = table_word[0][done_early ? 0 : 1][entry];
+    label      = $sformatf("table read, bank B active, core reset after edge %0d", fall_edge);
+
+    if (scoreboard.state().bank[0] != 1'b1)
+      write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    short_reset_access(1'b0, table_address(0, $urandom_range(1), entry, half), 32'h0, fall_edge,
+                       done_early, label, value);
+    if (value !== (half ? word[63:32] : word[31:0]))
+      bench_error($sformatf("entry %0d half %0d reads %08h, expected %08h (%s)", entry, half, value,
+                            half ? word[63:32] : word[31:0], label));
+    read_status(0, value);
+    if (value !== 32'h0)
+      bench_error($sformatf("STATUS %08h, expected zero (%s)", value, label));
+  endtask
+
+  // The same accesses at resets of the shortest length allowed, then a read,
+  // a high half and a table read swept across the edges at which the core
+  // finishes them. The high half is swept with either bank active, and two
+  // entries that no sweep writes are read back from both banks after every
+  // reset.
   task automatic run_core_reset_short();
+    int kept [$];
+
+    kept = '{4, 33};
     idle_traffic();
     resets_in_flight('{5.0, 10.0, 16.0, 24.0}, 8);
     for (int fall_edge = 1; fall_edge <= 3; fall_edge++) short_reset_read(fall_edge);
-    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) short_reset_high_half(fall_edge);
+    fill_both_banks(0, '{0}, kept, STYLE_MARKED);
+    for (int start_bank = 0; start_bank < 2; start_bank++)
+      for (int fall_edge = 0; fall_edge <= 4; fall_edge++) short_reset_high_half(start_bank, fall_edge, kept);
+    for (int fall_edge = 0; fall_edge <= 4; fall_edge++) short_reset_table_read(fall_edge, kept);
     wait_core(20);
   endtask
 
@@ -1614,6 +1800,7 @@
   task automatic run_reg_reset();
     int          selects [$];
     int          chosen [$];
+    int          entries [$];
     logic [31:0] value;
     access_t     request;
 
@@ -1709,6 +1896,157 @@
     wait_core(80);
     idle_traffic();
     wait_core(40);
+
+    // Both resets together, swept across the edges of each access
+    set_enable(0, 1'b0);
+    wait_stopped(0);
+    write_register(chain_address(0, COMMIT), 32'h1);
+    for (int start_bank = 0; start_bank < 2; start_bank++)
+      for (int fall_edge = 0; fall_edge <= 4; fall_edge++) entries.push_back(40 + 8 * start_bank + fall_edge);
+    fill_both_banks(0, '{0}, entries, STYLE_MARKED);
+    for (int fall_edge = 0; fall_edge <= 4; fall_edge++) begin
+      both_resets_register(fall_edge);
+      both_resets_commit(fall_edge);
+      for (int start_bank = 0; start_bank < 2; start_bank++) both_resets_high_half(start_bank, fall_edge);
+    end
+    wait_core(20);
+  endtask
+
+  // rst_core_n and rst_reg_n fall together just after clk_core edge N,
+  // counted from the clk_reg edge that takes the request, with edge 0 as in
+  // short_reset_access. The master sees the bridge reset at the next clk_reg
+  // edge and drops its request, so the access is never taken again. Both pins
+  // rise 1 ns after the fifth clk_reg edge. The bridge leaves reset at the
+  // fourth clk_reg edge after the rise, so a request raised just after it is
+  // taken at the fifth and acknowledged at the eighth.
+  task automatic both_resets_access(bit write, logic [11:0] address, logic [31:0] data, int fall_edge,
+                                    bit next_write, logic [11:0] next_address, logic [31:0] next_data,
+                                    string label, output logic [31:0] next_rdata);
+    logic [31:0] unused;
+    bit          done;
+    int unsigned taken_edge;
+    real         release_at;
+    int          rises;
+    int          reg_edges;
+
+    repeat (3) @(posedge clk_reg);
+    while (core_edge_distance($realtime + 20.0) < 0.1) @(posedge clk_reg);
+    rises = ack_rise_count;
+    fork
+      reg_access(write, address, data, unused, done);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge clk_reg);
+        taken_edge = edge_count;
+        if (fall_edge == 0) #((edge_time + core_period_ns - $realtime) / 2.0);
+        else begin
+          repeat (fall_edge) @(posedge clk_core);
+          #0.3;
+        end
+        if (edge_count - taken_edge != fall_edge)
+          bench_error($sformatf("reset pins fell after clk_core edge %0d, expected edge %0d",
+                                edge_count - taken_edge, fall_edge));
+        rst_core_n = 1'b0;
+        rst_reg_n  = 1'b0;
+        repeat (5) @(posedge clk_reg);
+        release_at = $realtime;
+        #1.0;
+        rst_core_n = 1'b1;
+        rst_reg_n  = 1'b1;
+      end
+    join
+
+    // No acknowledge through the bridge reset
+    repeat (3) @(posedge clk_reg);
+    if (done || ack_rise_count != rises)
+      bench_error($sformatf("reg_ack rose %0d times, expected never (%s)", ack_rise_count - rises, label));
+
+    // First cycle out of reset
+    rises = ack_rise_count;
+    reg_access(next_write, next_address, next_data, next_rdata, done);
+    reg_edges = int'($floor((ack_rise_time - release_at) / 10.0 + 0.5));
+    if (!done || ack_rise_count != rises + 1)
+      bench_error($sformatf("reg_ack rose %0d times for the first access after the resets, expected once (%s)",
+                            ack_rise_count - rises, label));
+    else if (reg_edges != 8)
+      bench_error($sformatf("reg_ack for the first access rose at clk_reg edge %0d after the resets rose, expected 8 (%s)",
+                            reg_edges, label));
+    if (trace) $display("%s: reg_ack for the first access at clk_reg edge %0d", label, reg_edges);
+  endtask
+
+  // A register write is done at edge 4, so from N = 2 on it is done before
+  // the core reset, which clears it. Up to N = 1 it is lost.
+  task automatic both_resets_register(int fall_edge);
+    logic [31:0] value;
+    string       label;
+
+    label = $sformatf("SELECT write, both resets after edge %0d", fall_edge);
+    both_resets_access(1'b1, chain_address(0, SELECT), 32'(1 + fall_edge % 3), fall_edge,
+                       1'b1, chain_address(0, DELAY), 32'(60 + fall_edge), label, value);
+    read_register(chain_address(0, SELECT), value);
+    if (value !== 32'h0) bench_error($sformatf("SELECT %08h, expected zero (%s)", value, label));
+    read_register(chain_address(0, DELAY), value);
+    if (value !== 32'(60 + fall_edge))
+      bench_error($sformatf("DELAY %0d, expected %0d (%s)", value, 60 + fall_edge, label));
+    read_status(0, value);
+    if (value !== 32'h0) bench_error($sformatf("STATUS %08h, expected zero (%s)", value, label));
+  endtask
+
+  // A COMMIT to bank B is done at edge 4, applied there on a stopped chain
+  // and left pending on a running one. The core reset brings back bank A,
+  // stops the chain and clears the commit in every case.
+  task automatic both_resets_commit(int fall_edge);
+    logic [31:0] value;
+    bit          running;
+    string       label;
+
+    running = fall_edge % 2;
+    label   = $sformatf("COMMIT write, chain %s, both resets after edge %0d", running ? "running" : "stopped", fall_edge);
+    if (scoreboard.state().bank[0] != 1'b0) write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    if (running) set_enable(0, 1'b1);
+    both_resets_access(1'b1, chain_address(0, COMMIT), commit_word(0, 1'b1), fall_edge,
+                       1'b0, chain_address(0, STATUS), 32'h0, label, value);
+    if (value !== 32'h0) bench_error($sformatf("STATUS %08h, expected zero (%s)", value, label));
+    read_register(chain_address(0, COMMIT), value);
+    if (value !== 32'h0) bench_error($sformatf("COMMIT %08h, expected zero (%s)", value, label));
+  endtask
+
+  // A high half writes the SRAM at edge 5, which is the reset edge at N = 2,
+  // and both revisions keep that write. Up to N = 1 it is lost with no SRAM
+  // write. The entry lands in the bank that was the shadow, which is bank A
+  // when bank B was active, and the sticky error stays clear because the
+  // request is not taken again.
+  task automatic both_resets_high_half(bit start_bank, int fall_edge);
+    logic [31:0] value;
+    logic [63:0] expected [2];
+    logic [63:0] fresh;
+    int          entry;
+    string       label;
+
+    entry = 40 + 8 * start_bank + fall_edge;
+    fresh = {high_half(STYLE_MARKED, 0, 2, 0, entry), low_half(STYLE_MARKED, 0, 2, 0, entry)};
+    label = $sformatf("high half, bank %s active, both resets after edge %0d", start_bank ? "B" : "A", fall_edge);
+    for (int b = 0; b < 2; b++)
+      expected[b] = {high_half(STYLE_MARKED, 0, b, 0, entry), low_half(STYLE_MARKED, 0, b, 0, entry)};
+    if (fall_edge >= 2) expected[!start_bank] = fresh;
+
+    if (scoreboard.state().bank[0] != start_bank) write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    write_register(table_address(0, $urandom_range(1), entry, 0), fresh[31:0]);
+
+    both_resets_access(1'b1, table_address(0, $urandom_range(1), entry, 1), fresh[63:32], fall_edge,
+                       1'b0, chain_address(0, STATUS), 32'h0, label, value);
+
+    // The model leaves the entry unknown after a reset near its write
+    for (int b = 0; b < 2; b++) begin
+      table_word[0][b][entry]  = expected[b];
+      table_known[0][b][entry] = 1'b1;
+    end
+    if (value !== 32'h0) bench_error($sformatf("STATUS %08h, expected zero (%s)", value, label));
+
+    // Bank B is the shadow after the resets, bank A after a commit
+    check_shadow_entry(entry, expected[1], label);
+    write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
+    check_shadow_entry(entry, expected[0], label);
   endtask
 
   // The clocked bridge reset acts from the third clk_reg edge after rst_reg_n
--- a/tb/ptm_model_pkg.sv
+++ b/tb/ptm_model_pkg.sv
@@ -838,12 +838,13 @@
             table_known[hypotheses[i].table_chain][hypotheses[i].table_bank][hypotheses[i].table_entry] = 1'b0;
 
         // Registers clear. A done access keeps its outcome. One not yet
-        // done, or cut short on its way to the SRAM, is performed after the
-        // release, and waits with every read value seen. A high half cut
-        // short at its SRAM edge has written the entry, so the entry stays
-        // unknown.
+        // done is performed after the release, and waits with every read
+        // value seen. A high half whose SRAM write falls on this edge is
+        // done here, in the bank that was the shadow when it landed.
         waiting = null;
         foreach (hypotheses[i]) begin
+          if (hypotheses[i].landed && access.write && hypotheses[i].finish_edges == 1)
+            hypotheses[i].finish_edges = 0;
           if (hypotheses[i].landed && hypotheses[i].finish_edges != 0) begin
             hypotheses[i].landed       = 1'b0;
             hypotheses[i].table_write  = 1'b0;
