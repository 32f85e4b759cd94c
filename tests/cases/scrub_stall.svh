localparam int STALL_TICKS = 512;

function automatic int stall_slot();
  return slot_of(200, 2);
endfunction

// Right after a tick the book holds book_tready low for 512 ticks, and maker 6 executes
// after every tick. With walk_held set, maker 5 trips first, so its walk stops in row 0 on
// deletes that egress cannot send. Maker 7 or 8, with a series limit of 1, executes on
// slot A at the start and on A and B at the end, when the 9-bit tick number is back at
// the value of A's record. Only the scrub can have cleared that record. A and B are then
// two series in the window, and B must trip the maker.
task automatic series_across_stall(int maker, int row, bit walk_held);
  entry_t list[$];
  string what;
  int slot_a;
  int slot_b;
  int first_tick;
  int start;
  int tag;
  what = walk_held ? "sweep row held by the book" : "book stalled with no sweep row waiting";
  slot_a = slot_of(row, 7);
  slot_b = slot_of(row + 1, 8);
  enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 1);
  list = {make_entry(slot_a, 70, 10, 71, 10), make_entry(slot_b, 70, 10, 71, 10)};
  quote(maker, list);
  wait_idle();

  pulse_tick();
  book_ready_percent = 0;
  if (walk_held) begin
    tag = next_tag;
    send_request(5, slot_of(0, 0), 0, 50, 1);
    wait_grant(tag);
    expect_grant(tag, 0, 1, "maker 5, one contract against a limit of 0");
  end
  first_tick = model.tick_count;
  start = cycle;
  tag = next_tag;
  send_request(maker, slot_a, 0, 70, 1);
  wait_grant(tag);
  expect_grant(tag, 0, 0, $sformatf("%s: slot A, the first series of maker %0d", what, maker));

  // ticks of the stall
  while (model.tick_count < first_tick + STALL_TICKS) begin
    pulse_tick();
    tag = next_tag;
    send_request(6, stall_slot(), model.tick_count % 2, 60 + model.tick_count % 2, 1);
    wait_grant(tag);
    expect_grant(tag, 0, 0, $sformatf("%s: maker 6 after tick %0d of the stall", what,
                                      model.tick_count - first_tick));
  end

  // slot A again and slot B, 512 ticks after the record of A
  tag = next_tag;
  send_request(maker, slot_a, 1, 71, 1);
  require_grant(tag, 0, 0, $sformatf("%s: slot A again after %0d ticks, a new series", what, STALL_TICKS));
  send_request(maker, slot_b, 0, 70, 1);
  require_grant(tag + 1, 0, 1, $sformatf("%s: slot B after %0d ticks, a second series against a series limit of 1",
                                         what, STALL_TICKS));
  wait_grant(tag + 1);
  expect_grant(tag, 0, 0, $sformatf("%s: slot A again", what));
  expect_grant(tag + 1, 0, 1, $sformatf("%s: slot B", what));
  expect_tripped(maker, 1, $sformatf("%s: two series against a series limit of 1", what));
  $display("scrub stall, %s: %0d ticks in %0d cycles", what, STALL_TICKS, cycle - start);

  // end of the stall
  book_ready_percent = 100;
  wait_idle();
  if (walk_held && model.deletes_seen[5] != 4 * NUM_BANKS) begin
    fail($sformatf("%s: %0d deletes of maker 5 after the stall, %0d expected", what, model.deletes_seen[5],
                   4 * NUM_BANKS));
  end
  if (model.deletes_seen[maker] != 2) begin
    fail($sformatf("%s: %0d deletes of maker %0d after its trip, 2 expected", what, model.deletes_seen[maker], maker));
  end
endtask

task automatic run_scrub_stall();
  entry_t list[$];
  enable_maker(5, 0, FULL_LIMIT, 511);
  enable_maker(6, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  fill_block(5, 0, 4, 50);
  list = {make_entry(stall_slot(), 60, 1000, 61, 1000)};
  quote(6, list);
  wait_idle();

  // a sweep row held by the book through the wrap
  if (part_selected("held")) series_across_stall(7, 120, 1);

  // the same stall with no sweep row waiting
  if (part_selected("free")) series_across_stall(8, 130, 0);
  $display("scrub stall: done at cycle %0d", cycle);
endtask
