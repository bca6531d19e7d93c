module urc_dmrs_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] n_id,
  input  logic [4:0]  frame_slot,
  input  logic [3:0]  symbol,
  input  logic [7:0]  block,
  output logic        busy,
  output logic        done,
  output logic [23:0] bits
);

  localparam int GOLD_OFFSET = 1600;
  localparam int STEP = 24;

  // state of x1 and x2 after the offset, as masks over the initial state
  function automatic logic [30:0] x1_after_offset();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // row i (bits 31i + 30:31i): the initial bits whose sum is x2 at offset + i
  function automatic logic [961-1:0] x2_jump();
    logic [30:0] masks [31];
    logic [30:0] feedback;
    logic [961-1:0] rows;
    for (int i = 0; i < 31; i++) begin
      masks[i] = 31'd1 << i;
    end
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      feedback = masks[3] ^ masks[2] ^ masks[1] ^ masks[0];
      for (int i = 0; i < 30; i++) begin
        masks[i] = masks[i + 1];
      end
      masks[30] = feedback;
    end
    for (int i = 0; i < 31; i++) begin
      rows[31 * i +: 31] = masks[i];
    end
    return rows;
  endfunction

  localparam logic [30:0] X1_START = x1_after_offset();
  localparam logic [961-1:0] X2_JUMP = x2_jump();

  // 24 steps at once: every new bit depends on the old state alone
  function automatic logic [30:0] x1_advance(logic [30:0] state);
    logic [54:0] chain;
    chain[30:0] = state;
    for (int k = 0; k < STEP; k++) begin
      chain[31 + k] = chain[k + 3] ^ chain[k];
    end
    return chain[54:24];
  endfunction

  function automatic logic [30:0] x2_advance(logic [30:0] state);
    logic [54:0] chain;
    chain[30:0] = state;
    for (int k = 0; k < STEP; k++) begin
      chain[31 + k] = chain[k + 3] ^ chain[k + 2] ^ chain[k + 1] ^ chain[k];
    end
    return chain[54:24];
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PRODUCT,
    SUM,
    JUMP,
    ADVANCE
  } state_t;

  state_t      state;
  logic [15:0] key_id;
  logic [4:0]  key_slot;
  logic [3:0]  key_symbol;
  logic        key_valid;
  logic [7:0]  position;
  logic [7:0]  target;
  logic [30:0] x1;
  logic [30:0] x2;

  // c_init = 2^17 (14 slot + symbol + 1)(2 n_id + 1) + 2 n_id, modulo 2^31
  logic [8:0]  symbol_count;
  logic [13:0] odd_id;
  logic [13:0] product_low;
  logic [13:0] product_high;
  logic [30:0] init;
  logic        same_sequence;

  assign odd_id = {key_id[12:0], 1'b1};
  assign same_sequence = key_valid && (key_id == n_id) && (key_slot == frame_slot) && (key_symbol == symbol);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      key_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            target <= block;
            if (same_sequence && block >= position) begin
              state <= ADVANCE;
            end else begin
              key_valid <= 1'b1;
              key_id <= n_id;
              key_slot <= frame_slot;
              key_symbol <= symbol;
              symbol_count <= {frame_slot, 4'd0} - {3'd0, frame_slot, 1'b0} + 9'(symbol) + 9'd1;
              state <= PRODUCT;
            end
          end
        end
        PRODUCT: begin
          product_low <= 14'(symbol_count[4:0] * odd_id);
          product_high <= 14'(symbol_count[8:5] * odd_id) << 5;
          state <= SUM;
        end
        SUM: begin
          init <= {product_low + product_high, key_id, 1'b0};
          state <= JUMP;
        end
        JUMP: begin
          x1 <= X1_START;
          for (int i = 0; i < 31; i++) begin
            x2[i] <= ^(init & X2_JUMP[31 * i +: 31]);
          end
          position <= 8'd0;
          state <= ADVANCE;
        end
        ADVANCE: begin
          if (position == target) begin
            done <= 1'b1;
            bits <= x1[23:0] ^ x2[23:0];
            state <= IDLE;
          end else begin
            x1 <= x1_advance(x1);
            x2 <= x2_advance(x2);
            position <= position + 8'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

endmodule
