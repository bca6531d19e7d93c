module control_tb;

  import urc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // registers and configuration bus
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
  logic        take_valid;
  logic [4:0]  take_slot;
  logic [7:0]  take_block;
  logic [1:0]  take_order;
  logic        peak_valid;
  logic [7:0]  peak_error;
  logic [3:0]  peak_symbol;

  urc_part_regs u_regs (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .cfg_valid (cfg_valid), .cfg_ready (cfg_ready), .cfg_data (cfg_data), .cfg_rvalid (cfg_rvalid), .cfg_rdata (cfg_rdata),
    .forget (forget), .dmrs_map (dmrs_map), .n_id (n_id), .cdm2 (cdm2), .retire_timeout (retire_timeout),
    .take_valid (take_valid), .take_slot (take_slot), .take_block (take_block), .take_order (take_order),
    .incomplete_pulse (1'b0), .dropped_pulses (2'b00), .clamp_pulse (1'b0),
    .peak_valid (peak_valid), .peak_error (peak_error), .peak_symbol (peak_symbol)
  );

  // block source and sample memory in place of the sample buffer
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [4:0]   blk_slot;
  logic [7:0]   blk_index;
  logic [3:0]   blk_symbol;
  logic [4:0]   blk_frame_slot;
  logic [7:0]   blk_frame;
  logic         blk_retired;
  logic         free_valid;
  logic [4:0]   free_slot;
  logic         smp_rd_valid;
  logic [7:0]   smp_rd_addr;
  logic [255:0] smp_rd_data;
  logic [255:0] sample_memory [256];
  logic [255:0] read_pipe [3];
  logic [20:0]  slot_busy = '0;

  always_ff @(posedge clk) begin
    read_pipe[0] <= smp_rd_valid ? sample_memory[smp_rd_addr] : 'x;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign smp_rd_data = read_pipe[2];

  // factor store and a stand-in engine with the contract's timing
  logic         fs_rd_valid;
  logic [7:0]   fs_rd_addr;
  logic [511:0] fs_rd_data;
  logic         fs_wr_valid;
  logic [7:0]   fs_wr_addr;
  logic         wb_valid = 1'b0;
  logic         engine_rd_valid = 1'b0;
  logic [7:0]   engine_rd_addr;
  logic [7:0]   wb_block;
  logic [511:0] wb_data;
  logic         upd_valid;
  logic [7:0]   upd_block;
  logic [127:0] upd_x;
  logic [31:0]  upd_ref;
  logic         upd_init;
  logic         upd_dd;
  logic [12:0]  upd_slot_id;
  logic [7:0]   upd_error;

  urc_factor_store u_store (
    .clk (clk), .rst_n (rst_n),
    .fs_rd_valid (fs_rd_valid), .fs_rd_addr (fs_rd_addr), .fs_rd_data (fs_rd_data),
    .fs_wr_valid (fs_wr_valid), .fs_wr_addr (fs_wr_addr), .fs_wr_data (wb_data)
  );

  // applier
  logic         apply_load_valid;
  logic         apply_load_ready;
  logic         apply_weights_valid;
  logic [2:0]   apply_lane;
  logic [7:0]   apply_block;
  logic [3:0]   apply_symbol;
  logic [1:0]   apply_order;
  logic [7:0]   apply_base_addr;
  logic         apply_fetch_valid;
  logic [7:0]   apply_fetch_addr;
  logic         apply_fetch_grant;
  logic         apply_fetch_return;
  logic         slice_valid;
  logic [2:0]   slice_lane;
  logic [3:0]   slice_re;
  logic [7:0]   slice_index;
  logic [7:0]   slice_error;
  logic         slice_last;
  logic         re_valid;
  logic         re_ready = 1'b0;
  logic [63:0]  re_data;
  logic [3:0]   re_symbol;
  logic [11:0]  re_sc;
  logic         re_last;

  urc_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .blk_valid (blk_valid), .blk_ready (blk_ready), .blk_slot (blk_slot), .blk_index (blk_index),
    .blk_symbol (blk_symbol), .blk_frame_slot (blk_frame_slot), .blk_frame (blk_frame), .blk_retired (blk_retired),
    .free_valid (free_valid), .free_slot (free_slot),
    .dmrs_map (dmrs_map), .n_id (n_id), .cdm2 (cdm2),
    .take_valid (take_valid), .take_slot (take_slot), .take_block (take_block), .take_order (take_order),
    .smp_rd_valid (smp_rd_valid), .smp_rd_addr (smp_rd_addr), .smp_rd_data (smp_rd_data),
    .engine_rd_valid (engine_rd_valid), .engine_rd_addr (engine_rd_addr),
    .fs_rd_valid (fs_rd_valid), .fs_rd_addr (fs_rd_addr), .fs_rd_slot_id (fs_rd_data[444:432]),
    .fs_wr_valid (fs_wr_valid), .fs_wr_addr (fs_wr_addr),
    .wb_valid (wb_valid), .wb_block (wb_block),
    .upd_valid (upd_valid), .upd_block (upd_block), .upd_x (upd_x), .upd_ref (upd_ref), .upd_init (upd_init),
    .upd_dd (upd_dd), .upd_slot_id (upd_slot_id), .upd_error (upd_error),
    .apply_load_valid (apply_load_valid), .apply_load_ready (apply_load_ready), .apply_weights_valid (apply_weights_valid),
    .apply_lane (apply_lane), .apply_block (apply_block), .apply_symbol (apply_symbol), .apply_order (apply_order),
    .apply_base_addr (apply_base_addr),
    .apply_fetch_valid (apply_fetch_valid), .apply_fetch_addr (apply_fetch_addr), .apply_fetch_grant (apply_fetch_grant),
    .apply_fetch_return (apply_fetch_return),
    .slice_valid (slice_valid), .slice_lane (slice_lane), .slice_re (slice_re), .slice_index (slice_index),
    .slice_error (slice_error), .slice_last (slice_last)
  );

  urc_weight_apply u_apply (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .load_valid (apply_load_valid), .load_ready (apply_load_ready), .load_weights_valid (apply_weights_valid),
    .load_weights (fs_rd_data[431:288]), .load_lane (apply_lane), .load_block (apply_block), .load_symbol (apply_symbol),
    .load_order (apply_order), .load_base_addr (apply_base_addr),
    .fetch_valid (apply_fetch_valid), .fetch_addr (apply_fetch_addr), .fetch_grant (apply_fetch_grant),
    .fetch_return (apply_fetch_return), .smp_rd_data (smp_rd_data),
    .slice_valid (slice_valid), .slice_lane (slice_lane), .slice_re (slice_re), .slice_index (slice_index),
    .slice_error (slice_error), .slice_last (slice_last),
    .peak_valid (peak_valid), .peak_error (peak_error), .peak_symbol (peak_symbol),
    .re_valid (re_valid), .re_ready (re_ready), .re_data (re_data), .re_symbol (re_symbol), .re_sc (re_sc), .re_last (re_last)
  );

  // stand-in engine: reads at issue + 1, writes at issue + ENGINE_WRITE_CYCLE
  typedef struct {
    longint      issued;
    logic [7:0]  block;
    logic [127:0] x;
    logic [31:0] ref_value;
    logic        init;
    logic [12:0] slot_id;
    logic [511:0] word;
  } flight_t;

  flight_t flights [$];
  longint  cycle = 0;

  function automatic logic [511:0] stand_in(flight_t f);
    logic [511:0] word;
    word = f.init ? (512'(f.slot_id) << 432) : f.word;
    for (int a = 0; a < 4; a++) begin
      logic signed [17:0] weight_real;
      logic signed [17:0] weight_imag;
      logic signed [15:0] x_real;
      logic signed [15:0] x_imag;
      logic signed [15:0] ref_real;
      logic signed [15:0] ref_imag;
      weight_real = word[288 + 36 * a +: 18];
      weight_imag = word[288 + 36 * a + 18 +: 18];
      x_real = f.x[32 * a +: 16];
      x_imag = f.x[32 * a + 16 +: 16];
      ref_real = f.ref_value[15:0];
      ref_imag = f.ref_value[31:16];
      word[288 + 36 * a +: 18] = 18'(weight_real + 18'(x_real >>> 6) + 18'(ref_real >>> 8));
      word[288 + 36 * a + 18 +: 18] = 18'(weight_imag + 18'(x_imag >>> 6) - 18'(ref_imag >>> 8));
    end
    return word;
  endfunction

  int updates = 0;
  int inits = 0;
  longint first_update = -1;
  longint last_update = 0;
  int upd_mismatches = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    wb_valid <= 1'b0;
    engine_rd_valid <= rst_n && upd_valid;
    engine_rd_addr <= upd_block;
    if (rst_n && upd_valid) begin
      flight_t f;
      f.issued = cycle;
      f.block = upd_block;
      f.x = upd_x;
      f.ref_value = upd_ref;
      f.init = upd_init;
      f.slot_id = upd_slot_id;
      flights.push_back(f);
      updates++;
      inits += upd_init;
      if (first_update < 0) begin
        first_update = cycle;
      end
      last_update = cycle;
    end
    foreach (flights[i]) begin
      if (cycle == flights[i].issued + 4) begin
        flights[i].word = fs_rd_data;
      end
    end
    if (flights.size() > 0 && cycle == flights[0].issued + ENGINE_WRITE_CYCLE - 1) begin
      wb_valid <= 1'b1;
      wb_block <= flights[0].block;
      wb_data <= stand_in(flights[0]);
      void'(flights.pop_front());
    end
  end

  // vectors
  logic [63:0]  blocks [0:4095];
  logic [255:0] words [0:49151];
  logic [83:0]  expected [0:32767];
  logic [39:0]  config_writes [0:63];
  int           block_count;
  int           beat_count;
  int           write_count;
  int           update_count;
  int           peak_expected;
  int           ready_percent;
  int           seed;

  task automatic send_byte(input logic [7:0] value);
    cfg_valid = 1'b1;
    cfg_data = value;
    @(posedge clk);
    while (!cfg_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic read_word(input logic [5:0] word, output logic [31:0] value);
    int received;
    send_byte({2'b10, word});
    received = 0;
    while (received < 4) begin
      @(posedge clk);
      if (cfg_rvalid) begin
        value[8 * received +: 8] = cfg_rdata;
        received++;
      end
    end
  endtask

  // back-pressure
  always @(negedge clk) begin
    re_ready <= ($urandom_range(99) < ready_percent);
  end

  // output check and RE spacing within a block
  int     beats = 0;
  int     errors = 0;
  longint previous_beat = -1;
  logic   previous_last = 1'b1;
  logic   ready_held = 1'b1;
  longint gap_total = 0;
  int     gap_count = 0;

  always @(posedge clk) begin
    if (rst_n && re_valid && re_ready) begin
      logic [83:0] want;
      want = expected[beats];
      if ({re_last, re_symbol, re_sc, re_data} !== want[80:0]) begin
        errors++;
        if (errors < 6) begin
          $display("MISMATCH beat %0d: symbol %0d sc %0d last %0d data %016h, expected symbol %0d sc %0d last %0d data %016h",
                   beats, re_symbol, re_sc, re_last, re_data, want[79:76], want[75:64], want[80], want[63:0]);
        end
      end
      if (!previous_last && ready_held && previous_beat >= 0) begin
        gap_total += cycle - previous_beat;
        gap_count++;
      end
      previous_beat = cycle;
      previous_last = re_last;
      ready_held = 1'b1;
      beats++;
    end else if (rst_n && !re_ready) begin
      ready_held = 1'b0;
    end
  end

  // slot returns
  always @(posedge clk) begin
    if (rst_n && free_valid) begin
      if (!slot_busy[free_slot]) begin
        errors++;
        $display("MISMATCH free of idle slot %0d", free_slot);
      end
      slot_busy[free_slot] = 1'b0;
    end
  end

  initial begin
    logic [31:0] value;
    $readmemh("build/control/control_blocks.hex", blocks);
    $readmemh("build/control/control_words.hex", words);
    $readmemh("build/control/control_expected.hex", expected);
    $readmemh("build/control/control_config.hex", config_writes);
    void'($value$plusargs("blocks=%d", block_count));
    void'($value$plusargs("beats=%d", beat_count));
    void'($value$plusargs("writes=%d", write_count));
    void'($value$plusargs("updates=%d", update_count));
    void'($value$plusargs("peak=%d", peak_expected));
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int w = 0; w < write_count; w++) begin
      send_byte({2'b01, config_writes[w][37:32]});
      for (int i = 0; i < 4; i++) begin
        send_byte(config_writes[w][8 * i +: 8]);
      end
    end

    for (int b = 0; b < block_count; b++) begin
      logic [63:0] descriptor;
      logic [4:0]  slot;
      descriptor = blocks[b];
      slot = descriptor[4:0];
      while (slot_busy[slot]) begin
        @(negedge clk);
      end
      for (int w = 0; w < WORDS_PER_BLOCK; w++) begin
        sample_memory[WORDS_PER_BLOCK * slot + w] = words[WORDS_PER_BLOCK * b + w];
      end
      slot_busy[slot] = 1'b1;
      blk_valid = 1'b1;
      blk_slot = slot;
      blk_index = descriptor[15:8];
      blk_symbol = descriptor[19:16];
      blk_frame_slot = descriptor[28:24];
      blk_frame = descriptor[39:32];
      blk_retired = descriptor[40];
      @(posedge clk);
      while (!blk_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      blk_valid = 1'b0;
    end

    while (beats < beat_count || slot_busy != '0) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    read_word(6'h23, value);
    if (value !== 32'(peak_expected)) begin
      errors++;
      $display("MISMATCH PEAK_ERROR %08h expected %08h", value, peak_expected);
    end
    if (updates != update_count || slot_busy != '0) begin
      errors++;
      $display("MISMATCH updates %0d expected %0d, slots still held %06h", updates, update_count, slot_busy);
    end
    $display("beats %0d updates %0d inits %0d mismatches %0d", beats, updates, inits, errors);
    if (updates > 1) begin
      $display("FIGURE update_cycles %0.2f", real'(last_update - first_update) / real'(updates - 1));
    end
    if (gap_count > 0 && ready_percent == 100) begin
      $display("FIGURE re_cycles %0.2f", real'(gap_total) / real'(2 * gap_count));
    end
    if (errors == 0 && beats == beat_count && beat_count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog at beat %0d", beats);
    $finish;
  end

endmodule
