module urc_engine_leading_zeros #(
  parameter int WIDTH = 18,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int GROUPS = (WIDTH + 3) / 4;
  localparam int PADDED = 4 * GROUPS;

  // groups of four from the top, so the search across groups is short; the
  // padding sits below the lowest bit and does not change a nonzero count
  logic [PADDED-1:0] padded;
  logic [GROUPS-1:0] group_any;
  logic [1:0]        group_count [GROUPS];
  logic [GROUPS-1:0] group_leads;

  assign padded = {bits, {(PADDED - WIDTH){1'b0}}};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] nibble;
      nibble = padded[PADDED - 1 - 4 * group -: 4];
      group_any[group] = nibble != 4'd0;
      group_count[group] = nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_leads[group] = group_any[group] && (group_any & ((GROUPS)'(1) << group) - 1'b1) == '0;
    end
    count = {COUNT_BITS{bits == '0}} & COUNT_BITS'(WIDTH);
    for (int group = 0; group < GROUPS; group++) begin
      count |= {COUNT_BITS{group_leads[group]}} & (COUNT_BITS'(4 * group) + COUNT_BITS'(group_count[group]));
    end
  end

endmodule
