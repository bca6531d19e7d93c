module urc_apply_level (
  input  logic [1:0]  order,
  input  logic [3:0]  index,
  output logic [15:0] level
);

  // half the spacing of adjacent levels, unit average power at 8192
  logic signed [13:0] step;
  logic [3:0]         top_index;
  logic signed [4:0]  multiple;
  logic signed [18:0] product;

  always_comb begin
    case (order)
      2'd0: begin
        step = 14'sd5793;
        top_index = 4'd1;
      end
      2'd1: begin
        step = 14'sd2591;
        top_index = 4'd3;
      end
      2'd2: begin
        step = 14'sd1264;
        top_index = 4'd7;
      end
      default: begin
        step = 14'sd628;
        top_index = 4'd15;
      end
    endcase
  end

  // level = (2 x index - top_index) x step, the difference taken modulo 32
  assign multiple = {index & top_index, 1'b0} - {1'b0, top_index};
  assign product = multiple * step;
  assign level = product[15:0];

endmodule
