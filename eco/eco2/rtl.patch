diff -ru a/rtl/hl_parser.sv b/rtl/hl_parser.sv
--- a/rtl/hl_parser.sv
+++ b/rtl/hl_parser.sv
@@ -6,6 +6,7 @@
 // Bad packets are drained through tlast and flagged, and a flush aborts the
 // packet in progress without touching the tracker. A table write is taken at
 // its header, whatever the block holds, into the newest or the free bank.
+// A one-beat no-op packet (kind 3) is taken at its header and changes nothing.
 module hl_parser
   import hl_pkg::*;
 (
@@ -473,9 +474,9 @@
   // error flags
   always_comb begin
     error_set = '0;
-    error_set[ERR_LENGTH] = page_short | page_long | (hold_accept & fifo_last) | (header_accept & fifo_last & (head_kind == KIND_PAGE)) | (header_accept & ~fifo_last & ((head_kind == KIND_TABLE) | (head_kind == KIND_CLEAR)));
+    error_set[ERR_LENGTH] = page_short | page_long | (hold_accept & fifo_last) | (header_accept & fifo_last & (head_kind == KIND_PAGE)) | (header_accept & ~fifo_last & (head_kind != KIND_PAGE));
     error_set[ERR_ORDER] = lookup & ~duplicate & ~rule_break & order_break;
-    error_set[ERR_RULE] = (lookup & ~duplicate & rule_break) | (header_accept & (head_kind == KIND_RESERVED));
+    error_set[ERR_RULE] = lookup & ~duplicate & rule_break;
   end
 
   assign error_clear = clear_apply ? fifo_data[HDR_CLEAR_LSB +: 3] : 3'b000;
diff -ru a/rtl/hl_pkg.sv b/rtl/hl_pkg.sv
--- a/rtl/hl_pkg.sv
+++ b/rtl/hl_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [1:0] KIND_PAGE = 2'd0;
   localparam logic [1:0] KIND_TABLE = 2'd1;
   localparam logic [1:0] KIND_CLEAR = 2'd2;
-  localparam logic [1:0] KIND_RESERVED = 2'd3;
+  localparam logic [1:0] KIND_NOOP = 2'd3;
 
   // page codes, also the egress kind
   localparam logic [1:0] PAGE_LP = 2'd0;
