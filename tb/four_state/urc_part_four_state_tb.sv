`timescale 1ps / 1ps

module urc_part_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int OUTPUTS = 5;

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        ul_ready;
  logic        re_valid;
  logic        re_last;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [15:0] scan_out;
  logic [63:0] re_data;
  logic [3:0]  re_symbol;
  logic [11:0] re_sc;
  logic [7:0]  cfg_rdata;

  urc_part dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .ul_valid   (1'b0),
    .ul_ready   (ul_ready),
    .ul_data    (64'd0),
    .ul_last    (1'b0),
    .re_valid   (re_valid),
    .re_ready   (1'b1),
    .re_data    (re_data),
    .re_symbol  (re_symbol),
    .re_sc      (re_sc),
    .re_last    (re_last),
    .cfg_valid  (1'b0),
    .cfg_ready  (cfg_ready),
    .cfg_data   (8'd0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // 1.0625 GHz core clock
  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  int     unknown_samples [OUTPUTS];
  longint first_unknown [OUTPUTS];
  bit     core_checking = 1'b0;

  function automatic string output_name(int index);
    case (index)
      0: return "ul_ready";
      1: return "re_valid";
      2: return "re_last";
      3: return "cfg_ready";
      4: return "cfg_rvalid";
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
      check(0, ul_ready);
      check(1, re_valid);
      check(2, re_last);
      check(3, cfg_ready);
      check(4, cfg_rvalid);
    end
  end

  initial begin
    int cycles;
    int unknown;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    rst_core_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
`ifdef DEPOSIT_X
    // a control flop that missed its reset, made unknown once the synchronized resets have released
    fork
      begin
        repeat (4) @(negedge clk_core);
        `DEPOSIT_X = 'x;
      end
    join_none
`endif
    core_checking = 1'b1;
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
