// Facet phase of each visibility, split into a quadrant and a residual angle.
// The three products of the coordinates with the facet's coefficients are formed modulo 2^40
// in carry-save form over E3 and E4, with the rounding constant of rne(p40, 8) among them. E5
// adds the two rows, fixes the tie and splits the phase. The result waits in a delay line for
// the rotator.
// Each stage is on a clock gate of its own, open in the cycle in which the valid marker of a
// visibility stands at the stage's input (valid_e[k] for the register at E(k+1)): the phase
// takes a new value once a visibility and facet, every fourth cycle in a batch.
module aq_phase (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [16:1] valid_e,
  input  logic [19:0] u_e1,
  input  logic [19:0] v_e1,
  input  logic [19:0] w_e1,
  input  logic [31:0] cu_e1,
  input  logic [31:0] cv_e1,
  input  logic [31:0] cw_e1,
  output logic [1:0]  quadrant_e17,
  output logic [29:0] residual_e17
);

  // operands
  // Each product takes two copies of both operands, so that no register bit reaches more than
  // about 20 gates of its Booth rows.
  (* keep *) logic [2:0][1:0][19:0] coordinate_e2;
  (* keep *) logic [2:0][1:0][31:0] coefficient_e2;

  logic [5:2] stage_clk;

  for (genvar k = 2; k <= 5; k++) begin : gen_gate
    aq_clock_gate gate (
      .clk        (clk),
      .enable     (valid_e[k-1]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int copy = 0; copy < 2; copy++) begin
      coordinate_e2[0][copy] <= u_e1;
      coordinate_e2[1][copy] <= v_e1;
      coordinate_e2[2][copy] <= w_e1;
      coefficient_e2[0][copy] <= cu_e1;
      coefficient_e2[1][copy] <= cv_e1;
      coefficient_e2[2][copy] <= cw_e1;
    end
  end

  // products
  // Each product leaves E3 as three rows and the nine rows are reduced to two at E4, because the
  // 11 Booth rows of a 20-bit coordinate are too deep for one cycle.
  logic [2:0][39:0] product_e3 [3];

  for (genvar term = 0; term < 3; term++) begin : gen_term
    logic [10:0][39:0] rows;
    logic [2:0][39:0]  product;

    aq_booth_rows #(
      .A_WIDTH(32),
      .B_WIDTH(20),
      .WIDTH  (40),
      .ADDEND (term == 0 ? 40'd128 : 40'd0),
      .COPIES (2)
    ) booth (
      .a   ({coefficient_e2[term][1], coefficient_e2[term][0]}),
      .b   ({coordinate_e2[term][1], coordinate_e2[term][0]}),
      .rows(rows)
    );

    aq_carry_save #(
      .WIDTH  (40),
      .INPUTS (11),
      .OUTPUTS(3)
    ) adder (
      .rows_in (rows),
      .rows_out(product)
    );

    always_ff @(posedge stage_clk[3]) begin
      product_e3[term] <= product;
    end
  end

  // dot product
  logic [1:0][39:0] dot;
  logic [1:0][39:0] dot_e4;

  aq_carry_save #(
    .WIDTH (40),
    .INPUTS(9)
  ) dot_adder (
    .rows_in ({product_e3[2], product_e3[1], product_e3[0]}),
    .rows_out(dot)
  );

  always_ff @(posedge stage_clk[4]) begin
    dot_e4 <= dot;
  end

  // phase = rne(p40, 8) modulo one turn
  // The low 8 bits of p40 + 128 are zero exactly at a tie, where the last bit is cleared.
  logic [39:0] total;
  logic        tie;
  logic [31:0] turns;
  logic [1:0]  quadrant_e5;
  logic [29:0] residual_e5;

  assign total = dot_e4[0] + dot_e4[1];
  assign tie = total[7:0] == 8'd0;
  assign turns = {total[39:9], total[8] && !tie};

  always_ff @(posedge stage_clk[5]) begin
    quadrant_e5 <= turns[31:30] + 2'(turns[29]);
    residual_e5 <= turns[29:0];
  end

  aq_gated_delay_line #(
    .WIDTH (32),
    .STAGES(12)
  ) delay (
    .clk        (clk),
    .test_enable(test_enable),
    .stage_valid(valid_e[16:5]),
    .data_in    ({quadrant_e5, residual_e5}),
    .data_out   ({quadrant_e17, residual_e17})
  );

endmodule
