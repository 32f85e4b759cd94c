task automatic run_workload();
  int makers;
  int start;
  int window_start;
  int window_end;
  int window_cycles;
  int updates[4];
  int requests_offered;
  real rate;
  real lowest;
  makers = 16;
  for (int m = 0; m < makers; m++) enable_maker(m, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();

  start = cycle;
  window_cycles = 4000;
  window_start = start + 1500;
  window_end = window_start + 3 * window_cycles;
  requests_offered = 0;
  fork
    while (cycle < window_end) begin
      if (quote_queue.size() < 40) begin
        entry_t entries[$];
        for (int i = 0; i < 64; i++) begin
          entries.push_back(make_entry(random_slot(), $urandom_range(1, 65535), $urandom_range(500, 1023),
                                       $urandom_range(1, 65535), $urandom_range(500, 1023)));
        end
        quote($urandom_range(0, makers - 1), entries);
      end
      @(stepped);
    end
    while (cycle < window_end) begin
      int slot;
      int side;
      if (pick_live(slot, side)) begin
        send_at_price(slot, side, 1);
        requests_offered++;
      end
      wait_cycles(4);
    end
    for (int w = 0; w <= 3; w++) begin
      while (cycle < window_start + w * window_cycles) @(stepped);
      updates[w] = model.updates_seen;
    end
  join
  wait_idle();

  // the rate must hold in each window of about 80 messages, not only on average
  rate = real'(updates[3] - updates[0]) / real'(window_end - window_start);
  lowest = rate;
  for (int w = 0; w < 3; w++) begin
    real part;
    part = real'(updates[w + 1] - updates[w]) / real'(window_cycles);
    $display("workload: window %0d, %0.3f entries a cycle", w, part);
    if (part < lowest) lowest = part;
  end
  $display("workload: %0d requests offered, %0d entries in %0d cycles", requests_offered,
           updates[3] - updates[0], window_end - window_start);
  $display("FIGURE quote_entries_per_cycle %0.3f", rate);
  if (lowest < RATE_BOUND) begin
    fail($sformatf("%0.3f quote entries per cycle in a window of %0d cycles, below the sustained rate of %0.1f", lowest,
                   window_cycles, RATE_BOUND));
  end
  if (requests_offered < (window_end - start) / 5) fail("too few execution requests offered");
endtask
