// Maker 60 trips on one slot while an enabling configuration of it arrives between 5
// cycles before and 10 cycles after the tripping grant, with a mass quote of its own right
// behind the configuration. Odd rounds slow the walk with book_tready.
task automatic enable_against_trip(int round, int offset);
  entry_t list[$];
  int slot;
  int start;
  int accepted;
  int config_id;
  int id;
  slot = slot_of(160 + round, round % NUM_BANKS);
  book_ready_percent = (round % 2 == 1) ? 30 : 100;
  start = last_request_accept;
  send_request(60, slot, 0, 160, 1);
  while (last_request_accept == start) @(stepped);
  accepted = last_request_accept;
  while (cycle < accepted + 5 + offset) @(stepped);
  send_config(60, 1, 0, FULL_LIMIT, 511, config_id);
  list = {make_entry(slot_of(161 + round, (round + 1) % NUM_BANKS), 160, 10, 161, 10),
          make_entry(slot_of(161 + round, (round + 9) % NUM_BANKS), 160, 10, 161, 10)};
  send_quote(60, list, id);
  wait_idle();
  book_ready_percent = 100;
  expect_outcome(config_id, OUTCOME_APPLIED, 0, $sformatf("enabling %0d cycles from the tripping grant", offset));
  expect_outcome(id, OUTCOME_COMMITTED, 0, $sformatf("mass quote behind enabling %0d cycles from the tripping grant", offset));
  expect_tripped(60, 0, "enabled again after its walk");
  send_request(60, slot, 0, 160, 1);
  wait_idle();
  if (model.last_status != 2) fail($sformatf("swept slot after enabling at offset %0d: status %0d, not 2", offset, model.last_status));
endtask

task automatic run_walk_cases();
  entry_t list[$];
  entry_t last_bank[$];

  // enabling against the trip-to-sweep gap
  enable_maker(60, 0, FULL_LIMIT, 511);
  wait_idle();
  list = {make_entry(slot_of(160, 0), 160, 10, 161, 10), make_entry(slot_of(160, 8), 160, 10, 161, 10)};
  quote(60, list);
  wait_idle();
  for (int offset = -5; offset <= 10; offset++) enable_against_trip(offset + 5, offset);

  // A mass quote of maker 53 on every slot of maker 52 while the deletes of 52 wait for
  // book_tready. Each slot's delete must leave ahead of its new update record.
  enable_maker(52, 0, FULL_LIMIT, 511);
  enable_maker(53, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_block(52, 192, 16, 170);
  wait_idle();
  book_ready_percent = 0;
  send_request(52, slot_of(192, 0), 0, 170, 1);
  wait_cycles(60);
  fill_block(53, 192, 16, 175);
  wait_cycles(200);
  book_ready_percent = 100;
  wait_idle();
  for (int row = 192; row < 208; row++) send_request(53, slot_of(row, row % NUM_BANKS), 1, 176, 100);
  wait_idle();

  // Maker 61 holds 15 banks of every row and trips, so its walk stops in its first row on
  // the held deletes. Maker 62, with the last bank, trips while that row is in progress.
  enable_maker(61, 0, FULL_LIMIT, 511);
  enable_maker(62, 0, FULL_LIMIT, 511);
  wait_idle();
  list = {};
  for (int row = 0; row < 256; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank == NUM_BANKS - 1) last_bank.push_back(make_entry(slot_of(row, bank), 180, 10, 181, 10));
      else list.push_back(make_entry(slot_of(row, bank), 180, 10, 181, 10));
      if (list.size() == 64) begin
        quote(61, list);
        list = {};
      end
      if (last_bank.size() == 64) begin
        quote(62, last_bank);
        last_bank = {};
      end
    end
  end
  if (list.size() != 0) quote(61, list);
  wait_idle();
  book_ready_percent = 0;
  send_request(61, slot_of(0, 0), 0, 180, 1);
  wait_cycles(150);
  send_request(62, slot_of(0, NUM_BANKS - 1), 0, 180, 1);
  wait_cycles(100);
  book_ready_percent = 100;
  wait_idle();
  if (model.deletes_seen[61] != 256 * (NUM_BANKS - 1) || model.deletes_seen[62] != 256) begin
    fail($sformatf("deletes: maker 61 %0d, maker 62 %0d, expected %0d and 256", model.deletes_seen[61],
                   model.deletes_seen[62], 256 * (NUM_BANKS - 1)));
  end
endtask

// every slot of a maker in one row per bank, in messages of 64 entries
task automatic fill_rows(int maker, int first_row, int rows, int bank_offset, int price);
  entry_t list[$];
  for (int row = first_row; row < first_row + rows; row++) begin
    list.push_back(make_entry(slot_of(row, (row + bank_offset) % NUM_BANKS), price, 100, price + 1, 100));
    if (list.size() == 64) begin
      quote(maker, list);
      list = {};
    end
  end
  if (list.size() != 0) quote(maker, list);
endtask

task automatic fill_block(int maker, int first_row, int rows, int price);
  entry_t list[$];
  for (int row = first_row; row < first_row + rows; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      list.push_back(make_entry(slot_of(row, bank), price, 100, price + 1, 100));
      if (list.size() == 64) begin
        quote(maker, list);
        list = {};
      end
    end
  end
  if (list.size() != 0) quote(maker, list);
endtask

// every former slot of a maker must be empty now
task automatic probe_rows(int maker, int first_row, int rows, int bank_offset, int price);
  for (int row = first_row; row < first_row + rows; row++) begin
    send_request(maker, slot_of(row, (row + bank_offset) % NUM_BANKS), 0, price, 1);
  end
  wait_idle();
endtask

// every other row from first_row up, in all banks
task automatic fill_alternate(int maker, int first_row, int price);
  entry_t list[$];
  for (int row = first_row; row < 256; row += 2) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      list.push_back(make_entry(slot_of(row, bank), price, 100, price + 1, 100));
      if (list.size() == 64) begin
        quote(maker, list);
        list = {};
      end
    end
  end
  if (list.size() != 0) quote(maker, list);
endtask

// single-contract requests on every other row from first_row up, one bank after another
task automatic busy_rows(int maker, int first_row, int count, int price);
  for (int i = 0; i < count; i++) begin
    if (request_queue.size() < 4) begin
      send_request(maker, slot_of(first_row + 2 * ((i / NUM_BANKS) % ((256 - first_row) / 2)), i % NUM_BANKS), i % 2,
                   price + i % 2, 1);
    end
    @(stepped);
  end
endtask

// With no other traffic, every bank offers its delete of a row in the same cycle, and
// egress takes the lowest-numbered banks first, so the deletes of each row leave in bank
// order. One row leaves out every third bank.
task automatic quiet_walk_order();
  entry_t list[$];
  int config_id;
  enable_maker(15, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int row = 120; row < 124; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (row != 121 || bank % 3 != 2) list.push_back(make_entry(slot_of(row, bank), 140, 100, 141, 100));
    end
  end
  quote(15, list);
  wait_idle();
  model.judge_delete_order(1);
  send_config(15, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  wait_idle();
  model.judge_delete_order(0);
  if (model.deletes_seen[15] != list.size()) begin
    fail($sformatf("quiet walk deleted %0d slots, %0d expected", model.deletes_seen[15], list.size()));
  end
endtask

// Maker 59 trips, and its enabling follows the tripping request by 0 to 12 cycles. The
// enabling waits for the walk without holding issue, so the requests of maker 54 that
// flow meanwhile are held to the grant bound while the deletes of maker 59 leave.
task automatic enable_behind_trip(int delay);
  entry_t list[$];
  int start;
  int accepted;
  int config_id;
  int during_walk;
  for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(16 * bank + delay, bank), 190, 10, 191, 10));
  quote(59, list);
  wait_idle();
  start = last_request_accept;
  send_request(59, list[delay % NUM_BANKS].slot, 0, 190, 1);
  if (delay == 0) send_config(59, 1, 0, FULL_LIMIT, 511, config_id);
  while (last_request_accept == start) @(stepped);
  accepted = last_request_accept;
  while (cycle < accepted + delay - 1) @(stepped);
  if (delay != 0) send_config(59, 1, 0, FULL_LIMIT, 511, config_id);

  during_walk = 0;
  for (int i = 0; model.message_outcome(config_id) != OUTCOME_APPLIED; i++) begin
    if (i % 3 == 0) send_request(54, slot_of(254 + i % 2, (i / 2) % NUM_BANKS), (i / 32) % 2, 192 + (i / 32) % 2, 1);
    @(stepped);
    if (exec_grant_valid && model.pending_deletes_of(59) != 0) during_walk++;
  end
  wait_idle();
  expect_tripped(59, 0, $sformatf("enabled %0d cycles behind the tripping request", delay));
  $display("enable behind trip, delay %0d: %0d grants while the walk deleted", delay, during_walk);
endtask

task automatic enable_behind_trips();
  entry_t list[$];
  enable_maker(54, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(59, 0, FULL_LIMIT, 511);
  wait_idle();
  for (int i = 0; i < 2 * NUM_BANKS; i++) list.push_back(make_entry(slot_of(254 + i % 2, i / 2), 192, 1023, 193, 1023));
  quote(54, list);
  for (int delay = 0; delay <= 12; delay++) enable_behind_trip(delay);
  foreach (list[i]) list[i] = make_entry(list[i].slot, 0, 0, 0, 0);
  quote(54, list);
  wait_idle();
endtask

task automatic run_sweep();
  entry_t list[$];
  int id;
  int config_id;
  int granted_before;
  int trips_before;
  int deletes_before;

  enable_behind_trips();

  // a second maker trips in mid-walk and joins it (L3)
  enable_maker(3, 0, FULL_LIMIT, 511);
  enable_maker(9, 0, FULL_LIMIT, 511);
  wait_idle();
  fill_rows(3, 0, 256, 0, 30);
  fill_rows(9, 0, 256, 5, 90);
  wait_idle();
  send_request(3, slot_of(200, 200 % NUM_BANKS), 0, 30, 1);
  while (model.deletes_seen[3] < 100) begin
    if (model.pending_deletes_of(3) == 0 && model.tripped[3]) fail("walk of maker 3 ended before maker 9 could join");
    @(stepped);
  end
  send_request(9, slot_of(7, (7 + 5) % NUM_BANKS), 0, 90, 1);
  wait_idle();
  if (model.deletes_seen[3] != 256 || model.deletes_seen[9] != 256) begin
    fail($sformatf("deletes: maker 3 %0d, maker 9 %0d, 256 each expected", model.deletes_seen[3], model.deletes_seen[9]));
  end
  enable_maker(3, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(9, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  granted_before = model.granted;
  probe_rows(3, 0, 256, 0, 30);
  probe_rows(9, 0, 256, 5, 90);
  if (model.granted != granted_before) fail("a swept slot was granted after enabling again");

  // a trip between validation and commit drops the message (L1)
  enable_maker(4, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(5, 3, FULL_LIMIT, 511);
  enable_maker(6, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  list = {};
  for (int bank = 1; bank < 5; bank++) list.push_back(make_entry(slot_of(1, bank), 60, 1000, 61, 1000));
  quote(6, list);
  list = {make_entry(slot_of(2, 2), 50, 100, 51, 100), make_entry(slot_of(3, 3), 50, 100, 51, 100)};
  quote(5, list);
  wait_idle();
  begin
    int first_id;
    bit filler_stop;
    filler_stop = 0;
    list = {};
    for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(100 + i / 16, i % 16), 40, 100, 41, 100));
    fork
      while (!filler_stop) begin
        if (request_queue.size() < 2) send_request(6, slot_of(1, 1 + cycle % 4), 0, 60, 1);
        @(stepped);
      end
      begin
        send_quote(4, list, first_id);
        while (model.message_outcome(first_id) != OUTCOME_COMMITTED || model.commit_active) @(stepped);
        filler_stop = 1;

        // The entry beat waits until both requests are in, so the second request trips
        // the maker after the message is complete and before its turn.
        id = next_id++;
        push_beat(quote_header(5, 2, id), 0);
        while (quote_queue.size() != 0 || request_queue.size() != 0) @(stepped);
        send_request(5, slot_of(2, 2), 0, 50, 2);
        send_request(5, slot_of(3, 3), 0, 50, 2);
        while (request_queue.size() != 0 || exec_req_valid) @(stepped);
        list = {make_entry(slot_of(110, 2), 55, 10, 56, 10), make_entry(slot_of(111, 3), 55, 10, 56, 10)};
        push_beat({entry_lane(list[1]), entry_lane(list[0])}, 1);
      end
    join
  end
  wait_idle();
  if (!(model.closed_cycle[id] < model.trip_cycle && model.trip_cycle < model.resolved_cycle[id])) begin
    fail($sformatf("message complete in cycle %0d, trip in %0d, turn in %0d: the trip is not between them",
                   model.closed_cycle[id], model.trip_cycle, model.resolved_cycle[id]));
  end
  expect_tripped(5, 1, "tripping execution behind a validated message");
  expect_outcome(id, OUTCOME_REJECTED, 6, "message of a maker that tripped before its commit");

  // a delete and a newer quote on one slot keep their order (review case 2)
  enable_maker(10, 0, FULL_LIMIT, 511);
  enable_maker(11, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_block(10, 0, 32, 70);
  wait_idle();
  book_ready_percent = 50;
  send_request(10, slot_of(31, 0), 0, 70, 1);
  list = {};
  for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(i / 16, i % 16), 75, 20, 76, 20));
  quote(11, list);
  list = {};
  for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(28 + i / 16, i % 16), 77, 20, 78, 20));
  quote(11, list);
  wait_idle();
  book_ready_percent = 100;
  for (int i = 0; i < 64; i++) send_request(11, slot_of(i / 16, i % 16), 0, 75, 20);
  wait_idle();

  // enabling waits for the walk of the same maker
  enable_maker(12, 0, FULL_LIMIT, 511);
  wait_idle();
  fill_block(12, 64, 32, 120);
  wait_idle();
  send_request(12, slot_of(64, 0), 0, 120, 1);
  wait_cycles(8);
  send_config(12, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  list = {};
  for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(64 + i / 16, i % 16), 125, 20, 126, 20));
  send_quote(12, list, id);
  wait_idle();
  expect_outcome(id, OUTCOME_COMMITTED, 0, "mass quote behind enabling during a walk");
  granted_before = model.granted;
  for (int i = 0; i < 64; i++) send_request(12, slot_of(64 + i / 16, i % 16), 1, 126, 20);
  wait_idle();
  if (model.granted != granted_before + 64) fail("quote made after enabling again was lost to the walk");

  // disabling sweeps the maker, and enabling again finds nothing left
  enable_maker(13, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_rows(13, 0, 64, 9, 130);
  wait_idle();
  send_config(13, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  send_config(13, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  wait_idle();
  if (model.deletes_seen[13] != 64) fail($sformatf("disabling deleted %0d slots, 64 expected", model.deletes_seen[13]));
  granted_before = model.granted;
  probe_rows(13, 0, 64, 9, 130);
  if (model.granted != granted_before) fail("a slot of a disabled maker survived its walk");

  // Trip events held by the gateway. With executions far apart, one event is offered at
  // the port and issue holds once two more wait in the queue. A burst of trips already
  // past issue must fit the queue of eight.
  for (int m = 40; m < 52; m++) enable_maker(m, 0, FULL_LIMIT, 511);
  wait_idle();
  for (int m = 40; m < 52; m++) begin
    list = {make_entry(slot_of(m, m % NUM_BANKS), 80, 100, 81, 100)};
    quote(m, list);
  end
  wait_idle();
  trip_ready_percent = 0;
  trips_before = model.trips;
  for (int m = 40; m < 44; m++) begin
    send_request(m, slot_of(m, m % NUM_BANKS), 0, 80, 1);
    wait_cycles(12);
  end
  wait_cycles(100);
  if (model.trips != trips_before + 3) begin
    fail($sformatf("%0d trips granted while trip_ready was low, 3 expected (one offered, two queued)",
                   model.trips - trips_before));
  end

  // the held request keeps a waiting message in its drain, and a tick comes meanwhile
  list = {make_entry(slot_of(60, 6), 90, 10, 91, 10)};
  quote(6, list);
  wait_cycles(60);
  pulse_tick();
  wait_cycles(20);
  trip_ready_percent = 100;
  wait_idle();
  trip_ready_percent = 0;
  for (int m = 44; m < 52; m++) send_request(m, slot_of(m, m % NUM_BANKS), 0, 80, 1);
  wait_cycles(100);
  trip_ready_percent = 100;
  wait_idle();
  if (model.trips != trips_before + 12) fail($sformatf("%0d of 12 trips seen", model.trips - trips_before));

  // an enabling configuration of a live maker whose execution trips it during the drain
  enable_maker(56, 2, FULL_LIMIT, 511);
  wait_idle();
  list = {make_entry(slot_of(56, 8), 95, 10, 96, 10)};
  quote(56, list);
  wait_idle();
  send_request(56, slot_of(56, 8), 0, 95, 3);
  send_config(56, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  wait_idle();
  expect_outcome(config_id, OUTCOME_APPLIED, 0, "enabling behind a tripping execution");
  expect_tripped(56, 0, "enabled again after its walk");

  // A walk deletes maker 57 on odd rows while executions of maker 58 on even rows keep
  // every bank busy, so deletes are held behind execution accesses.
  enable_maker(57, 0, FULL_LIMIT, 511);
  enable_maker(58, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_alternate(57, 129, 150);
  fill_alternate(58, 128, 150);
  wait_idle();
  deletes_before = model.deletes_seen[57];
  send_request(57, slot_of(129, 0), 0, 150, 1);
  busy_rows(58, 128, 2000, 150);
  wait_idle();
  if (model.deletes_seen[57] - deletes_before != 64 * NUM_BANKS) begin
    fail($sformatf("walk against executions deleted %0d slots, %0d expected", model.deletes_seen[57] - deletes_before,
                   64 * NUM_BANKS));
  end

  run_walk_cases();
  quiet_walk_order();
  $display("sweep: %0d delete beats, %0d with two deletes", model.delete_beats, model.delete_pairs);
  // the walks above find deletes in many banks of each row, so most beats must carry two
  if (2 * model.delete_pairs < model.delete_beats) fail("delete records do not go two to a beat");
endtask
