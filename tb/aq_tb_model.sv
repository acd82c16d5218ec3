// Bit-exact arithmetic of the degridder, used by the testbench scoreboard
package aq_tb_model;

  localparam logic [31:0] ID_VALUE = 32'hA9D0_0202;
  localparam logic [31:0] ID_REVISION_1 = 32'hA9D0_0102;
  localparam longint GAIN = 159188;
  localparam int LATENCY = 44;
  localparam int N_FILL = 16;
  localparam int N_RECORD = 2;
  localparam int TILE_BEATS = 512;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] BASE_KERNEL_U = 12'h400;
  localparam logic [11:0] BASE_KERNEL_V = 12'h800;
  localparam logic [11:0] BASE_FACET = 12'hC00;
  localparam logic [11:0] END_TABLES = 12'hE00;

  // One tile of 64 x 64 cells, {im, re} each, filled beat by beat
  class Tile;
    logic [31:0] cells [64][64];

    function void put_beat(int beat, logic [255:0] data);
      int pair;
      int word;
      pair = beat / 16;
      word = beat % 16;
      for (int c = 0; c < 4; c++) begin
        cells[2 * pair][4 * word + c] = data[32 * c +: 32];
        cells[2 * pair + 1][4 * word + c] = data[128 + 32 * c +: 32];
      end
    endfunction

    function logic [31:0] read(longint row, longint column);
      if (row < 0 || row > 63 || column < 0 || column > 63) return 32'd0;
      return cells[row][column];
    endfunction
  endclass

  // Datapath arithmetic. These are static methods because a simulator compiles a method once, where it
  // may inline a plain function at every call.
  class Reference;

    static function longint angle_step(int k);
      case (k)
        0: return 536870912;
        1: return 316933406;
        2: return 167458907;
        3: return 85004756;
        4: return 42667331;
        5: return 21354465;
        6: return 10679838;
        7: return 5340245;
        8: return 2670163;
        9: return 1335087;
        10: return 667544;
        11: return 333772;
        12: return 166886;
        13: return 83443;
        14: return 41722;
        15: return 20861;
        16: return 10430;
        17: return 5215;
        18: return 2608;
        default: return 1304;
      endcase
    endfunction

    // x / 2^s rounded to nearest, ties to even
    static function longint rne(longint x, int s);
      longint quotient;
      longint remainder;
      longint half;
      if (s == 0) return x;
      quotient = x >>> s;
      remainder = x - (quotient <<< s);
      half = longint'(1) <<< (s - 1);
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
      return quotient;
    endfunction

    static function longint sat(longint x, int n);
      longint top;
      longint bottom;
      top = (longint'(1) <<< (n - 1)) - 1;
      bottom = -(longint'(1) <<< (n - 1));
      if (x > top) return top;
      if (x < bottom) return bottom;
      return x;
    endfunction

    static function bit fits(longint x, int n);
      return x == sat(x, n);
    endfunction

    static function longint tap(logic [95:0] entry, int t);
      logic [11:0] bits;
      bits = entry[12 * t +: 12];
      return longint'($signed(bits));
    endfunction

    static function longint weight(longint ku, longint kv);
      return sat(rne(ku * kv, 7), 16);
    endfunction

    static function logic [31:0] facet_phase(logic [19:0] u, logic [19:0] v, logic [19:0] w,
                                                logic [31:0] cu, logic [31:0] cv, logic [31:0] cw);
      longint product;
      longint p40;
      longint rounded;
      product = longint'($signed(u)) * longint'($signed(cu))
              + longint'($signed(v)) * longint'($signed(cv))
              + longint'($signed(w)) * longint'($signed(cw));
      p40 = product & ((longint'(1) <<< 40) - 1);
      rounded = rne(p40, 8);
      return rounded[31:0];
    endfunction

    // Quadrant pre-rotation and 20 CORDIC steps, ahead of the gain. Returns 0
    // when a value leaves its stated width.
    static function bit cordic(longint c_re, longint c_im, logic [31:0] phase,
                                  output longint x_out, output longint y_out);
      int quadrant;
      longint x;
      longint y;
      longint z;
      longint x_step;
      longint y_step;
      logic [29:0] residual;
      bit in_range;
      in_range = 1;
      quadrant = (int'(phase[31:30]) + int'(phase[29])) % 4;
      residual = phase[29:0];
      z = longint'($signed(residual));
      case (quadrant)
        0: begin x = c_re; y = c_im; end
        1: begin x = -c_im; y = c_re; end
        2: begin x = -c_re; y = -c_im; end
        default: begin x = c_im; y = -c_re; end
      endcase
      for (int k = 0; k < 20; k++) begin
        x_step = rne(y, k);
        y_step = rne(x, k);
        if (z >= 0) begin
          x = x - x_step;
          y = y + y_step;
          z = z - angle_step(k);
        end else begin
          x = x + x_step;
          y = y - y_step;
          z = z + angle_step(k);
        end
        if (!fits(x, 28) || !fits(y, 28) || !fits(z, 32)) in_range = 0;
      end
      x_out = x;
      y_out = y;
      return in_range;
    endfunction

    // rotation and gain
    static function bit rotate(longint c_re, longint c_im, logic [31:0] phase,
                                  output longint i_out, output longint q_out);
      longint x;
      longint y;
      bit in_range;
      in_range = cordic(c_re, c_im, phase, x, y);
      i_out = rne(x * GAIN, 16);
      q_out = rne(y * GAIN, 16);
      if (!fits(i_out, 32) || !fits(q_out, 32)) in_range = 0;
      return in_range;
    endfunction

    // Rotation input of one visibility for one facet. Returns 0 when the sum leaves its width.
    static function bit rotation_input(logic [63:0] record, logic [255:0] facet,
                                          logic [95:0] kernel_u, logic [95:0] kernel_v, Tile tile,
                                          output longint c_re, output longint c_im);
      logic [19:0] u;
      logic [19:0] v;
      logic [15:0] u0_bits;
      logic [15:0] v0_bits;
      logic [31:0] cells_word;
      logic [15:0] part_re;
      logic [15:0] part_im;
      longint column0;
      longint row0;
      longint sum_re;
      longint sum_im;
      longint cell_weight;
      u = record[19:0];
      v = record[39:20];
      u0_bits = facet[111:96];
      v0_bits = facet[127:112];
      column0 = (longint'($signed(u)) >>> 8) - 3 - longint'($signed(u0_bits));
      row0 = (longint'($signed(v)) >>> 8) - 3 - longint'($signed(v0_bits));

      // weighted support
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          cells_word = tile.read(row0 + j, column0 + i);
          part_re = cells_word[15:0];
          part_im = cells_word[31:16];
          cell_weight = weight(tap(kernel_u, i), tap(kernel_v, j));
          sum_re += longint'($signed(part_re)) * cell_weight;
          sum_im += longint'($signed(part_im)) * cell_weight;
        end
      end

      c_re = sat(rne(sum_re, 8), 26);
      c_im = sat(rne(sum_im, 8), 26);
      return fits(sum_re, 38) && fits(sum_im, 38);
    endfunction

    // Term of one visibility for one facet. Returns 0 on a range violation.
    static function bit facet_term(logic [63:0] record, logic [255:0] facet,
                                      logic [95:0] kernel_u, logic [95:0] kernel_v, Tile tile,
                                      output longint i_term, output longint q_term);
      longint c_re;
      longint c_im;
      bit in_range;
      in_range = rotation_input(record, facet, kernel_u, kernel_v, tile, c_re, c_im);
      if (!rotate(c_re, c_im, facet_phase(record[19:0], record[39:20], record[59:40], facet[31:0], facet[63:32],
                                          facet[95:64]), i_term, q_term))
        in_range = 0;
      return in_range;
    endfunction

    static function longint accumulate(longint running, longint term);
      return sat(running + term, 32);
    endfunction

    // Deterministic 64-bit mixer for stimulus data
    static function longint unsigned mix64(longint unsigned x);
      longint unsigned z;
      z = x + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

  endclass

  // Stimulus numbers from a seed, the same in every simulator
  class Sequence;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      state = state + 1;
      return Reference::mix64(state);
    endfunction

    function int range(int low, int high);
      longint unsigned value;
      value = next();
      return low + int'(value[31:0] % (high - low + 1));
    endfunction
  endclass

endpackage
