// Tree of 3:2 adders that reduces rows to fewer rows of the same sum, modulo 2^WIDTH
module aq_carry_save #(
  parameter int WIDTH = 32,
  parameter int INPUTS = 10,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // rows left after each level
  function automatic int rows_at(int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > OUTPUTS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Each level adds the rows in groups of three and passes the rest on.
  always_comb begin
    logic [INPUTS-1:0][WIDTH-1:0] current;
    logic [INPUTS-1:0][WIDTH-1:0] next;
    current = rows_in;
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
        next[2*group+1] = ((current[3*group] & current[3*group+1]) | (current[3*group] & current[3*group+2])
                          | (current[3*group+1] & current[3*group+2])) << 1;
      end
      for (int row = 3 * (rows_at(level) / 3); row < rows_at(level); row++) begin
        next[row-rows_at(level)/3] = current[row];
      end
      current = next;
    end
    for (int row = 0; row < OUTPUTS; row++) begin
      rows_out[row] = row < rows_at(LEVELS) ? current[row] : '0;
    end
  end

endmodule
