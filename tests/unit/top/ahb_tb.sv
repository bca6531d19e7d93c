`timescale 1ns/1ps
module ahb_tb;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        error;
    logic        either;
    logic [31:0] rdata;
    logic [31:0] mask;
  } operation_t;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [15:0]  scan_out;
  logic         uplane_tvalid = 1'b0;
  logic         uplane_tready;
  logic [127:0] uplane_tdata;
  logic [15:0]  uplane_tkeep;
  logic         uplane_tlast;
  logic         dm_valid;
  logic [127:0] dm_data;
  logic [2:0]   dm_cell;
  logic [3:0]   dm_symbol;
  logic [11:0]  dm_sc;
  logic         dm_last;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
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
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .uplane_tvalid (uplane_tvalid),
    .uplane_tready (uplane_tready),
    .uplane_tdata  (uplane_tdata),
    .uplane_tkeep  (uplane_tkeep),
    .uplane_tlast  (uplane_tlast),
    .dm_valid      (dm_valid),
    .dm_ready      (1'b1),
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

  logic core_clock_on = 1'b1;

  always #0.4705 clk_core = core_clock_on && !clk_core;
  always #1.25 clk_fab = !clk_fab;

  // expected registers, page 0 global and pages 1 to 8 the partitions
  logic [31:0] expected [9][64];
  operation_t  queue [$];
  operation_t  address_op;
  operation_t  data_op;
  logic        address_valid = 1'b0;
  logic        data_valid = 1'b0;
  int          issued = 0;
  int          completed = 0;
  int          errors = 0;
  int          waits = 0;
  int          longest_wait = 0;
  int          error_responses = 0;
  logic        previous_error_first = 1'b0;
  int          fab_cycle = 0;
  int          corrupt = 0;
  int          phase_cycles = 0;
  int          slowest [4] = '{0, 0, 0, 0};
  int          slowest_error = 0;
  int          powerup = 0;

  function automatic logic [31:0] address_of(int page, int word);
    return 32'(page * 256 + word * 4);
  endfunction

  task automatic reset_core_model();
    for (int page = 0; page < 9; page++) begin
      for (int word = 0; word < 64; word++) begin
        expected[page][word] = 32'd0;
      end
    end
    expected[0][0] = 32'h5552_4301;
    expected[0][2] = 32'h0000_0400;
  endtask

  task automatic push(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                      logic error = 1'b0, logic either = 1'b0, logic [31:0] mask = 32'hFFFF_FFFF);
    operation_t op;
    int page;
    int word;
    page = int'(address[11:8]);
    word = int'(address[7:2]);
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.error = error || size != 3'd2 || page > 8;
    op.either = either;
    op.mask = mask;
    op.rdata = (page <= 8) ? expected[page][word] : 32'd0;
    if (corrupt && issued == 2) begin
      op.rdata ^= 32'h0000_0100;
    end
    if (write && !op.error && !either) begin
      if (page == 0 && word == 1) begin
        expected[0][1] = {24'd0, wdata[7:0]};
      end else if (page == 0 && word == 2) begin
        expected[0][2] = wdata & 32'h0000_0F0F;
      end else if (page == 0 && word >= 8 && word <= 11) begin
        expected[0][word] = 32'd0;
      end else if (page > 0) begin
        expected[page][word] = wdata;
      end
    end
    queue.push_back(op);
    issued++;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (completed != issued && guard < 20000) begin
      @(posedge clk_fab);
      guard++;
    end
    if (completed != issued) begin
      $display("FAIL: %0d of %0d accesses completed", completed, issued);
      errors++;
    end
  endtask

  // pipelined master, which a fabric reset empties
  always_ff @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (!rst_fab_n) begin
      address_valid <= 1'b0;
      if (data_valid || address_valid) begin
        completed <= completed + int'(data_valid) + int'(address_valid);
      end
      data_valid <= 1'b0;
    end else if (hreadyout) begin
      phase_cycles <= 1;
      if (data_valid && !hresp) begin
        if (phase_cycles > slowest[{data_op.address[11:8] != 4'd0, data_op.write}]) begin
          slowest[{data_op.address[11:8] != 4'd0, data_op.write}] <= phase_cycles;
        end
      end
      if (data_valid && hresp && phase_cycles > slowest_error) begin
        slowest_error <= phase_cycles;
      end
      if (data_valid) begin
        completed <= completed + 1;
        if (!data_op.either && hresp != data_op.error) begin
          $display("FAIL: %s %h size %0d response %0d, expected %0d", data_op.write ? "write" : "read",
                   data_op.address, data_op.size, hresp, data_op.error);
          errors <= errors + 1;
        end else if (!data_op.either && !data_op.write && !hresp
                     && ((hrdata & data_op.mask) != (data_op.rdata & data_op.mask))) begin
          $display("FAIL: read %h gave %h, expected %h", data_op.address, hrdata, data_op.rdata);
          errors <= errors + 1;
        end
      end
      data_valid <= address_valid;
      data_op <= address_op;
    end else begin
      phase_cycles <= phase_cycles + 1;
    end
    if (rst_fab_n && hreadyout) begin
      if (queue.size() > 0 && $urandom_range(3) != 0) begin
        address_valid <= 1'b1;
        address_op <= queue.pop_front();
      end else begin
        address_valid <= 1'b0;
      end
    end
  end

  assign hsel = address_valid;
  assign htrans = address_valid ? 2'b10 : 2'b00;
  assign haddr = address_op.address;
  assign hwrite = address_op.write;
  assign hsize = address_op.size;
  assign hwdata = data_op.wdata;

  // response rules
  always_ff @(posedge clk_fab) begin
    if (rst_fab_n) begin
      if (hresp && !hreadyout) begin
        error_responses <= error_responses + 1;
      end
      if (previous_error_first && !(hresp && hreadyout)) begin
        $display("FAIL: ERROR response not two cycles");
        errors <= errors + 1;
      end
      if (hresp && hreadyout && !previous_error_first) begin
        $display("FAIL: ERROR response without its first cycle");
        errors <= errors + 1;
      end
      previous_error_first <= hresp && !hreadyout;
      waits <= hreadyout ? 0 : waits + 1;
      if (waits > longest_wait) begin
        longest_wait <= waits;
      end
      if (waits > 400) begin
        $display("FAIL: HREADYOUT low for 400 cycles");
        $finish;
      end
    end
  end

  // the core side sees no new request while the fabric side is in reset
  logic request_before = 1'b1;
  always_ff @(posedge clk_fab) begin
    request_before <= dut.u_bridge.request;
    if (!dut.fab_rst_n && dut.u_bridge.request && !request_before) begin
      $display("FAIL: request raised in fabric reset");
      errors <= errors + 1;
    end
  end

  // U-plane messages of another type, two beats each
  int other_sent = 0;
  int other_target = 0;
  always_ff @(posedge clk_core) begin
    if (uplane_tvalid && uplane_tready) begin
      other_sent <= other_sent + 1;
    end
  end
  assign uplane_tvalid = other_sent < other_target;
  assign uplane_tdata = {96'd0, 16'h0010, 16'h0210};
  assign uplane_tkeep = 16'hFFFF;
  assign uplane_tlast = other_sent[0];

  // resets change away from the clock edges
  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
    #0.3;
  endtask

  // every access must end ERROR while clk_core is stopped, in no more cycles than a global access takes
  task automatic refused_with_clock_stopped(string situation);
    int guard;
    guard = 0;
    slowest_error = 0;
    push(0, 12'h000, 0, 3'd2, 1'b1);
    push(1, address_of(3, 17), 32'h5A5A_0317, 3'd2, 1'b1);
    push(0, address_of(5, 2), 0, 3'd2, 1'b1);
    push(1, 12'h004, 32'h0000_0077, 3'd2, 1'b1);
    while (completed != issued && guard < 100) begin
      @(posedge clk_fab);
      guard++;
    end
    core_clock_on = 1'b1;
    drain();
    if (slowest_error > 8) begin
      $display("FAIL: %s: ERROR data phase of %0d fabric cycles with clk_core stopped", situation, slowest_error);
      errors++;
    end
  endtask

  task automatic release_both();
    fab_cycles(3);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_cycles(10);
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    int page;
    int word;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("powerup=%d", powerup));
    void'($urandom(seed));
    reset_core_model();

    // power-up from a random state with both resets asserted and only clk_fab running
    if (powerup) begin
      core_clock_on = 1'b0;
      // the simulator clears an asynchronous flop only on the reset's edge, so both resets fall at time 0.1
      rst_core_n = 1'b1;
      rst_fab_n = 1'b1;
      #0.1;
      rst_core_n = 1'b0;
      rst_fab_n = 1'b0;
      fab_cycles(5);
      rst_fab_n = 1'b1;
      fab_cycles(3);
      refused_with_clock_stopped("power-up");
    end
    release_both();

    // identification and global configuration
    push(0, 12'h000, 0);
    push(1, 12'h004, 32'h0000_01A5);
    push(0, 12'h004, 0);
    push(1, 12'h008, 32'hFFFF_FFFF);
    push(0, 12'h008, 0);
    push(1, 12'h008, 32'h0000_0604);
    push(0, 12'h03C, 0);
    drain();

    // every partition page, written then read back in another order
    for (int round = 0; round < 3; round++) begin
      for (page = 1; page <= 8; page++) begin
        word = $urandom_range(63);
        push(1, address_of(page, word), $urandom);
      end
      for (int k = 0; k < 12; k++) begin
        page = $urandom_range(1, 8);
        push(0, address_of(page, $urandom_range(63)), 0);
      end
    end
    drain();

    // narrow accesses change nothing
    push(1, 12'h004, 32'hFF, 3'd0);
    push(1, 12'h006, 32'hFF00_0000, 3'd1);
    push(1, address_of(3, 5), 32'h1234_5678, 3'd0);
    push(1, address_of(3, 5), 32'h1234_5678, 3'd1);
    push(0, address_of(3, 5), 0, 3'd1);
    push(0, 12'h000, 0, 3'd0);
    push(0, 12'h004, 0);
    push(0, address_of(3, 5), 0);
    // unmapped pages
    push(0, 12'h900, 0);
    push(1, 12'hFFC, 32'h1);
    push(0, 12'h000, 0);
    drain();

    // counters read while messages of another type arrive, then cleared
    other_target = 80;
    for (int k = 0; k < 6; k++) begin
      push(0, 12'h024, 0, 3'd2, 1'b0, 1'b1);
    end
    drain();
    while (other_sent < other_target) fab_cycles(1);
    fab_cycles(10);
    expected[0][9] = 32'd40;
    expected[0][8] = 32'd0;
    push(0, 12'h024, 0);
    push(1, 12'h024, 0);
    push(0, 12'h024, 0);
    push(0, 12'h020, 0);
    drain();

    // core reset alone, arriving during a partition read
    push(0, address_of(6, 7), 0, 3'd2, 1'b1);
    while (!(data_valid && data_op.address == address_of(6, 7))) @(posedge clk_fab);
    fab_cycles(1);
    rst_core_n = 1'b0;
    drain();
    push(0, 12'h000, 0, 3'd2, 1'b1);
    push(1, 12'h004, 32'hF, 3'd2, 1'b1);
    push(0, address_of(2, 1), 0, 3'd2, 1'b1);
    drain();
    reset_core_model();
    rst_core_n = 1'b1;
    push(1, address_of(4, 9), 32'hCAFE_0001, 3'd2, 1'b0, 1'b1);
    drain();
    fab_cycles(20);
    push(0, address_of(4, 9), 0, 3'd2, 1'b0, 1'b1);
    push(0, 12'h004, 0);
    push(0, address_of(6, 7), 0);
    push(0, 12'h008, 0);
    drain();

    // fabric reset alone, arriving while a partition write is open
    push(1, 12'h004, 32'h0000_0033);
    drain();
    push(1, address_of(7, 11), 32'h0BAD_F00D);
    while (!dut.u_bridge.request) @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b0;
    fab_cycles(4);
    rst_fab_n = 1'b1;
    push(0, address_of(7, 11), 0);
    push(0, 12'h004, 0);
    push(1, address_of(8, 63), 32'h0000_0808);
    push(0, address_of(8, 63), 0);
    drain();

    // both resets together, then an access in the first cycle after
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    reset_core_model();
    fab_cycles(5);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    push(0, 12'h000, 0, 3'd2, 1'b0, 1'b1);
    drain();
    fab_cycles(20);
    push(0, 12'h004, 0);
    push(0, address_of(7, 11), 0);
    drain();

    // core reset while clk_core is stopped and the block idle
    fab_cycles(5);
    core_clock_on = 1'b0;
    fab_cycles(4);
    rst_core_n = 1'b0;
    refused_with_clock_stopped("core reset");
    reset_core_model();
    fab_cycles(3);
    rst_core_n = 1'b1;
    fab_cycles(20);
    push(0, 12'h000, 0);
    push(0, 12'h004, 0);
    push(0, address_of(3, 17), 0);
    drain();

    fab_cycles(20);
    if (errors == 0) begin
      $display("ahb: %0d accesses, %0d ERROR responses, longest wait %0d fabric cycles",
               completed, error_responses, longest_wait);
      $display("ahb: longest OKAY data phase in fabric cycles: global read %0d, global write %0d, partition read %0d, partition write %0d",
               slowest[0], slowest[1], slowest[2], slowest[3]);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
