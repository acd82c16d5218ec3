// Register chain that delays a bus by a fixed number of cycles; taps gives every stage, the
// first at index 0
module aq_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out,
  output logic [STAGES-1:0][WIDTH-1:0] taps
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
    if (RESET && rst) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
    end
  end

  assign data_out = stage[STAGES - 1];

  for (genvar index = 0; index < STAGES; index++) begin : gen_tap
    assign taps[index] = stage[index];
  end

endmodule
