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

  logic rst_n;

  urc_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // registers
  logic [17:0] forget;
  logic [13:0] dmrs_map;
  logic [15:0] n_id;
  logic        cdm2;
  logic [19:0] retire_timeout;
  logic        take_valid;
  logic [4:0]  take_slot;
  logic [7:0]  take_block;
  logic [1:0]  take_order;
  logic        retired_pulse;
  logic        prb_dropped_pulse;
  logic        slot_dropped_pulse;
  logic        clamp_pulse;
  logic        peak_valid;
  logic [7:0]  peak_error;
  logic [3:0]  peak_symbol;

  urc_part_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_data         (cfg_data),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .forget           (forget),
    .dmrs_map         (dmrs_map),
    .n_id             (n_id),
    .cdm2             (cdm2),
    .retire_timeout   (retire_timeout),
    .take_valid       (take_valid),
    .take_slot        (take_slot),
    .take_block       (take_block),
    .take_order       (take_order),
    .incomplete_pulse (retired_pulse),
    .dropped_pulses   ({prb_dropped_pulse, slot_dropped_pulse}),
    .clamp_pulse      (clamp_pulse),
    .peak_valid       (peak_valid),
    .peak_error       (peak_error),
    .peak_symbol      (peak_symbol)
  );

  // ingest
  logic        prb_valid;
  logic        prb_ready;
  logic [1:0]  prb_antenna;
  logic [3:0]  prb_symbol;
  logic [4:0]  prb_slot;
  logic [7:0]  prb_frame;
  logic [8:0]  prb_index;
  logic [2:0]  prb_word;
  logic [63:0] prb_data;

  urc_decompress u_decompress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ul_valid      (ul_valid),
    .ul_ready      (ul_ready),
    .ul_data       (ul_data),
    .ul_last       (ul_last),
    .prb_valid     (prb_valid),
    .prb_ready     (prb_ready),
    .prb_antenna   (prb_antenna),
    .prb_symbol    (prb_symbol),
    .prb_slot      (prb_slot),
    .prb_frame     (prb_frame),
    .prb_index     (prb_index),
    .prb_word      (prb_word),
    .prb_data      (prb_data),
    .dropped_pulse (prb_dropped_pulse)
  );

  logic         blk_valid;
  logic         blk_ready;
  logic [4:0]   blk_slot;
  logic [7:0]   blk_index;
  logic [3:0]   blk_symbol;
  logic [4:0]   blk_frame_slot;
  logic [7:0]   blk_frame;
  logic         blk_retired;
  logic         free_valid;
  logic [4:0]   free_slot;
  logic         smp_rd_valid;
  logic [7:0]   smp_rd_addr;
  logic [255:0] smp_rd_data;

  urc_sample_buffer u_sample_buffer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .prb_valid      (prb_valid),
    .prb_ready      (prb_ready),
    .prb_antenna    (prb_antenna),
    .prb_symbol     (prb_symbol),
    .prb_slot       (prb_slot),
    .prb_frame      (prb_frame),
    .prb_index      (prb_index),
    .prb_word       (prb_word),
    .prb_data       (prb_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_slot       (blk_slot),
    .blk_index      (blk_index),
    .blk_symbol     (blk_symbol),
    .blk_frame_slot (blk_frame_slot),
    .blk_frame      (blk_frame),
    .blk_retired    (blk_retired),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .smp_rd_valid   (smp_rd_valid),
    .smp_rd_addr    (smp_rd_addr),
    .smp_rd_data    (smp_rd_data),
    .retire_timeout (retire_timeout),
    .dropped_pulse  (slot_dropped_pulse),
    .retired_pulse  (retired_pulse)
  );

  // sequencer, engine and factor store
  logic         engine_rd_valid;
  logic [7:0]   engine_rd_addr;
  logic         fs_rd_valid;
  logic [7:0]   fs_rd_addr;
  logic [511:0] fs_rd_data;
  logic         fs_wr_valid;
  logic [7:0]   fs_wr_addr;
  logic         wb_valid;
  logic [7:0]   wb_block;
  logic [511:0] wb_data;
  logic         upd_valid;
  logic [7:0]   upd_block;
  logic [127:0] upd_x;
  logic [31:0]  upd_ref;
  logic         upd_init;
  logic         upd_dd;
  logic [12:0]  upd_slot_id;
  logic [7:0]   upd_error;
  logic         apply_load_valid;
  logic         apply_load_ready;
  logic         apply_weights_valid;
  logic [2:0]   apply_lane;
  logic [7:0]   apply_block;
  logic [3:0]   apply_symbol;
  logic [1:0]   apply_order;
  logic [7:0]   apply_base_addr;
  logic         apply_fetch_valid;
  logic [7:0]   apply_fetch_addr;
  logic         apply_fetch_grant;
  logic         apply_fetch_return;
  logic         slice_valid;
  logic [2:0]   slice_lane;
  logic [3:0]   slice_re;
  logic [7:0]   slice_index;
  logic [7:0]   slice_error;
  logic         slice_last;

  urc_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .blk_valid           (blk_valid),
    .blk_ready           (blk_ready),
    .blk_slot            (blk_slot),
    .blk_index           (blk_index),
    .blk_symbol          (blk_symbol),
    .blk_frame_slot      (blk_frame_slot),
    .blk_frame           (blk_frame),
    .blk_retired         (blk_retired),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .dmrs_map            (dmrs_map),
    .n_id                (n_id),
    .cdm2                (cdm2),
    .take_valid          (take_valid),
    .take_slot           (take_slot),
    .take_block          (take_block),
    .take_order          (take_order),
    .smp_rd_valid        (smp_rd_valid),
    .smp_rd_addr         (smp_rd_addr),
    .smp_rd_data         (smp_rd_data),
    .engine_rd_valid     (engine_rd_valid),
    .engine_rd_addr      (engine_rd_addr),
    .fs_rd_valid         (fs_rd_valid),
    .fs_rd_addr          (fs_rd_addr),
    .fs_rd_slot_id       (fs_rd_data[444:432]),
    .fs_wr_valid         (fs_wr_valid),
    .fs_wr_addr          (fs_wr_addr),
    .wb_valid            (wb_valid),
    .wb_block            (wb_block),
    .upd_valid           (upd_valid),
    .upd_block           (upd_block),
    .upd_x               (upd_x),
    .upd_ref             (upd_ref),
    .upd_init            (upd_init),
    .upd_dd              (upd_dd),
    .upd_slot_id         (upd_slot_id),
    .upd_error           (upd_error),
    .apply_load_valid    (apply_load_valid),
    .apply_load_ready    (apply_load_ready),
    .apply_weights_valid (apply_weights_valid),
    .apply_lane          (apply_lane),
    .apply_block         (apply_block),
    .apply_symbol        (apply_symbol),
    .apply_order         (apply_order),
    .apply_base_addr     (apply_base_addr),
    .apply_fetch_valid   (apply_fetch_valid),
    .apply_fetch_addr    (apply_fetch_addr),
    .apply_fetch_grant   (apply_fetch_grant),
    .apply_fetch_return  (apply_fetch_return),
    .slice_valid         (slice_valid),
    .slice_lane          (slice_lane),
    .slice_re            (slice_re),
    .slice_index         (slice_index),
    .slice_error         (slice_error),
    .slice_last          (slice_last)
  );

  // wb_dd and wb_error are left open until the write enable is gated by the slicer error
  urc_rotation_engine u_engine (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .upd_valid   (upd_valid),
    .upd_block   (upd_block),
    .upd_x       (upd_x),
    .upd_ref     (upd_ref),
    .upd_init    (upd_init),
    .upd_dd      (upd_dd),
    .upd_slot_id (upd_slot_id),
    .upd_error   (upd_error),
    .cfg_forget  (forget),
    .fs_rd_valid (engine_rd_valid),
    .fs_rd_addr  (engine_rd_addr),
    .fs_rd_data  (fs_rd_data),
    .wb_valid    (wb_valid),
    .wb_block    (wb_block),
    .wb_data     (wb_data),
    .wb_dd       (),
    .wb_error    (),
    .clamp_pulse (clamp_pulse)
  );

  urc_factor_store u_factor_store (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_addr  (fs_rd_addr),
    .fs_rd_data  (fs_rd_data),
    .fs_wr_valid (fs_wr_valid),
    .fs_wr_addr  (fs_wr_addr),
    .fs_wr_data  (wb_data)
  );

  // combine pass and re_ port
  urc_weight_apply u_weight_apply (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .load_valid         (apply_load_valid),
    .load_ready         (apply_load_ready),
    .load_weights_valid (apply_weights_valid),
    .load_weights       (fs_rd_data[431:288]),
    .load_lane          (apply_lane),
    .load_block         (apply_block),
    .load_symbol        (apply_symbol),
    .load_order         (apply_order),
    .load_base_addr     (apply_base_addr),
    .fetch_valid        (apply_fetch_valid),
    .fetch_addr         (apply_fetch_addr),
    .fetch_grant        (apply_fetch_grant),
    .fetch_return       (apply_fetch_return),
    .smp_rd_data        (smp_rd_data),
    .slice_valid        (slice_valid),
    .slice_lane         (slice_lane),
    .slice_re           (slice_re),
    .slice_index        (slice_index),
    .slice_error        (slice_error),
    .slice_last         (slice_last),
    .peak_valid         (peak_valid),
    .peak_error         (peak_error),
    .peak_symbol        (peak_symbol),
    .re_valid           (re_valid),
    .re_ready           (re_ready),
    .re_data            (re_data),
    .re_symbol          (re_symbol),
    .re_sc              (re_sc),
    .re_last            (re_last)
  );

endmodule
