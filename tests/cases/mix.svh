// random messages, configurations, rejects, executions and ticks, with back-pressure on both outputs
task automatic run_mix();
  int stop;
  int makers;
  makers = 8;
  book_ready_percent = 70;
  trip_ready_percent = 40;
  quote_gap_percent = 10;
  request_gap_percent = 20;
  for (int m = 0; m < makers; m++) begin
    enable_maker(m, $urandom_range(200, 3000), $urandom_range(2000, 40000), $urandom_range(8, 60));
  end
  wait_idle();
  stop = cycle + 9000;
  while (cycle < stop) begin
    int action;
    action = $urandom_range(0, 99);
    if (cycle - last_tick_cycle > TICK_SPACING + 10 && $urandom_range(0, 9) == 0) begin
      tick_pending = 1;
      last_tick_cycle = cycle + 1;
    end
    if (action < 30 && quote_queue.size() < 60) begin
      entry_t list[$];
      int count;
      count = $urandom_range(1, 64);
      for (int i = 0; i < count; i++) begin
        int slot;
        slot = slot_of($urandom_range(0, 15), $urandom_range(0, NUM_BANKS - 1));
        list.push_back(make_entry(slot, $urandom_range(1, 20), chance(10) ? 0 : $urandom_range(1, 1023),
                                  $urandom_range(1, 20), chance(10) ? 0 : $urandom_range(1, 1023)));
      end
      quote($urandom_range(0, makers - 1), list);
    end else if (action < 32 && $urandom_range(0, 1) == 0) begin
      int id;
      send_config($urandom_range(0, makers - 1), !chance(10), $urandom_range(200, 3000),
                  $urandom_range(2000, 40000), $urandom_range(8, 60), id);
    end else if (action < 37) begin
      bit [255:0] header;
      header = quote_header($urandom_range(0, makers - 1), $urandom_range(1, 3), next_id++);
      header[$urandom_range(56, 255)] = 1;
      push_beat(header, 0);
      push_beat('0, 1);
    end else if (action < 80 && request_queue.size() < 16) begin
      int burst;
      burst = $urandom_range(1, 8);
      for (int i = 0; i < burst; i++) begin
        int slot;
        int side;
        if (!chance(10) && pick_live(slot, side)) begin
          slot_state_t state;
          bit [63:0] data;
          state = model.slots[slot];
          data = request_data(chance(5) ? $urandom_range(0, makers - 1) : state.maker, slot, side,
                              chance(10) ? $urandom_range(1, 20) : side ? state.ask_price : state.bid_price,
                              chance(5) ? $urandom_range(0, 1023) : $urandom_range(1, 30));
          data[63:61] = $urandom_range(0, 7);
          request_queue.push_back(data);
        end else begin
          send_request($urandom_range(0, makers - 1), slot_of($urandom_range(0, 15), $urandom_range(0, 15)),
                       $urandom_range(0, 1), $urandom_range(1, 20), $urandom_range(0, 40));
        end
      end
    end
    wait_cycles($urandom_range(0, 6));
  end
  book_ready_percent = 100;
  trip_ready_percent = 100;
  wait_idle();
endtask
