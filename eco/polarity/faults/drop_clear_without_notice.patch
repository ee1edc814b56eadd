deliberate test bug: the drop count and its base are cleared only while rx_ready is low, not on the receive
reset notice. With clk_rx faster than clk_core a short receive reset can leave rx_ready low for a single
clk_core cycle while the lane's datapath gate is closed, so the clear is missed and DROPS reads the count's
return to zero against the old base. Run reset_core must see it in its receive resets seen for one clk_core cycle
--- a/rtl/channel/chan_ctrl.sv
+++ b/rtl/channel/chan_ctrl.sv
@@ -496,8 +496,7 @@
       drop_base_pending <= 1'b0;
     end else begin
       drop_base_pending <= cfg_clear_q;
-      // a receive reset seen for one cycle ends before the gate opens, and its notice still clears
-      if (!rx_ready || rx_reset_event) begin
+      if (!rx_ready) begin
         drop_split_q <= 32'd0;
         drop_base <= 32'd0;
       end else begin
