--- a/model/gha_ref_pkg.sv
+++ b/model/gha_ref_pkg.sv
@@ -24,6 +24,9 @@
   localparam bit [2:0] OP_CLEAN_EVICT = 3'd3;
   localparam bit [2:0] OP_WRITEBACK   = 3'd4;
   localparam bit [2:0] OP_INVALIDATE  = 3'd5;
+  // Release 1.2: opcodes 6 and 7 are unsupported (interface 3.1).
+  localparam bit [2:0] OP_UNSUPPORTED_6 = 3'd6;
+  localparam bit [2:0] OP_UNSUPPORTED_7 = 3'd7;
 
   localparam bit [2:0] ST_HIT           = 3'd0;
   localparam bit [2:0] ST_ALLOCATED     = 3'd1;
@@ -32,6 +35,7 @@
   localparam bit [2:0] ST_RETRY         = 3'd4;
   localparam bit [2:0] ST_UNCORRECTABLE = 3'd5;
   localparam bit [2:0] ST_MISS          = 3'd6;
+  localparam bit [2:0] ST_UNSUPPORTED   = 3'd7;
 
   localparam bit [2:0] S_INVALID   = 3'd0;
   localparam bit [2:0] S_SHARED    = 3'd1;
@@ -103,6 +107,7 @@
       ST_RETRY:         return "retry";
       ST_UNCORRECTABLE: return "uncorrectable";
       ST_MISS:          return "miss";
+      ST_UNSUPPORTED:   return "unsupported";
       default:          return "unused";
     endcase
   endfunction
@@ -239,6 +244,7 @@
       int        free_way = -1;
       bit        evicting_in_set = 0;
       bit [2:0]  status;
+      bit        unsupported;
       bit        write   = 0;
       entry_t    next;
       bit [63:0] reply;
@@ -248,7 +254,13 @@
       last_way      = -1;
       last_wrote    = 0;
       last_appended = 0;
-      if (op > OP_INVALIDATE) op = OP_LOOKUP;
+      unsupported   = (op == OP_UNSUPPORTED_6) || (op == OP_UNSUPPORTED_7);
+      // Opcodes 6 and 7 (release 1.2) are answered unsupported, with every
+      // other field zero, and change nothing: no write, no log record, no
+      // flag and no pseudo-LRU update. A nack takes precedence. The array is
+      // still read and checked as for a lookup, so the ECC counters count
+      // them as they would count a lookup of the same set, but unsupported
+      // takes precedence over uncorrectable.
       if (nack) return response_word(ST_NACK);
 
       // read and check the four ways
@@ -259,11 +271,14 @@
         if (errors == 1) corrected = 1;
         if (errors >= 2) uncorrectable = 1;
       end
+      // A request with both a corrected and an uncorrectable way counts in
+      // both counters (interface section 4).
+      if (corrected && bk.ecc_corrected < 16'hFFFF) bk.ecc_corrected++;
       if (uncorrectable) begin
         if (bk.ecc_uncorrectable < 16'hFFFF) bk.ecc_uncorrectable++;
-        return response_word(ST_UNCORRECTABLE);
+        return response_word(unsupported ? ST_UNSUPPORTED : ST_UNCORRECTABLE);
       end
-      if (corrected && bk.ecc_corrected < 16'hFFFF) bk.ecc_corrected++;
+      if (unsupported) return response_word(ST_UNSUPPORTED);
 
       for (int w = 0; w < WAYS; w++) begin
         if (seen[w].state != S_INVALID && seen[w].tag == tag && hit_way < 0) hit_way = w;
