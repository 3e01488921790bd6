--- a/rtl/lane_credit.sv
+++ b/rtl/lane_credit.sv
@@ -166,7 +166,9 @@
         restart_wait <= 1'b0;
       end
 
-      if (restart_trigger || (restart_wait && repeat_timer == 12'hfff)) begin
+      // A repeat falling due as the restart completes is dropped. Sent, it
+      // would reopen the receive side's wait while grants resume here.
+      if (restart_trigger || (restart_wait && !restart_done && repeat_timer == 12'hfff)) begin
         request_pending <= 1'b1;
       end else if (send_restart || restart_done) begin
         request_pending <= 1'b0;
