module urc_ahb_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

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

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_WAIT,
    FAB_REQUEST,
    FAB_ERROR
  } fab_state_t;

  fab_state_t  state;
  logic        take;
  logic        refuse;
  logic        start;
  logic [11:2] address;
  logic        write;
  logic        request;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        acknowledge_fab;
  logic        alive;
  logic        alive_fab;
  logic [31:0] core_rdata;

  // address phase
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign refuse = (ahb_hsize != 3'd2) || (ahb_haddr[11:8] > 4'd8) || !alive_fab;

  // the data phase waits until the previous handshake has closed
  assign start = rst_fab_n && (state == FAB_WAIT) && alive_fab && !request && !acknowledge_fab;

  // HREADYOUT stays low in reset, so an address phase waits for the first cycle after
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      state <= FAB_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        FAB_IDLE: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          if (take) begin
            ahb_hreadyout <= 1'b0;
            if (refuse) begin
              ahb_hresp <= 1'b1;
              state <= FAB_ERROR;
            end else begin
              state <= FAB_WAIT;
            end
          end
        end
        FAB_WAIT: begin
          if (!alive_fab) begin
            ahb_hresp <= 1'b1;
            state <= FAB_ERROR;
          end else if (start) begin
            state <= FAB_REQUEST;
          end
        end
        FAB_REQUEST: begin
          if (!alive_fab) begin
            ahb_hresp <= 1'b1;
            state <= FAB_ERROR;
          end else if (acknowledge_fab) begin
            ahb_hreadyout <= 1'b1;
            state <= FAB_IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= FAB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_fab) begin
    if (take) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
    end
    if (state == FAB_REQUEST && alive_fab && acknowledge_fab && !write) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // the request and its held word carry no fabric reset, so a request open at a fabric
  // reset is still finished by the core side, and a core reset withdraws it
  always_ff @(posedge clk_fab) begin
    if (start) begin
      request <= 1'b1;
    end else if (acknowledge_fab || !alive_fab) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (start) begin
      hold_address <= address;
      hold_write <= write;
      hold_wdata <= ahb_hwdata;
    end
  end

  // crossings
  urc_sync u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_fab)
  );

  // alive is gated with the core reset here because alive clears only on a clk_core edge, and the reset
  // may arrive with clk_core stopped. Both inputs are clk_core flops that never change in opposite
  // directions together, which keeps the gate free of glitches.
  urc_sync u_alive_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (alive && rst_core_n),
    .q     (alive_fab)
  );

  urc_top_bridge_core u_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .request      (request),
    .hold_address (hold_address),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .rdata        (core_rdata),
    .alive        (alive),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data)
  );

endmodule
