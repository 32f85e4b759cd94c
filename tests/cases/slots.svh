// owner A executes a slot in every bank, and owner B, one maker bit apart, takes it over
task automatic owner_change_pairs(int reserved_makers[$]);
  bit used[64];
  int found;
  int first[$];
  int second[$];
  entry_t list[$];
  foreach (used[m]) used[m] = 0;
  foreach (reserved_makers[i]) used[reserved_makers[i]] = 1;
  for (int k = 0; k < 6; k++) begin
    for (int value = 0; value < 2; value++) begin
      found = 0;
      for (int m = 0; m < 64 && !found; m++) begin
        if (((m >> k) & 1) == value && !used[m] && !used[m ^ (1 << k)]) begin
          used[m] = 1;
          used[m ^ (1 << k)] = 1;
          first.push_back(m);
          second.push_back(m ^ (1 << k));
          found = 1;
        end
      end
      if (!found) fail($sformatf("no free pair of makers for bit %0d", k));
    end
  end
  foreach (first[p]) begin
    enable_maker(first[p], FULL_LIMIT, FULL_LIMIT, 511);
    enable_maker(second[p], FULL_LIMIT, FULL_LIMIT, NUM_BANKS - 1);
  end
  wait_idle();
  foreach (first[p]) begin
    list = {};
    for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(p, bank), 50, 100, 51, 100));
    quote(first[p], list);
  end
  wait_idle();
  foreach (first[p]) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) send_request(first[p], slot_of(p, bank), 0, 50, 1);
  end
  wait_idle();
  foreach (second[p]) begin
    list = {};
    for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(p, bank), 52, 100, 53, 100));
    quote(second[p], list);
  end
  wait_idle();
  foreach (second[p]) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) send_request(second[p], slot_of(p, bank), 1, 53, 1);
  end
  wait_idle();
  foreach (second[p]) expect_tripped(second[p], 1, $sformatf("maker %0d with the slots of maker %0d", second[p], first[p]));
endtask

// Executions of quantity 16 add exactly the reciprocal of the quoted size. One maker of each
// pair has its percentage limit one below the planned total and trips at its last
// execution, the other has the total as its limit and never trips.
task automatic percentage_pairs(int first_maker, int pairs, int first_row);
  int order[$];
  for (int i = 0; i < 64; i++) order.push_back(i);
  for (int p = 0; p < 2 * pairs; p++) begin
    entry_t list[$];
    int total;
    int maker;
    maker = first_maker + p;
    order.shuffle();
    total = 0;
    foreach (order[i]) begin
      int bid_size;
      int ask_size;
      bid_size = $urandom_range(16, 1023);
      ask_size = $urandom_range(16, 1023);
      list.push_back(make_entry(slot_of(first_row + 4 * p + order[i] / 16, order[i] % 16), 300 + i, bid_size, 301 + i,
                                ask_size));
      total += percentage_increment(16, bid_size) + percentage_increment(16, ask_size);
    end
    enable_maker(maker, FULL_LIMIT, p % 2 == 0 ? total - 1 : total, 511);
    quote(maker, list);
    wait_idle();
    foreach (list[i]) begin
      send_request(maker, list[i].slot, 0, list[i].bid_price, 16);
      send_request(maker, list[i].slot, 1, list[i].ask_price, 16);
    end
    wait_idle();
    expect_tripped(maker, p % 2 == 0, $sformatf("percentage total %0d against a limit of %0d", total,
                                                 p % 2 == 0 ? total - 1 : total));
  end
endtask

// Entries of one message that meet in one bank, some on one slot next to each other. The
// last entry of each slot must hold, and the price of the one before it must be refused.
task automatic bank_order(int maker);
  enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    entry_t list[$];
    int previous[int];
    int latest[int];
    for (int e = 0; e < 64; e++) begin
      int slot;
      if (e % 4 == 3) slot = slot_of(150 + (e / 4) % 4, (bank + 5) % NUM_BANKS);
      else if (bank % 2 == 0) slot = slot_of(140 + (e / 2) % 3, bank);
      else slot = slot_of(140 + e % 3, bank);
      if (latest.exists(slot)) previous[slot] = latest[slot];
      latest[slot] = 1000 + 64 * bank + e;
      list.push_back(make_entry(slot, 1000 + 64 * bank + e, 20 + e, 5000 + 64 * bank + e, 20 + e));
    end
    quote(maker, list);
    wait_idle();
    foreach (latest[slot]) begin
      send_at_price(slot, 0, 1);
      if (previous.exists(slot)) send_request(maker, slot, 0, previous[slot], 1);
      send_at_price(slot, 1, remaining_of(slot, 1));
    end
    wait_idle();
  end
endtask

// Every slot of the block belongs to one of nine makers whose series limits equal their
// slot counts. Each slot is hit once and then again after ticks, a walk that finds nothing
// to delete, scrub rows and quotes of the same owner, so no series may count twice.
task automatic series_stability();
  int makers[9];
  int counts[9];
  makers = '{42, 21, 63, 0, 7, 56, 14, 49, 35};
  foreach (counts[k]) counts[k] = 0;
  for (int slot = 0; slot < 16 * 256; slot++) begin
    if (model.slot_exists(slot)) counts[slot % 9]++;
  end
  foreach (makers[k]) enable_maker(makers[k], FULL_LIMIT, FULL_LIMIT, counts[k]);
  enable_maker(60, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int round = 0; round < 3; round++) begin
    for (int k = 0; k < 9; k++) begin
      entry_t list[$];
      for (int i = 0; i < 16 * 256; i++) begin
        int slot;
        slot = round == 2 ? 16 * 256 - 1 - i : i;
        if (slot % 9 == k && model.slot_exists(slot)) begin
          list.push_back(make_entry(slot, 400 + round, 200, 401 + round, 200));
          if (list.size() == 64) begin
            quote(makers[k], list);
            list = {};
          end
        end
      end
      if (list.size() != 0) quote(makers[k], list);
      while (quote_queue.size() > 64) @(stepped);
    end
    wait_idle();
    for (int slot = 0; slot < 16 * 256; slot++) begin
      if (model.slot_exists(slot)) begin
        while (request_queue.size() > 8) @(stepped);
        send_request(makers[slot % 9], slot, round % 2, 400 + round + round % 2, 1);
      end
    end
    wait_idle();
    pulse_tick();
    if (round == 0) begin
      int id;
      send_config(60, 0, FULL_LIMIT, FULL_LIMIT, 511, id);
    end
    wait_idle();
  end
  foreach (makers[k]) expect_tripped(makers[k], 0, $sformatf("maker %0d with %0d series at its limit", makers[k], counts[k]));
endtask

// A disabled maker's emptied slots still hold their records, so its walk writes them
// without a delete. Executions of another maker run on every bank during the walk, and
// the rows must still read empty afterwards.
task automatic held_walk_writes(int maker, int other);
  entry_t list[$];
  int id;
  enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(other, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_block(maker, 0, 128, 170);
  fill_block(other, 128, 128, 180);
  wait_idle();
  for (int row = 0; row < 30; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      while (request_queue.size() > 8) @(stepped);
      send_request(maker, slot_of(row, bank), row % 2, 170 + row % 2, 1);
    end
  end
  wait_idle();
  expect_tripped(maker, 0, "480 series at a series limit of 511");
  for (int row = 0; row < 128; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      list.push_back(make_entry(slot_of(row, bank), 170, 0, 171, 0));
      if (list.size() == 64) begin
        quote(maker, list);
        list = {};
      end
    end
  end
  wait_idle();
  send_config(maker, 0, FULL_LIMIT, FULL_LIMIT, 511, id);

  // bursts of up to six requests to one bank at random, on 30 rows so that the other
  // maker stays under its series limit
  for (int i = 0; i < 3000; i++) begin
    if (request_queue.size() < 2) begin
      int bank;
      int burst;
      bank = $urandom_range(0, NUM_BANKS - 1);
      burst = $urandom_range(1, 6);
      for (int k = 0; k < burst; k++) send_request(other, slot_of($urandom_range(128, 157), bank), k % 2, 180 + k % 2, 1);
    end
    @(stepped);
  end
  wait_idle();
  expect_tripped(other, 0, "480 series at a series limit of 511");
  for (int row = 0; row < 128; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      while (request_queue.size() > 8) @(stepped);
      send_request(other, slot_of(row, bank), 0, 180, 1);
    end
  end
  wait_idle();
endtask

// Beats whose two entries go to one bank, with a share of them on one hot bank, so that
// blocked entries hold most places of the commit window while pairs land beside them.
// Every slot written is then executed at its quoted price.
task automatic window_pressure(int first_maker, int makers, int messages);
  int written[int];
  for (int m = 0; m < makers; m++) enable_maker(first_maker + m, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int message = 0; message < messages; message++) begin
    entry_t list[$];
    int hot;
    int share;
    hot = $urandom_range(0, NUM_BANKS - 1);
    share = $urandom_range(20, 80);
    for (int beat = 0; beat < 32; beat++) begin
      int bank;
      bank = chance(share) ? hot : $urandom_range(0, NUM_BANKS - 1);
      for (int lane = 0; lane < 2; lane++) begin
        int slot;
        slot = slot_of($urandom_range(0, 39), bank);
        list.push_back(make_entry(slot, 600 + message, $urandom_range(1, 1023), 700 + message, $urandom_range(1, 1023)));
        written[slot] = 1;
      end
    end
    quote(first_maker + message % makers, list);
  end
  wait_idle();
  foreach (written[slot]) begin
    while (request_queue.size() > 8) @(stepped);
    send_at_price(slot, 0, 1);
    send_at_price(slot, 1, remaining_of(slot, 1));
  end
  wait_idle();
endtask

// The walk of a disabled maker meets short runs of refused executions, two or three
// reads in a row after a free cycle, so its row write is held for two cycles or more. The
// runs stay on one bank for a few rows and then move on, so every bank sees held writes.
task automatic held_walk_runs(int maker, int other);
  int id;
  int bank;
  int row;
  enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(other, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_block(maker, 0, 128, 170);
  fill_block(other, 128, 128, 180);
  wait_idle();
  send_config(maker, 0, FULL_LIMIT, FULL_LIMIT, 511, id);

  bank = 0;
  row = 128;
  for (int run = 0; run < 640; run++) begin
    int length;
    length = $urandom_range(2, 3);
    for (int k = 0; k < length; k++) begin
      send_request(other, slot_of(row, bank), 0, 181, 1);
      row = row == 255 ? 128 : row + 1;
    end
    while (request_queue.size() != 0) @(stepped);
    wait_cycles($urandom_range(1, 3));
    if (run % 4 == 3) bank = (bank + 1) % NUM_BANKS;
  end
  wait_idle();

  for (int row = 0; row < 128; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      while (request_queue.size() > 8) @(stepped);
      send_request(other, slot_of(row, bank), 0, 180, 1);
    end
  end
  wait_idle();
endtask

task automatic run_slots();
  owner_change_pairs('{0, 7, 14, 21, 35, 42, 49, 56, 63, 60, 44, 45, 46, 22, 23, 24, 25, 26, 27, 28, 29});
  percentage_pairs(22, 4, 100);
  bank_order(44);
  held_walk_writes(45, 46);
  series_stability();
  window_pressure(8, 4, 32);
  held_walk_runs(45, 46);
endtask
