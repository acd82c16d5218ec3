// Radix-4 Booth rows of a signed product, to be added in carry-save form.
// The rows add up to a * b + ADDEND modulo 2^WIDTH. Each row keeps its sign as an inverted top
// bit, and the -2^k that this leaves out is gathered with ADDEND into a constant row, so no row
// is sign-extended. The +1 of a negated row rides in the two free low bits of the next row.
module aq_booth_rows #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 16,
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter int               COPIES = 1
) (
  // Each copy of a serves a share of the rows and each copy of b a share of the bits of every
  // row, so that no register bit reaches more than about 20 gates.
  input  logic [COPIES-1:0][A_WIDTH-1:0]  a,
  input  logic [COPIES-1:0][B_WIDTH-1:0]  b,
  output logic [B_WIDTH/2:0][WIDTH-1:0]   rows
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;

  // ADDEND less the top bit of every row
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = ADDEND;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return value;
  endfunction

  logic [DIGITS-1:0] negative;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [COPIES-1:0]    flip;
    logic [ROW_WIDTH:0]   a_wide;
    logic [ROW_WIDTH-1:0] value;

    // The digit codes are kept as wires, so that synthesis does not fold them into every bit of
    // the row, which would load each bit of b once per row bit.
    (* keep *) logic [COPIES-1:0] one;
    (* keep *) logic [COPIES-1:0] two;

    for (genvar copy = 0; copy < COPIES; copy++) begin : gen_code
      logic [B_WIDTH:0] b_shifted;
      logic [2:0]       triple;

      assign b_shifted = {b[copy], 1'b0};
      assign triple = b_shifted[2*digit+:3];
      assign one[copy] = triple[0] ^ triple[1];
      assign two[copy] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
      assign flip[copy] = triple[2];
    end

    assign a_wide = {a[digit*COPIES/DIGITS][A_WIDTH-1], a[digit*COPIES/DIGITS], 1'b0};

    always_comb begin
      for (int bit_index = 0; bit_index < ROW_WIDTH; bit_index++) begin
        value[bit_index] = ((one[bit_index*COPIES/ROW_WIDTH] && a_wide[bit_index+1])
                           || (two[bit_index*COPIES/ROW_WIDTH] && a_wide[bit_index]))
                           ^ flip[bit_index*COPIES/ROW_WIDTH];
      end
    end

    assign negative[digit] = flip[0];

    // row with the +1 of the row before
    if (digit == 0) begin : gen_first
      assign rows[digit] = WIDTH'({!value[ROW_WIDTH-1], value[ROW_WIDTH-2:0]});
    end else begin : gen_next
      assign rows[digit] = (WIDTH'({!value[ROW_WIDTH-1], value[ROW_WIDTH-2:0]}) << (2 * digit))
                         | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // The +1 of the last row goes into the constant row, which must be zero there. That holds for
  // A_WIDTH >= B_WIDTH with bit B_WIDTH - 2 of ADDEND clear, as in every use here.
  assign rows[DIGITS] = constant_row() | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
