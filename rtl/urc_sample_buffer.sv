module urc_sample_buffer
  import urc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         prb_valid,
  output logic         prb_ready,
  input  logic [1:0]   prb_antenna,
  input  logic [3:0]   prb_symbol,
  input  logic [4:0]   prb_slot,
  input  logic [7:0]   prb_frame,
  input  logic [8:0]   prb_index,
  input  logic [2:0]   prb_word,
  input  logic [63:0]  prb_data,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [4:0]   blk_slot,
  output logic [7:0]   blk_index,
  output logic [3:0]   blk_symbol,
  output logic [4:0]   blk_frame_slot,
  output logic [7:0]   blk_frame,
  output logic         blk_retired,
  input  logic         free_valid,
  input  logic [4:0]   free_slot,
  input  logic         smp_rd_valid,
  input  logic [7:0]   smp_rd_addr,
  output logic [255:0] smp_rd_data,
  input  logic [19:0]  retire_timeout,
  output logic         dropped_pulse,
  output logic         retired_pulse
);

  localparam int SLOTS = WINDOW_SLOTS;
  localparam int KEY_BITS = 20;
  localparam logic [7:0] LAST_BLOCK = 8'(BLOCKS - 1);
  localparam logic [1:0] UNUSED = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] FREE = 2'd3;

  // slot bookkeeping
  logic [1:0]          slot_state [SLOTS];
  logic [KEY_BITS-1:0] slot_key [SLOTS];
  logic [7:0]          slot_present [SLOTS];
  logic [SLOTS-1:0]    slot_aged;

  // window slot and turn of the block, taken ahead of the skid to keep them off its select
  logic [7:0] block;
  logic [4:0] block_slot;
  logic [2:0] block_turn;

  assign block = prb_index[8:1];

  always_comb begin
    block_slot = block[4:0];
    block_turn = '0;
    for (int k = 1; k * SLOTS < BLOCKS; k++) begin
      if (block >= 8'(k * SLOTS)) begin
        block_slot = 5'(block - 8'(k * SLOTS));
        block_turn = 3'(k);
      end
    end
  end

  // input skid
  logic         accept;
  logic         spare_valid;
  logic [116:0] spare;
  logic [116:0] incoming;
  logic [116:0] source;
  logic         source_valid;
  logic         sweep_active;
  logic         look_valid;
  logic         look_go;
  logic         look_room;
  logic         look_load;
  logic         spare_valid_next;

  assign incoming = {prb_antenna, prb_symbol, prb_slot, prb_frame, prb_index[0], block == LAST_BLOCK,
                     block_slot, SLOTS'(1) << block_slot, block_turn, prb_word, prb_data};
  assign accept = prb_valid & prb_ready;
  assign source = spare_valid ? spare : incoming;
  assign source_valid = spare_valid | accept;
  assign look_room = (~look_valid | look_go) & ~sweep_active;
  assign look_load = look_room & source_valid;
  assign spare_valid_next = ~look_room & source_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      prb_ready <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      prb_ready <= ~spare_valid_next;
    end
  end

  logic spare_clk;

  urc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (accept & ~spare_valid),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  logic [1:0]  source_antenna;
  logic [3:0]  source_symbol;
  logic [4:0]  source_frame_slot;
  logic [7:0]  source_frame;
  logic        source_half;
  logic        source_last;
  logic [4:0]  source_slot;
  logic [SLOTS-1:0] source_select;
  logic [2:0]  source_turn;
  logic [2:0]  source_word;
  logic [63:0] source_data;

  assign {source_antenna, source_symbol, source_frame_slot, source_frame, source_half, source_last,
          source_slot, source_select, source_turn, source_word, source_data} = source;

  // lookup stage
  logic [4:0]          look_slot;
  logic [SLOTS-1:0]    look_select;
  logic [KEY_BITS-1:0] look_key;
  logic [7:0]          look_bit;
  logic                look_last;
  logic                look_half;
  logic [1:0]          look_antenna;
  logic [2:0]          look_word;
  logic [63:0]         look_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else if (~look_valid | look_go) begin
      look_valid <= look_load;
    end
  end

  logic look_clk;

  urc_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (look_load),
    .scan_en (scan_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_slot <= source_slot;
    look_select <= source_select;
    look_key <= {source_frame, source_frame_slot, source_symbol, source_turn};
    look_bit <= 8'd1 << {source_antenna, source_half};
    look_last <= source_last;
    look_half <= source_half;
    look_antenna <= source_antenna;
    look_word <= source_word;
    look_data <= source_data;
  end

  // Verdict on the looked-up slot, taken every cycle so that a waiting PRB sees frees and its own retire.
  // The lookup registers keep the last PRB loaded, which is the one waiting in the decide stage. The slot
  // comes one-hot so that each select bit drives only its own slot's 30 bits.
  logic [1:0]          occupant_state;
  logic [KEY_BITS-1:0] occupant_key;
  logic [7:0]          occupant_present;
  logic [KEY_BITS-1:0] key_difference;
  logic [7:0]          full_mask;
  logic [1:0]          verdict_state;
  logic                key_newer;
  logic                key_same;
  logic                verdict_aged;
  logic                verdict_newer;
  logic                verdict_same;
  logic                verdict_hit;
  logic                verdict_complete;

  always_comb begin
    occupant_state = '0;
    occupant_key = '0;
    occupant_present = '0;
    for (int s = 0; s < SLOTS; s++) begin
      occupant_state |= slot_state[s] & {2{look_select[s]}};
      occupant_key |= slot_key[s] & {KEY_BITS{look_select[s]}};
      occupant_present |= slot_present[s] & {8{look_select[s]}};
    end
  end
  assign key_difference = look_key - occupant_key;
  assign full_mask = look_last ? 8'b0101_0101 : 8'hFF;

  always_ff @(posedge clk) begin
    verdict_state <= occupant_state;
    key_newer <= (key_difference != '0) & ~key_difference[KEY_BITS-1];
    key_same <= (key_difference == '0);
    verdict_aged <= |(slot_aged & look_select);
    verdict_hit <= |(occupant_present & look_bit);
    verdict_complete <= ((occupant_present | look_bit) == full_mask);
  end

  // an aged slot takes every PRB as a newer block, applied after the register to keep it off the subtract
  assign verdict_newer = key_newer | verdict_aged;
  assign verdict_same = key_same & ~verdict_aged;

  // decide stage: word 0 decides for the whole PRB
  logic                decide_valid;
  logic [4:0]          decide_slot;
  logic [KEY_BITS-1:0] decide_key;
  logic [7:0]          decide_bit;
  logic [1:0]          decide_antenna;
  logic [2:0]          decide_word;
  logic [7:0]          decide_address;
  logic [63:0]         decide_data;
  logic                first;
  logic                write_new;
  logic                write_add;
  logic                retire;
  logic                hold_back;
  logic                keep;
  logic [1:0]          settle;
  logic                settled;
  logic                decide_go;
  logic                decide_room;
  logic                retire_fire;
  logic                current_write;
  logic                store_valid;
  logic                store_write;
  logic                store_done;
  logic                store_room;

  assign first = (decide_word == 3'd0);
  assign write_new = (verdict_state == UNUSED) | ((verdict_state == FREE) & verdict_newer);
  assign write_add = (verdict_state == FILLING) & verdict_same & ~verdict_hit;
  assign retire = (verdict_state == FILLING) & verdict_newer;
  assign hold_back = retire | ((verdict_state == READY) & verdict_newer);
  assign keep = write_new | write_add;
  assign settled = (settle == 2'd0);
  assign store_room = ~store_valid | store_done;
  assign decide_go = decide_valid & store_room & (~first | (settled & ~hold_back));
  assign decide_room = ~decide_valid | decide_go;
  assign look_go = look_valid & decide_room;

  // A retire waits for the store stage to empty, so that a block completed by the PRB ahead of it is
  // queued first. The verdict then needs two cycles to show the slot as ready.
  assign retire_fire = decide_valid & first & settled & retire & ~store_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      settle <= 2'd0;
    end else begin
      if (decide_room) begin
        decide_valid <= look_go;
      end
      if (retire_fire) begin
        settle <= 2'd2;
      end else if (!settled) begin
        settle <= settle - 2'd1;
      end
    end
  end

  logic decide_clk;

  urc_clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (look_go),
    .scan_en (scan_en),
    .gclk    (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_slot <= look_slot;
    decide_key <= look_key;
    decide_bit <= look_bit;
    decide_antenna <= look_antenna;
    decide_word <= look_word;
    decide_address <= 8'(look_slot * 8'd12) + (look_half ? 8'd6 : 8'd0) + 8'(look_word);
    decide_data <= look_data;
  end

  // bookkeeping updates one cycle after the decision, and the decision kept for words 1 to 5
  logic                update_valid;
  logic                update_new;
  logic                update_complete;
  logic [4:0]          update_slot;
  logic [KEY_BITS-1:0] update_key;
  logic [7:0]          update_bit;
  logic                retire_valid;
  logic [4:0]          retire_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      retire_valid <= 1'b0;
      dropped_pulse <= 1'b0;
    end else begin
      update_valid <= decide_go & first & keep;
      retire_valid <= retire_fire;
      dropped_pulse <= decide_go & first & ~keep;
    end
  end

  logic update_clk;

  urc_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (decide_go & first),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge update_clk) begin
    current_write <= keep;
    update_new <= write_new;
    update_complete <= write_add & verdict_complete;
    update_slot <= decide_slot;
    update_key <= decide_key;
    update_bit <= decide_bit;
  end

  always_ff @(posedge clk) begin
    if (retire_fire) begin
      retire_slot <= decide_slot;
    end
  end

  // store stage
  logic [1:0]  store_bank;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic [4:0]  store_slot;
  logic        store_push;

  assign store_done = store_valid & (~store_write | ~smp_rd_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (store_room) begin
      store_valid <= decide_go;
    end
  end

  logic store_clk;

  urc_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (decide_go),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_write <= first ? keep : current_write;
    store_push <= (decide_word == 3'd5) & update_complete;
    store_bank <= decide_antenna;
    store_address <= decide_address;
    store_data <= decide_data;
    store_slot <= decide_slot;
  end

  // retire timer and sweep
  logic        pipeline_empty;
  logic        idle;
  logic [19:0] idle_count;
  logic        idle_expired;
  logic [4:0]  sweep_pointer;
  logic        sweep_hit;

  assign pipeline_empty = ~spare_valid & ~look_valid & ~decide_valid & ~store_valid & ~update_valid & ~retire_valid;
  assign idle = ~prb_valid & pipeline_empty;
  assign sweep_hit = sweep_active & (slot_state[sweep_pointer] == FILLING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle_expired <= 1'b0;
      sweep_active <= 1'b0;
      sweep_pointer <= '0;
    end else begin
      idle_count <= idle ? idle_count + 20'd1 : '0;
      idle_expired <= idle & (&idle_count);
      if (sweep_active) begin
        sweep_pointer <= sweep_pointer + 5'd1;
        sweep_active <= (sweep_pointer != 5'(SLOTS - 1));
      end else if (idle && retire_timeout != '0 && idle_count == retire_timeout) begin
        sweep_pointer <= '0;
        sweep_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_pulse <= 1'b0;
    end else begin
      retired_pulse <= retire_fire | sweep_hit;
    end
  end

  // Age a slot once the frame of the latest block taken is 64 to 191 frames from its own frame. One slot is
  // checked a cycle, so a slot is aged long before the key comparison wraps.
  logic [7:0] latest_frame;
  logic [4:0] age_pointer;
  logic [7:0] pointer_frame;
  logic [7:0] frame_distance;
  logic       pointer_distant;

  always_ff @(posedge clk) begin
    if (update_valid && update_new) begin
      latest_frame <= update_key[19:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_pointer <= '0;
    end else begin
      age_pointer <= age_pointer + 5'd1;
    end
  end

  assign pointer_frame = slot_key[age_pointer][19:12];
  assign frame_distance = latest_frame - pointer_frame;
  assign pointer_distant = (frame_distance >= 8'd64) & (frame_distance < 8'd192);

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= UNUSED;
      end else begin
        if (free_valid && free_slot == 5'(s) && slot_state[s] == READY) begin
          slot_state[s] <= FREE;
        end
        if (update_valid && update_slot == 5'(s)) begin
          if (update_new) begin
            slot_state[s] <= FILLING;
          end else if (update_complete) begin
            slot_state[s] <= READY;
          end
        end
        if ((retire_valid && retire_slot == 5'(s)) || (sweep_hit && sweep_pointer == 5'(s))) begin
          slot_state[s] <= READY;
        end
      end
    end

    // an unused slot takes any PRB, so the aged bit needs no reset
    logic aged;

    always_ff @(posedge clk) begin
      if (update_valid && update_new && update_slot == 5'(s)) begin
        aged <= 1'b0;
      end else if (idle_expired || (pointer_distant && age_pointer == 5'(s))) begin
        aged <= 1'b1;
      end
    end

    assign slot_aged[s] = aged;

    logic key_clk;
    logic present_clk;

    urc_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (update_valid && update_new && update_slot == 5'(s)),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    urc_clock_gate u_present_gate (
      .clk     (clk),
      .enable  (update_valid && update_slot == 5'(s)),
      .scan_en (scan_en),
      .gclk    (present_clk)
    );

    logic [KEY_BITS-1:0] key;
    logic [7:0]          present;

    always_ff @(posedge key_clk) begin
      key <= update_key;
    end

    always_ff @(posedge present_clk) begin
      present <= update_bit | (update_new ? 8'd0 : present);
    end

    assign slot_key[s] = key;
    assign slot_present[s] = present;
  end

  // block-ready queue, in the order the blocks became ready
  logic       queue_push;
  logic [5:0] queue_data;
  logic       queue_pop;
  logic [5:0] queue_head;
  logic       queue_empty;
  logic       store_complete;

  assign store_complete = store_done & store_push;
  assign queue_push = store_complete | retire_valid | sweep_hit;

  always_comb begin
    if (store_complete) begin
      queue_data = {store_slot, 1'b0};
    end else if (retire_valid) begin
      queue_data = {retire_slot, 1'b1};
    end else begin
      queue_data = {sweep_pointer, 1'b1};
    end
  end

  urc_ingest_fifo #(
    .WIDTH (6),
    .DEPTH (SLOTS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_data),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     ()
  );

  // block offer
  logic                next_valid;
  logic [4:0]          next_slot;
  logic                next_retired;
  logic                next_go;
  logic [KEY_BITS-1:0] next_key;

  assign next_go = next_valid & (~blk_valid | blk_ready);
  assign queue_pop = ~queue_empty & (~next_valid | next_go);
  assign next_key = slot_key[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      blk_valid <= 1'b0;
    end else begin
      if (~next_valid | next_go) begin
        next_valid <= queue_pop;
      end
      if (next_go) begin
        blk_valid <= 1'b1;
      end else if (blk_ready) begin
        blk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {next_slot, next_retired} <= queue_head;
    end
  end

  logic offer_clk;

  urc_clock_gate u_offer_gate (
    .clk     (clk),
    .enable  (next_go),
    .scan_en (scan_en),
    .gclk    (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    blk_slot <= next_slot;
    blk_retired <= next_retired;
    blk_index <= 8'(next_key[2:0] * 8'(SLOTS)) + 8'(next_slot);
    blk_symbol <= next_key[6:3];
    blk_frame_slot <= next_key[11:7];
    blk_frame <= next_key[19:12];
  end

  // banks: a read takes every bank and a write waits
  logic [3:0]  bank_request;
  logic [63:0] bank_rdata [ANTENNAS];
  logic [7:0]  bank_address;

  assign bank_address = smp_rd_valid ? smp_rd_addr : store_address;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_bank
    assign bank_request[a] = smp_rd_valid | (store_valid & store_write & (store_bank == 2'(a)));

    urc_sram_256x64 u_bank (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (bank_request[a]),
      .write (~smp_rd_valid),
      .addr  (bank_address),
      .wdata (store_data),
      .rdata (bank_rdata[a])
    );
  end

  // absent PRBs read zero
  logic [6:0] read_address;
  logic [5:0] read_prb;
  logic [7:0] read_present;
  logic [3:0] read_mask;

  assign read_present = slot_present[read_prb[5:1]];

  always_ff @(posedge clk) begin
    read_address <= smp_rd_addr[7:1];
    read_prb <= 6'(read_address / 7'd3);
    for (int a = 0; a < ANTENNAS; a++) begin
      read_mask[a] <= read_present[2 * a + 32'(read_prb[0])];
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_read
    assign smp_rd_data[64 * a +: 64] = bank_rdata[a] & {64{read_mask[a]}};
  end

  // at most one block becomes ready in a cycle, judged once a reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert ({1'b0, store_complete} + {1'b0, retire_valid} + {1'b0, sweep_hit} <= 2'd1);
    end
  end

endmodule
