// Datapath of the tile, from the record and the aligned support cells to the output port
module aq_datapath (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         ktab_write_u,
  input  logic         ktab_write_v,
  input  logic [7:0]   ktab_address,
  input  logic [95:0]  ktab_data,
  input  logic         ktab_read,
  input  logic         ktab_capture,
  output logic [95:0]  ktab_taps_u,
  output logic [95:0]  ktab_taps_v,
  input  logic         rec_valid_e1,
  input  logic [19:0]  rec_u_e1,
  input  logic [19:0]  rec_v_e1,
  input  logic [19:0]  rec_w_e1,
  input  logic [31:0]  rec_cu_e1,
  input  logic [31:0]  rec_cv_e1,
  input  logic [31:0]  rec_cw_e1,
  input  logic         rec_row_odd_e1,
  input  logic         rec_first_e1,
  input  logic         rec_last_e1,
  input  logic [8:0]   rec_index_e1,
  input  logic         cells_valid_e8,
  input  logic         cells_first_e8,
  input  logic [255:0] cells_lane0_e8,
  input  logic [255:0] cells_lane1_e8,
  output logic         pred_valid,
  output logic [63:0]  pred_data
);

  // visibility markers
  // valid_e[k] is the valid marker of the visibility at E(k). The marker line stays on the free
  // clock, since its stages open the clock gates of the stages that follow them.
  logic       valid_e39;
  logic       first_e39;
  logic       last_e39;
  logic [8:0] index_e39;
  logic [37:0][2:0] marker_taps;
  logic [41:1] valid_e;
  logic       valid_e40;
  logic       valid_e41;

  aq_delay_line #(
    .WIDTH (3),
    .STAGES(38),
    .RESET (1'b1)
  ) marker_delay (
    .clk     (clk),
    .rst     (rst),
    .data_in ({rec_valid_e1, rec_first_e1, rec_last_e1}),
    .data_out({valid_e39, first_e39, last_e39}),
    .taps    (marker_taps)
  );

  assign valid_e[1] = rec_valid_e1;
  for (genvar k = 2; k <= 39; k++) begin : gen_valid
    assign valid_e[k] = marker_taps[k-2][2];
  end
  assign valid_e[40] = valid_e40;
  assign valid_e[41] = valid_e41;

  aq_gated_delay_line #(
    .WIDTH (9),
    .STAGES(38)
  ) index_delay (
    .clk        (clk),
    .test_enable(test_enable),
    .stage_valid(valid_e[38:1]),
    .data_in    (rec_index_e1),
    .data_out   (index_e39)
  );

  // Idle gates of the weights and the lanes, each a register that looks one cycle ahead along
  // the marker line. The weights are open while a visibility stands at E4 to E10 (its kernel
  // capture to its last row pair's weights), the lanes while one stands at E8 to E15 (its first
  // row pair's cells to its total). The reset shuts both, as it clears the markers.
  logic weights_open;
  logic lanes_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      weights_open <= 1'b0;
      lanes_open <= 1'b0;
    end else begin
      weights_open <= |valid_e[9:3];
      lanes_open <= |valid_e[14:7];
    end
  end

  // kernel
  logic        taps_valid_e4;
  logic        row_odd_e4;
  logic [95:0] taps_u_e5;
  logic [95:0] taps_v_e5;

  aq_kernel_tables kernel_tables (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ktab_write_u(ktab_write_u),
    .ktab_write_v(ktab_write_v),
    .ktab_address(ktab_address),
    .ktab_data   (ktab_data),
    .ktab_read   (ktab_read),
    .ktab_capture(ktab_capture),
    .valid_e1    (rec_valid_e1),
    .phase_u_e1  (rec_u_e1[7:0]),
    .phase_v_e1  (rec_v_e1[7:0]),
    .row_odd_e1  (rec_row_odd_e1),
    .valid_e4    (taps_valid_e4),
    .row_odd_e4  (row_odd_e4),
    .taps_u_e5   (taps_u_e5),
    .taps_v_e5   (taps_v_e5)
  );

  assign ktab_taps_u = taps_u_e5;
  assign ktab_taps_v = taps_v_e5;

  logic [127:0] weights_lane0_re_e8;
  logic [127:0] weights_lane0_im_e8;
  logic [127:0] weights_lane1_re_e8;
  logic [127:0] weights_lane1_im_e8;

  aq_weights weights (
    .clk                (clk),
    .test_enable        (test_enable),
    .open               (weights_open),
    .valid_e4           (taps_valid_e4),
    .row_odd_e4         (row_odd_e4),
    .taps_u_e5          (taps_u_e5),
    .taps_v_e5          (taps_v_e5),
    .weights_lane0_re_e8(weights_lane0_re_e8),
    .weights_lane0_im_e8(weights_lane0_im_e8),
    .weights_lane1_re_e8(weights_lane1_re_e8),
    .weights_lane1_im_e8(weights_lane1_im_e8)
  );

  // lanes
  logic [39:0] lane0_re_e16;
  logic [39:0] lane0_im_e16;
  logic [39:0] lane1_re_e16;
  logic [39:0] lane1_im_e16;

  aq_lane lane0 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .open         (lanes_open),
    .first_e8     (cells_first_e8),
    .cells_e8     (cells_lane0_e8),
    .weights_re_e8(weights_lane0_re_e8),
    .weights_im_e8(weights_lane0_im_e8),
    .total_re_e16 (lane0_re_e16),
    .total_im_e16 (lane0_im_e16)
  );

  aq_lane lane1 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .open         (lanes_open),
    .first_e8     (cells_first_e8),
    .cells_e8     (cells_lane1_e8),
    .weights_re_e8(weights_lane1_re_e8),
    .weights_im_e8(weights_lane1_im_e8),
    .total_re_e16 (lane1_re_e16),
    .total_im_e16 (lane1_im_e16)
  );

  // rotation
  logic [1:0]  quadrant_e17;
  logic [29:0] residual_e17;

  aq_phase phase (
    .clk         (clk),
    .test_enable (test_enable),
    .valid_e     (valid_e[16:1]),
    .u_e1        (rec_u_e1),
    .v_e1        (rec_v_e1),
    .w_e1        (rec_w_e1),
    .cu_e1       (rec_cu_e1),
    .cv_e1       (rec_cv_e1),
    .cw_e1       (rec_cw_e1),
    .quadrant_e17(quadrant_e17),
    .residual_e17(residual_e17)
  );

  logic [31:0] term_i_e42;
  logic [31:0] term_q_e42;

  aq_rotator rotator (
    .clk         (clk),
    .test_enable (test_enable),
    .valid_e     (valid_e[41:16]),
    .lane0_re_e16(lane0_re_e16),
    .lane0_im_e16(lane0_im_e16),
    .lane1_re_e16(lane1_re_e16),
    .lane1_im_e16(lane1_im_e16),
    .quadrant_e17(quadrant_e17),
    .residual_e17(residual_e17),
    .term_i_e42  (term_i_e42),
    .term_q_e42  (term_q_e42)
  );

  // accumulation and output
  aq_accumulator accumulator (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .valid_e39  (valid_e39),
    .first_e39  (first_e39),
    .last_e39   (last_e39),
    .index_e39  (index_e39),
    .term_i_e42 (term_i_e42),
    .term_q_e42 (term_q_e42),
    .valid_e40  (valid_e40),
    .valid_e41  (valid_e41),
    .pred_valid (pred_valid),
    .pred_data  (pred_data)
  );

endmodule
