`timescale 1ns / 1ps

module urc_top_tb;

  // script operations, as written by tests/gen_top_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_WATCH = 8'h04;
  localparam logic [7:0] OP_WRITE_ANY = 8'h05;
  localparam logic [7:0] OP_READ_AFTER = 8'h06;
  localparam logic [7:0] OP_STREAM = 8'h07;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h08;
  localparam logic [7:0] OP_WAIT_DM = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h0B;
  localparam logic [7:0] OP_FAB_RESET = 8'h0C;
  localparam logic [7:0] OP_IDLE = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_DM_READY = 8'h0F;
  localparam logic [7:0] OP_GAPS = 8'h10;
  localparam logic [7:0] OP_WATCH_RUN = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_CORE_RESET_AFTER = 8'h13;

  localparam int AXIS_DEPTH = 131072;
  localparam int DM_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 4096;

  // a data phase longer than this is a hung bus
  localparam int AHB_WAIT_LIMIT = 32;

  // no accepted U-plane beat and no demapper beat for this long is a deadlock
  localparam int STALL_LIMIT = 20000;

  localparam int RESET_SETTLE = 4;
  localparam int DRAIN_CYCLES = 500;

  // clocks and resets
  real core_period_ns;
  real fab_period_ns;
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  // dut ports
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
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic         test_mode;

  urc_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // single slave, so the bus returns the slave's own ready
  assign ahb_hready = ahb_hreadyout;

  // test files
  string test_name;
  logic [151:0] axis_mem [0:AXIS_DEPTH-1];
  logic [151:0] dm_mem [0:DM_DEPTH-1];
  logic [127:0] script_mem [0:SCRIPT_DEPTH-1];
  int axis_count;
  int dm_count;

  // bench state
  longint cycle;
  longint fab_cycle;
  longint last_progress;
  int errors;
  int stream_sent;
  int stream_limit;
  int gap_percent;
  int ready_percent;
  int dm_received;
  int dm_discarded;
  int core_reset_age;
  int fab_reset_age;
  bit core_started;
  bit fab_started;
  int ahb_longest_wait;
  int ahb_last_wait;
  int timed_global_longest;
  int timed_partition_shortest;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    errors = errors + 1;
    if (errors >= 10) begin
      $finish;
    end
  endtask

  initial begin
    core_period_ns = 0.941;
    fab_period_ns = 2.5;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));

    // test mode: the reset ports drive the logic directly
    test_mode = $test$plusargs("test_mode");
    clk_core = 1'b0;
    clk_fab = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
  end

  always begin
    #(core_period_ns / 2.0);
    clk_core = ~clk_core;
  end

  // fabric clock starts a third of a core cycle late to avoid coincident edges at time zero
  initial begin
    #(core_period_ns / 3.0);
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      core_reset_age <= core_reset_age + 1;
      if (core_reset_age >= RESET_SETTLE) begin
        core_started <= 1'b1;
      end
    end else begin
      core_reset_age <= 0;
    end
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (!rst_fab_n) begin
      fab_reset_age <= fab_reset_age + 1;
      if (fab_reset_age >= RESET_SETTLE) begin
        fab_started <= 1'b1;
      end
    end else begin
      fab_reset_age <= 0;
    end
  end

  // The bench drives and samples on the falling edge, half a cycle away from every
  // edge at which the dut moves, so a handshake seen there is the one the next rising edge takes.

  // u-plane source
  bit stream_taken;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      uplane_tvalid = 1'b0;
      stream_taken = 1'b0;
    end else begin
      if (stream_taken) begin
        stream_sent = stream_sent + 1;
        last_progress = cycle;
      end
      if (!uplane_tvalid || stream_taken) begin
        if (stream_sent < stream_limit && $urandom_range(99) >= gap_percent) begin
          uplane_tvalid = 1'b1;
          uplane_tlast = axis_mem[stream_sent + 1][144];
          uplane_tkeep = axis_mem[stream_sent + 1][143:128];
          uplane_tdata = axis_mem[stream_sent + 1][127:0];
        end else begin
          uplane_tvalid = 1'b0;
        end
      end
      stream_taken = uplane_tvalid && uplane_tready;
    end
  end

  // expected beats are found by cell, symbol and subcarrier
  int key_head [0:524287];
  int key_next [0:DM_DEPTH-1];
  int key_tail [0:524287];

  function automatic int dm_key(input logic [2:0] cell_number, input logic [3:0] symbol, input logic [11:0] sc);
    return int'({cell_number, symbol, sc});
  endfunction

  task automatic load_expected();
    int key;
    for (int k = 0; k < 524288; k++) begin
      key_head[k] = 0;
      key_tail[k] = 0;
    end
    for (int i = 1; i <= dm_count; i++) begin
      key = dm_key(dm_mem[i][147:145], dm_mem[i][144:141], dm_mem[i][140:129]);
      key_next[i] = 0;
      if (key_head[key] == 0) begin
        key_head[key] = i;
      end else begin
        key_next[key_tail[key]] = i;
      end
      key_tail[key] = i;
    end
  endtask

  // expected beats below index limit are no longer owed after a core reset
  task automatic discard_expected(input int limit);
    for (int k = 0; k < 524288; k++) begin
      while (key_head[k] != 0 && key_head[k] <= limit) begin
        key_head[k] = key_next[key_head[k]];
        dm_discarded = dm_discarded + 1;
      end
    end
  endtask

  // figures of the workload
  longint block_done [0:7][0:13][0:136];

  logic         held_valid;
  logic [147:0] held_beat;
  logic         open_block [8];
  logic [3:0]   open_symbol [8];
  logic [11:0]  open_sc [8];
  longint       open_cycle [8];
  logic         open_stalled [8];
  longint       re_gap_sum;
  int           re_gap_count;

  // demapper sink
  always @(negedge clk_core) begin
    dm_ready = $urandom_range(99) < ready_percent;
    if (!dm_ready) begin
      for (int c = 0; c < 8; c++) begin
        open_stalled[c] = 1'b1;
      end
    end
    if (!rst_core_n) begin
      held_valid = 1'b0;
      for (int c = 0; c < 8; c++) begin
        open_block[c] = 1'b0;
      end
      if (core_reset_age >= RESET_SETTLE) begin
        if (dm_valid) begin
          fail("dm_valid high in core reset");
        end
        if (uplane_tready) begin
          fail("uplane_tready high in core reset");
        end
      end
    end else if (core_started) begin
      if (held_valid && !dm_valid) begin
        fail("dm_valid withdrawn before dm_ready");
      end
      if (held_valid && dm_valid && held_beat != {dm_cell, dm_symbol, dm_sc, dm_last, dm_data}) begin
        fail("dm_ beat changed while dm_ready was low");
      end
      held_valid = dm_valid && !dm_ready;
      held_beat = {dm_cell, dm_symbol, dm_sc, dm_last, dm_data};
      if (dm_valid && dm_ready) begin
        check_beat();
      end
    end
  end

  task automatic check_beat();
    int key;
    int index;
    key = dm_key(dm_cell, dm_symbol, dm_sc);
    index = key_head[key];
    last_progress = cycle;
    // beats of other cells may come between, but a cell's block stays in order
    if (open_block[dm_cell] && (dm_symbol != open_symbol[dm_cell] || dm_sc != open_sc[dm_cell] + 12'd4)) begin
      fail($sformatf("beat cell %0d symbol %0d sc %0d inside the open block of that cell at symbol %0d sc %0d", dm_cell, dm_symbol, dm_sc, open_symbol[dm_cell], open_sc[dm_cell]));
    end
    if (open_block[dm_cell] && !open_stalled[dm_cell]) begin
      re_gap_sum = re_gap_sum + (cycle - open_cycle[dm_cell]);
      re_gap_count = re_gap_count + 1;
    end
    open_block[dm_cell] = !dm_last;
    open_symbol[dm_cell] = dm_symbol;
    open_sc[dm_cell] = dm_sc;
    open_cycle[dm_cell] = cycle;
    open_stalled[dm_cell] = 1'b0;
    if (dm_last && dm_symbol < 14 && dm_sc / 24 < 137) begin
      block_done[dm_cell][dm_symbol][dm_sc / 24] = cycle;
    end
    if (index == 0) begin
      fail($sformatf("unexpected beat cell %0d symbol %0d sc %0d last %0d data %h", dm_cell, dm_symbol, dm_sc, dm_last, dm_data));
    end else begin
      key_head[key] = key_next[index];
      dm_received = dm_received + 1;
      if (dm_mem[index][128] != dm_last || dm_mem[index][127:0] != dm_data) begin
        fail($sformatf("beat %0d cell %0d symbol %0d sc %0d: got last %0d data %h, expected last %0d data %h", index, dm_cell, dm_symbol, dm_sc, dm_last, dm_data, dm_mem[index][128], dm_mem[index][127:0]));
      end
    end
  endtask

  // ahb-lite response rules
  logic fab_hresp_q;
  logic fab_hreadyout_q;

  always @(negedge clk_fab) begin
    if (!rst_fab_n) begin
      if (fab_reset_age >= RESET_SETTLE && (ahb_hreadyout || ahb_hresp)) begin
        fail("ahb_hreadyout or ahb_hresp high in fabric reset");
      end
    end else if (fab_started) begin
      if (ahb_hresp && ahb_hreadyout && !(fab_hresp_q && !fab_hreadyout_q)) begin
        fail("ERROR response without its first cycle");
      end
      if (fab_hresp_q && !fab_hreadyout_q && !ahb_hresp) begin
        fail("ERROR response withdrawn in its second cycle");
      end
    end
    fab_hresp_q = ahb_hresp;
    fab_hreadyout_q = ahb_hreadyout;
  end

  // ahb-lite master
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h000;
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] address, input logic [2:0] size);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hready) begin
      @(negedge clk_fab);
    end
    @(negedge clk_fab);
    ahb_idle();
  endtask

  task automatic ahb_data(input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    int waits;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout && rst_fab_n) begin
      waits = waits + 1;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB data phase at 0x%03h still waiting after %0d cycles", ahb_haddr, waits));
        rdata = 32'h0;
        response = 1'b1;
        return;
      end
      @(negedge clk_fab);
    end
    if (waits > ahb_longest_wait) begin
      ahb_longest_wait = waits;
    end
    ahb_last_wait = waits;
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    ahb_address(write, address, size);
    ahb_data(wdata, rdata, response);
  endtask

  // script
  int pending_response;
  int watch_count;
  logic [11:0] watch_address [0:3];
  logic [31:0] watch_final [0:3];
  logic [31:0] watch_mask [0:3];
  logic [31:0] watch_last [0:3];

  // counter reads while traffic runs: never falling, never past the final value
  task automatic watch_counters(input int spacing, input int dm_target);
    logic [31:0] rdata;
    logic response;
    int reads;
    reads = 0;
    while (watch_count > 0 && (stream_sent < stream_limit || dm_received + dm_discarded < dm_target)) begin
      for (int w = 0; w < watch_count; w++) begin
        ahb_access(1'b0, watch_address[w], 3'd2, 32'h0, rdata, response);
        rdata = rdata & watch_mask[w];
        if (response) begin
          fail($sformatf("counter 0x%03h read with ERROR during traffic", watch_address[w]));
        end else if (rdata < watch_last[w] || rdata > watch_final[w]) begin
          fail($sformatf("counter 0x%03h read 0x%08h after 0x%08h, final 0x%08h", watch_address[w], rdata, watch_last[w], watch_final[w]));
        end
        watch_last[w] = rdata;
      end
      reads = reads + 1;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles while counters were read (stream %0d of %0d, dm %0d of %0d)", STALL_LIMIT, stream_sent, stream_limit, dm_received + dm_discarded, dm_count));
        $finish;
      end
      repeat (spacing) @(negedge clk_fab);
    end
    for (int w = 0; w < watch_count; w++) begin
      $display("counter 0x%03h read %0d times during traffic, last 0x%08h of 0x%08h", watch_address[w], reads, watch_last[w], watch_final[w]);
    end
    watch_count = 0;
  endtask

  task automatic wait_progress(input string what, input bit stream_part, input int target);
    last_progress = cycle;
    forever begin
      if (stream_part && stream_sent >= stream_limit) begin
        break;
      end
      if (!stream_part && dm_received + dm_discarded >= target) begin
        break;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles waiting for %s (stream %0d of %0d, dm %0d of %0d)", STALL_LIMIT, what, stream_sent, stream_limit, dm_received + dm_discarded, target));
        $finish;
      end
      @(posedge clk_fab);
    end
  endtask

  task automatic run_script();
    logic [127:0] entry;
    logic [7:0]   op;
    logic [2:0]   size;
    logic         response_expected;
    logic         timed;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  extra;
    logic [31:0]  rdata;
    logic         response;
    for (int step = 0; step < SCRIPT_DEPTH; step++) begin
      entry = script_mem[step];
      op = entry[127:120];
      size = entry[118:116];
      response_expected = entry[112];
      timed = entry[113];
      address = entry[107:96];
      data = entry[95:64];
      mask = entry[63:32];
      extra = entry[31:0];
      case (op)
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          ahb_access(1'b1, address, size, data, rdata, response);
          if (response != response_expected) begin
            fail($sformatf("step %0d write 0x%03h size %0d: response %0d, expected %0d", step, address, size, response, response_expected));
          end
          if (timed && address[11:8] == 4'd0 && ahb_last_wait > timed_global_longest) begin
            timed_global_longest = ahb_last_wait;
          end
          if (timed && address[11:8] != 4'd0 && ahb_last_wait < timed_partition_shortest) begin
            timed_partition_shortest = ahb_last_wait;
          end
        end
        OP_READ: begin
          ahb_access(1'b0, address, size, 32'h0, rdata, response);
          if (response != response_expected) begin
            fail($sformatf("step %0d read 0x%03h size %0d: response %0d, expected %0d", step, address, size, response, response_expected));
          end else if (!response && (rdata & mask) != (data & mask)) begin
            fail($sformatf("step %0d read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", step, address, rdata, data, mask));
          end
        end
        OP_READ_EITHER: begin
          ahb_access(1'b0, address, 3'd2, 32'h0, rdata, response);
          if (response || ((rdata & mask) != (data & mask) && (rdata & mask) != (extra & mask))) begin
            fail($sformatf("step %0d read 0x%03h: response %0d data 0x%08h, expected 0x%08h or 0x%08h", step, address, response, rdata, data, extra));
          end
        end
        OP_WATCH: begin
          if (watch_count < 4) begin
            watch_address[watch_count] = address;
            watch_final[watch_count] = data & mask;
            watch_mask[watch_count] = mask;
            watch_last[watch_count] = 32'h0;
            watch_count = watch_count + 1;
          end
        end
        OP_WATCH_RUN: begin
          watch_counters(extra, data);
        end
        OP_WRITE_ANY: begin
          ahb_access(1'b1, address, size, data, rdata, response);
          pending_response = response;
          $display("write to 0x%03h: response %0d", address, response);
        end
        OP_READ_AFTER: begin
          // the earlier write landed exactly when it was answered OKAY
          ahb_access(1'b0, address, 3'd2, 32'h0, rdata, response);
          if (response) begin
            fail($sformatf("step %0d read 0x%03h: ERROR response", step, address));
          end else if (pending_response == 0 && (rdata & mask) != (data & mask)) begin
            fail($sformatf("step %0d read 0x%03h: 0x%08h, but the write of 0x%08h was answered OKAY", step, address, rdata, data));
          end else if (pending_response != 0 && (rdata & mask) != (extra & mask)) begin
            fail($sformatf("step %0d read 0x%03h: 0x%08h, but the write was answered ERROR and 0x%08h was held", step, address, rdata, extra));
          end
        end
        OP_POLL: begin
          // reads answered ERROR until the core side is out of reset, then the expected value
          for (int attempt = 0; attempt <= 32; attempt++) begin
            ahb_access(1'b0, address, 3'd2, 32'h0, rdata, response);
            if (!response) begin
              if ((rdata & mask) != (data & mask)) begin
                fail($sformatf("step %0d poll 0x%03h: 0x%08h, expected 0x%08h", step, address, rdata, data));
              end
              $display("poll 0x%03h: OKAY after %0d ERROR responses, core cycle %0d", address, attempt, cycle);
              break;
            end
            if (attempt == 32) begin
              fail($sformatf("step %0d poll 0x%03h: still ERROR after 32 reads", step, address));
            end
          end
        end
        OP_STREAM: begin
          stream_limit = data;
        end
        OP_WAIT_STREAM: begin
          wait_progress("the U-plane stream", 1'b1, 0);
        end
        OP_WAIT_DM: begin
          wait_progress("demapper beats", 1'b0, data);
        end
        OP_CORE_RESET: begin
          core_reset(response_expected, address, data, mask, extra);
        end
        OP_CORE_RESET_AFTER: begin
          core_reset_after(address, data, extra[11:0], mask);
        end
        OP_CORE_RELEASE: begin
          core_release();
        end
        OP_FAB_RESET: begin
          fab_reset(address, data, extra);
        end
        OP_IDLE: begin
          repeat (data) @(negedge clk_fab);
        end
        OP_FIGURES: begin
          figures(data[23:16], data[15:8], data[7:0]);
        end
        OP_DM_READY: begin
          ready_percent = data;
        end
        OP_GAPS: begin
          gap_percent = data;
        end
        default: begin
          fail($sformatf("step %0d: unknown operation 0x%02h", step, op));
          return;
        end
      endcase
    end
  endtask

  // core reset in mid-traffic, optionally while an AHB write waits for the core side
  task automatic core_reset(input logic open_access, input logic [11:0] address, input logic [31:0] data, input int resume, input int discard);
    logic [31:0] rdata;
    logic response;
    if (open_access) begin
      ahb_address(1'b1, address, 3'd2);
      ahb_hwdata = data;
      repeat (2) begin
        if (ahb_hreadyout) begin
          fail($sformatf("write to 0x%03h finished before the core reset could meet it", address));
        end
        @(negedge clk_fab);
      end
      rst_core_n = 1'b0;
      ahb_data(data, rdata, response);
      $display("write to 0x%03h open at the core reset: response %0d", address, response);
    end else begin
      @(negedge clk_fab);
      rst_core_n = 1'b0;
    end
    $display("core reset asserted at core cycle %0d, stream at beat %0d, %0d demapper beats received", cycle, stream_sent, dm_received);

    // beats already on their way are still checked, then the rest of the traffic is abandoned
    repeat (RESET_SETTLE + 1) @(posedge clk_core);
    stream_sent = resume;
    stream_limit = resume;
    discard_expected(discard);
  endtask

  // core reset in the cycle that a read ends, so that the next access, a write, is taken before the
  // fabric side sees the reset and waits for the handshake of the read to close.
  task automatic core_reset_after(input logic [11:0] address, input logic [31:0] expected, input logic [11:0] next_address, input logic [31:0] next_data);
    logic [31:0] rdata;
    logic response;
    ahb_access(1'b0, address, 3'd2, 32'h0, rdata, response);
    rst_core_n = 1'b0;
    if (response || rdata != expected) begin
      fail($sformatf("read 0x%03h before the core reset: response %0d data 0x%08h, expected 0x%08h", address, response, rdata, expected));
    end
    $display("core reset asserted at core cycle %0d as the read of 0x%03h ended", cycle, address);
    ahb_access(1'b1, next_address, 3'd2, next_data, rdata, response);
    if (!response) begin
      fail($sformatf("write to 0x%03h taken as the core reset began was answered OKAY", next_address));
    end
  endtask

  task automatic core_release();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    $display("core reset released at core cycle %0d", cycle);
  endtask

  // fabric reset in mid-traffic while an AHB write is open
  task automatic fab_reset(input logic [11:0] address, input logic [31:0] data, input int hold);
    int limit;
    ahb_address(1'b1, address, 3'd2);
    ahb_hwdata = data;
    if (ahb_hreadyout) begin
      fail($sformatf("write to 0x%03h finished before the fabric reset could meet it", address));
    end
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    ahb_idle();
    $display("fabric reset asserted at fabric cycle %0d with the write to 0x%03h open", fab_cycle, address);

    // the stream pauses so that its next beat comes in the first cycle after the reset
    limit = stream_limit;
    stream_limit = stream_sent;
    repeat (hold) @(posedge clk_fab);
    #(fab_period_ns / 4.0);
    rst_fab_n = 1'b1;
    stream_limit = limit;
    $display("fabric reset released at fabric cycle %0d, stream at beat %0d of %0d", fab_cycle, stream_sent, stream_limit);
  endtask

  // steady spacing of the finished blocks of one cell in one symbol: the least-squares slope of
  // their times, the first and last sixth left out, so that the stagger of the three blocks in
  // flight at either end does not bias it
  function automatic real block_spacing(input int cell_number, input int symbol);
    longint times [$];
    int first;
    int last;
    real mean_rank;
    real mean_time;
    real covariance;
    real variance;
    for (int b = 0; b < 137; b++) begin
      if (block_done[cell_number][symbol][b] != 0) begin
        times.push_back(block_done[cell_number][symbol][b]);
      end
    end
    if (times.size() < 12) begin
      return 0.0;
    end
    times.sort();
    first = times.size() / 6;
    last = times.size() - 1 - times.size() / 6;
    mean_rank = real'(first + last) / 2.0;
    mean_time = 0.0;
    for (int i = first; i <= last; i++) begin
      mean_time = mean_time + real'(times[i]);
    end
    mean_time = mean_time / real'(last - first + 1);
    covariance = 0.0;
    variance = 0.0;
    for (int i = first; i <= last; i++) begin
      covariance = covariance + (real'(i) - mean_rank) * (real'(times[i]) - mean_time);
      variance = variance + (real'(i) - mean_rank) * (real'(i) - mean_rank);
    end
    return covariance / variance;
  endfunction

  // workload figures
  task automatic figures(input int first, input int steady, input int last);
    longint symbol_done [0:13];
    longint worst;
    real update_sum;
    real update_spacing;
    real re_cycles;
    int cells;
    for (int s = first; s <= last; s++) begin
      symbol_done[s] = 0;
      for (int c = 0; c < 8; c++) begin
        for (int b = 0; b < 137; b++) begin
          if (block_done[c][s][b] > symbol_done[s]) begin
            symbol_done[s] = block_done[c][s][b];
          end
        end
      end
    end

    update_sum = 0.0;
    cells = 0;
    for (int c = 0; c < 8; c++) begin
      update_spacing = block_spacing(c, steady);
      if (update_spacing > 0.0) begin
        update_sum = update_sum + update_spacing;
        cells = cells + 1;
      end
    end
    // four REs a beat, so the spacing of a block's beats is four RE intervals
    re_cycles = (re_gap_count == 0) ? 0.0 : real'(re_gap_sum) / real'(re_gap_count) / 4.0;
    $display("re_cycles over %0d beat pairs inside blocks with dm_ready high", re_gap_count);
    if (cells == 0 || re_cycles == 0.0) begin
      fail("too few finished blocks for the figures");
      return;
    end

    worst = 0;
    for (int s = first; s < last; s++) begin
      if (symbol_done[s + 1] - symbol_done[s] > worst) begin
        worst = symbol_done[s + 1] - symbol_done[s];
      end
    end

    $display("symbol %0d to %0d: %0.3f cycles for each update of the carrier", first, last, real'(worst) / real'((urc_pkg::BLOCKS - 1) * urc_pkg::UPDATES_PER_BLOCK + urc_pkg::UPDATES_PER_BLOCK / 2));
    $display("FIGURE update_cycles %0.2f", update_sum / real'(cells) / real'(urc_pkg::UPDATES_PER_BLOCK));
    $display("FIGURE rotation_multipliers %0d", urc_pkg::ROTATION_MULTIPLIERS);
    $display("FIGURE re_cycles %0.2f", re_cycles);
    $display("FIGURE update_latency_cycles %0d", urc_pkg::ENGINE_WRITE_CYCLE);
    $display("FIGURE symbol_cycles %0d", worst);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // main sequence
  initial begin
    string prefix;
    logic [31:0] rdata;
    cycle = 0;
    fab_cycle = 0;
    last_progress = 0;
    errors = 0;
    stream_sent = 0;
    stream_limit = 0;
    gap_percent = 20;
    ready_percent = 100;
    dm_received = 0;
    dm_discarded = 0;
    core_reset_age = 0;
    fab_reset_age = 0;
    core_started = 1'b0;
    fab_started = 1'b0;
    pending_response = 0;
    watch_count = 0;
    ahb_longest_wait = 0;
    ahb_last_wait = 0;
    timed_global_longest = -1;
    timed_partition_shortest = AHB_WAIT_LIMIT + 1;
    held_valid = 1'b0;
    for (int c = 0; c < 8; c++) begin
      open_block[c] = 1'b0;
      open_stalled[c] = 1'b1;
    end
    re_gap_sum = 0;
    re_gap_count = 0;
    uplane_tvalid = 1'b0;
    uplane_tdata = '0;
    uplane_tkeep = '0;
    uplane_tlast = 1'b0;
    dm_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 14; s++) begin
        for (int b = 0; b < 137; b++) begin
          block_done[c][s][b] = 0;
        end
      end
    end

    prefix = "tests/cases/top";
    void'($value$plusargs("cases=%s", prefix));
    prefix = {prefix, "/", test_name};
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script_mem[i] = '0;
    end
    axis_mem[0] = '0;
    dm_mem[0] = '0;
    $readmemh({prefix, ".ahb.hex"}, script_mem);
    $readmemh({prefix, ".axis.hex"}, axis_mem);
    $readmemh({prefix, ".dm.hex"}, dm_mem);
    axis_count = int'(axis_mem[0]);
    dm_count = int'(dm_mem[0]);
    if (axis_count >= AXIS_DEPTH || dm_count >= DM_DEPTH || script_mem[0][127:120] == OP_END) begin
      fail($sformatf("test %s: unreadable case files", test_name));
      $finish;
    end
    load_expected();
    $display("test %s: %0d U-plane beats, %0d demapper beats, clk_core %0.3f ns, clk_fab %0.3f ns, test_mode %0d", test_name, axis_count, dm_count, core_period_ns, fab_period_ns, test_mode);

    repeat (20) @(posedge clk_core);
    @(posedge clk_fab);
    #(fab_period_ns / 4.0);
    rst_fab_n = 1'b1;
    core_release();
    repeat (8) @(posedge clk_fab);

    run_script();

    // nothing more may arrive
    stream_limit = stream_sent;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (stream_sent != axis_count) begin
      fail($sformatf("%0d of %0d U-plane beats accepted", stream_sent, axis_count));
    end
    if (dm_received + dm_discarded != dm_count) begin
      fail($sformatf("%0d demapper beats received and %0d discarded at reset, %0d expected", dm_received, dm_discarded, dm_count));
    end
    $display("longest AHB data phase %0d wait states", ahb_longest_wait);

    // A partition write is acknowledged once its command and four data bytes are in the command
    // queue, 10 or 11 core cycles after a global access. Less the request synchronizer's cycle of
    // jitter that is still more than one clk_fab cycle, so from an idle handshake every partition
    // write has more wait states than the slowest global write.
    if (timed_global_longest >= 0 && timed_partition_shortest <= AHB_WAIT_LIMIT) begin
      $display("writes from an idle handshake: global at most %0d, partition at least %0d wait states", timed_global_longest, timed_partition_shortest);
      if (timed_partition_shortest <= timed_global_longest) begin
        fail("a partition write had no more wait states than a global write");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog on simulated time
  initial begin
    longint limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time", limit_us));
    $finish;
  end

endmodule
