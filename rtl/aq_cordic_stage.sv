// One CORDIC iteration in rotation mode, with rne on the shifted operands
module aq_cordic_stage #(
  parameter int STAGE = 0,
  parameter int ANGLE = 536870912,
  parameter int ANGLE_IN_WIDTH = 30,
  parameter int ANGLE_OUT_WIDTH = 30
) (
  input  logic                       clk,
  input  logic signed [27:0]         x_in,
  input  logic signed [27:0]         y_in,
  input  logic [ANGLE_IN_WIDTH-1:0]  angle_in,
  input  logic [4:0]                 clockwise_in,
  output logic signed [27:0]         x_out,
  output logic signed [27:0]         y_out,
  output logic [ANGLE_OUT_WIDTH-1:0] angle_out,
  output logic [4:0]                 clockwise_out
);

  // rounding bits of a shift by STAGE
  localparam logic [27:0] LOWEST = 28'd1 << STAGE;
  localparam logic [27:0] HALF = LOWEST >> 1;
  localparam logic [27:0] BELOW_HALF = HALF - 28'd1;

  logic signed [27:0] shifted_x;
  logic signed [27:0] shifted_y;
  (* keep *) logic    round_x;
  (* keep *) logic    round_y;

  assign shifted_x = x_in >>> STAGE;
  assign shifted_y = y_in >>> STAGE;
  assign round_x = (x_in & HALF) != 28'd0 && ((x_in & BELOW_HALF) != 28'd0 || (x_in & LOWEST) != 28'd0);
  assign round_y = (y_in & HALF) != 28'd0 && ((y_in & BELOW_HALF) != 28'd0 || (y_in & LOWEST) != 28'd0);

  // Subtracting s + r is done as adding ~s with a carry of !r, so the rounding increment rides on
  // the carry-in of the one adder. The rounding bits are kept as wires, which stops synthesis from
  // spreading their OR trees into the carry network and loading the low bits many times over.
  // clockwise_in holds five copies of z < 0, two for the halves of x, two for y and one for z.
  logic [27:0]                flip_x;
  logic [27:0]                flip_y;
  logic signed [27:0]         x_next;
  logic signed [27:0]         y_next;
  logic [ANGLE_OUT_WIDTH-1:0] angle_next;

  localparam logic [ANGLE_OUT_WIDTH-1:0] STEP = ANGLE_OUT_WIDTH'(ANGLE);

  assign flip_x = {{14{!clockwise_in[1]}}, {14{!clockwise_in[0]}}};
  assign flip_y = {{14{clockwise_in[3]}}, {14{clockwise_in[2]}}};
  assign x_next = x_in + (shifted_y ^ flip_x) + 28'(round_y ^ !clockwise_in[0]);
  assign y_next = y_in + (shifted_x ^ flip_y) + 28'(round_x ^ clockwise_in[2]);
  assign angle_next = angle_in[ANGLE_OUT_WIDTH-1:0] + (clockwise_in[4] ? STEP : -STEP);

  (* keep *) logic clockwise_copy [5];

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    angle_out <= angle_next;
    for (int copy = 0; copy < 5; copy++) begin
      clockwise_copy[copy] <= angle_next[ANGLE_OUT_WIDTH-1];
    end
  end

  assign clockwise_out = {clockwise_copy[4], clockwise_copy[3], clockwise_copy[2], clockwise_copy[1], clockwise_copy[0]};

endmodule
