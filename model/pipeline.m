-- One rule firing is one clock edge. Pipeline position d holds the execution
-- that passed the issue edge I d edges ago, so the slot write-back and the
-- counter write happen at the edge that takes an execution out of d = 4.
--
-- VARIANT 0 is the pipeline as specified. Each other value removes one stall
-- or forwarding path, to show that the checks below catch its loss:
--   1 to 4   no same-slot hold at distance 1, 2, 3 or 4
--   5        no bank hold at distance 4
--   6 to 9   no forwarding from distance 1, 2, 3 or 4
--   10       trip flag set at the write-back edge instead of the grant edge
--   11       tick walk does not wait for the decrement queue
--   12       no scrub row at a tick
const
  VARIANT: 0;

  MAKERS: 2;
  BANKS: 2;
  SLOTS: 3;
  TICKS: 4;
  WINDOW: 2;
  REMAINING: 2;
  CUM: 8;
  CONTRACTS_LIMIT: 2;
  SERIES_LIMIT: 1;
  PORT_DEPTH: 1;
  DECREMENT_DEPTH: 8;
  DEPTH: 5;

type
  maker_t: 0..MAKERS-1;
  slot_t: 0..SLOTS-1;
  tick_t: 0..TICKS-1;
  cum_t: 0..CUM-1;
  series_t: 0..SLOTS;
  stage_t: 0..DEPTH-1;
  action_t: enum {SAME, NEW, MOVE};

  totals_r: record
    cum: cum_t;
    series: series_t;
  end;

  record_r: record
    remaining: 0..REMAINING;
    stamped: boolean;
    stamp: tick_t;
  end;

  exec_r: record
    valid: boolean;
    slot: slot_t;
    seen: record_r;
    base: totals_r;
    action: action_t;
    granted: boolean;
    trip: boolean;
    result: totals_r;
  end;

var
  port: array[0..PORT_DEPTH-1] of slot_t;
  port_count: 0..PORT_DEPTH;
  ready: boolean;

  pipe: array[stage_t] of exec_r;

  slots: array[slot_t] of record_r;
  counter: array[maker_t] of totals_r;
  current_count: array[maker_t] of series_t;
  oldest_count: array[maker_t] of series_t;
  current_snapshot: array[maker_t] of cum_t;
  oldest_snapshot: array[maker_t] of cum_t;
  pending_decrement: array[maker_t] of 0..DECREMENT_DEPTH;
  tripped: array[maker_t] of boolean;
  tick_now: tick_t;
  tick_pending: boolean;

  -- sequential reference
  reference_slots: array[slot_t] of record_r;
  reference_contracts: array[maker_t] of array[0..1] of 0..REMAINING*SLOTS;
  reference_tripped: array[maker_t] of boolean;

-- slot 0 (maker 0) and slot 1 (maker 1) share bank 0, slot 2 (maker 0) is in bank 1
function owner(s: slot_t): maker_t;
begin
  return s % MAKERS;
end;

function bank(s: slot_t): 0..BANKS-1;
begin
  return s / 2;
end;

function row(s: slot_t): 0..1;
begin
  return s % 2;
end;

function age(r: record_r): tick_t;
begin
  return (tick_now + TICKS - r.stamp) % TICKS;
end;

function in_window(r: record_r): boolean;
begin
  return r.stamped & age(r) < WINDOW;
end;

function series_in(m: maker_t; extra: slot_t; use_extra: boolean): series_t;
var n: series_t;
begin
  n := 0;
  for s: slot_t do
    if owner(s) = m & (in_window(reference_slots[s]) | (use_extra & s = extra)) then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_in(m: maker_t; distance: tick_t): series_t;
var n: series_t;
begin
  n := 0;
  for s: slot_t do
    if owner(s) = m & slots[s].stamped & age(slots[s]) = distance then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for d: stage_t do
    if pipe[d].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function decrements(): 0..DECREMENT_DEPTH*MAKERS;
begin
  return pending_decrement[0] + pending_decrement[1];
end;

function hold(s: slot_t): boolean;
begin
  -- same slot issued at I-1 to I-4
  for d: 0..3 do
    if pipe[d].valid & pipe[d].slot = s & VARIANT != d + 1 then
      return true;
    end;
  end;

  -- bank write-back in the read's cycle
  if pipe[3].valid & bank(pipe[3].slot) = bank(s) & VARIANT != 5 then
    return true;
  end;

  return decrements() + in_flight() >= DECREMENT_DEPTH;
end;

procedure empty_stage(var x: exec_r);
begin
  undefine x;
  x.valid := false;
end;

procedure snoop(var x: exec_r; w: exec_r; distance: 2..4);
begin
  if x.valid & w.valid & w.granted & owner(w.slot) = owner(x.slot)
     & VARIANT != distance + 5 then
    x.base := w.result;
  end;
end;

procedure check(var x: exec_r; older: exec_r);
var m: maker_t;
var base: totals_r;
var window: cum_t;
var ok: boolean;
var reference_granted: boolean;
var reference_window: 0..REMAINING*SLOTS+1;
var reference_series: series_t;
var b: 0..1;
begin
  m := owner(x.slot);
  base := x.base;
  if older.valid & older.granted & owner(older.slot) = m & VARIANT != 6 then
    base := older.result;
  end;

  ok := x.seen.remaining >= 1;
  x.granted := !tripped[m] & ok;
  x.result.cum := (base.cum + 1) % CUM;
  x.result.series := base.series;
  if x.action = NEW then
    x.result.series := base.series + 1;
  end;
  window := (x.result.cum + CUM - oldest_snapshot[m]) % CUM;
  x.trip := x.granted & (window > CONTRACTS_LIMIT | x.result.series > SERIES_LIMIT);
  if !x.granted then
    undefine x.result;
  end;
  undefine x.base;

  -- the same execution in a sequential order
  b := tick_now % 2;
  reference_granted := !reference_tripped[m] & reference_slots[x.slot].remaining >= 1;
  assert !(reference_tripped[m] & x.granted) "execution after a trip granted";
  assert x.granted = reference_granted "grant differs from the sequential order";
  if reference_granted then
    reference_window := reference_contracts[m][0] + reference_contracts[m][1] + 1;
    reference_series := series_in(m, x.slot, true);
    assert window = reference_window "contracts total differs from the sequential order";
    assert x.result.series = reference_series "series total differs from the sequential order";
    assert x.trip = (reference_window > CONTRACTS_LIMIT | reference_series > SERIES_LIMIT)
      "trip differs from the sequential order";
    reference_contracts[m][b] := reference_contracts[m][b] + 1;
    reference_slots[x.slot].remaining := reference_slots[x.slot].remaining - 1;
    reference_slots[x.slot].stamped := true;
    reference_slots[x.slot].stamp := tick_now;
    if x.trip then
      reference_tripped[m] := true;
    end;
  end;
end;

procedure write_back(w: exec_r);
var m: maker_t;
begin
  if !w.valid | !w.granted then
    return;
  end;
  m := owner(w.slot);
  slots[w.slot].remaining := w.seen.remaining - 1;
  slots[w.slot].stamped := true;
  slots[w.slot].stamp := tick_now;
  counter[m] := w.result;
  if w.action != SAME then
    current_count[m] := current_count[m] + 1;
  end;
  if w.action = MOVE then
    pending_decrement[m] := pending_decrement[m] + 1;
  end;
  if w.trip & VARIANT = 10 then
    tripped[m] := true;
  end;
end;

procedure tick_walk();
begin
  assert VARIANT = 11 | decrements() = 0 "tick walk with decrements waiting";
  tick_now := (tick_now + 1) % TICKS;
  for m: maker_t do
    assert counter[m].series >= oldest_count[m] "bucket series count above the total";
    counter[m].series := counter[m].series - oldest_count[m];
    oldest_count[m] := current_count[m];
    current_count[m] := 0;
    oldest_snapshot[m] := current_snapshot[m];
    current_snapshot[m] := counter[m].cum;
    reference_contracts[m][tick_now % 2] := 0;
  end;

  -- one scrub row in the design, every row in the reference
  for s: slot_t do
    if VARIANT != 12 & row(s) = tick_now % 2 & slots[s].stamped & age(slots[s]) >= WINDOW then
      slots[s].stamped := false;
      undefine slots[s].stamp;
    end;
    if reference_slots[s].stamped & age(reference_slots[s]) >= WINDOW then
      reference_slots[s].stamped := false;
      undefine reference_slots[s].stamp;
    end;
  end;
end;

procedure clock(request: 0..SLOTS; tick: boolean);
var leaving: exec_r;
var issued: boolean;
var drained: boolean;
begin
  -- hazards are judged on the pipeline before this edge
  issued := port_count > 0;
  if issued then
    issued := !hold(port[0]);
  end;
  leaving := pipe[4];

  -- check 2 and grant
  pipe[4] := pipe[3];
  if pipe[4].valid then
    check(pipe[4], leaving);
    if pipe[4].trip & VARIANT != 10 then
      tripped[owner(pipe[4].slot)] := true;
    end;
  end;

  -- check 1
  pipe[3] := pipe[2];
  if pipe[3].valid then
    snoop(pipe[3], leaving, 2);
    if !pipe[3].seen.stamped then
      pipe[3].action := NEW;
    elsif pipe[3].seen.stamp = tick_now then
      pipe[3].action := SAME;
    elsif age(pipe[3].seen) < WINDOW then
      pipe[3].action := MOVE;
    else
      pipe[3].action := NEW;
    end;
  end;

  -- return
  pipe[2] := pipe[1];
  snoop(pipe[2], leaving, 3);

  -- bank: slot and counter reads see the macros before this edge's writes
  pipe[1] := pipe[0];
  if pipe[1].valid then
    assert !(leaving.valid & leaving.granted & leaving.slot = pipe[1].slot)
      & !(pipe[4].valid & pipe[4].granted & pipe[4].slot = pipe[1].slot)
      "slot read misses a write-back";
    assert !(leaving.valid & leaving.granted & bank(leaving.slot) = bank(pipe[1].slot))
      "read and write-back meet in one bank";
    pipe[1].seen := slots[pipe[1].slot];
    pipe[1].base := counter[owner(pipe[1].slot)];
    snoop(pipe[1], leaving, 4);
  end;

  -- issue
  if issued then
    pipe[0].valid := true;
    pipe[0].slot := port[0];
    undefine pipe[0].seen;
    undefine pipe[0].base;
    undefine pipe[0].action;
    undefine pipe[0].granted;
    undefine pipe[0].trip;
    undefine pipe[0].result;
    undefine port[0];
    port_count := 0;
  else
    empty_stage(pipe[0]);
  end;

  -- write-back, counter write
  write_back(leaving);

  -- one decrement in a cycle without a snapshot read
  if !issued then
    drained := false;
    for k: maker_t do
      if !drained & pending_decrement[k] > 0 then
        pending_decrement[k] := pending_decrement[k] - 1;
        assert oldest_count[k] > 0 "bucket series count below zero";
        oldest_count[k] := oldest_count[k] - 1;
        drained := true;
      end;
    end;
  end;

  -- request port
  if request < SLOTS then
    port[0] := request;
    port_count := 1;
  end;

  -- tick: requests up to this cycle count in the old bucket
  if tick then
    tick_pending := true;
  end;
  if tick_pending & !tick & port_count = 0 & in_flight() = 0
     & (decrements() = 0 | VARIANT = 11) then
    tick_walk();
    tick_pending := false;
  end;

  ready := !tick_pending;
end;

ruleset request: 0..SLOTS; tick: boolean do
  rule "clock"
    (request = SLOTS | ready & (port_count = 0 | !hold(port[0])))
    & !(tick & tick_pending)
  ==>
  begin
    clock(request, tick);
  end;
end;

startstate
begin
  undefine port;
  port_count := 0;
  ready := true;
  for d: stage_t do
    empty_stage(pipe[d]);
  end;
  for s: slot_t do
    slots[s].remaining := REMAINING;
    slots[s].stamped := false;
    undefine slots[s].stamp;
  end;
  reference_slots := slots;
  for m: maker_t do
    counter[m].cum := 0;
    counter[m].series := 0;
    current_count[m] := 0;
    oldest_count[m] := 0;
    current_snapshot[m] := 0;
    oldest_snapshot[m] := 0;
    pending_decrement[m] := 0;
    tripped[m] := false;
    reference_contracts[m][0] := 0;
    reference_contracts[m][1] := 0;
    reference_tripped[m] := false;
  end;
  tick_now := 0;
  tick_pending := false;
end;

invariant "series count equals the slots with a record in the window"
  forall m: maker_t do
    counter[m].series = slots_in(m, 0) + slots_in(m, 1)
    & current_count[m] = slots_in(m, 0)
    & oldest_count[m] = slots_in(m, 1) + pending_decrement[m]
  end;

invariant "slots equal the sequential order when idle"
  in_flight() = 0 ->
  forall s: slot_t do
    slots[s].remaining = reference_slots[s].remaining
    & in_window(slots[s]) = in_window(reference_slots[s])
    & (in_window(slots[s]) -> slots[s].stamp = reference_slots[s].stamp)
  end;

liveness "pipeline drains"
  in_flight() = 0 & port_count = 0;
