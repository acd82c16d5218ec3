// Self-checking top-level testbench of aquifer_dgr
module aquifer_dgr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aq_tb_model::*;

  localparam real CORE_DRIVE_NS = 0.06;
  localparam real CFG_HALF_NS = 2.0;
  localparam real CFG_PHASE_NS = 1.373;
  localparam real CFG_DRIVE_NS = 0.3;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERR = 1;
  localparam int EXPECT_ANY = 2;

  localparam int TILE_RANDOM = 0;
  localparam int TILE_CONSTANT = 1;
  localparam int TILE_FULLSCALE = 2;
  localparam int TILE_FILE = 3;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic vis_valid = 1'b0;
  logic vis_ready;
  logic [63:0] vis_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic pred_valid;
  logic [63:0] pred_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_err;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  aquifer_dgr dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .vis_valid (vis_valid),
    .vis_ready (vis_ready),
    .vis_data (vis_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_last (fill_last),
    .fill_data (fill_data),
    .pred_valid (pred_valid),
    .pred_data (pred_data),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req (cfg_req),
    .cfg_we (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_err (cfg_err),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings, clocks and error log

  string test_name = "smoke";
  int seed = 1;
  real core_period_ns = 0.709;
  longint watchdog_edges = 400000;

  longint core_edge = 0;
  longint cfg_edge = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = $sformatf("core edge %0d: %s", core_edge, message);
    if (error_count <= 40) $display("ERROR core edge %0d cfg edge %0d: %s", core_edge, cfg_edge, message);
  endfunction

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < 0.1 || core_period_ns > 100.0) begin
      $display("ERROR: period_ns %f out of range", core_period_ns);
      core_period_ns = 0.709;
      error_count++;
    end
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  end

  // stimulus randomness, independent of the simulator's generator
  Sequence stimulus = new(0);

  // source stalls and idle data draw from their own sequence, so the stimulus does not follow the design's timing
  Sequence idle = new(0);

  function automatic int unsigned random_word();
    longint unsigned value;
    value = stimulus.next();
    return value[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.range(0, 99) < percent;
  endfunction

  function automatic longint unsigned noise();
    return idle.next();
  endfunction

  function automatic bit stall(int percent);
    return idle.range(0, 99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard state, reset with the core

  class Batch;
    int length;
    int facets;
    int first_record;
    int first_pass;
    int outputs_left;
    int outputs_seen = 0;
    bit dropped = 0;
    longint first_output_edge = -1;
    longint last_output_edge = -1;
    longint sum_i [];
    longint sum_q [];
    bit has_reference = 0;
    logic [63:0] reference [$];
  endclass

  class Expected;
    longint edge_number;
    logic [63:0] data;
    Batch batch;
    int index;
    bit optional = 0;
  endclass

  Batch batches [$];
  int pass_batch [$];
  int pass_facet [$];
  longint pass_edges [$];
  int records_planned = 0;
  logic [63:0] records [$];
  longint record_edges [$];
  int records_marked = 0;
  Tile tiles [$];
  longint tile_first_edges [$];
  longint tile_last_edges [$];
  int beat_index = 0;
  int slots_checked = 0;
  Expected expected [$];
  bit expect_record_error = 0;
  bit expect_fill_error = 0;
  int outputs_checked = 0;
  int start_pending_length = 0;

  // passes whose start one issue condition set alone, and those where two or more gave the same edge
  localparam int BOUND_PREVIOUS = 0;
  localparam int BOUND_TILE = 1;
  localparam int BOUND_RECORDS = 2;
  int bound_alone [3] = '{0, 0, 0};
  int bound_tied = 0;
  bit bound_wanted [3] = '{0, 0, 0};

  // register model
  logic [95:0] kernel_u_model [256];
  logic [95:0] kernel_v_model [256];
  bit kernel_u_known [256];
  bit kernel_v_known [256];
  logic [255:0] facet_model [64];
  bit facet_known [64];
  logic [31:0] staging_model [8];

  function automatic Batch batch_of_pass(int pass);
    return batches[pass_batch[pass]];
  endfunction

  function automatic void scoreboard_reset(longint first_low_edge);
    Expected kept [$];
    foreach (batches[b]) batches[b].dropped = 1;
    batches.delete();
    pass_batch.delete();
    pass_facet.delete();
    pass_edges.delete();
    records_planned = 0;
    records.delete();
    record_edges.delete();
    records_marked = 0;
    tiles.delete();
    tile_first_edges.delete();
    tile_last_edges.delete();
    beat_index = 0;
    slots_checked = 0;
    expect_record_error = 0;
    expect_fill_error = 0;

    // outputs loaded before the reset takes hold still leave, and the third one may or may not
    foreach (expected[k]) begin
      if (expected[k].edge_number <= first_low_edge + 1) kept.push_back(expected[k]);
      else if (expected[k].edge_number == first_low_edge + 2) begin
        expected[k].optional = 1;
        kept.push_back(expected[k]);
      end
    end
    expected = kept;
  endfunction

  function automatic void add_batch(int length, int facets);
    Batch batch;
    batch = new;
    batch.length = length;
    batch.facets = facets;
    batch.first_record = records_planned;
    batch.first_pass = pass_batch.size();
    batch.outputs_left = length;
    batch.sum_i = new[length];
    batch.sum_q = new[length];
    for (int f = 0; f < facets; f++) begin
      pass_batch.push_back(batches.size());
      pass_facet.push_back(f);
    end
    records_planned += length;
    batches.push_back(batch);
  endfunction

  function automatic void record_accepted(logic [63:0] data);
    records.push_back(data);
    record_edges.push_back(core_edge);
    if (records.size() > records_planned + start_pending_length)
      fail($sformatf("record %0d accepted with no START for it", records.size() - 1));
  endfunction

  function automatic void beat_accepted(logic [255:0] data, logic last);
    if (beat_index == 0) begin
      Tile tile;
      tile = new;
      tiles.push_back(tile);
      tile_first_edges.push_back(core_edge);
    end
    tiles[tiles.size() - 1].put_beat(beat_index, data);
    if (last !== (beat_index == TILE_BEATS - 1)) expect_fill_error = 1;
    beat_index++;
    if (beat_index == TILE_BEATS) begin
      tile_last_edges.push_back(core_edge);
      beat_index = 0;
    end
  endfunction

  // terms of one pass, and the outputs after the batch's last facet
  function automatic void run_pass(int pass, longint start_edge);
    Batch batch;
    int facet;
    logic [63:0] record;
    longint i_term;
    longint q_term;
    Expected entry;
    batch = batch_of_pass(pass);
    facet = pass_facet[pass];
    if (!facet_known[facet]) fail($sformatf("bench error: facet %0d used before it was written", facet));
    for (int i = 0; i < batch.length; i++) begin
      record = records[batch.first_record + i];
      if (!kernel_u_known[record[7:0]] || !kernel_v_known[record[27:20]])
        fail($sformatf("bench error: kernel phase %0d/%0d used before it was written", record[7:0], record[27:20]));
      if (!Reference::facet_term(record, facet_model[facet], kernel_u_model[record[7:0]], kernel_v_model[record[27:20]],
                      tiles[pass], i_term, q_term))
        fail($sformatf("reference model left its stated widths: pass %0d record %h", pass, record));
      if (facet == 0) begin
        batch.sum_i[i] = i_term;
        batch.sum_q[i] = q_term;
      end else begin
        batch.sum_i[i] = Reference::accumulate(batch.sum_i[i], i_term);
        batch.sum_q[i] = Reference::accumulate(batch.sum_q[i], q_term);
      end
      if (facet == batch.facets - 1) begin
        entry = new;
        entry.edge_number = start_edge + 4 * i + LATENCY + 1;
        entry.data = {batch.sum_q[i][31:0], batch.sum_i[i][31:0]};
        entry.batch = batch;
        entry.index = i;
        expected.push_back(entry);
      end
    end
    tiles[pass] = null;
  endfunction

  // the next batch's record i may only be taken after the last pass read entry i
  function automatic void check_record_timing(int batch_index);
    Batch batch;
    Batch previous;
    longint last_pass_edge;
    int shared;
    batch = batches[batch_index];
    previous = batches[batch_index - 1];
    last_pass_edge = pass_edges[previous.first_pass + previous.facets - 1];
    shared = batch.length < previous.length ? batch.length : previous.length;
    for (int i = 0; i < shared; i++) begin
      if (record_edges[batch.first_record + i] < last_pass_edge + 4 * i + 1)
        fail($sformatf("record %0d of a batch taken at edge %0d, before the running batch read entry %0d at edge %0d",
                       i, record_edges[batch.first_record + i], i, last_pass_edge + 4 * i));
    end
  endfunction

  // every pass start that the accepted transfers determine
  function automatic void advance();
    int pass;
    Batch batch;
    Batch previous;
    longint start_edge;
    longint bounds [3];
    int setting;
    forever begin
      pass = pass_edges.size();
      if (pass >= pass_batch.size()) break;
      if (tile_last_edges.size() <= pass) break;
      batch = batch_of_pass(pass);
      if (pass_facet[pass] == 0 && records.size() < batch.first_record + batch.length) break;

      // the latest of the three bounds, and which one set it
      bounds[BOUND_TILE] = tile_last_edges[pass] + N_FILL;
      bounds[BOUND_PREVIOUS] = -1;
      bounds[BOUND_RECORDS] = -1;
      if (pass > 0) begin
        previous = batch_of_pass(pass - 1);
        bounds[BOUND_PREVIOUS] = pass_edges[pass - 1] + 4 * previous.length;
      end
      if (pass_facet[pass] == 0) bounds[BOUND_RECORDS] = record_edges[batch.first_record + batch.length - 1] + N_RECORD;
      start_edge = bounds[0];
      setting = 0;
      for (int c = 1; c < 3; c++) begin
        if (bounds[c] > start_edge) begin
          start_edge = bounds[c];
          setting = c;
        end else if (bounds[c] == start_edge) begin
          setting = -1;
        end
      end
      if (setting >= 0) bound_alone[setting]++;
      else bound_tied++;
      pass_edges.push_back(start_edge);
      run_pass(pass, start_edge);
      if (pass_facet[pass] == 0 && pass_batch[pass] > 0) check_record_timing(pass_batch[pass]);
    end

    // a tile may only load once its slot's earlier pass made its last read
    while (slots_checked < tile_first_edges.size()) begin
      int tile;
      longint last_read;
      tile = slots_checked;
      if (tile >= 2) begin
        if (pass_edges.size() <= tile - 2) break;
        last_read = pass_edges[tile - 2] + 4 * (batch_of_pass(tile - 2).length - 1) + 7;
        if (tile_first_edges[tile] < last_read)
          fail($sformatf("tile %0d started at edge %0d, before pass %0d's last grid read at edge %0d",
                         tile, tile_first_edges[tile], tile - 2, last_read));
      end
      slots_checked++;
    end

    // record markers
    while (records_marked < records.size()) begin
      int owner;
      int index;
      owner = -1;
      foreach (batches[b]) begin
        if (records_marked >= batches[b].first_record && records_marked < batches[b].first_record + batches[b].length)
          owner = b;
      end
      if (owner < 0) break;
      index = records_marked - batches[owner].first_record;
      if (records[records_marked][63] !== (index == batches[owner].length - 1)) expect_record_error = 1;
      records_marked++;
    end
  endfunction

  function automatic void check_output();
    Expected entry;
    if (pred_valid === 1'b1) begin
      if (expected.size() > 0 && expected[0].edge_number == core_edge) begin
        entry = expected.pop_front();
        if (pred_data !== entry.data)
          fail($sformatf("visibility %0d: pred_data %h, expected %h at edge %0d", entry.index, pred_data, entry.data,
                         core_edge));
        if (entry.batch.has_reference && pred_data !== entry.batch.reference[entry.index])
          fail($sformatf("visibility %0d: pred_data %h, reference model vectors give %h", entry.index, pred_data,
                         entry.batch.reference[entry.index]));
        entry.batch.outputs_left--;
        entry.batch.outputs_seen++;
        if (entry.batch.first_output_edge < 0) entry.batch.first_output_edge = core_edge;
        entry.batch.last_output_edge = core_edge;
        outputs_checked++;
      end else if (expected.size() > 0) begin
        fail($sformatf("unexpected output %h at edge %0d; next expected is visibility %0d, %h at edge %0d",
                       pred_data, core_edge, expected[0].index, expected[0].data, expected[0].edge_number));
      end else begin
        fail($sformatf("unexpected output %h at edge %0d; none is due", pred_data, core_edge));
      end
    end
    while (expected.size() > 0 && expected[0].edge_number <= core_edge) begin
      entry = expected.pop_front();
      if (!entry.optional)
        fail($sformatf("missing output: visibility %0d, %h due at edge %0d", entry.index, entry.data,
                       entry.edge_number));
      entry.batch.outputs_left--;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock edge monitor

  bit core_armed = 0;
  bit core_pin_low = 0;
  longint core_reset_edge = -1;
  longint core_quiet_from = 0;
  longint core_quiet_to = -1;
  longint core_drop_until = -1;
  int core_resets = 0;
  bit vis_taken = 0;
  bit fill_taken = 0;

  function automatic void core_monitor();
    if (core_rst_n === 1'b0) begin
      if (!core_pin_low) begin
        core_pin_low = 1;
        core_reset_edge = core_edge;
        core_quiet_from = core_edge + 3;
        core_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
        core_drop_until = core_edge + 2;
        core_resets++;
        scoreboard_reset(core_edge);
      end
    end else if (core_pin_low) begin
      core_pin_low = 0;
      core_quiet_to = core_edge + 2;
    end
    if (!core_armed && core_reset_edge >= 0 && core_edge >= core_reset_edge + 3) core_armed = 1;

    vis_taken = vis_valid && vis_ready === 1'b1;
    fill_taken = fill_valid && fill_ready === 1'b1;
    if (!core_armed) return;

    if (core_edge >= core_quiet_from && core_edge <= core_quiet_to) begin
      if (vis_ready !== 1'b0) fail("vis_ready not low in or just after a core reset");
      if (fill_ready !== 1'b0) fail("fill_ready not low in or just after a core reset");
      if (pred_valid !== 1'b0) fail("pred_valid not low in or just after a core reset");
    end
    if ($isunknown({vis_ready, fill_ready, pred_valid})) fail("unknown value on vis_ready, fill_ready or pred_valid");
    if (pred_valid !== 1'b1 && pred_data !== 64'd0) fail($sformatf("pred_data %h while pred_valid is low", pred_data));

    check_output();
    if (core_edge > core_drop_until) begin
      if (vis_taken) record_accepted(vis_data);
      if (fill_taken) beat_accepted(fill_data, fill_last);
    end
    advance();
  endfunction

  // The design's invariants hold once the core reset has acted. From a random start the reset synchronizer
  // that guards them is random for two edges as well, so they are switched off until the first core reset
  // has been applied and released.
  initial begin
    $assertoff;
    wait (core_reset_edge >= 0 && core_rst_n === 1'b1);
    $asserton;
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_monitor();
    if (core_edge == watchdog_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_edge));
      report();
    end
  end

  // ---------------------------------------------------------------------------
  // Visibility and fill sources

  typedef struct {
    int kind;
    longint unsigned key;
    int file_base;
    int extra_last;
    bit drop_last;
    int hold_last;
  } tile_spec_t;

  class Plan;
    int length;
    int facets;
    logic [63:0] records [$];
    tile_spec_t tiles [$];
    int hold_last_record = 0;
    bit has_reference = 0;
    logic [63:0] reference [$];
  endclass

  logic [63:0] vis_queue [$];
  int vis_holds [$];
  tile_spec_t fill_queue [$];
  int fill_beat = 0;
  int vis_stall_percent = 0;
  int fill_stall_percent = 0;
  logic [255:0] file_tiles [32768];

  function automatic logic [255:0] tile_beat(tile_spec_t spec, int beat);
    logic [255:0] data;
    longint unsigned bits;
    data = '0;
    case (spec.kind)
      TILE_FILE: data = file_tiles[spec.file_base + beat];
      TILE_CONSTANT: for (int c = 0; c < 8; c++) data[32 * c +: 32] = spec.key[31:0];
      TILE_FULLSCALE: begin
        bits = Reference::mix64(spec.key ^ (longint'(beat) << 20));
        for (int h = 0; h < 16; h++) data[16 * h +: 16] = bits[h] ? 16'h7FFF : 16'h8000;
      end
      default: for (int k = 0; k < 4; k++) data[64 * k +: 64] = Reference::mix64(spec.key ^ (longint'(beat) << 8) ^ longint'(k));
    endcase
    return data;
  endfunction

  function automatic logic tile_marker(tile_spec_t spec, int beat);
    if (beat == TILE_BEATS - 1) return !spec.drop_last;
    return beat == spec.extra_last;
  endfunction

  // A held tile offers its last beat only once the previous pass has made its last read and the batch's
  // records are in, and then waits hold_last more cycles, so the pass must wait for the tile.
  longint fill_release_edge = -1;

  function automatic bit last_beat_held();
    int pass;
    Batch batch;
    if (fill_beat != TILE_BEATS - 1 || fill_queue[0].hold_last == 0) return 0;
    if (fill_release_edge < 0) begin
      pass = tiles.size() - 1;
      if (pass < 0 || pass >= pass_batch.size() || pass_edges.size() != pass) return 1;
      batch = batch_of_pass(pass);
      if (pass > 0 && core_edge < pass_edges[pass - 1] + 4 * batch_of_pass(pass - 1).length) return 1;
      if (pass_facet[pass] == 0 && records.size() < batch.first_record + batch.length) return 1;
      fill_release_edge = core_edge + fill_queue[0].hold_last;
    end
    return core_edge < fill_release_edge;
  endfunction

  // Likewise a held batch offers its last record only once the tile of its first pass is in and the
  // previous pass has made its last read, so that its records set the start. Its first tile must not be
  // held as well.
  longint vis_release_edge = -1;

  function automatic bit last_record_held();
    int index;
    int pass;
    Batch batch;
    if (vis_holds[0] == 0) return 0;
    if (vis_release_edge < 0) begin
      index = records.size();
      batch = null;
      foreach (batches[b])
        if (index >= batches[b].first_record && index < batches[b].first_record + batches[b].length) batch = batches[b];
      if (batch == null) return 1;
      pass = batch.first_pass;
      if (tile_last_edges.size() <= pass || core_edge < tile_last_edges[pass] + N_FILL - N_RECORD) return 1;
      if (pass > 0 && (pass_edges.size() < pass || core_edge < pass_edges[pass - 1] + 4 * batch_of_pass(pass - 1).length))
        return 1;
      vis_release_edge = core_edge + vis_holds[0];
    end
    return core_edge < vis_release_edge;
  endfunction

  function automatic void offer_record(logic [63:0] data, int hold);
    vis_queue.push_back(data);
    vis_holds.push_back(hold);
  endfunction

  function automatic void flush_sources();
    vis_queue.delete();
    vis_holds.delete();
    fill_queue.delete();
    fill_beat = 0;
    fill_release_edge = -1;
    vis_release_edge = -1;
    vis_valid = 1'b0;
    fill_valid = 1'b0;
  endfunction

  function automatic void drive_sources();
    longint unsigned junk;
    if (vis_valid && vis_taken) begin
      if (vis_queue.size() > 0) begin
        void'(vis_queue.pop_front());
        void'(vis_holds.pop_front());
      end
      vis_release_edge = -1;
      vis_valid = 1'b0;
    end
    if (!vis_valid && vis_queue.size() > 0 && !stall(vis_stall_percent) && !last_record_held()) begin
      vis_valid = 1'b1;
      vis_data = vis_queue[0];
    end
    if (!vis_valid) vis_data = noise();

    if (fill_valid && fill_taken) begin
      fill_beat++;
      if (fill_beat == TILE_BEATS) begin
        if (fill_queue.size() > 0) void'(fill_queue.pop_front());
        fill_beat = 0;
        fill_release_edge = -1;
      end
      fill_valid = 1'b0;
    end
    if (!fill_valid && fill_queue.size() > 0 && !stall(fill_stall_percent) && !last_beat_held()) begin
      fill_valid = 1'b1;
      fill_data = tile_beat(fill_queue[0], fill_beat);
      fill_last = tile_marker(fill_queue[0], fill_beat);
    end
    if (!fill_valid) begin
      for (int k = 0; k < 4; k++) fill_data[64 * k +: 64] = noise();
      junk = noise();
      fill_last = junk[0];
    end
  endfunction

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    drive_sources();
  end

  // ---------------------------------------------------------------------------
  // Register port: host and monitor

  bit cfg_armed = 0;
  bit cfg_pin_low = 0;
  longint cfg_reset_edge = -1;
  longint cfg_quiet_from = 0;
  longint cfg_quiet_to = -1;
  bit previous_ack = 0;
  bit host_waiting = 0;
  bit host_answered = 0;
  bit host_abandon = 0;
  logic [31:0] host_rdata;
  bit host_err;
  int host_raises = 0;
  longint host_raise_core_edge = 0;
  longint host_answer_core_edge = 0;
  longint host_answer_cfg_edge = 0;
  int host_answer_resets = 0;
  longint last_take_edge = -100;
  int take_gap = 6;
  bit take_unknown = 1;
  realtime host_free_time = -1.0;
  realtime host_raise_time = -1.0;
  realtime cfg_rise_time = -1.0;
  realtime core_rise_time = -1.0;
  longint core_rise_edge = -1;
  int accesses = 0;
  int table_reads = 0;
  int table_read_answers [2] = '{0, 0};
  int reset_refusals [2] = '{0, 0};

  function automatic void cfg_monitor();
    if (cfg_rst_n === 1'b0) begin
      if (!cfg_pin_low) begin
        cfg_pin_low = 1;
        cfg_reset_edge = cfg_edge;
        cfg_quiet_from = cfg_edge + 3;
        cfg_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end else if (cfg_pin_low) begin
      cfg_pin_low = 0;
      cfg_quiet_to = cfg_edge + 2;
    end
    if (!cfg_armed && cfg_reset_edge >= 0 && cfg_edge >= cfg_reset_edge + 3) cfg_armed = 1;
    if (!cfg_armed) return;

    if ($isunknown({cfg_ack, cfg_err, cfg_rdata})) fail("unknown value on cfg_ack, cfg_err or cfg_rdata");
    if (cfg_ack !== 1'b1 && (cfg_rdata !== 32'd0 || cfg_err !== 1'b0))
      fail($sformatf("cfg_rdata %h, cfg_err %b outside a cfg_ack cycle", cfg_rdata, cfg_err));
    if (cfg_ack === 1'b1 && cfg_edge >= cfg_quiet_from && cfg_edge <= cfg_quiet_to)
      fail("cfg_ack in or just after a cfg reset");
    if (cfg_ack === 1'b1 && previous_ack) fail("cfg_ack high for two cycles");
    if (cfg_ack === 1'b1) begin
      if (host_waiting && !host_answered) begin
        host_answered = 1;
        host_rdata = cfg_rdata;
        host_err = cfg_err;
        host_answer_core_edge = core_edge;
        host_answer_cfg_edge = cfg_edge;
        host_answer_resets = core_resets;
      end else if (!(cfg_reset_edge >= 0 && cfg_edge >= cfg_reset_edge && cfg_edge <= cfg_reset_edge + 2)) begin
        fail("cfg_ack with no request outstanding");
      end
    end
    previous_ack = cfg_ack === 1'b1;
  endfunction

  always @(posedge cfg_clk) begin
    cfg_edge++;
    cfg_monitor();
  end

  // parts 0 to 2 of a kernel entry and 0 to 7 of a facet entry
  function automatic bit table_address(logic [11:0] address);
    if (address < BASE_KERNEL_U || address >= END_TABLES) return 0;
    return address >= BASE_FACET || address[1:0] != 2'd3;
  endfunction

  function automatic bit must_refuse(bit write, logic [11:0] address);
    if (address == ADDR_ID) return write;
    if (address == ADDR_START || address == ADDR_STATUS) return 0;
    return !table_address(address);
  endfunction

  // the part as stored, and whether its entry was ever written
  function automatic bit stored_part(logic [11:0] address, output logic [31:0] value);
    if (address >= BASE_FACET) begin
      value = facet_model[address[8:3]][32 * address[2:0] +: 32];
      return facet_known[address[8:3]];
    end
    if (address >= BASE_KERNEL_V) begin
      value = kernel_v_model[address[9:2]][32 * address[1:0] +: 32];
      return kernel_v_known[address[9:2]];
    end
    value = kernel_u_model[address[9:2]][32 * address[1:0] +: 32];
    return kernel_u_known[address[9:2]];
  endfunction

  function automatic void table_write(logic [11:0] address, logic [31:0] data);
    if (address >= BASE_FACET) begin
      staging_model[address[2:0]] = data;
      if (address[2:0] == 3'd7) begin
        for (int p = 0; p < 8; p++) facet_model[address[8:3]][32 * p +: 32] = staging_model[p];
        facet_known[address[8:3]] = 1;
      end
    end else begin
      staging_model[address[1:0]] = data;
      if (address[1:0] == 2'd2) begin
        if (address < BASE_KERNEL_V) begin
          kernel_u_model[address[9:2]] = {staging_model[2], staging_model[1], staging_model[0]};
          kernel_u_known[address[9:2]] = 1;
        end else begin
          kernel_v_model[address[9:2]] = {staging_model[2], staging_model[1], staging_model[0]};
          kernel_v_known[address[9:2]] = 1;
        end
      end
    end
  endfunction

  // checks that hold for every answer, and the effect of a performed write
  function automatic void register_effect(bit write, logic [11:0] address, logic [31:0] data,
                                          logic [31:0] read_data, bit error);
    logic [31:0] stored;
    accesses++;
    if (must_refuse(write, address) && !error)
      fail($sformatf("%s of address %h not refused", write ? "write" : "read", address));
    if (!write && error && read_data !== 32'd0)
      fail($sformatf("refused read of %h returned %h", address, read_data));
    if (!write && !error) begin
      // revision 1 differs only in refusing table reads, and the tables run alone insists on revision 2
      if (address == ADDR_ID && read_data !== ID_VALUE && read_data !== ID_REVISION_1)
        fail($sformatf("ID read %h, expected %h or %h", read_data, ID_VALUE, ID_REVISION_1));
      if (address == ADDR_START && read_data !== 32'd0) fail($sformatf("START read %h", read_data));
      if (address == ADDR_STATUS && (read_data & ~32'h0000_0303) !== 32'd0)
        fail($sformatf("STATUS read %h has bits outside 0, 1, 8, 9", read_data));
      if (table_address(address)) begin
        table_reads++;
        if (!stored_part(address, stored))
          fail($sformatf("bench error: read of %h, whose entry was never written", address));
        else if (read_data !== stored)
          fail($sformatf("table read of %h returned %h, stored %h", address, read_data, stored));
      end
    end
    if (write && !error) begin
      if (address == ADDR_START) add_batch(int'(data[8:0]) + 1, int'(data[21:16]) + 1);
      else if (address == ADDR_STATUS) begin
        if (data[8]) expect_record_error = 0;
        if (data[9]) expect_fill_error = 0;
      end else if (address >= BASE_KERNEL_U && address < 12'hE00) table_write(address, data);
    end
  endfunction

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output bit answered);
    int waited;
    longint take_edge;
    bit table_read;
    bit reset_refused;
    int answer_edges;
    int resets_at_raise;
    string outcome;
    if ($realtime != host_free_time) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
    end
    take_edge = cfg_edge + 1;
    if (take_edge < last_take_edge + take_gap) take_edge = last_take_edge + take_gap;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    host_waiting = 1;
    host_answered = 0;
    host_abandon = 0;
    host_raise_core_edge = core_edge;
    host_raise_time = $realtime;
    host_raises++;
    resets_at_raise = core_resets;
    if (write && address == ADDR_START) start_pending_length = int'(data[8:0]) + 1;
    answered = 0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
      if (host_answered) begin
        answered = 1;
        break;
      end
      if (host_abandon) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no cfg_ack for the %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
    host_waiting = 0;
    cfg_req = 1'b0;
    cfg_we = noise() % 2;
    cfg_addr = noise();
    cfg_wdata = noise();
    host_free_time = $realtime;
    start_pending_length = 0;
    read_data = answered ? host_rdata : 32'd0;
    error = answered ? host_err : 1'b1;

    // The port answers 4 edges after it takes a request and takes the next one 6 edges after it. A performed
    // table read waits for the SRAM, so its answer and the next take come one edge later.
    table_read = !write && table_address(address);
    answer_edges = table_read && answered && !host_err ? 5 : 4;

    // A core reset during the SRAM read refuses a read that the core has already taken, and that refusal
    // can reach the host at either edge.
    reset_refused = table_read && answered && host_err && host_answer_resets != resets_at_raise;
    if (reset_refused && !take_unknown) begin
      if (host_answer_cfg_edge == take_edge + 5) answer_edges = 5;
      reset_refusals[answer_edges - 4]++;
    end

    if (answered && !take_unknown) begin
      if (table_read && !reset_refused) table_read_answers[answer_edges - 4]++;
      if (host_err) outcome = write ? "refused write" : "refused read";
      else outcome = write ? "write" : "read";
      if (host_answer_cfg_edge != take_edge + answer_edges)
        fail($sformatf("cfg_ack of the %s of %h at cfg edge %0d, expected %0d (request taken at %0d)", outcome,
                       address, host_answer_cfg_edge, take_edge + answer_edges, take_edge));
    end
    take_unknown = !answered;
    last_take_edge = answered ? host_answer_cfg_edge - answer_edges : -100;
    take_gap = answer_edges + 2;
    if (answered) register_effect(write, address, data, read_data, error);
  endtask

  // Every access goes through one host process. The simulator inlines tasks at each call, and this keeps
  // the access code in one place, so the bench stays small and quick to build.
  bit request_pending = 0;
  int request_expect;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  bit reply_error;
  bit reply_answered;

  initial begin
    forever begin
      wait (request_pending);
      host_access(request_write, request_address, request_data, reply_data, reply_error, reply_answered);
      if (reply_answered && request_expect == EXPECT_OK && reply_error)
        fail($sformatf("%s of %h refused", request_write ? "write" : "read", request_address));
      if (reply_answered && request_expect == EXPECT_ERR && !reply_error)
        fail($sformatf("%s of %h not refused", request_write ? "write" : "read", request_address));
      request_pending = 0;
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit answered,
                            input int expect_mode = EXPECT_ANY);
    request_expect = expect_mode;
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
    read_data = reply_data;
    error = reply_error;
    answered = reply_answered;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, int expect_mode, output bit error);
    logic [31:0] read_data;
    bit answered;
    cfg_access(1, address, data, read_data, error, answered, expect_mode);
  endtask

  task automatic read_reg(logic [11:0] address, int expect_mode, output logic [31:0] read_data, output bit error);
    bit answered;
    cfg_access(0, address, 32'd0, read_data, error, answered, expect_mode);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    write_reg(address, data, EXPECT_OK, error);
  endtask

  task automatic write_refused(logic [11:0] address, logic [31:0] data);
    bit error;
    write_reg(address, data, EXPECT_ERR, error);
  endtask

  // STATUS with the given running bits and the error bits that the scoreboard expects
  task automatic check_status(logic [31:0] running_bits);
    logic [31:0] read_data;
    logic [31:0] wanted;
    bit error;
    read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
    wanted = running_bits | (32'(expect_fill_error) << 9) | (32'(expect_record_error) << 8);
    if (!error && read_data !== wanted) fail($sformatf("STATUS %h, expected %h", read_data, wanted));
  endtask

  // ---------------------------------------------------------------------------
  // Waiting, resets and the end of a run

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(CORE_DRIVE_NS);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  function automatic longint due_edge(Batch batch, int index);
    foreach (expected[k]) if (expected[k].batch == batch && expected[k].index == index) return expected[k].edge_number;
    return -1;
  endfunction

  function automatic bit batches_done();
    foreach (batches[b]) if (batches[b].outputs_left > 0 && !batches[b].dropped) return 0;
    return expected.size() == 0;
  endfunction

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (!batches_done()) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("batches not finished after %0d cycles: %0d batches, %0d passes, %0d of them issued, %0d records of %0d taken, %0d tiles loaded, %0d outputs due, %0d records and %0d tiles queued",
                       limit, batches.size(), pass_batch.size(), pass_edges.size(), records.size(), records_planned,
                       tile_last_edges.size(), expected.size(), vis_queue.size(), fill_queue.size()));
        report();
      end
    end
  endtask

  task automatic wait_batch(Batch batch, int limit);
    int waited;
    waited = 0;
    while (batch.outputs_left > 0 && !batch.dropped) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("batch not finished after %0d cycles", limit));
        report();
      end
    end
  endtask

  // the pin is driven just after a core edge, so the reset window is exact
  task automatic pulse_core_reset(int cycles, Plan restart = null);
    if (start_pending_length != 0) fail("bench error: START in flight at a core reset");
    core_rst_n = 1'b0;
    flush_sources();
    repeat (3) @(posedge core_clk);
    #(CORE_DRIVE_NS);

    // The restarted sources offer their first record and beat while the core is still in reset. They wait
    // three edges first, because the readies can still be high until the synchronized reset takes hold.
    if (restart != null) begin
      queue_records(restart);
      queue_tiles(restart);
    end
    repeat (cycles - 3) @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    cfg_rst_n = 1'b0;
    host_abandon = 1;
    cfg_req = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_rst_n = 1'b1;
    cfg_rise_time = $realtime;
    host_free_time = $realtime;
    take_unknown = 1;
  endtask

  function automatic void report();
    $display("test %s: %0d outputs checked, %0d register accesses, %0d core resets, %0d core cycles",
             test_name, outputs_checked, accesses, core_resets, core_edge);
    $display("pass starts set by the previous pass %0d, the tile %0d, the records %0d, by a tie %0d",
             bound_alone[BOUND_PREVIOUS], bound_alone[BOUND_TILE], bound_alone[BOUND_RECORDS], bound_tied);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failure: %s", first_error);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  task automatic finish_run();
    wait_done(200000);
    core_wait(300);
    if (expected.size() != 0) fail("outputs still due at the end");
    if (vis_queue.size() != 0) fail($sformatf("%0d records never taken", vis_queue.size()));
    if (fill_queue.size() != 0) fail($sformatf("%0d tiles never taken", fill_queue.size()));
    if (records.size() > records_planned) fail("records taken beyond the started batches");
    if (tiles.size() > pass_batch.size() + 2) fail("tiles taken beyond the slots that the passes free");
    if (bound_wanted[BOUND_PREVIOUS] && bound_alone[BOUND_PREVIOUS] == 0)
      fail("no pass start was set by the previous pass alone");
    if (bound_wanted[BOUND_TILE] && bound_alone[BOUND_TILE] == 0) fail("no pass start was set by its tile alone");
    if (bound_wanted[BOUND_RECORDS] && bound_alone[BOUND_RECORDS] == 0)
      fail("no pass start was set by its batch's records alone");
    report();
  endtask

  // ---------------------------------------------------------------------------
  // Tables and stimulus

  int kernel_pool_u [$];
  int kernel_pool_v [$];
  int origin_u = 0;
  int origin_v = 0;
  int far_percent = 8;

  function automatic logic [95:0] random_kernel_entry(int amplitude);
    logic [95:0] entry;
    for (int t = 0; t < 8; t++) entry[12 * t +: 12] = 12'(random_range(-amplitude, amplitude));
    return entry;
  endfunction

  function automatic logic [255:0] make_facet(logic [31:0] cu, logic [31:0] cv, logic [31:0] cw,
                                              int u0, int v0);
    logic [255:0] entry;
    entry[31:0] = cu;
    entry[63:32] = cv;
    entry[95:64] = cw;
    entry[111:96] = 16'(u0);
    entry[127:112] = 16'(v0);
    for (int p = 4; p < 8; p++) entry[32 * p +: 32] = random_word();
    return entry;
  endfunction

  task automatic program_kernel(bit table_v, int phase, logic [95:0] entry);
    logic [11:0] base;
    base = (table_v ? BASE_KERNEL_V : BASE_KERNEL_U) | 12'(phase << 2);
    write_ok(base | 12'd1, entry[63:32]);
    write_ok(base, entry[31:0]);
    write_ok(base | 12'd2, entry[95:64]);
  endtask

  task automatic program_facet(int facet, logic [255:0] entry);
    logic [11:0] base;
    base = BASE_FACET | 12'(facet << 3);
    for (int p = 6; p >= 0; p--) write_ok(base | 12'(p), entry[32 * p +: 32]);
    write_ok(base | 12'd7, entry[255:224]);
  endtask

  task automatic setup_tables(int phases, int facets, int amplitude);
    int phase;
    origin_u = random_range(-1400, 1300);
    origin_v = random_range(-1400, 1300);
    kernel_pool_u.delete();
    kernel_pool_v.delete();
    while (kernel_pool_u.size() < phases) begin
      phase = random_range(0, 255);
      if (!kernel_u_known[phase]) begin
        kernel_pool_u.push_back(phase);
        program_kernel(0, phase, random_kernel_entry(chance(15) ? 2048 : amplitude));
      end
    end
    while (kernel_pool_v.size() < phases) begin
      phase = random_range(0, 255);
      if (!kernel_v_known[phase]) begin
        kernel_pool_v.push_back(phase);
        program_kernel(1, phase, random_kernel_entry(chance(15) ? 2048 : amplitude));
      end
    end
    for (int f = 0; f < facets; f++)
      program_facet(f, make_facet(random_word(), random_word(), random_word(),
                                  origin_u + random_range(-6, 6), origin_v + random_range(-6, 6)));
  endtask

  function automatic logic [19:0] coordinate(int cells, int phase);
    return {12'(cells), 8'(phase)};
  endfunction

  function automatic int clamp_cells(int cells);
    if (cells < -2048) return -2048;
    if (cells > 2047) return 2047;
    return cells;
  endfunction

  function automatic logic [63:0] random_record(bit last);
    int column;
    int row;
    logic [19:0] u;
    logic [19:0] v;
    logic [19:0] w;
    column = chance(far_percent) ? random_range(-400, 400) : random_range(-12, 70);
    row = chance(far_percent) ? random_range(-400, 400) : random_range(-12, 70);
    u = coordinate(clamp_cells(origin_u + 3 + column), kernel_pool_u[random_range(0, kernel_pool_u.size() - 1)]);
    v = coordinate(clamp_cells(origin_v + 3 + row), kernel_pool_v[random_range(0, kernel_pool_v.size() - 1)]);
    w = 20'(random_word());
    return {last, 3'b000, w, v, u};
  endfunction

  function automatic tile_spec_t make_tile(int kind, longint unsigned key);
    tile_spec_t spec;
    spec.kind = kind;
    spec.key = key;
    spec.file_base = 0;
    spec.extra_last = -1;
    spec.drop_last = 0;
    spec.hold_last = 0;
    return spec;
  endfunction

  function automatic Plan random_plan(int length, int facets);
    Plan plan;
    longint unsigned key;
    plan = new;
    plan.length = length;
    plan.facets = facets;
    for (int i = 0; i < length; i++) plan.records.push_back(random_record(i == length - 1));
    for (int f = 0; f < facets; f++) begin
      key = {random_word(), random_word()};
      plan.tiles.push_back(make_tile(chance(6) ? TILE_FULLSCALE : TILE_RANDOM, key));
    end
    return plan;
  endfunction

  function automatic void queue_records(Plan plan);
    foreach (plan.records[i]) offer_record(plan.records[i], i == plan.records.size() - 1 ? plan.hold_last_record : 0);
  endfunction

  function automatic void queue_tiles(Plan plan);
    foreach (plan.tiles[f]) fill_queue.push_back(plan.tiles[f]);
  endfunction

  task automatic start_plan(Plan plan, int expect_mode, output Batch batch);
    logic [31:0] command;
    bit error;
    int known;
    command = {random_word()} & 32'hFFC0_FE00;
    command[8:0] = 9'(plan.length - 1);
    command[21:16] = 6'(plan.facets - 1);
    known = batches.size();
    write_reg(ADDR_START, command, expect_mode, error);
    batch = null;
    if (!error && batches.size() == known + 1) begin
      batch = batches[known];
      batch.has_reference = plan.has_reference;
      batch.reference = plan.reference;
    end
  endtask

  task automatic run_plan(Plan plan);
    Batch batch;
    queue_records(plan);
    queue_tiles(plan);
    start_plan(plan, EXPECT_OK, batch);
  endtask

  task automatic reset_both_at_start();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_wait(8);
    core_rst_n = 1'b1;
    cfg_wait(8);
    cfg_rst_n = 1'b1;
    core_wait(4);
  endtask

  // ---------------------------------------------------------------------------
  // Resets from the simulator's random start, at their minimum lengths

  // Every output comes from a register, so before the first edge the outputs show the start state. The
  // reset runs ask for a random one (+verilator+rand+reset+2), and all zeros mean that it was not given.
  task automatic check_random_start();
    logic [100:0] outputs;
    outputs = {pred_valid, pred_data, vis_ready, fill_ready, cfg_ack, cfg_rdata, cfg_err};
    if ($isunknown(outputs))
      fail("outputs unknown before the first edge, where this run needs a random two-state start");
    else if (outputs == '0) fail("outputs all zero before the first edge, where this run needs a random start");
    else $display("start state: outputs %h before the first edge", outputs);
  endtask

  function automatic bit listed(int values [$], int value);
    foreach (values[k]) if (values[k] == value) return 1;
    return 0;
  endfunction

  // a kernel phase of the given table that neither the pools nor the list hold
  function automatic int fresh_phase(bit table_v, int used [$]);
    int phase;
    do phase = random_range(0, 255);
    while (listed(used, phase) || listed(table_v ? kernel_pool_v : kernel_pool_u, phase));
    return phase;
  endfunction

  // phases and origins for a plan that is offered before the tables can be written
  function automatic void pick_tables(int phases);
    origin_u = random_range(-1400, 1300);
    origin_v = random_range(-1400, 1300);
    kernel_pool_u.delete();
    kernel_pool_v.delete();
    while (kernel_pool_u.size() < phases) kernel_pool_u.push_back(fresh_phase(0, kernel_pool_u));
    while (kernel_pool_v.size() < phases) kernel_pool_v.push_back(fresh_phase(1, kernel_pool_v));
  endfunction

  task automatic program_picked(int facets, int first_u);
    for (int k = first_u; k < kernel_pool_u.size(); k++) program_kernel(0, kernel_pool_u[k], random_kernel_entry(600));
    foreach (kernel_pool_v[k]) program_kernel(1, kernel_pool_v[k], random_kernel_entry(600));
    for (int f = 0; f < facets; f++)
      program_facet(f, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
                                  origin_v + random_range(-6, 6)));
  endtask

  // Called at a core edge. The plan is queued before this edge's drive step, so its first record and
  // beat are offered in the same step as the pin rises.
  task automatic release_core(Plan plan);
    #(CORE_DRIVE_NS / 2);
    if (plan != null) begin
      queue_records(plan);
      queue_tiles(plan);
    end
    #(CORE_DRIVE_NS / 2);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    core_rise_edge = core_edge;
  endtask

  // called at a cfg edge; the next request is raised in the same step as the pin rises
  task automatic release_cfg();
    #(CFG_DRIVE_NS);
    cfg_rst_n = 1'b1;
    cfg_rise_time = $realtime;
    host_free_time = $realtime;
    take_unknown = 1;
  endtask

  function automatic void check_first_request(realtime rise_time, string what);
    if (host_raise_time != rise_time)
      fail($sformatf("bench error: %s raised at %0t, not with the reset pin at %0t", what, host_raise_time, rise_time));
  endfunction

  // A beat offered from the first cycle after core_rst_n rises is taken at the fourth edge, since the
  // ready is low only until the third and nothing else holds it off.
  task automatic check_first_beat();
    int waited;
    waited = 0;
    while (tile_first_edges.size() == 0 && waited < 20) begin
      core_wait(1);
      waited++;
    end
    if (tile_first_edges.size() == 0) fail("no fill beat taken after the core reset");
    else if (tile_first_edges[0] != core_rise_edge + 4)
      fail($sformatf("first fill beat after the core reset taken at edge %0d, expected %0d, the fourth after the rise",
                     tile_first_edges[0], core_rise_edge + 4));
  endtask

  // Both pins low from power-up, each sampled low by exactly its minimum count of edges (4 of core_clk,
  // 6 of cfg_clk). A tile and a batch's records are offered in the first cycle after core_rst_n rises,
  // and a table write is raised in the first cycle after cfg_rst_n rises, which the batch then reads.
  task automatic power_up_together();
    Plan plan;
    Batch batch;
    logic [95:0] entry;
    logic [11:0] base;
    pick_tables(3);
    plan = random_plan(random_range(4, 16), 2);
    plan.records[0][7:0] = 8'(kernel_pool_u[0]);
    fork
      begin
        repeat (4) @(posedge core_clk);
        release_core(plan);
      end
      begin
        repeat (6) @(posedge cfg_clk);
        release_cfg();
      end
    join
    base = BASE_KERNEL_U | 12'(kernel_pool_u[0] << 2);
    entry = random_kernel_entry(600);
    write_ok(base | 12'd1, entry[63:32]);
    check_first_request(cfg_rise_time, "table write");
    write_ok(base, entry[31:0]);
    write_ok(base | 12'd2, entry[95:64]);
    program_picked(2, 1);
    check_first_beat();
    check_status(0);
    start_plan(plan, EXPECT_OK, batch);
    wait_done(50000);
    check_status(0);
  endtask

  // cfg_rst_n alone from power-up, with the core running from its random start, then core_rst_n alone.
  // Each is sampled low by exactly its minimum count of edges, and every port is accessed in the first
  // cycle after each one ends.
  task automatic power_up_one_by_one();
    Plan plan;
    Batch batch;
    logic [31:0] read_data;
    bit error;
    core_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
    release_cfg();
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    check_first_request(cfg_rise_time, "ID read");

    pick_tables(3);
    plan = random_plan(random_range(4, 16), 2);
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    release_core(plan);
    host_free_time = $realtime;
    read_reg(ADDR_STATUS, EXPECT_ANY, read_data, error);
    check_first_request(core_rise_time, "STATUS read");
    if (!error && read_data !== 32'd0) fail($sformatf("STATUS %h in the first cycle after a core reset", read_data));
    check_first_beat();
    program_picked(2, 0);
    check_status(0);
    start_plan(plan, EXPECT_OK, batch);
    wait_done(50000);
    check_status(0);
  endtask

  // cfg_rst_n at its minimum length from power-up while the core is held in reset. Requests raised in the
  // first cycle after it are refused, and the core then leaves reset with nothing started.
  task automatic power_up_cfg_first();
    logic [31:0] read_data;
    bit error;
    repeat (6) @(posedge cfg_clk);
    release_cfg();
    write_reg(ADDR_START, random_word() & 32'h003F_01FF, EXPECT_ERR, error);
    check_first_request(cfg_rise_time, "START");
    read_reg(ADDR_ID, EXPECT_ERR, read_data, error);
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    host_free_time = $realtime;
    read_reg(ADDR_STATUS, EXPECT_ANY, read_data, error);
    if (!error && read_data !== 32'd0) fail($sformatf("STATUS %h in the first cycle after a core reset", read_data));
    core_wait(4);
    check_status(0);
  endtask

  // Both pins fall in one step, core_rst_n for 4 core_clk cycles and cfg_rst_n for exactly 6 cfg_clk
  // cycles. The next request is raised as cfg_rst_n rises.
  task automatic pulse_both_resets();
    fork
      pulse_core_reset(4);
      begin
        cfg_rst_n = 1'b0;
        host_abandon = 1;
        cfg_req = 1'b0;
        #(12 * CFG_HALF_NS);
        cfg_rst_n = 1'b1;
        cfg_rise_time = $realtime;
        host_free_time = $realtime;
        take_unknown = 1;
      end
    join
  endtask

  // The last part of a kernel U entry, with a reset (kind 0: cfg_rst_n, kind 1: both) starting offset
  // cycles of its clock after the request is raised. The entry is written beforehand, so a refused write
  // must leave it as it was. An answered write must have been done. An unanswered one may or may not have
  // been, and the caller writes it again.
  task automatic interrupted_kernel_write(int phase, int kind, int offset, output logic [95:0] entry,
                                          output bit answered);
    logic [11:0] base;
    logic [31:0] read_data;
    bit error;
    int target;
    base = BASE_KERNEL_U | 12'(phase << 2);
    program_kernel(0, phase, random_kernel_entry(700));
    entry = random_kernel_entry(700);
    write_ok(base, entry[31:0]);
    write_ok(base | 12'd1, entry[63:32]);
    target = host_raises + 1;
    fork
      cfg_access(1, base | 12'd2, entry[95:64], read_data, error, answered);
      begin
        wait (host_raises == target);
        if (kind == 0) begin
          repeat (offset) @(posedge cfg_clk);
          if (offset > 0) #(CFG_DRIVE_NS);
          pulse_cfg_reset(6);
        end else begin
          repeat (offset + 1) @(posedge core_clk);
          #(CORE_DRIVE_NS);
          pulse_both_resets();
        end
      end
    join
  endtask

  // one batch whose records read the swept kernel phases
  task automatic read_swept(int phases_u [$], int phases_v [$]);
    Plan plan;
    logic [63:0] record;
    plan = new;
    plan.length = phases_u.size();
    plan.facets = 1;
    foreach (phases_u[k]) begin
      record = random_record(k == phases_u.size() - 1);
      record[19:0] = coordinate(origin_u + 3 + random_range(0, 56), phases_u[k]);
      if (k < phases_v.size()) record[39:20] = coordinate(origin_v + 3 + random_range(0, 56), phases_v[k]);
      plan.records.push_back(record);
    end
    plan.tiles.push_back(make_tile(TILE_RANDOM, {random_word(), random_word()}));
    run_plan(plan);
    wait_done(50000);
    check_status(0);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_smoke();
    logic [31:0] read_data;
    bit error;
    setup_tables(6, 2, 600);
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    check_status(0);
    run_plan(random_plan(4, 2));
    wait_done(20000);
    check_status(0);
    model_vectors();
  endtask

  // the Python model's vectors, checked against our model and the design
  logic [31:0] file_params [1];
  logic [95:0] file_kernel_u [256];
  logic [95:0] file_kernel_v [256];
  logic [255:0] file_facets [64];
  logic [63:0] file_records [512];
  logic [63:0] file_expected [512];

  // words that $readmemh did not overwrite keep this value
  localparam logic [31:0] UNREAD = 32'hDEAD_BEEF;

  task automatic model_vectors();
    string names [7];
    string folder;
    int handle;
    bit missing;
    int length;
    int facets;
    Plan plan;
    Tile file_tile_set [$];
    longint sum_i;
    longint sum_q;
    longint i_term;
    longint q_term;
    bit used_u [256];
    bit used_v [256];
    int mismatches;
    folder = "tests/cases/model/";
    names = '{"params", "kernel_u", "kernel_v", "facets", "records", "tiles", "expected"};
    missing = 0;
    foreach (names[k]) begin
      handle = $fopen({folder, names[k], ".memh"}, "r");
      if (handle == 0) begin
        fail($sformatf("model vectors missing: %s%s.memh", folder, names[k]));
        missing = 1;
      end else begin
        $fclose(handle);
      end
    end
    if (missing) return;

    foreach (file_records[i]) file_records[i] = {2{UNREAD}};
    foreach (file_expected[i]) file_expected[i] = {2{UNREAD}};
    file_params[0] = UNREAD;
    $readmemh({folder, "params.memh"}, file_params);
    length = int'(file_params[0][31:16]) + 1;
    facets = int'(file_params[0][15:0]) + 1;
    if (file_params[0] === UNREAD || length > 512 || facets > 64) begin
      fail($sformatf("model vectors: bad params %h", file_params[0]));
      return;
    end
    $readmemh({folder, "kernel_u.memh"}, file_kernel_u);
    $readmemh({folder, "kernel_v.memh"}, file_kernel_v);
    $readmemh({folder, "facets.memh"}, file_facets);
    $readmemh({folder, "records.memh"}, file_records);
    $readmemh({folder, "expected.memh"}, file_expected);
    foreach (file_tiles[n]) file_tiles[n] = {8{UNREAD}};
    $readmemh({folder, "tiles.memh"}, file_tiles);
    for (int i = 0; i < length; i++)
      if (file_records[i] === {2{UNREAD}} || file_expected[i] === {2{UNREAD}}) begin
        fail("model vectors: records or expected shorter than the batch");
        return;
      end
    if (file_tiles[facets * TILE_BEATS - 1] === {8{UNREAD}}) begin
      fail("model vectors: tiles shorter than the batch");
      return;
    end

    // our model against the file
    for (int f = 0; f < facets; f++) begin
      Tile tile;
      tile = new;
      for (int n = 0; n < TILE_BEATS; n++) tile.put_beat(n, file_tiles[f * TILE_BEATS + n]);
      file_tile_set.push_back(tile);
    end
    mismatches = 0;
    for (int i = 0; i < length; i++) begin
      for (int f = 0; f < facets; f++) begin
        void'(Reference::facet_term(file_records[i], file_facets[f], file_kernel_u[file_records[i][7:0]],
                         file_kernel_v[file_records[i][27:20]], file_tile_set[f], i_term, q_term));
        if (f == 0) begin
          sum_i = i_term;
          sum_q = q_term;
        end else begin
          sum_i = Reference::accumulate(sum_i, i_term);
          sum_q = Reference::accumulate(sum_q, q_term);
        end
      end
      if ({sum_q[31:0], sum_i[31:0]} !== file_expected[i]) begin
        mismatches++;
        fail($sformatf("model vectors: visibility %0d, our model gives %h, the file %h", i,
                       {sum_q[31:0], sum_i[31:0]}, file_expected[i]));
      end
    end
    $display("model vectors: L %0d, F %0d, %0d of %0d visibilities differ from our model", length, facets,
             mismatches, length);

    // the design on the same batch
    for (int i = 0; i < length; i++) begin
      used_u[file_records[i][7:0]] = 1;
      used_v[file_records[i][27:20]] = 1;
    end
    for (int p = 0; p < 256; p++) begin
      if (used_u[p]) program_kernel(0, p, file_kernel_u[p]);
      if (used_v[p]) program_kernel(1, p, file_kernel_v[p]);
    end
    for (int f = 0; f < facets; f++) program_facet(f, file_facets[f]);
    plan = new;
    plan.length = length;
    plan.facets = facets;
    for (int i = 0; i < length; i++) begin
      plan.records.push_back(file_records[i]);
      plan.reference.push_back(file_expected[i]);
    end
    plan.has_reference = 1;
    for (int f = 0; f < facets; f++) begin
      tile_spec_t spec;
      spec = make_tile(TILE_FILE, 0);
      spec.file_base = f * TILE_BEATS;
      plan.tiles.push_back(spec);
    end
    run_plan(plan);
    wait_done(100000);
  endtask

  task automatic test_random();
    Plan plans [$];
    Batch started [$];
    Batch batch;
    int shapes [$];
    int most_facets;
    int pick;
    int temporary;

    // batch shapes: the extremes first, then random ones, then shuffled
    if (seed % 2 == 1) shapes = '{1, 1, 512, random_range(1, 2), random_range(2, 5), 64};
    else shapes = '{1, 64, 512, 1, random_range(2, 30), 1};
    repeat (3) begin
      shapes.push_back(random_range(1, 40));
      shapes.push_back(random_range(1, 6));
    end
    for (int k = shapes.size() / 2 - 1; k > 0; k--) begin
      pick = random_range(0, k);
      temporary = shapes[2 * k];
      shapes[2 * k] = shapes[2 * pick];
      shapes[2 * pick] = temporary;
      temporary = shapes[2 * k + 1];
      shapes[2 * k + 1] = shapes[2 * pick + 1];
      shapes[2 * pick + 1] = temporary;
    end
    most_facets = 1;
    for (int k = 0; k < shapes.size(); k += 2) if (shapes[k + 1] > most_facets) most_facets = shapes[k + 1];

    setup_tables(12, most_facets, 600);
    for (int k = 0; k < shapes.size(); k += 2) plans.push_back(random_plan(shapes[k], shapes[k + 1]));
    $display("random batches (length x facets): %p", shapes);
    bound_wanted = '{1, 1, 1};
    foreach (plans[b]) begin
      foreach (plans[b].tiles[f]) if (chance(10)) plans[b].tiles[f].hold_last = random_range(1, 40);
      if (plans[b].tiles[0].hold_last == 0 && chance(25)) plans[b].hold_last_record = random_range(1, 40);
    end

    // records are offered and tiles loaded ahead of their STARTs
    foreach (plans[b]) begin
      queue_records(plans[b]);
      queue_tiles(plans[b]);
    end
    vis_stall_percent = random_range(0, 40);
    fill_stall_percent = random_range(0, 40);

    foreach (plans[b]) begin
      if (b >= 2) wait_batch(started[b - 2], 200000);
      if (chance(30)) begin
        wait_done(200000);
        if (chance(50)) begin
          program_kernel(0, kernel_pool_u[random_range(0, kernel_pool_u.size() - 1)], random_kernel_entry(900));
          program_facet(0, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
                                      origin_v + random_range(-6, 6)));
        end
        check_status(0);
      end
      start_plan(plans[b], EXPECT_OK, batch);
      started.push_back(batch);
      if (chance(30)) begin
        vis_stall_percent = random_range(0, 60);
        fill_stall_percent = random_range(0, 60);
      end
    end
    wait_done(200000);
    check_status(0);
  endtask

  task automatic test_fullscale();
    Plan plan;
    logic [31:0] phases [16];
    logic [95:0] entry;
    int column;
    int pu;
    logic [19:0] w;
    logic [19:0] v;
    Batch batch;
    Batch quadrant_batches [$];

    // full-scale kernels, where -1.0 times -1.0 is the one weight that saturates
    for (int t = 0; t < 8; t++) entry[12 * t +: 12] = 12'h800;
    program_kernel(0, 0, entry);
    program_kernel(1, 0, entry);
    for (int t = 0; t < 8; t++) entry[12 * t +: 12] = 12'h7FF;
    program_kernel(0, 1, entry);
    program_kernel(1, 1, entry);
    for (int t = 0; t < 8; t++) entry[12 * t +: 12] = t[0] ? 12'h7FF : 12'h800;
    program_kernel(0, 2, entry);
    program_kernel(1, 2, entry);
    for (int t = 0; t < 8; t++) entry[12 * t +: 12] = (t == 3) ? 12'h800 : 12'h000;
    program_kernel(0, 3, entry);
    program_kernel(1, 128, random_kernel_entry(2048));

    // The phase is v * cv + w * cw with cv = 1/8 turn per cell. The list hits every quadrant boundary.
    phases = '{32'h4000_0000, 32'h0000_0000, 32'h1FFF_FFFF, 32'h2000_0000, 32'h3FFF_FFFF, 32'h5FFF_FFFF,
               32'h6000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h9FFF_FFFF, 32'hA000_0000, 32'hC000_0000,
               32'hDFFF_FFFF, 32'hE000_0000, 32'hFFFF_FFFF, 32'h0000_0001};
    for (int f = 0; f < 16; f++) program_facet(f, make_facet(32'd0, 32'h2000_0000, phases[f], -20, -20));

    // w = 0 and v = 1 cell give a 1/8 turn in every facet, so the sums saturate
    plan = new;
    plan.length = 40;
    plan.facets = 16;
    for (int i = 0; i < plan.length; i++) begin
      pu = i % 4;
      column = (i % 9) * 3;
      if (i < 12) begin
        v = coordinate(1, 0);
        w = 20'd0;
      end else if (i < 24) begin
        v = coordinate(1 + 8 * (i % 3), (i % 2) ? 0 : 128);
        w = coordinate((i % 8) - 4, (i % 2) ? 128 : 0);
      end else begin
        v = coordinate(random_range(-20, 60), (i % 2) ? 0 : 128);
        w = 20'(random_word());
      end
      plan.records.push_back({i == plan.length - 1, 3'b000, w, v, coordinate(column + 3 - 20, pu)});
    end
    for (int f = 0; f < 16; f++) begin
      if (f < 12 || f == 15) plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h7FFF_7FFF));
      else if (f == 12) plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h8000_8000));
      else if (f == 13) plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h8000_7FFF));
      else plan.tiles.push_back(make_tile(TILE_FULLSCALE, {random_word(), random_word()}));
    end
    fill_stall_percent = 10;
    run_plan(plan);
    wait_done(100000);

    // each quadrant alone in one facet, through w with cw = 1/4 turn per cell
    for (int k = 0; k < 4; k++) begin
      plan = new;
      plan.length = 24;
      plan.facets = 1;
      for (int i = 0; i < plan.length; i++) begin
        pu = i % 4;
        v = coordinate(-16 + 8 * (i % 4), (i % 5 == 0) ? 128 : 0);
        w = 20'((i * 64 + k * 17) & 20'hF_FFFF);
        if (i % 6 == 5) w = 20'(random_word());
        plan.records.push_back({i == plan.length - 1, 3'b000, w, v, coordinate(i % 30 - 20, pu)});
      end
      if (k >= 2) wait_batch(quadrant_batches[k - 2], 50000);
      case (k)
        0: plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h7FFF_7FFF));
        1: plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h8000_8000));
        2: plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'h7FFF_8000));
        default: plan.tiles.push_back(make_tile(TILE_FULLSCALE, {random_word(), random_word()}));
      endcase
      queue_records(plan);
      queue_tiles(plan);
      start_plan(plan, EXPECT_OK, batch);
      quadrant_batches.push_back(batch);
    end
    wait_done(100000);

    gain_ties();
  endtask

  function automatic Tile tile_of(tile_spec_t spec);
    Tile tile;
    tile = new;
    for (int beat = 0; beat < TILE_BEATS; beat++) tile.put_beat(beat, tile_beat(spec, beat));
    return tile;
  endfunction

  // Ties in the gain rounding. G is 4 times an odd number, so x[20] * G ends in exactly one half (0x8000 in
  // its low 16 bits) when x[20] is 8192 modulo 16384, and the same holds for y[20]. With the rotation input
  // fixed by a constant tile, we search w until the phase gives two such ties of I and two of Q for each
  // direction of the rounding (an even value below the half, which stays, and an odd one, which rounds up).
  task automatic gain_ties();
    Plan plan;
    logic [255:0] entry;
    logic [95:0] kernel;
    tile_spec_t spec;
    logic [19:0] u;
    logic [19:0] v;
    logic [19:0] w;
    longint c_re;
    longint c_im;
    longint x;
    longint y;
    longint product;
    int found [4];
    int kind;
    bit wanted;
    int tried;

    for (int t = 0; t < 8; t++) kernel[12 * t +: 12] = 12'(1200 - 190 * t);
    program_kernel(0, 77, kernel);
    program_kernel(1, 77, kernel);
    entry = make_facet(32'h0135_79BD, 32'hF0E1_D2C3, 32'h9E37_79B9, -20, -20);
    program_facet(0, entry);
    spec = make_tile(TILE_CONSTANT, 64'h0456_F9A3);
    u = coordinate(-7, 77);
    v = coordinate(-9, 77);
    void'(Reference::rotation_input({4'b0, 20'd0, v, u}, entry, kernel_u_model[77], kernel_v_model[77], tile_of(spec),
                                    c_re, c_im));

    plan = new;
    plan.facets = 1;
    plan.tiles.push_back(spec);
    found = '{0, 0, 0, 0};
    tried = 0;
    for (int candidate = 0; candidate < (1 << 20) && found.sum() < 8; candidate++) begin
      w = 20'(candidate * 40503);
      void'(Reference::cordic(c_re, c_im, Reference::facet_phase(u, v, w, entry[31:0], entry[63:32], entry[95:64]),
                              x, y));
      tried++;
      wanted = 0;
      for (int part = 0; part < 2; part++) begin
        product = (part == 0 ? x : y) * GAIN;
        if (product[15:0] == 16'h8000) begin
          kind = 2 * part + int'(product[16]);
          if (found[kind] < 2) begin
            found[kind]++;
            wanted = 1;
          end
        end
      end
      if (wanted) plan.records.push_back({1'b0, 3'b000, w, v, u});
    end
    $display("gain ties: %0d phases tried, I down %0d, I up %0d, Q down %0d, Q up %0d", tried, found[0], found[1],
             found[2], found[3]);
    if (found.sum() < 8) begin
      fail("gain tie search came up short");
      return;
    end
    plan.length = plan.records.size();
    plan.records[plan.length - 1][63] = 1'b1;
    run_plan(plan);
    wait_done(20000);
  endtask

  task automatic test_edges();
    Plan plan;
    int offsets [$];
    int middle;
    int count;
    offsets = '{-100, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 29, 55, 56, 57, 58, 59, 60, 61, 62, 63,
                64, 65, 67, 71, 120};
    kernel_pool_u.delete();
    kernel_pool_v.delete();
    for (int k = 0; k < 4; k++) begin
      kernel_pool_u.push_back(k * 37 + 5);
      kernel_pool_v.push_back(k * 53 + 11);
      program_kernel(0, k * 37 + 5, random_kernel_entry(k == 0 ? 2048 : 700));
      program_kernel(1, k * 53 + 11, random_kernel_entry(k == 0 ? 2048 : 700));
    end
    origin_u = 100;
    origin_v = -200;

    // origins that shift the support, and ones far enough out to catch a wrapped column or row
    program_facet(0, make_facet(random_word(), random_word(), random_word(), origin_u, origin_v));
    program_facet(1, make_facet(random_word(), random_word(), random_word(), origin_u - 3, origin_v + 5));
    program_facet(2, make_facet(random_word(), random_word(), random_word(), origin_u - 4096, origin_v + 4096));
    program_facet(3, make_facet(random_word(), random_word(), random_word(), -32768, 32767));
    program_facet(4, make_facet(random_word(), random_word(), random_word(), origin_u - 64, origin_v + 64));

    plan = new;
    plan.facets = 5;
    middle = 30;
    foreach (offsets[k]) plan.records.push_back(edge_record(offsets[k], middle + (k % 5)));
    foreach (offsets[k]) plan.records.push_back(edge_record(middle - (k % 5), offsets[k]));
    foreach (offsets[k]) plan.records.push_back(edge_record(offsets[k], offsets[offsets.size() - 1 - k]));
    foreach (offsets[k]) plan.records.push_back(edge_record(offsets[k], offsets[k]));
    count = plan.records.size();
    plan.records[count - 1][63] = 1'b1;
    plan.length = count;
    for (int f = 0; f < plan.facets; f++) plan.tiles.push_back(make_tile(TILE_RANDOM, {random_word(), random_word()}));
    vis_stall_percent = 20;
    run_plan(plan);
    wait_done(100000);

    // the same cases with one facet, so no other term hides a wrong one
    plan.facets = 1;
    plan.tiles.delete();
    plan.tiles.push_back(make_tile(TILE_RANDOM, {random_word(), random_word()}));
    run_plan(plan);
    wait_done(100000);
  endtask

  function automatic logic [63:0] edge_record(int column, int row);
    logic [19:0] u;
    logic [19:0] v;
    u = coordinate(origin_u + 3 + column, kernel_pool_u[(column + 128) % 4]);
    v = coordinate(origin_v + 3 + row, kernel_pool_v[(row + 129) % 4]);
    return {1'b0, 3'b000, 20'(random_word()), v, u};
  endfunction

  // measured length of one access, in core cycles
  task automatic access_length(output int cycles);
    logic [31:0] read_data;
    bit error;
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    cycles = int'(host_answer_core_edge - host_raise_core_edge);
    $display("one register access takes %0d core cycles", cycles);
  endtask

  // core reset at a given core cycle of a register access
  task automatic access_with_core_reset(bit write, logic [11:0] address, logic [31:0] data, int offset,
                                        output bit error);
    logic [31:0] read_data;
    bit answered;
    int target;
    target = host_raises + 1;
    fork
      cfg_access(write, address, data, read_data, error, answered);
      begin
        wait (host_raises == target);
        repeat (offset + 1) @(posedge core_clk);
        #(CORE_DRIVE_NS);
        pulse_core_reset(4);
      end
    join
    if (!answered) fail($sformatf("access lost at core reset offset %0d", offset));
  endtask

  task automatic status_after_core_reset();
    logic [31:0] read_data;
    bit error;
    read_reg(ADDR_STATUS, EXPECT_ANY, read_data, error);
    if (!error && read_data !== 32'd0) fail($sformatf("STATUS %h after a core reset", read_data));
  endtask

  task automatic test_core_reset();
    Plan plan;
    Batch batch;
    int span;
    bit error;
    logic [95:0] entry;
    int phase;
    int sweep_phases [$];
    logic [31:0] read_data;
    int refused;

    setup_tables(8, 4, 600);

    // in a running batch, with a record marker error pending
    plan = random_plan(24, 3);
    plan.records[5][63] = 1'b1;
    vis_stall_percent = 10;
    fill_stall_percent = 10;
    run_plan(plan);
    batch = batches[batches.size() - 1];
    while (pass_edges.size() < 2) core_wait(1);
    check_status(1);
    core_wait(random_range(10, 60));
    pulse_core_reset(4);
    status_after_core_reset();
    run_plan(random_plan(10, 2));
    wait_done(50000);

    // in a tile fill
    plan = random_plan(8, 2);
    queue_tiles(plan);
    while (tiles.size() == 0 || beat_index < 200) core_wait(1);
    plan = random_plan(7, 2);
    pulse_core_reset(4, plan);
    status_after_core_reset();
    start_plan(plan, EXPECT_OK, batch);
    wait_done(50000);
    check_status(0);

    // in a visibility transfer, and the sources offered at once after the reset
    vis_stall_percent = 30;
    plan = random_plan(300, 1);
    run_plan(plan);
    while (records.size() < 137) core_wait(1);
    plan = random_plan(5, 1);
    pulse_core_reset(4, plan);
    status_after_core_reset();
    start_plan(plan, EXPECT_OK, batch);
    wait_done(50000);
    run_plan(random_plan(9, 2));
    wait_done(50000);
    vis_stall_percent = 0;
    fill_stall_percent = 0;

    // In the last pass of a batch, with a visibility at every fourth pipeline stage. Ten pin edges in a row
    // place one at every stage from E1 to E44 when the reset takes hold, and two more catch the pipeline
    // draining. Nothing may leave after the outputs that the reset lets through.
    for (int point = 0; point < 12; point++) begin
      int last_pass;
      longint pin_edge;
      plan = random_plan(16, point % 3 == 2 ? 2 : 1);
      last_pass = pass_batch.size() + plan.facets - 1;
      run_plan(plan);
      while (pass_edges.size() <= last_pass) core_wait(1);
      if (point < 10) pin_edge = pass_edges[last_pass] + 40 + point;
      else pin_edge = pass_edges[last_pass] + 4 * plan.length + 8 + 22 * (point - 10);
      if (core_edge >= pin_edge) fail("bench error: pass issued too late to place the reset");
      while (core_edge < pin_edge) core_wait(1);
      pulse_core_reset(4);
      core_wait(60);
      status_after_core_reset();
    end
    run_plan(random_plan(12, 2));
    wait_done(50000);

    // reads at every core cycle of the crossing
    access_length(span);
    span = span + 6;
    refused = 0;
    for (int offset = 0; offset <= span; offset++) begin
      access_with_core_reset(0, ADDR_ID, 32'd0, offset, error);
      refused += error;
      core_wait(6);
      status_after_core_reset();
    end
    $display("core reset in a read: %0d of %0d refused", refused, span + 1);
    if (refused == 0 || refused == span + 1) fail("read sweep did not reach both outcomes");

    // kernel writes at every cycle, where an error answer must mean that the table kept its old word
    refused = 0;
    for (int offset = 0; offset <= span; offset++) begin
      phase = (offset * 7 + 3) % 256;
      while (kernel_u_known[phase]) phase = (phase + 1) % 256;
      sweep_phases.push_back(phase);
      program_kernel(0, phase, random_kernel_entry(700));
      entry = random_kernel_entry(700);
      write_ok(BASE_KERNEL_U | 12'(phase << 2), entry[31:0]);
      write_ok(BASE_KERNEL_U | 12'(phase << 2) | 12'd1, entry[63:32]);
      start_plan(random_plan(4, 1), EXPECT_OK, batch);
      access_with_core_reset(1, BASE_KERNEL_U | 12'(phase << 2) | 12'd2, entry[95:64], offset, error);
      refused += error;
      status_after_core_reset();
    end
    $display("core reset in a kernel write during a batch: %0d of %0d refused", refused, span + 1);
    if (refused == 0 || refused == span + 1) fail("write sweep did not reach both outcomes");
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);

    // a batch that reads every swept entry
    plan = new;
    plan.length = sweep_phases.size();
    plan.facets = 1;
    foreach (sweep_phases[k]) begin
      logic [63:0] record;
      record = random_record(k == sweep_phases.size() - 1);
      record[19:0] = coordinate(origin_u + 3 + random_range(0, 56), sweep_phases[k]);
      plan.records.push_back(record);
    end
    plan.tiles.push_back(make_tile(TILE_RANDOM, {random_word(), random_word()}));
    run_plan(plan);
    wait_done(50000);
    check_status(0);

    core_reset_first_cycle();
  endtask

  // A START, a record and a fill beat, all raised in the first cycle after a core reset of minimum length,
  // with the reset placed at each core cycle of one cfg_clk period. The START is refused if the core sees
  // it while still in reset, and is then raised again.
  task automatic core_reset_first_cycle();
    Plan plan;
    Batch batch;
    int performed;

    performed = 0;
    vis_stall_percent = 0;
    fill_stall_percent = 0;
    for (int offset = 0; offset < 6; offset++) begin
      wait_done(50000);
      cfg_wait(8);
      plan = random_plan(random_range(2, 12), 1);
      repeat (offset + 1) @(posedge core_clk);
      #(CORE_DRIVE_NS);
      core_rst_n = 1'b0;
      flush_sources();
      repeat (4) @(posedge core_clk);
      release_core(plan);
      host_free_time = $realtime;
      start_plan(plan, EXPECT_ANY, batch);
      check_first_request(core_rise_time, "START");
      if (batch != null) begin
        performed++;
      end else begin
        if (records.size() != 0) fail("record taken for a START that was refused");
        start_plan(plan, EXPECT_OK, batch);
      end
      check_first_beat();
      wait_done(50000);
      check_status(0);
    end
    $display("START in the first cycle after a core reset: %0d of 6 performed", performed);
    if (performed == 0) fail("no START raised in the first cycle after a core reset was performed");
  endtask

  task automatic test_cfg_reset();
    Plan plan;
    logic [31:0] read_data;
    bit error;
    bit answered;
    logic [95:0] entry;
    int span;
    int target;
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    int answered_count;

    answered_count = 0;
    setup_tables(8, 3, 600);
    entry = kernel_u_model[kernel_pool_u[0]];
    program_kernel(0, kernel_pool_u[0], entry);

    // a batch keeps running through the cfg resets
    plan = random_plan(160, 3);
    vis_stall_percent = 20;
    fill_stall_percent = 20;
    run_plan(plan);

    span = 10;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= span; offset++) begin
        case (kind)
          0: begin write = 0; address = ADDR_ID; data = 0; end
          1: begin write = 0; address = BASE_KERNEL_U | 12'(kernel_pool_u[0] << 2) | 12'(offset % 3); data = 0; end
          2: begin write = 1; address = BASE_KERNEL_U | 12'(kernel_pool_u[0] << 2) | 12'd2; data = entry[95:64]; end
          default: begin write = 1; address = ADDR_STATUS; data = 32'h0000_0300; end
        endcase
        target = host_raises + 1;

        // the interrupted access may have been performed, but gets no answer
        fork
          cfg_access(write, address, data, read_data, error, answered);
          begin
            wait (host_raises == target);
            repeat (offset) @(posedge cfg_clk);
            if (offset > 0) #(CFG_DRIVE_NS);
            pulse_cfg_reset(6);
          end
        join

        answered_count += answered;

        // a request in the first cycle after the reset, answered by its own access
        case (kind)
          0: begin
            read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
            if (!error && read_data[31:16] !== 16'd0) fail($sformatf("stale answer %h after a cfg reset", read_data));
          end
          1: begin
            read_reg(ADDR_ID, EXPECT_OK, read_data, error);
          end
          2: begin
            read_reg(ADDR_START, EXPECT_OK, read_data, error);
          end
          default: begin
            read_reg(ADDR_ID, EXPECT_OK, read_data, error);
          end
        endcase
        cfg_wait(random_range(0, 3));
      end
    end
    $display("cfg reset in an access: %0d of %0d answered", answered_count, 4 * (span + 1));
    if (answered_count == 0) fail("cfg reset sweep never reached an answered access");
    wait_done(100000);
    check_status(0);
    run_plan(random_plan(20, 2));
    wait_done(50000);
    check_status(0);

    cfg_reset_write_sweep();
  endtask

  // cfg resets at each cfg_clk cycle of a kernel write while idle. The first request after each one writes
  // a witness entry of table V, and the closing batch reads both the swept and the witness entries.
  task automatic cfg_reset_write_sweep();
    int phases_u [$];
    int phases_v [$];
    int phase;
    int witness_phase;
    int answered_count;
    bit answered;
    logic [95:0] entry;
    logic [95:0] witness;
    logic [11:0] base;

    wait_done(50000);
    answered_count = 0;
    for (int offset = 0; offset <= 8; offset++) begin
      phase = fresh_phase(0, phases_u);
      phases_u.push_back(phase);
      interrupted_kernel_write(phase, 0, offset, entry, answered);
      answered_count += answered;
      witness_phase = fresh_phase(1, phases_v);
      phases_v.push_back(witness_phase);
      witness = random_kernel_entry(700);
      base = BASE_KERNEL_V | 12'(witness_phase << 2);
      write_ok(base | 12'd1, witness[63:32]);
      check_first_request(cfg_rise_time, "table write");
      write_ok(base, witness[31:0]);
      write_ok(base | 12'd2, witness[95:64]);
      if (!answered) program_kernel(0, phase, entry);
    end
    $display("cfg reset in a kernel write: %0d of 9 answered", answered_count);
    if (answered_count == 0 || answered_count == 9) fail("cfg reset write sweep did not reach both outcomes");
    read_swept(phases_u, phases_v);
  endtask

  task automatic test_both_reset();
    Plan plans [$];
    logic [31:0] read_data;
    bit error;
    bit answered;
    int target;
    Batch batch;
    Batch first_batch;

    setup_tables(10, 4, 600);
    for (int round = 0; round < 2; round++) begin
      plans.delete();
      plans.push_back(random_plan(random_range(10, 60), random_range(1, 4)));
      plans.push_back(random_plan(random_range(10, 60), random_range(1, 4)));
      plans.push_back(random_plan(random_range(10, 60), random_range(1, 4)));
      foreach (plans[b]) begin
        queue_records(plans[b]);
        queue_tiles(plans[b]);
      end
      vis_stall_percent = random_range(0, 40);
      fill_stall_percent = random_range(0, 40);
      start_plan(plans[0], EXPECT_OK, first_batch);
      start_plan(plans[1], EXPECT_OK, batch);
      wait_batch(first_batch, 100000);
      start_plan(plans[2], EXPECT_OK, batch);

      // both resets together at their minimum lengths, with a STATUS read in flight
      target = host_raises + 1;
      fork
        cfg_access(0, ADDR_STATUS, 32'd0, read_data, error, answered);
        begin
          wait (host_raises == target);
          core_wait(random_range(round == 0 ? 1 : 200, round == 0 ? 20 : 900));
          pulse_both_resets();
        end
      join
      read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
      if (!error && read_data !== 32'd0) fail($sformatf("STATUS %h after both resets", read_data));
      vis_stall_percent = 0;
      fill_stall_percent = 0;
      run_plan(random_plan(12, 2));
      wait_done(50000);
    end
    check_status(0);

    both_reset_write_sweep();
  endtask

  // Both resets together at their minimum lengths, started at each core cycle of a kernel write and a few
  // beyond. The first request after each is a STATUS read, which must find the status clear.
  task automatic both_reset_write_sweep();
    int phases [$];
    int empty [$];
    int phase;
    int span;
    int answered_count;
    bit answered;
    logic [95:0] entry;
    logic [31:0] read_data;
    bit error;

    wait_done(50000);
    access_length(span);
    answered_count = 0;
    for (int offset = 0; offset <= span + 6; offset++) begin
      phase = fresh_phase(0, phases);
      phases.push_back(phase);
      interrupted_kernel_write(phase, 1, offset, entry, answered);
      answered_count += answered;
      read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
      check_first_request(cfg_rise_time, "STATUS read");
      if (!error && read_data !== 32'd0) fail($sformatf("STATUS %h after both resets", read_data));
      if (!answered) program_kernel(0, phase, entry);
    end
    $display("both resets in a kernel write: %0d of %0d answered", answered_count, span + 7);
    if (answered_count == 0 || answered_count == span + 7) fail("both-reset sweep did not reach both outcomes");
    read_swept(phases, empty);
  endtask

  task automatic test_markers();
    Plan plan;
    bit error;
    setup_tables(6, 2, 600);

    run_plan(random_plan(6, 1));
    wait_done(20000);
    check_status(0);

    // an extra last marker
    plan = random_plan(8, 2);
    plan.records[3][63] = 1'b1;
    run_plan(plan);
    wait_done(20000);
    if (!expect_record_error) fail("bench error: record marker error not expected");
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0200);
    check_status(0);
    write_ok(ADDR_STATUS, 32'hFFFF_FCFF);
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0100);
    check_status(0);

    // a missing last marker
    plan = random_plan(5, 1);
    plan.records[4][63] = 1'b0;
    run_plan(plan);
    wait_done(20000);
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0100);
    check_status(0);

    // fill_last missing on beat 511
    plan = random_plan(4, 2);
    plan.tiles[0].drop_last = 1;
    run_plan(plan);
    wait_done(20000);
    if (!expect_fill_error) fail("bench error: fill marker error not expected");
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0100);
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0200);
    check_status(0);

    // fill_last early, on beat 100
    plan = random_plan(4, 1);
    plan.tiles[0].extra_last = 100;
    run_plan(plan);
    wait_done(20000);
    check_status(0);
    write_ok(ADDR_STATUS, 32'h0000_0200);
    check_status(0);

    // both at once, cleared together
    plan = random_plan(6, 2);
    plan.records[5][63] = 1'b0;
    plan.records[2][63] = 1'b1;
    plan.tiles[1].extra_last = 511 - 16;
    plan.tiles[1].drop_last = 1;
    run_plan(plan);
    wait_done(20000);
    check_status(0);
    write_reg(ADDR_STATUS, 32'h0000_0303, EXPECT_OK, error);
    check_status(0);

    // a clean batch leaves the bits clear
    run_plan(random_plan(6, 2));
    wait_done(20000);
    check_status(0);

    marker_against_clear(40);
  endtask

  // A STATUS clear and a new record marker error in one core cycle must leave the error set. The ports do not
  // show the core edge of the clear, so we sweep a misplaced marker over the crossing one core cycle at a time,
  // and the error must then step once from cleared to set and never fall back. Offsets count from the first
  // core edge after the cfg_clk edge that takes the request, or after the next one, because the ports leave
  // open which of the two raises the request level.
  task automatic marker_against_clear(int points);
    Plan plan;
    Batch batch;
    int first_record;
    int target;
    longint after_take [2];
    longint offsets [2][$];
    bit kept [$];
    longint record_edge;
    longint transition [2];
    bit monotonic [2];
    int kept_count;
    logic [31:0] read_data;
    bit error;
    string table_text;

    vis_stall_percent = 0;
    plan = random_plan(points + 1, 1);
    for (int j = 0; j < points; j++) plan.records[j][63] = 1'b1;
    first_record = records.size();
    start_plan(plan, EXPECT_OK, batch);
    queue_tiles(plan);

    for (int j = 0; j < points; j++) begin
      cfg_wait(8);
      target = host_raises + 1;
      fork
        write_reg(ADDR_STATUS, 32'h0000_0100, EXPECT_OK, error);
        begin
          wait (host_raises == target);
          fork
            begin
              for (int edge_index = 0; edge_index < 2; edge_index++) begin
                @(posedge cfg_clk);
                fork
                  begin
                    automatic int index = edge_index;
                    automatic realtime take_time = $realtime;
                    do @(posedge core_clk); while ($realtime <= take_time);
                    #(0.01);
                    after_take[index] = core_edge;
                  end
                join_none
              end
            end
            begin
              repeat (j) @(posedge core_clk);
              #(0.02);
              offer_record(plan.records[j], 0);
            end
          join
        end
      join
      while (records.size() < first_record + j + 1) core_wait(1);
      record_edge = record_edges[first_record + j];
      core_wait(4);

      // the bench's model applies the clear at cfg_ack, so it is told the observed outcome here
      read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
      if (!error && (read_data & ~32'h0000_0100) !== (32'h0000_0001 | (32'(expect_fill_error) << 9)))
        fail($sformatf("STATUS %h in a running batch", read_data));
      kept.push_back(read_data[8]);
      if (record_edge > host_answer_core_edge && !read_data[8])
        fail($sformatf("record marker error taken at edge %0d, after the STATUS clear was answered at %0d, was lost",
                       record_edge, host_answer_core_edge));
      expect_record_error = read_data[8];
      for (int h = 0; h < 2; h++) offsets[h].push_back(record_edge - after_take[h]);
    end

    // one step from cleared to set, for at least one of the two take edges
    for (int h = 0; h < 2; h++) begin
      longint last_cleared;
      longint first_set;
      last_cleared = -1000;
      first_set = 1000;
      foreach (kept[k]) begin
        if (kept[k] && offsets[h][k] < first_set) first_set = offsets[h][k];
        if (!kept[k] && offsets[h][k] > last_cleared) last_cleared = offsets[h][k];
      end
      monotonic[h] = last_cleared < first_set;
      transition[h] = first_set;
    end
    table_text = "";
    foreach (kept[k]) table_text = {table_text, $sformatf(" %0d:%0d", offsets[0][k], kept[k])};
    $display("marker against clear (offset:kept):%s", table_text);
    kept_count = 0;
    foreach (kept[k]) kept_count += kept[k];
    if (kept_count == 0 || kept_count == points)
      fail("marker sweep did not reach both outcomes");
    else if (!monotonic[0] && !monotonic[1])
      fail($sformatf("marker sweep lost an error landing after the clear (offset:kept):%s", table_text));
    else
      $display("marker against clear: set from offset %0d after the take edge, or %0d after the next cfg edge",
               monotonic[0] ? transition[0] : -1, monotonic[1] ? transition[1] : -1);

    offer_record(plan.records[points], 0);
    wait_done(20000);
    write_ok(ADDR_STATUS, 32'h0000_0100);
    check_status(0);
  endtask

  // Every part of one table entry, the last part first. A read that wrongly committed the staging register
  // would then show in the parts read after it.
  task automatic read_entry(logic [11:0] base, int expect_mode);
    logic [31:0] read_data;
    bit error;
    int parts;
    parts = base >= BASE_FACET ? 8 : 3;
    read_reg(base | 12'(parts - 1), expect_mode, read_data, error);
    for (int p = 0; p < parts - 1; p++) read_reg(base | 12'(p), expect_mode, read_data, error);
  endtask

  function automatic logic [11:0] kernel_base(bit table_v, int phase);
    return (table_v ? BASE_KERNEL_V : BASE_KERNEL_U) | 12'(phase << 2);
  endfunction

  function automatic logic [11:0] facet_base(int facet);
    return BASE_FACET | 12'(facet << 3);
  endfunction

  task automatic test_tables();
    Plan first;
    Plan second;
    Plan last;
    Batch batch_a;
    Batch batch_b;
    Batch refused;
    logic [31:0] read_data;
    bit error;
    logic [95:0] stored;
    logic [95:0] staged;
    int phase;
    logic [11:0] refused_reads [$];
    logic [11:0] refused_writes [$];
    logic [11:0] busy_reads [$];
    int busy_index;

    setup_tables(8, 3, 600);

    // the register map while idle
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    if (!error && read_data !== ID_VALUE)
      fail($sformatf("ID %h, expected %h (revision 2, with table read-back)", read_data, ID_VALUE));
    read_reg(ADDR_START, EXPECT_OK, read_data, error);
    check_status(0);
    refused_reads = '{12'h003, 12'h3FF, 12'h403, 12'h7FF, 12'h803, 12'hBFF, 12'hE00, 12'hFFF,
                      kernel_base(0, kernel_pool_u[0]) | 12'd3, kernel_base(1, kernel_pool_v[0]) | 12'd3};
    foreach (refused_reads[k]) read_reg(refused_reads[k], EXPECT_ERR, read_data, error);
    refused_writes = '{12'h000, 12'h003, 12'h200, 12'h3FF, 12'h7FF, 12'h403, 12'hBFF, 12'h80B, 12'hE00, 12'hFFF};
    foreach (refused_writes[k]) write_refused(refused_writes[k], random_word());

    // the entries just written
    foreach (kernel_pool_u[k]) read_entry(kernel_base(0, kernel_pool_u[k]), EXPECT_OK);
    foreach (kernel_pool_v[k]) read_entry(kernel_base(1, kernel_pool_v[k]), EXPECT_OK);
    for (int f = 0; f < 3; f++) read_entry(facet_base(f), EXPECT_OK);

    // Two parts of a kernel entry are staged, and reads of it and of other entries must give the stored
    // words. The staged parts differ from the stored ones, so a read of the staging register shows.
    phase = kernel_pool_u[0];
    stored = kernel_u_model[phase];
    do staged = random_kernel_entry(800);
    while (staged[31:0] == stored[31:0] || staged[63:32] == stored[63:32]);
    write_ok(kernel_base(0, phase), staged[31:0]);
    write_ok(kernel_base(0, phase) | 12'd1, staged[63:32]);
    read_entry(kernel_base(0, phase), EXPECT_OK);
    read_entry(kernel_base(0, kernel_pool_u[1]), EXPECT_OK);
    read_entry(kernel_base(1, kernel_pool_v[0]), EXPECT_OK);
    read_entry(facet_base(1), EXPECT_OK);
    read_entry(kernel_base(0, phase), EXPECT_OK);

    // writes and reads while a batch runs, then while a start is queued
    busy_reads = '{kernel_base(0, phase), kernel_base(0, phase) | 12'd1, kernel_base(0, phase) | 12'd2,
                   kernel_base(1, kernel_pool_v[0]) | 12'd2, facet_base(0), facet_base(2) | 12'd7};
    first = random_plan(5, 2);
    second = random_plan(4, 1);
    read_reg(kernel_base(0, phase) | 12'd2, EXPECT_OK, read_data, error);
    start_plan(first, EXPECT_OK, batch_a);
    read_reg(kernel_base(0, phase) | 12'd2, EXPECT_ERR, read_data, error);
    check_status(1);
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    write_refused(kernel_base(0, phase), random_word());
    write_refused(kernel_base(0, phase) | 12'd2, random_word());
    write_refused(BASE_FACET | 12'd7, random_word());
    write_refused(kernel_base(1, kernel_pool_v[0]) | 12'd2, random_word());
    foreach (busy_reads[k]) read_reg(busy_reads[k], EXPECT_ERR, read_data, error);
    start_plan(second, EXPECT_OK, batch_b);
    check_status(3);
    start_plan(random_plan(3, 1), EXPECT_ERR, refused);
    check_status(3);
    for (int p = 0; p < 8; p++) write_refused(BASE_FACET | 12'(p), random_word());
    write_refused(kernel_base(1, kernel_pool_v[1]) | 12'd2, random_word());
    for (int p = 0; p < 8; p++) read_reg(facet_base(1) | 12'(p), EXPECT_ERR, read_data, error);
    foreach (busy_reads[k]) read_reg(busy_reads[k], EXPECT_ERR, read_data, error);
    read_reg(kernel_base(0, phase) | 12'd3, EXPECT_ERR, read_data, error);
    check_status(3);

    // feed both, and keep writing facet 0 and reading tables until the second batch is about to finish
    queue_records(first);
    queue_tiles(first);
    queue_records(second);
    queue_tiles(second);
    busy_index = 0;
    forever begin
      longint last_due;
      last_due = due_edge(batch_b, batch_b.length - 1);
      if (batch_b.outputs_left == 0 || (last_due >= 0 && last_due <= core_edge + 120)) break;
      if (busy_index % 2 == 0) write_refused(BASE_FACET | 12'd7, random_word());
      else read_reg(busy_reads[(busy_index / 2) % busy_reads.size()], EXPECT_ERR, read_data, error);
      busy_index++;
    end
    wait_done(50000);
    check_status(0);

    // the refused accesses left both the staged parts and the stored entry alone
    read_entry(kernel_base(0, phase), EXPECT_OK);
    write_ok(kernel_base(0, phase) | 12'd2, staged[95:64]);
    if (kernel_u_model[phase] !== staged) fail("bench error: staged kernel entry not modelled");
    read_entry(kernel_base(0, phase), EXPECT_OK);
    last = random_plan(8, 2);
    foreach (last.records[i]) last.records[i][7:0] = 8'(phase);
    run_plan(last);
    wait_done(50000);
    check_status(0);

    partial_entries();
    whole_tables();
    batches_after_read_back();
    core_reset_in_table_reads();
    $display("table reads: %0d performed, answered 5 edges after the take %0d times; refused at 4 edges %0d times",
             table_reads, table_read_answers[1], table_read_answers[0]);
  endtask

  // An entry changes only at the write of its last part, which then commits the parts staged before it.
  task automatic partial_entries();
    logic [255:0] old_facet;
    logic [255:0] new_facet;
    logic [95:0] old_kernel;
    logic [95:0] new_kernel;
    int phase;
    Plan plan;

    // facet 0 with parts 0 to 6 written and part 7 not, read around a batch
    old_facet = facet_model[0];
    new_facet = make_facet(random_word(), random_word(), random_word(), origin_u + 2, origin_v - 3);
    for (int p = 0; p < 7; p++) write_ok(BASE_FACET | 12'(p), new_facet[32 * p +: 32]);
    if (facet_model[0] !== old_facet) fail("bench error: facet entry modelled before its last part");
    read_entry(facet_base(0), EXPECT_OK);
    read_entry(facet_base(1), EXPECT_OK);
    run_plan(random_plan(10, 1));
    wait_done(50000);
    read_entry(facet_base(0), EXPECT_OK);
    write_ok(BASE_FACET | 12'd7, new_facet[255:224]);
    if (facet_model[0] !== new_facet) fail("bench error: staged facet entry not modelled");
    read_entry(facet_base(0), EXPECT_OK);

    // a kernel V entry with parts 0 and 1 written and part 2 not, in a batch that also reads the new facet 0
    phase = kernel_pool_v[1];
    old_kernel = kernel_v_model[phase];
    new_kernel = random_kernel_entry(900);
    write_ok(BASE_KERNEL_V | 12'(phase << 2) | 12'd1, new_kernel[63:32]);
    write_ok(BASE_KERNEL_V | 12'(phase << 2), new_kernel[31:0]);
    if (kernel_v_model[phase] !== old_kernel) fail("bench error: kernel entry modelled before its last part");
    read_entry(kernel_base(1, phase), EXPECT_OK);
    read_entry(kernel_base(0, kernel_pool_u[1]), EXPECT_OK);
    plan = random_plan(10, 1);
    foreach (plan.records[i]) plan.records[i][27:20] = 8'(phase);
    run_plan(plan);
    wait_done(50000);
    write_ok(BASE_KERNEL_V | 12'(phase << 2) | 12'd2, new_kernel[95:64]);
    if (kernel_v_model[phase] !== new_kernel) fail("bench error: staged kernel entry not modelled");
    read_entry(kernel_base(1, phase), EXPECT_OK);
    plan = random_plan(10, 1);
    foreach (plan.records[i]) plan.records[i][27:20] = 8'(phase);
    run_plan(plan);
    wait_done(50000);
    check_status(0);
  endtask

  // Every entry of the three tables written with random bits, then read back. All writes come first, so an
  // entry that a wrong address overwrote shows as well.
  task automatic whole_tables();
    int reads;
    logic [95:0] kernel;
    logic [255:0] facet;

    for (int table_v = 0; table_v < 2; table_v++) begin
      for (int phase = 0; phase < 256; phase++) begin
        kernel = {random_word(), random_word(), random_word()};
        program_kernel(table_v, phase, kernel);
      end
    end
    for (int f = 0; f < 64; f++) begin
      for (int p = 0; p < 8; p++) facet[32 * p +: 32] = random_word();
      program_facet(f, facet);
    end

    reads = table_reads;
    for (int table_v = 0; table_v < 2; table_v++)
      for (int phase = 0; phase < 256; phase++) read_entry(kernel_base(table_v, phase), EXPECT_OK);
    for (int f = 0; f < 64; f++) read_entry(facet_base(f), EXPECT_OK);
    $display("whole tables: %0d of %0d parts read back", table_reads - reads, 2 * 256 * 3 + 64 * 8);
    if (table_reads - reads != 2 * 256 * 3 + 64 * 8) fail("whole tables: parts not read back");
  endtask

  // Batches on the tables as the read-back left them. New values go to facets 0 and 1 and one kernel U
  // entry, because the whole-table pass gave every facet a random origin, which puts the records outside the
  // tile. The entries read last before each START are ones that the batch's first pass does not use, so a
  // read that left its entry in the datapath's facet parameters or kernel taps gives wrong outputs.
  task automatic batches_after_read_back();
    Plan plan;
    logic [95:0] kernel;
    int phase;

    program_facet(0, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
                                origin_v + random_range(-6, 6)));
    program_facet(1, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
                                origin_v + random_range(-6, 6)));
    phase = kernel_pool_u[0];
    do kernel = random_kernel_entry(900);
    while (kernel == kernel_u_model[phase]);
    program_kernel(0, phase, kernel);
    read_entry(facet_base(0), EXPECT_OK);
    read_entry(facet_base(1), EXPECT_OK);
    read_entry(kernel_base(0, phase), EXPECT_OK);

    // one facet, after reads of facet 2 and of kernel entries that no record uses
    plan = random_plan(24, 1);
    for (int i = 0; i < plan.length; i += 2) plan.records[i][7:0] = 8'(phase);
    read_entry(facet_base(2), EXPECT_OK);
    read_entry(kernel_base(0, fresh_phase(0, '{})), EXPECT_OK);
    read_entry(kernel_base(1, fresh_phase(1, '{})), EXPECT_OK);
    read_idle_batch(plan, '{facet_base(2) | 12'd3, facet_base(0) | 12'd3, kernel_base(0, phase) | 12'd1});

    // two facets, after reads of facet 1 and facet 3
    plan = random_plan(32, 2);
    for (int i = 1; i < plan.length; i += 2) plan.records[i][7:0] = 8'(phase);
    read_entry(facet_base(3), EXPECT_OK);
    read_entry(facet_base(1), EXPECT_OK);
    read_idle_batch(plan, '{facet_base(1) | 12'd3, facet_base(0), kernel_base(0, phase) | 12'd2});
  endtask

  // The first part given is read directly before the START, where the read is performed, and directly
  // after it, where it is refused. STATUS is then read until it shows idle, and every part given is read
  // at once.
  task automatic read_idle_batch(Plan plan, logic [11:0] addresses [$]);
    Batch batch;
    logic [31:0] read_data;
    bit error;
    int polls;
    longint raise_edge;

    queue_records(plan);
    queue_tiles(plan);
    read_reg(addresses[0], EXPECT_OK, read_data, error);
    start_plan(plan, EXPECT_OK, batch);
    read_reg(addresses[0], EXPECT_ERR, read_data, error);
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
      polls++;
    end while (!error && read_data[1:0] != 2'd0 && polls < 1000);
    if (polls < 2) fail("bench error: batch over before STATUS was first read");
    if (batch == null) fail("bench error: no batch for the START");
    else if (batch.outputs_left != 0)
      fail($sformatf("STATUS idle with %0d outputs of the batch still due", batch.outputs_left));
    raise_edge = core_edge;
    foreach (addresses[k]) read_reg(addresses[k], EXPECT_OK, read_data, error);
    if (batch != null)
      $display("reads after a batch of %0d facets: first raised %0d core cycles after its last output",
               plan.facets, raise_edge - batch.last_output_edge);
    wait_done(50000);
    check_status(0);
  endtask

  // Core resets at each core cycle of a table read while idle. The read is answered with the stored part or
  // refused, and a refused read gives the stored part when it is repeated.
  task automatic core_reset_in_table_reads();
    int span;
    int refused;
    logic [11:0] address;
    logic [31:0] read_data;
    bit error;

    access_length(span);
    refused = 0;
    for (int offset = 0; offset <= span + 12; offset++) begin
      case (offset % 3)
        0: address = kernel_base(0, (offset * 37) % 256) | 12'((offset / 3) % 3);
        1: address = kernel_base(1, (offset * 53) % 256) | 12'((offset / 3) % 3);
        default: address = facet_base(offset % 64) | 12'((offset / 3) % 8);
      endcase
      access_with_core_reset(0, address, 32'd0, offset, error);
      refused += error;
      core_wait(6);
      status_after_core_reset();
      if (error) read_reg(address, EXPECT_OK, read_data, error);
    end
    $display("core reset in a table read: %0d of %0d refused, %0d of them answered at the fourth edge, %0d at the fifth",
             refused, span + 13, reset_refusals[0], reset_refusals[1]);
    if (refused == 0 || refused == span + 13) fail("table read sweep did not reach both outcomes");
  endtask

  task automatic test_order();
    Plan first;
    Plan second;
    Plan third;
    Plan fourth;
    Plan fifth;
    Batch batch_a;
    Batch batch_b;
    Batch batch_d;
    Batch batch_e;
    longint gap_start;

    setup_tables(8, 3, 600);
    bound_wanted = '{1, 1, 1};

    // records and tiles offered long before their STARTs, and the third batch's tiles finished late
    first = random_plan(6, 2);
    second = random_plan(9, 1);
    third = random_plan(5, 3);
    foreach (third.tiles[f]) third.tiles[f].hold_last = 1 + 7 * f;
    queue_records(first);
    queue_records(second);
    queue_records(third);
    queue_tiles(first);
    queue_tiles(second);
    queue_tiles(third);
    core_wait(400);
    if (records.size() != 0) fail("records taken before any START");
    start_plan(first, EXPECT_OK, batch_a);
    start_plan(second, EXPECT_OK, batch_b);
    wait_done(50000);
    core_wait(200);
    if (records.size() != first.length + second.length) fail("third batch's records taken before its START");
    start_plan(third, EXPECT_OK, batch_a);
    wait_done(50000);

    // a second batch directly behind the first follows with no gap when nothing stalls
    fourth = random_plan(256, 1);
    fifth = random_plan(96, 1);
    queue_tiles(fourth);
    queue_tiles(fifth);
    queue_records(fourth);
    queue_records(fifth);
    start_plan(fourth, EXPECT_OK, batch_d);
    start_plan(fifth, EXPECT_OK, batch_e);
    wait_done(50000);
    gap_start = pass_edges[batch_e.first_pass] - pass_edges[batch_d.first_pass + batch_d.facets - 1];
    if (gap_start != 4 * fourth.length)
      fail($sformatf("second batch started %0d cycles after the first one's last pass, not %0d", gap_start,
                     4 * fourth.length));

    idle_load_rates();
  endtask

  // With no pass running and sources that never stall, every tile and every started batch loads at one
  // transfer an edge.
  task automatic idle_load_rates();
    Plan plans [$];
    Batch batch;
    int tile;
    int first_record;
    longint span;

    wait_done(50000);
    plans.push_back(random_plan(512, 1));
    plans.push_back(random_plan(3, 1));
    plans.push_back(random_plan(1, 1));
    vis_stall_percent = 0;
    fill_stall_percent = 0;

    // both slots are free, so two tiles load before any START
    tile = tiles.size();
    queue_tiles(plans[0]);
    queue_tiles(plans[1]);
    while (fill_queue.size() > 0) core_wait(1);
    core_wait(4);
    for (int t = tile; t < tile + 2; t++) begin
      span = tile_last_edges[t] - tile_first_edges[t];
      if (span != TILE_BEATS - 1)
        fail($sformatf("idle tile %0d took %0d edges from its first beat to its last, not %0d", t, span + 1,
                       TILE_BEATS));
    end

    // records offered before their START, and records offered after it
    foreach (plans[b]) begin
      first_record = records.size();
      if (b == 0) queue_records(plans[b]);
      start_plan(plans[b], EXPECT_OK, batch);
      if (b > 0) begin
        core_wait(10);
        queue_records(plans[b]);
      end
      if (b == 2) queue_tiles(plans[b]);
      wait_done(50000);
      span = record_edges[first_record + plans[b].length - 1] - record_edges[first_record];
      if (span != plans[b].length - 1)
        fail($sformatf("batch of %0d records took %0d edges to load with no pass running", plans[b].length, span + 1));
    end
  endtask

  task automatic test_workload();
    Plan plan;
    Batch first;
    Batch second;
    logic [31:0] read_data;
    bit error;
    real figure;

    setup_tables(16, 4, 600);
    plan = random_plan(512, 4);
    queue_records(plan);
    queue_records(plan);
    queue_tiles(plan);
    queue_tiles(plan);
    start_plan(plan, EXPECT_OK, first);
    start_plan(plan, EXPECT_OK, second);
    wait_done(100000);
    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
    if (first == null || second == null || first.first_output_edge < 0 || second.first_output_edge < 0) begin
      fail("workload batches did not both produce outputs");
    end else begin
      figure = real'(second.first_output_edge - first.first_output_edge) / 2048.0;
      $display("FIGURE cycles_per_visibility_facet %0.4f", figure);
      $display("FIGURE row_lanes %0d", read_data[7:0]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    #(0.01);
    stimulus = new(longint'(seed) << 32);
    idle = new((longint'(seed) << 40) ^ 64'h5A5A_0000_0000_0000);
    case (test_name)
      "random": watchdog_edges = 250000;
      "workload": watchdog_edges = 60000;
      "tables": watchdog_edges = 300000;
      default: watchdog_edges = 150000;
    endcase
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period_ns);
    case (test_name)
      "core_reset": begin
        check_random_start();
        power_up_one_by_one();
      end
      "cfg_reset": begin
        check_random_start();
        power_up_cfg_first();
      end
      "both_reset": begin
        check_random_start();
        power_up_together();
      end
      default: reset_both_at_start();
    endcase
    case (test_name)
      "smoke": test_smoke();
      "random": test_random();
      "fullscale": test_fullscale();
      "edges": test_edges();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_reset": test_both_reset();
      "markers": test_markers();
      "tables": test_tables();
      "order": test_order();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
