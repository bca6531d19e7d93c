module urc_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             spare_load;

  assign out_load = out_ready || !out_valid;
  assign spare_load = !out_load && in_valid && in_ready;

  // ready is a flop and stays low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid || (in_valid && in_ready);
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && spare_valid) begin
      out_data <= spare_data;
    end else if (out_load && in_ready) begin
      out_data <= in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
