module part_smoke_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        ul_valid = 1'b0;
  logic        ul_ready;
  logic [63:0] ul_data = '0;
  logic        ul_last = 1'b0;
  logic        re_valid;
  logic        re_ready = 1'b1;
  logic [63:0] re_data;
  logic [3:0]  re_symbol;
  logic [11:0] re_sc;
  logic        re_last;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [7:0]  cfg_data = '0;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;

  urc_part dut (.*);

  always #1 clk_core = ~clk_core;

  logic [66:0] beats_in [0:131071];
  logic [83:0] expected [0:32767];
  logic [39:0] config_writes [0:63];
  logic [31:0] register_expected [0:15];
  int          beat_count;
  int          expected_count;
  int          write_count;
  int          update_expected;
  int          after_reset;
  int          before_reset = 0;
  int          errors = 0;
  int          received = 0;
  longint      cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic send_byte(input logic [7:0] value);
    cfg_valid = 1'b1;
    cfg_data = value;
    @(posedge clk_core);
    while (!cfg_ready) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    cfg_valid = 1'b0;
  endtask

  task automatic read_word(input logic [5:0] word, output logic [31:0] value);
    int bytes;
    send_byte({2'b10, word});
    bytes = 0;
    while (bytes < 4) begin
      @(posedge clk_core);
      if (cfg_rvalid) begin
        value[8 * bytes +: 8] = cfg_rdata;
        bytes++;
      end
    end
  endtask

  // no port takes or offers a transfer from the first edge in reset on
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (reset_seen && !dut.rst_n && (re_valid || cfg_ready || ul_ready || cfg_rvalid)) begin
      errors++;
      $display("MISMATCH a port is active in reset: re_valid %0d cfg_ready %0d ul_ready %0d cfg_rvalid %0d",
               re_valid, cfg_ready, ul_ready, cfg_rvalid);
    end
    reset_seen <= !dut.rst_n;
  end

  // combined beats against the model, in emission order
  longint previous_beat = -1;
  logic   previous_last = 1'b1;
  longint gap_total = 0;
  int     gap_count = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && re_valid && re_ready) begin
      logic [83:0] want;
      want = expected[received];
      if ({re_last, re_symbol, re_sc, re_data} !== want[80:0]) begin
        errors++;
        if (errors < 6) begin
          $display("MISMATCH beat %0d: symbol %0d sc %0d last %0d data %016h, expected symbol %0d sc %0d last %0d data %016h",
                   received, re_symbol, re_sc, re_last, re_data, want[79:76], want[75:64], want[80], want[63:0]);
        end
      end
      if (!previous_last) begin
        gap_total += cycle - previous_beat;
        gap_count++;
      end
      previous_beat = cycle;
      previous_last = re_last;
      received++;
    end
  end

  // updates: interval while the window is busy, and issue to write-back
  longint issue_times [$];
  longint first_issue = -1;
  longint last_issue = 0;
  int     updates = 0;
  longint longest = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.upd_valid) begin
      issue_times.push_back(cycle);
      if (first_issue < 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
      updates++;
    end
    if (rst_core_n && dut.fs_wr_valid) begin
      longint latency;
      latency = cycle - issue_times.pop_front();
      if (latency > longest) begin
        longest = latency;
      end
    end
  end

  initial begin
    logic [31:0] value;
    $readmemh("build/control/smoke_beats.hex", beats_in);
    $readmemh("build/control/smoke_expected.hex", expected);
    $readmemh("build/control/smoke_config.hex", config_writes);
    $readmemh("build/control/smoke_registers.hex", register_expected);
    void'($value$plusargs("beats=%d", beat_count));
    void'($value$plusargs("expected=%d", expected_count));
    void'($value$plusargs("writes=%d", write_count));
    void'($value$plusargs("updates=%d", update_expected));
    void'($value$plusargs("after_reset=%d", after_reset));

    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    for (int w = 0; w < write_count; w++) begin
      send_byte({2'b01, config_writes[w][37:32]});
      for (int i = 0; i < 4; i++) begin
        send_byte(config_writes[w][8 * i +: 8]);
      end
    end

    for (int b = 0; b < beat_count; b++) begin
      if (beats_in[b][65]) begin
        repeat (4000) @(negedge clk_core);
        continue;
      end
      if (beats_in[b][66]) begin
        ul_valid = 1'b0;
        rst_core_n = 1'b0;
        repeat (8) @(negedge clk_core);
        before_reset = received;
        if (received > after_reset) begin
          errors++;
          $display("MISMATCH %0d beats before the reset, the model gives %0d", received, after_reset);
        end
        received = after_reset;
        updates = 0;
        first_issue = -1;
        issue_times.delete();
        rst_core_n = 1'b1;
        for (int w = 0; w < write_count; w++) begin
          send_byte({2'b01, config_writes[w][37:32]});
          for (int i = 0; i < 4; i++) begin
            send_byte(config_writes[w][8 * i +: 8]);
          end
        end
        continue;
      end
      ul_valid = 1'b1;
      ul_data = beats_in[b][63:0];
      ul_last = beats_in[b][64];
      @(posedge clk_core);
      while (!ul_ready) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
    end
    ul_valid = 1'b0;

    while (received < expected_count || updates < update_expected) begin
      @(negedge clk_core);
    end
    repeat (100) @(negedge clk_core);

    // status words against the model
    for (int r = 0; r < 4; r++) begin
      read_word(6'h20 + 6'(r), value);
      if (value !== register_expected[r]) begin
        errors++;
        $display("MISMATCH register %02h: %08h expected %08h", 8'h20 + r, value, register_expected[r]);
      end
    end
    if (updates != update_expected) begin
      errors++;
      $display("MISMATCH updates %0d expected %0d", updates, update_expected);
    end
    $display("beats %0d (%0d before a reset) updates %0d mismatches %0d", received, before_reset, updates, errors);
    $display("FIGURE update_cycles %0.2f", real'(last_issue - first_issue) / real'(updates - 1));
    $display("FIGURE re_cycles %0.2f", real'(gap_total) / real'(2 * gap_count));
    $display("FIGURE update_latency_cycles %0d", longest);
    if (errors == 0 && received == expected_count && expected_count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL watchdog at beat %0d of %0d, updates %0d", received, expected_count, updates);
    $finish;
  end

endmodule
