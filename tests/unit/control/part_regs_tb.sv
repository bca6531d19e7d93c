module part_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [7:0]  cfg_data = 8'd0;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;
  logic [17:0] forget;
  logic [13:0] dmrs_map;
  logic [15:0] n_id;
  logic        cdm2;
  logic [19:0] retire_timeout;
  logic        take_valid = 1'b0;
  logic [4:0]  take_slot = 5'd0;
  logic [7:0]  take_block = 8'd0;
  logic [1:0]  take_order;
  logic        incomplete_pulse = 1'b0;
  logic [1:0]  dropped_pulses = 2'b00;
  logic        clamp_pulse = 1'b0;
  logic        peak_valid = 1'b0;
  logic [7:0]  peak_error = 8'd0;
  logic [3:0]  peak_symbol = 4'd0;

  logic        scan_en = 1'b0;

  urc_part_regs dut (.*);

  always #1 clk = ~clk;

  // operations: 1 write, 2 read and compare, 3 events for b cycles, 4 take and compare the order, 5 peak, 6 raw byte
  logic [95:0] operations [0:8191];
  int          count;
  int          errors = 0;
  int          reads = 0;

  task automatic send_byte(input logic [7:0] value);
    cfg_valid = 1'b1;
    cfg_data = value;
    @(posedge clk);
    while (!cfg_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = 8'hxx;
  endtask

  task automatic read_word(input logic [5:0] word, output logic [31:0] value);
    int received;
    int waited;
    send_byte({2'b10, word});
    received = 0;
    waited = 0;
    while (received < 4) begin
      @(posedge clk);
      @(negedge clk);
      if (cfg_rvalid) begin
        value[8 * received +: 8] = cfg_rdata;
        received++;
      end else if (received > 0) begin
        errors++;
        $display("MISMATCH read bytes not consecutive");
        received = 4;
      end
      waited++;
      if (waited > 20) begin
        errors++;
        $display("MISMATCH read of word %0h gave no data", word);
        received = 4;
      end
    end
    if (cfg_ready) begin
      errors++;
      $display("MISMATCH cfg_ready high during the last read byte");
    end
  endtask

  initial begin
    logic [31:0] value;
    $readmemh("build/control/regs_operations.hex", operations);
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    repeat (4) begin
      @(posedge clk);
      @(negedge clk);
      if (cfg_ready) begin
        errors++;
        $display("MISMATCH cfg_ready high in reset");
      end
    end
    rst_n = 1'b1;
    for (int v = 0; v < count; v++) begin
      logic [7:0]  op;
      logic [31:0] a;
      logic [31:0] b;
      logic [23:0] c;
      {op, c, a, b} = operations[v];
      case (op)
        8'd1: begin
          send_byte({2'b01, a[5:0]});
          for (int i = 0; i < 4; i++) begin
            send_byte(b[8 * i +: 8]);
          end
        end
        8'd2: begin
          read_word(a[5:0], value);
          reads++;
          if (value !== b) begin
            errors++;
            $display("MISMATCH operation %0d read word %02h: got %08h expected %08h", v, a[5:0], value, b);
          end
        end
        8'd3: begin
          @(posedge clk);
          @(negedge clk);
          {incomplete_pulse, dropped_pulses, clamp_pulse} = a[3:0];
          repeat (b) @(posedge clk);
          @(negedge clk);
          {incomplete_pulse, dropped_pulses, clamp_pulse} = 4'b0000;
        end
        8'd4: begin
          @(posedge clk);
          @(negedge clk);
          take_valid = 1'b1;
          take_slot = a[4:0];
          take_block = a[15:8];
          @(posedge clk);
          @(negedge clk);
          take_valid = 1'b0;
          if (take_order !== b[1:0]) begin
            errors++;
            $display("MISMATCH operation %0d take block %0d: order %0d expected %0d", v, a[15:8], take_order, b[1:0]);
          end
        end
        8'd5: begin
          @(posedge clk);
          @(negedge clk);
          peak_valid = 1'b1;
          peak_error = a[7:0];
          peak_symbol = a[11:8];
          @(posedge clk);
          @(negedge clk);
          peak_valid = 1'b0;
        end
        default: begin
          send_byte(a[7:0]);
        end
      endcase
    end
    repeat (10) @(posedge clk);
    $display("operations %0d reads %0d mismatches %0d", count, reads, errors);
    if (errors == 0 && count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
