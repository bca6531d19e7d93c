module urc_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  logic             take;
  logic             out_enable;
  logic             spare_enable;
  logic             out_clk;
  logic             spare_clk;

  assign out_load = out_ready || !out_valid;
  assign take = in_valid && in_ready;
  assign out_enable = out_load && (spare_valid || take);
  assign spare_enable = !out_load && take;

  // ready is a flop and stays low in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid || take;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (spare_enable) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !spare_valid;
      end
    end
  end

  // data registers
  urc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  urc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_enable),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
