# ---------------------------------------------------------------------------
# rtl.patch : release 1.2, STATUS underflow bits write-one-to-clear
# ---------------------------------------------------------------------------
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -19,6 +19,7 @@
   output logic             aligned,
   output logic             align_error,
   output logic [3:0]       underflow,
+  input  logic [3:0]       underflow_clear,
   output logic             flush
 );
 
@@ -284,9 +285,7 @@
       record_abort <= leave_aligned;
       group_valid  <= take_group;
       align_error  <= aligned && !lane_lost && alignment_lost;
-      if (aligned) begin
-        underflow <= underflow | lane_empty;
-      end
+      underflow    <= (underflow & ~underflow_clear) | ({4{aligned}} & lane_empty);
     end
   end
 
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -29,6 +29,7 @@
   input  logic        aligned,
   input  logic [3:0]  overflow,
   input  logic [3:0]  underflow,
+  output logic [3:0]  underflow_clear,
   input  logic        engines_idle,
 
   input  logic        echo_opened,
@@ -211,6 +212,13 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Underflow clear
+  // ---------------------------------------------------------------------------
+  // The flags stay in lane_deskew, which gives a set in the same cycle
+  // precedence over this clear.
+  assign underflow_clear = {4{write_status}} & request_data[15:12];
+
+  // ---------------------------------------------------------------------------
   // Event counters
   // ---------------------------------------------------------------------------
   logic [31:0] echoes;
--- a/rtl/waxwing.sv
+++ b/rtl/waxwing.sv
@@ -121,6 +121,7 @@
   logic [3:0]                    lane_up;
   logic [3:0]                    lane_overflow;
   logic [3:0]                    lane_underflow;
+  logic [3:0]                    underflow_clear;
   logic                          lane_flush;
 
   for (genvar n = 0; n < 4; n++) begin : u_lane_rx
@@ -151,22 +152,23 @@
   logic                          align_error;
 
   lane_deskew u_lane_deskew (
-    .clock         (core_clock),
-    .reset_n       (unit_reset_n[RESET_DESKEW]),
-    .head_word     (lane_head),
-    .fill          (lane_fill),
-    .lane_up       (lane_up),
-    .pop           (lane_pop),
-    .record_start  (record_start),
-    .record_column (record_column),
-    .record_line   (record_line),
-    .record_abort  (record_abort),
-    .group_valid   (group_valid),
-    .group_samples (group_samples),
-    .aligned       (aligned),
-    .align_error   (align_error),
-    .underflow     (lane_underflow),
-    .flush         (lane_flush)
+    .clock           (core_clock),
+    .reset_n         (unit_reset_n[RESET_DESKEW]),
+    .head_word       (lane_head),
+    .fill            (lane_fill),
+    .lane_up         (lane_up),
+    .pop             (lane_pop),
+    .record_start    (record_start),
+    .record_column   (record_column),
+    .record_line     (record_line),
+    .record_abort    (record_abort),
+    .group_valid     (group_valid),
+    .group_samples   (group_samples),
+    .aligned         (aligned),
+    .align_error     (align_error),
+    .underflow       (lane_underflow),
+    .underflow_clear (underflow_clear),
+    .flush           (lane_flush)
   );
 
   // ---------------------------------------------------------------------------
@@ -220,6 +222,7 @@
     .aligned            (aligned),
     .overflow           (lane_overflow),
     .underflow          (lane_underflow),
+    .underflow_clear    (underflow_clear),
     .engines_idle       (engines_idle),
     .echo_opened        (echo_opened),
     .echo_dropped       (echo_dropped),
