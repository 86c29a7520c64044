-- SIZES
const
  LINES: 2;
  REQUESTERS: 2;
  ENTRIES: 1;                   -- prefetch buffer, full with two lines
  TRACKERS: 2;                  -- prefetch tracker
  FILL_DEPTH: 1;                -- fill queue
  CREDITS: 2;                   -- REQUEST_CREDITS
  RESERVE: 0;                   -- cfg_demand_reserve
  VERSIONS: 1;                  -- changes to one line in a run
  WRITTEN_LINE: 1;              -- the host writes only this line
  SNOOPED_LINE: 2;              -- the device changes only this line
  DEMAND_CHOICES: REQUESTERS * LINES;
  TAGS: REQUESTERS + TRACKERS;

type
  Line: 1..LINES;
  LineOrNone: 0..LINES;
  Requester: 1..REQUESTERS;
  Entry: 1..ENTRIES;
  EntryOrNone: 0..ENTRIES;
  Tracker: 1..TRACKERS;
  TrackerOrNone: 0..TRACKERS;
  TagOrNone: 0..TAGS;           -- 1 to REQUESTERS are demand tags, the rest prefetch tags
  Version: 0..VERSIONS;
  Credit: 0..CREDITS;

  DemandState: enum { D_IDLE, D_LOOKUP, D_HIT, D_QUEUED, D_SENT, D_ATTACHED };
  TrackerState: enum { T_FREE, T_WAITING, T_SENT, T_FILL };
  PortState: enum { P_FREE, P_HELD, P_DATA };

  Demand: record
    state: DemandState;
    line: Line;
    need: Version;
    entry: Tracker;             -- when attached
  end;

  BufferEntry: record
    valid: boolean;
    pinned: boolean;
    line: Line;
    version: Version;
  end;

  TrackerEntry: record
    state: TrackerState;
    line: Line;
    cancelled: boolean;
    attached: boolean;
    owner: Requester;
    version: Version;           -- while the line waits in the fill queue
  end;

  PortTag: record
    state: PortState;
    line: Line;
    version: Version;
  end;

  LineRegister: record
    valid: boolean;
    line: Line;
  end;

  FillRegister: record
    tag: TagOrNone;
    version: Version;
  end;

  HitRegister: record
    valid: boolean;
    requester: Requester;
    entry: Entry;
  end;

  Pending: record
    valid: boolean;
    version: Version;
  end;

-- STATE
var
  -- pipeline registers
  demand_in: record valid: boolean; requester: Requester; end;
  write_in: LineRegister;
  snoop_in: LineRegister;
  fill_in: FillRegister;
  hit_read: HitRegister;

  -- tables
  buffer: array [Entry] of BufferEntry;
  tracker: array [Tracker] of TrackerEntry;
  fill_queue: array [1..FILL_DEPTH] of Tracker;
  fill_count: 0..FILL_DEPTH;
  waiting: array [1..TRACKERS] of Tracker;     -- arbiter queue, prefetches not yet sent
  waiting_count: 0..TRACKERS;
  demand: array [Requester] of Demand;
  credits: Credit;

  -- port controller and memory
  demand_tag: array [Requester] of PortTag;
  prefetch_tag: array [Tracker] of PortTag;
  memory: array [Line] of Version;
  write_ordered: array [Line] of Pending;
  presented: array [Line] of Version;
  snoop_queued: array [Line] of Pending;
  snooped: array [Line] of Version;

-- FUNCTIONS
function max_version(a: Version; b: Version): Version;
begin
  if a > b then return a; else return b; endif;
end;

function held_credits(): Credit;
var count: Credit;
begin
  count := 0;
  for r: Requester do
    if demand_tag[r].state = P_HELD then count := count + 1; endif;
  endfor;
  for t: Tracker do
    if prefetch_tag[t].state = P_HELD then count := count + 1; endif;
  endfor;
  return count;
end;

function copies(l: Line): 0..ENTRIES + TRACKERS;
var count: 0..ENTRIES + TRACKERS;
begin
  count := 0;
  for e: Entry do
    if buffer[e].valid & buffer[e].line = l then count := count + 1; endif;
  endfor;
  for t: Tracker do
    if tracker[t].state != T_FREE & tracker[t].line = l then count := count + 1; endif;
  endfor;
  return count;
end;

function queued_in_fill(t: Tracker): boolean;
begin
  for i: 1..FILL_DEPTH do
    if i <= fill_count & fill_queue[i] = t then return true; endif;
  endfor;
  return false;
end;

procedure clear_buffer_entry(e: Entry);
begin
  buffer[e].valid := false;
  buffer[e].pinned := false;
  undefine buffer[e].line;
  undefine buffer[e].version;
end;

procedure clear_tracker_entry(t: Tracker);
begin
  tracker[t].state := T_FREE;
  tracker[t].cancelled := false;
  tracker[t].attached := false;
  undefine tracker[t].line;
  undefine tracker[t].owner;
  undefine tracker[t].version;
end;

procedure clear_tag(var tag: PortTag);
begin
  tag.state := P_FREE;
  undefine tag.line;
  undefine tag.version;
end;

procedure answer(r: Requester; l: Line; version: Version);
begin
  assert demand[r].state != D_IDLE "answer for a demand not in flight";
  assert demand[r].line = l "answer with another line";
  assert version >= demand[r].need "answer older than a write or snoop before the demand";
  demand[r].state := D_IDLE;
  undefine demand[r].line;
  undefine demand[r].need;
  undefine demand[r].entry;
end;

procedure remove_waiting(t: Tracker);
var found: boolean;
begin
  found := false;
  for i: 1..TRACKERS do
    if i <= waiting_count then
      if waiting[i] = t then found := true; endif;
      if found & i < waiting_count then waiting[i] := waiting[i + 1]; endif;
    endif;
  endfor;
  assert found "prefetch not in the arbiter queue";
  undefine waiting[waiting_count];
  waiting_count := waiting_count - 1;
end;

procedure pop_fill();
begin
  for i: 1..FILL_DEPTH do
    if i < fill_count then fill_queue[i] := fill_queue[i + 1]; endif;
  endfor;
  undefine fill_queue[fill_count];
  fill_count := fill_count - 1;
end;

procedure send(var tag: PortTag; l: Line);
begin
  assert tag.state = P_FREE "request with a tag that the port still holds";
  assert credits > 0 "request without a credit";
  credits := credits - 1;
  tag.state := P_HELD;
  tag.line := l;
end;

-- CORE CYCLE
-- Inputs of the cycle: a demand (requester and line), a write address, a snoop, an S2M
-- fill and a prefetch candidate. Snoops and
-- fills are taken in any core cycle, which covers every phase of the link clock.
ruleset demand_choice: 0..DEMAND_CHOICES; write_choice: LineOrNone;
        snoop_choice: LineOrNone; fill_choice: TagOrNone;
        prefetch_choice: LineOrNone do
  rule "core cycle"
    (demand_choice = 0 | demand[(demand_choice - 1) / LINES + 1].state = D_IDLE)
    & (write_choice = 0 | write_ordered[write_choice].valid)
    & (snoop_choice = 0 | snoop_queued[snoop_choice].valid)
    & (fill_choice = 0
       | fill_choice <= REQUESTERS & demand_tag[fill_choice].state = P_DATA
       | fill_choice > REQUESTERS & prefetch_tag[fill_choice - REQUESTERS].state = P_DATA)
  ==>
  var
    buffer_cancel: array [Entry] of boolean;
    tracker_cancel: array [Tracker] of boolean;
    hit_entry: EntryOrNone;
    matched: TrackerOrNone;
    drop_waiting: TrackerOrNone;
    sent_demand: boolean;
    sent_prefetch: TrackerOrNone;
    free_entry: boolean;
    victim: EntryOrNone;
    new_tracker: TrackerOrNone;
    r: Requester;
    l: Line;
    t: Tracker;
    head: Tracker;
    owner: Requester;
    old_buffer: array [Entry] of BufferEntry;
    old_tracker: array [Tracker] of TrackerEntry;
    old_fill_count: 0..FILL_DEPTH;
  begin
    old_buffer := buffer;
    old_tracker := tracker;
    old_fill_count := fill_count;

    -- CANCEL SEARCH
    -- Write and snoop addresses are searched ahead of the demand in the same cycle.
    for e: Entry do
      buffer_cancel[e] := buffer[e].valid
        & (write_in.valid & buffer[e].line = write_in.line
           | snoop_in.valid & buffer[e].line = snoop_in.line);
    endfor;
    for u: Tracker do
      tracker_cancel[u] := tracker[u].state != T_FREE
        & (write_in.valid & tracker[u].line = write_in.line
           | snoop_in.valid & tracker[u].line = snoop_in.line);
    endfor;

    -- DEMAND SEARCH
    hit_entry := 0;
    matched := 0;
    drop_waiting := 0;
    if demand_in.valid then
      r := demand_in.requester;
      l := demand[r].line;
      for e: Entry do
        if buffer[e].valid & !buffer[e].pinned & !buffer_cancel[e] & buffer[e].line = l then
          hit_entry := e;
        endif;
      endfor;
      if hit_entry = 0 then
        for u: Tracker do
          if tracker[u].state != T_FREE & tracker[u].line = l then
            matched := u;
          endif;
        endfor;
      endif;
    endif;

    -- REQUEST ARBITER
    -- Demands go first. A cancelled prefetch at the head is dropped instead of sent.
    sent_demand := false;
    sent_prefetch := 0;
    for q: Requester do
      if !sent_demand & demand[q].state = D_QUEUED & credits > 0 then
        sent_demand := true;
        send(demand_tag[q], demand[q].line);
        demand[q].state := D_SENT;
      endif;
    endfor;
    if !sent_demand & waiting_count > 0 then
      head := waiting[1];
      if tracker[head].cancelled then
        remove_waiting(head);
        clear_tracker_entry(head);
      elsif credits > RESERVE + 1 then
        sent_prefetch := head;
        remove_waiting(head);
        send(prefetch_tag[head], tracker[head].line);
        tracker[head].state := T_SENT;
      endif;
    endif;

    -- SRAM PORT
    -- A hit read takes the port ahead of the fill queue. A fill replaces neither a pinned
    -- entry nor the entry that the demand matches in this cycle.
    if hit_read.valid then
      assert buffer[hit_read.entry].pinned "hit read of an entry that is not pinned";
      answer(hit_read.requester, buffer[hit_read.entry].line, buffer[hit_read.entry].version);
      clear_buffer_entry(hit_read.entry);
      hit_read.valid := false;
      undefine hit_read.requester;
      undefine hit_read.entry;
    elsif fill_count > 0 then
      head := fill_queue[1];
      if tracker[head].cancelled | tracker_cancel[head] then
        pop_fill();
        clear_tracker_entry(head);
      else
        free_entry := exists e: Entry do !old_buffer[e].valid & !old_buffer[e].pinned endexists;
        victim := 0;
        for e: Entry do
          if victim = 0 & !old_buffer[e].pinned & e != hit_entry
             & (!old_buffer[e].valid | !free_entry) then
            victim := e;
          endif;
        endfor;
        if victim != 0 then
          pop_fill();
          buffer[victim].valid := true;
          buffer[victim].line := tracker[head].line;
          buffer[victim].version := tracker[head].version;
          buffer_cancel[victim] := false;
          clear_tracker_entry(head);
        endif;
      endif;
    endif;

    -- DEMAND DECISION
    -- A prefetch that the arbiter sends in this cycle is no longer dropped by the demand.
    if demand_in.valid then
      if hit_entry != 0 then
        buffer[hit_entry].pinned := true;
        hit_read.valid := true;
        hit_read.requester := r;
        hit_read.entry := hit_entry;
        demand[r].state := D_HIT;
      elsif matched != 0
            & old_tracker[matched].state = T_FILL
            & !old_tracker[matched].cancelled & !tracker_cancel[matched] then
        answer(r, l, old_tracker[matched].version);
      elsif matched != 0
            & tracker[matched].state = T_SENT & matched != sent_prefetch
            & !tracker[matched].cancelled & !tracker_cancel[matched]
            & !tracker[matched].attached then
        tracker[matched].attached := true;
        tracker[matched].owner := r;
        demand[r].state := D_ATTACHED;
        demand[r].entry := matched;
      else
        if matched != 0 & tracker[matched].state = T_WAITING then
          drop_waiting := matched;
        endif;
        demand[r].state := D_QUEUED;
      endif;
    endif;

    -- CANCEL UPDATE
    -- A cancelled entry that a demand has pinned keeps its data for the read.
    for e: Entry do
      if buffer_cancel[e] then
        if buffer[e].pinned then
          buffer[e].valid := false;
        else
          clear_buffer_entry(e);
        endif;
      endif;
    endfor;
    for u: Tracker do
      if tracker_cancel[u] & tracker[u].state != T_FREE then
        tracker[u].cancelled := true;
      endif;
    endfor;
    if drop_waiting != 0 & tracker[drop_waiting].state = T_WAITING then
      remove_waiting(drop_waiting);
      clear_tracker_entry(drop_waiting);
    endif;

    -- FILL REGISTER
    -- A fill sees a cancel and an attach of its own cycle.
    if fill_in.tag != 0 & fill_in.tag <= REQUESTERS then
      r := fill_in.tag;
      assert demand[r].state = D_SENT "S2M data for a demand tag not in flight";
      answer(r, demand[r].line, fill_in.version);
    elsif fill_in.tag != 0 then
      t := fill_in.tag - REQUESTERS;
      assert tracker[t].state = T_SENT "S2M data for a prefetch tag not in flight";
      if tracker[t].attached then
        owner := tracker[t].owner;
        assert demand[owner].state = D_ATTACHED & demand[owner].entry = t "attached demand lost";
        answer(owner, tracker[t].line, fill_in.version);
        clear_tracker_entry(t);
      elsif tracker[t].cancelled | old_fill_count = FILL_DEPTH then
        clear_tracker_entry(t);
      else
        tracker[t].state := T_FILL;
        tracker[t].version := fill_in.version;
        fill_count := fill_count + 1;
        fill_queue[fill_count] := t;
      endif;
    endif;

    -- PREFETCH ISSUE
    -- The duplicate filter and the free entry choice see the tables as they were at the
    -- start of the cycle.
    if prefetch_choice != 0
       & !exists e: Entry do old_buffer[e].valid & old_buffer[e].line = prefetch_choice endexists
       & !exists u: Tracker do old_tracker[u].state != T_FREE & old_tracker[u].line = prefetch_choice endexists then
      new_tracker := 0;
      for u: Tracker do
        if new_tracker = 0 & old_tracker[u].state = T_FREE & tracker[u].state = T_FREE then
          new_tracker := u;
        endif;
      endfor;
      if new_tracker != 0 then
        tracker[new_tracker].state := T_WAITING;
        tracker[new_tracker].line := prefetch_choice;
        waiting_count := waiting_count + 1;
        waiting[waiting_count] := new_tracker;
      endif;
    endif;

    -- INPUT REGISTERS
    snoop_in.valid := snoop_choice != 0;
    undefine snoop_in.line;
    if snoop_choice != 0 then
      snoop_in.line := snoop_choice;
      snooped[snoop_choice] := snoop_queued[snoop_choice].version;
      snoop_queued[snoop_choice].valid := false;
      undefine snoop_queued[snoop_choice].version;
    endif;

    fill_in.tag := fill_choice;
    undefine fill_in.version;
    if fill_choice != 0 & fill_choice <= REQUESTERS then
      fill_in.version := demand_tag[fill_choice].version;
      clear_tag(demand_tag[fill_choice]);
    elsif fill_choice != 0 then
      fill_in.version := prefetch_tag[fill_choice - REQUESTERS].version;
      clear_tag(prefetch_tag[fill_choice - REQUESTERS]);
    endif;

    write_in.valid := write_choice != 0;
    undefine write_in.line;
    if write_choice != 0 then
      write_in.line := write_choice;
      presented[write_choice] := write_ordered[write_choice].version;
      write_ordered[write_choice].valid := false;
      undefine write_ordered[write_choice].version;
    endif;

    demand_in.valid := demand_choice != 0;
    undefine demand_in.requester;
    if demand_choice != 0 then
      r := (demand_choice - 1) / LINES + 1;
      l := (demand_choice - 1) % LINES + 1;
      demand_in.requester := r;
      demand[r].state := D_LOOKUP;
      demand[r].line := l;
      demand[r].need := max_version(presented[l], snooped[l]);
    endif;
  endrule;
endruleset;

-- HOST WRITE ORDERING
ruleset l: Line do
  rule "write ordered at memory"
    l = WRITTEN_LINE & memory[l] < VERSIONS & !write_ordered[l].valid
  ==>
  begin
    memory[l] := memory[l] + 1;
    write_ordered[l].valid := true;
    write_ordered[l].version := memory[l];
  end;
endruleset;

-- PORT CONTROLLER
-- The port returns the credit when it forwards a request, and memory is read at that point.
ruleset r: Requester do
  rule "port forwards demand"
    demand_tag[r].state = P_HELD
  ==>
  begin
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;
    demand_tag[r].state := P_DATA;
    demand_tag[r].version := memory[demand_tag[r].line];
  end;
endruleset;

ruleset t: Tracker do
  rule "port forwards prefetch"
    prefetch_tag[t].state = P_HELD
  ==>
  begin
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;
    prefetch_tag[t].state := P_DATA;
    prefetch_tag[t].version := memory[prefetch_tag[t].line];
  end;
endruleset;

ruleset l: Line do
  rule "memory changed behind the port"
    l = SNOOPED_LINE & memory[l] < VERSIONS & !snoop_queued[l].valid
  ==>
  begin
    memory[l] := memory[l] + 1;
    snoop_queued[l].valid := true;
    snoop_queued[l].version := memory[l];
  end;
endruleset;

-- RESET
startstate "reset"
begin
  demand_in.valid := false;
  undefine demand_in.requester;
  write_in.valid := false;
  undefine write_in.line;
  snoop_in.valid := false;
  undefine snoop_in.line;
  fill_in.tag := 0;
  undefine fill_in.version;
  hit_read.valid := false;
  undefine hit_read.requester;
  undefine hit_read.entry;
  for e: Entry do
    clear_buffer_entry(e);
  endfor;
  for t: Tracker do
    clear_tracker_entry(t);
    clear_tag(prefetch_tag[t]);
  endfor;
  undefine fill_queue;
  fill_count := 0;
  undefine waiting;
  waiting_count := 0;
  for r: Requester do
    demand[r].state := D_IDLE;
    undefine demand[r].line;
    undefine demand[r].need;
    undefine demand[r].entry;
    clear_tag(demand_tag[r]);
  endfor;
  credits := CREDITS;
  for l: Line do
    memory[l] := 0;
    presented[l] := 0;
    snooped[l] := 0;
    write_ordered[l].valid := false;
    undefine write_ordered[l].version;
    snoop_queued[l].valid := false;
    undefine snoop_queued[l].version;
  endfor;
end;

-- OWNERSHIP
invariant "credits are conserved"
  credits + held_credits() = CREDITS;

invariant "a demand tag is held only by a sent demand"
  forall r: Requester do
    (demand_tag[r].state != P_FREE | fill_in.tag = r)
    = (demand[r].state = D_SENT)
  endforall;

invariant "a prefetch tag is held only by a sent prefetch"
  forall t: Tracker do
    (prefetch_tag[t].state != P_FREE | fill_in.tag = REQUESTERS + t)
    = (tracker[t].state = T_SENT)
  endforall;

invariant "an attached demand and its entry name each other"
  forall r: Requester do
    demand[r].state = D_ATTACHED
    -> tracker[demand[r].entry].state = T_SENT
       & tracker[demand[r].entry].attached
       & tracker[demand[r].entry].owner = r
  endforall
  & forall t: Tracker do
    tracker[t].attached
    -> demand[tracker[t].owner].state = D_ATTACHED & demand[tracker[t].owner].entry = t
  endforall;

invariant "the fill queue holds exactly the lines waiting for the SRAM"
  forall t: Tracker do
    (tracker[t].state = T_FILL) = queued_in_fill(t)
  endforall;

invariant "one owner per line"
  forall l: Line do copies(l) <= 1 endforall;

invariant "a pinned entry holds the line of its demand until the read"
  forall e: Entry do
    buffer[e].pinned
    -> hit_read.valid & hit_read.entry = e
       & buffer[e].line = demand[hit_read.requester].line
  endforall;

-- ORDER AND DATA
invariant "buffer data is never older than a cancel that reached the lookup"
  forall e: Entry do
    buffer[e].valid
    -> (buffer[e].version >= presented[buffer[e].line]
        | write_in.valid & write_in.line = buffer[e].line)
       & (buffer[e].version >= snooped[buffer[e].line]
          | snoop_in.valid & snoop_in.line = buffer[e].line)
  endforall;

-- PROGRESS
liveness "every demand can be answered"
  forall r: Requester do demand[r].state = D_IDLE endforall;
