-- SIZES
const
  LINES: 2;
  REQUESTERS: 2;
  ENTRIES: 2;                   -- prefetch buffer
  TRACKERS: 2;                  -- prefetch tracker
  CREDITS: 2;                   -- REQUEST_CREDITS
  RESERVE: 0;                   -- cfg_demand_reserve
  VERSIONS: 1;                  -- changes to one line in a run

type
  Line: scalarset(LINES);
  Requester: scalarset(REQUESTERS);
  Entry: scalarset(ENTRIES);
  Tracker: scalarset(TRACKERS);
  Version: 0..VERSIONS;
  Credit: 0..CREDITS;

  DemandState: enum { D_IDLE, D_QUEUED, D_SENT, D_ATTACHED, D_OWED_ERR };
  TrackerState: enum { T_FREE, T_WAITING, T_SENT };
  PortState: enum { P_FREE, P_HELD, P_DATA };

  Demand: record
    state: DemandState;
    line: Line;
    need: Version;              -- oldest data the answer may carry
    entry: Tracker;             -- when attached
  end;

  BufferEntry: record
    valid: boolean;
    line: Line;
    version: Version;
  end;

  TrackerEntry: record
    state: TrackerState;
    line: Line;
    cancelled: boolean;
    attached: boolean;
    owner: Requester;
  end;

  PortTag: record
    state: PortState;
    line: Line;
    version: Version;
    failed: boolean;
  end;

  Pending: record
    valid: boolean;
    version: Version;
  end;

-- STATE
var
  link_up: boolean;
  credits: Credit;
  demand: array [Requester] of Demand;
  buffer: array [Entry] of BufferEntry;
  tracker: array [Tracker] of TrackerEntry;
  demand_tag: array [Requester] of PortTag;
  prefetch_tag: array [Tracker] of PortTag;
  memory: array [Line] of Version;
  write_ordered: array [Line] of Pending;    -- ordered at memory, address not yet presented
  presented: array [Line] of Version;
  snoop_queued: array [Line] of Pending;     -- at the port, not yet taken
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

procedure clear_buffer_entry(e: Entry);
begin
  buffer[e].valid := false;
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
end;

procedure clear_tag(var tag: PortTag);
begin
  tag.state := P_FREE;
  undefine tag.line;
  undefine tag.version;
  tag.failed := false;
end;

procedure answer(r: Requester; version: Version; failed: boolean);
begin
  assert demand[r].state != D_IDLE "answer for a demand not in flight";
  if !failed then
    assert version >= demand[r].need "answer older than a write or snoop before the demand";
  endif;
  demand[r].state := D_IDLE;
  undefine demand[r].line;
  undefine demand[r].need;
  undefine demand[r].entry;
end;

-- A write address or a snoop frees the buffer entry of the line and cancels the tracker entry.
procedure cancel_line(l: Line);
begin
  for e: Entry do
    if buffer[e].valid & buffer[e].line = l then
      clear_buffer_entry(e);
    endif;
  endfor;
  for t: Tracker do
    if tracker[t].state != T_FREE & tracker[t].line = l then
      tracker[t].cancelled := true;
    endif;
  endfor;
end;

procedure send(var tag: PortTag; l: Line);
begin
  assert tag.state = P_FREE "request with a tag that the port still holds";
  assert credits > 0 "request without a credit";
  credits := credits - 1;
  tag.state := P_HELD;
  tag.line := l;
end;

-- HOST DEMAND
ruleset r: Requester; l: Line do
  rule "host demand"
    link_up & demand[r].state = D_IDLE
  ==>
  var hit: boolean;
  var matched: boolean;
  begin
    demand[r].line := l;
    demand[r].need := max_version(presented[l], snooped[l]);
    demand[r].state := D_QUEUED;
    hit := false;
    matched := false;

    for e: Entry do
      if buffer[e].valid & buffer[e].line = l then
        hit := true;
        answer(r, buffer[e].version, false);
        clear_buffer_entry(e);
      endif;
    endfor;

    if !hit then
      for t: Tracker do
        if tracker[t].state != T_FREE & tracker[t].line = l then
          assert !matched "two tracker entries for one line";
          matched := true;
          if tracker[t].state = T_SENT & !tracker[t].cancelled & !tracker[t].attached then
            tracker[t].attached := true;
            tracker[t].owner := r;
            demand[r].state := D_ATTACHED;
            demand[r].entry := t;
          elsif tracker[t].state = T_WAITING then
            clear_tracker_entry(t);
          endif;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- HOST WRITE
ruleset l: Line do
  rule "write ordered at memory"
    memory[l] < VERSIONS & !write_ordered[l].valid
  ==>
  begin
    memory[l] := memory[l] + 1;
    write_ordered[l].valid := true;
    write_ordered[l].version := memory[l];
  end;

  rule "host write address"
    write_ordered[l].valid
  ==>
  begin
    presented[l] := write_ordered[l].version;
    write_ordered[l].valid := false;
    undefine write_ordered[l].version;
    cancel_line(l);
  end;
endruleset;

-- PREFETCH ISSUE
ruleset t: Tracker; l: Line do
  rule "prefetch issue"
    link_up & tracker[t].state = T_FREE
    & !exists e: Entry do buffer[e].valid & buffer[e].line = l endexists
    & !exists u: Tracker do tracker[u].state != T_FREE & tracker[u].line = l endexists
  ==>
  begin
    tracker[t].state := T_WAITING;
    tracker[t].line := l;
  end;
endruleset;

-- M2S REQUESTS
ruleset r: Requester do
  rule "M2S demand"
    link_up & demand[r].state = D_QUEUED & credits > 0
  ==>
  begin
    send(demand_tag[r], demand[r].line);
    demand[r].state := D_SENT;
  end;
endruleset;

ruleset t: Tracker do
  rule "M2S prefetch"
    link_up & tracker[t].state = T_WAITING & !tracker[t].cancelled
    & !exists r: Requester do demand[r].state = D_QUEUED endexists
    & credits > RESERVE + 1
  ==>
  begin
    send(prefetch_tag[t], tracker[t].line);
    tracker[t].state := T_SENT;
  end;

  rule "drop cancelled prefetch before issue"
    tracker[t].state = T_WAITING & tracker[t].cancelled
  ==>
  begin
    clear_tracker_entry(t);
  end;
endruleset;

-- PORT CONTROLLER
-- The port returns the credit when it forwards a request, and memory is read at that point.
ruleset r: Requester; failed: boolean do
  rule "port forwards demand"
    link_up & demand_tag[r].state = P_HELD
  ==>
  begin
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;
    demand_tag[r].state := P_DATA;
    demand_tag[r].version := memory[demand_tag[r].line];
    demand_tag[r].failed := failed;
  end;
endruleset;

ruleset t: Tracker; failed: boolean do
  rule "port forwards prefetch"
    link_up & prefetch_tag[t].state = P_HELD
  ==>
  begin
    assert credits < CREDITS "credit returned twice";
    credits := credits + 1;
    prefetch_tag[t].state := P_DATA;
    prefetch_tag[t].version := memory[prefetch_tag[t].line];
    prefetch_tag[t].failed := failed;
  end;
endruleset;

ruleset l: Line do
  rule "memory changed behind the port"
    memory[l] < VERSIONS
  ==>
  begin
    memory[l] := memory[l] + 1;
    if link_up then
      snoop_queued[l].valid := true;
      snoop_queued[l].version := memory[l];
    endif;
  end;
endruleset;

-- S2M DATA
ruleset r: Requester do
  rule "S2M demand fill"
    link_up & demand_tag[r].state = P_DATA
  ==>
  begin
    assert demand[r].state = D_SENT "S2M data for a demand tag not in flight";
    assert demand[r].line = demand_tag[r].line "S2M data for another line";
    answer(r, demand_tag[r].version, demand_tag[r].failed);
    clear_tag(demand_tag[r]);
  end;
endruleset;

ruleset t: Tracker; v: Entry do
  rule "S2M prefetch fill"
    link_up & prefetch_tag[t].state = P_DATA
    & (!buffer[v].valid | forall e: Entry do buffer[e].valid endforall)
  ==>
  var owner: Requester;
  begin
    assert tracker[t].state = T_SENT "S2M data for a prefetch tag not in flight";
    assert tracker[t].line = prefetch_tag[t].line "S2M data for another line";

    if tracker[t].attached then
      owner := tracker[t].owner;
      assert demand[owner].state = D_ATTACHED & demand[owner].entry = t "attached demand lost";
      answer(owner, prefetch_tag[t].version, prefetch_tag[t].failed);
    endif;

    if !tracker[t].cancelled & !prefetch_tag[t].failed then
      buffer[v].valid := true;
      buffer[v].line := tracker[t].line;
      buffer[v].version := prefetch_tag[t].version;
    endif;

    clear_tracker_entry(t);
    clear_tag(prefetch_tag[t]);
  end;
endruleset;

-- SNOOPS
ruleset l: Line do
  rule "back-invalidate snoop"
    link_up & snoop_queued[l].valid
  ==>
  begin
    snooped[l] := max_version(snooped[l], snoop_queued[l].version);
    snoop_queued[l].valid := false;
    undefine snoop_queued[l].version;
    cancel_line(l);
  end;
endruleset;

-- LINK RESET AND LINK DOWN
rule "link reset"
  link_up
==>
begin
  link_up := false;
  credits := 0;
  for r: Requester do
    if demand[r].state != D_IDLE then
      demand[r].state := D_OWED_ERR;
      undefine demand[r].entry;
    endif;
    clear_tag(demand_tag[r]);
  endfor;
  for e: Entry do
    clear_buffer_entry(e);
  endfor;
  for t: Tracker do
    clear_tracker_entry(t);
    clear_tag(prefetch_tag[t]);
  endfor;
  for l: Line do
    snoop_queued[l].valid := false;
    undefine snoop_queued[l].version;
  endfor;
end;

ruleset r: Requester do
  rule "error answer"
    !link_up & demand[r].state = D_OWED_ERR
  ==>
  begin
    answer(r, 0, true);
  end;
endruleset;

rule "link reset release"
  !link_up & forall r: Requester do demand[r].state != D_OWED_ERR endforall
==>
begin
  link_up := true;
  credits := CREDITS;
end;

-- RESET
startstate "reset"
begin
  link_up := true;
  credits := CREDITS;
  for r: Requester do
    demand[r].state := D_IDLE;
    undefine demand[r].line;
    undefine demand[r].need;
    undefine demand[r].entry;
    clear_tag(demand_tag[r]);
  endfor;
  for e: Entry do
    clear_buffer_entry(e);
  endfor;
  for t: Tracker do
    clear_tracker_entry(t);
    clear_tag(prefetch_tag[t]);
  endfor;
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
  !link_up | credits + held_credits() = CREDITS;

invariant "a demand tag is held only by a sent demand"
  forall r: Requester do
    (demand_tag[r].state != P_FREE) = (demand[r].state = D_SENT)
  endforall;

invariant "a prefetch tag is held only by a sent prefetch"
  forall t: Tracker do
    (prefetch_tag[t].state != P_FREE) = (tracker[t].state = T_SENT)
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

invariant "one owner per line"
  forall l: Line do copies(l) <= 1 endforall;

-- ORDER AND DATA
invariant "buffer data is never older than a cancel that reached the channel"
  forall e: Entry do
    buffer[e].valid
    -> buffer[e].version >= presented[buffer[e].line]
       & buffer[e].version >= snooped[buffer[e].line]
  endforall;

invariant "a demand is attached only to an uncancelled entry or one cancelled after it"
  forall r: Requester do
    demand[r].state = D_ATTACHED
    -> prefetch_tag[demand[r].entry].state != P_DATA
       | prefetch_tag[demand[r].entry].failed
       | prefetch_tag[demand[r].entry].version >= demand[r].need
  endforall;

-- PROGRESS
liveness "every demand can be answered"
  forall r: Requester do demand[r].state = D_IDLE endforall;
