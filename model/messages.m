-- VARIANT 0 is the design as specified. Each other value restores one
-- reading of the documents that the model disproved, so that its
-- counterexample can be replayed:
--   1  a trip or a disable counts as covered by a sweep only once it joins
--   2  two entries for one bank in one cycle enter its FIFO in either order
--   3  a walk write that was read before an execution write-back is not merged again
--   4  ingress rejects a message of a disabled or tripped maker on arrival
--   5  a maker that joins during a row stops the walk at that row
--   6  issue is released once the last commit operation is sent
--   7  a commit starts while a delete record still waits in a bank
--   8  a commit keeps the execution record when the owner changes
const
  VARIANT: 0;

  MAKERS: 2;
  BANKS: 2;
  ROWS: 2;
  SLOTS: 4;
  TICKS: 4;
  WINDOW: 2;
  PACKETS: 2;
  TICKING: false;
  QUEUE: 2;
  PIPE: 1;
  CREDITS: 2;
  BOOK_DEPTH: 2;

type
  maker_t: 0..MAKERS-1;
  owner_t: 0..MAKERS;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  tick_t: 0..TICKS-1;
  seq_t: 0..3;
  entry_t: 0..1;
  fifo_t: 0..CREDITS-1;
  pipe_t: 0..PIPE-1;
  queue_t: 0..QUEUE-1;

  slot_r: record
    owner: owner_t;
    valid: boolean;
    quantity: 0..1;
    stamped: boolean;
    stamp: tick_t;
    stamper: maker_t;
    written: seq_t;
    recorded: seq_t;
  end;

  entry_r: record
    slot: slot_t;
    quantity: 0..1;
  end;

  packet_r: record
    config: boolean;
    maker: maker_t;
    enable: boolean;
    entry: array[entry_t] of entry_r;
  end;

  seen_r: record
    owner: owner_t;
    valid: boolean;
    quantity: 0..1;
  end;

  exec_r: record
    maker: maker_t;
    slot: slot_t;
    stage: enum {ISSUED, READ, DECIDED};
    seen: seen_r;
    granted: boolean;
    trip: boolean;
  end;

  op_r: record
    entry: entry_t;
    slot: slot_t;
    maker: maker_t;
    quantity: 0..1;
    sequence: seq_t;
  end;

  fifo_r: record
    count: 0..CREDITS;
    op: array[fifo_t] of op_r;
  end;

var
  slots: array[slot_t] of slot_r;
  enabled: array[maker_t] of boolean;
  tripped: array[maker_t] of boolean;
  tick_now: tick_t;

  sent: 0..PACKETS;
  queue: array[queue_t] of packet_r;
  queue_count: 0..QUEUE;

  pipe: array[pipe_t] of exec_r;
  pipe_count: 0..PIPE;

  scheduler: enum {IDLE, DRAIN, COMMIT};
  fifo: array[bank_t] of fifo_r;
  entry_written: array[entry_t] of boolean;
  commit_slot: array[entry_t] of slot_t;
  writes_left: 0..2;
  commit_open: boolean;

  sweep: array[maker_t] of boolean;
  joining: array[maker_t] of enum {NONE, AFTER_WRITE_BACK, READY};
  walk_active: boolean;
  walk_row: row_t;
  walk_left: 0..ROWS+1;
  row_busy: boolean;
  row_scrub: boolean;
  op_row: row_t;
  op_mask: array[maker_t] of boolean;
  bank_step: array[bank_t] of enum {B_IDLE, B_READ, B_OFFER, B_DONE};
  bank_copy: array[bank_t] of slot_r;
  bank_sequence: array[bank_t] of seq_t;

  tick_waiting: boolean;
  scrub_waiting: boolean;
  scrub_row: row_t;

  book_count: 0..BOOK_DEPTH;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: slot_t): row_t;
begin
  return s / BANKS;
end;

function slot_at(b: bank_t; r: row_t): slot_t;
begin
  return r * BANKS + b;
end;

function old_record(s: slot_r): boolean;
begin
  return s.stamped & (tick_now + TICKS - s.stamp) % TICKS >= WINDOW;
end;

function same_contents(a: slot_r; b: slot_r): boolean;
begin
  return a.owner = b.owner & a.valid = b.valid & a.quantity = b.quantity
         & a.stamped = b.stamped & (a.stamped -> a.stamp = b.stamp);
end;

function covered(m: maker_t): boolean;
begin
  if VARIANT = 1 then
    return sweep[m];
  end;
  return sweep[m] | joining[m] != NONE;
end;

function owns_any(m: maker_t): boolean;
begin
  return exists s: slot_t do slots[s].owner = m end;
end;

function in_flight(s: slot_t): boolean;
begin
  return exists i: pipe_t do i < pipe_count & pipe[i].slot = s end;
end;

function issue_hold(): boolean;
begin
  return scheduler != IDLE | tick_waiting;
end;

function book_room(n: 0..2): boolean;
begin
  return book_count + n <= BOOK_DEPTH;
end;

procedure zero_slot(s: slot_t);
begin
  slots[s].owner := MAKERS;
  slots[s].valid := false;
  slots[s].quantity := 0;
  slots[s].stamped := false;
  undefine slots[s].stamp;
  undefine slots[s].stamper;
end;

procedure clear_record(var s: slot_r);
begin
  s.stamped := false;
  undefine s.stamp;
  undefine s.stamper;
end;

-- the counters only matter while records or writes of the slot are outstanding,
-- so they are brought back to zero when balanced to keep the state space small
procedure settle(s: slot_t);
begin
  if slots[s].written = slots[s].recorded
     & !(exists b: bank_t do exists f: fifo_t do
           f < fifo[b].count & fifo[b].op[f].slot = s end end)
     & !(row_busy & bank_step[bank_of(s)] = B_OFFER & slot_at(bank_of(s), op_row) = s) then
    slots[s].written := 0;
    slots[s].recorded := 0;
  end;
end;

procedure pop_packet();
begin
  for i: queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_packet(p: packet_r);
begin
  queue[queue_count] := p;
  queue_count := queue_count + 1;
  sent := sent + 1;
end;


-- stream

ruleset m: maker_t; s0: slot_t; s1: slot_t do
  rule "mass quote arrives"
    sent < PACKETS & queue_count < QUEUE
  ==>
  var p: packet_r;
  var reject: boolean;
  begin
    p.config := false;
    p.maker := m;
    undefine p.enable;
    p.entry[0].slot := s0;
    p.entry[0].quantity := 1;
    p.entry[1].slot := s1;
    p.entry[1].quantity := 1;
    reject := VARIANT = 4 & (!enabled[m] | tripped[m]);
    if reject then
      assert !exists i: queue_t do
        i < queue_count & queue[i].config & queue[i].maker = m & queue[i].enable
      end "message rejected against a configuration still ahead of it";
      if book_room(1) then
        book_count := book_count + 1;
        sent := sent + 1;
      end;
    else
      push_packet(p);
    end;
  end;
end;

ruleset m: maker_t; e: boolean do
  rule "configuration arrives"
    sent < PACKETS & queue_count < QUEUE
  ==>
  var p: packet_r;
  begin
    p.config := true;
    p.maker := m;
    p.enable := e;
    undefine p.entry;
    push_packet(p);
  end;
end;

rule "book takes a record"
  book_count > 0
==>
begin
  book_count := book_count - 1;
end;

-- ticks are at least 2,048 cycles apart, so the previous scrub row is done
rule "tick"
  TICKING & !tick_waiting & !scrub_waiting & !(row_busy & row_scrub)
==>
begin
  tick_waiting := true;
end;

-- executions

ruleset m: maker_t; s: slot_t do
  rule "request issues"
    pipe_count < PIPE & !issue_hold() & !in_flight(s)
  ==>
  begin
    pipe[pipe_count].maker := m;
    pipe[pipe_count].slot := s;
    pipe[pipe_count].stage := ISSUED;
    undefine pipe[pipe_count].seen;
    undefine pipe[pipe_count].granted;
    undefine pipe[pipe_count].trip;
    pipe_count := pipe_count + 1;
  end;
end;

ruleset i: pipe_t do
  rule "bank read"
    i < pipe_count & pipe[i].stage = ISSUED
    & (i = 0 | pipe[i - 1].stage != ISSUED)
  ==>
  begin
    pipe[i].seen.owner := slots[pipe[i].slot].owner;
    pipe[i].seen.valid := slots[pipe[i].slot].valid;
    pipe[i].seen.quantity := slots[pipe[i].slot].quantity;
    pipe[i].stage := READ;
  end;
end;

ruleset i: pipe_t; t: boolean do
  rule "check and grant"
    i < pipe_count & pipe[i].stage = READ
    & (i = 0 | pipe[i - 1].stage = DECIDED)
  ==>
  var x: exec_r;
  var now: slot_r;
  begin
    x := pipe[i];
    now := slots[x.slot];
    x.granted := enabled[x.maker] & !tripped[x.maker]
                 & x.seen.owner = x.maker & x.seen.valid & x.seen.quantity = 1;
    x.trip := x.granted & t;
    if x.granted then
      assert !commit_open "execution granted inside a commit";
      assert now.owner = x.seen.owner & now.valid = x.seen.valid
             & now.quantity = x.seen.quantity
             "granted execution did not see the slot's committed contents";
    end;
    if !x.granted & t then
      return;
    end;
    if x.trip then
      tripped[x.maker] := true;
      joining[x.maker] := AFTER_WRITE_BACK;
    end;
    x.stage := DECIDED;
    pipe[i] := x;
  end;
end;

rule "write-back"
  pipe_count > 0 & pipe[0].stage = DECIDED
==>
var x: exec_r;
var b: bank_t;
begin
  x := pipe[0];
  b := bank_of(x.slot);
  if x.granted then
    slots[x.slot].quantity := 0;
    slots[x.slot].stamped := true;
    slots[x.slot].stamp := tick_now;
    slots[x.slot].stamper := x.maker;
    if VARIANT != 3 & row_busy & bank_step[b] = B_READ & op_row = row_of(x.slot) then
      bank_copy[b] := slots[x.slot];
    end;
  end;
  if x.trip then
    joining[x.maker] := READY;
  end;
  for i: pipe_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- scheduler

rule "message or configuration ready"
  scheduler = IDLE & queue_count > 0
  & !(queue[0].config & queue[0].enable
      & (!enabled[queue[0].maker] | tripped[queue[0].maker])
      & covered(queue[0].maker))
==>
begin
  scheduler := DRAIN;
end;

rule "configuration applied"
  scheduler = DRAIN & queue[0].config & pipe_count = 0 & !tick_waiting & book_room(1)
==>
var m: maker_t;
begin
  m := queue[0].maker;
  if queue[0].enable & (!enabled[m] | tripped[m]) then
    if covered(m) then
      scheduler := IDLE;
      return;
    end;
    assert !owns_any(m) "maker enabled again while it still owns a slot";
    enabled[m] := true;
    tripped[m] := false;
  elsif !queue[0].enable & enabled[m] & !tripped[m] then
    enabled[m] := false;
    joining[m] := READY;
  end;
  book_count := book_count + 1;
  pop_packet();
  scheduler := IDLE;
end;

rule "message dropped at commit"
  scheduler = DRAIN & !queue[0].config & pipe_count = 0 & !tick_waiting
  & (!enabled[queue[0].maker] | tripped[queue[0].maker]) & book_room(1)
==>
begin
  book_count := book_count + 1;
  pop_packet();
  scheduler := IDLE;
end;

ruleset swap: boolean do
  rule "message commits"
    scheduler = DRAIN & !queue[0].config & pipe_count = 0 & !tick_waiting
    & enabled[queue[0].maker] & !tripped[queue[0].maker] & book_room(2)
    & (VARIANT = 7 | !row_busy)
    & (forall b: bank_t do fifo[b].count = 0 end)
    & (!swap | VARIANT = 2)
  ==>
  var p: packet_r;
  var op: op_r;
  var e: entry_t;
  var b: bank_t;
  begin
    p := queue[0];
    for k: entry_t do
      e := k;
      if swap & bank_of(p.entry[0].slot) = bank_of(p.entry[1].slot) then
        e := 1 - k;
      end;
      op.entry := e;
      op.slot := p.entry[e].slot;
      op.maker := p.maker;
      op.quantity := p.entry[e].quantity;
      b := bank_of(op.slot);
      fifo[b].op[fifo[b].count] := op;
      fifo[b].count := fifo[b].count + 1;
    end;
    -- records leave in entry order, each carrying its place among the slot's records
    for k: entry_t do
      alias s: slots[p.entry[k].slot] do
        for b2: bank_t do
          for f: fifo_t do
            if f < fifo[b2].count & fifo[b2].op[f].entry = k then
              fifo[b2].op[f].sequence := s.recorded;
            end;
          end;
        end;
        s.recorded := (s.recorded + 1) % 4;
      end;
    end;
    book_count := book_count + 2;
    for k: entry_t do
      entry_written[k] := false;
      commit_slot[k] := p.entry[k].slot;
    end;
    writes_left := 2;
    pop_packet();
    scheduler := COMMIT;
    if VARIANT = 6 then
      scheduler := IDLE;
    end;
  end;
end;

ruleset b: bank_t do
  rule "bank writes a commit entry"
    fifo[b].count > 0 & !(row_busy & bank_step[b] = B_READ)
  ==>
  var op: op_r;
  begin
    op := fifo[b].op[0];
    alias s: slots[op.slot] do
      assert op.sequence = s.written "slot written out of the order of its records";
      assert !exists k: entry_t do
        k > op.entry & entry_written[k] & commit_slot[k] = op.slot
      end "earlier entry written over a later one";
      s.written := (s.written + 1) % 4;
      if s.owner != op.maker & VARIANT != 8 then
        clear_record(s);
      end;
      s.owner := op.maker;
      s.valid := op.quantity = 1;
      s.quantity := op.quantity;
    end;
    entry_written[op.entry] := true;
    for f: fifo_t do
      if f + 1 < fifo[b].count then
        fifo[b].op[f] := fifo[b].op[f + 1];
      end;
    end;
    fifo[b].count := fifo[b].count - 1;
    undefine fifo[b].op[fifo[b].count];
    settle(op.slot);
    writes_left := writes_left - 1;
    commit_open := writes_left > 0;
    if writes_left = 0 then
      undefine entry_written;
      undefine commit_slot;
      if scheduler = COMMIT then
        scheduler := IDLE;
      end;
    end;
  end;
end;

rule "tick applied"
  tick_waiting & pipe_count = 0 & scheduler != COMMIT
==>
begin
  assert !exists s: slot_t do
    slots[s].stamped & (tick_now + TICKS - slots[s].stamp) % TICKS = TICKS - 1
  end "execution record about to wrap";
  tick_now := (tick_now + 1) % TICKS;
  tick_waiting := false;
  scrub_waiting := true;
end;

-- trip sequencer

ruleset m: maker_t do
  rule "maker joins the sweep"
    joining[m] = READY
  ==>
  begin
    joining[m] := NONE;
    sweep[m] := true;
    if !walk_active then
      walk_active := true;
      walk_row := 0;
      walk_left := ROWS;
    elsif row_busy & !row_scrub & VARIANT != 5 then
      -- the row in progress was broadcast without this maker
      walk_left := ROWS + 1;
    else
      walk_left := ROWS;
    end;
  end;
end;

rule "walk row starts"
  walk_active & !row_busy & scheduler != DRAIN & scheduler != COMMIT
==>
begin
  row_busy := true;
  row_scrub := false;
  op_row := walk_row;
  op_mask := sweep;
end;

rule "scrub row starts"
  scrub_waiting & !row_busy & scheduler != DRAIN & scheduler != COMMIT
==>
begin
  row_busy := true;
  row_scrub := true;
  op_row := scrub_row;
  for m: maker_t do
    op_mask[m] := false;
  end;
  scrub_waiting := false;
end;

ruleset b: bank_t do
  rule "walk reads its slot"
    row_busy & bank_step[b] = B_IDLE & fifo[b].count = 0
  ==>
  begin
    bank_copy[b] := slots[slot_at(b, op_row)];
    bank_step[b] := B_READ;
  end;

  rule "walk writes its slot"
    row_busy & bank_step[b] = B_READ
  ==>
  var s: slot_t;
  var c: slot_r;
  begin
    s := slot_at(b, op_row);
    c := bank_copy[b];
    assert same_contents(slots[s], c) "slot written by the walk and another agent at once";
    if c.owner != MAKERS & op_mask[c.owner] then
      zero_slot(s);
      if c.valid then
        bank_sequence[b] := slots[s].written;
        slots[s].written := (slots[s].written + 1) % 4;
        bank_step[b] := B_OFFER;
      else
        bank_step[b] := B_DONE;
      end;
    else
      if old_record(c) then
        clear_record(slots[s]);
      end;
      bank_step[b] := B_DONE;
    end;
    undefine bank_copy[b];
  end;

  rule "delete record taken"
    bank_step[b] = B_OFFER & book_room(1)
  ==>
  begin
    alias s: slots[slot_at(b, op_row)] do
      assert bank_sequence[b] = s.recorded "delete queued out of the order of the slot's writes";
      s.recorded := (s.recorded + 1) % 4;
    end;
    undefine bank_sequence[b];
    book_count := book_count + 1;
    bank_step[b] := B_DONE;
    settle(slot_at(b, op_row));
  end;
end;

rule "row done"
  row_busy & forall b: bank_t do bank_step[b] = B_DONE end
==>
begin
  row_busy := false;
  for b: bank_t do
    bank_step[b] := B_IDLE;
  end;
  if row_scrub then
    scrub_row := (scrub_row + 1) % ROWS;
  else
    walk_row := (walk_row + 1) % ROWS;
    walk_left := walk_left - 1;
    if walk_left = 0 then
      for m: maker_t do
        if sweep[m] then
          assert !owns_any(m) "walk ended with a slot of a swept maker";
          sweep[m] := false;
        end;
      end;
      walk_active := false;
      undefine walk_row;
    end;
  end;
  undefine row_scrub;
  undefine op_row;
  undefine op_mask;
end;

-- maker 1 starts either enabled or as after reset
ruleset first_enabled: boolean do
startstate
begin
  for s: slot_t do
    zero_slot(s);
    slots[s].written := 0;
    slots[s].recorded := 0;
  end;
  for m: maker_t do
    enabled[m] := m = 0 | first_enabled;
    tripped[m] := false;
    sweep[m] := false;
    joining[m] := NONE;
  end;
  tick_now := 0;
  sent := 0;
  undefine queue;
  queue_count := 0;
  undefine pipe;
  pipe_count := 0;
  scheduler := IDLE;
  for b: bank_t do
    fifo[b].count := 0;
    undefine fifo[b].op;
    bank_step[b] := B_IDLE;
  end;
  undefine entry_written;
  undefine commit_slot;
  writes_left := 0;
  commit_open := false;
  walk_active := false;
  undefine walk_row;
  walk_left := 0;
  row_busy := false;
  undefine row_scrub;
  undefine op_row;
  undefine op_mask;
  undefine bank_copy;
  undefine bank_sequence;
  tick_waiting := false;
  scrub_waiting := false;
  scrub_row := 0;
  book_count := 0;
end;
end;

invariant "execution record belongs to the owner of its slot"
  forall s: slot_t do
    slots[s].stamped -> slots[s].owner = slots[s].stamper
  end;

liveness "executions drain"
  pipe_count = 0;

liveness "packets drain"
  queue_count = 0 & scheduler = IDLE;

liveness "walk ends"
  !walk_active;
