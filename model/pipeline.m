-- Heulandite-PCR scoreboard and tracker pipeline, one rule per core cycle
--
-- Left out: resets of either domain, faulty packets, clear-errors packets
-- and the FIFO depth (its output register is the only FIFO state). A page is
-- a header and two data beats, and a wordline issues in five cycles (LP, MP,
-- UP and two compensation beats). Its last beat reaches the port six cycles
-- after issue, and the two clocks run together. Each die has two wordlines,
-- and a table write carries its own number as its contents.

const
  DIES: 2;
  WORDLINES: 2;
  SLOTS: 8;
  CREDITS: 9;
  DATA_BEATS: 2;
  QUEUE_DEPTH: 3;
  FAULTS: 0;
  TABLE_WRITES: 2;
  COMP_BEATS: 2;
  PORT_CYCLES: 6;
  LOOKUP_CYCLES: 4;

  -- Beats of the next wordline that may issue before the last beat of the
  -- one in the egress is accepted. The block allows 12 of the 1,536 data
  -- beats, here 2 of 3, so that in both a compensation page never issues
  -- before the previous wordline has left.
  ISSUE_AHEAD: 2;

  -- Weakened designs for the failing runs: the UP-since-write bit set with
  -- the queue entry a cycle after beat 511, the copy made in the cycle after
  -- the previous take and never for a head that finds the egress empty, and
  -- the same copy with the empty-egress copy kept.
  WEAK_TAG_LATE: false;
  WEAK_COPY_AT_TAKE: false;
  WEAK_COPY_EARLY: false;

type
  die_t: scalarset(DIES);
  slot_t: scalarset(SLOTS);
  wl_t: 0..WORDLINES - 1;
  wl_next_t: 0..WORDLINES;
  page_t: enum { LP, MP, UP };
  flag_t: enum { PLAIN, LAST, AGGRESSOR };
  fault_t: enum { GOOD, SHORT, BAD_PAGE };
  verdict_t: enum { ACCEPT, DUPLICATE, ORDER_ERROR, RULE_ERROR };
  die_state_t: enum { NEVER, IDLE, OPEN };
  parse_t: enum { P_IDLE, P_CHECK, P_WAIT, P_DATA, P_SKIP };
  phase_t: enum { ISSUE_LP, ISSUE_MP, ISSUE_UP, ISSUE_COMP };
  count2_t: 0..3;
  bank_t: 0..1;

  -- number of the write whose contents a table holds, 0 for the all-zero
  -- table of a core reset
  table_t: 0..TABLE_WRITES;

  page_id_t: record
    die: die_t;
    wl: wl_t;
    page: page_t;
    first: boolean;
    flag: flag_t;
  end;

  beat_t: record
    header: boolean;
    tlast: boolean;
    bad_page: boolean;
    id: page_id_t;
    table_write: boolean;
    contents: table_t;
  end;

  hub_die_t: record
    next_wl: wl_next_t;
    in_run: boolean;
    page: page_t;
    flag: flag_t;
    first: boolean;
  end;

  packet_t: record
    active: boolean;
    table_write: boolean;
    contents: table_t;
    id: page_id_t;
    fault: fault_t;
    sent: 0..DATA_BEATS + 1;
  end;

  -- Order macro word (state, wordline, page, flags) and, at the same address
  -- in the second macro, the first bit of the open wordline.
  entry_t: record
    state: die_state_t;
    wl: wl_t;
    page: page_t;
    flag: flag_t;
    first: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    die: die_t;
    wl: wl_t;
    page: page_t;
    first: boolean;
    flag: flag_t;
    complete: boolean;
    victim_done: boolean;
    aggressor_done: boolean;
  end;

  -- The tag names the bank taken at the UP, and expected is the write that
  -- the compensation page must use.
  victim_t: record
    die: die_t;
    wl: wl_t;
    tag: bank_t;
    copied: boolean;
    expected: table_t;
  end;

  -- The last beat is at the port once cycles reaches zero, and wl_done
  -- follows the cycle in which it is accepted.
  taken_t: record
    valid: boolean;
    die: die_t;
    wl: wl_t;
    last: boolean;
    cycles: 0..PORT_CYCLES;
    accepted: boolean;
    victim: array [page_t] of slot_t;
    aggressor: array [page_t] of slot_t;
  end;

  lookup_t: record
    valid: boolean;
    expected: table_t;
  end;

  -- victim whose UP completed in the cycle before (page_done)
  done_t: record
    valid: boolean;
    die: die_t;
    wl: wl_t;
    tag: bank_t;
    expected: table_t;
  end;

var
  -- hub and FIFO output register
  hub: array [die_t] of hub_die_t;
  packet: packet_t;
  hub_credits: 0..CREDITS;
  faults_left: 0..FAULTS;
  writes_sent: 0..TABLE_WRITES;
  head_valid: boolean;
  head: beat_t;

  -- credit link: owed count, Gray count (kept as its binary index) and the
  -- hub side's copy of it
  owed: 0..CREDITS;
  credit_count: count2_t;
  hub_count: count2_t;

  -- parser
  parse_state: parse_t;
  header: beat_t;
  entry: entry_t;
  parse_slot: slot_t;
  parse_beats: 0..DATA_BEATS;
  open_valid: boolean;
  open_die: die_t;
  error_length: boolean;
  error_order: boolean;
  error_rule: boolean;

  -- table banks, the newest-bank pointer and the UP-since-write bit
  bank: array [bank_t] of table_t;
  newest: bank_t;
  up_since_write: boolean;
  up_late: boolean;

  -- write that a UP completing now must use
  latest: table_t;

  -- engine copies and the compensation beats on their way to the lookup,
  -- by cycles since issue
  copies: table_t;
  lookups: array [1..LOOKUP_CYCLES] of lookup_t;
  comp_beat: 0..COMP_BEATS - 1;
  took_last: boolean;
  ahead: 0..ISSUE_AHEAD;

  -- tracker macros: contents, read data register, one-entry write buffer
  tracker: array [die_t] of entry_t;
  read_data: entry_t;
  write_valid: boolean;
  write_die: die_t;
  write_data: entry_t;

  -- scoreboard
  page_done: done_t;
  slots: array [slot_t] of slot_entry_t;
  queue: array [0..QUEUE_DEPTH - 1] of victim_t;
  queue_count: 0..QUEUE_DEPTH;
  rel_valid: boolean;
  rel_die: die_t;
  rel_wl: wl_t;
  rel_last: boolean;
  rel_slot: array [page_t] of slot_t;
  rel_aggr_ready: boolean;
  rel_aggr_slot: array [page_t] of slot_t;

  -- sequencer and the wordline draining to the port
  phase: phase_t;
  taken: taken_t;

  sent_next: array [die_t] of wl_next_t;

-- helpers

function gray(n: count2_t): count2_t;
begin
  switch n
  case 2:
    return 3;
  case 3:
    return 2;
  else
    return n;
  end;
end;

function bits_changed(a: count2_t; b: count2_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if a % 2 != b % 2 then
    n := n + 1;
  end;
  if a / 2 != b / 2 then
    n := n + 1;
  end;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slots[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function matches(s: slot_t; d: die_t; w: wl_t; p: page_t; aggressor: boolean): boolean;
begin
  return slots[s].valid & slots[s].die = d & slots[s].wl = w & slots[s].page = p
         & (aggressor -> !slots[s].first) & (!aggressor -> slots[s].flag != AGGRESSOR);
end;

function find_slot(d: die_t; w: wl_t; p: page_t; aggressor: boolean): slot_t;
var found: slot_t;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if matches(s, d, w, p, aggressor) then
      found := s;
      count := count + 1;
    end;
  end;
  assert count = 1 "associative slot match not unique";
  return found;
end;

function aggressor_ready(d: die_t; w: wl_t; last: boolean): boolean;
begin
  if last then
    return true;
  end;
  if w = WORDLINES - 1 then
    return false;
  end;
  for p: page_t do
    if !(exists s: slot_t do matches(s, d, w + 1, p, true) & slots[s].complete end) then
      return false;
    end;
  end;
  return true;
end;

function victim_last(d: die_t; w: wl_t): boolean;
begin
  return slots[find_slot(d, w, LP, false)].flag = LAST;
end;

function recent_is(e: entry_t; w: wl_t; p: page_t): boolean;
begin
  switch e.state
  case NEVER:
    return false;
  case IDLE:
    return e.wl = w & p = UP;
  else
    switch e.page
    case MP:
      return e.wl = w & p = LP;
    case UP:
      return e.wl = w & p = MP;
    else
      return e.wl = w + 1 & p = UP;
    end;
  end;
end;

function check(b: beat_t; e: entry_t): verdict_t;
begin
  -- page code 3 never equals a completed page
  if !b.bad_page & recent_is(e, b.id.wl, b.id.page) then
    return DUPLICATE;
  end;
  if open_valid & open_die != b.id.die then
    return RULE_ERROR;
  end;
  if b.bad_page then
    return ORDER_ERROR;
  end;
  if e.state != OPEN then
    if b.id.page = LP & b.id.first then
      return ACCEPT;
    end;
    return ORDER_ERROR;
  end;
  if e.wl != b.id.wl | e.page != b.id.page then
    return ORDER_ERROR;
  end;
  if b.id.page = LP then
    if b.id.first then
      return ORDER_ERROR;
    end;
  elsif b.id.flag != e.flag then
    return ORDER_ERROR;
  end;
  return ACCEPT;
end;

procedure check_read(s: slot_t; d: die_t; w: wl_t; p: page_t);
begin
  assert slots[s].valid "read of a free slot";
  assert slots[s].die = d & slots[s].wl = w & slots[s].page = p "read of a slot that holds another page";
  assert slots[s].complete "read of a slot that is still written";
  if parse_state = P_DATA & head_valid then
    assert !(s = parse_slot & !head.header) "slot read and written in one cycle";
  end;
end;

-- table banks

-- A bank is taken by every queued wordline tagged with it until its copy.
function bank_free(b: bank_t): boolean;
begin
  if page_done.valid & page_done.tag = b then
    return false;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if !queue[i].copied & queue[i].tag = b then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A free bank other than the newest is written before it is read again.
procedure tidy_banks();
begin
  for b: bank_t do
    if b != newest & bank_free(b) then
      undefine bank[b];
    end;
  end;
end;

function all_done(): boolean;
begin
  return !packet.active & !head_valid & parse_state = P_IDLE & free_slots() = SLOTS
         & !page_done.valid & queue_count = 0 & !taken.valid & !rel_valid & owed = 0 & credit_count = hub_count
         & (forall d: die_t do !hub[d].in_run & hub[d].next_wl = WORDLINES end);
end;

function parser_waits(): boolean;
begin
  return parse_state = P_WAIT & free_slots() = 0;
end;

function can_finish(): boolean;
begin
  if taken.valid then
    return true;
  end;
  if queue_count = 0 then
    return false;
  end;
  return aggressor_ready(queue[0].die, queue[0].wl, victim_last(queue[0].die, queue[0].wl));
end;

function hub_may_open(d: die_t): boolean;
begin
  return forall e: die_t do e = d | !hub[e].in_run end;
end;

function hub_page_allowed(d: die_t; f: flag_t): boolean;
begin
  if hub[d].in_run then
    if hub[d].page = LP then
      return f != PLAIN | hub[d].next_wl < WORDLINES - 1;
    end;
    return f = hub[d].flag;
  end;
  return hub[d].next_wl < WORDLINES & hub_may_open(d) & f != AGGRESSOR
         & (f = LAST | hub[d].next_wl < WORDLINES - 1);
end;

function hub_can_decide(): boolean;
begin
  return !packet.active & hub_credits > 0
         & exists d: die_t do exists f: flag_t do hub_page_allowed(d, f) end end;
end;

procedure hub_advance(id: page_id_t);
var d: die_t;
begin
  d := id.die;
  switch id.page
  case LP:
    hub[d].in_run := true;
    hub[d].page := MP;
    hub[d].flag := id.flag;
    hub[d].first := id.first;
  case MP:
    hub[d].page := UP;
  case UP:
    if id.flag = PLAIN then
      hub[d].next_wl := id.wl + 1;
      hub[d].page := LP;
      hub[d].first := false;
      undefine hub[d].flag;
    else
      if id.flag = LAST then
        hub[d].next_wl := id.wl + 1;
      end;
      hub[d].in_run := false;
      undefine hub[d].page;
      undefine hub[d].flag;
      undefine hub[d].first;
    end;
  end;
end;

-- tracker read data with the write buffer forwarded over it
function entry_now(): entry_t;
begin
  if write_valid & write_die = header.id.die then
    return write_data;
  end;
  return read_data;
end;

-- Whether the parser takes a slot in this cycle, given the slots that the
-- release frees in the same cycle.
function freed_now(s: slot_t; ready: boolean): boolean;
var done: boolean;
begin
  done := taken.valid & taken.accepted;
  if !done | !slots[s].valid then
    return false;
  end;
  return (slots[s].victim_done | (exists p: page_t do taken.victim[p] = s end))
       & (slots[s].aggressor_done
          | (!taken.last & exists p: page_t do taken.aggressor[p] = s end));
end;

function allocates(ready: boolean): boolean;
begin
  if parse_state = P_CHECK then
    if check(header, entry_now()) != ACCEPT then
      return false;
    end;
  elsif parse_state != P_WAIT then
    return false;
  end;
  return exists s: slot_t do !slots[s].valid | freed_now(s, ready) end;
end;

procedure restart();
begin
  undefine hub;
  for d: die_t do
    hub[d].next_wl := 0;
    hub[d].in_run := false;
    undefine tracker[d];
    tracker[d].state := NEVER;
    sent_next[d] := 0;
  end;
  undefine packet;
  packet.active := false;
  hub_credits := CREDITS;
  faults_left := FAULTS;
  writes_sent := 0;
  head_valid := false;
  undefine head;

  owed := 0;
  credit_count := 0;
  hub_count := 0;

  parse_state := P_IDLE;
  undefine header;
  undefine entry;
  undefine parse_slot;
  parse_beats := 0;
  open_valid := false;
  undefine open_die;
  error_length := false;
  error_order := false;
  error_rule := false;

  undefine bank;
  bank[0] := 0;
  newest := 0;
  up_since_write := false;
  up_late := false;
  latest := 0;
  copies := 0;
  undefine lookups;
  for k := 1 to LOOKUP_CYCLES do
    lookups[k].valid := false;
  end;
  comp_beat := 0;
  took_last := false;
  ahead := 0;

  undefine read_data;
  write_valid := false;
  undefine write_die;
  undefine write_data;

  undefine page_done;
  page_done.valid := false;
  undefine slots;
  for s: slot_t do
    slots[s].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  rel_valid := false;
  undefine rel_die;
  undefine rel_wl;
  undefine rel_last;
  undefine rel_slot;
  rel_aggr_ready := false;
  undefine rel_aggr_slot;
  phase := ISSUE_LP;
  undefine taken;
  taken.valid := false;
end;

startstate "reset"
begin
  restart();
end;

-- The hub picks its next page as soon as it holds a credit. This is not a
-- clock edge, and the cycle rule waits for it.
ruleset d: die_t; f: flag_t; fault: fault_t do
  rule "hub picks its next page"
    hub_can_decide() & hub_page_allowed(d, f) & (fault = GOOD | faults_left > 0)
  ==>
  begin
    packet.active := true;
    packet.table_write := false;
    undefine packet.contents;
    packet.id.die := d;
    packet.id.wl := hub[d].next_wl;
    packet.id.flag := f;
    if hub[d].in_run then
      packet.id.page := hub[d].page;
      packet.id.first := hub[d].page != LP & hub[d].first;
    else
      packet.id.page := LP;
      packet.id.first := true;
    end;
    packet.fault := fault;
    packet.sent := 0;
    if fault != GOOD then
      faults_left := faults_left - 1;
    end;
    hub_credits := hub_credits - 1;
  end;
end;

-- Table writes need no credit, so the hub may put one in at any time.
rule "hub picks a table write"
  !packet.active & writes_sent < TABLE_WRITES
==>
begin
  writes_sent := writes_sent + 1;
  undefine packet;
  packet.active := true;
  packet.table_write := true;
  packet.contents := writes_sent;
end;

procedure cycle(send: boolean; ready: boolean; alloc: boolean; s_alloc: slot_t);
var pop: boolean;
var freed: 0..SLOTS;
var drops: 0..1;
var done: boolean;
var took: boolean;
var read_port: boolean;
var e: entry_t;
var v: verdict_t;
var k: 1..DATA_BEATS;
var d: die_t;
var w: wl_t;
var f: flag_t;
var old_count: count2_t;
var length: 1..DATA_BEATS;
var b: beat_t;
var issued: boolean;
var issued_comp: boolean;
var accept: boolean;
var copy: boolean;
var copy_value: table_t;
var other_free: boolean;
var late: boolean;
var target: bank_t;
var comp_expected: table_t;
var arriving: done_t;
begin
  pop := false;
  freed := 0;
  drops := 0;
  took := false;
  issued := false;
  issued_comp := false;
  if parse_state = P_CHECK then
    entry := entry_now();
  end;

  -- The head is copied in any cycle in which no wordline is in the egress,
  -- which is the cycle after wl_done or its first cycle as head.
  if WEAK_COPY_AT_TAKE then
    copy := took_last;
  elsif WEAK_COPY_EARLY then
    copy := took_last | !taken.valid;
  else
    copy := !taken.valid;
  end;
  copy := copy & rel_valid & !queue[0].copied;
  if copy then
    copy_value := bank[queue[0].tag];
  end;
  other_free := bank_free(1 - newest);
  late := up_late;
  up_late := false;
  arriving := page_done;
  undefine page_done;
  page_done.valid := false;

  -- The last beat in the egress is accepted at the port, and the issue
  -- counter then has room again.
  accept := taken.valid & !taken.accepted & taken.cycles = 0 & ready;

  -- The write buffer drains in any cycle in which no header reads the
  -- tracker, so a header right behind a completion takes the forwarded word.
  read_port := parse_state = P_IDLE & head_valid & !head.table_write;
  if write_valid & !read_port then
    tracker[write_die] := write_data;
    write_valid := false;
    undefine write_die;
    undefine write_data;
  end;

  -- sequencer issue, one read cycle per page and per compensation beat
  if rel_valid & ready & (ahead < ISSUE_AHEAD | !taken.valid | taken.accepted | accept) then
    switch phase
    case ISSUE_LP:
      check_read(rel_slot[LP], rel_die, rel_wl, LP);
      phase := ISSUE_MP;
      issued := true;
    case ISSUE_MP:
      check_read(rel_slot[MP], rel_die, rel_wl, MP);
      phase := ISSUE_UP;
      issued := true;
    case ISSUE_UP:
      check_read(rel_slot[UP], rel_die, rel_wl, UP);
      phase := ISSUE_COMP;
      issued := true;
    case ISSUE_COMP:
      if rel_aggr_ready then
        for p: page_t do
          check_read(rel_slot[p], rel_die, rel_wl, p);
          if !rel_last then
            check_read(rel_aggr_slot[p], rel_die, rel_wl + 1, p);
          end;
        end;
        issued := true;
        issued_comp := true;
        comp_expected := queue[0].expected;
        if comp_beat = COMP_BEATS - 1 then
          took := true;
          comp_beat := 0;
        else
          comp_beat := comp_beat + 1;
        end;
      end;
    end;
  end;

  -- wl_done of the wordline in the egress
  done := taken.valid & taken.accepted;
  if taken.valid & !taken.accepted then
    if taken.cycles > 0 then
      taken.cycles := taken.cycles - 1;
    elsif accept then
      taken.accepted := true;
    end;
  end;
  if done then
    assert taken.wl = sent_next[taken.die] "wordlines of a die left out of order";
    sent_next[taken.die] := taken.wl + 1;
    for p: page_t do
      slots[taken.victim[p]].victim_done := true;
      if !taken.last then
        slots[taken.aggressor[p]].aggressor_done := true;
      end;
    end;
    for s: slot_t do
      if slots[s].valid then
        if slots[s].victim_done & slots[s].aggressor_done then
          if rel_valid then
            for p: page_t do
              assert rel_slot[p] != s "slot freed while its wordline is presented";
              if rel_aggr_ready & !rel_last then
                assert rel_aggr_slot[p] != s "slot freed while its wordline is presented";
              end;
            end;
          end;
          undefine slots[s];
          slots[s].valid := false;
          freed := freed + 1;
        end;
      end;
    end;
    undefine taken;
    taken.valid := false;
  end;

  -- rel_take
  if took then
    assert !taken.valid "second wordline taken before the first drained";
    taken.valid := true;
    taken.die := rel_die;
    taken.wl := rel_wl;
    taken.last := rel_last;
    taken.cycles := PORT_CYCLES - 1;
    taken.accepted := false;
    taken.victim := rel_slot;
    if !rel_last then
      taken.aggressor := rel_aggr_slot;
    end;
    for i := 1 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        queue[i - 1] := queue[i];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    phase := ISSUE_LP;
  end;

  -- victim queue entry of the UP completed in the cycle before
  if arriving.valid then
    assert queue_count < QUEUE_DEPTH "victim queue overflow";
    queue[queue_count].die := arriving.die;
    queue[queue_count].wl := arriving.wl;
    queue[queue_count].tag := arriving.tag;
    queue[queue_count].copied := false;
    queue[queue_count].expected := arriving.expected;
    queue_count := queue_count + 1;
  end;

  -- copy stage
  if copy then
    copies := copy_value;
    if !took then
      queue[0].copied := true;
      undefine queue[0].tag;
    end;
  end;

  -- issue counter beyond the wordline in the egress
  if took | !taken.valid | taken.accepted then
    ahead := 0;
  elsif issued & ahead < ISSUE_AHEAD then
    ahead := ahead + 1;
  end;

  -- parser
  switch parse_state
  case P_IDLE:
    if head_valid then
      assert head.header "data beat where a header was expected";
      if head.table_write then
        -- After a UP the write goes into the other bank. It would wait if
        -- that bank were taken, which the checks forbid.
        if !up_since_write | other_free then
          if up_since_write then
            target := 1 - newest;
          else
            target := newest;
          end;
          bank[target] := head.contents;
          newest := target;
          up_since_write := false;
          latest := head.contents;
          pop := true;
        end;
      else
        header := head;
        pop := true;
        read_data := tracker[head.id.die];
        parse_state := P_CHECK;
      end;
    end;

  case P_CHECK, P_WAIT:
    v := check(header, entry);
    if v != ACCEPT then
      if v = ORDER_ERROR then
        error_order := true;
      elsif v = RULE_ERROR then
        error_rule := true;
      end;
      drops := 1;
      parse_state := P_SKIP;
      undefine header;
      undefine entry;
    elsif alloc then
      -- the slot may be one that the release freed in this cycle
      assert !slots[s_alloc].valid "slot allocated while held";
      d := header.id.die;
      slots[s_alloc].valid := true;
      slots[s_alloc].die := d;
      slots[s_alloc].wl := header.id.wl;
      slots[s_alloc].page := header.id.page;
      if header.id.page = LP then
        slots[s_alloc].first := header.id.first;
        slots[s_alloc].flag := header.id.flag;
      else
        slots[s_alloc].first := entry.first;
        slots[s_alloc].flag := entry.flag;
      end;
      slots[s_alloc].complete := false;
      slots[s_alloc].victim_done := false;
      slots[s_alloc].aggressor_done := slots[s_alloc].first;
      parse_slot := s_alloc;
      parse_beats := 0;
      parse_state := P_DATA;
    else
      parse_state := P_WAIT;
    end;

  case P_DATA:
    if head_valid then
      assert !head.header "header inside a page";
      pop := true;
      k := parse_beats + 1;
      if head.tlast & k = DATA_BEATS then
        -- page complete: tracker word into the write buffer
        slots[parse_slot].complete := true;
        d := header.id.die;
        w := header.id.wl;
        f := slots[parse_slot].flag;
        e := entry;
        switch header.id.page
        case LP:
          e.state := OPEN;
          e.wl := w;
          e.page := MP;
          e.flag := f;
          e.first := header.id.first;
          open_valid := true;
          open_die := d;
        case MP:
          e.page := UP;
        case UP:
          if f = PLAIN then
            e.wl := w + 1;
            e.page := LP;
            undefine e.flag;
            e.first := false;
          else
            e.state := IDLE;
            e.wl := w;
            undefine e.page;
            undefine e.flag;
            undefine e.first;
            open_valid := false;
            undefine open_die;
          end;
          if WEAK_TAG_LATE then
            up_late := true;
          else
            up_since_write := true;
          end;
          if f = AGGRESSOR then
            for t: slot_t do
              if slots[t].valid & slots[t].die = d & slots[t].wl = w & slots[t].flag = AGGRESSOR
                 & slots[t].first = slots[parse_slot].first then
                slots[t].victim_done := true;
              end;
            end;
          else
            page_done.valid := true;
            page_done.die := d;
            page_done.wl := w;
            page_done.tag := newest;
            page_done.expected := latest;
          end;
        end;
        assert !write_valid "tracker write buffer overflow";
        write_valid := true;
        write_die := d;
        write_data := e;
        parse_state := P_IDLE;
      elsif head.tlast | k = DATA_BEATS then
        error_length := true;
        undefine slots[parse_slot];
        slots[parse_slot].valid := false;
        freed := freed + 1;
        if head.tlast then
          parse_state := P_IDLE;
        else
          parse_state := P_SKIP;
        end;
      else
        parse_beats := k;
      end;
      if parse_state != P_DATA then
        undefine parse_slot;
        parse_beats := 0;
        undefine entry;
        if parse_state = P_IDLE then
          undefine header;
        end;
      end;
    end;

  case P_SKIP:
    if head_valid then
      assert !head.header "header inside a packet";
      pop := true;
      if head.tlast then
        parse_state := P_IDLE;
      end;
    end;
  end;

  -- aggressor-only slots freed at completion
  for s: slot_t do
    if slots[s].valid then
      if slots[s].victim_done & slots[s].aggressor_done & slots[s].complete then
        undefine slots[s];
        slots[s].valid := false;
        freed := freed + 1;
      end;
    end;
  end;

  if late then
    up_since_write := true;
  end;

  -- compensation beats move on towards the lookup
  for i := 1 to LOOKUP_CYCLES - 1 do
    lookups[LOOKUP_CYCLES + 1 - i] := lookups[LOOKUP_CYCLES - i];
  end;
  undefine lookups[1];
  lookups[1].valid := issued_comp;
  if issued_comp then
    lookups[1].expected := comp_expected;
  end;
  took_last := took & (WEAK_COPY_AT_TAKE | WEAK_COPY_EARLY);
  tidy_banks();

  -- release registers for the next cycle
  if queue_count > 0 then
    rel_valid := true;
    rel_die := queue[0].die;
    rel_wl := queue[0].wl;
    for p: page_t do
      rel_slot[p] := find_slot(rel_die, rel_wl, p, false);
    end;
    rel_last := slots[rel_slot[LP]].flag = LAST;
    rel_aggr_ready := aggressor_ready(rel_die, rel_wl, rel_last);
    if rel_aggr_ready & !rel_last then
      for p: page_t do
        rel_aggr_slot[p] := find_slot(rel_die, rel_wl + 1, p, true);
      end;
    else
      undefine rel_aggr_slot;
    end;
  else
    rel_valid := false;
    undefine rel_die;
    undefine rel_wl;
    undefine rel_last;
    undefine rel_slot;
    rel_aggr_ready := false;
    undefine rel_aggr_slot;
  end;

  -- credit link: the Gray count steps once a cycle at most
  old_count := credit_count;
  assert owed + freed + drops <= CREDITS "owed credits overflow";
  owed := owed + freed + drops;
  if owed > 0 then
    owed := owed - 1;
    credit_count := (credit_count + 1) % 4;
  end;
  assert bits_changed(gray(old_count), gray(credit_count)) <= 1 "Gray count stepped by more than one bit";
  if hub_count != old_count then
    hub_count := (hub_count + 1) % 4;
    assert hub_credits < CREDITS "hub holds more than nine credits";
    hub_credits := hub_credits + 1;
  end;

  -- FIFO output register
  if pop then
    head_valid := false;
    undefine head;
  end;
  if send & !head_valid & packet.active & packet.table_write then
    undefine b;
    b.header := true;
    b.tlast := true;
    b.bad_page := false;
    b.table_write := true;
    b.contents := packet.contents;
    head := b;
    head_valid := true;
    undefine packet;
    packet.active := false;
  elsif send & !head_valid & packet.active then
    switch packet.fault
    case SHORT:
      length := 1;
    else
      length := DATA_BEATS;
    end;
    undefine b;
    b.table_write := false;
    if packet.sent = 0 then
      b.header := true;
      b.tlast := false;
      b.bad_page := packet.fault = BAD_PAGE;
      b.id := packet.id;
    else
      b.header := false;
      b.tlast := packet.sent = length;
      b.bad_page := false;
    end;
    head := b;
    head_valid := true;
    if b.tlast then
      if packet.fault = GOOD then
        hub_advance(packet.id);
      end;
      undefine packet;
      packet.active := false;
    else
      packet.sent := packet.sent + 1;
    end;
  end;
end;

ruleset send: boolean; ready: boolean do
  rule "cycle"
    !hub_can_decide() & !allocates(ready)
  ==>
  var none: slot_t;
  begin
    undefine none;
    cycle(send, ready, false, none);
  end;

  ruleset s: slot_t do
    rule "cycle that allocates a slot"
      !hub_can_decide() & allocates(ready) & (!slots[s].valid | freed_now(s, ready))
    ==>
    begin
      cycle(send, ready, true, s);
    end;
  end;
end;

-- A finished run starts again, so that the only states without a way out
-- are real deadlocks.
rule "run complete"
  all_done()
==>
begin
  assert hub_credits = CREDITS "credits lost";
  for d: die_t do
    assert sent_next[d] = WORDLINES "a wordline never left";
  end;
  restart();
end;

-- properties

invariant "deadlock: no resident wordline can finish and the waiting page has no slot"
  !(parser_waits() & !can_finish());

invariant "waiting page and free slot at a cycle boundary"
  !(parse_state = P_WAIT & free_slots() > 0);

invariant "credits: hub, in flight, owed, pages in flight and slots held make nine"
  hub_credits + (credit_count + 4 - hub_count) % 4 + owed
  + (packet.active & !packet.table_write & packet.sent = 0 ? 1 : 0)
  + (head_valid & head.header & !head.table_write ? 1 : 0)
  + (parse_state = P_CHECK | parse_state = P_WAIT ? 1 : 0)
  + (SLOTS - free_slots()) = CREDITS;

invariant "one slot per page"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].valid & slots[t].valid) ->
      !(slots[s].die = slots[t].die & slots[s].wl = slots[t].wl & slots[s].page = slots[t].page
        & slots[s].first = slots[t].first & slots[s].flag = slots[t].flag)
  end end;

invariant "no error flag from a stream without a faulty packet"
  (error_length | error_order | error_rule) -> faults_left < FAULTS;

invariant "no table is overwritten while a held wordline uses it"
  (forall i: 0..QUEUE_DEPTH - 1 do
     i < queue_count -> (queue[i].copied | bank[queue[i].tag] = queue[i].expected) end)
  & (page_done.valid -> bank[page_done.tag] = page_done.expected);

invariant "every compensation beat uses the table of the last write before its UP"
  lookups[LOOKUP_CYCLES].valid -> copies = lookups[LOOKUP_CYCLES].expected;

invariant "no write waits"
  !(parse_state = P_IDLE & head_valid & head.table_write & up_since_write
    & !bank_free(1 - newest));
