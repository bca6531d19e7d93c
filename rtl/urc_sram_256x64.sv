module urc_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] macro_rdata;

  // registers at the macro's pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= req;
      we_q <= req & write;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
