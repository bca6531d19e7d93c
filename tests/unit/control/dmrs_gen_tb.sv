module dmrs_gen_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] n_id;
  logic [4:0]  frame_slot;
  logic [3:0]  symbol;
  logic [7:0]  block;
  logic        busy;
  logic        done;
  logic [23:0] bits;

  urc_dmrs_gen dut (.*);

  always #1 clk = ~clk;

  logic [63:0] vectors [0:4095];
  int          count;
  int          errors = 0;
  int          longest = 0;

  initial begin
    $readmemh("build/control/dmrs_vectors.hex", vectors);
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int v = 0; v < count; v++) begin
      int cycles;
      @(posedge clk);
      {n_id, frame_slot, symbol, block} <= {vectors[v][63:48], vectors[v][44:40], vectors[v][35:32], vectors[v][31:24]};
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (bits !== vectors[v][23:0]) begin
        errors++;
        if (errors < 5) begin
          $display("MISMATCH vector %0d n_id %0d slot %0d symbol %0d block %0d: got %06h expected %06h",
                   v, n_id, frame_slot, symbol, block, bits, vectors[v][23:0]);
        end
      end
    end
    $display("vectors %0d mismatches %0d longest %0d cycles", count, errors, longest);
    if (errors == 0 && count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
