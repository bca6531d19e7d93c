module ingest_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ul_valid = 1'b0;
  logic         ul_ready;
  logic [63:0]  ul_data = '0;
  logic         ul_last = 1'b0;
  logic         prb_valid;
  logic         prb_ready;
  logic [1:0]   prb_antenna;
  logic [3:0]   prb_symbol;
  logic [4:0]   prb_slot;
  logic [7:0]   prb_frame;
  logic [8:0]   prb_index;
  logic [2:0]   prb_word;
  logic [63:0]  prb_data;
  logic         blk_valid;
  logic         blk_ready = 1'b0;
  logic [4:0]   blk_slot;
  logic [7:0]   blk_index;
  logic [3:0]   blk_symbol;
  logic [4:0]   blk_frame_slot;
  logic [7:0]   blk_frame;
  logic         blk_retired;
  logic         free_valid = 1'b0;
  logic [4:0]   free_slot = '0;
  logic         smp_rd_valid = 1'b0;
  logic [7:0]   smp_rd_addr = '0;
  logic [255:0] smp_rd_data;
  logic [19:0]  retire_timeout;
  logic         decompress_dropped;
  logic         buffer_dropped;
  logic         retired_pulse;

  urc_decompress u_decompress (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .ul_valid      (ul_valid),
    .ul_ready      (ul_ready),
    .ul_data       (ul_data),
    .ul_last       (ul_last),
    .prb_valid     (prb_valid),
    .prb_ready     (prb_ready),
    .prb_antenna   (prb_antenna),
    .prb_symbol    (prb_symbol),
    .prb_slot      (prb_slot),
    .prb_frame     (prb_frame),
    .prb_index     (prb_index),
    .prb_word      (prb_word),
    .prb_data      (prb_data),
    .dropped_pulse (decompress_dropped)
  );

  urc_sample_buffer u_buffer (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .prb_valid      (prb_valid),
    .prb_ready      (prb_ready),
    .prb_antenna    (prb_antenna),
    .prb_symbol     (prb_symbol),
    .prb_slot       (prb_slot),
    .prb_frame      (prb_frame),
    .prb_index      (prb_index),
    .prb_word       (prb_word),
    .prb_data       (prb_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_slot       (blk_slot),
    .blk_index      (blk_index),
    .blk_symbol     (blk_symbol),
    .blk_frame_slot (blk_frame_slot),
    .blk_frame      (blk_frame),
    .blk_retired    (blk_retired),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .smp_rd_valid   (smp_rd_valid),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_data    (smp_rd_data),
    .retire_timeout (retire_timeout),
    .dropped_pulse  (buffer_dropped),
    .retired_pulse  (retired_pulse)
  );

  always #1 clk = ~clk;

  // settings
  string       stimulus_file;
  int          gap_percent = 0;
  int          take_percent = 100;
  int          read_percent = 100;
  int          extra_percent = 0;
  int          free_delay_max = 0;
  int          take_at_end = 0;
  int          max_cycles = 2000000;
  int          timeout_cycles = 400;
  logic [31:0] random_state = 32'h1234_5678;

  assign retire_timeout = 20'(timeout_cycles);

  function automatic int chance(input int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100) < percent;
  endfunction

  function automatic int pick(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range <= 0) ? 0 : int'(random_state % range);
  endfunction

  // commands: 1 beat {last, data}, 2 gap of n cycles, 3 reset for n cycles, 4 quiet until a sweep has ended,
  // 5 quiet until a sweep starts, 0 end
  logic [71:0] commands [0:65535];
  int          cycle = 0;
  int          errors = 0;
  int          dropped = 0;
  int          retired = 0;
  int          reset_cycles = 0;
  logic        sweep_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // reset sequencing and the checks on ports of logic in reset
  logic reset_previous = 1'b0;
  logic reset_taken = 1'b0;

  always @(posedge clk) begin
    reset_previous <= rst_n;
    if (!rst_n) begin
      reset_taken <= 1'b1;
    end
    if (reset_taken && ((^{ul_ready, prb_valid, prb_ready, blk_valid, decompress_dropped, buffer_dropped,
                            retired_pulse}) === 1'bx)) begin
      $display("FAIL unknown control output after reset, cycle %0d", cycle);
      errors++;
    end
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
      rst_n <= (reset_cycles == 1);
    end
    // the port flops clear at the first edge in reset and hold through the cycle after it
    if (!reset_previous && ul_ready) begin
      $display("FAIL ul_ready high after an edge in reset, cycle %0d", cycle);
      errors++;
    end
    if (!reset_previous && blk_valid) begin
      $display("FAIL blk_valid high after an edge in reset, cycle %0d", cycle);
      errors++;
    end
    if (rst_n) begin
      dropped <= dropped + int'(decompress_dropped) + int'(buffer_dropped);
      retired <= retired + int'(retired_pulse);
    end else begin
      dropped <= 0;
      retired <= 0;
    end
    if (u_buffer.sweep_active) begin
      sweep_done <= 1'b1;
    end
  end

  // ul_ driver
  int unsigned command_count = 0;
  logic        stimulus_done = 1'b0;

  initial begin
    logic [71:0] command;
    int          index;
    if (!$value$plusargs("stim=%s", stimulus_file)) begin
      $display("FAIL no +stim");
      $finish;
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("take=%d", take_percent));
    void'($value$plusargs("read=%d", read_percent));
    void'($value$plusargs("extra=%d", extra_percent));
    void'($value$plusargs("free_delay=%d", free_delay_max));
    void'($value$plusargs("take_at_end=%d", take_at_end));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (random_state == 0) begin
      random_state = 1;
    end
    $readmemh(stimulus_file, commands);

    // stimulus changes at the falling edge, so ul_ready is settled when it is looked at
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    index = 0;
    forever begin
      command = commands[index];
      index++;
      case (command[71:68])
        4'd1: begin
          while (chance(gap_percent)) begin
            @(negedge clk);
          end
          ul_valid = 1'b1;
          ul_data = command[63:0];
          ul_last = command[64];
          while (!ul_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
          ul_valid = 1'b0;
        end
        4'd2: begin
          repeat (int'(command[31:0])) @(negedge clk);
        end
        4'd3: begin
          reset_cycles = int'(command[31:0]);
          repeat (2) @(negedge clk);
          $display("RESET");
        end
        4'd4: begin
          sweep_done = 1'b0;
          @(negedge clk);
          while (!(sweep_done && !u_buffer.sweep_active)) begin
            @(negedge clk);
          end
        end
        4'd5: begin
          while (!u_buffer.sweep_active) begin
            @(negedge clk);
          end
        end
        default: begin
          stimulus_done = 1'b1;
          break;
        end
      endcase
    end
  end

  // block consumer: take, read every word back, free after a delay
  localparam int TAKE = 0;
  localparam int READ = 1;
  localparam int HOLD = 2;

  int         consumer = TAKE;
  logic [4:0] current_slot;
  int         words;
  int         issued;
  int         returned;
  int         hold_cycles;
  logic       pipe_valid [4];
  logic       pipe_check [4];
  int         pipe_word [4];
  int         quiet_cycles = 0;

  always @(posedge clk) begin
    free_valid <= 1'b0;
    smp_rd_valid <= 1'b0;
    blk_ready <= 1'b0;
    if (!rst_n) begin
      consumer <= TAKE;
      for (int n = 0; n < 4; n++) begin
        pipe_valid[n] <= 1'b0;
      end
    end else begin
      // read data, three cycles after the request
      if (pipe_valid[3] && pipe_check[3]) begin
        $display("WORD %0d %064h", pipe_word[3], smp_rd_data);
        returned <= returned + 1;
      end
      pipe_valid[1] <= pipe_valid[0];
      pipe_check[1] <= pipe_check[0];
      pipe_word[1] <= pipe_word[0];
      pipe_valid[2] <= pipe_valid[1];
      pipe_check[2] <= pipe_check[1];
      pipe_word[2] <= pipe_word[1];
      pipe_valid[3] <= pipe_valid[2];
      pipe_check[3] <= pipe_check[2];
      pipe_word[3] <= pipe_word[2];
      pipe_valid[0] <= 1'b0;
      pipe_check[0] <= 1'b0;

      case (consumer)
        TAKE: begin
          if (blk_valid && blk_ready) begin
            $display("BLOCK %0d %0d %0d %0d %0d %0d", blk_slot, blk_index, blk_symbol, blk_frame_slot,
                     blk_frame, blk_retired);
            current_slot <= blk_slot;
            words <= (blk_index == 8'd136) ? 6 : 12;
            issued <= 0;
            returned <= 0;
            consumer <= READ;
          end else begin
            blk_ready <= (stimulus_done || take_at_end == 0) && chance(take_percent);
          end
        end
        READ: begin
          if (issued < words && chance(read_percent)) begin
            smp_rd_valid <= 1'b1;
            smp_rd_addr <= 8'(12 * current_slot + issued);
            pipe_valid[0] <= 1'b1;
            pipe_check[0] <= 1'b1;
            pipe_word[0] <= issued;
            issued <= issued + 1;
          end
          if (returned == words) begin
            hold_cycles <= pick(free_delay_max + 1);
            consumer <= HOLD;
          end
        end
        default: begin
          if (hold_cycles == 0) begin
            free_valid <= 1'b1;
            free_slot <= current_slot;
            consumer <= TAKE;
          end else begin
            hold_cycles <= hold_cycles - 1;
          end
        end
      endcase

      // reads that only take the bank port away from writes
      if (!(consumer == READ && issued < words) && chance(extra_percent)) begin
        smp_rd_valid <= 1'b1;
        smp_rd_addr <= 8'(pick(252));
        pipe_valid[0] <= 1'b1;
      end
    end
  end

  // ingest rate at the sample buffer's input, first to last PRB
  int prbs = 0;
  int first_prb_cycle = 0;
  int last_prb_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && prb_valid && prb_ready && prb_word == 3'd0) begin
      if (prbs == 0) begin
        first_prb_cycle <= cycle;
      end
      last_prb_cycle <= cycle;
      prbs <= prbs + 1;
    end
  end

  // finish once the stimulus is spent and no block is left to take
  always @(posedge clk) begin
    if (stimulus_done && consumer == TAKE && !blk_valid) begin
      quiet_cycles <= quiet_cycles + 1;
    end else begin
      quiet_cycles <= 0;
    end
    if (quiet_cycles == 300) begin
      $display("COUNT %0d %0d", dropped, retired);
      if (prbs > 1) begin
        $display("RATE %0d %0d", prbs, last_prb_cycle - first_prb_cycle);
      end
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
