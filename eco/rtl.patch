diff --git a/rtl/aq_accumulator.sv b/rtl/aq_accumulator.sv
index 1c2c932..e27e19e 100644
--- a/rtl/aq_accumulator.sv
+++ b/rtl/aq_accumulator.sv
@@ -5,6 +5,7 @@
 // The buffer word and the sum are on clock gates, open in the cycle in which the valid marker
 // stands at their input: every use of them (bank write, output register) follows a valid one.
 // valid_e40 and valid_e41 also open the rotator's last stages.
+// From release 1.5 a saturation of the add is flagged at E43 (saturated_e43) for STATUS[10].
 module aq_accumulator (
   input  logic        clk,
   input  logic        rst,
@@ -18,7 +19,8 @@ module aq_accumulator (
   output logic        valid_e40,
   output logic        valid_e41,
   output logic        pred_valid,
-  output logic [63:0] pred_data
+  output logic [63:0] pred_data,
+  output logic        saturated_e43
 );
 
   // sat(a + b, 32)
@@ -32,6 +34,13 @@ module aq_accumulator (
     end
   endfunction
 
+  // The add of sat(a + b, 32) saturates
+  function automatic logic add_overflows(logic [31:0] a, logic [31:0] b);
+    logic [32:0] sum;
+    sum = {a[31], a} + {b[31], b};
+    add_overflows = sum[32] != sum[31];
+  endfunction
+
   // markers
   logic       valid_e42;
   logic       first_e40;
@@ -164,6 +173,19 @@ module aq_accumulator (
     total_e43[63:32] <= add_saturated(buffer_e42[63:32], term_q_e42);
   end
 
+  // Saturation event, registered at E43 beside the add on the free clock. The operands sit on
+  // gates with no reset and keep the last visibility's values, so the event is qualified by the
+  // valid marker at the add and by nothing else.
+  logic overflow_i;
+  logic overflow_q;
+
+  assign overflow_i = add_overflows(buffer_e42[31:0], term_i_e42);
+  assign overflow_q = add_overflows(buffer_e42[63:32], term_q_e42);
+
+  always_ff @(posedge clk) begin
+    saturated_e43 <= valid_e42 && (overflow_i || overflow_q);
+  end
+
   // output register
   // The data word is cleared with the reset too, because it must be zero whenever pred_valid is low.
   logic            output_e43;
diff --git a/rtl/aq_datapath.sv b/rtl/aq_datapath.sv
index c94197f..52f0b02 100644
--- a/rtl/aq_datapath.sv
+++ b/rtl/aq_datapath.sv
@@ -27,7 +27,8 @@ module aq_datapath (
   input  logic [255:0] cells_lane0_e8,
   input  logic [255:0] cells_lane1_e8,
   output logic         pred_valid,
-  output logic [63:0]  pred_data
+  output logic [63:0]  pred_data,
+  output logic         saturated_e43
 );
 
   // visibility markers
@@ -218,7 +219,8 @@ module aq_datapath (
     .valid_e40  (valid_e40),
     .valid_e41  (valid_e41),
     .pred_valid (pred_valid),
-    .pred_data  (pred_data)
+    .pred_data  (pred_data),
+    .saturated_e43(saturated_e43)
   );
 
 endmodule
diff --git a/rtl/aq_pkg.sv b/rtl/aq_pkg.sv
index fc037f4..b35fc51 100644
--- a/rtl/aq_pkg.sv
+++ b/rtl/aq_pkg.sv
@@ -12,7 +12,8 @@ package aq_pkg;
 
   localparam int LATENCY = 44;
 
-  localparam logic [31:0] ID_VALUE = {16'hA9D0, 8'd2, 8'(ROW_LANES)};
+  // Revision 3 (release 1.5) adds STATUS[10], accumulator saturated.
+  localparam logic [31:0] ID_VALUE = {16'hA9D0, 8'd3, 8'(ROW_LANES)};
 
   localparam int SCAN_CHAINS = 18;
 
diff --git a/rtl/aq_regs.sv b/rtl/aq_regs.sv
index e2df81d..458f4fd 100644
--- a/rtl/aq_regs.sv
+++ b/rtl/aq_regs.sv
@@ -26,6 +26,7 @@ module aq_regs (
   input  logic         sched_queued,
   input  logic         error_record,
   input  logic         error_fill,
+  input  logic         saturated_e43,
   output logic         ftab_write,
   output logic [5:0]   ftab_address,
   output logic [255:0] ftab_data,
@@ -112,7 +113,22 @@ module aq_regs (
     end
   end
 
-  assign status_word = {22'd0, marker_errors, 6'd0, sched_queued, sched_running};
+  // Accumulator saturated (release 1.5): set one edge after the accumulator's saturation event
+  // (E44), cleared by a write of 1 to STATUS[10] or a core reset; a set wins over a clear.
+  logic saturated;
+  logic saturated_clear;
+
+  assign saturated_clear = commit && status_write_ok && req_wdata[10];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= (saturated && !saturated_clear) || saturated_e43;
+    end
+  end
+
+  assign status_word = {21'd0, saturated, marker_errors, 6'd0, sched_queued, sched_running};
   assign read_value = is_id ? aq_pkg::ID_VALUE : is_status ? status_word : 32'd0;
 
   // table read
diff --git a/rtl/aquifer_dgr.sv b/rtl/aquifer_dgr.sv
index d995c7f..ed37b83 100644
--- a/rtl/aquifer_dgr.sv
+++ b/rtl/aquifer_dgr.sv
@@ -98,6 +98,7 @@ module aquifer_dgr
   logic         sched_queued;
   logic         error_record;
   logic         error_fill;
+  logic         saturated_e43;
   logic         ftab_write;
   logic [5:0]   ftab_address;
   logic [255:0] ftab_data;
@@ -131,6 +132,7 @@ module aquifer_dgr
     .sched_queued    (sched_queued),
     .error_record    (error_record),
     .error_fill      (error_fill),
+    .saturated_e43   (saturated_e43),
     .ftab_write      (ftab_write),
     .ftab_address    (ftab_address),
     .ftab_data       (ftab_data),
@@ -383,7 +385,8 @@ module aquifer_dgr
     .cells_lane0_e8 (cells_lane0_e8),
     .cells_lane1_e8 (cells_lane1_e8),
     .pred_valid     (pred_valid),
-    .pred_data      (pred_data)
+    .pred_data      (pred_data),
+    .saturated_e43  (saturated_e43)
   );
 
 endmodule
