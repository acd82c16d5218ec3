// Register chain that delays a bus by a fixed number of cycles, each stage on a clock gate of its
// own. A stage takes its input only in the cycles that stage_valid gives for it (the valid
// marker of the data at the stage's input), and holds its value otherwise. The data is read only
// where its marker is valid, so held values are never seen.
module aq_gated_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [STAGES-1:0] stage_valid,
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  logic [STAGES:0][WIDTH-1:0] chain;

  assign chain[0] = data_in;

  for (genvar index = 0; index < STAGES; index++) begin : gen_stage
    logic             stage_clk;
    logic [WIDTH-1:0] stage;

    aq_clock_gate gate (
      .clk        (clk),
      .enable     (stage_valid[index]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= chain[index];
    end

    assign chain[index + 1] = stage;
  end

  assign data_out = chain[STAGES];

endmodule
