// Three messages of maker 1 wait at a time, with a share of their entries on bank 5, while
// maker 2 offers a request on row 250 whenever fewer than two wait. From a share of about
// 30% the busiest bank sets the commit's length, and the grant bound grows with it. The
// four rounds take shares of 25, 50, 75 and 100% unless +share sets one for all.
task automatic run_hot_bank();
  entry_t list[$];
  int share;
  bit fixed;
  fixed = $value$plusargs("share=%d", share);
  enable_maker(1, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(2, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(250, bank), 10, 1000, 11, 1000));
  quote(2, list);
  wait_idle();
  for (int round = 0; round < 4; round++) begin
    if (!fixed) share = 25 * (round + 1);
    for (int m = 0; m < 3; m++) begin
      list = {};
      for (int i = 0; i < 64; i++) begin
        list.push_back(make_entry(slot_of($urandom_range(0, 200), chance(share) ? 5 : $urandom_range(0, NUM_BANKS - 1)),
                                  20, 10, 21, 10));
      end
      quote(1, list);
    end
    for (int i = 0; i < 600; i++) begin
      if (request_queue.size() < 2) send_request(2, slot_of(250, i % NUM_BANKS), 0, 10, 1);
      @(stepped);
    end
    wait_idle();

    // every entry of the round must have reached its bank
    for (int row = 0; row <= 200; row++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (model.slots[slot_of(row, bank)].valid && remaining_of(slot_of(row, bank), 0) > 0) begin
          send_at_price(slot_of(row, bank), 0, 1);
        end
      end
    end
    wait_idle();
  end
endtask
