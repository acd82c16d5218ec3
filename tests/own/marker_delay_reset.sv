// Proof for the surviving control mutant of aq_delay_line.sv:22 (release 1.2), which drops the
// reset of stage 22 of the marker line, so that stage loads stage 21 while the reset is asserted.
// We run the line and its mutant side by side from the core reset pin, each with the index line
// on the clock gates that its valid taps open, as in aq_datapath.
module marker_delay_reset #(
  // Shortest run of core_rst_n low, in core_clk edges (design plan, Minimum reset lengths: 4).
  // A run of 1 is below it, so the proof must fail (the check's own bad case).
  parameter int MIN_LOW = 4,
  // 1: the gate of index stage 1 in the mutant's copy never opens, so the checks on the gated
  // data must fail (their own bad case)
  parameter bit SHUT_GATE = 1'b0
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic [2:0] marker_in,            // {valid, first, last} at E1, free also in reset
  input logic [8:0] index_in
);
  logic rst;

  aq_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(core_rst_n),
    .rst        (rst)
  );

  // marker lines
  logic [2:0]       out_original;
  logic [2:0]       out_mutated;
  logic [37:0][2:0] taps_original;
  logic [37:0][2:0] taps_mutated;

  aq_delay_line #(
    .WIDTH (3),
    .STAGES(38),
    .RESET (1'b1)
  ) original (
    .clk     (clk),
    .rst     (rst),
    .data_in (marker_in),
    .data_out(out_original),
    .taps    (taps_original)
  );

  aq_delay_line_mutant #(
    .WIDTH (3),
    .STAGES(38),
    .RESET (1'b1)
  ) mutated (
    .clk     (clk),
    .rst     (rst),
    .data_in (marker_in),
    .data_out(out_mutated),
    .taps    (taps_mutated)
  );

  // index lines on the gates, as in aq_datapath
  logic [38:1] valid_original;
  logic [38:1] valid_mutated;
  logic [8:0]  index_original_e39;
  logic [8:0]  index_mutated_e39;

  assign valid_original[1] = marker_in[2];
  assign valid_mutated[1] = marker_in[2];
  for (genvar k = 2; k <= 38; k++) begin : gen_valid
    assign valid_original[k] = taps_original[k-2][2];
    assign valid_mutated[k] = taps_mutated[k-2][2];
  end

  aq_gated_delay_line #(
    .WIDTH (9),
    .STAGES(38)
  ) index_original (
    .clk        (clk),
    .test_enable(1'b0),
    .stage_valid(valid_original),
    .data_in    (index_in),
    .data_out   (index_original_e39)
  );

  aq_gated_delay_line #(
    .WIDTH (9),
    .STAGES(38)
  ) index_mutated (
    .clk        (clk),
    .test_enable(1'b0),
    .stage_valid(valid_mutated & ~{36'd0, SHUT_GATE, 1'b0}),
    .data_in    (index_in),
    .data_out   (index_mutated_e39)
  );

  // pin reset length
  // armed follows the first run of MIN_LOW low samples by the synchronizer's two edges, so the
  // checks start once that reset has reached the lines.
  logic [2:0] low_count = 3'd0;
  logic       long_low = 1'b0;
  logic       long_low_stage = 1'b0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    low_count <= core_rst_n ? 3'd0 : low_count == 3'd7 ? 3'd7 : low_count + 3'd1;
    if (!core_rst_n && low_count == 3'(MIN_LOW - 1)) long_low <= 1'b1;
    long_low_stage <= long_low;
    armed <= long_low_stage;
  end

  // reset runs on the lines
  // clean is cleared by the first edge of a reset and set by its second, which clears stage 22
  // of the mutant too.
  logic rst_before = 1'b0;
  logic clean = 1'b0;

  always_ff @(posedge clk) begin
    rst_before <= rst;
    if (rst) clean <= rst_before;
  end

  always_comb begin
    if (low_count != 3'd0 && low_count < 3'(MIN_LOW)) assume (!core_rst_n);

    // the lines' outputs
    if (armed && !rst) outputs_equal: assert (taps_original == taps_mutated && out_original == out_mutated);
    if (armed) others_equal: assert ({taps_original[37:23], taps_original[21:0]} == {taps_mutated[37:23], taps_mutated[21:0]});
    if (armed && out_original[2]) index_equal: assert (index_original_e39 == index_mutated_e39);

    // invariants for the induction
    if (armed && !rst) reset_run: assert (clean);
    if (clean) lines_equal: assert (taps_original == taps_mutated);
  end

  for (genvar j = 0; j < 38; j++) begin : gen_held
    always_comb begin
      if (clean && taps_original[j][2]) held_equal: assert (index_original.gen_stage[j].stage == index_mutated.gen_stage[j].stage);
    end
  end

  // reachable after a legal reset: a visibility at the mutated stage and one at the line's end
  always_comb begin
    cover (armed && !rst && taps_original[22][2] && out_original[2]);
  end
endmodule
