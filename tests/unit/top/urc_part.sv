// stand-in partition for the top's unit benches
module urc_part (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        ul_valid,
  output logic        ul_ready,
  input  logic [63:0] ul_data,
  input  logic        ul_last,
  output logic        re_valid,
  input  logic        re_ready,
  output logic [63:0] re_data,
  output logic [3:0]  re_symbol,
  output logic [11:0] re_sc,
  output logic        re_last,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata
);

  logic        stage1;
  logic        rst_n;
  logic [31:0] registers [64];
  logic [1:0]  opcode;
  logic [5:0]  word;
  logic [2:0]  bytes_in;
  logic [31:0] value;
  logic [2:0]  bytes_out;
  logic        busy;
  logic        stall;

  assign scan_out = scan_in;
  // one patterned block for each section of two or more PRBs that starts on an even PRB
  logic        header_next;
  logic [63:0] header;
  logic [15:0] pending [$];
  logic [3:0]  block_symbol;
  logic [7:0]  block_index;
  logic [3:0]  beat;
  logic        sending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      pending.delete();
    end else if (ul_valid && ul_ready) begin
      header_next <= ul_last;
      if (header_next) begin
        header <= ul_data;
      end
      if (ul_last && !header_next && header[28:20] >= 9'd2 && !header[11]) begin
        pending.push_back({4'd0, header[5:2], header[19:12]});
      end
    end
  end

  assign re_valid = sending;
  assign re_symbol = block_symbol;
  assign re_sc = 12'(24 * block_index + 2 * beat);
  assign re_data = {4'hB, re_sc + 12'd1, 4'h0, 12'(block_symbol), 4'hA, re_sc, 4'h0, 12'(block_symbol)};
  assign re_last = (beat == ((block_index == 8'd136) ? 4'd5 : 4'd11));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 4'd0;
    end else if (sending && re_ready) begin
      beat <= beat + 4'd1;
      if (re_last) begin
        sending <= 1'b0;
        beat <= 4'd0;
      end
    end else if (!sending && pending.size() > 0) begin
      sending <= 1'b1;
      block_symbol <= pending[0][11:8];
      block_index <= pending[0][7:0];
      void'(pending.pop_front());
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

  always_ff @(negedge clk_core) begin
    stall <= ($urandom_range(3) == 0);
  end

  assign ul_ready = rst_n;
  assign cfg_ready = rst_n && !busy && !stall;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int w = 0; w < 64; w++) begin
        registers[w] <= 32'd0;
      end
      bytes_in <= 3'd0;
      bytes_out <= 3'd0;
      busy <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= 1'b0;
      if (cfg_valid && cfg_ready) begin
        if (bytes_in == 3'd0) begin
          opcode <= cfg_data[7:6];
          word <= cfg_data[5:0];
          if (cfg_data[7:6] == 2'b01) begin
            bytes_in <= 3'd1;
          end else if (cfg_data[7:6] == 2'b10) begin
            busy <= 1'b1;
            value <= registers[cfg_data[5:0]];
            bytes_out <= 3'd4;
          end
        end else begin
          value[8*(bytes_in - 3'd1) +: 8] <= cfg_data;
          if (bytes_in == 3'd4) begin
            registers[word] <= {cfg_data, value[23:0]};
            bytes_in <= 3'd0;
          end else begin
            bytes_in <= bytes_in + 3'd1;
          end
        end
      end
      if (busy) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata <= value[8*(3'd4 - bytes_out) +: 8];
        bytes_out <= bytes_out - 3'd1;
        if (bytes_out == 3'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
