// one slot per row, so that every row that the scrub visits holds a live record
task automatic hit_rows(int maker, int bank_offset, int price);
  for (int row = 0; row < 256; row++) send_request(maker, slot_of(row, (row + bank_offset) % NUM_BANKS), 0, price, 1);
endtask

// executions of maker 28 on the bank of its slot in one row, every third one on that slot
task automatic bank_stream(int row, int count);
  int bank;
  bank = (row + 3) % NUM_BANKS;
  for (int i = 0; i < count; i++) send_request(28, slot_of((row + 16 * (i % 3)) % 256, bank), 1, 281, 1);
endtask

// A configuration of maker 28 that changes nothing, with the tick a few cycles after its
// beat, so that the tick meets the configuration while it is applied or just after
task automatic tick_behind_config(int offset);
  int id;
  while (cycle - last_tick_cycle < TICK_SPACING + 4 - offset) @(stepped);
  send_config(28, 1, FULL_LIMIT, FULL_LIMIT, 511, id);
  wait_cycles(offset);
  pulse_tick();
endtask

localparam int LONG_CONTRACTS = 512 * 1023;
localparam int LONG_PERCENTAGE = 512 * 2046;

// Executions of the whole quoted size by maker 19, one every other cycle so that each
// takes its base totals from the registered choice, never from the execution just before.
// Each message quotes the same 64 slots again and is executed on both sides.
task automatic long_batch(int messages, int expected_tick);
  if (model.tick_count != expected_tick) begin
    fail($sformatf("long batch planned for tick %0d runs at tick %0d", expected_tick, model.tick_count));
  end
  for (int m = 0; m < messages; m++) begin
    entry_t list[$];
    for (int row = 8; row < 72; row++) list.push_back(make_entry(slot_of(row, (row + 5) % NUM_BANKS), 190, 1023, 191, 1023));
    quote(19, list);
    wait_idle();
    for (int side = 0; side < 2; side++) begin
      foreach (list[i]) begin
        send_request(19, list[i].slot, side, 190 + side, 1023);
        wait_cycles(2);
      end
    end
    wait_idle();
  end
  expect_tripped(19, 0, $sformatf("%0d executions of 1023 at tick %0d, at most the limits", 128 * messages, expected_tick));
endtask

// Maker 30 quotes both sides of both entry lanes with the leading one of the size at
// every position, and executes each side once. Its percentage limit is the exact sum, so
// a reciprocal that is off in any lane, side or position trips the maker early or leaves
// the last execution, two units over the limit, untripped.
task automatic reciprocal_sweep();
  entry_t list[$];
  int quantity[$];
  int total;
  for (int lead = 0; lead < 10; lead++) begin
    for (int lane = 0; lane < 2; lane++) begin
      int bid_size;
      int ask_size;
      bid_size = (1 << lead) | $urandom_range(0, (1 << lead) - 1);
      ask_size = (2 << lead) - 1 - $urandom_range(0, (1 << lead) - 1);
      list.push_back(make_entry(slot_of(80 + lead, 4 + lane), 300, bid_size, 301, ask_size));
      quantity.push_back(bid_size);
      quantity.push_back($urandom_range(1, ask_size));
    end
  end
  total = 0;
  foreach (list[i]) begin
    total += percentage_increment(quantity[2 * i], list[i].bid_size);
    total += percentage_increment(quantity[2 * i + 1], list[i].ask_size);
  end
  list.push_back(make_entry(slot_of(90, 4), 300, 1023, 301, 1023));
  enable_maker(30, FULL_LIMIT, total, 511);
  wait_idle();
  quote(30, list);
  wait_idle();
  for (int i = 0; i < 20; i++) begin
    send_request(30, list[i].slot, 0, 300, quantity[2 * i]);
    wait_cycles(2);
    send_request(30, list[i].slot, 1, 301, quantity[2 * i + 1]);
    wait_cycles(2);
  end
  wait_idle();
  expect_tripped(30, 0, $sformatf("40 executions at the exact percentage limit of %0d", total));
  send_request(30, slot_of(90, 4), 0, 300, 1);
  wait_idle();
  expect_tripped(30, 1, "one contract over the exact percentage limit");
endtask

// A fresh maker executes 524,286 contracts at one tick, one execution every other cycle
// (bits 1 to 18 of its cumulative contracts set, and its percentage at two units a
// contract), and then one contract after an idle stretch, whose check takes its base
// totals from the counter read since no result is forwarded. Maker 31 has a contracts limit
// of 524,286 and must trip on contracts alone, its percentage 1,048,574 under the limit of
// 1,048,575. Maker 32 has a percentage limit of 1,048,573 and must trip on percentage
// alone. A counter read that loses any set bit of either total leaves it untripped.
task automatic counter_read_trip(int maker, int contracts_limit, int percentage_limit);
  entry_t list[$];
  int left;
  int last_slot;
  enable_maker(maker, contracts_limit, percentage_limit, 511);
  wait_idle();
  left = 524286;
  while (left > 0) begin
    list = {};
    for (int row = 100; row < 164; row++) list.push_back(make_entry(slot_of(row, (row + 10) % NUM_BANKS), 400, 1023, 401, 1023));
    quote(maker, list);
    wait_idle();
    for (int side = 0; side < 2; side++) begin
      foreach (list[i]) begin
        if (left > 0) begin
          int quantity;
          quantity = left < 1023 ? left : 1023;
          send_request(maker, list[i].slot, side, 400 + side, quantity);
          last_slot = list[i].slot;
          left -= quantity;
          wait_cycles(2);
        end
      end
    end
    wait_idle();
  end
  expect_tripped(maker, 0, $sformatf("maker %0d at 524,286 contracts", maker));
  wait_cycles(20);
  send_request(maker, last_slot, 0, 400, 1);
  wait_idle();
  expect_tripped(maker, 1, $sformatf("maker %0d one contract later, checked from its counter read", maker));
  if (model.trip_cause[maker] != (contracts_limit < FULL_LIMIT ? 1 : 2)) begin
    fail($sformatf("maker %0d tripped with cause %0d", maker, model.trip_cause[maker]));
  end
endtask

// Maker 34 executes one contract on each of 255 slots at one tick, eight cycles apart so
// that every check takes its totals from the counter read, which then holds every series
// count from 0 to 254. The bucket's series count of 255 (bits 0 to 7) goes into its
// snapshot at the tick walk. Sixteen ticks later the bucket leaves the window and the
// window's series count must fall back to 0. The series limit is then set to 100 with the
// window kept, and the slots are executed again: each adds a series, and only the 101st
// trips the maker. A series count that loses a bit in a read or a snapshot trips it early.
task automatic series_read_trip();
  entry_t list[$];
  int id;
  int start;
  enable_maker(34, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int row = 0; row < 255; row++) begin
    list.push_back(make_entry(slot_of(row, (row + 14) % NUM_BANKS), 600, 100, 601, 100));
    if (list.size() == 64 || row == 254) begin
      quote(34, list);
      list = {};
    end
  end
  wait_idle();
  for (int row = 0; row < 255; row++) begin
    send_request(34, slot_of(row, (row + 14) % NUM_BANKS), 0, 600, 1);
    wait_cycles(8);
  end
  wait_idle();
  expect_tripped(34, 0, "255 series at one tick under a series limit of 511");
  start = model.tick_count;
  while (model.tick_count < start + 16) pulse_tick();
  send_config(34, 1, FULL_LIMIT, FULL_LIMIT, 100, id);
  wait_idle();
  for (int row = 0; row < 101; row++) begin
    send_request(34, slot_of(row, (row + 14) % NUM_BANKS), 1, 601, 1);
    wait_cycles(8);
  end
  wait_idle();
  expect_tripped(34, 1, "101 series after the bucket of 255 left the window, against a series limit of 100");
endtask

// Maker 35 executes once on 48 slots and, after a tick, once more on each, one request a
// cycle, so that every execution moves a series out of the older bucket and the queue of
// series moves fills up to the hold at nine. A configuration of maker 35 that changes
// nothing follows the last request by 0, 2, 4 or 6 cycles. Protection must drain the
// queue to apply it (Pelmo-MMP units, section protection), with no tick to come.
task automatic decrements_behind_config();
  entry_t list[$];
  int id;
  enable_maker(35, FULL_LIMIT, FULL_LIMIT, 511);
  for (int i = 0; i < 48; i++) list.push_back(make_entry(slot_of(i, (i + 1) % NUM_BANKS), 700, 1000, 701, 1000));
  wait_idle();
  quote(35, list);
  wait_idle();
  for (int delay = 0; delay <= 6; delay += 2) begin
    foreach (list[i]) send_request(35, list[i].slot, 0, 700, 1);
    wait_idle();
    pulse_tick();
    foreach (list[i]) send_request(35, list[i].slot, 0, 700, 1);
    while (request_queue.size() != 0) @(stepped);
    wait_cycles(delay);
    send_config(35, 1, FULL_LIMIT, FULL_LIMIT, 511, id);
    wait_idle();
    expect_outcome(id, OUTCOME_APPLIED, 0, $sformatf("configuration %0d cycles behind 48 series moves", delay));
  end
endtask

// Maker 33 executes once on 32 slots, two in every bank and each in a row of its own, so
// that their records date from one tick. With no walk, trip or disabling in the next 516
// ticks, only the scrub can clear them, and it must do so within 256 ticks of their
// leaving the window (interface, Protection). By then the 9-bit tick number has wrapped,
// and a record left uncleared would read as four ticks old. The series limit is then set
// to 31 with the window kept, and one execution on each slot must add a series, so the
// 32nd, and only the 32nd, trips the maker. Meanwhile maker 36 executes one contract after
// every tick on one slot, against limits of 16 contracts and 32 units of percentage, so its
// window stays exactly at both limits from the 16th tick on, with every bucket position
// taking its turn as the oldest 32 times. A bucket snapshot that is written wrong moves
// the window off its limit. One contract more at the end must trip it.
task automatic record_scrub_wrap();
  entry_t list[$];
  int id;
  int start;
  enable_maker(33, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(36, 16, 32, 511);
  list = {make_entry(slot_of(169, 9), 800, 1023, 801, 1023)};
  quote(36, list);
  list = {};
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    list.push_back(make_entry(slot_of(170 + bank, bank), 500, 100, 501, 100));
    list.push_back(make_entry(slot_of(220 + bank, (bank + 8) % NUM_BANKS), 500, 100, 501, 100));
  end
  wait_idle();
  quote(33, list);
  wait_idle();
  foreach (list[i]) send_request(33, list[i].slot, 0, 500, 1);
  wait_idle();
  expect_tripped(33, 0, "32 series at one tick under a series limit of 511");
  start = model.tick_count;
  while (model.tick_count < start + 516) begin
    pulse_tick();
    send_request(36, slot_of(169, 9), 0, 800, 1);
  end
  send_config(33, 1, FULL_LIMIT, FULL_LIMIT, 31, id);
  wait_idle();
  foreach (list[i]) begin
    send_request(33, list[i].slot, 1, 501, 1);
    wait_idle();
    expect_tripped(33, i == list.size() - 1,
                   $sformatf("series %0d of 32 after 516 ticks, against a series limit of 31", i + 1));
  end
  expect_tripped(36, 0, "one contract at each of 516 ticks, 16 in the window against a limit of 16");
  send_request(36, slot_of(169, 9), 0, 800, 1);
  wait_idle();
  expect_tripped(36, 1, "17 contracts in the window against a limit of 16");
endtask

task automatic run_window();
  entry_t list[$];
  int accepted;
  int id;
  walk_bound_check = 1;
  enable_maker(20, FULL_LIMIT, FULL_LIMIT, 3);
  enable_maker(21, FULL_LIMIT, FULL_LIMIT, 1);
  enable_maker(22, 100, FULL_LIMIT, 511);
  enable_maker(23, 100, FULL_LIMIT, 511);
  enable_maker(24, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(25, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(26, 100, FULL_LIMIT, 511);
  enable_maker(27, 0, FULL_LIMIT, 511);
  enable_maker(28, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(29, 100, FULL_LIMIT, 511);
  enable_maker(19, LONG_CONTRACTS, LONG_PERCENTAGE, 511);
  wait_idle();
  list = {make_entry(slot_of(1, 10), 10, 1000, 11, 1000), make_entry(slot_of(1, 11), 10, 1000, 11, 1000),
          make_entry(slot_of(1, 12), 10, 1000, 11, 1000), make_entry(slot_of(1, 13), 10, 1000, 11, 1000)};
  quote(20, list);
  list = {make_entry(slot_of(2, 10), 10, 1000, 11, 1000), make_entry(slot_of(2, 11), 10, 1000, 11, 1000)};
  quote(21, list);
  list = {make_entry(slot_of(3, 12), 10, 1000, 11, 1000)};
  quote(22, list);
  list = {make_entry(slot_of(3, 13), 10, 1000, 11, 1000)};
  quote(23, list);
  list = {make_entry(slot_of(4, 14), 10, 1000, 11, 1000)};
  quote(26, list);
  list = {make_entry(slot_of(6, 1), 10, 1000, 11, 1000)};
  quote(29, list);
  fill_rows(24, 0, 256, 0, 240);
  fill_rows(25, 0, 256, 7, 250);
  fill_rows(27, 0, 256, 13, 270);
  fill_rows(28, 0, 256, 3, 280);
  wait_idle();

  // bucket 0: series A, B and C, series E1, and a record in every row
  for (int bank = 10; bank <= 12; bank++) send_request(20, slot_of(1, bank), 0, 10, 1);
  send_request(21, slot_of(2, 10), 0, 10, 1);
  send_request(26, slot_of(4, 14), 0, 10, 60);
  send_request(29, slot_of(6, 1), 0, 10, 60);
  hit_rows(24, 0, 240);
  hit_rows(25, 7, 250);
  wait_idle();

  // requests accepted in the cycle before the tick and in its cycle count before it (O5)
  while (cycle - last_tick_cycle < TICK_SPACING + 8) @(stepped);
  send_request(22, slot_of(3, 12), 0, 10, 30);
  @(stepped);
  send_request(22, slot_of(3, 12), 0, 10, 30);
  tick_pending = 1;
  last_tick_cycle = cycle + 1;
  @(stepped);
  accepted = last_request_accept;
  @(stepped);
  if (accepted != tick_cycle || request_queue.size() != 0) begin
    fail($sformatf("request planned for the tick cycle %0d was accepted in cycle %0d", tick_cycle, accepted));
  end
  send_request(23, slot_of(3, 13), 0, 10, 30);
  wait_idle();
  hit_rows(28, 3, 280);
  wait_idle();
  long_batch(4, 1);

  // Ticks 2 to 10, then series A, B and C again. Before tick 4 every row is hit again,
  // so the moves out of bucket 0 queue decrements while the tick comes.
  for (int t = 2; t <= 10; t++) begin
    if (t == 4) begin
      while (cycle - last_tick_cycle < TICK_SPACING + 4 - 200) @(stepped);
      hit_rows(24, 0, 240);
    end
    tick_behind_config(2 * t);
  end
  wait_idle();
  for (int bank = 10; bank <= 12; bank++) send_request(20, slot_of(1, bank), 0, 10, 1);
  wait_idle();
  expect_tripped(20, 0, "three series moved to bucket 10");

  // At tick 16 bucket 0 leaves the window. The request sent with the tick waits for its
  // walk and no longer sees the 60 contracts of bucket 0.
  for (int t = 11; t <= 16; t++) tick_behind_config(2 * t);
  send_request(29, slot_of(6, 1), 0, 10, 41);
  wait_idle();
  expect_tripped(29, 0, "request right behind tick 16 after bucket 0 left the window");
  hit_rows(24, 0, 240);
  wait_idle();
  send_request(20, slot_of(1, 13), 0, 10, 1);
  send_request(21, slot_of(2, 10), 0, 10, 1);
  wait_idle();
  expect_tripped(20, 1, "series D with A, B and C in bucket 10 (O4)");
  expect_tripped(21, 0, "series E1 again after 16 ticks");
  send_request(21, slot_of(2, 11), 0, 10, 1);
  send_request(22, slot_of(3, 12), 0, 10, 41);
  send_request(23, slot_of(3, 13), 0, 10, 71);
  wait_idle();
  expect_tripped(21, 1, "series E1 counted again 16 ticks later, then E2");
  expect_tripped(22, 0, "contracts of bucket 0 left the window");
  expect_tripped(23, 1, "contracts of bucket 1 still in the window");

  // Scrub rows against executions right after the tick. The records of maker 28 date
  // from tick 1, so the scrub row finds them expired and must merge with the executions.
  pulse_tick();
  bank_stream((model.tick_count - 1) % 256, 12);
  hit_rows(25, 7, 250);
  hit_rows(24, 0, 240);
  wait_idle();
  for (int row = 0; row < 256; row++) begin
    int slot;
    slot = slot_of(row, row % NUM_BANKS);
    send_at_price(slot, 0, remaining_of(slot, 0));
    send_at_price(slot, 0, 1);
    slot = slot_of(row, (row + 7) % NUM_BANKS);
    send_at_price(slot, 0, remaining_of(slot, 0));
    send_at_price(slot, 0, 1);
  end
  wait_idle();

  // The walk of maker 27 clears the expired records of maker 28 while it executes on the
  // rows just ahead of the latest delete of maker 27, which trails the walk by about a row.
  send_request(27, slot_of(0, 13), 0, 270, 1);
  while (model.pending_deletes_of(27) == 0) @(stepped);
  while (model.pending_deletes_of(27) != 0) begin
    if (request_queue.size() == 0) begin
      bank_stream(((model.last_delete_slot >> 4) + 2) % 256, 3);
      bank_stream(((model.last_delete_slot >> 4) + 3) % 256, 3);
    end
    @(stepped);
  end
  wait_idle();

  // The oldest bucket is now the one of tick 2, whose snapshot holds the first batch, and
  // the cumulative contracts pass 2^19 in this batch.
  long_batch(4, 17);

  // Enabling again clears every snapshot. The snapshots of buckets 11 and 15 were taken
  // with 60 contracts counted, and at tick 26 bucket 11 is the oldest in the window.
  send_config(26, 0, 100, FULL_LIMIT, 511, id);
  send_config(26, 1, 100, FULL_LIMIT, 511, id);
  wait_idle();
  list = {make_entry(slot_of(4, 14), 10, 1000, 11, 1000)};
  quote(26, list);
  wait_idle();
  while (model.tick_count < 26) pulse_tick();
  send_request(26, slot_of(4, 14), 0, 10, 50);
  wait_idle();
  expect_tripped(26, 0, "50 contracts after enabling again, with bucket 11 the oldest");
  send_request(26, slot_of(4, 14), 0, 10, 51);
  wait_idle();
  expect_tripped(26, 1, "101 contracts after enabling again");

  // Two more batches, then the cumulative percentage of maker 19 wraps past 2^22 in the
  // last one. One more execution of 1023 then reaches the contracts limit exactly and
  // goes one over the percentage limit.
  while (model.tick_count < 33) pulse_tick();
  long_batch(4, 33);
  while (model.tick_count < 49) pulse_tick();
  long_batch(4, 49);
  while (model.tick_count < 65) pulse_tick();
  long_batch(2, 65);
  send_config(19, 1, 257 * 1023, 257 * 2046 - 1, 511, id);
  list = {make_entry(slot_of(72, 77 % NUM_BANKS), 190, 1023, 191, 1023)};
  quote(19, list);
  wait_idle();
  send_request(19, slot_of(72, 77 % NUM_BANKS), 0, 190, 1023);
  wait_idle();
  expect_tripped(19, 1, "percentage one over its limit after the cumulative total wrapped");

  reciprocal_sweep();
  counter_read_trip(31, 524286, FULL_LIMIT);
  counter_read_trip(32, FULL_LIMIT, 1048573);
  series_read_trip();
  decrements_behind_config();
  record_scrub_wrap();
endtask
