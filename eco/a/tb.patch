--- a/tb/urc_part_tb.sv
+++ b/tb/urc_part_tb.sv
@@ -331,8 +331,8 @@
     for (int i = 0; i < STIM_DEPTH; i++) begin
       stim[i] = '0;
     end
-    $readmemh({"tests/cases/part/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/part/", test_name, ".expect.hex"}, expected);
+    $readmemh({"tests/cases/part_eco_a/", test_name, ".stim.hex"}, stim);
+    $readmemh({"tests/cases/part_eco_a/", test_name, ".expect.hex"}, expected);
     load_expected();
 
     // a falling edge on the reset port, since an async reset that starts low may never be seen
--- a/tb/urc_top_tb.sv
+++ b/tb/urc_top_tb.sv
@@ -824,7 +824,7 @@
       end
     end
 
-    prefix = "tests/cases/top";
+    prefix = "tests/cases/top_eco_a";
     void'($value$plusargs("cases=%s", prefix));
     prefix = {prefix, "/", test_name};
     for (int i = 0; i < SCRIPT_DEPTH; i++) begin
