`timescale 1ns/1ps
module merge_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   comb_valid;
  logic [7:0]   comb_ready;
  logic [511:0] comb_data;
  logic [31:0]  comb_symbol;
  logic [95:0]  comb_sc;
  logic [7:0]   comb_last;
  logic         dm_valid;
  logic         dm_ready;
  logic [127:0] dm_data;
  logic [2:0]   dm_cell;
  logic [3:0]   dm_symbol;
  logic [11:0]  dm_sc;
  logic         dm_last;

  urc_output_merge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .comb_valid  (comb_valid),
    .comb_ready  (comb_ready),
    .comb_data   (comb_data),
    .comb_symbol (comb_symbol),
    .comb_sc     (comb_sc),
    .comb_last   (comb_last),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_data     (dm_data),
    .dm_cell     (dm_cell),
    .dm_symbol   (dm_symbol),
    .dm_sc       (dm_sc),
    .dm_last     (dm_last)
  );

  always #0.5 clk = !clk;

  logic [80:0]  sources [8][$];
  logic [147:0] expected [8][$];
  int           completed [8][$];
  int           sent [8];
  int           total_expected = 0;
  int           received = 0;
  int           blocks = 0;
  int           errors = 0;
  int           cycle = 0;
  int           last_activity = 0;
  int           longest_wait = 0;
  int           held_off [8] = '{default: 0};
  int           longest_hold_off = 0;
  int           wait_limit;
  int           gap_percent;
  int           ready_percent;
  int           rotate;
  logic [7:0]   offer;
  logic [2:0]   previous_cell = 3'd7;
  logic         held = 1'b0;
  logic [147:0] held_beat;

  initial begin
    string name;
    int    handle;
    int    value;
    logic [83:0]  source;
    logic [147:0] beat;
    if (!$value$plusargs("vectors=%s", name)) name = "build/top/merge/run";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 50;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 80;
    if (!$value$plusargs("rotate=%d", rotate)) rotate = 0;
    if (!$value$plusargs("wait=%d", wait_limit)) wait_limit = 0;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    void'($urandom(value));
    handle = $fopen({name, ".source.hex"}, "r");
    while ($fscanf(handle, "%h", source) == 1) begin
      sources[source[83:81]].push_back(source[80:0]);
    end
    $fclose(handle);
    handle = $fopen({name, ".dm.hex"}, "r");
    while ($fscanf(handle, "%h", beat) == 1) begin
      expected[beat[147:145]].push_back(beat);
      total_expected++;
    end
    $fclose(handle);
    for (int k = 0; k < 8; k++) begin
      sent[k] = 0;
    end
  end

  // partition sources: {last, sc, symbol, data}
  always_ff @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!(comb_valid[k] && !comb_ready[k])) begin
        offer[k] <= rst_n && ($urandom_range(99) >= gap_percent);
      end
    end
    dm_ready <= ($urandom_range(99) < ready_percent);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      comb_valid[k] = offer[k] && (sources[k].size() > sent[k]);
      {comb_last[k], comb_sc[12*k +: 12], comb_symbol[4*k +: 4], comb_data[64*k +: 64]} =
        (sources[k].size() > sent[k]) ? sources[k][sent[k]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 6) begin
      rst_n <= 1'b1;
    end
    if (!rst_n && cycle > 1 && (dm_valid || comb_ready != 8'd0)) begin
      $display("FAIL: merge active in reset");
      errors <= errors + 1;
    end
    for (int k = 0; k < 8; k++) begin
      held_off[k] <= (rst_n && cycle > 7 && !comb_ready[k]) ? held_off[k] + 1 : 0;
      if (held_off[k] > longest_hold_off) begin
        longest_hold_off <= held_off[k];
      end
      if (wait_limit != 0 && held_off[k] > wait_limit - 1) begin
        $display("FAIL: partition %0d held off for %0d cycles", k, held_off[k]);
        errors <= errors + 1;
      end
      if (comb_valid[k] && comb_ready[k]) begin
        sent[k] <= sent[k] + 1;
        last_activity <= cycle;
        if (sent[k] % 2 == 1) begin
          completed[k].push_back(cycle);
        end
      end
    end
  end

  // demapper side
  always_ff @(posedge clk) begin
    if (held && held_beat != {dm_cell, dm_symbol, dm_sc, dm_last, dm_data}) begin
      $display("FAIL: demapper beat changed while dm_ready was low");
      errors <= errors + 1;
    end
    held <= dm_valid && !dm_ready;
    held_beat <= {dm_cell, dm_symbol, dm_sc, dm_last, dm_data};
    if (dm_valid && dm_ready) begin
      int waited;
      logic busy_all;
      last_activity <= cycle;
      received <= received + 1;
      previous_cell <= dm_cell;
      blocks <= blocks + int'(dm_last);

      // strict rotation while every partition keeps a pair waiting
      busy_all = 1'b1;
      for (int k = 0; k < 8; k++) begin
        busy_all = busy_all && (sources[k].size() > sent[k] + 8);
      end
      if (rotate != 0 && received >= 16 && busy_all && dm_cell != 3'(previous_cell + 3'd1)) begin
        $display("FAIL: pair of cell %0d after cell %0d with every partition waiting", dm_cell, previous_cell);
        errors <= errors + 1;
      end

      if (completed[dm_cell].size() != 0) begin
        waited = cycle - completed[dm_cell].pop_front();
        if (waited > longest_wait) begin
          longest_wait <= waited;
        end
        if (wait_limit != 0 && waited > wait_limit) begin
          $display("FAIL: pair of cell %0d waited %0d cycles", dm_cell, waited);
          errors <= errors + 1;
        end
      end

      if (expected[dm_cell].size() == 0) begin
        $display("FAIL: unexpected beat of cell %0d", dm_cell);
        errors <= errors + 1;
      end else begin
        if (expected[dm_cell][0] != {dm_cell, dm_symbol, dm_sc, dm_last, dm_data}) begin
          $display("FAIL: cell %0d symbol %0d sc %0d last %b data %h, expected symbol %0d sc %0d last %b data %h",
                   dm_cell, dm_symbol, dm_sc, dm_last, dm_data, expected[dm_cell][0][144:141],
                   expected[dm_cell][0][140:129], expected[dm_cell][0][128], expected[dm_cell][0][127:0]);
          errors <= errors + 1;
        end
        void'(expected[dm_cell].pop_front());
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && cycle > last_activity + 60) begin
      if (received != total_expected) begin
        $display("FAIL: %0d of %0d demapper beats", received, total_expected);
      end else if (errors == 0) begin
        $display("merge: %0d blocks, %0d demapper beats in %0d cycles, longest pair wait %0d cycles, ready low %0d",
                 blocks, received, cycle, longest_wait, longest_hold_off);
        $display("PASS");
      end
      $finish;
    end
    if (errors > 10 || cycle > 1000000) begin
      $display("FAIL: stopped at cycle %0d with %0d errors", cycle, errors);
      $finish;
    end
  end

endmodule
