task automatic run_workload();
  int makers;
  int start;
  int window_start;
  int window_end;
  int updates_start;
  int updates_end;
  int requests_offered;
  real rate;
  makers = 16;
  for (int m = 0; m < makers; m++) enable_maker(m, FULL_LIMIT, FULL_LIMIT, 511);
  wait_idle();

  bound_check = 1;
  start = cycle;
  window_start = start + 1500;
  window_end = start + 6500;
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
    begin
      while (cycle < window_start) @(stepped);
      updates_start = model.updates_seen;
      while (cycle < window_end) @(stepped);
      updates_end = model.updates_seen;
    end
  join
  wait_idle();

  rate = real'(updates_end - updates_start) / real'(window_end - window_start);
  $display("workload: %0d requests offered, %0d entries in %0d cycles", requests_offered,
           updates_end - updates_start, window_end - window_start);
  $display("FIGURE quote_entries_per_cycle %0.3f", rate);
  if (rate < RATE_BOUND) fail($sformatf("%0.3f quote entries per cycle, below the sustained rate of %0.1f", rate, RATE_BOUND));
  if (requests_offered < (window_end - start) / 5) fail("too few execution requests offered");
endtask
