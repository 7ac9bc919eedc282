-- Scheduler pipeline of the scan engine, one rule firing per clk cycle

const
  CHILDREN: 2;
  CONTEXTS: 2;
  BEATS: 2;
  CHILD_SLOTS: 2;       -- engine receive buffer of each child link
  RESULT_SLOTS: 2;      -- child receive buffer, the engine's transmit credits
  QUEUE_SLOTS: 2;       -- totals queue, one slot per beat as in the RTL
  PARENT_SLOTS: 1;      -- parent receive buffer
  OFFSET_SLOTS: 2;      -- engine receive buffer of the parent link
  ANSWER_SLOTS: 4;      -- totals the parent has taken and not yet answered

  EVENTS: 9;
  EVENT_BYPASS: 0;      -- a total went from U5 straight to par_tx
  EVENT_BACK_TO_BACK: 1;-- a pick while the last beat of a stream was in U1
  EVENT_WRITE_STALL: 2; -- D1 held back by a network write in the next cycle
  EVENT_CREDIT_STALL: 3;-- D1 held back by a child without a credit
  EVENT_READ_STALL: 4;  -- a receive buffer head held back by a network read
  EVENT_ROOM_STALL: 5;  -- the oldest ready context waits for queue room
  EVENT_QUEUE_FULL: 6;  -- the totals queue holds all its slots
  EVENT_ROOT_ISSUE: 7;  -- a root beat issued at D1
  EVENT_CREDIT_ROOM: 8; -- a pick that only the held parent credits let in

  -- 1: the pick counts the totals still in the network as the plan states;
  -- 0: it counts only the queue entries
  COUNT_IN_NETWORK: 1;

  -- credits of the parent link that the pick counts as room: 1 counts each
  -- credit held at the start of the cycle, 0 counts none, 2 counts one more
  ROOM_CREDITS: 1;

  -- 1: D1 looks at U4, the beat that writes the offset banks next cycle;
  -- 0: it looks at U5, the write of this cycle
  D1_LOOKS_AHEAD: 1;

type
  Child: 0..CHILDREN-1;
  Context: 0..CONTEXTS-1;
  Beat: 0..BEATS-1;
  Count: 0..BEATS;

  State: enum {Free, Gathering, Ready, Network, Waiting};

  Tag: record
    valid: boolean;
    ctx: Context;
    beat: Beat;
  end;

  Flit: record
    ctx: Context;
    beat: Beat;
  end;

  Fifo2: record
    items: array [0..1] of Flit;
    count: 0..2;
  end;

  Answers: record
    items: array [0..ANSWER_SLOTS-1] of Flit;
    count: 0..ANSWER_SLOTS;
  end;

  Entry: record
    state: State;
    done: array [Child] of boolean;
    totals_sent: Count;
    offsets_taken: Count;
  end;

  Peer: record
    sending: boolean;
    ctx: Context;
    beat: Beat;
    next_ctx: Context;
    awaiting: array [Context] of Count;
    credits: 0..CHILD_SLOTS;
    credit_pin: boolean;
  end;

var
  root: array [Context] of boolean;
  scan_length: array [Context] of 1..BEATS;

  -- children and their links
  peer: array [Child] of Peer;
  rx_buffer: array [Child] of Fifo2;
  tx_credits: array [Child] of 0..RESULT_SLOTS;
  child_buffer: array [Child] of 0..RESULT_SLOTS;
  result_credit_pin: array [Child] of boolean;

  -- context table and scheduler
  table: array [Context] of Entry;
  ready: record
    items: array [0..CONTEXTS-1] of Context;
    count: 0..CONTEXTS;
  end;

  -- upsweep stages U1 to U5
  stream: Tag;
  u2: Tag;
  u3: Tag;
  u4: Tag;
  u5: Tag;

  -- totals toward the parent
  queue: Fifo2;
  parent_credits: 0..PARENT_SLOTS;
  par_tx: Tag;
  parent_buffer: record
    items: array [0..PARENT_SLOTS-1] of Flit;
    count: 0..PARENT_SLOTS;
  end;
  parent_credit_pin: boolean;
  answers: Answers;
  parent_next: array [Context] of Beat;

  -- offsets back down
  offset_credits: 0..OFFSET_SLOTS;
  offset_buffer: Fifo2;
  offset_credit_pin: boolean;
  d2: Tag;
  d3: Tag;
  d4: Tag;

  -- ghost flags of events in the last cycle, for the cover properties
  event: array [0..EVENTS-1] of boolean;

  -- ghost bits: a stored word that has not been read yet
  partial_word: array [Child] of array [Context] of array [Beat] of boolean;
  offset_word: array [Context] of array [Beat] of boolean;

function length(x: Context): Count;
begin
  return scan_length[x];
end;

procedure clear_tag(var t: Tag);
begin
  t.valid := false;
  undefine t.ctx;
  undefine t.beat;
end;

procedure pop2(var f: Fifo2);
begin
  if f.count = 2 then
    f.items[0] := f.items[1];
  end;
  undefine f.items[f.count - 1];
  f.count := f.count - 1;
end;

procedure push2(var f: Fifo2; x: Context; b: Beat);
begin
  assert f.count < 2 "push into a full two-entry buffer";
  f.items[f.count].ctx := x;
  f.items[f.count].beat := b;
  f.count := f.count + 1;
end;

procedure free_context(x: Context);
begin
  table[x].state := Free;
  undefine table[x].done;
  undefine table[x].totals_sent;
  undefine table[x].offsets_taken;
end;

function totals_in_network(): 0..8;
var
  n: 0..8;
begin
  n := 0;
  if stream.valid & !root[stream.ctx] then
    n := n + length(stream.ctx) - stream.beat;
  end;
  if u2.valid & !root[u2.ctx] then n := n + 1; end;
  if u3.valid & !root[u3.ctx] then n := n + 1; end;
  if u4.valid & !root[u4.ctx] then n := n + 1; end;
  if u5.valid & !root[u5.ctx] then n := n + 1; end;
  return n;
end;

ruleset send0: boolean; send1: boolean; children_drain: boolean;
        parent_drains: boolean; parent_answers: boolean do
rule "clock"
  true
==>
var
  send: array [Child] of boolean;
  drain: array [Child] of boolean;
  network_read: boolean;
  network_write: boolean;
  downsweep_read: boolean;
  partial_write: array [Child] of boolean;
  old_stream: Tag;
  old_u2: Tag;
  old_u3: Tag;
  old_u4: Tag;
  old_u5: Tag;
  old_d2: Tag;
  old_d3: Tag;
  old_d4: Tag;
  old_par_tx: Tag;
  old_queue_count: 0..2;
  old_parent_credits: 0..PARENT_SLOTS;
  credit_room: 0..PARENT_SLOTS + 1;
  in_network: 0..8;
  old_ready: boolean;
  ready_now: array [Context] of boolean;
  head: Flit;
  pick: boolean;
  x: Context;
  b: Beat;
  issue: boolean;
  credit_all: boolean;
  room: boolean;
  last: boolean;
  new_credit_pin: array [Child] of boolean;
  new_result_pin: array [Child] of boolean;
  new_offset_pin: boolean;
  new_parent_pin: boolean;
begin
  send[0] := send0;
  send[1] := send1;
  drain[0] := children_drain;
  drain[1] := children_drain;
  for k: 0..EVENTS-1 do
    event[k] := false;
  end;

  old_stream := stream;
  old_u2 := u2;
  old_u3 := u3;
  old_u4 := u4;
  old_u5 := u5;
  old_d2 := d2;
  old_d3 := d3;
  old_d4 := d4;
  old_par_tx := par_tx;
  old_queue_count := queue.count;
  old_parent_credits := parent_credits;
  in_network := totals_in_network();

  -- Bank ports in this cycle
  network_read := old_stream.valid;
  network_write := old_u5.valid;
  downsweep_read := old_d2.valid;
  for c: Child do
    partial_write[c] := !network_read & rx_buffer[c].count > 0;
    assert !(network_read & partial_write[c]) "partial bank accessed twice in one cycle";
    if network_read & rx_buffer[c].count > 0 then
      event[EVENT_READ_STALL] := true;
    end;
  end;
  assert !(network_write & downsweep_read) "offset bank accessed twice in one cycle";

  -- Contexts that turn ready at the end of this cycle
  for y: Context do
    ready_now[y] := false;
    if table[y].state = Gathering then
      ready_now[y] := true;
      for c: Child do
        if !table[y].done[c] then
          ready_now[y] := false;
        end;
      end;
    end;
  end;

  -- D4: results at the child pins, each child drains its buffer at its pace
  for c: Child do
    new_result_pin[c] := false;
    if drain[c] & child_buffer[c] > 0 then
      child_buffer[c] := child_buffer[c] - 1;
      new_result_pin[c] := true;
    end;
  end;
  if old_d4.valid then
    x := old_d4.ctx;
    for c: Child do
      assert peer[c].awaiting[x] > 0 "result that the child does not expect";
      assert old_d4.beat = length(x) - peer[c].awaiting[x] "result beats out of order";
      peer[c].awaiting[x] := peer[c].awaiting[x] - 1;
      assert child_buffer[c] < RESULT_SLOTS "result sent into a full child buffer";
      child_buffer[c] := child_buffer[c] + 1;
    end;
  end;

  -- D3 and D2: bank read, combine, egress register
  d4 := old_d3;
  d3 := old_d2;
  if old_d2.valid then
    assert offset_word[old_d2.ctx][old_d2.beat] "downsweep reads an offset word before the network wrote it";
    offset_word[old_d2.ctx][old_d2.beat] := false;
  end;

  -- D1: issue one offset beat, or a root beat
  clear_tag(d2);
  new_offset_pin := false;
  credit_all := true;
  for c: Child do
    if tx_credits[c] = 0 then
      credit_all := false;
    end;
  end;
  if D1_LOOKS_AHEAD = 1 then
    issue := !old_u4.valid & credit_all;
  else
    issue := !old_u5.valid & credit_all;
  end;
  if offset_buffer.count > 0 then
    head := offset_buffer.items[0];
    x := head.ctx;
    assert (table[x].state = Network | table[x].state = Waiting) & !root[x]
           & head.beat = table[x].offsets_taken & head.beat < table[x].totals_sent
           "offset that the context does not expect (EARLY_OFFSET)";
    if !issue & credit_all then
      event[EVENT_WRITE_STALL] := true;
    end;
    if !credit_all then
      event[EVENT_CREDIT_STALL] := true;
    end;
    if issue then
      pop2(offset_buffer);
      new_offset_pin := true;
      d2.valid := true;
      d2.ctx := x;
      d2.beat := head.beat;
      table[x].offsets_taken := table[x].offsets_taken + 1;
      if table[x].offsets_taken = length(x) then
        free_context(x);
      end;
    end;
  elsif issue then
    for y: Context do
      if !d2.valid & root[y] & table[y].state = Waiting then
        d2.valid := true;
        d2.ctx := y;
        d2.beat := table[y].offsets_taken;
        event[EVENT_ROOT_ISSUE] := true;
        table[y].offsets_taken := table[y].offsets_taken + 1;
        if table[y].offsets_taken = length(y) then
          free_context(y);
        end;
      end;
    end;
  end;
  if d2.valid then
    for c: Child do
      tx_credits[c] := tx_credits[c] - 1;
    end;
  end;
  for c: Child do
    if result_credit_pin[c] then
      assert tx_credits[c] < RESULT_SLOTS "result credit beyond the child buffer";
      tx_credits[c] := tx_credits[c] + 1;
    end;
    result_credit_pin[c] := new_result_pin[c];
  end;

  -- D0: offset at the par_rx pins from the parent
  if parent_answers & answers.count > 0 & offset_credits > 0 then
    head := answers.items[0];
    for k: 0..ANSWER_SLOTS-2 do
      if k + 1 < answers.count then
        answers.items[k] := answers.items[k + 1];
      end;
    end;
    undefine answers.items[answers.count - 1];
    answers.count := answers.count - 1;
    offset_credits := offset_credits - 1;
    push2(offset_buffer, head.ctx, head.beat);
  end;
  if offset_credit_pin then
    offset_credits := offset_credits + 1;
  end;
  offset_credit_pin := new_offset_pin;

  -- Parent: takes the total on its pins, drains its buffer at its own pace
  new_parent_pin := false;
  if parent_drains & parent_buffer.count > 0 then
    assert answers.count < ANSWER_SLOTS "parent store too small for the model";
    answers.items[answers.count] := parent_buffer.items[0];
    answers.count := answers.count + 1;
    undefine parent_buffer.items[0];
    parent_buffer.count := 0;
    new_parent_pin := true;
  end;
  if old_par_tx.valid then
    assert parent_buffer.count < PARENT_SLOTS "total sent into a full parent buffer";
    assert old_par_tx.beat = parent_next[old_par_tx.ctx] "totals of one context out of order";
    parent_next[old_par_tx.ctx] := (old_par_tx.beat + 1) % length(old_par_tx.ctx);
    parent_buffer.items[parent_buffer.count].ctx := old_par_tx.ctx;
    parent_buffer.items[parent_buffer.count].beat := old_par_tx.beat;
    parent_buffer.count := parent_buffer.count + 1;
  end;

  -- U5: offset bank write, total into the queue or straight to par_tx
  clear_tag(par_tx);
  if queue.count > 0 & parent_credits > 0 then
    head := queue.items[0];
    pop2(queue);
    parent_credits := parent_credits - 1;
    par_tx.valid := true;
    par_tx.ctx := head.ctx;
    par_tx.beat := head.beat;
    table[head.ctx].totals_sent := table[head.ctx].totals_sent + 1;
  end;
  if old_u5.valid then
    x := old_u5.ctx;
    b := old_u5.beat;
    assert !offset_word[x][b] "offset word overwritten before the downsweep read it";
    offset_word[x][b] := true;
    if !root[x] then
      if old_queue_count = 0 & parent_credits > 0 & !par_tx.valid then
        parent_credits := parent_credits - 1;
        event[EVENT_BYPASS] := true;
        par_tx.valid := true;
        par_tx.ctx := x;
        par_tx.beat := b;
        table[x].totals_sent := table[x].totals_sent + 1;
      else
        assert queue.count < QUEUE_SLOTS "total lost at a full totals queue";
        push2(queue, x, b);
        if queue.count = QUEUE_SLOTS then
          event[EVENT_QUEUE_FULL] := true;
        end;
      end;
    end;
    if b = length(x) - 1 then
      table[x].state := Waiting;
    end;
  end;
  if parent_credit_pin then
    parent_credits := parent_credits + 1;
  end;
  parent_credit_pin := new_parent_pin;

  -- U4 to U2: the network levels
  u5 := old_u4;
  u4 := old_u3;
  u3 := old_u2;
  u2 := old_stream;

  -- U1: partial bank read of the stream beat
  if old_stream.valid then
    for c: Child do
      assert partial_word[c][old_stream.ctx][old_stream.beat] "network reads a partial word before it was written";
      partial_word[c][old_stream.ctx][old_stream.beat] := false;
    end;
  end;

  -- U0: pick the oldest ready context, or step the stream
  pick := false;
  if ready.count > 0 then
    if !old_stream.valid | old_stream.beat = length(old_stream.ctx) - 1 then
      x := ready.items[0];
      -- A held credit sends a total in every cycle in which one is queued or
      -- pushed, so the queue cannot grow until the credits are used up.
      if ROOM_CREDITS = 0 then
        credit_room := 0;
      elsif ROOM_CREDITS = 1 then
        credit_room := old_parent_credits;
      else
        credit_room := old_parent_credits + 1;
      end;
      if COUNT_IN_NETWORK = 1 then
        room := old_queue_count + in_network + length(x) <= QUEUE_SLOTS + credit_room;
      else
        room := old_queue_count + length(x) <= QUEUE_SLOTS + credit_room;
      end;
      pick := root[x] | room;
      if !pick then
        event[EVENT_ROOM_STALL] := true;
      end;
      if pick & !root[x] & old_queue_count + in_network + length(x) > QUEUE_SLOTS then
        event[EVENT_CREDIT_ROOM] := true;
      end;
    end;
  end;
  if pick then
    if old_stream.valid then
      event[EVENT_BACK_TO_BACK] := true;
    end;
    x := ready.items[0];
    if ready.count = 2 then
      ready.items[0] := ready.items[1];
    end;
    undefine ready.items[ready.count - 1];
    ready.count := ready.count - 1;
    table[x].state := Network;
    stream.valid := true;
    stream.ctx := x;
    stream.beat := 0;
  elsif old_stream.valid & old_stream.beat < length(old_stream.ctx) - 1 then
    stream.beat := old_stream.beat + 1;
  else
    clear_tag(stream);
  end;

  -- P2: contexts whose every child had delivered its last beat
  for y: Context do
    if ready_now[y] then
      table[y].state := Ready;
      ready.items[ready.count] := y;
      ready.count := ready.count + 1;
    end;
  end;

  -- P1: buffer heads into the partial banks when the network does not read
  for c: Child do
    new_credit_pin[c] := false;
    if partial_write[c] then
      head := rx_buffer[c].items[0];
      x := head.ctx;
      last := head.beat = length(x) - 1;
      if table[x].state = Free then
        table[x].state := Gathering;
        for d: Child do
          table[x].done[d] := false;
        end;
        table[x].totals_sent := 0;
        table[x].offsets_taken := 0;
      end;
      assert table[x].state = Gathering & !table[x].done[c] "beat for a context that is not gathering";
      assert !partial_word[c][x][head.beat] "partial word overwritten before the network read it";
      partial_word[c][x][head.beat] := true;
      if last then
        table[x].done[c] := true;
      end;
      pop2(rx_buffer[c]);
      new_credit_pin[c] := true;
    end;
  end;

  -- P0: children send on their links
  for c: Child do
    if send[c] & peer[c].credits > 0 then
      if !peer[c].sending & peer[c].awaiting[peer[c].next_ctx] = 0 then
        peer[c].sending := true;
        peer[c].ctx := peer[c].next_ctx;
        peer[c].beat := 0;
      end;
      if peer[c].sending then
        x := peer[c].ctx;
        b := peer[c].beat;
        push2(rx_buffer[c], x, b);
        peer[c].credits := peer[c].credits - 1;
        if b = length(x) - 1 then
          peer[c].sending := false;
          undefine peer[c].ctx;
          undefine peer[c].beat;
          peer[c].awaiting[x] := length(x);
          peer[c].next_ctx := (x + 1) % CONTEXTS;
        else
          peer[c].beat := b + 1;
        end;
      end;
    end;
    if peer[c].credit_pin then
      peer[c].credits := peer[c].credits + 1;
    end;
    peer[c].credit_pin := new_credit_pin[c];
  end;
end;
end;

-- Properties

cover "a total bypasses the queue" event[EVENT_BYPASS];
cover "streams follow with no gap" event[EVENT_BACK_TO_BACK];
cover "D1 waits for a network write" event[EVENT_WRITE_STALL];
cover "D1 waits for a child credit" event[EVENT_CREDIT_STALL];
cover "a buffer head waits for a network read" event[EVENT_READ_STALL];
cover "a ready context waits for queue room" event[EVENT_ROOM_STALL];
cover "the totals queue fills" event[EVENT_QUEUE_FULL];
cover "a root beat issues" event[EVENT_ROOT_ISSUE];
cover "a pick counts the held parent credits as room" event[EVENT_CREDIT_ROOM];

ruleset x: Context do
  liveness "every context can be freed again"
    table[x].state = Free;
end;

liveness "every child can finish its scans"
  forall c: Child do forall y: Context do peer[c].awaiting[y] = 0 end end
  & forall c: Child do !peer[c].sending end;

-- Context 0 runs non-root scans of two beats. Context 1 runs root or
-- non-root scans of one or two beats.
ruleset second_root: boolean; second_length: 1..BEATS do
  startstate "reset"
  begin
    root[0] := false;
    root[1] := second_root;
    scan_length[0] := BEATS;
    scan_length[1] := second_length;
    for c: Child do
      peer[c].sending := false;
      undefine peer[c].ctx;
      undefine peer[c].beat;
      peer[c].next_ctx := 0;
      for y: Context do
        peer[c].awaiting[y] := 0;
      end;
      peer[c].credits := CHILD_SLOTS;
      peer[c].credit_pin := false;
      undefine rx_buffer[c];
      rx_buffer[c].count := 0;
      tx_credits[c] := RESULT_SLOTS;
      child_buffer[c] := 0;
      result_credit_pin[c] := false;
    end;
    for y: Context do
      free_context(y);
      parent_next[y] := 0;
    end;
    undefine ready;
    ready.count := 0;
    clear_tag(stream);
    clear_tag(u2);
    clear_tag(u3);
    clear_tag(u4);
    clear_tag(u5);
    undefine queue;
    queue.count := 0;
    parent_credits := PARENT_SLOTS;
    clear_tag(par_tx);
    undefine parent_buffer;
    parent_buffer.count := 0;
    parent_credit_pin := false;
    undefine answers;
    answers.count := 0;
    offset_credits := OFFSET_SLOTS;
    undefine offset_buffer;
    offset_buffer.count := 0;
    offset_credit_pin := false;
    clear_tag(d2);
    clear_tag(d3);
    clear_tag(d4);
    for k: 0..EVENTS-1 do
      event[k] := false;
    end;
    for c: Child do
      for y: Context do
        for z: Beat do
          partial_word[c][y][z] := false;
        end;
      end;
    end;
    for y: Context do
      for z: Beat do
        offset_word[y][z] := false;
      end;
    end;
  end;
end;
