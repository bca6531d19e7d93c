module urc_rotation_engine
  import urc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [7:0]   upd_block,
  input  logic [127:0] upd_x,
  input  logic [31:0]  upd_ref,
  input  logic         upd_init,
  input  logic         upd_dd,
  input  logic [12:0]  upd_slot_id,
  input  logic [7:0]   upd_error,
  input  logic [17:0]  cfg_forget,
  output logic         fs_rd_valid,
  output logic [7:0]   fs_rd_addr,
  input  logic [511:0] fs_rd_data,
  output logic         wb_valid,
  output logic [7:0]   wb_block,
  output logic [511:0] wb_data,
  output logic         wb_dd,
  output logic [7:0]   wb_error,
  output logic         clamp_pulse
);

  // the schedule below repeats every 20 or 40 cycles, so it needs N = 1 or 2
  if (ROTATION_MULTIPLIERS < 1 || ROTATION_MULTIPLIERS > 2) begin : g_unsupported
    $fatal(1, "urc_rotation_engine supports ROTATION_MULTIPLIERS of 1 or 2 only");
  end

  localparam int CONTEXTS = (ENGINE_WRITE_CYCLE + UPDATE_INTERVAL - 1) / UPDATE_INTERVAL;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  // fixed steps, in cycles after upd_valid
  localparam int SHIFT_AT = 1;
  localparam int NORMALIZE_AT = 2;
  localparam int TRANSFER_AT = ENGINE_READ_CYCLE + 3;
  localparam int FORGET_AT = TRANSFER_AT + 1;
  localparam int RENORMALIZE_AT = ENGINE_WRITE_CYCLE - 2;
  localparam int WRITE_AT = ENGINE_WRITE_CYCLE - 1;

  // complex multiplier operations
  localparam logic [2:0] M_NONE = 3'd0;
  localparam logic [2:0] M_ERROR = 3'd1;
  localparam logic [2:0] M_SAMPLE = 3'd2;
  localparam logic [2:0] M_GAIN = 3'd3;
  localparam logic [2:0] M_FACTOR = 3'd4;
  localparam logic [2:0] M_WEIGHT = 3'd5;

  // boundary operations
  localparam logic [2:0] B_NONE = 3'd0;
  localparam logic [2:0] B_SCALED = 3'd1;
  localparam logic [2:0] B_ENERGY = 3'd2;
  localparam logic [2:0] B_PIVOT = 3'd3;
  localparam logic [2:0] B_STEP = 3'd4;

  // scale operations
  localparam logic [1:0] S_NONE = 2'd0;
  localparam logic [1:0] S_RATIO = 2'd1;
  localparam logic [1:0] S_FORGET = 2'd2;
  localparam logic [1:0] S_SCALE = 2'd3;

  // off-diagonal pairs (i, j) in word order
  localparam logic [1:0] PAIR_I [6] = '{2'd0, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_J [6] = '{2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3};
  localparam logic [2:0] PAIR_PREVIOUS [6] = '{3'd0, 3'd0, 3'd0, 3'd1, 3'd2, 3'd0};

  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] index;
  } operation_t;

  function automatic operation_t multiplier_schedule(input logic [5:0] offset);
    case (offset)
      6'd5: return '{M_SAMPLE, 3'd0};
      6'd6: return '{M_SAMPLE, 3'd1};
      6'd7: return '{M_SAMPLE, 3'd2};
      6'd8: return '{M_SAMPLE, 3'd3};
      6'd9: return '{M_SAMPLE, 3'd4};
      6'd10: return '{M_SAMPLE, 3'd5};
      6'd11: return '{M_ERROR, 3'd0};
      6'd12: return '{M_ERROR, 3'd1};
      6'd13: return '{M_ERROR, 3'd2};
      6'd14: return '{M_ERROR, 3'd3};
      6'd17: return '{M_GAIN, 3'd0};
      6'd19: return '{M_GAIN, 3'd2};
      6'd20: return '{M_GAIN, 3'd1};
      6'd21: return '{M_GAIN, 3'd3};
      6'd22: return '{M_GAIN, 3'd4};
      6'd23: return '{M_GAIN, 3'd5};
      6'd29: return '{M_FACTOR, 3'd0};
      6'd36: return '{M_FACTOR, 3'd1};
      6'd37: return '{M_FACTOR, 3'd2};
      6'd38: return '{M_FACTOR, 3'd3};
      6'd39: return '{M_FACTOR, 3'd4};
      6'd40: return '{M_WEIGHT, 3'd0};
      6'd41: return '{M_WEIGHT, 3'd1};
      6'd42: return '{M_WEIGHT, 3'd2};
      6'd43: return '{M_WEIGHT, 3'd3};
      6'd44: return '{M_FACTOR, 3'd5};
      default: return '{M_NONE, 3'd0};
    endcase
  endfunction

  // with two multipliers, offsets 20 to 39 take the second one
  function automatic logic multiplier_of(input logic [5:0] offset);
    return ROTATION_MULTIPLIERS == 2 && offset >= 6'd20 && offset < 6'd40;
  endfunction

  function automatic operation_t boundary_schedule(input logic [5:0] offset);
    case (offset)
      6'd5: return '{B_SCALED, 3'd0};
      6'd10: return '{B_ENERGY, 3'd0};
      6'd12: return '{B_SCALED, 3'd1};
      6'd14: return '{B_SCALED, 3'd2};
      6'd16: return '{B_SCALED, 3'd3};
      6'd17: return '{B_ENERGY, 3'd1};
      6'd19: return '{B_ENERGY, 3'd2};
      6'd21: return '{B_ENERGY, 3'd3};
      6'd24: return '{B_PIVOT, 3'd1};
      6'd31: return '{B_PIVOT, 3'd2};
      6'd33: return '{B_PIVOT, 3'd3};
      6'd35: return '{B_STEP, 3'd4};
      default: return '{B_NONE, 3'd0};
    endcase
  endfunction

  // reciprocal of the forgetting factor (index 0) and of beta 1 to 4
  function automatic logic [3:0] reciprocal_schedule(input logic [5:0] offset);
    case (offset)
      6'd1: return 4'b1_000;
      6'd15: return 4'b1_001;
      6'd22: return 4'b1_010;
      6'd24: return 4'b1_011;
      6'd26: return 4'b1_100;
      default: return 4'b0_000;
    endcase
  endfunction

  function automatic logic [3:0] scale_schedule(input logic [5:0] offset);
    case (offset)
      6'd24: return {S_RATIO, 2'd0};
      6'd28: return {S_FORGET, 2'd0};
      6'd32: return {S_SCALE, 2'd0};
      6'd31: return {S_RATIO, 2'd1};
      6'd35: return {S_FORGET, 2'd1};
      6'd39: return {S_SCALE, 2'd1};
      6'd33: return {S_RATIO, 2'd2};
      6'd37: return {S_FORGET, 2'd2};
      6'd41: return {S_SCALE, 2'd2};
      6'd36: return {S_RATIO, 2'd3};
      6'd40: return {S_FORGET, 2'd3};
      6'd45: return {S_SCALE, 2'd3};
      default: return {S_NONE, 2'd0};
    endcase
  endfunction

  function automatic logic signed [17:0] saturate_signed(input logic signed [38:0] value);
    if (value > 39'sd131071) begin
      return 18'sh1FFFF;
    end
    if (value < -39'sd131072) begin
      return -18'sh20000;
    end
    return value[17:0];
  endfunction

  // per-update state
  logic [CONTEXTS-1:0] active;
  logic [5:0]          offset [CONTEXTS];
  logic                flag [CONTEXTS];
  logic signed [15:0]  x_real [CONTEXTS][4];
  logic signed [15:0]  x_imag [CONTEXTS][4];
  logic [3:0]          shift [CONTEXTS];
  logic signed [15:0]  ref_real [CONTEXTS];
  logic signed [15:0]  ref_imag [CONTEXTS];
  logic [7:0]          block [CONTEXTS];
  logic                dd [CONTEXTS];
  logic [7:0]          error [CONTEXTS];
  logic                init [CONTEXTS];
  logic [17:0]         forget [CONTEXTS];
  logic [17:0]         scale [CONTEXTS][4];
  logic signed [17:0]  factor_real [CONTEXTS][6];
  logic signed [17:0]  factor_imag [CONTEXTS][6];
  logic signed [17:0]  weight_real [CONTEXTS][4];
  logic signed [17:0]  weight_imag [CONTEXTS][4];
  logic [12:0]         slot [CONTEXTS];
  logic signed [7:0]   exponent [CONTEXTS];
  logic signed [7:0]   ceiling [CONTEXTS];
  logic signed [17:0]  f_real [CONTEXTS][1:3];
  logic signed [17:0]  f_imag [CONTEXTS][1:3];
  logic signed [17:0]  e_real [CONTEXTS];
  logic signed [17:0]  e_imag [CONTEXTS];
  logic signed [17:0]  g_real [CONTEXTS][4];
  logic signed [17:0]  g_imag [CONTEXTS][4];
  logic signed [17:0]  k_real [CONTEXTS][6];
  logic signed [17:0]  k_imag [CONTEXTS][6];
  logic [35:0]         beta [CONTEXTS][5];
  logic [17:0]         inverse [CONTEXTS][5];
  logic [4:0]          zeros [CONTEXTS][5];
  logic signed [17:0]  p_real [CONTEXTS][1:3];
  logic signed [17:0]  p_imag [CONTEXTS][1:3];
  logic signed [17:0]  step_real [CONTEXTS];
  logic signed [17:0]  step_imag [CONTEXTS];
  logic [17:0]         ratio [CONTEXTS][4];

  logic [CONTEXT_BITS-1:0] next_context;

  // transformed sample, with f0 = x0
  function automatic logic signed [17:0] sample_real(input int c, input logic [1:0] j);
    return j == 2'd0 ? 18'(x_real[c][0]) : f_real[c][j];
  endfunction

  function automatic logic signed [17:0] sample_imag(input int c, input logic [1:0] j);
    return j == 2'd0 ? 18'(x_imag[c][0]) : f_imag[c][j];
  endfunction

  // ---- context selection for the shared units
  logic                    fixed_hit [6];
  logic [CONTEXT_BITS-1:0] fixed_context [6];
  localparam int AT_SHIFT = 0;
  localparam int AT_NORMALIZE = 1;
  localparam int AT_TRANSFER = 2;
  localparam int AT_FORGET = 3;
  localparam int AT_RENORMALIZE = 4;
  localparam int AT_WRITE = 5;

  operation_t              multiplier_operation [ROTATION_MULTIPLIERS];
  logic [CONTEXT_BITS-1:0] multiplier_context [ROTATION_MULTIPLIERS];
  operation_t              boundary_operation;
  logic [CONTEXT_BITS-1:0] boundary_context;
  logic [3:0]              reciprocal_operation;
  logic [CONTEXT_BITS-1:0] reciprocal_context;
  logic [3:0]              scale_operation;
  logic [CONTEXT_BITS-1:0] scale_context;

  always_comb begin
    for (int step = 0; step < 6; step++) begin
      fixed_hit[step] = 1'b0;
      fixed_context[step] = '0;
    end
    for (int m = 0; m < ROTATION_MULTIPLIERS; m++) begin
      multiplier_operation[m] = '{M_NONE, 3'd0};
      multiplier_context[m] = '0;
    end
    boundary_operation = '{B_NONE, 3'd0};
    boundary_context = '0;
    reciprocal_operation = '0;
    reciprocal_context = '0;
    scale_operation = '0;
    scale_context = '0;

    for (int c = 0; c < CONTEXTS; c++) begin
      if (active[c]) begin
        if (offset[c] == 6'(SHIFT_AT)) begin
          fixed_hit[AT_SHIFT] = 1'b1;
          fixed_context[AT_SHIFT] = CONTEXT_BITS'(c);
        end
        if (offset[c] == 6'(NORMALIZE_AT)) begin
          fixed_hit[AT_NORMALIZE] = 1'b1;
          fixed_context[AT_NORMALIZE] = CONTEXT_BITS'(c);
        end
        if (offset[c] == 6'(TRANSFER_AT)) begin
          fixed_hit[AT_TRANSFER] = 1'b1;
          fixed_context[AT_TRANSFER] = CONTEXT_BITS'(c);
        end
        if (offset[c] == 6'(FORGET_AT)) begin
          fixed_hit[AT_FORGET] = 1'b1;
          fixed_context[AT_FORGET] = CONTEXT_BITS'(c);
        end
        if (offset[c] == 6'(RENORMALIZE_AT)) begin
          fixed_hit[AT_RENORMALIZE] = 1'b1;
          fixed_context[AT_RENORMALIZE] = CONTEXT_BITS'(c);
        end
        if (offset[c] == 6'(WRITE_AT)) begin
          fixed_hit[AT_WRITE] = 1'b1;
          fixed_context[AT_WRITE] = CONTEXT_BITS'(c);
        end
        for (int m = 0; m < ROTATION_MULTIPLIERS; m++) begin
          if (multiplier_schedule(offset[c]).kind != M_NONE && int'(multiplier_of(offset[c])) == m) begin
            multiplier_operation[m] = multiplier_schedule(offset[c]);
            multiplier_context[m] = CONTEXT_BITS'(c);
          end
        end
        if (boundary_schedule(offset[c]).kind != B_NONE) begin
          boundary_operation = boundary_schedule(offset[c]);
          boundary_context = CONTEXT_BITS'(c);
        end
        if (reciprocal_schedule(offset[c])[3]) begin
          reciprocal_operation = reciprocal_schedule(offset[c]);
          reciprocal_context = CONTEXT_BITS'(c);
        end
        if (scale_schedule(offset[c])[3:2] != S_NONE) begin
          scale_operation = scale_schedule(offset[c]);
          scale_context = CONTEXT_BITS'(c);
        end
      end
    end
  end

  // ---- input stage
  logic [14:0] sample_bits;
  logic [3:0]  sample_shift;
  logic [17:0] forget_clamped;

  always_comb begin
    sample_bits = '0;
    for (int a = 0; a < 4; a++) begin
      sample_bits |= x_real[fixed_context[AT_SHIFT]][a][14:0] ^ {15{x_real[fixed_context[AT_SHIFT]][a][15]}};
      sample_bits |= x_imag[fixed_context[AT_SHIFT]][a][14:0] ^ {15{x_imag[fixed_context[AT_SHIFT]][a][15]}};
    end
    sample_shift = 4'd14;
    for (int position = 1; position < 15; position++) begin
      if (sample_bits[position]) begin
        sample_shift = 4'(14 - position);
      end
    end
  end

  // values above 1.0 act as 1.0 and values below 0.5 as 0.5
  assign forget_clamped = cfg_forget < 18'h10000 ? 18'h10000 : (cfg_forget > 18'h20000 ? 18'h20000 : cfg_forget);

  // ---- forgetting term beta0 = forget * 2**(9 - exponent + 2 shift) at 26 fraction bits
  logic signed [9:0]  forget_position;
  logic [54:0]        forget_lifted;
  logic [35:0]        forget_term;
  logic               forget_saturated;

  always_comb begin
    forget_position = 10'sd9 - 10'(exponent[fixed_context[AT_FORGET]]) + 10'(2 * shift[fixed_context[AT_FORGET]]);
    forget_lifted = 55'(forget[fixed_context[AT_FORGET]]) << forget_position[4:0];
    forget_saturated = 1'b0;
    if (forget_position < 0) begin
      forget_term = forget_position < -10'sd17 ? 36'd0 : 36'(forget[fixed_context[AT_FORGET]] >> (-forget_position));
    end else if (forget_position > 10'sd19 || forget_lifted[54:36] != '0) begin
      forget_term = '1;
      forget_saturated = 1'b1;
    end else begin
      forget_term = forget_lifted[35:0];
    end
  end

  // ---- complex multipliers
  logic signed [17:0] multiplier_a_real [ROTATION_MULTIPLIERS];
  logic signed [17:0] multiplier_a_imag [ROTATION_MULTIPLIERS];
  logic signed [17:0] multiplier_b_real [ROTATION_MULTIPLIERS];
  logic signed [17:0] multiplier_b_imag [ROTATION_MULTIPLIERS];
  logic               multiplier_conjugate [ROTATION_MULTIPLIERS];
  logic               multiplier_negate [ROTATION_MULTIPLIERS];
  logic [4:0]         multiplier_shift [ROTATION_MULTIPLIERS];
  logic signed [36:0] multiplier_real [ROTATION_MULTIPLIERS];
  logic signed [36:0] multiplier_imag [ROTATION_MULTIPLIERS];
  operation_t              multiplier_tag [ROTATION_MULTIPLIERS][5];
  logic [CONTEXT_BITS-1:0] multiplier_tag_context [ROTATION_MULTIPLIERS][5];
  logic [4:0]              multiplier_tag_shift [ROTATION_MULTIPLIERS][4];
  logic signed [36:0]      multiplier_shifted_real [ROTATION_MULTIPLIERS];
  logic signed [36:0]      multiplier_shifted_imag [ROTATION_MULTIPLIERS];
  logic signed [17:0]      multiplier_result_real [ROTATION_MULTIPLIERS];
  logic signed [17:0]      multiplier_result_imag [ROTATION_MULTIPLIERS];
  logic                    multiplier_saturated [ROTATION_MULTIPLIERS];

  for (genvar m = 0; m < ROTATION_MULTIPLIERS; m++) begin : g_multiplier
    operation_t              operation;
    logic [CONTEXT_BITS-1:0] c;
    logic [1:0]              pair_i;
    logic [1:0]              pair_j;
    logic signed [6:0]       weight_shift;
    operation_t              result_operation;
    logic [CONTEXT_BITS-1:0] result_context;
    logic [1:0]              result_i;
    logic [1:0]              result_j;
    logic signed [17:0]      addend_real;
    logic signed [17:0]      addend_imag;
    logic signed [38:0]      total_real;
    logic signed [38:0]      total_imag;

    assign operation = multiplier_operation[m];
    assign c = multiplier_context[m];
    assign pair_i = PAIR_I[operation.index];
    assign pair_j = PAIR_J[operation.index];
    assign weight_shift = 7'sd24 - 7'(shift[c]) - 7'(zeros[c][4]);

    // operand select
    always_ff @(posedge clk) begin
      multiplier_conjugate[m] <= 1'b0;
      multiplier_negate[m] <= 1'b0;
      multiplier_shift[m] <= 5'd14;
      case (operation.kind)
        M_ERROR: begin
          multiplier_a_real[m] <= weight_real[c][operation.index];
          multiplier_a_imag[m] <= weight_imag[c][operation.index];
          multiplier_b_real[m] <= 18'(x_real[c][operation.index]);
          multiplier_b_imag[m] <= 18'(x_imag[c][operation.index]);
          multiplier_conjugate[m] <= 1'b1;
          multiplier_negate[m] <= 1'b1;
          multiplier_shift[m] <= 5'd14 + 5'(shift[c]);
        end
        M_SAMPLE: begin
          multiplier_a_real[m] <= factor_real[c][operation.index];
          multiplier_a_imag[m] <= factor_imag[c][operation.index];
          multiplier_b_real[m] <= 18'(x_real[c][pair_i]);
          multiplier_b_imag[m] <= 18'(x_imag[c][pair_i]);
          multiplier_conjugate[m] <= 1'b1;
        end
        M_GAIN: begin
          multiplier_a_real[m] <= factor_real[c][operation.index];
          multiplier_a_imag[m] <= factor_imag[c][operation.index];
          multiplier_b_real[m] <= g_real[c][pair_j];
          multiplier_b_imag[m] <= g_imag[c][pair_j];
        end
        M_FACTOR: begin
          if (pair_j == pair_i + 2'd1) begin
            multiplier_a_real[m] <= g_real[c][pair_i];
            multiplier_a_imag[m] <= g_imag[c][pair_i];
          end else begin
            multiplier_a_real[m] <= k_real[c][PAIR_PREVIOUS[operation.index]];
            multiplier_a_imag[m] <= k_imag[c][PAIR_PREVIOUS[operation.index]];
          end
          multiplier_b_real[m] <= p_real[c][pair_j];
          multiplier_b_imag[m] <= p_imag[c][pair_j];
          multiplier_shift[m] <= 5'd24 - zeros[c][pair_j];
        end
        default: begin
          if (operation.index == 3'd3) begin
            multiplier_a_real[m] <= g_real[c][3];
            multiplier_a_imag[m] <= g_imag[c][3];
          end else begin
            multiplier_a_real[m] <= k_real[c][operation.index + 3'd3];
            multiplier_a_imag[m] <= k_imag[c][operation.index + 3'd3];
          end
          multiplier_b_real[m] <= step_real[c];
          multiplier_b_imag[m] <= step_imag[c];
          multiplier_shift[m] <= weight_shift < 7'sd1 ? 5'd1 : 5'(weight_shift);
        end
      endcase
      multiplier_tag[m][0] <= operation;
      multiplier_tag_context[m][0] <= c;
    end

    urc_complex_multiplier u_multiplier (
      .clk          (clk),
      .a_real       (multiplier_a_real[m]),
      .a_imag       (multiplier_a_imag[m]),
      .b_real       (multiplier_b_real[m]),
      .b_imag       (multiplier_b_imag[m]),
      .conjugate    (multiplier_conjugate[m]),
      .negate       (multiplier_negate[m]),
      .product_real (multiplier_real[m]),
      .product_imag (multiplier_imag[m])
    );

    always_ff @(posedge clk) begin
      multiplier_tag_shift[m][0] <= multiplier_shift[m];
      for (int stage = 1; stage < 5; stage++) begin
        multiplier_tag[m][stage] <= multiplier_tag[m][stage-1];
        multiplier_tag_context[m][stage] <= multiplier_tag_context[m][stage-1];
      end
      for (int stage = 1; stage < 4; stage++) begin
        multiplier_tag_shift[m][stage] <= multiplier_tag_shift[m][stage-1];
      end
    end

    // rounding shift, half a bit short
    always_ff @(posedge clk) begin
      multiplier_shifted_real[m] <= multiplier_real[m] >>> (multiplier_tag_shift[m][2] - 5'd1);
      multiplier_shifted_imag[m] <= multiplier_imag[m] >>> (multiplier_tag_shift[m][2] - 5'd1);
    end

    // accumulate and saturate
    assign result_operation = multiplier_tag[m][4];
    assign result_context = multiplier_tag_context[m][4];
    assign result_i = PAIR_I[result_operation.index];
    assign result_j = PAIR_J[result_operation.index];

    always_comb begin
      case (result_operation.kind)
        M_ERROR: begin
          addend_real = result_operation.index == 3'd0 ? 18'(ref_real[result_context]) : e_real[result_context];
          addend_imag = result_operation.index == 3'd0 ? 18'(ref_imag[result_context]) : e_imag[result_context];
        end
        M_SAMPLE: begin
          addend_real = result_i == 2'd0 ? 18'(x_real[result_context][result_j]) : f_real[result_context][result_j];
          addend_imag = result_i == 2'd0 ? 18'(x_imag[result_context][result_j]) : f_imag[result_context][result_j];
        end
        M_GAIN: begin
          addend_real = result_j == result_i + 2'd1 ? g_real[result_context][result_i] : k_real[result_context][PAIR_PREVIOUS[result_operation.index]];
          addend_imag = result_j == result_i + 2'd1 ? g_imag[result_context][result_i] : k_imag[result_context][PAIR_PREVIOUS[result_operation.index]];
        end
        M_FACTOR: begin
          addend_real = factor_real[result_context][result_operation.index];
          addend_imag = factor_imag[result_context][result_operation.index];
        end
        default: begin
          addend_real = weight_real[result_context][result_operation.index];
          addend_imag = weight_imag[result_context][result_operation.index];
        end
      endcase
      total_real = 39'(addend_real) + 39'((multiplier_shifted_real[m] + 37'sd1) >>> 1);
      total_imag = 39'(addend_imag) + 39'((multiplier_shifted_imag[m] + 37'sd1) >>> 1);
      multiplier_result_real[m] = saturate_signed(total_real);
      multiplier_result_imag[m] = saturate_signed(total_imag);
      multiplier_saturated[m] = 39'(multiplier_result_real[m]) != total_real || 39'(multiplier_result_imag[m]) != total_imag;
    end
  end

  // ---- boundary cell: real times complex, and the energy
  logic signed [18:0] boundary_a [2];
  logic signed [17:0] boundary_b [2];
  logic [1:0]         boundary_negate;
  operation_t              boundary_tag [4];
  logic [CONTEXT_BITS-1:0] boundary_tag_context [4];
  logic [1:0]              boundary_tag_negate [2];
  logic signed [36:0]      boundary_product [2];
  logic signed [37:0]      boundary_combined [2];
  logic [CONTEXT_BITS-1:0] bc;
  logic [1:0]              bj;

  assign bc = boundary_context;
  assign bj = boundary_operation.index[1:0];

  always_ff @(posedge clk) begin
    boundary_negate <= 2'b00;
    case (boundary_operation.kind)
      B_SCALED: begin
        boundary_a[0] <= {1'b0, scale[bc][bj]};
        boundary_a[1] <= {1'b0, scale[bc][bj]};
        boundary_b[0] <= sample_real(int'(bc), bj);
        boundary_b[1] <= sample_imag(int'(bc), bj);
      end
      B_ENERGY: begin
        boundary_a[0] <= 19'(sample_real(int'(bc), bj));
        boundary_a[1] <= 19'(sample_imag(int'(bc), bj));
        boundary_b[0] <= g_real[bc][bj];
        boundary_b[1] <= g_imag[bc][bj];
      end
      B_PIVOT: begin
        boundary_a[0] <= {1'b0, inverse[bc][bj]};
        boundary_a[1] <= {1'b0, inverse[bc][bj]};
        boundary_b[0] <= sample_real(int'(bc), bj);
        boundary_b[1] <= sample_imag(int'(bc), bj);
        boundary_negate <= 2'b01;
      end
      default: begin
        boundary_a[0] <= {1'b0, inverse[bc][4]};
        boundary_a[1] <= {1'b0, inverse[bc][4]};
        boundary_b[0] <= e_real[bc];
        boundary_b[1] <= e_imag[bc];
        boundary_negate <= 2'b10;
      end
    endcase
    boundary_tag[0] <= boundary_operation;
    boundary_tag_context[0] <= bc;
  end

  for (genvar part = 0; part < 2; part++) begin : g_boundary
    urc_engine_multiplier #(.A_BITS(19), .B_BITS(18), .SIGNED(1'b1)) u_multiplier (
      .clk     (clk),
      .a       (boundary_a[part]),
      .b       (boundary_b[part]),
      .product (boundary_product[part])
    );
  end

  always_ff @(posedge clk) begin
    boundary_tag_negate[0] <= boundary_negate;
    boundary_tag_negate[1] <= boundary_tag_negate[0];
    for (int stage = 1; stage < 4; stage++) begin
      boundary_tag[stage] <= boundary_tag[stage-1];
      boundary_tag_context[stage] <= boundary_tag_context[stage-1];
    end
    if (boundary_tag[2].kind == B_ENERGY) begin
      boundary_combined[0] <= 38'(boundary_product[0]) + 38'(boundary_product[1]);
    end else begin
      boundary_combined[0] <= boundary_tag_negate[1][0] ? -38'(boundary_product[0]) : 38'(boundary_product[0]);
    end
    boundary_combined[1] <= boundary_tag_negate[1][1] ? -38'(boundary_product[1]) : 38'(boundary_product[1]);
  end

  operation_t              boundary_result_operation;
  logic [CONTEXT_BITS-1:0] boundary_result_context;
  logic signed [37:0]      boundary_rounded [2];
  logic signed [38:0]      boundary_energy;
  logic [35:0]             boundary_beta;
  logic signed [17:0]      boundary_result_real;
  logic signed [17:0]      boundary_result_imag;
  logic                    boundary_saturated;

  assign boundary_result_operation = boundary_tag[3];
  assign boundary_result_context = boundary_tag_context[3];

  always_comb begin
    case (boundary_result_operation.kind)
      B_SCALED: begin
        boundary_rounded[0] = ((boundary_combined[0] >>> 17) + 38'sd1) >>> 1;
        boundary_rounded[1] = ((boundary_combined[1] >>> 17) + 38'sd1) >>> 1;
      end
      B_ENERGY: begin
        boundary_rounded[0] = ((boundary_combined[0] >>> 2) + 38'sd1) >>> 1;
        boundary_rounded[1] = '0;
      end
      default: begin
        boundary_rounded[0] = ((boundary_combined[0] >>> 16) + 38'sd1) >>> 1;
        boundary_rounded[1] = ((boundary_combined[1] >>> 16) + 38'sd1) >>> 1;
      end
    endcase
    boundary_energy = 39'(beta[boundary_result_context][boundary_result_operation.index[1:0]]) + 39'(boundary_rounded[0]);
    boundary_result_real = saturate_signed(39'(boundary_rounded[0]));
    boundary_result_imag = saturate_signed(39'(boundary_rounded[1]));
    if (boundary_energy < 0) begin
      boundary_beta = '0;
    end else if (boundary_energy > 39'sh0F_FFFF_FFFF) begin
      boundary_beta = '1;
    end else begin
      boundary_beta = boundary_energy[35:0];
    end
    if (boundary_result_operation.kind == B_ENERGY) begin
      boundary_saturated = 39'(boundary_beta) != boundary_energy;
    end else begin
      boundary_saturated = 38'(boundary_result_real) != boundary_rounded[0] || 38'(boundary_result_imag) != boundary_rounded[1];
    end
  end

  // ---- reciprocal
  logic [35:0]             reciprocal_value;
  logic [2:0]              reciprocal_tag [8];
  logic [CONTEXT_BITS-1:0] reciprocal_tag_context [8];
  logic                    reciprocal_tag_valid [8];
  logic [17:0]             reciprocal_result;
  logic [4:0]              reciprocal_zeros;
  logic                    reciprocal_clamped;

  always_ff @(posedge clk) begin
    if (reciprocal_operation[2:0] == 3'd0) begin
      reciprocal_value <= 36'(forget[reciprocal_context]) << 9;
    end else begin
      reciprocal_value <= beta[reciprocal_context][reciprocal_operation[2:0]];
    end
    reciprocal_tag[0] <= reciprocal_operation[2:0];
    reciprocal_tag_context[0] <= reciprocal_context;
    reciprocal_tag_valid[0] <= reciprocal_operation[3];
    for (int stage = 1; stage < 8; stage++) begin
      reciprocal_tag[stage] <= reciprocal_tag[stage-1];
      reciprocal_tag_context[stage] <= reciprocal_tag_context[stage-1];
      reciprocal_tag_valid[stage] <= reciprocal_tag_valid[stage-1];
    end
  end

  urc_reciprocal u_reciprocal (
    .clk     (clk),
    .value   (reciprocal_value),
    .result  (reciprocal_result),
    .zeros   (reciprocal_zeros),
    .clamped (reciprocal_clamped)
  );

  // ---- scale terms: beta ratio, forgetting factor, new scale
  logic [17:0]             scale_a;
  logic [17:0]             scale_b;
  logic                    scale_short;
  logic [3:0]              scale_tag [3];
  logic [CONTEXT_BITS-1:0] scale_tag_context [3];
  logic [2:0]              scale_tag_short;
  logic [35:0]             scale_product;
  logic [35:0]             scale_rounded;
  logic [17:0]             scale_result;
  logic [CONTEXT_BITS-1:0] sc;
  logic [1:0]              sj;
  logic [35:0]             scale_aligned;

  assign sc = scale_context;
  assign sj = scale_operation[1:0];
  assign scale_aligned = beta[sc][sj] << zeros[sc][sj + 3'd1];

  always_ff @(posedge clk) begin
    scale_short <= 1'b0;
    case (scale_operation[3:2])
      S_RATIO: begin
        scale_a <= scale_aligned[35:18];
        scale_b <= inverse[sc][sj + 3'd1];
      end
      S_FORGET: begin
        scale_a <= ratio[sc][sj];
        scale_b <= inverse[sc][0];
        scale_short <= zeros[sc][0] == 5'd10;
      end
      default: begin
        scale_a <= scale[sc][sj];
        scale_b <= ratio[sc][sj];
      end
    endcase
    scale_tag[0] <= scale_operation;
    scale_tag_context[0] <= sc;
    for (int stage = 1; stage < 3; stage++) begin
      scale_tag[stage] <= scale_tag[stage-1];
      scale_tag_context[stage] <= scale_tag_context[stage-1];
    end
    scale_tag_short <= {scale_tag_short[1:0], scale_short};
  end

  urc_engine_multiplier #(.A_BITS(18), .B_BITS(18), .SIGNED(1'b0)) u_scale (
    .clk     (clk),
    .a       (scale_a),
    .b       (scale_b),
    .product (scale_product)
  );

  // a forgetting factor below 1.0 normalizes one place lower, so its shift is 16
  assign scale_rounded = scale_tag_short[1] ? ((scale_product >> 15) + 36'd1) >> 1 : ((scale_product >> 16) + 36'd1) >> 1;
  assign scale_result = scale_rounded > 36'h3FFFF ? 18'h3FFFF : scale_rounded[17:0];

  // ---- renormalization of the scale terms
  logic [17:0]       merged;
  logic [4:0]        merged_zeros;
  logic signed [8:0] raised;
  logic signed [8:0] lowered;
  logic [1:0]        renormalize_mode;
  logic [4:0]        renormalize_shift;
  logic signed [7:0] renormalize_exponent;
  logic              renormalize_flag;
  logic [CONTEXT_BITS-1:0] rc;

  localparam logic [1:0] MODE_LEFT = 2'd0;
  localparam logic [1:0] MODE_RIGHT = 2'd1;
  localparam logic [1:0] MODE_CEILING = 2'd2;

  assign rc = fixed_context[AT_RENORMALIZE];

  always_comb begin
    merged = scale[rc][0] | scale[rc][1] | scale[rc][2] | scale[rc][3];
    merged_zeros = 5'd0;
    for (int position = 0; position < 17; position++) begin
      if (merged[position]) begin
        merged_zeros = 5'(16 - position);
      end
    end
    raised = 9'(exponent[rc]) + 9'sd1;
    lowered = 9'(exponent[rc]) - 9'(merged_zeros);
  end

  always_ff @(posedge clk) begin
    renormalize_flag <= 1'b0;
    if (merged[17]) begin
      if (raised > 9'(ceiling[rc])) begin
        renormalize_mode <= MODE_CEILING;
        renormalize_exponent <= exponent[rc];
        renormalize_flag <= 1'b1;
      end else begin
        renormalize_mode <= MODE_RIGHT;
        renormalize_exponent <= raised[7:0];
      end
      renormalize_shift <= 5'd0;
    end else begin
      renormalize_mode <= MODE_LEFT;
      if (lowered < -9'sd128) begin
        renormalize_shift <= 5'(9'(exponent[rc]) + 9'sd128);
        renormalize_exponent <= -8'sd128;
        renormalize_flag <= 1'b1;
      end else begin
        renormalize_shift <= merged_zeros;
        renormalize_exponent <= lowered[7:0];
      end
    end
  end

  logic [17:0] final_scale [4];
  logic        floor_hit;
  logic [CONTEXT_BITS-1:0] wc;

  assign wc = fixed_context[AT_WRITE];

  always_comb begin
    floor_hit = 1'b0;
    for (int j = 0; j < 4; j++) begin
      case (renormalize_mode)
        MODE_RIGHT: final_scale[j] = scale[wc][j] >> 1;
        MODE_CEILING: final_scale[j] = scale[wc][j] > 18'h1FFFF ? 18'h1FFFF : scale[wc][j];
        default: final_scale[j] = scale[wc][j] << renormalize_shift;
      endcase
      if (final_scale[j] == '0) begin
        final_scale[j] = 18'd1;
        floor_hit = 1'b1;
      end
    end
  end

  // ---- context registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      next_context <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (active[c]) begin
          offset[c] <= offset[c] + 6'd1;
          if (offset[c] == 6'(WRITE_AT)) begin
            active[c] <= 1'b0;
          end
        end
      end
      if (upd_valid) begin
        active[next_context] <= 1'b1;
        offset[next_context] <= 6'd1;
        next_context <= next_context == CONTEXT_BITS'(CONTEXTS - 1) ? '0 : next_context + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // capture the issue
    if (upd_valid) begin
      for (int a = 0; a < 4; a++) begin
        x_real[next_context][a] <= upd_x[32*a +: 16];
        x_imag[next_context][a] <= upd_x[32*a + 16 +: 16];
      end
      ref_real[next_context] <= upd_ref[15:0];
      ref_imag[next_context] <= upd_ref[31:16];
      block[next_context] <= upd_block;
      dd[next_context] <= upd_dd;
      error[next_context] <= upd_error;
      init[next_context] <= upd_init;
      slot[next_context] <= upd_slot_id;
      forget[next_context] <= forget_clamped;
      flag[next_context] <= 1'b0;
    end

    // sample normalization
    if (fixed_hit[AT_SHIFT]) begin
      shift[fixed_context[AT_SHIFT]] <= sample_shift;
    end
    if (fixed_hit[AT_NORMALIZE]) begin
      for (int a = 0; a < 4; a++) begin
        x_real[fixed_context[AT_NORMALIZE]][a] <= x_real[fixed_context[AT_NORMALIZE]][a] <<< shift[fixed_context[AT_NORMALIZE]];
        x_imag[fixed_context[AT_NORMALIZE]][a] <= x_imag[fixed_context[AT_NORMALIZE]][a] <<< shift[fixed_context[AT_NORMALIZE]];
      end
    end

    // factor word, or the prior at initialization
    if (fixed_hit[AT_TRANSFER]) begin
      if (init[fixed_context[AT_TRANSFER]]) begin
        for (int j = 0; j < 4; j++) begin
          scale[fixed_context[AT_TRANSFER]][j] <= 18'h10000;
          weight_real[fixed_context[AT_TRANSFER]][j] <= '0;
          weight_imag[fixed_context[AT_TRANSFER]][j] <= '0;
        end
        for (int m = 0; m < 6; m++) begin
          factor_real[fixed_context[AT_TRANSFER]][m] <= '0;
          factor_imag[fixed_context[AT_TRANSFER]][m] <= '0;
        end
        exponent[fixed_context[AT_TRANSFER]] <= 8'sd7 + 8'(2 * shift[fixed_context[AT_TRANSFER]]);
        ceiling[fixed_context[AT_TRANSFER]] <= 8'sd7 + 8'(2 * shift[fixed_context[AT_TRANSFER]]);
      end else begin
        for (int j = 0; j < 4; j++) begin
          scale[fixed_context[AT_TRANSFER]][j] <= fs_rd_data[18*j +: 18];
          weight_real[fixed_context[AT_TRANSFER]][j] <= fs_rd_data[288 + 36*j +: 18];
          weight_imag[fixed_context[AT_TRANSFER]][j] <= fs_rd_data[306 + 36*j +: 18];
        end
        for (int m = 0; m < 6; m++) begin
          factor_real[fixed_context[AT_TRANSFER]][m] <= fs_rd_data[72 + 36*m +: 18];
          factor_imag[fixed_context[AT_TRANSFER]][m] <= fs_rd_data[90 + 36*m +: 18];
        end
        slot[fixed_context[AT_TRANSFER]] <= fs_rd_data[444:432];
        exponent[fixed_context[AT_TRANSFER]] <= fs_rd_data[452:445];
        ceiling[fixed_context[AT_TRANSFER]] <= fs_rd_data[460:453];
      end
    end

    if (fixed_hit[AT_FORGET]) begin
      beta[fixed_context[AT_FORGET]][0] <= forget_term;
      if (forget_saturated) begin
        flag[fixed_context[AT_FORGET]] <= 1'b1;
      end
    end

    // complex multiplier results
    for (int m = 0; m < ROTATION_MULTIPLIERS; m++) begin
      if (multiplier_tag[m][4].kind != M_NONE) begin
        case (multiplier_tag[m][4].kind)
          M_ERROR: begin
            e_real[multiplier_tag_context[m][4]] <= multiplier_result_real[m];
            e_imag[multiplier_tag_context[m][4]] <= multiplier_result_imag[m];
          end
          M_SAMPLE: begin
            f_real[multiplier_tag_context[m][4]][PAIR_J[multiplier_tag[m][4].index]] <= multiplier_result_real[m];
            f_imag[multiplier_tag_context[m][4]][PAIR_J[multiplier_tag[m][4].index]] <= multiplier_result_imag[m];
          end
          M_GAIN: begin
            k_real[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_real[m];
            k_imag[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_imag[m];
          end
          M_FACTOR: begin
            factor_real[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_real[m];
            factor_imag[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_imag[m];
          end
          default: begin
            weight_real[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_real[m];
            weight_imag[multiplier_tag_context[m][4]][multiplier_tag[m][4].index] <= multiplier_result_imag[m];
          end
        endcase
        if (multiplier_saturated[m]) begin
          flag[multiplier_tag_context[m][4]] <= 1'b1;
        end
      end
    end

    // boundary results
    case (boundary_result_operation.kind)
      B_SCALED: begin
        g_real[boundary_result_context][boundary_result_operation.index[1:0]] <= boundary_result_real;
        g_imag[boundary_result_context][boundary_result_operation.index[1:0]] <= boundary_result_imag;
      end
      B_ENERGY: begin
        beta[boundary_result_context][boundary_result_operation.index + 3'd1] <= boundary_beta;
      end
      B_PIVOT: begin
        p_real[boundary_result_context][boundary_result_operation.index[1:0]] <= boundary_result_real;
        p_imag[boundary_result_context][boundary_result_operation.index[1:0]] <= boundary_result_imag;
      end
      B_STEP: begin
        step_real[boundary_result_context] <= boundary_result_real;
        step_imag[boundary_result_context] <= boundary_result_imag;
      end
      default: begin
      end
    endcase
    if (boundary_result_operation.kind != B_NONE && boundary_saturated) begin
      flag[boundary_result_context] <= 1'b1;
    end

    // reciprocal results
    if (reciprocal_tag_valid[7]) begin
      inverse[reciprocal_tag_context[7]][reciprocal_tag[7]] <= reciprocal_result;
      zeros[reciprocal_tag_context[7]][reciprocal_tag[7]] <= reciprocal_zeros;
      if (reciprocal_clamped) begin
        flag[reciprocal_tag_context[7]] <= 1'b1;
      end
    end

    // scale results
    case (scale_tag[2][3:2])
      S_RATIO, S_FORGET: begin
        ratio[scale_tag_context[2]][scale_tag[2][1:0]] <= scale_result;
      end
      S_SCALE: begin
        scale[scale_tag_context[2]][scale_tag[2][1:0]] <= scale_result;
      end
      default: begin
      end
    endcase
    if (scale_tag[2][3:2] != S_NONE && scale_rounded > 36'h3FFFF) begin
      flag[scale_tag_context[2]] <= 1'b1;
    end
  end

  // ---- factor read and write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_rd_valid <= 1'b0;
      wb_valid <= 1'b0;
      clamp_pulse <= 1'b0;
    end else begin
      fs_rd_valid <= upd_valid;
      wb_valid <= fixed_hit[AT_WRITE];
      clamp_pulse <= fixed_hit[AT_WRITE] & (flag[wc] | renormalize_flag | floor_hit);
    end
  end

  always_ff @(posedge clk) begin
    fs_rd_addr <= upd_block;
    wb_block <= block[wc];
    wb_dd <= dd[wc];
    wb_error <= error[wc];
    for (int j = 0; j < 4; j++) begin
      wb_data[18*j +: 18] <= final_scale[j];
      wb_data[288 + 36*j +: 18] <= weight_real[wc][j];
      wb_data[306 + 36*j +: 18] <= weight_imag[wc][j];
    end
    for (int m = 0; m < 6; m++) begin
      wb_data[72 + 36*m +: 18] <= factor_real[wc][m];
      wb_data[90 + 36*m +: 18] <= factor_imag[wc][m];
    end
    wb_data[444:432] <= slot[wc];
    wb_data[452:445] <= renormalize_exponent;
    wb_data[460:453] <= ceiling[wc];
    wb_data[511:461] <= '0;
  end

  // issues come on the 20 or 40 cycle grid, so no two updates share a unit
  always_ff @(posedge clk) begin
    if (rst_n && upd_valid) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (!active[c] || offset[c] % 6'(UPDATE_INTERVAL) == 6'd0);
      end
      assert (!active[next_context]);
    end
  end

endmodule
