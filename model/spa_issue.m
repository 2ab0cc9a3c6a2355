-- CONSTANTS

const
  LINE_COUNT: 2;
  REQUEST_COUNT: 5;
  ENTRY_COUNT: 3;
  QUEUE_DEPTH: 2;
  CREDIT_GRANT: 1;                -- per message class
  NO_ENTRY: ENTRY_COUNT;
  HOST_IDLE: 0;

-- TYPES

type
  Line: 0..LINE_COUNT-1;
  Request: 0..REQUEST_COUNT-1;
  RequestCount: 0..REQUEST_COUNT;
  Entry: 0..ENTRY_COUNT-1;
  EntryChoice: 0..ENTRY_COUNT;    -- NO_ENTRY when none
  QueueCount: 0..QUEUE_DEPTH;
  Credit: 0..CREDIT_GRANT;
  Kind: enum { READ, WRITE };
  Class: enum { REQ, RWD };
  Status: enum { WAITING, QUEUED, ISSUED, DONE };
  HostInput: 0..2*LINE_COUNT;     -- HOST_IDLE, or 1 + 2 * line + kind
  CreditInput: 0..2;              -- none, REQ, RWD

  Fields: record
    kind: Kind;
    line: Line;
    tag: Request;                 -- host tag, in request order
  end;

  TrackerEntry: record
    valid: boolean;
    payload: Fields;
  end;

-- STATE

var
  host_valid: boolean;            -- host stream offers a request
  host_word: Fields;
  host_count: RequestCount;

  queue: array [0..QUEUE_DEPTH-1] of Fields;
  queue_count: QueueCount;
  head_valid: boolean;
  head: Fields;

  tracker: array [Entry] of TrackerEntry;
  offered: EntryChoice;
  credits: array [Class] of Credit;

  status: array [Request] of Status;
  request: array [Request] of Fields;
  link_busy: array [Entry] of boolean;
  link_owner: array [Entry] of Request;

-- HELPERS

function class_of(k: Kind): Class;
begin
  if k = READ then
    return REQ;
  endif;
  return RWD;
end;

function conflict(f: Fields): boolean;
begin
  return exists e: Entry do
    tracker[e].valid
    & tracker[e].payload.line = f.line
    & (f.kind = WRITE | tracker[e].payload.kind = WRITE)
  end;
end;

function lowest_free(mask: EntryChoice): EntryChoice;
begin
  for e: Entry do
    if !tracker[e].valid & e != mask then
      return e;
    endif;
  end;
  return NO_ENTRY;
end;

-- The entry for the next cycle is picked from this cycle's valid bits, before
-- the issue and the retire of this cycle land.
function next_offered(issue: boolean): EntryChoice;
begin
  if offered = NO_ENTRY then
    return lowest_free(NO_ENTRY);
  endif;
  if issue then
    return lowest_free(offered);
  endif;
  return offered;
end;

-- START

startstate "after reset"
begin
  host_valid := false;
  undefine host_word;
  host_count := 0;

  undefine queue;
  queue_count := 0;
  head_valid := false;
  undefine head;

  for e: Entry do
    tracker[e].valid := false;
    undefine tracker[e].payload;
    link_busy[e] := false;
    undefine link_owner[e];
  end;
  offered := 0;
  for c: Class do
    credits[c] := CREDIT_GRANT;
  end;

  for r: Request do
    status[r] := WAITING;
  end;
  undefine request;
end;

-- CORE CYCLE

ruleset host_input: HostInput; retire: EntryChoice; credit_input: CreditInput; tx_room: boolean do
  rule "core cycle"
    (host_input = HOST_IDLE | (!host_valid & host_count < REQUEST_COUNT))
    & (retire = NO_ENTRY | link_busy[retire])
    & (credit_input = 0
       | (credit_input = 1 & credits[REQ] < CREDIT_GRANT)
       | (credit_input = 2 & credits[RWD] < CREDIT_GRANT))
  ==>
  var issue: boolean;
  var dequeue: boolean;
  var bypass: boolean;
  var enqueue: boolean;
  var target: EntryChoice;
  var fields: Fields;
  begin
    -- issue decision
    issue := head_valid
           & !conflict(head)
           & offered != NO_ENTRY
           & credits[class_of(head.kind)] > 0
           & tx_room;

    -- payload write into the offered entry, every cycle
    if head_valid & offered != NO_ENTRY then
      if issue | tracker[offered].valid then
        tracker[offered].payload := head;
      endif;
    endif;

    -- link side of the issue
    if issue then
      if tracker[offered].valid then
        error "tracker entry overwritten while valid";
      endif;
      if link_busy[offered] then
        error "link tag reused while outstanding";
      endif;
      for r: Request do
        if r < head.tag & status[r] = QUEUED then
          error "request issued ahead of an older one";
        endif;
        if r < head.tag & status[r] = ISSUED then
          if request[r].line = head.line & (head.kind = WRITE | request[r].kind = WRITE) then
            error "request issued past an older conflicting request";
          endif;
        endif;
      end;
      link_busy[offered] := true;
      link_owner[offered] := head.tag;
      status[head.tag] := ISSUED;
      credits[class_of(head.kind)] := credits[class_of(head.kind)] - 1;
    endif;

    -- next offered entry
    target := offered;
    offered := next_offered(issue);
    if issue then
      tracker[target].valid := true;
    endif;

    -- completion retires by link tag
    if retire != NO_ENTRY then
      status[link_owner[retire]] := DONE;
      link_busy[retire] := false;
      undefine link_owner[retire];
      tracker[retire].valid := false;
      undefine tracker[retire].payload;
    endif;
    for e: Entry do
      if !tracker[e].valid then
        undefine tracker[e].payload;
      endif;
    end;

    -- credits returned by the partner
    if credit_input = 1 then
      credits[REQ] := credits[REQ] + 1;
    elsif credit_input = 2 then
      credits[RWD] := credits[RWD] + 1;
    endif;

    -- request queue, dequeue before enqueue, bypass when empty
    dequeue := (issue | !head_valid) & queue_count > 0;
    bypass := host_valid & (issue | !head_valid) & queue_count = 0;
    enqueue := host_valid & !bypass & !dequeue & queue_count < QUEUE_DEPTH;
    if issue | !head_valid then
      head_valid := false;
      undefine head;
    endif;
    if dequeue then
      head_valid := true;
      head := queue[0];
      for i := 0 to QUEUE_DEPTH - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    endif;
    if bypass then
      head_valid := true;
      head := host_word;
    endif;
    if enqueue then
      queue[queue_count] := host_word;
      queue_count := queue_count + 1;
    endif;
    if bypass | enqueue then
      status[host_word.tag] := QUEUED;
      host_valid := false;
      undefine host_word;
    endif;

    -- host offers its next request
    if host_input != HOST_IDLE then
      fields.line := (host_input - 1) / 2;
      if (host_input - 1) % 2 = 0 then
        fields.kind := READ;
      else
        fields.kind := WRITE;
      endif;
      fields.tag := host_count;
      request[host_count] := fields;
      host_valid := true;
      host_word := fields;
      host_count := host_count + 1;
    endif;
  end;
end;

-- PROPERTIES

invariant "valid entry keeps its payload"
  forall e: Entry do
    tracker[e].valid -> link_busy[e] & tracker[e].payload = request[link_owner[e]]
  end;

invariant "one valid entry per host tag"
  forall a: Entry do forall b: Entry do
    a != b & tracker[a].valid & tracker[b].valid
    -> tracker[a].payload.tag != tracker[b].payload.tag
  end end;

liveness "every request completes"
  host_count = REQUEST_COUNT
  & (forall r: Request do status[r] = DONE end);
