--- a/rtl/urc_factor_store.sv
+++ b/rtl/urc_factor_store.sv
@@ -5,6 +5,7 @@
   input  logic [7:0]   fs_rd_addr,
   output logic [511:0] fs_rd_data,
   input  logic         fs_wr_valid,
+  input  logic         fs_wr_skip,
   input  logic [7:0]   fs_wr_addr,
   input  logic [511:0] fs_wr_data
 );
@@ -13,6 +14,11 @@
 
   assign addr = fs_wr_valid ? fs_wr_addr : fs_rd_addr;
 
+  // a skipped write-back leaves the bank idle in its slot
+  logic fs_wr_write;
+
+  assign fs_wr_write = fs_wr_valid && !fs_wr_skip;
+
   // the sequencer places reads and writes in separate slots of its frame, judged once a reset has acted
   logic reset_seen = 1'b0;
 
@@ -29,8 +35,8 @@
     urc_sram_256x128 u_bank (
       .clk   (clk),
       .rst_n (rst_n),
-      .req   (fs_rd_valid | fs_wr_valid),
-      .write (fs_wr_valid),
+      .req   (fs_rd_valid | fs_wr_write),
+      .write (fs_wr_write),
       .addr  (addr),
       .wdata (fs_wr_data[128*bank +: 128]),
       .rdata (fs_rd_data[128*bank +: 128])
--- a/rtl/urc_part.sv
+++ b/rtl/urc_part.sv
@@ -42,8 +42,12 @@
   logic [19:0] retire_timeout;
   logic        take_valid;
   logic [4:0]  take_slot;
+  logic [7:0]  take_frame;
   logic [7:0]  take_block;
   logic [1:0]  take_order;
+  logic        take_switch;
+  logic        threshold_due;
+  logic [7:0]  skip_threshold;
   logic        retired_pulse;
   logic        prb_dropped_pulse;
   logic        slot_dropped_pulse;
@@ -68,8 +72,12 @@
     .retire_timeout   (retire_timeout),
     .take_valid       (take_valid),
     .take_slot        (take_slot),
+    .take_frame       (take_frame),
     .take_block       (take_block),
     .take_order       (take_order),
+    .take_switch      (take_switch),
+    .threshold_due    (threshold_due),
+    .skip_threshold   (skip_threshold),
     .incomplete_pulse (retired_pulse),
     .dropped_pulses   ({prb_dropped_pulse, slot_dropped_pulse}),
     .clamp_pulse      (clamp_pulse),
@@ -161,10 +169,13 @@
   logic [7:0]   fs_rd_addr;
   logic [511:0] fs_rd_data;
   logic         fs_wr_valid;
+  logic         fs_wr_skip;
   logic [7:0]   fs_wr_addr;
   logic         wb_valid;
   logic [7:0]   wb_block;
   logic [511:0] wb_data;
+  logic         wb_dd;
+  logic [7:0]   wb_error;
   logic         upd_valid;
   logic [7:0]   upd_block;
   logic [127:0] upd_x;
@@ -211,8 +222,12 @@
     .cdm2                (cdm2),
     .take_valid          (take_valid),
     .take_slot           (take_slot),
+    .take_frame          (take_frame),
     .take_block          (take_block),
     .take_order          (take_order),
+    .threshold_due       (threshold_due),
+    .take_switch         (take_switch),
+    .skip_threshold      (skip_threshold),
     .smp_rd_valid        (smp_rd_valid),
     .smp_rd_addr         (smp_rd_addr),
     .smp_rd_data         (smp_rd_data),
@@ -222,9 +237,12 @@
     .fs_rd_addr          (fs_rd_addr),
     .fs_rd_slot_id       (fs_rd_data[444:432]),
     .fs_wr_valid         (fs_wr_valid),
+    .fs_wr_skip          (fs_wr_skip),
     .fs_wr_addr          (fs_wr_addr),
     .wb_valid            (wb_valid),
     .wb_block            (wb_block),
+    .wb_dd               (wb_dd),
+    .wb_error            (wb_error),
     .upd_valid           (upd_valid),
     .upd_block           (upd_block),
     .upd_x               (upd_x),
@@ -253,7 +271,6 @@
     .slice_last          (slice_last)
   );
 
-  // wb_dd and wb_error are left open until the write enable is gated by the slicer error
   urc_rotation_engine u_engine (
     .clk         (clk_core),
     .rst_n       (rst_n),
@@ -272,8 +289,8 @@
     .wb_valid    (wb_valid),
     .wb_block    (wb_block),
     .wb_data     (wb_data),
-    .wb_dd       (),
-    .wb_error    (),
+    .wb_dd       (wb_dd),
+    .wb_error    (wb_error),
     .clamp_pulse (clamp_pulse)
   );
 
@@ -284,6 +301,7 @@
     .fs_rd_addr  (fs_rd_addr),
     .fs_rd_data  (fs_rd_data),
     .fs_wr_valid (fs_wr_valid),
+    .fs_wr_skip  (fs_wr_skip),
     .fs_wr_addr  (fs_wr_addr),
     .fs_wr_data  (wb_data)
   );
--- a/rtl/urc_part_regs.sv
+++ b/rtl/urc_part_regs.sv
@@ -14,8 +14,12 @@
   output logic [19:0] retire_timeout,
   input  logic        take_valid,
   input  logic [4:0]  take_slot,
+  input  logic [7:0]  take_frame,
   input  logic [7:0]  take_block,
   output logic [1:0]  take_order,
+  input  logic        take_switch,
+  output logic        threshold_due,
+  output logic [7:0]  skip_threshold,
   input  logic        incomplete_pulse,
   input  logic [1:0]  dropped_pulses,
   input  logic        clamp_pulse,
@@ -31,6 +35,7 @@
   localparam logic [5:0] DMRS_MAP = 6'h01;
   localparam logic [5:0] DMRS_CFG = 6'h02;
   localparam logic [5:0] RETIRE_TIMEOUT = 6'h03;
+  localparam logic [5:0] DD_THRESHOLD = 6'h04;
   localparam logic [5:0] MOD_NEXT = 6'h08;
   localparam logic [5:0] MOD_COMMIT = 6'h11;
   localparam logic [5:0] INCOMPLETE = 6'h20;
@@ -171,6 +176,46 @@
     end
   end
 
+  // decision-directed threshold, applied at the first block of the next slot
+  logic [7:0] threshold_field;
+  logic [7:0] threshold_active;
+  logic       threshold_pending;
+  logic [4:0] last_take_slot;
+  logic [7:0] last_take_frame;
+
+  assign threshold_due = threshold_pending && ({take_frame, take_slot} != {last_take_frame, last_take_slot});
+  assign skip_threshold = threshold_active;
+
+  // slot 31 never occurs, so a write before the first block after reset applies to that block
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold_field <= 8'hFF;
+      threshold_active <= 8'hFF;
+      threshold_pending <= 1'b0;
+      last_take_slot <= 5'd31;
+    end else begin
+      if (take_valid) begin
+        last_take_slot <= take_slot;
+      end
+      if (take_valid && take_switch) begin
+        threshold_active <= threshold_field;
+      end
+      if (write_strobe && address == DD_THRESHOLD) begin
+        threshold_field <= write_data[7:0];
+        threshold_pending <= 1'b1;
+      end else if (take_valid && take_switch) begin
+        threshold_pending <= 1'b0;
+      end
+    end
+  end
+
+  // no reset, since the slot's reset value alone marks that no block was taken
+  always_ff @(posedge clk) begin
+    if (take_valid) begin
+      last_take_frame <= take_frame;
+    end
+  end
+
   // the tables on gated clocks, which also tick in reset
   logic active_clock;
 
@@ -253,6 +298,7 @@
       DMRS_MAP: read_value = 32'(dmrs_map);
       DMRS_CFG: read_value = 32'(dmrs_field);
       RETIRE_TIMEOUT: read_value = 32'(retire_field);
+      DD_THRESHOLD: read_value = {threshold_pending, 15'd0, threshold_active, threshold_field};
       MOD_COMMIT: read_value = {commit_pending, 26'd0, commit_slot};
       INCOMPLETE: read_value = 32'(incomplete_count);
       DROPPED: read_value = 32'(dropped_count);
--- a/rtl/urc_sequencer.sv
+++ b/rtl/urc_sequencer.sv
@@ -19,8 +19,12 @@
   input  logic         cdm2,
   output logic         take_valid,
   output logic [4:0]   take_slot,
+  output logic [7:0]   take_frame,
   output logic [7:0]   take_block,
   input  logic [1:0]   take_order,
+  input  logic         threshold_due,
+  output logic         take_switch,
+  input  logic [7:0]   skip_threshold,
   output logic         smp_rd_valid,
   output logic [7:0]   smp_rd_addr,
   input  logic [255:0] smp_rd_data,
@@ -30,9 +34,12 @@
   output logic [7:0]   fs_rd_addr,
   input  logic [12:0]  fs_rd_slot_id,
   output logic         fs_wr_valid,
+  output logic         fs_wr_skip,
   output logic [7:0]   fs_wr_addr,
   input  logic         wb_valid,
   input  logic [7:0]   wb_block,
+  input  logic         wb_dd,
+  input  logic [7:0]   wb_error,
   output logic         upd_valid,
   output logic [7:0]   upd_block,
   output logic [127:0] upd_x,
@@ -190,20 +197,48 @@
     end
   end
 
-  assign take_ok = blk_valid && !blk_ready && lane_free_found && !prefetch_busy && !block_hazard && !gen_busy;
+  // A new threshold is applied only with no block held and no update in flight, so that every write-back
+  // of an earlier block is judged against the value that its block was taken with.
+  logic sequencer_idle;
+  logic switch_hold;
+
+  always_comb begin
+    sequencer_idle = 1'b1;
+    for (int l = 0; l < LANES; l++) begin
+      if (lane_state[l] != FREE) begin
+        sequencer_idle = 1'b0;
+      end
+    end
+    for (int d = 0; d < DRAINS; d++) begin
+      if (drain_valid[d]) begin
+        sequencer_idle = 1'b0;
+      end
+    end
+  end
+
+  assign switch_hold = threshold_due && !sequencer_idle;
+  assign take_ok = blk_valid && !blk_ready && lane_free_found && !prefetch_busy && !block_hazard && !gen_busy
+                   && !switch_hold;
   assign taken = blk_valid && blk_ready;
   assign block_dmrs = dmrs_map[blk_symbol];
 
+  // a write that lands between the decision and the take waits for the slot after
+  logic switch_ready;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       blk_ready <= 1'b0;
       order_capture <= 1'b0;
+      switch_ready <= 1'b0;
     end else begin
       blk_ready <= take_ok;
       order_capture <= taken;
+      switch_ready <= take_ok && threshold_due;
     end
   end
 
+  assign take_switch = taken && switch_ready;
+
   always_ff @(posedge clk) begin
     if (taken) begin
       order_lane <= lane_free;
@@ -215,6 +250,7 @@
 
   assign take_valid = taken;
   assign take_slot = blk_frame_slot;
+  assign take_frame = blk_frame;
   assign take_block = blk_index;
   assign gen_start = taken && block_dmrs && !blk_retired;
 
@@ -518,6 +554,10 @@
   assign fs_rd_valid = engine_rd_valid || apply_rd_valid;
   assign fs_rd_addr = apply_rd_valid ? apply_rd_addr : engine_rd_addr;
 
+  // A decision-directed update whose slicer error exceeds the threshold is not written back. The skip
+  // reaches only the factor banks' chip-enable and write-enable registers; the address select keeps the
+  // write-back's own valid, since a skipped write-back's slot carries no read.
+  assign fs_wr_skip = wb_dd && (wb_error > skip_threshold);
   assign fs_wr_valid = wb_valid;
   assign fs_wr_addr = wb_block;
 
