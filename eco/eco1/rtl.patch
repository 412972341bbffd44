--- a/rtl/ptm_core_regs.sv
+++ b/rtl/ptm_core_regs.sv
@@ -273,12 +273,12 @@
   end
 
   // An access is done at the edge that returns the sequence to IDLE, and
-  // one that a core reset cuts short is not done.
+  // one that a core reset cuts short is not done. An entry write is done at
+  // the edge of its SRAM write even under reset, because the SRAM keeps it.
   logic access_done;
 
-  assign access_done = rst_n && (((state == DECODE) && !(|lane_request))
-                              || ((state == TABLE) && shadow_write)
-                              || (state == READ));
+  assign access_done = ((state == TABLE) && shadow_write)
+                     || (rst_n && (((state == DECODE) && !(|lane_request)) || (state == READ)));
 
   // The acknowledge level belongs to the handshake with the bridge, so it is
   // reset with the bridge and kept through a core reset. An access done
