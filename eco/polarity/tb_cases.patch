--- a/tb/agnel_ed_tb.sv
+++ b/tb/agnel_ed_tb.sv
@@ -746,6 +746,7 @@
   initial begin
     logic [31:0] info;
     string prefix;
+    string cases;
     rst_core_n = 1'b0;
     presetn = 1'b0;
     script_reset = '1;
@@ -822,7 +823,11 @@
       fail($sformatf("ID 0x%h", info));
     end
 
-    prefix = {"tests/cases/", test_name};
+    // a copy of the project is run from the root, with its own cases
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    prefix = {cases, "/", test_name};
     $readmemh($sformatf("%s.r%0d.hex", prefix, rotations), script);
     $readmemh({prefix, ".lane0.hex"}, stream0);
     $readmemh({prefix, ".lane1.hex"}, stream1);
