`timescale 1ps / 1ps

module urc_top_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int OUTPUTS = 5;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n;
  logic         rst_fab_n;
  logic         uplane_tready;
  logic         dm_valid;
  logic         dm_last;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic [127:0] dm_data;
  logic [2:0]   dm_cell;
  logic [3:0]   dm_symbol;
  logic [11:0]  dm_sc;
  logic [31:0]  ahb_hrdata;

  urc_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .uplane_tvalid (1'b0),
    .uplane_tready (uplane_tready),
    .uplane_tdata  (128'd0),
    .uplane_tkeep  (16'd0),
    .uplane_tlast  (1'b0),
    .dm_valid      (dm_valid),
    .dm_ready      (1'b1),
    .dm_data       (dm_data),
    .dm_cell       (dm_cell),
    .dm_symbol     (dm_symbol),
    .dm_sc         (dm_sc),
    .dm_last       (dm_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // 1.0625 GHz core clock and 400 MHz fabric clock
  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  always #1250 clk_fab = ~clk_fab;

  int     unknown_samples [OUTPUTS];
  longint first_unknown [OUTPUTS];
  bit     core_checking = 1'b0;
  bit     fab_checking = 1'b0;

  function automatic string output_name(int index);
    case (index)
      0: return "uplane_tready";
      1: return "dm_valid";
      2: return "dm_last";
      3: return "ahb_hreadyout";
      4: return "ahb_hresp";
      default: return "?";
    endcase
  endfunction

  task automatic check(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown_samples[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checking) begin
      check(0, uplane_tready);
      check(1, dm_valid);
      check(2, dm_last);
    end
  end

  always @(negedge clk_fab) begin
    if (fab_checking) begin
      check(3, ahb_hreadyout);
      check(4, ahb_hresp);
    end
  end

  initial begin
    int cycles;
    int unknown;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    rst_core_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    rst_fab_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;

    // each reset is released on its own clock after RESET_CYCLES of the slower clock
    repeat (RESET_CYCLES) @(negedge clk_fab);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
        fab_checking = 1'b1;
      end
    join
`ifdef DEPOSIT_X
    // a control flop that missed its reset, made unknown once the synchronized resets have released
    fork
      begin
        repeat (8) @(negedge clk_core);
        `DEPOSIT_X = 'x;
      end
    join_none
`endif
    repeat (cycles) @(negedge clk_core);
    unknown = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("unknown %s in %0d samples, first at %0d ps", output_name(index), unknown_samples[index],
                 first_unknown[index]);
        unknown += unknown_samples[index];
      end
    end
    if (unknown == 0) begin
      $display("FOUR STATE PASS %0d cycles after reset", cycles);
    end else begin
      $display("FOUR STATE FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
