-- Context protocol of the scan engine: children, engine and parent by messages

const
  CHILDREN: 2;
  CONTEXTS: 2;
  BEATS: 2;
  CHILD_SLOTS: 2;       -- engine receive buffer of each child link
  RESULT_SLOTS: 2;      -- child receive buffer, the engine's transmit credits
  QUEUE_SLOTS: 2;       -- totals queue
  PARENT_SLOTS: 1;      -- parent receive buffer
  OFFSET_SLOTS: 2;      -- engine receive buffer of the parent link
  PENDING_SLOTS: 4;     -- totals the parent has taken and not yet answered

  -- When CTX_CLEAR frees a stopped context.
  --   0: at once
  --   1: once offsets have arrived for every total that has left
  --   2: once the scan has left the network and every offset of it has arrived
  CLEAR_RULE: 2;

  -- 1: a non-root scan enters the network only with room for all its totals
  ROOM_CHECK: 1;

  -- 0: an error can stop a busy context in any state
  -- 1: only once every total has left, while offsets are still owed
  -- 2: only once the scan has left the network
  STOP_LATE: 0;

  -- 1: software writes CTX_CLEAR only when no child link holds a beat of
  -- the context; 0: at any time
  QUIET_CLEAR: 1;

  -- 1: an unexpected offset is dropped without failing the run, so that the
  -- checker goes on to the data error that it would cause
  DROP_UNEXPECTED: 0;

  IDENTITY: 2;

type
  Child: 0..CHILDREN-1;
  Context: 0..CONTEXTS-1;
  Beat: 0..BEATS-1;
  Count: 0..BEATS;
  Epoch: 0..1;
  Tag: 0..2;

  State: enum {Free, Gathering, Ready, Streaming, Waiting, Stopped};
  Phase: enum {Idle, Sending, Collecting, Aborted};

  Flit: record
    ctx: Context;
    beat: Beat;
    epoch: Epoch;
  end;

  Result: record
    ctx: Context;
    beat: Beat;
    prefix: Epoch;
    offset: Tag;
  end;

  ChildLink: record
    items: array [0..CHILD_SLOTS-1] of Flit;
    count: 0..CHILD_SLOTS;
  end;

  ResultLink: record
    items: array [0..RESULT_SLOTS-1] of Result;
    count: 0..RESULT_SLOTS;
  end;

  Queue: record
    items: array [0..QUEUE_SLOTS-1] of Flit;
    count: 0..QUEUE_SLOTS;
  end;

  ParentLink: record
    items: array [0..PARENT_SLOTS-1] of Flit;
    count: 0..PARENT_SLOTS;
  end;

  OffsetLink: record
    items: array [0..OFFSET_SLOTS-1] of Flit;
    count: 0..OFFSET_SLOTS;
  end;

  Pending: record
    items: array [0..PENDING_SLOTS-1] of Flit;
    count: 0..PENDING_SLOTS;
  end;

  Entry: record
    state: State;
    arrived: array [Child] of Count;
    entered: boolean;
    network_beats: Count;
    totals_sent: Count;
    offsets_taken: Count;
    clear_pending: boolean;
    owner: Epoch;
  end;

  Peer: record
    phase: Phase;
    epoch: Epoch;
    sent: Count;
    received: Count;
  end;

var
  root: array [Context] of boolean;
  table: array [Context] of Entry;
  ready: record
    items: array [0..CONTEXTS-1] of Context;
    count: 0..CONTEXTS;
  end;
  network_busy: boolean;
  streaming: Context;

  partial: array [Child] of array [Context] of array [Beat] of Epoch;
  offset_bank: array [Context] of array [Beat] of Epoch;

  child_link: array [Child] of ChildLink;
  result_link: array [Child] of ResultLink;
  totals_queue: Queue;
  parent_link: ParentLink;
  offset_link: OffsetLink;
  pending: Pending;
  parent_next: array [Context] of Beat;

  peer: array [Child] of array [Context] of Peer;
  fault_used: boolean;

-- Context table

procedure free_context(x: Context);
begin
  table[x].state := Free;
  undefine table[x].arrived;
  undefine table[x].entered;
  undefine table[x].network_beats;
  undefine table[x].totals_sent;
  undefine table[x].offsets_taken;
  undefine table[x].clear_pending;
  undefine table[x].owner;
  for c: Child do
    undefine partial[c][x];
  end;
  undefine offset_bank[x];
end;

function out_of_network(x: Context): boolean;
begin
  return !table[x].entered | table[x].network_beats = BEATS;
end;

function offsets_owed(x: Context): boolean;
begin
  if !table[x].entered | root[x] then
    return false;
  end;
  if CLEAR_RULE = 1 then
    return table[x].offsets_taken < table[x].totals_sent;
  end;
  return table[x].offsets_taken < BEATS;
end;

procedure try_free(x: Context);
begin
  if table[x].state = Stopped & table[x].clear_pending then
    if CLEAR_RULE = 0 then
      free_context(x);
    elsif CLEAR_RULE = 1 then
      if !offsets_owed(x) then
        free_context(x);
      end;
    else
      if out_of_network(x) & !offsets_owed(x) then
        free_context(x);
      end;
    end;
  end;
end;

procedure remove_ready(x: Context);
var
  k: 0..CONTEXTS;
begin
  k := 0;
  while k < ready.count do
    if ready.items[k] = x then
      for j: 0..CONTEXTS-1 do
        if j >= k & j + 1 < ready.count then
          ready.items[j] := ready.items[j + 1];
        end;
      end;
      undefine ready.items[ready.count - 1];
      ready.count := ready.count - 1;
    else
      k := k + 1;
    end;
  end;
end;

-- Link helpers

function link_holds(c: Child; x: Context): boolean;
begin
  for k: 0..CHILD_SLOTS-1 do
    if k < child_link[c].count & child_link[c].items[k].ctx = x then
      return true;
    end;
  end;
  return false;
end;

function results_hold(c: Child; x: Context): boolean;
begin
  for k: 0..RESULT_SLOTS-1 do
    if k < result_link[c].count & result_link[c].items[k].ctx = x then
      return true;
    end;
  end;
  return false;
end;

function children_have_credit(): boolean;
begin
  for c: Child do
    if result_link[c].count = RESULT_SLOTS then
      return false;
    end;
  end;
  return true;
end;

procedure send_results(x: Context; b: Beat; offset: Tag);
var
  r: Result;
begin
  assert !isundefined(offset_bank[x][b]) "downsweep reads an offset word that the network has not written";
  r.ctx := x;
  r.beat := b;
  r.prefix := offset_bank[x][b];
  r.offset := offset;
  for c: Child do
    result_link[c].items[result_link[c].count] := r;
    result_link[c].count := result_link[c].count + 1;
  end;
  undefine offset_bank[x][b];
end;

function offset_expected(o: Flit): boolean;
var
  x: Context;
begin
  x := o.ctx;
  if table[x].state = Free | root[x] then
    return false;
  end;
  if !table[x].entered then
    return false;
  end;
  return o.beat = table[x].offsets_taken & o.beat < table[x].totals_sent;
end;

-- Children

ruleset c: Child; x: Context do

  rule "child starts a scan"
    peer[c][x].phase = Idle
  ==>
  begin
    peer[c][x].phase := Sending;
    peer[c][x].sent := 0;
    peer[c][x].received := 0;
  end;

  rule "child sends a beat"
    peer[c][x].phase = Sending & child_link[c].count < CHILD_SLOTS
  ==>
  var
    f: Flit;
  begin
    f.ctx := x;
    f.beat := peer[c][x].sent;
    f.epoch := peer[c][x].epoch;
    child_link[c].items[child_link[c].count] := f;
    child_link[c].count := child_link[c].count + 1;
    peer[c][x].sent := peer[c][x].sent + 1;
    if peer[c][x].sent = BEATS then
      peer[c][x].phase := Collecting;
    end;
  end;

end;

-- Software restarts the children of a stopped scan together, once the
-- context reads free and no link carries anything of the stopped scan.
ruleset x: Context do
  rule "software restarts the children"
    table[x].state = Free
    & forall c: Child do peer[c][x].phase = Aborted & !link_holds(c, x) & !results_hold(c, x) end
  ==>
  begin
    for c: Child do
      peer[c][x].phase := Idle;
    end;
  end;

end;

ruleset c: Child do

  rule "child takes a result"
    result_link[c].count > 0
  ==>
  var
    r: Result;
    x: Context;
  begin
    r := result_link[c].items[0];
    for k: 0..RESULT_SLOTS-1 do
      if k >= 0 & k + 1 < result_link[c].count then
        result_link[c].items[k] := result_link[c].items[k + 1];
      end;
    end;
    undefine result_link[c].items[result_link[c].count - 1];
    result_link[c].count := result_link[c].count - 1;

    x := r.ctx;
    if peer[c][x].phase != Aborted then
      assert peer[c][x].phase = Collecting "result for a scan that the child has not finished sending";
      assert r.beat = peer[c][x].received "result beats out of order";
      assert r.prefix = peer[c][x].epoch "result combines a prefix of another scan";
      if root[x] then
        assert r.offset = IDENTITY "root result without the identity";
      else
        assert r.offset = peer[c][x].epoch "result combines an offset of another scan";
      end;
      peer[c][x].received := peer[c][x].received + 1;
      if peer[c][x].received = BEATS then
        peer[c][x].phase := Idle;
        peer[c][x].epoch := 1 - peer[c][x].epoch;
        undefine peer[c][x].sent;
        undefine peer[c][x].received;
      end;
    end;
  end;

-- Engine ingress

  rule "engine takes a child beat"
    child_link[c].count > 0
  ==>
  var
    f: Flit;
    x: Context;
    complete: boolean;
  begin
    f := child_link[c].items[0];
    for k: 0..CHILD_SLOTS-1 do
      if k >= 0 & k + 1 < child_link[c].count then
        child_link[c].items[k] := child_link[c].items[k + 1];
      end;
    end;
    undefine child_link[c].items[child_link[c].count - 1];
    child_link[c].count := child_link[c].count - 1;

    x := f.ctx;
    if table[x].state = Stopped then
      -- dropped as NOT_GATHERING, its slot is credited back
    else
      if table[x].state = Free then
        assert f.beat = 0 "first beat of a scan is not beat 0";
        table[x].state := Gathering;
        for d: Child do
          table[x].arrived[d] := 0;
        end;
        table[x].entered := false;
        table[x].network_beats := 0;
        table[x].totals_sent := 0;
        table[x].offsets_taken := 0;
        table[x].clear_pending := false;
        table[x].owner := f.epoch;
      end;
      assert table[x].state = Gathering "beat for a context that is not gathering";
      assert f.epoch = table[x].owner "two scans share one context";
      assert f.beat = table[x].arrived[c] "contribution beats out of order";
      assert isundefined(partial[c][x][f.beat]) "partial word overwritten before the network read it";
      partial[c][x][f.beat] := f.epoch;
      table[x].arrived[c] := table[x].arrived[c] + 1;

      complete := true;
      for d: Child do
        if table[x].arrived[d] != BEATS then
          complete := false;
        end;
      end;
      if complete then
        table[x].state := Ready;
        ready.items[ready.count] := x;
        ready.count := ready.count + 1;
      end;
    end;
  end;

end;

-- Prefix network

rule "scan enters the network"
  !network_busy & ready.count > 0
  & (root[ready.items[0]] | ROOM_CHECK = 0 | totals_queue.count + BEATS <= QUEUE_SLOTS)
==>
var
  x: Context;
begin
  x := ready.items[0];
  remove_ready(x);
  network_busy := true;
  streaming := x;
  table[x].state := Streaming;
  table[x].entered := true;
end;

rule "network scans one beat"
  network_busy
==>
var
  x: Context;
  b: Beat;
  t: Flit;
begin
  x := streaming;
  assert table[x].state != Free "context freed while its scan is in the network";
  b := table[x].network_beats;
  for c: Child do
    assert !isundefined(partial[c][x][b]) "network reads a partial word that was not written";
    assert partial[c][x][b] = table[x].owner "network reads a contribution of another scan";
    undefine partial[c][x][b];
  end;
  assert isundefined(offset_bank[x][b]) "offset word overwritten before the downsweep read it";
  offset_bank[x][b] := table[x].owner;
  if !root[x] then
    assert totals_queue.count < QUEUE_SLOTS "total lost at a full totals queue";
    t.ctx := x;
    t.beat := b;
    t.epoch := table[x].owner;
    totals_queue.items[totals_queue.count] := t;
    totals_queue.count := totals_queue.count + 1;
  end;
  table[x].network_beats := table[x].network_beats + 1;
  if table[x].network_beats = BEATS then
    network_busy := false;
    undefine streaming;
    if table[x].state = Streaming then
      table[x].state := Waiting;
    else
      try_free(x);
    end;
  end;
end;

-- Parent link

rule "total leaves on the parent link"
  totals_queue.count > 0 & parent_link.count < PARENT_SLOTS
==>
var
  t: Flit;
begin
  t := totals_queue.items[0];
  for k: 0..QUEUE_SLOTS-1 do
    if k >= 0 & k + 1 < totals_queue.count then
      totals_queue.items[k] := totals_queue.items[k + 1];
    end;
  end;
  undefine totals_queue.items[totals_queue.count - 1];
  totals_queue.count := totals_queue.count - 1;

  assert table[t.ctx].state != Free "total leaves for a context that is already free";
  table[t.ctx].totals_sent := table[t.ctx].totals_sent + 1;
  parent_link.items[parent_link.count] := t;
  parent_link.count := parent_link.count + 1;
end;

rule "parent takes a total"
  parent_link.count > 0
==>
var
  t: Flit;
begin
  t := parent_link.items[0];
  undefine parent_link.items[0];
  parent_link.count := 0;
  assert t.beat = parent_next[t.ctx] "totals of one context out of order";
  parent_next[t.ctx] := (t.beat + 1) % BEATS;
  assert pending.count < PENDING_SLOTS "parent store too small for the model";
  pending.items[pending.count] := t;
  pending.count := pending.count + 1;
end;

ruleset x: Context do
  rule "parent answers a total"
    offset_link.count < OFFSET_SLOTS
    & exists k: 0..PENDING_SLOTS-1 do k < pending.count & pending.items[k].ctx = x end
  ==>
  var
    k: 0..PENDING_SLOTS;
    o: Flit;
  begin
    k := 0;
    while pending.items[k].ctx != x do
      k := k + 1;
    end;
    o := pending.items[k];
    for j: 0..PENDING_SLOTS-1 do
      if j >= k & j + 1 < pending.count then
        pending.items[j] := pending.items[j + 1];
      end;
    end;
    undefine pending.items[pending.count - 1];
    pending.count := pending.count - 1;
    offset_link.items[offset_link.count] := o;
    offset_link.count := offset_link.count + 1;
  end;
end;

-- Downsweep

rule "downsweep takes an offset"
  offset_link.count > 0
  & (table[offset_link.items[0].ctx].state = Stopped | children_have_credit())
==>
var
  o: Flit;
  x: Context;
begin
  o := offset_link.items[0];
  x := o.ctx;
  if DROP_UNEXPECTED = 0 then
    assert offset_expected(o) "offset that the context does not expect (EARLY_OFFSET)";
  end;

  for k: 0..OFFSET_SLOTS-1 do
    if k >= 0 & k + 1 < offset_link.count then
      offset_link.items[k] := offset_link.items[k + 1];
    end;
  end;
  undefine offset_link.items[offset_link.count - 1];
  offset_link.count := offset_link.count - 1;

  if !offset_expected(o) then
    return;
  end;
  table[x].offsets_taken := table[x].offsets_taken + 1;
  if table[x].state = Stopped then
    undefine offset_bank[x][o.beat];
    try_free(x);
  else
    send_results(x, o.beat, o.epoch);
    if table[x].offsets_taken = BEATS then
      free_context(x);
    end;
  end;
end;

ruleset x: Context do
  rule "root downsweep issues a beat"
    root[x] & (table[x].state = Streaming | table[x].state = Waiting)
    & table[x].offsets_taken < table[x].network_beats & children_have_credit()
  ==>
  begin
    send_results(x, table[x].offsets_taken, IDENTITY);
    table[x].offsets_taken := table[x].offsets_taken + 1;
    if table[x].offsets_taken = BEATS then
      free_context(x);
    end;
  end;
end;

-- Errors and software

ruleset x: Context do

  -- Any error that names the context, once in a run
  rule "error stops the context"
    !fault_used & table[x].state != Free & table[x].state != Stopped
    & (STOP_LATE = 0
       | STOP_LATE = 1 & table[x].state = Waiting & table[x].totals_sent = BEATS
         & table[x].offsets_taken < BEATS
       | STOP_LATE = 2 & table[x].state = Waiting)
  ==>
  var
    owner: Epoch;
  begin
    fault_used := true;
    owner := table[x].owner;
    if table[x].state = Ready then
      remove_ready(x);
    end;
    table[x].state := Stopped;
    for c: Child do
      peer[c][x].phase := Aborted;
      peer[c][x].epoch := 1 - owner;
      undefine peer[c][x].sent;
      undefine peer[c][x].received;
    end;
  end;

  -- Software writes CTX_CLEAR once no child sends on the context.
  rule "software writes CTX_CLEAR"
    table[x].state = Stopped & !table[x].clear_pending
    & (QUIET_CLEAR = 0 | forall c: Child do !link_holds(c, x) end)
  ==>
  begin
    table[x].clear_pending := true;
    try_free(x);
  end;

end;

-- Properties

ruleset x: Context do
  liveness "every context can be freed again"
    table[x].state = Free;
end;

ruleset second_root: boolean do
  startstate "reset"
  begin
    root[0] := false;
    root[1] := second_root;
    for x: Context do
      free_context(x);
      parent_next[x] := 0;
      for c: Child do
        peer[c][x].phase := Idle;
        peer[c][x].epoch := 0;
        undefine peer[c][x].sent;
        undefine peer[c][x].received;
      end;
    end;
    undefine ready;
    ready.count := 0;
    network_busy := false;
    undefine streaming;
    for c: Child do
      undefine child_link[c];
      child_link[c].count := 0;
      undefine result_link[c];
      result_link[c].count := 0;
    end;
    undefine totals_queue;
    totals_queue.count := 0;
    undefine parent_link;
    parent_link.count := 0;
    undefine offset_link;
    offset_link.count := 0;
    undefine pending;
    pending.count := 0;
    fault_used := false;
  end;
end;
