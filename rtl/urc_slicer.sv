module urc_slicer #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [15:0]         in_real,
  input  logic [15:0]         in_imag,
  input  logic [1:0]          in_order,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [3:0]          out_index_real,
  output logic [3:0]          out_index_imag,
  output logic [7:0]          out_error,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 6;

  // decision threshold j of an order, between levels j and j + 1
  function automatic logic signed [15:0] threshold(logic [1:0] order, int j);
    case (order)
      2'd0: return 16'sd0;
      2'd1: return 16'(signed'(2 * j - 2) * 2591);
      2'd2: return 16'(signed'(2 * j - 6) * 1264);
      default: return 16'(signed'(2 * j - 14) * 628);
    endcase
  endfunction

  function automatic logic [3:0] thresholds_used(logic [1:0] order);
    case (order)
      2'd0: return 4'd1;
      2'd1: return 4'd3;
      2'd2: return 4'd7;
      default: return 4'd15;
    endcase
  endfunction

  // one-hot boundary of a thermometer code to its count of ones
  function automatic logic [3:0] thermometer_count(logic [14:0] above);
    logic [15:0] extended;
    logic [3:0]  count;
    extended = {1'b0, above};
    count = 4'd0;
    for (int j = 0; j < 15; j++) begin
      if (extended[j] && !extended[j + 1]) begin
        count = count | 4'(j + 1);
      end
    end
    return count;
  endfunction

  logic [STAGES-1:0]   valid_q;
  logic [TAG_BITS-1:0] tag_q [STAGES];

  // compare against every threshold
  logic [14:0] above_real;
  logic [14:0] above_imag;
  logic [3:0]  used;

  assign used = thresholds_used(in_order);

  for (genvar j = 0; j < 15; j++) begin : g_threshold
    assign above_real[j] = (j < used) && ($signed(in_real) >= threshold(in_order, j));
    assign above_imag[j] = (j < used) && ($signed(in_imag) >= threshold(in_order, j));
  end

  logic [14:0] above_real_q;
  logic [14:0] above_imag_q;
  logic [15:0] real_1;
  logic [15:0] imag_1;
  logic [1:0]  order_1;

  always_ff @(posedge clk) begin
    above_real_q <= above_real;
    above_imag_q <= above_imag;
    real_1 <= in_real;
    imag_1 <= in_imag;
    order_1 <= in_order;
  end

  // level indices
  logic [3:0]  index_real_2;
  logic [3:0]  index_imag_2;
  logic [15:0] real_2;
  logic [15:0] imag_2;
  logic [1:0]  order_2;

  always_ff @(posedge clk) begin
    index_real_2 <= thermometer_count(above_real_q);
    index_imag_2 <= thermometer_count(above_imag_q);
    real_2 <= real_1;
    imag_2 <= imag_1;
    order_2 <= order_1;
  end

  // decision values
  logic [15:0] level_real;
  logic [15:0] level_imag;

  urc_apply_level u_level_real (
    .order (order_2),
    .index (index_real_2),
    .level (level_real)
  );

  urc_apply_level u_level_imag (
    .order (order_2),
    .index (index_imag_2),
    .level (level_imag)
  );

  logic [3:0]  index_real_3;
  logic [3:0]  index_imag_3;
  logic [15:0] level_real_3;
  logic [15:0] level_imag_3;
  logic [15:0] real_3;
  logic [15:0] imag_3;

  always_ff @(posedge clk) begin
    index_real_3 <= index_real_2;
    index_imag_3 <= index_imag_2;
    level_real_3 <= level_real;
    level_imag_3 <= level_imag;
    real_3 <= real_2;
    imag_3 <= imag_2;
  end

  // distance to the decision
  logic [3:0]         index_real_4;
  logic [3:0]         index_imag_4;
  logic signed [16:0] distance_real_4;
  logic signed [16:0] distance_imag_4;

  always_ff @(posedge clk) begin
    index_real_4 <= index_real_3;
    index_imag_4 <= index_imag_3;
    distance_real_4 <= $signed({real_3[15], real_3}) - $signed({level_real_3[15], level_real_3});
    distance_imag_4 <= $signed({imag_3[15], imag_3}) - $signed({level_imag_3[15], level_imag_3});
  end

  logic [3:0]  index_real_5;
  logic [3:0]  index_imag_5;
  logic [15:0] magnitude_real_5;
  logic [15:0] magnitude_imag_5;

  always_ff @(posedge clk) begin
    index_real_5 <= index_real_4;
    index_imag_5 <= index_imag_4;
    magnitude_real_5 <= distance_real_4[16] ? 16'(-distance_real_4) : distance_real_4[15:0];
    magnitude_imag_5 <= distance_imag_4[16] ? 16'(-distance_imag_4) : distance_imag_4[15:0];
  end

  // error magnitude, sixteenths of the summed parts, saturated
  logic [16:0] magnitude_sum;

  assign magnitude_sum = {1'b0, magnitude_real_5} + {1'b0, magnitude_imag_5};

  always_ff @(posedge clk) begin
    out_index_real <= index_real_5;
    out_index_imag <= index_imag_5;
    out_error <= (magnitude_sum[16:12] != 5'd0) ? 8'd255 : magnitude_sum[11:4];
  end

  // valid and tag alongside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag_q[s] <= tag_q[s - 1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];

endmodule
