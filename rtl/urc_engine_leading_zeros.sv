module urc_engine_leading_zeros #(
  parameter int WIDTH = 18,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  // the leading one is the set bit with nothing above it, so every term is an or tree
  always_comb begin
    count = {COUNT_BITS{bits == '0}} & COUNT_BITS'(WIDTH);
    for (int position = 0; position < WIDTH; position++) begin
      count |= {COUNT_BITS{bits[position] && (bits >> (position + 1)) == '0}} & COUNT_BITS'(WIDTH - 1 - position);
    end
  end

endmodule
