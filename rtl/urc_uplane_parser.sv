module urc_uplane_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         uplane_tvalid,
  output logic         uplane_tready,
  input  logic [127:0] uplane_tdata,
  input  logic [15:0]  uplane_tkeep,
  input  logic         uplane_tlast,

  input  logic [7:0]   cell_enable,
  input  logic [3:0]   antenna_position,
  input  logic [3:0]   cell_position,

  output logic [7:0]   sec_valid,
  input  logic [7:0]   sec_ready,
  output logic [63:0]  sec_data,
  output logic         sec_last,

  output logic         malformed_event,
  output logic         other_type_event,
  output logic         disabled_event,
  output logic         order_event
);

  localparam logic [7:0] COMP_HEADER = 8'h91;
  localparam logic [9:0] CARRIER_PRBS = 10'd273;

  typedef enum logic [1:0] {
    FIND_MESSAGE,
    FIND_SECTION,
    PAYLOAD
  } extract_state_t;

  // input beats
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         next_valid;
  logic [127:0] next_data;
  logic [1:0]   pop_count;
  logic [15:0]  head_bytes;
  logic [15:0]  next_bytes;
  logic         end_known;

  urc_top_beat_queue u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (uplane_tvalid),
    .in_ready   (uplane_tready),
    .in_data    (uplane_tdata),
    .in_keep    (uplane_tkeep),
    .in_last    (uplane_tlast),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .next_valid (next_valid),
    .next_data  (next_data),
    .head_bytes (head_bytes),
    .next_bytes (next_bytes),
    .end_known  (end_known),
    .pop_count  (pop_count)
  );

  // byte window over the head beat and the next beat of the same message
  extract_state_t state;
  logic [2:0]   position;
  logic [7:0]   position_select;
  logic [8:0]   prbs_left;
  logic         final_prb;
  logic [2:0]   phase;
  logic [255:0] window_data;
  logic [31:0]  window_bytes;
  logic [7:0]   window [8];
  logic [15:0]  have;

  assign window_data = {next_data, head_data};
  assign window_bytes = {next_bytes, head_bytes};

  // every field starts on an even byte, so the position counts byte pairs, and a one-hot
  // copy selects the bytes to keep their fan-out off the binary position
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window[j] = 8'd0;
      for (int p = 0; p < 8; p++) begin
        window[j] = window[j] | (position_select[p] ? window_data[8*(2*p + j) +: 8] : 8'd0);
      end
    end
    for (int j = 0; j < 16; j++) begin
      have[j] = window_bytes[{1'b0, position, 1'b0} + 5'(j)];
    end
  end

  // message and first section headers sit at fixed bytes
  logic [7:0]  message_byte [18];
  logic        message_bad;
  logic        message_other;
  logic        message_short;
  logic        message_ends;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      message_byte[j] = head_data[8*j +: 8];
    end
    message_byte[16] = next_data[7:0];
    message_byte[17] = next_data[15:8];
  end

  // both are read only while the head beat is valid and the next beat is too, unless the
  // head is the last
  assign message_short = head_last || !next_bytes[1];
  assign message_ends = !next_bytes[2];
  assign message_other = (message_byte[1] != 8'h00);
  assign message_bad = (message_byte[0][7:4] != 4'd1)
                    || message_byte[0][0]
                    || ({message_byte[2], message_byte[3]} < 16'd8)
                    || message_byte[8][7]
                    || (message_byte[8][6:4] != 3'd1)
                    || (message_byte[8][3:0] != 4'd0)
                    || (message_byte[10][7:4] > 4'd9)
                    || (message_byte[10][3:0] != 4'd0)
                    || message_byte[11][7]
                    || (message_byte[11][5:0] > 6'd13);

  // section header fields
  logic [7:0] section_byte [6];
  logic [9:0] section_start;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      section_byte[j] = (state == FIND_MESSAGE) ? message_byte[12 + j] : window[j];
    end
  end

  assign section_start = {section_byte[1][1:0], section_byte[2]};

  // extraction tokens
  logic        token_valid;
  logic        token_ready;
  logic        token_message;
  logic        token_section;
  logic        token_payload;
  logic        token_end;
  logic        token_eom;
  logic        token_last;
  logic        token_cut;
  logic        token_short;
  logic        token_bad;
  logic        token_other;
  logic [15:0] token_eaxc;
  logic [15:0] token_size;
  logic [7:0]  token_frame;
  logic [3:0]  token_subframe;
  logic        token_slot;
  logic [3:0]  token_symbol;
  logic [9:0]  token_start;
  logic [7:0]  token_prbs;
  logic [7:0]  token_compression;
  logic [1:0]  token_increments;
  logic        token_full;
  logic [8:0]  token_count;
  logic        token_section_bad;
  logic        token_range_bad;
  logic [12:0] token_need;
  logic [63:0] token_data;

  logic        emit;
  logic        emit_message;
  logic        emit_section;
  logic        emit_payload;
  logic        emit_end;
  logic        emit_eom;
  logic        emit_last;
  logic        emit_cut;
  logic [7:0]  emit_mask;
  logic        consume;
  logic [4:0]  amount;
  logic        finish;
  logic        half;
  logic        section_end;
  logic        ahead;
  logic        beat_held;
  logic        next_held;
  extract_state_t state_next;

  assign half = (phase == 3'd3) && final_prb;
  assign section_end = ((phase == 3'd3) || (phase == 3'd6)) && final_prb;

  // a beat at phase 3 or 6 makes the partition write a PRB whatever ul_last says. The beat before
  // it waits until the window holds the rest of that PRB or the message end, and a PRB that the
  // message cuts ends the section on that beat.
  assign ahead = (phase == 3'd2) || (phase == 3'd5);
  assign beat_held = half ? have[3] : have[7];
  assign next_held = half ? have[4] : ((phase == 3'd2) ? have[11] : ((phase == 3'd5) ? have[15] : have[8]));

  always_comb begin
    emit = 1'b0;
    emit_message = 1'b0;
    emit_section = 1'b0;
    emit_payload = 1'b0;
    emit_end = 1'b0;
    emit_eom = 1'b0;
    emit_last = 1'b0;
    emit_cut = 1'b0;
    emit_mask = 8'hFF;
    consume = 1'b0;
    amount = 5'd0;
    finish = 1'b0;
    state_next = state;
    case (state)
      FIND_MESSAGE: begin
        if (head_valid && token_ready && (head_last || next_valid)) begin
          emit = 1'b1;
          emit_message = 1'b1;
          if (message_short) begin
            emit_eom = 1'b1;
            finish = 1'b1;
          end else if (message_ends) begin
            emit_section = 1'b1;
            emit_eom = 1'b1;
            finish = 1'b1;
          end else begin
            emit_section = 1'b1;
            consume = 1'b1;
            amount = 5'd18;
            state_next = PAYLOAD;
          end
        end
      end
      FIND_SECTION: begin
        if (token_ready && have[5]) begin
          emit = 1'b1;
          emit_section = 1'b1;
          emit_eom = end_known && !have[6];
          finish = emit_eom;
          consume = !emit_eom;
          amount = 5'd6;
          if (emit_eom) begin
            state_next = FIND_MESSAGE;
          end else begin
            state_next = PAYLOAD;
          end
        end else if (token_ready && end_known) begin
          emit = 1'b1;
          emit_end = 1'b1;
          emit_eom = 1'b1;
          finish = 1'b1;
          state_next = FIND_MESSAGE;
        end
      end
      // payload
      default: begin
        if (token_ready && beat_held && (!ahead || next_held || end_known)) begin
          emit = 1'b1;
          emit_payload = 1'b1;
          emit_mask = half ? 8'h0F : 8'hFF;
          emit_eom = end_known && !next_held;
          emit_last = section_end || emit_eom;
          emit_cut = emit_eom && !section_end;
          finish = emit_eom;
          consume = !emit_eom;
          amount = half ? 5'd4 : 5'd8;
          if (emit_eom) begin
            state_next = FIND_MESSAGE;
          end else if (section_end) begin
            state_next = FIND_SECTION;
          end
        end else if (token_ready && end_known) begin
          // the message ends inside this beat, so the section is cut here
          emit = 1'b1;
          emit_payload = 1'b1;
          emit_mask = have[7:0];
          emit_eom = 1'b1;
          emit_last = 1'b1;
          emit_cut = 1'b1;
          finish = 1'b1;
          state_next = FIND_MESSAGE;
        end
      end
    endcase
  end

  // beat movement is decided apart from the tokens, from each state's fixed amount, because
  // it closes the loop through the byte window in one cycle
  logic       pop_end;
  logic       pop_step;

  always_comb begin
    pop_end = 1'b0;
    pop_step = 1'b0;
    case (state)
      FIND_MESSAGE: begin
        pop_end = head_valid && token_ready && (head_last || (next_valid && (message_short || message_ends)));
        pop_step = head_valid && token_ready && !head_last && next_valid;
      end
      FIND_SECTION: begin
        pop_end = token_ready && end_known && !have[6];
        pop_step = token_ready && have[5] && (position >= 3'd5);
      end
      // payload
      default: begin
        pop_end = token_ready && end_known && !next_held;
        pop_step = token_ready && (!ahead || next_held) && (half ? (have[3] && (position >= 3'd6)) : (have[7] && (position >= 3'd4)));
      end
    endcase
    if (pop_end) begin
      pop_count = head_last ? 2'd1 : 2'd2;
    end else if (pop_step) begin
      pop_count = 2'd1;
    end else begin
      pop_count = 2'd0;
    end
  end

  // the token and beat decisions must agree on the message end, judged once a reset has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (pop_end == finish);
    end
  end

  // the PRB count is taken from the section register a cycle after the header, because
  // the byte window leaves no time to load it directly, and it is not read before phase 3
  logic count_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_load <= 1'b0;
    end else begin
      count_load <= emit_section;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FIND_MESSAGE;
      position <= 3'd0;
      position_select <= 8'd1;
      prbs_left <= 9'd0;
      final_prb <= 1'b0;
      phase <= 3'd0;
    end else begin
      state <= state_next;
      if (finish) begin
        position <= 3'd0;
        position_select <= 8'd1;
      end else if (consume) begin
        position <= position + amount[3:1];
        position_select <= (position_select << amount[3:1]) | (position_select >> (4'd8 - {1'b0, amount[3:1]}));
      end
      if (count_load) begin
        prbs_left <= token_count;
        final_prb <= (token_count == 9'd1);
      end
      if (emit_section) begin
        phase <= 3'd0;
      end else if (emit_payload) begin
        phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
        if ((phase == 3'd3) || (phase == 3'd6)) begin
          prbs_left <= prbs_left - 9'd1;
          final_prb <= (prbs_left == 9'd2);
        end
      end
    end
  end

  // token register
  logic [63:0] emit_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      emit_data[8*j +: 8] = emit_mask[j] ? window[j] : 8'h00;
    end
  end

  logic stage_ready;

  assign token_ready = !token_valid || stage_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (token_ready) begin
      token_valid <= emit;
    end
  end

  logic token_clk;
  logic message_clk;
  logic section_clk;

  // the token and section registers load whenever the slot is free, and token_valid says
  // whether they hold a token, so the late emit decision stays off the gate enables
  urc_clock_gate u_token_gate (
    .clk     (clk),
    .enable  (token_ready),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  urc_clock_gate u_message_gate (
    .clk     (clk),
    .enable  (token_ready && emit_message),
    .scan_en (scan_en),
    .gclk    (message_clk)
  );

  urc_clock_gate u_section_gate (
    .clk     (clk),
    .enable  (token_ready),
    .scan_en (scan_en),
    .gclk    (section_clk)
  );

  always_ff @(posedge token_clk) begin
    token_message <= emit_message;
    token_section <= emit_section;
    token_payload <= emit_payload;
    token_end <= emit_end;
    token_eom <= emit_eom;
    token_last <= emit_last;
    token_cut <= emit_cut;
    token_data <= emit_data;
  end

  // message fields hold for the sections that follow
  always_ff @(posedge message_clk) begin
    token_short <= message_short;
    token_bad <= message_bad;
    token_other <= message_other;
    token_size <= {message_byte[2], message_byte[3]};
    token_eaxc <= {message_byte[4], message_byte[5]};
    token_frame <= message_byte[9];
    token_subframe <= message_byte[10][7:4];
    token_slot <= message_byte[11][6];
    token_symbol <= message_byte[11][3:0];
  end

  always_ff @(posedge section_clk) begin
    token_start <= section_start;
    token_prbs <= section_byte[3];
    token_compression <= section_byte[4];
    token_increments <= section_byte[1][3:2];
  end

  // header checks that need arithmetic
  logic        check_valid;
  logic        check_ready;
  logic        check_message;
  logic        check_section;
  logic        check_payload;
  logic        check_end;
  logic        check_eom;
  logic        check_last;
  logic        check_cut;
  logic        check_drop;
  logic        check_other;
  logic        check_section_bad;
  logic        check_range_bad;
  logic        check_size_short;
  logic        check_enabled;
  logic        check_several;
  logic [2:0]  check_cell;
  logic [15:0] check_size_left;
  logic [12:0] check_need;
  logic [63:0] check_data;
  logic [3:0]  check_symbol;
  logic [8:0]  check_start;
  logic [8:0]  check_count;
  logic [15:0] eaxc_for_cell;
  logic [15:0] eaxc_for_antenna;
  logic [2:0]  token_cell;
  logic [1:0]  token_antenna;
  logic        token_several;
  logic [63:0] header_beat;

  assign eaxc_for_cell = token_eaxc >> cell_position;
  assign eaxc_for_antenna = token_eaxc >> antenna_position;
  assign token_cell = eaxc_for_cell[2:0];
  assign token_antenna = eaxc_for_antenna[1:0];
  assign token_several = (cell_enable & (cell_enable - 8'd1)) != 8'd0;

  // the section fields are decoded from the raw header bytes here, off the byte window's path
  assign token_full = (token_prbs == 8'd0);
  assign token_count = token_full ? CARRIER_PRBS[8:0] : {1'b0, token_prbs};
  assign token_section_bad = (token_compression != COMP_HEADER) || (token_increments != 2'b00);
  assign token_range_bad = token_full ? (token_start != 10'd0) : ((11'(token_start) + 11'(token_prbs)) > 11'(CARRIER_PRBS));
  assign token_need = token_full ? 13'(28 * CARRIER_PRBS + 6) : (13'({token_prbs, 5'd0}) - 13'({token_prbs, 2'd0}) + 13'd6);

  assign header_beat = {27'd0, token_frame, token_count, token_start[8:0], token_subframe, token_slot, token_symbol, token_antenna};

  // a skid buffer holds the checked token, so the feed's back-pressure stops at a flop
  logic [131:0] checked;

  assign checked = {
    token_message,
    token_section,
    token_payload,
    token_end,
    token_eom,
    token_last,
    token_cut,
    token_short || (token_bad && !token_other),
    token_other && !token_short,
    token_section_bad,
    token_range_bad,
    (token_size - 16'd8) < 16'(token_need),
    cell_enable[token_cell],
    token_several,
    token_cell,
    token_size - 16'd8,
    token_need,
    token_section ? header_beat : token_data,
    token_symbol,
    token_start[8:0],
    token_count
  };

  urc_top_skid #(
    .WIDTH (132)
  ) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (token_valid),
    .in_ready  (stage_ready),
    .in_data   (checked),
    .out_valid (check_valid),
    .out_ready (check_ready),
    .out_data  ({
      check_message,
      check_section,
      check_payload,
      check_end,
      check_eom,
      check_last,
      check_cut,
      check_drop,
      check_other,
      check_section_bad,
      check_range_bad,
      check_size_short,
      check_enabled,
      check_several,
      check_cell,
      check_size_left,
      check_need,
      check_data,
      check_symbol,
      check_start,
      check_count
    })
  );

  // verdict and steering
  logic [15:0] left;
  logic        dropping;
  logic        forwarding;
  logic [2:0]  route;
  logic        dropping_now;
  logic        left_short;
  logic        section_malformed;
  logic        section_forward;
  logic        forward_now;
  logic [2:0]  route_now;
  logic        check_take;
  logic        forward_take;
  logic [7:0]  take_cells;
  logic        out_any;
  logic        out_load;
  logic        spare_any;
  logic [7:0]  spare_cells;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        out_clk;
  logic        spare_clk;

  // both room checks start at flops and the message bit picks one, because the
  // verdict closes the cycle into the one-hot valid flops. The message's own check
  // is made before the skid.
  assign left_short = left < 16'(check_need);
  assign dropping_now = check_message ? (check_drop || check_other) : dropping;
  assign section_malformed = check_section_bad || check_range_bad || (check_message ? check_size_short : left_short) || check_eom;
  assign section_forward = !dropping_now && !section_malformed && check_enabled;
  assign forward_now = check_section ? section_forward : (check_payload && forwarding);
  assign route_now = check_section ? check_cell : route;

  // output skid, with a valid flop for each feed. Dropped beats pass it unmarked, and its
  // ready comes from the spare flop, so the feeds' ready stays out of the verdict.
  assign check_ready = !spare_any;
  assign check_take = check_valid && check_ready;
  assign forward_take = check_take && forward_now;
  assign out_load = !out_any || ((sec_valid & sec_ready) != 8'd0);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      take_cells[c] = forward_take && (route_now == 3'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_any <= 1'b0;
      sec_valid <= '0;
      spare_any <= 1'b0;
    end else if (out_load) begin
      out_any <= spare_any || forward_take;
      sec_valid <= spare_any ? spare_cells : take_cells;
      spare_any <= 1'b0;
    end else if (forward_take) begin
      spare_any <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && forward_take) begin
      spare_cells <= take_cells;
    end
  end

  urc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  urc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (!out_load && !spare_any),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    sec_data <= spare_any ? spare_data : check_data;
    sec_last <= spare_any ? spare_last : check_last;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= check_data;
    spare_last <= check_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
      dropping <= 1'b1;
      forwarding <= 1'b0;
      route <= 3'd0;
    end else if (check_take) begin
      if (check_message) begin
        left <= check_size_left;
        dropping <= check_drop || check_other;
        forwarding <= 1'b0;
      end
      if (check_section) begin
        forwarding <= section_forward;
        route <= check_cell;
        if (!dropping_now && section_malformed) begin
          dropping <= 1'b1;
        end else if (!dropping_now) begin
          left <= (check_message ? check_size_left : left) - 16'(check_need);
        end
      end
    end
  end

  // counted events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_event <= 1'b0;
      other_type_event <= 1'b0;
      disabled_event <= 1'b0;
    end else begin
      malformed_event <= check_take && (
        (check_message && check_drop)
        || (check_section && !dropping_now && section_malformed)
        || ((check_payload || check_end) && check_eom && !dropping && ((left != 16'd0) || check_end || check_cut)));
      other_type_event <= check_take && check_message && check_other;
      disabled_event <= check_take && check_section && !dropping_now && !section_malformed && !check_enabled;
    end
  end

  // order of forwarded sections
  logic       order_valid;
  logic [2:0] order_cell;
  logic [3:0] order_symbol;
  logic [8:0] order_start;
  logic [8:0] order_count;
  logic       order_several;
  logic       previous_seen;
  logic [2:0] previous_cell;
  logic [7:0] lead_seen;
  logic [3:0] lead_symbol [8];
  logic [8:0] lead_start [8];
  logic       lead_seen_read;
  logic [3:0] lead_symbol_read;
  logic       same_lead;
  logic [8:0] lead;
  logic       far;
  logic       order_break;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= check_take && check_section && section_forward;
    end
  end

  // the cell's lead is read with the section, a cycle before its check, since the
  // stage only writes it back on the next edge and a cell's next section is at least
  // five beats later. The symbols are compared in the check's own cycle, because the
  // read already fills the section's cycle.
  always_ff @(posedge clk) begin
    if (check_take && check_section) begin
      order_cell <= check_cell;
      order_symbol <= check_symbol;
      order_start <= check_start;
      order_count <= check_count;
      order_several <= check_several;
      lead <= lead_start[check_cell];
      lead_seen_read <= lead_seen[check_cell];
      lead_symbol_read <= lead_symbol[check_cell];
    end
  end

  assign same_lead = lead_seen_read && (lead_symbol_read == order_symbol);
  assign far = same_lead && ((10'(order_start) > 10'(lead) + 10'd8) || (10'(lead) > 10'(order_start) + 10'd8));
  assign order_break = (order_count > 9'd8) || (order_several && previous_seen && (previous_cell == order_cell)) || far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_event <= 1'b0;
      previous_seen <= 1'b0;
      previous_cell <= 3'd0;
      lead_seen <= '0;
    end else begin
      order_event <= order_valid && order_break;
      if (order_valid) begin
        previous_seen <= 1'b1;
        previous_cell <= order_cell;
        lead_seen[order_cell] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid && (!same_lead || (order_start > lead))) begin
      lead_start[order_cell] <= order_start;
    end
    if (order_valid) begin
      lead_symbol[order_cell] <= order_symbol;
    end
  end

endmodule
