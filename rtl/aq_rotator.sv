// Rotation unit, from the lane totals to the rotated term of a visibility.
// The lane sum is rounded and saturated to Q4.22, turned by the quadrant in whole quarter turns,
// and then by the residual angle in 20 CORDIC iterations, one a cycle. The gain correction
// scales both parts by 1/K and rounds them to Q8.24 at E42.
// Each stage is on a clock gate of its own, open in the cycle in which the valid marker of a
// visibility stands at the stage's input (valid_e[k] for the register at E(k+1)): the rotator
// takes a new value once a visibility and facet, every fourth cycle in a batch, and holds it in
// between, where the accumulator reads no term.
module aq_rotator (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [41:16] valid_e,
  input  logic [39:0] lane0_re_e16,
  input  logic [39:0] lane0_im_e16,
  input  logic [39:0] lane1_re_e16,
  input  logic [39:0] lane1_im_e16,
  input  logic [1:0]  quadrant_e17,
  input  logic [29:0] residual_e17,
  output logic [31:0] term_i_e42,
  output logic [31:0] term_q_e42
);

  // sat(rne(sum, 8), 26)
  function automatic logic [25:0] to_input(logic [37:0] sum);
    logic        round_up;
    logic [30:0] rounded;
    round_up = sum[7] && (sum[6:0] != 7'd0 || sum[8]);
    rounded = {sum[37], sum[37:8]} + 31'(round_up);
    if (rounded[30:25] != {6{rounded[30]}}) begin
      to_input = {rounded[30], {25{!rounded[30]}}};
    end else begin
      to_input = rounded[25:0];
    end
  endfunction

  // lane sum
  // Each lane total needs 37 bits and the sum 38, so the top bits of the accumulators are dropped.
  logic [37:0] sum_re_e17;
  logic [37:0] sum_im_e17;

  logic [42:17] stage_clk;

  for (genvar k = 17; k <= 42; k++) begin : gen_gate
    aq_clock_gate gate (
      .clk        (clk),
      .enable     (valid_e[k-1]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[17]) begin
    sum_re_e17 <= lane0_re_e16[37:0] + lane1_re_e16[37:0];
    sum_im_e17 <= lane0_im_e16[37:0] + lane1_im_e16[37:0];
  end

  // rotation input and quadrant decode
  // q = 1 gives (-im, re), q = 2 gives (-re, -im) and q = 3 gives (im, -re).
  // The swap of each part is registered in four copies, one for each quarter of the word.
  logic signed [25:0] input_re_e18;
  logic signed [25:0] input_im_e18;
  (* keep *) logic    swap_x_e18 [4];
  (* keep *) logic    swap_y_e18 [4];
  logic               negate_x_e18;
  logic               negate_y_e18;
  logic [29:0]        residual_e18;

  always_ff @(posedge stage_clk[18]) begin
    input_re_e18 <= to_input(sum_re_e17);
    input_im_e18 <= to_input(sum_im_e17);
    for (int copy = 0; copy < 4; copy++) begin
      swap_x_e18[copy] <= quadrant_e17[0];
      swap_y_e18[copy] <= quadrant_e17[0];
    end
    negate_x_e18 <= quadrant_e17[0] ^ quadrant_e17[1];
    negate_y_e18 <= quadrant_e17[1];
    residual_e18 <= residual_e17;
  end

  // quadrant pre-rotation
  logic signed [25:0] source_x;
  logic signed [25:0] source_y;

  assign source_x[6:0] = swap_x_e18[0] ? input_im_e18[6:0] : input_re_e18[6:0];
  assign source_x[12:7] = swap_x_e18[1] ? input_im_e18[12:7] : input_re_e18[12:7];
  assign source_x[19:13] = swap_x_e18[2] ? input_im_e18[19:13] : input_re_e18[19:13];
  assign source_x[25:20] = swap_x_e18[3] ? input_im_e18[25:20] : input_re_e18[25:20];
  assign source_y[6:0] = swap_y_e18[0] ? input_re_e18[6:0] : input_im_e18[6:0];
  assign source_y[12:7] = swap_y_e18[1] ? input_re_e18[12:7] : input_im_e18[12:7];
  assign source_y[19:13] = swap_y_e18[2] ? input_re_e18[19:13] : input_im_e18[19:13];
  assign source_y[25:20] = swap_y_e18[3] ? input_re_e18[25:20] : input_im_e18[25:20];

  logic signed [27:0] x_e19;
  logic signed [27:0] y_e19;
  logic [29:0]        angle_e19;
  (* keep *) logic    clockwise_e19 [10];

  always_ff @(posedge stage_clk[19]) begin
    x_e19 <= (28'(source_x) ^ {28{negate_x_e18}}) + 28'(negate_x_e18);
    y_e19 <= (28'(source_y) ^ {28{negate_y_e18}}) + 28'(negate_y_e18);
    angle_e19 <= residual_e18;
    for (int copy = 0; copy < 10; copy++) begin
      clockwise_e19[copy] <= residual_e18[29];
    end
  end

  // iterations
  // The residual is at most 1/8 turn, and from the third iteration on |z| after iteration k is
  // below 2^(30-k) units of 2^-32 turn, so the angle is carried one bit narrower each time.
  logic signed [27:0] x [21];
  logic signed [27:0] y [21];
  logic [29:0]        angle [21];
  logic [9:0]         clockwise [21];

  assign x[0] = x_e19;
  assign y[0] = y_e19;
  assign angle[0] = angle_e19;
  for (genvar copy = 0; copy < 10; copy++) begin : gen_clockwise_first
    assign clockwise[0][copy] = clockwise_e19[copy];
  end

  localparam int ANGLES [20] = '{
    536870912, 316933406, 167458907, 85004756, 42667331,
    21354465, 10679838, 5340245, 2670163, 1335087,
    667544, 333772, 166886, 83443, 41722,
    20861, 10430, 5215, 2608, 1304
  };

  for (genvar k = 0; k < 20; k++) begin : gen_iteration
    localparam int IN_WIDTH = k < 3 ? 30 : 32 - k;
    localparam int OUT_WIDTH = k < 2 ? 30 : 31 - k;

    logic [OUT_WIDTH-1:0] angle_next;

    aq_cordic_stage #(
      .STAGE          (k),
      .ANGLE          (ANGLES[k]),
      .ANGLE_IN_WIDTH (IN_WIDTH),
      .ANGLE_OUT_WIDTH(OUT_WIDTH)
    ) stage (
      .clk          (stage_clk[20+k]),
      .x_in         (x[k]),
      .y_in         (y[k]),
      .angle_in     (angle[k][IN_WIDTH-1:0]),
      .clockwise_in (clockwise[k]),
      .x_out        (x[k+1]),
      .y_out        (y[k+1]),
      .angle_out    (angle_next),
      .clockwise_out(clockwise[k+1])
    );

    assign angle[k+1] = 30'($signed(angle_next));
  end

  // gain correction
  aq_gain gain_i (
    .clk_e40   (stage_clk[40]),
    .clk_e41   (stage_clk[41]),
    .clk_e42   (stage_clk[42]),
    .value_e39 (x[20]),
    .result_e42(term_i_e42)
  );

  aq_gain gain_q (
    .clk_e40   (stage_clk[40]),
    .clk_e41   (stage_clk[41]),
    .clk_e42   (stage_clk[42]),
    .value_e39 (y[20]),
    .result_e42(term_q_e42)
  );

endmodule
