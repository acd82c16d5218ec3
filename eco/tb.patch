diff --git a/tb/aq_tb_model.sv b/tb/aq_tb_model.sv
index e600517..9be889d 100644
--- a/tb/aq_tb_model.sv
+++ b/tb/aq_tb_model.sv
@@ -1,7 +1,7 @@
 // Bit-exact arithmetic of the degridder, used by the testbench scoreboard
 package aq_tb_model;
 
-  localparam logic [31:0] ID_VALUE = 32'hA9D0_0202;
+  localparam logic [31:0] ID_VALUE = 32'hA9D0_0302;
   localparam logic [31:0] ID_REVISION_1 = 32'hA9D0_0102;
   localparam longint GAIN = 159188;
   localparam int LATENCY = 44;
@@ -232,6 +232,10 @@ package aq_tb_model;
       return sat(running + term, 32);
     endfunction
 
+    static function bit saturates(longint running, longint term);
+      return !fits(running + term, 32);
+    endfunction
+
     // Deterministic 64-bit mixer for stimulus data
     static function longint unsigned mix64(longint unsigned x);
       longint unsigned z;
diff --git a/tb/aquifer_dgr_tb.sv b/tb/aquifer_dgr_tb.sv
index d856f3a..160b2fe 100644
--- a/tb/aquifer_dgr_tb.sv
+++ b/tb/aquifer_dgr_tb.sv
@@ -202,6 +202,54 @@ module aquifer_dgr_tb;
   int bound_tied = 0;
   bit bound_wanted [3] = '{0, 0, 0};
 
+  // STATUS[10]: the edges (E44) at which the predicted saturating adds set the bit, their passes, and the
+  // core edges within which the last clear was taken
+  longint saturation_edges [$];
+  int saturation_passes [$];
+  longint saturation_clear_to = -1;
+  longint saturation_reset_edge = -1;
+  bit saturation_before_reset = 0;
+  bit saturation_read_value = 0;
+  int saturation_reads_open = 0;
+
+  function automatic void saturation_add(int pass, longint set_edge);
+    saturation_edges.push_back(set_edge);
+    saturation_passes.push_back(pass);
+  endfunction
+
+  // A saturation registered the edge before the clear is taken sets the bit at the clear's own edge, and
+  // the set wins, so only edges before the earliest possible take are dropped.
+  function automatic void saturation_clear(longint first, longint last);
+    longint kept [$];
+    foreach (saturation_edges[k]) if (saturation_edges[k] >= first) kept.push_back(saturation_edges[k]);
+    saturation_edges = kept;
+    saturation_clear_to = last;
+  endfunction
+
+  function automatic bit saturation_may_show(longint last);
+    foreach (saturation_edges[k]) if (saturation_edges[k] <= last - 1) return 1;
+    return 0;
+  endfunction
+
+  // 1 or 0 for a read taken at one of the core edges first to last, or 2 where that leaves it open
+  function automatic int saturation_expected(longint first, longint last);
+    bit must_show;
+    must_show = 0;
+    if (saturation_before_reset && first <= saturation_reset_edge + 1) return 2;
+    foreach (saturation_edges[k])
+      if (saturation_edges[k] >= saturation_clear_to && saturation_edges[k] <= first - 1) must_show = 1;
+    if (must_show) return 1;
+    return saturation_may_show(last) ? 2 : 0;
+  endfunction
+
+  // Adds that the reset catches in the pipeline never set the bit, and one set just before it is cleared.
+  function automatic void saturation_reset(longint first_low_edge);
+    saturation_before_reset = saturation_may_show(first_low_edge + 2);
+    saturation_edges.delete();
+    saturation_clear_to = first_low_edge + 2;
+    saturation_reset_edge = first_low_edge;
+  endfunction
+
   // register model
   logic [95:0] kernel_u_model [256];
   logic [95:0] kernel_v_model [256];
@@ -233,6 +281,7 @@ module aquifer_dgr_tb;
     slots_checked = 0;
     expect_record_error = 0;
     expect_fill_error = 0;
+    saturation_reset(first_low_edge);
 
     // outputs loaded before the reset takes hold still leave, and the third one may or may not
     foreach (expected[k]) begin
@@ -308,6 +357,8 @@ module aquifer_dgr_tb;
         batch.sum_i[i] = i_term;
         batch.sum_q[i] = q_term;
       end else begin
+        if (Reference::saturates(batch.sum_i[i], i_term) || Reference::saturates(batch.sum_q[i], q_term))
+          saturation_add(pass, start_edge + 4 * i + LATENCY);
         batch.sum_i[i] = Reference::accumulate(batch.sum_i[i], i_term);
         batch.sum_q[i] = Reference::accumulate(batch.sum_q[i], q_term);
       end
@@ -785,6 +836,20 @@ module aquifer_dgr_tb;
     end
   endfunction
 
+  // The core takes an access somewhere between the raise and the answer. A read whose window holds a set
+  // edge may show either value, and the value it shows is then what the bench expects from STATUS.
+  function automatic void check_saturation(logic value);
+    int wanted;
+    wanted = saturation_expected(host_raise_core_edge + 1, host_answer_core_edge - 1);
+    if (wanted == 2) begin
+      saturation_read_value = value;
+      saturation_reads_open++;
+    end else begin
+      saturation_read_value = wanted[0];
+      if (value !== wanted[0]) fail($sformatf("STATUS[10] read %b, expected %0d", value, wanted));
+    end
+  endfunction
+
   // checks that hold for every answer, and the effect of a performed write
   function automatic void register_effect(bit write, logic [11:0] address, logic [31:0] data,
                                           logic [31:0] read_data, bit error);
@@ -795,12 +860,13 @@ module aquifer_dgr_tb;
     if (!write && error && read_data !== 32'd0)
       fail($sformatf("refused read of %h returned %h", address, read_data));
     if (!write && !error) begin
-      // revision 1 differs only in refusing table reads, and the tables run alone insists on revision 2
+      // revision 1 differs only in refusing table reads, and the tables run alone insists on revision 3
       if (address == ADDR_ID && read_data !== ID_VALUE && read_data !== ID_REVISION_1)
         fail($sformatf("ID read %h, expected %h or %h", read_data, ID_VALUE, ID_REVISION_1));
       if (address == ADDR_START && read_data !== 32'd0) fail($sformatf("START read %h", read_data));
-      if (address == ADDR_STATUS && (read_data & ~32'h0000_0303) !== 32'd0)
-        fail($sformatf("STATUS read %h has bits outside 0, 1, 8, 9", read_data));
+      if (address == ADDR_STATUS && (read_data & ~32'h0000_0703) !== 32'd0)
+        fail($sformatf("STATUS read %h has bits outside 0, 1, 8, 9, 10", read_data));
+      if (address == ADDR_STATUS) check_saturation(read_data[10]);
       if (table_address(address)) begin
         table_reads++;
         if (!stored_part(address, stored))
@@ -814,6 +880,7 @@ module aquifer_dgr_tb;
       else if (address == ADDR_STATUS) begin
         if (data[8]) expect_record_error = 0;
         if (data[9]) expect_fill_error = 0;
+        if (data[10]) saturation_clear(host_raise_core_edge + 1, host_answer_core_edge - 1);
       end else if (address >= BASE_KERNEL_U && address < 12'hE00) table_write(address, data);
     end
   endfunction
@@ -962,7 +1029,8 @@ module aquifer_dgr_tb;
     logic [31:0] wanted;
     bit error;
     read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
-    wanted = running_bits | (32'(expect_fill_error) << 9) | (32'(expect_record_error) << 8);
+    wanted = running_bits | (32'(saturation_read_value) << 10) | (32'(expect_fill_error) << 9) |
+             (32'(expect_record_error) << 8);
     if (!error && read_data !== wanted) fail($sformatf("STATUS %h, expected %h", read_data, wanted));
   endtask
 
@@ -1076,6 +1144,7 @@ module aquifer_dgr_tb;
     if (bound_wanted[BOUND_TILE] && bound_alone[BOUND_TILE] == 0) fail("no pass start was set by its tile alone");
     if (bound_wanted[BOUND_RECORDS] && bound_alone[BOUND_RECORDS] == 0)
       fail("no pass start was set by its batch's records alone");
+    $display("STATUS reads whose take window left bit 10 open: %0d", saturation_reads_open);
     report();
   endtask
 
@@ -1750,6 +1819,9 @@ module aquifer_dgr_tb;
     fill_stall_percent = 10;
     run_plan(plan);
     wait_done(100000);
+    expect_saturation(1, "the full-scale batch");
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    expect_saturation(0, "a clear after the full-scale batch");
 
     // each quadrant alone in one facet, through w with cw = 1/4 turn per cell
     for (int k = 0; k < 4; k++) begin
@@ -1776,8 +1848,10 @@ module aquifer_dgr_tb;
       quadrant_batches.push_back(batch);
     end
     wait_done(100000);
+    expect_saturation(0, "one-facet batches at full scale");
 
     gain_ties();
+    saturation_vectors();
   endtask
 
   function automatic Tile tile_of(tile_spec_t spec);
@@ -2069,6 +2143,7 @@ module aquifer_dgr_tb;
     check_status(0);
 
     core_reset_first_cycle();
+    saturation_then_core_reset();
   endtask
 
   // A START, a record and a fill beat, all raised in the first cycle after a core reset of minimum length,
@@ -2372,6 +2447,7 @@ module aquifer_dgr_tb;
     check_status(0);
 
     marker_against_clear(40);
+    saturation_against_clear();
   endtask
 
   // A STATUS clear and a new record marker error in one core cycle must leave the error set. The ports do not
@@ -2521,7 +2597,7 @@ module aquifer_dgr_tb;
     // the register map while idle
     read_reg(ADDR_ID, EXPECT_OK, read_data, error);
     if (!error && read_data !== ID_VALUE)
-      fail($sformatf("ID %h, expected %h (revision 2, with table read-back)", read_data, ID_VALUE));
+      fail($sformatf("ID %h, expected %h (revision 3, with STATUS[10])", read_data, ID_VALUE));
     read_reg(ADDR_START, EXPECT_OK, read_data, error);
     check_status(0);
     refused_reads = '{12'h003, 12'h3FF, 12'h403, 12'h7FF, 12'h803, 12'hBFF, 12'hE00, 12'hFFF,
@@ -2908,6 +2984,419 @@ module aquifer_dgr_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Accumulator saturation
+
+  // batches of model/make_saturation_vectors.py, in the order that it writes them
+  localparam int SATURATION_BATCHES = 7;
+  localparam int SATURATION_Q_POSITIVE = 0;
+  localparam int SATURATION_Q_NEGATIVE = 1;
+  localparam int SATURATION_I_POSITIVE = 2;
+  localparam int SATURATION_I_NEGATIVE = 3;
+  localparam int SATURATION_FIRST_FACET = 4;
+  localparam int SATURATION_NEAR_MISS = 5;
+  localparam int SATURATION_SWEEP = 6;
+
+  logic [31:0] saturation_params [SATURATION_BATCHES];
+  logic [95:0] saturation_kernel_u [256];
+  logic [95:0] saturation_kernel_v [256];
+  logic [255:0] saturation_facets [64];
+  logic [63:0] saturation_records [64];
+  logic [31:0] saturation_cells [256];
+  logic [63:0] saturation_outputs [64];
+  logic [3:0] saturation_pass_flags [256];
+  int saturation_first_record [SATURATION_BATCHES];
+  int saturation_first_pass [SATURATION_BATCHES];
+  bit saturation_loaded = 0;
+
+  task automatic load_saturation_vectors();
+    string names [8];
+    string folder;
+    int handle;
+    int records;
+    int passes;
+    if (saturation_loaded) return;
+    folder = "tests/cases/saturation/";
+    names = '{"params", "kernel_u", "kernel_v", "facets", "records", "cells", "expected", "saturation"};
+    foreach (names[k]) begin
+      handle = $fopen({folder, names[k], ".memh"}, "r");
+      if (handle == 0) begin
+        fail($sformatf("saturation vectors missing: %s%s.memh", folder, names[k]));
+        return;
+      end
+      $fclose(handle);
+    end
+
+    foreach (saturation_params[b]) saturation_params[b] = UNREAD;
+    foreach (saturation_records[i]) saturation_records[i] = {2{UNREAD}};
+    foreach (saturation_outputs[i]) saturation_outputs[i] = {2{UNREAD}};
+    foreach (saturation_cells[n]) saturation_cells[n] = UNREAD;
+    foreach (saturation_pass_flags[n]) saturation_pass_flags[n] = 4'hF;
+    $readmemh({folder, "params.memh"}, saturation_params);
+    $readmemh({folder, "kernel_u.memh"}, saturation_kernel_u);
+    $readmemh({folder, "kernel_v.memh"}, saturation_kernel_v);
+    $readmemh({folder, "facets.memh"}, saturation_facets);
+    $readmemh({folder, "records.memh"}, saturation_records);
+    $readmemh({folder, "cells.memh"}, saturation_cells);
+    $readmemh({folder, "expected.memh"}, saturation_outputs);
+    $readmemh({folder, "saturation.memh"}, saturation_pass_flags);
+
+    records = 0;
+    passes = 0;
+    foreach (saturation_params[b]) begin
+      if (saturation_params[b] === UNREAD) begin
+        fail($sformatf("saturation vectors: no params for batch %0d", b));
+        return;
+      end
+      saturation_first_record[b] = records;
+      saturation_first_pass[b] = passes;
+      records += int'(saturation_params[b][31:16]) + 1;
+      passes += int'(saturation_params[b][15:0]) + 1;
+    end
+    if (records > 64 || passes > 256 || saturation_records[records - 1] === {2{UNREAD}} ||
+        saturation_outputs[records - 1] === {2{UNREAD}} || saturation_cells[passes - 1] === UNREAD ||
+        saturation_pass_flags[passes - 1] === 4'hF) begin
+      fail($sformatf("saturation vectors: files shorter than %0d records and %0d passes", records, passes));
+      return;
+    end
+    saturation_loaded = 1;
+  endtask
+
+  function automatic int saturation_length(int index);
+    return int'(saturation_params[index][31:16]) + 1;
+  endfunction
+
+  function automatic int saturation_facet_count(int index);
+    return int'(saturation_params[index][15:0]) + 1;
+  endfunction
+
+  function automatic bit saturation_flag(int index);
+    for (int f = 0; f < saturation_facet_count(index); f++)
+      if (saturation_pass_flags[saturation_first_pass[index] + f] != 0) return 1;
+    return 0;
+  endfunction
+
+  // tables of the batch, where the bench's register model does not hold them already
+  task automatic program_saturation_tables(int index);
+    bit used_u [256];
+    bit used_v [256];
+    logic [63:0] record;
+    used_u = '{default: 0};
+    used_v = '{default: 0};
+    for (int i = 0; i < saturation_length(index); i++) begin
+      record = saturation_records[saturation_first_record[index] + i];
+      used_u[record[7:0]] = 1;
+      used_v[record[27:20]] = 1;
+    end
+    for (int p = 0; p < 256; p++) begin
+      if (used_u[p] && !(kernel_u_known[p] && kernel_u_model[p] === saturation_kernel_u[p]))
+        program_kernel(0, p, saturation_kernel_u[p]);
+      if (used_v[p] && !(kernel_v_known[p] && kernel_v_model[p] === saturation_kernel_v[p]))
+        program_kernel(1, p, saturation_kernel_v[p]);
+    end
+    for (int f = 0; f < saturation_facet_count(index); f++)
+      if (!(facet_known[f] && facet_model[f] === saturation_facets[f])) program_facet(f, saturation_facets[f]);
+  endtask
+
+  function automatic Plan saturation_plan(int index);
+    Plan plan;
+    plan = new;
+    plan.length = saturation_length(index);
+    plan.facets = saturation_facet_count(index);
+    for (int i = 0; i < plan.length; i++) begin
+      plan.records.push_back(saturation_records[saturation_first_record[index] + i]);
+      plan.reference.push_back(saturation_outputs[saturation_first_record[index] + i]);
+    end
+    plan.has_reference = 1;
+    for (int f = 0; f < plan.facets; f++)
+      plan.tiles.push_back(make_tile(TILE_CONSTANT, 64'(saturation_cells[saturation_first_pass[index] + f])));
+    return plan;
+  endfunction
+
+  // our model's saturating passes against the file's
+  function automatic void compare_saturating_passes(int index, Batch batch);
+    bit ours;
+    bit theirs;
+    for (int f = 0; f < batch.facets; f++) begin
+      ours = 0;
+      foreach (saturation_passes[k]) if (saturation_passes[k] == batch.first_pass + f) ours = 1;
+      theirs = saturation_pass_flags[saturation_first_pass[index] + f] != 0;
+      if (ours != theirs)
+        fail($sformatf("saturation vectors: batch %0d facet %0d, our model gives saturation %b, the file %b", index, f,
+                       ours, theirs));
+    end
+  endfunction
+
+  task automatic expect_saturation(bit value, string what);
+    check_status(0);
+    if (saturation_read_value !== value) fail($sformatf("STATUS[10] %b after %s, expected %b", saturation_read_value,
+                                                        what, value));
+  endtask
+
+  task automatic run_saturation_batch(int index, output Batch batch);
+    Plan plan;
+    load_saturation_vectors();
+    if (!saturation_loaded) return;
+    program_saturation_tables(index);
+    plan = saturation_plan(index);
+    queue_records(plan);
+    queue_tiles(plan);
+    start_plan(plan, EXPECT_OK, batch);
+    wait_done(100000);
+    if (batch != null) compare_saturating_passes(index, batch);
+    expect_saturation(saturation_flag(index), $sformatf("saturation batch %0d", index));
+  endtask
+
+  // The model's batches one by one, with STATUS[10] cleared in idle before each. The add's operands keep
+  // an overflowing pair after each saturating batch, and must not set the bit again.
+  task automatic saturation_vectors();
+    Batch batch;
+    int axes [4];
+
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    run_saturation_batch(SATURATION_Q_POSITIVE, batch);
+    if (!saturation_loaded) return;
+
+    // writes of 0 to bit 10
+    write_ok(ADDR_STATUS, 32'h0000_0000);
+    expect_saturation(1, "a write of 0");
+    write_ok(ADDR_STATUS, 32'hFFFF_FBFF);
+    expect_saturation(1, "a write of 0 to bit 10 alone");
+
+    // clear in idle
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    expect_saturation(0, "a clear in idle");
+    core_wait(200);
+    expect_saturation(0, "a clear in idle and 200 cycles");
+
+    // The first-facet batch follows i_negative, whose buffer entries it shares.
+    axes = '{SATURATION_Q_NEGATIVE, SATURATION_I_POSITIVE, SATURATION_I_NEGATIVE, SATURATION_NEAR_MISS};
+    foreach (axes[k]) begin
+      write_ok(ADDR_STATUS, 32'h0000_0400);
+      run_saturation_batch(axes[k], batch);
+      if (axes[k] == SATURATION_I_NEGATIVE) begin
+        write_ok(ADDR_STATUS, 32'h0000_0400);
+        run_saturation_batch(SATURATION_FIRST_FACET, batch);
+      end
+    end
+  endtask
+
+  // saturating batch, then a minimum core reset
+  task automatic saturation_then_core_reset();
+    Batch batch;
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    run_saturation_batch(SATURATION_Q_NEGATIVE, batch);
+    if (!saturation_loaded) return;
+    pulse_core_reset(4);
+    status_after_core_reset();
+    core_wait(100);
+    expect_saturation(0, "a core reset and 100 cycles");
+  endtask
+
+  // The first core edge after a cfg_clk edge, from the bench's own clocks (the core clock's first rising
+  // edge is at 0.5 ns), and the distance in ps to the nearest core edge. The edges of the two clocks meet
+  // exactly now and then, and a take is not planned close to that.
+  localparam longint CORE_FIRST_EDGE_PS = 500;
+
+  function automatic longint core_edge_after(longint cfg_number, output longint margin_ps);
+    longint period_ps;
+    longint since;
+    period_ps = longint'(core_period_ns * 1000.0);
+    since = longint'(CFG_PHASE_NS * 1000.0) + (cfg_number - 1) * longint'(2.0 * CFG_HALF_NS * 1000.0) -
+            CORE_FIRST_EDGE_PS;
+    margin_ps = since % period_ps;
+    if (period_ps - margin_ps < margin_ps) margin_ps = period_ps - margin_ps;
+    return since / period_ps + 2;
+  endfunction
+
+  // A STATUS access whose request the port takes at cfg_clk edge take, and the first core edges after
+  // that edge and the next one
+  longint probe_after_take [2];
+
+  task automatic placed_status_access(bit write, logic [31:0] data, longint take, output logic [31:0] read_data);
+    int target;
+    bit error;
+    bit answered;
+    if (cfg_edge > take - 2) begin
+      fail($sformatf("bench error: cfg_clk edge %0d passed before a STATUS access could be placed at %0d", cfg_edge,
+                     take));
+      return;
+    end
+    while (cfg_edge < take - 2) cfg_wait(1);
+    target = host_raises + 1;
+    fork
+      cfg_access(write, ADDR_STATUS, data, read_data, error, answered, EXPECT_OK);
+      begin
+        wait (host_raises == target);
+        for (int edge_index = 0; edge_index < 2; edge_index++) begin
+          @(posedge cfg_clk);
+          fork
+            begin
+              automatic int index = edge_index;
+              automatic realtime take_time = $realtime;
+              do @(posedge core_clk); while ($realtime <= take_time);
+              #(0.01);
+              probe_after_take[index] = core_edge;
+            end
+          join_none
+        end
+      end
+    join
+    if (!answered) fail("STATUS access placed near a saturation was not answered");
+  endtask
+
+  // The ports do not show the core edge that takes an access, so we find it with reads. One visibility
+  // saturates in every pass from facet 11 on, and each tile's last beat is held so that the add sets the
+  // bit (E44) at a planned edge s, a planned distance after the first core edge a behind the cfg_clk edge
+  // that takes the access. If the core takes every access at a + c, a read sees the bit for s - a <= c - 1
+  // and a clear keeps it for s - a >= c, because the set wins where the two meet in one cycle. The reads
+  // give c and every clear must agree with it. As in marker_against_clear, a may instead follow the next
+  // cfg_clk edge, so both references are tried.
+  task automatic saturation_against_clear();
+    Plan plan;
+    Batch batch;
+    int offsets [$];
+    int first_saturating;
+    int probe;
+    int pass;
+    bit is_read;
+    longint take;
+    longint planned_after;
+    longint margin;
+    longint planned_set;
+    longint set_edge;
+    logic [31:0] read_data;
+    bit error;
+    longint answer_edge;
+    int probe_offset [2][$];
+    bit probe_is_read [$];
+    bit probe_value [$];
+    int missed;
+    bit consistent [2];
+    int transition [2];
+    string table_text;
+
+    load_saturation_vectors();
+    if (!saturation_loaded) return;
+    offsets = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 7};
+    first_saturating = -1;
+    for (int f = saturation_facet_count(SATURATION_SWEEP) - 1; f >= 0; f--)
+      if (saturation_pass_flags[saturation_first_pass[SATURATION_SWEEP] + f] != 0) first_saturating = f;
+    if (first_saturating < 0 || saturation_facet_count(SATURATION_SWEEP) - first_saturating < 2 * offsets.size()) begin
+      fail("saturation vectors: the sweep batch has too few saturating passes");
+      return;
+    end
+
+    program_saturation_tables(SATURATION_SWEEP);
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    vis_stall_percent = 0;
+    fill_stall_percent = 0;
+    plan = saturation_plan(SATURATION_SWEEP);
+    foreach (plan.tiles[f]) plan.tiles[f].hold_last = 1 << 30;
+    queue_records(plan);
+    queue_tiles(plan);
+    start_plan(plan, EXPECT_OK, batch);
+    if (batch == null) return;
+
+    missed = 0;
+    for (int f = 0; f < plan.facets; f++) begin
+      pass = batch.first_pass + f;
+
+      // the tile's last beat, held
+      while (!(tiles.size() == pass + 1 && beat_index == TILE_BEATS - 1 && fill_release_edge >= 0)) core_wait(1);
+      if (f < first_saturating) begin
+        fill_release_edge = core_edge;
+        continue;
+      end
+
+      // beat taken one edge after its release, pass start N_FILL later, set edge LATENCY after that
+      probe = f - first_saturating;
+      is_read = probe % 2 == 0;
+      take = cfg_edge + 14;
+      planned_after = core_edge_after(take, margin);
+      while (margin < 60) begin
+        take++;
+        planned_after = core_edge_after(take, margin);
+      end
+      planned_set = planned_after + offsets[probe / 2];
+      fill_release_edge = planned_set - N_FILL - LATENCY - 1;
+      if (fill_release_edge <= core_edge) fail("bench error: tile release planned in the past");
+
+      if (is_read) write_ok(ADDR_STATUS, 32'h0000_0400);
+      placed_status_access(!is_read, 32'h0000_0400, take, read_data);
+      answer_edge = host_answer_core_edge;
+      if (pass_edges.size() <= pass) begin
+        fail("bench error: sweep pass not issued by the time of its access");
+        return;
+      end
+      set_edge = pass_edges[pass] + LATENCY;
+      if (set_edge != planned_set || probe_after_take[0] != planned_after) missed++;
+
+      // after a clear, a read well after the set edge shows whether the bit was kept
+      if (!is_read) begin
+        while (core_edge < set_edge + 2) core_wait(1);
+        read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
+      end
+
+      probe_is_read.push_back(is_read);
+      probe_value.push_back(read_data[10]);
+      for (int h = 0; h < 2; h++) probe_offset[h].push_back(int'(set_edge - probe_after_take[h]));
+      if (is_read && answer_edge <= set_edge && read_data[10])
+        fail($sformatf("STATUS read answered at edge %0d saw a saturation set at %0d", answer_edge, set_edge));
+      if (!is_read && answer_edge < set_edge && !read_data[10])
+        fail($sformatf("saturation set at edge %0d, after the clear was answered at %0d, was lost", set_edge,
+                       answer_edge));
+    end
+    wait_done(50000);
+
+    // c from the reads, checked by the clears
+    for (int h = 0; h < 2; h++) begin
+      int last_seen;
+      int first_unseen;
+      bit clear_below;
+      bit clear_at;
+      last_seen = -1000;
+      first_unseen = 1000;
+      foreach (probe_is_read[k]) begin
+        if (!probe_is_read[k]) continue;
+        if (probe_value[k] && probe_offset[h][k] > last_seen) last_seen = probe_offset[h][k];
+        if (!probe_value[k] && probe_offset[h][k] < first_unseen) first_unseen = probe_offset[h][k];
+      end
+      transition[h] = first_unseen;
+      consistent[h] = last_seen == first_unseen - 1;
+      clear_below = 0;
+      clear_at = 0;
+      foreach (probe_is_read[k]) begin
+        if (probe_is_read[k]) continue;
+        if (probe_value[k] != (probe_offset[h][k] >= first_unseen)) consistent[h] = 0;
+        if (probe_offset[h][k] == first_unseen - 1) clear_below = 1;
+        if (probe_offset[h][k] == first_unseen) clear_at = 1;
+      end
+      if (!clear_below || !clear_at) consistent[h] = 0;
+    end
+
+    table_text = "";
+    foreach (probe_is_read[k])
+      table_text = {table_text, $sformatf(" %s%0d:%0d", probe_is_read[k] ? "r" : "c", probe_offset[0][k],
+                                          probe_value[k])};
+    $display("saturation against access (read r or clear c, s - a:bit):%s", table_text);
+    $display("saturation against access: %0d of %0d probes off their planned edges", missed, probe_is_read.size());
+    if (!consistent[0] && !consistent[1])
+      fail($sformatf("saturation sweep: no take edge explains both reads and clears (r/c s - a:bit):%s", table_text));
+    for (int h = 0; h < 2; h++)
+      if (consistent[h])
+        $display("saturation against access: taken %0d core edges after the %s cfg_clk edge, and the set wins there",
+                 transition[h], h == 0 ? "take" : "next");
+
+    // clear in idle, operands still overflowing
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    expect_saturation(0, "a clear in idle after the sweep");
+    core_wait(300);
+    expect_saturation(0, "a clear in idle and 300 cycles");
+    write_ok(ADDR_STATUS, 32'h0000_0400);
+    run_saturation_batch(SATURATION_FIRST_FACET, batch);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
 
