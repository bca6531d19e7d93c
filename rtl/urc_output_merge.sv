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

  logic [7:0]   block_ready;
  logic [7:0]   read_pair;
  logic [127:0] pair_data [8];
  logic [7:0]   pair_last;
  logic [7:0]   second_last;
  logic [3:0]   block_symbol [8];
  logic [11:0]  block_sc [8];
  logic         busy;
  logic [2:0]   grant;
  logic [7:0]   granted;
  logic [127:0] grant_data;
  logic         grant_last;
  logic         grant_second_last;
  logic [3:0]   grant_symbol;
  logic [11:0]  grant_sc;
  logic [2:0]   pair_count;
  logic         pick_valid;
  logic [2:0]   pick;
  logic         send;
  logic         out_ready;
  logic [147:0] out_beat;

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    urc_top_block_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (comb_valid[k]),
      .in_ready     (comb_ready[k]),
      .in_data      (comb_data[64*k +: 64]),
      .in_symbol    (comb_symbol[4*k +: 4]),
      .in_sc        (comb_sc[12*k +: 12]),
      .in_last      (comb_last[k]),
      .block_ready  (block_ready[k]),
      .read_pair    (read_pair[k]),
      .pair_data    (pair_data[k]),
      .pair_last    (pair_last[k]),
      .second_last  (second_last[k]),
      .block_symbol (block_symbol[k]),
      .block_sc     (block_sc[k])
    );
  end

  // round robin from the partition after the last grant
  always_comb begin
    pick_valid = 1'b0;
    pick = grant;
    for (int step = 8; step >= 1; step--) begin
      if (block_ready[3'(grant + 3'(step))]) begin
        pick_valid = 1'b1;
        pick = 3'(grant + 3'(step));
      end
    end
  end

  // a whole block is sent before the next grant
  assign send = busy && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      grant <= 3'd7;
      granted <= 8'd0;
      pair_count <= 3'd0;
    end else if (!busy) begin
      pair_count <= 3'd0;
      if (pick_valid) begin
        busy <= 1'b1;
        grant <= pick;
        granted <= 8'd1 << pick;
        grant_last <= pair_last[pick];
      end
    end else if (send) begin
      pair_count <= pair_count + 3'd1;
      grant_last <= grant_second_last;
      if (grant_last) begin
        busy <= 1'b0;
        granted <= 8'd0;
      end
    end
  end

  // one-hot grant for the wide selection, and the last flag of the pair on offer held in a
  // register, loaded at the grant and from the pair behind it at each send
  always_comb begin
    grant_data = '0;
    grant_second_last = 1'b0;
    grant_symbol = '0;
    grant_sc = '0;
    for (int k = 0; k < 8; k++) begin
      grant_data = grant_data | (granted[k] ? pair_data[k] : 128'd0);
      grant_second_last = grant_second_last | (granted[k] && second_last[k]);
      grant_symbol = grant_symbol | (granted[k] ? block_symbol[k] : 4'd0);
      grant_sc = grant_sc | (granted[k] ? block_sc[k] : 12'd0);
    end
  end

  assign read_pair = granted & {8{send}};
  assign out_beat = {grant_last, grant_sc + {7'd0, pair_count, 2'b00}, grant_symbol, grant, grant_data};

  urc_top_skid #(
    .WIDTH (148)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (busy),
    .in_ready  (out_ready),
    .in_data   (out_beat),
    .out_valid (dm_valid),
    .out_ready (dm_ready),
    .out_data  ({dm_last, dm_sc, dm_symbol, dm_cell, dm_data})
  );

endmodule
