function automatic int tick_slot(int maker);
  return slot_of(20 + maker, maker % NUM_BANKS);
endfunction

// requests of maker 4 taken by the port while issue is held
task automatic park_requests(int waiting, string what);
  repeat (waiting) send_request(4, tick_slot(4), 0, 10, 1);
  while (request_queue.size() != 0 || exec_req_valid) @(stepped);
  wait_cycles(20);
  if (model.requests.size() != waiting) begin
    fail($sformatf("%s: %0d requests waiting, expected %0d", what, model.requests.size(), waiting));
  end
endtask

// Three makers with a contracts limit of 0 trip while the gateway holds trip_ready low,
// so one event is offered, two wait and issue holds.
task automatic trip_queue_hold(int first_maker, int held_ticks, int waiting);
  int trips_before;
  trip_ready_percent = 0;
  trips_before = model.trips;
  for (int maker = first_maker; maker < first_maker + 3; maker++) send_request(maker, tick_slot(maker), 0, 10, 1);
  while (model.trips < trips_before + 3) @(stepped);
  wait_cycles(20);
  park_requests(waiting, "behind three trip events");
  repeat (held_ticks) pulse_tick();
  wait_cycles(100);
  trip_ready_percent = 100;
endtask

// a mass quote of maker 4 whose first record waits for book_tready
task automatic book_stall_hold(int held_ticks, int waiting);
  entry_t list[$];
  book_ready_percent = 0;
  list = {make_entry(slot_of(40, 4), 10, 100, 11, 100), make_entry(slot_of(41, 5), 10, 100, 11, 100)};
  quote(4, list);
  while (!book_tvalid) @(stepped);
  wait_cycles(10);
  park_requests(waiting, "behind a stalled commit");
  repeat (held_ticks) pulse_tick();
  wait_cycles(100);
  book_ready_percent = 100;
endtask

// One maker executes its whole contracts limit right after a tick. Its last ticks fall
// while issue is held with requests waiting in the port, and after 16 ticks the bucket
// has left the window, so one more contract is within the limit. A maker that trips
// then must report every tick in its event.
task automatic bucket_through_hold(int maker, int first_tripping, int held_ticks, int waiting, bit book_hold,
                                   int reporter);
  string what;
  int tag;
  int start;
  what = $sformatf("%0d of 16 ticks while %s holds issue, %0d requests waiting", held_ticks,
                   book_hold ? "a commit stalled by book_tready" : "the trip event queue", waiting);
  pulse_tick();
  start = model.tick_count;
  tag = next_tag;
  send_request(maker, tick_slot(maker), 0, 50, 100);
  wait_idle();
  expect_grant(tag, 0, 0, $sformatf("maker %0d at its contracts limit", maker));
  while (model.tick_count < start + 16 - held_ticks) pulse_tick();
  if (book_hold) book_stall_hold(held_ticks, waiting);
  else trip_queue_hold(first_tripping, held_ticks, waiting);
  wait_idle();
  tag = next_tag;
  send_request(maker, tick_slot(maker), 0, 50, 1);
  wait_idle();
  expect_grant(tag, 0, 0, $sformatf("%s: one contract more", what));

  send_request(reporter, tick_slot(reporter), 0, 10, 1);
  wait_idle();
  expect_tripped(reporter, 1, "one contract at a limit of 0");
  if (trip_held[5:0] != reporter || trip_held[40:32] != model.tick_count % 512) begin
    fail($sformatf("%s: trip event %s, expected maker %0d at tick %0d", what, trip_text(trip_held), reporter,
                   model.tick_count % 512));
  end
endtask

task automatic run_tick_queue();
  for (int maker = 0; maker < 13; maker++) begin
    entry_t list[$];
    if (maker == 5 || maker == 6 || maker == 7) begin
      enable_maker(maker, 100, FULL_LIMIT, 511);
      list = {make_entry(tick_slot(maker), 50, 1000, 51, 1000)};
    end else begin
      enable_maker(maker, maker == 4 ? FULL_LIMIT : 0, FULL_LIMIT, 511);
      list = {make_entry(tick_slot(maker), 10, 100, 11, 100)};
    end
    quote(maker, list);
  end
  wait_idle();

  // ticks 14 to 16 behind trip events, one request waiting
  if (part_selected("trip")) bucket_through_hold(5, 0, 3, 1, 0, 3);

  // ticks 14 to 16 behind a commit stalled by the book
  if (part_selected("book")) bucket_through_hold(6, 0, 3, 2, 1, 11);

  // ticks 13 to 16 behind trip events, two requests waiting
  if (part_selected("four")) bucket_through_hold(7, 8, 4, 2, 0, 12);
endtask
