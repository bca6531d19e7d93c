module urc_top_beat_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  input  logic [1:0]       pop_count
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             push;

  // a pop only moves the read index, so the consumer's late decision reaches no data register
  assign push = in_valid && in_ready;
  assign count_next = count + 3'(push) - 3'(pop_count);
  assign head_valid = (count != 3'd0);
  assign next_valid = (count > 3'd1);
  assign head_data = entries[read_index];
  assign next_data = entries[read_index + 2'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      in_ready <= 1'b0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + pop_count;
      count <= count_next;
      in_ready <= (count_next != 3'(DEPTH));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    urc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_index == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entries[e] = entry;
  end

endmodule
