// Batch buffer: records arrive on the visibility port and are replayed once per pass.
//
// Record i of a batch sits in bank i[0] at address i[8:1] and is written one edge after it is accepted. vis_ready
// is computed one cycle ahead for both outcomes of the current cycle's transfer. It holds a record off until its
// batch has a START, until the previous batch's last pass has read the entry, and whenever the record would be
// written on the edge at which its bank is read.
module aq_batch_buffer (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            vis_valid,
  output logic            vis_ready,
  input  logic [63:0]     vis_data,

  input  logic [1:0]      batches_started,
  input  logic [1:0][8:0] batch_length_m1,
  output logic [1:0]      batches_received,
  input  logic [1:0]      batches_issued,
  input  logic            issue_last_pass,
  input  logic [8:0]      issue_next_record,
  input  logic            issue_read_soon,

  input  logic            issue_read,
  input  logic [8:0]      issue_record,
  output logic [63:0]     record_data,

  output logic            error_record
);

  // receive state
  logic [1:0] received;
  logic [8:0] receive_index;
  logic       receive_open;
  logic [1:0] receive_last_of;
  logic       receive_last;
  logic       accept;
  logic [8:0] following_index;

  assign batches_received = received;
  assign receive_open = (received != batches_started);
  assign receive_last_of[0] = (receive_index == batch_length_m1[0]);
  assign receive_last_of[1] = (receive_index == batch_length_m1[1]);
  assign receive_last = receive_last_of[received[0]];
  assign accept = vis_valid && vis_ready;
  assign following_index = receive_index + 9'd1;

  // entries still needed by the batch before
  logic previous_done;
  logic previous_last_pass;
  logic free_now;
  logic free_following;

  assign previous_done = (batches_issued == received);
  assign previous_last_pass = ((batches_issued + 2'd1) == received) && issue_last_pass;
  assign free_now = previous_done
                    || (previous_last_pass && (receive_index < issue_next_record));
  assign free_following = previous_done
                          || (previous_last_pass && (following_index < issue_next_record));

  // A record accepted at the next edge is written one edge later, the edge of the announced read.
  logic bank_read_now;
  logic bank_read_following;

  assign bank_read_now = issue_read_soon && (issue_next_record[0] == receive_index[0]);
  assign bank_read_following = issue_read_soon && (issue_next_record[0] == following_index[0]);

  logic ready_if_idle;
  logic ready_if_taken;

  assign ready_if_idle = receive_open && free_now && !bank_read_now;
  assign ready_if_taken = !receive_last && receive_open && free_following && !bank_read_following;

  always_ff @(posedge clk) begin
    if (rst) begin
      vis_ready <= 1'b0;
      received <= 2'd0;
      receive_index <= 9'd0;
    end else begin
      vis_ready <= accept ? ready_if_taken : ready_if_idle;
      if (accept) begin
        if (receive_last) begin
          receive_index <= 9'd0;
          received <= received + 2'd1;
        end else begin
          receive_index <= following_index;
        end
      end
    end
  end

  // record marker
  always_ff @(posedge clk) begin
    if (rst) begin
      error_record <= 1'b0;
    end else begin
      error_record <= accept && (vis_data[63] != receive_last);
    end
  end

  // write stage
  logic [1:0] write_pending;
  logic [7:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 2'b00;
    end else begin
      write_pending[0] <= accept && !receive_index[0];
      write_pending[1] <= accept && receive_index[0];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= receive_index[8:1];
    write_data <= vis_data;
  end

  // banks
  // The bank select of the read data is copied for every 16 bits of the record.
  (* keep *) logic [1:0][3:0] read_e0;
  logic [1:0][63:0]           bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       read;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign read = issue_read && (issue_record[0] == 1'(bank));
    assign enable = read || write_pending[bank];
    assign write = write_pending[bank] && !read;
    assign address = read ? issue_record[8:1] : write_address;

    aq_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (bank_data[bank])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_e0[bank] <= 4'd0;
      end else begin
        read_e0[bank] <= {4{read}};
      end
    end
  end

  // read data to the record register
  for (genvar part = 0; part < 4; part++) begin : g_part
    assign record_data[16*part +: 16] = ({16{read_e0[0][part]}} & bank_data[0][16*part +: 16])
                                      | ({16{read_e0[1][part]}} & bank_data[1][16*part +: 16]);
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(write_pending[bank] && issue_read && (issue_record[0] == bank[0])))
          else $error("record write met a read on batch buffer bank %0d", bank);
      end
      assert (!(accept && !receive_open))
        else $error("record accepted without a START");
    end
  end

endmodule
