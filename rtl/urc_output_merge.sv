module urc_output_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   comb_valid,
  output logic [7:0]   comb_ready,
  input  logic [511:0] comb_data,
  input  logic [31:0]  comb_symbol,
  input  logic [95:0]  comb_sc,
  input  logic [7:0]   comb_last,

  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [127:0] dm_data,
  output logic [2:0]   dm_cell,
  output logic [3:0]   dm_symbol,
  output logic [11:0]  dm_sc,
  output logic         dm_last
);

  logic [7:0]   pair_valid;
  logic [144:0] pair [8];
  logic [7:0]   granted;
  logic         busy;
  logic [2:0]   slot;
  logic [2:0]   granted_cell;
  logic [7:0]   request;
  logic         pick_valid;
  logic [2:0]   pick;
  logic         port_last;
  logic         load;
  logic         out_ready;
  logic [144:0] grant_pair;

  // pairing stage of each partition
  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic        second;
    logic        offered;
    logic        ready;
    logic        accept;
    logic        release_pair;
    logic        pair_next;
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low_place;
    logic [63:0] low_data;
    logic [63:0] high_data;
    logic        high_last;

    assign accept = comb_valid[k] && ready;
    assign release_pair = granted[k] && out_ready;
    assign pair_next = (offered && !release_pair) || (accept && second);

    // ready is low while a pair is on offer, because the first beat register is part of it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        offered <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (accept) begin
          second <= !second;
        end
        offered <= pair_next;
        ready <= !pair_next;
      end
    end

    urc_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (accept && !second),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    urc_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (accept && second),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_place <= {comb_symbol[4*k +: 4], comb_sc[12*k +: 12]};
      low_data <= comb_data[64*k +: 64];
    end

    always_ff @(posedge high_clk) begin
      high_last <= comb_last[k];
      high_data <= comb_data[64*k +: 64];
    end

    assign pair_valid[k] = offered;
    assign comb_ready[k] = ready;
    assign pair[k] = {high_last, low_place, high_data, low_data};
  end

  // pairs on offer, less the one granted last cycle
  assign request = pair_valid & ~granted;

  // grant slots in a fixed rotation, so each cell's pairs leave on a steady 32-cycle beat
  // and a block's RE spacing at dm_ stays that of its partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign pick_valid = request[slot];
  assign pick = slot;

  // the grant is registered, so the wide selection starts from flops
  assign load = !busy || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      granted <= 8'd0;
    end else if (load) begin
      busy <= pick_valid;
      granted <= pick_valid ? 8'd1 << pick : 8'd0;
      granted_cell <= pick;
    end
  end

  always_comb begin
    grant_pair = '0;
    for (int k = 0; k < 8; k++) begin
      grant_pair = grant_pair | (granted[k] ? pair[k] : 145'd0);
    end
  end

  urc_top_skid #(
    .WIDTH (148)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (busy),
    .in_ready  (out_ready),
    .in_data   ({grant_pair[144], grant_pair[139:128], grant_pair[143:140], granted_cell, grant_pair[127:0]}),
    .out_valid (dm_valid),
    .out_ready (dm_ready),
    .out_data  ({port_last, dm_sc, dm_symbol, dm_cell, dm_data})
  );

  // The skid's data registers have no reset, so last is qualified by valid to be low after reset.
  assign dm_last = dm_valid && port_last;

endmodule
