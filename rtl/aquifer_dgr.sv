// aquifer_dgr degridder tile
module aquifer_dgr
  import aq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         vis_valid,
  output logic         vis_ready,
  input  logic [63:0]  vis_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  output logic         pred_valid,
  output logic [63:0]  pred_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_err,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched in the layout flow.
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic cfg_rst;

  aq_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  aq_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // The register-port reset seen in core_clk: the core refuses requests while it is asserted.
  logic cfg_rst_seen;

  aq_reset_sync u_cfg_reset_seen (
    .clk         (core_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst_seen)
  );

  // register port
  logic        req_level;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_err;

  aq_cfg_port u_cfg_port (
    .clk       (cfg_clk),
    .rst       (cfg_rst),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_err   (cfg_err),
    .req_level (req_level),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err)
  );

  logic         start_write;
  logic [8:0]   start_length_m1;
  logic [5:0]   start_facets_m1;
  logic         sched_running;
  logic         sched_queued;
  logic         error_record;
  logic         error_fill;
  logic         ftab_write;
  logic [5:0]   ftab_address;
  logic [255:0] ftab_data;
  logic         ftab_read;
  logic [255:0] ftab_read_data;
  logic         ktab_write_u;
  logic         ktab_write_v;
  logic [7:0]   ktab_address;
  logic [95:0]  ktab_data;
  logic         ktab_read;
  logic         ktab_capture;
  logic [95:0]  ktab_taps_u;
  logic [95:0]  ktab_taps_v;

  aq_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .port_rst        (cfg_rst_seen),
    .test_enable     (scan_en),
    .req_level       (req_level),
    .req_we          (req_we),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_level       (ack_level),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .start_write     (start_write),
    .start_length_m1 (start_length_m1),
    .start_facets_m1 (start_facets_m1),
    .sched_running   (sched_running),
    .sched_queued    (sched_queued),
    .error_record    (error_record),
    .error_fill      (error_fill),
    .ftab_write      (ftab_write),
    .ftab_address    (ftab_address),
    .ftab_data       (ftab_data),
    .ftab_read       (ftab_read),
    .ftab_read_data  (ftab_read_data),
    .ktab_write_u    (ktab_write_u),
    .ktab_write_v    (ktab_write_v),
    .ktab_address    (ktab_address),
    .ktab_data       (ktab_data),
    .ktab_read       (ktab_read),
    .ktab_capture    (ktab_capture),
    .ktab_taps_u     (ktab_taps_u),
    .ktab_taps_v     (ktab_taps_v)
  );

  // scheduler
  logic [1:0]       batches_started;
  logic [1:0][8:0]  batch_length_m1;
  logic [1:0]       batches_received;
  logic [1:0]       batches_issued;
  logic             issue_last_pass;
  logic [8:0]       issue_next_record;
  logic             issue_read_soon;
  logic             issue_valid;
  logic             issue_read;
  logic [8:0]       issue_record;
  logic             issue_slot;
  logic             issue_first_facet;
  logic             issue_last_facet;
  logic             issue_pass_end;
  logic [1:0][31:0] param_cu;
  logic [1:0][31:0] param_cv;
  logic [1:0][31:0] param_cw;
  logic [1:0][16:0] param_column_bias;
  logic [1:0][16:0] param_row_bias;
  logic [1:0][16:0] param_row_next_bias;
  logic             tile_done;
  logic             tile_done_slot;

  aq_scheduler u_scheduler (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .start_write       (start_write),
    .start_length_m1   (start_length_m1),
    .start_facets_m1   (start_facets_m1),
    .sched_running     (sched_running),
    .sched_queued      (sched_queued),
    .ftab_write        (ftab_write),
    .ftab_address      (ftab_address),
    .ftab_data         (ftab_data),
    .ftab_read         (ftab_read),
    .ftab_read_data    (ftab_read_data),
    .batches_started   (batches_started),
    .batch_length_m1   (batch_length_m1),
    .batches_received  (batches_received),
    .batches_issued    (batches_issued),
    .issue_last_pass   (issue_last_pass),
    .issue_next_record (issue_next_record),
    .issue_read_soon   (issue_read_soon),
    .issue_valid       (issue_valid),
    .issue_read        (issue_read),
    .issue_record      (issue_record),
    .issue_slot        (issue_slot),
    .issue_first_facet (issue_first_facet),
    .issue_last_facet  (issue_last_facet),
    .issue_pass_end    (issue_pass_end),
    .param_cu          (param_cu),
    .param_cv          (param_cv),
    .param_cw          (param_cw),
    .param_column_bias   (param_column_bias),
    .param_row_bias      (param_row_bias),
    .param_row_next_bias (param_row_next_bias),
    .tile_done         (tile_done),
    .tile_done_slot    (tile_done_slot)
  );

  // batch buffer
  logic [63:0] record_data;

  aq_batch_buffer u_batch_buffer (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .vis_valid         (vis_valid),
    .vis_ready         (vis_ready),
    .vis_data          (vis_data),
    .batches_started   (batches_started),
    .batch_length_m1   (batch_length_m1),
    .batches_received  (batches_received),
    .batches_issued    (batches_issued),
    .issue_last_pass   (issue_last_pass),
    .issue_next_record (issue_next_record),
    .issue_read_soon   (issue_read_soon),
    .issue_read        (issue_read),
    .issue_record      (issue_record),
    .record_data       (record_data),
    .error_record      (error_record)
  );

  // decode
  logic             rec_valid_e1;
  logic [19:0]      rec_u_e1;
  logic [19:0]      rec_v_e1;
  logic [19:0]      rec_w_e1;
  logic [31:0]      rec_cu_e1;
  logic [31:0]      rec_cv_e1;
  logic [31:0]      rec_cw_e1;
  logic             rec_row_odd_e1;
  logic             rec_first_e1;
  logic             rec_last_e1;
  logic [8:0]       rec_index_e1;
  logic             pair_valid;
  logic             pair_first;
  logic             pair_slot;
  logic [1:0][4:0]  pair_lane_row;
  logic [1:0]       pair_lane_ok;
  logic [1:0][1:0]  pair_lane_rotation;
  logic [7:0]       pair_bank_read;
  logic [7:0][1:0]  pair_bank_word;
  logic [1:0]       pair_cell_offset;
  logic [7:0]       pair_cell_ok;
  logic             slot_release;
  logic             slot_release_slot;

  aq_decode u_decode (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .issue_valid        (issue_valid),
    .issue_record       (issue_record),
    .issue_slot         (issue_slot),
    .issue_first_facet  (issue_first_facet),
    .issue_last_facet   (issue_last_facet),
    .issue_pass_end     (issue_pass_end),
    .record_data        (record_data),
    .param_cu           (param_cu),
    .param_cv           (param_cv),
    .param_cw           (param_cw),
    .param_column_bias   (param_column_bias),
    .param_row_bias      (param_row_bias),
    .param_row_next_bias (param_row_next_bias),
    .rec_valid_e1       (rec_valid_e1),
    .rec_u_e1           (rec_u_e1),
    .rec_v_e1           (rec_v_e1),
    .rec_w_e1           (rec_w_e1),
    .rec_cu_e1          (rec_cu_e1),
    .rec_cv_e1          (rec_cv_e1),
    .rec_cw_e1          (rec_cw_e1),
    .rec_row_odd_e1     (rec_row_odd_e1),
    .rec_first_e1       (rec_first_e1),
    .rec_last_e1        (rec_last_e1),
    .rec_index_e1       (rec_index_e1),
    .pair_valid         (pair_valid),
    .pair_first         (pair_first),
    .pair_slot          (pair_slot),
    .pair_lane_row      (pair_lane_row),
    .pair_lane_ok       (pair_lane_ok),
    .pair_lane_rotation (pair_lane_rotation),
    .pair_bank_read     (pair_bank_read),
    .pair_bank_word     (pair_bank_word),
    .pair_cell_offset   (pair_cell_offset),
    .pair_cell_ok       (pair_cell_ok),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot)
  );

  // grid fill and cache
  logic [1:0]        word_valid;
  logic [1:0][1:0]   word_bank;
  logic [1:0][7:0]   word_address;
  logic [1:0][127:0] word_data;
  logic [7:0]        fill_written;
  logic              cells_valid_e8;
  logic              cells_first_e8;
  logic [255:0]      cells_lane0_e8;
  logic [255:0]      cells_lane1_e8;

  aq_grid_fill u_grid_fill (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .word_valid        (word_valid),
    .word_bank         (word_bank),
    .word_address      (word_address),
    .word_data         (word_data),
    .fill_written      (fill_written),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .tile_done         (tile_done),
    .tile_done_slot    (tile_done_slot),
    .error_fill        (error_fill)
  );

  aq_grid_cache u_grid_cache (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .pair_valid         (pair_valid),
    .pair_first         (pair_first),
    .pair_slot          (pair_slot),
    .pair_lane_row      (pair_lane_row),
    .pair_lane_ok       (pair_lane_ok),
    .pair_lane_rotation (pair_lane_rotation),
    .pair_bank_read     (pair_bank_read),
    .pair_bank_word     (pair_bank_word),
    .pair_cell_offset   (pair_cell_offset),
    .pair_cell_ok       (pair_cell_ok),
    .fill_valid         (word_valid),
    .fill_bank          (word_bank),
    .fill_address       (word_address),
    .fill_data          (word_data),
    .fill_written       (fill_written),
    .cells_valid_e8     (cells_valid_e8),
    .cells_first_e8     (cells_first_e8),
    .cells_lane0_e8     (cells_lane0_e8),
    .cells_lane1_e8     (cells_lane1_e8)
  );

  // datapath
  aq_datapath u_datapath (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .ktab_write_u   (ktab_write_u),
    .ktab_write_v   (ktab_write_v),
    .ktab_address   (ktab_address),
    .ktab_data      (ktab_data),
    .ktab_read      (ktab_read),
    .ktab_capture   (ktab_capture),
    .ktab_taps_u    (ktab_taps_u),
    .ktab_taps_v    (ktab_taps_v),
    .rec_valid_e1   (rec_valid_e1),
    .rec_u_e1       (rec_u_e1),
    .rec_v_e1       (rec_v_e1),
    .rec_w_e1       (rec_w_e1),
    .rec_cu_e1      (rec_cu_e1),
    .rec_cv_e1      (rec_cv_e1),
    .rec_cw_e1      (rec_cw_e1),
    .rec_row_odd_e1 (rec_row_odd_e1),
    .rec_first_e1   (rec_first_e1),
    .rec_last_e1    (rec_last_e1),
    .rec_index_e1   (rec_index_e1),
    .cells_valid_e8 (cells_valid_e8),
    .cells_first_e8 (cells_first_e8),
    .cells_lane0_e8 (cells_lane0_e8),
    .cells_lane1_e8 (cells_lane1_e8),
    .pred_valid     (pred_valid),
    .pred_data      (pred_data)
  );

endmodule
