// A grant that leaves before the first record of the message is ordered before it and
// must see the slot as it was, and any later grant must see the message.
task automatic expect_grant_around(int tag, int id, int before_status, int after_status, string what);
  if (!grant_by_tag.exists(tag & 16'hffff) || !model.resolved_cycle.exists(id)) begin
    fail($sformatf("%s: no grant for tag %0d or no first record for message id %0d", what, tag & 16'hffff, id));
  end else if (grant_cycle_by_tag[tag & 16'hffff] < model.resolved_cycle[id]) begin
    expect_grant(tag, before_status, 0,
                 $sformatf("%s, granted in cycle %0d before the message's first record in cycle %0d", what,
                           grant_cycle_by_tag[tag & 16'hffff], model.resolved_cycle[id]));
  end else begin
    expect_grant(tag, after_status, 0,
                 $sformatf("%s, granted in cycle %0d after the message's first record in cycle %0d", what,
                           grant_cycle_by_tag[tag & 16'hffff], model.resolved_cycle[id]));
  end
endtask

// Maker 3 sends 64 entries from row 100 on and, right behind them, a message of
// the given maker on one slot, which is chained into the first commit. The request is
// taken in the cycle after the first book beat. With a stall, book_tready falls 25
// cycles later and stays low for 375 cycles, which holds the last beats of the first
// packet and the record of the second.
task automatic chained_pair(int second_maker, entry_t second, bit [63:0] request, bit stall,
                            output int second_id);
  entry_t list[$];
  int first_id;
  int last_taken;
  for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(100 + i / NUM_BANKS, i % NUM_BANKS), 20, 10, 21, 10));
  send_quote(3, list, first_id);
  list = {second};
  send_quote(second_maker, list, second_id);
  while (!model.commit_active) @(stepped);
  request_queue.push_back(request);
  last_taken = 0;
  fork
    if (stall) begin
      wait_cycles(25);
      book_ready_percent = 0;
      wait_cycles(375);
      book_ready_percent = 100;
    end
    while (!model.resolved_cycle.exists(second_id)) begin
      if (book_tvalid && book_tready) last_taken = cycle;
      @(stepped);
    end
  join
  wait_idle();

  // a chained record follows the last beat of the first packet at once
  if (model.resolved_cycle[second_id] != last_taken + 1) begin
    fail($sformatf("message id %0d was not chained behind message id %0d", second_id, first_id));
  end
endtask

// Maker 4 owns the slot, and the chained message gives it to maker 3 at a new price.
task automatic chained_owner_change(bit stall, int round);
  entry_t list[$];
  int slot;
  int tag;
  int id;
  slot = slot_of(200 + round, 7);
  list = {make_entry(slot, 100, 100, 101, 100)};
  quote(4, list);
  wait_idle();
  tag = next_tag;
  chained_pair(3, make_entry(slot, 200, 10, 201, 10), request_data(4, slot, 0, 100, 1), stall, id);
  expect_grant_around(tag, id, 0, 2, $sformatf("maker 4 on its slot against a chained message of maker 3 (round %0d)",
                                               round));
endtask

// Maker 6 has a contracts limit of 0, and its own execution trips it while its message
// waits in the chain. A message behind a trip is dropped with reason 6.
task automatic chained_trip();
  entry_t list[$];
  int tag;
  int id;
  list = {make_entry(slot_of(210, 9), 100, 100, 101, 100)};
  quote(6, list);
  wait_idle();
  tag = next_tag;
  chained_pair(6, make_entry(slot_of(211, 10), 60, 10, 61, 10), request_data(6, slot_of(210, 9), 0, 100, 1), 1, id);
  expect_grant(tag, 0, 1, "tripping execution against a chained message of the same maker");
  if (grant_cycle_by_tag[tag & 16'hffff] < model.resolved_cycle[id]) begin
    expect_outcome(id, OUTCOME_REJECTED, 6, "chained message of a maker that tripped ahead of its first record");
  end else begin
    expect_outcome(id, OUTCOME_COMMITTED, 0, "chained message of a maker that tripped after its first record");
  end
endtask

// Maker 5 owns the even banks of every row and trips. The book takes one beat in four,
// so its deletes queue at egress when maker 3 takes a slot from maker 4 with a message of
// one entry. Maker 4 executes on that slot throughout.
task automatic commit_behind_deletes();
  entry_t list[$];
  int tags[$];
  int slot;
  int id;
  int stop;
  slot = slot_of(220, 7);
  for (int row = 0; row < 256; row++) begin
    for (int bank = 0; bank < NUM_BANKS; bank += 2) begin
      list.push_back(make_entry(slot_of(row, bank), 30, 10, 31, 10));
      if (list.size() == 64) begin
        quote(5, list);
        list = {};
      end
    end
  end
  if (list.size() != 0) quote(5, list);
  list = {make_entry(slot, 100, 1000, 101, 1000)};
  quote(4, list);
  wait_idle();

  book_ready_period = 4;
  send_request(5, slot_of(0, 0), 0, 30, 1);
  while (model.deletes_seen[5] < 40) @(stepped);
  list = {make_entry(slot, 300, 10, 301, 10)};
  send_quote(3, list, id);
  stop = 0;
  while (stop == 0 || cycle < stop) begin
    if (request_queue.size() < 2) begin
      tags.push_back(next_tag);
      send_request(4, slot, 0, 100, 1);
    end
    if (stop == 0 && model.message_outcome(id) == OUTCOME_COMMITTED) stop = cycle + 100;
    @(stepped);
  end
  wait_idle();
  book_ready_period = 0;
  foreach (tags[i]) expect_grant_around(tags[i], id, 0, 2, "maker 4 on its slot against a message queued behind deletes");
endtask

task automatic run_commit_order();
  enable_maker(3, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(4, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(5, 0, FULL_LIMIT, 511);
  enable_maker(6, 0, FULL_LIMIT, 511);
  wait_idle();

  // chained message behind a stalled book
  if (part_selected("stall")) chained_owner_change(1, 0);

  // chained messages with the book taking every other beat
  if (part_selected("paced")) begin
    book_ready_period = 2;
    for (int round = 1; round <= 4; round++) chained_owner_change(0, round);
    book_ready_period = 0;
  end

  // trip of the chained message's maker
  if (part_selected("trip")) chained_trip();

  // a single message behind queued deletes
  if (part_selected("deletes")) commit_behind_deletes();
endtask
