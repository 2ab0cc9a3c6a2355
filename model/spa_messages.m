-- CONSTANTS

const
  LINE_COUNT: 2;
  REQUEST_COUNT: 3;
  ENTRY_COUNT: 2;
  CREDIT_GRANT: 1;                -- per message class
  SEQ_MOD: 4;                     -- stands for the 7-bit flit sequence number
  REPLAY_DEPTH: 3;                -- unacknowledged flits, at most SEQ_MOD - 1
  CHANNEL_DEPTH: 2;

-- TYPES

type
  Line: scalarset(LINE_COUNT);
  Request: 0..REQUEST_COUNT-1;
  RequestCount: 0..REQUEST_COUNT;
  Entry: scalarset(ENTRY_COUNT);
  Value: 0..REQUEST_COUNT;        -- 0 is the initial line, n+1 the data of request n
  Credit: 0..CREDIT_GRANT;
  Seq: 0..SEQ_MOD-1;
  ReplayCount: 0..REPLAY_DEPTH;
  ChannelCount: 0..CHANNEL_DEPTH;

  Side: enum { BLOCK, EXPANDER };
  Kind: enum { READ, WRITE };
  Class: enum { REQ, RWD };
  FlitKind: enum { MEM_RD, MEM_WR, WRITE_DATA, CMP, MEM_DATA, READ_DATA, CREDIT, NULL, RETRY };
  HostState: enum { QUEUED, ISSUED, DONE, VOID };
  DataState: enum { IDLE, WAIT_DATA, DISCARD_DATA };

  Flit: record
    kind: FlitKind;
    seq: Seq;                     -- NULL and RETRY carry none
    ack: Seq;                     -- next sequence number the sender expects
    tag: Entry;
    line: Line;
    value: Value;
    class: Class;
    bad: boolean;                 -- CRC error on the wire
    stale: boolean;               -- completion of a request accepted before link initialisation
  end;

  LinkState: record
    tx_seq: Seq;
    replay: array [0..REPLAY_DEPTH-1] of Flit;   -- oldest first
    replay_count: ReplayCount;
    replay_next: ReplayCount;     -- next flit to send again, replay_count when not replaying
    rx_expected: Seq;
    retry_sent: boolean;
    retry_due: boolean;
    ack_due: boolean;
  end;

  Channel: record
    flits: array [0..CHANNEL_DEPTH-1] of Flit;
    count: ChannelCount;
  end;

  HostRequest: record
    state: HostState;
    kind: Kind;
    line: Line;
    expected: Value;
    checked: boolean;
  end;

  TrackerEntry: record
    valid: boolean;
    kind: Kind;
    line: Line;
    host_tag: Request;
  end;

  PendingRequest: record
    valid: boolean;
    kind: Kind;
    line: Line;
    value: Value;
    stale: boolean;
  end;

-- STATE

var
  host: array [Request] of HostRequest;
  host_count: RequestCount;
  shadow: array [Line] of Value;
  shadow_known: array [Line] of boolean;

  queue_head: RequestCount;
  tracker: array [Entry] of TrackerEntry;
  credits: array [Class] of Credit;
  rx_data: DataState;
  rx_data_tag: Entry;
  quiet: boolean;
  reset_done: boolean;

  link: array [Side] of LinkState;
  channel: array [Side] of Channel;
  faults_left: 0..1;

  pending: array [Entry] of PendingRequest;
  buffered: array [Class] of Credit;
  write_wait: boolean;
  write_tag: Entry;
  write_line: Line;
  memory: array [Line] of Value;

-- HELPERS

function other(s: Side): Side;
begin
  if s = BLOCK then
    return EXPANDER;
  endif;
  return BLOCK;
end;

function class_of(k: Kind): Class;
begin
  if k = READ then
    return REQ;
  endif;
  return RWD;
end;

function can_send(s: Side; n: ReplayCount): boolean;
begin
  return link[s].replay_next = link[s].replay_count
       & link[s].replay_count + n <= REPLAY_DEPTH
       & channel[s].count + n <= CHANNEL_DEPTH;
end;

function new_flit(k: FlitKind): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := k;
  f.bad := false;
  f.stale := false;
  return f;
end;

procedure transmit(s: Side; f: Flit);
var g: Flit;
begin
  g := f;
  g.ack := link[s].rx_expected;
  g.bad := false;
  channel[s].flits[channel[s].count] := g;
  channel[s].count := channel[s].count + 1;
  link[s].ack_due := false;
end;

procedure send(s: Side; f: Flit);
var g: Flit;
begin
  g := f;
  g.seq := link[s].tx_seq;
  link[s].replay[link[s].replay_count] := g;
  link[s].replay_count := link[s].replay_count + 1;
  link[s].replay_next := link[s].replay_count;
  link[s].tx_seq := (link[s].tx_seq + 1) % SEQ_MOD;
  transmit(s, g);
end;

procedure pop(s: Side);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    channel[s].flits[i] := channel[s].flits[i + 1];
  end;
  undefine channel[s].flits[CHANNEL_DEPTH - 1];
  channel[s].count := channel[s].count - 1;
end;

procedure take_ack(s: Side; ack: Seq);
var oldest: Seq;
var acked: 0..SEQ_MOD-1;
begin
  oldest := (link[s].tx_seq + SEQ_MOD - link[s].replay_count) % SEQ_MOD;
  acked := (ack + SEQ_MOD - oldest) % SEQ_MOD;
  assert acked <= link[s].replay_count "acknowledge outside the replay window";
  if acked > 0 then
    for i := 0 to REPLAY_DEPTH - 1 do
      if i + acked < link[s].replay_count then
        link[s].replay[i] := link[s].replay[i + acked];
      else
        undefine link[s].replay[i];
      endif;
    end;
    link[s].replay_count := link[s].replay_count - acked;
    if link[s].replay_next > acked then
      link[s].replay_next := link[s].replay_next - acked;
    else
      link[s].replay_next := 0;
    endif;
  endif;
end;

procedure retire(e: Entry);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure host_response(e: Entry; value: Value);
var t: Request;
begin
  t := tracker[e].host_tag;
  assert host[t].state = ISSUED "response for a host tag that is not outstanding";
  if host[t].kind = READ & host[t].checked then
    assert value = host[t].expected "read returned data other than the newest older write";
  endif;
  host[t].state := DONE;
  retire(e);
end;

function conflict(k: Kind; l: Line): boolean;
begin
  return exists e: Entry do
    tracker[e].valid & tracker[e].line = l & (k = WRITE | tracker[e].kind = WRITE)
  end;
end;

function head_ready(): boolean;
begin
  if quiet | queue_head = host_count then
    return false;
  endif;
  return credits[class_of(host[queue_head].kind)] > 0
       & !conflict(host[queue_head].kind, host[queue_head].line);
end;

function old_traffic(): boolean;
begin
  return (exists e: Entry do pending[e].valid & pending[e].stale end)
       | (exists i: 0..REPLAY_DEPTH-1 do
            i < link[EXPANDER].replay_count & link[EXPANDER].replay[i].stale end)
       | (exists i: 0..CHANNEL_DEPTH-1 do
            i < channel[EXPANDER].count & channel[EXPANDER].flits[i].stale end);
end;

-- MESSAGE HANDLING

procedure block_deliver(f: Flit);
begin
  if rx_data != IDLE then
    if f.kind != READ_DATA then
      error "read header not followed by its data";
    endif;
    if rx_data = WAIT_DATA then
      host_response(rx_data_tag, f.value);
    endif;
    rx_data := IDLE;
    undefine rx_data_tag;
    return;
  endif;

  switch f.kind
  case CREDIT:
    if credits[f.class] = CREDIT_GRANT then
      error "credit returned beyond the grant";
    endif;
    credits[f.class] := credits[f.class] + 1;
  case CMP:
    if !quiet then
      assert !f.stale "completion from before link initialisation reached the tracker";
      if !tracker[f.tag].valid | tracker[f.tag].kind != WRITE then
        error "write completion for an entry without a write";
      endif;
      host_response(f.tag, 0);
    endif;
  case MEM_DATA:
    if quiet then
      rx_data := DISCARD_DATA;
    else
      assert !f.stale "completion from before link initialisation reached the tracker";
      if !tracker[f.tag].valid | tracker[f.tag].kind != READ then
        error "read completion for an entry without a read";
      endif;
      rx_data := WAIT_DATA;
      rx_data_tag := f.tag;
    endif;
  else
    error "unexpected message at the block";
  endswitch;
end;

procedure accept_request(c: Class; t: Entry);
begin
  if buffered[c] = CREDIT_GRANT then
    error "request sent without a credit";
  endif;
  buffered[c] := buffered[c] + 1;
  if pending[t].valid | (write_wait & write_tag = t) then
    error "link tag reused while outstanding";
  endif;
end;

procedure expander_deliver(f: Flit);
begin
  if write_wait then
    if f.kind != WRITE_DATA then
      error "MEM_WR not followed by its data";
    endif;
    pending[write_tag].valid := true;
    pending[write_tag].kind := WRITE;
    pending[write_tag].line := write_line;
    pending[write_tag].value := f.value;
    pending[write_tag].stale := false;
    write_wait := false;
    undefine write_tag;
    undefine write_line;
    return;
  endif;

  switch f.kind
  case MEM_RD:
    accept_request(REQ, f.tag);
    pending[f.tag].valid := true;
    pending[f.tag].kind := READ;
    pending[f.tag].line := f.line;
    pending[f.tag].stale := false;
  case MEM_WR:
    accept_request(RWD, f.tag);
    write_wait := true;
    write_tag := f.tag;
    write_line := f.line;
  else
    error "unexpected message at the expander";
  endswitch;
end;

-- START

startstate "link up"
begin
  undefine host;
  host_count := 0;
  for l: Line do
    shadow[l] := 0;
    shadow_known[l] := true;
    memory[l] := 0;
  end;

  queue_head := 0;
  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
    undefine pending[e];
    pending[e].valid := false;
  end;
  for c: Class do
    credits[c] := CREDIT_GRANT;
    buffered[c] := 0;
  end;
  rx_data := IDLE;
  undefine rx_data_tag;
  quiet := false;
  reset_done := false;

  for s: Side do
    undefine link[s];
    link[s].tx_seq := 0;
    link[s].replay_count := 0;
    link[s].replay_next := 0;
    link[s].rx_expected := 0;
    link[s].retry_sent := false;
    link[s].retry_due := false;
    link[s].ack_due := false;
    undefine channel[s];
    channel[s].count := 0;
  end;
  faults_left := 1;

  write_wait := false;
  undefine write_tag;
  undefine write_line;
end;

-- HOST

-- The host sends only into an empty request queue. Requests behind the head
-- take no part in issue, so this loses no ordering case.
ruleset k: Kind; l: Line do
  rule "host sends request"
    host_count < REQUEST_COUNT & queue_head = host_count
  ==>
  begin
    host[host_count].state := QUEUED;
    host[host_count].kind := k;
    host[host_count].line := l;
    host[host_count].checked := k = READ & shadow_known[l];
    if host[host_count].checked then
      host[host_count].expected := shadow[l];
    endif;
    if k = WRITE then
      shadow[l] := host_count + 1;
      shadow_known[l] := true;
    endif;
    host_count := host_count + 1;
  end;
end;

rule "host idle"
  host_count = REQUEST_COUNT
  & (forall t: Request do host[t].state = DONE | host[t].state = VOID end)
==>
begin
end;

-- BLOCK ISSUE

ruleset e: Entry do
  rule "block issues head"
    !tracker[e].valid
    & head_ready()
    & can_send(BLOCK, (host[queue_head].kind = WRITE) ? 2 : 1)
  ==>
  var f: Flit;
  begin
    tracker[e].valid := true;
    tracker[e].kind := host[queue_head].kind;
    tracker[e].line := host[queue_head].line;
    tracker[e].host_tag := queue_head;
    credits[class_of(tracker[e].kind)] := credits[class_of(tracker[e].kind)] - 1;

    if tracker[e].kind = READ then
      f := new_flit(MEM_RD);
    else
      f := new_flit(MEM_WR);
    endif;
    f.tag := e;
    f.line := tracker[e].line;
    send(BLOCK, f);
    if tracker[e].kind = WRITE then
      f := new_flit(WRITE_DATA);
      f.value := queue_head + 1;
      send(BLOCK, f);
    endif;

    host[queue_head].state := ISSUED;
    queue_head := queue_head + 1;
  end;
end;

-- Old requests may still complete after link initialisation. The quiet time
-- must cover their delivery to the block, replays included, not only the
-- expander's completion time.
rule "quiet time ends"
  quiet & !old_traffic()
==>
begin
  quiet := false;
end;

rule "core reset"
  !reset_done & host_count > 0
==>
begin
  reset_done := true;
  quiet := true;

  for t: Request do
    if t < host_count then
      if host[t].state = QUEUED | host[t].state = ISSUED then
        if host[t].kind = WRITE then
          shadow_known[host[t].line] := false;
        endif;
        host[t].state := VOID;
      endif;
    endif;
  end;
  queue_head := host_count;
  for e: Entry do
    retire(e);
  end;
  rx_data := IDLE;
  undefine rx_data_tag;

  if write_wait then
    buffered[RWD] := buffered[RWD] - 1;
    write_wait := false;
    undefine write_tag;
    undefine write_line;
  endif;
  for e: Entry do
    if pending[e].valid then
      pending[e].stale := true;
    endif;
  end;

  for s: Side do
    undefine link[s];
    link[s].tx_seq := 0;
    link[s].replay_count := 0;
    link[s].replay_next := 0;
    link[s].rx_expected := 0;
    link[s].retry_sent := false;
    link[s].retry_due := false;
    link[s].ack_due := false;
    undefine channel[s];
    channel[s].count := 0;
  end;

  -- Link initialisation grants what the expander's buffers can take now.
  for c: Class do
    credits[c] := CREDIT_GRANT - buffered[c];
  end;
end;

-- EXPANDER

ruleset e: Entry do
  rule "expander completes"
    pending[e].valid
    & can_send(EXPANDER, (pending[e].kind = READ) ? 2 : 1)
  ==>
  var f: Flit;
  begin
    if pending[e].kind = READ then
      f := new_flit(MEM_DATA);
      f.tag := e;
      f.stale := pending[e].stale;
      send(EXPANDER, f);
      f := new_flit(READ_DATA);
      f.value := memory[pending[e].line];
      f.stale := pending[e].stale;
      send(EXPANDER, f);
    else
      if memory[pending[e].line] >= pending[e].value then
        error "two writes to one line landed out of request order";
      endif;
      memory[pending[e].line] := pending[e].value;
      f := new_flit(CMP);
      f.tag := e;
      f.stale := pending[e].stale;
      send(EXPANDER, f);
    endif;
    undefine pending[e];
    pending[e].valid := false;
  end;
end;

ruleset c: Class do
  rule "expander returns credit"
    buffered[c] > 0
    & !(c = RWD & write_wait)
    & can_send(EXPANDER, 1)
  ==>
  var f: Flit;
  begin
    f := new_flit(CREDIT);
    f.class := c;
    send(EXPANDER, f);
    buffered[c] := buffered[c] - 1;
  end;
end;

-- LINK LAYER

ruleset s: Side do
  rule "send again from replay buffer"
    link[s].replay_next < link[s].replay_count
    & channel[s].count < CHANNEL_DEPTH
  ==>
  begin
    transmit(s, link[s].replay[link[s].replay_next]);
    link[s].replay_next := link[s].replay_next + 1;
  end;

  rule "send retry"
    link[s].retry_due & channel[s].count < CHANNEL_DEPTH
  ==>
  begin
    transmit(s, new_flit(RETRY));
    link[s].retry_due := false;
  end;

  rule "send NULL flit"
    link[s].ack_due
    & channel[s].count = 0
    & channel[other(s)].count = 0
    & link[s].replay_next = link[s].replay_count
  ==>
  begin
    transmit(s, new_flit(NULL));
  end;

  -- Timer expiry, taken only once both directions are idle.
  rule "replay timer expires"
    link[s].replay_count > 0
    & link[s].replay_next = link[s].replay_count
    & channel[s].count = 0
    & channel[other(s)].count = 0
    & !link[other(s)].retry_due
    & !link[other(s)].ack_due
  ==>
  begin
    link[s].replay_next := 0;
  end;

  rule "flit lost"
    faults_left > 0 & channel[s].count > 0
  ==>
  begin
    pop(s);
    faults_left := 0;
  end;

  rule "flit corrupted"
    faults_left > 0 & channel[s].count > 0
  ==>
  begin
    channel[s].flits[0].bad := true;
    faults_left := 0;
  end;

  rule "receive flit"
    channel[other(s)].count > 0
  ==>
  var f: Flit;
  begin
    f := channel[other(s)].flits[0];
    pop(other(s));

    if f.bad then
      if !link[s].retry_sent then
        link[s].retry_sent := true;
        link[s].retry_due := true;
      endif;
      return;
    endif;

    take_ack(s, f.ack);
    if f.kind = RETRY then
      link[s].replay_next := 0;
    elsif f.kind = NULL then
      return;
    elsif f.seq = link[s].rx_expected then
      link[s].rx_expected := (f.seq + 1) % SEQ_MOD;
      link[s].retry_sent := false;
      link[s].ack_due := true;
      if s = BLOCK then
        block_deliver(f);
      else
        expander_deliver(f);
      endif;
    elsif (link[s].rx_expected + SEQ_MOD - f.seq) % SEQ_MOD <= SEQ_MOD / 2 then
      -- A duplicate still needs an acknowledge, because the one that
      -- would have ended the replay may be the flit that was lost.
      link[s].ack_due := true;
    elsif !link[s].retry_sent then
      link[s].retry_sent := true;
      link[s].retry_due := true;
    endif;
  end;
end;

-- PROPERTIES

invariant "one tracker entry per host tag"
  forall a: Entry do forall b: Entry do
    a != b & tracker[a].valid & tracker[b].valid -> tracker[a].host_tag != tracker[b].host_tag
  end end;

invariant "outstanding requests within the tracker"
  forall e: Entry do
    pending[e].valid & !pending[e].stale -> tracker[e].valid
  end;

liveness "every host request answered or voided"
  host_count = REQUEST_COUNT
  & (forall t: Request do host[t].state = DONE | host[t].state = VOID end);
