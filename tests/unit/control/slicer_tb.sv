module slicer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_real;
  logic [15:0] in_imag;
  logic [1:0]  in_order;
  logic [17:0] in_tag;
  logic        out_valid;
  logic [3:0]  out_index_real;
  logic [3:0]  out_index_imag;
  logic [7:0]  out_error;
  logic [17:0] out_tag;

  urc_slicer #(.TAG_BITS(18)) dut (.*);

  always #1 clk = ~clk;

  logic [63:0] vectors [0:262143];
  int          count;
  int          checked = 0;
  int          errors = 0;

  initial begin
    $readmemh("build/control/slicer_vectors.hex", vectors);
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int v = 0; v < count; v++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_order = vectors[v][57:56];
      in_real = vectors[v][55:40];
      in_imag = vectors[v][39:24];
      in_tag = 18'(v);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(negedge clk);
    $display("vectors %0d checked %0d mismatches %0d", count, checked, errors);
    if (errors == 0 && checked == count && count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [63:0] expected;
      expected = vectors[out_tag];
      checked++;
      if (out_index_real !== expected[19:16] || out_index_imag !== expected[23:20] || out_error !== expected[7:0]) begin
        errors++;
        if (errors < 5) begin
          $display("MISMATCH order %0d y (%0d, %0d): index (%0d, %0d) error %0d expected (%0d, %0d) error %0d",
                   expected[57:56], $signed(expected[55:40]), $signed(expected[39:24]),
                   out_index_real, out_index_imag, out_error, expected[19:16], expected[23:20], expected[7:0]);
        end
      end
    end
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
