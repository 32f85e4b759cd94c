task automatic run_latency();
  int slots[$];
  int bank_latency[16];
  int bank_fastest[16];
  entry_t entries[$];
  enable_maker(1, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    slots.push_back(slot_of(3 * bank + 1, bank));
    slots.push_back(slot_of(255 - bank, bank));
  end
  foreach (slots[i]) entries.push_back(make_entry(slots[i], 1000 + i, 1023, 2000 + i, 1023));
  quote(1, entries);
  wait_idle();

  // one request at a time, each after the port and pipeline are idle
  max_latency = 0;
  for (int bank = 0; bank < 16; bank++) begin
    bank_latency[bank] = 0;
    bank_fastest[bank] = GRANT_BOUND;
  end
  foreach (slots[i]) begin
    for (int side = 0; side < 2; side++) begin
      wait_cycles(10);
      send_at_price(slots[i], side, 1);
      wait_idle();
      if (model.last_status != 0) fail($sformatf("uncontended request on slot %0d refused", slots[i]));
      if (model.last_latency > bank_latency[slots[i] & 15]) bank_latency[slots[i] & 15] = model.last_latency;
      if (model.last_latency < bank_fastest[slots[i] & 15]) bank_fastest[slots[i] & 15] = model.last_latency;
    end
  end

  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    $display("LATENCY bank %0d cycles %0d", bank, bank_latency[bank]);
    if (bank_latency[bank] > LATENCY_BOUND) begin
      fail($sformatf("grant from bank %0d in %0d cycles, over the bound of %0d", bank, bank_latency[bank], LATENCY_BOUND));
    end
  end
  for (int bank = 0; bank < NUM_BANKS; bank++) begin
    if (bank_fastest[bank] != 6 || bank_latency[bank] != 6) begin
      fail($sformatf("uncontended grants on bank %0d in %0d to %0d cycles, not 6", bank, bank_fastest[bank], bank_latency[bank]));
    end
  end

  // refusals take the same path
  wait_cycles(10);
  send_request(2, slots[0], 0, 1000, 1);
  wait_idle();
  if (model.last_latency != 6) fail("uncontended refusal not granted in 6 cycles");
  wait_cycles(10);
  send_request(1, slot_of(100, 3), 0, 1, 1);
  wait_idle();
  if (model.last_latency != 6) fail("uncontended refusal not granted in 6 cycles");
  $display("FIGURE uncontended_grant_cycles %0d", max_latency);

  // Two ticks with no configuration between them. The contracts of maker 63 executed
  // between the ticks must still count after the second tick walk.
  enable_maker(63, 50, FULL_LIMIT, 511);
  wait_idle();
  entries = {make_entry(slot_of(7, 9), 30, 500, 31, 500)};
  quote(63, entries);
  wait_idle();
  pulse_tick();
  wait_idle();
  send_request(63, slot_of(7, 9), 0, 30, 30);
  wait_idle();
  pulse_tick();
  wait_idle();
  send_request(63, slot_of(7, 9), 1, 31, 20);
  wait_idle();
  expect_tripped(63, 0, "50 contracts across two ticks at a limit of 50");
  send_request(63, slot_of(7, 9), 1, 31, 1);
  wait_idle();
  expect_tripped(63, 1, "51 contracts across two ticks at a limit of 50");
endtask
