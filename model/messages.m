-- Heulandite-PCR slot, credit and release protocol between hub and egress
--
-- A page stands for 512 beats as a header and two data beats, and the FIFO
-- holds two beats, so it is shorter than a page as the real one (64 beats)
-- is. A table write carries its own number as its contents, so the all-zero
-- table of a core reset is number 0. Each die has two wordlines, and the one
-- faulty packet is always a UP. The core reset itself and the clear of error
-- flags are left out of this model.

const
  DIES: 2;
  WORDLINES: 2;
  SLOTS: 8;
  CREDITS: 9;
  FIFO_DEPTH: 2;
  DATA_BEATS: 2;
  QUEUE_DEPTH: 3;
  FAULTS: 1;
  HUB_RESETS: 1;
  TABLE_WRITES: 2;

  -- Set by make for the second run: another die may open as soon as the LP
  -- of a wordline marked last has gone in, as the plan first had it.
  WEAK_RULE: false;

  -- Set by make for the failing runs of the table banks: a bank stays taken
  -- until its wordline's compensation page has left, or the copy is skipped
  -- when the tag names the bank copied last.
  WEAK_BANK_FREE: false;
  WEAK_COPY_SKIP: false;

type
  die_t: scalarset(DIES);
  slot_t: scalarset(SLOTS);
  wl_t: 0..WORDLINES - 1;
  wl_next_t: 0..WORDLINES;
  page_t: enum { LP, MP, UP };
  flag_t: enum { PLAIN, LAST, AGGRESSOR };
  fault_t: enum { GOOD, SHORT, LONG, BAD_PAGE };
  verdict_t: enum { ACCEPT, DUPLICATE, ORDER_ERROR, RULE_ERROR };
  die_state_t: enum { NEVER, IDLE, OPEN };
  parse_t: enum { AT_HEADER, IN_PAGE, SKIPPING };
  bank_t: 0..1;

  -- number of the write whose contents a table holds, 0 for the all-zero
  -- table of a core reset
  table_t: 0..TABLE_WRITES;

  page_id_t: record
    valid: boolean;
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
    id: page_id_t;
    fault: fault_t;
    sent: 0..DATA_BEATS + 1;
  end;

  -- one entry of the order macro
  order_t: record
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

  issue_t: record
    valid: boolean;
    die: die_t;
    wl: wl_t;
    last: boolean;
    victim: array [page_t] of slot_t;
    tag: bank_t;
    copied: boolean;
    expected: table_t;
  end;

  drain_t: record
    valid: boolean;
    die: die_t;
    wl: wl_t;
    last: boolean;
    victim: array [page_t] of slot_t;
    aggressor: array [page_t] of slot_t;
    tag: bank_t;
    expected: table_t;
  end;

var
  -- hub
  hub: array [die_t] of hub_die_t;
  hub_credits: 0..CREDITS;
  packet: packet_t;
  resume: page_id_t;
  replay: page_id_t;
  faults_left: 0..FAULTS;
  resets_left: 0..HUB_RESETS;
  writes_sent: 0..TABLE_WRITES;
  -- last write sent after the last finished page, and its resend
  write_since_page: table_t;
  replay_write: table_t;

  -- FIFO and credit link
  fifo: array [0..FIFO_DEPTH - 1] of beat_t;
  fifo_count: 0..FIFO_DEPTH;
  credit_init: boolean;
  recounted: boolean;
  owed: 0..CREDITS;

  -- parser and tracker
  parse_state: parse_t;
  parse_slot: slot_t;
  parse_beats: 0..DATA_BEATS;
  order: array [die_t] of order_t;
  error_length: boolean;
  error_order: boolean;
  error_rule: boolean;

  -- table banks, the newest-bank pointer and the UP-since-write bit
  bank: array [bank_t] of table_t;
  newest: bank_t;
  up_since_write: boolean;

  -- write that a UP completing now must use
  latest: table_t;

  -- engine copies and, for the skipped copy only, the bank copied last
  copies: table_t;
  copied_bank: bank_t;

  -- scoreboard and egress
  slots: array [slot_t] of slot_entry_t;
  queue: array [0..QUEUE_DEPTH - 1] of victim_t;
  queue_count: 0..QUEUE_DEPTH;
  issue: issue_t;
  drain: drain_t;

  -- next victim wordline expected at the port, per die
  sent_next: array [die_t] of wl_next_t;

-- FIFO

procedure push(b: beat_t);
begin
  assert fifo_count < FIFO_DEPTH "FIFO overflow";
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i := 1 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      fifo[i - 1] := fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

function headers_in_fifo(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].header & !fifo[i].table_write then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- slots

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

function wordline_slot(d: die_t; w: wl_t; p: page_t; aggressor: boolean): boolean;
begin
  return exists s: slot_t do
    slots[s].valid & slots[s].die = d & slots[s].wl = w & slots[s].page = p
    & slots[s].complete
    & (aggressor -> !slots[s].first)
    & (!aggressor -> slots[s].flag != AGGRESSOR)
  end;
end;

-- Associative match on die and wordline alone is ambiguous: a wordline sent as
-- aggressor only is still held when its die reopens at it with first set.
-- The victim match excludes aggressor-only slots, the aggressor match first.
function find_slot(d: die_t; w: wl_t; p: page_t; aggressor: boolean): slot_t;
var found: slot_t;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if slots[s].valid & slots[s].die = d & slots[s].wl = w & slots[s].page = p
       & (aggressor -> !slots[s].first)
       & (!aggressor -> slots[s].flag != AGGRESSOR) then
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
  return wordline_slot(d, w + 1, LP, true) & wordline_slot(d, w + 1, MP, true)
         & wordline_slot(d, w + 1, UP, true);
end;

procedure check_read(s: slot_t; d: die_t; w: wl_t; p: page_t);
begin
  assert slots[s].valid "read of a free slot";
  assert slots[s].die = d & slots[s].wl = w & slots[s].page = p "read of a slot that holds another page";
  assert slots[s].complete "read of a slot that is still written";
end;

-- credit link

procedure return_credits(n: 0..CREDITS);
begin
  -- Frees before the recount are in its free-slot count.
  if !(credit_init & !recounted) then
    assert owed + n <= CREDITS "owed credits overflow";
    owed := owed + n;
  end;
end;

procedure free_slot(s: slot_t);
begin
  assert slots[s].valid "free of a free slot";
  undefine slots[s];
  slots[s].valid := false;
end;

procedure release_done();
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then
      if slots[s].victim_done & slots[s].aggressor_done then
        if issue.valid then
          assert !(slots[s].die = issue.die & slots[s].wl = issue.wl & slots[s].flag != AGGRESSOR)
            "slot freed while its wordline is issued";
        end;
        free_slot(s);
        n := n + 1;
      end;
    end;
  end;
  return_credits(n);
end;

-- table banks

-- A bank is taken by every held wordline tagged with it until its copy.
function bank_free(b: bank_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if (!queue[i].copied | WEAK_BANK_FREE) & queue[i].tag = b then
        return false;
      end;
    end;
  end;
  if issue.valid then
    if (!issue.copied | WEAK_BANK_FREE) & issue.tag = b then
      return false;
    end;
  end;
  if WEAK_BANK_FREE & drain.valid then
    if drain.tag = b then
      return false;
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

procedure load_copies(tag: bank_t);
begin
  if !(WEAK_COPY_SKIP & !isundefined(copied_bank) & tag = copied_bank) then
    copies := bank[tag];
  end;
  if WEAK_COPY_SKIP then
    copied_bank := tag;
  end;
end;

-- The head of the queue is copied once no wordline is in the egress: in the
-- cycle after the previous release, or as it becomes head with the egress
-- empty. The message model has no cycles, so the copy is part of the event.
procedure copy_head();
begin
  if drain.valid then
    return;
  end;
  if issue.valid then
    if !issue.copied then
      load_copies(issue.tag);
      issue.copied := true;
      if !WEAK_BANK_FREE then
        undefine issue.tag;
      end;
    end;
  elsif queue_count > 0 then
    if !queue[0].copied then
      load_copies(queue[0].tag);
      queue[0].copied := true;
      if !WEAK_BANK_FREE then
        undefine queue[0].tag;
      end;
    end;
  end;
  tidy_banks();
end;

-- tracker

function recent_is(d: die_t; w: wl_t; p: page_t): boolean;
begin
  switch order[d].state
  case NEVER:
    return false;
  case IDLE:
    return order[d].wl = w & p = UP;
  else
    switch order[d].page
    case MP:
      return order[d].wl = w & p = LP;
    case UP:
      return order[d].wl = w & p = MP;
    else
      -- an open die expecting an LP has just finished a plain UP
      return order[d].wl = w + 1 & p = UP;
    end;
  end;
end;

function switch_allowed(d: die_t): boolean;
begin
  if order[d].state = OPEN then
    return true;
  end;
  for e: die_t do
    if e != d & order[e].state = OPEN then
      if !WEAK_RULE then
        return false;
      end;
      if order[e].page = LP then
        return false;
      end;
      if order[e].flag != LAST then
        return false;
      end;
    end;
  end;
  return true;
end;

function check(b: beat_t): verdict_t;
begin
  -- page code 3 never equals a completed page
  if !b.bad_page & recent_is(b.id.die, b.id.wl, b.id.page) then
    return DUPLICATE;
  end;
  if !switch_allowed(b.id.die) then
    return RULE_ERROR;
  end;
  if b.bad_page then
    return ORDER_ERROR;
  end;
  if order[b.id.die].state != OPEN then
    if b.id.page = LP & b.id.first then
      return ACCEPT;
    end;
    return ORDER_ERROR;
  end;
  if order[b.id.die].wl != b.id.wl | order[b.id.die].page != b.id.page then
    return ORDER_ERROR;
  end;
  if b.id.page = LP then
    if b.id.first then
      return ORDER_ERROR;
    end;
  elsif b.id.flag != order[b.id.die].flag then
    return ORDER_ERROR;
  end;
  return ACCEPT;
end;

procedure complete_page(s: slot_t);
var d: die_t;
var w: wl_t;
var f: flag_t;
begin
  slots[s].complete := true;
  d := slots[s].die;
  w := slots[s].wl;
  f := slots[s].flag;

  switch slots[s].page
  case LP:
    order[d].state := OPEN;
    order[d].wl := w;
    order[d].page := MP;
    order[d].flag := f;
    order[d].first := slots[s].first;
  case MP:
    order[d].page := UP;
  case UP:
    if f = PLAIN then
      order[d].wl := w + 1;
      order[d].page := LP;
      undefine order[d].flag;
      order[d].first := false;
    else
      order[d].state := IDLE;
      order[d].wl := w;
      undefine order[d].page;
      undefine order[d].flag;
      undefine order[d].first;
    end;

    -- Every completed UP sets the bit, an aggressor-only one too, although
    -- only a victim takes a tag.
    up_since_write := true;

    -- wordline complete
    if f = AGGRESSOR then
      for t: slot_t do
        if slots[t].valid & slots[t].die = d & slots[t].wl = w & slots[t].flag = AGGRESSOR
           & slots[t].first = slots[s].first then
          slots[t].victim_done := true;
        end;
      end;
      release_done();
    else
      assert queue_count < QUEUE_DEPTH "victim queue overflow";
      queue[queue_count].die := d;
      queue[queue_count].wl := w;
      queue[queue_count].tag := newest;
      queue[queue_count].copied := false;
      queue[queue_count].expected := latest;
      queue_count := queue_count + 1;
      copy_head();
    end;
  end;
end;

-- deadlock flag

function parser_waits(): boolean;
begin
  return parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
         & check(fifo[0]) = ACCEPT & free_slots() = 0;
end;

function can_finish(): boolean;
var last: boolean;
begin
  if drain.valid then
    return true;
  end;
  if issue.valid then
    return aggressor_ready(issue.die, issue.wl, issue.last);
  end;
  if queue_count = 0 then
    return false;
  end;
  last := slots[find_slot(queue[0].die, queue[0].wl, LP, false)].flag = LAST;
  return aggressor_ready(queue[0].die, queue[0].wl, last);
end;

-- hub

function hub_may_open(d: die_t): boolean;
begin
  for e: die_t do
    if e != d & hub[e].in_run then
      if !WEAK_RULE then
        return false;
      end;
      if hub[e].page = LP then
        return false;
      end;
      if hub[e].flag != LAST then
        return false;
      end;
    end;
  end;
  return true;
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

procedure send_header(id: page_id_t; fault: fault_t);
var b: beat_t;
begin
  undefine b;
  b.table_write := false;
  b.header := true;
  b.tlast := false;
  b.bad_page := fault = BAD_PAGE;
  b.id := id;
  push(b);
  hub_credits := hub_credits - 1;
  packet.active := true;
  packet.id := id;
  packet.fault := fault;
  packet.sent := 0;
end;

procedure send_write(contents: table_t);
var b: beat_t;
begin
  undefine b;
  b.header := true;
  b.tlast := true;
  b.bad_page := false;
  b.table_write := true;
  b.contents := contents;
  push(b);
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
    switch id.flag
    case PLAIN:
      hub[d].next_wl := id.wl + 1;
      hub[d].page := LP;
      hub[d].first := false;
      undefine hub[d].flag;
    case LAST:
      hub[d].next_wl := id.wl + 1;
      hub[d].in_run := false;
      undefine hub[d].page;
      undefine hub[d].flag;
      undefine hub[d].first;
    case AGGRESSOR:
      hub[d].in_run := false;
      undefine hub[d].page;
      undefine hub[d].flag;
      undefine hub[d].first;
    end;
  end;
end;

-- puts the hub back to just before its last finished page
procedure hub_rollback(id: page_id_t);
var d: die_t;
begin
  d := id.die;
  hub[d].next_wl := id.wl;
  if id.page = LP & id.first then
    hub[d].in_run := false;
    undefine hub[d].page;
    undefine hub[d].flag;
    undefine hub[d].first;
  elsif id.page = LP then
    hub[d].in_run := true;
    hub[d].page := LP;
    hub[d].first := false;
    undefine hub[d].flag;
  else
    hub[d].in_run := true;
    hub[d].page := id.page;
    hub[d].flag := id.flag;
    hub[d].first := id.first;
  end;
  replay := id;
end;

startstate "reset"
begin
  undefine hub;
  for d: die_t do
    hub[d].next_wl := 0;
    hub[d].in_run := false;
    order[d].state := NEVER;
    undefine order[d].wl;
    undefine order[d].page;
    undefine order[d].flag;
    undefine order[d].first;
    sent_next[d] := 0;
  end;
  hub_credits := CREDITS;
  undefine packet;
  packet.active := false;
  undefine resume;
  resume.valid := false;
  undefine replay;
  replay.valid := false;
  faults_left := FAULTS;
  resets_left := HUB_RESETS;
  writes_sent := 0;
  write_since_page := 0;
  replay_write := 0;

  undefine fifo;
  fifo_count := 0;
  credit_init := false;
  recounted := true;
  owed := 0;

  parse_state := AT_HEADER;
  undefine parse_slot;
  parse_beats := 0;
  error_length := false;
  error_order := false;
  error_rule := false;

  undefine bank;
  bank[0] := 0;
  newest := 0;
  up_since_write := false;
  latest := 0;
  copies := 0;
  undefine copied_bank;

  undefine slots;
  for s: slot_t do
    slots[s].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine issue;
  issue.valid := false;
  undefine drain;
  drain.valid := false;
end;

-- hub rules

ruleset d: die_t; f: flag_t; fault: fault_t do
  rule "hub sends a page header"
    !credit_init & !packet.active & !replay.valid & replay_write = 0 & fifo_count < FIFO_DEPTH
    & hub_credits > 0 & hub_page_allowed(d, f)
    -- only a UP's drop could touch a tag
    & (fault = GOOD | faults_left > 0 & hub[d].in_run & hub[d].page = UP)
  ==>
  var id: page_id_t;
  begin
    id.valid := true;
    id.die := d;
    id.wl := hub[d].next_wl;
    id.flag := f;
    if hub[d].in_run then
      id.page := hub[d].page;
      id.first := hub[d].page != LP & hub[d].first;
    else
      id.page := LP;
      id.first := true;
    end;
    if fault != GOOD then
      faults_left := faults_left - 1;
    end;
    send_header(id, fault);
  end;
end;

rule "hub resends its last finished page"
  !credit_init & !packet.active & replay.valid & fifo_count < FIFO_DEPTH & hub_credits > 0
==>
begin
  send_header(replay, GOOD);
  undefine replay;
  replay.valid := false;
end;

-- The hub resends from its last finished page, so a write sent after that
-- page is resent after it. Only the last such write is kept, because the
-- writes before it would land in the same bank.
rule "hub sends a table write"
  !credit_init & !packet.active & !replay.valid & replay_write = 0 & fifo_count < FIFO_DEPTH
  & writes_sent < TABLE_WRITES
==>
begin
  writes_sent := writes_sent + 1;
  write_since_page := writes_sent;
  send_write(writes_sent);
end;

rule "hub resends its table write"
  !credit_init & !packet.active & !replay.valid & replay_write > 0 & fifo_count < FIFO_DEPTH
==>
begin
  send_write(replay_write);
  replay_write := 0;
end;

rule "hub sends a data beat"
  !credit_init & packet.active & fifo_count < FIFO_DEPTH
==>
var b: beat_t;
var length: 1..DATA_BEATS + 1;
begin
  switch packet.fault
  case SHORT:
    length := 1;
  case LONG:
    length := DATA_BEATS + 1;
  else
    length := DATA_BEATS;
  end;
  packet.sent := packet.sent + 1;
  undefine b;
  b.table_write := false;
  b.header := false;
  b.tlast := packet.sent = length;
  b.bad_page := false;
  push(b);
  if b.tlast then
    -- A faulty copy moves the hub nowhere: it sends the good page next.
    if packet.fault = GOOD then
      hub_advance(packet.id);
      resume := packet.id;
      write_since_page := 0;
    end;
    undefine packet;
    packet.active := false;
  end;
end;

-- Owed credits reach the hub together. The link steps one at a time, which
-- the pipeline model checks, but here the order of single returns adds
-- states and no behaviour.
rule "credits returned to the hub"
  !credit_init & owed > 0
==>
begin
  assert hub_credits + owed <= CREDITS "hub holds more than nine credits";
  hub_credits := hub_credits + owed;
  owed := 0;
end;

-- Reset of the hub domain alone. The FIFO is flushed on both sides, the
-- parser drops its packet and the credit counts restart.
rule "hub reset"
  resets_left > 0 & !credit_init
==>
begin
  resets_left := resets_left - 1;
  undefine fifo;
  fifo_count := 0;
  undefine packet;
  packet.active := false;
  hub_credits := 0;
  owed := 0;
  credit_init := true;
  recounted := false;
  if parse_state = IN_PAGE then
    free_slot(parse_slot);
  end;
  parse_state := AT_HEADER;
  undefine parse_slot;
  parse_beats := 0;
end;

rule "core side recounts credits"
  credit_init & !recounted
==>
begin
  owed := free_slots() + 1;
  recounted := true;
end;

rule "credit init falls"
  credit_init & recounted
==>
begin
  credit_init := false;
  if resume.valid then
    hub_rollback(resume);
  end;
  replay_write := write_since_page;
end;

-- parser rules

rule "parser drops a header"
  parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
  & check(fifo[0]) != ACCEPT
==>
begin
  switch check(fifo[0])
  case ORDER_ERROR:
    error_order := true;
  case RULE_ERROR:
    error_rule := true;
  else
  end;
  return_credits(1);
  pop();
  parse_state := SKIPPING;
end;

ruleset s: slot_t do
  rule "parser allocates a slot"
    parse_state = AT_HEADER & fifo_count > 0 & fifo[0].header & !fifo[0].table_write
    & check(fifo[0]) = ACCEPT & !slots[s].valid
  ==>
  var d: die_t;
  begin
    d := fifo[0].id.die;
    slots[s].valid := true;
    slots[s].die := d;
    slots[s].wl := fifo[0].id.wl;
    slots[s].page := fifo[0].id.page;
    if fifo[0].id.page = LP then
      slots[s].first := fifo[0].id.first;
      slots[s].flag := fifo[0].id.flag;
    else
      slots[s].first := order[d].first;
      slots[s].flag := order[d].flag;
    end;
    slots[s].complete := false;
    slots[s].victim_done := false;
    slots[s].aggressor_done := slots[s].first;
    parse_state := IN_PAGE;
    parse_slot := s;
    parse_beats := 0;
    pop();
  end;
end;

-- A write goes into the newest bank until a UP completes, and then into a
-- free bank. Where both are free either may be taken.
ruleset b: bank_t do
  rule "parser takes a table write"
    parse_state = AT_HEADER & fifo_count > 0 & fifo[0].table_write
    & (up_since_write ? bank_free(b) : b = newest)
  ==>
  begin
    bank[b] := fifo[0].contents;
    newest := b;
    up_since_write := false;
    latest := fifo[0].contents;
    pop();
    tidy_banks();
  end;
end;

rule "parser writes a data beat"
  parse_state = IN_PAGE & fifo_count > 0 & !fifo[0].header
==>
var k: 1..DATA_BEATS;
var tlast: boolean;
begin
  k := parse_beats + 1;
  tlast := fifo[0].tlast;
  pop();
  if tlast & k = DATA_BEATS then
    complete_page(parse_slot);
    parse_state := AT_HEADER;
  elsif tlast | k = DATA_BEATS then
    -- short page, or a long one seen at its last beat without tlast
    error_length := true;
    free_slot(parse_slot);
    return_credits(1);
    if tlast then
      parse_state := AT_HEADER;
    else
      parse_state := SKIPPING;
    end;
  else
    parse_beats := k;
  end;
  if parse_state != IN_PAGE then
    undefine parse_slot;
    parse_beats := 0;
  end;
end;

rule "parser skips a data beat"
  parse_state = SKIPPING & fifo_count > 0 & !fifo[0].header
==>
begin
  if fifo[0].tlast then
    parse_state := AT_HEADER;
  end;
  pop();
end;

rule "parser meets a data beat between packets"
  parse_state = AT_HEADER & fifo_count > 0 & !fifo[0].header
==>
begin
  error "data beat where a header was expected";
end;

rule "parser meets a header inside a packet"
  parse_state != AT_HEADER & fifo_count > 0 & fifo[0].header
==>
begin
  error "header inside a packet";
end;

-- release rules

rule "sequencer takes the oldest victim"
  !issue.valid & queue_count > 0
==>
var d: die_t;
var w: wl_t;
begin
  d := queue[0].die;
  w := queue[0].wl;
  issue.valid := true;
  issue.die := d;
  issue.wl := w;
  issue.copied := queue[0].copied;
  issue.expected := queue[0].expected;
  if !queue[0].copied | WEAK_BANK_FREE then
    issue.tag := queue[0].tag;
  end;
  for p: page_t do
    issue.victim[p] := find_slot(d, w, p, false);
    check_read(issue.victim[p], d, w, p);
  end;
  issue.last := slots[issue.victim[LP]].flag = LAST;
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      queue[i - 1] := queue[i];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  copy_head();
end;

rule "sequencer reads the compensation page"
  issue.valid & !drain.valid
  & aggressor_ready(issue.die, issue.wl, issue.last)
==>
begin
  drain.valid := true;
  drain.die := issue.die;
  drain.wl := issue.wl;
  drain.last := issue.last;
  drain.expected := issue.expected;
  if WEAK_BANK_FREE then
    drain.tag := issue.tag;
  end;
  for p: page_t do
    check_read(issue.victim[p], issue.die, issue.wl, p);
    drain.victim[p] := issue.victim[p];
    if !issue.last then
      drain.aggressor[p] := find_slot(issue.die, issue.wl + 1, p, true);
      check_read(drain.aggressor[p], issue.die, issue.wl + 1, p);
    end;
  end;
  undefine issue;
  issue.valid := false;
end;

rule "last beat of a wordline accepted"
  drain.valid
==>
begin
  assert drain.wl = sent_next[drain.die] "wordlines of a die left out of order";
  sent_next[drain.die] := drain.wl + 1;
  for p: page_t do
    slots[drain.victim[p]].victim_done := true;
    if !drain.last then
      slots[drain.aggressor[p]].aggressor_done := true;
    end;
  end;
  undefine drain;
  drain.valid := false;
  release_done();
  copy_head();
end;

rule "all work done"
  !packet.active & !replay.valid & replay_write = 0 & fifo_count = 0 & !credit_init & owed = 0
  & free_slots() = SLOTS & !issue.valid & !drain.valid & queue_count = 0
  & (forall d: die_t do !hub[d].in_run & hub[d].next_wl = WORDLINES end)
==>
begin
  assert hub_credits = CREDITS "credits lost";
  for d: die_t do
    assert sent_next[d] = WORDLINES "a wordline never left";
  end;
end;

-- properties

invariant "deadlock: no resident wordline can finish and the waiting page has no slot"
  !(parser_waits() & !can_finish());

invariant "credits: hub, owed, pages in the FIFO and slots held make nine"
  credit_init | hub_credits + owed + headers_in_fifo() + (SLOTS - free_slots()) = CREDITS;

invariant "one slot per page"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].valid & slots[t].valid) ->
      !(slots[s].die = slots[t].die & slots[s].wl = slots[t].wl & slots[s].page = slots[t].page
        & slots[s].first = slots[t].first & slots[s].flag = slots[t].flag)
  end end;

invariant "no error flag from a stream without a faulty packet"
  (error_length | error_order | error_rule) -> faults_left < FAULTS;

invariant "one die open"
  WEAK_RULE | !(exists d: die_t do exists e: die_t do
    d != e & order[d].state = OPEN & order[e].state = OPEN end end);

invariant "no table is overwritten while a held wordline uses it"
  (forall i: 0..QUEUE_DEPTH - 1 do
     i < queue_count -> (queue[i].copied | bank[queue[i].tag] = queue[i].expected) end)
  & (issue.valid -> (issue.copied | bank[issue.tag] = issue.expected));

invariant "every compensation uses the table of the last write before its UP"
  drain.valid -> copies = drain.expected;

invariant "no write waits"
  !(parse_state = AT_HEADER & fifo_count > 0 & fifo[0].table_write & up_since_write
    & !(exists b: bank_t do bank_free(b) end));
