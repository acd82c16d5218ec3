diff --git a/rtl/aq_datapath.sv b/rtl/aq_datapath.sv
index 6a9d449..fb6a681 100644
--- a/rtl/aq_datapath.sv
+++ b/rtl/aq_datapath.sv
@@ -7,6 +7,10 @@ module aq_datapath (
   input  logic         ktab_write_v,
   input  logic [7:0]   ktab_address,
   input  logic [95:0]  ktab_data,
+  input  logic         ktab_read,
+  input  logic         ktab_capture,
+  output logic [95:0]  ktab_taps_u,
+  output logic [95:0]  ktab_taps_v,
   input  logic         rec_valid_e1,
   input  logic [19:0]  rec_u_e1,
   input  logic [19:0]  rec_v_e1,
@@ -67,6 +71,8 @@ module aq_datapath (
     .ktab_write_v(ktab_write_v),
     .ktab_address(ktab_address),
     .ktab_data   (ktab_data),
+    .ktab_read   (ktab_read),
+    .ktab_capture(ktab_capture),
     .valid_e1    (rec_valid_e1),
     .phase_u_e1  (rec_u_e1[7:0]),
     .phase_v_e1  (rec_v_e1[7:0]),
@@ -77,6 +83,9 @@ module aq_datapath (
     .taps_v_e5   (taps_v_e5)
   );
 
+  assign ktab_taps_u = taps_u_e5;
+  assign ktab_taps_v = taps_v_e5;
+
   logic [127:0] weights_lane0_re_e8;
   logic [127:0] weights_lane0_im_e8;
   logic [127:0] weights_lane1_re_e8;
diff --git a/rtl/aq_kernel_tables.sv b/rtl/aq_kernel_tables.sv
index 9db5bc9..b1d2f3c 100644
--- a/rtl/aq_kernel_tables.sv
+++ b/rtl/aq_kernel_tables.sv
@@ -1,4 +1,4 @@
-// Kernel tables U and V with their write port and read capture.
+// Kernel tables U and V with their register-port access and read capture.
 // The kernel phases of a visibility are registered at E2 and become the table addresses at E3,
 // so both tables are read at E4. Their words are captured at E5 on a gated clock and then hold
 // until the next visibility, at least 4 cycles later, while the weights are formed from them.
@@ -10,6 +10,8 @@ module aq_kernel_tables (
   input  logic        ktab_write_v,
   input  logic [7:0]  ktab_address,
   input  logic [95:0] ktab_data,
+  input  logic        ktab_read,
+  input  logic        ktab_capture,
   input  logic        valid_e1,
   input  logic [7:0]  phase_u_e1,
   input  logic [7:0]  phase_v_e1,
@@ -49,7 +51,8 @@ module aq_kernel_tables (
   end
 
   // table ports
-  // Table writes are refused while a batch runs, so they never meet a read.
+  // Register-port accesses are refused while a batch runs, so they never meet a
+  // visibility. A register-port read reads both tables and captures both words.
   logic       enable_u;
   logic       enable_v;
   logic       write_u;
@@ -64,16 +67,16 @@ module aq_kernel_tables (
       write_u <= 1'b0;
       write_v <= 1'b0;
     end else begin
-      enable_u <= valid_e2 || ktab_write_u;
-      enable_v <= valid_e2 || ktab_write_v;
+      enable_u <= valid_e2 || ktab_write_u || ktab_read;
+      enable_v <= valid_e2 || ktab_write_v || ktab_read;
       write_u <= ktab_write_u;
       write_v <= ktab_write_v;
     end
   end
 
   always_ff @(posedge clk) begin
-    address_u <= ktab_write_u ? ktab_address : phase_u_e2;
-    address_v <= ktab_write_v ? ktab_address : phase_v_e2;
+    address_u <= ktab_write_u || ktab_read ? ktab_address : phase_u_e2;
+    address_v <= ktab_write_v || ktab_read ? ktab_address : phase_v_e2;
   end
 
   // write word
@@ -120,7 +123,7 @@ module aq_kernel_tables (
 
   aq_clock_gate capture_gate (
     .clk        (clk),
-    .enable     (valid_e4),
+    .enable     (valid_e4 || ktab_capture),
     .test_enable(test_enable),
     .gated_clk  (capture_clk)
   );
diff --git a/rtl/aq_pkg.sv b/rtl/aq_pkg.sv
index 62a7ec3..fc037f4 100644
--- a/rtl/aq_pkg.sv
+++ b/rtl/aq_pkg.sv
@@ -12,7 +12,7 @@ package aq_pkg;
 
   localparam int LATENCY = 44;
 
-  localparam logic [31:0] ID_VALUE = {16'hA9D0, 8'd1, 8'(ROW_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hA9D0, 8'd2, 8'(ROW_LANES)};
 
   localparam int SCAN_CHAINS = 18;
 
diff --git a/rtl/aq_regs.sv b/rtl/aq_regs.sv
index fe04753..e2df81d 100644
--- a/rtl/aq_regs.sv
+++ b/rtl/aq_regs.sv
@@ -1,6 +1,7 @@
 // Register file on the core side of the register port. The request level is
 // synchronized, and the access is performed or refused at the edge where we
-// first see it high. The acknowledge, error and read data then hold until the
+// first see it high. A table read is answered four cycles later, once the word
+// has been read. The acknowledge, error and read data then hold until the
 // request is seen low. These handshake registers ignore the core reset, so an
 // answer given before a reset is never lost, and a request seen during reset
 // is refused. A request seen while the cfg_clk side is in reset (cfg_rst_n
@@ -28,14 +29,21 @@ module aq_regs (
   output logic         ftab_write,
   output logic [5:0]   ftab_address,
   output logic [255:0] ftab_data,
+  output logic         ftab_read,
+  input  logic [255:0] ftab_read_data,
   output logic         ktab_write_u,
   output logic         ktab_write_v,
   output logic [7:0]   ktab_address,
-  output logic [95:0]  ktab_data
+  output logic [95:0]  ktab_data,
+  output logic         ktab_read,
+  output logic         ktab_capture,
+  input  logic [95:0]  ktab_taps_u,
+  input  logic [95:0]  ktab_taps_v
 );
 
   logic req_seen;
   logic access;
+  logic [2:0] fetch_step;
 
   // The address and data are not synchronized. They are stable for at least
   // two cycles before the synchronized request rises and are only used with it.
@@ -71,6 +79,7 @@ module aq_regs (
   // accept or refuse
   logic tables_busy;
   logic table_write_ok;
+  logic table_read_ok;
   logic start_write_ok;
   logic status_write_ok;
   logic read_ok;
@@ -79,10 +88,12 @@ module aq_regs (
 
   assign tables_busy = sched_running || sched_queued;
   assign table_write_ok = req_we && is_table && !tables_busy;
+  assign table_read_ok = !req_we && is_table && !tables_busy;
   assign start_write_ok = req_we && is_start && !sched_queued;
   assign status_write_ok = req_we && is_status;
   assign read_ok = !req_we && (is_id || is_start || is_status);
-  assign performed = !rst && !port_rst && (read_ok || start_write_ok || status_write_ok || table_write_ok);
+  assign performed = !rst && !port_rst
+                     && (read_ok || start_write_ok || status_write_ok || table_write_ok || table_read_ok);
   assign commit = access && performed;
 
   // status
@@ -104,12 +115,41 @@ module aq_regs (
   assign status_word = {22'd0, marker_errors, 6'd0, sched_queued, sched_running};
   assign read_value = is_id ? aq_pkg::ID_VALUE : is_status ? status_word : 32'd0;
 
+  // table read
+  // A table read stays accepted while the acknowledge is held back for four
+  // cycles. The kernel tables are addressed in the first, read in the second
+  // and captured in the third, when the facet table is read, and the fourth
+  // loads the answer. A reset in these cycles refuses the read like any access
+  // seen in reset, so the answer is still given.
+  logic fetch_active;
+  logic fetch_hold;
+  logic table_answer;
+  logic [95:0] kernel_taps;
+  logic [31:0] kernel_word;
+  logic [31:0] table_word;
+
+  assign fetch_active = commit && table_read_ok;
+  assign fetch_hold = fetch_active && fetch_step != 3'd4;
+  assign table_answer = fetch_active && fetch_step == 3'd4;
+
+  always_ff @(posedge clk) begin
+    fetch_step <= fetch_hold ? fetch_step + 3'd1 : 3'd0;
+  end
+
+  assign ktab_read = fetch_step == 3'd1;
+  assign ktab_capture = fetch_step == 3'd3;
+  assign ftab_read = fetch_step == 3'd3;
+
+  assign kernel_taps = is_kernel_v ? ktab_taps_v : ktab_taps_u;
+  assign kernel_word = req_addr[1] ? kernel_taps[95:64] : req_addr[0] ? kernel_taps[63:32] : kernel_taps[31:0];
+  assign table_word = is_facet ? ftab_read_data[32*req_addr[2:0]+:32] : kernel_word;
+
   // answer, held until the request falls
   always_ff @(posedge clk) begin
-    ack_level <= req_seen;
+    ack_level <= req_seen && !fetch_hold;
     if (access) begin
       ack_err <= !performed;
-      ack_rdata <= commit && read_ok ? read_value : 32'd0;
+      ack_rdata <= commit && read_ok ? read_value : table_answer ? table_word : 32'd0;
     end
   end
 
@@ -126,7 +166,7 @@ module aq_regs (
       start_length_m1 <= req_wdata[8:0];
       start_facets_m1 <= req_wdata[21:16];
     end
-    if (commit && table_write_ok) begin
+    if (commit && (table_write_ok || table_read_ok)) begin
       ktab_address <= req_addr[9:2];
       ftab_address <= req_addr[8:3];
     end
diff --git a/rtl/aq_scheduler.sv b/rtl/aq_scheduler.sv
index 0bb5558..d12170e 100644
--- a/rtl/aq_scheduler.sv
+++ b/rtl/aq_scheduler.sv
@@ -22,6 +22,8 @@ module aq_scheduler
   input  logic                ftab_write,
   input  logic [5:0]          ftab_address,
   input  logic [255:0]        ftab_data,
+  input  logic                ftab_read,
+  output logic [255:0]        ftab_read_data,
 
   output logic [1:0]          batches_started,
   output logic [1:0][8:0]     batch_length_m1,
@@ -326,9 +328,9 @@ module aq_scheduler
     capture_slot <= read_slot;
   end
 
-  // Table writes only come while no batch is started, so they never meet a parameter read.
-  assign table_enable = ftab_write || table_read;
-  assign table_address = ftab_write ? ftab_address : table_read_address;
+  // Register-port writes and reads only come while no batch is started, so they never meet a parameter read.
+  assign table_enable = ftab_write || ftab_read || table_read;
+  assign table_address = ftab_write || ftab_read ? ftab_address : table_read_address;
 
   aq_sram_64x256 u_facet_table (
     .clk         (clk),
@@ -340,9 +342,7 @@ module aq_scheduler
     .read_data   (table_read_data)
   );
 
-  logic [127:0] unused_table_bits;
-
-  assign unused_table_bits = table_read_data[255:128];
+  assign ftab_read_data = table_read_data;
 
   // parameter sets
   logic [1:0] bias_capture;
@@ -423,8 +423,8 @@ module aq_scheduler
     if (!rst) begin
       assert (!(start_write && !start_accept))
         else $error("START taken with a start already queued");
-      assert (!(ftab_write && table_read))
-        else $error("facet table written during a parameter read");
+      assert (!((ftab_write || ftab_read) && table_read))
+        else $error("facet table accessed by the register port during a parameter read");
       assert (!(tile_done && tile_loaded[tile_done_slot]))
         else $error("tile completed into a slot whose tile is not yet used");
       assert (!(first_record_e0 && !set_valid[slot_e0]))
diff --git a/rtl/aquifer_dgr.sv b/rtl/aquifer_dgr.sv
index c651e7f..ff99ec2 100644
--- a/rtl/aquifer_dgr.sv
+++ b/rtl/aquifer_dgr.sv
@@ -101,10 +101,16 @@ module aquifer_dgr
   logic         ftab_write;
   logic [5:0]   ftab_address;
   logic [255:0] ftab_data;
+  logic         ftab_read;
+  logic [255:0] ftab_read_data;
   logic         ktab_write_u;
   logic         ktab_write_v;
   logic [7:0]   ktab_address;
   logic [95:0]  ktab_data;
+  logic         ktab_read;
+  logic         ktab_capture;
+  logic [95:0]  ktab_taps_u;
+  logic [95:0]  ktab_taps_v;
 
   aq_regs u_regs (
     .clk             (core_clk),
@@ -128,10 +134,16 @@ module aquifer_dgr
     .ftab_write      (ftab_write),
     .ftab_address    (ftab_address),
     .ftab_data       (ftab_data),
+    .ftab_read       (ftab_read),
+    .ftab_read_data  (ftab_read_data),
     .ktab_write_u    (ktab_write_u),
     .ktab_write_v    (ktab_write_v),
     .ktab_address    (ktab_address),
-    .ktab_data       (ktab_data)
+    .ktab_data       (ktab_data),
+    .ktab_read       (ktab_read),
+    .ktab_capture    (ktab_capture),
+    .ktab_taps_u     (ktab_taps_u),
+    .ktab_taps_v     (ktab_taps_v)
   );
 
   // scheduler
@@ -170,6 +182,8 @@ module aquifer_dgr
     .ftab_write        (ftab_write),
     .ftab_address      (ftab_address),
     .ftab_data         (ftab_data),
+    .ftab_read         (ftab_read),
+    .ftab_read_data    (ftab_read_data),
     .batches_started   (batches_started),
     .batch_length_m1   (batch_length_m1),
     .batches_received  (batches_received),
@@ -348,6 +362,10 @@ module aquifer_dgr
     .ktab_write_v   (ktab_write_v),
     .ktab_address   (ktab_address),
     .ktab_data      (ktab_data),
+    .ktab_read      (ktab_read),
+    .ktab_capture   (ktab_capture),
+    .ktab_taps_u    (ktab_taps_u),
+    .ktab_taps_v    (ktab_taps_v),
     .rec_valid_e1   (rec_valid_e1),
     .rec_u_e1       (rec_u_e1),
     .rec_v_e1       (rec_v_e1),
