deliberate test bug: the lane's polarity is taken one clk_core edge late after a LANE_CTRL write, so the first
word of the new search is read with the old polarity. With a word on every clk_core cycle, run bursty must see a
PRBS lane whose polarity is turned back to its stream's lock on the sixth word after the restart (LOCK_WORDS 6)
--- a/rtl/channel/chan_ctrl.sv
+++ b/rtl/channel/chan_ctrl.sv
@@ -245,7 +245,7 @@
       // the polarity is applied as a word is read from the buffer, two edges ahead of its check, so it
       // changes with the restart's first stage: the words read before then are checked under the old
       // configuration, and the new search's first word is read on the next edge with the new polarity
-      if (restart) begin
+      if (restart_delay1) begin
         word_invert <= request_invert;
       end
       restart_delay1 <= restart;
