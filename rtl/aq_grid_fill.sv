// Fill port: takes tile beats at the west edge and carries them to the bank row in two register stages.
//
// Beat n of a tile holds word n[3:0] of row pair n[8:4], and both of its words go to bank (n[3:0] + n[8:4]) mod 4 of
// their group. A credit counter for every bank counts its free buffer words, taken when a beat is accepted and
// returned two edges after the bank writes a word. fill_ready is computed one cycle ahead for both outcomes of
// the current cycle's transfer, and also waits for the tile's slot to be released by the pass that read it.
module aq_grid_fill (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic               fill_last,
  input  logic [255:0]       fill_data,

  output logic [1:0]         word_valid,
  output logic [1:0][1:0]    word_bank,
  output logic [1:0][7:0]    word_address,
  output logic [1:0][127:0]  word_data,
  input  logic [7:0]         fill_written,

  input  logic               slot_release,
  input  logic               slot_release_slot,
  output logic               tile_done,
  output logic               tile_done_slot,
  output logic               error_fill
);

  // beat position
  logic [8:0] beat;
  logic       tile_parity;
  logic       beat_last;
  logic [1:0] beat_bank;
  logic [8:0] following_beat;
  logic [1:0] following_bank;
  logic       following_parity;
  logic       accept;

  // The banks of this beat and the next and the tile's end are kept in registers, off the path to fill_ready.
  logic [5:0] beat_after_next;
  logic [1:0] unused_word_bits;

  assign accept = fill_valid && fill_ready;
  assign following_beat = beat + 9'd1;
  assign beat_after_next = beat[5:0] + 6'd2;
  assign unused_word_bits = beat_after_next[3:2];
  assign following_parity = tile_parity ^ beat_last;

  // credits and slots after this edge, for both outcomes
  logic [7:0]      written_return;
  logic [7:0][1:0] credit;
  logic [7:0][1:0] credit_idle;
  logic [7:0][1:0] credit_taken;
  logic [1:0]      slot_free;
  logic [1:0]      slot_free_idle;
  logic [1:0]      slot_free_taken;
  logic            ready_idle;
  logic            ready_taken;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      credit_idle[bank] = credit[bank] + {1'b0, written_return[bank]};
      credit_taken[bank] = credit_idle[bank] - {1'b0, (2'(bank % 4) == beat_bank)};
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_free_idle[slot] = slot_free[slot] || (slot_release && (slot_release_slot == slot[0]));
      slot_free_taken[slot] = slot_free_idle[slot] && !(beat_last && (tile_parity == slot[0]));
    end
  end

  assign ready_idle = slot_free_idle[tile_parity]
                      && (credit_idle[{1'b0, beat_bank}] != 2'd0)
                      && (credit_idle[{1'b1, beat_bank}] != 2'd0);
  assign ready_taken = slot_free_taken[following_parity]
                       && (credit_taken[{1'b0, following_bank}] != 2'd0)
                       && (credit_taken[{1'b1, following_bank}] != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      beat <= 9'd0;
      beat_last <= 1'b0;
      beat_bank <= 2'd0;
      following_bank <= 2'd1;
      tile_parity <= 1'b0;
      slot_free <= 2'b11;
      written_return <= 8'd0;
      for (int bank = 0; bank < 8; bank++) begin
        credit[bank] <= 2'd2;
      end
    end else begin
      fill_ready <= accept ? ready_taken : ready_idle;
      written_return <= fill_written;
      slot_free <= accept ? slot_free_taken : slot_free_idle;
      credit <= accept ? credit_taken : credit_idle;
      if (accept) begin
        beat <= following_beat;
        tile_parity <= following_parity;
        beat_last <= (beat == 9'd510);
        beat_bank <= following_bank;
        following_bank <= beat_after_next[1:0] + beat_after_next[5:4];
      end
    end
  end

  // tile end and marker
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= 1'b0;
      error_fill <= 1'b0;
    end else begin
      tile_done <= accept && beat_last;
      error_fill <= accept && (fill_last != beat_last);
    end
  end

  always_ff @(posedge clk) begin
    tile_done_slot <= tile_parity;
  end

  // Input register at the west edge, with its control copied for each group's path to the bank row.
  (* keep *) logic [1:0]      input_valid;
  (* keep *) logic [1:0][1:0] input_bank;
  (* keep *) logic [1:0][7:0] input_address;
  logic [255:0]               input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 2'b00;
    end else begin
      input_valid <= {2{accept}};
    end
  end

  always_ff @(posedge clk) begin
    input_bank <= {2{beat_bank}};
    input_address <= {2{tile_parity, beat[8:4], beat[3:2]}};
    input_data <= fill_data;
  end

  // second stage towards the banks
  // Its word registers are on a clock gate that opens only for a beat in the input register, since
  // the banks read them only with word_valid.
  logic word_clk;

  aq_clock_gate word_gate (
    .clk        (clk),
    .enable     (input_valid[0]),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 2'b00;
    end else begin
      word_valid <= input_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    word_bank <= input_bank;
    word_address <= input_address;
    word_data <= input_data;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 8; bank++) begin
        assert (credit_idle[bank] <= 2'd2)
          else $error("fill credit of bank %0d above 2", bank);
      end
      assert (!(accept && !slot_free[tile_parity]))
        else $error("fill beat accepted into a slot still in use");
      assert (!(accept && ((credit[{1'b0, beat_bank}] == 2'd0) || (credit[{1'b1, beat_bank}] == 2'd0))))
        else $error("fill beat accepted without a free buffer word");
      assert (!(slot_release && slot_free[slot_release_slot]))
        else $error("slot released that was not in use");
    end
  end

endmodule
