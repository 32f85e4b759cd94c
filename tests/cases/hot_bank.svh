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
endtask
