deliberate test bug: word 9's arm sets global_ok for writes as well as reads, so a write to REVISION
completes without pslverr, which a read-only register must never do. Runs registers and hist_merge write
0x024 and must see the missing pslverr
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -152,7 +152,7 @@
         global_ok              = !host_write;
         global_select.log_lost = 1'b1;
       end
-      6'd9: global_ok = !host_write;
+      6'd9: global_ok = 1'b1;
       default: global_ok = 1'b0;
     endcase
   end
