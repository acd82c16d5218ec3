// One row lane of the kernel array.
// Every cycle the lane multiplies the 8 cells of its row by their weights, real and imaginary
// parts apart, and adds the 8 products of each part over E10 to E12. The row sums of the 4 row
// pairs of a visibility go into a 40-bit accumulator that the first row pair clears, so the
// lane's total stands in the accumulator after E16.
// The products, the adder tree and the accumulator are on one clock gate, which open holds open
// from the first row pair of a visibility at E8 to its last at E15: the lane idles between
// passes and while the tables are loaded. The reset markers of the first row pair stay on the
// free clock.
module aq_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         open,
  input  logic         first_e8,
  input  logic [255:0] cells_e8,
  input  logic [127:0] weights_re_e8,
  input  logic [127:0] weights_im_e8,
  output logic [39:0]  total_re_e16,
  output logic [39:0]  total_im_e16
);

  // products
  // A whole 16 x 16 product does not fit one cycle, so E9 holds it in carry-save form and the
  // carry-propagate add comes at E10. The products are formed modulo 2^33, which is exact for
  // the pair sums of E10.
  logic [32:0] sum_re_e9 [8];
  logic [32:0] sum_im_e9 [8];
  logic [32:0] carry_re_e9 [8];
  logic [32:0] carry_im_e9 [8];
  logic        lane_clk;

  aq_clock_gate gate (
    .clk        (clk),
    .enable     (open),
    .test_enable(test_enable),
    .gated_clk  (lane_clk)
  );

  for (genvar column = 0; column < 8; column++) begin : gen_column
    logic [8:0][32:0] rows_re;
    logic [8:0][32:0] rows_im;
    logic [1:0][32:0] product_re;
    logic [1:0][32:0] product_im;

    aq_booth_rows #(
      .A_WIDTH(16),
      .B_WIDTH(16),
      .WIDTH  (33)
    ) booth_re (
      .a   (cells_e8[32*column+:16]),
      .b   (weights_re_e8[16*column+:16]),
      .rows(rows_re)
    );

    aq_booth_rows #(
      .A_WIDTH(16),
      .B_WIDTH(16),
      .WIDTH  (33)
    ) booth_im (
      .a   (cells_e8[32*column+16+:16]),
      .b   (weights_im_e8[16*column+:16]),
      .rows(rows_im)
    );

    aq_carry_save #(
      .WIDTH (33),
      .INPUTS(9)
    ) adder_re (
      .rows_in (rows_re),
      .rows_out(product_re)
    );

    aq_carry_save #(
      .WIDTH (33),
      .INPUTS(9)
    ) adder_im (
      .rows_in (rows_im),
      .rows_out(product_im)
    );

    always_ff @(posedge lane_clk) begin
      sum_re_e9[column] <= product_re[0];
      sum_im_e9[column] <= product_im[0];
      carry_re_e9[column] <= product_re[1];
      carry_im_e9[column] <= product_im[1];
    end
  end

  // adder tree
  logic signed [32:0] pair_re_e10 [4];
  logic signed [32:0] pair_im_e10 [4];
  logic signed [33:0] half_re_e11 [2];
  logic signed [33:0] half_im_e11 [2];
  logic signed [34:0] row_re_e12;
  logic signed [34:0] row_im_e12;

  always_ff @(posedge lane_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_re_e10[pair] <= sum_re_e9[2*pair] + carry_re_e9[2*pair] + sum_re_e9[2*pair+1] + carry_re_e9[2*pair+1];
      pair_im_e10[pair] <= sum_im_e9[2*pair] + carry_im_e9[2*pair] + sum_im_e9[2*pair+1] + carry_im_e9[2*pair+1];
    end
    for (int half = 0; half < 2; half++) begin
      half_re_e11[half] <= 34'(pair_re_e10[2*half]) + 34'(pair_re_e10[2*half+1]);
      half_im_e11[half] <= 34'(pair_im_e10[2*half]) + 34'(pair_im_e10[2*half+1]);
    end
    row_re_e12 <= 35'(half_re_e11[0]) + 35'(half_re_e11[1]);
    row_im_e12 <= 35'(half_im_e11[0]) + 35'(half_im_e11[1]);
  end

  // first row pair
  // The clear reaches 80 accumulator bits, so it is registered in 8 copies of 10 bits each.
  logic            first_e9;
  logic            first_e10;
  logic            first_e11;
  (* keep *) logic clear_e12 [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_e9 <= 1'b0;
      first_e10 <= 1'b0;
      first_e11 <= 1'b0;
      for (int copy = 0; copy < 8; copy++) begin
        clear_e12[copy] <= 1'b0;
      end
    end else begin
      first_e9 <= first_e8;
      first_e10 <= first_e9;
      first_e11 <= first_e10;
      for (int copy = 0; copy < 8; copy++) begin
        clear_e12[copy] <= first_e11;
      end
    end
  end

  // row accumulator
  logic [39:0] kept_re;
  logic [39:0] kept_im;

  for (genvar part = 0; part < 4; part++) begin : gen_kept
    assign kept_re[10*part+:10] = total_re_e16[10*part+:10] & {10{!clear_e12[part]}};
    assign kept_im[10*part+:10] = total_im_e16[10*part+:10] & {10{!clear_e12[part+4]}};
  end

  always_ff @(posedge lane_clk) begin
    total_re_e16 <= kept_re + 40'(row_re_e12);
    total_im_e16 <= kept_im + 40'(row_im_e12);
  end

endmodule
