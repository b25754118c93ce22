diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-27 06:05:25.099522517 +0000
+++ b/tb/README.rst	2026-12-27 07:21:32.273992834 +0000
@@ -7,7 +7,11 @@
 which its last beat was accepted. Eight channel engines drain the egress at 32 bits a cycle when
 a run asks for them. A run is chosen with ``+test=NAME`` and is self-checking: its last line is
 ``BENCH PASS`` or ``BENCH FAIL``. The sign-off command runs the twelve runs listed in
-``design.json`` in Verilator, which is also the most that it takes.
+``design.json`` in Verilator, which is also the most that it takes. A run can name several
+tests, as in ``+test=deadlock+noop``, and they then run in turn in one simulation. Each test
+after the first starts from a reset of both domains and from the first draws of the run's seed,
+as it would in a run of its own. ECO 2's design descriptions add the no-op cases that way,
+inside the deadlock run, so that they stay within the twelve runs.
 
 Runs
 ----
@@ -31,6 +35,8 @@
 ``backpressure``            Random and bursty ``m_axis_tready``, and an egress waiting at the
                             compensation page for the aggressor's UP
 ``deadlock``                Eight slots full with the ninth page waiting, flag low
+``noop``                    No-op packets (kind 3) in every state that the parser can meet
+                            them in (below)
 ``random``, seeds 1 and 2   Legal and faulty packets with resets, 180 packets each
 ==========================  ===============================================================
 
@@ -164,6 +170,66 @@
                                                                 random or in bursts
 ==============================================================  ====================================
 
+No-op packets
+-------------
+
+A kind-3 packet of one beat has no effect, and one of more beats is dropped at its header with
+the length error and consumed through its last beat. The reference rules treat it as a
+configuration packet that changes nothing. Most no-ops carry in their other header fields the
+fields of a page that the block would accept, discard as a duplicate, or drop with the order or
+rule error, so that a parser that read any of those fields would take a slot, return a credit
+that the hub never spent, or set a flag. The others carry random bits in every field,
+including the table and clear fields. The hub's credit count is checked after every part, and
+the hub model fails at once when it would hold more than nine. The run prints one line per part,
+``noop: NAME``.
+
+=======================================  =====================================================
+Part                                     What it does
+=======================================  =====================================================
+``one-beat no-ops in mid-traffic``       A run of four wordlines at full rate with a no-op
+                                         behind every page, two table writes and a burst of
+                                         sixteen no-ops. Every compensation beat is checked, so
+                                         a no-op read as a table write shows there
+``no-op with clear bits``                The order flag set, then a no-op with every clear bit
+                                         set, which must leave the flag set
+``fields of pages, die open``            One wordline of a die held and the die open, then one
+                                         no-op each with the fields of the die's next LP, of its
+                                         last UP (a duplicate), of another die's first LP, of an
+                                         MP out of order, of page code 3, of ``last`` with
+                                         ``aggressor_only``, of an LP with ``first`` and of a
+                                         skipped wordline, then 24 with random fields. The die's
+                                         next wordline follows with a no-op ahead of its MP and
+                                         UP and one behind its UP
+``fields of pages, block empty``         No-ops with the fields of a duplicate, of an UP to an
+                                         idle die and of two LPs that would open a die, then 24
+                                         with random fields. Another die's run follows, which a
+                                         die opened by a no-op would refuse
+``eight slots allocated, ...``           Egress held, two wordlines and the LP and MP of a third
+                                         in the eight slots, and the ninth page, the third UP,
+                                         waiting at the parser. Done once without and once with
+                                         a one-beat no-op ahead of the UP that carries the UP's
+                                         fields. With it the UP must place as many beats in the
+                                         FIFO as without it, give or take the one beat that the
+                                         clocks' phase moves, the flags stay low and the hub
+                                         holds no credit. Once the oldest wordline leaves, the
+                                         FIFO must move again no more than one hub and one core
+                                         cycle later than without the no-op
+``no-op behind a waiting page``          The same state with a one-beat and a two-beat no-op
+                                         behind the waiting UP, whose headers must follow the
+                                         UP's last beat within four hub cycles, and with a
+                                         one-beat no-op in the FIFO behind a three-beat UP that
+                                         waits for its slot and is then dropped as short
+``two and 513 beats``                    With a die open between the MP and UP, a two-beat
+                                         no-op and a 513-beat no-op with the UP's fields and
+                                         data, each setting the length flag. Then, with the
+                                         block empty, a 513-beat no-op that is a good LP in all
+                                         but its kind, and a two-beat one
+``no-op first after each reset``         A hub reset, a core reset and both cut into a page at
+                                         data beat 1, each with a no-op that carries the cut
+                                         page's fields offered in the first hub cycle after the
+                                         reset ends, one beat long and then two
+=======================================  =====================================================
+
 Checks of its own
 -----------------
 
@@ -211,16 +277,21 @@
 ~~~~~~~~~~~~~~~~
 
 The errors run sends a good LP that fills the FIFO, eight three-beat MP pages that are each
-dropped as short, and a reserved packet kind, at eight gaps before the LP. It counts the core
-edges from the hub edge that accepts the reserved header to the rule flag:
-
-=====  ===  ===  ===  ===  ===  ===  ===  ===
-Gap    0    1    2    3    4    5    6    7
-=====  ===  ===  ===  ===  ===  ===  ===  ===
-Edges  79   77   79   79   77   79   77   79
-=====  ===  ===  ===  ===  ===  ===  ===  ===
+dropped as short, a clear of the length flag and a two-beat no-op, at eight gaps before the LP.
+The no-op's header shows the length error. The short pages set the same flag first, so the
+clear goes straight ahead of the no-op, where it takes the place of one LP beat in the full FIFO
+and one parser cycle. The run counts the core edges from the hub edge that accepts the no-op's
+header to the length flag's rise after the clear, and fails if it never falls and rises again:
+
+=========  ===  ===  ===  ===  ===  ===  ===  ===
+Gap        0    1    2    3    4    5    6    7
+=========  ===  ===  ===  ===  ===  ===  ===  ===
+1.25 ns    79   79   77   77   78   78   79   77
+1.111 ns   79   76   79   77   77   76   77   77
+=========  ===  ===  ===  ===  ===  ===  ===  ===
 
-The worst, 79 core cycles, is within the specification's 80.
+The worst, 79 core cycles at both grades, is within the specification's 80. The base's bench
+measured the rule flag of a one-beat reserved kind in the same place at 77 to 79 edges.
 
 Mutants
 -------
@@ -271,9 +342,25 @@
 Both mutants stay survivors. The mutants check allows for four of the thirty in its first
 draw.
 
+ECO 2
+~~~~~
+
+The sign-off command draws its mutants over the whole design, and on ECO 2's patched RTL its
+draw holds none of the lines that the ECO's patch changes. ``make eco2-mutants``
+(``eco/eco2/mutants.py``) therefore draws 24 mutants in those lines and runs each against this
+bench, the deadlock run with the no-op cases first, and every one must be caught.
+``make eco2-mutants-fault`` runs the same check on the bench without the no-op cases, which
+must fail and name a survivor.
+
 Not checked
 -----------
 
 Resets shorter than the specification's minimum are not run, since the specification leaves
 their outcome open, and mutant 9 shows only under them. The deadlock-flag bench does not run on
 netlists.
+
+The core cycle in which a page waiting at the parser takes the slot that a release frees cannot
+be seen at the ports. The no-op run only compares the FIFO's restart after the release with the
+same case without the no-op, within one hub and one core cycle, so a no-op that held the parser
+for a single cycle there would pass. The beats that the waiting page places in the FIFO are
+compared within one beat for the same reason.
diff -ruN a/tb/heulandite_tb.sv b/tb/heulandite_tb.sv
--- a/tb/heulandite_tb.sv	2026-12-27 06:05:25.099681565 +0000
+++ b/tb/heulandite_tb.sv	2026-12-27 07:21:59.079649599 +0000
@@ -20,6 +20,7 @@
   real reset_min_ns;
   real watchdog_ns;
   string test_name;
+  string tests[$];
   int seed;
   bit armed;
   int settles;
@@ -778,12 +779,12 @@
     step("LP without first to an idle die", 4'b0010);
     hub.push(make_clear(3'b111));
 
-    // reserved kind
-    hub.push(make_reserved(1));
-    step("reserved kind", 4'b0100);
-    hub.push(make_reserved(3));
-    step("three-beat reserved kind", 4'b0100);
-    hub.push(make_clear(3'b100));
+    // no-op packets
+    hub.push(make_noop(1));
+    step("no-op", 4'b0000);
+    hub.push(make_noop(3));
+    step("three-beat no-op", 4'b0001);
+    hub.push(make_clear(3'b001));
 
     // multi-beat configuration
     p = make_table(rand64());
@@ -800,13 +801,19 @@
     hub.push(p);
     step("three-beat clear", 4'b0011);
 
-    // selective clear
-    hub.push(make_reserved(1));
+    // selective clear, the rule flag from a page of another die
+    make_wordline(other, pick_wl(), 1, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(make_page(other_die(other), pick_wl(), PAGE_LP, 1));
     step("all three flags", 4'b0111);
     hub.push(make_clear(3'b010));
     step("clear order only", 4'b0101);
     hub.push(make_clear(3'b101));
     step("clear the rest", 4'b0000);
+    hub.push(pages[PAGE_MP]);
+    hub.push(pages[PAGE_UP]);
+    wait_drained();
+    step("die closed after the clears", 4'b0000);
 
     // duplicates
     die = other_die(other);
@@ -842,13 +849,17 @@
 
   // Worst case of the flag bound: the FIFO is full behind a good LP, its last entries are eight
   // three-beat pages that each stop the parser at the tracker answer and the slot grant, and a
-  // reserved kind follows with no credit needed. The gap before the LP moves the hub against the
+  // two-beat no-op follows with no credit needed. Its header shows the length error.
+  // The short pages set the length flag first, so a one-beat clear of it goes straight ahead of
+  // the no-op. It takes the FIFO entry of an LP beat and one parser cycle, as that beat would, and
+  // the flag is timed at its rise after the clear. The gap before the LP moves the hub against the
   // core clock.
   task automatic flag_bound();
     int die;
     int wl;
     int edges;
     int worst;
+    int seen;
     hl_packet offending;
 
     die = below(DIES);
@@ -860,27 +871,40 @@
       hub.push(pages[PAGE_LP]);
       for (int k = 0; k < 8; k++)
         hub.push(resized(make_page(die, wl, PAGE_MP, 0, 1), 3));
-      offending = make_reserved(1);
+      hub.push(make_clear(3'b001));
+      offending = make_noop(2);
       hub.push(offending);
       while (hub.header_id != offending.id)
         hub_step();
+
+      // set by the short pages, cleared, then set by the no-op
       edges = 0;
-      while (irq_error[ERR_RULE] !== 1'b1 && edges < 2 * FLAG_DELAY_CYCLES) begin
+      seen = 0;
+      while (seen < 3 && edges < 2 * FLAG_DELAY_CYCLES) begin
         core_step();
         edges++;
-      end
-      $display("flag bound: irq_error[2] set %0d core cycles after the reserved header, gap %0d", edges, phase);
+        if (seen == 0 && irq_error[ERR_LENGTH] === 1'b1)
+          seen = 1;
+        else if (seen == 1 && irq_error[ERR_LENGTH] === 1'b0)
+          seen = 2;
+        else if (seen == 2 && irq_error[ERR_LENGTH] === 1'b1)
+          seen = 3;
+      end
+      if (seen < 3)
+        fail($sformatf("flag bound, gap %0d: irq_error[0] not set again after its clear within %0d core cycles of the no-op header (%0d of 3 steps seen)",
+                       phase, edges, seen));
+      $display("flag bound: irq_error[0] set %0d core cycles after the two-beat no-op header, gap %0d", edges, phase);
       if (edges > worst)
         worst = edges;
       hub.push(pages[PAGE_MP]);
       hub.push(pages[PAGE_UP]);
       wait_drained();
-      hub.push(make_clear(3'b101));
+      hub.push(make_clear(3'b001));
       step($sformatf("flag bound, gap %0d", phase), 4'b0000);
     end
     $display("FIGURE error_flag_cycles %0d", worst);
     if (worst > FLAG_DELAY_CYCLES)
-      fail($sformatf("irq_error[2] set %0d core cycles after the beat that showed it, more than %0d",
+      fail($sformatf("irq_error[0] set %0d core cycles after the beat that showed it, more than %0d",
                      worst, FLAG_DELAY_CYCLES));
   endtask
 
@@ -2007,6 +2031,273 @@
     step("deadlock, end", 4'b0000);
   endtask
 
+  // no-op packets (kind 3)
+
+  // Eight slots allocated by two wordlines and the LP and MP of a third, whose UP then waits at
+  // the parser with the egress held, behind a one-beat no-op when with_noop is set. The no-op
+  // carries the UP's fields, so a parser that took it for a page would make it wait for a slot.
+  // Returns the UP beats that the hub placed while it waited and the time from the release of
+  // the oldest wordline to the next beat that the FIFO took.
+  task automatic noop_slots_full(int die, int wl, bit with_noop, output int placed, output real resume_ns);
+    hl_packet ninth;
+    hl_packet noop;
+    int count;
+    real released;
+
+    ready_mode = READY_HELD;
+    push_wordline(die, wl, 1, 0, 0);
+    push_wordline(die, wl + 1, 0, 0, 0);
+    make_wordline(die, wl + 2, 0, 0, 0);
+    ninth = pages[PAGE_UP];
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    noop = noop_like(ninth);
+    if (with_noop)
+      hub.push(noop);
+    hub.push(ninth);
+    push_wordline(die, wl + 3, 0, 1, 0);
+    while (!(hub.current_id() == ninth.id && hub.started))
+      hub_step();
+    repeat (3000)
+      core_step();
+    if (with_noop)
+      if (noop.done_ns == 0)
+        fail("noop: no-op ahead of the ninth page not taken by the FIFO");
+    if (hub.current_id() != ninth.id || hub.credits != 0)
+      fail($sformatf("noop: ninth page not waiting: hub at packet %0d, %0d credits", hub.current_id(),
+                     hub.credits));
+    if (irq_error !== 4'b0000)
+      fail($sformatf("noop: irq_error %b with eight slots allocated and the ninth page waiting", irq_error));
+    placed = hub.index;
+
+    // release of the oldest wordline, then the FIFO moves again
+    count = hub.beats_accepted;
+    let_one_leave();
+    released = $realtime;
+    while (hub.beats_accepted == count && $realtime - released < 200 * core_period_ns)
+      hub_step();
+    resume_ns = $realtime - released;
+    ready_mode = READY_ALWAYS;
+    wait_drained();
+    step($sformatf("noop: eight slots allocated, no-op %0d", with_noop), 4'b0000);
+  endtask
+
+  task automatic test_noop();
+    int die;
+    int wl;
+    int other;
+    int kind;
+    int beats;
+    int placed[2];
+    real resume_ns[2];
+    hl_packet up;
+    hl_packet noop;
+    hl_packet target;
+    hl_packet mimics[$];
+    string kinds[3] = '{"hub", "core", "both"};
+
+    ready_mode = READY_ALWAYS;
+    die = below(DIES);
+    other = other_die(die);
+    wl = pick_wl();
+
+    // One-beat no-ops between the pages of a run, around table writes and in a burst, with the
+    // egress busy. Each carries random bits where a table write holds its table.
+    $display("noop: one-beat no-ops in mid-traffic");
+    hub.push(make_table(rand64()));
+    hub.push(make_noop(1));
+    for (int k = 0; k < 4; k++) begin
+      make_wordline(die, wl + k, k == 0, k == 3, 0);
+      for (int page = 0; page < 3; page++) begin
+        hub.push(pages[page]);
+        hub.push(make_noop(1));
+      end
+      if (k == 1) begin
+        hub.push(make_table(rand64()));
+        for (int n = 0; n < 16; n++)
+          hub.push(make_noop(1));
+      end
+    end
+    wait_drained();
+    step("noop: one-beat no-ops in mid-traffic", 4'b0000);
+
+    // A no-op with the clear bits set clears no flag.
+    $display("noop: no-op with clear bits");
+    hub.push(make_page(die, wl + 10, PAGE_MP));
+    step("noop: order flag set", 4'b0010);
+    noop = make_noop(1);
+    noop.noise[66:64] = 3'b111;
+    hub.push(noop);
+    step("noop: no-op with every clear bit", 4'b0010);
+    hub.push(make_clear(3'b010));
+
+    // No-ops with the fields of pages that the block would accept, discard or flag, first with
+    // the die open and three pages held, then with the block empty.
+    $display("noop: fields of pages, die open");
+    wl = pick_wl();
+    make_wordline(die, wl, 1, 0, 0);
+    push_pages();
+    up = pages[PAGE_UP];
+    mimics.push_back(make_page(die, wl + 1, PAGE_LP));
+    mimics.push_back(up);
+    mimics.push_back(make_page(other, pick_wl(), PAGE_LP, 1));
+    mimics.push_back(make_page(die, wl + 1, PAGE_MP));
+    mimics.push_back(make_page(die, wl + 1, PAGE_INVALID));
+    mimics.push_back(make_page(die, wl + 1, PAGE_LP, 0, 1, 1));
+    mimics.push_back(make_page(die, wl + 1, PAGE_LP, 1));
+    mimics.push_back(make_page(die, wl + 2, PAGE_LP));
+    foreach (mimics[k]) begin
+      hub.push(noop_like(mimics[k]));
+      step($sformatf("noop: fields of %s, die %0d open", mimics[k].describe(), die), 4'b0000);
+    end
+    for (int n = 0; n < 24; n++)
+      hub.push(make_noop(1));
+    step("noop: random fields, die open", 4'b0000);
+    make_wordline(die, wl + 1, 0, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(noop_like(pages[PAGE_MP]));
+    hub.push(pages[PAGE_MP]);
+    hub.push(noop_like(pages[PAGE_UP]));
+    hub.push(pages[PAGE_UP]);
+    hub.push(noop_like(pages[PAGE_UP]));
+    wait_drained();
+    step("noop: die closed after the no-ops", 4'b0000);
+
+    $display("noop: fields of pages, block empty");
+    mimics.delete();
+    mimics.push_back(up);
+    mimics.push_back(pages[PAGE_UP]);
+    mimics.push_back(make_page(other, pick_wl(), PAGE_LP, 1));
+    mimics.push_back(make_page(die, wl + 2, PAGE_LP, 1, 1));
+    foreach (mimics[k]) begin
+      hub.push(noop_like(mimics[k]));
+      step($sformatf("noop: fields of %s, block empty", mimics[k].describe()), 4'b0000);
+    end
+    for (int n = 0; n < 24; n++)
+      hub.push(make_noop(1));
+    step("noop: random fields, block empty", 4'b0000);
+
+    // No die was opened by the no-ops, so another die may start.
+    push_run(other, pick_wl(), 2);
+    wait_drained();
+    step("noop: another die after the no-ops", 4'b0000);
+
+    // All eight slots allocated, a one-beat no-op, then the UP of the next wordline. The no-op
+    // must pass as though it were absent, so the UP gets as far into the FIFO as without it and
+    // takes the slot that the release frees as soon.
+    $display("noop: eight slots allocated, then a no-op and the ninth page");
+    wl = pick_wl();
+    noop_slots_full(die, wl, 0, placed[0], resume_ns[0]);
+    noop_slots_full(die, wl + 10, 1, placed[1], resume_ns[1]);
+    $display("noop: ninth page placed %0d beats without the no-op, %0d with it; FIFO moved %0.2f ns and %0.2f ns after the release",
+             placed[0], placed[1], resume_ns[0], resume_ns[1]);
+    // The count moves by one beat with the phase of the two clocks (seen at 1.111 ns).
+    if (placed[1] < placed[0] - 1)
+      fail($sformatf("noop: the ninth page placed %0d beats behind the no-op, %0d without it", placed[1],
+                     placed[0]));
+    if (resume_ns[1] > resume_ns[0] + HUB_PERIOD_NS + core_period_ns)
+      fail($sformatf("noop: the FIFO moved %0.2f ns after the release behind the no-op, %0.2f ns without it",
+                     resume_ns[1], resume_ns[0]));
+    if (hub.credits != CREDITS)
+      fail($sformatf("noop: hub holds %0d credits after the slots emptied", hub.credits));
+
+    // A no-op behind the ninth page, which waits at the parser for a slot with the egress held.
+    // Behind a whole UP the no-op waits in the hub and must follow the UP's last beat at once.
+    // Behind a three-beat UP it waits in the FIFO, and the UP is dropped as short once it has
+    // its slot.
+    $display("noop: no-op behind a waiting page");
+    for (int n = 0; n < 3; n++) begin
+      wl = pick_wl();
+      beats = n == 1 ? 2 : 1;
+      ready_mode = READY_HELD;
+      push_wordline(die, wl, 1, 0, 0);
+      push_wordline(die, wl + 1, 0, 0, 0);
+      make_wordline(die, wl + 2, 0, 0, 0);
+      hub.push(pages[PAGE_LP]);
+      hub.push(pages[PAGE_MP]);
+      up = n == 2 ? resized(pages[PAGE_UP].copy(), 3) : pages[PAGE_UP];
+      hub.push(up);
+      noop = noop_like(up, beats);
+      hub.push(noop);
+      if (n == 2)
+        hub.push(pages[PAGE_UP]);
+      push_wordline(die, wl + 3, 0, 1, 0);
+      if (n == 2) begin
+        while (noop.done_ns == 0)
+          hub_step();
+        repeat (3000)
+          core_step();
+      end else begin
+        while (!(hub.current_id() == up.id && up.refused > 200))
+          hub_step();
+      end
+      if (irq_error[ERR_RULE:ERR_ORDER] !== 2'b00)
+        fail($sformatf("noop: irq_error %b with a no-op behind the waiting page", irq_error));
+      ready_mode = READY_ALWAYS;
+      wait_drained();
+      step($sformatf("noop: %0d-beat no-op behind a waiting %0d-beat UP", beats, up.beats),
+           n == 0 ? 4'b0000 : 4'b0001);
+      if (n < 2)
+        if (noop.header_ns - up.done_ns > 4 * HUB_PERIOD_NS)
+          fail($sformatf("noop: header of a %0d-beat no-op taken %0.2f ns after the UP ahead of it", beats,
+                         noop.header_ns - up.done_ns));
+      hub.push(make_clear(3'b001));
+    end
+
+    // Two and 513 beats: the length error at the header, and the packet consumed through its last
+    // beat. One carries the fields of a good LP and its data.
+    $display("noop: two and 513 beats");
+    wl = pick_wl();
+    make_wordline(die, wl, 1, 1, 0);
+    hub.push(pages[PAGE_LP]);
+    hub.push(pages[PAGE_MP]);
+    hub.push(noop_like(pages[PAGE_UP], 2));
+    step("noop: two-beat no-op, die open", 4'b0001);
+    hub.push(make_clear(3'b001));
+    noop = noop_like(pages[PAGE_UP], PAGE_PACKET_BEATS);
+    noop.salt = pages[PAGE_UP].salt;
+    hub.push(noop);
+    step("noop: 513-beat no-op, die open", 4'b0001);
+    hub.push(make_clear(3'b001));
+    hub.push(pages[PAGE_UP]);
+    wait_drained();
+    step("noop: die closed after long no-ops", 4'b0000);
+    make_wordline(other, pick_wl(), 1, 1, 0);
+    noop = noop_like(pages[PAGE_LP], PAGE_PACKET_BEATS);
+    noop.salt = pages[PAGE_LP].salt;
+    hub.push(noop);
+    hub.push(noop_like(pages[PAGE_LP], 2));
+    step("noop: 513-beat and two-beat no-ops, block empty", 4'b0001);
+    hub.push(make_clear(3'b001));
+    push_pages();
+    wait_drained();
+    step("noop: wordline after long no-ops", 4'b0000);
+
+    // A no-op first in the first cycle after each reset, cut into a page at data beat 1. The
+    // no-op carries the cut page's fields. After a hub reset the hub resends from its last
+    // complete page, and after a core reset it starts the die again.
+    $display("noop: no-op first after each reset");
+    for (int n = 0; n < 6; n++) begin
+      kind = n % 3;
+      beats = n < 3 ? 1 : 2;
+      wl = pick_wl();
+      push_wordline(die, wl, 1, 0, 0);
+      make_wordline(die, wl + 1, 0, 1, 0);
+      target = pages[n % 3];
+      push_pages();
+      cut(target, 2, 0, kind != 0, kind != 1, n < 3 ? reset_min_ns : reset_min_ns + between(1, 30),
+          noop_like(target, beats));
+      if (kind != 0)
+        push_run(die, wl, 2);
+      wait_drained();
+      step($sformatf("noop: %0d-beat no-op first after a %s reset", beats, kinds[kind]),
+           beats == 1 ? 4'b0000 : 4'b0001);
+      hub.push(make_clear(3'b001));
+    end
+    step("noop, end", 4'b0000);
+    $display("noop: %0d no-ops taken, %0d dropped packets", model.noops, model.dropped);
+  endtask
+
   // random traffic
 
   int random_dies[4];
@@ -2070,16 +2361,16 @@
         if (model.open_die >= 0)
           p = make_page(other_die(model.open_die), pick_wl(), PAGE_LP, 1);
         else
-          p = make_reserved(1);
+          p = make_noop(1);
       end
       8: begin
         die = model.open_die >= 0 ? model.open_die : random_dies[below(4)];
         if (model.have_recent[die])
           p = make_page(die, model.recent_wl[die], model.recent_page[die]);
         else
-          p = make_reserved(2);
+          p = make_noop(2);
       end
-      9: p = make_reserved(between(1, 3));
+      9: p = make_noop(between(1, 3));
       default: begin
         p = chance(50) ? make_table(rand64()) : make_clear(3'(below(8)));
         p.beats = between(2, 3);
@@ -2194,6 +2485,7 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("failure_limit=%d", failure_limit));
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.25;
     reset_min_ns = 16.0 * (core_period_ns > HUB_PERIOD_NS ? core_period_ns : HUB_PERIOD_NS);
@@ -2203,16 +2495,31 @@
       ready_lfsr = 1;
     model = new();
 
+    // +test=a+b runs the tests in turn in one simulation
+    tests.delete();
+    begin
+      int start;
+      start = 0;
+      for (int k = 0; k <= test_name.len(); k++)
+        if (k == test_name.len() || test_name[k] == "+") begin
+          tests.push_back(test_name.substr(start, k - 1));
+          start = k + 1;
+        end
+    end
+
     // about three times each run's length
-    case (test_name)
-      "workload": watchdog_ns = 100000;
-      "channels": watchdog_ns = 150000;
-      "both_resets": watchdog_ns = 600000;
-      "die_switch": watchdog_ns = 450000;
-      "random": watchdog_ns = 600000;
-      "table": watchdog_ns = 1500000;
-      default: watchdog_ns = 200000;
-    endcase
+    watchdog_ns = 0;
+    foreach (tests[k])
+      case (tests[k])
+        "workload": watchdog_ns += 100000;
+        "channels": watchdog_ns += 150000;
+        "both_resets": watchdog_ns += 600000;
+        "die_switch": watchdog_ns += 450000;
+        "random": watchdog_ns += 600000;
+        "table": watchdog_ns += 1500000;
+        "noop": watchdog_ns += 600000;
+        default: watchdog_ns += 200000;
+      endcase
 
     // power-up reset at its minimum length
     #2.0;
@@ -2221,20 +2528,33 @@
     if (hub.credits != CREDITS)
       fail($sformatf("%0d credits after reset, expected %0d", hub.credits, CREDITS));
 
-    case (test_name)
-      "workload": test_workload();
-      "channels": test_channels();
-      "hub_reset": test_hub_reset();
-      "core_reset": test_core_reset();
-      "both_resets": test_both_resets();
-      "errors": test_errors();
-      "die_switch": test_die_switch();
-      "table": test_table();
-      "backpressure": test_backpressure();
-      "deadlock": test_deadlock();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[k]) begin
+      // A later test starts from both resets and the seed's first draws, as it would alone.
+      if (k > 0) begin
+        ready_mode = READY_ALWAYS;
+        reset_pulse(1, 1, reset_min_ns, null);
+        step($sformatf("after reset, before %s", tests[k]), 4'b0000);
+        if (hub.credits != CREDITS)
+          fail($sformatf("%0d credits after reset, expected %0d", hub.credits, CREDITS));
+        prng_seed(seed);
+        monitor.clear_figures();
+      end
+      case (tests[k])
+        "workload": test_workload();
+        "channels": test_channels();
+        "hub_reset": test_hub_reset();
+        "core_reset": test_core_reset();
+        "both_resets": test_both_resets();
+        "errors": test_errors();
+        "die_switch": test_die_switch();
+        "table": test_table();
+        "backpressure": test_backpressure();
+        "deadlock": test_deadlock();
+        "random": test_random();
+        "noop": test_noop();
+        default: fail($sformatf("unknown test %s", tests[k]));
+      endcase
+    end
 
     if (hub.credits != CREDITS - model.resident)
       fail("credits at the end");
diff -ruN a/tb/hl_tb_pkg.sv b/tb/hl_tb_pkg.sv
--- a/tb/hl_tb_pkg.sv	2026-12-27 06:05:25.100424095 +0000
+++ b/tb/hl_tb_pkg.sv	2026-12-27 06:05:30.971979651 +0000
@@ -7,7 +7,7 @@
   localparam int KIND_PAGE = 0;
   localparam int KIND_TABLE = 1;
   localparam int KIND_CLEAR = 2;
-  localparam int KIND_RESERVED = 3;
+  localparam int KIND_NOOP = 3;
   localparam int PAGE_LP = 0;
   localparam int PAGE_MP = 1;
   localparam int PAGE_UP = 2;
@@ -157,6 +157,7 @@
     int pause_cycles;
     logic [3:0] expect_errors;
     bit queued;
+    bit page_fields;
 
     // ingress timing, filled in by the hub
     real header_ns;
@@ -192,6 +193,7 @@
       other.clear_mask = clear_mask;
       other.beats = beats;
       other.noise = noise;
+      other.page_fields = page_fields;
       return other;
     endfunction
 
@@ -211,6 +213,16 @@
         end
         KIND_TABLE: value[127:64] = table_bits;
         KIND_CLEAR: value[66:64] = clear_mask;
+        KIND_NOOP: begin
+          if (page_fields) begin
+            value[7:2] = die[5:0];
+            value[31:8] = wl[23:0];
+            value[33:32] = page[1:0];
+            value[34] = first;
+            value[35] = last;
+            value[36] = aggr_only;
+          end
+        end
         default: ;
       endcase
       return value;
@@ -224,6 +236,7 @@
 
     function string describe();
       string text;
+      logic [255:0] value;
       string names[4] = '{"LP", "MP", "UP", "code 3"};
       case (kind)
         KIND_PAGE: begin
@@ -238,7 +251,11 @@
         end
         KIND_TABLE: text = $sformatf("table write %016h, %0d beats", table_bits, beats);
         KIND_CLEAR: text = $sformatf("clear errors %03b, %0d beats", clear_mask, beats);
-        default: text = $sformatf("reserved kind, %0d beats", beats);
+        default: begin
+          value = header();
+          text = $sformatf("no-op with die %0d wl %0d page %0d flags %03b, %0d beats", value[7:2],
+                           value[31:8], value[33:32], value[36:34], beats);
+        end
       endcase
       return $sformatf("#%0d %s", id, text);
     endfunction
@@ -281,15 +298,30 @@
     return p;
   endfunction
 
-  function automatic hl_packet make_reserved(int beats);
+  // A no-op's other header fields are the random noise unless a test sets them.
+  function automatic hl_packet make_noop(int beats);
     hl_packet p;
     p = new();
-    p.kind = KIND_RESERVED;
+    p.kind = KIND_NOOP;
     p.beats = beats;
     p.salt = rand32();
     return p;
   endfunction
 
+  // a no-op whose header carries the page fields of p
+  function automatic hl_packet noop_like(hl_packet p, int beats = 1);
+    hl_packet other;
+    other = make_noop(beats);
+    other.die = p.die;
+    other.wl = p.wl;
+    other.page = p.page;
+    other.first = p.first;
+    other.last = p.last;
+    other.aggr_only = p.aggr_only;
+    other.page_fields = 1;
+    return other;
+  endfunction
+
   // a wordline as the reference rules see it
   class hl_wordline;
     int generation;
@@ -353,6 +385,7 @@
     int dropped;
     int discarded;
     int table_writes;
+    int noops;
 
     function new();
       core_reset();
@@ -389,20 +422,13 @@
       errors = '0;
 
       // 1: tlast on the header
-      if ((p.kind == KIND_PAGE && p.beats == 1) ||
-          ((p.kind == KIND_TABLE || p.kind == KIND_CLEAR) && p.beats != 1)) begin
+      if ((p.kind == KIND_PAGE && p.beats == 1) || (p.kind != KIND_PAGE && p.beats != 1)) begin
         errors[ERR_LENGTH] = 1;
         return OUT_DROP;
       end
 
-      // 2: reserved kind
-      if (p.kind == KIND_RESERVED) begin
-        errors[ERR_RULE] = 1;
-        return OUT_DROP;
-      end
-
       // configuration packets, taken whatever the block holds
-      if (p.kind == KIND_CLEAR || p.kind == KIND_TABLE)
+      if (p.kind != KIND_PAGE)
         return OUT_APPLIED;
 
       // 3: duplicate of the die's most recently completed page
@@ -494,6 +520,10 @@
         table_writes++;
         return outcome;
       end
+      if (p.kind == KIND_NOOP) begin
+        noops++;
+        return outcome;
+      end
 
       // a good page takes a slot
       good_pages++;
