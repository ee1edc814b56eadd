deliberate test bug: the lane's polarity is taken from cfg_invert on the edge that captures the LANE_CTRL write,
one edge early, so the last word checked under the old configuration is read with the new polarity. Run bursty
must see that word counted with 32 errored bits when the polarity of a locked lane is turned against its stream
--- a/rtl/channel/chan_ctrl.sv
+++ b/rtl/channel/chan_ctrl.sv
@@ -245,8 +245,8 @@
       // the polarity is applied as a word is read from the buffer, two edges ahead of its check, so it
       // changes with the restart's first stage: the words read before then are checked under the old
       // configuration, and the new search's first word is read on the next edge with the new polarity
-      if (restart) begin
-        word_invert <= request_invert;
+      if (cfg_restart) begin
+        word_invert <= cfg_invert;
       end
       restart_delay1 <= restart;
       restart_delay2 <= restart_delay1;
