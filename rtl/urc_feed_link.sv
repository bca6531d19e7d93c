module urc_feed_link #(
  parameter bit SLICE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [63:0] sec_data,
  input  logic        sec_last,
  output logic        ul_valid,
  input  logic        ul_ready,
  output logic [63:0] ul_data,
  output logic        ul_last,

  input  logic        re_valid,
  output logic        re_ready,
  input  logic [63:0] re_data,
  input  logic [3:0]  re_symbol,
  input  logic [11:0] re_sc,
  input  logic        re_last,
  output logic        comb_valid,
  input  logic        comb_ready,
  output logic [63:0] comb_data,
  output logic [3:0]  comb_symbol,
  output logic [11:0] comb_sc,
  output logic        comb_last,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [7:0]  cmd_data,
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [7:0]  cfg_data,
  input  logic        cfg_rvalid,
  input  logic [7:0]  cfg_rdata,
  output logic        resp_valid,
  output logic [7:0]  resp_data
);

  localparam int STAGES = SLICE ? 2 : 1;

  logic [STAGES:0]      ul_stage_valid;
  logic [STAGES:0]      ul_stage_ready;
  logic [64:0]          ul_stage_data [STAGES+1];
  logic [STAGES:0]      re_stage_valid;
  logic [STAGES:0]      re_stage_ready;
  logic [80:0]          re_stage_data [STAGES+1];
  logic [STAGES:0]      cfg_stage_valid;
  logic [STAGES:0]      cfg_stage_ready;
  logic [7:0]           cfg_stage_data [STAGES+1];
  logic [STAGES-1:0]    read_valid;
  logic [8*STAGES-1:0]  read_data;
  logic                 link_rst_n;

  // the core reset is registered beside the link, because it crosses the die to reach it
  always_ff @(posedge clk) begin
    link_rst_n <= rst_n;
  end

  // section beats toward the partition
  assign ul_stage_valid[0] = sec_valid;
  assign sec_ready = ul_stage_ready[0];
  assign ul_stage_data[0] = {sec_last, sec_data};
  assign ul_valid = ul_stage_valid[STAGES];
  assign ul_stage_ready[STAGES] = ul_ready;
  assign {ul_last, ul_data} = ul_stage_data[STAGES];

  // combined beats toward the merge
  assign re_stage_valid[0] = re_valid;
  assign re_ready = re_stage_ready[0];
  assign re_stage_data[0] = {re_last, re_sc, re_symbol, re_data};
  assign comb_valid = re_stage_valid[STAGES];
  assign re_stage_ready[STAGES] = comb_ready;
  assign {comb_last, comb_sc, comb_symbol, comb_data} = re_stage_data[STAGES];

  // configuration bytes toward the partition
  assign cfg_stage_valid[0] = cmd_valid;
  assign cmd_ready = cfg_stage_ready[0];
  assign cfg_stage_data[0] = cmd_data;
  assign cfg_valid = cfg_stage_valid[STAGES];
  assign cfg_stage_ready[STAGES] = cfg_ready;
  assign cfg_data = cfg_stage_data[STAGES];

  // read bytes have no back-pressure
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= STAGES'({read_valid, cfg_rvalid});
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (8*STAGES)'({read_data, cfg_rdata});
  end

  assign resp_valid = read_valid[STAGES-1];
  assign resp_data = read_data[8*STAGES-1 -: 8];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    urc_top_skid #(
      .WIDTH (65)
    ) u_ul (
      .clk       (clk),
      .rst_n     (link_rst_n),
      .scan_en   (scan_en),
      .in_valid  (ul_stage_valid[s]),
      .in_ready  (ul_stage_ready[s]),
      .in_data   (ul_stage_data[s]),
      .out_valid (ul_stage_valid[s+1]),
      .out_ready (ul_stage_ready[s+1]),
      .out_data  (ul_stage_data[s+1])
    );

    // combined beats come at most once every 16 cycles and configuration bytes at most once
    // every three, so each of their stages is a single register that takes a beat only
    // while empty
    logic        re_full;
    logic        re_empty;
    logic        re_next;
    logic [80:0] re_hold;
    logic        re_clk;
    logic        cfg_full;
    logic        cfg_empty;
    logic        cfg_next;
    logic [7:0]  cfg_hold;
    logic        cfg_clk;

    assign re_next = re_full ? !re_stage_ready[s+1] : (re_stage_valid[s] && re_empty);
    assign cfg_next = cfg_full ? !cfg_stage_ready[s+1] : (cfg_stage_valid[s] && cfg_empty);

    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        re_full <= 1'b0;
        re_empty <= 1'b0;
        cfg_full <= 1'b0;
        cfg_empty <= 1'b0;
      end else begin
        re_full <= re_next;
        re_empty <= !re_next;
        cfg_full <= cfg_next;
        cfg_empty <= !cfg_next;
      end
    end

    urc_clock_gate u_re_gate (
      .clk     (clk),
      .enable  (re_stage_valid[s] && re_empty),
      .scan_en (scan_en),
      .gclk    (re_clk)
    );

    urc_clock_gate u_cfg_gate (
      .clk     (clk),
      .enable  (cfg_stage_valid[s] && cfg_empty),
      .scan_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge re_clk) begin
      re_hold <= re_stage_data[s];
    end

    always_ff @(posedge cfg_clk) begin
      cfg_hold <= cfg_stage_data[s];
    end

    assign re_stage_valid[s+1] = re_full;
    assign re_stage_ready[s] = re_empty;
    assign re_stage_data[s+1] = re_hold;
    assign cfg_stage_valid[s+1] = cfg_full;
    assign cfg_stage_ready[s] = cfg_empty;
    assign cfg_stage_data[s+1] = cfg_hold;
  end

endmodule
