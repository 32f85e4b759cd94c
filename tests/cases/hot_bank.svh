// Three messages of one maker wait at a time, with a share of their entries on one hot bank,
// while maker 2 offers a request on row 250 whenever fewer than two wait. From a share of
// about 30% the busiest bank sets the commit's length, and the grant bound grows with it.
// The four rounds take shares of 25, 50, 75 and 100% unless +share sets one for all. Each
// message has a hot bank of its own, twelve banks in all, and every entry has its own
// prices and sizes, so that an entry that reaches its slot in place of another shows in
// the probe of that slot at its own price. Each round has a maker of its own (10 to 13), so
// that the probes of one round stay under the series limit of 511.
task automatic run_hot_bank();
  entry_t list[$];
  int share;
  bit fixed;
  fixed = $value$plusargs("share=%d", share);
  for (int round = 0; round < 4; round++) enable_maker(10 + round, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(2, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(250, bank), 10, 1000, 11, 1000));
  quote(2, list);
  wait_idle();
  for (int round = 0; round < 4; round++) begin
    if (!fixed) share = 25 * (round + 1);
    for (int m = 0; m < 3; m++) begin
      int hot;
      hot = (5 + 3 * (3 * round + m)) % NUM_BANKS;
      list = {};
      for (int i = 0; i < 64; i++) begin
        int price;
        price = $urandom_range(1, 60000);
        list.push_back(make_entry(slot_of($urandom_range(0, 200), chance(share) ? hot : $urandom_range(0, NUM_BANKS - 1)),
                                  price, $urandom_range(1, 1023), price + $urandom_range(1, 100), $urandom_range(1, 1023)));
      end
      quote(10 + round, list);
    end
    for (int i = 0; i < 600; i++) begin
      if (request_queue.size() < 2) send_request(2, slot_of(250, i % NUM_BANKS), 0, 10, 1);
      @(stepped);
    end
    wait_idle();

    // every entry of the round must have reached its bank
    for (int row = 0; row <= 200; row++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (model.slots[slot_of(row, bank)].valid && model.slots[slot_of(row, bank)].maker == 10 + round &&
            remaining_of(slot_of(row, bank), 0) > 0) begin
          send_at_price(slot_of(row, bank), 0, 1);
        end
      end
    end
    wait_idle();
  end

  full_bank_queue();
  series_across_walk();
endtask

// A series counts once within a tick, also across a walk row that finds the slot's record
// of that same tick. Maker 20 executes each of its slots, three or four in every bank,
// twice, with a whole sweep of maker 21 between, at an even and at an odd tick number. Its
// series limit equals its slot count, so a second count of any slot trips it. Maker 21 owns one slot of every row, and
// its deletes show that the walk has passed every row.
task automatic series_across_walk();
  int slots[$];
  entry_t list[$];
  int id;
  for (int row = 220; row < 224; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank != (row + 4) % 16) slots.push_back(slot_of(row, bank));
    end
  end
  enable_maker(20, FULL_LIMIT, FULL_LIMIT, slots.size());
  wait_idle();
  foreach (slots[i]) list.push_back(make_entry(slots[i], 900, 300, 901, 300));
  quote(20, list);
  for (int round = 0; round < 2; round++) begin
    enable_maker(21, FULL_LIMIT, FULL_LIMIT, 511);
    list = {};
    for (int row = 0; row < 256; row++) begin
      list.push_back(make_entry(slot_of(row, (row + 4) % 16), 950, 10, 951, 10));
      if (list.size() == 64) begin
        quote(21, list);
        list = {};
      end
    end
    wait_idle();
    foreach (slots[i]) send_request(20, slots[i], round, 900 + round, 1);
    wait_idle();
    send_config(21, 0, FULL_LIMIT, FULL_LIMIT, 511, id);
    wait_idle();
    foreach (slots[i]) send_request(20, slots[i], round, 900 + round, 1);
    wait_idle();
    expect_tripped(20, 0, $sformatf("%0d series, each executed twice in tick %0d around a sweep", slots.size(),
                                    model.tick_count));
    pulse_tick();
    wait_idle();
  end
endtask

// Three or more entries in a row on one bank, so that the bank's commit queue is full
// while a further entry for it waits. Each round keeps two messages of its own maker (22 to
// 37) waiting behind a first one, and maker 3 sends requests to the round's bank between
// them. Every entry must then be found at its own price and size.
task automatic full_bank_queue();
  enable_maker(3, FULL_LIMIT, FULL_LIMIT, 511);
  for (int bank = 0; bank < NUM_BANKS; bank++) enable_maker(22 + bank, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    entry_t list[$];
    list = {};
    for (int row = 0; row < 16; row++) list.push_back(make_entry(slot_of(240 + row, bank), 20, 1000, 21, 1000));
    quote(3, list);
  end
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    int written[int];
    for (int m = 0; m < 3; m++) begin
      entry_t list[$];
      list = {};
      for (int i = 0; i < 64; i++) begin
        int slot;
        int price;
        if (i % 8 < 4) slot = slot_of(160 + (m * 64 + i) % 48, bank);
        else slot = slot_of($urandom_range(160, 207), $urandom_range(0, NUM_BANKS - 1));
        price = $urandom_range(1, 60000);
        list.push_back(make_entry(slot, price, $urandom_range(1, 1023), price + 1, $urandom_range(1, 1023)));
        written[slot] = 1;
      end
      quote(22 + bank, list);
    end
    for (int i = 0; i < 400; i++) begin
      if (request_queue.size() < 3) send_request(3, slot_of(240 + i % 16, bank), i % 2, 20 + i % 2, 1);
      @(stepped);
    end
    wait_idle();
    foreach (written[slot]) begin
      while (request_queue.size() > 8) @(stepped);
      send_at_price(slot, 0, remaining_of(slot, 0));
      send_at_price(slot, 1, remaining_of(slot, 1));
    end
    wait_idle();
  end
endtask
