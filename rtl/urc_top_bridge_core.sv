module urc_top_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] rdata,
  output logic        alive,

  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  output logic [7:0]  cmd_valid,
  input  logic [7:0]  cmd_ready,
  output logic [7:0]  cmd_data,
  input  logic [7:0]  resp_valid,
  input  logic [63:0] resp_data
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_GLOBAL,
    CORE_COMMAND,
    CORE_WRITE,
    CORE_READ,
    CORE_DONE
  } core_state_t;

  core_state_t state;
  logic        request_core;
  logic        armed;
  logic [1:0]  settle;
  logic [3:0]  page;
  logic [2:0]  target;
  logic [1:0]  byte_index;
  logic        begin_access;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        queue_valid;
  logic [2:0]  queue_target;
  logic [7:0]  queue_data;
  logic [7:0]  command_room;
  logic [1:0]  command_recent;
  logic        command_launch;
  logic        returned_valid;
  logic [7:0]  returned_data;
  logic [7:0]  merged_data;

  // the held word is stable from the request until the acknowledge
  urc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  // alive rises four cycles after reset so that the fabric side sees even a short core
  // reset, and a request already high at reset is ignored until it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      alive <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      alive <= (settle == 2'd3);
      if (!request_core) begin
        armed <= 1'b1;
      end
    end
  end

  assign begin_access = (state == CORE_IDLE) && alive && armed && request_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      acknowledge <= 1'b0;
      byte_index <= 2'd0;
    end else begin
      case (state)
        CORE_IDLE: begin
          byte_index <= 2'd0;
          if (begin_access) begin
            state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (page == 4'd0) begin
            state <= CORE_GLOBAL;
          end else begin
            state <= CORE_COMMAND;
          end
        end
        CORE_GLOBAL: begin
          acknowledge <= 1'b1;
          state <= CORE_DONE;
        end
        CORE_COMMAND: begin
          if (byte_ready) begin
            if (access_write) begin
              state <= CORE_WRITE;
            end else begin
              state <= CORE_READ;
            end
          end
        end
        CORE_WRITE: begin
          if (byte_ready) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              acknowledge <= 1'b1;
              state <= CORE_DONE;
            end
          end
        end
        CORE_READ: begin
          if (returned_valid) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3) begin
              acknowledge <= 1'b1;
              state <= CORE_DONE;
            end
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // captured request
  always_ff @(posedge clk) begin
    if (begin_access) begin
      page <= hold_address[9:6];
      access_word <= hold_address[5:0];
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
    if (state == CORE_DECODE) begin
      target <= page[2:0] - 3'd1;
    end
    if (state == CORE_GLOBAL) begin
      rdata <= access_rdata;
    end
    // bytes come least significant first and exactly four are taken, so each one shifts in from the top
    if (state == CORE_READ && returned_valid) begin
      rdata <= {returned_data, rdata[31:8]};
    end
  end

  assign access_valid = (state == CORE_GLOBAL);

  // configuration bytes, command first, through a queue in the hub
  assign byte_valid = (state == CORE_COMMAND) || (state == CORE_WRITE);
  assign byte_data = (state == CORE_COMMAND) ? {!access_write, access_write, access_word} : access_wdata[8*byte_index +: 8];

  urc_top_skid #(
    .WIDTH (11)
  ) u_command (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (byte_valid),
    .in_ready  (byte_ready),
    .in_data   ({target, byte_data}),
    .out_valid (queue_valid),
    .out_ready (command_launch),
    .out_data  ({queue_target, queue_data})
  );

  // the feeds' ready crosses the die, so it is registered here and cmd_valid is a flop. A
  // byte goes out only after two cycles without one, which keeps the registered ready true
  // when the byte arrives, since a feed's ready only falls after it takes a byte.
  assign command_launch = queue_valid && (command_recent == 2'b00) && command_room[queue_target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_room <= '0;
      command_recent <= 2'b00;
      cmd_valid <= '0;
    end else begin
      command_room <= cmd_ready;
      command_recent <= {command_recent[0], command_launch};
      for (int k = 0; k < 8; k++) begin
        cmd_valid[k] <= command_launch && (queue_target == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_launch) begin
      cmd_data <= queue_data;
    end
  end

  // only the addressed partition returns bytes, so the returns are merged without the
  // page and registered in the hub before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= (resp_valid != 8'd0);
    end
  end

  always_comb begin
    merged_data = '0;
    for (int k = 0; k < 8; k++) begin
      merged_data = merged_data | (resp_valid[k] ? resp_data[8*k +: 8] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    returned_data <= merged_data;
  end

endmodule
