module urc_top_block_buffer (
  input  logic         clk,
  input  logic         rst_n,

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
  output logic [3:0]   block_symbol,
  output logic [11:0]  block_sc
);

  localparam int PAIRS = 6;

  logic [127:0] pairs [PAIRS];
  logic [PAIRS-1:0] last_flags;
  logic [2:0]   write_pair;
  logic         write_high;
  logic [2:0]   read_index;
  logic [2:0]   used;
  logic [1:0]   blocks;
  logic         block_open;
  logic [15:0]  meta [2];
  logic         meta_write;
  logic         meta_read;
  logic         accept;
  logic         allocate;
  logic         release_pair;
  logic         block_in;
  logic         block_out;

  // a low half claims a pair, so the high half always has room
  assign in_ready = write_high || (used != 3'(PAIRS));
  assign accept = in_valid && in_ready;
  assign allocate = accept && !write_high;
  assign release_pair = read_pair;
  assign block_in = accept && in_last;
  assign block_out = read_pair && pair_last;

  assign block_ready = (blocks != 2'd0);
  assign pair_data = pairs[read_index];
  assign pair_last = last_flags[read_index];
  assign {block_symbol, block_sc} = meta[meta_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= 3'd0;
      write_high <= 1'b0;
      read_index <= 3'd0;
      used <= 3'd0;
      blocks <= 2'd0;
      block_open <= 1'b0;
      meta_write <= 1'b0;
      meta_read <= 1'b0;
    end else begin
      if (accept) begin
        if (write_high || in_last) begin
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
        read_index <= (read_index == 3'(PAIRS - 1)) ? 3'd0 : read_index + 3'd1;
      end
      if (block_out) begin
        meta_read <= !meta_read;
      end
      used <= used + 3'(allocate) - 3'(release_pair);
      blocks <= blocks + 2'(block_in) - 2'(block_out);
    end
  end

  // a low half clears the high half in case the block ends on it
  always_ff @(posedge clk) begin
    if (accept && write_high) begin
      pairs[write_pair][127:64] <= in_data;
      last_flags[write_pair] <= in_last;
    end
    if (allocate) begin
      pairs[write_pair] <= {64'd0, in_data};
      last_flags[write_pair] <= in_last;
    end
    if (accept && !block_open) begin
      meta[meta_write] <= {in_symbol, in_sc};
    end
  end

endmodule
