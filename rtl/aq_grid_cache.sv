// Grid cache: eight banks holding two 64 x 64 tiles, and the read path that turns a row pair into 8 cells per lane.
//
// Banks 0 to 3 hold the even tile rows and feed lane 0, banks 4 to 7 the odd rows and lane 1. For each row pair,
// the decode has marked which of the lane's 3 words every bank holds, and the bank registers its read address
// beside the macro (E3). The data is captured beside the bank (E5), registered again at the lane's edge (E6),
// rotated into word order (E7) and shifted to the support's first column with zeros outside the tile (E8).
// The read path's registers are on one clock gate, open from a row pair's request to the edge after its cells
// leave E8, so that the cells fall back to zeros before the path idles between passes.
module aq_grid_cache (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              pair_valid,
  input  logic              pair_first,
  input  logic              pair_slot,
  input  logic [1:0][4:0]   pair_lane_row,
  input  logic [1:0]        pair_lane_ok,
  input  logic [1:0][1:0]   pair_lane_rotation,
  input  logic [7:0]        pair_bank_read,
  input  logic [7:0][1:0]   pair_bank_word,
  input  logic [1:0]        pair_cell_offset,
  input  logic [7:0]        pair_cell_ok,

  input  logic [1:0]        fill_valid,
  input  logic [1:0][1:0]   fill_bank,
  input  logic [1:0][7:0]   fill_address,
  input  logic [1:0][127:0] fill_data,
  output logic [7:0]        fill_written,

  output logic              cells_valid_e8,
  output logic              cells_first_e8,
  output logic [255:0]      cells_lane0_e8,
  output logic [255:0]      cells_lane1_e8
);

  // banks
  logic [7:0][127:0] data_e5;
  logic              path_clk;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int LANE = bank / 4;
    localparam logic [1:0] POSITION = 2'(bank % 4);

    logic       read_request;
    logic [7:0] read_address;

    // The decode has already worked out this bank's word, so only the row pair's bounds gate the request here.
    assign read_request = pair_valid && pair_lane_ok[LANE] && pair_bank_read[bank];
    assign read_address = {pair_slot, pair_lane_row[LANE], pair_bank_word[bank]};

    aq_grid_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .read_clk     (path_clk),
      .read_request (read_request),
      .read_address (read_address),
      .fill_valid   (fill_valid[LANE] && (fill_bank[LANE] == POSITION)),
      .fill_address (fill_address[LANE]),
      .fill_data    (fill_data[LANE]),
      .fill_written (fill_written[bank]),
      .data_e5      (data_e5[bank])
    );
  end

  // read path gate
  logic valid_e6;
  logic valid_e7;
  logic path_open;

  assign path_open = pair_valid || (|valid_tag) || valid_e6 || valid_e7 || cells_valid_e8;

  aq_clock_gate path_gate (
    .clk        (clk),
    .enable     (path_open),
    .test_enable(test_enable),
    .gated_clk  (path_clk)
  );

  // row-pair tags from E3 to E5
  logic [2:0]            valid_tag;
  logic [2:0]            first_tag;
  logic [2:0][1:0][1:0]  rotation_tag;
  logic [2:0][1:0]       lane_ok_tag;
  logic [2:0][1:0]       offset_tag;
  logic [2:0][7:0]       cell_ok_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_tag <= 3'b000;
    end else begin
      valid_tag <= {valid_tag[1:0], pair_valid};
    end
  end

  always_ff @(posedge path_clk) begin
    first_tag <= {first_tag[1:0], pair_first};
    rotation_tag <= {rotation_tag[1:0], pair_lane_rotation};
    lane_ok_tag <= {lane_ok_tag[1:0], pair_lane_ok};
    offset_tag <= {offset_tag[1:0], pair_cell_offset};
    cell_ok_tag <= {cell_ok_tag[1:0], pair_cell_ok};
  end

  // E6 lane edge
  logic [7:0][127:0] data_e6;
  logic              first_e6;
  logic [1:0]        lane_ok_e6;
  logic [1:0]        offset_e6;
  logic [7:0]        cell_ok_e6;

  // One-hot word selects, one copy for every 32 mux inputs.
  (* keep *) logic [1:0][2:0][3:0][3:0] rotation_select_e6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e6 <= 1'b0;
    end else begin
      valid_e6 <= valid_tag[2];
    end
  end

  always_ff @(posedge path_clk) begin
    data_e6 <= data_e5;
    first_e6 <= first_tag[2];
    lane_ok_e6 <= lane_ok_tag[2];
    offset_e6 <= offset_tag[2];
    cell_ok_e6 <= cell_ok_tag[2];
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 3; word++) begin
        for (int position = 0; position < 4; position++) begin
          for (int copy = 0; copy < 4; copy++) begin
            rotation_select_e6[lane][word][position][copy] <= (2'(rotation_tag[2][lane] + 2'(word)) == 2'(position));
          end
        end
      end
    end
  end

  // E7 bank rotation
  logic [1:0][2:0][127:0] words_e7;
  logic                   first_e7;

  // One-hot cell selects with the tile bounds folded in, in two copies that each drive 16 bits
  // of one cell, so that no select drives more than 32 loads after layout repair.
  (* keep *) logic [1:0][7:0][3:0] alignment_select_e7;
  (* keep *) logic [1:0][7:0][3:0] alignment_select_high_e7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e7 <= 1'b0;
    end else begin
      valid_e7 <= valid_e6;
    end
  end

  always_ff @(posedge path_clk) begin
    first_e7 <= first_e6;
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 3; word++) begin
        for (int copy = 0; copy < 4; copy++) begin
          words_e7[lane][word][32*copy +: 32] <=
              ({32{rotation_select_e6[lane][word][0][copy]}} & data_e6[4*lane + 0][32*copy +: 32])
            | ({32{rotation_select_e6[lane][word][1][copy]}} & data_e6[4*lane + 1][32*copy +: 32])
            | ({32{rotation_select_e6[lane][word][2][copy]}} & data_e6[4*lane + 2][32*copy +: 32])
            | ({32{rotation_select_e6[lane][word][3][copy]}} & data_e6[4*lane + 3][32*copy +: 32]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int shift = 0; shift < 4; shift++) begin
          alignment_select_e7[lane][i][shift] <= valid_e6
                                                    && lane_ok_e6[lane]
                                                    && cell_ok_e6[i]
                                                    && (offset_e6 == 2'(shift));
          alignment_select_high_e7[lane][i][shift] <= valid_e6
                                                         && lane_ok_e6[lane]
                                                         && cell_ok_e6[i]
                                                         && (offset_e6 == 2'(shift));
        end
      end
    end
  end

  // E8 cell alignment
  logic [1:0][11:0][31:0] row_cells;
  logic [1:0][7:0][31:0]  cells_e8;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 12; i++) begin
        row_cells[lane][i] = words_e7[lane][i / 4][32*(i % 4) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cells_valid_e8 <= 1'b0;
    end else begin
      cells_valid_e8 <= valid_e7;
    end
  end

  always_ff @(posedge path_clk) begin
    cells_first_e8 <= first_e7;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 8; i++) begin
        cells_e8[lane][i][15:0] <= ({16{alignment_select_e7[lane][i][0]}} & row_cells[lane][i + 0][15:0])
                                    | ({16{alignment_select_e7[lane][i][1]}} & row_cells[lane][i + 1][15:0])
                                    | ({16{alignment_select_e7[lane][i][2]}} & row_cells[lane][i + 2][15:0])
                                    | ({16{alignment_select_e7[lane][i][3]}} & row_cells[lane][i + 3][15:0]);
        cells_e8[lane][i][31:16] <= ({16{alignment_select_high_e7[lane][i][0]}} & row_cells[lane][i + 0][31:16])
                                     | ({16{alignment_select_high_e7[lane][i][1]}} & row_cells[lane][i + 1][31:16])
                                     | ({16{alignment_select_high_e7[lane][i][2]}} & row_cells[lane][i + 2][31:16])
                                     | ({16{alignment_select_high_e7[lane][i][3]}} & row_cells[lane][i + 3][31:16]);
      end
    end
  end

  assign cells_lane0_e8 = cells_e8[0];
  assign cells_lane1_e8 = cells_e8[1];

endmodule
