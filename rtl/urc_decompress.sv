module urc_decompress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ul_valid,
  output logic        ul_ready,
  input  logic [63:0] ul_data,
  input  logic        ul_last,
  output logic        prb_valid,
  input  logic        prb_ready,
  output logic [1:0]  prb_antenna,
  output logic [3:0]  prb_symbol,
  output logic [4:0]  prb_slot,
  output logic [7:0]  prb_frame,
  output logic [8:0]  prb_index,
  output logic [2:0]  prb_word,
  output logic [63:0] prb_data,
  output logic        dropped_pulse
);

  localparam int FIFO_DEPTH = 16;
  localparam logic [9:0] LAST_PRB = 10'd272;

  // port flops
  logic        port_valid;
  logic        port_taken;
  logic [63:0] port_data;
  logic        port_last;
  logic        beat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= ul_valid;
      port_taken <= ul_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ul_data;
    port_last <= ul_last;
  end

  assign beat_in = port_valid & port_taken;

  // input fifo
  logic [64:0] fifo_head;
  logic        fifo_empty;
  logic [4:0]  fifo_count;
  logic        pop;
  logic [5:0]  fifo_claimed;

  urc_ingest_fifo #(
    .WIDTH (65),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_in),
    .push_data ({port_last, port_data}),
    .pop       (pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  // Ready is decided a cycle ahead of the transfer it allows, so it leaves room for the beat in the
  // port register, the beat that ul_ready may take in this cycle and the one it allows next.
  assign fifo_claimed = {1'b0, fifo_count} + {5'd0, beat_in} + {5'd0, ul_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ul_ready <= 1'b0;
    end else begin
      ul_ready <= (fifo_claimed <= 6'(FIFO_DEPTH - 1));
    end
  end

  // section state
  logic [63:0] beat;
  logic        beat_last;
  logic        in_body;
  logic [2:0]  position;
  logic [8:0]  remaining;
  logic [9:0]  prb_number;
  logic [1:0]  section_antenna;
  logic [3:0]  section_symbol;
  logic [4:0]  section_slot;
  logic [7:0]  section_frame;
  logic        completes;
  logic        counted;
  logic        keep;
  logic        hold_free;

  assign beat = fifo_head[63:0];
  assign beat_last = fifo_head[64];
  assign completes = in_body & ((position == 3'd3) | (position == 3'd6));
  assign counted = (remaining != 9'd0);
  assign keep = completes & counted & (prb_number <= LAST_PRB);
  assign pop = ~fifo_empty & (~keep | hold_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_body <= 1'b0;
      dropped_pulse <= 1'b0;
    end else begin
      dropped_pulse <= pop & completes & counted & (prb_number > LAST_PRB);
      if (pop) begin
        in_body <= ~beat_last;
      end
    end
  end

  logic header_clk;

  urc_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (pop & ~in_body),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    section_antenna <= beat[1:0];
    section_symbol <= beat[5:2];
    section_slot <= beat[10:6];
    section_frame <= beat[36:29];
  end

  always_ff @(posedge clk) begin
    if (pop && !in_body) begin
      position <= 3'd0;
      remaining <= beat[28:20];
      prb_number <= {1'b0, beat[19:11]};
    end else if (pop) begin
      position <= (position == 3'd6) ? 3'd0 : position + 3'd1;
      if (completes && counted) begin
        remaining <= remaining - 9'd1;
        prb_number <= prb_number + 10'd1;
      end
    end
  end

  // gather: two PRBs span seven beats, the second starting at byte 4 of the fourth
  logic [191:0] gather;
  logic [5:0]   chunk_enable;
  logic [31:0]  beat_low;
  logic [31:0]  beat_high;

  assign beat_low = beat[31:0];
  assign beat_high = beat[63:32];
  assign chunk_enable[0] = (position == 3'd0) | (position == 3'd3);
  assign chunk_enable[1] = (position == 3'd0) | (position == 3'd4);
  assign chunk_enable[2] = (position == 3'd1) | (position == 3'd4);
  assign chunk_enable[3] = (position == 3'd1) | (position == 3'd5);
  assign chunk_enable[4] = (position == 3'd2) | (position == 3'd5);
  assign chunk_enable[5] = (position == 3'd2);

  for (genvar c = 0; c < 6; c++) begin : g_chunk
    logic chunk_clk;

    urc_clock_gate u_gate (
      .clk     (clk),
      .enable  (pop & in_body & chunk_enable[c]),
      .scan_en (scan_en),
      .gclk    (chunk_clk)
    );

    logic [31:0] chunk;

    // an even chunk takes the low half of a beat of an even PRB and the high half of a beat of an odd one
    always_ff @(posedge chunk_clk) begin
      chunk <= ((c % 2 == 0) == (position <= 3'd2)) ? beat_low : beat_high;
    end

    assign gather[32 * c +: 32] = chunk;
  end

  // hold: one whole PRB, issued as six words
  logic         hold_valid;
  logic [3:0]   hold_exponent;
  logic [215:0] hold_stream;
  logic [1:0]   hold_antenna;
  logic [3:0]   hold_symbol;
  logic [4:0]   hold_slot;
  logic [7:0]   hold_frame;
  logic [8:0]   hold_index;
  logic [2:0]   word;
  logic         advance;
  logic         issue;
  logic         load;
  logic [223:0] prb_bytes;
  logic [215:0] prb_stream;

  assign advance = ~prb_valid | prb_ready;
  assign issue = hold_valid & advance;
  assign hold_free = ~hold_valid | (issue & (word == 3'd5));
  assign load = pop & keep;
  assign prb_bytes = (position == 3'd3) ? {beat[31:0], gather} : {beat, gather[159:0]};

  // mantissas most significant bit first from byte 1
  for (genvar n = 1; n < 28; n++) begin : g_stream
    assign prb_stream[8 * (27 - n) +: 8] = prb_bytes[8 * n +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      word <= 3'd0;
    end else begin
      if (load) begin
        hold_valid <= 1'b1;
      end else if (hold_free) begin
        hold_valid <= 1'b0;
      end
      if (issue) begin
        word <= (word == 3'd5) ? 3'd0 : word + 3'd1;
      end
    end
  end

  logic hold_clk;

  urc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_exponent <= prb_bytes[3:0];
    hold_stream <= prb_stream;
    hold_antenna <= section_antenna;
    hold_symbol <= section_symbol;
    hold_slot <= section_slot;
    hold_frame <= section_frame;
    hold_index <= prb_number[8:0];
  end

  // word select
  logic        select_valid;
  logic [35:0] select_bits;
  logic [3:0]  select_exponent;
  logic [1:0]  select_antenna;
  logic [3:0]  select_symbol;
  logic [4:0]  select_slot;
  logic [7:0]  select_frame;
  logic [8:0]  select_index;
  logic [2:0]  select_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= issue;
    end
  end

  logic select_clk;

  urc_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    case (word)
      3'd0: select_bits <= hold_stream[215:180];
      3'd1: select_bits <= hold_stream[179:144];
      3'd2: select_bits <= hold_stream[143:108];
      3'd3: select_bits <= hold_stream[107:72];
      3'd4: select_bits <= hold_stream[71:36];
      default: select_bits <= hold_stream[35:0];
    endcase
    select_exponent <= hold_exponent;
    select_antenna <= hold_antenna;
    select_symbol <= hold_symbol;
    select_slot <= hold_slot;
    select_frame <= hold_frame;
    select_index <= hold_index;
    select_word <= word;
  end

  // expansion
  function automatic logic [15:0] expand(input logic [8:0] mantissa, input logic [3:0] exponent);
    logic [23:0] wide;
    wide = {{15{mantissa[8]}}, mantissa} << exponent;
    if (wide[23:15] == {9{wide[23]}}) begin
      return wide[15:0];
    end
    return wide[23] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid <= 1'b0;
    end else if (advance) begin
      prb_valid <= select_valid;
    end
  end

  logic output_clk;

  urc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (advance & select_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    prb_data <= {expand(select_bits[8:0], select_exponent),
                 expand(select_bits[17:9], select_exponent),
                 expand(select_bits[26:18], select_exponent),
                 expand(select_bits[35:27], select_exponent)};
    prb_antenna <= select_antenna;
    prb_symbol <= select_symbol;
    prb_slot <= select_slot;
    prb_frame <= select_frame;
    prb_index <= select_index;
    prb_word <= select_word;
  end

endmodule
