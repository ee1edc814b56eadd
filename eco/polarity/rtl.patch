diff --git a/rtl/channel/agnel_channel.sv b/rtl/channel/agnel_channel.sv
index 669dc4a..4af051e 100644
--- a/rtl/channel/agnel_channel.sv
+++ b/rtl/channel/agnel_channel.sv
@@ -14,6 +14,7 @@ module agnel_channel #(
   input  logic [7:0]  cfg_upat_anchor,
   input  logic        cfg_restart,
   input  logic        cfg_clear,
+  input  logic        cfg_invert,
 
   input  logic        acc_req,
   input  logic        acc_write,
@@ -53,6 +54,7 @@ module agnel_channel #(
   logic        prbs_active;
   logic        upat_active;
   logic [1:0]  polynomial;
+  logic        word_invert;
 
   logic        word_next;
   logic        word_enter;
@@ -228,8 +230,9 @@ module agnel_channel #(
       entry_word <= 32'd0;
       check_word <= 32'd0;
     end else begin
+      // the lane's polarity: with invert set, every check sees the complement of the received word
       if (word_enter) begin
-        entry_word <= word_data;
+        entry_word <= word_data ^ {32{word_invert}};
       end
       if (entry_valid) begin
         check_word <= entry_word;
@@ -349,6 +352,7 @@ module agnel_channel #(
     .cfg_upat_anchor        (cfg_upat_anchor),
     .cfg_restart            (cfg_restart),
     .cfg_clear              (cfg_clear),
+    .cfg_invert             (cfg_invert),
     .acc_req                (acc_req),
     .acc_write              (acc_write),
     .acc_addr               (acc_addr),
@@ -361,6 +365,7 @@ module agnel_channel #(
     .prbs_active            (prbs_active),
     .upat_active            (upat_active),
     .polynomial             (polynomial),
+    .word_invert            (word_invert),
     .upat_last              (upat_last),
     .read_enable            (read_enable),
     .load                   (load),
diff --git a/rtl/channel/chan_ctrl.sv b/rtl/channel/chan_ctrl.sv
index 3165286..a3f03ea 100644
--- a/rtl/channel/chan_ctrl.sv
+++ b/rtl/channel/chan_ctrl.sv
@@ -12,6 +12,7 @@ module chan_ctrl #(
   input  logic [7:0]  cfg_upat_anchor,
   input  logic        cfg_restart,
   input  logic        cfg_clear,
+  input  logic        cfg_invert,
   input  logic        acc_req,
   input  logic        acc_write,
   input  logic [9:0]  acc_addr,
@@ -25,6 +26,7 @@ module chan_ctrl #(
   output logic        prbs_active,
   output logic        upat_active,
   output logic [1:0]  polynomial,
+  output logic        word_invert,
   output logic [7:0]  upat_last,
   output logic        read_enable,
   output logic        load,
@@ -109,6 +111,7 @@ module chan_ctrl #(
   logic [2:0]  request_mode;
   logic [7:0]  request_last;
   logic [7:0]  request_anchor;
+  logic        request_invert;
   logic        request_user;
   logic        restart;
   logic        restart_delay1;
@@ -190,6 +193,7 @@ module chan_ctrl #(
       request_mode <= 3'd0;
       request_last <= 8'd0;
       request_anchor <= 8'd0;
+      request_invert <= 1'b0;
       restart <= 1'b0;
       cfg_clear_q <= 1'b0;
       acc_req_q <= 1'b0;
@@ -201,6 +205,7 @@ module chan_ctrl #(
       request_mode <= cfg_mode;
       request_last <= cfg_upat_last;
       request_anchor <= cfg_upat_anchor;
+      request_invert <= cfg_invert;
       restart <= cfg_restart;
       cfg_clear_q <= cfg_clear;
       acc_req_q <= acc_req;
@@ -235,7 +240,14 @@ module chan_ctrl #(
       upat_active <= 1'b0;
       polynomial <= 2'd0;
       upat_last <= 8'd0;
+      word_invert <= 1'b0;
     end else begin
+      // the polarity is applied as a word is read from the buffer, two edges ahead of its check, so it
+      // changes with the restart's first stage: the words read before then are checked under the old
+      // configuration, and the new search's first word is read on the next edge with the new polarity
+      if (restart) begin
+        word_invert <= request_invert;
+      end
       restart_delay1 <= restart;
       restart_delay2 <= restart_delay1;
       search_restart <= search_reset;
diff --git a/rtl/top/agnel_ed.sv b/rtl/top/agnel_ed.sv
index 351fdfd..3306953 100644
--- a/rtl/top/agnel_ed.sv
+++ b/rtl/top/agnel_ed.sv
@@ -53,6 +53,7 @@ module agnel_ed (
   logic [3:0][7:0]  cfg_upat_anchor;
   logic [3:0]       cfg_restart;
   logic [3:0]       cfg_clear;
+  logic [3:0]       cfg_invert;
   logic [3:0]       acc_req;
   logic [3:0]       acc_write;
   logic [3:0][9:0]  acc_addr;
@@ -123,6 +124,7 @@ module agnel_ed (
     .cfg_upat_anchor (cfg_upat_anchor[0]),
     .cfg_restart     (cfg_restart[0]),
     .cfg_clear       (cfg_clear[0]),
+    .cfg_invert      (cfg_invert[0]),
     .acc_req         (acc_req[0]),
     .acc_write       (acc_write[0]),
     .acc_addr        (acc_addr[0]),
@@ -153,6 +155,7 @@ module agnel_ed (
     .cfg_upat_anchor (cfg_upat_anchor[1]),
     .cfg_restart     (cfg_restart[1]),
     .cfg_clear       (cfg_clear[1]),
+    .cfg_invert      (cfg_invert[1]),
     .acc_req         (acc_req[1]),
     .acc_write       (acc_write[1]),
     .acc_addr        (acc_addr[1]),
@@ -183,6 +186,7 @@ module agnel_ed (
     .cfg_upat_anchor (cfg_upat_anchor[2]),
     .cfg_restart     (cfg_restart[2]),
     .cfg_clear       (cfg_clear[2]),
+    .cfg_invert      (cfg_invert[2]),
     .acc_req         (acc_req[2]),
     .acc_write       (acc_write[2]),
     .acc_addr        (acc_addr[2]),
@@ -213,6 +217,7 @@ module agnel_ed (
     .cfg_upat_anchor (cfg_upat_anchor[3]),
     .cfg_restart     (cfg_restart[3]),
     .cfg_clear       (cfg_clear[3]),
+    .cfg_invert      (cfg_invert[3]),
     .acc_req         (acc_req[3]),
     .acc_write       (acc_write[3]),
     .acc_addr        (acc_addr[3]),
@@ -332,6 +337,7 @@ module agnel_ed (
     .cfg_upat_anchor (cfg_upat_anchor),
     .cfg_restart     (cfg_restart),
     .cfg_clear       (cfg_clear),
+    .cfg_invert      (cfg_invert),
     .acc_req         (acc_req),
     .acc_write       (acc_write),
     .acc_addr        (acc_addr),
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index aeefcac..419a421 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -16,6 +16,7 @@ module reg_file (
   output logic [3:0][7:0]  cfg_upat_anchor,
   output logic [3:0]       cfg_restart,
   output logic [3:0]       cfg_clear,
+  output logic [3:0]       cfg_invert,
 
   output logic [3:0]       acc_req,
   output logic [3:0]       acc_write,
@@ -232,7 +233,7 @@ module reg_file (
 
   always_comb begin
     for (int n = 0; n < 4; n++) begin
-      lane_ctrl_data[n] = {8'd0, cfg_upat_anchor[n], cfg_upat_last[n], 1'b0, cfg_mode[n], 3'd0, cfg_enable[n]};
+      lane_ctrl_data[n] = {8'd0, cfg_upat_anchor[n], cfg_upat_last[n], 1'b0, cfg_mode[n], 2'd0, cfg_invert[n], cfg_enable[n]};
     end
   end
 
@@ -276,6 +277,7 @@ module reg_file (
       cfg_upat_anchor <= '0;
       cfg_restart     <= '0;
       cfg_clear       <= '0;
+      cfg_invert      <= '0;
       acc_req         <= '0;
       fec_clear       <= 1'b0;
       log_enable      <= 1'b0;
@@ -305,6 +307,7 @@ module reg_file (
       for (int n = 0; n < 4; n++) begin
         if (write_lane_ctrl[n]) begin
           cfg_enable[n]      <= host_wdata[0];
+          cfg_invert[n]      <= host_wdata[1];
           cfg_mode[n]        <= host_wdata[6:4];
           cfg_upat_last[n]   <= host_wdata[15:8];
           cfg_upat_anchor[n] <= host_wdata[23:16];
