the register port's synchronizer without its clear, taken by ECO on the top's routed layout; written by git diff 9a2bcef~1 9a2bcef -- rtl/drb/drb.sv

diff --git a/rtl/drb/drb.sv b/rtl/drb/drb.sv
index 5b98c4d..25fe045 100644
--- a/rtl/drb/drb.sv
+++ b/rtl/drb/drb.sv
@@ -119,10 +119,12 @@ module drb #(
     .q     (link_up)
   );
 
-  // the register reset reaches the port's state machine as data, at a clk_reg edge
+  // the register reset reaches the port's state machine as data, at a clk_reg edge. no reset clears this
+  // synchronizer, because rst_reg_n stays high in a core reset alone, which holds the state machine by itself, and
+  // a clear from the core reset's synchronizer would hold off the first access after it by two more cycles
   sync_2ff u_reg_up_sync (
     .clk   (clk_reg),
-    .rst_n (reg_core_rst_n),
+    .rst_n (1'b1),
     .d     (rst_reg_n),
     .q     (reg_up)
   );
