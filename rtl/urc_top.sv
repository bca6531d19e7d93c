module urc_top #(
  parameter logic [7:0] FEED_SLICES = 8'h70
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         uplane_tvalid,
  output logic         uplane_tready,
  input  logic [127:0] uplane_tdata,
  input  logic [15:0]  uplane_tkeep,
  input  logic         uplane_tlast,

  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [127:0] dm_data,
  output logic [2:0]   dm_cell,
  output logic [3:0]   dm_symbol,
  output logic [11:0]  dm_sc,
  output logic         dm_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  logic core_rst_n;
  logic fab_rst_n;

  urc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  urc_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // global registers
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        malformed_event;
  logic        other_type_event;
  logic        disabled_event;
  logic        order_event;
  logic [7:0]  cell_enable;
  logic [3:0]  antenna_position;
  logic [3:0]  cell_position;

  urc_top_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .malformed_event  (malformed_event),
    .other_type_event (other_type_event),
    .disabled_event   (disabled_event),
    .order_event      (order_event),
    .cell_enable      (cell_enable),
    .antenna_position (antenna_position),
    .cell_position    (cell_position)
  );

  // parser
  logic [7:0]  sec_valid;
  logic [7:0]  sec_ready;
  logic [63:0] sec_data;
  logic        sec_last;

  urc_uplane_parser u_parser (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .uplane_tvalid    (uplane_tvalid),
    .uplane_tready    (uplane_tready),
    .uplane_tdata     (uplane_tdata),
    .uplane_tkeep     (uplane_tkeep),
    .uplane_tlast     (uplane_tlast),
    .cell_enable      (cell_enable),
    .antenna_position (antenna_position),
    .cell_position    (cell_position),
    .sec_valid        (sec_valid),
    .sec_ready        (sec_ready),
    .sec_data         (sec_data),
    .sec_last         (sec_last),
    .malformed_event  (malformed_event),
    .other_type_event (other_type_event),
    .disabled_event   (disabled_event),
    .order_event      (order_event)
  );

  // AHB-Lite bridge
  logic [7:0]  cmd_valid;
  logic [7:0]  cmd_ready;
  logic [7:0]  cmd_data;
  logic [7:0]  resp_valid;
  logic [63:0] resp_data;

  urc_ahb_bridge u_bridge (
    .clk_fab       (clk_fab),
    .rst_fab_n     (fab_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data)
  );

  // partition links
  logic        ul_valid [8];
  logic        ul_ready [8];
  logic [63:0] ul_data [8];
  logic        ul_last [8];
  logic        re_valid [8];
  logic        re_ready [8];
  logic [63:0] re_data [8];
  logic [3:0]  re_symbol [8];
  logic [11:0] re_sc [8];
  logic        re_last [8];
  logic        cfg_valid [8];
  logic        cfg_ready [8];
  logic [7:0]  cfg_data [8];
  logic        cfg_rvalid [8];
  logic [7:0]  cfg_rdata [8];

  logic [7:0]   comb_valid;
  logic [7:0]   comb_ready;
  logic [511:0] comb_data;
  logic [31:0]  comb_symbol;
  logic [95:0]  comb_sc;
  logic [7:0]   comb_last;

  for (genvar k = 0; k < 8; k++) begin : g_feed
    urc_feed_link #(
      .SLICE (FEED_SLICES[k])
    ) u_link (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .sec_valid   (sec_valid[k]),
      .sec_ready   (sec_ready[k]),
      .sec_data    (sec_data),
      .sec_last    (sec_last),
      .ul_valid    (ul_valid[k]),
      .ul_ready    (ul_ready[k]),
      .ul_data     (ul_data[k]),
      .ul_last     (ul_last[k]),
      .re_valid    (re_valid[k]),
      .re_ready    (re_ready[k]),
      .re_data     (re_data[k]),
      .re_symbol   (re_symbol[k]),
      .re_sc       (re_sc[k]),
      .re_last     (re_last[k]),
      .comb_valid  (comb_valid[k]),
      .comb_ready  (comb_ready[k]),
      .comb_data   (comb_data[64*k +: 64]),
      .comb_symbol (comb_symbol[4*k +: 4]),
      .comb_sc     (comb_sc[12*k +: 12]),
      .comb_last   (comb_last[k]),
      .cmd_valid   (cmd_valid[k]),
      .cmd_ready   (cmd_ready[k]),
      .cmd_data    (cmd_data),
      .cfg_valid   (cfg_valid[k]),
      .cfg_ready   (cfg_ready[k]),
      .cfg_data    (cfg_data[k]),
      .cfg_rvalid  (cfg_rvalid[k]),
      .cfg_rdata   (cfg_rdata[k]),
      .resp_valid  (resp_valid[k]),
      .resp_data   (resp_data[8*k +: 8])
    );
  end

  // output merge
  urc_output_merge u_merge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  // partitions, with top chain i through u_part0 to u_part7 in order
  logic [15:0] chain [9];

  assign chain[0] = scan_in;
  assign scan_out = chain[8];

  urc_part u_part0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[0]),
    .scan_out   (chain[1]),
    .ul_valid   (ul_valid[0]),
    .ul_ready   (ul_ready[0]),
    .ul_data    (ul_data[0]),
    .ul_last    (ul_last[0]),
    .re_valid   (re_valid[0]),
    .re_ready   (re_ready[0]),
    .re_data    (re_data[0]),
    .re_symbol  (re_symbol[0]),
    .re_sc      (re_sc[0]),
    .re_last    (re_last[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_data   (cfg_data[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  urc_part u_part1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[1]),
    .scan_out   (chain[2]),
    .ul_valid   (ul_valid[1]),
    .ul_ready   (ul_ready[1]),
    .ul_data    (ul_data[1]),
    .ul_last    (ul_last[1]),
    .re_valid   (re_valid[1]),
    .re_ready   (re_ready[1]),
    .re_data    (re_data[1]),
    .re_symbol  (re_symbol[1]),
    .re_sc      (re_sc[1]),
    .re_last    (re_last[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_data   (cfg_data[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  urc_part u_part2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[2]),
    .scan_out   (chain[3]),
    .ul_valid   (ul_valid[2]),
    .ul_ready   (ul_ready[2]),
    .ul_data    (ul_data[2]),
    .ul_last    (ul_last[2]),
    .re_valid   (re_valid[2]),
    .re_ready   (re_ready[2]),
    .re_data    (re_data[2]),
    .re_symbol  (re_symbol[2]),
    .re_sc      (re_sc[2]),
    .re_last    (re_last[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_data   (cfg_data[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  urc_part u_part3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[3]),
    .scan_out   (chain[4]),
    .ul_valid   (ul_valid[3]),
    .ul_ready   (ul_ready[3]),
    .ul_data    (ul_data[3]),
    .ul_last    (ul_last[3]),
    .re_valid   (re_valid[3]),
    .re_ready   (re_ready[3]),
    .re_data    (re_data[3]),
    .re_symbol  (re_symbol[3]),
    .re_sc      (re_sc[3]),
    .re_last    (re_last[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_data   (cfg_data[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

  urc_part u_part4 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[4]),
    .scan_out   (chain[5]),
    .ul_valid   (ul_valid[4]),
    .ul_ready   (ul_ready[4]),
    .ul_data    (ul_data[4]),
    .ul_last    (ul_last[4]),
    .re_valid   (re_valid[4]),
    .re_ready   (re_ready[4]),
    .re_data    (re_data[4]),
    .re_symbol  (re_symbol[4]),
    .re_sc      (re_sc[4]),
    .re_last    (re_last[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_ready  (cfg_ready[4]),
    .cfg_data   (cfg_data[4]),
    .cfg_rvalid (cfg_rvalid[4]),
    .cfg_rdata  (cfg_rdata[4])
  );

  urc_part u_part5 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[5]),
    .scan_out   (chain[6]),
    .ul_valid   (ul_valid[5]),
    .ul_ready   (ul_ready[5]),
    .ul_data    (ul_data[5]),
    .ul_last    (ul_last[5]),
    .re_valid   (re_valid[5]),
    .re_ready   (re_ready[5]),
    .re_data    (re_data[5]),
    .re_symbol  (re_symbol[5]),
    .re_sc      (re_sc[5]),
    .re_last    (re_last[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_ready  (cfg_ready[5]),
    .cfg_data   (cfg_data[5]),
    .cfg_rvalid (cfg_rvalid[5]),
    .cfg_rdata  (cfg_rdata[5])
  );

  urc_part u_part6 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[6]),
    .scan_out   (chain[7]),
    .ul_valid   (ul_valid[6]),
    .ul_ready   (ul_ready[6]),
    .ul_data    (ul_data[6]),
    .ul_last    (ul_last[6]),
    .re_valid   (re_valid[6]),
    .re_ready   (re_ready[6]),
    .re_data    (re_data[6]),
    .re_symbol  (re_symbol[6]),
    .re_sc      (re_sc[6]),
    .re_last    (re_last[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_ready  (cfg_ready[6]),
    .cfg_data   (cfg_data[6]),
    .cfg_rvalid (cfg_rvalid[6]),
    .cfg_rdata  (cfg_rdata[6])
  );

  urc_part u_part7 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[7]),
    .scan_out   (chain[8]),
    .ul_valid   (ul_valid[7]),
    .ul_ready   (ul_ready[7]),
    .ul_data    (ul_data[7]),
    .ul_last    (ul_last[7]),
    .re_valid   (re_valid[7]),
    .re_ready   (re_ready[7]),
    .re_data    (re_data[7]),
    .re_symbol  (re_symbol[7]),
    .re_sc      (re_sc[7]),
    .re_last    (re_last[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_ready  (cfg_ready[7]),
    .cfg_data   (cfg_data[7]),
    .cfg_rvalid (cfg_rvalid[7]),
    .cfg_rdata  (cfg_rdata[7])
  );

endmodule
