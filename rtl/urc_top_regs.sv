module urc_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        malformed_event,
  input  logic        other_type_event,
  input  logic        disabled_event,
  input  logic        order_event,
  output logic [7:0]  cell_enable,
  output logic [3:0]  antenna_position,
  output logic [3:0]  cell_position
);

  localparam logic [31:0] IDENTITY = 32'h5552_4301;

  localparam logic [5:0] WORD_IDENTITY = 6'h00;
  localparam logic [5:0] WORD_CELL_ENABLE = 6'h01;
  localparam logic [5:0] WORD_EAXC_MAP = 6'h02;
  localparam logic [5:0] WORD_MALFORMED = 6'h08;
  localparam logic [5:0] WORD_OTHER_TYPE = 6'h09;
  localparam logic [5:0] WORD_DISABLED = 6'h0A;
  localparam logic [5:0] WORD_ORDER_BREAK = 6'h0B;

  logic [15:0] malformed_count;
  logic [15:0] other_type_count;
  logic [15:0] disabled_count;
  logic [15:0] order_count;
  logic        write_strobe;

  assign write_strobe = access_valid && access_write;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_enable <= '0;
      antenna_position <= 4'd0;
      cell_position <= 4'd4;
    end else if (write_strobe) begin
      if (access_word == WORD_CELL_ENABLE) begin
        cell_enable <= access_wdata[7:0];
      end
      if (access_word == WORD_EAXC_MAP) begin
        antenna_position <= access_wdata[3:0];
        cell_position <= access_wdata[11:8];
      end
    end
  end

  // a clearing write still counts the event of its own cycle
  urc_top_counter u_malformed (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write_strobe && access_word == WORD_MALFORMED),
    .event_pulse (malformed_event),
    .count  (malformed_count)
  );

  urc_top_counter u_other_type (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write_strobe && access_word == WORD_OTHER_TYPE),
    .event_pulse (other_type_event),
    .count  (other_type_count)
  );

  urc_top_counter u_disabled (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write_strobe && access_word == WORD_DISABLED),
    .event_pulse (disabled_event),
    .count  (disabled_count)
  );

  urc_top_counter u_order (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write_strobe && access_word == WORD_ORDER_BREAK),
    .event_pulse (order_event),
    .count  (order_count)
  );

  // read
  always_comb begin
    case (access_word)
      WORD_IDENTITY:    access_rdata = IDENTITY;
      WORD_CELL_ENABLE: access_rdata = {24'd0, cell_enable};
      WORD_EAXC_MAP:    access_rdata = {20'd0, cell_position, 4'd0, antenna_position};
      WORD_MALFORMED:   access_rdata = {16'd0, malformed_count};
      WORD_OTHER_TYPE:  access_rdata = {16'd0, other_type_count};
      WORD_DISABLED:    access_rdata = {16'd0, disabled_count};
      WORD_ORDER_BREAK: access_rdata = {16'd0, order_count};
      default:          access_rdata = 32'd0;
    endcase
  end

endmodule
