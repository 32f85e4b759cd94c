// Waits for the configuration record and the first delete of the maker. The delete must
// not come ahead of the record.
task automatic expect_record_before_deletes(int config_id, int maker, string what);
  int first_delete;
  int seen;
  first_delete = 0;
  seen = model.deletes_seen[maker];
  while (model.message_outcome(config_id) != OUTCOME_APPLIED || model.pending_deletes_of(maker) != 0) begin
    if (first_delete == 0 && model.deletes_seen[maker] != seen) first_delete = cycle;
    @(stepped);
  end
  if (first_delete == 0 && model.deletes_seen[maker] != seen) first_delete = cycle;
  if (first_delete == 0) begin
    fail($sformatf("%s: no delete of maker %0d seen", what, maker));
  end else if (first_delete < model.resolved_cycle[config_id]) begin
    fail($sformatf("%s: delete of maker %0d in cycle %0d, its configuration record in cycle %0d", what, maker,
                   first_delete, model.resolved_cycle[config_id]));
  end
endtask

// Maker 3 sends 64 entries, and a configuration that disables maker 5 follows in the
// stream. The book stalls from the 25th beat of the mass quote for 375 cycles.
task automatic disable_behind_commit();
  entry_t list[$];
  int id;
  int config_id;
  int deletes_before;
  deletes_before = model.deletes_seen[5];
  list = {make_entry(slot_of(0, 0), 10, 100, 11, 100)};
  quote(5, list);
  wait_idle();
  list = {};
  for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of(100 + i / NUM_BANKS, i % NUM_BANKS), 20, 10, 21, 10));
  send_quote(3, list, id);
  send_config(5, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  while (!model.commit_active) @(stepped);
  fork
    begin
      wait_cycles(25);
      book_ready_percent = 0;
      wait_cycles(375);
      book_ready_percent = 100;
    end
    expect_record_before_deletes(config_id, 5, "disable behind a stalled mass quote");
  join
  wait_idle();
  if (model.deletes_seen[5] - deletes_before != 1) begin
    fail($sformatf("disabling deleted %0d slots of maker 5, 1 expected", model.deletes_seen[5] - deletes_before));
  end
endtask

// The walk of maker 10, which trips, fills egress with deletes while the book takes one
// beat in every period cycles. A configuration then disables maker 11, which owns one
// slot in every row, so the walk finds its slots at once. The offset moves the
// configuration against the rows of the walk.
task automatic disable_during_walk(int period, int offset);
  entry_t list[$];
  int config_id;
  enable_maker(10, 0, FULL_LIMIT, 511);
  enable_maker(11, FULL_LIMIT, FULL_LIMIT, 511);
  for (int row = 0; row < 256; row++) begin
    list.push_back(make_entry(slot_of(row, NUM_BANKS - 1), 40, 10, 41, 10));
    if (list.size() == 64) begin
      quote(11, list);
      list = {};
    end
  end
  for (int row = 0; row < 16; row++) begin
    for (int bank = 0; bank < NUM_BANKS - 1; bank++) begin
      list.push_back(make_entry(slot_of(row, bank), 50, 10, 51, 10));
      if (list.size() == 64) begin
        quote(10, list);
        list = {};
      end
    end
  end
  if (list.size() != 0) quote(10, list);
  wait_idle();

  book_ready_period = period;
  send_request(10, slot_of(0, 0), 0, 50, 1);
  while (model.deletes_seen[10] < 30) @(stepped);

  // count the offset from a beat that ends a row of the walk
  while (!(book_tvalid && book_tready && model.last_delete_slot % 16 == NUM_BANKS - 2)) @(stepped);
  wait_cycles(offset);
  send_config(11, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  expect_record_before_deletes(config_id, 11, $sformatf("disable during a walk, book taking one beat in %0d, offset %0d",
                                                       period, offset));
  wait_idle();
  book_ready_period = 0;
  if (model.pending_deletes_of(11) != 0) fail("walk of a disabled maker left slots");
endtask

task automatic run_config_order();
  enable_maker(3, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(5, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();

  // disable behind a stalled mass quote
  if (part_selected("stall")) disable_behind_commit();

  // disable while another walk fills egress, at every point of a row
  if (part_selected("walk")) begin
    for (int period = 2; period <= 5; period++) begin
      for (int offset = 0; offset < 8 * period + 8; offset++) disable_during_walk(period, offset);
    end
  end
endtask
