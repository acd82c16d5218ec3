// One grid bank with its fill buffer, control register and capture register, all placed beside the macro.
//
// The control register takes the grid read when one is requested and otherwise the oldest buffered fill word, so
// reads always go first and a word that arrived at edge A is written at the first free edge from A + 2 on. The
// buffer holds two words in order, and fill_written tells the fill port's credit counter that a word has left.
module aq_grid_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         read_clk,

  input  logic         read_request,
  input  logic [7:0]   read_address,

  input  logic         fill_valid,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  output logic         fill_written,

  output logic [127:0] data_e5
);

  // fill buffer
  logic [1:0]        entry_valid;
  logic [1:0][7:0]   entry_address;
  logic [1:0][127:0] entry_data;
  logic              in_pointer;
  logic              out_pointer;

  // control register
  logic       control_enable;
  logic       control_write;
  logic       control_select;
  logic [7:0] control_address;
  logic       write_pick;

  // The entry select of the write data is copied for every 16 bits.
  (* keep *) logic [7:0] write_select;

  assign write_pick = !read_request && entry_valid[out_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
      control_write <= 1'b0;
      fill_written <= 1'b0;
      in_pointer <= 1'b0;
      out_pointer <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      control_enable <= read_request || write_pick;
      control_write <= write_pick;
      fill_written <= control_write;
      if (write_pick) begin
        out_pointer <= !out_pointer;
      end
      if (control_write) begin
        entry_valid[control_select] <= 1'b0;
      end
      if (fill_valid) begin
        in_pointer <= !in_pointer;
        entry_valid[in_pointer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    control_select <= out_pointer;
    write_select <= {8{out_pointer}};
    control_address <= read_request ? read_address : entry_address[out_pointer];
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic gated_clk;

    aq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && (in_pointer == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [7:0]   stored_address;
    logic [127:0] stored_data;

    always_ff @(posedge gated_clk) begin
      stored_address <= fill_address;
      stored_data <= fill_data;
    end

    assign entry_address[entry] = stored_address;
    assign entry_data[entry] = stored_data;
  end

  // macro
  logic [127:0] write_data;
  logic [127:0] read_data;

  for (genvar part = 0; part < 8; part++) begin : g_part
    assign write_data[16*part +: 16] = write_select[part] ? entry_data[1][16*part +: 16] : entry_data[0][16*part +: 16];
  end

  aq_sram_256x128 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (control_enable),
    .write       (control_write),
    .address     (control_address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  // The capture register takes the grid cache's read-path clock, so that it shares the clock
  // path below the gate with the E6 register that it feeds.
  always_ff @(posedge read_clk) begin
    data_e5 <= read_data;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_valid && entry_valid[in_pointer] && !(control_write && (control_select == in_pointer))))
        else $error("fill word arrived at a full bank buffer");
      assert (!(control_write && !entry_valid[control_select]))
        else $error("fill write from an empty buffer entry");
      for (int entry = 0; entry < 2; entry++) begin
        assert (!(read_request && entry_valid[entry] && (entry_address[entry][7] == read_address[7])
                  && !(control_write && (control_select == entry[0]))))
          else $error("grid read of slot %0d before its tile's last write", read_address[7]);
      end
    end
  end

endmodule
