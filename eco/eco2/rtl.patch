--- a/rtl/ptm_reg_bridge.sv
+++ b/rtl/ptm_reg_bridge.sv
@@ -49,13 +49,20 @@
   // Request capture
   // ==========================================================================
 
-  // A new access waits until the core has dropped the last acknowledge
+  // A new access waits until the core has dropped the last acknowledge. A
+  // request whose reg_ack has risen is finished when reg_req falls, across a
+  // bridge reset too: request_done is set while reg_ack is high and cleared
+  // while reg_req is low, and rst_n does not reset it, so the take ignores a
+  // request still held after its acknowledge. A request whose reg_ack has not
+  // risen is taken again after a bridge reset. At power-up request_done is
+  // cleared at the first edge at which reg_req is low.
   logic accept;
   logic local_hit;
 
   logic request_level;
+  logic request_done;
 
-  assign accept    = rst_n && reg_req && !reg_ack && !request_level && !acknowledge_synced;
+  assign accept    = rst_n && reg_req && !reg_ack && !request_done && !request_level && !acknowledge_synced;
   assign local_hit = (reg_addr[11:4] == 8'h00);
 
   always_ff @(posedge clk) begin
@@ -66,6 +73,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    request_done <= reg_req && (reg_ack || request_done);
+  end
+
   // ==========================================================================
   // Bridge registers
   // ==========================================================================
