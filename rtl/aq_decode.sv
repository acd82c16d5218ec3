// Record decode: the record register at E1 and the tile-local support geometry at E2.
//
// At E1 the record read from the batch buffer is taken with its pass's facet parameters, including the biases
// that the scheduler made from the tile origin, so that E2 needs one adder for the support column and one for each
// lane's first row. E2 then holds everything the grid cache needs for the visibility, and the row-pair registers
// step through the 4 row pairs on the following edges, so row pair p is presented at E2 + p.
module aq_decode (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             issue_valid,
  input  logic [8:0]       issue_record,
  input  logic             issue_slot,
  input  logic             issue_first_facet,
  input  logic             issue_last_facet,
  input  logic             issue_pass_end,
  input  logic [63:0]      record_data,

  input  logic [1:0][31:0] param_cu,
  input  logic [1:0][31:0] param_cv,
  input  logic [1:0][31:0] param_cw,
  input  logic [1:0][16:0] param_column_bias,
  input  logic [1:0][16:0] param_row_bias,
  input  logic [1:0][16:0] param_row_next_bias,

  output logic             rec_valid_e1,
  output logic [19:0]      rec_u_e1,
  output logic [19:0]      rec_v_e1,
  output logic [19:0]      rec_w_e1,
  output logic [31:0]      rec_cu_e1,
  output logic [31:0]      rec_cv_e1,
  output logic [31:0]      rec_cw_e1,
  output logic             rec_row_odd_e1,
  output logic             rec_first_e1,
  output logic             rec_last_e1,
  output logic [8:0]       rec_index_e1,

  output logic             pair_valid,
  output logic             pair_first,
  output logic             pair_slot,
  output logic [1:0][4:0]  pair_lane_row,
  output logic [1:0]       pair_lane_ok,
  output logic [1:0][1:0]  pair_lane_rotation,
  output logic [7:0]       pair_bank_read,
  output logic [7:0][1:0]  pair_bank_word,
  output logic [1:0]       pair_cell_offset,
  output logic [7:0]       pair_cell_ok,

  output logic             slot_release,
  output logic             slot_release_slot
);

  // E0 tags
  logic       valid_e0;
  logic [8:0] record_e0;
  logic       slot_e0;
  logic       first_e0;
  logic       last_e0;
  logic       pass_end_e0;

  // The slot selects about 150 parameter bits, so it is copied for every 8 or 9 of them.
  (* keep *) logic [17:0] param_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e0 <= 1'b0;
    end else begin
      valid_e0 <= issue_valid;
    end
  end

  // The issue registers hold the read's tags in the cycle before E0, so these load on every edge.
  always_ff @(posedge clk) begin
    record_e0 <= issue_record;
    slot_e0 <= issue_slot;
    param_select <= {18{issue_slot}};
    first_e0 <= issue_first_facet;
    last_e0 <= issue_last_facet;
    pass_end_e0 <= issue_pass_end;
  end

  // E1 record register
  logic [16:0] column_bias_e1;
  logic [16:0] row_bias_e1;
  logic [16:0] row_next_bias_e1;
  logic        slot_e1;
  logic        pass_end_e1;
  logic [3:0]  unused_record_bits;

  assign unused_record_bits = record_data[63:60];

  // Three copies of the E1 valid for each lane steer the row-pair registers apart from the datapath's copy.
  (* keep *) logic [1:0][2:0] pair_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_e1 <= 1'b0;
      pair_load <= '0;
    end else begin
      rec_valid_e1 <= valid_e0;
      pair_load <= {6{valid_e0}};
    end
  end

  // The record register holds until the next visibility, on a clock that runs only in the cycles that load it.
  logic record_clk;

  aq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (valid_e0),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  // Only one XOR follows the batch buffer's read data here, because row0 = floor(v) + bias has the parity
  // v[8] ^ bias[0].
  always_ff @(posedge record_clk) begin
    rec_u_e1 <= record_data[19:0];
    rec_v_e1 <= record_data[39:20];
    rec_w_e1 <= record_data[59:40];
    rec_row_odd_e1 <= record_data[28] ^ param_row_bias[param_select[2]][0];
    rec_index_e1 <= record_e0;
    rec_first_e1 <= first_e0;
    rec_last_e1 <= last_e0;
    slot_e1 <= slot_e0;
    pass_end_e1 <= pass_end_e0;
    for (int part = 0; part < 4; part++) begin
      rec_cu_e1[8*part +: 8] <= param_cu[param_select[6 + part]][8*part +: 8];
      rec_cv_e1[8*part +: 8] <= param_cv[param_select[10 + part]][8*part +: 8];
      rec_cw_e1[8*part +: 8] <= param_cw[param_select[14 + part]][8*part +: 8];
    end
    column_bias_e1[8:0] <= param_column_bias[param_select[0]][8:0];
    column_bias_e1[16:9] <= param_column_bias[param_select[1]][16:9];
    row_bias_e1[8:0] <= param_row_bias[param_select[2]][8:0];
    row_bias_e1[16:9] <= param_row_bias[param_select[3]][16:9];
    row_next_bias_e1[8:0] <= param_row_next_bias[param_select[4]][8:0];
    row_next_bias_e1[16:9] <= param_row_next_bias[param_select[5]][16:9];
  end

  // E2 support origin
  logic [16:0]      column;
  logic [16:0]      row;
  logic [16:0]      row_next;
  logic [1:0][15:0] lane_first_row;
  logic [14:0]      word;
  logic [1:0]       lane_inside;
  logic [1:0]       lane_below;
  logic [2:0]       word_read;
  logic [2:0][1:0]  word_high;
  logic [7:0]       cell_ok;
  logic [1:0][1:0]  lane_rotation;
  logic [7:0]       bank_read;
  logic [7:0][1:0]  bank_word;

  assign column = {{5{rec_u_e1[19]}}, rec_u_e1[19:8]} + column_bias_e1;
  assign row = {{5{rec_v_e1[19]}}, rec_v_e1[19:8]} + row_bias_e1;
  assign row_next = {{5{rec_v_e1[19]}}, rec_v_e1[19:8]} + row_next_bias_e1;

  // Lane 0 takes the even tile rows, so its first row pair is ceil(row0 / 2) and lane 1's is floor(row0 / 2).
  logic [1:0] unused_row_parity;

  assign lane_first_row[0] = row_next[16:1];
  assign lane_first_row[1] = row[16:1];
  assign unused_row_parity = {row_next[0], row[0]};
  assign word = column[16:2];

  // bounds
  always_comb begin
    logic high_zero;
    logic high_ones;

    // A lane's first row pair is either inside the tile (0 to 31), among the 32 row pairs just before it, or
    // further out, and only the first two can be inside within 4 row pairs.
    for (int lane = 0; lane < 2; lane++) begin
      lane_inside[lane] = (lane_first_row[lane][15:5] == 11'd0);
      lane_below[lane] = (lane_first_row[lane][15:5] == 11'h7ff);
      lane_rotation[lane] = lane_first_row[lane][1:0] + word[1:0];
    end

    high_zero = (word[14:4] == 11'd0);
    high_ones = (word[14:4] == 11'h7ff);
    for (int offset = 0; offset < 3; offset++) begin
      word_read[offset] = (high_zero && ({1'b0, word[3:0]} <= 5'(15 - offset)))
                          || (high_ones && ({1'b0, word[3:0]} >= 5'(16 - offset)));
      word_high[offset] = 2'((word[3:0] + 4'(offset)) >> 2);
    end

    // The third word is only needed when the support does not start on a word boundary.
    word_read[2] = word_read[2] && (column[1:0] != 2'd0);

    high_zero = (column[16:6] == 11'd0);
    high_ones = (column[16:6] == 11'h7ff);
    for (int i = 0; i < 8; i++) begin
      cell_ok[i] = (high_zero && ({1'b0, column[5:0]} <= 7'(63 - i)))
                      || (high_ones && ({1'b0, column[5:0]} >= 7'(64 - i)));
    end

    // Bank k of a group holds word (k - rotation) mod 4 of the lane's row, of which words 0 to 2 can be wanted.
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 4; position++) begin
        case (2'(position) - lane_rotation[lane])
          2'd0: begin
            bank_read[4*lane + position] = word_read[0];
            bank_word[4*lane + position] = word_high[0];
          end
          2'd1: begin
            bank_read[4*lane + position] = word_read[1];
            bank_word[4*lane + position] = word_high[1];
          end
          2'd2: begin
            bank_read[4*lane + position] = word_read[2];
            bank_word[4*lane + position] = word_high[2];
          end
          default: begin
            bank_read[4*lane + position] = 1'b0;
            bank_word[4*lane + position] = word_high[2];
          end
        endcase
      end
    end
  end

  // row pairs
  // The visibility's own fields are taken on every edge, because the record register holds until the next
  // visibility. Each further row pair moves a lane one row pair down, which turns its words one bank up.
  logic [1:0]      pair_index;
  logic [1:0]      pair_lane_below;
  logic            pair_pass_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_index <= 2'd0;
    end else if (rec_valid_e1) begin
      pair_valid <= 1'b1;
      pair_index <= 2'd0;
    end else if (pair_valid && (pair_index != 2'd3)) begin
      pair_index <= pair_index + 2'd1;
    end else begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pair_slot <= slot_e1;
    pair_pass_end <= pass_end_e1;
    pair_cell_offset <= column[1:0];
    pair_cell_ok <= cell_ok;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (pair_load[lane][0]) begin
        pair_lane_row[lane] <= lane_first_row[lane][4:0];
        pair_lane_rotation[lane] <= lane_rotation[lane];
        pair_lane_ok[lane] <= lane_inside[lane];
        pair_lane_below[lane] <= lane_below[lane];
      end else begin
        pair_lane_row[lane] <= pair_lane_row[lane] + 5'd1;
        pair_lane_rotation[lane] <= pair_lane_rotation[lane] + 2'd1;
        if (pair_lane_row[lane] == 5'd31) begin
          pair_lane_ok[lane] <= pair_lane_below[lane];
          pair_lane_below[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pair_load[lane][1]) begin
        pair_bank_read[4*lane +: 4] <= bank_read[4*lane +: 4];
      end else begin
        pair_bank_read[4*lane +: 4] <= {pair_bank_read[4*lane +: 3], pair_bank_read[4*lane + 3]};
      end
      if (pair_load[lane][2]) begin
        pair_bank_word[4*lane +: 4] <= bank_word[4*lane +: 4];
      end else begin
        pair_bank_word[4*lane +: 4] <= {pair_bank_word[4*lane +: 3], pair_bank_word[4*lane + 3]};
      end
    end
  end

  assign pair_first = (pair_index == 2'd0);

  // The tile's slot is free once the pass's last row pair has been read, at the edge after this register loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= pair_valid && (pair_index == 2'd3) && pair_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_slot <= pair_slot;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rec_valid_e1 && pair_valid && (pair_index != 2'd3)))
        else $error("visibility at E2 before the previous one's row pairs were done");
    end
  end

endmodule
