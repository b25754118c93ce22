diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 08:51:25.942490178 +0000
+++ b/tb/README.rst	2026-12-26 11:05:31.642961427 +0000
@@ -26,13 +26,144 @@
 ``errors``                  Every error class and clear, duplicates, and the error-flag bound
                             at its worst case (``FIGURE error_flag_cycles``)
 ``die_switch``              The die-switch rule, aggressor-only ends and reopened copies
-``table``                   Table writes with and without held pages
+``table``                   Table writes with and without held pages, and the table of
+                            each wordline when writes come in flight (below)
 ``backpressure``            Random and bursty ``m_axis_tready``, and an egress waiting at the
                             compensation page for the aggressor's UP
 ``deadlock``                Eight slots full with the ninth page waiting, flag low
 ``random``, seeds 1 and 2   Legal and faulty packets with resets, 180 packets each
 ==========================  ===============================================================
 
+Table writes in flight
+----------------------
+
+A table write is taken whatever the block holds, and each wordline leaves with the table of the
+last write ahead of its UP header on the stream. The reference rules follow the stream, so they
+give every compensation page its table with no knowledge of the banks or of when a copy is made.
+Each part of the ``table`` run also says which table it means each wordline to take, and checks
+that against the reference once the wordline has left. Every beat of every compensation page is
+compared, and each part ends quiet with flags and credits checked. The run prints one line per
+part, ``table: NAME``, after the parts of release 1.1 (written when empty, with pages resident,
+between pages and one-entry tables). The parts named model case 1 to 5 replay, each from a core
+reset, the streams on which the protocol models found a counterexample against a weakened design.
+
+==============================================================  ====================================
+Part                                                            What it does
+==============================================================  ====================================
+``writes after every UP at full rate``                          Eight wordlines of one die with a
+                                                                write straight behind each UP,
+                                                                egress always ready. From the fourth
+                                                                on they must leave 2,048 cycles
+                                                                apart, and the LP behind each write
+                                                                must be done within its 513 beats,
+                                                                the FIFO's 64 entries and 16 cycles
+                                                                of the write, so no write waits
+``write straight behind a UP, FIFO full``                       Egress held, so the ninth page, a
+                                                                UP, waits at the parser with the
+                                                                FIFO full and a write behind it.
+                                                                Once the egress runs, the write must
+                                                                be accepted within four hub cycles
+                                                                of the UP's last beat
+``write straight behind a UP, FIFO full, write before the UP``  The same with a write between the MP
+                                                                and the UP
+``complementary tables on consecutive wordlines``               Five wordlines at full rate, each
+                                                                with the complement of the table
+                                                                before, the write before the LP, MP
+                                                                or UP in turn
+``start with the egress idle``                                  A new complement table and a run of
+                                                                two after a drain
+``lone wordline with the egress idle``                          The same with a run of one
+``old table kept while the head waits for its aggressor``       A write after the UP of a first
+                                                                wordline whose compensation page
+                                                                then waits for an aggressor UP
+                                                                paused for 3,000 hub cycles
+``die switch with writes between single-wordline runs``         Ten single-wordline runs of two dies
+                                                                back to back, with 0 to 3 writes
+                                                                before each
+``single-wordline runs, each from an idle egress``              The same with the egress drained
+                                                                before each run
+``writes one wordline apart``                                   Eight wordlines with writes before
+                                                                the first, third, fifth, sixth and
+                                                                eighth
+``writes beside last wordlines``                                A write between the LP and MP of a
+                                                                last wordline and one straight
+                                                                behind its UP, then two runs of
+                                                                another die
+``writes beside aggressor-only and reopened wordlines``         Writes before each page of an
+                                                                aggressor-only wordline and behind
+                                                                its UP with three wordlines held, a
+                                                                reopen there without a write, and a
+                                                                first and aggressor-only wordline
+                                                                before another die
+``bursts of writes between two UPs``                            Six writes before each LP and up to
+                                                                four before each MP and UP, egress
+                                                                always ready
+``bursts of writes between two UPs, random back-pressure``      The same with the egress ready half
+                                                                the time
+``burst of twelve writes``                                      Twelve writes between two
+                                                                single-wordline runs, with the bound
+                                                                above on the LP behind them
+``UP dropped after a table write``                              A short UP, a write, then the good
+                                                                UP, which takes the later table
+``hub reset with both banks in use, ...``                       Egress held with the head wordline,
+                                                                one more complete wordline and a
+                                                                newer write held. A hub reset cut in
+                                                                the next LP (the resend rewrites the
+                                                                write), at the header of the UP that
+                                                                waits for a slot (nothing is
+                                                                resent), before the LP with a new
+                                                                write first (the resent UP is a
+                                                                duplicate and keeps its table), and
+                                                                flowing just after the write, which
+                                                                may still be in the FIFO
+``core reset with both banks in use, ...``                      The same state cut in an MP by a
+                                                                core reset. The hub rewrites its
+                                                                newest table before any page and
+                                                                restarts the die at its oldest
+                                                                wordline, or sends no table and
+                                                                every compensation bit is 0
+``model case 1, a write behind each UP from reset``             Three wordlines of one die and a
+                                                                lone wordline of another at full
+                                                                rate, a write straight behind each
+                                                                UP, with the bound on the LP behind
+                                                                each write
+``model case 1, short form``                                    A plain first wordline, then a write
+                                                                between the MP and UP of a last
+                                                                wordline and one straight behind its
+                                                                UP
+``model case 2, second wordline after a write``                 A write before a first wordline and
+                                                                one between the MP and UP of the
+                                                                last wordline after it
+``model case 2, aggressor-only UP between two writes``          A first wordline, an aggressor-only
+                                                                end with a write before its UP, then
+                                                                another die's lone wordline with a
+                                                                write before its UP
+``model case 3, write behind a lone UP``                        A lone wordline with a write
+                                                                straight behind its UP while the
+                                                                FIFO holds beats, then another die's
+                                                                lone wordline
+``model case 3, write behind a UP while a wordline leaves``     The same while a third die's
+                                                                wordline is leaving
+``model case 3, two writes behind a UP``                        A run of two with two writes
+                                                                straight behind the second UP
+``model case 4, write inside a lone wordline after reset``      A write between the LP and MP of a
+                                                                lone wordline, the egress idle
+``model case 4, write after a drain``                           A write and a lone wordline after
+                                                                the block has drained
+``model case 5, complementary tables, ...``                     A run of two, the second with the
+                                                                complement table written before its
+                                                                UP, with the egress always ready,
+                                                                then with m_axis_tready low for 6
+                                                                cycles from compensation beat 505,
+                                                                for 3 from beat 510, and for 8 after
+                                                                the last beat
+``mixed writes, runs and back-pressure, N wordlines``           At least 40 wordlines in legal runs
+                                                                of three dies, with aggressor-only
+                                                                ends, reopens, writes before any
+                                                                page and the egress ready always, at
+                                                                random or in bursts
+==============================================================  ====================================
+
 Checks of its own
 -----------------
 
diff -ruN a/tb/heulandite_tb.sv b/tb/heulandite_tb.sv
--- a/tb/heulandite_tb.sv	2026-12-26 08:51:25.942723985 +0000
+++ b/tb/heulandite_tb.sv	2026-12-26 11:05:18.489044198 +0000
@@ -1051,6 +1051,812 @@
 
   // table writes
 
+  // The table that each wordline is meant to leave with, checked against the reference rules
+  // once it has left, so that the reference is held to the test's own reading of the rule.
+  logic [63:0] meant[int];
+
+  function automatic int wordline_key(int die, int wl);
+    return die * (1 << 24) + wl;
+  endfunction
+
+  function automatic void mean(int die, int wl, logic [63:0] table_bits);
+    meant[wordline_key(die, wl)] = table_bits;
+  endfunction
+
+  function automatic void check_meant(string label);
+    hl_wordline w;
+    int key;
+    bit seen[int];
+    foreach (model.left[k]) begin
+      w = model.left[k];
+      key = wordline_key(w.die, w.wl);
+      if (meant.exists(key)) begin
+        seen[key] = 1;
+        if (w.table_bits !== meant[key])
+          fail($sformatf("testbench: %s: %s left with table %016h, meant %016h", label, w.describe(),
+                         w.table_bits, meant[key]));
+      end
+    end
+    foreach (meant[index])
+      if (!seen.exists(index))
+        fail($sformatf("testbench: %s: die %0d wl %0d did not leave", label, index / (1 << 24),
+                       index % (1 << 24)));
+    meant.delete();
+    model.left.delete();
+  endfunction
+
+  // a table that differs from old in at least a quarter of its entries
+  function automatic logic [63:0] fresh(logic [63:0] old);
+    logic [63:0] value;
+    do
+      value = rand64();
+    while ($countones(value ^ old) < 16);
+    return value;
+  endfunction
+
+  function automatic hl_packet write_table(logic [63:0] table_bits);
+    hl_packet p;
+    p = make_table(table_bits);
+    hub.push(p);
+    return p;
+  endfunction
+
+  task automatic table_done(string label, logic [3:0] expected_flags = 4'b0000);
+    wait_drained();
+    step(label, expected_flags);
+    check_meant(label);
+    $display("table: %s", label);
+  endtask
+
+  // A write never waits. When it is accepted with a credit in the hub and a slot free for the
+  // next page, that page streams at the parser's rate behind the FIFO's contents and the writes
+  // before it. Returns the core cycles from the write to the page's last beat, or -1 where the
+  // page had to wait for a credit or slot of its own.
+  localparam int FIFO_ENTRIES = 64;
+  localparam int WRITE_WAIT_SLACK = 16;
+
+  function automatic int write_wait(string label, hl_packet write, hl_packet next, int writes);
+    int cycles;
+    int excess;
+    if (write.credits_after < 1 || write.held_after >= SLOTS)
+      return -1;
+    cycles = int'((next.done_ns - write.done_ns) / core_period_ns);
+    excess = cycles - (writes - 1 + PAGE_PACKET_BEATS + FIFO_ENTRIES);
+    if (excess > WRITE_WAIT_SLACK)
+      fail($sformatf("%s: %s took %0d core cycles behind %s, a write waited", label, next.describe(),
+                     cycles, write.describe()));
+    return cycles;
+  endfunction
+
+  // Back to back at full rate, wordlines leave one wordline time apart (2,048 cycles at 256
+  // lanes).
+  function automatic void check_rate(string label, int count);
+    int span;
+    int lanes;
+    int expected;
+    int interval;
+    span = int'(monitor.comp_last[1] - monitor.comp_first[1]) + 1;
+    lanes = (256 * PAGE_BEATS + span / 2) / span;
+    expected = 3 * PAGE_BEATS + 256 * PAGE_BEATS / (lanes < 128 ? 128 : lanes);
+    for (int k = 3; k < count; k++) begin
+      interval = int'(monitor.done_cycle[k] - monitor.done_cycle[k - 1]);
+      if (interval != expected)
+        fail($sformatf("%s: wordline %0d left %0d cycles after the one before, expected %0d", label,
+                       k, interval, expected));
+    end
+  endfunction
+
+  // A write after each UP of a run at full rate, so that every write comes while the wordline
+  // before is still held and the one before that is leaving.
+  task automatic table_after_every_up(int die, int wl);
+    int count;
+    int cycles;
+    int worst;
+    logic [63:0] table_bits;
+    hl_packet writes[$];
+    hl_packet next_pages[$];
+
+    count = 8;
+    ready_mode = READY_ALWAYS;
+    monitor.clear_figures();
+    table_bits = fresh(model.table_bits);
+    void'(write_table(table_bits));
+    for (int k = 0; k < count; k++) begin
+      push_wordline(die, wl + k, k == 0, k == count - 1, 0);
+      mean(die, wl + k, table_bits);
+      if (k > 0)
+        next_pages.push_back(pages[PAGE_LP]);
+      table_bits = fresh(table_bits);
+      writes.push_back(write_table(table_bits));
+    end
+    table_done("writes after every UP at full rate");
+    check_rate("writes after every UP at full rate", count);
+    worst = 0;
+    for (int k = 0; k < count - 1; k++) begin
+      cycles = write_wait("writes after every UP at full rate", writes[k], next_pages[k], 1);
+      if (cycles < 0)
+        fail("testbench: no credit or slot for the page behind a write");
+      if (cycles > worst)
+        worst = cycles;
+    end
+    $display("table: next LP done at most %0d core cycles after a write", worst);
+  endtask
+
+  // The ninth page, a UP, waits at the parser with the FIFO full behind it, and a write follows
+  // it on the stream, so the parser takes the write in the cycle after the UP's beat 511.
+  task automatic table_behind_up(int die, int wl, bit write_before_up);
+    logic [63:0] table_bits;
+    hl_packet up;
+    hl_packet behind;
+    string label;
+
+    label = write_before_up ? "write straight behind a UP, FIFO full, write before the UP" :
+                              "write straight behind a UP, FIFO full";
+    ready_mode = READY_HELD;
+    table_bits = fresh(model.table_bits);
+    void'(write_table(table_bits));
+    push_wordline(die, wl, 1, 0, 0);
+    mean(die, wl, table_bits);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    push_wordline(die, wl + 1, 0, 0, 0);
+    mean(die, wl + 1, table_bits);
+    make_wordline(die, wl + 2, 0, 0, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    if (write_before_up) begin
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+    end
+    up = pages[PAGE_UP];
+    hub.push(up);
+    mean(die, wl + 2, table_bits);
+    table_bits = fresh(table_bits);
+    behind = write_table(table_bits);
+    push_wordline(die, wl + 3, 0, 1, 0);
+    mean(die, wl + 3, table_bits);
+
+    while (!(hub.current_id() == up.id && up.refused > 200))
+      hub_step();
+    ready_mode = READY_ALWAYS;
+    table_done(label);
+    if (behind.done_ns - up.done_ns > 4 * HUB_PERIOD_NS)
+      fail($sformatf("testbench: %s: write accepted %0.2f ns after the UP", label,
+                     behind.done_ns - up.done_ns));
+  endtask
+
+  // Each compensation page differs from the one before in every cell. The first wordline and a
+  // lone wordline after a drain become the head with the egress idle.
+  task automatic table_consecutive(int die, int wl);
+    logic [63:0] table_bits;
+    hl_packet p;
+
+    ready_mode = READY_ALWAYS;
+    table_bits = ~model.table_bits;
+    void'(write_table(table_bits));
+    for (int k = 0; k < 5; k++) begin
+      make_wordline(die, wl + k, k == 0, k == 4, 0);
+      // the write goes before the LP, MP or UP in turn
+      for (int page = 0; page < 3; page++) begin
+        if (k > 0 && page == k % 3) begin
+          table_bits = ~table_bits;
+          void'(write_table(table_bits));
+        end
+        hub.push(pages[page]);
+      end
+      mean(die, wl + k, table_bits);
+    end
+    table_done("complementary tables on consecutive wordlines");
+
+    for (int k = 0; k < 2; k++) begin
+      table_bits = ~table_bits;
+      void'(write_table(table_bits));
+      push_run(die, wl + 10 + 2 * k, 2 - k);
+      for (int n = 0; n < 2 - k; n++)
+        mean(die, wl + 10 + 2 * k + n, table_bits);
+      table_done(k == 0 ? "start with the egress idle" : "lone wordline with the egress idle");
+    end
+  endtask
+
+  // The head wordline waits for its aggressor at its compensation page while a later write
+  // arrives. It keeps the table of its own UP.
+  task automatic table_waiting_head(int die, int wl);
+    logic [63:0] old_table;
+    logic [63:0] new_table;
+    hl_packet write;
+    hl_packet paused;
+
+    ready_mode = READY_ALWAYS;
+    old_table = fresh(model.table_bits);
+    new_table = ~old_table;
+    void'(write_table(old_table));
+    push_wordline(die, wl, 1, 0, 0);
+    write = write_table(new_table);
+    make_wordline(die, wl + 1, 0, 0, 0);
+    paused = pages[PAGE_UP];
+    paused.pause_before = 300;
+    paused.pause_cycles = 3000;
+    push_pages();
+    push_wordline(die, wl + 2, 0, 1, 0);
+    mean(die, wl, old_table);
+    mean(die, wl + 1, new_table);
+    mean(die, wl + 2, new_table);
+    while (!(hub.current_id() == paused.id && hub.pause_left > 0 && hub.pause_left < 1000))
+      hub_step();
+    if (!(monitor.in_wordline() && monitor.page_kind == PAGE_COMP && monitor.beat == 0 &&
+          write.done_ns > 0))
+      fail($sformatf("testbench: head not waiting for its aggressor after the write: %s",
+                     monitor.where()));
+    table_done("old table kept while the head waits for its aggressor");
+  endtask
+
+  // Single-wordline runs of two dies with 0 to 3 writes before each, back to back and then with
+  // the egress drained before each run.
+  task automatic table_single_runs(int die, int wl);
+    int other;
+    int writes[10] = '{1, 1, 0, 1, 2, 0, 0, 1, 3, 1};
+    logic [63:0] table_bits;
+    int run_die;
+
+    other = other_die(die);
+    table_bits = model.table_bits;
+    for (int pass = 0; pass < 2; pass++) begin
+      ready_mode = READY_ALWAYS;
+      for (int r = 0; r < 10; r++) begin
+        run_die = r % 2 == 0 ? die : other;
+        for (int n = 0; n < writes[r]; n++) begin
+          table_bits = fresh(table_bits);
+          void'(write_table(table_bits));
+        end
+        push_run(run_die, wl + 20 * pass + r, 1);
+        mean(run_die, wl + 20 * pass + r, table_bits);
+        if (pass == 1)
+          wait_drained();
+      end
+      table_done(pass == 0 ? "die switch with writes between single-wordline runs" :
+                             "single-wordline runs, each from an idle egress");
+    end
+  endtask
+
+  // In one run, writes one and two wordlines apart.
+  task automatic table_spaced_writes(int die, int wl);
+    bit write_before[8] = '{1, 0, 1, 0, 1, 1, 0, 1};
+    logic [63:0] table_bits;
+
+    ready_mode = READY_ALWAYS;
+    table_bits = model.table_bits;
+    for (int k = 0; k < 8; k++) begin
+      if (write_before[k]) begin
+        table_bits = fresh(table_bits);
+        void'(write_table(table_bits));
+      end
+      push_wordline(die, wl + k, k == 0, k == 7, 0);
+      mean(die, wl + k, table_bits);
+    end
+    table_done("writes one wordline apart");
+  endtask
+
+  // Writes inside and straight behind a last wordline, then another die.
+  task automatic table_beside_last(int die, int wl);
+    logic [63:0] table_bits;
+    int other;
+
+    ready_mode = READY_ALWAYS;
+    other = other_die(die);
+    table_bits = fresh(model.table_bits);
+    void'(write_table(table_bits));
+    push_wordline(die, wl, 1, 0, 0);
+    mean(die, wl, table_bits);
+    make_wordline(die, wl + 1, 0, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    hub.push(pages[PAGE_MP]);
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl + 1, table_bits);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    push_run(other, wl + 5, 1);
+    mean(other, wl + 5, table_bits);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    push_run(other, wl + 6, 1);
+    mean(other, wl + 6, table_bits);
+    table_done("writes beside last wordlines");
+  endtask
+
+  // Writes around an aggressor-only end while the wordlines before it are still held, a reopen
+  // at the aggressor-only wordline, and a first and aggressor-only wordline alone.
+  task automatic table_beside_aggressor_only(int die, int wl);
+    logic [63:0] table_bits;
+    int other;
+
+    ready_mode = READY_ALWAYS;
+    other = other_die(die);
+    table_bits = model.table_bits;
+    for (int k = 0; k < 3; k++) begin
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl + k, k == 0, 0, 0);
+      mean(die, wl + k, table_bits);
+    end
+    make_wordline(die, wl + 3, 0, 0, 1);
+    for (int page = 0; page < 3; page++) begin
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      hub.push(pages[page]);
+    end
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+
+    // reopened at the aggressor-only wordline with no write before its UP
+    push_wordline(die, wl + 3, 1, 0, 0);
+    mean(die, wl + 3, table_bits);
+    make_wordline(die, wl + 4, 0, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    hub.push(pages[PAGE_MP]);
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl + 4, table_bits);
+
+    // first and aggressor-only, then another die
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    push_wordline(die, wl + 10, 1, 0, 1);
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    push_run(other, wl + 10, 1);
+    mean(other, wl + 10, table_bits);
+    table_done("writes beside aggressor-only and reopened wordlines");
+  endtask
+
+  // Bursts of back-to-back writes between two UPs, at full rate and with back-pressure.
+  task automatic table_bursts(int die, int wl);
+    logic [63:0] table_bits;
+    hl_packet first_write;
+    int burst;
+    int cycles;
+
+    table_bits = model.table_bits;
+    for (int pass = 0; pass < 2; pass++) begin
+      ready_mode = pass == 0 ? READY_ALWAYS : READY_RANDOM;
+      ready_percent = 50;
+      push_wordline(die, wl + 10 * pass, 1, 0, 0);
+      mean(die, wl + 10 * pass, table_bits);
+      for (int k = 1; k < 4; k++) begin
+        make_wordline(die, wl + 10 * pass + k, 0, k == 3, 0);
+        for (int page = 0; page < 3; page++) begin
+          burst = page == 0 ? 6 : between(0, 4);
+          for (int n = 0; n < burst; n++) begin
+            table_bits = fresh(table_bits);
+            if (n == 0)
+              first_write = write_table(table_bits);
+            else
+              void'(write_table(table_bits));
+          end
+          hub.push(pages[page]);
+        end
+        mean(die, wl + 10 * pass + k, table_bits);
+      end
+      wait_drained();
+      ready_mode = READY_ALWAYS;
+      table_done(pass == 0 ? "bursts of writes between two UPs" :
+                             "bursts of writes between two UPs, random back-pressure");
+    end
+
+    // one wordline held, so the page behind the burst has a slot
+    ready_mode = READY_ALWAYS;
+    push_wordline(die, wl + 30, 1, 1, 0);
+    mean(die, wl + 30, table_bits);
+    burst = 12;
+    for (int n = 0; n < burst; n++) begin
+      table_bits = fresh(table_bits);
+      if (n == 0)
+        first_write = write_table(table_bits);
+      else
+        void'(write_table(table_bits));
+    end
+    push_run(die, wl + 31, 1);
+    mean(die, wl + 31, table_bits);
+    table_done("burst of twelve writes");
+    cycles = write_wait("burst of twelve writes", first_write, pages[PAGE_LP], burst);
+    if (cycles < 0)
+      fail("testbench: no credit or slot for the page behind the burst");
+  endtask
+
+  // A dropped UP fixes no table: a write between it and its good copy applies.
+  task automatic table_dropped_up(int die, int wl);
+    logic [63:0] table_bits;
+
+    ready_mode = READY_ALWAYS;
+    table_bits = fresh(model.table_bits);
+    void'(write_table(table_bits));
+    make_wordline(die, wl, 1, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    hub.push(resized(make_page(die, wl, PAGE_UP, 0, 1), between(2, 512)));
+    table_bits = fresh(table_bits);
+    void'(write_table(table_bits));
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl, table_bits);
+    table_done("UP dropped after a table write", 4'b0001);
+    hub.push(make_clear(3'b001));
+  endtask
+
+  // Hub reset alone with the egress held, so that the head wordline, one tagged wordline and the
+  // newest write are held. Cuts: in the LP after the newest write (its resend rewrites it), at
+  // the header of the UP that waits for a slot (the write is not resent), before an LP with a
+  // new write first after the reset (the resent UP is a duplicate and keeps its table), and
+  // flowing just after the newest write, which may still be in the FIFO.
+  task automatic table_hub_reset(int die, int wl);
+    logic [63:0] table_bits;
+    hl_packet target;
+    string names[4] = '{"in the LP after the newest write", "at the header of a waiting UP",
+                        "with a new write first and the UP resent",
+                        "flowing just after the newest write"};
+
+    for (int n = 0; n < 4; n++) begin
+      ready_mode = READY_HELD;
+      table_bits = fresh(model.table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl, 1, 0, 0);
+      mean(die, wl, table_bits);
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl + 1, 0, 0, 0);
+      mean(die, wl + 1, table_bits);
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      make_wordline(die, wl + 2, 0, 0, 0);
+      case (n)
+        0: begin
+          target = pages[PAGE_LP];
+          arm_cut(target, 2, 1);
+        end
+        1: begin
+          target = pages[PAGE_UP];
+          arm_cut(target, 1, 1);
+        end
+        2: begin
+          target = pages[PAGE_LP];
+          arm_cut(target, 0, 1);
+        end
+        default: begin
+          target = pages[PAGE_LP];
+          arm_cut(target, 0, 0);
+        end
+      endcase
+      push_pages();
+      push_wordline(die, wl + 3, 0, 1, 0);
+      case (n)
+        0: cut(target, 2, 1, 0, 1, reset_min_ns, null);
+        1: cut(target, 1, 1, 0, 1, reset_min_ns, null);
+        // the resend puts the older write back after the new one
+        2: cut(target, 0, 1, 0, 1, reset_min_ns, make_table(fresh(table_bits)));
+        default: cut(target, 0, 0, 0, 1, reset_min_ns, null);
+      endcase
+      mean(die, wl + 2, table_bits);
+      mean(die, wl + 3, table_bits);
+      ready_mode = READY_ALWAYS;
+      table_done($sformatf("hub reset with both banks in use, %s", names[n]));
+      wl += 10;
+    end
+  endtask
+
+  // Core reset with both banks in use. The hub rewrites its newest table before any page and
+  // restarts the die at its oldest wordline, or sends no table and every bit is 0.
+  task automatic table_core_reset(int die, int wl);
+    logic [63:0] table_bits;
+    hl_packet target;
+
+    for (int n = 0; n < 2; n++) begin
+      ready_mode = READY_HELD;
+      table_bits = fresh(model.table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl, 1, 0, 0);
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl + 1, 0, 0, 0);
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      make_wordline(die, wl + 2, 0, 0, 0);
+      target = pages[PAGE_MP];
+      arm_cut(target, 2, 1);
+      push_pages();
+      cut(target, 2, 1, 1, 0, reset_min_ns, n == 0 ? make_table(table_bits) : make_clear(3'b111));
+      if (n == 1)
+        table_bits = '0;
+      ready_mode = READY_ALWAYS;
+      push_run(die, wl, 4);
+      for (int k = 0; k < 4; k++)
+        mean(die, wl + k, table_bits);
+      table_done(n == 0 ? "core reset with both banks in use, newest table rewritten" :
+                          "core reset with both banks in use, no table after it");
+      wl += 10;
+    end
+  endtask
+
+  // Counterexamples of the protocol models, each from a core reset so that the bank state is the
+  // one that the trace starts from.
+  task automatic table_from_reset();
+    reset_pulse(1, 0, reset_min_ns, null);
+    settle("core reset before a model case");
+  endtask
+
+  // the write straight behind the UP, with the FIFO holding beats when the write enters it
+  function automatic void check_behind(string label, hl_packet up, hl_packet write);
+    if (up.refused == 0 || write.done_ns - up.done_ns > 4 * HUB_PERIOD_NS)
+      fail($sformatf("testbench: %s: write accepted %0.2f ns after the UP, UP refused %0d times",
+                     label, write.done_ns - up.done_ns, up.refused));
+  endfunction
+
+  // Case 1: a write straight behind each UP at full rate, where a bank freed only at the end of
+  // its compensation page leaves the third write with no bank. Then the short form, with the
+  // write between the MP and UP of the last wordline.
+  task automatic table_case_bank_free(int die, int wl);
+    logic [63:0] tables[4];
+    hl_packet writes[4];
+    hl_packet next_pages[4];
+    int other;
+    string label;
+
+    label = "model case 1, a write behind each UP from reset";
+    other = other_die(die);
+    table_from_reset();
+    ready_mode = READY_ALWAYS;
+    tables[0] = fresh('0);
+    for (int k = 1; k < 4; k++)
+      tables[k] = fresh(tables[k - 1]);
+    writes[0] = write_table(tables[0]);
+    for (int k = 0; k < 3; k++) begin
+      push_wordline(die, wl + k, k == 0, k == 2, 0);
+      mean(die, wl + k, tables[k]);
+      if (k > 0)
+        next_pages[k] = pages[PAGE_LP];
+      writes[k + 1] = write_table(tables[k + 1]);
+    end
+    push_run(other, wl, 1);
+    next_pages[3] = pages[PAGE_LP];
+    mean(other, wl, tables[3]);
+    table_done(label);
+    for (int k = 1; k < 4; k++)
+      if (write_wait(label, writes[k], next_pages[k], 1) < 0)
+        fail($sformatf("testbench: %s: no credit or slot for the page behind write %0d", label, k));
+
+    label = "model case 1, short form";
+    table_from_reset();
+    push_wordline(die, wl + 10, 1, 0, 0);
+    mean(die, wl + 10, '0);
+    make_wordline(die, wl + 11, 0, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    void'(write_table(tables[1]));
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl + 11, tables[1]);
+    writes[2] = write_table(tables[2]);
+    push_run(other, wl + 10, 1);
+    mean(other, wl + 10, tables[2]);
+    table_done(label);
+    if (write_wait(label, writes[2], pages[PAGE_LP], 1) < 0)
+      fail($sformatf("testbench: %s: no credit or slot for the page behind the write", label));
+  endtask
+
+  // Case 2: the copy skipped where the tag names the bank copied last. The review's stream, and
+  // the stream with an aggressor-only UP between two writes.
+  task automatic table_case_copy_skip(int die, int wl);
+    logic [63:0] tables[3];
+    int other;
+
+    other = other_die(die);
+    tables[0] = fresh('0);
+    tables[1] = fresh(tables[0]);
+    tables[2] = fresh(tables[1]);
+
+    table_from_reset();
+    ready_mode = READY_ALWAYS;
+    void'(write_table(tables[1]));
+    push_wordline(die, wl, 1, 0, 0);
+    mean(die, wl, tables[1]);
+    make_wordline(die, wl + 1, 0, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    void'(write_table(tables[2]));
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl + 1, tables[2]);
+    table_done("model case 2, second wordline after a write");
+
+    table_from_reset();
+    void'(write_table(tables[0]));
+    push_wordline(die, wl + 10, 1, 0, 0);
+    mean(die, wl + 10, tables[0]);
+    make_wordline(die, wl + 11, 0, 0, 1);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    void'(write_table(tables[1]));
+    hub.push(pages[PAGE_UP]);
+    make_wordline(other, wl + 10, 1, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    void'(write_table(tables[2]));
+    hub.push(pages[PAGE_UP]);
+    mean(other, wl + 10, tables[2]);
+    table_done("model case 2, aggressor-only UP between two writes");
+  endtask
+
+  // Case 3: the UP-since-write bit set late, so that a write taken in the cycle after beat 511
+  // overwrites the bank that the UP has just taken. A lone wordline, the same while an earlier
+  // wordline is leaving, and two writes behind a UP.
+  task automatic table_case_tag_late(int die, int wl);
+    logic [63:0] tables[3];
+    hl_packet up;
+    hl_packet write;
+    int dies[3];
+    string label;
+
+    dies[0] = die;
+    dies[1] = other_die(die);
+    dies[2] = die ^ 1;
+    tables[0] = fresh('0);
+    tables[1] = fresh(tables[0]);
+    tables[2] = fresh(tables[1]);
+
+    for (int busy = 0; busy < 2; busy++) begin
+      label = busy == 0 ? "model case 3, write behind a lone UP" :
+                          "model case 3, write behind a UP while a wordline leaves";
+      table_from_reset();
+      ready_mode = READY_ALWAYS;
+      void'(write_table(tables[0]));
+      if (busy == 1) begin
+        push_run(dies[2], wl + 20, 1);
+        mean(dies[2], wl + 20, tables[0]);
+      end
+      push_run(dies[0], wl + 10 * busy, 1);
+      up = pages[PAGE_UP];
+      mean(dies[0], wl + 10 * busy, tables[0]);
+      write = write_table(tables[1]);
+      push_run(dies[1], wl + 10 * busy, 1);
+      mean(dies[1], wl + 10 * busy, tables[1]);
+      table_done(label);
+      check_behind(label, up, write);
+    end
+
+    label = "model case 3, two writes behind a UP";
+    table_from_reset();
+    void'(write_table(tables[0]));
+    push_wordline(dies[0], wl + 30, 1, 0, 0);
+    push_wordline(dies[0], wl + 31, 0, 1, 0);
+    up = pages[PAGE_UP];
+    mean(dies[0], wl + 30, tables[0]);
+    mean(dies[0], wl + 31, tables[0]);
+    write = write_table(tables[1]);
+    void'(write_table(tables[2]));
+    push_run(dies[1], wl + 30, 1);
+    mean(dies[1], wl + 30, tables[2]);
+    table_done(label);
+    check_behind(label, up, write);
+  endtask
+
+  // Case 4: a head with the egress idle and no copy before it. A write between the LP and MP of
+  // a lone wordline after reset, then another after the block has drained.
+  task automatic table_case_idle_head(int die, int wl);
+    logic [63:0] table_bits;
+
+    table_from_reset();
+    ready_mode = READY_ALWAYS;
+    table_bits = fresh('0);
+    make_wordline(die, wl, 1, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    void'(write_table(table_bits));
+    hub.push(pages[PAGE_MP]);
+    hub.push(pages[PAGE_UP]);
+    mean(die, wl, table_bits);
+    table_done("model case 4, write inside a lone wordline after reset");
+
+    table_bits = ~table_bits;
+    void'(write_table(table_bits));
+    push_run(die, wl + 1, 1);
+    mean(die, wl + 1, table_bits);
+    table_done("model case 4, write after a drain");
+  endtask
+
+  // Case 5: the copy for the next head made while the last beats of the compensation page before
+  // are still being looked up. Complementary tables, the egress always ready, then m_axis_tready
+  // low for a few cycles near the end of that page and just after its last beat.
+  task automatic table_case_copy_early(int die, int wl);
+    logic [63:0] table_bits;
+    int count;
+    int from_beat[4] = '{-1, 505, 510, 512};
+    int hold[4] = '{0, 6, 3, 8};
+    string names[4] = '{"egress ready", "ready low from compensation beat 505",
+                        "ready low from compensation beat 510", "ready low after the last beat"};
+
+    table_bits = model.table_bits;
+    for (int n = 0; n < 4; n++) begin
+      ready_mode = READY_ALWAYS;
+      table_bits = fresh(table_bits);
+      void'(write_table(table_bits));
+      push_wordline(die, wl + 10 * n, 1, 0, 0);
+      mean(die, wl + 10 * n, table_bits);
+      make_wordline(die, wl + 10 * n + 1, 0, 1, 0);
+      hub.push(pages[PAGE_LP]);
+      hub.push(pages[PAGE_MP]);
+      table_bits = ~table_bits;
+      void'(write_table(table_bits));
+      hub.push(pages[PAGE_UP]);
+      mean(die, wl + 10 * n + 1, table_bits);
+
+      count = monitor.done_cycle.size();
+      if (from_beat[n] >= PAGE_BEATS) begin
+        while (monitor.done_cycle.size() == count)
+          core_step();
+      end else if (from_beat[n] >= 0) begin
+        while (!(monitor.in_wordline() && monitor.page_kind == PAGE_COMP && monitor.beat >= from_beat[n]))
+          core_step();
+      end
+      if (hold[n] > 0) begin
+        ready_mode = READY_HELD;
+        repeat (hold[n])
+          core_step();
+        ready_mode = READY_ALWAYS;
+      end
+      table_done($sformatf("model case 5, complementary tables, %s", names[n]));
+    end
+  endtask
+
+  // Legal runs of three dies with writes anywhere, aggressor-only ends and reopens, and the
+  // egress ready always, at random or in bursts.
+  task automatic table_mixed(int count);
+    int dies[3];
+    bit aggr_end[3];
+    int aggr_wl[3];
+    int d;
+    int die;
+    int wl;
+    int length;
+    bit ends_aggr;
+    int sent;
+    int modes[3] = '{READY_ALWAYS, READY_RANDOM, READY_BURSTS};
+    logic [63:0] table_bits;
+
+    dies[0] = below(DIES);
+    dies[1] = other_die(dies[0]);
+    dies[2] = dies[0] ^ 1;
+    aggr_end = '{0, 0, 0};
+    table_bits = model.table_bits;
+    sent = 0;
+    while (sent < count) begin
+      d = below(3);
+      die = dies[d];
+      wl = aggr_end[d] && chance(60) ? aggr_wl[d] : pick_wl();
+      length = between(1, 4);
+      ends_aggr = chance(30);
+      ready_mode = modes[below(3)];
+      ready_percent = between(40, 100);
+      for (int k = 0; k < length; k++) begin
+        make_wordline(die, wl + k, k == 0, k == length - 1 && !ends_aggr, k == length - 1 && ends_aggr);
+        for (int page = 0; page < 3; page++) begin
+          if (chance(20))
+            repeat (between(1, 3)) begin
+              table_bits = fresh(table_bits);
+              void'(write_table(table_bits));
+            end
+          hub.push(pages[page]);
+        end
+        if (!(k == length - 1 && ends_aggr)) begin
+          mean(die, wl + k, table_bits);
+          sent++;
+        end
+      end
+      aggr_end[d] = ends_aggr;
+      aggr_wl[d] = wl + length - 1;
+      wait_hub_idle();
+    end
+    wait_drained();
+    ready_mode = READY_ALWAYS;
+    table_done($sformatf("mixed writes, runs and back-pressure, %0d wordlines", sent));
+  endtask
+
   task automatic test_table();
     int die;
     int wl;
@@ -1069,14 +1875,14 @@
     if (model.table_bits !== table_bits)
       fail("testbench: table not taken");
 
-    // dropped with pages resident
+    // taken with pages resident, from the next UP on
     push_wordline(die, wl + 2, 1, 0, 0);
     hub.push(make_table(~table_bits));
     push_wordline(die, wl + 3, 0, 1, 0);
     wait_drained();
-    step("table write with pages resident", 4'b0100);
-    if (model.table_bits !== table_bits)
-      fail("testbench: table changed with pages resident");
+    step("table write with pages resident", 4'b0000);
+    if (model.table_bits !== ~table_bits)
+      fail("testbench: table not taken with pages resident");
     push_wordline(die, wl + 4, 1, 0, 0);
     hub.push(make_page(die, wl + 5, PAGE_LP));
     hub.push(make_table(rand64()));
@@ -1098,6 +1904,28 @@
       wait_drained();
       step("one-entry table", 4'b0000);
     end
+
+    // tables written in flight
+    model.left.delete();
+    table_after_every_up(die, wl + 100);
+    table_behind_up(die, wl + 200, 0);
+    table_behind_up(die, wl + 210, 1);
+    table_consecutive(die, wl + 300);
+    table_waiting_head(die, wl + 400);
+    table_single_runs(die, wl + 500);
+    table_spaced_writes(die, wl + 600);
+    table_beside_last(die, wl + 700);
+    table_beside_aggressor_only(die, wl + 800);
+    table_bursts(die, wl + 900);
+    table_dropped_up(die, wl + 1000);
+    table_hub_reset(die, wl + 1100);
+    table_core_reset(die, wl + 1200);
+    table_case_bank_free(die, wl + 1300);
+    table_case_copy_skip(die, wl + 1400);
+    table_case_tag_late(die, wl + 1500);
+    table_case_idle_head(die, wl + 1600);
+    table_case_copy_early(die, wl + 1700);
+    table_mixed(40);
   endtask
 
   // back-pressure
@@ -1382,6 +2210,7 @@
       "both_resets": watchdog_ns = 600000;
       "die_switch": watchdog_ns = 450000;
       "random": watchdog_ns = 600000;
+      "table": watchdog_ns = 1500000;
       default: watchdog_ns = 200000;
     endcase
 
diff -ruN a/tb/hl_hub_model.sv b/tb/hl_hub_model.sv
--- a/tb/hl_hub_model.sv	2026-12-26 08:51:25.943095932 +0000
+++ b/tb/hl_hub_model.sv	2026-12-26 09:01:10.441635192 +0000
@@ -131,7 +131,10 @@
 
   function automatic void completed(hl_packet p);
     int outcome;
+    p.done_ns = $realtime;
+    p.credits_after = credits;
     outcome = model.process(p);
+    p.held_after = model.resident;
     if (p.kind == KIND_CLEAR)
       clear_count++;
     note($sformatf("hub sent %s: outcome %0d, errors %b", p.describe(), outcome, p.expect_errors));
@@ -206,11 +209,14 @@
         fail("s_axis_tready is high while hub_credit_init is high");
       if (armed && ($isunknown(tready) || $isunknown(credit_return) || $isunknown(credit_init)))
         fail("s_axis_tready, hub_credit_return or hub_credit_init is unknown");
+      if (tvalid && tready !== 1'b1 && current_id() != 0)
+        current.refused++;
       if (tvalid && tready === 1'b1) begin
         beats_accepted++;
         if (index == 0) begin
           header_id = current.id;
           header_ns = $realtime;
+          current.header_ns = $realtime;
           void'(model.evaluate(current, shown));
           shown_at = 0;
           if (current.kind == KIND_PAGE && shown[ERR_LENGTH] && current.beats > 1)
diff -ruN a/tb/hl_tb_pkg.sv b/tb/hl_tb_pkg.sv
--- a/tb/hl_tb_pkg.sv	2026-12-26 08:51:25.943169289 +0000
+++ b/tb/hl_tb_pkg.sv	2026-12-26 09:01:12.774309540 +0000
@@ -158,6 +158,13 @@
     logic [3:0] expect_errors;
     bit queued;
 
+    // ingress timing, filled in by the hub
+    real header_ns;
+    real done_ns;
+    int refused;
+    int credits_after;
+    int held_after;
+
     function new();
       id = next_id;
       next_id++;
@@ -340,6 +347,7 @@
     int resident;
     hl_wordline held[$];
     hl_wordline victims[$];
+    hl_wordline left[$];
     bit ignoring;
     int good_pages;
     int dropped;
@@ -373,11 +381,6 @@
       ignoring = 1;
     endfunction
 
-    // true when the block holds a page that cannot leave without more ingress
-    function bit pages_certainly_held();
-      return open_die >= 0;
-    endfunction
-
     // The outcome of a packet, with the error bits it sets, without changing any state.
     // Header checks follow Heulandite-PCR interface, Header checks, and stop at the first failure.
     function int evaluate(hl_packet p, output logic [3:0] errors);
@@ -398,18 +401,9 @@
         return OUT_DROP;
       end
 
-      // 6: table write with a slot allocated
-      if (p.kind == KIND_CLEAR)
-        return OUT_APPLIED;
-      if (p.kind == KIND_TABLE) begin
-        if (pages_certainly_held()) begin
-          errors[ERR_RULE] = 1;
-          return OUT_DROP;
-        end
-        if (resident != 0)
-          fail($sformatf("testbench: %s sent while the block may still be draining", p.describe()));
+      // configuration packets, taken whatever the block holds
+      if (p.kind == KIND_CLEAR || p.kind == KIND_TABLE)
         return OUT_APPLIED;
-      end
 
       // 3: duplicate of the die's most recently completed page
       if (have_recent[p.die] && recent_wl[p.die] == p.wl && recent_page[p.die] == p.page)
@@ -539,6 +533,7 @@
         w.victim_done = 1;
         release_slots(w);
       end else begin
+        // the table of the last write ahead of this UP on the stream
         w.table_bits = table_bits;
         victims.push_back(w);
       end
@@ -569,6 +564,7 @@
       if (v.generation != generation)
         return;
       v.victim_done = 1;
+      left.push_back(v);
       release_slots(v);
       if (!v.last)
         if (v.above != null) begin
