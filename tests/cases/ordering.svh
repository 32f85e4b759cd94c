// a request pushed now is accepted in the next cycle, when the port is free
task automatic request_at(int maker, int slot, int side, int price, int quantity, int accept_cycle);
  while (cycle < accept_cycle - 1) @(stepped);
  if (cycle != accept_cycle - 1) fail($sformatf("request planned for cycle %0d is late", accept_cycle));
  send_request(maker, slot, side, price, quantity);
endtask

task automatic expect_accepted(int accept_cycle);
  while (cycle < accept_cycle) @(stepped);
  if (last_request_accept != accept_cycle) begin
    fail($sformatf("request planned for cycle %0d was accepted in cycle %0d", accept_cycle, last_request_accept));
  end
endtask

task automatic expect_grant_cycle(int count, int grant_cycle, string what);
  while (model.grants < count) @(stepped);
  if (cycle != grant_cycle) fail($sformatf("%s: granted in cycle %0d, expected %0d", what, cycle, grant_cycle));
endtask

// Two executions on one slot, the second accepted 1 to 5 cycles after the first. The
// second waits for the first one's write-back and leaves in cycle k+11 in every case. At a
// series limit of 1 only the execution on the other slot trips the maker.
task automatic same_slot_twice(int maker, int spacing);
  entry_t list[$];
  int first;
  int other;
  int start;
  int grants_before;
  first = slot_of(70 + spacing, 4);
  other = slot_of(70 + spacing, 8);
  enable_maker(maker, FULL_LIMIT, FULL_LIMIT, 1);
  wait_idle();
  list = {make_entry(first, 20, 100, 21, 100), make_entry(other, 20, 100, 21, 100)};
  quote(maker, list);
  wait_idle();
  wait_cycles(10);
  grants_before = model.grants;
  start = cycle + 2;
  request_at(maker, first, 0, 20, 1, start);
  request_at(maker, first, 0, 20, 1, start + spacing);
  expect_accepted(start + spacing);
  send_request(maker, other, 0, 20, 1);
  expect_grant_cycle(grants_before + 1, start + 6, "first execution on the slot");
  expect_grant_cycle(grants_before + 2, start + 11, $sformatf("second execution on the slot, %0d cycles later", spacing));
  wait_idle();
  expect_tripped(maker, 1, "second series after one series hit twice");
endtask

// a read that would meet a granted write-back in its bank waits one cycle, a refused one frees it
task automatic bank_hold(int spacing, int first_price);
  int start;
  int grants_before;
  wait_cycles(10);
  grants_before = model.grants;
  start = cycle + 2;
  request_at(1, slot_of(90, 6), 0, first_price, 1, start);
  request_at(3, slot_of(91, 6), 0, 30, 1, start + spacing);
  expect_accepted(start + spacing);
  expect_grant_cycle(grants_before + 2, start + spacing + ((spacing == 4 && first_price == 30) ? 7 : 6),
                     $sformatf("execution %0d cycles behind another on its bank", spacing));
  wait_idle();
endtask

// contracts limit 1, the second execution at 1 to 4 cycles trips, the next one is refused
task automatic forwarded_trip(int maker, int spacing, bit between);
  entry_t list[$];
  int first;
  int second;
  int start;
  first = slot_of(80 + maker - 20, 2);
  second = slot_of(80 + maker - 20, 10);
  enable_maker(maker, 1, FULL_LIMIT, 511);
  wait_idle();
  list = {make_entry(first, 40, 100, 41, 100), make_entry(second, 40, 100, 41, 100)};
  quote(maker, list);
  wait_idle();
  wait_cycles(10);
  start = cycle + 2;
  request_at(maker, first, 0, 40, 1, start);
  if (between) request_at(1, slot_of(92, 6), 0, 30, 1, start + 1);
  request_at(maker, second, 1, 41, 1, start + spacing);
  request_at(maker, first, 0, 40, 1, start + spacing + 1);
  expect_accepted(start + spacing + 1);
  wait_idle();
  if (model.last_status != 1) fail($sformatf("execution behind a trip at distance %0d: status %0d, not 1", spacing, model.last_status));
  expect_tripped(maker, 1, $sformatf("contracts forwarded at distance %0d", spacing));
endtask

task automatic run_pipeline_cases();
  entry_t list[$];
  int slot;
  int other;

  // two adjacent entries of one message on one slot
  slot = slot_of(93, 5);
  list = {make_entry(slot, 130, 10, 131, 10), make_entry(slot, 140, 10, 141, 10)};
  quote(1, list);
  wait_idle();
  send_request(1, slot, 0, 130, 1);
  wait_idle();
  if (model.last_status != 3) fail("price of the earlier entry on one slot not refused");
  send_request(1, slot, 0, 140, 1);
  wait_idle();
  if (model.last_status != 0) fail("price of the later entry on one slot refused");

  // a new owner starts with no record of the old owner's execution
  enable_maker(4, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(5, FULL_LIMIT, FULL_LIMIT, 1);
  wait_idle();
  slot = slot_of(94, 3);
  other = slot_of(94, 11);
  list = {make_entry(slot, 50, 100, 51, 100)};
  quote(4, list);
  wait_idle();
  send_request(4, slot, 0, 50, 1);
  wait_idle();
  list = {make_entry(slot, 52, 100, 53, 100), make_entry(other, 52, 100, 53, 100)};
  quote(5, list);
  wait_idle();
  send_request(5, other, 0, 52, 1);
  wait_idle();
  expect_tripped(5, 0, "one series at a series limit of 1");
  send_request(5, slot, 0, 52, 1);
  wait_idle();
  expect_tripped(5, 1, "slot taken over from another maker counts as a second series");

  // same slot at each spacing
  for (int spacing = 1; spacing <= 5; spacing++) same_slot_twice(16 + spacing, spacing);

  // bank hold, after a granted and after a refused execution
  list = {make_entry(slot_of(90, 6), 30, 1000, 31, 1000), make_entry(slot_of(92, 6), 30, 1000, 31, 1000)};
  quote(1, list);
  list = {make_entry(slot_of(91, 6), 30, 1000, 31, 1000)};
  quote(3, list);
  wait_idle();
  for (int spacing = 3; spacing <= 5; spacing++) bank_hold(spacing, 30);
  bank_hold(4, 29);

  // forwarding at each distance, alone and with another maker's request between
  for (int spacing = 1; spacing <= 4; spacing++) forwarded_trip(21 + spacing, spacing, 0);
  for (int spacing = 2; spacing <= 4; spacing++) forwarded_trip(25 + spacing, spacing, 1);
endtask

// a message of eight entries in one bank, with requests for them arriving during its commit
task automatic commit_behind(int bank);
  entry_t list[$];
  int granted_before;
  granted_before = model.granted;
  for (int row = 0; row < 8; row++) list.push_back(make_entry(slot_of(200 + row, bank), 600 + bank, 20, 601 + bank, 20));
  quote(2, list);
  while (!model.commit_active) @(stepped);
  for (int row = 7; row >= 0; row--) send_request(2, slot_of(200 + row, bank), row % 2, 600 + bank + row % 2, 1);
  wait_idle();
  if (model.granted != granted_before + 8) begin
    fail($sformatf("%0d of 8 requests granted behind a commit to bank %0d", model.granted - granted_before, bank));
  end
endtask

// Two configurations back to back, then a mass quote of the second maker right behind
// them, and requests of that maker from a few cycles after the second configuration
// record. Every grant is judged against the state that the records mark.
task automatic config_pair(int first_maker, bit first_enable, int second_maker, bit second_enable,
                           int second_contracts, int row, int request_delay);
  entry_t list[$];
  int id;
  int config_id;
  int slot;
  slot = slot_of(row, second_maker % NUM_BANKS);
  enable_maker(second_maker, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  list = {make_entry(slot, 90, 1000, 91, 1000)};
  quote(second_maker, list);
  wait_idle();
  send_config(first_maker, first_enable, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  send_config(second_maker, second_enable, second_contracts, FULL_LIMIT, 511, config_id);
  list = {make_entry(slot_of(row + 1, (second_maker + 3) % NUM_BANKS), 92, 10, 93, 10)};
  send_quote(second_maker, list, id);
  while (model.message_outcome(config_id) != OUTCOME_APPLIED) @(stepped);
  wait_cycles(request_delay);
  for (int i = 0; i < 12; i++) begin
    send_request(second_maker, slot, i % 2, 90 + i % 2, 1);
    @(stepped);
  end
  wait_idle();

  // a trip right behind the record must leave the maker tripped once its walk is over
  send_request(second_maker, slot, 0, 90, 1);
  wait_idle();
endtask

task automatic config_pairs();
  for (int delay = 0; delay < 12; delay++) begin
    config_pair(0, 1, 62, 1, 0, 230 + delay, delay);
    config_pair(6, 1, 63, 0, FULL_LIMIT, 231 + delay, delay);
    config_pair(8, 0, 9, 1, 2, 232 + delay, delay);
    config_pair(62, 1, 0, 0, FULL_LIMIT, 233 + delay, delay);
  end
endtask

// Requests of the configured maker at each offset from the port's close for the drain
// ahead of its configuration, through the application and the configuration record to
// past the resumption of issue. The configuration lowers the contracts limit to one above
// the maker's total, so the first request (quantity 2) trips the maker and the two behind
// it are refused.
localparam int CONFIG_TRIP_OFFSETS = 32;

function automatic int trip_slot(int maker, int index);
  return slot_of(170 + 3 * ((maker - 30) / NUM_BANKS) + index, (maker - 30) % NUM_BANKS);
endfunction

task automatic wait_granted();
  while (request_queue.size() != 0 || exec_req_valid || model.requests.size() != 0 ||
         quote_queue.size() != 0 || quote_tvalid || model.stream_queue.size() != 0) begin
    @(stepped);
  end
endtask

task automatic config_then_trip(int maker, int offset);
  int config_id;
  int start;
  longint contracts;
  longint percentage;
  int series;
  model.window_totals(maker, model.tick_count, contracts, percentage, series);
  send_config(maker, 1, contracts + 1, FULL_LIMIT, 511, config_id);
  while (quote_queue.size() != 0 || exec_req_ready) @(stepped);
  start = cycle;
  while (cycle < start + offset) @(stepped);
  send_request(maker, trip_slot(maker, 0), 1, 41, 2);
  send_request(maker, trip_slot(maker, 0), 0, 40, 1);
  send_request(maker, trip_slot(maker, 1), 0, 40, 1);
  wait_granted();
  if (model.message_outcome(config_id) != OUTCOME_APPLIED) fail("configuration lowering a limit not applied");
  expect_tripped(maker, 1, $sformatf("quantity 2 at %0d cycles from a limit one above the total", offset));
endtask

task automatic config_trip_window();
  entry_t list[$];
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) enable_maker(30 + offset, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) begin
    int maker;
    maker = 30 + offset;
    list = {make_entry(trip_slot(maker, 0), 40, 100, 41, 100),
            make_entry(trip_slot(maker, 1), 40, 100, 41, 100)};
    quote(maker, list);
  end
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) begin
    send_request(30 + offset, trip_slot(30 + offset, 1), 1, 41, 10);
  end
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) config_then_trip(30 + offset, offset);

  // every maker stays tripped once its walk is over, and an enabling restores it
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) begin
    expect_tripped(30 + offset, 1, "after the walk of a trip behind a configuration");
    send_request(30 + offset, trip_slot(30 + offset, 1), 1, 41, 1);
  end
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) begin
    int maker;
    maker = 30 + offset;
    enable_maker(maker, 5, FULL_LIMIT, 511);
    list = {make_entry(trip_slot(maker, 2), 40, 100, 41, 100)};
    quote(maker, list);
  end
  wait_idle();
  for (int offset = 0; offset < CONFIG_TRIP_OFFSETS; offset++) begin
    send_request(30 + offset, trip_slot(30 + offset, 2), 0, 40, 5);
    wait_idle();
    if (model.last_status != 0) fail($sformatf("maker %0d enabled again: status %0d, not 0", 30 + offset, model.last_status));
    expect_tripped(30 + offset, 0, "enabled again, at a total equal to the new limit");
  end
endtask

localparam int SERVICE_GRANTS = 32;
localparam int SERVICE_GRANTS_MAX = 41;

// Six messages of maker 2 wait while maker 3 offers a request in every cycle. At most two
// messages commit back to back, and the waiting requests are then served before the next
// one until the port is idle for a cycle, or for 32 cycles (interface, Latency and rate).
// The port is never idle here, so that service takes 32 cycles, a request is accepted in
// each, and each is granted before the next packet's first record: of any two gaps
// between the packets at least one holds 32 grants, and none holds more than 41.
task automatic service_between_messages();
  entry_t slots[$];
  int gaps[$];
  int grants_after;
  int sent;
  bit was_active;
  for (int i = 0; i < 64; i++) slots.push_back(make_entry(slot_of(246 + i / NUM_BANKS, i % NUM_BANKS), 250, 1023, 251, 1023));
  quote(3, slots);
  wait_idle();
  for (int m = 0; m < 6; m++) begin
    entry_t list[$];
    for (int i = 0; i < 64; i++) list.push_back(make_entry(slot_of($urandom_range(160, 199), $urandom_range(0, NUM_BANKS - 1)), 260, 5, 261, 5));
    quote(2, list);
  end
  was_active = 0;
  grants_after = model.grants;
  sent = 0;
  while (gaps.size() < 6 || model.commit_active) begin
    while (request_queue.size() < 4) begin
      send_request(3, slots[sent % 64].slot, (sent / 64) % 2, 250 + (sent / 64) % 2, 1);
      sent++;
    end
    @(stepped);
    if (model.commit_active && !was_active) gaps.push_back(model.grants - grants_after);
    if (!model.commit_active && was_active) grants_after = model.grants;
    was_active = model.commit_active;
  end
  wait_idle();
  for (int k = 1; k + 1 < gaps.size(); k++) begin
    $display("service: gaps %0d and %0d", gaps[k], gaps[k + 1]);
    if (gaps[k] > SERVICE_GRANTS_MAX) begin
      fail($sformatf("%0d grants between two message packets, with a request offered in every cycle and messages waiting",
                     gaps[k]));
    end
    if (gaps[k] < SERVICE_GRANTS && gaps[k + 1] < SERVICE_GRANTS) begin
      fail($sformatf("%0d and %0d grants between three messages in a row, with a request offered in every cycle",
                     gaps[k], gaps[k + 1]));
    end
  end
endtask

task automatic run_ordering();
  entry_t list[$];
  int id;
  int config_id;
  int slot;
  for (int m = 1; m <= 3; m++) enable_maker(m, FULL_LIMIT, FULL_LIMIT, 511);
  enable_maker(7, FULL_LIMIT, FULL_LIMIT, 3);
  enable_maker(10, 10, FULL_LIMIT, 511);
  enable_maker(11, FULL_LIMIT, 500, 511);
  enable_maker(12, FULL_LIMIT, FULL_LIMIT, 2);
  enable_maker(14, 1000, FULL_LIMIT, 511);
  wait_idle();

  // two entries of one message on one slot
  list = {make_entry(slot_of(1, 5), 100, 10, 101, 10), make_entry(slot_of(2, 5), 100, 10, 101, 10),
          make_entry(slot_of(1, 5), 120, 20, 121, 20)};
  quote(1, list);
  wait_idle();
  send_request(1, slot_of(1, 5), 0, 100, 1);
  send_request(1, slot_of(1, 5), 0, 120, 20);
  send_request(1, slot_of(1, 5), 0, 120, 1);
  wait_idle();
  if (model.slots[slot_of(1, 5)].bid_remaining != 0) fail("later entry of one slot did not win");

  // two executions on one slot, back to back
  list = {make_entry(slot_of(3, 6), 200, 10, 201, 10)};
  quote(1, list);
  wait_idle();
  for (int i = 0; i < 3; i++) send_request(1, slot_of(3, 6), 0, 200, 3);
  send_request(1, slot_of(3, 6), 0, 200, 1);
  send_request(1, slot_of(3, 6), 0, 200, 1);
  send_request(1, slot_of(3, 6), 1, 201, 10);
  send_request(1, slot_of(3, 6), 1, 201, 1);
  wait_idle();

  // write-back against read on one bank, and on one slot, at each spacing
  for (int spacing = 1; spacing <= 7; spacing++) begin
    int first;
    int second;
    int same;
    first = slot_of(10 + 2 * spacing, 5);
    second = slot_of(11 + 2 * spacing, 5);
    same = slot_of(40 + spacing, 9);
    list = {make_entry(first, 300, 50, 301, 50), make_entry(second, 300, 50, 301, 50), make_entry(same, 310, 50, 311, 50)};
    quote(2, list);
    wait_idle();
    send_at_price(first, 0, 7);
    wait_cycles(spacing);
    send_at_price(second, 0, 9);
    wait_cycles(spacing);
    send_at_price(first, 0, 5);
    wait_cycles(spacing);
    send_at_price(same, 1, 4);
    wait_cycles(spacing);
    send_at_price(same, 1, 4);
    wait_idle();
    foreach (list[i]) begin
      for (int side = 0; side < 2; side++) begin
        send_at_price(list[i].slot, side, remaining_of(list[i].slot, side));
        send_at_price(list[i].slot, side, 1);
      end
    end
    wait_idle();
  end

  // commits against a stream of executions on the same slots
  list = {};
  for (int row = 0; row < 16; row++) list.push_back(make_entry(slot_of(row, 7), 100, 1000, 101, 1000));
  quote(2, list);
  wait_idle();
  fork
    for (int i = 0; i < 240; i++) begin
      send_request(2, slot_of(i % 16, 7), i % 2, (i / 2) % 2 ? 200 + i % 2 : 100 + i % 2, 1);
      send_request(3, slot_of(i % 4, 7), 0, 200, 1);
      wait_cycles(2);
    end
    begin
      wait_cycles(30);
      list = {};
      for (int row = 0; row < 16; row++) list.push_back(make_entry(slot_of(row, 7), 200, 1000, 201, 1000));
      quote(2, list);
      wait_cycles(150);
      list = {};
      for (int row = 0; row < 4; row++) list.push_back(make_entry(slot_of(row, 7), 200, 1000, 201, 1000));
      quote(3, list);
    end
  join
  wait_idle();

  // back-to-back executions of one maker across a trip, one per limit
  list = {};
  for (int bank = 0; bank < 8; bank++) list.push_back(make_entry(slot_of(50, bank), 10, 100, 11, 100));
  quote(10, list);
  list = {};
  for (int bank = 0; bank < 8; bank++) list.push_back(make_entry(slot_of(51, bank), 10, 100, 11, 100));
  quote(11, list);
  list = {};
  for (int bank = 0; bank < 8; bank++) list.push_back(make_entry(slot_of(52, bank), 10, 100, 11, 100));
  quote(12, list);
  wait_idle();
  for (int bank = 0; bank < 8; bank++) send_request(10, slot_of(50, bank), 0, 10, 3);
  wait_idle();
  expect_tripped(10, 1, "contracts over the limit");
  for (int bank = 0; bank < 8; bank++) send_request(11, slot_of(51, bank), 1, 11, 10);
  wait_idle();
  expect_tripped(11, 1, "percentage over the limit");
  for (int bank = 0; bank < 8; bank++) send_request(12, slot_of(52, bank), 0, 10, 1);
  wait_idle();
  expect_tripped(12, 1, "series over the limit");

  // configuration and mass quotes in stream order
  list = {make_entry(slot_of(60, 2), 500, 20, 501, 20)};
  send_config(13, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  send_quote(13, list, id);
  wait_idle();
  expect_outcome(id, OUTCOME_COMMITTED, 0, "mass quote behind an enabling configuration");
  send_config(13, 0, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  list = {make_entry(slot_of(61, 2), 500, 20, 501, 20)};
  send_quote(13, list, id);
  wait_idle();
  expect_outcome(id, OUTCOME_REJECTED, 5, "mass quote behind a disabling configuration");
  send_config(13, 1, FULL_LIMIT, FULL_LIMIT, 511, config_id);
  send_quote(13, list, id);
  send_request(13, slot_of(60, 2), 0, 500, 1);
  wait_idle();
  expect_outcome(id, OUTCOME_COMMITTED, 0, "mass quote after enabling again");
  list = {make_entry(slot_of(62, 2), 10, 500, 11, 500)};
  quote(14, list);
  wait_idle();
  send_request(14, slot_of(62, 2), 0, 10, 50);
  wait_idle();
  send_config(14, 1, 60, FULL_LIMIT, 511, config_id);
  wait_idle();
  send_request(14, slot_of(62, 2), 0, 10, 5);
  wait_idle();
  expect_tripped(14, 0, "total 55 against a new limit of 60");
  send_request(14, slot_of(62, 2), 0, 10, 6);
  wait_idle();
  expect_tripped(14, 1, "total 61 against a new limit of 60");

  // one series re-quoted and hit four times counts once
  for (int i = 0; i < 4; i++) begin
    list = {make_entry(100, 40 + i, 100, 41 + i, 100)};
    quote(7, list);
    wait_idle();
    send_request(7, 100, 0, 40 + i, 1);
    wait_idle();
  end
  expect_tripped(7, 0, "one series hit four times at a series limit of 3");
  list = {make_entry(101, 40, 100, 41, 100), make_entry(102, 40, 100, 41, 100), make_entry(103, 40, 100, 41, 100)};
  quote(7, list);
  wait_idle();
  send_request(7, 101, 0, 40, 1);
  send_request(7, 102, 0, 40, 1);
  wait_idle();
  expect_tripped(7, 0, "three series at a series limit of 3");
  send_request(7, 103, 0, 40, 1);
  wait_idle();
  expect_tripped(7, 1, "four series at a series limit of 3");

  // back-to-back executions of one maker, with series counts that set bits 2 and 3
  enable_maker(15, FULL_LIMIT, FULL_LIMIT, 4);
  enable_maker(16, FULL_LIMIT, FULL_LIMIT, 9);
  wait_idle();
  for (int m = 15; m <= 16; m++) begin
    list = {};
    for (int bank = 0; bank < NUM_BANKS; bank++) list.push_back(make_entry(slot_of(m + 100, bank), 10, 100, 11, 100));
    quote(m, list);
  end
  wait_idle();
  for (int m = 15; m <= 16; m++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) send_request(m, slot_of(m + 100, bank), bank % 2, 10 + bank % 2, 1);
  end
  wait_idle();
  expect_tripped(15, 1, "five series back to back at a series limit of 4");
  expect_tripped(16, 1, "ten series back to back at a series limit of 9");

  // The second execution on a side reads the reciprocal that the first wrote back. A
  // quoted size of 37 has an odd reciprocal (885), and a quantity of 16 adds exactly that,
  // so a limit of twice that less one trips at the second execution.
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    for (int side = 0; side < 2; side++) enable_maker(30 + 2 * bank + side, FULL_LIMIT, 2 * 885 - 1, 511);
  end
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    for (int side = 0; side < 2; side++) begin
      list = {make_entry(slot_of(220 + side, bank), 70, 37, 71, 37)};
      quote(30 + 2 * bank + side, list);
    end
  end
  wait_idle();
  for (int round = 0; round < 2; round++) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int side = 0; side < 2; side++) send_request(30 + 2 * bank + side, slot_of(220 + side, bank), side, 70 + side, 16);
    end
    wait_idle();
  end
  for (int maker = 30; maker < 30 + 2 * NUM_BANKS; maker++) expect_tripped(maker, 1, "second execution at the percentage limit");

  // Requests to the bank of a commit wait in the port until its last write is done. Each
  // message puts all its entries in one bank, on rows that held nothing before.
  for (int bank = 0; bank < NUM_BANKS; bank++) commit_behind(bank);

  run_pipeline_cases();
  config_pairs();
  config_trip_window();
  service_between_messages();
endtask
