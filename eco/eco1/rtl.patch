diff -ruN a/rtl/heulandite.sv b/rtl/heulandite.sv
--- a/rtl/heulandite.sv	2026-12-26 08:52:31.945155398 +0000
+++ b/rtl/heulandite.sv	2026-12-26 08:53:42.801449784 +0000
@@ -80,6 +80,7 @@
   logic [DATA_W-1:0]   wr_data;
   logic                table_we;
   logic [TABLE_W-1:0]  table_data;
+  logic                table_bank;
 
   // scoreboard to sequencer
   logic                rel_valid;
@@ -96,6 +97,10 @@
   logic                rel_take;
   logic                wl_done;
 
+  // scoreboard to engine
+  logic                table_copy;
+  logic                table_copy_bank;
+
   // read path
   logic [SLOTS-1:0]    read_enable;
   logic [BEAT_W-1:0]   read_beat;
@@ -181,7 +186,6 @@
     .page_free           (page_free),
     .page_credit         (page_credit),
     .page_slot           (page_slot),
-    .slots_empty         (slots_empty),
     .deadlock            (deadlock),
     .wr_valid            (wr_valid),
     .wr_slot             (wr_slot),
@@ -189,6 +193,7 @@
     .wr_data             (wr_data),
     .table_we            (table_we),
     .table_data          (table_data),
+    .table_bank          (table_bank),
     .irq_error           (irq_error)
   );
 
@@ -220,6 +225,7 @@
     .alloc_first         (alloc_first),
     .alloc_last          (alloc_last),
     .alloc_aggr_only     (alloc_aggr_only),
+    .alloc_bank          (table_bank),
     .alloc_grant         (alloc_grant),
     .alloc_slot          (alloc_slot),
     .page_done           (page_done),
@@ -241,6 +247,8 @@
     .rel_aggr_slot_up    (rel_aggr_slot_up),
     .rel_take            (rel_take),
     .wl_done             (wl_done),
+    .table_copy          (table_copy),
+    .table_copy_bank     (table_copy_bank),
     .credit_add          (credit_add)
   );
 
@@ -270,16 +278,19 @@
   hl_comp_engine #(
     .LANES (LANES)
   ) u_comp_engine (
-    .core_clk    (core_clk),
-    .core_rst    (core_rst),
-    .scan_en     (scan_en),
-    .table_we    (table_we),
-    .table_data  (table_data),
-    .port_data   (port_data),
-    .engine_load (engine_load),
-    .engine_kind (engine_kind),
-    .engine_half (engine_half),
-    .engine_data (engine_data)
+    .core_clk        (core_clk),
+    .core_rst        (core_rst),
+    .scan_en         (scan_en),
+    .table_we        (table_we),
+    .table_data      (table_data),
+    .table_bank      (table_bank),
+    .table_copy      (table_copy),
+    .table_copy_bank (table_copy_bank),
+    .port_data       (port_data),
+    .engine_load     (engine_load),
+    .engine_kind     (engine_kind),
+    .engine_half     (engine_half),
+    .engine_data     (engine_data)
   );
 
   hl_egress #(
diff -ruN a/rtl/hl_comp_engine.sv b/rtl/hl_comp_engine.sv
--- a/rtl/hl_comp_engine.sv	2026-12-26 08:52:31.945308956 +0000
+++ b/rtl/hl_comp_engine.sv	2026-12-26 08:53:30.504995181 +0000
@@ -4,6 +4,8 @@
 // on the aggressor ports for a victim marked last). Data pages pass through
 // from their victim port. With LANES = 128 a compensation beat takes two cycles, the lower half
 // of the cells first, and each half is loaded into its half of the register.
+// Table writes land in one of two banks, and the bank of the next wordline
+// to leave is copied into the lane groups' tables ahead of its compensation page.
 module hl_comp_engine
   import hl_pkg::*;
 #(
@@ -13,9 +15,14 @@
   input  logic               core_rst,
   input  logic               scan_en,
 
-  // table write from the parser
+  // table write from the parser, into the bank that table_bank names
   input  logic               table_we,
   input  logic [TABLE_W-1:0] table_data,
+  input  logic               table_bank,
+
+  // copy of a bank into the lane groups, from the scoreboard
+  input  logic               table_copy,
+  input  logic               table_copy_bank,
 
   input  logic [DATA_W-1:0]  port_data [6],
 
@@ -33,6 +40,34 @@
   localparam bit SPLIT = LANES < DATA_W;
 
   logic [GROUP_W-1:0] lookup [LANE_GROUPS];
+  logic [TABLE_W-1:0] bank [2];
+  logic [TABLE_W-1:0] table_source;
+
+  // Two banks hold the tables of wordlines that are not yet copied and of
+  // the newest write. Both are cleared by a core reset, as are the copies.
+  for (genvar k = 0; k < 2; k++) begin : g_bank
+    logic               bank_clk;
+    logic [TABLE_W-1:0] bank_q;
+
+    hl_clock_gate u_bank_gate (
+      .clk       (core_clk),
+      .enable    ((table_we & (table_bank == 1'(k))) | core_rst),
+      .scan_en   (scan_en),
+      .gated_clk (bank_clk)
+    );
+
+    always_ff @(posedge bank_clk) begin
+      if (core_rst) begin
+        bank_q <= '0;
+      end else begin
+        bank_q <= table_data;
+      end
+    end
+
+    assign bank[k] = bank_q;
+  end
+
+  assign table_source = bank[table_copy_bank];
 
   // The table is held once per 64 lanes, so that each table flop drives the
   // lookups of 64 lanes and not of all of them.
@@ -43,7 +78,7 @@
 
     hl_clock_gate u_table_gate (
       .clk       (core_clk),
-      .enable    (table_we | core_rst),
+      .enable    (table_copy | core_rst),
       .scan_en   (scan_en),
       .gated_clk (table_clk)
     );
@@ -52,7 +87,7 @@
       if (core_rst) begin
         table_q <= '0;
       end else begin
-        table_q <= table_data;
+        table_q <= table_source;
       end
     end
 
diff -ruN a/rtl/hl_parser.sv b/rtl/hl_parser.sv
--- a/rtl/hl_parser.sv	2026-12-26 08:52:31.945634395 +0000
+++ b/rtl/hl_parser.sv	2026-12-26 09:04:00.014903536 +0000
@@ -4,7 +4,8 @@
 // its first data beat until the scoreboard grants a slot, then streams its
 // beats to the page buffer and updates the tracker when beat 511 ends it.
 // Bad packets are drained through tlast and flagged, and a flush aborts the
-// packet in progress without touching the tracker.
+// packet in progress without touching the tracker. A table write is taken at
+// its header, whatever the block holds, into the newest or the free bank.
 module hl_parser
   import hl_pkg::*;
 (
@@ -43,7 +44,6 @@
   output logic                page_free,
   output logic                page_credit,
   output logic [SLOT_W-1:0]   page_slot,
-  input  logic                slots_empty,
   input  logic                deadlock,
 
   // page buffer
@@ -55,6 +55,7 @@
   // engine table
   output logic                table_we,
   output logic [TABLE_W-1:0]  table_data,
+  output logic                table_bank,
 
   output logic [3:0]          irq_error
 );
@@ -113,6 +114,9 @@
 
   logic                config_single;
   logic                table_apply;
+  logic                victim_complete;
+  logic                newest_bank;
+  logic                newest_taken;
   logic                clear_apply;
   logic [2:0]          error_set;
   logic [2:0]          error_clear;
@@ -424,7 +428,7 @@
 
   // configuration packets
   assign config_single = header_accept & fifo_last;
-  assign table_apply = config_single & (head_kind == KIND_TABLE) & slots_empty;
+  assign table_apply = config_single & (head_kind == KIND_TABLE);
   assign clear_apply = config_single & (head_kind == KIND_CLEAR);
 
   hl_clock_gate u_table_gate (
@@ -446,12 +450,32 @@
     end
   end
 
+  // Table banks. A write goes into the newest bank, or into the other one
+  // once a victim UP has taken the newest as its tag. Beat 511 sets the taken
+  // bit itself, so a write accepted in the next cycle already moves on. The
+  // bank is written a cycle after the header, while table_bank names it.
+  assign victim_complete = page_complete & (hdr_page == PAGE_UP) & ~hdr_aggr_only;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      newest_bank <= 1'b0;
+      newest_taken <= 1'b0;
+    end else if (table_apply) begin
+      newest_bank <= newest_bank ^ newest_taken;
+      newest_taken <= 1'b0;
+    end else if (victim_complete) begin
+      newest_taken <= 1'b1;
+    end
+  end
+
+  assign table_bank = newest_bank;
+
   // error flags
   always_comb begin
     error_set = '0;
     error_set[ERR_LENGTH] = page_short | page_long | (hold_accept & fifo_last) | (header_accept & fifo_last & (head_kind == KIND_PAGE)) | (header_accept & ~fifo_last & ((head_kind == KIND_TABLE) | (head_kind == KIND_CLEAR)));
     error_set[ERR_ORDER] = lookup & ~duplicate & ~rule_break & order_break;
-    error_set[ERR_RULE] = (lookup & ~duplicate & rule_break) | (header_accept & (head_kind == KIND_RESERVED)) | (config_single & (head_kind == KIND_TABLE) & ~slots_empty);
+    error_set[ERR_RULE] = (lookup & ~duplicate & rule_break) | (header_accept & (head_kind == KIND_RESERVED));
   end
 
   assign error_clear = clear_apply ? fifo_data[HDR_CLEAR_LSB +: 3] : 3'b000;
diff -ruN a/rtl/hl_scoreboard.sv b/rtl/hl_scoreboard.sv
--- a/rtl/hl_scoreboard.sv	2026-12-26 08:52:31.945840701 +0000
+++ b/rtl/hl_scoreboard.sv	2026-12-26 08:53:26.754115767 +0000
@@ -7,6 +7,8 @@
 // every slot with both marks is freed in that cycle and may be granted at
 // once to the page waiting at the parser. Credits go out one per freed slot
 // and per dropped page, and after a reset as a recount of free slots plus one.
+// Each queued victim keeps the table bank that its UP took, and the head's
+// bank is copied into the engine once the wordline ahead of it has left.
 module hl_scoreboard
   import hl_pkg::*;
 (
@@ -26,6 +28,7 @@
   input  logic                alloc_first,
   input  logic                alloc_last,
   input  logic                alloc_aggr_only,
+  input  logic                alloc_bank,
   output logic                alloc_grant,
   output logic [SLOT_W-1:0]   alloc_slot,
   input  logic                page_done,
@@ -50,6 +53,10 @@
   input  logic                rel_take,
   input  logic                wl_done,
 
+  // engine table copies
+  output logic                table_copy,
+  output logic                table_copy_bank,
+
   // credit link
   output logic [CREDIT_W-1:0] credit_add
 );
@@ -90,6 +97,8 @@
   logic                push;
   logic                push_other;
   logic [1:0]          push_bit;
+  logic [1:0]          queue_bank;
+  logic                head_copied;
 
   // aggressor search per queue entry
   logic [1:0]          aggr_ready;
@@ -298,7 +307,17 @@
       entry_q <= arriving;
     end
 
+    // Table bank of the victim, beside the packed entry. The parser's newest
+    // bank at the push is still the one of the UP's beat 511, a cycle
+    // earlier, because a write accepted now moves it only at this edge.
+    logic bank_q;
+
+    always_ff @(posedge queue_clock) begin
+      bank_q <= alloc_bank;
+    end
+
     assign queue[k] = entry_q;
+    assign queue_bank[k] = bank_q;
   end
 
   assign rel_die = queue[head].die;
@@ -375,6 +394,23 @@
     end
   end
 
+  // Table copy. The head's bank is copied into the engine once no earlier
+  // wordline is in the egress: in the cycle after wl_done, or as the head
+  // arrives with the egress idle. The copy is made once per wordline, since
+  // its bank may be rewritten as soon as it is copied.
+  assign table_copy = rel_valid & ~taken & ~head_copied;
+  assign table_copy_bank = queue_bank[head];
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      head_copied <= 1'b0;
+    end else if (rel_take) begin
+      head_copied <= 1'b0;
+    end else if (table_copy) begin
+      head_copied <= 1'b1;
+    end
+  end
+
   // Deadlock: a page waits with every slot held, and neither the wordline
   // in the egress nor the head of the queue can finish. The flag may come
   // late, so both terms are registered first.
@@ -461,4 +497,12 @@
   queue_room: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
     push |-> !(&queue_valid) || rel_take);
 
+  // With two victims queued the head has had its copy, so at most one held
+  // wordline waits for its bank and a table write always finds a free one.
+  one_bank_waiting: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
+    &queue_valid |-> head_copied);
+
+  copy_before_take: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
+    rel_take |-> head_copied);
+
 endmodule
