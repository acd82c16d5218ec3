// CORDIC gain correction of one part, rounded to Q8.24
// Each stage has its own clock, from the rotator's stage gates.
module aq_gain (
  input  logic        clk_e40,
  input  logic        clk_e41,
  input  logic        clk_e42,
  input  logic [27:0] value_e39,
  output logic [31:0] result_e42
);

  // x * G + 2^15 in carry-save form at E40, added up at E41
  localparam logic [19:0] GAIN = 20'd159188;

  logic [10:0][45:0] rows;
  logic [1:0][45:0]  product;
  logic [45:0]       sum_e40;
  logic [45:0]       carry_e40;
  logic [45:0]       total_e41;

  aq_booth_rows #(
    .A_WIDTH(28),
    .B_WIDTH(20),
    .WIDTH  (46),
    .ADDEND (46'd32768)
  ) booth (
    .a   (value_e39),
    .b   (GAIN),
    .rows(rows)
  );

  aq_carry_save #(
    .WIDTH (46),
    .INPUTS(11)
  ) adder (
    .rows_in (rows),
    .rows_out(product)
  );

  always_ff @(posedge clk_e40) begin
    sum_e40 <= product[0];
    carry_e40 <= product[1];
  end

  always_ff @(posedge clk_e41) begin
    total_e41 <= sum_e40 + carry_e40;
  end

  // rne(product, 16)
  // The low 16 bits of the total are zero exactly at a tie, where the last bit is cleared.
  logic        tie;
  logic [29:0] rounded;

  assign tie = total_e41[15:0] == 16'd0;
  assign rounded = {total_e41[45:17], total_e41[16] && !tie};

  always_ff @(posedge clk_e42) begin
    result_e42 <= {{2{rounded[29]}}, rounded};
  end

endmodule
