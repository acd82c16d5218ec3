// Support weights for both lanes, one row pair a cycle.
// In each of the 4 cycles after the kernel capture, every lane picks the V tap of its row in the
// current row pair, multiplies it by the 8 U taps and rounds the products to Q1.15. Lane L takes
// row j = 2p + (L xor row_odd), so the weights of row pair p reach the lanes at E8 + p.
// Every register is on one clock gate, which open holds open from the kernel capture at E4 to the
// last row pair's weights at E8 + 3: the unit idles between passes and while the tables are
// loaded.
module aq_weights (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         open,
  input  logic         valid_e4,
  input  logic         row_odd_e4,
  input  logic [95:0]  taps_u_e5,
  input  logic [95:0]  taps_v_e5,
  output logic [127:0] weights_lane0_re_e8,
  output logic [127:0] weights_lane0_im_e8,
  output logic [127:0] weights_lane1_re_e8,
  output logic [127:0] weights_lane1_im_e8
);

  // row select, one-hot over the 8 V taps
  // It is loaded with the first row of each lane and moves on by two rows every cycle.
  logic [7:0] row_select_e5 [2];
  logic       weights_clk;

  aq_clock_gate gate (
    .clk        (clk),
    .enable     (open),
    .test_enable(test_enable),
    .gated_clk  (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (valid_e4) begin
      row_select_e5[0] <= row_odd_e4 ? 8'b0000_0010 : 8'b0000_0001;
      row_select_e5[1] <= row_odd_e4 ? 8'b0000_0001 : 8'b0000_0010;
    end else begin
      row_select_e5[0] <= row_select_e5[0] << 2;
      row_select_e5[1] <= row_select_e5[1] << 2;
    end
  end

  // V tap of the row
  logic [11:0] tap_v_selected [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      tap_v_selected[lane] = 12'd0;
      for (int row = 0; row < 8; row++) begin
        tap_v_selected[lane] |= taps_v_e5[12*row+:12] & {12{row_select_e5[lane][row]}};
      end
    end
  end

  // Every multiplier gets its own copy of the V tap and every lane its own copy of the U taps,
  // because each tap bit reaches about 20 gates of a multiplier.
  (* keep *) logic [1:0][7:0][11:0] tap_v_e6;
  (* keep *) logic [95:0] taps_u_e6 [2];

  always_ff @(posedge weights_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int column = 0; column < 8; column++) begin
        tap_v_e6[lane][column] <= tap_v_selected[lane];
      end
      taps_u_e6[lane] <= taps_u_e5;
    end
  end

  // tap products
  // E7 holds ku * kv + 64 in carry-save form, so E8 only adds and fixes the tie.
  logic [1:0][7:0][23:0] sum_e7;
  logic [1:0][7:0][23:0] carry_e7;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    for (genvar column = 0; column < 8; column++) begin : gen_column
      logic [6:0][23:0] rows;
      logic [1:0][23:0] product;

      aq_booth_rows #(
        .A_WIDTH(12),
        .B_WIDTH(12),
        .WIDTH  (24),
        .ADDEND (24'd64)
      ) booth (
        .a   (taps_u_e6[lane][12*column+:12]),
        .b   (tap_v_e6[lane][column]),
        .rows(rows)
      );

      aq_carry_save #(
        .WIDTH (24),
        .INPUTS(7)
      ) adder (
        .rows_in (rows),
        .rows_out(product)
      );

      always_ff @(posedge weights_clk) begin
        sum_e7[lane][column] <= product[0];
        carry_e7[lane][column] <= product[1];
      end
    end
  end

  // sat(rne(product, 7), 16)
  // With 64 added ahead, the low 7 bits are zero exactly at a tie, and clearing the last bit
  // then rounds to even.
  function automatic logic [15:0] to_weight(logic [23:0] total);
    logic        tie;
    logic [16:0] rounded;
    tie = total[6:0] == 7'd0;
    rounded = {total[23:8], total[7] && !tie};
    if (rounded[16] != rounded[15]) begin
      to_weight = {rounded[16], {15{!rounded[16]}}};
    end else begin
      to_weight = rounded[15:0];
    end
  endfunction

  // Weights, one copy for the real and one for the imaginary multiplier.
  (* keep *) logic [1:0][7:0][15:0] weight_re_e8;
  (* keep *) logic [1:0][7:0][15:0] weight_im_e8;

  always_ff @(posedge weights_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int column = 0; column < 8; column++) begin
        weight_re_e8[lane][column] <= to_weight(sum_e7[lane][column] + carry_e7[lane][column]);
        weight_im_e8[lane][column] <= to_weight(sum_e7[lane][column] + carry_e7[lane][column]);
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      weights_lane0_re_e8[16*column+:16] = weight_re_e8[0][column];
      weights_lane0_im_e8[16*column+:16] = weight_im_e8[0][column];
      weights_lane1_re_e8[16*column+:16] = weight_re_e8[1][column];
      weights_lane1_im_e8[16*column+:16] = weight_im_e8[1][column];
    end
  end

endmodule
