module urc_engine_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 18,
  parameter bit SIGNED = 1'b1
) (
  input  logic                     clk,
  input  logic [A_BITS-1:0]        a,
  input  logic [B_BITS-1:0]        b,
  output logic [A_BITS+B_BITS-1:0] product
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS:0]                a_wide;
  logic signed [LOW_BITS:0]              b_low;
  logic signed [HIGH_BITS:0]             b_high;
  logic signed [A_BITS+LOW_BITS+1:0]     low_product;
  logic signed [A_BITS+HIGH_BITS+1:0]    high_product;
  logic signed [A_BITS+B_BITS+1:0]       sum;

  assign a_wide = {SIGNED & a[A_BITS-1], a};
  assign b_low = {1'b0, b[LOW_BITS-1:0]};
  assign b_high = {SIGNED & b[B_BITS-1], b[B_BITS-1:LOW_BITS]};

  // first half: two partial products
  always_ff @(posedge clk) begin
    low_product <= a_wide * b_low;
    high_product <= a_wide * b_high;
  end

  // second half: merge the partial products
  assign sum = (A_BITS+B_BITS+2)'(high_product) * (2 ** LOW_BITS) + (A_BITS+B_BITS+2)'(low_product);

  always_ff @(posedge clk) begin
    product <= sum[A_BITS+B_BITS-1:0];
  end

endmodule
