module urc_part (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        ul_valid,
  output logic        ul_ready,
  input  logic [63:0] ul_data,
  input  logic        ul_last,
  output logic        re_valid,
  input  logic        re_ready,
  output logic [63:0] re_data,
  output logic [3:0]  re_symbol,
  output logic [11:0] re_sc,
  output logic        re_last,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
