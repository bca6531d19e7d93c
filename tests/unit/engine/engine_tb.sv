`timescale 1ns / 1ps

module engine_tb;
  import urc_pkg::*;

  localparam int RECORDS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic [7:0]   upd_block = '0;
  logic [127:0] upd_x = '0;
  logic [31:0]  upd_ref = '0;
  logic         upd_init = 1'b0;
  logic         upd_dd = 1'b0;
  logic [12:0]  upd_slot_id = '0;
  logic [7:0]   upd_error = '0;
  logic [17:0]  cfg_forget = '0;
  logic         fs_rd_valid;
  logic [7:0]   fs_rd_addr;
  logic [511:0] fs_rd_data;
  logic         wb_valid;
  logic [7:0]   wb_block;
  logic [511:0] wb_data;
  logic         wb_dd;
  logic [7:0]   wb_error;
  logic         clamp_pulse;
  logic         preloading = 1'b0;
  logic [7:0]   preload_block = '0;
  logic         fs_wr_valid;
  logic [7:0]   fs_wr_addr;
  logic [511:0] fs_wr_data;

  logic [735:0] records [RECORDS];
  logic [511:0] preload [256];
  string        name;
  int           count;
  int           issued;
  int           checked;
  int           dropped;
  int           errors;
  longint       cycle;
  longint       issue_cycle [$];
  int           issue_record [$];

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  urc_rotation_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (upd_valid),
    .upd_block   (upd_block),
    .upd_x       (upd_x),
    .upd_ref     (upd_ref),
    .upd_init    (upd_init),
    .upd_dd      (upd_dd),
    .upd_slot_id (upd_slot_id),
    .upd_error   (upd_error),
    .cfg_forget  (cfg_forget),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_addr  (fs_rd_addr),
    .fs_rd_data  (fs_rd_data),
    .wb_valid    (wb_valid),
    .wb_block    (wb_block),
    .wb_data     (wb_data),
    .wb_dd       (wb_dd),
    .wb_error    (wb_error),
    .clamp_pulse (clamp_pulse)
  );

  assign fs_wr_valid = preloading | wb_valid;
  assign fs_wr_addr = preloading ? preload_block : wb_block;
  assign fs_wr_data = preloading ? preload[preload_block] : wb_data;

  urc_factor_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_addr  (fs_rd_addr),
    .fs_rd_data  (fs_rd_data),
    .fs_wr_valid (fs_wr_valid),
    .fs_wr_addr  (fs_wr_addr),
    .fs_wr_data  (fs_wr_data)
  );

  // write-back check
  always @(negedge clk) begin
    if (rst_n && wb_valid) begin
      logic [735:0] record;
      longint       issued_at;
      int           index;
      if (issue_record.size() == 0) begin
        $display("FAIL unexpected write-back of block %0d", wb_block);
        errors++;
      end else begin
        index = issue_record.pop_front();
        issued_at = issue_cycle.pop_front();
        record = records[index];
        if (wb_data !== record[735:224] || wb_block !== record[206:199] || wb_dd !== record[208]
            || wb_error !== record[198:191] || clamp_pulse !== record[217]
            || cycle - issued_at != longint'(ENGINE_WRITE_CYCLE)) begin
          errors++;
          if (errors <= 5) begin
            $display("FAIL update %0d block %0d after %0d cycles clamp %0b/%0b", index, wb_block,
                     cycle - issued_at, clamp_pulse, record[217]);
            $display("  got      %0128h", wb_data);
            $display("  expected %0128h", record[735:224]);
          end
        end
        checked++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "random";
    end
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '1;
    end
    $readmemh({"tests/cases/engine/", name, ".updates.hex"}, records);
    $readmemh({"tests/cases/engine/", name, ".preload.hex"}, preload);
    count = 0;
    dropped = 0;
    while (count < RECORDS && records[count] != '1) begin
      dropped += int'(records[count][218]);
      count++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    preloading = 1'b1;
    for (int block = 0; block < 256; block++) begin
      preload_block = 8'(block);
      @(negedge clk);
    end
    preloading = 1'b0;
    repeat (8) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      logic [735:0] record;
      record = records[index];
      repeat (int'(record[216:209]) * UPDATE_INTERVAL) @(negedge clk);
      upd_valid = 1'b1;
      upd_x = record[127:0];
      upd_ref = record[159:128];
      cfg_forget = record[177:160];
      upd_slot_id = record[190:178];
      upd_error = record[198:191];
      upd_block = record[206:199];
      upd_init = record[207];
      upd_dd = record[208];
      issued++;
      @(negedge clk);
      upd_valid = 1'b0;
      upd_x = 'x;
      upd_ref = 'x;
      if (record[218]) begin
        // reset in mid-update, and the next issue in the first cycle after it ends
        repeat (10) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        issue_cycle.push_back(cycle - 1);
        issue_record.push_back(index);
        repeat (UPDATE_INTERVAL - 1) @(negedge clk);
      end
    end
    repeat (ENGINE_WRITE_CYCLE + 4) @(negedge clk);

    if (checked != count - dropped) begin
      $display("FAIL %0d of %0d write-backs seen", checked, count - dropped);
      errors++;
    end
    $display("case %s: %0d updates at interval %0d, %0d write-backs checked, %0d mismatches",
             name, count, UPDATE_INTERVAL, checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
