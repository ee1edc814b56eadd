diff --git a/rtl/common/agnel_sram_2p.sv b/rtl/common/agnel_sram_2p.sv
index ef41818..e4c6574 100644
--- a/rtl/common/agnel_sram_2p.sv
+++ b/rtl/common/agnel_sram_2p.sv
@@ -9,6 +9,9 @@ module agnel_sram_2p (
 );
 
   logic [31:0] unused_a_dout;
+`ifdef AGNEL_SYNC_JITTER
+  logic [31:0] macro_data;
+`endif
 
   // port A writes, port B reads
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
@@ -36,7 +39,11 @@ module agnel_sram_2p (
     .B_ADDR      (read_addr),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
+`ifdef AGNEL_SYNC_JITTER
+    .B_DOUT      (macro_data),
+`else
     .B_DOUT      (read_data),
+`endif
     .B_BM        (32'd0),
     .B_BIST_CLK  (1'b0),
     .B_BIST_EN   (1'b0),
@@ -51,8 +58,30 @@ module agnel_sram_2p (
   // the macro has no collision logic and its model returns the old data.
   // the check starts once both enables have been low together, which the owner's reset brings about,
   // because from an all-ones start both are high at the first edges. armed feeds only the assertion
+  // and the collision model
   logic armed = 1'b0;
 
+`ifdef AGNEL_SYNC_JITTER
+  // simulation only, under the testbench's macro: a read that meets a write of its address returns undefined
+  // data on the macro. the model's old word is replaced by one that differs from the old and the new word,
+  // inverted in the bits where they agree, or in bit 0 where they agree in none, and held until the next read.
+  // without the macro the wrapper is the plain instance, net names included, so that synthesis and the
+  // mutants' draw read it unchanged
+  logic        collided = 1'b0;
+  logic [31:0] written;
+  logic [31:0] agree;
+
+  always_ff @(posedge clk) begin
+    if (read_en) begin
+      collided <= armed && write_en && write_addr == read_addr;
+      written  <= write_data;
+    end
+  end
+
+  assign agree     = ~(macro_data ^ written);
+  assign read_data = macro_data ^ ({32{collided}} & (agree | {31'd0, agree == 32'd0}));
+`endif
+
   always_ff @(posedge clk) begin
     if (!write_en && !read_en) begin
       armed <= 1'b1;
diff --git a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
index 419a421..917ab04 100644
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -43,6 +43,7 @@ module reg_file (
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4145_4431;
+  localparam logic [15:0] REVISION = 16'h0106;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -78,6 +79,7 @@ module reg_file (
   logic [1:0]      lane;
   logic [4:0]      lane_word;
   logic            lane_remote;
+  (* keep *) logic read_revision;
   logic            global_ok;
   global_select_t  global_select;
   logic            local_ok;
@@ -150,6 +152,7 @@ module reg_file (
         global_ok              = !host_write;
         global_select.log_lost = 1'b1;
       end
+      6'd9: global_ok = !host_write;
       default: global_ok = 1'b0;
     endcase
   end
@@ -237,8 +240,15 @@ module reg_file (
     end
   end
 
+  // revision number
+  // decoded from the held address in the answer cycle, without a select register, so that spare gates can carry
+  // it in a metal-only change. the address stays held until the answer reaches pclk. the decode is kept as one
+  // net, which both the read data and the error take
+  assign read_revision = is_global && global_word == 6'd9 && !host_write;
+
   always_comb begin
     local_data = '0;
+    if (read_revision)             local_data |= {16'd0, REVISION};
     if (read_global.block_id)      local_data |= BLOCK_ID;
     if (read_global.mem_sel)       local_data |= {26'd0, mem_select, 2'd0, mem_lane};
     if (read_global.fec_codewords) local_data |= fec_codewords;
