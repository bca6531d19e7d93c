module urc_reciprocal (
  input  logic        clk,
  input  logic [35:0] value,
  output logic [17:0] result,
  output logic [4:0]  zeros,
  output logic        clamped
);

  localparam int INDEX_BITS = 7;
  localparam int SEED_BITS = 11;
  localparam logic [35:0] FLOOR = 36'h0_0004_0000;

  // 2 / (low + high) over each interval of the normalized input, rounded half up;
  // entry i sits in bits 11i + 10:11i
  function automatic logic [SEED_BITS*2**INDEX_BITS-1:0] seed_table();
    logic [SEED_BITS*2**INDEX_BITS-1:0] entries;
    for (int index = 0; index < 2**INDEX_BITS; index++) begin
      longint denominator;
      longint numerator;
      denominator = (2 << INDEX_BITS) + 2 * index + 1;
      numerator = longint'(1) << (SEED_BITS + 1 + INDEX_BITS);
      entries[SEED_BITS*index +: SEED_BITS] = SEED_BITS'((2 * numerator + denominator) / (2 * denominator));
    end
    return entries;
  endfunction

  localparam logic [SEED_BITS*2**INDEX_BITS-1:0] SEED = seed_table();

  logic        below_floor;
  logic [35:0] clamped_value;
  logic [35:0] source;
  logic [4:0]  source_zeros;
  logic [35:0] normalized;
  logic [17:0] mantissa;
  logic [SEED_BITS-1:0] seed;
  logic [28:0] product;
  logic [SEED_BITS-1:0] seed_delay [3];
  logic [17:0] correction;
  logic [28:0] estimate;
  logic [18:0] rounded;
  logic [4:0]  zeros_delay [6];
  logic [4:0]  clamped_zeros;
  logic        clamped_delay [7];

  // floor clamp and leading-zero count
  assign below_floor = value < FLOOR;
  assign clamped_value = below_floor ? FLOOR : value;

  urc_engine_leading_zeros #(.WIDTH(18), .COUNT_BITS(5)) u_zeros (
    .bits  (clamped_value[35:18]),
    .count (clamped_zeros)
  );

  always_ff @(posedge clk) begin
    source <= clamped_value;
    source_zeros <= clamped_zeros;
    clamped_delay[0] <= below_floor;
  end

  // normalize and look up the seed
  assign normalized = source << source_zeros;

  always_ff @(posedge clk) begin
    mantissa <= normalized[35:18];
    seed <= SEED[SEED_BITS*normalized[34:28] +: SEED_BITS];
    zeros_delay[0] <= source_zeros;
  end

  urc_engine_multiplier #(.A_BITS(18), .B_BITS(SEED_BITS), .SIGNED(1'b0)) u_product (
    .clk     (clk),
    .a       (mantissa),
    .b       (seed),
    .product (product)
  );

  // newton-raphson step y0 (2 - u y0)
  always_ff @(posedge clk) begin
    seed_delay[0] <= seed;
    seed_delay[1] <= seed_delay[0];
    seed_delay[2] <= seed_delay[1];
    correction <= 18'((30'h2000_0000 - 30'(product)) >> SEED_BITS);
  end

  urc_engine_multiplier #(.A_BITS(18), .B_BITS(SEED_BITS), .SIGNED(1'b0)) u_estimate (
    .clk     (clk),
    .a       (correction),
    .b       (seed_delay[2]),
    .product (estimate)
  );

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 6; stage++) begin
      zeros_delay[stage] <= zeros_delay[stage-1];
    end
    for (int stage = 1; stage < 7; stage++) begin
      clamped_delay[stage] <= clamped_delay[stage-1];
    end
  end

  // round and saturate just below 1.0
  assign rounded = 19'((estimate >> (SEED_BITS - 1)) + 29'd1) >> 1;
  assign result = rounded > 19'h1FFFF ? 18'h1FFFF : rounded[17:0];
  assign zeros = zeros_delay[5];
  assign clamped = clamped_delay[6];

endmodule
