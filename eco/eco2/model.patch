diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,6 +15,11 @@
 the last write before its UP header, or the all-zero table if none has come
 since the core reset.
 
+This copy also carries ECO 2, in which a one-beat packet of kind 3 is a
+no-op (No-op packets below). ``make model`` builds the ECO's Murphi models
+from the patched copy into ``build/eco2/model/`` and runs them after the
+base's.
+
 Message model
 -------------
 
@@ -121,6 +126,55 @@
 and the egress ready both lets a beat issue and takes the last beat at the
 port.
 
+No-op packets
+-------------
+
+In the Python model a kind-3 header with ``tlast`` changes nothing, and one
+without it sets the length flag and is skipped through its ``tlast``, as a
+multi-beat table write is. Its directed cases feed one-beat no-ops with
+random fields after every packet of a stream with table writes, a dropped
+page and both resets and compare the whole model state before and after.
+They also send no-ops whose fields look like pages of the open die or of
+another die, tables and clears, no-ops of two and 513 beats whose data beats
+look like headers, a no-op with every slot held, and a no-op first after each
+reset. For the case with every slot held the egress is stalled, since the
+model has no clock and would otherwise let wordlines leave at once.
+
+In both Murphi models the hub may send one one-beat no-op between any two
+packets, without a credit, and the parser takes it in one step, in the
+pipeline model in one cycle. A no-op reads no tracker entry, so the tracker
+write buffer may drain in that cycle, as the RTL's read enable, decoded from
+kind 0, allows. In the message model the no-op names a die, which the
+parser ignores. Every page check and action, and the credit sum, count only
+page headers. The switch ``WEAK_NOOP_PAGE`` takes every header that is not a
+table write as a page, so the no-op's die reaches the page checks, and that
+run must fail. The multi-beat no-op is left out of the Murphi models, since
+it is a faulty packet whose flag and drain are those of a long table write,
+which the Python model and the bench check.
+
+With the no-op and two table writes the message model explored 6,844,793
+states in 267 s and the pipeline model 3,686,658 states in 265 s, each
+alone on three cores, and neither found an error. That is too close to the
+time limit for ``make``, so ``make model`` runs them with one table write.
+The checks of two writes are those of the base's runs, which ECO 2 does not
+change.
+
+The table gives the verifier's own times from ``make model-eco2``, run on
+three cores one verifier at a time, which took 3 min 40 s in all with the
+compiles.
+
+==============================  =========  =====  ==========================
+ECO 2 run                       States     Time   Result
+==============================  =========  =====  ==========================
+Message model, one write        2,329,850  89 s   No error found
+Pipeline model, one write       1,342,972  96 s   No error found
+No-op taken as a page           4          0 s    Credit sum broken
+==============================  =========  =====  ==========================
+
+The failing run breaks the credit sum in the state after the hub sends the
+no-op, because the FIFO then holds a page header for which the hub spent no
+credit.
+
 Results
 -------
 
diff -ruN a/model/heulandite_model.py b/model/heulandite_model.py
--- a/model/heulandite_model.py
+++ b/model/heulandite_model.py
@@ -8,7 +8,8 @@
 reset is taken to have reached the parser, which the testbench ensures by
 letting the FIFO drain before it resets. A table write is taken whatever the
 block holds, and each wordline is compensated with the table of the last
-write before its UP.
+write before its UP. A one-beat packet of kind 3 is taken and changes
+nothing.
 """
 
 from dataclasses import dataclass, field
@@ -23,7 +24,7 @@
 KIND_PAGE = 0
 KIND_TABLE = 1
 KIND_CLEAR = 2
-KIND_RESERVED = 3
+KIND_NOOP = 3
 
 LP, MP, UP, COMP = 0, 1, 2, 3
 PAGE_INVALID = 3
@@ -57,6 +58,11 @@
     return KIND_CLEAR | (mask & 7) << 64
 
 
+def noop_header(fields=0):
+    """Kind 3 with any other bits, all of which the block ignores."""
+    return KIND_NOOP | (fields & BEAT_MASK & ~3)
+
+
 def page_packet(die, wl, page, data, first=False, last=False, aggressor_only=False):
     """Header and data beats as (tdata, tlast) pairs, tlast on the last one."""
     beats = [(page_header(die, wl, page, first, last, aggressor_only), False)]
@@ -185,16 +191,13 @@
         header = Header.decode(word)
         if header.kind == KIND_PAGE:
             self._page_header(header, tlast)
-        elif header.kind == KIND_RESERVED:
-            self.irq_error |= ERROR_RULE
-            self._skip(tlast)
         elif not tlast:
             # multi-beat configuration packet, never applied
             self.irq_error |= ERROR_LENGTH
             self._skip(tlast)
         elif header.kind == KIND_TABLE:
             self.table = header.table
-        else:
+        elif header.kind == KIND_CLEAR:
             self.irq_error &= ~header.clear
 
     def _skip(self, tlast):
diff -ruN a/model/messages.m b/model/messages.m
--- a/model/messages.m
+++ b/model/messages.m
@@ -5,7 +5,8 @@
 -- is. A table write carries its own number as its contents, so the all-zero
 -- table of a core reset is number 0. Each die has two wordlines, and the one
 -- faulty packet is always a UP. The core reset itself and the clear of error
--- flags are left out of this model.
+-- flags are left out of this model. A no-op packet (kind 3) is one beat, and
+-- its die field is the only one that varies.
 
 const
   DIES: 2;
@@ -18,6 +19,7 @@
   FAULTS: 1;
   HUB_RESETS: 1;
   TABLE_WRITES: 2;
+  NOOPS: 1;
 
   -- Set by make for the second run: another die may open as soon as the LP
   -- of a wordline marked last has gone in, as the plan first had it.
@@ -29,6 +31,10 @@
   WEAK_BANK_FREE: false;
   WEAK_COPY_SKIP: false;
 
+  -- Set by make for a failing run: a header is taken as a page whenever it
+  -- is not a table write, so a no-op reaches the page checks.
+  WEAK_NOOP_PAGE: false;
+
 type
   die_t: scalarset(DIES);
   slot_t: scalarset(SLOTS);
@@ -61,6 +67,7 @@
     bad_page: boolean;
     id: page_id_t;
     table_write: boolean;
+    noop: boolean;
     contents: table_t;
   end;
 
@@ -142,6 +149,7 @@
   faults_left: 0..FAULTS;
   resets_left: 0..HUB_RESETS;
   writes_sent: 0..TABLE_WRITES;
+  noops_sent: 0..NOOPS;
   -- last write sent after the last finished page, and its resend
   write_since_page: table_t;
   replay_write: table_t;
@@ -186,6 +194,12 @@
 
 -- FIFO
 
+-- Page checks and actions decode the page kind alone.
+function is_page(b: beat_t): boolean;
+begin
+  return b.header & !b.table_write & (WEAK_NOOP_PAGE | !b.noop);
+end;
+
 procedure push(b: beat_t);
 begin
   assert fifo_count < FIFO_DEPTH "FIFO overflow";
@@ -210,7 +224,7 @@
   n := 0;
   for i := 0 to FIFO_DEPTH - 1 do
     if i < fifo_count then
-      if fifo[i].header & !fifo[i].table_write then
+      if is_page(fifo[i]) then
         n := n + 1;
       end;
     end;
@@ -528,7 +542,7 @@
 
 function parser_waits(): boolean;
 begin
-  return parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
+  return parse_state = AT_HEADER & fifo_count > 0 & is_page(fifo[0])
          & check(fifo[0]) = ACCEPT & free_slots() = 0;
 end;
 
@@ -585,6 +599,7 @@
 begin
   undefine b;
   b.table_write := false;
+  b.noop := false;
   b.header := true;
   b.tlast := false;
   b.bad_page := fault = BAD_PAGE;
@@ -605,10 +620,29 @@
   b.tlast := true;
   b.bad_page := false;
   b.table_write := true;
+  b.noop := false;
   b.contents := contents;
   push(b);
 end;
 
+procedure send_noop(d: die_t);
+var b: beat_t;
+begin
+  undefine b;
+  b.header := true;
+  b.tlast := true;
+  b.bad_page := false;
+  b.table_write := false;
+  b.noop := true;
+  b.id.valid := true;
+  b.id.die := d;
+  b.id.wl := 0;
+  b.id.page := LP;
+  b.id.first := true;
+  b.id.flag := PLAIN;
+  push(b);
+end;
+
 procedure hub_advance(id: page_id_t);
 var d: die_t;
 begin
@@ -691,6 +725,7 @@
   faults_left := FAULTS;
   resets_left := HUB_RESETS;
   writes_sent := 0;
+  noops_sent := 0;
   write_since_page := 0;
   replay_write := 0;
 
@@ -786,6 +821,18 @@
   replay_write := 0;
 end;
 
+-- A no-op needs no credit and is not resent after a hub reset.
+ruleset d: die_t do
+  rule "hub sends a no-op"
+    !credit_init & !packet.active & !replay.valid & replay_write = 0 & fifo_count < FIFO_DEPTH
+    & noops_sent < NOOPS
+  ==>
+  begin
+    noops_sent := noops_sent + 1;
+    send_noop(d);
+  end;
+end;
+
 rule "hub sends a data beat"
   !credit_init & packet.active & fifo_count < FIFO_DEPTH
 ==>
@@ -803,6 +850,7 @@
   packet.sent := packet.sent + 1;
   undefine b;
   b.table_write := false;
+  b.noop := false;
   b.header := false;
   b.tlast := packet.sent = length;
   b.bad_page := false;
@@ -876,7 +924,7 @@
 -- parser rules
 
 rule "parser drops a header"
-  parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
+  parse_state = AT_HEADER & fifo_count > 0 & is_page(fifo[0])
   & check(fifo[0]) != ACCEPT
 ==>
 begin
@@ -894,7 +942,7 @@
 
 ruleset s: slot_t do
   rule "parser allocates a slot"
-    parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
+    parse_state = AT_HEADER & fifo_count > 0 & is_page(fifo[0])
     & check(fifo[0]) = ACCEPT & !slots[s].valid
   ==>
   var d: die_t;
@@ -938,6 +986,13 @@
   end;
 end;
 
+rule "parser passes a no-op over"
+  parse_state = AT_HEADER & fifo_count > 0 & fifo[0].noop & !WEAK_NOOP_PAGE
+==>
+begin
+  pop();
+end;
+
 rule "parser writes a data beat"
   parse_state = IN_PAGE & fifo_count > 0 & !fifo[0].header
 ==>
diff -ruN a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -5,7 +5,8 @@
 -- a header and two data beats, and a wordline issues in five cycles (LP, MP,
 -- UP and two compensation beats). Its last beat reaches the port six cycles
 -- after issue, and the two clocks run together. Each die has two wordlines,
--- and a table write carries its own number as its contents.
+-- and a table write carries its own number as its contents. A no-op packet
+-- (kind 3) is one beat.
 
 const
   DIES: 2;
@@ -16,6 +17,7 @@
   QUEUE_DEPTH: 3;
   FAULTS: 0;
   TABLE_WRITES: 2;
+  NOOPS: 1;
   COMP_BEATS: 2;
   PORT_CYCLES: 6;
   LOOKUP_CYCLES: 4;
@@ -67,6 +69,7 @@
     bad_page: boolean;
     id: page_id_t;
     table_write: boolean;
+    noop: boolean;
     contents: table_t;
   end;
 
@@ -81,6 +84,7 @@
   packet_t: record
     active: boolean;
     table_write: boolean;
+    noop: boolean;
     contents: table_t;
     id: page_id_t;
     fault: fault_t;
@@ -153,6 +157,7 @@
   hub_credits: 0..CREDITS;
   faults_left: 0..FAULTS;
   writes_sent: 0..TABLE_WRITES;
+  noops_sent: 0..NOOPS;
   head_valid: boolean;
   head: beat_t;
 
@@ -512,6 +517,7 @@
   hub_credits := CREDITS;
   faults_left := FAULTS;
   writes_sent := 0;
+  noops_sent := 0;
   head_valid := false;
   undefine head;
 
@@ -584,6 +590,7 @@
   begin
     packet.active := true;
     packet.table_write := false;
+    packet.noop := false;
     undefine packet.contents;
     packet.id.die := d;
     packet.id.wl := hub[d].next_wl;
@@ -613,9 +620,21 @@
   undefine packet;
   packet.active := true;
   packet.table_write := true;
+  packet.noop := false;
   packet.contents := writes_sent;
 end;
 
+rule "hub picks a no-op"
+  !packet.active & noops_sent < NOOPS
+==>
+begin
+  noops_sent := noops_sent + 1;
+  undefine packet;
+  packet.active := true;
+  packet.table_write := false;
+  packet.noop := true;
+end;
+
 procedure cycle(send: boolean; ready: boolean; alloc: boolean; s_alloc: slot_t);
 var pop: boolean;
 var freed: 0..SLOTS;
@@ -679,7 +698,7 @@
 
   -- The write buffer drains in any cycle in which no header reads the
   -- tracker, so a header right behind a completion takes the forwarded word.
-  read_port := parse_state = P_IDLE & head_valid & !head.table_write;
+  read_port := parse_state = P_IDLE & head_valid & !head.table_write & !head.noop;
   if write_valid & !read_port then
     tracker[write_die] := write_data;
     write_valid := false;
@@ -832,6 +851,8 @@
           latest := head.contents;
           pop := true;
         end;
+      elsif head.noop then
+        pop := true;
       else
         header := head;
         pop := true;
@@ -1047,13 +1068,16 @@
     head_valid := false;
     undefine head;
   end;
-  if send & !head_valid & packet.active & packet.table_write then
+  if send & !head_valid & packet.active & (packet.table_write | packet.noop) then
     undefine b;
     b.header := true;
     b.tlast := true;
     b.bad_page := false;
-    b.table_write := true;
-    b.contents := packet.contents;
+    b.table_write := packet.table_write;
+    b.noop := packet.noop;
+    if packet.table_write then
+      b.contents := packet.contents;
+    end;
     head := b;
     head_valid := true;
     undefine packet;
@@ -1067,6 +1091,7 @@
     end;
     undefine b;
     b.table_write := false;
+    b.noop := false;
     if packet.sent = 0 then
       b.header := true;
       b.tlast := false;
@@ -1134,8 +1159,8 @@
 
 invariant "credits: hub, in flight, owed, pages in flight and slots held make nine"
   hub_credits + (credit_count + 4 - hub_count) % 4 + owed
-  + (packet.active & !packet.table_write & packet.sent = 0 ? 1 : 0)
-  + (head_valid & head.header & !head.table_write ? 1 : 0)
+  + (packet.active & !packet.table_write & !packet.noop & packet.sent = 0 ? 1 : 0)
+  + (head_valid & head.header & !head.table_write & !head.noop ? 1 : 0)
   + (parse_state = P_CHECK | parse_state = P_WAIT ? 1 : 0)
   + (SLOTS - free_slots()) = CREDITS;
 
diff -ruN a/model/test_heulandite_model.py b/model/test_heulandite_model.py
--- a/model/test_heulandite_model.py
+++ b/model/test_heulandite_model.py
@@ -1,11 +1,13 @@
 """Directed cases for the packet-level reference model."""
 
+import copy
 import random
 
 from heulandite_model import (
-    BEAT_MASK, BEATS_PER_PAGE, COMP, CORE_RESET, ERROR_LENGTH, ERROR_ORDER,
-    ERROR_RULE, HUB_RESET, LP, MP, UP, clear_header, compensate, page_header,
-    page_packet, run, table_header, tuser, wordline_packets)
+    BEAT_MASK, BEATS_PER_PAGE, COMP, CORE_RESET, CREDITS, ERROR_LENGTH,
+    ERROR_ORDER, ERROR_RULE, HUB_RESET, LP, MP, SLOTS, UP, Heulandite, Result,
+    clear_header, compensate, noop_header, page_header, page_packet, run,
+    table_header, tuser, wordline_packets)
 
 
 def pages(wl, die=0):
@@ -302,20 +304,21 @@
     assert run(events).irq_error == ERROR_ORDER
 
 
-def test_reserved_kind_and_multi_beat_configuration():
-    result = run([(3, False), (0, True)])
-    assert result.irq_error == ERROR_RULE
+def test_multi_beat_configuration():
+    result = run([(table_header(5), False), (0, True)])
+    assert result.irq_error == ERROR_LENGTH
     assert result.credit_log == [(-1, 9)]
 
-    result = run([(table_header(5), False), (0, True)])
+    result = run([(clear_header(0), False), (0, True)])
     assert result.irq_error == ERROR_LENGTH
 
 
 def test_clear_errors():
-    events = [(3, True), (clear_header(0b100), True)]
+    two_beat_noop = [(noop_header(), False), (0, True)]
+    events = two_beat_noop + [(clear_header(0b001), True)]
     assert run(events).irq_error == 0
-    events = [(3, True), (clear_header(0b011), True)]
-    assert run(events).irq_error == ERROR_RULE
+    events = two_beat_noop + [(clear_header(0b110), True)]
+    assert run(events).irq_error == ERROR_LENGTH
 
 
 def test_die_switch_rule_of_r1_rejected():
@@ -413,7 +416,7 @@
 
 def test_core_reset_clears_everything():
     data = pages(4)
-    events = [(3, True), (table_header(1), True)]
+    events = [(noop_header(), False), (0, True), (table_header(1), True)]
     events += page_packet(0, 4, LP, data[0], first=True, last=True)
     events += [CORE_RESET]
     events += wordline_packets(0, 4, data, first=True, last=True)
@@ -421,3 +424,199 @@
     assert result.irq_error == 0
     assert result.credit_log[1] == (len(events) - 3 * 513 - 1, 9)
     assert all(word == 0 for word in page_data(result, 3))
+
+
+# one-beat no-op packets (kind 3)
+
+class StalledEgress(Heulandite):
+    """The block with its egress stalled, so that held wordlines stay held."""
+    stalled = True
+
+    def _release(self):
+        if not self.stalled:
+            super()._release()
+
+
+def state(block):
+    held = copy.deepcopy(vars(block))
+    del held["position"]
+    return held
+
+
+def feed(block, events):
+    for event in events:
+        block.position += 1
+        if event == HUB_RESET:
+            block.hub_reset()
+        elif event == CORE_RESET:
+            block.core_reset()
+        else:
+            block.feed(*event)
+
+
+def outcome(block):
+    return Result(block.egress, block.credit_log, block.irq_error)
+
+
+def random_noop(rng):
+    return (noop_header(rng.getrandbits(256)), True)
+
+
+def packets(events):
+    """Split a stream into its packets and resets."""
+    out, packet = [], []
+    for event in events:
+        if event in (HUB_RESET, CORE_RESET):
+            out.append([event])
+            continue
+        packet.append(event)
+        if event[1]:
+            out.append(packet)
+            packet = []
+    return out
+
+
+def test_noop_changes_nothing_at_any_point():
+    # Every packet boundary of a stream with table writes, a dropped page and
+    # both resets, each followed by one-beat no-ops with random fields.
+    rng = random.Random(31)
+    table = tables(12, 3)
+    data = {wl: pages(wl) for wl in (7, 8, 9)}
+    events = [(table_header(table[0]), True)]
+    events += wordline_packets(2, 7, data[7], first=True)
+    events += page_packet(2, 8, LP, data[8][0])
+    events += [(table_header(table[1]), True)]
+    events += page_packet(2, 8, UP, data[8][2])
+    events += page_packet(2, 8, MP, data[8][1])
+    events += [HUB_RESET] + page_packet(2, 8, MP, data[8][1])
+    events += page_packet(2, 8, UP, data[8][2])
+    events += [(table_header(table[2]), True)]
+    events += wordline_packets(2, 9, data[9], last=True)
+    events += [CORE_RESET] + wordline_packets(4, 1, pages(1, 4), first=True, last=True)
+
+    block = Heulandite()
+    for packet in packets(events):
+        if packet == [CORE_RESET]:
+            assert block.irq_error == ERROR_ORDER
+        feed(block, packet)
+        for _ in range(3):
+            before = state(block)
+            feed(block, [random_noop(rng)])
+            assert state(block) == before
+
+    plain = run(events)
+    assert (block.egress, block.irq_error) == (plain.beats, plain.irq_error)
+    assert [count for _, count in block.credit_log] == [count for _, count in plain.credit_log]
+
+
+def test_noop_fields_are_ignored():
+    # die 2 is open with WL 7 held, and its next page is the LP of WL 8
+    data = {wl: pages(wl) for wl in (7, 8)}
+    block = Heulandite()
+    feed(block, [(table_header(0x5A5A), True)] + wordline_packets(2, 7, data[7], first=True))
+    rng = random.Random(32)
+    chosen = [
+        page_header(5, 0, LP, first=True) & ~3,
+        page_header(2, 8, LP) & ~3,
+        page_header(2, 8, 3, first=True, last=True, aggressor_only=True) & ~3,
+        table_header(BEAT_MASK) & ~3,
+        clear_header(0b111) & ~3,
+        BEAT_MASK,
+    ]
+    for fields in chosen + [rng.getrandbits(256) for _ in range(200)]:
+        before = state(block)
+        feed(block, [(noop_header(fields), True)])
+        assert state(block) == before
+
+    feed(block, wordline_packets(2, 8, data[8], last=True))
+    result = outcome(block)
+    assert result.irq_error == 0
+    assert comp_pages(result) == {
+        (2, 7): comp_page(0x5A5A, data[7], data[8]),
+        (2, 8): comp_page(0x5A5A, data[8]),
+    }
+    assert result.credits == CREDITS + 6
+
+
+def test_noop_of_two_and_of_513_beats():
+    rng = random.Random(33)
+    data = pages(3)
+    for length in (2, 513):
+        # data beats that would decode as a page, a table write or a clear
+        body = [(rng.choice([page_header(0, 3, LP, first=True), table_header(BEAT_MASK),
+                             clear_header(7)]), False) for _ in range(length - 1)]
+        body[-1] = (body[-1][0], True)
+        noop = [(noop_header(rng.getrandbits(256)), False)] + body
+        events = [(table_header(0x0F0F), True)] + noop
+        events += wordline_packets(0, 3, data, first=True, last=True)
+        result = run(events)
+
+        assert result.irq_error == ERROR_LENGTH
+        assert result.credit_log == [(-1, 9), (len(events) - 1, 3)]
+        assert wordlines_out(result) == [(3, kind, 0) for kind in (LP, MP, UP, COMP)]
+        assert page_data(result, 3) == comp_page(0x0F0F, data)
+
+
+def test_noop_while_every_slot_is_allocated():
+    # WL 0 and 1 and the LP and MP of WL 2 hold all eight slots, and the hub
+    # holds the ninth credit
+    data = {wl: pages(wl) for wl in (0, 1, 2)}
+    block = StalledEgress()
+    feed(block, wordline_packets(0, 0, data[0], first=True) + wordline_packets(0, 1, data[1]))
+    feed(block, page_packet(0, 2, LP, data[2][0], last=True)
+         + page_packet(0, 2, MP, data[2][1], last=True))
+    assert block._slots_held() == SLOTS
+    credits_before = list(block.credit_log)
+
+    rng = random.Random(34)
+    for _ in range(4):
+        before = state(block)
+        feed(block, [random_noop(rng)])
+        assert state(block) == before
+    assert block.irq_error == 0 and not block.deadlocked
+    assert block.credit_log == credits_before
+
+    # WL 0 leaves, and the UP of WL 2 takes a freed slot
+    block.stalled = False
+    block._release()
+    feed(block, page_packet(0, 2, UP, data[2][2], last=True))
+    result = outcome(block)
+    assert result.irq_error == 0
+    assert [(wl, kind) for wl, kind, _ in wordlines_out(result)] == [
+        (wl, kind) for wl in (0, 1, 2) for kind in (LP, MP, UP, COMP)]
+
+    # the hub sent nine pages and holds nine credits again
+    assert result.credits - 9 == CREDITS
+
+
+def test_noop_while_another_die_is_open():
+    # die 2 is open, and a no-op names die 5 with an LP marked first
+    data = {wl: pages(wl) for wl in (0, 1)}
+    events = wordline_packets(2, 0, data[0], first=True)
+    events += page_packet(2, 1, LP, data[1][0], last=True)
+    noop = noop_header(page_header(5, 0, LP, first=True))
+    events += [(noop, True)]
+    events += page_packet(2, 1, MP, data[1][1], last=True) + [(noop, True)]
+    events += page_packet(2, 1, UP, data[1][2], last=True) + [(noop, True)]
+    events += wordline_packets(5, 0, pages(0, 5), first=True, last=True)
+    result = run(events)
+
+    assert result.irq_error == 0
+    assert [die for _, kind, die in wordlines_out(result) if kind == COMP] == [2, 2, 5]
+    assert result.credits == CREDITS + 9
+    assert all(position != events.index((noop, True)) for position, _ in result.credit_log)
+
+
+def test_noop_first_after_each_reset():
+    data = pages(6)
+    lp = page_packet(1, 6, LP, data[0], first=True, last=True)
+    for reset in (HUB_RESET, CORE_RESET):
+        events = [(table_header(0x3C), True)] + lp + [reset, (noop_header(BEAT_MASK), True)]
+        if reset == HUB_RESET:
+            events += lp
+        else:
+            events += [(table_header(0x3C), True)] + lp
+        events += page_packet(1, 6, MP, data[1], last=True) + page_packet(1, 6, UP, data[2], last=True)
+        result = run(events)
+        assert result.irq_error == 0
+        assert page_data(result, 3) == comp_page(0x3C, data)
