diff --git a/tb/aq_tb_model.sv b/tb/aq_tb_model.sv
index 26869d0..e600517 100644
--- a/tb/aq_tb_model.sv
+++ b/tb/aq_tb_model.sv
@@ -1,7 +1,8 @@
 // Bit-exact arithmetic of the degridder, used by the testbench scoreboard
 package aq_tb_model;
 
-  localparam logic [31:0] ID_VALUE = 32'hA9D0_0102;
+  localparam logic [31:0] ID_VALUE = 32'hA9D0_0202;
+  localparam logic [31:0] ID_REVISION_1 = 32'hA9D0_0102;
   localparam longint GAIN = 159188;
   localparam int LATENCY = 44;
   localparam int N_FILL = 16;
@@ -15,6 +16,7 @@ package aq_tb_model;
   localparam logic [11:0] BASE_KERNEL_U = 12'h400;
   localparam logic [11:0] BASE_KERNEL_V = 12'h800;
   localparam logic [11:0] BASE_FACET = 12'hC00;
+  localparam logic [11:0] END_TABLES = 12'hE00;
 
   // One tile of 64 x 64 cells, {im, re} each, filled beat by beat
   class Tile;
diff --git a/tb/aquifer_dgr_tb.sv b/tb/aquifer_dgr_tb.sv
index 0472aea..d856f3a 100644
--- a/tb/aquifer_dgr_tb.sv
+++ b/tb/aquifer_dgr_tb.sv
@@ -683,7 +683,9 @@ module aquifer_dgr_tb;
   longint host_raise_core_edge = 0;
   longint host_answer_core_edge = 0;
   longint host_answer_cfg_edge = 0;
+  int host_answer_resets = 0;
   longint last_take_edge = -100;
+  int take_gap = 6;
   bit take_unknown = 1;
   realtime host_free_time = -1.0;
   realtime host_raise_time = -1.0;
@@ -691,6 +693,9 @@ module aquifer_dgr_tb;
   realtime core_rise_time = -1.0;
   longint core_rise_edge = -1;
   int accesses = 0;
+  int table_reads = 0;
+  int table_read_answers [2] = '{0, 0};
+  int reset_refusals [2] = '{0, 0};
 
   function automatic void cfg_monitor();
     if (cfg_rst_n === 1'b0) begin
@@ -720,6 +725,7 @@ module aquifer_dgr_tb;
         host_err = cfg_err;
         host_answer_core_edge = core_edge;
         host_answer_cfg_edge = cfg_edge;
+        host_answer_resets = core_resets;
       end else if (!(cfg_reset_edge >= 0 && cfg_edge >= cfg_reset_edge && cfg_edge <= cfg_reset_edge + 2)) begin
         fail("cfg_ack with no request outstanding");
       end
@@ -732,13 +738,30 @@ module aquifer_dgr_tb;
     cfg_monitor();
   end
 
+  // parts 0 to 2 of a kernel entry and 0 to 7 of a facet entry
+  function automatic bit table_address(logic [11:0] address);
+    if (address < BASE_KERNEL_U || address >= END_TABLES) return 0;
+    return address >= BASE_FACET || address[1:0] != 2'd3;
+  endfunction
+
   function automatic bit must_refuse(bit write, logic [11:0] address);
-    if (!write) return address > ADDR_STATUS;
-    if (address == ADDR_ID) return 1;
+    if (address == ADDR_ID) return write;
     if (address == ADDR_START || address == ADDR_STATUS) return 0;
-    if (address < BASE_KERNEL_U || address >= 12'hE00) return 1;
-    if (address < BASE_FACET && address[1:0] == 2'd3) return 1;
-    return 0;
+    return !table_address(address);
+  endfunction
+
+  // the part as stored, and whether its entry was ever written
+  function automatic bit stored_part(logic [11:0] address, output logic [31:0] value);
+    if (address >= BASE_FACET) begin
+      value = facet_model[address[8:3]][32 * address[2:0] +: 32];
+      return facet_known[address[8:3]];
+    end
+    if (address >= BASE_KERNEL_V) begin
+      value = kernel_v_model[address[9:2]][32 * address[1:0] +: 32];
+      return kernel_v_known[address[9:2]];
+    end
+    value = kernel_u_model[address[9:2]][32 * address[1:0] +: 32];
+    return kernel_u_known[address[9:2]];
   endfunction
 
   function automatic void table_write(logic [11:0] address, logic [31:0] data);
@@ -765,16 +788,26 @@ module aquifer_dgr_tb;
   // checks that hold for every answer, and the effect of a performed write
   function automatic void register_effect(bit write, logic [11:0] address, logic [31:0] data,
                                           logic [31:0] read_data, bit error);
+    logic [31:0] stored;
     accesses++;
     if (must_refuse(write, address) && !error)
       fail($sformatf("%s of address %h not refused", write ? "write" : "read", address));
     if (!write && error && read_data !== 32'd0)
       fail($sformatf("refused read of %h returned %h", address, read_data));
     if (!write && !error) begin
-      if (address == ADDR_ID && read_data !== ID_VALUE) fail($sformatf("ID read %h", read_data));
+      // revision 1 differs only in refusing table reads, and the tables run alone insists on revision 2
+      if (address == ADDR_ID && read_data !== ID_VALUE && read_data !== ID_REVISION_1)
+        fail($sformatf("ID read %h, expected %h or %h", read_data, ID_VALUE, ID_REVISION_1));
       if (address == ADDR_START && read_data !== 32'd0) fail($sformatf("START read %h", read_data));
       if (address == ADDR_STATUS && (read_data & ~32'h0000_0303) !== 32'd0)
         fail($sformatf("STATUS read %h has bits outside 0, 1, 8, 9", read_data));
+      if (table_address(address)) begin
+        table_reads++;
+        if (!stored_part(address, stored))
+          fail($sformatf("bench error: read of %h, whose entry was never written", address));
+        else if (read_data !== stored)
+          fail($sformatf("table read of %h returned %h, stored %h", address, read_data, stored));
+      end
     end
     if (write && !error) begin
       if (address == ADDR_START) add_batch(int'(data[8:0]) + 1, int'(data[21:16]) + 1);
@@ -789,12 +822,17 @@ module aquifer_dgr_tb;
                              output logic [31:0] read_data, output bit error, output bit answered);
     int waited;
     longint take_edge;
+    bit table_read;
+    bit reset_refused;
+    int answer_edges;
+    int resets_at_raise;
+    string outcome;
     if ($realtime != host_free_time) begin
       @(posedge cfg_clk);
       #(CFG_DRIVE_NS);
     end
     take_edge = cfg_edge + 1;
-    if (take_edge < last_take_edge + 6) take_edge = last_take_edge + 6;
+    if (take_edge < last_take_edge + take_gap) take_edge = last_take_edge + take_gap;
     cfg_req = 1'b1;
     cfg_we = write;
     cfg_addr = address;
@@ -805,6 +843,7 @@ module aquifer_dgr_tb;
     host_raise_core_edge = core_edge;
     host_raise_time = $realtime;
     host_raises++;
+    resets_at_raise = core_resets;
     if (write && address == ADDR_START) start_pending_length = int'(data[8:0]) + 1;
     answered = 0;
     waited = 0;
@@ -832,12 +871,30 @@ module aquifer_dgr_tb;
     read_data = answered ? host_rdata : 32'd0;
     error = answered ? host_err : 1'b1;
 
-    // the port takes a request 6 edges after the previous one at the earliest, and answers 4 edges after
-    if (answered && !take_unknown && host_answer_cfg_edge != take_edge + 4)
-      fail($sformatf("cfg_ack at cfg edge %0d, expected %0d (request taken at %0d)", host_answer_cfg_edge,
-                     take_edge + 4, take_edge));
+    // The port answers 4 edges after it takes a request and takes the next one 6 edges after it. A performed
+    // table read waits for the SRAM, so its answer and the next take come one edge later.
+    table_read = !write && table_address(address);
+    answer_edges = table_read && answered && !host_err ? 5 : 4;
+
+    // A core reset during the SRAM read refuses a read that the core has already taken, and that refusal
+    // can reach the host at either edge.
+    reset_refused = table_read && answered && host_err && host_answer_resets != resets_at_raise;
+    if (reset_refused && !take_unknown) begin
+      if (host_answer_cfg_edge == take_edge + 5) answer_edges = 5;
+      reset_refusals[answer_edges - 4]++;
+    end
+
+    if (answered && !take_unknown) begin
+      if (table_read && !reset_refused) table_read_answers[answer_edges - 4]++;
+      if (host_err) outcome = write ? "refused write" : "refused read";
+      else outcome = write ? "write" : "read";
+      if (host_answer_cfg_edge != take_edge + answer_edges)
+        fail($sformatf("cfg_ack of the %s of %h at cfg edge %0d, expected %0d (request taken at %0d)", outcome,
+                       address, host_answer_cfg_edge, take_edge + answer_edges, take_edge));
+    end
     take_unknown = !answered;
-    last_take_edge = answered ? host_answer_cfg_edge - 4 : -100;
+    last_take_edge = answered ? host_answer_cfg_edge - answer_edges : -100;
+    take_gap = answer_edges + 2;
     if (answered) register_effect(write, address, data, read_data, error);
   endtask
 
@@ -2081,7 +2138,7 @@ module aquifer_dgr_tb;
       for (int offset = 0; offset <= span; offset++) begin
         case (kind)
           0: begin write = 0; address = ADDR_ID; data = 0; end
-          1: begin write = 0; address = BASE_KERNEL_U; data = 0; end
+          1: begin write = 0; address = BASE_KERNEL_U | 12'(kernel_pool_u[0] << 2) | 12'(offset % 3); data = 0; end
           2: begin write = 1; address = BASE_KERNEL_U | 12'(kernel_pool_u[0] << 2) | 12'd2; data = entry[95:64]; end
           default: begin write = 1; address = ADDR_STATUS; data = 32'h0000_0300; end
         endcase
@@ -2423,6 +2480,25 @@ module aquifer_dgr_tb;
     check_status(0);
   endtask
 
+  // Every part of one table entry, the last part first. A read that wrongly committed the staging register
+  // would then show in the parts read after it.
+  task automatic read_entry(logic [11:0] base, int expect_mode);
+    logic [31:0] read_data;
+    bit error;
+    int parts;
+    parts = base >= BASE_FACET ? 8 : 3;
+    read_reg(base | 12'(parts - 1), expect_mode, read_data, error);
+    for (int p = 0; p < parts - 1; p++) read_reg(base | 12'(p), expect_mode, read_data, error);
+  endtask
+
+  function automatic logic [11:0] kernel_base(bit table_v, int phase);
+    return (table_v ? BASE_KERNEL_V : BASE_KERNEL_U) | 12'(phase << 2);
+  endfunction
+
+  function automatic logic [11:0] facet_base(int facet);
+    return BASE_FACET | 12'(facet << 3);
+  endfunction
+
   task automatic test_tables();
     Plan first;
     Plan second;
@@ -2432,61 +2508,95 @@ module aquifer_dgr_tb;
     Batch refused;
     logic [31:0] read_data;
     bit error;
+    logic [95:0] stored;
     logic [95:0] staged;
     int phase;
     logic [11:0] refused_reads [$];
     logic [11:0] refused_writes [$];
+    logic [11:0] busy_reads [$];
+    int busy_index;
 
     setup_tables(8, 3, 600);
 
     // the register map while idle
     read_reg(ADDR_ID, EXPECT_OK, read_data, error);
+    if (!error && read_data !== ID_VALUE)
+      fail($sformatf("ID %h, expected %h (revision 2, with table read-back)", read_data, ID_VALUE));
     read_reg(ADDR_START, EXPECT_OK, read_data, error);
     check_status(0);
-    refused_reads = '{12'h003, 12'h3FF, 12'h400, 12'h5A2, 12'h803, 12'hC00, 12'hDFF, 12'hE00, 12'hFFF};
+    refused_reads = '{12'h003, 12'h3FF, 12'h403, 12'h7FF, 12'h803, 12'hBFF, 12'hE00, 12'hFFF,
+                      kernel_base(0, kernel_pool_u[0]) | 12'd3, kernel_base(1, kernel_pool_v[0]) | 12'd3};
     foreach (refused_reads[k]) read_reg(refused_reads[k], EXPECT_ERR, read_data, error);
     refused_writes = '{12'h000, 12'h003, 12'h200, 12'h3FF, 12'h7FF, 12'h403, 12'hBFF, 12'h80B, 12'hE00, 12'hFFF};
     foreach (refused_writes[k]) write_refused(refused_writes[k], random_word());
 
-    // stage two parts of a new kernel entry while idle
-    phase = kernel_pool_u[0];
-    staged = random_kernel_entry(800);
-    write_ok(BASE_KERNEL_U | 12'(phase << 2), staged[31:0]);
-    write_ok(BASE_KERNEL_U | 12'(phase << 2) | 12'd1, staged[63:32]);
+    // the entries just written
+    foreach (kernel_pool_u[k]) read_entry(kernel_base(0, kernel_pool_u[k]), EXPECT_OK);
+    foreach (kernel_pool_v[k]) read_entry(kernel_base(1, kernel_pool_v[k]), EXPECT_OK);
+    for (int f = 0; f < 3; f++) read_entry(facet_base(f), EXPECT_OK);
 
-    // writes while a batch runs, then while a start is queued
+    // Two parts of a kernel entry are staged, and reads of it and of other entries must give the stored
+    // words. The staged parts differ from the stored ones, so a read of the staging register shows.
+    phase = kernel_pool_u[0];
+    stored = kernel_u_model[phase];
+    do staged = random_kernel_entry(800);
+    while (staged[31:0] == stored[31:0] || staged[63:32] == stored[63:32]);
+    write_ok(kernel_base(0, phase), staged[31:0]);
+    write_ok(kernel_base(0, phase) | 12'd1, staged[63:32]);
+    read_entry(kernel_base(0, phase), EXPECT_OK);
+    read_entry(kernel_base(0, kernel_pool_u[1]), EXPECT_OK);
+    read_entry(kernel_base(1, kernel_pool_v[0]), EXPECT_OK);
+    read_entry(facet_base(1), EXPECT_OK);
+    read_entry(kernel_base(0, phase), EXPECT_OK);
+
+    // writes and reads while a batch runs, then while a start is queued
+    busy_reads = '{kernel_base(0, phase), kernel_base(0, phase) | 12'd1, kernel_base(0, phase) | 12'd2,
+                   kernel_base(1, kernel_pool_v[0]) | 12'd2, facet_base(0), facet_base(2) | 12'd7};
     first = random_plan(5, 2);
     second = random_plan(4, 1);
+    read_reg(kernel_base(0, phase) | 12'd2, EXPECT_OK, read_data, error);
     start_plan(first, EXPECT_OK, batch_a);
+    read_reg(kernel_base(0, phase) | 12'd2, EXPECT_ERR, read_data, error);
     check_status(1);
-    write_refused(BASE_KERNEL_U | 12'(phase << 2), random_word());
-    write_refused(BASE_KERNEL_U | 12'(phase << 2) | 12'd2, random_word());
+    read_reg(ADDR_ID, EXPECT_OK, read_data, error);
+    write_refused(kernel_base(0, phase), random_word());
+    write_refused(kernel_base(0, phase) | 12'd2, random_word());
     write_refused(BASE_FACET | 12'd7, random_word());
-    write_refused(BASE_KERNEL_V | 12'(kernel_pool_v[0] << 2) | 12'd2, random_word());
+    write_refused(kernel_base(1, kernel_pool_v[0]) | 12'd2, random_word());
+    foreach (busy_reads[k]) read_reg(busy_reads[k], EXPECT_ERR, read_data, error);
     start_plan(second, EXPECT_OK, batch_b);
     check_status(3);
     start_plan(random_plan(3, 1), EXPECT_ERR, refused);
     check_status(3);
     for (int p = 0; p < 8; p++) write_refused(BASE_FACET | 12'(p), random_word());
-    write_refused(BASE_KERNEL_V | 12'(kernel_pool_v[1] << 2) | 12'd2, random_word());
+    write_refused(kernel_base(1, kernel_pool_v[1]) | 12'd2, random_word());
+    for (int p = 0; p < 8; p++) read_reg(facet_base(1) | 12'(p), EXPECT_ERR, read_data, error);
+    foreach (busy_reads[k]) read_reg(busy_reads[k], EXPECT_ERR, read_data, error);
+    read_reg(kernel_base(0, phase) | 12'd3, EXPECT_ERR, read_data, error);
+    check_status(3);
 
-    // feed both, and keep writing facet 0 until the second batch is about to finish
+    // feed both, and keep writing facet 0 and reading tables until the second batch is about to finish
     queue_records(first);
     queue_tiles(first);
     queue_records(second);
     queue_tiles(second);
+    busy_index = 0;
     forever begin
       longint last_due;
       last_due = due_edge(batch_b, batch_b.length - 1);
       if (batch_b.outputs_left == 0 || (last_due >= 0 && last_due <= core_edge + 120)) break;
-      write_refused(BASE_FACET | 12'd7, random_word());
+      if (busy_index % 2 == 0) write_refused(BASE_FACET | 12'd7, random_word());
+      else read_reg(busy_reads[(busy_index / 2) % busy_reads.size()], EXPECT_ERR, read_data, error);
+      busy_index++;
     end
     wait_done(50000);
     check_status(0);
 
-    // the refused writes left the staging register alone
-    write_ok(BASE_KERNEL_U | 12'(phase << 2) | 12'd2, staged[95:64]);
+    // the refused accesses left both the staged parts and the stored entry alone
+    read_entry(kernel_base(0, phase), EXPECT_OK);
+    write_ok(kernel_base(0, phase) | 12'd2, staged[95:64]);
     if (kernel_u_model[phase] !== staged) fail("bench error: staged kernel entry not modelled");
+    read_entry(kernel_base(0, phase), EXPECT_OK);
     last = random_plan(8, 2);
     foreach (last.records[i]) last.records[i][7:0] = 8'(phase);
     run_plan(last);
@@ -2494,6 +2604,11 @@ module aquifer_dgr_tb;
     check_status(0);
 
     partial_entries();
+    whole_tables();
+    batches_after_read_back();
+    core_reset_in_table_reads();
+    $display("table reads: %0d performed, answered 5 edges after the take %0d times; refused at 4 edges %0d times",
+             table_reads, table_read_answers[1], table_read_answers[0]);
   endtask
 
   // An entry changes only at the write of its last part, which then commits the parts staged before it.
@@ -2505,15 +2620,19 @@ module aquifer_dgr_tb;
     int phase;
     Plan plan;
 
-    // facet 0 with parts 0 to 6 written and part 7 not
+    // facet 0 with parts 0 to 6 written and part 7 not, read around a batch
     old_facet = facet_model[0];
     new_facet = make_facet(random_word(), random_word(), random_word(), origin_u + 2, origin_v - 3);
     for (int p = 0; p < 7; p++) write_ok(BASE_FACET | 12'(p), new_facet[32 * p +: 32]);
     if (facet_model[0] !== old_facet) fail("bench error: facet entry modelled before its last part");
+    read_entry(facet_base(0), EXPECT_OK);
+    read_entry(facet_base(1), EXPECT_OK);
     run_plan(random_plan(10, 1));
     wait_done(50000);
+    read_entry(facet_base(0), EXPECT_OK);
     write_ok(BASE_FACET | 12'd7, new_facet[255:224]);
     if (facet_model[0] !== new_facet) fail("bench error: staged facet entry not modelled");
+    read_entry(facet_base(0), EXPECT_OK);
 
     // a kernel V entry with parts 0 and 1 written and part 2 not, in a batch that also reads the new facet 0
     phase = kernel_pool_v[1];
@@ -2522,12 +2641,15 @@ module aquifer_dgr_tb;
     write_ok(BASE_KERNEL_V | 12'(phase << 2) | 12'd1, new_kernel[63:32]);
     write_ok(BASE_KERNEL_V | 12'(phase << 2), new_kernel[31:0]);
     if (kernel_v_model[phase] !== old_kernel) fail("bench error: kernel entry modelled before its last part");
+    read_entry(kernel_base(1, phase), EXPECT_OK);
+    read_entry(kernel_base(0, kernel_pool_u[1]), EXPECT_OK);
     plan = random_plan(10, 1);
     foreach (plan.records[i]) plan.records[i][27:20] = 8'(phase);
     run_plan(plan);
     wait_done(50000);
     write_ok(BASE_KERNEL_V | 12'(phase << 2) | 12'd2, new_kernel[95:64]);
     if (kernel_v_model[phase] !== new_kernel) fail("bench error: staged kernel entry not modelled");
+    read_entry(kernel_base(1, phase), EXPECT_OK);
     plan = random_plan(10, 1);
     foreach (plan.records[i]) plan.records[i][27:20] = 8'(phase);
     run_plan(plan);
@@ -2535,6 +2657,130 @@ module aquifer_dgr_tb;
     check_status(0);
   endtask
 
+  // Every entry of the three tables written with random bits, then read back. All writes come first, so an
+  // entry that a wrong address overwrote shows as well.
+  task automatic whole_tables();
+    int reads;
+    logic [95:0] kernel;
+    logic [255:0] facet;
+
+    for (int table_v = 0; table_v < 2; table_v++) begin
+      for (int phase = 0; phase < 256; phase++) begin
+        kernel = {random_word(), random_word(), random_word()};
+        program_kernel(table_v, phase, kernel);
+      end
+    end
+    for (int f = 0; f < 64; f++) begin
+      for (int p = 0; p < 8; p++) facet[32 * p +: 32] = random_word();
+      program_facet(f, facet);
+    end
+
+    reads = table_reads;
+    for (int table_v = 0; table_v < 2; table_v++)
+      for (int phase = 0; phase < 256; phase++) read_entry(kernel_base(table_v, phase), EXPECT_OK);
+    for (int f = 0; f < 64; f++) read_entry(facet_base(f), EXPECT_OK);
+    $display("whole tables: %0d of %0d parts read back", table_reads - reads, 2 * 256 * 3 + 64 * 8);
+    if (table_reads - reads != 2 * 256 * 3 + 64 * 8) fail("whole tables: parts not read back");
+  endtask
+
+  // Batches on the tables as the read-back left them. New values go to facets 0 and 1 and one kernel U
+  // entry, because the whole-table pass gave every facet a random origin, which puts the records outside the
+  // tile. The entries read last before each START are ones that the batch's first pass does not use, so a
+  // read that left its entry in the datapath's facet parameters or kernel taps gives wrong outputs.
+  task automatic batches_after_read_back();
+    Plan plan;
+    logic [95:0] kernel;
+    int phase;
+
+    program_facet(0, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
+                                origin_v + random_range(-6, 6)));
+    program_facet(1, make_facet(random_word(), random_word(), random_word(), origin_u + random_range(-6, 6),
+                                origin_v + random_range(-6, 6)));
+    phase = kernel_pool_u[0];
+    do kernel = random_kernel_entry(900);
+    while (kernel == kernel_u_model[phase]);
+    program_kernel(0, phase, kernel);
+    read_entry(facet_base(0), EXPECT_OK);
+    read_entry(facet_base(1), EXPECT_OK);
+    read_entry(kernel_base(0, phase), EXPECT_OK);
+
+    // one facet, after reads of facet 2 and of kernel entries that no record uses
+    plan = random_plan(24, 1);
+    for (int i = 0; i < plan.length; i += 2) plan.records[i][7:0] = 8'(phase);
+    read_entry(facet_base(2), EXPECT_OK);
+    read_entry(kernel_base(0, fresh_phase(0, '{})), EXPECT_OK);
+    read_entry(kernel_base(1, fresh_phase(1, '{})), EXPECT_OK);
+    read_idle_batch(plan, '{facet_base(2) | 12'd3, facet_base(0) | 12'd3, kernel_base(0, phase) | 12'd1});
+
+    // two facets, after reads of facet 1 and facet 3
+    plan = random_plan(32, 2);
+    for (int i = 1; i < plan.length; i += 2) plan.records[i][7:0] = 8'(phase);
+    read_entry(facet_base(3), EXPECT_OK);
+    read_entry(facet_base(1), EXPECT_OK);
+    read_idle_batch(plan, '{facet_base(1) | 12'd3, facet_base(0), kernel_base(0, phase) | 12'd2});
+  endtask
+
+  // The first part given is read directly before the START, where the read is performed, and directly
+  // after it, where it is refused. STATUS is then read until it shows idle, and every part given is read
+  // at once.
+  task automatic read_idle_batch(Plan plan, logic [11:0] addresses [$]);
+    Batch batch;
+    logic [31:0] read_data;
+    bit error;
+    int polls;
+    longint raise_edge;
+
+    queue_records(plan);
+    queue_tiles(plan);
+    read_reg(addresses[0], EXPECT_OK, read_data, error);
+    start_plan(plan, EXPECT_OK, batch);
+    read_reg(addresses[0], EXPECT_ERR, read_data, error);
+    polls = 0;
+    do begin
+      read_reg(ADDR_STATUS, EXPECT_OK, read_data, error);
+      polls++;
+    end while (!error && read_data[1:0] != 2'd0 && polls < 1000);
+    if (polls < 2) fail("bench error: batch over before STATUS was first read");
+    if (batch == null) fail("bench error: no batch for the START");
+    else if (batch.outputs_left != 0)
+      fail($sformatf("STATUS idle with %0d outputs of the batch still due", batch.outputs_left));
+    raise_edge = core_edge;
+    foreach (addresses[k]) read_reg(addresses[k], EXPECT_OK, read_data, error);
+    if (batch != null)
+      $display("reads after a batch of %0d facets: first raised %0d core cycles after its last output",
+               plan.facets, raise_edge - batch.last_output_edge);
+    wait_done(50000);
+    check_status(0);
+  endtask
+
+  // Core resets at each core cycle of a table read while idle. The read is answered with the stored part or
+  // refused, and a refused read gives the stored part when it is repeated.
+  task automatic core_reset_in_table_reads();
+    int span;
+    int refused;
+    logic [11:0] address;
+    logic [31:0] read_data;
+    bit error;
+
+    access_length(span);
+    refused = 0;
+    for (int offset = 0; offset <= span + 12; offset++) begin
+      case (offset % 3)
+        0: address = kernel_base(0, (offset * 37) % 256) | 12'((offset / 3) % 3);
+        1: address = kernel_base(1, (offset * 53) % 256) | 12'((offset / 3) % 3);
+        default: address = facet_base(offset % 64) | 12'((offset / 3) % 8);
+      endcase
+      access_with_core_reset(0, address, 32'd0, offset, error);
+      refused += error;
+      core_wait(6);
+      status_after_core_reset();
+      if (error) read_reg(address, EXPECT_OK, read_data, error);
+    end
+    $display("core reset in a table read: %0d of %0d refused, %0d of them answered at the fourth edge, %0d at the fifth",
+             refused, span + 13, reset_refusals[0], reset_refusals[1]);
+    if (refused == 0 || refused == span + 13) fail("table read sweep did not reach both outcomes");
+  endtask
+
   task automatic test_order();
     Plan first;
     Plan second;
@@ -2672,6 +2918,7 @@ module aquifer_dgr_tb;
     case (test_name)
       "random": watchdog_edges = 250000;
       "workload": watchdog_edges = 60000;
+      "tables": watchdog_edges = 300000;
       default: watchdog_edges = 150000;
     endcase
     $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period_ns);
