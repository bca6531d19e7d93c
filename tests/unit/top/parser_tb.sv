`timescale 1ns/1ps
module parser_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         uplane_tvalid;
  logic         uplane_tready;
  logic [127:0] uplane_tdata;
  logic [15:0]  uplane_tkeep;
  logic         uplane_tlast;
  logic [7:0]   cell_enable;
  logic [3:0]   antenna_position;
  logic [3:0]   cell_position;
  logic [7:0]   sec_valid;
  logic [7:0]   sec_ready;
  logic [63:0]  sec_data;
  logic         sec_last;
  logic         malformed_event;
  logic         other_type_event;
  logic         disabled_event;
  logic         order_event;

  urc_uplane_parser dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .uplane_tvalid    (uplane_tvalid),
    .uplane_tready    (uplane_tready),
    .uplane_tdata     (uplane_tdata),
    .uplane_tkeep     (uplane_tkeep),
    .uplane_tlast     (uplane_tlast),
    .cell_enable      (cell_enable),
    .antenna_position (antenna_position),
    .cell_position    (cell_position),
    .sec_valid        (sec_valid),
    .sec_ready        (sec_ready),
    .sec_data         (sec_data),
    .sec_last         (sec_last),
    .malformed_event  (malformed_event),
    .other_type_event (other_type_event),
    .disabled_event   (disabled_event),
    .order_event      (order_event)
  );

  always #0.5 clk = !clk;

  // stimulus and expected beats
  logic [144:0] beats [$];
  logic [64:0]  expected [8][$];
  int           counts [4];
  int           seen [4];
  int           ready_percent;
  int           gap_percent;
  int           errors = 0;
  int           sent = 0;
  int           received = 0;
  int           total_expected = 0;
  int           cycle = 0;
  int           last_activity = 0;
  int           first_beat = -1;
  int           last_beat = 0;
  int           switch_cycle = -1;
  logic [7:0]   switch_enable;
  logic [7:0]   open_cells = '0;
  int           sections = 0;

  task automatic load(string name);
    int           handle;
    logic [144:0] beat;
    logic [67:0]  entry;
    handle = $fopen({name, ".axis.hex"}, "r");
    while ($fscanf(handle, "%h", beat) == 1) begin
      beats.push_back(beat);
    end
    $fclose(handle);
    handle = $fopen({name, ".expect.hex"}, "r");
    while ($fscanf(handle, "%h", entry) == 1) begin
      expected[entry[67:65]].push_back(entry[64:0]);
      total_expected++;
    end
    $fclose(handle);
  endtask

  initial begin
    string name;
    int    value;
    if (!$value$plusargs("vectors=%s", name)) name = "build/top/parser/run";
    if (!$value$plusargs("enable=%h", value)) value = 'hFF;
    cell_enable = value[7:0];
    if (!$value$plusargs("cellpos=%d", value)) value = 4;
    cell_position = value[3:0];
    if (!$value$plusargs("antpos=%d", value)) value = 0;
    antenna_position = value[3:0];
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    void'($urandom(value));
    if (!$value$plusargs("malformed=%d", counts[0])) counts[0] = 0;
    if (!$value$plusargs("other=%d", counts[1])) counts[1] = 0;
    if (!$value$plusargs("disabled=%d", counts[2])) counts[2] = 0;
    if (!$value$plusargs("order=%d", counts[3])) counts[3] = 0;
    if ($value$plusargs("switch=%d", switch_cycle)) begin
      if (!$value$plusargs("switch_enable=%h", value)) value = 0;
      switch_enable = value[7:0];
    end
    load(name);
    $display("- %0d U-plane beats, %0d expected section beats", beats.size(), total_expected);
  end

  // U-plane source, offering a beat in the first cycle after reset
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) begin
      rst_n <= 1'b1;
    end
    if (!rst_n && uplane_tready) begin
      $display("FAIL: tready high in reset");
      errors <= errors + 1;
    end
    if (uplane_tvalid && uplane_tready && rst_n) begin
      if (first_beat < 0) begin
        first_beat <= cycle;
      end
      sent <= sent + 1;
      last_activity <= cycle;
    end
  end

  always_comb begin
    uplane_tdata = beats.size() > sent ? beats[sent][127:0] : '0;
    uplane_tkeep = beats.size() > sent ? beats[sent][143:128] : '0;
    uplane_tlast = beats.size() > sent ? beats[sent][144] : 1'b0;
  end

  logic offer;
  always_ff @(negedge clk) begin
    if (cycle < 8) begin
      offer <= 1'b0;
    end else if (!(uplane_tvalid && !uplane_tready)) begin
      offer <= ($urandom_range(99) >= gap_percent);
    end
  end
  assign uplane_tvalid = (cycle >= 8) && offer && (beats.size() > sent);

  // a CELL_ENABLE write at a given cycle, which withholds sections from some point on
  always @(negedge clk) begin
    if (cycle == switch_cycle) begin
      cell_enable <= switch_enable;
    end
  end

  // partition sinks
  always_ff @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sec_ready[k] <= ($urandom_range(99) < ready_percent);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if ($countones(sec_valid) > 1) begin
        $display("FAIL: several partitions offered at once (%b)", sec_valid);
        errors <= errors + 1;
      end
      for (int k = 0; k < 8; k++) begin
        if (sec_valid[k] && sec_ready[k]) begin
          last_activity <= cycle;
          last_beat <= cycle;
          received <= received + 1;
          open_cells[k] <= !sec_last;
          if (!open_cells[k]) begin
            sections <= sections + 1;
          end
          if (expected[k].size() == 0) begin
            $display("FAIL: cell %0d got an unexpected beat %h last %b", k, sec_data, sec_last);
            errors <= errors + 1;
          end else begin
            if (expected[k][0] != {sec_last, sec_data}) begin
              $display("FAIL: cell %0d beat %h last %b, expected %h last %b", k, sec_data, sec_last,
                       expected[k][0][63:0], expected[k][0][64]);
              errors <= errors + 1;
            end
            void'(expected[k].pop_front());
          end
        end
      end
      seen[0] <= seen[0] + int'(malformed_event);
      seen[1] <= seen[1] + int'(other_type_event);
      seen[2] <= seen[2] + int'(disabled_event);
      seen[3] <= seen[3] + int'(order_event);
    end
  end

  // end of run
  always_ff @(posedge clk) begin
    if (rst_n && sent == beats.size() && cycle > last_activity + 40) begin
      if (switch_cycle >= 0 && open_cells != 8'd0) begin
        $display("FAIL: sections left open after the CELL_ENABLE write (%b)", open_cells);
      end else if (switch_cycle < 0 && received != total_expected) begin
        $display("FAIL: %0d of %0d section beats received", received, total_expected);
      end else if (switch_cycle < 0 && seen != counts) begin
        $display("FAIL: counts malformed %0d other %0d disabled %0d order %0d, expected %0d %0d %0d %0d",
                 seen[0], seen[1], seen[2], seen[3], counts[0], counts[1], counts[2], counts[3]);
      end else if (errors == 0) begin
        $display("parser: %0d beats in, %0d section beats out in %0d cycles", sent, received,
                 last_beat - first_beat + 1);
        $display("parser: %0d sections, counts malformed %0d other %0d disabled %0d order %0d", sections,
                 seen[0], seen[1], seen[2], seen[3]);
        $display("PASS");
      end
      $finish;
    end
    if (errors > 10 || cycle > 2000000) begin
      $display("FAIL: stopped at cycle %0d with %0d errors", cycle, errors);
      $finish;
    end
  end

endmodule
