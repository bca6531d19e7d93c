`timescale 1ns/1ps
module top_tb;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [15:0]  scan_out;
  logic         uplane_tvalid;
  logic         uplane_tready;
  logic [127:0] uplane_tdata;
  logic [15:0]  uplane_tkeep;
  logic         uplane_tlast;
  logic         dm_valid;
  logic         dm_ready;
  logic [127:0] dm_data;
  logic [2:0]   dm_cell;
  logic [3:0]   dm_symbol;
  logic [11:0]  dm_sc;
  logic         dm_last;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  urc_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'hA5C3),
    .scan_out      (scan_out),
    .uplane_tvalid (uplane_tvalid),
    .uplane_tready (uplane_tready),
    .uplane_tdata  (uplane_tdata),
    .uplane_tkeep  (uplane_tkeep),
    .uplane_tlast  (uplane_tlast),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_data       (dm_data),
    .dm_cell       (dm_cell),
    .dm_symbol     (dm_symbol),
    .dm_sc         (dm_sc),
    .dm_last       (dm_last),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp)
  );

  always #0.4705 clk_core = !clk_core;
  always #1.25 clk_fab = !clk_fab;

  logic [144:0] beats [$];
  logic [15:0]  blocks [8][$];
  int           sent = 0;
  int           dm_beats = 0;
  int           dm_blocks = 0;
  int           expected_blocks = 0;
  int           errors = 0;
  int           beat_in_block [8] = '{default: 0};
  int           ready_percent;
  int           corrupt = 0;
  logic         streaming = 1'b0;
  logic         checking = 1'b1;
  logic         resume = 1'b0;
  int           resume_at = 0;
  logic         reset_seen = 1'b0;

  // one message with one section of two PRBs for a cell and antenna
  task automatic message(int target, int antenna, int symbol, int start, logic wanted = 1'b1);
    logic [7:0] bytes [$];
    int         payload;
    payload = 8 + 6 + 56;
    bytes = '{8'h10, 8'h00, 8'(payload >> 8), 8'(payload), 8'h00, 8'(target << 4 | antenna), 8'h00, 8'h80,
              8'h10, 8'h07, 8'h10, 8'(symbol), 8'h00, 8'(start >> 8), 8'(start), 8'd2, 8'h91, 8'h00};
    for (int k = 0; k < 56; k++) begin
      bytes.push_back(8'($urandom));
    end
    for (int first = 0; first < bytes.size(); first += 16) begin
      logic [144:0] beat;
      beat = '0;
      for (int k = 0; k < 16 && first + k < bytes.size(); k++) begin
        beat[8*k +: 8] = bytes[first + k];
        beat[128 + k] = 1'b1;
      end
      beat[144] = (first + 16 >= bytes.size());
      beats.push_back(beat);
    end
    if (wanted) begin
      blocks[target].push_back(16'(symbol << 8 | start / 2));
      expected_blocks++;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, output logic error);
    @(posedge clk_fab);
    #0.3;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    @(posedge clk_fab);
    while (!hreadyout) @(posedge clk_fab);
    #0.3;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    @(posedge clk_fab);
    while (!hreadyout) @(posedge clk_fab);
    error = hresp;
  endtask

  // U-plane source
  always_ff @(posedge clk_core) begin
    if (resume) begin
      sent <= resume_at;
    end else if (uplane_tvalid && uplane_tready) begin
      sent <= sent + 1;
    end
    reset_seen <= !rst_core_n;
    if (reset_seen && !rst_core_n && (uplane_tready || dm_valid)) begin
      $display("FAIL: port active in core reset");
      errors <= errors + 1;
    end
  end

  assign uplane_tvalid = streaming && (sent < beats.size());
  assign {uplane_tlast, uplane_tkeep, uplane_tdata} = (sent < beats.size()) ? beats[sent] : '0;

  // demapper
  always_ff @(negedge clk_core) begin
    dm_ready <= ($urandom_range(99) < ready_percent);
  end

  always_ff @(posedge clk_core) begin
    if (dm_valid && dm_ready && checking) begin
      logic [11:0] sc;
      logic [15:0] block;
      dm_beats <= dm_beats + 1;
      beat_in_block[dm_cell] <= dm_last ? 0 : beat_in_block[dm_cell] + 1;
      if (blocks[dm_cell].size() == 0) begin
        $display("FAIL: unexpected block beat of cell %0d", dm_cell);
        errors <= errors + 1;
      end else begin
        block = blocks[dm_cell][0];
        sc = 12'(24 * block[7:0] + 4 * beat_in_block[dm_cell]);
        if (corrupt != 0 && dm_blocks == 5) begin
          sc = sc ^ 12'd4;
        end
        if (dm_symbol != block[11:8] || dm_sc != sc || dm_last != (beat_in_block[dm_cell] == 5)
            || dm_data != {4'hB, sc + 12'd3, 4'h0, 12'(block[11:8]), 4'hA, sc + 12'd2, 4'h0, 12'(block[11:8]),
                           4'hB, sc + 12'd1, 4'h0, 12'(block[11:8]), 4'hA, sc, 4'h0, 12'(block[11:8])}) begin
          $display("FAIL: cell %0d symbol %0d sc %0d last %b data %h, expected symbol %0d sc %0d",
                   dm_cell, dm_symbol, dm_sc, dm_last, dm_data, block[11:8], sc);
          errors <= errors + 1;
        end
        if (dm_last) begin
          void'(blocks[dm_cell].pop_front());
          dm_blocks <= dm_blocks + 1;
        end
      end
    end
  end

  task automatic enable_cells();
    logic refused;
    // the core side answers ERROR until it has left reset
    do begin
      ahb_write(12'h004, 32'hFF, refused);
    end while (refused);
  endtask

  task automatic wait_blocks();
    fork
      begin
        while (dm_blocks < expected_blocks) @(posedge clk_core);
      end
      begin
        repeat (200000) @(posedge clk_core);
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk_core);
  endtask

  initial begin
    int   seed;
    int   interrupted;
    int   fresh;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 60;
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($urandom(seed));
    for (int start = 0; start < 40; start += 2) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int target = 0; target < 8; target++) begin
          message(target, antenna, 3 + (start / 10), 2 * target + 16 * (start / 2) % 256);
        end
      end
    end
    repeat (6) @(posedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    enable_cells();
    streaming = 1'b1;
    wait_blocks();

    // core reset alone in mid-message, then a fresh round from a message boundary
    interrupted = beats.size();
    for (int target = 0; target < 8; target++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        message(target, antenna, 9, 100 + 2 * target, 1'b0);
      end
    end
    fresh = beats.size();
    for (int start = 0; start < 8; start += 2) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        for (int target = 0; target < 8; target++) begin
          message(target, antenna, 11, 2 * target + 16 * start, 1'b1);
        end
      end
    end
    checking = 1'b0;
    while (sent < interrupted + 62) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    streaming = 1'b0;
    repeat (20) @(posedge clk_core);
    if (dut.u_regs.disabled_count != 16'd0 || dut.cell_enable != 8'd0) begin
      $display("FAIL: global registers kept through the core reset");
      errors++;
    end
    #0.2;
    resume_at = fresh;
    resume = 1'b1;
    @(posedge clk_core);
    #0.2;
    resume = 1'b0;
    rst_core_n = 1'b1;
    checking = 1'b1;
    enable_cells();
    streaming = 1'b1;
    wait_blocks();
    $display("- enable %h malformed %0d other %0d disabled %0d order %0d", dut.cell_enable, dut.u_regs.malformed_count,
             dut.u_regs.other_type_count, dut.u_regs.disabled_count, dut.u_regs.order_count);
    if (scan_out != 16'hA5C3) begin
      $display("FAIL: scan chains not passed through the partitions in order");
      errors++;
    end
    if (dm_blocks != expected_blocks) begin
      $display("FAIL: %0d of %0d blocks on the demapper link after %0d of %0d U-plane beats", dm_blocks,
               expected_blocks, sent, beats.size());
    end else if (errors == 0) begin
      $display("top: %0d U-plane beats, %0d blocks checked, %0d demapper beats, one core reset in mid-message",
               sent, dm_blocks, dm_beats);
      $display("PASS");
    end
    $finish;
  end

endmodule
