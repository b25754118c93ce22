// Release scoreboard.
// Eight slot entries record the page that each slot holds and whether its
// victim and aggressor readers are done. Wordlines join the victim queue as
// their UP completes, and the queue head is presented to the sequencer with
// its aggressor found by an associative search over the entries. When a
// wordline's last beat has left, its slots and its aggressor's are marked,
// every slot with both marks is freed in that cycle and may be granted at
// once to the page waiting at the parser. Credits go out one per freed slot
// and per dropped page, and after a reset as a recount of free slots plus one.
// Each queued victim keeps the table bank that its UP took, and the head's
// bank is copied into the engine once the wordline ahead of it has left.
module hl_scoreboard
  import hl_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                core_flush,
  input  logic                scan_en,
  input  logic                tracker_ready,
  output logic                core_ready,

  // parser
  input  logic                alloc_request,
  input  logic [DIE_W-1:0]    alloc_die,
  input  logic [WL_W-1:0]     alloc_wl,
  input  logic [WL_W-1:0]     alloc_wl_next,
  input  logic [1:0]          alloc_page,
  input  logic                alloc_first,
  input  logic                alloc_last,
  input  logic                alloc_aggr_only,
  input  logic                alloc_bank,
  output logic                alloc_grant,
  output logic [SLOT_W-1:0]   alloc_slot,
  input  logic                page_done,
  input  logic                page_free,
  input  logic                page_credit,
  input  logic [SLOT_W-1:0]   page_slot,
  output logic                deadlock,

  // sequencer
  output logic                rel_valid,
  output logic [DIE_W-1:0]    rel_die,
  output logic [WL_W-1:0]     rel_wl,
  output logic [SLOT_W-1:0]   rel_slot_lp,
  output logic [SLOT_W-1:0]   rel_slot_mp,
  output logic [SLOT_W-1:0]   rel_slot_up,
  output logic                rel_last,
  output logic                rel_aggr_ready,
  output logic [SLOT_W-1:0]   rel_aggr_slot_lp,
  output logic [SLOT_W-1:0]   rel_aggr_slot_mp,
  output logic [SLOT_W-1:0]   rel_aggr_slot_up,
  input  logic                rel_take,
  input  logic                wl_done,

  // engine table copies
  output logic                table_copy,
  output logic                table_copy_bank,

  // credit link
  output logic [CREDIT_W-1:0] credit_add
);

  typedef struct packed {
    logic [DIE_W-1:0]  die;
    logic [WL_W-1:0]   wl;
    logic [WL_W-1:0]   wl_next;
    logic              last;
    logic [SLOT_W-1:0] slot_lp;
    logic [SLOT_W-1:0] slot_mp;
    logic [SLOT_W-1:0] slot_up;
  } victim_t;


  // slot entries
  logic [SLOTS-1:0]    valid;
  logic [SLOTS-1:0]    complete;
  logic [SLOTS-1:0]    victim_done;
  logic [SLOTS-1:0]    aggr_done;
  logic [DIE_W-1:0]    slot_die [SLOTS];
  logic [WL_W-1:0]     slot_wl [SLOTS];
  logic [1:0]          slot_page [SLOTS];
  logic [SLOTS-1:0]    slot_first;

  // LP and MP slots of the wordline being received
  logic [SLOT_W-1:0]   build_lp;
  logic [SLOT_W-1:0]   build_mp;
  logic                build_clock;

  // victim queue, two entries, the head presented
  logic [1:0]          queue_valid;
  logic [1:0]          queue_valid_next;
  victim_t             queue [2];
  logic                head;
  logic                head_next;
  victim_t             arriving;
  logic                push;
  logic                push_other;
  logic [1:0]          push_bit;
  logic [1:0]          queue_bank;
  logic                head_copied;

  // aggressor search per queue entry
  logic [1:0]          aggr_ready;
  logic [SLOT_W-1:0]   aggr_slot [2][3];

  // wordline in the egress
  logic                taken;
  logic [SLOTS-1:0]    taken_victim;
  logic [SLOTS-1:0]    taken_aggr;
  logic                taken_clock;

  // this cycle
  logic [SLOTS-1:0]    page_bit;
  logic [SLOTS-1:0]    done_bit;
  logic [SLOTS-1:0]    free_bit;
  logic [SLOTS-1:0]    grant_bit;
  logic                wordline_complete;
  logic                aggr_complete;
  logic [SLOTS-1:0]    complete_next;
  logic [SLOTS-1:0]    victim_mark;
  logic [SLOTS-1:0]    aggr_mark;
  logic [SLOTS-1:0]    victim_done_next;
  logic [SLOTS-1:0]    aggr_done_next;
  logic [SLOTS-1:0]    release_bit;
  logic [SLOTS-1:0]    free_vector;
  logic [SLOTS-1:0]    valid_next;

  // deadlock
  logic                can_finish;
  logic                waiting_full;
  logic                finishing;

  // credits and initialization
  logic                init;
  logic                recount;
  logic [SLOTS-1:0]    released;
  logic                dropped;
  logic                recounting;
  logic [SLOTS-1:0]    free_after;
  logic [CREDIT_W-1:0] credit_next;

  function automatic logic [SLOTS-1:0] slot_bit(input logic [SLOT_W-1:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  function automatic logic [SLOT_W-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [CREDIT_W-1:0] count_ones(input logic [SLOTS-1:0] vector);
    logic [CREDIT_W-1:0] count;
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + CREDIT_W'(vector[i]);
    end
    return count;
  endfunction

  // Completions from the parser. Its header registers still hold the page
  // that completes in the cycle of page_done.
  assign page_bit = slot_bit(page_slot);
  assign done_bit = page_done ? page_bit : '0;
  assign free_bit = page_free ? page_bit : '0;
  assign wordline_complete = page_done & (alloc_page == PAGE_UP);
  assign aggr_complete = wordline_complete & alloc_aggr_only;
  assign push = wordline_complete & ~alloc_aggr_only;

  // An aggressor-only wordline never leaves, so its slots count as read by
  // their victim once its UP completes. Completions take effect on the
  // release a cycle later, which keeps the parser's pulses off the grant.
  assign complete_next = complete | done_bit;
  assign victim_mark = wl_done ? taken_victim : '0;
  assign aggr_mark = wl_done ? taken_aggr : '0;
  assign victim_done_next = victim_done | victim_mark | (aggr_complete ? (slot_bit(build_lp) | slot_bit(build_mp) | page_bit) : '0);
  assign aggr_done_next = aggr_done | aggr_mark;
  assign release_bit = valid & complete & (victim_done | victim_mark) & (aggr_done | aggr_mark);

  // allocation, into a slot released in this cycle too
  assign free_vector = ~valid | release_bit;
  assign alloc_grant = alloc_request & (free_vector != '0);
  assign alloc_slot = lowest(free_vector);
  assign grant_bit = alloc_grant ? slot_bit(alloc_slot) : '0;
  assign valid_next = (valid & ~release_bit & ~free_bit) | grant_bit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (grant_bit[i]) begin
        complete[i] <= 1'b0;
        victim_done[i] <= 1'b0;
        aggr_done[i] <= alloc_first;
      end else begin
        complete[i] <= complete_next[i];
        victim_done[i] <= victim_done_next[i];
        aggr_done[i] <= aggr_done_next[i];
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clock;
    logic [DIE_W-1:0] die_q;
    logic [WL_W-1:0]  wl_q;
    logic [1:0]       page_q;
    logic             first_q;

    hl_clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (grant_bit[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      die_q <= alloc_die;
      wl_q <= alloc_wl;
      page_q <= alloc_page;
      first_q <= alloc_first;
    end

    assign slot_die[i] = die_q;
    assign slot_wl[i] = wl_q;
    assign slot_page[i] = page_q;
    assign slot_first[i] = first_q;
  end

  // wordline being received
  hl_clock_gate u_build_gate (
    .clk       (core_clk),
    .enable    (page_done),
    .scan_en   (scan_en),
    .gated_clk (build_clock)
  );

  always_ff @(posedge build_clock) begin
    if (alloc_page == PAGE_LP) begin
      build_lp <= page_slot;
    end
    if (alloc_page == PAGE_MP) begin
      build_mp <= page_slot;
    end
  end

  // Victim queue. Each victim holds three slots, so no more than two wait.
  // A take only moves the head, which keeps the sequencer's late rel_take
  // off the entries.
  assign arriving.die = alloc_die;
  assign arriving.wl = alloc_wl;
  assign arriving.wl_next = alloc_wl_next;
  assign arriving.last = alloc_last;
  assign arriving.slot_lp = build_lp;
  assign arriving.slot_mp = build_mp;
  assign arriving.slot_up = page_slot;

  assign head_next = head ^ rel_take;
  assign push_other = rel_take ? queue_valid[~head] : queue_valid[head];
  assign push_bit[0] = push & ((push_other ? ~head_next : head_next) == 1'b0);
  assign push_bit[1] = push & ((push_other ? ~head_next : head_next) == 1'b1);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queue_valid_next[k] = push_bit[k] | (queue_valid[k] & ~(rel_take & (head == 1'(k))));
    end
  end

  // rel_valid has its own register, so the sequencer's issue logic does not
  // wait for the head's fan-out.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= 1'b0;
      queue_valid <= '0;
      rel_valid <= 1'b0;
    end else begin
      head <= head_next;
      queue_valid <= queue_valid_next;
      rel_valid <= queue_valid_next[head_next];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic    queue_clock;
    victim_t entry_q;

    hl_clock_gate u_queue_gate (
      .clk       (core_clk),
      .enable    (push_bit[k]),
      .scan_en   (scan_en),
      .gated_clk (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      entry_q <= arriving;
    end

    // Table bank of the victim, beside the packed entry. The parser's newest
    // bank at the push is still the one of the UP's beat 511, a cycle
    // earlier, because a write accepted now moves it only at this edge.
    logic bank_q;

    always_ff @(posedge queue_clock) begin
      bank_q <= alloc_bank;
    end

    assign queue[k] = entry_q;
    assign queue_bank[k] = bank_q;
  end

  assign rel_die = queue[head].die;
  assign rel_wl = queue[head].wl;
  assign rel_last = queue[head].last;
  assign rel_slot_lp = queue[head].slot_lp;
  assign rel_slot_mp = queue[head].slot_mp;
  assign rel_slot_up = queue[head].slot_up;

  // Aggressor of each queued victim: the next wordline of its die, complete
  // and not marked first. Leaving out first slots keeps a die that reopens at
  // its aggressor-only wordline from matching twice. Both entries are
  // searched, so the late rel_take only picks a result.
  for (genvar k = 0; k < 2; k++) begin : g_search
    logic [SLOTS-1:0] match;
    logic [SLOTS-1:0] page_match [3];
    logic [2:0]       found;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign match[i] = valid[i] & complete[i] & ~slot_first[i] & (slot_die[i] == queue[k].die) & (slot_wl[i] == queue[k].wl_next);
    end

    always_comb begin
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < SLOTS; i++) begin
          page_match[p][i] = match[i] & (slot_page[i] == 2'(p));
        end
        found[p] = page_match[p] != '0;
        aggr_slot[k][p] = lowest(page_match[p]);
      end
    end

    assign aggr_ready[k] = queue_valid[k] & (queue[k].last | (&found));
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rel_aggr_ready <= 1'b0;
    end else begin
      rel_aggr_ready <= aggr_ready[head_next];
    end
  end

  always_ff @(posedge core_clk) begin
    rel_aggr_slot_lp <= aggr_slot[head_next][0];
    rel_aggr_slot_mp <= aggr_slot[head_next][1];
    rel_aggr_slot_up <= aggr_slot[head_next][2];
  end

  // wordline in the egress
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken <= 1'b0;
    end else if (rel_take) begin
      taken <= 1'b1;
    end else if (wl_done) begin
      taken <= 1'b0;
    end
  end

  hl_clock_gate u_taken_gate (
    .clk       (core_clk),
    .enable    (rel_take),
    .scan_en   (scan_en),
    .gated_clk (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_victim <= slot_bit(rel_slot_lp) | slot_bit(rel_slot_mp) | slot_bit(rel_slot_up);
    if (rel_last) begin
      taken_aggr <= '0;
    end else begin
      taken_aggr <= slot_bit(rel_aggr_slot_lp) | slot_bit(rel_aggr_slot_mp) | slot_bit(rel_aggr_slot_up);
    end
  end

  // Table copy. The head's bank is copied into the engine once no earlier
  // wordline is in the egress: in the cycle after wl_done, or as the head
  // arrives with the egress idle. The copy is made once per wordline, since
  // its bank may be rewritten as soon as it is copied.
  assign table_copy = rel_valid & ~taken & ~head_copied;
  assign table_copy_bank = queue_bank[head];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_copied <= 1'b0;
    end else if (rel_take) begin
      head_copied <= 1'b0;
    end else if (table_copy) begin
      head_copied <= 1'b1;
    end
  end

  // Deadlock: a page waits with every slot held, and neither the wordline
  // in the egress nor the head of the queue can finish. The flag may come
  // late, so both terms are registered first.
  assign can_finish = taken | aggr_ready[head];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      waiting_full <= 1'b0;
      finishing <= 1'b0;
      deadlock <= 1'b0;
    end else begin
      waiting_full <= alloc_request & (free_vector == '0);
      finishing <= can_finish;
      deadlock <= waiting_full & ~finishing;
    end
  end

  // Credits. After either reset the hub's count restarts at zero, so the
  // first return is the recount of free slots plus one, made once the flush
  // has ended and the tracker is swept. Frees before it are in the count.
  // Credits are counted a cycle after their release, off the release path.
  assign recount = init & ~core_flush & tracker_ready;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      init <= 1'b1;
    end else begin
      init <= init & ~recount;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      released <= '0;
      dropped <= 1'b0;
      recounting <= 1'b0;
    end else begin
      released <= init ? '0 : release_bit;
      dropped <= ~init & page_credit;
      recounting <= recount;
    end
  end

  always_ff @(posedge core_clk) begin
    free_after <= ~valid_next;
  end

  always_comb begin
    if (recounting) begin
      credit_next = count_ones(free_after) + 1'b1;
    end else begin
      credit_next = count_ones(released) + CREDIT_W'(dropped);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      credit_add <= '0;
      core_ready <= 1'b0;
    end else begin
      credit_add <= credit_next;
      core_ready <= ~init & ~recounting;
    end
  end

  // checks
  release_then_allocate: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    alloc_request && (release_bit != '0) |-> alloc_grant);

  take_when_ready: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    rel_take |-> rel_valid && rel_aggr_ready && (!taken || wl_done));

  done_after_take: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    wl_done |-> taken);

  queue_room: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    push |-> !(&queue_valid) || rel_take);

  // With two victims queued the head has had its copy, so at most one held
  // wordline waits for its bank and a table write always finds a free one.
  one_bank_waiting: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    &queue_valid |-> head_copied);

  copy_before_take: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    rel_take |-> head_copied);

endmodule
