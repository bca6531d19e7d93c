module urc_complex_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  input  logic               conjugate,
  input  logic               negate,
  output logic signed [36:0] product_real,
  output logic signed [36:0] product_imag
);

  logic signed [35:0] real_real;
  logic signed [35:0] imag_imag;
  logic signed [35:0] real_imag;
  logic signed [35:0] imag_real;
  logic [1:0]         conjugate_pipe;
  logic [1:0]         negate_pipe;
  logic               flip;
  logic signed [36:0] first_real;
  logic signed [36:0] second_real;
  logic signed [36:0] first_imag;
  logic signed [36:0] second_imag;
  logic [1:0]         carry_real;
  logic [1:0]         carry_imag;

  urc_engine_multiplier u_real_real (.clk(clk), .a(a_real), .b(b_real), .product(real_real));
  urc_engine_multiplier u_imag_imag (.clk(clk), .a(a_imag), .b(b_imag), .product(imag_imag));
  urc_engine_multiplier u_real_imag (.clk(clk), .a(a_real), .b(b_imag), .product(real_imag));
  urc_engine_multiplier u_imag_real (.clk(clk), .a(a_imag), .b(b_real), .product(imag_real));

  always_ff @(posedge clk) begin
    conjugate_pipe <= {conjugate_pipe[0], conjugate};
    negate_pipe <= {negate_pipe[0], negate};
  end

  // conj(a) b swaps the signs of the cross terms, and negate flips all four;
  // each negation is an inversion plus a carry into the one adder
  assign flip = conjugate_pipe[1] ^ negate_pipe[1];
  assign first_real = negate_pipe[1] ? ~37'(real_real) : 37'(real_real);
  assign second_real = flip ? 37'(imag_imag) : ~37'(imag_imag);
  assign carry_real = {1'b0, negate_pipe[1]} + {1'b0, ~flip};
  assign first_imag = negate_pipe[1] ? ~37'(real_imag) : 37'(real_imag);
  assign second_imag = flip ? ~37'(imag_real) : 37'(imag_real);
  assign carry_imag = {1'b0, negate_pipe[1]} + {1'b0, flip};

  always_ff @(posedge clk) begin
    product_real <= first_real + second_real + 37'(carry_real);
    product_imag <= first_imag + second_imag + 37'(carry_imag);
  end

endmodule
