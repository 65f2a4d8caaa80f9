--- a/rtl/bank_check.sv
+++ b/rtl/bank_check.sv
@@ -36,6 +36,7 @@
   output logic                        s3_read_own,
   output logic                        s3_evict,
   output logic                        s3_invalidate,
+  output logic                        s3_unsupported,
   output logic                        s3_same_set_ahead,
   output entry_t [3:0]                s3_base,
   output logic [3:0]                  s3_base_valid,
@@ -140,6 +141,7 @@
     s3_read_own       <= (s2_request.op == OP_READ_OWN);
     s3_evict          <= (s2_request.op == OP_CLEAN_EVICT) | (s2_request.op == OP_WRITEBACK);
     s3_invalidate     <= (s2_request.op == OP_INVALIDATE);
+    s3_unsupported    <= s2_live & (s2_request.op[2:1] == 2'b11);
     s3_same_set_ahead <= (s2_request.set == s3_set);
     s3_base           <= base;
     s3_base_tag_equal <= tag_equal;
--- a/rtl/bank_update.sv
+++ b/rtl/bank_update.sv
@@ -17,6 +17,7 @@
   input  logic                   s3_read_own,
   input  logic                   s3_evict,
   input  logic                   s3_invalidate,
+  input  logic                   s3_unsupported,
   input  logic                   s3_same_set_ahead,
   input  entry_t [3:0]           s3_base,
   input  logic [3:0]             s3_base_valid,
@@ -186,12 +187,15 @@
   assign proceed     = s3_live & ~uncorrectable;
   assign write       = proceed & wants_write & ~log_retry;
   assign append      = proceed & needs_record & ~log_full;
-  assign plru_update = proceed & (hit_any | allocate | displace) & ~read_retry & ~log_retry;
+  assign plru_update = proceed & (hit_any | allocate | displace) & ~read_retry & ~log_retry & ~s3_unsupported;
 
   always_comb begin
     if (!s3_live) begin
       status = STATUS_NACK;
     end
+    else if (s3_unsupported) begin
+      status = STATUS_UNSUPPORTED;
+    end
     else if (uncorrectable) begin
       status = STATUS_UNCORRECTABLE;
     end
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -82,6 +82,7 @@
   logic                       s3_read_own;
   logic                       s3_evict;
   logic                       s3_invalidate;
+  logic                       s3_unsupported;
   logic                       s3_same_set_ahead;
   entry_t [3:0]               s3_base;
   logic [3:0]                 s3_base_valid;
@@ -229,6 +230,7 @@
     .s3_read_own       (s3_read_own),
     .s3_evict          (s3_evict),
     .s3_invalidate     (s3_invalidate),
+    .s3_unsupported    (s3_unsupported),
     .s3_same_set_ahead (s3_same_set_ahead),
     .s3_base           (s3_base),
     .s3_base_valid     (s3_base_valid),
@@ -295,6 +297,7 @@
     .s3_read_own       (s3_read_own),
     .s3_evict          (s3_evict),
     .s3_invalidate     (s3_invalidate),
+    .s3_unsupported    (s3_unsupported),
     .s3_same_set_ahead (s3_same_set_ahead),
     .s3_base           (s3_base),
     .s3_base_valid     (s3_base_valid),
--- a/rtl/gha_pkg.sv
+++ b/rtl/gha_pkg.sv
@@ -41,6 +41,7 @@
   localparam logic [2:0] STATUS_RETRY         = 3'd4;
   localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd5;
   localparam logic [2:0] STATUS_MISS          = 3'd6;
+  localparam logic [2:0] STATUS_UNSUPPORTED   = 3'd7;
 
   // ---------------------------------------------------------------------------
   // Entry states
