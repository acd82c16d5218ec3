// Facet scheduler: start queue, facet parameters and visibility issue.
//
// Batches are counted modulo 4 as started, issued and retired, and their length and facet count sit in a
// two-entry ring indexed by the batch count, so one running and one queued start fit. The issue engine walks the
// passes of each batch and loads the batch buffer's read address every 4 cycles, starting a pass at the earliest
// edge that the issue rule allows, while a loader reads the next pass's facet entry into the idle one of two
// parameter sets and turns the tile origin into the biases of the support origin. A batch retires when its last
// visibility leaves the output register, LATENCY edges after its read.
module aq_scheduler
  import aq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  input  logic                start_write,
  input  logic [8:0]          start_length_m1,
  input  logic [5:0]          start_facets_m1,
  output logic                sched_running,
  output logic                sched_queued,

  input  logic                ftab_write,
  input  logic [5:0]          ftab_address,
  input  logic [255:0]        ftab_data,
  input  logic                ftab_read,
  output logic [255:0]        ftab_read_data,

  output logic [1:0]          batches_started,
  output logic [1:0][8:0]     batch_length_m1,
  input  logic [1:0]          batches_received,
  output logic [1:0]          batches_issued,
  output logic                issue_last_pass,
  output logic [8:0]          issue_next_record,
  output logic                issue_read_soon,

  output logic                issue_valid,
  (* keep *) output logic     issue_read,
  output logic [8:0]          issue_record,
  output logic                issue_slot,
  output logic                issue_first_facet,
  output logic                issue_last_facet,
  output logic                issue_pass_end,

  output logic [1:0][31:0]    param_cu,
  output logic [1:0][31:0]    param_cv,
  output logic [1:0][31:0]    param_cw,
  output logic [1:0][16:0]    param_column_bias,
  output logic [1:0][16:0]    param_row_bias,
  output logic [1:0][16:0]    param_row_next_bias,

  input  logic                tile_done,
  input  logic                tile_done_slot
);

  // start queue
  logic [1:0]      started;
  logic [1:0]      issued;
  logic [1:0]      retired;
  logic [1:0][5:0] batch_facets_m1;
  logic [1:0]      batches_in_flight;
  logic            start_accept;

  assign batches_in_flight = started - retired;
  assign start_accept = start_write && (batches_in_flight != 2'd2);
  assign sched_running = (batches_in_flight != 2'd0);
  assign sched_queued = (batches_in_flight == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 2'd0;
    end else if (start_accept) begin
      started <= started + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      batch_length_m1[started[0]] <= start_length_m1;
      batch_facets_m1[started[0]] <= start_facets_m1;
    end
  end

  assign batches_started = started;
  assign batches_issued = issued;

  // issue engine state
  logic [5:0] issue_facet;
  logic [8:0] issue_index;
  logic       issue_parity;
  logic [1:0] issue_gap;
  logic       mid_pass;
  logic       first_facet;
  logic       last_pass;
  logic [8:0] current_length_m1;
  logic [5:0] current_facets_m1;
  logic       records_ready;
  logic       pass_ready;
  logic       issue_now;
  logic       pass_end;
  logic       batch_end;

  // tiles and parameter sets, by slot
  logic [1:0]      tile_loaded;
  logic [1:0]      tile_ready;
  logic [1:0][3:0] tile_wait;
  logic [1:0]      set_valid;
  logic [1:0]      set_pending;

  // Copies of the batch count's low bit select the ring entry, apart from the many comparisons of the count.
  (* keep *) logic [1:0] ring_select;

  assign current_length_m1 = batch_length_m1[ring_select[0]];
  assign current_facets_m1 = batch_facets_m1[ring_select[1]];
  assign pass_end = (issue_index == current_length_m1);
  assign batch_end = pass_end && (issue_facet == current_facets_m1);

  // A batch counts as received at the edge of its last record, which must lead the first read by N_RECORD edges.
  // When two batches wait, the older one's last record is long past.
  logic [1:0] received_previous;
  logic [3:0] record_age;
  logic [3:0] record_age_now;

  assign record_age_now = (batches_received != received_previous) ? 4'd0 : record_age;
  assign records_ready = (batches_received != issued)
                         && (({1'b0, record_age_now} + 5'd2 >= 5'(N_RECORD))
                             || (2'(batches_received - issued) == 2'd2));

  always_ff @(posedge clk) begin
    if (rst) begin
      received_previous <= 2'd0;
      record_age <= 4'd0;
    end else begin
      received_previous <= batches_received;
      if (record_age_now != 4'hf) begin
        record_age <= record_age_now + 4'd1;
      end
    end
  end

  // The parameter set is loaded by the E0 edge of every pass's first read, and an assertion below checks it.
  assign pass_ready = tile_ready[issue_parity] && (!first_facet || records_ready);

  // Records after the first of a pass follow every 4 cycles unconditionally.
  assign issue_now = (issue_gap == 2'd0) && (mid_pass || pass_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 2'd0;
      ring_select <= 2'b00;
      issue_facet <= 6'd0;
      issue_index <= 9'd0;
      issue_parity <= 1'b0;
      issue_gap <= 2'd0;
      mid_pass <= 1'b0;
      first_facet <= 1'b1;
    end else if (issue_now) begin
      issue_gap <= 2'd3;
      mid_pass <= !pass_end;
      if (pass_end) begin
        issue_index <= 9'd0;
        issue_parity <= !issue_parity;
        first_facet <= batch_end;
        if (batch_end) begin
          issue_facet <= 6'd0;
          issued <= issued + 2'd1;
          ring_select <= {2{!issued[0]}};
        end else begin
          issue_facet <= issue_facet + 6'd1;
        end
      end else begin
        issue_index <= issue_index + 9'd1;
      end
    end else if (issue_gap != 2'd0) begin
      issue_gap <= issue_gap - 2'd1;
    end
  end

  // entry reuse by the next batch's records
  // The last-pass flag lags the pass by one cycle, which only delays reuse that the first read of the pass
  // could not allow yet.
  always_ff @(posedge clk) begin
    last_pass <= (issue_facet == current_facets_m1);
  end

  assign issue_last_pass = last_pass;
  assign issue_next_record = issue_index;
  assign issue_read_soon = mid_pass && (issue_gap == 2'd1);

  // read address and visibility tags, loaded at E-1
  logic issue_first_record;
  logic issue_batch_end;
  logic first_record_e0;
  logic pass_end_e0;
  logic slot_e0;

  // issue_read is the batch buffer's own copy of issue_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_first_record <= 1'b0;
      issue_pass_end <= 1'b0;
      issue_batch_end <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      issue_read <= issue_now;
      issue_first_record <= issue_now && !mid_pass;
      issue_pass_end <= issue_now && pass_end;
      issue_batch_end <= issue_now && batch_end;
    end
  end

  always_ff @(posedge clk) begin
    issue_record <= issue_index;
    issue_slot <= issue_parity;
    issue_first_facet <= first_facet;
    issue_last_facet <= (issue_facet == current_facets_m1);
  end

  // tile arrival and the fill delay
  // The count starts one edge after the last beat and the ready flag is registered, so N_FILL must be 4 or more.
  // A tile is taken from its slot two edges after the pass's first read is issued, long before the slot is
  // looked at again.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_loaded <= 2'b00;
      tile_ready <= 2'b00;
      tile_wait <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (tile_done && (tile_done_slot == slot[0])) begin
          tile_loaded[slot] <= 1'b1;
          tile_ready[slot] <= 1'b0;
          tile_wait[slot] <= 4'(N_FILL - 3);
        end else if (first_record_e0 && (slot_e0 == slot[0])) begin
          tile_loaded[slot] <= 1'b0;
          tile_ready[slot] <= 1'b0;
        end else begin
          tile_ready[slot] <= tile_loaded[slot] && (tile_wait[slot] <= 4'd1);
          if (tile_wait[slot] != 4'd0) begin
            tile_wait[slot] <= tile_wait[slot] - 4'd1;
          end
        end
      end
    end
  end

  // retire at the output register of the batch's last visibility
  logic [LATENCY-1:0] retire_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pipe <= '0;
      retired <= 2'd0;
    end else begin
      retire_pipe <= {retire_pipe[LATENCY-2:0], issue_batch_end};
      if (retire_pipe[LATENCY-1]) begin
        retired <= retired + 2'd1;
      end
    end
  end

  // The parameter set is freed at the E1 edge of the pass's last record, where the record register takes its copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end_e0 <= 1'b0;
      first_record_e0 <= 1'b0;
    end else begin
      pass_end_e0 <= issue_pass_end;
      first_record_e0 <= issue_first_record;
    end
  end

  always_ff @(posedge clk) begin
    slot_e0 <= issue_slot;
  end

  // facet table
  logic [1:0] load_batch;
  logic [5:0] load_facet;
  logic       load_parity;
  logic       load_now;
  logic [5:0] load_facets_m1;
  logic       table_read;
  logic [5:0] table_read_address;
  logic       table_enable;
  logic [5:0] table_address;
  logic [255:0] table_read_data;
  logic       capture_pending;
  logic       capture_slot;
  logic       read_slot;
  logic [1:0] set_capture;

  // A loader that has caught up starts on the START itself, so the first pass's parameters are ready by its E0.
  logic load_fresh;

  assign load_fresh = (load_batch == started);
  assign load_facets_m1 = load_fresh ? start_facets_m1 : batch_facets_m1[load_batch[0]];
  assign load_now = (!load_fresh || start_accept) && !set_valid[load_parity] && !set_pending[load_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_batch <= 2'd0;
      load_facet <= 6'd0;
      load_parity <= 1'b0;
      table_read <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      table_read <= load_now;
      capture_pending <= table_read;
      if (load_now) begin
        load_parity <= !load_parity;
        if (load_facet == load_facets_m1) begin
          load_facet <= 6'd0;
          load_batch <= load_batch + 2'd1;
        end else begin
          load_facet <= load_facet + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      table_read_address <= load_facet;
      read_slot <= load_parity;
    end
    capture_slot <= read_slot;
  end

  // Register-port writes and reads only come while no batch is started, so they never meet a parameter read.
  assign table_enable = ftab_write || ftab_read || table_read;
  assign table_address = ftab_write || ftab_read ? ftab_address : table_read_address;

  aq_sram_64x256 u_facet_table (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (table_enable),
    .write       (ftab_write),
    .address     (table_address),
    .write_data  (ftab_data),
    .read_data   (table_read_data)
  );

  assign ftab_read_data = table_read_data;

  // parameter sets
  logic [1:0] bias_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 2'b00;
      set_pending <= 2'b00;
      bias_capture <= 2'b00;
    end else begin
      bias_capture <= set_capture;
      for (int slot = 0; slot < 2; slot++) begin
        if (load_now && (load_parity == slot[0])) begin
          set_pending[slot] <= 1'b1;
        end else if (bias_capture[slot]) begin
          set_pending[slot] <= 1'b0;
        end
        if (bias_capture[slot]) begin
          set_valid[slot] <= 1'b1;
        end else if (pass_end_e0 && (slot_e0 == slot[0])) begin
          set_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_set
    logic         gated_clk;
    logic         bias_clk;
    logic [127:0] set_data;
    logic [15:0]  u0;
    logic [15:0]  v0;

    assign set_capture[slot] = capture_pending && (capture_slot == 1'(slot));

    aq_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_capture[slot]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      set_data <= table_read_data[127:0];
    end

    assign param_cu[slot] = set_data[31:0];
    assign param_cv[slot] = set_data[63:32];
    assign param_cw[slot] = set_data[95:64];
    assign u0 = set_data[111:96];
    assign v0 = set_data[127:112];

    // Biases of the support origin: col0 = floor(u) + (-3 - u0) and row0 = floor(v) + (-3 - v0).
    aq_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (bias_capture[slot]),
      .test_enable (test_enable),
      .gated_clk   (bias_clk)
    );

    logic [16:0] column_bias;
    logic [16:0] row_bias;
    logic [16:0] row_next_bias;

    always_ff @(posedge bias_clk) begin
      column_bias <= 17'h1fffd - {u0[15], u0};
      row_bias <= 17'h1fffd - {v0[15], v0};
      row_next_bias <= 17'h1fffe - {v0[15], v0};
    end

    assign param_column_bias[slot] = column_bias;
    assign param_row_bias[slot] = row_bias;
    assign param_row_next_bias[slot] = row_next_bias;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start_write && !start_accept))
        else $error("START taken with a start already queued");
      assert (!((ftab_write || ftab_read) && table_read))
        else $error("facet table accessed by the register port during a parameter read");
      assert (!(tile_done && tile_loaded[tile_done_slot]))
        else $error("tile completed into a slot whose tile is not yet used");
      assert (!(first_record_e0 && !set_valid[slot_e0]))
        else $error("pass started without its parameters");
      for (int slot = 0; slot < 2; slot++) begin
        assert (!(set_capture[slot] && set_valid[slot]))
          else $error("parameter set overwritten while in use");
      end
    end
  end

endmodule
