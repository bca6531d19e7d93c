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
  logic [15:0]  low_select;
  logic [79:0]  low_beat [16];
  logic [64:0]  high_beat [8];
  logic [7:0]   granted;
  logic         busy;
  logic [2:0]   previous;
  logic [7:0]   request;
  logic         pick_valid;
  logic [2:0]   pick;
  logic         load;
  logic         out_ready;
  logic [79:0]  grant_low;
  logic [64:0]  grant_high;

  // pairing stage of each partition
  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic        second;
    logic        offered;
    logic        side;
    logic        ready;
    logic        accept;
    logic        release_pair;
    logic        first_side;
    logic        second_next;
    logic        pair_next;
    logic [1:0]  low_clk;
    logic        high_clk;
    logic [1:0][15:0] low_place;
    logic [1:0][63:0] low_data;
    logic [63:0] high_data;
    logic        high_last;

    assign accept = comb_valid[k] && ready;
    assign release_pair = granted[k] && out_ready;
    assign first_side = side ^ offered;
    assign second_next = second ^ accept;
    assign pair_next = (offered && !release_pair) || (accept && second);

    // the two low registers alternate, so the first beat of the next pair can enter while a pair is on offer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second <= 1'b0;
        offered <= 1'b0;
        side <= 1'b0;
        ready <= 1'b0;
      end else begin
        second <= second_next;
        offered <= pair_next;
        if (release_pair) begin
          side <= !side;
        end
        ready <= !(pair_next && second_next);
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_low
      urc_clock_gate u_low_gate (
        .clk     (clk),
        .enable  (accept && !second && first_side == 1'(s)),
        .scan_en (scan_en),
        .gclk    (low_clk[s])
      );

      always_ff @(posedge low_clk[s]) begin
        low_place[s] <= {comb_symbol[4*k +: 4], comb_sc[12*k +: 12]};
        low_data[s] <= comb_data[64*k +: 64];
      end

      assign low_beat[2*k + s] = {low_place[s], low_data[s]};
    end

    urc_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (accept && second),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_last <= comb_last[k];
      high_data <= comb_data[64*k +: 64];
    end

    assign pair_valid[k] = offered;
    assign comb_ready[k] = ready;
    assign low_select[2*k +: 2] = {granted[k] && side, granted[k] && !side};
    assign high_beat[k] = {high_last, high_data};
  end

  // round robin from the partition after the last grant
  assign request = pair_valid & ~granted;

  always_comb begin
    pick_valid = 1'b0;
    pick = previous;
    for (int step = 8; step >= 1; step--) begin
      if (request[3'(previous + 3'(step))]) begin
        pick_valid = 1'b1;
        pick = 3'(previous + 3'(step));
      end
    end
  end

  // the grant is registered, so the wide selection starts from flops
  assign load = !busy || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      granted <= 8'd0;
      previous <= 3'd7;
    end else if (load) begin
      busy <= pick_valid;
      granted <= pick_valid ? 8'd1 << pick : 8'd0;
      if (pick_valid) begin
        previous <= pick;
      end
    end
  end

  // the low half selects among all sixteen low registers, so the side of each stage needs no mux of its own
  always_comb begin
    grant_low = '0;
    for (int n = 0; n < 16; n++) begin
      grant_low = grant_low | (low_select[n] ? low_beat[n] : 80'd0);
    end
  end

  always_comb begin
    grant_high = '0;
    for (int k = 0; k < 8; k++) begin
      grant_high = grant_high | (granted[k] ? high_beat[k] : 65'd0);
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
    .in_data   ({grant_high[64], grant_low[75:64], grant_low[79:76], previous, grant_high[63:0], grant_low[63:0]}),
    .out_valid (dm_valid),
    .out_ready (dm_ready),
    .out_data  ({dm_last, dm_sc, dm_symbol, dm_cell, dm_data})
  );

endmodule
