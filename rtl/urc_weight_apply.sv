module urc_weight_apply (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         load_weights_valid,
  input  logic [143:0] load_weights,
  input  logic [2:0]   load_lane,
  input  logic [7:0]   load_block,
  input  logic [3:0]   load_symbol,
  input  logic [1:0]   load_order,
  input  logic [7:0]   load_base_addr,
  output logic         fetch_valid,
  output logic [7:0]   fetch_addr,
  input  logic         fetch_grant,
  input  logic         fetch_return,
  input  logic [255:0] smp_rd_data,
  output logic         slice_valid,
  output logic [2:0]   slice_lane,
  output logic [3:0]   slice_re,
  output logic [7:0]   slice_index,
  output logic [7:0]   slice_error,
  output logic         slice_last,
  output logic         peak_valid,
  output logic [7:0]   peak_error,
  output logic [3:0]   peak_symbol,
  output logic         re_valid,
  input  logic         re_ready,
  output logic [63:0]  re_data,
  output logic [3:0]   re_symbol,
  output logic [11:0]  re_sc,
  output logic         re_last
);

  localparam int LAST_BLOCK = 136;

  typedef struct packed {
    logic [2:0]  lane;
    logic [3:0]  symbol;
    logic [1:0]  order;
    logic [11:0] sc;
    logic [4:0]  re;
    logic        last;
  } tag_t;

  // next block, loaded from the factor read
  logic         next_valid;
  logic [143:0] next_weights;
  logic [2:0]   next_lane;
  logic [3:0]   next_symbol;
  logic [1:0]   next_order;
  logic [7:0]   next_base_addr;
  logic [11:0]  next_sc_base;
  logic         next_short;

  assign load_ready = !next_valid;

  // current block
  logic         active;
  logic [143:0] weights;
  logic [2:0]   lane;
  logic [3:0]   symbol;
  logic [1:0]   order;
  logic [7:0]   base_addr;
  logic [11:0]  sc_base;
  logic         short_block;
  logic [4:0]   last_re;
  logic         block_start;

  // fetch and compute positions
  logic [4:0]   fetch_re;
  logic         fetch_wait;
  logic         fetch_odd;
  logic         operand_next_valid;
  logic [127:0] operand_next;
  logic [127:0] operand;
  logic         computing;
  logic [2:0]   phase;
  logic [4:0]   compute_re;
  logic [1:0]   credits;
  logic         advance;
  logic         phase_done;
  logic         finishing;
  logic         beat_sent;
  logic         wait_odd;
  tag_t         tag_compute;

  assign last_re = short_block ? 5'd11 : 5'd23;
  assign block_start = !active && next_valid;
  assign phase_done = !computing || (phase == 3'd7);
  assign advance = active && phase_done && operand_next_valid && (compute_re[0] || credits != 2'd0);
  assign finishing = computing && (phase == 3'd7) && (compute_re == last_re + 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_valid) begin
      next_valid <= 1'b1;
    end else if (block_start) begin
      next_valid <= 1'b0;
    end
  end

  // wide registers on gated clocks
  logic load_clock;
  logic start_clock;
  logic return_clock;
  logic advance_clock;

  urc_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_valid),
    .scan_en (scan_en),
    .gclk    (load_clock)
  );

  urc_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (block_start),
    .scan_en (scan_en),
    .gclk    (start_clock)
  );

  urc_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (fetch_return),
    .scan_en (scan_en),
    .gclk    (return_clock)
  );

  urc_clock_gate u_advance_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (advance_clock)
  );

  always_ff @(posedge load_clock) begin
    next_weights <= load_weights_valid ? load_weights : '0;
    next_lane <= load_lane;
    next_symbol <= load_symbol;
    next_order <= load_order;
    next_base_addr <= load_base_addr;
    next_sc_base <= {load_block, 4'd0} + {1'b0, load_block, 3'd0};
    next_short <= (load_block == 8'(LAST_BLOCK));
  end

  always_ff @(posedge start_clock) begin
    weights <= next_weights;
    lane <= next_lane;
    symbol <= next_symbol;
    order <= next_order;
    base_addr <= next_base_addr;
    sc_base <= next_sc_base;
    short_block <= next_short;
  end

  // sample fetch, one RE of four antennas ahead of the multipliers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_wait <= 1'b0;
      operand_next_valid <= 1'b0;
    end else begin
      if (fetch_valid && fetch_grant) begin
        fetch_valid <= 1'b0;
        fetch_wait <= 1'b1;
      end else if (active && !fetch_valid && !fetch_wait && !operand_next_valid && fetch_re <= last_re) begin
        fetch_valid <= 1'b1;
      end
      if (fetch_return) begin
        fetch_wait <= 1'b0;
        operand_next_valid <= 1'b1;
      end else if (advance) begin
        operand_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      fetch_re <= 5'd0;
    end else if (fetch_valid && fetch_grant) begin
      fetch_re <= fetch_re + 5'd1;
    end
    if (!fetch_valid) begin
      fetch_addr <= base_addr + 8'(fetch_re[4:1]);
      fetch_odd <= fetch_re[0];
    end
    if (fetch_valid && fetch_grant) begin
      wait_odd <= fetch_odd;
    end
  end

  always_ff @(posedge return_clock) begin
    for (int a = 0; a < 4; a++) begin
      operand_next[32 * a +: 32] <= wait_odd ? smp_rd_data[64 * a + 32 +: 32] : smp_rd_data[64 * a +: 32];
    end
  end

  always_ff @(posedge advance_clock) begin
    operand <= operand_next;
  end

  // eight products an RE, two multipliers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      computing <= 1'b0;
      phase <= 3'd0;
      credits <= 2'd2;
    end else begin
      if (block_start) begin
        active <= 1'b1;
      end else if (finishing) begin
        active <= 1'b0;
      end
      if (advance) begin
        computing <= 1'b1;
        phase <= 3'd0;
      end else if (computing && phase == 3'd7) begin
        computing <= 1'b0;
      end else if (computing) begin
        phase <= phase + 3'd1;
      end
      credits <= credits - 2'(advance && !compute_re[0]) + 2'(beat_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      compute_re <= 5'd0;
    end else if (advance) begin
      compute_re <= compute_re + 5'd1;
    end
    if (advance) begin
      tag_compute.lane <= lane;
      tag_compute.symbol <= symbol;
      tag_compute.order <= order;
      tag_compute.sc <= sc_base + 12'(compute_re);
      tag_compute.re <= compute_re;
      tag_compute.last <= (compute_re == last_re) || (compute_re == last_re - 5'd1);
    end
  end

  // operand select: antenna phase[2:1], and the real or imaginary term of the weight
  logic               valid_0;
  logic               first_0;
  logic               final_0;
  logic               subtract_0;
  logic signed [17:0] weight_0;
  logic [15:0]        sample_real_0;
  logic [15:0]        sample_imag_0;
  tag_t               tag_0;
  logic [1:0]         antenna;

  assign antenna = phase[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= computing;
    end
  end

  always_ff @(posedge clk) begin
    first_0 <= (phase == 3'd0);
    final_0 <= (phase == 3'd7);
    subtract_0 <= phase[0];
    weight_0 <= phase[0] ? weights[36 * antenna + 18 +: 18] : weights[36 * antenna +: 18];
    sample_real_0 <= phase[0] ? operand[32 * antenna + 16 +: 16] : operand[32 * antenna +: 16];
    sample_imag_0 <= phase[0] ? operand[32 * antenna +: 16] : operand[32 * antenna + 16 +: 16];
    tag_0 <= tag_compute;
  end

  // product halves
  logic               valid_1;
  logic               first_1;
  logic               final_1;
  logic               subtract_1;
  logic signed [25:0] real_high_1;
  logic signed [25:0] real_low_1;
  logic signed [25:0] imag_high_1;
  logic signed [25:0] imag_low_1;
  tag_t               tag_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    first_1 <= first_0;
    final_1 <= final_0;
    subtract_1 <= subtract_0;
    real_high_1 <= weight_0 * $signed(sample_real_0[15:8]);
    real_low_1 <= weight_0 * $signed({1'b0, sample_real_0[7:0]});
    imag_high_1 <= weight_0 * $signed(sample_imag_0[15:8]);
    imag_low_1 <= weight_0 * $signed({1'b0, sample_imag_0[7:0]});
    tag_1 <= tag_0;
  end

  // products
  logic               valid_2;
  logic               first_2;
  logic               final_2;
  logic               subtract_2;
  logic signed [33:0] real_product_2;
  logic signed [33:0] imag_product_2;
  tag_t               tag_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    final_2 <= final_1;
    subtract_2 <= subtract_1;
    real_product_2 <= {real_high_1, 8'd0} + 34'(real_low_1);
    imag_product_2 <= {imag_high_1, 8'd0} + 34'(imag_low_1);
    tag_2 <= tag_1;
  end

  // sums over the antennas, exact
  logic               done_3;
  logic signed [36:0] real_sum_3;
  logic signed [36:0] imag_sum_3;
  tag_t               tag_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_3 <= 1'b0;
    end else begin
      done_3 <= valid_2 && final_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      if (first_2) begin
        real_sum_3 <= 37'(real_product_2);
        imag_sum_3 <= 37'(imag_product_2);
      end else begin
        real_sum_3 <= real_sum_3 + 37'(real_product_2);
        imag_sum_3 <= subtract_2 ? imag_sum_3 - 37'(imag_product_2) : imag_sum_3 + 37'(imag_product_2);
      end
    end
    tag_3 <= tag_2;
  end

  // shift and saturate
  function automatic logic [15:0] shift_saturate(logic signed [36:0] sum);
    logic signed [22:0] shifted;
    shifted = 23'(sum >>> 14);
    if (shifted > 23'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -23'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic        valid_4;
  logic [15:0] real_4;
  logic [15:0] imag_4;
  tag_t        tag_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= done_3;
    end
  end

  always_ff @(posedge clk) begin
    if (done_3) begin
      real_4 <= shift_saturate(real_sum_3);
      imag_4 <= shift_saturate(imag_sum_3);
      tag_4 <= tag_3;
    end
  end

  // pairs of REs into beats
  logic        beat_valid;
  logic [31:0] even_re;
  logic [63:0] beat_data;
  logic [3:0]  beat_symbol;
  logic [11:0] beat_sc;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid_4 && tag_4.re[0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4 && !tag_4.re[0]) begin
      even_re <= {imag_4, real_4};
    end
    if (valid_4 && tag_4.re[0]) begin
      beat_data <= {imag_4, real_4, even_re};
      beat_symbol <= tag_4.symbol;
      beat_sc <= tag_4.sc - 12'd1;
      beat_last <= tag_4.last;
    end
  end

  // re_ port: output and skid registers, re_ready reaching only their enables
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_symbol;
  logic [11:0] skid_sc;
  logic        skid_last;
  logic        ready_q;
  logic        valid_q;
  logic        port_free;

  assign port_free = !re_valid || re_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      re_last <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (port_free) begin
        re_valid <= skid_valid || beat_valid;
        re_last <= skid_valid ? skid_last : beat_valid && beat_last;
        skid_valid <= skid_valid && beat_valid;
      end else if (beat_valid) begin
        skid_valid <= 1'b1;
      end
      ready_q <= re_ready;
      valid_q <= re_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        re_data <= skid_data;
        re_symbol <= skid_symbol;
        re_sc <= skid_sc;
      end else begin
        re_data <= beat_data;
        re_symbol <= beat_symbol;
        re_sc <= beat_sc;
      end
    end
    if (beat_valid && (skid_valid || !port_free)) begin
      skid_data <= beat_data;
      skid_symbol <= beat_symbol;
      skid_sc <= beat_sc;
      skid_last <= beat_last;
    end
  end

  // a beat leaves on an edge with re_valid and re_ready, seen here a cycle later
  assign beat_sent = ready_q && valid_q;

  // slicer on every even RE
  typedef struct packed {
    logic [2:0] lane;
    logic [3:0] symbol;
    logic [3:0] re;
    logic       last;
  } slice_tag_t;

  slice_tag_t slice_tag_in;
  slice_tag_t slice_tag_out;

  assign slice_tag_in = {tag_4.lane, tag_4.symbol, tag_4.re[4:1], tag_4.last};

  urc_slicer #(
    .TAG_BITS ($bits(slice_tag_t))
  ) u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (valid_4 && !tag_4.re[0]),
    .in_real        (real_4),
    .in_imag        (imag_4),
    .in_order       (tag_4.order),
    .in_tag         (slice_tag_in),
    .out_valid      (slice_valid),
    .out_index_real (slice_index[3:0]),
    .out_index_imag (slice_index[7:4]),
    .out_error      (slice_error),
    .out_tag        (slice_tag_out)
  );

  assign slice_lane = slice_tag_out.lane;
  assign slice_re = slice_tag_out.re;
  assign slice_last = slice_tag_out.last;

  // peak error of each symbol, published when the next symbol's first error arrives
  logic       peak_started;
  logic [7:0] peak_running;
  logic [3:0] peak_running_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_started <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= slice_valid && peak_started && (slice_tag_out.symbol != peak_running_symbol);
      if (slice_valid) begin
        peak_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      if (!peak_started || slice_tag_out.symbol != peak_running_symbol) begin
        peak_error <= peak_running;
        peak_symbol <= peak_running_symbol;
        peak_running <= slice_error;
        peak_running_symbol <= slice_tag_out.symbol;
      end else if (slice_error > peak_running) begin
        peak_running <= slice_error;
      end
    end
  end

endmodule
