module urc_top_beat_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_last,
  output logic         next_valid,
  output logic [127:0] next_data,
  output logic [15:0]  head_bytes,
  output logic [15:0]  next_bytes,
  output logic         end_known,
  input  logic [1:0]   pop_count
);

  localparam int DEPTH = 4;

  logic [127:0]     data [DEPTH];
  logic [15:0]      keep [DEPTH];
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] next_select;
  logic [DEPTH-1:0] next_select_n;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_after [3];
  logic [16:0]      candidate [DEPTH];
  logic [15:0]      head_bytes_after [3];
  logic [15:0]      next_bytes_after [3];
  logic [2:0]       end_known_after;
  logic             push;

  // a pop moves only the read pointers, and the head's last flag and the valid bytes of the
  // head and next entries have registers of their own, so the consumer's late decision
  // starts and ends at flops.
  // The next entry's select is a flop of its own, held inverted so that synthesis does not
  // merge it with read_select, which halves the fan-out of each select flop.
  assign push = in_valid && in_ready;
  assign next_select = ~next_select_n;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (push && (write_index == 2'(read_index + 2'(p)))) begin
        candidate[p] = {in_last, in_keep};
      end else begin
        candidate[p] = {last[2'(read_index + 2'(p))], keep[2'(read_index + 2'(p))]};
      end
    end
  end

  // valid bytes of the head and next beats for each pop count, ready before the pop is known
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      head_bytes_after[p] = (count_after[p] == 3'd0) ? 16'h0000 : (candidate[p][16] ? candidate[p][15:0] : 16'hFFFF);
      next_bytes_after[p] = ((count_after[p] < 3'd2) || candidate[p][16]) ? 16'h0000 : (candidate[p + 1][16] ? candidate[p + 1][15:0] : 16'hFFFF);
      end_known_after[p] = (count_after[p] != 3'd0) && (candidate[p][16] || ((count_after[p] > 3'd1) && candidate[p + 1][16]));
    end
  end

  always_ff @(posedge clk) begin
    head_last <= candidate[pop_count][16];
    head_bytes <= head_bytes_after[pop_count];
    next_bytes <= next_bytes_after[pop_count];
    end_known <= end_known_after[pop_count];
  end

  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (read_select[e] ? data[e] : 128'd0);
      next_data = next_data | (next_select[e] ? data[e] : 128'd0);
    end
    for (int p = 0; p < 3; p++) begin
      count_after[p] = count + 3'(push) - 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      read_select <= DEPTH'(1);
      next_select_n <= ~DEPTH'(2);
      count <= 3'd0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + pop_count;
      count <= count_after[pop_count];
      head_valid <= (count_after[pop_count] != 3'd0);
      next_valid <= (count_after[pop_count] > 3'd1);
      in_ready <= (count_after[pop_count] != 3'(DEPTH));
      if (pop_count == 2'd1) begin
        read_select <= next_select;
        next_select_n <= ~{next_select[DEPTH-2:0], next_select[DEPTH-1]};
      end else if (pop_count == 2'd2) begin
        read_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
        next_select_n <= ~{next_select[DEPTH-3:0], next_select[DEPTH-1:DEPTH-2]};
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [15:0]  entry_keep;
    logic         entry_last;

    urc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_index == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
      entry_keep <= in_keep;
      entry_last <= in_last;
    end

    assign data[e] = entry_data;
    assign keep[e] = entry_keep;
    assign last[e] = entry_last;
  end

endmodule
