deliberate test bug: the receive reset notice clears the lane's polarity, which a receive reset must keep
(Interface, section Resets), so run reset_rx must see lane 0 search its inverted stream without lock after the
reset of its receive side
--- a/rtl/channel/chan_ctrl.sv
+++ b/rtl/channel/chan_ctrl.sv
@@ -247,6 +247,8 @@
       // configuration, and the new search's first word is read on the next edge with the new polarity
       if (restart) begin
         word_invert <= request_invert;
+      end else if (rx_reset_event) begin
+        word_invert <= 1'b0;
       end
       restart_delay1 <= restart;
       restart_delay2 <= restart_delay1;
