`timescale 1ns / 1ps

module urc_part_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 17;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  urc_part dut (
    .clk_core   (shift_clock),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ul_valid   (1'b0),
    .ul_ready   (),
    .ul_data    (64'd0),
    .ul_last    (1'b0),
    .re_valid   (),
    .re_ready   (1'b1),
    .re_data    (),
    .re_symbol  (),
    .re_sc      (),
    .re_last    (),
    .cfg_valid  (1'b0),
    .cfg_ready  (),
    .cfg_data   (8'd0),
    .cfg_rvalid (),
    .cfg_rdata  ()
  );

  // 100 MHz shift clock
  always #5 shift_clock = ~shift_clock;

  initial begin
    string stimulus_file;
    string capture_file;
    int    cycles;
    int    capture;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan bench needs +stimulus, +capture and +cycles up to %0d", MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    capture = $fopen(capture_file, "w");

    // scan_in changes on the falling edge and scan_out is read 1 ns before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(capture, "%b", scan_out);
    end
    $fclose(capture);
    $display("scan bench shifted %0d cycles", cycles);
    $finish;
  end

endmodule
