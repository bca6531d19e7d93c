`timescale 1ns / 1ps

module urc_part_tb;

  import urc_pkg::*;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int PHASES = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 60000;
  localparam int SETTLE_CYCLES = 1000;
  localparam longint CYCLE_LIMIT = 1100000;
  localparam int CARRIER_SC = 12 * PRBS;
  localparam int UPDATES_PER_SYMBOL = (BLOCKS - 1) * UPDATES_PER_BLOCK + UPDATES_PER_BLOCK / 2;
  localparam int SYMBOL_CYCLES = 37946;

  // command codes of the stimulus file
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_MODE = 8'h07;

  logic        clk_core;
  logic        rst_core_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        ul_valid;
  logic        ul_ready;
  logic [63:0] ul_data;
  logic        ul_last;
  logic        re_valid;
  logic        re_ready;
  logic [63:0] re_data;
  logic [3:0]  re_symbol;
  logic [11:0] re_sc;
  logic        re_last;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [7:0]  cfg_data;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;

  urc_part dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ul_valid   (ul_valid),
    .ul_ready   (ul_ready),
    .ul_data    (ul_data),
    .ul_last    (ul_last),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data    (re_data),
    .re_symbol  (re_symbol),
    .re_sc      (re_sc),
    .re_last    (re_last),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_data   (cfg_data),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // run selection
  string test_name;
  int unsigned seed;
  logic [95:0] stim [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];

  // expected REs, chained per key so that a repeated key is matched in order
  int head [longint];
  int tail [longint];
  int chain [EXPECT_DEPTH];
  int remaining [PHASES];
  int phase;

  // random streams
  logic [31:0] ul_random;
  logic [31:0] re_random;
  logic [31:0] cfg_random;
  int ul_gap_chance;
  int ul_gap_max;
  int re_stall_chance;
  int re_hold_chance;
  int cfg_gap_chance;

  // status
  int errors;
  int res_checked;
  int reads_checked;
  longint cycle;
  longint progress_cycle;
  bit started;
  bit quiet_wait;
  int reset_edges;

  // configuration engine
  logic [95:0] cfg_queue [$];
  bit cfg_sending;
  logic [69:0] read_queue [$];
  int reads_open;
  int read_bytes;
  int write_bytes;
  logic [31:0] read_word;
  longint last_rvalid_cycle;

  // output stream
  bit re_stalled;
  logic [80:0] re_held;
  bit in_block;
  int block_sc;
  int block_symbol;
  longint previous_beat_cycle;
  bit ready_dropped;

  // figures
  longint beat_gap_sum;
  longint beat_gap_count;
  longint symbol_last_cycle [SYMBOLS];
  int symbol_res [SYMBOLS];
  bit measuring;

  function automatic logic [31:0] step_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic longint re_key(input int phase_number, input int symbol, input int sc);
    return (longint'(phase_number) << 16) | (longint'(symbol) << 12) | longint'(sc);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d REs and %0d register reads checked in %0d cycles", test_name, res_checked, reads_checked, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // clock
  initial begin
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge clk_core) begin
    if (quiet_wait) begin
      progress_cycle <= cycle;
    end
    if (cycle - progress_cycle > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no progress, phase %0d with %0d REs outstanding, %0d configuration commands queued",
                     phase, remaining[phase], cfg_queue.size()));
      finish_run();
    end
  end

  // re_ready back-pressure
  always @(negedge clk_core) begin
    re_random = step_random(re_random);
    if (!re_ready && int'(re_random[15:8]) < re_hold_chance) begin
      re_ready = 1'b0;
    end else begin
      re_ready = (re_random[7:0] >= 8'(re_stall_chance));
    end
  end

  function automatic int ul_gap();
    ul_random = step_random(ul_random);
    if (int'(ul_random[7:0]) < ul_gap_chance) begin
      return 1 + int'(ul_random[15:8]) % ul_gap_max;
    end
    return 0;
  endfunction

  // inputs change only at the falling edge, and a beat counts as sent when ready is seen high
  // there, because the design's port flops take it at the next rising edge
  task automatic send_beat(input logic [63:0] data, input logic last);
    int gap;
    gap = ul_gap();
    repeat (gap) begin
      @(negedge clk_core);
      ul_valid = 1'b0;
    end
    @(negedge clk_core);
    ul_valid = 1'b1;
    ul_data = data;
    ul_last = last;
    while (!ul_ready) begin
      @(negedge clk_core);
    end
  endtask

  task automatic stop_beats();
    if (ul_valid) begin
      @(negedge clk_core);
      ul_valid = 1'b0;
    end
  endtask

  task automatic wait_configuration();
    while (cfg_queue.size() > 0 || cfg_sending || read_queue.size() > 0 || reads_open > 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_outputs();
    while (remaining[phase] > 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic load_expected();
    int index;
    longint key;
    index = 0;
    while (index < EXPECT_DEPTH && !expected[index][63]) begin
      key = re_key(int'(expected[index][59:48]), int'(expected[index][47:44]), int'(expected[index][43:32]));
      chain[index] = -1;
      if (head.exists(key)) begin
        chain[tail[key]] = index;
      end else begin
        head[key] = index;
      end
      tail[key] = index;
      remaining[int'(expected[index][59:48])]++;
      index++;
    end
  endtask

  // stimulus
  initial begin
    int index;
    logic [95:0] command;
    int hold;
    logic [1:0] held;

    scan_en = 1'b0;
    test_mode = $test$plusargs("test_mode");
    scan_in = '0;
    rst_core_n = 1'b1;
    ul_valid = 1'b0;
    ul_data = '0;
    ul_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    re_ready = 1'b0;
    cycle = 0;
    progress_cycle = 0;
    errors = 0;
    res_checked = 0;
    reads_checked = 0;
    phase = 0;
    started = 1'b0;
    quiet_wait = 1'b0;
    reset_edges = 0;
    cfg_sending = 1'b0;
    reads_open = 0;
    read_bytes = 0;
    write_bytes = 0;
    read_word = '0;
    last_rvalid_cycle = 0;
    re_stalled = 1'b0;
    re_held = '0;
    in_block = 1'b0;
    block_sc = 0;
    block_symbol = 0;
    previous_beat_cycle = 0;
    ready_dropped = 1'b1;
    beat_gap_sum = 0;
    beat_gap_count = 0;
    measuring = 1'b0;
    ul_gap_chance = 0;
    ul_gap_max = 1;
    re_stall_chance = 0;
    re_hold_chance = 0;
    cfg_gap_chance = 0;
    for (int p = 0; p < PHASES; p++) begin
      remaining[p] = 0;
    end
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_last_cycle[s] = 0;
      symbol_res[s] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ul_random = 32'h9E3779B9 ^ seed;
    re_random = 32'h85EBCA6B ^ (seed << 1);
    cfg_random = 32'hC2B2AE35 ^ (seed << 2);
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = 64'h8000_0000_0000_0000;
    end
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    $readmemh({"tests/cases/part/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/part/", test_name, ".expect.hex"}, expected);
    load_expected();

    // a falling edge on the reset port, since an async reset that starts low may never be seen
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    started = 1'b1;
    repeat (4) @(negedge clk_core);

    index = 0;
    forever begin
      command = stim[index];
      index++;
      case (command[95:88])
        OP_BEAT: begin
          send_beat(command[63:0], command[64]);
        end
        OP_WRITE, OP_READ: begin
          cfg_queue.push_back(command);
        end
        OP_DRAIN: begin
          stop_beats();
          if (command[31:0] != 0) begin
            quiet_wait = 1'b1;
            repeat (int'(command[31:0])) @(negedge clk_core);
            quiet_wait = 1'b0;
          end
          wait_configuration();
          wait_outputs();
          // updates go on after a block's last RE, and the status counters follow them
          repeat (SETTLE_CYCLES) @(negedge clk_core);
          phase++;
        end
        OP_RESET: begin
          stop_beats();
          wait_configuration();
          repeat (int'(command[63:48])) @(negedge clk_core);
          @(negedge clk_core);
          rst_core_n = 1'b0;
          hold = int'(command[31:0]);
          held = command[33:32];
          fork
            begin
              repeat (hold) @(negedge clk_core);
              if ((held[0] && !ul_valid) || (held[1] && !cfg_valid)) begin
                fail("an access meant to be held through the reset was not presented at its end");
              end
              rst_core_n = 1'b1;
            end
          join_none
          @(negedge clk_core);
        end
        OP_SYNC: begin
          wait_configuration();
        end
        OP_MODE: begin
          ul_gap_chance = int'(command[7:0]);
          ul_gap_max = (command[15:8] == 0) ? 1 : int'(command[15:8]);
          re_stall_chance = int'(command[23:16]);
          cfg_gap_chance = int'(command[31:24]);
          measuring = command[32];
          re_hold_chance = int'(command[47:40]);
        end
        default: begin
          break;
        end
      endcase
    end

    stop_beats();
    wait_configuration();
    wait_outputs();
    repeat (500) @(negedge clk_core);
    if (re_stalled || in_block) begin
      fail("output stream stopped inside a block");
    end
    if (test_name == "workload") begin
      report_figures();
    end
    finish_run();
  end

  // configuration commands
  task automatic send_byte(input logic [7:0] value);
    cfg_random = step_random(cfg_random);
    if (int'(cfg_random[7:0]) < cfg_gap_chance) begin
      repeat (1 + int'(cfg_random[11:8])) begin
        @(negedge clk_core);
        cfg_valid = 1'b0;
      end
    end
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_data = value;
    while (!cfg_ready) begin
      @(negedge clk_core);
    end
  endtask

  initial begin
    logic [95:0] command;
    forever begin
      @(negedge clk_core);
      cfg_valid = 1'b0;
      while (cfg_queue.size() > 0) begin
        command = cfg_queue.pop_front();
        cfg_sending = 1'b1;
        if (command[95:88] == OP_WRITE) begin
          send_byte({2'b01, command[37:32]});
          for (int b = 0; b < 4; b++) begin
            send_byte(command[8*b +: 8]);
          end
        end else begin
          read_queue.push_back(command[69:0]);
          send_byte({2'b10, command[69:64]});
        end
        cfg_sending = 1'b0;
      end
    end
  end

  // configuration bus monitor
  always @(posedge clk_core) begin
    logic [69:0] request;

    if (!rst_core_n) begin
      if (started && reset_edges >= 1) begin
        if (ul_valid && ul_ready) begin
          fail("ul_ beat accepted in reset");
        end
        if (cfg_valid && cfg_ready) begin
          fail("cfg_ byte accepted in reset");
        end
        if (re_valid) begin
          fail("re_valid asserted in reset");
        end
        if (cfg_rvalid) begin
          fail("cfg_rvalid asserted in reset");
        end
      end
      reads_open = 0;
      read_bytes = 0;
      write_bytes = 0;
    end else if (started) begin
      if (cfg_rvalid) begin
        progress_cycle <= cycle;
        if (reads_open == 0 || read_queue.size() == 0) begin
          fail("cfg_rvalid without an open read");
        end else begin
          if (read_bytes > 0 && last_rvalid_cycle != cycle - 1) begin
            fail("read bytes not in consecutive cycles");
          end
          last_rvalid_cycle = cycle;
          read_word[8*read_bytes +: 8] = cfg_rdata;
          read_bytes++;
          if (read_bytes == 4) begin
            request = read_queue.pop_front();
            if ((read_word & request[63:32]) != (request[31:0] & request[63:32])) begin
              fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                             request[69:64], read_word, request[31:0], request[63:32]));
            end
            read_bytes = 0;
            reads_open--;
            reads_checked++;
          end
        end
      end

      if (cfg_valid && cfg_ready) begin
        progress_cycle <= cycle;
        if (reads_open > 0) begin
          fail("cfg_ byte accepted before the read data was returned");
        end
        if (write_bytes > 0) begin
          write_bytes--;
        end else if (cfg_data[7:6] == 2'b01) begin
          write_bytes = 4;
        end else if (cfg_data[7:6] == 2'b10) begin
          reads_open++;
        end
      end
    end
  end

  // combined REs
  task automatic check_re(input int symbol, input int sc, input logic [31:0] value);
    longint key;
    int index;
    key = re_key(phase, symbol, sc);
    if (!head.exists(key) || head[key] < 0) begin
      fail($sformatf("extra RE symbol %0d sc %0d value %08h", symbol, sc, value));
      return;
    end
    index = head[key];
    head[key] = chain[index];
    remaining[phase]--;
    res_checked++;
    if (expected[index][31:0] != value) begin
      fail($sformatf("RE symbol %0d sc %0d is (%0d, %0d), expected (%0d, %0d)", symbol, sc,
                     $signed(value[15:0]), $signed(value[31:16]),
                     $signed(expected[index][15:0]), $signed(expected[index][31:16])));
    end
  endtask

  always @(posedge clk_core) begin
    int sc;
    int symbol;
    bit last_expected;

    if (!rst_core_n) begin
      if (started && reset_edges == 0) begin
        if (re_valid && re_ready) begin
          check_re(int'(re_symbol), int'(re_sc), re_data[31:0]);
          check_re(int'(re_symbol), int'(re_sc) + 1, re_data[63:32]);
        end
        remaining[phase] = 0;
        phase++;
      end
      reset_edges <= reset_edges + 1;
      re_stalled = 1'b0;
      in_block = 1'b0;
      ready_dropped = 1'b1;
    end else begin
      reset_edges <= 0;
    end

    if (rst_core_n && started) begin
      if (re_stalled && (!re_valid || {re_data, re_symbol, re_sc, re_last} != re_held)) begin
        fail("re_ beat withdrawn or changed while stalled");
      end
      re_stalled = re_valid && !re_ready;
      re_held = {re_data, re_symbol, re_sc, re_last};
      if (!re_ready) begin
        ready_dropped = 1'b1;
      end

      if (re_valid && re_ready) begin
        progress_cycle <= cycle;
        sc = int'(re_sc);
        symbol = int'(re_symbol);

        if (!in_block) begin
          if (sc % 24 != 0 || sc >= CARRIER_SC || symbol >= SYMBOLS) begin
            fail($sformatf("block starts at symbol %0d sc %0d", symbol, sc));
          end
          block_sc = sc;
          block_symbol = symbol;
        end else begin
          if (sc != block_sc + 2 || symbol != block_symbol) begin
            fail($sformatf("beat symbol %0d sc %0d follows symbol %0d sc %0d in one block", symbol, sc,
                           block_symbol, block_sc));
          end
          if (!ready_dropped) begin
            beat_gap_sum += cycle - previous_beat_cycle;
            beat_gap_count++;
          end
          block_sc = sc;
        end
        last_expected = (sc % 24 == 22) || (sc == CARRIER_SC - 2);
        if (re_last != last_expected) begin
          fail($sformatf("re_last is %0b at symbol %0d sc %0d", re_last, symbol, sc));
        end
        in_block = !re_last;
        previous_beat_cycle = cycle;
        ready_dropped = 1'b0;

        check_re(symbol, sc, re_data[31:0]);
        check_re(symbol, sc + 1, re_data[63:32]);

        if (measuring && symbol < SYMBOLS) begin
          symbol_last_cycle[symbol] = cycle;
          symbol_res[symbol] += 2;
        end
      end
    end
  end

  // ul_ progress
  always @(posedge clk_core) begin
    if (rst_core_n && ul_valid && ul_ready) begin
      progress_cycle <= cycle;
    end
  end

  // the engine is in steady state from the last RE of the second full symbol on, since the first
  // symbol also holds the window filling and the first pair the change from DMRS to decisions
  task automatic report_figures();
    int full [SYMBOLS];
    int symbols;
    longint longest;
    longint span;
    symbols = 0;
    longest = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (symbol_res[s] == CARRIER_SC) begin
        full[symbols] = s;
        if (symbols > 0 && symbol_last_cycle[s] - symbol_last_cycle[full[symbols - 1]] > longest) begin
          longest = symbol_last_cycle[s] - symbol_last_cycle[full[symbols - 1]];
        end
        symbols++;
      end
    end
    if (symbols < 3 || beat_gap_count == 0) begin
      fail("workload gave too few full symbols to measure");
      return;
    end
    span = symbol_last_cycle[full[symbols - 1]] - symbol_last_cycle[full[1]];
    $display("FIGURE update_cycles %0.3f", real'(span) / real'((symbols - 2) * UPDATES_PER_SYMBOL));
    $display("FIGURE rotation_multipliers %0d", ROTATION_MULTIPLIERS);
    $display("FIGURE re_cycles %0.3f", real'(beat_gap_sum) / real'(2 * beat_gap_count));
    $display("FIGURE update_latency_cycles %0d", ENGINE_WRITE_CYCLE);
    $display("FIGURE symbol_cycles %0d", longest);

    // the specification's rates
    if (span * ROTATION_MULTIPLIERS > longint'(FACTOR_FRAME) * (symbols - 2) * UPDATES_PER_SYMBOL) begin
      fail("update_cycles above 40 / ROTATION_MULTIPLIERS");
    end
    if (beat_gap_sum > longint'(2 * RE_INTERVAL) * beat_gap_count) begin
      fail("re_cycles above RE_INTERVAL");
    end
    if (ENGINE_WRITE_CYCLE > UPDATE_LATENCY_MAX) begin
      fail("update latency above UPDATE_LATENCY_MAX");
    end
    if (longest > SYMBOL_CYCLES) begin
      fail("symbol_cycles above the 37,946 cycles of a symbol");
    end
  endtask

endmodule
