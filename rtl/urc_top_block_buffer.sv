module urc_top_block_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_symbol,
  input  logic [11:0]  in_sc,
  input  logic         in_last,

  output logic         block_ready,
  input  logic         read_pair,
  output logic [127:0] pair_data,
  output logic         pair_last,
  output logic         second_last,
  output logic [3:0]   block_symbol,
  output logic [11:0]  block_sc
);

  localparam int PAIRS = 6;

  logic [127:0]     pairs [PAIRS];
  logic [PAIRS-1:0] last_flags;
  logic [PAIRS-1:0] read_select;
  logic [2:0]       write_pair;
  logic             write_high;
  logic [2:0]       used;
  logic [1:0]       blocks;
  logic             block_open;
  logic [15:0]      meta [2];
  logic             meta_write;
  logic             meta_read;
  logic             accept;
  logic             allocate;
  logic             block_in;
  logic             block_out;

  // a low half claims a pair, so the high half always has room
  assign in_ready = write_high || (used != 3'(PAIRS));
  assign accept = in_valid && in_ready;
  assign allocate = accept && !write_high;
  assign block_in = accept && in_last;
  assign block_out = read_pair && pair_last;

  assign block_ready = (blocks != 2'd0);
  assign {block_symbol, block_sc} = meta[meta_read];

  // the read pointer is one-hot because it selects 129 bits
  always_comb begin
    pair_data = '0;
    pair_last = 1'b0;
    second_last = 1'b0;
    for (int e = 0; e < PAIRS; e++) begin
      pair_data = pair_data | (read_select[e] ? pairs[e] : 128'd0);
      pair_last = pair_last | (read_select[e] && last_flags[e]);
      second_last = second_last | (read_select[(e + PAIRS - 1) % PAIRS] && last_flags[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= 3'd0;
      write_high <= 1'b0;
      read_select <= PAIRS'(1);
      used <= 3'd0;
      blocks <= 2'd0;
      block_open <= 1'b0;
      meta_write <= 1'b0;
      meta_read <= 1'b0;
    end else begin
      if (accept) begin
        if (write_high) begin
          write_high <= 1'b0;
          write_pair <= (write_pair == 3'(PAIRS - 1)) ? 3'd0 : write_pair + 3'd1;
        end else begin
          write_high <= 1'b1;
        end
        block_open <= !in_last;
        if (!block_open) begin
          meta_write <= !meta_write;
        end
      end
      if (read_pair) begin
        read_select <= {read_select[PAIRS-2:0], read_select[PAIRS-1]};
      end
      if (block_out) begin
        meta_read <= !meta_read;
      end
      used <= used + 3'(allocate) - 3'(read_pair);
      blocks <= blocks + 2'(block_in) - 2'(block_out);
    end
  end

  // one clock gate for each half pair and each block entry
  for (genvar e = 0; e < PAIRS; e++) begin : g_pair
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_half;
    logic [63:0] high_half;

    urc_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (allocate && (write_pair == 3'(e))),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    urc_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (accept && write_high && (write_pair == 3'(e))),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= in_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= in_data;
    end

    assign pairs[e] = {high_half, low_half};
  end

  for (genvar m = 0; m < 2; m++) begin : g_meta
    logic        meta_clk;
    logic [15:0] entry;

    urc_clock_gate u_meta_gate (
      .clk     (clk),
      .enable  (accept && !block_open && (meta_write == 1'(m))),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      entry <= {in_symbol, in_sc};
    end

    assign meta[m] = entry;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_flags[write_pair] <= in_last;
    end
  end

endmodule
