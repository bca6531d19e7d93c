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
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic         next_valid,
  output logic [127:0] next_data,
  output logic [15:0]  next_keep,
  output logic         next_last,
  input  logic [1:0]   pop_count
);

  localparam int DEPTH = 4;

  logic [127:0]     data [DEPTH];
  logic [15:0]      keep [DEPTH];
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] next_select;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_after [3];
  logic [16:0]      candidate [DEPTH];
  logic             push;

  // a pop moves only the read pointers, and keep and last of the head and next entries
  // have registers of their own, so the consumer's late decision starts and ends at flops
  assign push = in_valid && in_ready;
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (push && (write_index == 2'(read_index + 2'(p)))) begin
        candidate[p] = {in_last, in_keep};
      end else begin
        candidate[p] = {last[2'(read_index + 2'(p))], keep[2'(read_index + 2'(p))]};
      end
    end
  end

  always_ff @(posedge clk) begin
    {head_last, head_keep} <= candidate[pop_count];
    {next_last, next_keep} <= candidate[pop_count + 2'd1];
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
      end else if (pop_count == 2'd2) begin
        read_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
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
