`timescale 1ns / 1ps

module urc_top_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 17;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  // both clocks come from the tester's shift clock in phase
  urc_top dut (
    .clk_core      (shift_clock),
    .clk_fab       (shift_clock),
    .rst_core_n    (1'b1),
    .rst_fab_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .uplane_tvalid (1'b0),
    .uplane_tready (),
    .uplane_tdata  (128'd0),
    .uplane_tkeep  (16'd0),
    .uplane_tlast  (1'b0),
    .dm_valid      (),
    .dm_ready      (1'b1),
    .dm_data       (),
    .dm_cell       (),
    .dm_symbol     (),
    .dm_sc         (),
    .dm_last       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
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
