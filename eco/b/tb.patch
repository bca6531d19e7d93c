--- a/tb/four_state/urc_part_four_state_tb.sv
+++ b/tb/four_state/urc_part_four_state_tb.sv
@@ -3,13 +3,18 @@
 module urc_part_four_state_tb;
 
   localparam int RESET_CYCLES = 16;
+  localparam int CLOCK_CYCLES_BEFORE_RESET = 4;
   localparam int OUTPUTS = 5;
+  localparam logic [7:0] READ_THRESHOLD = {2'b10, 6'h04};
+  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;
 
   logic        clk_core = 1'b0;
   logic        rst_core_n;
   logic        ul_ready;
   logic        re_valid;
   logic        re_last;
+  logic        cfg_valid = 1'b0;
+  logic [7:0]  cfg_data = 8'd0;
   logic        cfg_ready;
   logic        cfg_rvalid;
   logic [15:0] scan_out;
@@ -35,9 +40,9 @@
     .re_symbol  (re_symbol),
     .re_sc      (re_sc),
     .re_last    (re_last),
-    .cfg_valid  (1'b0),
+    .cfg_valid  (cfg_valid),
     .cfg_ready  (cfg_ready),
-    .cfg_data   (8'd0),
+    .cfg_data   (cfg_data),
     .cfg_rvalid (cfg_rvalid),
     .cfg_rdata  (cfg_rdata)
   );
@@ -82,6 +87,21 @@
     end
   end
 
+  // the threshold field must leave reset known and at its reset value
+  int          threshold_bytes = 0;
+  int          threshold_unknown = 0;
+  logic [31:0] threshold_word = '0;
+
+  always @(negedge clk_core) begin
+    if (core_checking && cfg_rvalid === 1'b1) begin
+      if ($isunknown(cfg_rdata)) begin
+        threshold_unknown++;
+      end
+      threshold_word[8 * threshold_bytes +: 8] = cfg_rdata;
+      threshold_bytes++;
+    end
+  end
+
   initial begin
     int cycles;
     int unknown;
@@ -89,6 +109,10 @@
     if (!$value$plusargs("cycles=%d", cycles)) begin
       cycles = 400;
     end
+    // The clock runs before the reset, so a clock gate that is shut in reset has settled and its flops
+    // never see the reset edge that an unknown gate would give them at time 0.
+    rst_core_n = 1'b1;
+    repeat (CLOCK_CYCLES_BEFORE_RESET) @(negedge clk_core);
     rst_core_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
     repeat (RESET_CYCLES) @(negedge clk_core);
     rst_core_n = 1'b1;
@@ -102,6 +126,18 @@
     join_none
 `endif
     core_checking = 1'b1;
+    fork
+      begin
+        repeat (8) @(negedge clk_core);
+        cfg_valid = 1'b1;
+        cfg_data = READ_THRESHOLD;
+        while (cfg_ready !== 1'b1) begin
+          @(negedge clk_core);
+        end
+        @(negedge clk_core);
+        cfg_valid = 1'b0;
+      end
+    join_none
     repeat (cycles) @(negedge clk_core);
     unknown = 0;
     for (int index = 0; index < OUTPUTS; index++) begin
@@ -111,6 +147,15 @@
         unknown += unknown_samples[index];
       end
     end
+    if (threshold_unknown > 0) begin
+      $display("unknown DD_THRESHOLD in %0d of its read bytes", threshold_unknown);
+      unknown += threshold_unknown;
+    end
+    if (threshold_bytes != 4 || threshold_word !== THRESHOLD_RESET) begin
+      $display("DD_THRESHOLD read %0d bytes, 0x%08h, expected 4 bytes, 0x%08h", threshold_bytes, threshold_word,
+               THRESHOLD_RESET);
+      unknown++;
+    end
     if (unknown == 0) begin
       $display("FOUR STATE PASS %0d cycles after reset", cycles);
     end else begin
--- a/tb/urc_part_tb.sv
+++ b/tb/urc_part_tb.sv
@@ -331,8 +331,8 @@
     for (int i = 0; i < STIM_DEPTH; i++) begin
       stim[i] = '0;
     end
-    $readmemh({"tests/cases/part/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/part/", test_name, ".expect.hex"}, expected);
+    $readmemh({"tests/cases/part_eco_b/", test_name, ".stim.hex"}, stim);
+    $readmemh({"tests/cases/part_eco_b/", test_name, ".expect.hex"}, expected);
     load_expected();
 
     // a falling edge on the reset port, since an async reset that starts low may never be seen
--- a/tb/urc_top_tb.sv
+++ b/tb/urc_top_tb.sv
@@ -824,7 +824,7 @@
       end
     end
 
-    prefix = "tests/cases/top";
+    prefix = "tests/cases/top_eco_b";
     void'($value$plusargs("cases=%s", prefix));
     prefix = {prefix, "/", test_name};
     for (int i = 0; i < SCRIPT_DEPTH; i++) begin
