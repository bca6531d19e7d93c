module urc_part_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  output logic [17:0] forget,
  output logic [13:0] dmrs_map,
  output logic [15:0] n_id,
  output logic        cdm2,
  output logic [19:0] retire_timeout,
  input  logic        take_valid,
  input  logic [4:0]  take_slot,
  input  logic [7:0]  take_block,
  output logic [1:0]  take_order,
  input  logic        incomplete_pulse,
  input  logic [1:0]  dropped_pulses,
  input  logic        clamp_pulse,
  input  logic        peak_valid,
  input  logic [7:0]  peak_error,
  input  logic [3:0]  peak_symbol
);

  localparam int BLOCKS = 137;
  localparam int MOD_WORDS = 9;

  localparam logic [5:0] FORGET = 6'h00;
  localparam logic [5:0] DMRS_MAP = 6'h01;
  localparam logic [5:0] DMRS_CFG = 6'h02;
  localparam logic [5:0] RETIRE_TIMEOUT = 6'h03;
  localparam logic [5:0] MOD_NEXT = 6'h08;
  localparam logic [5:0] MOD_COMMIT = 6'h11;
  localparam logic [5:0] INCOMPLETE = 6'h20;
  localparam logic [5:0] DROPPED = 6'h21;
  localparam logic [5:0] CLAMPS = 6'h22;
  localparam logic [5:0] PEAK_ERROR = 6'h23;
  localparam logic [5:0] MOD_ACTIVE = 6'h28;

  localparam logic [1:0] OPCODE_WRITE = 2'b01;
  localparam logic [1:0] OPCODE_READ = 2'b10;

  // port flops
  logic       byte_valid_q;
  logic [7:0] byte_q;
  logic       ready_q;
  logic       byte_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      byte_valid_q <= cfg_valid;
      ready_q <= cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    byte_q <= cfg_data;
  end

  assign byte_taken = byte_valid_q & ready_q;

  // command decode
  logic       writing;
  logic       reading;
  logic [1:0] data_count;
  logic [2:0] read_step;
  logic [5:0] address;
  logic [23:0] data_low;
  logic       write_strobe;
  logic [31:0] write_data;

  assign write_strobe = byte_taken && writing && (data_count == 2'd3);
  assign write_data = {byte_q, data_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      reading <= 1'b0;
      data_count <= 2'd0;
      read_step <= 3'd0;
    end else begin
      if (byte_taken && writing) begin
        data_count <= data_count + 2'd1;
        writing <= (data_count != 2'd3);
      end else if (byte_taken) begin
        writing <= (byte_q[7:6] == OPCODE_WRITE);
        reading <= (byte_q[7:6] == OPCODE_READ);
        data_count <= 2'd0;
        read_step <= 3'd0;
      end else if (reading) begin
        read_step <= read_step + 3'd1;
        reading <= (read_step != 3'd5);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_taken && !writing) begin
      address <= byte_q[5:0];
    end
    if (byte_taken && writing) begin
      data_low <= {byte_q, data_low[23:8]};
    end
  end

  // cfg_ready is high at most every other cycle, since a taken byte is seen one cycle late
  logic reading_next;

  assign reading_next = (byte_taken && !writing) ? (byte_q[7:6] == OPCODE_READ) : (reading && (read_step != 3'd5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= !cfg_ready && !reading_next;
    end
  end

  // registers
  logic [19:0] retire_field;
  logic [16:0] dmrs_field;
  logic [2*BLOCKS-1:0] mod_next;
  logic [2*BLOCKS-1:0] mod_active;
  logic [4:0]  commit_slot;
  logic        commit_pending;
  logic        commit_now;
  logic [15:0] incomplete_count;
  logic [15:0] dropped_count;
  logic [15:0] clamp_count;
  logic [7:0]  peak_error_value;
  logic [3:0]  peak_symbol_value;

  assign n_id = dmrs_field[15:0];
  assign cdm2 = dmrs_field[16];
  assign retire_timeout = retire_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forget <= 18'h1FAE1;
      dmrs_map <= 14'h0004;
      dmrs_field <= 17'd0;
      retire_field <= 20'h10000;
    end else if (write_strobe) begin
      case (address)
        FORGET: forget <= write_data[17:0];
        DMRS_MAP: dmrs_map <= write_data[13:0];
        DMRS_CFG: dmrs_field <= write_data[16:0];
        RETIRE_TIMEOUT: retire_field <= write_data[19:0];
        default: ;
      endcase
    end
  end

  // modulation table, copied whole at the first block taken from the committed slot
  assign commit_now = take_valid && commit_pending && (take_slot == commit_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_slot <= 5'd0;
      commit_pending <= 1'b0;
    end else if (write_strobe && address == MOD_COMMIT) begin
      commit_slot <= write_data[4:0];
      commit_pending <= 1'b1;
    end else if (commit_now) begin
      commit_pending <= 1'b0;
    end
  end

  // the tables on gated clocks, which also tick in reset
  logic active_clock;

  urc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (commit_now || !rst_n),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      mod_active <= '0;
    end else begin
      mod_active <= mod_next;
    end
  end

  for (genvar w = 0; w < MOD_WORDS; w++) begin : g_word
    localparam int FIRST = 16 * w;
    localparam int COUNT = (BLOCKS - FIRST < 16) ? BLOCKS - FIRST : 16;

    logic                 next_clock;
    logic [2*COUNT-1:0]   orders;

    urc_clock_gate u_next_gate (
      .clk     (clk),
      .enable  ((write_strobe && address == MOD_NEXT + 6'(w)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (next_clock)
    );

    always_ff @(posedge next_clock) begin
      if (!rst_n) begin
        orders <= '0;
      end else begin
        orders <= write_data[2 * COUNT - 1:0];
      end
    end

    assign mod_next[2 * FIRST +: 2 * COUNT] = orders;
  end

  always_ff @(posedge clk) begin
    take_order <= commit_now ? mod_next[2 * take_block +: 2] : mod_active[2 * take_block +: 2];
  end

  // status, an event in the cycle of a clearing write is counted after it
  function automatic logic [15:0] count_up(logic [15:0] count, logic clear, logic [1:0] events);
    logic [16:0] total;
    total = (clear ? 17'd0 : {1'b0, count}) + 17'(events);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incomplete_count <= 16'd0;
      dropped_count <= 16'd0;
      clamp_count <= 16'd0;
      peak_error_value <= 8'd0;
      peak_symbol_value <= 4'd0;
    end else begin
      incomplete_count <= count_up(incomplete_count, write_strobe && address == INCOMPLETE, {1'b0, incomplete_pulse});
      dropped_count <= count_up(dropped_count, write_strobe && address == DROPPED, 2'(dropped_pulses[0]) + 2'(dropped_pulses[1]));
      clamp_count <= count_up(clamp_count, write_strobe && address == CLAMPS, {1'b0, clamp_pulse});
      if (peak_valid) begin
        peak_error_value <= peak_error;
        peak_symbol_value <= peak_symbol;
      end
    end
  end

  // read data, sampled when the read starts
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      FORGET: read_value = 32'(forget);
      DMRS_MAP: read_value = 32'(dmrs_map);
      DMRS_CFG: read_value = 32'(dmrs_field);
      RETIRE_TIMEOUT: read_value = 32'(retire_field);
      MOD_COMMIT: read_value = {commit_pending, 26'd0, commit_slot};
      INCOMPLETE: read_value = 32'(incomplete_count);
      DROPPED: read_value = 32'(dropped_count);
      CLAMPS: read_value = 32'(clamp_count);
      PEAK_ERROR: read_value = {20'd0, peak_symbol_value, peak_error_value};
      default: ;
    endcase
    for (int w = 0; w < MOD_WORDS; w++) begin
      if (address == MOD_NEXT + 6'(w)) begin
        read_value = 32'(mod_next >> (32 * w));
      end
      if (address == MOD_ACTIVE + 6'(w)) begin
        read_value = 32'(mod_active >> (32 * w));
      end
    end
  end

  // read bytes, least significant first
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (reading && read_step == 3'd0) begin
      read_word <= read_value;
    end else if (reading) begin
      read_word <= {8'd0, read_word[31:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= reading && (read_step >= 3'd1) && (read_step <= 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_word[7:0];
  end

endmodule
