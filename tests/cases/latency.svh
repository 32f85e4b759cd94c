task automatic run_latency();
  int slots[$];
  int bank_latency[16];
  int bank_fastest[16];
  entry_t entries[$];
  enable_maker(1, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    slots.push_back(slot_of(3 * bank + 1, bank));
    slots.push_back(slot_of(255 - bank, bank));
  end
  foreach (slots[i]) entries.push_back(make_entry(slots[i], 1000 + i, 1023, 2000 + i, 1023));
  quote(1, entries);
  wait_idle();

  // one request at a time, each after the port and pipeline are idle
  max_latency = 0;
  for (int bank = 0; bank < 16; bank++) begin
    bank_latency[bank] = 0;
    bank_fastest[bank] = GRANT_BOUND;
  end
  foreach (slots[i]) begin
    for (int side = 0; side < 2; side++) begin
      wait_cycles(10);
      send_at_price(slots[i], side, 1);
      wait_idle();
      if (model.last_status != 0) fail($sformatf("uncontended request on slot %0d refused", slots[i]));
      if (model.last_latency > bank_latency[slots[i] & 15]) bank_latency[slots[i] & 15] = model.last_latency;
      if (model.last_latency < bank_fastest[slots[i] & 15]) bank_fastest[slots[i] & 15] = model.last_latency;
    end
  end

  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    $display("LATENCY bank %0d cycles %0d", bank, bank_latency[bank]);
    if (bank_latency[bank] > LATENCY_BOUND) begin
      fail($sformatf("grant from bank %0d in %0d cycles, over the bound of %0d", bank, bank_latency[bank], LATENCY_BOUND));
    end
  end
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    if (bank_fastest[bank] != 6 || bank_latency[bank] != 6) begin
      fail($sformatf("uncontended grants on bank %0d in %0d to %0d cycles, not 6", bank, bank_fastest[bank], bank_latency[bank]));
    end
  end

  // refusals take the same path
  wait_cycles(10);
  send_request(2, slots[0], 0, 1000, 1);
  wait_idle();
  if (model.last_latency != 6) fail("uncontended refusal not granted in 6 cycles");
  wait_cycles(10);
  send_request(1, slot_of(100, 3), 0, 1, 1);
  wait_idle();
  if (model.last_latency != 6) fail("uncontended refusal not granted in 6 cycles");
  $display("FIGURE uncontended_grant_cycles %0d", max_latency);

  // Two ticks with no configuration between them. The contracts of maker 63 executed
  // between the ticks must still count after the second tick walk.
  enable_maker(63, 50, FULL_LIMIT, 511);
  wait_idle();
  entries = {make_entry(slot_of(7, 9), 30, 500, 31, 500)};
  quote(63, entries);
  wait_idle();
  pulse_tick();
  wait_idle();
  send_request(63, slot_of(7, 9), 0, 30, 30);
  wait_idle();
  pulse_tick();
  wait_idle();
  send_request(63, slot_of(7, 9), 1, 31, 20);
  wait_idle();
  expect_tripped(63, 0, "50 contracts across two ticks at a limit of 50");
  send_request(63, slot_of(7, 9), 1, 31, 1);
  wait_idle();
  expect_tripped(63, 1, "51 contracts across two ticks at a limit of 50");

  run_walk_meets_executions();
endtask

// Walk rows of a sweep met by executions, bank by bank. Maker 48 keeps the bank under
// test busy with refused reads, one a cycle, so that the sweep waits at one row there,
// and maker 50's deletes from the other banks tell which row that is. A request pattern
// then frees the bank's port in chosen cycles. Every other slot holds a record 16 ticks
// old, which the walk clears with a merge write.
localparam int WALK_HAMMER = 48;
localparam int WALK_SWEPT = 50;
localparam int WALK_FIRST_ASK = 40;
localparam int WALK_FIRST_ABSENT = 44;

function automatic int walk_owner(int row, int bank);
  if (bank == row % 16 || bank == (row + 8) % 16) return WALK_SWEPT;
  return (row % 2 == 0 ? WALK_FIRST_ASK : WALK_FIRST_ABSENT) + bank / 4;
endfunction

// rows of maker 50's slots in the bank, which no execution pattern below writes
task automatic walk_refused(int bank, int offset);
  send_request(WALK_HAMMER, slot_of(bank % 8 + 8 * (offset % 32), bank), 0, 1, 1);
endtask

// keep the bank's port busy for a number of cycles
task automatic walk_hold_bank(int bank, int cycles, ref int turn);
  repeat (cycles) begin
    while (request_queue.size() < 3) walk_refused(bank, turn++);
    @(stepped);
  end
endtask

// the row at which the walk waits for this bank, or -1 if the walk has no row left
task automatic walk_waiting_row(int bank, int done_row, ref int turn, output int row);
  int seen;
  int quiet;
  int waited;
  row = done_row;
  seen = model.deletes_seen[WALK_SWEPT];
  quiet = 0;
  waited = 0;
  while (!(row != done_row && quiet >= 32)) begin
    walk_hold_bank(bank, 1, turn);
    waited++;
    if (model.deletes_seen[WALK_SWEPT] != seen) begin
      seen = model.deletes_seen[WALK_SWEPT];
      row = model.last_delete_slot / 16;
      quiet = 0;
    end else begin
      quiet++;
    end
    if (model.pending_delete.size() == 0) begin
      row = -1;
      return;
    end
    // a row that never completes is let through with two free cycles
    if (waited > 400) begin
      walk_refused((bank + 1) % NUM_BANKS, turn++);
      walk_refused((bank + 1) % NUM_BANKS, turn++);
      waited = 0;
    end
  end
endtask

task automatic run_walk_meets_executions();
  int done_row;
  int turn;
  int held_ask[$];
  int held_absent[$];
  int restarted[$];
  entry_t lists[int][$];
  int id;

  // one record in every slot but maker 50's two diagonals
  for (int maker = WALK_FIRST_ASK; maker < WALK_FIRST_ASK + 8; maker++) enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(WALK_SWEPT, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(WALK_HAMMER, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int row = 0; row < 256; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int owner;
      owner = walk_owner(row, bank);
      if (owner == WALK_SWEPT) lists[owner].push_back(make_entry(slot_of(row, bank), 10, 5, 11, 5));
      else if (owner < WALK_FIRST_ABSENT) lists[owner].push_back(make_entry(slot_of(row, bank), 100, 500, 200, 256));
      else lists[owner].push_back(make_entry(slot_of(row, bank), 100, 500, 200, 0));
      if (lists[owner].size() == 64) begin
        quote(owner, lists[owner]);
        lists[owner] = {};
      end
    end
  end
  foreach (lists[owner]) if (lists[owner].size() != 0) quote(owner, lists[owner]);
  wait_idle();
  for (int row = 0; row < 256; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (walk_owner(row, bank) != WALK_SWEPT) begin
        while (request_queue.size() > 8) @(stepped);
        send_request(walk_owner(row, bank), slot_of(row, bank), 0, 100, 1);
      end
    end
  end
  wait_idle();
  repeat (16) begin
    pulse_tick();
    wait_idle();
  end

  // The case holds the walk at will, which the walk's bound excuses as pauses for
  // executions, so the bench does not time this walk.
  walk_deadline_check = 0;
  turn = 0;
  done_row = -1;
  walk_hold_bank(0, 8, turn);
  send_config(WALK_SWEPT, 0, FULL_LIMIT, FULL_LIMIT, 511, id);
  while (model.pending_delete.size() == 0) walk_hold_bank(0, 1, turn);
  // Two rows of each kind a bank, since the scrub row of the last tick may have cleared
  // one of them already.
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    int ask_rows;
    int absent_rows;
    int restart_rows;
    ask_rows = 0;
    absent_rows = 0;
    restart_rows = 0;
    while (ask_rows < 2 || absent_rows < 2 || restart_rows < 2) begin
      int row;
      int slot;
      int owner;
      bit expired;
      walk_waiting_row(bank, done_row, turn, row);
      if (row < 0) fail($sformatf("sweep ended before its rows in bank %0d were met", bank));
      done_row = row;
      slot = slot_of(row, bank);
      owner = model.slots[slot].maker;
      expired = model.slots[slot].valid && model.slots[slot].stamp_valid &&
                model.tick_count - model.slots[slot].stamp >= 16 && owner != WALK_SWEPT;
      if (expired && owner < WALK_FIRST_ABSENT && ask_rows < 2) begin
        // port free for the read, busy in the merge cycle, free again two cycles later
        walk_refused((bank + 1) % NUM_BANKS, turn++);
        repeat (3) walk_refused(bank, turn++);
        walk_refused((bank + 1) % NUM_BANKS, turn++);
        held_ask.push_back(slot);
        ask_rows++;
      end else if (expired && owner >= WALK_FIRST_ABSENT && absent_rows < 2) begin
        walk_refused((bank + 1) % NUM_BANKS, turn++);
        repeat (3) walk_refused(bank, turn++);
        walk_refused((bank + 1) % NUM_BANKS, turn++);
        held_absent.push_back(slot);
        absent_rows++;
      end else if (expired && restart_rows < 2) begin
        // the execution's write-back lands in the cycle in which the row merges
        send_at_price(slot, 0, 1);
        repeat (2) walk_refused(bank, turn++);
        repeat (2) walk_refused((bank + 1) % NUM_BANKS, turn++);
        repeat (3) walk_refused(bank, turn++);
        walk_refused((bank + 1) % NUM_BANKS, turn++);
        restarted.push_back(slot);
        restart_rows++;
      end else begin
        repeat (2) walk_refused((bank + 1) % NUM_BANKS, turn++);
      end
    end
  end
  wait_idle();
  walk_deadline_check = 1;

  // the ask quoted with 256 contracts is granted, the absent one stale, and the
  // executed bid has one contract less
  foreach (held_ask[i]) send_at_price(held_ask[i], 1, 1);
  foreach (held_absent[i]) send_at_price(held_absent[i], 1, 1);
  foreach (restarted[i]) begin
    int slot;
    slot = restarted[i];
    send_request(model.slots[slot].maker, slot, 0, 100, remaining_of(slot, 0) + 1);
    send_at_price(slot, 0, remaining_of(slot, 0));
  end
  wait_idle();
  $display("walk rows met: %0d held over a quoted ask, %0d over an absent ask, %0d write-backs, rows up to %0d",
           held_ask.size(), held_absent.size(), restarted.size(), done_row);
endtask
