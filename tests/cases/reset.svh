// traffic of every kind in flight: messages, executions, a walk and waiting trip events
task automatic busy_traffic(int cycles);
  int stop;
  stop = cycle + cycles;
  while (cycle < stop) begin
    int slot;
    int side;
    if (quote_queue.size() < 8) begin
      entry_t list[$];
      for (int i = 0; i < 16; i++) list.push_back(make_entry(random_slot(), 10, 200, 11, 200));
      quote($urandom_range(1, 4), list);
    end
    if (request_queue.size() < 4 && pick_live(slot, side)) send_at_price(slot, side, $urandom_range(1, 3));
    @(stepped);
  end
endtask

// a request and a configuration wait at the ports, to be taken in the first cycle after the walk
task automatic first_access(int reason);
  int config_id;
  send_config(1, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  send_request(1, slot_of(0, 0), 0, 10, 1);
  wait_ready();
  @(stepped);
  @(stepped);
  if (last_quote_accept != ready_rise_cycle || last_request_accept != ready_rise_cycle) begin
    fail($sformatf("after reset %0d the readys rose in cycle %0d, beat taken in %0d, request in %0d", reason,
                   ready_rise_cycle, last_quote_accept, last_request_accept));
  end
  wait_idle();
  expect_outcome(config_id, OUTCOME_APPLIED, 0, "configuration in the first cycle after reset");
endtask

task automatic setup_makers();
  for (int m = 1; m <= 4; m++) enable_maker(m, m == 4 ? 40 : FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
endtask

task automatic run_reset();
  entry_t list[$];
  int id;

  // mid-traffic, held low for exactly the minimum, falling before a rising edge
  setup_makers();
  pulse_tick();
  busy_traffic(600);
  apply_reset(8, 0.3);
  first_access(1);
  list = {make_entry(slot_of(0, 0), 10, 5, 11, 5)};
  send_quote(1, list, id);
  wait_idle();
  send_request(1, slot_of(0, 0), 0, 10, 5);
  send_request(1, slot_of(1, 0), 0, 10, 1);
  wait_idle();

  // during a commit held by the book, falling after a rising edge
  setup_makers();
  book_ready_percent = 10;
  busy_traffic(300);
  while (!model.commit_active) @(stepped);
  apply_reset(12, 0.8);
  book_ready_percent = 100;
  first_access(2);

  // with trip events waiting on trip_ready, and walks under way
  setup_makers();
  for (int m = 5; m <= 10; m++) enable_maker(m, 0, FULL_LIMIT, 511);
  wait_idle();
  for (int m = 5; m <= 10; m++) begin
    list = {};
    for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(m, bank), 10, 100, 11, 100));
    quote(m, list);
  end
  wait_idle();
  trip_ready_percent = 0;
  busy_traffic(200);
  for (int m = 5; m <= 10; m++) send_request(m, slot_of(m, m % NUM_BANKS), 0, 10, 1);
  busy_traffic(60);
  apply_reset(8, 0.55);
  trip_ready_percent = 100;
  first_access(3);

  // again during the initialization walk
  setup_makers();
  busy_traffic(200);
  apply_reset(9, 0.2);
  wait_cycles(40);
  apply_reset(8, 0.45);
  first_access(4);

  // the state after reset: a maker that trips reports tick 0
  setup_makers();
  list = {make_entry(slot_of(5, 5), 10, 100, 11, 100)};
  quote(4, list);
  wait_idle();
  send_request(4, slot_of(5, 5), 0, 10, 41);
  wait_idle();
  expect_tripped(4, 1, "trip after the resets");
endtask
